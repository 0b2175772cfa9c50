Kiang-LLC slice interface
=========================

The slice is one 128 KB shard of the shared last-level cache. It holds 2,048 lines of 64 bytes in eight sub-banks and keeps the coherence directory of those lines in their tag entries. It talks to the mesh stop through credit-based channels, to the memory controller through a request channel and two data channels, and to software through a 32-bit AHB-Lite slave. Everything in this document is seen at the ports of ``llc_slice``; the partitions are described in the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 800 MHz (1.25 ns)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, acting at the next ``clk`` edge
   * - ``hclk``
     - in
     - 1
     - AHB clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - AHB reset, active low, asynchronous assertion
   * - ``test_clk``
     - in
     - 1
     - scan shift clock, 500 MHz, used only when ``test_mode`` and ``scan_en`` are high
   * - ``test_mode``
     - in
     - 1
     - static, high for every scan mode
   * - ``scan_en``
     - in
     - 1
     - high while shifting
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs, 0 outside shift

Link control
------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``mesh_ready``
     - out
     - 1
     - the slice takes and sends mesh traffic; low in reset and during initialisation
   * - ``mem_ready``
     - out
     - 1
     - the same for the memory channels

Both rise together once every sub-bank has initialised after ``rst_n``, and fall at the first ``clk`` edge at which ``rst_n`` is low. The restart rules are under Resets.

Addresses
---------

Requests carry a 38-bit line address ``la`` (the physical address without its six offset bits). We write ``hi = la[37:16]``, ``idx = la[15:10]``, ``bank_raw = la[9:7]`` and ``slice_raw = la[6:0]``. The mesh must deliver a line to the slice whose ``SLICE_ID`` register equals ``slice_raw ^ f7(hi, idx, bank_raw)``. The slice keeps the line in sub-bank ``bank_raw ^ f3(hi, idx)``. Bit ``j`` of each hash is the parity of the masked input, with the masks below (input concatenated as written, ``hi`` in the high bits).

.. list-table::
   :header-rows: 1

   * - hash
     - input
     - masks, bit 0 first
   * - ``f3``
     - ``{hi, idx}``, 28 bits
     - ``133cba8 06665c0 ad776c1``
   * - ``f7``
     - ``{hi, idx, bank_raw}``, 31 bits
     - ``3cf5341b 27678082 67d410a1 7b096896 1adff7fe 6314fa65 6bf36aed``

A request whose line does not belong to the slice is a protocol error of the mesh; the slice treats it as the line that its ``hi``, ``idx`` and ``bank_raw`` name.

Mesh request channel
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``mesh_req_valid``
     - in
     - 1
     - a message this cycle
   * - ``mesh_req_vc``
     - in
     - 1
     - 0 requests, 1 snoop responses
   * - ``mesh_req_data``
     - in
     - 96
     - message
   * - ``mesh_req_credit``
     - out
     - 2
     - bit ``k`` high returns one message credit of channel ``k``

Every message takes one credit of its virtual channel. The slice hands out 4 credits on each channel after a restart (see Resets) and returns one for every message that has left its input buffer. A message sent without a credit is lost.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[3:0]``
     - ``op``
     - 1 GetS, 2 GetM, 3 PutM on channel 0; 4 InvAck, 5 OwnerData on channel 1
   * - ``[10:4]``
     - ``core``
     - sending core
   * - ``[12:11]``
     - ``part``
     - cache partition of the requesting program (GetS and GetM), else 0
   * - ``[18:13]``
     - ``txn``
     - InvAck and OwnerData: the ``txn`` of the snoop being answered, else 0
   * - ``[56:19]``
     - ``la``
     - line address
   * - ``[95:57]``
     - reserved
     - 0, ignored

PutM and OwnerData carry a line, which follows on ``mesh_wdat`` in the same channel. Any other opcode on either channel is ignored, and its credit is returned. So is a PutM on channel 1 or an OwnerData on channel 0, and no line follows it on ``mesh_wdat``.

Mesh write data channel
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``mesh_wdat_valid``
     - in
     - 1
     - a flit this cycle
   * - ``mesh_wdat_vc``
     - in
     - 1
     - 0 PutM data, 1 OwnerData data
   * - ``mesh_wdat_data``
     - in
     - 256
     - flit, bytes 0 to 31 of the line in flit 0 and bytes 32 to 63 in flit 1
   * - ``mesh_wdat_credit``
     - out
     - 2
     - bit ``k`` high returns one flit credit of channel ``k``

A line is two flits, flit 0 first. Lines on one channel are in the order of their headers on the same channel of ``mesh_req``. A line may come before or after its header, and its two flits need not be in consecutive cycles. The slice hands out 4 flit credits on each channel after a restart, and returns one for each flit that has left its input buffer for a sub-bank.

Mesh return channel
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``mesh_rdat_valid``
     - out
     - 1
     - a flit this cycle
   * - ``mesh_rdat_hdr``
     - out
     - 50
     - header, repeated on every flit
   * - ``mesh_rdat_data``
     - out
     - 256
     - flit of the line, 0 for PutAck
   * - ``mesh_rdat_credit``
     - in
     - 1
     - one flit credit returned by the mesh

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[3:0]``
     - ``op``
     - 1 DataS, 2 DataM, 3 PutAck
   * - ``[10:4]``
     - ``core``
     - destination core
   * - ``[11]``
     - ``flit``
     - 0 or 1
   * - ``[49:12]``
     - ``la``
     - line address

DataS and DataM are two flits in consecutive cycles, flit 0 first, so the slice starts a line only with two credits. PutAck is one flit (``flit`` = 0). The slice's credit count is 0 after a restart and grows with each ``mesh_rdat_credit`` pulse. On every channel whose credits come from a partner (``mesh_rdat``, ``mesh_snp``, ``mem_req``, ``mem_wb``), the partner may have at most 255 credits handed out and not yet used.

Mesh snoop channel
------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``mesh_snp_valid``
     - out
     - 1
     - a snoop this cycle
   * - ``mesh_snp_data``
     - out
     - 64
     - snoop
   * - ``mesh_snp_credit``
     - in
     - 1
     - one message credit returned by the mesh

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[2:0]``
     - ``op``
     - 1 Inv, 2 FwdGetS, 3 FwdGetM, 4 BackInv
   * - ``[3]``
     - ``group``
     - 1 when ``dest`` is a sharer group, 0 when it is a core
   * - ``[10:4]``
     - ``dest``
     - core, or group in ``[7:4]`` with ``[10:8]`` 0 (group ``g`` is cores ``8g`` to ``8g + 7``)
   * - ``[16:11]``
     - ``txn``
     - transaction, returned in the answer
   * - ``[54:17]``
     - ``la``
     - line address
   * - ``[63:55]``
     - reserved
     - 0

Snoops and returns travel on different channels, so a snoop may reach a core before the DataS or DataM that ended the previous transaction of its line. The mesh need not keep order within ``mesh_snp`` or within ``mesh_rdat`` either. A core that has a GetS open and receives Inv uses the coming DataS once and then drops the line. A core that has a GetM open and receives a forward or BackInv holds it until its DataM has arrived, and then answers.

Inv and BackInv to a group reach every core of the group, and the mesh answers each with exactly one InvAck after every core of the group has dropped the line. FwdGetS, FwdGetM and BackInv to a core go to the owner, which answers with OwnerData carrying its line. The owner keeps a shared copy after FwdGetS and drops the line after FwdGetM and BackInv. An owner whose PutM is still in flight answers the same way from its writeback copy.

Memory channels
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``mem_req_valid``
     - out
     - 1
     - a request this cycle
   * - ``mem_req_data``
     - out
     - 96
     - ``[1:0]`` op (1 Read, 2 Write), ``[7:2]`` ``txn``, ``[45:8]`` ``la``, the rest 0
   * - ``mem_req_credit``
     - in
     - 1
     - one request credit returned by memory
   * - ``mem_fill_valid``
     - in
     - 1
     - a fill flit this cycle
   * - ``mem_fill_txn``
     - in
     - 6
     - ``txn`` of the Read being answered
   * - ``mem_fill_flit``
     - in
     - 1
     - 0 or 1
   * - ``mem_fill_data``
     - in
     - 256
     - fill flit
   * - ``mem_wb_valid``
     - out
     - 1
     - a writeback flit this cycle
   * - ``mem_wb_data``
     - out
     - 256
     - writeback flit, flit 0 first, two in consecutive cycles
   * - ``mem_wb_credit``
     - in
     - 1
     - one flit credit returned by memory

Every Read is answered with one fill of two flits in consecutive cycles, flit 0 first. Fills have no flow control: the slice reserves space for the fill before it sends the Read, and accepts a fill flit in every cycle. Fills may return in any order. A Write takes one request credit and its line two flit credits. The data of Writes leaves in the order of the Write requests, no earlier than its request. The ``txn`` of a Write is 0. Memory must serve the requests to one line in the order they arrive on ``mem_req``, so a Read that follows a Write of the same line returns the written data. The slice sends that Read only after the Write's data has left. A fill whose ``txn`` has no Read outstanding (from two cycles before the Read is on ``mem_req`` until flit 1 of its fill) is dropped and counted in ``STALE_FILLS``. Fills that arrive while ``mem_ready`` is low are dropped and not counted.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - transfer type; NONSEQ and SEQ start an access
   * - ``ahb_hwrite``
     - in
     - 1
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - must be 2 (word)
   * - ``ahb_hwdata``
     - in
     - 32
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - previous transfer complete
   * - ``ahb_hreadyout``
     - out
     - 1
     - low while an access crosses to the ``clk`` domain
   * - ``ahb_hresp``
     - out
     - 1
     - 1 ERROR, two cycles as AHB-Lite requires
   * - ``ahb_hrdata``
     - out
     - 32
     - read data

Every access crosses to the ``clk`` domain and back, so the data phase lasts several ``hclk`` cycles. ``ahb_hreadyout`` is high while ``hresetn`` is asserted. The master's first address phase comes at the earliest in the cycle after the first ``hclk`` edge that samples ``hresetn`` high. An access that starts in that cycle or the next, while the slave's own reset is still being released, is held with wait states and then served. A word access to a mapped, word-aligned address completes with OKAY. An access of another size, to an unaligned or unmapped address, or one that starts or is pending while the ``clk`` logic is in reset, ends with ERROR and changes nothing. Writes to read-only registers and to read-only bits are ignored. Reserved bits read 0.

Registers
---------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - ``0x00``
     - ``ID``
     - RO
     - ``0x4B4C4C43``
     - block identifier
   * - ``0x04``
     - ``SLICE_ID``
     - RW
     - 0
     - ``[6:0]`` slice number, used to rebuild line addresses; written after ``rst_n`` and before the first request
   * - ``0x08``
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` every sub-bank initialised, ``[1]`` ``mesh_ready``, ``[2]`` ``mem_ready``
   * - ``0x0C``
     - ``TS_INTERVAL``
     - RW
     - 1024
     - ``[15:0]`` slice accesses (GetS, GetM and PutM taken from ``mesh_req``) per timestamp step; a value below 256 acts as 256; a count already at or past a newly written value steps at the next access
   * - ``0x10``
     - ``FB_INTERVAL``
     - RW
     - 256
     - ``[15:0]`` slice misses per feedback step; 0 acts as 1
   * - ``0x14``
     - ``TS_NOW``
     - RO
     - 0
     - ``[4:0]`` global timestamp
   * - ``0x20 + 4p``
     - ``TARGET[p]``
     - RW
     - 512
     - ``[11:0]`` target size of cache partition ``p`` in lines
   * - ``0x30 + 4p``
     - ``OCCUPANCY[p]``
     - RO
     - 0
     - ``[11:0]`` lines of cache partition ``p`` in the slice
   * - ``0x40 + 4p``
     - ``SCALE[p]``
     - RO
     - 4
     - ``[3:0]`` futility scaling factor of cache partition ``p``, 1 to 15
   * - ``0x50``
     - ``HITS``
     - RO
     - 0
     - GetS and GetM that found their line, wrapping
   * - ``0x54``
     - ``MISSES``
     - RO
     - 0
     - GetS and GetM that sent a Read, wrapping
   * - ``0x58``
     - ``STALE_FILLS``
     - RO
     - 0
     - fills dropped for lack of an outstanding Read, wrapping

Configuration registers feed the ``clk`` logic directly. A write takes effect in the ``clk`` domain before its AHB access completes.

Coherence
---------

The slice is the home of its lines and keeps, for every line it holds, one of the states below. It is inclusive: a core may hold a line only while the slice holds it. Cores may drop shared lines silently, so a sharer bit means that some core of the group may hold the line.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
   * - Clean, Dirty
     - no core holds the line; Dirty means that memory is stale
   * - SharedClean, SharedDirty
     - the groups of the sharer mask may hold shared copies
   * - OwnedClean, OwnedDirty
     - one core, recorded by ID, holds the line modified or exclusive

Requests are served as follows. A request to a line with a transaction open waits, with every request behind it in its sub-bank, until that transaction ends.

.. list-table::
   :header-rows: 1

   * - request
     - line state
     - action
     - final state
   * - GetS
     - Clean or Dirty, or a miss
     - DataS (after the fill on a miss)
     - Shared, requester's group set
   * - GetS
     - Shared
     - DataS
     - requester's group added
   * - GetS
     - Owned
     - FwdGetS to owner, write its OwnerData line, DataS
     - SharedDirty, owner's and requester's groups
   * - GetM
     - Clean or Dirty, or a miss
     - DataM
     - Owned by requester
   * - GetM
     - Shared
     - Inv to each group of the mask, wait for every InvAck, DataM
     - Owned by requester
   * - GetM
     - Owned by another core
     - FwdGetM to owner, write its OwnerData line, DataM
     - OwnedDirty by requester
   * - GetM
     - Owned by the requester (not reached by cores that follow the protocol)
     - DataM from the slice's copy
     - unchanged
   * - PutM
     - Owned by the sender
     - write the line, PutAck
     - Dirty
   * - PutM
     - any other
     - drop the line, PutAck
     - unchanged

A miss sends a Read to memory and, in parallel, makes room for the line. Making room may evict a valid line: a line held by cores is first taken back with BackInv (to the owner, or to each sharer group), and a Dirty line, or one whose owner answered with data, is written to memory. The evicted line is gone from the slice before its writeback leaves. The new line's state is set when its response is sent. A requester receives its data only after every Inv and FwdGetM of its own transaction has been answered. The BackInvs of a line evicted to make room may still be open, and that line stays busy until they are answered and any Write data of it has left.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two requests to one line
     - served one after the other, in the order they reached the sub-bank; the second sees the first's final state
   * - requests to different lines of one sub-bank
     - a request waits behind a blocked request of its sub-bank; otherwise order between lines is free
   * - requests to different sub-banks
     - order is free
   * - a PutM and a forward or BackInv for the same line
     - the OwnerData answers the snoop; the later PutM finds the sender no longer owner and is dropped with PutAck
   * - a miss and a line that another transaction, walk or relocation holds
     - a walk never moves or evicts a line whose slot is reserved; the miss uses other candidates, or retries once a reservation is released
   * - fill and core data for one column of sub-banks
     - fills go first, core data waits in the slice
   * - a credit pool at zero
     - the channel stops; snoop answers and their data are always sunk, since space is reserved before the snoop is sent

Throughput and latency
----------------------

The slice accepts a request in every cycle while it has credits, and returns a line every two cycles (25.6 GB/s at 800 MHz) while requests spread evenly over the sub-banks. One sub-bank returns at most one line every four cycles (12.8 GB/s), so a burst to one sub-bank lowers the rate while it lasts. A GetS that hits a Clean or Shared line in an idle slice, with credits in hand, has its first flit on ``mesh_rdat`` 7 cycles after the cycle it was on ``mesh_req``.

Resets
------

``rst_n`` may be asserted at any time and acts at the next ``clk`` edge, so ``clk`` runs while it is low. ``hresetn`` acts on the AHB slave at once. Both are released inside the slice through two-flop synchronizers. ``hresetn`` must be released synchronously to ``hclk``, as AHB systems do, so that the slave leaves reset on the same edge as the master. Each is also synchronized into the other domain, because the register handshake between ``hclk`` and ``clk`` is reset as one unit.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it resets
   * - ``rst_n`` alone
     - 16 ``clk`` cycles and 4 ``hclk`` cycles
     - every ``clk`` register, the cache contents (by the tag initialisation after release), the registers to their reset values, the links (``mesh_ready`` and ``mem_ready`` fall); an AHB access that is pending ends with ERROR, and accesses get ERROR until the ``clk`` side is out of reset
   * - ``hresetn`` alone
     - 4 ``hclk`` cycles and 8 ``clk`` cycles
     - the AHB slave and the handshake; no register loses its value and no access is replayed or started
   * - both
     - the longer of the two
     - everything

The minimum lengths cover the two synchronizer stages of each domain, the three-stage reset pipeline to the partitions, and the handshake's own synchronizers in the other domain.

After ``rst_n`` is released, each sub-bank writes every tag entry invalid (64 cycles). ``mesh_ready`` and ``mem_ready`` rise once every sub-bank has finished, and the slice then returns its initial credits, one per channel per cycle. While a ready output is low, the slice drives every valid of that interface low, accepts nothing, and drops any input that arrives. A partner that sees its ready fall must set its credit counts to zero and must forget every transfer in flight: memory sends no fill for a Read issued before the fall, and the mesh drops snoops and returns of the earlier epoch. The cores' copies of the slice's lines are not tracked across a reset of ``rst_n``; the system flushes them.

Test
----

With ``test_mode`` low, ``scan_en`` and ``test_clk`` are ignored. In shift, ``test_mode`` and ``scan_en`` are high and ``test_clk`` runs at 500 MHz; each of the four phase groups shifts once every four ``test_clk`` cycles. ``clk`` and ``hclk`` must be parked low while ``scan_en`` changes. The chain and phase maps give the order of every chain.
