// Histogram bank unit test

`timescale 1ns/1ps

module hist_tb;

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
  logic             mb_done;
  logic [2:0]       mb_slot;
  logic             mb_row_first;
  logic             est_ren = 1'b0;
  logic [5:0]       est_raddr = '0;
  logic             est_wen = 1'b0;
  logic [5:0]       est_waddr = '0;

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

  int               expected [8][4][64];
  int               mb_bin [64][4];
  bit               mb_count [64][4];
  int               mb_idle [64];
  int               slot = 0;
  int               mbs = 0;
  int               passed = 0;
  int               failed = 0;
  int               mismatches_shown = 0;
  int               seed = 1;

  always #0.5 clk = ~clk;

  bnr_hist dut (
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

  function automatic int pick(int limit);
    return $urandom % limit;
  endfunction

  // Leave the checkerboard a March ends with in every bank
  task automatic fill_checkerboard();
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
    step();
  endtask

  // Start initialization and check its length
  task automatic initialize();
    int busy_cycles;
    init_start = 1'b1;
    step();
    init_start = 1'b0;
    busy_cycles = 0;
    while (init_busy) begin
      busy_cycles++;
      step();
    end
    if (busy_cycles >= 64 && busy_cycles <= 70) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL init_busy high for %0d cycles", busy_cycles);
    end
    for (int s = 0; s < 8; s++) begin
      for (int b = 0; b < 4; b++) begin
        for (int n = 0; n < 64; n++) begin
          expected[s][b][n] = 0;
        end
      end
    end
    slot = 0;
    repeat (3) step();
  endtask

  // Compare one bank word with the expected counts
  task automatic check_word(int bank, int word_slot, int word, logic [63:0] data, string what);
    logic [63:0] want;
    for (int i = 0; i < 8; i++) begin
      want[8*i +: 8] = 8'(expected[word_slot][bank][8 * word + i]);
    end
    if (data === want) begin
      passed++;
    end else begin
      failed++;
      if (mismatches_shown < 10) begin
        mismatches_shown++;
        $display("FAIL MB %0d %s word: bank %0d slot %0d word %0d read %h expected %h", mbs, what, bank, word_slot,
                 word, data, want);
      end
    end
  endtask

  // Send the MB in mb_bin, mb_count and mb_idle, then read it back as the estimator does
  task automatic send_mb(int gap);
    int old_slot;
    for (int c = 0; c < 64; c++) begin
      coef_valid = 1'b1;
      coef_mb_last = (c == 63);
      coef_row_first = (mbs % 5 == 0);
      for (int b = 0; b < 4; b++) begin
        coef_bin[b] = 6'(mb_bin[c][b]);
        coef_count[b] = mb_count[c][b];
        if (mb_count[c][b]) begin
          expected[slot][b][mb_bin[c][b]]++;
        end
      end
      step();
      coef_valid = 1'b0;
      coef_mb_last = 1'b0;
      if (c < 63) begin
        repeat (mb_idle[c]) step();
      end
    end

    // The estimator reads from the cycle after mb_done, old word then new word, and clears the old word
    if (!(mb_done && mb_slot == 3'(slot))) begin
      failed++;
      $display("FAIL MB %0d: mb_done %b slot %0d, expected slot %0d", mbs, mb_done, mb_slot, slot);
    end
    old_slot = (slot + 1) % 8;
    for (int k = 0; k < 18; k++) begin
      step();
      est_ren = (k < 16);
      est_raddr = 6'({(k % 2 == 1) ? slot : old_slot, 3'(k / 2)});
      est_wen = (k < 16) && (k % 2 == 1);
      est_waddr = 6'({old_slot, 3'(k / 2)});
      if (k >= 2) begin
        for (int b = 0; b < 4; b++) begin
          if ((k - 2) % 2 == 0) begin
            check_word(b, old_slot, (k - 2) / 2, hist_rdata[b], "old");
          end else begin
            check_word(b, slot, (k - 2) / 2, hist_rdata[b], "new");
          end
        end
      end
    end
    est_ren = 1'b0;
    est_wen = 1'b0;
    for (int b = 0; b < 4; b++) begin
      for (int n = 0; n < 64; n++) begin
        expected[old_slot][b][n] = 0;
      end
    end
    repeat (gap - 19) step();
    slot = old_slot;
    mbs++;
  endtask

  // Fill an MB in column order with DC left out of lane 0
  task automatic plain_mb(int pattern);
    for (int c = 0; c < 64; c++) begin
      mb_idle[c] = 0;
      for (int b = 0; b < 4; b++) begin
        mb_count[c][b] = !(b == 0 && c % 16 == 0);
        case (pattern)
          0: mb_bin[c][b] = (c % 3 == 1) ? 9 : 0;
          1: mb_bin[c][b] = 0;
          2: mb_bin[c][b] = 37 + b;
          3: mb_bin[c][b] = 63;
          default: mb_bin[c][b] = ((c + b) % 3 == 1) ? 9 : 0;
        endcase
      end
    end
  endtask

  // Fill an MB with random bins, counts and idle cycles
  task automatic random_mb(int range, int idle_rate);
    for (int c = 0; c < 64; c++) begin
      mb_idle[c] = (pick(100) < idle_rate) ? 1 + pick(3) : 0;
      for (int b = 0; b < 4; b++) begin
        mb_count[c][b] = (pick(8) != 0);
        mb_bin[c][b] = pick(range);
      end
    end
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    repeat (4) step();
    rst = 1'b0;
    step();

    $display("initialize over a checkerboard");
    fill_checkerboard();
    initialize();

    $display("bins 0, 9, 0 and 0, 0, 0 on consecutive cycles");
    plain_mb(0);
    send_mb(33);
    plain_mb(4);
    send_mb(33);
    plain_mb(1);
    send_mb(33);

    $display("every lane in one bin for 64 cycles");
    plain_mb(2);
    send_mb(33);
    plain_mb(3);
    send_mb(40);

    $display("random MBs with idle cycles between coefficients");
    for (int n = 0; n < 150; n++) begin
      random_mb((n % 3 == 0) ? 64 : ((n % 3 == 1) ? 16 : 3), (n % 2 == 0) ? 0 : 30);
      send_mb(33 + pick(8));
    end

    $display("initialize again after traffic");
    fill_checkerboard();
    initialize();
    for (int n = 0; n < 50; n++) begin
      random_mb(12, 20);
      send_mb(33);
    end
    plain_mb(0);
    send_mb(33);

    $display("%0d MBs", mbs);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
