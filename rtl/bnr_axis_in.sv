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
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_user;
  logic        in_last;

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
  logic        mb_end;
  logic        mb_last;
  logic        row_last;
  logic        bottom_row;
  logic        picture_last;
  logic        beat_valid;
  logic [6:0]  beat_index;

  logic        in_picture_next;
  logic [6:0]  beat_next;
  logic [7:0]  pace_next;
  logic [2:0]  slots_accept;
  logic        offer_end;
  logic        after_first;
  logic        after_picture;
  logic        pace_ok;
  logic        picture_ok;
  logic        ready_next;
  logic [31:0] even_data;

  // Register the beat taken at the port
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= s_axis_tvalid & ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= s_axis_tdata;
    in_user <= s_axis_tuser;
    in_last <= s_axis_tlast;
  end

  assign s_axis_tready = ready;

  // Report the picture's first beat in the cycle after it is taken
  assign pic_start = picture_start;
  assign in_flight = (owed != 25'd0) | mb_accepted;

  // Settings of the picture
  assign size_valid = (width_mb != 9'd0) & (height_mb != 9'd0);
  assign tiny_picture = ((width_mb == 9'd1) & (height_mb <= 9'd2)) | ((width_mb == 9'd2) & (height_mb == 9'd1));

  // Classify the registered beat, dropping a first beat whose picture size was just cleared
  assign picture_start = in_valid & ~in_picture & in_user & size_valid;
  assign mb_first = picture_start | (in_valid & in_picture & (beat == 7'd0));
  assign mb_end = in_picture & (beat == 7'(MB_BEATS - 1));
  assign mb_last = in_valid & mb_end;
  assign row_last = (column == width_mb - 9'd1);
  assign bottom_row = (row == height_mb - 9'd1);
  assign picture_last = mb_last & row_last & bottom_row;
  assign beat_valid = in_valid & (in_picture | picture_start);
  assign beat_index = picture_start ? 7'd0 : beat;

  // Advance the framing by the registered beat
  assign in_picture_next = picture_start | (in_picture & ~picture_last);
  always_comb begin
    if (picture_start) begin
      beat_next = 7'd1;
    end else if (~in_picture | mb_last) begin
      beat_next = 7'd0;
    end else begin
      beat_next = beat + 7'(in_valid);
    end
  end
  assign pace_next = mb_first ? 8'd1 : (pace == PACE_LIMIT) ? pace : pace + 8'd1;
  assign slots_accept = slots_used - 3'(release_seen) + 3'(mb_first);

  // Decide tready one beat ahead, since whether the beat on offer now is taken shows only next cycle.
  // Whenever the beat after it could open an MB, demand the pacing, a free slot and the picture hold-off
  // already, so that every beat taken at the port is legal and none has to wait behind the register.
  // pace_next lags the port by a cycle, hence the limit less one.
  assign offer_end = ready & in_picture & (in_valid ? (beat == 7'(MB_BEATS - 2)) : (beat == 7'(MB_BEATS - 1)));
  assign after_first = ~in_picture_next | (beat_next == 7'd0) | offer_end;
  assign after_picture = ~in_picture_next | (offer_end & row_last & bottom_row);
  assign pace_ok = (pace_next >= PACE_LIMIT - 8'd1);
  assign picture_ok = tiny_picture | (owed <= HOLD_OFF_BEATS) | ~after_picture;
  assign ready_next = ~hold & size_valid & (~after_first | (pace_ok & (slots_accept < 3'(DLY_SLOTS)) & picture_ok));

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      in_picture <= 1'b0;
      beat <= '0;
      pace <= PACE_LIMIT;
      slots_used <= '0;
    end else begin
      ready <= ready_next;
      in_picture <= in_picture_next;
      beat <= beat_next;
      pace <= pace_next;
      slots_used <= slots_accept;
    end
  end

  // Count MBs and rotate over the delay-buffer slots
  always_ff @(posedge clk) begin
    if (rst) begin
      column <= '0;
      row <= '0;
      slot <= '0;
      parity <= 1'b0;
    end else if (picture_start) begin
      column <= '0;
      row <= '0;
    end else if (mb_last) begin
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

  // Count the output beats owed for the MBs taken so far
  always_ff @(posedge clk) begin
    if (rst) begin
      release_seen <= 1'b0;
      taken_seen <= 1'b0;
      mb_accepted <= 1'b0;
      owed <= '0;
    end else begin
      release_seen <= slot_release;
      taken_seen <= beat_taken;
      mb_accepted <= mb_first;
      owed <= owed + (mb_accepted ? 25'(MB_BEATS) : 25'd0) - 25'(taken_seen);
    end
  end

  // Flag bad framing
  always_ff @(posedge clk) begin
    if (rst) begin
      framing_err_set <= 1'b0;
    end else begin
      framing_err_set <= in_valid & in_picture & ((in_last != mb_end) | in_user) | picture_start & in_last;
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
    luma_data <= in_data;
    luma_mb_first <= (beat_index == 7'd0);
    luma_row_first <= picture_start | (column == 9'd0);
    luma_pic_first <= picture_start | ((column == 9'd0) & (row == 9'd0));
  end

  // Pair beats into delay-buffer words
  always_ff @(posedge clk) begin
    if (beat_valid & ~beat_index[0]) begin
      even_data <= in_data;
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
      write_slot <= slot;
      write_word <= beat_index[6:1];
      write_parity <= parity;
      write_data <= {in_data, even_data};
      write_last <= (beat_index == 7'(MB_BEATS - 1));
    end
  end

endmodule
