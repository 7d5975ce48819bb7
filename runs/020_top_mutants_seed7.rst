.. =============================================================================
.. 020_top_mutants_seed7.rst  Second mutant draw at the top
.. =============================================================================

==================================
Run 020: Second Mutant Draw at Top
==================================

1. Run
======

Run 013 repeated the slice's mutants with a second draw (``--seed 7``) but
not the top's. This run drew them at the top, at commit ``bd86b1e``::

    signoff run signoff/rce.toml --only mutants --seed 7 --out OUT -j 4

It took 554 s and gave::

    all      96.667 % (at least 85), 29 of 30 caught
    control  95 % (at least 70), 19 of 20 caught
    survivor 5 (all): rtl/rce_clock_gate.sv:12: u_slice0.u_in.g_entry[0].u_entry_gate.clk inverted at pin CLK of u_slice1.u_linebuf.g_row[3].u_row_gate.u_icg
    survivor 108 (control): rtl/rce_regport.sv:147: u_regport.u_sync_snap_ack.q stuck at 0 in '~snap_ack_sync', in the logic of u_regport.snap_raise

Both bars are met, but each survivor was taken up.

2. Survivor 108
===============

The register port raises a snapshot request only after the acknowledge of
the previous snapshot has fallen. The mutant drops that condition, so a
read that follows another closely can raise its request while the old
acknowledge is still high and complete at once with the old snapshot. At
900 MHz no host can see it: the core drops its acknowledge within three
``clk_core`` cycles (3.3 ns) of the request falling, and the next read is
accepted two ``clk_reg`` edges (10 ns) later. The three clocks are
asynchronous, so the rule must hold at any ratio of them, and the
interface specification now states it (section 5.5): a snapshot is taken
after the read is accepted, so every change of the core values made before
the acceptance shows in the read.

The new test ``fresh_snapshot`` runs ``clk_core`` at 10 ns from a core
reset of 40 cycles, reads STATUS, drives a NoC beat 0 with ``noc_last``
set as that read is acknowledged, and reads STATUS again with no gap once
the beat has transferred. Bit 2 (``noc_last_error``) must then be 1. It
runs four rounds and puts the clock back to 1.111 ns. It joins the
``tap,bist`` run of the top's bench and of the ECO top's, so the bench
keeps its 12 runs, and the ECO's bench patch takes its tests as numbers 26
and 27. The results after the change were:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``--only mutants --seed 7``
     - all 29 of 30, control 20 of 20; 108 caught by
       ``test=tap,bist,fresh_snapshot``
     - 387 s
   * - ``--only mutants``, default draw
     - 30 of 30 and 20 of 20
     - 374 s
   * - ``--only lock,design,bench``
     - design 12 runs, bench 17 of 17 (lock not applicable)
     - 70 s
   * - ``rce_maxnum.toml --only design,bench``
     - pass
     - 73 s
   * - ``rce_slice.toml --only bench``
     - pass
     - 73 s

3. Survivor 5
=============

The mutant inverts the clock into the gate of slice 1's line buffer row 3,
which holds that row's five attribute registers. The gate then passes its
enable while the clock is high and pulses at the falling edge, so the row
takes the same ``write_op``, ``write_fmt`` and ``write_tag`` values half a
cycle early. The registers are read by ``attribute_read`` at rising edges
only, so the early load can show only where row 3 is read at the edge that
ends the cycle in which it is written. Row 3 is a slot-1 row (entry 0,
sector 1), read only through ``slot1_due``, and the sector's ``parked1``
flag stays set from the slot-1 park until the edge that ends its replay
read, while the line buffer write comes one cycle after the park. A row is
therefore never read in the cycle in which it is written. A counter in a
scratch copy of ``rce_linebuf``, not kept, counted 0 such reads in all 12
bench runs (slice 1's row 3 was written and read 56 times each). The
mutant is equivalent in a zero-delay simulation, and only timing or a
netlist structure check can find an inverted clock. The sign-off command
did not prove it equivalent, so it stays a survivor of this draw.

4. Not Run
==========

The new test was simulated at 100 MHz and 900 MHz against the 200 MHz
``clk_reg`` only. The mutants of ``rce_maxnum`` and every check of
``rce_slice_maxnum`` were not run again after the bench change. Release
1.2 (run 018) was built before this test existed.
