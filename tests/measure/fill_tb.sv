// ============================================================================
// fill_tb.sv : longest row fills of the patch window under packets and shots
// ============================================================================
// A measurement, not a test: it prints the longest run of cycles in which the
// row that shot_ready waits for is not filled, the longest fill of a slot
// from its emptying to its filled flag, and the longest time from a window
// event until all four slots are filled. +mode selects the traffic after
// each SWEEP_START, one packet or shot at every II:
//   0  hits along the sweep, misses into other slots and height reads
//   1  hits along the sweep and height reads
//   2  as 0, with first rows at the clamped ends (29 to 31 up, 0 to 2 down)
//   3  misses into the slot of a row ahead of row F, and nothing else
//   4  height reads, and nothing else
//   5  height reads and misses into the slot of an unfilled row
//   6  nothing: each first row and direction in turn
//   7  a miss into the slot of each fill patch, timed to its write start
//   8  as 7, with height reads at random in the other cycles
//   9  nothing, then a hit that moves the base by one or two rows, then
//      nothing; the fill after the move is counted apart
// Modes 3 to 8 leave 800 idle cycles after each round. A mode plus 10 runs
// the same traffic with REFRESH_CTRL = 3 (FILL and REWRITE) in place of the
// reset value.
`timescale 1ns/1ps
module fill_tb;
  logic clk = 0, sens_clk = 0, rst_n = 0, sens_rst_n = 0;
  always #4.1665 clk = ~clk;
  always #20 sens_clk = ~sens_clk;

  logic shot_valid = 0, shot_ready;
  logic [1:0] shot_tag = 0;
  logic [47:0] shot_data = 0;
  logic corr_valid; logic [1:0] corr_tag; logic [63:0] corr_data;
  logic sens_cap_ready, sens_opt_ready;
  logic [7:0] scan_out;

  hmc dut (
    .clk, .rst_n, .sens_clk, .sens_rst_n,
    .sens_cap_valid(1'b0), .sens_cap_ready, .sens_cap_data(32'd0),
    .sens_opt_valid(1'b0), .sens_opt_ready, .sens_opt_data(32'd0),
    .shot_valid, .shot_ready, .shot_tag, .shot_data,
    .corr_valid, .corr_tag, .corr_data,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out);

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Waited-row wait: run of cycles with the window's next_ready low
  int wait_run = 0, wait_max = 0; longint wait_max_at = 0;
  // Fill of each slot: from its emptying event to its filled flag
  int slot_age [4]; int fill_max = 0;
  bit armed = 0;
  // All four slots: from a window event to the cycle they are all filled
  longint event_at = -1; int all_max = 0; bit event_move = 0; int move_max = 0;
  always @(posedge clk) if (armed) begin
    if (|dut.u_refresher.u_window.slot_event) begin
      if (event_at < 0) begin
        event_at   <= cycle;
        event_move <= (dut.u_refresher.u_window.slot_event != 4'hf);
      end
    end else if (event_at >= 0 && &dut.u_refresher.u_window.slot_filled) begin
      if (cycle - event_at > all_max) all_max <= int'(cycle - event_at);
      if (event_move && cycle - event_at > move_max) move_max <= int'(cycle - event_at);
      event_at <= -1;
    end
  end
  always @(posedge clk) if (armed) begin
    if (!dut.u_refresher.u_window.next_ready && !dut.u_clear.clearing) begin
      wait_run <= wait_run + 1;
      if (wait_run + 1 > wait_max) begin wait_max <= wait_run + 1; wait_max_at <= cycle; end
    end else wait_run <= 0;
    for (int s = 0; s < 4; s++) begin
      if (dut.u_refresher.u_window.slot_event[s]) slot_age[s] <= 0;
      else if (!dut.u_refresher.u_window.slot_filled[s] && slot_age[s] >= 0) slot_age[s] <= slot_age[s] + 1;
      else if (dut.u_refresher.u_window.slot_filled[s] && slot_age[s] >= 0) begin
        if (slot_age[s] > fill_max) fill_max <= slot_age[s];
        slot_age[s] <= -1;
      end
    end
  end

  task automatic send(input logic [1:0] tag, input logic [47:0] body);
    @(negedge clk);
    shot_valid = 1; shot_tag = tag; shot_data = body;
    while (!shot_ready) @(negedge clk);
    @(negedge clk);
    shot_valid = 0;
  endtask

  function automatic logic [47:0] shot_body(int row, int col);
    return {row[4:0], 16'($urandom), 3'd0, col[4:0], 16'($urandom), 3'd0};
  endfunction

  int last_row;
  initial begin
    int mode;
    int seed;
    int rounds;
    bit rewrite;
    for (int s = 0; s < 4; s++) slot_age[s] = -1;
    if (!$value$plusargs("mode=%d", mode)) mode = 0;
    rewrite = (mode >= 10);
    mode    = mode % 10;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 200;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    repeat (10) @(posedge clk);
    rst_n = 1; sens_rst_n = 1;
    begin : first
      longint start; start = cycle;
      while (!shot_ready) @(posedge clk);
      $display("first ready after %0d cycles", cycle - start);
    end
    if (rewrite) send(2'd1, {8'h00, 8'h05, 32'd3});
    armed = 1;
    for (int round = 0; round < rounds; round++) begin
      int first; bit desc; int actions;
      first = $urandom_range(0, 31); desc = $urandom_range(0, 1);
      if (mode == 2) begin first = desc ? $urandom_range(0, 2) : $urandom_range(29, 31); end
      if (mode == 6) begin first = round % 32; desc = (round / 32) % 2; end
      if (mode == 9) begin first = desc ? $urandom_range(6, 31) : $urandom_range(0, 25); end
      send(2'd1, {8'h00, 8'h06, 23'd0, desc, 3'd0, 5'(first)});
      last_row = first;
      if (mode == 9) begin
        // the window filled, then a hit two or three rows along the sweep
        int step;
        repeat (800) @(posedge clk);
        step = $urandom_range(2, 3);
        send(2'd0, shot_body(desc ? first - step : first + step, $urandom_range(0, 31)));
      end
      actions = (mode == 6 || mode == 9) ? 0 : (mode >= 7) ? 1200 : (mode >= 3) ? 200 : $urandom_range(20, 400);
      for (int a = 0; a < actions; a++) begin
        int kind; int row;
        kind = $urandom_range(0, 9);
        if (mode == 7 || mode == 8) begin
          // one cycle an action: a miss into the slot of the fill patch whose
          // write start comes in the next cycle, so that the shot is in cycle
          // 1 at that start; in mode 8 a height read in some other cycles
          @(negedge clk);
          if (dut.u_refresher.prep && !dut.u_refresher.win_rewrite && shot_ready) begin
            row = (dut.u_refresher.u_window.slot_row[5*dut.u_refresher.win_slot +: 5] + 4 * $urandom_range(1, 7)) % 32;
            shot_valid = 1; shot_tag = 2'd0; shot_data = shot_body(row, $urandom_range(0, 31));
            @(negedge clk); shot_valid = 0;
          end else if (mode == 8 && shot_ready && $urandom_range(0, 3) == 0) begin
            shot_valid = 1; shot_tag = 2'd2; shot_data = {16'h2000 | 16'($urandom_range(0, 1023)), 32'd0};
            @(negedge clk); shot_valid = 0;
          end
        end else if (mode == 5) begin
          // a height read or a miss into the slot of an unfilled row, at every II
          if ($urandom_range(0, 1)) begin
            send(2'd2, {16'h2000 | 16'($urandom_range(0, 1023)), 32'd0});
          end else begin
            int slot; slot = $urandom_range(0, 3);
            for (int t = 0; t < 4; t++)
              if (!dut.u_refresher.u_window.slot_filled[(slot + t) % 4]) begin slot = (slot + t) % 4; break; end
            row = (dut.u_refresher.u_window.slot_row[5*slot +: 5] + 4 * $urandom_range(1, 7)) % 32;
            send(2'd0, shot_body(row, $urandom_range(0, 31)));
          end
        end else if (mode == 3 || mode == 4) begin
          // after row F is filled: misses into the slot of row F + 1 (3), or
          // height reads (4), at every II, and nothing else
          if (mode == 3) begin
            row = (first + (desc ? -1 : 1) * $urandom_range(1, 3) + 4 * $urandom_range(2, 5) + 64) % 32;
            send(2'd0, shot_body(row, $urandom_range(0, 31)));
          end else begin
            send(2'd2, {16'h2000 | 16'($urandom_range(0, 1023)), 32'd0});
          end
        end else if (mode == 0) begin
          // sweep hits with misses and height reads
          if (kind < 4) begin
            row = last_row + (desc ? -$urandom_range(0, 1) : $urandom_range(0, 1));
            if (row < 0) row = 0; if (row > 31) row = 31;
            send(2'd0, shot_body(row, $urandom_range(0, 31)));
            last_row = row;
          end else if (kind < 7) begin
            row = (last_row + $urandom_range(0, 3) + 4 * $urandom_range(1, 6)) % 32;
            send(2'd0, shot_body(row, $urandom_range(0, 31)));
          end else begin
            send(2'd2, {16'h2000 | 16'($urandom_range(0, 1023)), 32'd0});
          end
        end else begin
          // height reads only, back to back, with hits
          if (kind < 3) begin
            row = last_row + (desc ? -$urandom_range(0, 1) : $urandom_range(0, 1));
            if (row < 0) row = 0; if (row > 31) row = 31;
            send(2'd0, shot_body(row, $urandom_range(0, 31)));
            last_row = row;
          end else begin
            send(2'd2, {16'h2000 | 16'($urandom_range(0, 1023)), 32'd0});
          end
        end
      end
      if (mode >= 3) repeat (800) @(posedge clk);
      if (round % 50 == 49) $display("round %0d: longest wait for the next row %0d cycles (at %0d), longest slot fill %0d, four rows %0d",
                                     round + 1, wait_max, wait_max_at, fill_max, all_max);
    end
    $display("done: longest wait for the next row %0d cycles, longest slot fill %0d, four rows after an event %0d, after a base move %0d", wait_max, fill_max, all_max, move_max);
    $finish;
  end
endmodule
