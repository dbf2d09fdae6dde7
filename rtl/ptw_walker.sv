// ============================================================================
// ptw_walker.sv: walk slots, their arbiters and stage-2 merging
// ============================================================================

module ptw_walker
  import ptw_pkg::*;
#(
  parameter int SLOTS = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // Dispatch from the parking buffer
  output logic                    dispatch_slot_free,
  input  logic                    dispatch_start,
  input  logic [3:0]              dispatch_early_stream,
  input  logic                    dispatch_load,
  input  logic [3:0]              dispatch_entry,
  input  logic [3:0]              dispatch_tag,
  input  logic                    dispatch_stage2_only,
  input  logic [63:0]             dispatch_request_word,
  input  logic [63:0]             dispatch_result_word,

  // Stream contexts
  input  logic [16*36-1:0]        context_s1_base,
  input  logic [16*36-1:0]        context_s2_base,
  input  logic [16*8-1:0]         context_vmid,
  input  logic [16*16-1:0]        context_asid,
  input  logic [15:0]             context_s1_bypass,

  // Invalidate
  input  logic                    invalidate_issue,

  // Pipeline slots
  output logic                    post_lookup,
  output logic [3:0]              lookup_slot,
  output logic [7:0]              lookup_vmid,
  output logic [35:0]             lookup_page,
  input  logic                    grant_lookup,
  output logic                    post_completion,
  output logic [3:0]              completion_slot,
  input  logic                    grant_completion,

  // P3 to P5 slots
  input  logic                    p3_completion,
  input  logic [3:0]              p3_slot,
  input  logic                    p4_completion,
  input  logic [3:0]              p4_slot,
  input  logic                    p5_valid,
  input  logic [3:0]              p5_kind,
  input  logic                    p5_kill,
  input  logic [63:0]             p5_word,
  input  logic                    p5_s2_hit,
  input  logic [35:0]             p5_pa,
  input  logic [9:0]              p5_s2_attr,

  // Completion of the slot named in the P4 word, registered at P3
  output logic [3:0]              p4_completion_stream,
  output logic [3:0]              p4_completion_entry,
  output logic [3:0]              p4_completion_tag,

  // Completion of the slot named in the P5 word
  output logic [63:0]             completion_request,
  output logic [3:0]              completion_entry,
  output logic [3:0]              completion_tag,
  output logic                    completion_fault,
  output logic [63:0]             completion_result,
  output logic [47:0]             completion_fault_address,

  // Fills
  output logic                    s1_fill_request,
  output logic [6:0]              s1_fill_set,
  output logic [S1_KEY_BITS-1:0]  s1_fill_key,
  output logic [S1_DATA_BITS-1:0] s1_fill_data,
  input  logic                    s1_fill_accept,
  output logic                    s2_fill_request,
  output logic [6:0]              s2_fill_set,
  output logic [S2_KEY_BITS-1:0]  s2_fill_key,
  output logic [S2_DATA_BITS-1:0] s2_fill_data,
  input  logic                    s2_fill_accept,
  input  logic                    s2_fill_busy,

  // Descriptor reads
  output logic [SLOTS-1:0]        slot_request,
  output logic [SLOTS*48-1:0]     slot_address,
  input  logic [SLOTS-1:0]        slot_grant,
  input  logic                    return_valid,
  input  logic [3:0]              return_slot,
  input  logic [63:0]             return_data,
  input  logic                    return_error
);

  // ==========================================================================
  // Slot signals
  // ==========================================================================

  logic [SLOTS-1:0] busy;
  logic [SLOTS-1:0] reserve;
  logic [SLOTS-1:0] load;
  logic [SLOTS-1:0] lookup_posts;
  logic [SLOTS-1:0] lookup_grants;
  logic [SLOTS-1:0] lookup_returns;
  logic [SLOTS-1:0] walking_stage2;
  logic [SLOTS-1:0] retried;
  logic [15:0]      walking_stage2_wide;
  logic [SLOTS-1:0] read_stage2;
  logic [1:0]       read_level [SLOTS];
  logic [17:0]      read_low_page [SLOTS];
  logic [SLOTS-1:0] descriptor_returns;
  logic [SLOTS-1:0] s1_fill_posts;
  logic [SLOTS-1:0] s1_fill_accepts;
  logic [SLOTS-1:0] s2_fill_posts;
  logic [SLOTS-1:0] s2_fill_accepts;
  logic [SLOTS-1:0] completion_posts;
  logic [SLOTS-1:0] completion_grants;
  logic [SLOTS-1:0] completion_passes;

  logic [63:0]      slot_request_word [SLOTS];
  logic [3:0]       slot_entry [SLOTS];
  logic [3:0]       slot_tag [SLOTS];
  logic [7:0]       slot_vmid [SLOTS];
  logic [15:0]      slot_asid [SLOTS];
  logic [SLOTS-1:0] slot_bypass;
  logic [35:0]      slot_ipa_page [SLOTS];
  logic [35:0]      slot_table_page [SLOTS];
  logic [8:0]       slot_s1_attr [SLOTS];
  logic [9:0]       slot_s2_attr [SLOTS];
  logic [SLOTS-1:0] slot_phase_final;
  logic [1:0]       slot_s1_level [SLOTS];
  logic [SLOTS-1:0] slot_fault;
  logic [5:0]       slot_fault_field [SLOTS];

  // ==========================================================================
  // Selection helpers
  // ==========================================================================

  function automatic logic [SLOTS-1:0] lowest(input logic [SLOTS-1:0] vector);
    logic [SLOTS-1:0] result;
    logic             found;
    result = '0;
    found  = 1'b0;
    for (int index = 0; index < SLOTS; index++) begin
      result[index] = vector[index] && !found;
      found         = found || vector[index];
    end
    return result;
  endfunction

  function automatic logic [3:0] encode(input logic [SLOTS-1:0] one_hot);
    logic [3:0] result;
    result = 4'd0;
    for (int index = 0; index < SLOTS; index++) begin
      if (one_hot[index]) begin
        result = result | index[3:0];
      end
    end
    return result;
  endfunction

  function automatic logic [SLOTS-1:0] decode(input logic [3:0] index);
    logic [SLOTS-1:0] result;
    for (int slot = 0; slot < SLOTS; slot++) begin
      result[slot] = (index == slot[3:0]);
    end
    return result;
  endfunction

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  logic [SLOTS-1:0] free_choice;
  logic [SLOTS-1:0] d1_slot;
  logic [SLOTS-1:0] d2_slot;
  logic [15:0]      load_stream;
  logic [35:0]      load_s1_base;
  logic [35:0]      load_s2_base;
  logic [7:0]       load_vmid;
  logic [15:0]      load_asid;
  logic             load_s1_bypass;

  // The reservation is registered before the slot acts on it, and the
  // slot is still idle in the cycle after, so it is masked from the choice.
  // The park sees a registered flag of slots that stay free. A slot freed
  // on the edge between is offered a cycle later.
  assign free_choice = lowest(~busy & ~reserve);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve            <= '0;
      dispatch_slot_free <= 1'b0;
    end else begin
      reserve            <= dispatch_start ? free_choice : '0;
      dispatch_slot_free <= |(~busy & ~reserve & ~(dispatch_start ? free_choice : '0));
    end
  end

  // The park may hold a dispatch read for a cycle, and picks nothing then
  always_ff @(posedge clk) begin
    if (dispatch_start) begin
      d1_slot <= free_choice;
    end
    d2_slot <= d1_slot;
  end

  assign load = dispatch_load ? d2_slot : '0;

  // Context copied at dispatch
  // The park names the stream a cycle before the load, so the context is
  // selected and registered then, away from the slots' load logic.
  logic [35:0] early_s1_base;
  logic [35:0] early_s2_base;
  logic [7:0]  early_vmid;
  logic [15:0] early_asid;
  logic        early_s1_bypass;

  always_comb begin
    early_s1_base   = '0;
    early_s2_base   = '0;
    early_vmid      = '0;
    early_asid      = '0;
    early_s1_bypass = 1'b0;
    for (int stream = 0; stream < 16; stream++) begin
      load_stream[stream] = (dispatch_early_stream == stream[3:0]);
      early_s1_base   = early_s1_base   | (context_s1_base[stream*36 +: 36] & {36{load_stream[stream]}});
      early_s2_base   = early_s2_base   | (context_s2_base[stream*36 +: 36] & {36{load_stream[stream]}});
      early_vmid      = early_vmid      | (context_vmid[stream*8 +: 8]      & {8{load_stream[stream]}});
      early_asid      = early_asid      | (context_asid[stream*16 +: 16]    & {16{load_stream[stream]}});
      early_s1_bypass = early_s1_bypass | (context_s1_bypass[stream]        & load_stream[stream]);
    end
  end

  always_ff @(posedge clk) begin
    load_s1_base   <= early_s1_base;
    load_s2_base   <= early_s2_base;
    load_vmid      <= early_vmid;
    load_asid      <= early_asid;
    load_s1_bypass <= early_s1_bypass;
  end

  // ==========================================================================
  // Lookup and completion posts
  // ==========================================================================

  logic [SLOTS-1:0] lookup_open;
  logic [SLOTS-1:0] completion_open;
  logic [SLOTS-1:0] lookup_choice;
  logic [SLOTS-1:0] completion_choice;

  // A grant is registered before its slot acts on it. The slot still posts
  // in the cycle after its grant, so that post is masked.
  assign lookup_open       = lookup_posts & ~lookup_grants;
  assign completion_open   = completion_posts & ~completion_grants;
  assign lookup_choice     = lowest(lookup_open);
  assign post_lookup       = |lookup_open;
  assign lookup_slot       = encode(lookup_choice);
  assign completion_choice = lowest(completion_open);
  assign post_completion   = |completion_open;
  assign completion_slot   = encode(completion_choice);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_grants     <= '0;
      completion_grants <= '0;
    end else begin
      lookup_grants     <= grant_lookup ? lookup_choice : '0;
      completion_grants <= grant_completion ? completion_choice : '0;
    end
  end

  always_comb begin
    lookup_vmid = '0;
    lookup_page = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      lookup_vmid = lookup_vmid | (slot_vmid[slot]     & {8{lookup_choice[slot]}});
      lookup_page = lookup_page | (slot_ipa_page[slot] & {36{lookup_choice[slot]}});
    end
  end

  // ==========================================================================
  // Completion at P5
  // ==========================================================================

  logic [SLOTS-1:0] p4_select;
  logic [63:0]      selected_request;
  logic [3:0]       selected_entry;
  logic [3:0]       selected_tag;
  logic             selected_fault;
  logic [5:0]       selected_fault_field;
  logic             selected_bypass;
  logic [35:0]      selected_page;
  logic [8:0]       selected_s1_attr;
  logic [9:0]       selected_s2_attr;
  logic             selected_phase_final;
  logic [1:0]       selected_s1_level;

  assign p4_select = p4_completion ? decode(p4_slot) : '0;

  always_comb begin
    selected_request     = '0;
    selected_entry       = '0;
    selected_tag         = '0;
    selected_fault       = 1'b0;
    selected_fault_field = '0;
    selected_bypass      = 1'b0;
    selected_page        = '0;
    selected_s1_attr     = '0;
    selected_s2_attr     = '0;
    selected_phase_final = 1'b0;
    selected_s1_level    = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      selected_request     = selected_request     | (slot_request_word[slot]     & {64{p4_select[slot]}});
      selected_entry       = selected_entry       | (slot_entry[slot]       & {4{p4_select[slot]}});
      selected_tag         = selected_tag         | (slot_tag[slot]         & {4{p4_select[slot]}});
      selected_fault       = selected_fault       | (slot_fault[slot]       & p4_select[slot]);
      selected_fault_field = selected_fault_field | (slot_fault_field[slot] & {6{p4_select[slot]}});
      selected_bypass      = selected_bypass      | (slot_bypass[slot]      & p4_select[slot]);
      selected_page        = selected_page        | ((slot_fault[slot] ? slot_ipa_page[slot] : slot_table_page[slot]) &
                                                     {36{p4_select[slot]}});
      selected_s1_attr     = selected_s1_attr     | (slot_s1_attr[slot]     & {9{p4_select[slot]}});
      selected_s2_attr     = selected_s2_attr     | (slot_s2_attr[slot]     & {10{p4_select[slot]}});
      selected_phase_final = selected_phase_final | (slot_phase_final[slot] & p4_select[slot]);
      selected_s1_level    = selected_s1_level    | (slot_s1_level[slot]    & {2{p4_select[slot]}});
    end
  end

  // The park needs the completing entry at P4 to look ahead to P5, so it
  // is selected at P3. A slot's walk registers hold still while it waits.
  logic [SLOTS-1:0] p3_select;

  assign p3_select = p3_completion ? decode(p3_slot) : '0;

  always_ff @(posedge clk) begin
    logic [3:0] stream;
    logic [3:0] entry;
    logic [3:0] tag;
    stream = '0;
    entry  = '0;
    tag    = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      stream = stream | (slot_request_word[slot][51:48] & {4{p3_select[slot]}});
      entry  = entry  | (slot_entry[slot]               & {4{p3_select[slot]}});
      tag    = tag    | (slot_tag[slot]                 & {4{p3_select[slot]}});
    end
    p4_completion_stream <= stream;
    p4_completion_entry  <= entry;
    p4_completion_tag    <= tag;
  end

  // The slot holds its result until P5, so the selection is registered at P4
  logic [35:0] completion_page;
  logic [8:0]  completion_s1_attr;
  logic [9:0]  completion_s2_attr;
  logic [5:0]  completion_fault_field;
  logic        completion_bypass;
  logic        completion_phase_final;
  logic [1:0]  completion_s1_level;
  logic [8:0]  completion_index;

  always_ff @(posedge clk) begin
    if (p4_completion) begin
      completion_request     <= selected_request;
      completion_entry       <= selected_entry;
      completion_tag         <= selected_tag;
      completion_fault       <= selected_fault;
      completion_fault_field <= selected_fault_field;
      completion_bypass      <= selected_bypass;
      completion_page        <= selected_page;
      completion_s1_attr     <= selected_s1_attr;
      completion_s2_attr     <= selected_s2_attr;
      completion_phase_final <= selected_phase_final;
      completion_s1_level    <= selected_s1_level;
    end
  end

  always_comb begin
    completion_result = '0;
    completion_result[RESULT_BYPASS] = completion_bypass;
    if (completion_fault) begin
      completion_result[RESULT_FAULT_LSB +: FAULT_BITS] = completion_fault_field;
    end else begin
      completion_result[RESULT_PAGE_LSB +: 36]    = completion_page;
      completion_result[RESULT_S1_ATTR_LSB +: 9]  = completion_s1_attr;
      completion_result[RESULT_S2_ATTR_LSB +: 10] = completion_s2_attr;
    end
  end

  // Fault address: the VA at stage 1, else the IPA being translated
  always_comb begin
    case (completion_s1_level)
      2'd0:    completion_index = completion_request[47:39];
      2'd1:    completion_index = completion_request[38:30];
      2'd2:    completion_index = completion_request[29:21];
      default: completion_index = completion_request[20:12];
    endcase
    if (!completion_fault_field[2]) begin
      completion_fault_address = completion_request[47:0];
    end else if (completion_phase_final) begin
      completion_fault_address = {completion_page, completion_request[11:0]};
    end else begin
      completion_fault_address = {completion_page, completion_index, 3'b000};
    end
  end

  // ==========================================================================
  // P5 returns and stage-2 merging
  // ==========================================================================

  logic        p5_lookup;
  logic        p5_completion;
  logic [3:0]  p5_slot;
  logic [7:0]  p5_vmid;
  logic [35:0] p5_page;

  assign p5_lookup         = p5_valid && (p5_kind == KIND_WALK_LOOKUP);
  assign p5_completion     = p5_valid && (p5_kind == KIND_COMPLETION);
  assign p5_slot           = p5_word[59:56];
  assign p5_vmid           = p5_word[55:48];
  assign p5_page           = p5_word[47:12];
  assign completion_passes = p5_completion ? decode(p5_slot) : '0;

  // A miss waits for another slot walking the same {VMID, IPA page}, or for
  // a recent fill of it, and then looks up again. A slot counts as walking
  // from the cycle in which its own miss returns to it, a cycle before it
  // enters the walk, so that a lookup of the page in P5 in that cycle waits
  // for it too.
  logic [43:0]      history [4];
  logic [3:0]       history_valid;
  logic [SLOTS-1:0] starting_stage2;
  logic [SLOTS-1:0] same_walk;
  logic [SLOTS-1:0] merge_choice;
  logic             history_match;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      same_walk[slot] = (walking_stage2[slot] || starting_stage2[slot]) && (slot[3:0] != p5_slot) &&
                        (slot_vmid[slot] == p5_vmid) && (slot_ipa_page[slot] == p5_page);
    end
    history_match = 1'b0;
    for (int index = 0; index < 4; index++) begin
      history_match = history_match || (history_valid[index] && (history[index] == {p5_vmid, p5_page}));
    end
  end

  assign merge_choice = lowest(same_walk);

  always_ff @(posedge clk) begin
    if (!rst_n || invalidate_issue) begin
      history_valid <= 4'd0;
    end else if (s2_fill_accept) begin
      history_valid <= {history_valid[2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (s2_fill_accept) begin
      history[0] <= {s2_fill_key[8:1], s2_fill_key[37:9], s2_fill_set};
      history[1] <= history[0];
      history[2] <= history[1];
      history[3] <= history[2];
    end
  end

  // Registered return to the slot
  logic             return_lookup;
  logic [SLOTS-1:0] return_lookup_slot;
  logic             return_hit;
  logic [35:0]      return_pa;
  logic [9:0]       return_attr;
  logic             return_wait_slot_valid;
  logic [3:0]       return_wait_slot;
  logic             return_wait_fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_lookup <= 1'b0;
    end else begin
      return_lookup <= p5_lookup;
    end
  end

  always_ff @(posedge clk) begin
    return_lookup_slot     <= decode(p5_slot);
    return_hit             <= p5_s2_hit && !p5_kill;
    return_pa              <= p5_pa;
    return_attr            <= p5_s2_attr;
    return_wait_slot_valid <= !p5_kill && (|merge_choice);
    return_wait_slot       <= encode(merge_choice);
    return_wait_fill       <= !p5_kill && history_match && !retried[p5_slot];
  end

  assign lookup_returns = return_lookup ? return_lookup_slot : '0;

  // The returned miss that sends its slot into a stage-2 walk
  assign starting_stage2 = (return_hit || return_wait_slot_valid || return_wait_fill) ? '0 : lookup_returns;

  always_comb begin
    walking_stage2_wide = '0;
    walking_stage2_wide[SLOTS-1:0] = walking_stage2;
  end

  // ==========================================================================
  // Descriptor decode
  // ==========================================================================

  // One beat returns per cycle, so a single decoder serves every slot and its
  // result is registered before the slot acts on it.
  logic [SLOTS-1:0] return_select;
  logic             decode_stage2;
  logic [1:0]       decode_level;
  logic [17:0]      decode_low_page;
  logic             shape_invalid;
  logic             leaf;
  logic             decode_fault;
  logic [1:0]       decode_fault_type;
  logic [35:0]      decode_page;
  logic [9:0]       decode_attr;

  assign return_select = return_valid ? decode(return_slot) : '0;

  always_comb begin
    decode_stage2   = 1'b0;
    decode_level    = '0;
    decode_low_page = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      decode_stage2   = decode_stage2   | (read_stage2[slot]   & return_select[slot]);
      decode_level    = decode_level    | (read_level[slot]    & {2{return_select[slot]}});
      decode_low_page = decode_low_page | (read_low_page[slot] & {18{return_select[slot]}});
    end
  end

  always_comb begin
    shape_invalid = !return_data[0] || (decode_level == 2'd0 && !return_data[1]) ||
                    (decode_level == 2'd3 && !return_data[1]);
    leaf          = (decode_level == 2'd3) || !return_data[1];
    decode_fault  = 1'b1;
    if (return_error) begin
      decode_fault_type = FAULT_EXTERNAL;
    end else if (shape_invalid) begin
      decode_fault_type = FAULT_TRANSLATION;
    end else if (|return_data[51:48]) begin
      decode_fault_type = FAULT_ADDRESS_SIZE;
    end else if (leaf && !return_data[10]) begin
      decode_fault_type = FAULT_ACCESS_FLAG;
    end else begin
      decode_fault_type = FAULT_TRANSLATION;
      decode_fault      = 1'b0;
    end
  end

  // A block keeps the low page bits of the address being translated
  always_comb begin
    decode_page = return_data[47:12];
    if (leaf && decode_level == 2'd1) begin
      decode_page[17:0] = decode_low_page;
    end else if (leaf && decode_level == 2'd2) begin
      decode_page[8:0] = decode_low_page[8:0];
    end
    if (decode_stage2) begin
      decode_attr = {return_data[54:53], return_data[9:8], return_data[7:6], return_data[5:2]};
    end else begin
      decode_attr = {1'b0, return_data[54], return_data[53], return_data[9:8], return_data[7:6], return_data[4:2]};
    end
  end

  logic             descriptor_valid;
  logic [SLOTS-1:0] descriptor_slot;
  logic             descriptor_fault;
  logic [1:0]       descriptor_fault_type;
  logic             descriptor_table;
  logic [35:0]      descriptor_page;
  logic [9:0]       descriptor_attr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_valid <= 1'b0;
    end else begin
      descriptor_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    descriptor_slot       <= return_select;
    descriptor_fault      <= decode_fault;
    descriptor_fault_type <= decode_fault_type;
    descriptor_table      <= !leaf;
    descriptor_page       <= decode_page;
    descriptor_attr       <= decode_attr;
  end

  assign descriptor_returns = descriptor_valid ? descriptor_slot : '0;

  // ==========================================================================
  // Fill arbiters
  // ==========================================================================

  logic [SLOTS-1:0] s1_fill_choice;
  logic [SLOTS-1:0] s2_fill_choice;

  // The choice is registered, so the request and the fill word come from
  // flops. A slot posts until its fill is accepted, so the accepted one is
  // left out of the next choice. A slot can also stop posting by going
  // stale, but only an invalidate does that, and the cache then accepts
  // nothing until its sweep has ended.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_fill_choice <= '0;
      s2_fill_choice <= '0;
    end else begin
      s1_fill_choice <= lowest(s1_fill_posts & ~s1_fill_accepts);
      s2_fill_choice <= lowest(s2_fill_posts & ~s2_fill_accepts);
    end
  end

  assign s1_fill_request = |s1_fill_choice;
  assign s2_fill_request = |s2_fill_choice;
  assign s1_fill_accepts = s1_fill_accept ? s1_fill_choice : '0;
  assign s2_fill_accepts = s2_fill_accept ? s2_fill_choice : '0;

  always_comb begin
    s1_fill_key  = '0;
    s1_fill_set  = '0;
    s1_fill_data = '0;
    s2_fill_key  = '0;
    s2_fill_set  = '0;
    s2_fill_data = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      s1_fill_key  = s1_fill_key  | ({slot_request_word[slot][47:19], slot_asid[slot], slot_vmid[slot], 1'b1} &
                                     {S1_KEY_BITS{s1_fill_choice[slot]}});
      s1_fill_set  = s1_fill_set  | (slot_request_word[slot][18:12] & {7{s1_fill_choice[slot]}});
      s1_fill_data = s1_fill_data | ({slot_s1_attr[slot], slot_ipa_page[slot]} & {S1_DATA_BITS{s1_fill_choice[slot]}});
      s2_fill_key  = s2_fill_key  | ({slot_ipa_page[slot][35:7], slot_vmid[slot], 1'b1} &
                                     {S2_KEY_BITS{s2_fill_choice[slot]}});
      s2_fill_set  = s2_fill_set  | (slot_ipa_page[slot][6:0] & {7{s2_fill_choice[slot]}});
      s2_fill_data = s2_fill_data | ({slot_s2_attr[slot], slot_table_page[slot]} & {S2_DATA_BITS{s2_fill_choice[slot]}});
    end
  end

  // ==========================================================================
  // Slots
  // ==========================================================================

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    ptw_walk_slot u_slot (
      .clk                    (clk),
      .rst_n                  (rst_n),
      .test_enable            (test_enable),
      .reserve                (reserve[slot]),
      .load                   (load[slot]),
      .load_entry             (dispatch_entry),
      .load_tag               (dispatch_tag),
      .load_stage2_only       (dispatch_stage2_only),
      .load_request_word      (dispatch_request_word),
      .load_result_word       (dispatch_result_word),
      .load_s1_base           (load_s1_base),
      .load_s2_base           (load_s2_base),
      .load_vmid              (load_vmid),
      .load_asid              (load_asid),
      .load_s1_bypass         (load_s1_bypass),
      .busy                   (busy[slot]),
      .invalidate_issue       (invalidate_issue),
      .lookup_post            (lookup_posts[slot]),
      .lookup_grant           (lookup_grants[slot]),
      .lookup_return          (lookup_returns[slot]),
      .return_hit             (return_hit),
      .return_pa              (return_pa),
      .return_attr            (return_attr),
      .return_wait_slot_valid (return_wait_slot_valid),
      .return_wait_slot       (return_wait_slot),
      .return_wait_fill       (return_wait_fill),
      .slots_walking_stage2   (walking_stage2_wide),
      .s2_fill_idle           (!s2_fill_busy),
      .walking_stage2         (walking_stage2[slot]),
      .retried                (retried[slot]),
      .read_request           (slot_request[slot]),
      .read_address           (slot_address[slot*48 +: 48]),
      .read_grant             (slot_grant[slot]),
      .read_stage2            (read_stage2[slot]),
      .read_level             (read_level[slot]),
      .read_low_page          (read_low_page[slot]),
      .descriptor_return      (descriptor_returns[slot]),
      .descriptor_fault       (descriptor_fault),
      .descriptor_fault_type  (descriptor_fault_type),
      .descriptor_table       (descriptor_table),
      .descriptor_page        (descriptor_page),
      .descriptor_attr        (descriptor_attr),
      .s1_fill_post           (s1_fill_posts[slot]),
      .s1_fill_accept         (s1_fill_accepts[slot]),
      .s2_fill_post           (s2_fill_posts[slot]),
      .s2_fill_accept         (s2_fill_accepts[slot]),
      .completion_post        (completion_posts[slot]),
      .completion_grant       (completion_grants[slot]),
      .completion_pass        (completion_passes[slot]),
      .request                (slot_request_word[slot]),
      .entry                  (slot_entry[slot]),
      .tag                    (slot_tag[slot]),
      .vmid                   (slot_vmid[slot]),
      .asid                   (slot_asid[slot]),
      .bypass                 (slot_bypass[slot]),
      .ipa_page               (slot_ipa_page[slot]),
      .table_page             (slot_table_page[slot]),
      .s1_attr                (slot_s1_attr[slot]),
      .s2_attr                (slot_s2_attr[slot]),
      .phase_final            (slot_phase_final[slot]),
      .s1_level               (slot_s1_level[slot]),
      .fault                  (slot_fault[slot]),
      .fault_field            (slot_fault_field[slot])
    );
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      walker_reserve_idle: assert ((reserve & busy) == '0)
        else $error("ptw_walker: reservation of a busy walk slot");
      walker_fill_posting: assert (!(s1_fill_accept && (s1_fill_choice & ~s1_fill_posts) != '0) &&
                                   !(s2_fill_accept && (s2_fill_choice & ~s2_fill_posts) != '0))
        else $error("ptw_walker: fill accepted from a slot that is not posting");
    end
  end

endmodule
