// ============================================================================
// hmc_mac.sv : two-stage multiply-add unit of the evaluator
// ============================================================================

module hmc_mac (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [18:0] b,
  input  logic signed [20:0] c,
  input  logic               gain,
  output logic signed [20:0] result
);

  logic signed [36:0] product;
  logic signed [36:0] total;

  // Stage 1, product
  always_ff @(posedge clk) begin
    product <= a * b;
  end

  // Stage 2, rounding, shift and addend. c and gain belong to the operation
  // issued a cycle earlier, so the multiplexers select them a cycle after a
  // and b.
  always_comb begin
    if (gain) begin
      total = product + 37'sd2048 + (37'(c) <<< 12);
    end else begin
      total = product + 37'sd32768 + (37'(c) <<< 16);
    end
  end

  always_ff @(posedge clk) begin
    result <= gain ? total[32:12] : total[36:16];
  end

endmodule
