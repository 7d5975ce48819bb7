.. =============================================================================
.. 025_sector_order.rst     Sector order in the update FIFO, new layout
.. =============================================================================

=====================
Run 025: Sector Order
=====================

1. Cause
========

A stride-0 descriptor that updates one line 1,200 times, with the NoC valid
and L2 ready in every cycle and a fixed fill latency, had every fourth
update of each sector issue seven cycles after the previous update to that
sector instead of five. The distributor sends a line as sectors 0, 1, 2, 3
when its first read falls on staging bank 0 and as 1, 0, 3, 2 when it falls
on bank 1, and successive visits of one line start about five cycles apart,
so they reach the slice in alternating orders. The issue stage takes a
dependent only from the FIFO head. After a change of order the head in the
fifth cycle after the second sector's previous issue holds the first
sector's update, which is still in the ALU, so the second sector misses its
slot and issues two cycles later as a live issue. The bench's interval check
judged only an update whose predecessor in its own line came one step
before it in the line's order, so it left out exactly that update.

2. Mend
=======

``rce_slice_in`` writes the odd sector that opens a reversed pair one entry
ahead of the write pointer and counts it only when its even partner arrives
in the next cycle, so every line leaves the update FIFO as 0, 1, 2, 3
(commit ``f52dcd1``). A pair position bit and the pointer one ahead are the
only new state. An assertion holds that the sector after one written ahead
is even. No cycle is added for a line in sector order. A line in the other
order issues one cycle later, returns its credits in cycles t+8 to t+11
after its start, and delays the next start of its slice by a cycle, after
which lines to one slice settle in sector order.

The bench run ``+test=stride0_interval`` runs the case of section 1 in all
four formats and operations at fill latencies of 2, 11, 20 and 30 cycles and
fails any same-sector spacing other than five cycles (commit ``af8180b``).
On the RTL before the mend (``84b071b``) it fails, and after it passes::

    before  [stride0_interval] slice 3 issues update 5 of sector 00f580502dc in cycle 3123, 7 cycles after the previous update to its sector
            same-sector spacings (cycles x count) 5 x 3600 7 x 1196, 182 lines per 1000 cycles
    after   same-sector spacings (cycles x count) 5 x 4796, 200 lines per 1000 cycles

The bench figures before and after the mend, from ``signoff run --only
bench`` on the RTL, are given in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``84b071b``
     - ``f52dcd1``
   * - ``+test=workload``, lines per 1,000 cycles
     - 500
     - 500
   * - ``+test=random_owner``, lines per 1,000 cycles
     - 500
     - 500
   * - ``+test=one_slice``, sectors per 1,000 cycles
     - 1,000
     - 1,000
   * - ``+test=stride0``, lines per 1,000 cycles
     - 194
     - 202
   * - ``+test=stride0_interval``, lines per 1,000 cycles
     - 182 (fails)
     - 200

``make model`` passes both protocol models unchanged, since their update
source already delivers updates in any order.

With the new RTL the default mutant draws changed. On the bench before
commit ``ff9ba7a`` the slice draw left 27 of 30 and the top draw 28 of 30.
Survivors 5 (a line buffer row enable) and 22 (the writeback-wait lookup
of the read queue's head) at the slice, and 27 (the sequence number index
of a writeback acceptance) at the top, were killed by the new bench tests
``pair_rows`` and ``wait_sweep`` and a tighter ``read_wait``. Survivor 93 at
the top (the pair position stuck) is killed by ``+test=stride0_interval``.
The draws now give 29 of 30 at both levels, with 19 of 20 and 20 of 20 in
control logic. The three survivors left are equivalent:

- Slice 2, ``local_write`` stuck at 1, as argued in the run 013 record,
  whose files are unchanged.
- Slice 96, the wrap of ``write_next`` after a partner stuck at no wrap.
  ``write_next`` is always the write pointer plus one, the pointer moves by
  one on a sector in order, by none on a sector written ahead and by two on
  its partner, and the pair position bit toggles on every sector. At the
  start of a pair the pointer is therefore even, and with ten entries the
  partner branch never sees ``write_after`` at 9. Sign-off's branch
  coverage lists the same line as the one branch not taken.
- Top 8, bit 3 of ``write_entry`` stuck at 0 in entry 6's enable.
  ``write_entry`` never exceeds 9, and 8 and 9 differ from 6 in their low
  bits as well.

The reset monitor of the bench now judges ``l2_n_fill_ready``,
``l2_n_rd_valid`` and ``l2_n_wb_valid`` from the fifth ``clk_core`` edge of
a core reset, the second in test mode (commit ``0e02c5c``). An RTL copy that
clears ``l2_fill_ready`` one edge later fails it::

    ERROR 756.036 ns [reset_core] l2_0_fill_ready is high after edge 5 of a core reset

3. Layout
=========

Every level was laid out again in a clean clone with an empty build
folder, at 8 threads, by one ``make signoff SIGNOFF_ARGS=--record`` at
commit ``70b9064`` that started at 17:07 (UTC). The slice's stages up to
post-route repair ran first from the same commit (``make
slice-post-route``, from 16:14), and the make found them up to date by
their keys. The recorded figures move with the new layout, so the run
renews ``runs/signoff.csv`` with ``--record``, and the record check reads
N/A in it.

The slice's post-route repair left setup at -9.9 ps at SS on every path
from ``u_table.operand_buffer_index[1]_reg`` into the lanes' old-operand
registers, the path of run 009, with the launch clock 55 ps after the
capture clock::

    Startpoint: u_table.operand_buffer_index[1]_reg
    Endpoint: g_lane[7].u_lane.old_operand[6]_reg
                        334.9  334.9   clock network delay (propagated)
                       1374.9   data arrival time
                        280.5 1391.5   clock network delay (propagated)
                         -9.9   slack (VIOLATED)

The fix of release 1.2 clocks that register from the net one buffer up
its tree, and names the buffer in front of its scan successor by a netlist
name, which the new synthesis gave to another cell. The fix file now
finds the successor by following the register's output through buffers
to an ``SI`` pin (``u_table.operand_buffer_index[2]_reg`` in this layout,
hold +33.8 ps at FF before the fix, commit ``c318624``). The fix stage
then read setup +0.7 ps and hold +2.9 ps. ECO maxnum's one named fix of
release 1.2 names a netlist cell too, and its fix stage now has none
(commit ``70b9064``). The patch imported with setup +0.6 ps. Both older
fix files are kept in ``eco/release_1_2/``, outside the build, and run at
commit ``6702bff`` (release 1.2) and ``86ebb1c`` (run 024).

4. Results
==========

The sign-off of every level gave, in the build of section 3::

    SIGNOFF PASS rce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rce_slice_maxnum: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rce_maxnum: 30 passed; not applicable: antenna, rebuilt, faults, record

The slice's run began at 17:07 with the bench of commit ``af8180b``, and
the bench tests of commit ``ff9ba7a`` were pulled into the clone at 17:45,
while the top was routed. The top's run used them. The ECO top's first run
failed its bench, since the ECO's patched copy of the bench had been made
at the start and the design description named the new tests, so it was
stopped. After ``make maxnum-source``, both ECO levels were signed off
again in the same build, and the slice once more with its own ``--out``
(``SIGNOFF PASS rce_slice: 29 passed``, the record compared with the rows
of the first run, mutants 29 of 30 and 19 of 20).

The worst setup of the top runs from ``noc_valid`` into ``_28095_``, the
path of run 024, where the hold stage moved the same six cells and one more
to SLVT and read +18.0 ps. Its rule stopped after that round, with the path
still under its 25 ps margin, and why it found nothing more to change was
not traced::

    0.5000    1.0070 ^ input external delay
    0.0448    1.2649 v _19075_/Y (INVx1_ASAP7_75t_SL)
    0.0572    1.3221 v _26526_/Y (OR3x1_ASAP7_75t_SL)
    0.0476    1.3696 v _26530_/Y (OR3x1_ASAP7_75t_SL)
              1.4436   data arrival time
              0.0158   slack (MET)

The project's own checks (``make own-checks``) passed but one, the flat
timing of both netlists::

    FAIL  hold/func/SS   wns -2.3 ps, tns -3.0 ps, 2 endpoints violated
          -2.3 ps  l2_2_fill_data[216] -> u_slice2/u_l2port.g_hold[0].stored_data[216]_reg/D
          -0.7 ps  l2_2_fill_data[122] -> u_slice2/u_l2port.g_hold[1].stored_data[122]_reg/D

``make own-checks-maxnum``, run again after the ECO top's second sign-off
(the one in ``make signoff`` had read that level's folder while it was
being written, and was stopped), gave the same result on the ECO netlists:
every check passed but flat timing, with hold at SS -2.7 ps at the same
input (func and bist, -2.4 ps in tap mode). Stuck-at coverage is 97.22%
at the slice and 95.76% at the top (97.23% at the ECO slice).

The L2 input delays of the top take their reference from a port register
of slice 0 (``u_slice0/u_l2port.g_buffer[7].stored_data[180]_reg``, clock
at 423.8 ps at SS), and slice 2's fill holding registers take their clock
at 509.2 ps, behind the holding entry's clock gate. The data path is the
top's port buffer and the slice's input buffer, 92.8 ps. The slice keeps
+10.2 ps of hold at that input in its own sign-off, and the top's sign-off,
which reads the slice's views, +19.0 ps at SS. The miss stands in
``signoff/pending``.

On a copy of the build, a buffer in front of each of the five slice 2 pins
under 3 ps (commit ``7a6d8a5``) raised the flat hold at SS to +3.1 ps. The
top's gate simulation from sign-off's second random start state then
failed in every bench run at 3 ns::

    [3000] %Error: rce_slice_in.sv:265: Assertion failed in rce_tb.dut.u_u_slice1.u_in: 'assert' failed.

The assertion holds that the sector after one written ahead is even. The
new netlist changes the random start state. The likely cause, a reset
pulse from random reset synchronizer flops that arms the slice's checks
before the real reset reaches it, while the link still carries random
state, was not traced. Both sign-offs on the copy were stopped and the
buffers taken out again (commit ``ec89e32``). The build of record passes
that simulation from all four start states at every level.

The following table gives the figures of run 024 and run 025.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 024
     - Run 025
   * - slice setup at SS, hold at SS
     - +0.15 ps, +5.1 ps
     - +0.69 ps, +2.6 ps
   * - slice clock pin slew at TT, port skew
     - 49.2 ps, 18.7 ps
     - 56.0 ps, 19.9 ps
   * - slice cells placed, cells synthesized
     - 51,638, 42,241
     - 52,068, 42,397
   * - slice IR, power
     - 0.43%, 51.7 mW
     - 0.41%, 51.8 mW
   * - top setup at SS, hold at FF
     - +54.6 ps, +3.8 ps
     - +15.8 ps, +4.0 ps
   * - top signal slew at SS
     - 0.2978 ns
     - 0.2910 ns
   * - top clock pin slew at TT, port skew
     - 48.5 ps, 15.7 ps at FF
     - 49.3 ps, 28.0 ps at SS
   * - top cells placed, hold buffers
     - 34,090, 7,040
     - 33,609, 6,595
   * - top IR VDD and VSS, power
     - 1.69%, 1.64%, 294.1 mW
     - 1.69%, 1.64%, 294.3 mW
   * - flat hold at SS and FF
     - +21.2 ps, +3.8 ps
     - -2.3 ps (missed), +2.7 ps
   * - port clock, flat
     - +25.2 ps at FF
     - +26.6 ps at SS
   * - stuck-at coverage, slice and top
     - 97.30%, 95.80%
     - 97.22%, 95.76%
   * - mutants, slice and top
     - 29 and 20, 30 and 20
     - 29 and 19, 29 and 20

5. Not run
==========

The ``--release`` runs, ``make handoff-only`` and the ``--seed 7`` mutant
draws were not run on this build, and transition coverage was not measured.
No single uninterrupted ``make signoff`` covers every level with the final
bench: the ECO levels and a second slice run were signed off again in the
same build after the bench changed, as section 4 gives.
