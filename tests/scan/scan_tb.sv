// Scan shift test

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_BITS = 512;

  logic        clk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  int          length [CHAINS];
  logic        inverted [CHAINS];
  logic        listed [CHAINS];
  logic        sent [CHAINS][MAX_LENGTH + EXTRA_BITS];
  int          errors [CHAINS];
  int          checked [CHAINS];
  int          first_error [CHAINS];
  int          longest;
  int          failures;

  // Hold shift mode, resets released, every functional input at 0
  slaney_bnr dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tdata  (32'h0),
    .s_axis_tvalid (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tuser  (),
    .m_axis_tlast  (),
    .m_axis_tready (1'b0),
    .pclk          (1'b0),
    .presetn       (1'b1),
    .apb_addr      (12'h0),
    .apb_sel       (1'b0),
    .apb_enable    (1'b0),
    .apb_write     (1'b0),
    .apb_wdata     (32'h0),
    .apb_rdata     (),
    .apb_ready     (),
    .apb_slverr    (),
    .bist_mode     (1'b0),
    .bist_start    (1'b0),
    .bist_done     (),
    .bist_fail     (),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Read the chain table of the description
  task automatic read_description();
    string path;
    string line;
    string in_name;
    string out_name;
    string polarity;
    int    file;
    int    chain;
    int    chain_length;
    int    inversions;
    int    count;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL  no +chains=<description>");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL  cannot open %s", path);
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      listed[c] = 1'b0;
    end
    longest = 0;
    while ($fgets(line, file) > 0) begin
      if (line.substr(0, 5) != "chain ") continue;
      count = $sscanf(line, "chain %d %s %s %d %d %s", chain, in_name, out_name, chain_length, inversions, polarity);
      if (count != 6 || chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length > MAX_LENGTH) begin
        $display("FAIL  cannot use the line: %s", line);
        $finish;
      end
      if (in_name != $sformatf("scan_in[%0d]", chain) || out_name != $sformatf("scan_out[%0d]", chain)) begin
        $display("FAIL  chain %0d runs from %s to %s", chain, in_name, out_name);
        $finish;
      end
      length[chain] = chain_length;
      inverted[chain] = (polarity == "inverted");
      if ((inversions % 2 == 1) != inverted[chain]) begin
        $display("FAIL  chain %0d: %0d inversions but polarity %s", chain, inversions, polarity);
        $finish;
      end
      listed[chain] = 1'b1;
      if (chain_length > longest) longest = chain_length;
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      if (!listed[c]) begin
        $display("FAIL  chain %0d is not in %s", c, path);
        $finish;
      end
    end
    $display("Read %0d chains from %s, the longest %0d flip-flops", CHAINS, path, longest);
  endtask

  // Shift a random pattern into every chain and compare each output bit with the bit sent a chain length earlier
  initial begin
    clk = 1'b0;
    scan_in = '0;
    failures = 0;
    read_description();
    for (int c = 0; c < CHAINS; c++) begin
      errors[c] = 0;
      checked[c] = 0;
      first_error[c] = -1;
    end

    $display("Shifting %0d bits through each chain", longest + EXTRA_BITS);
    for (int cycle = 0; cycle < longest + EXTRA_BITS; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c]) begin
          checked[c]++;
          if (scan_out[c] !== (sent[c][cycle - length[c]] ^ inverted[c])) begin
            errors[c]++;
            if (first_error[c] < 0) first_error[c] = cycle;
          end
        end
        sent[c][cycle] = 1'($urandom);
        scan_in[c] = sent[c][cycle];
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      if (cycle % 500 == 0) $display("  cycle %0d", cycle);
    end

    // Report each chain
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] != 0) begin
        failures++;
        $display("FAIL  chain %2d: %4d flip-flops, %s, %0d of %0d bits wrong, the first at cycle %0d", c, length[c],
                 inverted[c] ? "inverted" : "same", errors[c], checked[c], first_error[c]);
      end else begin
        $display("PASS  chain %2d: %4d flip-flops, %s, %0d bits", c, length[c], inverted[c] ? "inverted" : "same",
                 checked[c]);
      end
    end
    $display("%s (%0d of %0d chains failed)", failures == 0 ? "SCAN SHIFT PASS" : "SCAN SHIFT FAIL", failures, CHAINS);
    $finish;
  end

endmodule
