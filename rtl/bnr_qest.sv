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
  localparam int GROUPS = 16;
  localparam int LANES = 4;
  localparam int WORD_BINS = 8;

  logic [2:0]                                   window_count;
  logic                                         restart;
  logic                                         subtract;
  logic [2:0]                                   slot_new;
  logic [2:0]                                   slot_old;

  logic                                         read_active;
  logic [3:0]                                   read_count;
  logic [WORD_BINS-1:0][1:0][7:0]               pair_sum;
  logic [WORD_BINS-1:0][7:0]                    word_total;
  logic [WORD_BINS-1:0][7:0]                    old_total;
  logic [3:0]                                   new_return;
  logic [LANES-1:0][10:0]                       difference_low;
  logic [LANES-1:0][10:0]                       difference_high;
  logic [LANES-1:0][10:0]                       addend;

  logic                                         rotate_active;
  logic                                         clear_active;
  logic [3:0]                                   rotate_group;
  logic [2:0]                                   rotate_round;
  logic                                         head_zero;
  logic                                         window_enable;
  logic                                         window_clk;
  logic [LANES-1:0][10:0]                       entry;
  logic [GROUPS-1:0][LANES-1:0][10:0]           window;

  logic                                         tap_valid;
  logic [3:0]                                   tap_group;
  logic [2:0]                                   tap_round;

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
      head_zero <= init_start;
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

      if (read_active && read_count == 4'd4) begin
        rotate_active <= 1'b1;
        head_zero <= restart;
        rotate_group <= 4'd0;
        rotate_round <= 3'd0;
      end else if (rotate_active || clear_active) begin
        rotate_group <= rotate_group + 4'd1;
        if (rotate_group == 4'd15) begin
          clear_active <= 1'b0;
          head_zero <= 1'b0;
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

  // Add the bands of each bin of the word read in pairs, then the pairs
  // The sums wrap at 8 bits. One MB puts at most 252 coefficients into a bin, so they are exact.
  for (genvar j = 0; j < WORD_BINS; j++) begin : g_band_sum
    always_ff @(posedge clk) begin
      pair_sum[j][0] <= hist_rdata[0][8*j +: 8] + hist_rdata[1][8*j +: 8];
      pair_sum[j][1] <= hist_rdata[2][8*j +: 8] + hist_rdata[3][8*j +: 8];
    end

    assign word_total[j] = pair_sum[j][0] + pair_sum[j][1];
  end

  // Take the difference of new and old bin totals
  // The old totals are captured every cycle and are zero when nothing is subtracted. The addend is zero outside
  // the first round, so that the head of W needs no select of its own.
  always_ff @(posedge clk) begin
    if (rst || init_start) begin
      new_return <= 4'd0;
    end else begin
      new_return <= {new_return[2:0], read_active & read_count[0]};
    end
  end

  always_ff @(posedge clk) begin
    old_total <= subtract ? word_total : '0;
  end

  for (genvar j = 0; j < LANES; j++) begin : g_difference
    assign difference_low[j] = 11'(word_total[j]) - 11'(old_total[j]);

    always_ff @(posedge clk) begin
      difference_high[j] <= 11'(word_total[j + LANES]) - 11'(old_total[j + LANES]);
    end
  end

  always_ff @(posedge clk) begin
    if (new_return[2]) begin
      addend <= difference_low;
    end else if (new_return[3]) begin
      addend <= difference_high;
    end else begin
      addend <= '0;
    end
  end

  // Rotate W by one group a cycle, updating the head in the first round
  // The sum wraps at 11 bits. The result is a window total of at most 1764, so it is exact. The head is zeroed
  // through the first pass of a clear or of a restarted row.
  assign window_enable = rotate_active | clear_active;

  // Gate the clock of W, which holds still between estimates
  bnr_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  for (genvar j = 0; j < LANES; j++) begin : g_entry
    assign entry[j] = (head_zero ? 11'd0 : window[0][j]) + addend[j];
  end

  always_ff @(posedge window_clk) begin
    window <= {entry, window[GROUPS - 1:1]};
  end

  // Follow the group that just rotated into the tail of W
  always_ff @(posedge clk) begin
    if (rst || init_start) begin
      tap_valid <= 1'b0;
      part_first <= 1'b0;
      part_last <= 1'b0;
    end else begin
      tap_valid <= rotate_active;
      part_first <= tap_valid & (tap_group == 4'd0);
      part_last <= tap_valid & (tap_group == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    tap_group <= rotate_group;
    tap_round <= rotate_round;
    part_first_round <= (tap_round == 3'd0);
    part_final_round <= (tap_round == 3'(ROUNDS - 1));
  end

  // Score every candidate of the round straight from the tail of W
  // The scorers look up their multiples from the rotation counters, one cycle ahead of the tail.
  assign chain[SCORERS] = 11'd0;

  for (genvar i = 0; i < SCORERS; i++) begin : g_scorer
    bnr_qest_scorer #(
      .INDEX (i)
    ) u_scorer (
      .clk        (clk),
      .tap_valid  (rotate_active),
      .tap_round  (rotate_round),
      .tap_group  (rotate_group),
      .bin_total  (window[GROUPS - 1]),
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
