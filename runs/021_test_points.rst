.. =============================================================================
.. 021_test_points.rst      First build of the top with macro test points
.. =============================================================================

=============================
Run 021: Top Test Points
=============================

1. Change
=========

Run 019 left the top at 72.57% stuck-at test coverage, because one capture
cycle cannot see through a macro. Each of the nine top wrappers now holds a
test point register (rce Specification, section 7.4): 64 scan flops at each
staging macro (``rce_stage_sram``, a module of the top's own) and 256 at
the queue macro. The slice's wrapper and its databases are unchanged, so the
slice stages of release 1.2 were reused as they stand (their stage keys
matched) and the top was built again from synthesis. The build ran at 8
threads on commits ``1903e52`` to ``03938b6`` in the project's checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 018)
     - Run 021
   * - top cells at synthesis
     - 17,920
     - 20,678
   * - top scan flops, non-scan flops
     - 4,487, 118
     - 5,255, 118
   * - top chain lengths
     - 6,116 to 6,118
     - 6,212 to 6,214 (0.03%)
   * - clock tree: setup, hold, hold buffers added
     - +21.4 ps, +4.9 ps, 5,004
     - +52.9 ps, +7.2 ps, 4,395
   * - global route: setup, hold, overflow
     - +29.6 ps, -12.8 ps, 0
     - +13.5 ps, -7.3 ps, 0
   * - detailed route: setup, hold
     - -30.4 ps, -18.0 ps
     - +9.1 ps, -4.7 ps
   * - post-route repair: setup, hold
     - -101.8 ps, -17.5 ps
     - -36.2 ps (``scan_out[3]``), -2.0 ps

Stage times were 10 s (synthesis), 11 s, 130 s, 29 s, 28 s and 14 s
(floorplan to scan), 681 s (clock tree), 700 s (global route), 1,041 s
(detailed route), 1,152 s (post-route) and 547 s (fixes).

2. Fixes by rule
================

The named fixes of release 1.2 named instances of the run 014 database and
stopped on the first name that the new synthesis had changed. They were
replaced by rules in ``flow/rce/eco.tcl`` that find their cells by query,
and the top's hold repair moved into a stage of its own after them
(``flow/rce/hold.tcl``). Six rounds were run on the post-route database, and
the build holds round 6.

Round 1 (scan outputs and hold) moved 15 scan output buffers that the
legalizer had left under slice 0 into the strip and buffered 3 endpoints.
Sign-off then passed slack (105 of 105) and crossings (17 of 17, with the
queue's test point under the qualified entry), and failed signal slew:

::

    fail slew/func/SS: 5 pins over; worst _17588_/A 0.3421 ns (at most 0.32)

The project's checks on the same netlist failed flat hold at FF and the port
register clocks:

::

    FAIL  hold/func/FF     wns -9.4 ps, 4 endpoints violated
          -9.4 ps  u_slice1/u_l2port.lnk_retire_tag[0]_reg/QN -> u_dist.retire_tag[3]_reg/D
          -4.1 ps  noc_valid -> _28097_/D
    FAIL  port_clock/l2_2/SS   clk_core 408.1 to 440.2 ps, mean 451.2 ps, worst -43.1 ps
    FAIL  port_clock/noc/SS    clk_core 474.7 to 532.3 ps, mean 451.2 ps, worst +81.1 ps at u_stage.input_last_reg

Round 2 added the slew rule (a driver one size up on every net over 0.29 ns
at SS), hold margins by the launch point (8 ps from an input port, 15 ps
from a slice), three BUFx12f in front of the clock pin buffers of slices 1
and 2 (41.4 and 43.7 ps early), and clocked the eight NoC column gates and
``input_last_reg`` one level up. The column gates' registers launch the
staging macros' write data, and moving them broke hold at the macro pins by
up to 24.8 ps on whole columns, which would have taken three buffers on
each of some 500 bits. The round was stopped, and round 3 keeps only the
move of ``input_last_reg``. It changed 54 cells: 15 moved, 6 clock buffers,
8 hold buffers and 24 drivers resized. Its sign-off (section 5) failed the
clock pin slew at 17 sinks, up to 81.3 ps at TT.

Rounds 4 and 5 and two trials on a copy of the database sought a fix for
the clock pin slew (section 6). A BUFx4f in front of the slow sinks delayed
the link gates and broke hold from the staging test points into the link
registers. A copy of the leaf buffer, driven from the same net and placed
at the sinks' centre, keeps the tree's depth and works, but the hold repair
of the same session then reads false misses of 25 to 31 ps at 334 NoC input
registers. The port delays count from the register clock pin that the
constraints chose as nearest the mean when they were read
(``u_dist.g_link[1].link_addr[30]_reg/CLK``), which sits behind link 1's
gate, whose leaf was copied, and the new net has no parasitics yet.

Round 5 therefore copies the leaf buffers in the fixes (7 copies for 28
sinks) and leaves hold to the new stage, which reads the routed fixes, the
extracted wiring and the constraints anew. It buffered 19 endpoints with 32
BUFx2. Its sign-off passed the clock pin slew and failed the port skew in
capture and tap mode at SS, 57.1 ps at the NoC register ``_28093_`` against
55.6 ps (8 of 522 registers over). Round 6 adds one rule: the NoC port
registers on register tree leaves (``input_last_reg`` and nine beat, slot
and ready registers) take their clock from the net above their leaf. The
hold stage then buffered 19 endpoints (hold +3.2 ps at FF in the flow's
constraints, setup +33.8 ps).

3. Stuck-at coverage
====================

``make check-stuck-at`` on the round 1 netlist failed with 181 model
mismatches, faults that z3 found a pattern for and the simulator did not
detect. All sat on the pins of the new read data muxes, where the case-held
``test_mode`` masks the macro's X in the good frame and the fault removes the
mask. The query took the X flags of the good frame for the faulty one, so
the faulty frame saw a 0 where it held an X. ``scripts/stuck_at.py`` now
traces X through the fault's cone on its own. The bad case is unchanged (43%,
13 and 44 in its classes), and the slice's figures equal run 019's.

.. list-table::
   :header-rows: 1

   * - Figure
     - rce_slice (run 019)
     - rce, run 019
     - rce, run 021
   * - faults, without the clock network
     - 357,318
     - 179,448
     - 197,352
   * - untestable in capture, macro or non-scan X
     - 9,616
     - 48,939
     - 4,370
   * - untestable in capture, case analysis
     - 8
     - 58
     - 3,892
   * - aborted, mismatches
     - 0, 0
     - 0, 0
     - 0, 0
   * - test coverage
     - 97.30%
     - 72.57%
     - 95.80%

The new case-analysis class holds the macro side of the read data muxes
and the test point gates' enables, which ``test_mode`` holds in capture. The
top took 118 s at 4 jobs and the slice 477 s. On the round 3 netlist the top
gives the same 95.80% (205 s).

The transition figure of run 022 (``make check-transition``, launch on
capture, no bar) gives 70.61% test coverage on the round 3 top netlist
(1,093 s at 4 jobs, 6,889 faults left without a query at the solver's
budget and counted as not detected), against 47.78% on release 1.2's.

4. Hold buffers
===============

The top holds 7,019 hold buffers (``hold<N>``, counted in ``final.v``)
against 7,807 in release 1.2, with 8 more from the fixes. Each was traced
through the cells that follow it to the first register, macro or slice pin.

.. list-table::
   :header-rows: 1

   * - First register or macro pin
     - Run 018
     - Run 021
   * - staging macros' write data
     - 2,552
     - 1,038
   * - test point registers (D)
     - 0
     - 873
   * - NoC input registers (D)
     - 2,000
     - 2,222
   * - scan inputs (SI)
     - 946
     - 1,138
   * - ``u_addrgen`` registers (D)
     - 1,223
     - 909
   * - other registers, macro and slice pins
     - 1,086
     - 839

The staging write data nets reach the macro and its test point register,
so their buffers now end at either. Together they fell by 641.

5. Sign-off
===========

Round 3 was signed off first, at 6 and 5 jobs for the two top levels side
by side, with ``--record``, since the cell count, area and slack moved by
more than the record check's 2%. The slice's sign-off report was first
copied from release 1.2's build, because the slice is unchanged.

::

    FAIL  clocks   50 of 55 items passed
          fail slew/func/TT: 81.329 ps (at most 60), _28200_/CLK; 17 of 4613 pins over
    FAIL  levels   0 of 1 items passed
          fail rce_slice: build/signoff/rce_slice/report.json says PASS, but changed since:
          rtl/rce_sram_1rw_64x256.sv, rtl/rce_descq.sv, rtl/rce_stage.sv, rtl/rce.sv

The slice's bench runs in the top's testbench and reads the top's RTL, so
the levels check asks for the slice's sign-off to be run again after the
top's RTL changed. It was (``SIGNOFF PASS rce_slice: 29 passed`` and
``SIGNOFF PASS rce_slice_maxnum: 30 passed``, the slice's figures as in
release 1.2). A clean ``make signoff`` runs it in the same build.

Round 6 was signed off with ``--record`` at both top levels. At the top, 28
checks passed, and the clocks check failed on one item only, the pending row
of the clock pin slew, under which nothing failed any more. With the row
removed, ``signoff run --only clocks`` passed 55 of 55 items (1,692 s). The
ECO top's run passed 29 checks and failed clocks on the same row, and its
clocks check was not run again.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - Release 1.2 (run 018)
     - Round 3
     - Round 6
   * - setup at SS
     - +10.3 ps
     - +32.8 ps
     - +32.0 ps (``scan_in[4]`` to slice 0)
   * - hold at FF, every mode
     - +3.0 ps
     - +5.6 ps
     - +3.2 ps (a NoC register into ``input_row[1]``'s scan input)
   * - signal slew at SS
     - 0.3199 ns
     - 0.2913 ns
     - 0.2914 ns (limit 0.32)
   * - clock pin slew at TT
     - 45.3 ps
     - 81.3 ps (fail)
     - 48.3 ps (limit 60)
   * - port skew, ``clk_core``
     - 28.5 ps at FF
     - 45.6 ps at SS
     - 20.9 ps at FF (limit 55.6)
   * - port clock, flat (own check)
     - -27.6 ps, +27.1 ps
     - NoC +64.5 ps at SS (fail)
     - NoC +25.5 ps at SS, +31.9 ps at FF (fail by 1.9 ps)
   * - IR drop VDD, VSS
     - 1.70%, 1.64%
     - 1.69%, 1.64%
     - 1.69%, 1.64%
   * - power (workload, TT)
     - 293.3 mW
     - 294.0 mW
     - 294.0 mW (estimate)
   * - logic cells, placed cells
     - 17,910, 31,561
     - 20,655, 34,066
     - 20,655, 34,084
   * - hold buffers
     - 7,807
     - 7,019 and 8
     - 7,019 and 19
   * - mutants, line coverage
     - 30 and 20, 99.8%
     - 30 and 20, 99.8%
     - 30 and 20, 99.8%

Every margin of release 1.2 is held or bettered but three. The clock pin
slew is 3.0 ps worse and 11.7 ps inside its limit. The flat port clock check
misses at the NoC register ``_28092_`` by 1.9 ps at FF. Flat timing misses
setup at SS from ``scan_in[4]`` into slice 0's first scan register by
8.8 ps in func and 12.1 ps in capture, which sign-off, timing the slice by
its view, reads as +32.0 ps; release 1.2 met it with a stronger input
buffer, which the rules do not give yet. Both misses stand in
``signoff/pending``. The column registers of the NoC port sit 100 ps below
their gates, and ``_28092_`` and its neighbours already take their clock one
level up the register tree.

6. Trials on the clock pin slew
===============================

Three more attempts on the clock pin slew were made on the round 3 rules,
and none was kept. The build and the figures above are round 3's.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - round 4, built
     - one more slice clock buffer for all four slices (mean 13 ps later),
       the nine NoC registers on register tree leaves clocked one level up,
       a BUFx4f at the centre of each leaf's sinks over 60 ps at SS
     - 432 cells; hold at FF -19.9 ps after the reroute, from the staging
       test points into link 3's data registers, whose gate now sits behind
       a buffer
   * - 5, on a copy
     - the BUFx4f rule with 25 ps of hold margin behind the new buffers
     - 1,002 registers behind new buffers, 1,471 hold buffers, stopped
   * - 6 and 7, on a copy
     - a copy of the leaf buffer, driven from the same net and placed at
       the sinks' centre, which keeps the tree's depth
     - 7 copies for 28 sinks; the session then read hold misses of 25 to
       31 ps at 334 NoC input registers, stopped

The copy of trials 6 and 7 is the fix to pursue. Its false hold misses come
from the port delays, which count from the register clock pin that the
constraints chose as nearest the mean when they were read
(``u_dist.g_link[1].link_addr[30]_reg/CLK``). That pin sits behind link 1's
clock gate, the worst slow sink (127.5 ps at SS), so copying the gate's
leaf moves every port delay within the session, where the new net has no
parasitics yet. The hold repair after such a copy needs the constraints read
again on the routed result, that is a stage of its own after the fixes.

7. Not done
===========

The release build of this design was not run, so release 1.3 is open. On
round 6, ``make own-checks`` ran on the base netlists: four-state, scan
shift (57,854 cycles at the top), the shift exception, both floorplan
checks, SLVT share, chain balance, utilization and IR sum passed, stuck-at
gave 95.80% at the top, and flat timing and port clock failed as above. The
ECO top's sign-off of round 6 passed 29 checks and failed clocks on the same
stale pending row; its clocks check was not run again, and ``make
own-checks-maxnum`` was not run. The record check was not judged on round 6,
since both runs renewed the records.
