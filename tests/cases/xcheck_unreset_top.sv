// ============================================================================
// xcheck_unreset_top.sv: ptw_top stand-in whose rsp_valid has no reset
// ============================================================================
// Bad input for checks/reset_xcheck.sh, which must report it.
module ptw_top
#(
  parameter int WALK_SLOTS = 12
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

  // ==========================================================================
  // Outputs tied or registered, rsp_valid without a reset
  // ==========================================================================
  logic rsp_valid_q;

  always_ff @(posedge clk_core)
    rsp_valid_q <= rsp_valid_q & rsp_ready;

  assign rsp_valid        = rsp_valid_q;
  assign req_ready        = rst_core_n;
  assign req_stream_ready = {16{rst_core_n}};
  assign rsp_data         = '0;
  assign axi_arvalid      = 1'b0;
  assign axi_arid         = '0;
  assign axi_araddr       = '0;
  assign axi_arlen        = '0;
  assign axi_arsize       = 3'd3;
  assign axi_arburst      = 2'd1;
  assign axi_arcache      = 4'b0010;
  assign axi_arprot       = 3'b010;
  assign axi_rready       = rst_core_n;
  assign reg_ack          = 1'b0;
  assign reg_rdata        = '0;
  assign irq_guest        = 1'b0;
  assign irq_hyp          = 1'b0;
  assign scan_out         = '0;

endmodule
