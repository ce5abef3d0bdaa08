// ============================================================================
// hmc_fitter_update.sv : fitter node update, three register stages
// ============================================================================

module hmc_fitter_update (
  input  logic               clk,
  input  logic               first,
  input  logic               second,
  input  logic               third,
  input  logic signed [15:0] centre,
  input  logic signed [15:0] north,
  input  logic signed [15:0] south,
  input  logic signed [15:0] west,
  input  logic signed [15:0] east,
  input  logic signed [15:0] north_west,
  input  logic signed [15:0] north_east,
  input  logic signed [15:0] south_west,
  input  logic signed [15:0] south_east,
  input  logic signed [15:0] north_far,
  input  logic signed [15:0] south_far,
  input  logic signed [15:0] west_far,
  input  logic signed [15:0] east_far,
  input  logic        [7:0]  count,
  input  logic signed [23:0] sum,
  input  logic        [1:0]  data_shift,
  input  logic        [2:0]  bend_shift,
  input  logic        [10:0] dither_data,
  input  logic        [10:0] dither_bend,
  output logic        [15:0] height
);

  logic signed [17:0] cross_sum;
  logic signed [17:0] diagonal_sum;
  logic signed [17:0] far_sum;
  logic signed [20:0] product_low;
  logic signed [20:0] product_high;
  logic signed [23:0] bend;
  logic signed [25:0] data;
  logic signed [17:0] data_step;
  logic signed [17:0] bend_step;
  logic signed [19:0] step;
  logic               overflow;

  // The window holds still for the whole node and the accumulator word for
  // the first two stages, so only sums are carried from stage to stage.

  // --------------------------------------------------------------------------
  // Stencil groups and partial products
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (first) begin
      cross_sum    <= 18'(north) + 18'(south) + 18'(west) + 18'(east);
      diagonal_sum <= 18'(north_west) + 18'(north_east) + 18'(south_west) + 18'(south_east);
      far_sum      <= 18'(north_far) + 18'(south_far) + 18'(west_far) + 18'(east_far);
      product_low  <= 21'(centre) * 21'($signed({1'b0, count[3:0]}));
      product_high <= 21'(centre) * 21'($signed({1'b0, count[7:4]}));
    end
  end

  // --------------------------------------------------------------------------
  // Bending and data terms with dither
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (second) begin
      bend <= (24'(centre) <<< 4) + (24'(centre) <<< 2) - (24'(cross_sum) <<< 3)
            + (24'(diagonal_sum) <<< 1) + 24'(far_sum) + 24'($signed({1'b0, dither_bend}));
      data <= 26'(product_low) + (26'(product_high) <<< 4) - 26'(sum)
            + 26'($signed({1'b0, dither_data}));
    end
  end

  // --------------------------------------------------------------------------
  // Shifts
  // --------------------------------------------------------------------------

  // The shifts arrive as k_data - 8 and k_bend - 6
  always_ff @(posedge clk) begin
    if (third) begin
      data_step <= 18'(data >>> {2'b10, data_shift});
      bend_step <= 18'((bend >>> 6) >>> bend_shift);
    end
  end

  // --------------------------------------------------------------------------
  // Difference and saturation
  // --------------------------------------------------------------------------

  assign step     = 20'(centre) - 20'(data_step) - 20'(bend_step);
  assign overflow = ~((&step[19:15]) | ~(|step[19:15]));
  assign height   = overflow ? {step[19], {15{~step[19]}}} : step[15:0];

endmodule
