// ============================================================================
// ptw_tb.sv: self-checking top-level testbench of ptw_top
// ============================================================================

// Delays follow the clock period given at run time
/* verilator lint_off ZERODLY */

`timescale 1ns/1ps

module ptw_tb;

  import ptw_model_pkg::*;
  import ptw_tb_pkg::*;
  import ptw_tests_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk_reg starts at a phase that no multiple of the core period meets
  localparam real REG_PERIOD = 4.0;
  localparam real REG_PHASE  = 0.37;
  localparam real REG_SKEW   = 0.8;

  logic clk_core;
  logic clk_reg;

  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.111;
    core_period = period;
    core_skew = 0.2 * period;
    clk_core = 1'b0;
    forever #(period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 1'b0;
    #(REG_PHASE);
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        rst_core_n = 1'b0;
  logic        rst_reg_n  = 1'b0;
  logic        req_valid  = 1'b0;
  logic        req_ready;
  logic [15:0] req_stream_ready;
  logic [63:0] req_data   = '0;
  logic        rsp_valid;
  logic        rsp_ready  = 1'b0;
  logic [79:0] rsp_data;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [3:0]  axi_arid;
  logic [47:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic [3:0]  axi_arcache;
  logic [2:0]  axi_arprot;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [3:0]  axi_rid;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        reg_req    = 1'b0;
  logic        reg_ack;
  logic        reg_write  = 1'b0;
  logic [7:0]  reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  logic [31:0] reg_rdata;
  logic        irq_guest;
  logic        irq_hyp;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  assign test_mode  = 1'b0;
  assign scan_en    = 1'b0;
  assign scan_in    = 8'd0;

  // Pins written here only, never from a class method
  always @(drive_event) begin
    rst_core_n = drive_rst_core_n;
    rst_reg_n  = drive_rst_reg_n;
    req_valid  = drive_req_valid;
    req_data   = drive_req_data;
    rsp_ready  = drive_rsp_ready;
    reg_req    = drive_reg_req;
    reg_write  = drive_reg_write;
    reg_addr   = drive_reg_addr;
    reg_wdata  = drive_reg_wdata;
  end

  ptw_top dut (
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_stream_ready (req_stream_ready),
    .req_data         (req_data),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (rsp_ready),
    .rsp_data         (rsp_data),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arcache      (axi_arcache),
    .axi_arprot       (axi_arprot),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .irq_guest        (irq_guest),
    .irq_hyp          (irq_hyp),
    .clk_core         (clk_core),
    .clk_reg          (clk_reg),
    .rst_core_n       (rst_core_n),
    .rst_reg_n        (rst_reg_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  ptw_axi_responder u_memory (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arcache (axi_arcache),
    .arprot  (axi_arprot),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  // ==========================================================================
  // Sampling after each rising edge
  // ==========================================================================

  initial begin
    forever begin
      @(posedge clk_core);
      cycle++;
      #(core_skew);
      port_req_ready    = req_ready;
      port_stream_ready = req_stream_ready;
      port_rsp_valid    = rsp_valid;
      port_rsp_data     = rsp_data;
      port_arvalid      = axi_arvalid;
      port_irq_guest    = irq_guest;
      port_irq_hyp      = irq_hyp;
      ptw_bench::core_step();
      -> core_tick_event;
    end
  end

  initial begin
    forever begin
      @(posedge clk_reg);
      #(REG_SKEW);
      port_reg_ack   = reg_ack;
      port_reg_rdata = reg_rdata;
      ptw_bench::reg_monitor();
      -> reg_tick_event;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  string test_name;

  initial begin
    int seed;
    ptw_bench::init();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    $display("test %s seed %0d clk_core %0.3f ns", test_name, seed, core_period);
    fork
      ptw_bench::reg_host();
    join_none
    ptw_tests::run(test_name);
    ptw_bench::finish_run(test_name);
  end

  // Stops a run that hangs or has failed often enough
  initial begin
    #(100.0);
    while (error_count <= ERROR_LIMIT && $realtime < 150_000.0)
      #(100.0);
    if (error_count <= ERROR_LIMIT) begin
      fail("watchdog: run did not finish in 150 us");
      ptw_bench::dump_outstanding();
    end
    ptw_bench::finish_run(test_name);
  end

endmodule
