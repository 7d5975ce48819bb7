.. =============================================================================
.. 015_port_clocks.rst      Port register clocks, one clean make signoff
.. =============================================================================

==========================================
Run 015: Port Clocks and One Clean Build
==========================================

1. Cause
========

In run 014 both levels passed sign-off, but the project's port clock check
failed 5 of 20 items. It compares the clock arrival at every register on a
port path with the mean arrival of ``clk_core`` over all 48,677 registers of
the flat design, against 30 ps. A dump of every register's arrival from the
check's own session on the final netlists (SS, sign-off's parasitics) gave:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Mean arrival at SS (ps)
   * - top
     - 4,197
     - 463.6
   * - slice 0, 1, 2, 3
     - 11,120 each
     - 465.5, 431.0, 426.1, 470.8
   * - all (the check's mean)
     - 48,677
     - 449.7
   * - NoC input registers, by staging column 0 to 7
     - 64 each
     - 441.9, 444.4, 446.1, 427.2, 438.9, 438.7, 432.9, 422.5
   * - NoC control registers on ``clknet_leaf_34`` to ``36``
     - 9
     - 499.9 to 518.7

The clock tree stage gives each slice pin a trunk of its own with the same
number of buffers. The trunks of slices 1 and 2, nearest the clock port in
the middle of the north edge, are about 95 um shorter than those of slices 0
and 3 (from the places of the pin buffers), and the wire made up the 40 ps
difference. Slices 1 and 2 then pulled the mean 14 ps below the top's own
mean (463.6 ps, the one sign-off uses), and the L2 port registers of slice 2
came 41.9 ps before it. The NoC input registers sit behind one clock gate
per staging column, each column within 2 ps, and the nine control registers
(ready, input valid, slot and beat counters) hang on three late leaves of
the register tree. The NoC control register ``_26130_`` was also the
register that set sign-off's port skew, 55.1 ps against 55.6 ps.

2. Fixes
========

Commit ``dfdb3eb`` adds a section to the top's ECO fixes
(``flow/rce/eco.tcl``):

- Two BUFx12f ahead of the pin buffers of slices 1 and 2.
- One BUFx4f ahead of the clock gates of NoC columns 0 and 3 to 7, and a
  second at column 6, whose first buffer sharpened the gate's clock edge by
  about as much as it delayed it (+2.1 ps).
- The nine NoC control registers take their clock from the nets above their
  leaves (``clock_from_parent``).
- After these, the reroute took link 0's data bit 190 to 0.332 ns of slew at
  its INVx1 (limit 0.32 ns), so it and five more single-strength link
  inverters within 20 ps of the limit become INVx3, and two AO21x1 of the
  staging read path AO21x2.
- Hold at FF, timed in the flow: the control registers launch earlier into
  ``u_stage.input_row[0]_reg`` (-14.9 ps, three BUFx2), and
  four scan inputs of link 1 and column 4 under +3 ps (one BUFx2 each).

The fixes were found in three rounds of the ECO stage on a copy of the run
014 post-route database (6 and 4 threads), each judged by the port clock
check with the flow's SPEF and by ``signoff run --only`` on slack, clocks and
electrical:

.. list-table::
   :header-rows: 1

   * - Round
     - Port clock check
     - Sign-off
   * - slices, columns 0 and 3 to 7, control registers
     - 20 of 20, worst -28.3 ps (column 6 at FF); hold -14.9 ps in the flow
     - not run
   * - with column 6's second buffer and the hold buffers
     - 20 of 20, worst -27.9 ps (slice 1 at SS)
     - slack pass (setup +10.3 ps, hold +3.0 ps at FF), port skew 28.5 ps,
       clock slew 45.4 ps; signal slew 0.332 ns at ``_15441_/Y``
   * - with the slew fixes (commit ``dfdb3eb``)
     - 20 of 20, worst -27.6 ps (slice 1 at SS), +27.1 ps (``input_last_reg``
       at FF)
     - slack and electrical pass (setup +10.3 ps, hold +3.0 ps at FF)

3. Build
========

``make signoff`` ran at 8 threads (``SIGNOFF_JOBS`` 6) in a clean clone of
commit ``7c4b093`` with an empty build folder, started at 14:27 and ending
with the own checks. The fixes of section 2 were committed while it ran
(``dfdb3eb``, and ``2efcd6e``, which corrects two comments of the fixes
file). The clone was moved to ``dfdb3eb`` at about 15:55 and to
``2efcd6e`` at about 16:28 (times in UTC), before the top's ECO stage
started at 16:34. The two commits change only
``flow/rce/eco.tcl``, which only that stage reads, so every stage ran with
the inputs of ``2efcd6e``.

Stage times (seconds) were:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis to scan
     - Clock tree
     - Global route
     - Detailed route
     - Post-route
     - ECO
     - Views or GDS
   * - rce_slice
     - 218
     - 481
     - 477
     - 1,146
     - 1,224
     - 572
     - 134
   * - rce
     - 248
     - 658
     - 587
     - 887
     - 1,037
     - 535
     - 13

The slice's views were written at 15:39, the top's GDS at 16:44, and the
top's sign-off ended at 17:26 (42 minutes, beside the slice's, which had
ended at 16:01). The hand-off (``make handoff-only``, 622 s at 4 threads)
and the routed pictures (``make images``) were made from the same build.

Every stage of both levels up to the top's post-route repair reproduced run
014: the synthesized netlists, the slice's final netlist and SS, TT and FF
views and abstract are the same byte for byte, and so are the stage reports
of the top (floorplan, placement, scan chains, clock tree, global route,
detailed route, post-route). The databases differ in their bytes, and the
SPEF files in their date line. The top's final netlist is the same as that
of the last trial round, built at 4 threads, so the named fixes found the
same instances.

4. Sign-off
===========

The build's own sign-off runs (``make signoff``) gave::

  SIGNOFF PASS rce_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rce: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``signoff run signoff/rce.toml --record`` (own output folder) on the same
build then gave ``SIGNOFF PASS rce: 28 passed`` (its record check is not
applicable when it records) and wrote the figures of section 4 into
``runs/signoff.csv``. ``signoff run --release`` with each level's
configuration (own output folders) on the same build gave::

  SIGNOFF PASS rce: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS rce_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone that has no lock folder of the
specification beside it. ``signoff run --only lock`` in the project's
working folder, at the same limits files, passed at both levels. The top's
``record`` check compared the run's figures with those recorded in run 014
and passed (21 of 21).

The following table gives the top's sign-off figures against run 014. The
slice's figures are those of run 014 (setup +0.15 ps, hold +5.1 ps, port
skew 18.7 ps, clock pin slew 49.2 ps, IR drop 0.43%).

.. list-table::
   :header-rows: 1

   * - Item
     - Run 014
     - Run 015
   * - Setup at SS (ps)
     - +11.4
     - +10.3 (``u_slice3/scan_out[3]`` to a distributor scan input)
   * - Output setup at SS (ps)
     - +156.2
     - +156.2 (``scan_out[4]``)
   * - Hold at SS and FF (ps)
     - +32.3 and +2.9
     - +21.8 (``_26124_`` to ``u_stage.input_row[2]_reg/SI``) and +3.0
       (``_26193_`` to ``u_stage.last_mark[6]_reg/SI``)
   * - Signal slew at SS (ns)
     - met
     - 0.3199 at ``wire3860/A`` (limit 0.32)
   * - Clock pin slew at TT (ps)
     - 45.9
     - 45.3
   * - Port skew at SS and FF (ps)
     - 55.1 and 50.2 (``_26130_``), limit 55.6
     - 28.1 (NoC column 7) and 28.5 (``u_stage.input_last_reg``)
   * - Mean ``clk_core`` arrival at the top's registers, SS and FF (ps)
     - 463.6 and 278.6
     - 464.9 and 279.7
   * - IR drop, VDD and VSS
     - 1.70% and 1.66%
     - 1.70% and 1.64%
   * - Placed cells, wire length (um)
     - 31,543, 335,308
     - 31,561, 335,359
   * - Power in the workload at TT (mW)
     - 293.3
     - 293.3
   * - DRC, LVS, routing, gatesim, mutants
     - pass
     - pass (gatesim 24 of 24, mutants 30 of 30 and 20 of 20)

Sign-off's worst setup path is the one of run 014, a scan path from slice 3
launched on the falling edge, timed in func mode. Its capture clock passes
the register tree's root delay and the distributor's gate
(``timing/func/SS/setup.rpt``, ns)::

     1    1.8613    0.0078    0.0146    1.2124 ^ clkdelay_core_2/Y (BUFx12f_ASAP7_75t_L)
     ...
     1    1.9885    0.0341    0.0302    1.4602 ^ u_dist.g_entry[4].u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    14   15.0994    0.0227    0.0264    1.5127 ^ clkbuf_2_2__f_u_dist.g_entry[4].entry_clk/Y (BUFx12f_ASAP7_75t_L)
                    0.0240    0.0028    1.5154 ^ u_dist.g_entry[4].entry_owner[1]_reg/CLK (SDFHx1_ASAP7_75t_L)
                                        1.4641   data required time
                                        0.0103   slack (MET)

Sign-off's port skew items at SS and FF::

  port_skew/func/SS/clk_core 0.028143 ns (at most 0.05555), u_stage.g_column[7].input_data[28]_reg/CLK at 0.4367, mean 0.4649
  port_skew/func/FF/clk_core 0.028501 ns (at most 0.05555), u_stage.input_last_reg/CLK at 0.3082, mean 0.2797

5. Own Checks
=============

``make signoff`` ran the own checks after both sign-off runs, on the final
netlists and sign-off's parasitics, and ended with
``failed own checks: none``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``four-state``
     - pass, 25 signals over 72 ``clk_core`` edges
   * - ``scan-shift``
     - pass at both levels, 13,724 and 56,981 shift cycles
   * - ``check-flat-timing``
     - pass, 40 of 40: setup +0.2 ps at SS, hold +12.2 ps at SS and
       +3.0 ps at FF, shift hold +3.0 ps at FF
   * - ``check-port-clock``
     - pass, 20 of 20: worst -27.6 ps at SS (slice 1's L2 port registers),
       +27.1 ps at FF (``u_stage.input_last_reg``); mean 462.0 ps at SS and
       281.1 ps at FF
   * - ``check-slvt-share``
     - pass, 1.85% of 238,113 cells
   * - ``check-chain-balance``
     - pass, spread 0.00% and 0.03%
   * - ``check-utilization``
     - pass, slice 61.4%, top 17.5% of the core outside the macros
   * - ``check-ir-sum``
     - pass, 1.700% + 0.425% = 2.125% (limit 2.4%), 2.657% at 1.25 times
   * - ``check-shift-exception``
     - pass, 887 of 887 macro data pins, 17 of 17 enables held at 0
   * - ``check-floorplan-slice``, ``check-floorplan-top``
     - pass

The port clock check by group, at SS and FF (ps from the flat mean):

.. list-table::
   :header-rows: 1

   * - Group
     - Run 014, SS
     - Run 015, SS
     - Run 015, FF
   * - NoC
     - +69.1
     - -25.2 (column 7)
     - +27.1 (``input_last_reg``)
   * - L2 of slices 0 to 3
     - +29.8, -37.0, -41.9, +35.1
     - +17.5, -27.6, -22.6, +22.9
     - +17.9, -22.0, -17.6, +22.6
   * - register port, TAP, scan
     - -3.8, +15.3, +24.8
     - -3.8, +15.3, +12.5
     - -3.8, +13.4, +13.1

The flat timing script now also prints the worst link path in each
direction with its delay on either side of the slice boundary (from the
launching clock pin to the first cell inside the slice, or the last, and
from there to the capturing pin). It was added after the build, and
``make -f flow/checks_timing.mk check-flat-timing`` with it on the build's
netlists and parasitics passed again, 40 of 40 with the same figures. Its
link lines in func mode, at SS and then FF::

  link top_to_slice: slack +391.6 ps, _26230_/CLK to u_slice0/u_in.u_input_gate.u_icg/ENA, 287.2 ps to the boundary (667 ps), 71.9 ps from it (444 ps)
  link slice_to_top: slack +488.2 ps, u_slice0/_57170_/CLK to _26136_/D, 385.0 ps to the boundary (444 ps), 124.0 ps from it (667 ps)
  link top_to_slice: slack +716.9 ps, _26231_/CLK to u_slice1/u_in.u_input_gate.u_icg/ENA, 113.4 ps to the boundary (667 ps), 42.3 ps from it (444 ps)
  link slice_to_top: slack +757.1 ps, u_slice0/_57170_/CLK to _26136_/D, 204.4 ps to the boundary (444 ps), 75.0 ps from it (667 ps)

Both directions stay inside the split of 60% of the cycle on the top's side
and 40% on the slice's. The worst path into a slice ends at the enable of
its input clock gate.

The link lines were later printed in every mode that the check times, with
the budgets taken from the mode's ``clk_core`` period (commit ``6d4ee53``).
``make check-flat-timing`` (2 sessions at a time) on the same final
netlists and parasitics passed again, 40 of 40 with the same figures. The
link lines in capture, bist and tap mode are those of func mode, at SS and
at FF, because the three modes define ``clk_core`` at 1,111 ps and their
case analysis leaves the link paths as they are. The TAP mode times the
core clock too, since its constraints model TAP access while the core runs,
so no mode leaves the link untimed. Shift mode times the same paths at its
10 ns period. The worst link paths in each mode are given in the following
table (slack in ps, SS and FF).

.. list-table::
   :header-rows: 1

   * - Mode
     - Budget, top and slice (ps)
     - Top to slice
     - Slice to top
   * - func, capture, bist, tap
     - 667 and 444
     - +391.6 and +716.9
     - +488.2 and +757.1
   * - shift
     - 6,000 and 4,000
     - +9,280.6 and +9,605.9
     - +9,377.2 and +9,646.1

In shift mode the slice-to-top path ends at the D pin of the scan flop
``_26136_``, which takes its SI input there. The path is timed because the
kit's setup check on D does not depend on the scan enable, so the line in
that mode is a figure only.

6. Not Run
==========

- The seed-7 draw of mutants at the top.
- ATPG; no fault coverage is measured.
