// ============================================================================
// ptw_reg_bridge.sv: register port and its crossing into clk_core
// ============================================================================

module ptw_reg_bridge (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // ==========================================================================
  // Register clock domain
  // ==========================================================================

  logic        request_seen;
  logic        request_armed;
  logic        cross_request;
  logic        hold_write;
  logic [7:0]  hold_address;
  logic [31:0] hold_wdata;
  logic        core_busy_sync;
  logic        core_ack_sync;
  logic [31:0] core_rdata;
  logic        start;
  logic        finish;

  // A new access waits until the core side is idle, which after a register
  // reset may still be finishing an access that had already crossed.
  assign start  = request_seen & request_armed & ~cross_request & ~core_busy_sync & ~core_ack_sync;
  assign finish = cross_request & core_ack_sync;

  // Request input register
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= reg_req;
    end
  end

  // Access held while the request is up
  always_ff @(posedge clk_reg) begin
    if (start) begin
      hold_write   <= reg_write;
      hold_address <= reg_addr;
      hold_wdata   <= reg_wdata;
    end
  end

  // Handshake and answer
  // request_seen still shows the finished access for a cycle after reg_ack,
  // so a new access needs reg_req seen low first.
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      request_armed <= 1'b1;
      cross_request <= 1'b0;
      reg_ack       <= 1'b0;
      reg_rdata     <= '0;
    end else begin
      reg_ack <= finish;

      if (start) begin
        cross_request <= 1'b1;
      end else if (finish) begin
        cross_request <= 1'b0;
      end

      if (finish) begin
        request_armed <= 1'b0;
      end else if (!request_seen) begin
        request_armed <= 1'b1;
      end

      if (finish) begin
        reg_rdata <= core_rdata;
      end
    end
  end

  // ==========================================================================
  // Crossing
  // ==========================================================================

  logic request_sync;
  logic core_busy;
  logic core_ack;

  ptw_sync u_request_sync (
    .clk (clk_core),
    .d   (cross_request),
    .q   (request_sync)
  );

  ptw_sync u_busy_sync (
    .clk (clk_reg),
    .d   (core_busy),
    .q   (core_busy_sync)
  );

  ptw_sync u_ack_sync (
    .clk (clk_reg),
    .d   (core_ack),
    .q   (core_ack_sync)
  );

  // ==========================================================================
  // Core clock domain
  // ==========================================================================

  logic accept;
  logic answer;

  assign accept = request_sync & ~core_busy;
  assign answer = core_busy & ~core_ack & access_done;

  // Access copied when the request has crossed
  always_ff @(posedge clk_core) begin
    if (accept) begin
      access_write   <= hold_write;
      access_address <= hold_address;
      access_wdata   <= hold_wdata;
    end
  end

  // Read data, held until the request falls
  always_ff @(posedge clk_core) begin
    if (answer) begin
      core_rdata <= access_rdata;
    end
  end

  // Busy from accept until the request falls, ack from the answer
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      access_valid <= 1'b0;
      core_busy    <= 1'b0;
      core_ack     <= 1'b0;
    end else begin
      access_valid <= accept;

      if (accept) begin
        core_busy <= 1'b1;
      end else if (core_ack && !request_sync) begin
        core_busy <= 1'b0;
      end

      if (answer) begin
        core_ack <= 1'b1;
      end else if (!request_sync) begin
        core_ack <= 1'b0;
      end
    end
  end

endmodule
