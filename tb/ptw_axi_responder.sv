// ============================================================================
// ptw_axi_responder.sv: AXI4 read slave over the model memory
// ============================================================================

// Delays follow the clock period given at run time
/* verilator lint_off ZERODLY */

`timescale 1ns/1ps

module ptw_axi_responder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        arvalid,
  output logic        arready,
  input  logic [3:0]  arid,
  input  logic [47:0] araddr,
  input  logic [7:0]  arlen,
  input  logic [2:0]  arsize,
  input  logic [1:0]  arburst,
  input  logic [3:0]  arcache,
  input  logic [2:0]  arprot,
  output logic        rvalid,
  input  logic        rready,
  output logic [3:0]  rid,
  output logic [63:0] rdata,
  output logic [1:0]  rresp,
  output logic        rlast
);

  import ptw_model_pkg::*;
  import ptw_tb_pkg::*;

  // ==========================================================================
  // Reads held by the slave, one per ID
  // ==========================================================================

  bit          busy   [16];
  int          due    [16];
  logic [63:0] word   [16];
  logic [1:0]  status [16];

  logic        last_arvalid;
  logic        last_rready;
  logic [3:0]  last_arid;
  logic [47:0] last_araddr;
  int          awake;

  initial begin
    arready      = 1'b0;
    rvalid       = 1'b0;
    rid          = '0;
    rdata        = '0;
    rresp        = '0;
    rlast        = 1'b0;
    last_arvalid = 1'b0;
    last_rready  = 1'b0;
    last_arid    = '0;
    last_araddr  = '0;
    awake        = 0;
    for (int id = 0; id < 16; id++) begin
      busy[id]   = 1'b0;
      due[id]    = 0;
      word[id]   = '0;
      status[id] = '0;
    end
  end

  function automatic void drop_all();
    for (int id = 0; id < 16; id++)
      busy[id] = 1'b0;
    axi_outstanding = 0;
    arready = 1'b0;
    rvalid  = 1'b0;
    rlast   = 1'b0;
  endfunction

  // ==========================================================================
  // One cycle, sampled after the rising edge
  // ==========================================================================

  function automatic void step();
    int pick;
    int best;

    // The interconnect shares rst_core_n, so a reset drops every read
    if (!rst_n) begin
      drop_all();
      awake = 0;
      last_arvalid = 1'b0;
      last_rready  = 1'b0;
      return;
    end
    awake++;

    // Transfers on this edge
    if (rvalid && last_rready) begin
      busy[rid] = 1'b0;
      axi_outstanding--;
      rvalid = 1'b0;
      rlast  = 1'b0;
    end
    if (last_arvalid && arready) begin
      if (busy[last_arid])
        fail($sformatf("second read outstanding on arid %0d", last_arid));
      if (last_arid >= WALK_SLOTS)
        fail($sformatf("read on arid %0d, beyond the %0d walk slots", last_arid, WALK_SLOTS));
      busy[last_arid]   = 1'b1;
      due[last_arid]    = cycle + random_range(axi_latency_min, axi_latency_max) + ptw_model::read_delay(last_araddr);
      word[last_arid]   = ptw_model::read_word(last_araddr);
      status[last_arid] = ptw_model::read_response(last_araddr);
      axi_reads++;
      axi_outstanding++;
      if ($test$plusargs("trace"))
        $display("%0d AR id %0d address %h data %h resp %0d due %0d", cycle, last_arid, last_araddr,
                 word[last_arid], status[last_arid], due[last_arid]);
      axi_last_ar_cycle = cycle;
      axi_read_cycle[last_araddr] = cycle;
      axi_read_count[last_araddr] = (axi_read_count.exists(last_araddr) ? axi_read_count[last_araddr] : 0) + 1;
      if (axi_outstanding > axi_outstanding_max)
        axi_outstanding_max = axi_outstanding;
      if (status[last_arid] == RESP_SLVERR || status[last_arid] == RESP_DECERR)
        axi_errors_sent++;
    end

    // Address channel rules
    if (last_arvalid && !arready && awake > 2) begin
      if (!arvalid || arid != last_arid || araddr != last_araddr)
        fail("AR request changed before arready");
    end
    if (arvalid && awake > 2) begin
      if (arlen != 8'd0 || arsize != 3'd3 || arburst != 2'd1)
        fail($sformatf("AR burst fields len %0d size %0d burst %0d", arlen, arsize, arburst));
      if (arcache != 4'b0010 || arprot != 3'b010)
        fail($sformatf("AR cache %b prot %b", arcache, arprot));
      if (araddr[2:0] != 3'd0)
        fail($sformatf("AR address %h not 8-byte aligned", araddr));
    end
    if (awake > 8 && !rready)
      fail("axi_rready low out of reset");
    last_arvalid = arvalid;
    last_arid    = arid;
    last_araddr  = araddr;
    last_rready  = rready;

    // Next beat
    if (!rvalid) begin
      pick = -1;
      best = 0;
      for (int id = 0; id < 16; id++) begin
        if (busy[id] && due[id] <= cycle) begin
          if (pick < 0 || (axi_reorder ? percent(50) : due[id] < best)) begin
            pick = id;
            best = due[id];
          end
        end
      end
      if (pick >= 0) begin
        rvalid = 1'b1;
        rid    = 4'(pick);
        rdata  = word[pick];
        rresp  = status[pick];
        rlast  = 1'b1;
      end else begin
        rid   = 4'(random32());
        rdata = {random32(), random32()};
        rresp = 2'(random32());
      end
    end

    arready = percent(axi_arready_pct);
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      #(core_skew);
      step();
    end
  end

endmodule
