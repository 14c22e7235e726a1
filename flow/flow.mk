# Slaney-BNR flow targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_CONFIG := $(FLOW_PROJECT)/flow/config.mk
FLOW_WORK ?= $(FLOW_PROJECT)/build/slaney_bnr
FLOW_STAMPS := $(FLOW_WORK)/stamps
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/slaney_bnr/base
export NUM_CORES ?= 8

# The platform's list is repeated here, since a DONT_USE_CELLS from the command line replaces it.
# DFFHQx4 has no scan twin, and SLVT is left to repair.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
SYNTH_DONT_USE := $(PLATFORM_DONT_USE) DFFHQx4_ASAP7* *_ASAP7_75t_SL

# After synthesis the scan flip-flops that the swap brings in may be resized, so SDF is no longer barred
PLACE_DONT_USE := $(filter-out SDF*,$(PLATFORM_DONT_USE)) DFFHQx4_ASAP7*

# From the clock tree on, the weak xp gates stay barred letter by letter, which frees the HB delay cells (HB1xp67
# to HB4xp67) for hold repair. With BUFx2 alone, repair stopped short of the hold of the macro inputs and the
# register paths with RSZ-0064. They stay barred before the tree, where port buffering took HB3xp67 (112 ps).
FLOW_DONT_USE := *x1p*_ASAP7* $(foreach letter,A I M N O X,$(letter)*xp*_ASAP7*) HAxp*_ASAP7* ICG* DFFHQx4_ASAP7*

# Sources that synthesis reads
FLOW_RTL ?= $(addprefix $(FLOW_PROJECT)/,$(shell jq -r '.files[]' $(FLOW_PROJECT)/design.json 2>/dev/null))
FLOW_SDC := $(FLOW_PROJECT)/constraints/flow.sdc
FLOW_SDC_INPUTS := $(FLOW_SDC) $(FLOW_PROJECT)/constraints/func.sdc

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) VERILOG_FILES="$(FLOW_RTL)"
FLOW_STAGE = $(FLOW_PROJECT)/flow/stage.sh $(FLOW_STAMPS) $(FLOW_CONFIG)

.PHONY: synth floorplan gplace place cts shift-hold route eco final flow-ci floorplan-check clock-report

# Run a stage when its stamp, the hash of its inputs, differs
synth:
	@$(FLOW_STAGE) synth "" $(FLOW_RESULTS)/1_synth.odb Synthesis \
		$(FLOW_RTL) $(FLOW_SDC_INPUTS) -- \
		$(FLOW_ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth

floorplan: synth
	@$(FLOW_STAGE) floorplan synth $(FLOW_RESULTS)/2_floorplan.odb Floorplan \
		$(FLOW_PROJECT)/flow/floorplan.tcl $(FLOW_PROJECT)/flow/pdn.tcl $(FLOW_PROJECT)/flow/scan.tcl -- \
		$(FLOW_ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-floorplan

gplace: floorplan
	@$(FLOW_STAGE) gplace floorplan $(FLOW_RESULTS)/3_3_place_gp.odb Placement \
		$(FLOW_PROJECT)/flow/place.tcl $(FLOW_PROJECT)/flow/pins.tcl $(FLOW_PROJECT)/flow/supply.tcl $(FLOW_PROJECT)/flow/scan.tcl -- \
		$(FLOW_ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: gplace
	@$(FLOW_STAGE) place gplace $(FLOW_RESULTS)/3_place.odb Placement $(FLOW_PROJECT)/flow/supply.tcl $(FLOW_PROJECT)/flow/ir_drop.tcl -- \
		$(FLOW_ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts: place
	@$(FLOW_STAGE) cts place $(FLOW_RESULTS)/4_cts.odb "Clock tree" \
		$(FLOW_PROJECT)/flow/macro_clock.tcl $(FLOW_PROJECT)/flow/cts.tcl -- \
		$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-cts

# Repair the hold of the pclk registers' paths in shift mode, which the functional constraints cannot show
shift-hold: cts
	@$(FLOW_STAGE) shift-hold cts $(FLOW_RESULTS)/4_2_shift_hold.odb "Clock tree" \
		$(FLOW_PROJECT)/flow/shift_hold.tcl $(FLOW_PROJECT)/constraints/shift.sdc -- \
		$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" RUN_SCRIPT=$(FLOW_PROJECT)/flow/shift_hold.tcl \
		RUN_LOG_NAME_STEM=4_2_shift_hold run

# The repair after global route works 35% inside the slew limit, against 15% before routing. On run r09's routed
# database sign-off's extraction at FF gave up to 1.35 times the global-route estimate of slew (median 1.20) on the
# 150 pins over 200 ps, and a net estimated at 269 ps, inside 15%, reached 324 ps on 7 pins. An estimate held to
# 208 ps stays under 320 ps at that ratio. The value is part of the stage's command, so the stage hash sees it.
ROUTE_SLEW_MARGIN := 35

route: shift-hold
	@$(FLOW_STAGE) route shift-hold $(FLOW_RESULTS)/5_route.odb Routing -- \
		$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" SLEW_MARGIN=$(ROUTE_SLEW_MARGIN) do-route

# Repair the last timing misses on the routed wires by swaps that keep the wires
eco: route
	@$(FLOW_STAGE) eco route $(FLOW_RESULTS)/5_4_eco.odb Routing $(FLOW_PROJECT)/flow/eco.tcl \
		$(FLOW_PROJECT)/flow/eco_apply.tcl -- \
		$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run

final: eco
	@$(FLOW_STAGE) final eco $(FLOW_RESULTS)/6_final.gds Finishing $(FLOW_PROJECT)/flow/final.tcl -- \
		$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-finish do-gds

flow-ci: gplace

# Hold the placed database and the settings to the floorplan targets
floorplan-check: gplace
	openroad -python -exit -no_splash $(FLOW_PROJECT)/flow/check_floorplan.py \
		$(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_CONFIG) $(CHECK_ARGS)

# Report clock insertion, skew and macro clock lead on the routed database, with sign-off's SPEF where given
# (a path with CORNER in place of the corner's name)
CLOCK_REPORT_ODB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_REPORT_SPEF ?=
clock-report:
	SLOW_LIB_FILES="$$($(FLOW_ORFS) print-SLOW_LIB_FILES | sed 's/^[^:]*: *//')" \
	FAST_LIB_FILES="$$($(FLOW_ORFS) print-FAST_LIB_FILES | sed 's/^[^:]*: *//')" \
	PROJECT_DIR=$(FLOW_PROJECT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CLOCK_REPORT_ODB=$(CLOCK_REPORT_ODB) CLOCK_REPORT_SDC=$(FLOW_SDC) \
	CLOCK_REPORT_SPEF=$(CLOCK_REPORT_SPEF) openroad -exit -no_splash -threads $(NUM_CORES) $(FLOW_PROJECT)/flow/clock_report.tcl

# Functional ECO 2 on release 1.0's routed database (doc/plan.rst, Functional ECO 2). The patch is applied to a
# copy of the RTL and testbench, the copy is synthesized as release 1.0 was, and the stage below edits the routed
# database. Functional ECO 1's stage (flow/eco1.tcl, flow/eco1_cones.py, eco/eco1.patch) is no longer built.
ECO2_PATCH := $(FLOW_PROJECT)/eco/eco2.patch
ECO2_DIR := $(FLOW_PROJECT)/build/eco2
ECO2_RTL_DIR := $(ECO2_DIR)/rtl
ECO2_RTL := $(addprefix $(FLOW_PROJECT)/,$(shell jq -r '.files[]' $(FLOW_PROJECT)/design_eco2.json 2>/dev/null))
ECO2_WORK := $(FLOW_PROJECT)/build/slaney_bnr_eco2
ECO2_SYNTH := $(ECO2_WORK)/results/asap7/slaney_bnr/base/1_2_yosys.v
ECO2_RESULTS := $(FLOW_WORK)/results/asap7/slaney_bnr/eco2
ECO2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG)

.PHONY: eco2-rtl eco2-synth eco2-route eco2-route-run eco2-fill eco2-final eco2

# Apply the patch to fresh copies of the frozen RTL and testbench
eco2-rtl:
	rm -rf $(ECO2_DIR).new
	mkdir -p $(ECO2_DIR).new
	cp -r $(FLOW_PROJECT)/rtl $(FLOW_PROJECT)/tb $(ECO2_DIR).new/
	patch -s -p1 -d $(ECO2_DIR).new < $(ECO2_PATCH)
	rm -rf $(ECO2_DIR)
	mv $(ECO2_DIR).new $(ECO2_DIR)

# Synthesize the patched RTL with release 1.0's settings. Its netlist is the ECO's reference for equivalence.
eco2-synth: eco2-rtl
	@$(FLOW_STAGE) eco2-synth "" $(ECO2_SYNTH) Synthesis $(ECO2_RTL) $(FLOW_SDC_INPUTS) -- \
		$(ECO2_ORFS) WORK_HOME=$(ECO2_WORK) VERILOG_FILES="$(ECO2_RTL)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
		do-yosys-canonicalize do-yosys

# Copy the changed and new registers' cones into release 1.0's routed database, place, repair and route them
eco2-route: final eco2-synth
	@$(FLOW_STAGE) eco2-route final $(ECO2_RESULTS)/5_2_eco2_route.odb Routing $(FLOW_PROJECT)/flow/eco2.tcl \
		$(FLOW_PROJECT)/flow/eco2_cones.py $(FLOW_PROJECT)/eco/eco2.registers $(ECO2_SYNTH) -- \
		$(MAKE) --no-print-directory -f $(FLOW_PROJECT)/Makefile eco2-route-run

eco2-route-run:
	mkdir -p $(ECO2_RESULTS)
	ECO_START=$(FLOW_RESULTS)/6_final.odb ECO_BASE_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v ECO_NETLIST=$(ECO2_SYNTH) \
		ECO_CHANGED=$(FLOW_PROJECT)/eco/eco2.registers ECO_CONES=$(ECO2_RESULTS)/eco2_cones.json openroad -python -no_splash -exit $(FLOW_PROJECT)/flow/eco2_cones.py
	ECO_START=$(FLOW_RESULTS)/6_final.odb ECO_START_SDC=$(FLOW_RESULTS)/6_final.sdc \
		ECO_CONES=$(ECO2_RESULTS)/eco2_cones.json ROUTE_SLEW_MARGIN=$(ROUTE_SLEW_MARGIN) \
		$(FLOW_ORFS) FLOW_VARIANT=eco2 DONT_USE_CELLS="$(FLOW_DONT_USE)" RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco2.tcl \
		RUN_LOG_NAME_STEM=5_eco2 run

# Fill the routed ECO database and count its changes
eco2-fill: eco2-route
	@$(FLOW_STAGE) eco2-fill eco2-route $(ECO2_RESULTS)/5_route.odb Routing $(FLOW_PROJECT)/flow/eco2_fill.tcl -- \
		env ECO_START=$(FLOW_RESULTS)/6_final.odb ECO_START_SDC=$(FLOW_RESULTS)/6_final.sdc \
		$(FLOW_ORFS) FLOW_VARIANT=eco2 DONT_USE_CELLS="$(FLOW_DONT_USE)" RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco2_fill.tcl \
		RUN_LOG_NAME_STEM=5_3_eco2_fill run

# Finish the ECO's database as release 1.0's was finished
eco2-final: eco2-fill
	@$(FLOW_STAGE) eco2-final eco2-fill $(ECO2_RESULTS)/6_final.gds Finishing $(FLOW_PROJECT)/flow/final.tcl -- \
		$(FLOW_ORFS) FLOW_VARIANT=eco2 DONT_USE_CELLS="$(FLOW_DONT_USE)" do-finish do-gds

eco2: eco2-final
