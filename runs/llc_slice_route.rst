Routing of the slice top
========================

These runs took the slice top from the clock tree to GDS on the estimated partition views. Run 7 is the first route. Run 8 is a full run from synthesis with the fixes below. Both use the views of ``make slice-stub`` with 180 ps of clock insertion at SS. Setup is at SS and hold at SS and FF throughout, and every figure rests on the estimated views.

::

  make slice-final SLICE_BUILD=build/top_dev/full SLICE_PARTITION_DIR=build/top_dev/stub180 SLICE_THREADS=8

``build/top_dev/stub180`` holds the same four files as ``build/llc_slice_stub``, so that a new ``make slice-stub`` cannot change the views under the run. A first start of run 8 (``build/top_dev/full420``) took views that had been written with 420 ps of insertion for two minutes, and it went as far as the global route on them before we started again.

Run 7: first route
------------------

::

  8_global_route: setup wns by corner (ps) ss -115.3, ff 128.6, tns -4642.0, hold wns ss 11.7, ff -10.4
  final: setup wns by corner (ps) ss -68.0, ff 187.1, tns -1284.9, hold wns ss -5.6, ff -17.5

The worst path was the write data broadcast into column 3, from ``u_intake.g_buffer[0].u_buffer.read_ptr[1]_reg`` to ``u_bank_3/wr_data[147]``. The request index broadcast to ``u_bank_3`` had 231 ps to spare, though it carried three hold buffers at its start. The hold misses at FF lay between the two intake write buffers, which are on different clock groups.

The clock tree balanced every partition pin within 25 ps of its target on placement estimates. The long branches to the partitions are faster once routed than the estimate says, and after extraction the pins came 19 to 118 ps early against their groups:

.. list-table::
   :header-rows: 1

   * - partition
     - pin against target after extraction (ps)
     - worst setup slack into the pins (ps)
     - worst setup slack out of the pins (ps)
   * - ``u_bank_0``
     - -55
     - -45.6
     - 122.3
   * - ``u_bank_3``
     - -118
     - -68.0
     - 81.9
   * - ``u_bank_7``
     - -19
     - -41.8
     - 16.6

The global route already showed the pins 22 to 132 ps early, within 25 ps of extraction for seven partitions and 53 ps for ``u_bank_4``. The route is therefore the place to balance them.

Three more faults showed in the logs:

- The partition branch buffer and its net shared a name (``clock_partition__53027_``), and so did two delay buffers in front of the partitions. OpenSTA read the net's SPEF nodes as pins of the cell and dropped them, with over 1,000 warnings such as ``pin clock_partition__53027_:28 not found``, and the netlist declared the name twice.
- Hold was repaired on the global route's parasitics, and the top was then routed again from scratch. The new clock routes took FF hold from the repaired +10 ps to -10.4 ps, and extraction to -17.5 ps. Repair on the route's parasitics routes each changed net again at once, and the hold repair alone took 22 of the stage's 32 minutes for 1,641 buffers (rerun on 4 threads).
- Detailed routing left 19,704 violations after its first pass, most of them on M2 (6,051 end-of-line keep-outs, 1,666 shorts), and took 94 minutes on 6 threads.

Fixes
-----

- Buffers and nets added in the clock stage have names of their own (``clock_partition_<mux>_buffer``, ``*_net``).
- The clock stage legalizes its delay buffers, routes the top once as a trial, and balances each partition pin again on that route. A pin that is early gets delay buffers in front of it and one that is late loses some. Repair in the clock stage then works on the trial route's parasitics.
- The global route stage balances the pins again on its own route. Repair runs on the route's parasitics written as SPEF and read back over placement estimates, so that the resizer estimates only its own changes. The changed nets are routed incrementally and the clock routes stay as they are. Setup is then repaired once more on the route's own parasitics, since the placement estimates of the touched nets left long spine nets up to 90 ps short. Setup and hold keep 20 ps of margin at this stage, and hold buffers keep off paths with less than the setup margin.
- The new scan chain order takes ``scan_in[1]`` to ``scan_in[3]`` straight into ``u_bank_0``, about 500 um from their pins. Placement had strung their buffers along the south die edge with a last stage of 234 ps (-124.1 ps at the global route of the first start of run 8). The stage now replaces each chain with seven planned repeaters up the channel above the pin, along the middle of the spine and on to the partition pin.
- M2 and M3 hold back 50% and 40% of their tracks in global routing, the other layers 30%.
- The router runs on 8 threads without Liberty or constraints. The GDS is streamed by ``flow/slice/stream.py`` (see below) and ``make slice-final`` ends with it.

Two checks on run 7's databases, with its 180 ps views, showed the size of the main fixes before run 8. Balancing the pins on the route let setup repair reach its 20 ps margin in 5 minutes, where the old stage stopped at -123.3 ps on ``u_bank_3/scan_in[3]``. Hold repair on the route's SPEF inserted 2,868 buffers in 1 minute 16 seconds, and the SPEF read back within 1.3 ps of the route's own hold figures and within 15 ps of its setup figures.

Run 8
-----

::

  7_clock_tree_before_repair: setup wns by corner (ps) ss -240.6, ff 41.7, tns -38487.2, hold wns ss -110.9, ff -109.7
  7_clock_tree: setup wns by corner (ps) ss -51.2, ff 164.9, tns -122.5, hold wns ss 10.8, ff 10.0
  plan_repeaters: scan_in[2], 5 buffers taken out, 7 placed over 494 um
  8_global_route_before_repair: setup wns by corner (ps) ss -121.2, ff 152.3, tns -4573.2, hold wns ss -13.5, ff -15.1
  8_global_route_spef_repair: setup wns by corner (ps) ss -78.4, ff 184.9, tns -895.4, hold wns ss 21.2, ff 20.2
  8_global_route: setup wns by corner (ps) ss -78.4, ff 184.9, tns -193.8, hold wns ss 21.2, ff 14.5

The registers arrive at 828 to 850 ps on average at SS, and the partition pins ended within 12 ps of their targets on the route. The global route had no overflow, and the spine cuts used 11 to 43% of the M4 and M6 tracks.

.. list-table::
   :header-rows: 1

   * - stage
     - run time (min)
     - cells
     - hold buffers added
   * - synthesis to detailed placement
     - 12.8
     - 43,785
     -
   * - clock tree
     - 10.0
     - 56,340
     - 10,487
   * - global route
     - 8.7
     - 63,235
     - 6,847

.. list-table::
   :header-rows: 1

   * - figure at global route
     - run 7
     - run 8
   * - setup WNS at SS (ps)
     - -115.3
     - -78.4
   * - setup TNS at SS (ps)
     - -4,642.0
     - -193.8
   * - endpoints left by the last setup repair
     - 9
     - 7
   * - hold WNS at SS and FF (ps)
     - 11.7, -10.4
     - 21.2, 14.5
   * - global route stage (min)
     - 63 on 6 threads, 32 on 4
     - 8.7 on 8

Every endpoint left is a scan path in ``func`` mode. Lockup latches feed ``u_bank_7/scan_in[0]`` to ``scan_in[3]`` (the worst four at -78.4, -54.6, -39.7 and -17.8 ps) and ``scan_in[3]`` reaches ``u_bank_0`` at -3.3 ps. A latch passes data from the falling edge, and its clock comes from its group's register tree, 1,070 ps after that edge for ``u_test.g_chain[0].g_link[3].u_lockup.u_latch``, while the partition pin takes the next rising edge at 573 ps. The scan inputs keep 625 ps of input delay, which leaves 370 ps for the 494 um to ``u_bank_0``.

The start on the 420 ps views reached the global route at -19.3 ps and -34.0 ps TNS, hold 19.1 and 15.9 ps, with the same kind of endpoints left. There the clock stage had to delay every group to 970 to 990 ps so that the partition pins could reach their targets, 420 ps earlier.

Partition GDS
-------------

``SLICE_PARTITION_GDS`` names the partition's GDS and defaults to ``7_final.gds`` beside the views, where the partition flow writes it. When the file exists, it fills the partition's abstract and the kit's GDS then overwrites the kit cells that it carries, so that no cell holds its shapes twice. A test with a partition GDS that holds one kit cell kept that cell at the kit's 72 shapes. When the file is missing, make and the stream log both warn that ``llc_subbank`` stays an empty abstract, and such a GDS cannot pass the decks. The stream stops on a LEF given by a relative path, on a partition GDS without an ``llc_subbank`` cell, and on any other empty cell but the fakerams.

Streamed from run 7's ``final.def``, the GDS took 27 seconds and 2.2 GB, and it holds vias on every layer from V1 to V8.

Not checked
-----------

- Detailed routing, the final stage and the GDS of run 8 were still to run when this was written, so no extracted figure of the new flow exists yet.
- Sign-off has not been run on either run.
- The scan endpoints above are open. They need a change of the constraints for the partitions' ``scan_in`` pins in ``func`` and ``capture``, a lockup latch clocked from its partition's branch, or ``scan_in[1]`` to ``scan_in[3]`` nearer ``u_bank_0``.
- The new M2 and M3 adjustments were not compared with the old ones on one design.
- The final stage still places about 2.4 million filler cells, and run 7's ``final.odb`` was 665 MB.
- There is no partition GDS yet, so the top's GDS has an empty ``llc_subbank``.

Run on the partition's early views
----------------------------------

The estimated views place the partition's pins apart from where the partition's floorplan puts them, so the top was run again from synthesis on views written from the partition after its global route (``make subbank-early-views``), whose abstract is the final one:

::

  make slice-final SLICE_PARTITION_DIR=build/llc_subbank/early_views SLICE_THREADS=6

The clock stage first hung in ``partition_insertion``, whose lazy regular expression over the 0.9 MB view did not end in 30 minutes. It now looks only at the text after the arc's timing type, and reads 350 ps of insertion from these views.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - TNS (ps)
     - hold at SS / FF (ps)
   * - clock tree, before repair
     - -316.8
     - -78,793
     - -155.0 / -136.6
   * - clock tree
     - -149.8
     - -690
     - +10.8 / +10.0
   * - global route, before repair
     - -184.1
     - -15,685
     - -12.1 / -4.3
   * - global route
     - -165.4
     - -494
     - +23.1 / +6.3

Global route had no overflow. Detailed route reached 16,416 markers after its first pass, 1,908 and 1,122 after the next two, and had not finished. The final partition views give 199 to 326 ps of insertion at SS against these views' 287 to 463 ps, so the top's tree is to be balanced again on the final views before its last run.

Run on the partition's final views
----------------------------------

The top was run again from synthesis on the views of the routed partition (before its ECO):

::

  make slice-final SLICE_THREADS=8

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - TNS (ps)
     - hold at SS / FF (ps)
     - run time (min)
   * - detailed placement
     - +1.3
     - 0
     - +29.0 / -28.6
     - 12.6 from synthesis
   * - clock tree
     - -85.7
     - -266
     - +11.2 / +10.0
     - 10.0
   * - global route
     - -96.7
     - -738
     - +21.3 / +18.4
     - 12.5
   * - final, extracted
     - -152.1
     - -362
     - -17.5 / -4.3
     - 83.5 routing, 11.4 final

The global route had no overflow, and the cuts beside the keep-out used 36% (south) and 47% (north) of the M4 and M6 tracks. Detailed routing ended clean after seven passes (``17328 1855 1058 32 6 2 2 0``) on 8 threads, peak 16.8 GB. The top holds 64,792 cells after global route, 31,288 of them buffers, and 10,654 flops. The final stage places 2,376,252 fillers, which ``final.cells.txt`` counts as cells.

The worst path runs from ``u_bank_3/ret_next`` to ``u_xbar.hold_reg`` and ``u_xbar.put_ack_refund_reg``. The grant term of column 3 in the put-ack select was placed at column 3, since four of its five inputs are there, and the path goes from the partition to the arbiter at x 217 um, back to column 3 and back again. That round trip costs 492 ps of the path. A per-partition put-ack flag in ``llc_xbar``, set with the captured header, would remove it. The next misses are the write-order clock gates in ``llc_wbchain`` (-34.6 ps), whose clock arrives 190 ps ahead of their registers.

These figures rest on timing views that have no wire delay. ``flow/subbank/views.tcl`` extracted the partition but did not read the SPEF back before writing the views, so the partition's clock insertion in them was about 130 ps short (263 ps at mid against 395 ps) and its clock-to-output delays too (465 ps against 586 ps for ``ret_next``). A short timing session on this layout with views that carry the wires gave -363 ps of setup and -37.6 ps of hold at FF on partition inputs. The top's tree was balanced to the short insertion, so the top has to be run again on the corrected views.

Run on the corrected partition views
------------------------------------

The top was run again from synthesis on the partition's views after its ECO, which carry the extracted wires (clock insertion 303 to 486 ps at SS), with these changes:

- ``llc_xbar``: the put-ack select reads a per-partition flag, set with the captured return, in place of a decode of the held header, whose gate was placed with column 3's buffer registers. The return buffer keeps the two op bits that the partition drives.
- Every stage reads ``constraints/llc_slice_scan.sdc`` as well, so repair no longer works on the false paths into the partitions' ``scan_in`` (-175 ps at global route without it).
- ``clock_gate_skew`` in the clock stage put 15 delay buffers ahead of the 8 write-order clock gates of ``u_wbchain``, whose enables missed setup by up to 84 ps after the tree.
- Port buffers on ``scan_out[0..3]``, and the final stage gives those ports their own nets back.
- Synthesis with ``-nofsm`` and ``opt -keepdc``: 10,645 flops (10,654 before).

::

  make slice-global-route SUBBANK_BUILD=build/llc_subbank_isolated
  make slice-gds SUBBANK_BUILD=build/llc_subbank_isolated

``SUBBANK_BUILD`` points away from the partition's build folder so that make does not take the partition's stages up again: their early databases had been overwritten by a CI run in the same folder, while the views that the top reads stayed as they were. The first global route of this run was made before the scan SDC, the port buffers and the clock gate step were in the flow; its figures (setup -174.9 ps at SS, of which every path worse than -20.5 ps ended at a partition's ``scan_in``) only served to judge the crossbar change. The routed database was made with the SDC of the commit before its shift-mode correction, whose ``func`` mode, the flow's, is the same; the final stage ran again on it (``make -o build/llc_slice/9_detail_route.odb slice-gds``) for the port net names.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - TNS (ps)
     - hold at SS / FF (ps)
     - run time (min)
   * - global placement
     - +0.2
     - 0
     - +28.5 / -34.8
     - 5.4
   * - clock tree, before repair
     - -276.9
     - -77,961
     - -163.9 / -107.5
     -
   * - clock tree
     - +0.1
     - 0
     - +10.4 / +10.0
     - 14.8
   * - global route, before repair
     - -133.1
     - -12,012
     - -28.5 / -17.7
     -
   * - global route
     - +19.8
     - 0
     - +21.4 / +17.3
     - 11.4
   * - final, extracted
     - -54.9
     - -549
     - -33.9 / -18.4
     - 69.2 routing, 10.8 final

Global route had no overflow. The cuts beside the keep-out used 34.7% (south) and 47.1% (north) of the M4 and M6 tracks, column 0 25.1% and the west edge 11.4% (``8_global_route.cuts.txt``). Detailed routing ended clean after five passes (``16789 1939 1043 46 0``) on 8 threads, peak 17.1 GB. After global route the top holds 63,974 cells, 30,541 of them buffers (hold repair inserted 9,041 at the clock tree and 5,953 at global route, in ``func`` and with ``scan_en`` free; the log does not say how many survived later repair), 10,645 flops and 83 clock gates; 1.3% of the cells are SLVT.

The crossbar change took the return path from column 3 off the top of the list: at global route the ``ret_next`` family had -20.5 ps (``u_bank_7`` to ``u_xbar.g_buffer[3].wait_here_reg``). After routing, the worst setup paths are spread: ``u_xbar.column_select[21]_reg`` to ``u_xbar.out_data[71]_reg`` (-54.9 ps), ``u_bank_4`` to ``mem_wb_data[49]_reg`` (-54.3 ps) and ``u_bank_7`` to ``u_xbar.out_hdr[14]_reg`` (-45.6 ps). Routing and extraction cost 75 ps of setup, and 55 ps (SS) and 36 ps (FF) of hold, against the global route. The hold misses are the ``mesh_wdat_data`` inputs into ``u_intake.g_buffer[0]``'s push register (-33.9 ps at SS), whose clocks arrive after the group mean that the port budget counts from. Both are for an ECO on the routed database, as the partition has.

ECO on the routed top
---------------------

``make slice-eco`` (``flow/slice/eco.tcl``) ran on this routed top after its sign-off run (``llc_slice_signoff.rst``), which stays the run of record; its ``final`` files are kept in ``build/llc_slice_pre_eco``:

::

  make -o build/llc_slice/9_detail_route.odb slice-eco SUBBANK_BUILD=build/llc_subbank_isolated

- It repaired 193 slew violations (316 buffers, 11 resized cells) and 44 setup endpoints, and added 331 hold buffers, in ``func`` and with ``scan_en`` free.
- An incremental global route around the repair stopped with GRT-0703, so the stage routes the whole top again globally and then in detail. Detailed routing ended clean after seven passes (``17234 2117 1145 71 2 2 0``), 74 minutes with the partition's router beside it, peak 21.1 GB.

.. list-table::
   :header-rows: 1

   * - extracted, the stage's own report
     - before
     - after
   * - setup at SS (ps)
     - -54.9
     - -10.8
   * - TNS (ps)
     - -549
     - -10.8
   * - hold at SS / FF (ps)
     - -33.9 / -18.4
     - +9.2 / -2.9
   * - slew violators (any corner, the stage's report)
     - 252
     - 175

The worst slews, 0.68 ns, were left alone: they are the inputs of the buffers that drive the constant ``mem_req_data`` bits from one net (``_32644_``), which repair does not take on. The tie cell behind it needs splitting before placement. Sign-off has not run on this database.

The final stage on it gives the same figures (setup -10.8 ps, hold +9.2 / -2.9 ps). Flat timing on it (``make flat-timing FLAT_BUILD=build/flat_eco FLAT_JOBS=2``) reads setup -36.3 ps at SS in ``func`` and ``capture`` (TNS -2,102 ps), where the partition's netlist replaces its view, hold +8.7 ps at SS and -17.0 ps at FF (out of ``u_bank_2`` into the crossbar's return buffer, as before the ECO), and ``shift`` passes (setup +642.4 ps, hold +43.4 ps at SS and +8.0 ps at FF).

The layout picture (``klayout -zz -r flow/slice/route_picture.py``, as ``make slice-route-picture`` runs it):

.. image:: llc_slice_route.png


Rebuild on the partition's early views
--------------------------------------

The build folders were lost with the machine, so both levels were built again from the committed files. The top was run from synthesis on views of the rebuilt partition taken at its global route (``make subbank-early-views``: placement parasitics, clock insertion 267 to 426 ps at SS), while the partition went on through detailed routing and its ECO:

::

  make slice-final SLICE_PARTITION_DIR=build/llc_subbank/early_views SLICE_THREADS=8

Against the run above, the top has the gated D of each top link's lockup latch (``doc/test.rst``), the M7 to M9 grid fed from both straps under each bump (``llc_slice_power.rst``), one tie cell for each constant load, the 320 ps slew limit on every pin from the grid stage on, and the ECO's clock pin buffers. Every figure here rests on the early views and on the fakerams' typical-only views, and is an estimate.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - TNS (ps)
     - hold at SS / FF (ps)
     - run time (min)
   * - global placement
     - +1.0
     - 0
     - +28.5 / -41.5
     - 17.7 from synthesis
   * - clock tree
     - +0.1
     - 0
     - +10.9 / +10.0
     - 12.5
   * - global route
     - +14.5
     - 0
     - +20.9 / +15.9
     - 11.3
   * - detailed route, two passes
     - 
     - 
     - 
     - 78.6
   * - ECO, before (extracted)
     - -42.4
     - -86.6
     - -13.4 / -7.9
     - 
   * - ECO, after (extracted)
     - +3.4
     - 0
     - -0.3 / +6.8
     - 133.5

Global route had no overflow; the cuts beside the keep-out used 42.8% (south) and 43.5% (north) of the M4 and M6 tracks, column 0 26.5% and the west edge 9.6% (``8_global_route.cuts.txt``). The top holds 66,060 cells after global route, 32,590 of them buffers, and 10,645 flops; 10,629 flops stand in the chain map.

The ECO buffered 7 register clock pins (the worst ``u_memif.g_queue[6].u_queue.write_ptr_reg`` and ``u_snoop.pick_bank`` registers, up to 149 ps at SS), repaired 51 slew violations (64 buffers), resized 5 cells for setup and added 313 hold buffers. Its detailed route of the whole top ended clean after 36 passes (``16828 2062 1073 20 4 4 1 ... 1 0``), with the partition's ECO beside it on 8 threads (peak 21.7 GB). Two pins stay over the 320 ps slew limit in the stage's report: ``scan_out_port_0/A`` (371 ps) and ``_52956_/Y`` (341 ps).

Rebuild at 650 x 408 um on the partition's final views
------------------------------------------------------

The top was built again from synthesis at the outline of 650 x 408 um (slice floorplan, Outline) on the views of the signed-off partition (``runs/llc_subbank_route.rst``, Rebuild at 150 x 144 um), with the clock distribution of ``runs/llc_slice_clock_plan.rst``:

::

  make slice-final SLICE_THREADS=12

Every figure through the fakerams rests on their typical-only views and is an estimate. Figures are the stages' own reports, at SS with the flow's corners (SS, FF); the routed rows are on the stage's own extracted SPEF.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - TNS (ps)
     - hold at SS / FF (ps)
     - run time (min)
   * - global placement
     - +0.1
     - 0
     - +28.5 / -25.0
     - 7.2 (synthesis to the grid 7.9 before it)
   * - detailed placement
     - +3.1
     - 0
     - +29.0 / -24.7
     - 0.5
   * - clock tree
     - +0.2
     - 0
     - +20.1 / +20.0
     - 15.7
   * - global route
     - +19.8
     - 0
     - +27.5 / +18.3
     - 10.6
   * - detailed route, two passes
     - 
     - 
     - 
     - 61.7
   * - ECO, before (extracted)
     - -55.1
     - -877.1
     - -16.6 / -15.2
     - 
   * - ECO, after (extracted)
     - -26.4
     - -160.9
     - +8.1 / +6.8
     - 95.5

Global route had no overflow (22.8% of the tracks used, 1,625 mm of wire). The top holds 52,592 cells after global route, 19,015 of them buffers, and 10,645 flops; the SLVT share is 2.0%.

The ECO buffered 16 register clock pins over 50 ps at SS (the ``u_intake`` channel 0 ``push_data`` and ``u_xbar.out_hdr`` registers, up to 54.6 ps), repaired 77 slew violations (93 buffers, 4 resized), swapped 55 cells' threshold voltage for setup and added 11 hold buffers, to +11.0 ps of setup on its estimates. Its detailed route of the whole top on the guides ended with no marker (``18681 2226 1312 ... 0``). Two misses remained on its extracted SPEF:

- Setup -26.4 ps at SS (TNS -160.9 ps, 34 endpoints), worst into ``mem_wb_data[228]_reg``: the new route lost up to 37 ps on paths that repair had closed on the first route's wires.
- 286 pins over the 320 ps slew limit at SS, nearly all of them SE pins of clock gates, gate clones and scan flops (464.7 ps at worst, ``u_xbar.g_buffer[4].u_gate_0.u_icg/SE``). The flow SDC holds ``scan_en`` and ``test_mode`` at 0, and repair does not touch a net held constant, so neither global route nor the ECO repaired the scan enable nets. The clock stage's 104 gate clones and 125 stand-ins hang their SE pins on the nets of the gates that they copy, which now cross up to 120 um. The 287 pins were there before the ECO as well.

Second ECO: scan enable slew and setup by threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scripted stage on the routed database, ``flow/slice/eco_slew.tcl`` (``make slice-eco-slew``, ``9c_eco_slew.odb``), between the ECO and the final stage:

- slew repair with ``scan_en`` and ``test_mode`` free, so that their nets are seen;
- setup repair by threshold voltage alone, which changes no cell's outline or pins;
- hold repair with ``scan_en`` held and free, as in the ECO;
- only the nets whose pins, cells' footprints or locations changed lose their wires, and they are routed again on new guides from an incremental global route, while every other net keeps its route.

From its log:

::

  9c_eco_slew_before: setup wns by corner (ps) ss -26.4, ff 243.0, tns -160.9, hold wns ss 8.1, ff 6.8
  [INFO RSZ-0034] Found 52 slew violations.
  [INFO RSZ-0038] Inserted 53 buffers in 52 nets.
  [INFO RSZ-0051] Resized 21 instances: 0 up, 0 up match, 0 down, 21 VT
  [INFO RSZ-0032] Inserted 7 hold buffers.
  eco_slew: 60 cells added, 21 cells changed master, 117 nets changed
  eco_slew: 194 nets without wires go to the detailed router

The 194 nets without wires are the 117 changed nets and the nets around the 21 swapped cells, whose wires repair took out while the incremental global route was open (as in the partition's threshold-voltage stage). The detailed router's first pass left 3,751 markers against the wires kept, and its second 1,568. At the start of the third pass, 67 minutes into the stage, it stopped:

::

  [ERROR DRT-1231] Pin u_xbar.g_buffer\[5\].flit_0_here\[219\]_reg/SI does not have access point

That flop and its net were not changed by the stage. The stage now also takes out the wires of every net of each cell within 2 um of a new or moved cell, in its row and the rows above and below. Should the router still stop on a pin without an access point, the stage reads the pin from its log, takes out the wires around that cell and routes again; should it stop a second time, every net loses its wires and the top is routed again on its guides. A test of the neighbour search on the routed database found 10 cells around the flop above.

The stage's second run took 60 cells added or moved, 21 swapped and 57 changed nets, and took out the wires of 1,394 more nets around the new or moved cells, so that 1,585 nets went to the detailed router. Its first pass left 7,294 markers and its second 1,702, and at the start of the third pass, 65 minutes in, the router stopped again on the same pin:

::

  eco_slew: 60 cells added or moved, 21 cells changed flavour, 57 nets changed
  eco_slew: wires of 1394 more nets taken out around the new or moved cells
  eco_slew: 1585 nets without wires go to the detailed router
  [ERROR DRT-1231] Pin u_xbar.g_buffer\[5\].flit_0_here\[219\]_reg/SI does not have access point
  eco_slew: u_xbar.g_buffer\[5\].flit_0_here\[219\]_reg/SI had no access point; wires of 32 nets around it taken out, routing again

A copy of the stage run up to its legalisation, with the same repair, showed no new, moved or swapped cell within 3 um of that flop in its row or the rows beside it, and the flop's scan input net (``_02203_``, from ``u_xbar.g_buffer[5].flit_0_here[227]_reg`` through ``hold40497``) unchanged. So neither the stage's edits nor the neighbours' wires explain the miss, which matches what the sign-off tool's notes on closing (``signoff help closing``) report for an ECO's detailed route on a routed block: DRT-1231 on nets that were not touched; its cause in the router was not found. The stage's retry was still routing when this record was written. The first ECO's route of the whole top on its guides reached that pin, so the stage's last fallback, every net routed again, should pass as that route did, in about its time (95 minutes). Each incremental run took as long as that full route: every pass of the detailed router covers the whole die, whatever the number of nets without wires.

The second ECO was stopped there. It is replaced in the flow by the stages below, and ``flow/slice/eco_slew.tcl`` is removed.

Scan enable slew in the ECO, and setup by threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two changes replace the second ECO:

- The ECO itself (``flow/slice/eco.tcl``) repairs slew with ``scan_en`` and ``test_mode`` free, so that the scan enable nets are buffered before its route of every net.
- A threshold-voltage stage after it (``make slice-vt``: ``flow/slice/vt.tcl`` chooses the swaps, ``flow/slice/vt_apply.tcl`` makes them on the ECO's database read afresh), as in the partition's stage of that name. A swap keeps the cell's outline and pins, so no net is routed again; ``vt_apply.tcl`` stops if a routed net lost its wires or if hold fails after the swaps.

Trial of the threshold-voltage stage on a copy of the first ECO's database and SPEF (``BUILD_DIR`` a folder of its own, 3 threads): one round of 37 swaps took setup at SS from -26.4 to +10.5 ps, TNS to 0, with hold unchanged (+8.1 ps at SS, +6.8 ps at FF) and all 58,713 routed nets keeping their wires.

The ECO with the ports free, first run (``make slice-eco``, 12 threads, 98 min). Its repair found 116 slew violations and inserted 131 buffers. Read afresh by the next stage on its SPEF:

::

  9c_vt_before: setup wns by corner (ps) ss -17.6, ff 244.3, tns -65.7, hold wns ss -5.4, ff -2.1
  vt: round 1, setup wns at ss 11.2 ps
  vt: 33 cells changed flavour
  Error: vt_apply.tcl, 68 vt_apply: hold fails at ss after the swaps

- Hold: the new route took 15.4 ps from the ECO's 10 ps margin on the mesh inputs into ``u_intake.g_buffer[0].u_buffer.push_data``, worst ``mesh_wdat_data[26]`` at -5.4 ps at SS (five endpoints at SS, one at FF). Each of these paths already had two hold buffers. The port's input delay counts from the register nearest the mean arrival (655.7 ps early), while this register's clock arrives late at 809.2 ps. The port registers were within 35.4 ps of the mean midway at SS and 26.2 ps at FF on this database (``report_clock_plan`` of the clock stage run on it), so the clock stands within its plan, and the miss is the route's.
- Slew: 26 pins over the limit, all on the scan enable nets of ``u_wbchain`` and ``snp_credit``, up to 360.1 ps at ``u_wbchain.wb_grant[3]_reg/SE``. These nets were made by the repair itself, from ``BUFx24`` drivers with 55 to 95 loads. They were timed on placement estimates against a target of 272 ps (15% margin), and read up to 1.32 times that once routed.
- The report at the end of the ECO still showed the 286 scan enable pins of the last database at their old figures (453.7 ps at ``u_xbar.g_buffer[4].u_gate_0.u_icg/SE`` before and after), while the next stage, reading the same SPEF afresh, read 265.9 ps there. With ``scan_en`` held constant again after the repair, the timer did not update the slew of those pins in that session. The figures that count are the next stage's.

The ECO's margins were raised from what the first run measured: hold 20 ps (15.4 ps lost), and slew 30%, a target of 224 ps, which stays under 320 ps at 1.32 times. Second run (107 min):

::

  9b_eco_before: setup wns by corner (ps) ss -55.1, ff 246.9, tns -877.1, hold wns ss -16.6, ff -15.2
  [INFO RSZ-0034] Found 481 slew violations.
  [INFO RSZ-0038] Inserted 550 buffers in 465 nets.
  [INFO RSZ-0051] Resized 49 instances: 0 up, 0 up match, 0 down, 49 VT
  [INFO RSZ-0046] Found 743 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 590 hold buffers.
  eco: wires of 58470 nets destroyed
  eco: 0 violations left
  9b_eco: setup wns by corner (ps) ss -30.3, ff 250.6, tns -140.8, hold wns ss 17.7, ff 11.2

The detailed router's passes left 13,862, 1,885, 1,098, 22, 1, 1 and 0 markers. The threshold-voltage stage, on 12 threads in 5 min:

::

  9c_vt_before: setup wns by corner (ps) ss -30.3, ff 250.6, tns -140.8, hold wns ss 17.7, ff 11.2
  vt: round 1, setup wns at ss 10.5 ps
  vt: 74 cells changed flavour
  vt_apply: all 59626 routed nets keep their wires
  9c_vt: setup wns by corner (ps) ss 10.5, ff 250.6, tns 0.0, hold wns ss 17.7, ff 11.2

No pin is over the slew limit on that reading. The top then holds 53,748 cells (20,171 buffers) and 10,645 flops, with 2.3% SLVT.

Rebuild on the partition views of commit b356e20
================================================

The partition's views now take the output load off before the SPEF is read, carry each input's setup and hold from the derated paths as tables over clock and data slew, and give the fast view the early clock-to-output (``llc_slice_signoff.rst``, Partition views against flat timing). Every stage of the top reads them, so the whole top was built again by the flow of commit 9598d39 (``make slice-gds`` with ``SLICE_BUILD=build/llc_slice_next SLICE_PARTITION_DIR=build/llc_subbank/views_next``, 12 threads, beside the sixth sign-off run and a release build at lower priority). Synthesis gave the same 36,179 cells. The flow's readings, each on its own stage's parasitics:

::

  stage            setup SS (ps)  old views   hold SS / FF (ps)  old views
  global place          +1.7        +0.1        28.5 / -70.9     28.5 / -25.0
  detail place          -0.9        +3.1        29.2 / -70.6     29.0 / -24.7
  clock tree            +0.2        +0.2        20.0 / 20.0      20.1 / 20.0
  global route           0.0       +19.8        21.4 / 17.5      27.5 / 18.3
  ECO (before)         -47.7       -55.1         8.9 / -3.0     -16.6 / -15.2
  ECO (after)           -1.4       -30.3        14.2 / 10.7      17.7 / 11.2
  threshold voltage    +11.2       +10.5        14.2 / 10.7      17.7 / 11.2
  final                +11.2       +10.5        14.2 / 10.7      17.7 / 11.2

Before the tree, hold at FF reads 46 ps worse, the partitions' outputs now being read with their early path and without the doubled load; the tree's and global route's hold repair take it to their 20 ps margin. Global route holds 54,165 cells (20,590 buffers), 1,573 more than on the old views. The ECO's repair inserted 571 buffers for 485 slew violations, resized 20 cells and inserted 57 hold buffers; its new route of all 60,043 nets left 14,679, 2,032, 1,193, 48, 4, 4 and 0 markers. The threshold-voltage stage then changed 3 cells (all 61,548 routed nets keep their wires). The final top holds 55,670 cells (22,095 buffers) and 10,645 flops.

Run times (min): power grid 7.9, global placement 11.4, clock tree 16.3, global route 10.8, detailed route 85.3, ECO 140.6, threshold voltage 5.8, final 19.8, GDS 0.9; the detailed routes ran about a third slower than on the earlier build, with the release build on the spare cores.
