# rce: reduction-on-store tensor copy engine

`rce` copies a tensor tile from the NoC store stream into four L2 slices of a
GPU and reduces it into the data already there, by FP32 or BF16 add or max.
Tile descriptors arrive on a 32-bit register port and wait in a 64-entry
queue. The top level walks each tile as 128-byte lines, stages the store data
in eight SRAM macros and sends each line's four sectors to the slice that owns
the line. Each slice (`rce_slice`, hardened once and placed four times) runs
the read-modify-write with a 16-entry in-flight table, a line buffer of four
macros and eight ALU lanes. The block is built in ASAP7 at 900 MHz with 25
SRAM macros, full scan, an IEEE 1149.1 TAP and March C- memory BIST.

<img src="runs/rce_final.png" alt="Routed top level, run 031" width="480">

Release 1.2 (tag `v1.2`) is the last release, signed off at all four
levels: the slice and the top, and both levels of ECO maxnum, which changes
the max reduction to IEEE 754-2008 maxNum. One uninterrupted `make signoff`
at commit `6702bff`, in a clean clone with an empty build folder and with
the lock check applied (run 018), gave `SIGNOFF PASS` at every level and
with `--release`, every own check passed, and `make handoff-only` wrote the
hand-off views of all four. Release 1.1 (tag `v1.1`, run 016) signed off
the base levels alone, and release 1.0 (tag `v1.0`, run 012) was not
signed off at the top.

Main holds the following changes since release 1.2. The slice's fill holding
register has four entries and a registered pick, which replays the fills of
a line with updates waiting in sector order, however L2 orders them and
whatever their latency, so that every dependent update issues five cycles
after the previous update to its sector also when fills return out of read
order (rce Specification, section 4.2, commit `8160887`). The pick reads
the parked bits together with the parks of its own cycle (commit
`9558706`). It serves the line that the FIFO head waits on first, a full
register gives up only another line's fill, and that line's fills replay
in consecutive cycles once the result buffer has room for all of them; a
dependent asks for three free result entries while a fill is picked only
when L2 held a writeback back in the cycle before (commit `6f2e139`). Synthesis names every register, those with a synchronous reset
and two that it splits off the table's head address included, so the base
and ECO syntheses of the slice give each register the same name (commits
`dd035ea` and `12cbacf`). The slice's fix stage moves the logic of every
path under 10 ps at SS to SLVT after the last detailed route (commit
`c575e01`), gives every hold endpoint under 3 ps, or 8 ps from an input
port, one to three BUFx2 (commit `ca97400`), and gives the register clock
pins of a leaf over 60 ps at SS a copy of their leaf buffer (commit
`e7b31a7`). The top has a test point
register at each of its nine macros, so that scan capture sees through
them (rce Specification, section 7.4), and its stuck-at test coverage in
one capture cycle rose from 72.57% to 95.80% (run 024). The slice's update
FIFO puts every line in sector order, so that each update of a visit to a
line issues five cycles after the previous update to its sector (rce
Specification, section 4.1, commit `f52dcd1`). The top's hold stage gives
each slice input 40 ps of hold at SS and 28 ps at FF, because the slice's
timing views carry no derates (rce Specification, section 10, commits
`4cb37a1` and `6f2c895`). The slice's invariants are armed only by a reset of eight
cycles or more (commit `397b004`). The top's fixes give each scan input a
BUFx12f port buffer (commit `b20551a`), clock the NoC columns that lag
the slices from one delay buffer higher in their chain (commit `e29daee`),
count 17 ps for each buffer in front of an early slice clock pin
(commit `6933b85`), and put a BUFx12f for each 17 ps in front of the clock
gate of a NoC column that leads the slices by more than 20 ps (commit
`6f2e139`). The top's fix and hold stages size up the driver of
every net over 0.29 ns of slew, and give a driver at its largest size a
BUFx4f for its loads more than 20 um away (commit `a7ebf49`). The top's
clock tree stage mirrors no cells after its repairs, since that step gave
different results from equal inputs; the placement stage's mirroring
stands (commit `1274fdf`).

Run 031 lays every level out again on the RTL of commit `6f2e139` (run
031 record). A clean clone of commit `c5c04c4` ran `make signoff
THREADS=8 SIGNOFF_ARGS=--record` into an empty build folder. Its slice
fix stage left hold at -3.1 ps, so the run was stopped in the top's
placement, and the same clone, updated to commit `ca97400`, which gives
the slice's fix stage a hold rule, ran the same command again. That run
kept every stage whose inputs were unchanged and ran the slice's fix stage
and everything after it anew. No single uninterrupted `make signoff`
therefore covers this layout. Its slice and ECO slice fail one check, the
clock pin slew at TT: 60.3 ps against 60 ps at one fill holding register,
`u_l2port.g_hold[1].stored_data[220]_reg` (`SIGNOFF FAIL rce_slice: 27
passed`, `rce_slice_maxnum: 28 passed`). The top passes every check of
its own, the port register clock skew among them (17.3 ps at SS against
55.6 ps). It fails `levels`, since the slice it holds is not signed off,
and `clocks` only on the pending row of run 030, under which nothing
failed any more and which is now removed (`SIGNOFF FAIL rce: 27
passed`). The ECO top's sign-off, run on its own afterwards with
`--record`, fails the same way (`SIGNOFF FAIL rce_maxnum: 28 passed`).
The project's own checks pass on both sets of netlists but the flat port
clock check, which reads slice 1's L2 port registers 31.3 ps before the
flat mean at SS against 30 ps. The rows of these misses stand in
`signoff/pending`. Commit `e7b31a7` gives the slice's fix
stage a rule for slow clock pins; run again on a copy of this layout's
routed slice, it gave the slice 49.4 ps and every check of the slice's
sign-off passed but the record, which was run without `--record` there.
The top was not built on that slice. Run 029 (commit `1274fdf`) is the
last layout that signed off both top levels, on the RTL before commit
`9558706`, and release 1.2 (run 018) the last that signed off all four.

**RTL freeze** was declared at commit `5b131a2`. Since then the RTL changed
for the reasons in the commits that changed it: the update FIFO (`7c9aa0c`,
`27443b4`), the SRAM wrappers' own BIST control registers and
scan-shift enable gating (`ebad694`), the top's macro test points
(`1903e52`), the sector order of the update FIFO (`f52dcd1`), the
arming of the slice's invariants, which synthesis removes (`397b004`), and
the fill holding register with its pick and the lanes' operand selects
(`8160887`), the pick's view of the parks of its own cycle (`9558706`),
and the pick's order for the head's line with its burst replay and the
dependent's room rule (`6f2e139`).

## Targets

The table compares the specification's targets with the measured figures of
the layout of the current RTL, for the base design and for ECO maxnum
beside it, all from the build of run 031 (the slice's fix stage of commit
`ca97400`). Slack is sign-off's, from extracted parasitics with 5% OCV.
The SRAM macros have a typical-only Liberty view (10% derate), so every
figure that rests on them, and the power and IR drop, are estimates. The
flat figures come from `make checks-timing`.

| Target | Specification | Base (run 031) | ECO maxnum (run 031) |
|---|---|---|---|
| Setup in every mode at SS | met at 1.111 ns | slice +11.6 ps; top +10.8 ps (capture and tap, `u_slice3/scan_out[3]` to a test point), +38.8 ps in func (met); flat +13.3 ps (met) | slice +6.5 ps; top +10.9 ps (met) |
| Hold in every mode at SS and FF | met | slice +8.3 ps at SS, +6.3 ps at FF; top +2.5 ps at FF, +20.6 ps at SS (met); flat +13.7 ps at SS, +2.5 ps at FF (met) | slice +8.3 ps at SS, +6.5 ps at FF; top +2.5 ps at FF, +20.6 ps at SS (met) |
| Clock pin slew, port skew | 60 ps at TT; sign-off's 55.6 ps, and the project's 30 ps from the flat mean | slice 60.3 ps (**missed** by 0.3 ps at `u_l2port.g_hold[1].stored_data[220]_reg`, pending), 20.8 ps at SS; top 54.0 ps, 17.3 ps at SS (met); flat, slice 1's L2 port registers -31.3 ps at SS (**missed**, pending), the NoC registers +20.9 ps | slice 60.3 ps (**missed**, pending); top 54.0 ps, 17.3 ps at SS (met); flat, the same L2 registers -31.4 ps (**missed**) |
| Throughput | at least 500 lines per 1,000 cycles | 500 (`+test=workload`); one slice fed alone 1,000 sectors per 1,000 cycles; 215 lines per 1,000 cycles onto one line (`+test=stride0`), 200 in `+test=stride0_interval` | the same |
| Same-sector issue interval | at most 5 cycles | 5 cycles for every spacing of `+test=stride0_interval` (4,796 per run), `+test=fill_order`, `+test=fill_park` (1,196 per round) and `+test=fill_fallback` (1,200 per input); `+test=fill_gap`, outside the sign-off bench list, **misses** (spacings of 9 and 31 to 33 cycles) | the same |
| SLVT share | at most 32% of cells | slice 2.92%, top 0.40% (`make check-slvt-share`) | slice 2.91%, top 0.40% |
| Utilization | 56% at the start | slice 57.0% at global placement, 60.4% stitched, 65.2% routed; die 88.9 x 176.9 um (15,729 um2, goal 15,800) | the same die |
| Channels between partitions | at most 10 um | 4.95 to 5.09 um, die 382.9 x 238.4 um (91,291 um2, goal 91,800) | the same |
| Scan chain balance | within 5% per level | slice 1,470 to 1,471; top 6,536 to 6,542 | the same |
| Scan shift | every chain, no macro enabled | every chain at both levels on the final netlists (14,463 and 60,810 shift cycles) | every chain at both levels on the ECO netlists |
| Static IR drop | 3% per rail at 1.25 times peak (2.4% at peak) | slice 0.399% VDD, 0.364% VSS (share 0.6%); top 1.69% VDD, 1.63% VSS (share 1.8%); sum 2.089% at peak and 2.612% at 1.25 times (`make check-ir-sum`) | slice 0.407% VDD, 0.368% VSS; top 1.69% VDD, 1.63% VSS |
| BIST on the final netlist | fault detected | every macro passes and the injected fault fails its macro alone, on the final netlist of each level (sign-off's gatesim, 24 of 24 each) | the same, with the ECO's tests (24 of 24 each) |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | slice 29 and 17 (one more proved equivalent); top 27 and 20; survivors without a test (section Closed and open) | slice 29 and 17; top 27 and 20 |
| Coverage | 90% of lines and branches | slice 100% and 99.6%; top 99.8% and 99.6% | the same |
| Stuck-at test coverage | the project's 95% per level, one capture cycle | slice 97.10%, top 95.96% (`make check-stuck-at`) | slice 97.11%, top 95.96% |
| Size | about 112,000 placed cells | 261,631 in all: the top 35,347 and each slice 56,571; 112,000 was an estimate | each slice 56,841 |
| Power | | 295.5 mW in the workload at TT (estimate) | 295.8 mW (estimate) |
| Macros | 25 | 25 | 25 |
| DRC, LVS, routing | no class beyond a stock block's | pass at both levels | pass at both levels |

## Closed and open

Closed with run 031: a full fill holding register gives up only a fill of
a line other than the one the FIFO head waits on, and that line's fills
replay in sector order in consecutive cycles, so `+test=fill_fallback`
gives every same-sector spacing five cycles and one read per sector for
the input of the issue model, its variant and 16 random inputs; the top's
port register clock skew is 17.3 ps at SS against 55.6 ps (66.5 ps in run
030), and the flat check reads the NoC registers within 20.9 ps of the
flat mean. Open with run 031: the slice's clock pin slew at TT (60.3 ps,
pending at both slice levels, and the top's `levels` with them), the flat
port clock check at slice 1's L2 port registers (-31.3 ps at SS against
30 ps, pending), and `+test=fill_gap`. Closed with run 030: a fill picked in the cycle in which its line parks
a slot-1 update now waits for the line's other fills, and
`+test=fill_park` gives every same-sector spacing five cycles and one read
per sector with fills in the cycle after their reads, with one sector's
fill fast and the others late, and with reads taken in half the cycles.
The ECO slice's RTL check proves all 11,832 registers equal to the RTL,
and the slice's utilization at the start is 56.3% against 56 +- 2%
(59.6% once stitched). Closed with run 029: the top's signal slew at SS, which a build of commit
`7d746f3` elsewhere read at 0.3241 ns on two link multiplexer inputs of
`u_dist.bank1_read_data[23]`, is 0.2927 ns at most (`_16774_/A`), and the
records in `runs/signoff.csv` were renewed at all four levels,
the stride-0 rate of 215 lines per 1,000 cycles of the new fill pick
among them. Closed with run 027: the flat port clock check, which read the NoC
registers of column 5 38.0 ps after the flat mean in run 026 and now 22.7
ps, with every port group within 30 ps at both corners. Closed with run
026: flat timing of both netlists, which missed hold at SS
by 2.3 ps at slice 2's L2 fill inputs in run 025, passes in every mode at
both corners. Closed with run 025: a dependent update now issues five
cycles after the previous update to its sector in every visit of a line,
whatever order the link gives the line's sectors. Closed in release 1.2:
ECO maxnum, signed off at both of its levels in the same clean build as
the base levels. Closed in release 1.1: the top's sign-off, which release
1.0 left open. Run 014 closed the top's timing, IR drop and electrical
checks, and run 015 the port register clocks; their records give the
causes and fixes.

The pending list holds the clock pin slew rows of both slice levels, the
`levels` rows of both top levels, which follow from them, and the flat
port clock check's row, all of run 031.
Release 1.3 is not made. The listed weaknesses, with the figures of run
031:

- A dependent update of a later visit to a line still misses its slot
  when a gap in the NoC stream follows the line's first visit and one of
  its fills returns in the gap: that fill replays at once, since no slot 1
  of the line is parked yet, so the line's later visits spread over more
  than five cycles and the fourth visit's first sector is read a second
  time (rce Specification, section 4.3). `+test=fill_gap` (`make
  bench-fill-gap`) fails on it and stands outside the sign-off bench list.
  Results stay correct. The protocol models of `formal/` describe the pick
  before commit `6f2e139`, without the head's priority, the burst replay
  or the dependent's new room rule, and were not run on this change; they
  do not check spacings.

- The top's clock tree stage gave byte-equal databases in two runs at
  once from equal inputs once it stopped mirroring after its repairs (run
  029 record, section 3). Whether the stages after it repeat from an equal
  database was not tried, and no second build of commit `1274fdf` was
  made, so the records' 2% on the top's setup slack (22.2 ps) rests on
  that one pair of runs. The top's slew rule acts on every net over
  0.29 ns at the fix and hold stages, and sign-off read 0.2927 ns at most
  against 0.32 ns; a rebuild whose layout differs may come closer.
- The slice's timing views carry no derates, so the top reads hold at a
  slice input about 21 ps (SS) and 14 ps (FF) better through them than
  flat timing does (run 025). The top's hold stage keeps 40 ps at SS and
  28 ps at FF there, and a chip that times the slice by its views needs
  the same margin (rce Integration Notes, section 5.2).
- The margins are thin: slice hold +6.3 ps at FF, top setup +10.8 ps in
  capture and tap and hold +2.5 ps at FF at sign-off, the ECO slice's
  setup +6.5 ps, and the top's clock pin slew 54.0 ps against 60 ps (run
  031). Flat hold is +2.5 ps at FF. The slice's worst setup path now ends
  at the fill pick's registers (`u_l2port.hold_count[1]_reg`).
- The top held 8,637 hold buffers in run 029 (7,009 from the flow's
  repairs and 1,628 from the hold stage), about a quarter of its cells;
  in run 031 the hold stage added 846, and the total was not counted. As in
  run 016, most sit at the staging macros' write data, at the NoC input
  registers (from the minimum input delay of 0) and at registers on the
  late free register tree. Clocking each staging macro from its own column
  branch would remove about 2,700 of them (run 016 record, section 4); the
  design is unchanged.
- Stuck-at test coverage in one capture cycle is 97.10% at the slice and
  95.96% at the top, against the project's 95% bar. The slice's
  `test_mode` input is read by no cell, and the top's 118 non-scan flops
  (TAP and synchronizers) hold X in capture. Transition coverage was last
  measured in run 023 (at least 70.60% at the top, 92.68% at the slice),
  not on the run 031 netlists.
- The slice's fix stage has no named fix, and the top's fixes are found
  by rule. The slice's rule for slow clock pins (commit `e7b31a7`) ran on
  a copy of the run 031 slice alone, whose sign-off then passed every
  check but the record; no top was built on it. The fix files that earlier layouts needed are outside the
  build: those of release 1.2, which name netlist cells, in
  `eco/release_1_2/`, run at commits `6702bff` (release 1.2) and `86ebb1c`
  (run 024), and the operand select register's clock fix of run 025 in
  `eco/run_025/`, run at commit `70b9064`.
- The flow's hold stage moves the cells of a setup path under 25 ps to
  SLVT and then sizes the two slowest up, but its sizing rule reads one
  letter of Vt from a cell name, so it finds no stronger twin of an SLVT
  cell. The rule therefore stops once every cell of such a path is SLVT,
  as on the NoC input path into `_28095_` in run 026 (+5.9 ps in the
  stage, +5.0 ps at sign-off). The rule was not changed.
- The default draws leave survivors with no test that catches them, and
  none of them is proved equivalent. At the slice (29 of 30, 17 of 20,
  one more proved equivalent): a line buffer bank's `local_write` stuck
  at 1 (2), the fill pick's `line_parked1_any[0]` stuck at 1 (93), which
  gives a fill of the head's line without slot 1 parked the burst's room
  and port conditions and so can only delay its replay while the head
  waits on it, `issue_fill` stuck at 1 in `clear_parked0` (95), and the
  update FIFO's write pointer wrap stuck off (96), whose branch is also
  the one branch that no bench run takes. At the top (27 of 30, 20 of
  20): a constant bit of the staging slot compare (7), a bit of slice 1's
  entry write select stuck at 0 (8), and `here_busy`'s sector compare in
  slice 3 stuck at 0 (28).
  The `--seed 7` draw, run outside the build on the RTL of commit
  `397b004`, caught 27 of 30 and 19 of 20 at the slice and 28 of 30 and
  20 of 20 at the top, above the bars. Its survivors have no new test
  yet: at the slice a lane's `lost_wide[7]` and `lower_zero`, and
  `l2_fill_ready` held at 1 while a fill is held, which needs a fill that
  arrives while the slice is not ready; at the top the entry gate's enable
  held at `input_valid`, likely equivalent, and a row gate's clock
  inverted (run 026 record, section 5).
- The rce Interface Specification, section 8.2, gives the register
  request's fall at the fourth `clk_reg` edge after the pin, as a
  simulation of the register port and its reset synchronizer outside the
  bench showed. No bench run checks that edge. The reset monitor judges
  `noc_ready` in test mode from the third `clk_core` edge, later than
  section 6.3 gives.

## ECO maxnum

ECO maxnum changes the max reduction to IEEE 754-2008 maxNum: a NaN against
a number gives the number, and two NaNs the canonical NaN (rce
Specification, sections 5.3 and 11). It is built as an ECO on the routed
databases of release 1.1, whose RTL, constraints and flow scripts stay as
they are. The RTL, model and bench changes are patches in `eco/maxnum/`
that `make maxnum-source` applies to a copy. `eco/cone_patch.py` and
`eco/import.tcl` bring the changed cones into the released slice, and
`signoff/rce_slice_maxnum.toml` and `signoff/rce_maxnum.toml` sign the two
ECO levels off with `[frozen]` tables and the ECO's goals. `make signoff`
builds and signs off the ECO levels beside the base ones and runs the own
checks on the ECO's netlists (`make own-checks-maxnum`).

Release 1.2 signs the ECO off (run 018). In run 031 the ECO levels were
made on the new base levels: the patch on the new routed slice, and the
new top's netlist, placement and wiring with the ECO slice in its four
places, whose `[frozen]` start is the new top's final DEF. The ECO's first
build (run 017) gives the patch by lane and the paths through the changed
logic.

| Figure | ECO slice (run 031) | ECO top (run 031) |
|---|---|---|
| Sign-off | `SIGNOFF FAIL rce_slice_maxnum: 28 passed; failed: clocks`, the base slice's clock pin slew of 60.3 ps at TT, which stands in `signoff/pending` | `SIGNOFF FAIL rce_maxnum: 28 passed; failed: clocks, levels`, `levels` for the ECO slice and `clocks` for the pending row of run 030, under which nothing fails; frozen 26 of 26 against the top's final DEF |
| Setup, hold | +6.5 ps, +8.3 ps at SS and +6.5 ps at FF (base +11.6 ps, +8.3 ps and +6.3 ps) | +10.9 ps, +2.5 ps at FF (base +10.8 ps, +2.5 ps); IR 1.69%, power 295.8 mW |
| Patch | the changed cones of `eco/cone_patch.py` on the routed base slice; no named fix | top netlist, placement and wiring as the base top's |
| Equivalence with the patched RTL | pass; the RTL check proves all 11,841 registers | pass |
| Bench and gate simulation with the ECO's tests | pass, 24 of 24 | pass, 24 of 24 |
| Mutants | 29 of 30 and 17 of 20 | 27 and 20 |
| Own checks | four-state, scan shift, shift exception, floorplans and stuck-at (97.11% and 95.96%) pass on the ECO netlists, and flat timing (setup +6.5 ps at SS, hold +2.5 ps at FF); the port clock check fails at slice 1's L2 registers (-31.4 ps), as on the base netlists |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the two SRAM macros, with fault injection |
| `tb/` | self-checking top-level testbench, and the four-state reset bench |
| `model/` | Python reference model and the arithmetic vector generator |
| `formal/` | Murphi models of the slice's message protocol and issue pipeline |
| `constraints/` | SDC per level and mode, and the implementation SDC of each level |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the make fragments of the own checks |
| `signoff/` | sign-off configuration, the specification's limits, the generated bump points, and `signoff/pending`, the list of open misses |
| `designs/` | design descriptions for the sign-off tool |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and layout pictures |
| `scripts/` | the project's own checks |
| `eco/` | the ECO's patch tools (`cone_patch.py`, `import.tcl`, `top_db.tcl`), in `eco/maxnum/` the patches, named fixes and make fragments of ECO maxnum, and in `eco/release_1_2/` and `eco/run_025/` the named fixes of earlier layouts, outside the build |
| `tests/cases/` | test inputs that the project writes |

## Tools

The flow needs Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5,
Icarus Verilog, KLayout, Python 3, the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`) and the sign-off command `signoff`, which is the project's
sign-off: only its `SIGNOFF PASS` signs a level off. `make model` needs the
Debian package `rumur`, and the ECO's patch (`eco/cone_patch.py`) and
`make check-stuck-at` need the `z3` solver and a C++ compiler.

## Use

    make check          # landing checks, as continuous integration runs them
    make gds            # both levels to GDS, with the slice's routed views
    make signoff        # both levels to GDS, signoff at each level, own checks
                        # (the slice's sign-off runs beside the top's flow);
                        # SIGNOFF_ARGS=--record renews runs/signoff.csv
    make own-checks     # the project's own checks on the final netlists
    make own-checks-bad # each own check on its bad input
    make images         # routed layout pictures into runs/
    make bumps          # the top's bump feed points (signoff/rce_bumps.toml)
    make model          # protocol models (outside continuous integration)
    make bench-fill-gap # the bench run +test=fill_gap, a listed miss (outside sign-off)
    make handoff        # every level, base and ECO, then the hand-off views into build/handoff/
    make maxnum-gds     # ECO maxnum on the released levels, into build/maxnum/
    make own-checks-maxnum # the own checks on the ECO's final netlists
    make maxnum-image   # the ECO slice's patch cells into runs/

Make a `build` link to a folder outside the checkout before the first run.
Every stage writes a checkpoint under `build/<level>/`, and a stage reruns
when the content of its inputs changes. The stages are synthesis, floorplan
(with the scan flop swap), power grid, global placement, placement, scan
stitching, clock tree, global route, detailed route with extraction,
post-route repair with fill, the ECO fixes that `flow/LEVEL/eco.tcl` names
(found by rule at the top), at the top a hold repair on the routed fixes
with the constraints read anew (`flow/rce/hold.tcl`), and GDS. The slice's views (`make views`) are written from its routed database, one corner
per session. `TOP_VIEWS=views_placed` builds the top against views of the
slice after its clock tree, which have the same abstract, so that the top
can be built while the slice routes.

`make check` runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the slice flow through its clock tree with the placed views, `signoff
run --early` on the placed slice and on the synthesized top, and the
floorplan and scan check (`scripts/check_floorplan.py`) on the stitched slice,
with its utilization from the global placement, and on a bad input. The function runs go beside the partition flow, and the
checks that need only the placed slice run beside its clock tree. Each step
prints its result when it ends, with its time and, if it failed, the last
lines of its log in `build/ci/`. A step whose inputs failed is not run and
counts as failed. The run closes with a table of step times, the total time
and the count of passed and failed steps. A lane of its own runs
`make maxnum-source` and `signoff run --only lock,design,bench` at both ECO
levels. On a clean clone of commit `2863b3b`, with `HOME` unset,
`THREADS=4` and nothing else running, the 12 steps passed in 906 s, and
on a clean clone of `79c8a79`, the same way, in 867 s. On a clean clone of
`4676628` with an empty environment, beside a layout run at 8 threads and
the own checks, they passed in 1,316 s. On a clean clone of `3afb61a` with an
empty environment and nothing else running, they passed in 947 s, and on
a clean clone of `ff9ba7a` with an empty environment, beside a layout run
at 8 threads, in 859 s. On a clean clone of `a0a8d4f` with an empty
environment and nothing else running, they passed in 967 s, and on a
clean clone of `8bb5a2f`, the same way, in 1,156 s, and on a clean clone
of `fd22516` with an empty environment, beside a slice layout at 8
threads, in 1,119 s. On a clean clone of `12cbacf` with an empty home
folder, beside the slice layout of run 030 at 8 threads, they passed in
1,046 s, and on a clean clone of `338bae7` the same way, beside the own
checks of run 030, in 1,049 s. On a clean clone of `c5c04c4` with an empty
home folder, beside the layout of run 031 at 8 threads, they passed in
967 s, and on a clean clone of `7177c1a` the same way, beside that
layout's top and the slice's sign-off, in 1,588 s, and on a clean clone
of `e5a7cc8` the same way, beside the last of the ECO's timing checks,
in 1,071 s.

## Own checks

`signoff` does not trace scan chains, simulate in four states or time the
levels flat, so the project checks these itself (`make own-checks`). Each
check has been seen to fail on its bad input (`make own-checks-bad`).

The checks are listed in the following table, with their results in the
build of run 031, where `make signoff` ran them after the sign-offs.

| Check | Target | Result |
|---|---|---|
| `four-state` | Icarus, TCK idle through reset: every one-bit control output known, TAP modes and BIST selects 0 | pass, 25 signals over 72 clk_core edges |
| `scan-shift` | Verilator, SCAN loaded through the TAP: every chain shifts as its length and parity in `scan_chains.json` say | pass at both levels, 14,463 and 60,810 shift cycles |
| `check-flat-timing` | sta, both final netlists flat, every top mode at SS and FF; the worst link path each way against the 60/40 split of the mode's `clk_core` period, as figures | pass: setup +13.3 ps at SS in every mode but shift; hold +13.7 ps at SS (tap), +2.5 ps at FF in func, capture, bist and tap |
| `check-port-clock` | clock arrival at the port registers within 30 ps of the flat mean | **fail** (pending): slice 1's L2 port registers at -31.3 ps at SS (`u_slice1/u_l2port.g_hold[0].stored_data[196]_reg`); every other group within 30 ps at SS, the NoC registers within 20.9 ps, and every group within 23.1 ps at FF |
| `check-slvt-share` | at most 32% per level and in total | pass: slice 2.92%, top 0.40% |
| `check-chain-balance` | eight chains per level within 5% | pass at both levels |
| `check-utilization` | the project's routability limit of 70% | pass: slice 65.2%, top cells 20.2% of the core outside the macros |
| `check-ir-sum` | the two levels' drops sum to 2.4% at peak, 3% at 1.25 times | pass: 1.690% + 0.399% = 2.089%, and 2.612% at 1.25 times |
| `check-shift-exception` | the shift-mode exception matches exactly the 887 address, data and write-enable pins of the top's macros | pass on the final netlist, 17 of 17 macro enables held |
| `check-floorplan-slice`, `check-floorplan-top` | outline, macros, pins, layers and scan chains of each level, and the slice's utilization at the start, from its global placement (`scripts/check_floorplan.py`) | pass at both levels; the slice starts at 57.0% (60.4% stitched) |
| `check-stuck-at` | stuck-at test coverage in capture of both final netlists, at least 95% per level (`scripts/stuck_at.py`) | pass: slice 97.10%, top 95.96% |

`make check-stuck-at` measures the single stuck-at coverage of both final
netlists in capture, with random patterns and z3 for the faults left
(`scripts/stuck_at.py`), and fails under 95% test coverage at either level.
It is part of `make own-checks` and `make own-checks-maxnum`. On the first
build with test points it gave 97.30% at the slice and 95.80% at the top
(run 021 record, section 3). `make check-transition` gives the
transition-fault figure, launch on capture with two `clk_core` pulses, as
a figure with no bar (run 022 record for the method, run 023 record for
the latest figures); `check-transition-bad` holds it to a known figure on a
small netlist.

`make own-checks-maxnum` runs the same checks on the ECO's netlists. In
run 031 four-state, scan shift, the shift exception, both floorplans,
flat timing, the SLVT share and stuck-at (97.11% at the slice and 95.96%
at the top) passed there, and the port clock check failed as on the base
netlists. Its utilization and IR rows for the ECO top failed in that
run, since the ECO top's sign-off, run on its own, had not written its
report yet; `make checks-timing` with the ECO's settings, run again once
the report was there, passed them (utilization 65.3% and 20.2%, IR sum
2.098%, 2.622% at 1.25 times) and failed the port clock check alone
(run 031 record, section 4).

BIST on the final netlist is not an own check: the sign-off command runs
every bench run, `+test=bist` and `+test=bist_fault` among them, on the final
netlist of each level.

## Hand-off

`make handoff` builds both levels and writes, into `build/handoff/LEVEL/`,
the GDS, database, LEF, Liberty at SS, TT and FF with clock arrival files,
netlists with and without physical-only cells, the SPEF (one extraction,
since one set of RC rules serves SS and FF), one resolved SDC per
sign-off mode and a manifest with sizes, SHA-256 checksums and the commit.
`make handoff-only` does the same from the final databases as they stand.
The partition's views in the hand-off are the ones the top was built with.
The ECO levels are written the same way into `build/handoff/maxnum/LEVEL/`
(`make handoff-maxnum` alone). The ECO top's SPEF is the released top's,
since its wiring is unchanged, and its Liberty is written with the ECO
partition's views.
Release 1.2 was handed off from the build of run 018 with `make
handoff-only` (commit `6702bff`, 1,313 s at 4 threads for all four items).
The scan shift, BIST and four-state results on the final routed netlists
are in section 2 of the run 018 record.
`make handoff-only` on the run 024 build, whose top levels are not signed
off, wrote all four items in 1,632 s at 4 threads (run 024 record). It was
not run on a later build.
