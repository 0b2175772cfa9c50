source [file dirname [info script]]/setup.tcl

# HOLD MARGIN BY THRESHOLD VOLTAGE ON THE ROUTED TOP
# The top is timed here through the partition's Liberty views, and the FF view reads hold on the partition's
# outputs up to 4.1 ps better than flat timing does (u_bank_5 into u_xbar.g_buffer[5].flit_0_here[236]: +3.1 ps
# through the view, -1.0 ps flat, on the top of the release run of commit 09aff10). The ECO repairs hold to
# 20 ps, but its new route of every net takes up to 18 ps of that back. This stage brings every endpoint under
# HOLD_MARGIN back over it without a new route: a swap between the R, L and SL flavours of a cell keeps its
# outline and pins, so every wire stays as it is.
#
# For the worst endpoint under the margin, the candidates are the top's cells on the data path, each made one
# flavour slower (SL to L, L to R), then the top's cells on the capture clock path that the launch clock path does
# not share, each made one flavour faster (R to L, L to SL). A swap is kept when it raises that endpoint's slack,
# lowers the sum of every endpoint's shortfall against the margin at SS and FF, and leaves setup at SS at least at
# SETUP_MARGIN or at what it was. An endpoint that no swap raises is left, and listed. The swaps are made on the
# database by swapping each cell's master alone; the stage stops if any routed net loses its wires, or if hold
# fails at a corner, in func or with test_mode free. Timing is the ECO's SPEF, whose wires are unchanged: the
# swaps keep its annotation, as reading it again after them showed on this top.

open_stage $build/9c_vt.odb 1
set block [ord::get_db_block]
foreach corner $CORNERS {
  read_spef -corner $corner $build/9b_eco.spef
}

set HOLD_MARGIN 8.0
set SETUP_MARGIN 10.0
set MAX_TRIALS 300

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

# Flavour steps. A master that is not a kit cell of one of the three flavours, or whose next flavour is on the
# flow's list of cells that repair may not use, has no step.
proc flavour_step {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $flavour] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set next $base[lindex $order $index]
  # Masters that repair may not choose are left out here too.
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $next]} {
      return ""
    }
  }
  return [expr {[[ord::get_db] findMaster $next] eq "NULL" ? "" : $next}]
}

# Every endpoint under the margin at SS and FF, as a dictionary of endpoint pin name to its worst slack in ps.
proc short_endpoints {} {
  set ends {}
  foreach corner $::CORNERS {
    foreach end [find_timing_paths -path_delay min -corner $corner -sort_by_slack -group_path_count 10000 \
                   -endpoint_path_count 1 -slack_max $::HOLD_MARGIN] {
      set name [get_full_name [$end pin]]
      set slack [sta::time_sta_ui [$end slack]]
      if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
        dict set ends $name $slack
      }
    }
  }
  return $ends
}

proc shortfall {ends} {
  set sum 0.0
  dict for {name slack} $ends {
    set sum [expr {$sum + $::HOLD_MARGIN - $slack}]
  }
  return $sum
}

proc endpoint_hold {name} {
  set worst ""
  foreach corner $::CORNERS {
    foreach end [find_timing_paths -path_delay min -corner $corner -to [sta::find_pin $name] -group_path_count 1] {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Candidate swaps for the worst hold path to one endpoint: a list of {instance master}.
proc candidates {name} {
  set worst ""
  foreach corner $::CORNERS {
    foreach end [find_timing_paths -path_delay min -corner $corner -to [sta::find_pin $name] -group_path_count 1] {
      if {$worst eq "" || [$end slack] < $worst} {
        set worst [$end slack]
        set found $corner
      }
    }
  }
  if {$worst eq ""} {
    return {}
  }
  set end [lindex [find_timing_paths -path_delay min -corner $found -to [sta::find_pin $name] -group_path_count 1] 0]
  set path [$end path]
  set start [get_full_name [[$path start_path] pin]]
  set data {}
  set launch_clock {}
  set seen_start 0
  # The path lists its pins from the endpoint back through the launch register to the clock source.
  foreach pin [lreverse [$path pins]] {
    set pin_name [get_full_name $pin]
    if {$pin_name eq $start} {
      set seen_start 1
    }
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {$seen_start} {
      lappend data $inst
    } else {
      lappend launch_clock $inst
    }
  }
  # The capture clock path, from the register's clock pin back to the source, so that the cells nearest the
  # register, which clock the fewest others, come first.
  set capture_clock {}
  set clock_path [$end target_clk_path]
  if {$clock_path ne "NULL" && $clock_path ne ""} {
    foreach pin [$clock_path pins] {
      lappend capture_clock [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set endpoint_inst [get_full_name [get_cells -of_objects [sta::find_pin $name]]]
  set start_inst [get_full_name [get_cells -of_objects [sta::find_pin $start]]]
  set result {}
  set taken {}
  foreach inst [lsort -unique $data] {
    if {$inst eq $start_inst || $inst eq $endpoint_inst} continue
    set db_inst [$::block findInst $inst]
    if {$db_inst eq "NULL"} continue
    set next [flavour_step [[$db_inst getMaster] getName] slower]
    if {$next ne "" && $inst ni $taken} {
      lappend result [list $inst $next]
      lappend taken $inst
    }
  }
  foreach inst $capture_clock {
    if {$inst in $launch_clock || $inst eq $endpoint_inst || $inst in $taken} continue
    set db_inst [$::block findInst $inst]
    if {$db_inst eq "NULL"} continue
    set next [flavour_step [[$db_inst getMaster] getName] faster]
    if {$next ne ""} {
      lappend result [list $inst $next]
      lappend taken $inst
    }
  }
  return $result
}

proc swap {inst master} {
  set db_inst [$::block findInst $inst]
  set old [[$db_inst getMaster] getName]
  $db_inst swapMaster [[ord::get_db] findMaster $master]
  return $old
}

report_stage 9d_hold_before
set ends [short_endpoints]
set deficit [shortfall $ends]
set setup [worst_setup ss]
puts [format "hold: %d endpoints under %.1f ps, shortfall %.1f ps, setup wns at ss %.1f ps" \
  [dict size $ends] $HOLD_MARGIN $deficit $setup]

set swaps {}
set left {}
set trials 0
while {[dict size $ends] && $trials < $MAX_TRIALS} {
  # The worst endpoint not yet left.
  set target ""
  foreach {name slack} [lsort -real -stride 2 -index 1 $ends] {
    if {$name ni $left} {
      set target $name
      break
    }
  }
  if {$target eq ""} break
  set before [endpoint_hold $target]
  set kept 0
  foreach candidate [candidates $target] {
    lassign $candidate inst master
    incr trials
    set old [swap $inst $master]
    set after [endpoint_hold $target]
    set next_ends [short_endpoints]
    set next_deficit [shortfall $next_ends]
    set next_setup [worst_setup ss]
    if {$after > $before + 0.05 && $next_deficit < $deficit - 0.05 && $next_setup >= min($setup, $SETUP_MARGIN)} {
      puts [format "hold: %s %s to %s, %s %.1f to %.1f ps, shortfall %.1f to %.1f ps, setup wns at ss %.1f ps" \
        $inst $old $master $target $before $after $deficit $next_deficit $next_setup]
      lappend swaps [list $inst $old $master]
      set ends $next_ends
      set deficit $next_deficit
      set setup $next_setup
      set kept 1
      break
    }
    swap $inst $old
  }
  if {!$kept} {
    puts [format "hold: %s left at %.1f ps, no swap raises it" $target $before]
    lappend left $target
  }
}
if {$trials >= $MAX_TRIALS} {
  puts "hold: stopped after $MAX_TRIALS trials"
}

set out [open $build/9d_hold.swaps.tsv w]
foreach swap $swaps {
  puts $out [join $swap \t]
}
close $out
puts [format "hold: %d cells changed flavour in %d trials, %d endpoints under %.1f ps left, shortfall %.1f ps" \
  [llength $swaps] $trials [dict size $ends] $HOLD_MARGIN $deficit]
dict for {name slack} $ends {
  puts [format "hold: under the margin: %s %.1f ps" $name $slack]
}

set after [routed_nets $block]
if {$after ne $routed} {
  error "hold: [expr {[llength $routed] - [llength $after]}] routed nets lost their wires"
}
puts "hold: all [llength $after] routed nets keep their wires"
finish_stage 9d_hold

# REPORTS
foreach corner $CORNERS {
  read_spef -corner $corner $build/9b_eco.spef
}
report_stage 9d_hold
report_hold 9d_hold
report_check_types -max_slew -violators
foreach corner $CORNERS {
  if {[worst_hold $corner] < 0} {
    error "hold: hold fails at $corner after the swaps"
  }
}
unset_case_analysis [get_ports test_mode]
foreach corner $CORNERS {
  set slack [worst_hold $corner]
  puts [format "hold: with test_mode free, hold wns at %s %.1f ps" $corner $slack]
  if {$slack < 0} {
    error "hold: hold fails at $corner with test_mode free after the swaps"
  }
}
