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

<img src="runs/rce_final.png" alt="Routed top level, run 023" width="480">

Release 1.2 (tag `v1.2`) is signed off at all four levels: the slice and
the top, and both levels of ECO maxnum, which changes the max reduction to
IEEE 754-2008 maxNum. One uninterrupted `make signoff` at commit `6702bff`,
in a clean clone with an empty build folder and with the lock check applied
(run 018), gives `SIGNOFF PASS rce_slice: 29 passed`, `SIGNOFF PASS rce: 30
passed`, `SIGNOFF PASS rce_slice_maxnum: 30 passed` and `SIGNOFF PASS
rce_maxnum: 31 passed`, and every own check passes on the base and on the
ECO netlists. `signoff run --release` on the same build passes at all four
levels, and `make handoff-only` wrote the hand-off views of all four from
it. The base levels' netlists, DEF and views equal those of release 1.1
(run 016) byte for byte, and the ECO's those of its first build (run 017).
Release 1.1 (tag `v1.1`, run 016) signed off the base levels alone, and
release 1.0 (tag `v1.0`, run 012) was not signed off at the top.

Since release 1.2 the top holds a test point register at each of its nine
macros, so that scan capture sees through them (rce Specification, section
7.4), its fixes after routing are found by rule, and a stage of its own
repairs hold after them. Main is built from that design. Its first build
(run 021) raised the top's stuck-at test coverage from 72.57% to 95.80%. The
release build of commit `376ea25` (run 023), one `make signoff` in a clean
clone with an empty build folder and the lock check applied, gave `SIGNOFF
PASS rce_slice: 29 passed` and `SIGNOFF PASS rce_slice_maxnum: 30 passed`,
also with `--release`, and both slices' netlists, DEF and views equal
release 1.2's byte for byte. Its top stopped in the fix stage with DRT-1231
on a pin that no fix had touched, so neither top level was finished and
release 1.3 was not made. The top's detailed route now routes the net of
such a pin again and starts over, and the hold stage first sizes up the
slowest cells of any setup path under 15 ps. On copies of that build's
databases the top then routed, and its sign-off passed every check at both
top levels but the clock pin slew (113.4 ps at TT against 60, at the far
sink of one clock buffer copy for sinks 130 um apart) and the record of the
worst setup (+0.9 ps against the +32.0 ps recorded in run 021). The copies
now serve groups of sinks at most 40 um wide, which brought the worst clock
pin slew to 50.7 ps at TT at sign-off, but sign-off's slack then read -1.3
ps of setup on a NoC input path, since a copy moved the reference pin of the
NoC input delays (run 023 record, section 4). Release 1.2 remains the
signed-off release until a clean build of this design signs off at every
level.

**RTL freeze** was declared at commit `5b131a2`. Since then the RTL changed
for the reasons in the commits that changed it: the update FIFO (`7c9aa0c`,
`27443b4`), the SRAM wrappers' own BIST control registers and
scan-shift enable gating (`ebad694`), and the top's macro test points
(`1903e52`).

## Targets

The table compares the specification's targets with the measured figures of
run 018, the release 1.2 build at commit `6702bff`, for the base design and
for ECO maxnum beside it. Slack is sign-off's, from extracted parasitics
with 5% OCV. The SRAM macros have a typical-only Liberty view (10% derate),
so every figure that rests on them, and the power and IR drop, are
estimates.

| Target | Specification | Base (run 018) | ECO maxnum (run 018) |
|---|---|---|---|
| Setup in every mode at SS | met at 1.111 ns | slice +0.15 ps; top +10.3 ps, output +156.2 ps (met) | slice +1.12 ps; top +9.9 ps (met) |
| Hold in every mode at SS and FF | met | slice +5.1 ps; top +3.0 ps at FF, +21.8 ps at SS, shift included (met) | slice +5.1 ps; top +3.0 ps at FF (met) |
| Clock pin slew, port skew | 60 ps at TT; sign-off's 55.6 ps, and the project's 30 ps from the flat mean | slice 49.2 ps, 18.7 ps; top 45.3 ps, 28.5 ps at FF; flat, 27.6 ps at SS (met) | slice 49.6 ps, 18.4 ps; top 45.3 ps, 28.5 ps at FF; flat, 27.3 ps at SS (met) |
| Throughput | at least 500 lines per 1,000 cycles | 500 (`+test=workload`); one slice fed alone 1,000 sectors per 1,000 cycles | the same |
| SLVT share | at most 32% of cells | slice 2.09%, top 0.23%, 1.85% in all (`make check-slvt-share`) | slice 1.97%, top 0.23%, 1.74% in all |
| Utilization | 56% at the start | slice 61.4% routed, die 88.9 x 176.9 um (15,729 um2, goal 15,800) | slice 61.5%, the same die |
| Channels between partitions | at most 10 um | 5.04 um, die 382.9 x 238.4 um (91,291 um2, goal 91,800) | the same |
| Scan chain balance | within 5% per level | slice 1,389 in every chain; top 6,116 to 6,118 (0.03%) | the same |
| Scan shift | every chain, no macro enabled | every chain at both levels on the final netlists (13,724 and 56,981 shift cycles) | every chain at both levels on the ECO netlists (13,724 and 56,981 shift cycles) |
| Static IR drop | 3% per rail at 1.25 times peak (2.4% at peak) | slice 0.43% (share 0.6%); top 1.70% VDD, 1.64% VSS (share 1.8%); sum 2.13% at peak and 2.66% at 1.25 times (`make check-ir-sum`) | slice 0.43%, top 1.70% VDD, 1.64% VSS; sum 2.13% at peak and 2.66% at 1.25 times |
| BIST on the final netlist | fault detected | every macro passes and the injected fault fails its macro alone, on the final netlist of each level (sign-off's gatesim, 24 of 24 each) | the same, with the ECO's tests |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | slice 29 and 20; top 30 and 20 | slice 29 and 20; top 30 and 20; 22 of 22 planted in the changed lines |
| Coverage | 90% of lines and branches | slice 100% and 100%; top 99.8% and 99.8% | the same |
| Size | about 112,000 placed cells | 238,113 in all: the top 31,561 and each slice 51,638; 112,000 was an estimate | each slice 51,837 |
| Power | | 293.3 mW in the workload at TT (estimate) | 293.5 mW (estimate) |
| Macros | 25 | 25 | 25 |
| DRC, LVS, routing | no class beyond a stock block's | pass at both levels | pass at both levels |

## Closed and open

Closed in release 1.2: ECO maxnum, signed off at both of its levels in the
same clean build as the base levels. Closed in release 1.1: the top's
sign-off, which release 1.0 left open. Run 014 closed the top's timing, IR
drop and electrical checks, and run 015 the port register clocks; their
records give the causes and fixes.

The pending list is empty. The two misses of run 021, the project's port
clock check at the NoC port and flat setup from `scan_in[4]` into slice 0,
are met by rules of the top's fix stage since commit `376ea25` (run 023
record, section 1). Release 1.3 is open: its release build stopped at the
top (see above), and on copies of its databases the top misses sign-off's
clock pin slew and record checks, and with the grouped clock copies setup by
1.3 ps (run 023 record, section 4). The listed
weaknesses, with the figures of run 018 (equal to those of run 016 at the
base levels) and of that trial in run 023:

- The top's hold margin at FF is 3.0 ps (`u_stage.last_mark[6]_reg/SI`);
  in run 023, 3.0 ps as well. In run 023 its setup margin is 0.9 ps at SS
  on the NoC input path into `_28095_`, against 10.3 ps in run 018.
- The top's worst signal slew (`wire3860/A`, 0.3199 ns at SS) lies 0.1 ps
  inside the limit; in run 023, 0.3076 ns. The clock pin slew at TT is
  45.3 ps, and 113.4 ps in run 023 (limit 60), at the far sink of one
  clock buffer copy.
- The port clock check holds 2.4 ps of margin at slice 1's L2 port
  registers (-27.6 ps at SS) and 2.9 ps at the NoC register
  `input_last_reg` (+27.1 ps at FF). In run 023 the thinnest margin is
  1.7 ps at slice 3's L2 port registers (-28.3 ps at SS).
- The top holds 7,807 hold buffers, a quarter of its cells. Most sit at the
  staging macros' write data (2,483), whose clock pins lead the write data
  registers by less than the macro view's 50 ps hold time, at the NoC input
  registers (2,000, from the minimum input delay of 0) and at registers on
  the late free register tree (`u_addrgen` 1,176). Clocking each staging
  macro from its own column branch would remove about 2,700 of them (run
  016 record, section 4); the design is unchanged. In run 023 the top
  holds 6,845, 11 of them from the hold stage.
- Stuck-at test coverage in one capture cycle is 97.30% at the slice and
  95.80% at the top (run 021), 0.8 points above the project's 95% bar. The
  slice's `test_mode` input is read by no cell, and the top's 118 non-scan
  flops (TAP and synchronizers) hold X in capture. Transition coverage,
  launch on capture with two `clk_core` pulses, is at least 70.60% at the
  top and 92.68% at the slice (run 023), with no bar.
- The top's fixes after routing are found by rule: in run 023, 15 moved
  scan output buffers, 8 scan input buffers made BUFx4f, 8 slice clock
  buffers, 6 copies of clock buffers and 30 resized drivers, then 2 cells
  sized up for setup and 11 hold buffers in the hold stage. The fix
  stage's detailed route needed one retry after DRT-1231. The slice's ECO
  fixes still name instances of its 8-thread database and run in the older
  order of the stage (see the run 014 record), and ECO maxnum's one named
  fix (`_48646_`) does so as well.
- A second draw of mutants (`--seed 7`) leaves the slice at 27 of 30 after
  the tests of run 013. At the top the same draw gives 29 of 30 and 20 of
  20 after the `fresh_snapshot` test that run 020 added, which release 1.2
  was built without; its one survivor, an inverted clock into a line
  buffer row's clock gate, is equivalent in a zero-delay simulation. The
  draw was not repeated on the RTL with test points.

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

Release 1.2 signs the ECO off. Its build (run 018) made the ECO levels in
the same `make signoff` as the base levels, with the lock check applied,
and their netlists, DEF and views equal those of the ECO's first build (run
017, 4 threads, on copies of the release databases), whose record gives the
patch by lane and the paths through the changed logic. The whole `make
signoff`, base and ECO levels with their own checks, took 3 h 23 min at 8
threads, since the ECO's layout and sign-off run beside the top's.

| Figure | ECO slice (run 018) | ECO top (run 018) |
|---|---|---|
| Sign-off | `SIGNOFF PASS rce_slice_maxnum: 30 passed`, and with `--release` | `SIGNOFF PASS rce_maxnum: 31 passed`, and with `--release`; frozen 26 of 26 against the released top's DEF, levels pass |
| Setup, hold | +1.12 ps, +5.08 ps (base +0.15 ps, +5.11 ps) | +9.9 ps, +3.0 ps at FF (base +10.3 ps, +3.0 ps); IR 1.70%, power 293.5 mW |
| Changed registers' worst setup at SS | +6.1 ps (base +89.7 ps, run 017 record) | |
| Patch | 905 cells added, 706 removed, 1 resized, 0 moved, 2,518 nets routed again | top netlist, placement and wiring as released |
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
the own checks, they passed in 1,316 s.

## Own checks

`signoff` does not trace scan chains, simulate in four states or time the
levels flat, so the project checks these itself (`make own-checks`). Each
check has been seen to fail on its bad input (`make own-checks-bad`).

The checks are listed in the following table, with their last results.

| Check | Target | Result |
|---|---|---|
| `four-state` | Icarus, TCK idle through reset: every one-bit control output known, TAP modes and BIST selects 0 | pass, 25 signals over 72 clk_core edges (run 018) |
| `scan-shift` | Verilator, SCAN loaded through the TAP: every chain shifts as its length and parity in `scan_chains.json` say | pass at both levels, 13,724 and 56,981 shift cycles (run 018) |
| `check-flat-timing` | sta, both final netlists flat, every top mode at SS and FF; the worst link path each way against the 60/40 split of the mode's `clk_core` period, as figures | pass: setup +0.2 ps at SS, hold +12.2 ps at SS and +3.0 ps at FF, shift hold +3.0 ps at FF; link into a slice 287.2 of 667 ps and 71.9 of 444 ps at func SS, the same delays in capture, bist and tap mode, and against 6,000 and 4,000 ps in shift (run 018) |
| `check-port-clock` | clock arrival at the port registers within 30 ps of the flat mean | pass: -27.6 ps at SS (slice 1's L2 port registers), +27.1 ps at FF (NoC `input_last_reg`) (run 018) |
| `check-slvt-share` | at most 32% per level and in total | pass: 1.85% in total (run 018) |
| `check-chain-balance` | eight chains per level within 5% | pass: 0.00% and 0.03% (run 018) |
| `check-utilization` | the project's routability limit of 70% | pass: slice 61.4%, top cells 17.5% of the core outside the macros (run 018) |
| `check-ir-sum` | the two levels' drops sum to 2.4% at peak, 3% at 1.25 times | pass: 1.700% + 0.425% = 2.125%, and 2.657% at 1.25 times (run 018) |
| `check-shift-exception` | the shift-mode exception matches exactly the 887 address, data and write-enable pins of the top's macros | pass on the final netlist (run 018) |
| `check-floorplan-slice`, `check-floorplan-top` | outline, macros, pins, layers and scan chains of each level (`scripts/check_floorplan.py`) | pass at both levels (run 018) |
| `check-stuck-at` | stuck-at test coverage in capture of both final netlists, at least 95% per level (`scripts/stuck_at.py`) | pass: slice 97.30%, top 95.80% (run 021); slice 97.30%, top 95.78% (run 023 trial) |

`make check-stuck-at` measures the single stuck-at coverage of both final
netlists in capture, with random patterns and z3 for the faults left
(`scripts/stuck_at.py`), and fails under 95% test coverage at either level.
It is part of `make own-checks` and `make own-checks-maxnum`. On the first
build with test points it gives 97.30% at the slice and 95.80% at the top
(run 021 record, section 3). On the top of the run 023 trial every own
check passes, with the port clock check 1.7 ps inside its limit at slice
3's L2 port registers (run 023 record, section 4). `make check-transition`
gives the transition-fault figure, launch on capture with two `clk_core`
pulses, as a figure with no bar (run 022 record for the method, run 023
record for the latest figures); `check-transition-bad` holds it to a known
figure on a small netlist. The table's other results are those of run 018's
netlists.

`make own-checks-maxnum` runs the same checks on the ECO's netlists and
reports, and every one passes there too (run 018 record, section 2).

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
handoff-only` (commit `6702bff`, 1,313 s at 4 threads for all four
items). The scan shift, BIST and four-state results on the final routed
netlists are in section 2 of the run 018 record.
