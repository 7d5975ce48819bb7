.. =============================================================================
.. 024_release_1_3.rst      Release 1.3 build and its trial
.. =============================================================================

====================
Run 024: Release 1.3
====================

1. Setup rule of the hold stage
===============================

On copies of the run 023 release databases with the grouped clock copies,
sign-off missed setup by 1.3 ps on the NoC input path from ``noc_valid``
into ``_28095_``, one of the NoC registers outside the columns, where the
hold stage's own timing had read +7.0 ps after it sized two OR3x1 cells up.
The path carries the port's input buffer, four hold buffers from the
post-route repair and six logic cells, all LVT. Sign-off's report (delay,
time), at func SS::

    0.5000    1.0319   input external delay
    0.0393    1.1489 ^ input1574/Y (BUFx2_ASAP7_75t_L)
    0.0632    1.3504 v _26526_/Y (OR3x2_ASAP7_75t_L)
    0.0541    1.4045 v _26530_/Y (OR3x2_ASAP7_75t_L)
              1.4940   data arrival time
              1.5490 ^ _28095_/CLK (SDFHx1_ASAP7_75t_L)
             -0.0013   slack (VIOLATED)

Sign-off times each mode and corner in a session of its own, and the hold
stage times SS and FF together. The two read 8.3 ps apart on this path, and
the cause of the difference was not traced further. The hold stage's setup
rule now keeps 25 ps: every endpoint under 25 ps at SS has the logic cells
of its worst path moved to their SLVT twins, which have the same footprint
and pins, so no cell moves and no net is routed again. Where every cell of
the path is SLVT already, the two slowest take the next size up. The rule
repeats until no endpoint is left under 25 ps or nothing is left to change
(commit ``86ebb1c``). Buffers are left alone, since most buffers on such
paths are hold buffers.

On the trial database of run 023 the rule moved six cells to SLVT in one
round, and the flow's setup read +50.7 ps instead of +7.0 ps.

2. Development build
====================

The top's fix, hold and GDS stages, the ECO top's database and the
sign-off of both top levels ran in the project's checkout at commit
``86ebb1c``, at 8 threads, on copies of the databases of the run 023
release build, whose stages up to the top's post-route repair have the
same inputs. Every earlier stage was up to date by its key. The fix stage
made the same 11 clock buffer copies as the run 023 trial and routed after
the same single DRT-1231 retry. The hold stage moved six cells to SLVT
(``INVx1``, two ``OR3x1``, ``OR2x2``, ``XNOR2x2`` and ``AND2x2``) and read
+42.2 ps of setup at SS, then buffered the same 20 hold endpoints with 24
buffers and ended at +3.1 ps of hold at FF.

Sign-off then gave::

    SIGNOFF FAIL rce (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL rce_maxnum (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults

    fail rce_slice: no run of its own has judged this GDS; see 'signoff help levels'
    fail power_mw: 87.299, recorded as 294.02 (within 5.88)

Both failures come from the copy: its build folder held no sign-off run of
the slice, so the levels check had no verdict for the slice's GDS and the
power counted the top's own 87.3 mW without the four slices. Every other
check passed at both levels, slack (105 of 105), clocks (55 of 55) and
electrical (31 of 31) included, and the record of the worst setup passed
with +33.9 ps against the +32.0 ps recorded in run 021. The worst setup
path is still the NoC input path, now::

    0.0350    1.2817 v _19075_/Y (INVx1_ASAP7_75t_SL)
    0.0562    1.3379 v _26526_/Y (OR3x1_ASAP7_75t_SL)
    0.0469    1.3849 v _26530_/Y (OR3x1_ASAP7_75t_SL)
              1.4589   data arrival time
              0.0339   slack (MET)

The own checks ran on the same database once the slice's sign-off report of
the release build of section 3 was copied in (the slice is byte-equal).
Flat hold at FF read +1.2 ps from ``noc_data[259]`` into
``u_stage.g_column[4].input_data[3]_reg``, against +3.0 ps in the first
trial of run 023, and the port clock check -29.1 ps at SS at slice 3's L2
port registers (limit 30 ps), against -28.3 ps. Column 4's NoC input
registers take their clock up to 10.6 ps later at SS than in that trial,
and the flat mean moved 0.8 ps later, both after the grouped clock copies
of commit ``327f7a2``. Which copy moved them was not traced.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - Run 023, first trial
     - Run 024, development build
   * - setup at SS
     - +0.9 ps
     - +33.9 ps
   * - hold at FF
     - +3.0 ps
     - +3.1 ps
   * - signal slew at SS
     - 0.3076 ns
     - 0.3018 ns
   * - clock pin slew at TT
     - 113.4 ps (fail)
     - 50.7 ps
   * - port skew, ``clk_core``
     - 22.1 ps at FF
     - 25.1 ps at FF
   * - flat hold at FF
     - +3.0 ps
     - +1.2 ps
   * - port clock, flat
     - -28.3 ps at SS
     - -29.1 ps at SS
   * - placed cells
     - 33,871
     - 33,889
   * - hold buffers
     - 6,845
     - 6,858 (24 from the hold stage)
   * - SLVT cells
     - 0.36%
     - 0.38%

The mutants of the top were drawn again with ``--seed 7`` on the RTL with
test points, at commit ``86ebb1c`` (``signoff run signoff/rce.toml --only
mutants --seed 7``, 3 jobs, 543 s)::

    all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    survivor 5 (all): rtl/rce_clock_gate.sv:12: u_slice0.u_in.g_entry[0].u_entry_gate.clk inverted at pin CLK of u_slice1.u_linebuf.g_row[3].u_row_gate.u_icg

The survivor is the one of run 020, an inverted clock into a line buffer
row's clock gate, which is equivalent in a zero-delay simulation.

3. Release build
================

The release build ran in a clean clone of commit ``86ebb1c``, placed where
sign-off's lock check applies, with ``build`` linked to an empty folder:
one ``make signoff`` at 8 threads (``SIGNOFF_JOBS`` 6), started at 02:46:12
(UTC). Nothing was committed into the clone while it ran. The development
build of section 2 and its sign-off ran beside it until 04:30, and from
then on at a lower priority. ``--release`` ran at each slice level once its
sign-off had passed, and at each top level once its GDS was written, each
with its own output folder.

.. list-table::
   :header-rows: 1

   * - Time
     - Event
   * - 04:06:29
     - slice views written
   * - 04:42:23
     - ECO slice views written
   * - 04:46:57
     - ``SIGNOFF PASS rce_slice: 29 passed``
   * - 05:19:12
     - ``SIGNOFF PASS rce_slice_maxnum: 30 passed``
   * - 05:29:42
     - ``--release`` at the slice: ``SIGNOFF PASS rce_slice: 29 passed``
   * - 05:52:50
     - top fix stage done (64 cells, no DRT-1231 retry)
   * - 05:59:36
     - ``--release`` at the ECO slice: ``SIGNOFF PASS rce_slice_maxnum: 30 passed``
   * - 06:04:13
     - top and ECO top GDS written
   * - 06:08
     - ``--release`` at the top stopped by the kernel's out-of-memory
       killer after its equivalence check, with five sign-off runs and
       the own checks on the machine
   * - 07:04:03
     - ``SIGNOFF FAIL rce: 29 passed; failed: record``
   * - 07:04:37
     - ``SIGNOFF FAIL rce_maxnum: 30 passed; failed: record``
   * - 08:07:47
     - own checks of both designs ended with ``failed own checks: none``;
       ``make signoff`` exit status 2

The slice's synthesized, scan and final netlists, its final DEF and its
views, and the ECO slice's netlists, DEF and views, are byte-equal to those
of run 023's release build, which equal release 1.2's. The slice figures of
sign-off are therefore those of release 1.2.

At the top every sign-off check passed but the record, at both levels::

    fail setup_slack_ns: 0.054602, recorded as 0.031961 (within 0.0222)
    SIGNOFF FAIL rce (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
    fail setup_slack_ns: 0.054602, recorded as 0.031473 (within 0.0222)
    SIGNOFF FAIL rce_maxnum (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The worst setup of the top, +54.6 ps from ``_28078_`` into
``u_dist.g_link[0].link_data[12]_reg``, lies 22.6 ps above the +32.0 ps
that run 021 recorded, and the check allows 22.2 ps (2% of the period). The
figure moved because the top's layout does not repeat from build to build.
The top's stages up to scan stitching gave byte-equal databases in run 023's
release build and in this one, from equal inputs and at 8 threads. The
clock tree stage's logs differ in one line::

    run 023:  [INFO DPL-0020] Mirrored 11799 instances
    run 024:  [INFO DPL-0020] Mirrored 11798 instances

and every later stage differs from there: global route read +1.3 ps and
+13.5 ps of setup, detailed route -8.6 ps and +9.1 ps. The fix stage then
changed 64 cells here (15 scan output buffers moved, 8 scan input buffers,
6 slice clock buffers, 11 clock buffer copies and 24 slew resizes) against
72 in the development build, and its route needed no retry. The hold stage
moved the same six cells of the NoC input path into ``_28095_`` to SLVT
(that path read +22.8 ps there) and added 21 hold buffers, and the flow's
timing read +54.6 ps of setup and +3.8 ps of hold.

To see whether this is the tool or the machine, the top's clock tree stage
ran twice at once from the release build's scan database, each at 8
threads in a folder of its own (07:17 to 07:37). The two logs again read
11,799 and 11,798 mirrored instances, and the two databases differ in one
cell's orientation and nothing else::

    u_stage.g_column\[0\].input_data\[51\]_reg SDFHx1_ASAP7_75t_L 108162 214650 R180
    u_stage.g_column\[0\].input_data\[51\]_reg SDFHx1_ASAP7_75t_L 108162 214650 MX

So ``optimize_mirroring`` at the end of the clock tree stage does not
repeat on this database, and one mirrored register is enough to move the
top's worst setup by 20 ps at the end of the flow. The same command ran
twice on the top's placement database gave equal results (1,613 cells
mirrored in both). Whether the later stages repeat from an equal clock
tree database was not tried.

The top's figures of the release build, beside those of release 1.2 and
of the development build:

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - Release 1.2 (run 018)
     - Development build
     - Release build
   * - setup at SS
     - +10.3 ps
     - +33.9 ps
     - +54.6 ps
   * - hold at FF
     - +3.0 ps
     - +3.1 ps
     - +3.8 ps
   * - signal slew at SS
     - 0.3199 ns
     - 0.3018 ns
     - 0.2978 ns
   * - clock pin slew at TT
     - 45.3 ps
     - 50.7 ps
     - 48.5 ps
   * - port skew, ``clk_core``
     - 28.5 ps at FF
     - 25.1 ps at FF
     - 15.7 ps at FF
   * - flat hold at FF
     - +3.0 ps
     - +1.2 ps
     - +3.8 ps
   * - port clock, flat, worst
     - 2.4 ps inside 30 ps
     - 0.9 ps inside
     - 4.8 ps inside (NoC ``input_last_reg`` at FF)
   * - IR drop, VDD and VSS
     - 1.70%, 1.64%
     - (no slice run)
     - 1.69%, 1.64%
   * - power (TT, workload)
     - 293.3 mW
     - (no slice run)
     - 294.1 mW
   * - placed cells
     - 31,561
     - 33,889
     - 34,090
   * - hold buffers
     - 7,807
     - 6,858
     - 7,040 (21 from the hold stage)
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

Every own check passed on the base netlists: four-state (25 signals over 72 ``clk_core`` edges), scan shift (13,724
and 57,854 cycles, every macro enable held), flat timing (setup +0.2 ps at
SS inside a slice, hold +3.8 ps at FF and +21.2 ps at SS), the port clock
check (worst +25.2 ps at FF at ``u_stage.input_last_reg`` and -21.2 ps at
SS at slice 0's L2 port registers, limit 30 ps), SLVT share (slice 2.09%,
top 0.36%, 1.85% in all), chain balance (0.00% and 0.03%), utilization
(slice 61.4%, top 19.8%), the IR sum (1.690% + 0.425% = 2.115%, 2.644% at
1.25 times), the shift exception (887 of 887 pins, 17 of 17 enables), both
floorplan checks and stuck-at coverage (slice 97.30%, top 95.80%).``make own-checks-maxnum`` passed
every check on the ECO netlists as well (stuck-at 97.31% at the ECO slice
and 95.80% at the ECO top, port clock worst +25.1 ps at FF).

The top's rows of ``runs/signoff.csv`` were then renewed from this build's
databases with ``signoff run signoff/rce.toml --only slack --record`` and
the same for ``rce_maxnum`` (3 jobs each, 07:15), which wrote setup
+54.6 ps and hold +3.8 ps at both levels. The clone's own copy of the file
was put back before the ``--release`` run of the ECO top reached its record
check.

4. Not run
==========

Release 1.3 was not made, since both top levels failed sign-off's record
check, so no release commit or tag was made. The ``--release`` run of the
top was stopped by the out-of-memory killer and not repeated. ``--release`` at the ECO top gave ``SIGNOFF FAIL rce_maxnum (not signed
off): 30 passed; failed: record``, the same as its sign-off, and nothing
else failed under the release bars.
``make handoff-only`` ran in the clone at 4 threads once the top levels'
sign-off had ended, and wrote all four hand-off items in 1,632 s, but
they hand off a top that is not signed off. Transition coverage was not measured on this build's top.
Whether the stages after the clock tree repeat from an equal database was
not tried, and the top's flow was not changed to avoid the mirroring step's
difference, because ``flow/cts.tcl`` is an input of the slice's stages as
well.
