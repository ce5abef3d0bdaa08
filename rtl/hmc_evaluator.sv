// ============================================================================
// hmc_evaluator.sv : packet pipeline and correction evaluator
// ============================================================================

module hmc_evaluator
  import hmc_pkg::*;
#(
  parameter int NUM_MAC = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        shot_valid,
  output logic        shot_ready,
  input  logic [1:0]  shot_tag,
  input  logic [47:0] shot_data,

  output logic        corr_valid,
  output logic [1:0]  corr_tag,
  output logic [63:0] corr_data,

  input  logic        block,
  input  logic [19:0] slot_row,
  input  logic [3:0]  slot_filled,
  input  logic        next_ready,
  output logic        hit,
  output logic [4:0]  hit_row,
  output logic        ev_window_miss,
  output logic        ev_rsvd_tag,

  input  logic        start_req,
  input  logic [1:0]  start_slot,
  output logic        start_gnt,

  output logic        patch_re,
  output logic [8:0]  patch_addr,
  input  logic [63:0] patch_rdata,

  output logic        c_wr,
  output logic [7:0]  c_addr,
  output logic [31:0] c_wdata,
  input  logic [63:0] c_rdata,
  output logic        e_wr,
  output logic [7:0]  e_addr,
  output logic [15:0] e_wdata,
  input  logic [15:0] e_rdata,

  input  logic [15:0] k_focus,
  input  logic [15:0] k_magx,
  input  logic [15:0] k_magy,
  input  logic [15:0] k_rot,
  input  logic [15:0] offset_focus,

  output logic [1:0]  acc_notice,
  output logic        acc_req,
  output logic        acc_we,
  output logic [9:0]  acc_node,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata,
  output logic        hgt_req,
  output logic        hgt_we,
  output logic [9:0]  hgt_node,
  output logic [15:0] hgt_wdata,
  input  logic [15:0] hgt_rdata
);

  localparam hmc_schedule_pkg::plan_t PLAN = hmc_schedule_pkg::plan_entry(NUM_MAC);
  localparam int II          = PLAN.ii;
  localparam int LAST        = LATENCY - 1;
  localparam int MEMORY_DATA = CYCLE_MEMORY + 2;

  // --------------------------------------------------------------------------
  // Lane load cycles
  // --------------------------------------------------------------------------

  // A lane register takes the data of one packet and keeps it until the next
  // packet, at least II cycles later. A chain of them loaded at the decode,
  // the memory data, the gain stage and II cycles apart in between therefore
  // carries read data and group E fields to the output at any spacing.
  function automatic int lane_cycle(int ii, int index);
    int cycle;
    cycle = CYCLE_DECODE;
    for (int j = 0; j < index; j++) begin
      if (cycle < MEMORY_DATA) begin
        cycle = MEMORY_DATA;
      end else if (cycle < CYCLE_GAIN) begin
        cycle = (cycle + ii < CYCLE_GAIN) ? cycle + ii : CYCLE_GAIN;
      end else begin
        cycle = cycle + ii;
      end
    end
    return cycle;
  endfunction

  function automatic int lane_count(int ii);
    int count;
    count = 1;
    while (lane_cycle(ii, count - 1) + ii < LAST) begin
      count = count + 1;
    end
    return count;
  endfunction

  function automatic int lane_at(int ii, int cycle);
    int index;
    index = 0;
    while (lane_cycle(ii, index + 1) < cycle) begin
      index = index + 1;
    end
    return index;
  endfunction

  localparam int LANES     = lane_count(II);
  localparam int LANE_GAIN = lane_at(II, CYCLE_GAIN);

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------

  logic       transfer;
  logic       ready_next;
  logic [2:0] spacing;
  logic       clear_decode;
  logic       clear_memory;

  assign transfer = shot_valid & shot_ready;

  // Low for II - 1 cycles after a transfer, and from the decode of a CLEAR
  // write until the clear flag has risen
  assign ready_next = ~transfer & (spacing == 3'd0) & ~block & next_ready &
                      ~clear_decode & ~clear_memory;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_ready <= 1'b0;
      spacing    <= 3'd0;
    end else begin
      shot_ready <= ready_next;
      if (transfer) begin
        spacing <= 3'(II - 2);
      end else if (spacing != 3'd0) begin
        spacing <= spacing - 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Input register, cycle 1
  // --------------------------------------------------------------------------

  logic        in_valid;
  logic [1:0]  in_tag;
  logic [47:0] in_data;
  logic [3:0]  in_space;
  logic        in_access;
  logic        in_register;
  logic        in_group_c;
  logic        in_group_e;

  // Shots in cycles 1 to 6, hits only from cycle 3
  logic [6:1]      fetch_valid;
  logic [6:1][1:0] fetch_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid       <= 1'b0;
      fetch_valid[1] <= 1'b0;
    end else begin
      in_valid       <= transfer;
      fetch_valid[1] <= transfer & (shot_tag == TAG_SHOT);
    end
  end

  always_ff @(posedge clk) begin
    in_tag        <= shot_tag;
    in_data       <= shot_data;
    fetch_slot[1] <= shot_data[44:43];
  end

  assign in_space    = in_data[47:44];
  assign in_access   = in_valid & ((in_tag == TAG_WRITE) | (in_tag == TAG_READ));
  assign in_register = (in_space == SPACE_REG) & (in_data[41:40] == 2'd0);
  assign in_group_c  = in_register & (in_data[39:36] == 4'h0);
  assign in_group_e  = in_register & (in_data[39:36] == 4'h1);

  // Announce the accumulator that cycle 3 takes
  assign acc_notice[0] = in_access & (in_space == SPACE_ACC) & ~in_data[32];
  assign acc_notice[1] = in_access & (in_space == SPACE_ACC) & in_data[32];

  // Revision A refuses a patch start only for a shot of the same slot in the
  // input register. Revision B adds the slots of cycles 2 to 6.
  assign start_gnt = ~(fetch_valid[1] & (fetch_slot[1] == start_slot));

  // --------------------------------------------------------------------------
  // Decode, cycle 2
  // --------------------------------------------------------------------------

  logic        dec_write;
  logic        dec_read;
  logic        dec_rsvd;
  logic        dec_write_c;
  logic        dec_read_c;
  logic        dec_write_e;
  logic        dec_read_e;
  logic        dec_acc;
  logic        dec_hgt;
  logic [47:0] dec_data;
  logic [4:0]  dec_row;
  logic [1:0]  dec_slot;
  logic        row_resident;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_write      <= 1'b0;
      dec_read       <= 1'b0;
      dec_rsvd       <= 1'b0;
      dec_write_c    <= 1'b0;
      dec_read_c     <= 1'b0;
      dec_write_e    <= 1'b0;
      dec_read_e     <= 1'b0;
      dec_acc        <= 1'b0;
      dec_hgt        <= 1'b0;
      clear_decode   <= 1'b0;
      fetch_valid[2] <= 1'b0;
    end else begin
      dec_write      <= in_valid & (in_tag == TAG_WRITE);
      dec_read       <= in_valid & (in_tag == TAG_READ);
      dec_rsvd       <= in_valid & (in_tag == TAG_RSVD);
      dec_write_c    <= in_valid & (in_tag == TAG_WRITE) & in_group_c;
      dec_read_c     <= in_valid & (in_tag == TAG_READ) & in_group_c;
      dec_write_e    <= in_valid & (in_tag == TAG_WRITE) & in_group_e;
      dec_read_e     <= in_valid & (in_tag == TAG_READ) & in_group_e;
      dec_acc        <= in_access & (in_space == SPACE_ACC);
      dec_hgt        <= in_access & (in_space == SPACE_HEIGHT);
      clear_decode   <= in_valid & (in_tag == TAG_WRITE) & in_group_c &
                        (in_data[39:32] == REG_CLEAR);
      fetch_valid[2] <= fetch_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      dec_data <= in_data;
    end
    fetch_slot[2] <= fetch_slot[1];
  end

  // Group C registers
  assign c_wr    = dec_write_c;
  assign c_addr  = dec_data[39:32];
  assign c_wdata = dec_data[31:0];

  // Hit test
  assign dec_row      = dec_data[47:43];
  assign dec_slot     = dec_row[1:0];
  assign row_resident = slot_filled[dec_slot] & (slot_row[5 * dec_slot +: 5] == dec_row);

  assign hit            = fetch_valid[2] & row_resident;
  assign hit_row        = dec_row;
  assign ev_window_miss = fetch_valid[2] & ~row_resident;
  assign ev_rsvd_tag    = dec_rsvd;

  // --------------------------------------------------------------------------
  // Packet memory access, cycle 3
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_req      <= 1'b0;
      hgt_req      <= 1'b0;
      clear_memory <= 1'b0;
    end else begin
      acc_req      <= dec_acc;
      hgt_req      <= dec_hgt;
      clear_memory <= clear_decode;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_acc) begin
      acc_we    <= dec_write;
      acc_node  <= dec_data[41:32];
      acc_wdata <= dec_data[31:0];
    end
    if (dec_hgt) begin
      hgt_we    <= dec_write;
      hgt_node  <= dec_data[41:32];
      hgt_wdata <= dec_data[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Patch fetch, row k in cycle 6 - k
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      patch_re         <= 1'b0;
      fetch_valid[6:3] <= 4'd0;
    end else begin
      patch_re         <= hit | (|fetch_valid[5:3]);
      fetch_valid[6:3] <= {fetch_valid[5:3], hit};
    end
  end

  always_ff @(posedge clk) begin
    fetch_slot[6:3] <= fetch_slot[5:2];
    if (hit) begin
      patch_addr <= {dec_slot, dec_data[23:19], 2'd3};
    end else if (patch_re) begin
      patch_addr[1:0] <= patch_addr[1:0] - 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage tokens
  // --------------------------------------------------------------------------

  logic [LAST:CYCLE_MEMORY]        resp_valid;
  logic [LAST:CYCLE_MEMORY][1:0]   resp_tag;
  logic [LAST:CYCLE_MEMORY]        lane_valid;
  logic [LAST:7]                   compute_valid;
  logic [MEMORY_DATA:CYCLE_MEMORY] acc_read;
  logic [MEMORY_DATA:CYCLE_MEMORY] hgt_read;
  logic [CYCLE_GAIN:CYCLE_MEMORY]  e_write;
  logic [CYCLE_GAIN:CYCLE_MEMORY]  e_read;
  logic [1:0]                      tag_next;
  logic                            lane_decode;
  logic [LAST:CYCLE_DECODE]        live;

  always_comb begin
    if (hit) begin
      tag_next = RESP_CORR;
    end else if (fetch_valid[2]) begin
      tag_next = RESP_MISS;
    end else if (dec_read) begin
      tag_next = RESP_READ;
    end else if (dec_rsvd) begin
      tag_next = RESP_RSVD;
    end else begin
      tag_next = 2'd0;
    end
  end

  assign lane_decode = dec_read | dec_write_e;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_valid    <= '0;
      resp_tag      <= '0;
      lane_valid    <= '0;
      compute_valid <= '0;
      acc_read      <= '0;
      hgt_read      <= '0;
      e_write       <= '0;
      e_read        <= '0;
    end else begin
      resp_valid    <= {resp_valid[LAST-1:CYCLE_MEMORY], fetch_valid[2] | dec_read | dec_rsvd};
      resp_tag      <= {resp_tag[LAST-1:CYCLE_MEMORY], tag_next};
      lane_valid    <= {lane_valid[LAST-1:CYCLE_MEMORY], lane_decode};
      compute_valid <= {compute_valid[LAST-1:7], fetch_valid[6]};
      acc_read      <= {acc_read[MEMORY_DATA-1:CYCLE_MEMORY], dec_acc & dec_read};
      hgt_read      <= {hgt_read[MEMORY_DATA-1:CYCLE_MEMORY], dec_hgt & dec_read};
      e_write       <= {e_write[CYCLE_GAIN-1:CYCLE_MEMORY], dec_write_e};
      e_read        <= {e_read[CYCLE_GAIN-1:CYCLE_MEMORY], dec_read_e};
    end
  end

  // Schedule tokens, any shot in decode and hit shots after it
  assign live = {compute_valid, fetch_valid[6:2]};

  // --------------------------------------------------------------------------
  // Packet data lanes
  // --------------------------------------------------------------------------

  logic [63:0] lane [LANES];

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    localparam int LOAD = lane_cycle(II, j);
    logic [63:0] next;
    logic        load;

    if (j == 0) begin : g_decode
      assign load = lane_decode;
      assign next = dec_read_c                 ? c_rdata :
                    (dec_read_e | dec_write_e) ? {16'd0, dec_data} : 64'd0;
    end else if (LOAD == MEMORY_DATA) begin : g_memory
      assign load = lane_valid[LOAD];
      assign next = acc_read[MEMORY_DATA] ? {32'd0, acc_rdata} :
                    hgt_read[MEMORY_DATA] ? {{48{hgt_rdata[15]}}, hgt_rdata} : lane[j - 1];
    end else if (LOAD == CYCLE_GAIN) begin : g_gain
      assign load = lane_valid[LOAD];
      assign next = e_read[CYCLE_GAIN] ? {48'd0, e_rdata} : lane[j - 1];
    end else begin : g_copy
      assign load = lane_valid[LOAD];
      assign next = lane[j - 1];
    end

    always_ff @(posedge clk) begin
      if (load) begin
        lane[j] <= next;
      end
    end
  end

  // Group E registers
  assign e_wr    = e_write[CYCLE_GAIN];
  assign e_addr  = lane[LANE_GAIN][39:32];
  assign e_wdata = lane[LANE_GAIN][15:0];

  // --------------------------------------------------------------------------
  // Multiply-add array behind its clock gate
  // --------------------------------------------------------------------------

  logic        array_enable;
  logic        array_clk;
  logic [63:0] correction;

  assign array_enable = |live[PLAN.gate_last:PLAN.gate_first];

  hmc_clock_gate u_array_gate (
    .clk         (clk),
    .enable      (array_enable),
    .test_enable (test_mode),
    .gclk        (array_clk)
  );

  hmc_eval_array #(
    .NUM_MAC (NUM_MAC)
  ) u_array (
    .clk          (array_clk),
    .live         (live),
    .patch_rdata  (patch_rdata),
    .frac_u       (dec_data[18:3]),
    .frac_v       (dec_data[42:27]),
    .k_focus      (k_focus),
    .k_magx       (k_magx),
    .k_magy       (k_magy),
    .k_rot        (k_rot),
    .offset_focus (offset_focus),
    .correction   (correction)
  );

  // --------------------------------------------------------------------------
  // Output register, valid in cycle 28
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
      corr_tag   <= 2'd0;
      corr_data  <= 64'd0;
    end else begin
      corr_valid <= resp_valid[LAST];
      corr_tag   <= resp_tag[LAST];
      if (compute_valid[LAST]) begin
        corr_data <= correction;
      end else if (resp_valid[LAST] & (resp_tag[LAST] == RESP_READ)) begin
        corr_data <= lane[LANES - 1];
      end else begin
        corr_data <= 64'd0;
      end
    end
  end

endmodule
