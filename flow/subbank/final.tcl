source [file dirname [info script]]/../common/open.tcl

set build $::env(BUILD_DIR)
set_thread_count 6
read_kit {ss ff}
read_db $build/6_4_clock.odb

# PORT NET NAMES
# The ECO's port buffers moved each output port onto a new net and left the port's name on the driver's net,
# so the written netlist read that port as driving its own buffer. A net named after a port that it does not
# carry takes the name of the port's buffer input instead.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq [$bterm getNet]} continue
  set port_net [$bterm getNet]
  $net rename ${name}_driver
  $port_net rename $name
  puts "port net: $name moved to its port, the driver's net is now ${name}_driver"
}

set ::clock_tree_built 1
read_mode $::env(SDC_FILE) func

# FILL
# Plain fillers only, since decap cells placed after routing can come too close to the wires on M1. Each
# threshold voltage has its own, because a gap beside an SLVT cell takes an SLVT filler.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies

# OUTPUT
# Both are written before extraction, which drops the router's patches from the database.
write_db $build/7_final.odb
write_def $build/7_final.def

# REPORTS
# The extracted figures here are the flow's own. Sign-off extracts and times every mode again.
report_cell_mix $build/7_final.cells.txt
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/7_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/7_final.spef
}
set timing $build/7_final.timing.txt
report_worst_slack -max > $timing
report_tns -max >> $timing
report_worst_slack -min >> $timing
report_tns -min >> $timing
foreach scene {ss ff} {
  report_checks -scenes $scene -path_delay min_max -format slack_only >> $timing
}
report_clock_skew > $build/7_final.clock.txt
report_clock_latency >> $build/7_final.clock.txt
report_checks -scenes ss -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  -group_path_count 5 > $build/7_final.setup.txt
report_checks -scenes ff -path_delay min -format full_clock_expanded -digits 1 -group_path_count 5 \
  > $build/7_final.hold.txt
