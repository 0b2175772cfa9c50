# REGISTER ARRIVALS BELOW A CELL
proc centre {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc register_mean {inst} {
  set registers [lindex [clock_sinks $inst] 0]
  if {![llength $registers]} {
    return ""
  }
  set sum 0.0
  foreach pin $registers {
    set sum [expr {$sum + [pin_arrival $pin late]}]
  }
  return [expr {$sum / [llength $registers]}]
}

# Inputs of the group's own tree on the mux output, without the partition branches.
proc tree_loads {mux} {
  set pins {}
  foreach pin [get_pins -of_objects [get_nets [[[$mux findITerm Y] getNet] getName]] -filter "direction == input"] {
    if {![string match clock_partition_* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# GROUP MEANS ON THE ROUTE
# Each group takes whole register delay buffers up to the latest group's mean, and the rest, less than one
# buffer, in trim buffers ahead of its earliest gate-level cells, each worth its share of the group's registers.
# The gate-level cells come as {group inst ...}, the register delay step as a dict by group.
proc trim_group_means {file muxes gate_level step gate_step} {
  set means [report_clock_groups $file]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set cell_means {}
  foreach cell $gate_level {
    lassign $cell k inst
    set count [llength [lindex [clock_sinks $inst] 0]]
    if {$count} {
      dict lappend cell_means $k [list $inst [register_mean $inst] $count]
    }
  }
  global_route -start_incremental
  dict for {k mean} $means {
    set mux [lindex $muxes $k]
    set delays [expr {int(($latest - $mean) / [dict get $step $k])}]
    for {set i 0} {$i < $delays} {incr i} {
      insert_buffer -buffer_cell $::CLOCK_DELAY_BUFFER -load_pins [tree_loads $mux] \
        -location [delay_location [$mux findITerm Y] 0] -buffer_name clock_register_delay_$k \
        -net_name clock_register_delay_${k}_net
    }
    set rest [expr {$latest - $mean - $delays * [dict get $step $k]}]
    set total [tcl::mathop::+ 0 {*}[lmap entry [dict get $cell_means $k] {lindex $entry 2}]]
    set trims 0
    foreach entry [lsort -real -index 1 [dict get $cell_means $k]] {
      if {$rest < $::CLOCK_TOLERANCE_PS / 3} break
      lassign $entry inst - count
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      insert_buffer -buffer_cell $::CLOCK_DELAY_BUFFER -load_pins [get_pins [$inst getName]/$input] \
        -location [centre $inst] -buffer_name clock_gate_trim -net_name clock_gate_trim_net
      set rest [expr {$rest - $gate_step * $count / $total}]
      incr trims
    }
    puts [format "trim_group_means: group %d takes %d register delay and %d trim buffers on the route" $k $delays \
      $trims]
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# EARLY PARTITION PINS
# The balance's first pass counts in 50 ps a buffer, so a pin up to 25 ps early keeps its place. Such a pin
# takes one more delay buffer where that brings it nearer its target.
proc delay_early_partitions {file} {
  set block [ord::get_db_block]
  set early {}
  dict for {pin k} $::partition_group {
    if {[partition_offset $pin] < -$::CLOCK_STEP_PS / 2} {
      lappend early $pin
    }
  }
  if {![llength $early]} return
  global_route -start_incremental
  foreach pin $early {
    set bank [lindex [split $pin /] 0]
    insert_buffer -buffer_cell $::CLOCK_DELAY_BUFFER -load_pins [get_pins $pin] \
      -location [delay_location [$block findITerm $pin] 2.0] -buffer_name clock_delay_$bank -net_name clock_delay_${bank}_net
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_clock_groups $file
}
