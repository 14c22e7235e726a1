// Memory wrapper and BIST unit test

`timescale 1ns/1ps

module bist_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_mode = 1'b0;
  logic         start = 1'b0;
  logic         busy;
  logic         done;
  logic [31:0]  cycles;
  logic [15:0]  fail_in;
  logic [15:0]  fail_mask;
  logic         bist_en;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [1:0]   bist_pat;
  logic         bist_cmp;
  logic         bist_clear;
  logic [2:0]   fail;

  logic         lbuf_ce = 1'b0;
  logic         lbuf_we = 1'b0;
  logic [7:0]   lbuf_addr = '0;
  logic [255:0] lbuf_wdata = '0;
  logic [255:0] lbuf_rdata;
  logic         rf_ren = 1'b0;
  logic [5:0]   rf_raddr = '0;
  logic [63:0]  rf_rdata;
  logic         rf_wen = 1'b0;
  logic [5:0]   rf_waddr = '0;
  logic [63:0]  rf_wdata = '0;
  logic [63:0]  rf_wmask = '0;
  logic         dly_ce = 1'b0;
  logic         dly_we = 1'b0;
  logic [6:0]   dly_addr = '0;
  logic [63:0]  dly_wdata = '0;
  logic [63:0]  dly_rdata;

  int passed = 0;
  int failed = 0;
  logic [15:0] expected_mask;

  always #0.5 clk = ~clk;

  bnr_mbist dut (
    .clk        (clk),
    .rst        (rst),
    .start      (start),
    .busy       (busy),
    .done       (done),
    .cycles     (cycles),
    .fail_in    (fail_in),
    .fail_mask  (fail_mask),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_pat   (bist_pat),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear)
  );

  bnr_sram_lbuf u_lbuf_y0 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .ce         (lbuf_ce),
    .we         (lbuf_we),
    .addr       (lbuf_addr),
    .wdata      (lbuf_wdata),
    .rdata      (lbuf_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_pat   (bist_pat),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (fail[0])
  );

  bnr_sram_regfile u_hist_bank2 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .ren        (rf_ren),
    .raddr      (rf_raddr),
    .rdata      (rf_rdata),
    .wen        (rf_wen),
    .waddr      (rf_waddr),
    .wdata      (rf_wdata),
    .wmask      (rf_wmask),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_pat   (bist_pat),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (fail[1])
  );

  bnr_sram_dly u_dly_bank1 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .ce         (dly_ce),
    .we         (dly_we),
    .addr       (dly_addr),
    .wdata      (dly_wdata),
    .rdata      (dly_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_pat   (bist_pat),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (fail[2])
  );

  // Place the three wrappers at their bits of the fail vector
  assign fail_in = {fail[2], 2'b00, fail[1], 11'd0, fail[0]};

  task automatic check(input string what, input logic ok);
    if (ok) begin
      passed++;
      $display("[%0t] PASS %s", $time, what);
    end else begin
      failed++;
      $display("[%0t] FAIL %s", $time, what);
    end
  endtask

  // Run one March and compare its fail mask
  task automatic run_march(input string label);
    int waited;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    check({label, ": busy after start"}, busy && !done);
    waited = 0;
    while (!done && waited < 30000) begin
      @(negedge clk);
      waited++;
    end
    check({label, ": done"}, done && !busy && !bist_en);
    $display("[%0t] %s: cycles %0d, fail mask %04h, expected %04h", $time, label, cycles, fail_mask, expected_mask);
    check({label, ": fail mask"}, fail_mask == expected_mask);
    check({label, ": cycle count within 5,100 to 5,300"}, cycles >= 5100 && cycles <= 5300);
  endtask

  // Issue single functional accesses, data due two cycles after the request
  task automatic lbuf_access(input logic write, input logic [7:0] address, input logic [255:0] data, output logic [255:0] read);
    @(negedge clk);
    lbuf_ce = 1'b1;
    lbuf_we = write;
    lbuf_addr = address;
    lbuf_wdata = data;
    @(negedge clk);
    lbuf_ce = 1'b0;
    lbuf_we = 1'b0;
    @(negedge clk);
    read = lbuf_rdata;
  endtask

  task automatic dly_access(input logic write, input logic [6:0] address, input logic [63:0] data, output logic [63:0] read);
    @(negedge clk);
    dly_ce = 1'b1;
    dly_we = write;
    dly_addr = address;
    dly_wdata = data;
    @(negedge clk);
    dly_ce = 1'b0;
    dly_we = 1'b0;
    @(negedge clk);
    read = dly_rdata;
  endtask

  task automatic functional_checks();
    logic [255:0] wide;
    logic [255:0] wide_before;
    logic [63:0]  narrow;
    logic [63:0]  narrow_before;

    // Line buffer: write, read back, write leaves rdata, scan mode blocks
    lbuf_access(1'b1, 8'd17, {8{32'hA5C3_0F01}}, wide);
    lbuf_access(1'b0, 8'd17, '0, wide);
    check("lbuf read returns the written word in cycle t+2", wide == {8{32'hA5C3_0F01}});
    wide_before = lbuf_rdata;
    lbuf_access(1'b1, 8'd18, {8{32'h1234_5678}}, wide);
    check("lbuf write cycle leaves rdata unchanged", wide == wide_before);
    lbuf_access(1'b1, 8'd18, {8{32'h1234_5678}}, wide);
    lbuf_access(1'b0, 8'd18, '0, wide);
    check("lbuf write replaces the word", wide == {8{32'h1234_5678}});
    scan_mode = 1'b1;
    lbuf_access(1'b1, 8'd17, '0, wide);
    scan_mode = 1'b0;
    lbuf_access(1'b0, 8'd17, '0, wide);
    check("lbuf scan mode blocks the write", wide == {8{32'hA5C3_0F01}});

    // Delay buffer: same rules
    dly_access(1'b1, 7'd99, 64'hDEAD_BEEF_0123_4567, narrow);
    dly_access(1'b0, 7'd99, '0, narrow);
    check("dly read returns the written word in cycle t+2", narrow == 64'hDEAD_BEEF_0123_4567);
    narrow_before = dly_rdata;
    dly_access(1'b1, 7'd3, 64'h0, narrow);
    check("dly write cycle leaves rdata unchanged", narrow == narrow_before);

    // Register file: masked write, then read and write of one word on one edge
    @(negedge clk);
    rf_wen = 1'b1;
    rf_waddr = 6'd40;
    rf_wdata = 64'h1111_2222_3333_4444;
    rf_wmask = '1;
    @(negedge clk);
    rf_wdata = 64'hFFFF_FFFF_FFFF_FFFF;
    rf_wmask = 64'h0000_0000_FFFF_0000;
    rf_ren = 1'b1;
    rf_raddr = 6'd40;
    @(negedge clk);
    rf_wen = 1'b0;
    @(negedge clk);
    rf_ren = 1'b0;
    check("regfile read on the write's edge returns the old word", rf_rdata == 64'h1111_2222_3333_4444);
    @(negedge clk);
    check("regfile masked write changes only the masked bits", rf_rdata == 64'h1111_2222_FFFF_4444);
  endtask

  // Stop a run that hangs
  initial begin
    #200us;
    $display("[%0t] FAIL watchdog expired", $time);
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    if (!$value$plusargs("expect=%h", expected_mask)) begin
      expected_mask = 16'h0000;
    end
    $display("[%0t] reset", $time);
    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    check("idle after reset", !busy && !done && !bist_en && fail_mask == 16'h0000);
    check("fail flags cleared by reset", fail == 3'b000);

    $display("[%0t] first March run", $time);
    run_march("run 1");
    $display("[%0t] second March run", $time);
    run_march("run 2");

    if (expected_mask == 16'h0000) begin
      $display("[%0t] functional accesses", $time);
      functional_checks();
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
