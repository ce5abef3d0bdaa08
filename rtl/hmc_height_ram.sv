// ============================================================================
// hmc_height_ram.sv : height bank macro wrapper, 256 x 16
// ============================================================================

module hmc_height_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [15:0] wdata,
  output logic [15:0] rdata
);

  logic        enable;
  logic        read_pending;
  logic [15:0] dout;

  assign enable = req & ~test_mode;

  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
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
