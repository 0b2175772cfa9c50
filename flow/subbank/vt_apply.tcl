source [file dirname [info script]]/../common/open.tcl

# THRESHOLD-VOLTAGE SWAPS ON THE ROUTED PARTITION
# The swaps that vt.tcl chose (6_3_vt.swaps.tsv), made on the ECO's database by swapping each cell's master
# alone, which leaves every wire in place. The stage stops if a cell is not the master that the list expects, if
# a swap changes more than the flavour, if any net that was routed has lost its wires, or if hold or the share of
# SLVT cells fails its limit after the swaps. The timing is the ECO's SPEF, whose wires are unchanged.

set build $::env(BUILD_DIR)
set_thread_count 8
read_kit {ss ff}
read_db $build/6_2_eco.odb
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

set file [open $build/6_3_vt.swaps.tsv]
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

write_db $build/6_3_vt.odb

# REPORTS
set ::clock_tree_built 1
read_mode $::env(SDC_FILE) func
set_flow_rc
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_2_eco.route.spef
}
proc worst {corner delay} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    error "vt_apply: no $delay path at $corner"
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}
set out [open $build/6_3_vt.after.txt w]
foreach corner {ss ff} {
  puts $out [format "%s: setup wns %.1f ps, hold wns %.1f ps" $corner [worst $corner max] [worst $corner min]]
}
close $out
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  -group_path_count 5 > $build/6_3_vt.setup.txt
report_check_types -max_slew -violators
set slvt_pct [report_cell_mix $build/6_3_vt.cells.txt]
if {$slvt_pct > $::env(SLVT_MAX_PCT)} {
  error [format "SLVT is %.1f%% of cells after the swaps, above %s%%" $slvt_pct $::env(SLVT_MAX_PCT)]
}
foreach corner {ss ff} {
  if {[worst $corner min] < 0} {
    error "vt_apply: hold fails at $corner after the swaps"
  }
}
