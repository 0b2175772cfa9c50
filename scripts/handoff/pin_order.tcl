read_db $::env(ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# SIDE AND POSITION
# Each pin takes the die edge nearest its centre. West and east pins run south to north, south and north pins
# west to east.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    error "pin_order: [$bterm getName] is not placed"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$die xMin]}] south [expr {$y - [$die yMin]}] \
    east [expr {[$die xMax] - $x}] north [expr {[$die yMax] - $y}]]
  set side west
  foreach {name distance} $distances {
    if {$distance < [dict get $distances $side]} {
      set side $name
    }
  }
  set along [expr {$side in {west east} ? $y : $x}]
  set rank [lsearch {west south east north} $side]
  lappend rows [list $rank $along [$bterm getName] [string tolower [$bterm getIoType]] $side \
    [[$box getTechLayer] getName] $x $y]
}

# OUTPUT
set handle [open $::env(PIN_ORDER) w]
puts $handle "side,position,pin,direction,layer,x_um,y_um"
set counts {}
set previous ""
set position 0
foreach row [lsort -integer -index 0 [lsort -integer -index 1 [lsort -dictionary -index 2 $rows]]] {
  lassign $row rank along name direction side layer x y
  if {$side ne $previous} {
    set position 0
    set previous $side
  }
  puts $handle [format "%s,%d,%s,%s,%s,%.3f,%.3f" $side $position $name $direction $layer \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr position
  dict incr counts $side
}
close $handle
puts "pin_order: [llength $rows] pins, [join [lmap {side count} $counts {list $side $count}] {, }]"
