// ============================================================================
// hmc_output_props.sv : invariants behind the evaluator's output clock gate
// ============================================================================

// The output register of hmc8lp is clocked only for a response and the
// cycle after it. That equals the free-running register of hmc8 only while
// an idle stage carries tag zero and no result, which these assertions state.
module hmc_output_props #(
  parameter int LAST  = 27,
  parameter int FIRST = 3
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic [LAST:FIRST]      resp_valid,
  input logic [LAST:FIRST][1:0] resp_tag,
  input logic [6:1]             fetch_valid,
  input logic [LAST:7]          compute_valid,
  input logic                   corr_valid,
  input logic [1:0]             corr_tag,
  input logic [63:0]            corr_data
);

  // The proof starts in reset, held until the first clk edge. After it
  // rst_n, test_mode and every input are free.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (rst_n) begin
      for (int k = FIRST; k <= LAST; k++) begin
        assert (resp_valid[k] || resp_tag[k] == 2'd0);
      end
      for (int k = FIRST; k <= 6; k++) begin
        assert (!fetch_valid[k] || resp_valid[k]);
      end
      for (int k = 7; k <= LAST; k++) begin
        assert (!compute_valid[k] || resp_valid[k]);
      end
      assert (corr_valid || (corr_tag == 2'd0 && corr_data == 64'd0));
    end
  end

endmodule

bind hmc_evaluator hmc_output_props #(.LAST(LAST), .FIRST(CYCLE_MEMORY)) u_output_props (.*);
