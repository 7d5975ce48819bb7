.. =============================================================================
.. 010_closure.rst          BIST register stage, bump pads and the ECO stage
.. =============================================================================

===================================
Run 010: Closure at One Commit
===================================

1. Change
=========

Run 008 left the slice signed off at an older commit and the top at global
routing, 158.3 ps short of setup on the BIST select into the queue macro.
This run rebuilt both levels from synthesis with the following changes.

- Each SRAM wrapper registers its own copy of the BIST controls beside its
  macro, and holds the macro's enables low while ``scan_en`` is high. The
  top's shift SDC leaves the macros' 887 address, data and write-enable pins
  untimed, and the flow SDC drops their hold from ``clk_reg``.
- The partition's outline is fixed by dimensions (87.858 x 175.770 um core).
- The clock tree stage delays ``clk_reg`` to the core mean before it taps the
  SRAM clocks. The queue macro's target had been computed from ``clk_reg``
  launchers at their undelayed arrival, about 87 ps at FF.
- Each bump lands on a 16 um pad of its own rail on M9 and M8, and the IR
  sources lie 2 um apart along every strap under the pad.
- ``post_route`` writes ``post_route.odb``, and a new ``eco`` stage applies
  the fixes that ``flow/LEVEL/eco.tcl`` names and writes the final database.

2. Slice
========

The slice was built from synthesis at 8 threads. Post-route repair ended at
-16.9 ps, with every failing path starting at
``u_table.operand_buffer_index[1]_reg``::

  clock network delay (propagated)   366.0   launch, leaf clknet_leaf_66
  clock network delay (propagated)   306.7   capture, g_lane[7] old_operand
  slack (VIOLATED)                   -16.9

The register's input had 345 ps of setup slack, so the ECO stage clocks it
from the net above its leaf. That left +3.0 ps of hold on the scan path to
the next flop on its chain, and a BUFx2 in front of that scan input restores
it. The following table gives the stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - post_route (SPEF)
     - -16.9
     - +5.1
   * - eco, register clock moved
     - +0.2
     - +3.0
   * - eco, and the scan input buffer
     - +0.2
     - +5.1
   * - sign-off
     - +0.15
     - +5.1

``signoff run signoff/rce_slice.toml --record`` gives::

  SIGNOFF PASS rce_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
  ir    drop/VSS 0.42529 % (at most 0.6), 2.98 mV at clkbuf_u_linebuf_g_bank_3__u_sram_u_macro
  slew/func/TT 49.166 ps (at most 60), 0 of 11120 pins over
  port_skew/func/SS/clk_core 0.018652 ns (at most 0.05555), 0 of 1230 port registers over
  mutants 29 of 30 caught, control 20 of 20

The die is 15,729 um2 against the 15,800 um2 goal.

3. Top
======

3.1 Clock tree
--------------

With ``clk_reg`` delayed first, the queue macro's target is 218.0 ps at FF
against 76.7 ps in run 008::

  clk_reg register tree delayed by 16 buffers, 5.9 ps left to the core mean at SS
  u_descq.u_queue.u_macro clock on its own buffer from clknet_1_0_0_clk_core_regs,
    268.4 ps at FF against a target of 218.0 ps (279 launching registers, 6 places)

The stage's hold repair inserted 3,492 buffers. The following table counts
them by the endpoint each chain serves, found by following the chain through
up to four combinational cells.

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - Hold buffers
   * - ``u_addrgen`` registers, D
     - 920
   * - staging macros, ``wdata_in`` (eight macros)
     - 1,224
   * - other registers, D (mostly ``u_dist`` and ``u_stage``)
     - 454
   * - scan inputs
     - 297
   * - not traced to a register or macro within four cells
     - 597
   * - queue macro, any pin
     - 0

The 1,860 buffers of run 008 on the queue macro's write data are gone. The
``u_addrgen`` registers take the queue macro's read data, whose clock now
lands 50 ps after its target, so the read side gains the hold that the write
side no longer needs.

3.2 Routing and repair
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - clock tree (placement estimates)
     - +27.4
     - 0
     - +5.6
   * - global route, after repair (1,005 hold buffers)
     - -10.1
     - -134.4
     - -13.7
   * - detailed route (SPEF), 0 violations
     - -49.8
     - -1,282.6
     - -32.6
   * - post_route (SPEF)
     - -148.6
     - -3,667.5
     - -23.7

Global routing ended with no overflow (18.2% of the resources used, M7 at
6.3%). The post-route repair made setup worse: after it, every signal wire
is routed again, and the wires of the cells that it had added came out
longer than their estimates. The worst path after it::

  _23311_/Y (NAND3x1_ASAP7_75t_SL)   6 loads  27.8 fF  319.4 ps slew  123.2 ps
  slack (VIOLATED)                   -148.6

An ECO round was tried on this database (a ``flow/rce/eco.tcl`` that ran the
repair again on the extracted parasitics and routed only the nets of the
765 cells it changed and of their neighbours). On the estimates it took setup
from -148.6 ps to +10.6 ps, but detailed routing stopped on a pin beside a
changed cell::

  [ERROR DRT-1231] Pin u_regport.desc_word\[125\]_reg/SE does not have access point

With the neighbours' nets routed again as well it stopped the same way, and
the fallback that routed every signal net again ended after 64 iterations
with 1,108 violations (330 end-of-line keep-out, 242 spacing, 190 shorts) and
setup at -425.2 ps. The round was withdrawn: the top has no ECO fixes, and its
final database is the post-route one. The next round should repair on the
extracted parasitics without a full reroute, with the new cells placed before
the wires are torn up, and keep the post-route stage from routing every net
again.

3.3 Sign-off
------------

``signoff run signoff/rce.toml --record`` on the post-route database, with
the slice of section 2, gives::

  SIGNOFF FAIL rce (not signed off): 22 passed; failed: structure,
    constrained, levels; open: ir, slack, clocks, electrical

The structure and levels failures were pending rows under which nothing
failed any more (the slice now passes its own run, so ``levels`` passes), and
the rows were removed. ``constrained`` found that the shift-mode false path
left the ``clk_reg`` to ``clk_core`` paths into the queue macro's write data
with no bound::

  fail crossings/shift: clk_reg to clk_core: no bound on the paths to
    u_descq.u_queue.u_macro/wd_in[0], u_descq.u_queue.u_macro/wd_in[100] and 254 more

The shift SDC now excepts only the hold of the macros' data pins, and their
setup stays bounded by the 10 ns shift period. The run was repeated after
that change (section 3.5). The open items read as follows.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 005
     - Run 010
   * - setup, SS
     - -83.4 ps
     - -148.6 ps (``_26135_`` to ``_26257_``, 136 endpoints)
   * - output setup, SS
     -
     - -106.6 ps (``desc_word[102]`` to ``scan_out[1]``)
   * - hold, FF
     - -84.4 ps at SS
     - -23.7 ps (180 endpoints), -2.8 ps at TT
   * - hold in shift
     - -455.9 ps
     - -23.7 ps at FF, the func paths
   * - clock pin slew, TT
     - 225 ps
     - 126.1 ps (23 of 4,613 pins)
   * - port skew, SS
     - 66.9 ps
     - 112.4 ps (10 of 522 port registers)
   * - signal slew, SS
     - 2.3 ns
     - 0.656 ns (36 pins)
   * - IR drop
     - 5.58% VDD, 7.55% VSS
     - 2.03% VDD, 2.15% VSS
   * - DRC, LVS, routing
     - pass
     - pass

The worst setup path runs through a NAND3x1 that drives 27.8 fF at 319 ps of
slew, and the ten late port registers are distributor registers whose leaf
clock comes about 110 ps after the mean. Both come from the post-route
stage's full reroute and are the next round's work. Bench, gate-level
simulation (24 of 24, BIST and the injected fault among them), coverage,
mutants, equivalence, LVS, DRC and routing pass.

3.4 IR drop
-----------

This is the first of the attempts on the top's share: bump landing pads on M9
and M8, with the sources spread over each pad. ``scripts/ir_map.py`` reads
sign-off's ``ir/VSS.voltage.csv`` and ``current.csv``::

  VSS: 93768 pins, worst drop 2.151% at (211.5, 214.3) um
    region staging row: 8523 pins, worst 2.151%, median 0.782%
    region slices: 6417 pins, worst 0.933%, median 0.294%
    region strip: 87351 pins, worst 2.151%, median 0.298%
  worst drop in % per 25 um tile, north rows (y from 175 um)
     225  0.44  0.43  0.20  0.27  0.53  0.86  0.62  1.68  1.87  1.73  0.70  0.09 ...
     200  0.43  0.63  0.30  0.37  0.58  1.06  0.69  1.90  2.15  1.66  0.84  0.20 ...
     175  0.33  0.40  0.42  0.33  0.53  0.76  0.81  1.17  1.35  1.17  0.76  0.32 ...

The drop is confined to the staging row, whose eight macros draw 24 mW in
100 x 34 um; everywhere else the worst tile is under 1.1%. The largest
segment currents are 6.6 mA on M9 and 5.0 mA on M8, at the pads, and the M6
to M7 vias carry up to 1.95 mA each into M6 straps of 0.288 um at a 5.4 um
pitch, which feed the macros' M5 straps. The next attempt is a denser
M6 and M7 grid over the staging row, with via arrays on every crossing there.

3.5 Repeat after the SDC change
-------------------------------

With the shift SDC excepting only hold, ``signoff run signoff/rce.toml
--record`` on the same database (commit ``7cb009e``) gives::

  SIGNOFF OPEN rce (not signed off): 25 passed; open: ir, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, faults, record
  setup/tap/SS -0.20094 ns, u_tap.u_test_mode.u_flop/QN to _26197_/D;
    236 of 12358 endpoints miss

Everything that fails stands in the pending list. Besides the figures of
section 3.3, sign-off shows the TAP's test mode register missing the
one-core-cycle bound from ``tck`` into the core by 200.9 ps in tap mode,
which the first run also showed. The die is 91,291 um2 against the
91,800 um2 goal, and the workload draws 293.9 mW (estimate).

4. Not run
==========

The project's own checks (flat timing, port clock, IR sum, four-state, scan
shift and the shift exception on the final netlists) were not run on the
databases of this run. The slice was signed off before the bench's last
directed runs were added, and its bench, gate-level and mutant figures are
from that bench. The top's placement and clock tree stages read the slice's
views of the first ECO round, whose Liberty differs from the final views
(the clock arrival files are the same); the later stages and sign-off read
the final views. The run table counts are at 8 threads.
