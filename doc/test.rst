Clocking and scan
=================

The slice shifts its scan chains from one pin, ``test_clk`` at 500 MHz, split inside the block into four phase clocks at 125 MHz whose rising edges are 2 ns apart. Each phase drives one quarter of the flops, two partitions and a quarter of the spine, so that no edge switches every flop at once. In ``func`` and ``capture`` every group runs on ``clk``. All of this logic is in ``llc_test``.

Phase generator
---------------

A two-bit Johnson counter (``q0``, ``q1``) on ``test_clk`` steps ``00``, ``01``, ``11``, ``10`` and holds at ``00`` while ``scan_en`` is low. Its outputs and their inverses are the four phases.

.. list-table::
   :header-rows: 1

   * - phase
     - from
     - rises on the step to
     - at rest (``00``)
   * - ``shift_ph0``
     - ``q0``
     - ``01``
     - low
   * - ``shift_ph1``
     - ``q1``
     - ``11``
     - low
   * - ``shift_ph2``
     - ``~q0``
     - ``10``
     - high
   * - ``shift_ph3``
     - ``~q1``
     - ``00``
     - high

Each phase passes its own clock gate (``llc_clock_gate``), enabled by the gated scan enable (Scan enable, below) with the test enable tied low. The gate's latch is open while its phase is low, so a gate opens or closes only while its phase is low and never cuts a pulse.

Because ``shift_ph2`` and ``shift_ph3`` rest high, their gates would never see a low phase if the counter stopped as soon as ``scan_en`` fell. Their gates would stay open and their groups would take an extra edge when ``scan_en`` rose again. The counter therefore runs one full turn after ``scan_en`` falls, and once after reset, and only then holds at ``00``. During that turn every phase is low at least once while the gate's enable is low, so all four gates are closed and all four gated phases rest low.

- The gated scan enable enters the ``test_clk`` domain through ``llc_sync2``, and the counter keeps stepping while the synchronized ``scan_en`` is high, while a turn count loaded with 4 is not exhausted, or until it reaches ``00``.
- From ``scan_en`` falling to the counter holding takes at most 9 ``test_clk`` cycles (2 for the synchronizer, 4 for the turn, 3 to reach ``00``).
- The two synchronizer cycles alone already take every phase low once after ``scan_en`` falls. The turn after reset is the one that matters, because a gate's latch can power up open while its phase rests high.
- The phase generator's flops are reset by ``rst_n`` through ``llc_reset_sync`` on ``test_clk``, which passes the pin straight through in test mode. Their reset is synchronous, so ``test_clk`` must run while ``rst_n`` is low.

Clock groups
------------

Group ``k`` has one ``llc_clock_mux`` that selects ``clk``, or the gated ``shift_ph<k>`` when ``test_mode`` and ``scan_en`` are both high. Its output clocks the north partition of column ``k``, one south partition two columns away, and the spine flops of top chain ``k``. The ``hclk`` domain has its own mux and shifts on the gated ``shift_ph0``.

.. list-table::
   :header-rows: 1

   * - group
     - phase
     - partitions
     - spine units
   * - 0
     - ``shift_ph0``
     - ``u_bank_0``, ``u_bank_6``
     - see the table below
   * - 1
     - ``shift_ph1``
     - ``u_bank_1``, ``u_bank_7``
     -
   * - 2
     - ``shift_ph2``
     - ``u_bank_2``, ``u_bank_4``
     -
   * - 3
     - ``shift_ph3``
     - ``u_bank_3``, ``u_bank_5``
     -
   * - ``hclk``
     - ``shift_ph0``
     - none
     - AHB side of ``llc_regs``

The spine's per-partition parts (the return buffer in ``llc_xbar``, the miss queue in ``llc_memif``, the snoop queue in ``llc_snoop`` and the last stage of the partition reset pipeline) run on their partition's group, so each group carries two partitions' worth of them. The shared parts are spread to balance the four top chains, and ``llc_slice_pkg`` holds the assignment.

.. list-table::
   :header-rows: 1

   * - group
     - shared spine parts
     - flops
   * - 0
     - ``llc_intake`` request path (channel queues, request bus, credits, link ready), ``llc_xbar`` arbiter and mesh output register, ``llc_tstamp``, ``llc_regs`` on ``clk``, ``llc_test`` reset stages; the ``hclk`` flops of ``llc_regs`` join top chain 0
     - 2,589 + 66
   * - 1
     - ``llc_intake`` write data input register and channel 0 write buffer
     - 2,710
   * - 2
     - ``llc_intake`` channel 1 write buffer, ``llc_feedback``
     - 2,661
   * - 3
     - ``llc_memif`` shared part, the fill bus of ``llc_bcast``, ``llc_wbchain``, ``llc_snoop`` shared part
     - 2,609

The counts come from a generic Yosys synthesis of the spine with the partitions as black boxes, counting flops by the group clock that reaches them through any clock gate. The longest top chain is 3.7% longer than the shortest. The phase generator's 7 flops and the 10 synchronizer flops of ``llc_reset_sync`` are not counted. Scan insertion changes these figures a little, and the chain balance is checked again on the scan netlist.

Scan enable
~~~~~~~~~~~

The spine gates ``scan_en`` with ``test_mode`` once, in ``u_scan_enable_gate`` (a kit AND2 cell), and passes that net in place of the pin to every unit and partition. It drives the SE pin of every scan flop, the test enable of every clock gate, the scan link gates and the phase generator, so ``scan_en`` reaches no register while ``test_mode`` is low. Only the group muxes' select and ``scan_out`` take the pin itself, and both AND it with ``test_mode``.

Clock gates inside the spine (``llc_clock_gate`` on wide registers) take the gated scan enable on their test enable, so every gated flop shifts. The phase gates are the exception: their test enable is tied low, since the gated scan enable is their enable.

Test procedure
--------------

- ``test_mode`` is high and static in ``shift`` and ``capture``, and low in ``func``, where ``scan_en`` and ``test_clk`` are ignored.
- ``clk`` and ``hclk`` are parked low whenever ``scan_en`` changes. The group muxes then switch between two low inputs, since every gated phase rests low.
- ``scan_en`` stays low for at least 10 ``test_clk`` cycles after it falls, and after ``rst_n`` is released, before it rises again.
- In shift, each group takes one edge every four ``test_clk`` cycles. Delay test is launch-on-capture, so ``scan_en`` is low for both capture pulses.
- ``scan_out[k]`` is gated with ``test_mode`` and ``scan_en`` and is 0 outside shift.

Resets in test mode
~~~~~~~~~~~~~~~~~~~

``llc_reset_sync`` passes its pin straight through in test mode, so ``rst_n`` and ``hresetn`` act directly on the spine's synchronous resets during capture. The three-stage pipeline that carries the reset to the partitions consists of ordinary scan flops, so in capture the partitions' resets come from the loaded pattern.

Scan chains
-----------

Every chain takes the phases in the order 0, 1, 2, 3. Chain ``k`` has nine segments: the eight partitions, two per phase with the north one first, and top chain ``k``, which comes just before the two partitions of phase ``k``. ``scan_in[k]`` feeds the first segment directly, and ``scan_out[k]`` comes from ``u_bank_5`` on phase 3.

.. list-table::
   :header-rows: 1

   * - chain
     - segments from ``scan_in[k]`` to ``scan_out[k]``
   * - 0
     - top 0, ``u_bank_0``, ``u_bank_6``, ``u_bank_1``, ``u_bank_7``, ``u_bank_2``, ``u_bank_4``, ``u_bank_3``, ``u_bank_5``
   * - 1
     - ``u_bank_0``, ``u_bank_6``, top 1, ``u_bank_1``, ``u_bank_7``, ``u_bank_2``, ``u_bank_4``, ``u_bank_3``, ``u_bank_5``
   * - 2
     - ``u_bank_0``, ``u_bank_6``, ``u_bank_1``, ``u_bank_7``, top 2, ``u_bank_2``, ``u_bank_4``, ``u_bank_3``, ``u_bank_5``
   * - 3
     - ``u_bank_0``, ``u_bank_6``, ``u_bank_1``, ``u_bank_7``, ``u_bank_2``, ``u_bank_4``, top 3, ``u_bank_3``, ``u_bank_5``

Each of the eight links between segments has a lockup latch (``llc_lockup_latch``), clocked by the group of the segment that feeds it and open while that clock is low. It holds the old bit from the launching edge until the clock falls, which covers a capturing edge at the same time (same phase) or 2 ns later (next phase). No latch adds a bit to its chain.

A chain must never go from phase 3 back to phase 0. The latch of such a link is open while its group rests low between shift windows, so the first phase 0 edge of the next window would take the newest bit and one bit would be lost at every restart of shift (design review, R6).

In shift, every ``scan_in`` is timed against ``shift_ph0`` and every ``scan_out`` against ``shift_ph3``.

In ``func`` and ``capture`` the lockup latches still drive the partitions' ``scan_in`` pins, and the partition's timing view checks setup and hold there. Each partition's ``scan_en`` is the gated scan enable, which is low in both modes (``test_mode`` is low in ``func`` and ``scan_en`` is low in ``capture``). The flop behind each of those pins therefore loads D, so these paths guard no state and ``constraints/llc_slice_scan.sdc`` makes them false in both modes. Two netlist proofs check the premise. ``make scan-in-proof`` shows on the partition's netlist that each ``scan_in`` reaches only SI pins of scan flops, through buffers, and that each of those flops takes its SE from the partition's ``scan_en`` through buffers alone. ``make scan-enable-proof`` shows on the top's netlist that every partition's ``scan_en`` takes ``u_scan_enable_gate`` through buffers alone.

Three more exceptions in ``constraints/llc_slice.sdc`` follow from the test procedure:

- In ``shift`` the D checks of the top's scan flops are false paths. With ``scan_en`` high every scan flop loads SI, but the kit's scan flop Liberty puts no SE condition on its D checks, so without the exception hold from the ``hclk`` domain into group 0 reads several hundred picoseconds short on D pins that no shift edge loads. ``make scan-enable-proof`` checks the premise on the top's netlist: the SE pin of every scan flop takes ``u_scan_enable_gate``, the AND of ``scan_en`` and ``test_mode``, through buffers alone. The phase generator and the reset synchronizers are plain flops and keep their checks.
- In ``shift``, as in ``capture``, the reset pins' paths to outputs are false paths. Their paths into registers keep the 1.25 ns bound.
- In ``capture`` the reset pins' paths to outputs are false paths: the tester applies the reset pins before the capture pulses and strobes the outputs after them, at its own rate. In test mode ``hresetn`` reaches ``ahb_hreadyout`` through the reset bypass.

In ``shift`` the ``hclk`` domain's tree, behind its own mux, is far shorter than group 0's. ``shift_ahb`` is a combinational generated clock on that mux's output, so the AHB ports are timed against the AHB registers' own mean arrival, as they are against ``hclk``'s in ``func``. Its paths to group 0 are timed as synchronous, and the chain crosses on ``scan_ahb_lockup``.

In RTL the top segment of chain ``k`` is a wire from link ``2k - 1`` (from ``scan_in[0]`` for chain 0) to link ``2k``. The latch of link ``2k`` takes its D through an AND gate with the gated scan enable (``g_top.u_gate``), and scan insertion in the flow builds top chain ``k`` from the flops of group ``k`` in front of that gate's A pin. Outside shift the latch loads 0 in the RTL and in the netlist alike, so the comparison with the RTL pairs every link latch. The ``hclk`` domain's flops lead top chain 0, with a lockup latch on their own clock at the crossing into group 0. The flops of the phase generator and of ``llc_reset_sync`` stay out of every chain.

Instances
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance under ``u_test``
     - cell wrapper
     - function
   * - ``g_phase[k].u_phase_gate``
     - ``llc_clock_gate``
     - gate of ``shift_ph<k>``
   * - ``g_group[k].u_group_mux``
     - ``llc_clock_mux``
     - clock of group ``k``
   * - ``u_hclk_mux``
     - ``llc_clock_mux``
     - clock of the ``hclk`` domain
   * - ``g_chain[k].g_link[j].u_lockup``
     - ``llc_lockup_latch``
     - link ``j`` of chain ``k``, after segment ``j``, 0 to 7
   * - ``g_chain[k].g_link[2k].g_top.u_gate``
     - AND2x2
     - holds the D of link ``2k`` at 0 outside shift
