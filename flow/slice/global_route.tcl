source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_trim.tcl

open_stage $build/7_clock_tree.odb 1
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}

# PORT REPEATERS
# The scan chains from scan_in[1] to scan_in[3] enter u_bank_0 straight from their pins at the south edge, about
# 500 um of wire away. Placement strung their buffers along the die's south edge and left a last stage of
# 230 ps into the spine. Each of these nets gets a planned chain instead: up the channel above its pin to the
# middle of the spine, along it, and on to the partition pin, with a buffer every REPEATER_PITCH um.
proc plan_repeaters {port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chain {}
  set net [[$block findBTerm $port] getNet]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "plan_repeaters: $port reaches [llength $loads] pins on [$net getName]"
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} break
    if {![string match BUF* [[$inst getMaster] getName]]} {
      error "plan_repeaters: $port reaches [$inst getName] ahead of a partition"
    }
    lappend chain [$inst getName]
    set net [[$inst findITerm Y] getNet]
  }
  set sink [[$load getInst] getName]/[[$load getMTerm] getName]
  if {[llength $chain]} {
    remove_buffers {*}$chain
  }

  set box [[$block findBTerm $port] getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set pin [$load getBBox]
  set x1 [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set y1 [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set middle [expr {($::SPINE_BOTTOM + $::SPINE_TOP) / 2.0}]
  set corners [list [list $x0 $y0] [list $x0 $middle] [list $x1 $middle] [list $x1 $y1]]

  # Points along the path from the pin back to the port, the first 5 um short of the pin.
  set legs {}
  set length 0.0
  for {set i 3} {$i > 0} {incr i -1} {
    lassign [lindex $corners $i] xa ya
    lassign [lindex $corners [expr {$i - 1}]] xb yb
    set leg [expr {abs($xb - $xa) + abs($yb - $ya)}]
    lappend legs [list $xa $ya $xb $yb $length $leg]
    set length [expr {$length + $leg}]
  }
  set points {}
  for {set distance 5.0} {$distance < $length - 5.0} {set distance [expr {$distance + $::REPEATER_PITCH}]} {
    foreach leg $legs {
      lassign $leg xa ya xb yb start size
      if {$distance <= $start + $size && $size > 0} {
        set t [expr {($distance - $start) / $size}]
        lappend points [list [expr {$xa + $t * ($xb - $xa)}] [expr {$ya + $t * ($yb - $ya)}]]
        break
      }
    }
  }
  foreach point $points {
    lassign $point x y
    foreach inst [macro_insts] {
      set box [$inst getBBox]
      if {$x * $dbu > [$box xMin] && $x * $dbu < [$box xMax] && $y * $dbu > [$box yMin] && $y * $dbu < [$box yMax]} {
        error "plan_repeaters: a repeater of $port would stand in [$inst getName] at ($x, $y)"
      }
    }
  }

  set name [string map {[ _ ] {}} $port]
  set loads [list $sink]
  foreach point $points {
    insert_buffer -buffer_cell $::REPEATER_BUFFER -load_pins [get_pins $loads] -location $point \
      -buffer_name repeater_$name -net_name repeater_${name}_net
    set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $loads 0]]] \
      -filter "direction == output"] 0]
    set loads [list [get_full_name [get_cells -of_objects $driver]]/A]
  }
  puts [format "plan_repeaters: %s, %d buffers taken out, %d placed over %.0f um" $port [llength $chain] \
    [llength $points] $length]
}

set REPEATER_PITCH 80.0
set REPEATER_BUFFER BUFx12f_ASAP7_75t_R

# insert_buffer legalizes each new buffer, which crashes (SIGFPE in the placer) until the placer has run once
# in the session.
detailed_placement
foreach port {scan_in[1] scan_in[2] scan_in[3]} {
  plan_repeaters $port
}
detailed_placement

# GLOBAL ROUTE
global_route -congestion_report_file $build/8_global_route.congestion.rpt -verbose
check_partition_layers
estimate_parasitics -global_routing
report_stage 8_global_route_before_repair

# GROUP MEANS
# This route moved the group means 23 ps apart again on the first trial, against 6 ps on the clock stage's
# trial route. They are trimmed as there, before the pins are balanced to them. The steps that the clock stage
# measured are not kept, so the trim counts in CLOCK_STEP_PS a buffer. The gate-level cells are the first clock
# gates and stand-ins below each group's mux.
set muxes {}
set gate_level {}
for {set k 0} {$k < 4} {incr k} {
  lappend muxes [group_mux $k]
  set pending [list [group_mux $k]]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [[[$current findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]] || [string match clock_stand_in_* [$inst getName]]} {
        lappend gate_level [list $k $inst]
      } elseif {[is_clock_buffer $inst] && ![string match clock_partition_* [$inst getName]]} {
        lappend pending $inst
      }
    }
  }
}
puts "global_route: [llength $gate_level] gate-level cells below the group muxes"
trim_group_means $build/8_global_route.clock.txt $muxes $gate_level \
  [dict create 0 $CLOCK_STEP_PS 1 $CLOCK_STEP_PS 2 $CLOCK_STEP_PS 3 $CLOCK_STEP_PS] $CLOCK_STEP_PS

# PARTITION CLOCKS
# The tree stage balanced the partition pins on a trial route. This route differs a little, and the pins are
# balanced again on it.
rebalance_partitions $build/8_global_route.clock.txt
delay_early_partitions $build/8_global_route.clock.txt

# REPAIR
# The bulk of repair runs on the route's parasitics read as SPEF. The changed nets are then routed
# incrementally, so that the clock nets keep the routes that the repair was judged on. A full new route shifted
# the clock skew by up to 20 ps and undid part of the hold repair. The incremental route starts ahead of repair,
# since repair on the SPEF routes none of the nets that it adds. Hold buffers are kept off paths with less than
# the setup margin.
read_route_parasitics 8_global_route
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $ROUTE_SETUP_MARGIN
repair_timing -hold -hold_margin $ROUTE_HOLD_MARGIN -setup_margin $ROUTE_SETUP_MARGIN
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $ROUTE_HOLD_MARGIN -setup_margin $ROUTE_SETUP_MARGIN
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/8_global_route.congestion.rpt
estimate_parasitics -global_routing
report_stage 8_global_route_spef_repair

# Every net that repair touched was estimated from placement, which left the long spine nets up to 90 ps short of
# the route. Setup is repaired again on the route's own parasitics, which are slow for hold repair but not for
# the few setup endpoints left.
repair_timing -setup -setup_margin $ROUTE_SETUP_MARGIN
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/8_global_route.congestion.rpt
estimate_parasitics -global_routing
if {min([worst_hold ss], [worst_hold ff]) < 0} {
  read_route_parasitics 8_global_route
  global_route -start_incremental
  repair_timing -hold -hold_margin $ROUTE_HOLD_MARGIN -setup_margin $ROUTE_SETUP_MARGIN
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $build/8_global_route.congestion.rpt
  estimate_parasitics -global_routing
}
check_partition_layers
report_spine_cuts $build/8_global_route.cuts.txt

# ANTENNAS
repair_antennas
check_antennas

estimate_parasitics -global_routing
report_clock_groups $build/8_global_route.clock.txt
report_stage 8_global_route
report_hold 8_global_route
finish_stage 8_global_route
