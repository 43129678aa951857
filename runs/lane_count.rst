Lane count from trial synthesis
===============================

Synthesis of the full RTL at both lane counts, with the project's synthesis script at the slow
corner (commit 9d7c19d for the first pair, the commit of this record for the second).

.. list-table::
   :header-rows: 1

   * - lanes
     - logic
     - registers
     - buffers and inverters
     - macros
     - cells
     - cell area (um2)
   * - 4, first pair
     - 10,570
     - 7,272
     - 7,320
     - 23
     - 25,185
     - 3,757
   * - 3, first pair
     -
     -
     -
     - 18
     - 21,426
     -
   * - 4
     - 10,230
     - 7,760
     - 7,638
     - 23
     - 25,651
     - 3,888
   * - 3
     - 8,894
     - 6,717
     - 6,506
     - 18
     - 22,135
     - 3,347

The placed design at four lanes holds 29,104 standard cells after scan swap, placement repair
and tap insertion, counted by ``scripts/check_cells.tcl`` without tap cells. The clock tree and
hold repair add to that; at the step from synthesis to placement (+13%) a three-lane build
would come to about 25,000 placed cells. Four lanes come nearer the planned 50,000 placed
cells, and three lanes would also miss the tile limit (2,047 + 8 + 18,431 + 22 = 20,508 cycles
against 20,500), so ``LANES`` stays at 4 and no R90 floorplan is needed.

Both counts lie well under the plan's estimate of about 50,000 placed cells. Most of the
difference is in the lane: it keeps only 27 bits of each macro word (node mask, neighbor mask,
pair count) instead of the 128-bit word, and the plan's estimate assumed whole words. About
7,300 of the cells are inverters behind flip-flops, because the ASAP7 scan flop has only an
inverted output and registers keep their RTL polarity. The design is neither padded nor
shrunk to meet the estimate; the placed count is reported as it is.
