// ============================================================================
// ptw_tb_pkg.sv: testbench state, port mirror and checking
// ============================================================================

// Delays follow the clock period given at run time
/* verilator lint_off ZERODLY */

`timescale 1ns/1ps

package ptw_tb_pkg;

  import ptw_model_pkg::*;

  // ==========================================================================
  // Time and errors
  // ==========================================================================

  int  cycle       = 0;
  int  error_count = 0;
  real core_period = 1.111;
  real core_skew   = 0.222;

  localparam int ERROR_LIMIT = 12;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // ==========================================================================
  // Ports
  // ==========================================================================

  // Outputs of the design sampled after each rising edge, and the inputs
  // that the bench drives. Both tick events fire once the samples are taken.
  event core_tick_event;
  event reg_tick_event;

  // Every change of a drive value is followed by drive_event, and ptw_tb
  // copies the values to the pins in its own process. Verilator 5 does not
  // re-evaluate logic between a pin and a register when a class method
  // writes the pin, so a gate netlist would see the previous value.
  event drive_event;

  logic        port_req_ready;
  logic [15:0] port_stream_ready;
  logic        port_rsp_valid;
  logic [79:0] port_rsp_data;
  logic        port_arvalid;
  logic        port_irq_guest;
  logic        port_irq_hyp;
  logic        port_reg_ack;
  logic [31:0] port_reg_rdata;

  logic        drive_rst_core_n = 1'b0;
  logic        drive_rst_reg_n  = 1'b0;
  logic        drive_req_valid  = 1'b0;
  logic [63:0] drive_req_data   = '0;
  logic        drive_rsp_ready  = 1'b0;
  logic        drive_reg_req    = 1'b0;
  logic        drive_reg_write  = 1'b0;
  logic [7:0]  drive_reg_addr   = '0;
  logic [31:0] drive_reg_wdata  = '0;

  // ==========================================================================
  // AXI read responder settings and counts
  // ==========================================================================

  // Walk slots of the design, each with at most one read outstanding
  localparam int WALK_SLOTS = 8;

  int axi_latency_min     = 4;
  int axi_latency_max     = 12;
  int axi_arready_pct     = 100;
  bit axi_reorder         = 1'b1;
  int axi_reads           = 0;
  int axi_errors_sent     = 0;
  int axi_outstanding     = 0;
  int axi_outstanding_max = 0;
  int axi_last_ar_cycle   = -1;
  int axi_read_cycle [logic [47:0]];
  int axi_read_count [logic [47:0]];

  // Bench state and checks are static members of a class, because Verilator
  // copies a package or module task into every caller.
  class ptw_bench;

    // ========================================================================
    // Requests
    // ========================================================================

    typedef struct {
      logic [3:0]  stream;
      logic [11:0] trans_id;
      logic [47:0] va;
      int          not_before;
      int          accept_cycle;
      int          present_cycle;
      int          leave_cycle;
      int          low_at_leave;
      logic [3:0]  entry;
      logic [3:0]  tag;
      context_t    used_context;
      result_t     expect_a;
      result_t     expect_b;
      logic        bypass_a;
      logic        bypass_b;
      bit          has_b;
      bit          on_time;
      int          clean_point;
      bit          expect_miss;
      bit          abort_marked;
      bit          done;
    } request_t;

    static request_t requests    [int];
    static int       pending     [16][$];
    static int       outstanding [16][$];
    static int       finished    [logic [15:0]];
    static logic [79:0] left_words  [int];

    static int          next_id;
    static logic [11:0] next_trans_id;
    static int          accept_count  [16];
    static int          presented;
    static int          round_robin;
    static int          last_accepted;

    // Stream contexts as the design holds them, and a commit in progress
    static context_t    contexts          [16];
    static context_t    commit_next       [16];
    static bit          commit_window     [16];
    static bit          tables_window;
    static bit          invalidate_active;
    static logic [31:0] shadow_mirror     [5];

    // Traffic shaping set by the tests
    static int req_rate_pct;
    static int rsp_ready_pct;
    static int rsp_low_cycle;
    static bit rsp_hold_low;

    // ========================================================================
    // Counts and figures
    // ========================================================================

    static int accepted_total;
    static int translations_total;
    static int aborts_total;
    static int records_checked;
    static int latency_checks;
    static int latency_max;
    static int bypass_latency_max;
    static int bypass_latency_any;
    static bit figure_window;
    static int window_start;
    static int window_end;
    static int window_count;
    static bit latency_armed;
    static int last_idle;
    static int last_ready_low;
    static int reset_ticks;
    static int awake_ticks;
    static int first_ready_tick;
    static int credit_used        [16];
    static int left_now           [16];
    static int left_before        [16];
    static int left_earlier       [16];
    static bit log_accepts;
    static bit trace;
    static int accept_log         [16][$];
    static bit log_refusals;
    static int refusal_log        [$];

    // ========================================================================
    // Sampled outputs
    // ========================================================================

    static logic        seen_req_ready;
    static logic [15:0] seen_stream_ready;
    static logic        seen_rsp_valid;
    static logic [79:0] seen_rsp_data;
    static logic        held_rsp;
    static logic [79:0] held_rsp_data;

    // ========================================================================
    // Cache occupancy as far as the bench can know it
    // ========================================================================

    // An entry is warm once a translation that needs it has left. A set whose
    // possible tags exceed two may have evicted one under tree PLRU, so no hit
    // is predicted in it.
    static int warm_since [logic [63:0]];
    static bit possible   [logic [63:0]];
    static int set_tags   [logic [7:0]];

    static function logic [63:0] s1_key(context_t stream_context, logic [35:0] page);
      return {4'h1, stream_context.vmid, stream_context.asid, page};
    endfunction

    static function logic [63:0] s2_key(context_t stream_context, logic [35:0] page);
      return {4'h2, stream_context.vmid, 16'h0000, page};
    endfunction

    static function logic [7:0] set_of(logic [63:0] key);
      return {key[61], key[6:0]};
    endfunction

    static function void note_possible(logic [63:0] key);
      if (!possible.exists(key)) begin
        possible[key] = 1'b1;
        if (set_tags.exists(set_of(key)))
          set_tags[set_of(key)] = set_tags[set_of(key)] + 1;
        else
          set_tags[set_of(key)] = 1;
      end
    endfunction

    static function bit trusted(logic [63:0] key);
      return !set_tags.exists(set_of(key)) || set_tags[set_of(key)] <= 2;
    endfunction

    static function bit is_warm(logic [63:0] key);
      return warm_since.exists(key) && warm_since[key] <= cycle && trusted(key);
    endfunction

    static function void note_warm(logic [63:0] key);
      if (!warm_since.exists(key))
        warm_since[key] = cycle + 20;
    endfunction

    static function void caches_cleared();
      warm_since.delete();
      possible.delete();
      set_tags.delete();
    endfunction

    static function void note_result(context_t stream_context, result_t result, logic [47:0] va);
      for (int level = 0; level < result.table_count; level++)
        note_possible(s2_key(stream_context, result.table_ipa[level]));
      if (result.s1_done && !stream_context.bypass)
        note_possible(s1_key(stream_context, va[47:12]));
      if (!result.fault)
        note_possible(s2_key(stream_context, result.ipa));
    endfunction

    static function bit predicted_hit(context_t stream_context, result_t result, logic [47:0] va);
      if (result.fault)
        return 1'b0;
      if (!stream_context.bypass && !is_warm(s1_key(stream_context, va[47:12])))
        return 1'b0;
      return is_warm(s2_key(stream_context, result.ipa));
    endfunction

    // ========================================================================
    // Request bookkeeping
    // ========================================================================

    static function string describe(int id);
      return $sformatf("request %0d (stream %0d trans_id %h va %h entry %0d)", id, requests[id].stream,
                       requests[id].trans_id, requests[id].va, requests[id].entry);
    endfunction

    static function int send(int stream, logic [35:0] page, int delay = 0);
      request_t request;
      int       id;
      id = next_id;
      next_id++;
      request.stream        = 4'(stream);
      request.trans_id      = next_trans_id;
      request.va            = {page, 12'(random32())};
      request.not_before    = cycle + delay;
      request.accept_cycle  = -1;
      request.present_cycle = -1;
      request.leave_cycle   = -1;
      request.low_at_leave  = -1;
      request.entry         = '0;
      request.tag           = '0;
      request.used_context  = contexts[stream];
      request.expect_a      = ptw_model::translate(contexts[stream], request.va);
      request.expect_b      = request.expect_a;
      request.bypass_a      = contexts[stream].bypass;
      request.bypass_b      = contexts[stream].bypass;
      request.has_b         = 1'b0;
      request.on_time       = 1'b0;
      request.clean_point   = -1;
      request.expect_miss   = 1'b0;
      request.abort_marked  = 1'b0;
      request.done          = 1'b0;
      next_trans_id++;
      requests[id] = request;
      pending[stream].push_back(id);
      return id;
    endfunction

    static function bit stream_on_time(int stream);
      foreach (outstanding[stream][index])
        if (!requests[outstanding[stream][index]].on_time)
          return 1'b0;
      return 1'b1;
    endfunction

    static function void accept_request(int id);
      request_t request;
      int       stream;
      request = requests[id];
      stream = int'(request.stream);
      request.accept_cycle = cycle;
      request.entry = 4'(accept_count[stream] % 16);
      request.tag   = 4'((accept_count[stream] / 16) % 16);
      accept_count[stream]++;
      request.used_context = contexts[stream];
      request.expect_a = ptw_model::translate(contexts[stream], request.va);
      request.bypass_a = contexts[stream].bypass;
      request.bypass_b = contexts[stream].bypass;
      request.has_b = 1'b0;
      if (commit_window[stream]) begin
        request.expect_b = request.expect_a;
        request.expect_a = ptw_model::translate(commit_next[stream], request.va);
        request.bypass_a = commit_next[stream].bypass;
        request.has_b = !ptw_model::same_result(request.expect_a, request.expect_b) || request.bypass_a != request.bypass_b;
      end else if (tables_window) begin
        request.expect_b = ptw_model::translate_before(contexts[stream], request.va);
        request.has_b = !ptw_model::same_result(request.expect_a, request.expect_b);
      end
      note_result(request.used_context, request.expect_a, request.va);
      if (request.has_b)
        note_result(request.used_context, request.expect_b, request.va);
      request.on_time = latency_armed && !request.has_b && !invalidate_active && !commit_window[stream] &&
                        stream_on_time(stream) && predicted_hit(request.used_context, request.expect_a, request.va);
      request.clean_point = last_idle > last_ready_low ? last_idle : -1;
      requests[id] = request;
      if (finished.exists({request.stream, request.trans_id}))
        finished.delete({request.stream, request.trans_id});
      outstanding[stream].push_back(id);
      credit_used[stream]++;
      if (trace)
        $display("%0d accept %s", cycle, describe(id));
      last_accepted = id;
      accepted_total++;
      if (log_accepts)
        accept_log[stream].push_back(cycle);
    endfunction

    static function int find_outstanding(int stream, logic [11:0] trans_id);
      foreach (outstanding[stream][index])
        if (requests[outstanding[stream][index]].trans_id == trans_id)
          return outstanding[stream][index];
      return -1;
    endfunction

    // A commit in flight gives each expected result its own context's bypass bit
    static function bit word_matches(logic [79:0] word, result_t result, request_t request, logic bypass);
      if (result.fault)
        return request.abort_marked &&
               word == ptw_model::translation_word(result, request.trans_id, request.stream, bypass, 1'b1);
      return word == ptw_model::translation_word(result, request.trans_id, request.stream, bypass, 1'b0);
    endfunction

    static function void translation_presented(logic [79:0] word);
      int id;
      id = find_outstanding(word[39:36], word[51:40]);
      if (id < 0 || requests[id].present_cycle >= 0)
        return;
      requests[id].present_cycle = cycle;
      if (trace)
        $display("%0d present %s: %h", cycle, describe(id), word);
    endfunction

    // Latency runs from the west transfer to the east transfer
    static function void check_latency(int id);
      int latency;
      latency = cycle - requests[id].accept_cycle;
      if (latency > latency_max)
        latency_max = latency;
      if (requests[id].on_time && requests[id].clean_point >= 0 && last_ready_low < requests[id].clean_point) begin
        latency_checks++;
        if (latency != 6)
          fail($sformatf("%s with both lookups hitting took %0d cycles, not 6", describe(id), latency));
        else if (requests[id].present_cycle != cycle - 1)
          fail($sformatf("%s on the east port %0d cycles after its transfer, not 5", describe(id),
                         requests[id].present_cycle - requests[id].accept_cycle));
        if (figure_window && requests[id].used_context.bypass && latency > bypass_latency_max)
          bypass_latency_max = latency;
      end
      if (figure_window && requests[id].used_context.bypass && latency > bypass_latency_any)
        bypass_latency_any = latency;
      if (requests[id].expect_miss && latency <= 6)
        fail($sformatf("%s should miss after the sweep but took %0d cycles", describe(id), latency));
    endfunction

    static function void translation_left(logic [79:0] word);
      int       stream;
      int       id;
      int       other;
      request_t request;
      stream = int'(word[39:36]);
      if (outstanding[stream].size() == 0) begin
        if (finished.exists({word[39:36], word[51:40]}))
          fail($sformatf("trans_id %h of stream %0d left twice", word[51:40], stream));
        else
          fail($sformatf("translation %h of stream %0d with nothing outstanding", word, stream));
        return;
      end
      id = outstanding[stream][0];
      request = requests[id];
      if (trace)
        $display("%0d leave stream %0d trans_id %h", cycle, stream, word[51:40]);
      if (word[51:40] != request.trans_id) begin
        other = find_outstanding(stream, word[51:40]);
        if (other >= 0) begin
          fail($sformatf("%s left before the older %s", describe(other), describe(id)));
          foreach (outstanding[stream][index])
            if (outstanding[stream][index] == other) begin
              outstanding[stream].delete(index);
              left_now[stream]++;
              break;
            end
          requests[other].done = 1'b1;
          finished[{word[39:36], word[51:40]}] = other;
        end
        else if (finished.exists({word[39:36], word[51:40]}))
          fail($sformatf("trans_id %h of stream %0d left twice", word[51:40], stream));
        else
          fail($sformatf("unknown trans_id %h on stream %0d, expected %s", word[51:40], stream, describe(id)));
        return;
      end
      if (!word_matches(word, request.expect_a, request, request.bypass_a) &&
          !(request.has_b && word_matches(word, request.expect_b, request, request.bypass_b))) begin
        if (request.expect_a.fault && !request.abort_marked)
          fail($sformatf("%s left although its walk faults (type %0d stage %0d level %0d): %h", describe(id),
                         request.expect_a.fault_type, request.expect_a.fault_stage, request.expect_a.fault_level, word));
        else
          fail($sformatf("%s: seen %h expected %h", describe(id), word,
                         ptw_model::translation_word(request.expect_a, request.trans_id, request.stream,
                                          request.bypass_a, request.abort_marked && request.expect_a.fault)));
      end
      void'(outstanding[stream].pop_front());
      left_now[stream]++;
      left_words[id] = word;
      check_latency(id);
      requests[id].done = 1'b1;
      requests[id].leave_cycle = cycle;
      requests[id].low_at_leave = last_ready_low;
      finished[{word[39:36], word[51:40]}] = id;
      translations_total++;
      if (word[52])
        aborts_total++;
      if (!word[52] && !invalidate_active && !request.has_b) begin
        if (!request.used_context.bypass)
          note_warm(s1_key(request.used_context, request.va[47:12]));
        note_warm(s2_key(request.used_context, request.expect_a.ipa));
      end
      if (figure_window && cycle >= window_start && cycle < window_end)
        window_count++;
    endfunction

    // Drops everything that a core reset drops
    static function void bench_core_reset();
      for (int stream = 0; stream < 16; stream++) begin
        foreach (outstanding[stream][index])
          requests[outstanding[stream][index]].done = 1'b1;
        outstanding[stream].delete();
        accept_count[stream] = 0;
        contexts[stream] = '{default: '0};
        commit_window[stream] = 1'b0;
        credit_used[stream] = 0;
        left_now[stream] = 0;
        left_before[stream] = 0;
        left_earlier[stream] = 0;
      end
      for (int word = 0; word < 5; word++)
        shadow_mirror[word] = '0;
      if (presented >= 0) begin
        pending[requests[presented].stream].push_front(presented);
        presented = -1;
      end
      finished.delete();
      tables_window = 1'b0;
      invalidate_active = 1'b0;
      caches_cleared();
    endfunction

    // ========================================================================
    // Core clock cycle, after each rising edge
    // ========================================================================

    static function void core_step();
      bit req_fire;
      bit rsp_fire;
      int stream;

      // Core reset: nothing transfers and every port is quiet
      if (!drive_rst_core_n) begin
        reset_ticks++;
        awake_ticks = 0;
        first_ready_tick = -1;
        if (reset_ticks >= 3) begin
          if (port_req_ready || port_stream_ready != 16'd0 || port_rsp_valid || port_arvalid || port_irq_guest || port_irq_hyp)
            fail($sformatf("outputs active in core reset: req_ready %b stream_ready %h rsp_valid %b arvalid %b irq %b%b",
                           port_req_ready, port_stream_ready, port_rsp_valid, port_arvalid, port_irq_guest, port_irq_hyp));
        end
        if (presented >= 0) begin
          pending[requests[presented].stream].push_front(presented);
          presented = -1;
        end
        seen_req_ready    = 1'b0;
        seen_stream_ready = '0;
        seen_rsp_valid    = 1'b0;
        held_rsp          = 1'b0;
        drive_req_valid         = 1'b0;
        drive_req_data          = {random32(), random32()};
        drive_rsp_ready         = 1'b0;
        -> drive_event;
        last_ready_low    = cycle;
        return;
      end
      reset_ticks = 0;
      awake_ticks++;

      // Transfers on this edge
      req_fire = drive_req_valid && seen_req_ready;
      rsp_fire = seen_rsp_valid && drive_rsp_ready;
      if (req_fire) begin
        accept_request(presented);
        presented = -1;
      end
      if (rsp_fire)
        translation_left(seen_rsp_data);

      // Outputs after this edge
      held_rsp          = seen_rsp_valid && !drive_rsp_ready;
      held_rsp_data     = seen_rsp_data;
      seen_req_ready    = port_req_ready;
      seen_stream_ready = port_stream_ready;
      seen_rsp_valid    = port_rsp_valid;
      seen_rsp_data     = port_rsp_data;
      if (seen_req_ready && first_ready_tick < 0)
        first_ready_tick = cycle;
      if (log_refusals && !seen_req_ready)
        refusal_log.push_back(cycle);

      // East port rules
      if (held_rsp && awake_ticks > 2) begin
        if (!seen_rsp_valid || seen_rsp_data != held_rsp_data)
          fail($sformatf("translation %h changed or dropped while rsp_ready was low", held_rsp_data));
      end
      if (seen_rsp_valid && !held_rsp)
        translation_presented(seen_rsp_data);
      if (!seen_rsp_valid)
        last_idle = cycle;

      // Parking credit: a departure reaches the west edge two edges later
      for (stream = 0; stream < 16; stream++) begin
        credit_used[stream] -= left_earlier[stream];
        left_earlier[stream] = left_before[stream];
        left_before[stream] = left_now[stream];
        left_now[stream] = 0;
        if (seen_stream_ready[stream] && outstanding[stream].size() >= 16)
          fail($sformatf("req_stream_ready[%0d] high with 16 entries taken", stream));
        else if (awake_ticks > 8 && seen_stream_ready[stream] != (credit_used[stream] < 16))
          fail($sformatf("req_stream_ready[%0d] is %0d with %0d entries taken and %0d freed in the last two edges",
                         stream, seen_stream_ready[stream], outstanding[stream].size(),
                         credit_used[stream] - outstanding[stream].size()));
      end

      // West port
      if (presented >= 0 && !seen_stream_ready[requests[presented].stream]) begin
        pending[requests[presented].stream].push_front(presented);
        presented = -1;
      end
      if (presented < 0 && percent(req_rate_pct)) begin
        for (int step = 0; step < 16; step++) begin
          stream = (round_robin + step) % 16;
          if (pending[stream].size() > 0 && seen_stream_ready[stream] &&
              requests[pending[stream][0]].not_before <= cycle) begin
            presented = pending[stream].pop_front();
            round_robin = (stream + 1) % 16;
            break;
          end
        end
      end
      drive_req_valid = presented >= 0;
      if (presented >= 0)
        drive_req_data = {requests[presented].trans_id, requests[presented].stream, requests[presented].va};
      else
        drive_req_data = {random32(), random32()};

      // East port
      drive_rsp_ready = !rsp_hold_low && cycle != rsp_low_cycle && percent(rsp_ready_pct);
      -> drive_event;
      if (!drive_rsp_ready)
        last_ready_low = cycle;
    endfunction


    // ========================================================================
    // Register port host
    // ========================================================================

    static bit reg_pending;
    static bit reg_acked;
    static int reg_reset_ticks;
    static int reg_access_count;

    // Runs in each clk_reg cycle ahead of the host
    static function void reg_monitor();
      if (!drive_rst_reg_n) begin
        reg_reset_ticks++;
        if (reg_reset_ticks >= 3 && port_reg_ack)
          fail("reg_ack high in register reset");
      end else begin
        reg_reset_ticks = 0;
        if (port_reg_ack) begin
          if (!reg_pending)
            fail("reg_ack without an access");
          else if (reg_acked)
            fail("reg_ack high for more than one cycle");
          reg_acked = 1'b1;
        end
      end
    endfunction

    static task reg_tick();
      @(reg_tick_event);
    endtask

    // Accesses queued by the tests and served in order by one host process,
    // which keeps the handshake code in one place.
    typedef struct {
      bit          write;
      logic [7:0]  address;
      logic [31:0] data;
    } reg_command_t;

    static reg_command_t reg_queue   [$];
    static logic [31:0]  reg_results [int];
    static bit           reg_acks    [int];
    static int           reg_issued;
    static int           reg_served;

    static task reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit acked);
      reg_command_t command;
      int           ticket;
      command.write   = write;
      command.address = address;
      command.data    = data;
      reg_queue.push_back(command);
      reg_issued++;
      ticket = reg_issued;
      while (reg_served < ticket)
        @(reg_tick_event);
      read_data = reg_results[ticket];
      acked = reg_acks[ticket];
      reg_results.delete(ticket);
      reg_acks.delete(ticket);
    endtask

    // One access; it is dropped unacknowledged when a register reset cuts it
    static task reg_serve(reg_command_t command, output logic [31:0] read_data, output bit acked);
      int waited;
      acked = 1'b0;
      read_data = '0;
      waited = 0;
      drive_reg_write   = command.write;
      drive_reg_addr    = command.address;
      drive_reg_wdata   = command.data;
      drive_reg_req     = 1'b1;
      -> drive_event;
      reg_pending = 1'b1;
      reg_acked   = 1'b0;
      reg_access_count++;
      forever begin
        reg_tick();
        if (!drive_rst_reg_n) begin
          drive_reg_req     = 1'b0;
          -> drive_event;
          reg_pending = 1'b0;
          return;
        end
        if (port_reg_ack) begin
          read_data = port_reg_rdata;
          acked = 1'b1;
          break;
        end
        waited++;
        if (waited > 600) begin
          fail($sformatf("register access to %h not acknowledged", command.address));
          drive_reg_req     = 1'b0;
          -> drive_event;
          reg_pending = 1'b0;
          return;
        end
      end

      // The host sees port_reg_ack on the next edge and lowers drive_reg_req there
      reg_tick();
      drive_reg_req     = 1'b0;
      reg_pending = 1'b0;
      reg_acked   = 1'b0;
      drive_reg_wdata   = 32'(random32());
      -> drive_event;
    endtask

    static task reg_host();
      reg_command_t command;
      logic [31:0]  read_data;
      bit           acked;
      forever begin
        reg_tick();
        if (reg_queue.size() > 0) begin
          command = reg_queue.pop_front();
          reg_serve(command, read_data, acked);
          reg_results[reg_served + 1] = read_data;
          reg_acks[reg_served + 1] = acked;
          reg_served++;
        end
      end
    endtask

    static task reg_write_word(logic [7:0] address, logic [31:0] data);
      logic [31:0] unused;
      bit          acked;
      reg_access(1'b1, address, data, unused, acked);
    endtask

    static task reg_read_word(input logic [7:0] address, output logic [31:0] data);
      bit acked;
      reg_access(1'b0, address, 32'd0, data, acked);
    endtask

    static task reg_expect(logic [7:0] address, logic [31:0] value, string what);
      logic [31:0] data;
      reg_read_word(address, data);
      if (data !== value)
        fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
    endtask

    // ========================================================================
    // Waits
    // ========================================================================

    static task core_wait(int cycles);
      repeat (cycles) @(core_tick_event);
    endtask

    static function int in_flight();
      int count;
      count = presented >= 0 ? 1 : 0;
      for (int stream = 0; stream < 16; stream++)
        count += pending[stream].size() + outstanding[stream].size();
      return count;
    endfunction

    static function void dump_outstanding();
      int shown;
      shown = 0;
      for (int stream = 0; stream < 16; stream++) begin
        if (outstanding[stream].size() > 0 || pending[stream].size() > 0) begin
          $display("  stream %0d: %0d outstanding, %0d not sent", stream, outstanding[stream].size(),
                   pending[stream].size());
          if (outstanding[stream].size() > 0 && shown < 8) begin
            $display("    oldest %s accepted at %0d", describe(outstanding[stream][0]),
                     requests[outstanding[stream][0]].accept_cycle);
            shown++;
          end
        end
      end
    endfunction

    static task wait_idle(int limit, string what);
      int waited;
      waited = 0;
      while (in_flight() > 0) begin
        core_wait(1);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: %0d requests not finished after %0d cycles", what, in_flight(), limit));
          dump_outstanding();
          return;
        end
      end
    endtask

    static task wait_done(int id, int limit, string what);
      int waited;
      waited = 0;
      while (!requests[id].done) begin
        core_wait(1);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: %s not finished after %0d cycles", what, describe(id), limit));
          return;
        end
      end
    endtask

    static task wait_accepted(int id, int limit, string what);
      int waited;
      waited = 0;
      while (requests[id].accept_cycle < 0) begin
        core_wait(1);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: %s not accepted after %0d cycles", what, describe(id), limit));
          return;
        end
      end
    endtask

    // ========================================================================
    // Address plan
    // ========================================================================

    // Page n of stream s lies in set (8s + n) mod 128 of both caches. Stage-1
    // streams map it to IPA page + 2^20, which keeps the set.
    localparam logic [35:0] PAGE_BASE      = 36'h0_0040_0000;
    localparam logic [15:0] BYPASS_STREAMS = 16'hAAAA;

    static logic [47:0] s1_root;
    static logic [47:0] s2_root;
    static context_t    plan    [16];

    static function logic [35:0] page_of(int stream, int index);
      return PAGE_BASE + 36'(stream * 'h208 + index);
    endfunction

    // A page in a 2 MB region of its own, so its level 2 descriptor is fresh
    static function logic [35:0] region_page(int stream, int index);
      return PAGE_BASE + 36'h1_0000 + 36'(stream * 'h200 + index);
    endfunction

    static function logic [35:0] ipa_of(logic [35:0] page, int salt);
      return page + 36'h0_0010_0000 + 36'(salt * 'h80);
    endfunction

    // Output pages are never read, so they spread over all 36 bits
    static function logic [35:0] pa_of(logic [35:0] page, int salt);
      return ((36'(page[23:0]) * 36'h0_9E37_79B1) ^ 36'h0_9000_0000) + 36'(salt) * 36'h100_0000;
    endfunction

    static function logic [8:0] s1_attr_of(logic [35:0] page, int salt);
      return 9'(page[15:0] * 37 + salt * 101 + 5);
    endfunction

    static function logic [9:0] s2_attr_of(logic [35:0] page, int salt);
      return 10'(page[15:0] * 53 + salt * 29 + 11);
    endfunction

    static function context_t standard_context(int stream);
      context_t stream_context;
      stream_context.s1_base = s1_root;
      stream_context.s2_base = s2_root;
      stream_context.vmid    = 8'(stream / 4 + 1);
      stream_context.asid    = 16'(16'h0100 + stream);
      stream_context.bypass  = BYPASS_STREAMS[stream];
      return stream_context;
    endfunction

    static function void build_tables();
      ptw_model::clear_memory();
      ptw_model::reset_builder();
      s2_root = ptw_model::new_pa_page();
      s1_root = ptw_model::new_stage1_table(s2_root);
      for (int stream = 0; stream < 16; stream++)
        plan[stream] = standard_context(stream);
    endfunction

    // Maps a page of a stream through both stages, or stage 2 alone
    static function void map_page(int stream, logic [35:0] page, int salt);
      logic [35:0] ipa;
      if (plan[stream].bypass) begin
        ptw_model::map_stage2(plan[stream].s2_base, {page, 12'h000}, {pa_of(page, salt), 12'h000}, s2_attr_of(page, salt), 3);
      end else begin
        ipa = ipa_of(page, salt);
        ptw_model::map_stage1(plan[stream], {page, 12'h000}, {ipa, 12'h000}, s1_attr_of(page, salt), 3);
        ptw_model::map_stage2(plan[stream].s2_base, {ipa, 12'h000}, {pa_of(page, salt), 12'h000}, s2_attr_of(page, salt), 3);
      end
    endfunction

    static function logic [47:0] s1_leaf_address(int stream, logic [35:0] page);
      return ptw_model::stage1_slot(plan[stream], {page, 12'h000}, 3);
    endfunction

    static function logic [47:0] s2_leaf_address(int stream, logic [35:0] page, int salt);
      logic [47:0] ipa;
      ipa = plan[stream].bypass ? {page, 12'h000} : {ipa_of(page, salt), 12'h000};
      return ptw_model::stage2_slot(plan[stream].s2_base, ipa, 3);
    endfunction

    static function void flip_bits(logic [47:0] address, logic [63:0] bits);
      ptw_model::write_word(address, ptw_model::read_word(address) ^ bits);
    endfunction

    // ========================================================================
    // Register sequences
    // ========================================================================

    static function void commit_begin(int stream, context_t next);
      commit_next[stream] = next;
      commit_window[stream] = 1'b1;
      foreach (outstanding[stream][index]) begin
        int id;
        id = outstanding[stream][index];
        requests[id].expect_b = requests[id].expect_a;
        requests[id].expect_a = ptw_model::translate(next, requests[id].va);
        requests[id].bypass_b = requests[id].bypass_a;
        requests[id].bypass_a = next.bypass;
        requests[id].has_b = !ptw_model::same_result(requests[id].expect_a, requests[id].expect_b) ||
                             requests[id].bypass_a != requests[id].bypass_b;
        requests[id].on_time = 1'b0;
      end
    endfunction

    static task program_context(int stream, context_t next);
      logic [31:0] words [5];
      words[0] = next.s1_base[43:12];
      words[1] = {28'd0, next.s1_base[47:44]};
      words[2] = next.s2_base[43:12];
      words[3] = {28'd0, next.s2_base[47:44]};
      words[4] = {7'd0, next.bypass, next.asid, next.vmid};
      for (int index = 0; index < 5; index++) begin
        if (words[index] != shadow_mirror[index]) begin
          reg_write_word(REG_SHADOW_S1_BASE_LO + 8'(index), words[index]);
          shadow_mirror[index] = words[index];
        end
      end
      commit_begin(stream, next);
      reg_write_word(REG_CONTEXT_COMMIT, 32'(stream));
      contexts[stream] = next;
      commit_window[stream] = 1'b0;
    endtask

    static task program_plan(logic [15:0] skip);
      for (int stream = 0; stream < 16; stream++)
        if (!skip[stream])
          program_context(stream, plan[stream]);
    endtask

    // Reads the five CONTEXT words of a stream
    static task expect_context(int stream, context_t value, string what);
      logic [31:0] words [5];
      words[0] = value.s1_base[43:12];
      words[1] = {28'd0, value.s1_base[47:44]};
      words[2] = value.s2_base[43:12];
      words[3] = {28'd0, value.s2_base[47:44]};
      words[4] = {7'd0, value.bypass, value.asid, value.vmid};
      for (int k = 0; k < 5; k++)
        reg_expect(REG_CONTEXT + 8'(8 * stream + k), words[k], $sformatf("%s, stream %0d word %0d", what, stream, k));
    endtask

    static task wait_sweep(string what);
      logic [31:0] status;
      for (int poll = 0; poll < 60; poll++) begin
        reg_read_word(REG_STATUS, status);
        if (status == 32'h2)
          return;
        if (status != 32'h1) begin
          fail($sformatf("%s: STATUS reads %h", what, status));
          return;
        end
      end
      fail($sformatf("%s: sweep not done", what));
    endtask

    static task start_up();
      drive_rst_core_n = 1'b0;
      drive_rst_reg_n  = 1'b0;
      -> drive_event;
      repeat (12) @(reg_tick_event);
      #(1.1);
      drive_rst_reg_n = 1'b1;
      -> drive_event;
      repeat (4) @(core_tick_event);
      #(0.25 * core_period);
      drive_rst_core_n = 1'b1;
      -> drive_event;
      wait_sweep("start");
      reg_expect(REG_ID, ID_VALUE, "ID");
    endtask

    static task standard_setup();
      build_tables();
      program_plan(16'h0000);
    endtask

    // Warms pages 0 to count-1 of the given streams and waits for them
    static task warm_pages(logic [15:0] streams, int count);
      for (int index = 0; index < count; index++)
        for (int stream = 0; stream < 16; stream++)
          if (streams[stream]) begin
            map_page(stream, page_of(stream, index), 0);
            void'(send(stream, page_of(stream, index)));
          end
      wait_idle(6000, "warm-up");
      core_wait(40);
    endtask

    // ========================================================================
    // Fault log and stream commands
    // ========================================================================

    static task log_count(output int count, output bit overflow);
      logic [31:0] status;
      reg_read_word(REG_LOG_STATUS, status);
      count = int'(status[7:0]);
      overflow = status[8];
    endtask

    static task wait_log(int count, string what);
      int held;
      bit overflow;
      for (int poll = 0; poll < 80; poll++) begin
        log_count(held, overflow);
        if (held >= count)
          return;
        core_wait(20);
      end
      fail($sformatf("%s: log holds %0d records, expected %0d", what, held, count));
    endtask

    static task read_record(output logic [127:0] record);
      logic [31:0] word;
      for (int index = 0; index < 4; index++) begin
        reg_read_word(REG_LOG_DATA0 + 8'(index), word);
        record[32 * index +: 32] = word;
      end
    endtask

    static task pop_record();
      reg_write_word(REG_LOG_CONTROL, 32'h1);
    endtask

    // Compares a record with the faulting request that it names
    static function int check_record(logic [127:0] record);
      int       id;
      request_t request;
      id = find_outstanding(record[63:60], record[59:48]);
      if (id < 0) begin
        fail($sformatf("record %h names no outstanding request", record));
        return -1;
      end
      request = requests[id];
      records_checked++;
      if (request.expect_a.fault &&
          record == ptw_model::syndrome_word(request.expect_a, request.va, request.trans_id, request.stream,
                                  request.entry, request.tag, request.bypass_a))
        return id;
      if (request.has_b && request.expect_b.fault &&
          record == ptw_model::syndrome_word(request.expect_b, request.va, request.trans_id, request.stream,
                                  request.entry, request.tag, request.bypass_b))
        return id;
      if (!request.expect_a.fault)
        fail($sformatf("record %h for %s, whose walk does not fault", record, describe(id)));
      else
        fail($sformatf("record for %s: seen %h expected %h", describe(id), record,
                       ptw_model::syndrome_word(request.expect_a, request.va, request.trans_id, request.stream,
                                     request.entry, request.tag, request.bypass_a)));
      return id;
    endfunction

    static task take_record(output int id);
      logic [127:0] record;
      read_record(record);
      id = check_record(record);
      pop_record();
    endtask

    static task take_records(int count, string what);
      int id;
      wait_log(count, what);
      for (int index = 0; index < count; index++)
        take_record(id);
    endtask

    static task stream_command(int op, int stream, int entry, int tag);
      reg_write_word(REG_STREAM_COMMAND, {16'd0, 4'(tag), 4'(entry), 4'(stream), 2'b00, 2'(op)});
    endtask

    // Faulted entries walk again with the tables as they are now
    static task resume_stream(int stream);
      foreach (outstanding[stream][index]) begin
        int id;
        id = outstanding[stream][index];
        if (requests[id].expect_a.fault && !requests[id].abort_marked) begin
          requests[id].expect_a = ptw_model::translate(contexts[stream], requests[id].va);
          requests[id].bypass_a = contexts[stream].bypass;
          requests[id].has_b = 1'b0;
          note_result(requests[id].used_context, requests[id].expect_a, requests[id].va);
        end
      end
      stream_command(1, int'(stream), 0, 0);
    endtask

    static task terminate_request(int id);
      requests[id].abort_marked = 1'b1;
      stream_command(2, int'(requests[id].stream), int'(requests[id].entry), int'(requests[id].tag));
    endtask

    static task expect_faulted(logic [15:0] streams, string what);
      reg_expect(REG_FAULTED_STREAMS, {16'd0, streams}, what);
    endtask

    static task expect_irq(logic [1:0] status, string what);
      reg_expect(REG_IRQ_STATUS, {30'd0, status}, what);
      core_wait(4);
      if ({port_irq_hyp, port_irq_guest} != status)
        fail($sformatf("%s: irq_hyp irq_guest %b%b, expected %b", what, port_irq_hyp, port_irq_guest, status));
    endtask

    // ========================================================================
    // Table changes seen by requests in flight
    // ========================================================================

    static function void tables_change_begin();
      ptw_model::keep_tables_before();
      tables_window = 1'b1;
    endfunction

    static function void tables_changed();
      for (int stream = 0; stream < 16; stream++)
        foreach (outstanding[stream][index]) begin
          int id;
          id = outstanding[stream][index];
          requests[id].expect_b = ptw_model::translate_before(requests[id].used_context, requests[id].va);
          requests[id].expect_a = ptw_model::translate(requests[id].used_context, requests[id].va);
          requests[id].has_b = !ptw_model::same_result(requests[id].expect_a, requests[id].expect_b);
          requests[id].on_time = 1'b0;
          note_result(requests[id].used_context, requests[id].expect_a, requests[id].va);
        end
    endfunction

    static function void tables_settled();
      for (int stream = 0; stream < 16; stream++)
        foreach (outstanding[stream][index])
          requests[outstanding[stream][index]].has_b = 1'b0;
      tables_window = 1'b0;
    endfunction

    // ========================================================================
    // Start of a run
    // ========================================================================

    static function void init();
      reg_pending        = 1'b0;
      reg_acked          = 1'b0;
      reg_reset_ticks    = 0;
      reg_access_count   = 0;
      reg_issued         = 0;
      reg_served         = 0;
      next_id            = 0;
      next_trans_id      = '0;
      presented          = -1;
      round_robin        = 0;
      last_accepted      = -1;
      tables_window      = 1'b0;
      invalidate_active  = 1'b0;
      req_rate_pct       = 100;
      rsp_ready_pct      = 100;
      rsp_low_cycle      = -1;
      rsp_hold_low       = 1'b0;
      accepted_total     = 0;
      translations_total = 0;
      aborts_total       = 0;
      records_checked    = 0;
      latency_checks     = 0;
      latency_max        = 0;
      bypass_latency_max = 0;
      bypass_latency_any = 0;
      figure_window      = 1'b0;
      window_start       = 0;
      window_end         = 0;
      window_count       = 0;
      latency_armed      = 1'b0;
      last_idle          = 0;
      last_ready_low     = 0;
      reset_ticks        = 0;
      awake_ticks        = 0;
      first_ready_tick   = -1;
      log_accepts        = 1'b0;
      log_refusals       = 1'b0;
      trace              = $test$plusargs("trace");
      seen_req_ready     = 1'b0;
      seen_stream_ready  = '0;
      seen_rsp_valid     = 1'b0;
      seen_rsp_data      = '0;
      held_rsp           = 1'b0;
      held_rsp_data      = '0;
      for (int s = 0; s < 16; s++) begin
        accept_count[s]  = 0;
        contexts[s]      = '{default: '0};
        commit_window[s] = 1'b0;
        credit_used[s]   = 0;
        left_now[s]      = 0;
        left_before[s]   = 0;
        left_earlier[s]  = 0;
      end
      for (int word = 0; word < 5; word++)
        shadow_mirror[word] = '0;
    endfunction

    static function void finish_run(string test);
      $display("counts: accepted %0d translations %0d aborts %0d records %0d latency checks %0d",
               accepted_total, translations_total, aborts_total, records_checked, latency_checks);
      $display("counts: reads %0d errors injected %0d outstanding at most %0d register accesses %0d cycles %0d",
               axi_reads, axi_errors_sent, axi_outstanding_max, reg_access_count, cycle);
      if (error_count == 0 && in_flight() != 0) begin
        fail($sformatf("%0d requests still in flight at the end", in_flight()));
        dump_outstanding();
      end
      if (error_count == 0) begin
        $display("BENCH PASS");
        $finish;
      end else begin
        $display("BENCH FAIL: %s, %0d errors", test, error_count);
        $fatal(1, "bench failed");
      end
    endfunction

  endclass

endpackage
