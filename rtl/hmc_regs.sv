// ============================================================================
// hmc_regs.sv : configuration registers and status word
// ============================================================================

module hmc_regs #(
  parameter int NUM_MAC = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        c_wr,
  input  logic [7:0]  c_addr,
  input  logic [31:0] c_wdata,
  output logic [63:0] c_rdata,
  input  logic        e_wr,
  input  logic [7:0]  e_addr,
  input  logic [15:0] e_wdata,
  output logic [15:0] e_rdata,

  input  logic        ev_window_miss,
  input  logic        ev_rsvd_tag,
  input  logic        ev_rsvd_sample,
  // Connected by the revision B change only
  // verilator lint_off UNUSEDSIGNAL
  input  logic        ev_count_sat,
  // verilator lint_on UNUSEDSIGNAL

  input  logic        clearing,
  input  logic        fit_running,
  input  logic        refreshing,
  input  logic [4:0]  last_row,
  input  logic        last_valid,
  input  logic        descending,
  input  logic [4:0]  window_base,
  input  logic [15:0] sweep_count,
  input  logic [7:0]  refresh_passes,

  output logic [15:0] cap_gain,
  output logic [15:0] cap_offset,
  output logic [15:0] opt_gain,
  output logic [15:0] opt_offset,
  output logic [3:0]  k_data,
  output logic [3:0]  k_bend,
  output logic [1:0]  fit_mode,
  output logic [7:0]  fit_sweeps,
  output logic        fit_start,
  output logic        fill_en,
  output logic        rewrite_en,
  output logic        sweep_start,
  output logic [4:0]  sweep_row,
  output logic        sweep_desc,
  output logic        clear_start,
  output logic [15:0] k_focus,
  output logic [15:0] k_magx,
  output logic [15:0] k_magy,
  output logic [15:0] k_rot,
  output logic [15:0] offset_focus
);

  import hmc_pkg::*;

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  logic status_wr;
  logic cal_cap_wr;
  logic cal_opt_wr;
  logic fit_shift_wr;
  logic refresh_ctrl_wr;

  assign status_wr       = c_wr & (c_addr == REG_STATUS);
  assign cal_cap_wr      = c_wr & (c_addr == REG_CAL_CAP);
  assign cal_opt_wr      = c_wr & (c_addr == REG_CAL_OPT);
  assign fit_shift_wr    = c_wr & (c_addr == REG_FIT_SHIFT);
  assign fit_start       = c_wr & (c_addr == REG_FIT_CTRL);
  assign refresh_ctrl_wr = c_wr & (c_addr == REG_REFRESH_CTRL);
  assign sweep_start     = c_wr & (c_addr == REG_SWEEP_START);
  assign clear_start     = c_wr & (c_addr == REG_CLEAR);

  // --------------------------------------------------------------------------
  // Shift clamping
  // --------------------------------------------------------------------------

  logic [3:0] k_data_new;
  logic [3:0] k_bend_new;

  always_comb begin
    k_data_new = c_wdata[3:0];
    if (k_data_new < K_DATA_MIN) begin
      k_data_new = K_DATA_MIN;
    end else if (k_data_new > K_DATA_MAX) begin
      k_data_new = K_DATA_MAX;
    end
  end

  always_comb begin
    k_bend_new = c_wdata[11:8];
    if (k_bend_new < K_BEND_MIN) begin
      k_bend_new = K_BEND_MIN;
    end else if (k_bend_new > K_BEND_MAX) begin
      k_bend_new = K_BEND_MAX;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic        cfg_clk;
  logic [15:0] fit_ctrl;
  logic [4:0]  sweep_row_q;
  logic        sweep_desc_q;

  hmc_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (c_wr | e_wr),
    .test_enable (test_mode),
    .gclk        (cfg_clk)
  );

  // Group C, cycle 2
  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_gain     <= 16'h4000;
      cap_offset   <= 16'h0000;
      opt_gain     <= 16'h4000;
      opt_offset   <= 16'h0000;
      k_data       <= 4'd8;
      k_bend       <= 4'd8;
      fit_ctrl     <= 16'h0000;
      fill_en      <= 1'b1;
      rewrite_en   <= 1'b0;
      sweep_row_q  <= 5'd0;
      sweep_desc_q <= 1'b0;
    end else begin
      if (cal_cap_wr) begin
        cap_gain   <= c_wdata[15:0];
        cap_offset <= c_wdata[31:16];
      end
      if (cal_opt_wr) begin
        opt_gain   <= c_wdata[15:0];
        opt_offset <= c_wdata[31:16];
      end
      if (fit_shift_wr) begin
        k_data <= k_data_new;
        k_bend <= k_bend_new;
      end
      if (fit_start) begin
        fit_ctrl <= c_wdata[15:0];
      end
      if (refresh_ctrl_wr) begin
        fill_en    <= c_wdata[0];
        rewrite_en <= c_wdata[1];
      end
      if (sweep_start) begin
        sweep_row_q  <= c_wdata[4:0];
        sweep_desc_q <= c_wdata[8];
      end
    end
  end

  // Group E, cycle 17
  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      k_focus      <= 16'h1000;
      k_magx       <= 16'h1000;
      k_magy       <= 16'h1000;
      k_rot        <= 16'h1000;
      offset_focus <= 16'h0000;
    end else if (e_wr) begin
      case (e_addr)
        REG_K_FOCUS:      k_focus      <= e_wdata;
        REG_K_MAGX:       k_magx       <= e_wdata;
        REG_K_MAGY:       k_magy       <= e_wdata;
        REG_K_ROT:        k_rot        <= e_wdata;
        REG_OFFSET_FOCUS: offset_focus <= e_wdata;
        default:          ;
      endcase
    end
  end

  // The written value is passed through while a start pulse is high, because
  // the window takes sweep_row and sweep_desc together with sweep_start.
  assign fit_mode   = fit_start   ? c_wdata[1:0]  : fit_ctrl[1:0];
  assign fit_sweeps = fit_start   ? c_wdata[15:8] : fit_ctrl[15:8];
  assign sweep_row  = sweep_start ? c_wdata[4:0]  : sweep_row_q;
  assign sweep_desc = sweep_start ? c_wdata[8]    : sweep_desc_q;

  // --------------------------------------------------------------------------
  // Sticky status bits
  // --------------------------------------------------------------------------

  logic [2:0] sticky;
  logic [2:0] sticky_set;
  logic [2:0] sticky_clear;
  logic       count_sat;

  always_comb begin
    sticky_set                     = 3'b000;
    sticky_set[STATUS_WINDOW_MISS] = ev_window_miss;
    sticky_set[STATUS_RSVD_TAG]    = ev_rsvd_tag;
    sticky_set[STATUS_RSVD_SAMPLE] = ev_rsvd_sample;
  end

  assign sticky_clear = {3{status_wr}} & c_wdata[2:0];

  // A set wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 3'b000;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // Revision A ties COUNT_SAT low through a kept cell. The revision B metal
  // change moves its output net to a spare flip-flop.
  sg13g2_buf_1 u_count_sat_keep (
    .A (1'b0),
    .X (count_sat)
  );

  // --------------------------------------------------------------------------
  // Status word
  // --------------------------------------------------------------------------

  logic [63:0] status;

  always_comb begin
    status                     = 64'd0;
    status[2:0]                = sticky;
    status[STATUS_COUNT_SAT]   = count_sat;
    status[STATUS_CLEARING]    = clearing;
    status[STATUS_FIT_RUNNING] = fit_running;
    status[STATUS_REFRESHING]  = refreshing;
    status[20:16]              = last_row;
    status[21]                 = last_valid;
    status[22]                 = descending;
    status[28:24]              = window_base;
    status[47:32]              = sweep_count;
    status[55:48]              = refresh_passes;
    status[59:56]              = 4'(NUM_MAC);
    status[63:60]              = VERSION;
  end

  // --------------------------------------------------------------------------
  // Read multiplexers
  // --------------------------------------------------------------------------

  always_comb begin
    case (c_addr)
      REG_STATUS:       c_rdata = status;
      REG_CAL_CAP:      c_rdata = {32'd0, cap_offset, cap_gain};
      REG_CAL_OPT:      c_rdata = {32'd0, opt_offset, opt_gain};
      REG_FIT_SHIFT:    c_rdata = {52'd0, k_bend, 4'd0, k_data};
      REG_FIT_CTRL:     c_rdata = {48'd0, fit_ctrl};
      REG_REFRESH_CTRL: c_rdata = {62'd0, rewrite_en, fill_en};
      REG_SWEEP_START:  c_rdata = {55'd0, sweep_desc_q, 3'd0, sweep_row_q};
      default:          c_rdata = 64'd0;
    endcase
  end

  always_comb begin
    case (e_addr)
      REG_K_FOCUS:      e_rdata = k_focus;
      REG_K_MAGX:       e_rdata = k_magx;
      REG_K_MAGY:       e_rdata = k_magy;
      REG_K_ROT:        e_rdata = k_rot;
      REG_OFFSET_FOCUS: e_rdata = offset_focus;
      default:          e_rdata = 16'd0;
    endcase
  end

endmodule
