// ============================================================================
// hmc_fitter_window.sv : fitter height window with mirrored taps
// ============================================================================

module hmc_fitter_window (
  input  logic        clk,
  input  logic        shift,
  input  logic        insert,
  input  logic [15:0] insert_height,
  input  logic        land_a,
  input  logic [2:0]  land_a_row,
  input  logic        land_a_late,
  input  logic [15:0] land_a_height,
  input  logic        land_b,
  input  logic [2:0]  land_b_row,
  input  logic        land_b_late,
  input  logic [15:0] land_b_height,
  input  logic [3:0]  row_edge,
  input  logic [3:0]  column_edge,
  output logic [15:0] centre,
  output logic [15:0] north,
  output logic [15:0] south,
  output logic [15:0] west,
  output logic [15:0] east,
  output logic [15:0] north_west,
  output logic [15:0] north_east,
  output logic [15:0] south_west,
  output logic [15:0] south_east,
  output logic [15:0] north_far,
  output logic [15:0] south_far,
  output logic [15:0] west_far,
  output logic [15:0] east_far
);

  // Cell [column][row] holds the node at offset column - 2 and row - 2.
  // Column 5 receives the column being read, and only the cells that a tap
  // or a later shift needs are written.
  logic [15:0] cells [0:5][0:4];

  logic [4:0]  land_now;
  logic [4:0]  land_late;
  logic [15:0] land_height [0:4];

  logic        top;
  logic        top_next;
  logic        bottom;
  logic        bottom_next;
  logic        left;
  logic        left_next;
  logic        right;
  logic        right_next;

  // --------------------------------------------------------------------------
  // Landing read data
  // --------------------------------------------------------------------------

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      land_now[index]    = (land_a & (land_a_row == 3'(index)) & ~land_a_late)
                         | (land_b & (land_b_row == 3'(index)) & ~land_b_late);
      land_late[index]   = (land_a & (land_a_row == 3'(index)) & land_a_late)
                         | (land_b & (land_b_row == 3'(index)) & land_b_late);
      land_height[index] = (land_a & (land_a_row == 3'(index))) ? land_a_height : land_b_height;
    end
  end

  // --------------------------------------------------------------------------
  // Shift and load
  // --------------------------------------------------------------------------

  // A read that lands after the shift that moved its column goes to column 4.
  // Steps last at least three cycles, so a landing never meets a second shift.
  always_ff @(posedge clk) begin
    if (shift) begin
      cells[0][2] <= cells[1][2];
      for (int index = 1; index <= 3; index++) begin
        cells[1][index] <= cells[2][index];
      end
      if (insert) begin
        cells[1][2] <= insert_height;
      end
      for (int index = 0; index < 5; index++) begin
        cells[2][index] <= cells[3][index];
        cells[3][index] <= cells[4][index];
        cells[4][index] <= land_now[index] ? land_height[index] : cells[5][index];
      end
    end else begin
      for (int index = 0; index < 5; index++) begin
        if (land_now[index]) begin
          cells[5][index] <= land_height[index];
        end
        if (land_late[index]) begin
          cells[4][index] <= land_height[index];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Mirrored taps
  // --------------------------------------------------------------------------

  // Edge flags for index 0, 1, 30 and 31
  assign top         = row_edge[0];
  assign top_next    = row_edge[1];
  assign bottom_next = row_edge[2];
  assign bottom      = row_edge[3];
  assign left        = column_edge[0];
  assign left_next   = column_edge[1];
  assign right_next  = column_edge[2];
  assign right       = column_edge[3];

  assign centre     = cells[2][2];
  assign north      = top    ? cells[2][3] : cells[2][1];
  assign south      = bottom ? cells[2][1] : cells[2][3];
  assign west       = left   ? cells[3][2] : cells[1][2];
  assign east       = right  ? cells[1][2] : cells[3][2];

  assign north_west = left  ? (top    ? cells[3][3] : cells[3][1])
                            : (top    ? cells[1][3] : cells[1][1]);
  assign north_east = right ? (top    ? cells[1][3] : cells[1][1])
                            : (top    ? cells[3][3] : cells[3][1]);
  assign south_west = left  ? (bottom ? cells[3][1] : cells[3][3])
                            : (bottom ? cells[1][1] : cells[1][3]);
  assign south_east = right ? (bottom ? cells[1][1] : cells[1][3])
                            : (bottom ? cells[3][1] : cells[3][3]);

  assign north_far  = top    ? cells[2][4] : top_next    ? cells[2][2] : cells[2][0];
  assign south_far  = bottom ? cells[2][0] : bottom_next ? cells[2][2] : cells[2][4];
  assign west_far   = left   ? cells[4][2] : left_next   ? cells[2][2] : cells[0][2];
  assign east_far   = right  ? cells[0][2] : right_next  ? cells[2][2] : cells[4][2];

endmodule
