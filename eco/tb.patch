diff -ruN a/fakeram7_128x64.sv b/fakeram7_128x64.sv
--- a/fakeram7_128x64.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/fakeram7_128x64.sv	2026-12-23 02:59:23.531337287 +0000
@@ -0,0 +1,50 @@
+// ============================================================================
+// fakeram7_128x64.sv: 128x64 single-port RAM model with a bench port
+// ============================================================================
+
+module fakeram7_128x64 (
+  output logic [63:0] rd_out,
+  input  logic [6:0]  addr_in,
+  input  logic        we_in,
+  input  logic [63:0] wd_in,
+  input  logic        clk,
+  input  logic        ce_in
+);
+
+  logic [63:0] mem [0:127];
+
+  // Whole-word write, else read
+  // It is an always block rather than always_ff, because the bench port
+  // below also writes the array.
+  always @(posedge clk) begin
+    if (ce_in) begin
+      if (we_in) begin
+        mem[addr_in] <= wd_in;
+      end else begin
+        rd_out <= mem[addr_in];
+      end
+    end
+  end
+
+  // Bench port
+  // A bench reads a stored word, or inverts bits of it between clock edges
+  // to inject faults. It names the instance, so the port serves RTL and
+  // netlists alike.
+  string name;
+
+  initial begin
+    name = ptw_macro_port_pkg::plain_name($sformatf("%m"));
+    ptw_macro_port_pkg::macro_names.push_back(name);
+  end
+
+  always @(ptw_macro_port_pkg::access_event) begin
+    if (name == ptw_macro_port_pkg::access_macro) begin
+      if (ptw_macro_port_pkg::access_kind == ptw_macro_port_pkg::PORT_FLIP)
+        mem[ptw_macro_port_pkg::access_address] = mem[ptw_macro_port_pkg::access_address] ^
+                                                  ptw_macro_port_pkg::access_data;
+      ptw_macro_port_pkg::access_data = mem[ptw_macro_port_pkg::access_address];
+      ptw_macro_port_pkg::served_ticket = ptw_macro_port_pkg::access_ticket;
+    end
+  end
+
+endmodule
diff -ruN a/ptw_macro_port_pkg.sv b/ptw_macro_port_pkg.sv
--- a/ptw_macro_port_pkg.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/ptw_macro_port_pkg.sv	2026-12-23 02:59:23.531461560 +0000
@@ -0,0 +1,37 @@
+// ============================================================================
+// ptw_macro_port_pkg.sv: bench access to the macro model words
+// ============================================================================
+
+`timescale 1ns/1ps
+
+package ptw_macro_port_pkg;
+
+  localparam int PORT_READ  = 0;
+  localparam int PORT_FLIP  = 1;
+
+  // One access at a time, served by the macro model of that instance name
+  event        access_event;
+  string       access_macro   = "";
+  int          access_kind    = PORT_READ;
+  int          access_address = 0;
+  logic [63:0] access_data    = '0;
+  int          access_ticket  = 0;
+  int          served_ticket  = 0;
+
+  // Instance names of every model, with the separators of RTL
+  string       macro_names [$];
+
+  // A flat netlist names the macro in one escaped identifier, with slashes
+  // between the levels of the RTL
+  function automatic string plain_name(string text);
+    string result;
+    result = "";
+    for (int index = 0; index < text.len(); index++)
+      if (text[index] == "/")
+        result = {result, "."};
+      else if (text[index] != "\\" && text[index] != " ")
+        result = {result, text.substr(index, index)};
+    return result;
+  endfunction
+
+endpackage
diff -ruN a/ptw_parity_tests_pkg.sv b/ptw_parity_tests_pkg.sv
--- a/ptw_parity_tests_pkg.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/ptw_parity_tests_pkg.sv	2026-12-23 02:59:30.830494840 +0000
@@ -0,0 +1,932 @@
+// ============================================================================
+// ptw_parity_tests_pkg.sv: stage-2 parity check and PARITY_ERRORS tests
+// ============================================================================
+
+// Delays follow the clock period given at run time
+/* verilator lint_off ZERODLY */
+
+`timescale 1ns/1ps
+
+package ptw_parity_tests_pkg;
+
+  import ptw_model_pkg::*;
+  import ptw_tb_pkg::*;
+  import ptw_tests_pkg::*;
+
+  // Watchdog of the run, raised by the saturation test
+  real run_limit_ns = 150_000.0;
+
+  class ptw_parity_tests extends ptw_tests;
+
+    // ========================================================================
+    // Stage-2 macro words
+    // ========================================================================
+
+    localparam int COUNT_LIMIT = 'hFFFF;
+    localparam int BATCH       = 8;
+
+    static string tag_macro  [4];
+    static string data_macro [4];
+
+    static function bit ends_with(string text, string tail);
+      if (text.len() < tail.len())
+        return 1'b0;
+      return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
+    endfunction
+
+    // The RTL names a model ptw_tb.dut.u_s2_cache.u_tag0.u_macro. The
+    // gate-level run flattens the netlist into one instance name with a
+    // prefix of its own (ptw_tb.dut.u_u_s2_cache.u_tag0.u_macro in the
+    // ECO's sign-off), so the path may follow a dot or an underscore.
+    // Exactly one model must match either way.
+    static function string model_of(string macro);
+      string found;
+      string names;
+      int    found_count;
+      found = "";
+      names = "";
+      found_count = 0;
+      foreach (ptw_macro_port_pkg::macro_names[index]) begin
+        if (ends_with(ptw_macro_port_pkg::macro_names[index], {".", macro, ".u_macro"}) ||
+            ends_with(ptw_macro_port_pkg::macro_names[index], {"_", macro, ".u_macro"})) begin
+          found = ptw_macro_port_pkg::macro_names[index];
+          found_count++;
+        end
+        names = {names, " ", ptw_macro_port_pkg::macro_names[index]};
+      end
+      if (found_count != 1)
+        fail($sformatf("%0d macro models named %s, expected 1; models:%s", found_count, macro, names));
+      return found;
+    endfunction
+
+    static function void find_macros();
+      for (int way = 0; way < 4; way++) begin
+        tag_macro[way]  = model_of($sformatf("u_s2_cache.u_tag%0d", way));
+        data_macro[way] = model_of($sformatf("u_s2_cache.u_data%0d", way));
+      end
+    endfunction
+
+    static task macro_access(string macro, int kind, int address, inout logic [63:0] data);
+      ptw_macro_port_pkg::access_macro   = macro;
+      ptw_macro_port_pkg::access_kind    = kind;
+      ptw_macro_port_pkg::access_address = address;
+      ptw_macro_port_pkg::access_data    = data;
+      ptw_macro_port_pkg::access_ticket++;
+      -> ptw_macro_port_pkg::access_event;
+      wait (ptw_macro_port_pkg::served_ticket == ptw_macro_port_pkg::access_ticket);
+      data = ptw_macro_port_pkg::access_data;
+
+      // One access per time step keeps a scan of all sets from looping
+      // inside one step
+      #(0.001);
+    endtask
+
+    static task read_tag(int set, int way, output logic [63:0] word);
+      word = '0;
+      macro_access(tag_macro[way], ptw_macro_port_pkg::PORT_READ, set, word);
+    endtask
+
+    static task read_data(int set, int way, output logic [63:0] word);
+      word = '0;
+      macro_access(data_macro[way], ptw_macro_port_pkg::PORT_READ, set, word);
+    endtask
+
+    // Flips one bit of an entry: bits 0 to 63 of the data word, then 64 to
+    // 127 for bits 0 to 63 of the tag word
+    static task flip_entry(int set, int way, int position);
+      logic [63:0] word;
+      word = 64'd1 << (position % 64);
+      if (position < 64)
+        macro_access(data_macro[way], ptw_macro_port_pkg::PORT_FLIP, set, word);
+      else
+        macro_access(tag_macro[way], ptw_macro_port_pkg::PORT_FLIP, set, word);
+    endtask
+
+    // ========================================================================
+    // Entries of a page
+    // ========================================================================
+
+    typedef struct {
+      int          stream;
+      logic [35:0] page;
+      logic [35:0] ipa;
+      int          set;
+      logic [37:0] key;
+      int          way;
+      logic [63:0] tag;
+      logic [63:0] data;
+    } entry_t;
+
+    static function logic [37:0] key_of(logic [7:0] vmid, logic [35:0] ipa);
+      return {ipa[35:7], vmid, 1'b1};
+    endfunction
+
+    static function entry_t entry_of(int stream, logic [35:0] page);
+      entry_t entry;
+      entry.stream = stream;
+      entry.page   = page;
+      entry.ipa    = ptw_model::translate(contexts[stream], {page, 12'h000}).ipa;
+      entry.set    = int'(entry.ipa[6:0]);
+      entry.key    = key_of(contexts[stream].vmid, entry.ipa);
+      entry.way    = -1;
+      entry.tag    = '0;
+      entry.data   = '0;
+      return entry;
+    endfunction
+
+    // The way that holds a valid tag equal to the key, or -1
+    static task find_way(int set, logic [37:0] key, output int way);
+      logic [63:0] word;
+      way = -1;
+      for (int w = 0; w < 4; w++) begin
+        read_tag(set, w, word);
+        if (word[37:0] == key) begin
+          if (way >= 0)
+            fail($sformatf("set %0d holds tag %h in ways %0d and %0d", set, key, way, w));
+          way = w;
+        end
+      end
+    endtask
+
+    // Locates a cached entry and keeps its good words
+    static task locate(inout entry_t entry, input string what);
+      find_way(entry.set, entry.key, entry.way);
+      if (entry.way < 0) begin
+        fail($sformatf("%s: tag %h not held in stage-2 set %0d", what, entry.key, entry.set));
+        return;
+      end
+      read_tag(entry.set, entry.way, entry.tag);
+      read_data(entry.set, entry.way, entry.data);
+      if ((^entry.tag) ^ (^entry.data))
+        fail($sformatf("%s: entry in set %0d way %0d has odd parity before any flip", what, entry.set, entry.way));
+      if (entry.tag[62:38] != '0 || entry.data[63:46] != '0)
+        fail($sformatf("%s: unused bits of set %0d way %0d are not 0: tag %h data %h", what, entry.set, entry.way,
+                       entry.tag, entry.data));
+    endtask
+
+    // The way holds the entry's good words again
+    static task expect_entry(entry_t entry, string what);
+      logic [63:0] tag;
+      logic [63:0] data;
+      read_tag(entry.set, entry.way, tag);
+      read_data(entry.set, entry.way, data);
+      if (tag != entry.tag || data != entry.data)
+        fail($sformatf("%s: set %0d way %0d holds tag %h data %h, expected %h %h", what, entry.set, entry.way, tag,
+                       data, entry.tag, entry.data));
+    endtask
+
+    // Words of each set before its flip
+    static logic [63:0] saved_tag  [128][4];
+    static logic [63:0] saved_data [128][4];
+
+    static task save_set(int set);
+      for (int way = 0; way < 4; way++) begin
+        read_tag(set, way, saved_tag[set][way]);
+        read_data(set, way, saved_data[set][way]);
+      end
+    endtask
+
+    // Ways other than the named one are unchanged since save_set
+    static task expect_others(int set, int way, string what);
+      logic [63:0] tag;
+      logic [63:0] data;
+      for (int w = 0; w < 4; w++)
+        if (w != way) begin
+          read_tag(set, w, tag);
+          read_data(set, w, data);
+          if (tag != saved_tag[set][w] || (tag[0] && data != saved_data[set][w]))
+            fail($sformatf("%s: set %0d way %0d changed from %h %h to %h %h", what, set, w, saved_tag[set][w],
+                           saved_data[set][w], tag, data));
+        end
+    endtask
+
+    // No set holds two valid equal tags
+    static task expect_single_copies(string what);
+      logic [63:0] tags [4];
+      for (int set = 0; set < 128; set++) begin
+        for (int way = 0; way < 4; way++)
+          read_tag(set, way, tags[way]);
+        for (int a = 0; a < 4; a++)
+          for (int b = a + 1; b < 4; b++)
+            if (tags[a][0] && tags[b][0] && tags[a][37:0] == tags[b][37:0])
+              fail($sformatf("%s: set %0d holds tag %h in ways %0d and %0d", what, set, tags[a][37:0], a, b));
+      end
+    endtask
+
+    // ========================================================================
+    // Requests and the count
+    // ========================================================================
+
+    static task read_count(output int count);
+      logic [31:0] data;
+      reg_read_word(REG_PARITY_ERRORS, data);
+      if (data[31:16] != '0)
+        fail($sformatf("PARITY_ERRORS reads %h, bits 31:16 set", data));
+      count = int'(data[15:0]);
+    endtask
+
+    static task expect_count(int count, string what);
+      reg_expect(REG_PARITY_ERRORS, 32'(count), what);
+    endtask
+
+    // The bench must not predict a hit on an entry that fails
+    static function void forget_entry(entry_t entry);
+      logic [63:0] key;
+      key = s2_key(contexts[entry.stream], entry.ipa);
+      if (warm_since.exists(key))
+        warm_since.delete(key);
+    endfunction
+
+    // One request that must miss, with the reads it made
+    static task expect_walk(entry_t entry, int reads, string what);
+      int id;
+      int earlier;
+      earlier = axi_reads;
+      id = send(entry.stream, entry.page);
+      requests[id].expect_miss = 1'b1;
+      wait_done(id, 3000, what);
+      core_wait(30);
+      if (axi_reads - earlier != reads)
+        fail($sformatf("%s: %0d descriptor reads, expected %0d", what, axi_reads - earlier, reads));
+    endtask
+
+    // Requests that must hit, each in six cycles
+    static int hit_latency_worst;
+
+    static task expect_hits(entry_t entry, int count, string what);
+      int ids [$];
+      int latency;
+      core_wait(30);
+      for (int index = 0; index < count; index++)
+        ids.push_back(send(entry.stream, entry.page));
+      wait_done(ids[count - 1], 2000, what);
+      foreach (ids[index]) begin
+        latency = requests[ids[index]].leave_cycle - requests[ids[index]].accept_cycle;
+        if (latency > hit_latency_worst)
+          hit_latency_worst = latency;
+        if (latency != 6)
+          fail($sformatf("%s: %s took %0d cycles, expected a hit in six", what, describe(ids[index]), latency));
+      end
+    endtask
+
+    // Flip, one walk, refill into the failing way, then hits
+    static task flip_and_refill(int stream, logic [35:0] page, int position, int added, string what);
+      entry_t entry;
+      int     count_before;
+      entry = entry_of(stream, page);
+      locate(entry, what);
+      if (entry.way < 0)
+        return;
+      save_set(entry.set);
+      read_count(count_before);
+      flip_entry(entry.set, entry.way, position);
+      forget_entry(entry);
+      expect_walk(entry, 4, what);
+      expect_entry(entry, {what, ", refill"});
+      expect_others(entry.set, entry.way, what);
+      expect_count(count_before + added, what);
+      expect_hits(entry, 4, {what, ", after the refill"});
+      expect_count(count_before + added, {what, ", after the hits"});
+    endtask
+
+    // ========================================================================
+    // One flipped bit of a matching entry
+    // ========================================================================
+
+    static task data_flip();
+      entry_t entry;
+      int     count;
+      int     count_before;
+
+      // Data word bit 17, bypass stream 1
+      entry = entry_of(1, page_of(1, 0));
+      locate(entry, "data flip");
+      save_set(entry.set);
+      expect_count(0, "before the first flip");
+      flip_entry(entry.set, entry.way, 17);
+      forget_entry(entry);
+      expect_walk(entry, 4, "data flip");
+      expect_entry(entry, "data flip, refill");
+      expect_others(entry.set, entry.way, "data flip");
+      read_count(count);
+      $display("FIGURE parity_errors_counted %0d", count);
+      if (count != 1)
+        fail($sformatf("one flipped data bit counted %0d, expected 1", count));
+      hit_latency_worst = 0;
+      expect_hits(entry, 8, "data flip, after the refill");
+      $display("FIGURE parity_hit_latency_cycles %0d", hit_latency_worst);
+      expect_count(1, "data flip, after the hits");
+
+      // Only 0x03 carries the count, and writes to it are ignored
+      reg_expect(REG_ID, ID_VALUE, "ID beside a count");
+      reg_expect(8'h01, 32'h2, "STATUS beside a count");
+      reg_expect(8'h02, 32'h0, "COMMAND beside a count");
+      reg_expect(8'h07, shadow_mirror[3], "SHADOW_S2_BASE_HI beside a count");
+      reg_expect(8'h0B, 32'h0, "FAULTED_STREAMS beside a count");
+      reg_expect(8'h13, 32'h0, "LOG_DATA2 beside a count");
+      reg_expect(8'h23, 32'h0, "address 0x23 beside a count");
+      reg_expect(8'h43, {28'd0, plan[0].s2_base[47:44]}, "CONTEXT 0 S2_BASE_HI beside a count");
+      reg_expect(8'h83, 32'h0, "address 0x83 beside a count");
+      reg_write_word(REG_PARITY_ERRORS, 32'hFFFF_FFFF);
+      reg_write_word(REG_PARITY_ERRORS, 32'h0);
+      expect_count(1, "after writes to PARITY_ERRORS");
+
+      // Data word bits 0 and 63, two-stage streams with a stage-1 hit
+      flip_and_refill(0, page_of(0, 0), 0, 1, "data flip bit 0, two-stage");
+      flip_and_refill(2, page_of(2, 1), 63, 1, "data flip bit 63, two-stage");
+      read_count(count_before);
+
+      // Three requests before the refill add 3, and their walks merge
+      entry = entry_of(3, page_of(3, 1));
+      locate(entry, "three requests");
+      flip_entry(entry.set, entry.way, 40);
+      forget_entry(entry);
+      for (int index = 0; index < 3; index++)
+        requests[send(3, entry.page)].expect_miss = 1'b1;
+      wait_idle(3000, "three requests");
+      core_wait(30);
+      expect_entry(entry, "three requests, refill");
+      read_count(count);
+      if (count - count_before != 3)
+        fail($sformatf("three requests before the refill added %0d, expected 3", count - count_before));
+      expect_hits(entry, 2, "three requests, after the refill");
+    endtask
+
+    // ========================================================================
+    // One flipped tag bit
+    // ========================================================================
+
+    static task tag_flip();
+      entry_t      entry;
+      entry_t      moved;
+      logic [35:0] flipped;
+      int          count_before;
+
+      // Bits that are not compared: the parity bit and an unused bit
+      flip_and_refill(3, page_of(3, 0), 64 + 63, 1, "tag flip bit 63");
+      flip_and_refill(5, page_of(5, 0), 64 + 50, 1, "tag flip bit 50");
+      flip_and_refill(4, page_of(4, 0), 64 + 38, 1, "tag flip bit 38, two-stage");
+
+      // Valid bit: the request misses without a count
+      entry = entry_of(9, page_of(9, 0));
+      locate(entry, "valid bit flip");
+      read_count(count_before);
+      flip_entry(entry.set, entry.way, 64);
+      forget_entry(entry);
+      expect_walk(entry, 4, "valid bit flip");
+      expect_count(count_before, "valid bit flip");
+      expect_single_copies("valid bit flip");
+      expect_hits(entry, 2, "valid bit flip, after the fill");
+
+      // IPA[47]: the old address misses without a count, and the flipped
+      // address later finds the failing way, counts and refills it
+      entry = entry_of(11, page_of(11, 0));
+      locate(entry, "compared bit flip");
+      flip_entry(entry.set, entry.way, 64 + 37);
+      forget_entry(entry);
+      expect_walk(entry, 4, "compared bit flip");
+      expect_count(count_before, "compared bit flip");
+      expect_single_copies("compared bit flip");
+      flipped = entry.page ^ 36'h8_0000_0000;
+      map_page(11, flipped, 0);
+      moved = entry_of(11, flipped);
+      find_way(moved.set, moved.key, moved.way);
+      if (moved.way != entry.way)
+        fail($sformatf("flipped tag found in way %0d, expected %0d", moved.way, entry.way));
+      expect_walk(moved, 4, "flipped address");
+      expect_count(count_before + 1, "flipped address");
+      locate(moved, "flipped address, refill");
+      if (moved.way != entry.way)
+        fail($sformatf("flipped address refilled way %0d, expected %0d", moved.way, entry.way));
+      expect_hits(moved, 2, "flipped address, after the refill");
+      expect_hits(entry, 2, "compared bit flip, old address");
+    endtask
+
+    // ========================================================================
+    // Failing ways that do not match
+    // ========================================================================
+
+    static task other_way_flip();
+      entry_t near;
+      entry_t far;
+      int     count_before;
+
+      // Stream 7 pages 0 and 128 share a set; the failing way is not looked up
+      near = entry_of(7, page_of(7, 0));
+      far  = entry_of(7, page_of(7, 128));
+      locate(near, "other way flip");
+      locate(far, "other way flip");
+      read_count(count_before);
+      flip_entry(far.set, far.way, 5);
+      forget_entry(far);
+      expect_hits(near, 4, "other way flip");
+      expect_count(count_before, "other way flip");
+      expect_walk(far, 4, "other way flip, failing page");
+      expect_entry(far, "other way flip, refill");
+      expect_count(count_before + 1, "other way flip, failing page");
+    endtask
+
+    // ========================================================================
+    // Failing ways in one set
+    // ========================================================================
+
+    static task two_way_flip();
+      entry_t entries [4];
+      int     positions [4] = '{11, 52, 64 + 45, 64 + 62};
+      int     count_before;
+
+      // Two of three ways of stream 13's set fail; each lookup adds one
+      for (int k = 0; k < 3; k++) begin
+        entries[k] = entry_of(13, page_of(13, 128 * k));
+        locate(entries[k], "two way flip");
+      end
+      read_count(count_before);
+      flip_entry(entries[0].set, entries[0].way, 30);
+      flip_entry(entries[1].set, entries[1].way, 64 + 60);
+      forget_entry(entries[0]);
+      forget_entry(entries[1]);
+      expect_hits(entries[2], 2, "two way flip, good way");
+      expect_count(count_before, "two way flip, good way");
+      expect_walk(entries[0], 4, "two way flip, first page");
+      expect_count(count_before + 1, "two way flip, first page");
+      expect_walk(entries[1], 4, "two way flip, second page");
+      expect_count(count_before + 2, "two way flip, second page");
+      expect_entry(entries[0], "two way flip, first refill");
+      expect_entry(entries[1], "two way flip, second refill");
+
+      // All four ways of stream 15's set fail, one lookup after the other
+      for (int k = 0; k < 4; k++) begin
+        entries[k] = entry_of(15, page_of(15, 128 * k));
+        locate(entries[k], "four way flip");
+      end
+      read_count(count_before);
+      for (int k = 0; k < 4; k++) begin
+        flip_entry(entries[k].set, entries[k].way, positions[k]);
+        forget_entry(entries[k]);
+      end
+      for (int k = 0; k < 4; k++) begin
+        expect_walk(entries[k], 4, $sformatf("four way flip, page %0d", k));
+        expect_count(count_before + k + 1, $sformatf("four way flip, page %0d", k));
+        expect_entry(entries[k], $sformatf("four way flip, refill %0d", k));
+      end
+      for (int k = 0; k < 4; k++)
+        expect_hits(entries[k], 1, $sformatf("four way flip, page %0d after the refills", k));
+    endtask
+
+    // ========================================================================
+    // Tags with every compared bit set
+    // ========================================================================
+
+    // Stream 3 takes VMID 0xFF, and two sets take four pages each whose
+    // IPA[47:19] is all ones but one bit, a different bit in each way of
+    // the two sets. Every compared tag bit is then 1 in some entry of every
+    // way, and each entry must hit.
+    static task full_tags();
+      context_t    wide;
+      entry_t      entry;
+      logic [35:0] pages [8];
+      logic [37:0] seen [4];
+      wide = plan[3];
+      wide.vmid = 8'hFF;
+      program_context(3, wide);
+      plan[3] = wide;
+      for (int w = 0; w < 4; w++) begin
+        pages[w]     = {~(29'd1 << w), 7'h55};
+        pages[w + 4] = {~(29'd1 << ((w + 1) % 4)), 7'h56};
+      end
+      for (int k = 0; k < 8; k++) begin
+        map_page(3, pages[k], 0);
+        wait_done(send(3, pages[k]), 2000, "full tags");
+      end
+      for (int w = 0; w < 4; w++)
+        seen[w] = '0;
+      for (int k = 0; k < 8; k++) begin
+        entry = entry_of(3, pages[k]);
+        locate(entry, "full tags");
+        if (entry.way >= 0)
+          seen[entry.way] |= entry.tag[37:0];
+        expect_hits(entry, 2, "full tags");
+      end
+      for (int w = 0; w < 4; w++)
+        if (seen[w] != '1)
+          $display("full tags: compared bits %h set in way %0d", seen[w], w);
+      plan[3] = standard_context(3);
+      program_context(3, plan[3]);
+    endtask
+
+    // ========================================================================
+    // A flip right after a refill
+    // ========================================================================
+
+    // The page is flipped first after four fills of other pages, and then
+    // again as soon as its refill is written, with no fill in between. The
+    // second walk looks up once more, and walker lookups add nothing, so
+    // each request adds one.
+    static task recent_refill_flip();
+      entry_t entry;
+      int     count_before;
+      wait_done(send(5, page_of(5, 1)), 2000, "warm-up before a refill");
+      for (int n = 2; n < 6; n++) begin
+        map_page(5, page_of(5, n), 0);
+        void'(send(5, page_of(5, n)));
+      end
+      wait_idle(2000, "four other fills");
+      flip_and_refill(5, page_of(5, 1), 9, 1, "flip before a refill");
+      entry = entry_of(5, page_of(5, 1));
+      locate(entry, "flip right after a refill");
+      read_count(count_before);
+      flip_entry(entry.set, entry.way, 10);
+      forget_entry(entry);
+      expect_walk(entry, 4, "flip right after a refill");
+      expect_entry(entry, "flip right after a refill, refill");
+      expect_count(count_before + 1, "flip right after a refill");
+    endtask
+
+    // ========================================================================
+    // Entries that only walker lookups find
+    // ========================================================================
+
+    static task walker_only_flip();
+      entry_t      entry;
+      result_t     result;
+      logic [35:0] page;
+      int          count_before;
+      int          earlier;
+      int          id;
+
+      // A fresh page beside warm page 0 of stream 6: its walk looks up the
+      // level 3 table's IPA page, which fails, is walked and refilled, and
+      // adds nothing
+      page = page_of(6, 'h20);
+      map_page(6, page, 0);
+      result = ptw_model::translate(contexts[6], {page, 12'h000});
+      entry = entry_of(6, page);
+      entry.ipa = result.table_ipa[3];
+      entry.set = int'(entry.ipa[6:0]);
+      entry.key = key_of(contexts[6].vmid, entry.ipa);
+      locate(entry, "table flip");
+      read_count(count_before);
+      flip_entry(entry.set, entry.way, 23);
+      earlier = axi_reads;
+      id = send(6, page);
+      requests[id].expect_miss = 1'b1;
+      wait_done(id, 3000, "table flip");
+      core_wait(30);
+      expect_entry(entry, "table flip, refill");
+      expect_count(count_before, "table flip");
+      if (axi_reads - earlier != 12)
+        fail($sformatf("table flip: %0d descriptor reads, expected 12", axi_reads - earlier));
+
+      // Stream 2 shares stream 0's stage-1 tables and VMID, but not its
+      // ASID, so its request for stream 0's page 0 misses in stage 1 and
+      // only its walk looks up the failing IPA page
+      entry = entry_of(0, page_of(0, 0));
+      locate(entry, "stage-1 miss");
+      flip_entry(entry.set, entry.way, 64 + 55);
+      forget_entry(entry);
+      earlier = axi_reads;
+      id = send(2, page_of(0, 0));
+      requests[id].expect_miss = 1'b1;
+      wait_done(id, 3000, "stage-1 miss");
+      core_wait(30);
+      expect_entry(entry, "stage-1 miss, refill");
+      expect_count(count_before, "stage-1 miss");
+      if (axi_reads - earlier != 8)
+        fail($sformatf("stage-1 miss: %0d descriptor reads, expected 8", axi_reads - earlier));
+      expect_hits(entry, 2, "stage-1 miss, after the refill");
+    endtask
+
+    // ========================================================================
+    // Resets and the count
+    // ========================================================================
+
+    // The count survives a register reset and is read in its first cycle
+    static task register_reset_read(int count, string what);
+      logic [31:0] data;
+      bit          acked;
+      repeat (3) reg_tick();
+      #(1.7);
+      drive_rst_reg_n = 1'b0;
+      -> drive_event;
+      reg_reset_release();
+      reg_access(1'b0, REG_PARITY_ERRORS, 32'd0, data, acked);
+      if (!acked || data != 32'(count))
+        fail($sformatf("%s: PARITY_ERRORS in the first cycle after a register reset: acked %0d data %h, expected %h",
+                       what, acked, data, count));
+    endtask
+
+    // A core reset clears the count, read inside it and in the first cycle
+    // after it
+    static task core_reset_read(string what);
+      logic [31:0] data;
+      bit          acked;
+      bit          access_done;
+      int          release_cycle;
+      int          ack_cycle;
+
+      // Read raised inside the reset, acknowledged after it
+      drive_rst_core_n = 1'b0;
+      -> drive_event;
+      bench_core_reset();
+      for (int s = 0; s < 16; s++)
+        pending[s].delete();
+      repeat (2) reg_tick();
+      access_done = 1'b0;
+      fork
+        begin
+          reg_access(1'b0, REG_PARITY_ERRORS, 32'd0, data, acked);
+          ack_cycle = cycle;
+          access_done = 1'b1;
+        end
+      join_none
+      core_wait(30);
+      #(0.3 * core_period);
+      drive_rst_core_n = 1'b1;
+      -> drive_event;
+      release_cycle = cycle;
+      while (!access_done)
+        reg_tick();
+      if (!acked || data != 32'h0 || ack_cycle <= release_cycle)
+        fail($sformatf("%s: PARITY_ERRORS read in core reset: acked %0d at %0d, reset ended %0d, data %h", what,
+                       acked, ack_cycle, release_cycle, data));
+
+      // Read raised in the first clk_reg cycle after a second reset
+      core_wait(10);
+      drive_rst_core_n = 1'b0;
+      -> drive_event;
+      bench_core_reset();
+      core_wait(30);
+      #(0.3 * core_period);
+      drive_rst_core_n = 1'b1;
+      -> drive_event;
+      reg_access(1'b0, REG_PARITY_ERRORS, 32'd0, data, acked);
+      if (!acked || data != 32'h0)
+        fail($sformatf("%s: PARITY_ERRORS in the first cycle after a core reset: acked %0d data %h", what, acked, data));
+      wait_sweep(what);
+    endtask
+
+    // No stage-2 tag word is valid after a sweep, and after the sweep of a
+    // core reset every tag word is 0
+    static task expect_swept(bit whole_word, string what);
+      logic [63:0] word;
+      int          left;
+      left = 0;
+      for (int set = 0; set < 128; set++)
+        for (int way = 0; way < 4; way++) begin
+          read_tag(set, way, word);
+          if (whole_word ? word != '0 : word[0])
+            left++;
+        end
+      if (left != 0)
+        fail($sformatf("%s: %0d stage-2 tag words left after the sweep", what, left));
+    endtask
+
+    // A failing entry that a sweep clears is never counted
+    static task sweep_clears(bit core_reset);
+      entry_t entry;
+      string  what;
+      what = core_reset ? "flip before a core reset" : "flip before an invalidate";
+      entry = entry_of(1, page_of(1, 2));
+      locate(entry, what);
+      flip_entry(entry.set, entry.way, 44);
+      if (core_reset) begin
+        core_reset_read(what);
+        expect_swept(1'b1, what);
+        program_plan(16'h0000);
+      end else begin
+        invalidate_active = 1'b1;
+        caches_cleared();
+        reg_write_word(REG_COMMAND, 32'h1);
+        wait_sweep(what);
+        invalidate_active = 1'b0;
+        expect_swept(1'b0, what);
+      end
+      expect_walk(entry, 4, what);
+      find_way(entry.set, entry.key, entry.way);
+      if (entry.way < 0)
+        fail($sformatf("%s: page not filled after the sweep", what));
+    endtask
+
+    // ========================================================================
+    // Saturation at 0xFFFF
+    // ========================================================================
+
+    // The pool fills all four ways of 32 sets with pages of the bypass
+    // streams. A batch is one flip and a number of requests to its page,
+    // sent back to back. Each request whose request lookup comes before the
+    // refill adds one, so a batch of n adds 1 to n, and a batch of one adds
+    // exactly 1. A page is flipped again only after its batch has left and
+    // its refill is written, so each flip is the only one in its entry.
+    static int          pool_stream [128];
+    static logic [35:0] pool_page   [128];
+    static int          pool_set    [128];
+    static int          pool_way    [128];
+    static logic [37:0] pool_key    [128];
+    static int          pool_last   [128];
+    static int          pool_flips;
+    static int          pool_next;
+
+    static task pool_setup();
+      entry_t entry;
+      for (int index = 0; index < 128; index++) begin
+        pool_stream[index] = 1 + 2 * (index % 8);
+        pool_page[index]   = page_of(pool_stream[index], (index / 8) % 4 + 128 * (index / 32));
+        map_page(pool_stream[index], pool_page[index], 0);
+        void'(send(pool_stream[index], pool_page[index]));
+      end
+      wait_idle(6000, "saturation pool");
+      core_wait(40);
+      for (int index = 0; index < 128; index++) begin
+        entry = entry_of(pool_stream[index], pool_page[index]);
+        locate(entry, "saturation pool");
+        pool_set[index]  = entry.set;
+        pool_way[index]  = entry.way;
+        pool_key[index]  = entry.key;
+        pool_last[index] = -1;
+      end
+      pool_flips = 0;
+      pool_next = 0;
+    endtask
+
+    // Sends batches until the most that they can add reaches limit, then
+    // waits for them. Pages are taken in turn, so a page flipped again has
+    // seen many other fills since its own refill.
+    static task pool_send(int limit, int size, string what);
+      logic [63:0] tag;
+      logic [63:0] data;
+      int          most;
+      int          position;
+      int          waited;
+      int          id;
+      most = 0;
+      waited = 0;
+      while (most + size <= limit) begin
+        for (int step = 0; step < 128 && most + size <= limit; step++) begin
+          int index;
+          index = (pool_next + step) % 128;
+          if (pool_last[index] >= 0 && !requests[pool_last[index]].done)
+            continue;
+          read_tag(pool_set[index], pool_way[index], tag);
+          read_data(pool_set[index], pool_way[index], data);
+          if (tag[37:0] != pool_key[index] || ((^tag) ^ (^data)))
+            continue;
+          position = pool_flips % 90;
+          position = position < 64 ? position : position + 38;
+          flip_entry(pool_set[index], pool_way[index], position);
+          pool_flips++;
+          id = send(pool_stream[index], pool_page[index]);
+          requests[id].expect_miss = 1'b1;
+          for (int k = 1; k < size; k++)
+            id = send(pool_stream[index], pool_page[index]);
+          pool_last[index] = id;
+          pool_next = (index + 1) % 128;
+          most += size;
+        end
+        core_wait(1);
+        waited++;
+        if (waited > 20 * limit + 2000) begin
+          fail($sformatf("%s: batches adding at most %0d of %0d sent", what, most, limit));
+          return;
+        end
+      end
+      wait_idle(20000, what);
+      core_wait(30);
+    endtask
+
+    // Every request that counts costs a walk, so 65,535 of them take about
+    // 4 pipeline slots each, and the run is long.
+    static task saturation();
+      int count;
+      int start;
+      int rounds;
+      run_limit_ns = 600_000.0;
+      pool_setup();
+      latency_armed = 1'b0;
+      axi_latency_min = 1;
+      axi_latency_max = 1;
+      axi_reorder = 1'b0;
+
+      // Batches up to 64 below 0xFFFC, single requests up to 0xFFFC
+      read_count(count);
+      start = cycle;
+      rounds = 0;
+      while (COUNT_LIMIT - 3 - count >= 64 && rounds < 40) begin
+        pool_send(COUNT_LIMIT - 3 - count, BATCH, "saturation");
+        read_count(count);
+        rounds++;
+      end
+      pool_send(COUNT_LIMIT - 3 - count, 1, "saturation");
+      $display("saturation: %0d flips in %0d cycles", pool_flips, cycle - start);
+      expect_count(COUNT_LIMIT - 3, "below the limit");
+
+      // Across the limit one request at a time
+      pool_send(1, 1, "saturation");
+      expect_count(COUNT_LIMIT - 2, "below the limit");
+      pool_send(1, 1, "saturation");
+      expect_count(COUNT_LIMIT - 1, "below the limit");
+      pool_send(1, 1, "saturation");
+      expect_count(COUNT_LIMIT, "at the limit");
+      pool_send(4, 1, "saturation");
+      expect_count(COUNT_LIMIT, "held at the limit");
+      expect_single_copies("saturation");
+      axi_latency_min = 4;
+      axi_latency_max = 12;
+      axi_reorder = 1'b1;
+      latency_armed = 1'b1;
+    endtask
+
+    // ========================================================================
+    // Run: parity
+    // ========================================================================
+
+    // Pages that share a set with pages 0 of streams 7, 13 and 15
+    static task warm_sets();
+      int          streams [6] = '{7, 13, 13, 15, 15, 15};
+      int          indices [6] = '{128, 128, 256, 128, 256, 384};
+      logic [35:0] page;
+      for (int k = 0; k < 6; k++) begin
+        page = page_of(streams[k], indices[k]);
+        map_page(streams[k], page, 0);
+        void'(send(streams[k], page));
+      end
+      wait_idle(3000, "warm-up of shared sets");
+      core_wait(40);
+    endtask
+
+    static task test_parity();
+      int count;
+      start_up();
+      find_macros();
+      expect_count(0, "after the start");
+      standard_setup();
+      warm_pages(16'hFFFF, 3);
+      warm_sets();
+      latency_armed = 1'b1;
+      data_flip();
+      tag_flip();
+      other_way_flip();
+      two_way_flip();
+      full_tags();
+      walker_only_flip();
+      expect_single_copies("single flips");
+
+      read_count(count);
+      register_reset_read(count, "count kept");
+      sweep_clears(1'b0);
+      expect_count(count, "flip before an invalidate");
+      sweep_clears(1'b1);
+      expect_count(0, "flip before a core reset");
+      recent_refill_flip();
+      wait_idle(2000, "parity");
+    endtask
+
+    // ========================================================================
+    // Run: parity_limit
+    // ========================================================================
+
+    static task test_parity_limit();
+      start_up();
+      find_macros();
+      standard_setup();
+      saturation();
+      register_reset_read(COUNT_LIMIT, "limit kept");
+      sweep_clears(1'b1);
+      expect_count(0, "core reset at the limit");
+      wait_idle(2000, "parity_limit");
+    endtask
+
+    // ========================================================================
+    // Run selection
+    // ========================================================================
+
+    // Names joined by commas run one after the other in one run, each
+    // from a reset of both domains
+    static task run(string test_name);
+      string rest;
+      string name;
+      int    cut;
+      rest = test_name;
+      while (rest.len() > 0) begin
+        cut = rest.len();
+        for (int index = rest.len() - 1; index >= 0; index--)
+          if (rest[index] == ",")
+            cut = index;
+        name = rest.substr(0, cut - 1);
+        rest = cut < rest.len() ? rest.substr(cut + 1, rest.len() - 1) : "";
+        if (name == "parity")
+          test_parity();
+        else if (name == "parity_limit")
+          test_parity_limit();
+        else
+          ptw_tests::run(name);
+        if (rest.len() > 0) begin
+          wait_idle(3000, name);
+          bench_core_reset();
+          latency_armed = 1'b0;
+        end
+      end
+    endtask
+
+  endclass
+
+endpackage
diff -ruN a/ptw_tb.sv b/ptw_tb.sv
--- a/ptw_tb.sv	2026-12-23 02:59:23.523628752 +0000
+++ b/ptw_tb.sv	2026-12-23 02:59:23.532284120 +0000
@@ -12,6 +12,7 @@
   import ptw_model_pkg::*;
   import ptw_tb_pkg::*;
   import ptw_tests_pkg::*;
+  import ptw_parity_tests_pkg::*;
 
   // ==========================================================================
   // Clocks
@@ -210,17 +211,17 @@
     fork
       ptw_bench::reg_host();
     join_none
-    ptw_tests::run(test_name);
+    ptw_parity_tests::run(test_name);
     ptw_bench::finish_run(test_name);
   end
 
   // Stops a run that hangs or has failed often enough
   initial begin
     #(100.0);
-    while (error_count <= ERROR_LIMIT && $realtime < 150_000.0)
+    while (error_count <= ERROR_LIMIT && $realtime < run_limit_ns)
       #(100.0);
     if (error_count <= ERROR_LIMIT) begin
-      fail("watchdog: run did not finish in 150 us");
+      fail($sformatf("watchdog: run did not finish in %0.0f us", run_limit_ns / 1000.0));
       ptw_bench::dump_outstanding();
     end
     ptw_bench::finish_run(test_name);
