// Quantizer candidate scorer

module bnr_qest_scorer
  import bnr_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic            clk,

  input  logic            tap_valid,
  input  logic [2:0]      tap_round,
  input  logic [3:0]      tap_group,
  input  logic [3:0][10:0] bin_total,

  input  logic            part_first,
  input  logic            part_last,

  input  logic [10:0]     chain_in,
  output logic [10:0]     chain_out
);

  localparam int ROUNDS = (31 + SCORERS - 1) / SCORERS;

  // Mark the bins of each group that are multiples of this scorer's candidate in each round
  // The table has room for eight rounds, so that round and group index it directly.
  function automatic logic [511:0] multiple_table();
    logic [511:0] table_bits;
    int candidate;
    table_bits = '0;
    for (int r = 0; r < ROUNDS; r++) begin
      candidate = r * SCORERS + INDEX + 1;
      for (int b = 1; b < 63; b++) begin
        if (candidate <= 31 && b % candidate == 0) begin
          table_bits[r * 64 + b] = 1'b1;
        end
      end
    end
    return table_bits;
  endfunction

  localparam logic [511:0] MULTIPLES = multiple_table();

  logic [3:0]  multiple;
  logic [10:0] part;
  logic [10:0] part_next;
  logic [10:0] total;
  logic [10:0] total_next;

  // Look up the multiples among the four bins, in step with the bin totals
  always_ff @(posedge clk) begin
    multiple <= tap_valid ? MULTIPLES[{tap_round, tap_group, 2'b00} +: 4] : 4'd0;
  end

  // Add the bins on the candidate's lattice
  // From the fourth scorer on every candidate is at least 4, so at most one bin of a group is selected.
  generate
    if (INDEX < 3) begin : g_sum
      always_comb begin
        part_next = '0;
        for (int j = 0; j < 4; j++) begin
          part_next = part_next + (multiple[j] ? bin_total[j] : 11'd0);
        end
      end
    end else begin : g_select
      always_comb begin
        part_next = '0;
        for (int j = 0; j < 4; j++) begin
          part_next = part_next | ({11{multiple[j]}} & bin_total[j]);
        end
      end
    end
  endgenerate

  always_ff @(posedge clk) begin
    part <= part_next;
  end

  // Accumulate over the round and hand the result to the chain
  assign total_next = (part_first ? 11'd0 : total) + part;

  always_ff @(posedge clk) begin
    total <= total_next;
    chain_out <= part_last ? total_next : chain_in;
  end

endmodule
