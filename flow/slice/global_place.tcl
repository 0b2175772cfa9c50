source [file dirname [info script]]/setup.tcl

open_stage $build/4_pdn.odb
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# PLACEMENT
global_placement -timing_driven -density $PLACE_DENSITY

# SCAN CHAINS
# Four placement-ordered chains, one per clock group, ahead of the partitions' chains.
set scan_map_file $build/scan_chains.tsv
source [file dirname [info script]]/scan_chains.tcl

# REPAIR
estimate_parasitics -placement
report_stage 5_global_place_before_repair

# PORT BUFFERS
# Every port that switches gets a buffer of its own at the die edge. buffer_ports leaves out the clocks and the
# inputs that case analysis holds, so hclk and test_mode get theirs from insert_buffer. clk and test_clk get the
# root buffers of their trees.
buffer_ports -inputs -outputs -buffer_cell $PORT_BUFFER
insert_buffer -buffer_cell $PORT_BUFFER -net [get_nets hclk] -buffer_name hclk_port -net_name hclk_buffered
insert_buffer -buffer_cell $PORT_BUFFER -net [get_nets test_mode] -buffer_name test_mode_port \
  -net_name test_mode_buffered

# buffer_ports passes over outputs that case analysis holds constant, which leaves scan_out driven straight by the
# AND gate that holds it at 0 outside shift. Each gets its buffer by hand, placed at its pin.
foreach k {0 1 2 3} {
  set bterm [$block findBTerm "scan_out\[$k\]"]
  set old [$bterm getNet]
  set new [odb::dbNet_create $block scan_out_port_${k}_net]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $PORT_BUFFER] scan_out_port_$k]
  $bterm connect $new
  [$inst findITerm A] connect $old
  [$inst findITerm Y] connect $new
  set box [$bterm getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
}

# TIE CELLS
# Synthesis gives each constant one tie cell, and the 64 constant bits of mem_req_data hung on one TIELO with
# their port buffers (0.64 ns of slew at SS). Each load gets a tie cell of its own beside it.
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_R/H
global_connect

# Case analysis holds test_mode, and with it the scan enable gate's output, so repair would leave every SE pin
# of the chains on one net. The nets are repaired with the case analysis lifted.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $SETUP_MARGIN
estimate_parasitics -placement
report_stage 5_global_place

finish_stage 5_global_place
