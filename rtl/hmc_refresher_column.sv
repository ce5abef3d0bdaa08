// ============================================================================
// hmc_refresher_column.sv : vertical B-spline transform of one column
// ============================================================================

module hmc_refresher_column (
  input  logic [63:0] heights,
  output logic [79:0] column
);

  logic signed [19:0] p0;
  logic signed [19:0] p1;
  logic signed [19:0] p2;
  logic signed [19:0] p3;
  logic signed [19:0] sum02;
  logic signed [19:0] diff20;
  logic signed [19:0] diff12;
  logic signed [19:0] diff30;
  logic signed [19:0] second;
  logic signed [19:0] v0;
  logic signed [19:0] v1;
  logic signed [19:0] v2;
  logic signed [19:0] v3;

  // Taps b = 0 to 3, rows i-1 to i+2
  assign p0 = 20'(signed'(heights[15:0]));
  assign p1 = 20'(signed'(heights[31:16]));
  assign p2 = 20'(signed'(heights[47:32]));
  assign p3 = 20'(signed'(heights[63:48]));

  // Shared sums
  assign sum02  = p0 + p2;
  assign diff20 = p2 - p0;
  assign diff12 = p1 - p2;
  assign diff30 = p3 - p0;
  assign second = sum02 - (p1 <<< 1);

  // Rows of M6
  assign v0 = sum02 + (p1 <<< 2);
  assign v1 = diff20 + (diff20 <<< 1);
  assign v2 = second + (second <<< 1);
  assign v3 = diff30 + diff12 + (diff12 <<< 1);

  assign column = {v3, v2, v1, v0};

endmodule
