Sub-bank routing and first sign-off run
=======================================

The partition of variant 4 (``llc_subbank_congestion.rst``) went through detailed routing, fill, GDS and its views, and then through one whole sign-off run:

::

  make subbank-views
  signoff run signoff/llc_subbank.toml --record

Detailed route
--------------

The router ran on 6 threads for 1 h 36 min (peak 15.9 GB). A first start was stopped by the kernel's memory killer while other jobs held 30 GB, and was started again on its own. The markers by iteration:

::

  21407 4120 3389 169 16 9 8 8 2 2 2 ... 2

Two M4 spacing markers stayed through the last 56 iterations, both where the top pin of the lower tag macro's read data meets the upper tag macro of the same stack (``u_tag_ram_1`` and ``u_tag_ram_3``, y 14.1 um). The abutting tag macros leave no room between the two pin columns, so a gap of one track between the stacked tag macros is the fix for the next floorplan. The ECO below routed the two nets again, and both markers stayed.

The first fill stopped with ``DPL-0050 No fillers found for SLVTN``, since the stage named the RVT fillers only. Each threshold voltage now has its own fillers.

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - parasitics
   * - clock tree
     - -0.2
     - +9.9
     - placement estimate
   * - global route, after repair
     - -4.9
     - +7.3
     - global route
   * - final, flow's own report
     - -19.0
     - -35.3
     - extracted
   * - sign-off
     - -51.1 (78 endpoints)
     - -5.5 (6 endpoints)
     - extracted, per mode and corner

The flow's final report and sign-off differ because sign-off times one corner a session and reads the port budgets from the layout's mean clock arrival. The flow's worst hold miss is a fakeram write data input, which has 50 ps of hold at FF and whose leaf buffer clocks it 64 ps after the register that feeds it. Sign-off's worst setup is the way allocation register to the tag macros' write data.

ECO on the routed database
--------------------------

``make subbank-eco`` (``flow/subbank/eco.tcl``) repairs the routed partition on its own extracted parasitics and routes it again. It reads the SPEF into each corner, and its starting figures equal sign-off's (setup -51.1 ps at SS, hold -5.5 ps at FF). It then takes these steps:

- It buffers every port whose net meets more than one cell. Ten ports got a buffer: the four ``scan_out`` ports, ``wb_grant``, ``wr_valid``, ``init_done``, ``ret_idx[5]``, ``ret_op[0]`` and ``ret_op[1]``.
- It repairs slew (21 buffers on 76 nets), setup with a 10 ps margin, and hold with a 12 ps margin (188 buffers), the last once with ``scan_en`` free.
- It locks every cell that repair left alone, so that only new and resized cells move in legalisation.
- It routes the 831 changed nets again globally.

The first try kept the wires of the unchanged nets. The detailed router's first pass then reported 1.9 million markers against the wires left in place, and it was stopped. The stage now takes out every signal wire and routes the whole partition again on the kept guides. That took 1 h 43 min on 6 threads (peak 18.8 GB). The markers fell as in the first route (``21786 4215 3470 178 15 3 3 2 ... 2``), and the same two M4 markers at the stacked tag macros remained.

.. list-table::
   :header-rows: 1

   * - figure (extracted, the stage's own report)
     - before
     - after
   * - setup WNS at SS (ps)
     - -51.1
     - -41.8
   * - setup TNS (ps)
     - -973
     - -308
   * - hold WNS at FF (ps)
     - -5.5
     - -4.9
   * - pins over the 0.32 ns slew limit
     - 255
     - 115 (worst 0.65 ns, ``_40140_/B``)
   * - routing markers
     - 2
     - 2

The new route moved the timing of the repaired paths, so part of the repair was lost. A second round, or one that keeps the unchanged wires, is needed to close setup and hold. The worst slews are on nets that repair left unbuffered, and they have not been traced yet.

The routed partition after the ECO, M2 to M6 (``make subbank-route-picture``):

.. image:: llc_subbank_route.png

Sign-off
--------

The run gave ``SIGNOFF FAIL``. Lock, design, bench (through the slice bench), coverage, mutants, gatesim, size, equiv, structure, crossings, placement, macros, grid, antenna, power, drc, lvs, corners, parasitics, clocks, sdc, constrained and exceptions passed. The misses:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup -51.1 ps at SS, hold -5.5 ps at FF, the same in every mode
   * - routing
     - 2 M4 spacing markers
   * - ir
     - 1.48% on VDD, 1.39% on VSS, against 0.8%; the macros count at the specification's power on top of their Liberty clock energy, so this is an estimate
   * - electrical
     - 255 pins over the 0.32 ns slew limit at SS, worst 0.71 ns; six ports without a buffer (the four ``scan_out`` ports, ``wb_grant`` and one more)
   * - rtl
     - 389 of 6,430 registers differ from the RTL, with 39 RTL registers and 19 netlist registers unpaired; equivalence with the synthesized netlist passes

The first run also failed equiv and structure. The scan chains were declared as present in the synthesized netlist, which they are not, so every register's next state differed; they are now declared as added after layout. The two upper bits of ``ret_op`` are constant because the return opcodes are 1 to 3, and are listed under ``[[allow]]``. Power was 50.6 mW on the workload. The DRC deck ran on 39 of 195 windows and found only the 16,017 markers of the 14 rules that stock blocks break too.

Own checks on the final database: ``scripts/check_floorplan.tcl`` passed every target (utilization 63.8%, SLVT 6.3% of logic cells, 986 pins on M5 at the south edge, chains 1606, 1607, 1607 and 1607), and ``make scan-sim-subbank`` on the final database passed: ``SCAN SHIFT PASS llc_subbank: chains of 1606, 1607, 1607, 1607 bits, 3342 shifts, order as in the map``.

Rebuild from synthesis
----------------------

The partition was built again from synthesis in ``build/llc_subbank`` on 8 to 12 threads, with the top's flow running beside it:

::

  make subbank-views

The changes against the build above:

- Synthesis with ``-nofsm`` and ``opt -keepdc``, for the ``rtl`` check: 6,456 flops (6,427), 31,460 cells and 4,905 um2 at synthesis (30,824 and 4,862).
- The assertions start once a reset has been seen (no change to the netlist).
- The upper tag macro of each stack stands 1.056 um above the lower one (y 15.168 um against 14.112 um), for the two M4 markers.
- Each macro master has a grid of its own, whose M5 straps put a VDD and VSS pair astride the macro's centre line (``doc/floorplan_subbank.rst``, Power grid), for the IR drop at the meta macros.
- The ECO repairs slew against the 320 ps limit on every pin with 15% margin. The kit's limit stands on output pins only, so the ECO above left the far ends of long nets over it: ``_40140_/B`` sits 26 um from its NAND2x1 driver on a net with 35.8 fF of wire.
- The first detailed route stops after ten passes and the ECO's after 40.

.. list-table::
   :header-rows: 1

   * - stage (the stage's own report)
     - setup at SS (ps)
     - TNS (ps)
     - hold (ps)
   * - placement
     - +2.2
     - 0
     - -6.2 (before the tree)
   * - clock tree
     - +0.1
     - 0
     - +9.9
   * - global route
     - -5.8
     - -10
     - +8.5

Global route had no overflow (M3 56.9%, M2 47.3% of tracks), with 38,048 cells, 9,329 of them buffers. The first detailed route took 50 minutes on 12 threads (peak 18.7 GB) and ended clean after its eighth pass:

::

  20454 4187 3669 257 66 56 56 0

ECO rounds
~~~~~~~~~~

The ECO started from setup -55.3 ps at SS and hold -1.2 ps at FF on the route's own parasitics. It repaired 88 slew violations (73 buffers, 8 resized cells) and 124 setup endpoints (68 resized cells, 3 clones), and added 277 hold buffers; 934 nets changed. Its first version routed the changed nets again by an incremental global route, which met congestion: the nets of the new slew buffers took detours of up to 40 fF, and the routed result read setup -253.1 ps (``u_dpath.g_buffer[3].g_half[1].u_gate.u_icg/ENA``, behind a BUFx2 with 585.7 ps at its input), with 506.9 ps of slew at ``wb_data[92]_reg/D`` and hold +9.6 ps at FF. Since every signal wire is routed again in any case, the stage now routes every net again globally with the global-route stage's settings; that route left one overflow, on a gcell with no capacity at (16.0, 5.1) um.

The second ECO, with the new global route, took 1 h 34 min; its detailed route ran 84 minutes on 8 threads beside the top's ECO (peak 18.3 GB) and ended clean after eleven passes (``20424 4050 3454 282 114 60 19 1 1 8 0``). It did not help:

.. list-table::
   :header-rows: 1

   * - extracted, the stage's own report
     - before
     - after, incremental route
     - after, new global route
   * - setup WNS at SS (ps)
     - -55.3
     - -253.1
     - -199.4
   * - hold WNS at FF (ps)
     - -1.2
     - +9.6
     - +8.1
   * - routing markers
     - 0
     - 0
     - 0

The cause is in the repair, not in the route. The slew repair's new buffers (``wire155xx``) and their nets are not in the SPEF that the stage read, so the later setup and hold repair timed them on wire-load models (``EST-0027``): it saw no wire behind them, and it left BUFx2 cells driving 30 to 42 fF. ``wire15577`` drives ``wb_data[92]_reg/D`` with 465 ps of slew, and the worst path, ``u_dir.wb_head[1]_reg`` to ``wb_data[92]_reg``, misses by 199.4 ps. The next ECO gives the new nets estimated parasitics before timing repair, or repairs slew in a round of its own with extraction after it.

Sign-off of the rebuild
~~~~~~~~~~~~~~~~~~~~~~~

::

  signoff run signoff/llc_subbank.toml -j 6 --record

The run gave ``SIGNOFF FAIL`` in 31 minutes. Lock, design, bench, coverage, mutants, gatesim, size, equiv, crossings, placement, macros, grid, power, drc, lvs, corners, parasitics, sdc, constrained and exceptions passed. ``rtl`` now passes (the netlist matches the RTL with ``scan_en`` at 0), and so does ``routing``: the gap between the stacked tag macros removed the two M4 markers. Both checks failed only because their pending rows had nothing left to hold, and the rows are gone. ``structure`` failed only on two ``[[allow]]`` names that match nothing, since ``ret_op[2]`` and ``ret_op[3]`` are now registers, and the entry is gone. The misses:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup -199.4 ps at SS in ``func`` and ``capture`` (215 of 13,754 endpoints, TNS -9.36 ns); hold passes, +4.3 ps
   * - electrical
     - 88 pins over the 0.32 ns slew limit at SS (worst 0.55 ns), 62 at TT, 91 at FF
   * - clocks
     - clock pin slew up to 92.5 ps at TT against 60 ps on 17 of 6,456 pins, after the new global route of the clock nets
   * - ir
     - 1.73% on VDD and 1.24% on VSS at ``u_tag_ram_2`` (116.9, 11.2 um), against 0.8%; the macros count at the specification's power on top of their Liberty clock energy, so this is an estimate

The centred M5 pairs took the meta macros off the top of the drop list (1.48% there before), but the tag macros, 6 um tall under M6 straps 5.4 um apart, now lead it. Power was 50.5 mW on the workload.

Own checks on the final database (``make floorplan-final``): SLVT 6.1% of logic cells, utilization 64.0%, 986 pins on M5 at the south edge, 12 macros facing inward, routing up to M6, chains of 1614 bits each (spread 0.0%), 6,456 flops in chains.

Threshold-voltage stage
-----------------------

The routed partition's remaining setup misses are timed on its own SPEF only after the ECO's route, and any repair that changes a net needs another route, which moves the timing again. A new stage after the ECO (``make subbank-vt``) therefore repairs setup by threshold voltage alone: the R, L and SL flavours of a cell share its outline and pins, so a swap leaves every wire in place and needs no route.

- ``flow/subbank/vt.tcl`` reads the ECO's database and SPEF and runs ``repair_timing -setup -sequence vt_swap`` with every other move off, with a 10 ps margin. Repair drops the SPEF of the nets around each cell that it swaps and times them without wires, so each round is timed on the SPEF read again, and the rounds stop when one gains less than 1 ps. It writes the swaps to ``6_3_vt.swaps.tsv``.
- ``flow/subbank/vt_apply.tcl`` reads the ECO's database afresh, swaps each listed cell's master, checks that each cell was the master that the list expects and changed only its flavour, and that every routed net keeps its wires, then times the result on the ECO's SPEF and checks hold and the SLVT share.

The swaps are made in a session of their own because ``repair_timing`` took out the wires of 1,305 nets around the cells it swapped, in the session where it ran. Without the check, the final stage extracted no parasitics for those nets and read setup +11.6 ps. The global router's callbacks follow every swap, and with no routing data loaded the first swap crashed in them (``addDirtyNet``), so ``vt.tcl`` opens an incremental global route first; the loss of wires may come from that session, and it was not traced further.

On the ECO's database of the rebuild (setup -199.4 ps), two rounds swapped 364 cells (328, then 36), and ``vt_apply.tcl`` made the swaps with all 38,626 routed nets keeping their wires:

::

  before  ss: setup wns -199.4 ps, hold wns 26.6 ps    ff: setup wns 164.9 ps, hold wns 8.1 ps
  after   ss: setup wns  -25.4 ps, hold wns 26.6 ps    ff: setup wns 173.8 ps, hold wns 7.7 ps

TNS went from -9.40 ns to -0.42 ns. The worst path left, ``u_dir.done_entry[0]_reg`` to ``ret_data[223]_reg``, runs through SL cells only, between its two registers; 276 ps of it is the wire of ``place9177``, a BUFx6f that drives 55.2 fF to two loads. The next misses run from ``u_dir.g_entry[0].kind_q[0]_reg`` to the meta macros' inputs. Only buffering or a better route of those nets can close them.

ECO with estimated parasitics for the changed nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A version of the ECO that gives the nets which repair changes estimated parasitics (every net estimated from placement at the kit's wire RC scaled by 1.2, the SPEF read over the estimates, after the port buffers) was run on a copy of the build. The scale is the ratio of extracted to estimated wire capacitance over 1,402 sampled nets of the routed partition. Its repair ended at setup +10.0 ps on those parasitics, with no ``EST-0027``. Two orders failed first with ``EST-0104`` (inconsistent parasitics state): the estimate before the port buffers, and a global route's parasitics, which also read setup +115.5 ps and hold -48.6 ps at SS where the SPEF gave -55.3 ps and +22.2 ps.

After its new route of every net, the detailed route ended clean after nine passes, but setup read -217.8 ps at SS, and -55.2 ps after the threshold-voltage stage, against -25.4 ps on the ECO kept in the flow. The worst path ran through the same ``place9177`` net, then at 63.4 fF, and the slew of ``place10662/A`` was 730 ps. The loss comes from the new route of the long nets, not from the repair: each full route after repair moves the critical nets by tens of femtofarads. The flow keeps the ECO as it was. An ECO that keeps the routes of the unchanged nets is the next step (its first try, in the first ECO above, met 1.9 million markers).

A second trial of that kind ran on the database after the threshold-voltage stage, outside the flow: slew and setup repair on the SPEF, incremental legalisation, an incremental global route of the 54 nets left without wires, and the detailed router on 4 threads over the wires of every other net. Its passes came to 881 markers after the first (15.7 minutes) and 271 after the second (40 minutes), and it was stopped during the third, so it gave no timing. The markers fall as in a full route, but each pass takes as long as a full route's or longer.

Sign-off after the threshold-voltage stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

  make subbank-views
  signoff run signoff/llc_subbank.toml -j 6 --record

The run took 29 minutes and gave ``SIGNOFF OPEN llc_subbank (not signed off): 23 passed; open: ir, slack, clocks, electrical``. Lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, drc, lvs, corners, parasitics, sdc, constrained and exceptions pass; each open check has its row in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup -25.4 ps at SS in ``func`` and ``capture`` (41 of 13,754 endpoints, TNS -0.42 ns, ``u_dir.done_entry[0]_reg`` to ``ret_data[223]_reg``); hold passes, +4.3 ps at FF (``wr_data[186]`` to ``u_dpath.wr_q_data[186]_reg``) and +24.1 ps at SS
   * - electrical
     - 88 pins over the 0.32 ns slew limit at SS (worst 0.55 ns at ``u_dir.g_entry[5].hi_q[13]_reg/SI``), 62 at TT and 93 at FF, as before the stage, which changes no wire
   * - clocks
     - clock pin slew up to 92.5 ps at TT against 60 ps on 17 of 6,456 pins; 11 of them hang on ``clkbuf_3_0_0_u_dir.g_entry[1].entry_clk``, a BUFx12 that drives its registers straight through 16.7 fF of wire
   * - ir
     - 1.73% on VDD and 1.24% on VSS at ``u_tag_ram_2`` against 0.8%, as before (estimate)

Power was 50.51 mW on the workload. Own checks on the final database: ``make floorplan-final`` passes every target (SLVT 7.0% of logic cells, 2,702 of 38,420, up from 6.1%; utilization 64.0%; chains 4 x 1,614), ``make scan-sim-subbank`` gives ``SCAN SHIFT PASS llc_subbank: chains of 1614, 1614, 1614, 1614 bits, 3356 shifts, order as in the map``, ``make xcheck-subbank`` passes, and ``make shift-ir SHIFT_IR_LEVELS=llc_subbank`` gives 0.626% against 0.8%.

Rebuild at 150 x 144 um
-----------------------

The partition was built again from its floorplan at the specification's outline of 150 x 144 um (``doc/floorplan_subbank.rst``, Outline and rows), with every fix that the runs above justified put into the one run:

- 0.6 um M5 straps over the macros, for the tag macros' drop (``doc/floorplan_subbank.rst``, Power grid).
- Wire capacitance estimated at 1.2 times the kit's figure at every stage before routing, the ratio of extracted to estimated capacitance measured on the first rebuild, for the signal wires and for each layer's global-route estimate.
- Setup repaired 20 ps past sign-off's figure at the clock tree and 25 ps at global route, for what routing costs beyond the calibrated estimate, and the 320 ps slew limit held on every pin, load pins included, from placement on.
- Leaf clusters of at most 16 registers within 24 um, in place of the tree builder's own choice of 20 within 50 um, for the clock pin slew.
- The ports buffered before global route rather than in the ECO, so that the ECO starts with every port buffered.
- An ECO that keeps the global-route guides of every net that it does not change (below).

The stages ran on 4 to 12 threads, with trial runs of the top beside them. Placement met setup to -0.9 ps on the calibrated estimates. The tree gave 164 to 502 ps of latency at SS and the stage inserted 2,076 hold buffers, ending at setup +18.5 ps and hold +9.7 ps. Global route had no overflow (M3 48.0%, M2 39.8% of tracks). On its own parasitics, at 1.2 times the kit's capacitance, it read setup -300.8 ps before repair; repair added 50 slew buffers, 67 setup buffers, 298 resized cells (259 of them to a faster flavour) and 387 hold buffers, and ended at setup +25.3 ps and hold +8.7 ps, with 36,446 cells (5,561.9 um2, SLVT 6.4%). The detailed route took 40 minutes on 12 threads (peak 19.3 GB) and ended clean after its eighth pass (``19774 3648 2930 169 11 2 2 0``).

The routed partition read, on its own SPEF before the ECO:

::

  ss: setup wns 43.5 ps    hold wns 32.4 ps
  ff: setup wns 198.4 ps   hold wns 4.8 ps

and ``repair_design`` found no slew to repair. The first rebuild read -55.3 ps and 88 slew violations at the same point, so the calibrated estimates and the margins closed the 75 ps that routing had cost.

Clock tree trials
~~~~~~~~~~~~~~~~~

Three variants of the tree were built on copies of the placed and stitched database in the same run, each through the stage's own repair:

.. list-table::
   :header-rows: 1

   * - variant
     - hold buffers
     - setup before repair (ps)
     - setup after (ps)
     - latency at SS (ps)
   * - flow (leaves of 16 within 24 um)
     - 2,076
     - -112.2
     - +18.5
     - 164 to 502
   * - clock gates clustered two at a time within 40 um (``-macro_clustering_size 2 -macro_clustering_max_diameter 40``)
     - 1,709
     - -93.5
     - +13.0
     - 156 to 470
   * - as the flow, with the builder's balancing delay buffers taken out
     - 1,267
     - -160.3
     - -22.7
     - 153 to 508
   * - clock gates two within 40 um, delay buffers taken out
     - 1,487
     - -141.0
     - +10.4
     - 143 to 489

``-delay_buffer_derate 0.5`` changed nothing. The tree builder treats the 32 clock gates as macro sinks and clusters them four at a time over up to 168 um, so the gated halves of the line buffers (256 registers each) arrive from 156 ps and the ungated registers, behind the builder's delay buffers, up to 500 ps. Removing the delay buffers only turned the spread round. The gate clustering saved 18% of the hold buffers and is the next change to the stage; the flow's variant went on, since its route was already running.

ECO that keeps the guides
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO now estimates every net from placement, reads the extracted SPEF over the estimates, and repairs with the incremental global route open, so that the nets that repair changes get new guides and every other net keeps its own. On this database it had little to do: no slew or setup repair, and 86 hold buffers for the 83 endpoints under the 12 ps margin at FF. With ``scan_en`` free, hold read -53.7 ps at ``ts_now_q[4]_reg/SE`` and repair left -29.1 ps at ``ret_data[80]_reg/SE`` (``RSZ-0064``). Those paths run from the ``scan_en`` port with its input delay of 0, which sign-off holds by case analysis in every mode, so they do not show there. 186 nets changed.

Its first version kept the wires of every unchanged net and let the detailed router complete the 186. After the first pass the router reported 8,149 pins that its wires did not reach and stopped on 3,212 broken nets:

::

  Error: net13345 2 pin not visited #guides = 19
  Error: checkConnectivity break, net snp_hi[7]

The stage now takes out every wire and routes the partition again on the guides, which the ECO changed only for those 186 nets. That route took 37 minutes on 12 threads (peak 20.9 GB) and ended clean after its sixth pass (``19859 3743 3000 114 2 0``). It moved the timing by less than a picosecond:

::

  before  ss: setup wns 43.5 ps, hold wns 32.4 ps    ff: setup wns 198.4 ps, hold wns 4.8 ps
  after   ss: setup wns 43.3 ps, hold wns 37.0 ps    ff: setup wns 198.1 ps, hold wns 8.2 ps

The threshold-voltage stage found no setup miss and swapped no cell. The worst setup path left is the ``wb_grant`` port to the enable of ``u_dpath.u_wb_gate.u_icg`` (+43.3 ps), inside the port budget of 400 ps, and the worst hold path a scan link between two line-buffer halves (+8.2 ps at FF).

First sign-off run of the rebuild
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

  make subbank-views
  signoff run signoff/llc_subbank.toml -j 8 --record

With the partition's rows taken out of ``signoff/pending``, the run took 28 minutes and failed on one check alone, ``clocks``:

::

  FAIL  clocks       12 of 15 items passed, 1469 s
          fail slew/func/TT: 72.214 ps (at most 60), u_dpath.g_buffer[1].g_half[1].half_q[106]_reg/CLK; 1 of 6456 pins over

Every other check passed, among them slack (setup +12.8 ps at SS, ``wb_grant`` to the enable of ``u_dpath.u_wb_gate.u_icg``, counted from the registers' mean clock arrival; hold +8.2 ps at FF), electrical (no pin over the slew or capacitance limit in any mode or corner, worst 0.290 ns), ir (0.48% on VDD and 0.52% on VSS at ``u_tag_ram_2``, against 1.73% and 1.24%), the port registers' clock skew (35.5 ps at SS against 62.5 ps), drc, lvs, routing and the outline goal (21,600 um2). Power was 49.86 mW on the workload.

The one pin hangs straight on a trunk net of its clock gate's tree, ``clknet_1_0__leaf_u_dpath.g_buffer[1].g_half[1].u_gate.gated_clk``, whose BUFx12 drives eleven leaf buffers and this register through 30.7 fF of wire. The register sits 24 um from the driver at the far end of a branch. A faster flavour of the driver would have given 65.3 ps (SL) and a BUFx16f 61.2 ps, read with the driver swapped in a scratch session on the same SPEF, so the wire, not the driver, sets the slew. The leaf buffer ``clkbuf_leaf_24`` of the same net stands 12.9 um from the register. Hold at the register's D and SI pins was +142.8 and +62.8 ps at FF, so a later clock there costs nothing.

Clock pin ECO
~~~~~~~~~~~~~

A stage after the threshold-voltage stage (``make subbank-clock-eco``, ``flow/subbank/clock_eco.tcl``) extracts the routed partition, finds every register clock pin over 55 ps at TT, moves it to the nearest leaf buffer on the same net, so that it stays behind the same clock gate, and routes the partition again on its guides, which change only for the nets that lost or gained a pin. It stops if any clock pin is still over 60 ps at TT. On this database it moved the one pin:

::

  clock_eco: u_dpath.g_buffer[1].g_half[1].half_q[106]_reg/CLK moved from clknet_1_0__leaf_u_dpath.g_buffer\[1\].g_half\[1\].u_gate.gated_clk to clknet_leaf_24_u_dpath.g_buffer\[1\].g_half\[1\].u_gate.gated_clk, 12.9 um away

The route on the guides took 46 minutes on 12 threads, with the CI run beside it (peak 20.1 GB), and ended clean after its seventh pass (``19278 3762 2952 73 2 2 0``):

::

  before  tt: setup wns 141.3 ps, hold wns 20.3 ps    clock pins: slowest 72.2 ps, 1 over 55 ps
  after   tt: setup wns 141.8 ps, hold wns 21.6 ps    clock pins: slowest 45.9 ps, 0 over 55 ps

The final stage read setup +44.0 ps at SS and hold +9.5 ps at FF.

The final views give the partition's ``clk`` pin 262 to 429 ps of insertion at SS (the min and max clock tree paths of the SS view, estimates through the macros), within the 260 to 400 ps that the top's clock plan allows for its middle.

Sign-off of the rebuild
~~~~~~~~~~~~~~~~~~~~~~~

::

  make subbank-views
  signoff run signoff/llc_subbank.toml -j 8 --record

The run took 31 minutes and gave ``SIGNOFF PASS llc_subbank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``.

.. list-table::
   :header-rows: 1

   * - check
     - first rebuild (150 x 130 um)
     - this rebuild (150 x 144 um)
   * - slack, setup at SS
     - -25.4 ps on 41 endpoints
     - +13.5 ps (``wb_grant`` to ``u_dpath.u_wb_gate.u_icg/ENA``, from the registers' mean clock arrival)
   * - slack, hold at FF
     - +4.3 ps
     - +9.5 ps (a scan link between two line-buffer halves)
   * - electrical, slew
     - 88 pins over 0.32 ns at SS
     - 0 pins over, worst 0.289 ns at FF
   * - clocks, clock pin slew at TT
     - 92.5 ps on 17 pins
     - 45.9 ps, 0 pins over 60 ps
   * - clocks, port registers from their mean at SS
     - passed
     - 34.9 ps, 0 of 978 over 62.5 ps
   * - ir (estimate)
     - 1.73% VDD, 1.24% VSS
     - 0.48% VDD, 0.52% VSS at ``u_tag_ram_2``
   * - power on the workload
     - 50.51 mW
     - 49.86 mW
   * - die area
     - 19,500 um2
     - 21,600 um2, at the 21,600 um2 goal

Own checks on the final database: ``scripts/check_floorplan.tcl`` passes every target (SLVT 6.4% of logic cells, utilization 56.8% of the 20,950 um2 core, 986 pins on M5 at the south edge, chains of 4 x 1,614 bits with no spread), ``make scan-sim-subbank`` gives ``SCAN SHIFT PASS llc_subbank: chains of 1614, 1614, 1614, 1614 bits, 3356 shifts, order as in the map`` and ``make xcheck-subbank`` gives ``X CHECK PASS llc_subbank: control outputs known for 160 cycles after reset``. ``make shift-ir SHIFT_IR_LEVELS=llc_subbank`` gives 0.612% against 0.8% (the partition's own first window, at ``clkbuf_1_0__f_u_dpath.g_buffer[3].g_half[1].u_gate.gated_clk``, with the shift activity simulated in the current top around the rebuilt partition's netlist), the same before and after the clock pin ECO. ``make cell-kinds`` counts 36,542 cells (21,963 logic cells, 6,456 flops, 32 clock gates, 1,000 clock buffers, 4,396 repeaters, 125 setup, 2,559 hold and 11 port buffers), against 2,009 clock buffers and 3,498 hold buffers in the first rebuild.

The partition's figures through its macros rest on the fakerams' typical-only views, and its IR and power figures on the specification's macro power, so they are estimates.

Trunk registers and the clock pin ECO
=====================================

A second build of the same flow (commit 9598d39, in a clean checkout) gave a partition whose own final stage reads hold -27.2 ps at FF (TNS -125.6 ps), and whose sign-off run fails ``slack`` on hold in every mode (7 of 13,754 endpoints at FF, -0.1256 ns in all), all on scan links such as ``u_dpath.g_buffer[1].g_half[1].half_q[51]_reg/QN`` to ``u_dpath.g_buffer[0].g_half[0].half_q[76]_reg/SI``. The signed-off build reads +9.5 ps there.

The cause, read from the launch clock path on the database before and after the clock pin ECO (``report_checks -path_delay min -format full_clock_expanded`` at FF, the stage's own SPEF):

- In both builds the tree builder hung one register straight on a trunk net beside its 11 leaf buffers, in two halves of the write buffer (``half_q[106]_reg`` in ``g_buffer[1].g_half[1]`` and ``half_q[15]_reg`` in ``g_buffer[0].g_half[0]``). The trunk's wire out to it loads the net: in the second build the slew at the input of ``clkbuf_leaf_3`` of ``g_buffer[1].g_half[1]`` was 191.1 ps, its wire delay 57.8 ps, and its registers were clocked at 250.6 ps.
- The ECO stage repaired hold on that late launch. The clock pin ECO, after it, moved ``half_q[106]_reg`` (112.4 ps of clock pin slew at TT, against 72.2 ps in the signed-off build) to the nearest leaf, and the trunk ran fast again: the same registers were clocked at 191.7 ps, 59 ps earlier, and hold at TT went from +20.3 to -14.9 ps. The stage had no hold check and passed.

Fix (``flow/subbank/clock_leaves.tcl``):

- The clock tree stage moves every register that hangs on a trunk to the nearest leaf buffer on the same net, right after the tree is built, before scan ordering and repair. On the stitched database of the signed-off build it moved the same two registers (10.9 and 13.5 um) and read setup +15.9 ps and hold +9.7 ps after its repair, against +18.5 and +9.7 ps before.
- The clock pin ECO keeps its moves for any pin still over 55 ps, and now stops when hold at TT is negative after it.

Both partition builds so far were made before this fix; the signed-off partition stands as built.

Run-to-run differences
----------------------

The two builds of commit 9598d39 differ from the floorplan on. Written out as DEF, the two floorplans differ only in the order of the members of the group ``boundary_registers``: ``floorplan.tcl`` sorted them with ``lsort -unique`` on object handles, whose text follows memory addresses. Two floorplan runs on the same netlist gave two orders. Global placement is repeatable: from the same floorplan at its four threads it wrote a database byte for byte equal to the signed-off build's. The members now join in the order of their names, and two floorplan runs give equal databases. The top's clock stage placed its cluster of clock cells in the same kind of order (``flow/slice/clock_tree.tcl``), and now places them by name.
