// ----------------------------------------------------------------------------
// product_mutant.sv : product with one result bit wrong
// ----------------------------------------------------------------------------
// The product under test is renamed pipe_multiplier_core in a copy. This
// module takes its place and inverts the middle result bit whenever the low
// 16 result bits read 16'h5a3c, about once in 65536 products, so the check
// must fail on it.
module pipe_multiplier #(
  parameter int               A_WIDTH      = 32,
  parameter int               B_WIDTH      = 32,
  parameter int               TERMS        = 1,
  parameter logic [TERMS-1:0] SUBTRACT     = '0,
  parameter int               RESULT_LSB   = 0,
  parameter int               RESULT_WIDTH = 64,
  parameter int               STAGES       = 2,
  parameter bit               CARRY_SAVE   = 1'b1
) (
  input  logic                          clk,
  input  logic                          test_enable,
  input  logic [STAGES-1:0]             stage_valid,
  input  logic [TERMS-1:0][A_WIDTH-1:0] a,
  input  logic [TERMS-1:0][B_WIDTH-1:0] b,
  output logic [RESULT_WIDTH-1:0]       result
);

  logic [RESULT_WIDTH-1:0] core_result;
  logic                    wrong;

  pipe_multiplier_core #(
    .A_WIDTH      (A_WIDTH),
    .B_WIDTH      (B_WIDTH),
    .TERMS        (TERMS),
    .SUBTRACT     (SUBTRACT),
    .RESULT_LSB   (RESULT_LSB),
    .RESULT_WIDTH (RESULT_WIDTH),
    .STAGES       (STAGES),
    .CARRY_SAVE   (CARRY_SAVE)
  ) u_core (
    .clk         (clk),
    .test_enable (test_enable),
    .stage_valid (stage_valid),
    .a           (a),
    .b           (b),
    .result      (core_result)
  );

  assign wrong = core_result[15:0] == 16'h5a3c;

  always_comb begin
    result                     = core_result;
    result[RESULT_WIDTH / 2]   = core_result[RESULT_WIDTH / 2] ^ wrong;
  end

endmodule
