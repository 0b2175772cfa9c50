source [file dirname [info script]]/../../flow/common/open.tcl
source [file dirname [info script]]/../liberty/icg_open.tcl
source [file dirname [info script]]/../../flow/subbank/view_model.tcl

set build $::env(BUILD_DIR)
set views $build/views
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set_thread_count $::env(THREADS)

# One corner and one mode a session, as for the flow's own views of the partition.
read_kit [list $corner]
read_db $build/7_final.odb

# TIMING VIEW
# The model with its input checks from view_checks.py, as for the flow's own views (flow/subbank/view_model.tcl).
read_view_constraints $::env(SDC_FILE) $mode $views/llc_subbank_$corner.spef
write_partition_view llc_subbank_${mode}_$corner $views $corner
