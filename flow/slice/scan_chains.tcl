set block [ord::get_db_block]
# Every SE pin takes the AND of scan_en and test_mode, so that scan_en does nothing in func.
set scan_enable_gate [$block findInst u_scan_enable_gate]
if {$scan_enable_gate eq "NULL"} {
  error "scan_chains: no u_scan_enable_gate in the netlist"
}
set scan_enable_net [[$scan_enable_gate findITerm Y] getNet]

proc flop_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc flop_y {inst} {
  return [lindex [$inst getLocation] 1]
}

# Neighbours in the chain are neighbours on the die: rows of 2 um, walked in alternate directions.
proc snake_order {group} {
  set rows [dict create]
  foreach inst $group {
    dict lappend rows [expr {[flop_y $inst] / 2000}] $inst
  }
  set ordered {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set line [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} [dict get $rows $row]]
    if {!$forward} {
      set line [lreverse $line]
    }
    set forward [expr {!$forward}]
    lappend ordered {*}$line
  }
  return $ordered
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# PHASE GENERATOR
# Synthesis swaps every flop, the phase generator's on test_clk too. In shift those would load SI instead
# of counting, so they go back to plain flops here and stay out of the chains.
set flop_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set test_clk_net [[$block findBTerm test_clk] getNet]
set restored 0
foreach iterm [$test_clk_net getITerms] {
  set inst [$iterm getInst]
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst
  set plain [odb::dbInst_create $block $flop_master $name]
  dict for {pin net} $nets {
    if {$net != "NULL"} {
      [$plain findITerm $pin] connect $net
    }
  }
  $plain setLocation $x $y
  $plain setPlacementStatus PLACED
  incr restored
}

# GROUPS
# A flop's group is the phase gate found behind its clock, through clock gates and the group's mux. The
# AHB side shifts on phase 0 behind its own mux, whose other input is hclk.
proc clock_group {net} {
  if {[info exists ::group_of_net($net)]} {
    return $::group_of_net($net)
  }
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] && [llength $seen] < 64} {
    set pending [lassign $pending current]
    if {$current in $seen} continue
    lappend seen $current
    if {[$::block findBTerm hclk] ne "NULL" && $current eq [[$::block findBTerm hclk] getNet]} {
      lappend found ahb
      continue
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {g_phase\\?\[(\d)\\?\]\.u_phase_gate} [$inst getName] -> k]} {
        lappend found $k
        continue
      }
      set inputs [expr {[string match ICG* [[$inst getMaster] getName]] ? {CLK} : {}}]
      foreach input [$inst getITerms] {
        if {![$input isInputSignal]} continue
        if {[llength $inputs] && [[$input getMTerm] getName] ni $inputs} continue
        if {[$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  set ::group_of_net($net) [lsort -unique $found]
  return $::group_of_net($net)
}

set members {{} {} {} {}}
set ahb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set group [clock_group [[$inst findITerm CLK] getNet]]
  if {$group eq {0 ahb}} {
    lappend ahb_flops $inst
  } elseif {[llength $group] == 1 && [string is integer $group]} {
    lset members $group [concat [lindex $members $group] [list $inst]]
  } else {
    error "scan_chains: [$inst getName] has no single clock group (found {$group})"
  }
}

# STITCH
set map [open $::scan_map_file w]
puts $map "chain\tposition\tinstance\tinverted"
set lengths {}
for {set k 0} {$k < 4} {incr k} {
  # Top segment k goes in front of link 2k, the lockup latch ahead of the partitions of phase k, at the A pin
  # of the AND gate that holds the latch's D at 0 outside shift.
  set pattern [format {g_chain\\?\[%d\\?\]\.g_link\\?\[%d\\?\]\.g_top\.u_gate} $k [expr {2 * $k}]]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match AND2* [[$inst getMaster] getName]] && [regexp $pattern [$inst getName]]} {
      lappend gates $inst
    }
  }
  if {[llength $gates] != 1} {
    error "scan_chains: [llength $gates] link gates at link [expr {2 * $k}] of chain $k, one expected"
  }
  set latch_pin [[lindex $gates 0] findITerm A]
  set head_net [$latch_pin getNet]
  $latch_pin disconnect

  set previous_net $head_net
  set position 0
  set order [snake_order [lindex $members $k]]
  if {$k == 0} {
    set order [concat [snake_order $ahb_flops] $order]
  }
  foreach inst $order {
    # The AHB segment hands over to group 0 through a lockup latch on its own clock, as between phases.
    if {$k == 0 && $position == [llength $ahb_flops]} {
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] scan_ahb_lockup]
      [$latch findITerm CLK] connect [[[lindex $ahb_flops end] findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block scan_ahb_lockup_q]
      [$latch findITerm Q] connect $previous_net
      $latch setLocation {*}[[lindex $ahb_flops end] getLocation]
      $latch setPlacementStatus PLACED
    }
    set scan_in_pin [$inst findITerm SI]
    $scan_in_pin disconnect
    $scan_in_pin connect $previous_net
    set enable_pin [$inst findITerm SE]
    $enable_pin disconnect
    $enable_pin connect $scan_enable_net
    set previous_net [output_net $inst]
    # The scan flops have only QN, so every flop inverts the shifted data.
    puts $map "$k\t$position\t[$inst getName]\t[expr {($position + 1) % 2}]"
    incr position
  }
  $latch_pin connect $previous_net
  lappend lengths $position
}
close $map

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set loaded 1
    }
  }
  if {!$loaded} {
    odb::dbInst_destroy $inst
  }
}

puts "scan_chains: $restored phase generator flops restored, chains of [join $lengths {, }] flops"
