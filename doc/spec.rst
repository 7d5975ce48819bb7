.. =============================================================================
.. spec.rst                 Specification of the rce copy engine
.. =============================================================================

###########################################################
rce Reduction-on-Store Copy Engine: Specification
###########################################################

=========
1. Design
=========

1.1 Function
============

The engine ``rce`` copies a tensor tile into four L2 slices and reduces it
into the data already held there. The host writes a 256-bit tile descriptor
through the register port. The descriptor names a base address, three strides
and three extents, the element format (FP32 or BF16) and the operation (add
or max). The engine walks the tile as 128-byte lines, takes the store data
for each line from a 512-bit NoC stream, and sends the four 32-byte sectors
of the line to the slice that owns it. Every slice runs a read-modify-write
on each sector. It fetches the old sector from its L2 slice, combines it with
the update element by element, and writes the result back.

The GPU carries 16 engines, each serving four L2 slices. One engine is built
in ASAP7 for 900 MHz at the SS corner (0.63 V, 100 C), with hold also met at
FF. The register and port level behaviour is fixed by the rce Interface
Specification, and the arithmetic by section 5 of this document.

1.2 Levels
==========

The engine is built as two levels. The partition ``rce_slice`` is hardened
once and placed four times as ``u_slice0`` to ``u_slice3``. The top level
``rce`` holds everything else. The following table gives the built sizes,
each with the run that measured it.

=========== ========= ============= ================= ========================================= ========
Level       Instances Synthesized   Placed            Macros                                    Run
=========== ========= ============= ================= ========================================= ========
rce_slice   4         42,241        51,638            4 fakeregfile_128x64                      012
rce         1         17,920 own    32,234 own        8 fakeregfile_128x64, 1 fakeram7_64x256   012
Total                                                 25
=========== ========= ============= ================= ========================================= ========

The placed counts are sign-off's, on the final databases, without fill and
tap cells of the other level. Placed in all, the block holds 238,786
cells.
The partition's outline is fixed by section 8.1 and the die by section 8.2.

The parameter ``LANES`` sets the ALU lanes per slice. The accepted range is
4 to 8, and 8 is built, for the reason that section 8.1 gives. At 8 lanes a
slice retires one sector per cycle.

1.3 Top-level data flow
=======================

Data flows from the north edge (NoC) and the west edge (register port) to the
four slices on the south edge. The following table lists the top-level units
in that order.

============= ================================================================
Unit          Function
============= ================================================================
rce_regport   Register port on ``clk_reg``. Holds the eight descriptor words,
              STATUS and the register side of the two clock-crossing
              handshakes (descriptor push and counter snapshot).
rce_descq     Descriptor queue of 64 x 256 bits in one fakeram7_64x256.
              Pushes have priority over pops. Keeps the occupancy and the
              PUSHED counter, and answers the snapshot handshake.
rce_addrgen   Pops a descriptor when it is idle and fewer than eight
              descriptors are open. Three nested counters produce one line
              address per cycle into an 8-entry line FIFO of
              {line address[40:0], tag[2:0], fmt, op, last}.
rce_stage     NoC input register and ``noc_ready``. Staging buffer of eight
              fakeregfile_128x64 in two banks, 64 line slots with a valid bit
              each. Pairs every complete line with its line FIFO entry and
              checks ``noc_last``.
rce_dist      Owner hash, two staging read engines, credits per slice, the
              link output registers, outstanding counters per tag, and
              completion in tag order (COMPLETED count and last id).
rce_tap       IEEE 1149.1 TAP on ``tck``. Drives test_mode and the BIST
              controls and reads the BIST results.
rce_mbist     March C- engine on ``clk_core``. Two instances at the top (the
              eight staging macros, the queue macro) and one in each slice.
============= ================================================================

The address generator takes the queue head when its walk is idle, or in the
cycle that pushes the last line of the current walk, provided fewer than
eight descriptors are open. A descriptor is open from that cycle until its
completion. Tags are assigned in descriptor order modulo 8, and the 16-bit
id is kept per tag. The queue presents its head from a 256-bit output
register and, with the address generator always ready, gives one descriptor
every two cycles. A descriptor pushed into an empty queue is at the head two
core edges after its write.

The walk uses 41-bit line addresses. The low 21 bits step in the walk cycle
and the high 20 bits one cycle later from the registered carry, so the
longest carry chain is 21 bits and no multiplier is needed.

The staging buffer is 512 bits x 128 rows. Row {slot[5:0], beat} holds one
beat, so 64 lines can be staged. Bank 0 (macros 0 to 3) holds beat bits
255:0, which are sectors 0 and 2 of each line. Bank 1 (macros 4 to 7) holds
bits 511:256, sectors 1 and 3. Staging macro m holds NoC bits 64m+63 to 64m.
Each bank reads one sector per cycle. The NoC input register takes
``noc_data`` at the pins, and beat b of slot s is written to row {s, b} one
cycle after it is accepted. Slots are claimed in order when their beat 0 is
written and freed, possibly out of order, when the distributor issues the
line's last read. ``noc_ready`` falls only when the next beat would start a
slot that is still occupied. A written line pairs in order with the head of
the line FIFO, and may be written before its descriptor is taken.

The distributor looks at a window of the eight oldest paired lines not yet
started, ordered by an age matrix. It has two read engines. Each reads one
sector per cycle for four consecutive cycles, and engine e reads bank
(p xor e), where p toggles every cycle, so the engines never meet on a bank.
A slice is open when it holds at least four credits (counting the credit
returned in this cycle) and no engine will read for it in the next cycle. In
each cycle the oldest window line whose slice is open starts on a free
engine, at most one line per cycle. All lines of one slice are open or closed
together, so line order is kept per slice but not across slices. Starting
out of order is needed because the read bandwidth equals the NoC rate
exactly (section 3), so a read slot lost to two consecutive lines of one
slice is never made up.

A line that starts in cycle t is read in cycles t+1 to t+4 and its sectors
are on the link in cycles t+3 to t+6. A line whose first read falls on bank
0 leaves as sectors 0, 1, 2, 3, and one whose first read falls on bank 1 as
1, 0, 3, 2. Sectors of different lines never interleave on one link. The
slice puts both orders back into sector order as it writes its update FIFO
(section 4.1).

Each slice link carries one sector per cycle (sector address, op, fmt, tag
and 256 data bits). Every link signal is registered at the top just before it
leaves the distributor, and again inside the slice just after the pin. The
credit loop runs from the top link register through the slice input register
and the update FIFO, then back through the slice credit register and the top
credit register to the counter. A line that starts in cycle t returns its
four credits in cycles t+7 to t+10, or t+8 to t+11 when it comes as 1, 0, 3,
2, so at one line every four cycles six credits are still out when the next
line starts. The update FIFO therefore has ten entries and the top starts
with ten credits per slice. A line in the second order delays the next start
of its slice by a cycle, which brings the lines after it into sector order,
so a stream of lines to one slice settles at one sector per cycle.

A descriptor completes when its last line has been sent and every sector sent
under its tag has retired. A sector retires when L2 accepts its writeback,
and the slice pulses ``lnk_retire`` in the cycle after the acceptance.
A 10-bit counter per tag adds four for every line of the tag that enters the
window and subtracts every retire of the tag (up to four per cycle), and a
flag per tag marks that the last line has entered. A slice holds at most
about 153 updates (update FIFO 10, input register 1, parked 128, ALU 5,
result buffer 8, output 1) and the distributor at most 40 sectors, so the
counter never overflows. Completion is reported strictly in tag order, at
most one per cycle, so a younger descriptor that finishes sooner waits for
the older ones. On each completion the COMPLETED count increments, its id
becomes that of the oldest open tag and the open count falls by one.

1.4 Slice
=========

A slice receives sector updates and keeps at most 16 lines in flight. The
following table lists its units.

================== ============================================================
Unit               Function
================== ============================================================
rce_slice          Port registers for reset and BIST, the eight ALU lanes with
                   their operand selects and the slice BIST engine.
rce_slice_in       Link input register, the 10-entry update FIFO, which puts
                   each line in sector order, the register of the consumed
                   update and the credit register.
rce_slice_table    16-entry in-flight address table with a state per sector,
                   issue control, forwarding select and replay scheduling. Each
                   sector records which result buffer entry holds its newest
                   result.
rce_linebuf        Line buffer of four fakeregfile_128x64 (256 bits x 128
                   rows). Row {entry[3:0], sector[1:0], slot} gives two parking
                   slots per sector. The operation, format and tag of each
                   parked update are kept in flops.
rce_operand_select Old value of one lane from a held fill or a result buffer
                   entry, by one-hot selects that each lane registers in the
                   issue cycle.
rce_alu_lane       One lane adds, or takes the maximum of, one FP32 or two BF16
                   values. Eight lanes cover a sector per cycle.
rce_l2port         Read queue of eight entries and the read output register,
                   fill holding register of four entries with its pick, result
                   buffer of eight entries (sector address, tag, 256 bits),
                   writeback output register and retire.
================== ============================================================

Every slice port is registered inside the slice, with input flops right
after the pin and output flops right before it. The L2 ports of the top are
wired straight to the slice ports, and the top adds only port buffers.

=============================
2. Clocks, resets and modes
=============================

2.1 Clocks
==========

The three clocks are mutually asynchronous. The following table lists them.

========== ========== ========= ============================================
Clock      Period     Frequency Domain
========== ========== ========= ============================================
clk_core   1.111 ns   900 MHz   NoC, queue, address walk, staging,
                                distributor, slices, BIST
clk_reg    5 ns       200 MHz   register port
tck        20 ns      50 MHz    TAP
========== ========== ========= ============================================

Setup uncertainty is 33 ps and hold uncertainty 8 ps on every clock. Every
signal between domains goes through ``rce_sync`` (two flops) or is a
qualified crossing whose data are held stable while a synchronized request
or acknowledge is high. The following table lists the crossings.

======================= ============== ============================================
Signal                  Direction      Crossing
======================= ============== ============================================
rst_core_n              pin to clk_reg ``rce_sync``, gives STATUS.core_in_reset
desc_req, snap_req      clk_reg to     ``rce_sync`` in the queue
                        clk_core
desc_ack, snap_ack      clk_core to    ``rce_sync`` in the register port
                        clk_reg
desc_words (256)        clk_reg to     qualified by desc_req, written at least one
                        clk_core       clk_reg cycle before it rises, with a
                                       max-delay of one core cycle to the queue
                                       macro's data pins
snap_data (64)          clk_core to    qualified by snap_ack, held until the
                        clk_reg        request falls
bist_mode, bist_start   tck to         ``rce_sync``, one instance each
                        clk_core
bist_status (32)        clk_core to    ``rce_sync``, read when the done bits are
                        tck            1, which rise one cycle after the last
                                       fail update
test_mode               tck            static during test, set by case analysis
======================= ============== ============================================

2.2 Resets
==========

Each clock has its own active-low reset pin (``rst_core_n``, ``rst_reg_n``,
``trst_n``), asynchronous at the pin. The core and register resets pass
through ``rce_rst_sync``, a three-stage synchronizer of plain flops, because
no ASAP7 scan flop has an asynchronous reset. Control flops in those domains
take a synchronous reset from the synchronizer output, so the clock must run
during reset. An early output one stage ahead clears the ``noc_ready`` and
``reg_ack`` flops, so that both are low in the first cycle of the domain
reset and drive their pins with no gate after the flop. Wide data registers
(data paths, FIFO payloads, result buffers and descriptor words) are not
reset.

The slices take ``rst_core``, an active-high synchronous reset driven by a
top flop that is a registered copy of the synchronized core reset. In test
mode the synchronizers are bypassed and each domain reset equals its pin, so
scan controls it.

The TAP controller state and instruction register are DFFASRHQNx1 flops
(``rce_tap_flop``) cleared directly by ``trst_n``. IEEE 1149.1 requires this
because TCK may stand still during reset. These flops are not on a scan
chain.

What each reset clears, what the other domains see and the minimum length of
each reset are given in the rce Interface Specification, section 8.

2.3 Modes
=========

The block has five timing modes, fixed by name. The following table gives
their clocks and the case analysis of each.

========= =============================================== =====================
Mode      Clocks                                          Case analysis
========= =============================================== =====================
func      clk_core 1.111 ns, clk_reg 5 ns, tck 20 ns      test_mode 0,
                                                          scan_en 0
shift     clk_core and clk_reg 10 ns in phase from the    test_mode 1,
          tester, tck 20 ns                               scan_en 1
capture   clk_core 1.111 ns, clk_reg 5 ns, tck 20 ns      test_mode 1,
                                                          scan_en 0
bist      clk_core 1.111 ns, clk_reg 5 ns, tck 20 ns      synchronized BIST
                                                          select and every
                                                          wrapper's copy of it
                                                          at 1, test_mode 0,
                                                          scan_en 0
tap       tck 20 ns, core clocks defined and idle         scan_en 0, TAP and
                                                          its data registers
========= =============================================== =====================

The slice has the modes func, shift, capture and bist. In shift mode the core
and register clocks form one timing group, so a chain that changes domain
does so through a lockup latch, and every path between the two clocks is
timed. The top's shift mode leaves the address, data and write-enable pins
of its nine macros untimed, because scan_en holds every macro enable low
(section 6.1). The macro enables stay timed. The slice times its line buffer
pins in shift, where they see only ``clk_core``.

Implementation uses one more constraint set per level (flow), in which
``scan_en`` and test mode are free and bounded by the 10 ns shift period, so
that repair buffers them. At the top it keeps hold between ``clk_reg`` and
``clk_core`` for the shift paths, except towards the macro pins above.

=============
3. Throughput
=============

The throughput figure is ``lines_per_kcycle``, the number of lines accepted
from the NoC per 1,000 core cycles in the steady state of the sustained
workload. The workload keeps the NoC source valid in every cycle, spreads
its line addresses over the four slices and updates distinct sectors. Its
L2 slices take every read and writeback in the cycle it is offered and
return each fill 14 to 40 cycles after its read, later only while another
fill holds the port's fill channel. The figure must be at least 500.

The figure can never exceed 500. The NoC delivers at most one 512-bit beat
per core cycle and a line is two beats, so at most one line enters every two
cycles. The figure is rounded to a whole line, so 500 allows at most one
cycle in 1,000 without a beat. Where the owner pattern is irregular, as with
random owners or where a descriptor's base is unrelated to the one before, a
run of lines on one or two slices can fill the window and cost a read slot,
so the NoC stalls for a cycle now and then and the figure stays above 499.

The following table compares every stage on the path with the NoC rate.

=================== =========================== ===================== =======
Stage               Capacity                    Sectors per cycle     Margin
=================== =========================== ===================== =======
NoC                 1 beat per cycle            2                     none
Staging reads       2 banks, 1 sector each      2                     none
Links               4 links, 1 sector each      4                     2x
Slices, LANES = 8   1 sector per cycle each     4                     2x
Slices, LANES = 4   1 sector per 2 cycles each  2                     none
=================== =========================== ===================== =======

The staging reads have no margin, which is why the distributor starts lines
out of order within its window of eight. With in-order starts, every pair of
consecutive lines with one owner would idle a bank for two cycles, and a
random owner pattern would give about 444 lines per 1,000 cycles.

A slice link takes a line in four cycles, and a slice needs four credits per
line. The ten credits per slice cover the credit loop of a line start
(section 1.3), so one slice can take a sector in every cycle without waiting
for credits.

The following table gives the throughput figures of the testbench, from the
bench runs of the sign-off of run 031.

============================ ===================================== =======
Bench run                    Figure                                Result
============================ ===================================== =======
``+test=workload``           lines per 1,000 cycles                500
``+test=random_owner``       lines per 1,000 cycles, random owners 500
``+test=one_slice``          sectors per 1,000 cycles, every line  1,000
                             owned by one slice
``+test=stride0``            lines per 1,000 cycles, reductions    215
                             onto a few lines
``+test=stride0_interval``   lines per 1,000 cycles, 1,200         200
                             reductions onto one line with L2
                             ready in every cycle
============================ ===================================== =======

A reduction onto one line is bounded at 200 lines per 1,000 cycles. An
update to a sector waits five cycles for the previous result of that sector
(section 4.3), and a line has four sectors, so a slice takes four updates in
five cycles. Every line leaves the update FIFO in sector order, and a
line's fills replay in sector order, so each update of a visit meets the
dependent slot of the same sector of the visit before, and the bound is
reached. ``+test=stride0_interval``, with fills in read order,
``+test=fill_order``, with fills out of read order, ``+test=fill_park``,
with fills in the cycle after their reads, one sector's fill fast and the
others up to 59 cycles late, and reads taken in about half the cycles, and
``+test=fill_fallback``, with a second line's fills and the line's own
filling the holding register out of order, fail any same-sector spacing
other than five cycles or a second read of a sector, and print the
spacings as a note.
The ``+test=stride0`` figure counts NoC lines between the first and the last
beat, and the last lines wait in the line FIFO, staging and update FIFO
after their beats, so a short run reads a few lines above the bound.

The register port limits how often descriptors arrive. Eight writes and the
push handshake take about 100 ns, the time in which the NoC delivers about 45
lines. Descriptors in the workload must be longer than that, or be queued
ahead (the queue holds 64).

The limit of eight open descriptors also bounds short descriptors. A
descriptor of n lines is open for its own 2n cycles on the NoC plus roughly
L + 40 cycles of lead and drain, with L the L2 fill latency (the line FIFO
and staging run ahead, and a miss takes L + 14 cycles in the slice). Eight
open descriptors keep the NoC busy only when 14n is at least L + 40, which
is about six lines at L = 40.

==================
4. Slice pipeline
==================

4.1 Sector state
================

Updates enter the 10-entry update FIFO behind the link input register, in
sector order. When a line comes as 1, 0, 3, 2, the odd sector that opens
each pair is written one entry ahead and counted only when its partner
arrives in the next cycle, so the head sees 0, 1, 2, 3. An update leaves the
FIFO when it parks or issues, and its credit is returned then, not when it
retires. The FIFO head is matched against the 16-entry
table of lines in flight. Each entry holds a valid bit and the 41-bit line
address, and each of its four sectors holds the state that the following
table gives.

================ ==============================================================
Field            Meaning
================ ==============================================================
parked0          an update waits in slot 0, and its fill is queued,
                 outstanding or held. Cleared by the slot-0 replay.
parked1          an update waits in slot 1. Cleared by the slot-1 replay.
readable         the newest result of the sector is in result buffer entry
                 sequence[2:0], and that entry has not been allocated again
writeback_busy   L2 has not yet accepted the newest result of the sector
sequence[3:0]    allocation number of the newest result (entry index and a
                 wrap bit)
================ ==============================================================

A sector is in the ALU while the issue pipeline holds it in stages 1 to 4.
It is due when stage 5 holds it, five cycles after its last issue. The
stage-5 record carries a follows bit when the issue is a slot-0 replay with
slot 1 parked.

4.2 Issue
=========

The issue stage has two ports in every cycle. The ALU port issues one update
into the eight lanes. It takes the first of the following that can go.

#. Slot-1 replay, when stage 5 holds a record with follows set. It always
   issues, because its result entry is reserved, and takes the forwarded
   result as its old value.
#. Dependent, when the FIFO head is an update to the stage-5 sector, the
   record has no follows bit and the result buffer has room (one free entry,
   or three while a fill is picked and L2 left the writeback register
   waiting in the cycle before). It takes the forwarded result.
#. Slot-0 replay of the picked fill, when the result buffer has room for
   every update parked on that sector, and for a burst replay (below) room
   for the whole burst and no slot-1 replay due in its remaining cycles. It
   reserves one entry when slot 1 is parked, and takes the fill data as its
   old value.
#. Live issue, when the head sector is readable, not in stages 1 to 5, no
   fill is picked and the result buffer has a free entry. It takes the
   result buffer entry as its old value.

Every head update to the stage-5 sector is a dependent, including one that
reached the head after the previous update issued. No ALU slot is reserved
for it in advance. Only a slot-1 replay is known five cycles ahead, by the
follows bit, and it goes first. Every line leaves the update FIFO in sector
order (section 4.1), and the fills of the head's line with updates waiting
replay in sector order in consecutive cycles (below), so every visit to a
line issues in sector order within five cycles. The updates of a visit
therefore reach the head in the order in which the previous visit's updates
leave stage 5, and each meets its slot.

The park port takes the FIFO head when the ALU port does not, as the
following table gives.

================================= ==============================================
Action                            State of the head's sector
================================= ==============================================
Allocate an entry, park in slot 0 No matching entry, a free table entry and room
                                  in the read queue
Park in slot 0                    Matching entry, sector not in stages 1 to 5,
                                  not readable, slot 0 empty, room in the read
                                  queue
Park in slot 1                    Slot 0 parked and slot 1 empty, unless the
                                  sector's fill is the picked fill and no
                                  slot-1 replay is due
Stall                             Any other state
================================= ==============================================

The head therefore stalls while its sector is in stages 1 to 4, while it is
due but a slot-1 replay goes first or the result buffer has no room, while
both slots are parked, while the table or the read queue is full, and while
it asks for slot 1 of a sector whose fill is the picked fill and no slot-1
replay is due. Slot 1 is closed then because that fill may be
accepted in the same cycle. The acceptance reserves result entries from the
parked bits at the start of the cycle, so an update parked into slot 1 in
that cycle would have no entry. Slot 1 stays closed for as long as the fill
is picked, not only in the cycle of acceptance, which keeps the acceptance
decision off the park path. The update issues as a dependent of
the slot-0 replay instead.

A park into slot 0, with a new entry or an existing one, queues a fill read
and therefore stalls while the eight-entry read queue is full. A park into
slot 1 queues no read. The read queue is sent in order. A read of a sector
whose newest result L2 has not yet accepted waits at the head of the queue
until that writeback is accepted (section 4.4), and the reads behind it wait
as well. Only the head of the queue is looked up in the table, for its line
address and its writeback_busy bit, so one lookup per cycle is enough.

The fill holding register has four entries, which keep the order in which
their fills arrived. One of them at most is picked, and only the picked fill
competes for the ALU port. A held fill is ready when no sector of its line
has slot 1 parked, or when the fill of every sector of its line with slot 0
parked is held. A fill is eligible when it is ready and no held fill of a
lower sector of its line is beside it. The pick is the oldest eligible fill
of the line that the FIFO head matches, else the oldest eligible fill. While
all four entries are full and none is eligible, counting free the entry
whose fill replays in the cycle, the oldest fill of another line than the
head's is picked, so that a missing fill can always enter. Four fills of
the head's line are all of its sectors, and are then eligible. A line with
updates waiting behind its parks thus replays its fills in sector order,
however L2 ordered them, and the head's line always does. The first result
of each sector can come later than with the fills in arrival order. A line
without slot 1 parked replays each fill as it comes. A younger fill that
would fit never overtakes a picked one of the same priority that lacks room.

A fill of the head's line with slot 1 parked on the line is a burst replay.
The pick register also holds the number of the line's held fills, counting
the picked one, and the result entries that they need, two for each sector
with slot 1 parked and one for each other. A burst replay is accepted only
when the result buffer has room for all of them and no slot-1 replay falls
due in the cycles that the rest of them take, so the line's fills replay in
consecutive cycles. Once accepted, a burst keeps these conditions, since its
own slot-1 replays fall due five cycles after each of its replays. Only a
dependent at the head can still come between them, and the head is then an
update of the same line (see section 4.3).

While a fill is picked, live issues wait. While a fill is picked and L2 left
the writeback register waiting in the cycle before, a dependent needs three
free entries instead of one. Without this rule, a stream of updates that
each take the last free entry could hold back a fill that needs two entries
for as long as L2 holds writebacks back. The dependent asks for the most
that a fill can need, two entries, beside its own. Whether slot 1 of the
picked fill is parked is then not looked up on the path that consumes the
FIFO head. While L2 takes writebacks, every entry comes free within seven
cycles of its allocation, and a dependent needs one free entry. In the
stream of one line, whose visits each issue five cycles after the one
before, a fill of another line then takes only the port cycles that the
line leaves free: its slot-0 replay goes in a free cycle, and its slot-1
replay five cycles later, which the line leaves free as well.

The pick is a register, computed from the registered holding entries, from
the parked bits together with the parks of the same cycle, and from whether
the picked fill is accepted in the cycle. A pick taken in the cycle in which
an update of its line parks therefore sees that park, as the parked bits
stand when the picked fill replays. A
fill transferred in cycle c is written into the lowest free holding entry
at the end of c, can be picked at the end of c+1 and replays from c+2. A
transfer goes only into an entry that is free at the start of its cycle.
The entry that a slot-0 replay releases in cycle c is read once more in the
operand cycle c+1, and a fill transferred into it in c+1 is written only at
the end of that cycle. Outside reset, ``l2_fill_ready`` is 0 exactly while
all four holding entries are full. It comes from a flop whose next value is
taken from the occupancy after the current cycle, counting a fill
transferred and an entry released in the same cycle.

4.3 Forwarding
==============

In cycle I (issue) the update is matched and its old-value source selected.
In cycle I+1 the operand is taken from the fill, the line buffer, the result
buffer or the ALU result register into the first lane stage. The lane has
exactly five register stages, and the fifth is the result register, which
holds the result in cycle I+6. The result is written into its result buffer
entry at the end of cycle I+6. A later update to the same sector stalls
while the previous issue is in stages 1 to 4, takes the forwarded result
when it issues in cycle I+5, and reads the result buffer when it issues from
cycle I+6 on.

A dependent update issues exactly five cycles after the previous update to
its sector when the result buffer has room, and its operand cycle then sees
the previous result in the result register. The path from the result
register through the forwarding mux into the first stage register is a
one-cycle loop that cannot be pipelined further. A slot-1 replay always
meets its slot, because its entry is reserved. Any other dependent meets it
only when the room rule of section 4.2 holds, which it always does while L2
takes writebacks. A dependent that misses the slot issues later as a live
issue with the old value from the result buffer. If its entry has been
allocated again by then, the update parks in slot 0 and takes a fresh fill
once L2 has accepted the writeback.

The pick of section 4.2 replays the fills of the head's line in sector order
and in consecutive cycles, whatever order and latency L2 gives them, so
while L2 takes writebacks every update of the line's later visits meets its
slot and each of its sectors is read once. The fills of another line replay
as they become ready, or one at a time out of order when a full holding
register gives them up. Such a line's later visits reach the FIFO head only
behind the head line's updates, and an update that reaches the head after
the previous update to its sector has left stage 5 is a live issue, as any
update is that the NoC order brings more than five cycles later.

One case remains in which a dependent of a line's later visit misses its
slot while L2 takes writebacks. When a line's first visit is followed by a
gap in the NoC stream, a fill that returns within the gap replays at once,
since no slot 1 of the line is parked yet. The second visit then issues
that sector and parks the others in slot 1, and the third visit issues that
sector as a dependent and waits at the next one for its fill. The fourth
visit's first sector waits behind the third visit's others, which issue
only after their fills' burst, and misses its slot. ``+test=fill_gap``
(``make bench-fill-gap``), the input of ``+test=fill_fallback`` with a gap
of 30 cycles after the first visit of the line updated 300 times and its
sector 0 fill back in the cycle after its read, fails on this design: the
fourth visit's sector 0 issues 31 or 33 cycles after the third's, the
sector's entry has been allocated again by then, so it is read a second
time, and three spacings of nine cycles follow. The run is outside the
sign-off bench list. Holding a line's fills until all of them are back
would avoid the case, but it would hold the fills of lines with no later
visit as well.

4.4 Result buffer
=================

Every update produces exactly one result. Each result goes to the result
buffer and to the forwarding path, and is never written back into the line
buffer. The line buffer is written once per update (the park, in the cycle
after issue) and read once per replay, so the 1R1W macros carry one sector
per cycle.

Every issue allocates one of the eight result buffer entries, in issue
order. Results go to L2 in allocation order through the writeback output
register, which holds the oldest result not yet accepted until L2 accepts
it. A result moves into that register when the register is empty or when L2
accepts the result in it in the same cycle. A result in the result register
can move there directly, in the cycle in which it is also written into its
entry, so the result can be on the writeback channel in cycle I+7. An entry
is free from the cycle after its result has moved into the writeback output
register, whether or not L2 has accepted it. The result stays readable as an
old value until the entry is allocated again.

The newest result of a sector can therefore leave the result buffer before
L2 accepts it. An update to such a sector finds it not readable, parks in
slot 0, and its fill read waits at the head of the read queue until the
writeback is accepted. The slice pulses ``lnk_retire`` with the update's tag
in the cycle after L2 accepts the writeback. The table sees the acceptance in
that same cycle and clears writeback_busy at its end, so a read that waited
reaches the read channel three cycles after the acceptance at the earliest.

Room in the result buffer is counted from the registered state, so that a
parked update can never be stranded:

* The occupied count covers every entry allocated and not yet moved to the
  writeback output register, which includes the results still in the ALU,
  and the reservations for slot-1 replays. An entry freed in cycle c can be
  allocated from cycle c+1.
* When a fill is accepted, one entry is allocated to its slot-0 replay and
  one is reserved for the update parked in slot 1, if there is one. The
  reservation counts as occupied in every later check, and the slot-1 replay
  turns it into its allocation.
* A dependent, a slot-0 replay or a live issue needs the free entries that
  section 4.2 gives, beyond the occupied count.
* An update may not park into slot 1 of a sector in the cycle in which that
  sector's fill is accepted.

4.5 Entry retirement and L2 reads
=================================

An entry retires at the end of a cycle in which none of its sectors has
parked0, parked1 or writeback_busy set and the FIFO head does not match it.
An issue sets writeback_busy, so an entry with a result in the ALU, in the
result buffer or waiting for L2 never retires. The head's match vector is
registered one cycle ahead, so an idle entry that the head matches is kept,
because the head would otherwise hit an entry that is free. The readable
results of a retired entry are dropped. A later update to that line misses
and fetches the sector again, and L2 returns the accepted data.

The read queue holds eight {entry, sector} pairs, and the address is looked
up in the table when the read is sent. The slice never has two reads
outstanding for one L2 tag, since the tag is {entry[3:0], sector[1:0]}.

4.6 Latency
===========

The following table gives the slice latencies, counted from the cycle c in
which an update is on the link pins.

================================================ ==========================
Event                                            Cycle
================================================ ==========================
Update issued or parked                          c + 2, or c + 4 for an
                                                 odd sector that opens a
                                                 pair
``lnk_credit``                                   issue or park + 1
``l2_rd_valid`` for a miss                       park + 2
Slot-0 replay after the fill transfer in cycle f f + 2, or later while the
                                                 fill waits for the other
                                                 fills of its line
Result register                                  issue + 6
``l2_wb_valid``                                  issue + 7
``lnk_retire``                                   writeback acceptance + 1
Read sent after a writeback accepted in cycle a  a + 3 or later
Dependent issue, with room in the result buffer  previous issue + 5
================================================ ==========================

A miss takes L + 14 cycles from the link pins to ``lnk_retire``, or L + 16
for an odd sector that opens a pair, where L counts from read acceptance to
fill acceptance and the fill replays at f + 2. A hit in the result buffer
takes 10 cycles.

4.7 Protocol model checking
===========================

The slice protocol is checked with two Murphi models in ``formal/``,
compiled with Rumur and checked on one thread. ``make model`` runs both and
three variants of the issue model with one rule removed. It takes about three
minutes and is not part of continuous integration. A run that takes longer
than five minutes fails.

The message model (``rce_messages.m``) has no clock. Each step is one atomic
action of the distributor, the link, the slice or L2, and a message that a
state does not expect is an error. It contains the distributor with its
credits and outstanding updates, the link and the retire path in order, the
update FIFO, the table with both parking slots and the read state of each
sector, the fill holding register, the result buffer with its reservations,
and an L2 that takes reads in order, returns fills in any order and accepts
writebacks independently of reads and fills.

The issue model (``rce_issue.m``) takes one rule per clock cycle. Its inputs
in each cycle are the arrival of the next update at the FIFO head,
``l2_wb_ready`` and the pending read that gets its fill. It contains the
FIFO head, the table, the ALU as issue cycle, operand cycle and five stages,
a reservation shift register five cycles ahead, the holding register with
its pick, the result buffer and the L2 memory, with the two issue ports of
section 4.2.
Every operand is read in the cycle after issue from its real source, so a
source that is reused too early shows as a data error.

Both models check that each line has at most one entry, that the writebacks
of a sector reach L2 once and in order, that L2 ends with the last update of
every sector, that no state is stuck, and that from every reachable state a
state with every update retired can be reached. The message model also
checks the credits and that every parked update has a fill coming. The issue
model also checks that the old value of every update is the previous update
to its sector. The models are cut to the smallest size at which updates
collide, as the following table gives.

=============================== ========== ====================================
Item                            Design     Models
=============================== ========== ====================================
Table entries                   16         2
Sectors per entry               4          2
Result buffer entries           8          2
Fill holding entries            4          2
Updates                         unbounded  4, over two sectors of one line and
                                           one sector each of two more lines
Update FIFO entries and credits 10         2 (message model only)
=============================== ========== ====================================

The issue model has the fill pick of section 4.2 with two holding entries,
since its table never waits for more than three fills at once and two
entries let the register fill up and reach the fallback to the oldest
fill. With three entries it passed with 565,438 states in 83 s. Only line 0
has two sectors, so only its fills are put in sector order, and neither
model checks that replays go in sector order or that a dependent meets its
slot, which the bench run ``+test=fill_order`` checks. The models leave out
the FIFO depth and the credits (the issue model
chooses arrivals freely instead), the read queue and ``l2_rd_ready`` (L2
takes a read at once), the line buffer ports, which always succeed, the
arithmetic, op, format and descriptor tags (values are update numbers),
reset, and the one-cycle delay of ``lnk_retire``. The message model has no
clock, so the five-cycle rule, the forwarding window and the stall while a
sector is in the ALU are checked only in the issue model. Liveness holds for
some behaviour of L2 and the link, not for every fair one. The starvation of
a held fill by single-entry issues needs more than four updates, so the
models do not show that the room rule of section 4.2 is needed.

The committed issue model frees a result entry when L2 accepts its
writeback, sends no result straight from the result register to the
writeback channel, and reserves a dependent's ALU slot at issue time. The
slice frees an entry when its result moves into the writeback output
register, bypasses the result register to it, treats every head update at
stage 5 as a dependent under the room rule of section 4.2, and holds live
issues while a fill is picked. Before the fill pick, a variant of the issue
model with the slice's release rule and bypass passed with 572,811 states in 52 s and reached the
case of a read that waits for a writeback. A variant with the slice's issue
rules as well passed with 568,061 states in 53 s. Neither variant is among
the checks that ``make model`` runs.

The following table gives the checks, their results and their sizes on one
core.

========================== ================================== ========= ========
Check                      Expected and found                 States    Time (s)
========================== ================================== ========= ========
Message model              pass                               1,736,233 60
Issue model                pass                               543,298   71
Issue, RESERVE_AT_FILL off slot-1 replay due with no free     41,473    2
                           result entry
Issue, PARK_GUARD off      invariant "parked slot 1 has a     1,510     below 1
                           fill coming or a reserved replay"
                           fails
Issue, HOLD_KEPT off       old value is not the previous      158,528   7
                           update of the sector
========================== ================================== ========= ========

The counterexample of each variant is kept as a cycle table in
``tests/cases`` (``model_slot1_room.txt``, ``model_slot1_park.txt`` and
``model_hold_reuse.txt``), written by ``formal/run.sh --write-cases``. The
first shows why a fill reserves an entry for its slot-1 update, the second
why slot 1 is closed in the cycle of acceptance, and the third why a holding
entry takes no fill in the cycle its slot-0 replay releases it.

Before the fill pick, with three result entries both models passed
(636,571 states in about 65 s for the issue model, 1,929,999 states in 75 s for the message model).
With five updates the issue model takes 457 s and the message model did not
finish its liveness check in 600 s, so both stay at four updates.

=============
5. Arithmetic
=============

5.1 Elements
============

A sector is eight 32-bit words, word i in bits 32i+31 to 32i. In FP32 each
word is one value. In BF16 each word holds two independent values, in bits
15:0 and 31:16. With old the value in L2 (or the newest result of the
sector) and u the update, the result is r = old op u.

5.2 Add
=======

Add in both formats is IEEE 754 binary addition in the format itself, rounded
to nearest with ties to even, under the following rules.

* A subnormal input is taken as a zero of the same sign.
* Any NaN input gives the canonical NaN (FP32 0x7FC00000, BF16 0x7FC0).
* The sum of two infinities of opposite sign is the canonical NaN. An
  infinity plus a finite value, or plus an infinity of the same sign, is
  that infinity.
* An exact zero sum of two nonzero operands (x + -x) is +0. The sum of two
  zeros is -0 only when both are -0.
* A sum that overflows after rounding is the infinity of the sum's sign.
* A result whose magnitude is below the smallest normal (2^-126 in both
  formats) is flushed to zero with the sign of the exact sum.

Because subnormal inputs count as zero, a sum below the smallest normal is a
multiple of the smallest normal's ulp and is exact. Rounding therefore never
interacts with the flush. A nonzero exact sum can still flush to -0, for
example 0x80800001 + 0x00800000 gives 0x80000000 in FP32.

The following table gives examples that fix the rules at their edges.

========== ============ ============ ============ ==============================
Format     old          u            r            Rule
========== ============ ============ ============ ==============================
FP32       0x3F800000   0x33800000   0x3F800000   tie, rounds to even
FP32       0x3F800001   0x33800000   0x3F800002   tie, rounds to even
FP32       0x7F7FFFFF   0x73000000   0x7F800000   tie at the largest normal
FP32       0x7F7FFFFF   0x72FFFFFF   0x7F7FFFFF   below half an ulp
FP32       0x3F800000   0xBF800000   0x00000000   x + -x
FP32       0x80000000   0x80000000   0x80000000   -0 + -0
FP32       0x80000001   0x00000000   0x00000000   subnormal taken as -0
FP32       0x00800001   0x80800000   0x00000000   flushed, positive sum
FP32       0x01000001   0x80800000   0x00800002   smallest normal range, kept
FP32       0x7F800000   0xFF800000   0x7FC00000   +Inf + -Inf
FP32       0x7F800001   0x3F800000   0x7FC00000   signalling NaN in
BF16       0x3F80       0x3B80       0x3F80       tie, rounds to even
BF16       0x7F7F       0x7B00       0x7F80       tie at the largest normal
BF16       0x8081       0x0080       0x8000       flushed, negative sum
========== ============ ============ ============ ==============================

5.3 Max
=======

Max in both formats gives the canonical NaN when either input is a NaN.
Otherwise it gives the larger value, with -0 below +0. Subnormals are
compared as they are, without a flush, and the result is one of the inputs
bit for bit.

At the level of ECO maxnum (section 11), max follows the maxNum operation of
IEEE 754-2008 instead, in both formats and in each BF16 value of a word on
its own, with a signalling NaN taken as a quiet one (as the maximumNumber
operation of IEEE 754-2019 does, without exception flags).

* If exactly one of old and u is a NaN, quiet or signalling, of either sign
  and any payload, r is the other input bit for bit. That input may be an
  infinity, a zero or a subnormal.
* If both are NaNs, r is the canonical NaN.
* Otherwise r is as above: the larger value, -0 below +0, subnormals
  compared as they are, and one of the inputs bit for bit.

A sector reduced by max at that level therefore ends, in any update order,
as the largest number among its old value and its updates, or as the
canonical NaN when all of them are NaNs. Add is unchanged. The following
table gives examples of the ECO's rule.

========== ============ ============ ============ ==============================
Format     old          u            r            Rule
========== ============ ============ ============ ==============================
FP32       0x7FC00000   0x3F800000   0x3F800000   quiet NaN loses
FP32       0xFF800000   0x7F800001   0xFF800000   signalling NaN loses to -Inf
FP32       0x80000000   0xFFC00000   0x80000000   NaN against -0
FP32       0x7F800100   0x807FFFFF   0x807FFFFF   NaN against a subnormal
FP32       0x7FC00001   0xFF800001   0x7FC00000   two NaNs
BF16       0x7FC0       0xFF7F       0xFF7F       NaN against the largest
                                                  negative normal
BF16       0xFFFF       0x7F81       0x7FC0       two NaNs
BF16 word  0x7FC13F80   0x3F80FF81   0x3F803F80   each half on its own
========== ============ ============ ============ ==============================

5.4 Order of same-sector updates
================================

Updates to one sector apply in their arrival order at the slice, so the
sector ends as r = ((old op u1) op u2) ... op un. The arrival order is the
tile walk order. Descriptors arrive in push order and the lines of a
descriptor in walk order, because the distributor keeps line order per slice
and a sector always belongs to one slice. Add is not associative under
rounding, so any other order can give a different result.

Between different sectors the order is free, including the four sectors of
one line.

5.5 Reference model
===================

The model in ``model/rce_fp.py`` implements these rules with a guard, round
and sticky datapath, and checks itself against exact rational arithmetic
(``python3 model/rce_fp.py --self-test``). The model of the whole engine in
``model/rce_model.py`` decodes descriptors, walks lines, pairs NoC beats,
applies the owner hash, reduces sectors in walk order and gives the register
values at quiescence. It writes ``tests/cases/arith_vectors.hex``, 2,048 lane
vectors of {ctl, old, update, expected} with ctl[0] the op (1 max) and ctl[1]
the format (1 BF16), 512 for each combination.

===========
6. Memories
===========

6.1 Wrappers
============

All 25 macros sit behind wrappers. The following table lists them.

===================== ================== ======= =========== ==================
Wrapper               Macro              Count   Ports       Use
===================== ================== ======= =========== ==================
rce_stage_sram        fakeregfile_128x64 8       1 read,     staging buffer
                                                 1 write
rce_sram_1r1w_128x64  fakeregfile_128x64 4 per   1 read,     line buffer
                                         slice   1 write
rce_sram_1rw_64x256   fakeram7_64x256    1       1 read or   descriptor queue
                                                 write
===================== ================== ======= =========== ==================

Each wrapper holds a register stage for the BIST controls, the BIST input
mux, the scan-shift gate of the enables, a registered comparator and a
sticky fail flop. In the slice the read data feed the function and the
comparator directly. The two wrappers of the top also hold a test point
register, whose mux follows the read port (section 7.4). The staging
wrapper is a module of its own, so that the slice's wrapper and its
layout stay as released.

The register stage keeps a copy of the BIST select, read, write, address,
background, expected value and clear beside the macro. Without it, one
synchronized select drives the input muxes of several macros in one cycle,
256 data pins at the queue macro alone, and its buffer tree takes about
1.1 ns at the top (run 008). The BIST sequence therefore reaches the macro one cycle after the
engine issues it (section 7.3). The wrappers are kept as hierarchy in
synthesis, so that the BIST mode constraints find every copy of the select
(``local_mode_reg``) by name.

While ``scan_en`` is 1 the wrapper holds the macro's enables low. These are
the read and write enables of the 128x64 and the chip enable of the 64x256,
whose write enable acts only together with it. No macro reads or writes
while the chains shift, whatever the scan flops in front of it hold, the
wrapper's copy of the BIST select among them, and the macro contents are kept
across a shift. The following table gives the source of each macro input.

=============================== ==================== ===========================
Condition                       Enables              Address, data, write enable
=============================== ==================== ===========================
``scan_en`` 1                   0                    as below, not used
``scan_en`` 0, BIST copy 0      function             function
``scan_en`` 0, BIST copy 1      BIST copy            BIST copy
=============================== ==================== ===========================

6.2 Macros and models
=====================

Both macros have active-high enables and registered read data, valid after
the clock edge that follows the address. A write keeps every bit whose mask
bit is 0, and a read during a write to the same row returns the old data.
The clock-to-data time is 218 ps in the typical view, derated by 10%.

The kit ships no usable simulation model of either macro, so the project
writes its own in ``models/``. The following table gives the behaviour of the
models, which the testbench relies on.

============================= ======================== ========================
Behaviour                     fakeregfile_128x64       fakeram7_64x256
============================= ======================== ========================
Read                          ``ren_in`` at ``rclk``,  ``ce_in`` 1 and
                              data after that edge     ``we_in`` 0 at ``clk``,
                                                       data after that edge
Output when not reading       held                     held
Write                         ``wen_in`` at ``wclk``,  ``ce_in`` and ``we_in``
                              bit-wise ``wmask_in``    at ``clk``, whole row
Read of the row being written old data                 the write cycle also
                                                       reads, old row
Initial content               X until written          X until written
Unknown enable or address     a read gives X, a        as for the 128x64
                              possible write corrupts
                              every row
============================= ======================== ========================

A fault is injected with two plusargs:

    +sram_fault=<instance path> +sram_fault_bit=<row>,<bit>,<value>

The path is the macro instance as the simulator prints it with ``%m`` (for
example ``rce_tb.dut.u_stage.g_column[2].u_sram.u_macro`` for staging
macro 2), and row, bit and value are decimal. That one cell of that one
instance then reads as the value, whatever is written. The model prints
``<path>: row R bit B stuck at V`` at time 0 when it takes the fault, and
stops with a fatal error when ``+sram_fault_bit`` is missing, malformed or
out of range. The path matches an instance when its levels appear in the
instance's own path in the same order and both end at the same level, so a
netlist simulation that adds a wrapper level still finds the instance. A
level also matches with a ``u_`` prefix, which a netlist simulation may add
when it renames an instance. A path that matches no instance injects
nothing and prints nothing, so a testbench must check for the message.

The Liberty views are typical only, so every timing figure that rests on
them is an estimate.

=======
7. Test
=======

7.1 Scan
========

Full scan uses SDFH flops swapped in after synthesis and ICG clock gates
(``rce_clock_gate``) whose test enable is ``scan_en``. The functional gate
enables are therefore captured at speed, which a test enable tied to
test_mode would prevent. Each level has eight chains, ordered by placement
and balanced within 5% of one another at that level. Shift runs at 100 MHz.

Top chain i enters at ``scan_in[i]``, runs through the segments of slices 0
to 3 in row order (slice scan in on the west edge of the slice, scan out on
its east edge) and then back west through the top's own segment to
``scan_out[i]``. A lockup latch (DLLx1) ends every slice segment and every
point where a chain changes clock. The stitch script adds the latches. In
the RTL the slice ``scan_out`` is tied low and the chains are stitched after
synthesis.

The slice has no non-scan flop. The top keeps 118 flops off the chains, as
the following table gives. The chains shift only on ``clk_core`` and
``clk_reg`` at 10 ns. ``tck`` runs at 20 ns in the shift mode and is not a
shift clock, so its flops cannot join a chain without a clock of their own
in the tester's shift cycle.

=================================== ======= ============== =======================
Flops                               Count   Clock          Reason
=================================== ======= ============== =======================
TAP state, instruction, mode and    12      ``tck``        cleared by ``trst_n``
``tdo`` flops                                              through DFFASRHQNx1,
                                                           which has no scan twin
TAP data shift register and bypass  37      ``tck``        not a shift clock
BIST status synchronizer, both      62      ``tck``        not a shift clock, and
stages                                                     the first stage is a
                                                           synchronizer's
First stage of every other          7       ``clk_core``,  metastability: a scan
synchronizer                                ``clk_reg``    flop there would
                                                           sample a foreign signal
=================================== ======= ============== =======================

The stitch keeps the flops of one clock gate together, ordered by
placement, because neighbours on different gates see different branches of
the clock tree and need hold buffers on the scan path. A slice chain is cut
from one placement order of the whole slice. The top cuts each clock domain
into one horizontal stripe a chain, so every chain starts at the east end,
beside the last slice's ``scan_out``, and runs west. Where a top chain goes
from ``clk_core`` to ``clk_reg`` it passes a lockup latch on ``clk_core``. The
chain lengths as stitched in run 012 are given in the following table.

=========== ============================ =====================================
Level       Flops per chain              Lockup latches
=========== ============================ =====================================
rce_slice   1,389 in every chain         one at each chain end, at scan_out
rce         6,116 to 6,118, of which 560 one at each change from clk_core to
            or 561 are the top's own     clk_reg, and the four slice ends
=========== ============================ =====================================

Each slice ``scan_out`` leaves from a latch that opens on the falling edge,
so the slice keeps 30% of the period outside for it.

The macros are not on a chain. While ``scan_en`` is 1 their enables are held
low (section 6.1), so they keep their contents through a shift, and the top's
shift mode leaves their address, data and write-enable pins untimed. The
exception removes the hold paths from the descriptor words on ``clk_reg`` to
the queue macro's write data, the top's worst shift paths at sign-off
(-455.9 ps, run 005). In capture the macros work as in function. On the
final netlists the scan shift check watches every macro enable while the
chains shift, and a timing check confirms that the exception takes in every
address, data and write-enable pin of the nine macros and no enable or clock
pin.

7.2 TAP
=======

The TAP follows IEEE 1149.1 with a 4-bit instruction register and IDCODE as
the reset instruction. The instructions, their data registers and the
MBIST_STATUS bits are given in the rce Interface Specification, section 6.
``test_mode`` is 1 while SCAN is the current instruction, ``bist_mode`` while
MBIST or MBIST_STATUS is current, and ``bist_start`` while MBIST is current.
All three come from TAP flops that change at the rising edge of ``tck``
leaving Update-IR and are cleared by ``trst_n``, also with ``tck`` stopped.
``bist_mode`` and ``bist_start`` are synchronized into ``clk_core``, and the
32-bit BIST status is synchronized into ``tck``. ``test_mode`` is static
during test and is used directly for the reset bypass, and timing sets it by
case analysis in the func, shift and capture modes. The core clocks are
therefore stopped across the ``tck`` edge that changes it and start again one
``tck`` cycle later at the earliest, and the tap mode bounds test mode into
the core by that cycle.

IDCODE and MBIST_STATUS share one 32-bit shift stage, because neither has an
update stage. ``tdo`` comes from a flop on the inverted ``tck`` that
``trst_n`` clears, so it reads 0 after reset even with ``tck`` stopped.

7.3 Memory BIST
===============

Memory BIST runs March C- at 900 MHz on all 25 macros at once, with one
operation per ``clk_core`` cycle:

    up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0)

The background bit (w0 or w1) is written to every data bit of the row. The
1R1W macros are written through the write port and read through the read
port, so both ports are tested. There is one engine for the eight staging
macros, one for the queue macro and one in each slice. Each wrapper keeps one
fail bit, and each engine reports done. An engine with N rows issues 10N
operations, as the following table gives.

========== ====== ============ ============================ ==========
Engine     Rows   Operations   Start to done (clk_core)     Time
========== ====== ============ ============================ ==========
128x64     128    1,280        1,284 cycles                 1.43 us
64x256     64     640          644 cycles                   0.72 us
========== ====== ============ ============================ ==========

The count runs from the first ``clk_core`` edge that samples the
synchronized ``bist_start`` high to the edge after which done is 1, both
edges counted. Two cycles of the synchronizer and one ``tck`` edge come
before it. Done rises one cycle after the last update of the fail flops, so
a status word that shows an engine done also shows its final fail bits.

An engine starts on a rising edge of its synchronized ``bist_start`` while
its synchronized ``bist_mode`` is 1. A core reset or ``bist_mode`` at 0 stops
a run. Done stays 1 after a run until the next start or a core reset, and a
fall of ``bist_mode`` clears neither done nor the fail bits. The engines
hold ``bist_clear`` high during a core reset, so the status reads 0 after
it.

While the wrapper's copy of ``bist_mode`` is 1 the wrapper drives its macro
from its copies of the ``bist_*`` inputs and ignores the function inputs. A
change of ``bist_mode`` reaches the input mux one cycle after the engine sees
it. The following table gives the compare timing of a BIST read.

====== ========================================= ==============================
Cycle  Engine                                    Wrapper
====== ========================================= ==============================
t      ``bist_read``, ``bist_address``,          controls registered
       ``bist_expect``
t+1                                              macro samples the address,
                                                 compare enable and expected
                                                 value are registered
t+2                                              read data at the macro
                                                 output, compared
t+3                                              fail flop holds the result
====== ========================================= ==============================

``bist_clear`` is registered in the engine and is 1 in the cycle after the
start edge. The wrapper's copy is 1 one cycle later and clears the fail flop
at the end of that cycle, long before the first read of the run. In BIST
``test_mode`` is 0, so the comparator checks the macro's own read data.

On the final routed netlist one simulation shows every macro passing, and a
second with one injected fault shows that macro failing and no other. Both
pass on the final netlists of run 012 at both levels (24 of 24 gate-level
runs each).

7.4 Test points
===============

The capture cycle cannot see through a macro, because a macro is neither
scanned nor modelled by the pattern generator. Without help, the logic that
only feeds the nine top macros is not observed, and the logic that only
reads them is not controlled. In release 1.2 these cones held a quarter of
the top's stuck-at faults and kept the top at 72.57% test coverage (run
019). Each top wrapper therefore holds a test point register, one scan
register as wide as the macro word. The following table gives its
behaviour.

================= ============================= ================================
Item              Staging                       Queue
================= ============================= ================================
Wrapper           ``rce_stage_sram``            ``rce_sram_1rw_64x256``
Width             64                            256
Clock gate enable ``test_mode``                 ``test_mode``, enable and write
                                                enable of a function push
Captured value    write data pins, bits 15:0    write data pins, bits 14:7
                  XORed with {wen, waddr,       XORed with {we, ce, addr}
                  ren, raddr}
Read data select  ``test_mode``                 ``test_mode``
================= ============================= ================================

The register takes the macro's pins after the BIST input mux and the
scan-shift gate, so capture observes the function's write path, the BIST
mux and the enable gating. Its mux sits in front of every reader of the read
data, the BIST comparator included, so scan controls the distributor's link
registers, the queue's head register and the comparator. A register around
the shared wrapper, outside it, would leave the BIST mux and the 64-bit
comparator untested, about 15,000 faults. The addresses and enables fold
into data bits by XOR, because a register bit for each pin would add 16 and
8 flops per macro for faults that a folded bit detects equally.

The select is the TAP's static ``test_mode``, not ``scan_en``, so the test
point is seen in capture and the macro in func, BIST and TAP modes. In the
``bist`` mode ``test_mode`` is 0, and BIST with the injected fault still fails
its macro alone. In shift the macros keep their enables low as before, so
the shift exception of section 7.1 is unchanged.

The queue's write data are the descriptor words from the register domain.
They are stable only while a push is possible, so the queue's test point
captures only with a function push, whose enable follows the synchronized
descriptor request. The crossing is listed with the macro's own write data
as a qualified crossing. Its hold from ``clk_reg`` is left untimed in shift
mode for the reason that applies to the macro pins, because with
``scan_en`` at 1 the flop takes its scan input and never its D input.

The function gains one mux on each read data bit, timed in the func mode at
SS. The test paths are timed in the capture mode at 1.111 ns. A tester sees
the substituted data at the ports as the rce Interface Specification,
section 6.4, gives, and the testbench test ``test_points`` checks them. The
project's stuck-at check (``make check-stuck-at``) must reach 95% test
coverage at each level on the final netlists, the base and the ECO levels.

=============
8. Floorplan
=============

8.1 Partition size
==================

The partition's outline is fixed by its measured size. The storage that the
partition's sizes fix (update FIFO, result buffer, fill holding register,
port registers and table) is about 5,700 flops on its own, whatever the lane
count. The requirements start the floorplan at 56% utilization, and the
slice stands as a 2:1 rectangle on its short side. The following table
derives the outline.

=============================================== ======================= =======
Item                                            Value                   Run
=============================================== ======================= =======
Storage fixed by the partition's sizes          about 5,700 flops       001
Synthesized slice at LANES = 8                  41,459 cells, 10,181    001
                                                flops, 7,275 um2 of
                                                cells and macros
Synthesized slice in the flow                   42,024 cells            007
Four fakeregfile_128x64 (8.36 x 33.60 um)       1,124 um2
Cells and macros, scan flops and 6% growth      about 8,650 um2         007
Core at 56% utilization                         15,443 um2
Core at 2:1 on the site grid (0.054 x 0.27 um)  87.858 x 175.770 um
Core margin on each side, two rows              0.54 um
Die                                             88.938 x 176.850 um,
                                                15,729 um2
Goal, with half a percent for rounding to rows  at most 15,800 um2
=============================================== ======================= =======

The cell area is taken with the scan flops swapped in and 6% added for the
buffers that placement and repair insert. The flow takes the core as fixed
dimensions (``CORE_WIDTH`` and ``CORE_HEIGHT``), so the outline and the
slice views that the top is built against do not move when the netlist
changes. The built slice of run 012 has
51,638 placed cells and 8,291 um2 of standard cells at sign-off, which with
the macros fill 61.4% of the core.

``LANES`` is 8. At 8 lanes each slice retires one sector per cycle, twice the
share of the NoC rate that a slice must carry (section 3). Four lanes would
need a two-pass ALU schedule, which is not implemented, and would leave no
margin over the NoC rate. They would remove only about 7,300 cells (run 001),
because most of the partition is the storage above.

Two line buffer macros stand in a column against the west edge (mirrored,
pins facing east) and two against the east edge. Each column is centred at
mid-height, with 2.16 um between its macros, and spans 53.8 to 123.1 um. The
ALU lanes for data bits 127:0 sit on the west side and those for bits
255:128 on the east side, below and beside the macro columns and above the
L2 pins. The update FIFO sits beside the lanes and the table fills the upper
middle.

8.2 Die and channels
====================

The four slices stand in a row along the south edge with plain channels of
5 um between them, under the 10 um limit. The channels carry wires only.
Their rows, about 3 um wide inside the macro halos, are cut, because a rail
that short can fall between two M5 straps and be left unconnected. The
staging macros stand 12 um apart, and the rows in those gaps, 10 um wide
inside the halos, are kept: each staging macro has its 210 signal pins on its
west edge, and the gap there takes their wires north and south and the hold
buffers of their inputs. A strip across the north holds the top's own logic
and macros. The following table derives the die.

=============================================== ================
Item                                            Value
=============================================== ================
Slice                                           88.938 x 176.850 um
Slice row, 4 slices and 3 channels of 5 um      370.752 um
Core width, with 5 um at each end               380.754 um
Die width, 1.08 um core margin at each side     382.914 um
Core height, slice, 4.32 um margin, 55 um strip 236.250 um
Die height, 1.08 um core margin at each side    238.410 um
Die area                                        91,290 um2
Goal, with half a percent for rounding to rows  at most 91,800 um2
=============================================== ================

The core width is rounded up to the site grid and the core height to the
row grid. The south margin lies between the slices and the core edge. As
placed on the grid in run 008, the slices stand at x = 6.048, 100.080,
193.968 and 288.000 um and y = 5.424 um, and the channels are 4.95 to 5.09
um wide.

The top strip is 55 um high so that the descriptor queue macro (33.25 x
46.80 um) fits with its halo. The strip holds 3,803 um2 of macros (eight
staging macros and the queue) and 4,383 um2 of the top's own cells at global
routing (run 008). The cells fill about a quarter of the strip's free area,
which leaves room for the buffers of the 512-bit stream and the link
repeaters.

8.3 Pins and layers
===================

The NoC pins are on the north edge and ``clk_core`` at its centre. The
``noc_data`` bits are ordered along the edge to match the 64-bit slice of
each staging macro. Each slice's L2 port is on the south edge beneath its
partition, on M5 and M3, with data bits 127:0 in the west half and 255:128
in the east half. The register port, TAP, scan ports, ``clk_reg`` and the
resets are on the west edge. Each slice has its L2 pins on its south edge and
its link pins on its north edge.

The slices route signals on M2 to M6 and carry their supply pins on M6, and
their abstract blocks M1 to M6 over the whole outline. The top routes
signals on M2 to M7 and clocks on M4 to M7. Over the slices only M7 is open
to it, and M7 is nearly solid power there (section 9). M8 and M9 carry only
the top's power mesh. The pin positions of the built top are given in the
rce Integration Notes, section 6.2.

8.4 Top placement
=================

The eight staging macros stand in a row under the NoC pins, centred over
slices 1 and 2, 12 um apart and 6 um below the north edge of the core. The
row spans x = 116.0 to 266.9 um and y = 197.8 to 231.4 um. With 5 um gaps
and no rows in them, the global route of run 012 needed 51 extra iterations
after its repair and detoured the macros' read data nets; with 12 um gaps,
run 014 needed 10. The distributor
sits under them and drops each link onto its slice's north edge. The queue
macro stands 12 um from the west edge of the core, mirrored so that its pins
face east, and the register port, the TAP and the top BIST engines sit
beside it near their pins. Every macro and slice has a placement keep-out of
1 um.

8.5 Clock trees
===============

Each level builds one register tree for ``clk_core`` from a BUFx12f root,
with LVT buffers, levels balanced across the clock gates and clock nets on
M4 and above. The tree builder balances the free branch against the branches
behind clock gates with a chain of delay buffers. That chain is then trimmed
or extended until the mean arrival of the free registers is within about
8 ps of the gated ones at SS. At the top, the subtree behind each clock gate
is then held within 25 ps of the ``clk_core`` register mean at SS: a late
gate takes its clock from the net above its leaf, and an early one gets
BUFx4 buffers in front of its clock pin. The slice does not need this step.

Every root delay at the top is a chain of BUFx12f buffers that stands at the
driver of the net it delays, so that the chain adds cell delay only and the
wire to the loads is the one the tree builder balanced. A chain that
overshoots its target loses buffers again from its source end.

The SRAM clock pins are taken off the clock net while the tree is built,
because the tree builder would otherwise put the macros on a tree of their
own and clock them far from the registers. Each macro then gets a BUFx12f of
its own, since its two clock pins of 25 fF each would double the load of a
leaf net. The buffer stands at the macro's clock pins, and its input taps
the register tree. The leaves that clock the registers driving the macro's
inputs, and the leaf nearest the macro, are tried first, then the nets above
each of them towards the root, and the tap whose measured arrival at the
macro comes nearest a target at FF is kept. The target is a lead before the
mean arrival of those registers at FF, so that the write keeps the macro's
50 ps hold time, and at SS the macro may lead them by no more than a limit,
which bounds the setup that the address and write data lose. The lead is
judged at FF because wire delay does not scale with the corner. The lead and
its limit are 10 ps and 20 ps in the slice, where the issue cycle ends at the
line buffer's address pins, and 30 ps and 80 ps at the top, where the
staging macros take their write data straight from the NoC input registers.

At the top, each slice clock pin is fed from the ``clk_core`` port by a trunk
of its own, with one BUFx12f about every 80 um of the longest trunk and the
same number for every slice. The slice's own tree adds the mean arrival that
its views state (``rce_slice_SS_clock.txt``). The top's register tree is
delayed at its root until the slice registers and the top's registers meet
at SS. The tree of ``clk_reg`` is then delayed at its root to the mean
arrival of ``clk_core``, because in shift mode the tester drives both clocks
in phase and every path between them is timed. This is done before the SRAM
taps are chosen, since the queue macro's write data come from ``clk_reg``
registers and its tap is judged against their final arrival. ``tck`` has a
tree of its own.

Equal buffer counts do not give equal trunks. The trunks of slices 1 and 2,
nearest the clock port, are about 95 um shorter than those of slices 0 and
3, and their registers came about 40 ps earlier at SS (run 014). The top's
fix stage therefore puts one BUFx12f ahead of a slice's pin buffer for
every 17 ps by which its pin leads the latest slice pin, gives the nine
NoC control registers a copy of their level buffer, clocks a NoC column
gate whose registers lag the slice registers by more than 20 ps from one
chain buffer higher, and puts one BUFx12f ahead of the clock pin of a
column gate that leads them by more than 20 ps for every 17 ps. In run 031
it put two BUFx12f ahead of slices 1 and 2 and one ahead of slice 3, and
two, two and four ahead of the gates of NoC columns 0, 1 and 3, which led
by 43.5, 40.0 and 79.8 ps. Sign-off's port register skew of the top is
then 17.3 ps at SS and 23.5 ps at FF against its 55.6 ps (run 031). The
project's port clock check (``make check-port-clock``) reads the flat mean
arrival of ``clk_core`` as 444.6 ps at SS and 273.5 ps at FF, and every
port register group within the 30 ps budget of section 10 at FF (23.1 ps at
worst) and at SS but one: the L2 port registers of slice 1 come 31.3 ps
before the flat mean at SS, at the fill holding register
``u_slice1/u_l2port.g_hold[0].stored_data[196]_reg``. The NoC registers lie
within 20.9 ps, the L2 registers of slices 0, 2 and 3 within 28.3 ps (run
031).

The following table gives the built clock figures, each with its run.

=============================================== =================== =======
Figure                                          Value               Run
=============================================== =================== =======
Slice, clock pin slew at TT                     54.6 ps             008
Slice, skew between port registers              27.5 ps             008
Slice, hold buffers added after routing         2,189               008
Top, mean arrival at the slice clock pins at SS 160.8 ps            007
Top, mean arrival at the registers at SS        about 427 ps        007
Top, ``clk_reg`` against the core mean at SS    -7.0 ps             007
Top, hold buffers after the clock tree          3,045               008
Top, mean arrival at the registers at SS, final 459.7 ps            031
Top, port register skew at SS, sign-off         17.3 ps             031
Flat mean arrival of ``clk_core`` at SS and FF  444.6 ps, 273.5 ps  031
Top, port registers from the flat mean at SS    -31.3 ps at worst,  031
                                                slice 1's L2
                                                registers (missed)
Top, port registers from the flat mean at FF    23.1 ps at worst    031
=============================================== =================== =======

The top's figures of runs 007 and 008 come from the flow's own reports at
the clock tree stage, with placement parasitics, and those of run 031 from
sign-off and the port clock check on the routed design.

==============
9. Power plan
==============

Bumps lie on a 50 um grid on M9 in a checkerboard of VDD and VSS, so each
rail has one bump per 5,000 um2. The grid is centred on the die (382.9 x
238.4 um), which holds 8 x 5 bumps, 20 for each rail. The bump in the
south-west corner, at (16.46, 19.21) um, is VDD.

Under each bump, M9 and M8 carry only the bump's own rail across a square
landing pad of 16 um. The other rail's straps stop 1 um short of the pad,
and the tracks they leave inside it take the bump's rail, with vias at every
crossing, so the bump feeds every strap under it on both layers. The drop
analysis models each bump as source points 2 um apart along every M9 strap
of its rail under the pad, not as one point, because a single point per bump
overstates the drop several times. The points are generated from the top's
power grid (``make bumps``).

The pad size is set by the strap pitch and by what the other rail keeps. Each
rail has a 2 um strap every 6 um on M8 and on M9, so a 16 um pad holds two or
three straps of its own rail on each layer and fills the two or three tracks
of the other rail, five or six straps in all. Along a row or column of bumps
the rails alternate every 50 um, so a strap of the other rail loses 18 um
(the pad and its 1 um spacing at each end) in every 100 um, and keeps 82% of
its length and all its vias outside the pads. A larger pad would take a
larger part of the other rail's straps in the same places where that rail
collects the current of its own neighbouring bumps.

The following table gives the top's straps. M8 and M9 use the widest strap
that the DRC deck allows (2 um) at its smallest spacing between long edges
(1 um). M7 is nearly solid over the slices, where the top routes no signals.

=================== ========== ========== ========== ==========================
Layer               Width      Spacing    Pitch      Where
=================== ========== ========== ========== ==========================
M9, M8              2.0 um     1.0 um     6.0 um     whole die
M7                  0.544 um   0.448 um   5.4 um     strip and channels
M7                  0.544 um   0.096 um   1.28 um    over the slices
M6                  0.288 um   0.096 um   5.4 um     strip and channels
M6                  0.288 um   0.096 um   2.7 um     over the top's macros
M5                  0.12 um    0.072 um   2.7 um     strip and channels
M5                  0.12 um    0.072 um   1.08 um    over the top's macros
=================== ========== ========== ========== ==========================

The IR analysis counts 3 mW for each fakeregfile_128x64 and 5 mW for the
fakeram7_64x256. The following table gives the macro power density, which
sets the grid.

============================== ========= =========== ===============
Region                         Macros    Power       Density
============================== ========= =========== ===============
Slice (15,729 um2)             4 x 3 mW  12 mW       0.76 W/mm2
Staging row (151 x 34 um)      8 x 3 mW  24 mW       4.7 W/mm2
Die (91,290 um2)               25        77 mW       0.84 W/mm2
============================== ========= =========== ===============

The peak workload has all four slices updating distinct sectors at full
rate. The limit is 3% static drop per rail at 1.25 times the peak-workload
power, which is 2.4% at the peak power itself. The drops of the two levels
add, so the 2.4% is shared as section 10 gives. The top's M8 and M9 carry
only power and can be wide and dense, and denser still over the staging
row. The slice's M5 and M6 straps share tracks with signals, so the slice
takes the smaller share.

The following table gives the built power and drop figures. The power and
the drop rest on the typical-only SRAM Liberty and the macro powers above,
so all of them are estimates.

=========================================== ===================== ==========
Figure                                      Value                 Run
=========================================== ===================== ==========
Slice power in the workload                 51.7 mW               012
Top power in the workload, without slices   86.6 mW               014
Slice drop, worst rail                      0.43% (2.98 mV), at   012
                                            the clock buffer of a
                                            line buffer macro
Top drop at sign-off, with landing pads,    1.70% VDD, 1.66% VSS  014
M6 at 2.7 um over the macros and the
staging macros 12 um apart
=========================================== ===================== ==========

The slice meets its 0.6% share and the top its 1.8% share. The top's drop
lies at the staging macros, whose eight macros draw 24 mW; spread over
151 x 34 um since run 014 (102 x 34 um before), they drop 1.70% at worst,
against 2.24% in run 012.

===========
10. Budgets
===========

The following table gives the budgets across boundaries and levels.

============================== ======================= =======================
Budget                         Value                   Derivation
============================== ======================= =======================
Static IR, top                 1.8% per rail           share of 2.4% at peak
                                                       power, dense M8 and M9
Static IR, slice               0.6% per rail           the rest of 2.4%
Link, top side                 667 ps (60%)            distributor register to
                                                       slice pin on M7
Link, slice side               444 ps (40%)            slice pin to input
                                                       register
L2 ports at the slice          445 ps plus the top's   the top feeds through
                               port buffer and wire,
                               as outside delay
NoC ports                      500 ps                  outside delay
Register port                  2.5 ns                  outside delay
TAP                            10 ns                   TMS and TDI on the
                                                       rising edge, TDO on the
                                                       falling edge
Hold at a slice input, top's   40 ps at SS, 28 ps at   the slice views carry
flow                           FF                      no derates and read
                                                       21 ps (SS) and 14 ps
                                                       (FF) better than flat
                                                       timing (run 025)
Clock skew at port registers   30 ps from the flat     the project's own bar;
                               mean                    sign-off's for ASAP7 is
                                                       5% of the period
                                                       (55.6 ps) from the
                                                       top's own mean
Issue cycle                    about 0.75 ns at SS     table match, state
                                                       decode, SRAM address,
                                                       BIST mux
Forwarding loop                one cycle               result register,
                                                       forward mux, first ALU
                                                       stage
SLVT cells                     at most 32% per level   requirement
On-chip variation              5%                      every mode and corner
============================== ======================= =======================

The issue cycle budget leaves about 40 ps of margin at SS, so the SRAM clock
pins are placed on the register clock tree and not on a separate macro tree.
The slice matches the next FIFO head one cycle ahead and starts the issue
cycle from a registered 16-bit match vector. The link split gives the top
the long M7 route from the distributor to the slice pin. Every slice logic
path stays within about 20 gate levels per cycle.

Both levels meet every budget at sign-off, the slice in the build of run
026 and the top in run 027. The slice's worst setup path ends at a lane's
old-operand register with +5.1 ps, and its worst hold, +7.3 ps at FF, ends
at an L2 fill holding register. The top's worst setup path is +7.9 ps at
SS, and its worst hold +1.3 ps at FF in the test modes. The worst link path into a slice
uses 309.7 ps of the top's 667 ps to the slice boundary and 150.3 ps of the
slice's 444 ps after it, and the worst out of a slice 340.3 ps of the
slice's 444 ps and 194.2 ps of the top's 667 ps (flat, func mode at SS).
Flat timing meets setup and hold in every mode at both corners. The wrapper
register stage of section 6.1 and the shift-mode exception of section 2.3
removed the BIST select path and the shift hold into the queue macro, which
were the top's worst paths before.

==============
11. ECO maxnum
==============

ECO maxnum changes the max rule of the ALU lanes to the one given at the end
of section 5.3. Release 1.1 stays as it is: its RTL, constraints and flow
scripts are unchanged and ``make`` still builds it. The ECO is a level of its
own at the slice and at the top, built on the routed databases of release
1.1.

11.1 Change
===========

The change lies in the second stage of ``rce_alu_lane``, in the NaN flags
and the take-old selects. It adds no register, port or macro. The following
table gives the files that carry it.

==================================== ==============================================
File                                 Content
==================================== ==============================================
``eco/maxnum/rtl.patch``             the lane's second stage
``eco/maxnum/model.patch``           the reference model's max rule and hand cases
``eco/maxnum/bench.patch``           the bench's max rule and the tests
                                     ``maxnum_vectors`` and ``maxnum_chain``
``eco/maxnum/rce_slice_fixes.tcl``   named fixes of the slice after the patch
``signoff/rce_slice_maxnum.toml``    sign-off of the ECO slice
``signoff/rce_maxnum.toml``          sign-off of the top with the ECO slice
==================================== ==============================================

``make maxnum-source`` applies the patches to a copy of the RTL, bench and
model in ``build/maxnum/src``. The ECO's vectors are
``tests/cases/arith_vectors_maxnum.hex`` (random, from the patched model),
``tests/cases/maxnum_vectors.hex`` (every NaN case of section 5.3 in each
operand position, format and BF16 half) and ``tests/cases/maxnum_chain.hex``
(a NaN, a number and a NaN into one sector, so that the forwarded result
carries the number), all written by ``make maxnum-vectors``.

11.2 Layout
===========

No tool computes a functional patch, so the patch is built from the netlists.
The patched RTL goes through the slice's synthesis script. The script
``eco/cone_patch.py`` simulates the released slice netlist and the new one
from the same random values at every register, macro output and input port,
and finds the registers whose next state differs (the 272 ``swap_value`` and
``swap_nan`` registers of the eight lanes). It copies their new fan-in cones
gate by gate, down to nets of the released netlist with the same function,
each of which an SMT solver (z3) proves equal before it is used. The script
``eco/import.tcl`` adds these gates to the released database, removes the
gates that are left without a load, places the new cells with every other
cell locked, repairs their slew and sizes with every other cell and net
held, and routes the changed nets again. The slice's named fix stage then
runs from a copy of the flow with ``eco/maxnum/rce_slice_fixes.tcl`` in
place of the slice's own fixes. At the top, the released database is read
with the ECO slice's abstract, which equals the released one, and written as
the ECO top's database, and the GDS takes the ECO slice's layout.

The sign-off configurations keep the slice's ports, pins, pin order, outline
and clock tree, and the top's netlist, placement and wiring, as released
(``[frozen]``), and bound the cells added, removed, resized and moved and
the nets routed again at the slice (``[[goal]]``).

11.3 Results
============

Release 1.2 (run 018) signs the ECO off at both levels in the same build
as the base levels. Run 026 made it again on the new base levels. The ECO
slice's worst setup is +5.5 ps at SS (the base slice's +5.1 ps) and its
worst hold +7.4 ps at FF. The patch adds 884 cells and removes 709, and
2,494 nets are routed again. At the top with the ECO slice, setup is +5.0
ps at SS and hold +4.7 ps at FF, as at the base top.
