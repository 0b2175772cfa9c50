# SIGN-OFF
# Every level from a clean checkout to GDS and its views, the sign-off command on each level, and the project's
# own checks on the final databases. Every step runs even when one before it fails, and the target fails at the
# end if any did.
.PHONY: signoff floorplan-final floorplan-final-selftest

floorplan-final:
	LEVEL=llc_subbank ODB=$(SUBBANK_BUILD)/7_final.odb CHAIN_MAP=$(SUBBANK_BUILD)/chains.tsv FLOW_DIR=$(SUBBANK_FLOW) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	LEVEL=llc_slice ODB=$(SLICE_BUILD)/final.odb CHAIN_MAP=$(SLICE_BUILD)/scan_chains.tsv FLOW_DIR=$(SLICE_FLOW) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Passes only if the check fails on a copy of the top whose mesh and memory pins stand off the spine.
FLOORPLAN_SELFTEST := build/floorplan_selftest
floorplan-final-selftest:
	@mkdir -p $(FLOORPLAN_SELFTEST)
	ODB_IN=$(SLICE_BUILD)/final.odb ODB_OUT=$(FLOORPLAN_SELFTEST)/pins.odb \
	  openroad -no_init -no_splash -exit tests/cases/floorplan/pin_off_spine.tcl > $(FLOORPLAN_SELFTEST)/pins_move.log 2>&1
	! LEVEL=llc_slice ODB=$(FLOORPLAN_SELFTEST)/pins.odb CHAIN_MAP=$(SLICE_BUILD)/scan_chains.tsv FLOW_DIR=$(SLICE_FLOW) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOORPLAN_SELFTEST)/pins.log 2>&1
	grep -q "FAIL mesh_pins: .* 1 off the west edge" $(FLOORPLAN_SELFTEST)/pins.log
	grep -q "FAIL memory_pins: .* 1 off the east edge" $(FLOORPLAN_SELFTEST)/pins.log
	@echo "floorplan-final-selftest: the pin checks fail on pins off the spine"

# The partition's sign-off run goes on beside the top's build, and the top's run starts once the top's GDS is
# written, beside the partition's run if that has not ended: when the top's build has only its last stages to
# redo, the partition's run of about an hour would otherwise hold the top's back. The top's run takes up to 22 GB,
# so only the own checks that need little memory go on beside it; flat timing (two sessions of up to 11 GB, with
# which beside the top's run the machine's 47 GB ran out) and the hand-off follow both runs. Each run's output is
# in build/logs. A release passes its bars with SIGNOFF_ARGS=--release; the figures are recorded (--record) in a
# run of their own, since the command refuses both in one run. scripts/signoff_level.sh keeps a level's verdict
# when make signoff runs again on the same commit and databases, as a release run that a stop ended does.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8
SIGNOFF_SIDE_JOBS ?= 4
SIGNOFF_LOGS := build/logs
SIGNOFF_SUBBANK_INPUTS = $(SUBBANK_BUILD)/1_synth.v $(SUBBANK_BUILD)/7_final.odb $(SUBBANK_BUILD)/7_final.gds
SIGNOFF_SLICE_INPUTS = $(SLICE_BUILD)/1_synth.v $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.gds \
  $(SUBBANK_VIEWS_DIR) $(SUBBANK_BUILD)/7_final.gds

signoff: deps
	@mkdir -p $(SIGNOFF_LOGS); failed=""; \
	$(MAKE) subbank-views || failed="$$failed subbank-views"; \
	scripts/signoff_level.sh llc_subbank $(SIGNOFF_SIDE_JOBS) $(SIGNOFF_LOGS) "$(SIGNOFF_ARGS)" $(SIGNOFF_SUBBANK_INPUTS) & \
	$(MAKE) slice-gds || failed="$$failed slice-gds"; \
	scripts/signoff_level.sh llc_slice $(SIGNOFF_JOBS) $(SIGNOFF_LOGS) "$(SIGNOFF_ARGS)" $(SIGNOFF_SLICE_INPUTS) & \
	for step in floorplan-final scan-sim scan-in-proof scan-enable-proof reset-crossings xcheck shift-ir; do \
	  $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	wait; \
	for step in flat-timing handoff; do \
	  $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	for level in llc_subbank llc_slice; do \
	  grep -h "^SIGNOFF" $(SIGNOFF_LOGS)/signoff_$$level.log || echo "signoff: no verdict from $$level"; \
	  [ "$$(cat $(SIGNOFF_LOGS)/signoff_$$level.rc 2>/dev/null)" = 0 ] || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"
