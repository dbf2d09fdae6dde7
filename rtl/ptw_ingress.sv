// ============================================================================
// ptw_ingress.sv: request port, parking credit and slot arbiter
// ============================================================================

module ptw_ingress
  import ptw_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // Request port
  input  logic          req_valid,
  output logic          req_ready,
  output logic [15:0]   req_stream_ready,
  input  logic [63:0]   req_data,

  // Departures on the east port, one cycle late
  input  logic          departure_valid,
  input  logic [3:0]    departure_stream,

  // Internal users of the pipeline
  input  logic          post_replay,
  input  logic          post_s1_fill_read,
  input  logic          post_s1_fill_write,
  input  logic          post_s2_fill_read,
  input  logic          post_s2_fill_write,
  input  logic          post_completion,
  input  logic [3:0]    completion_slot,
  input  logic          post_lookup,
  input  logic [3:0]    lookup_slot,
  input  logic [7:0]    lookup_vmid,
  input  logic [35:0]   lookup_page,
  output logic          grant_replay,
  output logic          grant_s1_fill_read,
  output logic          grant_s1_fill_write,
  output logic          grant_s2_fill_read,
  output logic          grant_s2_fill_write,
  output logic          grant_completion,
  output logic          grant_lookup,

  // Invalidate and sweep
  input  logic          invalidate_issue,
  input  logic          sweep_last_step,
  input  logic          east_drained,
  output logic          sweep_busy,
  output logic          sweep_done,

  // P1 register
  output logic          p1_valid,
  output logic [3:0]    p1_kind,
  output logic          p1_kill,
  output logic [63:0]   p1_word,
  output logic [3:0]    p1_entry,
  output logic          p1_alone,
  output logic [15:0]   p1_request_streams,

  // Allocation counts, last request accepted per stream
  output logic [127:0]  allocation_last
);

  // ==========================================================================
  // Sweep control
  // ==========================================================================

  logic [7:0] sweep_next_set;
  logic       post_sweep;
  logic       grant_sweep;
  logic       sweep_steps_done;
  logic       sweep_steps_ending;
  logic       sweep_ending;
  logic       sweep_busy_next;

  // Translations that were in the egress or the replay read path at the
  // issue still leave during the sweep, and nothing enters behind them, so
  // the sweep ends only once both are empty.
  assign post_sweep         = sweep_busy && !sweep_next_set[7];
  assign sweep_steps_ending = sweep_last_step && sweep_next_set[7];
  assign sweep_ending       = sweep_busy && (sweep_steps_done || sweep_steps_ending) && east_drained &&
                              !invalidate_issue;
  assign sweep_busy_next    = (sweep_busy && !sweep_ending) || invalidate_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy       <= 1'b1;
      sweep_done       <= 1'b0;
      sweep_steps_done <= 1'b0;
      sweep_next_set   <= 8'd0;
    end else begin
      sweep_busy <= sweep_busy_next;
      if (invalidate_issue) begin
        sweep_done       <= 1'b0;
        sweep_steps_done <= 1'b0;
        sweep_next_set   <= 8'd0;
      end else begin
        if (sweep_ending) begin
          sweep_done       <= 1'b1;
          sweep_steps_done <= 1'b0;
        end else if (sweep_busy && sweep_steps_ending) begin
          sweep_steps_done <= 1'b1;
        end
        if (grant_sweep) begin
          sweep_next_set <= sweep_next_set + 8'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Slot arbiter
  // ==========================================================================

  // One internal user is granted the slot two edges ahead; req_ready is low
  // in the cycle before it, so an accepted request never loses its slot.
  // The replay posts whatever the sweep, and its block is applied here.
  logic replay_post;

  assign replay_post = post_replay && !sweep_busy && !invalidate_issue;

  // The replay's post arrives late and has the highest priority, so the
  // other users are arbitrated without it and its grant overrides theirs
  // at the end.
  logic        pick_s2_fill_write;
  logic        pick_s2_fill_read;
  logic        pick_s1_fill_write;
  logic        pick_s1_fill_read;
  logic        pick_completion;
  logic        pick_lookup;
  logic        pick_sweep;
  logic        pick_any;
  logic [3:0]  pick_kind;
  logic [63:0] pick_word;
  logic        any_grant;

  always_comb begin
    pick_s2_fill_write = 1'b0;
    pick_s2_fill_read  = 1'b0;
    pick_s1_fill_write = 1'b0;
    pick_s1_fill_read  = 1'b0;
    pick_completion    = 1'b0;
    pick_lookup        = 1'b0;
    pick_sweep         = 1'b0;
    if (post_s2_fill_write) begin
      pick_s2_fill_write = 1'b1;
    end else if (post_s2_fill_read) begin
      pick_s2_fill_read = 1'b1;
    end else if (post_s1_fill_write) begin
      pick_s1_fill_write = 1'b1;
    end else if (post_s1_fill_read) begin
      pick_s1_fill_read = 1'b1;
    end else if (post_completion) begin
      pick_completion = 1'b1;
    end else if (post_lookup) begin
      pick_lookup = 1'b1;
    end else if (post_sweep) begin
      pick_sweep = 1'b1;
    end
  end

  assign pick_any = post_s2_fill_write || post_s2_fill_read || post_s1_fill_write || post_s1_fill_read ||
                    post_completion || post_lookup || post_sweep;

  assign grant_replay        = replay_post;
  assign grant_s2_fill_write = pick_s2_fill_write && !replay_post;
  assign grant_s2_fill_read  = pick_s2_fill_read && !replay_post;
  assign grant_s1_fill_write = pick_s1_fill_write && !replay_post;
  assign grant_s1_fill_read  = pick_s1_fill_read && !replay_post;
  assign grant_completion    = pick_completion && !replay_post;
  assign grant_lookup        = pick_lookup && !replay_post;
  assign grant_sweep         = pick_sweep && !replay_post;
  assign any_grant           = replay_post || pick_any;

  // Internal slot word: page in [47:12], VMID in [55:48], walk slot in [59:56]
  assign pick_kind = pick_s2_fill_write ? KIND_S2_FILL_WRITE :
                     pick_s2_fill_read  ? KIND_S2_FILL_READ :
                     pick_s1_fill_write ? KIND_S1_FILL_WRITE :
                     pick_s1_fill_read  ? KIND_S1_FILL_READ :
                     pick_completion    ? KIND_COMPLETION :
                     pick_lookup        ? KIND_WALK_LOOKUP : KIND_SWEEP;

  always_comb begin
    pick_word = '0;
    if (pick_completion) begin
      pick_word[59:56] = completion_slot;
    end else if (pick_lookup) begin
      pick_word[59:56] = lookup_slot;
      pick_word[55:48] = lookup_vmid;
      pick_word[47:12] = lookup_page;
    end else if (pick_sweep) begin
      pick_word[18:12] = sweep_next_set[6:0];
    end
  end

  logic        reserve_valid;
  logic [3:0]  reserve_kind;
  logic [63:0] reserve_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_valid <= 1'b0;
    end else begin
      reserve_valid <= any_grant;
    end
  end

  always_ff @(posedge clk) begin
    reserve_kind <= replay_post ? KIND_REPLAY : pick_kind;
    reserve_word <= replay_post ? 64'd0 : pick_word;
  end

  // ==========================================================================
  // Request port and P1 register
  // ==========================================================================

  // req_valid and req_data are read only inside clocked blocks. Verilator does
  // not update a net between an input and a register when the sender writes
  // the pin from a class method, so such a net would lag by a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
      p1_valid  <= 1'b0;
      p1_kind   <= KIND_NONE;
      p1_kill   <= 1'b0;
    end else begin
      req_ready <= !sweep_busy_next && !any_grant;
      p1_valid  <= reserve_valid || (req_valid && req_ready);
      p1_kind   <= reserve_valid ? reserve_kind : ((req_valid && req_ready) ? KIND_REQUEST : KIND_NONE);
      p1_kill   <= sweep_busy || invalidate_issue;
    end
  end

  // The request is captured straight from the pins
  always_ff @(posedge clk) begin
    p1_word <= reserve_valid ? reserve_word : req_data;
  end

  // ==========================================================================
  // Per-stream allocation and parking credit
  // ==========================================================================

  logic [7:0]  allocation [16];
  logic [4:0]  occupancy [16];
  logic [15:0] stream_departure;

  // A departure frees its entry two edges after it leaves, once registered
  // at the east edge and once here.
  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 16; stream++) begin
      if (!rst_n) begin
        stream_departure[stream] <= 1'b0;
      end else begin
        stream_departure[stream] <= departure_valid && (departure_stream == stream[3:0]);
      end
    end
  end

  // p1_request_streams has a bit per stream, set for the stream of a request
  // in P1. It spares the replay's free-slot check a compare on p1_word[51:48],
  // whose fan-out is large. req_ready is never high while reserve_valid is,
  // so every transfer enters P1 as a request.
  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 16; stream++) begin
      logic transfer;
      transfer = req_valid && req_ready && (req_data[51:48] == stream[3:0]);
      if (!rst_n) begin
        allocation[stream]         <= 8'hFF;
        occupancy[stream]          <= 5'd0;
        req_stream_ready[stream]   <= 1'b0;
        p1_request_streams[stream] <= 1'b0;
      end else begin
        p1_request_streams[stream] <= transfer;
        if (transfer) begin
          allocation[stream] <= allocation[stream] + 8'd1;
        end
        case ({transfer, stream_departure[stream]})
          2'b10:   occupancy[stream] <= occupancy[stream] + 5'd1;
          2'b01:   occupancy[stream] <= occupancy[stream] - 5'd1;
          default: occupancy[stream] <= occupancy[stream];
        endcase
        case ({transfer, stream_departure[stream]})
          2'b10:   req_stream_ready[stream] <= (occupancy[stream] < 5'd15);
          2'b01:   req_stream_ready[stream] <= 1'b1;
          default: req_stream_ready[stream] <= (occupancy[stream] < 5'd16);
        endcase
      end
    end
  end

  assign p1_entry = allocation[p1_word[51:48]][3:0];
  assign p1_alone = (occupancy[p1_word[51:48]] == 5'd1);

  always_comb begin
    for (int stream = 0; stream < 16; stream++) begin
      allocation_last[stream*8 +: 8] = allocation[stream];
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      p1_request_decode: assert (p1_request_streams == ((p1_valid && p1_kind == KIND_REQUEST) ?
                                                        (16'd1 << p1_word[51:48]) : 16'd0))
        else $error("ptw_ingress: P1 request stream bits disagree with the P1 register");
    end
  end

endmodule
