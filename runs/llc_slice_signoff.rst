First sign-off run of the slice
===============================

The routed top of ``llc_slice_route.rst`` (run on the partition's final views) went through its first whole sign-off run, with the partition's views and GDS after the partition's ECO:

::

  signoff run signoff/llc_slice.toml -j 6 --record

The top's GDS was streamed again with the partition's GDS after the ECO, so that the layout and the views agree. A first start of the run with the views from before the ECO was stopped by the kernel's memory killer after 50 minutes, while flat timing and the partition's sign-off ran beside it.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, bench, coverage, mutants, grid, placement, parasitics, corners
     - pass
   * - lvs
     - passes, and its old pending row is removed
   * - structure
     - passes with the lockup latches, the reserved constant outputs and the unread input bits listed under ``[[allow]]``. The first start failed it before they were listed
   * - equiv, rtl
     - fail on the lockup latch after each top chain segment, whose D input the scan insertion moves onto the top chain
   * - gatesim
     - fails in every run from a random start at 1 ns, on a partition assertion, and passes every run from all ones
   * - crossings
     - 852 crossings had no entry (register access between ``hclk`` and ``clk``, and the constant ``ret_op[3]``). The entries are listed since, and have not run
   * - macros
     - the layout carries the partition's LEF from before the ECO, which differs in its obstructions
   * - electrical
     - 242 pins over the slew limit at SS (worst 1.28 ns), and the four ``scan_out`` ports have no buffer
   * - slack
     - setup -361.3 ps at SS (228 endpoints, TNS -12.4 ns), hold -33.4 ps at SS and -37.6 ps at FF, ``hresetn`` to ``ahb_hreadyout`` -436 ps in capture

DRC passed on 494 of the die's 2,470 windows, with the 187,583 markers of the 17 rules that stock blocks break too left unjudged, and power passed. Routing passed. The run also failed exceptions (the scan input false path matched no path), clocks (port register skew up to 99.9 ps against 62.5 ps, clock pin slew up to 170 ps at TT) and constrained (16 crossbar header registers fed by the constant ret_op bits). IR drop was still running when this record was written. Their results stand in ``signoff/pending`` once known, and ``runs/signoff.csv`` holds the figures that the run records.

The setup figure agrees with a timing session on the same layout with views that carry the partition's wires (-363 ps). The top's tree was balanced to views without wire delay, whose insertion was 130 ps short, so the partitions' registers are clocked later than the top expects. That costs setup on paths out of the partitions and hold on paths into them.

The gatesim misses come from the bench's start rather than from the netlist. The partition's reset register and the top's three-stage reset pipeline start at random values, so for the first three cycles a partition can run out of reset on random state, and its own assertions (``llc_slots.sv`` line 54, ``llc_subbank.sv`` lines 955 and 957) fire at the first edge. Runs that start from all ones pass, and the partition's own gatesim passes from every start.

Flat timing
-----------

``make flat-timing`` timed the top's netlist and SPEF with the partition's netlist and SPEF in every copy. The ``func`` and ``capture`` runs were repeated after the scan input exception was changed from ``-to`` to ``-through``, since the flat netlist has those pins inside the hierarchy and the first form gave 32 SDC warnings there:

::

  func    ss    setup WNS   -304.4 TNS    -6241.6  hold WNS    -68.6 TNS     -262.5  boundary hold    -68.6
  func    ff    setup WNS        - TNS          -  hold WNS    -47.9 TNS     -442.2  boundary hold    -47.9
  capture ss    setup WNS   -436.1 TNS    -6677.7  hold WNS    -68.6 TNS     -262.5  boundary hold    -68.6
  capture ff    setup WNS        - TNS          -  hold WNS    -47.9 TNS     -442.2  boundary hold    -47.9
  shift   ss    setup WNS  -2436.1 TNS  -476903.3  hold WNS   -425.1 TNS   -48113.4  boundary hold    -68.6
  shift   ff    setup WNS        - TNS          -  hold WNS   -260.7 TNS   -28566.0  boundary hold    -44.8

- In ``func`` the worst setup path leaves ``u_bank_3``, as at sign-off. Hold misses by up to 68.6 ps into ``u_bank_1``, ``u_bank_5`` and ``u_bank_6``.
- In ``capture`` the worst is the port path from ``hresetn`` to ``ahb_hreadyout``.
- In ``shift`` the setup misses run from ``rst_n`` and ``hresetn``, whose 1.25 ns bound also applies in shift, where the tester holds both pins still. Shift hold misses by 425 ps where the AHB registers on ``hclk`` feed group 0, and by 68.6 ps within ``shift_ph3`` at ``u_bank_5``.
- Every phase crossing in shift holds by 2 ns or more.

Flat timing reads 57 ps better setup than sign-off, which takes the partition as its Liberty view.

Own checks
----------

- ``make floorplan-final`` passes every target on both final databases. The partition has 6.5% SLVT and 63.9% utilization, and its chains are 1606, 1607, 1607 and 1607 flops long. The top has 1.6% SLVT, a widest channel of 10.03 um, pins on their sides and chains of 2657, 2710, 2661 and 2609 flops (3.7%).
- ``make scan-sim-slice`` on the routed top, with the partition after its ECO:

  ::

    SCAN SHIFT PASS llc_slice: chains of 15505, 15566, 15517, 15465 bits, 31260 shifts, 13 clock probes in turn, order as in the map

- ``make shift-ir`` on both routed levels: the partition drops at most 0.55% (limit 0.8%), and the top 5.4 to 6.6% in every window (limit 1.6%), worst 6.63% on VDD in window 2 at ``u_bank_4``. Both are estimates, since the SRAMs count at the specification's power.
- ``make scan-in-proof`` passes on the partition's final netlist. Each ``scan_in`` reaches one SI pin through 3 to 5 buffers, and each of those flops takes its SE through 2 to 8 buffers from ``scan_en``.

Not done
--------

- The top was not run again on the corrected views, so its tree, its repair and its slack rest on the short insertion.
- The shift-mode exceptions for the reset pins and the ``hclk`` to group 0 hold are not written.
- The new ``[[crossing]]`` entries and the ``-through`` form of the scan exception have not run in sign-off.

Second sign-off run: the top on the corrected partition views
=============================================================

The top of ``llc_slice_route.rst`` (run on the corrected partition views) went through a whole sign-off run on the same partition views and GDS:

::

  signoff run signoff/llc_slice.toml -j 8 --record

A first start stopped after structure failed on the ``scan_out`` ports, which the port buffers had left with their names on the wrong nets; the final stage now renames them. The run took 1 h 42 min.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, structure, design, bench, coverage, placement, grid, mutants, lvs, drc, power (420.4 mW), parasitics, corners, sdc, routing, goals
     - pass
   * - gatesim, macros, exceptions, constrained
     - pass; the run reports them as failed only because their pending rows are still listed, and the rows are removed
   * - slack
     - setup -54.9 ps at SS in ``func`` and ``capture`` (31 endpoints, TNS -549 ps, worst ``u_xbar.column_select[21]_reg`` to ``u_xbar.out_data[71]_reg``); hold -9.0 ps at SS (``mesh_wdat_data[218]`` into ``u_intake``'s push register, 2 endpoints) and -12.1 ps at FF on one SI path, in every mode. ``shift`` meets setup
   * - electrical
     - 199 pins over the 0.32 ns slew limit at SS (worst 0.64 ns at ``_57920_/A``); every port has its buffer
   * - clocks
     - port register skew passes; clock pin slew up to 129 ps at TT against 60 ps on 9 of 10,678 pins
   * - crossings
     - 16 crossings from the constant ``ret_op[3]`` into the new ``put_ack_here`` registers had no entry. With the entry corrected, ``signoff run signoff/llc_slice.toml --only crossings`` passes (11 of 12 items, the twelfth being its old pending row, now removed)
   * - ir
     - 12.58% on VDD and 10.87% on VSS at ``u_bank_6`` (404.979, 75.923 um), the point where the partition's current enters the top's grid, against 1.6%
   * - equiv, rtl
     - the four lockup latches after the top chain segments, as before; rtl leaves 10 ``mesh_rdat_hdr`` outputs undecided
   * - levels
     - the partition's record is OPEN and its RTL has changed since it (assertions armed after reset)

Against the first run, setup went from -361.3 to -54.9 ps and its TNS from -12.4 ns to -0.55 ns, hold at FF from -37.6 to -12.1 ps, and slew violators from 242 to 199 pins.

Flat timing
-----------

``make flat-timing FLAT_JOBS=1 FLAT_THREADS=3`` on the new top with the partition's netlist and SPEF in every copy:

::

  func    ss    setup WNS    -54.9 TNS    -2238.1  hold WNS      8.7 TNS        0.0  boundary hold      8.7
  func    ff    setup WNS        - TNS          -  hold WNS    -17.3 TNS    -1534.1  boundary hold    -17.3
  capture ss    setup WNS    -54.9 TNS    -2238.1  hold WNS      8.7 TNS        0.0  boundary hold      8.7
  capture ff    setup WNS        - TNS          -  hold WNS    -17.3 TNS    -1534.1  boundary hold    -17.3
  shift   ss    setup WNS    677.1 TNS        0.0  hold WNS     43.1 TNS        0.0  boundary hold    204.9  PASS
  shift   ff    setup WNS        - TNS          -  hold WNS     10.3 TNS        0.0  boundary hold     83.6  PASS

- Flat setup agrees with sign-off's (-54.9 ps). Into the partitions it misses by 40.8 ps (``u_bank_0``) and 38.0 ps (``u_bank_3``).
- Hold at FF misses by 17.3 ps from ``u_bank_2``'s ``ret_data`` registers into the crossbar's return buffer, where the partition's Liberty view reads better than its netlist (sign-off: -12.1 ps elsewhere).
- Shift passes with the new exceptions. Every phase crossing holds, the tightest within a phase (43.1 ps at SS, 10.3 ps at FF).

Own checks on the new top
-------------------------

- ``make scan-enable-proof``: ``scan flops 10628, buffers from scan_en to SE 1 to 24``, PASS.
- ``scripts/check_floorplan.tcl`` on ``final.odb``: 12 checks pass; SLVT 1.3% of logic cells, widest channel 10.03 um, chains 2654, 2708, 2659 and 2607 (3.7%).
- ``make scan-sim-slice SCAN_SLICE_ODB=build/llc_slice/final.odb``: ``SCAN SHIFT PASS llc_slice: chains of 15502, 15564, 15515, 15463 bits, 31256 shifts, 13 clock probes in turn, order as in the map``. The default picks the newest numbered database, ``9_detail_route.odb``, whose ``scan_out`` nets still have the wrong names, and Verilator then stops on four multiply driven bits.
- ``make xcheck-slice`` on ``final.odb``: ``X CHECK PASS llc_slice: control outputs known for 200 cycles after reset, both ready high``.
- ``make shift-ir`` has not run on this top.

Third sign-off run: the rebuilt top on early partition views
=============================================================

The top of ``llc_slice_route.rst`` (Rebuild on the partition's early views), with the rebuilt partition's GDS streamed into its own. DRC and the function checks were left out, since the layout rests on early views and has to be built again once the partition closes; CI runs the function checks on every change:

::

  signoff run signoff/llc_slice.toml -D partition=build/llc_subbank/early_views -j 4 --out build/signoff/llc_slice_early \
    --only equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions

- ``equiv`` and ``rtl`` pass: with the D of each top link's lockup latch gated by ``scan_en``, every link latch pairs with the RTL, and the ``llc_slice:equiv`` and ``llc_slice:rtl`` rows are gone. ``rtl`` notes 9 of 35,372 compare points resting on 20,000 random cycles.
- ``crossings`` failed on the static crossing from the partitions' ``ret_op``, which matches nothing now that the rebuilt partition registers ``ret_op[3]``; the entry is gone.
- ``structure``, ``placement``, ``lvs`` and ``power`` pass.
- ``ir`` passes: 1.43% on VDD and 1.48% on VSS against the top's 1.6%, from the 520 source points of ``[power]``, with each partition at its own run's power (an estimate). The trial grids of ``llc_slice_power.rst`` predicted 1.43% and 1.49%. The ``llc_slice:ir`` row is gone.

Own checks on the rebuilt levels
--------------------------------

- ``make floorplan-final``: every target passes at both levels (partition SLVT 6.1%, utilization 64.0%, chains 4 x 1,614; top SLVT 1.4%, widest channel 10.03 um, keep-out clear, chains of 2,654, 2,708, 2,659 and 2,607 flops, 3.7% apart).
- ``make scan-sim-slice`` and ``make scan-sim-subbank``: ``SCAN SHIFT PASS`` at both levels; the slice's chains are 15,566, 15,620, 15,571 and 15,519 bits through the partitions, in 31,368 shifts.
- ``make xcheck``: passes at both levels.
- ``make shift-ir``: 0.626% in the partition against 0.8%, 0.879% in the top against 1.6%, per 2 ns window at 1.25 times the window's power (estimates, the SRAMs at the specification's power). The ``shift_ir_per_phase`` row is gone.
- ``make flat-timing``, with the rebuilt partition's final netlist and SPEF in each copy: ``func`` and ``capture`` setup -192.3 ps at SS (TNS -70.6 ns), which is the partition's own miss (``llc_subbank:slack``), and -125.5 ps into ``u_bank_2`` and -119.5 ps into ``u_bank_0`` at the boundary, where the top was balanced to the early views; hold +12.2 ps at SS and -16.4 ps at FF (into ``u_bank_4``). ``shift`` passes (setup +793.7 ps, hold +36.2 ps at SS and +10.2 ps at FF) and every phase crossing holds.

Timing of the third run (the top's own Liberty view of the partition, so the partition's inside is not timed here):

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS (ps)
     - hold at SS / FF (ps)
   * - func
     - +3.4
     - +7.2 / +6.8
   * - capture
     - +3.4
     - +7.2 / +6.8
   * - shift
     - +614.2
     - +31.0 / +6.8

``slack`` passes in every mode and corner, and the ``llc_slice:slack`` row is gone; the figures rest on the early views. ``electrical`` leaves one pin over the 0.32 ns slew limit at SS, ``scan_out_port_0/A`` at 0.371 ns.

The run's ``clocks``, ``sdc``, ``constrained``, ``exceptions`` and ``routing`` checks had not reported after 95 minutes, when these notes were written; the flow's own detailed route of the ECO ended with no marker. DRC, gatesim and the function checks were not run on this top.

Fourth sign-off run: the whole run on the rebuilt top
=====================================================

The same layout as the third run, with every check, DRC and the function checks among them:

::

  signoff run signoff/llc_slice.toml -D partition=build/llc_subbank/early_views -j 6 --record

The run took 2 h 8 min, with the partition's ECO running beside it, and gave ``SIGNOFF OPEN llc_slice (not signed off): 26 passed; open: clocks, electrical, levels``. The figures are in ``runs/signoff.csv``.

- Pass: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, sdc, constrained, exceptions and goals. Antenna, frozen, rebuilt, faults and record are not applicable.
- ``drc`` ran its deck on 494 of the die's 2,470 windows; the 473,989 markers that it found lie in the 18 rules that stock blocks break too, which it does not judge.
- ``slack``, ``ir`` and ``electrical`` read as in the third run: setup +3.4 ps, hold +6.8 ps at FF, IR 1.43% and 1.48% (estimates, on the early views), and the one pin ``scan_out_port_0/A`` at 0.371 ns against 0.32 ns.
- ``power``: 419.9 mW for the slice on the workload, each ``llc_subbank`` counted at the 50.51 mW of its own run.
- ``clocks``: clock pin slew passes (43.7 ps at TT against 60 ps, on 10,678 pins), and so does ``hclk``. The registers on ports of ``clk`` are not within 5% of the period (62.5 ps) of their mean clock arrival: 117.1 ps at SS (227 of 1,251 port registers over, latest ``mem_wb_data[228]_reg`` at 0.875 ns against a mean of 0.758 ns), 102.3 ps at TT (174 over) and 91.4 ps at FF (147 over), in ``func`` and ``capture``. The 256 ``mem_wb_data`` registers arrive latest, 0.788 to 0.875 ns at SS (0.840 ns on average, in the run's table of clock sinks). The top's tree balances the phase groups to the partitions' insertion delay but does not pull the port registers to one arrival; that is work for the next clock tree of the top.
- ``levels`` stays open while the partition's own run fails.

Flat timing with the partition after its threshold-voltage stage
-----------------------------------------------------------------

``make flat-timing FLAT_JOBS=1 FLAT_THREADS=3``, on the top of the fourth run with the partition's final netlist and SPEF (``runs/llc_subbank_route.rst``, Threshold-voltage stage) in every copy:

::

  func    ss    setup WNS    -46.1 TNS    -2421.5  hold WNS     12.2 TNS        0.0  boundary hold     12.2  FAIL
  func    ff    setup WNS        - TNS          -  hold WNS    -16.4 TNS     -167.3  boundary hold    -16.4  FAIL
  capture ss    setup WNS    -46.1 TNS    -2421.5  hold WNS     12.2 TNS        0.0  boundary hold     12.2  FAIL
  capture ff    setup WNS        - TNS          -  hold WNS    -16.4 TNS     -167.3  boundary hold    -16.4  FAIL
  shift   ss    setup WNS    793.7 TNS        0.0  hold WNS     36.2 TNS        0.0  boundary hold    191.1  PASS
  shift   ff    setup WNS        - TNS          -  hold WNS      8.8 TNS        0.0  boundary hold     71.5  PASS

- Setup now misses at the partition boundary, not inside: -46.1 ps into ``u_bank_3``, -44.5 ps into ``u_bank_2``, -38.8 ps into ``u_bank_7``, -38.3 ps into ``u_bank_0`` and -37.4 ps out of ``u_bank_4`` (from -192.3 ps overall and -125.5 ps into ``u_bank_2`` with the partition before the stage). The worst into ``u_bank_0`` runs from the intake buffer's read pointer to ``u_dpath.wr_q_data[101]_reg``. The top was balanced to the early views, so these paths are the top's to close once it is built on the final views.
- Hold at FF misses into ``u_bank_4`` (-16.4 ps), ``u_bank_5`` (-4.4 ps) and ``u_bank_1`` (-4.0 ps), as before the stage.
- Shift passes, and every phase crossing holds (tightest within a phase: +36.2 ps at SS, +8.8 ps at FF).

Hand-off views
--------------

``make handoff SLICE_PARTITION_DIR=build/llc_subbank/early_views`` gathers both levels' views in ``build/handoff``. Its first run on this build named the scan maps under ``/slice/``, since the list was expanded before ``mk/scan.mk`` set the scan folder, and it did not write the top's constraints by mode; the list is now expanded when used, and the target writes the top's SDC of each mode first. The top's three SDCs are written from its database with the early views that it was built on.

Shift timing behind clock gates
-------------------------------

Besides an unconditioned CLK to GCLK arc, the kit's ICG cells have one for the falling edge alone under ``when : "(ENA) + (!ENA * SE)";``. With ``scan_en`` held at 1 that condition is true, OpenSTA disables the unconditioned arc (``Disabled by constant`` in ``report_edges``), and our own shift timing, unlike sign-off, left every register behind a gate without a rising clock. Flat timing, the partition's shift views and the phase maps now read copies of the SEQ Liberty without that line, which ``make icg-liberty`` writes to ``build/liberty`` (SS and FF, L, R and SL) with ``scripts/liberty/icg_open.py``; the generator stops when a gate lacks the line or a cell that is no clock gate has it, and ``make icg-liberty-selftest`` checks both. The counts were taken in shift at SS on copies of the routed databases, the partition from its final netlist and SPEF, the top from ``final.odb`` and ``final.spef`` with the partition's view; a register counts as clocked when a rising edge reaches its clock pin (``arrival_max_rise``). ``scripts/flat/run_flat.py --runs "shift:ss shift:ff"`` on the same copies still passes, with setup +793.7 to +743.9 ps and hold +36.2 to +26.7 ps at SS and +8.8 to +6.8 ps at FF, and the partition's shift view at SS gains arcs on 772 pins, among them the setup of ``scan_in`` and the clock-to-output of ``scan_out[0]`` and ``scan_out[2]``.

.. list-table::
   :header-rows: 1

   * - level
     - registers
     - without a rising clock, kit / copies
     - unconstrained endpoints, kit / copies
   * - ``llc_subbank``
     - 6,468 (12 fakerams)
     - 5,118 / 0
     - 5,630 / 0
   * - ``llc_slice``
     - 10,678 (33 lockup latches)
     - 8,181 / 0
     - 8,623 / 3

The three endpoints left in the top are the D pins of ``u_regs.clk_side_up_reg``, ``u_test.reset_stage_1_reg`` and ``u_test.u_scan_en_sync.stage_1_reg``, unconstrained before as well. The hand-off has not been gathered again, and flat timing's func and capture runs have not been repeated with the copies.

Flat timing with the rebuilt partition
--------------------------------------

``make flat-timing FLAT_JOBS=2 FLAT_THREADS=3`` ran on the current top, built on early views of the first 150 x 130 um partition, with the final netlist and SPEF of the partition rebuilt at 150 x 144 um (``llc_subbank_route.rst``, Rebuild at 150 x 144 um) and the clock-gate Liberty copies, in 31 minutes. Every net was annotated.

.. list-table::
   :header-rows: 1

   * - run
     - first partition
     - rebuilt partition
   * - func and capture setup at SS
     - -46.1 ps, TNS -2.42 ns
     - -52.5 ps, TNS -0.38 ns (into ``u_bank_0``; into ``u_bank_7`` -28.4, out of ``u_bank_4`` -27.5, into ``u_bank_3`` -14.9, into ``u_bank_2`` -7.0 ps)
   * - func and capture hold at FF
     - -16.4 ps (into ``u_bank_4``)
     - -11.6 ps (out of ``u_bank_7``; out of ``u_bank_2`` -0.2 ps), TNS -26.8 ps
   * - shift, setup and hold at SS, hold at FF
     - +793.7, +36.2 and +8.8 ps
     - +696.5, +31.0 and +6.8 ps, every phase crossing holding

Every miss lies at the partition boundary, on a top whose tree was balanced to other views, and the rebuilt partition left only a sixth of the TNS. The top is to be built again on the new outline with its new clock stage and balanced to the rebuilt partition's views, whose insertion at SS is 262 to 429 ps.

Fifth sign-off run: the top rebuilt at 650 x 408 um
===================================================

The top of ``llc_slice_route.rst`` (Rebuild at 650 x 408 um on the partition's final views; Scan enable slew in the ECO, and setup by threshold voltage), built by the flow of commit aec0227, with the signed-off partition's views and GDS. The flow's own figures on the final database's extracted SPEF: setup +10.5 ps at SS (TNS 0), hold +17.7 ps at SS and +11.2 ps at FF.

Flat timing on the rebuilt top
------------------------------

``make flat-timing FLAT_JOBS=2 FLAT_THREADS=2`` (about 32 min) with the partition's final netlist and SPEF in all eight places:

::

  func    ss    setup WNS    -23.1 TNS      -51.3  hold WNS     38.4 TNS        0.0  boundary hold     38.5  unannotated    0    641 s  FAIL
  func    ff    setup WNS        - TNS          -  hold WNS    -12.1 TNS    -1658.6  boundary hold    -12.1  unannotated    0    557 s  FAIL
  capture ss    setup WNS    -23.1 TNS      -51.3  hold WNS     38.4 TNS        0.0  boundary hold     38.5  unannotated    0    647 s  FAIL
  capture ff    setup WNS        - TNS          -  hold WNS    -12.1 TNS    -1658.6  boundary hold    -12.1  unannotated    0    571 s  FAIL
  shift   ss    setup WNS    694.1 TNS        0.0  hold WNS     38.4 TNS        0.0  boundary hold    139.1  unannotated    0    954 s  PASS
  shift   ff    setup WNS        - TNS          -  hold WNS      9.5 TNS        0.0  boundary hold     40.2  unannotated    0    854 s  PASS

Shift passes in both corners and every phase crossing holds (+9.5 ps at FF at worst, within one phase). Against the earlier top (setup -52.5 ps, TNS -382.3 ps; hold -11.6 ps), setup is better and now misses only into ``u_bank_3``; hold misses only out of ``u_bank_2``:

- Hold, -12.1 ps at FF, from the ``ret_data`` registers of ``u_bank_2`` into ``u_xbar.g_buffer[2]`` (``flit_0_here`` and ``flit_1_here``). The flat path launches at 380.2 ps on the partition's register and reaches the top pin after 223 ps from the partition's clock pin. The partition's FF view gave that arc (clock to ``ret_data[145]``) 250 to 256 ps, about 27 ps slow for hold; the cause is the view session's output load (Partition views against flat timing, below). The top's own hold repair is judged on the view and saw these paths above its margin. ``u_bank_2``'s clock pin also arrives earliest of the eight against its target at FF (-14.0 ps on the ECO's database); the other partitions' outputs hold by +1.2 ps (``u_bank_1``) to +52.7 ps.
- Setup, -23.1 ps at SS, four endpoints, from ``u_intake.g_buffer[0].u_buffer.read_ptr`` into ``u_bank_3/u_dpath.wr_q_data``, whose input path inside the partition runs through six hold buffers (the last five alone 144 ps at SS) that the partition's own hold repair put on its input budget.

Both misses sit at the partition boundary, where the top reads the partition through its views.

Partition views against flat timing
-----------------------------------

``write_timing_model`` times the partition without the derates of its SDC (it sets them aside while it builds the model), at the slews of its session, gives each input one setup and one hold value found at zero data slew, and takes each clock-to-output arc from the latest path to the output. Read through such views, the top above saw its boundary up to 55 ps better for setup and 30 ps better for hold than flat timing does. Three causes were found in the view session, each measured on the partition's final database:

- Output load. The partition's SDC puts 10 fF on every output, and the view session read the SPEF before the SDC. The timer keeps the loads present at its first delay calculation in each net's reduced wires, so the model, which sets port loads aside, had the 10 fF in its arrivals and added the top's load over it. Clock to ``ret_data[145]`` at FF and 5.76 fF read 263.3 ps falling; with the load taken off before the SPEF is read, 236.6 ps. ``set_load 0`` after the first delay calculation changes nothing, which is why the order matters.
- Input checks. On ``wr_data[12]`` of ``u_bank_3`` at SS the view's setup value was -142.7 ps, where the flat path implies -88.0 ps: the six hold buffers behind the pin take 65.7 ps at the 167 ps slew that the top gives it, where the model timed them at zero slew, and late data against the early clock adds about 25 ps over the model's nominal figure.
- Early path. Without derates, the earliest arrival at each output is 6.6 to 13.1 ps before the latest at FF, since the clock's minimum and maximum arrival at the registers differ, and the model takes the latest.

The views of commit b356e20 (``flow/subbank/view_model.tcl``, ``view_checks.py``) take the load off before the SPEF is read, find each input's setup and hold again from the derated paths at clock slews of 20, 40 and 60 ps and data slews of 10 to 320 ps, and write them into the model as tables over both slews; the fast view's clock-to-output arcs take the early path. The clock slew for the model is 50 ps at SS, 35 at TT and 25 at FF, what the final top gives the partitions' pins. At a clock slew of 20 ps and a data slew of 10 ps the input values move by +40.4 ps on average for setup and +12.8 ps for hold at SS, +18.3 and +9.8 ps at FF.

``make view-boundary`` reads the final top of commit aec0227 through each set of views (worst slack over SS and FF on each copy's inputs and outputs, ps), against flat timing's boundary table at SS:

::

  copy      side   setup                        hold
                   old views  new views  flat   old views  new views
  u_bank_0  in        95.3       52.0    47.0      65.4       51.5
  u_bank_0  out       31.4       32.0    35.5      54.5       27.5
  u_bank_1  in       187.7      152.6   147.7      76.2       60.9
  u_bank_1  out      134.3      148.9   151.2      31.9        4.7
  u_bank_2  in        92.2       58.0    53.1      65.4       49.1
  u_bank_2  out       94.5      133.9   121.0      18.7       -8.5
  u_bank_3  in        31.4      -18.1   -23.1      96.7       94.7
  u_bank_3  out       24.6       62.9    65.3      54.1       27.3
  u_bank_4  in       131.1      103.0    98.3      14.7        0.0
  u_bank_4  out       10.5       16.2    18.2      83.1       56.3
  u_bank_5  in       200.2      170.4   165.9      71.2       54.5
  u_bank_5  out      169.0      221.1   223.7      32.8        5.8
  u_bank_6  in        59.2       28.4    23.4      71.0       55.0
  u_bank_6  out      113.2      165.2   152.7      33.7       16.1
  u_bank_7  in        53.6       21.3    16.3      46.7       35.3
  u_bank_7  out       25.9       81.8    81.9      50.0       23.2

With the new views the inputs read 4.5 to 5.0 ps better for setup than flat timing, and the outputs -3.5 to +12.9 ps. At FF, where flat timing reads hold -12.1 ps out of ``u_bank_2`` and +1.2 ps out of ``u_bank_1``, the new views read -8.5 and +4.7 ps: 3.5 to 3.6 ps better. That remainder is what a boundary model leaves (the top's wire ends on the pin's lumped load, and the tables are read between their points), and the top's repair margins of 10 ps for setup and 20 ps for hold cover it. Flat timing stays the check at the boundary.

The whole run
-------------

``signoff run signoff/llc_slice.toml -j 8 --record``, alone on the machine (an earlier start beside flat timing and a second build was killed when the 47 GB ran out). Checks as reported, with their time from the start:

::

  PASS  lock, size, structure, design, equiv, bench, coverage, rtl, gatesim, grid, mutants, macros, placement
  PASS  lvs          7 of 7 items passed, 3636 s
  PASS  parasitics   3 of 3 items passed, 4154 s
  FAIL  electrical   19 of 20 items passed, 4154 s
          fail pending/*: nothing fails under the pending row llc_slice:electrical: remove the row
  FAIL  slack        54 of 55 items passed, 4156 s
          fail pending/*: nothing fails under the pending row llc_slice:slack: remove the row
  PASS  corners, crossings
  PASS  drc          3 of 3 items passed, 4822 s
  FAIL  clocks       27 of 28 items passed, 6257 s
          fail pending/*: nothing fails under the pending row llc_slice:clocks: remove the row
  PASS  constrained, exceptions, sdc, power
  PASS  ir           2 of 2 items passed, 7441 s

Its timing reports give setup +10.5 ps at SS and hold +14.7 ps at FF in func and capture, setup +694.1 ps and hold +17.6 ps at FF in shift, and slew at most 0.286 ns (``wire21812/A`` at SS). The IR analysis gives 1.33% on VDD and 1.31% on VSS. The three failing checks met their limits and failed on pending rows that the earlier top needed; the rows, and that of ``levels``, are removed from ``signoff/pending``. The routing, goals and levels checks had not reported when this record was written, and the run's verdict cannot be a pass.

Sixth sign-off run: the rebuilt top signed off
==============================================

The database of the fifth run, unchanged (the flow of commit aec0227 on the signed-off partition's views of that build), with the pending rows of ``slack``, ``electrical``, ``clocks`` and ``levels`` removed. ``signoff run signoff/llc_slice.toml -j 8 --record`` took 2 h 50 min beside the view experiments above and a second build of the top (peak 21.8 GB):

::

  PASS  lock, size, structure, design, equiv, bench, coverage, rtl, placement, gatesim, lvs, mutants, crossings,
        drc, grid, power, parasitics, electrical, slack, corners, macros, ir, exceptions, clocks, constrained, sdc
  PASS  routing      6 of 6 items passed, 10190 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS llc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures (``runs/signoff.csv``): setup +10.5 ps at SS and hold +14.7 ps at FF in func and capture (hold +36.4 ps at SS); shift setup +694.1 ps at SS and hold +17.6 ps at FF; slew at most 0.286 ns (``wire21812/A`` at SS); clock pin slew at most 43.7 ps at TT; port registers within 34.9 ps of their mean at SS (``u_wbchain.credit_in_reg``); IR 1.33% on VDD at ``u_bank_2`` and 1.31% on VSS at ``u_bank_5``; 53,826 placed cells, 8,523.9 um2 of cells, 1.522 m of wire, 416.1 mW in the workload (398.9 mW of it in the SRAMs, at the specification's power). ``levels`` passes on the partition's own passing run.

This run reads the partition through the views of that build, whose boundary is up to 55 ps optimistic (Partition views against flat timing, above); flat timing on the same database fails at the boundary (Flat timing on the rebuilt top). The top is therefore built again on the new views, by the flow of commit 9598d39.

Flat timing on the top rebuilt on the new views
===============================================

The top of ``llc_slice_route.rst`` (Rebuild on the partition views of commit b356e20), built by the flow of commit 9598d39; its flow reads setup +11.2 ps at SS and hold +14.2 ps at SS and +10.7 ps at FF. ``make flat-timing FLAT_JOBS=2 FLAT_THREADS=2`` with ``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF`` and ``FLAT_PARTITION_DIR`` set to that build and its views, the partition's final netlist and SPEF in all eight places:

::

  func    ss    setup WNS      9.8 TNS        0.0  hold WNS     38.4 TNS        0.0  boundary hold     51.0  unannotated    0    704 s  PASS
  func    ff    setup WNS        - TNS          -  hold WNS      7.1 TNS        0.0  boundary hold      7.1  unannotated    0    588 s  PASS
  capture ss    setup WNS      9.8 TNS        0.0  hold WNS     38.4 TNS        0.0  boundary hold     51.0  unannotated    0    624 s  PASS
  capture ff    setup WNS        - TNS          -  hold WNS      7.1 TNS        0.0  boundary hold      7.1  unannotated    0    546 s  PASS
  shift   ss    setup WNS    710.1 TNS        0.0  hold WNS     38.4 TNS        0.0  boundary hold    127.6  unannotated    0    925 s  PASS
  shift   ff    setup WNS        - TNS          -  hold WNS      9.5 TNS        0.0  boundary hold     34.1  unannotated    0    836 s  PASS

  FLAT TIMING PASS: 6 runs, no negative slack, every net annotated

Setup into ``u_bank_3``, -23.1 ps on the top of aec0227, is now +9.8 ps, the worst setup of the design; hold out of ``u_bank_2``, -12.1 ps at FF, is +15.9 ps, and the worst hold at FF is +7.1 ps out of ``u_bank_5``. Against the flow's own figures on the same database, flat timing reads setup 1.4 ps and hold at FF 3.6 ps worse, inside the 5 ps that the new views were measured to stray. Boundary slacks by copy (ps):

::

  copy      setup in  setup out  hold in SS  hold out SS  hold in FF  hold out FF
  u_bank_0      33.5       64.3       140.7         51.0        69.6         10.8
  u_bank_1      98.7      121.3       149.6         88.7        65.8         18.7
  u_bank_2      75.9      109.6        89.4        111.1        49.1         15.9
  u_bank_3       9.8       57.5       189.5         68.3        83.8         22.5
  u_bank_4      81.1       14.0       153.5         92.7        48.2         44.8
  u_bank_5     137.0      216.8       136.0         78.1        71.1          7.1
  u_bank_6     108.9      123.0       122.8         84.4        63.5         12.1
  u_bank_7      41.6       53.5       113.9         87.6        33.3         43.0

Shift passes in both corners (setup +710.1 ps at SS, hold +38.4 ps at SS and +9.5 ps at FF), and every phase crossing holds, at +9.5 ps at FF at worst, within one phase.

Own checks on the top rebuilt on the new views
----------------------------------------------

Each with ``SLICE_BUILD=build/llc_slice_next SLICE_PARTITION_DIR=build/llc_subbank/views_next`` (the scan targets with ``SCAN_SLICE_ODB`` and ``SCAN_SLICE_MAP`` on that build's ``final.odb`` and ``scan_chains.tsv``, ``SCAN_SUBBANK_ODB`` on the partition's ``7_final.odb``), at four threads, beside the seventh sign-off run:

- ``make floorplan-final``: 8 partition and 12 top checks pass; SLVT 736 of 55,748 logic cells (1.3%), widest channel 10.03 um, 735 mesh pins on the west edge and 621 memory pins on the east edge within the spine, chains of 2,654, 2,708, 2,659 and 2,607 flops (3.7%). ``make floorplan-final-selftest`` passes (the pin checks fail on two pins moved off the spine).
- ``make scan-sim-slice``: ``SCAN SHIFT PASS llc_slice: chains of 15566, 15620, 15571, 15519 bits, 31368 shifts, 13 clock probes in turn, order as in the map`` (634 s). ``make scan-sim-selftest`` passes (a broken link, a short map and open phase gates each fail it).
- ``make xcheck-slice``: ``X CHECK PASS llc_slice: control outputs known for 200 cycles after reset, both ready high``.
- ``make shift-ir SHIFT_IR_SLICE_ODB=build/llc_slice_next/final.odb`` (60 min): the partition 0.612% VDD and 0.606% VSS (window 0), the top 0.777% VDD and 0.770% VSS (window 3, at ``hold41392`` on the spine's south edge), the two added 1.389% VDD and 1.376% VSS against 3% (estimates, the SRAMs at the specification's power). ``make shift-ir-selftest`` passes.
- ``make flat-timing-selftest`` on the same database and views, after the run: ``FLAT TIMING SELF-TEST PASS: the check failed on a missing partition SPEF, a hold violation into u_bank_5 and a partition SPEF short of 20 nets``.
- ``make cell-kinds``: 55,756 cells without taps and fill: 22,769 logic cells, 10,678 flops and latches, 185 clock gates, 2,526 clock tree cells, 12,551 repeaters, 95 setup, 6,073 hold and 785 port buffers, 78 ties, 8 partitions and 8 clock-cluster cells.

Seventh sign-off run: the top rebuilt on the new views
======================================================

The top of ``llc_slice_route.rst`` (Rebuild on the partition views of commit b356e20), built by the flow of commit 9598d39, with the partition views of that commit from the signed-off partition's database. ``signoff run signoff/llc_slice.toml -D build=build/llc_slice_next -D partition=build/llc_subbank/views_next -j 8 --record`` took 2 h 46 min, beside the own checks above and a release build at lower priority (an earlier start of the same run was stopped after 2 h 10 min, with every check to ``corners`` passed, when that release build was stopped):

::

  PASS  lock, size, structure, design, equiv, bench, coverage, rtl, gatesim, lvs, mutants, crossings, grid,
        power, placement, drc, parasitics, electrical, slack, corners, macros
  PASS  ir           2 of 2 items passed, 7233 s
  PASS  exceptions, clocks, constrained, sdc
  PASS  routing      6 of 6 items passed, 9989 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS llc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures (``runs/signoff.csv``):

- setup +11.2 ps at SS in func and capture (``u_bank_4/wb_data[21]`` to ``mem_wb_data[21]_reg/D``); hold +7.0 ps at SS, +11.1 ps at TT and +9.0 ps at FF, all on mesh write-data inputs into the intake buffer (``mesh_wdat_data[29]`` to ``u_intake.g_buffer[0].u_buffer.push_data[29]_reg/D`` at SS);
- shift setup +614.6 ps at SS, hold +18.8 ps at FF;
- slew at most 0.302 ns (``u_intake.g_buffer[1].u_buffer.g_entry[2].entry[18]_reg/SE`` at FF), capacitance at most 14.17 fF;
- clock pin slew at most 37.7 ps at TT; port registers within 36.1 ps of their mean at SS (``u_snoop.credit_in_reg``, against 62.5 ps);
- IR 1.33% on VDD at ``u_bank_2`` and 1.31% on VSS at ``u_bank_5`` (estimates, the SRAMs at the specification's power);
- 55,748 placed cells, 8,677.4 um2 of cells, 1.542 m of wire, 0 routing violations, 416.2 mW in the workload (398.9 mW of it in the SRAMs).

Against the sixth run, on the top of aec0227, setup is 0.7 ps better and hold at FF 5.7 ps worse (+14.7 ps then); flat timing, which failed on that top by -23.1 ps of setup and -12.1 ps of hold, passes on this one (Flat timing on the top rebuilt on the new views). This database is the signed-off top; ``build/llc_slice_next`` became ``build/llc_slice`` and the partition views of b356e20 ``build/llc_subbank/views`` after the run, and the ``flat_timing`` row left ``signoff/pending``.

``make handoff`` after the renames (17 min, six threads) wrote 16 views of each level to ``build/handoff`` from these databases: the signed-off partition's GDS, abstract, netlist, SPEF at SS, TT and FF, func and shift Liberty at SS and FF, constraints of the three modes, pin order, chain and phase maps; the top's GDS (342.7 MB), abstract, netlist, SPEF, func and capture Liberty at SS and FF, constraints of the three modes, pin order, chain and phase maps. The partition's capture constraints equal its func constraints, as the target checks.
