// Vertical-edge filter

module bnr_filter_v (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // Words returned by the delay buffer
  input  logic          word_valid,
  input  logic [63:0]   word_data,
  input  logic          pair_valid,
  input  logic          pair_neighbour,
  input  logic [63:0]   pair_data,
  input  logic          job_done,
  input  logic [10:0]   job_tag,

  // Thresholds by MB
  input  logic [3:0][30:0] thresholds_inner,
  input  logic [1:0][30:0] thresholds_right,

  // Filtered line
  output logic          line_valid,
  output logic [4:0]    line_dest,
  output logic [127:0]  line_data
);

  localparam int KEPT_LINES = 32;

  logic [63:0]  own_left;
  logic [63:0]  own_right;
  logic [63:0]  neighbour;
  logic         assembled;
  logic [10:0]  tag;

  logic [1:0]   plane;
  logic [4:0]   dest;
  logic         has_left;
  logic         has_right;
  logic [1:0]   index;
  logic         luma;
  logic [30:0]  inner;
  logic [30:0]  right;
  logic [7:0]   left_sample [8];
  logic [7:0]   right_sample [8];
  logic [7:0]   next_sample [3];
  logic [7:0]   edge_p2;
  logic [7:0]   edge_p1;
  logic [7:0]   edge_p0;

  logic [7:0]   inner_out [6];
  logic [7:0]   right_out [6];
  logic [7:0]   unused_select [2];

  logic         stage1_valid;
  logic         stage2_valid;
  logic [8:0]   stage1_info;
  logic [8:0]   stage2_info;
  logic [55:0]  stage1_pass;
  logic [55:0]  stage2_pass;

  logic [KEPT_LINES-1:0][23:0] kept;
  logic         kept_clk;
  logic [7:0]   kept_sample [3];
  logic [7:0]   pass_sample [7];
  logic [127:0] composed;
  logic         stage2_luma;
  logic         stage2_left;

  // Collect the words of one line job
  always_ff @(posedge clk) begin
    if (word_valid) begin
      own_left <= word_data;
    end
    if (pair_valid & ~pair_neighbour) begin
      own_right <= pair_data;
    end
    if (pair_valid & pair_neighbour) begin
      neighbour <= pair_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      assembled <= 1'b0;
    end else begin
      assembled <= job_done;
    end
  end

  always_ff @(posedge clk) begin
    if (job_done) begin
      tag <= job_tag;
    end
  end

  // Unpack the job tag
  assign plane = tag[1:0];
  assign dest = tag[6:2];
  assign has_left = tag[7];
  assign has_right = tag[8];
  assign index = tag[10:9];
  assign luma = (plane == 2'd0);
  assign inner = thresholds_inner[index];
  assign right = thresholds_right[index[0]];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      left_sample[i] = own_left[8*i +: 8];
      right_sample[i] = own_right[8*i +: 8];
    end
    for (int i = 0; i < 3; i++) begin
      next_sample[i] = neighbour[8*i +: 8];
    end
  end

  // Take the p side of the right edge from the MB's last three columns
  assign edge_p2 = luma ? right_sample[5] : left_sample[5];
  assign edge_p1 = luma ? right_sample[6] : left_sample[6];
  assign edge_p0 = luma ? right_sample[7] : left_sample[7];

  // Filter the luma edge at x = 8
  bnr_edge_filter u_inner (
    .clk          (clk),
    .enable       (assembled & luma),
    .alpha        (inner[7:0]),
    .beta         (inner[15:8]),
    .tc           (inner[23:16]),
    .alpha_strong (inner[30:24]),
    .position     (3'd0),
    .p2           (left_sample[5]),
    .p1           (left_sample[6]),
    .p0           (left_sample[7]),
    .q0           (right_sample[0]),
    .q1           (right_sample[1]),
    .q2           (right_sample[2]),
    .p2_out       (inner_out[0]),
    .p1_out       (inner_out[1]),
    .p0_out       (inner_out[2]),
    .q0_out       (inner_out[3]),
    .q1_out       (inner_out[4]),
    .q2_out       (inner_out[5]),
    .selected     (unused_select[0])
  );

  // Filter the edge with the right neighbour
  bnr_edge_filter u_right (
    .clk          (clk),
    .enable       (assembled & has_right),
    .alpha        (right[7:0]),
    .beta         (right[15:8]),
    .tc           (right[23:16]),
    .alpha_strong (right[30:24]),
    .position     (3'd0),
    .p2           (edge_p2),
    .p1           (edge_p1),
    .p0           (edge_p0),
    .q0           (next_sample[0]),
    .q1           (next_sample[1]),
    .q2           (next_sample[2]),
    .p2_out       (right_out[0]),
    .p1_out       (right_out[1]),
    .p0_out       (right_out[2]),
    .q0_out       (right_out[3]),
    .q1_out       (right_out[4]),
    .q2_out       (right_out[5]),
    .selected     (unused_select[1])
  );

  // Carry the unfiltered columns and the job alongside the filters
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= assembled;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_info <= {has_left, luma, dest, plane};
    stage1_pass <= {right_sample[4], right_sample[3], own_left[39:0]};
    stage2_info <= stage1_info;
    stage2_pass <= stage1_pass;
  end

  assign stage2_luma = stage2_info[7];
  assign stage2_left = stage2_info[8];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      kept_sample[i] = kept[KEPT_LINES-1][8*i +: 8];
    end
    for (int i = 0; i < 7; i++) begin
      pass_sample[i] = stage2_pass[8*i +: 8];
    end
  end

  // Compose the line, with the left columns from the previous MB's right edge
  always_comb begin
    composed = '0;
    for (int i = 0; i < 3; i++) begin
      composed[8*i +: 8] = stage2_left ? kept_sample[i] : pass_sample[i];
    end
    composed[31:24] = pass_sample[3];
    composed[39:32] = pass_sample[4];
    if (stage2_luma) begin
      for (int i = 0; i < 6; i++) begin
        composed[40 + 8*i +: 8] = inner_out[i];
      end
      composed[95:88] = pass_sample[5];
      composed[103:96] = pass_sample[6];
      for (int i = 0; i < 3; i++) begin
        composed[104 + 8*i +: 8] = right_out[i];
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        composed[40 + 8*i +: 8] = right_out[i];
      end
    end
  end

  // Shift the kept columns once a line through a clock gate, every MB has the same line order
  bnr_clock_gate u_kept_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gclk        (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept[0] <= {right_out[5], right_out[4], right_out[3]};
    for (int i = 1; i < KEPT_LINES; i++) begin
      kept[i] <= kept[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    line_dest <= stage2_info[6:2];
    line_data <= composed;
  end

endmodule
