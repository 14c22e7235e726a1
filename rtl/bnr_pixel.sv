// Pixel path

module bnr_pixel (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic [31:0]       s_axis_tdata,
  input  logic              s_axis_tvalid,
  input  logic              s_axis_tuser,
  input  logic              s_axis_tlast,
  output logic              s_axis_tready,

  output logic [31:0]       m_axis_tdata,
  output logic              m_axis_tvalid,
  output logic              m_axis_tuser,
  output logic              m_axis_tlast,
  input  logic              m_axis_tready,

  // Settings
  input  logic [8:0]        width_mb,
  input  logic [8:0]        height_mb,
  input  logic [7:0]        alpha_scale,
  input  logic [7:0]        beta_scale,
  input  logic [7:0]        tc_scale,
  input  logic              hold,

  // Front end
  output logic              luma_valid,
  output logic [31:0]       luma_data,
  output logic              luma_mb_first,
  output logic              luma_row_first,
  output logic              luma_pic_first,
  input  logic              est_valid,
  input  logic [4:0]        est_value,

  // Status
  output logic              in_flight,
  output logic              pic_start,
  output logic              framing_err_set,

  // Delay-buffer banks u_dly_bank0..1
  output logic [1:0]        dly_ce,
  output logic [1:0]        dly_we,
  output logic [1:0][6:0]   dly_addr,
  output logic [1:0][63:0]  dly_wdata,
  input  logic [1:0][63:0]  dly_rdata,

  // Line buffers u_lbuf_y0..2, u_lbuf_c0..2
  output logic [5:0]        lbuf_ce,
  output logic [5:0]        lbuf_we,
  output logic [5:0][7:0]   lbuf_addr,
  output logic [5:0][255:0] lbuf_wdata,
  input  logic [5:0][255:0] lbuf_rdata
);

  logic             write_valid;
  logic [2:0]       write_slot;
  logic [5:0]       write_word;
  logic             write_parity;
  logic [63:0]      write_data;
  logic             write_last;
  logic             slot_release;
  logic [2:0]       mbs_ready;
  logic             beat_taken;

  logic             job_valid;
  logic             job_ready;
  logic [2:0]       job_slot;
  logic [2:0]       job_next_slot;
  logic             job_parity;
  logic [1:0]       job_plane;
  logic [3:0]       job_line;
  logic             job_has_right;
  logic             job_release;
  logic [10:0]      job_tag;

  logic             word_valid;
  logic [63:0]      word_data;
  logic             pair_valid;
  logic             pair_neighbour;
  logic [63:0]      pair_data;
  logic             job_done;
  logic [10:0]      job_done_tag;

  logic [3:0][30:0] thresholds_inner;
  logic [1:0][30:0] thresholds_right;
  logic             line_valid;
  logic [4:0]       line_dest;
  logic [127:0]     line_data;

  logic             luma_bottom_ok;
  logic             chroma_bottom_ok;
  logic             luma_epoch;
  logic             chroma_epoch;
  logic             luma_consumed;
  logic             chroma_consumed;
  logic             luma_claim;
  logic             chroma_claim;

  logic             beat_valid;
  logic             beat_p_luma;
  logic             beat_p_chroma;
  logic [3:0]       beat_p_inner;
  logic [3:0]       beat_q_top;
  logic [3:0]       beat_q_inner;
  logic [1:0]       beat_q_cr;
  logic [3:0][3:0]  beat_q_pass;
  logic [2:0]       beat_position;
  logic             beat_filter;
  logic [1:0]       beat_index;
  logic             beat_user;
  logic             beat_last;
  logic             held_half;
  logic [1:0]       held_beat;
  logic             held_cr;
  logic [2:0][31:0] above_luma;
  logic [2:0][31:0] above_chroma;

  logic             out_valid;
  logic [31:0]      out_data;
  logic             out_user;
  logic             out_last;

  bnr_axis_in u_axis_in (
    .clk             (clk),
    .rst             (rst),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .width_mb        (width_mb),
    .height_mb       (height_mb),
    .hold            (hold),
    .slot_release    (slot_release),
    .beat_taken      (beat_taken),
    .write_valid     (write_valid),
    .write_slot      (write_slot),
    .write_word      (write_word),
    .write_parity    (write_parity),
    .write_data      (write_data),
    .write_last      (write_last),
    .luma_valid      (luma_valid),
    .luma_data       (luma_data),
    .luma_mb_first   (luma_mb_first),
    .luma_row_first  (luma_row_first),
    .luma_pic_first  (luma_pic_first),
    .in_flight       (in_flight),
    .pic_start       (pic_start),
    .framing_err_set (framing_err_set)
  );

  bnr_delay u_delay (
    .clk            (clk),
    .rst            (rst),
    .write_valid    (write_valid),
    .write_slot     (write_slot),
    .write_word     (write_word),
    .write_parity   (write_parity),
    .write_data     (write_data),
    .write_last     (write_last),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_slot       (job_slot),
    .job_next_slot  (job_next_slot),
    .job_parity     (job_parity),
    .job_plane      (job_plane),
    .job_line       (job_line),
    .job_has_right  (job_has_right),
    .job_release    (job_release),
    .job_tag        (job_tag),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .pair_valid     (pair_valid),
    .pair_neighbour (pair_neighbour),
    .pair_data      (pair_data),
    .job_done       (job_done),
    .job_done_tag   (job_done_tag),
    .slot_release   (slot_release),
    .mbs_ready      (mbs_ready),
    .dly_ce         (dly_ce),
    .dly_we         (dly_we),
    .dly_addr       (dly_addr),
    .dly_wdata      (dly_wdata),
    .dly_rdata      (dly_rdata)
  );

  bnr_pixel_ctrl u_ctrl (
    .clk              (clk),
    .rst              (rst),
    .width_mb         (width_mb),
    .height_mb        (height_mb),
    .alpha_scale      (alpha_scale),
    .beta_scale       (beta_scale),
    .tc_scale         (tc_scale),
    .est_valid        (est_valid),
    .est_value        (est_value),
    .mbs_ready        (mbs_ready),
    .job_ready        (job_ready),
    .job_valid        (job_valid),
    .job_slot         (job_slot),
    .job_next_slot    (job_next_slot),
    .job_parity       (job_parity),
    .job_plane        (job_plane),
    .job_line         (job_line),
    .job_has_right    (job_has_right),
    .job_release      (job_release),
    .job_tag          (job_tag),
    .thresholds_inner (thresholds_inner),
    .thresholds_right (thresholds_right),
    .line_valid       (line_valid),
    .line_dest        (line_dest),
    .luma_bottom_ok   (luma_bottom_ok),
    .chroma_bottom_ok (chroma_bottom_ok),
    .luma_epoch       (luma_epoch),
    .chroma_epoch     (chroma_epoch),
    .luma_consumed    (luma_consumed),
    .chroma_consumed  (chroma_consumed),
    .luma_claim       (luma_claim),
    .chroma_claim     (chroma_claim),
    .beat_valid       (beat_valid),
    .beat_p_luma      (beat_p_luma),
    .beat_p_chroma    (beat_p_chroma),
    .beat_p_inner     (beat_p_inner),
    .beat_q_top       (beat_q_top),
    .beat_q_inner     (beat_q_inner),
    .beat_q_cr        (beat_q_cr),
    .beat_q_pass      (beat_q_pass),
    .beat_position    (beat_position),
    .beat_filter      (beat_filter),
    .beat_index       (beat_index),
    .beat_user        (beat_user),
    .beat_last        (beat_last),
    .beat_taken       (beat_taken),
    .held_half        (held_half),
    .held_beat        (held_beat),
    .held_cr          (held_cr)
  );

  bnr_filter_v u_filter_v (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .pair_valid       (pair_valid),
    .pair_neighbour   (pair_neighbour),
    .pair_data        (pair_data),
    .job_done         (job_done),
    .job_tag          (job_done_tag),
    .thresholds_inner (thresholds_inner),
    .thresholds_right (thresholds_right),
    .line_valid       (line_valid),
    .line_dest        (line_dest),
    .line_data        (line_data)
  );

  bnr_linebuf u_linebuf (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .width_mb         (width_mb),
    .height_mb        (height_mb),
    .line_valid       (line_valid),
    .line_dest        (line_dest),
    .line_data        (line_data),
    .luma_consumed    (luma_consumed),
    .chroma_consumed  (chroma_consumed),
    .luma_claim       (luma_claim),
    .chroma_claim     (chroma_claim),
    .luma_bottom_ok   (luma_bottom_ok),
    .chroma_bottom_ok (chroma_bottom_ok),
    .luma_epoch       (luma_epoch),
    .chroma_epoch     (chroma_epoch),
    .held_half        (held_half),
    .held_beat        (held_beat),
    .held_cr          (held_cr),
    .above_luma       (above_luma),
    .above_chroma     (above_chroma),
    .lbuf_ce          (lbuf_ce),
    .lbuf_we          (lbuf_we),
    .lbuf_addr        (lbuf_addr),
    .lbuf_wdata       (lbuf_wdata),
    .lbuf_rdata       (lbuf_rdata)
  );

  bnr_filter_h u_filter_h (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .line_valid       (line_valid),
    .line_dest        (line_dest),
    .line_data        (line_data),
    .beat_valid       (beat_valid),
    .beat_p_luma      (beat_p_luma),
    .beat_p_chroma    (beat_p_chroma),
    .beat_p_inner     (beat_p_inner),
    .beat_q_top       (beat_q_top),
    .beat_q_inner     (beat_q_inner),
    .beat_q_cr        (beat_q_cr),
    .beat_q_pass      (beat_q_pass),
    .beat_position    (beat_position),
    .beat_filter      (beat_filter),
    .beat_index       (beat_index),
    .beat_user        (beat_user),
    .beat_last        (beat_last),
    .above_luma       (above_luma),
    .above_chroma     (above_chroma),
    .thresholds_inner (thresholds_inner),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_user         (out_user),
    .out_last         (out_last)
  );

  bnr_axis_out u_axis_out (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .beat_valid    (out_valid),
    .beat_data     (out_data),
    .beat_user     (out_user),
    .beat_last     (out_last),
    .beat_taken    (beat_taken),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

endmodule
