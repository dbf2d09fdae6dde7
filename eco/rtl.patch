--- /dev/null
+++ b/ptw_parity_check.sv
@@ -0,0 +1,45 @@
+// ============================================================================
+// ptw_parity_check.sv: stage-2 entry parity and hit qualification
+// ============================================================================
+
+module ptw_parity_check (
+  input  logic        clk,
+  input  logic        rst_n,
+
+  input  logic        lookup,
+  input  logic [3:0]  way_match,
+  input  logic        frozen_hit,
+  input  logic [63:0] tag_read [4],
+  input  logic [63:0] data_read [4],
+
+  output logic        hit,
+  output logic        parity_error
+);
+
+  // Entry parity per way
+  logic [3:0] way_fail;
+  logic [3:0] failing_match;
+
+  always_comb begin
+    for (int way = 0; way < 4; way++) begin
+      way_fail[way] = (^tag_read[way]) ^ (^data_read[way]);
+    end
+  end
+
+  assign failing_match = way_match & way_fail;
+
+  // Qualified hit
+  // The frozen hit term is kept and gated last, so that the ECO only cuts
+  // the net into the hit register and routes it through this unit.
+  assign hit = frozen_hit & ~(|failing_match);
+
+  // Mismatch flag
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      parity_error <= 1'b0;
+    end else begin
+      parity_error <= lookup & (|failing_match);
+    end
+  end
+
+endmodule
--- /dev/null
+++ b/ptw_parity_counter.sv
@@ -0,0 +1,47 @@
+// ============================================================================
+// ptw_parity_counter.sv: PARITY_ERRORS counter and its register read
+// ============================================================================
+
+module ptw_parity_counter (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        test_enable,
+
+  input  logic        parity_error,
+
+  input  logic [7:0]  access_address,
+  input  logic [31:0] register_rdata,
+  output logic [31:0] access_rdata
+);
+
+  localparam logic [7:0] ADDRESS_PARITY_ERRORS = 8'h03;
+
+  // Saturating count
+  logic [15:0] count;
+  logic        count_up;
+  logic        count_clock;
+
+  // Every stage-2 lookup whose matching way fails adds one, whether a
+  // request or a walk made it
+  assign count_up = parity_error;
+
+  ptw_clock_gate u_count_gate (
+    .clk         (clk),
+    .enable      (count_up || !rst_n),
+    .test_enable (test_enable),
+    .gated_clk   (count_clock)
+  );
+
+  always_ff @(posedge count_clock) begin
+    if (!rst_n) begin
+      count <= '0;
+    end else if (count_up && (count != 16'hFFFF)) begin
+      count <= count + 16'd1;
+    end
+  end
+
+  // Register read
+  // The register file answers 0 at this address, so the count is ORed in.
+  assign access_rdata = register_rdata | ((access_address == ADDRESS_PARITY_ERRORS) ? {16'd0, count} : 32'd0);
+
+endmodule
--- a/ptw_top.sv
+++ b/ptw_top.sv
@@ -94,6 +94,7 @@
   logic [31:0]   access_wdata;
   logic          access_done;
   logic [31:0]   access_rdata;
+  logic [31:0]   register_rdata;
   logic          fault_access_valid;
   logic          fault_access_write;
   logic [7:0]    fault_access_address;
@@ -146,7 +147,7 @@
     .access_address        (access_address),
     .access_wdata          (access_wdata),
     .access_done           (access_done),
-    .access_rdata          (access_rdata),
+    .access_rdata          (register_rdata),
     .fault_access_valid    (fault_access_valid),
     .fault_access_write    (fault_access_write),
     .fault_access_address  (fault_access_address),
@@ -347,6 +348,7 @@
   logic [S2_DATA_BITS-1:0] s2_fill_data;
   logic                    s2_fill_accept;
   logic                    s2_fill_busy;
+  logic                    s2_parity_error;
 
   ptw_walk_cache #(
     .KEY_BITS  (S1_KEY_BITS),
@@ -374,7 +376,8 @@
     .grant_read       (grant_s1_fill_read),
     .grant_write      (grant_s1_fill_write),
     .invalidate       (invalidate_issue),
-    .sweep_busy       (sweep_busy)
+    .sweep_busy       (sweep_busy),
+    .parity_error     ()
   );
 
   ptw_walk_cache #(
@@ -403,7 +406,19 @@
     .grant_read       (grant_s2_fill_read),
     .grant_write      (grant_s2_fill_write),
     .invalidate       (invalidate_issue),
-    .sweep_busy       (sweep_busy)
+    .sweep_busy       (sweep_busy),
+    .parity_error     (s2_parity_error)
+  );
+
+  // Parity mismatch count, read at 0x03
+  ptw_parity_counter u_parity_errors (
+    .clk            (clk_core),
+    .rst_n          (core_rst_n),
+    .test_enable    (scan_en),
+    .parity_error   (s2_parity_error),
+    .access_address (access_address),
+    .register_rdata (register_rdata),
+    .access_rdata   (access_rdata)
   );
 
   // ==========================================================================
--- a/ptw_walk_cache.sv
+++ b/ptw_walk_cache.sv
@@ -40,7 +40,10 @@
 
   // Invalidate
   input  logic                 invalidate,
-  input  logic                 sweep_busy
+  input  logic                 sweep_busy,
+
+  // Parity mismatch of a lookup, a cycle after the compare
+  output logic                 parity_error
 );
 
   // ==========================================================================
@@ -270,6 +273,29 @@
     end
   end
 
+  // Parity check beside the compare
+  logic frozen_hit;
+  logic lookup_hit;
+
+  assign frozen_hit = compare_lookup && (|way_match);
+
+  if (PARITY) begin : g_parity
+    ptw_parity_check u_parity (
+      .clk          (clk),
+      .rst_n        (rst_n),
+      .lookup       (compare_lookup),
+      .way_match    (way_match),
+      .frozen_hit   (frozen_hit),
+      .tag_read     (tag_read),
+      .data_read    (data_read),
+      .hit          (lookup_hit),
+      .parity_error (parity_error)
+    );
+  end else begin : g_no_parity
+    assign lookup_hit   = frozen_hit;
+    assign parity_error = 1'b0;
+  end
+
   logic [3:0] hit_way_q;
   logic [6:0] hit_set_q;
   logic       hit_touch_q;
@@ -279,8 +305,8 @@
       result_hit  <= 1'b0;
       hit_touch_q <= 1'b0;
     end else begin
-      result_hit  <= compare_lookup && (|way_match);
-      hit_touch_q <= compare_lookup && (|way_match);
+      result_hit  <= lookup_hit;
+      hit_touch_q <= lookup_hit;
     end
   end
 
@@ -392,4 +418,12 @@
     end
   end
 
+  // A fill writes an entry whose parity holds
+  always @(posedge clk) begin
+    if (rst_n && PARITY && fill_write_now) begin
+      fill_parity_good: assert (((^tag_write_word) ^ (^data_write_word)) == 1'b0)
+        else $error("ptw_walk_cache: fill of set %0d writes a parity error", fill_set_q);
+    end
+  end
+
 endmodule
