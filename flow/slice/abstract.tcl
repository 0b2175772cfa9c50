set build $::env(BUILD_DIR)
set views $build/views
read_db $build/final.odb
set block [ord::get_db_block]

# SUPPLY PINS
# The grid gives VDD and VSS short pins at the die edge only. The bumps land on the M9 straps, so every M9
# strap becomes a pin shape of its net in the abstract. The database is not written back.
set top_layer [[ord::get_db_tech] findLayer M9]
foreach name {VDD VSS} {
  set pin [odb::dbBPin_create [$block findBTerm $name]]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        odb::dbBox_create $pin $top_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  $pin setPlacementStatus FIRM
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/llc_slice.lef

# KEEP-OUT
# The abstract obstructs every layer that the slice uses over the whole die. The keep-out of the chip's sensor
# network holds no cell of the slice and none of its wires on the layers of its routing obstructions, so the
# abstract leaves it open on those layers and on the implant layers.
set dbu [$block getDbUnitsPerMicron]
set open_layers {}
set areas {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend open_layers [[$box getTechLayer] getName]
  lappend areas [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %g [expr {double($value) / $dbu}]}]
}
if {[llength [lsort -unique $areas]] != 1} {
  error "abstract: final.odb has [llength [lsort -unique $areas]] obstructed areas, the keep-out alone was expected"
}
lassign [lindex $areas 0] x0 y0 x1 y1
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "IMPLANT"} {
    lappend open_layers [$layer getName]
  }
}

set handle [open $views/llc_slice.lef]
set lines [split [read $handle] \n]
close $handle
set section ""
set layer ""
set opened 0
set output {}
foreach line $lines {
  regexp {^  (OBS|END|PIN)\y} $line - section
  regexp {^\s+LAYER (\S+) ;} $line - layer
  if {$section eq "OBS" && $layer in $open_layers
      && [regexp {^(\s+)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line - indent left bottom right top]
      && $left <= $x0 && $bottom <= $y0 && $right >= $x1 && $top >= $y1} {
    foreach {a b c d} [list $left $bottom $right $y0  $left $y1 $right $top  $left $y0 $x0 $y1  $x1 $y0 $right $y1] {
      if {$c > $a && $d > $b} {
        lappend output "${indent}RECT  $a $b $c $d ;"
      }
    }
    incr opened
    continue
  }
  lappend output $line
}
if {$opened < [llength $open_layers]} {
  error "abstract: the keep-out was opened on $opened of [llength $open_layers] layers"
}
set handle [open $views/llc_slice.lef w]
puts -nonewline $handle [join $output \n]
close $handle

# NETLIST
# Fill and tap cells have no function and stay out, as in the partition's netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/llc_slice.v
