.. =============================================================================
.. design_review.rst        Design review findings and their resolution
.. =============================================================================

================================
rce Design Review
================================

1. Findings
===========

Every finding of the design review comes with a concrete failing case. The
following table gives the case, the resolution that the design carries, the
test or run that covers it and its state. Bench runs are named by their
``+test=`` argument of the top-level testbench, and runs by the titles of
their records. The bench states and figures are those of the sign-off of
Run 018: Release 1.2 at the base levels, except row R3, whose figures come
from Run 031: Fill Fallback, and the protocol models are those that ``make
model`` checks. ECO maxnum changes the max rule of the ALU lanes
and no part of the architecture, so it adds no finding. Its levels pass the
same bench runs and checks in the same build. Rows C1 and T1 to T5 come
from the top's macro test points and give their states in Run 024: Release
1.3, the release build of that design, and in the earlier runs that they
name.

.. list-table::
   :header-rows: 1
   :widths: 5 30 27 18 20

   * - ID
     - Failing case
     - Resolution
     - Covered by
     - State
   * - R1
     - Sixteen misses at eight lanes with a 12-cycle fill. Replays take
       the only issue slot, so a slice retires half a sector per cycle.
     - Two issue ports per cycle, one that parks and one that feeds the
       ALU.
     - ``+test=one_slice``
     - closed, 1,000 sectors per 1,000 cycles
   * - R2
     - Two consecutive lines of one slice idle a staging bank, and random
       owners give about 444 lines per 1,000 cycles.
     - The oldest of the eight oldest staged lines whose slice is open
       starts, with order kept per slice.
     - ``+test=random_owner``, ``+test=workload``
     - closed, 500 and 500 lines per 1,000 cycles
   * - R3
     - Stride-0 reduction. A replay takes the dependent's slot, and the
       result has left the ALU by the next one.
     - Every line leaves the slice's update FIFO in sector order, and a
       line with updates waiting replays its fills in sector order
       whatever order and latency L2 returns them with, the parks of the
       pick's own cycle included. The line that the FIFO head waits on goes
       first, a full holding register gives up only another line's fill,
       and that line's fills replay in consecutive cycles once the result
       buffer has room for all of them, so an update of the next visit is
       at the FIFO head when the same sector of the visit before is in
       stage 5, and issues as its dependent. An eight-entry result buffer
       stays readable until reuse.
     - ``+test=stride0``, ``+test=stride0_interval`` (fills in read
       order), ``+test=fill_order`` (fills youngest first, and 14 to 40
       cycles after their reads in any order), ``+test=fill_park`` (fills
       in the cycle after their reads, one sector's fill fast and the
       others late, reads taken in half the cycles),
       ``+test=fill_fallback`` (a second line's fills and the line's own
       filling the holding register out of order), protocol models
     - open: 215 and 200 lines per 1,000 cycles, every same-sector
       spacing five cycles and one read per sector in all of these;
       ``+test=fill_gap``, with a gap in the NoC stream after the line's
       first visit, fails (rce Specification, section 4.3); the protocol
       models describe the pick before commit ``6f2e139`` and were not run
       on it
   * - R4
     - An untagged retire of a later descriptor is counted for an earlier
       one, which completes too early.
     - A 3-bit tag on every update, retires counted per tag, at most
       eight descriptors open.
     - ``+test=back_to_back``
     - closed
   * - R5
     - ``wb_ready`` low with one free result entry. A slot-1 update finds
       no entry and its old value is lost.
     - Every ALU issue needs a free result entry, and a fill is accepted
       only with room for its parked updates.
     - ``+test=wb_stall``, protocol models
     - closed
   * - E1
     - TCK stands still at power-up, and the instruction register may
       decode as SCAN or MBIST in mission mode.
     - TAP state and instruction on flops cleared by ``trst_n``, off the
       chains.
     - ``+test=tap``, ``make four-state``
     - closed, four-state passes on the final netlists (Run 018: Release
       1.2)
   * - E2
     - ``rst_core_n`` alone clears the descriptor toggle's receiver, so a
       descriptor is pushed again.
     - Four-phase handshake, DESC7 acknowledged only after the push.
     - ``+test=reset_reg``, ``+test=reset_core``, ``+test=reset_all``
     - closed
   * - E3
     - Core reset alone. An old fill is taken as a new line's old value,
       and a held NoC beat shifts later tiles.
     - NoC source and L2 slices in the core reset domain, and a sticky
       status bit.
     - ``+test=reset_core``
     - closed
   * - E4
     - TDO launched on the falling edge cannot meet 10 ns against the
       next rising edge.
     - TDO strobed on the next falling edge, with its budget taken from
       that edge.
     - ``+test=tap``, sign-off timing of the top
     - closed, the bench passes and the top meets setup and hold in tap
       mode at SS and FF (Run 018: Release 1.2)
   * - E5
     - Clock gate test enable tied to test mode opens every gate in
       capture, so no gate enable is tested at speed.
     - The test enable of every clock gate is ``scan_en``.
     - capture-mode timing at sign-off
     - closed, capture-mode setup +0.15 ps at the slice and +10.3 ps at the
       top, hold +5.1 ps and +3.0 ps (Run 018: Release 1.2); stuck-at
       test coverage in capture 97.30% at the slice and 72.57% at the
       top (Run 019: Stuck-at Coverage in Capture)
   * - B1
     - Top IR drop with one source point per bump on thin M9 reaches
       about 4.7%.
     - Bumps fed on every M9 strap under the pad, wide dense M8 and M9,
       1.8% for the top and 0.6% for the slice.
     - IR drop at sign-off, ``make check-ir-sum``
     - closed, top 1.70% (VDD) and 1.64% (VSS) against 1.8%, slice 0.43%
       against 0.6%, sum 2.13% at peak power, 2.66% at 1.25 times (Run
       018: Release 1.2)
   * - B2
     - Slot 1 of sector A and slot 0 of sector B both want cycle t+5.
     - As R3, with a four-entry fill holding register and
       ``l2_fill_ready`` low while all four entries are full.
     - ``+test=stride0``, protocol models
     - closed
   * - B3
     - A lane count chosen by cell count may land on 4 with no throughput
       margin, and resetting every flop adds over 5,400 gates.
     - Control state only is reset, and ``LANES`` is 8.
     - Run 001: First Synthesis, ``+test=workload``
     - closed for throughput (500), open against the 24,000-cell estimate
       (42,241 cells at synthesis and 51,638 placed, Run 018: Release
       1.2); the cell count is an estimate, not a target
   * - B4
     - Two stacked line buffer macros are taller than the slice's lower
       half.
     - Macro columns at mid-height, with the lanes and the update FIFO
       beside and below them.
     - Run 018: Release 1.2
     - closed, routed with no overflow and no DRC violation
   * - B5
     - TDO budget.
     - As E4.
     - as E4
     - as E4
   * - S1
     - ``wb_ready`` low and two free result entries. U1 and a live update
       take both, and U2 finds none at its reserved slot.
     - A fill acceptance reserves an entry for every parked update, and
       no update parks into slot 1 in that cycle.
     - ``+test=wb_stall``, protocol models
     - closed
   * - S2
     - The host gets ``reg_ack`` for DESC7, then ``rst_reg_n`` asserts
       before the core sees the request, and the data are reduced into
       the next descriptor.
     - DESC7 acknowledged only after the push, and the pushed count kept
       in the core domain.
     - ``+test=reset_reg``
     - closed
   * - C1
     - One capture cycle cannot see through a macro. The NoC write path
       into the staging macros, their read path to the link registers and
       the logic around the queue macro hold a quarter of the top's
       stuck-at faults, and the top reaches 72.57% test coverage (Run 019:
       Stuck-at Coverage in Capture).
     - A test point register inside each of the nine top wrappers, which
       observes the macro pins and replaces the read data while
       ``test_mode`` is 1 (rce Specification, section 7.4).
     - ``make check-stuck-at`` in ``make own-checks``, ``+test=test_points``
     - closed, top 95.80% and slice 97.30% in the release build (Run
       024: Release 1.3) and at the first build (Run 021: Top Test
       Points)
   * - T1
     - A register around the shared wrapper leaves the BIST input muxes,
       the enable gating and the 64-bit comparator untested, about 90% at
       best.
     - The test point sits inside the wrapper, after the BIST mux and in
       front of every reader, the comparator included. ``test_mode`` is 0
       in BIST, so the comparator still checks the macro.
     - ``make check-stuck-at``; ``+test=bist_fault`` on the final netlist
       (sign-off's gatesim)
     - closed, BIST with the injected faults passes on the final netlist
       (Run 021)
   * - T2
     - The top's named fixes name instances of the old post-route
       database, and a new synthesis renames them.
     - The fixes are found by query on the new database: scan output
       buffers below the strip, hold by margin, slew by net, slice clock
       balance by arrival (``flow/rce/eco.tcl``).
     - sign-off of the top on the first new build and on the release
       build
     - closed, the fixes found by rule gave a top that passed every
       sign-off check but the record (T5) at both top levels in the
       release build (Run 024: Release 1.3). On the way the fix stage's
       route stopped with DRT-1231 on an untouched pin, one clock buffer
       copy for sinks 130 um apart broke the clock pin slew, and a NoC
       input path missed setup by 1.3 ps (Run 023: Release 1.3 Build).
       Each now has a rule: the net is routed again, slow sinks get copies
       in groups at most 40 um wide, and the hold stage moves setup paths
       under 25 ps to SLVT
   * - T3
     - The TAP flops and the BIST status synchronizer run on ``tck``,
       which is not a shift clock, and the shared scan scripts stitch only
       core and register clock flops.
     - The ``tck`` flops stay off the chains, each group with its reason
       (rce Specification, section 7.1).
     - ``make check-stuck-at`` (118 non-scan flops), ``check-chain-balance``
     - closed
   * - T4
     - A queue test point that captures every cycle is an unqualified
       ``clk_reg`` to ``clk_core`` crossing and brings back shift-mode hold
       from ``clk_reg``.
     - The queue's test point captures only with a function push, under
       the crossing entry of the macro's write data. Its hold from
       ``clk_reg`` is untimed in shift and in the implementation, with
       the macro pins' reason.
     - sign-off crossings, shift-mode hold; ``+test=test_points`` (a
       capture on every cycle fails it)
     - closed, crossings 17 of 17 (Run 021)
   * - T5
     - The record check and the ECO's fuzz-free bench patch both fail on
       the first build of the new design.
     - The first build renews the records with ``--record``, and the bench
       patch is rebased with the bench.
     - sign-off's record and bench checks at all four levels
     - open, records renewed at all four levels in Run 029: Top Slew and
       Records. The top's clock tree stage, whose mirroring did not repeat
       from equal inputs and moved the top's slack outside the check (Run
       024: Release 1.3), no longer mirrors after its repairs and gave
       byte-equal databases in two runs at once; a second build of the
       same commit was not made, so whether a rebuild meets the records is
       not shown
