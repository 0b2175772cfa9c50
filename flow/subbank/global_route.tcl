source [file dirname [info script]]/../common/open.tcl

set build $::env(BUILD_DIR)
set_thread_count 6
read_kit {ss ff}
read_db $build/5_cts.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_mode $::env(SDC_FILE) func
# Signal wires at 1.2 times the kit's capacitance estimate, the ratio of extracted to estimated capacitance
# measured on the routed partition (runs/llc_subbank_route.rst).
set_flow_rc 1.2
source [file dirname [info script]]/band.tcl

# Sign-off holds every pin to the 320 ps slew limit, and the kit's Liberty only the output pins.
set_max_transition 320 [current_design]

# PORT BUFFERS
buffer_ports BUFx4f_ASAP7_75t_R
join_boundary_band
detailed_placement
global_connect

# GLOBAL ROUTE
# With the kit's 0.25 on M2 and M3 and 0.15 above, the tree and 2,600 hold buffers left 58 tracks of overflow
# after five iterations, and fifty more did not clear them. At 0.2 and 0.1, three remained after five. The few
# left are the detailed router's to clear, so global route goes on past them rather than starting over without
# the clock rules.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M6 0.10
global_route -congestion_iterations 20 -allow_congestion -congestion_report_file $build/6_1_groute.congestion.rpt -verbose

# TIMING REPAIR
# Repair on global-route parasitics, with the changed nets routed again incrementally.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# Setup is repaired 25 ps beyond sign-off's figure, for what detailed routing costs on top of the calibrated
# estimate, and slew 20 ps inside the limit.
global_route -start_incremental
repair_design -slew_margin 20
repair_timing -setup -setup_margin 25 -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 25
join_boundary_band
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build/6_1_groute.incremental.rpt
check_placement -verbose

# ANTENNAS
# The technology LEF has no antenna rules, so this is expected to find nothing to repair.
repair_antennas
check_antennas

# REPORTS
estimate_parasitics -global_routing
set timing $build/6_1_groute.timing.txt
report_worst_slack -max > $timing
report_tns -max >> $timing
report_worst_slack -min >> $timing
report_tns -min >> $timing
foreach scene {ss ff} {
  report_checks -scenes $scene -path_delay min_max -format slack_only >> $timing
}
report_checks -scenes ss -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  -group_path_count 5 > $build/6_1_groute.setup.txt
report_checks -scenes ff -path_delay min -format full_clock_expanded -digits 1 -group_path_count 5 \
  > $build/6_1_groute.hold.txt

write_db $build/6_1_groute.odb

set slvt_pct [report_cell_mix $build/6_1_groute.cells.txt]
if {$slvt_pct > $::env(SLVT_MAX_PCT)} {
  error [format "SLVT is %.1f%% of cells after global route, above %s%%" $slvt_pct $::env(SLVT_MAX_PCT)]
}
