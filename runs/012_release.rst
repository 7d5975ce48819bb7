.. =============================================================================
.. 012_release.rst          Release run of both levels
.. =============================================================================

=====================================
Run 012: Release 1.0
=====================================

1. Build
========

Run 012 was built at 8 threads in a clean clone with an empty ``build``
folder, in three parts:

1. ``make signoff`` at commit ``20fd217``, stopped once the slice's GDS was
   written.
2. ``make signoff`` at commit ``d61a099``, which changes only the Makefile's
   ``signoff`` target, so that the partition's sign-off runs beside the
   top's flow. Every stage finished in part 1 was reported up to date. The
   slice's sign-off gave ``SIGNOFF PASS``, and the top's post-route stage
   stopped (section 3).
3. At commit ``9e1f58e``, which changes the post-route script only in the
   top's path: ``make -o views -o slice-gds signoff-rce`` and then
   ``make own-checks``. The ``-o`` options keep make from rerunning the
   slice's post-route stage, whose key changed with the script although its
   path through it did not. The slice's sign-off of part 2 therefore stands
   for the slice.

Stages rerun only when the content of their inputs changes, so every stage
of the release came from the scripts of ``9e1f58e``, the release candidate,
apart from the slice's stages from post-route on, which ran the same path
of the scripts of ``20fd217``. ``signoff run --release`` was run on the
slice after part 2 and gave ``SIGNOFF PASS``.

The slice was built again to the same figures as run 010 (post-route setup
-16.9 ps, after the ECO stage +0.2 ps, hold +5.1 ps in the flow's own
report). Its stage times at 8 threads were:

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - Synthesis to scan stitching
     - 226
   * - Clock tree
     - 482
   * - Global route
     - 459
   * - Detailed route
     - 1,209
   * - Post-route repair with the full reroute
     - 1,382
   * - ECO
     - 611
   * - GDS and views
     - 127

2. Global Route at the Top
==========================

An earlier attempt of this run, at commit ``1068211`` on another machine,
came out of the top's global route stage with absurd parasitics. After the
incremental global route that follows the repair, the stage read::

  global_route_before_repair: wns -99.7 ps
  global_route: wns -1241.9 ps
  global_route: hold wns -475 ps

The worst paths ran through nets that the repair had touched, such as a
staging macro's read data net of 153 fF driving an AO21 with 2.45 ns of
delay. The incremental route keeps the routes of every other net and lays
the changed nets into what is left, so some of them were detoured across the
die. That machine stopped before the run ended, and its logs are lost.

Since commit ``20fd217`` the top routes every net again after the repair
(``GR_FULL_REROUTE``), and the slice keeps the incremental route, which
never detoured there. The full route needed 51 extra iterations against 18
for the first one and took the stage from about 15 to 37 minutes. It ended
with no overflow:

.. list-table::
   :header-rows: 1

   * - Top, global route stage
     - Commit ``1068211`` (incremental)
     - Run 012 (full reroute)
   * - Setup before the repair (ps)
     - -99.7
     - -99.7
   * - Setup after the repair (ps)
     - -1,241.9
     - -15.5
   * - Hold after the repair (ps)
     - -475
     - -28.7
   * - Wire length (um)
     - not kept
     - 434,501
   * - Overflow
     - not kept
     - 0

During the full reroute the parasitic estimator printed ``EST-0026``
(missing route to a pin) for nets that the router had not yet finished, up
to its message limit of 1,000. The estimate after the route, from which the
figures above come, was not checked for such nets.

3. Post-Route at the Top
========================

The post-route stage repairs on extracted parasitics, legalizes the new
cells and routes every signal net again. At the top, the incremental global
route after the repair stopped at once::

  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The same incremental route with no change passes on the routed database, so
the stop comes from the repaired nets. The incremental route keeps every
other route, which after the full route of the global route stage leaves
little room. Since commit ``9e1f58e`` the top's post-route stage also routes
every net again, with the layer adjustments of the global route stage. It
needed 60 extra iterations, took 31 minutes and ended with no overflow, but
the wire length grew from 434,501 um at global route to 575,172 um, with
1,738 nets more from the repair.

4. Sign-off
===========

The sign-off of the slice gave ``SIGNOFF PASS rce_slice: 28 passed``, and
``signoff run --release`` gave the same. The top gave::

  SIGNOFF FAIL rce (not signed off): 24 passed; failed: record; open: ir, slack, clocks, electrical

Its one failed item is the record, because the recorded figures of
``runs/signoff.csv`` were those of run 010. A second top sign-off with
``--record`` wrote the figures of run 012 into that file, and gave::

  SIGNOFF OPEN rce (not signed off): 24 passed; open: ir, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The following table gives the figures of both levels.

.. list-table::
   :header-rows: 1

   * - Item
     - rce_slice
     - rce
   * - Verdict
     - PASS
     - FAIL (record); OPEN with run 012 recorded
   * - Setup at SS (ps)
     - +0.151
     - -2,495.0 (366 endpoints)
   * - Output setup at SS (ps)
     - +54.3
     - -145.4 (303 endpoints)
   * - Hold at SS and FF (ps)
     - +21.9 and +5.1
     - -391.5 and -355.4
   * - Signal slew, worst (ns)
     - 0.289 (met)
     - 3.877 at 293 pins over 0.32
   * - Clock pin slew at TT (ps)
     - 49.2
     - 172.0 at 51 of 4,613 pins
   * - Port skew at SS (ps)
     - 18.7
     - 100.9 at 159 of 522 port registers
   * - IR drop, VDD and VSS
     - 0.42% and 0.43%
     - 2.24% and 2.03%
   * - Placed cells, utilization
     - 51,638, 61.4%
     - 32,234, 78.8% with the macros
   * - Wire length (um)
     - 375,825
     - 485,541
   * - Power at TT (mW)
     - 51.7
     - 296.0, with the slices
   * - DRC, LVS, routing
     - pass
     - pass
   * - Bench, coverage, gate-level runs
     - pass (gatesim 24 of 24)
     - pass (gatesim 24 of 24)
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20

The worst setup path of the top starts at a staging macro, whose read data
net was detoured by the post-route global route::

  u_stage.g_column[1].u_sram.u_macro/rclk                          0.4823
   6  196.1629  0.0932  0.2398  0.7221 v u_stage.g_column[1].u_sram.u_macro/rdata_out[20]
   1    0.5743  0.0172  2.2464  2.9685 v _27329_/Y (OR3x1_ASAP7_75t_L)
   1    1.5778  0.0220  0.0363  3.0048 v _27330_/Y (AO22x1_ASAP7_75t_L)
   1  122.1398  0.4923  0.0796  3.0844 v _27331_/Y (OA31x2_ASAP7_75t_L)
   1    0.5847  0.0902  1.0386  4.1230 v _27332_/Y (OA21x2_ASAP7_75t_L)
                                 -2.4950   slack (VIOLATED)

The worst hold path runs from ``l2_0_fill_data[127]`` into slice 0, and the
worst IR drop lies at the staging macros, 15.7 mV on VDD at
``u_stage.g_column[2]`` (171.4, 214.7) um and 14.2 mV on VSS at
``u_stage.g_column[5]`` (211.5, 214.3) um. The top's figures are worse than
those of run 010 (setup -148.6 ps, hold -23.7 ps, IR 2.15%), whose routed
database is not kept. The cause is the full route after the post-route
repair of section 3, and the next round must repair after routing without
a full global route of the top, or give the staging macros' pins more room.

5. Own Checks
=============

``make own-checks`` ran on the final netlists of both levels. The
following table gives each check's result.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``four-state``
     - pass, 25 signals known or at their reset value over 72 ``clk_core``
       edges
   * - ``scan-shift``
     - pass at both levels (run 012 test results)
   * - ``check-flat-timing``
     - fail, 22 of 40 items pass: setup -2,495 ps at SS, hold -348.6 ps at
       SS and -309.8 ps at FF, shift hold -287.3 ps at FF
   * - ``check-port-clock``
     - fail, 7 of 20 items pass
   * - ``check-slvt-share``
     - pass, 1.88% of 238,786 cells
   * - ``check-chain-balance``
     - pass, spread 0.00% and 0.03%
   * - ``check-utilization``
     - pass, slice 61.4%, top 17.7% of the core outside the macros
   * - ``check-ir-sum``
     - fail, 2.242% + 0.425% = 2.667% against 2.4%
   * - ``check-shift-exception``
     - pass, 887 of 887 macro data pins, 17 of 17 enables held at 0

The port clock check shows the cause of the hold misses into slice 0. Its
registers are clocked 895.6 to 928.0 ps after the edge at SS, against a flat
mean of 575.2 ps, while slices 1 to 3 lie at 407.6 to 512.1 ps::

  FAIL  port_clock/l2_0/SS   898 registers, clk_core 895.6 to 928.0 ps (spread 32.4 ps, mean 575.2 ps), worst +352.8 ps at u_slice0/u_l2port.l2_rd_addr[38]_reg, limit 30 ps
  FAIL  port_clock/l2_1/SS   898 registers, clk_core 407.6 to 439.8 ps (spread 32.1 ps, mean 575.2 ps), worst -167.6 ps at u_slice1/u_l2port.g_hold[0].stored_data[60]_reg, limit 30 ps

The clock nets were routed again with every other net in the post-route
stage. The flat hold path into slice 0 shows its clock trunk net with a
load of 99.4 fF and 509 ps from one trunk buffer to the next::

     1   99.4   20.4   46.3  123.1 ^ clktrunk_u_slice0_1/Y (BUFx16f_ASAP7_75t_L)
     1   16.0   59.9  509.0  632.1 ^ clktrunk_u_slice0_2/Y (BUFx12f_ASAP7_75t_L)
     2   15.3   25.3   44.5  676.6 ^ clkbuf_u_slice0/Y (BUFx12f_ASAP7_75t_L)

6. Not Checked
==============

The slice's post-route stage was not run again at ``9e1f58e`` (section 1).
No ECO fix was named for the top, so its ECO stage only wrote the final
views. The third IR attempt of run 010's plan was not made.
