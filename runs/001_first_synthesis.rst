.. =============================================================================
.. 001_first_synthesis.rst  First synthesis and the lane count
.. =============================================================================

==================================
Run 001: First Synthesis
==================================

1. Result
=========

The partition was synthesized at full size with ``LANES`` = 8 (``make
slice-modules``, Yosys with the ASAP7 SS libraries, hierarchy kept for the
count). The count per module is listed below.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
   * - 8 x rce_alu_lane
     - 14,512 (1,814 each)
   * - rce_l2port
     - 8,937
   * - rce_slice_table
     - 7,957
   * - rce_slice_in
     - 6,292
   * - rce_linebuf
     - 1,786
   * - 4 x rce_sram_1r1w_128x64
     - 632
   * - rce_slice own logic
     - 1,220
   * - rce_mbist
     - 123
   * - Total
     - 41,459 (10,181 flops)

The flat netlist of the flow (``make slice-synth``) has 42,160 cells. The top
level's own logic is 17,507 cells.

2. Lane Count
=============

The plan sets the lane count from this synthesis to bring the slice nearest
24,000 cells. Neither accepted value comes near it. The storage that the
architecture fixes (update FIFO, result buffer, fill holding register, port
registers and table) alone takes about 5,700 flops, and four lanes would
remove only about 7,300 cells, for about 34,200. ``LANES`` stays at 8. Four
lanes would need a two-pass ALU schedule, which is not implemented, and would
leave no throughput margin (review finding B3).
The slice therefore runs about 75% over the plan's estimate, still within
the 48,000 cells of the specification's limit. The floorplan was resized to
match at 56% utilization.

3. Open
=======

The lane count rule of the plan is not met. The two-pass ALU schedule for
four lanes is not implemented, so the value nearest the estimate could not be
built.
