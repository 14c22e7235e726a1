# Unit tests

ROOT := $(abspath ../..)
RTL ?= $(ROOT)/rtl
MACROS ?= $(ROOT)/tb/macros
BUILD ?= $(ROOT)/build/infra/unit
STDCELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
THREADS ?= 4

VERILATOR_FLAGS := --binary --timing -Wno-fatal --x-initial unique --x-assign unique -j $(THREADS) --timescale 1ns/1ps
IVERILOG_FLAGS := -g2012 -Wno-timescale

BIST_FILES := bist_tb.sv $(RTL)/bnr_mbist.sv $(RTL)/bnr_sram_lbuf.sv $(RTL)/bnr_sram_dly.sv \
  $(RTL)/bnr_sram_regfile.sv $(MACROS)/fakeram7_256x256.sv $(MACROS)/fakeram7_128x64.sv \
  $(MACROS)/fakeregfile_64x64.sv
REGS_FILES := regs_tb.sv $(RTL)/bnr_apb_regs.sv $(RTL)/bnr_core_regs.sv $(RTL)/bnr_resets.sv \
  $(RTL)/bnr_reset_sync.sv $(RTL)/bnr_sync.sv $(RTL)/bnr_clock_gate.sv \
  $(STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v

BIST_RUNS := "+expect=0000" "+expect=0001 +stuck=u_lbuf_y0:17:1" "+expect=1000 +stuck=u_hist_bank2:5:0" \
  "+expect=8000 +stuck=u_dly_bank1:63:1"
REGS_RUNS := "+verilator+seed+1" "+verilator+seed+2" "+verilator+seed+3"

# Every run must end with '0 failed'
define run_all
	@status=0; for args in $(2); do \
	  echo "== $(1) $$args"; \
	  $(1) $$args +verilator+rand+reset+2 | tee $(BUILD)/last.log; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/last.log | tail -1 | grep -q '^[1-9][0-9]* passed, 0 failed$$' || status=1; \
	done; exit $$status
endef

.PHONY: all bist bist-verilator bist-icarus regs regs-verilator regs-icarus clean

all: bist regs hist qest

bist: bist-verilator bist-icarus

bist-verilator:
	@mkdir -p $(BUILD)/bist_v
	verilator $(VERILATOR_FLAGS) --top bist_tb --Mdir $(BUILD)/bist_v -o bist_tb $(BIST_FILES) > $(BUILD)/bist_v.build.log 2>&1
	$(call run_all,$(BUILD)/bist_v/bist_tb,$(BIST_RUNS))

bist-icarus:
	@mkdir -p $(BUILD)
	iverilog $(IVERILOG_FLAGS) -s bist_tb -o $(BUILD)/bist_tb.vvp $(BIST_FILES)
	$(call run_all,vvp -n $(BUILD)/bist_tb.vvp,$(BIST_RUNS))

regs: regs-verilator regs-icarus

regs-verilator:
	@mkdir -p $(BUILD)/regs_v
	verilator $(VERILATOR_FLAGS) --top regs_tb --Mdir $(BUILD)/regs_v -o regs_tb $(REGS_FILES) > $(BUILD)/regs_v.build.log 2>&1
	$(call run_all,$(BUILD)/regs_v/regs_tb,$(REGS_RUNS))

regs-icarus:
	@mkdir -p $(BUILD)
	iverilog $(IVERILOG_FLAGS) -s regs_tb -o $(BUILD)/regs_tb.vvp $(REGS_FILES)
	$(call run_all,vvp -n $(BUILD)/regs_tb.vvp,"+seed=1")

clean:
	rm -rf $(BUILD)

# Histogram and estimator
HIST_BUILD ?= $(ROOT)/build/hist/unit
HIST_FILES := $(RTL)/bnr_hist.sv $(RTL)/bnr_sram_regfile.sv $(MACROS)/fakeregfile_64x64.sv
QEST_PKG ?= $(RTL)/bnr_pkg.sv
QEST_FILES = $(QEST_PKG) $(RTL)/bnr_qest_scorer.sv $(RTL)/bnr_qest.sv $(RTL)/bnr_clock_gate.sv \
  $(STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(HIST_FILES)
HIST_RUNS := "+seed=1" "+seed=2" "+seed=3"
QEST_CASES := narrow width2 width7 width8 wide thresholds small saturated

# Every run must end with '0 failed'
define hist_run_all
	@status=0; for args in $(2); do \
	  echo "== $(1) $$args"; \
	  $(1) $$args | tee $(HIST_BUILD)/last.log; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(HIST_BUILD)/last.log | tail -1 | grep -q '^[1-9][0-9]* passed, 0 failed$$' || status=1; \
	done; exit $$status
endef

.PHONY: hist hist-verilator hist-icarus qest qest-vectors qest-verilator qest-icarus qest-scorers

hist: hist-verilator hist-icarus

hist-verilator:
	@mkdir -p $(HIST_BUILD)/hist_v
	verilator $(VERILATOR_FLAGS) --top hist_tb --Mdir $(HIST_BUILD)/hist_v -o hist_tb hist_tb.sv $(HIST_FILES) > $(HIST_BUILD)/hist_v.build.log 2>&1
	$(call hist_run_all,$(HIST_BUILD)/hist_v/hist_tb,$(HIST_RUNS))

hist-icarus:
	@mkdir -p $(HIST_BUILD)
	iverilog $(IVERILOG_FLAGS) -s hist_tb -o $(HIST_BUILD)/hist_tb.vvp hist_tb.sv $(HIST_FILES)
	$(call hist_run_all,vvp -n $(HIST_BUILD)/hist_tb.vvp,"+seed=4")

qest-vectors:
	@mkdir -p $(HIST_BUILD)
	python3 qest_vectors.py $(HIST_BUILD)/vectors

qest: qest-verilator qest-icarus

qest-verilator: qest-vectors
	@mkdir -p $(HIST_BUILD)/qest_v
	verilator $(VERILATOR_FLAGS) --top qest_tb --Mdir $(HIST_BUILD)/qest_v -o qest_tb qest_tb.sv $(QEST_FILES) > $(HIST_BUILD)/qest_v.build.log 2>&1
	$(call hist_run_all,$(HIST_BUILD)/qest_v/qest_tb,$(foreach c,$(QEST_CASES),+vectors=$(HIST_BUILD)/vectors/$(c)))

qest-icarus: qest-vectors
	@mkdir -p $(HIST_BUILD)
	iverilog $(IVERILOG_FLAGS) -s qest_tb -o $(HIST_BUILD)/qest_tb.vvp qest_tb.sv $(QEST_FILES)
	$(call hist_run_all,vvp -n $(HIST_BUILD)/qest_tb.vvp,$(foreach c,$(QEST_CASES),+vectors=$(HIST_BUILD)/vectors/$(c)))

# Tests of other units
include $(wildcard *.mk)

# Run the estimator at the smallest, an odd and the largest legal scorer count
qest-scorers: qest-vectors
	@status=0; for count in 6 7 12; do \
	  echo "== SCORERS = $$count"; \
	  mkdir -p $(HIST_BUILD)/scorers$$count; \
	  sed 's/parameter int SCORERS = [0-9]*;/parameter int SCORERS = '$$count';/' $(RTL)/bnr_pkg.sv > $(HIST_BUILD)/scorers$$count/bnr_pkg.sv; \
	  $(MAKE) --no-print-directory qest-verilator QEST_PKG=$(HIST_BUILD)/scorers$$count/bnr_pkg.sv HIST_BUILD=$(HIST_BUILD)/scorers$$count || status=1; \
	done; exit $$status
