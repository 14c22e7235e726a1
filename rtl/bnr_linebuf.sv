// Line buffers

module bnr_linebuf (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic [8:0]        width_mb,
  input  logic [8:0]        height_mb,

  // Bottom lines from the vertical filter
  input  logic              line_valid,
  input  logic [4:0]        line_dest,
  input  logic [127:0]      line_data,

  // Handshakes with the sequencer
  input  logic              luma_consumed,
  input  logic              chroma_consumed,
  input  logic              luma_claim,
  input  logic              chroma_claim,
  output logic              luma_bottom_ok,
  output logic              chroma_bottom_ok,
  output logic              luma_epoch,
  output logic              chroma_epoch,

  // Held lines for the horizontal filter, selected at the beat's issue
  input  logic              held_half,
  input  logic [1:0]        held_beat,
  input  logic              held_cr,
  output logic [2:0][31:0]  above_luma,
  output logic [2:0][31:0]  above_chroma,

  // Memories u_lbuf_y0..2 then u_lbuf_c0..2
  output logic [5:0]        lbuf_ce,
  output logic [5:0]        lbuf_we,
  output logic [5:0][7:0]   lbuf_addr,
  output logic [5:0][255:0] lbuf_wdata,
  input  logic [5:0][255:0] lbuf_rdata
);

  localparam int READ_STAGES = 4;

  function automatic logic [31:0] word_of(input logic [255:0] line, input logic [7:0] select);
    logic [31:0] word;
    word = '0;
    for (int k = 0; k < 8; k++) begin
      word = word | (line[32*k +: 32] & {32{select[k]}});
    end
    return word;
  endfunction

  typedef enum logic [1:0] {
    WAIT_MB,
    TAKE_BOTTOM,
    READ_PAIR
  } side_state_t;

  logic [2:0][255:0] luma_pair;
  logic [2:0][255:0] chroma_pair;
  logic [2:0][127:0] chroma_bottom;

  side_state_t luma_state;
  side_state_t chroma_state;
  logic [8:0]  luma_column;
  logic [8:0]  luma_row;
  logic [8:0]  chroma_column;
  logic [8:0]  chroma_row;
  logic [1:0]  luma_credit;
  logic [1:0]  chroma_credit;
  logic        luma_claimed;
  logic        chroma_claimed;
  logic [1:0]  luma_lines;
  logic [2:0]  chroma_lines;

  logic        luma_flush;
  logic        chroma_flush;
  logic        luma_pair_end;
  logic        chroma_pair_end;
  logic        luma_row_end;
  logic        chroma_row_end;
  logic        luma_take;
  logic        chroma_take;
  logic        luma_done;
  logic        chroma_done;
  logic        luma_write;
  logic        chroma_write;
  logic        chroma_copy;
  logic        luma_read;
  logic        chroma_read;
  logic [READ_STAGES-1:0] luma_return;
  logic [READ_STAGES-1:0] chroma_return;
  logic [7:0]  luma_read_pair;
  logic [7:0]  chroma_read_pair;
  logic        luma_write_first_row;
  logic        chroma_write_first_row;
  logic [1:0]  luma_line_index;
  logic [1:0]  chroma_line_index;
  logic        luma_line_write;
  logic        chroma_line_write;
  logic        chroma_line_cr;
  logic [7:0]  luma_select;
  logic [7:0]  chroma_select;

  // Position of each side in the MB order, flush row included
  assign luma_flush = (luma_row == height_mb);
  assign chroma_flush = (chroma_row == height_mb);
  assign luma_row_end = (luma_column == width_mb - 9'd1);
  assign chroma_row_end = (chroma_column == width_mb - 9'd1);
  assign luma_pair_end = luma_column[0] | luma_row_end;
  assign chroma_pair_end = chroma_column[0] | chroma_row_end;

  // Decode bottom-line writes
  assign luma_line_write = line_valid & (line_dest[4:2] == 3'b100);
  assign chroma_line_write = line_valid & line_dest[4] & (line_dest[3] | line_dest[2]);
  assign luma_line_index = line_dest[1:0];
  assign chroma_line_index = line_dest[1:0];
  assign chroma_line_cr = line_dest[3];

  // Luma side: wait for the held lines to be used, take the new bottom lines, then write and read the pair
  assign luma_take = (luma_state == WAIT_MB) & (luma_credit != 2'd0);
  assign luma_done = luma_take & luma_flush
                   | (luma_state == TAKE_BOTTOM) & (luma_lines == 2'd3);
  assign luma_write = luma_done & luma_pair_end & ~luma_flush;
  assign luma_read = luma_done & luma_pair_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      luma_state <= WAIT_MB;
      luma_column <= '0;
      luma_row <= '0;
      luma_claimed <= 1'b0;
      luma_lines <= '0;
      luma_epoch <= 1'b0;
      luma_return <= '0;
    end else begin
      luma_return <= {luma_return[READ_STAGES-2:0], luma_read};
      if (luma_return[READ_STAGES-1]) begin
        luma_epoch <= ~luma_epoch;
      end
      case (luma_state)
        WAIT_MB: begin
          if (luma_take & ~luma_flush) begin
            luma_state <= TAKE_BOTTOM;
          end
        end
        TAKE_BOTTOM: begin
          if (luma_claim) begin
            luma_claimed <= 1'b1;
          end
          if (luma_line_write) begin
            luma_lines <= luma_lines + 2'd1;
          end
        end
        default: begin
          if (luma_return[READ_STAGES-1]) begin
            luma_state <= WAIT_MB;
          end
        end
      endcase
      if (luma_done) begin
        if (luma_read) begin
          luma_state <= READ_PAIR;
        end else begin
          luma_state <= WAIT_MB;
        end
        luma_claimed <= 1'b0;
        luma_lines <= '0;
        if (luma_row_end) begin
          luma_column <= '0;
          luma_row <= luma_flush ? 9'd0 : luma_row + 9'd1;
        end else begin
          luma_column <= luma_column + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      luma_credit <= '0;
    end else begin
      luma_credit <= luma_credit + 2'(luma_consumed) - 2'(luma_take);
    end
  end

  assign luma_bottom_ok = (luma_state == TAKE_BOTTOM) & ~luma_claimed;

  // Chroma side: the bottom lines wait in their own register until the held lines are used
  assign chroma_take = (chroma_state == WAIT_MB) & (chroma_credit != 2'd0)
                     & (chroma_flush | (chroma_lines == 3'd6));
  assign chroma_done = chroma_take;
  assign chroma_write = chroma_take & chroma_pair_end & ~chroma_flush;
  assign chroma_copy = chroma_take & ~chroma_column[0] & ~chroma_flush;
  assign chroma_read = chroma_take & chroma_pair_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      chroma_state <= WAIT_MB;
      chroma_column <= '0;
      chroma_row <= '0;
      chroma_claimed <= 1'b0;
      chroma_lines <= '0;
      chroma_epoch <= 1'b0;
      chroma_return <= '0;
    end else begin
      chroma_return <= {chroma_return[READ_STAGES-2:0], chroma_read};
      if (chroma_return[READ_STAGES-1]) begin
        chroma_epoch <= ~chroma_epoch;
        chroma_state <= WAIT_MB;
      end
      if (chroma_claim) begin
        chroma_claimed <= 1'b1;
      end
      if (chroma_line_write) begin
        chroma_lines <= chroma_lines + 3'd1;
      end
      if (chroma_done) begin
        if (chroma_read) begin
          chroma_state <= READ_PAIR;
        end
        if (~chroma_flush) begin
          chroma_claimed <= 1'b0;
          chroma_lines <= '0;
        end
        if (chroma_row_end) begin
          chroma_column <= '0;
          chroma_row <= chroma_flush ? 9'd0 : chroma_row + 9'd1;
        end else begin
          chroma_column <= chroma_column + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chroma_credit <= '0;
    end else begin
      chroma_credit <= chroma_credit + 2'(chroma_consumed) - 2'(chroma_take);
    end
  end

  assign chroma_bottom_ok = ~chroma_claimed;

  // Pair registers: loaded by the read, then refilled half by half with new bottom lines, through clock gates
  for (genvar j = 0; j < 3; j++) begin : g_line
    logic         luma_low_clk;
    logic         luma_high_clk;
    logic         chroma_low_clk;
    logic         chroma_high_clk;
    logic         cb_clk;
    logic         cr_clk;
    logic         luma_write_line;
    logic [127:0] luma_low;
    logic [127:0] luma_high;
    logic [127:0] chroma_low;
    logic [127:0] chroma_high;
    logic [63:0]  cb_line;
    logic [63:0]  cr_line;

    assign luma_write_line = luma_line_write & (luma_line_index == 2'(j));

    bnr_clock_gate u_luma_low_gate (
      .clk         (clk),
      .enable      (luma_return[READ_STAGES-1] | luma_write_line & ~luma_column[0]),
      .test_enable (scan_en),
      .gclk        (luma_low_clk)
    );

    always_ff @(posedge luma_low_clk) begin
      luma_low <= luma_return[READ_STAGES-1] ? lbuf_rdata[j][127:0] : line_data;
    end

    bnr_clock_gate u_luma_high_gate (
      .clk         (clk),
      .enable      (luma_return[READ_STAGES-1] | luma_write_line & luma_column[0]),
      .test_enable (scan_en),
      .gclk        (luma_high_clk)
    );

    always_ff @(posedge luma_high_clk) begin
      luma_high <= luma_return[READ_STAGES-1] ? lbuf_rdata[j][255:128] : line_data;
    end

    bnr_clock_gate u_chroma_low_gate (
      .clk         (clk),
      .enable      (chroma_return[READ_STAGES-1] | chroma_copy),
      .test_enable (scan_en),
      .gclk        (chroma_low_clk)
    );

    always_ff @(posedge chroma_low_clk) begin
      chroma_low <= chroma_return[READ_STAGES-1] ? lbuf_rdata[3+j][127:0] : chroma_bottom[j];
    end

    bnr_clock_gate u_chroma_high_gate (
      .clk         (clk),
      .enable      (chroma_return[READ_STAGES-1]),
      .test_enable (scan_en),
      .gclk        (chroma_high_clk)
    );

    always_ff @(posedge chroma_high_clk) begin
      chroma_high <= lbuf_rdata[3+j][255:128];
    end

    // Bottom lines: Cb in the low half, Cr in the high half
    bnr_clock_gate u_cb_gate (
      .clk         (clk),
      .enable      (chroma_line_write & (chroma_line_index == 2'(j)) & ~chroma_line_cr),
      .test_enable (scan_en),
      .gclk        (cb_clk)
    );

    always_ff @(posedge cb_clk) begin
      cb_line <= line_data[63:0];
    end

    bnr_clock_gate u_cr_gate (
      .clk         (clk),
      .enable      (chroma_line_write & (chroma_line_index == 2'(j)) & chroma_line_cr),
      .test_enable (scan_en),
      .gclk        (cr_clk)
    );

    always_ff @(posedge cr_clk) begin
      cr_line <= line_data[63:0];
    end

    assign luma_pair[j] = {luma_high, luma_low};
    assign chroma_pair[j] = {chroma_high, chroma_low};
    assign chroma_bottom[j] = {cr_line, cb_line};
  end

  // Memory requests from flip-flops
  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      if (rst) begin
        lbuf_ce[j] <= 1'b0;
        lbuf_we[j] <= 1'b0;
        lbuf_ce[3+j] <= 1'b0;
        lbuf_we[3+j] <= 1'b0;
      end else begin
        lbuf_ce[j] <= luma_write | luma_return[0];
        lbuf_we[j] <= luma_write;
        lbuf_ce[3+j] <= chroma_write | chroma_return[0];
        lbuf_we[3+j] <= chroma_write;
      end
    end
  end

  // Drive the write data straight from the pair registers, which hold still while the request is on its way.
  // The last MB of an odd-width row copies its bottom lines into the low half in the cycle of its request.
  for (genvar j = 0; j < 3; j++) begin : g_request
    always_ff @(posedge clk) begin
      if (luma_write | luma_return[0]) begin
        lbuf_addr[j] <= luma_column[8:1];
      end
      if (chroma_write | chroma_return[0]) begin
        lbuf_addr[3+j] <= chroma_column[8:1];
      end
    end

    assign lbuf_wdata[j] = luma_pair[j];
    assign lbuf_wdata[3+j] = {chroma_bottom[j], chroma_pair[j][127:0]};
  end

  // Register the word selects of the beat that the sequencer issues, then the held words a cycle later. The wire
  // from the sequencer, the pair select and the way south to the filter then each get a cycle of their own.
  always_ff @(posedge clk) begin
    luma_select <= 8'd1 << {held_half, held_beat};
    chroma_select <= 8'd1 << {held_half, held_cr, held_beat[0]};
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      above_luma[j] <= word_of(luma_pair[j], luma_select);
      above_chroma[j] <= word_of(chroma_pair[j], chroma_select);
    end
  end

  // Remember the pair that each side read last at its memory port
  always_ff @(posedge clk) begin
    if (rst) begin
      luma_read_pair <= '0;
      chroma_read_pair <= '0;
      luma_write_first_row <= 1'b0;
      chroma_write_first_row <= 1'b0;
    end else begin
      if (lbuf_ce[0] & ~lbuf_we[0]) begin
        luma_read_pair <= lbuf_addr[0];
      end
      if (lbuf_ce[3] & ~lbuf_we[3]) begin
        chroma_read_pair <= lbuf_addr[3];
      end
      if (luma_write) begin
        luma_write_first_row <= (luma_row == 9'd0);
      end
      if (chroma_write) begin
        chroma_write_first_row <= (chroma_row == 9'd0);
      end
    end
  end

  // Check that a pair below row 0 is read before it is written
  always_ff @(posedge clk) begin
    if (!rst) begin
      luma_read_before_write: assert (!(lbuf_ce[0] & lbuf_we[0] & ~luma_write_first_row & (luma_read_pair != lbuf_addr[0])));
      chroma_read_before_write: assert (!(lbuf_ce[3] & lbuf_we[3] & ~chroma_write_first_row & (chroma_read_pair != lbuf_addr[3])));
      luma_lines_owned: assert (!(luma_line_write & (luma_state != TAKE_BOTTOM)));
      chroma_lines_count: assert (!(chroma_line_write & (chroma_lines == 3'd6)));
      luma_credit_range: assert (!(luma_consumed & (luma_credit == 2'd3)));
      chroma_credit_range: assert (!(chroma_consumed & (chroma_credit == 2'd3)));
    end
  end

endmodule
