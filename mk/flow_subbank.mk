SUBBANK_BUILD := build/llc_subbank
SUBBANK_FLOW := flow/subbank
SUBBANK_SDC := constraints/llc_subbank.sdc
SUBBANK_COMMON := flow/common/platform.tcl flow/common/report.tcl flow/common/open.tcl
SUBBANK_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/llc_subbank.json"))["files"]))')
SUBBANK_ENV := env TMPDIR=/tmp LEVEL=llc_subbank BUILD_DIR=$(SUBBANK_BUILD) SDC_FILE=$(SUBBANK_SDC) SLVT_MAX_PCT=32

# Where 'make subbank-views' writes the views; another folder keeps those that a top was built on.
SUBBANK_VIEWS_DIR ?= $(SUBBANK_BUILD)/views

# SYNTHESIS SETTINGS
SUBBANK_CANDIDATES ?= 16
SUBBANK_FLAVOURS ?= L R SL
SUBBANK_SYNTH_ENV := $(SUBBANK_ENV) RTL_FILES="$(SUBBANK_RTL)" SYNTH_FLAVOURS="$(SUBBANK_FLAVOURS)" \
                     SCAN_ENABLE=scan_en

.PHONY: subbank-route-picture
.PHONY: subbank-early-views subbank-synth subbank-floorplan subbank-gp subbank-place subbank-scan subbank-cts subbank-groute subbank-route subbank-eco subbank-vt subbank-clock-eco subbank-final \
        subbank-views subbank-early subbank-sizes subbank-image FORCE

# STAMPS
# Each stamp holds the checksums of a stage's inputs and settings and changes only with them.
$(SUBBANK_BUILD)/1_synth.stamp: $(SUBBANK_RTL) FORCE
	@mkdir -p $(SUBBANK_BUILD)
	@flow/common/stamp.sh $@ $(SUBBANK_RTL) flow/common/synth.tcl flow/common/platform.tcl flow/common/report.tcl \
	  -- CANDIDATES=$(SUBBANK_CANDIDATES) $(SUBBANK_FLAVOURS)

$(SUBBANK_BUILD)/2_floorplan.stamp: $(SUBBANK_BUILD)/1_synth.v FORCE
	@flow/common/stamp.sh $@ $< $(SUBBANK_FLOW)/floorplan.tcl $(SUBBANK_FLOW)/pdn.tcl $(SUBBANK_FLOW)/pins.tcl \
	  $(SUBBANK_FLOW)/pin_order.txt $(SUBBANK_COMMON) $(SUBBANK_SDC)

$(SUBBANK_BUILD)/3_1_gplace.stamp: $(SUBBANK_BUILD)/2_floorplan.odb FORCE
	@flow/common/stamp.sh $@ $< $(SUBBANK_FLOW)/global_place.tcl $(SUBBANK_COMMON) $(SUBBANK_SDC)

$(SUBBANK_BUILD)/3_place.stamp: $(SUBBANK_BUILD)/3_1_gplace.odb FORCE
	@flow/common/stamp.sh $@ $< $(SUBBANK_FLOW)/place.tcl $(SUBBANK_COMMON) $(SUBBANK_SDC)

$(SUBBANK_BUILD)/4_scan.stamp: $(SUBBANK_BUILD)/3_place.odb FORCE
	@flow/common/stamp.sh $@ $< $(SUBBANK_FLOW)/scan.tcl flow/common/scan_stitch.tcl $(SUBBANK_COMMON) $(SUBBANK_SDC)

$(SUBBANK_BUILD)/5_cts.stamp: $(SUBBANK_BUILD)/4_scan.odb FORCE
	@flow/common/stamp.sh $@ $< $(SUBBANK_FLOW)/cts.tcl $(SUBBANK_FLOW)/clock_leaves.tcl $(SUBBANK_FLOW)/scan_reorder.tcl $(SUBBANK_FLOW)/band.tcl $(SUBBANK_COMMON) $(SUBBANK_SDC)

$(SUBBANK_BUILD)/6_1_groute.stamp: $(SUBBANK_BUILD)/5_cts.odb FORCE
	@flow/common/stamp.sh $@ $< $(SUBBANK_FLOW)/global_route.tcl $(SUBBANK_FLOW)/band.tcl $(SUBBANK_COMMON) $(SUBBANK_SDC)

$(SUBBANK_BUILD)/6_route.stamp: $(SUBBANK_BUILD)/6_1_groute.odb FORCE
	@flow/common/stamp.sh $@ $< $(SUBBANK_FLOW)/route.tcl $(SUBBANK_COMMON) $(SUBBANK_SDC)

$(SUBBANK_BUILD)/6_2_eco.stamp: $(SUBBANK_BUILD)/6_route.odb FORCE
	@flow/common/stamp.sh $@ $< $(SUBBANK_FLOW)/eco.tcl $(SUBBANK_FLOW)/band.tcl $(SUBBANK_COMMON) $(SUBBANK_SDC)

$(SUBBANK_BUILD)/6_3_vt.stamp: $(SUBBANK_BUILD)/6_2_eco.odb FORCE
	@flow/common/stamp.sh $@ $< $(SUBBANK_FLOW)/vt.tcl $(SUBBANK_FLOW)/vt_apply.tcl $(SUBBANK_COMMON) $(SUBBANK_SDC)

$(SUBBANK_BUILD)/6_4_clock.stamp: $(SUBBANK_BUILD)/6_3_vt.odb FORCE
	@flow/common/stamp.sh $@ $< $(SUBBANK_FLOW)/clock_eco.tcl $(SUBBANK_FLOW)/clock_leaves.tcl $(SUBBANK_COMMON) $(SUBBANK_SDC)

$(SUBBANK_BUILD)/7_final.stamp: $(SUBBANK_BUILD)/6_4_clock.odb FORCE
	@flow/common/stamp.sh $@ $< $(SUBBANK_FLOW)/final.tcl flow/common/stream.py flow/common/def_paths.py $(SUBBANK_COMMON) $(SUBBANK_SDC)

$(SUBBANK_VIEWS_DIR)/views.stamp: $(SUBBANK_BUILD)/7_final.odb FORCE
	@mkdir -p $(SUBBANK_VIEWS_DIR)
	@flow/common/stamp.sh $@ $< $(SUBBANK_FLOW)/views.tcl $(SUBBANK_FLOW)/view_model.tcl $(SUBBANK_FLOW)/view_checks.py $(SUBBANK_FLOW)/mode_sdc.tcl \
	  $(SUBBANK_COMMON) $(SUBBANK_SDC)

# STAGES
# A failed stage removes its output, so that the next make starts it again.
$(SUBBANK_BUILD)/1_synth.v: $(SUBBANK_BUILD)/1_synth.stamp
	$(SUBBANK_SYNTH_ENV) SYNTH_NETLIST=$@ RTL_PARAMETERS=CANDIDATES=$(SUBBANK_CANDIDATES) \
	  yosys -c flow/common/synth.tcl -q -l $(SUBBANK_BUILD)/1_synth.log \
	  || { rm -f $@; tail -20 $(SUBBANK_BUILD)/1_synth.log; exit 1; }
	@cat $(SUBBANK_BUILD)/1_synth.cells.txt

$(SUBBANK_BUILD)/2_floorplan.odb: $(SUBBANK_BUILD)/2_floorplan.stamp
	$(SUBBANK_ENV) openroad -no_init -no_splash -exit $(SUBBANK_FLOW)/floorplan.tcl > $(SUBBANK_BUILD)/2_floorplan.log 2>&1 \
	  || { rm -f $@; tail -20 $(SUBBANK_BUILD)/2_floorplan.log; exit 1; }

$(SUBBANK_BUILD)/3_1_gplace.odb: $(SUBBANK_BUILD)/3_1_gplace.stamp
	$(SUBBANK_ENV) openroad -no_init -no_splash -exit $(SUBBANK_FLOW)/global_place.tcl > $(SUBBANK_BUILD)/3_1_gplace.log 2>&1 \
	  || { rm -f $@; tail -20 $(SUBBANK_BUILD)/3_1_gplace.log; exit 1; }

$(SUBBANK_BUILD)/3_place.odb: $(SUBBANK_BUILD)/3_place.stamp
	$(SUBBANK_ENV) openroad -no_init -no_splash -exit $(SUBBANK_FLOW)/place.tcl > $(SUBBANK_BUILD)/3_place.log 2>&1 \
	  || { rm -f $@; tail -20 $(SUBBANK_BUILD)/3_place.log; exit 1; }
	@cat $(SUBBANK_BUILD)/3_place.timing.txt

$(SUBBANK_BUILD)/4_scan.odb: $(SUBBANK_BUILD)/4_scan.stamp
	$(SUBBANK_ENV) openroad -no_init -no_splash -exit $(SUBBANK_FLOW)/scan.tcl > $(SUBBANK_BUILD)/4_scan.log 2>&1 \
	  || { rm -f $@; tail -20 $(SUBBANK_BUILD)/4_scan.log; exit 1; }
	@grep scan_stitch: $(SUBBANK_BUILD)/4_scan.log
	LEVEL=llc_subbank ODB=$@ CHAIN_MAP=$(SUBBANK_BUILD)/chains.tsv FLOW_DIR=$(SUBBANK_FLOW) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(SUBBANK_BUILD)/4_scan.check.txt 2>&1 \
	  || { rm -f $@; cat $(SUBBANK_BUILD)/4_scan.check.txt; exit 1; }

$(SUBBANK_BUILD)/5_cts.odb: $(SUBBANK_BUILD)/5_cts.stamp
	$(SUBBANK_ENV) openroad -no_init -no_splash -exit $(SUBBANK_FLOW)/cts.tcl > $(SUBBANK_BUILD)/5_cts.log 2>&1 \
	  || { rm -f $@; tail -20 $(SUBBANK_BUILD)/5_cts.log; exit 1; }
	@cat $(SUBBANK_BUILD)/5_cts.timing.txt
	LEVEL=llc_subbank ODB=$@ CHAIN_MAP=$(SUBBANK_BUILD)/chains.tsv FLOW_DIR=$(SUBBANK_FLOW) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(SUBBANK_BUILD)/5_cts.check.txt 2>&1 \
	  || { rm -f $@; cat $(SUBBANK_BUILD)/5_cts.check.txt; exit 1; }

$(SUBBANK_BUILD)/6_1_groute.odb: $(SUBBANK_BUILD)/6_1_groute.stamp
	$(SUBBANK_ENV) openroad -no_init -no_splash -exit $(SUBBANK_FLOW)/global_route.tcl > $(SUBBANK_BUILD)/6_1_groute.log 2>&1 \
	  || { rm -f $@; tail -20 $(SUBBANK_BUILD)/6_1_groute.log; exit 1; }
	@cat $(SUBBANK_BUILD)/6_1_groute.timing.txt

$(SUBBANK_BUILD)/6_route.odb: $(SUBBANK_BUILD)/6_route.stamp
	$(SUBBANK_ENV) openroad -no_init -no_splash -exit $(SUBBANK_FLOW)/route.tcl > $(SUBBANK_BUILD)/6_route.log 2>&1 \
	  || { rm -f $@; tail -20 $(SUBBANK_BUILD)/6_route.log; exit 1; }
	@grep -h "DRT-0199" $(SUBBANK_BUILD)/6_route.log | tail -1

# Repair on the routed database's own parasitics, with the changed nets routed again.
$(SUBBANK_BUILD)/6_2_eco.odb: $(SUBBANK_BUILD)/6_2_eco.stamp
	$(SUBBANK_ENV) openroad -no_init -no_splash -exit $(SUBBANK_FLOW)/eco.tcl > $(SUBBANK_BUILD)/6_2_eco.log 2>&1 \
	  || { rm -f $@; tail -20 $(SUBBANK_BUILD)/6_2_eco.log; exit 1; }
	@grep -h "DRT-0199" $(SUBBANK_BUILD)/6_2_eco.log | tail -1
	@cat $(SUBBANK_BUILD)/6_2_eco.before.txt $(SUBBANK_BUILD)/6_2_eco.after.txt

# Setup repair by threshold voltage alone, which needs no route: vt.tcl chooses the swaps, vt_apply.tcl makes them.
$(SUBBANK_BUILD)/6_3_vt.odb: $(SUBBANK_BUILD)/6_3_vt.stamp
	rm -f $@ $(SUBBANK_BUILD)/6_3_vt.swaps.tsv
	$(SUBBANK_ENV) openroad -no_init -no_splash -exit $(SUBBANK_FLOW)/vt.tcl > $(SUBBANK_BUILD)/6_3_vt.log 2>&1 \
	  || { rm -f $@; tail -20 $(SUBBANK_BUILD)/6_3_vt.log; exit 1; }
	$(SUBBANK_ENV) openroad -no_init -no_splash -exit $(SUBBANK_FLOW)/vt_apply.tcl > $(SUBBANK_BUILD)/6_3_vt_apply.log 2>&1 \
	  || { rm -f $@; tail -20 $(SUBBANK_BUILD)/6_3_vt_apply.log; exit 1; }
	@cat $(SUBBANK_BUILD)/6_3_vt.before.txt $(SUBBANK_BUILD)/6_3_vt.after.txt

# Register clock pins over the slew limit move to a leaf buffer of the same net, and the partition is routed again.
$(SUBBANK_BUILD)/6_4_clock.odb: $(SUBBANK_BUILD)/6_4_clock.stamp
	$(SUBBANK_ENV) openroad -no_init -no_splash -exit $(SUBBANK_FLOW)/clock_eco.tcl > $(SUBBANK_BUILD)/6_4_clock.log 2>&1 \
	  || { rm -f $@; tail -20 $(SUBBANK_BUILD)/6_4_clock.log; exit 1; }
	@cat $(SUBBANK_BUILD)/6_4_clock.before.txt $(SUBBANK_BUILD)/6_4_clock.after.txt

# The GDS keeps every cell as an instance of the kit's own layout. The fakerams have none and stay empty.
SUBBANK_LEFS = $(shell TMPDIR=/tmp tclsh <<< 'source flow/common/platform.tcl; puts [concat $$tech_lef [cell_lefs $$vt_flavours] [macro_lefs]]')
SUBBANK_GDS = $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(SUBBANK_BUILD)/7_final.odb: $(SUBBANK_BUILD)/7_final.stamp
	$(SUBBANK_ENV) openroad -no_init -no_splash -exit $(SUBBANK_FLOW)/final.tcl > $(SUBBANK_BUILD)/7_final.log 2>&1 \
	  || { rm -f $@; tail -20 $(SUBBANK_BUILD)/7_final.log; exit 1; }
	klayout -zz -r flow/common/stream.py -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd def_file=$(SUBBANK_BUILD)/7_final.def -rd gds_file=$(SUBBANK_BUILD)/7_final.gds -rd top=llc_subbank \
	  -rd lef_files="$(SUBBANK_LEFS)" -rd gds_files="$(SUBBANK_GDS)" > $(SUBBANK_BUILD)/7_final.stream.log 2>&1 \
	  || { rm -f $@; tail -20 $(SUBBANK_BUILD)/7_final.stream.log; exit 1; }
	@cat $(SUBBANK_BUILD)/7_final.timing.txt

# Views for the top: abstract, Liberty and SPEF at each corner, the final netlist and the constraints of each mode.
# Each corner's Liberty is the timing model with its input checks from view_checks.py (view_model.tcl).
# The six sessions (a corner or a mode each) read the final database and write files of their own, so they run
# side by side; the stage fails if any of them does.
$(SUBBANK_VIEWS_DIR)/llc_subbank.lef: $(SUBBANK_VIEWS_DIR)/views.stamp
	@rm -f $@; pids=""; \
	for corner in ss tt ff; do \
	  $(SUBBANK_ENV) VIEWS_DIR=$(SUBBANK_VIEWS_DIR) VIEW_CORNER=$$corner openroad -no_init -no_splash -exit $(SUBBANK_FLOW)/views.tcl \
	    > $(SUBBANK_VIEWS_DIR)/$$corner.log 2>&1 & pids="$$pids $$!:$$corner"; \
	done; \
	for mode in func capture shift; do \
	  $(SUBBANK_ENV) VIEWS_DIR=$(SUBBANK_VIEWS_DIR) VIEW_MODE=$$mode openroad -no_init -no_splash -exit $(SUBBANK_FLOW)/mode_sdc.tcl \
	    > $(SUBBANK_VIEWS_DIR)/$$mode.log 2>&1 & pids="$$pids $$!:$$mode"; \
	done; \
	failed=""; \
	for entry in $$pids; do \
	  wait $${entry%%:*} || { failed="$$failed $${entry#*:}"; tail -20 $(SUBBANK_VIEWS_DIR)/$${entry#*:}.log; }; \
	done; \
	if [ -n "$$failed" ]; then rm -f $@; echo "subbank-views: failed:$$failed"; exit 1; fi; \
	echo "subbank-views: three corners and three modes written"

# Early views for the top, from the partition after global route ('make slice-place SLICE_PARTITION_DIR=
# build/llc_subbank/early_views'). The final views replace them once the partition is routed.
$(SUBBANK_BUILD)/early_views/llc_subbank.lef: $(SUBBANK_BUILD)/6_1_groute.odb $(SUBBANK_FLOW)/early_views.tcl
	@mkdir -p $(SUBBANK_BUILD)/early_views
	for corner in ss tt ff; do \
	  $(SUBBANK_ENV) VIEW_CORNER=$$corner openroad -no_init -no_splash -exit $(SUBBANK_FLOW)/early_views.tcl \
	    > $(SUBBANK_BUILD)/early_views/$$corner.log 2>&1 || { rm -f $@; tail -20 $(SUBBANK_BUILD)/early_views/$$corner.log; exit 1; }; \
	done

subbank-synth: $(SUBBANK_BUILD)/1_synth.v
subbank-floorplan: $(SUBBANK_BUILD)/2_floorplan.odb
subbank-gp: $(SUBBANK_BUILD)/3_1_gplace.odb
subbank-place: $(SUBBANK_BUILD)/3_place.odb
subbank-scan: $(SUBBANK_BUILD)/4_scan.odb
subbank-cts: $(SUBBANK_BUILD)/5_cts.odb
subbank-groute: $(SUBBANK_BUILD)/6_1_groute.odb
subbank-route: $(SUBBANK_BUILD)/6_route.odb
subbank-eco: $(SUBBANK_BUILD)/6_2_eco.odb
subbank-vt: $(SUBBANK_BUILD)/6_3_vt.odb
subbank-clock-eco: $(SUBBANK_BUILD)/6_4_clock.odb
subbank-final: $(SUBBANK_BUILD)/7_final.odb
subbank-views: $(SUBBANK_VIEWS_DIR)/llc_subbank.lef
subbank-early-views: $(SUBBANK_BUILD)/early_views/llc_subbank.lef

# EARLY SIGN-OFF
# CI may point this at the global placement (SUBBANK_EARLY_ODB=$(SUBBANK_BUILD)/3_1_gplace.odb).
SUBBANK_EARLY_ODB ?= $(SUBBANK_BUILD)/3_place.odb

subbank-early: $(SUBBANK_EARLY_ODB)
	signoff run signoff/llc_subbank.toml --early $<

# PLACED PICTURE
# runs/llc_subbank_place.png is generated here from the placed database.
subbank-image: $(SUBBANK_BUILD)/3_place.odb
	$(SUBBANK_ENV) openroad -no_init -no_splash -exit $(SUBBANK_FLOW)/image.tcl > $(SUBBANK_BUILD)/image.log 2>&1 \
	  || { tail -20 $(SUBBANK_BUILD)/image.log; exit 1; }
	klayout -zz -rd boxes_file=$(SUBBANK_BUILD)/3_place.boxes.csv -rd png_file=runs/llc_subbank_place.png \
	  -rd width=600 -rd height=576 -r flow/common/image.py

# SIZE BY CANDIDATES
# Synthesis alone at each accepted CANDIDATES value, for the cell counts in the partition notes.
subbank-sizes:
	for candidates in 12 16 20; do \
	  mkdir -p $(SUBBANK_BUILD)/sizes/$$candidates; \
	  $(SUBBANK_SYNTH_ENV) SYNTH_NETLIST=$(SUBBANK_BUILD)/sizes/$$candidates/1_synth.v RTL_PARAMETERS=CANDIDATES=$$candidates \
	    yosys -c flow/common/synth.tcl -q -l $(SUBBANK_BUILD)/sizes/$$candidates/1_synth.log || exit 1; \
	  echo "CANDIDATES=$$candidates"; cat $(SUBBANK_BUILD)/sizes/$$candidates/1_synth.cells.txt; \
	done

# runs/llc_subbank_route.png is generated here from the partition's GDS.
subbank-route-picture: $(SUBBANK_BUILD)/7_final.odb
	klayout -zz -r $(SUBBANK_FLOW)/route_picture.py -rd gds_file=$(SUBBANK_BUILD)/7_final.gds -rd png_file=runs/llc_subbank_route.png -rd width=1200 -rd height=1152
