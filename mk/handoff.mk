# HAND-OFF
# The views that chip integration takes, gathered from the build of each level. A missing file stops the target.
HANDOFF := build/handoff

SUBBANK_HANDOFF = $(SUBBANK_BUILD)/7_final.gds $(SUBBANK_BUILD)/views/llc_subbank.lef $(SUBBANK_BUILD)/views/llc_subbank.v \
  $(foreach corner,ss tt ff,$(SUBBANK_BUILD)/views/llc_subbank_$(corner).lib $(SUBBANK_BUILD)/views/llc_subbank_$(corner).spef) \
  $(foreach mode,func capture shift,$(SUBBANK_BUILD)/views/llc_subbank_$(mode).sdc) \
  $(SUBBANK_FLOW)/pin_order.txt $(SUBBANK_BUILD)/pins.csv $(SUBBANK_BUILD)/chains.tsv
SLICE_HANDOFF = $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/final.v $(SLICE_BUILD)/final.spef \
  $(foreach mode,func capture shift,$(SLICE_BUILD)/views/llc_slice_$(mode).sdc) \
  $(SLICE_BUILD)/scan_chains.tsv $(SCAN_BUILD)/slice/chain_map.tsv $(SCAN_BUILD)/slice/phase_map.tsv

.PHONY: handoff

handoff: $(foreach mode,func capture shift,$(SLICE_BUILD)/views/llc_slice_$(mode).sdc)
	@missing=0; for file in $(SUBBANK_HANDOFF) $(SLICE_HANDOFF); do \
	  test -s $$file || { echo "handoff: $$file is missing"; missing=1; }; \
	done; test $$missing -eq 0
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/llc_subbank $(HANDOFF)/llc_slice
	cp $(SUBBANK_HANDOFF) $(HANDOFF)/llc_subbank/
	cp $(SLICE_HANDOFF) $(HANDOFF)/llc_slice/
	@echo "handoff: $(HANDOFF) holds the views of both levels"

# Constraints of the top in each mode, as the flow reads them once the tree is built.
# They are written from the database as it stands and never rebuild it.
$(SLICE_BUILD)/views/llc_slice_%.sdc: flow/slice/mode_sdc.tcl $(SLICE_SDC) constraints/llc_slice_scan.sdc
	@test -s $(SLICE_BUILD)/final.odb || { echo "handoff: $(SLICE_BUILD)/final.odb is missing"; exit 1; }
	@mkdir -p $(SLICE_BUILD)/views
	env TMPDIR=/tmp LEVEL=llc_slice BUILD_DIR=$(SLICE_BUILD) PARTITION_DIR=$(SLICE_PARTITION_DIR) SDC_FILE=$(SLICE_SDC) \
	  SCAN_SDC_FILE=constraints/llc_slice_scan.sdc VIEW_MODE=$* openroad -no_init -no_splash -exit flow/slice/mode_sdc.tcl > $(SLICE_BUILD)/views/$*.log 2>&1 \
	  || { tail -20 $(SLICE_BUILD)/views/$*.log; exit 1; }
