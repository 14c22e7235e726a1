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
  logic [7:0]   left_sample [8];
  logic [7:0]   right_sample [8];
  logic [7:0]   next_sample [3];
  logic [7:0]   edge_p2;
  logic [7:0]   edge_p1;
  logic [7:0]   edge_p0;

  logic         right_pending;
  logic         right_index;
  logic [7:0]   right_p [3];
  logic [7:0]   right_q [3];
  logic         inner_pending;
  logic [7:0]   inner_hold [6];

  logic         filter_enable;
  logic [30:0]  filter_thresholds;
  logic [7:0]   filter_in [6];
  logic [7:0]   filter_out [6];
  logic [7:0]   unused_select;

  logic         stage1_valid;
  logic         stage2_valid;
  logic [7:0]   stage1_info;
  logic [7:0]   stage2_info;
  logic [79:0]  stage1_pass;
  logic [79:0]  stage2_pass;

  logic [KEPT_LINES-1:0][23:0] kept;
  logic         kept_clk;
  logic [7:0]   kept_sample [3];
  logic [7:0]   pass_sample [10];
  logic [127:0] composed;
  logic         stage2_luma;
  logic         stage2_left;
  logic         stage2_right;
  logic [7:0]   edge_out [3];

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

  // Hold the right edge for the cycle after the luma edge at x = 8, since the words may change meanwhile.
  // An MB at the end of its row has no right edge, and its lines skip the second cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      right_pending <= 1'b0;
      inner_pending <= 1'b0;
    end else begin
      right_pending <= assembled & has_right;
      inner_pending <= assembled & luma;
    end
  end

  always_ff @(posedge clk) begin
    right_index <= index[0];
    right_p[0] <= edge_p2;
    right_p[1] <= edge_p1;
    right_p[2] <= edge_p0;
    for (int i = 0; i < 3; i++) begin
      right_q[i] <= next_sample[i];
    end
  end

  // One filter takes the edge at x = 8 of a luma line, then the edge with the right neighbour
  always_comb begin
    if (right_pending) begin
      filter_enable = 1'b1;
      filter_thresholds = thresholds_right[right_index];
      for (int i = 0; i < 3; i++) begin
        filter_in[i] = right_p[i];
        filter_in[3+i] = right_q[i];
      end
    end else begin
      filter_enable = assembled & luma;
      filter_thresholds = inner;
      for (int i = 0; i < 3; i++) begin
        filter_in[i] = left_sample[5+i];
        filter_in[3+i] = right_sample[i];
      end
    end
  end

  bnr_edge_filter u_edge (
    .clk          (clk),
    .enable       (filter_enable),
    .alpha        (filter_thresholds[7:0]),
    .beta         (filter_thresholds[15:8]),
    .tc           (filter_thresholds[23:16]),
    .alpha_strong (filter_thresholds[30:24]),
    .position     (3'd0),
    .p2           (filter_in[0]),
    .p1           (filter_in[1]),
    .p0           (filter_in[2]),
    .q0           (filter_in[3]),
    .q1           (filter_in[4]),
    .q2           (filter_in[5]),
    .p2_out       (filter_out[0]),
    .p1_out       (filter_out[1]),
    .p0_out       (filter_out[2]),
    .q0_out       (filter_out[3]),
    .q1_out       (filter_out[4]),
    .q2_out       (filter_out[5]),
    .selected     (unused_select)
  );

  // Keep the x = 8 result until the right edge is through
  always_ff @(posedge clk) begin
    if (inner_pending) begin
      for (int i = 0; i < 6; i++) begin
        inner_hold[i] <= filter_out[i];
      end
    end
  end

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
    stage1_info <= {has_right, has_left, luma, dest};
    stage1_pass <= {edge_p0, edge_p1, edge_p2, right_sample[4], right_sample[3], own_left[39:0]};
    stage2_info <= stage1_info;
    stage2_pass <= stage1_pass;
  end

  assign stage2_luma = stage2_info[5];
  assign stage2_left = stage2_info[6];
  assign stage2_right = stage2_info[7];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      kept_sample[i] = kept[KEPT_LINES-1][8*i +: 8];
    end
    for (int i = 0; i < 10; i++) begin
      pass_sample[i] = stage2_pass[8*i +: 8];
    end
    for (int i = 0; i < 3; i++) begin
      edge_out[i] = stage2_right ? filter_out[i] : pass_sample[7+i];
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
        composed[40 + 8*i +: 8] = inner_hold[i];
      end
      composed[95:88] = pass_sample[5];
      composed[103:96] = pass_sample[6];
      for (int i = 0; i < 3; i++) begin
        composed[104 + 8*i +: 8] = edge_out[i];
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        composed[40 + 8*i +: 8] = edge_out[i];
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
    kept[0] <= {filter_out[5], filter_out[4], filter_out[3]};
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

  // Check that a luma line never needs the filter while the previous line's right edge holds it
  always_ff @(posedge clk) begin
    if (!rst) begin
      filter_shared: assert (!(assembled & luma & right_pending));
    end
  end

  always_ff @(posedge clk) begin
    line_dest <= stage2_info[4:0];
    line_data <= composed;
  end

endmodule
