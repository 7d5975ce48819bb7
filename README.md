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

<img src="runs/rce_final.png" alt="Routed top level, run 024" width="480">

Release 1.2 (tag `v1.2`) is the signed-off release, at all four levels:
the slice and the top, and both levels of ECO maxnum, which changes the max
reduction to IEEE 754-2008 maxNum. One uninterrupted `make signoff` at
commit `6702bff`, in a clean clone with an empty build folder and with the
lock check applied (run 018), gave `SIGNOFF PASS` at every level and with
`--release`, every own check passed, and `make handoff-only` wrote the
hand-off views of all four. Release 1.1 (tag `v1.1`, run 016) signed off
the base levels alone, and release 1.0 (tag `v1.0`, run 012) was not
signed off at the top.

Since release 1.2 the top holds a test point register at each of its nine
macros, so that scan capture sees through them (rce Specification, section
7.4), and its stuck-at test coverage in one capture cycle rose from 72.57%
to 95.80%. Main is built from that design. Its release build at commit
`86ebb1c` (run 024), one uninterrupted `make signoff` in a clean clone with
an empty build folder and the lock check applied, gave `SIGNOFF PASS
rce_slice: 29 passed` and `SIGNOFF PASS rce_slice_maxnum: 30 passed`, also
with `--release`, and both slices' netlists, DEF and views equal release
1.2's byte for byte. Every own check passed on the base and on the ECO
netlists, stuck-at coverage included. Both top levels passed every
sign-off check but the record: `SIGNOFF FAIL rce: 29 passed; failed: record` and `SIGNOFF FAIL
rce_maxnum: 30 passed; failed: record`. The record check holds the worst
setup slack within 22.2 ps (2% of the period) of the figure in
`runs/signoff.csv`, and read +54.6 ps against the +32.0 ps of run 021,
0.4 ps outside. A development build of the same commit on copies of run
023's databases had read +33.9 ps. The top's layout does not repeat from
build to build: from equal inputs, the clock tree stage mirrors one
register differently from run to run, and every later stage differs from
there (run 024 record, section 3).
The top's rows of `runs/signoff.csv` now hold the figures of run 024.
Release 1.3 is therefore not made, and release 1.2 remains the signed-off
release until a clean build of this design signs off at every level.

**RTL freeze** was declared at commit `5b131a2`. Since then the RTL changed
for the reasons in the commits that changed it: the update FIFO (`7c9aa0c`,
`27443b4`), the SRAM wrappers' own BIST control registers and
scan-shift enable gating (`ebad694`), and the top's macro test points
(`1903e52`).

## Targets

The table compares the specification's targets with the measured figures of
run 024, the release build at commit `86ebb1c`, for the base design and for
ECO maxnum beside it. The slices are signed off in that build, and the top
levels miss only sign-off's record check (see above). Slack is sign-off's,
from extracted parasitics with 5% OCV. The SRAM macros have a typical-only
Liberty view (10% derate), so every figure that rests on them, and the
power and IR drop, are estimates.

| Target | Specification | Base (run 024) | ECO maxnum (run 024) |
|---|---|---|---|
| Setup in every mode at SS | met at 1.111 ns | slice +0.15 ps; top +54.6 ps, output +178.3 ps (met) | slice +1.12 ps; top +54.6 ps (met) |
| Hold in every mode at SS and FF | met | slice +5.1 ps; top +3.8 ps at FF, +21.8 ps at SS, shift included (met) | slice +5.1 ps; top +3.8 ps at FF (met) |
| Clock pin slew, port skew | 60 ps at TT; sign-off's 55.6 ps, and the project's 30 ps from the flat mean | slice 49.2 ps, 18.7 ps; top 48.5 ps, 15.7 ps at FF; flat, +25.2 ps at FF (met) | slice 49.6 ps, 18.4 ps; top 48.5 ps, 15.7 ps at FF; flat, +25.1 ps at FF (met) |
| Throughput | at least 500 lines per 1,000 cycles | 500 (`+test=workload`); one slice fed alone 1,000 sectors per 1,000 cycles | the same |
| SLVT share | at most 32% of cells | slice 2.09%, top 0.36%, 1.85% in all (`make check-slvt-share`) | slice 1.97%, top 0.36%, 1.74% in all |
| Utilization | 56% at the start | slice 61.4% routed, die 88.9 x 176.9 um (15,729 um2, goal 15,800) | slice 61.5%, the same die |
| Channels between partitions | at most 10 um | 5.04 um, die 382.9 x 238.4 um (91,291 um2, goal 91,800) | the same |
| Scan chain balance | within 5% per level | slice 1,389 in every chain; top 6,212 to 6,214 (0.03%) | the same |
| Scan shift | every chain, no macro enabled | every chain at both levels on the final netlists (13,724 and 57,854 shift cycles) | every chain at both levels on the ECO netlists (13,724 and 57,854 shift cycles) |
| Static IR drop | 3% per rail at 1.25 times peak (2.4% at peak) | slice 0.43% (share 0.6%); top 1.69% VDD, 1.64% VSS (share 1.8%); sum 2.12% at peak and 2.64% at 1.25 times (`make check-ir-sum`) | slice 0.43%, top 1.69% VDD, 1.64% VSS; sum 2.12% at peak and 2.64% at 1.25 times |
| BIST on the final netlist | fault detected | every macro passes and the injected fault fails its macro alone, on the final netlist of each level (sign-off's gatesim, 24 of 24 each) | the same, with the ECO's tests |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | slice 29 and 20; top 30 and 20 | slice 29 and 20; top 30 and 20; 22 of 22 planted in the changed lines |
| Coverage | 90% of lines and branches | slice 100% and 100%; top 99.8% and 99.8% | the same |
| Stuck-at test coverage | the project's 95% per level, one capture cycle | slice 97.30%, top 95.80% (`make check-stuck-at`) | slice 97.31%, top 95.80% |
| Size | about 112,000 placed cells | 240,642 in all: the top 34,090 and each slice 51,638; 112,000 was an estimate | each slice 51,837 |
| Power | | 294.1 mW in the workload at TT (estimate) | 294.3 mW (estimate) |
| Macros | 25 | 25 | 25 |
| DRC, LVS, routing | no class beyond a stock block's | pass at both levels | pass at both levels |

## Closed and open

Closed in release 1.2: ECO maxnum, signed off at both of its levels in the
same clean build as the base levels. Closed in release 1.1: the top's
sign-off, which release 1.0 left open. Run 014 closed the top's timing, IR
drop and electrical checks, and run 015 the port register clocks; their
records give the causes and fixes.

The pending list is empty. Release 1.3 is open. Its first release build
(run 023) stopped at the top's fixes with DRT-1231, and its second (run
024) missed only the record of the top's worst setup, by 0.4 ps, because
the top's layout does not repeat from build to build (`optimize_mirroring`
in the clock tree stage, run 024 record, section 3). The top's rows of
`runs/signoff.csv` now hold that build's figures, so the next release build
needs a layout that repeats, or a worst setup within 22.2 ps of +54.6 ps.
Three changes to the top's stages after routing came out of these builds:
the detailed route of the fixes routes a net again after DRT-1231, slow
clock sinks get copies of their leaf buffer in groups at most 40 um wide,
and the hold stage moves the cells of setup paths under 25 ps to SLVT. The
listed weaknesses, with the figures of run 024:

- The top's layout does not repeat from build to build. The clock tree
  stage mirrors one register differently in two runs from equal inputs,
  and the top's worst setup then came out at +33.9 ps in one build and
  +54.6 ps in the next. Whether the later stages repeat from an equal
  clock tree database was not tried.
- Release 1.2's margins are kept in run 024: setup +54.6 ps at SS
  (release 1.2: +10.3 ps), hold at FF +3.8 ps (+3.0 ps), the worst signal
  slew 0.2978 ns at SS (0.3199 ns, limit 0.32), the port skew 15.7 ps at
  FF (28.5 ps, limit 55.6), and the project's port clock check 4.8 ps
  inside its 30 ps at the NoC register `input_last_reg` at FF (release
  1.2: 2.4 ps). The clock pin slew is 48.5 ps at TT, 3.2 ps worse than
  release 1.2's 45.3 ps and 11.5 ps inside its limit. In the development
  build of the same commit the port clock margin was 0.9 ps and flat hold
  at FF +1.2 ps, so these margins vary by a few ps with the layout.
- The top holds 7,040 hold buffers, a fifth of its cells (release 1.2:
  7,807). Most sit at the staging macros' write data, whose clock pins
  lead the write data registers by less than the macro view's 50 ps hold
  time, at the NoC input registers (from the minimum input delay of 0) and
  at registers on the late free register tree. Clocking each staging
  macro from its own column branch would remove about 2,700 of them (run
  016 record, section 4); the design is unchanged. 21 of them come from
  the hold stage.
- Stuck-at test coverage in one capture cycle is 97.30% at the slice and
  95.80% at the top, 0.8 points above the project's 95% bar. The slice's
  `test_mode` input is read by no cell, and the top's 118 non-scan flops
  (TAP and synchronizers) hold X in capture. Transition coverage, launch
  on capture with two `clk_core` pulses, is at least 70.60% at the top and
  92.68% at the slice (run 023, on a trial top netlist and the released
  slice netlist), with no bar, and was not measured on the run 024 top.
- The top's fixes after routing are found by rule. In run 024 they changed
  64 cells (15 scan output buffers moved, 8 scan input buffers made
  BUFx4f, 6 slice clock buffers, 11 copies of clock buffers and 24
  drivers strengthened for slew), and the hold stage moved 6 cells to
  SLVT and added 21 hold buffers. The slice's ECO fixes still name
  instances of its 8-thread database and run in the older order of the
  stage (see the run 014 record), and ECO maxnum's one named fix
  (`_48646_`) does so as well.
- The flow's hold stage read the NoC input path into `_28095_` 8.3 ps
  better than sign-off in the development build. The stage's 25 ps setup
  margin covers this, and the cause was not traced.
- A second draw of mutants (`--seed 7`) leaves the slice at 27 of 30 after
  the tests of run 013. At the top, on the RTL with test points (commit
  `86ebb1c`), the same draw gives 29 of 30 and 20 of 20; its one
  survivor, an inverted clock into a line buffer row's clock gate, is the
  one of run 020 and is equivalent in a zero-delay simulation.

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

Release 1.2 signs the ECO off (run 018). In the release build of run 024
the ECO levels were made in the same `make signoff` as the base levels,
with the lock check applied. The ECO slice is the patch on the released
slice, which is unchanged since release 1.1, and its netlists, DEF and
views equal those of release 1.2. The ECO top takes the new top's netlist,
placement and wiring with the ECO slice in its four places, and its
`[frozen]` start is the new top's final DEF. The ECO's first build (run
017) gives the patch by lane and the paths through the changed logic.

| Figure | ECO slice (run 024) | ECO top (run 024) |
|---|---|---|
| Sign-off | `SIGNOFF PASS rce_slice_maxnum: 30 passed`, and with `--release` | `SIGNOFF FAIL rce_maxnum: 30 passed; failed: record` (worst setup +54.6 ps against +31.5 ps recorded); frozen 26 of 26 against the top's final DEF, levels pass |
| Setup, hold | +1.12 ps, +5.08 ps (base +0.15 ps, +5.11 ps) | +54.6 ps, +3.8 ps at FF (base the same); IR 1.69%, power 294.3 mW |
| Changed registers' worst setup at SS | +6.1 ps (base +89.7 ps, run 017 record) | |
| Patch | 905 cells added, 706 removed, 1 resized, 0 moved, 2,518 nets routed again | top netlist, placement and wiring as the base top's |
| Equivalence with the patched RTL | pass | pass |
| Bench and gate simulation with the ECO's tests | pass, 24 of 24 | pass, 24 of 24 |
| Mutants | 29 of 30 and 20 of 20, and 22 of 22 planted in the changed lines (`make maxnum-lane-mutants`) | 30 of 30 and 20 of 20 |
| Own checks | every one passes on the ECO netlists (`make own-checks-maxnum`) | |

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
| `signoff/` | sign-off configuration, the specification's limits and the generated bump points; an open miss would stand in `signoff/pending` |
| `designs/` | design descriptions for the sign-off tool |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and layout pictures |
| `scripts/` | the project's own checks |
| `eco/` | the ECO's patch tools (`cone_patch.py`, `import.tcl`, `top_db.tcl`) and, in `eco/maxnum/`, the patches, named fixes and make fragments of ECO maxnum |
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
                        # (the slice's sign-off runs beside the top's flow)
    make own-checks     # the project's own checks on the final netlists
    make own-checks-bad # each own check on its bad input
    make images         # routed layout pictures into runs/
    make bumps          # the top's bump feed points (signoff/rce_bumps.toml)
    make model          # protocol models (outside continuous integration)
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
floorplan and scan check (`scripts/check_floorplan.py`) on the stitched slice
and on a bad input. The function runs go beside the partition flow, and the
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
empty environment and nothing else running, they passed in 947 s.

## Own checks

`signoff` does not trace scan chains, simulate in four states or time the
levels flat, so the project checks these itself (`make own-checks`). Each
check has been seen to fail on its bad input (`make own-checks-bad`).

The checks are listed in the following table, with their results in the
release build of run 024.

| Check | Target | Result |
|---|---|---|
| `four-state` | Icarus, TCK idle through reset: every one-bit control output known, TAP modes and BIST selects 0 | pass, 25 signals over 72 clk_core edges |
| `scan-shift` | Verilator, SCAN loaded through the TAP: every chain shifts as its length and parity in `scan_chains.json` say | pass at both levels, 13,724 and 57,854 shift cycles |
| `check-flat-timing` | sta, both final netlists flat, every top mode at SS and FF; the worst link path each way against the 60/40 split of the mode's `clk_core` period, as figures | pass: setup +0.2 ps at SS, hold +21.2 ps at SS and +3.8 ps at FF, shift hold +4.9 ps at FF; link into a slice 248.4 of 667 ps and 71.7 of 444 ps at func SS, link out 171.0 of 444 ps and 365.0 of 667 ps, the same in capture, bist and tap mode, and against 6,000 and 4,000 ps in shift |
| `check-port-clock` | clock arrival at the port registers within 30 ps of the flat mean | pass: +25.2 ps at FF (NoC `input_last_reg`), -21.2 ps at SS (slice 0's L2 port registers) |
| `check-slvt-share` | at most 32% per level and in total | pass: slice 2.09%, top 0.36%, 1.85% in total |
| `check-chain-balance` | eight chains per level within 5% | pass: 0.00% and 0.03% |
| `check-utilization` | the project's routability limit of 70% | pass: slice 61.4%, top cells 19.8% of the core outside the macros |
| `check-ir-sum` | the two levels' drops sum to 2.4% at peak, 3% at 1.25 times | pass: 1.690% + 0.425% = 2.115%, and 2.644% at 1.25 times |
| `check-shift-exception` | the shift-mode exception matches exactly the 887 address, data and write-enable pins of the top's macros | pass on the final netlist, 17 of 17 macro enables held |
| `check-floorplan-slice`, `check-floorplan-top` | outline, macros, pins, layers and scan chains of each level (`scripts/check_floorplan.py`) | pass at both levels |
| `check-stuck-at` | stuck-at test coverage in capture of both final netlists, at least 95% per level (`scripts/stuck_at.py`) | pass: slice 97.30%, top 95.80% |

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

`make own-checks-maxnum` runs the same checks on the ECO's netlists and
reports, and every one passes there too (run 024 record, section 3).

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
off, wrote all four items in 1,632 s at 4 threads (run 024 record).
