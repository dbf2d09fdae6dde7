// ============================================================================
// ptw_context.sv: stream contexts, commands and the core register map
// ============================================================================

module ptw_context (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              access_valid,
  input  logic              access_write,
  input  logic [7:0]        access_address,
  input  logic [31:0]       access_wdata,
  output logic              access_done,
  output logic [31:0]       access_rdata,

  output logic              fault_access_valid,
  output logic              fault_access_write,
  output logic [7:0]        fault_access_address,
  output logic [31:0]       fault_access_wdata,
  input  logic              fault_access_done,
  input  logic [31:0]       fault_access_rdata,

  input  logic              sweep_busy,
  input  logic              sweep_done,
  input  logic [15:0]       faulted_streams,

  output logic              invalidate_next,
  output logic              invalidate_issue,
  output logic              stream_command_valid,
  output logic [1:0]        stream_command_op,
  output logic [3:0]        stream_command_stream,
  output logic [3:0]        stream_command_entry,
  output logic [3:0]        stream_command_tag,
  output logic              commit_next,
  output logic [3:0]        commit_stream,

  output logic [16*36-1:0]  context_s1_base,
  output logic [16*36-1:0]  context_s2_base,
  output logic [16*8-1:0]   context_vmid,
  output logic [16*16-1:0]  context_asid,
  output logic [15:0]       context_s1_bypass
);

  // ==========================================================================
  // Register addresses
  // ==========================================================================

  localparam logic [7:0]  ADDRESS_ID                = 8'h00;
  localparam logic [7:0]  ADDRESS_STATUS            = 8'h01;
  localparam logic [7:0]  ADDRESS_COMMAND           = 8'h02;
  localparam logic [7:0]  ADDRESS_SHADOW_S1_BASE_LO = 8'h04;
  localparam logic [7:0]  ADDRESS_SHADOW_S1_BASE_HI = 8'h05;
  localparam logic [7:0]  ADDRESS_SHADOW_S2_BASE_LO = 8'h06;
  localparam logic [7:0]  ADDRESS_SHADOW_S2_BASE_HI = 8'h07;
  localparam logic [7:0]  ADDRESS_SHADOW_IDS        = 8'h08;
  localparam logic [7:0]  ADDRESS_CONTEXT_COMMIT    = 8'h09;
  localparam logic [7:0]  ADDRESS_STREAM_COMMAND    = 8'h0A;
  localparam logic [7:0]  ADDRESS_FAULTED_STREAMS   = 8'h0B;
  localparam logic [7:0]  ADDRESS_FAULT_FIRST       = 8'h0C;
  localparam logic [7:0]  ADDRESS_FAULT_LAST        = 8'h14;

  localparam logic [31:0] ID_VALUE                  = 32'h5054_0100;

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic       fault_range;
  logic       context_range;
  logic [3:0] read_stream;
  logic [2:0] read_word;
  logic       write_strobe;

  assign fault_range   = (access_address >= ADDRESS_FAULT_FIRST) && (access_address <= ADDRESS_FAULT_LAST);
  assign context_range = access_address[7] ^ access_address[6];
  assign read_stream   = {access_address[7], access_address[5:3]};
  assign read_word     = access_address[2:0];
  assign write_strobe  = access_valid & access_write;

  // ==========================================================================
  // Shadow registers
  // ==========================================================================

  logic [35:0] shadow_s1_base;
  logic [35:0] shadow_s2_base;
  logic [7:0]  shadow_vmid;
  logic [15:0] shadow_asid;
  logic        shadow_s1_bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_s1_base   <= '0;
      shadow_s2_base   <= '0;
      shadow_vmid      <= '0;
      shadow_asid      <= '0;
      shadow_s1_bypass <= 1'b0;
    end else if (write_strobe) begin
      case (access_address)
        ADDRESS_SHADOW_S1_BASE_LO: shadow_s1_base[31:0]  <= access_wdata;
        ADDRESS_SHADOW_S1_BASE_HI: shadow_s1_base[35:32] <= access_wdata[3:0];
        ADDRESS_SHADOW_S2_BASE_LO: shadow_s2_base[31:0]  <= access_wdata;
        ADDRESS_SHADOW_S2_BASE_HI: shadow_s2_base[35:32] <= access_wdata[3:0];
        ADDRESS_SHADOW_IDS: begin
          shadow_vmid      <= access_wdata[7:0];
          shadow_asid      <= access_wdata[23:8];
          shadow_s1_bypass <= access_wdata[24];
        end
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Commands
  // ==========================================================================

  logic       commit_pending;
  logic       stream_op_valid;

  assign stream_op_valid = (access_wdata[1:0] == 2'd1) || (access_wdata[1:0] == 2'd2);

  // The issue a cycle ahead, for users that register their own copy
  assign invalidate_next = rst_n && write_strobe && (access_address == ADDRESS_COMMAND) && access_wdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_issue     <= 1'b0;
      stream_command_valid <= 1'b0;
      commit_pending       <= 1'b0;
    end else begin
      invalidate_issue     <= invalidate_next;
      stream_command_valid <= write_strobe && (access_address == ADDRESS_STREAM_COMMAND) && stream_op_valid;
      commit_pending       <= write_strobe && (access_address == ADDRESS_CONTEXT_COMMIT);
    end
  end

  always_ff @(posedge clk) begin
    if (write_strobe && (access_address == ADDRESS_CONTEXT_COMMIT)) begin
      commit_stream <= access_wdata[3:0];
    end
  end

  // The context of commit_stream changes on the edge that ends a cycle
  // with commit_next high
  assign commit_next = commit_pending;

  // The bridge holds the access until the next one, so the fields can be
  // taken straight from the write data.
  assign stream_command_op     = access_wdata[1:0];
  assign stream_command_stream = access_wdata[7:4];
  assign stream_command_entry  = access_wdata[11:8];
  assign stream_command_tag    = access_wdata[15:12];

  // ==========================================================================
  // Stream contexts
  // ==========================================================================

  // Every context loads the shadow registers while the reset is low. The
  // shadows clear on the first reset edge and the contexts on the second,
  // so no context needs a reset term of its own.
  for (genvar s = 0; s < 16; s++) begin : g_context
    logic        context_clk;
    logic [35:0] stored_s1_base;
    logic [35:0] stored_s2_base;
    logic [7:0]  stored_vmid;
    logic [15:0] stored_asid;
    logic        stored_bypass;

    ptw_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((commit_pending && (commit_stream == 4'(s))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
      stored_s1_base <= shadow_s1_base;
      stored_s2_base <= shadow_s2_base;
      stored_vmid    <= shadow_vmid;
      stored_asid    <= shadow_asid;
      stored_bypass  <= shadow_s1_bypass;
    end

    assign context_s1_base[s*36 +: 36] = stored_s1_base;
    assign context_s2_base[s*36 +: 36] = stored_s2_base;
    assign context_vmid[s*8 +: 8]      = stored_vmid;
    assign context_asid[s*16 +: 16]    = stored_asid;
    assign context_s1_bypass[s]        = stored_bypass;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [35:0] read_s1_base;
  logic [35:0] read_s2_base;
  logic [31:0] read_ids;
  logic [31:0] context_word;
  logic [31:0] local_word;

  assign read_s1_base = context_s1_base[read_stream*36 +: 36];
  assign read_s2_base = context_s2_base[read_stream*36 +: 36];
  assign read_ids     = {7'd0, context_s1_bypass[read_stream], context_asid[read_stream*16 +: 16],
                         context_vmid[read_stream*8 +: 8]};

  always_comb begin
    case (read_word)
      3'd0:    context_word = read_s1_base[31:0];
      3'd1:    context_word = {28'd0, read_s1_base[35:32]};
      3'd2:    context_word = read_s2_base[31:0];
      3'd3:    context_word = {28'd0, read_s2_base[35:32]};
      3'd4:    context_word = read_ids;
      default: context_word = '0;
    endcase
  end

  always_comb begin
    case (access_address)
      ADDRESS_ID:                local_word = ID_VALUE;
      ADDRESS_STATUS:            local_word = {30'd0, sweep_done, sweep_busy};
      ADDRESS_SHADOW_S1_BASE_LO: local_word = shadow_s1_base[31:0];
      ADDRESS_SHADOW_S1_BASE_HI: local_word = {28'd0, shadow_s1_base[35:32]};
      ADDRESS_SHADOW_S2_BASE_LO: local_word = shadow_s2_base[31:0];
      ADDRESS_SHADOW_S2_BASE_HI: local_word = {28'd0, shadow_s2_base[35:32]};
      ADDRESS_SHADOW_IDS:        local_word = {7'd0, shadow_s1_bypass, shadow_asid, shadow_vmid};
      ADDRESS_FAULTED_STREAMS:   local_word = {16'd0, faulted_streams};
      default:                   local_word = context_range ? context_word : '0;
    endcase
  end

  // ==========================================================================
  // Fault register port and answer
  // ==========================================================================

  assign fault_access_write   = access_write;
  assign fault_access_address = access_address;
  assign fault_access_wdata   = access_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_access_valid <= 1'b0;
      access_done        <= 1'b0;
    end else begin
      fault_access_valid <= access_valid && fault_range;
      access_done        <= (access_valid && !fault_range) || fault_access_done;
    end
  end

  always_ff @(posedge clk) begin
    if (fault_access_done) begin
      access_rdata <= fault_access_rdata;
    end else if (access_valid) begin
      access_rdata <= local_word;
    end
  end

endmodule
