// Unknown control outputs after reset

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real RESET_NS = 50.0;
  localparam real RUN_NS = 1000.0;
  localparam int CONTROLS = 8;

  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic [31:0] m_axis_tdata;
  logic        s_axis_tready;
  logic        m_axis_tvalid;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        bist_done;
  logic        bist_fail;
  logic [15:0] scan_out;

  logic [CONTROLS-1:0] controls;
  string               names [CONTROLS];
  int                  unknown [CONTROLS];
  real                 first_unknown [CONTROLS];
  int                  samples;
  int                  failures;

  // Idle the handshakes, leave the data inputs unknown
  slaney_bnr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (32'hx),
    .s_axis_tvalid (1'b0),
    .s_axis_tuser  (1'bx),
    .s_axis_tlast  (1'bx),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_addr      (12'hx),
    .apb_sel       (1'b0),
    .apb_enable    (1'b0),
    .apb_write     (1'bx),
    .apb_wdata     (32'hx),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .bist_mode     (1'b0),
    .bist_start    (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'hx),
    .scan_out      (scan_out)
  );

  assign controls = {s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, apb_ready, apb_slverr, bist_done,
                     bist_fail};

  // Run clk at 1 GHz and pclk at 100 MHz, out of phase
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.7;
    forever #5 pclk = ~pclk;
  end

  // Sample the control outputs once a core cycle, a quarter period after the falling edge of clk and clear of the
  // edges of pclk, so that no sample falls inside a zero-delay update. Each bit is compared with 0 and 1 because
  // Icarus misreads $isunknown of a bit select inside a task.
  task automatic sample();
    samples++;
    for (int i = 0; i < CONTROLS; i++) begin
      if (controls[CONTROLS-1-i] !== 1'b0 && controls[CONTROLS-1-i] !== 1'b1) begin
        if (unknown[i] == 0) first_unknown[i] = $realtime;
        unknown[i]++;
      end
    end
  endtask

  // Hold both resets low for their minimum length from an unknown start, then run
  initial begin
    names = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tuser", "m_axis_tlast", "apb_ready", "apb_slverr",
              "bist_done", "bist_fail"};
    for (int i = 0; i < CONTROLS; i++) begin
      unknown[i] = 0;
    end
    samples = 0;
    failures = 0;
    rst_n = 1'bx;
    presetn = 1'bx;
    #2.1;
    $display("%0.1f ns: rst_n and presetn low for %0.0f ns", $realtime, RESET_NS);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("%0.1f ns: both resets released, checking the control outputs for %0.0f ns", $realtime, RUN_NS);
    #0.15;
    for (int cycle = 1; cycle <= RUN_NS; cycle++) begin
      sample();
      #1;
      if (cycle % 250 == 0) $display("%0.1f ns", $realtime);
    end

    // Report each control output
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] != 0) begin
        failures++;
        $display("FAIL  %-13s unknown in %0d of %0d samples, first at %0.1f ns", names[i], unknown[i], samples,
                 first_unknown[i]);
      end else begin
        $display("PASS  %-13s known in all %0d samples, value %b at the end", names[i], samples,
                 controls[CONTROLS-1-i]);
      end
    end
    $display("NOTE  data outputs at the end: m_axis_tdata %h, apb_rdata %h, scan_out %h", m_axis_tdata, apb_rdata,
             scan_out);
    $display("%s (%0d of %0d control outputs unknown after reset)", failures == 0 ? "XCHECK PASS" : "XCHECK FAIL",
             failures, CONTROLS);
    $finish;
  end

endmodule
