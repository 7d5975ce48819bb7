.. =============================================================================
.. 028_fill_pick.rst        Fill pick in sector order, new layout
.. =============================================================================

=============================
Run 028: Fill Pick
=============================

1. Cause
========

A dependent update must issue five cycles after the previous update to its
sector. Every bench run before this one returned fills after a fixed or a
random latency but in read order, and in those runs every same-sector
spacing was five cycles. ``+test=fill_order`` updates one line 300 times
(stride 0) with the NoC valid and L2 ready in every cycle, and returns the
first visit's fills either youngest first (case A) or 14 to 40 cycles after
their reads in any order (case B). On the RTL of commit ``80afdfa`` it
failed in every round::

    ERROR 2001.370 ns [fill_order] case A, youngest first: slice 3 issues update 3 of sector 00f58000255 in cycle 248, 7 cycles after the previous update to its sector
    ERROR 2001.370 ns [fill_order] case A, youngest first: slice 3 issues update 3 of sector 00f58000256 in cycle 249, 9 cycles after the previous update to its sector
    ERROR 2001.370 ns [fill_order] case A, youngest first: slice 3 issues update 3 of sector 00f58000257 in cycle 250, 11 cycles after the previous update to its sector
    5866.370 ns [fill_order] case B, latency 14 to 40, fmt 1 op 0: same-sector spacings (cycles x count) 5 x 1191 6 x 1 47 x 1 48 x 2 73 x 1, reads of the line 2/1/1/1
    ERROR 5866.370 ns [fill_order] case B, latency 14 to 40: slice 3 reads sector 00f58020320 2 times, the second time in cycle 3664

The issue stage takes a dependent only from the FIFO head, and the head
stalls while its own sector waits for a fill with both slots parked. After
a miss the slot-0 and slot-1 replays issued in the order in which L2
returned the fills, while the next visits waited in the FIFO in sector
order. The stage-5 sector's next update then sat behind a stalled head, the
ALU port stayed idle in its slot, and in case B a fourth visit found its
sector's result entry allocated again and read the sector from L2 a second
time.

2. Mend
=======

The fill holding register has four entries instead of two, which keep
their arrival order, and a registered pick names the fill that may replay
(commit ``8160887``, rce Specification, section 4.2). A line with a slot-1
update parked waits until the fills of all its parked sectors are held and
then replays them in sector order, so every visit to the line issues in
sector order and the next visit meets each slot. A line without slot 1
parked replays each fill as it comes, and a full holding register gives up
its oldest fill. The pick is computed from registered state, so a fill
replays two cycles after its transfer instead of one, and a miss takes
L + 14 cycles to ``lnk_retire`` instead of L + 13. Each ALU lane selects
its old value in a module of its own, ``rce_operand_select``, from one-hot
selects that it registers in the issue cycle, instead of a 12-way index
that fans out over 256 bits.

The directed runs ``slot1_room`` and ``fill_room`` were written for two
holding entries: ``slot1_room`` now fills all four entries before it
expects ``l2_fill_ready`` low, and ``fill_room`` returns all four fills of
line F, so that F is picked while D's dependents come. With the mend,
``+test=fill_order`` passes every round with one read per sector, and
every other bench run passes::

    2001.370 ns [fill_order] case A, youngest first, fmt 0 op 0: same-sector spacings (cycles x count) 5 x 1196, reads of the line 1/1/1/1
    9476.370 ns [fill_order] case B, latency 14 to 40, fmt 0 op 0: first visit's fills in sector order 3 2 0 1
    9476.370 ns [fill_order] case B, latency 14 to 40, fmt 0 op 0: same-sector spacings (cycles x count) 5 x 1196, reads of the line 1/1/1/1

The layout flow has two new rules. The slice's fix stage gives clock
gates whose scan-enable slew exceeds 280 ps at SS a BUFx4f of their own,
and the top's hold stage keeps 40 ps at SS and 28 ps at FF at a slice
input, where 30 and 20 ps left about 8 ps of spare over the views'
shortfall (commit ``6f2c895``).

3. Layout
=========

Every level was laid out again on the RTL of commit ``8160887``, in one
``make signoff`` with ``SIGNOFF_ARGS=--record`` in a clean clone with an
empty build folder, continued in the same build after two fixes of the
slice's fix stage. The slice gave ``SIGNOFF PASS rce_slice: 27 passed``.
The ECO slice failed only its RTL check, which found no partner for 427
registers with a synchronous reset that synthesis leaves unnamed, and the
stitched slice filled 59.5% of its core against the floorplan check's 56
+- 2%. Both stand in ``signoff/pending``. The top levels were not signed
off in this run, and the record file kept the figures of runs 026 and 027.
Run 029 lays every level of the same RTL out again, with the top's slew
rule and clock tree stage of commits ``a7ebf49`` and ``1274fdf``, and
signs off the top levels.
