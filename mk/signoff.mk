# SIGN-OFF
# Every level from a clean checkout to GDS and its views, the sign-off command on each level, and the project's
# own checks on the final databases. Every step runs even when one before it fails, and the target fails at the
# end if any did.
.PHONY: signoff floorplan-final

floorplan-final:
	LEVEL=llc_subbank ODB=$(SUBBANK_BUILD)/7_final.odb CHAIN_MAP=$(SUBBANK_BUILD)/chains.tsv FLOW_DIR=$(SUBBANK_FLOW) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	LEVEL=llc_slice ODB=$(SLICE_BUILD)/final.odb CHAIN_MAP=$(SLICE_BUILD)/scan_chains.tsv FLOW_DIR=$(SLICE_FLOW) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

signoff: deps
	@failed=""; \
	for step in subbank-views slice-gds; do \
	  $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	signoff run signoff/llc_subbank.toml || failed="$$failed llc_subbank"; \
	signoff run signoff/llc_slice.toml || failed="$$failed llc_slice"; \
	for step in floorplan-final scan-sim scan-in-proof scan-enable-proof xcheck flat-timing shift-ir handoff; do \
	  $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"
