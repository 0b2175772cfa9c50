Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it. A second reading of the plan later added five cases (R1 to R5), and the gate-level scan shift simulation found one more (R6). Each row gives the failing case, its severity, the fix that the design carries, and the test or run that covers it. Runs of the slice testbench are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A forward to the owner of X is pending while other cores' PutM lines take every ``mesh_wdat`` credit, and their headers wait behind requests to busy lines. The owner's data finds no credit and nothing drains.
     - serious
     - ``mesh_wdat`` has two virtual channels with their own credits, and a line buffer is reserved before a forward or BackInv is sent.
     - message model (deadlock freedom with every pool at one credit); ``+test=credits``
   * - 2
     - A PutM or GetS reaches a line of a relocation chain while the chain moves, and the writeback or the sharer bit is lost.
     - serious
     - Per-slot reserved bits; a lookup that hits a reserved slot waits like a request to a busy line.
     - ``+test=collisions``
   * - 3
     - At 20 candidates a walk returns to its own first slot through a rehash, and the chain moves a line into a slot where no lookup finds it.
     - serious
     - A walk reserves every slot it reads and skips any reserved slot, its own included, without expanding from it.
     - ``+test=walks``, with addresses built to revisit a slot
   * - 4
     - Two misses to one sub-bank walk back to back, and the second reads a line in a slot that the first then moves.
     - serious
     - Reserved bits stay set through ranking, and those on the winning chain until relocation ends.
     - ``+test=walks``; pipeline model
   * - 5
     - Five misses to lines that share all four first-level slots: the fifth finds every first-level slot reserved and has no candidate.
     - serious
     - Such a miss returns to the queue and walks again after a reservation is released.
     - ``+test=walks``
   * - 6
     - GetM X marks X busy one cycle after GetS X has left the queue, so the GetS reads the old sharer mask and the GetM's invalidations miss its group.
     - serious
     - The request leaving the queue is compared with the lines in the lookup stages and waits on a match until the earlier request has written its tag and meta.
     - pipeline model; ``+test=collisions``
   * - 7
     - A line untouched for more than 32 timestamp steps looks younger than a recent line once the 5-bit stamp wraps.
     - moderate
     - An idle-cycle sweep of the meta arrays rewrites any stamp older than 24 steps as ``ts_now - 24``, with a forced slot so every entry is visited within seven steps.
     - ``+test=walks``
   * - 8
     - A reset of one clock domain alone leaves the register handshake's toggles unequal, so an access is replayed or started from reset values.
     - serious
     - The handshake is reset as one unit, each reset is synchronized into the other domain, and a pending access ends with ERROR.
     - ``+test=resets``
   * - 9
     - The phase counter held at 00 leaves two phases high, so groups 2 and 3 get an extra edge when ``scan_en`` rises.
     - serious
     - A clock gate per phase, enabled by ``scan_en``, and ``clk`` parked low while ``scan_en`` changes.
     - gate-level scan shift simulation through every chain
   * - 10
     - The per-phase shift IR window leaves out the group whose clock falls in the same window.
     - moderate
     - Each 2 ns window takes its power from the shift simulation with all four groups as simulated.
     - per-phase shift IR script
   * - 11
     - With one writeback bus per column, four 256-bit buses pass the keep-out in 55 um of spine, 90% of the M4 and M6 tracks.
     - serious
     - One chained writeback bus, a 100 um spine, and the keep-out centred in the spine's height between columns 2 and 3.
     - global route of the top, congestion map beside the keep-out
   * - 12
     - The spine's cell estimate leaves out several thousand bus repeaters.
     - moderate
     - The spine is budgeted at about 16,000 cells at synthesis and 22,000 placed.
     - cell counts of the top's synthesis and placement
   * - R1
     - A GetS to X forwards to X's owner, and meanwhile a miss on Y walks over X's slot, which only walks reserve. X moves, Y takes the slot, and the owner's answer is written into Y's entry. A hit has the same hazard between its tag read and its meta write.
     - serious
     - A lookup that hits a slot reserves it until the last tag, meta or data write of that request or transaction.
     - ``+test=collisions``; pipeline model
   * - R2
     - Shift ends with the counter at 00, so the phases of groups 2 and 3 are high when ``scan_en`` falls, their clock gates stay open, and they see an extra edge when ``scan_en`` rises again.
     - serious
     - After ``scan_en`` falls, and once after power-up, the counter runs one full turn before it holds, so each gate closes while its phase is low; ``hclk`` is parked low as well as ``clk``.
     - gate-level scan shift simulation, entering and leaving shift twice
   * - R3
     - Six misses take every line buffer for their fills, and each victim is owned by a core, so no BackInv can reserve a buffer for its data and the sub-bank hangs.
     - serious
     - One line buffer and one transaction entry are kept for evictions only.
     - ``+test=collisions``; pipeline model
   * - R4
     - The age sweep reads a slot while a lookup's meta write is pending and then writes the old sharer mask back, so a sharer is lost.
     - serious
     - The sweep skips any slot that a lookup, walk or transaction holds, and cancels its write if another write reached the slot since its read.
     - ``+test=collisions``
   * - R5
     - After ``rst_n`` alone, a miss reuses a transaction ID and an old fill for that ID is installed as the new line's data; credit counters restart while old flits are in flight.
     - serious
     - A restart handshake on both links (``mesh_ready``, ``mem_ready``): the partner zeroes its credits and forgets the old epoch, the slice drops input while not ready and hands out credits afresh, and a fill with no Read outstanding is dropped and counted.
     - ``+test=resets``
   * - R6
     - Chains 1 to 3 start at phase ``k`` and wrap from phase 3 to phase 0. The wrap link's lockup latch is clocked by group 3 and open while it rests low between shift windows, so the first phase 0 edge of a window takes the newest phase 3 bit and one bit is lost per stop and restart.
     - serious
     - Every chain takes the phases in the order 0 to 3 and never wraps. The partitions follow in phase order and top chain ``k`` sits just ahead of the partitions of phase ``k``, so each link goes to the same phase or to the one 2 ns later within a window. Every chain still has eight lockup latches, and none adds a bit.
     - ``make scan-sim-slice``, two shift windows, on the top placed with the estimated partition views and the stitched partition: chains of 15,505, 15,566, 15,517 and 15,465 bits pass with every bit intact, in the order of the chain map

Before its next build, the top's clock distribution plan (slice floorplan, Clock distribution) was worked through case by case in the same way, giving rows C1 to C10. The figures of the last build were read with OpenSTA from its final database on the sign-off's SS and FF parasitics. A case that the plan handles is listed with severity "none" and the figure that shows it. The "covered by" column names the test or run that is to cover each case once the top is built. We did not work through the power of the new tree, the routing of the group trunks beside the keep-out, or whether the tree builder keeps the stand-in buffers as sinks.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A path runs from a register of group A to one of group B in ``func`` or ``capture``. The clocks part at the muxes, so the mux, ``D`` and the tree below them (350 + ``D`` ps, 450 to 590 ps late at SS) are unshared, and the 5% derates on them cost 43 to 56 ps of hold at SS. With 15 ps between group means and 40 ps of spread within each group, the capture clock's late arrival can exceed the launch clock's early one by 98 to 111 ps at SS. With the 8 ps of hold uncertainty the data path must then cover 106 to 119 ps at SS and about 65 to 80 ps at FF. ``D`` is common only to a group's own spine registers. It adds 10 to 23 ps to every path between groups and to every path between a group's registers and its own partitions, whose branches leave the mux ahead of it. In the last build, 1,017 register inputs with less than 60 ps of hold slack had their worst path from another group, and their worst paths held 1,537 of the 2,680 hold buffers between top registers. 854 of those sat on the 576 inputs from group 1's push register in ``u_intake.g_buffer[0]`` into group 2's entries in ``u_intake.g_buffer[1]``. The plan expects a third of the functional buffers (800) from the smaller spread alone.
     - moderate
     - The plan states that ``D`` is derated on paths between groups and into the group's partitions. It counts the paths between groups apart, at two thirds of their last count, which puts the estimate at about 2,850 buffers against the 3,000 target. Putting the push register and the channel 1 buffer on one group would remove the largest share, but that changes the group assignment of ``llc_slice_pkg`` and is outside this plan.
     - the clock stage's count of hold buffers by instance name, the whole sign-off run's hold items in ``func`` and ``capture`` at SS and FF, and ``make flat-timing``
   * - C2
     - A chain crosses from phase ``k`` to phase ``k + 1`` in shift. ``D`` delays a group's phase as much as ``clk``, and every sink of a group sits behind it or is matched to it (its spine flops and lockup latches directly, its partitions through ``L = 292 + I``), so the four phases stay 2,000 ps apart to within the 15 ps between group means. A link to the next phase captures 2,000 ps after the launching edge, while its latch holds the old bit until the launching group's clock falls 4,000 ps after it rose. The latch's new bit then has 6,000 ps to the next capturing edge. Links within one phase depend on the spread alone, as in ``func``, and ``D`` is unshared only on links from a partition to a latch of its own group. Had ``D`` been put on ``clk`` ahead of the muxes, the top's flops would sit ``D`` (100 to 240 ps) ahead of the partitions in shift.
     - none
     - None. In the last flat run every crossing between two phases held by 2,258 ps or more at SS and 2,133 ps or more at FF, the AHB flops into group 0 by 3,735 ps at SS, and links within a phase by +36.2 ps at SS and +8.8 ps at FF. When the top chains are relinked leaf by leaf, chain 0 must keep the AHB flops and ``scan_ahb_lockup`` at its head, and each top chain its last flop on the A pin of ``g_top.u_gate``.
     - ``make scan-sim-slice`` over two shift windows, ``make flat-timing`` (shift crossings), and the hold repair with ``scan_en`` free
   * - C3
     - Sign-off holds each register on a port of ``clk`` within 62.5 ps (5% of 1,250 ps) of the mean of all the top's registers, midway between early and late, at SS, TT and FF. The plan's 35 ps adds 20 ps within a group to 15 ps between groups, which holds only if each group's 40 ps spread is centred on its mean. A port register at the far end of its group can be 40 + 15 = 55 ps off. The offsets also shrink less than the latency at FF. In the last build the worst was 117.3 ps midway at SS (124.8 ps late) and 91.5 ps at FF, a ratio of 0.78 against 0.56 for the mean (757.7 and 424.9 ps). The farthest ``mem_wb_data`` register (``mem_wb_data[253]_reg``) lay 129 um from group 3's tap, 81 um east and 48 um north of it, and not 116 um as the plan has it. That is the whole reach of the two column levels (2 x 65 um).
     - minor
     - The plan gives 129 um. The target stays 35 ps at each corner, and the clock stage measures it as sign-off does, midway and against the mean of all registers at SS and FF, rather than taking it from the group figures. The 55 ps that the group targets allow at worst still passes sign-off.
     - the whole sign-off run's port skew items at SS, TT and FF, and the clock stage's group report
   * - C4
     - The match ``L = 292 + I`` is made on the trial route, but the boundary is timed on extracted parasitics and on the partition's final netlist. In the last build the pins were within 17 ps of their targets at global route. On the sign-off's SS parasitics the register trees came out 101 to 112 ps earlier than there and the pins only 50 to 102 ps earlier, so against the 330.9 ps of insertion that the tree was built on, the pins stood 0 to 66 ps late (``u_bank_5`` +66.3, ``u_bank_3`` +53.2, ``u_bank_6`` +47.1 and ``u_bank_4`` +40.0 ps). The final views then gave ``I`` = 357.5 ps (266.7 to 448.3 ps at SS), 26.6 ps more again. Flat timing read -46.1 ps of setup at SS across the boundary and -16.4 ps of hold at FF into ``u_bank_4``. With the final views the plan gives ``L`` = 649.5 ps and ``D`` of about 200 ps. An ``I`` outside 260 to 400 ps changes only ``D`` (8 BUFx4 at 420 ps), and the stage stops below 158 ps, where the tree alone (450 ps) is later than the pins plus ``I``.
     - serious
     - The ECO measures the group means and the pins again on its extracted parasitics and trims them to ``CLOCK_TOLERANCE_PS`` before its repair. An early pin takes delay buffers and a late one loses some. A late pin with none to lose, as in column 0, makes ``D`` grow alike in all four groups, so that the group means stay together. When the partition's views change ``I`` by more than 15 ps after the top is built, ``D`` is trimmed by the difference in all four groups, which moves no pin and no group against another, and flat timing is run again.
     - ``make flat-timing`` with the partition's final netlist (boundary setup at SS and hold at FF), and the clock stage's and the ECO's group reports
   * - C5
     - The pins are balanced at SS only. A branch of repeated wire keeps more of its delay at FF than delay buffers and the register tree do, since ASAP7 has one set of extraction rules and the wires are the same at every corner. In the last build, matched at SS, the pins' offsets moved at FF by +15.1 ps at ``u_bank_0`` (three repeaters and three delay buffers) and by -37.2 and -37.6 ps at ``u_bank_5`` and ``u_bank_6`` (five and eight delay buffers). The plan puts column 0 on 317 um of branch without delay buffers and column 2 behind 86 ps of them, so at FF the column 0 partitions come about 15 ps late and the column 2 partitions 10 to 15 ps early (as ``u_bank_1`` and ``u_bank_2`` with three and four delay buffers, -10.9 and -13.4 ps). Hold into the column 0 partitions and out of the column 2 ones pays for it.
     - minor
     - The clock stage reports each pin's offset at FF as well, against the FF mean less the insertion of the FF view. Hold at FF is repaired on the partition's FF view, which sees these offsets, so they cost hold buffers rather than misses as long as the view matches the partition.
     - ``make flat-timing`` (boundary hold at FF), and the clock stage's group report
   * - C6
     - The bands cover the spine, but 92 registers of ``clk`` lay outside it in the last build. 72 of group 0 (the ``clk`` side of ``llc_regs`` with its counters and read data, and the reset synchronizers ``u_core_reset_sync`` and ``u_ahb_to_core_sync``) and 20 of group 3 (``stale_fills``) sat in the channel below the spine beside the AHB side, up to 47 um below it and up to 175 um from the nearest tap. That is beyond the 130 um that two column levels reach. Their arrivals ran from 37 ps early to 43 ps late against the mean.
     - minor
     - Each tap's column tree takes the registers of its group outside the band with a branch of their own, balanced with its other subtrees. The plan names them.
     - the clock stage's group report (earliest and latest register of each group)
   * - C7
     - A leaf of 20 flops over 20 um loads its buffer with about 19 fF, not 15 fF. Twenty SDFHx1 clock pins give 9 fF, and a Steiner tree over 20 sinks in a circle of 20 um is about 59 um long, 10 fF at 0.172 fF/um. The kit's tables give a BUFx8 about 45 ps of slew at SS and 29 ps at TT with that load. Sign-off's 60 ps at TT passes, but the plan's 45 ps at SS has no margin, and the ECO gives every register clock pin over 50 ps at SS a buffer of its own, which adds a stage to that register alone.
     - minor
     - The leaf buffer is a BUFx12f, which drives 19 fF with about 31 ps of slew at SS and 20 ps at TT. Four such leaves load a gate-level cell with about 16 fF, which an ICGx4 drives with about 64 ps at SS on a net that reaches no register.
     - the whole sign-off run's clock pin slew item at TT, and the ECO's count of clock pin buffers
   * - C8
     - Gates over 64 flops are cloned before the tree. Sign-off's equivalence check proves clock gates as enables, so clones that share their gate's enable give every register the same next state and pass it. Two cases fall outside the plan's words. Each phase gate drives a whole group through its mux (2,601 to 2,717 flops), so a rule on the flops below a gate would clone it, and the SDC stops unless it finds exactly one output pin for each phase gate. A clone whose test enable is not tied to ``scan_en`` also passes the equivalence check, which holds ``scan_en`` low, but its flops do not shift.
     - minor
     - Only functional gates are cloned. Each clone takes its gate's enable and test enable, and the clones and their nets get names of their own.
     - the whole sign-off run's equiv item, and ``make scan-sim-slice``
   * - C9
     - ``u_hclk_mux`` stays at the south end of the channel, while the phase gates and the gates that form the select move to the cluster, about 110 um up the channel. In the last build the phase gates stood beside ``u_hclk_mux`` (y 91), 33 um below the muxes. The plan builds only the phase term again beside it. The mux's other side input, the select term (NAND2x1 ``_52962_`` in the last build, shared with every group mux), already showed 153 ps of slew at SS with its 33 um branch to the ``hclk`` mux. The gated phase 0 must also reach the new phase term from its gate in the cluster, so a fourth clock net runs down the channel, driven by the phase gate's ICGx1. The ``hclk`` port registers (within 1.7 ps of their mean) and the crossings with ``clk``, which are bounded without clock latency, do not change.
     - minor
     - The select term is built again beside ``u_hclk_mux`` as well, and the gated phase 0 gets a buffer at the cluster for its branch down the channel.
     - the whole sign-off run's ``hclk`` port skew items and its ``shift`` slack items
   * - C10
     - ``test_clk`` climbs 204 um beside ``clk`` to the phase generator in the cluster. The added delay is common to all four phases and to ``shift_ahb``, the counter steps once in 2,000 ps, and the SDC times ``scan_in`` against the mean arrival of ``shift_ph0`` and ``scan_out`` against that of ``shift_ph3``, so the added latency cancels at the ports. In ``func`` and ``capture`` the phases reach the muxes only on their held side.
     - none
     - None.
     - the whole sign-off run's ``shift`` slack items, and ``make scan-sim-slice``
