.. =============================================================================
.. 029_top_slew.rst         Top signal slew, repeatable top tree stage, records
.. =============================================================================

=============================
Run 029: Top Slew and Records
=============================

1. Cause
========

A clean build of commit ``7d746f3`` on other machines failed the top's
electrical check at SS in every mode, at both top levels, and the record
check on two figures::

    rce:electrical:slew/func/SS: 2 pins over; worst _21020_/A1 0.3241 ns (at most 0.32), _21532_/A1 0.3241 ns (at most 0.32)
    rce:record:bench_stride0_lines_per_kcycle: 215, recorded as 202 (within 4.04)
    rce:record:setup_slack_ns: 0.057584, recorded as 0.00785 (within 0.0222)

Both pins lie on ``u_dist.bank1_read_data[23]``, the read data of staging
bank 1 behind its test point gate, which fans out to the four link
multiplexers, two of them about 90 um west of the gate. The record file
held the top's figures of runs 026 and 027, made on the RTL before commit
``8160887``, whose fill pick raises the stride-0 rate from 202 to 215
lines per 1,000 cycles.

A build of the same commit here at 8 threads, made for this run and whose
build folder was not kept, did not repeat the slew miss:
there the net read 0.221 ns, and the worst pin was ``_19651_/A`` at
0.298 ns, on ``u_dist.bank0_read_data[195]``, a net of the same kind whose
driver, an OA21x2, has no stronger size. The top's layout does not repeat
from build to build: the clock tree stage's ``optimize_mirroring`` turned
one register differently in two runs from equal inputs (run 024 record,
section 3), and every later stage follows it.

The fix stage's slew rule, which sizes up the driver of every net over
0.29 ns, had two gaps: it left a driver at its largest size as it was,
and it ran before the fix stage's incremental route, after which no stage
looked at signal slew.

2. Fix
======

- The slew rule is a procedure of its own in ``flow/rce/sizes.tcl``
  (commit ``a7ebf49``). A driver at its largest size gets a BUFx4f of its
  own Vt beside it, which takes over the loads more than 20 um
  away. The hold stage applies the rule once more on the routed fixes,
  before its setup and hold repairs.
- The top's clock tree stage no longer calls ``optimize_mirroring`` after
  its repairs (``flow/cts.tcl``); the placement stage's mirroring stands.
  The slice keeps it.
- The records of all four levels are renewed with ``--record`` from this
  run.

3. Layout
=========

Every level was laid out again at commit ``1274fdf`` with ``make -j3 gds
maxnum-gds`` at 8 threads, into an empty build folder (01:55 to 04:42).
Each level was then signed off with ``--record`` by its own target:
``make signoff-rce_slice`` and ``make signoff-maxnum-slice`` at 3 jobs
each while the top was built, and ``make signoff-rce`` and ``signoff run
signoff/rce_maxnum.toml`` (the command of ``make signoff-maxnum-top``,
whose ECO slice had just signed off) at 7 jobs each. The own checks ran
as their own targets: ``make scan-shift``, ``check-floorplan-slice``,
``check-floorplan-top``, ``check-stuck-at``, ``four-state``,
``check-shift-exception``, ``checks-timing`` and ``own-checks-maxnum``.

While the top's clock tree stage ran in the build, the same stage ran a
second time at once from a copy of the top's scan database, at 8 threads
in a folder of its own (03:12 to 03:25). The two databases were equal to
the byte, and the two logs equal but for the folder names. Whether the
later stages repeat from an equal clock tree database was not tried.

The top's stages read, in the flow's own timing::

    cts: wns 52.3 ps, tns 0.0 ps
    cts: hold wns 9.2 ps
    global_route: wns 8.3 ps, tns 0.0 ps
    global_route: hold wns -13.1 ps
    route: wns 23.0 ps, tns 0.0 ps
    post_route: wns -99.3 ps, tns -184.9 ps
    eco: 25 drivers strengthened or buffered for slew
    eco: 63 cells changed or added by the fixes of flow/rce/eco.tcl
    eco: wns 36.2 ps, tns 0.0 ps
    hold: 4 drivers strengthened or buffered for slew
    hold: 1628 hold buffers
    hold: wns 36.2 ps, tns 0.0 ps
    hold: hold wns 3.0 ps

Global routing ended with no overflow at both levels (top 18.0% of its
resources used, slice 37.5%). The slew rule found its largest nets at the
fix stage and, once more, at the hold stage::

    eco: wire11005 BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L, 639.9 ps on net11004
    eco: wire9295 BUFx16f_ASAP7_75t_R to BUFx24_ASAP7_75t_R, 515.1 ps on net9294
    hold: _19123_ INVx6_ASAP7_75t_R to INVx8_ASAP7_75t_R, 507.3 ps on slice_rst
    hold: _19120_ INVx5_ASAP7_75t_R to INVx6_ASAP7_75t_R, 360.6 ps on u_sync_bist_start.q

4. Results
==========

::

    SIGNOFF PASS rce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rce_slice_maxnum (not signed off): 28 passed; open: rtl; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN rce_maxnum (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

The ECO slice's open item is the pending row of its RTL check, and the ECO
top's levels check reads that verdict. The record check wrote the figures
of every level and compared none. The top's electrical check at SS::

    electrical:slew/func/SS: pass 0 pins over; worst _16774_/A 0.2927 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - rce_slice
     - rce
   * - setup at SS
     - +10.0 ps, ``_56554_/QN`` to ``u_l2port.l2_wb_data[133]_reg/D``
     - +36.2 ps, ``_28078_/QN`` to ``u_dist.g_link[0].link_data[14]_reg/D``
   * - hold at SS, FF
     - +14.9 ps, +9.2 ps
     - +23.2 ps, +3.0 ps (``u_stage.g_column[2].input_data[52]_reg`` to its macro's ``wdata_in[52]``)
   * - worst signal slew at SS
     - within 0.32 ns (electrical 25 of 25)
     - 0.2927 ns, ``_16774_/A``
   * - clock pin slew at TT, port skew at SS
     - 54.4 ps, 21.4 ps
     - 43.8 ps, 31.3 ps
   * - placed cells, cell area
     - 54,864, 8,712 um2
     - 35,727, 4,720.5 um2
   * - power at TT (estimate), IR drop
     - 51.8 mW, 0.375%
     - 295.0 mW, 1.69% VDD, 1.64% VSS
   * - mutants caught
     - 28 of 30, 18 of 20 (survivors 2, 25, 94, 95)
     - 27 of 30, 20 of 20 (survivors 6, 8, 27)
   * - coverage, lines and branches
     - 100%, 99.63%
     - 99.83%, 99.62%
   * - stride-0 rate
     - 215 lines per 1,000 cycles
     - 215 lines per 1,000 cycles

The top's setup is 21.4 ps below the +57.6 ps that the build of commit
``7d746f3`` elsewhere read; it is now the record.
The ECO top reads the same slack, slew and IR drop as the base top, with
295.3 mW.

The own checks on the base netlists: ``four-state`` pass (25 signals over
72 edges), ``scan-shift`` pass (14,453 and 60,770 shift cycles),
``checks-timing`` pass (flat setup +18.5 ps, hold +18.6 ps at SS and
+2.0 ps at FF; port clocks at most 29.6 ps from the flat mean, at
``u_stage.input_last_reg`` at FF; SLVT 0.43%; chains 0.07% and 0.09%;
utilization 64.1% and 20.3%; IR sum 2.067%), ``check-shift-exception``
pass (887 pins), ``check-floorplan-top`` pass (channels 5.09, 4.95 and
5.09 um, chains 656 to 658), ``check-floorplan-slice`` pass but for the
pending utilization row (59.5%), and ``check-stuck-at`` pass (97.41% and
95.07%). The utilization and IR sum items of ``checks-timing`` first ran
before the top's sign-off had written its report, failed on the missing
file, and passed when run again once it had. ``make own-checks-maxnum`` on the
ECO netlists ended with ``failed own checks: none``, its floorplan check
listing the same pending utilization row:
four-state, scan-shift (14,453 and 60,770 cycles), checks-timing (flat
setup +9.5 ps, hold +20.3 ps at SS and +2.0 ps at FF, port clocks at
most 29.5 ps, SLVT 0.41%, utilization 64.2% and 20.3%, IR sum 2.068%),
the shift exception, and stuck-at (97.42% and 95.07%).

5. Not run
==========

- One uninterrupted ``make signoff`` on commit ``1274fdf``, and a second
  build of it, so a rebuild's repeat of the top's figures is not shown
  beyond the clock tree stage.
- ``--release`` and ``make handoff-only``.
- Transition coverage (``make check-transition``) on these netlists.

``.ci/run`` on a clean clone of commit ``8112a3b`` with an empty home
folder passed its 12 steps in 14 min 27 s.
