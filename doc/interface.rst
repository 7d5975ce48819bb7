.. =============================================================================
.. interface.rst            Ports, registers and protocols of rce
.. =============================================================================

###########################################################
rce Reduction-on-Store Copy Engine: Interface Specification
###########################################################

=============
1. Interfaces
=============

The engine ``rce`` has six interfaces. Store data enter on the north edge,
each of the four L2 slices is served on the south edge beneath its partition,
and the host, the tester and the clocks reach the engine on the west edge
(``clk_core`` at the centre of the north edge). Port names begin with the
prefix of their interface. The following table lists the interfaces with
their clocks and the outside delay that timing assumes for every input and
output.

================== ========================= ========= ==========================
Interface          Ports                     Clock     Outside delay
================== ========================= ========= ==========================
NoC store stream   ``noc_*``                 clk_core  500 ps
L2 slice n         ``l2_n_rd_*``,            clk_core  445 ps
                   ``l2_n_fill_*``,
                   ``l2_n_wb_*``
Register port      ``reg_*``                 clk_reg   2.5 ns
TAP                tck, trst_n, tms, tdi,    tck       10 ns (tms and tdi to the
                   tdo                                 rising edge, tdo to the
                                                       falling edge)
Scan               scan_en, scan_in,         tester    set by the test program
                   scan_out
Clocks and resets  clk_core, clk_reg,        none
                   rst_core_n, rst_reg_n
================== ========================= ========= ==========================

The three clocks are mutually asynchronous. Every input is sampled on the
rising edge of its clock and every output changes after the rising edge of
its clock, except ``tdo``, which changes on the falling edge of ``tck``.
Every output of the core and register domains comes from a flop, and no
output depends combinationally on an input.

========
2. Ports
========

2.1 Clocks and resets
=====================

The following table lists the clock and reset ports.

============ === ===== ===================================================
Port         Dir Width Description
============ === ===== ===================================================
clk_core     in  1     core clock, 1.111 ns (900 MHz)
rst_core_n   in  1     core reset, active low, asynchronous at the pin
clk_reg      in  1     register port clock, 5 ns (200 MHz)
rst_reg_n    in  1     register port reset, active low, asynchronous at
                       the pin
tck          in  1     TAP clock, 20 ns (50 MHz)
trst_n       in  1     TAP reset, active low, asynchronous
============ === ===== ===================================================

The function and every handshake hold at any frequency of each clock up to
its rated one, in any ratio. A wait given in cycles of another clock, such
as the 80 ``tck`` cycles of section 6.2 or the four ``clk_reg`` cycles in
which a register reset lets the core drop its acknowledge (section 8.2),
holds at the rated frequencies.

2.2 NoC store stream
====================

The following table lists the NoC ports, all on ``clk_core``.

============ === ===== ===================================================
Port         Dir Width Description
============ === ===== ===================================================
noc_valid    in  1     beat valid
noc_ready    out 1     the engine accepts the beat
noc_data     in  512   beat data
noc_last     in  1     marks the last beat of a descriptor's data
============ === ===== ===================================================

2.3 L2 slice ports
==================

Each of the four L2 slices has its own port, with n from 0 to 3. The
following table lists the ports of slice n, all on ``clk_core``.

================= === ===== ==============================================
Port              Dir Width Description
================= === ===== ==============================================
l2_n_rd_valid     out 1     fill read request valid
l2_n_rd_ready     in  1     L2 accepts the read
l2_n_rd_addr      out 43    sector address, byte address bits 47:5
l2_n_rd_tag       out 6     read tag {table entry[3:0], sector[1:0]}
l2_n_fill_valid   in  1     fill response valid
l2_n_fill_ready   out 1     the engine accepts the fill
l2_n_fill_tag     in  6     tag of the read being answered
l2_n_fill_data    in  256   sector data
l2_n_wb_valid     out 1     writeback valid
l2_n_wb_ready     in  1     L2 accepts the writeback
l2_n_wb_addr      out 43    sector address
l2_n_wb_data      out 256   sector data
================= === ===== ==============================================

2.4 Register port
=================

The following table lists the register port, all on ``clk_reg``.

============ === ===== ===================================================
Port         Dir Width Description
============ === ===== ===================================================
reg_req      in  1     transfer request, held until ``reg_ack``
reg_we       in  1     1 for a write, 0 for a read
reg_addr     in  4     word address
reg_wdata    in  32    write data
reg_ack      out 1     transfer complete, one cycle per transfer
reg_rdata    out 32    read data, valid while ``reg_ack`` is 1
============ === ===== ===================================================

2.5 TAP
=======

The following table lists the TAP ports.

============ === ===== ===================================================
Port         Dir Width Description
============ === ===== ===================================================
tck          in  1     test clock
trst_n       in  1     test reset, active low, asynchronous
tms          in  1     mode select, sampled on the rising edge of tck
tdi          in  1     data in, sampled on the rising edge of tck
tdo          out 1     data out, changes on the falling edge of tck
============ === ===== ===================================================

2.6 Scan
========

There is no test_mode pin, because test mode is entered through the TAP
(section 6). The following table lists the scan ports.

============ === ===== ===================================================
Port         Dir Width Description
============ === ===== ===================================================
scan_en      in  1     shift enable, also the test enable of every clock
                       gate
scan_in      in  8     chain inputs, chain i at bit i
scan_out     out 8     chain outputs, chain i at bit i
============ === ===== ===================================================

============
3. Registers
============

3.1 Register map
================

The register port addresses 32-bit words. The following table gives the map.
Core-domain values are read through a snapshot of the core domain
(section 5.5).

======= ========== ======== ==================================================
Address Name       Access   Description
======= ========== ======== ==================================================
0x0     DESC0      RW       descriptor word 0
0x1     DESC1      RW       descriptor word 1
0x2     DESC2      RW       descriptor word 2
0x3     DESC3      RW       descriptor word 3
0x4     DESC4      RW       descriptor word 4
0x5     DESC5      RW       descriptor word 5
0x6     DESC6      RW       descriptor word 6
0x7     DESC7      RW       descriptor word 7, a write pushes the descriptor
0x8     STATUS     R, W1C   reset and error status
0x9     PUSHED     R        descriptors pushed since the last core reset
0xA     COMPLETED  R        descriptors completed since the last core reset
0xB     LEVEL      R        queue occupancy and open descriptors
0xC     INFO       R        constant identification
0xD-0xF reserved   R        read as 0, writes ignored
======= ========== ======== ==================================================

A write to a read-only register is acknowledged and has no effect. The read
data of a write are 0.

3.2 Descriptor words
====================

DESC0 to DESC7 hold the 256-bit descriptor, DESC0 in bits 31:0. The words
are plain data registers and are not reset, so they read as the last value
written, and are unknown before the first write. A write to DESC7 stores the word and pushes the descriptor made of
the current eight words into the queue (section 5.4). The following table
gives the fields.

===== ====== ============ =======================================================
Word  Bits   Field        Description
===== ====== ============ =======================================================
DESC0 31:0   base[31:0]   byte address of the first line, bits 6:0 ignored
DESC1 15:0   base[47:32]  high bits of the base
DESC1 16     fmt          0 FP32, 1 BF16 (two values per 32-bit word)
DESC1 17     op           0 add, 1 max
DESC2 31:0   stride0      inner stride in bytes, unsigned, bits 6:0 ignored
DESC3 31:0   stride1      middle stride in bytes, unsigned, bits 6:0 ignored
DESC4 31:0   stride2      outer stride in bytes, unsigned, bits 6:0 ignored
DESC5 15:0   extent0      lines in the inner dimension, minus 1
DESC5 31:16  extent1      middle extent, minus 1
DESC6 15:0   extent2      outer extent, minus 1
DESC7 15:0   id           reported in COMPLETED[31:16]
===== ====== ============ =======================================================

Every other bit is reserved. It should be written as 0, is stored and read
back, and has no effect.

The results of add and max, bit for bit, are given in the rce Specification,
section 5. At the level of ECO maxnum (same document, section 11), max of a
NaN and a number gives the number, and max of two NaNs the canonical NaN;
add is the same at both levels.

3.3 STATUS
==========

The following table gives the STATUS bits.

===== =============== ======== ======= =======================================
Bit   Name            Access   Reset   Description
===== =============== ======== ======= =======================================
0     core_in_reset   R        live    the core domain is in reset, seen
                                       through a synchronizer on clk_reg
1     core_reset_seen R, W1C   0       a core reset has happened since this
                                       bit was last cleared, so every
                                       descriptor pushed before it is lost.
                                       Cleared by a register reset.
2     noc_last_error  R        0       a ``noc_last`` mark did not fall on the
                                       last beat of a descriptor's data.
                                       Sticky in the core domain, cleared
                                       only by a core reset.
31:3  reserved        R        0
===== =============== ======== ======= =======================================

Writing 1 to bit 1 clears it, and writing 0 leaves it. If a core reset is
seen in the cycle of the clearing write, the bit stays 1. While
core_in_reset is 1 the bit is set in every cycle, so a clearing write then
has no lasting effect. While the core is in reset, a STATUS read answers
without a snapshot, with bit 0 at 1 and bit 2 at 0.

3.4 Core counters
=================

The following table gives PUSHED, COMPLETED and LEVEL. All three are cleared
by a core reset.

========== ====== ============= ==============================================
Register   Bits   Field         Description
========== ====== ============= ==============================================
PUSHED     15:0   pushed        descriptors pushed into the queue, modulo
                                2^16
PUSHED     31:16  reserved      0
COMPLETED  15:0   completed     descriptors completed, modulo 2^16
COMPLETED  31:16  last_id       id of the last completed descriptor, 0 before
                                the first completion
LEVEL      6:0    occupancy     descriptors in the queue, 0 to 64
LEVEL      7      reserved      0
LEVEL      11:8   open          descriptors taken by the address generator
                                and not completed, 0 to 8
LEVEL      31:12  reserved      0
========== ====== ============= ==============================================

The snapshot is taken in one core cycle, so the values of one read are
consistent with each other. PUSHED minus COMPLETED equals occupancy plus
open, modulo 2^16.

3.5 INFO
========

INFO reads as the constant 0x5243_1408. The following table gives its
fields.

====== ======= =========================================
Bits   Value   Meaning
====== ======= =========================================
31:24  0x52    ASCII 'R'
23:16  0x43    ASCII 'C'
15:12  0x1     version
11:8   0x4     slices
7:0    0x08    ALU lanes per slice
====== ======= =========================================

==================================
4. Descriptors and the line walk
==================================

4.1 Line walk
=============

A descriptor names a tile of (extent0 + 1) x (extent1 + 1) x (extent2 + 1)
lines of 128 bytes. The walk runs i2 from 0 to extent2, within it i1 from 0
to extent1, and within that i0 from 0 to extent0 (innermost). Line k of the
walk, counting from 0, has the byte address

    (base + i0 x stride0 + i1 x stride1 + i2 x stride2) modulo 2^48,

with bits 6:0 of the base and of every stride taken as 0. Strides are
unsigned and the sum wraps at 2^48. A stride of 0 repeats a line, and every
repeat is a further update of the same sectors.

Sector s of a line (s from 0 to 3) holds bytes 32s to 32s+31 and has the
sector address (line byte address >> 5) + s. Within a sector, 32-bit word w
is bits 32w+31 to 32w. The engine never reorders bits, so a sector has the
same layout on the NoC, on the L2 ports and in the arithmetic.

4.2 Owner slice
===============

Every line belongs to one slice. With L the line address (byte address bits
47:7, 41 bits), the owner is the XOR of the ten 2-bit groups
L[1:0] ^ L[3:2] ^ ... ^ L[19:18]. Bits 40:20 of L do not take part. All four
sectors of a line go to its owner, and the owner serves them on its own L2
port (``l2_n_*`` with n the owner).

4.3 Store data
==============

The data of line k of a descriptor are NoC beats 2k and 2k+1 of that
descriptor's data. The following table gives the placement.

======== ============= ========
Beat     Bits          Sector
======== ============= ========
2k       255:0         0
2k       511:256       1
2k+1     255:0         2
2k+1     511:256       3
======== ============= ========

The data of successive descriptors follow each other on the NoC in push
order, with no gap or padding. A descriptor of N lines takes exactly 2N
beats, and ``noc_last`` is 1 on its last beat (beat 2N-1) and 0 on every
other beat. Data may arrive before their descriptor is pushed.

============
5. Protocols
============

5.1 NoC store stream
====================

A beat transfers on a rising edge of ``clk_core`` at which ``noc_valid`` and
``noc_ready`` are both 1. The source must hold ``noc_valid``, ``noc_data``
and ``noc_last`` stable from the cycle in which it raises ``noc_valid`` until
the beat transfers, and ``noc_valid`` must not depend on ``noc_ready``.
``noc_ready`` comes from a flop and is 0 in every cycle of a core reset.
Outside reset it falls only when the next beat would start a staging slot
that is still occupied, for example while 64 staged lines wait for their
descriptors, and it may then stay low for any number of cycles. The second
beat of a line is never refused.

Beats are assigned to descriptors by count, as section 4.3 gives. The
``noc_last`` mark is only checked. When it disagrees with the count (a mark
on a beat that is not the last of a descriptor, or no mark on the last
beat), STATUS.noc_last_error is set and the beats are still used by count.

5.2 L2 slice port
=================

Each L2 port has three independent channels with valid and ready. A transfer
happens on a rising edge at which valid and ready are both 1. The sender
holds valid and the payload stable until the transfer, and valid never
depends on ready. The engine drives ``rd_valid``, ``wb_valid`` and
``fill_ready`` from flops.

The read channel asks for the current data of one sector, with a 6-bit tag.
The fill channel returns the data of one read with that read's tag. The
writeback channel writes one whole sector.

Deadlock freedom and the result of every reduction rest on the following
rules, which the L2 slice must keep.

* Every accepted read gets exactly one fill with its tag. Fills may return
  in any order and after any latency.
* L2 accepts writebacks without depending on reads or fills. It must not hold
  ``wb_ready`` low until a read is accepted or a fill is taken.
* A read accepted after a writeback to the same sector was accepted returns
  that writeback's data, or the data of a later writeback.
* Writebacks to one sector take effect in the order in which they are
  accepted.
* No other agent writes a sector while a descriptor that updates it is open.

The engine keeps the following rules, on which the L2 slice may rely.

* No two reads with the same tag are outstanding on one port.
* A read of a sector is sent only when every writeback of that sector has
  been accepted, so a read and a writeback of one sector are never
  outstanding together. L2 may therefore take the data of a read at its
  acceptance or at any time up to its fill.
* Outside reset, ``fill_ready`` is 0 only while all four entries of the
  fill holding register are full. With three or fewer full it stays 1, and
  it is 1 again in the cycle after a held fill leaves its entry. A held fill
  leaves once the result buffer has room and either the fills of the other
  parked sectors of its line are held too, or all four entries are full and
  it is the oldest fill of a line other than the one at the head of the
  update FIFO. Four fills of the head's line are all of its sectors. That
  needs only that L2 returns every fill and keeps accepting writebacks.

5.3 Register port
=================

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
stable, and holds all four until it sees ``reg_ack``. A transfer completes on
the rising edge of ``clk_reg`` at which ``reg_req`` and ``reg_ack`` are both
1. ``reg_ack`` is 1 for exactly one cycle per transfer, and ``reg_rdata`` is
valid in that cycle (0 for writes). The host may raise ``reg_req`` again in
the cycle after the acknowledge. The port may take any number of cycles.

The port accepts a transfer in a cycle in which ``reg_req`` is 1, ``reg_ack``
is 0 and no push or snapshot is pending, and a write takes effect at that
edge. Reads of DESC0 to DESC7, INFO and the reserved words, reads of STATUS
while the core is in reset, and every write other than DESC7 are
acknowledged in the cycle after acceptance. A DESC7 write waits for the push
(section 5.4), and a read of PUSHED, COMPLETED, LEVEL or STATUS outside a
core reset waits for the snapshot (section 5.5).

5.4 Descriptor push
===================

A write to DESC7 starts a four-phase handshake from ``clk_reg`` to
``clk_core``. The register side raises its request, and the core side sees it
through a synchronizer. The core pushes the descriptor into the queue when
the queue has room, then raises its acknowledge. The register side sees the
acknowledge through a synchronizer, completes the host's transfer and drops
its request, and the core then drops its acknowledge. The eight descriptor
words are held stable while the request or the acknowledge is high, so they
cross as qualified data.

The following table gives the steps of one DESC7 write.

==== ========== =============================================================
Step Domain     Action
==== ========== =============================================================
1    clk_reg    DESC7 is written at acceptance and the transfer is pending
2    clk_reg    the request rises one cycle or more later, once the
                synchronized acknowledge is 0, the synchronized core reset
                is released and the settle counter has run out
3    clk_core   with the synchronized request at 1, the acknowledge at 0 and
                fewer than 64 descriptors queued, the descriptor is written,
                PUSHED and the occupancy count up and the acknowledge rises,
                all at one edge
4    clk_reg    with the synchronized acknowledge at 1 and the core not in
                reset, ``reg_ack`` is given and the request falls
5    clk_core   with the synchronized request at 0, the acknowledge falls
==== ========== =============================================================

The host therefore gets ``reg_ack`` for a DESC7 write only after the
descriptor is in the queue. Without resets and with room in the queue,
``reg_ack`` for a DESC7 write comes within 6 ``clk_reg`` cycles plus 8
``clk_core`` cycles of its acceptance, about five ``clk_reg`` cycles at the
rated clocks. With the queue full it waits until a pop frees an entry.
While the core domain is in reset the write waits without a request being
raised, and it completes after the core leaves reset. A descriptor is never
pushed twice between two core resets, and never pushed without a DESC7
write.

5.5 Core counter reads
======================

A read of PUSHED, COMPLETED or LEVEL, or of STATUS while the core is running,
takes a snapshot of the core values by a second four-phase handshake of the
same kind, with the same rules for raising the request. The core captures
PUSHED, COMPLETED, LEVEL and noc_last_error in one cycle, raises its
acknowledge at the same edge, and holds both until the request falls. The
register side takes ``reg_rdata`` from the snapshot in the cycle in which it
sees the synchronized acknowledge. Without resets, a snapshot read is
acknowledged within the same time as a DESC7 write. Because the request of
a read rises only after the acknowledge of the previous snapshot has
fallen, the snapshot is taken after the read is accepted, at any ratio of
the two clocks. Every
change of the core values made before the acceptance therefore shows in the
read. A ``noc_last`` mark on beat 0, for example, sets noc_last_error at the
edge at which the beat transfers. While the core domain is in reset these
reads wait, and they complete after the core leaves reset with the values
after reset. Capture is blocked during a core reset, so a read whose
acknowledge was seen before the reset answers with the snapshot taken before
it.

5.6 Completion
==============

A descriptor completes when its last line has been sent to the slices and
every sector of it has retired, that is, L2 has accepted the writeback of
every result made from its updates. At that point every sector it updated
holds its final value in L2, unless a later descriptor updates the same
sector. Descriptors complete in push order, at most one per cycle, so a
descriptor that finishes early waits for the ones pushed before it.
COMPLETED counts completions and holds the id of the last one. A descriptor
shows in COMPLETED and in the open count of LEVEL within 12 ``clk_core``
cycles after L2 accepts the last writeback of it and of every descriptor
pushed before it.

==================
6. TAP and test
==================

6.1 TAP
=======

The TAP follows IEEE 1149.1. The instruction register has 4 bits, is shifted
LSB first and captures 0001 in Capture-IR. Test-Logic-Reset, entered with
``trst_n`` low or after five ``tck`` cycles with ``tms`` high, makes IDCODE
the current instruction. The following table lists the instructions.

============== ======= ================ =========================================
Instruction    Code    Data register    Effect
============== ======= ================ =========================================
IDCODE         0001    32-bit IDCODE    none
SCAN           0010    1-bit bypass     test_mode 1
MBIST          0011    1-bit bypass     bist_mode 1 and bist_start 1, a run
                                        starts when MBIST becomes current
MBIST_STATUS   0100    32-bit status    bist_mode 1, the status is captured in
                                        Capture-DR
BYPASS         1111    1-bit bypass     none
other codes            1-bit bypass     as BYPASS
============== ======= ================ =========================================

The mode outputs change at the rising edge of ``tck`` that leaves Update-IR.
BYPASS captures 0. The data registers have no update stage, so Update-DR
has no effect, and bits shifted into IDCODE or MBIST_STATUS are discarded.

The IDCODE is 0x1ACE0001: version 1 in bits 31:28, part number 0xACE0 in
bits 27:12, manufacturer identity 0 in bits 11:1 (set at integration) and 1
in bit 0.

The following table gives the MBIST_STATUS register.

======== ================================================================
Bits     Meaning
======== ================================================================
7:0      staging macros 0 to 7 failed
8        descriptor queue macro failed
24:9     slice s macro m failed, at bit 9 + 4s + m
25       staging engine done
26       queue engine done
30:27    slice 0 to 3 engine done
31       0
======== ================================================================

A passing run of the whole block reads 0x7E000000 (every done bit 1, no fail
bit). Every fail and done bit reads 0 after a core reset.

``tdo`` is launched by the falling edge of ``tck``, as IEEE 1149.1 requires.
It carries the serial output in Shift-IR and Shift-DR and is 0 in every
other state and after ``trst_n``. The host drives ``tms`` and ``tdi`` after a
falling edge, the TAP samples them on the rising edge, and the host strobes
``tdo`` on the following falling edge, before it changes. The bit strobed at
the falling edge that ends a ``tck`` cycle is the bit that the rising edge
of that cycle shifted out, so the host counts bits as with the usual
rising-edge strobe. The 10 ns output delay of ``tdo`` is therefore taken
against the falling edge, and the 10 ns input delay of ``tms`` and ``tdi``
against the rising edge.

6.2 Memory BIST
===============

The host loads MBIST through the TAP. After Update-IR the memories are taken
by BIST in the core domain and March C- starts on all 25 macros at once. A
run takes at most 1,284 ``clk_core`` cycles after the start is synchronized,
so a host that waits 80 ``tck`` cycles (1.6 us) in Run-Test/Idle can then
load MBIST_STATUS and shift the status. A status that shows an engine done
also shows that engine's final fail bits. To run again, the host loads
another instruction (usually MBIST_STATUS) and then MBIST. If MBIST is still
the current instruction when a core reset ends, a new run starts. Loading an
instruction other than MBIST or MBIST_STATUS returns the memories to the
function, and leaves the done and fail bits as they are.

6.3 Scan
========

The host loads SCAN through the TAP, which sets test_mode. In test mode the
reset synchronizers are bypassed, so ``rst_core_n`` and ``rst_reg_n`` drive
their domains directly. In test mode ``noc_ready`` is 0 from the first
``clk_core`` edge that samples ``rst_core_n`` low and the L2 outputs from the
second, and ``noc_ready`` is 1 again from the first edge that samples the
pin high. With ``scan_en`` at 1, ``clk_core`` and ``clk_reg`` shift at
10 ns in phase. With ``scan_en`` at 0 the clocks capture at speed.
The eight chains run from ``scan_in[i]`` to ``scan_out[i]``. The TAP flops
and the first stage of every synchronizer are not on a chain. Each
``scan_out`` bit shows the last flop of its chain in every mode. That flop
holds data and is not reset, so ``scan_out`` is unknown after reset until a
shift has loaded the chain.

6.4 Test points
===============

Each of the nine macros of the top (the eight staging macros and the
descriptor queue) has a test point register beside it. While test_mode is 1
the register stands in for the macro's read data, so everything that reads
the macro sees the register, and the macro contents are not read. The macros
in the slices have no test point. With ``scan_en`` at 0 in test mode the
engine therefore runs its function on substituted data, and a tester that
moves a descriptor through it sees the results given below at the ports.

The following table gives what each test point register takes and when. Its
value is the macro's write data as presented at the pins, with the macro's
address and enables XORed into a few bits. Bit numbers count within the
macro's word.

============== ============================ ============================================
Macro          Taken at                     Value
============== ============================ ============================================
staging m      every ``clk_core`` edge      write data, with bits 15:0 XORed with
(0 to 7)                                    {write enable, write row[6:0],
                                            read enable, read row[6:0]}
descriptor     every edge at which a push   descriptor words, with bits 14:7 XORed with
queue          writes the queue             {1, 1, queue slot[5:0]}
============== ============================ ============================================

Staging macro m holds bits 64m+63 to 64m of a NoC beat, so macros 0 to 3
hold sectors 0 and 2 of a line and macros 4 to 7 sectors 1 and 3 (section
4.3). Its write data at the pins are the 64 bits of the last beat presented
with ``noc_valid`` at 1, whether or not it was accepted. Beat b of the
stream since the last core reset is written in the cycle after its
acceptance, to row b modulo 128, with the write enable at 1. In a cycle
without a write the write enable is 0 and the write row is the count of
beats accepted so far, modulo 128. Sectors 0 and 1 of line k of a
descriptor are read from the row of its beat 2k, sectors 2 and 3 from the
row of beat 2k+1. Every reader takes the read data in the cycle after the
read, so a sector read in test mode returns, in each of its four 64-bit
words, the value that the word's test point register takes at the read
edge, with read enable 1 and the read row of that sector.

The queue slot of a push is the count of pushes since the last core reset,
modulo 64, before that push (PUSHED, section 3.4, bits 5:0). A descriptor
pushed in test mode is therefore taken with its base bits 14:7 XORed with
{1, 1, slot}, which is another line address, and with its other fields as
written. Every later read of the queue returns the descriptor of the last
push, so a tester pushes the next descriptor only after the previous one has
been taken by the address generator.

Take a tile of one line, pushed into slot 5 in test mode with the NoC idle
before it and after its two beats, with B beats accepted since the last
core reset after them. Its line address is that of the written base with
bits 14:7 XORed with 0xC5. Its sectors 0 and 2 carry bits 255:0 of the
second beat and sectors 1 and 3 its bits 511:256, each 64-bit word with
bits 15:0 XORed with {0, B modulo 128, 1, row}, where
row is B - 2 modulo 128 for sectors 0 and 1 and B - 1 modulo 128 for
sectors 2 and 3. The L2 slice that owns the new line address then sees a
fill read and a writeback of the old sector combined with these values by
the descriptor's operation, as in function.

The test point registers are not reset. Loading another instruction than
SCAN returns every macro to the function at once. BIST does not run in test mode, and in MBIST the
comparators check the macros' own read data.

==================
7. Collisions
==================

The following table lists every place where two requests can meet on one
address or resource, and the outcome or the statement that the order is
free.

================================ =============================================
Requests that meet               Outcome
================================ =============================================
Two updates to one sector, in    Applied in walk order:
one descriptor (a stride of 0    r = ((old op u1) op u2) ... op un
or a line that the walk visits
twice)
Updates to one sector from       Applied in push order of the descriptors,
different descriptors            each in its walk order. The format and
                                 operation of each update are those of its
                                 own descriptor.
Updates to different sectors,    Order free, in the slice and on the L2 port.
including the four sectors of    The link carries a line as sectors 0, 1, 2,
one line                         3 or 1, 0, 3, 2.
Fill read against a writeback to Never outstanding together. The read of a
the same sector                  sector is sent only after every writeback of
                                 it is accepted, and L2 returns data that
                                 include that writeback.
Two writebacks to one sector     Sent and accepted in result order. The later
                                 one holds the newer value.
Fills on one port                Order free. Each fill is matched by its tag.
Reads and writebacks of one port Independent channels, order free between
to different sectors             them
Push and pop at the descriptor   The push has the single macro port in its
queue in one cycle               cycle and the read of the next head retries
                                 in the following cycle. Both take effect,
                                 and the pop still takes the oldest
                                 descriptor.
Push into a full queue           Waits until a pop makes room. The host sees
                                 no ``reg_ack`` until then.
NoC data before the descriptor   Held in staging and paired when the
                                 descriptor is pushed
Lines of different slices        Order free across slices, kept within a
                                 slice
Retires of one tag from several  Every retire counts. Completion stays in tag
slices in one cycle              order.
Register access against a        Cannot meet. The host holds one transfer at
pending push or snapshot         a time, and the descriptor words stay stable
                                 until the push completes.
Completion or push against a     The snapshot holds the values of one core
snapshot read                    cycle. An event in a later cycle shows in a
                                 later read.
STATUS clearing write against a  The set wins, and core_reset_seen stays 1
core reset seen in one cycle
Core reset against a pending     The descriptor is pushed once after the
descriptor push                  reset ends, or is lost with the queue if its
                                 acknowledge was seen first (section 8.4)
Register reset against a pending The descriptor may or may not be pushed. The
descriptor push                  host reads PUSHED to tell.
Reset against a transfer on a    No transfer. A port never accepts while the
port                             logic behind it is in reset (section 8).
================================ =============================================

=========
8. Resets
=========

Each domain has its own reset, and any one can be asserted alone, in any
cycle of any transfer. A port never accepts a transfer while the logic behind
it is in reset. ``noc_ready``, ``l2_n_fill_ready``, ``l2_n_rd_valid`` and
``l2_n_wb_valid`` are 0 from the edges below until the domain leaves reset,
and ``reg_ack`` is 0 while the register domain is in reset. Counting the
first rising edge that samples the pin low as edge 1, ``noc_ready`` is 0
from the third rising ``clk_core`` edge after ``rst_core_n`` falls, which is
the edge at which the core domain enters reset, and ``l2_n_fill_ready``,
``l2_n_rd_valid`` and ``l2_n_wb_valid`` are 0 from the fifth, at which the
slices' port flops take their reset. The slice logic behind them takes it
one edge later. ``reg_ack`` is 0 from the third rising ``clk_reg`` edge
after ``rst_reg_n`` falls. The clocks named for a reset must run for its
whole minimum length, as the following table gives.

============ ================================= ================== ============
Reset        Minimum length                    Clocks that run    Section
============ ================================= ================== ============
rst_core_n   40 ns, at least 36 clk_core       clk_core, clk_reg  8.1
             cycles and 4 clk_reg cycles
rst_reg_n    4 clk_reg cycles (20 ns)          clk_reg, clk_core  8.2
trst_n       10 ns                             none               8.3
============ ================================= ================== ============

Every valid, ready, acknowledge and pulse output is 0 from reset on. The
payload outputs ``l2_n_rd_addr``, ``l2_n_rd_tag``, ``l2_n_wb_addr``,
``l2_n_wb_data`` and ``reg_rdata`` come from flops that are not reset, so
they are unknown in simulation until the first transfer of their channel.

A reset pin is released asynchronously and the domain leaves reset two or
three clock edges later, at the output of its synchronizer. A transfer
offered in the first cycle after the pin is released simply waits. The
register port acknowledges it once the domain is out of reset, and
``noc_ready`` rises one cycle after the core domain leaves reset.

8.1 Core reset
==============

A core reset clears the descriptor queue, the walk, the line FIFO pointers
and tags, the staging slot valid bits, pointers and pairing state, the
distributor window, engines and per-tag counters (credits return to ten
per slice), PUSHED, COMPLETED and its id, noc_last_error, the core side of
both handshakes, the BIST engines (done and fail bits read 0) and every
control flop of the four slices. Memory contents and wide data registers
(the NoC input register, line FIFO and window entries, link data, result
data) keep their values but are no longer valid. The slices take their reset
from one top flop and register it once more inside, so their port flops
enter and leave reset one cycle after the rest of the core domain, and
their other logic two cycles after. The top's link valid flops are 0 in
every cycle in which the slices' port flops are in reset.

The NoC source and the L2 slices' ports to this engine are in the core
domain and are reset by the same ``rst_core_n``, so a core reset drops every
transfer in flight on both sides. They may end their side at any edge of the
reset, and offer nothing from before the reset after it ends. Beats not yet
accepted are discarded by the source, reads outstanding get no fill, and
writebacks not accepted are lost. A sector updated by a descriptor that had
not completed may hold the result of any prefix of its updates. The first
beat after the reset is beat 0 of the first descriptor pushed after it.

The register domain sees STATUS.core_in_reset at 1 two or three clk_reg
edges after the pin falls, and core_reset_seen is set. A DESC7 write or a
counter read waits while the core is in reset. Descriptors pushed before the
reset are lost, and core_reset_seen tells the host so. The TAP is not
affected.

The 40 ns cover the register side. It needs at least one clk_reg edge to see
the reset, and it can still finish a handshake on an acknowledge from before
the reset for up to about 20 ns after the pin falls. The core sees that
request fall about 3 ns later, while it is still in reset, so it never
pushes an acknowledged descriptor a second time. The 36 clk_core cycles are
the same 40 ns at the core clock and are far more than the synchronizer, the
slice reset flops and the pipelines need.

8.2 Register reset
==================

A register reset clears the register port control (acknowledge, request
flops, busy flags and the settle counter) and core_reset_seen. The
descriptor words are data registers and keep their values. The core domain
sees the descriptor or snapshot request fall, drops its acknowledge and
carries on with every queued and open descriptor. The host is reset with
the register port, so a register reset ends its transfer, and an access
that it repeats after the reset is a new transfer.

The request falls at the fourth clk_reg edge after the pin, when the
synchronized reset reaches its flop. The core drops its acknowledge within
about 4.4 ns, and the synchronized acknowledge is 0 within two more clk_reg
edges. After the reset the register side waits until both synchronized
acknowledges have been 0 for two cycles before it raises a new request, so
a stale acknowledge is never taken for a new one, even after a reset of the
minimum length.

8.3 TAP reset
=============

``trst_n`` clears the TAP controller to Test-Logic-Reset, the instruction to
IDCODE and ``tdo`` to 0 directly, without a clock. test_mode, bist_mode and
bist_start fall, so the reset synchronizers return to normal operation and
the memories return to the function. The core domain sees bist_mode fall
through its synchronizer two or three ``clk_core`` cycles later. A BIST run
in progress stops, and its engines keep done at 0 and only the fail bits of
the part that ran. The core and register domains are not otherwise
affected.

8.4 Resets during a register transfer
=====================================

The following table gives the outcome of each reset in each phase of a
register transfer that crosses to the core.

================================== ============================================
Reset and phase                    Outcome
================================== ============================================
rst_reg_n, no transfer pending     DESC words keep their values,
                                   core_reset_seen is cleared
rst_reg_n after a DESC7 write was  Not pushed
accepted, before the request rose
rst_reg_n after the request rose   Pushed once, or not at all if the queue was
                                   full and room appeared after the core saw
                                   the request fall. PUSHED tells the host.
rst_reg_n during a snapshot read   The read is dropped
rst_core_n while a DESC7 write     The request stays high, and after the reset
waits for its push                 the descriptor is pushed once into the
                                   empty queue and acknowledged (PUSHED 1,
                                   core_reset_seen 1)
rst_core_n after the push, before  If the register side sees the reset first,
the register side sees the         it waits and the descriptor is pushed again
acknowledge                        into the emptied queue (PUSHED 1). If it
                                   sees the old acknowledge first, the host is
                                   acknowledged and the descriptor is lost
                                   with the queue (PUSHED 0). core_reset_seen
                                   is set in both cases.
rst_core_n during a snapshot read  The read waits through the reset and
                                   answers with the values after it, or with
                                   the snapshot from before it if that
                                   acknowledge was seen first
Both resets together               The request is dropped before the core
                                   leaves reset, nothing is pushed, and
                                   PUSHED reads 0
================================== ============================================

8.5 Power-on
============

At power-on all three resets are asserted together, each for at least its
minimum length. If the core reset ends at least three ``clk_reg`` cycles
after the register reset, STATUS reads 0x3 until the core leaves reset and
0x2 after it. If the two end closer together, core_reset_seen may read 0.
A STATUS read accepted at the first ``clk_reg`` edge after the register
domain leaves reset still returns core_reset_seen at 0, because the bit is
set at that edge. The host clears core_reset_seen before its first
descriptor.

=======================
9. Partition interface
=======================

The partition ``rce_slice`` is placed four times. Its ports are internal to
the engine but are timed at its boundary. The following table lists them.
Every port is registered inside the slice.

============== === ===== ====================================================
Port           Dir Width Description
============== === ===== ====================================================
clk_core       in  1     core clock
rst_core       in  1     reset, active high, synchronous, from a top flop
lnk_valid      in  1     one sector update
lnk_addr       in  43    sector address
lnk_op         in  1     0 add, 1 max
lnk_fmt        in  1     0 FP32, 1 BF16
lnk_tag        in  3     descriptor tag
lnk_data       in  256   update data
lnk_credit     out 1     one pulse per freed update FIFO entry
lnk_retire     out 1     one pulse per retired update
lnk_retire_tag out 3     tag of the retired update
l2_rd_valid    out 1     read channel, wired to the top's ``l2_n_rd_*``
l2_rd_ready    in  1
l2_rd_addr     out 43
l2_rd_tag      out 6
l2_fill_valid  in  1     fill channel, wired to the top's ``l2_n_fill_*``
l2_fill_ready  out 1
l2_fill_tag    in  6
l2_fill_data   in  256
l2_wb_valid    out 1     writeback channel, wired to the top's
                         ``l2_n_wb_*``
l2_wb_ready    in  1
l2_wb_addr     out 43
l2_wb_data     out 256
scan_en        in  1     scan enable
test_mode      in  1     test mode
scan_in        in  8     chain inputs
scan_out       out 8     chain outputs, tied low before stitching
bist_mode      in  1     memories driven by BIST
bist_start     in  1     level, a rising edge starts a March C- run
bist_done      out 1     the slice engine has finished
bist_fail      out 4     one bit per line buffer macro
============== === ===== ====================================================

The link has no ready. The top starts with ten credits per slice after
reset, takes four when it starts a line and gets one back for every
``lnk_credit`` pulse, so a slice never receives more sectors than its update
FIFO holds. A line's four sectors are on the link in four consecutive
cycles, as sectors 0, 1, 2, 3 or as 1, 0, 3, 2, and the sectors of different
lines never interleave. Each sector carries ``lnk_addr`` = {line address,
sector} and the tag, format and operation of its descriptor. The slice
returns one ``lnk_credit`` pulse for every update it pops from its update
FIFO and one ``lnk_retire`` pulse, with the tag, in the cycle after L2
accepts the writeback of that update's result. ``lnk_valid`` comes from a
reset flop, and the top registers ``lnk_credit``, ``lnk_retire`` and
``lnk_retire_tag`` again on entry. The slice takes ``lnk_valid`` with the
pin reset, so an update sent in the first cycle after reset is kept.
