Scan enable, reset assertion and supply sources
===============================================

Three faults of the top were mended in commit 35b9caa: ``scan_en`` acted with ``test_mode`` low, the asynchronous assertion of each synchronized reset reached registers of the other clock, and the top's supply sources were not what their script writes. The partition's RTL did not change. The checks below ran on a synthesis of the top with the estimated partition views (``make slice-stub``), before and after the change. The rebuilt top and its sign-off are in ``release.rst``.

Scan enable in func
-------------------

``llc_slice`` passed the ``scan_en`` pin to every unit and partition, where it is the test enable of every ``llc_clock_gate``, and synthesis put the same net on the SE pin of every scan flop. With ``scan_en`` high and ``test_mode`` low, every gated register loaded in every cycle and every scan flop loaded its scan input. The interface specification (Test) says that ``scan_en`` is ignored while ``test_mode`` is low.

The bench's ``scan_enable`` run holds ``scan_en`` high and ``test_mode`` low from power-up and sends checked traffic to four lines in each sub-bank, GetM and PutM on one more line each, owned lines, and 4,000 cycles of random traffic. On the RTL before the change:

.. code-block:: text

   ERROR cycle 185: stale data to core 0 line 25a0007ece: expected version 0
   ERROR cycle 193: stale data to core 3 line 0f7e146607: expected version 0
   ...
   llc_slots.sv:63 ... u_bank_1.u_walk.u_slots: 'assert' failed

The same run with ``+scan_en=0`` passes, and so does every seed from 1 to 5, each of which fails with ``scan_en`` high. Built without the RTL assertions, the failing run also sends Reads of lines that no core asked for (53 Reads for 32 lines).

On the RTL of commit 35b9caa the run passes, with the same counts as the run with ``scan_en`` low (``signoff run --only design,bench``, bench of commit 999e456):

.. code-block:: text

   [137] test_mode 0 scan_en 1
   [5151] 1831 requests, 1821 returns, 209 Reads, 0 Writes, 1266 Inv, 322 FwdGetS, 129 FwdGetM, 0 BackInv
   BENCH PASS

The spine now gates ``scan_en`` with ``test_mode`` once, in the kit cell ``u_scan_enable_gate``, and passes that net in place of the pin. Only the group clock selects and ``scan_out`` take the pin itself, and both AND it with ``test_mode``. In the synthesized top, 10,716 pins hang on ``scan_en_gated`` (the SE pins of 10,637 scan flops and of 79 clock gates), and the pin reaches the gate and seven select terms.

What rested on the old premise changed with it:

- The func SDC no longer holds ``scan_en`` by case analysis. It has the scan ports' 625 ps budget, since test_mode gates every use of it. ``signoff run --early`` on the synthesized top passes (``sdc`` 31 of 31, ``constrained`` 26 of 26, ``exceptions`` 3 of 3). Before the budget was added, ``constrained`` failed with ``input_delay/func: 1 inputs have no set_input_delay: scan_en``.
- The flow's hold repair on the shift paths lifts ``test_mode`` instead of ``scan_en``, because ``test_mode`` is now what holds the scan enables low.
- ``make scan-enable-proof`` traces every SE pin and every partition's ``scan_en`` to ``u_scan_enable_gate`` and checks that the gate is the AND of the two ports. On the new top's netlist (written by OpenROAD from the synthesized top) it passes for 10,637 scan flops and 8 partition pins. On the old one it fails with ``llc_slice has no instance u_scan_enable_gate``.

Reset assertion
---------------

Each ``llc_reset_sync`` asserts its output at once through the asynchronous reset of its flops, and only the release is synchronous. ``ahb_rst_core_n`` (``hresetn`` into ``clk``) gated the access enable of the configuration registers, which only ``rst_n`` resets, and ``core_rst_ahb_n`` (``rst_n`` into ``hclk``) steered the next state of the AHB slave, which only ``hresetn`` resets. An assertion between two edges could leave a write half done or end an access with OKAY instead of ERROR. Each of the two now passes one flop on the receiving clock (``ahb_up``, ``core_up``) before it reaches that logic.

Sign-off's crossing check does not judge reset assertions. Its reset entry now names the ``llc_reset_sync`` stages (``to``), which is what its reason covers, and the check gives ``PASS crossings 10 of 10`` on both netlists: the ten crossings are the reset pins into the synchronizer stages, and the paths through a synchronizer's asynchronous reset are not among them. ``make reset-crossings`` checks them instead: every register on another clock that a synchronized reset reaches as data must be reset by it. Before the change:

.. code-block:: text

   rst_n (clock clk): 6 sources, 17 endpoints on other clocks reached, 13 of them reset by rst_n
   hresetn (clock hclk): 4 sources, 123 endpoints on other clocks reached, 4 of them reset by hresetn
   FAIL ahb_hresp_reg on hclk is not reset by rst_n, yet its D takes the synchronized reset from u_test.u_core_to_ahb_sync.u_stage_2 ...
   FAIL fb_interval[*]_reg (16 bits) on clk is not reset by hresetn, ...
   FAIL slice_id[*]_reg (7 bits) on clk ...
   FAIL target[*]_reg (48 bits) on clk ...
   FAIL ts_interval[*]_reg (16 bits) on clk ...
   FAIL u_regs.access_rdata[*]_reg (32 bits) on clk ...
   FAIL u_regs.u_slave.hreadyout_reg on hclk is not reset by rst_n ...
   FAIL u_regs.u_slave.state[*]_reg (2 bits) on hclk is not reset by rst_n ...

These were run with ``scan_en`` held at 0. With it free, as in func, the old netlist also fails on the four phase gates, whose enable is then unknown. After the change:

.. code-block:: text

   rst_n (clock clk): 6 sources, 13 endpoints on other clocks reached, 13 of them reset by rst_n
   hresetn (clock hclk): 4 sources, 2 endpoints on other clocks reached, 2 of them reset by hresetn
   RESET CROSSING PASS: every register on another clock that a synchronized reset of hresetn or rst_n reaches as data is reset by it.

The check evaluates each register's next state in three values with the reset asserted. Reconvergent logic can make it report a register that is in fact reset, never the other way round. It judges the assertion alone and the ``func`` mode alone, and it treats the partitions as black boxes.

The bench's ``resets`` run, which asserts each reset alone in every ``hclk`` cycle of a register access, passes on the new RTL, as do the other runs (``signoff run --only design,bench``, 17 of 17 items).

Supply sources
--------------

The ``[power]`` source lists of ``signoff/llc_slice.toml`` were written for a die 380 um high, on which the top row of bumps overhung the edge and its last points were pulled 1 um inside. On the 408 um die no bump overhangs, and ``scripts/bump_sources.py`` gives 520 points per rail. Twelve VDD and fourteen VSS points moved from y 379 to y 382. The lists were written again by the script, and both comments now say that every bump lies inside the die. On these sources the top's sign-off run in the release run of commit 20d712e gives 1.32% VDD (9.27 mV at ``u_bank_2``) and 1.31% VSS (9.18 mV at ``u_bank_5``), against 1.6% (estimates; ``runs/release.rst``, Release run of commit 20d712e).
