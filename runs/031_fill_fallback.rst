.. =============================================================================
.. 031_fill_fallback.rst    Fill pick for the head's line, burst replay
.. =============================================================================

==========================
Run 031: Fill Fallback
==========================

1. Cause
========

A full holding register with no fill ready gave up its oldest fill,
whatever its line, and judged fullness before the entry that replayed in
the same cycle was released. With two lines M and L owned by one slice, M
updated twice and L 300 times, and fills of both back out of read order,
the register filled with M's fills and L's and replayed L's out of sector
order, so L's third and fourth visits missed their slots: same-sector
spacings of 7, 8 and 9 cycles for the input of the issue model, and of up
to 92 cycles with three second reads of L's sectors for its variant
(``+test=fill_fallback`` on the RTL of commit ``7fe59b3``). In sector
order, L's replays could still spread over more than five cycles, between
M's slot-1 replays and a result buffer that lacked room for all of them.

A first trial of the mend kept the dependent's rule of three free result
entries while a fill is picked. In 2 of 48 random inputs of the new bench
run, a fill of M then took the slot of L's third visit, since the
dependent found six entries taken.

2. Fix
======

- The pick serves the line that the FIFO head matches first. A full
  register with no fill eligible gives up the oldest fill of another line,
  judged after the cycle's release; four fills of the head's line are all
  its sectors and are then eligible (commit ``6f2e139``).
- A fill of the head's line with slot 1 parked is a burst replay. The pick
  register holds the number of the line's held fills and the result
  entries they need, and the table accepts the replay only when the result
  buffer has room for all of them and no slot-1 replay falls due in the
  burst's remaining cycles, so the line's replays take consecutive cycles.
- A dependent asks for three free result entries while a fill is picked
  only when L2 left the writeback register waiting in the cycle before.
- ``+test=fill_fallback`` runs the input of the issue model and its variant
  in each format and operation and 16 random inputs, and fails on any
  same-sector spacing other than five cycles or a second read. It fails on
  the RTL before commit ``6f2e139`` as section 1 gives, and passes after it
  with every spacing five cycles and one read per sector (Verilator 5.046,
  outside sign-off). Every other bench run passes. ``one_slice`` and
  ``random_owner`` now run together, since sign-off allows twelve bench
  runs (commit ``c5c04c4``).
- ``+test=fill_gap`` (``make bench-fill-gap``) runs the same input with a
  gap of 30 cycles after L's first visit and L's sector 0 fill back in the
  cycle after its read. It fails: that fill replays at once, since no slot
  1 of L is parked yet, the third visit issues sector 0 in its slot and
  waits at sector 1 for the other fills' burst, and the fourth visit's
  sector 0 issues 31 or 33 cycles after the third's and reads its sector a
  second time. It is outside the sign-off bench list (rce Specification,
  section 4.3).
- The top's fix stage gives a NoC column gate whose registers come more
  than 20 ps before the slice registers one BUFx12f in front of its clock
  pin for every 17 ps (commit ``6f2e139``).
- The slice's fix stage gives each hold endpoint under 3 ps, or 8 ps from
  an input port, one to three BUFx2 (commit ``ca97400``), and the register
  clock pins of a leaf over 60 ps at SS a copy of their leaf buffer
  (commit ``e7b31a7``), as section 3 gives.

3. Layout
=========

A clean clone of commit ``6f2e139`` ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` from 06:50. It was stopped in the slice's clock
tree stage, since the bench list then had thirteen runs and sign-off's
design check allows twelve (its continuous integration run failed there).
A clean clone of commit ``c5c04c4``, with one_slice and random_owner in one
run, ran the same command into an empty build folder from 07:00. The
slice's stages read, in the flow's own timing::

    cts: wns 27.0 ps, tns 0.0 ps
    global_route: wns 9.8 ps, tns 0.0 ps (38.21% of the resources, no overflow)
    route: wns 7.5 ps, tns 0.0 ps
    post_route: wns 11.6 ps, tns 0.0 ps
    post_route: hold wns -0.3 ps
    eco: hold wns -3.1 ps

The fix stage had no hold rule, and the slice's sign-off failed hold at SS
alone, by 3.5 ps on the fill input ``l2_fill_data[97]`` into
``u_l2port.g_hold[3].stored_data[97]_reg``. The run was stopped in the
top's placement. Commit ``ca97400`` gives the fix stage the hold rule of
section 2, and the same clone, updated to it, ran the same command again
from 08:31. Every stage whose inputs were unchanged was kept, so the
slice's fix stage and everything after it ran anew::

    eco: u_l2port.g_hold\[3\].stored_data\[97\]_reg/D -3.1 ps hold at SS against 8.0 ps, 2 buffers
    eco: 4 hold endpoints under their margin
    eco: wns 11.6 ps, tns 0.0 ps
    eco: hold wns 6.3 ps

The top's stages read::

    cts: wns 20.5 ps, tns 0.0 ps
    global_route: wns -0.2 ps, tns -0.2 ps (17.87% of the resources, no overflow)
    route: wns 3.1 ps, tns 0.0 ps
    post_route: wns -41.8 ps, tns -59.8 ps
    eco: u_stage.g_column\[3\].u_clock_gate.u_icg, 64 NoC registers -79.8 ps after the slice registers
    eco: wns -6.1 ps, tns -10.6 ps
    hold: 14 cells moved to SLVT and 0 sized up for setup
    hold: 846 hold buffers
    hold: wns 10.8 ps, tns 0.0 ps
    hold: hold wns 2.5 ps

The fix stage found columns 0, 1 and 3 early by 43.5, 40.0 and 79.8 ps
against the slice registers and put two, two and four BUFx12f in front of
their gates' clock pins. The ECO top's sign-off did not run in this
``make signoff``, since it waits on the ECO slice's, which failed; it ran
afterwards as ``signoff run signoff/rce_maxnum.toml -j 5 --record``.

In a copy of the slice's build, commit ``e7b31a7`` ran the slice's fix
stage again with the clock pin rule of section 2 and signed the slice off
(``make slice-eco views signoff-rce_slice`` at 4 threads)::

    eco: clock pin u_l2port.g_hold\[1\].stored_data\[220\]_reg/CLK 67.1 ps on clknet_leaf_2_u_l2port.g_hold\[1\].hold_clock
    eco: eco_clock_copy_0 copies clkbuf_leaf_2_u_l2port.g_hold\[3\].hold_clock for 2 sinks
    eco: eco_clock_copy_1 copies clkbuf_leaf_2_u_l2port.g_hold\[1\].hold_clock for 1 sinks
    eco: 6 hold endpoints under their margin
    eco: wns 13.3 ps, tns 0.0 ps
    eco: hold wns 5.6 ps

That sign-off passed every check but the record, which compares cell area
and wire length with ``runs/signoff.csv`` and was run without
``--record``: ``SIGNOFF FAIL rce_slice (not signed off): 28 passed;
failed: record``, with setup +13.3 ps, hold +6.0 ps at SS and +5.6 ps at
FF, and the clock pin slew 49.4 ps at TT. The top was not built or signed
off on that slice.

4. Results
==========

Sign-off of the build of section 3, with ``--record``::

    SIGNOFF FAIL rce_slice (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rce_slice_maxnum (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rce (not signed off): 27 passed; failed: clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL rce_maxnum (not signed off): 28 passed; failed: clocks, levels; not applicable: antenna, rebuilt, faults, record

The slice's one miss, at both slice levels::

    fail slew/func/TT: 60.332 ps (at most 60), u_l2port.g_hold[1].stored_data[220]_reg/CLK; 1 of 11775 pins over

The top's ``clocks`` check failed only on the pending row of run 030,
under which nothing fails any more (``nothing fails under the pending row
rce:clocks: remove the row``): its port register skew is 17.3 ps at SS,
23.5 ps at FF. ``levels`` fails since the slice's report says FAIL. The
ECO top fails the same two checks in the same way. The rows of run 030
are removed from ``signoff/pending``, and rows for the slice levels'
``clocks``, the top levels' ``levels`` and the flat port clock check
below stand there. The
ECO slice's RTL check proves 11,841 of 11,841 registers, 361 outputs and
584 macro inputs equal to the patched RTL.

The following table gives the figures of the four levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - rce_slice
     - rce_slice_maxnum
     - rce
     - rce_maxnum
   * - setup at SS
     - +11.6 ps (``u_l2port.g_hold[3].stored_tag[4]_reg`` to ``u_l2port.hold_count[1]_reg``)
     - +6.5 ps
     - +10.8 ps (capture and tap, ``u_slice3/scan_out[3]`` to a test point), +38.8 ps in func
     - +10.9 ps
   * - hold
     - +8.3 ps at SS, +6.3 ps at FF
     - +8.3 ps at SS, +6.5 ps at FF
     - +2.5 ps at FF, +20.6 ps at SS
     - +2.5 ps at FF, +20.6 ps at SS
   * - clock pin slew at TT, port skew at SS
     - 60.3 ps (missed), 20.8 ps
     - 60.3 ps (missed)
     - 54.0 ps, 17.3 ps
     - 54.0 ps, 17.3 ps
   * - placed cells
     - 56,571
     - 56,841
     - 35,347
     - 35,347
   * - power at TT (estimate), IR drop
     - 52.0 mW, 0.399% VDD, 0.364% VSS
     - 52.1 mW
     - 295.5 mW, 1.69% VDD, 1.63% VSS
     - 295.8 mW, 1.69% VDD
   * - mutants caught
     - 29 of 30, 17 of 20 and one proved equivalent (survivors 2, 93, 95, 96)
     - 29 of 30, 17 of 20
     - 27 of 30, 20 of 20 (survivors 7, 8, 28)
     - 27 of 30, 20 of 20
   * - stride-0 rate
     - 215 lines per 1,000 cycles
     - 215
     - 215
     - 215

Against run 030, the slice grew by 1,910 placed cells (880 in synthesis)
with the pick's burst counts and the fix stage's buffers, its setup rose
from +11.1 to +11.6 ps and its worst path now ends at the pick register's
``hold_count``. The top's setup fell from +11.4 to +10.8 ps, and its hold
stage added 846 buffers against 257.

The own checks, run by ``make signoff`` after the sign-offs: four-state
pass (25 signals over 72 edges), scan shift pass (14,463 and 60,810
cycles), the shift exception pass (887 pins, 17 enables), both floorplan
checks pass (the slice starts at 57.0%, 60.4% stitched), and stuck-at
pass (97.10% at the slice and 95.96% at the top). ``make checks-timing`` passed flat timing (setup +13.3 ps at
SS, hold +13.7 ps at SS and +2.5 ps at FF), the SLVT share (2.92% and
0.40%), chain balance, utilization (65.2% and 20.2%) and the IR sum
(2.089%, 2.612% at 1.25 times), and failed the port clock check at one
group::

    FAIL  port_clock/l2_1/SS         1437 registers, clk_core 413.3 to 452.2 ps (spread 39.0 ps, mean 444.6 ps), worst -31.3 ps at u_slice1/u_l2port.g_hold[0].stored_data[196]_reg, limit 30 ps
    PASS  port_clock/noc/SS          522 registers, clk_core 442.4 to 465.5 ps (spread 23.0 ps, mean 444.6 ps), worst +20.9 ps at u_stage.g_column[6].input_data[33]_reg, limit 30 ps

The fix stage read slice 1's clock pin 45.6 ps before slice 0's and put
two BUFx12f ahead of it, which at 17 ps a buffer leaves it about 12 ps
early; the arrival after the fix was not read. Inside the slice, the port
registers span 39.0 ps at SS, and fill holding entry 0 holds the earliest
of them. That row stands in ``signoff/pending``. On the ECO netlists (``make
own-checks-maxnum``, run by ``make signoff``) four-state, scan shift, the
shift exception, both floorplan checks, the SLVT share (2.91% and 0.40%)
and stuck-at (97.11% and 95.96%) passed, flat timing passed (setup +6.5 ps
at SS, hold +2.5 ps at FF), and the port clock check failed at the same
group (-31.4 ps). Its utilization and IR rows for the ECO top failed, since
the ECO top's sign-off report did not exist yet when they ran. ``make
checks-timing`` with the ECO's settings, run again once that report was
written, passed them (utilization 65.3% and 20.2%, IR sum 2.098% and
2.622% at 1.25 times), with the same flat timing, SLVT share and chain
balance, and failed the port clock check alone (-31.4 ps).

5. Not run
==========

- One uninterrupted ``make signoff`` from a clean checkout: this layout
  comes from a run resumed after the slice's hold rule.
- The top built on the slice of commit ``e7b31a7``, whose rule for slow
  clock pins ran on a copy of this slice alone.
- A test that catches the mutant survivor 93, and a mend of the case of
  ``+test=fill_gap``.
- The protocol models of ``formal/`` on the new pick.
- ``--release``, ``make handoff-only`` and transition coverage.

``.ci/run`` on a clean clone of commit ``c5c04c4`` with an empty home
folder, beside this layout, passed its 12 steps in 967 s, and on a clean
clone of commit ``7177c1a``, beside the top's layout and the slice's
sign-off, in 1,588 s, and on a clean clone of commit ``e5a7cc8``, beside
the last of the ECO's timing checks, in 1,071 s.
