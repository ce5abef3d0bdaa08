// ============================================================================
// hmc_window.sv : patch window rows, filled flags and fill order
// ============================================================================

module hmc_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        sweep_start,
  input  logic [4:0]  sweep_row,
  input  logic        sweep_desc,
  input  logic        hit,
  input  logic [4:0]  hit_row,
  input  logic        flush,
  input  logic [3:0]  issue_keep,
  input  logic        issue_last,
  input  logic [1:0]  issue_slot,
  input  logic        rewrite_take,
  input  logic [1:0]  rewrite_take_slot,
  input  logic        rewrite_abandon,
  input  logic [1:0]  rewrite_abandon_slot,
  input  logic        done_fill,
  input  logic [1:0]  done_slot,
  input  logic [4:0]  done_col,
  output logic [3:0]  slot_event,
  output logic        fill_row_done,
  output logic        fill_found,
  output logic [1:0]  fill_slot,
  output logic [4:0]  fill_col,
  output logic        rewrite_found,
  output logic [1:0]  rewrite_slot,
  output logic [19:0] slot_row,
  output logic [3:0]  slot_filled,
  output logic        next_ready,
  output logic [4:0]  last_row,
  output logic        last_valid,
  output logic        descending,
  output logic [4:0]  window_base
);

  logic [4:0]  first_row;
  logic [19:0] fill_next;
  logic [3:0]  fill_issued;
  logic [1:0]  rewrite_ptr;

  // --------------------------------------------------------------------------
  // Base and slot rows
  // --------------------------------------------------------------------------

  logic        move_pending;
  logic [4:0]  move_base;
  logic [19:0] move_rows;
  logic [4:0]  base_now;
  logic [5:0]  advance_limit;
  logic [4:0]  hit_base;
  logic [4:0]  sweep_base;
  logic [19:0] sweep_rows;

  // Slot s holds the resident row that equals s modulo 4
  function automatic logic [19:0] resident_rows(input logic [4:0] base, input logic desc);
    logic [19:0] rows;
    for (int s = 0; s < 4; s++) begin
      logic [1:0] offset;
      if (desc) begin
        offset          = base[1:0] - 2'(s);
        rows[5*s +: 5]  = base - {3'd0, offset};
      end else begin
        offset          = 2'(s) - base[1:0];
        rows[5*s +: 5]  = base + {3'd0, offset};
      end
    end
    return rows;
  endfunction

  // The base a hit asks for is found in the hit cycle and taken in the
  // next, on top of one still pending from the cycle before
  assign base_now = move_pending ? move_base : window_base;

  always_comb begin
    hit_base = base_now;
    if (descending) begin
      if (hit_row < 5'd2) begin
        advance_limit = 6'd3;
      end else begin
        advance_limit = {1'b0, hit_row} + 6'd1;
      end
      if (advance_limit < {1'b0, base_now}) begin
        hit_base = advance_limit[4:0];
      end
    end else begin
      if (hit_row > 5'd29) begin
        advance_limit = 6'd28;
      end else begin
        advance_limit = {1'b0, hit_row} - 6'd1;
      end
      if (hit_row != 5'd0 && advance_limit > {1'b0, base_now}) begin
        hit_base = advance_limit[4:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      move_pending <= 1'b0;
      move_base    <= 5'd0;
    end else begin
      move_pending <= hit & ~restart & ~sweep_start & (hit_base != base_now);
      move_base    <= hit_base;
    end
  end

  assign move_rows = resident_rows(move_base, descending);

  always_comb begin
    if (sweep_desc) begin
      sweep_base = (sweep_row < 5'd3) ? 5'd3 : sweep_row;
    end else begin
      sweep_base = (sweep_row > 5'd28) ? 5'd28 : sweep_row;
    end
  end

  assign sweep_rows = resident_rows(sweep_base, sweep_desc);

  always_comb begin
    if (restart || sweep_start) begin
      slot_event = 4'hf;
    end else if (move_pending) begin
      for (int s = 0; s < 4; s++) begin
        slot_event[s] = (move_rows[5*s +: 5] != slot_row[5*s +: 5]);
      end
    end else begin
      slot_event = 4'h0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_base <= 5'd0;
      descending  <= 1'b0;
      slot_row    <= {5'd3, 5'd2, 5'd1, 5'd0};
    end else if (restart) begin
      window_base <= 5'd0;
      descending  <= 1'b0;
      slot_row    <= {5'd3, 5'd2, 5'd1, 5'd0};
    end else if (sweep_start) begin
      window_base <= sweep_base;
      descending  <= sweep_desc;
      slot_row    <= sweep_rows;
    end else if (move_pending) begin
      window_base <= move_base;
      slot_row    <= move_rows;
    end
  end

  // --------------------------------------------------------------------------
  // Last hit and first row
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_row  <= 5'd0;
      last_row   <= 5'd0;
      last_valid <= 1'b0;
    end else if (restart) begin
      first_row  <= 5'd0;
      last_row   <= 5'd0;
      last_valid <= 1'b0;
    end else if (sweep_start) begin
      first_row  <= sweep_row;
      last_valid <= 1'b0;
    end else if (hit) begin
      last_row   <= hit_row;
      last_valid <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Filled flags and fill columns
  // --------------------------------------------------------------------------

  logic [4:0] done_expected;
  logic       done_counts;

  // A completion counts only for the next column of an unfilled row
  assign done_expected = fill_next[5*done_slot +: 5];
  assign done_counts   = done_fill & ~slot_event[done_slot] & ~slot_filled[done_slot]
                       & (done_col == done_expected);
  assign fill_row_done = done_counts & (done_col == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_filled <= 4'd0;
      fill_next   <= 20'd0;
      fill_issued <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (slot_event[s]) begin
          slot_filled[s]       <= 1'b0;
          fill_next[5*s +: 5]  <= 5'd0;
        end else if (done_counts && done_slot == 2'(s)) begin
          if (done_col == 5'd31) begin
            slot_filled[s] <= 1'b1;
          end else begin
            fill_next[5*s +: 5] <= done_col + 5'd1;
          end
        end
        if (slot_event[s] || (flush && !issue_keep[s])) begin
          fill_issued[s] <= 1'b0;
        end else if (issue_last && issue_slot == 2'(s)) begin
          fill_issued[s] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row waited for and next_ready
  // --------------------------------------------------------------------------

  logic [6:0] wait_row;
  logic       wait_outside;
  logic [1:0] wait_slot;

  always_comb begin
    if (!last_valid) begin
      wait_row = {2'd0, first_row};
    end else if (descending) begin
      wait_row = {2'd0, last_row} - 7'd1;
    end else begin
      wait_row = {2'd0, last_row} + 7'd1;
    end
  end

  assign wait_outside = wait_row[6] | wait_row[5];
  assign wait_slot    = wait_row[1:0];
  // The rows and filled flags are still the old window's in the cycle of a
  // restart, which empties the window at its edge
  assign next_ready   = ~restart
                      & (wait_outside
                         | ((slot_row[5*wait_slot +: 5] == wait_row[4:0]) & slot_filled[wait_slot]));

  // --------------------------------------------------------------------------
  // Fill order
  // --------------------------------------------------------------------------

  // Rows at or ahead of the row waited for come first, nearest first, then
  // the rows behind it, nearest first. Along the sweep that is the order of
  // the offset from the base for the first group and the reverse for the
  // second, which also holds when the row waited for is outside the window.
  logic [11:0] fill_key;
  logic [3:0]  fill_candidate;
  logic        best_found;
  logic [1:0]  best_slot;
  logic        target_found;
  logic [1:0]  target_slot;
  logic        after_flush;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [4:0] row;
      logic [1:0] offset;
      logic       ahead;
      row = slot_row[5*s +: 5];
      if (descending) begin
        offset = window_base[1:0] - row[1:0];
        ahead  = signed'({2'd0, row}) <= signed'(wait_row);
      end else begin
        offset = row[1:0] - window_base[1:0];
        ahead  = signed'({2'd0, row}) >= signed'(wait_row);
      end
      fill_key[3*s +: 3] = ahead ? {1'b0, offset} : {1'b1, ~offset};
    end
  end

  assign fill_candidate = ~slot_filled & ~fill_issued;

  always_comb begin
    logic [2:0] best_key;
    best_found = 1'b0;
    best_slot  = 2'd0;
    best_key   = 3'd7;
    for (int s = 0; s < 4; s++) begin
      if (fill_candidate[s] && (!best_found || fill_key[3*s +: 3] < best_key)) begin
        best_found = 1'b1;
        best_slot  = 2'(s);
        best_key   = fill_key[3*s +: 3];
      end
    end
  end

  // The choice is taken from the registered order. It is held back in the
  // cycle after a flush, while the order may still show the old rows, and
  // it is dropped if its slot has been filled or issued meanwhile.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_found <= 1'b0;
      target_slot  <= 2'd0;
      after_flush  <= 1'b0;
    end else begin
      target_found <= best_found;
      target_slot  <= best_slot;
      after_flush  <= flush;
    end
  end

  assign fill_found = target_found & fill_candidate[target_slot] & ~after_flush;
  assign fill_slot  = target_slot;
  assign fill_col   = fill_next[5*target_slot +: 5];

  // --------------------------------------------------------------------------
  // Rewrite order
  // --------------------------------------------------------------------------

  // The search is held back with the fill choice in the cycle after a flush,
  // so that a rewrite never goes ahead of a fill that the order has not yet
  // shown
  always_comb begin
    rewrite_found = 1'b0;
    rewrite_slot  = rewrite_ptr;
    for (int step = 3; step >= 0; step--) begin
      if (slot_filled[rewrite_ptr + 2'(step)] && !after_flush) begin
        rewrite_found = 1'b1;
        rewrite_slot  = rewrite_ptr + 2'(step);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rewrite_ptr <= 2'd0;
    end else if (restart) begin
      rewrite_ptr <= 2'd0;
    end else if (rewrite_abandon) begin
      rewrite_ptr <= rewrite_abandon_slot + 2'd1;
    end else if (rewrite_take) begin
      rewrite_ptr <= rewrite_take_slot + 2'd1;
    end
  end

endmodule
