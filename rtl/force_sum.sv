// ----------------------------------------------------------------------------
// force_sum.sv : lane reduction and charge scaling of forces
// ----------------------------------------------------------------------------
module force_sum #(
  parameter int LANES_PER_GRID = 2,
  parameter int MUL_STAGES     = 2
) (
  input  logic                                 clk,
  input  logic                                 core_reset,
  input  logic                                 test_enable,
  input  logic                                 acc_valid,
  input  logic [31:0]                          acc_charge,
  input  logic [2*LANES_PER_GRID-1:0][31:0]    acc_energy,
  input  logic [2*LANES_PER_GRID-1:0][31:0]    acc_gx,
  input  logic [2*LANES_PER_GRID-1:0][31:0]    acc_gy,
  input  logic [2*LANES_PER_GRID-1:0][31:0]    acc_gz,
  input  logic [31:0]                          scale,
  input  logic                                 discard,
  output logic                                 force_valid,
  output logic [127:0]                         force_data,
  output logic                                 idle
);

  localparam int LANES = 2 * LANES_PER_GRID;

  // Steps count cycles from acc_valid. The multiplier runs q E, q s, then
  // qs Gz, qs Gy and qs Gx, so the results arrive in the order in which
  // they are shifted into the record.
  localparam int QS_READY     = 2 + MUL_STAGES;
  localparam int ENERGY_READY = 1 + MUL_STAGES;
  localparam int FZ_READY     = 3 + 2 * MUL_STAGES;
  localparam int LAST         = 6 + 2 * MUL_STAGES;

  // --------------------------------------------------------------------------
  // Unit clock
  // --------------------------------------------------------------------------
  // Open from acc_valid until the record has been written. A discard that
  // comes while the gate is closed is not kept in dropped, which acc_valid
  // sets again before it is read.
  logic unit_enable;
  logic unit_clk;

  assign unit_enable = core_reset | ~idle;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // --------------------------------------------------------------------------
  // Step sequence
  // --------------------------------------------------------------------------
  logic [LAST:1] step;
  logic [LAST:0] step_at;
  logic          dropped;

  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      step <= '0;
    end else begin
      step <= step_at[LAST-1:0];
    end
  end

  assign step_at = {step, acc_valid};

  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      dropped <= 1'b0;
    end else if (acc_valid) begin
      dropped <= discard;
    end else if (discard) begin
      dropped <= 1'b1;
    end
  end

  assign force_valid = step[LAST] & ~dropped & ~discard;
  assign idle        = ~acc_valid & ~(|step);

  // --------------------------------------------------------------------------
  // Lane reduction
  // --------------------------------------------------------------------------
  logic [31:0] energy_total;
  logic [31:0] gx_total;
  logic [31:0] gy_total;
  logic [31:0] gz_total;

  always_comb begin
    energy_total = '0;
    gx_total     = '0;
    gy_total     = '0;
    gz_total     = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      energy_total = energy_total + acc_energy[lane];
      gx_total     = gx_total + acc_gx[lane];
      gy_total     = gy_total + acc_gy[lane];
      gz_total     = gz_total + acc_gz[lane];
    end
  end

  // --------------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------------
  logic        hold_clk;
  logic        a_clk;
  logic        b_clk;
  logic        a_load;
  logic        b_load;
  logic [31:0] gx_average;
  logic [31:0] gy_average;
  logic [31:0] gz_average;
  logic [31:0] a_operand;
  logic [32:0] b_operand;
  logic [39:0] product;
  logic [31:0] charge_scale;

  clock_gate u_hold_gate (
    .clk         (unit_clk),
    .enable      (acc_valid),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    gx_average <= {gx_total[31], gx_total[31:1]};
    gy_average <= {gy_total[31], gy_total[31:1]};
    gz_average <= {gz_total[31], gz_total[31:1]};
  end

  assign a_load = acc_valid | step[QS_READY];
  assign b_load = acc_valid | step[1] | step[QS_READY] | step[QS_READY+1] | step[QS_READY+2];

  clock_gate u_a_gate (
    .clk         (unit_clk),
    .enable      (a_load),
    .test_enable (test_enable),
    .gated_clk   (a_clk)
  );

  clock_gate u_b_gate (
    .clk         (unit_clk),
    .enable      (b_load),
    .test_enable (test_enable),
    .gated_clk   (b_clk)
  );

  assign charge_scale = product[39:8];

  always_ff @(posedge a_clk) begin
    a_operand <= acc_valid ? acc_charge : charge_scale;
  end

  always_ff @(posedge b_clk) begin
    if (acc_valid) begin
      b_operand <= {energy_total[31], energy_total[31], energy_total[31:1]};
    end else if (step[1]) begin
      b_operand <= {1'b0, scale};
    end else if (step[QS_READY]) begin
      b_operand <= {gz_average[31], gz_average};
    end else if (step[QS_READY+1]) begin
      b_operand <= {gy_average[31], gy_average};
    end else begin
      b_operand <= {gx_average[31], gx_average};
    end
  end

  // --------------------------------------------------------------------------
  // Shared multiplier
  // --------------------------------------------------------------------------
  logic [MUL_STAGES-1:0] stage_valid;

  for (genvar stage = 0; stage < MUL_STAGES; stage++) begin : g_valid
    assign stage_valid[stage] = step[1+stage]
                              | step[2+stage]
                              | step[QS_READY+1+stage]
                              | step[QS_READY+2+stage]
                              | step[QS_READY+3+stage];
  end

  pipe_multiplier #(
    .A_WIDTH      (32),
    .B_WIDTH      (33),
    .RESULT_LSB   (16),
    .RESULT_WIDTH (40),
    .STAGES       (MUL_STAGES)
  ) u_multiplier (
    .clk         (unit_clk),
    .test_enable (test_enable),
    .stage_valid (stage_valid),
    .a           (a_operand),
    .b           (b_operand),
    .result      (product)
  );

  // --------------------------------------------------------------------------
  // Force record
  // --------------------------------------------------------------------------
  logic        record_clk;
  logic        record_load;
  logic [31:0] record_field;

  assign record_load  = step[ENERGY_READY] | step[FZ_READY] | step[FZ_READY+1] | step[FZ_READY+2];
  assign record_field = step[ENERGY_READY] ? product[31:0] : -product[31:0];

  clock_gate u_record_gate (
    .clk         (unit_clk),
    .enable      (record_load),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    force_data <= {force_data[95:0], record_field};
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) acc_valid |-> ~(|step));
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) acc_valid | force_valid |-> unit_enable);

endmodule
