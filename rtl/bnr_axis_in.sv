// Pixel input

module bnr_axis_in
  import bnr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  input  logic [8:0]  width_mb,
  input  logic [8:0]  height_mb,
  input  logic        hold,

  // Slot and output accounting
  input  logic        slot_release,
  input  logic        beat_taken,

  // Words to the delay buffer
  output logic        write_valid,
  output logic [2:0]  write_slot,
  output logic [5:0]  write_word,
  output logic        write_parity,
  output logic [63:0] write_data,
  output logic        write_last,

  // Luma to the front end
  output logic        luma_valid,
  output logic [31:0] luma_data,
  output logic        luma_mb_first,
  output logic        luma_row_first,
  output logic        luma_pic_first,

  // Status
  output logic        in_flight,
  output logic        pic_start,
  output logic        framing_err_set
);

  localparam int MB_BEATS = 96;
  localparam int LUMA_BEATS = 64;
  localparam logic [24:0] HOLD_OFF_BEATS = 25'(2 * MB_INTERVAL);
  localparam logic [7:0] PACE_LIMIT = 8'(MB_INTERVAL);

  logic        ready;
  logic        accept;
  logic        in_picture;
  logic [6:0]  beat;
  logic [8:0]  column;
  logic [8:0]  row;
  logic [2:0]  slot;
  logic        parity;
  logic [7:0]  pace;
  logic [2:0]  slots_used;
  logic [24:0] owed;
  logic        release_seen;
  logic        taken_seen;
  logic        mb_accepted;

  logic        size_valid;
  logic        tiny_picture;
  logic        picture_start;
  logic        mb_first;
  logic        mb_last;
  logic        row_last;
  logic        picture_last;

  logic        in_picture_accept;
  logic [6:0]  beat_accept;
  logic [7:0]  pace_hold;
  logic [7:0]  pace_accept;
  logic [2:0]  slots_hold;
  logic [2:0]  slots_accept;
  logic        pace_ok_hold;
  logic        pace_ok_accept;
  logic        first_next_hold;
  logic        first_next_accept;
  logic        picture_ok;
  logic        ready_hold;
  logic        ready_accept;

  logic        beat_valid;
  logic [31:0] beat_data;
  logic [6:0]  beat_index;
  logic        beat_row_first;
  logic        beat_pic_first;
  logic [2:0]  beat_slot;
  logic        beat_parity;
  logic [31:0] even_data;

  assign accept = s_axis_tvalid & ready;
  assign s_axis_tready = ready;

  // Report the picture's first beat in the cycle it is accepted
  assign pic_start = accept & picture_start;
  assign in_flight = (owed != 25'd0) | mb_accepted;

  // Settings of the picture
  assign size_valid = (width_mb != 9'd0) & (height_mb != 9'd0);
  assign tiny_picture = ((width_mb == 9'd1) & (height_mb <= 9'd2)) | ((width_mb == 9'd2) & (height_mb == 9'd1));

  // Classify the beat on offer
  assign picture_start = ~in_picture & s_axis_tuser;
  assign mb_first = picture_start | (in_picture & (beat == 7'd0));
  assign mb_last = in_picture & (beat == 7'(MB_BEATS - 1));
  assign row_last = (column == width_mb - 9'd1);
  assign picture_last = mb_last & row_last & (row == height_mb - 9'd1);

  // Next state with the beat accepted and without
  assign in_picture_accept = picture_start | (in_picture & ~picture_last);
  always_comb begin
    if (picture_start) begin
      beat_accept = 7'd1;
    end else if (~in_picture | mb_last) begin
      beat_accept = 7'd0;
    end else begin
      beat_accept = beat + 7'd1;
    end
  end
  assign pace_hold = (pace == PACE_LIMIT) ? pace : pace + 8'd1;
  assign pace_accept = mb_first ? 8'd1 : pace_hold;
  assign slots_hold = slots_used - 3'(release_seen);
  assign slots_accept = slots_hold + 3'(mb_first);
  assign pace_ok_hold = (pace_hold == PACE_LIMIT);
  assign pace_ok_accept = (pace_accept == PACE_LIMIT);
  assign first_next_hold = ~in_picture | (beat == 7'd0);
  assign first_next_accept = ~in_picture_accept | (beat_accept == 7'd0);
  assign picture_ok = tiny_picture | (owed <= HOLD_OFF_BEATS);

  // Hold the first beat of an MB for pacing, a free slot and the previous picture's output
  assign ready_hold = ~hold & size_valid & (~first_next_hold
                    | (pace_ok_hold & (slots_hold < 3'(DLY_SLOTS)) & (in_picture | picture_ok)));
  assign ready_accept = ~hold & size_valid & (~first_next_accept
                      | (pace_ok_accept & (slots_accept < 3'(DLY_SLOTS)) & (in_picture_accept | picture_ok)));

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      in_picture <= 1'b0;
      beat <= '0;
      pace <= PACE_LIMIT;
      slots_used <= '0;
    end else begin
      ready <= accept ? ready_accept : ready_hold;
      in_picture <= accept ? in_picture_accept : in_picture;
      beat <= accept ? beat_accept : beat;
      pace <= accept ? pace_accept : pace_hold;
      slots_used <= accept ? slots_accept : slots_hold;
    end
  end

  // Count MBs and rotate over the delay-buffer slots
  always_ff @(posedge clk) begin
    if (rst) begin
      column <= '0;
      row <= '0;
      slot <= '0;
      parity <= 1'b0;
    end else if (accept & picture_start) begin
      column <= '0;
      row <= '0;
    end else if (accept & mb_last) begin
      slot <= (slot == 3'(DLY_SLOTS - 1)) ? 3'd0 : slot + 3'd1;
      parity <= ~parity;
      if (row_last) begin
        column <= '0;
        row <= row + 9'd1;
      end else begin
        column <= column + 9'd1;
      end
    end
  end

  // Count the output beats owed for the MBs accepted so far, a cycle late to keep the input ports off the adder
  always_ff @(posedge clk) begin
    if (rst) begin
      release_seen <= 1'b0;
      taken_seen <= 1'b0;
      mb_accepted <= 1'b0;
      owed <= '0;
    end else begin
      release_seen <= slot_release;
      taken_seen <= beat_taken;
      mb_accepted <= accept & mb_first;
      owed <= owed + (mb_accepted ? 25'(MB_BEATS) : 25'd0) - 25'(taken_seen);
    end
  end

  // Register the accepted beat
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      framing_err_set <= 1'b0;
    end else begin
      beat_valid <= accept & (in_picture | picture_start);
      framing_err_set <= accept & in_picture & ((s_axis_tlast != mb_last) | s_axis_tuser)
                       | accept & picture_start & s_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= s_axis_tdata;
      beat_index <= picture_start ? 7'd0 : beat;
      beat_row_first <= picture_start | (column == 9'd0);
      beat_pic_first <= picture_start | ((column == 9'd0) & (row == 9'd0));
      beat_slot <= slot;
      beat_parity <= parity;
    end
  end

  // Send luma beats to the front end
  always_ff @(posedge clk) begin
    if (rst) begin
      luma_valid <= 1'b0;
    end else begin
      luma_valid <= beat_valid & (beat_index < 7'(LUMA_BEATS));
    end
  end

  always_ff @(posedge clk) begin
    luma_data <= beat_data;
    luma_mb_first <= (beat_index == 7'd0);
    luma_row_first <= beat_row_first;
    luma_pic_first <= beat_pic_first;
  end

  // Pair beats into delay-buffer words
  always_ff @(posedge clk) begin
    if (beat_valid & ~beat_index[0]) begin
      even_data <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= beat_valid & beat_index[0];
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid & beat_index[0]) begin
      write_slot <= beat_slot;
      write_word <= beat_index[6:1];
      write_parity <= beat_parity;
      write_data <= {beat_data, even_data};
      write_last <= (beat_index == 7'(MB_BEATS - 1));
    end
  end

endmodule
