// ============================================================================
// RM_IHPSG13_2P_512x32_c2_bm_bist.sv : simulation model of the two-port macro
// ============================================================================

module RM_IHPSG13_2P_512x32_c2_bm_bist (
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
  input  wire [31:0] A_BIST_BM,
  input  wire          B_CLK,
  input  wire          B_MEN,
  input  wire          B_WEN,
  input  wire          B_REN,
  input  wire [8:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire          B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire          B_BIST_CLK,
  input  wire          B_BIST_EN,
  input  wire          B_BIST_MEN,
  input  wire          B_BIST_WEN,
  input  wire          B_BIST_REN,
  input  wire [8:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  reg [31:0] memory [0:511];
  reg [31:0] a_dout;
  reg [31:0] b_dout;

  wire a_write = A_MEN && A_WEN;
  wire b_write = B_MEN && B_WEN;
  wire a_read  = A_MEN && A_REN && !A_WEN;
  wire b_read  = B_MEN && B_REN && !B_WEN;

  // The macro has no conflict handling: a read that meets a write of the
  // same address in one cycle returns X, so the testbench sees the hazard.
  always @(posedge A_CLK) begin
    if (a_write) begin
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
    end
    if (a_read) begin
      if (b_write && (B_ADDR == A_ADDR)) begin
        $error("patch macro: port A read meets a port B write of address %0d", A_ADDR);
        a_dout <= 32'bx;
      end else begin
        a_dout <= memory[A_ADDR];
      end
    end
  end

  always @(posedge B_CLK) begin
    if (b_write) begin
      memory[B_ADDR] <= (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
    end
    if (b_read) begin
      if (a_write && (A_ADDR == B_ADDR)) begin
        $error("patch macro: port B read meets a port A write of address %0d", B_ADDR);
        b_dout <= 32'bx;
      end else begin
        b_dout <= memory[B_ADDR];
      end
    end
  end

  assign A_DOUT = a_dout;
  assign B_DOUT = b_dout;

endmodule
