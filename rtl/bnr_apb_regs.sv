// APB register slave

module bnr_apb_regs (
  input  logic        pclk,
  input  logic        prst,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  input  logic        core_in_reset,

  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  localparam logic [31:0] ID_VALUE = 32'h424E_5201;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t     state;
  logic       ack_sync;
  logic [9:0] word;
  logic       access_ends;
  logic       new_access;
  logic       local_id;
  logic       local_status;
  logic       core_register;
  logic       core_start;

  // Keep the acknowledge synchronizer out of reset, so that after an APB reset
  // the side still sees an acknowledge that the core has not yet dropped
  bnr_sync u_ack_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (ack),
    .q   (ack_sync)
  );

  // Decode the word address
  assign word = apb_addr[11:2];
  assign local_id = (word == 10'h000);
  assign local_status = (word == 10'h001);

  always_comb begin
    case (word)
      10'h004,
      10'h005,
      10'h006,
      10'h008,
      10'h009,
      10'h00C,
      10'h00D,
      10'h00E,
      10'h00F: core_register = 1'b1;
      default: core_register = (word[9:6] == 4'h1);
    endcase
  end

  // Take an access that has no answer yet, in its setup or a waiting access phase
  assign access_ends = apb_sel && apb_enable && apb_ready;
  assign new_access = apb_sel && !access_ends && (state != REQUEST);

  // Raise a request only once the previous acknowledge has fallen
  assign core_start = new_access && core_register && !core_in_reset && (state == IDLE) && !ack_sync;

  // Hand core accesses over to the clk side, four-phase
  always_ff @(posedge pclk) begin
    if (prst) begin
      state <= IDLE;
      req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (core_start) begin
            state <= REQUEST;
            req <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_sync || core_in_reset) begin
            state <= RELEASE;
            req <= 1'b0;
          end
        end
        default: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold address and data while the request is up
  always_ff @(posedge pclk) begin
    if (core_start) begin
      req_write <= apb_write;
      req_addr <= word;
      req_wdata <= apb_wdata;
    end
  end

  // Answer from registers so that the outputs leave flip-flops
  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= 32'd0;
    end else begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= 32'd0;
      if (new_access && local_id) begin
        apb_ready <= 1'b1;
        apb_slverr <= apb_write;
        apb_rdata <= apb_write ? 32'd0 : ID_VALUE;
      end else if (new_access && local_status) begin
        apb_ready <= 1'b1;
        apb_slverr <= apb_write;
        apb_rdata <= {31'd0, core_in_reset & ~apb_write};
      end else if (new_access && (!core_register || core_in_reset)) begin
        apb_ready <= 1'b1;
        apb_slverr <= 1'b1;
      end else if (state == REQUEST && core_in_reset) begin
        apb_ready <= 1'b1;
        apb_slverr <= 1'b1;
      end else if (state == REQUEST && ack_sync) begin
        apb_ready <= 1'b1;
        apb_slverr <= ack_error;
        apb_rdata <= ack_error ? 32'd0 : ack_rdata;
      end
    end
  end

endmodule
