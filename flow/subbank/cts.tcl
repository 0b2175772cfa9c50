source [file dirname [info script]]/../common/open.tcl

set build $::env(BUILD_DIR)
set_thread_count 6
read_kit {ss ff}
read_db $build/4_scan.odb
set_dont_use $dont_use_cells
read_mode $::env(SDC_FILE) func
# Signal wires at 1.2 times the kit's capacitance estimate, the ratio of extracted to estimated capacitance
# measured on the routed partition (runs/llc_subbank_route.rst).
set_flow_rc 1.2
set_routing_layers -signal M2-M6 -clock M4-M6

# MACRO CLOCK PINS
# Left on clk, the macros would get a tree of their own that reaches them well before the flops, and every macro
# input would then need hold buffers. They come off clk for the tree and join the register tree afterwards.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach inst [macro_insts] {
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] ne $clock_net} {
    error "[$inst getName]/clk is not on clk"
  }
  $iterm disconnect
  lappend macro_clocks $iterm
}

# CLOCK TREE
# Leaf clusters of at most 16 registers within 24 um. The automatic choice of the first build (20 registers within
# 50 um) left leaf nets of 16.7 fF to registers 36 um away, with clock pin slew up to 92.5 ps at TT against 60 ps.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 24
repair_clock_nets

# REGISTERS ON TRUNKS
# The tree builder hangs a register now and then straight on a trunk net beside its leaf buffers: one in each of two
# halves of the write buffer, in every build so far. The trunk's wire out to it slows the slew at its leaf buffers'
# inputs (145 to 191 ps at FF), and its clock pin broke the slew limit after routing. The clock pin ECO used to move
# it to a leaf after hold was repaired; the trunk then ran fast again and its leaves' registers were clocked up to
# 59 ps earlier, which left hold at -27.2 ps at FF in one build (runs/llc_subbank_route.rst, Trunk registers and
# the clock pin ECO). Each such register moves here to the nearest leaf buffer on its net, so that scan ordering
# and every repair see the tree as it stays.
source [file dirname [info script]]/clock_leaves.tcl
set trunk_pins [trunk_register_pins $block]
foreach iterm $trunk_pins {
  move_to_leaf $iterm "clock tree"
}
puts "clock tree: [llength $trunk_pins] registers moved off trunk nets"

# LEAF BUFFERS
# A leaf buffer drives flop clock pins and is reached from clk through buffers alone, so no clock gate stands above it.
# The tree's dummy loads are buffers with no output net.
set leaves {}
set pending [list $clock_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    } elseif {[string match SDF* [[$inst getMaster] getName]] && $net ne $clock_net} {
      set driver [[$net getFirstOutput] getInst]
      dict set leaves [$driver getName] $driver
    }
  }
}
puts "clock tree: [dict size $leaves] ungated leaf buffers"

# MACRO LEAVES
# Each macro gets a buffer of its own, a twin of the nearest leaf buffer on the same parent net, so that it is clocked
# with the flops around it. Its clock pin alone would load a leaf with 25 fF, as much as fifty flops.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach iterm $macro_clocks {
  lassign [centre [$iterm getBBox]] pin_x pin_y
  set nearest {}
  set best_distance {}
  foreach leaf [dict values $leaves] {
    lassign [centre [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best_distance $distance
      set nearest $leaf
    }
  }
  set macro [[$iterm getInst] getName]
  set buffer [odb::dbInst_create $block [$nearest getMaster] "${macro}_clock_leaf"]
  set net [odb::dbNet_create $block "${macro}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s beside %s, %.1f um away" $macro [$nearest getName] [ord::dbu_to_microns $best_distance]]
}

# SCAN ORDER
# Chains stitched by placement alone cross between clock groups whose latencies differ by up to 100 ps, and
# nearly every link then needs hold buffers. They are relinked here leaf by leaf.
set scan_map_file $build/chains.tsv
source [file dirname [info script]]/scan_reorder.tcl

global_connect
detailed_placement

# PORT BUDGETS
# The SDC is read again on the built tree, so that the port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_mode $::env(SDC_FILE) func
set_max_transition 320 [current_design]
check_constrained

# TIMING REPAIR
# Sign-off times hold one corner at a time on extracted wires, and the top adds a few ps across the boundary.
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
# Setup 20 ps beyond sign-off's figure, for the loss to global and detailed routing. Slew is repaired at global
# route, since repair_design in this session after the relinking stopped with signal 11.
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 20

# Hold buffers on an input of a data macro can land on its long write-data path, so setup is repaired once more.
repair_timing -setup -setup_margin 20 -repair_tns 100

# LEGALISATION
source [file dirname [info script]]/band.tcl
join_boundary_band
detailed_placement
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
set timing $build/5_cts.timing.txt
report_worst_slack -max > $timing
report_tns -max >> $timing
report_worst_slack -min >> $timing
report_tns -min >> $timing
foreach scene {ss ff} {
  report_checks -scenes $scene -path_delay min_max -format slack_only >> $timing
}

report_clock_skew > $build/5_cts.clock.txt
report_clock_latency >> $build/5_cts.clock.txt
set paths "-path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1"
report_checks -scenes ss {*}$paths -group_path_count 5 > $build/5_cts.setup.txt
report_checks -scenes ff -path_delay min -format full_clock_expanded -digits 1 -group_path_count 5 > $build/5_cts.hold.txt

write_db $build/5_cts.odb

set slvt_pct [report_cell_mix $build/5_cts.cells.txt]
if {$slvt_pct > $::env(SLVT_MAX_PCT)} {
  error [format "SLVT is %.1f%% of cells after the clock tree, above %s%%" $slvt_pct $::env(SLVT_MAX_PCT)]
}
