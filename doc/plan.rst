Kiang-LLC slice plan
====================

Kiang-LLC is one 128 KB slice of the shared last-level cache of a 128-core server processor, which has 128 such slices. It holds 2,048 lines of 64 bytes in eight sub-banks, keeps the coherence directory of those lines in their tag entries, and is built in ASAP7 for 800 MHz at the SS corner (0.63 V, 100 C). Each sub-bank is one hardened partition, placed eight times in two mirrored rows of four, with a top spine between the rows that carries request intake, the return crossbar, memory and snoop traffic, the global timestamp, partition-size feedback and the registers.

The specification is split over these notes:

.. toctree::
   :maxdepth: 1

   interface
   partition
   subbank
   spine
   test
   floorplan
   floorplan_subbank
   protocol_model
   verification
   design_review
   integration

Levels, modes and names
-----------------------

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top level (spine and eight partitions)
     - ``llc_slice``
   * - partition (one sub-bank)
     - ``llc_subbank``, instances ``u_bank_0`` to ``u_bank_7``
   * - modes
     - ``func``, ``shift``, ``capture``
   * - clocks
     - ``clk`` 1.25 ns, ``hclk`` 2.5 ns (asynchronous), ``test_clk`` 2.0 ns (shift only), ``shift_ph0`` to ``shift_ph3`` 8.0 ns, 2 ns apart
   * - resets
     - ``rst_n``, active low, acting at the next ``clk`` edge; ``hresetn``, active low, acting on the AHB slave at once

Inside a partition the one clock port is ``clk``. It carries the core clock in ``func`` and ``capture`` and the partition's shift phase in ``shift``.

Main sizes
----------

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - lines
     - 128 KB / 64 B
     - 2,048, 256 per sub-bank
   * - data macros per sub-bank
     - 256 lines x 512 bits / (256 x 128 bits)
     - 4, one line at one address in all four
   * - tag word
     - valid 1 + tag 22 + state 3 + cache partition 2
     - 28 bits
   * - meta word
     - sharer mask 16 (128 cores, 8 per bit) + timestamp 5
     - 21 bits
   * - return bandwidth
     - 64 B every two cycles at 800 MHz
     - 25.6 GB/s
   * - walk length
     - ``1 + (CANDIDATES - 4) / 4`` cycles
     - 4 cycles at 16 candidates
   * - tag hold on a miss
     - one cycle plus one per four candidates beyond the first four
     - 4 cycles at 16 candidates

Timing budgets
--------------

The hit pipeline is seven edges from the mesh input register to the mesh output register, one cycle inside the limit of eight.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 1
     - mesh input register
   * - 2
     - intake register, bank selected, request broadcast
   * - 3
     - partition request register
   * - 4
     - tag and meta macros capture the four way indices
   * - 5
     - tag compare, data macros capture the hit line's address
   * - 6
     - partition return register holds flit 0
   * - 7
     - column and final crossbar stage, mesh output register

The walk loop and the lookup cycle start at a macro output and end at a macro input in the same cycle. The macros have only a typical view, so their figures carry a 10% derate and every slack on these paths is an estimate.

.. list-table::
   :header-rows: 1

   * - walk loop item
     - ps
   * - macro clock to output, 218 ps + 10%
     - 240
   * - inverse and forward hash (XOR of two way matrices, then the index)
     - 150
   * - address mux and wire
     - 100
   * - macro setup, 50 ps + 10%
     - 55
   * - setup uncertainty
     - 40
   * - total against 1,250
     - 585

Partition ports are registered on both sides of the boundary. We give 0.4 ns of the period to the partition's side and 0.85 ns to the spine, whose paths cross up to three columns of 160 um.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - first estimate
     - as built
   * - partition
     - 150 x 130 um, 53% utilization with macros (6,216 um2 of macros, about 4,000 um2 of cells)
     - 150 x 144 um, the specification's 53% with the 4,905 um2 of cells that synthesis gives; 56.8% once routed
   * - die
     - 650 x 380 um, four columns of 150 um with 10 um channels and edges
     - 650 x 408 um
   * - spine
     - 100 um tall (y 140 to 240)
     - 100 um tall (y 154 to 254)
   * - keep-out
     - 30 x 30 um at (470, 175) to (500, 205), no cells and no routing on M1 to M6
     - 30 x 30 um at (470, 189) to (500, 219), centred in the spine as before

The spine carries about 1,900 wires at its west end. M4 (48 nm pitch) and M6 (64 nm pitch) give 2,083 and 1,562 tracks in 100 um, 3,645 together. Beside the keep-out 70 um remain, 2,551 tracks, for about 1,400 wires. The floorplan notes give the placement, pins and grid of each level.

Power
-----

The IR limit is 3% per rail at 1.25 times each mode's peak. Static drop is linear in current, so the drop at the peak itself must stay under 2.4%, of which 0.8% is given to the partition and 1.6% to the top. In shift the check is per phase: each 2 ns window takes the power of the gate-level shift simulation with all four groups as simulated, averaged over that quarter of the 8 ns period, times 1.25. The SRAM power for IR is 3.0 mW for each 256x128 and 0.8 mW for each 64x28 and 64x21 at one access a clock, 0.1 mW idle.

Cell budget
-----------

.. list-table::
   :header-rows: 1

   * - level
     - budget
     - needed
   * - partition
     - about 28,000 cells at ``CANDIDATES = 16``, about 5,000 flops of which about 3,500 in line buffers
     - 31,460 at synthesis and 36,542 routed: 21,963 logic cells, 6,456 flops (3,072 in line buffers), 32 clock gates, 1,000 clock buffers, 4,396 repeaters, 125 setup, 2,559 hold and 11 port buffers
   * - spine
     - about 16,000 cells at synthesis and 22,000 placed, with about 6,000 bus repeaters
     - 36,179 at synthesis and 53,748 routed at 650 x 408 um on the signed-off partition: 22,769 logic cells, 10,678 flops and latches, 187 clock gates, 2,543 clock tree cells, 12,575 repeaters, 93 setup, 4,112 hold and 783 port buffers, 8 clock selection cells
   * - SLVT
     - at most 32% of cells at every level
     - 6.4% in the partition, 2.2% in the spine

The budgets are the plan's first estimates; the sizes that the design needs are those of the last column, from ``make cell-kinds`` on the final databases (the partition's of its rebuild at 150 x 144 um, the top's of its rebuild at 650 x 408 um) and ``make floorplan-final`` for the SLVT share. The spine needs about twice its budget of cells at synthesis, 10,645 of its 36,179 being flops, 7,603 of them in the request intake and the return crossbar; its 12,575 repeaters and 4,112 hold buffers follow from the 650 um die and the four clock groups. Neither level pads or cuts function to meet the budget.
