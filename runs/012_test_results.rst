.. =============================================================================
.. 012_test_results.rst     Scan, BIST and reset results of the release
.. =============================================================================

=====================================
Run 012: Test Results
=====================================

1. Scope
========

These are the production test results that the hand-off promises, taken on
the final routed netlists of run 012 (``build/rce_slice/final.v`` and
``build/rce/final.v``). Scan shift and the four-state reset come from the
project's own checks (``make own-checks``), and memory BIST from the
gate-level runs of ``signoff`` on each level's final netlist.

2. Scan Shift
=============

``make scan-shift`` loads SCAN through the TAP, holds ``scan_en`` high and
shifts a marker and a random pattern through every chain in Verilator. Each
chain must return the pattern after exactly its length, with the inversion
parity that the stitch reported, and no macro enable may be active while
``scan_en`` is high. The patterns shifted equal the longest chain plus a
flush margin, and every bit that leaves ``scan_out`` is compared.

The slice's own run, with the tool's lines::

  scan_shift: 8 macro enables on 4 macros (4 fakeregfile_128x64, 0 fakeram7_64x256) watched in shift
  scan_shift: 8 macro enables watched over 13724 shift cycles, 0 active with scan_en high, 0 rises of any enable
  chain      length   report  parity  report  mismatches  verdict
  0            1389     1389       1       1           0  PASS
  1            1389     1389       1       1           0  PASS
  2            1389     1389       1       1           0  PASS
  3            1389     1389       1       1           0  PASS
  4            1389     1389       1       1           0  PASS
  5            1389     1389       1       1           0  PASS
  6            1389     1389       1       1           0  PASS
  7            1389     1389       1       1           0  PASS
  scan_shift: PASS, 8 chains of rce_slice shift 13724 cycles as reported

The top's run, with both final netlists (the top's and the slice's in four
places), loads SCAN through the TAP, so ``test_mode`` comes from the TAP's
own flop::

  scan_shift: 8 chains, 49823 state elements, TAP for test mode
  scan_shift: 49 macro enables on 25 macros (24 fakeregfile_128x64, 1 fakeram7_64x256) watched in shift
  scan_shift: 49 macro enables watched over 56981 shift cycles, 0 active with scan_en high, 0 rises of any enable
  chain      length   report  parity  report  mismatches  verdict
  0            6116     6116       0       0           0  PASS
  1            6117     6117       1       1           0  PASS
  2            6117     6117       1       1           0  PASS
  3            6117     6117       1       1           0  PASS
  4            6116     6116       0       0           0  PASS
  5            6117     6117       1       1           0  PASS
  6            6117     6117       1       1           0  PASS
  7            6118     6118       0       0           0  PASS
  scan_shift: PASS, 8 chains of rce shift 56981 cycles as reported

The lockup latches that the chains cross are DLLx1 cells, counted in the
final netlists:

.. list-table::
   :header-rows: 1

   * - Level
     - Latches
     - Where
   * - rce_slice
     - 8 (``scan_lockup_0_end`` to ``scan_lockup_7_end``)
     - one at the end of each chain, ahead of ``scan_out``
   * - rce
     - 8 own (``scan_lockup_0_1`` to ``scan_lockup_7_1``) and 32 in the
       slices
     - one where each chain goes from ``clk_core`` to ``clk_reg``, and one at
       the end of each of the four slice segments of every chain

3. Memory BIST
==============

The bench runs ``+test=tap,bist`` and ``+test=bist_fault`` drive March C-
through the TAP (MBIST instruction, then MBIST_STATUS read back) with every
macro of the block. ``signoff`` runs them on the final netlist of each level
(``gatesim``, four draws each: three seeds and all ones). At the slice level
the bench holds the slice netlist in all four slice positions of the top's
RTL. MBIST_STATUS holds the done bits in 30 to 25 and one fail bit a macro
in 24 to 0: staging macros in 7 to 0, the descriptor queue macro in 8 and
the line buffer banks of slice s in 9 + 4s to 12 + 4s. Both ports of each
1R1W line buffer macro are exercised, as March C- writes through the write
port and reads through the read port.

The slice's final netlist, seed 1::

  [bist] MBIST_STATUS 04000000 about 1242 cycles after the start edge
  [bist] MBIST_STATUS 7e000000
  BENCH PASS

  [bist_fault] fault injected in rce_tb.dut.u_slice2.u_linebuf.g_bank[1].u_sram.u_macro, status bit 18 expected
  [bist_fault] MBIST_STATUS 04040000 about 1224 cycles after the start edge
  [bist_fault] MBIST_STATUS 7e040000
  BENCH PASS

Every macro passes (fail bits 0), and with the cell at row 37, bit 11 of
slice 2's bank 1 stuck at 1, exactly that macro's fail bit (18) is set.

The top's final netlist, with the slice netlist in its four places,
seed 1::

  [bist] MBIST_STATUS 04000000 about 1242 cycles after the start edge
  [bist] MBIST_STATUS 7e000000
  BENCH PASS

  [bist_fault] fault injected in rce_tb.dut.u_slice2.u_linebuf.g_bank[1].u_sram.u_macro, status bit 18 expected
  [bist_fault] MBIST_STATUS 04040000 about 1224 cycles after the start edge
  [bist_fault] MBIST_STATUS 7e040000
  BENCH PASS

All 25 macros pass, and the fault fails only its own macro. The other three
draws (seeds 2 and 3, all ones) give the same status words at both levels.

4. Four-State Reset
===================

``make four-state`` simulates both final netlists in Icarus with ``tck``
idle through reset, and checks that every one-bit control output is known
and every TAP mode and BIST select is 0 once the resets are released::

  four_state: PASS, 25 signals known or at their reset value, outputs known over 72 clk_core edges

Among the samples after release: ``tap_state 1111``, ``tap_instruction
0001``, ``tap_test_mode 0``, ``tap_bist_mode 0``, ``slice_test_mode 0000``,
``slice_bist_mode 0000`` and ``tdo 0``.

5. Not Run
==========

The scan check shifts only. No capture cycle is simulated and no ATPG was
run, so stuck-at coverage is not measured. The BIST fault run injects one
macro fault at a time.
