# Slaney-BNR

Slaney-BNR is the block-artifact reduction engine of an 8K TV SoC. It takes decoded 4:2:0 pictures of up to 7680
samples a line over a 32-bit AXI4-Stream, estimates each macroblock's MPEG-2 quantizer from the histograms of its luma
DCT coefficients, filters every 8x8 block edge with a strength chosen from that estimate and the local activity, and
returns the filtered pictures on a second AXI4-Stream. It is one flat ASAP7 block at 1.0 GHz with 16 SRAM macros,
memory BIST and 16 scan chains, configured over APB.

![Routed block of release 1.1, run r19, which is release 1.0's layout (runs r10, r11 and r17) with functional ECO 2's 383 cells added and 37 removed: macros dark, registers coloured by unit, other cells grey](doc/layout.png)

The design is **not signed off**, because it misses the requirements' size of about 50,000 cells (see Status). Apart
from size, every check passed. Run r11, `make signoff` from a clean checkout of commit e1db34b, gave `SIGNOFF PASS` with
every own check of that commit passing, and `signoff run --release` passed on the same build (`runs/r11_release.rst`).
This is release 1.0 (see Release). Release 1.0 has three functional faults, found after its sign-off (see Status).
Release 1.1 mends them by functional ECO 2 on release 1.0's database, which also drives the two stream handshakes from
port registers beside their pins (see Release 1.1). Run r19 signed off its layout with its own configuration,
`SIGNOFF PASS` with every own check passing but the listed size miss (`runs/r19_eco2_taps.rst`). Its release run, one
`make signoff` from a clean checkout, has not run yet, so release 1.1 is not declared.

## Targets and results

Figures come from run r11 (`runs/r11_release.rst`), `make signoff` from a clean checkout of commit e1db34b with an
empty `build/`. Its final netlist, DEF, ECO swaps and views are equal to those of run r10 (`runs/r10_route_slew.rst`).
Every macro has a typical-only timing and power view, so timing, power and IR figures are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS, 30 ps uncertainty, 5% OCV | +6.1 ps (estimate) | sign-off, run r11 |
| Hold | SS, TT and FF, every mode | +5.1 ps at FF in every mode, +14.9 ps at SS (estimate) | sign-off, run r11 |
| Throughput | one MB per 96 cycles | 96 cycles | bench `workload`, run r11 |
| Latency | at most 336 cycles | 324 cycles on the workload; **missed** for pictures of 2 x 1 MBs back to back, 348 cycles (RF-1 to RF-3 under Status) | bench `workload`, run r11; bench test `latency` on release 1.0's RTL (`runs/r18_eco2.rst`) |
| Memory BIST | at most 25,000 cycles | 5,128 cycles, passing on the final netlist | bench `bist` and `gatesim`, run r11 |
| Size | about 50,000 cells, within 10% | **missed**: 71,969 cells after synthesis (43.9% over), 86,705 placed with taps | sign-off, run r11 |
| Outline | frozen die 418.77 x 139.59 um | 418.77 x 139.59 um (58,456 um2), 57.5% utilization | sign-off, run r11 |
| Scan | 16 chains within 10% | 16 chains of 955 and 956 flip-flops, all shift clean | scan shift simulation, run r11 |
| SLVT share | at most 32% | 1.2% (1,023 of 86,705 cells) | `flow/check_design.py`, run r11 |
| Static IR drop | at most 3% per rail | VDD 1.60%, VSS 1.74% (estimate) | sign-off, run r11 |
| Port skew | 50 ps at the port registers | 39.8 ps at SS | sign-off, run r11 |
| Clock-pin slew | 60 ps at TT | 39.6 ps | sign-off, run r11 |
| Slew, capacitance, fanout | Liberty and SDC limits | none over at SS, TT or FF; worst slew 0.299 ns at SS | sign-off, run r11 |
| Power | | 138.2 mW at the workload (estimate) | sign-off, run r11 |
| DRC, LVS, routing | clean | 0 markers, LVS clean, 0 router markers | sign-off, run r11 |
| Crossings | every crossing listed with its scheme | all 3,453 listed | sign-off, run r11 |
| Reset to known outputs | no control output unknown | 0 of 8 unknown | four-state simulation, run r11 |
| Coverage | 90% of lines and branches | 99.9% lines, 99.0% branches | sign-off, run r11 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 (100%), 17 of 20 (85%) | sign-off, run r11 |
| CI | 20 minutes | 11 minutes (10 of 10 steps) in a fresh clone at e197416 with an empty HOME and FLOW_HOME unset | `.ci/run` |

## Status

Open, and listed in `signoff/pending` under `size-cells`: size. The requirements give the block as about 50,000
cells, and the synthesized netlist of release 1.0 has 71,969 (release 1.1 72,035), 43.9% over. `make signoff` holds
the count to 50,000 within 10% (`flow/check_size.py`) and reports this miss as `OPEN size-cells`. The excess lies in
the filters' staging lines and window registers, the DCT and normalization arithmetic, the line-buffer wrappers'
input registers and the inverters on the outputs of the QN-only scan flip-flops, and no scorer count within 8 to 12
closes the gap (`doc/plan.rst`, Size).

Run r11 passed every check of the sign-off and every own check that commit e1db34b holds (floorplan, SLVT share, scan
shift through all 16 chains, four-state reset, clock report). Run r17 rebuilt release 1.0 on a new machine with equal
views, and release 1.0's sign-off script gave `SIGNOFF PASS` on it, with the recorded figures held and every own check
passing but the listed size miss (`runs/r17_rebuild.rst`).

Closed in run r10 (`runs/r10_route_slew.rst`): slew. Run r09 left 7 pins up to 0.3241 ns at FF, all loads of one net
whose long M3 wire the global-route estimate had put at 269 ps, inside the repair's 15% margin. The repair after
global route now works 35% inside the limit, and the worst slew is 0.299 ns at SS and 0.275 ns at FF. Closed in
earlier runs and held since: setup, hold in every mode (hold in `shift` closed in run r09 by repairing it at the
fast corner alone, `runs/r09_shift_reference.rst`), the buffer trees of `scan_mode` and `bist_mode`, `scan_en` timed
in `shift`, port skew, clock slew, IR drop, crossings, the `rtl` check, DRC, LVS and routing. The outline is held at
the frozen die.

The delay from `rst_n` falling to `s_axis_tready` and `m_axis_tvalid` falling passes clear-to-output arcs, which the
command's timing leaves out. `make signoff` now times it with those arcs enabled (`scripts/reset_assert.tcl`, checks
`reset-assert-slow` and `reset-assert-fast`) against the 1 ns bound of `constraints/func.sdc` less the output delays,
which leaves 600 ps and 550 ps. Run r11's own `make signoff` did not have this check. Run r16 ran the sign-off script
of commit 68968a0 (`scripts/signoff.sh`, without `--record`) on run r11's database: `SIGNOFF PASS` with the recorded
figures held, and all 8 own checks passed, the reset assertion at 396.1 ps and 292.8 ps at SS and 204.9 ps and
158.4 ps at FF.

Open in release 1.0, and mended in release 1.1 (`doc/design_review.rst`, Faults found after functional ECO 1):

- RF-1: after an output stall, a source pause inside an MB's chroma can make the filters read that MB's delay-buffer
  slot before it is written, so chroma of the MB and of the edge to its left comes out wrong. The bench test
  `stall_random` fails on release 1.0's RTL for 28 of 30 seeds.
- RF-2: pictures of 2 x 1 MBs back to back miss the latency limit (348 cycles, 344 at 12 scorers).
- RF-3: `bist_mode` reaches the input's ready register through logic with no synchronizer. Release 1.0 has one such
  register, so a change of the pin at an edge cannot make the port and the acceptance disagree, but the register can
  go metastable.

Not in the sign-off, and open:

- Three mutants of the control set survive, each argued equivalent in `tb/README.rst`.
- Release 1.0's hand-off models give each output one clock-to-output arc, from its latest path, so they show the
  earliest change of `s_axis_tready` 121 ps and of `m_axis_tvalid` 62 ps too late at SS (`runs/abstract_r10.rst`).
  Both outputs take their latest path from the core reset synchronizer. Release 1.1 mends this (see Release 1.1).

## Release 1.1

Release 1.1 is functional ECO 2 on release 1.0's routed database (`doc/plan.rst`, Functional ECO 2). It changes the
RTL in four places:

- Port registers. In release 1.0 `s_axis_tready` and `m_axis_tvalid` come from a gate of their handshake register and
  the core reset synchronizer, which sits 145 um from the first pin, so a top timed with the models reads the hold of
  its capturing registers up to 121 ps better than the silicon gives. Release 1.1 drives each output from a port
  register of its own beside its pin, loaded with the handshake register's next state and cleared asynchronously by
  the synchronized core reset, taken from an inverter of its own at the synchronizer. `tests/port_registers/run.sh`
  proves by k-induction that each output equals its gated handshake register in every cycle.
- RF-1. The delay buffer counts an MB as ready until its last line job is taken, not until its slot is freed.
- RF-2. The next picture waits until at most 168 output beats of the one before remain (was 192, with pictures of one
  and two MBs exempt). The interface gives the new rule.
- RF-3. `bist_mode` passes a two-flop synchronizer on `clk`, whose one output holds the input and allows BIST starts.
  The interface now lists the pin as asynchronous, with `s_axis_tready` falling at the third `clk` edge after it rises
  and starts taken from the fourth.

The change is the patch `eco/eco2.patch`, which make applies to copies of the frozen RTL and testbench, and `make eco2`
copies the cones of the new and changed registers into release 1.0's `6_final.odb` (`flow/eco2_cones.py`,
`flow/eco2.tcl`). The patch also adds the bench tests `stall_pause`, `stall_random`, `latency` and `bist_entry`
(`eco/README.rst`), which fail on release 1.0's RTL where they test a fault (RF-1, RF-2), and pass on release 1.1's.
Release 1.0's RTL and scripts are unchanged, so `make` still builds release 1.0, and `make signoff` builds release
1.0, then the ECO, and signs off both (`signoff/slaney_bnr.toml` and `signoff/slaney_bnr_eco2.toml`). Release 1.1's
views are in `views/eco2/`. Functional ECO 1, the port registers alone (runs r12 to r15), is no longer built: its
stage, patch and configuration (`flow/eco1.tcl`, `flow/eco1_cones.py`, `eco/eco1.patch`,
`signoff/slaney_bnr_eco1.toml`) stay in the tree and run at commit a09cc96.

| Target of release 1.1 | Specification | Run r19 (ECO stages of e197416 on run r17's database) | Source |
|---|---|---|---|
| Function | the interface's filtered picture, the latency limit, no beat lost or doubled at a change of `bist_mode` | all 16 bench items pass, with `stall_pause`, `stall_random`, `latency` (worst 322 cycles, 2 x 1 pictures back to back) and `bist_entry`; `bist_mode` reaches only its synchronizer | sign-off `bench`, `gatesim`, `equiv`, `rtl`, `crossings`; `tests/crossing/run.sh` |
| Earliest output change | within 30 ps of the model arc, SS and FF, every model | 27.6 ps at most (`scan_out`, SS); `s_axis_tready` 17.7 ps, `m_axis_tvalid` 16.1 ps (release 1.0: 120.8 and 61.7) | `scripts/compare_abstract.py`, `runs/abstract_r19.rst` |
| Reset assertion | `s_axis_tready` and `m_axis_tvalid` fall within 600 ps and 550 ps of `rst_n` | 335.7 ps and 358.4 ps at SS, 176.6 ps and 193.2 ps at FF (release 1.0: 396.1 and 292.8 at SS) | `scripts/reset_assert.tcl` |
| Frozen design | pins, pin order, outline, placement and clock tree of release 1.0 | unchanged but the 4 new clock sinks and 37 removed cells; 383 cells added, 0 resized, 0 moved, 1,765 nets rerouted | sign-off `frozen` |
| Release 1.0's figures | as in the table above | setup +6.1 ps, hold +4.2 ps at FF and +14.9 ps at SS in every mode (estimates), port skew 36.1 ps, worst slew 0.299 ns, IR 1.60% and 1.74% (estimates), power 138.2 mW (estimate), DRC, LVS and routing clean, BIST and scan shift pass on the final netlist | sign-off and own checks, run r19 |

Run r18, the first layout of functional ECO 2, failed three checks of its sign-off: the synchronizer's crossing entry,
an n-well left without a tap where removed cells had stood, and setup (-53 ps on the sequencer, whose nets the new
cones loaded directly) with hold in `shift` (-7 ps on `bist_mode`) (`runs/r18_eco2.rst`). Run r19 taps the
release's nets through buffers of their own and fills every empty site, and its sign-off (`--record`) wrote the
figures that `--release` compares into `runs/signoff.csv`.

Open for release 1.1: its release run, one `make signoff` from a clean checkout, which rebuilds release 1.0 and then
the ECO, and `signoff run signoff/slaney_bnr_eco2.toml --release` on the same build.

## Hand-off

`make handoff` builds the views for chip integration into `build/handoff/` from the signed-off database: GDS with the
macros as instances, the LEF abstract, Liberty timing models of `func` and `shift` at SS and FF (one corner and mode
a session), the final netlist, SPEF at both corners, the SDC of each mode and the scan chain description.
`make handoff-views FLOW_RESULTS=DIR` builds them from a results folder without running the flow. The LEF and Liberty
views of run r10 are committed in `views/`, and run r11's sign-off held them equal to the ones it rebuilt (`rebuilt`).
The integration notes (`doc/integration.rst`) and the test guide (`doc/test.rst`) go with them.

## Release

Release 1.0 is commit e1db34b, from which run r11 built and signed off the block. The commits after it on `main`
leave release 1.0's RTL, constraints, flow settings and stage scripts as they are and add release 1.1. At commit
e7e309f every stage of release 1.0 in run r11's build was still up to date, since its inputs' content was unchanged.
Run r17 rebuilt release 1.0 to GDS on a new machine with the flow of commit a09cc96 (`make final`, eight threads, 2 h
29 min), and its LEF and Liberty views equal those in `views/` byte for byte. To build release 1.0, check out e1db34b,
link `build/` to an empty folder and run `make signoff` (about 2 h 45 min at
eight threads). The views for integration are then in `build/handoff/` (see Hand-off), and the LEF and Liberty views
are also in `views/`. The BIST run and the scan shift pass on r11's final netlist (`gatesim` and `scan-shift`). At a
later commit `make signoff` builds release 1.1 as well (see Release 1.1).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command. Model tests, unit tests, the bench and its mutants through `signoff`, release 1.1's bench, proof and synchronizer check, the workload at 12 scorers, the flow through global placement, `signoff --early` on the placed database and the floorplan check. Ends with a count of passed and failed steps. |
| `make bench` | `signoff run signoff/slaney_bnr.toml --only lock,design,bench` |
| `make unit` | Unit tests of the DCT, histogram, estimator, pixel path, registers and BIST (Verilator and Icarus) |
| `make cases` | Regenerates the bench vectors in `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `gplace`, `place`, `cts`, `shift-hold`, `route`, `eco`, `final` | The flow stages. Each stage reruns when the content of its inputs changes. `shift-hold` repairs the hold of the `pclk` registers' paths under the `shift` constraints, and `eco` repairs the routed database against its extracted wires. |
| `make handoff`, `make handoff-views` | The views for chip integration (see Hand-off) |
| `make eco2`, `make handoff-eco2` | Release 1.1: the ECO on release 1.0's database, and its views in `build/handoff-eco2/` |
| `make bench-eco2`, `make eco2-proof`, `make crossing-check` | Release 1.1's bench through `signoff`, the proof that its port registers equal the gated handshakes, and the check that `bist_mode` passes a two-flop synchronizer in its RTL |
| `make signoff` | Rebuilds release 1.0 and release 1.1 to GDS and their views, then runs the project's own checks and `signoff run` in full on both. An own check that fails under its row in `signoff/pending` is reported as open, and only a failure that is not listed fails the target. |

Make `build/` a link to a folder outside the checkout (for example under `/var/cache`) before you run the flow. The
flow needs about 10 GB there, and detailed routing up to 38 GB of memory at eight threads (run r11).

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
| `tests/unit/`, `tests/scan/`, `tests/xcheck/`, `tests/scorers/`, `tests/port_registers/`, `tests/crossing/` | Unit tests, the scan shift simulation, the four-state reset simulation, the scorer-count workload, release 1.1's port-register proof and its synchronizer check |
| `constraints/` | One SDC per mode (`func`, `bist`, `shift`) and the flow's |
| `flow/` | Flow settings and scripts: floorplan, pins, power grid and IR estimate, placement, scan, clock tree, ECO, checks |
| `scripts/` | CI and sign-off drivers, the pin table and abstract comparison scripts |
| `signoff/` | Sign-off configuration, the locked limits and the list of open items |
| `views/` | LEF and Liberty views of the routed block, written by `make handoff` (release 1.0) and in `views/eco2/` by `make handoff-eco2` (release 1.1) |
| `eco/` | Patch of release 1.1, applied by make to copies of `rtl/` and `tb/`, its list of changed registers, and functional ECO 1's patch (`eco/README.rst`) |
| `doc/` | Plan and interface specification, design review, integration notes, test guide |
| `runs/` | Table of flow runs, a record of each run that decided something, and `signoff.csv` |
