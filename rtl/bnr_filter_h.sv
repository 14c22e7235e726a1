// Horizontal-edge filter

module bnr_filter_h (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Vertically filtered lines
  input  logic             line_valid,
  input  logic [4:0]       line_dest,
  input  logic [127:0]     line_data,

  // Beat to send, decoded by the sequencer
  input  logic             beat_valid,
  input  logic             beat_p_luma,
  input  logic             beat_p_chroma,
  input  logic [3:0]       beat_p_inner,
  input  logic [3:0]       beat_q_top,
  input  logic [3:0]       beat_q_inner,
  input  logic [1:0]       beat_q_cr,
  input  logic [3:0][3:0]  beat_q_pass,
  input  logic [2:0]       beat_position,
  input  logic             beat_filter,
  input  logic [1:0]       beat_index,
  input  logic             beat_user,
  input  logic             beat_last,

  // Held lines and thresholds
  input  logic [2:0][31:0] above_luma,
  input  logic [2:0][31:0] above_chroma,
  input  logic [3:0][30:0] thresholds_inner,

  // Filtered beat
  output logic             out_valid,
  output logic [31:0]      out_data,
  output logic             out_user,
  output logic             out_last
);

  localparam int SLOTS = 13;
  localparam int CHROMA_SLOTS = 3;
  localparam int D_FIRST = 9;

  function automatic logic [31:0] word_of(input logic [127:0] line, input logic [3:0] select);
    logic [31:0] word;
    word = '0;
    for (int k = 0; k < 4; k++) begin
      word = word | (line[32*k +: 32] & {32{select[k]}});
    end
    return word;
  endfunction

  function automatic logic [31:0] half_of(input logic [63:0] line, input logic [1:0] select);
    return (line[31:0] & {32{select[0]}}) | (line[63:32] & {32{select[1]}});
  endfunction

  logic [SLOTS-1:0][127:0] staging;
  logic [CHROMA_SLOTS-1:0][63:0] chroma_staging;
  logic             select_valid;
  logic             select_p_luma;
  logic             select_p_chroma;
  logic [3:0]       select_p_inner;
  logic [3:0]       select_q_top;
  logic [3:0]       select_q_inner;
  logic [1:0]       select_q_cr;
  logic [3:0][3:0]  select_q_pass;
  logic             select_filter;
  logic [2:0]       select_position;
  logic [1:0]       select_index;
  logic [1:0]       select_flags;
  logic [31:0]      window [6];
  logic [31:0]      window_q [6];
  logic             window_valid;
  logic             window_filter;
  logic [2:0]       window_position;
  logic [1:0]       window_index;
  logic [1:0]       window_flags;
  logic             filter_valid;
  logic [1:0]       filter_flags;
  logic [30:0]      thresholds;
  logic [7:0]       column_out [4];
  logic [7:0]       unused_out [4][6];

  // Staging lines A0..2, B0..2, C0..2, D0..3, each loaded through its own clock gate
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic         slot_clk;
    logic [127:0] line;

    bnr_clock_gate u_gate (
      .clk         (clk),
      .enable      (line_valid & (line_dest == 5'(s))),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      line <= line_data;
    end

    assign staging[s] = line;
  end

  // Cr lines E0..2, half width
  for (genvar s = 0; s < CHROMA_SLOTS; s++) begin : g_chroma_slot
    logic        slot_clk;
    logic [63:0] line;

    bnr_clock_gate u_gate (
      .clk         (clk),
      .enable      (line_valid & (line_dest == 5'(SLOTS + s))),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      line <= line_data[63:0];
    end

    assign chroma_staging[s] = line;
  end

  // Hold the beat for a cycle while the line buffer registers its held words. A staging line stays in place for
  // this cycle too, because a freed slot is refilled no sooner than a job through the delay buffer takes.
  always_ff @(posedge clk) begin
    select_p_luma <= beat_p_luma;
    select_p_chroma <= beat_p_chroma;
    select_p_inner <= beat_p_inner;
    select_q_top <= beat_q_top;
    select_q_inner <= beat_q_inner;
    select_q_cr <= beat_q_cr;
    select_q_pass <= beat_q_pass;
    select_filter <= beat_valid & beat_filter;
    select_position <= beat_position;
    select_index <= beat_index;
    select_flags <= {beat_last, beat_user};
  end

  // Gather the six lines of the edge window for the beat's four columns, each source behind its one-hot select
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      window[j] = word_of(staging[3+j], select_p_inner)
                | (above_luma[j] & {32{select_p_luma}})
                | (above_chroma[j] & {32{select_p_chroma}});
      window[3+j] = word_of(staging[j], select_q_top)
                  | word_of(staging[6+j], select_q_inner)
                  | half_of(chroma_staging[j], select_q_cr);
    end
    for (int d = 0; d < 4; d++) begin
      window[3] = window[3] | word_of(staging[D_FIRST+d], select_q_pass[d]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      window_valid <= 1'b0;
      filter_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      select_valid <= beat_valid;
      window_valid <= select_valid;
      filter_valid <= window_valid;
      out_valid <= filter_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 6; j++) begin
      window_q[j] <= window[j];
    end
    window_filter <= select_filter;
    window_position <= select_position;
    window_index <= select_index;
    window_flags <= select_flags;
    filter_flags <= window_flags;
    {out_last, out_user} <= filter_flags;
  end

  assign thresholds = thresholds_inner[window_index];

  // Filter the four columns and keep the sample of the beat's line
  for (genvar i = 0; i < 4; i++) begin : g_column
    bnr_edge_filter #(
      .SELECTED_ONLY (1'b1)
    ) u_edge (
      .clk          (clk),
      .enable       (window_filter),
      .alpha        (thresholds[7:0]),
      .beta         (thresholds[15:8]),
      .tc           (thresholds[23:16]),
      .alpha_strong (thresholds[30:24]),
      .position     (window_position),
      .p2           (window_q[0][8*i +: 8]),
      .p1           (window_q[1][8*i +: 8]),
      .p0           (window_q[2][8*i +: 8]),
      .q0           (window_q[3][8*i +: 8]),
      .q1           (window_q[4][8*i +: 8]),
      .q2           (window_q[5][8*i +: 8]),
      .p2_out       (unused_out[i][0]),
      .p1_out       (unused_out[i][1]),
      .p0_out       (unused_out[i][2]),
      .q0_out       (unused_out[i][3]),
      .q1_out       (unused_out[i][4]),
      .q2_out       (unused_out[i][5]),
      .selected     (column_out[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      out_data[8*i +: 8] = column_out[i];
    end
  end

endmodule
