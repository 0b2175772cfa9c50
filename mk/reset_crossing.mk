RESET_CROSSING_BUILD ?= build/reset_crossing
RESET_CROSSING_NETLIST ?= build/llc_slice/final.v
RESET_CROSSING_PARTITION_LIB ?= build/llc_subbank/views/llc_subbank_tt.lib

# Typical Liberty of the three flavours, read for pin directions, cell functions and state groups alone.
RESET_CROSSING_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RESET_CROSSING_LIBS = \
  $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(RESET_CROSSING_KIT)/asap7sc7p5t_$(group)_*VT_TT_*))
RESET_CROSSING_OPTIONS = --top llc_slice --reset rst_n=clk --reset hresetn=hclk --clock test_clk \
  --constant test_mode=0

.PHONY: reset-crossings reset-crossings-selftest

# RESET CROSSINGS
# A synchronized reset that reaches the data of a register on another clock must also reset that register.
# Sign-off's crossing check does not judge reset crossings; this check does. The partition is a black box.
reset-crossings:
	@mkdir -p $(RESET_CROSSING_BUILD)
	@set -o pipefail; python3 scripts/reset_crossing.py $(RESET_CROSSING_NETLIST) $(RESET_CROSSING_OPTIONS) \
	  --liberty $(RESET_CROSSING_LIBS) $(RESET_CROSSING_PARTITION_LIB) | tee $(RESET_CROSSING_BUILD)/report.txt

# Passes only if the check fails, for the planted reason, on each bad case and passes the good ones.
reset-crossings-selftest:
	@WORK_DIR=$(RESET_CROSSING_BUILD)/selftest tests/cases/reset_crossing/selftest.sh $(RESET_CROSSING_LIBS)
