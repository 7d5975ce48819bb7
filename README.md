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

<img src="runs/rce_final.png" alt="Routed top level, run 012" width="480">

Release 1.0 (tag `v1.0`) is built from commit `9e1f58e` in run 012. The
design is **not signed off**. The partition `rce_slice` gives `SIGNOFF PASS`,
also with the release bars (`signoff run --release`). The top is not signed
off. The release run's top sign-off gave `SIGNOFF FAIL`, whose one failed
item was the record of figures (`runs/signoff.csv` still held run 010's),
and with run 012's figures recorded it gives `SIGNOFF OPEN`: setup, hold,
signal slew, clock slew and port skew, and IR drop miss, each listed in
`signoff/pending` with its figure. The top of run 012 is worse than that of
run 010 (section 3 of the run 012 record), whose database is not kept.
**RTL freeze** was declared at commit `5b131a2`. Since then the RTL changed
for the reasons in the commits that changed it: the update FIFO (`7c9aa0c`,
`27443b4`), and the SRAM wrappers' own BIST control registers and
scan-shift enable gating (`ebad694`).

## Targets

The table compares the specification's targets with the measured figures of
run 012, the release run at commit `9e1f58e`. Slack is sign-off's, from
extracted parasitics with 5% OCV. The SRAM macros have a typical-only
Liberty view (10% derate), so every figure that rests on them, and the power
and IR drop, are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup in every mode at SS | met at 1.111 ns | slice +0.15 ps (met); top -2,495 ps (366 endpoints), output -145.4 ps | 012 |
| Hold in every mode at SS and FF | met | slice +5.1 ps (met); top -391.5 ps at SS, -355.4 ps at FF, shift included | 012 |
| Clock pin slew, port skew | 60 ps at TT; within half the port budget | slice 49.2 ps, 18.7 ps (met); top 172.0 ps at 51 of 4,613 pins, 100.9 ps at SS at 159 of 522 port registers | 012 |
| Throughput | at least 500 lines per 1,000 cycles | 500 (`+test=workload`); one slice fed alone 1,000 sectors per 1,000 cycles | bench, 012 |
| SLVT share | at most 32% of cells | slice 2.09%, top 0.51%, 1.88% in all (`make check-slvt-share`) | 012 |
| Utilization | 56% at the start | slice 61.4% routed, die 88.9 x 176.9 um (15,729 um2, goal 15,800) | 012 |
| Channels between partitions | at most 10 um | 5.04 um, die 382.9 x 238.4 um (91,291 um2, goal 91,800) | 012 |
| Scan chain balance | within 5% per level | slice 1,389 in every chain; top 6,116 to 6,118 (0.03%) | 012 |
| Scan shift | every chain, no macro enabled | every chain at both levels on the final netlists; 49 macro enables watched over 56,981 shift cycles, none active | 012 |
| Static IR drop | 3% per rail at 1.25 times peak (2.4% at peak) | slice 0.43% (share 0.6%, met); top 2.24% (share 1.8%); sum 2.67% at peak and 3.33% at 1.25 times (`make check-ir-sum`) | 012 |
| BIST on the final netlist | fault detected | every macro passes and the injected fault fails its macro alone, on the final netlist of each level (sign-off's gatesim, 24 of 24 each) | 012 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | slice 29 and 20; top 30 and 20 | 012 |
| Coverage | 90% of lines and branches | slice 100% and 100%; top passes | 012 |
| Size | about 112,000 placed cells | 238,786 placed in all: the top 32,234 and each slice 51,638; 112,000 was an estimate | 012 |
| Macros | 25 | 25 | |
| DRC, LVS, routing | no class beyond a stock block's | pass at both levels | 012 |

## Closed and open

Closed in run 012: the partition's sign-off, with the release bars, its
scan shift and its gate-level BIST, and at both levels DRC, LVS, routing,
the bench, coverage, mutants and BIST on the final netlist. The top's global
route no longer detours the repaired nets (run 012, section 2 of its
record).

Open, at the top, each in `signoff/pending`:

- Setup, hold and signal slew. The post-route stage of run 012 routed every
  net again after its repair, and the global router detoured the staging
  macros' read data nets to remove its overflow (wire length 434,501 um at
  global route, 575,172 um after the post-route stage). Setup fell to
  -2,495 ps. The best routed top is still that of run 010 (setup -148.6 ps,
  hold -23.7 ps), whose database is not kept.
- Clock pin slew (172.0 ps against 60 ps at 51 pins) and port skew
  (100.9 ps against 55.6 ps at 159 of 522 port registers).
- IR drop over the staging macros, 2.24% against the top's 1.8% share after
  the second of the attempts planned in run 010's record.

The own checks on the final netlists of run 012 pass for the four-state
reset, scan shift, the shift exception, chain balance, SLVT share and
utilization, and fail for flat timing (setup -2,495 ps, hold -348.6 ps at SS),
the port clock check (slice 0's registers clocked about 350 ps after the
flat mean) and the IR sum (2.67%). A second draw of mutants (`--seed 7`) leaves the slice at 24 of 30
(run 009). Tests that kill three of its survivors and a BIST fault run that
faults all four line-buffer macros of one slice follow the release (run
013).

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
| `four-state` | Icarus, TCK idle through reset: every one-bit control output known, TAP modes and BIST selects 0 | pass, 25 signals over 72 clk_core edges (run 012) |
| `scan-shift` | Verilator, SCAN loaded through the TAP: every chain shifts as its length and parity in `scan_chains.json` say | pass at both levels (run 012) |
| `check-flat-timing` | sta, both final netlists flat, every top mode at SS and FF | fail: setup -2,495 ps at SS, hold -348.6 ps at SS and -309.8 ps at FF, shift hold -287.3 ps (run 012) |
| `check-port-clock` | clock arrival at the port registers within 30 ps of the flat mean | fail: slice 0's L2 port registers +352.8 ps, the other slices' -95.3 to -167.6 ps, NoC registers -125.7 ps, TDO flop +32.8 ps at FF (run 012) |
| `check-slvt-share` | at most 32% per level and in total | pass: 1.88% in total (run 012) |
| `check-chain-balance` | eight chains per level within 5% | pass: 0.00% and 0.03% (run 012) |
| `check-utilization` | the project's routability limit of 70% | pass: slice 61.4%, top cells 17.7% of the core outside the macros (run 012) |
| `check-ir-sum` | the two levels' drops sum to 2.4% at peak, 3% at 1.25 times | fail: 2.67% and 3.33% (run 012) |
| `check-shift-exception` | the shift-mode exception matches exactly the 887 address, data and write-enable pins of the top's macros | pass on the final netlist (run 012) |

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
`make handoff-only`. The scan shift, BIST and four-state results on the
final routed netlists are recorded in `runs/012_test_results.rst`.
