# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# STANDARD-CELL GRID
# Rails on M1 are doubled on M2 as in the kit's own grid, so that the stacked vias to M5 land on a full rail.
# The M6 straps are the block pins: the top level drops onto them from M7.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRIDS
# The macros bring VDD and VSS out as M4 bars 0.096 um wide across their width (a tag macro has eight of each,
# 0.768 um apart), and static IR analysis draws a macro's current from the midpoint of each bar, which is the
# macro's centre line. Each macro master gets a grid of its own, whose M5 straps keep the core's 5.4 um pitch but
# put one VDD and VSS pair astride that centre line. The straps are 0.6 um wide: with the 0.12 um straps of the
# first build, the one via that each bar met at the centre line and the few between the strap and the M6 straps
# carried a tag macro's whole current, and the drop there was 1.73% (doc/floorplan_subbank.rst, Power grid).
# Over a macro these straps take the place of the core's.
set macro_strap_width 0.6
set macro_strap_spacing 0.12
foreach master $macro_names {
  set width [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getWidth]]
  define_pdn_grid -name macro_$master -macro -cells $master -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
  add_pdn_stripe -grid macro_$master -layer M5 -width $macro_strap_width -spacing $macro_strap_spacing -pitch 5.4 \
    -offset [expr {fmod($width / 2.0 - ($macro_strap_width + $macro_strap_spacing) / 2.0 + 5.4, 5.4)}]
  add_pdn_connect -grid macro_$master -layers {M4 M5}
  add_pdn_connect -grid macro_$master -layers {M5 M6}
}

pdngen
