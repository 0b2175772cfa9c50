source [file dirname [info script]]/../common/open.tcl

set build $::env(BUILD_DIR)
set views $build/early_views
set corner $::env(VIEW_CORNER)
set_thread_count 4

# Views from the database after global route, with estimated wires, so that the top can start before the
# partition is routed. One corner a session, as for the final views.
read_kit [list $corner]
read_db $build/6_1_groute.odb
# Signal wires at 1.2 times the kit's capacitance estimate, the ratio of extracted to estimated capacitance
# measured on the routed partition (runs/llc_subbank_route.rst).
set_flow_rc 1.2
estimate_parasitics -placement

# TIMING VIEW
set ::clock_tree_built 1
set ::timing_view 1
read_mode $::env(SDC_FILE) func
write_timing_model -library_name llc_subbank_$corner -cell_name llc_subbank $views/llc_subbank_$corner.lib

# ABSTRACT
# The outline, pins and blockages are fixed from the floorplan on, so this abstract equals the final one.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/llc_subbank.lef
}
