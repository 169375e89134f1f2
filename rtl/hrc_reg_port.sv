// ----------------------------------------------------------------------
// hrc_reg_port.sv     register port front end on reg_clk
// ----------------------------------------------------------------------

module hrc_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        xfer_req,
  output logic        xfer_we,
  output logic [15:0] xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata
);

  logic ack_sync;
  logic releasing;
  logic start;
  logic accepted;
  logic finished;

  // Core acknowledge
  hrc_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (xfer_ack),
    .sync_out (ack_sync)
  );

  // Handshake events
  // A new request waits for the core acknowledge of the last one to fall, also after a reset of this side.
  assign start    = reg_req && !reg_ack && !xfer_req && !releasing && !ack_sync;
  assign accepted = xfer_req && ack_sync;
  assign finished = releasing && !ack_sync;

  // Request and acknowledge state
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      xfer_req  <= 1'b0;
      releasing <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (start) begin
        xfer_req <= 1'b1;
      end else if (accepted) begin
        xfer_req <= 1'b0;
      end

      if (accepted) begin
        releasing <= 1'b1;
      end else if (finished) begin
        releasing <= 1'b0;
      end

      if (accepted) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end

      if (accepted && !xfer_we) begin
        reg_rdata <= xfer_rdata;
      end else if (!reg_req) begin
        reg_rdata <= '0;
      end
    end
  end

  // Holding registers
  // No reset, so that a reset of this side never changes what the core may be sampling.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      xfer_we   <= reg_we;
      xfer_addr <= reg_addr;
    end
  end

  // Write data is kept only for the duration of its own transfer
  always_ff @(posedge reg_clk) begin
    if (start && reg_we) begin
      xfer_wdata <= reg_wdata;
    end else if (finished && xfer_we) begin
      xfer_wdata <= '0;
    end
  end

endmodule
