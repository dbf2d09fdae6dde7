// ============================================================================
// ptw_model_pkg.sv: reference model of the two-stage walk
// ============================================================================

`timescale 1ns/1ps

package ptw_model_pkg;

  // ==========================================================================
  // Codes
  // ==========================================================================

  localparam logic [1:0] FAULT_TRANSLATION  = 2'd0;
  localparam logic [1:0] FAULT_ACCESS_FLAG  = 2'd1;
  localparam logic [1:0] FAULT_ADDRESS_SIZE = 2'd2;
  localparam logic [1:0] FAULT_EXTERNAL     = 2'd3;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_EXOKAY = 2'd1;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  localparam logic [7:0] REG_ID                = 8'h00;
  localparam logic [7:0] REG_STATUS            = 8'h01;
  localparam logic [7:0] REG_COMMAND           = 8'h02;
  localparam logic [7:0] REG_PARITY_ERRORS     = 8'h03;
  localparam logic [7:0] REG_SHADOW_S1_BASE_LO = 8'h04;
  localparam logic [7:0] REG_SHADOW_S1_BASE_HI = 8'h05;
  localparam logic [7:0] REG_SHADOW_S2_BASE_LO = 8'h06;
  localparam logic [7:0] REG_SHADOW_S2_BASE_HI = 8'h07;
  localparam logic [7:0] REG_SHADOW_IDS        = 8'h08;
  localparam logic [7:0] REG_CONTEXT_COMMIT    = 8'h09;
  localparam logic [7:0] REG_STREAM_COMMAND    = 8'h0A;
  localparam logic [7:0] REG_FAULTED_STREAMS   = 8'h0B;
  localparam logic [7:0] REG_IRQ_STATUS        = 8'h0C;
  localparam logic [7:0] REG_IRQ_ENABLE        = 8'h0D;
  localparam logic [7:0] REG_LOG_CONTROL       = 8'h0E;
  localparam logic [7:0] REG_LOG_STATUS        = 8'h10;
  localparam logic [7:0] REG_LOG_DATA0         = 8'h11;
  localparam logic [7:0] REG_CONTEXT           = 8'h40;

  localparam logic [31:0] ID_VALUE = 32'h5054_0100;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct {
    logic [47:0] s1_base;
    logic [47:0] s2_base;
    logic [7:0]  vmid;
    logic [15:0] asid;
    logic        bypass;
  } context_t;

  // Outcome of one translation, with the cache entries that it touches
  typedef struct {
    logic            fault;
    logic [1:0]      fault_type;
    logic            fault_stage;
    logic [1:0]      fault_level;
    logic            fault_s1_walk;
    logic [47:0]     fault_address;
    logic [35:0]     pa;
    logic [35:0]     ipa;
    logic [8:0]      s1_attr;
    logic [9:0]      s2_attr;
    logic            s1_done;
    int              table_count;
    logic [3:0][35:0] table_ipa;
    int              reads;
  } result_t;

  // Leaf and table descriptors carry set bits in fields that the walk must
  // ignore, so a decode that reads them shows up as a wrong translation.
  localparam logic [63:0] TABLE_NOISE = 64'hA800_0000_0000_0554;
  localparam logic [63:0] LEAF_NOISE  = 64'h0780_0000_0000_0820;

  // The model is a class of static members because Verilator copies a
  // package function into every caller, and the walk is called from many.
  class ptw_model;

    // ========================================================================
    // Descriptor memory
    // ========================================================================

    // Keys are 8-byte aligned physical addresses. Absent words read 0.
    static logic [63:0] memory   [logic [47:0]];
    static logic [1:0]  response [logic [47:0]];
    static int          slow     [logic [47:0]];

    // Copy of the tables from before a remap, for results that may be stale
    static logic [63:0] memory_before   [logic [47:0]];
    static logic [1:0]  response_before [logic [47:0]];
    static logic        use_before = 1'b0;

    static function logic [63:0] read_word(logic [47:0] address);
      logic [47:0] key;
      key = {address[47:3], 3'b000};
      if (use_before)
        return memory_before.exists(key) ? memory_before[key] : 64'd0;
      if (memory.exists(key))
        return memory[key];
      return 64'd0;
    endfunction

    static function void write_word(logic [47:0] address, logic [63:0] value);
      memory[{address[47:3], 3'b000}] = value;
    endfunction

    static function logic [1:0] read_response(logic [47:0] address);
      logic [47:0] key;
      key = {address[47:3], 3'b000};
      if (use_before)
        return response_before.exists(key) ? response_before[key] : RESP_OKAY;
      if (response.exists(key))
        return response[key];
      return RESP_OKAY;
    endfunction

    static function void set_response(logic [47:0] address, logic [1:0] value);
      logic [47:0] key;
      key = {address[47:3], 3'b000};
      if (value == RESP_OKAY) begin
        if (response.exists(key))
          response.delete(key);
      end else begin
        response[key] = value;
      end
    endfunction

    static function int read_delay(logic [47:0] address);
      logic [47:0] key;
      key = {address[47:3], 3'b000};
      if (slow.exists(key))
        return slow[key];
      return 0;
    endfunction

    static function void set_delay(logic [47:0] address, int cycles);
      slow[{address[47:3], 3'b000}] = cycles;
    endfunction

    static function void clear_memory();
      memory.delete();
      response.delete();
      slow.delete();
      memory_before.delete();
      response_before.delete();
    endfunction

    static function void keep_tables_before();
      memory_before   = memory;
      response_before = response;
    endfunction

    // ========================================================================
    // Descriptor decode
    // ========================================================================

    static function logic [8:0] level_index(logic [47:0] address, int level);
      return address[47 - 9 * level -: 9];
    endfunction

    static function logic is_table(logic [63:0] descriptor, int level);
      return level < 3 && descriptor[1:0] == 2'b11;
    endfunction

    static function logic is_leaf(logic [63:0] descriptor, int level);
      if (level == 3)
        return descriptor[1:0] == 2'b11;
      return (level == 1 || level == 2) && descriptor[1:0] == 2'b01;
    endfunction

    static function logic [35:0] leaf_page(logic [63:0] descriptor, int level, logic [47:0] address);
      if (level == 1)
        return {descriptor[47:30], address[29:12]};
      if (level == 2)
        return {descriptor[47:21], address[20:12]};
      return descriptor[47:12];
    endfunction

    static function logic [8:0] stage1_attributes(logic [63:0] descriptor);
      return {descriptor[54], descriptor[53], descriptor[9:8], descriptor[7:6], descriptor[4:2]};
    endfunction

    static function logic [9:0] stage2_attributes(logic [63:0] descriptor);
      return {descriptor[54:53], descriptor[9:8], descriptor[7:6], descriptor[5:2]};
    endfunction

    static function void set_fault(inout result_t result, input logic [1:0] kind, input logic stage,
                                      input int level, input logic s1_walk, input logic [47:0] address);
      result.fault         = 1'b1;
      result.fault_type    = kind;
      result.fault_stage   = stage;
      result.fault_level   = level[1:0];
      result.fault_s1_walk = s1_walk;
      result.fault_address = address;
    endfunction

    // Checks one fetched descriptor; returns 1 when it faults
    static function logic check_descriptor(inout result_t result, input logic [47:0] address,
                                              input int level, input logic stage, input logic s1_walk,
                                              input logic [47:0] fault_address, output logic [63:0] descriptor);
      logic [1:0] resp;
      resp = read_response(address);
      descriptor = read_word(address);
      result.reads++;
      if (resp == RESP_SLVERR || resp == RESP_DECERR) begin
        set_fault(result, FAULT_EXTERNAL, stage, level, s1_walk, fault_address);
        return 1'b1;
      end
      if (!is_table(descriptor, level) && !is_leaf(descriptor, level)) begin
        set_fault(result, FAULT_TRANSLATION, stage, level, s1_walk, fault_address);
        return 1'b1;
      end
      if (descriptor[51:48] != 4'd0) begin
        set_fault(result, FAULT_ADDRESS_SIZE, stage, level, s1_walk, fault_address);
        return 1'b1;
      end
      if (is_leaf(descriptor, level) && !descriptor[10]) begin
        set_fault(result, FAULT_ACCESS_FLAG, stage, level, s1_walk, fault_address);
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // ========================================================================
    // Walks
    // ========================================================================

    static function logic walk_stage2(input context_t stream_context, input logic [47:0] ipa, input logic s1_walk,
                                         inout result_t result, output logic [35:0] page, output logic [63:0] leaf);
      logic [47:0] table_base;
      logic [47:0] address;
      logic [63:0] descriptor;
      table_base = stream_context.s2_base;
      page = '0;
      leaf = '0;
      for (int level = 0; level < 4; level++) begin
        address = {table_base[47:12], 12'h000} + {36'd0, level_index(ipa, level), 3'b000};
        if (check_descriptor(result, address, level, 1'b1, s1_walk, ipa, descriptor))
          return 1'b0;
        if (is_leaf(descriptor, level)) begin
          page = leaf_page(descriptor, level, ipa);
          leaf = descriptor;
          return 1'b1;
        end
        table_base = {descriptor[47:12], 12'h000};
      end
      return 1'b0;
    endfunction

    static function logic walk_stage1(input context_t stream_context, input logic [47:0] va,
                                         inout result_t result, output logic [35:0] page, output logic [63:0] leaf);
      logic [47:0] table_ipa;
      logic [47:0] ipa_address;
      logic [35:0] pa_page;
      logic [63:0] s2_leaf;
      logic [63:0] descriptor;
      table_ipa = stream_context.s1_base;
      page = '0;
      leaf = '0;
      for (int level = 0; level < 4; level++) begin
        ipa_address = {table_ipa[47:12], 12'h000} + {36'd0, level_index(va, level), 3'b000};
        result.table_ipa[level] = ipa_address[47:12];
        result.table_count = level + 1;
        if (!walk_stage2(stream_context, ipa_address, 1'b1, result, pa_page, s2_leaf))
          return 1'b0;
        if (check_descriptor(result, {pa_page, ipa_address[11:0]}, level, 1'b0, 1'b0, va, descriptor))
          return 1'b0;
        if (is_leaf(descriptor, level)) begin
          page = leaf_page(descriptor, level, va);
          leaf = descriptor;
          return 1'b1;
        end
        table_ipa = {descriptor[47:12], 12'h000};
      end
      return 1'b0;
    endfunction

    static function result_t translate(context_t stream_context, logic [47:0] va);
      result_t     result;
      logic [35:0] ipa_page;
      logic [35:0] pa_page;
      logic [63:0] leaf;
      result = '{default: '0};
      if (stream_context.bypass) begin
        ipa_page = va[47:12];
      end else begin
        if (!walk_stage1(stream_context, va, result, ipa_page, leaf))
          return result;
        result.s1_attr = stage1_attributes(leaf);
      end
      result.s1_done = 1'b1;
      result.ipa = ipa_page;
      if (!walk_stage2(stream_context, {ipa_page, va[11:0]}, 1'b0, result, pa_page, leaf))
        return result;
      result.pa = pa_page;
      result.s2_attr = stage2_attributes(leaf);
      return result;
    endfunction

    static function result_t translate_before(context_t stream_context, logic [47:0] va);
      result_t result;
      use_before = 1'b1;
      result = translate(stream_context, va);
      use_before = 1'b0;
      return result;
    endfunction

    static function logic same_result(result_t a, result_t b);
      if (a.fault != b.fault)
        return 1'b0;
      if (a.fault)
        return a.fault_type == b.fault_type && a.fault_stage == b.fault_stage &&
               a.fault_level == b.fault_level && a.fault_s1_walk == b.fault_s1_walk &&
               a.fault_address == b.fault_address;
      return a.pa == b.pa && a.s1_attr == b.s1_attr && a.s2_attr == b.s2_attr;
    endfunction

    // ========================================================================
    // Port words
    // ========================================================================

    static function logic [79:0] translation_word(result_t result, logic [11:0] trans_id,
                                                     logic [3:0] stream, logic bypass, logic as_abort);
      logic [79:0] word;
      word = '0;
      word[39:36] = stream;
      word[51:40] = trans_id;
      word[53]    = bypass;
      if (as_abort) begin
        word[52]    = 1'b1;
        word[55:54] = result.fault_type;
        word[56]    = result.fault_stage;
        word[58:57] = result.fault_level;
        word[59]    = result.fault_s1_walk;
      end else begin
        word[35:0]  = result.pa;
        word[68:60] = bypass ? 9'd0 : result.s1_attr;
        word[78:69] = result.s2_attr;
      end
      return word;
    endfunction

    static function logic [127:0] syndrome_word(result_t result, logic [47:0] va, logic [11:0] trans_id,
                                                   logic [3:0] stream, logic [3:0] entry, logic [3:0] tag,
                                                   logic bypass);
      logic [127:0] word;
      word = '0;
      word[47:0]    = va;
      word[59:48]   = trans_id;
      word[63:60]   = stream;
      word[111:64]  = result.fault_address;
      word[115:112] = entry;
      word[119:116] = tag;
      word[120]     = result.fault_stage;
      word[122:121] = result.fault_level;
      word[124:123] = result.fault_type;
      word[125]     = result.fault_s1_walk;
      word[126]     = bypass;
      return word;
    endfunction

    // ========================================================================
    // Table builder
    // ========================================================================

    // Table pages come from pools well away from the mapped pages. Stage-1
    // table pages are spread over sets 4 to 7 of each group of eight, because
    // every one of them also takes a stage-2 cache entry.
    static logic [35:0] table_pa_next;
    static int          table_ipa_count;
    static logic [35:0] table_ipa_region;

    static function void reset_builder();
      table_pa_next    = 36'h0_7000_0001;
      table_ipa_count  = 0;
      table_ipa_region = 36'h0_6000_0000;
    endfunction

    static function logic [47:0] new_pa_page();
      logic [47:0] page;
      page = {table_pa_next, 12'h000};
      table_pa_next = table_pa_next + 36'd1;
      return page;
    endfunction

    static function logic [63:0] table_descriptor(logic [47:0] next);
      return (TABLE_NOISE & ~64'h000F_FFFF_FFFF_F003) | {16'd0, next[47:12], 10'd0, 2'b11};
    endfunction

    static function logic [63:0] stage1_leaf(logic [47:0] output_address, logic [8:0] attributes, int level);
      logic [63:0] word;
      word = LEAF_NOISE;
      word[47:12] = output_address[47:12];
      word[54]    = attributes[8];
      word[53]    = attributes[7];
      word[9:8]   = attributes[6:5];
      word[7:6]   = attributes[4:3];
      word[4:2]   = attributes[2:0];
      word[10]    = 1'b1;
      word[1:0]   = level == 3 ? 2'b11 : 2'b01;
      return word;
    endfunction

    static function logic [63:0] stage2_leaf(logic [47:0] output_address, logic [9:0] attributes, int level);
      logic [63:0] word;
      word = LEAF_NOISE;
      word[47:12] = output_address[47:12];
      word[54:53] = attributes[9:8];
      word[9:8]   = attributes[7:6];
      word[7:6]   = attributes[5:4];
      word[5:2]   = attributes[3:0];
      word[10]    = 1'b1;
      word[1:0]   = level == 3 ? 2'b11 : 2'b01;
      return word;
    endfunction

    // Address of the stage-2 descriptor of an IPA at a level, creating tables
    static function logic [47:0] stage2_slot(logic [47:0] s2_base, logic [47:0] ipa, int leaf_level);
      logic [47:0] table_base;
      logic [47:0] address;
      logic [63:0] descriptor;
      table_base = s2_base;
      for (int level = 0; level < leaf_level; level++) begin
        address = {table_base[47:12], 12'h000} + {36'd0, level_index(ipa, level), 3'b000};
        descriptor = read_word(address);
        if (!is_table(descriptor, level)) begin
          descriptor = table_descriptor(new_pa_page());
          write_word(address, descriptor);
        end
        table_base = {descriptor[47:12], 12'h000};
      end
      return {table_base[47:12], 12'h000} + {36'd0, level_index(ipa, leaf_level), 3'b000};
    endfunction

    static function void map_stage2(logic [47:0] s2_base, logic [47:0] ipa, logic [47:0] pa,
                                       logic [9:0] attributes, int level);
      write_word(stage2_slot(s2_base, ipa, level), stage2_leaf(pa, attributes, level));
    endfunction

    // PA that holds an IPA, through mapped stage-2 tables
    static function logic [47:0] stage2_lookup(logic [47:0] s2_base, logic [47:0] ipa);
      context_t    stream_context;
      result_t     result;
      logic [35:0] page;
      logic [63:0] leaf;
      stream_context = '{default: '0};
      stream_context.s2_base = s2_base;
      result = '{default: '0};
      if (!walk_stage2(stream_context, ipa, 1'b0, result, page, leaf))
        return 48'd0;
      return {page, ipa[11:0]};
    endfunction

    // Stage-1 table page: an IPA page from the table pool, mapped by stage 2
    static function logic [47:0] new_stage1_table(logic [47:0] s2_base);
      logic [35:0] page;
      logic [47:0] pa;
      int          slot;
      slot = 8 * (table_ipa_count % 16) + 4 + (table_ipa_count / 16) % 4 + 128 * (table_ipa_count / 64);
      page = table_ipa_region + 36'(slot);
      table_ipa_count++;
      pa = new_pa_page();
      map_stage2(s2_base, {page, 12'h000}, pa, 10'h0C5, 3);
      return {page, 12'h000};
    endfunction

    // PA of the stage-1 descriptor of a VA at a level, creating tables
    static function logic [47:0] stage1_slot(context_t stream_context, logic [47:0] va, int leaf_level);
      logic [47:0] table_ipa;
      logic [47:0] address;
      logic [63:0] descriptor;
      table_ipa = stream_context.s1_base;
      for (int level = 0; level < leaf_level; level++) begin
        address = stage2_lookup(stream_context.s2_base, {table_ipa[47:12], 12'h000} + {36'd0, level_index(va, level), 3'b000});
        descriptor = read_word(address);
        if (!is_table(descriptor, level)) begin
          descriptor = table_descriptor(new_stage1_table(stream_context.s2_base));
          write_word(address, descriptor);
        end
        table_ipa = {descriptor[47:12], 12'h000};
      end
      return stage2_lookup(stream_context.s2_base, {table_ipa[47:12], 12'h000} + {36'd0, level_index(va, leaf_level), 3'b000});
    endfunction

    static function void map_stage1(context_t stream_context, logic [47:0] va, logic [47:0] ipa,
                                       logic [8:0] attributes, int level);
      write_word(stage1_slot(stream_context, va, level), stage1_leaf(ipa, attributes, level));
    endfunction

    // IPA of the stage-1 table that holds the level descriptor of a VA
    static function logic [47:0] stage1_table_of(context_t stream_context, logic [47:0] va, int level);
      logic [47:0] table_ipa;
      logic [63:0] descriptor;
      table_ipa = stream_context.s1_base;
      for (int step = 0; step < level; step++) begin
        descriptor = read_word(stage2_lookup(stream_context.s2_base,
                               {table_ipa[47:12], 12'h000} + {36'd0, level_index(va, step), 3'b000}));
        table_ipa = {descriptor[47:12], 12'h000};
      end
      return table_ipa;
    endfunction

  endclass

  // ==========================================================================
  // Pseudo-random numbers
  // ==========================================================================

  // Own generator, so a run repeats from its seed whatever the simulator does
  logic [31:0] random_state = 32'h1234_5678;

  function automatic void seed_random(int seed);
    random_state = 32'h9E37_79B9 ^ 32'(seed * 747796405 + 1);
    if (random_state == 0)
      random_state = 32'h1;
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic logic percent(int chance);
    return int'(random32() % 100) < chance;
  endfunction

endpackage
