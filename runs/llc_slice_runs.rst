Slice top runs
==============

Every run below stops at detailed placement and uses the estimated partition views from ``make slice-stub``. Slack is at SS with ideal clocks and placement parasitics, and hold has not been repaired yet.

.. list-table::
   :header-rows: 1

   * - run
     - top RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold at FF (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - 1
     - stand-in top
     - detailed placement
     - -27.6
     - -34.8
     - not measured
     - not run
     - not run
     - 18,593
     - 2,434
   * - 2
     - ``rtl/slice``, shared strip stitching
     - detailed placement
     - -25.0
     - -35.2
     - not measured
     - not run
     - not run
     - 41,970
     - 7,024
   * - 3
     - ``rtl/slice``, stitching by clock group
     - detailed placement, global route as a report
     - -0.1
     - -0.1
     - -5.1
     - 0
     - not run
     - 42,478
     - 7,080

Records: ``llc_slice_first_place.rst`` (runs 1 to 3) and ``llc_slice_early.rst`` (early sign-off of the constraints).

Routed top at 650 x 408 um
--------------------------

The top of ``llc_slice_route.rst`` (Rebuild at 650 x 408 um on the partition's final views), from its ECO on. Figures are the next stage's reading of the stage's extracted SPEF, at SS for setup, SS and FF for hold; slew pins are those over 320 ps at SS. Every slack through a macro rests on the fakerams' typical-only views.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - change
     - WNS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
     - slew pins
     - run time (min)
   * - 4
     - ECO
     - first run, ``scan_en`` held
     - -26.4
     - -160.9
     - +8.1 / +6.8
     - 286
     - 95.5
   * - 5
     - second ECO
     - incremental route; stopped twice on DRT-1231
     - not reached
     - not reached
     - not reached
     - not reached
     - 65, 65
   * - 6
     - ECO, then threshold voltage
     - ``scan_en`` and ``test_mode`` free in slew repair; margins 10 ps hold, 15% slew
     - -17.6, then +11.2
     - -65.7, then 0
     - -5.4 / -2.1
     - 26
     - 98.4, then 4.4
   * - 7
     - ECO, then threshold voltage, final
     - margins 20 ps hold, 30% slew
     - -30.3, then +10.5
     - -140.8, then 0
     - +17.7 / +11.2
     - 0
     - 107.5, 4.4, 17.5

   * - 8
     - whole top, ECO, threshold voltage, final
     - the partition views of commit b356e20 (flow of 9598d39)
     - -1.4, then +11.2
     - -1.4, then 0
     - +14.2 / +10.7
     - not read
     - 140.6, 5.8, 19.8

Records: ``llc_slice_route.rst`` (Second ECO: scan enable slew and setup by threshold voltage; Scan enable slew in the ECO, and setup by threshold voltage; Rebuild on the partition views of commit b356e20) and ``llc_slice_signoff.rst`` (Fifth and sixth sign-off runs; Seventh sign-off run, on the database of row 8, which is the signed-off top).
