# HAND-OFF
# The views that chip integration takes, gathered in build/handoff/LEVEL from the final database of each level.
# A view that is missing or empty, or a flow output older than its level's database, stops the target.
HANDOFF := build/handoff
HANDOFF_ENV = env TMPDIR=/tmp THREADS=$(THREADS)
HANDOFF_CORNERS := ss ff
HANDOFF_SPEF_CORNERS := ss tt ff
HANDOFF_MODES := func capture shift

SUBBANK_VIEWS := $(SUBBANK_BUILD)/views
SLICE_VIEWS := $(SLICE_BUILD)/views

# FLOW OUTPUTS
# They are named by absolute path, so that make compares their dates but never finds the flow's rules for them,
# which would start a rebuild. The rules below only report a missing or stale file.
SUBBANK_ODB := $(abspath $(SUBBANK_BUILD)/7_final.odb)
SLICE_ODB := $(abspath $(SLICE_BUILD)/final.odb)
SUBBANK_FLOW_VIEWS := $(abspath $(SUBBANK_BUILD)/7_final.gds $(SUBBANK_VIEWS)/llc_subbank.lef $(SUBBANK_VIEWS)/llc_subbank.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(SUBBANK_VIEWS)/llc_subbank_$(corner).lib) \
  $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(SUBBANK_VIEWS)/llc_subbank_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(SUBBANK_VIEWS)/llc_subbank_$(mode).sdc))
SLICE_FLOW_VIEWS := $(abspath $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/final.spef)
HANDOFF_CHAIN_SOURCES := $(abspath $(SUBBANK_BUILD)/chains.tsv $(SLICE_BUILD)/scan_chains.tsv)
SLICE_PARTITION_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(abspath $(SLICE_PARTITION_DIR)/llc_subbank_$(corner).lib))

$(SUBBANK_ODB) $(SLICE_ODB) $(HANDOFF_CHAIN_SOURCES) $(filter-out $(SUBBANK_FLOW_VIEWS),$(SLICE_PARTITION_LIBS)):
	@echo "handoff: $@ is missing"; exit 1

$(SUBBANK_FLOW_VIEWS): $(SUBBANK_ODB)
	@echo "handoff: $@ is missing or older than $<"; exit 1

$(SLICE_FLOW_VIEWS): $(SLICE_ODB)
	@echo "handoff: $@ is missing or older than $<"; exit 1

# PARTITION
# Its func views are the flow's. Capture has the constraints of func, which the target checks, so shift alone
# needs views of its own. The shift views and the phase maps read the SEQ Liberty copies of mk/clock_gates.mk.
SUBBANK_SHIFT_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(SUBBANK_VIEWS)/llc_subbank_shift_$(corner).lib)
SUBBANK_MAPS := $(foreach map,pins.csv chains.tsv phases.tsv,$(SUBBANK_VIEWS)/llc_subbank_$(map))
HANDOFF_SHIFT_ENV = ICG_LIBERTY_DIR=$(abspath $(ICG_LIBERTY))

$(SUBBANK_SHIFT_LIBS): $(SUBBANK_VIEWS)/llc_subbank_shift_%.lib: scripts/handoff/subbank_views.tcl flow/subbank/view_model.tcl \
    flow/subbank/view_checks.py $(SUBBANK_SDC) $(SUBBANK_ODB) \
    $(abspath $(SUBBANK_VIEWS))/llc_subbank_%.spef $(ICG_LIBERTY_FILES)
	$(HANDOFF_ENV) $(HANDOFF_SHIFT_ENV) BUILD_DIR=$(SUBBANK_BUILD) SDC_FILE=$(SUBBANK_SDC) VIEW_MODE=shift VIEW_CORNER=$* \
	  openroad -no_init -no_splash -exit $< > $(SUBBANK_VIEWS)/shift_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(SUBBANK_VIEWS)/shift_$*.log; exit 1; }

$(SUBBANK_VIEWS)/llc_subbank_pins.csv: scripts/handoff/pin_order.tcl $(SUBBANK_ODB)
	@mkdir -p $(SUBBANK_VIEWS)
	ODB=$(SUBBANK_ODB) PIN_ORDER=$@ openroad -no_init -no_splash -exit $< > $(SUBBANK_VIEWS)/pins.log 2>&1 \
	  || { rm -f $@; tail -20 $(SUBBANK_VIEWS)/pins.log; exit 1; }

$(SUBBANK_VIEWS)/llc_subbank_chains.tsv: scripts/handoff/chain_map.py scripts/scan/trace_chains.py \
    $(abspath $(SUBBANK_VIEWS)/llc_subbank.v $(SUBBANK_BUILD)/chains.tsv)
	python3 $< --netlist $(word 3,$^) --map $(word 4,$^) --output $@ > $(SUBBANK_VIEWS)/chains.log 2>&1 \
	  || { rm -f $@; tail -20 $(SUBBANK_VIEWS)/chains.log; exit 1; }

$(SUBBANK_VIEWS)/llc_subbank_phases.tsv: scripts/handoff/phase_map.tcl $(SUBBANK_SDC) $(SUBBANK_ODB) \
    $(SUBBANK_VIEWS)/llc_subbank_chains.tsv $(ICG_LIBERTY_FILES)
	$(HANDOFF_ENV) $(HANDOFF_SHIFT_ENV) LEVEL=llc_subbank ODB=$(SUBBANK_ODB) SDC_FILES=$(SUBBANK_SDC) CHAIN_MAP=$(word 4,$^) PHASE_MAP=$@ \
	  openroad -no_init -no_splash -exit $< > $(SUBBANK_VIEWS)/phases.log 2>&1 \
	  || { rm -f $@; tail -20 $(SUBBANK_VIEWS)/phases.log; exit 1; }

# TOP
# The top's shift constraints count from phase clocks generated inside it, which a timing view cannot carry,
# so the top is timed in shift from its netlist, SPEF and shift SDC.
SLICE_LIBS := $(foreach mode,func capture,$(foreach corner,$(HANDOFF_CORNERS),$(SLICE_VIEWS)/llc_slice_$(mode)_$(corner).lib))
SLICE_SDCS := $(foreach mode,$(HANDOFF_MODES),$(SLICE_VIEWS)/llc_slice_$(mode).sdc)
SLICE_MAPS := $(foreach map,pins.csv chains.tsv phases.tsv,$(SLICE_VIEWS)/llc_slice_$(map))

# The stamp changes with SLICE_PARTITION_DIR and with the content of the partition views found there.
$(SLICE_VIEWS)/partition.stamp: $(SLICE_PARTITION_LIBS) FORCE
	@mkdir -p $(SLICE_VIEWS)
	@flow/common/stamp.sh $@ $(SLICE_PARTITION_LIBS) -- partition=$(SLICE_PARTITION_DIR)

$(SLICE_LIBS): $(SLICE_VIEWS)/llc_slice_%.lib: flow/slice/views.tcl $(SLICE_SDC) $(SLICE_SCAN_SDC) $(SLICE_ODB) \
    $(abspath $(SLICE_BUILD)/final.spef) $(SLICE_VIEWS)/partition.stamp
	@mkdir -p $(SLICE_VIEWS)
	$(HANDOFF_ENV) BUILD_DIR=$(SLICE_BUILD) PARTITION_DIR=$(SLICE_PARTITION_DIR) SDC_FILE=$(SLICE_SDC) SCAN_SDC_FILE=$(SLICE_SCAN_SDC) \
	  VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) \
	  openroad -no_init -no_splash -exit $< > $(SLICE_VIEWS)/$*.log 2>&1 || { rm -f $@; tail -20 $(SLICE_VIEWS)/$*.log; exit 1; }

# Constraints of the top in each mode, as the flow reads them once the tree is built.
$(SLICE_SDCS): $(SLICE_VIEWS)/llc_slice_%.sdc: flow/slice/mode_sdc.tcl $(SLICE_SDC) $(SLICE_SCAN_SDC) $(SLICE_ODB) \
    $(SLICE_VIEWS)/partition.stamp
	@mkdir -p $(SLICE_VIEWS)
	$(HANDOFF_ENV) LEVEL=llc_slice BUILD_DIR=$(SLICE_BUILD) PARTITION_DIR=$(SLICE_PARTITION_DIR) SDC_FILE=$(SLICE_SDC) \
	  SCAN_SDC_FILE=$(SLICE_SCAN_SDC) VIEW_MODE=$* openroad -no_init -no_splash -exit $< > $(SLICE_VIEWS)/$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(SLICE_VIEWS)/$*.log; exit 1; }

$(SLICE_VIEWS)/llc_slice.lef $(SLICE_VIEWS)/llc_slice.v &: flow/slice/abstract.tcl $(SLICE_ODB)
	@mkdir -p $(SLICE_VIEWS)
	$(HANDOFF_ENV) BUILD_DIR=$(SLICE_BUILD) openroad -no_init -no_splash -exit $< > $(SLICE_VIEWS)/abstract.log 2>&1 \
	  || { rm -f $(SLICE_VIEWS)/llc_slice.lef $(SLICE_VIEWS)/llc_slice.v; tail -20 $(SLICE_VIEWS)/abstract.log; exit 1; }

$(SLICE_VIEWS)/llc_slice_pins.csv: scripts/handoff/pin_order.tcl $(SLICE_ODB)
	@mkdir -p $(SLICE_VIEWS)
	ODB=$(SLICE_ODB) PIN_ORDER=$@ openroad -no_init -no_splash -exit $< > $(SLICE_VIEWS)/pins.log 2>&1 \
	  || { rm -f $@; tail -20 $(SLICE_VIEWS)/pins.log; exit 1; }

# The trace's own phase map follows from the chain order alone and is dropped. The timer writes the hand-off's.
$(SLICE_VIEWS)/llc_slice_chains.tsv: scripts/scan/trace_chains.py $(SLICE_VIEWS)/llc_slice.v \
    $(abspath $(SUBBANK_VIEWS)/llc_subbank.v) $(HANDOFF_CHAIN_SOURCES)
	python3 $< --netlist $(word 2,$^) $(word 3,$^) --partition-map $(word 4,$^) --top-map $(word 5,$^) \
	  --chain-map-out $@ --phase-map-out /dev/null > $(SLICE_VIEWS)/chains.log 2>&1 \
	  || { rm -f $@; tail -20 $(SLICE_VIEWS)/chains.log; exit 1; }

$(SLICE_VIEWS)/llc_slice_phases.tsv: scripts/handoff/phase_map.tcl $(SLICE_SDC) $(SLICE_SCAN_SDC) $(SLICE_ODB) \
    $(SLICE_VIEWS)/partition.stamp $(ICG_LIBERTY_FILES) $(SLICE_VIEWS)/llc_slice_chains.tsv
	$(HANDOFF_ENV) $(HANDOFF_SHIFT_ENV) LEVEL=llc_slice ODB=$(SLICE_ODB) PARTITION_DIR=$(SLICE_PARTITION_DIR) \
	  SDC_FILES="$(SLICE_SDC) $(SLICE_SCAN_SDC)" CHAIN_MAP=$(lastword $^) PHASE_MAP=$@ \
	  openroad -no_init -no_splash -exit $< > $(SLICE_VIEWS)/phases.log 2>&1 \
	  || { rm -f $@; tail -20 $(SLICE_VIEWS)/phases.log; exit 1; }

# GATHER
# Each view as SOURCE:NAME, NAME being its file in build/handoff/LEVEL.
SUBBANK_HANDOFF = $(SUBBANK_BUILD)/7_final.gds:llc_subbank.gds $(SUBBANK_VIEWS)/llc_subbank.lef:llc_subbank.lef \
  $(SUBBANK_VIEWS)/llc_subbank.v:llc_subbank.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(SUBBANK_VIEWS)/llc_subbank_$(corner).lib:llc_subbank_func_$(corner).lib) \
  $(foreach lib,$(SUBBANK_SHIFT_LIBS),$(lib):$(notdir $(lib))) \
  $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(SUBBANK_VIEWS)/llc_subbank_$(corner).spef:llc_subbank_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(SUBBANK_VIEWS)/llc_subbank_$(mode).sdc:llc_subbank_$(mode).sdc) \
  $(foreach map,$(SUBBANK_MAPS),$(map):$(notdir $(map)))
SLICE_HANDOFF = $(SLICE_BUILD)/final.gds:llc_slice.gds $(SLICE_VIEWS)/llc_slice.lef:llc_slice.lef \
  $(SLICE_VIEWS)/llc_slice.v:llc_slice.v \
  $(foreach file,$(SLICE_LIBS) $(SLICE_SDCS) $(SLICE_MAPS),$(file):$(notdir $(file))) \
  $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(SLICE_BUILD)/final.spef:llc_slice_$(corner).spef)

.PHONY: handoff FORCE

# The new set is gathered beside the old one and takes its place only once both levels are complete.
handoff: $(SUBBANK_FLOW_VIEWS) $(SUBBANK_SHIFT_LIBS) $(SUBBANK_MAPS) $(SLICE_FLOW_VIEWS) $(SLICE_LIBS) $(SLICE_SDCS) \
    $(SLICE_VIEWS)/llc_slice.lef $(SLICE_VIEWS)/llc_slice.v $(SLICE_MAPS)
	@cmp -s $(SUBBANK_VIEWS)/llc_subbank_func.sdc $(SUBBANK_VIEWS)/llc_subbank_capture.sdc \
	  || { echo "handoff: the partition's capture constraints differ from func, so capture needs views of its own"; exit 1; }
	rm -rf $(HANDOFF).new
	scripts/handoff/gather.sh $(HANDOFF).new/llc_subbank $(SUBBANK_HANDOFF)
	scripts/handoff/gather.sh $(HANDOFF).new/llc_slice $(SLICE_HANDOFF)
	rm -rf $(HANDOFF)
	mv $(HANDOFF).new $(HANDOFF)
	@echo "handoff: $(HANDOFF) holds the views of both levels"

# Passes only if the target stops on an empty view and on a flow output older than its database.
HANDOFF_SELFTEST := build/handoff_selftest

.PHONY: handoff-selftest

handoff-selftest:
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)/llc_subbank
	: > $(HANDOFF_SELFTEST)/empty.lef
	! scripts/handoff/gather.sh $(HANDOFF_SELFTEST)/out $(HANDOFF_SELFTEST)/empty.lef:llc_subbank.lef > $(HANDOFF_SELFTEST)/empty.log
	grep -q "empty.lef is missing or empty" $(HANDOFF_SELFTEST)/empty.log
	echo odb > $(HANDOFF_SELFTEST)/llc_subbank/7_final.odb
	echo gds > $(HANDOFF_SELFTEST)/llc_subbank/7_final.gds
	touch -d "1 hour ago" $(HANDOFF_SELFTEST)/llc_subbank/7_final.gds
	! $(MAKE) -S -j1 --no-print-directory handoff SUBBANK_BUILD=$(HANDOFF_SELFTEST)/llc_subbank \
	  SLICE_BUILD=$(HANDOFF_SELFTEST)/llc_slice > $(HANDOFF_SELFTEST)/stale.log 2>&1
	grep -q "7_final.gds is missing or older than" $(HANDOFF_SELFTEST)/stale.log
	@echo "handoff-selftest: the target stops on an empty view and on a stale flow output"
