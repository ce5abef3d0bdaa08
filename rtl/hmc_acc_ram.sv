// ============================================================================
// hmc_acc_ram.sv : accumulator macro wrapper, 512 x 32
// ============================================================================

module hmc_acc_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        req,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        enable;
  logic        read_pending;
  logic [31:0] dout;

  assign enable = req & ~test_mode;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Read data registered at the pins
  always_ff @(posedge clk) begin
    read_pending <= enable & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= dout;
    end
  end

endmodule
