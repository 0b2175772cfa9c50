source [file dirname [info script]]/setup.tcl

# ECO ON THE ROUTED TOP
# One round of repair on the routed top's own extracted parasitics: slew against the limit on every pin, setup,
# and hold in func and with test_mode free. Cells that repair leaves alone stay where they are. As in the
# partition's ECO, every signal net then loses its wires and is routed again on its guide, since the detailed
# router reported a million markers against wires left in place there.

open_stage $build/9_detail_route.odb 1
set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER

# Margins in ps above what sign-off asks. The new route of every net costs hold on the port inputs: with 10 ps
# here, the mesh inputs into u_intake's line buffers lost 15.4 ps to it (-5.4 ps at SS on the extracted SPEF).
# Setup lost on the new route is repaired by the threshold-voltage stage after this one.
set ECO_SETUP_MARGIN 10
set ECO_HOLD_MARGIN 20
# Slew margin in percent of the limit. Nets that repair itself adds are timed on placement estimates, and on the
# first run with 15% (272 ps) the scan enable nets of 55 to 95 loads that it buffered read up to 360 ps once
# routed, 1.32 times the estimate; 30% (224 ps) keeps such a net under the limit.
set ECO_SLEW_MARGIN 30

# PARASITICS
# One set of extraction rules serves both corners, each read on its own.
define_process_corner -ext_model_index 0 X
proc read_eco_parasitics {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build/$name.spef
  foreach corner $::CORNERS {
    read_spef -corner $corner $::build/$name.spef
  }
}
read_eco_parasitics 9b_eco_before
report_stage 9b_eco_before
report_check_types -max_slew -violators

# SNAPSHOT
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# CLOCK PINS
# Sign-off holds every clock pin to 60 ps of slew at the typical corner. The tree builder left a few registers
# and lockup latches on long nets of its upper levels (146 ps at SS on snp_credit[7]_reg after the first ECO).
# Each such pin over 50 ps at SS gets a buffer of its own beside it, ahead of the timing repair. The partitions'
# clock pins keep their balanced branches.
set CLOCK_PIN_SLEW_PS 50
set index 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set slew [get_property $pin slew_max]
  if {[string match u_bank_* $name] || $slew <= $CLOCK_PIN_SLEW_PS} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $CLOCK_DELAY_BUFFER -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_pin_buffer_$index -net_name clock_pin_net_$index
  puts [format "eco: clock pin %s at %.1f ps gets a buffer" $name $slew]
  incr index
}
puts "eco: $index clock pins buffered"

# REPAIR
# The kit's 320 ps limit stands on output pins alone, so the slew that a long wire degrades at its far end goes
# unseen by repair: 199 load pins were over it at sign-off. The limit is set on every pin, with margin.
# The flow SDC holds test_mode at 0, and with it every scan enable, and repair leaves a net under a constant
# alone. The clock stage's gate clones and stand-ins hang their SE pins on the scan enable nets of the gates that
# they copy, so those nets cross up to 120 um: with the constants set here, 286 pins read over the limit after
# this stage, nearly all SE pins of clock gates and scan flops (464.7 ps at worst). test_mode is left free while
# repair buffers slew. The report at the end of this stage still showed those pins at their slew from before the
# repair (453.7 ps at u_xbar.g_buffer[4].u_gate_0.u_icg/SE, both times) with the constants set again, while the
# next stage, reading the same SPEF afresh, read 265.9 ps there: the true figures are the next stage's.
set_max_transition 320 [current_design]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $ECO_SLEW_MARGIN
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN -repair_tns 100
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN -setup_margin $ECO_SETUP_MARGIN
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN -setup_margin $ECO_SETUP_MARGIN
set_case_analysis 0 [get_ports test_mode]

# PLACEMENT
# Cells that repair left alone are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ROUTE
# A new global route of the whole top, then every signal net, the clock nets among them, routed again on its
# guide. An incremental global route around the repair stopped with GRT-0703 (no segment at a pin) here, and
# with every wire routed again the kept guides would gain little.
foreach {layer adjustment} $ROUTING_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/9b_eco.congestion.rpt
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr destroyed
}
puts "eco: wires of $destroyed nets destroyed"
detailed_route -output_drc $build/9b_eco.drc.rpt -save_guide_updates -verbose 1
puts "eco: [count_route_markers $build/9b_eco.drc.rpt] violations left"
check_antennas

finish_stage 9b_eco

# REPORTS
read_eco_parasitics 9b_eco
report_stage 9b_eco
report_hold 9b_eco
report_check_types -max_slew -violators
