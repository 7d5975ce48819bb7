.. =============================================================================
.. 023_release_1_3.rst      Release 1.3 build, stopped at the top's fixes
.. =============================================================================

==========================
Run 023: Release 1.3 Build
==========================

1. Fixes before the build
=========================

Run 021 left two of the project's own checks failing on its round 6 top.
Both were answered by rules in ``flow/rce/eco.tcl``, which were tried as
round 7 on the post-route database of run 021 at 8 threads, in the
project's checkout, before the release build.

Flat setup in capture from ``scan_in[4]`` into slice 0's first scan register
missed by 12.1 ps at SS. The path runs from the port's BUFx2 over 15.2 fF of
wire into four hold buffers inside the slice, whose first stage took 103.9
ps behind the 108 ps edge::

    1   18.8  161.2   80.5 1146.6 ^ scan_in[4] (in)
    1   15.2  108.1   65.4 1212.0 ^ input1620/Y (BUFx2_ASAP7_75t_L)
    1    2.8   30.2  103.9 1315.9 ^ u_slice0/hold7825/Y (BUFx2_ASAP7_75t_R)
                                 -12.1   slack (VIOLATED)

Sign-off times the slice by its view and does not see the slice's hold
buffers behind the pin. The new rule makes every scan input buffer that
drives a slice pin a BUFx4f (all eight), as release 1.2's named fix did for
one of them.

The port clock check read the NoC register ``_28092_`` 31.9 ps after the
flat mean at FF. Round 6 had moved the ten NoC registers outside the
columns from their leaves onto the level net above, and there they hung on
``clkbuf_3_7_0_clk_core_regs`` beside nine leaf buffers (19 loads, 27.8 fF,
42.3 ps from its input to ``_28092_`` at FF). They now take their clock from
a copy of that level buffer, driven from the same net and placed at their
centre, which keeps the depth of the tree on a light, short net. The rule
uses the same procedure as the copies of slow leaf buffers.

The fixes changed 61 cells: 15 scan output buffers moved, 8 scan input
buffers resized, 6 slice clock buffers, 8 clock buffer copies (1 for the
NoC registers, 7 for slow leaves) and 24 drivers resized for slew. The hold
stage then buffered 24 endpoints (round 6: 19). The figures of round 7
below are from ``signoff run --only parasitics,slack,electrical,clocks``
and from the project's port clock check and flat timing in func and capture
mode, each on the development build.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - Round 6 (run 021)
     - Round 7
   * - setup at SS
     - +32.0 ps
     - +22.1 ps (``noc_valid`` to ``_28095_``)
   * - hold at FF
     - +3.2 ps
     - +3.7 ps
   * - signal slew at SS
     - 0.2914 ns
     - 0.3148 ns (limit 0.32)
   * - clock pin slew at TT
     - 48.3 ps
     - 49.5 ps (limit 60)
   * - port skew, ``clk_core``
     - 20.9 ps at FF
     - 17.7 ps at FF (limit 55.6)
   * - port clock, flat, NoC
     - +25.5 ps at SS, +31.9 ps at FF (fail)
     - +14.6 ps at SS, +24.6 ps at FF (``input_last_reg``)
   * - port clock, flat, L2
     - -21.2 ps at SS
     - -21.1 ps at SS
   * - flat setup at SS, func and capture
     - -8.8 ps, -12.1 ps (fail)
     - +0.2 ps, +0.2 ps (a lane register inside the slice)
   * - flat hold at FF
     - +3.2 ps
     - +3.7 ps

The NoC registers now take their clock earlier, so the NoC input paths
into them lost about 10 ps of setup, and the worst setup path is now one of
them. The signal slew moved with the reroute of the fixes. Setup, hold,
signal slew, port skew and both port clock margins are better than release
1.2's (+10.3 ps, +3.0 ps, 0.3199 ns, 28.5 ps, 2.4 ps and 2.9 ps). The clock
pin slew is 4.2 ps worse than release 1.2's 45.3 ps and 10.5 ps inside its
limit, at a distributor entry register
(``u_dist.g_entry[6].entry_slot[2]_reg``). Its cause was not traced.

2. Release build
================

The release build ran in a clean clone of commit ``376ea25``, placed where
sign-off's lock check applies, with ``build`` linked to an empty folder:
one ``make signoff`` at 8 threads (``SIGNOFF_JOBS`` 6). It started at
20:37:52 and ended at 23:24:14 (UTC) with exit status 2, since the top's
fix stage stopped with DRT-1231 (section 3). Nothing was committed into
the clone while it ran.

Beside it, and on the same machine, ran a build of release 1.2's slice
levels from commit ``6702bff`` (8 threads, held to four cores) for the
comparison below, and the transition check of section 5. The machine was
oversubscribed while the top was routed (load 20 to 24 on 15 cores), so
the top's detailed route took 2,034 s against 976 s in run 018.

The events were:

.. list-table::
   :header-rows: 1

   * - Time
     - Event
   * - 21:36:15
     - slice views written
   * - 22:01:12
     - ECO slice views written
   * - 22:05:24
     - ``SIGNOFF PASS rce_slice: 29 passed``
   * - 22:38:14
     - ``--release`` at the slice: ``SIGNOFF PASS rce_slice: 29 passed``
   * - 22:46:14
     - ``SIGNOFF PASS rce_slice_maxnum: 30 passed``
   * - 23:01:42
     - top post-route database written
   * - 23:05:06
     - top fix stage stopped with DRT-1231
   * - 23:20:50
     - ``--release`` at the ECO slice: ``SIGNOFF PASS rce_slice_maxnum: 30 passed``
   * - 23:24:14
     - own checks ended; the top levels were neither finished nor signed off

The lock check and the record check passed at both slice levels. The own
checks passed where they needed no top netlist: the scan shift of the
slice (13,724 cycles, every macro enable held), both floorplan checks,
chain balance and the slice's stuck-at coverage (97.30%, and 97.31% on the
ECO slice, with no fault aborted). Every check that reads the top's final
netlist or its sign-off report failed, as it must, on the missing input.

The slice's synthesized, scan and final netlists, its final DEF and its
views (LEF, Liberty at SS, TT and FF, and the clock arrival files) are
byte-equal to those of the release 1.2 build from ``6702bff``, and so are
the ECO slice's synthesized and final netlists, final DEF and views. The
SPEF files differ only in their ``*DATE`` line. The slice figures of sign-off
are therefore those of release 1.2: setup +0.15 ps and hold +5.1 ps at FF
at the slice, +1.12 ps and +5.08 ps at the ECO slice.

The top's fixes found 67 cells to change here, against 61 in the
development build of section 1: 8 slice clock buffers instead of 6 and 30
slew resizes instead of 24. The release build's post-route top therefore
differs from the development build's. The development build's top stages
had been made over several rounds, and the cause was not traced.

3. DRT-1231 at the top's fixes
==============================

The incremental detailed route of the fixes stopped 16 s into its first
iteration::

    [INFO DRT-0195] Start 0th optimization iteration.
    [ERROR DRT-1231] Pin u_dist.g_entry\[0\].entry_address\[7\]_reg/SE does not have access point
    Error: eco.tcl, 180 DRT-1231

The register is not a fix, was not moved, and no fix lies within 6 um of
it in its own row or the rows beside it. Its scan enable net
(``net3899``, 75 pins) kept its wire, and its pin had a preferred access
point in the database before the route. Pin access itself reported no
pin without an access point. On a copy of the database
as it stood before the route, destroying that net's wire let the same
detailed route pass the point where it had stopped.

The top's detailed route now does this by rule (``flow/rce/droute.tcl``,
sourced by the fix and hold stages of the top alone): when detailed_route
stops with DRT-1231, the net of every pin that the message names is routed
again from its guides and the route starts over, at most ten times. The
slice's stages and ``flow/eco.tcl`` are unchanged, so no input of the
slice's stages changed.

4. Trial on copies of the release databases
===========================================

The top's fix, hold and GDS stages, the ECO top's database and the
sign-off of both top levels ran again in the project's checkout at 8
threads (``SIGNOFF_JOBS`` 6), on copies of the release build's databases
and with commit ``4676628``. The slice levels' sign-off reports of the
release build stood in for their own runs.

The fix stage found the same 67 cells. Its detailed route stopped once
more with DRT-1231 on the same pin, routed ``net3899`` again and then
finished with no violation in 683 s. At the hold stage the flow's own
timing read -1.3 ps of setup at SS on the NoC input path from ``noc_valid``
into ``_28095_``, a NoC register that takes its clock 87 ps before the
mean from its copied level buffer::

    500.0 1023.1 ^ input external delay
     39.3 1140.1 ^ input1574/Y (BUFx2_ASAP7_75t_L)
     68.4 1346.5 v _26526_/Y (OR3x1_ASAP7_75t_L)
     53.6 1401.9 v _26530_/Y (OR3x1_ASAP7_75t_L)
          1492.4   data arrival time
    436.4 1547.4   clock network delay (propagated)
            -1.3   slack (VIOLATED)

The hold stage therefore first sizes up the two logic cells with the
longest delay on every setup path under its margin (both OR3x1 to OR3x2
here), and then buffered 11 hold endpoints. It ended at +5.9 ps of setup
and +3.0 ps of hold in the flow's timing. Sign-off then gave::

    SIGNOFF FAIL rce (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL rce_maxnum (not signed off): 29 passed; failed: clocks, record; not applicable: antenna, rebuilt, faults

    fail slew/func/TT: 113.43 ps (at most 60), _28200_/CLK; 5 of 4613 pins over
    fail setup_slack_ns: 0.000908, recorded as 0.031961 (within 0.0222)

Every other check passed at both levels, slack included (105 of 105),
and the ECO top's frozen check passed 26 of 26 items. The clock pin slew
comes from the slow-leaf rule: the 12 slow sinks of
``clkbuf_leaf_52_clk_core_regs`` lie between x = 192 um and x = 322 um,
and their one copy at the centre (x = 223 um) reaches ``_28200_`` 100 um
away at 120 ps at SS. The record check fails because the worst setup moved
from the +32.0 ps recorded in run 021 to +0.9 ps, more than the check's
22.2 ps.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - Release 1.2 (run 018)
     - Run 023, trial
   * - setup at SS
     - +10.3 ps
     - +0.9 ps (``noc_valid`` to ``_28095_``)
   * - hold at FF
     - +3.0 ps
     - +3.0 ps
   * - signal slew at SS
     - 0.3199 ns
     - 0.3076 ns (limit 0.32)
   * - clock pin slew at TT
     - 45.3 ps
     - 113.4 ps (fail, limit 60)
   * - port skew, ``clk_core``
     - 28.5 ps at FF
     - 22.1 ps at FF (limit 55.6)
   * - IR drop, VDD and VSS
     - 1.70%, 1.64%
     - 1.69%, 1.64%
   * - power (TT, workload)
     - 293.3 mW
     - 294.0 mW
   * - placed cells
     - 31,561
     - 33,871
   * - hold buffers
     - 7,807
     - 6,845 (11 from the hold stage)
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - lines and branches
     - 99.8%, 99.8%
     - 99.8%, 99.8%

``make own-checks`` on the trial's netlists and sign-off reports ended
with ``failed own checks: none``. Its figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the trial
   * - four-state
     - pass, 25 signals over 72 ``clk_core`` edges
   * - scan shift
     - pass, 13,724 and 57,854 shift cycles, every macro enable held
   * - flat timing
     - pass, setup +0.2 ps at SS (func, capture, bist and tap), hold
       +3.0 ps at FF; link into a slice 251.3 of 667 ps and 71.8 of 444
       ps, link out 170.2 of 444 ps and 358.2 of 667 ps (func, SS)
   * - port clock
     - pass, worst -28.3 ps at SS (slice 3's L2 port registers) and
       -16.3 ps at FF, limit 30 ps
   * - SLVT share
     - 1.85% in all (slice 2.09%, top 0.36%)
   * - chain balance
     - slice 0.00% (1,389), top 0.03% (6,212 to 6,214)
   * - utilization
     - slice 61.4%, top cells 19.7% of the core outside the macros
   * - IR sum
     - 1.687% + 0.425% = 2.112%, 2.640% at 1.25 times
   * - shift exception
     - 887 of 887 macro data pins, 17 of 17 enables held
   * - floorplan
     - every item passes at both levels
   * - stuck-at
     - slice 97.30%, top 95.78%

The port clock margin of 1.7 ps at slice 3's L2 port registers is the
thinnest figure of the trial beside setup.

The grouped copies and the wider setup margin of the hold stage (commit
``327f7a2``) were then tried the same way, on a second copy of the release
build's post-route database, through the fix and hold stages only. The fix
stage made 11 clock buffer copies instead of 6 (the 12 sinks of section
4 in three groups, and the three link clock gates each alone), routed after
the same single DRT-1231 retry and ended in 901 s. The hold stage sized
the same two OR3x1 cells and added 24 hold buffers, and the flow's timing
then read +7.0 ps of setup at SS and +3.1 ps of hold. A short timing script
on that database read the worst clock pin slew at SS as 57.3 ps
(``u_dist.engine_slot[2]_reg/CLK``), with no pin over 60 ps.

``signoff run --only parasitics,slack,clocks,electrical`` on that database
then read::

    fail setup/func/SS: -0.001328 ns (at least 0), noc_valid to _28095_/D; 1 of 12332 endpoints miss, by 0.001328 ns in all

Electrical passed 31 of 31 items, and clocks 55 of 55: the worst clock
pin slew is 50.7 ps at TT (``u_dist.engine_slot[2]_reg/CLK``) and the port
skew 25.1 ps, so the grouped copies answer the clock pin slew. The copies now clock each of the three link
gates separately, and one of their registers
(``u_dist.g_link[3].link_data[138]_reg``) is the reference pin of the NoC
input delays at sign-off. Its clock arrives later through its copy, 531.9
ps at SS, so every NoC input path lost setup, while the flow's constraints,
which count from the mean of the port registers, read +7.0 ps. The margin
of the hold stage's setup rule, or the copies of the link gates, must
change before the next release build.

5. Transition coverage
======================

``make check-transition`` (launch on capture, two ``clk_core`` pulses, 4
jobs, no bar) ran on copies of the release build's slice netlist, with a
solver budget of 3,600 s instead of 900 s, and of the trial's top netlist
of section 4. Both ran beside the builds, at a lower priority.

.. list-table::
   :header-rows: 1

   * - Figure
     - rce_slice
     - rce
   * - test coverage
     - 92.68% (run 022, budget 900 s: 89.44%)
     - 70.60% (run 021 round 3: 70.61%)
   * - faults not resolved
     - 105 at the solver's time limit, none left without a query
     - 8,127 left without a query, 3 at the solver's time limit
   * - detected of the faults not untestable
     - 99.97%
     - 94.44%
   * - run time
     - 3,771 s
     - 1,077 s

Faults not resolved count as not detected, so the top's figure is a lower
bound. At the top, the held inputs, the unstrobed outputs and the held
``clk_reg`` explain most of the gap to the stuck-at figure, as in run 022.

6. Not run
==========

Release 1.3 was not made. Neither top level of the release build was
finished, so ``--release`` did not run at the top levels and ``make
handoff-only`` did not run. ``make own-checks-maxnum`` on the first trial
ended with ``failed own checks: none`` (stuck-at 97.31% and 95.78%). The
seed-7 mutant draw and the comparison of the ``.odb`` and GDS files were not run on the
trial. The record of run 021 still holds the top's figures in
``runs/signoff.csv``, so the next release build needs a development build of
commit ``327f7a2`` whose sign-off renews them with ``--record`` first.
