// ============================================================================
// hmc_eval_array.sv : multiply-add units and delay registers by schedule
// ============================================================================

module hmc_eval_array
  import hmc_schedule_pkg::*;
#(
  parameter int NUM_MAC = 8
) (
  input  logic        clk,
  input  logic [27:2] live,
  input  logic [63:0] patch_rdata,
  input  logic [15:0] frac_u,
  input  logic [15:0] frac_v,
  input  logic [15:0] k_focus,
  input  logic [15:0] k_magx,
  input  logic [15:0] k_magy,
  input  logic [15:0] k_rot,
  input  logic [15:0] offset_focus,
  output logic [63:0] correction
);

  localparam plan_t PLAN = plan_entry(NUM_MAC);

  logic signed [20:0] source [SRC_COUNT];
  logic signed [20:0] result [NUM_MAC];
  logic        [15:0] gain_copy [5];

  // --------------------------------------------------------------------------
  // Gain copies
  // --------------------------------------------------------------------------

  // The schedule reads these copies only in cycles in which a write at the
  // end of cycle 17 reaches exactly the packets accepted after it, this
  // register's cycle included.
  always_ff @(posedge clk) begin
    gain_copy[0] <= k_focus;
    gain_copy[1] <= k_magx;
    gain_copy[2] <= k_magy;
    gain_copy[3] <= k_rot;
    gain_copy[4] <= offset_focus;
  end

  // --------------------------------------------------------------------------
  // Source bus
  // --------------------------------------------------------------------------

  assign source[SRC_ZERO] = '0;
  assign source[SRC_U]    = 21'(frac_u);
  assign source[SRC_V]    = 21'(frac_v);

  for (genvar l = 0; l < 4; l++) begin : g_patch
    assign source[SRC_PATCH + l] = 21'(signed'(patch_rdata[16 * l +: 16]));
  end

  for (genvar g = 0; g < 5; g++) begin : g_gain
    assign source[SRC_GAIN + g] = 21'(signed'(gain_copy[g]));
  end

  for (genvar m = 0; m < UNIT_MAX; m++) begin : g_result
    if (m < NUM_MAC) begin : g_present
      assign source[SRC_RESULT + m] = result[m];
    end else begin : g_absent
      assign source[SRC_RESULT + m] = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Delay registers
  // --------------------------------------------------------------------------

  for (genvar h = 0; h < HOLD_MAX; h++) begin : g_hold
    localparam hold_t HOLD = hold_entry(NUM_MAC, h);

    if (h < PLAN.hold_count) begin : g_used
      logic signed [20:0]           next;
      logic        [HOLD.width-1:0] store;

      case (HOLD.kind)
        HOLD_TRIPLE: begin : g_triple
          assign next = source[HOLD.src] + (source[HOLD.src] <<< 1);
        end
        HOLD_DIFF: begin : g_diff
          assign next = source[HOLD.src] - source[HOLD.src2];
        end
        HOLD_SATURATE: begin : g_saturate
          assign next = (source[HOLD.src] > 21'sd32767)  ? 21'sd32767  :
                        (source[HOLD.src] < -21'sd32768) ? -21'sd32768 : source[HOLD.src];
        end
        default: begin : g_copy
          assign next = source[HOLD.src];
        end
      endcase

      always_ff @(posedge clk) begin
        if (live[HOLD.cycle]) begin
          store <= next[HOLD.width-1:0];
        end
      end

      if (HOLD.is_unsigned != 0) begin : g_zero_extend
        assign source[SRC_HOLD + h] = 21'(store);
      end else begin : g_sign_extend
        assign source[SRC_HOLD + h] = 21'(signed'(store));
      end
    end else begin : g_unused
      assign source[SRC_HOLD + h] = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Multiply-add units
  // --------------------------------------------------------------------------

  for (genvar m = 0; m < NUM_MAC; m++) begin : g_unit
    logic [OP_COUNT-1:0][17:0] a_term;
    logic [OP_COUNT-1:0][18:0] b_term;
    logic [OP_COUNT-1:0][20:0] c_term;
    logic [OP_COUNT-1:0]       gain_term;
    logic signed [17:0]        a;
    logic signed [18:0]        b;
    logic signed [20:0]        c;
    logic                      gain;

    // Operand selects, one term per operation of this unit
    for (genvar i = 0; i < OP_COUNT; i++) begin : g_op
      localparam op_t OP = op_entry(NUM_MAC, i);

      if (OP.unit == m) begin : g_mine
        logic [20:0] addend;
        logic        issue;
        logic        finish;

        // Local copies of the stage tokens, taken one stage earlier, keep
        // the tokens' fan-out off the multiplier path. A copy that is 1
        // holds the clock gate open, so it is always cleared on time.
        always_ff @(posedge clk) begin
          issue  <= live[OP.cycle - 1];
          finish <= issue;
        end

        if (OP.c_double != 0) begin : g_double
          assign addend = source[OP.c] <<< 1;
        end else begin : g_single
          assign addend = source[OP.c];
        end

        assign a_term[i]    = {18{issue}} & source[OP.a][17:0];
        assign b_term[i]    = {19{issue}} & source[OP.b][18:0];
        assign c_term[i]    = {21{finish}} & addend;
        assign gain_term[i] = finish & (OP.gain != 0);
      end else begin : g_other
        assign a_term[i]    = '0;
        assign b_term[i]    = '0;
        assign c_term[i]    = '0;
        assign gain_term[i] = 1'b0;
      end
    end

    always_comb begin
      a = '0;
      b = '0;
      c = '0;
      for (int i = 0; i < OP_COUNT; i++) begin
        a = a | a_term[i];
        b = b | b_term[i];
        c = c | c_term[i];
      end
    end

    assign gain = |gain_term;

    hmc_mac u_mac (
      .clk    (clk),
      .a      (a),
      .b      (b),
      .c      (c),
      .gain   (gain),
      .result (result[m])
    );
  end

  // --------------------------------------------------------------------------
  // Correction fields
  // --------------------------------------------------------------------------

  assign correction = {source[PLAN.rot][15:0], source[PLAN.magy][15:0],
                       source[PLAN.magx][15:0], source[PLAN.focus][15:0]};

endmodule
