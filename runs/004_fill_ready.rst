.. =============================================================================
.. 004_fill_ready.rst       Placement after the fill ready fix
.. =============================================================================

==================================
Run 004: Fill Ready Fix
==================================

1. Change
=========

The slice's ``l2_fill_ready`` toggled every cycle while one fill holding
entry was full. Its next value is now computed from the next-state
occupancy, so it falls only while both entries are full. Both levels were
rebuilt with ``make top-place`` on 8 threads and ``make images``.

2. Result
=========

The table below compares the run with run 003.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - Run 004
   * - Slice WNS / TNS (ps)
     - +1.4 / 0
     - -4.9 / -34.7
   * - Slice placed cells
     - 46,890
     - 46,665
   * - Slice utilization
     - 56.2%
     - 56.3%
   * - Top WNS / TNS (ps)
     - +19.9 / 0
     - +116.3 / 0

The slice's worst paths now end at the write data of line buffer macro 2. They
start at the update FIFO's read index and pass the 8:1 head select of the
256-bit payload, which the park writes into the line buffer::

  u_linebuf.g_bank[2].u_sram.u_macro/wdata_in[19] (fakeregfile_128x64) 1028.0 1032.9   -4.9 (VIOLATED)
  u_linebuf.g_bank[2].u_sram.u_macro/wdata_in[29] (fakeregfile_128x64) 1028.0 1032.6   -4.6 (VIOLATED)
  Startpoint: u_in.consumed_index[0]_reg

The miss is within the 55 ps (5% of the period) allowed at placement. The
macro's setup rests on its typical-only view, so it is an estimate. A
registered copy of the head payload would remove the path and is the next
fix to weigh against its 256 flops. The top's worst endpoint is now the L2
read ready feed-through into each slice, at +116.3 ps.

3. Not Checked
==============

As in run 002: no clock tree, routing, hold, test-mode slack or IR drop.
