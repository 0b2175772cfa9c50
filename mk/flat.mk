FLAT_BUILD ?= build/flat

# INPUTS
# The routed top and the partition's final views. Point these at another database's files to time it instead.
FLAT_TOP_NETLIST ?= build/llc_slice/final.v
FLAT_TOP_SPEF ?= build/llc_slice/final.spef
FLAT_PARTITION_DIR ?= build/llc_subbank/views
FLAT_PARTITION_NETLIST ?= $(FLAT_PARTITION_DIR)/llc_subbank.v
FLAT_PARTITION_SPEF_SS ?= $(FLAT_PARTITION_DIR)/llc_subbank_ss.spef
FLAT_PARTITION_SPEF_FF ?= $(FLAT_PARTITION_DIR)/llc_subbank_ff.spef
FLAT_SDC ?= constraints/llc_slice.sdc constraints/llc_slice_scan.sdc

# Two sessions at a time, two threads each. A session takes up to 8 GB.
FLAT_JOBS ?= 2
FLAT_THREADS ?= 2
FLAT_TIMEOUT ?= 3600

FLAT_INPUTS = --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
  --partition-netlist $(FLAT_PARTITION_NETLIST) --partition-spef-ss $(FLAT_PARTITION_SPEF_SS) \
  --partition-spef-ff $(FLAT_PARTITION_SPEF_FF) --jobs $(FLAT_JOBS) --threads $(FLAT_THREADS) \
  --timeout $(FLAT_TIMEOUT) --icg-liberty $(ICG_LIBERTY)

.PHONY: flat-timing flat-timing-selftest

# FLAT TIMING
# Every mode at SS and FF, each in its own OpenSTA session. The summary is $(FLAT_BUILD)/summary.txt.
flat-timing: $(ICG_LIBERTY_FILES)
	@python3 scripts/flat/run_flat.py --build $(FLAT_BUILD) --sdc $(FLAT_SDC) $(FLAT_INPUTS)

# Passes only if the check fails, for the expected reason, on each bad input made from the inputs above.
flat-timing-selftest: $(ICG_LIBERTY_FILES)
	@WORK_DIR=$(FLAT_BUILD)/selftest SDC_FILE=$(firstword $(FLAT_SDC)) scripts/flat/selftest.sh $(FLAT_INPUTS)

# BOUNDARY THROUGH THE VIEWS
# The top's boundary slacks as its flow reads them through the partition views in VIEW_BOUNDARY_VIEWS, for
# comparison with flat timing's boundary table. The table is $(FLAT_BUILD)/view_boundary.tsv.
VIEW_BOUNDARY_VIEWS ?= $(FLAT_PARTITION_DIR)
VIEW_BOUNDARY_BUILD ?= $(dir $(FLAT_TOP_NETLIST))

.PHONY: view-boundary
view-boundary:
	@mkdir -p $(FLAT_BUILD)
	env TMPDIR=/tmp THREADS=4 LEVEL=llc_slice BUILD_DIR=$(VIEW_BOUNDARY_BUILD) PARTITION_DIR=$(VIEW_BOUNDARY_VIEWS) \
	  SDC_FILE=$(SLICE_SDC) SCAN_SDC_FILE=$(SLICE_SCAN_SDC) VIEW_BOUNDARY_OUT=$(FLAT_BUILD)/view_boundary.tsv \
	  openroad -no_init -no_splash -exit scripts/flat/view_boundary.tcl > $(FLAT_BUILD)/view_boundary.log 2>&1 \
	  || { tail -20 $(FLAT_BUILD)/view_boundary.log; exit 1; }
	@cat $(FLAT_BUILD)/view_boundary.tsv
