// ============================================================================
// hmc_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module hmc_tb;

  import hmc_pkg::*;
  import hmc_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int  LATENCY_CYCLES = 28;
  localparam int  LATE_LIMIT     = 8;
  localparam int  CLEAR_CYCLES   = 512;
  localparam int  FILL_CYCLES    = 128;
  localparam real SENS_PERIOD_NS = 40.0;
  localparam real WATCHDOG_NS    = 4.0e6;
  localparam real PPM_LIMIT      = 100.0;
  localparam int  MAX_PACKETS    = 16384;
  localparam int  MAX_SAMPLES    = 16384;
  localparam int  MAX_ERRORS     = 40;
  localparam int  QUIET_POLLS    = 2000;
  localparam int  RESPONSE_WAIT  = 400;
  localparam int  READY_WAIT     = 40000;
  localparam int  SEGMENT_MIN    = 64;

  // Race run
  localparam int  RACE_COUNT        = 100;
  localparam int  RACE_FIRST_OFFSET = 2;
  localparam int  RACE_OFFSETS      = 16;

  // Backpressure run
  localparam int  BACKPRESSURE_SAMPLES     = 60000;
  localparam int  BACKPRESSURE_CYCLES      = 600000;
  localparam int  BACKPRESSURE_FULL_EDGES  = 3;
  localparam int  BACKPRESSURE_TAIL        = 16000;
  localparam real BACKPRESSURE_WATCHDOG_NS = 8.0e6;
  localparam int  FULL_STRETCH_LIMIT       = 4;

  // A sample is assumed popped by the ingest within this time of its
  // transfer while the accumulator ports are free. Samples transferred
  // closer than this to a sensor reset or a clear may go either way.
  localparam real POP_MARGIN_NS  = 160.0;

  // shot_ready rises at this rising clk edge after the release of rst_n,
  // once the clear has run and row 0 is filled
  localparam int  RESET_READY    = 663;

  localparam logic [63:0] STREAM_END = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [63:0] ALL_BITS   = 64'hFFFF_FFFF_FFFF_FFFF;

  localparam logic [15:0] ADDR_ACC    = 16'h1000;
  localparam logic [15:0] ADDR_HEIGHT = 16'h2000;

  // Status word fields whose value depends on refresh timing
  localparam logic [63:0] STATUS_REFRESH_FIELDS = 64'h00FF_0000_0000_0040;
  localparam logic [63:0] STATUS_NUM_MAC_FIELD  = 64'h0F00_0000_0000_0000;
  localparam logic [63:0] STATUS_RESET_VALUE    = 64'h1000_0000_0000_0000;

  // Events that cut a sample stream
  localparam int CUT_SENSOR_RESET = 0;
  localparam int CUT_CLEAR        = 1;
  localparam int CUT_HELD_FLUSH   = 2;
  localparam int CUT_LOADED_RESET = 3;

  // Ledger rules for marked samples
  localparam int MUST_TAKE  = 0;
  localparam int MUST_DROP  = 1;
  localparam int MAYBE_HEAD = 2;
  localparam int MAYBE_TAIL = 3;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  string       test_name      = "workload";
  int          seed           = 1;
  real         period_ns      = 8.333;
  real         clk_low_ns     = 4.166;
  real         clk_high_ns    = 4.167;
  real         clk_ppm        = 0.0;
  real         sens_period_ns = SENS_PERIOD_NS;
  real         sens_ppm       = 0.0;
  real         sens_start_ns  = 1.0;
  real         watchdog_ns    = WATCHDOG_NS;
  logic [31:0] random_state   = 32'h1234_5678;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic        clk            = 1'b0;
  logic        rst_n          = 1'b1;
  logic        sens_clk       = 1'b0;
  logic        sens_rst_n     = 1'b1;
  logic        sens_cap_valid = 1'b0;
  logic        sens_cap_ready;
  logic [31:0] sens_cap_data  = 32'd0;
  logic        sens_opt_valid = 1'b0;
  logic        sens_opt_ready;
  logic [31:0] sens_opt_data  = 32'd0;
  logic        shot_valid     = 1'b0;
  logic        shot_ready;
  logic [1:0]  shot_tag       = 2'd0;
  logic [47:0] shot_data      = 48'd0;
  logic        corr_valid;
  logic [1:0]  corr_tag;
  logic [63:0] corr_data;
  logic        scan_en        = 1'b0;
  logic        test_mode      = 1'b0;
  logic [7:0]  scan_in        = 8'd0;
  logic [7:0]  scan_out;

  hmc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sens_clk       (sens_clk),
    .sens_rst_n     (sens_rst_n),
    .sens_cap_valid (sens_cap_valid),
    .sens_cap_ready (sens_cap_ready),
    .sens_cap_data  (sens_cap_data),
    .sens_opt_valid (sens_opt_valid),
    .sens_opt_ready (sens_opt_ready),
    .sens_opt_data  (sens_opt_data),
    .shot_valid     (shot_valid),
    .shot_ready     (shot_ready),
    .shot_tag       (shot_tag),
    .shot_data      (shot_data),
    .corr_valid     (corr_valid),
    .corr_tag       (corr_tag),
    .corr_data      (corr_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  typedef struct {
    int          id;
    longint      xfer_cycle;
    int          exp_valid;
    logic [1:0]  exp_tag;
    logic [63:0] exp_data;
    logic [63:0] exp_mask;
    bit          keep;
  } response_t;

  typedef struct {
    int          sensor;
    int          index;
    logic [31:0] sample;
    real         time_ns;
    longint      cycle;
  } sample_record_t;

  hmc_tb_model    model;

  int             error_count        = 0;
  bit             checks_armed       = 1'b0;

  // Packet side
  response_t      staged;
  response_t      outstanding [$];
  int             next_packet_id     = 0;
  longint         cycle              = 0;
  longint         xfer_count         = 0;
  longint         last_xfer_cycle    = -1000;
  real            last_xfer_ns       = 0.0;
  real            last_clk_rise_ns   = 0.0;
  int             ii                 = 4;
  int             mac_units          = 0;
  bit             traffic_stop       = 1'b0;
  bit             traffic_running    = 1'b0;
  bit             rst_n_last         = 1'b0;
  longint         ready_low_from     = 0;
  longint         ready_low_until    = 0;
  bit             awaiting_ready     = 1'b0;
  longint         release_cycle      = 0;
  longint         first_ready_cycle  = 0;
  longint         clear_decode_cycle = -1;
  real            clear_decode_ns    = 0.0;
  logic [63:0]    response_data [int];
  logic [1:0]     response_tag  [int];
  bit             response_done [int];
  bit             response_lost [int];
  int             responses_checked  = 0;
  int             latency_min        = 1 << 30;
  int             latency_max        = 0;

  // Sensor side
  logic [63:0]    stream [2][$];
  int             stream_position [2];
  bit             stream_running  [2];
  int             offered_index   [2];
  int             sample_xfer_count [2];
  bit             stream_abort        = 1'b0;
  bit             stream_stop         = 1'b0;
  longint         sens_edge_count     = 0;
  longint         sens_release_edge   = -10;
  real            sens_low_until_ns   = 0.0;
  bit             clear_sens_active   = 1'b0;
  longint         clear_sens_base     = 0;
  real            clear_sens_end_ns   = 0.0;
  sample_record_t transfers [$];
  real            cut_time_ns [$];
  int             cut_kind [$];
  logic [31:0]    acc_readback [1024];
  logic [23:0]    bits_sent [1024];
  real            last_sens_rise_ns   = 0.0;
  bit             held_valid [2];
  logic [31:0]    held_data  [2];
  int             full_edges [2];
  int             full_stretch [2];
  int             full_stretch_max [2];
  longint         first_full_cycle [2];

  // Calibration registers as written
  logic [15:0]    cal_gain   [2];
  logic [15:0]    cal_offset [2];

  // Window state as the bench tracks it
  int             window_first;
  bit             window_desc;
  int             window_base;
  int             window_last_row;
  bit             window_last_valid;
  bit             window_row_hit [32];
  int             window_passes;

  // Shot rate over the sustained stretches of a vector set
  bit             segment_open       = 1'b0;
  longint         segment_first      = 0;
  longint         segment_last       = 0;
  int             segment_count      = 0;
  longint         sustained_cycles   = 0;
  longint         sustained_gaps     = 0;

  // Vector files, in tests/cases unless +cases names another folder
  string          cases_folder       = "tests/cases";
  logic [207:0]   packet_file [MAX_PACKETS];
  logic [63:0]    sample_file [MAX_SAMPLES];

  // --------------------------------------------------------------------------
  // Utilities
  // --------------------------------------------------------------------------

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS) begin
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic logic [47:0] junk_body();
    return {16'(random_word()), random_word()};
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sens_cycles(int count);
    repeat (count) @(negedge sens_clk);
  endtask

  function automatic real phase_of(real time_ns, real origin_ns, real period);
    real offset;
    offset = time_ns - origin_ns;
    return offset - period * $floor(offset / period);
  endfunction

  // Asynchronous events are kept at least 20 ps away from every clock edge
  function automatic bit near_edge(real time_ns);
    real clk_phase;
    real sens_phase;
    clk_phase  = phase_of(time_ns, 0.0, period_ns);
    sens_phase = phase_of(time_ns, sens_start_ns, sens_period_ns / 2.0);
    if (clk_phase < 0.02 || clk_phase > period_ns - 0.02) begin
      return 1'b1;
    end
    if (clk_phase > clk_low_ns - 0.02 && clk_phase < clk_low_ns + 0.02) begin
      return 1'b1;
    end
    if (sens_phase < 0.02 || sens_phase > sens_period_ns / 2.0 - 0.02) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic step_off_edges();
    while (near_edge($realtime)) begin
      #0.05;
    end
  endtask

  task automatic hold_until(real end_ns);
    if ($realtime < end_ns) begin
      #(end_ns - $realtime);
    end
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Each edge is placed against absolute time. A period that the 1 ps
  // resolution cannot hold, as with a ppm offset, is then kept on average
  // with at most 1 ps of jitter.
  task automatic start_clocks();
    period_ns      = period_ns * (1.0 + clk_ppm * 1.0e-6);
    sens_period_ns = SENS_PERIOD_NS * (1.0 + sens_ppm * 1.0e-6);
    clk_high_ns    = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    clk_low_ns     = period_ns - clk_high_ns;
    sens_start_ns  = 1.0 + real'((seed * 7717) % 37000) / 1000.0;
    fork
      begin
        real edge_ns;
        edge_ns = 0.0;
        forever begin
          #(edge_ns + clk_low_ns - $realtime) clk = 1'b1;
          edge_ns = edge_ns + period_ns;
          #(edge_ns - $realtime) clk = 1'b0;
        end
      end
      begin
        real edge_ns;
        edge_ns = sens_start_ns;
        forever begin
          #(edge_ns - $realtime) sens_clk = 1'b1;
          #(edge_ns + sens_period_ns / 2.0 - $realtime) sens_clk = 1'b0;
          edge_ns = edge_ns + sens_period_ns;
        end
      end
    join_none
  endtask

  task automatic watchdog();
    #(watchdog_ns);
    $display("ERROR watchdog expired at %0.3f ns in test %s", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Core-side monitor
  // --------------------------------------------------------------------------

  always @(posedge clk) begin : core_monitor
    response_t   entry;
    longint      latency;
    logic [15:0] address;
    bit          as_expected;

    cycle            = cycle + 1;
    last_clk_rise_ns = $realtime;

    // Reset release opens the clear window
    if (rst_n && !rst_n_last) begin
      release_cycle   = cycle;
      ready_low_from  = cycle;
      ready_low_until = cycle + CLEAR_CYCLES;
      awaiting_ready  = 1'b1;
    end
    rst_n_last = rst_n;

    if (cycle == clear_decode_cycle) begin
      clear_decode_ns   = $realtime;
      clear_sens_base   = sens_edge_count;
      clear_sens_end_ns = $realtime + real'(CLEAR_CYCLES) * period_ns;
      clear_sens_active = 1'b1;
    end

    // Port rules
    if (checks_armed) begin
      if (!rst_n && shot_ready) begin
        fail("shot_ready high while rst_n is low");
      end
      if (!rst_n && corr_valid) begin
        fail("corr_valid high while rst_n is low");
      end
      if (shot_ready && cycle >= ready_low_from && cycle <= ready_low_until) begin
        fail($sformatf("shot_ready high %0d cycles into a clear window",
                       cycle - ready_low_from));
      end
      if (shot_ready && cycle - last_xfer_cycle < longint'(ii)) begin
        fail($sformatf("shot_ready high %0d cycles after a transfer (II %0d)",
                       cycle - last_xfer_cycle, ii));
      end
      if (!corr_valid && (corr_tag != 2'd0 || corr_data != 64'd0)) begin
        fail($sformatf("corr_tag %0d corr_data %h while corr_valid is low",
                       corr_tag, corr_data));
      end
    end

    if (rst_n && shot_ready && awaiting_ready) begin
      first_ready_cycle = cycle;
      awaiting_ready    = 1'b0;
      if (checks_armed && cycle - release_cycle != longint'(RESET_READY)) begin
        fail($sformatf("shot_ready rose %0d cycles after the release of rst_n, expected %0d",
                       cycle - release_cycle, RESET_READY));
      end
    end

    // Transfer
    if (rst_n && shot_valid && shot_ready) begin
      last_xfer_cycle = cycle;
      last_xfer_ns    = $realtime;
      xfer_count      = xfer_count + 1;
      if (staged.exp_valid != 0) begin
        entry            = staged;
        entry.xfer_cycle = cycle;
        outstanding.push_back(entry);
      end
      address = shot_data[47:32];
      if (shot_tag == TAG_WRITE && address[15:12] == 4'h0 && address[9:0] == 10'(REG_CLEAR)) begin
        clear_decode_cycle = cycle + 2;
        ready_low_from     = cycle + 3;
        ready_low_until    = cycle + 2 + CLEAR_CYCLES;
      end
      // Row F of a new sweep needs 32 whole patch writes on port A
      if (shot_tag == TAG_WRITE && address[15:12] == 4'h0
          && address[9:0] == 10'(REG_SWEEP_START)) begin
        ready_low_from  = cycle + 3;
        ready_low_until = cycle + 2 + FILL_CYCLES;
      end
    end

    // Responses, in order and at the fixed latency
    if (checks_armed && rst_n && corr_valid) begin
      if (outstanding.size() == 0) begin
        fail($sformatf("response tag %0d data %h with no packet outstanding",
                       corr_tag, corr_data));
      end else begin
        entry   = outstanding.pop_front();
        latency = cycle - entry.xfer_cycle;
        responses_checked++;
        if (int'(latency) < latency_min) begin
          latency_min = int'(latency);
        end
        if (int'(latency) > latency_max) begin
          latency_max = int'(latency);
        end
        if (latency != LATENCY_CYCLES) begin
          fail($sformatf("packet %0d answered after %0d cycles", entry.id, latency));
        end
        if (entry.exp_valid == 1) begin
          as_expected = (corr_tag == entry.exp_tag)
                 && (((corr_data ^ entry.exp_data) & entry.exp_mask) == 64'd0);
        end else begin
          as_expected = (corr_tag == RESP_CORR
                     && ((corr_data ^ entry.exp_data) & entry.exp_mask) == 64'd0)
                 || (corr_tag == RESP_MISS && corr_data == 64'd0);
        end
        if (!as_expected) begin
          fail($sformatf("packet %0d: tag %0d data %h, expected tag %0d data %h mask %h",
                         entry.id, corr_tag, corr_data, entry.exp_tag, entry.exp_data,
                         entry.exp_mask));
        end
        if (entry.keep) begin
          response_data[entry.id] = corr_data;
          response_tag[entry.id]  = corr_tag;
          response_done[entry.id] = 1'b1;
        end
      end
    end

    while (outstanding.size() > 0
           && cycle - outstanding[0].xfer_cycle > LATENCY_CYCLES + LATE_LIMIT) begin
      entry = outstanding.pop_front();
      fail($sformatf("packet %0d got no response", entry.id));
      if (entry.keep) begin
        response_data[entry.id] = 64'd0;
        response_tag[entry.id]  = 2'd0;
        response_done[entry.id] = 1'b1;
        response_lost[entry.id] = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sensor-side monitor
  // --------------------------------------------------------------------------

  function automatic void check_sensor_ready(logic ready, string name);
    if (!ready) begin
      return;
    end
    if (!rst_n || !sens_rst_n) begin
      fail($sformatf("%s high while a reset is asserted", name));
    end else if ($realtime <= sens_low_until_ns) begin
      fail($sformatf("%s high during the clear after reset", name));
    end else if (sens_edge_count <= sens_release_edge + 2) begin
      fail($sformatf("%s high %0d sens_clk edges after sens_rst_n release", name,
                     sens_edge_count - sens_release_edge - 1));
    end else if (clear_sens_active && sens_edge_count >= clear_sens_base + 5
                 && $realtime <= clear_sens_end_ns) begin
      fail($sformatf("%s high during a clear", name));
    end
  endfunction

  function automatic void record_sample(int sensor, logic [31:0] sample);
    sample_record_t record;
    record.sensor  = sensor;
    record.index   = offered_index[sensor];
    record.sample  = sample;
    record.time_ns = $realtime;
    record.cycle   = cycle;
    transfers.push_back(record);
    sample_xfer_count[sensor]++;
    bits_sent[int'(sample[31:22])] |= 24'(sample[15:0]);
  endfunction

  // Sensor side open for transfers
  function automatic bit sensor_side_open();
    if (!rst_n || !sens_rst_n || $realtime <= sens_low_until_ns + 4.0 * sens_period_ns) begin
      return 1'b0;
    end
    if (sens_edge_count <= sens_release_edge + 3) begin
      return 1'b0;
    end
    if (clear_sens_active && $realtime <= clear_sens_end_ns + 3.0 * sens_period_ns) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Sample held until taken
  function automatic void check_held(int sensor, logic valid, logic ready, logic [31:0] data,
                                     string name);
    if (checks_armed && !stream_abort && rst_n && sens_rst_n && held_valid[sensor]
        && (!valid || data !== held_data[sensor])) begin
      fail($sformatf("%s sample %h withdrawn while ready was low", name, held_data[sensor]));
    end
    held_valid[sensor] = valid && !ready;
    held_data[sensor]  = data;
  endfunction

  // Full edges
  function automatic void count_full(int sensor, logic valid, logic ready);
    if (valid && !ready && sensor_side_open()) begin
      if (full_edges[sensor] == 0) begin
        first_full_cycle[sensor] = cycle;
      end
      full_edges[sensor]++;
      full_stretch[sensor]++;
      if (full_stretch[sensor] > full_stretch_max[sensor]) begin
        full_stretch_max[sensor] = full_stretch[sensor];
      end
    end else begin
      full_stretch[sensor] = 0;
    end
  endfunction

  function automatic void clear_full_counts();
    for (int sensor = 0; sensor < 2; sensor++) begin
      full_edges[sensor]       = 0;
      full_stretch[sensor]     = 0;
      full_stretch_max[sensor] = 0;
      first_full_cycle[sensor] = -1;
    end
  endfunction

  always @(posedge sens_clk) begin : sensor_monitor
    sens_edge_count   = sens_edge_count + 1;
    last_sens_rise_ns = $realtime;
    if (checks_armed) begin
      check_sensor_ready(sens_cap_ready, "sens_cap_ready");
      check_sensor_ready(sens_opt_ready, "sens_opt_ready");
    end
    check_held(0, sens_cap_valid, sens_cap_ready, sens_cap_data, "sens_cap");
    check_held(1, sens_opt_valid, sens_opt_ready, sens_opt_data, "sens_opt");
    count_full(0, sens_cap_valid, sens_cap_ready);
    count_full(1, sens_opt_valid, sens_opt_ready);
    if (sens_cap_valid && sens_cap_ready) begin
      record_sample(0, sens_cap_data);
    end
    if (sens_opt_valid && sens_opt_ready) begin
      record_sample(1, sens_opt_data);
    end
  end

  // Ready changes at sens_clk edges
  function automatic void check_ready_change(logic ready, string name);
    if (!checks_armed || $realtime == last_sens_rise_ns) begin
      return;
    end
    if (!ready && (!rst_n || !sens_rst_n)) begin
      return;
    end
    fail($sformatf("%s changed to %0d away from a rising sens_clk edge", name, ready));
  endfunction

  always @(sens_cap_ready) begin
    check_ready_change(sens_cap_ready, "sens_cap_ready");
  end

  always @(sens_opt_ready) begin
    check_ready_change(sens_opt_ready, "sens_opt_ready");
  end

  // --------------------------------------------------------------------------
  // Packet driver
  // --------------------------------------------------------------------------

  // Called away from the rising edge. The monitor takes the transfer and its
  // expectation from the staged values at the edge.
  task automatic send_packet(input logic [1:0] tag, input logic [47:0] body,
                             input int exp_valid, input logic [1:0] exp_tag,
                             input logic [63:0] exp_data, input logic [63:0] exp_mask,
                             input bit keep, output int id, output bit accepted);
    longint count_before;
    int     waited;
    id                 = next_packet_id;
    next_packet_id     = next_packet_id + 1;
    staged.id          = id;
    staged.exp_valid   = exp_valid;
    staged.exp_tag     = exp_tag;
    staged.exp_data    = exp_data;
    staged.exp_mask    = exp_mask;
    staged.keep        = keep;
    staged.xfer_cycle  = 0;
    count_before       = xfer_count;
    accepted           = 1'b0;
    shot_tag           = tag;
    shot_data          = body;
    shot_valid         = 1'b1;
    waited             = 0;
    while (!accepted && !traffic_stop && waited < READY_WAIT) begin
      @(negedge clk);
      waited++;
      if (xfer_count != count_before) begin
        accepted = 1'b1;
      end
    end
    if (!accepted && !traffic_stop) begin
      fail($sformatf("packet %0d (tag %0d, %h) not accepted in %0d cycles", id, tag, body,
                     READY_WAIT));
    end
    shot_valid       = 1'b0;
    shot_tag         = 2'(random_word());
    shot_data        = junk_body();
    staged.exp_valid = 0;
  endtask

  task automatic wait_response(input int id, output logic [1:0] tag,
                               output logic [63:0] data, output bit ok);
    int waited;
    waited = 0;
    ok     = 1'b0;
    tag    = 2'd0;
    data   = 64'd0;
    while (!response_done.exists(id)) begin
      @(negedge clk);
      waited++;
      if (waited > RESPONSE_WAIT || !rst_n) begin
        fail($sformatf("no response to packet %0d", id));
        return;
      end
    end
    ok   = !response_lost.exists(id);
    tag  = response_tag[id];
    data = response_data[id];
    response_done.delete(id);
    response_data.delete(id);
    response_tag.delete(id);
    response_lost.delete(id);
  endtask

  task automatic wait_responses_idle();
    int waited;
    waited = 0;
    while (outstanding.size() > 0 && waited < 4 * RESPONSE_WAIT) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data,
                            output bit accepted);
    int id;
    send_packet(TAG_WRITE, {address, data}, 0, 2'd0, 64'd0, 64'd0, 1'b0, id, accepted);
  endtask

  task automatic read_check(input logic [15:0] address, input logic [63:0] exp_data,
                            input logic [63:0] exp_mask);
    int id;
    bit accepted;
    send_packet(TAG_READ, {address, random_word()}, 1, RESP_READ, exp_data, exp_mask,
                1'b0, id, accepted);
  endtask

  task automatic read_keep(input logic [15:0] address, output int id);
    bit accepted;
    send_packet(TAG_READ, {address, random_word()}, 1, RESP_READ, 64'd0, 64'd0,
                1'b1, id, accepted);
  endtask

  task automatic read_word(input logic [15:0] address, output logic [63:0] data);
    int         id;
    logic [1:0] tag;
    bit         ok;
    read_keep(address, id);
    wait_response(id, tag, data, ok);
  endtask

  task automatic read_status(output logic [63:0] status);
    read_word({8'h00, REG_STATUS}, status);
  endtask

  // --------------------------------------------------------------------------
  // Register and memory access with the model kept in step
  // --------------------------------------------------------------------------

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    bit accepted;
    write_word({8'h00, address}, data, accepted);
    if (!accepted) begin
      return;
    end
    case (address)
      REG_CAL_CAP: begin
        cal_gain[0]   = data[15:0];
        cal_offset[0] = data[31:16];
      end
      REG_CAL_OPT: begin
        cal_gain[1]   = data[15:0];
        cal_offset[1] = data[31:16];
      end
      REG_K_FOCUS:      model.k_focus      = data[15:0];
      REG_K_MAGX:       model.k_magx       = data[15:0];
      REG_K_MAGY:       model.k_magy       = data[15:0];
      REG_K_ROT:        model.k_rot        = data[15:0];
      REG_OFFSET_FOCUS: model.offset_focus = data[15:0];
      default: ;
    endcase
  endtask

  task automatic write_height(input int node, input int value);
    bit accepted;
    logic [15:0] word;
    word = value[15:0];
    write_word(ADDR_HEIGHT | 16'(node), {16'(random_word()), word}, accepted);
    if (accepted) begin
      model.height[node] = int'($signed(word));
    end
  endtask

  task automatic write_acc(input int node, input logic [31:0] word);
    bit accepted;
    write_word(ADDR_ACC | 16'(node), word, accepted);
    if (accepted) begin
      model.set_acc_word(node, word);
    end
  endtask

  task automatic expect_height(input int node);
    logic [63:0] expected;
    expected = 64'($signed(model.height[node][15:0]));
    read_check(ADDR_HEIGHT | 16'(node), expected, ALL_BITS);
  endtask

  task automatic expect_acc(input int node);
    read_check(ADDR_ACC | 16'(node), {32'd0, model.acc_word(node)}, ALL_BITS);
  endtask

  task automatic write_random_heights(input int first_row, input int rows, input int limit);
    for (int node = first_row * GRID; node < (first_row + rows) * GRID; node++) begin
      write_height(node, random_range(-limit, limit));
    end
  endtask

  task automatic write_random_gains();
    write_register(REG_K_FOCUS,      32'(random_range(-12000, 12000)));
    write_register(REG_K_MAGX,       32'(random_range(-12000, 12000)));
    write_register(REG_K_MAGY,       32'(random_range(-12000, 12000)));
    write_register(REG_K_ROT,        32'(random_range(-12000, 12000)));
    write_register(REG_OFFSET_FOCUS, 32'(random_range(-2000, 2000)));
  endtask

  // --------------------------------------------------------------------------
  // Quiet and status checks
  // --------------------------------------------------------------------------

  task automatic wait_quiet();
    logic [63:0] status;
    wait_responses_idle();
    for (int poll = 0; poll < QUIET_POLLS; poll++) begin
      read_status(status);
      if (!status[STATUS_CLEARING] && !status[STATUS_FIT_RUNNING]) begin
        return;
      end
      wait_cycles(64);
    end
    fail("the block did not become quiet");
  endtask

  // Window fields once the refresher has finished every fill
  task automatic expect_window_settled();
    logic [63:0] status;
    logic [63:0] expected;
    int          polls;
    polls = 0;
    wait_responses_idle();
    forever begin
      read_status(status);
      if (int'(status[55:48]) == (window_passes & 255) && !status[STATUS_REFRESHING]) begin
        break;
      end
      polls++;
      if (polls > 60) begin
        fail($sformatf("REFRESH_PASSES %0d, expected %0d", status[55:48],
                       window_passes & 255));
        break;
      end
      wait_cycles(64);
    end
    expected = 64'd0;
    expected[20:16] = window_last_row[4:0];
    expected[21]    = window_last_valid;
    expected[22]    = window_desc;
    expected[28:24] = window_base[4:0];
    if ((status & 64'h0000_0000_1F7F_0000) != expected) begin
      fail($sformatf("window fields %h, expected %h", status & 64'h0000_0000_1F7F_0000,
                     expected));
    end
    if (int'(status[55:48]) != (window_passes & 255)) begin
      fail($sformatf("REFRESH_PASSES %0d after settling, expected %0d", status[55:48],
                     window_passes & 255));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sweeps of shots that keep the window rules
  // --------------------------------------------------------------------------

  function automatic void window_reset();
    window_first      = 0;
    window_desc       = 1'b0;
    window_base       = 0;
    window_last_row   = 0;
    window_last_valid = 1'b0;
    window_passes     = 4;
    for (int row = 0; row < GRID; row++) begin
      window_row_hit[row] = 1'b0;
    end
  endfunction

  function automatic bit row_resident(int row);
    if (window_desc) begin
      return row <= window_base && row >= window_base - 3;
    end
    return row >= window_base && row <= window_base + 3;
  endfunction

  function automatic void note_hit(int row);
    int moved;
    window_last_row     = row;
    window_last_valid   = 1'b1;
    window_row_hit[row] = 1'b1;
    if (window_desc) begin
      moved = (row + 1 > 3) ? row + 1 : 3;
      if (moved < window_base) begin
        window_passes = window_passes + (window_base - moved);
        window_base   = moved;
      end
    end else begin
      moved = (row - 1 < 28) ? row - 1 : 28;
      if (moved > window_base) begin
        window_passes = window_passes + (moved - window_base);
        window_base   = moved;
      end
    end
  endfunction

  task automatic start_sweep(input int first, input bit descending);
    bit accepted;
    logic [31:0] value;
    value = {23'd0, descending, 3'd0, first[4:0]};
    write_word({8'h00, REG_SWEEP_START}, value, accepted);
    if (!accepted) begin
      return;
    end
    window_first      = first;
    window_desc       = descending;
    window_last_valid = 1'b0;
    window_passes     = window_passes + 4;
    if (descending) begin
      window_base = (first > 3) ? first : 3;
    end else begin
      window_base = (first < 28) ? first : 28;
    end
    for (int row = 0; row < GRID; row++) begin
      window_row_hit[row] = 1'b0;
    end
  endtask

  // Next row of a legal sweep: the row waited for, last_row, or back one row
  function automatic int pick_sweep_row(int last_allowed);
    int step;
    int choice;
    int ahead;
    int behind;
    if (!window_last_valid) begin
      return window_first;
    end
    step   = window_desc ? -1 : 1;
    ahead  = window_last_row + step;
    behind = window_last_row - step;
    choice = random_range(0, 99);
    if (choice < 35 && ahead >= 0 && ahead <= last_allowed && ahead < GRID) begin
      return ahead;
    end
    if (choice >= 85 && behind >= 0 && behind < GRID && window_row_hit[behind]
        && row_resident(behind)) begin
      return behind;
    end
    return window_last_row;
  endfunction

  task automatic send_hit_shot(input int row, output bit accepted);
    logic [47:0] body;
    int          id;
    body = shot_body(row, random_range(0, 31), 16'(random_word()), 16'(random_word()),
                     3'(random_word()), 3'(random_word()));
    send_packet(TAG_SHOT, body, 1, RESP_CORR, model.correction(body), ALL_BITS, 1'b0,
                id, accepted);
    if (accepted) begin
      note_hit(row);
    end
  endtask

  task automatic send_miss_shot(input int row);
    logic [47:0] body;
    int          id;
    bit          accepted;
    body = shot_body(row, random_range(0, 31), 16'(random_word()), 16'(random_word()),
                     3'd0, 3'd0);
    send_packet(TAG_SHOT, body, 1, RESP_MISS, 64'd0, ALL_BITS, 1'b0, id, accepted);
  endtask

  // Shots within rows 0 to last_row, restarting at row 0 at the end
  task automatic sweep_shot(input int last_row);
    bit accepted;
    if (window_last_valid && window_last_row == last_row && random_range(0, 7) == 0) begin
      start_sweep(0, 1'b0);
      return;
    end
    send_hit_shot(pick_sweep_row(last_row), accepted);
  endtask

  // --------------------------------------------------------------------------
  // Sample streams
  // --------------------------------------------------------------------------

  task automatic drive_stream(input int sensor);
    logic [63:0] entry;
    int          taken_before;
    int          gap;
    while (stream_position[sensor] < stream[sensor].size() && !stream_abort && !stream_stop) begin
      entry = stream[sensor][stream_position[sensor]];
      if (entry == STREAM_END) begin
        break;
      end
      gap = int'(entry[63:32]);
      if (gap > 0) begin
        set_sensor(sensor, 1'b0, random_word());
        for (int wait_index = 0; wait_index < gap && !stream_abort; wait_index++) begin
          @(negedge sens_clk);
        end
      end
      offered_index[sensor] = stream_position[sensor];
      taken_before          = sample_xfer_count[sensor];
      set_sensor(sensor, 1'b1, entry[31:0]);
      while (sample_xfer_count[sensor] == taken_before && !stream_abort) begin
        @(negedge sens_clk);
      end
      if (sample_xfer_count[sensor] != taken_before) begin
        stream_position[sensor]++;
      end
    end
    set_sensor(sensor, 1'b0, random_word());
    stream_running[sensor] = 1'b0;
  endtask

  function automatic void set_sensor(int sensor, logic valid, logic [31:0] data);
    if (sensor == 0) begin
      sens_cap_valid = valid;
      sens_cap_data  = data;
    end else begin
      sens_opt_valid = valid;
      sens_opt_data  = data;
    end
  endfunction

  task automatic start_streams();
    stream_abort = 1'b0;
    stream_stop  = 1'b0;
    if (stream[0].size() > 0) begin
      stream_running[0] = 1'b1;
      fork
        drive_stream(0);
      join_none
    end
    if (stream[1].size() > 0) begin
      stream_running[1] = 1'b1;
      fork
        drive_stream(1);
      join_none
    end
  endtask

  task automatic wait_streams_done();
    while (stream_running[0] || stream_running[1]) begin
      @(negedge clk);
    end
  endtask

  task automatic abort_streams();
    stream_abort = 1'b1;
    while (stream_running[0] || stream_running[1]) begin
      #1.0;
    end
  endtask

  function automatic void clear_stream(int sensor);
    stream[sensor].delete();
    stream_position[sensor] = 0;
  endfunction

  // Sample i of a node carries 1 << i, so the node sum shows which arrived
  function automatic logic [31:0] marked_sample(int node, int bit_index);
    logic [15:0] raw;
    raw = 16'd1 << bit_index;
    return {node[9:0], 6'd0, raw};
  endfunction

  function automatic void build_marked_stream(int sensor, int nodes[$], int samples,
                                              int gap_every, int gap_length);
    int node;
    int bit_index;
    int gap;
    clear_stream(sensor);
    for (int index = 0; index < samples; index++) begin
      node      = nodes[index % nodes.size()];
      bit_index = index / nodes.size();
      gap       = 0;
      if (gap_every > 0 && index % gap_every == gap_every - 1) begin
        gap = gap_length;
      end
      stream[sensor].push_back({32'(gap), marked_sample(node, bit_index)});
    end
  endfunction

  function automatic void reset_ledger();
    transfers.delete();
    cut_time_ns.delete();
    cut_kind.delete();
  endfunction

  // Read every node that the ledger names, then check it against the rules
  task automatic check_ledger(input string what);
    int          node;
    int          bit_index;
    int          rule;
    bit          taken;
    bit          seen_taken [int];
    bit          seen_dropped [int];
    int          order_key;
    logic [23:0] possible [int];
    logic [31:0] word;
    int          id_of [int];
    logic [63:0] data;
    logic [1:0]  tag;
    bit          ok;
    int          must_take;
    int          maybe;
    int          taken_count;

    foreach (transfers[index]) begin
      node = int'(transfers[index].sample[31:22]);
      if (!possible.exists(node)) begin
        possible[node] = 24'd0;
      end
      possible[node] = possible[node] | 24'(transfers[index].sample[15:0]);
    end

    wait_responses_idle();
    foreach (possible[key]) begin
      read_keep(ADDR_ACC | 16'(key), id_of[key]);
    end
    foreach (possible[key]) begin
      wait_response(id_of[key], tag, data, ok);
      acc_readback[key] = data[31:0];
      word = data[31:0];
      if ((word[23:0] & ~possible[key]) != 24'd0) begin
        fail($sformatf("%s: node %0d sum %h has bits of no transferred sample", what, key,
                       word[23:0]));
      end
      if (int'(word[31:24]) != popcount32({8'd0, word[23:0]})) begin
        fail($sformatf("%s: node %0d count %0d for sum %h", what, key, word[31:24],
                       word[23:0]));
      end
    end

    must_take   = 0;
    maybe       = 0;
    taken_count = 0;
    foreach (transfers[index]) begin
      node      = int'(transfers[index].sample[31:22]);
      bit_index = 0;
      for (int position = 0; position < 16; position++) begin
        if (transfers[index].sample[position]) begin
          bit_index = position;
        end
      end
      taken = acc_readback[node][bit_index];
      order_key = 0;
      taken_count += int'(taken);
      rule  = MUST_TAKE;
      // A flush while the ingest is held drops everything still queued
      foreach (cut_time_ns[cut]) begin
        if (cut_kind[cut] == CUT_HELD_FLUSH && transfers[index].time_ns < cut_time_ns[cut]) begin
          rule = MUST_DROP;
        end
        if (cut_kind[cut] == CUT_CLEAR
            && transfers[index].time_ns < cut_time_ns[cut] - POP_MARGIN_NS) begin
          rule = MUST_DROP;
        end
      end
      // Under packet load any queued sample may be flushed, still in order
      if (rule == MUST_TAKE) begin
        foreach (cut_time_ns[cut]) begin
          if (cut_kind[cut] == CUT_LOADED_RESET && transfers[index].time_ns < cut_time_ns[cut]) begin
            rule      = MAYBE_HEAD;
            order_key = 2 * cut + transfers[index].sensor;
          end
        end
      end
      if (rule == MUST_TAKE) begin
        foreach (cut_time_ns[cut]) begin
          if (transfers[index].time_ns < cut_time_ns[cut]
              && transfers[index].time_ns >= cut_time_ns[cut] - POP_MARGIN_NS) begin
            rule      = (cut_kind[cut] == CUT_CLEAR) ? MAYBE_TAIL : MAYBE_HEAD;
            order_key = 2 * cut + transfers[index].sensor;
          end
        end
      end
      case (rule)
        MUST_TAKE: begin
          must_take++;
          if (!taken) begin
            fail($sformatf("%s: sample %0d of sensor %0d (%h, %0.1f ns) was not taken",
                           what, transfers[index].index, transfers[index].sensor,
                           transfers[index].sample, transfers[index].time_ns));
          end
        end
        MUST_DROP: begin
          if (taken) begin
            fail($sformatf("%s: sample %0d of sensor %0d (%h) survived the clear",
                           what, transfers[index].index, transfers[index].sensor,
                           transfers[index].sample));
          end
        end
        MAYBE_HEAD: begin
          maybe++;
          // Samples still queued at the flush go in order, so the dropped ones come last
          if (taken && seen_dropped.exists(order_key)) begin
            fail($sformatf("%s: sample %0d of sensor %0d taken after an earlier one was flushed",
                           what, transfers[index].index, transfers[index].sensor));
          end
          if (!taken) begin
            seen_dropped[order_key] = 1'b1;
          end
        end
        default: begin
          maybe++;
          if (!taken && seen_taken.exists(order_key)) begin
            fail($sformatf("%s: sample %0d of sensor %0d erased after an earlier one was kept",
                           what, transfers[index].index, transfers[index].sensor));
          end
          if (taken) begin
            seen_taken[order_key] = 1'b1;
          end
        end
      endcase
    end
    $display("CHECK %s: %0d samples transferred, %0d required, %0d either way, %0d taken",
             what, transfers.size(), must_take, maybe, taken_count);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic cancel_outstanding();
    foreach (outstanding[index]) begin
      if (outstanding[index].keep) begin
        response_data[outstanding[index].id] = 64'd0;
        response_tag[outstanding[index].id]  = 2'd0;
        response_done[outstanding[index].id] = 1'b1;
        response_lost[outstanding[index].id] = 1'b1;
      end
    end
    outstanding.delete();
  endtask

  task automatic assert_core_reset();
    rst_n = 1'b0;
    cancel_outstanding();
    last_xfer_cycle   = -1000;
    clear_sens_active = 1'b0;
    clear_decode_cycle = -1;
    model.reset();
    cal_gain[0]   = 16'h4000;
    cal_gain[1]   = 16'h4000;
    cal_offset[0] = 16'h0000;
    cal_offset[1] = 16'h0000;
    window_reset();
    #0.005;
    if (checks_armed && (shot_ready || corr_valid || sens_cap_ready || sens_opt_ready)) begin
      fail("a ready or corr_valid did not fall at once with rst_n");
    end
  endtask

  task automatic release_core_reset();
    step_off_edges();
    rst_n             = 1'b1;
    sens_low_until_ns = $realtime + real'(CLEAR_CYCLES) * period_ns;
  endtask

  task automatic assert_sensor_reset();
    sens_rst_n = 1'b0;
    cut_time_ns.push_back($realtime);
    cut_kind.push_back(CUT_SENSOR_RESET);
    #0.005;
    if (sens_cap_ready || sens_opt_ready) begin
      fail("a sensor ready did not fall at once with sens_rst_n");
    end
  endtask

  task automatic release_sensor_reset();
    step_off_edges();
    sens_rst_n        = 1'b1;
    sens_release_edge = sens_edge_count;
  endtask

  // Wait for the readies after a reset, within a generous bound
  task automatic wait_readies(input int limit);
    int waited;
    waited = 0;
    while (!(shot_ready && sens_cap_ready && sens_opt_ready) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("readies not back %0d cycles after reset (shot %0d cap %0d opt %0d)",
                     limit, shot_ready, sens_cap_ready, sens_opt_ready));
    end
  endtask

  // Power-on reset of every run, then the reset value of the status word
  // Flip-flops behind a gated clock are reset only by an edge of the
  // synchronized reset in a two-state simulator. rst_n therefore falls before
  // the first clk edge, which covers a start with the synchronizers at 1, and
  // again two edges after a short release, which covers a start at 0. No
  // logic runs out of reset before it has been reset.
  task automatic startup();
    logic [63:0] status;
    #0.5;
    rst_n      = 1'b0;
    sens_rst_n = 1'b0;
    #0.5;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #0.5;
    rst_n = 1'b0;
    model.reset();
    window_reset();
    cal_gain[0]   = 16'h4000;
    cal_gain[1]   = 16'h4000;
    cal_offset[0] = 16'h0000;
    cal_offset[1] = 16'h0000;
    #(200.0 + real'(random_range(0, 40000)) / 1000.0);
    checks_armed = 1'b1;
    release_sensor_reset();
    #(real'(random_range(1000, 40000)) / 1000.0);
    release_core_reset();

    read_status(status);
    mac_units = int'(status[59:56]);
    if (mac_units < 6 || mac_units > 8) begin
      fail($sformatf("NUM_MAC %0d outside 6 to 8", mac_units));
      mac_units = 8;
    end
    ii = (32 + mac_units - 1) / mac_units;
    if ((status & ~STATUS_REFRESH_FIELDS & ~STATUS_NUM_MAC_FIELD) != STATUS_RESET_VALUE) begin
      fail($sformatf("status after reset %h", status));
    end
  endtask

  // Reset between the tests of a run
  task automatic restart();
    logic [63:0] status;
    wait_responses_idle();
    wait_cycles(64);
    step_off_edges();
    sens_rst_n = 1'b0;
    assert_core_reset();
    reset_ledger();
    clear_stream(0);
    clear_stream(1);
    for (int node = 0; node < NODES; node++) begin
      bits_sent[node] = 24'd0;
    end
    #(200.0 + real'(random_range(0, 40000)) / 1000.0);
    release_sensor_reset();
    #(real'(random_range(1000, 40000)) / 1000.0);
    release_core_reset();
    read_status(status);
    if ((status & ~STATUS_REFRESH_FIELDS) != (STATUS_RESET_VALUE | (64'(mac_units) << 56))) begin
      fail($sformatf("status after the reset between tests %h", status));
    end
  endtask

  // --------------------------------------------------------------------------
  // Vector sets
  // --------------------------------------------------------------------------

  // A missing sample file leaves the end marker in place, so no samples
  function automatic void load_stream(int sensor, string path);
    clear_stream(sensor);
    for (int index = 0; index < MAX_SAMPLES; index++) begin
      sample_file[index] = STREAM_END;
    end
    $readmemh(path, sample_file);
    for (int index = 0; index < MAX_SAMPLES; index++) begin
      if (sample_file[index] == STREAM_END) begin
        break;
      end
      stream[sensor].push_back(sample_file[index]);
    end
  endfunction

  function automatic void close_segment();
    if (segment_open && segment_count >= SEGMENT_MIN) begin
      sustained_cycles += segment_last - segment_first;
      sustained_gaps   += longint'(segment_count - 1);
    end
    segment_open  = 1'b0;
    segment_count = 0;
  endfunction

  task automatic run_vector_set(input string name);
    string        path;
    logic [207:0] word;
    logic [7:0]   kind;
    int           id;
    bit           accepted;
    int           exp_valid;
    int           position;
    int           packets;
    longint       target;

    // Lines that the file does not fill hold kind FE, so a missing file fails
    path = {cases_folder, "/", name, ".pkt.hex"};
    for (int index = 0; index < MAX_PACKETS; index++) begin
      packet_file[index] = {8'hFE, 200'd0};
    end
    $readmemh(path, packet_file);
    if (packet_file[0][207:200] == 8'hFE) begin
      fail($sformatf("vector file %s is missing or empty", path));
      return;
    end
    load_stream(0, {cases_folder, "/", name, ".cap.hex"});
    load_stream(1, {cases_folder, "/", name, ".opt.hex"});
    reset_ledger();

    position = 0;
    packets  = 0;
    @(negedge clk);
    forever begin
      if (position >= MAX_PACKETS) begin
        fail($sformatf("%s has no end of stream", path));
        break;
      end
      word = packet_file[position];
      kind = word[207:200];
      position++;
      if (kind != 8'h00 || word[193:192] != TAG_SHOT) begin
        close_segment();
      end
      if (kind == 8'hFF) begin
        break;
      end
      case (kind)
        8'h00: begin
          exp_valid = int'(word[143:136]);
          if (exp_valid > 2) begin
            fail($sformatf("%s line %0d: exp_valid %0d", path, position, exp_valid));
          end
          send_packet(word[193:192], word[191:144], exp_valid, word[129:128],
                      word[127:64], word[63:0], 1'b0, id, accepted);
          packets++;
          if (word[193:192] == TAG_SHOT) begin
            if (!segment_open) begin
              segment_open  = 1'b1;
              segment_first = last_xfer_cycle;
              segment_count = 0;
            end
            segment_last = last_xfer_cycle;
            segment_count++;
          end
        end
        8'h01: begin
          target = last_xfer_cycle + longint'(word[175:144]) - 1;
          while (cycle < target) begin
            @(negedge clk);
          end
        end
        8'h02: begin
          wait_quiet();
        end
        8'h03: begin
          start_streams();
          wait_streams_done();
          wait_cycles(64);
        end
        8'h04: begin
          start_streams();
        end
        default: begin
          fail($sformatf("%s line %0d: unknown kind %h", path, position, kind));
        end
      endcase
    end
    close_segment();
    wait_streams_done();
    wait_responses_idle();
    $display("CHECK vector set %s from %s: %0d packets, %0d samples", name, cases_folder, packets,
             transfers.size());
  endtask

  // --------------------------------------------------------------------------
  // Test: workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    real shot_cycles;
    run_vector_set("workload");
    if (sustained_gaps == 0) begin
      fail("no sustained stretch of shots in the workload");
      shot_cycles = 0.0;
    end else begin
      shot_cycles = real'(sustained_cycles) / real'(sustained_gaps);
    end
    if (responses_checked == 0) begin
      fail("no responses in the workload");
    end
    $display("FIGURE shot_cycles %0.3f", shot_cycles);
    $display("FIGURE mac_units %0d", mac_units);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_min != LATENCY_CYCLES || latency_max != LATENCY_CYCLES) begin
      fail($sformatf("latency from %0d to %0d cycles", latency_min, latency_max));
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: rst_n in mid-traffic
  // --------------------------------------------------------------------------

  // Shots, reads and writes of a legal sweep over rows 0 to 5, with heights
  // of rows 0 to 7 and accumulator words of rows 0 to 15 known to the model
  task automatic mixed_traffic(input int packets);
    int choice;
    int node;
    traffic_running = 1'b1;
    for (int count = 0; count < packets && !traffic_stop; count++) begin
      choice = random_range(0, 99);
      if (choice < 65) begin
        sweep_shot(5);
      end else if (choice < 75) begin
        expect_height(random_range(0, 8 * GRID - 1));
      end else if (choice < 83) begin
        expect_acc(random_range(0, 16 * GRID - 1));
      end else if (choice < 88) begin
        read_check({8'h00, REG_STATUS}, STATUS_RESET_VALUE | (64'(mac_units) << 56),
                   64'hFF00_0000_0000_0030);
      end else if (choice < 93) begin
        write_register(8'(REG_K_FOCUS + 8'(random_range(0, 4))),
                       32'(random_range(-9000, 9000)));
      end else begin
        node = random_range(0, 16 * GRID - 1);
        write_acc(node, {8'(random_range(0, 254)), 24'(random_word())});
      end
    end
    traffic_running = 1'b0;
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    while (traffic_running) begin
      #0.5;
    end
    traffic_stop = 1'b0;
  endtask

  function automatic void build_row_streams(int first_row, int samples);
    int nodes_cap[$];
    int nodes_opt[$];
    for (int node = first_row * GRID; node < (first_row + 4) * GRID; node++) begin
      if (node % 2 == 0) begin
        nodes_cap.push_back(node);
      end else begin
        nodes_opt.push_back(node);
      end
    end
    build_marked_stream(0, nodes_cap, samples, 0, 0);
    build_marked_stream(1, nodes_opt, samples, 0, 0);
  endfunction

  task automatic prepare_sweep_traffic();
    write_random_heights(0, 8, 20000);
    write_random_gains();
    start_sweep(0, 1'b0);
  endtask

  // After a core reset: first access at the first ready, then zero memories
  task automatic check_after_core_reset(input bit full_read);
    int          id;
    bit          accepted;
    logic [63:0] status;
    logic [1:0]  tag;
    bit          ok;
    longint      xfer;

    send_packet(TAG_READ, {8'h00, REG_STATUS, random_word()}, 1, RESP_READ,
                STATUS_RESET_VALUE | (64'(mac_units) << 56), ~STATUS_REFRESH_FIELDS, 1'b1,
                id, accepted);
    xfer = last_xfer_cycle;
    if (xfer != first_ready_cycle) begin
      fail($sformatf("first access after reset taken in cycle %0d, shot_ready rose in %0d",
                     xfer, first_ready_cycle));
    end
    wait_response(id, tag, status, ok);
    wait_readies(4000);

    if (full_read) begin
      for (int node = 0; node < NODES; node++) begin
        read_check(ADDR_ACC | 16'(node), 64'd0, ALL_BITS);
        read_check(ADDR_HEIGHT | 16'(node), 64'd0, ALL_BITS);
      end
    end else begin
      for (int count = 0; count < 48; count++) begin
        read_check(ADDR_HEIGHT | 16'(random_range(0, 8 * GRID - 1)), 64'd0, ALL_BITS);
        read_check(ADDR_ACC | 16'(random_range(0, NODES - 1)), 64'd0, ALL_BITS);
      end
    end
  endtask

  task automatic core_reset_in_traffic(input real length_ns, input bit full_read);
    real clk_offset;
    real start_ns;
    int  id;
    bit  accepted;

    prepare_sweep_traffic();
    build_row_streams(16 + random_range(0, 12), 400);
    start_streams();
    fork
      mixed_traffic(100000);
    join_none
    wait_cycles(random_range(150, 700));

    // Reset at a chosen phase of clk, with sens_clk drifting against it
    @(negedge clk);
    clk_offset = real'(random_range(50, int'(period_ns * 1000.0) - 50)) / 1000.0;
    #(clk_offset);
    step_off_edges();
    start_ns = $realtime;
    assert_core_reset();
    stream_abort = 1'b1;
    stop_traffic();
    abort_streams();
    hold_until(start_ns + length_ns);
    release_core_reset();
    $display("CHECK rst_n asserted %0.3f ns for %0.3f ns", start_ns, $realtime - start_ns);
    @(negedge clk);
    check_after_core_reset(full_read);
  endtask

  task automatic fill_every_word();
    for (int node = 0; node < NODES; node++) begin
      write_height(node, random_range(1, 30000));
      write_acc(node, {8'(random_range(1, 254)), 24'(random_range(1, 900000))});
    end
  endtask

  task automatic test_reset_core();
    real lengths [6];
    lengths = '{160.0, 160.0, 161.3, 240.0, 400.0, 1000.0};
    fill_every_word();
    for (int round = 0; round < 6; round++) begin
      core_reset_in_traffic(lengths[round], round == 0);
    end
    clean_stream_after_resets();
  endtask

  // Samples and shots after the resets, every sample required
  task automatic clean_stream_after_resets();
    wait_quiet();
    reset_ledger();
    build_row_streams(8, 160);
    prepare_sweep_traffic();
    start_streams();
    for (int count = 0; count < 150; count++) begin
      sweep_shot(5);
    end
    wait_streams_done();
    wait_cycles(64);
    check_ledger("samples after the resets");
  endtask

  // --------------------------------------------------------------------------
  // Test: sens_rst_n alone
  // --------------------------------------------------------------------------

  task automatic shot_stream_until_samples_done();
    traffic_running = 1'b1;
    while ((stream_running[0] || stream_running[1]) && !traffic_stop) begin
      sweep_shot(5);
    end
    traffic_running = 1'b0;
  endtask

  // Sensor reset in one phase of a sample transfer. Phase 0 is a gap with
  // valid low, 1 is mid-cycle with valid and ready high, 2 is just before the
  // transfer edge and 3 just after it.
  task automatic sensor_reset_in_phase(input int phase, input real length_ns);
    real start_ns;
    int  guard;
    guard = 0;
    case (phase)
      0: begin
        while ((sens_cap_valid || !sens_cap_ready) && guard < 200) begin
          @(negedge sens_clk);
          guard++;
        end
        #(real'(random_range(100, 19000)) / 1000.0);
      end
      1: begin
        do begin
          @(negedge sens_clk);
          guard++;
        end while (!(sens_cap_valid && sens_cap_ready) && guard < 200);
        #(real'(random_range(100, 19500)) / 1000.0);
      end
      2: begin
        do begin
          @(negedge sens_clk);
          guard++;
        end while (!(sens_cap_valid && sens_cap_ready && sens_opt_valid && sens_opt_ready)
                   && guard < 200);
        #(sens_period_ns / 2.0 - 0.05);
      end
      default: begin
        do begin
          @(negedge sens_clk);
          guard++;
        end while (!(sens_cap_valid && sens_cap_ready) && guard < 200);
        #(sens_period_ns / 2.0 + 0.05);
      end
    endcase
    if (guard >= 200) begin
      fail($sformatf("sample stream never reached reset phase %0d", phase));
    end
    if (phase != 2 && phase != 3) begin
      step_off_edges();
    end
    start_ns = $realtime;
    assert_sensor_reset();
    hold_until(start_ns + length_ns);
    release_sensor_reset();
    $display("CHECK sens_rst_n phase %0d at %0.3f ns for %0.3f ns", phase, start_ns,
             $realtime - start_ns);
  endtask

  // Sensor reset at an offset from an edge at which both sensors transfer.
  // A negative offset falls before that edge, a positive one after it.
  task automatic sensor_reset_at_offset(input real offset_ns, input real length_ns);
    real start_ns;
    int  guard;
    guard = 0;
    do begin
      @(negedge sens_clk);
      guard++;
    end while (!(sens_cap_valid && sens_cap_ready && sens_opt_valid && sens_opt_ready)
               && guard < 200);
    if (guard >= 200) begin
      fail($sformatf("no transfer edge for a sensor reset at %0.3f ns", offset_ns));
    end
    #(sens_period_ns / 2.0 + offset_ns);
    if (!(sens_cap_valid && sens_cap_ready && sens_opt_valid && sens_opt_ready)) begin
      fail($sformatf("valid or ready low at a sensor reset %0.3f ns from a transfer edge",
                     offset_ns));
    end
    start_ns = $realtime;
    assert_sensor_reset();
    hold_until(start_ns + length_ns);
    release_sensor_reset();
    $display("CHECK sens_rst_n %0.3f ns from a transfer edge at %0.3f ns for %0.3f ns", offset_ns,
             start_ns, $realtime - start_ns);
  endtask

  // Offsets near the edge, then across the period
  task automatic sensor_resets_near_edges();
    int  nodes_cap[$];
    int  nodes_opt[$];
    real offsets[$];

    reset_ledger();
    for (int node = 512; node < 1024; node++) begin
      if (node % 8 == 5) begin
        nodes_cap.push_back(node);
      end else if (node % 8 == 6) begin
        nodes_opt.push_back(node);
      end
    end
    build_marked_stream(0, nodes_cap, 900, 31, 2);
    build_marked_stream(1, nodes_opt, 900, 37, 1);
    offsets = '{-0.1, -0.05, -0.02, -0.01, -0.005, -0.002, -0.001,
                0.001, 0.002, 0.005, 0.01, 0.02, 0.05, 0.1};
    for (int slice = 0; slice < 8; slice++) begin
      offsets.push_back(-20.0 + 5.0 * real'(slice) + real'(random_range(200, 4800)) / 1000.0);
    end
    start_streams();
    fork
      shot_stream_until_samples_done();
    join_none
    foreach (offsets[index]) begin
      wait_sens_cycles(random_range(6, 14));
      sensor_reset_at_offset(offsets[index], 80.0 + real'(random_range(0, 60000)) / 1000.0);
    end
    wait_streams_done();
    while (traffic_running) begin
      @(negedge clk);
    end
    wait_cycles(64);
    check_ledger("sensor resets near transfer edges");
  endtask

  // Whole samples, each once, in their nodes
  task automatic check_grid_samples();
    int          ids [NODES];
    logic [63:0] data;
    logic [1:0]  tag;
    bit          ok;
    int          touched;
    wait_responses_idle();
    for (int node = 0; node < NODES; node++) begin
      read_keep(ADDR_ACC | 16'(node), ids[node]);
    end
    touched = 0;
    for (int node = 0; node < NODES; node++) begin
      wait_response(ids[node], tag, data, ok);
      touched += int'(bits_sent[node] != 24'd0);
      if ((data[23:0] & ~bits_sent[node]) != 24'd0
          || int'(data[31:24]) != popcount32({8'd0, data[23:0]}) || data[63:32] != 32'd0) begin
        fail($sformatf("node %0d word %h, samples sent to it %h", node, data, bits_sent[node]));
      end
    end
    $display("CHECK every accumulator word: %0d nodes with samples, the rest zero", touched);
  endtask

  // Both sensors into the even-column macro while reads take its port, so
  // the FIFOs queue samples when sens_rst_n falls
  task automatic loaded_sensor_reset(input int round);
    int  nodes_cap[$];
    int  nodes_opt[$];
    int  readable[$];
    real start_ns;
    bit  reset_done;
    reset_ledger();
    for (int column = 0; column < GRID; column += 2) begin
      nodes_cap.push_back((8 + round) * GRID + column);
      nodes_opt.push_back((12 + round) * GRID + column);
      readable.push_back(column);
    end
    build_marked_stream(0, nodes_cap, 160, 0, 0);
    build_marked_stream(1, nodes_opt, 160, 0, 0);
    start_streams();
    fork
      begin
        wait_cycles(random_range(300, 500));
        step_off_edges();
        start_ns = $realtime;
        assert_sensor_reset();
        cut_kind[cut_kind.size() - 1] = CUT_LOADED_RESET;
        hold_until(start_ns + 80.0 + real'(random_range(0, 40000)) / 1000.0);
        release_sensor_reset();
      end
    join_none
    while (stream_running[0] || stream_running[1]) begin
      expect_acc(readable[random_range(0, readable.size() - 1)]);
    end
    wait_cycles(64);
    check_ledger($sformatf("sensor reset under accumulator reads, round %0d", round));
  endtask

  task automatic test_reset_sens();
    int nodes_cap[$];
    int nodes_opt[$];
    logic [63:0] status;

    prepare_sweep_traffic();
    reset_ledger();
    for (int node = 512; node < 1024; node++) begin
      if (node % 8 == 0) begin
        nodes_cap.push_back(node);
      end else if (node % 8 == 3) begin
        nodes_opt.push_back(node);
      end
    end
    build_marked_stream(0, nodes_cap, 640, 23, 3);
    build_marked_stream(1, nodes_opt, 640, 29, 2);
    start_streams();
    fork
      shot_stream_until_samples_done();
    join_none

    for (int round = 0; round < 12; round++) begin
      wait_sens_cycles(random_range(8, 20));
      sensor_reset_in_phase(round % 4,
                            (round < 4) ? 80.0 : 80.0 + real'(random_range(0, 90000)) / 1000.0);
    end

    wait_streams_done();
    while (traffic_running) begin
      @(negedge clk);
    end
    wait_cycles(64);
    check_ledger("samples across sensor resets");

    // Sensor resets while accumulator reads hold back the ingest
    for (int round = 0; round < 3; round++) begin
      loaded_sensor_reset(round);
    end

    sensor_resets_near_edges();

    read_status(status);
    if (status[STATUS_RSVD_SAMPLE]) begin
      fail("RSVD_SAMPLE set: a torn sample reached the ingest");
    end
    check_grid_samples();
  endtask

  // --------------------------------------------------------------------------
  // Test: both resets
  // --------------------------------------------------------------------------

  // Order 0: together. 1: sens_rst_n first, rst_n released first. 2: rst_n
  // first, sens_rst_n inside it. 3: rst_n inside sens_rst_n, which is
  // released after the clear.
  task automatic both_resets_in_traffic(input int order, input bit full_read);
    real clk_offset;
    real start_ns;

    prepare_sweep_traffic();
    build_row_streams(16 + random_range(0, 12), 400);
    start_streams();
    fork
      mixed_traffic(100000);
    join_none
    wait_cycles(random_range(150, 700));
    @(negedge clk);
    clk_offset = real'(random_range(50, int'(period_ns * 1000.0) - 50)) / 1000.0;
    #(clk_offset);
    step_off_edges();
    start_ns = $realtime;

    case (order)
      0: begin
        sens_rst_n = 1'b0;
        assert_core_reset();
        stream_abort = 1'b1;
        stop_traffic();
        abort_streams();
        hold_until(start_ns + 160.0);
        step_off_edges();
        sens_rst_n = 1'b1;
        sens_release_edge = sens_edge_count;
        rst_n = 1'b1;
        sens_low_until_ns = $realtime + real'(CLEAR_CYCLES) * period_ns;
      end
      1: begin
        sens_rst_n = 1'b0;
        #(real'(random_range(5000, 60000)) / 1000.0);
        step_off_edges();
        start_ns = $realtime;
        assert_core_reset();
        stream_abort = 1'b1;
        stop_traffic();
        abort_streams();
        hold_until(start_ns + 160.0);
        release_core_reset();
        #(real'(random_range(5000, 90000)) / 1000.0);
        release_sensor_reset();
      end
      2: begin
        assert_core_reset();
        stream_abort = 1'b1;
        stop_traffic();
        abort_streams();
        #(real'(random_range(5000, 40000)) / 1000.0);
        step_off_edges();
        sens_rst_n = 1'b0;
        #(80.0);
        release_sensor_reset();
        hold_until(start_ns + 160.0);
        release_core_reset();
      end
      default: begin
        sens_rst_n = 1'b0;
        #(real'(random_range(5000, 30000)) / 1000.0);
        step_off_edges();
        start_ns = $realtime;
        assert_core_reset();
        stream_abort = 1'b1;
        stop_traffic();
        abort_streams();
        hold_until(start_ns + 160.0);
        release_core_reset();
        fork
          late_sensor_release();
        join_none
      end
    endcase
    $display("CHECK both resets, order %0d, rst_n at %0.3f ns", order, start_ns);
    @(negedge clk);
    check_after_core_reset(full_read);
  endtask

  // sens_rst_n held well past the clear that follows rst_n
  task automatic late_sensor_release();
    #(real'(CLEAR_CYCLES + 400) * period_ns);
    if (sens_cap_ready || sens_opt_ready) begin
      fail("a sensor ready rose while sens_rst_n was still low");
    end
    release_sensor_reset();
  endtask

  // Scan shift mode with the reset pin acting directly, then back to
  // function. Outputs are not judged in shift mode, because a netlist with
  // stitched chains shifts through the port registers.
  task automatic shift_mode_visit();
    rst_n = 1'b0;
    cancel_outstanding();
    #(20.0);
    checks_armed = 1'b0;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    wait_cycles(8);
    scan_in = 8'(random_word());
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(16);
    rst_n = 1'b0;
    wait_cycles(4);
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = 8'd0;
    #(200.0);
    assert_core_reset();
    #(200.0);
    checks_armed = 1'b1;
    release_sensor_reset();
    release_core_reset();
    @(negedge clk);
    check_after_core_reset(1'b0);
  endtask

  task automatic test_reset_both();
    fill_every_word();
    for (int round = 0; round < 6; round++) begin
      both_resets_in_traffic(round % 4, round == 0);
    end
    shift_mode_visit();
    clean_stream_after_resets();
  endtask

  // --------------------------------------------------------------------------
  // Test: clear
  // --------------------------------------------------------------------------

  task automatic issue_clear();
    bit accepted;
    write_word({8'h00, REG_CLEAR}, random_word(), accepted);
    wait_cycles(2);
    cut_time_ns.push_back(clear_decode_ns);
    cut_kind.push_back(CUT_CLEAR);
    model.clear_grid();
    window_reset();
  endtask

  task automatic clear_during_samples(input int first_row, input int offset);
    int nodes_cap[$];
    int nodes_opt[$];
    int written[$];
    reset_ledger();
    for (int node = first_row * GRID; node < (first_row + 2) * GRID; node++) begin
      if (node % 2 == 0) begin
        nodes_cap.push_back(node);
      end else begin
        nodes_opt.push_back(node);
      end
    end
    build_marked_stream(0, nodes_cap, 128, 0, 0);
    build_marked_stream(1, nodes_opt, 128, 0, 0);
    for (int count = 0; count < 8; count++) begin
      written.push_back(random_range(0, NODES - 1));
      write_height(written[count], random_range(1, 9000));
      write_acc(written[count], {8'd1, 24'(random_range(1, 9000))});
    end
    start_streams();
    wait_cycles(offset);
    issue_clear();
    wait_streams_done();
    wait_quiet();
    wait_cycles(64);
    check_ledger($sformatf("clear %0d cycles into the samples", offset));
    foreach (written[index]) begin
      if (int'(written[index] / GRID) != first_row && int'(written[index] / GRID) != first_row + 1) begin
        read_check(ADDR_ACC | 16'(written[index]), 64'd0, ALL_BITS);
      end
      read_check(ADDR_HEIGHT | 16'(written[index]), 64'd0, ALL_BITS);
    end
  endtask

  // sens_rst_n inside a clear flushes the queued samples, because the ingest
  // takes none while the clear holds it
  task automatic sensor_reset_during_clear(input int first_row);
    int  nodes_cap[$];
    int  nodes_opt[$];
    real start_ns;
    reset_ledger();
    for (int node = first_row * GRID; node < (first_row + 2) * GRID; node++) begin
      if (node % 2 == 0) begin
        nodes_cap.push_back(node);
      end else begin
        nodes_opt.push_back(node);
      end
    end
    build_marked_stream(0, nodes_cap, 128, 0, 0);
    build_marked_stream(1, nodes_opt, 128, 0, 0);
    start_streams();
    wait_cycles(random_range(60, 200));
    issue_clear();
    wait_cycles(random_range(40, 300));
    step_off_edges();
    start_ns = $realtime;
    assert_sensor_reset();
    cut_kind[cut_kind.size() - 1] = CUT_HELD_FLUSH;
    hold_until(start_ns + 80.0 + real'(random_range(0, 20000)) / 1000.0);
    release_sensor_reset();
    wait_streams_done();
    wait_quiet();
    wait_cycles(64);
    check_ledger("sens_rst_n inside a clear");
  endtask

  task automatic clear_during_fitter(input int offset, input bit long_run);
    logic [63:0] status;
    int          id;
    bit          accepted;

    for (int node = 0; node < 2 * GRID; node++) begin
      write_height(node, random_range(-9000, 9000));
      write_acc(node, {8'(random_range(1, 255)), 24'(random_range(-200000, 200000))});
    end
    write_register(REG_FIT_CTRL, 32'h0000_0001);
    if (long_run) begin
      wait_cycles(8300);
      read_status(status);
      if (status[47:32] == 16'd0) begin
        fail("SWEEP_COUNT still 0 after 8300 cycles of running");
      end
      $display("CHECK SWEEP_COUNT %0d before the clear", status[47:32]);
    end else begin
      wait_cycles(offset);
    end
    issue_clear();
    wait_cycles(CLEAR_CYCLES);

    // The fitter restarts at node 0 and the counts start again
    read_status(status);
    if (status[STATUS_CLEARING] || !status[STATUS_FIT_RUNNING] || status[47:32] != 16'd0) begin
      fail($sformatf("status after a clear with the fitter running: %h", status));
    end
    write_register(REG_FIT_CTRL, 32'h0000_0000);
    wait_quiet();
    if (long_run) begin
      for (int node = 0; node < NODES; node++) begin
        read_check(ADDR_HEIGHT | 16'(node), 64'd0, ALL_BITS);
      end
    end else begin
      for (int node = 0; node < 3 * GRID; node++) begin
        read_check(ADDR_HEIGHT | 16'(node), 64'd0, ALL_BITS);
      end
    end
    for (int node = 0; node < 2 * GRID; node++) begin
      read_check(ADDR_ACC | 16'(node), 64'd0, ALL_BITS);
    end
    $display("CHECK clear %0d cycles after a fitter start", long_run ? 8300 : offset);
  endtask

  // Stop at an offset, then one sweep from node 0 against the model
  task automatic stop_then_sweep(input int offset, input int k_data, input int k_bend,
                                 input logic [1:0] stop_mode);
    logic [63:0] status;
    logic [63:0] data;
    int          ids [NODES];
    logic [1:0]  tag;
    bit          ok;
    int          sweeps;

    write_register(REG_FIT_SHIFT, {20'd0, 4'(k_bend), 4'd0, 4'(k_data)});
    write_register(REG_FIT_CTRL, 32'h0000_0001);
    wait_cycles(offset);
    write_register(REG_FIT_CTRL, {30'd0, stop_mode});
    wait_quiet();

    for (int node = 0; node < NODES; node++) begin
      read_keep(ADDR_HEIGHT | 16'(node), ids[node]);
    end
    for (int node = 0; node < NODES; node++) begin
      wait_response(ids[node], tag, data, ok);
      model.height[node] = int'($signed(data[15:0]));
      if (data[63:16] != {48{data[15]}}) begin
        fail($sformatf("height %0d read %h is not sign-extended", node, data));
      end
    end
    read_status(status);
    sweeps = int'(status[47:32]);

    write_register(REG_FIT_CTRL, 32'h0000_0102);
    wait_quiet();
    model.sweep(k_data, k_bend, sweeps);
    for (int node = 0; node < NODES; node++) begin
      expect_height(node);
    end
    read_check({8'h00, REG_STATUS}, {16'd0, 16'(sweeps + 1), 32'd0}, 64'h0000_FFFF_0000_0030);
    $display("CHECK stop %0d cycles after start, one sweep at k_data %0d k_bend %0d from sweep %0d",
             offset, k_data, k_bend, sweeps);
  endtask

  task automatic test_clear();
    logic [63:0] status;
    bit          accepted;

    // Clear against the sample stream
    for (int round = 0; round < 4; round++) begin
      clear_during_samples(4 * round, 30 + 61 * round + random_range(0, 7));
    end

    sensor_reset_during_clear(20);
    sensor_reset_during_clear(24);

    // Clear against the fitter
    clear_during_fitter(0, 1'b1);
    for (int round = 0; round < 4; round++) begin
      clear_during_fitter(round * 3 + random_range(0, 2), 1'b0);
    end

    // The window after a clear: reset state, then a refill and a shot
    expect_window_settled();
    write_random_heights(0, 6, 20000);
    write_random_gains();
    start_sweep(0, 1'b0);
    for (int count = 0; count < 24; count++) begin
      send_hit_shot(pick_sweep_row(3), accepted);
    end
    expect_window_settled();

    // A clear during a fill leaves only patches of the cleared heights
    for (int round = 0; round < 3; round++) begin
      write_random_heights(0, 6, 20000);
      start_sweep(0, 1'b0);
      while (!shot_ready) begin
        @(negedge clk);
      end
      wait_cycles(random_range(0, 110));
      issue_clear();
      wait_quiet();
      for (int count = 0; count < 12; count++) begin
        send_hit_shot(pick_sweep_row(3), accepted);
      end
      expect_window_settled();
    end

    // A shot that waits through a clear is taken only once row 0 is filled
    for (int round = 0; round < 3; round++) begin
      issue_clear();
      send_hit_shot(0, accepted);
      expect_window_settled();
    end

    // Fitter stop and restart against the model
    for (int node = 0; node < NODES; node++) begin
      write_height(node, random_range(-4000, 4000));
      write_acc(node, {8'(random_range(0, 255)), 24'(random_range(-500000, 500000))});
    end
    stop_then_sweep(37 + random_range(0, 3), 9, 7, 2'd0);
    stop_then_sweep(1501 + random_range(0, 3), 8, 6, 2'd3);
    stop_then_sweep(2790 + random_range(0, 3), 11, 11, 2'd0);

    // Stop modes keep the sweep count field, which reads back
    write_register(REG_FIT_CTRL, 32'h0000_FF03);
    read_check({8'h00, REG_FIT_CTRL}, 64'h0000_FF03, ALL_BITS);
    write_register(REG_FIT_CTRL, 32'h0000_5A00);
    read_check({8'h00, REG_FIT_CTRL}, 64'h0000_5A00, ALL_BITS);

    // Mode 2 with a count of 0 runs no sweep
    read_status(status);
    write_register(REG_FIT_CTRL, 32'h0000_0002);
    wait_cycles(64);
    read_check({8'h00, REG_STATUS}, {16'd0, status[47:32], 32'd0}, 64'h0000_FFFF_0000_0030);
    for (int count = 0; count < 64; count++) begin
      expect_height(random_range(0, NODES - 1));
    end

    // Every word written, then one clear
    issue_clear();
    wait_quiet();
    for (int node = 0; node < NODES; node++) begin
      read_check(ADDR_ACC | 16'(node), 64'd0, ALL_BITS);
      read_check(ADDR_HEIGHT | 16'(node), 64'd0, ALL_BITS);
    end
    read_check({8'h00, REG_STATUS}, 64'd0, 64'h0000_FFFF_0000_0030);
  endtask

  // --------------------------------------------------------------------------
  // Test: contention on the memory ports
  // --------------------------------------------------------------------------

  // Both sensors at full rate into one node. Load 0 sends no packets, 1 reads
  // the macro of the node, 2 reads the other macro.
  task automatic hot_node_samples(input int node, input int readable[$], input int load);
    logic [15:0] raw;
    int          other;
    clear_stream(0);
    clear_stream(1);
    for (int index = 0; index < 120; index++) begin
      for (int sensor = 0; sensor < 2; sensor++) begin
        raw = 16'(random_word());
        stream[sensor].push_back({32'd0, 10'(node), 6'd0, raw});
        model.accumulate(node, calibrate(raw, cal_gain[sensor], cal_offset[sensor]));
      end
    end
    start_streams();
    while (stream_running[0] || stream_running[1]) begin
      if (load == 1) begin
        expect_acc(readable[random_range(0, readable.size() - 1)]);
      end else if (load == 2) begin
        other = readable[random_range(0, readable.size() - 1)] + 1;
        read_check(ADDR_ACC | 16'(other), {32'd0, model.acc_word(other)}, ALL_BITS);
      end else begin
        @(negedge clk);
      end
    end
    wait_cycles(64);
    expect_acc(node);
    $display("CHECK node %0d: 240 samples from both sensors, packet load %0d", node, load);
  endtask

  // Two sweeps in one FIT_CTRL command while both sensors keep the odd-column
  // macro busy. The samples go to nodes whose count is already 255, so the
  // ingest reads and drops them, every sum stays as written and the heights
  // after the sweeps are exact.
  task automatic sweeps_under_ingest(input int k_data, input int k_bend);
    int          nodes_cap[$];
    int          nodes_opt[$];
    int          count;
    int          samples_before;
    logic [15:0] raw;

    for (int node = 0; node < NODES; node++) begin
      count = (node % 2 == 1 && node >= 24 * GRID) ? 255 : random_range(0, 254);
      write_height(node, random_range(-9000, 9000));
      write_acc(node, {8'(count), 24'(count * random_range(-9000, 9000))});
    end
    for (int node = 24 * GRID + 1; node < NODES; node += 2) begin
      if (node < 28 * GRID) begin
        nodes_cap.push_back(node);
      end else begin
        nodes_opt.push_back(node);
      end
    end
    clear_stream(0);
    clear_stream(1);
    for (int index = 0; index < 4000; index++) begin
      raw = 16'(random_word());
      stream[0].push_back({32'd0, 10'(nodes_cap[index % nodes_cap.size()]), 6'd0, raw});
      raw = 16'(random_word());
      stream[1].push_back({32'd0, 10'(nodes_opt[index % nodes_opt.size()]), 6'd0, raw});
    end

    read_check({8'h00, REG_STATUS}, 64'd0, 64'h0000_FFFF_0000_0020);
    write_register(REG_FIT_SHIFT, {20'd0, 4'(k_bend), 4'd0, 4'(k_data)});
    samples_before = sample_xfer_count[0] + sample_xfer_count[1];
    start_streams();
    wait_cycles(40);
    write_register(REG_FIT_CTRL, 32'h0000_0202);
    wait_quiet();
    if (!stream_running[0] || !stream_running[1]) begin
      fail("the sample streams ended before the sweeps");
    end
    abort_streams();
    wait_cycles(64);

    model.sweep(k_data, k_bend, 0);
    model.sweep(k_data, k_bend, 1);
    for (int node = 0; node < NODES; node++) begin
      expect_height(node);
    end
    foreach (nodes_cap[index]) begin
      expect_acc(nodes_cap[index]);
      expect_acc(nodes_opt[index]);
    end
    read_check({8'h00, REG_STATUS}, {16'd0, 16'd2, 32'd0}, 64'h0000_FFFF_0000_0030);
    $display("CHECK two sweeps at k_data %0d k_bend %0d against %0d samples on saturated nodes",
             k_data, k_bend, sample_xfer_count[0] + sample_xfer_count[1] - samples_before);
  endtask

  task automatic test_contention();
    int          set_a[$];
    int          nodes_cap[$];
    int          nodes_opt[$];
    int          prefix_ids[$];
    int          prefix_nodes[$];
    int          id;
    logic [63:0] data;
    logic [1:0]  tag;
    bit          ok;
    int          node;
    int          choice;
    int          full_node;
    logic [15:0] raw;

    // Accumulator reads while both sensors fill the even-column macro
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 16; column += 2) begin
        set_a.push_back(row * GRID + column);
      end
    end
    foreach (set_a[index]) begin
      write_acc(set_a[index], {8'(random_range(0, 254)), 24'(random_word())});
    end
    for (int row = 8; row < 12; row++) begin
      for (int column = 0; column < GRID; column += 4) begin
        nodes_cap.push_back(row * GRID + column);
        nodes_opt.push_back((row + 4) * GRID + column + 2);
      end
    end
    reset_ledger();
    build_marked_stream(0, nodes_cap, 224, 0, 0);
    build_marked_stream(1, nodes_opt, 224, 0, 0);
    start_streams();
    while (stream_running[0] || stream_running[1]) begin
      choice = random_range(0, 99);
      if (choice < 70) begin
        expect_acc(set_a[random_range(0, set_a.size() - 1)]);
      end else if (choice < 90) begin
        node = (choice < 80) ? nodes_cap[random_range(0, nodes_cap.size() - 1)]
                             : nodes_opt[random_range(0, nodes_opt.size() - 1)];
        read_keep(ADDR_ACC | 16'(node), id);
        prefix_ids.push_back(id);
        prefix_nodes.push_back(node);
      end else begin
        node = set_a[random_range(0, set_a.size() - 1)];
        write_acc(node, {8'(random_range(0, 254)), 24'(random_word())});
      end
    end
    foreach (prefix_ids[index]) begin
      wait_response(prefix_ids[index], tag, data, ok);
      // One sensor feeds each node in bit order, so a read sees a prefix
      if ((data[23:0] & (data[23:0] + 24'd1)) != 24'd0
          || int'(data[31:24]) != popcount32({8'd0, data[23:0]}) || data[63:32] != 32'd0) begin
        fail($sformatf("read of node %0d during streaming gave %h", prefix_nodes[index], data));
      end
    end
    wait_cycles(64);
    check_ledger("samples under accumulator reads");
    foreach (set_a[index]) begin
      expect_acc(set_a[index]);
    end
    $display("CHECK %0d reads of streaming nodes", prefix_ids.size());

    // Both sensors on one node, alone and against packets on either macro
    write_register(REG_CAL_CAP, {16'hFF85, 16'h5A3C});
    write_register(REG_CAL_OPT, {16'h004D, 16'h2E11});
    hot_node_samples(20 * GRID + 6, set_a, 0);
    hot_node_samples(22 * GRID + 10, set_a, 1);
    hot_node_samples(23 * GRID + 13, set_a, 2);

    // Count saturation from one sensor
    full_node = 21 * GRID + 8;
    clear_stream(0);
    clear_stream(1);
    for (int index = 0; index < 270; index++) begin
      raw = 16'(random_word());
      stream[0].push_back({32'd0, 10'(full_node), 6'd0, raw});
      model.accumulate(full_node, calibrate(raw, cal_gain[0], cal_offset[0]));
    end
    start_streams();
    while (stream_running[0] || stream_running[1]) begin
      expect_acc(set_a[random_range(0, set_a.size() - 1)]);
    end
    wait_cycles(64);
    expect_acc(full_node);
    $display("CHECK node %0d saturated at a count of 255", full_node);

    // Revision A reads COUNT_SAT as 0 after samples met the saturated count
    read_check({8'h00, REG_STATUS}, 64'd0, 64'h0000_0000_0000_000C);

    // Height reads while the refresher fills
    write_register(REG_CAL_CAP, 32'h0000_4000);
    write_register(REG_CAL_OPT, 32'h0000_4000);
    write_random_heights(0, 8, 30000);
    write_random_gains();
    for (int round = 0; round < 6; round++) begin
      start_sweep(random_range(0, 4), 1'b0);
      for (int count = 0; count < 48; count++) begin
        expect_height(random_range(0, 8 * GRID - 1));
      end
      for (int count = 0; count < 8; count++) begin
        sweep_shot(7);
      end
    end
    $display("CHECK height reads against six window fills");

    // Sweeps while the ingest holds the odd-column macro
    sweeps_under_ingest(9, 7);
  endtask

  // --------------------------------------------------------------------------
  // Test: window rules, status fields and rewrites
  // --------------------------------------------------------------------------

  task automatic test_window();
    logic [63:0] status;
    int          row;
    int          passes_before;
    int          waited;
    bit          accepted;
    int          id;
    int          node;
    longint      row_xfer [2][6];

    expect_window_settled();

    // Address bits 11:10 are ignored within a space
    for (int count = 0; count < 16; count++) begin
      node = random_range(0, NODES - 1);
      write_word(ADDR_HEIGHT | 16'(node) | (16'(random_range(1, 3)) << 10),
                 {16'(random_word()), 16'(count * 977)}, accepted);
      model.height[node] = int'($signed(16'(count * 977)));
      read_check(ADDR_HEIGHT | 16'(node) | (16'(random_range(0, 3)) << 10),
                 64'($signed(16'(count * 977))), ALL_BITS);
      write_word(ADDR_ACC | 16'(node) | (16'(random_range(1, 3)) << 10),
                 {8'(count), 24'(count * 12345)}, accepted);
      model.set_acc_word(node, {8'(count), 24'(count * 12345)});
      read_check(ADDR_ACC | 16'(node) | (16'(random_range(0, 3)) << 10),
                 {32'd0, model.acc_word(node)}, ALL_BITS);
    end

    write_random_heights(0, GRID, 32000);
    write_random_gains();

    // Ascending and descending sweeps over the grid
    start_sweep(0, 1'b0);
    while (!(window_last_valid && window_last_row == GRID - 1)) begin
      send_hit_shot(pick_sweep_row(GRID - 1), accepted);
      if (random_range(0, 40) == 0) begin
        read_check({8'h00, REG_STATUS},
                   {40'd0, 1'b0, 1'b1, window_last_row[4:0], 16'd0},
                   64'h0000_0000_007F_000F);
      end
    end
    expect_window_settled();
    start_sweep(GRID - 1, 1'b1);
    while (!(window_last_valid && window_last_row == 0)) begin
      send_hit_shot(pick_sweep_row(GRID - 1), accepted);
    end
    expect_window_settled();

    // Misses leave last_row alone and set WINDOW_MISS
    send_miss_shot(10);
    read_check({8'h00, REG_STATUS}, 64'h0000_0000_0020_0001, 64'h0000_0000_003F_000F);
    send_packet(2'd3, junk_body(), 1, RESP_RSVD, 64'd0, ALL_BITS, 1'b0, id, accepted);
    read_check({8'h00, REG_STATUS}, 64'h0000_0000_0020_0003, 64'h0000_0000_003F_000F);
    write_word({8'h00, REG_STATUS}, 32'h0000_0001, accepted);
    read_check({8'h00, REG_STATUS}, 64'h0000_0000_0020_0002, 64'h0000_0000_003F_000F);
    write_word({8'h00, REG_STATUS}, 32'h0000_000F, accepted);
    read_check({8'h00, REG_STATUS}, 64'h0000_0000_0020_0000, 64'h0000_0000_003F_000F);

    // A sweep from the middle, with misses outside the window
    start_sweep(13, 1'b0);
    send_miss_shot(12);
    send_miss_shot(17);
    expect_window_settled();
    send_hit_shot(15, accepted);
    expect_window_settled();
    send_hit_shot(16, accepted);
    send_hit_shot(15, accepted);
    send_hit_shot(16, accepted);
    expect_window_settled();

    // Clamps of the base at both ends
    start_sweep(30, 1'b0);
    send_hit_shot(30, accepted);
    send_hit_shot(31, accepted);
    expect_window_settled();
    start_sweep(1, 1'b1);
    send_hit_shot(1, accepted);
    send_hit_shot(0, accepted);
    send_miss_shot(5);
    expect_window_settled();

    // Misses into the slot of each row while it fills. A shot in the input
    // register refuses the start of a patch of its slot, and the fill starts
    // it again in the next cycle.
    start_sweep(0, 1'b0);
    while (!shot_ready) begin
      @(negedge clk);
    end
    for (int count = 0; count < 48; count++) begin
      wait_cycles(ii - 1 + random_range(0, 3));
      send_miss_shot(4 * random_range(1, 7) + 1 + count / 16);
    end
    expect_window_settled();
    for (int count = 0; count < 8; count++) begin
      send_hit_shot(pick_sweep_row(3), accepted);
    end
    expect_window_settled();

    // A new sweep start during the fill of row 1 never marks the patches of
    // row 1 for row 9, which shares its slot. Row 0 is complete by then,
    // because shot_ready waits for it.
    for (int round = 0; round < 4; round++) begin
      start_sweep(0, 1'b0);
      while (!shot_ready) begin
        @(negedge clk);
      end
      wait_cycles(random_range(0, 110));
      start_sweep(8, 1'b0);
      window_passes = window_passes - 3;
      for (int count = 0; count < 4; count++) begin
        send_hit_shot(8, accepted);
      end
      for (int count = 0; count < 4; count++) begin
        send_hit_shot(9, accepted);
      end
      expect_window_settled();
    end

    // Rewrites of resident rows with fresh heights while no shots stream
    start_sweep(20, 1'b0);
    send_hit_shot(20, accepted);
    expect_window_settled();
    write_random_heights(18, 7, 32000);
    read_status(status);
    passes_before = int'(status[55:48]);
    write_register(REG_REFRESH_CTRL, 32'h0000_0003);
    waited = 0;
    do begin
      wait_cycles(64);
      read_status(status);
      waited++;
    end while (int'(8'(status[55:48] - 8'(passes_before))) < 9 && waited < 80);
    if (waited >= 80) begin
      fail("rewrites did not advance REFRESH_PASSES");
    end

    // Rewrites until the pass count wraps past 255
    waited = 0;
    passes_before = int'(status[55:48]);
    do begin
      wait_cycles(512);
      read_status(status);
      waited++;
    end while (int'(status[55:48]) >= passes_before && waited < 200);
    if (waited >= 200) begin
      fail("REFRESH_PASSES did not wrap");
    end

    // Misses into slot 0 while the rewrites run. A refused rewrite start
    // abandons the rest of row 20, and the rewrites go on with the next slot.
    passes_before = int'(status[55:48]);
    for (int count = 0; count < 160; count++) begin
      wait_cycles(ii - 1 + random_range(0, 3));
      row = 4 * random_range(0, 7);
      send_miss_shot((row == 20) ? 28 : row);
    end
    read_status(status);
    if (8'(status[55:48] - 8'(passes_before)) < 8'd3) begin
      fail($sformatf("REFRESH_PASSES %0d to %0d across rewrites with misses", passes_before,
                     status[55:48]));
    end
    write_register(REG_REFRESH_CTRL, 32'h0000_0001);
    wait_cycles(64);
    read_status(status);
    window_passes = int'(status[55:48]);
    for (int count = 0; count < 12; count++) begin
      send_hit_shot(pick_sweep_row(23), accepted);
    end
    expect_window_settled();

    // Fills come before rewrites, so a sweep that shoots each row as soon as
    // shot_ready allows waits as long for each row with REWRITE set as with
    // it clear
    for (int rewrite = 0; rewrite < 2; rewrite++) begin
      write_register(REG_REFRESH_CTRL, (rewrite == 1) ? 32'h0000_0003 : 32'h0000_0001);
      wait_cycles(random_range(64, 600));
      start_sweep(0, 1'b0);
      for (int count = 0; count < 6; count++) begin
        send_hit_shot(count, accepted);
        row_xfer[rewrite][count] = last_xfer_cycle;
      end
    end
    for (int count = 2; count < 6; count++) begin
      if (row_xfer[1][count] - row_xfer[1][count - 1] > row_xfer[0][count] - row_xfer[0][count - 1]) begin
        fail($sformatf("row %0d taken %0d cycles after row %0d with REWRITE set, %0d with it clear",
                       count, row_xfer[1][count] - row_xfer[1][count - 1], count - 1,
                       row_xfer[0][count] - row_xfer[0][count - 1]));
      end
    end
    write_register(REG_REFRESH_CTRL, 32'h0000_0001);
    waited = 0;
    do begin
      wait_cycles(64);
      read_status(status);
      waited++;
    end while (status[STATUS_REFRESHING] && waited < 60);
    window_passes = int'(status[55:48]);
    expect_window_settled();
    $display("CHECK window: %0d passes counted", window_passes);
  endtask

  // --------------------------------------------------------------------------
  // Test: accumulator write against the updates of its node
  // --------------------------------------------------------------------------

  // Fraction of the clk cycle since its rise
  function automatic real clk_phase_of(real time_ns);
    return phase_of(time_ns, clk_low_ns, period_ns) / period_ns;
  endfunction

  function automatic string sensors_name(int sensors);
    string names [3];
    names = '{"cap", "opt", "both"};
    return names[sensors];
  endfunction

  function automatic int mark_of(logic [31:0] sample);
    for (int position = 0; position < 15; position++) begin
      if (sample[position]) begin
        return position;
      end
    end
    return -1;
  endfunction

  // Sensors 0 capacitive, 1 optical, 2 both. The write is accepted offset
  // cycles after the transfer of the node's second sample, and that
  // transfer falls in the given fifth of the clk cycle.
  task automatic race_trial(input int sensors, input int offset, input int phase_bin,
                            input int node, output int after_count, output real phase);
    int          filler;
    int          guard;
    int          reference_mark;
    int          reference;
    int          scanned;
    int          mark;
    int          taken_count;
    longint      target;
    real         reference_ns;
    real         accept_ns;
    real         latest_before;
    real         earliest_after;
    logic [23:0] written_sum;
    logic [31:0] written;
    logic [14:0] marks;
    logic [14:0] marks_sent;
    logic [63:0] data;
    bit          accepted;
    bit          taken;
    int          id;
    string       what;

    what        = $sformatf("race %s offset %0d node %0d", sensors_name(sensors), offset, node);
    after_count = -1;
    phase       = 0.0;
    filler      = (GRID - 1) * GRID + node % 2;
    written_sum = {2'b01, 7'(node * 37 + 101), 15'd0};
    written     = {8'(RACE_COUNT), written_sum};

    // Fillers, then marked samples
    clear_stream(0);
    clear_stream(1);
    for (int sensor = 0; sensor < 2; sensor++) begin
      if (sensors == 2 || sensors == sensor) begin
        for (int index = 0; index < 2; index++) begin
          stream[sensor].push_back({32'd0, 10'(filler), 6'd0, 16'(random_range(1, 999))});
        end
      end
    end
    for (mark = 0; mark < 15; mark++) begin
      if (sensors == 2) begin
        stream[mark % 2].push_back({32'd0, marked_sample(node, mark)});
      end else begin
        stream[sensors].push_back({32'd0, marked_sample(node, mark)});
      end
    end
    reference_mark = (sensors == 2) ? 2 : 1;

    // The node's second sample is the fourth transfer of the stream
    guard = 0;
    do begin
      @(negedge sens_clk);
      guard++;
      reference_ns = last_sens_rise_ns + 4.0 * sens_period_ns;
    end while (int'($floor(clk_phase_of(reference_ns) * 5.0)) != phase_bin && guard < 20);
    reset_ledger();
    start_streams();

    reference = -1;
    scanned   = 0;
    guard     = 0;
    while (reference < 0 && guard < 400) begin
      @(negedge clk);
      guard++;
      for (int index = scanned; index < transfers.size(); index++) begin
        if (transfers[index].sample == marked_sample(node, reference_mark)) begin
          reference = index;
        end
      end
      scanned = transfers.size();
    end
    if (reference < 0) begin
      fail($sformatf("%s: the node's second sample was never taken", what));
      abort_streams();
      return;
    end
    phase  = clk_phase_of(transfers[reference].time_ns);
    target = transfers[reference].cycle + longint'(offset);
    if (cycle >= target) begin
      fail($sformatf("%s: cycle %0d already passed", what, target));
    end
    while (cycle < target - 1) begin
      @(negedge clk);
    end
    send_packet(TAG_WRITE, {ADDR_ACC | 16'(node), written}, 0, 2'd0, 64'd0, 64'd0, 1'b0, id,
                accepted);
    accept_ns = last_xfer_ns;
    if (!accepted || last_xfer_cycle != target) begin
      fail($sformatf("%s: write accepted in cycle %0d, not %0d", what, last_xfer_cycle, target));
    end
    wait_streams_done();
    wait_cycles(40);
    read_word(ADDR_ACC | 16'(node), data);

    // Written word plus a suffix of the samples
    if (data[23:15] != written_sum[23:15]) begin
      fail($sformatf("%s: word %h after the write of %h; the write was lost", what, data[31:0],
                     written));
      return;
    end
    after_count = 0;
    marks       = data[14:0];
    marks_sent  = 15'd0;
    taken_count = popcount32({17'd0, marks});
    if (int'(data[31:24]) != RACE_COUNT + taken_count || data[63:32] != 32'd0) begin
      fail($sformatf("%s: word %h, count is not %0d plus the %0d samples in the sum", what,
                     data, RACE_COUNT, taken_count));
    end
    latest_before  = -1.0;
    earliest_after = 1.0e30;
    foreach (transfers[index]) begin
      if (int'(transfers[index].sample[31:22]) == node) begin
        mark             = mark_of(transfers[index].sample);
        taken            = marks[mark];
        marks_sent[mark] = 1'b1;
        after_count     += int'(taken);
        if (!taken && transfers[index].time_ns > accept_ns) begin
          fail($sformatf("%s: sample %0d, taken %0.3f ns after the write, is missing (word %h)",
                         what, mark, transfers[index].time_ns - accept_ns, data[31:0]));
        end
        if (!taken && transfers[index].time_ns > latest_before) begin
          latest_before = transfers[index].time_ns;
        end
        if (taken && transfers[index].time_ns < earliest_after) begin
          earliest_after = transfers[index].time_ns;
        end
      end
    end
    if ((marks & ~marks_sent) != 15'd0) begin
      fail($sformatf("%s: word %h holds samples that were never sent", what, data[31:0]));
    end
    if (latest_before > earliest_after) begin
      fail($sformatf("%s: word %h, a sample before the write counts and a later one not", what,
                     data[31:0]));
    end
  endtask

  task automatic test_race();
    int    node;
    int    after_count;
    real   phase;
    int    fewest [RACE_OFFSETS];
    int    most [RACE_OFFSETS];
    int    lost [RACE_OFFSETS];
    bit    phase_seen [5];
    string summary;

    node = 0;
    for (int sensors = 0; sensors < 3; sensors++) begin
      for (int offset_index = 0; offset_index < RACE_OFFSETS; offset_index++) begin
        fewest[offset_index] = 99;
        most[offset_index]   = -1;
        lost[offset_index]   = 0;
      end
      for (int bin = 0; bin < 5; bin++) begin
        phase_seen[bin] = 1'b0;
      end
      for (int phase_bin = 0; phase_bin < 5; phase_bin++) begin
        for (int offset_index = 0; offset_index < RACE_OFFSETS; offset_index++) begin
          race_trial(sensors, RACE_FIRST_OFFSET + offset_index, phase_bin, node, after_count,
                     phase);
          phase_seen[int'($floor(phase * 5.0)) % 5] = 1'b1;
          if (after_count < 0) begin
            lost[offset_index]++;
          end else if (after_count < fewest[offset_index]) begin
            fewest[offset_index] = after_count;
          end
          if (after_count >= 0 && after_count > most[offset_index]) begin
            most[offset_index] = after_count;
          end
          node++;
        end
      end
      summary = "";
      for (int offset_index = 0; offset_index < RACE_OFFSETS; offset_index++) begin
        summary = {summary, $sformatf(" %0d:", RACE_FIRST_OFFSET + offset_index)};
        if (most[offset_index] >= 0) begin
          summary = {summary, $sformatf("%0d-%0d", 15 - most[offset_index],
                                        15 - fewest[offset_index])};
        end
        if (most[offset_index] >= 0 && lost[offset_index] > 0) begin
          summary = {summary, "/"};
        end
        if (lost[offset_index] > 0) begin
          summary = {summary, $sformatf("lost%0d", lost[offset_index])};
        end
      end
      for (int bin = 0; bin < 5; bin++) begin
        if (!phase_seen[bin]) begin
          fail($sformatf("race, %s: no reference transfer in phase %0d/5 of clk",
                         sensors_name(sensors), bin));
        end
      end
      $display("CHECK race, %s: samples of 15 before the write, or writes lost, by offset:%s",
               sensors_name(sensors), summary);
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: FIFO full and backpressure
  // --------------------------------------------------------------------------

  // Packets on words no sample touches
  task automatic packets_on_macro(input int targets[$]);
    int node;
    traffic_running = 1'b1;
    while (!traffic_stop) begin
      node = targets[random_range(0, targets.size() - 1)];
      if (random_range(0, 9) == 0) begin
        write_acc(node, {8'(random_range(0, 254)), 24'(random_word())});
      end else begin
        expect_acc(node);
      end
    end
    traffic_running = 1'b0;
  endtask

  // Both sensors into one macro under packets
  task automatic test_backpressure();
    int          nodes_cap[$];
    int          nodes_opt[$];
    int          targets[$];
    int          node;
    int          sensor;
    longint      start_cycle;
    longint      full_cycle;
    longint      tail_edges;
    logic [15:0] raw;
    string       name;

    for (int column = 0; column < GRID; column += 2) begin
      for (int row = 0; row < 15; row++) begin
        nodes_cap.push_back(row * GRID + column);
        nodes_opt.push_back((row + 15) * GRID + column);
      end
      for (int row = 30; row < GRID; row++) begin
        targets.push_back(row * GRID + column);
      end
    end
    foreach (targets[index]) begin
      write_acc(targets[index], {8'(random_range(0, 254)), 24'(random_word())});
    end

    clear_stream(0);
    clear_stream(1);
    for (int index = 0; index < BACKPRESSURE_SAMPLES; index++) begin
      raw = 16'(random_word());
      stream[0].push_back({32'd0, 10'(nodes_cap[index % nodes_cap.size()]), 6'd0, raw});
      raw = 16'(random_word());
      stream[1].push_back({32'd0, 10'(nodes_opt[index % nodes_opt.size()]), 6'd0, raw});
    end

    reset_ledger();
    clear_full_counts();
    start_cycle = cycle;
    start_streams();
    fork
      packets_on_macro(targets);
    join_none

    // Until both FIFOs were full
    while ((full_edges[0] == 0 || full_edges[1] == 0) && stream_running[0] && stream_running[1]
           && cycle - start_cycle < BACKPRESSURE_CYCLES) begin
      wait_cycles(256);
    end
    full_cycle = cycle;
    tail_edges = sens_edge_count + BACKPRESSURE_TAIL;
    while ((full_edges[0] < BACKPRESSURE_FULL_EDGES || full_edges[1] < BACKPRESSURE_FULL_EDGES)
           && sens_edge_count < tail_edges && stream_running[0] && stream_running[1]) begin
      wait_cycles(256);
    end
    stream_stop = 1'b1;
    wait_streams_done();
    stop_traffic();
    wait_responses_idle();
    wait_cycles(64);

    for (sensor = 0; sensor < 2; sensor++) begin
      name = (sensor == 0) ? "sens_cap_ready" : "sens_opt_ready";
      if (full_edges[sensor] == 0) begin
        fail($sformatf("%s never low with valid high in %0d cycles", name,
                       cycle - start_cycle));
      end else begin
        $display("CHECK %s low with valid high at %0d edges, first after %0d cycles, longest %0d",
                 name, full_edges[sensor], first_full_cycle[sensor] - start_cycle,
                 full_stretch_max[sensor]);
      end
      if (full_stretch_max[sensor] > FULL_STRETCH_LIMIT) begin
        fail($sformatf("%s low with valid high for %0d edges in a row, limit %0d", name,
                       full_stretch_max[sensor], FULL_STRETCH_LIMIT));
      end
    end

    // Exact sums
    foreach (transfers[index]) begin
      sensor = transfers[index].sensor;
      node   = int'(transfers[index].sample[31:22]);
      model.accumulate(node, calibrate(transfers[index].sample[15:0], cal_gain[sensor],
                                       cal_offset[sensor]));
    end
    foreach (nodes_cap[index]) begin
      expect_acc(nodes_cap[index]);
      expect_acc(nodes_opt[index]);
    end
    foreach (targets[index]) begin
      expect_acc(targets[index]);
    end
    wait_responses_idle();
    $display("CHECK backpressure: %0d samples in %0d cycles, %0d after both FIFOs were full",
             transfers.size(), cycle - start_cycle,
             (full_edges[0] > 0 && full_edges[1] > 0) ? cycle - full_cycle : 0);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  // Comma-separated test list
  function automatic void split_tests(string list, ref string names[$]);
    int start;
    start = 0;
    for (int position = 0; position <= list.len(); position++) begin
      if (position == list.len() || list[position] == ",") begin
        names.push_back(list.substr(start, position - 1));
        start = position + 1;
      end
    end
  endfunction

  initial begin : main
    string plusarg_test;
    string names[$];
    model = new();
    if ($value$plusargs("test=%s", plusarg_test)) begin
      test_name = plusarg_test;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("clk_ppm=%f", clk_ppm));
    void'($value$plusargs("sens_ppm=%f", sens_ppm));
    void'($value$plusargs("cases=%s", cases_folder));
    if (period_ns < 1.0 || period_ns > 100.0) begin
      $display("ERROR period_ns %f out of range", period_ns);
      period_ns = 8.333;
      error_count++;
    end
    if (clk_ppm < -PPM_LIMIT || clk_ppm > PPM_LIMIT || sens_ppm < -PPM_LIMIT
        || sens_ppm > PPM_LIMIT) begin
      $display("ERROR clk_ppm %0.3f or sens_ppm %0.3f outside +/-%0.0f ppm", clk_ppm, sens_ppm,
               PPM_LIMIT);
      error_count++;
    end
    split_tests(test_name, names);
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0DCD);
    if (random_state == 32'd0) begin
      random_state = 32'h1;
    end
    for (int sensor = 0; sensor < 2; sensor++) begin
      stream_position[sensor]   = 0;
      stream_running[sensor]    = 1'b0;
      offered_index[sensor]     = 0;
      sample_xfer_count[sensor] = 0;
    end
    for (int node = 0; node < NODES; node++) begin
      acc_readback[node] = 32'd0;
      bits_sent[node]    = 24'd0;
    end
    staged.exp_valid = 0;
    clear_full_counts();
    foreach (names[index]) begin
      if (names[index] == "backpressure") begin
        watchdog_ns = BACKPRESSURE_WATCHDOG_NS;
      end
    end
    start_clocks();
    $display("RUN test %s seed %0d clk %0.6f ns sens_clk %0.6f ns", test_name, seed, period_ns,
             sens_period_ns);
    fork
      watchdog();
    join_none
    startup();

    foreach (names[index]) begin
      if (index > 0) begin
        restart();
      end
      case (names[index])
        "workload":     test_workload();
        "ingest":       run_vector_set("ingest");
        "fitter":       run_vector_set("fitter");
        "patch":        run_vector_set("patch");
        "regs":         run_vector_set("regs");
        "reset_core":   test_reset_core();
        "reset_sens":   test_reset_sens();
        "reset_both":   test_reset_both();
        "clear":        test_clear();
        "contention":   test_contention();
        "window":       test_window();
        "race":         test_race();
        "backpressure": test_backpressure();
        default:        fail($sformatf("unknown test %s", names[index]));
      endcase
    end

    wait_responses_idle();
    wait_cycles(40);
    if (outstanding.size() != 0) begin
      fail($sformatf("%0d responses still outstanding at the end", outstanding.size()));
    end
    $display("CHECK %0d responses, latency %0d to %0d cycles", responses_checked,
             (responses_checked > 0) ? latency_min : 0, latency_max);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
