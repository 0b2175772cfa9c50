source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_trim.tcl

open_stage $build/6_detail_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
estimate_parasitics -placement

proc master {name} {
  return [[ord::get_db] findMaster $name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc place_at {inst x y {status PLACED}} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus $status
}

# A cell with its inputs on the given nets and its output on a net of its own.
proc add_cell {cell name inputs} {
  set inst [odb::dbInst_create [ord::get_db_block] [master $cell] $name]
  dict for {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm Y] connect [odb::dbNet_create [ord::get_db_block] ${name}_net]
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

proc add_buffer {cell name net x y} {
  set buffer [add_cell $cell $name [list A $net]]
  [output_net $buffer] setSigType CLOCK
  place_at $buffer $x $y
  return $buffer
}

proc reconnect {inst pin net} {
  [$inst findITerm $pin] disconnect
  [$inst findITerm $pin] connect $net
}

# GROUP MUXES
# Group 0's mux takes clk on A1. The muxes of groups 1 to 3 took it through an AND2 that they shared, which
# made those groups about 80 ps later at their outputs. They are rebuilt like group 0's, each with a phase term
# of its own, so that clk passes one gate in every group.
set muxes {}
for {set k 0} {$k < 4} {incr k} {
  lappend muxes [group_mux $k]
}
set clock_net [[$block findBTerm clk] getNet]
set mux_0 [lindex $muxes 0]
if {[[$mux_0 findITerm A1] getNet] ne $clock_net} {
  error "clock_tree: group 0's mux [$mux_0 getName] does not take clk on A1"
}
set select_net [[$mux_0 findITerm A2] getNet]
set phase_term_0 [driver_of [[$mux_0 findITerm B] getNet]]
set test_mode_net [[$phase_term_0 findITerm A] getNet]
set scan_enable_net [[$phase_term_0 findITerm B] getNet]
set phase_0_net [[$phase_term_0 findITerm C] getNet]

set phase_terms [list $phase_term_0]
set removed_terms {}
for {set k 1} {$k < 4} {incr k} {
  set mux [lindex $muxes $k]
  foreach pin {A2 B} {
    dict set removed_terms [driver_of [[$mux findITerm $pin] getNet]] 1
  }
  set term [add_cell AND3x1_ASAP7_75t_R clock_phase_term_$k \
    [list A $test_mode_net B $scan_enable_net C [[$mux findITerm A1] getNet]]]
  lappend phase_terms $term
  foreach pin {A1 A2 B} net [list $clock_net $select_net [output_net $term]] {
    reconnect $mux $pin $net
  }
}
foreach term [dict keys $removed_terms] {
  set output [[$term findITerm Y] getNet]
  if {[llength [$output getITerms]] == 1} {
    odb::dbInst_destroy $term
    odb::dbNet_destroy $output
  }
}
puts "clock_tree: muxes of groups 1 to 3 rebuilt with clk on A1, [dict size $removed_terms] shared gates removed"

# HCLK MUX
# u_hclk_mux stays beside the AHB registers at the south end of the channel. It gets its own select and phase
# terms beside it, since the slew of a held side input reaches the mux output, and gated phase 0 comes down to
# them through a buffer at the cluster.
set hclk_mux [driver_of [$block findNet ahb_clk]]
lassign [centre $hclk_mux] hclk_x hclk_y
lassign $CLOCK_MUX_LOCATION mux_x mux_y
set hclk_select [add_cell NAND2x1_ASAP7_75t_R clock_hclk_select [list A $test_mode_net B $scan_enable_net]]
place_at $hclk_select [expr {$hclk_x + 1.5}] $hclk_y
set hclk_phase_buffer [add_cell $CLOCK_DELAY_BUFFER clock_hclk_phase_buffer [list A $phase_0_net]]
set hclk_phase [add_cell AND3x1_ASAP7_75t_R clock_hclk_phase_term \
  [list A $test_mode_net B $scan_enable_net C [output_net $hclk_phase_buffer]]]
place_at $hclk_phase [expr {$hclk_x - 1.5}] $hclk_y
reconnect $hclk_mux A2 [output_net $hclk_select]
reconnect $hclk_mux B [output_net $hclk_phase]

# The select and phase terms at the cluster take test_mode and scan_en through buffers of their own there.
# Both nets come from far off with up to 300 ps of slew, which reached the mux outputs through the held inputs.
set select_buffers {}
foreach name {test_mode scan_enable} net [list $test_mode_net $scan_enable_net] pin {A B} {
  set buffer [add_cell $CLOCK_DELAY_BUFFER clock_select_$name [list A $net]]
  foreach term [concat [list [driver_of $select_net]] $phase_terms] {
    reconnect $term $pin [output_net $buffer]
  }
  lappend select_buffers $buffer
}

# CLUSTER
# The phase generator, the phase gates, the group muxes and the gates that drive the muxes' side inputs stand
# together at the centre of the spine, the point nearest to every register and partition pin. Exactly stacked
# cells make the tree builder drop a sink, so each cell gets a place of its own.
set clock_cells [concat $muxes $phase_terms $select_buffers [list [driver_of $select_net] $hclk_phase_buffer]]
foreach inst [$block getInsts] {
  if {[string match *u_test.g_phase* [$inst getName]]} {
    lappend clock_cells $inst
  }
}
foreach iterm [[[$block findBTerm test_clk] getNet] getITerms] {
  lappend clock_cells [$iterm getInst]
}
# The cells take their places in the order of their names: sorted as object handles, which follow memory
# addresses, the order changed from run to run.
set cluster [dict create]
foreach inst $clock_cells {
  dict set cluster [$inst getName] $inst
}
set index 0
foreach inst [lmap name [lsort [dict keys $cluster]] {dict get $cluster $name}] {
  if {$inst in $muxes} {
    $inst swapMaster [master $CLOCK_MUX_MASTER]
  }
  place_at $inst [expr {$mux_x - 6.0 + 1.5 * ($index % 8)}] [expr {$mux_y + 3.0 + 1.0 * ($index / 8)}] FIRM
  incr index
}
puts "clock_tree: $index clock cells moved to the cluster at ($mux_x, $mux_y)"

# PARTITION CLOCK PINS
# The partitions come off their group nets and are fed after the tree through branches of their own. Buffers
# and nets added here never share a name, since a SPEF reader then takes the net's nodes for pins of the cell
# and drops their parasitics, and a netlist with both is not legal Verilog.
set bank_group {}
foreach inst [macro_insts] {
  set iterm [$inst findITerm clk]
  set k [lsearch $muxes [driver_of [$iterm getNet]]]
  if {$k < 0} {
    error "clock_tree: [$inst getName]/clk is not on a group mux"
  }
  dict set bank_group [$inst getName] $k
  $iterm disconnect
}

# GATE LEVEL
# Every register sits below one gate-level cell: a functional clock gate, a clone of one, or a stand-in
# buffer for a cluster of ungated flops, so that all registers of a group pass the same stages below their
# tap. A gate with more than CLOCK_GATE_FLOPS flops, or with flops more than 60 um apart, is cloned, each
# clone on its gate's enable and test enable. A wider gate's leaves reached registers 120 um away, with 117 ps
# of clock pin slew, on the first trial. Phase gates are never cloned, since the SDC defines each shift phase
# on the one output of its gate.
proc spread {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Sinks as {iterm x y}, cut across their longer side into parts of equal count, and any part wider than the
# limit in two again.
proc split_sinks {sinks parts limit} {
  lassign [spread $sinks] width height
  if {$parts <= 1 && (max($width, $height) <= $limit || [llength $sinks] < 2)} {
    return [list $sinks]
  }
  set parts [expr {max($parts, 2)}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set first [expr {$parts / 2}]
  set cut [expr {round([llength $sorted] * double($first) / $parts)}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first $limit] \
    [split_sinks [lrange $sorted $cut end] [expr {$parts - $first}] $limit]]
}

proc sink_list {iterms} {
  return [lmap iterm $iterms {list $iterm {*}[centre [$iterm getInst]]}]
}

proc middle {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

proc nearest_tap {x} {
  set best 0
  foreach tap_x $::CLOCK_TAP_X {
    if {abs($x - $tap_x) < abs($x - [lindex $::CLOCK_TAP_X $best])} {
      set best [lsearch $::CLOCK_TAP_X $tap_x]
    }
  }
  return $best
}

proc move_sinks {sinks net} {
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
}

set gate_level {}
set clones 0
set stand_ins 0
set group_registers {}
for {set k 0} {$k < 4} {incr k} {
  set group_net [output_net [lindex $muxes $k]]
  set gates {}
  set registers {}
  foreach iterm [$group_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set kind [[$inst getMaster] getName]
    if {[string match ICG* $kind] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $inst
    } elseif {[[$inst getMaster] isSequential]} {
      lappend registers $iterm
    } else {
      error "clock_tree: [$inst getName] ($kind) hangs on group $k's clock"
    }
  }

  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set flops [sink_list [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {![llength $flops]} continue
    dict lappend group_registers $k {*}[lmap sink $flops {lindex $sink 0}]
    set parts [expr {([llength $flops] + $CLOCK_GATE_FLOPS - 1) / $CLOCK_GATE_FLOPS}]
    set pieces [split_sinks $flops $parts [expr {2 * $CLOCK_GATE_CLUSTER_DIAMETER}]]
    lassign [middle [lindex $pieces 0]] x y
    if {[llength $pieces] > 1} {
      place_at $gate $x $y
    }
    $gate swapMaster [master $CLOCK_GATE_MASTER]
    lappend gate_level [list $k $gate $x $y]
    foreach piece [lrange $pieces 1 end] {
      set name clock_gate_clone_$clones
      set clone [odb::dbInst_create $block [master $CLOCK_GATE_MASTER] $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [new_net ${name}_net]
      [$clone findITerm GCLK] connect $net
      move_sinks $piece $net
      lassign [middle $piece] x y
      place_at $clone $x $y
      lappend gate_level [list $k $clone $x $y]
      incr clones
    }
  }

  # Ungated flops by band, in clusters of at most CLOCK_GATE_FLOPS and 60 um across.
  dict lappend group_registers $k {*}$registers
  set bands {}
  foreach sink [sink_list $registers] {
    dict lappend bands [nearest_tap [lindex $sink 1]] $sink
  }
  dict for {band sinks} $bands {
    set parts [expr {([llength $sinks] + $CLOCK_GATE_FLOPS - 1) / $CLOCK_GATE_FLOPS}]
    foreach piece [split_sinks $sinks $parts [expr {2 * $CLOCK_GATE_CLUSTER_DIAMETER}]] {
      lassign [middle $piece] x y
      set stand_in [add_buffer $CLOCK_STAND_IN clock_stand_in_$stand_ins $group_net $x $y]
      move_sinks $piece [output_net $stand_in]
      lappend gate_level [list $k $stand_in $x $y]
      incr stand_ins
    }
  }
}
puts "clock_tree: [llength $gate_level] gate-level cells, $clones gate clones and $stand_ins stand-ins"

# TRUNKS
# Each group's root stands at the cluster. Its trunk drops to the trunk line, runs out to a branch point on
# each side and on to two taps, back at the cluster's height, so that every tap is the same length of wire
# from the root. Buffers stand at the root, at each branch point and tap, and every CLOCK_REPEATER_PITCH um.
proc repeat_along {name net points} {
  set length 0.0
  set legs {}
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a xa ya
    lassign $b xb yb
    set size [expr {abs($xb - $xa) + abs($yb - $ya)}]
    lappend legs [list $xa $ya $xb $yb $length $size]
    set length [expr {$length + $size}]
  }
  set index 0
  for {set distance $::CLOCK_REPEATER_PITCH} {$distance < $length - 10.0} \
      {set distance [expr {$distance + $::CLOCK_REPEATER_PITCH}]} {
    foreach leg $legs {
      lassign $leg xa ya xb yb start size
      if {$distance <= $start + $size && $size > 0} {
        set t [expr {($distance - $start) / $size}]
        set buffer [add_buffer $::CLOCK_ROOT_BUFFER ${name}_repeater_$index $net \
          [expr {$xa + $t * ($xb - $xa)}] [expr {$ya + $t * ($yb - $ya)}]]
        set net [output_net $buffer]
        incr index
        break
      }
    }
  }
  return $net
}

proc trunk_leg {name net points} {
  lassign [lindex $points end] x y
  return [add_buffer $::CLOCK_ROOT_BUFFER $name [repeat_along $name $net $points] $x $y]
}

set trunk_y [expr {$mux_y - $CLOCK_TRUNK_DROP}]
set tap_nets {}
set tap_buffers {}
for {set k 0} {$k < 4} {incr k} {
  set group_net [output_net [lindex $muxes $k]]
  set root [add_buffer $CLOCK_ROOT_BUFFER clock_group_${k}_root $group_net $mux_x [expr {$mux_y - 1.0}]]
  set root_net [output_net $root]
  set taps {}
  # Only taps with registers of the group in their band are built.
  set used [lsort -unique [lmap cell $gate_level {
    expr {[lindex $cell 0] == $k ? [nearest_tap [lindex $cell 2]] : [continue]}
  }]]
  foreach side {west east} branch_x $CLOCK_BRANCH_X {
    set side_taps {}
    foreach tap_x $CLOCK_TAP_X {
      set t [lsearch $CLOCK_TAP_X $tap_x]
      if {abs($tap_x - $branch_x) <= abs($tap_x - $mux_x) && $t in $used} {
        lappend side_taps $t
      }
    }
    if {![llength $side_taps]} continue
    set branch [trunk_leg clock_group_${k}_${side} $root_net \
      [list [list $mux_x $mux_y] [list $mux_x $trunk_y] [list $branch_x $trunk_y]]]
    foreach t $side_taps {
      set tap_x [lindex $CLOCK_TAP_X $t]
      set tap [trunk_leg clock_group_${k}_tap_$t [output_net $branch] \
        [list [list $branch_x $trunk_y] [list $tap_x $trunk_y] [list $tap_x $mux_y]]]
      dict set taps $t [output_net $tap]
      lappend tap_buffers [list $k $t $tap]
    }
  }
  foreach cell $gate_level {
    lassign $cell group inst x
    if {$group != $k} continue
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    reconnect $inst $input [dict get $taps [nearest_tap $x]]
  }
  lappend tap_nets {*}[dict values $taps]
}

# ROOT
# clk gets a buffer beside its pin and one repeater halfway up the channel to the cluster. Both go in before the
# tree, since the builder's wire repair otherwise strings buffers of its own along the bare climb.
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set clock_root [add_buffer $CLOCK_ROOT_BUFFER clock_root $clock_net $pin_x 2.0]
set root_repeater [add_buffer $CLOCK_ROOT_BUFFER clock_root_repeater [output_net $clock_root] $pin_x \
  [expr {$mux_y / 2}]]
foreach mux $muxes {
  reconnect $mux A1 [output_net $root_repeater]
}

# TREE
# The builder builds only the listed nets: the column and leaf levels below each tap, the leaves below each
# gate-level cell, and the hclk and test_clk trees. Left to itself it would buffer the trunks again.
set tree_nets [lmap net $tap_nets {$net getName}]
foreach cell $gate_level {
  set inst [lindex $cell 1]
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  lappend tree_nets [[[$inst findITerm $output] getNet] getName]
}
lappend tree_nets ahb_clk [[[$block findBTerm test_clk] getNet] getName]
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $CLOCK_ROOT_BUFFER -buf_list $CLOCK_BUFFERS \
  -sink_clustering_enable -sink_clustering_size $CLOCK_LEAF_FLOPS -sink_clustering_max_diameter $CLOCK_LEAF_DIAMETER \
  -sink_clustering_buffer $CLOCK_LEAF_BUFFER -macro_clustering_size $CLOCK_GATE_CLUSTER_SIZE \
  -macro_clustering_max_diameter $CLOCK_GATE_CLUSTER_DIAMETER -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}

# Every register must still hang below a gate-level cell of its own group.
foreach cell $gate_level {
  lassign $cell k inst
  dict set gate_group [$inst getName] $k
}

proc gate_above {iterm} {
  while 1 {
    set inst [driver_of [$iterm getNet]]
    if {$inst eq "" || [dict exists $::gate_group [$inst getName]] || ![is_clock_buffer $inst]} {
      return $inst
    }
    set iterm [$inst findITerm A]
  }
}

set lost 0
dict for {k pins} $group_registers {
  foreach iterm $pins {
    set gate [gate_above $iterm]
    if {$gate eq "" || ![dict exists $gate_group [$gate getName]] || [dict get $gate_group [$gate getName]] != $k} {
      incr lost
    }
  }
}
if {$lost} {
  error "clock_tree: $lost registers are no longer below a gate-level cell of their group"
}

# PARTITION BRANCHES
# Each partition gets a branch of its own from its group's mux, ahead of the register delay, with a buffer at
# the cluster and repeaters every CLOCK_REPEATER_PITCH um. The branch runs beside the spine's centre line on
# the partition's side, which takes the branches to column 3 past the keep-out.
dict for {partition k} $bank_group {
  set group_net [output_net [lindex $muxes $k]]
  set pin [$block findITerm $partition/clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set side_y [expr {$y > $mux_y ? $mux_y + 25.0 : $mux_y - 25.0}]
  set buffer [add_buffer $CLOCK_ROOT_BUFFER clock_partition_$partition $group_net $mux_x $mux_y]
  $pin connect [repeat_along clock_partition_$partition [output_net $buffer] \
    [list [list $mux_x $mux_y] [list $mux_x $side_y] [list $x $side_y] [list $x $y]]]
}
# insert_buffer legalizes each new buffer, which crashes (SIGFPE in the placer) until the placer has run once
# in the session.
global_connect
detailed_placement
estimate_parasitics -placement

# TAPS
# The taps of a group feed bands of very different size, whose trees differ in depth. Delay buffers after the
# earlier taps bring each tap's mean register arrival to the group's latest, so that the group's spread is
# centred on its mean.
set tap_step {}
for {set pass 0} {$pass < 3} {incr pass} {
  set tap_means {}
  foreach entry $tap_buffers {
    lassign $entry k t tap
    set mean [register_mean $tap]
    if {$mean ne ""} {
      dict set tap_means $k $t $mean
    }
  }
  set counts {}
  dict for {k means} $tap_means {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    dict for {t mean} $means {
      set step [expr {[dict exists $tap_step $k,$t] ? [dict get $tap_step $k,$t] : $CLOCK_STEP_PS}]
      set count [expr {int(($latest - $mean) / $step + 0.5)}]
      if {$pass == 0 && $count > 1} {
        set count 1
      }
      if {$count > 0 && $latest - $mean > $CLOCK_TOLERANCE_PS / 2} {
        dict set counts $k,$t [list $count $mean]
      }
    }
  }
  dict for {k means} $tap_means {
    puts "clock_tree: group $k taps [join [lmap {t mean} $means {format "%d %.1f" $t $mean}] {, }] ps"
  }
  if {![dict size $counts]} break
  dict for {key entry} $counts {
    lassign [split $key ,] k t
    set net_name clock_group_${k}_tap_${t}_net
    for {set i 0} {$i < [lindex $entry 0]} {incr i} {
      insert_buffer -buffer_cell $CLOCK_DELAY_BUFFER -net [get_nets $net_name] \
        -location [centre [$block findInst clock_group_${k}_tap_$t]] -buffer_name clock_tap_delay_${k}_$t \
        -net_name clock_tap_delay_${k}_${t}_net
    }
  }
  estimate_parasitics -placement
  dict for {key entry} $counts {
    lassign [split $key ,] k t
    lassign $entry count before
    set gained [expr {([register_mean [$block findInst clock_group_${k}_tap_$t]] - $before) / $count}]
    dict set tap_step $key [expr {max($gained, 5.0)}]
  }
}

# GATE LEVEL TRIM
# Below the taps, the builder's column trees and the leaf trees of gates and stand-ins still differ by up to
# 120 ps. Delay buffers in front of the earlier gate-level cells bring each one's mean register arrival to the
# latest of its group, which the register delay then counts in. The first pass inserts one buffer at each cell
# that is short by more than twice the tolerance, and later passes count in the median gain of that buffer,
# since the gain measured at a single cell moves with its neighbours' buffers.
set gate_target {}
set gate_step $CLOCK_STEP_PS
for {set pass 0} {$pass < 4} {incr pass} {
  set gate_means {}
  foreach cell $gate_level {
    lassign $cell k inst
    set mean [register_mean $inst]
    if {$mean ne ""} {
      dict set gate_means $k [$inst getName] $mean
    }
  }
  set counts {}
  dict for {k means} $gate_means {
    if {![dict exists $gate_target $k]} {
      dict set gate_target $k [tcl::mathfunc::max {*}[dict values $means]]
    }
    set latest [dict get $gate_target $k]
    puts [format "clock_tree: group %d gate level %.1f to %.1f ps, target %.1f ps" $k \
      [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $latest]
    dict for {name mean} $means {
      set shortfall [expr {$latest - $mean}]
      set count [expr {$pass == 0 ? $shortfall > 2 * $CLOCK_TOLERANCE_PS : round($shortfall / $gate_step)}]
      if {$count != 0} {
        dict set counts $name [list $count $mean]
      }
    }
  }
  if {![dict size $counts] || $pass == 3} break
  dict for {name entry} $counts {
    set inst [$block findInst $name]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    for {set i 0} {$i < [lindex $entry 0]} {incr i} {
      insert_buffer -buffer_cell $CLOCK_DELAY_BUFFER -load_pins [get_pins $name/$input] -location [centre $inst] \
        -buffer_name clock_gate_trim -net_name clock_gate_trim_net
    }
    # A cell that overshot gives back the trim buffer just ahead of it.
    for {set i 0} {$i > [lindex $entry 0]} {incr i -1} {
      set ahead [driver_of [[$inst findITerm $input] getNet]]
      if {![string match clock_gate_trim* [$ahead getName]]} break
      remove_buffers [$ahead getName]
    }
  }
  estimate_parasitics -placement
  if {$pass == 0} {
    set gains [lsort -real [lmap {name entry} $counts {expr {[register_mean [$block findInst $name]] - [lindex $entry 1]}}]]
    set gate_step [expr {max([lindex $gains [expr {[llength $gains] / 2}]], 10.0)}]
    puts [format "clock_tree: a gate-level delay buffer adds %.1f ps" $gate_step]
  }
}

# REGISTER DELAY AND PARTITION PINS
# The far partitions set the common register arrival L, their pin's arrival plus the partition's insertion
# delay at SS. The register delay D after each mux brings its group's registers to L, and delay buffers in
# front of each nearer pin bring it to L less the insertion delay. D is common to the group's own registers,
# and its shift phase is delayed as much as clk.
set insertion [partition_insertion ss]
set group_of {}
dict for {partition k} $bank_group {
  dict set group_of $partition/clk $k
}

set means [report_clock_groups $build/7_clock_tree_built.clock.txt]
set target 0.0
dict for {pin k} $group_of {
  set target [expr {max($target, [pin_arrival $pin late] + $insertion)}]
}
dict for {k mean} $means {
  if {$mean > $target + $CLOCK_TOLERANCE_PS} {
    error [format "clock_tree: group %d's registers arrive at %.1f ps without register delay, later than the\
      partition pins plus %.1f ps of insertion (%.1f ps)" $k $mean $insertion $target]
  }
}
puts [format "clock_tree: common register arrival %.1f ps at SS, insertion delay %.1f ps" $target $insertion]

# The first pass inserts one buffer for each item to measure its delay there, since that depends on where the
# buffer lands. Later passes insert up to 80% of the shortfall at the measured delay.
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
        set mux [lindex $muxes $item]
        insert_buffer -buffer_cell $CLOCK_DELAY_BUFFER -load_pins [tree_loads $mux] \
          -location [delay_location [$mux findITerm Y] 0] -buffer_name clock_register_delay_$item \
          -net_name clock_register_delay_${item}_net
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

# SCAN CHAINS BY LEAF
# The chains were stitched in placement order before the tree, so most links crossed between leaves whose
# clock paths parted far up the tree. Each top chain's segment is relinked here leaf by leaf. Chain 0 keeps the
# AHB flops and scan_ahb_lockup at its head, and each segment still ends on the A pin of its link gate.
set scan_map_file $build/scan_chains.tsv
set chain_flops {}
set handle [open $scan_map_file]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] chain position name
  dict lappend chain_flops $chain [$block findInst $name]
}
close $handle

set register_group {}
dict for {k pins} $group_registers {
  foreach iterm $pins {
    dict set register_group [[$iterm getInst] getName] $k
  }
}

# The first cell ahead of a net that is not a buffer, and the buffers passed on the way.
proc source_of {net} {
  set buffers {}
  while 1 {
    set inst [driver_of $net]
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
      return [list $inst $buffers]
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
}

# Leaves in rows of CLOCK_LEAF_DIAMETER um, walked in alternate directions, and the flops of a leaf in their
# stitched order. Of the four ways to walk the rows, the one that starts nearest the segment's head and ends
# nearest its link gate is taken.
proc leaf_order {flops head tail} {
  set by_leaf {}
  foreach flop $flops {
    dict lappend by_leaf [driver_of [[$flop findITerm CLK] getNet]] $flop
  }
  set rows {}
  dict for {leaf group} $by_leaf {
    lassign [middle [sink_list [lmap flop $group {$flop findITerm CLK}]]] x y
    dict lappend rows [expr {int($y / $::CLOCK_LEAF_DIAMETER)}] [list $leaf $x $y]
  }
  set best {}
  foreach upward {1 0} eastward {1 0} {
    set leaves {}
    set forward $eastward
    set keys [lsort -integer [dict keys $rows]]
    foreach row [expr {$upward ? $keys : [lreverse $keys]}] {
      set line [lsort -real -index 1 [dict get $rows $row]]
      lappend leaves {*}[expr {$forward ? $line : [lreverse $line]}]
      set forward [expr {!$forward}]
    }
    lassign [lindex $leaves 0] - x0 y0
    lassign [lindex $leaves end] - x1 y1
    set cost [expr {abs($x0 - [lindex $head 0]) + abs($y0 - [lindex $head 1]) + abs($x1 - [lindex $tail 0]) + \
      abs($y1 - [lindex $tail 1])}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $leaves]
    }
  }
  set ordered {}
  foreach entry [lindex $best 1] {
    lappend ordered {*}[dict get $by_leaf [lindex $entry 0]]
  }
  return $ordered
}

set map [open $scan_map_file w]
puts $map "chain\tposition\tinstance\tinverted"
set removed 0
dict for {k flops} $chain_flops {
  set segment {}
  set head_flops {}
  foreach flop $flops {
    if {[dict exists $register_group [$flop getName]] && [dict get $register_group [$flop getName]] == $k} {
      lappend segment $flop
    } else {
      lappend head_flops $flop
    }
  }
  set pattern [format {g_chain\\?\[%d\\?\]\.g_link\\?\[%d\\?\]\.g_top\.u_gate} $k [expr {2 * $k}]]
  set link_gate ""
  foreach inst [$block getInsts] {
    if {[string match AND2* [[$inst getMaster] getName]] && [regexp $pattern [$inst getName]]} {
      set link_gate $inst
    }
  }
  set head_net ""
  set old_buffers {}
  foreach flop $segment {
    lassign [source_of [[$flop findITerm SI] getNet]] source buffers
    lappend old_buffers {*}$buffers
    if {$source ni $segment} {
      if {$head_net ne ""} {
        error "clock_tree: chain $k has more than one head"
      }
      set head_net [[$flop findITerm SI] getNet]
    }
  }
  lappend old_buffers {*}[lindex [source_of [[$link_gate findITerm A] getNet]] 1]
  foreach flop $segment {
    [$flop findITerm SI] disconnect
  }
  [$link_gate findITerm A] disconnect

  set previous $head_net
  set head_pins [concat [lmap iterm [$head_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] \
    [$head_net getBTerms]]
  set head_box [[lindex $head_pins 0] getBBox]
  set head [list [expr {([$head_box xMin] + [$head_box xMax]) / 2.0 / $dbu}] \
    [expr {([$head_box yMin] + [$head_box yMax]) / 2.0 / $dbu}]]
  set ordered [leaf_order $segment $head [centre $link_gate]]
  foreach flop $ordered {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $previous
    }
  }
  [$link_gate findITerm A] connect $previous

  # Buffers of the old links that are left without a load.
  set names [lsort -unique [lmap buffer $old_buffers {$buffer getName}]]
  set found 1
  while {$found} {
    set found 0
    foreach name $names {
      set buffer [$block findInst $name]
      if {$buffer eq "NULL"} continue
      set output [[$buffer findITerm Y] getNet]
      if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
        set found 1
      }
    }
  }
  set position 0
  foreach flop [concat $head_flops $ordered] {
    puts $map "$k\t$position\t[$flop getName]\t[expr {($position + 1) % 2}]"
    incr position
  }
}
close $map
puts "clock_tree: top chains relinked by clock leaf, $removed buffers of the old links removed"
estimate_parasitics -placement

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

# The route moved the group means apart again, by 34 ps on the first trial.
trim_group_means $build/7_clock_tree_routed.clock.txt $muxes $gate_level $step $gate_step
rebalance_partitions $build/7_clock_tree_routed.clock.txt

delay_early_partitions $build/7_clock_tree_routed.clock.txt

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
read_route_parasitics 7_clock_tree
report_stage 7_clock_tree_before_repair
# CLOCK GATE SKEW
# A gate's CLK comes ahead of its registers by the gate and its leaves, 105 to 120 ps on the trial, and its
# enable, launched from the group's mean, loses that much setup. A gate whose enable misses setup by the route
# margin gets delay buffers in front of CLK, one at a time and at most four, while the enable's hold, the hold at
# its registers' functional inputs and the setup of paths from its registers keep their margins after another
# buffer. Phase gates are left alone.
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
    set start [get_property $enable slack_max]
    while {$added < 4} {
      set setup [get_property $enable slack_max]
      if {$setup >= $target} break
      if {[get_property $enable slack_min] - $step_ff < $::HOLD_MARGIN ||
          [worst_pin_slack $data_pins slack_min] - $step_ff < $::HOLD_MARGIN ||
          [worst_pin_slack $launch_pins slack_max] - $step_ss < $target} break
      insert_buffer -buffer_cell $::CLOCK_DELAY_BUFFER -load_pins [get_pins $name/CLK] \
        -location [delay_location [$inst findITerm CLK] 0] -buffer_name clock_gate_delay -net_name clock_gate_delay_net
      # An enable launched from the gate's own registers gains little, since the buffer delays its launch too.
      # Such a buffer comes out again.
      if {[get_property $enable slack_max] - $setup < $step_ss / 2} {
        remove_buffers [[driver_of [[$inst findITerm CLK] getNet]] getName]
        break
      }
      incr added
    }
    if {$added} {
      incr gates
      incr buffers $added
      puts [format "clock_tree: %d delay buffers ahead of %s, enable setup %.1f ps to %.1f ps" $added \
        [$inst getName] $start [get_property $enable slack_max]]
    }
  }
  puts "clock_tree: $buffers delay buffers ahead of $gates clock gates"
}

# REPAIR
# Hold is repaired to the global route's margin on the trial route, so that global route adds only what its
# own route changes. The clock gates are skewed after setup repair, so that only enables that repair could not
# close take delay ahead of their gate. Before repair, 22 gates took buffers for enables that repair closed
# anyway, and their registers came up to 120 ps late against their group.
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN
clock_gate_skew
repair_timing -hold -hold_margin $ROUTE_HOLD_MARGIN

# test_mode is held low in func, which holds the scan enables low and hides the shift paths. They are repaired
# for hold with it free, on the same trees that the shift phases use.
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $ROUTE_HOLD_MARGIN
set_case_analysis 0 [get_ports test_mode]

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# GROUP REPORT
# Each group's registers at SS, the partition pins against their targets at SS and FF, the port registers as
# sign-off measures them (midway between early and late, from the mean of all registers of clk), the slew at
# the register clock pins and the hold buffers in the database, counted by name.
proc corner_latency {pin side corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  dict for {key seconds} [::clock_arrival::edges $vertex rise $side] {
    lassign $key clock at
    if {$at eq $corner} {
      return [expr {$seconds * 1e12}]
    }
  }
  return ""
}

proc midway_latency {pin corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    if {[dict exists $corners $corner]} {
      return [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  return ""
}

proc report_clock_plan {file} {
  set block [ord::get_db_block]
  set means [report_clock_groups $file]
  set handle [open $file a]

  puts $handle "\nREGISTERS AT SS (late arrival, ps)"
  puts $handle [format "%-6s %10s %9s %9s %9s %9s" group registers earliest latest spread mean]
  set registers {}
  set group_pins {}
  for {set k 0} {$k < 4} {incr k} {
    lassign [clock_sinks [group_mux $k]] pins partitions
    set arrivals [lmap pin $pins {pin_arrival $pin late}]
    set early [tcl::mathfunc::min {*}$arrivals]
    set late [tcl::mathfunc::max {*}$arrivals]
    puts $handle [format "%-6d %10d %9.1f %9.1f %9.1f %9.1f" $k [llength $pins] $early $late \
      [expr {$late - $early}] [dict get $means $k]]
    dict set group_pins $k $partitions
    lappend registers {*}$pins
  }
  set low [tcl::mathfunc::min {*}[dict values $means]]
  set high [tcl::mathfunc::max {*}[dict values $means]]
  puts $handle [format "group means %.1f to %.1f ps, %.1f ps apart" $low $high [expr {$high - $low}]]

  puts $handle "\nPARTITION PINS (late arrival plus insertion delay, against the group mean, ps)"
  puts $handle [format "%-14s %6s %9s %9s %8s %9s %9s %8s" pin group "ss pin" "ss target" offset "ff pin" \
    "ff target" offset]
  set insertion [dict create ss [partition_insertion ss] ff [partition_insertion ff]]
  dict for {k partitions} $group_pins {
    set ff_sum 0.0
    foreach pin [lindex [clock_sinks [group_mux $k]] 0] {
      set ff_sum [expr {$ff_sum + [corner_latency $pin max ff]}]
    }
    set ff_mean [expr {$ff_sum / [llength [lindex [clock_sinks [group_mux $k]] 0]]}]
    foreach pin $partitions {
      set ss_pin [corner_latency $pin max ss]
      set ff_pin [corner_latency $pin max ff]
      set ss_target [expr {[dict get $means $k] - [dict get $insertion ss]}]
      set ff_target [expr {$ff_mean - [dict get $insertion ff]}]
      puts $handle [format "%-14s %6d %9.1f %9.1f %+8.1f %9.1f %9.1f %+8.1f" $pin $k $ss_pin $ss_target \
        [expr {$ss_pin - $ss_target}] $ff_pin $ff_target [expr {$ff_pin - $ff_target}]]
    }
  }

  # Port registers are those on timed paths from the mesh and memory inputs and to their outputs.
  set on_clk {}
  foreach pin $registers {
    dict set on_clk [string map {\\ {}} [file dirname $pin]] $pin
  }
  set port_registers {}
  set inputs [get_ports -filter "direction == input" {mesh_* mem_*}]
  set outputs [get_ports -filter "direction == output" {mesh_* mem_*}]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    set name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
    if {[dict exists $on_clk $name]} {
      dict set port_registers [dict get $on_clk $name] 1
    }
  }
  puts $handle "\nPORT REGISTERS (midway arrival, from the mean of all [llength $registers] registers of clk, ps)"
  puts $handle [format "%-6s %9s %9s %9s %8s %8s  %s" corner mean farthest offset "over 35" "over 62" register]
  foreach corner {ss ff} {
    set latency {}
    set sum 0.0
    foreach pin $registers {
      set value [midway_latency $pin $corner]
      dict set latency $pin $value
      set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / [llength $registers]}]
    set worst 0.0
    set worst_pin ""
    set over_target 0
    set over_limit 0
    foreach pin [dict keys $port_registers] {
      set offset [expr {abs([dict get $latency $pin] - $mean)}]
      if {$offset > $worst} {
        set worst $offset
        set worst_pin $pin
      }
      incr over_target [expr {$offset > 35.0}]
      incr over_limit [expr {$offset > 62.5}]
    }
    puts $handle [format "%-6s %9.1f %9.1f %9.1f %8d %8d  %s of %d" $corner $mean [dict get $latency $worst_pin] \
      $worst $over_target $over_limit $worst_pin [dict size $port_registers]]
  }

  set slew 0.0
  set slew_pin ""
  set over 0
  foreach pin $registers {
    set value [get_property [get_pins $pin] slew_max]
    incr over [expr {$value > 45.0}]
    if {$value > $slew} {
      set slew $value
      set slew_pin $pin
    }
  }
  puts $handle [format "\nREGISTER CLOCK PIN SLEW\nlargest %.1f ps at SS, %s, %d pins over 45 ps" $slew $slew_pin $over]

  set hold 0
  foreach inst [$block getInsts] {
    incr hold [regexp {^hold[0-9]+$} [$inst getName]]
  }
  puts $handle "\nHOLD BUFFERS\n$hold instances named hold*"
  close $handle
  puts [exec cat $file]
}

# The report keeps the trial route's parasitics, with placement estimates for the nets that repair and
# legalization changed.
report_clock_plan $build/7_clock_tree.clock.txt
report_stage 7_clock_tree
report_hold 7_clock_tree
finish_stage 7_clock_tree
