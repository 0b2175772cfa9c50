# Bad input for the slice's pin checks: the pin of mesh_rdat_data[0] moves 20 um below the spine on the west
# edge and that of mem_wb_data[0] 20 um above it on the east edge, in a scratch copy.
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {port target} {mesh_rdat_data[0] low mem_wb_data[0] high} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "pin_off_spine: no port $port"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set x0 [$box xMin]
      set x1 [$box xMax]
      set height [expr {[$box yMax] - [$box yMin]}]
      set y [expr {round(($target eq "low" ? 134.0 : 274.0) * $dbu)}]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer $x0 $y $x1 [expr {$y + $height}]
    }
  }
  puts "pin_off_spine: $port moved to the $target side of the spine"
}
write_db $::env(ODB_OUT)
