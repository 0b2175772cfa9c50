Sub-bank runs
=============

Runs 0 to 3 stop at detailed placement, where slack is func mode at SS with ideal clocks and placement parasitics and hold is read at FF before any hold repair. Runs 4 and 5 reached GDS, and their figures are sign-off's on the final layout. Every slack through a macro rests on the fakerams' typical-only views.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold at FF (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - 0
     - flow stand-in (ports, macros, filler logic)
     - detailed placement
     - +11.8
     - 0
     - -6.2
     - not run
     - not run
     - 13,651
     - 2,065
   * - 1
     - first drop
     - detailed placement
     - -0.6
     - -0.6
     - -6.4
     - not run
     - not run
     - 39,466
     - 5,635
   * - 2
     - second drop
     - detailed placement
     - +22.7
     - 0
     - -6.4
     - not run
     - not run
     - 30,898
     - 4,913
   * - 3
     - second drop, boundary band
     - detailed placement
     - +20.4
     - 0
     - -6.2
     - not run
     - not run
     - 31,608
     - 5,026
   * - 4
     - second drop, centre gap, boundary band
     - GDS and views, whole sign-off run
     - -51.1
     - -938
     - -5.5
     - 0
     - 2
     - 37,676
     - 5,737
   * - 5
     - second drop, 150 x 144 um, calibrated estimates
     - GDS and views, whole sign-off run
     - +12.8
     - 0
     - +8.2
     - 0
     - 0
     - 36,542
     - 5,569

Run 0 served only to bring up the flow and its entry checks (``llc_subbank_gp_checks.rst``). Runs 1 to 3 are described in ``llc_subbank_place.rst``, the band of run 3 in ``llc_subbank_boundary_band.rst``, run 4 in ``llc_subbank_congestion.rst`` and ``llc_subbank_route.rst``, and run 5 in ``llc_subbank_route.rst`` (Rebuild at 150 x 144 um). Cells exclude ties and taps.
