// ============================================================================
// hmc_fitter.sv : height fitter with the height banks and arbitration
// ============================================================================

module hmc_fitter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [3:0]  k_data,
  input  logic [3:0]  k_bend,
  input  logic [1:0]  fit_mode,
  input  logic [7:0]  fit_sweeps,
  input  logic        fit_start,

  input  logic        hold,
  output logic        idle,
  input  logic        restart,
  output logic        running,
  output logic [15:0] sweep_count,

  output logic        acc_req,
  output logic [9:0]  acc_node,
  input  logic        acc_gnt,
  input  logic [31:0] acc_rdata,

  input  logic        pkt_req,
  input  logic        pkt_we,
  input  logic [9:0]  pkt_node,
  input  logic [15:0] pkt_wdata,
  output logic [15:0] pkt_rdata,

  input  logic        clr_we,
  input  logic [7:0]  clr_addr,

  input  logic [3:0]  ref_req,
  input  logic [31:0] ref_addr,
  output logic [3:0]  ref_gnt,
  output logic [63:0] ref_rdata
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_NODE,
    PHASE_DRAIN
  } phase_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] row;
    logic [1:0] bank;
    logic       late;
  } landing_t;

  function automatic logic [3:0] edges(input logic [4:0] index);
    return {index == 5'd31, index == 5'd30, index == 5'd1, index == 5'd0};
  endfunction

  function automatic logic [15:0] reverse(input logic [15:0] count);
    for (int index = 0; index < 16; index++) begin
      reverse[index] = count[15 - index];
    end
  endfunction

  logic        datapath_clk;

  phase_t      phase;
  phase_t      phase_next;
  logic [4:0]  node_row;
  logic [4:0]  node_column;
  logic [1:0]  loads_left;
  logic [3:0]  row_edge;
  logic [3:0]  column_edge;
  logic [4:0]  row_next;
  logic [4:0]  column_next;
  logic [1:0]  loads_next;
  logic [1:0]  step_cycle;
  logic        reading;
  logic        advance;
  logic        step_start;
  logic        node_done;
  logic        finishing;
  logic        last_in_row;
  logic        last_in_sweep;

  logic        start_check;
  logic        hold_seen;
  logic        run;
  logic        continuous;
  logic        new_sweep;
  logic [7:0]  sweeps_left;
  logic        mode_runs;
  logic        last_sweep;
  logic        sweep_done;
  logic        sweep_counted;
  logic        sweep_begin;

  logic [5:0]  load_column_wide;
  logic [4:0]  load_column;
  logic        column_wanted;
  logic [4:0]  rows_wanted;
  logic [4:0]  rows_requested;
  logic [4:0]  rows_open;
  logic [4:0]  rows_granted;
  logic        lane_a_open;
  logic        lane_b_open;
  logic [2:0]  lane_a_row;
  logic [2:0]  lane_b_row;
  logic [4:0]  lane_a_node_row;
  logic [4:0]  lane_b_node_row;
  logic [1:0]  lane_a_bank;
  logic [1:0]  lane_b_bank;
  logic [7:0]  lane_a_addr;
  logic [7:0]  lane_b_addr;
  logic        lane_a_granted;
  logic        lane_b_granted;
  landing_t    lane_a_first;
  landing_t    lane_a_second;
  landing_t    lane_b_first;
  landing_t    lane_b_second;
  logic        centre_landed;
  logic        centre_landing;
  logic        lanes_empty;

  logic        acc_wanted;
  logic        acc_requested;
  logic        acc_first;
  logic        acc_second;
  logic        acc_landed;
  logic [31:0] acc_word;

  logic        write_pending;
  logic [4:0]  write_row;
  logic [4:0]  write_column;
  logic [15:0] write_height;
  logic [1:0]  write_bank;
  logic [7:0]  write_addr;
  logic        write_granted;

  logic        reads_done;
  logic        centre_done;
  logic        acc_done;
  logic        write_done;
  logic        compute_done;

  logic [1:0]  data_shift;
  logic [2:0]  bend_shift;
  logic [2:0]  bend_offset;
  logic [15:0] count_reversed;
  logic [10:0] dither_data;
  logic [10:0] dither_bend;
  logic [15:0] height_new;

  logic [15:0] centre;
  logic [15:0] north;
  logic [15:0] south;
  logic [15:0] west;
  logic [15:0] east;
  logic [15:0] north_west;
  logic [15:0] north_east;
  logic [15:0] south_west;
  logic [15:0] south_east;
  logic [15:0] north_far;
  logic [15:0] south_far;
  logic [15:0] west_far;
  logic [15:0] east_far;

  logic [3:0]  packet_hit;
  logic [3:0]  bank_free;
  logic [3:0]  fit_write;
  logic [3:0]  fit_read_a;
  logic [3:0]  fit_read_b;
  logic [3:0]  bank_req;
  logic [3:0]  bank_we;
  logic [7:0]  bank_addr  [4];
  logic [15:0] bank_wdata [4];
  logic [15:0] bank_rdata [4];
  logic [7:0]  packet_addr;
  logic [1:0]  packet_bank;
  logic        packet_read_first;
  logic        packet_read_second;
  logic [1:0]  packet_bank_first;
  logic [1:0]  packet_bank_second;
  logic [15:0] packet_held;

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------

  assign mode_runs  = (fit_mode == 2'd1) | ((fit_mode == 2'd2) & (fit_sweeps != 8'd0));
  assign last_sweep = ~continuous & (sweeps_left == 8'd1);

  // fit_start comes with the FIT_CTRL write, and the mode register takes the
  // new value at the end of that cycle, so the command is read one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_check <= 1'b0;
      hold_seen   <= 1'b0;
      run         <= 1'b0;
      continuous  <= 1'b0;
      sweeps_left <= 8'd0;
    end else begin
      start_check <= fit_start;
      hold_seen   <= hold;
      if (restart | start_check) begin
        run         <= mode_runs;
        continuous  <= (fit_mode == 2'd1);
        sweeps_left <= fit_sweeps;
      end else if (hold & ~hold_seen) begin
        run <= 1'b0;
      end else if (sweep_done & ~continuous) begin
        sweeps_left <= sweeps_left - 8'd1;
        if (last_sweep) begin
          run <= 1'b0;
        end
      end
    end
  end

  // sweep_count steps one cycle after the last node, which keeps the bank
  // grants out of its carry chain. Three load steps pass before the next
  // sweep's first node reads it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_sweep     <= 1'b0;
      sweep_counted <= 1'b0;
      sweep_count   <= 16'd0;
    end else begin
      sweep_counted <= sweep_done;
      if (restart | start_check) begin
        new_sweep <= 1'b1;
      end else if (sweep_begin) begin
        new_sweep <= 1'b0;
      end
      if (restart) begin
        sweep_count <= 16'd0;
      end else if (sweep_counted) begin
        sweep_count <= sweep_count + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Step sequencer
  // --------------------------------------------------------------------------

  // A sweep runs three load steps at the start of each row, which read
  // columns 0 to 2, then one node step per node, which reads column c+3.
  assign reading       = (phase == PHASE_LOAD) | (phase == PHASE_NODE);
  assign last_in_row   = (node_column == 5'd31);
  assign last_in_sweep = last_in_row & (node_row == 5'd31);
  assign finishing     = hold | ~run;
  assign node_done     = advance & (phase == PHASE_NODE);
  assign sweep_done    = node_done & last_in_sweep;

  assign reads_done   = ((rows_open & ~rows_granted) == 5'd0);
  assign centre_done  = ~column_wanted | centre_landed | centre_landing;
  assign acc_done     = ~acc_wanted | acc_landed | acc_second;
  assign write_done   = ~write_pending | write_granted;
  assign compute_done = (phase != PHASE_NODE) | (step_cycle == 2'd3);
  assign advance      = reading & reads_done & centre_done & acc_done & write_done & compute_done;

  always_comb begin
    phase_next  = phase;
    row_next    = node_row;
    column_next = node_column;
    loads_next  = loads_left;
    sweep_begin = 1'b0;
    case (phase)
      PHASE_IDLE: begin
        sweep_begin = run & ~hold;
      end
      PHASE_LOAD, PHASE_NODE: begin
        if (advance) begin
          if (finishing | (sweep_done & last_sweep)) begin
            phase_next = PHASE_DRAIN;
          end else if (new_sweep | sweep_done) begin
            sweep_begin = 1'b1;
          end else if (phase == PHASE_LOAD) begin
            if (loads_left == 2'd1) begin
              phase_next = PHASE_NODE;
            end else begin
              loads_next = loads_left - 2'd1;
            end
          end else if (last_in_row) begin
            phase_next  = PHASE_LOAD;
            row_next    = node_row + 5'd1;
            column_next = 5'd0;
            loads_next  = 2'd3;
          end else begin
            column_next = node_column + 5'd1;
          end
        end
      end
      PHASE_DRAIN: begin
        if (write_done & lanes_empty) begin
          phase_next = PHASE_IDLE;
        end
      end
    endcase
    if (sweep_begin) begin
      phase_next  = PHASE_LOAD;
      row_next    = 5'd0;
      column_next = 5'd0;
      loads_next  = 2'd3;
    end
  end

  assign step_start = advance | sweep_begin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= PHASE_IDLE;
      node_row    <= 5'd0;
      node_column <= 5'd0;
      row_edge    <= 4'b0001;
      column_edge <= 4'b0001;
      loads_left  <= 2'd0;
      step_cycle  <= 2'd0;
    end else begin
      phase       <= phase_next;
      node_row    <= row_next;
      node_column <= column_next;
      row_edge    <= edges(row_next);
      column_edge <= edges(column_next);
      loads_left  <= loads_next;
      if (step_start) begin
        step_cycle <= 2'd0;
      end else if (step_cycle != 2'd3) begin
        step_cycle <= step_cycle + 2'd1;
      end
    end
  end

  assign idle    = (phase == PHASE_IDLE);
  assign running = ~idle;

  // --------------------------------------------------------------------------
  // Column reads
  // --------------------------------------------------------------------------

  // Rows outside the grid are not read. The window mirrors them instead.
  assign load_column_wide = (phase == PHASE_LOAD) ? {4'd0, 2'd3 - loads_left}
                                                  : {1'b0, node_column} + 6'd3;
  assign load_column      = load_column_wide[4:0];
  assign column_wanted    = (phase == PHASE_LOAD) | ((phase == PHASE_NODE) & ~load_column_wide[5]);
  assign rows_wanted      = column_wanted ? {(node_row <= 5'd29), (node_row <= 5'd30), 1'b1,
                                             (node_row >= 5'd1), (node_row >= 5'd2)}
                                          : 5'd0;
  assign rows_open        = rows_wanted & ~rows_requested;

  // Lane A takes the rows of the node's parity, centre row first, so that the
  // east-far tap lands before the step ends. Lane B takes the other two rows.
  assign lane_a_open     = rows_open[2] | rows_open[0] | rows_open[4];
  assign lane_a_row      = rows_open[2] ? 3'd2 : (rows_open[0] ? 3'd0 : 3'd4);
  assign lane_b_open     = rows_open[1] | rows_open[3];
  assign lane_b_row      = rows_open[1] ? 3'd1 : 3'd3;
  assign lane_a_node_row = node_row + {2'd0, lane_a_row} - 5'd2;
  assign lane_b_node_row = node_row + {2'd0, lane_b_row} - 5'd2;
  assign lane_a_bank     = {node_row[0], load_column[0]};
  assign lane_b_bank     = {~node_row[0], load_column[0]};
  assign lane_a_addr     = {lane_a_node_row[4:1], load_column[4:1]};
  assign lane_b_addr     = {lane_b_node_row[4:1], load_column[4:1]};

  always_comb begin
    rows_granted = 5'd0;
    if (lane_a_granted) begin
      rows_granted[lane_a_row] = 1'b1;
    end
    if (lane_b_granted) begin
      rows_granted[lane_b_row] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_requested <= 5'd0;
      centre_landed  <= 1'b0;
      lane_a_first   <= '0;
      lane_a_second  <= '0;
      lane_b_first   <= '0;
      lane_b_second  <= '0;
    end else begin
      if (step_start) begin
        rows_requested <= 5'd0;
        centre_landed  <= 1'b0;
      end else begin
        rows_requested <= rows_requested | rows_granted;
        centre_landed  <= centre_landed | centre_landing;
      end
      lane_a_first  <= '{valid: lane_a_granted, row: lane_a_row, bank: lane_a_bank, late: advance};
      lane_b_first  <= '{valid: lane_b_granted, row: lane_b_row, bank: lane_b_bank, late: advance};
      lane_a_second <= '{valid: lane_a_first.valid, row: lane_a_first.row, bank: lane_a_first.bank,
                         late: lane_a_first.late | advance};
      lane_b_second <= '{valid: lane_b_first.valid, row: lane_b_first.row, bank: lane_b_first.bank,
                         late: lane_b_first.late | advance};
    end
  end

  assign centre_landing = lane_a_second.valid & (lane_a_second.row == 3'd2) & ~lane_a_second.late;
  assign lanes_empty    = ~(lane_a_first.valid | lane_a_second.valid
                          | lane_b_first.valid | lane_b_second.valid);

  // --------------------------------------------------------------------------
  // Accumulator word of the next node
  // --------------------------------------------------------------------------

  // The next word lands two cycles after its grant, which is after the first
  // two update stages of the current node have taken count and sum.
  assign acc_wanted = ((phase == PHASE_NODE) & ~last_in_row)
                    | ((phase == PHASE_LOAD) & (loads_left == 2'd1));
  assign acc_req    = reading & acc_wanted & ~acc_requested;
  assign acc_node   = (phase == PHASE_NODE) ? {node_row, node_column + 5'd1} : {node_row, 5'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_requested <= 1'b0;
      acc_landed    <= 1'b0;
      acc_first     <= 1'b0;
      acc_second    <= 1'b0;
    end else begin
      if (step_start) begin
        acc_requested <= 1'b0;
        acc_landed    <= 1'b0;
      end else begin
        acc_requested <= acc_requested | (acc_req & acc_gnt);
        acc_landed    <= acc_landed | acc_second;
      end
      acc_first  <= acc_req & acc_gnt;
      acc_second <= acc_first;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (acc_second) begin
      acc_word <= acc_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Height write
  // --------------------------------------------------------------------------

  // The new height is written during the next step. It has priority over the
  // fitter's reads of the same bank, so a read after a restart never sees a
  // height older than the node just finished.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_row     <= 5'd0;
      write_column  <= 5'd0;
    end else if (node_done) begin
      write_pending <= 1'b1;
      write_row     <= node_row;
      write_column  <= node_column;
    end else if (write_granted) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (node_done) begin
      write_height <= height_new;
    end
  end

  assign write_bank = {write_row[0], write_column[0]};
  assign write_addr = {write_row[4:1], write_column[4:1]};

  // --------------------------------------------------------------------------
  // Shifts and dither of the node
  // --------------------------------------------------------------------------

  // Both shifts are kept as offsets from the bottom of their range, 8 and 6.
  // dither(k) is the reversed count shifted right by 16 - k.
  assign bend_offset    = 3'(k_bend - 4'd6);
  assign count_reversed = reverse(sweep_count);

  always_ff @(posedge datapath_clk) begin
    if (advance) begin
      data_shift  <= k_data[1:0];
      bend_shift  <= bend_offset;
      dither_data <= 11'((count_reversed >> 5) >> (2'd3 - k_data[1:0]));
      dither_bend <= 11'((count_reversed >> 5) >> (3'd5 - bend_offset));
    end
  end

  // --------------------------------------------------------------------------
  // Datapath clock gate
  // --------------------------------------------------------------------------

  hmc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (test_mode),
    .gclk        (datapath_clk)
  );

  // --------------------------------------------------------------------------
  // Window and update
  // --------------------------------------------------------------------------

  hmc_fitter_window u_window (
    .clk           (datapath_clk),
    .shift         (advance),
    .insert        (node_done),
    .insert_height (height_new),
    .land_a        (lane_a_second.valid),
    .land_a_row    (lane_a_second.row),
    .land_a_late   (lane_a_second.late),
    .land_a_height (bank_rdata[lane_a_second.bank]),
    .land_b        (lane_b_second.valid),
    .land_b_row    (lane_b_second.row),
    .land_b_late   (lane_b_second.late),
    .land_b_height (bank_rdata[lane_b_second.bank]),
    .row_edge      (row_edge),
    .column_edge   (column_edge),
    .centre        (centre),
    .north         (north),
    .south         (south),
    .west          (west),
    .east          (east),
    .north_west    (north_west),
    .north_east    (north_east),
    .south_west    (south_west),
    .south_east    (south_east),
    .north_far     (north_far),
    .south_far     (south_far),
    .west_far      (west_far),
    .east_far      (east_far)
  );

  hmc_fitter_update u_update (
    .clk         (datapath_clk),
    .first       ((phase == PHASE_NODE) & (step_cycle == 2'd0)),
    .second      ((phase == PHASE_NODE) & (step_cycle == 2'd1)),
    .third       ((phase == PHASE_NODE) & (step_cycle == 2'd2)),
    .centre      (centre),
    .north       (north),
    .south       (south),
    .west        (west),
    .east        (east),
    .north_west  (north_west),
    .north_east  (north_east),
    .south_west  (south_west),
    .south_east  (south_east),
    .north_far   (north_far),
    .south_far   (south_far),
    .west_far    (west_far),
    .east_far    (east_far),
    .count       (acc_word[31:24]),
    .sum         (acc_word[23:0]),
    .data_shift  (data_shift),
    .bend_shift  (bend_shift),
    .dither_data (dither_data),
    .dither_bend (dither_bend),
    .height      (height_new)
  );

  // --------------------------------------------------------------------------
  // Bank arbitration
  // --------------------------------------------------------------------------

  // Priority on each bank is packet, clear, refresher, then fitter
  assign packet_bank = {pkt_node[5], pkt_node[0]};
  assign packet_addr = {pkt_node[9:6], pkt_node[4:1]};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      packet_hit[bank] = pkt_req & (packet_bank == 2'(bank));
      bank_free[bank]  = ~packet_hit[bank] & ~clr_we & ~ref_req[bank];
      fit_write[bank]  = write_pending & (write_bank == 2'(bank));
      fit_read_a[bank] = reading & lane_a_open & (lane_a_bank == 2'(bank)) & ~fit_write[bank];
      fit_read_b[bank] = reading & lane_b_open & (lane_b_bank == 2'(bank)) & ~fit_write[bank];
      ref_gnt[bank]    = ref_req[bank] & ~packet_hit[bank] & ~clr_we;

      bank_req[bank] = packet_hit[bank] | clr_we | ref_req[bank]
                     | fit_write[bank] | fit_read_a[bank] | fit_read_b[bank];
      if (packet_hit[bank]) begin
        bank_we[bank]    = pkt_we;
        bank_addr[bank]  = packet_addr;
        bank_wdata[bank] = pkt_wdata;
      end else if (clr_we) begin
        bank_we[bank]    = 1'b1;
        bank_addr[bank]  = clr_addr;
        bank_wdata[bank] = 16'd0;
      end else if (ref_req[bank]) begin
        bank_we[bank]    = 1'b0;
        bank_addr[bank]  = ref_addr[8*bank +: 8];
        bank_wdata[bank] = write_height;
      end else begin
        bank_we[bank]    = fit_write[bank];
        bank_addr[bank]  = fit_write[bank]  ? write_addr
                         : fit_read_a[bank] ? lane_a_addr
                         :                    lane_b_addr;
        bank_wdata[bank] = write_height;
      end
    end
  end

  assign write_granted  = |(fit_write & bank_free);
  assign lane_a_granted = |(fit_read_a & bank_free);
  assign lane_b_granted = |(fit_read_b & bank_free);

  // --------------------------------------------------------------------------
  // Height banks
  // --------------------------------------------------------------------------

  hmc_height_ram u_height0 (
    .clk       (clk),
    .test_mode (test_mode),
    .req       (bank_req[0]),
    .we        (bank_we[0]),
    .addr      (bank_addr[0]),
    .wdata     (bank_wdata[0]),
    .rdata     (bank_rdata[0])
  );

  hmc_height_ram u_height1 (
    .clk       (clk),
    .test_mode (test_mode),
    .req       (bank_req[1]),
    .we        (bank_we[1]),
    .addr      (bank_addr[1]),
    .wdata     (bank_wdata[1]),
    .rdata     (bank_rdata[1])
  );

  hmc_height_ram u_height2 (
    .clk       (clk),
    .test_mode (test_mode),
    .req       (bank_req[2]),
    .we        (bank_we[2]),
    .addr      (bank_addr[2]),
    .wdata     (bank_wdata[2]),
    .rdata     (bank_rdata[2])
  );

  hmc_height_ram u_height3 (
    .clk       (clk),
    .test_mode (test_mode),
    .req       (bank_req[3]),
    .we        (bank_we[3]),
    .addr      (bank_addr[3]),
    .wdata     (bank_wdata[3]),
    .rdata     (bank_rdata[3])
  );

  // --------------------------------------------------------------------------
  // Read data out
  // --------------------------------------------------------------------------

  // The packet's word comes from the bank's pin register in cycle 5 and is
  // held here until the next packet read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_read_first  <= 1'b0;
      packet_read_second <= 1'b0;
      packet_bank_first  <= 2'd0;
      packet_bank_second <= 2'd0;
      packet_held        <= 16'd0;
    end else begin
      packet_read_first  <= pkt_req & ~pkt_we;
      packet_read_second <= packet_read_first;
      packet_bank_first  <= packet_bank;
      packet_bank_second <= packet_bank_first;
      packet_held        <= pkt_rdata;
    end
  end

  assign pkt_rdata = packet_read_second ? bank_rdata[packet_bank_second] : packet_held;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      ref_rdata[16*bank +: 16] = bank_rdata[bank];
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  a_k_data_range : assert property (
    @(posedge clk) disable iff (!rst_n)
    (k_data >= 4'd8) & (k_data <= 4'd11)
  );

  a_k_bend_range : assert property (
    @(posedge clk) disable iff (!rst_n)
    (k_bend >= 4'd6) & (k_bend <= 4'd11)
  );

  a_late_landing : assert property (
    @(posedge clk) disable iff (!rst_n)
    !((lane_a_second.valid & lane_a_second.late) | (lane_b_second.valid & lane_b_second.late)) | !advance
  );

endmodule
