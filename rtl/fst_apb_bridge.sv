// ----------------------------------------------------------------------------
// fst_apb_bridge.sv : APB3 slave and request side of the handshake
// ----------------------------------------------------------------------------
module fst_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,

  input  logic        apb_psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        bus_req,
  output logic        bus_write,
  output logic [11:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic        bus_err,
  input  logic        core_ready
);

  logic        rst_n_sync;
  logic        ack_sync;
  logic        ready_sync;

  logic [2:0]  holdoff_q;
  logic        armed;
  logic        req_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  logic        hold_clk;
  logic        hold_write_q;
  logic [11:0] hold_addr_q;
  logic [31:0] hold_wdata_q;

  logic        pending;
  logic        start;
  logic        refuse;
  logic        finish;
  logic        finish_ok;

  // Synchronizers
  fst_reset_sync u_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .sync_rst_n  (rst_n_sync)
  );

  fst_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (pclk),
    .async_in (bus_ack),
    .sync_out (ack_sync)
  );

  fst_sync #(.WIDTH(1)) u_ready_sync (
    .clk      (pclk),
    .async_in (core_ready),
    .sync_out (ready_sync)
  );

  // Transfer decode
  // psel is taken without looking for the setup phase, so a transfer whose
  // setup phase fell in the bridge's reset is still served. The cycle after
  // pready always starts a new transfer, and the cycle after one with psel
  // and no pready is always an access phase, where pready may be raised.
  assign armed     = &holdoff_q;
  assign pending   = apb_psel & ~pready_q & armed;
  assign start     = pending & ~req_q & ready_sync & ~ack_sync;
  assign refuse    = pending & ~req_q & ~ready_sync;
  assign finish    = req_q & (ack_sync | ~ready_sync);
  assign finish_ok = rst_n_sync & req_q & ready_sync & ack_sync;

  // Control
  // After a reset, and after a transfer ended because ready fell, the bridge
  // waits 7 cycles before it starts another. The abandoned access can still
  // raise ack for a few core cycles after req falls, and that ack must have
  // passed the synchronizer before the idle check, or it would complete the
  // next transfer. 7 cycles cover it for any clk not slower than pclk.
  always_ff @(posedge pclk) begin
    if (!rst_n_sync) begin
      holdoff_q <= 3'd0;
      req_q     <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      holdoff_q <= (req_q & ~ready_sync) ? 3'd0 : holdoff_q + {2'd0, ~armed};
      req_q     <= start | (req_q & ~finish);
      pready_q  <= refuse | finish;
      pslverr_q <= refuse | (finish & (~ready_sync | bus_err));
    end
  end

  // Read data, zero outside the completing cycle
  always_ff @(posedge pclk) begin
    prdata_q <= finish_ok ? bus_rdata : 32'd0;
  end

  // Holding registers
  fst_clock_gate u_hold_gate (
    .clk     (pclk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write_q <= apb_pwrite;
    hold_addr_q  <= apb_paddr;
    hold_wdata_q <= apb_pwdata;
  end

  // Outputs
  assign apb_prdata  = prdata_q;
  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;
  assign bus_req     = req_q;
  assign bus_write   = hold_write_q;
  assign bus_addr    = hold_addr_q;
  assign bus_wdata   = hold_wdata_q;

endmodule
