Slice floorplan
===============

The slice top is 650 x 408 um. The eight ``llc_subbank`` partitions stand in two rows of four with the spine between them, and every partition has its pins on the edge that faces the spine. Mesh traffic enters and leaves at the west edge, memory traffic at the east edge, and the AHB port, clocks, resets and test pins at the middle of the south edge. The spine's cells sit in the 100 um between the rows, in the 10 um channels between partitions and along the die edges.

.. image:: ../runs/llc_slice_place.png
   :width: 100%

The picture shows the placed top: partitions grey, spine cells blue, pins orange and the keep-out red.

Outline
-------

The outline follows the specification's 53% utilization, which gives a partition of 150 x 144 um and a slice of 650 x 408 um. The tile's area budget allows channels of at most 12 um, and we use 10 um for every channel and die edge.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - derivation
   * - die width
     - 650
     - four columns of 150, three channels and two edges of 10
   * - die height
     - 408
     - two rows of 144, the spine of 100 and two edges of 10
   * - spine
     - 100, y 154 to 254
     - set by the wires at the west end, see below
   * - core
     - 1.026 to 648.972 by 1.080 to 406.890
     - die less 1 um, snapped to the 54 nm site and the 270 nm row
   * - partition halo
     - 1
     - rows stop 1 um short of each partition

The partitions are found by their master and placed by column from the die size, partition size and channel width, so that a change of the partition's outline moves them with it. ``place_macro`` moves each partition to the nearest x on the 48 nm M5 grid, so that its spine-edge pins lie on the top's M5 tracks. Flipping about x keeps x, so both rows share the same columns.

.. list-table::
   :header-rows: 1

   * - column
     - x (um)
     - north row, R0, y 254
     - south row, MX, y 10
   * - 0
     - 10.032
     - ``u_bank_0``
     - ``u_bank_4``
   * - 1
     - 170.016
     - ``u_bank_1``
     - ``u_bank_5``
   * - 2
     - 330.000
     - ``u_bank_2``
     - ``u_bank_6``
   * - 3
     - 490.032
     - ``u_bank_3``
     - ``u_bank_7``

The snap leaves channels of 9.984, 9.984 and 10.032 um and die edges of 10.032 (west) and 9.968 um (east), all within the 12 um limit.

Spine and channels
------------------

The spine's buses run east to west, so they use the horizontal layers M4 (48 nm pitch) and M6 (64 nm pitch). M2 is left to the cells.

- At the west end about 1,900 wires leave the spine: the mesh ports, the request bus, both write buses, the column return buses, snoops and miss requests. 100 um gives 2,083 M4 tracks and 1,562 M6 tracks, 3,645 together, so the west end needs about 52% of them.
- The M6 supply straps (a pair every 10.8 um) take about 100 of the M6 tracks, which leaves about 3,540.
- The first global route of the placed top had no overflow. Through the middle of column 0 it used 18% of the M4 and M6 tracks, and 28% and 36% beside the keep-out, below and above it (``runs/llc_slice_first_place.rst``). The spine's height therefore has margin, and we keep it at 100 um until the partition's real pins and the clock tree are in.
- A 10 um channel holds 8 um of rows after the halos. Every row segment gets a tap cell at each end and every 25 um, so no cell is farther than the kit's 30 um from a tap, even in the short rows between partitions.

Keep-out
--------

The chip's sensor network owns a 30 x 30 um square at (470, 189) to (500, 219). It is centred in the spine's height (y 204) and on the channel between columns 2 and 3 (x 485), east of the middle, where only column 3's return bus still runs west.

- 35 um of spine remain above and below it, which gives 729 M4 and 546 M6 tracks on each side, 2,550 together, for about 1,400 wires.
- It is a hard placement blockage with routing obstructions on M1 to M6. The rows that cross it are split around it before the taps go in, so no rail is drawn there.
- The grid stage fails if any supply shape below M7 lies inside it.

Pins
----

Pins are placed by script in the order of their buses, so that a bus leaves the die in bit order. The side pins are spread evenly over the spine's height and alternate between M4 and M6, and each pin is snapped to a track of its layer.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layers
     - count
     - placement
   * - ``mesh_*``
     - west
     - M4, M6
     - 735
     - y 155 to 253, 0.133 um apart, 0.267 um on each layer
   * - ``mem_*``
     - east
     - M4, M6
     - 621
     - y 155 to 253, 0.158 um apart
   * - ``ahb_*``, ``hclk``, ``hresetn``, ``clk``, ``rst_n``, ``test_*``, ``scan_*``
     - south
     - M7
     - 101
     - two M7 tracks (0.128 um) apart, ``clk`` at x 325, the group from x 313.7 to 326.5
   * - partition pins (estimated view)
     - spine edge of each partition
     - M5
     - 986
     - three M5 tracks (0.144 um) apart over 142 um

The south pins lie below the channel between columns 1 and 2 (x 320 to 330). Their wires reach the spine through that channel or over the south row on M7, the only layer on which top signals cross a partition.

Power grid
----------

Bumps lie on a 50 um grid from (25, 25), 13 columns by 8 rows, VDD where column plus row is even and VSS where it is odd, 52 of each. M9 repeats eight times in a bump pitch, so every bump column sees the same straps. A 16 um bump covers two straps of each net, and it feeds the two of its own net: VDD straps 4 um west and 2.25 um east of the bump's centre, VSS straps 0.875 um west and 5.375 um east. Sign-off takes the bumps as the grid's sources, five points along each of the two straps, 3.5 um apart (``scripts/bump_sources.py`` writes the lists). All eight rows lie inside the die, the top one at y 375, 33 um below its edge.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pair pitch (um)
     - where
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on every row
   * - M5
     - vertical
     - 0.12
     - 5.4
     - wherever there are rows, at least one pair in every channel
   * - M6
     - horizontal
     - 0.288
     - 10.8
     - wherever there are rows
   * - M7
     - vertical
     - 0.544
     - 20
     - whole die, two pairs in each pitch, astride each partition's centre line
   * - M8
     - horizontal
     - 2.0
     - 6
     - whole die
   * - M9
     - vertical
     - 2.0
     - 6.25
     - whole die

- The M7 straps land on each partition's M6 supply pins through a macro grid of their own.
- The drop analysis draws a partition's whole current from the midpoints of its M6 pin straps, which all lie on the partition's vertical centre line. With M7 pairs every 21.6 um, the worst partition read 12.6% there. The M7 pitch is now 20 um, an eighth of the partitions' 160 um pitch, so that the same straps cross every partition. Two pairs straddle each centre line, 128 nm apart, with each net's two straps side by side, so that each net's nearest strap is 64 nm from the line.
- M8 and M9 carry no signals, so their straps are as wide (2 um) and as close (1 um between long edges) as the deck allows. With the stock 1.6 um straps at 25 and 50 um, the top's drop was 4.5% on average, most of it in M8 and M9.
- V6 cuts are placed at 78 nm and V8 cuts at 114 nm, wider than pdngen's own, because the sign-off deck wants 45 nm between V6 cuts and 74 nm between V8 cuts.
- The kit gives M8 and M9 no resistance. The flow sets 8.4 and 8.9 mohm per square from the extraction rules, so that the flow's own drop analysis runs. Sign-off and ``make shift-ir`` give M8 and M9 the sheet resistance of M7.
- The M7 straps take about 11% of the M7 tracks.
- The drop limit is 3% per rail at 1.25 times each mode's peak, so 2.4% at the peak itself. The top has 1.6% of it and the partition 0.8%.

Clock tree
----------

``clk`` enters at the middle of the south edge. The four group muxes in ``llc_test`` select ``clk``, or the gated shift phase of their group in shift, and group ``k`` clocks ``u_bank_k``, ``u_bank_(4 + (k + 2) mod 4)`` and the spine flops of group ``k``. In ``func`` and ``capture`` all four groups carry ``clk``. ``hclk`` and ``test_clk`` have trees of their own, and the shift phases ``shift_ph0`` to ``shift_ph3`` use the group trees behind the muxes.

Synthesis maps each group mux to an AO21 gate, with an AND gate that groups 1 to 3 share on the ``clk`` side. The clock stage (``flow/slice/clock_tree.tcl``) builds the tree in this order:

- The muxes are sized up to AO21x2 and moved into a cluster beside the phase gates in the channel below the spine (x 322, y 124), with the gates that drive their other inputs. OpenSTA carries the slew of a side input that case analysis holds into the late slew of the mux output, so a long wire on any mux input slows the whole group.
- The partitions' ``clk`` pins are taken off their group nets, and the tree builder builds one tree for each group and each clock-gated branch below it.
- The delay buffers that the tree builder puts ahead of the muxes are removed, since they balance the groups from the port and the groups are balanced below anyway. Each mux gets a BUFx12f of its own for the wire to its tree.
- Each group's two partitions get a branch of their own from the mux, buffered for length.
- Buffers are added after the early muxes until every group reaches the latest group's mean register arrival at SS, and in front of each partition pin until the pin is that mean less the partition's insertion delay. The insertion delay is taken midway between the min and max clock tree paths of the partition's Liberty ``clk`` pin.

- The partition pins are balanced again on a trial global route, because placement estimates put the long partition branches 20 to 130 ps later than the route does, and hold repair then works on that route.

The tree is estimated with M5 resistance and routed on M4 to M7. Added buffers and their nets never share a name, since a SPEF reader then drops the net's parasitics.

Clock distribution
------------------

``clk`` enters at x 325 on the south edge and reaches every register and partition through the four group muxes of ``llc_test``. Each group's tree clocks two partitions and about a quarter of the spine's flops, and carries the group's shift phase in shift (``doc/test.rst``). This section plans the top's next tree for the 650 x 408 um outline. The stage described under Clock tree is to change as listed at the end.

The figures of the last build are from the rebuild on the partition's early views (``runs/llc_slice_route.rst``, Rebuild on the partition's early views) and its sign-off run (``runs/llc_slice_signoff.rst``, Fourth sign-off run). We read the rebuild's final database with OpenSTA at SS and FF, on the sign-off's parasitics, for the arrivals, clock paths and hold buffers quoted here. Arrivals are late arrivals at SS, as the clock stage reports them, unless they are called midway. Sign-off measures the midway arrival, between early and late, which reads 6 to 7% lower. No flow stage was run for this plan.

Last build
~~~~~~~~~~

The registers arrived at 817 ps on average (758 ps midway). Within one group they spread over 89 to 185 ps from the earliest to the latest, and run 6 of ``runs/llc_slice_clock_tree.rst`` had about 130 ps. One register of group 0 shows where the time went, next to the plan's figure for the same stage:

.. list-table::
   :header-rows: 1

   * - stage
     - ``u_xbar.g_buffer[0].flit_0_here[245]_reg`` (ps)
     - plan (ps)
   * - ``clk`` pin to mux input
     - 132
     - 100
   * - group mux, then balance buffers or register delay ``D``
     - 183
     - 40 + ``D``
   * - group root to the gate level
     - 306
     - 220
   * - gate and leaf
     - 177
     - 90
   * - register
     - 798
     - 450 + ``D``

Most of the spread and much of the latency come from the way the tree builder handles clock gates. It treats every gate as a macro sink and builds a group's gates and its ungated flops as two separate trees from the group root. It clusters the gates up to four at a time over as much as 300 um, hangs a tree of up to three levels below each gate, and pads the shorter branches with delay buffers, up to eight on one path. 8,181 of the 10,598 registers on ``clk`` sit behind one of the 79 functional gates, so neighbours on the die often take different paths. The stage then added up to four balance buffers after the muxes to bring the groups to one mean. Group 0 took four, partly because the AND2 that groups 1 to 3 share on the ``clk`` side, with the two buffers that the builder put after it, made those groups about 80 ps later at their mux outputs.

The ``mem_wb_data`` registers, the latest of the port registers, hung on a BUFx12f that drove 131 um to their leaf buffer, which cost 105 ps in one stage and left 208 ps of slew at the leaf's input.

Delay of a clock wire
~~~~~~~~~~~~~~~~~~~~~

We plan with 0.4 ps per um of buffered wire at SS, 40 ps per 100 um. The kit's M5 figures of 19.3 ohm and 0.172 fF per um, which the flow uses for every clock net before routing, give 0.41 ps/um with BUFx12f repeaters every 115 um, counting 22 ps for the repeater itself, as the delay chains of the rebuild show. M6, at 11.9 ohm per um, gives 0.33 ps/um with repeaters every 145 um. Long routed branches therefore run about 20% faster than the stage's estimate, and the balance on the trial route takes up the difference. The rebuild agrees. The branch to ``u_bank_0`` covered the 378 um from its branch buffer to its first delay buffer in 167 ps (0.44 ps/um), with BUFx12f and BUFx16f repeaters every 105 to 135 um.

Root and muxes
~~~~~~~~~~~~~~

- The phase generator, the phase gates (``g_phase[k].u_phase_gate``) and the group muxes (``g_group[k].u_group_mux``) stand in one cluster at the centre of the spine, (325, 204), in place of the channel at (322, 124). The farthest spine register is then 373 um from the cluster and the farthest partition pin 317 um, against 456 um and 394 um from (322, 124). Of the clock nets, only the three from the pins and the gated phase 0 on its way to ``u_hclk_mux`` then use the 10 um channel, where a cluster at (322, 124) would send four group trunks and eight partition branches 30 um up it into the spine.
- ``clk`` gets a BUFx12f beside its pin and one repeater near y 100, and climbs the channel between columns 1 and 2 (x 320 to 330) on M7, 204 um to the cluster, in about 100 ps. ``test_clk`` climbs beside it to the phase generator.
- Each group mux takes ``clk`` on A1 of its AO21x2, as group 0's does now. Groups 1 to 3 lose the shared AND2, so that ``clk`` passes one gate in every group and the four mux outputs meet at about 140 ps without balance buffers.
- The phase gates and the gates that form the select terms stand beside the muxes, for the side-input slew noted under Clock tree. In the rebuild the phase gates stood 33 um below the muxes, beside ``u_hclk_mux``. The SDC defines ``shift_ph0`` to ``shift_ph3`` on the phase gates' outputs and ``shift_ahb`` on the ``hclk`` mux's output, so the move changes no constraint.
- ``u_hclk_mux`` stays beside the AHB registers at the south end of the channel (x 324, y 92 in the rebuild). The phase term and the select term that it shares with the group muxes are built again beside it, for the same reason, and the gated phase 0 reaches them through a buffer at the cluster. That tree stays as it is, since the ``hclk`` port registers were within 1.7 ps of their mean at sign-off.

Partition branches
~~~~~~~~~~~~~~~~~~

Each partition gets a branch of its own from its group's mux, through a BUFx12f at the cluster and repeaters every 115 um, on M6 along the spine and on M5 to the pin. The branches to ``u_bank_3`` and ``u_bank_7`` pass above and below the keep-out without a detour. The pin positions assume that ``clk`` stays 47.8 um from the partition's west edge, where the early views' abstract has it, and are estimates until the new abstract is written. A pin's arrival is 165 ps at the branch buffer's output plus 0.4 ps per um.

.. list-table::
   :header-rows: 1

   * - partition
     - group
     - ``clk`` pin (um)
     - branch (um)
     - arrival without delay (ps)
     - delay in front of the pin (ps)
   * - ``u_bank_0``
     - 0
     - 57.8, 254
     - 317
     - 292
     - 0
   * - ``u_bank_6``
     - 0
     - 377.8, 154
     - 103
     - 206
     - 86
   * - ``u_bank_1``
     - 1
     - 217.8, 254
     - 157
     - 228
     - 64
   * - ``u_bank_7``
     - 1
     - 537.8, 154
     - 263
     - 270
     - 22
   * - ``u_bank_2``
     - 2
     - 377.8, 254
     - 103
     - 206
     - 86
   * - ``u_bank_4``
     - 2
     - 57.8, 154
     - 317
     - 292
     - 0
   * - ``u_bank_3``
     - 3
     - 537.8, 254
     - 263
     - 270
     - 22
   * - ``u_bank_5``
     - 3
     - 217.8, 154
     - 157
     - 228
     - 64

The pins of column 0 (``u_bank_0`` and ``u_bank_4``) set the arrival of all eight pins at 292 ps (estimate), since the four groups keep one mean. The other pins get delay buffers in front of them, as now, and the trial route balances them again. In the last build the pins were within 17 ps of their targets at global route but 0 to 66 ps late on the sign-off's parasitics, where the register trees came out 101 to 112 ps earlier and the pins only 50 to 102 ps earlier. The ECO therefore measures the pins and the group means again on its extracted parasitics and trims them before its repair. An early pin takes delay buffers, a late one loses some, and a late pin with none to lose makes ``D`` grow alike in all four groups. Pins reached over long repeated wire come later at FF than at SS, and pins behind delay buffers earlier (+15 ps at ``u_bank_0`` and -38 ps at ``u_bank_6`` in the last build), so their offsets at FF are reported as well.

Group trees
~~~~~~~~~~~

A group's registers must be clocked later than its partition pins by the partition's insertion delay ``I``, which is taken, as now, midway between the min and max clock tree paths of the partition's ``clk`` pin at SS. The mean register arrival is therefore ``L = 292 + I``. The partition is being rebuilt, and ``L`` is matched to the insertion that the views of the new build give. Past views read 199 to 326 ps (the previous build's final views, without wire delay), 287 to 463 ps (its early views), 303 to 486 ps (with extracted wires) and 267 to 426 ps (the rebuild's early views), all in ``runs/llc_slice_route.rst``, and we plan for ``I`` of 260 to 400 ps, so ``L`` of 550 to 690 ps. These figures rest on the partition's views, whose SRAMs have typical timing only, and are estimates. Should the partition's final views give another ``I`` than the tree was built on (357.5 ps against 330.9 ps in the last build), ``D`` is trimmed by the difference in all four groups. That moves no pin and no group against another, and an ``I`` outside the planned range changes only ``D``.

The four groups' register trees are built alike, so that they agree without balance buffers:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - extent
     - delay at SS (ps)
   * - root
     - BUFx12f beside the pin, one repeater
     - 204 um up the channel
     - 100
   * - group mux
     - AO21x2
     - cluster at (325, 204)
     - 40
   * - register delay ``D``
     - 3 to 7 BUFx4
     - at the cluster, after the mux
     - 100 to 240 (estimate)
   * - group root and trunk
     - BUFx12f at the root, at each branch point and every 115 um
     - 288 um to each of four column taps
     - 140
   * - column
     - two levels of BUFx12f, fan-out at most 5
     - a band of about 160 x 100 um, at most 65 um a level
     - 80
   * - gate level
     - a clock gate, or a BUFx4 in its place
     - at most four leaves within 30 um
     - 45
   * - leaf
     - BUFx12f
     - at most 20 flops within 20 um
     - 45

- The register delay makes up the difference between ``L`` and the 450 ps of the tree itself. It stands after the mux, so it is common to the group's own spine flops and costs no hold between them, and it delays the group's shift phase as much as ``clk``. It is not common to other groups, nor to the group's partitions, whose branches leave the mux ahead of it. On those paths its 100 to 240 ps is derated like the rest of the tree, which costs 10 to 23 ps of hold at SS.
- The trunk goes 24 um down from the cluster to y 180, 160 um east and west to branch points at x 165 and 485, and 80 um on to taps at x 85, 245, 405 and 565, back at y 204. Every tap is 288 um of wire from the cluster. The east branch point lies 9 um below the keep-out, and the west half makes the same jog so that both halves match. The trunk runs on M6 along the spine and on M5 across it.
- The gate level holds the clock gates and, for ungated flops, a BUFx4 that stands in for a gate, so that all flops pass the same stages below their tap. A functional gate with more than 64 flops is cloned, with the clones sharing its enable and its test enable. The phase gates are never cloned, since the SDC defines each shift phase on the one output of its gate. The 24 gates of the return and write buffers (256 and 293 flops) become about 100, which takes the 79 gates to about 160, and about 40 stand-ins serve the 2,417 ungated flops. Gates are sized up to ICGx4, since an ICGx1 cannot drive four leaf buffers.
- A leaf of 20 flops and 20 um loads its buffer with about 19 fF (9 fF of clock pins and about 59 um of wire). A BUFx8 would give about 45 ps of slew at SS, near the 50 ps at which the ECO buffers a clock pin, so the leaf buffer is a BUFx12f, which the kit's tables put at about 31 ps at SS and 20 ps at TT, against the 60 ps that sign-off allows at TT. The rebuild's leaves held 6.8 flops on average (16 at most) within a median of 10.6 um, and the spread within a leaf stayed below 8 ps. About 700 leaves are expected.
- A gate's clock pin will lead its flops by about 90 ps, the delay of the gate and the leaf, against up to 190 ps in the current tree, and its enable loses that much less setup.

The bands hold these flops in the rebuild, whose columns the new outline keeps:

.. list-table::
   :header-rows: 1

   * - group
     - x 0 to 165
     - x 165 to 325
     - x 325 to 485
     - x 485 to 650
   * - 0
     - 1,257
     - 461
     - 881
     - 2
   * - 1
     - 734
     - 1,193
     - 86
     - 704
   * - 2
     - 1,199
     - 636
     - 833
     - 0
   * - 3
     - 49
     - 724
     - 787
     - 1,052

The busiest band, group 0 west of x 165, needs about 85 leaves behind about 22 gate-level cells, which two column levels of fan-out 5 can reach. The 1,251 port registers of ``clk`` get no branch of their own. The mesh ports' registers lie at x 2 to 291 and the memory ports' at x 319 to 647, and they hang on the taps of their bands like any other flop. The farthest ``mem_wb_data`` register is 129 um from group 3's tap at x 565, 81 um east and 48 um north of it, the whole reach of the two column levels. The bands do not hold 92 registers of the last build that sat in the channel below the spine beside the AHB side, up to 175 um from the nearest tap. 72 of them are group 0's (the ``clk`` side of ``llc_regs`` and the reset synchronizers) and 20 are group 3's (``stale_fills``). Each tap's column tree takes those of its group with a branch of their own, balanced with its other subtrees.

Targets
~~~~~~~

Skews are taken on late arrivals at SS, and the port registers are measured as sign-off measures them, midway, from the mean of all registers of ``clk``.

.. list-table::
   :header-rows: 1

   * - figure
     - last build
     - target
   * - mean register arrival
     - 817 ps, 758 ps midway
     - ``292 + I``, 550 to 690 ps (estimate)
   * - registers of one group, earliest to latest
     - 89 to 185 ps
     - 40 ps
   * - group means
     - 23 ps apart
     - 15 ps apart
   * - partition pins against their group's mean less ``I``
     - within 17 ps at global route, 0 to 66 ps late on the sign-off's parasitics
     - within 15 ps on the trial route and on the ECO's extracted parasitics, at SS
   * - port registers from the mean, at SS, TT and FF
     - 117.1, 102.3 and 91.4 ps, with 227 of 1,251 over 62.5 ps at SS
     - 35 ps at each corner
   * - register clock pin slew
     - 43.7 ps at TT
     - 45 ps at SS
   * - hold buffers after global route
     - 17,057
     - 3,000 (estimate)

The 40 ps within a group is the sum of 5 ps in a leaf (the rebuild's leaves stayed below 8 ps), 10 ps between a gate and a stand-in, 15 ps between the column subtrees of one tap and 10 ps between the four taps of equal length. A register is then within 20 ps of its group's mean and within 35 ps of the mean of all four groups, a little over half the 62.5 ps that sign-off allows. The rest covers the changes from the trial route to extraction and the ECO. This holds if each group's spread is centred on its mean. A port register at the far end of its group can be 55 ps off, which still passes, so the clock stage measures the port registers as sign-off does rather than from these sums.

Hold buffers
~~~~~~~~~~~~

The rebuild's databases hold 10,157 hold buffers after the clock stage, 17,057 after global route and 17,370 in the final layout, counted by instance name. Its logs report fewer (6,898 and 4,942), so the stage is to count them in the database. The run on the corrected partition views reported 9,041 and 5,953 (``runs/llc_slice_route.rst``), about one buffer for every 1.2 flops at the clock stage alone. We traced each hold buffer of the rebuild's final layout to its endpoint:

.. list-table::
   :header-rows: 1

   * - endpoint
     - buffers
     - share
   * - scan input, from the flop before it in a top chain
     - 13,543
     - 78%
   * - register behind an input port (307 ports)
     - 1,441
     - 8%
   * - other functional paths
     - 2,386
     - 14%

The top chains are stitched in placement order before the tree, so neighbours in a chain are neighbours on the die, a median of 1.5 um apart. Of the 10,558 links, 2,146 stay within one leaf and needed 4 buffers. The other 8,412 cross leaves, and 6,266 of them needed buffers, because the clock paths of the two flops parted on average 215 ps above them. A QN to SI link has almost no delay of its own and pays for the spread below the fork and for the derates on it. Of the 7,213 buffers added after the clock stage, 6,293 went to scan inputs that the clock stage had repaired to 10 ps and global route repaired to 20 ps. An input port pays in the same way, since its delay counts from a register near the mean with no common clock path, and each of the 307 took 4.7 buffers on average, with its register 80 to 240 ps after the reference register's early arrival.

The plan cuts these as follows:

- After the tree, each top chain is relinked leaf by leaf, as the partition's chains are. About 700 links then cross leaves, and their flops share the tree down to the gate level, 90 ps above them. The partition needed 0.72 buffers per such link (``runs/llc_subbank_clock_tree.rst``). We allow 1.5, about 1,000 buffers.
- With the port registers within 35 ps of the mean and 130 to 270 ps less latency, an input's register arrives about 95 ps after the reference's early arrival. At that offset the rebuild's inputs needed 1.5 to 2 buffers, about 600 in all.
- Paths within a group see a spread of 40 ps in place of 89 to 185 ps, and we expect a third of their buffers. Paths between groups keep 350 + ``D`` ps of unshared tree, whose derates alone cost 43 to 56 ps at SS. They held 57% of the hold buffers on paths between two top registers in the last build, 854 of them on the 576 inputs from group 1's push register in ``u_intake.g_buffer[0]`` to group 2's entries in ``u_intake.g_buffer[1]``, and we expect two thirds of those. Together that is about 1,250.

That is about 2,850, and the target is 3,000 for the clock and global route stages together, one buffer for every 3.5 flops, with at most 500 added at global route. The count is an estimate, since paths at the partition pins rest on the partition's views.

Changes to the clock stage
~~~~~~~~~~~~~~~~~~~~~~~~~~

These change ``flow/slice/clock_tree.tcl`` and its settings, in the order of the stage:

- ``CLOCK_MUX_LOCATION`` moves to the spine's centre, derived from ``DIE_WIDTH``, ``SPINE_BOTTOM`` and ``SPINE_TOP`` so that it follows the outline. New settings hold the leaf limits (20 flops, 20 um), the gate-level limits (four leaves, 30 um, 64 flops a gate) and the repeater spacing (115 um).
- The muxes of groups 1 to 3 are rebuilt with ``clk`` on A1, and the shared AND2 goes. ``u_hclk_mux`` and its copies of the phase and select terms stay out of the cluster, and the gated phase 0 gets a buffer for its branch to them.
- The stage places the ``clk`` root buffer beside the pin and the repeater in the channel, in the way that global route plans the scan input repeaters. The step that removes the builder's delay buffers ahead of the muxes then finds none and is dropped.
- Before the tree, functional gates over 64 flops are cloned, gates are sized up to ICGx4, and a stand-in BUFx4 is placed for each cluster of ungated flops.
- The stage builds each group's root and trunk at the places above. The builder then builds the column and leaf levels below each tap (``-clk_nets``), with ``-sink_clustering_size 20``, ``-sink_clustering_max_diameter 20`` and ``-sink_clustering_buffer BUFx12f_ASAP7_75t_R``, and clusters the gate level at most four cells within 30 um (``-macro_clustering_size``, ``-macro_clustering_max_diameter``) in place of the 300 um it used. Whether it keeps the stand-in buffers as sinks is to be checked on the first trial.
- Each partition gets a separate branch, in place of one for each mux, with repeaters every 115 um.
- The register delay ``D`` after each mux replaces the balance buffers. It is sized from ``partition_insertion ss`` and the far pins' arrival, and the group means are then trimmed at the taps to ``CLOCK_TOLERANCE_PS``. The stage stops if a group's tree alone is later than its partition pins plus ``I``.
- The balance of the partition pins on the trial route stays as it is.
- After the tree and before repair, each top chain is relinked leaf by leaf and ``scan_chains.tsv`` is written again. Its segments and lockup latches stay.
- Hold is repaired to ``ROUTE_HOLD_MARGIN`` on the trial route, so that global route adds only what its route changes.
- ``report_clock_groups`` adds each group's earliest and latest register, the port registers' largest distance from the mean of all registers at SS and FF, each partition pin's offset at FF, and the count of hold buffers by instance name.
- The ECO stage measures the group means and the partition pins on its extracted parasitics and trims ``D`` and the pin delay buffers to ``CLOCK_TOLERANCE_PS`` before its repair.

Scan enable and port buffers
----------------------------

Case analysis holds ``test_mode`` in every mode, and with it the gated scan enable, so timing repair leaves their nets alone. Without a tree of its own, the scan enable drove all 10,700 SE pins from one cell, with a slew of 77 ns after placement, and that slew reached the group muxes through the gates that form the shift select. Global placement therefore buffers every port, and repairs the scan enable and ``test_mode`` with the case analysis lifted. ``buffer_ports`` leaves out the clocks and the inputs under case analysis, so ``hclk`` and ``test_mode`` get their port buffers from ``insert_buffer``. ``clk`` and ``test_clk`` get the root buffers of their trees.

Scan
----

Top chain ``k`` holds the spine flops of clock group ``k`` in placement order, and the AHB flops lead chain 0 through a lockup latch on their own clock. Each top chain goes in front of lockup latch ``2k`` of its chain in ``llc_test``, behind the partitions of the earlier phases and ahead of those of phase ``k``. Groups are found from the phase gate behind each flop's clock. The phase generator's flops are kept out of the chains and made plain flops again, because in shift they must count.

Since the AHB flops lead chain 0, ``scan_in[0]`` is timed against ``hclk`` in ``func`` and ``capture``, and the other three chain inputs against ``clk``.

Routing
-------

Signals route on M2 to M7 and the clock on M4 to M7. Global routing holds back 50% of M2, 40% of M3 and 30% of the layers above, since the first pass of the detailed router left most of its markers on M2. Over a partition the top may use M7 alone, and the global-route stage stops if any guide below M7 reaches more than 2 um into a partition. Hold is repaired on the global route's own parasitics, written as SPEF, with the changed nets routed again incrementally so that the clock routes stay in place, and setup gets one more pass on the route. ``scan_in[1]`` to ``scan_in[3]`` run about 500 um to ``u_bank_0`` and get planned repeaters. The kit has no antenna rules, so antenna repair finds nothing to do, and it runs only to keep the step in place.

The first detailed route stops after one pass, which routes every net, since the ECO stage (``flow/slice/eco.tcl``) routes the whole top again. The ECO reads the parasitics extracted from that route into each corner and repairs on them:

- Every register clock pin over 50 ps of slew at SS, other than the partitions' pins, gets a buffer of its own beside it. Sign-off holds clock pins to 60 ps at TT, and the tree builder left a few registers and lockup latches on long nets of its upper levels.
- Slew is repaired against 320 ps on every pin. The kit's limit stands on output pins alone, so a long wire's far end went unrepaired. The flow holds every pin to that limit in every stage.
- Setup with a 10 ps margin, then hold with a 10 ps margin, once in ``func`` and once with ``test_mode`` free.
- Cells that repair left alone are locked in legalization. A new global route then takes the whole top, and every signal net is routed again on its guide, since the detailed router reported a million markers against wires left in place.

Synthesis gives each constant one tie cell, and 64 constant bits of ``mem_req_data`` hung on one TIELO with their port buffers. Global placement gives each load a tie cell of its own (``repair_tie_fanout``).

Layout
------

The final stage places filler cells, writes ``final.odb``, ``final.def`` and ``final.v``, and then extracts parasitics for the timing report, since extraction drops the router's patches from the database. KLayout streams ``final.gds`` from the DEF (``flow/slice/stream.py``). The kit's cells and the partition's own GDS stay instances under the top cell, and without the partition's GDS the partition stays an empty abstract, with a warning. The technology file is written into the build folder with its LEF paths relative to the DEF's folder, because KLayout otherwise streams the DEF without its vias and only warns.
