// Pixel path sequencer

module bnr_pixel_ctrl
  import bnr_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic [8:0]       width_mb,
  input  logic [8:0]       height_mb,
  input  logic [7:0]       alpha_scale,
  input  logic [7:0]       beta_scale,
  input  logic [7:0]       tc_scale,

  // Estimates, one per MB in order
  input  logic             est_valid,
  input  logic [4:0]       est_value,

  // Line jobs to the delay buffer
  input  logic [2:0]       mbs_ready,
  input  logic             job_ready,
  output logic             job_valid,
  output logic [2:0]       job_slot,
  output logic [2:0]       job_next_slot,
  output logic             job_parity,
  output logic [1:0]       job_plane,
  output logic [3:0]       job_line,
  output logic             job_has_right,
  output logic             job_release,
  output logic [10:0]      job_tag,

  // Thresholds by MB
  output logic [3:0][30:0] thresholds_inner,
  output logic [1:0][30:0] thresholds_right,

  // Lines landing from the vertical filter
  input  logic             line_valid,
  input  logic [4:0]       line_dest,

  // Line buffer handshakes
  input  logic             luma_bottom_ok,
  input  logic             chroma_bottom_ok,
  input  logic             luma_epoch,
  input  logic             chroma_epoch,
  output logic             luma_consumed,
  output logic             chroma_consumed,
  output logic             luma_claim,
  output logic             chroma_claim,

  // Beats to the horizontal filter
  output logic             beat_valid,
  output logic             beat_p_luma,
  output logic             beat_p_chroma,
  output logic [3:0]       beat_p_inner,
  output logic [3:0]       beat_q_top,
  output logic [3:0]       beat_q_inner,
  output logic [1:0]       beat_q_cr,
  output logic [3:0][3:0]  beat_q_pass,
  output logic [2:0]       beat_position,
  output logic             beat_filter,
  output logic [1:0]       beat_index,
  output logic             beat_user,
  output logic             beat_last,
  input  logic             beat_taken,

  // Held word of the beat being issued
  output logic             held_half,
  output logic [1:0]       held_beat,
  output logic             held_cr
);

  localparam int SLOTS = 16;
  localparam logic [4:0] D_FIRST = 5'd9;
  localparam logic [4:0] E_FIRST = 5'd13;
  localparam logic [4:0] LUMA_BOTTOM = 5'd16;
  localparam logic [4:0] CB_BOTTOM = 5'd20;
  localparam logic [4:0] CR_BOTTOM = 5'd24;
  localparam int LAST_JOB = 31;
  localparam logic [3:0] CREDITS = 4'd9;
  localparam logic [1:0] P_NONE = 2'd0;
  localparam logic [1:0] P_LUMA = 2'd1;
  localparam logic [1:0] P_INNER = 2'd2;
  localparam logic [1:0] P_CHROMA = 2'd3;
  localparam logic [1:0] Q_TOP = 2'd0;
  localparam logic [1:0] Q_INNER = 2'd1;
  localparam logic [1:0] Q_PASS = 2'd2;
  localparam logic [1:0] Q_CR = 2'd3;

  function automatic logic [30:0] thresholds_of(input logic [4:0] strength, input logic [7:0] alpha_gain,
                                                 input logic [7:0] beta_gain, input logic [7:0] tc_gain);
    logic [12:0] alpha_product;
    logic [12:0] beta_product;
    logic [12:0] tc_product;
    logic [7:0]  alpha;
    logic [7:0]  beta;
    logic [7:0]  tc;
    alpha_product = alpha_gain * strength;
    beta_product = beta_gain * strength;
    tc_product = tc_gain * strength;
    alpha = (alpha_product[12:2] > 11'd255) ? 8'd255 : alpha_product[9:2];
    beta = (beta_product[12:4] > 9'd255) ? 8'd255 : beta_product[11:4];
    tc = (tc_product[12:4] > 9'd255) ? 8'd255 : tc_product[11:4];
    return {7'(alpha[7:2]) + 7'd2, tc, beta, alpha};
  endfunction

  typedef enum logic [1:0] {
    V_IDLE,
    V_STRENGTH,
    V_JOBS
  } v_state_t;

  // Estimates
  logic [4:0]  estimates [8];
  logic [3:0]  est_count;

  // Vertical stream position
  v_state_t    v_state;
  logic [8:0]  v_column;
  logic [8:0]  v_row;
  logic [3:0]  v_sequence;
  logic [2:0]  v_slot;
  logic [4:0]  v_job;
  logic        v_has_right;
  logic [3:0]  est_ahead;
  logic [4:0]  own_estimate;
  logic [4:0]  right_estimate;
  logic [4:0]  inner_strength;
  logic [4:0]  right_strength;
  logic        v_start;

  logic [1:0]  job_plane_of;
  logic [3:0]  job_line_of;
  logic [4:0]  job_dest;
  logic        job_staged;
  logic        job_gate;
  logic        job_issue;

  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_full;
  logic [SLOTS-1:0] slot_claim;
  logic [SLOTS-1:0] slot_fill;
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] slot_ready;

  // Output position
  logic [8:0]  o_column;
  logic [8:0]  o_row;
  logic [3:0]  o_sequence;
  logic [1:0]  o_plane;
  logic [3:0]  o_line;
  logic [1:0]  o_beat;
  logic        o_epoch;
  logic [3:0]  credit;

  logic        o_flush;
  logic        o_first_row;
  logic        o_luma;
  logic        o_cr;
  logic [1:0]  o_beat_last;
  logic [3:0]  o_line_last;
  logic        o_line_end;
  logic        o_plane_end;
  logic        o_mb_end;
  logic        o_row_end;
  logic        o_pair_end;
  logic        o_window;
  logic        o_inner;
  logic        o_pass;
  logic [1:0]  o_d_index;
  logic [1:0]  o_first_index;
  logic        o_ready;
  logic        o_issue;
  logic [1:0]  o_p_source;
  logic [1:0]  o_q_source;
  logic [2:0]  o_position;
  logic        o_filter;
  logic        o_epoch_ok;
  logic [3:0]  o_beat_select;

  // Keep the estimates of the MBs in the delay buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      est_count <= '0;
    end else if (est_valid) begin
      est_count <= est_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (est_valid) begin
      estimates[est_count[2:0]] <= est_value;
    end
  end

  assign est_ahead = est_count - v_sequence;
  assign own_estimate = estimates[v_sequence[2:0]];
  assign right_estimate = estimates[3'(v_sequence[2:0] + 3'd1)];
  assign v_has_right = (v_column != width_mb - 9'd1);

  // Start an MB once its estimate, its right neighbour's and both MBs' pixels are in
  assign v_start = (v_state == V_IDLE)
                 & (est_ahead >= (v_has_right ? 4'd2 : 4'd1))
                 & (mbs_ready >= (v_has_right ? 3'd2 : 3'd1));

  always_ff @(posedge clk) begin
    if (rst) begin
      v_state <= V_IDLE;
    end else begin
      if (v_start) begin
        v_state <= V_STRENGTH;
      end else if (v_state == V_STRENGTH) begin
        v_state <= V_JOBS;
      end else if (job_issue & (v_job == 5'(LAST_JOB))) begin
        v_state <= V_IDLE;
      end
    end
  end

  // Edge strengths, the MB's own and the one shared with its right neighbour
  always_ff @(posedge clk) begin
    if (v_state == V_IDLE) begin
      inner_strength <= own_estimate;
      if (v_has_right & (own_estimate != 5'd0) & (right_estimate != 5'd0)) begin
        right_strength <= 5'((6'(own_estimate) + 6'(right_estimate) + 6'd1) >> 1);
      end else begin
        right_strength <= 5'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (v_state == V_STRENGTH) begin
      thresholds_inner[v_sequence[1:0]] <= thresholds_of(inner_strength, alpha_scale, beta_scale, tc_scale);
      thresholds_right[v_sequence[0]] <= thresholds_of(right_strength, alpha_scale, beta_scale, tc_scale);
    end
  end

  // Map each of the MB's 32 line jobs to its plane, line and destination
  always_comb begin
    if (v_job < 5'd16) begin
      job_plane_of = 2'd0;
      job_line_of = v_job[3:0];
    end else if (v_job < 5'd21) begin
      job_plane_of = 2'd1;
      job_line_of = 4'(v_job - 5'd16);
    end else if (v_job < 5'd26) begin
      job_plane_of = 2'd2;
      job_line_of = 4'(v_job - 5'd21);
    end else if (v_job < 5'd29) begin
      job_plane_of = 2'd1;
      job_line_of = 4'(v_job - 5'd21);
    end else begin
      job_plane_of = 2'd2;
      job_line_of = 4'(v_job - 5'd24);
    end
    case (v_job)
      5'd0, 5'd1, 5'd2: job_dest = v_job;
      5'd3: job_dest = D_FIRST;
      5'd4: job_dest = D_FIRST + 5'd1;
      5'd5, 5'd6, 5'd7, 5'd8, 5'd9, 5'd10: job_dest = v_job - 5'd2;
      5'd11: job_dest = D_FIRST + 5'd2;
      5'd12: job_dest = D_FIRST + 5'd3;
      5'd13, 5'd14, 5'd15: job_dest = LUMA_BOTTOM + v_job - 5'd13;
      5'd16, 5'd17, 5'd18: job_dest = v_job - 5'd16;
      5'd19: job_dest = D_FIRST;
      5'd20: job_dest = D_FIRST + 5'd1;
      5'd21, 5'd22, 5'd23: job_dest = E_FIRST + v_job - 5'd21;
      5'd24: job_dest = D_FIRST + 5'd2;
      5'd25: job_dest = D_FIRST + 5'd3;
      5'd26, 5'd27, 5'd28: job_dest = CB_BOTTOM + v_job - 5'd26;
      default: job_dest = CR_BOTTOM + v_job - 5'd29;
    endcase
  end

  assign job_staged = ~job_dest[4];

  // Hold a job until its destination is free
  always_comb begin
    if (job_staged) begin
      job_gate = ~slot_busy[job_dest[3:0]];
    end else if (v_job == 5'd13) begin
      job_gate = luma_bottom_ok;
    end else if (v_job == 5'd26) begin
      job_gate = chroma_bottom_ok;
    end else begin
      job_gate = 1'b1;
    end
  end

  assign job_valid = (v_state == V_JOBS) & job_gate;
  assign job_issue = job_valid & job_ready;
  assign job_slot = v_slot;
  assign job_next_slot = (v_slot == 3'(DLY_SLOTS - 1)) ? 3'd0 : v_slot + 3'd1;
  assign job_parity = v_sequence[0];
  assign job_plane = job_plane_of;
  assign job_line = job_line_of;
  assign job_has_right = v_has_right;
  assign job_release = (v_job == 5'(LAST_JOB));
  assign job_tag = {v_sequence[1:0], v_has_right, (v_column != 9'd0), job_dest, job_plane_of};
  assign luma_claim = job_issue & (v_job == 5'd13);
  assign chroma_claim = job_issue & (v_job == 5'd26);

  always_ff @(posedge clk) begin
    if (rst) begin
      v_job <= '0;
      v_column <= '0;
      v_row <= '0;
      v_sequence <= '0;
      v_slot <= '0;
    end else if (job_issue) begin
      v_job <= v_job + 5'd1;
      if (v_job == 5'(LAST_JOB)) begin
        v_sequence <= v_sequence + 4'd1;
        v_slot <= job_next_slot;
        if (v_has_right) begin
          v_column <= v_column + 9'd1;
        end else begin
          v_column <= '0;
          v_row <= (v_row == height_mb - 9'd1) ? 9'd0 : v_row + 9'd1;
        end
      end
    end
  end

  // Staging lines: busy from the job's issue, full from its landing, both cleared by their last use
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_claim[s] = job_issue & job_staged & (job_dest[3:0] == 4'(s));
      slot_fill[s] = line_valid & (line_dest == 5'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= '0;
      slot_full <= '0;
    end else begin
      slot_busy <= (slot_busy | slot_claim) & ~slot_free;
      slot_full <= (slot_full | slot_fill) & ~slot_free;
    end
  end

  // Output MB shape
  // Offer no flush row while PIC_SIZE is 0, as after reset
  assign o_flush = (o_row == height_mb) & (height_mb != 9'd0);
  assign o_first_row = (o_row == 9'd0);
  assign o_luma = (o_plane == 2'd0);
  // Take Cr from the plane's high bit alone, since the plane counts 0 to 2, to keep a gate off the held-word select
  assign o_cr = o_plane[1];
  assign o_beat_last = o_luma ? 2'd3 : 2'd1;
  assign o_line_last = o_flush ? 4'd2 : (o_luma ? 4'd15 : 4'd7);
  assign o_line_end = (o_beat == o_beat_last);
  assign o_plane_end = o_line_end & (o_line == o_line_last);
  assign o_mb_end = o_plane_end & o_cr;
  assign o_row_end = (o_column == width_mb - 9'd1);
  assign o_pair_end = o_column[0] | o_row_end;

  // Decode the line: edge window, luma inner window or a line kept in D
  assign o_window = (o_line < 4'd6);
  assign o_inner = o_luma & (o_line >= 4'd8) & (o_line < 4'd14);
  assign o_pass = ~o_window & ~o_inner;
  assign o_d_index = {o_luma ? (o_line >= 4'd14) : o_cr, o_line[0]};
  assign o_first_index = 2'(o_line - 4'd3);

  always_comb begin
    o_p_source = P_NONE;
    o_q_source = Q_PASS;
    o_position = 3'd3;
    o_filter = 1'b0;
    if (o_window) begin
      o_p_source = o_luma ? P_LUMA : P_CHROMA;
      o_q_source = o_cr ? Q_CR : Q_TOP;
      o_position = o_line[2:0];
      o_filter = ~o_first_row & ~o_flush;
    end else if (o_inner) begin
      o_p_source = P_INNER;
      o_q_source = Q_INNER;
      o_position = 3'(o_line - 4'd8);
      o_filter = 1'b1;
    end
  end

  // Check that the lines of the beat are in place or land in this cycle. An MB of row 0 reaches
  // its inner window after 20 beats instead of 32, so it starts only with lines 0 to 7 in place.
  assign slot_ready = slot_full | slot_fill;

  // Use the held lines only once the line buffer has read this MB's pair, both sides toggle an epoch bit a pair
  assign o_epoch_ok = (o_luma ? luma_epoch : chroma_epoch) == o_epoch;

  always_comb begin
    o_ready = 1'b1;
    if (o_flush) begin
      o_ready = o_epoch_ok;
    end else if (o_window) begin
      if (o_first_row & o_luma) begin
        o_ready = &slot_ready[5:0];
      end else if (o_first_row) begin
        o_ready = o_cr ? slot_ready[4'd13 + 4'(o_first_index)] : slot_ready[4'(o_first_index)];
      end else if (o_cr) begin
        o_ready = o_epoch_ok & (&slot_ready[15:13]);
      end else begin
        o_ready = o_epoch_ok & (&slot_ready[2:0]);
      end
    end else if (o_inner) begin
      o_ready = &slot_ready[8:3];
    end else begin
      o_ready = slot_ready[4'd9 + 4'(o_d_index)];
    end
  end

  assign o_issue = o_ready & (credit != 4'd0);

  // Free each line with the last beat that reads it
  always_comb begin
    slot_free = '0;
    if (o_issue & o_line_end & ~o_flush) begin
      if (o_line == 4'd5) begin
        if (o_cr) begin
          slot_free[15:13] = 3'b111;
        end else begin
          slot_free[2:0] = 3'b111;
        end
      end
      if (o_inner & (o_line == 4'd13)) begin
        slot_free[8:3] = 6'b111111;
      end
      if (o_pass) begin
        slot_free[4'd9 + 4'(o_d_index)] = 1'b1;
      end
    end
  end

  // Tell the line buffer when the held lines of the MB have been read
  always_ff @(posedge clk) begin
    if (rst) begin
      luma_consumed <= 1'b0;
      chroma_consumed <= 1'b0;
    end else begin
      luma_consumed <= o_issue & o_line_end & o_luma & (o_line == (o_flush ? 4'd2 : 4'd5));
      chroma_consumed <= o_issue & o_line_end & o_cr & (o_line == (o_flush ? 4'd2 : 4'd5));
    end
  end

  // Step through beats, lines, planes and MBs
  always_ff @(posedge clk) begin
    if (rst) begin
      o_column <= '0;
      o_row <= '0;
      o_sequence <= '0;
      o_plane <= '0;
      o_line <= 4'd3;
      o_beat <= '0;
      o_epoch <= 1'b0;
    end else if (o_issue) begin
      o_beat <= o_line_end ? 2'd0 : o_beat + 2'd1;
      if (o_plane_end) begin
        o_plane <= o_cr ? 2'd0 : o_plane + 2'd1;
        if (o_mb_end) begin
          if (o_pair_end) begin
            o_epoch <= ~o_epoch;
          end
          if (~o_flush) begin
            o_sequence <= o_sequence + 4'd1;
          end
          if (o_row_end) begin
            o_column <= '0;
            o_row <= o_flush ? 9'd0 : o_row + 9'd1;
            o_line <= o_flush ? 4'd3 : 4'd0;
          end else begin
            o_column <= o_column + 9'd1;
            o_line <= o_first_row ? 4'd3 : 4'd0;
          end
        end else begin
          o_line <= o_first_row ? 4'd3 : 4'd0;
        end
      end else if (o_line_end) begin
        o_line <= o_line + 4'd1;
      end
    end
  end

  // Credits of the output queue
  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= CREDITS;
    end else begin
      credit <= credit - 4'(o_issue) + 4'(beat_taken);
    end
  end

  // Register the beat for the window multiplexers
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= o_issue;
    end
  end

  // Decode the line sources and the column into one-hot selects ahead of the register, so that each select drives
  // only its own multiplexer inputs and no register fans out to the whole window.
  assign o_beat_select = 4'd1 << o_beat;

  always_ff @(posedge clk) begin
    beat_p_luma <= (o_p_source == P_LUMA);
    beat_p_chroma <= (o_p_source == P_CHROMA);
    beat_p_inner <= (o_p_source == P_INNER) ? o_beat_select : 4'd0;
    beat_q_top <= (o_q_source == Q_TOP) ? o_beat_select : 4'd0;
    beat_q_inner <= (o_q_source == Q_INNER) ? o_beat_select : 4'd0;
    beat_q_cr <= (o_q_source == Q_CR) ? {o_beat[0], ~o_beat[0]} : 2'd0;
  end

  for (genvar d = 0; d < 4; d++) begin : g_pass_select
    always_ff @(posedge clk) begin
      beat_q_pass[d] <= ((o_q_source == Q_PASS) & (o_d_index == 2'(d))) ? o_beat_select : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    beat_position <= o_position;
    beat_filter <= o_filter;
    beat_index <= o_sequence[1:0];
    beat_user <= o_first_row & (o_column == 9'd0) & o_luma & (o_line == 4'd3) & (o_beat == 2'd0);
    beat_last <= o_mb_end;
  end

  // Point the line buffer at the held word of the beat being issued
  assign held_half = o_column[0];
  assign held_beat = o_beat;
  assign held_cr = o_cr;

  // Check the estimate queue, the job order and the plane count
  always_ff @(posedge clk) begin
    if (!rst) begin
      estimate_overflow: assert (!(est_valid & (est_ahead == 4'd8)));
      staging_overwrite: assert (!(|(slot_fill & ~slot_busy)));
      plane_range: assert (o_plane != 2'd3);
    end
  end

endmodule
