source [file dirname [info script]]/setup.tcl

# SECOND ECO ON THE ROUTED TOP: SCAN ENABLE SLEW AND SETUP BY THRESHOLD VOLTAGE
# The first ECO repairs slew with scan_en held at 0, as the flow SDC holds it in func, and repair leaves a net
# under a constant alone. The clock stage's gate clones and stand-ins hang their SE pins on the scan enable nets
# of the gates that they copy, so those nets now cross up to 120 um: after the first ECO, 286 pins read over the
# 320 ps limit at SS, nearly all of them SE pins of clock gates and scan flops (464.7 ps at worst). Here the
# scan enable and test mode are left free while repair buffers slew, so that their nets are seen.
# The first ECO's route then cost up to 37 ps of setup against its repair (+11.0 ps before the route, -26.4 ps
# extracted after it). Setup is repaired here by threshold voltage alone: the R, L and SL flavours of a cell have
# one outline and the same pins, so a swap needs no new wire.
# Only the nets that this stage changes lose their wires and are routed again, on new guides from an incremental
# global route; every other net keeps its route.

open_stage $build/9b_eco.odb 1
set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER

set ECO_SETUP_MARGIN 10
set ECO_HOLD_MARGIN 10
set SLEW_MARGIN 15

# PARASITICS
define_process_corner -ext_model_index 0 X
proc read_eco_parasitics {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build/$name.spef
  foreach corner $::CORNERS {
    read_spef -corner $corner $::build/$name.spef
  }
}
# The first ECO's SPEF is of this very database.
foreach corner $CORNERS {
  read_spef -corner $corner $build/9b_eco.spef
}
report_stage 9c_eco_slew_before
set_max_transition 320 [current_design]
report_check_types -max_slew -violators

# SNAPSHOT
# Each net's pins with their cells' footprints (the master without its flavour) and locations, to find the nets
# that the stage changes.
proc footprint {master} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint [[$inst getMaster] getName]] \
      {*}[$inst getLocation]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PORT [$bterm getName]]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_pins $net]
}
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}

foreach {layer adjustment} $ROUTING_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# REPAIR
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $SLEW_MARGIN
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -sequence vt_swap -setup_margin $ECO_SETUP_MARGIN -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN -setup_margin $ECO_SETUP_MARGIN
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN -setup_margin $ECO_SETUP_MARGIN
set_case_analysis 0 [get_ports scan_en]

# PLACEMENT
# Cells that repair left alone are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# CHANGED NETS
# A net whose pins, pin cells' footprints or locations differ from the snapshot loses its wires, so that no old
# route stands against a pin that moved. A swapped flavour keeps its pins, and its nets keep their wires.
proc take_wires {net} {
  if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}
set changed {}
set flavours 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $locations $name] ne [$inst getLocation]} {
    lappend changed $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr flavours
  }
}
set taken 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    incr taken [take_wires $net]
  }
}
puts "eco_slew: [llength $changed] cells added or moved, $flavours cells changed flavour, $taken nets changed"

# NEIGHBOURS
# A first run kept the wires of every other net, and the detailed router stopped in its third pass with DRT-1231
# on a scan input that the stage had not touched (u_xbar.g_buffer[5].flit_0_here[219]_reg/SI), beside the new
# cells. The nets of every cell within NEIGHBOUR_UM of a new or moved cell, in its row and the rows above and
# below, therefore lose their wires as well.
set NEIGHBOUR_UM 2.0
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bin [expr {5 * $dbu}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* [$inst getName]]} continue
  set box [$inst getBBox]
  for {set b [expr {[$box xMin] / $bin}]} {$b <= [$box xMax] / $bin} {incr b} {
    dict lappend bins "[$box yMin],$b" $inst
  }
}
proc neighbours {inst} {
  set box [$inst getBBox]
  set reach [expr {int($::NEIGHBOUR_UM * $::dbu)}]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set found {}
  foreach y [list [expr {[$box yMin] - $::row_height}] [$box yMin] [expr {[$box yMin] + $::row_height}]] {
    for {set b [expr {$x0 / $::bin}]} {$b <= $x1 / $::bin} {incr b} {
      if {![dict exists $::bins "$y,$b"]} continue
      foreach other [dict get $::bins "$y,$b"] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1} {
          lappend found $other
        }
      }
    }
  }
  return [lsort -unique $found]
}
proc take_cell_wires {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      incr count [take_wires $net]
    }
  }
  return $count
}
set around 0
foreach inst $changed {
  foreach other [neighbours $inst] {
    incr around [take_cell_wires $other]
  }
}
puts "eco_slew: wires of $around more nets taken out around the new or moved cells"

# ROUTE
global_route -end_incremental -congestion_report_file $build/9c_eco_slew.congestion.rpt
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
puts "eco_slew: $unrouted nets without wires go to the detailed router"

# Should the router still stop on a pin without an access point, the pin's cell and its neighbours lose their
# nets' wires and the route runs again; should it stop a second time, every net loses its wires and the top is
# routed again on its guides, as in the first ECO. The pin is read from this stage's log.
proc route {} {
  detailed_route -output_drc $::build/9c_eco_slew.drc.rpt -droute_end_iter 30 -save_guide_updates -verbose 1
}
proc access_pin {} {
  set handle [open $::build/logs/9c_eco_slew.log]
  set text [read $handle]
  close $handle
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {![llength $pins]} {
    return {}
  }
  return [lindex $pins end]
}
if {[catch route message]} {
  if {![string match *DRT-1231* $message] || [set pin [access_pin]] eq {}} {
    error "eco_slew: the detailed route stopped: $message"
  }
  set name [join [lrange [split $pin /] 0 end-1] /]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco_slew: the router named $pin, which is not in the database"
  }
  set count [take_cell_wires $inst]
  foreach other [neighbours $inst] {
    incr count [take_cell_wires $other]
  }
  puts "eco_slew: $pin had no access point; wires of $count nets around it taken out, routing again"
  if {[catch route message]} {
    set count 0
    foreach net [$block getNets] {
      incr count [take_wires $net]
    }
    puts "eco_slew: the route stopped again ($message); wires of $count nets taken out, routing the top again"
    route
  }
}
puts "eco_slew: [count_route_markers $build/9c_eco_slew.drc.rpt] violations left"
check_antennas

finish_stage 9c_eco_slew

# REPORTS
read_eco_parasitics 9c_eco_slew
report_stage 9c_eco_slew
report_hold 9c_eco_slew
report_check_types -max_slew -violators
