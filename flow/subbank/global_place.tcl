source [file dirname [info script]]/../common/open.tcl

set build $::env(BUILD_DIR)
set_thread_count 4
read_kit {ss ff}
read_db $build/2_floorplan.odb
set_dont_use $dont_use_cells
read_mode $::env(SDC_FILE) func
# Signal wires at 1.2 times the kit's capacitance estimate, the ratio of extracted to estimated capacitance
# measured on the routed partition (runs/llc_subbank_route.rst).
set_flow_rc 1.2
set_routing_layers -signal M2-M6 -clock M4-M6

# ENTRY CHECKS
check_macros
check_supplies floorplan
check_constrained

# GLOBAL PLACEMENT
# The cells fill about 40% of the area that the macros leave. A target density of 0.6 keeps them near their macros
# and pins instead of spreading them evenly, and the routability mode spreads them again where the pin escapes
# of the tag and meta macros crowd the tracks.
global_placement -timing_driven -routability_driven -density 0.60

write_db $build/3_1_gplace.odb
