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

![Routed top level](runs/rce_final.png)

The design is **not signed off**. The partition `rce_slice` gives `SIGNOFF
PASS` (run 008, built at commit `78cce07`). The top has not been signed off
since run 005, and the misses of both levels are listed in `signoff/pending`.
**RTL freeze** was declared at commit `5b131a2`. Since then the update
FIFO changed once (commit `7c9aa0c`, one-hot select in `27443b4`) for the
reason its commit gives: the worst sign-off path of run 006 and the
one-slice rate. An RTL change needs such a reason, written in its commit.
The figures below come from the commit that last changed this table, with
the run named in each row. The slice of run 008 was built at commit
`78cce07`; the clock tree stage changed after it for the top's macro clocks
(run 008, section 3.1), and the slice has not been rebuilt with that change.

## Targets

The table compares the specification's targets with the latest measured
figures. Slack is sign-off's, from extracted parasitics with 5% OCV. The SRAM
macros have a typical-only Liberty view (10% derate), so every figure that
rests on them, and the power and IR drop, are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup in every mode at SS | met at 1.111 ns | slice +5.7 ps (met), top -83.4 ps (run 005; -158.3 ps at global route in run 008); flat -199.8 ps | runs 008 (slice), 005 (top), flat check on 005/006 |
| Hold in every mode at SS and FF | met | slice +4.2 ps (met), top -455.9 ps in shift | runs 008, 005 |
| Throughput | at least 500 lines per 1,000 cycles | 500 (`+test=workload`); one slice fed alone 1,000 sectors per 1,000 cycles | bench, RTL; slice netlist of run 007 |
| SLVT share | at most 32% of cells | slice 1.94%, top 0.26%, total 1.73% | `make check-slvt-share`, runs 006 and 005 |
| Utilization | 56% at the start | slice 60.6% before post-route repair | run 008 |
| Channels between partitions | at most 10 um | 5.04 um | `make check-floorplan-top` |
| Scan chain balance | within 5% per level | slice 1,271 to 1,272 (0.08%), top 5,627 to 5,633 (0.11%) | `make check-chain-balance` |
| Scan shift on the final netlist | every chain | all 8 chains at each level pass | `make scan-shift`, run 006 slice |
| Static IR drop | 3% per rail at 1.25 times peak power (2.4% at peak) | slice 0.52% (met its 0.6% share), top 7.55%, sum about 8.1% (estimate) | runs 008, 005 |
| BIST on the final netlist | fault detected | slice netlist: every macro passes, and the injected fault fails its macro alone (`+test=bist`, `+test=bist_fault` in sign-off's gate-level runs, 24 of 24). Top netlist of run 005: the same, 24 of 24 | slice of run 008 (sign-off's gatesim, 24 of 24), top of run 005 |
| Reset with TCK idle (E1) | no control output unknown | all known, TAP in Test-Logic-Reset, test mode and BIST selects 0 | `make four-state` |
| Size | about 112,000 placed cells | 234,173 placed (4 x 50,239 + 33,217) | runs 007, 005 |
| Macros | 25 | 25 | |
| Coverage | 90% of lines and branches | top 99.8% and 99.8%, slice 100% and 100% | `signoff run --only coverage` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic, per level | top 26 and 19, slice 27 and 18 | `signoff run --only bench,mutants` |
| DRC, LVS | no class beyond a stock block's | pass at both levels | runs 008, 005 |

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

Make a `build` link to a folder outside the checkout before the first run.
Every stage writes a checkpoint under `build/<level>/`, and a stage reruns
when the content of its inputs changes. The stages are synthesis, floorplan
(with the scan flop swap), power grid, global placement, placement, scan
stitching, clock tree, global route, detailed route with extraction,
post-route repair with fill, and GDS. The slice's views (`make views`) are written from its routed database, one corner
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
| `check-ir-sum` | the two levels' drops sum to 2.4% at peak, 3% at 1.25 times | fail: 8.45% |

BIST on the final netlist is not an own check: the sign-off command runs
every bench run, `+test=bist` and `+test=bist_fault` among them, on the final
netlist of each level.

## Open items

Every miss that sign-off or the project's own checks report stands in
`signoff/pending` with its figure. The main ones follow.

- The slice of run 008 gives `SIGNOFF PASS`: setup +5.7 ps, hold +4.2 ps,
  IR drop 0.52%, clock slew 54.6 ps, port skew 27.5 ps.
- The top of run 008 reached global routing with no overflow (flow setup
  -158.3 ps, hold -32.8 ps). The macro clocks are now judged at the fast
  corner, which took the hold buffers from about 5,000 to 3,045. The worst
  path is the BIST mode select into the queue macro's 256 write data muxes,
  which needs an RTL change or a proven multicycle path. The top's sign-off
  figures still come from run 005.
- Top IR drop is 7.55% against its 1.8% share (run 005). The flow's own drop
  analysis found no grid that the DRC deck allows under 1.8% with bumps at
  50 um; the best reached an estimated 2.40% (run 007), and that grid is now
  in the flow (run 008) but not yet signed off.
- The own checks (flat timing, port clock arrival, IR sum) were not rerun in
  runs 007 and 008 and keep their figures from runs 005 and 006.
- The lane count stays at 8, although four lanes would come nearer the
  plan's 24,000 cells per slice, because the two-pass ALU schedule that four
  lanes need is not implemented (run 001). That schedule is an architecture
  change and needs its own design review.
