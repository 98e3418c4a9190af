// ----------------------------------------------------------------------------
// lane_trial.sv : lane 32x18 product between registers
// ----------------------------------------------------------------------------
module lane_trial (
  input  logic        clk,
  input  logic        test_enable,
  input  logic [1:0]  stage_valid,
  input  logic [31:0] a,
  input  logic [17:0] b,
  output logic [31:0] result
);

  // product_parts and product_sum of release 1.3's lane
  `include "today_lane_product.svh"

  // --------------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------------
  logic [31:0] operand_a;
  logic [17:0] operand_b;

  always_ff @(posedge clk) begin
    operand_a <= a;
    operand_b <= b;
  end

  // --------------------------------------------------------------------------
  // Stage clocks
  // --------------------------------------------------------------------------
  logic parts_clk;
  logic result_clk;

  clock_gate u_parts_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (test_enable),
    .gated_clk   (parts_clk)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  // --------------------------------------------------------------------------
  // Product
  // --------------------------------------------------------------------------
  logic [49:0] parts;

  always_ff @(posedge parts_clk) begin
    parts <= product_parts(operand_a, operand_b);
  end

  always_ff @(posedge result_clk) begin
    result <= product_sum(parts);
  end

endmodule
