// ----------------------------------------------------------------------------
// product_unrolled.sv : product with every stage enabled, for equivalence
// ----------------------------------------------------------------------------
module product_unrolled #(
  parameter int               A_WIDTH      = 32,
  parameter int               B_WIDTH      = 18,
  parameter int               TERMS        = 1,
  parameter logic [TERMS-1:0] SUBTRACT     = '0,
  parameter int               RESULT_LSB   = 16,
  parameter int               RESULT_WIDTH = 32,
  parameter int               STAGES       = 2,
  parameter bit               CARRY_SAVE   = 1'b1
) (
  input  logic                          clk,
  input  logic [TERMS-1:0][A_WIDTH-1:0] a,
  input  logic [TERMS-1:0][B_WIDTH-1:0] b,
  output logic [RESULT_WIDTH-1:0]       result
);

  pipe_multiplier #(
    .A_WIDTH      (A_WIDTH),
    .B_WIDTH      (B_WIDTH),
    .TERMS        (TERMS),
    .SUBTRACT     (SUBTRACT),
    .RESULT_LSB   (RESULT_LSB),
    .RESULT_WIDTH (RESULT_WIDTH),
    .STAGES       (STAGES),
    .CARRY_SAVE   (CARRY_SAVE)
  ) u_product (
    .clk         (clk),
    .test_enable (1'b0),
    .stage_valid ({STAGES{1'b1}}),
    .a           (a),
    .b           (b),
    .result      (result)
  );

endmodule
