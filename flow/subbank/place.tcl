source [file dirname [info script]]/../common/open.tcl

set build $::env(BUILD_DIR)
set_thread_count 4
read_kit {ss ff}
read_db $build/3_1_gplace.odb
set_dont_use $dont_use_cells
read_mode $::env(SDC_FILE) func
# Signal wires at 1.2 times the kit's capacitance estimate, the ratio of extracted to estimated capacitance
# measured on the routed partition (runs/llc_subbank_route.rst).
set_flow_rc 1.2
set_routing_layers -signal M2-M6 -clock M4-M6

# ELECTRICAL REPAIR
# Sign-off holds every pin to the 320 ps slew limit, and the kit's Liberty only the output pins.
set_max_transition 320 [current_design]
estimate_parasitics -placement
repair_design

# LEGALISATION
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
set timing $build/3_place.timing.txt
report_worst_slack -max > $timing
report_tns -max >> $timing
report_worst_slack -min >> $timing
report_tns -min >> $timing

set tag [get_cells -filter "ref_name == fakeram7_64x28" *]
set data [get_cells -filter "ref_name == fakeram_256x128" *]
set tag_address [get_pins -of_objects $tag -filter "lib_pin_name =~ addr_in*"]
set data_address [get_pins -of_objects $data -filter "lib_pin_name =~ addr_in*"]

set paths "-path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1"
report_checks -scenes ss {*}$paths -from $tag -to $tag_address > $build/3_place.walk.txt
report_checks -scenes ss {*}$paths -from $tag -to $data_address > $build/3_place.lookup.txt
report_checks -scenes ss {*}$paths -from [all_inputs -no_clocks] > $build/3_place.inputs.txt
report_checks -scenes ss {*}$paths -to [all_outputs] > $build/3_place.outputs.txt
report_checks -scenes ff -path_delay min -digits 1 > $build/3_place.hold.txt

write_db $build/3_place.odb

# Timing repair may swap cells to SLVT, so the share is held to its limit again here.
set slvt_pct [report_cell_mix $build/3_place.cells.txt]
if {$slvt_pct > $::env(SLVT_MAX_PCT)} {
  error [format "SLVT is %.1f%% of cells after placement, above %s%%" $slvt_pct $::env(SLVT_MAX_PCT)]
}
