// Delay buffer

module bnr_delay
  import bnr_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // Words from the input, one MB after another
  input  logic                write_valid,
  input  logic [2:0]          write_slot,
  input  logic [5:0]          write_word,
  input  logic                write_parity,
  input  logic [63:0]         write_data,
  input  logic                write_last,

  // Line jobs from the filter sequencer
  input  logic                job_valid,
  output logic                job_ready,
  input  logic [2:0]          job_slot,
  input  logic [2:0]          job_next_slot,
  input  logic                job_parity,
  input  logic [1:0]          job_plane,
  input  logic [3:0]          job_line,
  input  logic                job_has_right,
  input  logic                job_release,
  input  logic [10:0]         job_tag,

  // Words returned, in job order
  output logic                word_valid,
  output logic [63:0]         word_data,
  output logic                pair_valid,
  output logic                pair_neighbour,
  output logic [63:0]         pair_data,
  output logic                job_done,
  output logic [10:0]         job_done_tag,

  // Slot accounting
  output logic                slot_release,
  output logic [2:0]          mbs_ready,

  // Memory banks u_dly_bank0..1
  output logic [1:0]          dly_ce,
  output logic [1:0]          dly_we,
  output logic [1:0][6:0]     dly_addr,
  output logic [1:0][63:0]    dly_wdata,
  input  logic [1:0][63:0]    dly_rdata
);

  localparam int SLOT_WORDS = 24;
  localparam int RETURN_STAGES = 3;

  function automatic logic [6:0] bank_address(input logic [2:0] slot, input logic [5:0] word);
    logic [6:0] base;
    case (slot)
      3'd0: base = 7'd0;
      3'd1: base = 7'(SLOT_WORDS);
      3'd2: base = 7'(2 * SLOT_WORDS);
      3'd3: base = 7'(3 * SLOT_WORDS);
      default: base = 7'(4 * SLOT_WORDS);
    endcase
    return base + 7'(word[5:1]);
  endfunction

  logic        write_bank;
  logic        busy_by_write [2];

  logic        current_valid;
  logic [2:0]  current_slot;
  logic [2:0]  current_next_slot;
  logic        current_parity;
  logic [5:0]  current_word;
  logic        current_release;
  logic [10:0] current_tag;
  logic        pending_own;
  logic        pending_right;
  logic        pending_next;

  logic [5:0]  job_word;
  logic        own_bank;
  logic        issue_own;
  logic        issue_pair;
  logic        pair_is_next;
  logic        own_left;
  logic        right_left;
  logic        next_left;
  logic        completing;

  logic [RETURN_STAGES-1:0] return_own;
  logic [RETURN_STAGES-1:0] return_pair;
  logic [RETURN_STAGES-1:0] return_next;
  logic [RETURN_STAGES-1:0] return_bank;
  logic [RETURN_STAGES-1:0] return_done;
  logic [10:0]              return_tag [RETURN_STAGES];

  logic [DLY_SLOTS-1:0] slot_held;
  logic [2:0]           written_mbs;

  // Writes take their bank, reads use whatever bank is left
  assign write_bank = write_word[0] ^ write_word[3] ^ write_parity;
  assign busy_by_write[0] = write_valid & ~write_bank;
  assign busy_by_write[1] = write_valid & write_bank;

  // Word of the MB's own line: luma left half, Cb or Cr
  always_comb begin
    case (job_plane)
      2'd0: job_word = {1'b0, job_line[3], 1'b0, job_line[2:0]};
      2'd1: job_word = {3'b100, job_line[2:0]};
      default: job_word = {3'b101, job_line[2:0]};
    endcase
  end

  // The own word sits in one bank, the right half and the neighbour's word in the other
  assign own_bank = current_word[0] ^ current_word[3] ^ current_parity;
  assign issue_own = current_valid & pending_own & ~busy_by_write[own_bank];
  assign issue_pair = current_valid & (pending_right | pending_next) & ~busy_by_write[~own_bank];
  assign pair_is_next = ~pending_right;
  assign own_left = pending_own & ~issue_own;
  assign right_left = pending_right & ~issue_pair;
  assign next_left = pending_next & ~(issue_pair & pair_is_next);
  assign completing = current_valid & ~own_left & ~right_left & ~next_left;
  assign job_ready = ~current_valid | completing;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      pending_own <= 1'b0;
      pending_right <= 1'b0;
      pending_next <= 1'b0;
    end else if (job_ready) begin
      current_valid <= job_valid;
      pending_own <= job_valid;
      pending_right <= job_valid & (job_plane == 2'd0);
      pending_next <= job_valid & job_has_right;
    end else begin
      pending_own <= own_left;
      pending_right <= right_left;
      pending_next <= next_left;
    end
  end

  always_ff @(posedge clk) begin
    if (job_ready) begin
      current_slot <= job_slot;
      current_next_slot <= job_next_slot;
      current_parity <= job_parity;
      current_word <= job_word;
      current_release <= job_release;
      current_tag <= job_tag;
    end
  end

  // Drive the bank requests from flip-flops
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        dly_ce[b] <= 1'b0;
        dly_we[b] <= 1'b0;
      end else begin
        dly_ce[b] <= busy_by_write[b] | (issue_own & (own_bank == 1'(b))) | (issue_pair & (own_bank != 1'(b)));
        dly_we[b] <= busy_by_write[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (busy_by_write[b]) begin
        dly_addr[b] <= bank_address(write_slot, write_word);
      end else if (own_bank == 1'(b)) begin
        dly_addr[b] <= bank_address(current_slot, current_word);
      end else if (pair_is_next) begin
        dly_addr[b] <= bank_address(current_next_slot, current_word);
      end else begin
        dly_addr[b] <= bank_address(current_slot, {current_word[5:4], 1'b1, current_word[2:0]});
      end
    end
  end

  // The input holds its word still for the cycle after its request
  assign dly_wdata[0] = write_data;
  assign dly_wdata[1] = write_data;

  // Follow each read to its data, two cycles after the bank flops
  always_ff @(posedge clk) begin
    if (rst) begin
      return_own <= '0;
      return_pair <= '0;
      return_done <= '0;
    end else begin
      return_own <= {return_own[RETURN_STAGES-2:0], issue_own};
      return_pair <= {return_pair[RETURN_STAGES-2:0], issue_pair};
      return_done <= {return_done[RETURN_STAGES-2:0], completing};
    end
  end

  always_ff @(posedge clk) begin
    return_next <= {return_next[RETURN_STAGES-2:0], pair_is_next};
    return_bank <= {return_bank[RETURN_STAGES-2:0], own_bank};
    return_tag[0] <= current_tag;
    for (int i = 1; i < RETURN_STAGES; i++) begin
      return_tag[i] <= return_tag[i-1];
    end
  end

  assign word_valid = return_own[RETURN_STAGES-1];
  assign word_data = dly_rdata[return_bank[RETURN_STAGES-1]];
  assign pair_valid = return_pair[RETURN_STAGES-1];
  assign pair_neighbour = return_next[RETURN_STAGES-1];
  assign pair_data = dly_rdata[~return_bank[RETURN_STAGES-1]];
  assign job_done = return_done[RETURN_STAGES-1];
  assign job_done_tag = return_tag[RETURN_STAGES-1];

  // Free the slot with the last read of its MB
  assign slot_release = completing & current_release;

  // Count MBs written in full and not yet released
  always_ff @(posedge clk) begin
    if (rst) begin
      written_mbs <= '0;
    end else begin
      written_mbs <= written_mbs + 3'(write_valid & write_last) - 3'(slot_release);
    end
  end

  assign mbs_ready = written_mbs;

  // Track which slots hold an MB that is still to be read
  always_ff @(posedge clk) begin
    for (int s = 0; s < DLY_SLOTS; s++) begin
      if (rst) begin
        slot_held[s] <= 1'b0;
      end else if (write_valid & (write_word == 6'd0) & (write_slot == 3'(s))) begin
        slot_held[s] <= 1'b1;
      end else if (slot_release & (current_slot == 3'(s))) begin
        slot_held[s] <= 1'b0;
      end
    end
  end

  // Check that no slot is overwritten before its last read
  always_ff @(posedge clk) begin
    if (!rst) begin
      slot_overwrite: assert (!(write_valid & (write_word == 6'd0) & slot_held[write_slot]));
      slot_read_free: assert (!(issue_own & ~slot_held[current_slot]));
      slot_write_bank: assert (!(write_valid & issue_own & (own_bank == write_bank)));
      slot_pair_bank: assert (!(write_valid & issue_pair & (own_bank != write_bank)));
    end
  end

endmodule
