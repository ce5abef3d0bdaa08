// ============================================================================
// hmc_refresher_row.sv : horizontal transform and rounding of one word
// ============================================================================

module hmc_refresher_row (
  input  logic [319:0] window,
  input  logic [1:0]   k,
  output logic [63:0]  word
);

  // One multi-operand sum serves all four rows of M6, so that the row is
  // one carry-save tree and one carry-propagate adder. Each subtraction is an
  // inversion whose +1 goes into the constant, with the rounding of Q.
  //   k = 0 :  x0 + x2                            + 4 x1
  //   k = 1 :  (x2 - x0) + 2 (x2 - x0)
  //   k = 2 :  (x0 + x2) + 2 (x0 + x2) - 2 x1     - 4 x1
  //   k = 3 :  (x1 - x2) + 2 (x1 - x2) + x3       - x0
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic signed [23:0] x0;
      logic signed [23:0] x1;
      logic signed [23:0] x2;
      logic signed [23:0] x3;
      logic signed [23:0] first;
      logic signed [23:0] second;
      logic signed [23:0] first2;
      logic signed [23:0] second2;
      logic signed [23:0] term1;
      logic signed [23:0] term2;
      logic signed [23:0] constant;
      logic signed [23:0] sum;

      // Column a of the window holds V[a] in bits 80*a + 20*l
      x0 = 24'(signed'(window[20*l       +: 20]));
      x1 = 24'(signed'(window[20*l + 80  +: 20]));
      x2 = 24'(signed'(window[20*l + 160 +: 20]));
      x3 = 24'(signed'(window[20*l + 240 +: 20]));

      case (k)
        2'd0: begin
          first    = x0;
          second   = x2;
          first2   = 24'sd0;
          second2  = 24'sd0;
          term1    = x1 <<< 2;
          term2    = 24'sd0;
          constant = 24'sd128;
        end
        2'd1: begin
          first    = ~x0;
          second   = x2;
          first2   = ~x0 <<< 1;
          second2  = x2 <<< 1;
          term1    = 24'sd0;
          term2    = 24'sd0;
          constant = 24'sd131;
        end
        2'd2: begin
          first    = x0;
          second   = x2;
          first2   = x0 <<< 1;
          second2  = x2 <<< 1;
          term1    = ~(x1 <<< 1);
          term2    = ~(x1 <<< 2);
          constant = 24'sd130;
        end
        default: begin
          first    = x1;
          second   = ~x2;
          first2   = x1 <<< 1;
          second2  = ~x2 <<< 1;
          term1    = x3;
          term2    = ~x0;
          constant = 24'sd132;
        end
      endcase

      sum = first + second + first2 + second2 + term1 + term2 + constant;

      // Q = (C + 128) >>> 8
      word[16*l +: 16] = sum[23:8];
    end
  end

endmodule
