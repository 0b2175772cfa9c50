Release runs
============

A release is ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout of the release commit, with ``build/`` empty: both levels to GDS and their views, ``signoff run --release`` on each level, and the own checks on the final databases. The figures of a release are its own run's.

Release build of commit 9598d39 (stopped)
-----------------------------------------

Started in a clean checkout with ``nice -n 19``, beside the sixth sign-off run of the top and the top's rebuild on the new partition views. It was stopped once by the end of a working session in the partition's clock pin ECO and resumed from its last finished stage with the same command and commit (the stages follow the content of their inputs, so no finished stage ran again).

The partition's stages against those of the signed-off build of the same flow (``build/llc_subbank``):

.. list-table::
   :header-rows: 1

   * - stage
     - signed-off build
     - release build
   * - synthesis, floorplan
     - 31,460 cells
     - the same netlist, byte for byte; floorplan databases differ
   * - global route, setup / hold at SS
     - +25.26 / +8.67 ps
     - +24.81 / +7.09 ps
   * - ECO, after, setup / hold at FF
     - +198.1 / +8.2 ps
     - +196.4 / +10.0 ps
   * - clock pin ECO, slowest clock pin at TT before
     - 72.2 ps
     - 112.4 ps
   * - clock pin ECO, hold at TT before / after
     - +20.3 / +21.6 ps
     - +20.3 / -14.9 ps
   * - final, setup at SS / hold at FF
     - +43.96 / +9.46 ps
     - +41.49 / -27.15 ps (TNS -125.6 ps)
   * - final cells
     - 36,542
     - 36,639

The partition's ``signoff run signoff/llc_subbank.toml --release`` reported, before the build was stopped:

::

  PASS  lock, placement, size, structure, grid, design, crossings, lvs, equiv, parasitics, electrical, corners,
        power, coverage, bench, rtl, ir, exceptions, clocks, constrained, sdc
  FAIL  slack        48 of 54 items passed, 1261 s
          fail hold/func/FF: -0.027152 ns (at least 0), u_dpath.g_buffer[1].g_half[1].half_q[51]_reg/QN to
            u_dpath.g_buffer[0].g_half[0].half_q[76]_reg/SI; 7 of 13754 endpoints miss, by 0.1256 ns in all
          (the same path fails hold in func, capture and shift, at TT by -0.0149 ns and at FF)

The cause is in ``llc_subbank_route.rst`` (Trunk registers and the clock pin ECO): the clock pin ECO moved a register off a trunk after hold had been repaired, and the trunk's other leaves were then clocked 59 ps earlier. The run-to-run difference that made this build's trunk slower than the signed-off one is in the same record (Run-to-run differences). Commit 1a719c8 fixes both, so the build was stopped with its top at the clock tree stage, and the release starts again from that commit.

Release build of commit 1a719c8 (stopped)
------------------------------------------

Started at 08:09 in a clean checkout (``build/`` empty) with ``nice -n 19 make signoff SIGNOFF_ARGS=--release``, beside the seventh sign-off run of the top. Stage by stage so far:

- Synthesis gave the same netlist as the signed-off build, byte for byte, and the floorplan the same database as two test runs of the new ``floorplan.tcl`` in another folder. Global placement from that floorplan equals, byte for byte, a second global placement of it in another folder.
- The clock tree stage moved the two trunk registers (``half_q[106]_reg`` 13.5 um, ``half_q[15]_reg`` 10.9 um) and read setup +15.9 ps and hold +9.7 ps after repair. Global route: setup +20.2 ps, hold +10.0 ps.
- ECO, after: setup +45.8 ps at SS, hold +36.8 ps at SS and +11.1 ps at FF. The clock pin ECO found its slowest clock pin at 41.1 ps at TT and moved none.
- Final: setup +45.77 ps at SS, hold +11.09 ps at FF, TNS 0 (against +43.96 and +9.46 ps in the signed-off build).

The partition's ``signoff run --release`` had reported this much when this record was written, with the top's build at its clock tree stage:

::

  PASS  lock, size, structure, design, equiv, crossings, grid, parasitics, electrical, corners
  FAIL  lvs          6 of 7 items passed, 172 s
          fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS: on M2 at 146.496 34.137 um,
            on M2 at 146.496 34.677 um, on M2 at 146.496 35.217 um, on M2 at 128.814 40.995 um, on M2 at 74.676 43.857 um
  PASS  slack        54 of 54 items passed, 1612 s

Slack passes in every mode and corner. When the build was stopped, the run had reported two more groups that fail, and had not yet reported drc, levels and the groups after them:

::

  FAIL  routing      5 of 22 items passed, 3044 s
          fail rules/Corner_Spacing/M2: 719 in .../routing/violations.txt: _00017_ and _02557_ at 30.555 41.985 um, ...
          note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Its list holds 23,571 markers: minimum area 17,302 (13,786 on M2), corner spacing 6,240, and 29 of end-of-line and metal spacing.

Wire patches
~~~~~~~~~~~~

DEFs written from the stage databases of this build hold 72,247 ``RECT`` patches after the ECO stage and after the threshold-voltage swaps, and 6 after the clock pin ECO. That stage extracts the wires to time its clock pins, and ``extract_parasitics`` takes the patches out of the database in memory. In the signed-off build the stage moved a pin and routed the partition again, which made new patches before the database was written. Here it moved none and wrote the stripped database, and the final stage streamed it. Commit 5675000 copies the input database unchanged when no pin moves. Every other stage that extracts writes its database before the extraction, or routes again after it.

Wire ends
~~~~~~~~~

The five shapes were traced in the stream log and the GDS (read with KLayout's Python module):

- The stream log holds five warnings, ``Joining path (or parts of it) because of short-edged begin or end segments``, whose first points (in the reader's 0.25 nm units) are the wires of the five places: nets ``_07598_``, ``_07613_``, ``_07616_`` (scan data into ``u_dir.e_groups`` registers), ``_07825_`` and ``net13160``.
- Each wire in the DEF ends in a 3 nm M2 segment with extension 0 after a segment with the default extension, for example ``VIA23 ( 146490 * ) ( 146493 * 0 )``. The database gives the longer segment its 9 nm (half-width) extension beyond the point between them, so its metal reaches x = 146.499 um.
- KLayout's DEF reader joins such an end segment to the one before it when both the segment and its end extension are shorter than half the width. The joined path keeps only the outer extensions and ends at x = 146.493 um. The 6 nm sliver between, centred at 146.496 um, is the missing shape. The same holds for the other four.
- The GDS of this build holds exactly five paths of more than two points, one for each place; the GDS of the signed-off partition holds none, and its stream log no such warning. The top's signed-off GDS has no such warning either.

The cause is the stream, not the database: the routed wires are the ones that the detailed router wrote and that sign-off reads. Commit f2e4ad6 puts each joined path back as its segments, each with half the width of extension at every interior point and the path's own extensions at its ends (``flow/common/def_paths.py``, used by the streams of both levels). ``make stream-selftest`` holds it on a two-wire case (``tests/cases/stream``) whose plain read loses the extension. This build's final DEF, streamed again with the repair, gave a GDS with no path of more than two points, and ``signoff run signoff/llc_subbank.toml --only lvs`` on it (the build's other files unchanged) passes 7 of 7 items in 101 s.

With both fixes, the final stage run again in another folder on this build's threshold-voltage database (the clock pin ECO's copy when no pin moves) kept all 72,247 patches and read the same slack (setup +45.77 ps at SS, hold +11.09 ps at FF), and ``signoff run signoff/llc_subbank.toml --only routing,lvs`` on its database and GDS passed both (routing 6 of 6 items in 306 s, lvs 7 of 7 in 115 s).

Both fixes change the partition's stages, so this build was stopped with its top at global route and is kept for comparison. A release run of f2e4ad6 was stopped in its synthesis once the wire patches were found, and the release starts again from an empty build at commit bc27ce9, whose ``make signoff`` also runs the light own checks beside the top's sign-off run and keeps a finished level's verdict when it resumes.

Release run of commit bc27ce9
-----------------------------

Started on 27 December at 12:26 in a clean checkout (``build/`` empty) with ``nice -n 19 make signoff SIGNOFF_ARGS=--release``.

- Partition: every stage database up to the threshold-voltage swaps equals, byte for byte, that of the build of 1a719c8 (floorplan, global placement, placement, scan, clock tree, global route, route, ECO, swaps). The clock pin ECO moved no pin, and its database is a copy of its input.
- Final: setup +45.77 ps at SS, hold +11.09 ps at FF, TNS 0 (as in the build of 1a719c8); the final DEF holds 73,235 ``RECT`` statements against 994 there.
- The stream log holds no joined path. With its patches kept, the database gives wire ``_07598_`` as separate segments (``NEW M2 ( 146490 34137 ) ( 146493 * 0 )``), which the DEF reader does not join; the wire-end repair found nothing to do here, and stays for any wire written as one path.
- The partition's ``signoff run signoff/llc_subbank.toml -j 4 --release`` ran from 14:47 to 15:36, beside the top's build, and gave:

  ::

    SIGNOFF PASS llc_subbank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  Setup +21.4 ps at SS (``wb_grant`` to the enable of ``u_dpath.u_wb_gate.u_icg``), hold +11.1 ps at FF (``u_dpath.g_buffer[3].g_half[0].half_q[168]_reg`` to ``u_data_ram_3`` ``wd_in[40]``), lvs 7 of 7 and routing with 0 violations, clock pin slew at most 41.1 ps at TT, port registers within 34.5 ps of their mean at SS, no pin over the slew limit (worst 0.304 ns at FF), IR 0.48% VDD and 0.52% VSS (estimate), 49.87 mW on the workload, 31,461 cells from synthesis, 440,840 um of wire.
- Top: synthesis gave the netlist of the signed-off top, byte for byte. The clock tree stage read setup +0.2 ps and hold +21.0 ps at SS and +20.0 ps at FF after repair; global route setup +18.2 ps at SS, hold +22.8 and +18.6 ps (the signed-off build: 0.0, +21.4 and +17.5 ps). Detailed routing took 61.5 min and left 2,481 markers, which the ECO routes again as it did the signed-off build's 2,327. The ECO started at 16:28.
- Beside the top's ECO, two of the partition's own checks were run on the release partition outside the release command, into folders of their own: ``make scan-sim-subbank`` (SCAN SHIFT PASS, four chains of 1,614 bits, order as in the map) and ``make xcheck-subbank`` (X CHECK PASS, control outputs known for 160 cycles after reset). The release command runs both again after the top's sign-off run.

The release run of bc27ce9 was stopped in the top's ECO by the end of a working session. Commit 35b9caa then changed the spine's RTL and constraints (``llc_slice_spine_fixes.rst``), so the release starts again from an empty build.

Release run of commit b8b3261
-----------------------------

Started on 27 December at 23:38 in a clean checkout of commit 35b9caa (``build/`` empty) with ``nice -n 19 make signoff SIGNOFF_ARGS=--release``. At 00:56, in the partition's ECO, the checkout was moved to commit b8b3261, which changes no input of any stage (the own checks, the bench and the documents), so that the sign-off runs and own checks are those of b8b3261.

- Partition: the flow and RTL are those of bc27ce9 except a comment in ``constraints/llc_subbank.sdc``. Every figure matches that release's: ECO, after, setup +45.8 ps at SS, hold +36.8 ps at SS and +11.1 ps at FF; final setup +45.77 ps at SS, hold +11.09 ps at FF, TNS 0; 73,235 ``RECT`` statements in the final DEF; no joined path in the stream log.
- The partition's ``signoff run signoff/llc_subbank.toml -j 4 --release`` ran from 01:28 to 02:16, beside the top's build, and gave:

  ::

    SIGNOFF PASS llc_subbank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  Setup +21.4 ps at SS, hold +11.1 ps at FF, drc and routing with 0 violations, lvs 7 of 7, clock pin slew at most 41.1 ps at TT, port registers within 34.5 ps of their mean at SS, IR 0.52% (3.65 mV, estimate), 49.87 mW on the workload, as in the release run of bc27ce9.
- Two of the partition's own checks ran on the release partition outside the release command, into folders of their own: ``make scan-sim-subbank`` (SCAN SHIFT PASS, four chains of 1,614 bits, 3,356 shifts, order as in the map) and ``make xcheck-subbank`` (X CHECK PASS, control outputs known for 160 cycles after reset, ``init_done`` high). The release command runs both again after the top's sign-off run.
- Top: synthesis on the release partition's views gives 36,152 cells (10,647 flops), against 36,179 before commit 35b9caa. Scan stitching takes every SE pin to ``u_scan_enable_gate`` and gives chains of 2,656, 2,708, 2,659 and 2,607 flops, as before.
- Top, stage by stage: detailed placement setup +0.6 ps at SS; clock tree, after repair, setup +0.2 ps at SS and hold +20.1 ps at SS and +20.0 ps at FF; global route setup -12.4 ps at SS (TNS -35.6 ps), hold +24.6 and +16.4 ps. The release run of bc27ce9 read +18.2 ps of setup at global route, and its ECO and threshold-voltage stages repair setup on the extracted routes. The worst path at global route runs from ``u_xbar.column_select[20]_reg`` to ``u_xbar.out_data[120]_reg``, launched 118 ps later than it is captured.
- Top, detailed route: 59.2 min, 2,401 markers (2,481 in the release run of bc27ce9), which the ECO routes again.
- Top, ECO (97 min): on the extracted routes before repair, setup -75.5 ps at SS and hold -6.1 ps at FF. One clock pin over 50 ps got a buffer, slew repair inserted 480 buffers in 381 nets, setup repair resized 40 cells (37 by threshold voltage), and hold repair inserted 26 buffers. After the new route of every signal net (0 violations): setup -35.6 ps at SS (TNS -96.9 ps, ``u_wbchain.select_first[0]_reg`` to ``mem_wb_data[6]_reg``, captured 164 ps earlier than launched), hold +11.4 ps at SS and +1.7 ps at FF.
- Top, threshold-voltage stage: 30 cells changed flavour, and setup reads +10.4 ps at SS with hold unchanged.
- Top, final: setup +10.4 ps at SS, TNS 0, hold +11.4 ps at SS and +1.7 ps at FF (the flow's own extraction). The GDS holds 228 cells with the partition's GDS, and the stream log no joined path.
- ``make floorplan-final`` in the release command passes every check on both levels: top SLVT 2.0% of 56,967 logic cells, channels 10.03 um, chains of 2,656, 2,708, 2,659 and 2,607 flops (3.7%); partition utilization 56.7%, SLVT 6.2%, chains of 1,614 (0.0%).
- Own checks beside the top's sign-off run, in the release command, by 05:06: ``make scan-sim`` passes on both levels (the top's chains of 15,568, 15,620, 15,571 and 15,519 bits, 31,368 shifts), ``make scan-in-proof`` passes, and ``make scan-enable-proof`` passes on the top's final netlist (the SE pins of 10,630 scan flops, 0 to 37 buffers from ``u_scan_enable_gate``, and the ``scan_en`` pins of 8 partitions, 7 to 36 buffers). ``make xcheck`` had passed on the partition.
- The top's ``signoff run --release`` started at 04:55 and had passed lock, size, design, structure, equiv, bench, coverage and rtl by 05:06. This session ended during it and during the own checks beside it, so the top's sign-off, the rest of the own checks, flat timing and the hand-off are still to come. A new ``make signoff SIGNOFF_ARGS=--release`` in the same checkout resumes from the final databases and keeps the partition's verdict. That build folder was lost with the machine before the run could resume, so the release starts again from an empty build.

Release run of commit 09aff10
-----------------------------

Started on 28 December at 05:38 in a clean checkout of commit 09aff10 (``build/`` empty) with ``nice -n 5 make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12``. Commit 09aff10 differs from b8b3261 in documents and in the recipe of ``make subbank-views``, which now runs its six sessions (three corners, three modes) side by side; no script, constraint or RTL file that a stage reads changed. A first start at 05:33, from commit 61d0a96, was stopped in the partition's global placement to take up the new recipe; its synthesis and floorplan were kept, since their inputs are the same.

- Partition: every stage figure repeats the release run of b8b3261. Synthesis 31,461 cells; ECO, after, setup +45.8 ps at SS, hold +36.8 ps at SS and +11.1 ps at FF; final setup +45.77 ps at SS, hold +11.09 ps at FF. The build from synthesis to its views took 2 h 3 min (05:33 to 07:36), and the six view sessions together 1 minute.
- The partition's ``signoff run signoff/llc_subbank.toml -j 4 --release`` ran from 07:36 to 08:36, beside the top's build, and gave:

  ::

    SIGNOFF PASS llc_subbank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  Setup +21.4 ps at SS, hold +11.1 ps at FF, routing with 0 violations, IR 0.52% (3.65 mV, estimate), 49.87 mW on the workload, as in the release runs of bc27ce9 and b8b3261.
- Top, stage by stage: clock tree, after repair, setup +0.2 ps at SS and hold +20.1 ps at SS and +20.0 ps at FF; global route setup -12.4 ps at SS (TNS -35.6 ps), hold +24.6 and +16.4 ps, as in the release run of b8b3261.
- Top, detailed route 70.5 min (2,401 markers); ECO 101 min (before: setup -75.5 ps at SS, hold -6.1 ps at FF; one clock pin buffered, 480 slew buffers, 40 cells resized, 26 hold buffers that reach the 20 ps margin; after the new route of every signal net, 0 violations, setup -35.6 ps at SS and hold +11.4 ps at SS and +1.7 ps at FF); threshold-voltage stage setup +10.4 ps at SS; final setup +10.4 ps at SS, hold +11.4 ps at SS and +1.7 ps at FF. Every figure repeats the release run of b8b3261. The GDS holds 228 cells with the partition's GDS.
- Own checks in the release command, beside the top's sign-off run (11:22 to 12:29): ``make floorplan-final`` passes on both levels (top SLVT 2.0%, channels 10.03 um, chains of 2,656, 2,708, 2,659 and 2,607 flops, 3.7%); ``make scan-sim`` passes on both levels (31,368 shifts at the top); ``make scan-in-proof`` and ``make scan-enable-proof`` pass (10,630 SE pins and 8 partition ``scan_en`` pins, all behind ``u_scan_enable_gate``); ``make reset-crossings`` passes (13 endpoints on other clocks reached from ``rst_n``, 2 from ``hresetn``, each reset by its source); ``make xcheck`` passes on both levels; ``make shift-ir`` passes (partition 0.595%, top 0.940% of 0.7 V).
- The top's ``signoff run signoff/llc_slice.toml -j 12 --release`` ran from 11:22 to 13:44 (8,529 s, the routing check last) and gave:

  ::

    FAIL  record       16 of 18 items passed, 0 s
            fail excepted_endpoints: 14872, recorded as 15370 (within 0.02)
            fail exceptions: 14, recorded as 15 (within 0.02)
    SIGNOFF FAIL llc_slice (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

  Every other check passed: setup +10.4 ps at SS, hold +1.7 ps at FF, routing and DRC with 0 violations, IR 1.32% (9.27 mV) with VDD and VSS at the 520 points of each list that ``scripts/bump_sources.py`` writes, 415.69 mW on the workload. ``runs/signoff.csv`` still held the count of 15 exceptions of the design before the reset crossing entry was narrowed to the release of the two resets; the design now has 14. The figures of the ``exceptions`` check were recorded again with ``signoff run signoff/llc_slice.toml --only exceptions --record`` on the same build.
- ``make flat-timing`` then began at 13:44. Its ``func`` and ``capture`` runs at FF fail hold by -1.0 ps (TNS -1.8 ps), from ``u_bank_5``'s ``ret_data`` registers into ``u_xbar.g_buffer[5].flit_0_here[236]_reg`` (-1.0 ps) and ``flit_1_here[65]_reg`` (-0.8 ps); the same paths read +3.1 and +1.7 ps through the partition's FF view, 2.5 to 4.1 ps better. The other endpoints of ``u_bank_5`` under 8 ps flat are three entries of ``u_snoop.g_queue[5]`` (+2.2, +4.5 and +7.1 ps). Setup at SS reads +5.5 ps (into ``u_bank_3``). The ECO had repaired these paths to its 20 ps margin, and its new route of every net took up to 18 ps of it back. The session ended before the ``shift`` runs and the hand-off. The top is taken on by the hold margin stage below.

Hold margin stage
-----------------

``flow/slice/hold.tcl`` (``make slice-hold``) runs on the database of the threshold-voltage stage and the ECO's SPEF, and brings every endpoint under 8 ps of hold, at SS or FF, over that margin by flavour swaps alone, so that no wire changes: first the top's cells on the data path one flavour slower, then the top's cells on the capture clock path that the launch clock path does not share one flavour faster, each kept only when it raises its endpoint, lowers the sum of the shortfalls, and keeps setup at SS at 10 ps or at what it was. The margin is twice the largest error of the partition's FF view seen above. Before it was written, copies of the flat timing session with the swaps made by ``replace_cell`` read ``place30822`` from L to R as -1.0 to +2.2 ps on ``flit_0_here[236]_reg`` and ``clock_gate_trim39999`` from R to L as -0.8 to +4.9 ps on ``flit_1_here[65]_reg``, each with setup at SS unchanged at +5.5 ps.

On the database of the release run of 09aff10 the stage found 5 endpoints under 8 ps (shortfall 17.9 ps), made 7 swaps on 5 cells in 7 trials (``place30822`` L to R; ``clock_gate_trim39999`` and ``clock_gate_trim40025`` R to L, then L to SL; ``clkbuf_3_0__f_clock_gate_clone_86_net`` and ``clock_gate_trim34716`` R to L), and left none under the margin. Setup reads +10.3 ps at SS and hold +11.4 ps at SS and +9.6 ps at FF, in func and with ``test_mode`` free; all 62,767 routed nets keep their wires. The stage took 108 s in the build of the next release run.

Release run of commit 20d712e
-----------------------------

Started on 28 December at 16:46 with ``nice -n 5 make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=11`` in the checkout and build folder of the release run of 09aff10, at commit 20d712e, which adds the hold margin stage and the record of 14 exceptions. The stages are redone when their inputs' content changes: the partition's stages and the top's up to the threshold-voltage stage were kept; the top's hold margin stage, final stage and GDS had been run in the same folder from the same files before the commit (16:30 to 16:45). The partition's clock pin ECO ran again, since its database kept the date of the database that it copies when it has nothing to change, and gave the same database; commit 609c787 gives the copy the time of the stage, and a make run on it afterwards in this folder ran the stage once, wrote the same database and then found it and the partition's final stage up to date.

- Top, hold margin stage: the 7 swaps above; final setup +10.3 ps at SS, TNS 0, hold +17.4 ps at SS and +9.6 ps at FF (the flow's own extraction). The GDS holds 230 cells with the partition's GDS.
- The partition's ``signoff run signoff/llc_subbank.toml -j 4 --release``, from 16:46, beside the top's run:

  ::

    SIGNOFF PASS llc_subbank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  Setup +21.4 ps at SS (``wb_grant`` to the enable of ``u_dpath.u_wb_gate.u_icg``), hold +11.1 ps at FF, routing with 0 violations and 0 opens of 43,671 nets, IR 0.48% VDD and 0.52% VSS (estimate), 49.87 mW on the workload.
- The top's ``signoff run signoff/llc_slice.toml -j 11 --release``, from 16:46 to 19:10 (8,666 s):

  ::

    SIGNOFF PASS llc_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  Setup +10.3 ps at SS (``u_wbchain.select_first[0]_reg`` to ``mem_wb_data[9]_reg``), hold +24.0 ps at SS and +9.6 ps at FF (``u_bank_5/ret_data[2]`` into ``u_xbar.g_buffer[5].flit_0_here[2]_reg``) in func and capture; shift setup +612.7 ps at SS and hold +13.2 ps at FF. Routing 0 violations and 0 opens of 62,830 nets; IR 1.32% VDD (9.27 mV at ``u_bank_2``) and 1.31% VSS (estimates) from the 520 points per rail of ``scripts/bump_sources.py``; clock pin slew 43.2 ps at TT; port registers within 35.7 ps of their mean at SS; worst slew 0.310 ns at SS; 415.69 mW on the workload; 14 exceptions over 14,872 endpoints, as recorded.
- Own checks in the release command, beside the top's run: ``make floorplan-final`` passes on both levels (top SLVT 1,131 of 56,967 logic cells, 2.0%; partition utilization 56.7%, SLVT 6.2%; chains 0.0% and 3.7%); ``make scan-sim`` passes on both levels; ``make scan-in-proof``, ``make scan-enable-proof`` and ``make reset-crossings`` pass with the figures of the run of 09aff10; ``make xcheck`` passes on both levels; ``make shift-ir`` passes (partition 0.595%, top 0.940% of 0.7 V, estimates).
- ``make cell-kinds`` on the final databases, beside the sign-off runs: the top 22,790 logic cells, 10,680 flops and latches, 2,421 clock tree cells, 12,091 repeaters, 7,849 hold buffers; the partition 21,963 logic cells, 6,456 flops, 1,000 clock tree cells, 4,408 repeaters, 2,514 hold buffers.
- ``make flat-timing`` after both sign-off runs (19:11 to 19:45):

  ::

    func    ss    setup WNS      5.5 TNS        0.0  hold WNS     32.7 TNS        0.0  boundary hold     32.7  unannotated    0    522 s  PASS
    func    ff    setup WNS        - TNS          -  hold WNS      5.8 TNS        0.0  boundary hold      5.8  unannotated    0    461 s  PASS
    capture ss    setup WNS      5.5 TNS        0.0  hold WNS     32.7 TNS        0.0  boundary hold     32.7  unannotated    0    495 s  PASS
    capture ff    setup WNS        - TNS          -  hold WNS      5.8 TNS        0.0  boundary hold      5.8  unannotated    0    434 s  PASS
    shift   ss    setup WNS    724.3 TNS        0.0  hold WNS     37.9 TNS        0.0  boundary hold     87.9  unannotated    0    847 s  PASS
    shift   ff    setup WNS        - TNS          -  hold WNS     10.5 TNS        0.0  boundary hold     10.5  unannotated    0    763 s  PASS
    FLAT TIMING PASS: 6 runs, no negative slack, every net annotated

  Every phase crossing holds (10.5 ps at FF within phase 0, over 2 ns between phases). Hold at FF out of ``u_bank_5`` is +5.8 ps on ``flit_0_here[236]_reg`` (-1.0 ps before the hold margin stage) and +7.7 ps on ``flit_1_here[65]_reg`` (-0.8 ps before); the worst flat hold is 3.8 ps under the view's +9.6 ps.
- ``make slice-route-picture`` and ``make subbank-route-picture`` drew ``runs/llc_slice_route.png`` and ``runs/llc_subbank_route.png`` from the final GDS of this run.
- ``make handoff`` (19:45 to 19:58) wrote 16 views of each level to ``build/handoff`` from the final databases, and the release command ended:

  ::

    SIGNOFF PASS llc_subbank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS llc_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: every step passed

- ``bash .ci/run`` in a clean clone of commit 20d712e, with an empty ``HOME``, passed in about 25 minutes, beside the hand-off.
