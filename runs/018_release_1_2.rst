.. =============================================================================
.. 018_release_1_2.rst      Release 1.2, base and ECO levels in one build
.. =============================================================================

=============================
Run 018: Release 1.2
=============================

1. Build
========

Release 1.2 was built from a clean clone of commit ``6702bff``, placed where
sign-off's lock check applies, with ``build`` linked to an empty folder.
One ``make signoff`` at 8 threads (``SIGNOFF_JOBS`` 6) built both base
levels and both levels of ECO maxnum, ran sign-off at all four and the own
checks on the base and the ECO netlists. It started at 04:39:08 and ended
at 08:01:41 (UTC), 12,153 s (3 h 23 min), with exit status 0. No commit was moved
into the clone while it ran.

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
     - 176
     - 383
     - 408
     - 985
     - 1,087
     - 515
     - 122
   * - rce
     - 261
     - 698
     - 610
     - 976
     - 984
     - 511
     - 13

The ECO's stages took 22 s (synthesis of the patched RTL), 9 s (patch), 656
s (import), 651 s (named fixes), 7 s (GDS) and 115 s (views) at the slice,
and 2 s (database) and 13 s (GDS) at the top. They ran beside the top's
flow, which was slower than in run 016 (clock tree 698 s against 577 s) for
that reason.

The events were:

.. list-table::
   :header-rows: 1

   * - Time
     - Event
   * - 05:40:18
     - slice views written
   * - 06:02:22
     - ECO slice views written
   * - 06:05:17
     - slice sign-off ended
   * - 06:28:05
     - ECO slice sign-off ended
   * - 06:47:47
     - top GDS written; the top and the ECO top start sign-off side by side
   * - 07:28:54, 07:29:09
     - top and ECO top sign-off ended
   * - 08:01:41
     - own checks on the base and on the ECO netlists ended

2. Verdicts
===========

The build's own sign-off runs gave::

    SIGNOFF PASS rce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rce_slice_maxnum: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rce: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rce_maxnum: 31 passed; not applicable: antenna, rebuilt, faults

The lock check passed at all four levels, and the record check passed at
all four (20, 20, 21 and 21 items), so ``--record`` was not run. At the
ECO levels this is the first build in which the lock check applied.

``signoff run --release`` on the same build, each with its own ``--out``
and started as soon as the level's own sign-off had ended, gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict with the release bars
   * - rce_slice
     - ``SIGNOFF PASS rce_slice: 29 passed``
   * - rce_slice_maxnum
     - ``SIGNOFF PASS rce_slice_maxnum: 30 passed``
   * - rce
     - ``SIGNOFF PASS rce: 30 passed``
   * - rce_maxnum
     - ``SIGNOFF PASS rce_maxnum: 31 passed``

The own checks ran after the sign-off runs, first on the base netlists
(``make own-checks``) and then on the ECO's (``make own-checks-maxnum``):

.. list-table::
   :header-rows: 1

   * - Check
     - Base netlists
     - ECO netlists
   * - four-state
     - pass, 25 signals over 72 ``clk_core`` edges
     - pass, the same
   * - scan shift
     - pass, 8 chains at each level (13,724 and 56,981 shift cycles),
       every macro enable held
     - pass, the same
   * - flat timing
     - 40 of 40, setup +0.2 ps at SS, hold +3.0 ps at FF; link into a
       slice 287.2 of 667 ps and 71.9 of 444 ps, link out 385.0 of 444 ps
       and 124.0 of 667 ps (func, SS), printed in every mode
     - 40 of 40, setup +1.1 ps at SS, hold +3.0 ps at FF; link lines as
       for the base
   * - port clock
     - 20 of 20, worst -27.6 ps at SS and +27.1 ps at FF
     - 20 of 20, worst -27.3 ps at SS and +27.0 ps at FF
   * - SLVT share
     - 1.85% (slice 2.09%, top 0.23%)
     - 1.74% (slice 1.97%, top 0.23%)
   * - chain balance
     - slice 0.00%, top 0.03%
     - the same
   * - utilization
     - slice 61.4%
     - slice 61.5%
   * - IR sum
     - 1.700% + 0.425% = 2.125%, 2.657% at 1.25 times
     - 1.700% + 0.425% = 2.126%, 2.657% at 1.25 times
   * - shift exception
     - 887 of 887 macro data pins, 17 of 17 enables held
     - the same
   * - floorplan
     - every item passes at both levels
     - the same

Both passes ended with ``failed own checks: none``. The utilization and IR
sum checks of the ECO read its reports by the ``maxnum`` names
(``REPORT_VARIANT``), which run 017 had to add after its first pass.

3. Comparison with runs 016 and 017
===================================

The base levels' synthesized and final netlists, final DEF and the slice's
views (LEF, Liberty at SS, TT and FF) are byte-equal to those of run 016
(release 1.1). The ECO's synthesized netlist, final netlist and DEF at the
slice, its Liberty views at SS and FF, and the ECO top's netlist and DEF are
byte-equal to those of run 017, which ran the ECO's stages at 4 threads on
copies of the released databases. The sign-off figures are therefore those
of runs 016 and 017:

.. list-table::
   :header-rows: 1

   * - Figure
     - rce_slice
     - rce_slice_maxnum
     - rce
     - rce_maxnum
   * - setup at SS
     - +0.15 ps
     - +1.12 ps
     - +10.3 ps
     - +9.9 ps
   * - hold
     - +5.1 ps
     - +5.1 ps
     - +3.0 ps at FF
     - +3.0 ps at FF
   * - IR drop, VDD and VSS
     - 0.42%, 0.43%
     - 0.42%, 0.43%
     - 1.70%, 1.64%
     - 1.70%, 1.64%
   * - worst port skew
     - 18.7 ps at SS
     - 18.4 ps at SS
     - 28.5 ps at FF
     - 28.5 ps at FF
   * - power (TT, workload)
     - 51.7 mW
     - 51.7 mW
     - 293.3 mW
     - 293.5 mW
   * - wire length
     - 375,825 um
     - 378,899 um
     - 335,359 um
     - 335,359 um
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The ECO's frozen and goal figures were those of run 017: at the slice 0
changes of ports, pins, pin order, outline and clock tree, 905 cells added
(at most 1,000), 706 removed (800), 1 resized (50), 0 moved (50) and 2,518
nets routed again (4,000); at the top 0 changes in 26 items (netlist,
placement, ports, pins, pin order, outline, clock tree, base layers and
every layer from M1 to V9).

4. Hand-off
===========

``make handoff-only`` (4 threads) ran on the same build from 08:06:24 to
08:28:17, 1,313 s, beside the top levels' ``--release`` runs, and wrote
all four items: ``handoff/rce_slice`` (306 s), ``handoff/rce`` (340 s),
``handoff/maxnum/rce_slice`` (304 s) and ``handoff/maxnum/rce`` (359 s).
Every manifest names commit ``6702bff`` with ``dirty: false``. The ECO
top's SPEF is the released top's extraction, copied by ``make
maxnum-top-db``, and its Liberty views were written with the ECO slice's
views. The routed pictures made again from this build
(``make images``) are byte-equal to the committed ``rce_final.png`` and
``rce_slice_final.png``.

5. Not run
==========

The ``.odb`` and GDS files were not compared with those of runs 016 and
017 object by object. The own checks' figures of the ECO were not compared
with run 017's beyond the table of section 2.
