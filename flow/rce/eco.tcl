# =============================================================================
# eco.tcl                  Named fixes of the top
# =============================================================================

# The fixes answer the top's sign-off run on the post-route database of run
# 014 (built at 8 threads; the instance names are those of that database).

# The incremental route starts before the fixes, so that it routes the nets
# of the cells that they add
begin_fixes

# -----------------------------------------------------------------------------
# Output setup at SS, scan_out[0] to scan_out[4] (-101.8 ps), and signal slew
# at their buffers (up to 0.64 ns)
# -----------------------------------------------------------------------------

# The scan outputs stand on the west edge beside slice 0, where no rows are,
# and the chains end on clk_reg registers in the strip. The legalizer put the
# output buffer and the last two repeaters of five chains in the row under
# slice 0, 180 um south, so each chain ran down to y = 4 um and back up 88 um
# to its pin. The three cells of each move to the strip's south-west corner,
# beside the repeater before them, which shortens each chain by about 180 um.
foreach {chain cells} {
  0 {wire4445 wire4444 output3065}
  1 {wire4425 wire4424 output3066}
  2 {wire4419 wire4418 output3067}
  3 {wire4437 wire4436 output3068}
  4 {wire4431 wire4430 output3069}
} {
  set x 2.0
  foreach cell $cells {
    move $cell $x [expr {185.0 + 0.54 * $chain}]
    set x [expr {$x + 3.0}]
  }
}

# -----------------------------------------------------------------------------
# Signal slew at SS (0.32 ns limit)
# -----------------------------------------------------------------------------

# The core reset buffer wire3249 drives 40 loads over 20 x 30 um on M2 and M3,
# 7.5 kOhm of wire in all, so its far loads see up to 0.456 ns. Two buffers
# take the two far groups of loads off the net.
buffer_loads {_23398_/A _23399_/B _23411_/B _23416_/A _23417_/A _23418_/A _23419_/A _23435_/B
  _23436_/A _23438_/B _24760_/A _24997_/A _25770_/B _25923_/C wire3246/A} BUFx8_ASAP7_75t_L 183.0 192.0
buffer_loads {_24742_/B _24875_/A _24895_/A _24896_/A _24930_/B _24998_/A _25250_/B _25256_/B
  _25425_/B _25427_/B _25437_/B _25551_/B _25560_/B _25751_/B _25761_/C _26000_/B _26002_/B} BUFx8_ASAP7_75t_L 171.0 198.0

# Link data to slice 0 (165 um from the strip's middle) and to link 3's
# registers (93 um), driven by single-strength cells: up to 0.36 ns
foreach cell {_15340_ _15443_ _15444_ _15448_ _15452_ _15453_ _15464_} {
  resize $cell INVx3_ASAP7_75t_L
}
foreach cell {_17981_ _18069_} {
  resize $cell AO21x2_ASAP7_75t_L
}

# -----------------------------------------------------------------------------
# Clock pin slew at TT (60 ps limit; 115.8 ps at 31 of 4,613 pins)
# -----------------------------------------------------------------------------

# Five leaf nets reach groups of registers across a staging macro or far
# from their buffer (clknet_leaf_22 from x = 132.6 um to registers at 111 and
# at 147 to 154 um, leaf_41 from 227.3 to 190 to 213 um, leaf_42 to one
# register 88 um away), and leaf_6 reaches link 1's clock gate 88 um away.
# A buffer beside each far group takes its pins off the leaf's long wire.
buffer_loads {{u_stage.g_column\[2\].u_sram.local_read_reg/CLK} {u_stage.g_column\[2\].u_sram.local_mode_reg/CLK}
  {u_stage.g_column\[0\].u_sram.compare_enable_reg/CLK} _26229_/CLK {u_stage.pair_address\[35\]_reg/CLK}
  _26508_/CLK _26102_/CLK {u_stage.pair_address\[30\]_reg/CLK}} BUFx4f_ASAP7_75t_L 150.5 205.5
buffer_loads {{u_stage.pair_address\[19\]_reg/CLK} {u_stage.pair_address\[14\]_reg/CLK} {u_stage.pair_address\[12\]_reg/CLK}
  {u_stage.pair_address\[16\]_reg/CLK} {u_stage.pair_address\[11\]_reg/CLK} {u_stage.pair_address\[3\]_reg/CLK}} BUFx4f_ASAP7_75t_L 112.5 200.0
buffer_loads {{u_stage.g_column\[7\].u_sram.compare_enable_reg/CLK} {u_stage.g_column\[5\].u_sram.compare_enable_reg/CLK}
  {u_stage.g_column\[5\].u_sram.local_mode_reg/CLK} {u_stage.g_column\[5\].u_sram.local_read_reg/CLK}
  {u_stage.g_column\[5\].u_sram.local_data_reg/CLK} {u_stage.g_column\[4\].u_sram.local_data_reg/CLK}} BUFx4f_ASAP7_75t_L 208.0 207.0
buffer_loads {{u_stage.last_mark\[38\]_reg/CLK} {u_stage.last_mark\[34\]_reg/CLK} {u_stage.last_mark\[18\]_reg/CLK}
  {u_stage.last_mark\[22\]_reg/CLK} {u_stage.last_mark\[23\]_reg/CLK} {u_stage.last_mark\[19\]_reg/CLK}
  {u_stage.last_mark\[27\]_reg/CLK} {u_stage.last_mark\[31\]_reg/CLK} {u_stage.last_mark\[26\]_reg/CLK}
  {u_stage.last_mark\[30\]_reg/CLK}} BUFx4f_ASAP7_75t_L 174.0 232.5
buffer_loads {_26233_/CLK} BUFx4f_ASAP7_75t_L 318.0 188.0
buffer_loads {{u_dist.g_link\[1\].u_clock_gate.u_icg/CLK}} BUFx4f_ASAP7_75t_L 146.0 188.0

# -----------------------------------------------------------------------------
# Port skew at SS (63.4 ps against 55.6 ps, 2 of 522 port registers)
# -----------------------------------------------------------------------------

# The NoC port register u_stage.input_last_reg hangs on clknet_leaf_33,
# whose registers come 63 ps after the port registers' mean. It takes its
# clock one buffer up the tree.
clock_from_parent u_stage.input_last_reg

# After the fixes above, sign-off read port skew at SS at the 64 NoC input
# registers of staging column 7: 59.7 ps before the mean, against 55.6 ps
# (TT and FF met). They hang on their column's clock gate, whose
# subtree comes out early: a buffer in front of the gate's clock pin delays
# all 64.
buffer_loads {{u_stage.g_column\[7\].u_clock_gate.u_icg/CLK}} BUFx4f_ASAP7_75t_L 253.0 211.0

# The earlier clock of input_last_reg reaches the scan input of the register
# next on its chain 3.7 ps inside hold at FF (the ECO stage's own report):
# two buffers in front of that scan input
buffer_load {u_stage.input_row\[0\]_reg/SI} BUFx2_ASAP7_75t_R
buffer_load {u_stage.input_row\[0\]_reg/SI} BUFx2_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Hold at FF (-17.5 ps, 44 endpoints)
# -----------------------------------------------------------------------------

# The reroute after the post-route repair moved these endpoints' hold by up
# to 32 ps. Each endpoint under +3 ps at FF in the flow's constraints gets one
# BUFx2 in front of it, two under -5 ps and three under -12 ps; the least
# setup slack among them is 126 ps at SS.
foreach {pin count} {
  {u_stage.g_column\[0\].u_sram.local_read_reg/SI} 3
  {u_sync_bist_mode.q_reg/SI} 2
  {u_dist.engine_address\[34\]_reg/D} 2
  {u_stage.last_mark\[54\]_reg/SI} 2
  {u_dist.engine_address\[19\]_reg/D} 2
  {u_dist.read_sector\[69\]_reg/D} 2
  {_26251_/SI} 2
  {u_dist.engine_address\[60\]_reg/D} 2
  {u_stage.g_column\[3\].u_sram.local_read_reg/SI} 2
  {u_dist.engine_address\[18\]_reg/D} 2
  {u_stage.g_column\[5\].u_sram.local_clear_reg/D} 2
  {u_dist.engine_address\[49\]_reg/SI} 2
  {u_dist.engine_address\[59\]_reg/D} 2
  {u_stage.g_column\[4\].u_sram.local_clear_reg/D} 2
  {u_dist.engine_op\[0\]_reg/D} 2
  {u_descq.u_queue.local_clear_reg/D} 1
  {u_dist.read_op\[1\]_reg/D} 1
  {u_dist.engine_address\[37\]_reg/D} 1
  {u_dist.read_sector\[71\]_reg/SI} 1
  {u_dist.engine_address\[79\]_reg/D} 1
  {u_dist.retire_tag\[5\]_reg/D} 1
  {u_dist.engine_address\[54\]_reg/D} 1
  {_26133_/D} 1
  {u_dist.engine_address\[21\]_reg/D} 1
  {u_sync_bist_mode.q_reg/D} 1
  {_26133_/SI} 1
  {u_dist.engine_slot\[4\]_reg/D} 1
  {u_dist.engine_address\[33\]_reg/D} 1
  {u_dist.engine_tag\[5\]_reg/D} 1
  {u_stage.last_mark\[17\]_reg/SI} 1
  {u_stage.g_column\[5\].u_sram.local_expect_reg/SI} 1
  {_26236_/D} 1
  {u_stage.last_mark\[39\]_reg/SI} 1
  {u_stage.input_last_reg/D} 1
  {u_dist.engine_address\[72\]_reg/D} 1
  {u_dist.engine_address\[38\]_reg/D} 1
  {u_dist.engine_address\[29\]_reg/D} 1
  {u_dist.engine_address\[49\]_reg/D} 1
  {u_dist.engine_address\[10\]_reg/D} 1
  {_26258_/D} 1
  {u_dist.engine_address\[11\]_reg/D} 1
  {u_dist.engine_address\[52\]_reg/D} 1
  {u_dist.engine_address\[39\]_reg/D} 1
  {u_dist.engine_address\[26\]_reg/D} 1
  {u_dist.engine_address\[57\]_reg/D} 1
  {u_dist.engine_address\[35\]_reg/D} 1
  {_26058_/SI} 1
  {u_dist.engine_address\[58\]_reg/D} 1
  {u_dist.engine_address\[6\]_reg/D} 1
  {u_dist.read_sector\[58\]_reg/SI} 1
  {_26259_/D} 1
  {u_dist.engine_address\[68\]_reg/D} 1
  {u_dist.engine_address\[80\]_reg/D} 1
  {u_dist.read_sector\[76\]_reg/SI} 1
  {u_dist.engine_address\[77\]_reg/D} 1
  {u_dist.engine_address\[73\]_reg/D} 1
  {u_dist.engine_address\[71\]_reg/D} 1
  {_26090_/SI} 1
  {u_dist.read_sector\[31\]_reg/SI} 1
  {_26049_/SI} 1
  {u_dist.engine_address\[36\]_reg/D} 1
  {u_dist.read_sector\[69\]_reg/SI} 1
  {u_dist.engine_address\[75\]_reg/D} 1
} {
  for {set i 0} {$i < $count} {incr i} {
    buffer_load $pin BUFx2_ASAP7_75t_R
  }
}

# Hold at FF after the fixes above, read from the stage's own report in a
# trial on a copy of the post-route database: the buffered clock groups of
# clknet_leaf_22 and clknet_leaf_41 lose the delay of the leaf's long wire
# and launch earlier, so paths that they launch, and the staging column 6
# address pins, miss hold by 1.0 to 16.7 ps.
foreach {pin count} {
  {u_descq.u_queue.local_clear_reg/D} 3
  {u_stage.g_column\[5\].u_sram.local_expect_reg/SI} 3
  {u_stage.g_column\[4\].u_sram.local_clear_reg/D} 2
  {u_stage.g_column\[5\].u_sram.local_clear_reg/D} 2
  {u_stage.g_column\[6\].u_sram.u_macro/raddr_in[0]} 1
  {u_stage.g_column\[6\].u_sram.u_macro/raddr_in[1]} 1
  {u_stage.g_column\[6\].u_sram.u_macro/waddr_in[0]} 1
  {u_stage.g_column\[6\].u_sram.u_macro/waddr_in[1]} 1
} {
  for {set i 0} {$i < $count} {incr i} {
    buffer_load $pin BUFx2_ASAP7_75t_R
  }
}

# -----------------------------------------------------------------------------
# The project's flat timing of both netlists (make check-flat-timing)
# -----------------------------------------------------------------------------

# Flat, the scan input scan_in[4] reaches slice 0's first register of chain 4
# 2.5 ps late at SS in every mode but shift: its input buffer, a BUFx2,
# drives 21.7 fF to slice 0's pin with 150 ps of slew into the slice's hold
# buffers. It becomes a BUFx4f.
resize input1620 BUFx4f_ASAP7_75t_L

# Flat, two top registers fed from slice 1's link outputs miss hold at FF by
# 7.2 ps (timed against the slice's view they met it with a buffer each, see
# above). One more buffer each.
buffer_load {u_dist.retire_tag\[5\]_reg/D} BUFx2_ASAP7_75t_R
buffer_load {_26133_/D} BUFx2_ASAP7_75t_R


# -----------------------------------------------------------------------------
# Port register clocks against the flat mean (make check-port-clock, 30 ps)
# -----------------------------------------------------------------------------

# The fixes below were tried on a copy of the run 014 post-route database and
# timed flat and by sign-off there; the figures in the comments are from
# that trial.

# Slices 1 and 2 clocked their registers at 431.0 and 426.1 ps at SS,
# slices 0 and 3 at 465.5 and 470.8 ps. The four trunks have equal buffer
# counts, but those of slices 0 and 3 run about 95 um further. The L2 port
# registers of slice 2 then came 41.9 ps before the flat mean (449.7 ps) and
# those of slice 3 35.1 ps after it. Two clock buffers in front of the pin
# buffers of slices 1 and 2 delay them by 21.3 and 31.5 ps, which moves the
# mean to 461.9 ps and each L2 group inside 28 ps of it.
foreach slice {u_slice1 u_slice2} {
  buffer_load clkbuf_$slice/A BUFx12f_ASAP7_75t_L
  buffer_load clkbuf_$slice/A BUFx12f_ASAP7_75t_L
}

# The NoC input registers come within 2 ps of one another behind each
# column's clock gate, at 422.5 to 446.1 ps at SS and 247.5 to 262.4 ps at
# FF, so columns 0 and 3 to 7 would sit 21 to 40 ps before the new mean. A
# buffer in front of each of the six gates' clock pins delays its column by
# 12.6 to 18.4 ps at SS.
foreach column {0 3 4 5 6 7} {
  buffer_load "u_stage.g_column\\\[$column\\\].u_clock_gate.u_icg/CLK" BUFx4f_ASAP7_75t_L
}

# Column 6's gate hangs at the end of a long branch of clknet_leaf_5, and
# the buffer above sharpens its clock edge as much as it delays it (+2.1 ps
# at SS). A second buffer delays it.
buffer_load "u_stage.g_column\\\[6\\\].u_clock_gate.u_icg/CLK" BUFx4f_ASAP7_75t_L

# Nine NoC port registers (ready, input valid, slot and beat counters) hang
# on the leaf buffers clknet_leaf_34 to 36 and came 500 to 519 ps after the
# port. They take their clock from the nets above those leaves (465 to
# 480 ps).
foreach register {_26118_ _26123_ _26124_ _26125_ _26126_ _26127_ _26128_ _26129_ _26130_} {
  clock_from_parent $register
}

# Signal slew at SS after the fixes above: the rerouted link 0 data bit 190
# reached 0.332 ns at its inverter, and five more single-strength link
# inverters and two AO21 cells of the staging read path stood within 20 ps
# of the 0.32 ns limit
foreach cell {_15441_ _15339_ _15345_ _15447_ _16345_ _15454_} {
  resize $cell INVx3_ASAP7_75t_L
}
foreach cell {_18075_ _19167_} {
  resize $cell AO21x2_ASAP7_75t_L
}

# Hold at FF after the fixes above, timed with the flow's constraints: the
# slot and beat counters launch earlier into the staging row
# register (-14.9 ps), and four scan inputs came under +3 ps. Three buffers
# in front of the first, one in front of each of the others.
foreach {pin count} {
  {u_stage.input_row\[0\]_reg/D} 3
  {u_dist.g_link\[1\].link_data\[249\]_reg/SI} 1
  {u_stage.g_column\[4\].u_sram.local_address\[5\]_reg/SI} 1
  {u_dist.g_link\[1\].link_data\[246\]_reg/SI} 1
  {u_dist.g_link\[1\].link_data\[250\]_reg/SI} 1
} {
  for {set i 0} {$i < $count} {incr i} {
    buffer_load $pin BUFx2_ASAP7_75t_R
  }
}
