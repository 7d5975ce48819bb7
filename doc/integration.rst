.. =============================================================================
.. integration.rst          Chip integration notes for rce
.. =============================================================================

###########################################################
rce Reduction-on-Store Copy Engine: Integration Notes
###########################################################

========
1. Block
========

The engine ``rce`` is delivered as one hard block in ASAP7. It holds four
placements of the partition ``rce_slice`` along its south edge and a strip
across the north with the top's own logic and macros. It is built for
900 MHz at the SS corner (0.63 V, 100 C), with hold met at FF. Its function,
ports and registers are given in the rce Interface Specification, and its
design in the rce Specification. The following table summarizes the block.

=============================== ==============================================
Item                            Value
=============================== ==============================================
Die                             382.914 x 238.410 um (91,290 um2)
Partitions                      4 x ``rce_slice``, 88.938 x 176.850 um each
Macros                          24 fakeregfile_128x64, 1 fakeram7_64x256
Clocks                          ``clk_core`` 900 MHz, ``clk_reg`` 200 MHz,
                                ``tck`` 50 MHz
Supply                          VDD and VSS, one domain, 0.7 V nominal
Bumps                           40 on M9 at a 50 um pitch
Test                            full scan on 8 chains, IEEE 1149.1 TAP,
                                March C- BIST on every macro
=============================== ==============================================

Release 1.2 (run 018) is signed off at all four levels: one uninterrupted
``make signoff`` of a clean checkout of commit ``6702bff`` gives ``SIGNOFF
PASS`` at the partition and the top and at both levels of ECO maxnum, also
with the release bars, and the hand-off views of all four were written from
that build. The base levels' figures equal those of release 1.1 (run 016).
In release 1.0 (run 012) the partition gave ``SIGNOFF PASS`` and the top
``SIGNOFF OPEN``. Section 7 gives the ECO maxnum level, and section 8 lists
the open items.

The notes below describe release 1.2. Since then the top holds a test
point register at each of its nine macros (rce Specification, section
7.4), which a tester sees as section 4.3 gives, and the partition's update
FIFO puts every line in sector order (rce Specification, section 4.1). Its
fill holding register has four entries, and it replays the fills of a line
with updates waiting in sector order, its pick reading the parks of its own
cycle and serving the line that the update FIFO's head waits on first
(rce Specification, section 4.2), so ``l2_n_fill_ready`` falls only while
four fills are held (rce Interface Specification, section 5.2). The
partition's ports are unchanged, but its netlist, layout and views are
new, and so are the top's. Run 031 laid every level out again on this RTL.
The partition and the ECO partition fail one check, the clock pin slew at
TT (60.3 ps against 60 ps at one register), and the top fails only the
check that its partition is signed off; the ECO levels fail in the same way. These misses
stand in the pending list (section 8), so no hand-off of the new design is
signed off yet. Release 1.3 is not made.

=========
2. Clocks
=========

The block takes three clocks. The following table gives them by mode. The
modes are those of the rce Specification, section 2.3.

========== ======================= ========= ============================== ===========================
Clock      Function, capture, BIST Shift     Relation                       Domain
========== ======================= ========= ============================== ===========================
clk_core   1.111 ns                10 ns     asynchronous to the others,    NoC, L2 ports, queue,
                                             in phase with ``clk_reg`` in   staging, slices, BIST
                                             shift
clk_reg    5 ns                    10 ns     asynchronous to the others,    register port
                                             in phase with ``clk_core`` in
                                             shift
tck        20 ns                   20 ns     asynchronous to the others     TAP
========== ======================= ========= ============================== ===========================

The chip must meet the following rules for the clocks.

* The constraints allow 33 ps of setup and 8 ps of hold uncertainty on every
  clock. Jitter at the clock pins must stay within it.
* Every input, the clock pins among them, is timed as driven by a
  BUFx2_ASAP7_75t_R.
* In shift mode the tester drives ``clk_core`` and ``clk_reg`` from one
  source, in phase. Chains cross between the two domains through lockup
  latches, and every path between them is timed in that mode.
* ``clk_core`` and ``clk_reg`` must run during the core and the register
  reset, because both domains reset synchronously behind their
  synchronizers.
* ``tck`` may stand still in mission mode and during ``trst_n``.
* The core clocks must be stopped across the rising edge of ``tck`` that
  leaves Update-IR whenever the instruction change sets or clears test mode
  (loading SCAN or leaving it), and may start again one ``tck`` cycle later,
  in Run-Test/Idle. Test mode is static in timing and bypasses the reset
  synchronizers. The TAP mode SDC bounds it into the core by that one
  ``tck`` cycle.

The port budgets of section 5.1 count from the mean clock arrival at the
block's own registers, not from the clock pin. The chip's registers that
talk to the block must therefore be clocked as late as the block's
registers. The mean arrival at the top's own ``clk_core`` registers, which
the budgets use, is 459.7 ps after the pin at SS and 281.8 ps at FF, and at
its ``clk_reg`` registers 396.9 ps and 242.9 ps (run 031, sign-off's
figures). Over all registers of the flat design the ``clk_core`` mean is
444.6 ps at SS and 273.5 ps at FF (run 031, ``make check-port-clock``).
Every port register group lies within 30 ps of it at FF, and at SS all but
the L2 port registers of slice 1, which section 8 lists.

=========
3. Resets
=========

Each clock domain has its own active-low reset pin, asynchronous at the pin.
The following table gives their minimum lengths and the clocks that must run
during them. What each reset clears is given in the rce Interface
Specification, section 8.

============ ======================================== ================== ==================================
Reset        Minimum length                           Clocks that run    Domain in reset
============ ======================================== ================== ==================================
rst_core_n   40 ns, at least 36 ``clk_core`` cycles   clk_core, clk_reg  from the third ``clk_core`` edge
             and 4 ``clk_reg`` cycles                                    after the pin falls
rst_reg_n    4 ``clk_reg`` cycles (20 ns)             clk_reg, clk_core  from the third ``clk_reg`` edge
                                                                         after the pin falls
trst_n       10 ns                                    none               at once, without a clock
============ ======================================== ================== ==================================

The constraints bound each reset pin inside the block to one cycle of its
domain (half a ``tck`` cycle for ``trst_n``) and give it no hold relation,
so the chip may drive it from any clock or from none. While ``trst_n``
rises, ``tms`` must be 1 or ``tck`` stopped, as IEEE 1149.1 recommends,
because the release is not synchronized to ``tck``. The NoC source and
the four L2 slices are in the core reset domain and must be reset by the same
``rst_core_n``, so that a core reset drops every transfer in flight on both
sides.

The following steps bring the block up at power-on.

#. Hold ``rst_core_n``, ``rst_reg_n`` and ``trst_n`` low from power-on.
   ``trst_n`` puts the TAP in Test-Logic-Reset with ``tck`` stopped, so test
   mode and the BIST selects are 0 from the start. It may stay low for the
   whole of mission mode.
#. Start ``clk_core`` and ``clk_reg`` and keep both resets low for their
   minimum lengths with the clocks running.
#. Release ``rst_reg_n`` and ``rst_core_n``. Either order works. With the
   register reset released at least three ``clk_reg`` cycles first, STATUS
   reads 0x3 until the core domain leaves reset and 0x2 after it. A read
   accepted in the register domain's first cycle out of reset still reads
   0x1.
#. Wait until STATUS.core_in_reset reads 0, and write 1 to STATUS bit 1 to
   clear core_reset_seen before the first descriptor.

While SCAN is the current instruction the reset synchronizers are bypassed,
and ``rst_core_n`` and ``rst_reg_n`` drive their domains directly. The
tester then applies them synchronously to its shift and capture clocks.

=======
4. Test
=======

4.1 Test pins
=============

There is no test mode pin, because test mode is entered through the TAP.
The following table lists the test pins and their mission-mode values.

============ === ===== ============================================== =====================
Pin          Dir Width Function                                       Mission mode
============ === ===== ============================================== =====================
scan_en      in  1     shift enable, test enable of every clock gate, 0
                       holds every macro enable low while 1
scan_in      in  8     chain inputs, chain i at bit i                 any, usually 0
scan_out     out 8     chain outputs, chain i at bit i                unconnected
tck          in  1     TAP clock                                      may be stopped
trst_n       in  1     TAP reset, active low, asynchronous            low, or high with
                                                                      the TAP idle
tms          in  1     TAP mode select, sampled on the rising edge    1 while ``trst_n``
                                                                      rises, otherwise any
tdi          in  1     TAP data in, sampled on the rising edge        any
tdo          out 1     TAP data out, changes on the falling edge      unconnected
============ === ===== ============================================== =====================

``scan_en`` must be 0 in mission mode. At 1 it opens every clock gate and
stops every SRAM macro from reading or writing.

4.2 TAP instructions
====================

The instruction register has 4 bits, is shifted LSB first and captures 0001
in Capture-IR. Test-Logic-Reset makes IDCODE the current instruction. The
following table gives the instructions.

============== ======= ================ ==========================================
Instruction    Code    Data register    Effect
============== ======= ================ ==========================================
IDCODE         0001    32-bit IDCODE    none
SCAN           0010    1-bit bypass     test mode 1
MBIST          0011    1-bit bypass     BIST select and start 1, a run starts
                                        when MBIST becomes current
MBIST_STATUS   0100    32-bit status    BIST select 1, status captured in
                                        Capture-DR
BYPASS         1111    1-bit bypass     none
other codes            1-bit bypass     as BYPASS
============== ======= ================ ==========================================

The mode outputs change at the rising edge of ``tck`` that leaves Update-IR.
The IDCODE reads 0x1ACE0001. Its manufacturer identity (bits 11:1) is 0 and
must be set for the chip in the TAP's IDCODE constant before tape-out. The
data registers, the status bit map and the ``tdo`` timing are given in the
rce Interface Specification, section 6.1.

4.3 Scan
========

The tester runs scan through the following steps.

#. Reset the TAP with ``trst_n`` low, or with five ``tck`` cycles with
   ``tms`` high.
#. Stop ``clk_core`` and ``clk_reg``.
#. Shift 0010 into the instruction register and pass Update-IR, so that
   SCAN becomes current and test mode rises. Go to Run-Test/Idle and keep
   the TAP there, with ``tck`` running or stopped, for the rest of the test.
#. Drive ``rst_core_n`` and ``rst_reg_n`` high, or as the pattern needs,
   in step with the tester's clocks.
#. Set ``scan_en`` to 1 and shift every chain from ``scan_in[i]`` to
   ``scan_out[i]`` with ``clk_core`` and ``clk_reg`` in phase at 10 ns. A top
   chain holds 5,627 to 5,633 flops with its four slice segments (run 005),
   and ``scan_out`` is unknown until the chain has been loaded.
#. Set ``scan_en`` to 0 and apply the capture pulses at speed, ``clk_core``
   at 1.111 ns and ``clk_reg`` at 5 ns.
#. Set ``scan_en`` to 1 and shift the response out while the next pattern
   shifts in.
#. To leave scan, stop the core clocks, load IDCODE or BYPASS (or pull
   ``trst_n`` low), and then apply a core and a register reset of their
   minimum lengths with the clocks running, since the scan state of every
   flop is arbitrary.

The macros are not on a chain. While ``scan_en`` is 1 their enables are
held low, so they keep their contents through a shift. In capture they read
and write as in function. From release 1.3 on, while test mode is on, each
top macro's read data is replaced by its test point register, which takes
the macro's write data, address and enable pins at every capture edge (the
queue's only with a function push). Patterns must then take the top's
macro read data from the chains, not from the macros. The rce Interface
Specification, section 6.4, gives what the ports show. The slice's macros
have no test point.

4.4 Memory BIST
===============

March C- runs at 900 MHz on all 25 macros at once and overwrites every
macro. It is therefore run while the engine is idle (LEVEL reads 0 and the
NoC source holds no data for it), and a core reset follows it before the
next descriptor. The host runs BIST through the following steps.

#. Run ``clk_core`` at 1.111 ns and ``clk_reg`` at 5 ns, with both resets
   released. A core reset during a run stops it and clears the status.
#. Load MBIST (0011). At the rising edge of ``tck`` that leaves Update-IR
   the BIST select and start rise. The engines see them two or three
   ``clk_core`` cycles later, take every macro and start.
#. Stay in Run-Test/Idle for at least 80 ``tck`` cycles (1.6 us at 20 ns).
   The longest engine needs 1,284 ``clk_core`` cycles (1.43 us) after the
   start has passed its synchronizer.
#. Load MBIST_STATUS (0100). The BIST select stays 1, so the memories stay
   with BIST. Pass Capture-DR and shift the 32 status bits out of ``tdo``,
   LSB first.
#. A pass reads 0x7E000000, with the six done bits (30:25) at 1 and the 25
   fail bits (24:0) at 0. If any done bit is 0, go back to Capture-DR and
   shift the status again.
#. To run again, load MBIST once more after MBIST_STATUS.
#. Load IDCODE or BYPASS, which returns the memories to the function and
   keeps the status. Then apply a core reset and clear
   STATUS.core_reset_seen before the first descriptor.

A fail bit names one macro, as the rce Interface Specification, section 6.1
gives. The testbench run ``+test=bist`` follows these steps, and
``+test=bist_fault`` shows one injected fault failing its macro alone.

=========
5. Timing
=========

5.1 Port budgets
================

Every budget is an outside delay that counts from the mean clock arrival at
the block's own registers of that clock (section 2). Every input is driven
by a BUFx2_ASAP7_75t_R and every output drives 5 fF. The following table
gives the budgets, which hold in every mode. The minimum outside delay is 0
on every port.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``noc_valid``, ``noc_data``, ``noc_last``
     - clk_core
     - 500 ps
     -
   * - ``noc_ready``
     - clk_core
     -
     - 500 ps
   * - ``l2_n_rd_ready``, ``l2_n_fill_valid``, ``l2_n_fill_tag``,
       ``l2_n_fill_data``, ``l2_n_wb_ready``
     - clk_core
     - 445 ps
     -
   * - ``l2_n_rd_valid``, ``l2_n_rd_addr``, ``l2_n_rd_tag``,
       ``l2_n_fill_ready``, ``l2_n_wb_valid``, ``l2_n_wb_addr``,
       ``l2_n_wb_data``
     - clk_core
     -
     - 445 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - clk_reg
     - 2.5 ns
     -
   * - ``reg_ack``, ``reg_rdata``
     - clk_reg
     -
     - 2.5 ns
   * - ``tms``, ``tdi``
     - tck, rising edge
     - 10 ns
     -
   * - ``tdo``
     - tck, falling edge
     -
     - 10 ns
   * - ``scan_en``, ``scan_in``
     - clk_core
     - half a period
     -
   * - ``scan_out``
     - clk_core
     -
     - half a period

The scan budgets are 5 ns in shift, where the core clock has a 10 ns period.
``tdo`` is launched on the falling edge of ``tck`` and strobed on the next
falling edge, so its budget counts from the falling edge. Every output of
the core and register domains comes from a flop, and no output depends
combinationally on an input.

5.2 Constraints by mode
=======================

Each mode has its own SDC at each level. The chip times the block with the
top's files, and the partition's files time ``rce_slice`` on its own. The
following table gives them.

========= ==================================== ================================= =================================
Mode      Use                                  Top                               Partition
========= ==================================== ================================= =================================
func      mission mode                         ``constraints/rce_func.sdc``      ``constraints/rce_slice_func.sdc``
shift     scan shift                           ``constraints/rce_shift.sdc``     ``constraints/rce_slice_shift.sdc``
capture   at-speed scan capture                ``constraints/rce_capture.sdc``   ``constraints/rce_slice_capture.sdc``
bist      memory BIST                          ``constraints/rce_bist.sdc``      ``constraints/rce_slice_bist.sdc``
tap       TAP access while the core runs       ``constraints/rce_tap.sdc``
flow      implementation only                  ``constraints/rce_flow.sdc``      ``constraints/rce_slice_flow.sdc``
========= ==================================== ================================= =================================

Every top file reads ``constraints/rce_ports.sdc`` for the derates, drivers,
budgets and crossings, and every partition file reads
``constraints/rce_slice_ports.sdc``. Both take the mean clock arrival from
the sign-off command's SDC helper, which the chip's timer must also load.
On-chip variation is 5% early and late. The SRAM macros have a typical view
only and carry 10% instead. The partition's timing views carry no derates,
so a top timed with them reads hold at a partition input about 21 ps (SS)
and 14 ps (FF) better than flat timing (run 025). The top's hold stage
therefore keeps 40 ps at SS and 28 ps at FF at every partition input, and a
chip that times the partition by its views needs the same margin.

The following exceptions apply.

* Paths between the three clocks pass synchronizers or qualified crossings.
  Each is bounded by one period of the receiving clock and has no hold
  check. In shift, ``clk_core`` and ``clk_reg`` form one group and every
  path between them is timed.
* In shift, the address, data and write-enable pins of the top's nine macros
  are untimed, because ``scan_en`` holds every macro enable low. The enables
  stay timed.
* In BIST, case analysis holds the synchronized BIST select and every
  wrapper's copy of it at 1.
* ``scan_en`` is set by case analysis in every sign-off mode, and test mode
  in every mode but tap, in which the TAP changes it. The flow mode leaves
  both free, bounded by 10 ns, so that repair buffers them.

===========
6. Physical
===========

6.1 Outline
===========

The outline follows from the fixed partition size, as the rce Specification,
section 8 derives. The following table gives the built outline, as placed
in run 008.

=============================== ==============================================
Item                            Value
=============================== ==============================================
Die                             0 to 382.914 um by 0 to 238.410 um
Core                            1.08 to 381.834 um by 1.08 to 237.330 um
Partitions                      lower-left corners at x = 6.048, 100.080,
                                193.968 and 288.000 um, y = 5.424 um
Channels between partitions     4.95 to 5.09 um
Staging macros                  x = 140.5 to 242.4 um, y = 197.8 to 231.4 um
Queue macro                     x = 13.1 to 46.3 um, y = 184.6 to 231.4 um
Die area goal                   at most 91,800 um2 (partition 15,800 um2)
=============================== ==============================================

6.2 Pins
========

Every pin stands on the die edge. The following table gives the pins by
edge, with the spans that the floorplan of run 008 placed them in.

====== ================================================ ============= ===========================
Edge   Pins                                             Layers        Span
====== ================================================ ============= ===========================
north  ``noc_data[511:0]``, each above the staging      M5, M3        x = 139.3 to 243.7 um
       macro that stores it
north  ``noc_valid``, ``noc_last``, ``noc_ready``,      M5            x = 191.4 to 191.5 um
       ``clk_core``
south  ``l2_n_*``, each below the partition pin it      M5, M3        x = 7.1 to 375.9 um
       feeds or is driven by
west   ``clk_reg``, ``rst_reg_n``, ``reg_*``,           M4, M6        y = 183.4 to 236.4 um
       ``rst_core_n``, ``tck``, ``trst_n``, ``tms``,
       ``tdi``, ``tdo``, in that order from the south
west   ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]`` M4            y = 83.9 to 95.9 um
east   none
====== ================================================ ============= ===========================

Layers alternate from pin to pin where two are given. Under each partition
the L2 data bits 127:0 lie in its west half and bits 255:128 in its east
half, with the fill data on M5 and the writeback data on M3, and the control
pins lie between them, 37 to 52 um from the partition's west edge. The
``noc_data`` bits follow the order of the staging macros, 64 bits per macro.
The scan pins stand at the height of the partitions' own scan pins.

6.3 Layers and keep-outs
========================

The block uses every layer up to M9 over its whole die, so the chip routes
nothing across it and reaches the pins from outside the edge, on the pin's
own layer. The following table gives the use of the layers.

============ ================================================================
Layers       Use
============ ================================================================
M1, M2       cell rails and local wiring
M2 to M7     top signals, clocks on M4 to M7
M1 to M6     partition signals and power, blocked in the partition's abstract
M7           top power straps, nearly solid over the partitions
M8, M9       top power mesh only, 2 um straps at a 6 um pitch, bump pads
M9           supply pins and bump landing
============ ================================================================

Inside the block every macro and every partition has a placement keep-out of
1 um, rows narrower than 6 um (the channels between partitions) are cut and
carry wires only, the 12 um gaps between staging macros keep their rows, and
no pin stands
within 2 um of a die corner. The rows stop 1.08 um inside the die edge.

6.4 Supply and bumps
====================

The block has one supply domain, VDD and VSS, at 0.7 V nominal. Its supply
pins are the M9 straps of its own mesh, and the chip feeds them through
bumps placed on the block. The following table gives the bump pattern.

=============================== ==============================================
Item                            Value
=============================== ==============================================
Pitch                           50 um in both directions
Pattern                         checkerboard of VDD and VSS, 8 columns by
                                5 rows, centred on the die
Count                           20 VDD, 20 VSS
Layer and pad                   M9, 16 um square landing pad
First bump                      VDD at (16.457, 19.205) um, in the south-west
                                corner
Net of a bump                   VDD where column + row is even, VSS where odd
=============================== ==============================================

Under each bump, M9 and M8 carry only the bump's own rail across the pad.
The other rail's straps stop 1 um short of it, and the tracks they leave take
the bump's rail, so the bump feeds every strap under it on both layers. The
sign-off drop analysis feeds each bump at points 2 um apart along every M9
strap under its pad, from the generated bump file (``make bumps``). The
chip's bump map must place the bumps exactly on this grid for the drop
figures to hold.

6.5 IR drop and power
=====================

The block may drop 3% per rail at 1.25 times the power of its peak workload,
which is 2.4% at that power. The block uses the whole 2.4% below the bumps,
so the drop in the package and in the bumps themselves is the chip's. The
following table gives the shares and the built figures, which are estimates
because they rest on the typical-only SRAM Liberty.

.. list-table::
   :header-rows: 1
   :widths: 30 10 48 12

   * - Share
     - Limit
     - Built
     - Run
   * - Top, bumps to partition pins
     - 1.8%
     - 1.70% VDD and 1.64% VSS at sign-off, at the staging macros
     - 015
   * - Partition, pins to cells
     - 0.6%
     - 0.43%
     - 012
   * - Sum of both levels
     - 2.4%
     - 2.13% (1.70% and 0.43%)
     - 015

The block draws about 293 mW in the workload, or about 419 mA at 0.7 V
(run 015). This is the sum of the top's 86.6 mW without the partitions and
four partitions of 51.7 mW, and is an estimate.

=============
7. ECO maxnum
=============

ECO maxnum (rce Specification, section 11) changes the max rule of the ALU
lanes. It changes only the slice master: the top's netlist, placement and
wiring are those of release 1.1. It is signed off and handed off in release
1.2 (run 018). ``make handoff`` writes its views into
``build/handoff/maxnum/rce_slice`` and ``build/handoff/maxnum/rce``, beside
the base levels' folders and with the same file names. The following table
gives them against the base views.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - View
     - File in ``build/handoff/maxnum``
     - Against the base hand-off
   * - slice database, GDS, SPEF, netlists
     - ``rce_slice/rce_slice.{odb,gds,spef,v}``,
       ``rce_slice/rce_slice_physical.v``
     - changed in the eight ALU lanes
   * - slice LEF
     - ``rce_slice/rce_slice.lef``
     - equal
   * - slice Liberty at SS, TT and FF, clock arrival files
     - ``rce_slice/rce_slice_{SS,TT,FF}.lib``, ``*_clock.txt``
     - arcs of the lanes' paths, clock arrival 0.1 to 0.2 ps later
   * - top database, netlists, SPEF
     - ``rce/rce.{odb,v,spef}``, ``rce/rce_physical.v``
     - equal in content; the SPEF is the released top's, since its wiring
       is unchanged
   * - top GDS
     - ``rce/rce.gds``
     - carries the ECO slice's layout
   * - top LEF, Liberty at SS, TT and FF, clock arrival files
     - ``rce/rce.lef``, ``rce/rce_{SS,TT,FF}.lib``, ``*_clock.txt``
     - written with the ECO slice's views
   * - SDC per mode, manifest
     - ``LEVEL/LEVEL_MODE.sdc``, ``LEVEL/manifest.json``
     - the same constraints; the manifest names the ECO's sources

The build folders that these come from are ``build/maxnum/rce_slice`` and
``build/maxnum/rce``, written by ``make maxnum-gds`` and ``make
maxnum-views``.

=============
8. Open items
=============

Every miss that sign-off or the project's own checks report stands in the
pending list of the sign-off configuration with its figure. After run 031
the list holds a row for each partition level, whose clock pin slew at TT
is 60.3 ps against 60 ps at ``u_l2port.g_hold[1].stored_data[220]_reg``,
a row for each top level, whose ``levels`` check fails because the
partition it holds is not signed off, and a row for the project's flat
port clock check, which reads slice 1's L2 port registers 31.3 ps before
the flat mean at SS against 30 ps. The following table lists the open
items of the run records. Runs are named by the titles of their records.

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - Item
     - Figure
     - Run
   * - Dependent slot after a gap in the NoC stream
     - a line whose first visit is followed by a gap, in which one of its
       fills returns and replays at once, issues its later visits over more
       than five cycles, so the fourth visit's first sector misses its slot
       and is read again (rce Specification, section 4.3);
       ``+test=fill_gap`` fails on it and is outside the sign-off bench
       list; results stay correct
     - Run 031: Fill Fallback
   * - Partition clock pin slew
     - 60.3 ps at TT against 60 ps at one fill holding register, at both
       partition levels (pending); the fix stage's rule for slow clock
       pins gave 49.4 ps on a copy of the partition alone
     - Run 031: Fill Fallback
   * - Port clocks against the flat mean
     - slice 1's L2 port registers 31.3 ps before the flat mean at SS
       against 30 ps (pending); the NoC registers within 20.9 ps
     - Run 031: Fill Fallback
   * - Margins
     - the top's hold at FF +2.5 ps at sign-off and flat; the partition's
       hold +6.3 ps at FF; the ECO partition's setup +6.5 ps (run 031)
     - Run 029: Top Slew and Records, Run 031: Fill Fallback
   * - Hold buffers
     - 8,637 at the top, a quarter of its cells, most at the staging
       macros' write data, the NoC input registers and the late free
       register tree; cause and remedy in the run 016 record, section 4
     - Run 016: Release 1.1, Run 029: Top Slew and Records
   * - Stuck-at coverage
     - 97.30% at the slice and 72.57% at the top of release 1.2 in one
       capture cycle, where no macro has a bypass or observation path in
       test mode. With the test points of the next release, 97.41% and
       95.07% (run 029)
     - Run 019: Stuck-at Coverage in Capture, Run 029: Top Slew and Records
   * - Repeatable top layout
     - the top's clock tree stage no longer mirrors after its repairs and
       gave byte-equal databases in two runs from equal inputs; whether
       the later stages repeat was not tried
     - Run 024: Release 1.3, Run 029: Top Slew and Records
   * - SRAM timing views
     - typical only, so every figure that rests on them is an estimate
     - none
