source [file dirname [info script]]/../common/open.tcl

# CLOCK PIN ECO
# The tree builder hangs a few registers straight on a trunk net, beside its leaf buffers. At the far end of such
# a net a register's clock pin can exceed sign-off's slew limit, which it checks at TT. Each register clock pin
# over CLOCK_SLEW_LIMIT at TT moves to the nearest leaf buffer on the same net, so that it stays behind the same
# clock gate. The partition is then routed again on its guides, which change only for the nets that lost or
# gained a pin.

set build $::env(BUILD_DIR)
set_thread_count 12
# TT alone, since a pin's slew property is its largest over the corners loaded. The final stage reports SS and FF.
read_kit {tt}
read_db $build/6_3_vt.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_mode $::env(SDC_FILE) func
set_flow_rc
set block [ord::get_db_block]

set CLOCK_SLEW_LIMIT 55.0

# PARASITICS
proc read_route_parasitics {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build/6_4_clock.spef
  read_spef -corner tt $::build/6_4_clock.spef
}

proc worst {corner delay} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    error "clock_eco: no $delay path at $corner"
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc clock_pins_over {limit} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

proc report_clock_eco {name} {
  set out [open $::build/6_4_clock.$name.txt w]
  puts $out [format "tt: setup wns %.1f ps, hold wns %.1f ps" [worst tt max] [worst tt min]]
  set slowest 0.0
  foreach pin [all_registers -clock_pins] {
    set slowest [expr {max($slowest, [get_property $pin slew_max])}]
  }
  puts $out [format "clock pins: slowest %.1f ps, %d over %.0f ps" $slowest \
    [llength [clock_pins_over $::CLOCK_SLEW_LIMIT]] $::CLOCK_SLEW_LIMIT]
  close $out
}

read_route_parasitics
report_clock_eco before

# LEAF BUFFERS
# drives_registers, nearest_leaf and move_to_leaf (clock_leaves.tcl). The clock tree stage already moves every
# register off the trunks, so this stage normally finds nothing to move.
source [file dirname [info script]]/clock_leaves.tcl

# MOVES
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M6 0.10
global_route -start_incremental

set moves 0
foreach pin [clock_pins_over $CLOCK_SLEW_LIMIT] {
  move_to_leaf [sta::sta_to_db_pin $pin] clock_eco
  incr moves
}
puts "clock_eco: $moves clock pins moved"

# ROUTE
# With unchanged wires left in, the detailed router stopped on broken nets in the ECO stage, so every wire is
# taken out and the partition is routed again on its guides.
global_route -end_incremental
if {$moves} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
    odb::dbWire_destroy $wire
  }
  detailed_route -output_drc $build/6_4_clock.drc.rpt -droute_end_iter 30 -save_guide_updates -verbose 1
  check_antennas
  write_db $build/6_4_clock.odb
} else {
  # extract_parasitics above took every patch out of the wires in this session's database (72,247 in a build
  # whose ECO needed no move, whose final then broke sign-off's routing rules at 23,571 places, 17,302 of them on
  # minimum area). With no move, the stage's database is therefore its input, copied unchanged.
  # The copy keeps its source's date, which is older than this stage's stamp, so make would run the stage again
  # on every call; it takes the time of the copy instead.
  file copy -force $build/6_3_vt.odb $build/6_4_clock.odb
  file mtime $build/6_4_clock.odb [clock seconds]
  puts "clock_eco: no pin moved, so $build/6_4_clock.odb is a copy of $build/6_3_vt.odb"
}

# REPORTS
read_route_parasitics
report_clock_eco after
# Moving a pin changes the arrivals behind its trunk after hold was repaired, so the stage stops on a hold miss.
if {$moves && [worst tt min] < 0} {
  error [format "clock_eco: hold %.1f ps at TT after %d clock pins moved" [worst tt min] $moves]
}
set over [clock_pins_over 60.0]
if {[llength $over]} {
  error "clock_eco: [llength $over] clock pins still over 60 ps at TT, [get_full_name [lindex $over 0]] among them"
}
