// Two-port register file wrapper

module bnr_sram_regfile (
  input  logic        clk,
  input  logic        scan_mode,

  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,

  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_pat,
  input  logic        bist_cmp,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam int WIDTH = 64;
  localparam int GROUPS = WIDTH / 16;

  logic              bist_in_range;
  logic              ren_q;
  logic [5:0]        raddr_q;
  logic              wen_q;
  logic [5:0]        waddr_q;
  logic [WIDTH-1:0]  wdata_q;
  logic [WIDTH-1:0]  wmask_q;
  logic              check_q;
  logic              check_q2;
  logic [1:0]        pat_q;
  logic [1:0]        pat_q2;
  logic              clear_q;
  logic [GROUPS-1:0] mismatch_q;
  logic [WIDTH-1:0]  expected;
  logic [WIDTH-1:0]  rdata_out;

  // Skip BIST addresses beyond the 64 words
  assign bist_in_range = (bist_addr[7:6] == 2'b00);

  // Select BIST or functional request ahead of the input flops
  always_ff @(posedge clk) begin
    if (bist_en) begin
      ren_q <= bist_ce & ~bist_we & bist_in_range;
      raddr_q <= bist_addr[5:0];
      wen_q <= bist_ce & bist_we & bist_in_range;
      waddr_q <= bist_addr[5:0];
      wdata_q <= {(WIDTH / 2){bist_pat}};
      wmask_q <= '1;
    end else begin
      ren_q <= ren;
      raddr_q <= raddr;
      wen_q <= wen;
      waddr_q <= waddr;
      wdata_q <= wdata;
      wmask_q <= wmask;
    end
  end

  // Disable the macro in scan mode, after the flops that shift
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren_q & ~scan_mode),
    .raddr_in  (raddr_q),
    .rdata_out (rdata_out),
    .wen_in    (wen_q & ~scan_mode),
    .waddr_in  (waddr_q),
    .wdata_in  (wdata_q),
    .wmask_in  (wmask_q)
  );

  assign rdata = rdata_out;

  // Carry the expected pattern along with the read
  always_ff @(posedge clk) begin
    check_q <= bist_en & bist_ce & ~bist_we & bist_cmp & bist_in_range;
    check_q2 <= check_q;
    pat_q <= bist_pat;
    pat_q2 <= pat_q;
    clear_q <= bist_clear;
  end

  assign expected = {(WIDTH / 2){pat_q2}};

  // Compare in groups of 16 bits, then fold into the sticky flag
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      mismatch_q[g] <= check_q2 & (|(rdata_out[16*g +: 16] ^ expected[16*g +: 16]));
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
