source [file dirname [info script]]/setup.tcl

open_stage $build/6_detail_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
estimate_parasitics -placement

# GROUP MUXES
# Synthesis turned the four group muxes into AO21 gates, with an AND shared by groups 1 to 3 on the clk side.
# The muxes are sized up and set in a tight cluster beside the phase gates where clk enters, together with the
# gates that drive their other inputs. OpenSTA carries the slew of a side input held by case analysis into the
# late slew at the mux output, so a long wire on any input slows every group. Exactly stacked cells make the
# tree builder drop a sink, so each cell gets a place of its own in the cluster.
set muxes {}
for {set k 0} {$k < 4} {incr k} {
  lappend muxes [group_mux $k]
}
set clock_cells $muxes
foreach mux $muxes {
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach candidate [[$iterm getNet] getITerms] {
      set inst [$candidate getInst]
      if {[$candidate isOutputSignal] && $inst ni $clock_cells && ![is_clock_buffer $inst] &&
          ![[$inst getMaster] isSequential]} {
        lappend clock_cells $inst
      }
    }
  }
}
lassign $CLOCK_MUX_LOCATION mux_x mux_y
set index 0
foreach inst $clock_cells {
  if {$inst in $muxes} {
    $inst swapMaster [[ord::get_db] findMaster $CLOCK_MUX_MASTER]
  }
  set x [expr {$mux_x + 1.5 * ($index % 5)}]
  set y [expr {$mux_y + 1.0 * ($index / 5)}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  incr index
}
puts "clock_tree: [llength $clock_cells] clock cells moved beside the phase gates"

# PARTITION CLOCK PINS
# The partitions are taken off their group's net and fed after the tree from the mux through a branch of
# their own, so that they can be clocked early by their own insertion delay. Buffers and nets added here never
# share a name, since a SPEF reader then takes the net's nodes for pins of the cell and drops their parasitics,
# and a netlist with both is not legal Verilog.
set partition_mux {}
foreach inst [macro_insts] {
  set iterm [$inst findITerm clk]
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      dict set partition_mux [$inst getName] [[$candidate getInst] getName]
    }
  }
  $iterm disconnect
}

# TREE
clock_tree_synthesis -root_buf $CLOCK_ROOT_BUFFER -buf_list $CLOCK_BUFFERS -sink_clustering_enable \
  -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}

# ROOTS
# The tree builder balances the groups from the clk port with chains of delay buffers ahead of the muxes. Those
# come out, since the groups are balanced below, and each mux gets a strong driver of its own for the wire to
# its tree.
set upstream {}
foreach cell $clock_cells {
  foreach iterm [$cell getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [$iterm getNet]
    while 1 {
      set source ""
      foreach candidate [$driver getITerms] {
        if {[$candidate isOutputSignal]} {
          set source [$candidate getInst]
        }
      }
      if {$source eq "" || ![is_clock_buffer $source]} break
      if {[string match delaybuf_* [$source getName]]} {
        dict set upstream [$source getName] 1
      }
      set driver [[$source findITerm A] getNet]
    }
  }
}
if {[dict size $upstream]} {
  remove_buffers {*}[dict keys $upstream]
}
puts "clock_tree: [dict size $upstream] delay buffers removed ahead of the muxes"

foreach mux $muxes {
  set net [[$mux findITerm Y] getNet]
  insert_buffer -buffer_cell $CLOCK_ROOT_BUFFER -net [get_nets [$net getName]] \
    -location [delay_location [$mux findITerm Y] 0] -buffer_name clock_root -net_name clock_root_net
}
estimate_parasitics -placement

# PARTITION BRANCHES
set buffer_master [[ord::get_db] findMaster $CLOCK_ROOT_BUFFER]
set branches {}
dict for {partition mux} $partition_mux {
  set mux_inst [$block findInst $mux]
  set name clock_partition_[$mux_inst getName]
  if {![dict exists $branches $mux]} {
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    [$buffer findITerm A] connect [[$mux_inst findITerm Y] getNet]
    [$buffer findITerm Y] connect [odb::dbNet_create $block $name]
    $buffer setLocation {*}[$mux_inst getLocation]
    $buffer setPlacementStatus PLACED
    dict set branches $mux $buffer
  }
  [[$block findInst $partition] findITerm clk] connect [$block findNet $name]
}
global_connect
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# BALANCE
# Every group is brought to a common mean register arrival at SS by buffers after its mux, and every partition
# pin to that arrival less the partition's insertion delay by buffers in front of the pin. The common arrival is
# the latest group's, or later where a partition's branch is slower.
set insertion [partition_insertion ss]
set group_of {}
foreach inst [macro_insts] {
  set driver [clock_driver [$inst findITerm clk]]
  for {set k 0} {$k < 4} {incr k} {
    if {$driver eq [group_mux $k]} {
      dict set group_of [$inst getName]/clk $k
    }
  }
}

# Inputs of the group's own tree on the mux output, without the partition branch.
proc tree_loads {mux} {
  set pins {}
  foreach pin [get_pins -of_objects [get_nets [[[$mux findITerm Y] getNet] getName]] -filter "direction == input"] {
    if {![string match clock_partition_* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

set means [report_clock_groups $build/7_clock_tree_built.clock.txt]
set target [tcl::mathfunc::max {*}[dict values $means]]
dict for {pin k} $group_of {
  set target [expr {max($target, [pin_arrival $pin late] + $insertion)}]
}
puts [format "clock_tree: common register arrival %.1f ps at SS" $target]

# The first pass inserts one buffer for each item to measure its delay there, since that depends on where the
# buffer lands on the branch. Later passes insert up to 80% of the shortfall at the measured delay.
proc arrival_of {item} {
  if {[string is integer $item]} {
    return [dict get $::means $item]
  }
  return [expr {[pin_arrival $item late] + $::insertion}]
}

set items [concat {0 1 2 3} [dict keys $group_of]]
set step {}
foreach item $items {
  dict set step $item $CLOCK_STEP_PS
}
for {set pass 0} {$pass < 6} {incr pass} {
  set before {}
  set counts {}
  foreach item $items {
    set shortfall [expr {$target - [arrival_of $item]}]
    set count [expr {int(0.8 * $shortfall / [dict get $step $item])}]
    if {$shortfall > [dict get $step $item] / 2 && $count < 1 || $pass == 0 && $count > 1} {
      set count 1
    }
    if {$count < 1} continue
    dict set before $item [arrival_of $item]
    dict set counts $item $count
    for {set i 0} {$i < $count} {incr i} {
      if {[string is integer $item]} {
        set mux [group_mux $item]
        insert_buffer -buffer_cell $CLOCK_DELAY_BUFFER -load_pins [tree_loads $mux] \
          -location [delay_location [$mux findITerm Y] 0] -buffer_name clock_balance_$item -net_name clock_balance_${item}_net
      } else {
        set bank [lindex [split $item /] 0]
        insert_buffer -buffer_cell $CLOCK_DELAY_BUFFER -load_pins [list $item] \
          -location [delay_location [$block findITerm $item] 2.0] -buffer_name clock_delay_$bank -net_name clock_delay_${bank}_net
      }
    }
  }
  if {![dict size $counts]} break
  estimate_parasitics -placement
  set means [report_clock_groups $build/7_clock_tree.clock.txt]
  dict for {item count} $counts {
    set gained [expr {([arrival_of $item] - [dict get $before $item]) / $count}]
    dict set step $item [expr {max($gained, 5.0)}]
  }
}

# PARTITION PINS ON A TRIAL ROUTE
# Placement estimates put the long branches to the partitions 20 to 130 ps later than the global route does,
# against 26 ps earlier for the register trees. The partition pins are balanced again on a trial route's
# parasitics, and repair below works on that route too, so that hold repair here sees every partition where the
# route will clock it. The delay buffers are legalized first, since those stacked on one spot made the router
# crawl through its congestion passes.
detailed_placement
foreach {layer adjustment} $ROUTING_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
estimate_parasitics -global_routing
rebalance_partitions $build/7_clock_tree_routed.clock.txt

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
read_route_parasitics 7_clock_tree
report_stage 7_clock_tree_before_repair

# CLOCK GATE SKEW
# The tree builder hangs each clock gate on a leaf of its group's tree and builds the tree of its registers below
# it, so the gate's CLK comes up to 190 ps ahead of its registers, and its enable, launched from the group's mean,
# loses that much setup. A gate whose enable misses setup by the route margin gets delay buffers in front of CLK,
# one at a time and at most four, while the enable's hold, the hold at its registers' functional inputs and the
# setup of paths from its registers keep their margins after another buffer. Phase gates are left alone.
proc worst_pin_slack {pins kind} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin $kind]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc clock_gate_skew {} {
  set block [ord::get_db_block]
  set target $::ROUTE_SETUP_MARGIN
  # Steps of one buffer with margin, from the balance buffers' delay at SS and FF.
  set step_ss 40.0
  set step_ff 25.0
  set gates 0
  set buffers 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_phase_gate* [$inst getName]]} continue
    # Names in the database keep the backslashes of the netlist's escaped names, so they serve as patterns.
    set name [$inst getName]
    set enable [get_pins $name/ENA]
    set registers {}
    foreach pin [lindex [clock_sinks $inst] 0] {
      lappend registers [get_cells [file dirname $pin]]
    }
    set data_pins {}
    set launch_pins {}
    foreach register $registers {
      # Scan inputs are left out: the hold repair with scan_en free, below, pads them.
      lappend data_pins {*}[get_pins -of_objects $register \
        -filter "direction == input && is_clock == 0 && lib_pin_name != SI && lib_pin_name != SE"]
      lappend launch_pins {*}[get_pins -of_objects $register -filter "direction == output"]
    }
    set added 0
    while {$added < 4} {
      set setup [get_property $enable slack_max]
      if {$setup >= $target} break
      if {[get_property $enable slack_min] - $step_ff < $::HOLD_MARGIN ||
          [worst_pin_slack $data_pins slack_min] - $step_ff < $::HOLD_MARGIN ||
          [worst_pin_slack $launch_pins slack_max] - $step_ss < $target} break
      insert_buffer -buffer_cell $::CLOCK_DELAY_BUFFER -load_pins [get_pins $name/CLK] \
        -location [delay_location [$inst findITerm CLK] 0] -buffer_name clock_gate_delay -net_name clock_gate_delay_net
      incr added
    }
    if {$added} {
      incr gates
      incr buffers $added
      puts [format "clock_tree: %d delay buffers ahead of %s, enable setup %.1f ps to %.1f ps" $added \
        [$inst getName] $setup [get_property $enable slack_max]]
    }
  }
  puts "clock_tree: $buffers delay buffers ahead of $gates clock gates"
}
clock_gate_skew

# REPAIR
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN

# Scan enable is held low in func, which hides the shift paths. They are repaired for hold with it free, on
# the same trees that the shift phases use.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $HOLD_MARGIN
set_case_analysis 0 [get_ports scan_en]

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# The report keeps the trial route's parasitics, with placement estimates for the nets that repair and
# legalization changed.
report_clock_groups $build/7_clock_tree.clock.txt
report_stage 7_clock_tree
report_hold 7_clock_tree
finish_stage 7_clock_tree
