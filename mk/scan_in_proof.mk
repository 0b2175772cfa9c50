SCAN_IN_PROOF_BUILD ?= build/scan_in_proof
SCAN_IN_PROOF_NETLIST ?= build/llc_subbank/views/llc_subbank.v

# Typical Liberty of the three flavours and the macros, read for pin directions and cell functions alone.
SCAN_IN_PROOF_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_IN_PROOF_LIBS = \
  $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(SCAN_IN_PROOF_KIT)/asap7sc7p5t_$(group)_*VT_TT_*)) \
  $(foreach macro,fakeram_256x128 fakeram7_64x28 fakeram7_64x21,$(SCAN_IN_PROOF_KIT)/$(macro).lib)

.PHONY: scan-in-proof scan-in-proof-selftest

# SCAN_IN PROOF
# The partition's scan_in pins must reach only SI pins of scan flops whose SE is buffered from scan_en. The false
# paths into u_bank_*/scan_in in func and capture mode rest on this proof.
scan-in-proof:
	@mkdir -p $(SCAN_IN_PROOF_BUILD)
	@set -o pipefail; python3 scripts/scan_in_proof.py $(SCAN_IN_PROOF_NETLIST) --liberty $(SCAN_IN_PROOF_LIBS) \
	  | tee $(SCAN_IN_PROOF_BUILD)/proof.txt

# Passes only if the proof fails, for the planted reason, on each bad netlist and passes the good one.
scan-in-proof-selftest:
	@WORK_DIR=$(SCAN_IN_PROOF_BUILD)/selftest tests/cases/scan_in_proof/selftest.sh $(SCAN_IN_PROOF_LIBS)

# SCAN ENABLE PROOF
# The SE pin of every scan flop of the top and the scan_en pin of every partition must take u_scan_enable_gate's
# output through buffers alone, and that gate must be the AND of scan_en and test_mode, each through buffers alone.
# Every one of them is then 0 in func and capture and 1 in shift. The false path to the D pins of the top's scan
# flops in shift mode (constraints/llc_slice.sdc) rests on this proof, and with scan-in-proof so do the false
# paths through the partitions' scan_in pins in func and capture (constraints/llc_slice_scan.sdc).
SCAN_ENABLE_PROOF_NETLIST ?= build/llc_slice/final.v
SCAN_ENABLE_PROOF_PARTITION_LIB ?= build/llc_subbank/views/llc_subbank_tt.lib

.PHONY: scan-enable-proof
scan-enable-proof:
	@mkdir -p $(SCAN_IN_PROOF_BUILD)
	@set -o pipefail; python3 scripts/scan_in_proof.py $(SCAN_ENABLE_PROOF_NETLIST) --top llc_slice --scan-enables \
	  --enable-gate u_scan_enable_gate --enable-pins scan_en \
	  --liberty $(SCAN_IN_PROOF_LIBS) $(SCAN_ENABLE_PROOF_PARTITION_LIB) | tee $(SCAN_IN_PROOF_BUILD)/scan_enables.txt
