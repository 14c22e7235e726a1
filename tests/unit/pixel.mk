# Pixel path unit test

PIXEL_BUILD ?= $(ROOT)/build/pixel/unit
PIXEL_VECTORS := $(PIXEL_BUILD)/vectors
PIXEL_RTL := $(RTL)/bnr_pkg.sv $(RTL)/bnr_edge_filter.sv $(RTL)/bnr_filter_v.sv $(RTL)/bnr_filter_h.sv \
  $(RTL)/bnr_delay.sv $(RTL)/bnr_linebuf.sv $(RTL)/bnr_axis_in.sv $(RTL)/bnr_axis_out.sv \
  $(RTL)/bnr_pixel_ctrl.sv $(RTL)/bnr_pixel.sv $(RTL)/bnr_clock_gate.sv
PIXEL_MEMORIES := $(RTL)/bnr_sram_dly.sv $(RTL)/bnr_sram_lbuf.sv $(MACROS)/fakeram7_128x64.sv \
  $(MACROS)/fakeram7_256x256.sv
PIXEL_FILES := pixel_tb.sv $(PIXEL_MEMORIES) $(STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# case:plusargs. Full rate first, where the bench also holds the interval, latency and start limits,
# then input gaps and output backpressure, junk and framing errors, early estimates and a reset mid-picture
PIXEL_RUNS := workload:+gaps=0+stall=0 mixed:+gaps=0+stall=0 wide2:+gaps=0+stall=0 \
  narrow:+gaps=0+stall=0 flat:+gaps=0+stall=0 single:+gaps=0+stall=0 hist_bins:+gaps=0+stall=0 \
  wide:+gaps=0+stall=0 w1:+gaps=0+stall=0 w5:+gaps=0+stall=0 back2:+gaps=0+stall=0 \
  w1:+gaps=30+stall=40+seed=2 w2:+gaps=20+stall=30+seed=3 w3:+gaps=40+stall=20+seed=4 \
  w5:+gaps=10+stall=50+seed=5 high1:+gaps=30+stall=30+seed=6 single2:+gaps=25+stall=25+seed=7 \
  back2:+gaps=15+stall=35+seed=8 w9:+gaps=5+stall=60+seed=9 workload:+gaps=20+stall=20+seed=10 \
  mixed:+gaps=50+stall=10+seed=11 \
  w5:+gaps=10+stall=10+junk=37+framing=1+size_late=300+seed=15 \
  back2:+gaps=0+stall=0+est_jitter=80+seed=12 w9:+gaps=0+stall=0+est_jitter=80+seed=13 \
  high1:+gaps=0+stall=0+est_jitter=60+seed=14 \
  back2:+gaps=10+stall=20+reset_at=1500+seed=16 w3:+gaps=0+stall=0+reset_at=400+seed=17
PIXEL_ICARUS_RUNS := w3:+gaps=20+stall=20+seed=21 single2:+gaps=0+stall=0 high1:+gaps=10+stall=30+seed=22

# Every run must end with '0 failed'
define pixel_run_all
	@status=0; for run in $(2); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | tr '+' ' ' | sed 's/ / +/g'); \
	  echo "== $$name$$args"; \
	  $(1) +case=$(PIXEL_VECTORS)/$$name $$args > $(PIXEL_BUILD)/last.log 2>&1; \
	  grep -v '^$$\|^- ' $(PIXEL_BUILD)/last.log | tail -5; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(PIXEL_BUILD)/last.log | tail -1 | grep -q '^[1-9][0-9]* passed, 0 failed$$' || status=1; \
	  ! grep -q 'Assertion failed\|^ERROR' $(PIXEL_BUILD)/last.log || status=1; \
	done; exit $$status
endef

.PHONY: pixel pixel-vectors pixel-verilator pixel-icarus pixel-broken pixel-assertions

all: pixel

pixel: pixel-verilator pixel-icarus

pixel-vectors:
	@mkdir -p $(PIXEL_VECTORS)
	python3 pixel_vectors.py --out $(PIXEL_VECTORS)

pixel-verilator: pixel-vectors
	@mkdir -p $(PIXEL_BUILD)/verilator
	verilator $(VERILATOR_FLAGS) --assert --top pixel_tb --Mdir $(PIXEL_BUILD)/verilator -o pixel_tb \
	  $(PIXEL_RTL) $(PIXEL_FILES) > $(PIXEL_BUILD)/verilator.build.log 2>&1 || (tail -30 $(PIXEL_BUILD)/verilator.build.log; exit 1)
	$(call pixel_run_all,$(PIXEL_BUILD)/verilator/pixel_tb,$(PIXEL_RUNS))

pixel-icarus: pixel-vectors
	iverilog $(IVERILOG_FLAGS) -s pixel_tb -o $(PIXEL_BUILD)/pixel_tb.vvp $(PIXEL_RTL) $(PIXEL_FILES)
	$(call pixel_run_all,vvp -n $(PIXEL_BUILD)/pixel_tb.vvp,$(PIXEL_ICARUS_RUNS))

# Show that the bench catches a weak filter without its clip to tc
pixel-broken: pixel-vectors
	@mkdir -p $(PIXEL_BUILD)/broken
	sed 's/if (above_s) begin/if (1'"'"'b0) begin/' $(RTL)/bnr_edge_filter.sv > $(PIXEL_BUILD)/broken/bnr_edge_filter.sv
	! cmp -s $(RTL)/bnr_edge_filter.sv $(PIXEL_BUILD)/broken/bnr_edge_filter.sv
	iverilog $(IVERILOG_FLAGS) -s pixel_tb -o $(PIXEL_BUILD)/broken/pixel_tb.vvp \
	  $(filter-out $(RTL)/bnr_edge_filter.sv,$(PIXEL_RTL)) $(PIXEL_BUILD)/broken/bnr_edge_filter.sv $(PIXEL_FILES)
	vvp -n $(PIXEL_BUILD)/broken/pixel_tb.vvp +case=$(PIXEL_VECTORS)/back2 | tee $(PIXEL_BUILD)/broken/icarus.log | tail -5
	! grep -q '^[1-9][0-9]* passed, 0 failed$$' $(PIXEL_BUILD)/broken/icarus.log
	@echo "broken weak filter clip detected"

# Show that the slot and pair assertions fire: an input that ignores the free-slot count, and a line buffer
# that reads the wrong pair
pixel-assertions: pixel-vectors
	@mkdir -p $(PIXEL_BUILD)/assert_slot $(PIXEL_BUILD)/assert_pair
	sed 's/(slots_accept < 3.(DLY_SLOTS))/1'"'"'b1/' $(RTL)/bnr_axis_in.sv > $(PIXEL_BUILD)/assert_slot/bnr_axis_in.sv
	! cmp -s $(RTL)/bnr_axis_in.sv $(PIXEL_BUILD)/assert_slot/bnr_axis_in.sv
	iverilog $(IVERILOG_FLAGS) -s pixel_tb -o $(PIXEL_BUILD)/assert_slot/pixel_tb.vvp \
	  $(filter-out $(RTL)/bnr_axis_in.sv,$(PIXEL_RTL)) $(PIXEL_BUILD)/assert_slot/bnr_axis_in.sv $(PIXEL_FILES)
	vvp -n $(PIXEL_BUILD)/assert_slot/pixel_tb.vvp +case=$(PIXEL_VECTORS)/w9 +stall=70 > $(PIXEL_BUILD)/assert_slot/icarus.log 2>&1 || true
	grep -m1 'ERROR: .*bnr_delay.sv' $(PIXEL_BUILD)/assert_slot/icarus.log
	sed 's/lbuf_addr\[j\] <= luma_column\[8:1\];/lbuf_addr[j] <= luma_column[8:1] ^ 8'"'"'(luma_return[0]);/' $(RTL)/bnr_linebuf.sv > $(PIXEL_BUILD)/assert_pair/bnr_linebuf.sv
	! cmp -s $(RTL)/bnr_linebuf.sv $(PIXEL_BUILD)/assert_pair/bnr_linebuf.sv
	iverilog $(IVERILOG_FLAGS) -s pixel_tb -o $(PIXEL_BUILD)/assert_pair/pixel_tb.vvp \
	  $(filter-out $(RTL)/bnr_linebuf.sv,$(PIXEL_RTL)) $(PIXEL_BUILD)/assert_pair/bnr_linebuf.sv $(PIXEL_FILES)
	vvp -n $(PIXEL_BUILD)/assert_pair/pixel_tb.vvp +case=$(PIXEL_VECTORS)/w5 > $(PIXEL_BUILD)/assert_pair/icarus.log 2>&1 || true
	grep -m1 'ERROR: .*bnr_linebuf.sv' $(PIXEL_BUILD)/assert_pair/icarus.log
	@echo "slot and pair assertions fire"
