source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/view_model.tcl

set build $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count 6

# One corner a session, because with several loaded every view takes the slow corner's clock-to-output.
read_kit [list $corner]
read_db $build/7_final.odb

# PARASITICS
# ASAP7 has one set of extraction rules, so the SPEF of every corner has the same wires.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/llc_subbank_$corner.spef

# TIMING VIEW
# The model with its input checks from view_checks.py (view_model.tcl).
read_view_constraints $::env(SDC_FILE) func $views/llc_subbank_$corner.spef
write_partition_view llc_subbank_$corner $views $corner

# ABSTRACT AND NETLIST
# Both are the same at every corner and are written with the slow one.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/llc_subbank.lef
  write_verilog -remove_cells {TAPCELL* FILLER*} $views/llc_subbank.v
}
