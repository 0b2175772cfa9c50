Clock distribution of the slice top
===================================

This run built the top's new clock distribution (slice floorplan, Clock distribution, as amended by rows C1 to C10 of the design review) in the clock stage, and measured it on a trial build of the 650 x 408 um outline in a build folder of its own. The trial stands on the partition's early views, whose SRAMs have typical timing only, so every figure at the partition boundary is an estimate. Figures are late arrivals at SS on the trial route's parasitics, as the stage reports them, unless they are called midway or FF.

::

  make slice-place SLICE_BUILD=$TRIAL SLICE_PARTITION_DIR=build/llc_subbank/early_views SLICE_THREADS=3
  make slice-clock-tree SLICE_BUILD=$TRIAL SLICE_PARTITION_DIR=build/llc_subbank/early_views SLICE_THREADS=3
  make slice-global-route SLICE_BUILD=$TRIAL SLICE_PARTITION_DIR=build/llc_subbank/early_views SLICE_THREADS=3

The stage was developed in eight runs on copies of the placed trial, some of them stopped early, before the make target ran on the committed script. The new clock settings changed ``flow/slice/settings.tcl``, so make placed the trial again from the floorplan before the clock stage, and the placed database came out identical to the first one.

The stage as built
------------------

The stage follows the plan's order, with these differences:

- The select and phase terms at the cluster take ``test_mode`` and ``scan_en`` through BUFx4 buffers of their own. Both nets arrived with 200 to 300 ps of slew, which OpenSTA carried through the held side inputs into the mux outputs (114 ps in the mux on the first run, 80 ps after).
- The ``clk`` root buffer and its repeater at y 102 go in before the tree. Put in afterwards, they came behind two BUFx6f that the builder's wire repair had strung along the bare climb.
- A functional gate is also cloned when its flops lie more than 60 um apart, and a stand-in takes at most 64 flops within 60 um of one band. With no width limit the leaves of ``u_snoop.u_pick_gate`` reached registers 120 um away with 117 ps of clock pin slew, and with 90 um the stand-ins came 30 to 50 ps later than the gates. The stage ends with 100 clones and 126 stand-ins, against about 80 and 40 in the plan.
- The builder keeps the stand-ins as sinks of the tap nets. It puts a root buffer of its own on every net it is given and built three column levels below the larger taps, so a register passes two stages more than in the plan's table. Taps without registers of their group in their band are not built.
- The taps and the gate-level cells are trimmed before the register delay. Delay buffers after the earlier taps bring each tap to its group's latest, and delay buffers ahead of the earlier gate-level cells bring each one to its group's latest. Without them the gate-level cells of one group lay up to 120 ps apart, and the groups spread over 56 to 112 ps.
- On the trial route the group means are trimmed again, in whole register delay buffers and then in trim buffers ahead of the earliest gate-level cells, before the pins are balanced as before. The balance's first pass counts in 50 ps a buffer, so a pin up to 25 ps early then takes one more delay buffer.
- The clock gate skew of the old stage now runs after setup repair. Run before repair, it gave 21 gates delay buffers for enables that repair closed anyway, and their registers came up to 120 ps late against their group.
- The trunk and branch layers (M6 along the spine, M5 across it, M7 up the channel) are left to the global router, which routes the clock on M4 to M7.
- The stage stops when a group's tree alone is later than the far pins plus the insertion by more than ``CLOCK_TOLERANCE_PS``, so that an estimate within the tolerance does not stop the build.
- The ECO's trim on its extracted parasitics is not built, since it belongs to the ECO stage.

Tool lines
----------

From the clock stage of the make run:

::

  clock_tree: muxes of groups 1 to 3 rebuilt with clk on A1, 2 shared gates removed
  clock_tree: 29 clock cells moved to the cluster at (325.0, 204.0)
  clock_tree: 305 gate-level cells, 100 gate clones and 126 stand-ins
  [INFO CTS-0010]  Clock net "clock_group_0_tap_0_net" has 47 sinks.
  [WARNING CTS-0041] Net "clock_group_0_tap_3_net" has 1 sinks. Skipping...
  clock_tree: a gate-level delay buffer adds 31.6 ps
  clock_tree: common register arrival 780.2 ps at SS, insertion delay 334.6 ps
  clock_tree: top chains relinked by clock leaf, 645 buffers of the old links removed
  clock_tree: group 2 takes 0 register delay and 30 trim buffers on the route
  7_clock_tree_before_repair: setup wns by corner (ps) ss -469.2, ff 202.4, tns -435193.8, hold wns ss -85.7, ff -71.2
  clock_tree: 17 delay buffers ahead of 17 clock gates
  7_clock_tree: setup wns by corner (ps) ss 0.4, ff 251.8, tns 0.0, hold wns ss 20.2, ff 20.0

The builder skips 17 nets with a single sink (CTS-0041), 16 of them stand-ins or clones with one flop that the width limit split off, and the tap of group 0 over x 485 to 650, whose two flops sit behind one stand-in. Those cells drive their flops directly.

The stage's report (``7_clock_tree.clock.txt``) ends:

::

  group   registers  earliest    latest    spread      mean
  0            2601     782.8     844.0      61.1     805.5
  1            2717     788.5     832.6      44.1     807.3
  2            2668     773.5     827.9      54.4     801.3
  3            2612     789.4     835.8      46.4     803.2
  group means 801.3 to 807.3 ps, 6.0 ps apart

  pin             group    ss pin ss target   offset    ff pin ff target   offset
  u_bank_0/clk        0     470.7     470.9     -0.2     284.1     288.5     -4.4
  u_bank_6/clk        0     474.7     470.9     +3.8     270.1     288.5    -18.3
  u_bank_7/clk        1     483.9     472.8    +11.2     286.2     283.9     +2.3
  u_bank_1/clk        1     491.7     472.8    +18.9     284.6     283.9     +0.7
  u_bank_4/clk        2     486.4     466.7    +19.7     296.6     279.1    +17.5
  u_bank_2/clk        2     475.0     466.7     +8.3     270.0     279.1     -9.1
  u_bank_3/clk        3     482.4     468.7    +13.7     282.0     286.7     -4.7
  u_bank_5/clk        3     486.6     468.7    +17.9     276.7     286.7    -10.0

  corner      mean  farthest    offset  over 35  over 62  register
  ss         748.3     769.9      21.6        0        0  u_xbar.out_data\[47\]_reg/CLK of 1251
  ff         433.4     454.6      21.1        0        0  u_xbar.out_data\[128\]_reg/CLK of 1251

  largest 84.5 ps at SS, u_test.g_chain\[3\].g_link\[0\].u_lockup.u_latch/CLK, 59 pins over 45 ps
  2811 instances named hold*

Figures
-------

The clock stage column is the make run on the committed script, on the trial route's parasitics. The global route column is the global route stage that followed it, on its own route. The last build's figures are those of the plan.

.. list-table::
   :header-rows: 1

   * - figure
     - last build
     - target
     - trial, clock stage
     - trial, global route
   * - mean register arrival
     - 817 ps, 758 ps midway
     - ``292 + I``, 550 to 690 ps (estimate)
     - 801 to 807 ps, 748 ps midway
     - 807 to 830 ps
   * - registers of one group, earliest to latest
     - 89 to 185 ps
     - 40 ps
     - 44 to 61 ps
     - 45 to 105 ps
   * - group means
     - 23 ps apart
     - 15 ps apart
     - 6.0 ps apart
     - 23.3 ps apart
   * - partition pins against their group's mean less ``I``, at SS
     - within 17 ps at global route, 0 to 66 ps late on the sign-off's parasitics
     - within 15 ps
     - -0.2 to +19.7 ps (FF -18.3 to +17.5 ps)
     - -7.5 to +9.1 ps
   * - port registers from the mean, midway
     - 117.1, 102.3 and 91.4 ps at SS, TT and FF
     - 35 ps at each corner
     - 21.6 ps at SS, 21.1 ps at FF
     - not measured
   * - register clock pin slew
     - 43.7 ps at TT
     - 45 ps at SS
     - 84.5 ps at SS, 59 pins over 45 ps
     - not measured
   * - hold buffers, counted by instance name
     - 10,157 after the clock stage, 17,057 after global route
     - 3,000 after global route, at most 500 added there (estimate)
     - 2,811
     - 4,170, of which 1,359 added there

The partition's insertion at SS is 334.6 ps in the early views, so ``292 + I`` would be 627 ps. The clock stage met the targets for the group means and the port registers, and its hold buffers are within the whole budget. It missed the latency, the spread within a group, three of the eight pins by 3 to 5 ps, and the clock pin slew. After global route the group means, the spread and the hold buffers miss their targets as well. A first make run of the same stage, which still built a tap for group 2 over x 485 to 650 with no registers behind it, gave spreads of 43 to 62 ps, means 4.5 ps apart, pins within 13 ps at SS and 3,175 hold buffers, so the pins' last 5 ps lie within what changes from run to run.

Cause and fix
-------------

The latency is about 180 ps above the plan. On the flow's clock wire estimate, which uses M5 for every clock net, a BUFx12f stage over 115 um costs 73 to 76 ps against the plan's 46 ps, so the far pins arrive at 470 ps rather than 292 ps, and with 334.6 ps of insertion the common arrival is 780 ps at placement and 805 ps on the trial route. The groups' own trees came to 712 to 777 ps before any register delay, since the mux still takes 80 ps, the builder adds a root buffer on every net it builds and a third column level below the larger taps, and the gate-level trim lifts every cell to the latest of its group. The register delay therefore ended at four BUFx4 in all, not 3 to 7 a group. The trial route did not bear out the plan's expectation that routed branches run faster than the estimate. The branch to ``u_bank_0`` came 47 ps later on the first trial route than on placement.

The spread within a group fell from 56 to 112 ps after the taps were trimmed to 44 to 61 ps with the gate-level trim (444 trim buffers). What remains is the spread below single gate-level cells and cells that the trim overshot by up to 20 ps, since a trim buffer moves its neighbours on the same column net as well. The relinked chains and the smaller spread took the hold buffers at the clock stage from 10,157 to 2,811. The 30 worst clock pins of the first make run all hang on leaves below stand-ins, where the builder put 5 to 17 flops up to 70 um from their leaf buffer despite the 20 um diameter, and the worst is a lockup latch of chain 3. The ECO gives each register clock pin over 50 ps at SS a buffer of its own.

The global route stage routes the top again from scratch and balances only the partition pins, so the group means moved apart again, to 23.3 ps (38.6 ps after the first make run), and group 3's spread grew to 105 ps. Its worst setup path, -28.6 ps at SS, runs from ``u_xbar.column_select[21]_reg`` to ``u_xbar.out_data[14]_reg``, whose capture clock arrived 109 ps before the launch clock. Hold at FF ended at 10.8 ps against the 20 ps margin, from ``u_bank_6`` into ``u_xbar.g_buffer[6].flit_0_here[228]_reg``, and global route added 1,359 hold buffers against the 500 allowed. After the first make run the same stage ended at +20.1 ps of setup and 3,886 hold buffers. The group means need the same trim in the global route stage as on the trial route, and then on the ECO's extracted parasitics, before the hold budget can hold. The global route stage was not changed in this run.

Not checked
-----------

- No sign-off run was made, so sign-off's own port skew at SS, TT and FF, its clock pin slew at TT and its equivalence check of the rebuilt muxes, the new select and phase terms and the gate clones are open. The rebuilt gates compute the same functions as those they replace.
- Shift was not timed beyond the hold repair with ``scan_en`` free, and ``make scan-sim-slice`` and ``make flat-timing`` were not run, so C2, C4, C5 and C10 stand on the review's reasoning alone.
- The power of the new tree was not measured.
- The figures at the partition pins rest on the early views (insertion 334.6 ps at SS). The partition's final views will give another insertion, and the ECO, which is to trim the register delay and the pins on its extracted parasitics, was not changed.
- TT is not a corner of the flow, so the port register figure at TT is missing.

Run times
---------

All runs used 3 threads.

.. list-table::
   :header-rows: 1

   * - run
     - time
     - peak memory
   * - floorplan, pins and grid again after the settings changed
     - 26 s, 14 s and 410 s
     - 5.2 GB
   * - global and detailed placement again
     - 488 s and 40 s
     - 1.8 GB
   * - clock stage, first make run
     - 876 s
     - 4.3 GB
   * - clock stage, committed script
     - 904 s
     - 4.3 GB
   * - global route, after each clock stage
     - 691 s
     - 6.3 GB
   * - development runs of the clock stage on copies of the placed trial
     - 105 to 753 s
     - 4.3 GB

Global route
------------

The global route stage routed the top from scratch and balanced only the partition pins, so the group means that the clock stage had brought within 6 ps moved 23.3 ps apart on its route. The stage now trims the group means on its own route before it balances the pins, with the clock stage's trim. The trim and the extra delay for early pins moved out of ``clock_tree.tcl`` into procs of ``flow/slice/clock_trim.tcl`` (``trim_group_means``, ``delay_early_partitions``, with ``centre``, ``register_mean`` and ``tree_loads``), which both stages source. The clock stage calls them where the code stood. Only its log line changed, from ``clock_tree: group ...`` to ``trim_group_means: group ...``.

The global route stage finds the gate-level cells again below each mux, as the first clock gates and stand-ins reached through buffers. It finds all 305. The register delay and gate-level steps that the clock stage measured are not kept in the database, so the trim counts both in ``CLOCK_STEP_PS`` (30 ps). The clock stage measured 31.6 ps a gate-level buffer. After the trim, ``rebalance_partitions`` runs as before, then the extra delay buffer for pins more than 15 ps early, as in the clock stage. Without it, a copy of the trial left three pins 19.7 to 22.9 ps early, since the balance's first pass counts 50 ps a buffer.

Changing ``clock_tree.tcl`` made make run the clock stage again before global route. That run did not repeat the first one. The first difference in the two logs is the sink region of ``test_clk``, 1.5 um along, which is one place in the cluster's row. The cluster's cells are placed in the order of their database handles, and that order can change from one run to the next. The rerun ended with the group means 4.5 ps apart (6.0 before), spreads of 42 to 70 ps (44 to 61), pins from -11.5 to +20.3 ps, the port registers within 25.0 ps at SS and 2,789 hold buffers. So the before column below comes from the earlier clock stage run and the after column from the new one. For a check on one clock stage database, a copy of the earlier ``7_clock_tree.odb`` was run through the new stage as far as the balance, which took the means from 23.3 ps to 6.3 ps apart, with the pins at -12.4 to +15.1 ps.

From the global route stage of the make run:

::

  8_global_route_before_repair: setup wns by corner (ps) ss -137.6, ff 164.6, tns -8603.9, hold wns ss -39.9, ff -32.8
  global_route: 305 gate-level cells below the group muxes
  trim_group_means: group 0 takes 0 register delay and 40 trim buffers on the route
  trim_group_means: group 1 takes 0 register delay and 0 trim buffers on the route
  trim_group_means: group 2 takes 0 register delay and 21 trim buffers on the route
  trim_group_means: group 3 takes 0 register delay and 39 trim buffers on the route
  [INFO RSZ-0032] Inserted 1202 hold buffers.
  8_global_route_spef_repair: setup wns by corner (ps) ss -74.7, ff 173.2, tns -1769.1, hold wns ss 21.8, ff 17.3
  8_global_route: setup wns by corner (ps) ss 20.1, ff 233.4, tns 0.0, hold wns ss 21.8, ff 17.3

The route put the means at 801.8, 823.2, 805.6 and 805.0 ps, 21.4 ps apart. After the trim they were 819.2, 823.2, 817.5 and 820.1 ps. ``8_global_route.clock.txt`` at the end of the stage:

::

  group  sinks          mean    early     late  ff mean
  0      2601          819.2    794.7    842.5    411.1
         u_bank_0/clk     pin    501.8  with insertion    836.4  against mean   +17.1
         u_bank_6/clk     pin    501.4  with insertion    836.0  against mean   +16.8
  1      2717          823.2    807.0    844.7    414.2
         u_bank_7/clk     pin    488.6  with insertion    823.1  against mean    -0.1
         u_bank_1/clk     pin    485.6  with insertion    820.1  against mean    -3.1
  2      2668          817.5    784.9    844.3    409.6
         u_bank_4/clk     pin    470.0  with insertion    804.5  against mean   -13.0
         u_bank_2/clk     pin    478.2  with insertion    812.8  against mean    -4.8
  3      2612          820.1    798.8    847.6    410.5
         u_bank_3/clk     pin    491.7  with insertion    826.2  against mean    +6.1
         u_bank_5/clk     pin    492.0  with insertion    826.6  against mean    +6.5

.. list-table::
   :header-rows: 1

   * - figure at the end of global route
     - target
     - before
     - after
   * - group means
     - 15 ps apart
     - 806.9 to 830.2 ps, 23.3 ps apart
     - 817.5 to 823.2 ps, 5.7 ps apart
   * - registers of one group, earliest to latest
     - 40 ps
     - 64.0, 44.6, 62.8 and 104.6 ps
     - 47.8, 37.7, 59.4 and 48.8 ps
   * - partition pins against their group's mean less ``I``, at SS
     - within 15 ps
     - -7.5 to +9.1 ps
     - -13.0 to +17.1 ps
   * - worst setup at SS
     - 0 ps
     - -28.6 ps
     - +20.1 ps
   * - worst hold at FF
     - 20 ps
     - +10.8 ps
     - +17.3 ps
   * - hold buffers added by global route, counted by instance name
     - at most 500 (estimate)
     - 1,359 (4,170 in all)
     - 1,202 (3,991 in all)

The trim brought the means within target and cut group 3's spread from 105 to 49 ps. The largest spread is now 59.4 ps, in group 2, against the 40 ps target. Setup at SS now closes, with the route's 20 ps margin. Hold at FF rose to 17.3 ps but stays below its 20 ps margin, now from ``u_bank_1`` into ``u_xbar.g_buffer[1].flit_1_here[75]_reg``. Global route still adds 1,202 hold buffers, more than twice the budget. The earlier run's log reported 757 hold buffers for that stage, against the 1,359 that the name count gives, and the cause of that gap was not looked into. ``u_bank_0`` and ``u_bank_6`` took the early pins' extra buffer at -17.2 and -17.1 ps and came out at +17.1 and +16.8 ps, 2 ps past the tolerance. That buffer adds about 34 ps in front of those pins, so the rule helps only a pin more than 17 ps early. In the copy of the trial, the same rule took pins from -19.7 to -22.9 ps up to +10.9 to +14.7 ps.

Not checked:

- The trial rests on the partition's early views (insertion 334.6 ps at SS), so the pin offsets and every boundary figure are estimates.
- Port registers and the register clock pin slew were not measured at global route.
- The global route stage counts in ``CLOCK_STEP_PS`` and does not measure its steps. Groups 0, 2 and 3 stopped 4.0, 5.7 and 3.1 ps short of the latest mean, where the trim aims to leave at most 5 ps.
- ``mk/flow_slice.mk`` does not list ``clock_trim.tcl`` among the inputs of either stage, so a change to that file alone does not run the clock or global route stage again.
- That the rerun clock stage differs only through the cluster's order rests on the first difference in the logs. The moved procs were not run twice on one database.
- Detailed route, the ECO and sign-off were not run on the new database.

.. list-table::
   :header-rows: 1

   * - run
     - time
     - peak memory
   * - clock stage, after the procs moved
     - 837 s
     - 4.3 GB
   * - global route with the trim
     - 918 s
     - 6.3 GB
   * - copies of the earlier clock stage database, up to the balance
     - 314 and 329 s
     - 4.5 GB

The build on the partition's final views
----------------------------------------

The top was built from synthesis at 650 x 408 um on the signed-off partition's final views (insertion 262 to 429 ps at SS), with the committed clock and global route stages:

::

  make slice-final SLICE_THREADS=12

The figures are those of the stages' own reports (``7_clock_tree.clock.txt``, ``8_global_route.clock.txt``) and logs. Hold buffers are the counts that repair prints (``RSZ-0032``), not counted by instance name.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - clock stage
     - global route
   * - common register arrival at SS
     - ``292 + I``
     - 774.3 ps at placement, insertion 331.3 ps
     - 
   * - group means
     - 15 ps apart
     - 802.4 to 809.2 ps, 6.8 ps apart
     - 812.1 to 818.6 ps, 6.5 ps apart
   * - registers of one group, earliest to latest
     - 40 ps
     - 55.9, 41.0, 61.9 and 69.7 ps
     - 55.9, 47.8, 69.1 and 59.8 ps
   * - partition pins against their group's mean less ``I``, at SS
     - within 15 ps
     - -8.2 to +6.0 ps (FF -13.2 to +10.3 ps)
     - -14.7 to +21.3 ps
   * - port registers from the mean, midway
     - 35 ps at each corner
     - 36.9 ps at SS, 42.1 ps at FF, 7 of 1,251 over 35 ps, none over 62.5 ps
     - not measured
   * - register clock pin slew
     - 45 ps at SS
     - 66.2 ps at SS (``u_xbar.out_data[39]_reg``), 36 pins over 45 ps
     - not measured
   * - hold buffers
     - 3,000 in all, at most 500 added at global route
     - 1,629
     - 674 added (2,303 in all)
   * - worst setup at SS / hold at FF
     - 0 / 20 ps
     - +0.2 / +20.0 ps
     - +19.8 / +18.3 ps

On the final views the hold buffers fell within the whole budget, and global route added 674 against the 500 allowed (1,202 on the trial). The group means held within target at both stages. The spread within a group (up to 69.7 ps) and the port registers (36.9 ps at SS, 42.1 ps at FF midway, against the plan's 35 ps and sign-off's 62.5 ps) miss the plan's targets but not sign-off's. After global route ``u_bank_4`` came 21.3 ps late and ``u_bank_1`` 14.7 ps early against their group's mean, outside the 15 ps tolerance for ``u_bank_4``. The global route stage trimmed groups 2 and 3 with 16 and 60 trim buffers. The route had no overflow. The cuts beside the keep-out used 43.1% (south) and 43.6% (north) of the M4 and M6 tracks, column 0 27.7% and the west edge 9.4% (``8_global_route.cuts.txt``).
