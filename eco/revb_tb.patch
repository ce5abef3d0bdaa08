# revb_tb.patch : revision B testbench cases
--- a/tb/hmc_tb.sv
+++ b/tb/hmc_tb.sv
@@ -2430,8 +2430,8 @@
     expect_acc(full_node);
     $display("CHECK node %0d saturated at a count of 255", full_node);
 
-    // Revision A reads COUNT_SAT as 0 after samples met the saturated count
-    read_check({8'h00, REG_STATUS}, 64'd0, 64'h0000_0000_0000_000C);
+    // Revision B sets COUNT_SAT once samples met the saturated count
+    read_check({8'h00, REG_STATUS}, 64'h0000_0000_0000_0008, 64'h0000_0000_0000_000C);
 
     // Height reads while the refresher fills
     write_register(REG_CAL_CAP, 32'h0000_4000);
@@ -2969,6 +2969,8 @@
              (full_edges[0] > 0 && full_edges[1] > 0) ? cycle - full_cycle : 0);
   endtask
 
+  `include "hmc_tb_revb.svh"
+
   // --------------------------------------------------------------------------
   // Main
   // --------------------------------------------------------------------------
@@ -3051,8 +3053,16 @@
         "reset_sens":   test_reset_sens();
         "reset_both":   test_reset_both();
         "clear":        test_clear();
-        "contention":   test_contention();
-        "window":       test_window();
+        "contention":   begin
+          test_contention();
+          test_count_sat();
+        end
+        "window":       begin
+          test_window();
+          test_patch_hold();
+        end
+        "patch_hold":   test_patch_hold();
+        "count_sat":    test_count_sat();
         "race":         test_race();
         "backpressure": test_backpressure();
         default:        fail($sformatf("unknown test %s", names[index]));
--- a/tb/hmc_tb_revb.svh
+++ b/tb/hmc_tb_revb.svh
@@ -0,0 +1,406 @@
+// ============================================================================
+// hmc_tb_revb.svh : revision B cases of the top-level testbench
+// ============================================================================
+
+  // --------------------------------------------------------------------------
+  // Revision B constants
+  // --------------------------------------------------------------------------
+
+  // The first word of column 0 of a rewrite is written this many rising clk
+  // edges after the transfer of the REFRESH_CTRL write that enables
+  // rewrites, with the refresher idle and the height banks free. Measured on
+  // the design.
+  localparam int REWRITE_FIRST_START = 17;
+  localparam int PATCH_CYCLES        = 4;
+
+  // Patch write starts against a shot, in cycles of the shot
+  localparam int HOLD_FIRST_OFFSET   = -4;
+  localparam int HOLD_LAST_OFFSET    = 8;
+
+  // Packet transfers against the first clk edge after a sample transfer
+  localparam int SET_FIRST_OFFSET    = 1;
+  localparam int SET_LAST_OFFSET     = 12;
+
+  // --------------------------------------------------------------------------
+  // Unknown values at the response port
+  // --------------------------------------------------------------------------
+
+  // Only a four-state simulator shows them, as from the 2P model's read of a
+  // word in the cycle of its write
+  always @(posedge clk) begin : unknown_monitor
+    if (checks_armed && rst_n && $isunknown({corr_valid, corr_tag, corr_data})) begin
+      fail($sformatf("unknown response: corr_valid %b corr_tag %b corr_data %h", corr_valid,
+                     corr_tag, corr_data));
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Test: patch write hold
+  // --------------------------------------------------------------------------
+
+  task automatic wait_refresh_idle();
+    logic [63:0] status;
+    int          polls;
+    polls = 0;
+    do begin
+      read_status(status);
+      polls++;
+    end while (status[STATUS_REFRESHING] && polls < 200);
+    if (polls >= 200) begin
+      fail("the refresher did not become idle");
+    end
+  endtask
+
+  // Waits at the falling edge before the given transfer cycle
+  task automatic wait_transfer_cycle(input longint target, input string what);
+    while (cycle < target - 1) begin
+      @(negedge clk);
+    end
+    if (cycle != target - 1 || !shot_ready) begin
+      fail($sformatf("%s: transfer cycle %0d cannot be met (cycle %0d, shot_ready %0d)", what,
+                     target, cycle, shot_ready));
+    end
+  endtask
+
+  // The first word of patch (F, column) of a rewrite is written in cycle
+  // offset of a shot that reads the patch. The row's patches start every
+  // four cycles, so some start of the slot falls in the shot's cycles 1 to 6
+  // at every offset, and revision B abandons the rest of the row each time.
+  task automatic hold_trial(input int row, input int offset);
+    int          column;
+    int          tries;
+    int          id;
+    bit          accepted;
+    bit          ok;
+    logic [47:0] body;
+    logic [63:0] old_word;
+    logic [63:0] new_word;
+    logic [63:0] expected;
+    logic [63:0] data;
+    logic [1:0]  tag;
+    logic [63:0] status;
+    int          passes_before;
+    int          polls;
+    longint      enable_cycle;
+    longint      start_cycle;
+    longint      row_end_cycle;
+    string       what;
+    string       answer;
+
+    column = random_range(8, 27);
+    body   = shot_body(row, column, 16'(random_word()), 16'(random_word()), 3'(random_word()),
+                       3'(random_word()));
+    what   = $sformatf("patch hold offset %0d patch (%0d, %0d)", offset, row, column);
+
+    // Fresh heights under the patch
+    old_word = model.correction(body);
+    tries    = 0;
+    do begin
+      for (int node_row = row - 1; node_row <= row + 2; node_row++) begin
+        for (int node_column = column - 1; node_column <= column + 2; node_column++) begin
+          write_height(node_row * GRID + node_column, random_range(-30000, 30000));
+        end
+      end
+      new_word = model.correction(body);
+      tries++;
+    end while (new_word == old_word && tries < 4);
+    if (new_word == old_word) begin
+      fail($sformatf("%s: no heights found that change the correction", what));
+    end
+
+    read_status(status);
+    passes_before = int'(status[55:48]);
+
+    // Rewrites on, fills off
+    write_register(REG_REFRESH_CTRL, 32'h0000_0002);
+    enable_cycle  = last_xfer_cycle;
+    start_cycle   = enable_cycle + REWRITE_FIRST_START + PATCH_CYCLES * column;
+    row_end_cycle = enable_cycle + REWRITE_FIRST_START + PATCH_CYCLES * GRID;
+
+    // Shot at the chosen offset
+    expected = (offset <= 0) ? new_word : old_word;
+    wait_transfer_cycle(start_cycle - offset, what);
+    send_packet(TAG_SHOT, body, 1, RESP_CORR, expected, ALL_BITS, 1'b1, id, accepted);
+    if (last_xfer_cycle != start_cycle - offset) begin
+      fail($sformatf("%s: shot taken in cycle %0d, not %0d", what, last_xfer_cycle,
+                     start_cycle - offset));
+    end
+
+    // No pass counted at the row's end
+    wait_transfer_cycle(row_end_cycle + 8, what);
+    read_status(status);
+    if (int'(status[55:48]) != passes_before) begin
+      fail($sformatf("%s: REFRESH_PASSES %0d to %0d, the rewrite of row %0d was not abandoned",
+                     what, passes_before, status[55:48], row));
+    end
+    wait_response(id, tag, data, ok);
+    if (data == old_word) begin
+      answer = "old patch";
+    end else if (data == new_word) begin
+      answer = "new patch";
+    end else begin
+      answer = "neither";
+    end
+
+    // Row rewritten again
+    polls = 0;
+    while (int'(status[55:48]) == passes_before && polls < 100) begin
+      wait_cycles(16);
+      read_status(status);
+      polls++;
+    end
+    if (polls >= 100) begin
+      fail($sformatf("%s: row %0d was not rewritten after the refusal", what, row));
+    end
+    write_register(REG_REFRESH_CTRL, 32'h0000_0000);
+    wait_refresh_idle();
+
+    // New patches after the rewrite
+    send_packet(TAG_SHOT, body, 1, RESP_CORR, new_word, ALL_BITS, 1'b0, id, accepted);
+    body = shot_body(row, random_range(0, GRID - 1), 16'(random_word()), 16'(random_word()),
+                     3'(random_word()), 3'(random_word()));
+    send_packet(TAG_SHOT, body, 1, RESP_CORR, model.correction(body), ALL_BITS, 1'b0, id,
+                accepted);
+    wait_responses_idle();
+    $display("CHECK %s: %s, REFRESH_PASSES %0d to %0d", what, answer, passes_before,
+             status[55:48]);
+  endtask
+
+  task automatic test_patch_hold();
+    int row;
+
+    wait_quiet();
+    write_register(REG_REFRESH_CTRL, 32'h0000_0001);
+    row = random_range(1, 27);
+    write_random_heights(row - 1, 4, 30000);
+    write_random_gains();
+
+    // Row F fills first. Fills then stop, and with its slot the only filled
+    // one every rewrite is one of row F.
+    start_sweep(row, 1'b0);
+    while (!shot_ready) begin
+      @(negedge clk);
+    end
+    write_register(REG_REFRESH_CTRL, 32'h0000_0000);
+    wait_refresh_idle();
+
+    for (int offset = HOLD_FIRST_OFFSET; offset <= HOLD_LAST_OFFSET; offset++) begin
+      hold_trial(row, offset);
+    end
+    write_register(REG_REFRESH_CTRL, 32'h0000_0001);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Test: COUNT_SAT
+  // --------------------------------------------------------------------------
+
+  // One sample, driven from a falling sens_clk edge. Returns at its transfer
+  // with the cycle of the next rising clk edge. near is set when a clk edge
+  // lies within 50 ps of the transfer, because the order of capture is then
+  // the simulator's.
+  task automatic drive_sample(input int sensor, input int node, input logic [15:0] raw,
+                              output longint first_cycle, output bit near);
+    logic ready;
+    real  clk_phase;
+    @(negedge sens_clk);
+    while ((sensor == 0) ? !sens_cap_ready : !sens_opt_ready) begin
+      @(negedge sens_clk);
+    end
+    set_sensor(sensor, 1'b1, {node[9:0], 6'd0, raw});
+    @(posedge sens_clk);
+    ready       = (sensor == 0) ? sens_cap_ready : sens_opt_ready;
+    first_cycle = cycle + 1;
+    clk_phase   = phase_of($realtime, clk_low_ns, period_ns);
+    near        = clk_phase < 0.05 || clk_phase > period_ns - 0.05;
+    if (!ready) begin
+      fail($sformatf("sample to node %0d not taken", node));
+    end
+    fork
+      begin
+        @(negedge sens_clk);
+        set_sensor(sensor, 1'b0, random_word());
+      end
+    join_none
+  endtask
+
+  task automatic send_sample(input int sensor, input int node, input logic [15:0] raw);
+    longint first_cycle;
+    bit     near;
+    drive_sample(sensor, node, raw, first_cycle, near);
+    model.accumulate(node, calibrate(raw, cal_gain[sensor], cal_offset[sensor]));
+    wait_cycles(40);
+  endtask
+
+  task automatic expect_sticky(input logic [3:0] bits, input string what);
+    logic [63:0] status;
+    read_status(status);
+    if (status[3:0] != bits) begin
+      fail($sformatf("%s: sticky bits %b, expected %b", what, status[3:0], bits));
+    end
+  endtask
+
+  task automatic write_status(input logic [31:0] data);
+    bit accepted;
+    write_word({8'h00, REG_STATUS}, data, accepted);
+  endtask
+
+  task automatic reserved_packet();
+    int id;
+    bit accepted;
+    send_packet(TAG_RSVD, junk_body(), 1, RESP_RSVD, 64'd0, ALL_BITS, 1'b0, id, accepted);
+  endtask
+
+  // Node of one accumulator macro driven to a count of 255, then samples
+  // that meet the saturated count
+  task automatic count_sat_on_macro(input int macro, input bit by_samples);
+    int    sensor;
+    int    node;
+    int    other;
+    string what;
+    string method;
+
+    sensor = macro;
+    node   = random_range(0, 15) * GRID + 2 * random_range(0, 15) + macro;
+    other  = node + GRID;
+    what   = $sformatf("acc%0d node %0d", macro, node);
+    write_status(32'h0000_000F);
+    expect_sticky(4'b0000, {what, ", after a clear of every sticky bit"});
+
+    method = "by a packet";
+    if (by_samples) begin
+      method = "by samples";
+      write_acc(node, {8'd250, 24'(random_range(-100000, 100000))});
+      for (int count = 0; count < 5; count++) begin
+        send_sample(sensor, node, 16'(random_word()));
+      end
+      expect_acc(node);
+      expect_sticky(4'b0000, {what, ", count raised to 255 by samples"});
+    end else begin
+      write_acc(node, {8'd255, 24'(random_range(-8000000, 8000000))});
+      expect_sticky(4'b0000, {what, ", count 255 written by a packet"});
+    end
+
+    // First sample on the count
+    send_sample(sensor, node, 16'(random_word()));
+    expect_acc(node);
+    expect_sticky(4'b1000, {what, ", one sample on the saturated count"});
+
+    // Held over traffic and other clears
+    reserved_packet();
+    expect_sticky(4'b1010, {what, ", after a reserved tag"});
+    write_status(32'h0000_0007);
+    expect_sticky(4'b1000, {what, ", after a clear of bits 0 to 2"});
+    write_status(32'h0000_0000);
+    expect_sticky(4'b1000, {what, ", after a write of 0"});
+    write_acc(other, {8'd1, 24'(random_range(-1000, 1000))});
+    for (int count = 0; count < 6; count++) begin
+      send_sample(sensor, other, 16'(random_word()));
+      expect_acc(node);
+    end
+    expect_acc(other);
+    expect_sticky(4'b1000, {what, ", after samples to node ", $sformatf("%0d", other)});
+
+    // Clear of bit 3 alone, then set again
+    reserved_packet();
+    write_status(32'h0000_0008);
+    expect_sticky(4'b0010, {what, ", after a clear of bit 3"});
+    expect_sticky(4'b0010, {what, ", read again"});
+    send_sample(sensor, node, 16'(random_word()));
+    expect_sticky(4'b1010, {what, ", next sample on the saturated count"});
+    expect_acc(node);
+    $display("CHECK COUNT_SAT on %s, count 255 %s", what, method);
+  endtask
+
+  // A status read and a clearing write, each transferred at the same offset
+  // from a sample to a saturated node. The read shows the bit only when the
+  // set came before its cycle 2, and the bit stays after the write only when
+  // the set came in or after its cycle 2. The two therefore differ at every
+  // offset.
+  task automatic count_sat_same_cycle(input int macro);
+    int          node;
+    int          id;
+    bit          ok;
+    bit          near;
+    logic [1:0]  tag;
+    logic [63:0] data;
+    logic [63:0] status;
+    longint      first_cycle;
+    longint      transfer_cycle;
+    bit          read_bit  [SET_LAST_OFFSET + 1];
+    bit          clear_bit [SET_LAST_OFFSET + 1];
+    int          read_ones;
+    string       trace;
+
+    node = 20 * GRID + 2 * random_range(0, 15) + macro;
+    write_acc(node, {8'd255, 24'(random_range(-8000000, 8000000))});
+    read_ones = 0;
+    trace     = "";
+    for (int offset = SET_FIRST_OFFSET; offset <= SET_LAST_OFFSET; offset++) begin
+      for (int kind = 0; kind < 2; kind++) begin
+        do begin
+          write_status(32'h0000_0008);
+          wait_cycles(ii);
+          drive_sample(macro, node, 16'(random_word()), first_cycle, near);
+          if (near) begin
+            wait_cycles(32);
+          end
+        end while (near);
+        wait_transfer_cycle(first_cycle + offset, "COUNT_SAT offset");
+        if (kind == 0) begin
+          read_keep({8'h00, REG_STATUS}, id);
+          transfer_cycle = last_xfer_cycle;
+          wait_response(id, tag, data, ok);
+          read_bit[offset] = data[STATUS_COUNT_SAT];
+        end else begin
+          write_status(32'h0000_0008);
+          transfer_cycle = last_xfer_cycle;
+          wait_cycles(32);
+          read_status(status);
+          clear_bit[offset] = status[STATUS_COUNT_SAT];
+        end
+        if (transfer_cycle != first_cycle + offset) begin
+          fail($sformatf("COUNT_SAT offset %0d: packet taken in cycle %0d, not %0d", offset,
+                         transfer_cycle, first_cycle + offset));
+        end
+      end
+      read_ones += int'(read_bit[offset]);
+      trace = {trace, $sformatf(" %0d%0d", read_bit[offset], clear_bit[offset])};
+      if (read_bit[offset] == clear_bit[offset]) begin
+        fail($sformatf("acc%0d: read and clear %0d cycles after the sample gave %0d and %0d",
+                       macro, offset, read_bit[offset], clear_bit[offset]));
+      end
+    end
+    if (read_ones == 0 || read_ones == SET_LAST_OFFSET - SET_FIRST_OFFSET + 1) begin
+      fail($sformatf("acc%0d: the offsets %0d to %0d do not straddle the set", macro,
+                     SET_FIRST_OFFSET, SET_LAST_OFFSET));
+    end
+    expect_acc(node);
+    $display("CHECK COUNT_SAT set against read and clear on acc%0d, offsets %0d to %0d:%s", macro,
+             SET_FIRST_OFFSET, SET_LAST_OFFSET, trace);
+  endtask
+
+  task automatic test_count_sat();
+    wait_quiet();
+    count_sat_on_macro(0, 1'b0);
+    count_sat_on_macro(1, 1'b1);
+    count_sat_on_macro(0, 1'b1);
+    count_sat_on_macro(1, 1'b0);
+    count_sat_same_cycle(0);
+    count_sat_same_cycle(1);
+
+    // Kept by CLEAR, reset by rst_n
+    write_status(32'h0000_000F);
+    write_acc(1, 32'hFF00_0000);
+    send_sample(1, 1, 16'd1);
+    expect_sticky(4'b1000, "before a clear");
+    issue_clear();
+    wait_quiet();
+    expect_sticky(4'b1000, "after a clear");
+    step_off_edges();
+    assert_core_reset();
+    #(200.0);
+    release_core_reset();
+    @(negedge clk);
+    check_after_core_reset(1'b0);
+    $display("CHECK COUNT_SAT kept by a clear, reset by rst_n");
+  endtask
