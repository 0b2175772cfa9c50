source [file dirname [info script]]/../../flow/common/open.tcl
source [file dirname [info script]]/../liberty/icg_open.tcl

set build $::env(BUILD_DIR)
set views $build/views
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set_thread_count $::env(THREADS)

# One corner and one mode a session, as for the flow's own views of the partition.
read_kit [list $corner]
read_db $build/7_final.odb
read_spef $views/llc_subbank_$corner.spef

# TIMING VIEW
# timing_view keeps the driving cell out of the SDC, which write_timing_model would add to every arc.
set ::clock_tree_built 1
set ::timing_view 1
read_mode $::env(SDC_FILE) $mode
write_timing_model -library_name llc_subbank_${mode}_$corner -cell_name llc_subbank $views/llc_subbank_${mode}_$corner.lib
