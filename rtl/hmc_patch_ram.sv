// ============================================================================
// hmc_patch_ram.sv : patch window macro wrapper, 2P 512 x 32
// ============================================================================

module hmc_patch_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        a_we,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic        b_re,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_rdata
);

  logic        a_enable;
  logic        b_enable;
  logic        read_pending;
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  assign a_enable = a_we & ~test_mode;
  assign b_enable = b_re & ~test_mode;

  // Port A writes only, port B reads only
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (b_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Read data registered at the pins
  always_ff @(posedge clk) begin
    read_pending <= b_enable;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      b_rdata <= b_dout;
    end
  end

endmodule
