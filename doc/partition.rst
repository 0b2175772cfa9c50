Sub-bank partition
==================

``llc_subbank`` holds one eighth of the slice: 256 lines in four skew-associative ways of 64 sets, with their directory entries. It is hardened once and placed eight times (``u_bank_0`` to ``u_bank_7``). Every input and output is registered at the boundary, so a path that crosses it has 0.85 ns of the 1.25 ns period in the spine and 0.4 ns inside the partition.

Storage
-------

.. list-table::
   :header-rows: 1

   * - array
     - macro
     - count
     - word
   * - data
     - ``fakeram_256x128``
     - 4
     - 128 bits of every line at address ``{way, index}``; macro ``k`` holds bytes ``16k`` to ``16k + 15``
   * - tag
     - ``fakeram7_64x28``
     - 4, one a way
     - ``[27]`` valid, ``[26:5]`` tag ``hi``, ``[4:2]`` state, ``[1:0]`` cache partition
   * - meta
     - ``fakeram7_64x21``
     - 4, one a way
     - ``[20:5]`` sharer mask, or owner core in ``[11:5]`` when owned; ``[4:0]`` timestamp

The macros read before they write, give their data one cycle after the address, and have no write mask. Their output is undefined in a cycle after a cycle without a read, so the design never relies on it holding.

Way ``w`` indexes its arrays with ``index_w = idx ^ h_w(hi)``. Bit ``j`` of ``h_w`` is the parity of ``hi`` under mask ``j`` of the way, from the table below (the masks of ``llc_pkg``). A line found in way ``w`` at ``index_w`` with tag ``hi`` has ``idx = index_w ^ h_w(hi)``, and may move to way ``v`` at ``index_w ^ h_w(hi) ^ h_v(hi)``.

.. list-table::
   :header-rows: 1

   * - hash
     - input
     - masks, bit 0 first
   * - ``h_0``
     - ``hi``, 22 bits
     - ``26e6cc 03d66b 1c83af 17636e 23c49f 2734aa``
   * - ``h_1``
     - ``hi``, 22 bits
     - ``2147d1 3b070b 34f334 2c39e5 1819d2 247af8``
   * - ``h_2``
     - ``hi``, 22 bits
     - ``0d916a 397423 254b84 1239e8 267d0c 25c3d1``
   * - ``h_3``
     - ``hi``, 22 bits
     - ``19a6b6 0cea53 2c39a1 239b3c 0c05bb 0922e3``

Partition ports
---------------

All ports are synchronous to ``clk``. Credits are pulses: one cycle high returns one unit.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, or the partition's shift phase in shift
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the spine's reset pipeline, active low, for at least 16 cycles
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of the clock gates; the spine drives it with ``scan_en`` and ``test_mode``, so it is low in func
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - the partition's four chains
   * - ``req_valid``
     - in
     - 1
     - a message from the intake
   * - ``req_op``
     - in
     - 4
     - opcode as on ``mesh_req``
   * - ``req_core``
     - in
     - 7
     - sending core
   * - ``req_part``
     - in
     - 2
     - cache partition
   * - ``req_txn``
     - in
     - 3
     - InvAck and OwnerData: the transaction entry being answered
   * - ``req_hi``, ``req_idx``
     - in
     - 22, 6
     - tag and set index of the line
   * - ``req_credit``
     - out
     - 1
     - one request queue slot freed (GetS, GetM and PutM headers)
   * - ``wdat_credit``
     - out
     - 1
     - one PutM line buffer freed
   * - ``wr_valid``
     - in
     - 1
     - a flit on the write port
   * - ``wr_fill``
     - in
     - 1
     - 1 fill from memory, 0 core data
   * - ``wr_txn``
     - in
     - 3
     - fill: transaction entry of the Read
   * - ``wr_flit``
     - in
     - 1
     - 0 or 1
   * - ``wr_data``
     - in
     - 256
     - flit
   * - ``ret_next``
     - out
     - 1
     - a return starts on ``ret_valid`` in the next cycle
   * - ``ret_valid``
     - out
     - 1
     - a return flit
   * - ``ret_op``
     - out
     - 4
     - DataS, DataM or PutAck
   * - ``ret_core``
     - out
     - 7
     - destination core
   * - ``ret_flit``
     - out
     - 1
     - 0 or 1
   * - ``ret_hi``, ``ret_idx``
     - out
     - 22, 6
     - line
   * - ``ret_data``
     - out
     - 256
     - flit
   * - ``ret_credit``
     - in
     - 1
     - one return slot freed in the spine
   * - ``snp_valid``
     - out
     - 1
     - a snoop
   * - ``snp_op``
     - out
     - 3
     - Inv, FwdGetS, FwdGetM or BackInv
   * - ``snp_group``, ``snp_dest``
     - out
     - 1, 7
     - as on ``mesh_snp``
   * - ``snp_txn``
     - out
     - 3
     - transaction entry
   * - ``snp_hi``, ``snp_idx``
     - out
     - 22, 6
     - line
   * - ``snp_credit``
     - in
     - 1
     - one snoop slot freed in the spine
   * - ``miss_valid``
     - out
     - 1
     - a memory request
   * - ``miss_op``
     - out
     - 2
     - Read or Write
   * - ``miss_txn``
     - out
     - 3
     - Read: transaction entry that the fill returns to
   * - ``miss_hi``, ``miss_idx``
     - out
     - 22, 6
     - line
   * - ``miss_credit``
     - in
     - 1
     - one memory request slot freed in the spine
   * - ``wb_grant``
     - in
     - 1
     - the spine takes the oldest Write's two flits in the next two cycles
   * - ``wb_valid``
     - out
     - 1
     - a writeback flit
   * - ``wb_data``
     - out
     - 256
     - flit, flit 0 first
   * - ``ts_now``
     - in
     - 5
     - global timestamp
   * - ``scale``
     - in
     - 16
     - scaling factor of cache partition ``p`` in ``[4p+3:4p]``
   * - ``ev_hit``, ``ev_miss``
     - out
     - 1, 1
     - a GetS or GetM hit, or sent a Read
   * - ``ev_insert``, ``ev_insert_part``
     - out
     - 1, 2
     - a line of that cache partition was installed
   * - ``ev_evict``, ``ev_evict_part``
     - out
     - 1, 2
     - a valid line of that cache partition was evicted
   * - ``init_done``
     - out
     - 1
     - every tag entry has been written invalid since reset

Port rules
----------

- The intake sends a GetS, GetM or PutM header only with a ``req_credit`` in hand (4 after reset) and a PutM only with a ``wdat_credit`` (2 after reset). InvAck and OwnerData need no credit, because the partition reserved room for them when it sent the snoop.
- Core data on the write port comes in the order of the PutM and OwnerData headers delivered to this partition, flit 0 first. A line may arrive before or after its header. A PutM line comes before its header only while the intake holds the ``wdat_credit`` that the header will take.
- A return is announced by ``ret_next`` one cycle ahead and then occupies ``ret_valid`` for two consecutive cycles (DataS and DataM) or one (PutAck). The partition starts a return only with a ``ret_credit`` in hand (one after reset). The spine's column stage buffers one return per partition and pulses ``ret_credit`` in the cycle after it grants that partition's return.
- A Read or Write takes a ``miss_credit`` (2 after reset). The partition keeps the lines of its Writes in order and sends the oldest one's two flits on ``wb_valid`` and ``wb_data`` in the two cycles after ``wb_grant``. ``wb_grant`` comes no earlier than the cycle after the Write's ``miss_valid``, and at least two cycles after the previous ``wb_grant``.
- A snoop takes a ``snp_credit`` (2 after reset).
- Every output is driven low in reset and until ``init_done``, except ``init_done`` itself and the credits, and no credit is returned before ``init_done``.
