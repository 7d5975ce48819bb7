.. =============================================================================
.. 026_slice_input_hold.rst  Hold at the slice inputs, new layout
.. =============================================================================

=============================
Run 026: Slice Input Hold
=============================

1. Cause
========

In run 025 flat timing of both netlists missed hold at SS by 2.3 ps from
``l2_2_fill_data[216]`` into slice 2's fill holding register, while the
top's sign-off, which times the slices by their views, read +19.0 ps on the
same input. The top's path ends at the slice pin on the view's hold arc of
200.9 ps. Flat, the same check reads the slice's clock path from its pin to
the register as 289.0 ps late and its data path as 71.0 ps early, both with
the 5% derates, and 1.8 ps of library hold::

    view   u_slice2/clk_core 223.2 ps, + 8.0 uncertainty, + 200.9 hold arc   required 432.2 ps
    flat   stored_data[216]_reg/CLK 509.2 ps, + 8.0 uncertainty, + 1.8 hold   required 518.9 ps

Without derates the flat figures give an arc of 202 ps, which matches the
view. The views are written with the slice's derates set, but the timing
model carries the nominal delays, and the top's derates do not reach a
check arc. The view's arc is therefore about 5% of the slice's clock and
data paths, 17 ps at SS, short of the flat one. The L2 input delays take
their reference from a slice 0 port register flat and from a top register
with the views, 5 ps apart, which makes up the rest of the 21.3 ps. At FF
the two readings differ by 14 ps. The top's hold stage, which gives an
input port 8 ps of margin, had seen nothing to repair.

The hold stage also read its start from the final database, which it then
overwrote, so that a second run of that stage alone would have started
from its own result.

2. Fix
======

The hold stage judges each endpoint at SS and at FF in a pass of its own.
An endpoint on a slice pin takes 30 ps of margin at SS and 20 ps at FF,
which covers the view's shortfall with about 8 ps to spare. Every other
endpoint keeps its margin at both corners (3 ps, 8 ps from an input port,
15 ps from a slice). The stage starts from copies of the fixes' database
and parasitics, ``eco.odb`` and ``eco.spef``, written at the end of the
fixes (commit ``4cb37a1``).

On a copy of the run 025 build, where only the top's fixes and hold stage
ran again, the stage gave 18 more buffers, at 14 slice inputs under 30 ps
at SS and 3 under 20 ps at FF::

    hold: u_slice2/l2_fill_data[216] 19.1 ps at SS against 30.0 ps, 2 buffers
    hold: u_slice2/l2_fill_data[90] 15.7 ps at FF against 20.0 ps, 1 buffers
    hold: 30 hold buffers

and flat timing at func then passed, hold +7.4 ps at SS and +4.0 ps at FF::

    PASS  hold/func/SS               wns +7.4 ps, tns +0.0 ps, 0 endpoints violated
           +7.4 ps  l2_1_fill_data[104] -> u_slice1/u_l2port.g_hold[1].stored_data[104]_reg/D

The top's gate simulation of that netlist failed in every bench run from
sign-off's first random start state, at 4 ns::

    [4000] %Error: rce_slice_in.sv:265: Assertion failed in rce_tb.dut.u_u_slice1.u_in: 'assert' failed.

as the five buffers of run 025 had from its second. The slice's invariants
were armed by the first cycle of reset. From a random start the reset
synchronizer flops at the top, the slice reset register and the slice's
own reset flop can give the slices a reset pulse of a few cycles before the
real reset, and the link from the unreset distributor then carries random
sectors, among them an odd one after a sector written ahead. The checks are
now armed only by a reset of eight cycles or more (commit ``397b004``). The
random prefix of that chain is five flops long, and the specification's
shortest core reset lasts 36 cycles. On the netlist of run 025's buffers,
every bench run then passed from all four start states, and an assertion
made to fail on purpose still fired at 58 ns in the RTL bench. The RTL
change renames cells in the slice's synthesized netlist, so every level was
laid out again.

3. Layout
=========

Every level was laid out again in a clean clone of commit ``f5bc907`` with
an empty build folder, at 8 threads, by one ``make signoff THREADS=8
SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record`` that started at 00:57 (UTC). The
new layout moves the recorded figures, so the run renews
``runs/signoff.csv`` with ``--record``, and the record check reads N/A in
it.

The slice's post-route repair read setup +5.1 ps at SS and hold +6.7 ps,
so its fix stage has no named fix. The fix on the operand select
register's clock that the layout of run 025 needed had stopped the ECO
detailed route of an earlier build of this design at a scan enable pin
without an access point (DRT-1231), and it now lies in ``eco/run_025/``
(commit ``2498387``).

ECO maxnum's import ran its detailed route twice. The first, with the nets
at the two pins that ``eco/maxnum/flow.mk`` lists routed again, stopped at
a third pin::

    [ERROR DRT-1231] Pin u_in.g_entry\[2\].stored_data\[200\]_reg/SE does not have access point

and the second, in a new session with that net added, routed clean and
read setup +5.5 ps and hold +8.6 ps (1,420 s for both).

The top's post-route hold repair stopped at its buffer limit after 1,852
buffers (RSZ-0060), and the fixes by rule then read setup -42.8 ps on the
NoC input path into ``_28095_``, the path of runs 024 and 025, now behind
five hold buffers on ``noc_valid``::

                      532.0  532.0   clock network delay (propagated)
     1    0.6   11.1   25.5 1060.8 ^ hold10314/Y (BUFx2_ASAP7_75t_R)
     6   22.9   35.7   38.1 1269.0 ^ load_slew4669/Y (BUFx12f_ASAP7_75t_R)
     9    7.8   75.1   69.1 1388.4 v _26526_/Y (OR3x1_ASAP7_75t_L)
                      436.2 1547.2   clock network delay (propagated)
                             -42.8   slack (VIOLATED)

The hold stage moved the path's six logic cells and four more on two
neighbouring endpoints to SLVT and read +5.9 ps. It then gave 11 hold
buffers to eight endpoints, seven registers of the staging unit under 3
ps at FF and one slice input under its 20 ps at FF::

    hold: u_stage.last_mark\[9\]_reg/SI -11.3 ps at FF against 3.0 ps, 2 buffers
    hold: u_slice2/l2_fill_data[82] 19.7 ps at FF against 20.0 ps, 1 buffers
    hold: wns 5.9 ps, tns 0.0 ps
    hold: hold wns 4.7 ps

Flat timing of that build passed hold in every mode at both corners but
missed setup at SS by 9.1 ps in func and bist mode (8.8 ps in capture and
11.8 ps in tap mode) from ``scan_in[7]`` into slice 0's first register of
chain 7::

    FAIL  setup/func/SS              wns -9.1 ps, tns -9.1 ps, 1 endpoints violated
                    -9.1 ps  scan_in[7] -> u_slice0/_57096_/SI

The top has no rows beside slice 0, so the legalizer puts each scan input's
port buffer in the die's south-west corner, about 90 um from its pin and
from the slice's pin, and the new slice layout puts four hold buffers
behind that pin::

     1   12.9  110.9   57.5 1121.6 ^ scan_in[7] (in)
     1   25.1   87.0   42.3 1163.9 ^ input1623/Y (BUFx4f_ASAP7_75t_L)
     1    2.1   28.4  139.8 1303.8 ^ u_slice0/hold7914/Y (BUFx2_ASAP7_75t_R)
     1    6.3   53.4   62.3 1480.0 ^ u_slice0/hold7834/Y (BUFx2_ASAP7_75t_R)

The top's sign-off times the slice by its views and read +36.9 ps at that
pin. In a flat session of func mode at SS, a BUFx12f in place of the port
buffers of ``scan_in[4]`` to ``scan_in[7]`` read +3.3 ps, and a BUFx16f,
whose input loads the port's long wire more, -1.3 ps. The fixes now make every scan input buffer
that drives a slice pin a BUFx12f (commit ``b20551a``). In a copy of the
build, the top's fixes and hold stage ran again from the post-route
database, and the two top levels were signed off again with ``--record``.
The hold stage read the same figures as before, and a timing session on
the new netlists and parasitics read +23.4 ps at that pin.

The first build's sign-off of the two top levels was stopped before its
mutants, drc and record checks, once the copy had begun, after the copy's
own top sign-off had been ended by the kernel for lack of memory with four
sign-off runs and a timing session side by side. Every check that had
finished in it passed, gatesim 24 of 24 at both levels among them.

4. Results
==========

Sign-off gave, the slices in the clean build and the tops in its copy::

    SIGNOFF PASS rce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rce_slice_maxnum: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rce_maxnum: 30 passed; not applicable: antenna, rebuilt, faults, record

Flat timing now passes in every mode at both corners, hold +3.7 ps at SS
into slice 1's fill holding register and +0.3 ps at FF in tap mode::

    PASS  setup/func/SS              wns +5.1 ps, tns +0.0 ps, 0 endpoints violated
    PASS  hold/func/SS               wns +3.7 ps, tns +0.0 ps, 0 endpoints violated
               +3.7 ps  l2_1_fill_data[82] -> u_slice1/u_l2port.g_hold[1].stored_data[82]_reg/D
    PASS  hold/tap/FF                wns +0.3 ps, tns +0.0 ps, 0 endpoints violated

Every other own check passed (``make own-checks``, with the utilization
and IR sum checks run once the top's sign-off had ended) but the flat
port clock check, which run 025 passed with +26.6 ps at slice 2's L2 port
registers::

    FAIL  port_clock/noc/SS          522 registers, clk_core 464.5 to 509.1 ps (spread 44.7 ps, mean 471.1 ps), worst +38.0 ps at u_stage.g_column[5].input_data[6]_reg, limit 30 ps
    PASS  port_clock/noc/FF          522 registers, clk_core 274.7 to 309.7 ps (spread 35.1 ps, mean 288.6 ps), worst +21.1 ps at u_stage.g_column[5].input_data[6]_reg, limit 30 ps

The mean comes from every ``clk_core`` register, most of them in the
slices, and the new slice layout and the top's new clock tree both move
it. The cause within column 5's clock branch was not traced, and the miss
stands in ``signoff/pending``. Sign-off's port skew, against the mean of
the top's own port registers, reads 22.5 ps at SS and passes.

``make own-checks-maxnum`` gave the same on the ECO netlists: every check
passed but the port clock check, +37.8 ps at SS at the same register, and
flat hold read +2.1 ps at SS and +0.1 ps at FF in capture. Stuck-at
coverage is 97.28% at the ECO slice and 95.87% at the top.

The following table gives the figures of run 025 and run 026.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 025
     - Run 026
   * - slice setup at SS, hold at SS and FF
     - +0.69 ps, +2.6 ps, +3.4 ps
     - +5.1 ps, +8.6 ps, +7.3 ps
   * - slice clock pin slew at TT, port skew
     - 56.0 ps, 19.9 ps
     - 49.8 ps, 23.9 ps
   * - slice cells placed, cells synthesized
     - 52,068, 42,397
     - 51,612, 42,338
   * - slice IR, power
     - 0.41%, 51.8 mW
     - 0.48%, 51.6 mW
   * - top setup at SS, hold at FF
     - +15.8 ps, +4.0 ps
     - +5.0 ps, +4.7 ps
   * - top signal slew at SS
     - 0.2910 ns
     - 0.3062 ns
   * - top clock pin slew at TT, port skew
     - 49.3 ps, 28.0 ps at SS
     - 56.1 ps, 24.3 ps at FF
   * - top cells placed, hold buffers
     - 33,609, 6,595
     - 34,981, 7,873
   * - top IR VDD and VSS, power
     - 1.69%, 1.64%, 294.3 mW
     - 1.69%, 1.65%, 294.2 mW
   * - flat hold at SS and FF
     - -2.3 ps (missed), +2.7 ps
     - +3.7 ps, +0.3 ps
   * - flat setup at SS
     - +0.7 ps
     - +5.1 ps (-9.1 ps before the scan input fix)
   * - port clock, flat
     - +26.6 ps at SS
     - +38.0 ps at SS (missed)
   * - stuck-at coverage, slice and top
     - 97.22%, 95.76%
     - 97.27%, 95.87%
   * - mutants, slice and top
     - 29 and 19, 29 and 20
     - 29 and 19, 29 and 20

5. Not run
==========

The ``--release`` runs and ``make handoff-only`` were not run on this
build, and transition coverage was not measured. The tops' sign-off and
the own checks ran on a copy of the clean build in which the top's fixes
and hold stage ran again, so no single uninterrupted ``make signoff``
covers every level of the final design. The first build's top sign-off was
stopped before its mutants, drc and record checks (section 3).

The ``--seed 7`` mutant draws ran on the RTL of commit ``397b004`` outside
the build, with their own output folder. They caught 27 of 30 and 19 of 20
at the slice and 28 of 30 and 20 of 20 at the top, above the bars. The
slice's survivors were a lane's ``lost_wide[7]`` (``rce_alu_lane.sv``,
line 230) and ``lower_zero`` (line 473), ``l2_fill_ready`` held at 1 while
a fill is held (``rce_l2port.sv``, line 141), which needs a fill that
arrives while the slice is not ready, and the line buffer's
``local_write``, which is equivalent. The top's survivors were the entry
gate's enable held at ``input_valid``, likely equivalent, and a row gate's
clock inverted. None of them has a new test yet.
