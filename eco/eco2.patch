diff -ruN a/rtl/bnr_axis_in.sv b/rtl/bnr_axis_in.sv
--- a/rtl/bnr_axis_in.sv
+++ b/rtl/bnr_axis_in.sv
@@ -5,12 +5,14 @@
 (
   input  logic        clk,
   input  logic        rst,
+  input  logic        port_enable,
 
   input  logic [31:0] s_axis_tdata,
   input  logic        s_axis_tvalid,
   input  logic        s_axis_tuser,
   input  logic        s_axis_tlast,
   output logic        s_axis_tready,
+  output logic        port_tready,
 
   input  logic [8:0]  width_mb,
   input  logic [8:0]  height_mb,
@@ -43,7 +45,9 @@
 
   localparam int MB_BEATS = 96;
   localparam int LUMA_BEATS = 64;
-  localparam logic [24:0] HOLD_OFF_BEATS = 25'(2 * MB_INTERVAL);
+  // Hold the next picture until at most 168 output beats of the one before remain, so that even a picture of two
+  // MBs has begun to leave before the next one's samples queue behind it
+  localparam logic [24:0] HOLD_OFF_BEATS = 25'(7 * MB_BEATS / 4);
   localparam logic [7:0] PACE_LIMIT = 8'(MB_INTERVAL);
 
   logic        ready;
@@ -66,7 +70,6 @@
   logic        mb_accepted;
 
   logic        size_valid;
-  logic        tiny_picture;
   logic        picture_start;
   logic        mb_first;
   logic        mb_end;
@@ -112,7 +115,6 @@
 
   // Settings of the picture
   assign size_valid = (width_mb != 9'd0) & (height_mb != 9'd0);
-  assign tiny_picture = ((width_mb == 9'd1) & (height_mb <= 9'd2)) | ((width_mb == 9'd2) & (height_mb == 9'd1));
 
   // Classify the registered beat, dropping a first beat whose picture size was just cleared
   assign picture_start = in_valid & ~in_picture & in_user & size_valid;
@@ -147,7 +149,7 @@
   assign after_first = ~in_picture_next | (beat_next == 7'd0) | offer_end;
   assign after_picture = ~in_picture_next | (offer_end & row_last & bottom_row);
   assign pace_ok = (pace_next >= PACE_LIMIT - 8'd1);
-  assign picture_ok = tiny_picture | (owed <= HOLD_OFF_BEATS) | ~after_picture;
+  assign picture_ok = (owed <= HOLD_OFF_BEATS) | ~after_picture;
   assign ready_next = ~hold & size_valid & (~after_first | (pace_ok & (slots_accept < 3'(DLY_SLOTS)) & picture_ok));
 
   always_ff @(posedge clk) begin
@@ -166,6 +168,17 @@
     end
   end
 
+  // Copy ready into a register beside the pin, which the core reset clears at once
+  always_ff @(posedge clk or negedge port_enable) begin
+    if (!port_enable) begin
+      port_tready <= 1'b0;
+    end else if (rst) begin
+      port_tready <= 1'b0;
+    end else begin
+      port_tready <= ready_next;
+    end
+  end
+
   // Count MBs and rotate over the delay-buffer slots
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ruN a/rtl/bnr_axis_out.sv b/rtl/bnr_axis_out.sv
--- a/rtl/bnr_axis_out.sv
+++ b/rtl/bnr_axis_out.sv
@@ -4,6 +4,7 @@
   input  logic        clk,
   input  logic        rst,
   input  logic        scan_en,
+  input  logic        port_enable,
 
   // Filtered beats, sent only against credit
   input  logic        beat_valid,
@@ -14,6 +15,7 @@
 
   output logic [31:0] m_axis_tdata,
   output logic        m_axis_tvalid,
+  output logic        port_tvalid,
   output logic        m_axis_tuser,
   output logic        m_axis_tlast,
   input  logic        m_axis_tready
@@ -45,6 +47,19 @@
     end
   end
 
+  // Copy tvalid into a register beside the pin, which the core reset clears at once
+  always_ff @(posedge clk or negedge port_enable) begin
+    if (!port_enable) begin
+      port_tvalid <= 1'b0;
+    end else if (rst) begin
+      port_tvalid <= 1'b0;
+    end else if (load) begin
+      port_tvalid <= (count != '0) | beat_valid;
+    end else begin
+      port_tvalid <= m_axis_tvalid;
+    end
+  end
+
   // Reset the framing bits, since they are control outputs
   logic [33:0] head;
 
diff -ruN a/rtl/bnr_delay.sv b/rtl/bnr_delay.sv
--- a/rtl/bnr_delay.sv
+++ b/rtl/bnr_delay.sv
@@ -94,7 +94,9 @@
   logic [10:0]              return_tag [RETURN_STAGES];
 
   logic [DLY_SLOTS-1:0] slot_held;
+  logic [DLY_SLOTS-1:0] slot_written;
   logic [2:0]           written_mbs;
+  logic                 last_job_taken;
 
   // Writes take their bank, reads use whatever bank is left
   assign write_bank = write_word[0] ^ write_word[3] ^ write_parity;
@@ -214,12 +216,15 @@
   // Free the slot with the last read of its MB
   assign slot_release = completing & current_release;
 
-  // Count MBs written in full and not yet released
+  // Count MBs written in full whose last job is not yet taken. The sequencer moves to the next MB as it hands
+  // over the last job, while the slot is freed only when that job's reads end, so the count drops at the hand-over.
+  assign last_job_taken = job_valid & job_ready & job_release;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       written_mbs <= '0;
     end else begin
-      written_mbs <= written_mbs + 3'(write_valid & write_last) - 3'(slot_release);
+      written_mbs <= written_mbs + 3'(write_valid & write_last) - 3'(last_job_taken);
     end
   end
 
@@ -238,11 +243,26 @@
     end
   end
 
-  // Check that no slot is overwritten before its last read
+  // Track which slots hold an MB written in full, for the read checks below
+  always_ff @(posedge clk) begin
+    for (int s = 0; s < DLY_SLOTS; s++) begin
+      if (rst) begin
+        slot_written[s] <= 1'b0;
+      end else if (write_valid & write_last & (write_slot == 3'(s))) begin
+        slot_written[s] <= 1'b1;
+      end else if (slot_release & (current_slot == 3'(s))) begin
+        slot_written[s] <= 1'b0;
+      end
+    end
+  end
+
+  // Check that no slot is overwritten before its last read, and that every read finds its MB written in full
   always_ff @(posedge clk) begin
     if (!rst) begin
       slot_overwrite: assert (!(write_valid & (write_word == 6'd0) & slot_held[write_slot]));
       slot_read_free: assert (!(issue_own & ~slot_held[current_slot]));
+      slot_read_written: assert (!(issue_own & ~slot_written[current_slot]));
+      slot_pair_written: assert (!(issue_pair & ~slot_written[pair_is_next ? current_next_slot : current_slot]));
       slot_write_bank: assert (!(write_valid & issue_own & (own_bank == write_bank)));
       slot_pair_bank: assert (!(write_valid & issue_pair & (own_bank != write_bank)));
     end
diff -ruN a/rtl/bnr_pixel.sv b/rtl/bnr_pixel.sv
--- a/rtl/bnr_pixel.sv
+++ b/rtl/bnr_pixel.sv
@@ -4,15 +4,18 @@
   input  logic              clk,
   input  logic              rst,
   input  logic              scan_en,
+  input  logic              port_enable,
 
   input  logic [31:0]       s_axis_tdata,
   input  logic              s_axis_tvalid,
   input  logic              s_axis_tuser,
   input  logic              s_axis_tlast,
   output logic              s_axis_tready,
+  output logic              port_tready,
 
   output logic [31:0]       m_axis_tdata,
   output logic              m_axis_tvalid,
+  output logic              port_tvalid,
   output logic              m_axis_tuser,
   output logic              m_axis_tlast,
   input  logic              m_axis_tready,
@@ -125,11 +128,13 @@
   bnr_axis_in u_axis_in (
     .clk             (clk),
     .rst             (rst),
+    .port_enable     (port_enable),
     .s_axis_tdata    (s_axis_tdata),
     .s_axis_tvalid   (s_axis_tvalid),
     .s_axis_tuser    (s_axis_tuser),
     .s_axis_tlast    (s_axis_tlast),
     .s_axis_tready   (s_axis_tready),
+    .port_tready     (port_tready),
     .width_mb        (width_mb),
     .height_mb       (height_mb),
     .hold            (hold),
@@ -318,6 +323,7 @@
     .clk           (clk),
     .rst           (rst),
     .scan_en       (scan_en),
+    .port_enable   (port_enable),
     .beat_valid    (out_valid),
     .beat_data     (out_data),
     .beat_user     (out_user),
@@ -325,6 +331,7 @@
     .beat_taken    (beat_taken),
     .m_axis_tdata  (m_axis_tdata),
     .m_axis_tvalid (m_axis_tvalid),
+    .port_tvalid   (port_tvalid),
     .m_axis_tuser  (m_axis_tuser),
     .m_axis_tlast  (m_axis_tlast),
     .m_axis_tready (m_axis_tready)
diff -ruN a/rtl/slaney_bnr.sv b/rtl/slaney_bnr.sv
--- a/rtl/slaney_bnr.sv
+++ b/rtl/slaney_bnr.sv
@@ -113,6 +113,17 @@
   logic [7:0]         tc_scale;
   logic [63:0][16:0]  wmat;
 
+  // Synchronize the memory-test mode, which changes while clk runs. Its one output holds the pixel input and
+  // allows BIST starts, so that the input's two ready registers always agree.
+  logic               bist_mode_sync;
+
+  bnr_sync u_bist_mode_sync (
+    .clk (clk),
+    .rst (1'b0),
+    .d   (bist_mode),
+    .q   (bist_mode_sync)
+  );
+
   bnr_core_regs u_core_regs (
     .clk             (clk),
     .rst             (rst),
@@ -130,7 +141,7 @@
     .pic_start       (pic_start),
     .last_est        (est_value),
     .last_est_valid  (est_valid),
-    .bist_mode       (bist_mode),
+    .bist_mode       (bist_mode_sync),
     .bist_start_pin  (bist_start),
     .bist_busy       (mbist_busy),
     .bist_done       (mbist_done),
@@ -516,6 +527,8 @@
   // Pixel path
   logic              pixel_tready;
   logic              pixel_tvalid;
+  logic              port_tready;
+  logic              port_tvalid;
   logic [1:0]        dly_ce;
   logic [1:0]        dly_we;
   logic [1:0][6:0]   dly_addr;
@@ -529,19 +542,22 @@
   logic              pixel_hold;
 
   // Hold the input from the start pulse on, since init_busy rises a cycle later
-  assign pixel_hold = init_start | init_busy | bist_mode | mbist_busy;
+  assign pixel_hold = init_start | init_busy | bist_mode_sync | mbist_busy;
 
   bnr_pixel u_pixel (
     .clk             (clk),
     .rst             (rst),
     .scan_en         (scan_en),
+    .port_enable     (pixel_enable),
     .s_axis_tdata    (s_axis_tdata),
     .s_axis_tvalid   (s_axis_tvalid),
     .s_axis_tuser    (s_axis_tuser),
     .s_axis_tlast    (s_axis_tlast),
     .s_axis_tready   (pixel_tready),
+    .port_tready     (port_tready),
     .m_axis_tdata    (m_axis_tdata),
     .m_axis_tvalid   (pixel_tvalid),
+    .port_tvalid     (port_tvalid),
     .m_axis_tuser    (m_axis_tuser),
     .m_axis_tlast    (m_axis_tlast),
     .m_axis_tready   (m_axis_tready),
@@ -573,9 +589,10 @@
     .lbuf_rdata      (lbuf_rdata)
   );
 
-  // Gate the stream handshakes with the asynchronously asserted reset
-  assign s_axis_tready = pixel_tready & pixel_enable;
-  assign m_axis_tvalid = pixel_tvalid & pixel_enable;
+  // Drive the stream handshakes from their port registers, which the synchronized core reset clears
+  // asynchronously. Each equals the gated register of release 1.0 in every cycle.
+  assign s_axis_tready = port_tready;
+  assign m_axis_tvalid = port_tvalid;
 
   // Line buffers
   bnr_sram_lbuf u_lbuf_y0 (
--- a/tb/slaney_bnr_tb.sv
+++ b/tb/slaney_bnr_tb.sv
@@ -204,6 +204,10 @@
   int pictures_checked = 0;
   longint beats_checked = 0;
   int latency_max = 0;
+  bit latency_tally = 1'b0;
+  int latency_over = 0;
+  int latency_worst_picture = 0;
+  int latency_worst_beat = 0;
 
   // Verdict
   task automatic finish_run();
@@ -402,6 +406,16 @@
     return expected_queue.size() * picture_beats - expected_beat;
   endfunction
 
+  // Output beats of the newest started picture not yet taken. Only the previous picture counts toward the next
+  // picture's hold-off, so pictures of at most 192 output beats can start while two earlier ones are still leaving.
+  function automatic int previous_outstanding();
+    if (expected_queue.size() == 0)
+      return 0;
+    if (expected_queue.size() == 1)
+      return picture_beats - expected_beat;
+    return picture_beats;
+  endfunction
+
   // Stream monitors and drivers
   always @(posedge clk) begin : stream
     bit input_taken;
@@ -409,7 +423,7 @@
     int outstanding;
     input_taken = s_axis_tvalid && s_axis_tready;
     output_taken = m_axis_tvalid && m_axis_tready;
-    outstanding = outputs_outstanding();
+    outstanding = previous_outstanding();
     cycle <= cycle + 1;
     if (cycle > watchdog_cycles) begin
       report_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
@@ -476,10 +490,17 @@
       latency = cycle - accept_cycle[accept_index];
       if (accept_cycle[accept_index] < 0)
         report_error($sformatf("output beat %0d left before input beat %0d was accepted", index, expected_queue[0] + in_offset));
-      else if (latency > latency_max)
+      else if (latency > latency_max) begin
         latency_max = int'(latency);
-      if (sustained && latency > LatencyLimit && accept_cycle[accept_index] >= 0)
-        report_error($sformatf("output beat %0d: latency %0d cycles over %0d", index, latency, LatencyLimit));
+        latency_worst_picture = pictures_checked;
+        latency_worst_beat = expected_beat;
+      end
+      if (sustained && latency > LatencyLimit && accept_cycle[accept_index] >= 0) begin
+        if (latency_tally)
+          latency_over++;
+        else
+          report_error($sformatf("output beat %0d: latency %0d cycles over %0d", index, latency, LatencyLimit));
+      end
     end
     beats_checked++;
     expected_beat++;
@@ -1867,38 +1888,277 @@
     check_idle_status(32'h0);
   endtask
 
-  // Run
-  initial begin
-    for (int i = 0; i < MaxBeats; i++)
-      accept_cycle[i] = -1;
-    forget_settings();
-    if ($value$plusargs("test=%s", test_name))
-      ;
-    if ($value$plusargs("case=%s", case_name))
-      ;
-    if ($value$plusargs("seed=%d", seed))
-      ;
-    void'($urandom(seed));
-    case (test_name)
-      "workload": watchdog_cycles = 60000;
-      "stress": watchdog_cycles = 100000;
-      "wide": watchdog_cycles = 500000;
-      "small": watchdog_cycles = 40000;
-      "regs": watchdog_cycles = 60000;
-      "reset_core": watchdog_cycles = 120000;
-      "reset_apb": watchdog_cycles = 60000;
-      "reset_both": watchdog_cycles = 60000;
-      "bist": watchdog_cycles = 100000;
-      "bist_fault": watchdog_cycles = 40000;
-      "hist": watchdog_cycles = 40000;
-      default: begin
-        report_error($sformatf("unknown test %s", test_name));
-        finish_run();
+  // stall_pause
+  localparam int PauseMb = 5;
+  localparam int PauseBeat = 70;
+  localparam int OutputHoldCycles = 1000;
+  localparam int PauseCycles = 700;
+
+  task automatic test_stall_pause();
+    longint first_cycle;
+    int started;
+    load_case(case_name == "" ? "size_6x1" : case_name);
+    if (width_mb * height_mb <= PauseMb) begin
+      report_error($sformatf("stall_pause needs a picture of more than %0d MBs", PauseMb));
+      return;
+    end
+    start_run();
+    apply_settings();
+
+    // Hold the output from the first beat on, and stop the source inside the Cb block of MB 5
+    progress($sformatf("stall_pause: output held %0d cycles from the first beat, input paused %0d cycles after beat %0d of MB %0d",
+                       OutputHoldCycles, PauseCycles, PauseBeat, PauseMb));
+    sink_stop = 1'b1;
+    src_limit = PauseMb * MbBeats + PauseBeat;
+    started = pictures_started;
+    queue_pictures(1);
+    while (pictures_started == started)
+      @(posedge clk);
+    first_cycle = cycle;
+    fork
+      begin
+        wait_cycles(OutputHoldCycles);
+        sink_stop = 1'b0;
+        progress("stall_pause: output released");
+      end
+      begin
+        while (src_pos <= PauseMb * MbBeats)
+          @(posedge clk);
+        progress($sformatf("stall_pause: MB %0d entered %0d cycles after the first beat", PauseMb, cycle - first_cycle));
+        while (src_pos < src_limit)
+          @(posedge clk);
+        progress($sformatf("stall_pause: source paused %0d cycles after the first beat", cycle - first_cycle));
+        wait_cycles(PauseCycles);
+        src_limit = -1;
+      end
+    join
+    wait_pictures("stall_pause");
+    check_last_est(case_mbs - 1);
+    check_idle_status(32'h0);
+  endtask
+
+  // stall_random
+  localparam int PauseMin = 100;
+  localparam int PauseMax = 1500;
+
+  task automatic test_stall_random();
+    string names [6];
+    int pauses;
+    int points [$];
+    int lengths [$];
+    string plan;
+    names = '{"size_3x1", "size_4x1", "size_6x1", "size_3x2", "size_5x2", "size_8x2"};
+    start_run();
+    for (int round = 0; round < 2; round++) begin
+      foreach (names[n]) begin
+        load_case(names[n]);
+        apply_settings();
+
+        // Choose up to three pauses at increasing beats of the picture
+        pauses = 1 + $urandom_range(2);
+        points.delete();
+        lengths.delete();
+        for (int p = 0; p < pauses; p++)
+          points.push_back(1 + $urandom_range(picture_beats - 2));
+        points.sort();
+        plan = "";
+        foreach (points[p]) begin
+          lengths.push_back(PauseMin + $urandom_range(PauseMax - PauseMin));
+          plan = {plan, $sformatf(" %0d cycles after beat %0d (MB %0d beat %0d);", lengths[p], points[p],
+                                  points[p] / MbBeats, points[p] % MbBeats)};
+        end
+        progress($sformatf("stall_random: %s, sink ready in half the cycles, pauses%s", names[n], plan));
+
+        // Take beats in about half of the cycles and pause the source at each point
+        burst_percent = 50;
+        burst_max = 1;
+        queue_pictures(1);
+        foreach (points[p]) begin
+          src_limit = points[p];
+          while (src_pos < src_limit)
+            @(posedge clk);
+          wait_cycles(lengths[p]);
+        end
+        src_limit = -1;
+        wait_pictures($sformatf("stall_random, %s", names[n]));
+        burst_percent = 0;
+        check_idle_status(32'h0);
+      end
+    end
+  endtask
+
+  // latency
+  task automatic test_latency();
+    string names [8];
+    int repeats [8];
+    names = '{"size_2x1", "size_1x2", "size_3x1", "size_2x2", "size_4x1", "size_3x2", "single", "wide2"};
+    repeats = '{1, 3, 3, 3, 3, 3, 3, 1};
+    start_run();
+
+    // Count the samples over the limit for each size, so that every size is measured
+    latency_tally = 1'b1;
+    foreach (names[n]) begin
+      load_case(names[n]);
+      apply_settings();
+      sustained = 1'b1;
+      clear_figures();
+      latency_over = 0;
+      queue_pictures(repeats[n]);
+      wait_pictures($sformatf("latency, %s", names[n]));
+      sustained = 1'b0;
+      progress($sformatf("latency: %0d x %0d, %0d pictures back to back, worst sample %0d cycles (picture %0d, output beat %0d), %0d output beats over %0d",
+                         width_mb, height_mb, repeats[n] * case_pictures, latency_max,
+                         latency_worst_picture - (pictures_checked - repeats[n] * case_pictures), latency_worst_beat,
+                         latency_over, LatencyLimit));
+      if (latency_over > 0)
+        report_error($sformatf("latency of %0d x %0d pictures back to back: %0d output beats over %0d cycles, worst %0d",
+                               width_mb, height_mb, latency_over, LatencyLimit, latency_max));
+    end
+    latency_tally = 1'b0;
+    check_idle_status(32'h0);
+  endtask
+
+  // bist_entry
+  localparam int BistEntryPasses = 6;
+  localparam int BistSettleCycles = 8;
+
+  task automatic set_bist_mode_random_phase(input bit value, output real phase);
+    @(posedge clk);
+    phase = 0.05 + 0.9 * real'($urandom_range(1000)) / 1000.0;
+    #(phase * period_ns);
+    bist_mode = value;
+  endtask
+
+  task automatic wait_status_idle(input string what);
+    logic [31:0] data;
+    int tries;
+    data = 32'h3;
+    for (tries = 0; tries < 200 && data[1:0] != 2'b00; tries++)
+      reg_read(AddrStatus, data);
+    if (data[1:0] != 2'b00)
+      report_error($sformatf("%s: STATUS still reads %08h, with a picture in flight or the core initializing", what, data));
+  endtask
+
+  task automatic test_bist_entry();
+    int started;
+    int taken;
+    int cycles_read;
+    real phase;
+    load_case(case_name == "" ? "size_3x1" : case_name);
+    start_run();
+    apply_settings();
+    for (int pass = 0; pass < BistEntryPasses; pass++) begin
+
+      // Offer two pictures back to back and raise bist_mode at a random cycle and phase
+      started = pictures_started;
+      queue_pictures(2);
+      while (pictures_started == started)
+        @(posedge clk);
+      wait_cycles($urandom_range(3 * picture_beats));
+      if (!src_active && play_queue.size() == 0)
+        queue_pictures(1);
+      set_bist_mode_random_phase(1'b1, phase);
+      progress($sformatf("bist_entry: pass %0d, bist_mode rose at phase %0.2f with beat %0d of picture %0d offered (%0s)",
+                         pass, phase, src_pos % picture_beats, pictures_started, wait_first ? "between pictures" : "inside a picture"));
+
+      // Allow beats on the first edges while the rise reaches the input, as the bist test does
+      taken = src_pos;
+      wait_cycles(BistSettleCycles);
+      no_input_reason = "while bist_mode is high";
+      expect_no_input = 1'b1;
+      if (src_pos != taken)
+        progress($sformatf("bist_entry: %0d beats taken after bist_mode rose", src_pos - taken));
+
+      if (!wait_first) begin
+        // A picture partly in stays in flight, so leave bist_mode again without a run
+        wait_cycles(100 + $urandom_range(400));
+        reg_check(AddrStatus, 32'h1, 32'h0000_0009);
+      end else begin
+        // Run as the test guide describes, once no picture is in flight
+        wait_status_idle("bist_entry");
+        if (pass % 2 == 0) begin
+          bist_run_by_pin(cycles_read);
+        end else begin
+          bist_done_cycle = -1;
+          reg_write(AddrBistCtrl, 32'h1, 1'b0);
+          wait_bist_done("bist_entry, run by BIST_CTRL");
+        end
+        check_bist_pass();
+        release_cycle = bist_done_cycle;
+        wait_cycles($urandom_range(200));
       end
+
+      // Lower bist_mode at a random phase with the source still offering its beat
+      expect_no_input = 1'b0;
+      set_bist_mode_random_phase(1'b0, phase);
+      progress($sformatf("bist_entry: pass %0d, bist_mode fell at phase %0.2f with beat %0d offered", pass, phase,
+                         src_pos % picture_beats));
+      wait_pictures($sformatf("bist_entry, pass %0d", pass));
+      check_idle_status(32'h0);
+    end
+  endtask
+
+  // Settle the bench between tests of one run
+  task automatic clear_bench_state();
+    @(posedge clk);
+    #(PinDriveDelay * period_ns);
+    bist_mode = 1'b0;
+    bist_start = 1'b0;
+    sustained = 1'b0;
+    latency_tally = 1'b0;
+    gap_percent = 0;
+    burst_percent = 0;
+    burst_max = 1;
+    sink_stop = 1'b0;
+    src_limit = -1;
+    track = 1'b1;
+    expect_no_input = 1'b0;
+    inject_tlast_set = -1;
+    inject_tlast_clear = -1;
+    inject_tuser_set = -1;
+    clear_figures();
+  endtask
+
+  // Test list
+  string then_text = "";
+  string test_list [$];
+  int pictures_before = 0;
+  longint beats_before = 0;
+
+  function automatic void split_names(input string text, ref string names [$]);
+    int first;
+    first = 0;
+    for (int i = 0; i <= text.len(); i++)
+      if (i == text.len() || text[i] == ",") begin
+        if (i > first)
+          names.push_back(text.substr(first, i - 1));
+        first = i + 1;
+      end
+  endfunction
+
+  function automatic longint test_watchdog(input string name);
+    case (name)
+      "workload": return 60000;
+      "stress": return 100000;
+      "wide": return 500000;
+      "small": return 40000;
+      "regs": return 60000;
+      "reset_core": return 120000;
+      "reset_apb": return 60000;
+      "reset_both": return 60000;
+      "bist": return 100000;
+      "bist_fault": return 40000;
+      "hist": return 40000;
+      "stall_pause": return 20000;
+      "stall_random": return 150000;
+      "latency": return 300000;
+      "bist_entry": return 100000;
+      default: return 0;
     endcase
-    $display("test %s, case %s, seed %0d, clk period %0.3f ns", test_name, case_name == "" ? "default" : case_name,
-             seed, period_ns);
-    case (test_name)
+  endfunction
+
+  task automatic run_test(input string name);
+    case (name)
       "workload": test_workload();
       "stress": test_stress();
       "wide": test_wide();
@@ -1910,17 +2170,64 @@
       "bist": test_bist();
       "bist_fault": test_bist_fault();
       "hist": test_hist();
+      "stall_pause": test_stall_pause();
+      "stall_random": test_stall_random();
+      "latency": test_latency();
+      "bist_entry": test_bist_entry();
       default: ;
     endcase
+  endtask
 
-    // Nothing may be left over
-    wait_cycles(200);
-    if (track && (expected_queue.size() > 0 || !wait_first))
-      report_error($sformatf("run ends with %0d output beats outstanding", outputs_outstanding()));
-    if (m_axis_tvalid && track)
-      report_error("output beat offered after the last expected beat");
-    progress($sformatf("test %s ends: %0d pictures and %0d beats checked, %0d errors", test_name, pictures_checked,
-                       beats_checked, errors));
+  // Run
+  initial begin
+    for (int i = 0; i < MaxBeats; i++)
+      accept_cycle[i] = -1;
+    forget_settings();
+    if ($value$plusargs("test=%s", test_name))
+      ;
+    if ($value$plusargs("case=%s", case_name))
+      ;
+    if ($value$plusargs("seed=%d", seed))
+      ;
+    void'($urandom(seed));
+
+    // Tests named by +then run after the first, in order, with one watchdog over all of them
+    test_list.push_back(test_name);
+    if ($value$plusargs("then=%s", then_text))
+      split_names(then_text, test_list);
+    watchdog_cycles = 0;
+    foreach (test_list[i]) begin
+      if (test_watchdog(test_list[i]) == 0) begin
+        report_error($sformatf("unknown test %s", test_list[i]));
+        finish_run();
+      end
+      watchdog_cycles += test_watchdog(test_list[i]);
+    end
+
+    foreach (test_list[i]) begin
+      test_name = test_list[i];
+      pictures_before = pictures_checked;
+      beats_before = beats_checked;
+
+      // Start each later test from the bench's idle state and the run's seed, as if it ran alone
+      if (i > 0) begin
+        case_name = "";
+        clear_bench_state();
+        void'($urandom(seed));
+      end
+      $display("test %s, case %s, seed %0d, clk period %0.3f ns", test_name, case_name == "" ? "default" : case_name,
+               seed, period_ns);
+      run_test(test_name);
+
+      // Nothing may be left over
+      wait_cycles(200);
+      if (track && (expected_queue.size() > 0 || !wait_first))
+        report_error($sformatf("run ends with %0d output beats outstanding", outputs_outstanding()));
+      if (m_axis_tvalid && track)
+        report_error("output beat offered after the last expected beat");
+      progress($sformatf("test %s ends: %0d pictures and %0d beats checked, %0d errors", test_name,
+                         pictures_checked - pictures_before, beats_checked - beats_before, errors));
+    end
     progress($sformatf("APB accesses away from core resets with 0, 1, 2, 3, 4, 5 wait states: %0d, %0d, %0d, %0d, %0d, %0d",
                        wait_counts[0], wait_counts[1], wait_counts[2], wait_counts[3], wait_counts[4], wait_counts[5]));
     finish_run();
