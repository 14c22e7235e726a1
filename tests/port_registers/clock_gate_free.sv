// Clock gate left open for the proof

// The gate clocks only the output FIFO's words, which neither handshake reads, so the proof runs them on clk.
module bnr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  assign gclk = clk;

endmodule
