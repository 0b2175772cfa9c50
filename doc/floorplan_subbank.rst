Sub-bank floorplan
==================

The ``llc_subbank`` partition is 150 x 144 um. Its data arrays stand along the north edge, which is the outer edge of the north row, and its pins lie on the south edge, which faces the spine. The south row of the slice places the same layout mirrored MX, so the order of the pins along the spine is the same in both rows.

.. image:: ../runs/llc_subbank_place.png
   :width: 480

The picture is the placed partition from ``make subbank-image``, with macros in dark blue, flops in orange, other logic in light blue, buffers in green and clock gates in red. The pins make the red line along the south edge, and the port registers the orange band above it.

Outline and rows
----------------

The outline is the specification's 53% utilization: 4,905 um2 of synthesized cells and 6,216 um2 of macros need a core of 20,983 um2, which is a partition of 150 x 144 um with the core inset. The width stays 150 um, so the slice's columns and the pin order hold, and the height grew from the first build's 130 um. At 130 um the routed partition reached 63.8%, and the ECO's incremental global route met congestion beside the boundary band, where the new slew buffers' nets took detours of up to 40 fF (runs/llc_subbank_route.rst). The 14 um go between the meta stacks and the data macros, where the east-west buses pass.

The core is inset from the die by 1.08 um on every side, which is four rows of 0.27 um and twenty sites of 0.054 um. It runs from (1.080, 1.080) to (148.878, 142.830), 147.80 x 141.75 um, or 20,950 um2 in 525 rows.

Rows are cut 2 um around every macro, which leaves room for the pin escapes and for the hold buffers that the fakeram inputs will need. Taps (``TAPCELL_ASAP7_75t_R``) are 25 um apart in every row, and the same cell closes each row end. The macros are placed so that no row segment beside a macro is shorter than 14 um, because tap insertion leaves such a segment without a tap:

- the outer data macros are flush with the west and east core edges, and the inner pair stand 20 um apart,
- the tag stacks leave 24.7 um of row to the core edge, and the meta pairs 38.2 um between them,
- the top of the meta stacks is 16.2 um below the data macros, which leaves rows for the logic that the buses meet there.

Macros
------

Every fakeram has its pins on the west edge of its R0 view, on M4. We turn each macro so that its pin edge faces the logic that uses it, and flip the data macros in Y so that their address, enable and clock pins come to the bottom, nearest the tag compare.

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - orientation
     - lower left (um)
     - pins face
   * - ``u_data_ram_0.u_macro``
     - ``fakeram_256x128``
     - R180
     - (1.080, 44.760)
     - east, column 1
   * - ``u_data_ram_1.u_macro``
     - ``fakeram_256x128``
     - MX
     - (48.259, 44.760)
     - west, column 1
   * - ``u_data_ram_2.u_macro``
     - ``fakeram_256x128``
     - R180
     - (84.979, 44.760)
     - east, column 2
   * - ``u_data_ram_3.u_macro``
     - ``fakeram_256x128``
     - MX
     - (132.158, 44.760)
     - west, column 2
   * - ``u_tag_ram_0.u_macro``, ``u_tag_ram_1.u_macro``
     - ``fakeram7_64x28``
     - MY
     - (25.749, 8.112), (25.749, 14.112)
     - east, walk column
   * - ``u_meta_ram_0.u_macro``, ``u_meta_ram_1.u_macro``
     - ``fakeram7_64x21``
     - MY
     - (50.379, 20.112), (50.379, 31.344)
     - east, walk column
   * - ``u_tag_ram_2.u_macro``, ``u_tag_ram_3.u_macro``
     - ``fakeram7_64x28``
     - R0
     - (109.579, 8.112), (109.579, 14.112)
     - west, walk column
   * - ``u_meta_ram_2.u_macro``, ``u_meta_ram_3.u_macro``
     - ``fakeram7_64x21``
     - R0
     - (94.069, 20.112), (94.069, 31.344)
     - west, walk column

The data macros form two facing pairs. Each pair shares a logic column of 30.46 um, which is the core width less the four macros and a centre gap of 20 um, halved. The line buffers, the read registers and the data macros' write and read buses sit in these columns.

The walk column is 69.2 um wide and centred on the partition, under the centre gap. The tag macros of ways 0 and 1 stand stacked on its west side and those of ways 2 and 3 on its east side, with their pins facing into it. The upper tag of each stack stands about 1 um above the lower one, on the M4 tracks: abutting, the wire to its lowest pin came within M4 spacing of the lower macro's top edge. Each pair of meta macros stands inside the column, 10 um in from its tags and above them, so that every x position between the band and the data macros is open on M2 to M4 at some height. The walk loop (tag output, inverse and forward hash, tag address) and the lookup compare stay inside that column, and the data address runs from there to the bottom of both logic columns.

Macro origins are set by ``place_macro`` and then checked: each macro must be fixed, inside the core, on the manufacturing grid, apart from the others, and have every signal pin centred on an M4 track. A data macro flush with the core top would put its pins off the M4 tracks, so it stands 0.030 um lower.

Boundary band
-------------

Every port is registered inside the partition, and a port path keeps only 0.4 ns of the period there. We therefore fence each port's register into the bottom 22 rows of the core (5.94 um, 878 um2) as an exclusive region across the full width, together with the inverter or buffer between it and its pin and the tie that holds its SI low. Ports that reach more than two registers (``clk``, ``rst_n`` and ``scan_en``) are left out.

- The band holds 2,578 instances: 968 registers of 0.36 um2 each, about 640 repeaters and the ties, some 430 um2 in all, so it is half full and leaves room for the taps and for legalisation.
- Its top is at y = 7.02 um. The halo of the tag stacks reaches down to y = 6.1 um, so the stacks take the top three rows of the band over 37 um of its width, about 34 um2.
- Repair and hold buffers join no region, so they are placed just above the band.

The run notes give the figures that led to the band. In short, output registers stand on average 11 um from their pins instead of 53 um, and the long wires from the data macros move into internal paths, which have the whole period.

Pins
----

All 986 signal pins are on M5 at the south edge, 0.024 um wide and 0.2 um long. We skip the M5 tracks within one pitch of a supply strap, so that every pin leaves the edge on its own track, and spread the pins evenly over the 2,807 tracks left, 2.85 tracks (0.137 um) apart on average and never closer than two.

The order comes from ``flow/subbank/pin_order.txt``, west to east, with buses least significant bit first. It follows the spine: the request and write port come from the intake at the west end, the return goes west to the crossbar, the writeback goes east along its chain, and snoops and misses leave last. The floorplan stage writes the position of every pin to ``build/llc_subbank/pins.csv`` for the top level.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - pins
     - x (um)
   * - request
     - ``req_*``, ``req_credit``, ``wdat_credit``
     - 47
     - 2.1 to 8.8
   * - write port
     - ``wr_*``
     - 262
     - 8.9 to 47.4
   * - clock, reset and test
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 11
     - 47.6 to 49.0
   * - status
     - ``ts_now``, ``scale``, ``init_done``, ``ev_*``
     - 30
     - 49.1 to 53.5
   * - return
     - ``ret_*``
     - 299
     - 53.6 to 97.6
   * - writeback
     - ``wb_*``
     - 258
     - 97.7 to 135.7
   * - snoop
     - ``snp_*``
     - 44
     - 135.9 to 142.5
   * - miss
     - ``miss_*``
     - 35
     - 142.7 to 147.8

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on every row boundary
     - 0.018
     - 0.54 per net
   * - M5
     - vertical straps, VDD and VSS 0.072 apart
     - 0.12
     - 5.4
   * - M5 over macros
     - one VDD and VSS pair astride each 5.4 um step from the macro's centre line, 0.12 apart
     - 0.6
     - 5.4
   * - M6
     - horizontal straps, also the block's supply pins
     - 0.288
     - 5.4

The rails on M1 are doubled on M2, as in the kit's own grid, so that the stacked vias up to M5 land on a full rail. The top level joins the partition by vias from its M7 onto the M6 straps. Routing stays on M1 to M6.

The partition's share of the static drop is 0.8% of the supply, 5.6 mV at 0.7 V. Because the whole M6 grid is the feed, the drop is in the rails, the M5 straps and the vias below M6. For the standard cells it is small:

- At the plan's peak of about 50 mW (18.4 mW of macros at one access a clock, the rest logic) the partition draws about 71 mA, or 1 uA per um of row over its 78,000 um of rail.
- A rail fed every 5.4 um by its own strap drops j L^2 / 8 r = 1 uA/um x (5.4 um)^2 / 8 x 0.07 ohm/um, about 0.3 uV.
- An M5 strap collects 20 rails between two M6 straps, 20 uA per um, and drops about as little again.

The macros set the grid. They bring VDD and VSS out as M4 bars 0.096 um wide across their width, eight of each on a tag macro (``fakeram7_64x28``, 14.63 x 6.0 um), and the sign-off IR check draws a macro's current from the midpoint of each bar, which is the macro's centre line. Each macro master therefore has a grid of its own (``flow/subbank/pdn.tcl``) whose M5 straps keep the 5.4 um pitch but put a VDD and VSS pair astride the centre line. Over a macro these straps take the place of the core's. A tag macro at the specification's 0.8 mW draws about 1.2 mA, or 0.15 mA a bar, and the check counts 11.8 ohm for every V4 and V5 cut:

.. list-table::
   :header-rows: 1

   * - M5 strap over a macro
     - V4 cuts where a strap crosses a bar
     - V5 cuts where a strap crosses an M6 strap
     - M5 resistance (ohm/um)
     - drop at ``u_tag_ram_2``, VDD / VSS
   * - 0.12 um
     - 2
     - 2
     - 3.9
     - 12.1 / 8.7 mV (1.73% / 1.24%)
   * - 0.6 um
     - 10
     - 10
     - 0.77
     - 3.3 / 3.6 mV (0.48% / 0.51%)

With 0.12 um straps the macro's whole current climbs to M6 through the two cuts at the one M6 strap over the centre pair, about 6 ohm, so that crossing alone costs about 6 mV, and the 0.12 um strap adds a few more on its way there. At 0.6 um the same crossing has ten cuts, and the strap a fifth of the resistance. The M6 pitch of 5.4 um is below the tag macros' 6 um height, so every macro has at least one VDD and one VSS M6 strap across it. The first row is the partition's sign-off run on the first build. The second is the same check's power-grid analysis on that routed database with only its supply grid rebuilt at 0.6 um, which rests on the macros' typical-only views and the specification's macro power and is an estimate. The 0.6 um straps take 1.3 um of M5 per pair over each macro. The straps take about 6% of the M5 tracks and 13% of the M6 tracks in the core. The signed figure is the sign-off IR check on the routed partition, at the workload's power.

Area
----

.. list-table::
   :header-rows: 1

   * - item
     - plan (um2)
     - routed (um2)
   * - macros
     - 6,216
     - 6,216
   * - standard cells
     - about 4,000
     - 5,569
   * - taps and row ends
     - none
     - 106
   * - utilisation of the core
     - 53%
     - 56.8%

The plan's 53% counted macros and about 4,000 um2 of cells. Synthesis of the current RTL gives 4,905 um2, which at 53% needs the 20,950 um2 core of the 150 x 144 um outline. The clock tree, hold buffers and repair took the cells to 5,569 um2 in the routed partition, 56.8% of the core (runs/llc_subbank_route.rst, Rebuild at 150 x 144 um). The first build at 150 x 130 um reached 63.8%.
