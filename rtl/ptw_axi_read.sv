// ============================================================================
// ptw_axi_read.sv: AXI4 read master for the walk slots
// ============================================================================

module ptw_axi_read #(
  parameter int SLOTS = 12
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [SLOTS-1:0]    slot_request,
  input  logic [SLOTS*48-1:0] slot_address,
  output logic [SLOTS-1:0]    slot_grant,

  output logic                return_valid,
  output logic [3:0]          return_slot,
  output logic [63:0]         return_data,
  output logic                return_error,

  output logic                axi_arvalid,
  input  logic                axi_arready,
  output logic [3:0]          axi_arid,
  output logic [47:0]         axi_araddr,
  output logic [7:0]          axi_arlen,
  output logic [2:0]          axi_arsize,
  output logic [1:0]          axi_arburst,
  output logic [3:0]          axi_arcache,
  output logic [2:0]          axi_arprot,

  input  logic                axi_rvalid,
  output logic                axi_rready,
  input  logic [3:0]          axi_rid,
  input  logic [63:0]         axi_rdata,
  input  logic [1:0]          axi_rresp,
  input  logic                axi_rlast
);

  // ==========================================================================
  // Fixed read attributes
  // ==========================================================================

  assign axi_arlen   = 8'd0;
  assign axi_arsize  = 3'd3;
  assign axi_arburst = 2'd1;
  assign axi_arcache = 4'b0010;
  assign axi_arprot  = 3'b010;

  // ==========================================================================
  // Round-robin arbiter
  // ==========================================================================

  logic [SLOTS-1:0] above_last;
  logic [3:0]       winner_slot;
  logic [3:0]       last_slot;
  logic             any_request;
  logic             any_above;
  logic             push;
  logic             skid_valid;
  logic [47:0]      winner_address;

  // The grant is given in the cycle that takes the request, so a slot may
  // drop an ungranted request at any time without leaving a read behind.
  assign any_request = |slot_request;
  assign push        = any_request & ~skid_valid;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      above_last[s] = slot_request[s] && (4'(s) > last_slot);
    end
  end

  assign any_above = |above_last;

  // Lowest eligible slot above the last winner, else the lowest overall
  always_comb begin
    winner_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (any_above ? above_last[s] : slot_request[s]) begin
        winner_slot = 4'(s);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_grant[s] = push && (winner_slot == 4'(s));
    end
  end

  assign winner_address = slot_address[winner_slot*48 +: 48];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_slot <= 4'(SLOTS - 1);
    end else if (push) begin
      last_slot <= winner_slot;
    end
  end

  // ==========================================================================
  // Address output register and skid
  // ==========================================================================

  logic [3:0]  skid_id;
  logic [47:0] skid_address;

  // axi_arready steers only these registers, and like every input it is read
  // only inside clocked blocks, because Verilator may leave a net between an
  // input and a register stale when a testbench method drives the pin.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      skid_valid  <= 1'b0;
    end else begin
      if (!axi_arvalid || axi_arready) begin
        axi_arvalid <= skid_valid | push;
        skid_valid  <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!axi_arvalid || axi_arready) begin
      axi_arid   <= skid_valid ? skid_id : winner_slot;
      axi_araddr <= skid_valid ? skid_address : winner_address;
    end
  end

  always_ff @(posedge clk) begin
    if (push && axi_arvalid && !axi_arready) begin
      skid_id      <= winner_slot;
      skid_address <= winner_address;
    end
  end

  // ==========================================================================
  // Read data input registers
  // ==========================================================================

  // Every beat is a single one, so axi_rlast carries nothing, and
  // axi_rresp[1] alone marks SLVERR and DECERR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rready   <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      axi_rready   <= 1'b1;
      return_valid <= axi_rvalid & axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    return_slot  <= axi_rid;
    return_data  <= axi_rdata;
    return_error <= axi_rresp[1];
  end

endmodule
