source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/report.tcl
source $platform_dir/liberty_suppressions.tcl

# KIT
# Liberty by corner (ss, tt, ff), cell libraries first so that the SDC is read in ps and fF.
proc read_kit {corners} {
  read_lef $::tech_lef
  foreach file [concat [cell_lefs $::vt_flavours] [macro_lefs]] {
    read_lef $file
  }

  define_corners {*}$corners
  foreach corner $corners {
    foreach file [concat [cell_libs [string toupper $corner] $::vt_flavours] [macro_libs]] {
      read_liberty -corner $corner $file
    }
  }
}

# scale multiplies the signal wires' capacitance per micron, both the placement estimate and each layer's figure
# for global-route estimates. The clock estimate stays at M5's own figures.
proc set_flow_rc {{scale 1.0}} {
  source $::platform_dir/setRC.tcl
  if {$scale != 1.0} {
    set file [open $::platform_dir/setRC.tcl]
    set text [read $file]
    close $file
    set layers 0
    foreach {- layer resistance capacitance} [regexp -all -inline -line \
        {^set_layer_rc -layer (M[2-9]) -resistance (\S+) -capacitance (\S+)} $text] {
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
      incr layers
    }
    if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text - resistance capacitance]
        || $layers < 5} {
      error "set_flow_rc: the kit's setRC.tcl does not have the expected layer and signal lines"
    }
    set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }

  # The kit estimates clock wires at M1 to M3 resistance. The tree is routed on M5 and above.
  set_wire_rc -clock -layer M5
}

# CONSTRAINTS
# Read one mode of the SDC. A pattern that matches nothing stops the stage, so a renamed port or cell is not silently left out.
proc read_mode {sdc mode} {
  set ::env(SDC_MODE) $mode
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "$sdc ($mode): $message"
  }
  set misses [regexp -all -line -inline {^.*(?:not found|matches nothing|no matching).*$} $text]
  if {[llength $misses]} {
    error "$sdc ($mode) names objects that do not exist:\n[join $misses \n]"
  }
}

proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {[string trim $text] ne ""} {
    error "check_setup is not clean"
  }
}

# MACRO AND SUPPLY CHECKS
proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Each macro is fixed inside the core, on the manufacturing grid, apart from the others, and its signal pins sit on the routing tracks of their layer.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set errors {}
  set boxes {}
  foreach inst [macro_insts] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend errors "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend errors "$name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend errors "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

    set orient [$inst getOrient]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} continue
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          set tracks [$block findTrackGrid $layer]
          if {[$layer getDirection] eq "HORIZONTAL"} {
            set offset [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set centre [expr {$orient in {MX R180} ? [$box yMax] - $offset : [$box yMin] + $offset}]
            set on_track [expr {$centre in [$tracks getGridY]}]
          } else {
            set offset [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set centre [expr {$orient in {MY R180} ? [$box xMax] - $offset : [$box xMin] + $offset}]
            set on_track [expr {$centre in [$tracks getGridX]}]
          }
          if {!$on_track} {
            lappend errors "$name/[$mterm getName] is off the [$layer getName] tracks"
          }
        }
      }
    }
  }
  if {[llength $errors]} {
    error "illegal macros:\n[join [lsort -unique $errors] \n]"
  }
  puts "check_macros: [llength $boxes] macros legal"
}

# Before legalisation the grid alone is checked, since unplaced cells are not yet on their rails.
proc check_supplies {{stage placed}} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] supply pins unconnected, first [lrange $missing 0 9]"
  }
  set options [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$options
  }
}

# STAGE OUTPUT
proc report_cell_mix {file} {
  set masters {}
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    lappend masters [$master getName]
    if {![$master isBlock] && [$master getType] eq "CORE"} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  write_cell_mix [cell_mix $masters] $area $file
}
