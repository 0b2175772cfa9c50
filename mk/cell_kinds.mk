CELL_KINDS = build/cell_kinds
CELL_KINDS_SUBBANK_ODB = $(SUBBANK_BUILD)/7_final.odb
CELL_KINDS_SLICE_ODB = $(SLICE_BUILD)/final.odb

.PHONY: cell-kinds

# CELL KINDS
# The final databases are read as they stand, so a missing one stops the target instead of starting its flow.
cell-kinds:
	@for odb in $(CELL_KINDS_SUBBANK_ODB) $(CELL_KINDS_SLICE_ODB); do \
	  test -s $$odb || { echo "cell-kinds: $$odb is missing"; exit 1; }; \
	done
	@mkdir -p $(CELL_KINDS)
	ODB=$(CELL_KINDS_SUBBANK_ODB) TSV=$(CELL_KINDS)/llc_subbank.tsv \
	  openroad -no_init -no_splash -exit scripts/cell_kinds.tcl > $(CELL_KINDS)/llc_subbank.log 2>&1 \
	  || { tail -20 $(CELL_KINDS)/llc_subbank.log; exit 1; }
	@sed -n '/^cell kinds of/,$$p' $(CELL_KINDS)/llc_subbank.log
	ODB=$(CELL_KINDS_SLICE_ODB) TSV=$(CELL_KINDS)/llc_slice.tsv \
	  openroad -no_init -no_splash -exit scripts/cell_kinds.tcl > $(CELL_KINDS)/llc_slice.log 2>&1 \
	  || { tail -20 $(CELL_KINDS)/llc_slice.log; exit 1; }
	@sed -n '/^cell kinds of/,$$p' $(CELL_KINDS)/llc_slice.log
