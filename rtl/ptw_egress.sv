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
  // P6 register
  // ==========================================================================

  logic        p6_valid;
  logic [79:0] p6_data;
  logic [1:0]  held;

  // Room counts the output register, the skid and P6, since the P5 decision
  // cannot see rsp_ready.
  assign room        = ({1'b0, held} + {2'b00, p6_valid}) <= 3'd2;
  assign replay_take = !direct_valid && replay_offer && room && !invalidate_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p6_valid <= 1'b0;
    end else begin
      p6_valid <= direct_valid || replay_take;
    end
  end

  always_ff @(posedge clk) begin
    p6_data <= direct_valid ? direct_data : replay_data;
  end

  // ==========================================================================
  // Output register and skid
  // ==========================================================================

  logic [79:0] skid [2];
  logic        leave;

  assign leave = rsp_valid && rsp_ready;

  logic [1:0] held_next;

  assign held_next = held + {1'b0, p6_valid} - {1'b0, leave};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held      <= 2'd0;
      rsp_valid <= 1'b0;
    end else begin
      held      <= held_next;
      rsp_valid <= (held_next != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    case ({leave, held})
      {1'b0, 2'd0}: rsp_data <= p6_data;
      {1'b1, 2'd1}: rsp_data <= p6_data;
      {1'b1, 2'd2}: rsp_data <= skid[0];
      {1'b1, 2'd3}: rsp_data <= skid[0];
      default:      rsp_data <= rsp_data;
    endcase
    case ({leave, held})
      {1'b0, 2'd1}: skid[0] <= p6_data;
      {1'b1, 2'd2}: skid[0] <= p6_data;
      {1'b1, 2'd3}: skid[0] <= skid[1];
      default:      skid[0] <= skid[0];
    endcase
    case ({leave, held})
      {1'b0, 2'd2}: skid[1] <= p6_data;
      {1'b1, 2'd3}: skid[1] <= p6_data;
      default:      skid[1] <= skid[1];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      departure_valid <= 1'b0;
    end else begin
      departure_valid <= leave;
    end
  end

  always_ff @(posedge clk) begin
    departure_stream <= rsp_data[39:36];
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      egress_no_overflow: assert (!(p6_valid && held == 2'd3 && !leave))
        else $error("ptw_egress: item arrives with the skid full");
    end
  end

endmodule
