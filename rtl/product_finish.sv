// ----------------------------------------------------------------------------
// product_finish.sv : final add of a Booth product's stage word
// ----------------------------------------------------------------------------
module product_finish #(
  parameter int  RESULT_WIDTH = 32,
  parameter bit  CARRY_SAVE   = 1'b1,
  localparam int PARTS_WIDTH  = CARRY_SAVE ? 2 * RESULT_WIDTH + 1 : RESULT_WIDTH
) (
  input  logic [PARTS_WIDTH-1:0]  parts,
  output logic [RESULT_WIDTH-1:0] result
);

  if (CARRY_SAVE) begin : g_add
    assign result = parts[2*RESULT_WIDTH:RESULT_WIDTH+1] + parts[RESULT_WIDTH:1] + RESULT_WIDTH'(parts[0]);
  end else begin : g_pass
    assign result = parts;
  end

endmodule
