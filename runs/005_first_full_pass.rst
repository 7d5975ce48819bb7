.. =============================================================================
.. 005_first_full_pass.rst  Scan, clock trees, routing and GDS of both levels
.. =============================================================================

===================================
Run 005: First Full Pass
===================================

1. Flow
=======

Both levels were taken from the placed trial netlist through scan
stitching, clock tree synthesis, global and detailed routing, fill and GDS.
The slice ran on 8 threads (``make slice-gds``, with the clock tree stage on
6 threads), and the top on 6 threads with the slice views taken after the
slice's clock tree (``make top-gds TOP_VIEWS=views_placed``). The routed
slice views then replaced them for sign-off. The figures in section 4 are the
flow's own reports at SS and FF. The sign-off figures are in section 5.

2. Decisions
============

2.1 Test nets at speed
----------------------

The first placement with ``scan_en`` and ``test_mode`` free in the flow SDC
timed ``scan_en`` at 1.111 ns into 10,175 scan enables::

  Startpoint: scan_en (input port clocked by clk_core)
  Endpoint: u_in.input_data[134]_reg
  ...
  place: wns -472.1 ps, tns -2056956.9 ps

The enable changes only at the tester's 10 ns period, so the flow SDC bounds
both test inputs by 10 ns (``set_max_delay 10000``). Repair still buffers
them for slew and load, which the case analysis of the sign-off modes would
have prevented, and the shift paths get hold repair. Placement then gave
-7.1 ps (run 004: -4.9 ps).

2.2 Chain end latch
-------------------

With the slice's end latch next to the last flop, the latch drove the whole
wire to ``scan_out`` in the half cycle after the falling edge (-490 ps at the
scan stage). The latch now stands at the ``scan_out`` pin, and the slice's
``scan_out`` budget is 30% of the period instead of 50%, because the bit
leaves half a cycle after the falling edge.

2.3 Hold on the scan paths
--------------------------

The first clock tree of the slice ran hold repair into its buffer limit::

  final |       0 |    9659 |            0 |    +8.1% | -34.632 | -2203.187 | ...
  [ERROR RSZ-0060] Max buffer count reached.

The chains had been cut from one placement order, so neighbours on a chain
often sat on different clock gates, whose branches differ by up to 257 ps
(``report_clock_skew``). The stitch now keeps the flops of one clock gate
together in placement order, and the tree builder balances levels across
the gates. The same slice then needed 5,024 hold buffers and met hold after
the tree (+3.4 ps at FF, placement parasitics).

2.4 Top chains
--------------

Cut from vertical bands, the top's chains started up to 280 um west of the
last slice's ``scan_out``, and the half-cycle path from the slice's end latch
to the first top flop missed by 115 ps after the tree. The top now cuts each
domain into one horizontal stripe a chain, so every chain starts at the east
end and runs west to its ``scan_out``. The scan stage's slack went from
-518.6 ps (unstitched) to +31.9 ps.

2.5 Slice views for the top
---------------------------

The first top clock tree used slice views written before the slice's tree.
Their clock pin carries the load of every slice flop, so the slice clock
pins saw a slew of 2,114 ps. The top's early views now come from the slice
after its clock tree.

3. Chains
=========

The stitch writes ``scan_chains.json`` at each level. The table below gives
the lengths.

=========== ======== ========================== ===========================
Level       Chains   Length (flops)             Lockup latches
=========== ======== ========================== ===========================
rce_slice   8        1,271 to 1,272             one at each chain end
rce         8        5,627 to 5,633, with four  one where each chain goes
                     slice segments each        from clk_core to clk_reg
=========== ======== ========================== ===========================

4. Timing in the flow
=====================

The flow's own figures come from its reports after each stage, with SS and
FF loaded in one session. The table below lists them.

=========== ================== ============ ============ ==========================
Level       Stage              Setup (ps)   Hold (ps)    Note
=========== ================== ============ ============ ==========================
rce_slice   clock tree         -40.7        +3.4         5,024 hold buffers
rce_slice   global route       -75.8        -19.4        no overflow (M3 at 61%)
rce_slice   detailed route     +53.2        -52.7        0 violations, 22.6 min
rce         clock tree         -41.7        -62.8        2,988 hold buffers
rce         global route       -135.3       -103.7       no overflow (M6 at 23%)
rce         detailed route     +96.4        -35.0        0 violations, 20.8 min
=========== ================== ============ ============ ==========================

The detailed-route figures rest on the flow's own extraction, which read
about 165 ps better than sign-off on the slice's worst path. The fill step
failed once, because the fill list held only LVT cells and the rows also
carry RVT and SLVT cells (``DPL-0050 No fillers found for RVTN``). The fill
list now holds every threshold voltage, and the routed database is saved
before fill.

5. Sign-off
===========

``signoff run`` ran every check at both levels on this run's databases. The
verdict was SIGNOFF FAIL at both. The table below lists each failed check
with its worst figure.

=========== ============= ===================================================
Level       Check         Worst figure
=========== ============= ===================================================
rce_slice   slack         setup -111.5 ps at SS (``u_in.consumed_index`` to a
                          lane operand), hold -29.3 ps at FF (line buffer
                          write data), scan_out setup -59.1 ps
rce_slice   electrical    181 pins over the 320 ps slew limit at SS
rce_slice   clocks        port skew 82.7 ps against 55.6 ps (end latches)
rce_slice   ir            0.90% against the slice's 0.6% share
rce_slice   gatesim       bist_fault: the fault path did not match the
                          netlist's wrapper level
rce_slice   structure     test_mode is not read
rce         slack         setup -83.4 ps (BIST select into the queue macro),
                          hold -455.9 ps in shift (register port into the
                          queue macro)
rce         electrical    one tie cell drives 524 loads (2.3 ns slew on the
                          TAP reset pins), clock root slew 0.74 ns
rce         ir            5.58% VDD and 7.55% VSS against the top's 1.8%
rce         gatesim       every run stops on a slice invariant before reset
rce         crossings     no [[crossing]] entries
rce         structure     eight repair buffers left without a driver by the
                          stitch
rce         clocks        clock slew 225 ps at TT, port skew 66.9 ps
rce         levels        the slice's own run did not pass
=========== ============= ===================================================

The checks that passed at both levels include lock, design, bench, coverage,
mutants, equivalence with the synthesized netlist and with the RTL,
placement, grid, routing, DRC (stock rules aside), LVS, power, sdc,
constrained and exceptions. Slice power was 51.7 mW in the workload, top
power 87.7 mW without the slices.

6. Not Checked
==============

After the fixes of the invariants and the fault path match, ``signoff run
--only gatesim`` passed 24 of 24 on this run's top netlists, ``bist`` and
``bist_fault`` among them, and ``--only crossings`` passed with the top's
crossings listed. Flat timing is reported with run 006. The
fixes that these results called for went into run 006.
