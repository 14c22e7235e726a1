// Line buffer memory wrapper

module bnr_sram_lbuf (
  input  logic         clk,
  input  logic         scan_mode,

  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,

  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_pat,
  input  logic         bist_cmp,
  input  logic         bist_clear,
  output logic         bist_fail
);

  localparam int WIDTH = 256;
  localparam int GROUPS = WIDTH / 16;

  logic             ce_q;
  logic             we_q;
  logic [7:0]       addr_q;
  logic [WIDTH-1:0] wdata_q;
  logic             check_q;
  logic             check_q2;
  logic [1:0]       pat_q;
  logic [1:0]       pat_q2;
  logic             clear_q;
  logic [GROUPS-1:0] mismatch_q;
  logic [WIDTH-1:0] expected;
  logic [WIDTH-1:0] rd_out;

  // Select BIST or functional request ahead of the input flops
  always_ff @(posedge clk) begin
    if (bist_en) begin
      ce_q <= bist_ce;
      we_q <= bist_we;
      addr_q <= bist_addr;
      wdata_q <= {(WIDTH / 2){bist_pat}};
    end else begin
      ce_q <= ce;
      we_q <= we;
      addr_q <= addr;
      wdata_q <= wdata;
    end
  end

  // Disable the macro in scan mode, after the flops that shift
  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (ce_q & ~scan_mode),
    .we_in   (we_q & ~scan_mode),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (rd_out)
  );

  assign rdata = rd_out;

  // Carry the expected pattern along with the read
  always_ff @(posedge clk) begin
    check_q <= bist_en & bist_ce & ~bist_we & bist_cmp;
    check_q2 <= check_q;
    pat_q <= bist_pat;
    pat_q2 <= pat_q;
    clear_q <= bist_clear;
  end

  assign expected = {(WIDTH / 2){pat_q2}};

  // Compare in groups of 16 bits, then fold into the sticky flag
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      mismatch_q[g] <= check_q2 & (|(rd_out[16*g +: 16] ^ expected[16*g +: 16]));
    end
  end

  always_ff @(posedge clk) begin
    if (clear_q) begin
      bist_fail <= 1'b0;
    end else if (|mismatch_q) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
