// ============================================================================
// ptw_replay.sv: in-order replay arbiter over the stream heads
// ============================================================================

module ptw_replay
  import ptw_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // Entries at the replay pointers
  input  logic [15:0]   next_ready,
  input  logic [15:0]   next_abort,
  input  logic [15:0]   after_ready,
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
  input  logic          direct_possible,
  output logic          handoff_valid,
  output logic [3:0]    handoff_stream,
  output logic          pending,

  // Egress slot reservation
  input  logic [15:0]   p1_request_streams,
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

  logic [15:0] last_read;
  logic [15:0] candidates;
  logic [15:0] abort_now;
  logic [3:0]  pointer;
  logic [4:0]  choice;
  logic        read_valid;
  logic        read_abort;
  logic [3:0]  read_stream_q;
  logic [1:0]  queue_count;
  logic [2:0]  in_hand;
  logic        sure_take;
  logic        read_room;
  logic        may_pick;
  logic        blocked;

  // The summaries are registered, so for a stream read in the last cycle
  // they still describe the entry that was read. Its next candidate is then
  // the entry after it, which is taken only when its result is done, so an
  // abort there waits one cycle for the summary.
  assign candidates = (last_read & after_ready) | (~last_read & next_ready);
  assign abort_now  = ~last_read & next_abort;
  assign choice     = first_from(candidates, pointer);

  // Two results in hand leave room for a third read when the egress is sure
  // to take one this cycle. Only a P5 slot at its stream's head can send
  // direct, and every input here is a register or close to one.
  assign blocked   = sweep_busy || invalidate_issue;
  assign in_hand   = {1'b0, queue_count} + {2'b00, read_valid};
  assign sure_take = egress_room && !direct_possible;
  assign read_room = (in_hand < 3'd2) || ((in_hand == 3'd2) && sure_take);
  assign may_pick  = !blocked && read_room;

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
    read_abort    <= abort_now[read_stream];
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
  // Round-robin pointer and last read
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_read <= 16'd0;
      pointer   <= 4'd0;
    end else begin
      for (int stream = 0; stream < 16; stream++) begin
        last_read[stream] <= read_request && read_grant && (read_stream == stream[3:0]);
      end
      if (read_request && read_grant) begin
        pointer <= read_stream + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Egress slot reservation
  // ==========================================================================

  // A bubble is reserved when the items waiting outnumber the egress cycles
  // already known to be free, so a waiting head never depends on gaps in the
  // direct traffic.
  logic [2:0]  recent_grants;
  logic        read_more;
  logic [2:0]  supply_known;
  logic        post_if_neither;
  logic        post_if_read;
  logic        post_if_free;
  logic        post_if_both;
  logic        post_outcome;
  logic [1:0]  supply_behind;
  logic        p4_free;
  logic        p4_counted;
  logic        p5_free;
  logic        p5_counted;
  logic [2:0]  reserved_ahead;
  logic [1:0]  reserved_behind;
  logic [15:0] result_streams;
  logic        behind_hand;
  logic [1:0]  behind_hand_later;
  logic [2:0]  free_ahead;

  // A request of a stream with a result in hand, or with one ready to read,
  // cannot send direct before that result leaves, so its slot counts as
  // free. A stream that parks behind a stall is then not cut off by its own
  // reservations. The flag is taken in P1 and travels with the slot to P3.
  always_comb begin
    for (int stream = 0; stream < 16; stream++) begin
      result_streams[stream] = candidates[stream] ||
                               (read_valid && (read_stream_q == stream[3:0])) ||
                               ((queue_count != 2'd0) && (queue[0][39:36] == stream[3:0])) ||
                               ((queue_count == 2'd2) && (queue[1][39:36] == stream[3:0]));
    end
  end

  assign behind_hand = |(p1_request_streams & result_streams);
  assign free_ahead  = egress_free_ahead | {behind_hand_later, behind_hand};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      behind_hand_later <= 2'b00;
    end else begin
      behind_hand_later <= {behind_hand_later[0], behind_hand};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_grants <= 3'b000;
    end else begin
      recent_grants <= {recent_grants[1:0], grant_replay};
    end
  end

  // Slots move one stage a cycle and grants age by one, so the counts are
  // registered a cycle early. The free slots in P1 and P2 are next cycle's
  // free slots in P2 and P3, and only the new P1 slot and the newest grant
  // are added live. A granted slot is counted by its grant until it is in
  // P1, and from then on as a free slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      supply_behind   <= 2'd2;
      p4_free         <= 1'b1;
      p5_free         <= 1'b1;
      reserved_behind <= 2'd0;
    end else begin
      supply_behind   <= {1'b0, free_ahead[0]} + {1'b0, free_ahead[1]};
      p4_free         <= free_ahead[2];
      p5_free         <= p4_free;
      reserved_behind <= {1'b0, recent_grants[0]} + {1'b0, recent_grants[1]} + {1'b0, recent_grants[2]};
    end
  end

  // A result read now reaches the hand-off queue too late for the slot in
  // P4, so that slot counts only when a result is already in hand.
  assign p4_counted = p4_free && (in_hand != 3'd0);

  // A free P5 slot takes the oldest result in the hand-off queue in this
  // cycle, while that result is still counted in hand. Without it, a lone
  // result posts a second reservation as its first reserved slot arrives.
  assign p5_counted = p5_free && offer;

  // The post and read_first leave the sweep block out. The ingress grants
  // no replay slot and the park picks no dispatch while it holds, so the
  // far sweep and invalidate flags meet them only at the end.
  assign read_more    = (|candidates) && read_room;
  assign supply_known = {1'b0, supply_behind} + {2'b00, recent_grants[0]} + {2'b00, p4_counted} +
                        {2'b00, p5_counted};

  // The demand is in_hand plus a read now, and the supply is supply_known
  // plus the P1 slot when it is free. The read and the P1 flag come last,
  // so the compare is made ahead for each of their values and they only
  // select the outcome.
  assign post_if_neither = in_hand > supply_known;
  assign post_if_read    = (in_hand + 3'd1) > supply_known;
  assign post_if_free    = in_hand > (supply_known + 3'd1);
  assign post_if_both    = (in_hand + 3'd1) > (supply_known + 3'd1);

  always_comb begin
    case ({read_more, free_ahead[0]})
      2'b00:   post_outcome = post_if_neither;
      2'b01:   post_outcome = post_if_free;
      2'b10:   post_outcome = post_if_read;
      default: post_outcome = post_if_both;
    endcase
  end

  assign post_replay = egress_room && post_outcome;

  // Reserved slots between the grant and P3 can still take a result read
  // now. While they outnumber the results already read, the read goes ahead
  // of walk dispatch on the request-word port, because a dispatch every
  // cycle would otherwise make every reserved slot pass unused. A read with
  // no result in hand goes first too, so a lone head never waits for a run
  // of dispatches.
  assign reserved_ahead = {1'b0, reserved_behind} + {2'b00, recent_grants[0]};
  assign read_first     = choice[4] && read_room && ((in_hand == 3'd0) || (reserved_ahead > in_hand));

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      replay_queue_bound: assert (!(read_valid && !take && queue_count == 2'd2))
        else $error("ptw_replay: a read result arrives with the hand-off queue full");
    end
  end

endmodule
