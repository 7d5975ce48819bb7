.. =============================================================================
.. 008_macro_clocks.rst     Slice sign-off and the top's macro clocks
.. =============================================================================

===================================
Run 008: Macro Clocks
===================================

1. Change
=========

Run 007 left the slice 5.3 ps short of hold on four L2 fill data inputs and
the top stopped at global routing under some 3,000 hold buffers at the data
pins of its staging and queue macros. This run changed the clock tree stage,
the post-route repair and the top's power grid.

- The post-route hold repair keeps 15 ps instead of 5 ps. In run 007 the
  repair ended at +5.0 ps and the full reroute after it moved hold to
  -4.3 ps.
- The SRAM clock buffer is aimed at a lead over the registers that drive
  the macro's inputs, set per level (``SRAM_CLOCK_LEAD_PS``, slice 10 ps, top
  30 ps), and the stage tries taps higher up the tree until the lead is met.
- The top's M8 and M9 straps are 2 um wide at 1 um spacing and 6 um pitch,
  the deck's widest strap at its smallest long-edge spacing. M7 is nearly
  solid over the slices, M5 is at 2.7 um in the strip and at 1.08 um over the
  top's macros. The bump points were generated again (``make bumps``).

2. Slice
========

The slice was rebuilt from its clock tree at commit ``78cce07`` (8 threads)
and signed off with ``signoff run signoff/rce_slice.toml --record``::

  SIGNOFF PASS rce_slice: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

The stages read as follows at SS, hold at SS and FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - clock tree (placement estimates)
     - +41.6
     - +7.8
   * - global route
     - +13.8
     - +0.5
   * - detailed route (SPEF)
     - -18.2
     - -6.9
   * - post_route (SPEF, 2,189 hold buffers)
     - +5.7
     - +6.6
   * - sign-off
     - +5.7
     - +4.2

Sign-off's worst items::

  setup 0.005726 ns, _57666_/QN to g_lane[7].u_lane.old_operand[6]_reg/D
  ir    0.524 % (at most 0.6), 3.67 mV at clkbuf_u_linebuf_g_bank_0__u_sram_u_macro
  port skew 0.027459 ns (at most 0.05555), 0 of 1230 port registers over
  clock slew 54.551 ps (at most 60), u_l2port.l2_wb_addr[32]_reg/CLK

The IR drop rose from 0.41% to 0.52%, at the new clock buffer of a line
buffer macro, and stays under the slice's 0.6% share. The slice has 52,438
cells before the post-route repair, which added 2,189 hold buffers.

3. Top
======

3.1 Macro clocks
----------------

The first attempt at the top (tap beside the chosen tree net's driver) met
its lead at SS, but the path showed why the hold buffers stayed::

  clkbuf_u_descq_u_queue_u_macro/Y   cap 50.2 fF  slew 302.6 ps
  u_descq.u_queue.u_macro/clk        wire 133.6 ps at FF, 137.6 ps at SS

The buffer stood at the tapped net's driver, 150 um from the macro, and
drove the 50 fF of its pins over that wire. Wire delay does not scale with
the corner, while the registers' tree is mostly cells, so a staging macro
that led its launching registers by 35 ps at SS trailed them by 80 ps at FF,
where hold is decided. The stage now places the buffer at the clock pins,
so that the long wire, if any, carries one gate load, and judges the lead at
FF, with the lead at SS limited to ``SRAM_CLOCK_MAX_LEAD_PS`` (top 80 ps,
slice 20 ps).

.. list-table::
   :header-rows: 1

   * - Top clock tree
     - Hold buffers
     - Hold repair
     - Global route
   * - run 007: lead 10 ps at SS, beside a leaf
     - 4,986
     - stopped at its limit
     - failed after repair
   * - lead 30 ps at SS, beside the tap's driver
     - 4,982
     - stopped at its limit
     - failed, 14 overflow
   * - lead 30 ps at SS, at the tap's sink nearest the macro
     - 4,982
     - stopped at its limit
     - 0 overflow, stopped by hand
   * - lead 30 ps at SS, at the clock pins
     - 4,766
     - +5.9 ps
     - overflow iterations, stopped by hand
   * - lead 30 ps at FF, at the clock pins
     - 3,045
     - +8.0 ps
     - 0 overflow

Of the 3,045 buffers, about 1,860 still serve the queue macro's write data,
whose launching registers are the register port's descriptor words on
``clk_reg``. Those paths are timed because shift mode runs both clocks in
phase. The stage counts ``clk_reg`` registers among the launching ones, but
the logged target of the queue macro (76.7 ps at FF against about 250 ps for
its registers) shows that many of them were read as zero. The cause was not
found in this run.

3.2 Global route
----------------

The top reached global routing against the routed slice views of section 2
(6 threads) with no overflow::

  Total  3377203  610202  18.07%  0 / 0 / 0
  global_route_before_repair: wns -219.9 ps, tns -8992.1 ps
  global_route: wns -158.3 ps, tns -1720.2 ps
  global_route: hold wns -32.8 ps

The worst setup path runs from the synchronized BIST mode register to the
queue macro's write data. The select fans out to the BIST input muxes of
all 256 data pins through a chain of some 25 slew buffers (1.1 ns) ahead of
the mux::

  u_sync_bist_mode.q_reg/QN       717.1
  load_slew3685/Y                1240.9
  u_descq.u_queue.u_macro/wd_in  1751.0

This is the path that run 005 missed by 83.4 ps at sign-off. Its fix belongs
in the RTL, as a copy of the select register for each group of pins, or as
a multicycle path with a bench assertion that the select holds steady while
the macro is written. Neither is in this run.

4. Not Checked
==============

The top was not routed in this run, so it has no sign-off, GDS or gate-level
run, and its sign-off figures in the README remain those of run 005. The
slice was rebuilt at commit ``78cce07``. The clock tree changes of section
3.1 came after it, so a rebuild of the slice at the later commit would
place its line buffer clock buffers at the macro pins, judged at FF, and
has not been run or signed off. The project's own checks (flat timing, port
clock arrival, IR sum, scan shift, four-state) were not run again. The top's
new grid has no IR figure yet.
