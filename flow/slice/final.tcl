source [file dirname [info script]]/setup.tcl

open_stage $build/9d_hold.odb 1

# PORT NET NAMES
# The scan_out port buffers moved each port onto a new net and left the port's name on the driver's net, so the
# written netlist read that port as driving its own buffer. A net named after a port that it does not carry
# takes the name of the port's buffer input instead.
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

# FILL
filler_placement $FILL_CELLS
check_placement -verbose
global_connect
check_supplies

# OUTPUT
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
report_cell_mix $build/final.cells.txt

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $CORNERS {
  read_spef -corner $corner $build/final.spef
}
report_stage final
report_hold final
