// ============================================================================
// hmc_xcheck_tb.sv : four-state reset check from an unknown start
// ============================================================================

`timescale 1ns/1ps

module hmc_xcheck_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam real CLK_HIGH_NS    = 4.167;
  localparam real CLK_LOW_NS     = 4.166;
  localparam real SENS_HALF_NS   = 20.0;
  localparam real RST_NS         = 160.0;
  localparam real SENS_RST_NS    = 80.0;
  localparam int  SYNC_EDGES     = 2;
  localparam int  CHECK_CYCLES   = 1000;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  // Both resets are low from time 0, ahead of the first clock edge, because
  // the RTL's assertions fail on an unknown reset at any earlier edge.
  logic        clk        = 1'b0;
  logic        sens_clk   = 1'b0;
  logic        rst_n      = 1'b0;
  logic        sens_rst_n = 1'b0;
  logic        sens_cap_ready;
  logic        sens_opt_ready;
  logic        shot_ready;
  logic        corr_valid;
  logic [1:0]  corr_tag;
  logic [63:0] corr_data;
  logic [7:0]  scan_out;

  hmc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sens_clk       (sens_clk),
    .sens_rst_n     (sens_rst_n),
    .sens_cap_valid (1'b0),
    .sens_cap_ready (sens_cap_ready),
    .sens_cap_data  (32'd0),
    .sens_opt_valid (1'b0),
    .sens_opt_ready (sens_opt_ready),
    .sens_opt_data  (32'd0),
    .shot_valid     (1'b0),
    .shot_ready     (shot_ready),
    .shot_tag       (2'd0),
    .shot_data      (48'd0),
    .corr_valid     (corr_valid),
    .corr_tag       (corr_tag),
    .corr_data      (corr_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real sens_phase_ns;

  initial begin
    forever begin
      #(CLK_LOW_NS) clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
    end
  end

  // The first sens_clk edge is placed by the seed, 1 to 38 ns
  initial begin
    sens_phase_ns = 1.0 + real'($urandom_range(37000, 0)) / 1000.0;
    #(sens_phase_ns);
    forever begin
      sens_clk = 1'b1;
      #(SENS_HALF_NS) sens_clk = 1'b0;
      #(SENS_HALF_NS);
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  real start_ns;
  bit  checking = 1'b0;

  // Checking starts at the second rising edge of sens_clk after rst_n, the
  // later reset, is released. Every reset synchronizer has let go by then,
  // those on clk included.
  initial begin
    #(SENS_RST_NS) sens_rst_n = 1'b1;
    #(RST_NS - SENS_RST_NS) rst_n = 1'b1;
    repeat (SYNC_EDGES) @(posedge sens_clk);
    start_ns = $realtime;
    checking = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  typedef enum int {
    SHOT_READY_KNOWN,
    CORR_VALID_KNOWN,
    CORR_TAG_KNOWN,
    SENS_CAP_READY_KNOWN,
    SENS_OPT_READY_KNOWN,
    IDLE_DATA_ZERO,
    IDLE_TAG_ZERO,
    CHECKS
  } check_t;

  string check_name [CHECKS] = '{
    "shot_ready known",
    "corr_valid known",
    "corr_tag known",
    "sens_cap_ready known",
    "sens_opt_ready known",
    "corr_data 0 while corr_valid is 0",
    "corr_tag 0 while corr_valid is 0"
  };

  bit  on_sensor [CHECKS] = '{0, 0, 0, 1, 1, 0, 0};
  int  bad_cycles[CHECKS];
  int  first_bad [CHECKS];
  real first_ns  [CHECKS];

  int clk_cycles  = 0;
  int sens_cycles = 0;

  function automatic void note(check_t check, bit good, int cycle);
    if (!good) begin
      if (bad_cycles[check] == 0) begin
        first_bad[check] = cycle;
        first_ns[check]  = $realtime;
      end
      bad_cycles[check]++;
    end
  endfunction

  // Outputs are sampled mid-cycle in their own clock domain
  always @(negedge clk) begin
    if (checking) begin
      note(SHOT_READY_KNOWN, !$isunknown(shot_ready), clk_cycles);
      note(CORR_VALID_KNOWN, !$isunknown(corr_valid), clk_cycles);
      note(CORR_TAG_KNOWN, !$isunknown(corr_tag), clk_cycles);
      note(IDLE_DATA_ZERO, corr_valid === 1'b1 || corr_data === 64'd0, clk_cycles);
      note(IDLE_TAG_ZERO, corr_valid === 1'b1 || corr_tag === 2'd0, clk_cycles);
      clk_cycles++;
    end
  end

  always @(negedge sens_clk) begin
    if (checking) begin
      note(SENS_CAP_READY_KNOWN, !$isunknown(sens_cap_ready), sens_cycles);
      note(SENS_OPT_READY_KNOWN, !$isunknown(sens_opt_ready), sens_cycles);
      sens_cycles++;
    end
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  int passed = 0;
  int failed = 0;

  function automatic string padded(string text, int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  initial begin
    wait (checking);
    $display("sens_clk first edge at %.3f ns, checks from %.3f ns for %0d clk cycles",
             sens_phase_ns, start_ns, CHECK_CYCLES);
    wait (clk_cycles == CHECK_CYCLES);
    @(posedge clk);

    for (int check = 0; check < CHECKS; check++) begin
      string domain;
      int    total;
      domain = on_sensor[check] ? "sens_clk" : "clk";
      total  = on_sensor[check] ? sens_cycles : clk_cycles;
      if (bad_cycles[check] == 0) begin
        passed++;
        $display("PASS %s  %4d %s cycles", padded(check_name[check], 34), total, domain);
      end else begin
        failed++;
        $display("FAIL %s  %4d of %4d %s cycles, first at cycle %0d (%.3f ns)",
                 padded(check_name[check], 34), bad_cycles[check], total, domain,
                 first_bad[check], first_ns[check]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("four-state reset check failed");
    end
    $finish;
  end

endmodule
