source [file dirname [info script]]/setup.tcl

# THRESHOLD-VOLTAGE ECO ON THE ROUTED TOP
# The ECO's route cost up to 37 ps of setup against its own repair (+11.0 ps on the parasitics that it repaired
# on, -26.4 ps extracted after its new route). Setup is repaired here by threshold voltage alone, on the SPEF
# extracted from the ECO's routed database. The R, L and SL flavours of a cell have one outline and the same
# pins, so a swap leaves every wire as it is and needs no route; the other moves of repair_timing would all
# need one, and are off. As in the partition's stage of the same name, repair takes out the wires of the nets
# around each cell that it swaps while the global router's incremental session is open, so this script only
# chooses the swaps and writes them to 9c_vt.swaps.tsv; vt_apply.tcl makes them on the ECO's database, read
# afresh, and checks that no wire is lost.

open_stage $build/9b_eco.odb 1
set block [ord::get_db_block]

# The ECO wrote this SPEF from its own routed database, the one read above.
proc read_eco_parasitics {} {
  foreach corner $::CORNERS {
    read_spef -corner $corner $::build/9b_eco.spef
  }
}
read_eco_parasitics
report_stage 9c_vt_before

set VT_SETUP_MARGIN 10

proc footprint {master} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The global router's callbacks follow every swap and need its routing data, so an incremental session is
# opened and never ended: no net is routed here. Repair times the nets around each swapped cell without their
# wires and so sees more slack than there is; each round is timed on the SPEF read again, and the rounds stop
# when one gains less than 1 ps.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
global_route -start_incremental
set wns [worst_setup ss]
for {set round 1} {$round <= 4} {incr round} {
  repair_timing -setup -sequence vt_swap -setup_margin $VT_SETUP_MARGIN -repair_tns 100 \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
  read_eco_parasitics
  set next [worst_setup ss]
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

set out [open $build/9c_vt.swaps.tsv w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict get $masters $name] ne $master} {
    puts $out "$name\t[dict get $masters $name]\t$master"
  }
}
close $out
# The figures after the swaps come from vt_apply.tcl, on the database that it writes.
