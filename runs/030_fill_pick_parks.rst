.. =============================================================================
.. 030_fill_pick_parks.rst  Fill pick with same-cycle parks, register names
.. =============================================================================

============================
Run 030: Fill Pick Parks
============================

1. Cause
========

The registered fill pick of ``rce_l2port`` read the parked bits of the
cycle before. When the second visit to a line parked a sector into slot 1
in the cycle in which the pick was formed, the pick still saw the line
with no slot 1 parked, so that sector's held fill counted as ready alone
and replayed ahead of the line's other fills. With every fill in the cycle
after its read, in read order, sector 0's fourth update issued 7 cycles
after its third. With sector 0's fill fast and the others late, sector 0
replayed alone, the next visit's sector 0 lost its slot and its result
entry, and the line was read a fifth time.

The ECO slice's RTL check found no partner for 427 registers with a
synchronous reset, which ``flow/synth.tcl`` left numbered, and the base
and ECO syntheses numbered them differently. After the rename took those
registers too, two flops of the slice were still numbered. Synthesis
splits ``u_table.head_address[1:0]`` into a second register whose output
is an internal wire, so the rename found no signal to name it after.

The floorplan check read the slice's utilization from the stitched
netlist (59.5% in run 029), after the repair and scan stages, while the
requirements give 56% as the utilization at the start. The die is held
to the outline goal of the specification (15,800 um2), so it cannot grow.

2. Fix
======

- The table hands the pick ``parked0 | set_parked0`` and ``parked1 |
  set_parked1``, the bits as they stand when the picked fill replays
  (commit ``9558706``). The new bench run ``+test=fill_park`` fails on the
  RTL before it (spacing 7 in each of four read-order rounds, spacings of
  58 to 69 cycles and a second read of sector 0 in each of the late
  rounds) and passes after it, 5 cycles for each of 1,196 spacings in
  each of its 12 rounds and one read per sector.
- Synthesis names ``$_SDFF*`` and ``$_ALDFF*`` cells after the signal they
  hold, and ``autoname`` names the two split registers after the signals
  around them (commits ``dd035ea`` and ``12cbacf``). Both syntheses of
  the slice now give the same 11,758 register names, and none is
  numbered.
- ``scripts/check_floorplan.py`` reads the slice's utilization from the
  global placement's facts (``--start``), and prints the stitched figure
  beside it (commit ``d81cdee``). The pending list is empty.
- The slice's fix stage moves the logic cells of the worst path to every
  endpoint under 10 ps at SS to SLVT (commit ``c575e01``), as below.

3. Layout
=========

A clean clone of commit ``12cbacf`` ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` into an empty build folder from 07:15. Its slice
post-route stage ended below zero on two paths::

    post_route_before: wns 11.7 ps, tns 0.0 ps
    post_route: wns -10.9 ps, tns -18.5 ps

Both start at ``u_l2port.send_pointer[2]_reg``, whose leaf clock arrives
at 334.5 ps against 275.6 ps at the capturing writeback address registers
``l2_wb_addr[23]`` and ``l2_wb_addr[13]``. The post-route repair runs
before the stage's last detailed route, and that route took the paths from
+11.7 ps to -10.9 ps. The slice's fix stage had no setup rule, so the run
was stopped in that stage (08:30). Commit ``c575e01`` gives the fix stage
the setup rule of the top's hold stage, and the same clone, updated to
that commit, ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` again
from 10:13. Every stage whose inputs were unchanged was kept, so the
slice's fix stage and everything after it ran anew. The fix stage read::

    eco: round 1, u_l2port.l2_wb_addr[23]_reg/D -10.9 ps, _46366_ to AO21x1_ASAP7_75t_SL
    eco: setup wns 10.4 ps at SS after the Vt and size moves
    eco: wns 11.1 ps, tns 0.0 ps
    eco: hold wns 6.5 ps

It moved 28 cells to SLVT and resized none.

The top's stages read, in the flow's own timing::

    cts: wns 21.3 ps, tns 0.0 ps
    global_route: wns 2.2 ps, tns 0.0 ps
    route: wns -26.1 ps, tns -26.1 ps
    post_route: wns -113.2 ps, tns -331.7 ps
    eco: 81 cells changed or added by the fixes of flow/rce/eco.tcl
    eco: u_stage.g_column\[3\].u_clock_gate.u_icg, 64 NoC registers -60.2 ps after the slice registers
    eco: wns 11.5 ps, tns 0.0 ps
    hold: 257 hold buffers
    hold: wns 11.4 ps, tns 0.0 ps
    hold: hold wns 2.5 ps

Global routing ended with no overflow at both levels (slice 37.40% of its
resources used, top 17.91%). The top's sign-offs of this run failed the
crossings check alone: its entries named the synchronizer sources and the
register port's read data flops by their output nets, which are now
registers of their own names. Commit ``7749e05`` names them by their
registers, ``--only crossings`` then passed 17 of 17, and both top levels
were signed off again with ``signoff run ... --record`` beside the own
checks, each run as its own target. The slice levels' sign-offs ran in the
resumed ``make signoff`` and counted the lock as not applicable, since the
clone had no lock beside it then. ``--only lock`` passed at both
afterwards.

4. Results
==========

::

    SIGNOFF PASS rce_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rce_slice_maxnum: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rce (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL rce_maxnum (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, faults, record

The top's one miss::

    fail port_skew/func/SS/clk_core: 0.066527 ns (at most 0.05555), u_stage.g_column[3].input_data[14]_reg/CLK at 0.4068, mean 0.4733; 64 of 522 port registers over

Staging column 3's clock gate hangs on a leaf that the fix stage found
60.2 ps early against the slice registers, and the fix stage's rule for
the NoC columns moves late columns up their chain but leaves an early
column as it is. Both top rows stand in ``signoff/pending``. The ECO
slice's RTL check proves 11,832 of 11,832 registers, 361 outputs and 584
macro inputs equal to the RTL.

The following table gives the figures of the four levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - rce_slice
     - rce_slice_maxnum
     - rce
     - rce_maxnum
   * - setup at SS
     - +11.1 ps
     - +11.2 ps
     - +11.4 ps (capture, ``u_slice3/scan_out[3]`` to a test point)
     - +10.6 ps
   * - hold
     - +6.6 ps at SS, +8.5 ps at FF
     - +8.5 ps
     - +2.5 ps at FF, +21.9 ps at SS
     - +2.5 ps at FF
   * - port skew at SS
     - 20.1 ps
     - 
     - 66.5 ps (missed)
     - 66.5 ps (missed)
   * - placed cells
     - 54,661
     - 54,884
     - 33,808
     - 33,808
   * - power at TT (estimate), IR drop
     - 51.6 mW, 0.448%
     - 51.7 mW
     - 293.9 mW, 1.69% VDD, 1.62% VSS
     - 294.1 mW, 1.69%
   * - mutants caught
     - 29 of 30, 18 of 20 (survivors 2, 94, 95)
     - 29 of 30, 18 of 20
     - 27 of 30, 20 of 20 (survivors 6, 8, 27)
     - 27 of 30, 20 of 20
   * - stride-0 rate
     - 215 lines per 1,000 cycles
     - 215
     - 215
     - 215

Against run 029, the slice's setup rose from +10.0 to +11.1 ps and its
hold at SS fell from +14.9 to +6.6 ps, and the top's setup fell from +36.2
to +11.4 ps.

The own checks, run as their own targets with ``checks-timing`` left out:
four-state pass (25 signals over 72 edges), scan shift pass (14,453 and
60,770 cycles), the shift exception pass (887 pins), both floorplan checks
pass (the slice starts at 56.3%, 59.6% stitched) and stuck-at pass
(97.45% at the slice and 95.75% at the top), on the base and on the ECO
netlists alike (``failed own checks: none`` for each set). ``make
checks-timing`` on the base netlists, once the top's sign-off had written
its report, passed flat timing (setup +11.1 ps at SS, hold +11.0 ps at SS
and +2.5 ps at FF), the SLVT share (0.62% and 0.37%), chain balance,
utilization (64.0% and 19.7%) and the IR sum (2.137%, 2.671% at 1.25
times), and failed the port clock check at the same column::

    FAIL  port_clock/noc/SS          522 registers, clk_core 406.8 to 486.6 ps (spread 79.8 ps, mean 454.3 ps), worst -47.5 ps at u_stage.g_column[3].input_data[14]_reg, limit 30 ps

That row stands in ``signoff/pending`` too. ``checks-timing`` was not
run on the ECO netlists.

5. Not run
==========

- One uninterrupted ``make signoff`` from a clean checkout: this layout
  comes from a resumed run and from top sign-offs run on their own.
- ``make checks-timing`` on the ECO netlists.
- A fix of the top's port skew, and a second build.
- ``--release``, ``make handoff-only`` and transition coverage.

``.ci/run`` on a clean clone of commit ``12cbacf`` with an empty home
folder, beside the slice layout, passed its 12 steps in 1,046 s, and on
a clean clone of commit ``338bae7``, beside the own checks, in 1,049 s.
