source [file dirname [info script]]/../flow/common/open.tcl

# DATABASE
foreach name {ODB TSV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "cell_kinds: $name is not set"
  }
}
set odb $::env(ODB)
if {![file isfile $odb] || ![file readable $odb] || [file size $odb] == 0} {
  error "cell_kinds: $odb is missing, empty or unreadable"
}
set_thread_count 4

read_lef $tech_lef
foreach file [concat [cell_lefs $vt_flavours] [macro_lefs]] {
  read_lef $file
}
if {[catch {read_db $odb} message]} {
  error "cell_kinds: $odb is not a database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "cell_kinds: $odb holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# KINDS
set kinds {logic flops clock_gates macros clock_tree repeaters setup_buffers hold_buffers port_buffers ties taps fill other}

# Names that the flow scripts and the tree builder give
set given_names {
  port_buffers {port_*_buf scan_out_port_* scan_enable_root* scan_enable_port* hclk_port* test_mode_port*}
  clock_tree {*_clock_leaf clock_root* clock_partition_* clock_balance_* clock_delay_* clock_gate_delay* clock_pin_buffer_*
    clkbuf_* clkload* delaybuf_*}
  repeaters {repeater_*}
}

# OpenROAD's name stems, each followed by a counter. Timing-driven global placement keeps the buffers of its
# repair_design passes as place<n>.
set tool_names {
  port_buffers {input output}
  hold_buffers {hold}
  setup_buffers {rebuffer split clone}
  repeaters {wire load_slew max_cap max_length fanout gain place}
}
set tool_patterns {}
foreach {kind stems} $tool_names {
  lappend tool_patterns $kind "^([join $stems |])\\d+\$"
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc cell_kind {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  set type [$master getType]
  set name [$inst getName]

  # Masters
  if {[$master isBlock]} {
    return macros
  }
  if {$type eq "CORE_SPACER" || [string match FILLER* $cell] || [string match DECAP* $cell]} {
    return fill
  }
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type] || [string match TAPCELL* $cell]} {
    return taps
  }
  if {$type in {CORE_TIEHIGH CORE_TIELOW} || [string match TIE* $cell]} {
    return ties
  }
  if {[string match ICG* $cell]} {
    return clock_gates
  }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} {
    return flops
  }

  # Names
  foreach {kind patterns} $::given_names {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $kind
      }
    }
  }
  # repair_clock_nets names its buffers as repair_design does, so a buffer that drives a clock net is taken for
  # the tree before the repair names are tried.
  if {[regexp {^(BUF|INV)} $cell] && [drives_clock $inst]} {
    return clock_tree
  }
  foreach {kind pattern} $::tool_patterns {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }

  # Netlist
  # Synthesis names its gates _<n>_ and keeps the RTL hierarchy in the others. A cell that a flow script made
  # without a name rule above has neither, and lands in other instead of hiding among the gates.
  if {[$inst getSourceType] in {NONE NETLIST} && ([regexp {^_\d+_$} $name] || [string first . $name] >= 0)} {
    return logic
  }
  return other
}

# COUNT
foreach kind $kinds {
  dict set cells $kind 0
  dict set area $kind 0.0
}
set others {}
set total 0
foreach inst [$block getInsts] {
  set kind [cell_kind $inst]
  set master [$inst getMaster]
  dict incr cells $kind
  dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$kind eq "other"} {
    set prefix [regsub {\d.*$} [$inst getName] {}]
    dict incr others [expr {$prefix eq "" ? [$inst getName] : $prefix}]
  }
  incr total
}

# REPORT
set design [$block getName]
set lines [list [list kind cells area_um2]]
set sum 0
set sum_area 0.0
foreach kind $kinds {
  lappend lines [list $kind [dict get $cells $kind] [format %.2f [dict get $area $kind]]]
  incr sum [dict get $cells $kind]
  set sum_area [expr {$sum_area + [dict get $area $kind]}]
}
lappend lines [list total $sum [format %.2f $sum_area]]

puts "cell kinds of $design in $odb"
foreach line $lines {
  puts [format "%-14s %10s %14s" {*}$line]
}
dict for {prefix count} $others {
  puts [format "other: %-40s %8d" $prefix $count]
}

# Every instance in one kind
set instances [llength [$block getInsts]]
if {$sum != $instances || $total != $instances} {
  error "cell_kinds: the kinds hold $sum cells, the block $instances"
}

file mkdir [file dirname $::env(TSV)]
set handle [open $::env(TSV) w]
foreach line $lines {
  puts $handle [join $line \t]
}
close $handle
