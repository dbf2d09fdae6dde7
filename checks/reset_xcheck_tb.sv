// ============================================================================
// reset_xcheck_tb.sv: four-state check of control outputs after reset
// ============================================================================
`timescale 1ns/1ps

module reset_xcheck_tb;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;
  logic rst_core_n;
  logic rst_reg_n;

  always #0.5555 clk_core = ~clk_core;
  always #2.0    clk_reg  = ~clk_reg;

  // --------------------------------------------------------------------------
  // Idle stimulus
  // --------------------------------------------------------------------------
  logic        req_ready;
  logic [15:0] req_stream_ready;
  logic        rsp_valid;
  logic [79:0] rsp_data;
  logic        axi_arvalid;
  logic [3:0]  axi_arid;
  logic [47:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic [3:0]  axi_arcache;
  logic [2:0]  axi_arprot;
  logic        axi_rready;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        irq_guest;
  logic        irq_hyp;
  logic [7:0]  scan_out;

  ptw_top dut (
    .clk_core         (clk_core),
    .clk_reg          (clk_reg),
    .rst_core_n       (rst_core_n),
    .rst_reg_n        (rst_reg_n),
    .req_valid        (1'b0),
    .req_ready        (req_ready),
    .req_stream_ready (req_stream_ready),
    .req_data         (64'h0),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (1'b1),
    .rsp_data         (rsp_data),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (1'b1),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arcache      (axi_arcache),
    .axi_arprot       (axi_arprot),
    .axi_rvalid       (1'b0),
    .axi_rready       (axi_rready),
    .axi_rid          (4'h0),
    .axi_rdata        (64'h0),
    .axi_rresp        (2'b00),
    .axi_rlast        (1'b1),
    .reg_req          (1'b0),
    .reg_ack          (reg_ack),
    .reg_write        (1'b0),
    .reg_addr         (8'h0),
    .reg_wdata        (32'h0),
    .reg_rdata        (reg_rdata),
    .irq_guest        (irq_guest),
    .irq_hyp          (irq_hyp),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'h0),
    .scan_out         (scan_out)
  );

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------
  wire [24:0] control = {req_ready, req_stream_ready, rsp_valid, axi_arvalid,
                         axi_rready, reg_ack, irq_guest, irq_hyp, scan_out[0],
                         scan_out[7:1] == 7'h0};

  integer cycle;
  integer unknown_cycles;

  initial begin
    rst_core_n     = 1'b0;
    rst_reg_n      = 1'b0;
    unknown_cycles = 0;

    // Both resets held for 8 cycles of the slower clock
    repeat (8) @(posedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;

    // Synchronizer release, then every cycle through the sweep and after
    repeat (4) @(posedge clk_core);
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge clk_core);
      if (^control === 1'bx) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles <= 5)
          $display("XCHECK unknown control output in cycle %0d: %b", cycle, control);
      end
    end

    if (unknown_cycles == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d cycles with an unknown control output", unknown_cycles);
    $finish;
  end

endmodule
