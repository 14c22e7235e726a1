// Port registers against the gated handshakes

module port_equal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic [8:0]  width_mb,
  input  logic [8:0]  height_mb,
  input  logic        hold,
  input  logic        slot_release,
  input  logic        beat_taken_in,
  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  input  logic        beat_user,
  input  logic        beat_last,
  input  logic        m_axis_tready
);

  logic core_rst_n_sync;
  logic rst;
  logic ready;
  logic port_tready;
  logic tvalid;
  logic port_tvalid;

  // Core reset as the reset distribution builds it
  bnr_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n_sync)
  );

  always_ff @(posedge clk) begin
    rst <= ~core_rst_n_sync;
  end

  bnr_axis_in u_axis_in (
    .clk             (clk),
    .rst             (rst),
    .port_enable     (core_rst_n_sync),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (ready),
    .port_tready     (port_tready),
    .width_mb        (width_mb),
    .height_mb       (height_mb),
    .hold            (hold),
    .slot_release    (slot_release),
    .beat_taken      (beat_taken_in),
    .write_valid     (),
    .write_slot      (),
    .write_word      (),
    .write_parity    (),
    .write_data      (),
    .write_last      (),
    .luma_valid      (),
    .luma_data       (),
    .luma_mb_first   (),
    .luma_row_first  (),
    .luma_pic_first  (),
    .in_flight       (),
    .pic_start       (),
    .framing_err_set ()
  );

  bnr_axis_out u_axis_out (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .port_enable   (core_rst_n_sync),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_user     (beat_user),
    .beat_last     (beat_last),
    .beat_taken    (),
    .m_axis_tdata  (),
    .m_axis_tvalid (tvalid),
    .port_tvalid   (port_tvalid),
    .m_axis_tuser  (),
    .m_axis_tlast  (),
    .m_axis_tready (m_axis_tready)
  );

  // Start in reset, then leave rst_n free
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Compare with release 1.0's outputs, each register ANDed with the synchronized reset
  always_comb begin
    assert (port_tready == (ready & core_rst_n_sync));
    assert (port_tvalid == (tvalid & core_rst_n_sync));
  end

endmodule
