# CELL MIX
# Counts by kind from a list of master names, in Yosys or OpenROAD alike.
proc cell_mix {masters} {
  set mix [dict create cells 0 buffers 0 ties 0 taps 0 fillers 0 flops 0 scan_flops 0 clock_gates 0 macros 0 slvt 0 lvt 0 rvt 0]
  foreach master $masters {
    if {![string match *_ASAP7_75t_* $master]} {
      dict incr mix macros
      continue
    }
    if {[string match TAPCELL* $master]} {
      dict incr mix taps
      continue
    }
    if {[string match TIE* $master]} {
      dict incr mix ties
      continue
    }
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
      dict incr mix fillers
      continue
    }
    dict incr mix cells
    switch -glob $master {
      BUF* { dict incr mix buffers }
      SDF* { dict incr mix flops; dict incr mix scan_flops }
      DFF* { dict incr mix flops }
      ICG* { dict incr mix clock_gates }
    }
    switch -glob $master {
      *_SL { dict incr mix slvt }
      *_L { dict incr mix lvt }
      *_R { dict incr mix rvt }
    }
  }
  return $mix
}

proc write_cell_mix {mix area file} {
  set cells [dict get $mix cells]
  set slvt_pct [expr {$cells ? 100.0 * [dict get $mix slvt] / $cells : 0.0}]
  set handle [open $file w]
  puts $handle [format "%-28s %10d" "cells (no ties, taps or fill)" $cells]
  puts $handle [format "%-28s %10d" "cells without buffers" [expr {$cells - [dict get $mix buffers]}]]
  foreach key {buffers flops scan_flops clock_gates ties taps fillers macros lvt rvt slvt} {
    puts $handle [format "%-28s %10d" $key [dict get $mix $key]]
  }
  puts $handle [format "%-28s %10.1f" "slvt share (%)" $slvt_pct]
  puts $handle [format "%-28s %10.1f" "cell area (um2)" $area]
  close $handle
  return $slvt_pct
}
