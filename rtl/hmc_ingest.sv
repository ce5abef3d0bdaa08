// ============================================================================
// hmc_ingest.sv : sample calibration and accumulation
// ============================================================================

module hmc_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        cap_valid,
  output logic        cap_pop,
  input  logic [31:0] cap_data,
  input  logic        opt_valid,
  output logic        opt_pop,
  input  logic [31:0] opt_data,

  input  logic [15:0] cap_gain,
  input  logic [15:0] cap_offset,
  input  logic [15:0] opt_gain,
  input  logic [15:0] opt_offset,

  input  logic        hold,
  output logic        idle,
  output logic        rsvd_sample,
  output logic        count_sat,

  input  logic [1:0]  pkt_notice,
  input  logic        pkt_req,
  input  logic        pkt_we,
  input  logic [9:0]  pkt_node,
  input  logic [31:0] pkt_wdata,
  output logic [31:0] pkt_rdata,

  input  logic        clr_we,
  input  logic [8:0]  clr_addr,

  input  logic        fit_req,
  input  logic [9:0]  fit_node,
  output logic        fit_gnt,
  output logic [31:0] fit_rdata
);

  // Source selection
  logic               last_opt;
  logic               take_opt;
  logic               pop;

  // Sample stage
  logic               sample_valid;
  logic [31:0]        sample_data;
  logic [15:0]        sample_gain;
  logic [15:0]        sample_offset;
  logic               sample_reserved;
  logic               sample_ready;
  logic signed [15:0] raw;
  logic signed [23:0] partial_low;
  logic signed [23:0] partial_high;

  // Product stage
  logic               product_valid;
  logic [9:0]         product_node;
  logic signed [15:0] product_offset;
  logic signed [23:0] product_low;
  logic signed [23:0] product_high;
  logic               product_ready;
  logic signed [32:0] offset_sum;
  logic signed [18:0] scaled;
  logic signed [15:0] cal_next;

  // Calibrated stage, waiting for its macro
  logic               cal_valid;
  logic [9:0]         cal_node;
  logic signed [15:0] cal_value;
  logic               cal_ready;
  logic [1:0]         macro_busy;
  logic               issue;

  // Read stage
  logic               read_valid;
  logic               read_macro;
  logic [8:0]         read_addr;
  logic signed [15:0] read_cal;

  // Write stage
  logic               write_valid;
  logic               write_macro;
  logic [8:0]         write_addr;
  logic signed [15:0] write_cal;
  logic               write_bypass;
  logic               read_cancel;
  logic               write_cancel;
  logic [31:0]        stored;
  logic [31:0]        base;
  logic               saturated;
  logic [31:0]        updated;
  logic [31:0]        last_word;

  // Macro ports
  logic [31:0]        acc_rdata [0:1];
  logic [1:0]         acc_req;
  logic [1:0]         acc_we;
  logic [8:0]         acc_addr [0:1];
  logic [31:0]        acc_wdata [0:1];
  logic [1:0]         fit_gnt_macro;

  // Packet and fitter returns
  logic               pkt_read_d1;
  logic               pkt_read_d2;
  logic               pkt_macro_d1;
  logic               pkt_macro_d2;
  logic [31:0]        pkt_fresh;
  logic [31:0]        pkt_held;
  logic               fit_macro_d1;
  logic               fit_macro_d2;

  // --------------------------------------------------------------------------
  // Round robin and pop
  // --------------------------------------------------------------------------

  assign take_opt = opt_valid & (~cap_valid | ~last_opt);
  assign pop      = ~hold & sample_ready & (cap_valid | opt_valid);
  assign cap_pop  = pop & ~take_opt;
  assign opt_pop  = pop & take_opt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_opt <= 1'b0;
    end else if (pop) begin
      last_opt <= take_opt;
    end
  end

  // --------------------------------------------------------------------------
  // Reserved check and multiply
  // --------------------------------------------------------------------------

  assign sample_reserved = |sample_data[21:16];
  assign sample_ready    = ~sample_valid | sample_reserved | product_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else if (sample_ready) begin
      sample_valid <= pop;
    end
  end

  // Each sample takes the calibration in force when it is popped
  always_ff @(posedge clk) begin
    if (pop) begin
      sample_data   <= take_opt ? opt_data : cap_data;
      sample_gain   <= take_opt ? opt_gain : cap_gain;
      sample_offset <= take_opt ? opt_offset : cap_offset;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsvd_sample <= 1'b0;
    end else begin
      rsvd_sample <= sample_valid & sample_reserved;
    end
  end

  // The 16 x 16 product is split into two halves of the gain, added in the
  // next stage, to meet the slow corner.
  assign raw          = sample_data[15:0];
  assign partial_low  = raw * signed'({1'b0, sample_gain[7:0]});
  assign partial_high = raw * signed'({1'b0, sample_gain[15:8]});

  // --------------------------------------------------------------------------
  // Offset and saturation
  // --------------------------------------------------------------------------

  assign product_ready = ~product_valid | cal_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (product_ready) begin
      product_valid <= sample_valid & ~sample_reserved;
    end
  end

  always_ff @(posedge clk) begin
    if (product_ready && sample_valid) begin
      product_node   <= sample_data[31:22];
      product_offset <= sample_offset;
      product_low    <= partial_low;
      product_high   <= partial_high;
    end
  end

  // The offset enters above the shift, which leaves the floor unchanged
  assign offset_sum = 33'(product_low)
                    + (33'(product_high) <<< 8)
                    + (33'(product_offset) <<< 14);
  assign scaled     = offset_sum[32:14];

  always_comb begin
    if (scaled > 19'sd32767) begin
      cal_next = 16'sh7fff;
    end else if (scaled < -19'sd32768) begin
      cal_next = 16'sh8000;
    end else begin
      cal_next = scaled[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  // An update takes its macro in the read cycle and two cycles later. Both
  // must be free of a packet (announced two cycles ahead) and of the write of
  // the update issued two cycles earlier.
  for (genvar m = 0; m < 2; m++) begin : g_busy
    assign macro_busy[m] = pkt_notice[m]
                         | (pkt_req & (pkt_node[0] == m))
                         | clr_we
                         | (write_valid & (write_macro == m));
  end

  assign issue     = cal_valid & ~macro_busy[cal_node[0]];
  assign cal_ready = ~cal_valid | issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_valid <= 1'b0;
    end else if (cal_ready) begin
      cal_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cal_ready && product_valid) begin
      cal_node  <= product_node;
      cal_value <= cal_next;
    end
  end

  // --------------------------------------------------------------------------
  // Read, add and write
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid  <= issue;
      write_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_macro <= cal_node[0];
      read_addr  <= cal_node[9:1];
      read_cal   <= cal_value;
    end
  end

  // The word read missed the write of the update one cycle ahead when both
  // hit the same node. That update's result then replaces the read data.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      write_macro  <= read_macro;
      write_addr   <= read_addr;
      write_cal    <= read_cal;
      write_bypass <= write_valid
                    & (write_macro == read_macro)
                    & (write_addr == read_addr);
    end
  end

  // A packet write lands between the read and the write of an update issued
  // one cycle before it. That update is cancelled, so its sample counts as
  // ordered before the packet instead of overwriting it. No update is issued
  // in the packet's own cycle, so none can take the cancelled sum from the
  // bypass.
  assign read_cancel = read_valid
                     & pkt_req & pkt_we
                     & (pkt_node[0] == read_macro)
                     & (pkt_node[9:1] == read_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_cancel <= 1'b0;
    end else begin
      write_cancel <= read_cancel;
    end
  end

  // Count 255 drops the sample
  assign stored    = acc_rdata[write_macro];
  assign base      = write_bypass ? last_word : stored;
  assign saturated = &base[31:24];
  assign updated   = {base[31:24] + 8'd1, base[23:0] + {{8{write_cal[15]}}, write_cal}};

  always_ff @(posedge clk) begin
    if (write_valid) begin
      last_word <= saturated ? base : updated;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_sat <= 1'b0;
    end else begin
      count_sat <= write_valid & saturated;
    end
  end

  assign idle = hold
              & ~sample_valid
              & ~product_valid
              & ~cal_valid
              & ~read_valid
              & ~write_valid;

  // --------------------------------------------------------------------------
  // Accumulator macros, even columns in acc0 and odd ones in acc1
  // --------------------------------------------------------------------------

  for (genvar m = 0; m < 2; m++) begin : g_port
    hmc_ingest_arbiter u_arbiter (
      .pkt_req           (pkt_req & (pkt_node[0] == m)),
      .pkt_we            (pkt_we),
      .pkt_addr          (pkt_node[9:1]),
      .pkt_wdata         (pkt_wdata),
      .clr_we            (clr_we),
      .clr_addr          (clr_addr),
      .ingest_read       (issue & (cal_node[0] == m)),
      .ingest_read_addr  (cal_node[9:1]),
      .ingest_slot       (write_valid & (write_macro == m)),
      .ingest_write      (write_valid & (write_macro == m) & ~saturated & ~write_cancel),
      .ingest_write_addr (write_addr),
      .ingest_wdata      (updated),
      .fit_req           (fit_req & (fit_node[0] == m)),
      .fit_addr          (fit_node[9:1]),
      .fit_gnt           (fit_gnt_macro[m]),
      .req               (acc_req[m]),
      .we                (acc_we[m]),
      .addr              (acc_addr[m]),
      .wdata             (acc_wdata[m])
    );
  end

  hmc_acc_ram u_acc0 (
    .clk       (clk),
    .test_mode (test_mode),
    .req       (acc_req[0]),
    .we        (acc_we[0]),
    .addr      (acc_addr[0]),
    .wdata     (acc_wdata[0]),
    .rdata     (acc_rdata[0])
  );

  hmc_acc_ram u_acc1 (
    .clk       (clk),
    .test_mode (test_mode),
    .req       (acc_req[1]),
    .we        (acc_we[1]),
    .addr      (acc_addr[1]),
    .wdata     (acc_wdata[1]),
    .rdata     (acc_rdata[1])
  );

  // --------------------------------------------------------------------------
  // Packet and fitter read data
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_read_d1 <= 1'b0;
      pkt_read_d2 <= 1'b0;
    end else begin
      pkt_read_d1 <= pkt_req & ~pkt_we;
      pkt_read_d2 <= pkt_read_d1;
    end
  end

  always_ff @(posedge clk) begin
    pkt_macro_d1 <= pkt_node[0];
    pkt_macro_d2 <= pkt_macro_d1;
  end

  // The macro's output register is overwritten by the next read. The
  // packet's word is therefore also kept here until the next packet read.
  assign pkt_fresh = acc_rdata[pkt_macro_d2];
  assign pkt_rdata = pkt_read_d2 ? pkt_fresh : pkt_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_held <= '0;
    end else if (pkt_read_d2) begin
      pkt_held <= pkt_fresh;
    end
  end

  // Fitter data follows its grant by two cycles
  assign fit_gnt = |fit_gnt_macro;

  always_ff @(posedge clk) begin
    if (fit_gnt) begin
      fit_macro_d1 <= fit_node[0];
    end
    fit_macro_d2 <= fit_macro_d1;
  end

  assign fit_rdata = acc_rdata[fit_macro_d2];

endmodule
