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

![Placed top level](runs/rce_place.png)

The design is **not signed off**. The trial netlist is placed at both levels;
clock trees, routing, GDS and the sign-off of every check are still to come.
RTL freeze has not been declared. The figures below come from the commit that
last changed this table, with the run named in each row.

## Targets

The table compares the specification's targets with the latest measured
figures. Placed slack is at the SS corner with 5% OCV and 33 ps uncertainty,
ideal clocks and placement parasitics, so it is an estimate until routing.
The SRAM macros have a typical-only Liberty view (10% derate), so figures
that rest on them are estimates too.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.111 ns | slice WNS -4.9 ps (TNS -34.7 ps), top WNS +116.3 ps (placed, func mode, SS) | run 004 |
| Setup and hold in every mode, SS and FF, 5% OCV | met | not measured: hold and the test modes are not timed before the clock tree | |
| Throughput | at least 500 lines per 1,000 cycles | 500 (`+test=workload`) | bench, RTL |
| SLVT share | at most 32% of cells | slice 0.27%, top 0.04% (placed) | run 004 |
| Utilization | 56% | slice 56.3% (placed) | run 004 |
| Channels between partitions | at most 10 um | 5.04 um | run 004 |
| Scan chain balance | within 5% per level | not measured: chains not stitched | |
| Static IR drop | at most 3% per rail at 1.25 times peak power | not measured | |
| BIST on the final netlist | fault detected | RTL only: every macro passes, and the injected fault fails its macro alone (`+test=bist`, `+test=bist_fault`) | bench, RTL |
| Size | about 112,000 placed cells | 185,339 synthesized (4 x 41,958 + 17,507), 218,453 placed (4 x 46,665 + 31,793) | run 004 |
| Macros | 25 | 25 | |
| Mutants caught | 26 of 30, and 14 of 20 in control logic, per level | top 26 and 19, slice 27 and 18 | `signoff run --only bench,mutants` |

The slice is about 75% larger than the plan's estimate of 24,000 cells, so the
floorplan was sized from the first synthesis (run 001 gives the cell count
and the reason the lane count stays at 8).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the two SRAM macros, with fault injection |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and the arithmetic vector generator |
| `formal/` | Murphi models of the slice's message protocol and issue pipeline |
| `constraints/` | SDC per level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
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
    make top-place      # both levels through placement, with the slice views
    make images         # placed layout pictures into runs/
    make model          # protocol models (outside continuous integration)

Make a `build` link to a folder outside the checkout before the first run.
Every stage writes a checkpoint under `build/<level>/`, and a stage reruns
when the content of its inputs changes.

`make check` runs `signoff run --only lock,design,bench,mutants` at both
levels, the slice flow through placement, `signoff run --early` on the placed
slice and on the synthesized top, and the floorplan and scan check
(`scripts/check_floorplan.py`) on the placed slice and on a bad input. It
prints one line per step and closes with the count of passed and failed
steps.

## Open items

Every miss that sign-off or the project's own checks report stands in
`signoff/pending` with its figure. The main open work is scan stitching with
lockup latches, the clock trees, routing, GDS, the full sign-off at both
levels, the IR analysis and BIST on the routed netlist. The one-slice feed
through the top is limited to 0.8 sectors per cycle by the eight link credits
and a credit loop of about ten cycles (`+test=one_slice`), so the slice's own
rate of one sector per cycle is not shown at the top. The lane count stays
at 8, although four lanes would come nearer the plan's 24,000 cells per
slice, because the two-pass ALU schedule that four lanes need is not
implemented (run 001).
