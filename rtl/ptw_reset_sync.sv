// ============================================================================
// ptw_reset_sync.sv: reset synchronizer with test bypass
// ============================================================================

module ptw_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  input  logic test_mode,
  output logic reset_n
);

  logic reset_stage0;
  logic reset_stage1;

  // Asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge reset_n_async) begin
    if (!reset_n_async) begin
      reset_stage0 <= 1'b0;
      reset_stage1 <= 1'b0;
    end else begin
      reset_stage0 <= 1'b1;
      reset_stage1 <= reset_stage0;
    end
  end

  // The tester drives the reset pin directly in test mode
  assign reset_n = test_mode ? reset_n_async : reset_stage1;

endmodule
