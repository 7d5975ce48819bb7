.. =============================================================================
.. 022_transition.rst       Transition coverage of release 1.2, launch on capture
.. =============================================================================

=================================================
Run 022: Transition Coverage, Launch on Capture
=================================================

1. Run
======

The transition fault coverage of the final netlists of release 1.2 (run 018)
was measured with ``make check-transition`` at commit ``f907018``, the
netlists passed in with ``STUCK_AT_SLICE_NETLIST`` and
``STUCK_AT_TOP_NETLIST``. The check ran at ``nice -n 10`` with four solver
jobs (``TRANSITION_JOBS``), 5 s a query (``TRANSITION_TIMEOUT``), 131,072
random patterns at most and a solver budget of 900 s a level
(``TRANSITION_BUDGET``). It took 1,091 s at the slice and 1,076 s at the
top, 36 minutes for the make target with both levels in turn. The figure has no bar yet, so a level fails only when the check cannot
run.

The check is ``scripts/stuck_at.py --transition``, on the model of the
stuck-at check (run 019). Each test is launch on capture with two
``clk_core`` pulses. The scan load sets every scan flop (state S0), the
launch pulse computes S1 from S0 through the capture logic, and the capture
pulse computes S2 from S1. The S2 of every scan flop on ``clk_core`` is
unloaded and compared. The model is two copies of the capture frame, the
second reading the captures of the first wherever a ``clk_core`` flop sits.

The following hold in both frames:

- Primary inputs keep their values, and the case analysis of the capture
  constraints applies (``scan_en`` 0).
- Flops on ``clk_reg`` and ``tck`` keep their state, so they launch no
  transition, and their captures are not observed.
- A clock gate passes a pulse only when its enable (``ENA | SE``) is true in
  that frame, so a flop behind a closed gate keeps its value.
- Macro outputs, non-scan flops and undriven nets are X. The read data of a
  macro and the state of a non-scan ``clk_core`` flop are a fresh X after
  the launch, and a held non-scan flop keeps the X of the first frame.
- Primary outputs are not strobed.

Faults are slow-to-rise and slow-to-fall on the pins that carry the
stuck-at faults, with the clock network counted apart. A slow-to-rise is
detected when the pin is 0 in the launch frame and the pattern detects a
stuck-at-0 at the pin in the capture frame (slow-to-fall likewise, with 1).
The simulator applies the stuck-at in the capture frame and counts a
pattern only where the launch frame holds the initial value.

A node of the capture frame whose inputs are the same as in the launch frame
is shared with it. A pin on a shared node cannot change between the pulses,
which gives the class "no transition between the frames" without a query.

2. Patterns and Solver
======================

Random patterns are simulated 256 at a time until 131,072 patterns or 8,192
without a new detection. The faults left then go to z3 in two stages:

1. Every fault whose pin can carry an X in one capture frame is asked as a
   stuck-at in that frame. A stuck-at that cannot be detected there cannot
   be detected in the capture frame of a two-pulse test either, since that
   frame sees fewer values and fewer observe points. The cause is named as
   in the stuck-at check (X sources, case analysis, else redundant).
2. Every fault still open is asked in two frames, with the launch value
   asserted, 64 faults a batch, until the budget is spent. A satisfiable
   query gives a pattern, which the simulator runs against every open
   fault. A fault proven untestable with the X sources and the case values
   free is redundant if its stuck-at is redundant in one frame too, and
   otherwise untestable in launch on capture.

Faults that no query reached within the budget count as not detected, in
the denominator of every coverage figure. They are not dropped.

3. Classes
==========

The classes extend those of the stuck-at check as follows:

.. list-table::
   :header-rows: 1

   * - Class
     - Group
     - Meaning
   * - random patterns, solver patterns
     - DT
     - detected by a simulated pattern
   * - chain test, implied
     - DT
     - on the scan path, as in the stuck-at check, and now also the
       slow-to-fall on every scan enable pin, which is 0 in both frames
   * - tied, no path, redundant at stuck-at
     - UD
     - the stuck-at class of the pin, or a launch value the tie cells forbid
   * - held or blocked by case analysis
     - AU
     - a case value holds the pin, blocks its paths or closes its clock gate
   * - macro, non-scan or black box X
     - AU
     - as in the stuck-at check, in either frame
   * - no transition between the frames
     - AU
     - the pin is fed only by inputs, case values and held flops, or is
       constant in the capture frame
   * - seen only at outputs or held flops
     - AU
     - every path ends at a primary output or a flop on ``clk_reg`` or
       ``tck``, or is blocked in the capture frame
   * - untestable in two frames, solver
     - AU
     - no launch and capture pair detects it with the X sources and case
       values free
   * - solver time limit, left without a solver query
     - ND
     - not resolved, counted as not detected

Test coverage is DT / (total - UD). The check also prints the coverage
without the chain test's faults.

4. Figures
==========

The figures of both levels are given below:

.. list-table::
   :header-rows: 1

   * - Figure
     - rce_slice
     - rce
   * - faults, without the clock network
     - 357,318
     - 179,448
   * - detected, random patterns
     - 248,185
     - 54,077
   * - detected, solver patterns
     - 17,708
     - 3,805
   * - detected, chain test implied
     - 53,440
     - 27,469
   * - untestable, tie cells
     - 256
     - 536
   * - untestable, redundant at stuck-at
     - 8
     - 266
   * - case analysis
     - 8
     - 659
   * - macro, non-scan or black box X
     - 9,261
     - 59,929
   * - no transition between the frames
     - 9,756
     - 23,622
   * - seen only at outputs or held flops
     - 4,158
     - 6,488
   * - untestable in two frames, solver
     - 606
     - 2,597
   * - solver time limit
     - 39
     - 0
   * - left without a solver query
     - 13,893
     - 0
   * - clock network, not targeted
     - 28,278
     - 11,552
   * - solver queries, one frame and two frames
     - 4,960 and 5,871
     - 39,496 and 51,872
   * - fault coverage
     - 89.37%
     - 47.56%
   * - test coverage
     - 89.44%
     - 47.78%
   * - test coverage, launch and capture only
     - 74.47%
     - 32.40%
   * - stuck-at test coverage (run 019, release 1.1)
     - 97.30%
     - 72.57%

The slice spent its budget with 13,932 faults open, 3.9% of its faults. The
slice figure is therefore a lower bound. Were every open fault detected, it
would read 93.34%. The top resolved every fault within its budget, so its
figure is exact for the model. No pattern from z3 failed in simulation, and
no fault of a structural or solver class was detected by a simulated pattern
(``model mismatches`` 0 at both levels).

5. Testability
==============

The transition figure falls below the stuck-at one for three reasons of the
test itself rather than of the design:

- Inputs hold across both pulses, so logic fed only from the ports launches
  nothing. At the slice this is the 9,756 faults ahead of its input
  registers. At the top it is 17,528 faults fed only by the 1,626 input
  bits (mostly ``l2_*_fill_data`` and ``noc_data``) on their way to the
  first flops and the slice inputs, and 4,100 more fed by the ports and
  ``clk_reg`` flops together.
- Outputs are not strobed, so the logic between the output registers and
  the ports is untested (4,158 faults at the slice, 5,620 at the top).
- ``clk_reg`` does not pulse. Its 302 scan flops at the top launch nothing
  (1,948 faults fed only by them) and observe nothing (868 faults seen only
  by them).

The X sources are again the largest class at the top (59,929 faults). In run
019 nearly all of them came from the staging and queue macros. The test
points of commit ``1903e52`` are not in the release 1.2 netlists measured
here.

The three causes above would shrink in a test of the whole chip, where the
ports are driven and observed by flops of the neighbouring blocks, and with
a ``clk_reg`` launch and capture of its own. They were not modelled.

6. Checks of the Check
======================

``make check-transition-bad`` runs the check on
``tests/cases/transition_bad.v``. Only the ``clk_core`` pair ``a0`` and
``a1`` launches and captures there. An AND is seen only by the ``clk_reg``
flop ``r0``, an XOR reads ``r0`` and an input, and the flop ``g0`` sits
behind a clock gate whose enable ``test_mode`` holds low. The target needs
the figure below and fails on any other:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - faults, detected (32 of them by the chain test)
     - 88, 50
   * - case analysis (the gate enable, the cone into ``g0``, and
       ``u_merge/A`` slow-to-fall)
     - 15
   * - no transition between the frames (the XOR into ``b1``)
     - 8
   * - seen only at outputs or held flops (the AND into ``r0``, scan out)
     - 14
   * - untestable in two frames, solver (``u_merge/A`` slow-to-rise)
     - 1
   * - test coverage, and without the chain test
     - 56.82%, 20.45%

The slow-to-rise at ``u_merge/A`` needs ``q0`` (the QN of ``a0``) at 1 in
the launch frame so that ``g0`` can rise, and that same value sets ``a1`` so
that the OR's other input is 1 in the capture frame. No pair of values
detects it, even with ``test_mode`` free.

The target passed at ``f907018``. With ``TRANSITION_CLOCKS="clk_core
clk_reg"``, a check that wrongly pulses ``clk_reg``, it reported 70.45% and
the target failed as follows:

.. code-block:: text

   transition: DONE, test coverage 70.45 %, no bar
   transition misreported the cones that launch on capture cannot test
   make: *** [flow/checks_atpg.mk:116: check-transition-bad] Error 1

The stuck-at check is unchanged without ``--transition``.
``make check-stuck-at-bad`` still gives 43.00% with the same classes, and
the random stage of the release 1.2 slice wrote the same circuit, fault and
report files as before the change, apart from the run time.

7. Not Modelled
===============

- Launch on shift, and tests with more than two pulses, were not tried.
- The ``clk_reg`` and ``tck`` domains were not tested at speed, and the
  crossings between them and ``clk_core`` were not.
- Each registered output bit of a black box slice is free in both frames and
  independent of the others, as in the stuck-at check. A slice output
  register whose next value follows from its own state alone would launch
  less than this assumes. With those bits X after the launch
  (``--box-launch x``) the top read 47.67% instead of 47.78%, with one fault
  left at the budget, so the assumption moves the figure little.
- The faults on the scan path, the slow-to-fall on every scan enable pin
  included, are counted as detected by the chain test. The chain test runs
  at shift speed, so these detections are weaker than those of the capture.
- Path delays were not used, so a detected fault says nothing of small
  delay defects.
- The slice's 13,932 open faults were left at the budget, and a longer
  solver run was not tried.
