source [file dirname [info script]]/../common/open.tcl

set build $::env(BUILD_DIR)
set_thread_count 4
read_kit {ss}
read_verilog $build/1_synth.v
link_design $::env(LEVEL)
set_dont_use $dont_use_cells
read_mode $::env(SDC_FILE) func

# OUTLINE
# 150 x 144 um, the outline of the specification's 53% utilization (doc/floorplan_subbank.rst, Outline).
set die_width 150.0
set die_height 144.0
set core_inset 1.08
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

proc macros_of {master} {
  set names {}
  foreach inst [macro_insts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc macro_width {master} {
  return [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getWidth]]
}

proc macro_height {master} {
  return [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getHeight]]
}

# Highest origin at or below y that puts the master's M4 pins on the M4 tracks in this orientation.
proc on_track_below {y master orient} {
  set tracks [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set master [[ord::get_db] findMaster $master]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} break
  }
  set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set offset [expr {([$shape yMin] + [$shape yMax]) / 2}]
  if {$orient in {MX R180}} {
    set offset [expr {[$master getHeight] - $offset}]
  }
  set position [expr {[ord::microns_to_dbu $y] + $offset - $origin}]
  return [ord::dbu_to_microns [expr {$position / $step * $step + $origin - $offset}]]
}

# DATA MACROS
# Pins of every fakeram are on its west edge (R0). R180 faces them east and MX west, and both put the
# address pins at the bottom, nearest the tag compare. The inner pair stands 20 um apart. With the two abutting,
# the return and writeback buses from the logic columns met the walk logic below them and global route overflowed
# there by over 1,000 tracks; the gap lets the walk logic spread upwards.
set data [macros_of fakeram_256x128]
set data_width [macro_width fakeram_256x128]
set data_y [on_track_below [expr {$core_y1 - [macro_height fakeram_256x128]}] fakeram_256x128 MX]
set center_gap 20.0
set column_width [expr {($core_x1 - $core_x0 - 4 * $data_width - $center_gap) / 2}]

place_macro -macro_name [lindex $data 0] -orientation R180 -location [list $core_x0 $data_y]
place_macro -macro_name [lindex $data 1] -orientation MX -location [list [expr {$core_x0 + $data_width + $column_width}] $data_y]
place_macro -macro_name [lindex $data 2] -orientation R180 -location [list [expr {$core_x0 + 2 * $data_width + $column_width + $center_gap}] $data_y]
place_macro -macro_name [lindex $data 3] -orientation MX -location [list [expr {$core_x1 - $data_width}] $data_y]

# TAG AND META MACROS
# Ways 0 and 1 stand west of the walk logic and ways 2 and 3 east of it, all pins facing the walk column.
# Each meta pair stands inside the column, 10 um in from its tags, so that no x position is blocked on M2 to M4
# over the whole height between the band and the data macros. East-west wires below the data macros then pass
# above the tags and below the metas, and change height in the 10 um between them. The column is 69.2 um wide,
# the centre gap and 24.6 um to each side of it.
set tag [macros_of fakeram7_64x28]
set meta [macros_of fakeram7_64x21]
set tag_width [macro_width fakeram7_64x28]
set tag_height [macro_height fakeram7_64x28]
set meta_width [macro_width fakeram7_64x21]
set meta_height [macro_height fakeram7_64x21]
set walk_width 69.2
set meta_offset 10.0
set walk_x0 [expr {($core_x0 + $core_x1 - $walk_width) / 2}]
set walk_x1 [expr {$walk_x0 + $walk_width}]

# The stacks start just above the boundary band and the metas end 2.2 um below the data macros. The upper tag of
# each pair stands about 1 um above the lower one, on the M4 tracks: abutting, the wire to its lowest pin came within
# M4 spacing of the lower tag's top edge (two routing markers that rerouting did not remove).
set stack_y 8.1
set meta_y [expr {$stack_y + 2 * $tag_height}]
set upper_tag_y [on_track_below [expr {$stack_y + $tag_height + 1.1}] fakeram7_64x28 MY]

place_macro -macro_name [lindex $tag 0] -orientation MY -location [list [expr {$walk_x0 - $tag_width}] $stack_y]
place_macro -macro_name [lindex $tag 1] -orientation MY -location [list [expr {$walk_x0 - $tag_width}] $upper_tag_y]
place_macro -macro_name [lindex $meta 0] -orientation MY -location [list [expr {$walk_x0 + $meta_offset}] $meta_y]
place_macro -macro_name [lindex $meta 1] -orientation MY -location [list [expr {$walk_x0 + $meta_offset}] [expr {$meta_y + $meta_height}]]

place_macro -macro_name [lindex $tag 2] -orientation R0 -location [list $walk_x1 $stack_y]
place_macro -macro_name [lindex $tag 3] -orientation R0 -location [list $walk_x1 $upper_tag_y]
place_macro -macro_name [lindex $meta 2] -orientation R0 -location [list [expr {$walk_x1 - $meta_offset - $meta_width}] $meta_y]
place_macro -macro_name [lindex $meta 3] -orientation R0 -location [list [expr {$walk_x1 - $meta_offset - $meta_width}] [expr {$meta_y + $meta_height}]]

check_macros

# ROWS AND TAPS
# The halo leaves 2 um of the rows free around each macro for the pin escapes. Taps are 25 um apart as the kit's
# own script places them, inside the 30 um rule.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance 25 -halo_width_x 2 -halo_width_y 2

# POWER GRID
source [file dirname [info script]]/pdn.tcl

# PINS
source [file dirname [info script]]/pins.tcl

# TIES
repair_tie_fanout -separation 2 $tie_low_master/L
global_connect

# BOUNDARY REGISTERS
# Each port's register, the buffer or inverter beside it and the tie on its SI are fenced into a band along the pins.
# The long wires then fall in internal paths, which have the whole period, and not in the 400 ps that the
# partition keeps of a port path. Ports that reach more than two registers (clk, rst_n, scan_en) are left out.
proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [string match {[BI][UN][FV]*} [[$inst getMaster] getName]]
}

proc boundary_stage {bterm} {
  set stage {}
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend stage $inst
      } elseif {[$iterm isInputSignal] && [is_repeater $inst]} {
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
          if {[is_scan_flop [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
            lappend stage $inst [$load getInst]
          }
        }
      }
    }
  } elseif {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[is_scan_flop $driver]} {
      lappend stage $driver
    } elseif {[is_repeater $driver]} {
      set source [[[$driver findITerm A] getNet] getFirstOutput]
      if {$source ne "NULL" && [is_scan_flop [$source getInst]]} {
        lappend stage $driver [$source getInst]
      }
    }
  }
  return [lsort -unique $stage]
}

set band_rows 22
set site [[lindex [$block getRows] 0] getSite]
set band_top [expr {[$core yMin] + $band_rows * [$site getHeight]}]
set band [odb::dbRegion_create $block boundary_registers]
$band setRegionType EXCLUSIVE
odb::dbBox_create $band [$core xMin] [$core yMin] [$core xMax] $band_top
set group [odb::dbGroup_create $band boundary_registers]

set members {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
  set stage [boundary_stage $bterm]
  set flop_count 0
  foreach inst $stage {
    incr flop_count [is_scan_flop $inst]
  }
  if {$flop_count > 2} continue
  foreach inst $stage {
    lappend members $inst
    if {[is_scan_flop $inst]} {
      set tie [[[$inst findITerm SI] getNet] getFirstOutput]
      if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
        lappend members [$tie getInst]
      }
    }
  }
}
# The members join in the order of their names. Sorted as object handles, whose text follows memory addresses, the
# group's order changed from run to run, and global placement with it.
set band_members [dict create]
foreach inst $members {
  dict set band_members [$inst getName] $inst
}
foreach name [lsort [dict keys $band_members]] {
  $group addInst [dict get $band_members $name]
}
puts "boundary band: [dict size $band_members] instances"

write_db $build/2_floorplan.odb
report_cell_mix $build/2_floorplan.cells.txt
