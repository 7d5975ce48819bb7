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

<img src="runs/rce_final.png" alt="Routed top level, run 010" width="480">

The design is **not signed off**. The partition `rce_slice` gives `SIGNOFF
PASS` (run 010, built at commit `c25fd05`). The top gives `SIGNOFF OPEN`
(run 010, commit `7cb009e`): setup, hold, clock slew and skew, signal slew and
IR drop miss, each listed in `signoff/pending` with its figure. No release has been
made. **RTL freeze** was declared at commit `5b131a2`. Since then the RTL
changed for the reasons in the commits that changed it: the update FIFO
(`7c9aa0c`, `27443b4`), and the SRAM wrappers' own BIST control registers
and scan-shift enable gating (`ebad694`).

## Targets

The table compares the specification's targets with the measured figures of
run 010. Slack is sign-off's, from extracted parasitics with 5% OCV. The SRAM
macros have a typical-only Liberty view (10% derate), so every figure that
rests on them, and the power and IR drop, are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup in every mode at SS | met at 1.111 ns | slice +0.15 ps (met); top -148.6 ps (136 endpoints), output -106.6 ps, tap mode -200.9 ps | 010 |
| Hold in every mode at SS and FF | met | slice +5.1 ps (met); top -23.7 ps at FF, shift included | 010 |
| Throughput | at least 500 lines per 1,000 cycles | 500 (`+test=workload`); one slice fed alone 1,000 sectors per 1,000 cycles | bench, run 010 |
| SLVT share | at most 32% of cells | slice 2.1% (flow count) | 010 |
| Utilization | 56% at the start | outline fixed at RTL freeze, die 88.9 x 176.9 um (15,729 um2, goal 15,800) | 010 |
| Channels between partitions | at most 10 um | 5.04 um, die 382.9 x 238.4 um (91,290 um2, goal 91,800) | 010 |
| Scan chain balance | within 5% per level | slice 1,389 in every chain; top 6,116 to 6,118 (0.03%) | `make scan-shift`, run 010 scan netlists |
| Scan shift | every chain, no macro enabled | every chain at both levels; 49 macro enables watched over 56,981 shift cycles, none active | run 010 scan netlists |
| Static IR drop | 3% per rail at 1.25 times peak (2.4% at peak) | slice 0.43% (share 0.6%, met); top 2.15% (share 1.8%); sum about 2.6% | 010 |
| BIST on the final netlist | fault detected | every macro passes and the injected fault fails its macro alone, on the final netlist of each level (sign-off's gatesim, 24 of 24 each) | 010 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | top 30 and 20, slice 29 and 20 | 009 |
| Coverage | 90% of lines and branches | slice 100% and 100%; top passes | 010 |
| Size | about 112,000 placed cells | estimate only; partition 42,241 cells at synthesis | 010 |
| Macros | 25 | 25 | |
| DRC, LVS, routing | no class beyond a stock block's | pass at both levels | 010 |

## Closed and open

Closed at both levels in run 010: the BIST select path (each wrapper now
registers its own BIST controls), the shift-mode hold into the macros (their
enables are held off while `scan_en` is high), the SRAM clock target fault of
the clock tree stage, DRC, LVS, routing, bench, gate-level BIST and the
partition's sign-off. Open, at the top: setup and hold after the post-route
stage, clock pin slew and port skew, signal slew on long repair wires and the
IR drop over the staging row (2.15% against 1.8%, first of the attempts
planned in run 010's record). The own checks (flat timing, port clock, IR
sum, four-state) were not run on the run 010 netlists. A second draw of
mutants (`--seed 7`) leaves the slice at 24 of 30 and the top at 29 of 30;
one slice survivor (the fail flag of line buffer macro 2) is a real gap of
the bench, since the one fault run injects into another macro (run 009).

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
| `four-state` | Icarus, TCK idle through reset: every one-bit control output known, TAP modes and BIST selects 0 | pass (top of run 005 with slices of run 006) |
| `scan-shift` | Verilator, SCAN loaded through the TAP: every chain shifts as its length and parity in `scan_chains.json` say | pass at both levels |
| `check-flat-timing` | sta, both final netlists flat, every top mode at SS and FF | fail: setup -199.8 ps, hold -455.9 ps in shift |
| `check-port-clock` | clock arrival at the port registers within 30 ps of the flat mean | fail: NoC registers 82.1 ps early |
| `check-slvt-share` | at most 32% per level and in total | pass: 1.73% in total |
| `check-chain-balance` | eight chains per level within 5% | pass |
| `check-utilization` | the project's routability limit of 70% | pass: slice 65.8% |
| `check-ir-sum` | the two levels' drops sum to 2.4% at peak, 3% at 1.25 times | fail: 8.45% (run 006; not rerun) |
| `check-shift-exception` | the shift-mode exception matches exactly the 887 address, data and write-enable pins of the top's macros | pass on the run 010 scan netlist |

BIST on the final netlist is not an own check: the sign-off command runs
every bench run, `+test=bist` and `+test=bist_fault` among them, on the final
netlist of each level.

## Hand-off

`make handoff` builds both levels and writes, into `build/handoff/LEVEL/`,
the GDS, database, LEF, Liberty at SS, TT and FF with clock arrival files,
netlists with and without physical-only cells, the SPEF, one resolved SDC per
sign-off mode and a manifest with sizes, SHA-256 checksums and the commit.
`make handoff-only` does the same from the final databases as they stand.
The partition's views in the hand-off are the ones the top was built with.
