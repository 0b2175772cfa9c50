SLICE_SDC := constraints/llc_slice.sdc
SLICE_FLOW := flow/slice
SLICE_COMMON := flow/common/platform.tcl flow/common/report.tcl flow/common/open.tcl
SLICE_THREADS ?= 12

SLICE_BUILD ?= build/llc_slice
SLICE_RTL ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/llc_slice.json"))["files"] if f.startswith("rtl/") and not f.startswith("rtl/subbank/")))')

# Views of the hardened partition, from 'make subbank-views'. 'make slice-stub' writes estimated ones to
# build/llc_slice_stub, and SLICE_PARTITION_DIR=build/llc_slice_stub selects them.
SLICE_PARTITION_DIR ?= build/llc_subbank/views
SLICE_LOGS := $(SLICE_BUILD)/logs
SLICE_PARTITION_VIEWS := $(SLICE_PARTITION_DIR)/llc_subbank.lef $(foreach corner,ss tt ff,$(SLICE_PARTITION_DIR)/llc_subbank_$(corner).lib)

SLICE_FLAVOURS ?= R
SLICE_SCAN_SDC := constraints/llc_slice_scan.sdc
SLICE_STAGE_INPUTS := $(SLICE_FLOW)/setup.tcl $(SLICE_FLOW)/settings.tcl $(SLICE_COMMON) $(SLICE_SDC) $(SLICE_SCAN_SDC)
SLICE_ENV := env TMPDIR=/tmp THREADS=$(SLICE_THREADS) LEVEL=llc_slice BUILD_DIR=$(SLICE_BUILD) \
             PARTITION_DIR=$(SLICE_PARTITION_DIR) SDC_FILE=$(SLICE_SDC) SCAN_SDC_FILE=$(SLICE_SCAN_SDC)
# Each stage's log ends with its run time and peak memory.
SLICE_TIME := /usr/bin/time -f 'stage time %e s, peak memory %M KB'

.PHONY: slice-route-picture slice-stub slice-synth slice-floorplan slice-pins slice-pdn slice-global-place slice-place slice-congestion \
        slice-picture slice-early slice-clock-tree slice-global-route slice-route slice-eco slice-vt slice-hold slice-final slice-gds FORCE

# STAMPS
# Each stamp holds the checksums of a stage's inputs and settings and changes only with them.
$(SLICE_BUILD)/1_synth.stamp: $(SLICE_RTL) FORCE
	@mkdir -p $(SLICE_LOGS)
	@flow/common/stamp.sh $@ $(SLICE_RTL) $(SLICE_FLOW)/synth.tcl flow/common/synth.tcl $(SLICE_COMMON) \
	  $(SLICE_PARTITION_DIR)/llc_subbank_ss.lib -- $(SLICE_FLAVOURS)

$(SLICE_BUILD)/2_floorplan.stamp: $(SLICE_BUILD)/1_synth.v FORCE
	@flow/common/stamp.sh $@ $< $(SLICE_FLOW)/floorplan.tcl $(SLICE_STAGE_INPUTS) $(SLICE_PARTITION_VIEWS)

$(SLICE_BUILD)/3_pins.stamp: $(SLICE_BUILD)/2_floorplan.odb FORCE
	@flow/common/stamp.sh $@ $< $(SLICE_FLOW)/pins.tcl $(SLICE_STAGE_INPUTS)

$(SLICE_BUILD)/4_pdn.stamp: $(SLICE_BUILD)/3_pins.odb FORCE
	@flow/common/stamp.sh $@ $< $(SLICE_FLOW)/pdn.tcl $(SLICE_STAGE_INPUTS)

$(SLICE_BUILD)/5_global_place.stamp: $(SLICE_BUILD)/4_pdn.odb FORCE
	@flow/common/stamp.sh $@ $< $(SLICE_FLOW)/global_place.tcl $(SLICE_FLOW)/scan_chains.tcl $(SLICE_STAGE_INPUTS)

$(SLICE_BUILD)/6_detail_place.stamp: $(SLICE_BUILD)/5_global_place.odb FORCE
	@flow/common/stamp.sh $@ $< $(SLICE_FLOW)/detail_place.tcl $(SLICE_STAGE_INPUTS)

$(SLICE_BUILD)/7_clock_tree.stamp: $(SLICE_BUILD)/6_detail_place.odb FORCE
	@flow/common/stamp.sh $@ $< $(SLICE_FLOW)/clock_tree.tcl $(SLICE_FLOW)/clock_trim.tcl $(SLICE_STAGE_INPUTS) $(SLICE_PARTITION_VIEWS)

$(SLICE_BUILD)/8_global_route.stamp: $(SLICE_BUILD)/7_clock_tree.odb FORCE
	@flow/common/stamp.sh $@ $< $(SLICE_FLOW)/global_route.tcl $(SLICE_FLOW)/clock_trim.tcl $(SLICE_STAGE_INPUTS)

$(SLICE_BUILD)/9_detail_route.stamp: $(SLICE_BUILD)/8_global_route.odb FORCE
	@flow/common/stamp.sh $@ $< $(SLICE_FLOW)/detail_route.tcl $(SLICE_STAGE_INPUTS)

$(SLICE_BUILD)/9b_eco.stamp: $(SLICE_BUILD)/9_detail_route.odb FORCE
	@flow/common/stamp.sh $@ $< $(SLICE_FLOW)/eco.tcl $(SLICE_STAGE_INPUTS) $(SLICE_PARTITION_VIEWS)

$(SLICE_BUILD)/9c_vt.stamp: $(SLICE_BUILD)/9b_eco.odb FORCE
	@flow/common/stamp.sh $@ $< $(SLICE_BUILD)/9b_eco.spef $(SLICE_FLOW)/vt.tcl $(SLICE_FLOW)/vt_apply.tcl \
	  $(SLICE_STAGE_INPUTS) $(SLICE_PARTITION_VIEWS)

$(SLICE_BUILD)/9d_hold.stamp: $(SLICE_BUILD)/9c_vt.odb FORCE
	@flow/common/stamp.sh $@ $< $(SLICE_BUILD)/9b_eco.spef $(SLICE_FLOW)/hold.tcl $(SLICE_STAGE_INPUTS) $(SLICE_PARTITION_VIEWS)

$(SLICE_BUILD)/10_final.stamp: $(SLICE_BUILD)/9d_hold.odb FORCE
	@flow/common/stamp.sh $@ $< $(SLICE_FLOW)/final.tcl $(SLICE_STAGE_INPUTS)

$(SLICE_BUILD)/11_gds.stamp: $(SLICE_BUILD)/final.odb FORCE
	@flow/common/stamp.sh $@ $(SLICE_BUILD)/final.def $(SLICE_FLOW)/stream.py flow/common/def_paths.py $(SLICE_GDS_PARTITION) \
	  -- $(SLICE_GDS_CELLS) partition=$(SLICE_GDS_PARTITION)

# STAGES
# A failed stage removes its output, so that the next make starts it again.
slice-stub:
	python3 $(SLICE_FLOW)/stub_abstract.py build/llc_slice_stub

$(SLICE_BUILD)/1_synth.v: $(SLICE_BUILD)/1_synth.stamp
	$(SLICE_ENV) SYNTH_NETLIST=$@ SYNTH_FLAVOURS="$(SLICE_FLAVOURS)" SCAN_ENABLE=scan_en_gated SLVT_MAX_PCT=32 RTL_PARAMETERS= \
	  RTL_FILES="$(SLICE_RTL)" PARTITION_LIB=$(SLICE_PARTITION_DIR)/llc_subbank_ss.lib \
	  $(SLICE_TIME) yosys -c $(SLICE_FLOW)/synth.tcl > $(SLICE_LOGS)/1_synth.log 2>&1 \
	  || { rm -f $@; tail -20 $(SLICE_LOGS)/1_synth.log; exit 1; }
	@cat $(SLICE_BUILD)/1_synth.cells.txt

$(SLICE_BUILD)/%.odb: $(SLICE_BUILD)/%.stamp
	$(SLICE_ENV) $(SLICE_TIME) openroad -no_init -no_splash -exit $(SLICE_FLOW)/$(subst $(firstword $(subst _, ,$*))_,,$*).tcl \
	  > $(SLICE_LOGS)/$*.log 2>&1 || { rm -f $@; tail -20 $(SLICE_LOGS)/$*.log; exit 1; }

# Setup repair by threshold voltage alone, which needs no route: vt.tcl chooses the swaps, vt_apply.tcl makes them.
$(SLICE_BUILD)/9c_vt.odb: $(SLICE_BUILD)/9c_vt.stamp
	rm -f $@ $(SLICE_BUILD)/9c_vt.swaps.tsv
	$(SLICE_ENV) $(SLICE_TIME) openroad -no_init -no_splash -exit $(SLICE_FLOW)/vt.tcl > $(SLICE_LOGS)/9c_vt.log 2>&1 \
	  || { rm -f $@; tail -20 $(SLICE_LOGS)/9c_vt.log; exit 1; }
	$(SLICE_ENV) $(SLICE_TIME) openroad -no_init -no_splash -exit $(SLICE_FLOW)/vt_apply.tcl > $(SLICE_LOGS)/9c_vt_apply.log 2>&1 \
	  || { rm -f $@; tail -20 $(SLICE_LOGS)/9c_vt_apply.log; exit 1; }
	@head -1 $(SLICE_BUILD)/9c_vt.timing.txt

# The final stage writes final.odb, final.def and final.v in place of a numbered database.
$(SLICE_BUILD)/final.odb: $(SLICE_BUILD)/10_final.stamp
	$(SLICE_ENV) $(SLICE_TIME) openroad -no_init -no_splash -exit $(SLICE_FLOW)/final.tcl > $(SLICE_LOGS)/10_final.log 2>&1 \
	  || { rm -f $@; tail -20 $(SLICE_LOGS)/10_final.log; exit 1; }

# GDS
# The kit's cells and the partition's own GDS stay instances under the top cell. SLICE_PARTITION_GDS names the
# partition's GDS, by default the one beside its views. Without that file llc_subbank stays an empty abstract:
# the top's GDS is still written, with a warning in make's output and the stream log, and it cannot pass the
# decks. With the estimated views there is never a partition GDS.
SLICE_PARTITION_GDS ?= $(SLICE_PARTITION_DIR)/../7_final.gds
SLICE_GDS_PARTITION = $(wildcard $(SLICE_PARTITION_GDS))
SLICE_GDS_FLAVOURS := L R SL
SLICE_GDS_CELLS := $(foreach flavour,$(SLICE_GDS_FLAVOURS),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
SLICE_GDS_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,$(SLICE_GDS_FLAVOURS),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(abspath $(SLICE_PARTITION_DIR)/llc_subbank.lef)

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/11_gds.stamp
	$(if $(SLICE_GDS_PARTITION),,@echo "slice-gds: WARNING $(SLICE_PARTITION_GDS) is missing, so llc_subbank stays an empty abstract in $@")
	$(SLICE_TIME) klayout -zz -r $(SLICE_FLOW)/stream.py -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd def_file=$(SLICE_BUILD)/final.def -rd gds_file=$@ -rd top=llc_slice -rd partition=llc_subbank \
	  -rd partition_gds="$(SLICE_GDS_PARTITION)" -rd lef_files="$(SLICE_GDS_LEFS)" -rd gds_files="$(SLICE_GDS_CELLS)" \
	  > $(SLICE_LOGS)/11_gds.log 2>&1 || { rm -f $@; tail -20 $(SLICE_LOGS)/11_gds.log; exit 1; }
	@grep "^stream:" $(SLICE_LOGS)/11_gds.log

slice-synth: $(SLICE_BUILD)/1_synth.v
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-pins: $(SLICE_BUILD)/3_pins.odb
slice-pdn: $(SLICE_BUILD)/4_pdn.odb
slice-global-place: $(SLICE_BUILD)/5_global_place.odb
slice-place: $(SLICE_BUILD)/6_detail_place.odb
	@head -1 $(SLICE_BUILD)/6_detail_place.timing.txt
slice-clock-tree: $(SLICE_BUILD)/7_clock_tree.odb
	@head -1 $(SLICE_BUILD)/7_clock_tree.timing.txt
slice-global-route: $(SLICE_BUILD)/8_global_route.odb
	@head -1 $(SLICE_BUILD)/8_global_route.timing.txt
slice-route: $(SLICE_BUILD)/9_detail_route.odb
slice-eco: $(SLICE_BUILD)/9b_eco.odb
slice-vt: $(SLICE_BUILD)/9c_vt.odb
slice-hold: $(SLICE_BUILD)/9d_hold.odb
	@head -1 $(SLICE_BUILD)/9d_hold.timing.txt
# The final stage ends with the GDS, so that it leaves every file that sign-off reads.
slice-final: $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.gds
	@head -1 $(SLICE_BUILD)/final.timing.txt
slice-gds: $(SLICE_BUILD)/final.gds

# REPORTS ON THE PLACED TOP
slice-congestion: $(SLICE_BUILD)/6_detail_place.odb
	$(SLICE_ENV) openroad -no_init -no_splash -exit $(SLICE_FLOW)/congestion.tcl > $(SLICE_LOGS)/congestion.log 2>&1 \
	  || { tail -20 $(SLICE_LOGS)/congestion.log; exit 1; }

# runs/llc_slice_place.png is generated here from the placed database.
slice-picture: $(SLICE_BUILD)/6_detail_place.odb
	klayout -zz -r $(SLICE_FLOW)/picture.py -rd def_file=$(SLICE_BUILD)/6_detail_place.def \
	  -rd lef_dir=$(SLICE_PARTITION_DIR) -rd image=runs/llc_slice_place.png

# EARLY SIGN-OFF
# On the placed top once it exists, else on the synthesized netlist.
slice-early: $(SLICE_BUILD)/1_synth.v
	signoff run signoff/llc_slice.toml -D partition=$(SLICE_PARTITION_DIR) \
	  --early $(if $(wildcard $(SLICE_BUILD)/6_detail_place.odb),$(SLICE_BUILD)/6_detail_place.odb,$<)

# runs/llc_slice_route.png is generated here from the top's GDS.
slice-route-picture: $(SLICE_BUILD)/final.gds
	klayout -zz -r $(SLICE_FLOW)/route_picture.py -rd gds_file=$< -rd image=runs/llc_slice_route.png
