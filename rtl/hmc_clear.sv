// ============================================================================
// hmc_clear.sv : accumulator and height memory clear sequencer
// ============================================================================

module hmc_clear (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       ingest_idle,
  input  logic       fitter_idle,
  input  logic       refresher_idle,
  output logic       clearing,
  output logic       hold,
  output logic       done,
  output logic       acc_we,
  output logic [8:0] acc_addr,
  output logic       hgt_we,
  output logic [7:0] hgt_addr
);

  logic       units_idle;
  logic       writing;
  logic [8:0] word;

  assign units_idle = ingest_idle & fitter_idle & refresher_idle;

  // Both flags come out of reset set, so the clear after reset needs no start.
  // A start during a clear is ignored, because nothing can write the memories
  // while hold is high and the running clear already zeroes every word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      hold     <= 1'b1;
      writing  <= 1'b0;
      word     <= 9'd0;
      done     <= 1'b0;
    end else begin
      done <= 1'b0;
      if (writing) begin
        word <= word + 9'd1;
        if (word == 9'd511) begin
          writing  <= 1'b0;
          hold     <= 1'b0;
          clearing <= 1'b0;
          done     <= 1'b1;
        end
      end else if (hold) begin
        if (units_idle) begin
          writing <= 1'b1;
        end
      end else if (start) begin
        clearing <= 1'b1;
        hold     <= 1'b1;
      end
    end
  end

  // Zero writes, heights in the first 256 cycles
  assign acc_we   = writing;
  assign acc_addr = word;
  assign hgt_we   = writing & ~word[8];
  assign hgt_addr = word[7:0];

endmodule
