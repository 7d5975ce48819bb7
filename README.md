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

<img src="runs/rce_final.png" alt="Routed top level, run 014" width="480">

Both levels are signed off (run 014): `signoff run` gives
`SIGNOFF PASS rce_slice: 29 passed` and `SIGNOFF PASS rce: 29 passed`, at
commits `37684ce` and `13957d7` (the top also with the release bars,
`signoff run --release`: 30 passed), whose stage inputs are those of the
current commit (later commits change documents and the pending list only).
The run was built in steps in one build folder, not by one uninterrupted
`make signoff` (run 014 record, section 3).
The top was rebuilt from synthesis with 12 um between the staging macros,
an incremental global route after the post-route repair and named ECO fixes
(`flow/rce/eco.tcl`); the slice's stages reproduced its release database
byte for byte. Every own check passes but the port clock check
(`check-port-clock`, 30 ps), which stays in `signoff/pending`.
Release 1.0 (tag `v1.0`, run 012, commit `9e1f58e`) predates this: its top
was not signed off, and its hand-off views are not those of run 014.
**RTL freeze** was declared at commit `5b131a2`. Since then the RTL changed
for the reasons in the commits that changed it: the update FIFO (`7c9aa0c`,
`27443b4`), and the SRAM wrappers' own BIST control registers and
scan-shift enable gating (`ebad694`).

## Targets

The table compares the specification's targets with the measured figures of
run 014 at commit `13957d7` (the slice's figures are those of its database,
the same as in run 012). Slack is sign-off's, from extracted parasitics with
5% OCV. The SRAM macros have a typical-only Liberty view (10% derate), so
every figure that rests on them, and the power and IR drop, are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup in every mode at SS | met at 1.111 ns | slice +0.15 ps; top +11.4 ps, output +156.2 ps (met) | 014 |
| Hold in every mode at SS and FF | met | slice +5.1 ps; top +2.9 ps at FF, +32.3 ps at SS, shift included (met) | 014 |
| Clock pin slew, port skew | 60 ps at TT; within half the port budget | slice 49.2 ps, 18.7 ps; top 45.9 ps, 55.1 ps against 55.6 ps at SS (met) | 014 |
| Throughput | at least 500 lines per 1,000 cycles | 500 (`+test=workload`); one slice fed alone 1,000 sectors per 1,000 cycles | bench, 014 |
| SLVT share | at most 32% of cells | slice 2.09%, top 0.23%, 1.85% in all (`make check-slvt-share`) | 014 |
| Utilization | 56% at the start | slice 61.4% routed, die 88.9 x 176.9 um (15,729 um2, goal 15,800) | 014 |
| Channels between partitions | at most 10 um | 5.04 um, die 382.9 x 238.4 um (91,291 um2, goal 91,800) | 014 |
| Scan chain balance | within 5% per level | slice 1,389 in every chain; top 6,116 to 6,118 (0.03%) | 014 |
| Scan shift | every chain, no macro enabled | every chain at both levels on the final netlists (13,724 and 56,981 shift cycles) | 014 |
| Static IR drop | 3% per rail at 1.25 times peak (2.4% at peak) | slice 0.43% (share 0.6%); top 1.70% VDD, 1.66% VSS (share 1.8%); sum 2.13% at peak and 2.66% at 1.25 times (`make check-ir-sum`) | 014 |
| BIST on the final netlist | fault detected | every macro passes and the injected fault fails its macro alone, on the final netlist of each level (sign-off's gatesim, 24 of 24 each) | 014 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | slice 29 and 20; top 30 and 20 | 014 |
| Coverage | 90% of lines and branches | slice 100% and 100%; top passes | 014 |
| Size | about 112,000 placed cells | 238,095 in all: the top 31,543 and each slice 51,638; 112,000 was an estimate | 014 |
| Power | | 293.3 mW in the workload at TT (estimate) | 014 |
| Macros | 25 | 25 | |
| DRC, LVS, routing | no class beyond a stock block's | pass at both levels | 014 |

## Closed and open

Closed in run 014: the top's sign-off (setup, hold, signal slew, clock pin
slew, port skew and IR drop, each in the pending list before), with the
partition's sign-off at the same commit; flat timing of both netlists and
the IR sum of both levels. The causes and fixes are in the run 014 record:
the staging macros stood 5 um apart with their 210 pins each on one edge,
which made the top's global route detour nets; the post-route stage now
keeps the guides of untouched nets; and the ECO stage names its fixes from
sign-off's report.

Open, each in `signoff/pending`:

- The project's port clock check: NoC port registers up to +69.1 ps from the
  flat mean at SS and slices 1 and 2 about 40 ps early, against 30 ps.
  Sign-off's own port skew is met, by 0.4 ps.

Listed weaknesses: the top's hold margin at FF is 2.9 ps and its port skew
margin 0.4 ps; the ECO fixes name instances of the run 014 database, so a
top rebuilt at another thread count needs its fixes read again; the slice's
ECO fixes still run in the older order of the stage (see the run 014
record); ATPG coverage is not measured. A second draw of mutants
(`--seed 7`) leaves the slice at 27 of 30 after the tests of run 013.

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
| `signoff/` | sign-off configuration, the specification's limits, the generated bump points and the pending list |
| `designs/` | design descriptions for the sign-off tool |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and layout pictures |
| `scripts/` | the project's own checks |
| `tests/cases/` | test inputs that the project writes |

## Tools

The flow needs Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5,
Icarus Verilog, KLayout, Python 3, the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`) and the sign-off command `signoff`, which is the project's
sign-off: only its `SIGNOFF PASS` signs a level off. `make model` needs the
Debian package `rumur`.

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
    make handoff        # both levels, then the hand-off views into build/handoff/

Make a `build` link to a folder outside the checkout before the first run.
Every stage writes a checkpoint under `build/<level>/`, and a stage reruns
when the content of its inputs changes. The stages are synthesis, floorplan
(with the scan flop swap), power grid, global placement, placement, scan
stitching, clock tree, global route, detailed route with extraction,
post-route repair with fill, the ECO fixes that `flow/LEVEL/eco.tcl` names, and GDS. The slice's views (`make views`) are written from its routed database, one corner
per session. `TOP_VIEWS=views_placed` builds the top against views of the
slice after its clock tree, which have the same abstract, so that the top
can be built while the slice routes.

`make check` runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the slice flow through scan stitching, `signoff run --early` on the
stitched slice and on the synthesized top, and the floorplan and scan check
(`scripts/check_floorplan.py`) on the stitched slice and on a bad input. It
prints one line per step and closes with the count of passed and failed
steps.

## Own checks

`signoff` does not trace scan chains, simulate in four states or time the
levels flat, so the project checks these itself (`make own-checks`). Each
check has been seen to fail on its bad input (`make own-checks-bad`).

The checks are listed in the following table, with their last results.

| Check | Target | Result |
|---|---|---|
| `four-state` | Icarus, TCK idle through reset: every one-bit control output known, TAP modes and BIST selects 0 | pass, 25 signals over 72 clk_core edges (run 014) |
| `scan-shift` | Verilator, SCAN loaded through the TAP: every chain shifts as its length and parity in `scan_chains.json` say | pass at both levels, 13,724 and 56,981 shift cycles (run 014) |
| `check-flat-timing` | sta, both final netlists flat, every top mode at SS and FF | pass: setup +0.2 ps at SS, hold +0.5 ps at SS and +2.4 ps at FF, shift hold +4.5 ps at FF (run 014) |
| `check-port-clock` | clock arrival at the port registers within 30 ps of the flat mean | fail: NoC registers up to +69.1 ps at SS and +54.8 ps at FF, slice 1 and 2 L2 port registers -37.0 and -41.9 ps, slice 3 +35.1 ps at SS (run 014) |
| `check-slvt-share` | at most 32% per level and in total | pass: 1.85% in total (run 014) |
| `check-chain-balance` | eight chains per level within 5% | pass: 0.00% and 0.03% (run 014) |
| `check-utilization` | the project's routability limit of 70% | pass: slice 61.4%, top cells 17.5% of the core outside the macros (run 014) |
| `check-ir-sum` | the two levels' drops sum to 2.4% at peak, 3% at 1.25 times | pass: 1.700% + 0.425% = 2.125%, and 2.656% at 1.25 times (run 014) |
| `check-shift-exception` | the shift-mode exception matches exactly the 887 address, data and write-enable pins of the top's macros | pass on the final netlist (run 014) |
| `check-floorplan-slice`, `check-floorplan-top` | outline, macros, pins, layers and scan chains of each level (`scripts/check_floorplan.py`) | pass at both levels (run 014) |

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
In run 012 both levels were handed off from commit `9e1f58e` with
`make handoff-only`; the hand-off was not written again for run 014. The scan shift, BIST and four-state results on the
final routed netlists are recorded in `runs/012_test_results.rst`.
