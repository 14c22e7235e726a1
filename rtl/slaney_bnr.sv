// Slaney-BNR top level

module slaney_bnr (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  input  logic        bist_mode,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Clocks and resets
  logic pclk_int;
  logic rst;
  logic prst;
  logic pixel_enable;
  logic core_in_reset;

  bnr_clock_mux u_pclk_mux (
    .clk_a   (pclk),
    .clk_b   (clk),
    .select  (scan_mode),
    .clk_out (pclk_int)
  );

  bnr_resets u_resets (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk_int),
    .presetn       (presetn),
    .rst           (rst),
    .pixel_enable  (pixel_enable),
    .prst          (prst),
    .core_in_reset (core_in_reset)
  );

  // Register handshake
  logic        req;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;

  bnr_apb_regs u_apb_regs (
    .pclk          (pclk_int),
    .prst          (prst),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_addr      (apb_addr),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .core_in_reset (core_in_reset),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_error     (ack_error)
  );

  // Core registers
  logic               in_flight;
  logic               init_busy;
  logic               framing_err_set;
  logic               pic_start;
  logic               est_valid;
  logic [4:0]         est_value;
  logic               mbist_busy;
  logic               mbist_done;
  logic [15:0]        mbist_fail_mask;
  logic [31:0]        mbist_cycles;
  logic               mbist_start;
  logic [8:0]         width_mb;
  logic [8:0]         height_mb;
  logic [15:0]        conf_thresh;
  logic [7:0]         alpha_scale;
  logic [7:0]         beta_scale;
  logic [7:0]         tc_scale;
  logic [63:0][16:0]  wmat;

  bnr_core_regs u_core_regs (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .ack_error       (ack_error),
    .in_flight       (in_flight),
    .init_busy       (init_busy),
    .framing_err_set (framing_err_set),
    .pic_start       (pic_start),
    .last_est        (est_value),
    .last_est_valid  (est_valid),
    .bist_mode       (bist_mode),
    .bist_start_pin  (bist_start),
    .bist_busy       (mbist_busy),
    .bist_done       (mbist_done),
    .bist_fail_mask  (mbist_fail_mask),
    .bist_cycles     (mbist_cycles),
    .bist_start      (mbist_start),
    .width_mb        (width_mb),
    .height_mb       (height_mb),
    .conf_thresh     (conf_thresh),
    .alpha_scale     (alpha_scale),
    .beta_scale      (beta_scale),
    .tc_scale        (tc_scale),
    .wmat            (wmat)
  );

  // Memory test
  logic        bist_en;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic [1:0]  bist_pat;
  logic        bist_cmp;
  logic        bist_clear;
  logic [15:0] bist_fail_flags;

  bnr_mbist u_mbist (
    .clk        (clk),
    .rst        (rst),
    .start      (mbist_start),
    .busy       (mbist_busy),
    .done       (mbist_done),
    .cycles     (mbist_cycles),
    .fail_in    (bist_fail_flags),
    .fail_mask  (mbist_fail_mask),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_pat   (bist_pat),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear)
  );

  // Register the BIST result pins
  logic bist_done_q;
  logic bist_fail_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_done_q <= 1'b0;
      bist_fail_q <= 1'b0;
    end else begin
      bist_done_q <= mbist_done;
      bist_fail_q <= mbist_done & (|mbist_fail_mask);
    end
  end

  assign bist_done = bist_done_q;
  assign bist_fail = bist_fail_q;

  // Start initialization after reset and after each BIST run
  logic rst_q;
  logic mbist_busy_q;
  logic init_start;

  always_ff @(posedge clk) begin
    rst_q <= rst;
    if (rst) begin
      mbist_busy_q <= 1'b0;
    end else begin
      mbist_busy_q <= mbist_busy;
    end
  end

  assign init_start = (rst_q & ~rst) | (mbist_busy_q & ~mbist_busy);

  // Luma stream and estimates
  logic       luma_valid;
  logic [31:0] luma_data;
  logic       luma_mb_first;
  logic       luma_row_first;
  logic       luma_pic_first;

  // DCT banks
  logic [3:0]        dct_ren;
  logic [3:0][5:0]   dct_raddr;
  logic [3:0][63:0]  dct_rdata;
  logic [3:0]        dct_wen;
  logic [3:0][5:0]   dct_waddr;
  logic [3:0][63:0]  dct_wdata;
  logic [3:0][63:0]  dct_wmask;

  bnr_sram_regfile u_dct_bank0 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .ren        (dct_ren[0]),
    .raddr      (dct_raddr[0]),
    .rdata      (dct_rdata[0]),
    .wen        (dct_wen[0]),
    .waddr      (dct_waddr[0]),
    .wdata      (dct_wdata[0]),
    .wmask      (dct_wmask[0]),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_pat   (bist_pat),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail_flags[6])
  );

  bnr_sram_regfile u_dct_bank1 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .ren        (dct_ren[1]),
    .raddr      (dct_raddr[1]),
    .rdata      (dct_rdata[1]),
    .wen        (dct_wen[1]),
    .waddr      (dct_waddr[1]),
    .wdata      (dct_wdata[1]),
    .wmask      (dct_wmask[1]),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_pat   (bist_pat),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail_flags[7])
  );

  bnr_sram_regfile u_dct_bank2 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .ren        (dct_ren[2]),
    .raddr      (dct_raddr[2]),
    .rdata      (dct_rdata[2]),
    .wen        (dct_wen[2]),
    .waddr      (dct_waddr[2]),
    .wdata      (dct_wdata[2]),
    .wmask      (dct_wmask[2]),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_pat   (bist_pat),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail_flags[8])
  );

  bnr_sram_regfile u_dct_bank3 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .ren        (dct_ren[3]),
    .raddr      (dct_raddr[3]),
    .rdata      (dct_rdata[3]),
    .wen        (dct_wen[3]),
    .waddr      (dct_waddr[3]),
    .wdata      (dct_wdata[3]),
    .wmask      (dct_wmask[3]),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_pat   (bist_pat),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail_flags[9])
  );

  // Forward DCT and normalization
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

  bnr_dct_row u_dct_row (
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

  bnr_dct_col u_dct_col (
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

  // Histogram banks
  logic [3:0]        hist_ren;
  logic [3:0][5:0]   hist_raddr;
  logic [3:0][63:0]  hist_rdata;
  logic [3:0]        hist_wen;
  logic [3:0][5:0]   hist_waddr;
  logic [3:0][63:0]  hist_wdata;
  logic [3:0][63:0]  hist_wmask;

  bnr_sram_regfile u_hist_bank0 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .ren        (hist_ren[0]),
    .raddr      (hist_raddr[0]),
    .rdata      (hist_rdata[0]),
    .wen        (hist_wen[0]),
    .waddr      (hist_waddr[0]),
    .wdata      (hist_wdata[0]),
    .wmask      (hist_wmask[0]),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_pat   (bist_pat),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail_flags[10])
  );

  bnr_sram_regfile u_hist_bank1 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .ren        (hist_ren[1]),
    .raddr      (hist_raddr[1]),
    .rdata      (hist_rdata[1]),
    .wen        (hist_wen[1]),
    .waddr      (hist_waddr[1]),
    .wdata      (hist_wdata[1]),
    .wmask      (hist_wmask[1]),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_pat   (bist_pat),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail_flags[11])
  );

  bnr_sram_regfile u_hist_bank2 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .ren        (hist_ren[2]),
    .raddr      (hist_raddr[2]),
    .rdata      (hist_rdata[2]),
    .wen        (hist_wen[2]),
    .waddr      (hist_waddr[2]),
    .wdata      (hist_wdata[2]),
    .wmask      (hist_wmask[2]),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_pat   (bist_pat),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail_flags[12])
  );

  bnr_sram_regfile u_hist_bank3 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .ren        (hist_ren[3]),
    .raddr      (hist_raddr[3]),
    .rdata      (hist_rdata[3]),
    .wen        (hist_wen[3]),
    .waddr      (hist_waddr[3]),
    .wdata      (hist_wdata[3]),
    .wmask      (hist_wmask[3]),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_pat   (bist_pat),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail_flags[13])
  );

  // Histogram and estimator
  logic       mb_done;
  logic [2:0] mb_slot;
  logic       mb_row_first;
  logic       est_ren;
  logic [5:0] est_raddr;
  logic       est_wen;
  logic [5:0] est_waddr;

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
    .scan_en      (scan_en),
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

  // Pixel path
  logic              pixel_tready;
  logic              pixel_tvalid;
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
  logic              pixel_hold;

  // Hold the input from the start pulse on, since init_busy rises a cycle later
  assign pixel_hold = init_start | init_busy | bist_mode | mbist_busy;

  bnr_pixel u_pixel (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (pixel_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (pixel_tvalid),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (m_axis_tready),
    .width_mb        (width_mb),
    .height_mb       (height_mb),
    .alpha_scale     (alpha_scale),
    .beta_scale      (beta_scale),
    .tc_scale        (tc_scale),
    .hold            (pixel_hold),
    .luma_valid      (luma_valid),
    .luma_data       (luma_data),
    .luma_mb_first   (luma_mb_first),
    .luma_row_first  (luma_row_first),
    .luma_pic_first  (luma_pic_first),
    .est_valid       (est_valid),
    .est_value       (est_value),
    .in_flight       (in_flight),
    .pic_start       (pic_start),
    .framing_err_set (framing_err_set),
    .dly_ce          (dly_ce),
    .dly_we          (dly_we),
    .dly_addr        (dly_addr),
    .dly_wdata       (dly_wdata),
    .dly_rdata       (dly_rdata),
    .lbuf_ce         (lbuf_ce),
    .lbuf_we         (lbuf_we),
    .lbuf_addr       (lbuf_addr),
    .lbuf_wdata      (lbuf_wdata),
    .lbuf_rdata      (lbuf_rdata)
  );

  // Gate the stream handshakes with the asynchronously asserted reset
  assign s_axis_tready = pixel_tready & pixel_enable;
  assign m_axis_tvalid = pixel_tvalid & pixel_enable;

  // Line buffers
  bnr_sram_lbuf u_lbuf_y0 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .ce         (lbuf_ce[0]),
    .we         (lbuf_we[0]),
    .addr       (lbuf_addr[0]),
    .wdata      (lbuf_wdata[0]),
    .rdata      (lbuf_rdata[0]),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_pat   (bist_pat),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail_flags[0])
  );

  bnr_sram_lbuf u_lbuf_y1 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .ce         (lbuf_ce[1]),
    .we         (lbuf_we[1]),
    .addr       (lbuf_addr[1]),
    .wdata      (lbuf_wdata[1]),
    .rdata      (lbuf_rdata[1]),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_pat   (bist_pat),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail_flags[1])
  );

  bnr_sram_lbuf u_lbuf_y2 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .ce         (lbuf_ce[2]),
    .we         (lbuf_we[2]),
    .addr       (lbuf_addr[2]),
    .wdata      (lbuf_wdata[2]),
    .rdata      (lbuf_rdata[2]),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_pat   (bist_pat),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail_flags[2])
  );

  bnr_sram_lbuf u_lbuf_c0 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .ce         (lbuf_ce[3]),
    .we         (lbuf_we[3]),
    .addr       (lbuf_addr[3]),
    .wdata      (lbuf_wdata[3]),
    .rdata      (lbuf_rdata[3]),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_pat   (bist_pat),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail_flags[3])
  );

  bnr_sram_lbuf u_lbuf_c1 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .ce         (lbuf_ce[4]),
    .we         (lbuf_we[4]),
    .addr       (lbuf_addr[4]),
    .wdata      (lbuf_wdata[4]),
    .rdata      (lbuf_rdata[4]),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_pat   (bist_pat),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail_flags[4])
  );

  bnr_sram_lbuf u_lbuf_c2 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .ce         (lbuf_ce[5]),
    .we         (lbuf_we[5]),
    .addr       (lbuf_addr[5]),
    .wdata      (lbuf_wdata[5]),
    .rdata      (lbuf_rdata[5]),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_pat   (bist_pat),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail_flags[5])
  );

  // Delay-buffer banks
  bnr_sram_dly u_dly_bank0 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .ce         (dly_ce[0]),
    .we         (dly_we[0]),
    .addr       (dly_addr[0]),
    .wdata      (dly_wdata[0]),
    .rdata      (dly_rdata[0]),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_pat   (bist_pat),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail_flags[14])
  );

  bnr_sram_dly u_dly_bank1 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .ce         (dly_ce[1]),
    .we         (dly_we[1]),
    .addr       (dly_addr[1]),
    .wdata      (dly_wdata[1]),
    .rdata      (dly_rdata[1]),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_pat   (bist_pat),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail_flags[15])
  );

  // Scan chains are stitched on the placed database
  assign scan_out = 16'h0000;

endmodule
