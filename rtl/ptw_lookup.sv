// ============================================================================
// ptw_lookup.sv: lookup pipeline stages P1 to P5
// ============================================================================

module ptw_lookup
  import ptw_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // P1 register
  input  logic                    p1_valid,
  input  logic [3:0]              p1_kind,
  input  logic                    p1_kill,
  input  logic [63:0]             p1_word,
  input  logic [3:0]              p1_entry,

  // Stream contexts
  input  logic [16*8-1:0]         context_vmid,
  input  logic [16*16-1:0]        context_asid,
  input  logic [15:0]             context_s1_bypass,

  // Invalidate
  input  logic                    invalidate_next,
  input  logic                    invalidate_issue,
  input  logic                    sweep_busy,
  output logic                    sweep_last_step,

  // Stage-1 cache at P1
  output logic                    s1_op_valid,
  output logic [1:0]              s1_op_code,
  output logic                    s1_op_kill,
  output logic [6:0]              s1_op_set,
  output logic [S1_KEY_BITS-1:0]  s1_op_key,
  input  logic                    s1_result_hit,
  input  logic [S1_DATA_BITS-1:0] s1_result_data,

  // Stage-2 cache at P3
  output logic                    s2_op_valid,
  output logic [1:0]              s2_op_code,
  output logic                    s2_op_kill,
  output logic [6:0]              s2_op_set,
  output logic [S2_KEY_BITS-1:0]  s2_op_key,
  input  logic                    s2_result_hit,
  input  logic [S2_DATA_BITS-1:0] s2_result_data,

  // Walk slot completing at P3 and P4, P4 slot
  output logic                    p3_completion,
  output logic [3:0]              p3_slot,
  output logic                    p4_completion,
  output logic [3:0]              p4_slot,
  output logic [3:0]              p4_stream,
  output logic [3:0]              p4_entry,

  // P5 slot
  output logic                    p5_valid,
  output logic [3:0]              p5_kind,
  output logic                    p5_kill,
  output logic [63:0]             p5_word,
  output logic                    p5_bypass,
  output logic                    p5_s1_ok,
  output logic                    p5_s2_hit,
  output logic [35:0]             p5_ipa,
  output logic [8:0]              p5_s1_attr,
  output logic [35:0]             p5_pa,
  output logic [9:0]              p5_s2_attr,

  // Slots at P1 to P3 that cannot send direct
  output logic [2:0]              egress_free_ahead
);

  logic kill_now;

  assign kill_now = invalidate_issue || sweep_busy;

  // ==========================================================================
  // P1: context read, stage-1 macro access
  // ==========================================================================

  logic [3:0]  p1_stream;
  logic [7:0]  p1_vmid;
  logic [15:0] p1_asid;
  logic        p1_bypass;

  assign p1_stream = p1_word[51:48];
  assign p1_vmid   = context_vmid[p1_stream*8 +: 8];
  assign p1_asid   = context_asid[p1_stream*16 +: 16];
  assign p1_bypass = context_s1_bypass[p1_stream];

  always_comb begin
    s1_op_valid = 1'b0;
    s1_op_code  = CACHE_LOOKUP;
    case (p1_kind)
      KIND_REQUEST: begin
        s1_op_valid = p1_valid && !p1_bypass;
      end
      KIND_S1_FILL_READ: begin
        s1_op_valid = p1_valid;
        s1_op_code  = CACHE_FILL_READ;
      end
      KIND_S1_FILL_WRITE: begin
        s1_op_valid = p1_valid;
        s1_op_code  = CACHE_FILL_WRITE;
      end
      KIND_SWEEP: begin
        s1_op_valid = p1_valid;
        s1_op_code  = CACHE_SWEEP;
      end
      default: begin
        s1_op_valid = 1'b0;
      end
    endcase
  end

  assign s1_op_kill = p1_kill || kill_now;
  assign s1_op_set  = p1_word[18:12];
  assign s1_op_key  = {p1_word[47:19], p1_asid, p1_vmid, 1'b1};

  // ==========================================================================
  // P2: stage-1 compare inside the cache
  // ==========================================================================

  logic        p2_valid;
  logic [3:0]  p2_kind;
  logic        p2_kill;
  logic [63:0] p2_word;
  logic [3:0]  p2_entry;
  logic [7:0]  p2_vmid;
  logic        p2_bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p2_kind   <= p1_kind;
    p2_kill   <= p1_kill || kill_now;
    p2_word   <= p1_word;
    p2_entry  <= p1_entry;
    p2_vmid   <= (p1_kind == KIND_WALK_LOOKUP) ? p1_word[55:48] : p1_vmid;
    p2_bypass <= p1_bypass;
  end

  // ==========================================================================
  // P3: stage-2 macro access
  // ==========================================================================

  logic        p3_valid;
  logic [3:0]  p3_kind;
  logic        p3_kill;
  logic [63:0] p3_word;
  logic [3:0]  p3_entry;
  logic [7:0]  p3_vmid;
  logic        p3_bypass;
  logic        p3_s1_ok;
  logic [35:0] p3_ipa;
  logic [8:0]  p3_s1_attr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    p3_kind   <= p2_kind;
    p3_kill   <= p2_kill || kill_now;
    p3_word   <= p2_word;
    p3_entry  <= p2_entry;
    p3_vmid   <= p2_vmid;
    p3_bypass <= p2_bypass;
  end

  // Stage-1 result, registered in the cache at the end of P2
  always_comb begin
    if (p3_kind == KIND_WALK_LOOKUP || p3_bypass) begin
      p3_s1_ok   = 1'b1;
      p3_ipa     = p3_word[47:12];
      p3_s1_attr = 9'd0;
    end else begin
      p3_s1_ok   = s1_result_hit;
      p3_ipa     = s1_result_data[35:0];
      p3_s1_attr = s1_result_data[44:36];
    end
  end

  always_comb begin
    s2_op_valid = 1'b0;
    s2_op_code  = CACHE_LOOKUP;
    case (p3_kind)
      KIND_REQUEST: begin
        s2_op_valid = p3_valid && p3_s1_ok;
      end
      KIND_WALK_LOOKUP: begin
        s2_op_valid = p3_valid;
      end
      KIND_S2_FILL_READ: begin
        s2_op_valid = p3_valid;
        s2_op_code  = CACHE_FILL_READ;
      end
      KIND_S2_FILL_WRITE: begin
        s2_op_valid = p3_valid;
        s2_op_code  = CACHE_FILL_WRITE;
      end
      KIND_SWEEP: begin
        s2_op_valid = p3_valid;
        s2_op_code  = CACHE_SWEEP;
      end
      default: begin
        s2_op_valid = 1'b0;
      end
    endcase
  end

  assign s2_op_kill = p3_kill || kill_now;
  assign s2_op_set  = (p3_kind == KIND_SWEEP) ? p3_word[18:12] : p3_ipa[6:0];
  assign s2_op_key  = {p3_ipa[35:7], p3_vmid, 1'b1};

  assign sweep_last_step = p3_valid && (p3_kind == KIND_SWEEP) && (p3_word[18:12] == 7'd127);

  assign p3_completion = p3_valid && (p3_kind == KIND_COMPLETION);
  assign p3_slot       = p3_word[59:56];

  // ==========================================================================
  // P4: stage-2 compare inside the cache
  // ==========================================================================

  logic        p4_valid;
  logic [3:0]  p4_kind;
  logic        p4_kill;
  logic [63:0] p4_word;
  logic        p4_bypass;
  logic        p4_s1_ok;
  logic [35:0] p4_ipa;
  logic [8:0]  p4_s1_attr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid      <= 1'b0;
      p4_completion <= 1'b0;
    end else begin
      p4_valid      <= p3_valid;
      p4_completion <= p3_completion;
    end
  end

  always_ff @(posedge clk) begin
    p4_kind    <= p3_kind;
    p4_kill    <= p3_kill || kill_now;
    p4_word    <= p3_word;
    p4_entry   <= p3_entry;
    p4_bypass  <= p3_bypass;
    p4_s1_ok   <= p3_s1_ok;
    p4_ipa     <= p3_ipa;
    p4_s1_attr <= p3_s1_attr;
  end

  assign p4_slot       = p4_word[59:56];
  assign p4_stream     = p4_word[51:48];

  // ==========================================================================
  // P5: decision in the parking buffer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p5_valid <= 1'b0;
    end else begin
      p5_valid <= p4_valid;
    end
  end

  // A slot in P5 in the cycle of the issue is killed too. The issue is
  // taken a cycle early, so that the kill is a register of its own.
  always_ff @(posedge clk) begin
    p5_kind    <= p4_kind;
    p5_kill    <= p4_kill || kill_now || invalidate_next;
    p5_word    <= p4_word;
    p5_bypass  <= p4_bypass;
    p5_s1_ok   <= p4_s1_ok;
    p5_ipa     <= p4_ipa;
    p5_s1_attr <= p4_s1_attr;
  end

  assign p5_s2_hit  = s2_result_hit && p5_s1_ok;
  assign p5_pa      = s2_result_data[35:0];
  assign p5_s2_attr = s2_result_data[45:36];

  // ==========================================================================
  // Egress cycles that no direct send can take
  // ==========================================================================

  function automatic logic may_send(input logic valid, input logic [3:0] kind);
    return valid && (kind == KIND_REQUEST || kind == KIND_COMPLETION);
  endfunction

  assign egress_free_ahead[0] = !may_send(p1_valid, p1_kind);
  assign egress_free_ahead[1] = !may_send(p2_valid, p2_kind);
  assign egress_free_ahead[2] = !may_send(p3_valid, p3_kind);

endmodule
