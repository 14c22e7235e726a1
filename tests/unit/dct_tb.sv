// DCT and normalization unit test

`timescale 1ns/1ps

module dct_tb;

  localparam int MAX_CYCLES = 1 << 16;
  localparam int MAX_STEPS = 1 << 14;
  localparam int MAX_BLOCKS = 1 << 10;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic              luma_valid = 1'b0;
  logic [31:0]       luma_data = '0;
  logic              luma_mb_first = 1'b0;
  logic              luma_row_first = 1'b0;
  logic [63:0][16:0] wmat;

  logic [3:0]        dct_wen;
  logic [3:0][5:0]   dct_waddr;
  logic [3:0][63:0]  dct_wdata;
  logic [3:0][63:0]  dct_wmask;
  logic [3:0]        dct_ren;
  logic [3:0][5:0]   dct_raddr;
  logic [3:0][63:0]  dct_rdata;
  logic [3:0]        bist_fail;

  logic              block_ready;
  logic [1:0]        block_index;
  logic              block_buffer;
  logic              block_row_first;

  logic              col_valid;
  logic [3:0][11:0]  col_coef;
  logic [3:0]        col_step;
  logic [1:0]        col_block;
  logic              col_row_first;

  logic              coef_valid;
  logic [3:0][5:0]   coef_bin;
  logic [3:0]        coef_count;
  logic              coef_mb_first;
  logic              coef_mb_last;
  logic              coef_row_first;

  logic [31:0] info      [2];
  logic [34:0] luma_word [MAX_CYCLES];
  logic [16:0] wmat_word [64];
  logic [47:0] coef_word [MAX_STEPS];
  logic [30:0] bins_word [MAX_STEPS];

  int  cycles;
  int  blocks;
  int  latency;
  int  cycle = 0;
  int  beats = 0;
  int  last_beat [MAX_BLOCKS];
  int  col_index = 0;
  int  coef_index = 0;
  int  passed = 0;
  int  failed = 0;
  int  errors_shown = 0;
  int  ties_coef = 0;
  int  bins_saturated = 0;
  string vectors;

  always #0.5 clk = ~clk;

  bnr_dct_row u_row (
    .clk             (clk),
    .rst             (rst),
    .luma_valid      (luma_valid),
    .luma_data       (luma_data),
    .luma_mb_first   (luma_mb_first),
    .luma_row_first  (luma_row_first),
    .dct_wen         (dct_wen),
    .dct_waddr       (dct_waddr),
    .dct_wdata       (dct_wdata),
    .dct_wmask       (dct_wmask),
    .block_ready     (block_ready),
    .block_index     (block_index),
    .block_buffer    (block_buffer),
    .block_row_first (block_row_first)
  );

  bnr_dct_col u_col (
    .clk             (clk),
    .rst             (rst),
    .block_ready     (block_ready),
    .block_index     (block_index),
    .block_buffer    (block_buffer),
    .block_row_first (block_row_first),
    .dct_ren         (dct_ren),
    .dct_raddr       (dct_raddr),
    .dct_rdata       (dct_rdata),
    .col_valid       (col_valid),
    .col_coef        (col_coef),
    .col_step        (col_step),
    .col_block       (col_block),
    .col_row_first   (col_row_first)
  );

  bnr_norm u_norm (
    .clk            (clk),
    .rst            (rst),
    .wmat           (wmat),
    .col_valid      (col_valid),
    .col_coef       (col_coef),
    .col_step       (col_step),
    .col_block      (col_block),
    .col_row_first  (col_row_first),
    .coef_valid     (coef_valid),
    .coef_bin       (coef_bin),
    .coef_count     (coef_count),
    .coef_mb_first  (coef_mb_first),
    .coef_mb_last   (coef_mb_last),
    .coef_row_first (coef_row_first)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    bnr_sram_regfile u_dct_bank (
      .clk        (clk),
      .scan_mode  (1'b0),
      .ren        (dct_ren[b]),
      .raddr      (dct_raddr[b]),
      .rdata      (dct_rdata[b]),
      .wen        (dct_wen[b]),
      .waddr      (dct_waddr[b]),
      .wdata      (dct_wdata[b]),
      .wmask      (dct_wmask[b]),
      .bist_en    (1'b0),
      .bist_ce    (1'b0),
      .bist_we    (1'b0),
      .bist_addr  (8'd0),
      .bist_pat   (2'd0),
      .bist_cmp   (1'b0),
      .bist_clear (1'b1),
      .bist_fail  (bist_fail[b])
    );
  end

  task automatic report_error(input string what);
    failed++;
    if (errors_shown < 20) begin
      errors_shown++;
      $display("[%0d] FAIL %s", cycle, what);
    end
  endtask

  // Expected coefficient window of the block under way at this cycle
  function automatic logic coefficient_due(input int index, input int at_cycle, input int offset);
    int block;
    block = index / 16;
    if (block >= blocks) begin
      return 1'b0;
    end
    return (last_beat[block] >= 0) && (at_cycle == last_beat[block] + offset + index % 16);
  endfunction

  // Check the column stage, the coefficient stream and its timing, then drive the next cycle
  always @(posedge clk) begin
    int seen;
    logic [47:0] expected_coef;
    logic [30:0] expected_bins;
    logic [30:0] got_bins;

    if (!rst) begin
      seen = cycle - 1;

      if (col_valid !== coefficient_due(col_index, seen, latency - 4)) begin
        report_error($sformatf("column output valid %0b at step %0d", col_valid, col_index));
      end
      if (col_valid === 1'b1) begin
        expected_coef = coef_word[col_index];
        if (col_coef !== expected_coef || col_step !== 4'(col_index % 16) || col_block !== 2'((col_index / 16) % 4)) begin
          report_error($sformatf("block %0d step %0d: F %012h step %0d, expected %012h step %0d",
                                 col_index / 16, col_index % 16, col_coef, col_step, expected_coef, col_index % 16));
        end else begin
          passed++;
        end
        col_index++;
      end

      if (coef_valid !== coefficient_due(coef_index, seen, latency)) begin
        report_error($sformatf("coefficient valid %0b at step %0d", coef_valid, coef_index));
      end
      if (coef_valid === 1'b1) begin
        expected_bins = bins_word[coef_index];
        got_bins = {coef_row_first, coef_mb_last, coef_mb_first, coef_count, coef_bin};
        if (got_bins !== expected_bins) begin
          report_error($sformatf("block %0d step %0d: bins %08h, expected %08h",
                                 coef_index / 16, coef_index % 16, got_bins, expected_bins));
        end else begin
          passed++;
        end
        for (int j = 0; j < 4; j++) begin
          if (coef_bin[j] == 6'd63) begin
            bins_saturated++;
          end
        end
        coef_index++;
      end
    end

    if (!rst && cycle < cycles) begin
      {luma_valid, luma_mb_first, luma_row_first, luma_data} <= luma_word[cycle];
      if (luma_word[cycle][34]) begin
        if (beats % 16 == 15) begin
          last_beat[beats / 16] = cycle;
        end
        beats++;
      end
    end else begin
      luma_valid <= 1'b0;
      luma_mb_first <= 1'b0;
    end
    if (!rst) begin
      cycle++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("FAIL no +vectors=<folder>");
      $display("0 passed, 1 failed");
      $finish;
    end
    if (!$value$plusargs("latency=%d", latency)) begin
      latency = 18;
    end
    $readmemh({vectors, "/info.hex"}, info);
    $readmemh({vectors, "/luma.hex"}, luma_word);
    $readmemh({vectors, "/wmat.hex"}, wmat_word);
    $readmemh({vectors, "/coef.hex"}, coef_word);
    $readmemh({vectors, "/bins.hex"}, bins_word);
    cycles = int'(info[0]);
    blocks = int'(info[1]);
    for (int e = 0; e < 64; e++) begin
      wmat[e] = wmat_word[e];
    end
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      last_beat[b] = -1;
    end
    $display("[0] %0d stimulus cycles, %0d blocks, latency %0d", cycles, blocks, latency);

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    $display("[0] reset released");

    while (cycle < cycles + 64) begin
      @(posedge clk);
      if (cycle % 4096 == 0) begin
        $display("[%0d] %0d beats sent, %0d coefficient cycles checked", cycle, beats, coef_index);
      end
    end

    if (col_index != 16 * blocks) begin
      report_error($sformatf("%0d column output cycles, expected %0d", col_index, 16 * blocks));
    end
    if (coef_index != 16 * blocks) begin
      report_error($sformatf("%0d coefficient cycles, expected %0d", coef_index, 16 * blocks));
    end
    $display("[%0d] %0d blocks, %0d saturated bins", cycle, coef_index / 16, bins_saturated);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
