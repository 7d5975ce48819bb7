.. =============================================================================
.. 019_stuck_at.rst         Stuck-at coverage of release 1.1 in capture
.. =============================================================================

=========================================
Run 019: Stuck-at Coverage in Capture
=========================================

1. Run
======

The single stuck-at coverage of the final netlists of release 1.1 (run 016)
was measured with ``make check-stuck-at`` at commit ``96a0c45``, the
netlists passed in with ``STUCK_AT_SLICE_NETLIST`` and
``STUCK_AT_TOP_NETLIST``. The check ran at ``nice -n 10`` with two solver
jobs (``STUCK_AT_JOBS`` 2) and 10 s a query (``STUCK_AT_TIMEOUT``), beside
another build on the same machine, and took 671 s at the slice and 795 s
at the top, nearly all of it in the solver (random patterns took 5 s and
6 s). Its bar was 95% test coverage (``STUCK_AT_MIN``).

``scripts/stuck_at.py`` builds one capture frame from the netlist, the
Liberty functions at SS and the capture constraints. Each scan flop's
state is a free input, and its capture (``SE ? SI : D`` through the
flop's own next-state function) is observed. A flop whose clock passes an
ICG captures only when the enable (``ENA | SE``) of every gate on its
clock path is true, and otherwise keeps its state, so a fault on the
enable logic is found only where it changes a captured value. Primary
inputs are free except ``scan_en`` (0), ``test_mode`` at the slice (1) and
the QN of ``u_tap.u_test_mode.u_flop`` at the top (0), held as in
``rce_slice_capture.sdc`` and ``rce_capture.sdc``. Primary outputs are
observed, and the lockup latches are transparent, since the clocks are low
when the outputs are strobed.

Faults are stuck-at-0 and stuck-at-1 on every input and output pin of every
logic cell, flops, latches and clock gates included, and are not collapsed,
so a net with one load carries its fault twice (driver and load). Pins on
the clock network (from the clock ports through buffers, inverters and the
gates' clock paths to every clock pin) are counted apart and not targeted.

Random patterns are simulated 256 at a time in three-valued logic by
``scripts/stuck_at_sim.cpp`` until 32,768 patterns or 4,096 patterns
without a new detection. Every fault left then goes to z3 as one query on
its fan-out cone and that cone's fan-in. A satisfiable query gives a
pattern, which the simulator runs against every fault still open. An
unsatisfiable one is asked again with the X sources free (satisfiable:
untestable because of an X) and then with the case analysis values free
too (satisfiable: untestable because of the constraints, otherwise
redundant). A query past its time limit is aborted.

2. Classes
==========

.. list-table::
   :header-rows: 1

   * - Class
     - Group
     - Meaning
   * - random patterns
     - DT
     - detected by a random pattern
   * - solver patterns
     - DT
     - detected by a pattern from z3
   * - chain test, implied
     - DT
     - untestable in capture, on the scan path (an SI pin, a scan enable
       pin at 0, or a net that reaches one through buffers or inverters),
       where the chain test finds it
   * - tied or blocked by a tie cell
     - UD
     - the pin holds its stuck value, or no path can be sensitized, with
       the tie cells alone
   * - no path to an observe point
     - UD
     - no path at all
   * - redundant
     - UD
     - no pattern detects it with every input, X source and case value free
   * - held or blocked by case analysis
     - AU
     - untestable only with the case analysis values held
   * - macro, non-scan or black box X
     - AU
     - the pin reaches only macro inputs or non-scan flops, or every
       detection needs the value of a macro output or a non-scan flop

Test coverage is DT / (total - UD), so untestable faults in the capture
setup (AU) and aborted faults count against it. Fault coverage is DT /
total. The check also prints the coverage without the chain test's
faults, and DT / (total - UD - AU), which reaches 100% whenever no fault
is aborted.

3. Figures
==========

.. list-table::
   :header-rows: 1

   * - Figure
     - rce_slice
     - rce
   * - faults, without the clock network
     - 357,318
     - 179,448
   * - detected, random patterns
     - 287,238
     - 108,363
   * - detected, solver patterns
     - 18,362
     - 693
   * - detected, chain test implied
     - 41,185
     - 20,593
   * - untestable, tie cells
     - 256
     - 536
   * - untestable, no path
     - 0
     - 0
   * - untestable, redundant
     - 653
     - 266
   * - capture, case analysis
     - 8
     - 58
   * - capture, macro or non-scan X
     - 9,616
     - 48,939
   * - aborted
     - 0
     - 0
   * - clock network, not targeted
     - 28,278
     - 11,552
   * - random patterns kept
     - 3,523 of 32,768
     - 1,297 of 32,768
   * - solver patterns kept
     - 2,841
     - 225
   * - solver queries
     - 14,776
     - 53,168
   * - fault coverage
     - 97.05%
     - 72.25%
   * - test coverage
     - 97.30%
     - 72.57%
   * - test coverage, capture only
     - 85.74%
     - 61.05%
   * - DT / (total - UD - AU)
     - 100.00%
     - 100.00%
   * - verdict at 95%
     - pass
     - fail

The pattern counts are those that found at least one new fault and are not
compacted. Every pattern from z3 detected its target in simulation, no
fault of a structural or solver class was detected by any simulated pattern,
and the check fails if either happens (``model mismatches`` 0 at both
levels).

4. Top Level
============

At the top every ``rce_slice`` instance is a black box. Its input bits are
observed and its output bits are free, on the assumption that the slice
registers its ports. The check tested the assumption in the slice netlist:
every one of the 369 output bits is driven by a scan flop through buffers
or inverters, and 582 of the 583 input bits reach a scan flop. The one left
is ``test_mode``, which no cell in the slice reads, so it is not observed at
the top. The top's 118 non-scan flops are X sources, and their inputs are
not observed. They are the TAP's 43 flops and 6 more on ``tck``, the 62
flops of its status synchronizer and the first stage of each of the 7 other
synchronizers.

5. Testability
==============

The macros account for nearly every AU fault. The top misses the bar
because of them, and the bar was not lowered.

.. list-table::
   :header-rows: 1

   * - AU faults
     - rce_slice
     - rce
   * - reach only macro or non-scan inputs
     - 6,024
     - 22,359
   * - downstream of the staging register files (``u_stage``)
     - 0
     - 21,720
   * - downstream of the descriptor queue RAM (``u_descq.u_queue``)
     - 0
     - 2,472
   * - downstream of the line buffer register files (``u_linebuf``)
     - 3,120
     - 0
   * - downstream of non-scan flops, or feeding them too
     - 0
     - 1,928
   * - an X needed at a reconvergence (solver)
     - 472
     - 460
   * - held or blocked by case analysis
     - 8
     - 58

No macro has a bypass or an observation path in test mode. The path from
the NoC input registers into the eight staging register files and the read
path from them to the distributor's link registers (``u_dist.g_link``) are
both untestable in capture, about a quarter of the top's faults. The
slice's line buffers cost 2.7% of its faults in the same way. A
write-through bypass of each macro in test mode, or scan flops on its
inputs with a multiplexer on its read data, would make most of this logic
testable. Sequential patterns through the macros, with a memory model,
would reach some of it without a change to the design.

The case analysis costs little. The slice's ``test_mode`` port is read by
no cell, and there ``scan_en`` blocks only the 8 faults where the line
buffer wrappers gate the macro write enables with it. At the top the 58
are on the output of the reset synchronizer ``u_rst_sync_reg`` and on the
other few gates that read ``test_mode``.

6. Checks of the Check
======================

``make check-stuck-at-bad`` runs the check on ``tests/cases/stuck_at_bad.v``,
where one flop's D is ANDed with the inverse of ``test_mode`` and an address
and enable cone reaches only a macro. The check failed there at 43.00% test
coverage, with 13 faults held by the case analysis and 44 behind the macro,
as the target requires.

A check that cannot run fails. The following were tried:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - missing netlist
     - ``FAIL  input ... is missing``, exit 1
   * - cell without a Liberty model (``NOR2x9_ASAP7_75t_L``)
     - ``FAIL  no Liberty model for NOR2x9_ASAP7_75t_L (u_out)``, exit 1
   * - Liberty function that does not parse
     - ``FAIL  cannot parse the Liberty function '(!A * * !B)'``, exit 1
   * - slice with the solver off (``--no-solver``)
     - 22,623 faults aborted, test coverage 91.97%, exit 1

A simulator or solver that stops, an output that the script cannot read,
or a z3 binary that is missing also ends the run with ``FAIL``. A query past
its time limit counts as aborted and against the coverage.

7. Not Modelled
===============

- The macros have no model. Their outputs are X and their inputs are not
  observed, and their own pins carry no faults.
- Only one capture cycle is modelled. Non-scan flops and the TAP hold X, and
  sequential patterns through them or through the macros were not tried.
- The clock network carries no targeted fault. A stuck-at there is left to
  the chain test and to the clock tree's own checks, and was not counted.
- The chain test's faults are counted as detected by implication. Their
  detection was not simulated here, and the scan shift check simulates the
  chains only without faults.
- Every scan clock pulses once in the capture, ``clk_core``, ``clk_reg``
  and ``tck`` together at the top. The crossings between them were not
  masked.
- Transition and bridging faults were not measured.
