# DCT and normalization unit test

PYTHON ?= python3
DCT_BUILD ?= $(ROOT)/build/dct/unit
DCT_VECTORS := $(DCT_BUILD)/vectors
DCT_LATENCY := 18
DCT_RTL := $(RTL)/bnr_dct_row.sv $(RTL)/bnr_dct_col.sv $(RTL)/bnr_norm.sv
DCT_FILES := dct_tb.sv $(RTL)/bnr_sram_regfile.sv $(MACROS)/fakeregfile_64x64.sv
DCT_RUN = +vectors=$(DCT_VECTORS) +latency=$(DCT_LATENCY)

.PHONY: dct dct-vectors dct-verilator dct-icarus dct-broken

all: dct

dct: dct-verilator dct-icarus

dct-vectors:
	@mkdir -p $(DCT_BUILD)
	$(PYTHON) dct_vectors.py --out $(DCT_VECTORS)

dct-verilator: dct-vectors
	@mkdir -p $(DCT_BUILD)/verilator
	verilator $(VERILATOR_FLAGS) --top dct_tb --Mdir $(DCT_BUILD)/verilator -o dct_tb $(DCT_FILES) $(DCT_RTL) > $(DCT_BUILD)/verilator.build.log 2>&1 || (tail -30 $(DCT_BUILD)/verilator.build.log; exit 1)
	$(DCT_BUILD)/verilator/dct_tb $(DCT_RUN) | tee $(DCT_BUILD)/verilator.log
	grep -q '^[1-9][0-9]* passed, 0 failed$$' $(DCT_BUILD)/verilator.log

dct-icarus: dct-vectors
	iverilog $(IVERILOG_FLAGS) -s dct_tb -o $(DCT_BUILD)/dct_tb.vvp $(DCT_FILES) $(DCT_RTL)
	vvp -n $(DCT_BUILD)/dct_tb.vvp $(DCT_RUN) | tee $(DCT_BUILD)/icarus.log
	grep -q '^[1-9][0-9]* passed, 0 failed$$' $(DCT_BUILD)/icarus.log

# Show that the bench catches a row rounding without the sticky bit
dct-broken: dct-vectors
	@mkdir -p $(DCT_BUILD)/broken
	sed 's/round_up = guard & (sticky | value\[4\]);/round_up = guard \& value[4];/' \
	  $(RTL)/bnr_dct_row.sv > $(DCT_BUILD)/broken/bnr_dct_row.sv
	! cmp -s $(RTL)/bnr_dct_row.sv $(DCT_BUILD)/broken/bnr_dct_row.sv
	iverilog $(IVERILOG_FLAGS) -s dct_tb -o $(DCT_BUILD)/broken/dct_tb.vvp $(DCT_FILES) \
	  $(DCT_BUILD)/broken/bnr_dct_row.sv $(RTL)/bnr_dct_col.sv $(RTL)/bnr_norm.sv
	vvp -n $(DCT_BUILD)/broken/dct_tb.vvp $(DCT_RUN) | tee $(DCT_BUILD)/broken/icarus.log
	! grep -q '^[1-9][0-9]* passed, 0 failed$$' $(DCT_BUILD)/broken/icarus.log
	@echo "broken rounding detected"
