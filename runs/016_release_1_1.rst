.. =============================================================================
.. 016_release_1_1.rst      Release 1.1, one uninterrupted clean build
.. =============================================================================

=============================
Run 016: Release 1.1
=============================

1. Build
========

Release 1.1 was built from a clean clone of commit ``ae9726e``, placed where
sign-off's lock check applies (it was not applicable in run 015), with
``build`` linked to an empty folder. The commits after run
015 change only the README and the run records, so the build read the same
inputs as run 015. One ``make signoff`` ran at 8 threads (``SIGNOFF_JOBS``
6), started at 22:45:24 and ended at 01:41:24 (UTC), 10,560 s, with exit
status 0. No commit was moved into the clone while it ran.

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
     - 186
     - 410
     - 417
     - 990
     - 1,054
     - 514
     - 129
   * - rce
     - 251
     - 577
     - 519
     - 813
     - 878
     - 471
     - 12

The slice's views were written at 23:46:58 and its sign-off ended at 00:06:40,
beside the top's flow. The top's GDS was written at 00:45:30, its sign-off
ended at 01:24:31 (39 minutes), and the own checks ran from there to the end.

2. Verdicts
===========

The build's own sign-off runs gave::

    SIGNOFF PASS rce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rce: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check ran at both levels in this clone (``PASS lock 2 of 2``), so
each level passed one more check than in run 015, where it was not
applicable. The record check passed at both levels (20 of 20 and 21 of 21),
so no figure moved beyond the record's 2% and ``--record`` was not run.

On the same build, ``signoff run --release`` with its own ``--out`` gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict with the release bars
   * - rce_slice
     - ``SIGNOFF PASS rce_slice: 29 passed``
   * - rce
     - ``SIGNOFF PASS rce: 30 passed``

The own checks, run by ``make signoff`` after both sign-off runs, ended with
``failed own checks: none``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state
     - pass, 25 signals known or at their reset value over 72 ``clk_core``
       edges
   * - scan shift
     - pass, 8 chains at each level (1,389 at the slice in 13,724 shift
       cycles, 6,116 to 6,118 at the top in 56,981), every macro enable
       held in shift
   * - flat timing
     - 40 of 40, worst setup +0.2 ps at SS, hold +3.0 ps at FF; link into
       a slice 287.2 of 667 ps and 71.9 of 444 ps, link out 385.0 of 444 ps
       and 124.0 of 667 ps (func, SS)
   * - port clock
     - 20 of 20, worst -27.6 ps at SS (slice 1's L2 registers) and +27.1 ps
       at FF (``u_stage.input_last_reg``), limit 30 ps
   * - SLVT share
     - 1.85% (slice 2.09%, top 0.23%)
   * - chain balance
     - slice 0.00%, top 0.03%
   * - utilization
     - slice 61.4%
   * - IR sum
     - 1.700% + 0.425% = 2.125% at the workload, 2.657% at 1.25 times
   * - shift exception
     - 887 of 887 macro data pins matched, 17 of 17 enables held
   * - floorplan
     - every item passes at both levels

The hand-off (``make handoff-only``, 4 threads) ran on the same build in
590 s, and its manifests name commit ``ae9726e``.

3. Comparison with run 015
==========================

Every file of the two level folders (stage databases, netlists, DEF, SPEF,
views, GDS and reports, leaving out logs) was compared byte for byte with
the run 015 build, 88 files at the slice and 81 at the top:

- The synthesized netlists, the final netlists (``final.v``), the final
  DEF of both levels and the slice's views (LEF, Liberty at SS, TT and FF,
  clock arrival files) are equal.
- The SPEF files differ only in their ``*DATE`` line.
- Every stage report is equal except the slice's ``place.rpt``, where one
  endpoint of its top-ten list (``u_l2port.l2_wb_data[13]_reg/D``) reads an
  arrival of 1005.5 ps instead of 1005.6 ps, and ``runtime.txt``.
- The ``.odb`` and GDS files differ in bytes. Their contents were not
  compared object by object; the DEF and netlists written from the final
  databases are equal.

The sign-off figures are those of run 015:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 015
     - Run 016
   * - slice setup, hold
     - +0.15 ps, +5.1 ps
     - +0.15 ps, +5.1 ps
   * - top setup, output setup
     - +10.3 ps, +156.2 ps
     - +10.3 ps, +156.2 ps
   * - top hold at SS, FF
     - +21.8 ps, +3.0 ps
     - +21.8 ps, +3.0 ps
   * - top port skew, clock slew
     - 28.5 ps at FF, 45.3 ps
     - 28.5 ps at FF, 45.3 ps
   * - top worst signal slew
     - 0.3199 ns (``wire3860/A``)
     - 0.3199 ns (``wire3860/A``)
   * - IR drop, top VDD and VSS, slice
     - 1.70%, 1.64%, 0.43%
     - 1.70%, 1.64%, 0.43%
   * - top power (TT, workload)
     - 293.3 mW
     - 293.3 mW
   * - top wire length
     - 335,359 um
     - 335,359 um
   * - cells, top and each slice
     - 31,561, 51,638
     - 31,561, 51,638
   * - checks passed, slice and top
     - 28, 29 (lock not applicable)
     - 29, 30

4. Hold buffers of the top
==========================

The top's final database holds 7,807 hold buffers (BUFx2, named ``hold<N>``
by the timing repair), about a quarter of its cells: 5,004 from the clock
tree stage, 1,563 from global route and 1,240 from post-route repair. The
count was taken on this run's ``final.odb`` and equals run 015's, buffer by
buffer. Each buffer was traced to the first register or macro pin that it
reaches, and each endpoint's hold slack was read with the buffer chain's
delay taken out (final database, extracted parasitics, func mode, FF, with
SS for comparison). The flow repairs hold with ``rce_flow.sdc``, which leaves
``scan_en`` free, so shift paths and functional paths are repaired together.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Buffers
     - Needed in func mode
     - Only for the repair's margin
     - Met or untimed without them
   * - staging macros' ``wdata_in``
     - 2,483
     - 2,447
     - 19
     - 17
   * - NoC input registers (D)
     - 2,000
     - 2,000
     - 0
     - 0
   * - ``u_addrgen`` registers (D)
     - 1,176
     - 827
     - 5
     - 344
   * - ``u_dist`` and other ``u_stage`` registers (D)
     - 745
     - 441
     - 207
     - 97
   * - scan inputs (SI)
     - 1,053
     - 79
     - 804
     - 170
   * - other
     - 350
     - 78
     - 72
     - 100

Of the last row, 100 buffers are needed only in shift mode (snapshot data
into ``clk_reg`` and three synchronizer first stages).

The causes are three:

- **Staging write data.** The macro view asks 50 ps of hold on
  ``wdata_in``, ``waddr_in`` and ``wen_in``. The write data registers sit
  behind the column clock gates and are clocked at 258 to 268 ps at FF, and
  the ``wclk`` pins of columns 0 to 7 lead them by 14, 11, 25, 13, 0, -6,
  -45 and -17 ps, where ``SRAM_CLOCK_LEAD_PS`` asks 30 ps. With a 49.5 ps
  data path, the median write data bit misses hold by 28.8 ps at FF without
  buffers, which the repair meets with about five BUFx2 a bit. The clock
  tree stage can tap a macro clock only on the free register tree, since its
  candidate nets stop at the clock gates, and seven of the eight taps hang on
  the root net ``clknet_0_clk_core_regs``; its log shows columns 3 to 7
  ending 13.5 to 51.1 ps behind their targets. The hold time, not the lead
  setting, demands the buffers: even with the full 30 ps lead, each
  column's median bit would be 0 to 8 ps short.
- **Late free register tree.** The 1,419 registers on the free tree are
  clocked at a mean of 309.0 ps at FF, the gated branches at 257.8 to
  268.3 ps. The tree was balanced at SS before the macro taps loaded the
  root net (78 fF, nine loads), and routing added more. A ``u_addrgen``
  register capturing ``u_descq.head_data`` (launched behind
  ``u_head_gate`` at 243.5 ps, captured at 324.5 ps, 45.0 ps of data path)
  misses hold by 33.9 ps without buffers.
- **NoC inputs.** The input budget's minimum delay of 0 counts from the
  register nearest the mean clock arrival, whose early clock (259.4 ps at
  FF) is taken without common-path credit against column registers clocked
  at 283.2 ps; through a 17.6 ps port path the slack is -17.4 ps.

The change that would remove most of them is to clock each staging macro
from its own column branch, two buffers above the column clock gate,
through one BUFx4f at the tap, with ``SRAM_CLOCK_LEAD_PS`` at 40 ps; the
clock tree stage then needs the nets above the launching registers' gates
among its candidate taps. Tried on the clock tree stage's database with its
hold buffers removed (placement parasitics, in memory only), this gave
leads of 22 to 44 ps at FF and 36 to 76 ps at SS, a worst write data hold
slack of +9.7 ps with no buffer, and macro setup above 539 ps at SS. A count
model (one BUFx2 per 11.5 ps of missing slack, 15 ps margin), which gives
7,364 on the final database against the real 7,807, puts the saving at
about 2,400 buffers at the write data and 300 at ``u_addrgen``, for eight
BUFx4f. The risk is at the NoC inputs: an earlier free tree moves the mean
clock arrival, and with it the NoC budget, 10 to 13 ps earlier at SS, which
the model answers with about 785 more buffers unless the column gates are
centred again. A minimum NoC outside delay of about 50 ps would remove the
2,000 NoC input buffers, but that is the NoC side's to agree. None of this
was built: the figures come from timing reports and the in-memory trial,
not from a run of the flow, and the design is unchanged.

The OpenROAD scripts of this study were run outside the repository and are
not part of it.

5. Not run
==========

- ATPG or fault grading: stuck-at coverage is not measured.
- The seed-7 mutant draw was not repeated at the top.
- The ``.odb`` and GDS files were not compared object by object with run
  015's.
