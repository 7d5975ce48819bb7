.. =============================================================================
.. 007_clock_balance.rst    Measured clock balance and post-route repair
.. =============================================================================

===================================
Run 007: Clock Balance
===================================

1. Change
=========

Run 006 left the slice 140 ps short on the update FIFO's head select and
the flow reading +53 ps where sign-off read -140 ps. This run changed the
RTL, the clock tree stage and the end of the flow, and rebuilt both levels
from synthesis on a fixed thread count (slice 8, top 5).

- The consumed update is loaded into a register in the cycle it is consumed,
  through a one-hot select, so the line buffer write data and the ALU
  operand start from flops. The update FIFO has ten entries and the top ten
  credits per slice, which covers the credit loop of a line start.
- The flow's timing after routing read no wire parasitics at all, because
  the extractor's result reaches the timer only through a SPEF. The route
  stage now writes and reads a SPEF, with the platform's via resistances,
  and a new post_route stage repairs setup, hold and slew on it, routes
  every signal wire again along its guide, and fills.
- The clock tree stage measures arrivals at SS after the tree is built and
  balances by them (specification, section 8.5): the free branch against
  the gated ones, each SRAM on a buffer of its own beside a leaf buffer of
  the registers that drive it, each slice on a trunk of its own from the
  port with the top's register tree delayed to meet the slice registers,
  and clk_reg delayed to the core mean for shift mode.
- The hold margin went from 20 to 10 ps, rows narrower than 6 um between
  the top's macros are cut, the scan output port buffers stand at their
  pins, and the line buffer macros carry M5 straps at 1.08 um.

2. Slice
========

2.1 Flow and sign-off
---------------------

The flow's own slack after routing, now on the SPEF, came within 0.1 ps of
sign-off's on the database of run 006 (-140.4 ps both). On this run the
stages read as follows at SS (hold at SS and FF).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - clock tree (placement estimates)
     - +34.9
     - 0
     - +8.4
   * - global route (route estimates)
     - +2.4
     - 0
     - +2.2
   * - detailed route (SPEF)
     - -9.5
     - -37.0
     - -5.3
   * - post_route (SPEF)
     - +3.2
     - 0
     - +3.0

The tree stage gave the linebuffer macros buffers of their own::

  clk_core: 3214 free registers 17.3 ps after 7847 gated ones at SS
  clk_core: 3214 free registers 2.3 ps after 7847 gated ones at SS
  u_linebuf.g_bank\[1\].u_sram.u_macro clock on its own buffer beside
    clknet_4_8__leaf_clk_core_regs, 322.2 ps against a target of 312.6 ps

Hold repair at the tree took 2,524 buffers (10,296 in run 006 with a 20 ps
margin and the macros on shared leaf nets).

The first sign-off of this slice (``signoff run --record``) passed setup
(+3.2 ps), IR drop, DRC, LVS, gate-level simulation and 19 other checks.
It failed on three small items::

  fail hold/func/SS: -0.008181 ns (at least 0), lnk_data[194] to
    u_in.input_data[194]_reg/D; 51 of 22609 endpoints miss
  fail slew/func/TT: 60.485 ps (at most 60), u_l2port.l2_wb_addr[32]_reg/CLK;
    1 of 11061 pins over
  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]

The hold miss came from the order of reading in post_route: the SDC was
read before the SPEF, so its input delays counted from a reference register
chosen on unannotated arrivals. The scan input had no buffer because the
first flop of chain 7 needed no hold buffer. The post_route stage now reads
the SPEF first, buffers every bare port, and upsizes the driver of any clock
net whose slowest edge passes 60 ps at SS. Section 2.2 gives the result.

2.2 After the post_route fixes
------------------------------

The post_route stage upsized 34 clock buffers and ran again. Its own report
read +5.4 ps setup and -4.3 ps hold. The second sign-off (``signoff run
--record``) passed 23 checks, IR drop, clocks and electrical among them, and
missed hold by a few picoseconds on the L2 fill data inputs::

  fail hold/func/SS: -0.005286 ns (at least 0), l2_fill_data[251] to
    u_l2port.g_hold[0].stored_data[251]_reg/D; 4 of 22609 endpoints miss

The table compares the slice's sign-off figures with run 006.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 007
   * - Setup at SS (ps)
     - -140.4 (99 endpoints)
     - +5.4
   * - Hold (ps)
     - -14.0 at FF (15 endpoints)
     - -5.3 at SS (4 endpoints), -3.1 at FF (2)
   * - Clock pin slew at TT (ps)
     - 115 on 94 pins
     - 56.2
   * - Port register skew (ps)
     -
     - 27.6
   * - IR drop
     - 0.90%
     - 0.41%
   * - Placed cells
     - 60,048
     - 50,239
   * - Utilization
     - 65.8%
     - 60.6%
   * - Failed checks
     - ir, slack, clocks, electrical
     - slack (hold)

The remaining hold miss sits on primary inputs whose minimum delay counts
from the mean clock arrival. The post_route hold repair keeps a 5 ps margin
against the flow's own SDC reading, which ended 4.3 ps short there.

3. Top
======

The top was rebuilt against the slice's views after its clock tree
(``TOP_VIEWS=views_placed``, 5 threads) and reached global routing. Its
clock tree stage balanced as intended::

  slice pins 160.8 ps, slice registers 426.6 ps, top registers 335.4 ps at SS
  clk_core register tree delayed by 5 buffers, -0.6 ps left
  u_slice1/clk_core at 144.4 ps, registers 410.2 ps against the top's 427.2 ps
  u_slice3/clk_core at 177.4 ps, registers 443.2 ps against the top's 427.2 ps
  clk_reg register tree delayed by 17 buffers, -7.0 ps left to the core mean at SS

Hold repair after the tree still ran into its buffer limit (2,319
endpoints, 4,986 buffers). Counting the buffers by the endpoint they serve
showed where they went: 1,024 on the NoC input registers and about 3,000 on
the data pins of the staging and queue macros, whose hold time is 50 ps. The
macro clocks came out 10 to 40 ps after the registers that drive them,
against a target of 10 ps before.

Global routing then failed. Before its repair it read -341.2 ps with no
overflow. The repair placed its buffers into the strip, whose rows in the
macro gaps had been cut, and legalizing them moved cells up to 21.7 um
(11% more wire). After the incremental route the SRAM clocks arrived at
745 ps and one SRAM output net carried 195 fF::

  global_route: wns -3961.4 ps, tns -252102.0 ps
  global_route: hold wns -431.7 ps

The run was stopped there. The top's sign-off figures therefore still come
from run 005. The next top run needs the macro clocks about 40 ps ahead of
their launching registers, so that the macros' own hold time is met by skew
and not by some 3,000 buffers in the densest part of the strip.

The top's IR drop was studied on the routed layout of run 005 with the
flow's own analysis (OpenROAD ``analyze_power_grid`` with the kit's sheet
and via resistances, the instance power of that run's sign-off and the bump
points of ``make bumps``), which reproduced sign-off's 52.8 mV exactly.
About 28 mV of it lay in the M9 strap next to each bump, since the 10 um
pitch put one VSS strap under each pad, and about 16 mV in spreading over
M8 and M9. The committed 5 um grid estimates 23.1 mV VSS and 24.8 mV VDD
(3.3% and 3.5%). The DRC deck allows M8 and M9 straps of at most 2 um at a
spacing of at least 1 um along long edges, which the committed 1.6 um straps
at 0.8 um break. The best legal grid found (2.0 um straps at 1.0 um spacing
and 6 um pitch on M8 and M9, M5 at 1.08 um over the top's macros and 2.7 um
in the core, M7 at 1.28 um over the slices) estimates 16.8 and 17.0 mV
(2.40% and 2.42%). With 50 um bumps no grid of this study reached the top's
1.8% share, and it is not yet in the flow.

4. Not Checked
==============

The top of this run did not reach routing, so it has no sign-off, no GDS
and no gate-level run, and the project's own checks (flat timing, port clock
arrival, IR sum, scan shift, four-state) were not run again on either level.
Their last figures in the README come from runs 005 and 006. The grid of the
IR study is not in the flow, and its figures are the flow analysis's
estimates, not sign-off's. The top's clock balance was read from the flow's
own arrivals at SS only.
