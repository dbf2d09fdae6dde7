// ============================================================================
// ptw_pkg.sv: shared codes and word layouts
// ============================================================================

package ptw_pkg;

  // ==========================================================================
  // Pipeline slot kinds
  // ==========================================================================

  localparam logic [3:0] KIND_NONE          = 4'd0;
  localparam logic [3:0] KIND_REQUEST       = 4'd1;
  localparam logic [3:0] KIND_WALK_LOOKUP   = 4'd2;
  localparam logic [3:0] KIND_COMPLETION    = 4'd3;
  localparam logic [3:0] KIND_S1_FILL_READ  = 4'd4;
  localparam logic [3:0] KIND_S1_FILL_WRITE = 4'd5;
  localparam logic [3:0] KIND_S2_FILL_READ  = 4'd6;
  localparam logic [3:0] KIND_S2_FILL_WRITE = 4'd7;
  localparam logic [3:0] KIND_SWEEP         = 4'd8;
  localparam logic [3:0] KIND_REPLAY        = 4'd9;

  // Cache operations at the macro stage
  localparam logic [1:0] CACHE_LOOKUP     = 2'd0;
  localparam logic [1:0] CACHE_FILL_READ  = 2'd1;
  localparam logic [1:0] CACHE_FILL_WRITE = 2'd2;
  localparam logic [1:0] CACHE_SWEEP      = 2'd3;

  // ==========================================================================
  // Parking entry states
  // ==========================================================================

  // Bit 0 marks a walk owed or in progress (an invalidate clears bits 2:1 of
  // those), bit 1 with bit 0 clear marks a fault.
  localparam logic [2:0] ENTRY_EMPTY     = 3'b000;
  localparam logic [2:0] ENTRY_NEED_FULL = 3'b001;
  localparam logic [2:0] ENTRY_NEED_S2   = 3'b011;
  localparam logic [2:0] ENTRY_WALKING   = 3'b101;
  localparam logic [2:0] ENTRY_DONE      = 3'b111;
  localparam logic [2:0] ENTRY_FAULTED   = 3'b010;
  localparam logic [2:0] ENTRY_ABORT     = 3'b110;

  // ==========================================================================
  // Result word in the parking buffer
  // ==========================================================================

  localparam int RESULT_PAGE_LSB     = 0;
  localparam int RESULT_BYPASS       = 36;
  localparam int RESULT_FAULT_LSB    = 37;
  localparam int RESULT_S1_ATTR_LSB  = 43;
  localparam int RESULT_S2_ATTR_LSB  = 52;

  // Fault field: {s1_walk, level[1:0], stage, type[1:0]}
  localparam int FAULT_BITS = 6;

  // ==========================================================================
  // Fault types
  // ==========================================================================

  localparam logic [1:0] FAULT_TRANSLATION  = 2'd0;
  localparam logic [1:0] FAULT_ACCESS_FLAG  = 2'd1;
  localparam logic [1:0] FAULT_ADDRESS_SIZE = 2'd2;
  localparam logic [1:0] FAULT_EXTERNAL     = 2'd3;

  // ==========================================================================
  // Cache word layouts
  // ==========================================================================

  // Stage 1 tag: {va[47:19], asid, vmid, valid}, data: {attr[8:0], ipa[47:12]}
  localparam int S1_KEY_BITS  = 54;
  localparam int S1_DATA_BITS = 45;

  // Stage 2 tag: {parity, 0, ipa[47:19], vmid, valid}, data: {attr[9:0], pa[47:12]}
  localparam int S2_KEY_BITS  = 38;
  localparam int S2_DATA_BITS = 46;

endpackage
