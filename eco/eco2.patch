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
@@ -95,6 +95,7 @@
 
   logic [DLY_SLOTS-1:0] slot_held;
   logic [2:0]           written_mbs;
+  logic                 last_job_taken;
 
   // Writes take their bank, reads use whatever bank is left
   assign write_bank = write_word[0] ^ write_word[3] ^ write_parity;
@@ -214,12 +215,15 @@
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
