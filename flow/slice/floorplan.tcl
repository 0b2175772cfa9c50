source [file dirname [info script]]/setup.tcl

# DESIGN
read_lef $tech_lef
foreach file [cell_lefs $vt_flavours] {
  read_lef $file
}
read_lef $partition_dir/llc_subbank.lef
read_slice_libs
read_verilog $build/1_synth.v
link_design llc_slice
set_dont_use $dont_use_cells
read_flow_sdc

# DIE AND ROWS
set margin $CORE_MARGIN
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $DIE_WIDTH $DIE_HEIGHT] \
  -core_area [list $margin $margin [expr {$DIE_WIDTH - $margin}] [expr {$DIE_HEIGHT - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# PARTITIONS
# Four columns of two, north row u_bank_0..3 upright and south row u_bank_4..7 flipped about x, so that
# both rows put their pins on the spine. Columns and the die edges are spaced by one channel width.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions {}
foreach inst [macro_insts] {
  if {[[$inst getMaster] getName] eq "llc_subbank"} {
    dict set partitions [$inst getName] $inst
  }
}
if {[dict size $partitions] != 8} {
  error "floorplan: [dict size $partitions] llc_subbank instances, 8 expected"
}
set master [[dict get $partitions u_bank_0] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set edge [expr {($DIE_WIDTH - 4 * $width - 3 * $CHANNEL_WIDTH) / 2}]
if {abs($SPINE_BOTTOM - $height - ($DIE_HEIGHT - $SPINE_TOP - $height)) > 0.01} {
  error "floorplan: partitions of $height um do not fit evenly beside the spine"
}

for {set column 0} {$column < 4} {incr column} {
  set x [expr {$edge + $column * ($width + $CHANNEL_WIDTH)}]
  place_macro -macro_name u_bank_$column -location [list $x $SPINE_TOP] -orientation R0
  place_macro -macro_name u_bank_[expr {$column + 4}] -location [list $x [expr {$SPINE_BOTTOM - $height}]] -orientation MX
}
foreach inst [dict values $partitions] {
  $inst setPlacementStatus FIRM
}

# KEEP-OUT
# The chip's sensor network owns this area: no cells, and no wires below M7.
lassign $KEEPOUT x0 y0 x1 y1
create_blockage -region $KEEPOUT
foreach layer $KEEPOUT_LAYERS {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# Rows under the keep-out are split around it, since cut_rows only cuts around instances. The rows within one
# row height of it are split as well: with the keep-out's south edge on a row boundary, the rail on that edge is
# blocked, and a tap below it was left without VSS (PSM-0069).
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round($y0 * $dbu) - $row_height || [$box yMin] >= round($y1 * $dbu) + $row_height} continue
  if {[$box xMax] <= round($x0 * $dbu) || [$box xMin] >= round($x1 * $dbu)} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  set name [$row getName]
  set orient [$row getOrient]
  set west_sites [expr {(round($x0 * $dbu) - $row_x) / $site_width}]
  set east_x [expr {$row_x + int(ceil((round($x1 * $dbu) - $row_x) / double($site_width))) * $site_width}]
  set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
  }
}

# TAPS
# Rows are cut around the partitions and the keep-out before taps go in, so that every short row in a
# channel gets its own taps.
cut_rows -halo_width_x $PARTITION_HALO -halo_width_y $PARTITION_HALO
tapcell -distance $TAP_DISTANCE -tapcell_master $tap_master -endcap_master $tap_master

check_partitions
finish_stage 2_floorplan
