.. =============================================================================
.. 011_clock_chains.rst     Clock delay chains, gated subtrees, post-route
.. =============================================================================

=====================================
Run 011: Clock Chains at the Top
=====================================

1. Cause
========

In run 010 the top's free ``clk_core`` registers came out late against the
gated ones, and ten distributor port registers were clocked about 110 ps
after the mean. The clock path of one of them shows the cause. The root
delay buffers that the clock tree stage inserts were placed at the first
load of the net they delay, so the chain ran from the port at (190, 235) um
to (158, 195) um and back::

  clkdelay_core_root_out   BUFx12f at (190.9, 234.6)   arrival  77.9 ps
  clkdelay_core_3_out      BUFx12f at (159.4, 195.2)   arrival 114.7 ps
  clkdelay_core_0_out      BUFx12f at (158.8, 195.5)   arrival 170.8 ps
  delaynet_15_clk_core     BUFx12f at (190.5, 235.2)   arrival 206.7 ps
  delaynet_21_clk_core     BUFx16f at (189.4, 192.8)   arrival 329.9 ps

The free and gated branches had been balanced before that chain was added,
with both branches fed from the port. The chain moved about 70 um of wire
onto the free branch twice, which is wire delay that does not scale with the
corner, and it set the free registers late at SS and later still, relative
to the gated ones, at FF. The hold misses at FF in run 010 were on exactly
these pairs (gated ``u_dist.g_entry[5]`` registers launching into free
``u_dist.engine_slot`` registers, capture clock 178 ps later at FF).

2. Fixes
========

- A root delay buffer now stands at the driver of the net that it delays,
  so a chain adds cell delay only.
- A chain that overshoots its target loses buffers again from its source
  end. With the compact chain, ``clk_reg`` first came out 37.8 ps after the
  core mean. With the removal it ends 6.5 ps before it (20 buffers).
- At the top, each gated subtree whose registers sit more than 25 ps from
  the ``clk_core`` mean at SS takes its clock from the net above its leaf,
  or gets BUFx4 buffers in front of its gate (``GATE_SKEW_PS``).
- Test mode from the TAP is bounded into the core by one TCK cycle, since
  the core clocks are stopped across the TCK edge that changes it. Run 010
  timed it against one core cycle, which failed by 200.9 ps on 236
  endpoints and pulled chains of BUFx16f into the repair.
- M6 straps at 2.7 um over the top's macros, as the second IR attempt.

3. Results
==========

Each variant was run from the top's scan stage of run 010 (a) or from its
floorplan (b, c), in build folders of their own, at 6 or 5 threads. The
figures are the flow's own, at SS for setup and FF for hold.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 010
     - a: compact chains
     - c: all fixes of section 2
   * - Hold buffers at the clock tree stage
     - 3,492
     - 4,467
     - 4,399
   * - Global route, setup before repair (ps)
     - -160.9
     - -105.2
     - -166.5
   * - Global route, setup (ps)
     - -10.1
     - +19.3
     - +6.1
   * - Global route, hold (ps)
     - -13.7
     - -31.2
     - -51.8
   * - Hold buffers at global route
     - 1,005
     - 340
     - 514
   * - Global route overflow
     - 0
     - 0
     - 0
   * - Detailed route, setup (ps)
     - -49.8
     - -4.1
     -
   * - Detailed route, hold (ps)
     - -32.6
     - -34.7
     -
   * - Detailed route violations
     - 0
     - 0
     -

Variant b (the overshoot removal alone) was stopped after its clock tree
stage, since c contains it. Variant d is c with a second balance at global
route (section 4). The gated subtree step of c moved six gates at
the clock tree stage, from +27 to +33 ps after the mean to between -7.6 and
+16.7 ps.

Variant a also tried a post-route reroute of only the nets whose pins had
changed or moved, with the nets of every cell that abuts a changed one. The
repair changed 1,758 cells, and 7,872 nets were routed again. The detailed
router went from 26,925 violations in its first pass to 2,027 in its second,
and stopped in the third::

  [ERROR DRT-1231] Pin u_dist.g_entry\[5\].entry_address\[9\]_reg/SI does not have access point
      Completing 40% with 1823 violations.

The flow therefore keeps the full reroute after the post-route repair at
both levels.

4. Clock arrivals at global route
=================================

The hold miss of c at global route is an input hold into a staging input
register, whose clock arrives 91 ps after the port's reference at FF::

  280.2  clock network delay (propagated)   noc_data[230], launch reference
  371.5  clock network delay (propagated)   u_stage.g_column[3].input_data[38]_reg
  -51.8  slack (VIOLATED)

The clock tree stage balances the tree on placement parasitics, with clock
wires estimated on M5. The following table gives the ``clk_core`` register
arrivals of variant c at SS, from the same database read with placement
parasitics after the clock tree stage and with global-route parasitics after
global routing and its repair (``estimate_parasitics``, not extracted).

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Clock tree stage (ps)
     - Global route (ps)
   * - All ``clk_core`` registers, mean
     - 4,189
     - 434.6
     - 513.0
   * - ``u_dist.g_link``, link output registers
     - 1,216
     - 398.8 to 421.9
     - 436.2 to 568.3
   * - ``u_stage.g_column``, staging registers
     - 640
     - 412.3 to 481.4
     - 494.4 to 604.7
   * - ``u_dist.engine``
     - 108
     - 434.4 to 470.2
     - 542.4 to 572.7
   * - ``u_addrgen``
     - 843
     - 419.7 to 481.2
     - 447.3 to 568.9

The mean moves 78 ps once the clock nets are routed, and the spread of the
link registers grows from 23 ps to 132 ps. The balance that the clock tree
stage reaches does not survive global routing, so the port skew and the hold
misses at FF start there. Per clock gate, the registers stay within about
20 ps of one another at global route, and the spread lies between the
gates: the four link gates at 440.4, 449.3, 536.9 and 563.0 ps, the eight
distributor entry gates from 438.4 to 503.4 ps, the staging columns from
495.5 to 549.7 ps.

Variant d balanced the gates once more on global-route parasitics, before
the repair, with the same moves as the clock tree stage. It changed 17 gates
in one pass, measured before the repair, where the mean was 495.8 ps. The
early gates came out 15 to 31 ps late instead, because a
BUFx4 added about 20 ps at SS where the step assumed 15, and the register
mean moved from 495.8 to 512.6 ps::

  gr_balance: u_dist.g_entry\[0\].u_clock_gate.u_icg 54 registers -55.8 ps from the mean, now 27.7 ps
  gr_balance: u_stage.g_column\[5\].u_clock_gate.u_icg 64 registers 27.4 ps from the mean, now -33.0 ps
  gr_balance: mean 495.8 ps before, 512.6 ps after, 17 gates changed

The repair that followed stopped with ``[ERROR EST-0104] inconsistent
parasitics state`` after the incremental global route of the changed clock
nets, so the variant was not judged further. The next round needs a measured
second pass and a full global route after the clock changes.

5. Not checked
==============

None of these variants was routed to the end or signed off. The release run
(run 012) carries the fixes of section 2 with the full post-route reroute.
