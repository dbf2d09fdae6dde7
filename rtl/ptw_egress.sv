// ============================================================================
// ptw_egress.sv: east output register and two-entry skid
// ============================================================================

module ptw_egress (
  input  logic        clk,
  input  logic        rst_n,

  // Direct item from P5, replayed item from the replay arbiter
  input  logic        direct_valid,
  input  logic [79:0] direct_data,
  input  logic        replay_offer,
  input  logic [79:0] replay_data,
  input  logic        invalidate_issue,
  output logic        replay_take,
  output logic        room,

  // Translation port
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [79:0] rsp_data,

  // Departures, registered
  output logic        departure_valid,
  output logic [3:0]  departure_stream
);

  // ==========================================================================
  // Item from P5
  // ==========================================================================

  logic        item_valid;
  logic [79:0] item_data;
  logic [1:0]  held;

  // The P5 decision cannot see rsp_ready, so room is kept for an item that
  // arrives while nothing leaves.
  assign room        = (held != 2'd3);
  assign replay_take = !direct_valid && replay_offer && room && !invalidate_issue;
  assign item_valid  = direct_valid || replay_take;
  assign item_data   = direct_valid ? direct_data : replay_data;

  // ==========================================================================
  // Output register (P6) and skid
  // ==========================================================================

  logic [79:0] skid [2];

  // rsp_ready is read only inside clocked blocks. Verilator does not update a
  // net between an input and a register when the sender writes the pin from
  // a class method, so such a net would lag by a cycle.
  always_ff @(posedge clk) begin
    logic       leave;
    logic [1:0] held_next;
    leave     = rsp_valid && rsp_ready;
    held_next = held + {1'b0, item_valid} - {1'b0, leave};
    if (!rst_n) begin
      held            <= 2'd0;
      rsp_valid       <= 1'b0;
      departure_valid <= 1'b0;
    end else begin
      held            <= held_next;
      rsp_valid       <= (held_next != 2'd0);
      departure_valid <= leave;
    end
  end

  always_ff @(posedge clk) begin
    logic leave;
    leave = rsp_valid && rsp_ready;
    case ({leave, held})
      {1'b0, 2'd0}: rsp_data <= item_data;
      {1'b1, 2'd1}: rsp_data <= item_data;
      {1'b1, 2'd2}: rsp_data <= skid[0];
      {1'b1, 2'd3}: rsp_data <= skid[0];
      default:      rsp_data <= rsp_data;
    endcase
    case ({leave, held})
      {1'b0, 2'd1}: skid[0] <= item_data;
      {1'b1, 2'd2}: skid[0] <= item_data;
      {1'b1, 2'd3}: skid[0] <= skid[1];
      default:      skid[0] <= skid[0];
    endcase
    case ({leave, held})
      {1'b0, 2'd2}: skid[1] <= item_data;
      {1'b1, 2'd3}: skid[1] <= item_data;
      default:      skid[1] <= skid[1];
    endcase
  end

  always_ff @(posedge clk) begin
    departure_stream <= rsp_data[39:36];
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      egress_no_overflow: assert (!(item_valid && held == 2'd3 && !(rsp_valid && rsp_ready)))
        else $error("ptw_egress: item arrives with the skid full");
    end
  end

endmodule
