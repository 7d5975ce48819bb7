.. =============================================================================
.. 013_bench_faults.rst    Multi-macro BIST fault run and mutant survivors
.. =============================================================================

================================================
Run 013: Bench Fault Runs and Mutant Survivors
================================================


1. Slice Bench Runs
===================

designs/rce_slice.json keeps its runs and adds two::

  +test=bist_fault +sram_fault=<the four line-buffer macros of u_slice0,
      ';' between them> +sram_fault_bit=0,63,0 +bist_fail_bit=9,10,11,12
  +test=buffer_reach,read_ready_late

The design check allows twelve runs and the bench had twelve, so
reset_core, reset_reg and reset_all now run as one list,
+test=reset_core,reset_reg,reset_all, each from its own power-on reset.
reset_core sees the same random draws as before; the two after it see later
ones.

Expected fail bits of the new bist_fault run, from rtl/rce.sv: MBIST_STATUS
is {0, slice done[3:0], queue done, staging done, slice fail[15:0], queue
fail, staging fail[7:0]}, so slice fail bit 4s+k is status bit 9+4s+k.
u_slice0 drives slice_bist_fail[3:0], and rce_linebuf ties bank k's
u_sram to its bist_fail[k]. The four banks of slice 0 are status bits 9 to
12. The single-macro run (u_slice2 bank 1, bit 18) follows the same rule.

2. Checks Seen to Fail
======================

Bench binary as signoff builds it, from the project root::

  signoff run signoff/rce_slice.toml --only bench --out OUT -j4
  B=OUT/bench/obj/bench
  P='rce_tb.dut.u_slice0.u_linebuf.g_bank[0].u_sram.u_macro;...g_bank[3]...'

Wrong or malformed expected bit lists, all against the four faulted macros::

  $B +test=bist_fault "+sram_fault=$P" +sram_fault_bit=0,63,0 +bist_fail_bit=L +period_ns=1.111

  L = 9,10,11,12      BENCH PASS
  L = 9,10,11         BENCH FAIL, fail bit 12 (slice 0 line buffer bank 3)
                      set, its macro has no fault
  L = 9,10,11,12,13   BENCH FAIL, fail bit 13 (slice 1 line buffer bank 0)
                      clear, its fault was not found
  L = 13,14,15,16     BENCH FAIL, eight bits named
  L = 9,,10  25  9,9,10,11,12  x
                      BENCH FAIL, bist_fault needs +bist_fail_bit=N or
                      N,M,... with distinct bits from 0 to 24

The old single form still passes: the u_slice2 bank 1 run with
+bist_fail_bit=18 gives BENCH PASS.

buffer_reach and read_ready_late fail on the mutants they answer. The
commands are mutants/runs/N.log.cmd of ::

  signoff run signoff/rce_slice.toml --only mutants --seed 7 --out OUT -j4

  mutant 1    buffer_reach: entry 13 writebacks with the other reads held:
              slices stopped at 864, expected 865; slice 0: the visit of
              the line in entry 13 read L2 instead of the result buffer
  mutant 24   buffer_reach: entry 11 writebacks with the other reads held:
              slices stopped at 701, expected 705
  mutant 108  read_ready_late: watchdog, test still running after 20000 ns
  mutant 22   bist_fault (slice 0 banks): MBIST fail bits 0001600,
              expected 0001e00; fail bit 11 (slice 0 line buffer bank 2)
              clear, its fault was not found

With no mutant (+signoff_mutant=150) both runs give BENCH PASS.

3. Mutant Survivors
===================

Seed 7 before these changes: 24 of 30 over all modules, with survivors 0,
1, 6, 17, 22 and 24, and control survivors 100 and 108. After them: 27 of
30 and 19 of 20, with survivors 0, 6, 17 and 100 left. The default draw
gives 29 of 30 and 20 of 20 before and after, its one survivor being
mutant 2, the local_write register stuck at 1.

rce_slice_table.sv:284, issue_any stuck at 1 in overwritten (sector 52, entry 13 sector 0)
  Killed by buffer_reach. The mutant drops a result's readable bit as soon
  as the allocation pointer reaches its entry, before the entry is
  allocated again, so the visit of entry 13 parks and reads L2.

rce_slice_table.sv:134, here_busy term of entry 11, stage 4, stuck at 1
  Killed by buffer_reach. A live issue of the line in entry 11 that waits
  for room fills the stages with its own sector, so the mutant keeps it
  busy once room returns and the slice stops.

rce_l2port.sv:77, l2_rd_valid stuck at 1 in read_load
  Killed by read_ready_late. rd_valid then waits for rd_ready, and an L2
  that raises rd_ready only for a waiting read never gets one.

rce_sram_1r1w_128x64.sv:87, local_clear inverted (bank 2)
  Killed by the new bist_fault run, which is the first to fault bank 2.

rce_alu_lane.sv:230, lost_wide[7] stuck at 0 in lower_sticky
  Equivalent. In BF16 mode bit 7 is the hidden bit of the smaller lower
  value and is lost only at a shift of 10 or more. It is the only sticky
  source there when that value's fraction is zero. The smaller value is
  then below a quarter ulp of the larger, or below half an ulp of the next
  binade down when the larger is a power of two and the lane subtracts, so
  round to nearest returns the larger value with or without the sticky
  bit, and max never reads it. A lane-level comparison of both versions
  over every lower pair with one fraction zero, add and max, in both
  orders, and 4,000,000 random words in both formats, gave no difference.

rce_alu_lane.sv:473, sum_exponent_lower == 0 stuck at 0 in lower_zero
  Equivalent. The larger lower exponent is 0 only when both lower values
  are zero or subnormal, which count as zeros, and then lower_sum_zero or
  lower_underflow already selects the zero result. The sign comes from
  lower_zero_sign, which keeps its own exponent test. The same comparison
  over all 65,536 lower pairs with both exponents 0, add and max, gave no
  difference.

rce_l2port.sv:141, l2_fill_ready stuck at 1 in hold_write of entry 0
  Equivalent under the L2 rules. The mutant is in g_hold[0] only.
  l2_fill_ready is loaded with !(&hold_next) and hold_full with hold_next,
  so outside reset fill_ready is 1 whenever entry 0 is free. The two differ
  in the cycle the slice enters reset, when hold_full is cleared anyway,
  and in its first cycle out of reset. The slice has sent no read by then
  and L2, reset with the core domain, has none outstanding, so no fill can
  be offered. Only an L2 that sends a fill with no read would show it.

rce_sram_1r1w_128x64.sv:44 and :60, local_write stuck at 1 (bank 0; seed 7 control 100, default draw 2)
  Equivalent. local_write is selected only in BIST mode. The March C- of
  rce_mbist follows each read with a write of the same background to the
  same row, and the final read element runs with a background of 0 over
  rows that hold 0, so a write in a read cycle stores what the row holds
  or is about to receive. The models return the old row when a row is
  read and written on one edge. Outside a run, in BIST mode, the mutant
  writes the row of the unreset address and data registers. A later run
  rewrites every row in its first element, and mission mode writes a row
  (the park) before it reads it (the replay), so no output changes.

4. Not Run
==========

The lane comparisons behind the two ALU equivalence reasons ran in a
scratch bench that is not kept in the repository, so they cannot be rerun
from it. Gate-level runs and coverage were not repeated with the new bench
runs, and the seed-7 draw was not repeated at the top. The three reset runs
now share one simulation, which keeps the bench within the twelve runs that
the design check allows.
