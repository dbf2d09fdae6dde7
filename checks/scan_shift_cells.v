// ============================================================================
// scan_shift_cells.v: models of kit cells Icarus cannot compile
// ============================================================================
`timescale 1ns/1ps

// The kit's model has an ifnone edge path. SETN wins over RESETN, as in
// the kit's table.
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input      D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= !D;
    end
  end
endmodule
