// ============================================================================
// ptw_tests_pkg.sv: test sequences of the top-level testbench
// ============================================================================

// Delays follow the clock period given at run time
/* verilator lint_off ZERODLY */

`timescale 1ns/1ps

package ptw_tests_pkg;

  import ptw_model_pkg::*;
  import ptw_tb_pkg::*;

  class ptw_tests extends ptw_bench;

    // ========================================================================
    // Run: workload
    // ========================================================================

    static task test_workload();
      int          first;
      int          throughput;
      int          figure;
      logic [31:0] data;
      start_up();
      standard_setup();
      warm_pages(16'hFFFF, 4);
      latency_armed = 1'b1;

      // Sustained hits on all streams, half of them bypassed
      for (int index = 0; index < 1400; index++)
        void'(send(index % 16, page_of(index % 16, (index / 16) % 4)));
      first = next_id - 1400;
      wait_accepted(first, 200, "workload");
      window_start  = requests[first].accept_cycle + 100;
      window_end    = window_start + 1000;
      figure_window = 1'b1;

      // Light register traffic inside the window
      for (int index = 0; index < 4; index++) begin
        reg_read_word(REG_STATUS, data);
        if (data != 32'h2)
          fail($sformatf("STATUS reads %h during traffic", data));
        reg_expect(REG_CONTEXT + 8'(8 * index + 4), {7'd0, plan[index].bypass, plan[index].asid, plan[index].vmid},
                   "context IDS");
      end
      reg_write_word(REG_IRQ_ENABLE, 32'h3);
      while (cycle < window_end + 10)
        core_wait(10);
      wait_idle(3000, "workload");
      figure_window = 1'b0;

      throughput = window_count * 100 / (window_end - window_start);
      figure = bypass_latency_max > 0 ? bypass_latency_max : bypass_latency_any;
      $display("FIGURE hit_throughput_pct %0d", throughput);
      $display("FIGURE bypass_latency_cycles %0d", figure);
      if (throughput < 100)
        fail($sformatf("%0d translations in %0d cycles with both caches hitting", window_count,
                       window_end - window_start));
      if (latency_checks < 1300)
        fail($sformatf("only %0d requests had their latency checked", latency_checks));
    endtask

    // ========================================================================
    // Run: one bypass stream at full rate
    // ========================================================================

    static task test_one_stream();
      int first;
      int checks;
      int earlier;
      start_up();
      standard_setup();
      warm_pages(16'h0002, 2);
      latency_armed = 1'b1;

      // 200 back-to-back hits, each on the east port after 6 cycles
      log_accepts = 1'b1;
      accept_log[1].delete();
      checks = latency_checks;
      for (int index = 0; index < 200; index++)
        void'(send(1, page_of(1, index % 2)));
      first = next_id - 200;
      wait_idle(1000, "one stream");
      if (latency_checks - checks != 200)
        fail($sformatf("%0d of 200 requests had their latency checked", latency_checks - checks));
      if (accept_log[1].size() != 200 || accept_log[1][199] - accept_log[1][0] != 199)
        fail($sformatf("200 requests accepted over %0d cycles", accept_log[1][accept_log[1].size() - 1] - accept_log[1][0] + 1));
      if (requests[first + 199].leave_cycle - requests[first].leave_cycle != 199)
        fail($sformatf("200 translations left over %0d cycles",
                       requests[first + 199].leave_cycle - requests[first].leave_cycle + 1));
      $display("one stream: 200 translations in %0d cycles, latency %0d",
               requests[first + 199].leave_cycle - requests[first].leave_cycle + 1,
               requests[first].present_cycle - requests[first].accept_cycle);

      // One cycle of east back-pressure in the middle of a burst
      earlier = translations_total;
      for (int index = 0; index < 200; index++)
        void'(send(1, page_of(1, index % 2)));
      rsp_low_cycle = cycle + 80;
      wait_idle(1000, "one stream with back-pressure");
      if (translations_total - earlier != 200)
        fail($sformatf("%0d of 200 translations left", translations_total - earlier));
      rsp_low_cycle = -1;

      // Longer east back-pressure, which fills the egress skid and parks the
      // rest. Requests behind parked results have no latency bound.
      latency_armed = 1'b0;
      for (int hold = 2; hold <= 12; hold += 5) begin
        earlier = translations_total;
        for (int index = 0; index < 100; index++)
          void'(send(1, page_of(1, index % 2)));
        core_wait(40);
        rsp_hold_low = 1'b1;
        core_wait(hold);
        rsp_hold_low = 1'b0;
        wait_idle(1000, "one stream with longer back-pressure");
        if (translations_total - earlier != 100)
          fail($sformatf("%0d of 100 translations left after %0d cycles of back-pressure",
                         translations_total - earlier, hold));
      end
      log_accepts = 1'b0;
    endtask

    // ========================================================================
    // Run: drain after east back-pressure
    // ========================================================================

    // Keeps requests of stream 1 queued, so one is offered in every cycle
    static function void keep_offering(int depth);
      while (pending[1].size() < depth)
        void'(send(1, page_of(1, next_id % 2)));
    endfunction

    static function int left_between(int first, int from_cycle, int to_cycle);
      int count;
      count = 0;
      for (int id = first; id < next_id; id++)
        if (requests[id].leave_cycle >= from_cycle && requests[id].leave_cycle < to_cycle)
          count++;
      return count;
    endfunction

    static task test_drain_rate();
      int first;
      int checks;
      int earlier;
      int rate;
      start_up();
      standard_setup();
      warm_pages(16'h0002, 2);
      latency_armed = 1'b1;

      // Sustained hits of bypass stream 1, each exactly six cycles
      first = next_id;
      checks = latency_checks;
      earlier = translations_total;
      keep_offering(8);
      while (translations_total - earlier < 200) begin
        core_wait(1);
        keep_offering(8);
      end
      if (latency_checks - checks != translations_total - earlier)
        fail($sformatf("%0d of %0d sustained hits had their latency checked before the back-pressure",
                       latency_checks - checks, translations_total - earlier));

      // Two cycles of back-pressure, then 1,000 cycles counted at the east
      // port. Requests behind parked results have no latency bound.
      latency_armed = 1'b0;
      rsp_hold_low = 1'b1;
      core_wait(2);
      rsp_hold_low = 1'b0;
      window_start  = cycle + 2;
      window_end    = window_start + 1000;
      window_count  = 0;
      figure_window = 1'b1;
      while (cycle < window_end) begin
        core_wait(1);
        keep_offering(8);
      end
      figure_window = 1'b0;
      wait_idle(6000, "drain after back-pressure");

      rate = window_count * 100 / (window_end - window_start);
      $display("drain rate: %0d translations in the 1,000 cycles after 2 cycles of back-pressure, %0d in the first 100",
               window_count, left_between(first, window_start, window_start + 100));
      $display("FIGURE drain_rate_pct %0d", rate);
      if (rate < 95)
        fail($sformatf("%0d translations of one stream in the 1,000 cycles after 2 cycles of back-pressure, fewer than 95 per 100",
                       window_count));

      // Once the stream has drained, hits take six cycles again
      core_wait(20);
      latency_armed = 1'b1;
      checks = latency_checks;
      for (int index = 0; index < 100; index++)
        void'(send(1, page_of(1, index % 2)));
      wait_idle(1000, "hits after the drain");
      if (latency_checks - checks != 100)
        fail($sformatf("%0d of 100 hits after the drain had their latency checked", latency_checks - checks));
    endtask

    // ========================================================================
    // Run: parked results against a stream of hits
    // ========================================================================

    static task test_starve();
      int          held;
      int          waited;
      int          start;
      logic [35:0] fresh;
      start_up();
      standard_setup();
      warm_pages(16'hFFFF, 2);
      latency_armed = 1'b1;
      round_waits.delete();
      for (int round = 0; round < 3; round++) begin
        fresh = page_of(15, 'h106 + 'h80 * round);
        map_page(15, fresh, 0);
        ptw_model::set_delay(s2_leaf_address(15, fresh, 0), 120);
        for (int index = 0; index < 600; index++)
          void'(send(index % 15, page_of(index % 15, (index / 15) % 2)));
        core_wait(60);

        // A misses, B and C hit and park behind it
        held = send(15, fresh);
        void'(send(15, page_of(15, 0)));
        void'(send(15, page_of(15, 1)));
        wait_done(held + 2, 3000, "stream 15");
        for (int id = held + 1; id <= held + 2; id++) begin
          start  = wait_start(id, requests[id].accept_cycle + 5);
          waited = requests[id].leave_cycle - start;
          round_waits.push_back(waited);
          if (!ready_through(id, start))
            fail($sformatf("rsp_ready was low in the wait of %s", describe(id)));
          else if (waited > WAIT_BOUND)
            fail($sformatf("%s transferred %0d cycles after its wait began at %0d, more than %0d", describe(id),
                           waited, start, WAIT_BOUND));
        end
        if (pending[0].size() == 0)
          fail("stream 15 was tested after the hit traffic had stopped");
        wait_idle(3000, "starve");
      end
      $display("starve: longest wait of a parked stream 15 result behind its slow head %0d cycles", largest(round_waits));
      starve_against_direct();
      starve_against_own_head();
      starve_against_abort();
    endtask

    // ========================================================================
    // Wait of a parked translation
    // ========================================================================

    // Interface section 4.2 bounds the wait from the later of the edge that
    // writes the result and the transfer of the previous translation of its
    // stream, to the edge of its own transfer.
    localparam int WAIT_BOUND = 10;

    static int round_waits [$];

    // Translations of one stream leave in the order of acceptance
    static function int previous_of(int id);
      for (int other = id - 1; other >= 0; other--)
        if (requests[other].stream == requests[id].stream && requests[other].accept_cycle >= 0)
          return other;
      return -1;
    endfunction

    static function int wait_start(int id, int result_edge);
      int previous;
      previous = previous_of(id);
      if (previous >= 0 && requests[previous].leave_cycle > result_edge)
        return requests[previous].leave_cycle;
      return result_edge;
    endfunction

    // rsp_ready high at every edge after start up to the transfer
    static function bit ready_through(int id, int start);
      return requests[id].low_at_leave < start;
    endfunction

    // Port evidence of parking: the egress is a FIFO fed in acceptance order,
    // so a result overtaken by a later request of another stream was parked
    static function bit overtaken(int id, int first_id);
      for (int other = first_id; other < next_id; other++)
        if (requests[other].stream != requests[id].stream && requests[other].accept_cycle > requests[id].accept_cycle &&
            requests[other].leave_cycle >= 0 && requests[other].leave_cycle < requests[id].leave_cycle)
          return 1'b1;
      return 1'b0;
    endfunction

    // A parked result of a third stream on hand between from_cycle and to_cycle
    static function bit third_waiting(int first_id, int from_cycle, int to_cycle, int stream_a, int stream_b);
      for (int other = first_id; other < next_id; other++)
        if (requests[other].stream != 4'(stream_a) && requests[other].stream != 4'(stream_b) &&
            requests[other].accept_cycle >= 0 && requests[other].accept_cycle < to_cycle &&
            requests[other].leave_cycle > from_cycle && overtaken(other, first_id))
          return 1'b1;
      return 1'b0;
    endfunction

    static function int largest(int values [$]);
      int result;
      result = 0;
      foreach (values[index])
        if (values[index] > result)
          result = values[index];
      return result;
    endfunction

    // Fresh bypass pages of stream 13 in sets 4 to 7 of each group of eight,
    // where no warm page and no stage-1 table address lies
    static int spare_page;

    static function logic [35:0] next_spare_page();
      logic [35:0] page;
      page = page_of(13, 'h100 + 8 * (spare_page / 4) + 4 + spare_page % 4);
      spare_page++;
      map_page(13, page, 0);
      return page;
    endfunction

    // ========================================================================
    // Parked heads against direct sends
    // ========================================================================

    // Stream 15 (B) parks ready results behind a full egress. From the first
    // cycle in which the egress has room again, a hit of one of streams 0 to
    // 12 and 14 reaches P5 in every cycle, so a direct send is offered in
    // every cycle of B's wait. B is then the only stream waiting.
    //
    // In the first 14 trials B parks one result three cycles before the
    // egress has room, and the order of the hits is rotated by one stream
    // per trial, so every stream has a hit in P1 in the cycle that B's result
    // is read. The first of the three hits in the egress is then of B, so
    // B's wait starts at its departure. In the next 2, B's lookup ends one
    // cycle before and in the cycle that the egress has room again. In the
    // next 8, B parks two to five results from the start of the
    // back-pressure, and the head of stream 13 (A) walks slowly. In the last
    // 4 of those, A's misses fill the rest of the back-pressure and are
    // dispatched around the release, on the request-word port that B's
    // replay reads. The last 28 repeat each lookup end of trials 14 and 15
    // with the rotations of the first 14.
    //
    // Trial results are kept in queues because Verilator 5.046 loses updates
    // of a plain variable made inside this loop of waits.
    static int direct_waits [$];
    static int direct_skipped [$];
    static int direct_refusals [$];

    // A later request of another stream that left between from_cycle and the
    // presentation of the result, so a direct send took the egress first
    static function bit passed_in_wait(int id, int first_id, int from_cycle);
      for (int other = first_id; other < next_id; other++)
        if (requests[other].stream != requests[id].stream && requests[other].accept_cycle > requests[id].accept_cycle &&
            requests[other].leave_cycle >= from_cycle && requests[other].leave_cycle < requests[id].present_cycle)
          return 1'b1;
      return 1'b0;
    endfunction

    static task direct_trial(int trial, int parked, int first_park, int rotation, int hold, bit slow_head, bit misses,
                             bit own_front);
      int          background [14] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 14};
      int          slow;
      int          first_b;
      int          last_b;
      int          last_hit;
      int          first_id;
      int          start;
      int          low_from;
      int          refused;
      int          stream;
      int          waited;
      int          since;
      bit          busy;
      bit          passed;
      logic [35:0] page;
      start = cycle + 4;
      first_id = next_id;

      // A's head walks for about 250 cycles
      slow = -1;
      if (slow_head) begin
        page = next_spare_page();
        ptw_model::set_delay(s2_leaf_address(13, page, 0), 250);
        slow = send(13, page, start - cycle);
      end

      // Three hits fill the egress, so B's results park ready
      void'(send(own_front ? 15 : 0, page_of(own_front ? 15 : 0, 0), start + 29 - cycle));
      void'(send(2, page_of(2, 0), start + 30 - cycle));
      void'(send(4, page_of(4, 0), start + 31 - cycle));
      first_b = next_id;
      for (int k = 0; k < parked; k++)
        void'(send(15, page_of(15, k % 2), start + first_park + k - cycle));
      last_b = next_id - 1;

      // A's misses in the rest of the back-pressure
      if (misses)
        for (int offset = first_park + parked; offset < 27 + hold; offset++)
          void'(send(13, next_spare_page(), start + offset - cycle));

      // The first hit reaches P5 as the first departure makes room
      for (int k = 0; k < 28; k++) begin
        stream = background[(k + rotation) % 14];
        void'(send(stream, page_of(stream, (k / 14) % 2), start + 27 + hold + k - cycle));
      end
      last_hit = next_id - 1;

      while (cycle < start + 30)
        core_wait(1);
      refusal_log.delete();
      log_refusals = 1'b1;
      low_from = cycle;
      rsp_hold_low = 1'b1;
      core_wait(hold);
      rsp_hold_low = 1'b0;
      wait_done(last_b, 2000, "parked heads against direct sends");
      wait_done(last_hit, 2000, "direct sends beside parked heads");
      if (slow >= 0 && requests[slow].leave_cycle >= 0 && requests[slow].leave_cycle < requests[last_b].present_cycle)
        fail("slow head of stream 13 finished before the parked results of stream 15 left");

      // A B result counts when rsp_ready was high through its wait, a direct
      // send left during it and hits were offered until it left or the bound
      // had passed. With one B result, req_ready is low for at most one cycle
      // from the start of the back-pressure until it leaves, for its one
      // reservation.
      for (int id = first_b; id <= last_b; id++) begin
        since  = wait_start(id, requests[id].accept_cycle + 5);
        waited = requests[id].leave_cycle - since;
        busy   = requests[last_hit].accept_cycle >= (waited > WAIT_BOUND ? since + WAIT_BOUND : requests[id].leave_cycle);
        passed = passed_in_wait(id, first_id, since);
        if (!ready_through(id, since) || !busy || !passed ||
            third_waiting(first_id, since, requests[id].leave_cycle, 13, 15))
          direct_skipped.push_back(waited);
        else begin
          direct_waits.push_back(waited);
          if (waited > WAIT_BOUND)
            fail($sformatf("parked head %s transferred %0d cycles after its wait began at %0d beside a direct send in every cycle, more than %0d",
                           describe(id), waited, since, WAIT_BOUND));
        end
        if (trace)
          $display("%0d direct trial %0d: %s waited %0d from %0d ready %0d passed %0d busy %0d third %0d", cycle, trial,
                   describe(id), waited, since, ready_through(id, since), passed, busy,
                   third_waiting(first_id, since, requests[id].leave_cycle, 13, 15));
      end
      if (parked == 1 && !third_waiting(first_id, low_from, requests[first_b].leave_cycle, 13, 15)) begin
        refused = 0;
        foreach (refusal_log[index])
          if (refusal_log[index] >= low_from && refusal_log[index] < requests[first_b].leave_cycle) begin
            refused++;
            if (trace)
              $display("%0d direct trial %0d: req_ready low at %0d, back-pressure from %0d, %s leaves %0d", cycle, trial,
                       refusal_log[index], low_from, describe(first_b), requests[first_b].leave_cycle);
          end
        direct_refusals.push_back(refused);
      end
      log_refusals = 1'b0;
      wait_idle(3000, "parked heads against direct sends");
    endtask

    static task starve_against_direct();
      axi_latency_min = 2;
      axi_latency_max = 4;
      spare_page = 0;
      direct_waits.delete();
      direct_skipped.delete();
      direct_refusals.delete();
      for (int trial = 0; trial < 14; trial++)
        direct_trial(trial, 1, 35, trial, 12, 1'b0, 1'b0, 1'b1);
      direct_trial(14, 1, 37, 0, 12, 1'b0, 1'b0, 1'b0);
      direct_trial(15, 1, 38, 0, 12, 1'b0, 1'b0, 1'b0);
      for (int trial = 16; trial < 24; trial++)
        direct_trial(trial, 2 + trial % 4, 32, 0, trial < 20 ? 12 : 16, 1'b1, trial >= 20, 1'b0);
      for (int trial = 24; trial < 52; trial++)
        direct_trial(trial, 1, 37 + (trial - 24) / 14, (trial - 24) % 14, 12, 1'b0, 1'b0, 1'b0);
      if (direct_waits.size() < 12)
        fail($sformatf("only %0d parked heads of stream 15 waited alone beside direct sends, at least 12 needed",
                       direct_waits.size()));
      $display("starve: parked head beside direct sends waited at most %0d cycles in %0d cases, %0d cases not counted",
               largest(direct_waits), direct_waits.size(), direct_skipped.size());
      $display("starve: req_ready low in at most %0d cycles for one parked result, in %0d trials",
               largest(direct_refusals), direct_refusals.size());
      if (largest(direct_refusals) > 1)
        fail($sformatf("req_ready low in %0d cycles for one parked result of stream 15 with nothing else waiting, more than 1",
                       largest(direct_refusals)));
      axi_latency_min = 4;
      axi_latency_max = 12;
    endtask

    // ========================================================================
    // Parked results behind their own slow head
    // ========================================================================

    // Stream 15's head misses on a stage-2 leaf answered 60 cycles late, and
    // three hits of stream 15 park ready behind it. Once the head has left,
    // they wait for the replay with rsp_ready high and no other stream
    // waiting. Around that departure, hits of streams 0 to 7 take the direct
    // path in every cycle, or slow misses of streams 9, 11 and 13 are
    // dispatched to the 7 free walk slots on the request-word port of stream
    // 15's bank, or both. The traffic starts at another offset from the leaf
    // read in each trial.
    static int own_waits [$];
    static int own_skipped [$];

    static task own_head_trial(int trial, int offset, bit hits, bit misses);
      int          head;
      int          first_b;
      int          last_b;
      int          first_id;
      int          first_other;
      int          last_other;
      int          read_at;
      int          since;
      int          waited;
      int          stream;
      bit          loaded;
      string       traffic;
      logic [35:0] page;
      logic [47:0] leaf;
      traffic = hits ? (misses ? "direct sends and walk dispatch" : "direct sends") : "walk dispatch";
      first_id = next_id;
      page = page_of(15, 'h300 + trial);
      map_page(15, page, 0);
      leaf = s2_leaf_address(15, page, 0);
      ptw_model::set_delay(leaf, 60);
      head = send(15, page);
      first_b = next_id;
      for (int k = 0; k < 3; k++)
        void'(send(15, page_of(15, k % 2)));
      last_b = next_id - 1;
      while (!axi_read_cycle.exists(leaf) || axi_read_cycle[leaf] < requests[head].accept_cycle)
        core_wait(1);
      read_at = axi_read_cycle[leaf];

      // Misses first, so they are accepted in consecutive cycles
      first_other = next_id;
      if (misses)
        for (int k = 0; k < 7; k++) begin
          stream = 9 + 2 * (k % 3);
          page = page_of(stream, 'h340 + 8 * trial + k);
          map_page(stream, page, 0);
          ptw_model::set_delay(s2_leaf_address(stream, page, 0), 300);
          void'(send(stream, page, read_at + 58 + offset - cycle));
        end
      if (hits)
        for (int k = 0; k < 40; k++)
          void'(send(k % 8, page_of(k % 8, (k / 8) % 2), read_at + 56 + offset + (misses ? 8 : 0) - cycle));
      last_other = next_id - 1;
      wait_done(last_b, 2000, "parked results behind their own slow head");

      // A wait counts when the other traffic was accepted around it
      for (int id = first_b; id <= last_b; id++) begin
        since  = wait_start(id, requests[id].accept_cycle + 5);
        waited = requests[id].leave_cycle - since;
        wait_accepted(last_other, 2000, "traffic beside parked results");
        loaded = requests[first_other].accept_cycle <= requests[id].leave_cycle &&
                 requests[last_other].accept_cycle + 12 >= since;
        if (!ready_through(id, since) || !loaded || third_waiting(first_id, since, requests[id].leave_cycle, 15, 15))
          own_skipped.push_back(waited);
        else begin
          own_waits.push_back(waited);
          if (waited > WAIT_BOUND)
            fail($sformatf("%s transferred %0d cycles after its wait began at %0d behind its own head beside %s, more than %0d",
                           describe(id), waited, since, traffic, WAIT_BOUND));
        end
        if (trace)
          $display("%0d own head trial %0d: head left %0d after its leaf read, %s waited %0d from %0d, traffic %0d to %0d, counted %0d",
                   cycle, trial, requests[head].leave_cycle - read_at, describe(id), waited, since,
                   requests[first_other].accept_cycle, requests[last_other].accept_cycle,
                   ready_through(id, since) && loaded && !third_waiting(first_id, since, requests[id].leave_cycle, 15, 15));
      end
      wait_idle(3000, "parked results behind their own slow head");
    endtask

    static task starve_against_own_head();
      axi_latency_min = 2;
      axi_latency_max = 2;
      own_waits.delete();
      own_skipped.delete();
      for (int trial = 0; trial < 24; trial++)
        own_head_trial(trial, 2 * (trial % 8), trial / 8 != 0, trial / 8 != 1);
      if (own_waits.size() < 36)
        fail($sformatf("only %0d results of stream 15 waited behind their own head beside other traffic, at least 36 needed",
                       own_waits.size()));
      $display("starve: parked result behind its own head waited at most %0d cycles in %0d cases, %0d cases not counted",
               largest(own_waits), own_waits.size(), own_skipped.size());
      axi_latency_min = 4;
      axi_latency_max = 12;
    endtask

    // ========================================================================
    // Parked head beside a terminated head
    // ========================================================================

    // rsp_ready is low for 7 cycles. A1 (stream 13) has faulted, B1 (stream
    // 15) waits in the egress skid behind two hits, and B2 parks ready behind
    // B1. Hits of streams 0 to 11 arrive at the release. The terminate of A1,
    // built from its syndrome record, lands at a different point of each
    // trial, so A's head turns into an abort while B2 waits. Once A's abort
    // has left, B is the only stream waiting.
    static int terminate_id;
    static int terminate_entry;
    static int terminate_tag;
    static int terminate_acked;

    static task terminate_from_record();
      requests[terminate_id].abort_marked = 1'b1;
      stream_command(2, 13, terminate_entry, terminate_tag);
      terminate_acked = cycle;
    endtask

    static int abort_waits [$];
    static int abort_totals [$];
    static int abort_skipped [$];

    static task starve_against_abort();
      logic [127:0] record;
      int           first_a;
      int           first_b;
      int           first_id;
      int           low;
      int           id;
      int           since;
      int           turn;
      logic [35:0]  faulting;
      faulting = page_of(13, 'h40);
      abort_waits.delete();
      abort_totals.delete();
      abort_skipped.delete();
      for (int trial = 0; trial < 12; trial++) begin
        first_id = next_id;
        first_a = send(13, faulting);
        wait_log(1, "fault of A1");
        read_record(record);
        id = check_record(record);
        pop_record();
        if (id != first_a)
          fail($sformatf("record %h does not name A1, %s", record, describe(first_a)));
        terminate_id    = first_a;
        terminate_entry = int'(record[115:112]);
        terminate_tag   = int'(record[119:116]);
        terminate_acked = -1;
        core_wait(20);

        // rsp_ready is low from cycle low - 1 and high again from low + 6
        low = cycle + 60;
        void'(send(0, page_of(0, 0), low - 6 - cycle));
        void'(send(2, page_of(2, 0), low - 5 - cycle));
        first_b = send(15, page_of(15, 0), low - 4 - cycle);
        void'(send(15, page_of(15, 1), low - 3 - cycle));
        for (int k = 0; k < 40; k++)
          void'(send(k % 12, page_of(k % 12, (k / 12) % 2), low + trial % 4 + k - cycle));
        fork
          begin
            core_wait(low - 19 + trial - cycle);
            terminate_from_record();
          end
        join_none

        while (cycle < low - 2)
          core_wait(1);
        rsp_hold_low = 1'b1;
        core_wait(7);
        rsp_hold_low = 1'b0;
        wait_done(first_b + 1, 2000, "parked head beside a terminated head");
        wait_done(first_a, 2000, "terminated head");

        // B2 waits from the later of its result and B1's departure. When A's
        // abort leaves inside that wait, B2 is alone from then on.
        since = wait_start(first_b + 1, requests[first_b + 1].accept_cycle + 5);
        turn  = requests[first_a].leave_cycle;
        if (!overtaken(first_b + 1, first_id) || turn <= since || turn > requests[first_b + 1].leave_cycle ||
            !ready_through(first_b + 1, since) ||
            third_waiting(first_id, since, requests[first_b + 1].leave_cycle, 13, 15))
          abort_skipped.push_back(requests[first_b + 1].leave_cycle - since);
        else begin
          abort_waits.push_back(requests[first_b + 1].leave_cycle - turn);
          abort_totals.push_back(requests[first_b + 1].leave_cycle - since);
          if (requests[first_b + 1].leave_cycle - turn > WAIT_BOUND)
            fail($sformatf("%s transferred %0d cycles after the abort of stream 13 left at %0d, more than %0d",
                           describe(first_b + 1), requests[first_b + 1].leave_cycle - turn, turn, WAIT_BOUND));
        end
        if (trace)
          $display("%0d abort trial %0d: B2 waits from %0d, abort leaves %0d, B2 leaves %0d, parked %0d, third %0d",
                   cycle, trial, since - low, turn - low, requests[first_b + 1].leave_cycle - low,
                   overtaken(first_b + 1, first_id), third_waiting(first_id, since, requests[first_b + 1].leave_cycle, 13, 15));
        wait_idle(3000, "parked head beside a terminated head");
        while (terminate_acked < 0)
          core_wait(1);
      end
      reg_write_word(REG_IRQ_STATUS, 32'h3);
      if (abort_waits.size() < 6)
        fail($sformatf("only %0d trials had the abort of stream 13 leave while B2 waited, at least 6 needed",
                       abort_waits.size()));
      $display("starve: B2 beside a terminated head waited at most %0d cycles in all and %0d after the abort, %0d of 12 trials counted",
               largest(abort_totals), largest(abort_waits), abort_waits.size());
    endtask

    // ========================================================================
    // Run: background misses beside a bypass stream
    // ========================================================================

    static task test_background();
      int          checks;
      int          misses;
      int          stream;
      logic [35:0] page;
      int          miss_streams [6] = '{0, 2, 3, 4, 5, 6};
      start_up();
      standard_setup();
      warm_pages(16'h0002, 4);
      latency_armed = 1'b1;
      axi_latency_min = 8;
      axi_latency_max = 30;
      checks = latency_checks;
      for (int index = 0; index < 1100; index++)
        void'(send(1, page_of(1, index % 4)));

      // A miss every 50 cycles, in sets that stream 1 does not use
      misses = 0;
      for (int slot = 0; slot < 4; slot++)
        for (int index = 0; index < 6; index++) begin
          stream = miss_streams[index];
          page = page_of(stream, 'h100 + 'h80 * (slot / 2) + 6 + slot % 2);
          map_page(stream, page, 0);
          if (misses < 21)
            void'(send(stream, page, 50 * misses));
          misses++;
        end
      wait_idle(5000, "background");
      if (latency_checks - checks != 1100)
        fail($sformatf("%0d of 1100 stream 1 requests had their latency checked", latency_checks - checks));
      $display("background: %0d bypass latencies checked beside 21 misses", latency_checks - checks);
    endtask

    // ========================================================================
    // Run: random mixed traffic
    // ========================================================================

    static task test_mixed();
      logic [35:0] pool [16][12];
      logic [35:0] base;
      logic [47:0] output_base;
      int          id;
      int          earlier;
      int          stream;
      logic [35:0] page;
      start_up();
      standard_setup();

      // 4 KB pages, stage-1 level 2 blocks and stage-2 level 1 and 2 blocks
      for (int s = 0; s < 16; s++) begin
        for (int n = 0; n < 8; n++) begin
          pool[s][n] = page_of(s, n);
          map_page(s, pool[s][n], 0);
        end
        if (!plan[s].bypass) begin
          base = 36'h0_0080_0000 + 36'(s * 'h200);
          ptw_model::map_stage1(plan[s], {base, 12'h000}, 48'h0009_0000_0000 + 48'(s) * 48'h20_0000 + 48'h5000,
                     s1_attr_of(base, 3), 2);
          ptw_model::map_stage2(plan[s].s2_base, 48'h0009_0000_0000 + 48'(s) * 48'h20_0000,
                     48'h000A_0000_0000 + 48'(s) * 48'h20_0000 + 48'h1B000, s2_attr_of(base, 3), 2);
        end else begin
          base = 36'h4_0000_0000 + 36'(s) * 36'h4_0000;
          output_base = 48'h0080_0000_0000 + 48'(s) * 48'h4000_0000 + 48'h123_4000;
          ptw_model::map_stage2(plan[s].s2_base, {base, 12'h000}, output_base, s2_attr_of(base, 4), 1);
        end
        for (int n = 8; n < 12; n++)
          pool[s][n] = base + 36'(int'((n - 8) * 71 + s * 8 + 3));
      end

      // A cold two-stage miss costs 24 reads, a cold bypass miss 4
      earlier = axi_reads;
      id = send(0, pool[0][0]);
      wait_done(id, 2000, "cold two-stage miss");
      if (axi_reads - earlier != requests[id].expect_a.reads)
        fail($sformatf("cold two-stage miss made %0d reads, expected %0d", axi_reads - earlier,
                       requests[id].expect_a.reads));
      earlier = axi_reads;
      id = send(1, pool[1][0]);
      wait_done(id, 2000, "cold bypass miss");
      if (axi_reads - earlier != requests[id].expect_a.reads)
        fail($sformatf("cold bypass miss made %0d reads, expected %0d", axi_reads - earlier,
                       requests[id].expect_a.reads));
      $display("mixed: cold misses made %0d and %0d reads", requests[id - 1].expect_a.reads,
               requests[id].expect_a.reads);

      // Random traffic in three parts, each with an invalidate of unchanged
      // tables at a different point, so walks are cut in different states
      req_rate_pct    = 70;
      rsp_ready_pct   = 75;
      axi_arready_pct = 70;
      axi_latency_min = 1;
      axi_latency_max = 60;
      latency_armed   = 1'b1;
      for (int part = 0; part < 3; part++) begin
        for (int index = 0; index < 300; index++) begin
          stream = random_range(0, 15);
          page = pool[stream][random_range(0, 11)];
          void'(send(stream, page));
          if (percent(6))
            void'(send(stream, page));
        end
        core_wait(40 + 110 * part);
        invalidate_active = 1'b1;
        caches_cleared();
        reg_write_word(REG_COMMAND, 32'h1);
        wait_sweep("mixed invalidate");
        invalidate_active = 1'b0;
        wait_idle(30000, "mixed");
      end
      $display("mixed: longest latency %0d cycles, %0d reads, %0d outstanding at most", latency_max, axi_reads,
               axi_outstanding_max);
    endtask

    // ========================================================================
    // Terminates with a stale or future tag
    // ========================================================================

    // Stream 13 is padded with hits so that its fault is the stream's request
    // fault_index, and followers then wrap the allocation past the faulted
    // entry, whose live tag is then one below the newest. Terminates that name
    // the entry with any other tag must be ignored.
    static task stale_tag_round(int fault_index, int followers, int round, bit terminate);
      logic [35:0] bad_page;
      int          id;
      int          recorded;
      int          last;
      int          tag;
      int          count;
      bit          overflow;
      wait_idle(4000, "before the stale tags");
      if (accept_count[13] > fault_index)
        fail($sformatf("stream 13 is past request %0d already", fault_index));
      while (accept_count[13] + pending[13].size() < fault_index)
        void'(send(13, page_of(13, 0)));
      bad_page = page_of(13, 'h50 + round);
      id = send(13, bad_page);
      for (int index = 0; index < followers; index++)
        last = send(13, page_of(13, 1));
      wait_log(1, "fault ahead of the stale tags");
      take_record(recorded);
      if (recorded != id)
        fail($sformatf("record names %s, expected %s", describe(recorded), describe(id)));
      wait_accepted(last, 500, "followers of the stale-tag fault");
      if (requests[last].entry >= requests[id].entry || requests[last].tag != 4'(requests[id].tag + 1))
        fail($sformatf("allocation did not wrap past %s", describe(id)));

      // Every other tag, newer rounds first
      tag = int'(requests[id].tag);
      for (int offset = 1; offset < 16; offset++)
        stream_command(2, 13, int'(requests[id].entry), (tag + offset) % 16);
      core_wait(100);
      if (requests[id].done || requests[last].done)
        fail($sformatf("%s left after terminates with a wrong tag", describe(id)));
      expect_faulted(16'h2000, "fault kept after terminates with a wrong tag");

      if (terminate)
        terminate_request(id);
      else begin
        map_page(13, bad_page, 0);
        resume_stream(13);
      end
      wait_done(last, 3000, "stale-tag fault resolved");
      expect_faulted(16'h0000, "stale-tag fault resolved");
      log_count(count, overflow);
      if (count != 0)
        fail($sformatf("%0d records after the stale-tag fault was resolved", count));
    endtask

    // ========================================================================
    // Run: faults, resume and terminate
    // ========================================================================

    static task test_faults();
      logic [35:0] bad [16];
      int          faulting [16];
      logic [63:0] saved;
      logic [47:0] saved_address;
      logic [47:0] slow_address;
      int          id;
      int          older;
      int          held;
      int          younger;
      int          entries [6];
      int          count;
      bit          overflow;
      start_up();
      standard_setup();
      warm_pages(16'hDFFF, 2);
      map_page(13, page_of(13, 0), 0);
      map_page(13, page_of(13, 1), 0);

      // One fault of each kind, each on a stream of its own
      for (int s = 0; s < 16; s++)
        bad[s] = page_of(s, 'h40);
      bad[6]  = 36'h0_0100_0000 + 36'(6 * 'h4_0000 + 6 * 8 + 6);
      bad[10] = region_page(10, 10 * 8 + 6);
      bad[12] = region_page(12, 12 * 8 + 6);
      bad[14] = region_page(14, 14 * 8 + 6);
      bad[15] = region_page(15, 15 * 8 + 6);
      for (int s = 2; s < 15; s++)
        if (s != 11 && s != 13)
          map_page(s, bad[s], 0);
      flip_bits(s1_leaf_address(2, bad[2]), 64'h400);
      flip_bits(s2_leaf_address(3, bad[3], 0), 64'h400);
      flip_bits(s1_leaf_address(4, bad[4]), 64'h2_0000_0000_0000);
      flip_bits(s2_leaf_address(5, bad[5], 0), 64'h4_0000_0000_0000);
      flip_bits(ptw_model::stage1_slot(plan[6], {bad[6], 12'h000}, 1), 64'h1_0000_0000_0000);
      ptw_model::set_response(s2_leaf_address(7, bad[7], 0), RESP_DECERR);
      ptw_model::set_response(s1_leaf_address(8, bad[8]), RESP_SLVERR);
      ptw_model::set_response(s2_leaf_address(9, bad[9], 0), RESP_EXOKAY);
      ptw_model::set_response(ptw_model::stage1_slot(plan[10], {bad[10], 12'h000}, 2), RESP_DECERR);
      saved_address = ptw_model::stage2_slot(s2_root, ptw_model::stage1_table_of(plan[12], {bad[12], 12'h000}, 3), 3);
      saved = ptw_model::read_word(saved_address);
      ptw_model::write_word(saved_address, 64'd0);
      ptw_model::set_response(ptw_model::stage2_slot(s2_root, ptw_model::stage1_table_of(plan[14], {bad[14], 12'h000}, 3), 3), RESP_SLVERR);

      older = send(0, page_of(0, 0));
      for (int s = 0; s < 16; s++)
        if (s != 11 && s != 13) begin
          faulting[s] = send(s, bad[s]);
          void'(send(s, page_of(s, 1)));
        end
      wait_log(13, "first faults");
      wait_done(older, 500, "entry older than a fault");
      for (int s = 0; s < 16; s++)
        if (s != 11 && s != 13 && requests[faulting[s]].done != (s == 9))
          fail($sformatf("%s finished %0d with its stream stalled", describe(faulting[s]), requests[faulting[s]].done));
      expect_faulted(16'hD5FF, "faulted streams");
      expect_irq(2'b11, "both interrupts");
      take_records(13, "first faults");
      reg_write_word(REG_IRQ_STATUS, 32'h3);
      expect_irq(2'b00, "interrupts cleared");

      // Resume after a fix, terminate, and resume without a fix. A request of
      // stream 0 in flight at the resume must leave after the walked entry.
      map_page(0, bad[0], 0);
      void'(send(0, page_of(0, 0)));
      core_wait(2);
      resume_stream(0);
      terminate_request(faulting[1]);
      flip_bits(s1_leaf_address(2, bad[2]), 64'h400);
      resume_stream(2);
      terminate_request(faulting[3]);
      resume_stream(4);
      flip_bits(s2_leaf_address(5, bad[5], 0), 64'h4_0000_0000_0000);
      resume_stream(5);
      terminate_request(faulting[6]);
      ptw_model::set_response(s2_leaf_address(7, bad[7], 0), RESP_OKAY);
      resume_stream(7);
      terminate_request(faulting[8]);
      ptw_model::set_response(ptw_model::stage1_slot(plan[10], {bad[10], 12'h000}, 2), RESP_OKAY);
      resume_stream(10);
      ptw_model::write_word(saved_address, saved);
      resume_stream(12);
      terminate_request(faulting[14]);
      terminate_request(faulting[15]);
      take_records(1, "fault walked again");
      expect_irq(2'b01, "guest interrupt from the repeated fault");
      flip_bits(s1_leaf_address(4, bad[4]), 64'h2_0000_0000_0000);
      resume_stream(4);
      wait_idle(4000, "faults resolved");
      expect_faulted(16'h0000, "no stream faulted");
      log_count(count, overflow);
      if (count != 0 || overflow)
        fail($sformatf("log holds %0d records, overflow %0d, after every fault was read", count, overflow));
      reg_write_word(REG_IRQ_STATUS, 32'h3);

      // A slow walk ahead of a fault that is terminated in mid-walk
      map_page(11, region_page(11, 11 * 8 + 6), 0);
      ptw_model::set_delay(s2_leaf_address(11, region_page(11, 11 * 8 + 6), 0), 1500);
      held = send(11, region_page(11, 11 * 8 + 6));
      id = send(11, bad[11]);
      younger = send(11, page_of(11, 0));
      wait_log(1, "fault behind a slow walk");
      take_record(id);
      if (id != held + 1)
        fail("the record does not name the faulting request behind the slow walk");
      terminate_request(held + 1);
      if (requests[held].done)
        fail("slow walk finished before the terminate, so the case was not covered");
      wait_done(younger, 3000, "terminate behind a slow walk");
      if (requests[held].leave_cycle >= requests[held + 1].leave_cycle)
        fail("abort left ahead of the older walk");

      // Entry 5 faults first, then the older entry 3; each needs its own command.
      // Stream 13 is unused until here, so its requests take entries 0 to 5.
      reg_write_word(REG_IRQ_STATUS, 32'h3);
      entries[0] = send(13, page_of(13, 0));
      entries[1] = send(13, page_of(13, 1));
      entries[2] = send(13, page_of(13, 0));
      slow_address = ptw_model::stage2_slot(s2_root, {region_page(13, 13 * 8 + 6), 12'h000}, 2);
      ptw_model::set_delay(slow_address, 1200);
      entries[3] = send(13, region_page(13, 13 * 8 + 6));
      entries[4] = send(13, page_of(13, 1));
      entries[5] = send(13, bad[13]);
      wait_log(1, "entry 5 fault");
      take_record(id);
      if (id != entries[5] || requests[id].entry != 4'd5)
        fail($sformatf("first record names %s, expected entry 5", describe(id)));
      wait_log(1, "entry 3 fault");
      take_record(id);
      if (id != entries[3] || requests[id].entry != 4'd3)
        fail($sformatf("second record names %s, expected entry 3", describe(id)));
      terminate_request(entries[5]);
      core_wait(150);
      stream_command(2, 13, 3, int'(requests[entries[3]].tag) + 1);
      stream_command(2, 13, 4, int'(requests[entries[4]].tag));
      stream_command(0, 13, 3, int'(requests[entries[3]].tag));
      stream_command(3, 13, 3, int'(requests[entries[3]].tag));
      core_wait(150);
      for (int index = 0; index < 6; index++)
        if (requests[entries[index]].done != (index < 3))
          fail($sformatf("%s finished %0d while entry 3 waits for its command", describe(entries[index]),
                         requests[entries[index]].done));
      expect_faulted(16'h2000, "entry 3 still faulted");
      map_page(13, region_page(13, 13 * 8 + 6), 0);
      ptw_model::set_delay(slow_address, 0);
      resume_stream(13);
      wait_done(entries[5], 3000, "entries 3 to 5");
      core_wait(50);
      log_count(count, overflow);
      if (count != 0)
        fail($sformatf("%0d records after the resume of entry 3; entry 5 must not walk again", count));

      // Level 0 faults of both stages and a stage-2 fault on the final IPA
      reg_write_word(REG_IRQ_STATUS, 32'h3);
      ptw_model::map_stage1(plan[0], {page_of(0, 'h42), 12'h000}, {ipa_of(page_of(0, 'h42), 0), 12'h000},
                 s1_attr_of(page_of(0, 'h42), 0), 3);
      faulting[0] = send(0, page_of(0, 'h42));
      faulting[2] = send(2, 36'h8_0000_0016);
      faulting[3] = send(3, 36'h8_0000_0017);
      map_page(5, page_of(5, 'h43), 0);
      flip_bits(s2_leaf_address(5, page_of(5, 'h43), 0), 64'h1_0000_0000_0400);
      faulting[5] = send(5, page_of(5, 'h43));
      take_records(4, "level 0, final IPA and two-fault descriptor");
      expect_irq(2'b11, "both interrupts again");
      terminate_request(faulting[0]);
      map_page(2, 36'h8_0000_0016, 0);
      resume_stream(2);
      terminate_request(faulting[3]);
      terminate_request(faulting[5]);
      wait_idle(4000, "last faults");

      // A fault on every walk slot at once, then clean walks on every slot
      for (int s = 1; s < 16; s += 2) begin
        map_page(s, page_of(s, 'h44), 0);
        flip_bits(s2_leaf_address(s, page_of(s, 'h44), 0), 64'h400);
        ptw_model::set_delay(s2_leaf_address(s, page_of(s, 'h44), 0), 60);
        faulting[s] = send(s, page_of(s, 'h44));
      end
      take_records(WALK_SLOTS, "a fault on every walk slot");
      for (int s = 1; s < 16; s += 2)
        terminate_request(faulting[s]);
      wait_idle(2000, "faults on every walk slot");
      for (int k = 0; k < 2; k++)
        for (int s = 1; s < 16; s += 2) begin
          map_page(s, page_of(s, 'h45 + k), 0);
          void'(send(s, page_of(s, 'h45 + k)));
        end
      wait_idle(2000, "clean walks after faults on every slot");

      // Stale and future tags, 16 and 32 requests apart and across the wrap
      stale_tag_round(30, 3, 0, 1'b0);
      stale_tag_round(46, 3, 1, 1'b1);
      stale_tag_round(62, 3, 2, 1'b1);
      stale_tag_round(255, 1, 3, 1'b0);
      stale_tag_round(271, 2, 4, 1'b1);
      reg_write_word(REG_IRQ_STATUS, 32'h3);
      expect_irq(2'b00, "interrupts cleared at the end");
      expect_faulted(16'h0000, "no stream faulted at the end");
      $display("faults: %0d records checked, %0d aborts", records_checked, aborts_total);
    endtask

    // ========================================================================
    // Run: invalidate against walks, parked results and a stalled stream
    // ========================================================================

    static task test_invalidate();
      int          stalled;
      int          earlier;
      int          waited;
      int          first_after;
      logic [35:0] page;
      logic [47:0] slot;
      logic [47:0] leaf [6];
      int          late [6];
      int          miss_streams [7] = '{3, 4, 5, 6, 7, 8, 10};
      start_up();
      standard_setup();
      warm_pages(16'h0007, 4);
      latency_armed = 1'b1;

      // Stream 2 stalls with results of younger hits parked behind the fault
      stalled = send(2, page_of(2, 'h40));
      void'(send(2, page_of(2, 0)));
      void'(send(2, page_of(2, 1)));
      take_records(1, "stalled stream");
      core_wait(50);

      // Walks whose last read returns old data after the invalidate, some
      // during the sweep and some after it
      axi_latency_min = 10;
      axi_latency_max = 10;
      for (int index = 0; index < 6; index++) begin
        page = page_of(9 + 2 * (index % 3), 'h106 + index / 3);
        map_page(9 + 2 * (index % 3), page, 0);
        leaf[index] = s2_leaf_address(9 + 2 * (index % 3), page, 0);
        ptw_model::set_delay(leaf[index], 60 + 110 * index);
        late[index] = send(9 + 2 * (index % 3), page);
      end
      waited = 0;
      while (waited < 400) begin
        bit all_read;
        all_read = 1'b1;
        for (int index = 0; index < 6; index++)
          if (!axi_read_cycle.exists(leaf[index]) || axi_read_cycle[leaf[index]] < requests[late[index]].accept_cycle)
            all_read = 1'b0;
        if (all_read)
          break;
        core_wait(1);
        waited++;
      end
      if (waited >= 400)
        fail("slow leaf reads were not issued before the invalidate");

      // Slow misses: some walk during the sweep, others wait undispatched
      axi_latency_min = 150;
      axi_latency_max = 200;
      for (int index = 0; index < 7; index++)
        for (int k = 0; k < 4; k++) begin
          page = page_of(miss_streams[index], 'h100 + 'h80 * (k / 2) + 6 + k % 2);
          map_page(miss_streams[index], page, 0);
          void'(send(miss_streams[index], page));
        end
      for (int index = 0; index < 240; index++)
        void'(send(index % 2, page_of(index % 2, (index / 2) % 4), 2 * index));
      core_wait(20);

      // Remap: new level-3 tables for streams 0 and 2, new stage-2 leaves elsewhere
      tables_change_begin();
      for (int s = 0; s < 3; s += 2) begin
        slot = ptw_model::stage1_slot(plan[s], {page_of(s, 0), 12'h000}, 2);
        ptw_model::write_word(slot, ptw_model::table_descriptor(ptw_model::new_stage1_table(s2_root)));
        for (int n = 0; n < 4; n++)
          map_page(s, page_of(s, n), 1);
      end
      map_page(2, page_of(2, 'h40), 0);
      for (int n = 0; n < 4; n++)
        map_page(1, page_of(1, n), 1);
      for (int index = 0; index < 7; index++)
        for (int k = 0; k < 4; k++)
          map_page(miss_streams[index], page_of(miss_streams[index], 'h100 + 'h80 * (k / 2) + 6 + k % 2), 1);
      for (int index = 0; index < 6; index++)
        map_page(9 + 2 * (index % 3), page_of(9 + 2 * (index % 3), 'h106 + index / 3), 1);
      tables_changed();

      // Two invalidates, the second restarting the sweep
      invalidate_active = 1'b1;
      caches_cleared();
      reg_write_word(REG_COMMAND, 32'h1);
      reg_expect(REG_STATUS, 32'h1, "sweep busy after the invalidate");
      reg_write_word(REG_COMMAND, 32'h1);
      earlier = accepted_total;
      reg_expect(REG_STATUS, 32'h1, "sweep busy after the second invalidate");

      // The sweep ends when req_ready rises again
      waited = 0;
      while (accepted_total == earlier && waited < 3000) begin
        core_wait(1);
        waited++;
      end
      first_after = last_accepted;
      tables_settled();
      invalidate_active = 1'b0;
      requests[first_after].expect_miss = 1'b1;
      reg_expect(REG_STATUS, 32'h2, "sweep done once requests are accepted");
      axi_latency_min = 4;
      axi_latency_max = 12;
      expect_faulted(16'h0004, "stalled stream still faulted after the sweep");
      resume_stream(2);
      wait_idle(10000, "invalidate");
      if (!requests[stalled].done)
        fail("stalled request did not leave after the resume");

      // A walk that filled with old data after the sweep would show here
      for (int index = 0; index < 6; index++)
        void'(send(9 + 2 * (index % 3), page_of(9 + 2 * (index % 3), 'h106 + index / 3)));
      for (int index = 0; index < 8; index++)
        void'(send(index % 2, page_of(index % 2, index % 4)));
      wait_idle(2000, "after the invalidate");
      $display("invalidate: first request after the sweep took %0d cycles, %0d reads in all",
               requests[first_after].present_cycle - requests[first_after].accept_cycle, axi_reads);

      // An invalidate while the east port is held off for longer than the
      // sweep steps take. The sweep ends only after the held translations.
      for (int index = 0; index < 60; index++)
        void'(send(1, page_of(1, index % 4)));
      core_wait(20);
      rsp_hold_low = 1'b1;
      core_wait(10);
      invalidate_active = 1'b1;
      caches_cleared();
      reg_write_word(REG_COMMAND, 32'h1);
      core_wait(400);
      reg_expect(REG_STATUS, 32'h1, "sweep busy while translations at issue are held");
      rsp_hold_low = 1'b0;
      wait_sweep("invalidate with the egress held");
      invalidate_active = 1'b0;
      wait_idle(2000, "invalidate with the egress held");

      // Invalidates against walk slots that wait for a grant
      busy_trap_read.delete();
      busy_sweep_waits.delete();
      invalidate_busy_slots(0, 60, 1'b1);
      for (int trial = 1; trial < 25; trial++)
        invalidate_busy_slots(trial, 10 + 17 * (trial - 1), 1'b0);
      $display("invalidate: %0d busy-slot trials, the faulting leaf read before the issue in %0d",
               busy_sweep_waits.size(), busy_trap_read.size());

      // Invalidates against results that the replay has read ahead
      ahead_before.delete();
      ahead_after.delete();
      for (int trial = 0; trial < 3; trial++)
        invalidate_read_ahead(trial, trial + 1, 6);
      for (int trial = 3; trial < 19; trial++)
        invalidate_read_ahead(trial, 3, 29 + trial);
      $display("invalidate: %0d trials of results read ahead, %0d of their results left before the sweep ended and %0d after",
               19, ahead_before.size(), ahead_after.size());

      // Replacement in full sets, stage 2 alone and then both stages
      replacement_round(1'b1);
      replacement_round(1'b0);
    endtask

    // ========================================================================
    // Invalidate against walk slots waiting for a grant
    // ========================================================================

    // Every stream sends two cold misses in a 2 MB region of its own. Reads are
    // answered in 1 to 3 or 1 to 6 cycles and the east port is ready 70% of the
    // time, so the walk slots spend most cycles waiting for a lookup slot, a
    // read, a fill or a completion. The pages are remapped and the invalidate is
    // issued at another point of each trial. With reads held, the first page of
    // each stream is walked beforehand, so the stage-1 table addresses of the
    // second hit in the stage-2 cache and every slot waits for the AR channel
    // with a read of either stage at the issue. A page of stream 4 has AF clear
    // in its old stage-1 leaf, which is answered long after the issue, so that
    // walk must end without a fault or a record.
    static int busy_trap_read   [$];
    static int busy_sweep_waits [$];

    static task invalidate_busy_slots(int trial, int offset, bit hold_reads);
      logic [35:0] pages [32];
      logic [47:0] trap;
      int          first;
      int          earlier;
      int          waited;
      int          first_after;
      int          count;
      bit          overflow;
      string       what;
      what = $sformatf("invalidate against busy walk slots, trial %0d", trial);
      wait_idle(4000, what);
      for (int index = 0; index < 32; index++) begin
        pages[index] = region_page(index % 16, 'h100 + 2 * trial + index / 16);
        map_page(index % 16, pages[index], 0);
      end
      trap = s1_leaf_address(4, pages[hold_reads ? 20 : 4]);
      flip_bits(trap, 64'h400);
      ptw_model::set_delay(trap, 600);
      axi_latency_min = 1;
      axi_latency_max = trial % 2 == 1 ? 3 : 6;
      rsp_ready_pct   = 70;
      if (hold_reads) begin
        for (int index = 0; index < 16; index++)
          void'(send(index, pages[index]));
        wait_idle(4000, what);
        axi_arready_pct = 0;
      end
      first = next_id;
      for (int index = hold_reads ? 16 : 0; index < 32; index++)
        void'(send(index % 16, pages[index]));
      wait_accepted(first, 200, what);
      core_wait(offset);

      // Remap, then invalidate
      tables_change_begin();
      for (int index = 0; index < 32; index++)
        map_page(index % 16, pages[index], 1);
      ptw_model::set_delay(trap, 0);
      tables_changed();
      invalidate_active = 1'b1;
      caches_cleared();
      reg_write_word(REG_COMMAND, 32'h1);
      axi_arready_pct = 100;
      if (axi_read_cycle.exists(trap) && axi_read_cycle[trap] >= requests[first].accept_cycle)
        busy_trap_read.push_back(axi_read_cycle[trap]);
      reg_expect(REG_STATUS, 32'h1, $sformatf("%s: sweep busy", what));

      // The sweep ends when req_ready rises again
      earlier = accepted_total;
      void'(send(0, page_of(0, 0)));
      waited = 0;
      while (accepted_total == earlier && waited < 3000) begin
        core_wait(1);
        waited++;
      end
      if (waited >= 3000)
        fail($sformatf("%s: no request accepted for 3000 cycles after the invalidate", what));
      first_after = last_accepted;
      tables_settled();
      invalidate_active = 1'b0;
      requests[first_after].expect_miss = 1'b1;
      busy_sweep_waits.push_back(waited);
      wait_idle(6000, what);
      log_count(count, overflow);
      if (count != 0)
        fail($sformatf("%s: %0d records after walks cut by the invalidate", what, count));
      expect_faulted(16'h0000, $sformatf("%s: no stream faulted", what));

      // A fill made with old descriptors would show here
      for (int index = 0; index < 32; index++)
        void'(send(index % 16, pages[index]));
      wait_idle(3000, what);
      axi_latency_min = 4;
      axi_latency_max = 12;
      rsp_ready_pct   = 100;
    endtask

    // ========================================================================
    // Invalidate against results read ahead
    // ========================================================================

    // With rsp_ready low, three hits of stream 0 fill the egress and four
    // hits of bypass stream 1 park ready behind them, so the replay reads
    // ahead into its hand-off queue. The pages of both streams are remapped
    // and an invalidate is written. Once the sweep steps are done, rsp_ready
    // is high for 1 to 3 cycles and then low for 60, so a sweep that ended
    // with a result read before the issue still in the egress would show. In
    // the first 3 trials stream 1's hits are offered 6 cycles after stream
    // 0's, about 35 cycles before the write. In the next 16 they are offered
    // from 8 cycles before to 7 cycles after the write starts, so that one of
    // them is written in the cycles around the issue. Every translation that leaves after the first
    // acceptance that follows the sweep must carry the new tables.
    static int ahead_before [$];
    static int ahead_after [$];

    static task invalidate_read_ahead(int trial, int high, int offer);
      int    first_b;
      int    earlier;
      int    waited;
      int    first_after;
      string what;
      what = $sformatf("invalidate against results read ahead, trial %0d", trial);
      wait_idle(4000, what);
      for (int k = 0; k < 4; k++) begin
        void'(send(0, page_of(0, k)));
        void'(send(1, page_of(1, k)));
      end
      wait_idle(2000, what);
      core_wait(20);
      tables_change_begin();
      for (int k = 0; k < 4; k++) begin
        map_page(0, page_of(0, k), 2 + trial);
        map_page(1, page_of(1, k), 2 + trial);
      end
      tables_changed();
      rsp_hold_low = 1'b1;
      for (int k = 0; k < 3; k++)
        void'(send(0, page_of(0, k)));
      first_b = next_id;
      for (int k = 0; k < 4; k++)
        void'(send(1, page_of(1, k), offer));
      core_wait(40);

      // Invalidate while the egress is held. No request is accepted from the
      // issue on, which comes before the acknowledge.
      invalidate_active = 1'b1;
      caches_cleared();
      reg_write_word(REG_COMMAND, 32'h1);
      earlier = accepted_total;
      void'(send(2, page_of(2, 0)));
      core_wait(160);
      rsp_hold_low = 1'b0;
      core_wait(high);
      rsp_hold_low = 1'b1;
      core_wait(60);
      rsp_hold_low = 1'b0;

      // The sweep ends when req_ready rises again
      waited = 0;
      while (accepted_total == earlier && waited < 3000) begin
        core_wait(1);
        waited++;
      end
      if (waited >= 3000)
        fail($sformatf("%s: no request accepted for 3000 cycles after the invalidate", what));
      first_after = last_accepted;
      tables_settled();
      invalidate_active = 1'b0;
      requests[first_after].expect_miss = 1'b1;
      wait_idle(3000, what);
      for (int id = first_b; id < first_b + 4; id++)
        if (requests[id].accept_cycle >= 0 && requests[id].accept_cycle < requests[first_after].accept_cycle) begin
          if (requests[id].leave_cycle < requests[first_after].accept_cycle)
            ahead_before.push_back(id);
          else
            ahead_after.push_back(id);
        end
      if (trace)
        $display("%0d %s: stream 1 accepted from %0d, left %0d to %0d, first acceptance after the sweep %0d", cycle, what,
                 requests[first_b].accept_cycle, requests[first_b].leave_cycle, requests[first_b + 3].leave_cycle,
                 requests[first_after].accept_cycle);
    endtask

    // ========================================================================
    // Replacement in full sets
    // ========================================================================

    // Sends tag number tag of every set in the round, and checks each latency
    static task replacement_step(bit bypass_round, int tag, int expect_hit, string what);
      int ids [$];
      int id;
      int latency;
      for (int s = bypass_round ? 1 : 0; s < 16; s += 2)
        for (int n = 0; n < 16; n++)
          if (bypass_round || n % 8 < 4) begin
            id = send(s, page_of(s, n + 128 * tag));
            ids.push_back(id);
          end
      wait_idle(6000, what);
      core_wait(40);
      foreach (ids[index]) begin
        id = ids[index];
        latency = requests[id].leave_cycle - requests[id].accept_cycle;
        if (expect_hit && latency != 6)
          fail($sformatf("%s: %s took %0d cycles, expected a hit in both caches", what, describe(id), latency));
        else if (!expect_hit && latency <= 6)
          fail($sformatf("%s: %s took %0d cycles, expected a miss", what, describe(id), latency));
      end
    endtask

    // Every set of the round takes the sequence below, one step at a time.
    // The first fill that evicts takes the way of tag 3 whether the four
    // fills into the empty set took the ways in order or in tree PLRU order.
    // The ways of tags 1 and 2 are not touched after the second eviction, so
    // each later victim is named by tree PLRU alone. Bypass streams load the
    // stage-2 cache alone, in every set. Two-stage streams load both caches,
    // in the sets that no stage-1 table address uses (4 to 7 of each group
    // of eight hold those).
    static task replacement_round(bit bypass_round);
      string what;
      int    tags [28] = '{0, 1, 2, 3, 1, 2, 0, 4, 0, 1, 2, 4, 3, 3, 4, 5, 3, 4, 5, 6, 4, 5, 7, 3, 5, 4, 7, 6};
      bit    hits [28] = '{0, 0, 0, 0, 1, 1, 1, 0, 1, 1, 1, 1, 0, 1, 1, 0, 1, 1, 1, 0, 1, 1, 0, 1, 1, 1, 1, 0};
      what = bypass_round ? "stage-2 replacement" : "two-stage replacement";
      for (int s = bypass_round ? 1 : 0; s < 16; s += 2)
        for (int n = 0; n < 16; n++)
          for (int tag = 0; tag < 8; tag++)
            map_page(s, page_of(s, n + 128 * tag), 0);
      invalidate_active = 1'b1;
      caches_cleared();
      reg_write_word(REG_COMMAND, 32'h1);
      wait_sweep(what);
      invalidate_active = 1'b0;
      foreach (tags[index])
        replacement_step(bypass_round, tags[index], hits[index],
                         $sformatf("%s step %0d, %s of tag %0d", what, index, hits[index] ? "hit" : "miss", tags[index]));
    endtask

    // ========================================================================
    // Run: core reset alone
    // ========================================================================

    static task test_core_reset();
      logic [35:0] old_page;
      logic [35:0] page;
      logic [31:0] data;
      bit          acked;
      int          first;
      int          release_cycle;
      int          ack_cycle;
      int          waited;
      bit          access_done;
      start_up();
      build_tables();

      // Stream 6 keeps the cleared context, with tables at IPA 0 and PA 0
      plan[6] = '{default: '0};
      ptw_model::map_stage2(48'd0, 48'd0, ptw_model::new_pa_page(), 10'h0C5, 3);
      old_page = page_of(6, 2);
      map_page(6, old_page, 0);
      program_plan(16'h0040);
      first = send(6, old_page);
      wait_done(first, 2000, "cleared context");

      // A slow read outstanding on every walk slot. The bypass walks go first,
      // because two-stage walks of one VMID wait on one stage-1 base walk.
      axi_latency_min = 150;
      axi_latency_max = 150;
      for (int s = 0; s < 12; s++)
        if (s != 6)
          for (int k = 0; k < 2; k++) begin
            page = page_of(s, 'h106 + k);
            map_page(s, page, 0);
            void'(send(s, page, plan[s].bypass ? 0 : 40));
          end
      waited = 0;
      while (axi_outstanding < WALK_SLOTS && waited < 400) begin
        core_wait(1);
        waited++;
      end
      $display("core reset: %0d reads outstanding at the reset", axi_outstanding);
      if (axi_outstanding < WALK_SLOTS)
        fail($sformatf("only %0d reads outstanding before the reset", axi_outstanding));

      // Tables change across the reset, so a stale cache would show
      map_page(6, old_page, 1);

      // Reset with a register access made inside it
      drive_rst_core_n = 1'b0;
      -> drive_event;
      bench_core_reset();
      for (int s = 0; s < 16; s++)
        pending[s].delete();
      first = send(6, old_page);
      repeat (2) reg_tick();
      access_done = 1'b0;
      fork
        begin
          reg_access(1'b0, REG_ID, 32'd0, data, acked);
          ack_cycle = cycle;
          access_done = 1'b1;
        end
      join_none
      core_wait(80);
      #(0.3 * core_period);
      drive_rst_core_n = 1'b1;
      -> drive_event;
      release_cycle = cycle;
      axi_latency_min = 20;
      axi_latency_max = 40;
      while (!access_done)
        reg_tick();
      if (!acked || data != ID_VALUE)
        fail($sformatf("register read made in core reset: acked %0d data %h", acked, data));
      else if (ack_cycle <= release_cycle)
        fail("register access made in core reset was acknowledged before the reset ended");

      // The first request goes in the first cycle port_req_ready is high, and misses
      wait_accepted(first, 3000, "first request after the reset");
      requests[first].expect_miss = 1'b1;
      if (requests[first].accept_cycle != first_ready_tick + 1)
        fail($sformatf("first request accepted at %0d, req_ready first high at %0d", requests[first].accept_cycle,
                       first_ready_tick));
      if (axi_last_ar_cycle >= release_cycle && axi_last_ar_cycle < requests[first].accept_cycle)
        fail("read issued after the core reset before any request");
      wait_done(first, 2000, "first request after the reset");

      // Registers are back at their reset values
      wait_sweep("after the core reset");
      reg_expect(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE after the core reset");
      reg_expect(REG_LOG_STATUS, 32'h0, "LOG_STATUS after the core reset");
      reg_expect(REG_FAULTED_STREAMS, 32'h0, "FAULTED_STREAMS after the core reset");
      reg_expect(REG_SHADOW_IDS, 32'h0, "SHADOW_IDS after the core reset");
      for (int s = 0; s < 16; s++)
        expect_context(s, '{default: '0}, "context after the core reset");

      // Traffic again, then a reset with every slot waiting and one access in flight
      program_plan(16'h0040);
      axi_latency_min = 100;
      axi_latency_max = 120;
      for (int s = 0; s < 12; s++)
        if (s != 6)
          for (int k = 0; k < 2; k++)
            void'(send(s, page_of(s, 'h106 + k)));
      core_wait(200);
      access_done = 1'b0;
      fork
        begin
          reg_access(1'b0, REG_STATUS, 32'd0, data, acked);
          access_done = 1'b1;
        end
      join_none
      repeat (2) reg_tick();
      drive_rst_core_n = 1'b0;
      -> drive_event;
      bench_core_reset();
      for (int s = 0; s < 16; s++)
        pending[s].delete();
      core_wait(40);
      drive_rst_core_n = 1'b1;
      -> drive_event;
      while (!access_done)
        reg_tick();
      if (!acked)
        fail("register access in flight at the core reset was not acknowledged");

      // An invalidate after the reset completes, and traffic runs
      axi_latency_min = 4;
      axi_latency_max = 12;
      wait_sweep("after the second core reset");
      program_plan(16'h0040);
      reg_write_word(REG_COMMAND, 32'h1);
      wait_sweep("invalidate after the core reset");
      for (int s = 0; s < 12; s++)
        if (s != 6)
          void'(send(s, page_of(s, 'h106)));
      void'(send(6, old_page));
      wait_idle(4000, "after the core reset");
    endtask

    // ========================================================================
    // Run: register reset alone
    // ========================================================================

    // Starts an access and cuts it by a register reset after some cycles
    static task cut_access(bit write, logic [7:0] address, logic [31:0] data, int cycles, output bit acked);
      acked = 1'b0;
      reg_tick();
      drive_reg_write   = write;
      drive_reg_addr    = address;
      drive_reg_wdata   = data;
      drive_reg_req     = 1'b1;
      -> drive_event;
      reg_pending = 1'b1;
      reg_acked   = 1'b0;
      for (int index = 0; index < cycles; index++) begin
        reg_tick();
        if (port_reg_ack) begin
          acked = 1'b1;
          break;
        end
      end
      #(1.3);
      drive_rst_reg_n = 1'b0;
      -> drive_event;
      reg_tick();
      drive_reg_req     = 1'b0;
      -> drive_event;
      reg_pending = 1'b0;
      reg_acked   = 1'b0;
    endtask

    static task reg_reset_release();
      repeat (5) reg_tick();
      #(1.1);
      drive_rst_reg_n = 1'b1;
      -> drive_event;
    endtask

    static task test_reg_reset();
      int          checks;
      bit          acked;
      logic [31:0] data;
      logic [31:0] old_value;
      start_up();
      standard_setup();
      warm_pages(16'h00FF, 2);
      latency_armed = 1'b1;
      checks = latency_checks;
      for (int index = 0; index < 1500; index++)
        void'(send(index % 8, page_of(index % 8, (index / 8) % 2), index));
      for (int index = 0; index < 12; index++) begin
        map_page(8 + index % 4, page_of(8 + index % 4, 'h106 + index / 4), 0);
        void'(send(8 + index % 4, page_of(8 + index % 4, 'h106 + index / 4), 100 * index));
      end
      core_wait(100);

      // Reset early in a write, with a request raised inside the reset
      old_value = shadow_mirror[4];
      cut_access(1'b1, REG_SHADOW_IDS, 32'h00AB_CDEF, 2, acked);
      reg_tick();
      drive_reg_write = 1'b1;
      drive_reg_addr  = REG_IRQ_ENABLE;
      drive_reg_wdata = 32'h0;
      drive_reg_req   = 1'b1;
      -> drive_event;
      repeat (3) reg_tick();
      drive_reg_req = 1'b0;
      -> drive_event;
      reg_reset_release();

      // An access in the first clk_reg cycle after the reset
      reg_access(1'b0, REG_ID, 32'd0, data, acked);
      if (!acked || data != ID_VALUE)
        fail($sformatf("first access after the register reset: acked %0d data %h", acked, data));
      reg_read_word(REG_SHADOW_IDS, data);
      if (data != old_value && data != 32'h00AB_CDEF)
        fail($sformatf("SHADOW_IDS reads %h after a write cut by the register reset", data));
      shadow_mirror[4] = data;
      reg_expect(REG_IRQ_ENABLE, 32'h3, "write raised in the register reset was taken");

      // Reset late in a write, then while idle
      old_value = shadow_mirror[3];
      cut_access(1'b1, REG_SHADOW_S2_BASE_HI, 32'h5, 7, acked);
      reg_reset_release();
      reg_read_word(REG_SHADOW_S2_BASE_HI, data);
      if (data != old_value && data != 32'h5)
        fail($sformatf("SHADOW_S2_BASE_HI reads %h after a write cut by the register reset", data));
      shadow_mirror[3] = data;
      repeat (3) reg_tick();
      #(1.7);
      drive_rst_reg_n = 1'b0;
      -> drive_event;
      reg_reset_release();
      reg_access(1'b0, REG_STATUS, 32'd0, data, acked);
      if (!acked || data != 32'h2)
        fail($sformatf("STATUS after an idle register reset: acked %0d data %h", acked, data));

      // Core state is untouched
      for (int s = 0; s < 16; s += 5)
        reg_expect(REG_CONTEXT + 8'(8 * s + 4), {7'd0, plan[s].bypass, plan[s].asid, plan[s].vmid},
                   "context after the register resets");
      wait_idle(4000, "register reset");
      if (latency_checks - checks != 1500)
        fail($sformatf("%0d of 1500 hits had their latency checked across the register resets",
                       latency_checks - checks));
    endtask

    // ========================================================================
    // Run: register map, contexts, syndrome log and interrupts
    // ========================================================================

    static task test_registers();
      logic [31:0]  data;
      logic [7:0]   address;
      logic [7:0]   silent [13] = '{8'h00, 8'h01, 8'h03, 8'h0B, 8'h10, 8'h11, 8'h40, 8'h0F, 8'h15, 8'h3F, 8'h45, 8'hC0, 8'hFF};
      logic [31:0]  quiet  [13] = '{ID_VALUE, 32'h2, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
      logic [127:0] record;
      context_t     next;
      logic [35:0]  page;
      int           faulting [16];
      int           id;
      int           count;
      bit           overflow;
      int           seen [16];
      start_up();
      build_tables();

      // Reset values
      reg_expect(REG_PARITY_ERRORS, 32'h0, "PARITY_ERRORS");
      for (int index = 0; index < 5; index++)
        reg_expect(REG_SHADOW_S1_BASE_LO + 8'(index), 32'h0, "shadow reset value");
      reg_expect(REG_FAULTED_STREAMS, 32'h0, "FAULTED_STREAMS reset value");
      reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
      reg_expect(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE reset value");
      reg_expect(REG_LOG_STATUS, 32'h0, "LOG_STATUS reset value");
      for (int index = 0; index < 4; index++)
        reg_expect(REG_LOG_DATA0 + 8'(index), 32'h0, "LOG_DATA reset value");
      for (int k = 0; k < 5; k++)
        reg_expect(REG_CONTEXT + 8'(8 * 15 + k), 32'h0, "context reset value");

      // Field widths of the read-write registers
      reg_write_word(REG_SHADOW_S1_BASE_LO, 32'hFFFF_FFFF);
      reg_write_word(REG_SHADOW_S1_BASE_HI, 32'hFFFF_FFFF);
      reg_write_word(REG_SHADOW_S2_BASE_LO, 32'hA5A5_A5A5);
      reg_write_word(REG_SHADOW_S2_BASE_HI, 32'hFFFF_FFFA);
      reg_write_word(REG_SHADOW_IDS, 32'hFFFF_FFFF);
      reg_expect(REG_SHADOW_S1_BASE_LO, 32'hFFFF_FFFF, "SHADOW_S1_BASE_LO");
      reg_expect(REG_SHADOW_S1_BASE_HI, 32'h0000_000F, "SHADOW_S1_BASE_HI");
      reg_expect(REG_SHADOW_S2_BASE_LO, 32'hA5A5_A5A5, "SHADOW_S2_BASE_LO");
      reg_expect(REG_SHADOW_S2_BASE_HI, 32'h0000_000A, "SHADOW_S2_BASE_HI");
      reg_expect(REG_SHADOW_IDS, 32'h01FF_FFFF, "SHADOW_IDS");
      shadow_mirror = '{32'hFFFF_FFFF, 32'hF, 32'hA5A5_A5A5, 32'hA, 32'h01FF_FFFF};
      reg_write_word(REG_IRQ_ENABLE, 32'hFFFF_FFFE);
      reg_expect(REG_IRQ_ENABLE, 32'h2, "IRQ_ENABLE");
      reg_write_word(REG_IRQ_ENABLE, 32'h3);

      // Read-only and unlisted addresses ignore writes
      foreach (silent[index])
        reg_write_word(silent[index], 32'h1234_5678);
      foreach (silent[index])
        reg_expect(silent[index], quiet[index], "write to a read-only or unlisted address");

      // Commit copies the shadow registers into one context only
      program_context(9, plan[9]);
      reg_expect(REG_CONTEXT + 8'(8 * 9 + 0), plan[9].s1_base[43:12], "context 9 S1_BASE_LO");
      reg_expect(REG_CONTEXT + 8'(8 * 9 + 1), {28'd0, plan[9].s1_base[47:44]}, "context 9 S1_BASE_HI");
      reg_expect(REG_CONTEXT + 8'(8 * 9 + 2), plan[9].s2_base[43:12], "context 9 S2_BASE_LO");
      reg_expect(REG_CONTEXT + 8'(8 * 9 + 3), {28'd0, plan[9].s2_base[47:44]}, "context 9 S2_BASE_HI");
      reg_expect(REG_CONTEXT + 8'(8 * 9 + 4), {7'd0, plan[9].bypass, plan[9].asid, plan[9].vmid}, "context 9 IDS");
      reg_expect(REG_CONTEXT + 8'(8 * 8 + 4), 32'h0, "context 8 untouched");
      reg_expect(REG_SHADOW_IDS, shadow_mirror[4], "SHADOW_IDS kept after the commit");
      reg_expect(REG_SHADOW_S2_BASE_LO, shadow_mirror[2], "SHADOW_S2_BASE_LO kept after the commit");
      reg_expect(REG_CONTEXT + 8'(8 * 10 + 0), 32'h0, "context 10 untouched");

      // Every bit of every context at both values, read back after all commits
      for (int round = 0; round < 2; round++) begin
        for (int s = 0; s < 16; s++) begin
          next.s1_base = {random32(), random32()};
          next.s2_base = {random32(), random32()};
          next.vmid    = 8'(random32());
          next.asid    = 16'(random32());
          next.bypass  = random32() % 2 == 1;
          if (round == 1) begin
            next.s1_base = ~contexts[s].s1_base;
            next.s2_base = ~contexts[s].s2_base;
            next.vmid    = ~contexts[s].vmid;
            next.asid    = ~contexts[s].asid;
            next.bypass  = ~contexts[s].bypass;
          end
          next.s1_base[11:0] = 12'h000;
          next.s2_base[11:0] = 12'h000;
          program_context(s, next);
        end
        for (int s = 0; s < 16; s++)
          expect_context(s, contexts[s], $sformatf("context pattern %0d", round));
      end
      program_plan(16'h0000);
      warm_pages(16'hFFFF, 1);

      // A context update in two halves with walks between them
      next.s2_base = ptw_model::new_pa_page();
      next.s1_base = ptw_model::new_stage1_table(next.s2_base);
      next.vmid    = 8'd9;
      next.asid    = 16'h0208;
      next.bypass  = 1'b0;
      for (int n = 0; n < 5; n++) begin
        page = n < 4 ? page_of(8, n) : page_of(8, 'h106);
        map_page(8, page, 0);
        plan[8] = next;
        map_page(8, page, 2);
        plan[8] = standard_context(8);
      end
      for (int index = 0; index < 300; index++)
        void'(send(8, page_of(8, index % 4), 3 * index));
      core_wait(100);
      reg_write_word(REG_SHADOW_S1_BASE_LO, next.s1_base[43:12]);
      reg_write_word(REG_SHADOW_S1_BASE_HI, {28'd0, next.s1_base[47:44]});
      id = send(8, page_of(8, 'h106));
      wait_done(id, 2000, "walk between the halves of a context update");
      reg_write_word(REG_SHADOW_S2_BASE_LO, next.s2_base[43:12]);
      reg_write_word(REG_SHADOW_S2_BASE_HI, {28'd0, next.s2_base[47:44]});
      reg_write_word(REG_SHADOW_IDS, {7'd0, next.bypass, next.asid, next.vmid});
      shadow_mirror = '{next.s1_base[43:12], {28'd0, next.s1_base[47:44]}, next.s2_base[43:12],
                        {28'd0, next.s2_base[47:44]}, {7'd0, next.bypass, next.asid, next.vmid}};
      commit_begin(8, next);
      reg_write_word(REG_CONTEXT_COMMIT, 32'd8);
      contexts[8] = next;
      commit_window[8] = 1'b0;
      plan[8] = next;
      wait_idle(4000, "context update");
      reg_expect(REG_CONTEXT + 8'(8 * 8 + 0), next.s1_base[43:12], "context 8 after the update");
      reg_expect(REG_CONTEXT + 8'(8 * 8 + 4), {7'd0, next.bypass, next.asid, next.vmid}, "context 8 IDS after the update");

      // Interrupt enable masks the pin, not the status
      reg_write_word(REG_IRQ_ENABLE, 32'h0);
      faulting[0] = send(0, page_of(0, 'h40));
      wait_log(1, "masked fault");
      reg_expect(REG_IRQ_STATUS, 32'h1, "status set with the pins masked");
      if (port_irq_guest || port_irq_hyp)
        fail("interrupt pin high with IRQ_ENABLE clear");
      reg_write_word(REG_IRQ_ENABLE, 32'h3);
      core_wait(4);
      if (!port_irq_guest || port_irq_hyp)
        fail($sformatf("irq_hyp irq_guest %b%b after enabling", port_irq_hyp, port_irq_guest));
      reg_write_word(REG_IRQ_STATUS, 32'h2);
      expect_irq(2'b01, "write of 1 to the clear hyp bit");
      reg_write_word(REG_IRQ_STATUS, 32'h1);
      expect_irq(2'b00, "guest status cleared");
      take_records(1, "masked fault");

      // Fill the log: one fault per stream, walked again eight times
      for (int s = 1; s < 16; s++) begin
        page = page_of(s, 'h40);
        if (s >= 4 && s < 8) begin
          map_page(s, page, 0);
          if (plan[s].bypass)
            ptw_model::set_response(s2_leaf_address(s, page, 0), s < 6 ? RESP_SLVERR : RESP_DECERR);
          else
            ptw_model::set_response(s1_leaf_address(s, page), s < 6 ? RESP_SLVERR : RESP_DECERR);
        end
        faulting[s] = send(s, page);
      end
      resume_stream(0);
      wait_log(16, "log round 0");
      for (int round = 1; round < 9; round++) begin
        if (round == 8) begin
          reg_write_word(REG_IRQ_STATUS, 32'h3);
          expect_irq(2'b00, "interrupts cleared before the full log");
        end
        for (int s = 0; s < 16; s++)
          resume_stream(s);
        if (round < 8)
          wait_log(16 * (round + 1), "log rounds");
        else
          core_wait(800);
      end
      log_count(count, overflow);
      if (count != 128 || !overflow)
        fail($sformatf("full log holds %0d records, overflow %0d", count, overflow));
      expect_irq(2'b11, "interrupts from faults dropped by the full log");

      // Records leave oldest first, each round naming every stream once
      for (int s = 0; s < 16; s++)
        seen[s] = 0;
      for (int index = 0; index < 128; index++) begin
        if (index % 16 == 0)
          for (int s = 0; s < 16; s++)
            seen[s] = index / 16;
        if (index < 16 || index >= 112) begin
          read_record(record);
          id = check_record(record);
          if (id >= 0) begin
            seen[requests[id].stream]++;
            if (seen[requests[id].stream] != index / 16 + 1)
              fail($sformatf("record %0d names stream %0d out of its round", index, requests[id].stream));
          end
        end
        pop_record();
      end
      log_count(count, overflow);
      if (count != 0 || !overflow)
        fail($sformatf("emptied log holds %0d records, overflow %0d", count, overflow));
      reg_write_word(REG_LOG_CONTROL, 32'h2);
      log_count(count, overflow);
      if (overflow)
        fail("LOG_CONTROL did not clear the overflow");
      pop_record();
      log_count(count, overflow);
      if (count != 0)
        fail("pop of an empty log changed the count");

      // With room again, a resume records the fault again
      resume_stream(5);
      take_records(1, "record after the log emptied");

      // Fix every fault and let the streams drain
      for (int s = 0; s < 16; s++) begin
        page = page_of(s, 'h40);
        ptw_model::set_response(s2_leaf_address(s, page, 0), RESP_OKAY);
        if (!plan[s].bypass)
          ptw_model::set_response(s1_leaf_address(s, page), RESP_OKAY);
        map_page(s, page, 0);
        resume_stream(s);
      end
      wait_idle(4000, "registers");
      expect_faulted(16'h0000, "no stream faulted after the fixes");
      reg_write_word(REG_IRQ_STATUS, 32'h3);
    endtask

    // ========================================================================
    // Run: one stream with its parking queue full
    // ========================================================================

    static task test_full_queue();
      int stalled;
      int extra;
      int first;
      int checks;
      int since;
      start_up();
      standard_setup();
      warm_pages(16'h0028, 2);
      latency_armed = 1'b1;

      // Stream 3 faults and fills its 16 entries
      stalled = send(3, page_of(3, 'h40));
      for (int index = 0; index < 15; index++)
        void'(send(3, page_of(3, index % 2)));
      extra = send(3, page_of(3, 0));
      take_records(1, "stream 3 fault");
      core_wait(20);
      if (outstanding[3].size() != 16 || requests[extra].accept_cycle >= 0)
        fail($sformatf("stream 3 holds %0d entries; its 17th request accepted %0d", outstanding[3].size(),
                       requests[extra].accept_cycle >= 0));
      if (port_stream_ready[3])
        fail("req_stream_ready[3] high with the queue full");

      // Stream 5 goes on at full rate and fixed latency
      log_accepts = 1'b1;
      accept_log[5].delete();
      checks = latency_checks;
      for (int index = 0; index < 300; index++)
        void'(send(5, page_of(5, index % 2)));
      first = next_id - 300;
      wait_done(first + 299, 1000, "stream 5 beside a full queue");
      if (latency_checks - checks != 300)
        fail($sformatf("%0d of 300 stream 5 requests had their latency checked", latency_checks - checks));
      if (accept_log[5].size() != 300 || accept_log[5][299] - accept_log[5][0] != 299)
        fail("stream 5 requests were not accepted one a cycle beside the full queue");
      log_accepts = 1'b0;

      // Resume drains stream 3 in order. Its 15 parked results are read one
      // entry a cycle, across the wrap of the entry numbers, so from the
      // second on they leave in consecutive cycles.
      map_page(3, page_of(3, 'h40), 0);
      resume_stream(3);
      wait_idle(2000, "full queue drain");
      if (requests[extra].accept_cycle < requests[stalled].leave_cycle)
        fail("17th request of stream 3 accepted before an entry was freed");
      for (int id = stalled + 2; id <= stalled + 15; id++)
        if (requests[id].leave_cycle != requests[id - 1].leave_cycle + 1)
          fail($sformatf("%s left %0d cycles after the parked result ahead of it, not 1", describe(id),
                         requests[id].leave_cycle - requests[id - 1].leave_cycle));
      since = wait_start(stalled + 1, requests[stalled + 1].accept_cycle + 5);
      if (requests[stalled + 1].leave_cycle - since > WAIT_BOUND)
        fail($sformatf("%s transferred %0d cycles after its wait began at %0d, more than %0d", describe(stalled + 1),
                       requests[stalled + 1].leave_cycle - since, since, WAIT_BOUND));
      $display("full queue: 15 parked results of stream 3 left over %0d cycles, the first %0d cycles after the head",
               requests[stalled + 15].leave_cycle - requests[stalled + 1].leave_cycle + 1,
               requests[stalled + 1].leave_cycle - requests[stalled].leave_cycle);
    endtask

    // ========================================================================
    // Run: context commit against requests of the stream in flight
    // ========================================================================

    // A stream holds context A and its fresh pages are requested while B is
    // committed to it, at another offset from the first request in each
    // trial. The offsets step one clk_core cycle at a time where the commit
    // meets requests in P1 to P5 or at their dispatch, and four cycles at a
    // time while the requests wait parked owing a stage-2 walk. B's stage 2
    // maps A's IPA of every even page elsewhere and leaves that of every odd
    // page unmapped, so a walk that joins A's stage-1 result (or bypass) to
    // B's stage 2 gives a wrong PA or a fault.
    localparam logic [35:0] RACE_VA      = 36'h0_2000_0000;
    localparam logic [35:0] RACE_IPA     = 36'h0_3000_0000;
    localparam logic [35:0] RACE_BLOCKER = 36'h0_2800_0000;
    localparam int          RACE_LEAD    = 40;
    localparam int          RACE_RELEASE = 16;
    localparam int          BLOCK_STREAM = 15;

    static context_t race_old;
    static context_t race_new;
    static context_t race_blocker;
    static int       race_whole_old;
    static int       race_whole_new;
    static int       race_split;
    static int       race_parked;
    static int       race_direct;
    static int       race_offsets [$];

    static function void race_sweep(int first, int dense_end, int sparse_end, int last);
      race_offsets.delete();
      for (int offset = first; offset <= dense_end; offset++)
        race_offsets.push_back(offset);
      for (int offset = dense_end + 4; offset < sparse_end; offset += 4)
        race_offsets.push_back(offset);
      for (int offset = sparse_end; offset <= last; offset++)
        race_offsets.push_back(offset);
    endfunction

    // The sweep must run from a commit ahead of every request to one after them all
    static function void race_spread(string what);
      if (race_whole_old == 0 || race_whole_new == 0 || race_split < 8)
        fail($sformatf("%s: the sweep gave %0d trials wholly A, %0d wholly B and %0d with both, so it missed its window",
                       what, race_whole_old, race_whole_new, race_split));
    endfunction

    static task write_shadow(context_t next);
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
    endtask

    static task commit_stream(int stream, context_t next);
      commit_begin(stream, next);
      reg_write_word(REG_CONTEXT_COMMIT, 32'(stream));
      contexts[stream] = next;
      commit_window[stream] = 1'b0;
    endtask

    // Old context into the given streams, new context left in the shadow registers
    static task race_arm(logic [15:0] streams);
      for (int stream = 0; stream < 16; stream++)
        if (streams[stream])
          program_context(stream, race_old);
      write_shadow(race_new);
    endtask

    // Maps a page in both contexts, and A's IPA of the page in B's stage 2 or not
    static function void race_map(logic [35:0] page, logic [35:0] old_ipa, logic [35:0] new_ipa, bit alias_ipa);
      if (race_old.bypass) begin
        ptw_model::map_stage2(race_old.s2_base, {page, 12'h000}, {pa_of(page, 1), 12'h000}, s2_attr_of(page, 1), 3);
      end else begin
        ptw_model::map_stage1(race_old, {page, 12'h000}, {old_ipa, 12'h000}, s1_attr_of(page, 1), 3);
        ptw_model::map_stage2(race_old.s2_base, {old_ipa, 12'h000}, {pa_of(page, 1), 12'h000}, s2_attr_of(page, 1), 3);
      end
      ptw_model::map_stage1(race_new, {page, 12'h000}, {new_ipa, 12'h000}, s1_attr_of(page, 2), 3);
      ptw_model::map_stage2(race_new.s2_base, {new_ipa, 12'h000}, {pa_of(page, 2), 12'h000}, s2_attr_of(page, 2), 3);
      if (alias_ipa)
        ptw_model::map_stage2(race_new.s2_base, {old_ipa, 12'h000}, {pa_of(page, 3), 12'h000}, s2_attr_of(page, 3), 3);
    endfunction

    // Every request of the trial left, each wholly A's or B's, with no record
    static task race_check(int first, int count, int offset, int commit_cycle, string what);
      string pattern;
      int    records;
      bit    overflow;
      int    olds;
      int    news;
      log_count(records, overflow);
      if (records > 0) begin
        fail($sformatf("%s: %0d fault records, although neither context faults", what, records));
        take_records(records, what);
      end
      pattern = "";
      olds = 0;
      news = 0;
      for (int id = first; id < first + count; id++) begin
        if (!left_words.exists(id)) begin
          pattern = {pattern, "-"};
        end else if (word_matches(left_words[id], ptw_model::translate(race_new, requests[id].va), requests[id], race_new.bypass)) begin
          pattern = {pattern, "B"};
          news++;
        end else if (word_matches(left_words[id], ptw_model::translate(race_old, requests[id].va), requests[id], race_old.bypass)) begin
          pattern = {pattern, "A"};
          olds++;
        end else begin
          pattern = {pattern, "x"};
        end
      end
      if (olds == count)
        race_whole_old++;
      else if (news == count)
        race_whole_new++;
      else if (olds + news == count)
        race_split++;
      if (trace || olds + news != count)
        $display("%0d %s: offset %0d, accepted %0d to %0d, commit written from %0d, translations %s", cycle, what,
                 offset, requests[first].accept_cycle, requests[first + count - 1].accept_cycle, commit_cycle, pattern);
    endtask

    // A bypassed, B two-stage, cold caches and reads answered in 2 cycles
    static task race_bypass_trial(int trial, int stream, int offset);
      logic [35:0] pages [12];
      int          first;
      int          commit_cycle;
      string       what;
      what = $sformatf("commit race, bypass trial %0d", trial);
      for (int index = 0; index < 12; index++) begin
        pages[index] = RACE_VA + 36'(trial * 'h10 + index);
        race_map(pages[index], pages[index], RACE_IPA + 36'(trial * 'h10 + index), index % 2 == 0);
      end
      first = next_id;
      for (int index = 0; index < 12; index++)
        void'(send(stream, pages[index], RACE_LEAD));
      core_wait(RACE_LEAD + offset);
      commit_cycle = cycle;
      commit_stream(stream, race_new);
      wait_idle(3000, what);
      race_check(first, 12, offset, commit_cycle, what);
    endtask

    // A and B two-stage with their own VMIDs. Pages 0 to 3 hit in the
    // stage-1 cache and miss in the stage-2 cache, because pages 4 to 7
    // map to IPAs of the same stage-2 set and are filled after them. Eight
    // bypass walks of another stream wait for the AR channel meanwhile, so
    // every walk slot is busy until the reads are released.
    static task race_walk_trial(int trial, int stream, int offset);
      logic [35:0] pages [8];
      logic [35:0] ipas  [8];
      logic [35:0] block [WALK_SLOTS];
      int          first;
      int          commit_cycle;
      string       what;
      what = $sformatf("commit race, stage-2 miss trial %0d", trial);
      for (int index = 0; index < 8; index++) begin
        pages[index] = RACE_VA + 36'h10_0000 + 36'(trial * 'h10 + index);
        ipas[index]  = RACE_IPA + 36'h10_0000 + 36'(trial * 'h400 + index * 'h80 + 8 * (trial % 16) + (trial / 16) % 4);
        race_map(pages[index], ipas[index], RACE_IPA + 36'h20_0000 + 36'(trial * 'h10 + index), index % 2 == 0);
      end
      for (int index = 0; index < WALK_SLOTS; index++) begin
        block[index] = RACE_BLOCKER + 36'(trial * 'h10 + index);
        ptw_model::map_stage2(race_blocker.s2_base, {block[index], 12'h000}, {pa_of(block[index], 4), 12'h000},
                              s2_attr_of(block[index], 4), 3);
      end

      // Warm stage 1, then push pages 0 to 3 out of the stage-2 set
      for (int index = 0; index < 4; index++)
        void'(send(stream, pages[index]));
      wait_idle(2000, what);
      for (int index = 4; index < 8; index++)
        void'(send(stream, pages[index]));
      wait_idle(2000, what);
      core_wait(20);

      // Every walk slot waits for arready
      axi_arready_pct = 0;
      for (int index = 0; index < WALK_SLOTS; index++)
        void'(send(BLOCK_STREAM, block[index]));
      core_wait(40);

      first = next_id;
      for (int index = 0; index < 4; index++)
        void'(send(stream, pages[index], RACE_LEAD));
      fork
        begin
          core_wait(RACE_LEAD + offset);
          commit_cycle = cycle;
          commit_stream(stream, race_new);
        end
        begin
          core_wait(RACE_LEAD + RACE_RELEASE);
          axi_arready_pct = 100;
        end
      join
      wait_idle(3000, what);
      for (int id = first; id < first + 4; id++)
        if (requests[id].leave_cycle - requests[id].accept_cycle > 6)
          race_parked++;
        else
          race_direct++;
      race_check(first, 4, offset, commit_cycle, what);
    endtask

    static task test_commit_race();
      int          trial;
      int          stream;
      logic [15:0] armed;
      start_up();
      build_tables();
      race_whole_old = 0;
      race_whole_new = 0;
      race_split     = 0;
      race_parked    = 0;
      race_direct    = 0;
      axi_latency_min = 2;
      axi_latency_max = 2;
      axi_reorder     = 1'b0;

      // A bypassed, B two-stage
      race_old.s2_base = ptw_model::new_pa_page();
      race_old.s1_base = '0;
      race_old.vmid    = 8'd140;
      race_old.asid    = 16'h0140;
      race_old.bypass  = 1'b1;
      race_new.s2_base = ptw_model::new_pa_page();
      race_new.s1_base = ptw_model::new_stage1_table(race_new.s2_base);
      race_new.vmid    = 8'd141;
      race_new.asid    = 16'h0141;
      race_new.bypass  = 1'b0;
      race_sweep(-6, 16, 48, 80);
      trial = 0;
      while (trial < race_offsets.size()) begin
        armed = '0;
        for (stream = 0; stream < 16 && trial + stream < race_offsets.size(); stream++)
          armed[stream] = 1'b1;
        race_arm(armed);
        for (stream = 0; stream < 16; stream++)
          if (armed[stream]) begin
            race_bypass_trial(trial, stream, race_offsets[trial]);
            trial++;
          end
      end
      $display("commit race, bypass: %0d trials, %0d wholly A, %0d wholly B, %0d with both", trial, race_whole_old,
               race_whole_new, race_split);
      race_spread("commit race, bypass");

      // A and B two-stage with their own VMIDs, every walk slot busy
      race_whole_old = 0;
      race_whole_new = 0;
      race_split     = 0;
      race_blocker.s2_base = ptw_model::new_pa_page();
      race_blocker.s1_base = '0;
      race_blocker.vmid    = 8'd142;
      race_blocker.asid    = 16'h0142;
      race_blocker.bypass  = 1'b1;
      program_context(BLOCK_STREAM, race_blocker);
      race_old.s2_base = ptw_model::new_pa_page();
      race_old.s1_base = ptw_model::new_stage1_table(race_old.s2_base);
      race_old.vmid    = 8'd150;
      race_old.asid    = 16'h0150;
      race_old.bypass  = 1'b0;
      race_new.s2_base = ptw_model::new_pa_page();
      race_new.s1_base = ptw_model::new_stage1_table(race_new.s2_base);
      race_new.vmid    = 8'd151;
      race_new.asid    = 16'h0151;
      race_new.bypass  = 1'b0;
      race_sweep(-10, 6, 44, 80);
      trial = 0;
      while (trial < race_offsets.size()) begin
        armed = '0;
        for (stream = 0; stream < BLOCK_STREAM && trial + stream < race_offsets.size(); stream++)
          armed[stream] = 1'b1;
        race_arm(armed);
        for (stream = 0; stream < BLOCK_STREAM; stream++)
          if (armed[stream]) begin
            race_walk_trial(trial, stream, race_offsets[trial]);
            trial++;
          end
      end
      $display("commit race, stage-2 miss: %0d trials, %0d wholly A, %0d wholly B, %0d with both; %0d requests parked, %0d sent direct",
               trial, race_whole_old, race_whole_new, race_split, race_parked, race_direct);
      race_spread("commit race, stage-2 miss");
      if (race_direct > 0)
        fail($sformatf("commit race: %0d requests hit in the stage-2 cache, which the trials assume cold", race_direct));
      axi_latency_min = 4;
      axi_latency_max = 12;
      axi_reorder     = 1'b1;
    endtask

    // ========================================================================
    // Run: stage-2 walks of one page that start a few cycles apart
    // ========================================================================

    // Cold caches and reads answered in 1 cycle. Each IPA page that a trial
    // translates must be walked in stage 2 once, so every stage-2 descriptor
    // is read once for each page whose walk passes it.
    localparam logic [35:0] MERGE_VA = 36'h0_2400_0000;

    static int merge_expected [logic [47:0]];
    static int merge_gaps     [4];

    static function void merge_expect_path(logic [47:0] s2_base, logic [35:0] page);
      logic [47:0] table_base;
      logic [47:0] address;
      table_base = s2_base;
      for (int level = 0; level < 4; level++) begin
        address = {table_base[47:12], 12'h000} + {36'd0, ptw_model::level_index({page, 12'h000}, level), 3'b000};
        merge_expected[address] = (merge_expected.exists(address) ? merge_expected[address] : 0) + 1;
        table_base = {ptw_model::read_word(address)[47:12], 12'h000};
      end
    endfunction

    static function void merge_check(string what);
      foreach (merge_expected[address]) begin
        int reads;
        reads = axi_read_count.exists(address) ? axi_read_count[address] : 0;
        if (reads != merge_expected[address])
          fail($sformatf("%s: stage-2 descriptor %h read %0d times, expected %0d", what, address, reads,
                         merge_expected[address]));
      end
    endfunction

    static task test_merge_window();
      context_t    shared;
      context_t    walked;
      logic [35:0] page;
      logic [35:0] pages [2];
      int          first;
      int          gap;
      int          seen;
      string       what;
      result_t     result;
      logic [35:0] distinct [$];
      start_up();
      build_tables();
      axi_latency_min = 1;
      axi_latency_max = 1;

      // One page from streams 0, 1 and 2, which share a bypass context. The
      // second request follows the first by 0 to 3 idle cycles and the third
      // the second by 0 to 3 as well.
      shared.s2_base = ptw_model::new_pa_page();
      shared.s1_base = '0;
      shared.vmid    = 8'd60;
      shared.asid    = 16'h0060;
      shared.bypass  = 1'b1;
      for (int stream = 0; stream < 3; stream++)
        program_context(stream, shared);
      for (int index = 0; index < 4; index++)
        merge_gaps[index] = 0;
      for (int trial = 0; trial < 24; trial++) begin
        what = $sformatf("merge window, bypass trial %0d", trial);
        gap = trial % 4;
        page = MERGE_VA + 36'(trial * 'h81);
        ptw_model::map_stage2(shared.s2_base, {page, 12'h000}, {pa_of(page, 1), 12'h000}, s2_attr_of(page, 1), 3);
        merge_expected.delete();
        merge_expect_path(shared.s2_base, page);
        axi_read_count.delete();
        first = next_id;
        void'(send((trial / 4) % 3, page, 4));
        void'(send((trial / 4 + 1) % 3, page, 5 + gap));
        void'(send((trial / 4 + 2) % 3, page, 6 + gap + (trial / 4) % 4));
        wait_idle(1000, what);
        seen = requests[first + 1].accept_cycle - requests[first].accept_cycle - 1;
        if (seen >= 0 && seen < 4)
          merge_gaps[seen]++;
        if (trace)
          $display("%0d %s: accepted at %0d, %0d and %0d", cycle, what, requests[first].accept_cycle,
                   requests[first + 1].accept_cycle, requests[first + 2].accept_cycle);
        merge_check(what);
        core_wait(10);
      end
      foreach (merge_gaps[index])
        if (merge_gaps[index] < 4)
          fail($sformatf("merge window: %0d trials with the first two requests %0d cycles apart, expected 4 or more",
                         merge_gaps[index], index + 1));

      // Two pages under one level-3 table of a two-stage stream, each
      // trial under a VMID of its own so both caches are cold for it
      walked.s2_base = ptw_model::new_pa_page();
      walked.s1_base = ptw_model::new_stage1_table(walked.s2_base);
      walked.asid    = 16'h0061;
      walked.bypass  = 1'b0;
      for (int index = 0; index < 4; index++)
        merge_gaps[index] = 0;
      for (int trial = 0; trial < 16; trial++) begin
        what = $sformatf("merge window, two-stage trial %0d", trial);
        gap = trial % 4;
        walked.vmid = 8'(61 + trial);
        program_context(3, walked);
        pages[0] = MERGE_VA + 36'h1_0000 + 36'(trial * 'h200 + 3 * (trial / 4));
        pages[1] = pages[0] + 36'(1 + 'h41 * (trial / 4));
        merge_expected.delete();
        distinct.delete();
        for (int k = 0; k < 2; k++) begin
          ptw_model::map_stage1(walked, {pages[k], 12'h000}, {ipa_of(pages[k], 0), 12'h000}, s1_attr_of(pages[k], 0), 3);
          ptw_model::map_stage2(walked.s2_base, {ipa_of(pages[k], 0), 12'h000}, {pa_of(pages[k], 0), 12'h000},
                                s2_attr_of(pages[k], 0), 3);
        end
        for (int k = 0; k < 2; k++) begin
          result = ptw_model::translate(walked, {pages[k], 12'h000});
          for (int level = 0; level < result.table_count; level++)
            distinct.push_back(result.table_ipa[level]);
          distinct.push_back(result.ipa);
        end
        foreach (distinct[index]) begin
          bit repeated;
          repeated = 1'b0;
          for (int other = 0; other < index; other++)
            if (distinct[other] == distinct[index])
              repeated = 1'b1;
          if (!repeated)
            merge_expect_path(walked.s2_base, distinct[index]);
        end
        axi_read_count.delete();
        first = next_id;
        void'(send(3, pages[0], 4));
        void'(send(3, pages[1], 5 + gap));
        wait_idle(2000, what);
        seen = requests[first + 1].accept_cycle - requests[first].accept_cycle - 1;
        if (seen >= 0 && seen < 4)
          merge_gaps[seen]++;
        if (trace)
          $display("%0d %s: accepted at %0d and %0d", cycle, what, requests[first].accept_cycle,
                   requests[first + 1].accept_cycle);
        merge_check(what);
        core_wait(10);
      end
      foreach (merge_gaps[index])
        if (merge_gaps[index] < 3)
          fail($sformatf("merge window: %0d two-stage trials with the requests %0d cycles apart, expected 3 or more",
                         merge_gaps[index], index + 1));
      axi_latency_min = 4;
      axi_latency_max = 12;
    endtask

    // ========================================================================
    // Run selection
    // ========================================================================

    // Names joined by commas run one after the other in one run, each
    // from a reset of both domains
    static task run(string test_name);
      string rest;
      int    cut;
      rest = test_name;
      while (rest.len() > 0) begin
        cut = rest.len();
        for (int index = rest.len() - 1; index >= 0; index--)
          if (rest[index] == ",")
            cut = index;
        run_one(rest.substr(0, cut - 1));
        rest = cut < rest.len() ? rest.substr(cut + 1, rest.len() - 1) : "";
        if (rest.len() > 0) begin
          wait_idle(3000, test_name);
          bench_core_reset();
          latency_armed = 1'b0;
        end
      end
    endtask

    static task run_one(string test_name);
      case (test_name)
        "workload":     test_workload();
        "one_stream":   test_one_stream();
        "starve":       test_starve();
        "background":   test_background();
        "mixed":        test_mixed();
        "faults":       test_faults();
        "invalidate":   test_invalidate();
        "core_reset":   test_core_reset();
        "reg_reset":    test_reg_reset();
        "registers":    test_registers();
        "full_queue":   test_full_queue();
        "drain_rate":   test_drain_rate();
        "commit_race":  test_commit_race();
        "merge_window": test_merge_window();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

endpackage
