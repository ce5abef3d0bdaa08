// ============================================================================
// hmc_refresher.sv : patch refresher with the patch window state
// ============================================================================

module hmc_refresher (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fill_en,
  input  logic        rewrite_en,
  input  logic        sweep_start,
  input  logic [4:0]  sweep_row,
  input  logic        sweep_desc,
  input  logic        hit,
  input  logic [4:0]  hit_row,
  input  logic        hold,
  output logic        idle,
  input  logic        restart,
  output logic [3:0]  hgt_req,
  output logic [31:0] hgt_addr,
  input  logic [3:0]  hgt_gnt,
  input  logic [63:0] hgt_rdata,
  output logic        start_req,
  output logic [1:0]  start_slot,
  input  logic        start_gnt,
  output logic        patch_we,
  output logic [8:0]  patch_addr,
  output logic [63:0] patch_wdata,
  output logic [19:0] slot_row,
  output logic [3:0]  slot_filled,
  output logic        next_ready,
  output logic [4:0]  last_row,
  output logic        last_valid,
  output logic        descending,
  output logic [4:0]  window_base,
  output logic        refreshing,
  output logic [7:0]  refresh_passes
);

  // --------------------------------------------------------------------------
  // Window state
  // --------------------------------------------------------------------------

  logic [3:0] slot_event;
  logic       flush;
  logic [3:0] issue_keep;
  logic       issue_last;
  logic       rewrite_take;
  logic       rewrite_abandon;
  logic       done_fill;
  logic       fill_row_done;
  logic       fill_found;
  logic [1:0] fill_slot;
  logic [4:0] fill_col;
  logic       rewrite_found;
  logic [1:0] rewrite_slot;

  logic       choose;
  logic       choice_found;
  logic       choice_rewrite;
  logic       choice_slide;
  logic [1:0] choice_slot;
  logic [4:0] choice_col;

  logic       wr_start;
  logic       wr_body;
  logic       wr_rewrite;
  logic       wr_stale;
  logic [1:0] wr_slot;
  logic [4:0] wr_col;
  logic [1:0] wr_k;
  logic       start_ok;
  logic       last_word;

  logic window_ready;

  hmc_window u_window (
    .clk                  (clk),
    .rst_n                (rst_n),
    .restart              (restart),
    .sweep_start          (sweep_start),
    .sweep_row            (sweep_row),
    .sweep_desc           (sweep_desc),
    .hit                  (hit),
    .hit_row              (hit_row),
    .flush                (flush),
    .issue_keep           (issue_keep),
    .issue_last           (issue_last),
    .issue_slot           (choice_slot),
    .rewrite_take         (rewrite_take),
    .rewrite_take_slot    (choice_slot),
    .rewrite_abandon      (rewrite_abandon),
    .rewrite_abandon_slot (wr_slot),
    .done_fill            (done_fill),
    .done_slot            (wr_slot),
    .done_col             (wr_col),
    .slot_event           (slot_event),
    .fill_row_done        (fill_row_done),
    .fill_found           (fill_found),
    .fill_slot            (fill_slot),
    .fill_col             (fill_col),
    .rewrite_found        (rewrite_found),
    .rewrite_slot         (rewrite_slot),
    .slot_row             (slot_row),
    .slot_filled          (slot_filled),
    .next_ready           (window_ready),
    .last_row             (last_row),
    .last_valid           (last_valid),
    .descending           (descending),
    .window_base          (window_base)
  );

  // With fills off no row will fill, so shots are not held for one
  assign next_ready = window_ready | ~fill_en;


  // --------------------------------------------------------------------------
  // Flush of patches not yet started
  // --------------------------------------------------------------------------

  logic start_allowed;
  logic start_disabled;

  // A patch that waits for its start is dropped, with every patch chosen
  // after it, on a window event, on hold, when its kind of refresh has been
  // disabled and when a rewrite start is refused
  assign start_allowed   = wr_rewrite ? rewrite_en : fill_en;
  assign start_disabled  = wr_start & ~start_allowed;
  assign rewrite_abandon = wr_start & start_allowed & wr_rewrite & ~start_gnt & ~hold;
  assign flush           = (|slot_event) | hold | start_disabled | rewrite_abandon;

  // A row whose last fill patch is being written stays issued through a
  // flush, so that it is not chosen again before that patch completes
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      issue_keep[s] = (wr_body | start_ok) & ~wr_rewrite & (wr_slot == 2'(s)) & (wr_col == 5'd31);
    end
  end

  // --------------------------------------------------------------------------
  // Patch choice
  // --------------------------------------------------------------------------

  logic       run_valid;
  logic       run_rewrite;
  logic [1:0] run_slot;
  logic [4:0] run_col;
  logic [1:0] pending;
  logic       job_valid;

  // Fill first, then rewrite
  always_comb begin
    choice_found   = 1'b0;
    choice_rewrite = 1'b0;
    choice_slide   = 1'b0;
    choice_slot    = fill_slot;
    choice_col     = fill_col;
    if (fill_en && fill_found) begin
      choice_found = 1'b1;
      if (run_valid && !run_rewrite && run_slot == fill_slot) begin
        choice_slide = 1'b1;
        choice_col   = run_col;
      end
    end else if (rewrite_en && run_valid && run_rewrite) begin
      choice_found   = 1'b1;
      choice_rewrite = 1'b1;
      choice_slide   = 1'b1;
      choice_slot    = run_slot;
      choice_col     = run_col;
    end else if (rewrite_en && rewrite_found) begin
      choice_found   = 1'b1;
      choice_rewrite = 1'b1;
      choice_slot    = rewrite_slot;
      choice_col     = 5'd0;
    end
  end

  // At most two chosen patches wait for their start
  assign choose       = choice_found & ~job_valid & ((pending != 2'd2) | start_ok) & ~flush;
  assign issue_last   = choose & ~choice_rewrite & (choice_col == 5'd31);
  assign rewrite_take = choose & choice_rewrite & ~choice_slide;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid   <= 1'b0;
      run_rewrite <= 1'b0;
      run_slot    <= 2'd0;
      run_col     <= 5'd0;
    end else if (flush) begin
      run_valid <= 1'b0;
    end else if (choose) begin
      run_valid   <= (choice_col != 5'd31);
      run_rewrite <= choice_rewrite;
      run_slot    <= choice_slot;
      run_col     <= choice_col + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 2'd0;
    end else if (flush) begin
      pending <= 2'd0;
    end else begin
      pending <= pending + {1'b0, choose} - {1'b0, start_ok};
    end
  end

  // --------------------------------------------------------------------------
  // Height reads
  // --------------------------------------------------------------------------

  logic        job_rewrite;
  logic [1:0]  job_slot;
  logic [4:0]  job_row;
  logic [4:0]  job_col;
  logic [1:0]  job_load;
  logic        job_bound;
  logic [3:0]  tap_issued;
  logic [5:0]  load_sum;
  logic [4:0]  load_col;
  logic [19:0] tap_row;
  logic        can_issue;
  logic        load_begin;
  logic        load_done;
  logic [1:0]  tap_any;
  logic [3:0]  tap_sel;
  logic [3:0]  granted;
  logic [1:0]  lane_granted;
  logic [3:0]  newly_issued;

  logic        buf_alloc;
  logic        buf_claim;
  logic        buf_ready;
  logic        buf_takeable;
  logic        win_ready;
  logic        win_busy;
  logic        win_release;
  logic        shift;

  // Columns clamp(j - 1) to clamp(j + 2), or clamp(j + 2) alone on a slide
  assign load_sum = {1'b0, job_col} + {4'd0, job_load};

  always_comb begin
    if (load_sum == 6'd0) begin
      load_col = 5'd0;
    end else if (load_sum > 6'd32) begin
      load_col = 5'd31;
    end else begin
      load_col = 5'(load_sum - 6'd1);
    end
  end

  // Tap rows clamp(i - 1) to clamp(i + 2)
  assign tap_row[4:0]   = (job_row == 5'd0)  ? 5'd0  : job_row - 5'd1;
  assign tap_row[9:5]   = job_row;
  assign tap_row[14:10] = (job_row == 5'd31) ? 5'd31 : job_row + 5'd1;
  assign tap_row[19:15] = (job_row >= 5'd30) ? 5'd31 : job_row + 5'd2;

  // A new column may be read while the old one still waits in the buffer,
  // if the old one is certain to move into the window by the edge at which
  // the first new word lands, two cycles after its grant. Every word of the
  // old column has been granted by then, so this holds when the window is
  // free now or is released within a cycle by the patch being written.
  assign buf_takeable = ~buf_alloc
                      | (~buf_claim & ~win_ready
                         & (~win_busy | (wr_body & (wr_k == 2'd2 | wr_k == 2'd1))));
  assign can_issue    = job_valid & ~hold & (job_bound | buf_takeable);
  assign load_begin   = can_issue & ~job_bound;

  // Lowest tap not yet read, for each row parity
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      tap_any[p]        = 1'b0;
      tap_sel[2*p +: 2] = 2'd0;
      for (int t = 3; t >= 0; t--) begin
        if (tap_row[5*t] == p[0] && !tap_issued[t]) begin
          tap_any[p]        = 1'b1;
          tap_sel[2*p +: 2] = 2'(t);
        end
      end
    end
  end

  // Bank {row[0], column[0]} at address {row[4:1], column[4:1]}
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] tap;
      tap                = tap_sel[2*(b/2) +: 2];
      hgt_req[b]         = can_issue & (load_col[0] == b[0]) & tap_any[b/2];
      hgt_addr[8*b +: 8] = {tap_row[5*tap+1 +: 4], load_col[4:1]};
    end
  end

  assign granted         = hgt_req & hgt_gnt;
  assign lane_granted[0] = granted[0] | granted[1];
  assign lane_granted[1] = granted[2] | granted[3];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic parity;
      parity          = tap_row[5*t];
      newly_issued[t] = lane_granted[parity] & (tap_sel[2*parity +: 2] == 2'(t));
    end
  end

  assign load_done = can_issue & (&(tap_issued | newly_issued));

  // Job and its current column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid   <= 1'b0;
      job_rewrite <= 1'b0;
      job_slot    <= 2'd0;
      job_row     <= 5'd0;
      job_col     <= 5'd0;
      job_load    <= 2'd0;
      job_bound   <= 1'b0;
      tap_issued  <= 4'd0;
    end else if (flush) begin
      job_valid  <= 1'b0;
      job_bound  <= 1'b0;
      tap_issued <= 4'd0;
    end else if (choose) begin
      job_valid   <= 1'b1;
      job_rewrite <= choice_rewrite;
      job_slot    <= choice_slot;
      job_row     <= slot_row[5*choice_slot +: 5];
      job_col     <= choice_col;
      job_load    <= choice_slide ? 2'd3 : 2'd0;
    end else if (load_done) begin
      job_bound  <= 1'b0;
      tap_issued <= 4'd0;
      job_load   <= job_load + 2'd1;
      if (job_load == 2'd3) begin
        job_valid <= 1'b0;
      end
    end else if (can_issue) begin
      job_bound  <= 1'b1;
      tap_issued <= tap_issued | newly_issued;
    end
  end

  // --------------------------------------------------------------------------
  // Read data return
  // --------------------------------------------------------------------------

  logic [1:0]  lane1_valid;
  logic [1:0]  lane1_bank;
  logic [3:0]  lane1_tap;
  logic [1:0]  lane2_valid;
  logic [1:0]  lane2_bank;
  logic [3:0]  lane2_tap;
  logic [3:0]  land_hit;
  logic [63:0] land_value;

  // One lane per row parity, on bank {parity, column[0]}. Grants of a
  // flushed column are still read, and their data is ignored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane1_valid <= 2'd0;
      lane1_bank  <= 2'd0;
      lane1_tap   <= 4'd0;
      lane2_valid <= 2'd0;
      lane2_bank  <= 2'd0;
      lane2_tap   <= 4'd0;
    end else begin
      lane1_valid <= lane_granted & {2{~flush}};
      lane1_bank  <= {load_col[0], load_col[0]};
      lane1_tap   <= tap_sel;
      lane2_valid <= lane1_valid & {2{~flush}};
      lane2_bank  <= lane1_bank;
      lane2_tap   <= lane1_tap;
    end
  end

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      land_hit[t]            = 1'b0;
      land_value[16*t +: 16] = 16'd0;
      for (int p = 0; p < 2; p++) begin
        if (lane2_valid[p] && lane2_tap[2*p +: 2] == 2'(t)) begin
          land_hit[t]            = 1'b1;
          land_value[16*t +: 16] = hgt_rdata[32*p + 16*lane2_bank[p] +: 16];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Column buffer
  // --------------------------------------------------------------------------

  logic [63:0] buf_data;
  logic [3:0]  buf_valid;
  logic        buf_last;
  logic        buf_rewrite;
  logic [1:0]  buf_slot;
  logic [4:0]  buf_col;
  logic        claim_last;
  logic        claim_rewrite;
  logic [1:0]  claim_slot;
  logic [4:0]  claim_col;

  // Heights as they land
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (land_hit[t]) begin
        buf_data[16*t +: 16] <= land_value[16*t +: 16];
      end
    end
  end

  assign buf_ready   = buf_alloc & (&buf_valid);
  assign win_release = wr_body & (wr_k == 2'd1);
  assign shift       = buf_ready & ~win_ready & (~win_busy | win_release);

  // A load that claims the buffer keeps its tags aside until the old
  // column moves out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_valid     <= 4'd0;
      buf_alloc     <= 1'b0;
      buf_claim     <= 1'b0;
      buf_last      <= 1'b0;
      buf_rewrite   <= 1'b0;
      buf_slot      <= 2'd0;
      buf_col       <= 5'd0;
      claim_last    <= 1'b0;
      claim_rewrite <= 1'b0;
      claim_slot    <= 2'd0;
      claim_col     <= 5'd0;
    end else if (flush) begin
      buf_valid <= 4'd0;
      buf_alloc <= 1'b0;
      buf_claim <= 1'b0;
    end else begin
      buf_valid <= shift ? land_hit : (buf_valid | land_hit);
      if (load_begin && (!buf_alloc || shift)) begin
        buf_alloc   <= 1'b1;
        buf_last    <= (job_load == 2'd3);
        buf_rewrite <= job_rewrite;
        buf_slot    <= job_slot;
        buf_col     <= job_col;
      end else if (load_begin) begin
        buf_claim     <= 1'b1;
        claim_last    <= (job_load == 2'd3);
        claim_rewrite <= job_rewrite;
        claim_slot    <= job_slot;
        claim_col     <= job_col;
      end else if (shift && buf_claim) begin
        buf_claim   <= 1'b0;
        buf_last    <= claim_last;
        buf_rewrite <= claim_rewrite;
        buf_slot    <= claim_slot;
        buf_col     <= claim_col;
      end else if (shift) begin
        buf_alloc <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Column transforms of the patch
  // --------------------------------------------------------------------------

  logic [79:0]  new_column;
  logic [319:0] win_column;
  logic         win_rewrite;
  logic [1:0]   win_slot;
  logic [4:0]   win_col;
  logic         prep;

  hmc_refresher_column u_column (
    .heights (buf_data),
    .column  (new_column)
  );

  // Column a of the patch in bits 80*a, the newest in a = 3
  always_ff @(posedge clk) begin
    if (shift) begin
      win_column <= {new_column, win_column[319:80]};
    end
  end

  // Patch complete in the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_ready   <= 1'b0;
      win_rewrite <= 1'b0;
      win_slot    <= 2'd0;
      win_col     <= 5'd0;
    end else if (flush) begin
      win_ready <= 1'b0;
    end else if (shift && buf_last) begin
      win_ready   <= 1'b1;
      win_rewrite <= buf_rewrite;
      win_slot    <= buf_slot;
      win_col     <= buf_col;
    end else if (prep) begin
      win_ready <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Patch writes
  // --------------------------------------------------------------------------

  logic [1:0]  k_load;
  logic [1:0]  k_load_next;
  logic [63:0] next_word;
  logic        word_load;

  assign wr_slot = patch_addr[8:7];
  assign wr_col  = patch_addr[6:2];
  assign wr_k    = patch_addr[1:0];

  assign start_req  = wr_start & start_allowed & ~hold;
  assign start_slot = wr_slot;
  assign start_ok   = start_req & start_gnt;
  assign patch_we   = start_ok | wr_body;
  assign last_word  = wr_body & (wr_k == 2'd0);
  assign prep       = win_ready & ~wr_start & (~wr_body | last_word) & ~flush;
  assign word_load  = prep | start_ok | (wr_body & (wr_k != 2'd0));

  // Words go out k = 3 first, and k_load is the k of the next word
  always_comb begin
    k_load_next = k_load;
    if (wr_start) begin
      if (start_ok) begin
        k_load_next = k_load - 2'd1;
      end else if (flush) begin
        k_load_next = 2'd3;
      end
    end else if (wr_body && wr_k != 2'd0) begin
      k_load_next = k_load - 2'd1;
    end else if (prep) begin
      k_load_next = 2'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k_load <= 2'd3;
    end else begin
      k_load <= k_load_next;
    end
  end

  hmc_refresher_row u_row (
    .window (win_column),
    .k      (k_load),
    .word   (next_word)
  );

  // Write sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_start   <= 1'b0;
      wr_body    <= 1'b0;
      wr_rewrite <= 1'b0;
      wr_stale   <= 1'b0;
      win_busy   <= 1'b0;
      patch_addr <= 9'd0;
    end else if (wr_start) begin
      if (start_ok) begin
        wr_start        <= 1'b0;
        wr_body         <= 1'b1;
        wr_stale        <= slot_event[wr_slot];
        patch_addr[1:0] <= k_load;
      end else if (flush) begin
        wr_start        <= 1'b0;
        win_busy        <= 1'b0;
        patch_addr[1:0] <= 2'd0;
      end
    end else if (wr_body && wr_k != 2'd0) begin
      wr_stale        <= wr_stale | slot_event[wr_slot];
      patch_addr[1:0] <= k_load;
      if (wr_k == 2'd1) begin
        win_busy <= 1'b0;
      end
    end else if (prep) begin
      wr_start   <= 1'b1;
      wr_body    <= 1'b0;
      wr_rewrite <= win_rewrite;
      wr_stale   <= 1'b0;
      win_busy   <= 1'b1;
      patch_addr <= {win_slot, win_col, 2'd3};
    end else begin
      wr_body <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_load) begin
      patch_wdata <= next_word;
    end
  end

  // --------------------------------------------------------------------------
  // Completed rows and status
  // --------------------------------------------------------------------------

  logic rewrite_row_done;
  logic busy;

  // A patch started before its slot changed row never counts
  assign done_fill        = last_word & ~wr_rewrite & ~wr_stale;
  assign rewrite_row_done = last_word & wr_rewrite & ~wr_stale & ~slot_event[wr_slot]
                          & (wr_col == 5'd31);

  // Rows written completely
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_passes <= 8'd0;
    end else if (restart) begin
      refresh_passes <= 8'd0;
    end else if (fill_row_done || rewrite_row_done) begin
      refresh_passes <= refresh_passes + 8'd1;
    end
  end

  assign busy       = wr_start | wr_body | job_valid | buf_alloc | win_ready
                    | (|lane1_valid) | (|lane2_valid);
  assign refreshing = busy;
  assign idle       = hold & ~busy;

endmodule
