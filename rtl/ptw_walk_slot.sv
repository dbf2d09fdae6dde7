// ============================================================================
// ptw_walk_slot.sv: one two-stage walk in progress
// ============================================================================

module ptw_walk_slot
  import ptw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Dispatch
  input  logic        reserve,
  input  logic        load,
  input  logic [3:0]  load_entry,
  input  logic [3:0]  load_tag,
  input  logic        load_stage2_only,
  input  logic [63:0] load_request_word,
  input  logic [63:0] load_result_word,
  input  logic [35:0] load_s1_base,
  input  logic [35:0] load_s2_base,
  input  logic [7:0]  load_vmid,
  input  logic [15:0] load_asid,
  input  logic        load_s1_bypass,
  output logic        busy,

  // Invalidate
  input  logic        invalidate_issue,

  // Stage-2 lookups through the pipeline
  output logic        lookup_post,
  input  logic        lookup_grant,
  input  logic        lookup_return,
  input  logic        return_hit,
  input  logic [35:0] return_pa,
  input  logic [9:0]  return_attr,
  input  logic        return_wait_slot_valid,
  input  logic [3:0]  return_wait_slot,
  input  logic        return_wait_fill,
  input  logic [15:0] slots_walking_stage2,
  input  logic        s2_fill_idle,
  output logic        walking_stage2,
  output logic        retried,

  // Descriptor reads, decoded by the walker
  output logic        read_request,
  output logic [47:0] read_address,
  input  logic        read_grant,
  output logic        read_stage2,
  output logic [1:0]  read_level,
  output logic [17:0] read_low_page,
  input  logic        descriptor_return,
  input  logic        descriptor_fault,
  input  logic [1:0]  descriptor_fault_type,
  input  logic        descriptor_table,
  input  logic [35:0] descriptor_page,
  input  logic [9:0]  descriptor_attr,

  // Fills
  output logic        s1_fill_post,
  input  logic        s1_fill_accept,
  output logic        s2_fill_post,
  input  logic        s2_fill_accept,

  // Completion
  output logic        completion_post,
  input  logic        completion_grant,
  input  logic        completion_pass,

  // Walk registers, read by the walker
  output logic [63:0] request,
  output logic [3:0]  entry,
  output logic [3:0]  tag,
  output logic [7:0]  vmid,
  output logic [15:0] asid,
  output logic        bypass,
  output logic [35:0] ipa_page,
  output logic [35:0] table_page,
  output logic [8:0]  s1_attr,
  output logic [9:0]  s2_attr,
  output logic        phase_final,
  output logic [1:0]  s1_level,
  output logic        fault,
  output logic [5:0]  fault_field
);

  // ==========================================================================
  // States
  // ==========================================================================

  localparam logic [3:0] SLOT_IDLE          = 4'd0;
  localparam logic [3:0] SLOT_LOAD          = 4'd1;
  localparam logic [3:0] SLOT_LOOKUP_POST   = 4'd2;
  localparam logic [3:0] SLOT_LOOKUP_WAIT   = 4'd3;
  localparam logic [3:0] SLOT_MERGE_WAIT    = 4'd4;
  localparam logic [3:0] SLOT_S2_READ_POST  = 4'd5;
  localparam logic [3:0] SLOT_S2_READ_WAIT  = 4'd6;
  localparam logic [3:0] SLOT_S2_FILL_POST  = 4'd7;
  localparam logic [3:0] SLOT_S1_READ_POST  = 4'd8;
  localparam logic [3:0] SLOT_S1_READ_WAIT  = 4'd9;
  localparam logic [3:0] SLOT_S1_FILL_POST  = 4'd10;
  localparam logic [3:0] SLOT_COMPLETE_POST = 4'd11;
  localparam logic [3:0] SLOT_COMPLETE_WAIT = 4'd12;

  logic [3:0]  state;
  logic        stale;
  logic [35:0] s2_base;
  logic [1:0]  s2_level;
  logic        wait_slot_valid;
  logic [3:0]  wait_slot;
  logic [35:0] va_page;

  assign va_page = request[47:12];

  // ==========================================================================
  // Requests to the walker
  // ==========================================================================

  function automatic logic [8:0] level_index(input logic [35:0] page, input logic [1:0] level);
    case (level)
      2'd0:    return page[35:27];
      2'd1:    return page[26:18];
      2'd2:    return page[17:9];
      default: return page[8:0];
    endcase
  endfunction

  logic [35:0] read_page;

  assign busy           = (state != SLOT_IDLE);
  assign walking_stage2 = (state == SLOT_S2_READ_POST) || (state == SLOT_S2_READ_WAIT) ||
                          (state == SLOT_S2_FILL_POST);

  assign lookup_post     = (state == SLOT_LOOKUP_POST) && !stale;
  assign s1_fill_post    = (state == SLOT_S1_FILL_POST) && !stale;
  assign s2_fill_post    = (state == SLOT_S2_FILL_POST) && !stale;
  assign completion_post = (state == SLOT_COMPLETE_POST) && !stale;

  // The table base of either stage sits in table_page
  assign read_stage2   = (state == SLOT_S2_READ_POST) || (state == SLOT_S2_READ_WAIT);
  assign read_level    = read_stage2 ? s2_level : s1_level;
  assign read_page     = read_stage2 ? ipa_page : va_page;
  assign read_low_page = read_page[17:0];
  assign read_request  = ((state == SLOT_S2_READ_POST) || (state == SLOT_S1_READ_POST)) && !stale;
  assign read_address  = {table_page, level_index(read_page, read_level), 3'b000};

  // ==========================================================================
  // Dispatch copy
  // ==========================================================================

  logic load_clock;

  ptw_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (load_clock)
  );

  always_ff @(posedge load_clock) begin
    request <= load_request_word;
    entry   <= load_entry;
    tag     <= load_tag;
    s2_base <= load_s2_base;
    vmid    <= load_vmid;
    asid    <= load_asid;
  end

  // ==========================================================================
  // Walk state
  // ==========================================================================

  // Lookup and completion grants arrive one cycle after the slot won its
  // pipeline slot. A grant is therefore taken ahead of stale, as a read
  // grant is, so that a slot made stale in between waits for its return.
  logic merge_release;
  logic walk_enable;
  logic walk_clock;

  assign merge_release = (state == SLOT_MERGE_WAIT) && s2_fill_idle &&
                         (!wait_slot_valid || !slots_walking_stage2[wait_slot]);

  assign walk_enable = !rst_n || reserve || load || invalidate_issue || (stale && busy) ||
                       lookup_grant || lookup_return || merge_release || read_grant || descriptor_return ||
                       s1_fill_accept || s2_fill_accept || completion_grant || completion_pass;

  ptw_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_enable),
    .test_enable (test_enable),
    .gated_clk   (walk_clock)
  );

  always_ff @(posedge walk_clock) begin
    if (!rst_n) begin
      state   <= SLOT_IDLE;
      stale   <= 1'b0;
      retried <= 1'b0;
      fault   <= 1'b0;
    end else begin
      // The reservation comes a cycle after the pick, so an invalidate in
      // that cycle already makes the walk stale.
      if (reserve) begin
        stale <= invalidate_issue;
      end else if (invalidate_issue && busy) begin
        stale <= 1'b1;
      end

      case (state)
        SLOT_IDLE: begin
          if (reserve) begin
            state <= SLOT_LOAD;
          end
        end

        SLOT_LOAD: begin
          if (load) begin
            retried  <= 1'b0;
            fault    <= 1'b0;
            s1_level <= 2'd0;
            if (load_stage2_only) begin
              phase_final <= 1'b1;
              ipa_page    <= load_result_word[RESULT_PAGE_LSB +: 36];
              s1_attr     <= load_result_word[RESULT_S1_ATTR_LSB +: 9];
              bypass      <= load_result_word[RESULT_BYPASS];
            end else if (load_s1_bypass) begin
              phase_final <= 1'b1;
              ipa_page    <= load_request_word[47:12];
              s1_attr     <= 9'd0;
              bypass      <= 1'b1;
            end else begin
              phase_final <= 1'b0;
              ipa_page    <= load_s1_base;
              s1_attr     <= 9'd0;
              bypass      <= 1'b0;
            end
            state <= (stale || invalidate_issue) ? SLOT_IDLE : SLOT_LOOKUP_POST;
          end
        end

        SLOT_LOOKUP_POST: begin
          if (lookup_grant) begin
            state <= SLOT_LOOKUP_WAIT;
          end else if (stale) begin
            state <= SLOT_IDLE;
          end
        end

        SLOT_LOOKUP_WAIT: begin
          if (lookup_return) begin
            if (stale) begin
              state <= SLOT_IDLE;
            end else if (return_hit) begin
              table_page <= return_pa;
              s2_attr    <= return_attr;
              state      <= phase_final ? SLOT_COMPLETE_POST : SLOT_S1_READ_POST;
            end else if (return_wait_slot_valid || return_wait_fill) begin
              wait_slot_valid <= return_wait_slot_valid;
              wait_slot       <= return_wait_slot;
              retried         <= 1'b1;
              state           <= SLOT_MERGE_WAIT;
            end else begin
              s2_level   <= 2'd0;
              table_page <= s2_base;
              state      <= SLOT_S2_READ_POST;
            end
          end
        end

        SLOT_MERGE_WAIT: begin
          if (stale) begin
            state <= SLOT_IDLE;
          end else if (merge_release) begin
            state <= SLOT_LOOKUP_POST;
          end
        end

        SLOT_S2_READ_POST: begin
          if (read_grant) begin
            state <= SLOT_S2_READ_WAIT;
          end else if (stale) begin
            state <= SLOT_IDLE;
          end
        end

        SLOT_S2_READ_WAIT: begin
          if (descriptor_return) begin
            if (stale) begin
              state <= SLOT_IDLE;
            end else if (descriptor_fault) begin
              fault       <= 1'b1;
              fault_field <= {!phase_final, s2_level, 1'b1, descriptor_fault_type};
              state       <= SLOT_COMPLETE_POST;
            end else if (descriptor_table) begin
              table_page <= descriptor_page;
              s2_level   <= s2_level + 2'd1;
              state      <= SLOT_S2_READ_POST;
            end else begin
              table_page <= descriptor_page;
              s2_attr    <= descriptor_attr;
              state      <= SLOT_S2_FILL_POST;
            end
          end
        end

        SLOT_S2_FILL_POST: begin
          if (stale) begin
            state <= SLOT_IDLE;
          end else if (s2_fill_accept) begin
            state <= phase_final ? SLOT_COMPLETE_POST : SLOT_S1_READ_POST;
          end
        end

        SLOT_S1_READ_POST: begin
          if (read_grant) begin
            state <= SLOT_S1_READ_WAIT;
          end else if (stale) begin
            state <= SLOT_IDLE;
          end
        end

        SLOT_S1_READ_WAIT: begin
          if (descriptor_return) begin
            if (stale) begin
              state <= SLOT_IDLE;
            end else if (descriptor_fault) begin
              fault       <= 1'b1;
              fault_field <= {1'b0, s1_level, 1'b0, descriptor_fault_type};
              state       <= SLOT_COMPLETE_POST;
            end else if (descriptor_table) begin
              ipa_page <= descriptor_page;
              s1_level <= s1_level + 2'd1;
              retried  <= 1'b0;
              state    <= SLOT_LOOKUP_POST;
            end else begin
              ipa_page    <= descriptor_page;
              s1_attr     <= descriptor_attr[8:0];
              phase_final <= 1'b1;
              state       <= SLOT_S1_FILL_POST;
            end
          end
        end

        SLOT_S1_FILL_POST: begin
          if (stale) begin
            state <= SLOT_IDLE;
          end else if (s1_fill_accept) begin
            retried <= 1'b0;
            state   <= SLOT_LOOKUP_POST;
          end
        end

        SLOT_COMPLETE_POST: begin
          if (completion_grant) begin
            state <= SLOT_COMPLETE_WAIT;
          end else if (stale) begin
            state <= SLOT_IDLE;
          end
        end

        SLOT_COMPLETE_WAIT: begin
          if (completion_pass) begin
            state <= SLOT_IDLE;
          end
        end

        default: begin
          state <= SLOT_IDLE;
        end
      endcase
    end
  end

endmodule
