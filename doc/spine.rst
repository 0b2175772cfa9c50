Top spine
=========

The spine is everything in ``llc_slice`` outside the eight partitions. It takes requests and write data from the mesh, broadcasts them along the spine to the partitions, collects their returns, snoops, memory requests and writebacks, and drives them out at the west edge (mesh) and the east edge (memory). It also keeps the global timestamp, the partition-size feedback, the registers and the test logic. Every unit runs on ``clk`` except the AHB side of ``llc_regs`` (``hclk``) and the phase generator (``test_clk``).

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - place
     - contents
   * - intake
     - ``llc_intake``
     - west end
     - mesh input registers, request and response channels, bank hash, per-bank credits, write data buffers, link ready and initial credits
   * - broadcast
     - ``llc_bcast``
     - whole spine
     - core data bus from the west, fill bus from the east, one 2:1 mux per column into the partitions' write ports
   * - return crossbar
     - ``llc_xbar``
     - columns and west end
     - one return buffer per partition, column muxes, the final 4:1 stage and the mesh output register
   * - writeback chain
     - ``llc_wbchain``
     - whole spine, output at the east end
     - Write order queue, ``wb_grant``, one 2:1 mux per column on a single 256-bit bus
   * - memory interface
     - ``llc_memif``
     - east end
     - miss queues, memory request arbitration, outstanding Reads, fill path, ``STALE_FILLS``
   * - snoop
     - ``llc_snoop``
     - west end
     - snoop queues and arbitration onto ``mesh_snp``
   * - timestamp
     - ``llc_tstamp``
     - anywhere
     - ``ts_now``
   * - feedback
     - ``llc_feedback``
     - anywhere
     - occupancy, scaling factors, hit and miss counters
   * - registers
     - ``llc_regs``
     - south edge
     - AHB-Lite slave, toggle handshake, register file
   * - test
     - ``llc_test``
     - south edge
     - phase generator, clock gates and muxes, reset synchronizers and pipeline, scan links

Partition ``u_bank_k`` is north column ``k`` and ``u_bank_(4 + k)`` is south column ``k``, so a bank number ``b`` gives column ``b[1:0]`` and row ``b[2]``.

Intake
------

The mesh ports are registered as they enter (edge 1). The request register holds one message of either channel, and the write data register one flit of either channel. While ``mesh_ready`` is low both registers load nothing, so input is dropped.

Each channel of ``mesh_req`` has a four-entry queue behind the input register, matching its four credits. A message that finds its queue empty is considered straight from the input register. Otherwise it joins the queue. Each cycle at most one message goes onto the request bus, with the response channel first:

- InvAck always goes. OwnerData goes once its whole line is in the channel 1 write buffer.
- GetS and GetM go when their bank has a request credit. PutM also needs a write credit of its bank and a whole line in the channel 0 write buffer.
- A message with another opcode, or an opcode of the other channel, is dropped at the head of its queue.

A message that goes or is dropped adds one to its channel's owed credits, and the slice returns owed credits on ``mesh_req_credit`` one per channel per cycle, two cycles after the message left. The bank of a request is ``bank_raw ^ f3(hi, idx)``, computed from the input register in the same cycle. The bank of InvAck and OwnerData is ``txn[5:3]``, because the snoop they answer carried ``{bank, entry}``.

The request bus is the intake register (edge 2). It holds one-hot valids for the eight partitions and one copy of ``op``, ``core``, ``part``, ``txn[2:0]``, ``hi`` and ``idx``, which run the length of the spine to every partition.

.. list-table::
   :header-rows: 1

   * - counter
     - per
     - after reset
     - down
     - up
   * - request credits
     - bank
     - 4
     - GetS, GetM or PutM sent
     - ``req_credit``
   * - write credits
     - bank
     - 2
     - PutM sent
     - ``wdat_credit``
   * - ``mesh_req`` credits owed
     - channel
     - 4
     - one credit pulse, while ready
     - message left its queue
   * - ``mesh_wdat`` credits owed
     - channel
     - 4
     - one credit pulse, while ready
     - flit left its buffer

Because the owed counters start at 4, the slice hands out its initial credits one per channel per cycle as soon as ``mesh_ready`` rises, and later returns merge into the same counter.

Pairing lines with headers
~~~~~~~~~~~~~~~~~~~~~~~~~~

``mesh_wdat`` carries no address. Each channel has a four-flit buffer, and flits are counted in pairs, so the buffer knows how many whole lines it holds that no header has claimed yet. Lines on a channel arrive in the order of that channel's headers, so the oldest unclaimed line belongs to the next PutM (channel 0) or OwnerData (channel 1) at the head of the queue.

A PutM or OwnerData header goes only when its line is complete in the buffer. When it goes, it claims the line and pushes ``{channel, bank}`` onto a four-entry send queue. The send queue then moves the line's two flits from the head of that channel's buffer onto the core data bus. The partition sees core data in the order of its PutM and OwnerData headers across both channels, as it requires, and a line is never waited for on the bus, so response data never waits behind a PutM line that has not arrived.

The send queue cannot overflow. Each channel's buffer holds at most two whole lines, so at most four claimed lines are waiting to leave.

Broadcast
---------

Two write buses run the length of the spine. Core data starts at the west end and fills start at the east end. At each column a 2:1 mux drives the write port of both partitions of that column, and ``wr_valid`` goes only to the addressed one.

- The core data bus has no register of its own. It is driven from the head of the send queue and of the channel's write buffer, which are registers at the west end.
- The fill bus register sits at the east end and is loaded from the memory input register.
- Fills go first. A core flit leaves in a cycle where the fill bus holds no fill for its column, and otherwise stays at the head of its buffer. The fill bus valid and column come from registers, so this decision is a few gates after a wire along the spine.
- The two flits of a core line may be separated by fills to the same column. The two flits of a fill are never separated.

Return crossbar
---------------

Returns leave on ``mesh_rdat`` at one flit per cycle. A partition announces a return with ``ret_next`` one cycle before its first flit. The arbiter at the west end decides in the ``ret_next`` cycle and registers the column and final selects, so the flit passes the column mux and the 4:1 stage in the next cycle and is captured by the mesh output register.

.. list-table::
   :header-rows: 1

   * - cycle
     - partition ``p``
     - spine
   * - ``a``
     - ``ret_next``
     - arbitration, selects registered at the end of the cycle
   * - ``a + 1``
     - flit 0 on ``ret_valid``
     - column mux, 4:1 stage, mesh output register
   * - ``a + 2``
     - flit 1, or nothing for PutAck
     - same selects; flit 0 on ``mesh_rdat``
   * - ``a + 3``
     -
     - flit 1 on ``mesh_rdat``

A return that is not granted in cycle ``a`` is written into the partition's buffer in the column stage (flit 0 and the header at the end of ``a + 1``, flit 1 at the end of ``a + 2``). It can be granted from cycle ``a + 2`` on, once its header is known, and is then read from the buffer. The column mux therefore has six one-hot inputs (north and south live, and flit 0 and flit 1 of the north and south buffers), and every select is a register set directly from the one-hot grant.

- One decision is made in each cycle that is not already the second slot of a two-flit grant. A partition can be either announcing or buffered, never both, because it holds one ``ret_credit``.
- The eight partitions share one arbiter with two classes. A partition with at most one request credit left in the intake has three or more requests waiting and goes first. Each class is served round robin, and the pointer moves past the last grant one cycle late, from the ``ret_credit`` register.
- A return taken live reserves two slots, because its opcode is not known in the ``ret_next`` cycle. A PutAck taken live leaves the second slot empty. A buffered PutAck takes one slot.
- Every return needs two ``mesh_rdat`` credits and takes both at its grant, a PutAck included. A live PutAck gives the unused one back two cycles later and a buffered PutAck in the next cycle. The take therefore depends only on whether any partition is eligible, not on which one wins, so the arbiter is not on the credit counter's path. The counter keeps a registered flag for two credits, so the take only selects between next values computed in advance.
- ``ret_credit`` is pulsed in the cycle after the grant. The partition's next first flit then comes at least three cycles later, after both flits of the granted return have been read.

The mesh output register holds ``op``, ``core``, ``flit``, ``hi``, ``idx`` and the bank number. The line address is rebuilt after the register as ``{hi, idx, bank ^ f3(hi, idx), SLICE_ID ^ f7(hi, idx, bank_raw)}``, because the seven-cycle hit pipeline has no stage for the XOR network. It takes about 0.25 ns of the 0.7 ns that the output budget leaves. The data of a PutAck is forced to 0 at the port in the same way.

Hit latency
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - unit
   * - 1
     - mesh input register
     - intake
   * - 2
     - intake register: bank selected, request broadcast
     - intake
   * - 3
     - partition request register
     - partition
   * - 4
     - tag and meta macros capture the four way indices
     - partition
   * - 5
     - tag compare, data macros capture the hit line's address; ``ret_next`` is computed
     - partition
   * - 6
     - partition return register holds flit 0
     - partition
   * - 7
     - column and final crossbar stage, mesh output register
     - crossbar

A GetS on ``mesh_req`` in cycle 0 to an idle slice has its first flit on ``mesh_rdat`` in cycle 7. The path from the input register to the intake register goes through the bank hash, the credit lookup and the channel arbitration. The paths from the intake register to the partitions, and from a partition's return register to the mesh output register, cross up to three columns of spine.

Sustained return rate
~~~~~~~~~~~~~~~~~~~~~

``mesh_rdat`` carries a flit in every cycle only while some partition always has a return ready. The requests of a ``mesh_req`` channel leave the intake in order, so a request whose partition has no request credit left holds up every request behind it, for all partitions. That partition's credits come back only as its queue drains, one lookup per ``ret_credit``.

In the first workload runs, a partition whose queue head was a miss waiting for the replacement engine filled its queue and stopped the intake. Under plain round robin it then waited up to 16 cycles for each grant while the other seven partitions drained their queues, and when they were empty ``mesh_rdat`` had an empty cycle. Two changes keep such a partition moving:

- the crossbar serves first the partitions with at most one request credit left, as described above, so a full partition gets its ``ret_credit`` back at the shortest turnaround;
- the partition spends a returned ``ret_credit`` in the cycle it registers the pulse, so after a live grant in cycle ``a`` its next lookup can leave the queue in ``a + 2`` and announce in ``a + 4``, one cycle sooner than before (see the sub-bank design).

Neither change adds a flop. The backlog set comes from the intake's request credit counters, and the two PutAck refund flags replace the old refund flag and the one-credit flag. The two classes are picked side by side, and the credit count no longer waits for the arbiter. We mapped ``llc_xbar`` alone with the flow's ABC script and timed it with OpenSTA at SS, with ideal wires and ``ret_next`` arriving 420 ps into the cycle. The worst slack behind ``ret_next`` went from 251 ps (the credit count) to 379 ps (``hold_live``).

We ran the workload test of the slice testbench as the sign-off runs it, and again in a local build with the test's bank rotation switched off, so that its requests go to the sub-banks at random. Each figure covers seeds 1 to 20, with a window of 6,000 cycles each.

.. list-table::
   :header-rows: 1

   * - RTL
     - round robin, empty cycles
     - random, empty cycles
     - random, mean rate (GB/s)
   * - before
     - 183
     - 3,712
     - 24.81
   * - partition change alone
     - 75
     - 2,608
     - 25.04
   * - crossbar change alone
     - 1
     - 345
     - 25.53
   * - both
     - 0
     - 149
     - 25.57

With random spreading the remaining empty cycles come from one sub-bank at a time. A sub-bank returns at most one line every four cycles from hits, and a second miss waits at its queue head until the replacement engine is idle, about 12 cycles a miss in the workload run and 27 at most, with every request behind it waiting too. The slice then depends on the other partitions' queues for that long.

Three other ways to raise a partition's return rate were weighed:

.. list-table::
   :header-rows: 1

   * - option
     - flops
     - effect and cost
   * - a second buffered return per partition, two ``ret_credit``
     - about 4,400
     - a 39-bit header and two 256-bit flits for each partition, four more inputs on each column mux of the return path; lets a sub-bank reach its pipeline rate of one hit every three cycles
   * - ``ret_credit`` from the spine before the grant
     - 0
     - not safe with one buffer, since a return that is then not granted at once has no place to go; a pulse in the grant cycle itself would need a path from ``ret_next`` through the arbiter and back across the spine in one cycle
   * - a lookup issued before its credit is back
     - 0
     - a direct hit found without a credit must replay, which costs a tag read and gains at most one cycle

Writeback chain
---------------

Writebacks run east on one 256-bit bus. At each column a 2:1 mux either passes the bus on or puts the column's writeback onto it, so every cut of the spine carries one writeback bus. The mux selects are registered and follow ``wb_grant``.

- ``llc_memif`` pushes the bank of every Write onto an eight-entry order queue in the cycle the Write enters the ``mem_req`` output register. It does not send a Write while the queue is full.
- The chain grants the bank at the head of the queue when it holds two ``mem_wb`` credits and no grant is in progress. ``wb_grant`` is high for one cycle, the partition sends its two flits in the next two cycles, and the chain's selects are set for exactly those two cycles.
- Write data therefore leaves in the order of the Write requests, and always after its request.

The east end registers the bus into ``mem_wb_valid`` and ``mem_wb_data``.

Memory interface
----------------

Each partition has a two-entry miss queue in the spine, matching its two ``miss_credit``. A round-robin arbiter picks one queue head per cycle when the slice holds a ``mem_req`` credit and, for a Write, the order queue has room. The chosen request is registered with its bank, the line address is rebuilt in the next cycle, and the request enters the ``mem_req`` output register. ``miss_credit`` is returned in the cycle after a queue head leaves.

- A Read carries ``txn = {bank, entry}``, where ``entry`` is the partition's ``miss_txn``. The bit of that ID is set in a 64-bit outstanding vector.
- A Write carries ``txn = 0``.

A fill passes two registers on its way west: the memory input register and the fill bus register in ``llc_bcast``. Between them its ID is looked up in the outstanding vector. A known ID goes to bank ``txn[5:3]`` as entry ``txn[2:0]``, and its bit is cleared with flit 1. A fill with no Read outstanding is dropped, and its flit 0 increments ``STALE_FILLS``.

Snoop
-----

Each partition has a two-entry snoop queue, matching its two ``snp_credit``. A round-robin arbiter takes one head per cycle when the slice holds a ``mesh_snp`` credit. The chosen snoop is registered, its line address is rebuilt, and it enters the ``mesh_snp`` output register with ``txn = {bank, snp_txn}``. ``snp_credit`` is returned in the cycle after the head leaves.

Timestamp and feedback
----------------------

``llc_tstamp`` counts GetS, GetM and PutM headers sent to the partitions. When the count reaches ``TS_INTERVAL`` (256 if smaller), ``ts_now`` steps by one and the count restarts.

``llc_feedback`` registers the partitions' event outputs and keeps, for each cache partition ``p``:

- ``OCCUPANCY[p]``, which adds the inserts and subtracts the evictions of that cache partition reported in each cycle,
- ``SCALE[p]``, from 1 to 15, 4 after reset.

It also counts misses. Each time the count reaches ``FB_INTERVAL`` (1 if 0), every factor moves one step toward its target. A factor rises when ``OCCUPANCY[p]`` is above ``TARGET[p]``, so the lines of that cache partition look more futile, falls when it is below, and stays at 1 or 15 at the ends of its range. The remainder of the count is kept, and at most one step is taken per cycle. The comparisons with the targets and the effective interval are registered, so a step uses values one cycle old. The four factors go to every partition on ``scale``. The factors steer each ``OCCUPANCY`` toward its ``TARGET``. How close it settles depends on the traffic and is not specified.

The per-cycle counts of ``ev_hit`` and ``ev_miss`` over all partitions also go to the register file, which adds them into ``HITS`` and ``MISSES``.

Registers
---------

``llc_regs`` has an AHB-Lite slave on ``hclk`` and the register file on ``clk``, joined by a toggle handshake.

- In the address phase the slave checks the size, the alignment and the offset. A bad access, or any access while the ``clk`` side is in reset, gets a two-cycle ERROR without crossing.
- Otherwise the slave holds the address, direction and write data in registers and flips its request toggle. The ``clk`` side sees the toggle through ``llc_sync2``, performs the read or write, captures the read data and flips its acknowledge toggle. The slave sees that through ``llc_sync2`` and completes with OKAY.
- ``ahb_hreadyout`` is low from the address phase until completion, and high while the slave's synchronized reset is asserted, as AHB-Lite requires. It goes high at once when ``hresetn`` falls, through the asynchronous assertion of that reset.
- A master that leaves reset before the slave's synchronizer can start a transfer in the two ``hclk`` cycles of release. The slave keeps the address phase it sampled while still in reset for one cycle and takes it in its first cycle out of reset, with ``ahb_hreadyout`` low in between (a wait state). If ``hresetn`` is asserted again in that cycle the transfer is dropped, as the master's is.

This holds when the synchronizer and the master see the release at the same ``hclk`` edge. A release close enough to an edge for the synchronizer to take it one edge later than the master loses a transfer started in the first cycle, because the slave is still in reset when it would take it. A ``hresetn`` released synchronously to ``hclk``, as AMBA systems release HRESETn, avoids this.

The address, direction and write data do not change while the request toggle is unequal to the synchronized acknowledge, and the read data does not change until the next request. The ``clk`` side's configuration registers feed the spine and the partitions directly.

Clock gates
-----------

The kit has no flop with a load enable, so a register with an enable costs a mux per bit. Wide registers that load rarely are therefore clocked through ``llc_clock_gate``, with the gated scan enable (``scan_en`` and ``test_mode``) on the test enable:

- every entry of every queue (request channels, write data buffers, send queue, miss and snoop queues, Write order queue),
- the header and flit 0, and flit 1, of each return buffer,
- the request bus register and the registers after the memory and snoop arbiters.

Output and input registers load in every cycle and need no gate.

Link ready and restart
----------------------

``mesh_ready`` and ``mem_ready`` are one register, set once every partition reports ``init_done`` and cleared by the ``clk`` reset. While it is low:

- the mesh and memory input registers load nothing, and incoming credits are ignored,
- every outgoing valid is low, and the owed and outgoing credit counters keep their reset values.

When it rises, the intake returns four credits on each ``mesh_req`` channel and four on each ``mesh_wdat`` channel, one per channel per cycle. The ``mesh_rdat``, ``mesh_snp``, ``mem_req`` and ``mem_wb`` credit counters start at 0 and grow with each incoming pulse.

Resets
------

Both reset pins go through ``llc_reset_sync`` in their own domain, and each also through a second ``llc_reset_sync`` into the other domain.

.. list-table::
   :header-rows: 1

   * - reset
     - synchronized in
     - resets
   * - ``rst_n``
     - ``clk``
     - every ``clk`` register of the spine, and the partitions through a three-stage pipeline
   * - ``rst_n``
     - ``hclk``
     - tells the slave that the ``clk`` side is in reset; the slave ends a pending access with ERROR, clears its request toggle and refuses new accesses
   * - ``hresetn``
     - ``hclk``
     - the AHB slave, its request toggle and its synchronizers
   * - ``hresetn``
     - ``clk``
     - the ``clk`` side of the handshake (request synchronizer and acknowledge toggle), not the register file

Each synchronized reset asserts at once, and only its release is synchronous. The two that cross into the other domain therefore pass one flop on the receiving clock (``ahb_up`` on ``clk``, ``core_up`` on ``hclk``) before they steer the access enable of the register file or the slave's next state, registers that they do not reset. A reset that falls between two edges then takes effect whole at one edge, and an access in flight is performed whole or not at all.

The ``clk`` side's toggles are held in reset while either reset is active. The slave refuses accesses until a ``clk`` side status register, cleared by ``rst_n`` and set once the ``clk`` side is out of reset, has crossed through ``llc_sync2``. That synchronizer is reset by ``rst_n`` alone, because after ``hresetn`` alone the ``clk`` side is up and the first access must not get ERROR. After any mix of resets both toggles are 0, so no access is replayed and none is started from reset values.

The minimum lengths in the interface specification cover two synchronizer stages in each domain and the three-stage partition pipeline. The partitions then initialise their tags for 64 cycles before ``mesh_ready`` rises.

Size
----

We synthesized the spine with Yosys (``read_slang``, ``synth -flatten``) with the partitions as black boxes, and mapped it to the ASAP7 RVT cells with ``dfflibmap`` and ``abc`` at a 1,250 ps target. The mapping has no buffering or sizing, so the count is a lower bound for the placed spine.

.. list-table::
   :header-rows: 1

   * - figure
     - generic synthesis
     - ASAP7 mapping
   * - cells
     - 38,242
     - 31,939
   * - flops (without ``llc_reset_sync``)
     - 10,644
     - 10,644
   * - clock gates, lockup latches
     - 83, 32
     - 83, 32

The same run on the RTL before the return rate and reset changes gave 38,247 and 31,851 cells and 10,642 flops. The two new flops hold a transfer taken during the AHB reset release. This is about twice the plan's estimate of 16,000 cells at synthesis. The storage that the interfaces fix accounts for most of the difference:

- the return buffers, one return of two flits and a header per partition (4,424 flops),
- the write data buffers, four flits on each ``mesh_wdat`` channel (2,048 flops),
- the 256-bit mesh and memory input and output registers and the fill bus (about 1,300 flops),
- the two-entry miss and snoop queues of every partition and the request channel queues of the intake (about 1,800 flops).

An earlier version of the spine without these clock gates mapped to 56,185 cells, since every enabled flop then needs a mux of its own.
