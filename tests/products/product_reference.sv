// ----------------------------------------------------------------------------
// product_reference.sv : plain sum of products for equivalence
// ----------------------------------------------------------------------------
module product_reference #(
  parameter int               A_WIDTH      = 32,
  parameter int               B_WIDTH      = 18,
  parameter int               TERMS        = 1,
  parameter logic [TERMS-1:0] SUBTRACT     = '0,
  parameter int               RESULT_LSB   = 16,
  parameter int               RESULT_WIDTH = 32
) (
  input  logic [TERMS-1:0][A_WIDTH-1:0] a,
  input  logic [TERMS-1:0][B_WIDTH-1:0] b,
  output logic [RESULT_WIDTH-1:0]       result
);

  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;
  localparam int SUM_WIDTH     = PRODUCT_WIDTH + TERMS > RESULT_LSB + RESULT_WIDTH
                               ? PRODUCT_WIDTH + TERMS : RESULT_LSB + RESULT_WIDTH;

  logic signed [SUM_WIDTH-1:0] sum;

  always_comb begin
    sum = '0;
    for (int t = 0; t < TERMS; t++) begin
      if (SUBTRACT[t])
        sum = sum - SUM_WIDTH'(signed'(a[t]) * signed'(b[t]));
      else
        sum = sum + SUM_WIDTH'(signed'(a[t]) * signed'(b[t]));
    end
  end

  assign result = sum[RESULT_LSB +: RESULT_WIDTH];

endmodule
