.. =============================================================================
.. 027_noc_column_clocks.rst  NoC column clocks against the flat mean
.. =============================================================================

=================================
Run 027: NoC Column Clocks
=================================

1. Cause
========

In run 026 the flat port clock check read the input registers of NoC
column 5 38.0 ps after the flat mean clock arrival at SS, against the
project's 30 ps::

    FAIL  port_clock/noc/SS          522 registers, clk_core 464.5 to 509.1 ps (spread 44.7 ps, mean 471.1 ps), worst +38.0 ps at u_stage.g_column[5].input_data[6]_reg, limit 30 ps

The top's gated clock tree puts the east half of the staging columns below
a chain of the tree builder's delay buffers. Two leaves of that chain clock
the gates of columns 4 to 7, and column 5's gate is the far sink of a BUFx8
leaf placed between columns 6 and 7. The flat mean is mostly the slices'
registers. Measured in the fix stage against the latest slice pin plus the
slice's own mean insertion delay from its views (466.1 ps), the column
registers came as follows::

    eco: u_stage.g_column\[5\].u_clock_gate.u_icg, 64 NoC registers 31.9 ps after the slice registers
    eco: u_stage.g_column\[7\].u_clock_gate.u_icg, 64 NoC registers 29.0 ps after the slice registers
    eco: u_stage.g_column\[4\].u_clock_gate.u_icg, 64 NoC registers 26.9 ps after the slice registers
    eco: u_stage.g_column\[6\].u_clock_gate.u_icg, 64 NoC registers 26.7 ps after the slice registers

2. Fix
======

Above a column gate whose registers come more than 20 ps after the slice
registers at SS, the branch below the nearest chain buffer (a buffer that
is the only load of its input net) takes that buffer's input net (commit
``e29daee``). The two leaves of columns 4 to 7 move up one buffer, about 27
ps at SS::

    eco: clkbuf_leaf_7_clk_core clocked from delaynet_7_clk_core instead of delaynet_8_clk_core
    eco: clkbuf_leaf_6_clk_core clocked from delaynet_7_clk_core instead of delaynet_8_clk_core

On a copy of the run 026 build with the fixes and hold stage run again,
the NoC registers then passed (+15.6 ps at SS), but the L2 fill holding
registers of slice 2 read +29.9 ps, and +30.1 ps with the ECO maxnum
netlists, which failed the check by 0.1 ps. The fix stage gives a slice
whose clock pin comes early one BUFx12f for every 13 ps of the difference
to the latest slice pin, the delay of one such buffer in run 015. Slices 1
and 2, 44.0 and 39.8 ps early, took three buffers each and came 7.3 and
10.1 ps after slice 3, about 17 ps a buffer. The rule now counts 17 ps a
buffer (commit ``6933b85``), and slices 1 and 2 take two each::

    eco: u_slice1 clock at 164.8 ps, 44.0 ps before the latest, 2 buffers
    eco: u_slice2 clock at 169.0 ps, 39.8 ps before the latest, 2 buffers

3. Layout
=========

The run continues the build of run 026 with the scan input fix. In a clone
of commit ``6933b85`` whose ``build`` link points at a copy of that build,
``make top-gds THREADS=8`` ran the top's fix, hold and GDS stages again,
since only the fix script's content had changed, and ``make
maxnum-top-gds`` the ECO top's database and GDS. The slices and their
views are those of run 026. The hold stage moved seven cells of the NoC
input path into ``_28095_`` (-32.6 ps after the fixes) to SLVT and gave 21
hold buffers::

    hold: u_stage.g_column\[6\].u_sram.test_point\[61\]_reg/SI -18.9 ps at FF against 3.0 ps, 3 buffers
    hold: 21 hold buffers
    hold: wns 10.8 ps, tns 0.0 ps
    hold: hold wns 1.3 ps

The two top levels were signed off with ``signoff run --record``, two runs
side by side at ``-j 6``, which renewed their rows of ``runs/signoff.csv``.
``make own-checks`` and ``make own-checks-maxnum`` then ran side by side.
The build with three buffers per slice is the first trial of section 2.
Both of its top levels gave ``SIGNOFF PASS`` (setup +7.9 ps, hold +1.2
ps at FF), and its own checks were stopped in the stuck-at step once its
port clock miss was known.

4. Results
==========

Sign-off gave::

    SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rce_maxnum: 30 passed; not applicable: antenna, rebuilt, faults, record

and the flat port clock check passes for every port group at both
corners, the NoC registers at +22.7 ps and the L2 registers at +27.0 ps
(slice 3) at SS::

    PASS  port_clock/noc/SS          522 registers, clk_core 464.7 to 486.5 ps (spread 21.8 ps, mean 463.8 ps), worst +22.7 ps at u_stage.g_column[2].input_data[27]_reg, limit 30 ps
    PASS  port_clock/l2_3/SS         898 registers, clk_core 454.9 to 490.8 ps (spread 35.9 ps, mean 463.8 ps), worst +27.0 ps at u_slice3/u_l2port.g_hold[1].stored_data[21]_reg, limit 30 ps
    PASS  port_clock/l2_2/SS         898 registers, clk_core 449.3 to 485.2 ps (spread 35.9 ps, mean 463.8 ps), worst +21.4 ps at u_slice2/u_l2port.g_hold[1].stored_data[21]_reg, limit 30 ps

With the ECO maxnum netlists the same check reads +22.5 ps at the NoC
registers, +27.1 ps at slice 3 and +21.5 ps at slice 2. Every other own
check passed at both, flat timing with setup +5.1 ps at SS and hold +7.5
ps at SS and +1.3 ps at FF in tap mode::

    PASS  hold/tap/FF                wns +1.3 ps, tns +0.0 ps, 0 endpoints violated

Stuck-at test coverage in capture is 97.27% at the slice and 95.87% at the
top (97.28% at the ECO slice), and both runs ended::

    failed own checks: none

The following table gives the figures of the top in run 026 and run 027.
The slices are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 026
     - Run 027
   * - top setup at SS, hold at FF
     - +5.0 ps, +4.7 ps
     - +7.9 ps, +1.3 ps (shift, capture and tap; +5.9 ps in func)
   * - top clock pin slew at TT, port skew
     - 56.1 ps, 24.3 ps at FF
     - 56.1 ps, 22.9 ps
   * - top cells placed, hold buffers
     - 34,981, 7,873
     - 34,989, 7,862
   * - top IR, power
     - 1.69%, 294.2 mW
     - 1.69%, 294.2 mW
   * - flat setup at SS, hold at SS and FF
     - +5.1 ps, +3.7 ps, +0.3 ps
     - +5.1 ps, +7.5 ps, +1.3 ps
   * - port clock, flat, NoC and L2 at SS
     - +38.0 ps (missed), +29.8 ps
     - +22.7 ps, +27.0 ps
   * - stuck-at coverage, slice and top
     - 97.27%, 95.87%
     - 97.27%, 95.87%

5. Not run
==========

No single uninterrupted ``make signoff`` covers the final design: the
slices are those of run 026's clean build, and the top's fix and hold
stages ran twice more on a copy of it. The ``--release`` runs, ``make
handoff-only`` and transition coverage were not run. The top's hold margin
at FF is 1.3 ps at sign-off and in flat timing, at a test point register
of staging column 3 from ``u_dist.g_entry[6].entry_slot[1]_reg`` in the test
modes. The hold stage also ended there at +1.3 ps, under its own 3 ps
margin, after one buffer, and the cause was not traced.
