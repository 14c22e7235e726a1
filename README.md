# Slaney-BNR

Slaney-BNR is the block-artifact reduction engine of an 8K TV SoC. It takes decoded 4:2:0 pictures of up to 7680
samples a line over a 32-bit AXI4-Stream, estimates each macroblock's MPEG-2 quantizer from the histograms of its luma
DCT coefficients, filters every 8x8 block edge with a strength chosen from that estimate and the local activity, and
returns the filtered pictures on a second AXI4-Stream. It is one flat ASAP7 block at 1.0 GHz with 16 SRAM macros,
memory BIST and 16 scan chains, configured over APB.

![Placed block](doc/layout.png)

The design is **not signed off**. The status below says what is closed and what is open.

## Targets and results

Figures come from the bench through `signoff` (commit named in the table), and from the flow runs recorded in
`runs/`. Timing before routing uses estimated parasitics, and every macro has a typical-only timing view, so the
timing figures are estimates until a routed run is extracted.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup WNS -11.5 ps after global placement (estimate) | run r02 |
| Throughput | one MB per 96 cycles | 96 cycles | bench `workload`, commit d1a9cb4 |
| Latency | at most 336 cycles | 323 cycles | bench `workload`, commit d1a9cb4 |
| Memory BIST | at most 25,000 cycles | 5,128 cycles | bench `bist`, commit d1a9cb4 |
| Size | about 50,000 cells | 74,264 cells after synthesis | run r02 |
| Utilization | 54% at the floorplan | 54.08% | floorplan check, run r03 |
| Outline | 3:1, long axis east-west | 412.29 x 137.43 um core, 3.000:1 | floorplan check, run r03 |
| Scan | 16 chains within 10% | 16 chains of 938 and 939 flip-flops | floorplan check, run r03 |
| SLVT share | at most 32% | 0% after synthesis | `flow/check_design.py`, run r03 |
| Static IR drop | at most 3% per rail | not yet measured | |
| Signals M1 to M7, power M8 and M9 | | M7 routing limit, supply pins on M9 | floorplan check, run r03 |
| Coverage | 90% of lines and branches | 99.8% lines, 98.9% branches | `signoff --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 | `signoff --only mutants` |

## Status

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the design review (`doc/design_review.rst`),
the reference model and its vectors, the RTL of every unit at full size, the self-checking bench (12 runs, all
passing), the constraints of the three modes, the flow through global placement with scan stitched, and CI.
`signoff run --only lock,design,bench,coverage,mutants` passes, and `signoff --early` on the placed database
passes its constraint and tap checks.

Open:

- The block is 74,264 cells after synthesis against the planned 50,000 (`doc/plan.rst`, section Size).
- The first passes to GDS and the full sign-off run are in progress; `signoff/pending` lists every miss that is
  known, with its figure.
- Four mutants survive; each changes no output that the specification defines (`tb/README.rst` lists them).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command. Model tests, unit tests, the bench and its mutants through `signoff`, the flow through global placement, `signoff --early` on the placed database and the floorplan check. Ends with a count of passed and failed steps. |
| `make bench` | `signoff run signoff/slaney_bnr.toml --only lock,design,bench` |
| `make unit` | Unit tests of the DCT, histogram, estimator, pixel path, registers and BIST (Verilator and Icarus) |
| `make cases` | Regenerates the bench vectors in `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make gplace`, `make place`, `make cts`, `make route`, `make final` | The flow stages. Each stage reruns when the content of its inputs changes. |

Make `build/` a link to a folder outside the checkout (for example under `/var/cache`) before you run the flow. The
flow needs about 10 GB there.

### Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout, `jq` and Python 3
with `pytest`. `.ci/run` installs `pytest` and runs `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `slaney_bnr` |
| `tb/` | Top-level testbench and the behavioural models of the three macros |
| `model/` | Reference model (exact integer arithmetic) and the generator of the bench vectors |
| `tests/cases/` | Bench vectors written by `model/gen_cases.py` |
| `tests/unit/` | Unit tests |
| `constraints/` | One SDC per mode: `func`, `bist`, `shift` |
| `flow/` | Flow settings and Tcl scripts: floorplan, pins, power grid, placement, clock tree, scan |
| `signoff/` | Sign-off configuration, the locked limits and the list of open items |
| `doc/` | Specification (`plan.rst`, `interface.rst`), design review, integration notes |
| `runs/` | Table of flow runs and a record of each run that decided something |
