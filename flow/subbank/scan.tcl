source [file dirname [info script]]/../common/open.tcl

set build $::env(BUILD_DIR)
set_thread_count 6
read_kit {ss ff}
read_db $build/3_place.odb
set_dont_use $dont_use_cells
read_mode $::env(SDC_FILE) func
# Signal wires at 1.2 times the kit's capacitance estimate, the ratio of extracted to estimated capacitance
# measured on the routed partition (runs/llc_subbank_route.rst).
set_flow_rc 1.2
set_routing_layers -signal M2-M6 -clock M4-M6

# SCAN CHAINS
# Every flop of the partition is on clk, so the chains need no lockup latch.
set scan_chains 4
set scan_map_file $build/chains.tsv
source [file dirname [info script]]/../common/scan_stitch.tcl

# SCAN ENABLE
# scan_en is held by case analysis in every mode, and neither port buffering nor repair touches an input under a
# constant. Its 6,460 loads would then hang on the port. It gets a buffer at the pin here, and the case is lifted
# while repair builds the tree behind it.
set block [ord::get_db_block]
set scan_enable_pin [[$block findBTerm scan_en] getBBox]
set scan_enable_x [ord::dbu_to_microns [expr {([$scan_enable_pin xMin] + [$scan_enable_pin xMax]) / 2}]]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -location [list $scan_enable_x 1.5] \
  -buffer_name scan_enable_root -net_name scan_enable_root
unset_case_analysis [get_ports scan_en]

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# LEGALISATION
detailed_placement
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
set timing $build/4_scan.timing.txt
report_worst_slack -max > $timing
report_tns -max >> $timing
report_worst_slack -min >> $timing
report_tns -min >> $timing

set scan_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SI"]
report_checks -scenes ff -path_delay min -to $scan_pins -digits 1 > $build/4_scan.shift_hold.txt

write_db $build/4_scan.odb
report_cell_mix $build/4_scan.cells.txt
