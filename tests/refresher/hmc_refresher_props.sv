// ============================================================================
// hmc_refresher_props.sv : refresher properties, bound into hmc_refresher
// ============================================================================
// Compiled with the RTL and tests/measure/fill_tb.sv by make window-props,
// which fails on any $error. A fill patch is chosen only for a slot that is
// not filled, and the last patch of a row stays issued while it is written,
// so no fill patch may start on a row that is already filled, unless a
// window event has made the write stale.

module hmc_refresher_props (
  input logic       clk,
  input logic       rst_n,
  input logic       start_ok,
  input logic       wr_rewrite,
  input logic       wr_stale,
  input logic [1:0] wr_slot,
  input logic [3:0] slot_filled,
  input logic [3:0] slot_event
);

  always @(posedge clk) begin
    if (rst_n && start_ok && !wr_rewrite && !wr_stale && !slot_event[wr_slot] && slot_filled[wr_slot]) begin
      $error("fill patch of slot %0d started on a filled row", wr_slot);
    end
  end

endmodule

bind hmc_refresher hmc_refresher_props u_props (
  .clk         (clk),
  .rst_n       (rst_n),
  .start_ok    (start_ok),
  .wr_rewrite  (wr_rewrite),
  .wr_stale    (wr_stale),
  .wr_slot     (wr_slot),
  .slot_filled (slot_filled),
  .slot_event  (slot_event)
);
