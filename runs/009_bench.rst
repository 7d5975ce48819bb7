.. =============================================================================
.. 009_bench.rst            Bench against mutants and protocol cases
.. =============================================================================

===================================
Run 009: Bench
===================================

1. Change
=========

The SRAM wrappers gained a local register stage for the BIST controls and
gate their enables with ``scan_en``. A fresh draw of mutants on that RTL left
three survivors at the top and nine in the slice, and the slice fell below
the bar of 26 of 30. This run added directed tests to the testbench, one
directed run for each counterexample of the protocol models, and a check of
the same-sector issue interval. The RTL and the SRAM models are unchanged.

The bench keeps its twelve runs, the most that sign-off allows. ``+test``
now takes a comma-separated list, which runs one test after another in one
simulation, each from its own power-on reset. ``tap`` and ``bist`` share a
run, and the new tests share another. The L2 models can hold reads until a
test releases them, hold ``wb_ready`` low or drop it once a given sector is
written back, and the NoC source can be let out a number of beats at a time,
so that a test steps one slice, or all four in parallel, through a case.

The new tests are listed below. Each one checks the scoreboard and the end
state of the bench as every other test does, plus the checks that the table
gives.

.. list-table::
   :header-rows: 1

   * - Test
     - Case
     - Own checks
   * - ``slot1_room``, ``slot1_park``, ``hold_reuse``
     - the three protocol counterexamples, section 3
     - section 3
   * - ``read_wait``
     - a read of a sector whose writeback waits for L2
     - no read of the sector while its writeback waits, the read three or
       more cycles after the acceptance
   * - ``fill_room``
     - a held fill that needs two result entries, with dependents issuing
     - the fill's slot-0 result among the first eight written back
   * - ``dependent_chain``
     - stride-0 lines that back up two slices at a time
     - the interval check of section 4
   * - ``park_rows``
     - all 128 line buffer rows parked, the last park from a third
       descriptor
     - LEVEL shows three open and none queued, PUSHED minus COMPLETED
       agrees
   * - ``entry_sweep``
     - each of the 16 table entries alone: an update waiting at the head
       through the slot-0 and slot-1 replays, and two live visits after four
       fill orders
     - every live visit hits its entry
   * - ``lane_vectors``
     - alignment, cancellation and zero cases, and the 2,048 vectors of the
       reference model, each in every lane of every slice
     - the vector file's results against the bench's own arithmetic

The existing tests gained three checks. The BIST runs read MBIST_STATUS
about 1,240 cycles after the start edge, when the queue engine (643 cycles)
must be done and the 128-row engines (1,283 cycles) must not. The register
check writes two random patterns to DESC0 to DESC6 and reads every bit back,
reserved ones included, as the interface specification states. A directed
test that the run must fail, ``interval_fault``, is described in section 4
and is not in the sign-off list.

2. Mutants
==========

Each figure below comes from ``signoff run signoff/NAME.toml --only
bench,mutants -j 3`` with the ``--out`` folder under
``/var/cache/rce-bench`` that the table names. Before is the bench of commit
``0da65f2`` on the current RTL, after is this run's bench.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Bench
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Folder
   * - rce
     - default
     - before
     - 28
     - 19
     - ``mut_top_before``
   * - rce
     - default
     - after
     - 30
     - 20
     - ``mut_top``
   * - rce
     - ``--seed 7``
     - after
     - 29
     - 19
     - ``mut_top_seed7``
   * - rce_slice
     - default
     - before
     - 25 (FAIL)
     - 16
     - ``mut_slice_before``
   * - rce_slice
     - default
     - after
     - 29
     - 20
     - ``mut_slice``
   * - rce_slice
     - ``--seed 7``
     - after
     - 24 (FAIL)
     - 18
     - ``mut_slice_seed7``

An earlier pass of the seed-7 runs, before the lane vectors, the exact
LEVEL check and the DESC read-back were added, gave 26 and 19 at the top and
22 and 18 in the slice. Those checks were added for what that draw showed,
so the default draw and seed 7 are not independent of this work.

Every survivor of the default draw before this run is answered in the
following table, with the test whose failure now catches it.

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - Caught by, or reason
   * - rce 22
     - ``rce_alu_lane.sv:221``, sticky threshold of bit 11 at 15
       instead of 14 (slice 0, lane 0)
     - ``lane_vectors``: FP32 case with the bit alone beyond the round bit at
       a shift of 14 rounds down instead of up
   * - rce 25
     - ``rce_slice_table.sv:134``, stage-1 busy compare of entry 10 stuck
       at 0 (slice 3)
     - ``entry_sweep``, first round: the waiting update issues live one cycle
       after its sector's replay and reads a stale result
   * - rce 90
     - ``rce_slice_table.sv:283``, dependent and live issues of entry 5
       sector 1 leave the sector state alone (slice 3)
     - ``entry_sweep``: the second live visit reads the replay's result
   * - slice 3, 97
     - the same at entry 15 sector 0 and entry 4 sector 1
     - ``entry_sweep``
   * - slice 94
     - ``rce_slice_table.sv:281``, slot-0 parked bit of entry 15 sector 1
       cleared whenever the held tag names it
     - ``entry_sweep``, round with sector 1 filled last: the live visits
       stall or read a wrong entry
   * - slice 4, 28
     - line buffer attribute rows 85 and 123 clocked in every cycle
     - ``park_rows``: the row takes the attributes of the update at the
       FIFO head and replays with the wrong operation or format
   * - slice 22
     - ``rce_slice_table.sv:458``, the read's writeback-busy lookup takes
       the other sector of the pair
     - ``read_wait``: the read leaves while the sector's writeback waits
   * - slice 96
     - ``rce_mbist.sv:82``, next element bit 2 inverted
     - both BIST runs: the slice engines finish after about 560 cycles
   * - slice 109
     - ``rce_slice_table.sv:112``, a dependent needs one free entry while a
       fill is held
     - ``fill_room``: dependents take the entries and the fill's result comes
       ninth
   * - slice 2
     - ``rce_sram_1r1w_128x64.sv:44``, local BIST write of line buffer
       macro 0 stuck at 1
     - equivalent, see below

Slice mutant 2 writes the macro in every BIST-mode cycle. In a read cycle of
March C- it writes ``bist_data`` to the row being read, and ``bist_data``
is the background that the element writes to that row in its next
operation (for the single-read element R0 it is 0, the expected content).
A read of the row being written returns the old data, as the memory models
of the specification give. Outside BIST mode the local write is not
selected, and the function writes every line buffer row before it reads it.
No input changes a read, a fail bit or a result. Seed 7 drew the same
register in the mux itself (slice 100), with the same reason.

3. Protocol Model Counterexamples
=================================

Each counterexample in ``tests/cases`` is driven at the top level, through
the NoC, the register port and the L2 models, with the lines of all four
slices at once. The fix of each case is checked as the specification
states it.

.. list-table::
   :header-rows: 1

   * - Case file
     - Test
     - What the test drives and checks
   * - ``model_slot1_room.txt``
     - ``slot1_room``
     - With no writebacks taken, line F leaves three results in the buffer
       and line A parks in both slots of every sector. After A's first two
       fills, each with an entry reserved for its slot-1 replay, the buffer
       is full. The next two fills wait: ``l2_fill_ready`` must be 0 and a
       fill of line E must wait on the channel. Both updates of A's sectors
       0 and 1 must reach L2 before any result of sectors 2 and 3.
   * - ``model_slot1_park.txt``
     - ``slot1_park``
     - Lines F, G and one sector of K fill the buffer, so the fill of A's
       sector 0 is held. The second update of that sector reaches the FIFO
       head: slot 1 stays closed, so line B behind it sends no read for 80
       cycles and ``l2_fill_ready`` stays 1 with one entry full. Once L2
       takes writebacks, B reads, and the update is applied once and in
       order.
   * - ``model_hold_reuse.txt``
     - ``hold_reuse``
     - Two lines miss and their eight fills come in eight consecutive
       cycles, each replayed the cycle after its transfer. Seven
       back-to-back pairs must transfer, ``l2_fill_ready`` must not fall,
       and every replay must take its own fill as its old value. Four rounds
       in the four format and operation pairs.

4. Same-Sector Interval
=======================

The check sits in the L2 models and uses only the ports. Sign-off's bench
rules allow no reference inside ``dut``, and its mutant and gate-level
builds flatten the design, so a hierarchical reference would not build.
While every writeback leaves at once (from a cycle with the channel empty,
until a writeback waits for ``wb_ready``), a result reaches the channel
exactly seven cycles after its issue, so the channel shows every ALU issue
of the slice in issue order.

Every pair of consecutive issues to one sector is checked to be at least 5
cycles apart. A pair is also checked to be at most 5 apart when the later
update is known to have been at the FIFO head when the earlier one was in
stage 5. That holds when the update before it in its own line issued no
later than four cycles after the earlier issue of the sector (a line's
sectors arrive in consecutive cycles), and only after 64 quiet cycles with
free flow and no read or fill, so that no park or replay falls between them
and no fill is held. Free flow keeps at most seven entries allocated, so the
result buffer has room. A violation fails the run with ``fail``.

The counts that each run of ``mut_top`` printed are in the following table.

.. list-table::
   :header-rows: 1

   * - Run (test)
     - Pairs at least 5 apart
     - Waiting updates at most 5
   * - ``stride0``
     - 1,028
     - 0
   * - ``back_to_back``, ``wb_stall``
     - 191, 442
     - 0
   * - ``reset_core``, ``reset_reg``, ``reset_all``
     - 85, 613, 61
     - 0
   * - ``tap,bist``
     - 176
     - 0
   * - directed run: ``slot1_room``, ``slot1_park``, ``fill_room``
     - 4, 12, 48
     - 0
   * - directed run: ``dependent_chain``
     - 368
     - 85
   * - directed run: ``park_rows``, ``entry_sweep``
     - 512, 2,560
     - 0

``workload``, ``one_slice``, ``random_owner`` and ``bist_fault`` update
every sector once and show no pair. Only ``dependent_chain`` exercises the
upper bound. The other runs have reads, fills or a random ``wb_ready`` in
almost every window.

``+test=interval_fault`` runs ``dependent_chain`` with one cycle of
``wb_ready`` low on slice 0 after its 64th writeback, which the check is
not told of (the slice and count are in ``tests/cases/interval_fault.hex``).
With the default seed it fails as it must::

  ERROR 556.056 ns [interval_fault] slice 0 issues sector 00f58000259 6 cycles
    after its previous update, though it was at the FIFO head in cycle 483
    and the result buffer had room
  ERROR 560.500 ns [interval_fault] slice 0 issues sector 00f58000259 4 cycles
    after its previous update, which was still in the ALU
  BENCH FAIL

5. Run Time
===========

The twelve runs were timed one after another on an idle host, on
Verilator builds made the way sign-off makes them. The directed run
simulates 24 us and ``tap,bist`` 17 us, and the check of section 4 runs in
every cycle of every run.

.. list-table::
   :header-rows: 1

   * - Measure
     - Before
     - After
   * - twelve runs, wall time (three repeats)
     - 5.4 to 5.7 s
     - 7.3 to 7.6 s
   * - simulated time of all runs
     - 156 us
     - 181 us
   * - ``--only bench,mutants``, top (default draw)
     - 7 min 51 s
     - 10 min 36 s
   * - ``--only bench,mutants``, slice (default draw)
     - 5 min 22 s
     - 3 min 59 s

The sign-off times depend on the load of the host, which carried other
work during this run (a load average of about 9 at one reading, about 0 at
the end). The same top command on earlier passes of nearly this bench took
6 min 49 s and 9 min 5 s. Fewer survivors also shorten the mutant check,
since a survivor runs all twelve runs.

6. Not Checked
==============

The seed-7 slice draw stays below the bar at 24 of 30. Its survivors and
their reasons are given below. Mutant 6 (``l2_fill_ready`` stuck at 1 in
the holding entry 0 write) differs only for a fill presented while the port
is in reset, which no L2 that keeps the protocol does. Mutant 0 drops the
hidden bit from the BF16 lower sticky, which is lost only at a shift of 10
or more, where the whole smaller value is under a quarter unit of the last
place and cannot move the rounded result. Mutant 17 removes the exponent-0
term of the lower zero class, which the zeroed significands already cover.
Mutants 1, 24 and 108 cost cycles only: a readable result is dropped early
and fetched from L2, a head waits for another entry's sector, or a read
waits one cycle for ``rd_ready``. No check measures these rates. Mutant 22
clears the fail flag of line buffer macro 2 in every cycle but the clear,
which only a fault in that macro shows. The one fault run has its fault in
slice 2 macro 1, and the twelve runs leave no room for another.

At the top, seed-7 mutant 5 clocks line buffer row 3 of slice 1 on the
falling edge. It takes the same values half a cycle early, which shows only
on a read of the row in the cycle it is written, and a slot-1 row is never
parked in the cycle its replay reads it. Mutant 108 lets the register port
raise a snapshot request before it sees the acknowledge fall, so a read
right after another may return the older snapshot. Catching it needs a read
whose answer changes within the two ``clk_reg`` cycles of that
synchronizer, and this was not attempted.

The timing in ``fill_room``, ``entry_sweep`` and ``interval_fault`` is set by
the bench: the fills and the NoC beats are let out at fixed delays. A change
in the top's latency from NoC to slice could leave a case unexercised
without failing. ``entry_sweep`` fails if a live visit misses its entry, and
``fill_room`` was seen to catch the mutant, and to pass on the RTL, for NoC
leads of 3 to 6 cycles (5 chosen) and for F's fill 1 to 4 cycles after D's
last (2 chosen). ``interval_fault`` was
chosen among writeback counts 60 to 69 as one that shows the upper bound
failing.

Coverage, the gate-level runs and the rest of sign-off were not run on
this bench. ``--only design`` passed at both levels with the twelve runs.
No test found an RTL fault.
