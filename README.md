# Slaney-BNR

Slaney-BNR is the block-artifact reduction engine of an 8K TV SoC. It takes decoded 4:2:0 pictures of up to 7680
samples a line over a 32-bit AXI4-Stream, estimates each macroblock's MPEG-2 quantizer from the histograms of its luma
DCT coefficients, filters every 8x8 block edge with a strength chosen from that estimate and the local activity, and
returns the filtered pictures on a second AXI4-Stream. It is one flat ASAP7 block at 1.0 GHz with 16 SRAM macros,
memory BIST and 16 scan chains, configured over APB.

![Routed block, run r08: macros dark, registers coloured by unit, other cells grey](doc/layout.png)

The design is **not signed off**. Run r08 closed slew but missed hold in `shift` by 38.0 ps at SS on APB inputs.
Run r09 closed that hold (+11.3 ps at SS, +5.7 ps at FF) but left 7 pins up to 0.3241 ns of slew at FF against 0.32
(`runs/r09_shift_reference.rst`). Both gave `SIGNOFF FAIL` with 26 checks passed (see Status).

## Targets and results

Figures come from run r08 (`runs/r08_slew_shift.rst`), which ran as `make signoff` from a clean checkout of commit
1992c97. The flow has changed since only in the shift-hold stage (see Status). Every macro has a typical-only timing
and power view, so timing, power and IR figures are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS, 30 ps uncertainty, 5% OCV | +8.2 ps (estimate) | sign-off, run r08 |
| Hold | SS, TT and FF, every mode | +5.8 ps at FF in `func` and `bist`; -38.0 ps at SS and -34.1 ps at FF in `shift`, on 4 and 26 APB inputs (estimate) | sign-off, run r08 |
| Throughput | one MB per 96 cycles | 96 cycles | bench `workload`, run r08 |
| Latency | at most 336 cycles | 324 cycles | bench `workload`, run r08 |
| Memory BIST | at most 25,000 cycles | 5,128 cycles, passing on the final netlist | bench `bist` and `gatesim`, run r08 |
| Size | about 50,000 cells (requirements' estimate) | 71,969 cells after synthesis, 86,097 placed with taps; planned size is the frozen netlist's (`doc/plan.rst`, Size) | sign-off, run r08 |
| Outline | frozen die 418.77 x 139.59 um | 418.77 x 139.59 um (58,456 um2), 57.4% utilization | sign-off, run r08 |
| Scan | 16 chains within 10% | 16 chains of 955 and 956 flip-flops, all shift clean | scan shift simulation, run r08 |
| SLVT share | at most 32% | 1.2% (1,059 of 86,097 cells) | `flow/check_design.py`, run r08 |
| Static IR drop | at most 3% per rail | VDD 1.60%, VSS 1.74% (estimate) | sign-off, run r08 |
| Port skew | 50 ps at the port registers | 40.2 ps at SS | sign-off, run r08 |
| Clock-pin slew | 60 ps at TT | 40.5 ps | sign-off, run r08 |
| Slew, capacitance, fanout | Liberty and SDC limits | none over at SS, TT or FF | sign-off, run r08 |
| Power | | 138.2 mW at the workload (estimate) | sign-off, run r08 |
| DRC, LVS, routing | clean | 0 markers, LVS clean, 0 router markers | sign-off, run r08 |
| Crossings | every crossing listed with its scheme | all 3,453 listed | sign-off, run r08 |
| Reset to known outputs | no control output unknown | 0 of 8 unknown | four-state simulation, run r08 |
| Coverage | 90% of lines and branches | 99.9% lines, 99.0% branches | sign-off, run r08 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 (100%), 17 of 20 (85%) | sign-off, run r08 |
| CI | 20 minutes | 12.7 minutes (762 s) in a fresh clone at 8383cda with an empty HOME and FLOW_HOME unset, beside a flow run's synthesis and placement | `.ci/run` |

## Status

Closed in run r08 (`runs/r08_slew_shift.rst`): slew, by a limit of 32 loads a net in the flow's constraints, which
splits long nets before the clock tree, and by SLVT drivers for the last nets over the limit in the timing ECO (73
pins over 0.32 ns in r07, none in r08). Held in r08 from runs r06 and r07: setup, hold in `func` and `bist`, the
chain links in `shift`, the buffer trees of `scan_mode` and `bist_mode`, `scan_en` timed in `shift`, port skew,
clock slew, IR drop, crossings, the `rtl` check, DRC, LVS and routing. The outline is held at the frozen die. The
general survivor of the mutants, `u_dct_col.read_enable[3]` held at 1, is caught by a check in the DCT bank model
that no word is read twice without a write in between (`tb/README.rst`).

Open, and no longer in `signoff/pending`, since the flow now carries a fix that no finished run has judged yet:

- Slew: 7 pins up to 0.3241 ns against 0.32 at FF in run r09, all loads of one net whose long M3 wire the
  global-route estimate had put at 269 ps, inside the repair's 15% margin. The repair after global route now works
  35% inside the limit (`doc/plan.rst`, Electrical repair). Run r08 had none over.

Closed in run r09: hold in `shift`, missed in r08 by 38.0 ps at SS on APB inputs into the `pclk` registers. The
inputs count from the `clk` register nearest the mean clock arrival, and the flow's two-corner sessions chose
another register than sign-off. The shift-hold stage now loads the fast corner alone and repairs to 30 ps. A repair
on the routed database with 65 delay cells routed again had stopped three times with DRT-1231 on r08's database.

Not in the sign-off, and open:

- Three mutants of the control set survive, each argued equivalent in `tb/README.rst`.
- The hand-off models give each output one clock-to-output arc, from its latest path, so they show the earliest
  change of `s_axis_tready` 55 ps and of `m_axis_tvalid` 50 ps too late at SS (`runs/abstract_r07.rst`). Time the
  hold of the registers that capture the block's outputs flat.
- The integration notes (`doc/integration.rst`), the test guide (`doc/test.rst`) and the abstract comparison give
  the figures of run r07.

## Hand-off

`make handoff` builds the views for chip integration into `build/handoff/` from the signed-off database: GDS with the
macros as instances, the LEF abstract, Liberty timing models of `func` and `shift` at SS and FF (one corner and mode
a session), the final netlist, SPEF at both corners, the SDC of each mode and the scan chain description.
`make handoff-views FLOW_RESULTS=DIR` builds them from a results folder without running the flow. The LEF and Liberty
views of run r08 are committed in `views/`, and the sign-off holds them equal to the rebuilt ones (`rebuilt`). The
integration notes (`doc/integration.rst`) and the test guide (`doc/test.rst`) go with them.

## Release

Release 1.0 is not declared: the block is not signed off (slew at FF in run r09). The views of run r08 are committed
in `views/`. Run r08's sign-off still found run r07's views there, so `rebuilt` was run again alone (`signoff run
--only rebuilt`) with r08's views against r08's own `build/handoff/`, and passed. The BIST run and the scan shift
pass on r08's final netlist.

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
