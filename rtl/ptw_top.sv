// ============================================================================
// ptw_top.sv: two-stage page-table walker
// ============================================================================

module ptw_top
  import ptw_pkg::*;
#(
  parameter int WALK_SLOTS = 8
) (
  // Clocks and resets
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,

  // Request port, west
  input  logic        req_valid,
  output logic        req_ready,
  output logic [15:0] req_stream_ready,
  input  logic [63:0] req_data,

  // Translation port, east
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [79:0] rsp_data,

  // AXI4 read master, south
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [3:0]  axi_arid,
  output logic [47:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  output logic [3:0]  axi_arcache,
  output logic [2:0]  axi_arprot,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [3:0]  axi_rid,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,

  // Register port, north
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Interrupts
  output logic        irq_guest,
  output logic        irq_hyp,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // The flow stitches the chains
  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic reg_rst_n;

  ptw_reset_sync u_core_reset_sync (
    .clk           (clk_core),
    .reset_n_async (rst_core_n),
    .test_mode     (test_mode),
    .reset_n       (core_rst_n)
  );

  ptw_reset_sync u_reg_reset_sync (
    .clk           (clk_reg),
    .reset_n_async (rst_reg_n),
    .test_mode     (test_mode),
    .reset_n       (reg_rst_n)
  );

  // ==========================================================================
  // Registers and contexts
  // ==========================================================================

  logic          access_valid;
  logic          access_write;
  logic [7:0]    access_address;
  logic [31:0]   access_wdata;
  logic          access_done;
  logic [31:0]   access_rdata;
  logic          fault_access_valid;
  logic          fault_access_write;
  logic [7:0]    fault_access_address;
  logic [31:0]   fault_access_wdata;
  logic          fault_access_done;
  logic [31:0]   fault_access_rdata;
  logic          sweep_busy;
  logic          sweep_done;
  logic [15:0]   faulted_streams;
  logic          invalidate_next;
  logic          invalidate_issue;
  logic          stream_command_valid;
  logic [1:0]    stream_command_op;
  logic [3:0]    stream_command_stream;
  logic [3:0]    stream_command_entry;
  logic [3:0]    stream_command_tag;
  logic          commit_next;
  logic [3:0]    commit_stream;
  logic [16*36-1:0] context_s1_base;
  logic [16*36-1:0] context_s2_base;
  logic [16*8-1:0]  context_vmid;
  logic [16*16-1:0] context_asid;
  logic [15:0]      context_s1_bypass;

  ptw_reg_bridge u_reg_bridge (
    .clk_reg        (clk_reg),
    .rst_reg_n      (reg_rst_n),
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  ptw_context u_context (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .access_valid          (access_valid),
    .access_write          (access_write),
    .access_address        (access_address),
    .access_wdata          (access_wdata),
    .access_done           (access_done),
    .access_rdata          (access_rdata),
    .fault_access_valid    (fault_access_valid),
    .fault_access_write    (fault_access_write),
    .fault_access_address  (fault_access_address),
    .fault_access_wdata    (fault_access_wdata),
    .fault_access_done     (fault_access_done),
    .fault_access_rdata    (fault_access_rdata),
    .sweep_busy            (sweep_busy),
    .sweep_done            (sweep_done),
    .faulted_streams       (faulted_streams),
    .invalidate_next       (invalidate_next),
    .invalidate_issue      (invalidate_issue),
    .stream_command_valid  (stream_command_valid),
    .stream_command_op     (stream_command_op),
    .stream_command_stream (stream_command_stream),
    .stream_command_entry  (stream_command_entry),
    .stream_command_tag    (stream_command_tag),
    .commit_next           (commit_next),
    .commit_stream         (commit_stream),
    .context_s1_base       (context_s1_base),
    .context_s2_base       (context_s2_base),
    .context_vmid          (context_vmid),
    .context_asid          (context_asid),
    .context_s1_bypass     (context_s1_bypass)
  );

  // ==========================================================================
  // Ingress and P1
  // ==========================================================================

  logic          departure_valid;
  logic [3:0]    departure_stream;
  logic          post_replay;
  logic          post_s1_fill_read;
  logic          post_s1_fill_write;
  logic          post_s2_fill_read;
  logic          post_s2_fill_write;
  logic          post_completion;
  logic [3:0]    completion_slot;
  logic          post_lookup;
  logic [3:0]    lookup_slot;
  logic [7:0]    lookup_vmid;
  logic [35:0]   lookup_page;
  logic          grant_replay;
  logic          grant_s1_fill_read;
  logic          grant_s1_fill_write;
  logic          grant_s2_fill_read;
  logic          grant_s2_fill_write;
  logic          grant_completion;
  logic          grant_lookup;
  logic          sweep_last_step;
  logic          east_drained;
  logic          p1_valid;
  logic [3:0]    p1_kind;
  logic          p1_kill;
  logic [63:0]   p1_word;
  logic [3:0]    p1_entry;
  logic          p1_alone;
  logic [15:0]   p1_request_streams;
  logic [127:0]  allocation_last;

  ptw_ingress u_ingress (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_stream_ready    (req_stream_ready),
    .req_data            (req_data),
    .departure_valid     (departure_valid),
    .departure_stream    (departure_stream),
    .post_replay         (post_replay),
    .post_s1_fill_read   (post_s1_fill_read),
    .post_s1_fill_write  (post_s1_fill_write),
    .post_s2_fill_read   (post_s2_fill_read),
    .post_s2_fill_write  (post_s2_fill_write),
    .post_completion     (post_completion),
    .completion_slot     (completion_slot),
    .post_lookup         (post_lookup),
    .lookup_slot         (lookup_slot),
    .lookup_vmid         (lookup_vmid),
    .lookup_page         (lookup_page),
    .grant_replay        (grant_replay),
    .grant_s1_fill_read  (grant_s1_fill_read),
    .grant_s1_fill_write (grant_s1_fill_write),
    .grant_s2_fill_read  (grant_s2_fill_read),
    .grant_s2_fill_write (grant_s2_fill_write),
    .grant_completion    (grant_completion),
    .grant_lookup        (grant_lookup),
    .invalidate_issue    (invalidate_issue),
    .sweep_last_step     (sweep_last_step),
    .east_drained        (east_drained),
    .sweep_busy          (sweep_busy),
    .sweep_done          (sweep_done),
    .p1_valid            (p1_valid),
    .p1_kind             (p1_kind),
    .p1_kill             (p1_kill),
    .p1_word             (p1_word),
    .p1_entry            (p1_entry),
    .p1_alone            (p1_alone),
    .p1_request_streams  (p1_request_streams),
    .allocation_last     (allocation_last)
  );

  // ==========================================================================
  // Lookup pipeline and walk caches
  // ==========================================================================

  logic                    s1_op_valid;
  logic [1:0]              s1_op_code;
  logic                    s1_op_kill;
  logic [6:0]              s1_op_set;
  logic [S1_KEY_BITS-1:0]  s1_op_key;
  logic                    s1_result_hit;
  logic [S1_DATA_BITS-1:0] s1_result_data;
  logic                    s2_op_valid;
  logic [1:0]              s2_op_code;
  logic                    s2_op_kill;
  logic [6:0]              s2_op_set;
  logic [S2_KEY_BITS-1:0]  s2_op_key;
  logic                    s2_result_hit;
  logic [S2_DATA_BITS-1:0] s2_result_data;
  logic                    p3_completion;
  logic [3:0]              p3_slot;
  logic                    p4_completion;
  logic [3:0]              p4_slot;
  logic [3:0]              p4_stream;
  logic [3:0]              p4_entry;
  logic                    p5_valid;
  logic [3:0]              p5_kind;
  logic                    p5_kill;
  logic [63:0]             p5_word;
  logic                    p5_bypass;
  logic                    p5_s1_ok;
  logic                    p5_s2_hit;
  logic [35:0]             p5_ipa;
  logic [8:0]              p5_s1_attr;
  logic [35:0]             p5_pa;
  logic [9:0]              p5_s2_attr;
  logic [2:0]              egress_free_ahead;

  ptw_lookup u_lookup (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .p1_valid          (p1_valid),
    .p1_kind           (p1_kind),
    .p1_kill           (p1_kill),
    .p1_word           (p1_word),
    .p1_entry          (p1_entry),
    .context_vmid      (context_vmid),
    .context_asid      (context_asid),
    .context_s1_bypass (context_s1_bypass),
    .invalidate_next   (invalidate_next),
    .invalidate_issue  (invalidate_issue),
    .sweep_busy        (sweep_busy),
    .sweep_last_step   (sweep_last_step),
    .s1_op_valid       (s1_op_valid),
    .s1_op_code        (s1_op_code),
    .s1_op_kill        (s1_op_kill),
    .s1_op_set         (s1_op_set),
    .s1_op_key         (s1_op_key),
    .s1_result_hit     (s1_result_hit),
    .s1_result_data    (s1_result_data),
    .s2_op_valid       (s2_op_valid),
    .s2_op_code        (s2_op_code),
    .s2_op_kill        (s2_op_kill),
    .s2_op_set         (s2_op_set),
    .s2_op_key         (s2_op_key),
    .s2_result_hit     (s2_result_hit),
    .s2_result_data    (s2_result_data),
    .p3_completion     (p3_completion),
    .p3_slot           (p3_slot),
    .p4_completion     (p4_completion),
    .p4_slot           (p4_slot),
    .p4_stream         (p4_stream),
    .p4_entry          (p4_entry),
    .p5_valid          (p5_valid),
    .p5_kind           (p5_kind),
    .p5_kill           (p5_kill),
    .p5_word           (p5_word),
    .p5_bypass         (p5_bypass),
    .p5_s1_ok          (p5_s1_ok),
    .p5_s2_hit         (p5_s2_hit),
    .p5_ipa            (p5_ipa),
    .p5_s1_attr        (p5_s1_attr),
    .p5_pa             (p5_pa),
    .p5_s2_attr        (p5_s2_attr),
    .egress_free_ahead (egress_free_ahead)
  );

  logic                    s1_fill_request;
  logic [6:0]              s1_fill_set;
  logic [S1_KEY_BITS-1:0]  s1_fill_key;
  logic [S1_DATA_BITS-1:0] s1_fill_data;
  logic                    s1_fill_accept;
  logic                    s1_fill_busy;
  logic                    s2_fill_request;
  logic [6:0]              s2_fill_set;
  logic [S2_KEY_BITS-1:0]  s2_fill_key;
  logic [S2_DATA_BITS-1:0] s2_fill_data;
  logic                    s2_fill_accept;
  logic                    s2_fill_busy;

  ptw_walk_cache #(
    .KEY_BITS  (S1_KEY_BITS),
    .DATA_BITS (S1_DATA_BITS),
    .PARITY    (1'b0)
  ) u_s1_cache (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .op_valid         (s1_op_valid),
    .op_code          (s1_op_code),
    .op_kill          (s1_op_kill),
    .op_set           (s1_op_set),
    .op_key           (s1_op_key),
    .result_hit       (s1_result_hit),
    .result_data      (s1_result_data),
    .fill_request     (s1_fill_request),
    .fill_set         (s1_fill_set),
    .fill_key         (s1_fill_key),
    .fill_data        (s1_fill_data),
    .fill_accept      (s1_fill_accept),
    .fill_busy        (s1_fill_busy),
    .post_read        (post_s1_fill_read),
    .post_write       (post_s1_fill_write),
    .grant_read       (grant_s1_fill_read),
    .grant_write      (grant_s1_fill_write),
    .invalidate       (invalidate_issue),
    .sweep_busy       (sweep_busy)
  );

  ptw_walk_cache #(
    .KEY_BITS  (S2_KEY_BITS),
    .DATA_BITS (S2_DATA_BITS),
    .PARITY    (1'b1)
  ) u_s2_cache (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .op_valid         (s2_op_valid),
    .op_code          (s2_op_code),
    .op_kill          (s2_op_kill),
    .op_set           (s2_op_set),
    .op_key           (s2_op_key),
    .result_hit       (s2_result_hit),
    .result_data      (s2_result_data),
    .fill_request     (s2_fill_request),
    .fill_set         (s2_fill_set),
    .fill_key         (s2_fill_key),
    .fill_data        (s2_fill_data),
    .fill_accept      (s2_fill_accept),
    .fill_busy        (s2_fill_busy),
    .post_read        (post_s2_fill_read),
    .post_write       (post_s2_fill_write),
    .grant_read       (grant_s2_fill_read),
    .grant_write      (grant_s2_fill_write),
    .invalidate       (invalidate_issue),
    .sweep_busy       (sweep_busy)
  );

  // ==========================================================================
  // Walker and AXI read master
  // ==========================================================================

  logic                    dispatch_slot_free;
  logic                    dispatch_start;
  logic                    dispatch_load;
  logic [3:0]              dispatch_early_stream;
  logic [3:0]              dispatch_entry;
  logic [3:0]              dispatch_tag;
  logic                    dispatch_stage2_only;
  logic [63:0]             dispatch_request_word;
  logic [63:0]             dispatch_result_word;
  logic [3:0]              p4_completion_stream;
  logic [3:0]              p4_completion_entry;
  logic [3:0]              p4_completion_tag;
  logic [63:0]             completion_request;
  logic [3:0]              completion_entry;
  logic [3:0]              completion_tag;
  logic                    completion_fault;
  logic [63:0]             completion_result;
  logic [47:0]             completion_fault_address;
  logic [WALK_SLOTS-1:0]   slot_request;
  logic [WALK_SLOTS*48-1:0] slot_address;
  logic [WALK_SLOTS-1:0]   slot_grant;
  logic                    return_valid;
  logic [3:0]              return_slot;
  logic [63:0]             return_data;
  logic                    return_error;

  ptw_walker #(
    .SLOTS (WALK_SLOTS)
  ) u_walker (
    .clk                      (clk_core),
    .rst_n                    (core_rst_n),
    .test_enable              (scan_en),
    .dispatch_slot_free       (dispatch_slot_free),
    .dispatch_start           (dispatch_start),
    .dispatch_early_stream    (dispatch_early_stream),
    .dispatch_load            (dispatch_load),
    .dispatch_entry           (dispatch_entry),
    .dispatch_tag             (dispatch_tag),
    .dispatch_stage2_only     (dispatch_stage2_only),
    .dispatch_request_word    (dispatch_request_word),
    .dispatch_result_word     (dispatch_result_word),
    .context_s1_base          (context_s1_base),
    .context_s2_base          (context_s2_base),
    .context_vmid             (context_vmid),
    .context_asid             (context_asid),
    .context_s1_bypass        (context_s1_bypass),
    .invalidate_issue         (invalidate_issue),
    .post_lookup              (post_lookup),
    .lookup_slot              (lookup_slot),
    .lookup_vmid              (lookup_vmid),
    .lookup_page              (lookup_page),
    .grant_lookup             (grant_lookup),
    .post_completion          (post_completion),
    .completion_slot          (completion_slot),
    .grant_completion         (grant_completion),
    .p3_completion            (p3_completion),
    .p3_slot                  (p3_slot),
    .p4_completion            (p4_completion),
    .p4_slot                  (p4_slot),
    .p5_valid                 (p5_valid),
    .p5_kind                  (p5_kind),
    .p5_kill                  (p5_kill),
    .p5_word                  (p5_word),
    .p5_s2_hit                (p5_s2_hit),
    .p5_pa                    (p5_pa),
    .p5_s2_attr               (p5_s2_attr),
    .p4_completion_stream     (p4_completion_stream),
    .p4_completion_entry      (p4_completion_entry),
    .p4_completion_tag        (p4_completion_tag),
    .completion_request       (completion_request),
    .completion_entry         (completion_entry),
    .completion_tag           (completion_tag),
    .completion_fault         (completion_fault),
    .completion_result        (completion_result),
    .completion_fault_address (completion_fault_address),
    .s1_fill_request          (s1_fill_request),
    .s1_fill_set              (s1_fill_set),
    .s1_fill_key              (s1_fill_key),
    .s1_fill_data             (s1_fill_data),
    .s1_fill_accept           (s1_fill_accept),
    .s2_fill_request          (s2_fill_request),
    .s2_fill_set              (s2_fill_set),
    .s2_fill_key              (s2_fill_key),
    .s2_fill_data             (s2_fill_data),
    .s2_fill_accept           (s2_fill_accept),
    .s2_fill_busy             (s2_fill_busy),
    .slot_request             (slot_request),
    .slot_address             (slot_address),
    .slot_grant               (slot_grant),
    .return_valid             (return_valid),
    .return_slot              (return_slot),
    .return_data              (return_data),
    .return_error             (return_error)
  );

  ptw_axi_read #(
    .SLOTS (WALK_SLOTS)
  ) u_axi_read (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .slot_request (slot_request),
    .slot_address (slot_address),
    .slot_grant   (slot_grant),
    .return_valid (return_valid),
    .return_slot  (return_slot),
    .return_data  (return_data),
    .return_error (return_error),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arcache  (axi_arcache),
    .axi_arprot   (axi_arprot),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast)
  );

  // ==========================================================================
  // Faults
  // ==========================================================================

  logic fault_valid;

  ptw_fault u_fault (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .test_enable          (scan_en),
    .fault_valid          (fault_valid),
    .fault_va             (completion_request[47:0]),
    .fault_trans_id       (completion_request[63:52]),
    .fault_stream         (completion_request[51:48]),
    .fault_address        (completion_fault_address),
    .fault_entry          (completion_entry),
    .fault_tag            (completion_tag),
    .fault_stage          (completion_result[RESULT_FAULT_LSB + 2]),
    .fault_level          (completion_result[RESULT_FAULT_LSB + 3 +: 2]),
    .fault_type           (completion_result[RESULT_FAULT_LSB +: 2]),
    .fault_s1_walk        (completion_result[RESULT_FAULT_LSB + 5]),
    .fault_s1_bypass      (completion_result[RESULT_BYPASS]),
    .fault_access_valid   (fault_access_valid),
    .fault_access_write   (fault_access_write),
    .fault_access_address (fault_access_address),
    .fault_access_wdata   (fault_access_wdata),
    .fault_access_done    (fault_access_done),
    .fault_access_rdata   (fault_access_rdata),
    .irq_guest            (irq_guest),
    .irq_hyp              (irq_hyp)
  );

  // ==========================================================================
  // Parking buffer, replay and egress
  // ==========================================================================

  logic          egress_room;
  logic          direct_valid;
  logic [79:0]   direct_data;
  logic          direct_possible;
  logic [15:0]   replay_ready;
  logic [15:0]   replay_abort;
  logic [15:0]   replay_after_ready;
  logic          replay_read_request;
  logic [3:0]    replay_read_stream;
  logic          replay_read_first;
  logic          replay_read_grant;
  logic [63:0]   bank_request_word [2];
  logic [63:0]   bank_result_word [2];
  logic          handoff_valid;
  logic [3:0]    handoff_stream;
  logic          replay_pending;
  logic          replay_offer;
  logic [79:0]   replay_data;
  logic          replay_take;

  ptw_park u_park (
    .clk                      (clk_core),
    .rst_n                    (core_rst_n),
    .test_enable              (scan_en),
    .p4_completion            (p4_completion),
    .p4_stream                (p4_stream),
    .p4_entry                 (p4_entry),
    .p4_completion_stream     (p4_completion_stream),
    .p4_completion_entry      (p4_completion_entry),
    .p4_completion_tag        (p4_completion_tag),
    .p5_valid                 (p5_valid),
    .p5_kind                  (p5_kind),
    .p5_kill                  (p5_kill),
    .p5_word                  (p5_word),
    .p5_bypass                (p5_bypass),
    .p5_s1_ok                 (p5_s1_ok),
    .p5_s2_hit                (p5_s2_hit),
    .p5_ipa                   (p5_ipa),
    .p5_s1_attr               (p5_s1_attr),
    .p5_pa                    (p5_pa),
    .p5_s2_attr               (p5_s2_attr),
    .completion_request       (completion_request),
    .completion_fault         (completion_fault),
    .completion_result        (completion_result),
    .egress_room              (egress_room),
    .direct_valid             (direct_valid),
    .direct_data              (direct_data),
    .direct_possible          (direct_possible),
    .replay_ready             (replay_ready),
    .replay_abort             (replay_abort),
    .replay_after_ready       (replay_after_ready),
    .replay_read_request      (replay_read_request),
    .replay_read_stream       (replay_read_stream),
    .replay_read_first        (replay_read_first),
    .replay_read_grant        (replay_read_grant),
    .bank_request_word        (bank_request_word),
    .bank_result_word         (bank_result_word),
    .handoff_valid            (handoff_valid),
    .handoff_stream           (handoff_stream),
    .dispatch_slot_free       (dispatch_slot_free),
    .dispatch_start           (dispatch_start),
    .dispatch_early_stream    (dispatch_early_stream),
    .dispatch_load            (dispatch_load),
    .dispatch_entry           (dispatch_entry),
    .dispatch_tag             (dispatch_tag),
    .dispatch_stage2_only     (dispatch_stage2_only),
    .dispatch_request_word    (dispatch_request_word),
    .dispatch_result_word     (dispatch_result_word),
    .stream_command_valid     (stream_command_valid),
    .stream_command_op        (stream_command_op),
    .stream_command_stream    (stream_command_stream),
    .stream_command_entry     (stream_command_entry),
    .stream_command_tag       (stream_command_tag),
    .commit_next              (commit_next),
    .commit_stream            (commit_stream),
    .invalidate_issue         (invalidate_issue),
    .sweep_busy               (sweep_busy),
    .allocation_last          (allocation_last),
    .faulted_streams          (faulted_streams),
    .fault_valid              (fault_valid)
  );

  ptw_replay u_replay (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .next_ready         (replay_ready),
    .next_abort         (replay_abort),
    .after_ready        (replay_after_ready),
    .read_request       (replay_read_request),
    .read_stream        (replay_read_stream),
    .read_first         (replay_read_first),
    .read_grant         (replay_read_grant),
    .bank_request_word  (bank_request_word),
    .bank_result_word   (bank_result_word),
    .offer              (replay_offer),
    .offer_data         (replay_data),
    .take               (replay_take),
    .egress_room        (egress_room),
    .direct_possible    (direct_possible),
    .handoff_valid      (handoff_valid),
    .handoff_stream     (handoff_stream),
    .pending            (replay_pending),
    .p1_request_streams (p1_request_streams),
    .egress_free_ahead  (egress_free_ahead),
    .post_replay        (post_replay),
    .grant_replay       (grant_replay),
    .invalidate_issue   (invalidate_issue),
    .sweep_busy         (sweep_busy)
  );

  // rsp_valid is high exactly while the egress holds a translation
  assign east_drained = !rsp_valid && !replay_pending;

  ptw_egress u_egress (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .direct_valid     (direct_valid),
    .direct_data      (direct_data),
    .replay_offer     (replay_offer),
    .replay_data      (replay_data),
    .invalidate_issue (invalidate_issue),
    .replay_take      (replay_take),
    .room             (egress_room),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (rsp_ready),
    .rsp_data         (rsp_data),
    .departure_valid  (departure_valid),
    .departure_stream (departure_stream)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // A request alone in its stream whose lookups both hit is handed to the
  // egress at P5, four cycles after P1, whatever the internal slots do.
  logic [3:0]  alone_valid;
  logic [11:0] alone_trans_id [4];

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      alone_valid <= 4'd0;
    end else begin
      alone_valid <= {alone_valid[2:0], p1_valid && (p1_kind == KIND_REQUEST) && p1_alone};
    end
    alone_trans_id[0] <= p1_word[63:52];
    alone_trans_id[1] <= alone_trans_id[0];
    alone_trans_id[2] <= alone_trans_id[1];
    alone_trans_id[3] <= alone_trans_id[2];
  end

  // The reset pin also guards the check, because the synchronizer output is
  // unknown until the first edge that sees the reset.
  always @(posedge clk_core) begin
    if (rst_core_n && core_rst_n && alone_valid[3]) begin
      bypass_latency_fixed: assert (p5_valid && p5_kind == KIND_REQUEST && p5_word[63:52] == alone_trans_id[3])
        else $error("ptw_top: request %0h is not at P5 four cycles after P1", alone_trans_id[3]);
      bypass_latency_direct: assert (!(p5_s2_hit && !p5_kill && egress_room) || direct_valid)
        else $error("ptw_top: request %0h alone in its stream is not sent direct", alone_trans_id[3]);
    end
  end

  // No direct send reaches the egress during a sweep, so only results
  // launched before the issue can still enter it.
  always @(posedge clk_core) begin
    if (rst_core_n && core_rst_n) begin
      sweep_no_direct: assert (!(sweep_busy && direct_valid))
        else $error("ptw_top: direct send during the sweep");
    end
  end

endmodule
