.. =============================================================================
.. 002_trial_placement.rst  Both levels placed at 1.111 ns
.. =============================================================================

==================================
Run 002: Trial Placement
==================================

1. Run
======

Both levels were taken through synthesis, floorplan, power grid, global
placement, ``repair_design`` and detailed placement with ``make top-place``
on 8 threads. The slice is placed as a hard macro at the top, with its
abstract LEF and timing models written from the placed slice. A clean build
of both levels took about 6 minutes.

2. Partition
============

The worst path runs from the FIFO head address through the 16-entry table
match to the next head select in ``rce_slice_table``. About 600 ps of the
1,048 ps arrival is buffering, because each head address bit feeds 16
comparators and the select drives more than 43 flops::

  Startpoint: u_table.head_address[0]_reg
  Endpoint: u_table.head_address[31]_reg
       2    1.8   35.6   62.7   62.7 ^ u_table.head_address[0]_reg/QN (SDFHx1_ASAP7_75t_L)
      12   18.8   26.7   53.6  283.9 v wire1784/Y (BUFx16f_ASAP7_75t_R)
       9   11.0   28.4   34.0  468.5 ^ wire1338/Y (BUFx6f_ASAP7_75t_L)
      20   20.3   28.5   58.7  986.8 v load_slew958/Y (BUFx16f_ASAP7_75t_R)
                              1.4   slack (MET)

In synthesis the identical op and format registers of the eight lanes were
merged into one flop, which cost about 255 ps and gave -95 ps. The lane is
now mapped as its own module and flattened afterwards.

3. Top
======

``noc_ready`` was the worst endpoint at +2.5 ps. It was not driven by a flop:
the ready flop was ANDed with the domain reset, whose fanout tree adds about
350 ps before the gate at the pin::

  noc_ready (output)                    578.0  575.5    2.5 (MET)
  _28353_/D (SDFHx1_ASAP7_75t_L)       1058.2 1025.5   32.7 (MET)
  u_stage.g_column[7].u_sram.u_macro/raddr_in[6] (fakeregfile_128x64) 1028.0  976.9   51.1 (MET)

Run 003 moves the masking to the flop's input.

4. Not Checked
==============

Clock trees, routing, hold, the test modes' slack in the flow and IR drop
were not run. The scan flops are swapped in but the chains are not stitched.
