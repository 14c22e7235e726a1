// Memory BIST sequencer

module bnr_mbist (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic [31:0] cycles,
  input  logic [15:0] fail_in,
  output logic [15:0] fail_mask,

  output logic        bist_en,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic [1:0]  bist_pat,
  output logic        bist_cmp,
  output logic        bist_clear
);

  // Wait out the six stages from the last read to fail_q, plus one spare
  localparam logic [3:0] DRAIN_CYCLES = 4'd6;

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    DRAIN
  } state_t;

  state_t      state;
  logic        background;
  logic [2:0]  element;
  logic        operation;
  logic [7:0]  count;
  logic [3:0]  drain;
  logic [15:0] fail_q;

  logic        element_down;
  logic        element_single;
  logic        op_read;
  logic        op_data;
  logic        last_operation;
  logic        last_address;
  logic        last_element;
  logic [7:0]  op_address;
  logic [1:0]  op_pattern;
  logic        run_end;

  // Decode the current March operation
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign element_single = (element == 3'd0) || (element == 3'd5);
  assign op_read = (element != 3'd0) && !operation;
  assign last_operation = element_single || operation;
  assign last_address = (count == 8'hff);
  assign last_element = (element == 3'd5);
  assign op_address = element_down ? ~count : count;
  assign run_end = (state == DRAIN) && (drain == 4'd0);

  // Pick the data bit, elements 2 and 4 read ones and write zeros
  always_comb begin
    case (element)
      3'd1,
      3'd3: op_data = operation;
      3'd2,
      3'd4: op_data = ~operation;
      default: op_data = 1'b0;
    endcase
  end

  // Spread the data over word bits, alternating by address on the checkerboard
  assign op_pattern[0] = op_data ^ (background & op_address[0]);
  assign op_pattern[1] = op_data ^ (background & ~op_address[0]);

  // Step through backgrounds, elements, addresses and operations
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      background <= 1'b0;
      element <= 3'd0;
      operation <= 1'b0;
      count <= 8'd0;
      drain <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= MARCH;
            background <= 1'b0;
            element <= 3'd0;
            operation <= 1'b0;
            count <= 8'd0;
          end
        end
        MARCH: begin
          if (!last_operation) begin
            operation <= 1'b1;
          end else begin
            operation <= 1'b0;
            count <= count + 8'd1;
            if (last_address) begin
              element <= last_element ? 3'd0 : element + 3'd1;
              if (last_element) begin
                background <= 1'b1;
                if (background) begin
                  state <= DRAIN;
                  drain <= DRAIN_CYCLES;
                end
              end
            end
          end
        end
        default: begin
          drain <= drain - 4'd1;
          if (drain == 4'd0) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Register the broadcast bus at the sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_en <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= 8'd0;
      bist_pat <= 2'b00;
      bist_cmp <= 1'b0;
      bist_clear <= 1'b1;
    end else begin
      bist_en <= (state == IDLE) ? start : !run_end;
      bist_ce <= (state == MARCH);
      bist_we <= (state == MARCH) && !op_read;
      bist_addr <= op_address;
      bist_pat <= op_pattern;
      bist_cmp <= (state == MARCH) && op_read;
      bist_clear <= (state == IDLE) && start;
    end
  end

  // Register the returning fail flags once
  always_ff @(posedge clk) begin
    if (rst) begin
      fail_q <= 16'd0;
    end else begin
      fail_q <= fail_in;
    end
  end

  // Count the run and latch its result
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      cycles <= 32'd0;
      fail_mask <= 16'd0;
    end else if (state == IDLE) begin
      if (start) begin
        busy <= 1'b1;
        done <= 1'b0;
        cycles <= 32'd1;
        fail_mask <= 16'd0;
      end
    end else begin
      cycles <= cycles + 32'd1;
      if (run_end) begin
        busy <= 1'b0;
        done <= 1'b1;
        fail_mask <= fail_q;
      end
    end
  end

endmodule
