// DCT column transform

module bnr_dct_col (
  input  logic              clk,
  input  logic              rst,

  input  logic              block_ready,
  input  logic [1:0]        block_index,
  input  logic              block_buffer,
  input  logic              block_row_first,

  output logic [3:0]        dct_ren,
  output logic [3:0][5:0]   dct_raddr,
  input  logic [3:0][63:0]  dct_rdata,

  output logic              col_valid,
  output logic [3:0][11:0]  col_coef,
  output logic [3:0]        col_step,
  output logic [1:0]        col_block,
  output logic              col_row_first
);

  // Read sequencer
  logic              read_active;
  logic [3:0]        read_step;
  logic [3:0]        next_step;
  logic [1:0]        read_block;
  logic              read_buffer;
  logic              read_row_first;
  logic [3:0]        read_enable;

  // Read returns, two cycles behind the request
  logic              return1_valid;
  logic              return1_high;
  logic [1:0]        return1_bank;
  logic [5:0]        return1_tag;
  logic              return2_valid;
  logic              return2_high;
  logic [1:0]        return2_bank;
  logic [5:0]        return2_tag;
  logic [63:0]       word_low;
  logic [63:0]       word_high;
  logic              words_ready;
  logic [5:0]        words_tag;

  // Butterflies
  logic signed [13:0] row_value [8];
  logic signed [14:0] sum_q     [4];
  logic signed [14:0] diff_q    [4];
  logic               butterfly_valid;
  logic        [5:0]  butterfly_tag;

  // Even terms and odd multiples
  logic signed [16:0] even_all;
  logic signed [16:0] even_alternate;
  logic signed [15:0] even_outer;
  logic signed [15:0] even_inner;
  logic signed [21:0] odd_126 [4];
  logic signed [21:0] odd_106 [4];
  logic signed [21:0] odd_71  [4];
  logic signed [21:0] odd_25  [4];
  logic               multiple_valid;
  logic        [5:0]  multiple_tag;

  // Even products and odd half sums
  logic signed [16:0] even_all_q;
  logic signed [16:0] even_alternate_q;
  logic signed [22:0] outer_118;
  logic signed [22:0] outer_49;
  logic signed [22:0] inner_118;
  logic signed [22:0] inner_49;
  // Keep the odd half sums packed. As an array that is read only in pairs, synthesis merges them into two
  // 92-bit words named odd_half[0] and odd_half[1], which the RTL comparison takes for elements 0 and 1.
  logic        [7:0][22:0] odd_half;
  logic               product_valid;
  logic        [5:0]  product_tag;

  // Unrounded column results
  logic signed [23:0] even_sum [4];
  logic signed [23:0] odd_sum  [4];
  logic               sum_valid;
  logic        [5:0]  sum_tag;

  // Output stage
  logic signed [11:0] odd_coef [4];
  logic               col_odd;

  // Step through the 16 reads of a block, column pair b from bank b
  assign next_step = read_step + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_step <= 4'd0;
      read_enable <= 4'd0;
    end else if (block_ready) begin
      read_active <= 1'b1;
      read_step <= 4'd0;
      read_enable <= 4'b0001;
    end else if (read_active) begin
      read_active <= (read_step != 4'd15);
      read_step <= next_step;
      for (int b = 0; b < 4; b++) begin
        read_enable[b] <= (read_step != 4'd15) & (next_step[3:2] == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_block <= 2'd0;
      read_buffer <= 1'b0;
      read_row_first <= 1'b0;
    end else if (block_ready) begin
      read_block <= block_index;
      read_buffer <= block_buffer;
      read_row_first <= block_row_first;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      dct_ren[b] = read_enable[b];
      dct_raddr[b] = {1'b0, read_buffer, read_block, read_step[1:0]};
    end
  end

  // Follow each read to its data
  always_ff @(posedge clk) begin
    if (rst) begin
      return1_valid <= 1'b0;
      return2_valid <= 1'b0;
      words_ready <= 1'b0;
    end else begin
      return1_valid <= read_active;
      return2_valid <= return1_valid;
      words_ready <= return2_valid & return2_high;
    end
  end

  always_ff @(posedge clk) begin
    return1_high <= read_step[0];
    return1_bank <= read_step[3:2];
    return1_tag <= {read_row_first, read_block, read_step[3:1]};
    return2_high <= return1_high;
    return2_bank <= return1_bank;
    return2_tag <= return1_tag;
  end

  // Capture lines 0 to 3, then lines 4 to 7 of the column
  always_ff @(posedge clk) begin
    if (return2_valid && !return2_high) begin
      word_low <= dct_rdata[return2_bank];
    end
    if (return2_valid && return2_high) begin
      word_high <= dct_rdata[return2_bank];
      words_tag <= return2_tag;
    end
  end

  // Fold the column
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      row_value[j] = signed'(word_low[16*j +: 14]);
      row_value[j+4] = signed'(word_high[16*j +: 14]);
    end
  end

  always_ff @(posedge clk) begin
    for (int y = 0; y < 4; y++) begin
      sum_q[y] <= 15'(row_value[y]) + 15'(row_value[7-y]);
      diff_q[y] <= 15'(row_value[y]) - 15'(row_value[7-y]);
    end
    butterfly_tag <= words_tag;
  end

  // Form the even terms and the four multiples of each odd difference
  always_ff @(posedge clk) begin
    even_all <= 17'(sum_q[0]) + 17'(sum_q[1]) + 17'(sum_q[2]) + 17'(sum_q[3]);
    even_alternate <= 17'(sum_q[0]) - 17'(sum_q[1]) - 17'(sum_q[2]) + 17'(sum_q[3]);
    even_outer <= 16'(sum_q[0]) - 16'(sum_q[3]);
    even_inner <= 16'(sum_q[1]) - 16'(sum_q[2]);
    for (int x = 0; x < 4; x++) begin
      odd_126[x] <= times_126(diff_q[x]);
      odd_106[x] <= times_106(diff_q[x]);
      odd_71[x] <= times_71(diff_q[x]);
      odd_25[x] <= times_25(diff_q[x]);
    end
    multiple_tag <= butterfly_tag;
  end

  // Multiply the even terms and pair the odd multiples
  always_ff @(posedge clk) begin
    even_all_q <= even_all;
    even_alternate_q <= even_alternate;
    outer_118 <= times_118(even_outer);
    outer_49 <= times_49(even_outer);
    inner_118 <= times_118(even_inner);
    inner_49 <= times_49(even_inner);
    odd_half[0] <= 23'(odd_126[0]) + 23'(odd_106[1]);
    odd_half[1] <= 23'(odd_71[2]) + 23'(odd_25[3]);
    odd_half[2] <= 23'(odd_106[0]) - 23'(odd_25[1]);
    odd_half[3] <= 23'(odd_126[2]) + 23'(odd_71[3]);
    odd_half[4] <= 23'(odd_71[0]) - 23'(odd_126[1]);
    odd_half[5] <= 23'(odd_25[2]) + 23'(odd_106[3]);
    odd_half[6] <= 23'(odd_25[0]) - 23'(odd_71[1]);
    odd_half[7] <= 23'(odd_106[2]) - 23'(odd_126[3]);
    product_tag <= multiple_tag;
  end

  // Finish the sums
  always_ff @(posedge clk) begin
    even_sum[0] <= times_91(even_all_q);
    even_sum[1] <= 24'(outer_118) + 24'(inner_49);
    even_sum[2] <= times_91(even_alternate_q);
    even_sum[3] <= 24'(outer_49) - 24'(inner_118);
    odd_sum[0] <= 24'(signed'(odd_half[0])) + 24'(signed'(odd_half[1]));
    odd_sum[1] <= 24'(signed'(odd_half[2])) - 24'(signed'(odd_half[3]));
    odd_sum[2] <= 24'(signed'(odd_half[4])) + 24'(signed'(odd_half[5]));
    odd_sum[3] <= 24'(signed'(odd_half[6])) + 24'(signed'(odd_half[7]));
    sum_tag <= product_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      butterfly_valid <= 1'b0;
      multiple_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      butterfly_valid <= words_ready;
      multiple_valid <= butterfly_valid;
      product_valid <= multiple_valid;
      sum_valid <= product_valid;
    end
  end

  // Round, then send the even coefficients and one cycle later the odd ones
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      for (int j = 0; j < 4; j++) begin
        col_coef[j] <= round_col(even_sum[j]);
        odd_coef[j] <= round_col(odd_sum[j]);
      end
    end else if (col_valid && !col_odd) begin
      for (int j = 0; j < 4; j++) begin
        col_coef[j] <= odd_coef[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      col_valid <= 1'b0;
      col_odd <= 1'b0;
      col_step <= 4'd0;
      col_block <= 2'd0;
      col_row_first <= 1'b0;
    end else if (sum_valid) begin
      col_valid <= 1'b1;
      col_odd <= 1'b0;
      col_step <= {sum_tag[2:0], 1'b0};
      col_block <= sum_tag[4:3];
      col_row_first <= sum_tag[5];
    end else begin
      col_valid <= col_valid & ~col_odd;
      col_odd <= col_valid & ~col_odd;
      col_step[0] <= col_valid & ~col_odd;
    end
  end

  // Constant products
  function automatic logic signed [21:0] times_126(input logic signed [14:0] value);
    logic signed [21:0] wide;
    wide = 22'(value);
    return (wide <<< 7) - (wide <<< 1);
  endfunction

  function automatic logic signed [21:0] times_106(input logic signed [14:0] value);
    logic signed [21:0] wide;
    wide = 22'(value);
    return (wide <<< 7) - (wide <<< 4) - (wide <<< 2) - (wide <<< 1);
  endfunction

  function automatic logic signed [21:0] times_71(input logic signed [14:0] value);
    logic signed [21:0] wide;
    wide = 22'(value);
    return (wide <<< 6) + (wide <<< 3) - wide;
  endfunction

  function automatic logic signed [21:0] times_25(input logic signed [14:0] value);
    logic signed [21:0] wide;
    wide = 22'(value);
    return (wide <<< 4) + (wide <<< 3) + wide;
  endfunction

  function automatic logic signed [23:0] times_91(input logic signed [16:0] value);
    logic signed [23:0] wide;
    wide = 24'(value);
    return (wide <<< 7) - (wide <<< 5) - (wide <<< 2) - wide;
  endfunction

  function automatic logic signed [22:0] times_118(input logic signed [15:0] value);
    logic signed [22:0] wide;
    wide = 23'(value);
    return (wide <<< 7) - (wide <<< 3) - (wide <<< 1);
  endfunction

  function automatic logic signed [22:0] times_49(input logic signed [15:0] value);
    logic signed [22:0] wide;
    wide = 23'(value);
    return (wide <<< 6) - (wide <<< 4) + wide;
  endfunction

  // Round half to even from the guard and sticky bits
  function automatic logic signed [11:0] round_col(input logic signed [23:0] value);
    logic guard;
    logic sticky;
    logic round_up;
    guard = value[11];
    sticky = |value[10:0];
    round_up = guard & (sticky | value[12]);
    return value[23:12] + 12'(round_up);
  endfunction

endmodule
