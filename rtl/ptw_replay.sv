// ============================================================================
// ptw_replay.sv: in-order replay arbiter over the stream heads
// ============================================================================

module ptw_replay (
  input  logic          clk,
  input  logic          rst_n,

  // Stream heads
  input  logic [15:0]   head_ready,
  input  logic [15:0]   head_abort,
  output logic          read_request,
  output logic [3:0]    read_stream,
  output logic          read_first,
  input  logic          read_grant,
  input  logic [63:0]   bank_request_word [2],
  input  logic [63:0]   bank_result_word [2],

  // Egress
  output logic          offer,
  output logic [79:0]   offer_data,
  input  logic          take,
  input  logic          egress_room,
  output logic          handoff_valid,
  output logic [3:0]    handoff_stream,
  output logic [15:0]   launched,
  output logic          pending,

  // Egress slot reservation
  input  logic [2:0]    egress_free_ahead,
  output logic          post_replay,
  input  logic          grant_replay,

  // Invalidate
  input  logic          invalidate_issue,
  input  logic          sweep_busy
);

  // First set bit at or after start, else the first set bit
  function automatic logic [4:0] first_from(input logic [15:0] vector, input logic [3:0] start);
    logic [15:0] upper;
    logic [4:0]  result;
    upper  = vector & ~((16'd1 << start) - 16'd1);
    result = 5'd0;
    for (int index = 15; index >= 0; index--) begin
      if (vector[index]) begin
        result = {1'b1, index[3:0]};
      end
    end
    if (|upper) begin
      for (int index = 15; index >= 0; index--) begin
        if (upper[index]) begin
          result = {1'b1, index[3:0]};
        end
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Pick
  // ==========================================================================

  logic [15:0] in_flight;
  logic [15:0] candidates;
  logic [3:0]  pointer;
  logic [4:0]  choice;
  logic        read_valid;
  logic        read_abort;
  logic [3:0]  read_stream_q;
  logic [1:0]  queue_count;
  logic        read_room;
  logic        may_pick;
  logic        blocked;

  assign blocked    = sweep_busy || invalidate_issue;
  assign candidates = head_ready & ~in_flight;
  assign choice     = first_from(candidates, pointer);
  assign read_room  = ({1'b0, queue_count} + {2'b00, read_valid}) < 3'd2;
  assign may_pick   = !blocked && read_room;

  assign read_request = choice[4] && may_pick;
  assign read_stream  = choice[3:0];

  // ==========================================================================
  // Read data and format
  // ==========================================================================

  logic [63:0] request_word;
  logic [63:0] result_word;
  logic [79:0] formatted;

  assign request_word = bank_request_word[read_stream_q[3]];
  assign result_word  = bank_result_word[read_stream_q[3]];
  assign formatted    = {1'b0, result_word[61:43], result_word[42:37], result_word[36], read_abort,
                         request_word[63:52], request_word[51:48], result_word[35:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_request && read_grant;
    end
  end

  always_ff @(posedge clk) begin
    read_stream_q <= read_stream;
    read_abort    <= head_abort[read_stream];
  end

  // ==========================================================================
  // Hand-off queue
  // ==========================================================================

  logic [79:0] queue [2];

  // An invalidate leaves launched results in place, and they go on to the
  // egress during the sweep.
  assign offer          = (queue_count != 2'd0);
  assign offer_data     = queue[0];
  assign handoff_valid  = take;
  assign handoff_stream = queue[0][39:36];
  assign pending        = read_valid || (queue_count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, read_valid} - {1'b0, take};
    end
  end

  always_ff @(posedge clk) begin
    case ({take, queue_count})
      {1'b0, 2'd0}: queue[0] <= formatted;
      {1'b1, 2'd1}: queue[0] <= formatted;
      {1'b1, 2'd2}: queue[0] <= queue[1];
      default:      queue[0] <= queue[0];
    endcase
    if ((!take && queue_count == 2'd1) || (take && queue_count == 2'd2)) begin
      queue[1] <= formatted;
    end
  end

  // ==========================================================================
  // Streams in flight
  // ==========================================================================

  // A stream stays in flight one cycle past its hand-off, because the head
  // summary is registered and still shows the entry that left.
  logic       clear_valid;
  logic [3:0] clear_stream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight   <= 16'd0;
      clear_valid <= 1'b0;
      pointer     <= 4'd0;
    end else begin
      clear_valid <= take;
      for (int stream = 0; stream < 16; stream++) begin
        if (read_request && read_grant && read_stream == stream[3:0]) begin
          in_flight[stream] <= 1'b1;
        end else if (clear_valid && clear_stream == stream[3:0]) begin
          in_flight[stream] <= 1'b0;
        end
      end
      if (read_request && read_grant) begin
        pointer <= read_stream + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    clear_stream <= handoff_stream;
  end

  // Heads read from the macros and not yet handed to the egress
  always_comb begin
    for (int stream = 0; stream < 16; stream++) begin
      launched[stream] = in_flight[stream] && !(clear_valid && clear_stream == stream[3:0]);
    end
  end

  // ==========================================================================
  // Egress slot reservation
  // ==========================================================================

  // A bubble is reserved when the items waiting outnumber the egress cycles
  // already known to be free, so a waiting head never depends on gaps in the
  // direct traffic.
  logic [2:0] recent_grants;
  logic [2:0] demand;
  logic [2:0] supply;
  logic [2:0] supply_behind;
  logic [2:0] reserved_ahead;
  logic [1:0] reserved_behind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_grants <= 3'b000;
    end else begin
      recent_grants <= {recent_grants[1:0], grant_replay};
    end
  end

  // Slots move one stage a cycle and grants age by one, so the counts are
  // registered a cycle early. The free slots in P1 to P3 are next cycle's
  // free slots in P2 to P4, and only the new P1 slot and the newest grant
  // are added live.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      supply_behind   <= 3'd3;
      reserved_behind <= 2'd0;
    end else begin
      supply_behind   <= {2'b00, egress_free_ahead[0]} + {2'b00, egress_free_ahead[1]} +
                         {2'b00, egress_free_ahead[2]} + {2'b00, recent_grants[0]};
      reserved_behind <= {1'b0, recent_grants[0]} + {1'b0, recent_grants[1]} + {1'b0, recent_grants[2]};
    end
  end

  // The post and read_first leave the sweep block out. The ingress grants
  // no replay slot and the park picks no dispatch while it holds, so the
  // far sweep and invalidate flags meet them only at the end.
  assign demand = {1'b0, queue_count} + {2'b00, read_valid} + {2'b00, (|candidates) && read_room};
  assign supply = supply_behind + {2'b00, egress_free_ahead[0]} + {2'b00, recent_grants[0]};

  assign post_replay = egress_room && (demand > supply);

  // Reserved slots between the grant and P3 can still take a result read
  // now. While they outnumber the results already read, the read goes ahead
  // of walk dispatch on the request-word port, because a dispatch every
  // cycle would otherwise make every reserved slot pass unused.
  assign reserved_ahead = {1'b0, reserved_behind} + {2'b00, recent_grants[0]};
  assign read_first     = choice[4] && read_room && (reserved_ahead > ({1'b0, queue_count} + {2'b00, read_valid}));

endmodule
