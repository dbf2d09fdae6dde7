// ============================================================================
// ptw_park.sv: parking buffer, order, faults and walk dispatch
// ============================================================================

module ptw_park
  import ptw_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  // P4 slot, a cycle ahead of the decision
  input  logic          p4_completion,
  input  logic [3:0]    p4_stream,
  input  logic [3:0]    p4_entry,
  input  logic [3:0]    p4_completion_stream,
  input  logic [3:0]    p4_completion_entry,
  input  logic [3:0]    p4_completion_tag,

  // P5 slot
  input  logic          p5_valid,
  input  logic [3:0]    p5_kind,
  input  logic          p5_kill,
  input  logic [63:0]   p5_word,
  input  logic          p5_bypass,
  input  logic          p5_s1_ok,
  input  logic          p5_s2_hit,
  input  logic [35:0]   p5_ipa,
  input  logic [8:0]    p5_s1_attr,
  input  logic [35:0]   p5_pa,
  input  logic [9:0]    p5_s2_attr,

  // Completion of the walk slot named in the P5 word
  input  logic [63:0]   completion_request,
  input  logic          completion_fault,
  input  logic [63:0]   completion_result,

  // Direct send
  input  logic          egress_room,
  output logic          direct_valid,
  output logic [79:0]   direct_data,
  output logic          direct_possible,

  // Replay
  output logic [15:0]   replay_ready,
  output logic [15:0]   replay_abort,
  output logic [15:0]   replay_after_ready,
  input  logic          replay_read_request,
  input  logic [3:0]    replay_read_stream,
  input  logic          replay_read_first,
  output logic          replay_read_grant,
  output logic [63:0]   bank_request_word [2],
  output logic [63:0]   bank_result_word [2],
  input  logic          handoff_valid,
  input  logic [3:0]    handoff_stream,

  // Walk dispatch
  input  logic          dispatch_slot_free,
  output logic          dispatch_start,
  output logic [3:0]    dispatch_early_stream,
  output logic          dispatch_load,
  output logic [3:0]    dispatch_entry,
  output logic [3:0]    dispatch_tag,
  output logic          dispatch_stage2_only,
  output logic [63:0]   dispatch_request_word,
  output logic [63:0]   dispatch_result_word,

  // Commands and invalidate
  input  logic          stream_command_valid,
  input  logic [1:0]    stream_command_op,
  input  logic [3:0]    stream_command_stream,
  input  logic [3:0]    stream_command_entry,
  input  logic [3:0]    stream_command_tag,
  input  logic          commit_next,
  input  logic [3:0]    commit_stream,
  input  logic          invalidate_issue,
  input  logic          sweep_busy,
  input  logic [127:0]  allocation_last,
  output logic [15:0]   faulted_streams,

  // Fault report, with its fields from the walker
  output logic          fault_valid
);

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // Allocation tag of an entry that is in use
  function automatic logic [3:0] entry_tag(input logic [7:0] last, input logic [3:0] entry);
    return (entry <= last[3:0]) ? last[7:4] : last[7:4] - 4'd1;
  endfunction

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

  // One-hot form of first_from, for wide selections
  function automatic logic [15:0] first_one_hot(input logic [15:0] vector, input logic [3:0] start);
    logic [15:0] upper;
    logic [15:0] pool;
    logic [15:0] result;
    logic        found;
    upper  = vector & ~((16'd1 << start) - 16'd1);
    pool   = (|upper) ? upper : vector;
    result = 16'd0;
    found  = 1'b0;
    for (int index = 0; index < 16; index++) begin
      result[index] = pool[index] && !found;
      found         = found || pool[index];
    end
    return result;
  endfunction

  // Translation word from a result word
  function automatic logic [79:0] translation(input logic [63:0] request, input logic [63:0] result,
                                               input logic abort);
    return {1'b0, result[61:43], result[42:37], result[36], abort,
            request[63:52], request[51:48], result[35:0]};
  endfunction

  logic [2:0] state [16][16];
  logic [3:0] head [16];

  // ==========================================================================
  // Context commits
  // ==========================================================================

  // A stage-1 result or bypass taken under one context must not meet a
  // stage-2 walk under another. commit_seen[0] marks a commit that took
  // effect on the edge that began this cycle, [1] and [2] the two edges
  // before. A request whose P1 context copy lies before a commit of its
  // stream is parked owing a full walk, an entry owing only a stage-2 walk
  // owes a full walk from its stream's commit on, and a dispatch whose
  // context copy follows such a commit loads a full walk.
  logic [2:0]  commit_seen;
  logic [11:0] commit_seen_stream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_seen <= 3'd0;
    end else begin
      commit_seen <= {commit_seen[1:0], commit_next};
    end
  end

  always_ff @(posedge clk) begin
    commit_seen_stream <= {commit_seen_stream[7:0], commit_stream};
  end

  function automatic logic commit_since(input logic [2:0] seen, input logic [11:0] seen_stream,
                                        input logic [3:0] stream);
    logic result;
    result = 1'b0;
    for (int index = 0; index < 3; index++) begin
      result = result || (seen[index] && seen_stream[index*4 +: 4] == stream);
    end
    return result;
  endfunction

  // ==========================================================================
  // P4 look-ahead
  // ==========================================================================

  // The stream, entry, order place and tag check of the slot entering P5
  // are found in P4 and registered. The head can move on the edge between,
  // by a direct send or a hand-off of that stream, so both places are
  // compared and the move picks one.
  logic [3:0]  p4_target_stream;
  logic [3:0]  p4_target_entry;
  logic [3:0]  p4_head;
  logic        p4_advance;
  logic [3:0]  p5_stream;
  logic [3:0]  p5_target_entry;
  logic [15:0] p5_stream_select;
  logic [15:0] p5_entry_select;
  logic        p5_head;
  logic        p5_tag_live;
  logic        p5_direct;
  logic        p5_commit_early;
  logic        p5_context_changed;

  assign p4_target_stream = p4_completion ? p4_completion_stream : p4_stream;
  assign p4_target_entry  = p4_completion ? p4_completion_entry : p4_entry;
  assign p4_head          = head[p4_target_stream];
  assign p4_advance       = (p5_direct && (p5_stream == p4_target_stream)) ||
                            (handoff_valid && (handoff_stream == p4_target_stream));

  // A walked entry stays allocated until its completion, so its tag does
  // not change when a request of its stream is accepted in between.
  always_ff @(posedge clk) begin
    p5_stream       <= p4_target_stream;
    p5_target_entry <= p4_target_entry;
    p5_head         <= p4_advance ? (p4_head + 4'd1 == p4_target_entry) : (p4_head == p4_target_entry);
    p5_tag_live     <= (entry_tag(allocation_last[p4_target_stream*8 +: 8], p4_target_entry) == p4_completion_tag);
    // The P1 copy of a request in P4 was made three cycles ago, so commits
    // on the three edges since and on the next one are counted here, and a
    // commit on the edge that ends P5 at P5.
    p5_commit_early <= commit_since(commit_seen, commit_seen_stream, p4_target_stream) ||
                       (commit_next && commit_stream == p4_target_stream);
    for (int index = 0; index < 16; index++) begin
      p5_stream_select[index] <= (p4_target_stream == index[3:0]);
      p5_entry_select[index]  <= (p4_target_entry == index[3:0]);
    end
  end

  // ==========================================================================
  // P5 decision
  // ==========================================================================

  logic        p5_request;
  logic        p5_completion;
  logic        completion_accepted;
  logic        result_ready;
  logic        p5_update;
  logic [2:0]  p5_new_state;
  logic [63:0] p5_result_word;
  logic [63:0] p5_request_word;
  logic        p5_write_request;
  logic        p5_write_result;

  assign p5_request    = p5_valid && (p5_kind == KIND_REQUEST);
  assign p5_completion = p5_valid && (p5_kind == KIND_COMPLETION);

  // A completion is dropped when its entry is no longer walked with its tag
  // A walked entry leaves only after its completion, so a live tag is enough
  assign completion_accepted = p5_completion && !p5_kill && p5_tag_live;

  assign p5_context_changed = p5_commit_early || (commit_next && commit_stream == p5_stream);

  assign result_ready = (p5_request && !p5_kill && p5_s2_hit) ||
                        (completion_accepted && !completion_fault);
  assign p5_direct    = result_ready && p5_head && egress_room;

  always_comb begin
    p5_result_word = '0;
    if (p5_completion) begin
      p5_result_word = completion_result;
    end else begin
      p5_result_word[RESULT_BYPASS] = p5_bypass;
      p5_result_word[RESULT_S1_ATTR_LSB +: 9] = p5_s1_attr;
      if (p5_s2_hit) begin
        p5_result_word[RESULT_PAGE_LSB +: 36]    = p5_pa;
        p5_result_word[RESULT_S2_ATTR_LSB +: 10] = p5_s2_attr;
      end else begin
        p5_result_word[RESULT_PAGE_LSB +: 36]    = p5_ipa;
      end
    end
  end

  assign p5_request_word = p5_completion ? completion_request : p5_word;

  always_comb begin
    p5_update    = 1'b0;
    p5_new_state = ENTRY_EMPTY;
    if (p5_request) begin
      p5_update = 1'b1;
      if (p5_direct) begin
        p5_new_state = ENTRY_EMPTY;
      end else if (p5_kill || !p5_s1_ok || (!p5_s2_hit && p5_context_changed)) begin
        p5_new_state = ENTRY_NEED_FULL;
      end else if (p5_s2_hit) begin
        p5_new_state = ENTRY_DONE;
      end else begin
        p5_new_state = ENTRY_NEED_S2;
      end
    end else if (completion_accepted) begin
      p5_update = 1'b1;
      if (p5_direct) begin
        p5_new_state = ENTRY_EMPTY;
      end else if (completion_fault) begin
        p5_new_state = ENTRY_FAULTED;
      end else begin
        p5_new_state = ENTRY_DONE;
      end
    end
  end

  assign p5_write_request = p5_request && !p5_direct;
  assign p5_write_result  = (p5_request && !p5_direct && !p5_kill && p5_s1_ok) ||
                            (completion_accepted && !p5_direct);

  assign direct_valid    = p5_direct;
  assign direct_data     = translation(p5_request_word, p5_result_word, 1'b0);
  assign direct_possible = (p5_request || p5_completion) && p5_head;

  assign fault_valid = completion_accepted && completion_fault;

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  // A stream is picked from a registered summary, and the entries of the
  // chosen stream are then read from the live states and registered with
  // it. Only a dispatch takes an entry out of the needs, and the one made in
  // the cycle of that read is masked, so no entry is dispatched twice. An
  // entry that comes to need a walk in between waits for the next search.
  logic [15:0] need_any;
  logic [3:0]  dispatch_pointer;
  logic [15:0] stream_pick;
  logic [4:0]  stream_choice;
  logic        search_valid;
  logic [3:0]  search_stream;
  logic [15:0] search_needs;
  logic [15:0] search_stage2;
  logic [3:0]  search_head;
  logic [7:0]  search_allocation;
  logic [15:0] search_open;
  logic [4:0]  search_choice;
  logic        dispatch_pick;
  logic [3:0]  pick_stream;
  logic [3:0]  pick_entry;
  logic        last_pick_valid;
  logic [3:0]  last_pick_stream;
  logic [3:0]  last_pick_entry;

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 16; stream++) begin
      logic needs;
      needs = 1'b0;
      for (int entry = 0; entry < 16; entry++) begin
        needs = needs || (state[stream][entry][0] && !state[stream][entry][2]);
      end
      if (!rst_n) begin
        need_any[stream] <= 1'b0;
      end else begin
        need_any[stream] <= needs;
      end
    end
  end

  // The chosen stream is kept one-hot for the wide read of its entries
  assign stream_pick = first_one_hot(need_any, dispatch_pointer);

  always_comb begin
    stream_choice = {|need_any, 4'd0};
    for (int stream = 0; stream < 16; stream++) begin
      if (stream_pick[stream]) begin
        stream_choice[3:0] = stream_choice[3:0] | stream[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_pointer <= 4'd0;
      search_valid     <= 1'b0;
      last_pick_valid  <= 1'b0;
    end else begin
      search_valid    <= stream_choice[4] && !sweep_busy;
      last_pick_valid <= dispatch_pick;
      if (stream_choice[4]) begin
        dispatch_pointer <= stream_choice[3:0] + 4'd1;
      end
    end
  end

  // Entries of the chosen stream
  always_ff @(posedge clk) begin
    logic [15:0] needs;
    logic [15:0] stage2;
    logic [3:0]  chosen_head;
    logic [7:0]  allocation;
    needs       = '0;
    stage2      = '0;
    chosen_head = '0;
    allocation  = '0;
    for (int stream = 0; stream < 16; stream++) begin
      for (int entry = 0; entry < 16; entry++) begin
        needs[entry]  = needs[entry]  || (stream_pick[stream] && state[stream][entry][0] && !state[stream][entry][2]);
        stage2[entry] = stage2[entry] || (stream_pick[stream] && state[stream][entry][1]);
      end
      chosen_head = chosen_head | (head[stream] & {4{stream_pick[stream]}});
      allocation  = allocation  | (allocation_last[stream*8 +: 8] & {8{stream_pick[stream]}});
    end
    search_stream     <= stream_choice[3:0];
    search_head       <= chosen_head;
    search_allocation <= allocation;
    search_needs      <= needs;
    search_stage2     <= stage2;
    last_pick_stream  <= pick_stream;
    last_pick_entry   <= pick_entry;
  end

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      search_open[entry] = search_needs[entry] &&
                           !(last_pick_valid && last_pick_stream == search_stream && last_pick_entry == entry[3:0]);
    end
  end

  // A dispatch read that meets a replay read for a reserved slot on its bank
  // waits one cycle in d1, and no new dispatch is picked in that cycle. A
  // read that has waited once goes first, so replays that keep every reserved
  // slot busy cannot hold dispatch off.
  logic       d1_valid;
  logic [3:0] d1_stream;
  logic       dispatch_bank;
  logic [3:0] d1_entry;
  logic [3:0] d1_tag;
  logic       d1_stage2_only;
  logic       d1_waited;
  logic       d2_valid;
  logic       dispatch_conflict;
  logic       dispatch_wait;

  // replay_read_first leaves out the sweep block, which also stops picks,
  // so the pick needs only the conflict and the wait adds the read itself.
  assign search_choice     = first_from(search_open, search_head);
  assign dispatch_conflict = d1_valid && !d1_waited && replay_read_first &&
                             (d1_stream[3] == replay_read_stream[3]);
  assign dispatch_wait     = dispatch_conflict && replay_read_request;
  assign dispatch_pick     = search_valid && search_choice[4] && dispatch_slot_free && !sweep_busy &&
                             !invalidate_issue && !dispatch_conflict;
  assign pick_stream       = search_stream;
  assign pick_entry        = search_choice[3:0];
  assign dispatch_start    = dispatch_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid  <= 1'b0;
      d1_waited <= 1'b0;
      d2_valid  <= 1'b0;
    end else begin
      d1_valid  <= dispatch_pick || dispatch_wait;
      d1_waited <= dispatch_wait;
      d2_valid  <= d1_valid && !dispatch_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_pick) begin
      d1_stream      <= pick_stream;
      d1_entry       <= pick_entry;
      d1_tag         <= entry_tag(search_allocation, pick_entry);
      d1_stage2_only <= search_stage2[pick_entry];
    end
  end

  always_ff @(posedge clk) begin
    dispatch_bank        <= d1_stream[3];
    dispatch_entry       <= d1_entry;
    dispatch_tag         <= d1_tag;
    dispatch_stage2_only <= d1_stage2_only && !commit_since(commit_seen, commit_seen_stream, d1_stream);
  end

  // ==========================================================================
  // Replay pointers
  // ==========================================================================

  // The replay reads entries ahead of their hand-off, so each stream keeps
  // the next entry to read beside its order head. The entries from the head
  // up to the pointer are read and wait in the replay arbiter. A direct send
  // happens only when none wait, and it moves the pointer with the head.
  logic [3:0] replay_next [16];

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 16; stream++) begin
      if (!rst_n) begin
        replay_next[stream] <= 4'd0;
      end else if ((replay_read_grant && replay_read_stream == stream[3:0]) ||
                   (p5_direct && p5_stream_select[stream])) begin
        replay_next[stream] <= replay_next[stream] + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Parking macros
  // ==========================================================================

  logic [1:0] request_read_enable;
  logic [1:0] result_read_enable;
  logic [6:0] read_address [2];
  logic [1:0] request_write_enable;
  logic [1:0] result_write_enable;
  logic [6:0] write_address;
  logic       replay_bank;
  logic [6:0] replay_address;
  logic [6:0] dispatch_address;
  logic       dispatch_read;

  // Request-word read port: a replay read for a reserved slot, then walk
  // dispatch, then any other replay read
  assign replay_bank       = replay_read_stream[3];
  assign replay_address    = {replay_read_stream[2:0], replay_next[replay_read_stream]};
  assign dispatch_address  = {d1_stream[2:0], d1_entry};
  assign dispatch_read     = d1_valid && !dispatch_wait;
  assign replay_read_grant = replay_read_request && !(dispatch_read && (d1_stream[3] == replay_bank));
  assign write_address     = {p5_stream[2:0], p5_target_entry};

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic dispatch_here;
      logic replay_here;
      dispatch_here = dispatch_read && (d1_stream[3] == bank[0]);
      replay_here   = replay_read_grant && (replay_bank == bank[0]);
      request_read_enable[bank]  = dispatch_here || replay_here;
      result_read_enable[bank]   = (dispatch_here && d1_stage2_only) || replay_here;
      read_address[bank]         = dispatch_here ? dispatch_address : replay_address;
      request_write_enable[bank] = p5_write_request && (p5_stream[3] == bank[0]);
      result_write_enable[bank]  = p5_write_result && (p5_stream[3] == bank[0]);
    end
  end

  ptw_sram_2p u_req_bank0 (
    .clk           (clk),
    .read_enable   (request_read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (bank_request_word[0]),
    .write_enable  (request_write_enable[0]),
    .write_address (write_address),
    .write_data    (p5_request_word)
  );

  ptw_sram_2p u_rsp_bank0 (
    .clk           (clk),
    .read_enable   (result_read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (bank_result_word[0]),
    .write_enable  (result_write_enable[0]),
    .write_address (write_address),
    .write_data    (p5_result_word)
  );

  ptw_sram_2p u_req_bank1 (
    .clk           (clk),
    .read_enable   (request_read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (bank_request_word[1]),
    .write_enable  (request_write_enable[1]),
    .write_address (write_address),
    .write_data    (p5_request_word)
  );

  ptw_sram_2p u_rsp_bank1 (
    .clk           (clk),
    .read_enable   (result_read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (bank_result_word[1]),
    .write_enable  (result_write_enable[1]),
    .write_address (write_address),
    .write_data    (p5_result_word)
  );

  assign dispatch_early_stream = d1_stream;
  assign dispatch_load         = d2_valid;
  assign dispatch_request_word = bank_request_word[dispatch_bank];
  assign dispatch_result_word  = bank_result_word[dispatch_bank];

  // ==========================================================================
  // Entry states, one clock group per stream
  // ==========================================================================

  logic [15:0] stream_enable;
  logic [15:0] stream_clock;
  logic        command_resume;
  logic        command_terminate;
  logic [15:0] command_stream_select;
  logic [15:0] command_entry_select;
  logic        command_tag_live;

  // The command fields are held from the register access, a cycle before
  // the command pulse, so their decodes and the tag check are registered.
  // Only a faulted entry is terminated, and its tag holds while it waits.
  always_ff @(posedge clk) begin
    command_tag_live <= (entry_tag(allocation_last[stream_command_stream*8 +: 8], stream_command_entry) ==
                         stream_command_tag);
    for (int index = 0; index < 16; index++) begin
      command_stream_select[index] <= (stream_command_stream == index[3:0]);
      command_entry_select[index]  <= (stream_command_entry == index[3:0]);
    end
  end

  assign command_resume    = stream_command_valid && (stream_command_op == 2'd1);
  assign command_terminate = stream_command_valid && (stream_command_op == 2'd2) && command_tag_live;

  // Entry selects of the single-entry updates
  logic [15:0] p5_select [16];
  logic [15:0] dispatch_select [16];
  logic [15:0] terminate_select [16];
  logic [15:0] resume_select;
  logic [15:0] commit_select;

  always_comb begin
    for (int stream = 0; stream < 16; stream++) begin
      resume_select[stream] = command_resume && command_stream_select[stream];
      commit_select[stream] = commit_next && (commit_stream == stream[3:0]);
      for (int entry = 0; entry < 16; entry++) begin
        p5_select[stream][entry]        = p5_update && p5_stream_select[stream] && p5_entry_select[entry];
        dispatch_select[stream][entry]  = dispatch_pick && (pick_stream == stream[3:0]) && (pick_entry == entry[3:0]);
        terminate_select[stream][entry] = command_terminate && command_stream_select[stream] &&
                                          command_entry_select[entry];
      end
    end
  end

  always_comb begin
    for (int stream = 0; stream < 16; stream++) begin
      stream_enable[stream] = !rst_n || invalidate_issue ||
                              (p5_update && p5_stream_select[stream]) ||
                              (dispatch_pick && (pick_stream == stream[3:0])) ||
                              (handoff_valid && (handoff_stream == stream[3:0])) ||
                              (stream_command_valid && command_stream_select[stream]) ||
                              commit_select[stream];
    end
  end

  for (genvar stream = 0; stream < 16; stream++) begin : g_stream

    ptw_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (stream_enable[stream]),
      .test_enable (test_enable),
      .gated_clk   (stream_clock[stream])
    );

    logic [15:0][2:0] row_state;
    logic [3:0] row_head;

    always_ff @(posedge stream_clock[stream]) begin
      if (!rst_n) begin
        row_head <= 4'd0;
        for (int entry = 0; entry < 16; entry++) begin
          row_state[entry] <= ENTRY_EMPTY;
        end
      end else begin
        if ((p5_direct && p5_stream_select[stream]) || (handoff_valid && handoff_stream == stream)) begin
          row_head <= head[stream] + 4'd1;
        end

        // An invalidate also marks results that the replay has read as owing
        // a walk. They still leave, because the sweep ends only after their
        // hand-offs have emptied them, and no walk is dispatched before that.
        for (int entry = 0; entry < 16; entry++) begin
          logic [2:0] current;
          logic       faulted;
          logic       select_p5;
          logic       select_dispatch;
          logic       select_handoff;
          logic       to_need;
          logic       to_abort;
          logic       to_full;
          logic       hold;
          logic [2:0] next_state;
          current         = state[stream][entry];
          faulted         = !current[2] && current[1] && !current[0];
          select_p5       = p5_select[stream][entry];
          select_dispatch = dispatch_select[stream][entry];
          select_handoff  = handoff_valid && handoff_stream == stream && head[stream] == entry;
          to_need         = (invalidate_issue && current[0]) || (resume_select[stream] && faulted);
          to_abort        = terminate_select[stream][entry] && faulted;
          to_full         = commit_select[stream] && (current == ENTRY_NEED_S2);
          hold            = !(select_p5 || select_dispatch || select_handoff || to_need || to_abort || to_full);
          next_state[0]   = (current[0] && hold) || (p5_new_state[0] && select_p5) || select_dispatch || to_need ||
                            (to_full && !select_p5);
          next_state[1]   = (current[1] && hold) || (p5_new_state[1] && select_p5) || to_abort;
          next_state[2]   = (current[2] && hold) || (p5_new_state[2] && select_p5) || select_dispatch || to_abort;
          // Whole-entry write: Icarus rejects a bit select below a variable
          // index of a packed array on the left of a nonblocking assignment
          row_state[entry] <= next_state;
        end
      end
    end

    for (genvar entry = 0; entry < 16; entry++) begin : g_entry
      assign state[stream][entry] = row_state[entry];
    end
    assign head[stream] = row_head;

  end

  // ==========================================================================
  // Replay and fault summaries
  // ==========================================================================

  // The entry after the pointer is read ahead only when its result is done,
  // so an abort is always read at the pointer and needs no second flag.
  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 16; stream++) begin
      logic [15:0] result_row;
      logic [15:0] walk_row;
      logic [15:0] done_row;
      logic        faulted;
      faulted = 1'b0;
      for (int entry = 0; entry < 16; entry++) begin
        result_row[entry] = state[stream][entry][2] && state[stream][entry][1];
        walk_row[entry]   = state[stream][entry][0];
        done_row[entry]   = result_row[entry] && walk_row[entry];
        faulted           = faulted || (state[stream][entry] == ENTRY_FAULTED);
      end
      if (!rst_n) begin
        replay_ready[stream]       <= 1'b0;
        replay_after_ready[stream] <= 1'b0;
        faulted_streams[stream]    <= 1'b0;
      end else begin
        replay_ready[stream]       <= result_row[replay_next[stream]];
        replay_after_ready[stream] <= done_row[replay_next[stream] + 4'd1];
        faulted_streams[stream]    <= faulted;
      end
      replay_abort[stream] <= result_row[replay_next[stream]] && !walk_row[replay_next[stream]];
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      park_read_port_single: assert (!(dispatch_read && replay_read_grant && d1_stream[3] == replay_bank))
        else $error("ptw_park: dispatch and replay read one bank");
      park_write_source_single: assert (!(p5_request && p5_completion))
        else $error("ptw_park: two writers at P5");
      park_direct_single: assert (!(p5_direct && handoff_valid))
        else $error("ptw_park: two hand-offs in one cycle");
      park_direct_pointer: assert (!p5_direct || replay_next[p5_stream] == head[p5_stream])
        else $error("ptw_park: direct send while results of its stream wait in the replay");
      park_handoff_pointer: assert (!handoff_valid || replay_next[handoff_stream] != head[handoff_stream])
        else $error("ptw_park: hand-off of an entry that was not read");
      park_replay_live: assert (!replay_read_grant ||
                                (state[replay_read_stream][replay_next[replay_read_stream]][2] &&
                                 state[replay_read_stream][replay_next[replay_read_stream]][1]))
        else $error("ptw_park: replay read of an entry without a result");
      park_head_ahead: assert (!(p5_request || p5_completion) || p5_head == (p5_target_entry == head[p5_stream]))
        else $error("ptw_park: order head found in P4 differs at P5");
      park_pick_live: assert (!dispatch_pick ||
                              (state[pick_stream][pick_entry][0] && !state[pick_stream][pick_entry][2] &&
                               (state[pick_stream][pick_entry][1] == search_stage2[pick_entry] ||
                                (search_stage2[pick_entry] && commit_seen[0] &&
                                 commit_seen_stream[3:0] == pick_stream))))
        else $error("ptw_park: dispatch of an entry that owes no walk");
      park_command_held: assert (!stream_command_valid ||
                                 (command_stream_select[stream_command_stream] && command_entry_select[stream_command_entry]))
        else $error("ptw_park: command fields changed before the command");
      park_pick_tag: assert (!dispatch_pick || entry_tag(search_allocation, pick_entry) ==
                                               entry_tag(allocation_last[pick_stream*8 +: 8], pick_entry))
        else $error("ptw_park: dispatch tag differs from the live tag");
    end
  end

endmodule
