// ----------------------------------------------------------------------------
// product_bench.sv : fixed-width ports around one product
// ----------------------------------------------------------------------------
module product_bench #(
  parameter int               A_WIDTH      = 32,
  parameter int               B_WIDTH      = 18,
  parameter int               TERMS        = 1,
  parameter logic [TERMS-1:0] SUBTRACT     = '0,
  parameter int               RESULT_LSB   = 16,
  parameter int               RESULT_WIDTH = 32,
  parameter int               STAGES       = 2,
  parameter bit               CARRY_SAVE   = 1'b1
) (
  input  logic         clk,
  input  logic         test_enable,
  input  logic [1:0]   stage_valid,
  input  logic [127:0] a_bus,
  input  logic [127:0] b_bus,
  output logic [63:0]  result_bus,

  // The harness takes the shape from here, so it never differs from the build
  output logic [31:0]  a_width,
  output logic [31:0]  b_width,
  output logic [31:0]  terms,
  output logic [31:0]  subtract,
  output logic [31:0]  result_lsb,
  output logic [31:0]  result_width,
  output logic [31:0]  stages
);

  logic [RESULT_WIDTH-1:0] result;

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
    .test_enable (test_enable),
    .stage_valid (stage_valid[STAGES-1:0]),
    .a           (a_bus[TERMS*A_WIDTH-1:0]),
    .b           (b_bus[TERMS*B_WIDTH-1:0]),
    .result      (result)
  );

  assign result_bus   = 64'(result);
  assign a_width      = 32'(A_WIDTH);
  assign b_width      = 32'(B_WIDTH);
  assign terms        = 32'(TERMS);
  assign subtract     = 32'(SUBTRACT);
  assign result_lsb   = 32'(RESULT_LSB);
  assign result_width = 32'(RESULT_WIDTH);
  assign stages       = 32'(STAGES);

endmodule
