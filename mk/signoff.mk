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

# The partition's sign-off run goes on beside the top's build, and the top's beside the own checks, so that the
# whole target takes the time of the two builds and the top's run. Each run's output is in build/logs. A release
# passes its bars with SIGNOFF_ARGS=--release, and records its figures with --record.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8
SIGNOFF_SIDE_JOBS ?= 4
SIGNOFF_LOGS := build/logs

signoff: deps
	@mkdir -p $(SIGNOFF_LOGS); failed=""; \
	$(MAKE) subbank-views || failed="$$failed subbank-views"; \
	{ signoff run signoff/llc_subbank.toml -j $(SIGNOFF_SIDE_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/signoff_llc_subbank.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/signoff_llc_subbank.rc; } & \
	$(MAKE) slice-gds || failed="$$failed slice-gds"; \
	{ signoff run signoff/llc_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/signoff_llc_slice.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/signoff_llc_slice.rc; } & \
	for step in floorplan-final scan-sim scan-in-proof scan-enable-proof xcheck flat-timing shift-ir handoff; do \
	  $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	wait; \
	for level in llc_subbank llc_slice; do \
	  grep -h "^SIGNOFF" $(SIGNOFF_LOGS)/signoff_$$level.log || echo "signoff: no verdict from $$level"; \
	  [ "$$(cat $(SIGNOFF_LOGS)/signoff_$$level.rc 2>/dev/null)" = 0 ] || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"
