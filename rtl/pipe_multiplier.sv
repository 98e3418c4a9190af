// ----------------------------------------------------------------------------
// pipe_multiplier.sv : pipelined signed sum of products
// ----------------------------------------------------------------------------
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

  localparam int PARTS_WIDTH = CARRY_SAVE ? 2 * RESULT_WIDTH + 1 : RESULT_WIDTH;

  if (STAGES < 1 || STAGES > 2) begin : g_stages
    $error("pipe_multiplier: STAGES must be 1 or 2");
  end

  // --------------------------------------------------------------------------
  // Stage clocks
  // --------------------------------------------------------------------------
  logic [STAGES-1:0] stage_clk;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[stage]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[stage])
    );
  end

  // --------------------------------------------------------------------------
  // Product
  // --------------------------------------------------------------------------
  logic [PARTS_WIDTH-1:0]  parts;
  logic [PARTS_WIDTH-1:0]  stored;
  logic [RESULT_WIDTH-1:0] total;

  booth_product #(
    .A_WIDTH      (A_WIDTH),
    .B_WIDTH      (B_WIDTH),
    .TERMS        (TERMS),
    .SUBTRACT     (SUBTRACT),
    .RESULT_LSB   (RESULT_LSB),
    .RESULT_WIDTH (RESULT_WIDTH),
    .CARRY_SAVE   (CARRY_SAVE)
  ) u_product (
    .a     (a),
    .b     (b),
    .parts (parts)
  );

  if (STAGES == 2) begin : g_stage_1
    always_ff @(posedge stage_clk[0]) begin
      stored <= parts;
    end
  end else begin : g_single
    assign stored = parts;
  end

  product_finish #(
    .RESULT_WIDTH (RESULT_WIDTH),
    .CARRY_SAVE   (CARRY_SAVE)
  ) u_finish (
    .parts  (stored),
    .result (total)
  );

  always_ff @(posedge stage_clk[STAGES-1]) begin
    result <= total;
  end

endmodule
