// ============================================================================
// RM_IHPSG13_1P_512x32_c2_bm_bist.sv : simulation model of the single-port macro
// ============================================================================

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  wire          A_CLK,
  input  wire          A_MEN,
  input  wire          A_WEN,
  input  wire          A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire          A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire          A_BIST_CLK,
  input  wire          A_BIST_EN,
  input  wire          A_BIST_MEN,
  input  wire          A_BIST_WEN,
  input  wire          A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  reg [31:0] memory [0:511];
  reg [31:0] dout;

  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
    end else if (A_MEN && A_REN) begin
      dout <= memory[A_ADDR];
    end
  end

  assign A_DOUT = dout;

endmodule
