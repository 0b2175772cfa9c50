SCAN_BUILD := build/scan
XCHECK_BUILD := build/xcheck

# INPUTS
# The most recently written database of each level from stitching on, the final one among them. It goes with the
# chain map as it stands, even while a rerun of the flow has not yet reached the later stages. These targets never
# rebuild a database. The top's final stage gives the scan_out ports their own nets back, so the numbered
# database before it reads each port as driven twice.
ifndef SCAN_SUBBANK_ODB
SCAN_SUBBANK_ODB := $(firstword $(shell ls -t build/llc_subbank/[4-9]_*.odb 2>/dev/null))
endif
ifndef SCAN_SLICE_ODB
SCAN_SLICE_ODB := $(firstword $(shell ls -t build/llc_slice/final.odb build/llc_slice/[5-9]_*.odb 2>/dev/null))
endif
SCAN_SUBBANK_MAP ?= build/llc_subbank/chains.tsv
SCAN_SLICE_MAP ?= build/llc_slice/scan_chains.tsv

SCAN_DB_subbank = $(SCAN_SUBBANK_ODB)
SCAN_DB_slice = $(SCAN_SLICE_ODB)
SCAN_MISSING_subbank := no stitched partition database in build/llc_subbank (make subbank-scan writes it)
SCAN_MISSING_slice := no top database with chains in build/llc_slice (make slice-global-place writes it)

# Typical Liberty of the three flavours for the shift models, and the RVT cell Verilog for Icarus.
SCAN_KIT_GROUPS := AO INVBUF OA SEQ SIMPLE
SCAN_KIT_LIBS = $(foreach group,$(SCAN_KIT_GROUPS),\
                  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_*VT_TT_*))
XCHECK_KIT_CELLS = $(foreach group,$(SCAN_KIT_GROUPS),\
                     $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_*.v))

SCAN_ENV = env THREADS=$(THREADS) KIT_LIBS="$(strip $(SCAN_KIT_LIBS))"
XCHECK_ENV = env KIT_CELLS="$(strip $(XCHECK_KIT_CELLS))"

.PHONY: scan-sim scan-sim-subbank scan-sim-slice scan-sim-selftest xcheck xcheck-subbank xcheck-slice \
        xcheck-selftest

# $(call scan_netlist,VERDICT,LEVEL,FOLDER) writes FOLDER/llc_LEVEL.v from the level's database, or prints the
# failed verdict with its reason and stops.
scan_netlist = test -s "$(SCAN_DB_$(2))" || { echo "$(1): $(SCAN_MISSING_$(2))"; exit 1; }; mkdir -p $(3); \
  ODB=$(SCAN_DB_$(2)) NETLIST=$(3)/llc_$(2).v \
  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/scan/write_netlist.tcl > $(3)/llc_$(2).log 2>&1 \
  || { echo "$(1): OpenROAD wrote no netlist from $(SCAN_DB_$(2)), see $(3)/llc_$(2).log"; exit 1; }

# SCAN SHIFT SIMULATION
scan-sim: scan-sim-subbank scan-sim-slice

scan-sim-subbank:
	@$(call scan_netlist,SCAN SHIFT FAIL llc_subbank,subbank,$(SCAN_BUILD)/subbank)
	@$(SCAN_ENV) LEVEL=llc_subbank WORK_DIR=$(SCAN_BUILD)/subbank NETLISTS=$(SCAN_BUILD)/subbank/llc_subbank.v \
	  PARTITION_MAP=$(SCAN_SUBBANK_MAP) scripts/scan/run_shift.sh

scan-sim-slice:
	@$(call scan_netlist,SCAN SHIFT FAIL llc_slice,subbank,$(SCAN_BUILD)/slice)
	@$(call scan_netlist,SCAN SHIFT FAIL llc_slice,slice,$(SCAN_BUILD)/slice)
	@$(SCAN_ENV) LEVEL=llc_slice WORK_DIR=$(SCAN_BUILD)/slice \
	  NETLISTS="$(SCAN_BUILD)/slice/llc_slice.v $(SCAN_BUILD)/slice/llc_subbank.v" \
	  PARTITION_MAP=$(SCAN_SUBBANK_MAP) TOP_MAP=$(SCAN_SLICE_MAP) scripts/scan/run_shift.sh

# Passes only if the check fails, for the expected reason, on each bad input made from the flow's outputs.
scan-sim-selftest:
	@$(call scan_netlist,SCAN SHIFT SELF-TEST FAIL,subbank,$(SCAN_BUILD)/cases)
	@$(call scan_netlist,SCAN SHIFT SELF-TEST FAIL,slice,$(SCAN_BUILD)/cases)
	@$(SCAN_ENV) WORK_DIR=$(SCAN_BUILD)/cases SUBBANK_NETLIST=$(SCAN_BUILD)/cases/llc_subbank.v \
	  SLICE_NETLIST=$(SCAN_BUILD)/cases/llc_slice.v SUBBANK_MAP=$(SCAN_SUBBANK_MAP) SLICE_MAP=$(SCAN_SLICE_MAP) \
	  scripts/scan/selftest.sh

# FOUR-STATE RESET SIMULATION
xcheck: xcheck-subbank xcheck-slice

xcheck-subbank:
	@$(call scan_netlist,X CHECK FAIL llc_subbank,subbank,$(XCHECK_BUILD)/subbank)
	@$(XCHECK_ENV) LEVEL=llc_subbank WORK_DIR=$(XCHECK_BUILD)/subbank NETLISTS=$(XCHECK_BUILD)/subbank/llc_subbank.v \
	  scripts/xcheck/run_reset.sh

xcheck-slice:
	@$(call scan_netlist,X CHECK FAIL llc_slice,subbank,$(XCHECK_BUILD)/slice)
	@$(call scan_netlist,X CHECK FAIL llc_slice,slice,$(XCHECK_BUILD)/slice)
	@$(XCHECK_ENV) LEVEL=llc_slice WORK_DIR=$(XCHECK_BUILD)/slice \
	  NETLISTS="$(XCHECK_BUILD)/slice/llc_slice.v $(XCHECK_BUILD)/slice/llc_subbank.v" scripts/xcheck/run_reset.sh

xcheck-selftest:
	@$(call scan_netlist,X CHECK SELF-TEST FAIL,subbank,$(XCHECK_BUILD)/cases)
	@$(XCHECK_ENV) WORK_DIR=$(XCHECK_BUILD)/cases SUBBANK_NETLIST=$(XCHECK_BUILD)/cases/llc_subbank.v \
	  scripts/xcheck/selftest.sh
