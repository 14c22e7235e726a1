// DCT row transform

module bnr_dct_row (
  input  logic             clk,
  input  logic             rst,

  input  logic             luma_valid,
  input  logic [31:0]      luma_data,
  input  logic             luma_mb_first,
  input  logic             luma_row_first,

  output logic [3:0]       dct_wen,
  output logic [3:0][5:0]  dct_waddr,
  output logic [3:0][63:0] dct_wdata,
  output logic [3:0][63:0] dct_wmask,

  output logic             block_ready,
  output logic [1:0]       block_index,
  output logic             block_buffer,
  output logic             block_row_first
);

  // Row position and MB flags of the incoming beat
  logic       [5:0]  beat_count;
  logic              mb_buffer;
  logic              mb_row_first;
  logic       [5:0]  beat_position;
  logic              beat_buffer;
  logic              beat_row_first;

  // Left half of the line
  logic       [31:0] line_left;
  logic              line_valid;

  // Butterflies
  logic signed [8:0] centred     [8];
  logic signed [8:0] sum_q       [4];
  logic signed [8:0] diff_q      [4];
  logic              butterfly_valid;
  logic       [6:0]  butterfly_tag;

  // Even terms and odd multiples
  logic signed [10:0] even_all;
  logic signed [10:0] even_alternate;
  logic signed [9:0]  even_outer;
  logic signed [9:0]  even_inner;
  logic signed [15:0] odd_126 [4];
  logic signed [15:0] odd_106 [4];
  logic signed [15:0] odd_71  [4];
  logic signed [15:0] odd_25  [4];
  logic               multiple_valid;
  logic        [6:0]  multiple_tag;

  // Even products and odd half sums
  logic signed [10:0] even_all_q;
  logic signed [10:0] even_alternate_q;
  logic signed [16:0] outer_118;
  logic signed [16:0] outer_49;
  logic signed [16:0] inner_118;
  logic signed [16:0] inner_49;
  // Keep the odd half sums packed. As an array that is read only in pairs, synthesis merges them into two
  // 68-bit words named odd_half[0] and odd_half[1], which the RTL comparison takes for elements 0 and 1.
  logic        [7:0][16:0] odd_half;
  logic               product_valid;
  logic        [6:0]  product_tag;

  // Unrounded row results
  logic signed [17:0] even_sum [4];
  logic signed [17:0] odd_sum  [4];
  logic               sum_valid;
  logic        [5:0]  sum_tag;

  // Write stage
  logic signed [13:0] write_value [4];
  logic signed [13:0] odd_value   [4];
  logic               write_valid;
  logic               write_odd;
  logic        [3:0]  write_lane;
  logic        [3:0]  write_tag;

  // Place the beat in its MB and toggle the MB buffer at each MB start
  assign beat_position = luma_mb_first ? 6'd0 : beat_count;
  assign beat_buffer = luma_mb_first ? ~mb_buffer : mb_buffer;
  assign beat_row_first = luma_mb_first ? luma_row_first : mb_row_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= 6'd0;
      mb_buffer <= 1'b0;
      mb_row_first <= 1'b0;
    end else if (luma_valid) begin
      beat_count <= beat_position + 6'd1;
      mb_buffer <= beat_buffer;
      mb_row_first <= beat_row_first;
    end
  end

  // Hold the left half until the right half arrives
  always_ff @(posedge clk) begin
    if (luma_valid && !beat_position[0]) begin
      line_left <= luma_data;
    end
  end

  assign line_valid = luma_valid & beat_position[0];

  // Centre the samples by flipping their top bit, then fold the line
  always_comb begin
    for (int x = 0; x < 4; x++) begin
      centred[x] = 9'(signed'({~line_left[8*x+7], line_left[8*x +: 7]}));
      centred[x+4] = 9'(signed'({~luma_data[8*x+7], luma_data[8*x +: 7]}));
    end
  end

  // Load only on a complete line, so that the stages behind stay quiet between lines
  always_ff @(posedge clk) begin
    if (line_valid) begin
      for (int x = 0; x < 4; x++) begin
        sum_q[x] <= centred[x] + centred[7-x];
        diff_q[x] <= centred[x] - centred[7-x];
      end
      butterfly_tag <= {beat_row_first, beat_buffer, beat_position[5:1]};
    end
  end

  // Form the even terms and the four multiples of each odd difference
  always_ff @(posedge clk) begin
    even_all <= 11'(sum_q[0]) + 11'(sum_q[1]) + 11'(sum_q[2]) + 11'(sum_q[3]);
    even_alternate <= 11'(sum_q[0]) - 11'(sum_q[1]) - 11'(sum_q[2]) + 11'(sum_q[3]);
    even_outer <= 10'(sum_q[0]) - 10'(sum_q[3]);
    even_inner <= 10'(sum_q[1]) - 10'(sum_q[2]);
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
    odd_half[0] <= 17'(odd_126[0]) + 17'(odd_106[1]);
    odd_half[1] <= 17'(odd_71[2]) + 17'(odd_25[3]);
    odd_half[2] <= 17'(odd_106[0]) - 17'(odd_25[1]);
    odd_half[3] <= 17'(odd_126[2]) + 17'(odd_71[3]);
    odd_half[4] <= 17'(odd_71[0]) - 17'(odd_126[1]);
    odd_half[5] <= 17'(odd_25[2]) + 17'(odd_106[3]);
    odd_half[6] <= 17'(odd_25[0]) - 17'(odd_71[1]);
    odd_half[7] <= 17'(odd_106[2]) - 17'(odd_126[3]);
    product_tag <= multiple_tag;
  end

  // Finish the sums
  always_ff @(posedge clk) begin
    even_sum[0] <= times_91(even_all_q);
    even_sum[1] <= 18'(outer_118) + 18'(inner_49);
    even_sum[2] <= times_91(even_alternate_q);
    even_sum[3] <= 18'(outer_49) - 18'(inner_118);
    odd_sum[0] <= 18'(signed'(odd_half[0])) + 18'(signed'(odd_half[1]));
    odd_sum[1] <= 18'(signed'(odd_half[2])) - 18'(signed'(odd_half[3]));
    odd_sum[2] <= 18'(signed'(odd_half[4])) + 18'(signed'(odd_half[5]));
    odd_sum[3] <= 18'(signed'(odd_half[6])) + 18'(signed'(odd_half[7]));
    sum_tag <= product_tag[5:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      butterfly_valid <= 1'b0;
      multiple_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      butterfly_valid <= line_valid;
      multiple_valid <= butterfly_valid;
      product_valid <= multiple_valid;
      sum_valid <= product_valid;
    end
  end

  // Flag the last line of a block one cycle ahead of its first write
  always_ff @(posedge clk) begin
    if (rst) begin
      block_ready <= 1'b0;
    end else begin
      block_ready <= product_valid & (product_tag[2:0] == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    block_index <= product_tag[4:3];
    block_buffer <= product_tag[5];
    block_row_first <= product_tag[6];
  end

  // Round, then write the even results and one cycle later the odd ones
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      for (int j = 0; j < 4; j++) begin
        write_value[j] <= round_row(even_sum[j]);
        odd_value[j] <= round_row(odd_sum[j]);
      end
    end else if (write_valid && !write_odd) begin
      for (int j = 0; j < 4; j++) begin
        write_value[j] <= odd_value[j];
      end
    end
  end

  // Keep the address and mask known from reset, since the wrappers sample them every cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      write_tag <= 4'd0;
      write_lane <= 4'd0;
    end else if (sum_valid) begin
      write_tag <= {sum_tag[5:3], sum_tag[2]};
      for (int j = 0; j < 4; j++) begin
        write_lane[j] <= (sum_tag[1:0] == 2'(j));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_odd <= 1'b0;
    end else begin
      write_valid <= sum_valid | (write_valid & ~write_odd);
      write_odd <= ~sum_valid & write_valid & ~write_odd;
    end
  end

  // Send column pair b to bank b, four lines a word, one line a lane
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      dct_wen[b] = write_valid;
      dct_waddr[b] = {1'b0, write_tag[3:1], write_odd, write_tag[0]};
      dct_wdata[b] = {4{16'(write_value[b])}};
      dct_wmask[b] = {{16{write_lane[3]}}, {16{write_lane[2]}}, {16{write_lane[1]}}, {16{write_lane[0]}}};
    end
  end

  // Constant products
  function automatic logic signed [15:0] times_126(input logic signed [8:0] value);
    logic signed [15:0] wide;
    wide = 16'(value);
    return (wide <<< 7) - (wide <<< 1);
  endfunction

  function automatic logic signed [15:0] times_106(input logic signed [8:0] value);
    logic signed [15:0] wide;
    wide = 16'(value);
    return (wide <<< 7) - (wide <<< 4) - (wide <<< 2) - (wide <<< 1);
  endfunction

  function automatic logic signed [15:0] times_71(input logic signed [8:0] value);
    logic signed [15:0] wide;
    wide = 16'(value);
    return (wide <<< 6) + (wide <<< 3) - wide;
  endfunction

  function automatic logic signed [15:0] times_25(input logic signed [8:0] value);
    logic signed [15:0] wide;
    wide = 16'(value);
    return (wide <<< 4) + (wide <<< 3) + wide;
  endfunction

  function automatic logic signed [17:0] times_91(input logic signed [10:0] value);
    logic signed [17:0] wide;
    wide = 18'(value);
    return (wide <<< 7) - (wide <<< 5) - (wide <<< 2) - wide;
  endfunction

  function automatic logic signed [16:0] times_118(input logic signed [9:0] value);
    logic signed [16:0] wide;
    wide = 17'(value);
    return (wide <<< 7) - (wide <<< 3) - (wide <<< 1);
  endfunction

  function automatic logic signed [16:0] times_49(input logic signed [9:0] value);
    logic signed [16:0] wide;
    wide = 17'(value);
    return (wide <<< 6) - (wide <<< 4) + wide;
  endfunction

  // Round half to even from the guard and sticky bits
  function automatic logic signed [13:0] round_row(input logic signed [17:0] value);
    logic guard;
    logic sticky;
    logic round_up;
    guard = value[3];
    sticky = |value[2:0];
    round_up = guard & (sticky | value[4]);
    return value[17:4] + 14'(round_up);
  endfunction

endmodule
