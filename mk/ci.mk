# CONTINUOUS INTEGRATION
# Front-end sign-off of both levels with mutants and coverage, the partition through global placement
# with its early checks and floorplan targets, and the top's early checks on
# its synthesized netlist against estimated partition views, with its reset crossings.

CI_OUT := build/signoff
CI_STITCH := build/ci_stitch

.PHONY: ci ci-front ci-subbank ci-slice ci-selftest

ci: ci-front ci-subbank ci-slice ci-selftest
	@echo "ci: every step passed"

ci-front:
	signoff lock
	signoff run signoff/llc_slice.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/ci_slice
	signoff run signoff/llc_subbank.toml --only lock,design --out $(CI_OUT)/ci_subbank

# The chains are stitched on a scratch copy of the globally placed partition,
# so that the floorplan check holds the chain targets too.
ci-subbank: subbank-gp
	signoff run signoff/llc_subbank.toml --early $(SUBBANK_BUILD)/3_1_gplace.odb --out $(CI_OUT)/ci_subbank_early
	mkdir -p $(CI_STITCH)
	ODB_IN=$(SUBBANK_BUILD)/3_1_gplace.odb ODB_OUT=$(CI_STITCH)/stitched.odb CHAIN_MAP=$(CI_STITCH)/chains.tsv \
	  openroad -no_init -no_splash -exit scripts/stitch_copy.tcl > $(CI_STITCH)/stitch.log 2>&1 \
	  || { tail -20 $(CI_STITCH)/stitch.log; exit 1; }
	LEVEL=llc_subbank ODB=$(CI_STITCH)/stitched.odb CHAIN_MAP=$(CI_STITCH)/chains.tsv FLOW_DIR=flow/subbank \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

ci-slice:
	$(MAKE) slice-stub
	$(MAKE) slice-synth SLICE_PARTITION_DIR=build/llc_slice_stub
	signoff run signoff/llc_slice.toml -D partition=build/llc_slice_stub --early $(SLICE_BUILD)/1_synth.v --out $(CI_OUT)/ci_slice_early
	$(MAKE) reset-crossings RESET_CROSSING_NETLIST=$(SLICE_BUILD)/1_synth.v \
	  RESET_CROSSING_PARTITION_LIB=build/llc_slice_stub/llc_subbank_tt.lib

# Each own check must fail on its bad input.
ci-selftest: ci-subbank
	! LEVEL=llc_subbank ODB=$(CI_STITCH)/stitched.odb CHAIN_MAP=tests/cases/floorplan/unbalanced_chains.tsv FLOW_DIR=flow/subbank \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(CI_STITCH)/selftest_chains.log 2>&1
	grep -q "FAIL chain_balance" $(CI_STITCH)/selftest_chains.log
	! LEVEL=llc_subbank ODB=$(CI_STITCH)/stitched.odb CHAIN_MAP=$(CI_STITCH)/chains.tsv FLOW_DIR=tests/cases/floorplan/m7_routing \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(CI_STITCH)/selftest_layers.log 2>&1
	grep -q "FAIL routing_layers" $(CI_STITCH)/selftest_layers.log
	ODB_IN=$(CI_STITCH)/stitched.odb ODB_OUT=$(CI_STITCH)/slvt.odb \
	  openroad -no_init -no_splash -exit tests/cases/floorplan/slvt_swap.tcl > $(CI_STITCH)/slvt_swap.log 2>&1
	! LEVEL=llc_subbank ODB=$(CI_STITCH)/slvt.odb CHAIN_MAP=$(CI_STITCH)/chains.tsv FLOW_DIR=flow/subbank \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(CI_STITCH)/selftest_slvt.log 2>&1
	grep -q "FAIL slvt_share" $(CI_STITCH)/selftest_slvt.log
	@echo "ci-selftest: the floorplan check fails on all three bad inputs"
	$(MAKE) scan-in-proof-selftest
	$(MAKE) icg-liberty-selftest
	$(MAKE) view-checks-selftest
	$(MAKE) stream-selftest
	$(MAKE) reset-crossings-selftest
