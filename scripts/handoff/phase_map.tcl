source [file dirname [info script]]/../../flow/common/open.tcl
source [file dirname [info script]]/../liberty/icg_open.tcl

set level $::env(LEVEL)
set_thread_count $::env(THREADS)

# SHIFT MODE AT SS
# Which clock reaches a register needs no parasitics and no propagated tree.
if {$level eq "llc_subbank"} {
  read_kit {ss}
  read_db $::env(ODB)
} else {
  read_db $::env(ODB)
  define_corners ss
  foreach file [cell_libs SS $vt_flavours] {
    read_liberty $file
  }
  read_liberty $::env(PARTITION_DIR)/llc_subbank_ss.lib
}
foreach sdc $::env(SDC_FILES) {
  read_mode $sdc shift
}

# CLOCK OF EVERY REGISTER
# Partitions count as registers here, by the clock pin of their timing view.
set clock_of {}
foreach clock [all_clocks] {
  foreach register [all_registers -clock $clock] {
    dict lappend clock_of [get_full_name $register] [get_name $clock]
  }
}

# A phase is the quarter of the 8 ns shift period in which its clock rises, so shift_ahb, generated from
# shift_ph0, shifts on phase 0. Generated clocks have no waveform before they are updated.
sta::update_generated_clks
proc phase {clock} {
  set rise [lindex [[get_clocks $clock] waveform] 0]
  return [expr {round($rise / 2e-9)}]
}

# CHAIN ELEMENTS
set handle [open $::env(CHAIN_MAP)]
set chains {}
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string match #* $line] || [string match chain\t* $line]} continue
  lassign [split $line \t] chain position kind instance
  dict lappend chains $chain [list $kind $instance]
}
close $handle

set errors {}
set rows {}
dict for {chain elements} $chains {
  set last 0
  foreach element $elements {
    lassign $element kind instance
    if {![dict exists $clock_of $instance]} {
      lappend errors "$instance in chain $chain has no shift clock"
      continue
    }
    set clocks [lsort [dict get $clock_of $instance]]
    if {$level eq "llc_subbank"} {
      dict set rows $instance [list $kind [join $clocks ,]]
      continue
    }

    # The AHB registers see shift_ahb and its master shift_ph0 alike, which is one phase.
    set steps [lsort -unique [lmap clock $clocks {phase $clock}]]
    if {[llength $steps] != 1} {
      lappend errors "$instance in chain $chain shifts on the phases [join $steps { and }]"
      continue
    }

    # A chain that steps back from phase 3 to phase 0 loses a bit at every restart of shift (design review, R6).
    set step [lindex $steps 0]
    if {$step < $last} {
      lappend errors "chain $chain steps back from phase $last to phase $step at $instance"
    }
    set last $step
    dict set rows $instance [list $kind [join $clocks ,] $step]
  }
}
if {[llength $errors]} {
  error "phase_map: [llength $errors] errors, first\n[join [lrange $errors 0 9] \n]"
}

# OUTPUT
# One row for each instance, in the order in which the chains first reach it.
set handle [open $::env(PHASE_MAP) w]
puts $handle [join [expr {$level eq "llc_subbank" ? {instance kind clocks} : {instance kind clocks phase}}] \t]
dict for {instance row} $rows {
  puts $handle [join [concat [list $instance] $row] \t]
}
close $handle
puts "phase_map: [dict size $rows] instances in [dict size $chains] chains"
