Protocol models
===============

We checked the slice's coherence protocol and the sub-bank pipeline that carries it with two Murphi models before ``llc_dir`` was written. The message model (``model/llc_messages.m``) holds the cores, the mesh, one sub-bank at transaction level and memory, and exchanges the messages of the interface specification with every credit pool at one. The pipeline model (``model/llc_pipeline.m``) is one sub-bank cycle by cycle, as the sub-bank design note describes it: the request register and its bypass, the queue, lookup stages I, C and U, the macro port bookings, the reserved bits, the walk, ranker and relocation, the transaction table, the line buffers with their tickets and the ``need`` count, the write port, the Write order queue and the age sweep.

``make model`` runs both outside CI. It installs the ``rumur`` package when it is missing, derives each run from the model by replacing constants with ``sed``, generates the verifier with ``rumur --threads 4``, compiles it with ``cc -O2 -mcx16`` and runs it under a 300 s limit. A run passes only if the verifier ends within the limit and reports no error. The same target runs the fault variants in ``model/faults``, and each of them must end with an error of its own. Idle fields are undefined in both models, so that states differ only where the design differs.

Message model
-------------

Cores follow the private protocol of the interface specification. They drop shared lines silently, write back with PutM and wait for PutAck, answer Inv and group BackInv through one InvAck per group, and answer FwdGetS, FwdGetM and BackInv to a core with OwnerData, from their writeback copy while a PutM is open. The mesh keeps each channel's lines in the order of that channel's headers, but a line may reach the slice before or after its header. The sub-bank serves its queue in order, keeps one transaction per line, and opens MISS, FWD, INV and EVICT entries with the resources of the sub-bank design note: two free entries for a lookup and one for an eviction, and the line buffer count ``need``. Memory serves its requests in order. A message that a state does not expect stops the run.

.. list-table::
   :header-rows: 1

   * - constant
     - value
     - meaning
   * - ``CORES``, ``CORES_PER_GROUP``
     - 2, 1
     - cores, and cores per sharer bit
   * - ``LINES``, ``SLOTS``
     - 2, 1
     - line addresses, and directory slots of the sub-bank
   * - ``QUEUE_DEPTH``
     - 2
     - request queue of the sub-bank
   * - ``TXN_ENTRIES``, ``LINE_BUFFERS``, ``PUTM_BUFFERS``
     - 2, 3, 1
     - transaction entries, line buffers, and PutM buffers owed through ``wdat_credit``
   * - ``CORE_REQUESTS``
     - 1
     - requests a core has open at a time
   * - ``VALUES``
     - 2
     - data values

Lines and values are scalarsets, so the verifier merges states that differ only by their names. Every port pool holds one message: ``mesh_req`` and ``mesh_wdat`` channels 0 and 1, ``mesh_rdat``, ``mesh_snp``, ``mem_req`` and ``mem_wb``.

.. list-table::
   :header-rows: 1

   * - property
     - what it checks
   * - single writer or many readers
     - a core in M is the only core with a copy
   * - every copy holds the last written value
     - every S, M or upgrading copy equals the last store, so every load reads the last write
   * - slice returns stale data, fill returns stale data
     - assertions on every DataS, DataM and fill
   * - a core copy is held by the slice
     - inclusion, allowing for an open EVICT of the line
   * - an idle line has its last value in the slice or in memory
     - no writeback is lost
   * - request served before an older one to its line
     - per-line order at the sub-bank
   * - core data always finds a line buffer
     - ``free >= need``
   * - every request can complete (liveness)
     - from every state, a state with nothing open is reachable, which covers deadlock and livelock

The model leaves out the walk and its moves (a miss takes any unreserved slot, which is the only slot in most runs), the pipeline timing, more than one sub-bank, resets and the link restart, sharer masks wider than the groups of the run, and cores with more than one request open. Three cores with two lines did not finish within 600 s, so we run two cores with two lines and three cores with one line instead.

Pipeline model
--------------

The sub-bank has two ways of two sets and two walk levels, so a miss reads two first-level slots and up to two second-level slots, and a chain has at most one move. Four lines give the sets below. Lines 0 and 1 conflict, so the cache can be full while a line is missing, and a miss can evict after a walk.

.. list-table::
   :header-rows: 1

   * - line
     - way 0 set
     - way 1 set
   * - 0, 1
     - 0
     - 0
   * - 2
     - 1
     - 0
   * - 3
     - 1
     - 1

Each run starts with three of the four lines in the cache, each Clean, SharedDirty or OwnedDirty, and the mesh then sends one or two requests (GetS, GetM or PutM to any line), answers snoops, returns fills, core lines, grants and credits, all at times of its choosing. The four layouts are chosen so that a miss of the missing line finds a free first-level slot (layout 0), moves a line into a free second-level slot (layouts 1 and 2), or evicts after a walk (layout 3). The model books every footprint of the design note and checks each macro access against its booking.

.. list-table::
   :header-rows: 1

   * - constant
     - model
     - sub-bank
   * - ``QUEUE_DEPTH``
     - 2
     - 4
   * - ``TXN_ENTRIES``
     - 3
     - 8
   * - ``LINE_BUFFERS``, ``PUTM_CREDITS``
     - 4, 1
     - 6, 2
   * - ``TICKETS``, ``WRITE_QUEUE``
     - 3, 2
     - 8, 4
   * - ``SNOOP_CREDITS``, ``MISS_CREDITS``, return credits
     - 1, 1, 1
     - 2, 2, 1
   * - walk levels
     - 2
     - ``CANDIDATES / 4``
   * - ``AGE_FORCE``
     - 2
     - 8

.. list-table::
   :header-rows: 1

   * - property
     - what it checks
   * - no line is lost
     - every line that was installed and not evicted has a valid tag
   * - no line is duplicated
     - a line has two tags only while it moves, and then both slots are reserved
   * - an evicted line is left only in a reserved slot
     - a victim's tag stays only until its chain overwrites it
   * - a free slot holds its own line's last data
     - both halves of every unreserved line are that line's newest data
   * - stale or foreign data returned, stale writeback
     - every return flit and Write carries the newest data of its line
   * - request acts on stale tag or meta, request goes on while its line is busy
     - in stage U, the tags read at ``E`` are still current and no transaction holds the line
   * - walk moves or evicts a line whose transaction is open, moved line changed after its read
     - relocation touches no line with an open entry, and copies what it read
   * - an open transaction's line stays in its slot
     - FWD, INV and installed MISS lines stay reserved in place
   * - age write over a newer tag or meta
     - the sweep never writes back an old word
   * - request accepted ahead of an older one
     - the queue stays in order
   * - macro port used without a booking, two units on one macro port
     - footprints cover every access
   * - the sub-bank can drain (liveness)
     - from every state, a state with an empty queue, no entries and an idle engine is reachable

The model leaves out timestamps, partitions and scaling (the ranker may pick any valid candidate when no invalid one is eligible), sharer masks (each INV or BackInv goes to one group), GetM from an owner (it always forwards) and PutM from a non-owner of an owned line (it always writes). Core lines follow their headers, the mesh gives at most one input per cycle, and the three-bit ticket wrap, initialisation, reset and the event outputs are not modelled. The idle clock of an empty sub-bank leaves its state unchanged, so the verifier's deadlock check only looks for states without any rule, and the liveness property carries deadlock freedom.

Two requests with the age sweep and all four layouts ran past 300 s, as did two requests on layout 3 alone. We split the runs: the age sweep with two requests on layout 0 and with one request on all layouts, and two requests without the sweep on layouts 0 to 2 and on layout 3, the latter once for each starting state of its first line. With a single request the sweep has no competing writer, and the fault run below found nothing there.

Results
-------

All nine runs end with "No error found" within the limit, in ``make model THREADS=2`` on the models of commit 8a9e57a. The times are the verifier's own, with two threads on a loaded machine.

.. list-table::
   :header-rows: 1

   * - run
     - model and bounds
     - states
     - rules fired
     - time (s)
   * - ``messages_two_lines``
     - message model, two lines, one slot
     - 2,219,939
     - 7,382,484
     - 104
   * - ``messages_two_slots``
     - message model, two slots, queue depth 1
     - 1,296,483
     - 3,840,186
     - 54
   * - ``messages_three_cores``
     - message model, three cores in groups of two, one line
     - 159,640
     - 397,759
     - 5
   * - ``pipeline_age``
     - pipeline model, two requests, age sweep, layout 0
     - 1,595,725
     - 3,928,290
     - 196
   * - ``pipeline_age_single``
     - pipeline model, one request, age sweep, layouts 0 to 3
     - 296,273
     - 671,068
     - 27
   * - ``pipeline_layouts``
     - pipeline model, two requests, layouts 0 to 2
     - 1,864,361
     - 4,678,966
     - 226
   * - ``pipeline_evict_clean``
     - pipeline model, two requests, layout 3, first line Clean
     - 1,058,474
     - 2,926,860
     - 127
   * - ``pipeline_evict_shared``
     - pipeline model, two requests, layout 3, first line Shared
     - 1,518,705
     - 4,285,496
     - 178
   * - ``pipeline_evict_owned``
     - pipeline model, two requests, layout 3, first line owned
     - 2,139,080
     - 6,166,296
     - 248

The fault variants each break one rule and must fail.

.. list-table::
   :header-rows: 1

   * - fault variant
     - broken rule
     - the verifier's error
   * - ``messages_gets_hit_unanswered``
     - a GetS at the head of the queue is never served
     - liveness property "every request can complete" violated
   * - ``messages_load_keeps_revoked_line``
     - a core keeps the line of a load that an Inv revoked
     - invariant "a core copy is held by the slice" failed
   * - ``messages_read_passes_write``
     - memory lets a Read pass an earlier Write of its line
     - fill returns stale data
   * - ``messages_shared_wdat_credit``
     - OwnerData lines share the ``mesh_wdat`` credits of PutM
     - deadlock
   * - ``pipeline_age_write_not_cancelled``
     - an age write goes ahead after its word was touched
     - age write over a newer tag or meta
   * - ``pipeline_bypass_passes_waiting_head``
     - the request register takes the bypass while the head waits
     - request accepted ahead of an older one
   * - ``pipeline_transaction_leaves_slot_free``
     - a transaction does not reserve its slot
     - invariant "an open transaction's line stays in its slot" failed
   * - ``pipeline_waiting_head_never_wakes``
     - a replayed head ignores release events
     - liveness property "the sub-bank can drain" violated
   * - ``pipeline_walk_ignores_reserved_bits``
     - the walk takes reserved slots as candidates
     - reserved bit set while set

Each variant ends with its own error, none on the time limit.

Decisions for the specification
-------------------------------

The models needed answers that the specification leaves open. We propose the following text.

#. Interface, Coherence. "A core whose GetS for a line is open answers an Inv or a group BackInv for that line at once. The DataS that follows completes its load but leaves no copy in the core." The fault run ``messages_load_keeps_revoked_line`` shows the stale copy that is left otherwise.
#. Interface, Coherence. "A FwdGetS, FwdGetM or BackInv can overtake the DataM that made a core the owner. The core holds it until the DataM has arrived and then answers it."
#. Interface, Coherence. "A GetM from a core that holds the line shared sends Inv to the requester's own group as well. The requester drops its shared copy on that Inv and takes the line from the DataM."
#. Interface, Coherence. The sentence "a requester receives its data only after every Inv, FwdGetM or BackInv that the transaction needed has been answered" contradicts the sub-bank design note, where a MISS completes while the EVICT that made room may still wait for its answers. The model runs the sub-bank's rule and finds no error, so we propose: "A requester receives its data only after every Inv and FwdGetM of its own transaction has been answered. The BackInvs of a line evicted to make room may still be open, and that line stays busy until they are answered and its Write data has left."
#. Interface, Memory channels. "Memory answers a Read with the data of every Write to the same line that it received earlier on ``mem_req``. The slice sends no Read of a line between the Write of that line and the Write's second flit on ``mem_wb``." The fault run ``messages_read_passes_write`` shows the stale fill that follows when memory lets a Read pass.
#. Interface, Ordering. "A PutM or OwnerData header is taken only when its line has arrived on ``mesh_wdat``, and the messages behind it on its channel wait until then." This is what the spine does, and the model shows that it cannot deadlock, because a line never waits for its own header.
#. Sub-bank, Request intake. "The request register is the candidate (the bypass) only when the queue is empty, or when its only entry is the head that stage U accepts in this cycle. The bypass never passes a waiting head." See the first pipeline counterexample.
#. Sub-bank, Walk. "Level 1 bits are set at ``E + 2``, when the miss is accepted, and the bits of a later level at the edge after its read." The note's general sentence ("at the edge after the walk reads it") gives ``E + 1`` for level 1, and its table gives ``E + 2``. The model uses ``E + 2``.
#. Sub-bank, Replay. "Release events at ``E + 1`` and at ``E + 2``, the edge at which the replay is registered, are remembered." The model does so. The fault run ``pipeline_waiting_head_never_wakes``, in which a replayed head ignores release events and waits for ever, breaks the drain property.
#. Sub-bank, Macro ports. "The T slot that stage U gives back may be taken by any unit in that cycle, in the usual order of priority." The model lets relocation, completion and the age sweep take it, and finds no error.

Counterexamples
---------------

Each counterexample below is written as a case for the slice testbench, message by message at the slice's ports. X and Y are lines of one sub-bank whose candidate slots are filled so that the miss of Y evicts X. A, B and C are cores of different sharer groups.

Stale fill after an eviction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Our first message model released an evicted line as soon as its Write was queued, before the Write had left on ``mem_req``. The verifier found a Read of that line that overtook the Write (``fill returns stale data``). The sub-bank design note already keeps the line busy until its Write data has left, and the model now follows it.

#. ``mesh_req`` channel 0: GetM X from A. The slice sends Read X, memory fills it with value 0, and ``mesh_rdat`` carries DataM X to A. A writes value 1 into its copy.
#. GetS Y from B misses and evicts X. ``mesh_snp`` carries BackInv X to A, and A answers with OwnerData X carrying value 1 on ``mesh_req`` and ``mesh_wdat`` channel 1. The slice sends Read Y, and DataS Y goes to B.
#. Memory withholds its ``mem_req`` credit, so Write X cannot leave.
#. GetS X from C, at once.
#. Expected: Write X on ``mem_req`` and its two flits with value 1 on ``mem_wb`` before any Read X, and DataS X to C with value 1.

The trace also passed through a shared copy of X that was dropped silently, which does not matter here.

Bypass past a waiting head
~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline model, read literally ("when no queued entry qualifies as candidate, the request register itself is the candidate"), let the request register take the bypass while the head of the queue waited after a replay (``replay of a request that is not the head``).

#. GetS X from A misses, and the sub-bank opens a MISS and sends Read X.
#. While the fill is outstanding, GetM X from B reaches the sub-bank, replays because X is busy, and waits at the head of the queue.
#. One or more cycles later, while B still waits, GetS X from C reaches the sub-bank.
#. Memory returns the fill of X.
#. Expected: DataS X to A, then B's GetM (Inv to A's group, InvAck, DataM X to B), then C's GetS (FwdGetS X to B, OwnerData, DataS X to C). DataS X to C before DataM X to B breaks the order of arrival.
