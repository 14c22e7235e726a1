# Slaney-BNR sign-off configuration, release 1.1 (functional ECO 2)

include = "signoff/slaney_bnr.limits.toml"
design = "design_eco2.json"
patience = 4

[files]
synth = "build/slaney_bnr_eco2/results/asap7/slaney_bnr/base/1_2_yosys.v"
odb = "build/slaney_bnr/results/asap7/slaney_bnr/eco2/6_final.odb"
gds = "build/slaney_bnr/results/asap7/slaney_bnr/eco2/6_final.gds"

# Release 1.0's routed database is the start of the ECO
[frozen]
start = "build/slaney_bnr/results/asap7/slaney_bnr/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_bist_mode_sync.meta$_DFF_P_", "u_bist_mode_sync.q$_DFF_P_", "u_pixel.u_axis_in.port_tready$_DFF_PN0_",
  "u_pixel.u_axis_out.port_tvalid$_DFF_PN0_", "_105025_", "_105027_", "_105028_", "_105029_", "_105030_", "_105031_",
  "_105033_", "_105034_", "_116227_", "_116228_", "_116229_", "_116230_", "_116231_", "_116300_", "_116301_",
  "_116302_", "_116303_", "_116304_", "_116305_", "_116306_", "_116307_", "_116308_", "_116309_", "_116312_",
  "_116313_", "_116317_", "_116319_", "_116320_", "_116321_", "_116322_", "_116323_", "_116324_", "_116329_",
  "_117514_", "_117522_", "place11138", "place9663",
]
reason = "the four new registers (two port registers and the two bist_mode synchronizer stages) join the clk tree as new sinks; the 37 cells removed are the gates and buffers of release 1.0 that drove only the replaced logic (the two output NOR gates, the old next-state logic of the delay buffer's ready count, the input's ready register and bist_mode_q), each left without a load when its register took its new cone"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros and their behavioural models
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# Port loads and drivers
[[timing.port]]
name = "s_axis_tready"
load_ff = 4

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Functional ports keep their budgets in scan shift
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and stitched on the placed database"

# Hand-off views of release 1.1, rebuilt by make handoff-eco2
[[rebuilt]]
committed = "views/eco2/*.lef"
built = "build/handoff-eco2/*.lef"

[[rebuilt]]
committed = "views/eco2/*.lib"
built = "build/handoff-eco2/*.lib"

# Lock-up latches where a chain passes between clock trees
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "each is a lock-up latch on a scan chain between the clk tree and the pclk tree, which shift mode clocks from clk behind the test clock multiplexer"

# IR drop at the macros' full-load power
[power]
mode = "func"

# Feed each rail at bumps 43.2 um apart on its own M9 straps (every second strap, rows 43.2 um apart, VDD and VSS
# bumps alternating along a row), with three points along the strap under each 16 um bump pad
sources.VDD = [
  ["M9", 9.24, 19.5], ["M9", 9.24, 25.5], ["M9", 9.24, 31.5],
  ["M9", 52.44, 19.5], ["M9", 52.44, 25.5], ["M9", 52.44, 31.5],
  ["M9", 95.64, 19.5], ["M9", 95.64, 25.5], ["M9", 95.64, 31.5],
  ["M9", 138.84, 19.5], ["M9", 138.84, 25.5], ["M9", 138.84, 31.5],
  ["M9", 182.04, 19.5], ["M9", 182.04, 25.5], ["M9", 182.04, 31.5],
  ["M9", 225.24, 19.5], ["M9", 225.24, 25.5], ["M9", 225.24, 31.5],
  ["M9", 268.44, 19.5], ["M9", 268.44, 25.5], ["M9", 268.44, 31.5],
  ["M9", 311.64, 19.5], ["M9", 311.64, 25.5], ["M9", 311.64, 31.5],
  ["M9", 354.84, 19.5], ["M9", 354.84, 25.5], ["M9", 354.84, 31.5],
  ["M9", 398.04, 19.5], ["M9", 398.04, 25.5], ["M9", 398.04, 31.5],
  ["M9", 9.24, 62.7], ["M9", 9.24, 68.7], ["M9", 9.24, 74.7],
  ["M9", 52.44, 62.7], ["M9", 52.44, 68.7], ["M9", 52.44, 74.7],
  ["M9", 95.64, 62.7], ["M9", 95.64, 68.7], ["M9", 95.64, 74.7],
  ["M9", 138.84, 62.7], ["M9", 138.84, 68.7], ["M9", 138.84, 74.7],
  ["M9", 182.04, 62.7], ["M9", 182.04, 68.7], ["M9", 182.04, 74.7],
  ["M9", 225.24, 62.7], ["M9", 225.24, 68.7], ["M9", 225.24, 74.7],
  ["M9", 268.44, 62.7], ["M9", 268.44, 68.7], ["M9", 268.44, 74.7],
  ["M9", 311.64, 62.7], ["M9", 311.64, 68.7], ["M9", 311.64, 74.7],
  ["M9", 354.84, 62.7], ["M9", 354.84, 68.7], ["M9", 354.84, 74.7],
  ["M9", 398.04, 62.7], ["M9", 398.04, 68.7], ["M9", 398.04, 74.7],
  ["M9", 9.24, 105.9], ["M9", 9.24, 111.9], ["M9", 9.24, 117.9],
  ["M9", 52.44, 105.9], ["M9", 52.44, 111.9], ["M9", 52.44, 117.9],
  ["M9", 95.64, 105.9], ["M9", 95.64, 111.9], ["M9", 95.64, 117.9],
  ["M9", 138.84, 105.9], ["M9", 138.84, 111.9], ["M9", 138.84, 117.9],
  ["M9", 182.04, 105.9], ["M9", 182.04, 111.9], ["M9", 182.04, 117.9],
  ["M9", 225.24, 105.9], ["M9", 225.24, 111.9], ["M9", 225.24, 117.9],
  ["M9", 268.44, 105.9], ["M9", 268.44, 111.9], ["M9", 268.44, 117.9],
  ["M9", 311.64, 105.9], ["M9", 311.64, 111.9], ["M9", 311.64, 117.9],
  ["M9", 354.84, 105.9], ["M9", 354.84, 111.9], ["M9", 354.84, 117.9],
  ["M9", 398.04, 105.9], ["M9", 398.04, 111.9], ["M9", 398.04, 117.9],
]
sources.VSS = [
  ["M9", 28.84, 19.5], ["M9", 28.84, 25.5], ["M9", 28.84, 31.5],
  ["M9", 72.04, 19.5], ["M9", 72.04, 25.5], ["M9", 72.04, 31.5],
  ["M9", 115.24, 19.5], ["M9", 115.24, 25.5], ["M9", 115.24, 31.5],
  ["M9", 158.44, 19.5], ["M9", 158.44, 25.5], ["M9", 158.44, 31.5],
  ["M9", 201.64, 19.5], ["M9", 201.64, 25.5], ["M9", 201.64, 31.5],
  ["M9", 244.84, 19.5], ["M9", 244.84, 25.5], ["M9", 244.84, 31.5],
  ["M9", 288.04, 19.5], ["M9", 288.04, 25.5], ["M9", 288.04, 31.5],
  ["M9", 331.24, 19.5], ["M9", 331.24, 25.5], ["M9", 331.24, 31.5],
  ["M9", 374.44, 19.5], ["M9", 374.44, 25.5], ["M9", 374.44, 31.5],
  ["M9", 28.84, 62.7], ["M9", 28.84, 68.7], ["M9", 28.84, 74.7],
  ["M9", 72.04, 62.7], ["M9", 72.04, 68.7], ["M9", 72.04, 74.7],
  ["M9", 115.24, 62.7], ["M9", 115.24, 68.7], ["M9", 115.24, 74.7],
  ["M9", 158.44, 62.7], ["M9", 158.44, 68.7], ["M9", 158.44, 74.7],
  ["M9", 201.64, 62.7], ["M9", 201.64, 68.7], ["M9", 201.64, 74.7],
  ["M9", 244.84, 62.7], ["M9", 244.84, 68.7], ["M9", 244.84, 74.7],
  ["M9", 288.04, 62.7], ["M9", 288.04, 68.7], ["M9", 288.04, 74.7],
  ["M9", 331.24, 62.7], ["M9", 331.24, 68.7], ["M9", 331.24, 74.7],
  ["M9", 374.44, 62.7], ["M9", 374.44, 68.7], ["M9", 374.44, 74.7],
  ["M9", 28.84, 105.9], ["M9", 28.84, 111.9], ["M9", 28.84, 117.9],
  ["M9", 72.04, 105.9], ["M9", 72.04, 111.9], ["M9", 72.04, 117.9],
  ["M9", 115.24, 105.9], ["M9", 115.24, 111.9], ["M9", 115.24, 117.9],
  ["M9", 158.44, 105.9], ["M9", 158.44, 111.9], ["M9", 158.44, 117.9],
  ["M9", 201.64, 105.9], ["M9", 201.64, 111.9], ["M9", 201.64, 117.9],
  ["M9", 244.84, 105.9], ["M9", 244.84, 111.9], ["M9", 244.84, 117.9],
  ["M9", 288.04, 105.9], ["M9", 288.04, 111.9], ["M9", 288.04, 117.9],
  ["M9", 331.24, 105.9], ["M9", 331.24, 111.9], ["M9", 331.24, 117.9],
  ["M9", 374.44, 105.9], ["M9", 374.44, 111.9], ["M9", 374.44, 117.9],
]

# Clock-domain crossings
# Chain ends, ahead of the entries for the same registers' functional crossings, since the first entry that
# matches takes a crossing
[[crossing]]
scheme = "static"
from = ["u_apb_regs.*"]
to = ["scan_out"]
modes = ["func", "bist"]
reason = "the chains that hold pclk registers end on them, and scan_out is read only in shift, where every register runs on clk; in func and bist nothing samples it"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req", "u_core_regs.ack"]
reason = "request and acknowledge of the register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.req_addr", "u_apb_regs.req_wdata", "u_apb_regs.req_write"]
reason = "held stable while the request is high, and taken only after the request's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.ack_rdata", "u_core_regs.ack_error"]
reason = "held stable while the acknowledge is high, and taken only after the acknowledge's synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["bist_mode"]
to = ["u_bist_mode_sync.meta"]
reason = "memory-test mode pin, which changes while clk runs, through a two-flop synchronizer whose one output holds the pixel input and allows BIST starts"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_resets.u_core_reset_sync.meta_n", "u_resets.u_core_reset_sync.rst_n_out"]
reason = "core reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_resets.u_apb_reset_sync.meta_n", "u_resets.u_apb_reset_sync.rst_n_out"]
reason = "APB reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_resets.u_core_reset_sync.rst_n_out"]
reason = "the core's reset state, synchronized into the APB domain for SYS_STATUS.core_in_reset"

# Inputs that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "the APB address is a byte address of 32-bit registers, so its two low bits are ignored"

[[allow]]
what = "unread_input"
names = ["apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "no writable register field lies above bit 24, where PIC_SIZE.height_mb ends"

