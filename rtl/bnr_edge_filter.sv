// Deblocking edge filter

module bnr_edge_filter (
  input  logic       clk,

  input  logic       enable,
  input  logic [7:0] alpha,
  input  logic [7:0] beta,
  input  logic [7:0] tc,
  input  logic [6:0] alpha_strong,
  input  logic [2:0] position,
  input  logic [7:0] p2,
  input  logic [7:0] p1,
  input  logic [7:0] p0,
  input  logic [7:0] q0,
  input  logic [7:0] q1,
  input  logic [7:0] q2,

  output logic [7:0] p2_out,
  output logic [7:0] p1_out,
  output logic [7:0] p0_out,
  output logic [7:0] q0_out,
  output logic [7:0] q1_out,
  output logic [7:0] q2_out,
  output logic [7:0] selected
);

  function automatic logic [7:0] distance(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    return difference[8] ? 8'(~difference[7:0] + 8'd1) : difference[7:0];
  endfunction

  logic [7:0]        d0;
  logic [7:0]        dp;
  logic [7:0]        dq;
  logic [7:0]        ap;
  logic [7:0]        aq;
  logic              filter_line;
  logic              strong_line;
  logic signed [11:0] weak_sum;

  logic [7:0]        p2_s;
  logic [7:0]        p1_s;
  logic [7:0]        p0_s;
  logic [7:0]        q0_s;
  logic [7:0]        q1_s;
  logic [7:0]        q2_s;
  logic              filter_s;
  logic              strong_s;
  logic signed [8:0] delta_s;
  logic [7:0]        tc_s;
  logic [2:0]        position_s;

  logic [10:0]       sum_p2;
  logic [10:0]       sum_p1;
  logic [10:0]       sum_zero;
  logic [10:0]       sum_q1;
  logic [10:0]       sum_q2;
  logic signed [9:0] tc_signed;
  logic signed [9:0] delta;
  logic signed [9:0] p0_weak;
  logic signed [9:0] q0_weak;
  logic [7:0]        p0_clipped;
  logic [7:0]        q0_clipped;
  logic [7:0]        result [6];

  // Decide on the edge line
  assign d0 = distance(p0, q0);
  assign dp = distance(p1, p0);
  assign dq = distance(q1, q0);
  assign ap = distance(p2, p0);
  assign aq = distance(q2, q0);
  assign filter_line = enable & (d0 < alpha) & (dp < beta) & (dq < beta);
  assign strong_line = (ap < beta) & (aq < beta) & ({1'b0, d0} < {2'b00, alpha_strong});

  // Form the weak filter step before its clip
  assign weak_sum = 12'(signed'({4'd0, q0}) - signed'({4'd0, p0})) * 12'sd4
                  + 12'(signed'({4'd0, p1}) - signed'({4'd0, q1})) + 12'sd4;

  always_ff @(posedge clk) begin
    p2_s <= p2;
    p1_s <= p1;
    p0_s <= p0;
    q0_s <= q0;
    q1_s <= q1;
    q2_s <= q2;
    filter_s <= filter_line;
    strong_s <= filter_line & strong_line;
    delta_s <= 9'(weak_sum >>> 3);
    tc_s <= tc;
    position_s <= position;
  end

  // Strong filter sums, p0 and q0 share one
  assign sum_p2 = 11'(4 * p2_s) + 11'(2 * p1_s) + 11'(p0_s) + 11'(q0_s) + 11'd4;
  assign sum_p1 = 11'(p2_s) + 11'(2 * p1_s) + 11'(2 * p0_s) + 11'(2 * q0_s) + 11'(q1_s) + 11'd4;
  assign sum_zero = 11'(p2_s) + 11'(p1_s) + 11'(2 * p0_s) + 11'(2 * q0_s) + 11'(q1_s) + 11'(q2_s) + 11'd4;
  assign sum_q1 = 11'(q2_s) + 11'(2 * q1_s) + 11'(2 * q0_s) + 11'(2 * p0_s) + 11'(p1_s) + 11'd4;
  assign sum_q2 = 11'(4 * q2_s) + 11'(2 * q1_s) + 11'(q0_s) + 11'(p0_s) + 11'd4;

  // Clip the weak step to tc and the results to the sample range
  assign tc_signed = signed'({2'd0, tc_s});
  always_comb begin
    if (10'(delta_s) > tc_signed) begin
      delta = tc_signed;
    end else if (10'(delta_s) < -tc_signed) begin
      delta = -tc_signed;
    end else begin
      delta = 10'(delta_s);
    end
  end

  assign p0_weak = signed'({2'd0, p0_s}) + delta;
  assign q0_weak = signed'({2'd0, q0_s}) - delta;
  assign p0_clipped = p0_weak[9] ? 8'd0 : (p0_weak[8] ? 8'd255 : p0_weak[7:0]);
  assign q0_clipped = q0_weak[9] ? 8'd0 : (q0_weak[8] ? 8'd255 : q0_weak[7:0]);

  // Choose strong, weak or unchanged samples
  always_comb begin
    result[0] = p2_s;
    result[1] = p1_s;
    result[2] = p0_s;
    result[3] = q0_s;
    result[4] = q1_s;
    result[5] = q2_s;
    if (strong_s) begin
      result[0] = sum_p2[10:3];
      result[1] = sum_p1[10:3];
      result[2] = sum_zero[10:3];
      result[3] = sum_zero[10:3];
      result[4] = sum_q1[10:3];
      result[5] = sum_q2[10:3];
    end else if (filter_s) begin
      result[2] = p0_clipped;
      result[3] = q0_clipped;
    end
  end

  always_ff @(posedge clk) begin
    p2_out <= result[0];
    p1_out <= result[1];
    p0_out <= result[2];
    q0_out <= result[3];
    q1_out <= result[4];
    q2_out <= result[5];
    selected <= result[position_s];
  end

endmodule
