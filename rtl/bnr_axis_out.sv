// Pixel output

module bnr_axis_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Filtered beats, sent only against credit
  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  input  logic        beat_user,
  input  logic        beat_last,
  output logic        beat_taken,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = 3;

  logic [DEPTH-1:0][33:0]  entry;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    load;
  logic                    from_fifo;
  logic                    bypass;
  logic                    push;

  // Refill the output register when it is empty or taken
  assign load = ~m_axis_tvalid | m_axis_tready;
  assign from_fifo = load & (count != '0);
  assign bypass = load & (count == '0) & beat_valid;
  assign push = beat_valid & ~bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= (count != '0) | beat_valid;
    end
  end

  // Reset the framing bits, since they are control outputs
  logic [33:0] head;

  assign head = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      {m_axis_tlast, m_axis_tuser} <= 2'b00;
    end else if (from_fifo) begin
      {m_axis_tlast, m_axis_tuser} <= head[33:32];
    end else if (bypass) begin
      {m_axis_tlast, m_axis_tuser} <= {beat_last, beat_user};
    end
  end

  always_ff @(posedge clk) begin
    if (from_fifo) begin
      m_axis_tdata <= head[31:0];
    end else if (bypass) begin
      m_axis_tdata <= beat_data;
    end
  end

  // Queue the beats that find the output register busy, one clock gate an entry
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clk;
    logic [33:0] beat;

    bnr_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_BITS'(k))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= {beat_last, beat_user, beat_data};
    end

    assign entry[k] = beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      beat_taken <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      read_pointer <= read_pointer + POINTER_BITS'(from_fifo);
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(from_fifo);
      beat_taken <= m_axis_tvalid & m_axis_tready;
    end
  end

  // Check that the credits keep the queue from overflowing
  always_ff @(posedge clk) begin
    if (!rst) begin
      queue_overflow: assert (!(push & ~from_fifo & (count == (POINTER_BITS + 1)'(DEPTH))));
    end
  end

endmodule
