Slice verification
==================

The slice is verified at its ports by one self-checking testbench, ``llc_slice_tb``, written from the interface specification and the Kiang-LLC slice architecture. It places ``llc_slice`` once as ``dut`` and surrounds it with three agents: the mesh stop with 128 cores, the memory controller, and an AHB-Lite master. Every message that leaves the slice is checked against a reference model of what the ports must show. The bench uses no DPI, writes no files, overrides no parameter and reads no signal inside ``dut``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/llc_tb_pkg.sv``
     - address builders from the ``llc_pkg`` hashes, line data patterns, the random source
   * - ``tb/llc_ref_model.sv``
     - the reference model (package ``llc_ref_model_pkg``)
   * - ``tb/llc_mesh_agent.sv``
     - cores, mesh credits, return and snoop handling
   * - ``tb/llc_mem_agent.sv``
     - Reads, fills, Writes and memory credits
   * - ``tb/llc_ahb_master.sv``
     - AHB-Lite master on ``hclk``
   * - ``tb/llc_slice_tb.sv``
     - clocks, resets, traffic generator and the runs
   * - ``tb/cells/``
     - behavioural models of the three kit cells in the ``rtl/common`` wrappers, for local builds only

Reference model
---------------

Each value of a line is a token, and the 512 bits of the line are a hash of line address and token. A line returned with another line's data, or with an older version, therefore never matches. The model keeps:

- the memory image and the newest value of every line,
- the copy that each core holds (I, S or M) and the open request of each core and line,
- the owner and the sharer groups that the slice must have recorded,
- the open requests of every line in the order they were sent, with the snoops each one waits for,
- Reads, Writes and their expected data.

From these it checks, at the port and in the cycle each event is seen:

- every DataS, DataM and PutAck matches an open request, in the order the requests of that line were sent, and comes only after the snoops of its transaction were answered,
- data always carries the newest value, and no DataS or DataM goes out while another core holds the line modified or, for DataM, shared,
- Inv and BackInv go only to groups that may hold the line, forwards and BackInv only to the recorded owner, and a forward only while a request of the matching kind from another core is open,
- no BackInv reaches a line whose transaction still waits for snoop answers,
- a Read is sent only for an open GetS or GetM, never twice for one line, never while a core holds the line, and never before its newest value has gone to memory,
- a Write is sent only after every core gave the line up, and its data is the value at the time of the request,
- every channel is used only with a credit, and the slice never hands out more than four credits on a ``mesh_req`` or ``mesh_wdat`` channel,
- HITS plus MISSES equals the data returns since reset, and MISSES equals the Reads.

No request may stay open for more than 8,000 cycles, and every run has a cycle watchdog.

Agents
------

The cores follow the private-cache protocol of the message model. A core has one request open per line. It drops shared copies silently, writes a new value into a line it receives with DataM (80% of the time), and answers Inv and group BackInv with one InvAck per group and forwards and core BackInv with OwnerData. A snoop may pass the return that ended the previous transaction of the line, so the cores take these cases as the message model does:

- an Inv that reaches a core whose GetS is open makes the coming DataS good for one use only,
- a forward or BackInv that reaches a core whose GetM is open waits at that core until the DataM arrives,
- an owner whose PutM is open answers from its writeback copy.

Answer delays, the mesh's own credit counts for ``mesh_rdat`` and ``mesh_snp``, credit return delays, stalls of each pool and random gaps on the input channels are set per run. The answers of every core, or of one core, can be held back. PutM data goes on ``mesh_wdat`` independently of its header, so it arrives before or after it.

The memory answers Reads after a random delay, in any order, and checks Write data. It holds a Read behind an earlier Write of the same line until that Write's data has arrived. Both agents zero their credits and forget everything in flight when their ready output falls, and hand out their own credits again when it rises.

The AHB master runs single or pipelined transfers, and checks the two-cycle ERROR response and the zero-wait OKAY of IDLE, BUSY and unselected transfers.

Runs
----

Each run is one entry of the bench's plusargs, and the sign-off adds ``+period_ns=1.25``. ``hclk`` runs at 2.5 ns with a start phase that depends on the seed, and ``test_clk`` runs at 2.0 ns with ``test_mode`` low.

``+seeds=N`` runs N seeds from ``+seed`` on, one after another. Each starts as a run of its own would, with both resets asserted at a falling edge of ``clk``, ``hclk`` and ``test_clk`` at that seed's phases, and the reference model, agents and bench settings as a run starts with them. Each seed prints its verdict, and the run passes only if all do. Registers without a reset keep what the previous seed left in them.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``+test=workload``
     - Sustained GetS and GetM on 1,536 warm lines with 12% misses to new lines, so every sub-bank streams hits and walks. Requests go round the sub-banks. ``FIGURE return_gbps`` counts DataS and DataM flits over a 6,000-cycle window after 2,000 cycles of warm-up. This run also gives the activity for power.
   * - ``+test=latency``
     - GetS hits on Shared and Dirty lines in each sub-bank of an idle slice (``FIGURE hit_latency_cycles``, the worst of 16, at most 7), then 16 back-to-back hits that must enter the slice on 16 consecutive cycles.
   * - ``+test=coherence``
     - In each sub-bank: shared by four groups, upgrade, GetS and GetM on owned lines, GetM on SharedDirty, PutM, GetS on Dirty, Inv after a silent drop, GetM and GetS crossing the owner's PutM, PutM ahead of GetM, BackInv of an owner and of two sharer groups. Snoop and Write counts are checked for each step.
   * - ``+test=walks``
     - OCCUPANCY from reset, the age sweep case below, walks that return to their own slots, five and sixteen misses on one set of first-level slots, back-to-back misses with overlapping candidates in a full sub-bank, and partition feedback (SCALE steps, saturation, and the scaled partition shrinking).
   * - ``+test=collisions``
     - One line, one set and one slot hammered by many cores, GetM and GetS on consecutive cycles, PutM and GetS to the lines of a full sub-bank while misses relocate, a walk over a line with an open forward, misses whose victims are owned and answer late, snoops crossing writebacks, fills and core data on one column, sharers added while the age sweep runs.
   * - ``+test=credits``
     - Every pool at its smallest size under random traffic, then each of ``mesh_rdat``, ``mesh_snp``, ``mem_req``, ``mem_wb`` and the fills held for 400 cycles, 32 requests behind one busy line, 16 InvAcks at once, PutM data ahead of its headers, four dirty misses in every sub-bank while memory withholds its writeback credits, and an owner's answer that must pass PutM lines holding every ``mesh_wdat`` channel 0 credit.
   * - ``+test=ahb``
     - Reset value, read-write bits and read-only bits of every register, ERROR for sizes other than a word, unaligned and unmapped addresses with nothing changed, IDLE, BUSY and unselected transfers, pipelined transfers, TS_INTERVAL below 256, FB_INTERVAL 0, STALE_FILLS, register traffic during mesh traffic.
   * - ``+test=resets``
     - ``rst_n`` alone in mid-traffic with fills of the old epoch arriving during reset and initialisation and one stale fill after, ``hresetn`` alone and both together in mid-traffic, and each reset asserted in every ``hclk`` cycle of a register access. Every reset is at its minimum length, asserted at a random point of the ``clk`` period. An access follows in the first cycle after each reset ends. The restart is checked on both links: ready rises no earlier than 64 cycles after release and together, and four credits come back on each channel.
   * - ``+test=random +seed=1 +seeds=2``
     - Seeds 1 and 2, each with random credit counts, delays, gaps, stalls, register settings and traffic mixes over a hot set of 48 lines in two sub-banks and 900 others.
   * - ``+test=protocol``
     - Cases from the message and pipeline models: a dirty line asked for again while its Write waits for a memory credit, and a request behind a blocked head of its sub-bank, which must not complete before the blocking transaction ends.
   * - ``+test=capacity``
     - The full slice and the full transaction table, described below.
   * - ``+test=scan_enable``
     - ``scan_en`` high and ``test_mode`` low from power-up to the end. GetS from three groups to four lines in each sub-bank, a GetM, PutM and GetS on one more line each, GetM then GetS on an owned line each, and 4,000 cycles of random traffic, with exact counts of Reads and snoops. With ``+scan_en=0`` the same traffic runs with ``scan_en`` low.

Age sweep case
~~~~~~~~~~~~~~

Sub-banks 4 to 7 are left to age for 35 timestamp steps at ``TS_INTERVAL`` 256, while GetS traffic in sub-banks 0 to 3 moves ``TS_NOW``. In the last 12 steps the sweep rewrites old stamps in all four, and each sub-bank meets it in its own way:

- Sub-bank 4 holds 48 lines shared by one group each. In the last steps each gets a sharer from a new group and, 0 to 24 cycles later, a GetM, whose Inv must reach only groups that may hold the line.
- Sub-banks 5 and 6 each hold one slot family whose slots no earlier line of the run maps to. Three lines of it are touched 12 steps before the end, and a fourth, placed last and so in the highest way, is left untouched for all 35 steps. A miss on the family must then evict the untouched line. Because the untouched line sits in the highest way, a sweep that gave all four lines the same age would make the miss evict another one. The miss comes 400 cycles after the last step, once every sweep has passed it.
- Sub-bank 6 also holds a GetS waiting behind a forward whose answer is held for the last 12 steps, so its sweep only reads when forced.
- Sub-bank 7 holds 210 lines, half owned, a quarter dirty and a quarter shared. In the last steps 96 misses arrive one at a time, so each walks while the sweep rewrites. Every line is read back afterwards, owned and dirty lines with GetS and shared lines with GetM, so that each recorded owner and sharer group is used.

Full slice and transaction table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot family's 16 lines share their four first-level slots, and the 64 families built from one tag and the 64 values of ``idx`` use disjoint slots. Four lines of each family in each sub-bank are therefore 2,048 lines that fill every slot of the slice exactly once. The ``capacity`` run places them with GetS, family members 512 requests apart, and then reads all of them from other cores. Because invalid slots win the walk first (Kiang-LLC slice architecture, Sub-bank partition), no line may be evicted. The read-back must send no Read, and OCCUPANCY must add up to 2,048. A quarter of the lines are then taken by GetM, 24 single misses per sub-bank walk over the full slice, and every line is read again.

After ``rst_n``, every sub-bank gets a miss behind 1 to 6 GetM whose Inv answers are held, in six rounds. Lookups take the lowest free entry of the transaction table, so the miss opens in each entry from 1 to 6. One line of the miss's slot family sits in its first-level slots. Both lines are read back once the InvAcks are released.

Design review coverage
----------------------

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - case
   * - 1, response data behind writebacks
     - ``credits``
     - X owned by a core that answers after 150 cycles; GetS X from three cores; eight PutM lines sent ahead of their held headers take every channel 0 ``mesh_wdat`` credit; the owner's OwnerData must still get in.
   * - 2, relocation chain not blocked
     - ``collisions``
     - A sub-bank filled with 280 owned lines; 24 misses, each followed at once by PutM from owners and GetS from other cores to ten of its lines.
   * - 3, walk revisits its own slot
     - ``walks``
     - Sixteen lines built with the way hashes to share all four first-level slots, so every later candidate rehashes into a slot that the walk already holds; twelve dirty misses on them, one Write each, then every line read back.
   * - 4, overlapping walks
     - ``walks``
     - A sub-bank filled with 300 dirty lines, then 16 pairs of misses sharing their way 0 and way 1 slots sent back to back, then all lines read back.
   * - 5, no free first-level slot
     - ``walks``
     - Five GetS, then sixteen GetM, on the sixteen lines of one slot set, all in consecutive cycles.
   * - 6, back-to-back requests to one line
     - ``collisions``
     - On a line shared by two groups in each sub-bank: GetM then GetS, GetS then GetM, GetM then GetM, GetS then GetS, on consecutive cycles.
   * - 7, age wrap
     - ``walks``
     - In sub-banks 5 and 6, a dirty line left for 35 steps beside three lines of its slot set touched 12 steps before; a miss on the set must evict it. Sub-bank 6 runs only forced sweeps in the last 12 steps.
   * - 8, register handshake after one reset
     - ``resets``
     - Each reset alone and both, in each ``hclk`` cycle of a SLICE_ID write or read: ERROR or abort as specified, SLICE_ID at its reset value after ``rst_n``, old or new and stable after ``hresetn`` alone, and an access in the first cycle after each reset.
   * - R1 (a), walk over an open transaction
     - ``collisions``
     - X owned and answering a GetS forward after 200 cycles while four misses on X's slot set walk; no BackInv of X may appear while the forward is open, and X is then taken by GetM and read back.
   * - R3 (b), victims that need a line buffer
     - ``collisions``
     - A sub-bank filled with 300 owned lines whose owners answer after 40 to 90 cycles, then three bursts of eight misses.
   * - R4 (c), sweep writes an old sharer mask
     - ``collisions``
     - 48 shared lines left for 25 timestamp steps; each then gets a sharer from a new group and, 0 to 24 cycles later, a GetM, whose DataM must follow an Inv of that group. ``walks`` repeats this in sub-bank 4 after 23 to 33 steps.
   * - R5 (d), old fill after ``rst_n``
     - ``resets``
     - Fills for the Reads open at reset sent during reset and initialisation, a stale fill after ready (STALE_FILLS), a request without credit in the first cycle after release, then traffic checked against memory.

Results
-------

We ran the sign-off's design, bench, coverage and mutants checks on the RTL with the twelve runs above as the bench's plusargs (Verilator 5.046, ``--binary --timing``, ``+period_ns=1.25``):

.. code-block:: none

   signoff run signoff/llc_slice.toml --only design,bench,coverage,mutants

.. list-table::
   :header-rows: 1

   * - run
     - result
     - simulated
     - figure
   * - ``workload``
     - BENCH PASS
     - 15 us
     - ``return_gbps`` 25.600 (no cycle of the 6,000 without a return flit)
   * - ``latency``
     - BENCH PASS
     - 1 us
     - ``hit_latency_cycles`` 7, 16 requests in 16 cycles
   * - ``coherence``
     - BENCH PASS
     - 18 us
     -
   * - ``walks``
     - BENCH PASS
     - 81 us
     -
   * - ``collisions``
     - BENCH PASS
     - 64 us
     -
   * - ``credits``
     - BENCH PASS
     - 15 us
     -
   * - ``ahb``
     - BENCH PASS
     - 10 us
     -
   * - ``resets``
     - BENCH PASS
     - 18 us
     -
   * - ``random`` seeds 1 and 2
     - BENCH PASS
     - 17 us and 19 us
     -
   * - ``protocol``
     - BENCH PASS
     - 39 us
     -
   * - ``capacity``
     - BENCH PASS
     - 27 us
     -

The twelve runs simulate 324 us of ``clk`` time, against 280 us for the eleven runs before the age sweep, writeback and capacity cases were added. The sign-off's ``rtl_simulation_s`` was 20.1 s for both, and between 16.3 s and 21.9 s over our runs of this round, as the load of the machine changed.

.. list-table::
   :header-rows: 1

   * - coverage
     - result
   * - lines
     - 99.6 % (1,819 of 1,826)
   * - branches
     - 99.3 % (690 of 695)

What stays uncovered is the test-mode arm of ``llc_clock_mux`` and ``llc_reset_sync``, the ``scan_en`` branch of the phase generator in ``llc_test``, the default state of ``llc_ahb_slave`` and the default read of ``llc_reg_file``.

To see each check fail once, we ran the bench on a behavioural stand-in for the slice with six faults planted in turn (an Inv skipped, a stale PutM accepted, DataS sent before the owner's data, a dirty victim dropped, a fifth credit, a register write that spills into another register). Each fault failed at least one run. The checks of the age sweep, writeback and capacity cases were each seen to fail on the mutants below.

Mutants
-------

The sign-off draws 30 mutants over all modules and 20 more in control logic, and a mutant is caught when a run fails or hangs. The bars are 26 of 30 and 14 of 20.

.. list-table::
   :header-rows: 1

   * - draw
     - before this round
     - now
   * - all modules
     - 22 of 30
     - 26 of 30
   * - control logic
     - 14 of 20
     - 17 of 20

The figures of the second column are from CI at commit b8b3261, whose RTL draws a new mutant in the phase generator (the last survivor below). The cases added in this round catch these mutants, each in the run given:

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - what fails
   * - ``llc_slots.sv:42``, reset value of reserved bit 153 of sub-bank 2 inverted
     - ``capacity``
     - One slot is never free, so a line of the full slice is evicted: a Read on the read-back, and OCCUPANCY adds up to 2,047.
   * - ``llc_dir.sv:611``, ``e_installed`` of entry 6 of sub-bank 2 set outside allocation
     - ``capacity``
     - The miss in entry 6 completes without taking its install slot, writes its state into the way 0 slot and leaves its own slot reserved, so the read-back GetS of the missed line replays for ever.
   * - ``llc_dpath.sv:306``, writeback select of one line buffer half of sub-bank 1 stuck low
     - ``credits``
     - With writeback credits held, Writes wait in three line buffers, and the one that leaves from buffer 3 carries a zero flit.
   * - ``llc_credit_count.sv:22``, bit 7 of the writeback credit count less two stuck high
     - ``credits``
     - After the first Write the slice counts at least 128 credits, and flits leave without one.
   * - ``llc_age.sv:74``, forced sweep read of sub-bank 6 never due
     - ``walks``
     - With its head waiting, sub-bank 6 never sweeps in the last 12 steps, and a line touched 12 steps ago is evicted ahead of the untouched one.
   * - ``llc_age.sv:103``, mask of sub-bank 4 captured outside CHECK
     - ``walks``
     - A delayed sweep write puts another line's mask on an old shared line, and its later eviction sends BackInv to groups that cannot hold it.
   * - ``llc_age.sv:103``, ``rewrite`` of sub-bank 5 never captured
     - ``walks``
     - The untouched line is never rewritten, or every line is rewritten, and a line of a lower way is evicted.
   * - ``llc_lookup.sv:479``, tag slot of sub-bank 7 released under a walk
     - ``walks``
     - A sweep read meets the walk's second level, and the sweep then writes masks read at the wrong index. The read-back forwards to a core that does not own the line.

The last of these depends on a read meeting a walk in one cycle. With the same RTL it was caught at ``+seed`` 1, which the sign-off runs, and missed at some other seeds of a local build, so a change of timing can move it back to a survivor.

These survivors change nothing that the specification defines at the ports:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port check can catch it
   * - ``llc_snoop.sv:93``, reset value of ``snp_credit[3]`` inverted
     - Sub-bank 3 sees a snoop credit pulse while the spine is in reset.
     - The partition reset follows the spine reset through three pipeline flops and the partition's own input flop, on both edges. The partition is therefore still in reset for four cycles after the pulse ends, and its snoop credit count restarts at 2.
   * - ``llc_init.sv:24``, ``writing`` of sub-bank 6 high during reset
     - The tag and meta macros are written with zeros at index 0 while the partition is in reset.
     - The initialisation after release writes every tag and meta word again before anything reads them.
   * - ``llc_rr_arbiter.sv:24``, memory request arbiter
     - When sub-bank 1 is next above a grant to sub-bank 0, no request is granted for one cycle and the pointer starts again from sub-bank 0.
     - Requests still leave, later and in another order. The specification leaves the order of requests from different sub-banks free and promises no rate on ``mem_req``.
   * - ``llc_reset_sync.sv:22``, first stage of the ``test_clk`` reset synchronizer stuck
     - The phase generator leaves reset one ``test_clk`` edge early.
     - Its phases reach a clock only in shift. There ``test_mode`` is high and the synchronizer passes ``rst_n`` straight through, and ``test_mode`` is static.
   * - ``llc_lookup.sv:304``, waiting flag of sub-bank 5 never held
     - A replayed request retries at once instead of waiting for a release event.
     - It replays until its line is free and then goes on as before. Only the timing of other users of the tag port and of the return credit can move.
   * - ``llc_dir.sv:520``, ``evict_here`` of entry 6 of sub-bank 0 without ``evict_alloc``
     - Entry 6 loads the eviction's fields whenever it is the highest free entry.
     - The entry is free then, every reader of these fields is gated by the entry's valid bit, and the next allocation overwrites them.
   * - ``llc_sync2.sv:12``, first stage of the phase generator's scan enable synchronizer stuck at 0
     - The phase counter never steps, so no group takes a shift edge.
     - The phases reach a clock only in shift, and in the RTL the partitions' chains are placeholders, so no port shows a shift edge. The bench may not look inside the design. ``make scan-sim`` shifts every chain of the netlist through the phase generator and fails when a group takes no edge.

Known misses
------------

- Fault 3 is tested at the planned ``CANDIDATES`` only, since the bench may not override parameters.
- The GetM row for a line owned by the requester is not reached, because a core that follows the protocol never asks for a line it owns.
- Order between lines of one sub-bank is checked only in the ``protocol`` case of a blocked head.
- A Write of a clean line is not flagged, and the victim choice is checked only in the age sweep case, in the full slice and by the trend of OCCUPANCY.
- Order between sub-banks on ``mem_req`` and ``mesh_snp`` is not checked, since the specification leaves it free.
- No partner hands out more than 16 credits.
- The sweep race of R4 depends on timing that the bench cannot see, so a pass does not prove its absence.
- ``test_mode`` stays low, and ``scan_en`` is high only in the ``scan_enable`` run; the scan chains belong to the scan shift simulation.
