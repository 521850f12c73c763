// ----------------------------------------------------------------------------
// fst_reg_port.sv : core side of the register handshake
// ----------------------------------------------------------------------------
module fst_reg_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bus_req,
  input  logic        bus_write,
  input  logic [11:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,
  output logic        bus_err,
  output logic        core_ready,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  logic        req_sync;

  logic        ready_q;
  logic        busy_q;
  logic        dropped_q;
  logic        ack_q;
  logic        valid_q;
  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic [31:0] rdata_q;
  logic        err_q;

  logic        start;
  logic        done;

  fst_sync #(.WIDTH(1)) u_req_sync (
    .clk      (clk),
    .async_in (bus_req),
    .sync_out (req_sync)
  );

  assign start = ready_q & req_sync & ~busy_q & ~ack_q;
  assign done  = busy_q & reg_done;

  // Handshake control
  // ready_q is the seen-low flag and also the ready state sent to the bridge.
  // It stays low after a core reset until req has been seen low, so a bridge
  // left waiting by a short reset always sees ready fall and ends its transfer.
  // A req that falls while the access is running (bridge reset) gets no ack.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q   <= 1'b0;
      busy_q    <= 1'b0;
      dropped_q <= 1'b0;
      ack_q     <= 1'b0;
      valid_q   <= 1'b0;
    end else begin
      valid_q <= start;
      if (!req_sync) begin
        ready_q <= 1'b1;
      end
      if (start) begin
        busy_q    <= 1'b1;
        dropped_q <= 1'b0;
      end else if (done) begin
        busy_q <= 1'b0;
        ack_q  <= req_sync & ~dropped_q;
      end else if (busy_q & ~req_sync) begin
        dropped_q <= 1'b1;
      end else if (ack_q & ~req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Access copy, kept from reg_valid to reg_done whatever the bridge does
  always_ff @(posedge clk) begin
    if (start) begin
      write_q <= bus_write;
      addr_q  <= bus_addr;
      wdata_q <= bus_wdata;
    end
  end

  // Answer, stable while ack is high
  always_ff @(posedge clk) begin
    if (done) begin
      rdata_q <= reg_rdata;
      err_q   <= reg_err;
    end
  end

  assign bus_ack    = ack_q;
  assign bus_rdata  = rdata_q;
  assign bus_err    = err_q;
  assign core_ready = ready_q;
  assign reg_valid  = valid_q;
  assign reg_write  = write_q;
  assign reg_addr   = addr_q;
  assign reg_wdata  = wdata_q;

endmodule
