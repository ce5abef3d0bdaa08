// ============================================================================
// hmc_tb_pkg.sv : testbench arithmetic model of the correction engine
// ============================================================================

package hmc_tb_pkg;

  localparam int GRID  = 32;
  localparam int NODES = 1024;

  // --------------------------------------------------------------------------
  // Arithmetic primitives
  // --------------------------------------------------------------------------

  function automatic longint sat16(longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  function automatic longint calibrate(logic [15:0] raw, logic [15:0] gain,
                                       logic [15:0] offset);
    longint product;
    product = longint'($signed(raw)) * longint'(gain);
    return sat16((product >>> 14) + longint'($signed(offset)));
  endfunction

  function automatic longint mac(longint a, longint b, longint c, int shift);
    longint product;
    product = a * b + (longint'(1) <<< (shift - 1));
    return (product >>> shift) + c;
  endfunction

  function automatic int dither(int sweep_count, int k);
    int value;
    value = 0;
    for (int bit_index = 0; bit_index < k; bit_index++) begin
      if (sweep_count[bit_index]) begin
        value = value | (1 << (k - 1 - bit_index));
      end
    end
    return value;
  endfunction

  function automatic int mirror(int index);
    if (index < 0) begin
      return -index;
    end
    if (index > GRID - 1) begin
      return 2 * (GRID - 1) - index;
    end
    return index;
  endfunction

  function automatic int clamp_index(int index);
    if (index < 0) begin
      return 0;
    end
    if (index > GRID - 1) begin
      return GRID - 1;
    end
    return index;
  endfunction

  function automatic int popcount32(logic [31:0] value);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      count += int'(value[bit_index]);
    end
    return count;
  endfunction

  // Shot packet body from patch indices and fractions
  function automatic logic [47:0] shot_body(int row, int column, logic [15:0] u,
                                            logic [15:0] v, logic [2:0] low_x,
                                            logic [2:0] low_y);
    logic [23:0] x;
    logic [23:0] y;
    x = {column[4:0], u, low_x};
    y = {row[4:0], v, low_y};
    return {y, x};
  endfunction

  function automatic logic [47:0] access_body(logic [15:0] address, logic [31:0] data);
    return {address, data};
  endfunction

  // --------------------------------------------------------------------------
  // Grid state and correction model
  // --------------------------------------------------------------------------

  class hmc_tb_model;

    int          height    [NODES];
    int          acc_sum   [NODES];
    int          acc_count [NODES];
    logic [15:0] k_focus;
    logic [15:0] k_magx;
    logic [15:0] k_magy;
    logic [15:0] k_rot;
    logic [15:0] offset_focus;
    longint      coeff     [4][4];

    function new();
      reset();
    endfunction

    function void reset();
      clear_grid();
      k_focus      = 16'h1000;
      k_magx       = 16'h1000;
      k_magy       = 16'h1000;
      k_rot        = 16'h1000;
      offset_focus = 16'h0000;
    endfunction

    function void clear_grid();
      for (int node = 0; node < NODES; node++) begin
        height[node]    = 0;
        acc_sum[node]   = 0;
        acc_count[node] = 0;
      end
    endfunction

    function int node_height(int row, int column);
      return height[row * GRID + column];
    endfunction

    function logic [31:0] acc_word(int node);
      logic [31:0] word;
      word[31:24] = acc_count[node][7:0];
      word[23:0]  = acc_sum[node][23:0];
      return word;
    endfunction

    function void set_acc_word(int node, logic [31:0] word);
      acc_count[node] = int'(word[31:24]);
      acc_sum[node]   = int'($signed(word[23:0]));
    endfunction

    function void accumulate(int node, longint value);
      if (acc_count[node] == 255) begin
        return;
      end
      acc_count[node] += 1;
      acc_sum[node]   += int'(value);
    endfunction

    // Patch transform C = M6 P M6^T, rounded by 256
    function void patch(int patch_row, int patch_column);
      int     basis [4][4];
      longint control [4][4];
      longint column_sum [4][4];
      longint total;
      basis = '{'{ 1,  4,  1, 0},
                '{-3,  0,  3, 0},
                '{ 3, -6,  3, 0},
                '{-1,  3, -3, 1}};
      for (int a = 0; a < 4; a++) begin
        for (int b = 0; b < 4; b++) begin
          control[a][b] = longint'(node_height(clamp_index(patch_row - 1 + b),
                                               clamp_index(patch_column - 1 + a)));
        end
      end
      for (int a = 0; a < 4; a++) begin
        for (int l = 0; l < 4; l++) begin
          total = 0;
          for (int b = 0; b < 4; b++) begin
            total += longint'(basis[l][b]) * control[a][b];
          end
          column_sum[a][l] = total;
        end
      end
      for (int k = 0; k < 4; k++) begin
        for (int l = 0; l < 4; l++) begin
          total = 0;
          for (int a = 0; a < 4; a++) begin
            total += longint'(basis[k][a]) * column_sum[a][l];
          end
          coeff[k][l] = (total + 128) >>> 8;
        end
      end
    endfunction

    // Correction word of a shot that hits the window
    function logic [63:0] correction(logic [47:0] body);
      longint u;
      longint v;
      longint p [4];
      longint q [4];
      longint t1;
      longint t2;
      longint d1;
      longint z;
      longint zu;
      longint zv;
      longint focus;
      longint magx;
      longint magy;
      longint rot;
      logic [63:0] word;

      patch(int'(body[47:43]), int'(body[23:19]));
      u = longint'(body[18:3]);
      v = longint'(body[42:27]);

      for (int k = 0; k < 4; k++) begin
        t1   = mac(coeff[k][3], v, coeff[k][2], 16);
        t2   = mac(t1, v, coeff[k][1], 16);
        p[k] = mac(t2, v, coeff[k][0], 16);
        d1   = mac(3 * coeff[k][3], v, 2 * coeff[k][2], 16);
        q[k] = mac(d1, v, coeff[k][1], 16);
      end

      z  = mac(mac(mac(p[3], u, p[2], 16), u, p[1], 16), u, p[0], 16);
      zu = mac(mac(p[3], 3 * u, 2 * p[2], 16), u, p[1], 16);
      zv = mac(mac(mac(q[3], u, q[2], 16), u, q[1], 16), u, q[0], 16);

      focus = sat16(mac(z, longint'($signed(k_focus)), longint'($signed(offset_focus)), 12));
      magx  = sat16(mac(zu, longint'($signed(k_magx)), 0, 12));
      magy  = sat16(mac(zv, longint'($signed(k_magy)), 0, 12));
      rot   = sat16(mac(zv - zu, longint'($signed(k_rot)), 0, 12));

      word[15:0]  = focus[15:0];
      word[31:16] = magx[15:0];
      word[47:32] = magy[15:0];
      word[63:48] = rot[15:0];
      return word;
    endfunction

    // One Gauss-Seidel sweep in raster order
    function void sweep(int k_data, int k_bend, int sweep_count);
      longint h;
      longint bend;
      longint data_step;
      longint bend_step;
      for (int row = 0; row < GRID; row++) begin
        for (int column = 0; column < GRID; column++) begin
          h    = longint'(node_height(row, column));
          bend = 20 * h
               - 8 * longint'(neighbor(row - 1, column) + neighbor(row + 1, column)
                            + neighbor(row, column - 1) + neighbor(row, column + 1))
               + 2 * longint'(neighbor(row - 1, column - 1) + neighbor(row - 1, column + 1)
                            + neighbor(row + 1, column - 1) + neighbor(row + 1, column + 1))
               + longint'(neighbor(row - 2, column) + neighbor(row + 2, column)
                        + neighbor(row, column - 2) + neighbor(row, column + 2));
          data_step = (longint'(acc_count[row * GRID + column]) * h
                       - longint'(acc_sum[row * GRID + column])
                       + longint'(dither(sweep_count, k_data))) >>> k_data;
          bend_step = (bend + longint'(dither(sweep_count, k_bend))) >>> k_bend;
          height[row * GRID + column] = int'(sat16(h - data_step - bend_step));
        end
      end
    endfunction

    function int neighbor(int row, int column);
      return node_height(mirror(row), mirror(column));
    endfunction

  endclass

endpackage
