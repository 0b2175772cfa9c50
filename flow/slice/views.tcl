source [file dirname [info script]]/../common/open.tcl

set build $::env(BUILD_DIR)
set views $build/views
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set_thread_count $::env(THREADS)

# The shift constraints count from the phase clocks, which are generated inside the slice. write_timing_model
# keeps only clocks on ports, so a shift view would carry none of the port budgets.
if {$mode eq "shift"} {
  error "views: the slice has no timing view in shift, it is timed from its netlist, SPEF and shift SDC"
}

# One corner and one mode a session. With several corners loaded every view takes the slow corner's
# clock-to-output, and case analysis of another mode would stay behind.
read_db $build/final.odb
define_corners $corner
foreach file [cell_libs [string toupper $corner] $vt_flavours] {
  read_liberty $file
}
read_liberty $::env(PARTITION_DIR)/llc_subbank_$corner.lib

# PARASITICS
# final.spef is the extraction of final.odb. ASAP7 has one set of extraction rules, so it serves every corner.
read_spef $build/final.spef

# TIMING VIEW
# The SDC gives every input a driving cell, and write_timing_model would add the clock ports' driver (25 ps) to
# every arc. It also gives every output 10 fF, which the timer keeps in the wires that it reduces at the first
# delay calculation, so that the model counted it on top of the load that the view's user gives (27 ps on the
# partition's outputs at FF). Both commands are therefore no-ops in this session.
proc ::sta::set_driving_cell {args} {}
proc ::set_driving_cell {args} {}
proc ::sta::set_load {args} {}
proc ::set_load {args} {}

set ::clock_tree_built 1
read_mode $::env(SDC_FILE) $mode
read_mode $::env(SCAN_SDC_FILE) $mode
write_timing_model -library_name llc_slice_${mode}_$corner -cell_name llc_slice $views/llc_slice_${mode}_$corner.lib
