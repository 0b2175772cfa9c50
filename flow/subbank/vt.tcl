source [file dirname [info script]]/../common/open.tcl

# THRESHOLD-VOLTAGE ECO ON THE ROUTED PARTITION
# Setup repair by threshold voltage alone, on the parasitics extracted after the ECO's route. The R, L and SL
# flavours of a cell have the same outline and pins, so a swap leaves every wire as it is and needs no route.
# The other moves of repair_timing (sizing, buffering, pin swaps, cloning) would all need one, and are off.
# Repair took out the wires of 1,305 nets around the cells that it swapped (with the global router's
# incremental session below open), so this script only chooses the swaps and writes them to 6_3_vt.swaps.tsv;
# vt_apply.tcl makes them on the ECO's database, read afresh, and checks that no wire is lost. The stage stops if
# any cell changed more than its flavour.

set build $::env(BUILD_DIR)
set_thread_count 8
read_kit {ss ff}
read_db $build/6_2_eco.odb
set ::clock_tree_built 1
read_mode $::env(SDC_FILE) func
set_flow_rc

# The ECO wrote this SPEF from its own routed database, the one read above.
proc read_eco_parasitics {} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::build/6_2_eco.route.spef
  }
}
read_eco_parasitics

set VT_SETUP_MARGIN 10

# Each figure is read at once: a second find_timing_paths frees the paths of the first.
proc worst {corner delay} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    error "vt: no $delay path at $corner"
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}
proc report_vt {name} {
  set file $::build/6_3_vt.$name.txt
  set out [open $file w]
  foreach corner {ss ff} {
    puts $out [format "%s: setup wns %.1f ps, hold wns %.1f ps" $corner [worst $corner max] [worst $corner min]]
  }
  close $out
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
report_vt before

# A cell's master without its flavour suffix, to check that only the flavour changed.
proc footprint {master} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]
}
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The global router's callbacks follow every swap, and with no routing data loaded the first swap crashed in
# them (addDirtyNet). An incremental session gives them that data; it is never ended, since no net is routed
# again here.
# Repair drops the SPEF of the nets around each cell that it swaps and times them without wires, so it sees
# more slack than there is (-20.7 ps where the SPEF read again gave -25.4 ps). Each round is therefore timed on
# the SPEF read again, and the rounds stop when one gains less than 1 ps.
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -start_incremental
set wns [worst ss max]
for {set round 1} {$round <= 4} {incr round} {
  repair_timing -setup -sequence vt_swap -setup_margin $VT_SETUP_MARGIN -repair_tns 100 \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
  read_eco_parasitics
  set next [worst ss max]
  puts [format "vt: round %d, setup wns at ss %.1f ps" $round $next]
  if {$next >= 0 || $next - $wns < 1.0} break
  set wns $next
}

set swapped 0
set wrong {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    lappend wrong "$name is new"
    continue
  }
  set old [dict get $masters $name]
  if {$old eq $master} continue
  if {[footprint $old] ne [footprint $master]} {
    lappend wrong "$name: $old to $master"
  } else {
    incr swapped
  }
}
if {[llength $wrong]} {
  error "vt: [llength $wrong] cells changed more than their flavour: [lrange $wrong 0 9]"
}
puts "vt: $swapped cells changed flavour"

set out [open $build/6_3_vt.swaps.tsv w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict get $masters $name] ne $master} {
    puts $out "$name\t[dict get $masters $name]\t$master"
  }
}
close $out

# The figures after the swaps come from vt_apply.tcl, on the database that it writes.
report_vt chosen
