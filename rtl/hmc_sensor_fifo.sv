// ============================================================================
// hmc_sensor_fifo.sv : sensor sample FIFO from sens_clk to clk
// ============================================================================

module hmc_sensor_fifo (
  input  logic        sens_clk,
  input  logic        sens_rst_n,
  input  logic        ready_rst_n,
  input  logic        block,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  output logic        out_valid,
  input  logic        out_pop,
  output logic [31:0] out_data
);

  // --------------------------------------------------------------------------
  // Gray code
  // --------------------------------------------------------------------------

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] to_binary(input logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic [31:0] entry [0:7];

  logic [3:0]  write_gray;
  logic [3:0]  write_index;
  logic [3:0]  write_gray_next;
  logic [3:0]  write_gray_after;
  logic [3:0]  write_gray_sync;
  logic [3:0]  read_gray;
  logic [3:0]  read_index;
  logic [3:0]  read_gray_sync;
  logic [3:0]  full_gray;
  logic        full;
  logic        full_after;
  logic        accept;
  logic        filled;
  logic        advance;

  // --------------------------------------------------------------------------
  // Write side, sens_clk
  // --------------------------------------------------------------------------

  // Read pointer into sens_clk
  hmc_sync #(
    .WIDTH       (4),
    .RESET_VALUE (1'b0)
  ) u_read_sync (
    .clk   (sens_clk),
    .rst_n (sens_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  assign write_index      = to_binary(write_gray);
  assign write_gray_next  = to_gray(write_index + 4'd1);
  assign full_gray        = {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign full             = (write_gray == full_gray);
  assign accept           = in_valid & in_ready;
  assign write_gray_after = accept ? write_gray_next : write_gray;
  assign full_after       = (write_gray_after == full_gray);

  // The write side counts in the Gray register alone. A transfer that meets
  // the asynchronous fall of in_ready then changes a single flip-flop.
  always_ff @(posedge sens_clk or negedge sens_rst_n) begin
    if (!sens_rst_n) begin
      write_gray <= '0;
    end else if (accept) begin
      write_gray <= write_gray_next;
    end
  end

  // The free slot takes every valid word, not only a transfer. Its contents
  // then never depend on in_ready near a clock edge.
  always_ff @(posedge sens_clk) begin
    if (in_valid && !full) begin
      entry[write_index[2:0]] <= in_data;
    end
  end

  // Ready, one entry ahead
  always_ff @(posedge sens_clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~block & ~full_after;
    end
  end

  // --------------------------------------------------------------------------
  // Read side, clk
  // --------------------------------------------------------------------------

  // Write pointer into clk
  hmc_sync #(
    .WIDTH       (4),
    .RESET_VALUE (1'b0)
  ) u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign filled    = (write_gray_sync != read_gray);
  assign out_valid = filled & ~flush;
  assign out_data  = entry[read_index[2:0]];

  // A flush drops one entry a cycle rather than jumping to the write
  // pointer, to keep the read pointer in single Gray steps across the
  // crossing. Eight cycles empty the FIFO.
  assign advance = filled & (out_pop | flush);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
      read_gray  <= '0;
    end else if (advance) begin
      read_index <= read_index + 4'd1;
      read_gray  <= to_gray(read_index + 4'd1);
    end
  end

endmodule
