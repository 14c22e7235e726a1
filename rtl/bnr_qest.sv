// Quantizer estimator

module bnr_qest
  import bnr_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             init_start,
  input  logic [15:0]      conf_thresh,

  input  logic             mb_done,
  input  logic [2:0]       mb_slot,
  input  logic             mb_row_first,

  output logic             est_ren,
  output logic [5:0]       est_raddr,
  output logic             est_wen,
  output logic [5:0]       est_waddr,
  input  logic [3:0][63:0] hist_rdata,

  output logic             est_valid,
  output logic [4:0]       est_value
);

  localparam int ROUNDS = (31 + SCORERS - 1) / SCORERS;
  localparam int BANDS = 4;
  localparam int GROUPS = 16;
  localparam int LANES = 4;

  logic [2:0]                                   window_count;
  logic                                         restart;
  logic                                         subtract;
  logic [2:0]                                   slot_new;
  logic [2:0]                                   slot_old;

  logic                                         read_active;
  logic [3:0]                                   read_count;
  logic [BANDS-1:0][63:0]                       old_word;
  logic [2:0]                                   new_return;
  logic [BANDS-1:0][LANES-1:0][8:0]             difference_low;
  logic [BANDS-1:0][LANES-1:0][8:0]             difference_high;
  logic [BANDS-1:0][LANES-1:0][8:0]             addend;

  logic                                         rotate_active;
  logic                                         clear_active;
  logic [3:0]                                   rotate_group;
  logic [2:0]                                   rotate_round;
  logic                                         update;
  logic                                         head_zero;
  logic                                         window_enable;
  logic                                         window_clk;
  logic [BANDS-1:0][LANES-1:0][8:0]             entry;
  logic [BANDS-1:0][GROUPS-1:0][LANES-1:0][8:0] window;
  logic [BANDS-1:0][GROUPS-1:0][LANES-1:0][8:0] window_next;

  logic                                         tap_valid;
  logic [3:0]                                   tap_group;
  logic [2:0]                                   tap_round;
  logic [LANES-1:0][10:0]                       lane_total;

  logic                                         sum_valid;
  logic [3:0]                                   sum_group;
  logic [2:0]                                   sum_round;
  logic [LANES-1:0][10:0]                       bin_total;

  logic                                         part_first;
  logic                                         part_last;
  logic                                         part_first_round;
  logic                                         part_final_round;
  logic [SCORERS:0][10:0]                       chain;

  logic [3:0]                                   eval_left;
  logic [5:0]                                   eval_candidate;
  logic                                         eval_final_round;

  logic                                         product_valid;
  logic                                         product_first;
  logic                                         product_final;
  logic [4:0]                                   product_candidate;
  logic [15:0]                                  product;

  logic                                         product_wins;
  logic                                         product_over;
  logic [15:0]                                  best_product;
  logic [4:0]                                   best_candidate;
  logic                                         best_over;
  logic [16:0]                                  limit;

  // Sequence the gap accesses, the rounds and W clearing
  always_ff @(posedge clk) begin
    if (rst || init_start) begin
      window_count <= 3'd0;
      read_active <= 1'b0;
      read_count <= 4'd0;
      rotate_active <= 1'b0;
      clear_active <= init_start;
      rotate_group <= 4'd0;
      rotate_round <= 3'd0;
    end else begin
      if (mb_done) begin
        read_active <= 1'b1;
        read_count <= 4'd0;
        if (mb_row_first) begin
          window_count <= 3'd1;
        end else if (window_count != 3'd7) begin
          window_count <= window_count + 3'd1;
        end
      end else if (read_active) begin
        read_count <= read_count + 4'd1;
        if (read_count == 4'd15) begin
          read_active <= 1'b0;
        end
      end

      if (read_active && read_count == 4'd3) begin
        rotate_active <= 1'b1;
        rotate_group <= 4'd0;
        rotate_round <= 3'd0;
      end else if (rotate_active || clear_active) begin
        rotate_group <= rotate_group + 4'd1;
        if (rotate_group == 4'd15) begin
          clear_active <= 1'b0;
          rotate_round <= rotate_round + 3'd1;
          if (rotate_round == 3'(ROUNDS - 1)) begin
            rotate_active <= 1'b0;
          end
        end
      end
    end
  end

  // Latch the slots and the window rule of the MB
  always_ff @(posedge clk) begin
    if (mb_done) begin
      slot_new <= mb_slot;
      slot_old <= mb_slot + 3'd1;
      restart <= mb_row_first;
      subtract <= ~mb_row_first & (window_count == 3'd7);
    end
  end

  // Read each word pair, old slot first, and clear the old word behind its read
  assign est_ren = read_active;
  assign est_raddr = {read_count[0] ? slot_new : slot_old, read_count[3:1]};
  assign est_wen = read_active & read_count[0];
  assign est_waddr = {slot_old, read_count[3:1]};

  // Take the difference of new and old counts, lane by lane
  // The old word is captured every cycle and is zero when nothing is subtracted. The addend is zero outside the
  // first round, so that the head of W needs no select of its own.
  always_ff @(posedge clk) begin
    if (rst || init_start) begin
      new_return <= 3'd0;
    end else begin
      new_return <= {new_return[1:0], read_active & read_count[0]};
    end
  end

  always_ff @(posedge clk) begin
    old_word <= subtract ? hist_rdata : '0;
  end

  for (genvar b = 0; b < BANDS; b++) begin : g_difference
    for (genvar j = 0; j < LANES; j++) begin : g_lane
      assign difference_low[b][j] = 9'(hist_rdata[b][8*j +: 8]) - 9'(old_word[b][8*j +: 8]);

      always_ff @(posedge clk) begin
        difference_high[b][j] <= 9'(hist_rdata[b][8*j + 32 +: 8]) - 9'(old_word[b][8*j + 32 +: 8]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (new_return[1]) begin
      addend <= difference_low;
    end else if (new_return[2]) begin
      addend <= difference_high;
    end else begin
      addend <= '0;
    end
  end

  // Rotate W by one group a cycle, updating the head in the first round
  // The sum wraps at 9 bits. The result is a window count of at most 448, so it is exact.
  assign update = rotate_active & (rotate_round == 3'd0);
  assign head_zero = clear_active | (update & restart);
  assign window_enable = rotate_active | clear_active;

  // Gate the clock of W, which holds still between estimates
  bnr_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  for (genvar b = 0; b < BANDS; b++) begin : g_window
    for (genvar j = 0; j < LANES; j++) begin : g_lane
      assign entry[b][j] = (head_zero ? 9'd0 : window[b][0][j]) + addend[b][j];
    end
    assign window_next[b] = {entry[b], window[b][GROUPS - 1:1]};
  end

  always_ff @(posedge window_clk) begin
    window <= window_next;
  end

  // Add the four bands of the group that just rotated in
  always_ff @(posedge clk) begin
    if (rst || init_start) begin
      tap_valid <= 1'b0;
      sum_valid <= 1'b0;
      part_first <= 1'b0;
      part_last <= 1'b0;
    end else begin
      tap_valid <= rotate_active;
      sum_valid <= tap_valid;
      part_first <= sum_valid & (sum_group == 4'd0);
      part_last <= sum_valid & (sum_group == 4'd15);
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_total
    assign lane_total[j] = 11'(window[0][GROUPS - 1][j]) + 11'(window[1][GROUPS - 1][j])
                         + 11'(window[2][GROUPS - 1][j]) + 11'(window[3][GROUPS - 1][j]);
  end

  always_ff @(posedge clk) begin
    tap_group <= rotate_group;
    tap_round <= rotate_round;
    sum_group <= tap_group;
    sum_round <= tap_round;
    bin_total <= lane_total;
    part_first_round <= (sum_round == 3'd0);
    part_final_round <= (sum_round == 3'(ROUNDS - 1));
  end

  // Score every candidate of the round
  assign chain[SCORERS] = 11'd0;

  for (genvar i = 0; i < SCORERS; i++) begin : g_scorer
    bnr_qest_scorer #(
      .INDEX (i)
    ) u_scorer (
      .clk        (clk),
      .tap_valid  (tap_valid),
      .tap_round  (tap_round),
      .tap_group  (tap_group),
      .bin_total  (bin_total),
      .part_first (part_first),
      .part_last  (part_last),
      .chain_in   (chain[i + 1]),
      .chain_out  (chain[i])
    );
  end

  // Weigh the round's lattice sums one candidate a cycle
  // T is the lattice sum of candidate 1, so q A(q) is compared instead of S(q) and T comes back only in the limit.
  always_ff @(posedge clk) begin
    if (rst || init_start) begin
      eval_left <= 4'd0;
      product_valid <= 1'b0;
      product_final <= 1'b0;
    end else begin
      if (part_last) begin
        eval_left <= 4'(SCORERS);
      end else if (eval_left != 4'd0) begin
        eval_left <= eval_left - 4'd1;
      end
      product_valid <= (eval_left != 4'd0) & (eval_candidate <= 6'd31);
      product_final <= (eval_left == 4'd1) & eval_final_round;
    end
  end

  always_ff @(posedge clk) begin
    if (part_last) begin
      eval_final_round <= part_final_round;
      if (part_first_round) begin
        eval_candidate <= 6'd1;
      end
    end else if (eval_left != 4'd0) begin
      eval_candidate <= eval_candidate + 6'd1;
    end
    product_first <= (eval_candidate == 6'd1);
    product_candidate <= eval_candidate[4:0];
    product <= 16'(eval_candidate[4:0]) * 16'(chain[0]);
  end

  // Keep the best candidate, the smaller one on a tie
  assign product_wins = product_valid & (product > best_product);
  assign product_over = (17'(product) > limit);

  always_ff @(posedge clk) begin
    if (product_valid && product_first) begin
      best_product <= product;
      best_candidate <= 5'd1;
      best_over <= 1'b0;
      limit <= 17'(product) + 17'(conf_thresh);
    end else if (product_wins) begin
      best_product <= product;
      best_candidate <= product_candidate;
      best_over <= product_over;
    end
  end

  // Give the estimate, or 0 when its score is not above the threshold
  always_ff @(posedge clk) begin
    if (rst || init_start) begin
      est_valid <= 1'b0;
    end else begin
      est_valid <= product_final;
    end
  end

  always_ff @(posedge clk) begin
    if (product_final) begin
      if (product_wins) begin
        est_value <= product_over ? product_candidate : 5'd0;
      end else begin
        est_value <= best_over ? best_candidate : 5'd0;
      end
    end
  end

endmodule
