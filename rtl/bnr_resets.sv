// Reset distribution

module bnr_resets (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  output logic rst,
  output logic pixel_enable,
  output logic prst,
  output logic core_in_reset
);

  logic core_rst_n_sync;
  logic apb_rst_n_sync;
  logic core_in_reset_n;

  // Synchronize each reset in its own domain
  bnr_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n_sync)
  );

  bnr_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (apb_rst_n_sync)
  );

  // Gate the pixel handshakes with the asynchronously asserted reset
  assign pixel_enable = core_rst_n_sync;

  // Register each reset once more so that its assertion is timed too
  always_ff @(posedge clk) begin
    rst <= ~core_rst_n_sync;
  end

  always_ff @(posedge pclk) begin
    prst <= ~apb_rst_n_sync;
  end

  // Show the core reset on the APB side
  bnr_sync u_core_in_reset_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (core_rst_n_sync),
    .q   (core_in_reset_n)
  );

  assign core_in_reset = ~core_in_reset_n;

endmodule
