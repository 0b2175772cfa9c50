source [file dirname [info script]]/../common/open.tcl

set build $::env(BUILD_DIR)
set mode $::env(VIEW_MODE)
set_thread_count 4
read_kit {ss}
read_db $build/7_final.odb

# One mode a session, so that no case analysis of another mode stays behind.
set ::clock_tree_built 1
read_mode $::env(SDC_FILE) $mode
write_sdc -no_timestamp $::env(VIEWS_DIR)/llc_subbank_$mode.sdc
