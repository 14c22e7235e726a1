# Slaney-BNR

Slaney-BNR is the block-artifact reduction engine of an 8K TV SoC. It takes decoded 4:2:0 pictures of up to 7680
samples a line over a 32-bit AXI4-Stream, estimates each macroblock's MPEG-2 quantizer from the histograms of its luma
DCT coefficients, filters every 8x8 block edge with a strength chosen from that estimate and the local activity, and
returns the filtered pictures on a second AXI4-Stream. It is one flat ASAP7 block at 1.0 GHz with 16 SRAM macros,
memory BIST and 16 scan chains, configured over APB.

![Routed block, run r06: macros dark, registers coloured by unit, other cells grey](doc/layout.png)

The design is **not signed off**: run r06 passes 24 sign-off checks and leaves three open (see Status).

## Targets and results

Figures come from run r06 (`runs/r06_closure.rst`). It started as `make signoff` from a clean checkout of commit
01f8a76, resumed at the clock tree from bd05417 after a legalization failure there, and ran its last pass (ECO,
finishing, views, own checks and the sign-off command with `--record`) from commit 99f9220. Every macro has a typical-only timing
and power view, so timing, power and IR figures are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS, 30 ps uncertainty, 5% OCV | +9.3 ps (estimate) | sign-off, run r06 |
| Hold | SS, TT and FF, every mode | +5.5 ps at FF in `func` and `bist`; -23.6 ps in `shift` on 11 to 13 APB inputs (estimate) | sign-off, run r06 |
| Throughput | one MB per 96 cycles | 96 cycles | bench `workload`, run r06 |
| Latency | at most 336 cycles | 324 cycles | bench `workload`, run r06 |
| Memory BIST | at most 25,000 cycles | 5,128 cycles, passing on the final netlist | bench `bist` and `gatesim`, run r06 |
| Size | about 50,000 cells (requirements' estimate) | 71,969 cells after synthesis, 84,236 placed with taps; planned size is the frozen netlist's (`doc/plan.rst`, Size) | sign-off, run r06 |
| Outline | frozen die 418.77 x 139.59 um | 418.77 x 139.59 um (58,456 um2), 54.1% at the floorplan | floorplan check, run r06 |
| Scan | 16 chains within 10% | 16 chains of 955 and 956 flip-flops, all shift clean | scan shift simulation, run r06 |
| SLVT share | at most 32% | 1.3% (1,079 of 84,236 cells) | `flow/check_design.py`, run r06 |
| Static IR drop | at most 3% per rail | VDD 1.60%, VSS 1.74% (estimate) | sign-off, run r06 |
| Port skew | 50 ps at the port registers | 40.5 ps | sign-off, run r06 |
| Clock-pin slew | 60 ps at TT | 35.0 ps | sign-off, run r06 |
| Slew, capacitance, fanout | Liberty and SDC limits | 33 pins up to 0.347 ns against 0.32 | sign-off, run r06 |
| Power | | 138.2 mW at the workload (estimate) | sign-off, run r06 |
| DRC, LVS, routing | clean | 0 markers, LVS clean, 0 router markers | sign-off, run r06 |
| Crossings | every crossing listed with its scheme | one open: request data into `scan_out[9]` | sign-off, run r06 |
| Reset to known outputs | no control output unknown | 0 of 8 unknown | four-state simulation, run r06 |
| Coverage | 90% of lines and branches | 99.9% lines, 99.0% branches | sign-off, run r06 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 17 of 20 (85%) | sign-off, run r06 |
| CI | 20 minutes | 17.8 minutes in a fresh clone at 428e34a | `.ci/run` |

## Status

Closed in run r06, each at its cause (`runs/r06_closure.rst`): setup in the horizontal-edge filter (window selects
registered one-hot a cycle earlier), hold in `func` and `bist` (the timing ECO on extracted wires), the chain links
in `shift` (lock-up latches and the test clock multiplexer's `clk` input hung for balance), the buffer trees of
`scan_mode` and `bist_mode` with a buffer at every input, `scan_en` timed in `shift`, port skew, clock slew, IR drop
(a redesigned grid), the `rtl` check (register names that synthesis had changed), DRC, LVS and routing. The outline
is held at the frozen die, and the floorplan check fails on any other. The bench holds APB wait states to the exact
bounds of the specification and plays small pictures back to back. The hand-off views, the test guide and the
integration notes are in place.

Open, each in `signoff/pending`:

- Hold in `shift` misses by 23.6 ps on 11 to 13 APB inputs into the `pclk` registers.
- 33 pins are up to 27 ps over the 0.32 ns slew limit.
- The held request data of the register handshake reaches `scan_out[9]` at the end of chain 9, a crossing seen only
  at the test output, which the configuration does not list.
- One mutant of the first set and three of the control set survive (`tb/README.rst`).
- The hand-off models show the earliest output change too late on two outputs (`runs/abstract_r05.rst`, not yet
  repeated on r06), and the integration notes still give some figures of run r05.

## Hand-off

`make handoff` builds the views for chip integration into `build/handoff/` from the signed-off database: GDS with the
macros as instances, the LEF abstract, Liberty timing models of `func` and `shift` at SS and FF (one corner and mode
a session), the final netlist, SPEF at both corners, the SDC of each mode and the scan chain description.
`make handoff-views FLOW_RESULTS=DIR` builds them from a results folder without running the flow. The LEF and Liberty
views of run r06 are committed in `views/`, and the sign-off holds them equal to the rebuilt ones (`rebuilt`). The
integration notes (`doc/integration.rst`) and the test guide (`doc/test.rst`) go with them.

## Release

Release 1.0 is not declared: the block is not signed off. The views of run r06 are committed and pass `rebuilt`
against that run, and the BIST run and the scan shift pass on its final netlist.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command. Model tests, unit tests, the bench and its mutants through `signoff`, the workload at 12 scorers, the flow through global placement, `signoff --early` on the placed database and the floorplan check. Ends with a count of passed and failed steps. |
| `make bench` | `signoff run signoff/slaney_bnr.toml --only lock,design,bench` |
| `make unit` | Unit tests of the DCT, histogram, estimator, pixel path, registers and BIST (Verilator and Icarus) |
| `make cases` | Regenerates the bench vectors in `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `gplace`, `place`, `cts`, `shift-hold`, `route`, `eco`, `final` | The flow stages. Each stage reruns when the content of its inputs changes. `shift-hold` repairs the hold of the `pclk` registers' paths under the `shift` constraints, and `eco` repairs the routed database against its extracted wires. |
| `make handoff`, `make handoff-views` | The views for chip integration (see Hand-off) |
| `make signoff` | Rebuilds to GDS and the views, then runs the project's own checks and `signoff run` in full |

Make `build/` a link to a folder outside the checkout (for example under `/var/cache`) before you run the flow. The
flow needs about 10 GB there, and detailed routing about 32 GB of memory at eight threads.

### Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout, `jq` and Python 3
with `pytest`. `.ci/run` installs `pytest` and `jq` and runs `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `slaney_bnr` |
| `tb/` | Top-level testbench and the behavioural models of the three macros |
| `model/` | Reference model (exact integer arithmetic) and the generator of the bench vectors |
| `tests/cases/` | Bench vectors written by `model/gen_cases.py` |
| `tests/unit/`, `tests/scan/`, `tests/xcheck/`, `tests/scorers/` | Unit tests, the scan shift simulation, the four-state reset simulation, the scorer-count workload |
| `constraints/` | One SDC per mode (`func`, `bist`, `shift`) and the flow's |
| `flow/` | Flow settings and scripts: floorplan, pins, power grid and IR estimate, placement, scan, clock tree, ECO, checks |
| `scripts/` | CI and sign-off drivers, the pin table and abstract comparison scripts |
| `signoff/` | Sign-off configuration, the locked limits and the list of open items |
| `views/` | LEF and Liberty views of the routed block, written by `make handoff` |
| `doc/` | Plan and interface specification, design review, integration notes, test guide |
| `runs/` | Table of flow runs, a record of each run that decided something, and `signoff.csv` |
