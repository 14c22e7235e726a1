# Slaney-BNR

Slaney-BNR is the block-artifact reduction engine of an 8K TV SoC. It takes decoded 4:2:0 pictures of up to 7680
samples a line over a 32-bit AXI4-Stream, estimates each macroblock's MPEG-2 quantizer from the histograms of its luma
DCT coefficients, filters every 8x8 block edge with a strength chosen from that estimate and the local activity, and
returns the filtered pictures on a second AXI4-Stream. It is one flat ASAP7 block at 1.0 GHz with 16 SRAM macros,
memory BIST and 16 scan chains, configured over APB.

![Routed block, run r05: macros dark, registers coloured by unit, other cells grey](doc/layout.png)

The design is **not signed off**. The status below says what is closed and what is open.

## Targets and results

Figures come from the bench through `signoff` and from the latest full sign-off run, r05, which was built from
commit eb850d3 (the frozen RTL of b21eb85 but for an equivalent rewording of one expression), routed and extracted
(`runs/`). Every macro has a typical-only timing and power view, so timing, power and IR figures are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C | -44.1 ps on 19 endpoints (estimate) | sign-off, run r05 |
| Hold | SS and FF | -0.25 ps at FF in `func`, -490 ps in `shift` (estimate) | sign-off, run r05 |
| Throughput | one MB per 96 cycles | 96 cycles | bench `workload`, run r05 |
| Latency | at most 336 cycles | 323 cycles | bench `workload`, run r05 |
| Memory BIST | at most 25,000 cycles | 5,128 cycles | bench `bist`, run r05 |
| Size | about 50,000 cells | 73,788 cells after synthesis, 86,190 placed with taps | sign-off, run r05 |
| Utilization | 54% at the floorplan | 54.08% | floorplan check, run r05 |
| Outline | 3:1, long axis east-west | 412.29 x 137.43 um core, 418.77 x 139.59 um die | floorplan check, run r05 |
| Scan | 16 chains within 10% | 16 chains of 938 and 939 flip-flops, all shift clean | scan shift simulation, run r05 |
| SLVT share | at most 32% | 1.2% | `flow/check_design.py`, run r05 |
| Static IR drop | at most 3% per rail | VDD 5.13%, VSS 3.97% (estimate) | sign-off, run r05 |
| Power | | 138.1 mW at the workload (estimate) | sign-off, run r05 |
| Signals M1 to M7, power M8 and M9 | | no signal above M7, supply pins on M9 | floorplan check, run r05 |
| DRC, LVS, routing | clean | 0 markers, LVS clean, 0 router violations | sign-off, run r05 |
| Reset to known outputs | no control output unknown | 0 of 8 unknown | four-state simulation, run r05 |
| Coverage | 90% of lines and branches | 99.9% lines, 99.0% branches | sign-off, run r05 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 | sign-off, run r05 |

## Status

The figures above are those of run r05. The fixes below have landed since, each judged at placement, clock tree or
global route, and run r06 (`make signoff` from a clean checkout of commit 01f8a76, resumed at the clock tree from
bd05417) routes them. Until its record is in `runs/`, they are not signed off.

- Setup: the horizontal-edge filter's window selects are registered one-hot a cycle earlier (latency 324 cycles). At
  the clock tree its endpoints read +97 ps, against -23.7 ps for r05 at that stage.
- Hold in `shift`: lock-up latches where a chain passes from the `clk` tree to the `pclk` tree, and the test clock
  multiplexer's `clk` input hung on the level that balances the two trees in `shift`.
- `scan_mode` and `bist_mode` are buffered by the flow, and `scan_en` is timed in `shift` with the scan ports' budget.
- Port skew and clock slew: port flip-flops balanced after the tree, the widest leaves on BUFx16f.
- IR drop: macro grids with their own straps, M8 and M9 at 5.4 um (the flow's estimate at r06's placement reads
  VDD 1.05%, VSS 1.07%, fed at the sign-off's sources).
- The `rtl` check's difference came from register names that synthesis changed; the RTL now keeps them.
- The timing ECO stage (`make eco`) repairs the routed database against extracted wires with flavour swaps.
- The outline is held at the frozen 418.77 x 139.59 um, and the floorplan check fails on any other die.
- The bench holds APB wait states to the exact bounds of `doc/interface.rst` (all 30 mutants of the first set are
  caught), plays small pictures back to back, and the registers' unit test aims a settings write at a picture's
  first beat.
- Hand-off: `make handoff` builds every view one corner a session; `views/` holds run r05's LEF and Liberty views
  until the next signed-off run; `doc/test.rst` gives the BIST and scan descriptions.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command. Model tests, unit tests, the bench and its mutants through `signoff`, the flow through global placement, `signoff --early` on the placed database and the floorplan check. Ends with a count of passed and failed steps. |
| `make bench` | `signoff run signoff/slaney_bnr.toml --only lock,design,bench` |
| `make unit` | Unit tests of the DCT, histogram, estimator, pixel path, registers and BIST (Verilator and Icarus) |
| `make cases` | Regenerates the bench vectors in `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make gplace`, `make place`, `make cts`, `make route`, `make final` | The flow stages. Each stage reruns when the content of its inputs changes. |
| `make handoff` | The views for chip integration in `build/handoff/`: GDS, LEF, Liberty and SPEF at both corners, netlist, SDC, scan chains |
| `make signoff` | Rebuilds to GDS and the views, then runs the project's own checks and `signoff run` in full. Its parts ran separately on run r05, not yet as one command from a clean checkout. |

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
