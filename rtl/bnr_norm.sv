// Coefficient normalization and binning

module bnr_norm (
  input  logic              clk,
  input  logic              rst,

  input  logic [63:0][16:0] wmat,

  input  logic              col_valid,
  input  logic [3:0][11:0]  col_coef,
  input  logic [3:0]        col_step,
  input  logic [1:0]        col_block,
  input  logic              col_row_first,

  output logic              coef_valid,
  output logic [3:0][5:0]   coef_bin,
  output logic [3:0]        coef_count,
  output logic              coef_mb_first,
  output logic              coef_mb_last,
  output logic              coef_row_first
);

  // Stage flags: row first, MB last, MB first, DC in lane 0
  logic              magnitude_valid;
  logic [3:0]        magnitude_tag;
  logic              partial_valid;
  logic [3:0]        partial_tag;
  logic              product_valid;
  logic [3:0]        product_tag;
  logic [3:0][5:0]   bin_next;

  // Flag the DC position and the MB ends
  always_ff @(posedge clk) begin
    magnitude_tag[0] <= (col_step == 4'd0);
    magnitude_tag[1] <= (col_step == 4'd0) & (col_block == 2'd0);
    magnitude_tag[2] <= (col_step == 4'd15) & (col_block == 2'd3);
    magnitude_tag[3] <= col_row_first;
    partial_tag <= magnitude_tag;
    product_tag <= partial_tag;
  end

  for (genvar j = 0; j < 4; j++) begin : g_lane
    logic [11:0] magnitude;
    logic [16:0] weight;
    logic [20:0] partial [3];
    logic [28:0] product;

    // Take the magnitude and pick the weight, k = 2 lane + odd step
    always_ff @(posedge clk) begin
      magnitude <= col_coef[j][11] ? 12'd0 - col_coef[j] : col_coef[j];
      weight <= wmat[{2'(j), col_step[0], col_step[3:1]}];
    end

    // Multiply in two stages, three 4 x 17 partial products first
    always_ff @(posedge clk) begin
      for (int s = 0; s < 3; s++) begin
        partial[s] <= 21'(magnitude[4*s +: 4]) * 21'(weight);
      end
    end

    always_ff @(posedge clk) begin
      product <= 29'(partial[0]) + (29'(partial[1]) << 4) + (29'(partial[2]) << 8);
    end

    // Round half to even and saturate at bin 63
    assign bin_next[j] = round_bin(product);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      magnitude_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      magnitude_valid <= col_valid;
      partial_valid <= magnitude_valid;
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_valid <= 1'b0;
      coef_bin <= '0;
      coef_count <= 4'd0;
      coef_mb_first <= 1'b0;
      coef_mb_last <= 1'b0;
      coef_row_first <= 1'b0;
    end else begin
      coef_valid <= product_valid;
      coef_bin <= product_valid ? bin_next : '0;
      coef_count <= product_valid ? {3'b111, ~product_tag[0]} : 4'd0;
      coef_mb_first <= product_valid & product_tag[1];
      coef_mb_last <= product_valid & product_tag[2];
      coef_row_first <= product_valid & product_tag[3];
    end
  end

  function automatic logic [5:0] round_bin(input logic [28:0] value);
    logic [16:0] whole;
    logic        round_up;
    whole = value[28:12];
    round_up = value[11] & ((|value[10:0]) | value[12]);
    if ((|whole[16:6]) || (&whole[5:0])) begin
      return 6'd63;
    end
    return whole[5:0] + 6'(round_up);
  endfunction

endmodule
