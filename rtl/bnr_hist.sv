// Histogram banks

module bnr_hist (
  input  logic             clk,
  input  logic             rst,

  input  logic             coef_valid,
  input  logic [3:0][5:0]  coef_bin,
  input  logic [3:0]       coef_count,
  input  logic             coef_mb_last,
  input  logic             coef_row_first,

  input  logic             init_start,
  output logic             init_busy,

  output logic             mb_done,
  output logic [2:0]       mb_slot,
  output logic             mb_row_first,

  input  logic             est_ren,
  input  logic [5:0]       est_raddr,
  input  logic             est_wen,
  input  logic [5:0]       est_waddr,

  output logic [3:0]       hist_ren,
  output logic [3:0][5:0]  hist_raddr,
  input  logic [3:0][63:0] hist_rdata,
  output logic [3:0]       hist_wen,
  output logic [3:0][5:0]  hist_waddr,
  output logic [3:0][63:0] hist_wdata,
  output logic [3:0][63:0] hist_wmask
);

  localparam int BANDS = 4;
  localparam int LANES = 8;

  logic [2:0]                  slot;
  logic [6:0]                  init_count;
  logic                        init_write;
  logic                        clear_write;

  logic [BANDS-1:0]            count_read;
  logic [BANDS-1:0][5:0]       count_addr;

  logic [BANDS-1:0]            read_valid;
  logic [BANDS-1:0][5:0]       read_addr;
  logic [BANDS-1:0][2:0]       read_lane;

  logic [BANDS-1:0]            data_valid;
  logic [BANDS-1:0][5:0]       data_addr;
  logic [BANDS-1:0][LANES-1:0] data_lane;
  logic [BANDS-1:0]            near_hit;
  logic [BANDS-1:0]            far_hit;

  logic [BANDS-1:0]            near_valid;
  logic [BANDS-1:0][5:0]       near_addr;
  logic [BANDS-1:0][63:0]      near_word;
  logic [BANDS-1:0][63:0]      far_word;

  logic [BANDS-1:0]            take_far;
  logic [BANDS-1:0]            take_memory;
  logic [BANDS-1:0][63:0]      source_word;
  logic [BANDS-1:0][63:0]      next_word;
  logic [BANDS-1:0][63:0]      lane_mask;

  // Count MBs into a ring of eight slots
  always_ff @(posedge clk) begin
    if (rst || init_start) begin
      slot <= 3'd0;
      mb_done <= 1'b0;
    end else begin
      mb_done <= coef_valid & coef_mb_last;
      if (coef_valid && coef_mb_last) begin
        slot <= slot + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coef_valid && coef_mb_last) begin
      mb_slot <= slot;
      mb_row_first <= coef_row_first;
    end
  end

  // Clear all 64 words of every bank, then wait for the last write to land
  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b0;
      init_count <= 7'd0;
    end else if (init_start) begin
      init_busy <= 1'b1;
      init_count <= 7'd0;
    end else if (init_busy) begin
      init_count <= init_count + 7'd1;
      if (init_count == 7'd65) begin
        init_busy <= 1'b0;
      end
    end
  end

  assign init_write = init_busy & ~init_count[6];
  assign clear_write = init_write | est_wen;

  // Count each band in its own bank
  for (genvar b = 0; b < BANDS; b++) begin : g_band

    // Read the word of each counted coefficient
    assign count_read[b] = coef_valid & coef_count[b];
    assign count_addr[b] = {slot, coef_bin[b][5:3]};

    // Track the count pipeline and find the words still on their way to the bank
    always_ff @(posedge clk) begin
      if (rst || init_start) begin
        read_valid[b] <= 1'b0;
        data_valid[b] <= 1'b0;
        near_valid[b] <= 1'b0;
        near_hit[b] <= 1'b0;
        far_hit[b] <= 1'b0;
      end else begin
        read_valid[b] <= count_read[b];
        data_valid[b] <= read_valid[b];
        near_valid[b] <= data_valid[b];
        near_hit[b] <= read_valid[b] & data_valid[b] & (read_addr[b] == data_addr[b]);
        far_hit[b] <= read_valid[b] & near_valid[b] & (read_addr[b] == near_addr[b]);
      end
    end

    always_ff @(posedge clk) begin
      read_addr[b] <= count_addr[b];
      read_lane[b] <= coef_bin[b][2:0];
      data_addr[b] <= read_addr[b];
      near_addr[b] <= data_addr[b];
    end

    for (genvar i = 0; i < LANES; i++) begin : g_lane
      always_ff @(posedge clk) begin
        data_lane[b][i] <= read_valid[b] & (read_lane[b] == 3'(i));
      end
    end

    // Increment the newest copy of the word
    // A word written one cycle earlier is not yet in the bank, and one written two cycles earlier lands on the edge
    // of this read, which returns the old word. Both stages are forwarded, the nearer one first.
    assign take_far[b] = far_hit[b] & ~near_hit[b];
    assign take_memory[b] = ~near_hit[b] & ~far_hit[b] & ~clear_write;
    assign source_word[b] = ({64{near_hit[b]}} & near_word[b])
                          | ({64{take_far[b]}} & far_word[b])
                          | ({64{take_memory[b]}} & hist_rdata[b]);

    for (genvar i = 0; i < LANES; i++) begin : g_count
      assign next_word[b][8*i +: 8] = source_word[b][8*i +: 8] + 8'(data_lane[b][i]);
      assign lane_mask[b][8*i +: 8] = {8{data_lane[b][i]}};
    end

    always_ff @(posedge clk) begin
      near_word[b] <= next_word[b];
      far_word[b] <= near_word[b];
    end

    // Drive the bank: initialization, then estimator, then counts
    assign hist_ren[b] = est_ren | count_read[b];
    assign hist_raddr[b] = est_ren ? est_raddr : count_addr[b];
    assign hist_wen[b] = clear_write | data_valid[b];
    assign hist_waddr[b] = init_write ? init_count[5:0] : (est_wen ? est_waddr : data_addr[b]);
    assign hist_wdata[b] = next_word[b];
    assign hist_wmask[b] = clear_write ? '1 : lane_mask[b];

  end

endmodule
