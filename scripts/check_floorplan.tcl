# Holds a placed database to the floorplan and scan targets of its level.
# Usage: openroad -exit -no_init scripts/check_floorplan.tcl with the
# environment variables LEVEL (llc_subbank or llc_slice), ODB, CHAIN_MAP
# and FLOW_DIR (the level's flow scripts, read for their routing layers).

set level $::env(LEVEL)
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set checks 0

proc report_check {name passed detail} {
  global failures checks
  incr checks
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match "FILLER*" [$master getName]] && ![string match "DECAP*" [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# SLVT SHARE
# Logic cells only: fill, decap and tap cells carry no leakage of note and stay out of the count.
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match {FILLER*} $name] || [string match {DECAP*} $name] || [string match {TAPCELL*} $name]} {
    continue
  }
  incr logic_cells
  if {[string match {*_ASAP7_75t_SL} $name]} {
    incr slvt_cells
  }
}
set slvt_share [expr {$logic_cells > 0 ? 100.0 * $slvt_cells / $logic_cells : 100.0}]
report_check slvt_share [expr {$logic_cells > 0 && $slvt_share <= 32.0}] "$slvt_cells SLVT of $logic_cells logic cells, [format %.1f $slvt_share]%, at most 32%"

# PIN SIDES AND LAYERS
proc pin_side {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set margin 1000
  if {$x <= [$die xMin] + $margin} { return west }
  if {$x >= [$die xMax] - $margin} { return east }
  if {$y <= [$die yMin] + $margin} { return south }
  if {$y >= [$die yMax] - $margin} { return north }
  return inside
}

proc pin_layer {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [[$box getTechLayer] getName]
}

proc pin_y {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc check_pins {patterns sides layers {y_range {}}} {
  global block
  set bad {}
  set seen 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr seen
    if {[llength [$bterm getBPins]] == 0} {
      lappend bad "$name unplaced"
      continue
    }
    set side [pin_side $bterm]
    set layer [pin_layer $bterm]
    if {$side ni $sides || $layer ni $layers} {
      lappend bad "$name $side $layer"
    } elseif {[llength $y_range] == 2 && ([pin_y $bterm] < [lindex $y_range 0] || [pin_y $bterm] > [lindex $y_range 1])} {
      lappend bad "$name at y [format %.1f [pin_y $bterm]]"
    }
  }
  return [list $seen $bad]
}

# ROUTING LAYERS
# Every signal layer setting of the level's scripts must name the same top layer.
set top_layers {}
foreach script [glob -nocomplain $::env(FLOW_DIR)/*.tcl] {
  set handle [open $script]
  set text [read $handle]
  close $handle
  foreach {match layer} [regexp -all -inline {set_routing_layers\s+-signal\s+\S+-(M\d)} $text] {
    lappend top_layers $layer
  }
  foreach {match layer} [regexp -all -inline {set\s+MAX_ROUTING_LAYER\s+(M\d)} $text] {
    lappend top_layers $layer
  }
}
set top_layers [lsort -unique $top_layers]
if {[llength $top_layers] == 1} {
  set max_layer [lindex $top_layers 0]
} elseif {[llength $top_layers] > 1} {
  set max_layer [join $top_layers ,]
}

# SCAN CHAINS
proc chain_lengths {path} {
  set lengths [dict create]
  set seen [dict create]
  set duplicates 0
  set map [open $path]
  gets $map
  while {[gets $map line] >= 0} {
    lassign [split $line "\t"] chain position instance
    dict incr lengths $chain
    if {[dict exists $seen $instance]} {
      incr duplicates
    }
    dict set seen $instance 1
  }
  close $map
  return [list $lengths $duplicates [dict size $seen]]
}

proc check_chains {expected_chains} {
  global block
  if {![file exists $::env(CHAIN_MAP)]} {
    report_check chains 0 "no chain map at $::env(CHAIN_MAP)"
    return
  }
  lassign [chain_lengths $::env(CHAIN_MAP)] lengths duplicates mapped
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match "SDF*" [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set values [dict values $lengths]
  set longest [tcl::mathfunc::max {*}$values]
  set shortest [tcl::mathfunc::min {*}$values]
  set spread [expr {100.0 * ($longest - $shortest) / $longest}]
  report_check chain_count [expr {[dict size $lengths] == $expected_chains}] "[dict size $lengths] chains, $expected_chains wanted"
  report_check chain_balance [expr {$spread <= 5.0}] "lengths [join $values {, }], spread [format %.1f $spread]%, limit 5%"
  report_check chain_cover [expr {$duplicates == 0 && $mapped == $scan_flops}] "$mapped flops in chains, $scan_flops scan flops, $duplicates repeated"
}

if {$level == "llc_subbank"} {
  report_check utilization [expr {$utilization >= 53.0}] "[format %.1f $utilization]% of a ${die_width} x ${die_height} um core area [format %.0f $core_area] um2, at least 53%"

  lassign [check_pins {*} {south} {M5}] seen bad
  report_check pin_side [expr {$seen > 0 && [llength $bad] == 0}] "$seen signal pins, [llength $bad] off the south edge or off M5 [lrange $bad 0 4]"

  # Macro pins are on the macro's west edge in R0; each must face logic, not the die edge.
  set bad_macros {}
  set macro_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    incr macro_count
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    if {$orientation in {R0 MX}} {
      set pin_edge_gap [um [expr {[$box xMin] - [$core xMin]}]]
    } else {
      set pin_edge_gap [um [expr {[$core xMax] - [$box xMax]}]]
    }
    if {$pin_edge_gap < 2.0 || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend bad_macros "[$inst getName] $orientation [$inst getPlacementStatus] gap [format %.1f $pin_edge_gap]"
    }
  }
  report_check macro_orientation [expr {$macro_count == 12 && [llength $bad_macros] == 0}] "$macro_count macros, [llength $bad_macros] with pins toward the die edge or not fixed [lrange $bad_macros 0 3]"

  report_check routing_layers [expr {[info exists max_layer] && $max_layer == "M6"}] "signal routing up to [expr {[info exists max_layer] ? $max_layer : {no setting found}}], M6 wanted"
  check_chains 4
} elseif {$level == "llc_slice"} {
  report_check outline [expr {abs($die_width - 650.0) < 0.5 && abs($die_height - 408.0) < 0.5}] "die ${die_width} x ${die_height} um, 650 x 408 wanted"

  # Partitions: two mirrored rows of four
  set partitions [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == "llc_subbank"} {
      dict set partitions [$inst getName] $inst
    }
  }
  set bad_rows {}
  for {set column 0} {$column < 4} {incr column} {
    foreach {name row} [list u_bank_$column north u_bank_[expr {4 + $column}] south] {
      if {![dict exists $partitions $name]} {
        lappend bad_rows "$name missing"
        continue
      }
      set inst [dict get $partitions $name]
      set box [$inst getBBox]
      set centre_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set orientation [$inst getOrient]
      if {$row == "north" && ($centre_y < 190.0 || $orientation ni {R0 MY})} {
        lappend bad_rows "$name $orientation y $centre_y"
      }
      if {$row == "south" && ($centre_y > 190.0 || $orientation ni {MX R180})} {
        lappend bad_rows "$name $orientation y $centre_y"
      }
    }
  }
  report_check partition_rows [expr {[dict size $partitions] == 8 && [llength $bad_rows] == 0}] "[dict size $partitions] partitions, [llength $bad_rows] out of place [lrange $bad_rows 0 3]"

  # Channels between neighbours in a row and to the die edge
  set widest 0.0
  foreach row {{0 1 2 3} {4 5 6 7}} {
    set boxes {}
    foreach index $row {
      if {[dict exists $partitions u_bank_$index]} {
        lappend boxes [[dict get $partitions u_bank_$index] getBBox]
      }
    }
    if {[llength $boxes] != 4} {
      continue
    }
    set edges [list [um [expr {[[lindex $boxes 0] xMin] - [$die xMin]}]] [um [expr {[$die xMax] - [[lindex $boxes 3] xMax]}]]]
    for {set index 0} {$index < 3} {incr index} {
      lappend edges [um [expr {[[lindex $boxes [expr {$index + 1}]] xMin] - [[lindex $boxes $index] xMax]}]]
    }
    foreach gap $edges {
      set widest [expr {max($widest, $gap)}]
    }
  }
  report_check channels [expr {$widest > 0.0 && $widest <= 12.0}] "widest channel [format %.2f $widest] um, at most 12"

  # Keep-out: a placement blockage, routing obstructions on M1 to M6 and no cell inside
  set keepout [list [expr {470 * $dbu}] [expr {189 * $dbu}] [expr {500 * $dbu}] [expr {219 * $dbu}]]
  proc covers {box area} {
    lassign $area x0 y0 x1 y1
    return [expr {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1}]
  }
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    if {[covers [$blockage getBBox] $keepout] && ![$blockage isSoft]} {
      set placement_blocked 1
    }
  }
  set blocked_layers {}
  foreach obstruction [$block getObstructions] {
    if {[covers [$obstruction getBBox] $keepout]} {
      set layer [[$obstruction getBBox] getTechLayer]
      if {$layer != "NULL"} {
        lappend blocked_layers [$layer getName]
      }
    }
  }
  set missing_layers {}
  foreach layer {M1 M2 M3 M4 M5 M6} {
    if {$layer ni $blocked_layers} {
      lappend missing_layers $layer
    }
  }
  set intruders {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    lassign $keepout x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend intruders [$inst getName]
    }
  }
  report_check keepout [expr {$placement_blocked && [llength $missing_layers] == 0 && [llength $intruders] == 0}] "placement blockage [expr {$placement_blocked ? {present} : {missing}}], layers without obstruction {$missing_layers}, [llength $intruders] cells inside"

  # The spine is the band between the two rows of partitions, 100 um high by the slice floorplan's outline.
  set spine_low 0.0
  set spine_high 0.0
  if {[dict size $partitions] == 8} {
    set spine_low [tcl::mathfunc::max {*}[lmap index {4 5 6 7} {um [[[dict get $partitions u_bank_$index] getBBox] yMax]}]]
    set spine_high [tcl::mathfunc::min {*}[lmap index {0 1 2 3} {um [[[dict get $partitions u_bank_$index] getBBox] yMin]}]]
  }
  set spine [list $spine_low $spine_high]
  lassign [check_pins {mesh_*} {west} {M4 M6} $spine] seen bad
  report_check mesh_pins [expr {$seen > 0 && [llength $bad] == 0}] "$seen pins, [llength $bad] off the west edge, M4 or M6 or the spine (y $spine_low to $spine_high um) [lrange $bad 0 3]"
  lassign [check_pins {mem_*} {east} {M4 M6} $spine] seen bad
  report_check memory_pins [expr {$seen > 0 && [llength $bad] == 0}] "$seen pins, [llength $bad] off the east edge, M4 or M6 or the spine (y $spine_low to $spine_high um) [lrange $bad 0 3]"
  lassign [check_pins {ahb_* hclk hresetn clk rst_n test_* scan_*} {south} {M7}] seen bad
  report_check south_pins [expr {$seen > 0 && [llength $bad] == 0}] "$seen pins, [llength $bad] off the south edge or M7 [lrange $bad 0 3]"

  report_check routing_layers [expr {[info exists max_layer] && $max_layer == "M7"}] "signal routing up to [expr {[info exists max_layer] ? $max_layer : {no setting found}}], M7 wanted"
  check_chains 4
} else {
  report_check level 0 "unknown level $level"
}

puts "check_floorplan $level: $checks checks, $failures failed"
if {$failures > 0 || $checks == 0} {
  exit 1
}
