// ----------------------------------------------------------------------------
// today_multiplier.sv : release 1.3 product form for the trial
// ----------------------------------------------------------------------------

// rtl/pipe_multiplier.sv of commit 69c1ffa (release 1.3), kept as the
// trial's reference form. Only the module name differs, so it can be read
// beside the current rtl/pipe_multiplier.sv.
module today_multiplier #(
  parameter int               A_WIDTH      = 32,
  parameter int               B_WIDTH      = 32,
  parameter int               TERMS        = 1,
  parameter logic [TERMS-1:0] SUBTRACT     = '0,
  parameter int               RESULT_LSB   = 0,
  parameter int               RESULT_WIDTH = 64,
  parameter int               STAGES       = 2
) (
  input  logic                          clk,
  input  logic                          test_enable,
  input  logic [STAGES-1:0]             stage_valid,
  input  logic [TERMS-1:0][A_WIDTH-1:0] a,
  input  logic [TERMS-1:0][B_WIDTH-1:0] b,
  output logic [RESULT_WIDTH-1:0]       result
);

  // Operand b is cut into PARTS slices. Stage 1 registers one partial
  // product per slice, the middle stages add them in pairs, and the last
  // stage adds what is left of every term. Only the low TOP bits of the
  // sum are kept, so every partial wraps at TOP bits.
  localparam int TOP        = RESULT_LSB + RESULT_WIDTH;
  localparam int FULL       = A_WIDTH + B_WIDTH;
  localparam int PARTS      = 1 << (STAGES - 1);
  localparam int SLICE      = (B_WIDTH + PARTS - 1) / PARTS;
  localparam int LAST_SLICE = B_WIDTH - (PARTS - 1) * SLICE;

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
  // Partial products
  // --------------------------------------------------------------------------
  logic [TOP-1:0] partial [TERMS][PARTS];

  for (genvar term = 0; term < TERMS; term++) begin : g_term
    for (genvar part = 0; part < PARTS; part++) begin : g_part
      logic signed [FULL-1:0] product;

      if (part < PARTS - 1) begin : g_low
        assign product = $signed(a[term]) * $signed({1'b0, b[term][part*SLICE +: SLICE]});
      end else begin : g_high
        assign product = $signed(a[term]) * $signed(b[term][B_WIDTH-1 -: LAST_SLICE]);
      end

      assign partial[term][part] = product[TOP-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Final sum
  // --------------------------------------------------------------------------
  logic [TOP-1:0] term_sum [TERMS];
  logic [TOP-1:0] total;

  always_comb begin
    total = '0;
    for (int term = 0; term < TERMS; term++) begin
      if (SUBTRACT[term]) begin
        total = total - term_sum[term];
      end else begin
        total = total + term_sum[term];
      end
    end
  end

  always_ff @(posedge stage_clk[STAGES-1]) begin
    result <= total[TOP-1:RESULT_LSB];
  end

  // --------------------------------------------------------------------------
  // Pipeline levels
  // --------------------------------------------------------------------------
  if (STAGES == 1) begin : g_single
    for (genvar term = 0; term < TERMS; term++) begin : g_term
      assign term_sum[term] = partial[term][0];
    end
  end else begin : g_levels
    logic [TOP-1:0] level [STAGES-1][TERMS][PARTS];

    for (genvar depth = 0; depth < STAGES - 1; depth++) begin : g_depth
      localparam int COUNT = PARTS >> depth;

      logic [TOP-1:0] stored [TERMS][COUNT];

      for (genvar term = 0; term < TERMS; term++) begin : g_term
        for (genvar pair = 0; pair < COUNT; pair++) begin : g_pair
          if (depth == 0) begin : g_leaf
            always_ff @(posedge stage_clk[0]) begin
              stored[term][pair] <= partial[term][pair];
            end
          end else begin : g_sum
            always_ff @(posedge stage_clk[depth]) begin
              stored[term][pair] <= level[depth-1][term][2*pair]
                                  + (level[depth-1][term][2*pair+1] << (SLICE << (depth - 1)));
            end
          end

          assign level[depth][term][pair] = stored[term][pair];
        end
      end
    end

    for (genvar term = 0; term < TERMS; term++) begin : g_term
      assign term_sum[term] = level[STAGES-2][term][0]
                            + (level[STAGES-2][term][1] << (SLICE << (STAGES - 2)));
    end
  end

endmodule
