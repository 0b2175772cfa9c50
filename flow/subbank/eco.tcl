source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/band.tcl

# ECO ON THE ROUTED PARTITION
# One round of repair on the routed database's own parasitics: slew, setup and hold. Cells that repair leaves
# alone stay where they are, and so do the global-route guides of every net whose pins repair leaves alone, the
# clock nets among them. The changed nets get new guides from an incremental global route, and the detailed
# router routes the partition again on the guides.

set build $::env(BUILD_DIR)
set_thread_count 12
read_kit {ss ff}
read_db $build/6_route.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_mode $::env(SDC_FILE) func
# Signal wires at 1.2 times the kit's capacitance estimate, the ratio of extracted to estimated capacitance
# measured on the routed partition (runs/llc_subbank_route.rst).
set_flow_rc 1.2
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Margins in ps above what sign-off asks. Flat timing at the top reads hold inside a block a few ps worse than
# the block alone.
set ECO_SETUP_MARGIN 10
set ECO_HOLD_MARGIN 12

proc worst {corner delay} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    error "eco: no $delay path at $corner"
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}
proc report_eco {name} {
  set file $::build/6_2_eco.$name.txt
  set out [open $file w]
  foreach corner {ss ff} {
    puts $out [format "%s: setup wns %.1f ps, hold wns %.1f ps" $corner [worst $corner max] [worst $corner min]]
  }
  close $out
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -violators
}

# PARASITICS
# ASAP7 has one set of extraction rules, so both corners read the same SPEF, each on its own.
proc read_route_parasitics {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build/6_2_eco.route.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $::build/6_2_eco.route.spef
  }
}

# SNAPSHOT
# Each net's pins with their cells' masters and locations, to find the nets that the ECO changes.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PORT [$bterm getName]]
  }
  return [lsort $pins]
}
set before [dict create]
set masters [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_pins $net]
}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# PORT BUFFERS
# The global-route stage buffers every port, so this normally finds none.
buffer_ports BUFx4f_ASAP7_75t_R

# Every net is first estimated from placement, and the extracted SPEF is then read over the estimates. The nets
# that repair makes or changes below are timed on estimates, and every other net on its extracted wires. An
# estimate taken before the port buffers stopped with EST-0104.
estimate_parasitics -placement
read_route_parasitics
report_eco before

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M6 0.10

# The incremental global route follows the edits below: each net that repair or legalisation changes loses its
# wires and gets a new guide when the route ends.
global_route -start_incremental

# REPAIR
# Slew first, then setup, then hold with the scan enable free as well, so that shift paths get their margin.
# The kit's 320 ps limit stands on output pins alone, so the slew that a long wire degrades at its far end went
# unseen: after the first ECO, 115 load pins were over it at sign-off (worst 0.65 ns at the end of a 70 um net
# across the walk column, driven by a NAND2x1). The limit is set on every pin, with margin for the new route.
set_max_transition 320 [current_design]
repair_design -slew_margin 15
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN -repair_tns 100
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN -setup_margin $ECO_SETUP_MARGIN
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN -setup_margin $ECO_SETUP_MARGIN
set_case_analysis 0 [get_ports scan_en]
join_boundary_band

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

# CHANGED NETS
# A net whose pins, masters or cell locations differ from the snapshot is counted; each of them must have lost its
# wires, or its old route would stand against pins that moved.
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    lappend changed $net
  }
}
puts "eco: [llength $changed] nets changed"

# ROUTE
# A first version kept the wires of the unchanged nets. After its first pass the detailed router found 8,149
# pins not reached and stopped on 3,212 broken nets (checkConnectivity). Every wire is therefore taken out, and
# the partition is routed again on guides that are new only for the changed nets, so that the other nets keep
# their paths.
global_route -end_incremental -congestion_report_file $build/6_2_eco.congestion.rpt
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr destroyed
}
puts "eco: wires of $destroyed nets taken out"
detailed_route -output_drc $build/6_2_eco.drc.rpt -droute_end_iter 30 -save_guide_updates -verbose 1
check_antennas

write_db $build/6_2_eco.odb

# REPORTS
read_route_parasitics
report_eco after
