// Quantizer estimator unit test

`timescale 1ns/1ps

module qest_tb;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             scan_mode = 1'b0;

  logic             coef_valid = 1'b0;
  logic [3:0][5:0]  coef_bin = '0;
  logic [3:0]       coef_count = '0;
  logic             coef_mb_last = 1'b0;
  logic             coef_row_first = 1'b0;
  logic             init_start = 1'b0;
  logic             init_busy;
  logic [15:0]      conf_thresh = '0;
  logic             mb_done;
  logic [2:0]       mb_slot;
  logic             mb_row_first;
  logic             est_ren;
  logic [5:0]       est_raddr;
  logic             est_wen;
  logic [5:0]       est_waddr;
  logic             est_valid;
  logic [4:0]       est_value;

  logic [3:0]       hist_ren;
  logic [3:0][5:0]  hist_raddr;
  logic [3:0][63:0] hist_rdata;
  logic [3:0]       hist_wen;
  logic [3:0][5:0]  hist_waddr;
  logic [3:0][63:0] hist_wdata;
  logic [3:0][63:0] hist_wmask;

  logic             bist_en = 1'b0;
  logic             bist_ce = 1'b0;
  logic             bist_we = 1'b0;
  logic [7:0]       bist_addr = '0;
  logic [1:0]       bist_pat = '0;
  logic [3:0]       bist_fail;

  logic [31:0]      info [0:2];
  logic [31:0]      stream [0:131071];
  logic [7:0]       expected [0:4095];
  string            folder;

  longint           cycle = 0;
  longint           last_cycle [0:4095];
  int               mbs_sent = 0;
  int               estimates = 0;
  int               latency_max = 0;
  int               latency_min = 1 << 30;
  int               passed = 0;
  int               failed = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  bnr_hist u_hist (
    .clk            (clk),
    .rst            (rst),
    .coef_valid     (coef_valid),
    .coef_bin       (coef_bin),
    .coef_count     (coef_count),
    .coef_mb_last   (coef_mb_last),
    .coef_row_first (coef_row_first),
    .init_start     (init_start),
    .init_busy      (init_busy),
    .mb_done        (mb_done),
    .mb_slot        (mb_slot),
    .mb_row_first   (mb_row_first),
    .est_ren        (est_ren),
    .est_raddr      (est_raddr),
    .est_wen        (est_wen),
    .est_waddr      (est_waddr),
    .hist_ren       (hist_ren),
    .hist_raddr     (hist_raddr),
    .hist_rdata     (hist_rdata),
    .hist_wen       (hist_wen),
    .hist_waddr     (hist_waddr),
    .hist_wdata     (hist_wdata),
    .hist_wmask     (hist_wmask)
  );

  bnr_qest u_qest (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .init_start   (init_start),
    .conf_thresh  (conf_thresh),
    .mb_done      (mb_done),
    .mb_slot      (mb_slot),
    .mb_row_first (mb_row_first),
    .est_ren      (est_ren),
    .est_raddr    (est_raddr),
    .est_wen      (est_wen),
    .est_waddr    (est_waddr),
    .hist_rdata   (hist_rdata),
    .est_valid    (est_valid),
    .est_value    (est_value)
  );

  bnr_sram_regfile u_hist_bank0 (
    .clk (clk), .scan_mode (scan_mode),
    .ren (hist_ren[0]), .raddr (hist_raddr[0]), .rdata (hist_rdata[0]),
    .wen (hist_wen[0]), .waddr (hist_waddr[0]), .wdata (hist_wdata[0]), .wmask (hist_wmask[0]),
    .bist_en (bist_en), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_pat (bist_pat),
    .bist_cmp (1'b0), .bist_clear (1'b0), .bist_fail (bist_fail[0])
  );

  bnr_sram_regfile u_hist_bank1 (
    .clk (clk), .scan_mode (scan_mode),
    .ren (hist_ren[1]), .raddr (hist_raddr[1]), .rdata (hist_rdata[1]),
    .wen (hist_wen[1]), .waddr (hist_waddr[1]), .wdata (hist_wdata[1]), .wmask (hist_wmask[1]),
    .bist_en (bist_en), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_pat (bist_pat),
    .bist_cmp (1'b0), .bist_clear (1'b0), .bist_fail (bist_fail[1])
  );

  bnr_sram_regfile u_hist_bank2 (
    .clk (clk), .scan_mode (scan_mode),
    .ren (hist_ren[2]), .raddr (hist_raddr[2]), .rdata (hist_rdata[2]),
    .wen (hist_wen[2]), .waddr (hist_waddr[2]), .wdata (hist_wdata[2]), .wmask (hist_wmask[2]),
    .bist_en (bist_en), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_pat (bist_pat),
    .bist_cmp (1'b0), .bist_clear (1'b0), .bist_fail (bist_fail[2])
  );

  bnr_sram_regfile u_hist_bank3 (
    .clk (clk), .scan_mode (scan_mode),
    .ren (hist_ren[3]), .raddr (hist_raddr[3]), .rdata (hist_rdata[3]),
    .wen (hist_wen[3]), .waddr (hist_waddr[3]), .wdata (hist_wdata[3]), .wmask (hist_wmask[3]),
    .bist_en (bist_en), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_pat (bist_pat),
    .bist_cmp (1'b0), .bist_clear (1'b0), .bist_fail (bist_fail[3])
  );

  task automatic step();
    @(negedge clk);
  endtask

  // Leave a checkerboard in every bank, then initialize
  task automatic fill_and_initialize();
    bist_en = 1'b1;
    for (int a = 0; a < 64; a++) begin
      bist_ce = 1'b1;
      bist_we = 1'b1;
      bist_addr = 8'(a);
      bist_pat = a[0] ? 2'b10 : 2'b01;
      step();
    end
    bist_ce = 1'b0;
    bist_we = 1'b0;
    step();
    bist_en = 1'b0;
    init_start = 1'b1;
    step();
    init_start = 1'b0;
    while (init_busy) begin
      step();
    end
    if (u_qest.window === '0) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL W not cleared by initialization");
    end
  endtask

  // Check every estimate in order and measure its distance from the MB's last coefficient
  always @(posedge clk) begin
    if (!rst && est_valid) begin
      if (estimates >= info[1]) begin
        failed++;
        $display("FAIL estimate %0d beyond the %0d MBs", estimates, info[1]);
      end else begin
        if (int'(cycle - last_cycle[estimates]) > latency_max) begin
          latency_max = int'(cycle - last_cycle[estimates]);
        end
        if (int'(cycle - last_cycle[estimates]) < latency_min) begin
          latency_min = int'(cycle - last_cycle[estimates]);
        end
        if (8'(est_value) === expected[estimates]) begin
          passed++;
        end else begin
          failed++;
          $display("FAIL MB %0d: estimate %0d, expected %0d", estimates, est_value, expected[estimates]);
        end
      end
      estimates++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("FAIL no +vectors=<folder>");
      $display("0 passed, 1 failed");
      $finish;
    end
    $readmemh({folder, "/info.hex"}, info);
    $readmemh({folder, "/stream.hex"}, stream);
    $readmemh({folder, "/est.hex"}, expected);
    conf_thresh = info[2][15:0];
    $display("%s: %0d cycles, %0d MBs, conf_thresh %0d", folder, info[0], info[1], conf_thresh);

    repeat (4) step();
    rst = 1'b0;
    step();

    for (int n = 0; n < info[0]; n++) begin
      coef_valid = (stream[n][31:30] == 2'd1);
      coef_mb_last = stream[n][29];
      coef_row_first = stream[n][28];
      coef_count = stream[n][27:24];
      for (int b = 0; b < 4; b++) begin
        coef_bin[b] = stream[n][6*b +: 6];
      end
      if (stream[n][31:30] == 2'd2) begin
        coef_valid = 1'b0;
        fill_and_initialize();
      end else begin
        if (coef_valid && coef_mb_last) begin
          last_cycle[mbs_sent] = cycle;
          mbs_sent++;
          if (mbs_sent % 10 == 0) begin
            $display("%0d MBs sent", mbs_sent);
          end
        end
        step();
      end
    end
    coef_valid = 1'b0;

    if (estimates != info[1]) begin
      failed++;
      $display("FAIL %0d estimates for %0d MBs", estimates, info[1]);
    end
    $display("latency from last coefficient to est_valid: %0d to %0d cycles", latency_min, latency_max);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
