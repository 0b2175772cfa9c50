source [file dirname [info script]]/setup.tcl

# THRESHOLD-VOLTAGE SWAPS ON THE ROUTED TOP
# The swaps that vt.tcl chose (9c_vt.swaps.tsv), made on the ECO's database by swapping each cell's master
# alone, which leaves every wire in place. The stage stops if a cell is not the master that the list expects,
# if a swap changes more than the flavour, if any net that was routed has lost its wires, or if hold fails
# after the swaps. The timing is the ECO's SPEF, whose wires are unchanged. No repair or route command runs in
# this session.

open_stage $build/9b_eco.odb 1
set block [ord::get_db_block]

proc routed_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend names [$net getName]
    }
  }
  return [lsort $names]
}
set routed [routed_nets $block]

set file [open $build/9c_vt.swaps.tsv]
set swaps [split [string trim [read $file]] \n]
close $file
set done 0
foreach line $swaps {
  if {$line eq ""} continue
  lassign [split $line \t] name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "vt_apply: no cell $name"
  }
  if {[[$inst getMaster] getName] ne $old} {
    error "vt_apply: $name is [[$inst getMaster] getName], not $old"
  }
  if {[regsub {_ASAP7_75t_(R|L|SL)$} $old {}] ne [regsub {_ASAP7_75t_(R|L|SL)$} $new {}]} {
    error "vt_apply: $name from $old to $new is more than a flavour"
  }
  set master [[ord::get_db] findMaster $new]
  if {$master eq "NULL"} {
    error "vt_apply: no master $new"
  }
  $inst swapMaster $master
  incr done
}
puts "vt_apply: $done cells changed flavour"

set after [routed_nets $block]
if {$after ne $routed} {
  error "vt_apply: [expr {[llength $routed] - [llength $after]}] routed nets lost their wires"
}
puts "vt_apply: all [llength $after] routed nets keep their wires"
finish_stage 9c_vt

# REPORTS
foreach corner $CORNERS {
  read_spef -corner $corner $build/9b_eco.spef
}
report_stage 9c_vt
report_hold 9c_vt
report_check_types -max_slew -violators
foreach corner $CORNERS {
  if {[worst_hold $corner] < 0} {
    error "vt_apply: hold fails at $corner after the swaps"
  }
}
