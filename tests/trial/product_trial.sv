// ----------------------------------------------------------------------------
// product_trial.sv : pipe_multiplier between operand and result registers
// ----------------------------------------------------------------------------
module product_trial #(
  parameter int               A_WIDTH      = 32,
  parameter int               B_WIDTH      = 18,
  parameter int               TERMS        = 1,
  parameter logic [TERMS-1:0] SUBTRACT     = '0,
  parameter int               RESULT_LSB   = 16,
  parameter int               RESULT_WIDTH = 32,
  parameter bit               CARRY_SAVE   = 1'b1
) (
  input  logic                          clk,
  input  logic                          test_enable,
  input  logic [1:0]                    stage_valid,
  input  logic [TERMS-1:0][A_WIDTH-1:0] a,
  input  logic [TERMS-1:0][B_WIDTH-1:0] b,
  output logic [RESULT_WIDTH-1:0]       result
);

  // --------------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------------
  logic [TERMS-1:0][A_WIDTH-1:0] operand_a;
  logic [TERMS-1:0][B_WIDTH-1:0] operand_b;

  always_ff @(posedge clk) begin
    operand_a <= a;
    operand_b <= b;
  end

  // --------------------------------------------------------------------------
  // Product
  // --------------------------------------------------------------------------

  // TODAY_FORM selects release 1.3's multiplier, which has no CARRY_SAVE
  // parameter
`ifdef TODAY_FORM
  today_multiplier #(
`else
  pipe_multiplier #(
    .CARRY_SAVE   (CARRY_SAVE),
`endif
    .A_WIDTH      (A_WIDTH),
    .B_WIDTH      (B_WIDTH),
    .TERMS        (TERMS),
    .SUBTRACT     (SUBTRACT),
    .RESULT_LSB   (RESULT_LSB),
    .RESULT_WIDTH (RESULT_WIDTH),
    .STAGES       (2)
  ) u_multiplier (
    .clk         (clk),
    .test_enable (test_enable),
    .stage_valid (stage_valid),
    .a           (operand_a),
    .b           (operand_b),
    .result      (result)
  );

endmodule
