// Pixel path unit testbench

`timescale 1ns / 1ps

module pixel_tb;

  localparam int MAX_BEATS = 200000;
  localparam int MAX_MBS = 2048;
  localparam int IDLE_LIMIT = 20000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic [31:0]       s_axis_tdata;
  logic              s_axis_tvalid;
  logic              s_axis_tuser;
  logic              s_axis_tlast;
  logic              s_axis_tready;
  logic [31:0]       m_axis_tdata;
  logic              m_axis_tvalid;
  logic              m_axis_tuser;
  logic              m_axis_tlast;
  logic              m_axis_tready;
  logic [8:0]        width_mb;
  logic [8:0]        height_mb;
  logic [7:0]        alpha_scale;
  logic [7:0]        beta_scale;
  logic [7:0]        tc_scale;
  logic              luma_valid;
  logic [31:0]       luma_data;
  logic              luma_mb_first;
  logic              luma_row_first;
  logic              luma_pic_first;
  logic              est_valid;
  logic [4:0]        est_value;
  logic              in_flight;
  logic              pic_start;
  logic              framing_err_set;
  logic [1:0]        dly_ce;
  logic [1:0]        dly_we;
  logic [1:0][6:0]   dly_addr;
  logic [1:0][63:0]  dly_wdata;
  logic [1:0][63:0]  dly_rdata;
  logic [5:0]        lbuf_ce;
  logic [5:0]        lbuf_we;
  logic [5:0][7:0]   lbuf_addr;
  logic [5:0][255:0] lbuf_wdata;
  logic [5:0][255:0] lbuf_rdata;
  logic [15:0]       bist_fail;
  logic              hold;
  logic              scan_en;

  logic [31:0] info [7];
  logic [33:0] in_beats [MAX_BEATS];
  logic [33:0] out_beats [MAX_BEATS];
  logic [7:0]  est_words [MAX_MBS];
  logic [31:0] map_words [MAX_BEATS];
  logic [31:0] settings [1];

  string  case_dir;
  int     gaps;
  int     stall;
  int     seed;
  int     est_delay;
  int     est_jitter;
  int     in_count;
  int     out_count;
  int     mb_count;
  int     pictures;
  int     cycle;
  int     in_index;
  int     out_index;
  int     est_index;
  int     passed;
  int     failed;
  int     idle;
  int     in_time [MAX_BEATS];
  int     est_due [MAX_MBS];
  int     est_time [MAX_MBS];
  int     luma_mbs;
  int     first_beat_time [MAX_MBS];
  int     accepted_mbs;
  int     latency_max;
  int     interval_min;
  int     interval_max;
  int     interval_sum;
  int     interval_count;
  int     start_slack_max;
  int     output_mb;
  int     output_mbs_per_picture;
  int     stream_gaps;
  int     framing_errors;
  int     delay;
  int     verbose;
  int     latency_beat;
  int     est_seen;
  int     junk_left;
  int     reset_at;
  int     size_late;
  int     bank_writes;
  int     bank_reads;
  int     framing;
  int     last_end;
  logic   in_mb;
  logic   offered_last;
  logic [33:0] offered_beat;
  logic   offered_pending;

  always #0.5 clk = ~clk;

  bnr_pixel u_pixel (.*);

  // Memories with their wrappers
  for (genvar b = 0; b < 2; b++) begin : g_dly
    bnr_sram_dly u_dly_bank (
      .clk        (clk),
      .scan_mode  (1'b0),
      .ce         (dly_ce[b]),
      .we         (dly_we[b]),
      .addr       (dly_addr[b]),
      .wdata      (dly_wdata[b]),
      .rdata      (dly_rdata[b]),
      .bist_en    (1'b0),
      .bist_ce    (1'b0),
      .bist_we    (1'b0),
      .bist_addr  (8'd0),
      .bist_pat   (2'd0),
      .bist_cmp   (1'b0),
      .bist_clear (1'b0),
      .bist_fail  (bist_fail[14+b])
    );
  end

  for (genvar j = 0; j < 6; j++) begin : g_lbuf
    bnr_sram_lbuf u_lbuf (
      .clk        (clk),
      .scan_mode  (1'b0),
      .ce         (lbuf_ce[j]),
      .we         (lbuf_we[j]),
      .addr       (lbuf_addr[j]),
      .wdata      (lbuf_wdata[j]),
      .rdata      (lbuf_rdata[j]),
      .bist_en    (1'b0),
      .bist_ce    (1'b0),
      .bist_we    (1'b0),
      .bist_addr  (8'd0),
      .bist_pat   (2'd0),
      .bist_cmp   (1'b0),
      .bist_clear (1'b0),
      .bist_fail  (bist_fail[j])
    );
  end

  function automatic int latency_mb(int beat);
    int count;
    count = 0;
    for (int i = 0; i < beat; i++) begin
      if (out_beats[i][33]) count++;
    end
    return count;
  endfunction

  function automatic int chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("no +case given");
      $finish;
    end
    if (!$value$plusargs("gaps=%d", gaps)) gaps = 0;
    if (!$value$plusargs("stall=%d", stall)) stall = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("est_delay=%d", est_delay)) est_delay = 178;
    if (!$value$plusargs("est_jitter=%d", est_jitter)) est_jitter = 0;
    if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
    if (!$value$plusargs("junk=%d", junk_left)) junk_left = 0;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    if (!$value$plusargs("framing=%d", framing)) framing = 0;
    void'($urandom(seed));
    $readmemh({case_dir, "/info.hex"}, info);
    $readmemh({case_dir, "/in.hex"}, in_beats);
    $readmemh({case_dir, "/out.hex"}, out_beats);
    $readmemh({case_dir, "/est.hex"}, est_words);
    $readmemh({case_dir, "/map.hex"}, map_words);
    $readmemh({case_dir, "/settings.hex"}, settings);
    in_count = info[0];
    out_count = info[1];
    mb_count = info[3];
    pictures = info[6];
    if (!$value$plusargs("size_late=%d", size_late)) size_late = 0;
    width_mb = (size_late > 0) ? 9'd0 : info[4][8:0];
    height_mb = (size_late > 0) ? 9'd0 : info[5][8:0];
    alpha_scale = settings[0][7:0];
    beta_scale = settings[0][15:8];
    tc_scale = settings[0][23:16];
    output_mbs_per_picture = info[4] * (info[5] + 1);
    $display("case %s: %0d x %0d MBs, %0d pictures, %0d input beats, %0d output beats, gaps %0d%%, stall %0d%%",
             case_dir, info[4], info[5], pictures, in_count, out_count, gaps, stall);
  end

  // Picture size written only some time after reset, when asked
  initial begin
    wait (size_late > 0);
    wait (cycle == size_late);
    width_mb = info[4][8:0];
    height_mb = info[5][8:0];
  end

  // Reset, and optionally once more in mid-picture, after which the case starts again from its first beat
  initial begin
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    if (reset_at > 0) begin
      wait (cycle == reset_at);
      rst <= 1'b1;
      repeat (5) @(posedge clk);
      $display("reset in mid-picture at cycle %0d after %0d input and %0d output beats", reset_at, in_index,
               out_index);
      in_index = 0;
      out_index = 0;
      est_index = 0;
      est_seen = 0;
    bank_writes = 0;
    bank_reads = 0;
      luma_mbs = 0;
      accepted_mbs = 0;
      output_mb = 0;
      in_mb = 1'b0;
      offered_pending = 1'b0;
      last_end = 0;
      passed = 0;
      rst <= 1'b0;
    end
  end

  // Counters shared by the drivers and monitors
  initial begin
    cycle = 0;
    in_index = 0;
    out_index = 0;
    est_index = 0;
    est_seen = 0;
    passed = 0;
    failed = 0;
    idle = 0;
    luma_mbs = 0;
    accepted_mbs = 0;
    latency_max = 0;
    interval_min = 1 << 30;
    interval_max = 0;
    interval_sum = 0;
    interval_count = 0;
    start_slack_max = -1000;
    output_mb = 0;
    stream_gaps = 0;
    last_end = 0;
    framing_errors = 0;
    in_mb = 1'b0;
    offered_pending = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    est_valid = 1'b0;
    est_value = '0;
    hold = 1'b0;
    scan_en = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Input: offer the beats in order, with random gaps
  always @(posedge clk) begin
    if (!rst) begin
      if (s_axis_tvalid && s_axis_tready && junk_left > 0) begin
        junk_left--;
      end else if (s_axis_tvalid && s_axis_tready) begin
        in_time[in_index] = cycle;
        if (in_index % 96 == 0) begin
          first_beat_time[accepted_mbs] = cycle;
          if (accepted_mbs % (mb_count / pictures) != 0) begin
            delay = cycle - first_beat_time[accepted_mbs - 1];
            interval_sum += delay;
            interval_count++;
            if (delay < interval_min) interval_min = delay;
            if (delay > interval_max) interval_max = delay;
          end
          accepted_mbs++;
        end
        in_index++;
      end
      if (!(s_axis_tvalid && !s_axis_tready)) begin
        if (junk_left > 0 && !chance(gaps)) begin
          s_axis_tvalid <= 1'b1;
          {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= {1'($urandom % 2), 1'b0, 32'($urandom)};
        end else if (junk_left == 0 && in_index < in_count && !chance(gaps)) begin
          s_axis_tvalid <= 1'b1;
          {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= in_beats[in_index];
          if (framing && in_index == 96 + 50) s_axis_tlast <= 1'b1;
          if (framing && in_index == 2 * 96 + 95) s_axis_tlast <= 1'b0;
          if (framing && in_index == 3 * 96 + 10) s_axis_tuser <= 1'b1;
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // Estimates: one per MB, a fixed time after the MB's first luma beat
  always @(posedge clk) begin
    est_valid <= 1'b0;
    if (!rst) begin
      if (luma_valid && luma_mb_first) begin
        delay = est_delay - ((est_jitter > 0) ? ($urandom % (est_jitter + 1)) : 0);
        est_due[luma_mbs] = cycle + delay;
        if (luma_mbs > 0 && est_due[luma_mbs] <= est_due[luma_mbs - 1]) begin
          est_due[luma_mbs] = est_due[luma_mbs - 1] + 1;
        end
        luma_mbs++;
      end
      if (est_index < luma_mbs && est_due[est_index] <= cycle) begin
        est_valid <= 1'b1;
        est_value <= est_words[est_index][4:0];
        est_index++;
      end
    end
  end

  // Record when each estimate reaches the pixel path
  always @(posedge clk) begin
    if (!rst && est_valid) begin
      est_time[est_seen] = cycle;
      est_seen++;
    end
  end

  // Output start against the estimate that allows it, or the end of the previous MB
  task automatic note_start();
    int picture_mb;
    int row;
    int column;
    int mb;
    int allowed;
    int allowed_time;
    picture_mb = output_mb % output_mbs_per_picture;
    row = picture_mb / info[4];
    column = picture_mb % info[4];
    if (row < info[5]) begin
      mb = (output_mb / output_mbs_per_picture) * (mb_count / pictures) + picture_mb;
      allowed = (column == info[4] - 1) ? mb : mb + 1;
      allowed_time = (est_time[allowed] < last_end) ? last_end : est_time[allowed];
      if (cycle - allowed_time > start_slack_max) start_slack_max = cycle - allowed_time;
      if (verbose) begin
        $display("output MB %0d (row %0d, column %0d) offered at %0d, %0d cycles after estimate %0d or the previous MB",
                 output_mb, row, column, cycle, cycle - allowed_time, allowed);
      end
    end
  endtask

  // Output: random backpressure, compare every beat
  always @(posedge clk) begin
    if (!rst) begin
      if (m_axis_tvalid && !in_mb && !offered_pending) begin
        note_start();
        offered_pending = 1'b1;
      end
      if (m_axis_tvalid && m_axis_tready) begin
        offered_pending = 1'b0;
        if (out_index >= out_count) begin
          $display("FAIL beat %0d beyond the %0d expected", out_index, out_count);
          failed++;
        end else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== out_beats[out_index]) begin
          if (failed < 20) begin
            $display("FAIL beat %0d (output MB %0d, beat %0d): got %09h, expected %09h", out_index,
                     output_mb, out_index % 96, {m_axis_tlast, m_axis_tuser, m_axis_tdata}, out_beats[out_index]);
          end
          failed++;
        end else begin
          passed++;
        end
        if (out_index < out_count && map_words[out_index] != 32'hffffffff) begin
          delay = cycle - in_time[map_words[out_index]];
          if (delay > latency_max) begin
            latency_max = delay;
            latency_beat = out_index;
          end
        end
        if (m_axis_tlast) begin
          last_end = cycle + 1;
          output_mb++;
          if (output_mb % output_mbs_per_picture == 0) begin
            $display("[%0d] picture %0d out, %0d beats so far, %0d failed", cycle,
                     output_mb / output_mbs_per_picture - 1, out_index + 1, failed);
          end
          in_mb = 1'b0;
        end else begin
          in_mb = 1'b1;
        end
        out_index++;
        idle = 0;
      end else begin
        idle++;
        if (stall == 0 && in_mb) begin
          stream_gaps++;
          if (verbose) begin
            $display("idle cycle %0d inside output MB %0d before beat %0d", cycle, output_mb, out_index);
          end
        end
      end
      m_axis_tready <= !chance(stall);
    end
  end

  // Count the delay-buffer bank accesses
  always @(posedge clk) begin
    if (!rst) begin
      for (int b = 0; b < 2; b++) begin
        if (dly_ce[b] && dly_we[b]) bank_writes++;
        if (dly_ce[b] && !dly_we[b]) bank_reads++;
      end
    end
  end

  // AXI4-Stream rule: an offered beat stays until it is taken
  always @(posedge clk) begin
    if (!rst) begin
      if (offered_last && !(m_axis_tvalid && {m_axis_tlast, m_axis_tuser, m_axis_tdata} == offered_beat)) begin
        $display("FAIL offered beat withdrawn or changed at cycle %0d", cycle);
        failed++;
      end
      offered_last <= m_axis_tvalid && !m_axis_tready;
      offered_beat <= {m_axis_tlast, m_axis_tuser, m_axis_tdata};
      if (framing_err_set) framing_errors++;
    end else begin
      offered_last <= 1'b0;
    end
  end

  // End of run
  always @(posedge clk) begin
    if (!rst && (out_index >= out_count || idle > IDLE_LIMIT)) begin
      repeat (20) @(posedge clk);
      if (out_index < out_count) begin
        $display("FAIL stopped after %0d of %0d output beats (%0d of %0d input beats taken)", out_index,
                 out_count, in_index, in_count);
        failed++;
      end
      if (in_flight) begin
        $display("FAIL in_flight still high after the last beat");
        failed++;
      end
      if (framing_errors != (framing ? 3 : 0)) begin
        $display("FAIL %0d framing errors reported, %0d expected", framing_errors, framing ? 3 : 0);
        failed++;
      end else if (framing) begin
        $display("framing errors: %0d reported as expected", framing_errors);
      end
      if (stall == 0 && stream_gaps != 0) begin
        $display("FAIL %0d idle cycles inside output MBs with the output ready", stream_gaps);
        failed++;
      end
      if (interval_count > 0) begin
        $display("MB interval: min %0d, max %0d, mean %0d.%02d cycles", interval_min, interval_max,
                 interval_sum / interval_count, (100 * interval_sum / interval_count) % 100);
      end
      $display("delay-buffer accesses per MB: %0d writes, %0d reads, over two banks of 96 cycles each",
               bank_writes / mb_count, bank_reads / mb_count);
      $display("latency: max %0d cycles, output beat %0d (output MB %0d), input beat %0d (MB %0d)", latency_max,
               latency_beat, latency_mb(latency_beat), map_words[latency_beat], map_words[latency_beat] / 96);
      $display("output MB start after its estimate or the previous MB's end: max %0d cycles", start_slack_max);
      if (gaps == 0 && stall == 0 && reset_at == 0) begin
        if (interval_count > 0 && interval_max > 96) begin
          $display("FAIL MB interval %0d cycles at full rate, limit 96", interval_max);
          failed++;
        end
        if (latency_max > 336) begin
          $display("FAIL latency %0d cycles, limit 336", latency_max);
          failed++;
        end
        if (start_slack_max > 36) begin
          $display("FAIL output MB started %0d cycles after its estimate, limit 36", start_slack_max);
          failed++;
        end
      end
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
  end

endmodule
