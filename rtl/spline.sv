// ----------------------------------------------------------------------------
// spline.sv : mesh coordinates and B-spline weights per particle
// ----------------------------------------------------------------------------
module spline #(
  parameter int MUL_STAGES       = 2,
  parameter int SMALL_MUL_STAGES = 2
) (
  input  logic                        clk,
  input  logic                        core_reset,
  input  logic                        test_enable,
  input  logic                        particle_valid,
  output logic                        particle_ready,
  input  logic [127:0]                particle_data,
  input  logic                        gather,
  input  logic [2:0][4:0]             origin,
  input  logic [31:0]                 scale,
  output logic                        job_valid,
  input  logic                        job_take,
  output logic                        job_gather,
  output logic [31:0]                 job_charge,
  output logic [1:0][2:0][4:0]        job_base,
  output logic [1:0][2:0][3:0][17:0]  job_weight,
  output logic [2:0][3:0][17:0]       job_deriv,
  output logic                        idle
);

  // The coordinate stage runs c s for x, y and z and then T T for each axis
  // on the wide multiplier. Its results wait in the buffer while the weight
  // stage of the previous particle runs, so with two-stage multipliers a job
  // can be ready every 11 cycles.
  localparam int U_READY        = 1 + MUL_STAGES;
  localparam int T_LOAD         = 2 + MUL_STAGES;
  localparam int T2_READY       = 3 + 2 * MUL_STAGES;
  localparam int COORDINATE_END = 5 + 2 * MUL_STAGES;

  // The weight stage takes one of six sets per cycle through preparation,
  // the two small multipliers and the finish. Set k is axis k/2 of grid A
  // (k even) or grid B (k odd).
  localparam int FINISH     = 2 + SMALL_MUL_STAGES;
  localparam int WEIGHT_END = 7 + SMALL_MUL_STAGES;

  // ==========================================================================
  // Unit clock
  // ==========================================================================

  // Open while a particle is offered or one is anywhere inside the unit
  logic unit_enable;
  logic unit_clk;

  assign unit_enable = core_reset | particle_valid | ~idle;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // ==========================================================================
  // Coordinate stage
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Steps and buffer state
  // --------------------------------------------------------------------------
  logic                    accept;
  logic                    start;
  logic                    coordinate_busy;
  logic                    buffer_full;
  logic [COORDINATE_END:1] coordinate_step;
  logic [COORDINATE_END:0] coordinate_at;

  assign coordinate_busy = |coordinate_step;
  assign accept          = particle_valid & ~coordinate_busy & ~buffer_full;
  assign particle_ready  = accept;
  assign coordinate_at   = {coordinate_step, accept};

  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      coordinate_step <= '0;
    end else begin
      coordinate_step <= coordinate_at[COORDINATE_END-1:0];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      buffer_full <= 1'b0;
    end else if (coordinate_step[COORDINATE_END]) begin
      buffer_full <= 1'b1;
    end else if (start) begin
      buffer_full <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Particle hold
  // --------------------------------------------------------------------------
  logic        hold_clk;
  logic [31:0] y_hold;
  logic [31:0] z_hold;
  logic [31:0] charge_hold;
  logic        gather_hold;

  clock_gate u_hold_gate (
    .clk         (unit_clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    y_hold      <= particle_data[63:32];
    z_hold      <= particle_data[95:64];
    charge_hold <= particle_data[127:96];
    gather_hold <= gather;
  end

  // --------------------------------------------------------------------------
  // Wide multiplier
  // --------------------------------------------------------------------------
  logic             a_clk;
  logic             b_clk;
  logic             t_load;
  logic [32:0]      wide_a;
  logic [32:0]      wide_b;
  logic [28:0]      wide_product;
  logic [2:0][20:0] mesh;
  logic [15:0]      latest_fraction;

  assign t_load          = coordinate_at[T_LOAD] | coordinate_at[T_LOAD+1] | coordinate_at[T_LOAD+2];
  assign latest_fraction = mesh[2][15:0];

  clock_gate u_a_gate (
    .clk         (unit_clk),
    .enable      (accept | coordinate_at[1] | coordinate_at[2] | t_load),
    .test_enable (test_enable),
    .gated_clk   (a_clk)
  );

  clock_gate u_b_gate (
    .clk         (unit_clk),
    .enable      (accept | t_load),
    .test_enable (test_enable),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge a_clk) begin
    if (accept) begin
      wide_a <= {1'b0, particle_data[31:0]};
    end else if (coordinate_at[1]) begin
      wide_a <= {1'b0, y_hold};
    end else if (coordinate_at[2]) begin
      wide_a <= {1'b0, z_hold};
    end else begin
      wide_a <= {17'd0, latest_fraction};
    end
  end

  always_ff @(posedge b_clk) begin
    if (accept) begin
      wide_b <= {1'b0, scale};
    end else begin
      wide_b <= {17'd0, latest_fraction};
    end
  end

  logic [MUL_STAGES-1:0] wide_valid;

  for (genvar stage = 0; stage < MUL_STAGES; stage++) begin : g_wide_valid
    assign wide_valid[stage] = coordinate_at[1+stage]
                             | coordinate_at[2+stage]
                             | coordinate_at[3+stage]
                             | coordinate_at[T_LOAD+1+stage]
                             | coordinate_at[T_LOAD+2+stage]
                             | coordinate_at[T_LOAD+3+stage];
  end

  // Product bits [44:24] are u[20:0] and bits [31:16] are (T T) >> 16.
  pipe_multiplier #(
    .A_WIDTH      (33),
    .B_WIDTH      (33),
    .RESULT_LSB   (16),
    .RESULT_WIDTH (29),
    .STAGES       (MUL_STAGES)
  ) u_wide (
    .clk         (unit_clk),
    .test_enable (test_enable),
    .stage_valid (wide_valid),
    .a           (wide_a),
    .b           (wide_b),
    .result      (wide_product)
  );

  // --------------------------------------------------------------------------
  // Buffer
  // --------------------------------------------------------------------------
  logic             mesh_clk;
  logic             square_clk;
  logic [2:0][15:0] square;

  clock_gate u_mesh_gate (
    .clk         (unit_clk),
    .enable      (coordinate_at[U_READY] | coordinate_at[U_READY+1] | coordinate_at[U_READY+2]),
    .test_enable (test_enable),
    .gated_clk   (mesh_clk)
  );

  clock_gate u_square_gate (
    .clk         (unit_clk),
    .enable      (coordinate_at[T2_READY] | coordinate_at[T2_READY+1] | coordinate_at[T2_READY+2]),
    .test_enable (test_enable),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge mesh_clk) begin
    mesh <= {wide_product[28:8], mesh[2:1]};
  end

  always_ff @(posedge square_clk) begin
    square <= {wide_product[15:0], square[2:1]};
  end

  // ==========================================================================
  // Weight stage
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Steps and job state
  // --------------------------------------------------------------------------
  logic                weight_busy;
  logic [WEIGHT_END:1] weight_step;
  logic [WEIGHT_END:0] weight_at;

  assign weight_busy = |weight_step;
  assign start       = buffer_full & ~weight_busy & (~job_valid | job_take);
  assign weight_at   = {weight_step, start};

  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      weight_step <= '0;
    end else begin
      weight_step <= weight_at[WEIGHT_END-1:0];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      job_valid <= 1'b0;
    end else if (weight_step[WEIGHT_END]) begin
      job_valid <= 1'b1;
    end else if (job_take) begin
      job_valid <= 1'b0;
    end
  end

  assign idle = ~coordinate_busy & ~buffer_full & ~weight_busy & ~job_valid;

  // --------------------------------------------------------------------------
  // Job start
  // --------------------------------------------------------------------------
  logic             start_clk;
  logic [2:0][15:0] fraction;
  logic [2:0][15:0] fraction_square;

  clock_gate u_start_gate (
    .clk         (unit_clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (start_clk)
  );

  // Grid B sits half a cell lower, so its cell index drops by one when the
  // fraction of grid A is below one half. In a gather job grid B copies A.
  always_ff @(posedge start_clk) begin
    job_charge <= charge_hold;
    job_gather <= gather_hold;
    for (int axis = 0; axis < 3; axis++) begin
      fraction[axis]        <= mesh[axis][15:0];
      fraction_square[axis] <= square[axis];
      job_base[0][axis]     <= mesh[axis][20:16] - 5'd1 - origin[axis];
      if (gather_hold) begin
        job_base[1][axis] <= mesh[axis][20:16] - 5'd1 - origin[axis];
      end else begin
        job_base[1][axis] <= mesh[axis][20:16] - {4'd0, ~mesh[axis][15]} - 5'd1 - origin[axis];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Set preparation
  // --------------------------------------------------------------------------
  logic        prepare;
  logic        set_grid_b;
  logic [1:0]  set_axis;
  logic        use_grid_b;
  logic [15:0] grid_a_fraction;
  logic [15:0] grid_a_square;
  logic [17:0] grid_b_square;
  logic [15:0] t_value;
  logic [15:0] t2_value;
  logic [16:0] s_value;
  logic [16:0] s2_value;

  assign prepare    = |weight_at[6:1];
  assign set_grid_b = weight_at[2] | weight_at[4] | weight_at[6];
  assign set_axis   = (weight_at[3] | weight_at[4]) ? 2'd1 : (weight_at[5] | weight_at[6]) ? 2'd2 : 2'd0;
  assign use_grid_b = set_grid_b & ~job_gather;

  assign grid_a_fraction = fraction[set_axis];
  assign grid_a_square   = fraction_square[set_axis];

  // With TB = T -/+ 32768, (TB TB) >> 16 = t2 -/+ T + 16384 exactly.
  assign grid_b_square = grid_a_fraction[15] ? {2'd0, grid_a_square} - {2'd0, grid_a_fraction} + 18'd16384
                                             : {2'd0, grid_a_square} + {2'd0, grid_a_fraction} + 18'd16384;

  assign t_value  = use_grid_b ? {~grid_a_fraction[15], grid_a_fraction[14:0]} : grid_a_fraction;
  assign t2_value = use_grid_b ? grid_b_square[15:0] : grid_a_square;

  // S = 65536 - T and (S S) >> 16 = 65536 - 2 T + t2 exactly.
  assign s_value  = 17'd65536 - {1'b0, t_value};
  assign s2_value = 17'd65536 - {t_value, 1'b0} + {1'b0, t2_value};

  logic        prepare_clk;
  logic [15:0] prepared_t;
  logic [15:0] prepared_t2;
  logic [16:0] prepared_s;
  logic [16:0] prepared_s2;

  clock_gate u_prepare_gate (
    .clk         (unit_clk),
    .enable      (prepare),
    .test_enable (test_enable),
    .gated_clk   (prepare_clk)
  );

  always_ff @(posedge prepare_clk) begin
    prepared_t  <= t_value;
    prepared_t2 <= t2_value;
    prepared_s  <= s_value;
    prepared_s2 <= s2_value;
  end

  // --------------------------------------------------------------------------
  // Derivatives
  // --------------------------------------------------------------------------
  logic             deriv_clk;
  logic [18:0]      deriv_1_sum;
  logic [18:0]      deriv_2_sum;
  logic [3:0][17:0] deriv_set;
  logic [2:0][71:0] deriv_shift;

  assign deriv_1_sum = 19'd3 * {3'd0, t2_value} - {1'b0, t_value, 2'd0};
  assign deriv_2_sum = 19'd65536 + {2'd0, t_value, 1'b0} - 19'd3 * {3'd0, t2_value};

  assign deriv_set[0] = -{2'd0, s2_value[16:1]};
  assign deriv_set[1] = deriv_1_sum[18:1];
  assign deriv_set[2] = deriv_2_sum[18:1];
  assign deriv_set[3] = {3'd0, t2_value[15:1]};

  clock_gate u_deriv_gate (
    .clk         (unit_clk),
    .enable      (weight_at[1] | weight_at[3] | weight_at[5]),
    .test_enable (test_enable),
    .gated_clk   (deriv_clk)
  );

  always_ff @(posedge deriv_clk) begin
    deriv_shift <= {deriv_set, deriv_shift[2:1]};
  end

  assign job_deriv = deriv_shift;

  // --------------------------------------------------------------------------
  // Small multipliers
  // --------------------------------------------------------------------------
  logic [SMALL_MUL_STAGES-1:0] small_valid;
  logic [15:0]                 cube_t;
  logic [16:0]                 cube_s;

  for (genvar stage = 0; stage < SMALL_MUL_STAGES; stage++) begin : g_small_valid
    assign small_valid[stage] = |weight_at[7+stage:2+stage];
  end

  pipe_multiplier #(
    .A_WIDTH      (17),
    .B_WIDTH      (17),
    .RESULT_LSB   (16),
    .RESULT_WIDTH (16),
    .STAGES       (SMALL_MUL_STAGES)
  ) u_cube_t (
    .clk         (unit_clk),
    .test_enable (test_enable),
    .stage_valid (small_valid),
    .a           ({1'b0, prepared_t2}),
    .b           ({1'b0, prepared_t}),
    .result      (cube_t)
  );

  pipe_multiplier #(
    .A_WIDTH      (18),
    .B_WIDTH      (18),
    .RESULT_LSB   (16),
    .RESULT_WIDTH (17),
    .STAGES       (SMALL_MUL_STAGES)
  ) u_cube_s (
    .clk         (unit_clk),
    .test_enable (test_enable),
    .stage_valid (small_valid),
    .a           ({1'b0, prepared_s2}),
    .b           ({1'b0, prepared_s}),
    .result      (cube_s)
  );

  // --------------------------------------------------------------------------
  // Set delay
  // --------------------------------------------------------------------------
  logic [31:0] set_delay [SMALL_MUL_STAGES+1];

  assign set_delay[0] = {prepared_t2, prepared_t};

  for (genvar stage = 1; stage <= SMALL_MUL_STAGES; stage++) begin : g_set_delay
    logic        delay_clk;
    logic [31:0] stored;

    clock_gate u_delay_gate (
      .clk         (unit_clk),
      .enable      (small_valid[stage-1]),
      .test_enable (test_enable),
      .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      stored <= set_delay[stage-1];
    end

    assign set_delay[stage] = stored;
  end

  // --------------------------------------------------------------------------
  // Weight finish
  // --------------------------------------------------------------------------
  // 3 * 10923 = 32769, so the factor 10923 of w1 and w2 folds into a shift
  // and an add, and w0 and w3 become ((x * 32769) >> 16) / 3.
  logic [15:0]      finish_t;
  logic [15:0]      finish_t2;
  logic [31:0]      cube_s_scaled;
  logic [31:0]      cube_t_scaled;
  logic [17:0]      inner_sum;
  logic [17:0]      outer_sum;
  logic [33:0]      inner_scaled;
  logic [33:0]      outer_scaled;
  logic [3:0][17:0] weight_set;

  assign finish_t  = set_delay[SMALL_MUL_STAGES][15:0];
  assign finish_t2 = set_delay[SMALL_MUL_STAGES][31:16];

  assign cube_s_scaled = {15'd0, cube_s} * 32'd32769;
  assign cube_t_scaled = {16'd0, cube_t} * 32'd32769;

  assign inner_sum    = {2'd0, cube_t} - {1'd0, finish_t2, 1'b0};
  assign outer_sum    = {2'd0, finish_t2} + {2'd0, finish_t} - {2'd0, cube_t};
  assign inner_scaled = {{16{inner_sum[17]}}, inner_sum} * 34'd32769;
  assign outer_scaled = {16'd0, outer_sum} * 34'd32769;

  assign weight_set[0] = {2'd0, cube_s_scaled[31:16] / 16'd3};
  assign weight_set[1] = inner_scaled[33:16] + 18'd43692;
  assign weight_set[2] = outer_scaled[33:16] + 18'd10923;
  assign weight_set[3] = {2'd0, cube_t_scaled[31:16] / 16'd3};

  logic             weight_clk;
  logic [5:0][71:0] weight_shift;

  clock_gate u_weight_gate (
    .clk         (unit_clk),
    .enable      (|weight_at[WEIGHT_END:FINISH]),
    .test_enable (test_enable),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_shift <= {weight_set, weight_shift[5:1]};
  end

  for (genvar axis = 0; axis < 3; axis++) begin : g_job_weight
    assign job_weight[0][axis] = weight_shift[2*axis];
    assign job_weight[1][axis] = weight_shift[2*axis+1];
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) job_take |-> job_valid);
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) job_valid |-> ~weight_busy);
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) particle_valid | job_take |-> unit_enable);

endmodule
