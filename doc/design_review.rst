.. =============================================================================
.. design_review.rst        Design review findings and their resolution
.. =============================================================================

================================
rce Design Review
================================

1. Findings
===========

Before design work the plan was checked against the requirements by working
concrete cases through it, and a second set of cases (S1, S2) followed later.
Each finding below was shown with a concrete failing case. The
table gives the case, its severity, the fix that went into the plan or the
specification, and the test or run that covers it. Bench runs are named by
their ``+test=`` argument of the top-level testbench (``tb/rce_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Sixteen misses at eight lanes with a 12-cycle fill latency. Replays
       take the only issue slot, so each miss costs two issue cycles and the
       slice retires half a sector per cycle.
     - high
     - Two issue ports per cycle: a park port (table match, line buffer
       write) and an ALU port (one replay or one live issue, line buffer
       read).
     - ``one_slice`` (retire rate printed)
   * - R2
     - Two consecutive lines owned by one slice. With in-order line starts a
       staging bank idles for two cycles, and random owners give about 444
       lines per 1,000 cycles.
     - high
     - Each cycle the distributor starts, among the eight oldest staged
       lines, the oldest whose slice link is free with four credits. Order is
       kept per slice, and staging slots are freed by valid bits.
     - ``random_owner``, ``workload``
   * - R3
     - Stride-0 reduction. A replay at t+5 takes the dependent's slot, and at
       t+6 the result has left the ALU, so the dependent pays a writeback and
       a refill.
     - high
     - Reserved dependent slot five cycles ahead with top priority, and an
       eight-entry result buffer whose entries stay readable until they are
       reused. A sector whose newest result has left the buffer before L2
       accepted it is fetched again only after that writeback is accepted.
     - ``stride0``, pipeline protocol model
   * - R4
     - Descriptor D1's last sector has a 60-cycle fill and D2's first sector
       a 10-cycle fill. An untagged retire of D2 is counted for D1, which is
       reported complete too early.
     - high
     - A 3-bit descriptor tag on every update, returned with each retire and
       counted per tag. At most eight descriptors are open.
     - ``back_to_back``
   * - R5
     - L2 holds ``wb_ready`` low with one free result entry. Slot 0 replays
       and takes it, slot 1 is blocked at t+5, and its old value exists
       nowhere.
     - medium
     - Every ALU issue needs a free result entry, counting results in the
       ALU. A fill is accepted only when there is room for every update
       parked on its sector.
     - ``wb_stall``, pipeline protocol model
   * - E1
     - TCK stands still at power-up. A ``trst_n`` synchronized to TCK does
       nothing, and the instruction register may decode as SCAN or MBIST in
       mission mode.
     - high
     - TAP controller and instruction register on flops cleared directly by
       ``trst_n``, kept off the scan chains.
     - ``tap``, four-state reset simulation (``make four-state``) on the
       final netlists
   * - E2
     - ``rst_core_n`` alone clears the receiver of the descriptor toggle while
       the sender's toggle stays 1, so D1 is pushed again after release.
     - high
     - Four-phase handshake that acknowledges DESC7 only after the push. The
       core pushes only while it sees the request, and the register side
       starts a request only after it has seen the acknowledge low for the
       synchronizer depth.
     - ``reset_reg``, ``reset_core``, ``reset_all``
   * - E3
     - Core reset alone. A fill for an old tag arrives after the reset and is
       taken as a new line's old value, and a held NoC beat shifts every later
       tile by one beat.
     - high
     - The NoC source and the L2 slices' ports are in the core reset domain
       and drop every transfer in flight. A sticky status bit reports that
       pushed descriptors were lost.
     - ``reset_core``
   * - E4
     - TDO launched on the falling edge cannot meet a 10 ns output delay
       against the next rising edge.
     - high
     - The host strobes TDO on the following falling edge, so the output
       delay is taken against the falling edge of TCK.
     - ``tap``, timing in every mode
   * - E5
     - Clock gate test enable tied to ``test_mode``. In capture every gate is
       forced open, so no functional gate enable is tested at speed.
     - medium
     - The test enable of every clock gate is ``scan_en``.
     - capture-mode timing of the gate enables
   * - B1
     - Top IR drop with one source point per bump on thin M9 reaches about
       4.7% at the macros' power density.
     - high
     - Each bump is modelled as source points on every M9 strap under its
       pad, with wide dense M8 and M9 straps, denser over the staging row.
       The split stays 1.8% for the top and 0.6% for the slice.
     - IR of runs 005 and 006, per level and summed (``make check-ir-sum``):
       top 7.55%, slice 0.90%, still open
   * - B2
     - Slot 1 of sector A and slot 0 of sector B both want cycle t+5.
     - high
     - As R3, with a two-entry fill holding register and ``l2_fill_ready``
       low while both entries are full.
     - ``stride0``, pipeline protocol model
   * - B3
     - A lane count chosen by cell count may land on 4, with no throughput
       margin, and resetting every flop adds over 5,400 gates.
     - medium
     - Control state only is reset. The lane count is set from the first
       synthesis.
     - cell count table of the first synthesis, ``workload``
   * - B4
     - Two stacked line buffer macros are 71 um tall with halos, taller than
       the slice's lower half.
     - medium
     - Macro columns at mid-height, lanes and update FIFO beside and below
       them.
     - placed utilization and congestion of the slice
   * - B5
     - TDO budget.
     - medium
     - As E4.
     - as E4
   * - S1
     - ``wb_ready`` low and two free result entries. A fill is accepted for a
       sector with two parked updates, U1 takes one entry, a live update to
       another sector takes the other, and U2 finds none at its reserved
       slot five cycles later.
     - high
     - A fill acceptance reserves a result entry for every parked update,
       and reservations count as occupied in every later check. No update
       parks into slot 1 in the cycle its sector's fill is accepted.
     - ``wb_stall``, pipeline protocol model
   * - S2
     - The host writes DESC7 and gets ``reg_ack``, then ``rst_reg_n`` asserts
       before the core sees the request. The descriptor is dropped while its
       store data still arrive, and they are reduced into the next
       descriptor's addresses.
     - high
     - DESC7 is acknowledged only after the push, and the count of pushed
       descriptors lives in the core domain, where ``rst_reg_n`` does not
       clear it, so the host can tell whether the descriptor was pushed.
     - ``reset_reg``
