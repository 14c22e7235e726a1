// Deblocking edge filter

module bnr_edge_filter #(
  parameter bit SELECTED_ONLY = 1'b0
) (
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

  // Test abs(a - b) < limit as two signed sums, which is shallower than forming the distance first
  function automatic logic closer_than(input logic [7:0] a, input logic [7:0] b, input logic [7:0] limit);
    logic [9:0] forward;
    logic [9:0] backward;
    forward = {2'b00, a} - {2'b00, b} - {2'b00, limit};
    backward = {2'b00, b} - {2'b00, a} - {2'b00, limit};
    return forward[9] & backward[9];
  endfunction

  function automatic logic [7:0] clipped(input logic signed [9:0] value);
    return value[9] ? 8'd0 : (value[8] ? 8'd255 : value[7:0]);
  endfunction

  logic               filter_line;
  logic               strong_line;
  logic signed [11:0] weak_sum;
  logic signed [9:0]  weak_step;
  logic [9:0]         outer_p;
  logic [9:0]         outer_q;
  logic [9:0]         middle;
  logic [9:0]         tail_p;
  logic [9:0]         tail_q;

  logic signed [9:0]  tc_signed;
  logic               above_tc;
  logic               below_tc;

  logic               filter_s;
  logic               strong_s;
  logic signed [9:0]  tc_s;
  logic signed [9:0]  tc_negative_s;
  logic signed [9:0]  step_s;
  logic               above_s;
  logic               below_s;
  logic signed [9:0]  step;

  // Decide on the edge line
  assign filter_line = enable & closer_than(p0, q0, alpha) & closer_than(p1, p0, beta) & closer_than(q1, q0, beta);
  assign strong_line = closer_than(p2, p0, beta) & closer_than(q2, q0, beta) & closer_than(p0, q0, {1'b0, alpha_strong});

  // Weak filter step before its clip to tc
  assign weak_sum = 12'(signed'({4'd0, q0}) - signed'({4'd0, p0})) * 12'sd4
                  + 12'(signed'({4'd0, p1}) - signed'({4'd0, q1})) + 12'sd4;
  assign weak_step = 10'(weak_sum >>> 3);
  assign tc_signed = signed'({2'd0, tc});
  assign above_tc = (weak_step > tc_signed);
  assign below_tc = (weak_step < -tc_signed);

  // Partial sums shared by the strong filter outputs
  assign outer_p = 10'(p2) + 10'(p1) + 10'(p0) + 10'(q0);
  assign outer_q = 10'(p0) + 10'(q0) + 10'(q1) + 10'(q2);
  assign middle = 10'(p1) + 10'(p0) + 10'(q0) + 10'(q1);
  assign tail_p = 10'(3 * p2) + 10'(p1);
  assign tail_q = 10'(3 * q2) + 10'(q1);

  always_ff @(posedge clk) begin
    filter_s <= filter_line;
    strong_s <= filter_line & strong_line;
    tc_s <= tc_signed;
    tc_negative_s <= -tc_signed;
  end

  // Clip the weak step to tc, compared one stage earlier
  always_comb begin
    if (above_s) begin
      step = tc_s;
    end else if (below_s) begin
      step = tc_negative_s;
    end else begin
      step = step_s;
    end
  end

  if (SELECTED_ONLY) begin : g_selected
    logic [7:0]  unchanged;
    logic [9:0]  first_term;
    logic [9:0]  second_term;
    logic [7:0]  unchanged_s;
    logic [9:0]  first_term_s;
    logic [9:0]  second_term_s;
    logic        weak_s;
    logic [10:0] strong_sum;

    // Keep only the sample asked for and the two partial sums of its strong value
    always_comb begin
      case (position)
        3'd0: begin
          unchanged = p2;
          first_term = outer_p;
          second_term = tail_p;
        end
        3'd1: begin
          unchanged = p1;
          first_term = outer_p;
          second_term = middle;
        end
        3'd2: begin
          unchanged = p0;
          first_term = outer_p;
          second_term = outer_q;
        end
        3'd3: begin
          unchanged = q0;
          first_term = outer_p;
          second_term = outer_q;
        end
        3'd4: begin
          unchanged = q1;
          first_term = outer_q;
          second_term = middle;
        end
        default: begin
          unchanged = q2;
          first_term = outer_q;
          second_term = tail_q;
        end
      endcase
    end

    // A q0 step goes the other way, and the clip to tc is symmetric
    always_ff @(posedge clk) begin
      unchanged_s <= unchanged;
      first_term_s <= first_term;
      second_term_s <= second_term;
      weak_s <= (position == 3'd2) | (position == 3'd3);
      step_s <= (position == 3'd3) ? -weak_step : weak_step;
      above_s <= (position == 3'd3) ? below_tc : above_tc;
      below_s <= (position == 3'd3) ? above_tc : below_tc;
    end

    assign strong_sum = 11'(first_term_s) + 11'(second_term_s) + 11'd4;

    always_ff @(posedge clk) begin
      if (strong_s) begin
        selected <= strong_sum[10:3];
      end else if (filter_s & weak_s) begin
        selected <= clipped(signed'({2'd0, unchanged_s}) + step);
      end else begin
        selected <= unchanged_s;
      end
    end

    assign p2_out = '0;
    assign p1_out = '0;
    assign p0_out = '0;
    assign q0_out = '0;
    assign q1_out = '0;
    assign q2_out = '0;
  end else begin : g_full
    logic [7:0]  sample_s [6];
    logic [9:0]  outer_p_s;
    logic [9:0]  outer_q_s;
    logic [9:0]  middle_s;
    logic [9:0]  tail_p_s;
    logic [9:0]  tail_q_s;
    logic [10:0] sum_p2;
    logic [10:0] sum_p1;
    logic [10:0] sum_zero;
    logic [10:0] sum_q1;
    logic [10:0] sum_q2;

    always_ff @(posedge clk) begin
      sample_s[0] <= p2;
      sample_s[1] <= p1;
      sample_s[2] <= p0;
      sample_s[3] <= q0;
      sample_s[4] <= q1;
      sample_s[5] <= q2;
      outer_p_s <= outer_p;
      outer_q_s <= outer_q;
      middle_s <= middle;
      tail_p_s <= tail_p;
      tail_q_s <= tail_q;
      step_s <= weak_step;
      above_s <= above_tc;
      below_s <= below_tc;
    end

    assign sum_p2 = 11'(outer_p_s) + 11'(tail_p_s) + 11'd4;
    assign sum_p1 = 11'(outer_p_s) + 11'(middle_s) + 11'd4;
    assign sum_zero = 11'(outer_p_s) + 11'(outer_q_s) + 11'd4;
    assign sum_q1 = 11'(outer_q_s) + 11'(middle_s) + 11'd4;
    assign sum_q2 = 11'(outer_q_s) + 11'(tail_q_s) + 11'd4;

    // Choose strong, weak or unchanged samples, left unregistered for the caller's line register
    always_comb begin
      if (strong_s) begin
        p2_out = sum_p2[10:3];
        p1_out = sum_p1[10:3];
        p0_out = sum_zero[10:3];
        q0_out = sum_zero[10:3];
        q1_out = sum_q1[10:3];
        q2_out = sum_q2[10:3];
      end else begin
        p2_out = sample_s[0];
        p1_out = sample_s[1];
        p0_out = filter_s ? clipped(signed'({2'd0, sample_s[2]}) + step) : sample_s[2];
        q0_out = filter_s ? clipped(signed'({2'd0, sample_s[3]}) - step) : sample_s[3];
        q1_out = sample_s[4];
        q2_out = sample_s[5];
      end
    end

    assign selected = '0;
  end

endmodule
