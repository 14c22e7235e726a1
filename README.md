# Slaney-BNR

Slaney-BNR is the block-artifact reduction engine of an 8K TV SoC. It takes decoded 4:2:0 pictures of up to 7680
samples a line over a 32-bit AXI4-Stream, estimates each macroblock's MPEG-2 quantizer from the histograms of its luma
DCT coefficients, filters every 8x8 block edge with a strength chosen from that estimate and the local activity, and
returns the filtered pictures on a second AXI4-Stream. It is one flat ASAP7 block at 1.0 GHz with 16 SRAM macros,
memory BIST and 16 scan chains, configured over APB.

![Placed block](doc/layout.png)

The design is **not signed off**. The status below says what is closed and what is open.

## Targets and results

FIGURES_TABLE

## Status

STATUS_TEXT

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
