source [file dirname [info script]]/../../flow/common/platform.tcl
source [file dirname [info script]]/../liberty/icg_open.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(SDC_MODE)
set run_dir $::env(FLAT_RUN_DIR)
set copies 8
set results {}
set failures {}

proc stamp {step} {
  puts "flat: $step done after [expr {[clock seconds] - $::started}] s"
}
set started [clock seconds]

# Runs a step with its messages captured. Lines that match one of the allowed patterns are counted, every
# other warning or error fails the run. All of them go to warnings.txt.
proc captured {step allowed script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message options]
  set text [sta::redirect_string_end]
  set kept 0
  set refused {}
  foreach line [split $text \n] {
    if {![regexp {^(Warning|Error)} $line]} continue
    set known 0
    foreach pattern $allowed {
      if {[regexp $pattern $line]} {
        set known 1
        break
      }
    }
    if {$known} {
      incr kept
    } else {
      lappend refused $line
    }
  }
  set log [open $::run_dir/warnings.txt a]
  puts $log "$step: [llength $refused] refused, $kept allowed"
  foreach line $refused {
    puts $log "  $line"
  }
  close $log
  if {[llength $refused]} {
    lappend ::failures "$step: [llength $refused] warnings, first: [lindex $refused 0]"
  }
  if {$failed} {
    return -options $options $message
  }
  return $text
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Slack, startpoint and endpoint of the worst path that matches the arguments, or an empty list. A path end lives
# only until the next search, so only these are kept.
proc worst_path {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  return [list [ps [$end slack]] [[[$end path] start_path] pin] [$end pin]]
}

proc path_slack {path} {
  return [expr {[llength $path] ? [lindex $path 0] : "none"}]
}

proc path_pin {path index} {
  return [expr {[llength $path] ? [get_full_name [lindex $path $index]] : "-"}]
}

# Appends the full report of a path, found again between its startpoint and endpoint.
proc report_path {handle title delay path} {
  puts $handle "\n$title"
  if {![llength $path]} {
    puts $handle "No paths found."
    return
  }
  lassign $path slack start end
  sta::redirect_string_begin
  report_checks -path_delay $delay -from $start -to $end {*}$::report_format
  puts $handle [sta::redirect_string_end]
}

set report_format {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
file delete $run_dir/warnings.txt

# LIBERTY
# The kit's Liberty has timing groups on output ports that OpenSTA ignores with warning 1212, as the platform's
# own suppressions do.
captured liberty {{Warning 1212: .* timing group from output port}} {
  foreach file [concat [cell_libs [string toupper $corner] $vt_flavours] [macro_libs]] {
    read_liberty $file
  }
}
stamp liberty

# NETLISTS
# The top netlist keeps its fill and tap cells, which have no Liberty and become empty black boxes.
captured link {{Warning 198: .* module (FILLER|TAPCELL)[A-Za-z0-9_]* not found}} {
  read_verilog $::env(FLAT_TOP_NETLIST)
  read_verilog $::env(FLAT_PARTITION_NETLIST)
  link_design llc_slice
}
for {set k 0} {$k < $copies} {incr k} {
  set copy [get_cells -quiet u_bank_$k]
  if {[llength $copy] != 1 || ![get_property $copy is_hierarchical]} {
    lappend failures "u_bank_$k is not linked to the partition netlist"
  }
}
stamp link

# HCLK GROUP
# In shift the AHB registers run on shift_ph0 behind their own clock mux. They are found before the SDC is read,
# from a probe clock on the hclk port, which reaches them only while no case analysis holds the muxes.
proc clocked_cells {clock} {
  set cells [all_registers -clock $clock]
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
    if {$clock in [get_property [sta::find_pin [get_full_name $cell]/CLK] clocks]} {
      lappend cells $cell
    }
  }
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*" *] {
    if {$clock in [get_property [sta::find_pin [get_full_name $cell]/clk] clocks]} {
      lappend cells $cell
    }
  }
  return $cells
}

if {$mode eq "shift"} {
  create_clock -name hclk_probe -period 10000 [get_ports hclk]
  set hclk_cells [clocked_cells [get_clocks hclk_probe]]
  delete_clock [get_clocks hclk_probe]
  if {![llength $hclk_cells]} {
    lappend failures "no register is clocked from the hclk port"
  }
}

# PARASITICS
captured "top SPEF" {} {
  read_spef $::env(FLAT_TOP_SPEF)
}
for {set k 0} {$k < $copies} {incr k} {
  captured "partition SPEF u_bank_$k" {} {
    read_spef -path u_bank_$k $::env(FLAT_PARTITION_SPEF)
  }
}
stamp parasitics

# ANNOTATION
# A driver may go without parasitics only when it drives nothing: an unconnected output (the clock tree's dummy
# loads, spare buffers after tie cells) or an input port that no cell uses. Any other unannotated or partially
# annotated driver fails the run.
proc drives_nothing {name} {
  if {[string first / $name] < 0} {
    set pin [[sta::top_instance] find_pin $name]
  } else {
    set pin [sta::find_pin $name]
  }
  if {$pin eq "NULL"} {
    return 0
  }
  set pins [$pin connected_pin_iterator]
  set loads 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_leaf]} {
      incr loads
    }
  }
  $pins finish
  return [expr {$loads == 0}]
}

proc level {name} {
  return [expr {[regexp {^u_bank_[0-9]+/} $name] ? "partition" : "top"}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]

set section ""
set counts {}
set unannotated {}
set partial {}
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set counts $section $count
  } elseif {[regexp {^ (\S.*)$} $line -> name] && $section eq "unannotated"} {
    lappend unannotated $name
  } elseif {[regexp {^ (\S.*)$} $line -> name] && $section eq "partially unannotated"} {
    set driver $name
    dict set partial $driver {}
  } elseif {[regexp {^  (\S.*)$} $line -> name] && $section eq "partially unannotated"} {
    dict lappend partial $driver $name
  } elseif {[string trim $line] ne ""} {
    lappend failures "unparsed annotation report line: $line"
  }
}
if {[dict size $counts] != 2 || [dict get $counts unannotated] != [llength $unannotated] ||
    [dict get $counts "partially unannotated"] != [dict size $partial]} {
  lappend failures "the annotation report's counts do not match its lists"
}

set justified {top 0 partition 0}
set refused {top {} partition {}}
foreach name $unannotated {
  if {[drives_nothing $name]} {
    dict incr justified [level $name]
  } else {
    dict lappend refused [level $name] $name
  }
}

set report [open $run_dir/annotation.txt w]
foreach side {top partition} {
  set bad [dict get $refused $side]
  puts $report "$side: [llength $bad] unannotated drivers with loads, [dict get $justified $side] that drive nothing"
  foreach name $bad {
    puts $report "  $name"
  }
  lappend results "annotation $side [llength $bad] [dict get $justified $side]"
  if {[llength $bad]} {
    lappend failures "$side: [llength $bad] unannotated drivers with loads, first [lindex $bad 0]"
  }
}
puts $report "partially annotated: [dict size $partial]"
dict for {driver loads} $partial {
  puts $report "  $driver, loads without parasitics: [join $loads {, }]"
}
close $report
lappend results "annotation partial [dict size $partial]"
if {[dict size $partial]} {
  lappend failures "[dict size $partial] partially annotated drivers, first [lindex [dict keys $partial] 0]"
}
stamp annotation

# CONSTRAINTS
# With clock_tree_built set, the SDC propagates every clock before it measures the mean arrivals.
set ::clock_tree_built 1
captured "SDC ($mode)" {} {
  foreach file $::env(FLAT_SDC) {
    read_sdc $file
  }
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    lappend failures "clock [get_name $clock] is not propagated"
  }
}

# The fakerams have a typical view only, so their delays carry twice the derate, as the partition's constraints
# set it.
set typical_only [get_lib_cells */fakeram*]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only
stamp constraints

sta::redirect_string_begin
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
set text [sta::redirect_string_end]
set handle [open $run_dir/check_setup.txt w]
puts -nonewline $handle $text
close $handle
if {[string trim $text] ne ""} {
  lappend failures "check_setup is not clean, see check_setup.txt"
}

# SLACK
# Setup is judged at SS alone, hold at both corners.
if {$corner eq "ss"} {
  lappend results "setup [path_slack [worst_path max]] [ps [sta::total_negative_slack_cmd max]]"
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 {*}$report_format > $run_dir/setup.txt
}
lappend results "hold [path_slack [worst_path min]] [ps [sta::total_negative_slack_cmd min]]"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 {*}$report_format > $run_dir/hold.txt
stamp slack

# PHASE CROSSINGS
# Hold between every launching and capturing group in shift, the AHB registers as a group of their own beside
# group 0. A group is the registers, clock gates and macros of its clock. Ports are left to the worst paths above.
# A search from a clock is fast but counts the AHB registers and the ports in with their phase, so a group is
# searched from its own cells whenever the worst path from its clock starts elsewhere.
if {$mode eq "shift"} {
  set groups {}
  foreach cell $hclk_cells {
    set member([get_full_name $cell]) hclk
  }
  for {set k 0} {$k < 4} {incr k} {
    set cells {}
    foreach cell [clocked_cells [get_clocks shift_ph$k]] {
      if {![info exists member([get_full_name $cell])]} {
        lappend cells $cell
        set member([get_full_name $cell]) ph$k
      }
    }
    dict set groups ph$k $cells
  }
  dict set groups hclk $hclk_cells

  set crossings {}
  dict for {launch from} $groups {
    dict for {capture to} $groups {
      if {$launch eq "hclk"} {
        set path [worst_path min -from $from -to $to]
      } else {
        set path [worst_path min -from [get_clocks shift_$launch] -to $to]
        if {[llength $path]} {
          set launcher [[lindex $path 1] instance]
          set name [expr {$launcher eq "NULL" ? "" : [get_full_name $launcher]}]
          if {![info exists member($name)] || $member($name) ne $launch} {
            set path [worst_path min -from $from -to $to]
          }
        }
      }
      dict set crossings $launch $capture $path
      lappend results "crossing $launch $capture [path_slack $path]"
    }
  }

  set handle [open $run_dir/phases.txt w]
  puts $handle "Hold in shift at [string toupper $corner] (ps), by launching and capturing group"
  puts $handle "Cells: [join [lmap {name cells} $groups {format "%s %d" $name [llength $cells]}] {, }]\n"
  puts $handle [format "%-8s %-8s %10s  %-48s %s" launch capture hold startpoint endpoint]
  dict for {launch row} $crossings {
    dict for {capture path} $row {
      puts $handle [format "%-8s %-8s %10s  %-48s %s" $launch $capture [path_slack $path] [path_pin $path 1] \
        [path_pin $path 2]]
    }
  }
  dict for {launch row} $crossings {
    dict for {capture path} $row {
      report_path $handle "WORST HOLD FROM $launch TO $capture" min $path
    }
  }
  close $handle
  stamp crossings
}

# PARTITION BOUNDARY
# Paths into and out of each copy. A path from a startpoint outside the copy to an endpoint inside crosses its
# inputs, and one from inside to outside its outputs, so the search runs between those two sets alone. The clock
# pin carries no data path.
proc outside {pins copy} {
  return [lmap pin $pins {expr {[string match $copy/* [get_full_name $pin]] ? [continue] : $pin}}]
}

proc inside {pins copy} {
  return [lmap pin $pins {expr {[string match $copy/* [get_full_name $pin]] ? $pin : [continue]}}]
}

set delays [expr {$corner eq "ss" ? {max min} : {min}}]
set boundary {}
for {set k 0} {$k < $copies} {incr k} {
  set copy u_bank_$k
  set inputs [lmap pin [get_pins -filter "direction == input" $copy/*] {
    expr {[get_full_name $pin] eq "$copy/clk" ? [continue] : $pin}
  }]
  set outputs [get_pins -filter "direction == output" $copy/*]
  set sides [list \
    in [outside [get_fanin -to $inputs -flat -startpoints_only] $copy] \
       [inside [get_fanout -from $inputs -flat -endpoints_only] $copy] \
    out [inside [get_fanin -to $outputs -flat -startpoints_only] $copy] \
        [outside [get_fanout -from $outputs -flat -endpoints_only] $copy]]
  foreach {side starts ends} $sides {
    foreach delay $delays {
      if {[llength $starts] && [llength $ends]} {
        dict set boundary $copy $side $delay [worst_path $delay -from $starts -to $ends]
      } else {
        dict set boundary $copy $side $delay {}
      }
    }
    set setup [expr {$corner eq "ss" ? [path_slack [dict get $boundary $copy $side max]] : "-"}]
    lappend results "boundary $copy $side $setup [path_slack [dict get $boundary $copy $side min]]"
  }
}

set handle [open $run_dir/boundary.txt w]
puts $handle "Paths through the partition pins at [string toupper $corner] (ps)\n"
puts $handle [format "%-8s %-4s %10s %10s" copy side setup hold]
dict for {copy sides} $boundary {
  dict for {side found} $sides {
    set setup [expr {[dict exists $found max] ? [path_slack [dict get $found max]] : "-"}]
    puts $handle [format "%-8s %-4s %10s %10s" $copy $side $setup [path_slack [dict get $found min]]]
  }
}
dict for {copy sides} $boundary {
  dict for {side found} $sides {
    dict for {delay path} $found {
      set title "[dict get {min HOLD max SETUP} $delay] [dict get {in INTO out {OUT OF}} $side] $copy"
      report_path $handle $title $delay $path
    }
  }
}
close $handle
stamp boundary

# RESULT
set handle [open $run_dir/result.txt w]
foreach line $results {
  puts $handle $line
}
foreach line $failures {
  puts $handle "failure $line"
}
puts $handle done
close $handle
