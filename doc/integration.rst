Chip integration
================

The slice is placed in the chip as one hard block, ``llc_slice``, of 650 x 408 um. It contains eight ``llc_subbank`` partitions of 150 x 144 um in two rows of four, with the 100 um spine between the rows. The GDS of the slice already holds the partitions, so the partition views are needed only for flat timing and for test. The ports and registers are given in the interface specification, and test clocking in the notes on clocking and scan. The views named below are written by ``make handoff`` into ``build/handoff/llc_slice`` and ``build/handoff/llc_subbank``.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value (um)
   * - die
     - 650 x 408
   * - partitions
     - 150 x 144, columns at x 10, 170, 330 and 490, north row R0 from y 254, south row MX from y 10
   * - spine
     - y 154 to 254
   * - channels and die edges
     - 10
   * - keep-out
     - (470, 189) to (500, 219)

The pins on the west and east edges are spread over the height of the spine. The pins of a bus leave the die in bit order.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layers
     - count
   * - ``mesh_*``
     - west
     - M4 and M6, alternating
     - 735
   * - ``mem_*``
     - east
     - M4 and M6, alternating
     - 621
   * - ``ahb_*``, ``clk``, ``hclk``, ``test_clk``, ``rst_n``, ``hresetn``, ``test_mode``, ``scan_*``
     - south, below the channel between columns 1 and 2
     - M7
     - 101

The positions are in ``llc_slice_pins.csv``, written from the final database. A row gives the side, the position along that side (south to north on the west and east edges, west to east on the south edge), the pin, its direction, its layer and its centre. The order itself is set by ``flow/slice/pins.tcl``. The 986 pins of the partition lie on M5 at its south edge, in the order of ``flow/subbank/pin_order.txt``, and ``llc_subbank_pins.csv`` lists them in the same form.

Keep-out
~~~~~~~~

The chip's thermal sensor and process monitor take a 30 x 30 um square in the spine. It is centred in the height of the spine and on the channel between columns 2 and 3, east of the middle. The slice places no cells there and routes nothing there on M1 to M6, so the sensor network may put its cells in the square and route them on M1 to M6 inside it. The supply grid of the slice on M7 to M9 crosses the square, and so may its signals on M7, so the sensor's connections from above must be planned with the slice. The LEF abstract obstructs the whole die on all layers that the slice uses, except this square, which is left open on M1 to M6 and on the threshold-voltage implant layers.

Supply
~~~~~~

The grid ends in M8 (horizontal) and M9 (vertical) straps, 2 um wide, over the whole die. The slice expects bumps on a 50 um grid from (25, 25) um, 13 columns by 8 rows, with VDD and VSS alternating in both directions (VDD where column plus row is even). A 16 um bump covers two M9 straps of each net and feeds the two of its own net. In the abstract each M9 strap is a pin shape of its net. The partitions are fed from M7 of the top through their M6 straps and need nothing from the chip.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - modes
     - relation
   * - ``clk``
     - 1.25 ns (800 MHz)
     - func, capture
     - core clock of the spine and the partitions
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - func, capture
     - asynchronous to ``clk``
   * - ``test_clk``
     - 2.0 ns (500 MHz)
     - shift
     - used only while ``test_mode`` and ``scan_en`` are high, parked otherwise
   * - ``shift_ph0`` to ``shift_ph3``
     - 8.0 ns
     - shift
     - generated inside from ``test_clk``, rising 2 ns apart

Each crossing between ``clk`` and ``hclk`` goes through the register handshake, which the SDC bounds to one core period with no hold check. Clock uncertainty is 40 ps for setup and 8 ps for hold at both levels.

The port budgets count from the mean clock arrival at the registers of the slice, not from its ``clk`` pin. The slice therefore presents a clock latency at its pins, and the chip's tree must reach the ``clk`` pin that much earlier than the chip registers that talk to the slice, as for any block timed with propagated clocks. The Liberty views carry this latency as the minimum and maximum clock tree paths of ``clk`` and ``hclk``. Inside the slice, the tree brings the ``clk`` pin of each partition to the mean arrival of its group less the partition's insertion delay, which is taken midway between the two clock tree paths of the partition view.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - partition insertion delay at SS, in the views that the current top was balanced to
     - 267 to 426 ps
     - ``runs/llc_slice_route.rst``, Rebuild on the partition's early views
   * - partition insertion delay at SS, in the final views of the rebuilt partition
     - 262 to 429 ps (estimate)
     - ``runs/llc_subbank_route.rst``, Rebuild at 150 x 144 um (``make subbank-views``)
   * - mean clock arrival at the port registers of ``clk`` at SS
     - 0.758 ns, latest 0.875 ns
     - ``runs/llc_slice_signoff.rst``, fourth sign-off run

Port budgets
~~~~~~~~~~~~

A budget is the share of the period that the outside takes, before an input pin or after an output pin. The minimum is 0 for all ports, and an input must not change before the mean clock arrival. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs see 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - func and capture
     - shift
   * - ``mesh_snp_*``
     - 550 ps of ``clk``
     - 3.2 ns of ``shift_ph3``
   * - other ``mesh_*``
     - 550 ps of ``clk``
     - 3.2 ns of ``shift_ph0``
   * - ``mem_*``
     - 500 ps of ``clk``
     - 3.2 ns of ``shift_ph3``
   * - ``ahb_*``
     - 1.2 ns of ``hclk``
     - 3.2 ns of ``shift_ahb``, which is ``shift_ph0`` behind the AHB clock mux
   * - ``scan_in[0]``
     - 625 ps of ``hclk``
     - 3.2 ns of ``shift_ph0``
   * - ``scan_in[1]`` to ``scan_in[3]``
     - 625 ps of ``clk``
     - 3.2 ns of ``shift_ph0``
   * - ``scan_out``
     - 625 ps of ``clk``
     - 3.2 ns of ``shift_ph3``
   * - ``scan_en``
     - 625 ps of ``clk`` in func, where it reaches no register; held low in capture
     - held high
   * - ``rst_n``, ``hresetn``
     - at most 1.25 ns to any register, no hold check
     - as in func and capture

The chain ends are idle outside shift, and half a core period only keeps them timed. In capture and shift the paths from the reset pins to outputs are false. The tester applies the resets before the capture pulses and strobes the outputs after them, and it holds the resets released in shift. Inside the slice a partition keeps 400 ps of each port path and the spine 850 ps. The partition SDC therefore gives 850 ps as the budget of all partition ports in func and capture, and 3.2 ns in shift.

Resets
------

``rst_n`` may be asserted at any time and acts at the next ``clk`` edge, so ``clk`` runs while it is low. ``hresetn`` acts on the AHB slave at once. Both are released inside the slice through two-flop synchronizers in each domain they reach. ``hresetn`` must be released synchronously to ``hclk``, so that the AHB slave leaves reset on the same edge as the master.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` alone
     - 16 ``clk`` and 4 ``hclk`` cycles
     - All ``clk`` registers, the register file, the cache contents and both links are reset. A pending AHB access ends with ERROR, and accesses get ERROR until the ``clk`` side is up.
   * - ``hresetn`` alone
     - 4 ``hclk`` and 8 ``clk`` cycles
     - The AHB slave and the handshake are reset. No register loses its value, and no access is replayed or started.
   * - both
     - the longer of the two
     - Everything is reset.

The lengths cover the synchronizers of both domains, the three-stage pipeline that carries the core reset to the partitions, and the synchronizers of the handshake in the other domain. A reset of one domain alone is safe because the handshake is reset as one unit in both domains.

After ``rst_n`` is released, each partition writes its tags invalid in 64 cycles. ``mesh_ready`` and ``mem_ready`` then rise together, and the slice hands out its initial credits on ``mesh_req`` and ``mesh_wdat``, one per channel per cycle. The credit counts that the slice receives (``mesh_rdat``, ``mesh_snp``, ``mem_req``, ``mem_wb``) start at 0.

Restart handshake
~~~~~~~~~~~~~~~~~

Both links restart in the same way whenever ``rst_n`` is asserted:

- While a ready output is low, the slice drives the valids of that interface low, accepts nothing and drops any input that arrives.
- A partner that sees ready fall must set its credit counts to zero and forget all transfers in flight. Memory sends no fill for a Read issued before the fall, and the mesh drops the snoops and returns of the earlier epoch.
- When ready rises, the partner starts again from the credits that the slice hands out, and returns credits afresh.
- A fill whose ``txn`` has no Read outstanding is dropped and counted in ``STALE_FILLS``. Fills that arrive while ``mem_ready`` is low are dropped without being counted.

The system must flush the cores' copies of the slice's lines, because they are not tracked across a reset of ``rst_n``.

Test
----

The slice has four scan chains, from ``scan_in[k]`` to ``scan_out[k]``. ``test_clk`` runs at 500 MHz in shift and is split inside into four phase clocks. A phase clocks one quarter of the flops (two partitions and one top chain segment) once in four ``test_clk`` cycles, so the chains shift at 125 MHz and no edge switches all flops at once. The procedure is as follows:

- ``test_mode`` is high and static in shift and capture, and low in func.
- ``clk`` and ``hclk`` are parked low whenever ``scan_en`` changes.
- ``test_clk`` must run while ``rst_n`` is low, because the phase generator has a synchronous reset.
- After ``scan_en`` falls, and after ``rst_n`` is released, ``scan_en`` stays low for at least 10 ``test_clk`` cycles before it rises again.
- Delay test is launch-on-capture. ``scan_en`` is low and static through both capture pulses on ``clk``.
- In capture the reset pins act directly on the synchronous resets, so the tester drives them as pattern data. In shift they stay released.
- ``scan_out`` is 0 outside shift.

A chain takes the phases in the order 0, 1, 2, 3 and never steps back from phase 3 to phase 0 (design review, R6). Chain ``k`` passes all eight partitions, two per phase with the north one first, and its top segment just before the partitions of phase ``k``. Each of the eight links between segments has a lockup latch, which adds no bit, and the AHB flops at the head of chain 0 cross into phase 0 through one more.

.. list-table::
   :header-rows: 1

   * - map
     - file
     - contents
   * - chain map of the slice
     - ``llc_slice_chains.tsv``
     - the elements from ``scan_in[k]`` to ``scan_out[k]`` in shift order: top flops, lockup latches (0 bits) and partitions (as many bits as the partition chain), each with its inversion, and the length of each chain
   * - chain map of the partition
     - ``llc_subbank_chains.tsv``
     - the flops of the four partition chains, in the same form
   * - phase map of the slice
     - ``llc_slice_phases.tsv``
     - each partition, top flop and lockup latch with the shift clocks that reach it and its phase, 0 to 3
   * - phase map of the partition
     - ``llc_subbank_phases.tsv``
     - the flops on the partition's ``clk``, whose phase is that of the instance in the slice map

The chain maps are traced on the hand-off netlists and checked against the chain order of the flow. The phase maps come from the timer in shift mode, and for the slice it also checks that no chain steps back a phase.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - slice chain lengths
     - 15,566, 15,620, 15,571 and 15,519 bits
     - ``runs/llc_slice_signoff.rst``, Own checks on the top rebuilt on the new views (``make scan-sim-slice``)
   * - partition chain lengths
     - 4 x 1,614 bits
     - ``runs/llc_subbank_route.rst``, Rebuild at 150 x 144 um (``make scan-sim-subbank``)

Power
-----

The drop limit is 3% of the supply per rail at 1.25 times the peak power of each mode, which is 2.4% at the peak itself. The partition has 0.8% of it, from its M6 pins to its cells, and the top 1.6%, from the bumps to the partition pins and to the spine's cells. The two add along a path from a bump to a cell of a partition, which keeps the slice within 2.4%. Package and bump drop belong to the chip.

The analysis of the top draws the current of each partition at its M6 pin straps, at the power of the partition's sign-off run, and adds the spine's cells. The analysis of the partition takes its M6 pins as ideal sources. In shift each 2 ns window is analysed separately, at 1.25 times the average power of the window in the gate-level shift simulation at TT. Capture has no drop analysis of its own.

.. list-table::
   :header-rows: 1

   * - mode
     - power assumed
     - drop
     - run
   * - func, partition
     - 49.86 mW on the workload
     - 0.48% VDD, 0.52% VSS
     - ``runs/llc_subbank_route.rst``, Rebuild at 150 x 144 um
   * - func, slice
     - 416.2 mW on the workload, of which 398.9 mW in the SRAMs
     - 1.33% VDD, 1.31% VSS (the partitions at their own run's 49.86 mW)
     - ``runs/llc_slice_signoff.rst``, Seventh sign-off run
   * - shift, each 2 ns window
     - 1.25 times the window's power in the shift simulation
     - 0.612% partition, 0.777% top; 1.389% VDD and 1.376% VSS added
     - ``runs/llc_slice_signoff.rst``, Own checks on the top rebuilt on the new views (``make shift-ir``)

The SRAMs count at the specification's power in both analyses: 3.0 mW for a ``fakeram_256x128`` and 0.8 mW for a ``fakeram7_64x28`` or ``fakeram7_64x21`` at one access a clock, and 0.1 mW idle (``[power]`` in ``signoff/llc_subbank.toml``). In func they count on top of the clock energy of their Liberty views, which overstates the partition's drop. ``runs/llc_slice_power.rst`` gives the trial grids behind the top's figure.

Estimates
---------

The SRAM macros have a typical Liberty view only, which stands for all corners with a 10% derate in place of 5%. Timing figures on paths into or out of a macro are therefore estimates, and so is any view that contains such paths, at both levels and at all corners. The drop figures rest on the SRAMs at the specification's power and are estimates too. The kit has no layout of the SRAMs, so their cells are empty in the GDS.

The top is built on the final views of the signed-off partition, and its own timing reads the partition through them; flat timing reads the partition's final netlist and SPEF in their place. The views of an earlier top (commit aec0227) counted the partition's SDC load twice in every clock-to-output arc (27 ps at FF) and gave each input a setup and hold value without derates at zero data slew, so that the top saw its boundary up to 55 ps better than flat timing did. The views are now written as below (``runs/llc_slice_signoff.rst``, Partition views against flat timing). Through them, that top's boundary reads within 5 ps of flat timing on the partitions' inputs and for hold, and within 13 ps for setup on their outputs, whose flat setup slack is 18.2 ps or more.

Sign-off status
---------------

The release of commit 20d712e is signed off: under the release bars ``signoff run`` gives ``SIGNOFF PASS`` on the partition and on the top, and the project's own checks, flat timing among them, pass on the final databases (``runs/release.rst``, Release run of commit 20d712e). Its design is that of commit 35b9caa, which changed the spine's RTL, its constraints and the top's supply sources (``runs/llc_slice_spine_fixes.rst``). No item stands open in ``signoff/pending``. The figures through the SRAMs remain estimates (Estimates, above). The views below are written from that run's final databases.

The top has no Liberty view in shift. Its shift budgets count from the phase clocks, which are generated inside the slice, and a timing view keeps only clocks on ports. The chip times shift flat, from the netlists, the SPEF and the shift SDCs. Note that in shift the kit's clock gate (``ICGx1_ASAP7_75t_R``) has its rising ``CLK`` to ``GCLK`` arc conditioned on its enables, and OpenSTA drops it once the test enable is held high, so that the registers behind a clock gate get no rising clock. Our flat timing and the partition's shift views read copies of the kit's SEQ Liberty without that condition (``make icg-liberty``), and a chip team that times shift with OpenSTA needs the same.

Views
-----

``make handoff`` writes each view from the final database of its level, the one that sign-off reads. It stops when a view is missing or empty, or when a flow output is older than its database. The top's views are written with the partition views that ``SLICE_PARTITION_DIR`` names, by default the final ones.

.. list-table::
   :header-rows: 1

   * - view
     - ``llc_slice``
     - ``llc_subbank``
     - use
   * - GDS
     - ``llc_slice.gds``
     - ``llc_subbank.gds``
     - Chip assembly, DRC and LVS. The slice GDS holds the partitions and the kit's cells as instances.
   * - LEF abstract
     - ``llc_slice.lef``
     - ``llc_subbank.lef``
     - Chip floorplan and routing.
   * - Liberty
     - ``llc_slice_func_ss.lib``, ``llc_slice_func_ff.lib``, ``llc_slice_capture_ss.lib``, ``llc_slice_capture_ff.lib``
     - ``llc_subbank_func_ss.lib``, ``llc_subbank_func_ff.lib`` (func and capture), ``llc_subbank_shift_ss.lib``, ``llc_subbank_shift_ff.lib``
     - Chip timing with the block as a cell, at SS for setup and FF for hold.
   * - netlist
     - ``llc_slice.v``
     - ``llc_subbank.v``
     - Flat timing, gate-level simulation and chip LVS. Fill and tap cells are left out.
   * - SPEF
     - ``llc_slice_ss.spef``, ``llc_slice_tt.spef``, ``llc_slice_ff.spef``
     - ``llc_subbank_ss.spef``, ``llc_subbank_tt.spef``, ``llc_subbank_ff.spef``
     - Flat timing, the partition SPEF once for each instance. ASAP7 has one set of extraction rules, so the files of a level have the same wires.
   * - SDC
     - ``llc_slice_func.sdc``, ``llc_slice_capture.sdc``, ``llc_slice_shift.sdc``
     - ``llc_subbank_func.sdc``, ``llc_subbank_capture.sdc``, ``llc_subbank_shift.sdc``
     - The block's paths in flat timing, with the port budgets tied to the register at the mean arrival.
   * - pin order
     - ``llc_slice_pins.csv``
     - ``llc_subbank_pins.csv``
     - Bus order and pin positions at the boundary.
   * - chain map
     - ``llc_slice_chains.tsv``
     - ``llc_subbank_chains.tsv``
     - Pattern generation and the tester's chain definition.
   * - phase map
     - ``llc_slice_phases.tsv``
     - ``llc_subbank_phases.tsv``
     - Shift timing and shift power by phase.

The capture constraints of the partition are those of func, which ``make handoff`` checks, so its func views serve capture as well. The Liberty views model a block at its boundary, and its internal paths are timed in its sign-off or flat. They are written without the driving cell of the SDC, which the timing model would otherwise add to each arc through a clock pin, and without its output load, which the model would count again over the user's load.

The partition's views (``flow/subbank/view_model.tcl``) are ``write_timing_model``'s model with three changes, since the model itself is timed without derates, at one clock slew, and with each input at zero slew:

- Each input's setup and hold value is a table over the clock pin's transition (20 to 60 ps) and the data pin's (10 to 320 ps), found from the derated paths: late data against the early clock for setup, early data against the late clock for hold. The values carry the partition's derates and no clock uncertainty, which the user applies.
- The clock-to-output arcs are the model's, timed at a clock slew of 50 ps at SS, 35 ps at TT and 25 ps at FF, and without derates, which the user applies to them as to any cell: the top's SDC derates every cell by 0.95 early and 1.05 late.
- In the FF view the clock-to-output arcs follow the earliest path to each output, 6.6 to 13.1 ps before the latest, since only hold binds at FF. Setup read through the FF view is that much optimistic.

The top's views have the first two fixes of the model (no driving cell, no output load) but not the input tables: their setup and hold values are the model's own, without derates and at zero data slew, and a chip that times the slice through them should time the slice's boundary flat as well.
