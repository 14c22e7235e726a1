# Slaney-BNR flow settings

# Design
export DESIGN_NAME = slaney_bnr
export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell jq -r '.files[]' $(PROJECT_DIR)/design.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export MACRO_NAMES = fakeram7_256x256 fakeram7_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(LIB_DIR)/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SKIP_REPORT_METRICS = 1

# Synthesis
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan
# Outline frozen with the RTL (doc/plan.rst, RTL freeze): 509 rows of core, 418.77 x 139.59 um of die
export FLOORPLAN_CORE_ROWS = 509
export FLOORPLAN_ASPECT_RATIO = 3
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export MAX_ROUTING_LAYER = M7
export HOLD_SLACK_MARGIN = 15
export TNS_END_PERCENT = 100

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export PLACE_DENSITY = 0.62
# Repair slew and load 15% inside the limits, since routed nets came out longer than the estimates: run r06 left 33
# pins up to 0.347 ns at SS against 0.32, on nets whose repair had met the limit at global route
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/supply.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/supply.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/ir_drop.tcl
export IR_SIGNOFF_CONFIG = $(PROJECT_DIR)/signoff/slaney_bnr.toml

# Clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/macro_clock.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts.tcl
# The shift-mode hold stage repairs at the fast corner alone. Its extraction read that hold 10.4 ps better than
# sign-off's on run r08's routed database, and the margin also covers the step from the placement estimate.
export SHIFT_HOLD_MARGIN = 30

# Finishing
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final.tcl

# Routing
# Skip antenna repair, since the kit has no antenna rules and no diode cell. On the scan netlist the repair after
# global route ran 25 minutes without a result.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
