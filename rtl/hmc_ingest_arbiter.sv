// ============================================================================
// hmc_ingest_arbiter.sv : port arbiter of one accumulator macro
// ============================================================================

module hmc_ingest_arbiter (
  input  logic        pkt_req,
  input  logic        pkt_we,
  input  logic [8:0]  pkt_addr,
  input  logic [31:0] pkt_wdata,

  input  logic        clr_we,
  input  logic [8:0]  clr_addr,

  input  logic        ingest_read,
  input  logic [8:0]  ingest_read_addr,
  input  logic        ingest_slot,
  input  logic        ingest_write,
  input  logic [8:0]  ingest_write_addr,
  input  logic [31:0] ingest_wdata,

  input  logic        fit_req,
  input  logic [8:0]  fit_addr,
  output logic        fit_gnt,

  output logic        req,
  output logic        we,
  output logic [8:0]  addr,
  output logic [31:0] wdata
);

  // Packet first, then clear, ingest and fitter. The ingest keeps its write
  // slot even when a saturated count leaves it unused.
  always_comb begin
    req     = 1'b1;
    we      = 1'b1;
    addr    = fit_addr;
    wdata   = ingest_wdata;
    fit_gnt = 1'b0;
    if (pkt_req) begin
      we    = pkt_we;
      addr  = pkt_addr;
      wdata = pkt_wdata;
    end else if (clr_we) begin
      addr  = clr_addr;
      wdata = '0;
    end else if (ingest_read) begin
      we    = 1'b0;
      addr  = ingest_read_addr;
    end else if (ingest_slot) begin
      req   = ingest_write;
      addr  = ingest_write_addr;
    end else begin
      req     = fit_req;
      we      = 1'b0;
      fit_gnt = fit_req;
    end
  end

endmodule
