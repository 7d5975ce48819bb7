.. =============================================================================
.. 014_staging_gaps.rst     Staging macro gaps, incremental post-route, ECO
.. =============================================================================

=====================================
Run 014: Staging Macro Gaps
=====================================

1. Cause
========

In run 012 the top's global route needed 51 extra iterations after the
repair, and the post-route stage's full route needed 60. The full route
detoured the staging macros' read data nets (196 fF on ``rdata_out[20]``,
setup -2,495 ps at sign-off) and slice 0's clock trunk (509 ps between two
trunk buffers, hold -391.5 ps). The incremental route that had served before
stopped there with ``GRT-0232`` (congestion too high).

The congestion sat at the staging macros. Each ``fakeregfile_128x64`` has
its 210 signal pins on its west edge (M4, 33.6 um), and the macros stood
5 um apart, so each macro's wires left through a gap of 3 um inside the
halos, with no rows. The hold buffers of its 146 inputs had to stand outside
the gap, and every wire had to leave the gap vertically on M3, M5 or M7 or
cross the neighbouring macro.

2. Changes
==========

Commit ``dd55685``:

- ``MACRO_GAP`` of the top from 5 to 12 um. The rows in the gaps, 10 um wide
  inside the halos, are kept, and each crosses three or four M5 strap pairs.
  The staging row now spans x = 116.0 to 266.9 um (was 140.5 to 242.4 um).
  The die is unchanged.
- The post-route stage's global route has its own setting,
  ``POST_ROUTE_FULL_REROUTE`` (top 0, incremental; a level that does not set
  it keeps the incremental route, which is the slice's path). If the
  incremental route stops (``GRT-0232``), the stage routes every net again
  and says so in the log (``FLW-0043``). It did not stop in this run.

Commit ``d0ef553``: the floorplan and scan check of both levels joins
``make own-checks``, and its bad run also holds a top case
(``tests/cases/floorplan_top_bad_facts.json``), which fails on a raised
slice, a NoC pin on the south edge and an L2 pin off its slice.

Commit ``a920782``: the top's ECO fixes (section 5) and two ECO procedures
in ``flow/eco.tcl``, ``buffer_loads`` (one buffer, at a given place, in front
of a group of load pins) and ``move``.

3. Build
========

Both levels were built at 8 threads in the build folder of the session. The
slice's stages from post-route on ran again at ``dd55685``, since
``flow/post_route.tcl`` changed, and its ECO stage at ``a920782`` and
``37684ce``, since ``flow/eco.tcl`` changed. Each time the final database,
netlist and views came out byte for byte as in run 012 (the SPEF differs in
its date line only; the GDS, of the same size, in 1,014 bytes, which were not
traced further), and the slice's sign-off gave ``SIGNOFF PASS``. The top was
built from synthesis on. Stage times of the top (seconds): clock tree 565,
global route 510, detailed route 921, post-route 1,061, ECO 522.

4. Top, Stage by Stage
======================

The following table compares the top's stages with run 012. Slack is the
flow's own, at SS for setup and SS or FF for hold, on global-route estimates
or extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 012
     - Run 014
   * - Clock tree, hold buffers
     - 4,399
     - 5,004
   * - Global route before repair, setup (ps)
     - -99.7
     - +6.4
   * - Global route, extra iterations (first, after repair)
     - 18, 51
     - 11, 10
   * - Global route after repair, setup and hold (ps)
     - -15.5, -28.7
     - +29.6, -12.8
   * - Global route wire length (um)
     - 434,501
     - 389,418
   * - Detailed route, setup and hold (ps)
     - -22.0, -32.0
     - -30.4, -18.0
   * - Post-route global route
     - full (60 extra iterations), 575,172 um
     - incremental, no stop
   * - Post-route, setup and hold (ps)
     - not kept (sign-off -2,495, -391.5)
     - -101.8, -17.5
   * - ECO, setup and hold (ps)
     - no fixes
     - +11.3, +2.7

The global route's usage after the repair was 17.0% in all, M2 22.4%, M3
19.7%, M4 21.0%, M5 11.6%, M6 21.9% and M7 3.4%, with no overflow.

After the post-route repair, every ``clk_core`` path met setup (+13.7 ps
worst). The four misses were the scan outputs ``scan_out[1]`` to
``scan_out[4]`` (``clk_reg`` register to port, 555.5 ps allowed), whose
output buffers stood in the row under slice 0, 180 um south of the chain's
last register::

  wire9662/Y (BUFx16f_ASAP7_75t_R) at (5.4, 183.9) um     240.1
  wire11608/Y (BUFx2_ASAP7_75t_L) at (7.5, 183.3) um      271.3   41.2 fF
  wire4425/Y (BUFx4f_ASAP7_75t_L) at (15.2, 3.8) um       558.2
  output3066/Y (BUFx12f_ASAP7_75t_SL) at (1.2, 3.2) um    607.0
  scan_out[1] at (0, 91.3) um                             657.3   slack -101.8

The scan outputs stand on the west edge beside slice 0, where no rows are
(the 5 um side margin is cut), and the legalizer put their buffers at the
nearest sites, which lay in the south row.

5. ECO Fixes
============

``flow/rce/eco.tcl`` names each fix with the sign-off item that it answers,
from a sign-off run on the post-route database
(``signoff run signoff/rce.toml --only slack,clocks,electrical,ir,corners,parasitics``).
That run read:

.. list-table::
   :header-rows: 1

   * - Item
     - Post-route database
   * - Setup at SS
     - -101.8 ps at ``scan_out[1]``, 4 of 1,447 output endpoints
   * - Hold at FF and TT
     - -17.5 ps and -5.0 ps, 44 and 1 of 12,310 endpoints
   * - Signal slew at SS
     - 0.64 ns at ``wire4425/A``, 49 pins over 0.32 ns
   * - Clock pin slew at TT
     - 115.8 ps at ``_26229_/CLK``, 31 of 4,613 pins over 60 ps
   * - Port skew at SS
     - 63.4 ps at ``u_stage.input_last_reg``, 2 of 522 over 55.6 ps
   * - IR drop
     - 1.700% VDD, 1.655% VSS (met, see section 7)

The fixes are:

- Scan outputs: the last two repeaters and the output buffer of
  ``scan_out[0]`` to ``scan_out[4]`` move to the strip's south-west corner,
  beside the repeater before them.
- Slew: the core reset buffer ``wire3249`` drove 40 loads over 20 x 30 um
  with 7.5 kOhm of wire; two BUFx8 take its two far groups. Seven INVx1 and
  two AO21x1 that drive link data 93 to 165 um become INVx3 and AO21x2.
- Clock pin slew: a BUFx4f beside each of four far register groups of
  ``clknet_leaf_22``, ``clknet_leaf_41`` and ``clknet_leaf_29``, one beside
  a register 88 um from ``clknet_leaf_42``'s buffer, and one in front of
  link 1's clock gate, 88 um from ``clknet_leaf_6``'s buffer.
- Port skew: ``u_stage.input_last_reg`` takes its clock one buffer up the
  tree, from ``clknet_3_6_0_clk_core_regs``.
- Hold: one to three BUFx2 in front of each of the 63 endpoints under +3 ps
  at FF in the flow (least setup slack among them 126 ps), and two in front
  of ``u_stage.input_row[0]_reg/SI``, which the earlier clock of
  ``input_last_reg`` took to -3.7 ps in a trial of the stage on a copy of
  the database.

The ECO stage took four rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Where
     - Result
   * - fixes above less the last two buffers
     - a copy of the post-route database
     - setup +13.2 ps, hold -3.7 ps at ``u_stage.input_row[0]_reg/SI``
   * - commit ``a920782``
     - the build
     - setup +11.3 ps, hold +2.7 ps in the flow; sign-off found 20 new nets
       without wires (routing, LVS and parasitics fail, section 7)
   * - commit ``2f9be37`` (pins of new cells connected again after the
       incremental route's start)
     - a copy
     - the new check of the stage (``FLW-0058``) stopped it: the same 20
       nets had no wire
   * - incremental route started before the fixes, at both levels
     - a copy, and the slice in the build
     - every net routed, setup +11.4 ps, hold -16.7 ps at 8 endpoints; the
       slice's final database changed (setup +0.1 ps against +0.2 ps, SS and
       FF views different)
   * - commit ``37684ce``: ``begin_fixes`` in the top's fixes only, and hold
       buffers for the 8 endpoints
     - the build
     - setup +13.2 ps, hold +2.9 ps (with ``f285be7``, which names the
       macro pins so that ``get_pins`` matches them)

The incremental global route takes only the nets that change after it
starts. A fix that creates a cell before that start leaves the cell's new
nets unmarked, unless the legalization then moves the cell. At the slice
that never happened, and the slice keeps the older order, since starting the
route first changed its routed database and its timing views, which every
stage of the top takes as input. With its old order the slice's stages
reproduced its final database, netlist and views byte for byte at commits
``dd55685``, ``a920782`` and ``37684ce``.

6. Hold Buffers by Endpoint
===========================

The final top holds 7,807 hold buffers. Each is counted once, by the
endpoint that its output reaches through further buffers (up to eight
cells).

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - Hold buffers
   * - staging macros, ``wdata_in``
     - 2,489
   * - ``u_stage`` registers, D (NoC input registers and others)
     - 2,240
   * - ``u_addrgen`` registers, D
     - 1,193
   * - ``u_dist`` registers, D and SI
     - 846
   * - other registers, SI
     - 525
   * - other registers, D
     - 245
   * - not traced within eight cells
     - 186
   * - slice inputs
     - 42
   * - staging macros, ``raddr_in``, ``ren_in``, ``wen_in``
     - 39
   * - ``u_stage`` registers, ENA (clock gates)
     - 2

The count grew from run 010's 3,492 at the clock tree stage; it was not
traced further which pins added the most.

7. Sign-off of the Intermediate Databases
=========================================

On the ECO database of ``a920782``, sign-off (full run, stopped before DRC
and mutants) found the 20 open nets of section 5 in routing, LVS and
parasitics, and otherwise met slack, signal slew and IR drop; its clock
check was not reached.

On the database of ``f285be7`` (every net routed), the full run passed
everything it reached but the clock check, where port skew at SS was
59.7 ps against 55.6 ps at 64 of 522 port registers, all of them the NoC
input registers of staging column 7, 59.7 ps before the mean (clock pin
slew and the TT and FF skews met). The run was stopped before DRC and
mutants. The project's flat timing on that database missed setup by 2.5 ps
at SS (``scan_in[4]`` into slice 0's chain 4, through a BUFx2 that drove
21.7 fF) and hold by 7.2 ps at FF at two top registers fed from slice 1.
Commits ``93f1a32`` and ``81f0b2d`` add a buffer in front of column 7's
clock gate, a BUFx4f for that input buffer and a hold buffer at each of the
two registers.

A sign-off run on the database of ``81f0b2d`` with the pending rows of
slack, signal slew and IR removed met every item it reached before it was
stopped (all but DRC and mutants); its one failure was the pending row of
the clock item, under which nothing failed any more. The row was removed (commit ``13957d7``) and the run of section
8 made.

8. Sign-off
===========

``signoff run signoff/rce.toml --record`` on the final database (ECO of
``81f0b2d``, pending list of ``13957d7``) gives::

  SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and ``signoff run signoff/rce_slice.toml`` at ``37684ce`` gives::

  SIGNOFF PASS rce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/rce.toml --release`` (own output folder) on the same
database, with the figures of the first run recorded, gives::

  SIGNOFF PASS rce: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The following table gives the top's figures against run 012.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 012
     - Run 014
   * - Setup at SS (ps)
     - -2,495.0
     - +11.4 (``u_slice3/scan_out[3]`` to a distributor scan input)
   * - Output setup at SS (ps)
     - -145.4
     - +156.2 (``scan_out[4]``)
   * - Hold at SS and FF (ps)
     - -391.5 and -355.4
     - +32.3 and +2.9 (``u_stage.g_column[6]`` write enable)
   * - Signal slew
     - 3.877 ns at 293 pins
     - met
   * - Clock pin slew at TT (ps)
     - 172.0 at 51 pins
     - 45.9
   * - Port skew at SS (ps)
     - 100.9 at 159 of 522
     - 55.1 (limit 55.6), ``_26130_``
   * - IR drop, VDD and VSS
     - 2.24% and 2.03%
     - 1.70% and 1.66% (share 1.8%)
   * - Wire length (um)
     - 485,541
     - 335,308
   * - Power in the workload at TT (mW)
     - 296.0
     - 293.3, with the slices
   * - DRC, LVS, routing, gatesim, mutants
     - pass
     - pass (gatesim 24 of 24, mutants 30 of 30 and 20 of 20)

Sign-off's worst setup path at SS (``timing/func/SS/setup.rpt``, times in
ns) is a scan path from slice 3, launched on the falling edge, into the
distributor, timed in func mode::

     1   24.3636    0.1252    0.4239    1.1952 v u_slice3/scan_out[3] (rce_slice)
     1    7.4107    0.0239    0.1088    1.3040 v wire4563/Y (BUFx12f_ASAP7_75t_SL)
     1   15.5108    0.0257    0.0472    1.4404 v wire4560/Y (BUFx12f_ASAP7_75t_R)
                    0.0460    0.0132    1.4536 v u_dist.g_entry[4].entry_owner[1]_reg/SI (SDFHx1_ASAP7_75t_L)
                                        1.4650   data required time
                                        0.0114   slack (MET)

The IR drop is the third attempt of the plan and the first to meet
the top's 1.8% share: the staging macros' 24 mW now spread over 151 um
instead of 102 um. ``scripts/ir_map.py`` on sign-off's ``ir`` folder::

  VDD: 98036 pins, worst drop 1.700% at (160.9, 214.7) um
    region staging_row: 39188 pins, worst 1.700%, median 0.678%
    region slices: 6465 pins, worst 0.847%, median 0.295%
  VSS: 98036 pins, worst drop 1.655% at (187.1, 209.5) um
    region staging_row: 39566 pins, worst 1.655%, median 0.704%
  worst drop in % per 25 um tile (VDD), rows y = 225 and 200 um
     225  0.14  0.42  0.29  0.19  0.46  1.12  1.40  1.43  0.75  0.91  1.04  0.60  0.18 ...
     200  0.15  0.40  0.33  0.31  0.39  1.26  1.70  1.52  0.93  1.11  1.54  0.48  0.20 ...

The largest segment currents are 4.38 mA on M8 and 5.12 mA on M9 (VSS).

9. Own Checks
=============

``make own-checks`` was not run as one target; its checks were run one by
one on the final netlists and sign-off's reports of section 8 (flat timing
a second time after the first read a sign-off folder that was being
written):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``four-state``
     - pass, 25 signals over 72 ``clk_core`` edges
   * - ``scan-shift``
     - pass at both levels, 13,724 and 56,981 shift cycles
   * - ``check-flat-timing``
     - pass, 40 of 40: setup +0.2 ps at SS, hold +0.5 ps at SS and +2.4 ps
       at FF, shift hold +4.5 ps at FF
   * - ``check-port-clock``
     - fail, 15 of 20: NoC registers +69.1 ps at SS and +54.8 ps at FF
       (``_26130_``), slice 1 and 2 L2 port registers -37.0 and -41.9 ps,
       slice 3 +35.1 ps at SS, against 30 ps
   * - ``check-slvt-share``
     - pass, 1.85% of 238,095 cells
   * - ``check-chain-balance``
     - pass, spread 0.00% and 0.03%
   * - ``check-utilization``
     - pass, slice 61.4%, top 17.5% of the core outside the macros
   * - ``check-ir-sum``
     - pass, 1.700% + 0.425% = 2.125% (limit 2.4%), 2.656% at 1.25 times
   * - ``check-shift-exception``
     - pass, 887 of 887 macro data pins, 17 of 17 enables held at 0
   * - ``check-floorplan-slice``, ``check-floorplan-top``
     - pass

The four-state, scan-shift and shift-exception checks first ran on the ECO
database of ``f285be7`` and then again on the final one, with the same
results; the others ran on the final one.

10. Not Run
===========

- One uninterrupted ``make signoff`` from a clean checkout.
- The hand-off views (``make handoff``) of run 014.
