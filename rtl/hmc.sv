// ============================================================================
// hmc.sv : height-map correction engine, top level
// ============================================================================

module hmc #(
  parameter int NUM_MAC = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sens_clk,
  input  logic        sens_rst_n,

  input  logic        sens_cap_valid,
  output logic        sens_cap_ready,
  input  logic [31:0] sens_cap_data,
  input  logic        sens_opt_valid,
  output logic        sens_opt_ready,
  input  logic [31:0] sens_opt_data,

  input  logic        shot_valid,
  output logic        shot_ready,
  input  logic [1:0]  shot_tag,
  input  logic [47:0] shot_data,

  output logic        corr_valid,
  output logic [1:0]  corr_tag,
  output logic [63:0] corr_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets and domain flags
  // --------------------------------------------------------------------------

  logic rst_core_n;
  logic rst_sens_n;
  logic rst_ready_n;
  logic sens_ready_arm_n;
  logic sens_flush;
  logic sens_block;
  logic clearing;

  hmc_reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  hmc_reset_sync u_rst_sens (
    .clk       (sens_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sens_n)
  );

  assign sens_ready_arm_n = rst_n & sens_rst_n;

  hmc_reset_sync u_rst_ready (
    .clk       (sens_clk),
    .rst_in_n  (sens_ready_arm_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ready_n)
  );

  // sens_rst_n seen from the core side, for the FIFO flush
  hmc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_flush_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (~sens_rst_n),
    .q     (sens_flush)
  );

  // "reset or clearing" seen from the sensor side
  hmc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_block_sync (
    .clk   (sens_clk),
    .rst_n (rst_sens_n),
    .d     (clearing),
    .q     (sens_block)
  );

  // --------------------------------------------------------------------------
  // Sensor FIFOs
  // --------------------------------------------------------------------------

  logic        cap_valid;
  logic        cap_pop;
  logic [31:0] cap_data;
  logic        opt_valid;
  logic        opt_pop;
  logic [31:0] opt_data;

  hmc_sensor_fifo u_fifo_cap (
    .sens_clk    (sens_clk),
    .sens_rst_n  (rst_sens_n),
    .ready_rst_n (rst_ready_n),
    .block       (sens_block),
    .in_valid    (sens_cap_valid),
    .in_ready    (sens_cap_ready),
    .in_data     (sens_cap_data),
    .clk         (clk),
    .rst_n       (rst_core_n),
    .flush       (sens_flush),
    .out_valid   (cap_valid),
    .out_pop     (cap_pop),
    .out_data    (cap_data)
  );

  hmc_sensor_fifo u_fifo_opt (
    .sens_clk    (sens_clk),
    .sens_rst_n  (rst_sens_n),
    .ready_rst_n (rst_ready_n),
    .block       (sens_block),
    .in_valid    (sens_opt_valid),
    .in_ready    (sens_opt_ready),
    .in_data     (sens_opt_data),
    .clk         (clk),
    .rst_n       (rst_core_n),
    .flush       (sens_flush),
    .out_valid   (opt_valid),
    .out_pop     (opt_pop),
    .out_data    (opt_data)
  );

  // --------------------------------------------------------------------------
  // Configuration and status
  // --------------------------------------------------------------------------

  logic        c_wr;
  logic [7:0]  c_addr;
  logic [31:0] c_wdata;
  logic [63:0] c_rdata;
  logic        e_wr;
  logic [7:0]  e_addr;
  logic [15:0] e_wdata;
  logic [15:0] e_rdata;

  logic [15:0] cap_gain;
  logic [15:0] cap_offset;
  logic [15:0] opt_gain;
  logic [15:0] opt_offset;
  logic [3:0]  k_data;
  logic [3:0]  k_bend;
  logic [1:0]  fit_mode;
  logic [7:0]  fit_sweeps;
  logic        fit_start;
  logic        fill_en;
  logic        rewrite_en;
  logic        sweep_start;
  logic [4:0]  sweep_row;
  logic        sweep_desc;
  logic        clear_start;
  logic [15:0] k_focus;
  logic [15:0] k_magx;
  logic [15:0] k_magy;
  logic [15:0] k_rot;
  logic [15:0] offset_focus;

  logic        ev_window_miss;
  logic        ev_rsvd_tag;
  logic        ev_rsvd_sample;
  logic        ev_count_sat;

  logic        fit_running;
  logic [15:0] sweep_count;
  logic        refreshing;
  logic [7:0]  refresh_passes;
  logic [4:0]  last_row;
  logic        last_valid;
  logic        descending;
  logic [4:0]  window_base;

  hmc_regs #(
    .NUM_MAC (NUM_MAC)
  ) u_regs (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .test_mode      (test_mode),
    .c_wr           (c_wr),
    .c_addr         (c_addr),
    .c_wdata        (c_wdata),
    .c_rdata        (c_rdata),
    .e_wr           (e_wr),
    .e_addr         (e_addr),
    .e_wdata        (e_wdata),
    .e_rdata        (e_rdata),
    .ev_window_miss (ev_window_miss),
    .ev_rsvd_tag    (ev_rsvd_tag),
    .ev_rsvd_sample (ev_rsvd_sample),
    .ev_count_sat   (ev_count_sat),
    .clearing       (clearing),
    .fit_running    (fit_running),
    .refreshing     (refreshing),
    .last_row       (last_row),
    .last_valid     (last_valid),
    .descending     (descending),
    .window_base    (window_base),
    .sweep_count    (sweep_count),
    .refresh_passes (refresh_passes),
    .cap_gain       (cap_gain),
    .cap_offset     (cap_offset),
    .opt_gain       (opt_gain),
    .opt_offset     (opt_offset),
    .k_data         (k_data),
    .k_bend         (k_bend),
    .fit_mode       (fit_mode),
    .fit_sweeps     (fit_sweeps),
    .fit_start      (fit_start),
    .fill_en        (fill_en),
    .rewrite_en     (rewrite_en),
    .sweep_start    (sweep_start),
    .sweep_row      (sweep_row),
    .sweep_desc     (sweep_desc),
    .clear_start    (clear_start),
    .k_focus        (k_focus),
    .k_magx         (k_magx),
    .k_magy         (k_magy),
    .k_rot          (k_rot),
    .offset_focus   (offset_focus)
  );

  // --------------------------------------------------------------------------
  // Clear sequencer
  // --------------------------------------------------------------------------

  logic       clear_hold;
  logic       clear_done;
  logic       ingest_idle;
  logic       fitter_idle;
  logic       refresher_idle;
  logic       clr_acc_we;
  logic [8:0] clr_acc_addr;
  logic       clr_hgt_we;
  logic [7:0] clr_hgt_addr;

  hmc_clear u_clear (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .start          (clear_start),
    .ingest_idle    (ingest_idle),
    .fitter_idle    (fitter_idle),
    .refresher_idle (refresher_idle),
    .clearing       (clearing),
    .hold           (clear_hold),
    .done           (clear_done),
    .acc_we         (clr_acc_we),
    .acc_addr       (clr_acc_addr),
    .hgt_we         (clr_hgt_we),
    .hgt_addr       (clr_hgt_addr)
  );

  // --------------------------------------------------------------------------
  // Ingest with the accumulator macros
  // --------------------------------------------------------------------------

  logic [1:0]  pkt_acc_notice;
  logic        pkt_acc_req;
  logic        pkt_acc_we;
  logic [9:0]  pkt_acc_node;
  logic [31:0] pkt_acc_wdata;
  logic [31:0] pkt_acc_rdata;

  logic        fit_acc_req;
  logic [9:0]  fit_acc_node;
  logic        fit_acc_gnt;
  logic [31:0] fit_acc_rdata;

  hmc_ingest u_ingest (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .test_mode   (test_mode),
    .cap_valid   (cap_valid),
    .cap_pop     (cap_pop),
    .cap_data    (cap_data),
    .opt_valid   (opt_valid),
    .opt_pop     (opt_pop),
    .opt_data    (opt_data),
    .cap_gain    (cap_gain),
    .cap_offset  (cap_offset),
    .opt_gain    (opt_gain),
    .opt_offset  (opt_offset),
    .hold        (clear_hold),
    .idle        (ingest_idle),
    .rsvd_sample (ev_rsvd_sample),
    .count_sat   (ev_count_sat),
    .pkt_notice  (pkt_acc_notice),
    .pkt_req     (pkt_acc_req),
    .pkt_we      (pkt_acc_we),
    .pkt_node    (pkt_acc_node),
    .pkt_wdata   (pkt_acc_wdata),
    .pkt_rdata   (pkt_acc_rdata),
    .clr_we      (clr_acc_we),
    .clr_addr    (clr_acc_addr),
    .fit_req     (fit_acc_req),
    .fit_node    (fit_acc_node),
    .fit_gnt     (fit_acc_gnt),
    .fit_rdata   (fit_acc_rdata)
  );

  // --------------------------------------------------------------------------
  // Fitter with the height banks
  // --------------------------------------------------------------------------

  logic        pkt_hgt_req;
  logic        pkt_hgt_we;
  logic [9:0]  pkt_hgt_node;
  logic [15:0] pkt_hgt_wdata;
  logic [15:0] pkt_hgt_rdata;

  logic [3:0]  ref_hgt_req;
  logic [31:0] ref_hgt_addr;
  logic [3:0]  ref_hgt_gnt;
  logic [63:0] ref_hgt_rdata;

  hmc_fitter u_fitter (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .test_mode   (test_mode),
    .k_data      (k_data),
    .k_bend      (k_bend),
    .fit_mode    (fit_mode),
    .fit_sweeps  (fit_sweeps),
    .fit_start   (fit_start),
    .hold        (clear_hold),
    .idle        (fitter_idle),
    .restart     (clear_done),
    .running     (fit_running),
    .sweep_count (sweep_count),
    .acc_req     (fit_acc_req),
    .acc_node    (fit_acc_node),
    .acc_gnt     (fit_acc_gnt),
    .acc_rdata   (fit_acc_rdata),
    .pkt_req     (pkt_hgt_req),
    .pkt_we      (pkt_hgt_we),
    .pkt_node    (pkt_hgt_node),
    .pkt_wdata   (pkt_hgt_wdata),
    .pkt_rdata   (pkt_hgt_rdata),
    .clr_we      (clr_hgt_we),
    .clr_addr    (clr_hgt_addr),
    .ref_req     (ref_hgt_req),
    .ref_addr    (ref_hgt_addr),
    .ref_gnt     (ref_hgt_gnt),
    .ref_rdata   (ref_hgt_rdata)
  );

  // --------------------------------------------------------------------------
  // Refresher and patch window
  // --------------------------------------------------------------------------

  logic        hit;
  logic [4:0]  hit_row;
  logic [19:0] slot_row;
  logic [3:0]  slot_filled;
  logic        next_ready;
  logic        start_req;
  logic [1:0]  start_slot;
  logic        start_gnt;

  logic        patch_a_we;
  logic [8:0]  patch_a_addr;
  logic [63:0] patch_a_wdata;
  logic        patch_b_re;
  logic [8:0]  patch_b_addr;
  logic [63:0] patch_b_rdata;

  hmc_refresher u_refresher (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .fill_en        (fill_en),
    .rewrite_en     (rewrite_en),
    .sweep_start    (sweep_start),
    .sweep_row      (sweep_row),
    .sweep_desc     (sweep_desc),
    .hit            (hit),
    .hit_row        (hit_row),
    .hold           (clear_hold),
    .idle           (refresher_idle),
    .restart        (clear_done),
    .hgt_req        (ref_hgt_req),
    .hgt_addr       (ref_hgt_addr),
    .hgt_gnt        (ref_hgt_gnt),
    .hgt_rdata      (ref_hgt_rdata),
    .start_req      (start_req),
    .start_slot     (start_slot),
    .start_gnt      (start_gnt),
    .patch_we       (patch_a_we),
    .patch_addr     (patch_a_addr),
    .patch_wdata    (patch_a_wdata),
    .slot_row       (slot_row),
    .slot_filled    (slot_filled),
    .next_ready     (next_ready),
    .last_row       (last_row),
    .last_valid     (last_valid),
    .descending     (descending),
    .window_base    (window_base),
    .refreshing     (refreshing),
    .refresh_passes (refresh_passes)
  );

  // --------------------------------------------------------------------------
  // Patch window macros
  // --------------------------------------------------------------------------

  hmc_patch_ram u_patch_lo (
    .clk       (clk),
    .test_mode (test_mode),
    .a_we      (patch_a_we),
    .a_addr    (patch_a_addr),
    .a_wdata   (patch_a_wdata[31:0]),
    .b_re      (patch_b_re),
    .b_addr    (patch_b_addr),
    .b_rdata   (patch_b_rdata[31:0])
  );

  hmc_patch_ram u_patch_hi (
    .clk       (clk),
    .test_mode (test_mode),
    .a_we      (patch_a_we),
    .a_addr    (patch_a_addr),
    .a_wdata   (patch_a_wdata[63:32]),
    .b_re      (patch_b_re),
    .b_addr    (patch_b_addr),
    .b_rdata   (patch_b_rdata[63:32])
  );

  // --------------------------------------------------------------------------
  // Evaluator
  // --------------------------------------------------------------------------

  hmc_evaluator #(
    .NUM_MAC (NUM_MAC)
  ) u_evaluator (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .test_mode      (test_mode),
    .shot_valid     (shot_valid),
    .shot_ready     (shot_ready),
    .shot_tag       (shot_tag),
    .shot_data      (shot_data),
    .corr_valid     (corr_valid),
    .corr_tag       (corr_tag),
    .corr_data      (corr_data),
    .block          (clearing),
    .slot_row       (slot_row),
    .slot_filled    (slot_filled),
    .next_ready     (next_ready),
    .hit            (hit),
    .hit_row        (hit_row),
    .ev_window_miss (ev_window_miss),
    .ev_rsvd_tag    (ev_rsvd_tag),
    .start_req      (start_req),
    .start_slot     (start_slot),
    .start_gnt      (start_gnt),
    .patch_re       (patch_b_re),
    .patch_addr     (patch_b_addr),
    .patch_rdata    (patch_b_rdata),
    .c_wr           (c_wr),
    .c_addr         (c_addr),
    .c_wdata        (c_wdata),
    .c_rdata        (c_rdata),
    .e_wr           (e_wr),
    .e_addr         (e_addr),
    .e_wdata        (e_wdata),
    .e_rdata        (e_rdata),
    .k_focus        (k_focus),
    .k_magx         (k_magx),
    .k_magy         (k_magy),
    .k_rot          (k_rot),
    .offset_focus   (offset_focus),
    .acc_notice     (pkt_acc_notice),
    .acc_req        (pkt_acc_req),
    .acc_we         (pkt_acc_we),
    .acc_node       (pkt_acc_node),
    .acc_wdata      (pkt_acc_wdata),
    .acc_rdata      (pkt_acc_rdata),
    .hgt_req        (pkt_hgt_req),
    .hgt_we         (pkt_hgt_we),
    .hgt_node       (pkt_hgt_node),
    .hgt_wdata      (pkt_hgt_wdata),
    .hgt_rdata      (pkt_hgt_rdata)
  );

  // Chains are stitched after placement
  assign scan_out = 8'h00;

endmodule
