// ============================================================================
// hmc_scan_tb.sv : scan shift test of the stitched netlist
// ============================================================================

`timescale 1ns/1ps

module hmc_scan_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int  CHAINS         = 8;
  localparam int  MAX_LENGTH     = 2048;
  localparam int  MARGIN         = 64;
  localparam int  SEED_SPACING   = 8192;
  localparam real HALF_PERIOD_NS = 20.0;
  localparam real SENS_DELAY_NS  = 30.0;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic        clk      = 1'b0;
  logic        sens_clk = 1'b0;
  logic [7:0]  scan_in  = 8'd0;
  logic [7:0]  scan_out;
  logic        shot_ready;
  logic        corr_valid;
  logic [1:0]  corr_tag;
  logic [63:0] corr_data;
  logic        sens_cap_ready;
  logic        sens_opt_ready;

  hmc dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .sens_clk       (sens_clk),
    .sens_rst_n     (1'b1),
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
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Shift clocks
  // --------------------------------------------------------------------------

  // Both clocks run at 40 ns, each rise of sens_clk a quarter period ahead
  // of one of clk, as the shift mode's constraints time them
  initial begin
    forever begin
      #(HALF_PERIOD_NS) clk = ~clk;
    end
  end

  initial begin
    #(SENS_DELAY_NS);
    forever begin
      #(HALF_PERIOD_NS) sens_clk = ~sens_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Chains and patterns
  // --------------------------------------------------------------------------

  int    length   [CHAINS];
  bit    on_sensor[CHAINS];
  bit    given    [CHAINS];
  logic  pattern  [CHAINS][MAX_LENGTH];
  logic  observed [CHAINS][2 * MAX_LENGTH + MARGIN];

  // Chain lengths and clocks come from the chains file as plusargs
  task automatic read_chains();
    string clock;
    for (int chain = 0; chain < CHAINS; chain++) begin
      given[chain]     = $value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]);
      on_sensor[chain] = 1'b0;
      if ($value$plusargs($sformatf("clock_%0d=%%s", chain), clock)) begin
        on_sensor[chain] = (clock == "sens_clk");
      end
      if (!given[chain] || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        given[chain] = 1'b0;
        length[chain] = 1;
      end
    end
  endtask

  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
  endfunction

  // Each chain starts 8,192 steps further along one maximal 16-bit LFSR
  // sequence. No chain's pattern is then a short shift of another's, so a
  // chain that carries another chain's bits fails even at the right length.
  task automatic make_pattern(int chain);
    logic [15:0] state;
    state = 16'hACE1;
    repeat (chain * SEED_SPACING) begin
      state = lfsr_step(state);
    end
    for (int index = 0; index < length[chain]; index++) begin
      pattern[chain][index] = state[0];
      state = lfsr_step(state);
    end
  endtask

  function automatic logic pattern_bit(int chain, int index);
    return index < length[chain] ? pattern[chain][index] : 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // scan_in changes on the falling edge of the chain's own clock, and
  // observed[n] is scan_out after n rising edges.
  task automatic shift_chain(int chain);
    int steps;
    steps = 2 * length[chain] - 1 + MARGIN;
    scan_in[chain] = pattern_bit(chain, 0);
    observed[chain][0] = scan_out[chain];
    for (int shifts = 1; shifts <= steps; shifts++) begin
      if (on_sensor[chain]) begin
        @(negedge sens_clk);
      end else begin
        @(negedge clk);
      end
      observed[chain][shifts] = scan_out[chain];
      scan_in[chain] = pattern_bit(chain, shifts);
    end
  endtask

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  function automatic int errors_at(int chain, int delay);
    int errors;
    errors = 0;
    for (int index = 0; index < length[chain]; index++) begin
      if (observed[chain][delay + index] !== pattern[chain][index]) begin
        errors++;
      end
    end
    return errors;
  endfunction

  // The smallest number of shifts after which the whole pattern appears
  function automatic int seen_after(int chain);
    for (int delay = 1; delay <= length[chain] + MARGIN; delay++) begin
      if (errors_at(chain, delay) == 0) begin
        return delay;
      end
    end
    return 0;
  endfunction

  int passed = 0;
  int failed = 0;

  function automatic string padded(string text, int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  task automatic report_chain(int chain);
    string clock;
    int    delay;
    int    errors;
    clock = padded(on_sensor[chain] ? "sens_clk" : "clk", 8);
    if (!given[chain]) begin
      failed++;
      $display("FAIL chain %0d  no valid length given (+length_%0d)", chain, chain);
      return;
    end
    delay  = seen_after(chain);
    errors = errors_at(chain, length[chain]);
    if (delay == length[chain]) begin
      passed++;
      $display("PASS chain %0d  %s  %4d flip-flops  pattern of %0d bits after %0d shifts",
               chain, clock, length[chain], length[chain], delay);
    end else if (delay != 0) begin
      failed++;
      $display("FAIL chain %0d  %s  %4d flip-flops  pattern after %0d shifts, %0d of %0d bits wrong after %0d shifts",
               chain, clock, length[chain], delay, errors, length[chain], length[chain]);
    end else begin
      failed++;
      $display("FAIL chain %0d  %s  %4d flip-flops  pattern not seen within %0d shifts, %0d of %0d bits wrong after %0d shifts",
               chain, clock, length[chain], length[chain] + MARGIN, errors, length[chain], length[chain]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    read_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        shift_chain(index);
      join_none
    end
    wait fork;

    for (int chain = 0; chain < CHAINS; chain++) begin
      report_chain(chain);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("scan shift test failed");
    end
    $finish;
  end

endmodule
