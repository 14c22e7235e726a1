// Core register file

module bnr_core_regs (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              req,
  input  logic              req_write,
  input  logic [9:0]        req_addr,
  input  logic [31:0]       req_wdata,
  output logic              ack,
  output logic [31:0]       ack_rdata,
  output logic              ack_error,

  input  logic              in_flight,
  input  logic              init_busy,
  input  logic              framing_err_set,
  input  logic              pic_start,
  input  logic [4:0]        last_est,
  input  logic              last_est_valid,

  input  logic              bist_mode,
  input  logic              bist_start_pin,
  input  logic              bist_busy,
  input  logic              bist_done,
  input  logic [15:0]       bist_fail_mask,
  input  logic [31:0]       bist_cycles,
  output logic              bist_start,

  output logic [8:0]        width_mb,
  output logic [8:0]        height_mb,
  output logic [15:0]       conf_thresh,
  output logic [7:0]        alpha_scale,
  output logic [7:0]        beta_scale,
  output logic [7:0]        tc_scale,
  output logic [63:0][16:0] wmat
);

  localparam logic [9:0] PIC_SIZE = 10'h004;
  localparam logic [9:0] EST_CTRL = 10'h005;
  localparam logic [9:0] FILT_CTRL = 10'h006;
  localparam logic [9:0] STATUS = 10'h008;
  localparam logic [9:0] LAST_EST = 10'h009;
  localparam logic [9:0] BIST_CTRL = 10'h00C;
  localparam logic [9:0] BIST_STATUS = 10'h00D;
  localparam logic [9:0] BIST_FAIL = 10'h00E;
  localparam logic [9:0] BIST_CYCLES = 10'h00F;
  localparam logic [16:0] WMAT_RESET = 17'd4096;

  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        access;
  logic        write;
  logic        is_wmat;
  logic        picture_active;
  logic        settings_locked;
  logic        width_valid;
  logic        framing_err;
  logic [4:0]  estimate;
  logic        estimate_valid;
  logic        bist_mode_q;
  logic        start_pin_q;
  logic        start_pin_q2;
  logic        start_request;
  logic        start_allowed;
  logic        write_error;
  logic [31:0] read_data;
  logic [63:0] wmat_load;
  logic [63:0] wmat_clk;
  logic [16:0] wmat_next;

  // Keep the request synchronizer out of reset, so that a request left high
  // across a core reset is seen and waited out
  bnr_sync u_req_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (req),
    .q   (req_sync)
  );

  // Act once per request, and after reset only on a request raised after it
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_LOW;
      ack <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!req_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (req_sync) begin
            state <= ACKNOWLEDGE;
            ack <= 1'b1;
          end
        end
        default: begin
          if (!req_sync) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  assign access = (state == IDLE) && req_sync;
  assign write = access && req_write;
  assign is_wmat = (req_addr[9:6] == 4'h1);

  // Lock settings from a picture's first processing cycle, the cycle after its first beat is taken.
  // Use pic_start for that cycle, since in_flight rises a cycle later.
  assign picture_active = in_flight || pic_start;
  assign settings_locked = picture_active;
  assign width_valid = (req_wdata[8:0] <= 9'd480);

  // Accept a BIST start under the same rule for pin and register
  assign start_request = (start_pin_q && !start_pin_q2) || (write && (req_addr == BIST_CTRL) && req_wdata[0]);
  assign start_allowed = bist_mode_q && !picture_active && !init_busy && !bist_busy && !bist_start;

  // Find writes that end with an error
  always_comb begin
    case (req_addr)
      PIC_SIZE: write_error = settings_locked || !width_valid;
      EST_CTRL,
      FILT_CTRL: write_error = settings_locked;
      STATUS: write_error = 1'b0;
      BIST_CTRL: write_error = req_wdata[0] && !start_allowed;
      default: write_error = is_wmat ? settings_locked : 1'b1;
    endcase
  end

  // Select read data
  always_comb begin
    read_data = 32'd0;
    case (req_addr)
      PIC_SIZE: read_data = {7'd0, height_mb, 7'd0, width_mb};
      EST_CTRL: read_data = {16'd0, conf_thresh};
      FILT_CTRL: read_data = {8'd0, tc_scale, beta_scale, alpha_scale};
      STATUS: read_data = {28'd0, bist_busy, framing_err, init_busy, picture_active};
      LAST_EST: read_data = {23'd0, estimate_valid, 3'd0, estimate};
      BIST_STATUS: read_data = {29'd0, bist_busy, |bist_fail_mask, bist_done};
      BIST_FAIL: read_data = {16'd0, bist_fail_mask};
      BIST_CYCLES: read_data = bist_cycles;
      default: read_data = is_wmat ? {15'd0, wmat[req_addr[5:0]]} : 32'd0;
    endcase
  end

  // Hold the answer while the acknowledge is up
  always_ff @(posedge clk) begin
    if (access) begin
      ack_error <= write ? write_error : 1'b0;
      ack_rdata <= write ? 32'd0 : read_data;
    end
  end

  // Load the settings
  always_ff @(posedge clk) begin
    if (rst) begin
      width_mb <= 9'd0;
      height_mb <= 9'd0;
      conf_thresh <= 16'h0040;
      alpha_scale <= 8'd12;
      beta_scale <= 8'd8;
      tc_scale <= 8'd16;
    end else if (write && !write_error) begin
      case (req_addr)
        PIC_SIZE: begin
          width_mb <= req_wdata[8:0];
          height_mb <= req_wdata[24:16];
        end
        EST_CTRL: begin
          conf_thresh <= req_wdata[15:0];
        end
        FILT_CTRL: begin
          alpha_scale <= req_wdata[7:0];
          beta_scale <= req_wdata[15:8];
          tc_scale <= req_wdata[23:16];
        end
        default: begin
        end
      endcase
    end
  end

  // Track status, a new framing error wins over its clear
  always_ff @(posedge clk) begin
    if (rst) begin
      framing_err <= 1'b0;
      estimate <= 5'd0;
      estimate_valid <= 1'b0;
    end else begin
      if (framing_err_set) begin
        framing_err <= 1'b1;
      end else if (write && (req_addr == STATUS) && req_wdata[2]) begin
        framing_err <= 1'b0;
      end
      if (last_est_valid) begin
        estimate <= last_est;
        estimate_valid <= 1'b1;
      end
    end
  end

  // Register the BIST pins and issue one start pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_mode_q <= 1'b0;
      start_pin_q <= 1'b1;
      start_pin_q2 <= 1'b1;
      bist_start <= 1'b0;
    end else begin
      bist_mode_q <= bist_mode;
      start_pin_q <= bist_start_pin;
      start_pin_q2 <= start_pin_q;
      bist_start <= start_request && start_allowed;
    end
  end

  // Load the weight matrix through one clock gate per entry, since it changes rarely
  assign wmat_next = rst ? WMAT_RESET : req_wdata[16:0];

  for (genvar k = 0; k < 64; k++) begin : g_wmat
    assign wmat_load[k] = rst || (write && is_wmat && (req_addr[5:0] == k) && !settings_locked);

    bnr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (wmat_load[k]),
      .test_enable (scan_en),
      .gclk        (wmat_clk[k])
    );

    logic [16:0] entry;

    always_ff @(posedge wmat_clk[k]) begin
      entry <= wmat_next;
    end

    assign wmat[k] = entry;
  end

endmodule
