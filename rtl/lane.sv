// ----------------------------------------------------------------------------
// lane.sv : spread and gather arithmetic of one grid lane
// ----------------------------------------------------------------------------
module lane #(
  parameter  int LANES_PER_GRID = 2,
  parameter  int LANE           = 0,
  localparam int ROW_CYCLES     = (LANES_PER_GRID == 4) ? 2 : 4,
  localparam int STEP_W         = (LANES_PER_GRID == 1) ? 6 : (LANES_PER_GRID == 2) ? 5 : 4,
  localparam int STAGES         = ROW_CYCLES + 12
) (
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          test_enable,
  input  logic                          gather,
  input  logic [STAGES-1:0]             stage_valid,
  input  logic [STAGES-1:0][STEP_W-1:0] stage_step,
  input  logic [2:0][4:0]               base,
  input  logic [1:0][3:0][17:0]         row_weight,
  input  logic [31:0]                   charge,
  input  logic                          charge_load,
  input  logic [1:0]                    point_base,
  input  logic [1:0][3:0][17:0]         point_weight,
  input  logic [1:0]                    gather_base,
  input  logic [3:0][3:0][17:0]         gather_weight,
  output logic                          request_valid,
  output logic                          request_write,
  output logic [3:0]                    request_x,
  output logic [3:0]                    request_y,
  output logic [3:0]                    request_z,
  input  logic                          read_valid,
  input  logic [31:0]                   read_own,
  input  logic [31:0]                   read_other,
  input  logic                          forward_hit,
  input  logic                          forward_near,
  input  logic                          forward_same,
  output logic [31:0]                   sum_own,
  output logic [31:0]                   sum_other,
  output logic [31:0]                   acc_energy,
  output logic [31:0]                   acc_gx,
  output logic [31:0]                   acc_gy,
  output logic [31:0]                   acc_gz
);

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------
  localparam int CYCLE_W   = (ROW_CYCLES == 4) ? 2 : 1;
  localparam int ROW_W     = STEP_W - CYCLE_W;
  localparam int ROW_MULTS = 4 / ROW_CYCLES;

  // Stages are counted from the step, and the bank reads in stage 4
  localparam int SPREAD_PRODUCT = 2;
  localparam int SPREAD_POINT   = 4;
  localparam int GATHER_POINT   = 6;
  localparam int SUM_STAGE      = 7;
  localparam int GATHER_SUM     = 9;
  localparam int GATHER_FACTOR  = ROW_CYCLES + 5;
  localparam int GATHER_PRODUCT = ROW_CYCLES + 8;
  localparam int GATHER_ACC     = ROW_CYCLES + 11;

  localparam logic [1:0] LANE_BITS = LANE[1:0];

  function automatic logic [CYCLE_W-1:0] step_cycle(input logic [STEP_W-1:0] step);
    return step[CYCLE_W-1:0];
  endfunction

  function automatic logic [ROW_W-1:0] step_row(input logic [STEP_W-1:0] step);
    return step[STEP_W-1:CYCLE_W];
  endfunction

  // Footprint index of the row's z value, in footprint order
  function automatic logic [1:0] row_z(input logic [ROW_W-1:0] row, input logic [1:0] base_low);
    logic [1:0] lane_z;
    logic [1:0] lower;
    logic [1:0] first;
    logic [1:0] second;
    if (LANES_PER_GRID == 1)
      return row[ROW_W-1:ROW_W-2];
    lane_z = (LANES_PER_GRID == 2) ? {LANE_BITS[0], 1'b0} : {LANE_BITS[1], 1'b0};
    lower  = lane_z - base_low;
    first  = (lower == 2'd3) ? 2'd0 : lower;
    second = (lower == 2'd3) ? 2'd3 : lower + 2'd1;
    return row[ROW_W-1] ? second : first;
  endfunction

  // Footprint index of the point visited in this cycle of the row
  function automatic logic [1:0] row_x(input logic [CYCLE_W-1:0] cycle, input logic [1:0] base_low);
    logic [1:0] local_x;
    if (LANES_PER_GRID == 4)
      local_x = {LANE_BITS[0], cycle[0]};
    else
      local_x = 2'(cycle);
    return local_x - base_low;
  endfunction

  // Products, (a * b) >>> 16 over two stages: 32x18 kept to 32 bits and
  // 18x18 kept to 18 bits. Stage 1 registers the product's stage word.
  localparam bit ROW_CARRY_SAVE    = 1'b0;
  localparam bit POINT_CARRY_SAVE  = 1'b0;
  localparam bit FACTOR_CARRY_SAVE = 1'b0;
  localparam int ROW_PARTS         = ROW_CARRY_SAVE ? 65 : 32;
  localparam int POINT_PARTS       = POINT_CARRY_SAVE ? 65 : 32;
  localparam int FACTOR_PARTS      = FACTOR_CARRY_SAVE ? 37 : 18;

  // --------------------------------------------------------------------------
  // Point address, stages 0 to 3
  // --------------------------------------------------------------------------
  logic [CYCLE_W-1:0] cycle0;
  logic [ROW_W-1:0]   row0;
  logic [1:0]         index_x0;
  logic [1:0]         index_y0;
  logic [1:0]         index_z0;
  logic [4:0]         local_x0;
  logic [4:0]         local_y0;
  logic [4:0]         local_z0;
  logic               in_tile0;

  assign cycle0   = step_cycle(stage_step[0]);
  assign row0     = step_row(stage_step[0]);
  assign index_x0 = row_x(cycle0, base[0][1:0]);
  assign index_y0 = row0[1:0];
  assign index_z0 = row_z(row0, base[2][1:0]);
  assign local_x0 = base[0] + {3'd0, index_x0};
  assign local_y0 = base[1] + {3'd0, index_y0};
  assign local_z0 = base[2] + {3'd0, index_z0};
  assign in_tile0 = stage_valid[0] & ~local_x0[4] & ~local_y0[4] & ~local_z0[4];

  logic [2:1]      point_valid;
  logic [2:1][3:0] point_x;
  logic [2:1][3:0] point_y;
  logic [2:1][3:0] point_z;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      point_valid   <= '0;
      request_valid <= 1'b0;
    end else begin
      point_valid   <= {point_valid[1], in_tile0};
      request_valid <= point_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    if (in_tile0) begin
      point_x[1] <= local_x0[3:0];
      point_y[1] <= local_y0[3:0];
      point_z[1] <= local_z0[3:0];
    end
    if (point_valid[1]) begin
      point_x[2] <= point_x[1];
      point_y[2] <= point_y[1];
      point_z[2] <= point_z[1];
    end
    if (point_valid[2]) begin
      request_x <= point_x[2];
      request_y <= point_y[2];
      request_z <= point_z[2];
    end
  end

  assign request_write = request_valid & ~gather;

  // In-tile flag of each stage
  logic [9:4] in_tile;

  always_ff @(posedge clk) begin
    if (core_reset)
      in_tile <= '0;
    else
      in_tile <= {in_tile[8:4], request_valid};
  end

  // --------------------------------------------------------------------------
  // Row factors
  // --------------------------------------------------------------------------
  // Spread forms f = wy wz on multiplier 0, and gather forms fe, fy and fz.
  // With two multipliers on a two-cycle row, fe goes a cycle ahead of fy and fz.
  logic [CYCLE_W-1:0] cycle_factor;
  logic [ROW_W-1:0]   row_factor;
  logic [1:0]         gather_y;
  logic [1:0]         gather_z;

  assign cycle_factor = step_cycle(stage_step[GATHER_FACTOR]);
  assign row_factor   = step_row(stage_step[GATHER_FACTOR]);
  assign gather_y     = row_factor[1:0];
  assign gather_z     = row_z(row_factor, gather_base);

  logic [ROW_MULTS-1:0]       factor_select;
  logic [ROW_MULTS-1:0][1:0]  factor_slot;
  logic [ROW_MULTS-1:0][17:0] factor_a;
  logic [ROW_MULTS-1:0][17:0] factor_b;

  always_comb begin
    for (int m = 0; m < ROW_MULTS; m++) begin
      factor_select[m] = 1'b0;
      factor_slot[m]   = 2'd0;
      factor_a[m]      = row_weight[0][index_y0];
      factor_b[m]      = row_weight[1][index_z0];
      if (gather) begin
        if (m == 0) begin
          factor_select[m] = stage_valid[GATHER_FACTOR] & (2'(cycle_factor) != 2'd3);
          factor_slot[m]   = 2'(cycle_factor);
        end else begin
          factor_select[m] = stage_valid[GATHER_FACTOR] & (2'(cycle_factor) == 2'd1);
          factor_slot[m]   = 2'd2;
        end
        factor_a[m] = (factor_slot[m] == 2'd1) ? gather_weight[2][gather_y] : gather_weight[0][gather_y];
        factor_b[m] = (factor_slot[m] == 2'd2) ? gather_weight[3][gather_z] : gather_weight[1][gather_z];
      end else if (m == 0) begin
        factor_select[m] = stage_valid[0] & (cycle0 == '0);
      end
    end
  end

  logic [ROW_MULTS-1:0]       factor_issue;
  logic [ROW_MULTS-1:0]       factor_busy;
  logic [ROW_MULTS-1:0][1:0]  factor_slot_parts;
  logic [ROW_MULTS-1:0][FACTOR_PARTS-1:0] factor_parts_q;
  logic [17:0]                factor_e;
  logic [17:0]                factor_y;
  logic [17:0]                factor_z;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      factor_issue <= '0;
      factor_busy  <= '0;
    end else begin
      factor_issue <= factor_select;
      factor_busy  <= factor_issue;
    end
  end

  for (genvar m = 0; m < ROW_MULTS; m++) begin : g_factor
    logic        operand_clk;
    logic        parts_clk;
    logic [1:0]  slot;
    logic [17:0] operand_a;
    logic [17:0] operand_b;
    logic [1:0]  parts_slot;
    logic [FACTOR_PARTS-1:0] word;
    logic [FACTOR_PARTS-1:0] parts;

    clock_gate u_operand_gate (
      .clk         (clk),
      .enable      (factor_select[m]),
      .test_enable (test_enable),
      .gated_clk   (operand_clk)
    );

    clock_gate u_parts_gate (
      .clk         (clk),
      .enable      (factor_issue[m]),
      .test_enable (test_enable),
      .gated_clk   (parts_clk)
    );

    always_ff @(posedge operand_clk) begin
      slot      <= factor_slot[m];
      operand_a <= factor_a[m];
      operand_b <= factor_b[m];
    end

    booth_product #(
      .A_WIDTH      (18),
      .B_WIDTH      (18),
      .RESULT_LSB   (16),
      .RESULT_WIDTH (18),
      .CARRY_SAVE   (FACTOR_CARRY_SAVE)
    ) u_factor (
      .a     (operand_a),
      .b     (operand_b),
      .parts (word)
    );

    always_ff @(posedge parts_clk) begin
      parts_slot <= slot;
      parts      <= word;
    end

    assign factor_slot_parts[m] = parts_slot;
    assign factor_parts_q[m]    = parts;
  end

  // Factor registers
  logic [2:0]  factor_load;
  logic [17:0] factor_first;
  logic [17:0] factor_last;

  product_finish #(
    .RESULT_WIDTH (18),
    .CARRY_SAVE   (FACTOR_CARRY_SAVE)
  ) u_factor_first (
    .parts  (factor_parts_q[0]),
    .result (factor_first)
  );

  product_finish #(
    .RESULT_WIDTH (18),
    .CARRY_SAVE   (FACTOR_CARRY_SAVE)
  ) u_factor_last (
    .parts  (factor_parts_q[ROW_MULTS-1]),
    .result (factor_last)
  );

  always_comb begin
    factor_load = '0;
    for (int m = 0; m < ROW_MULTS; m++) begin
      if (factor_busy[m] & (factor_slot_parts[m] != 2'd3))
        factor_load[factor_slot_parts[m]] = 1'b1;
    end
  end

  logic [2:0]       factor_clk;
  logic [2:0][17:0] factor_value;

  for (genvar f = 0; f < 3; f++) begin : g_factor_value
    logic [17:0] value;

    clock_gate u_factor_gate (
      .clk         (clk),
      .enable      (factor_load[f]),
      .test_enable (test_enable),
      .gated_clk   (factor_clk[f])
    );

    always_ff @(posedge factor_clk[f]) begin
      value <= (f == 2) ? factor_last : factor_first;
    end

    assign factor_value[f] = value;
  end

  assign factor_e = factor_value[0];
  assign factor_y = factor_value[1];
  assign factor_z = factor_value[2];

  // --------------------------------------------------------------------------
  // Row products
  // --------------------------------------------------------------------------
  // Spread forms r = q f on multiplier 0. Gather runs slot cycle * mults + m
  // of this list: S1 fe into Gx, S0 fe into E, S0 fy into Gy, S0 fz into Gz.
  logic [31:0]        row_sum_0;
  logic [31:0]        row_sum_1;
  logic [CYCLE_W-1:0] cycle_product;
  logic [CYCLE_W-1:0] cycle_spread;

  assign cycle_product = step_cycle(stage_step[GATHER_PRODUCT]);
  assign cycle_spread  = step_cycle(stage_step[SPREAD_PRODUCT]);

  // Local copy of the charge, in line with stage 3
  logic [31:0] lane_charge;
  logic        charge_clk;

  clock_gate u_charge_gate (
    .clk         (clk),
    .enable      (charge_load),
    .test_enable (test_enable),
    .gated_clk   (charge_clk)
  );

  always_ff @(posedge charge_clk) begin
    lane_charge <= charge;
  end

  // Operand selects are registered one-hot: charge, S0, S1 and fe, fy, fz
  logic [ROW_MULTS-1:0]      product_select;
  logic [ROW_MULTS-1:0][2:0] select_a;
  logic [ROW_MULTS-1:0][2:0] select_b;

  always_comb begin
    for (int m = 0; m < ROW_MULTS; m++) begin
      logic [1:0] slot;
      slot              = 2'(cycle_product * ROW_MULTS + m);
      product_select[m] = 1'b0;
      select_a[m]       = 3'b001;
      select_b[m]       = 3'b001;
      if (gather) begin
        product_select[m] = stage_valid[GATHER_PRODUCT];
        select_a[m]       = (slot == 2'd0) ? 3'b100 : 3'b010;
        case (slot)
          2'd2:    select_b[m] = 3'b010;
          2'd3:    select_b[m] = 3'b100;
          default: select_b[m] = 3'b001;
        endcase
      end else if (m == 0) begin
        product_select[m] = stage_valid[SPREAD_PRODUCT] & (cycle_spread == '0);
      end
    end
  end

  logic [ROW_MULTS-1:0]       product_issue;
  logic [ROW_MULTS-1:0]       product_busy;
  logic [ROW_MULTS-1:0][2:0]  select_a_q;
  logic [ROW_MULTS-1:0][2:0]  select_b_q;
  logic [ROW_MULTS-1:0][ROW_PARTS-1:0] row_parts;
  logic [ROW_MULTS-1:0][31:0] row_product;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      product_issue <= '0;
      product_busy  <= '0;
    end else begin
      product_issue <= product_select;
      product_busy  <= product_issue;
    end
  end

  always_ff @(posedge clk) begin
    select_a_q <= select_a;
    select_b_q <= select_b;
  end

  for (genvar m = 0; m < ROW_MULTS; m++) begin : g_product
    logic        parts_clk;
    logic        result_clk;
    logic [31:0] operand_a;
    logic [17:0] operand_b;
    logic [ROW_PARTS-1:0] word;
    logic [ROW_PARTS-1:0] parts;
    logic [31:0] sum;
    logic [31:0] result;

    assign operand_a = ({32{select_a_q[m][0]}} & lane_charge)
                     | ({32{select_a_q[m][1]}} & row_sum_0)
                     | ({32{select_a_q[m][2]}} & row_sum_1);
    assign operand_b = ({18{select_b_q[m][0]}} & factor_e)
                     | ({18{select_b_q[m][1]}} & factor_y)
                     | ({18{select_b_q[m][2]}} & factor_z);

    clock_gate u_parts_gate (
      .clk         (clk),
      .enable      (product_issue[m]),
      .test_enable (test_enable),
      .gated_clk   (parts_clk)
    );

    clock_gate u_result_gate (
      .clk         (clk),
      .enable      (product_busy[m] & gather),
      .test_enable (test_enable),
      .gated_clk   (result_clk)
    );

    booth_product #(
      .A_WIDTH      (32),
      .B_WIDTH      (18),
      .RESULT_LSB   (16),
      .RESULT_WIDTH (32),
      .CARRY_SAVE   (ROW_CARRY_SAVE)
    ) u_product (
      .a     (operand_a),
      .b     (operand_b),
      .parts (word)
    );

    product_finish #(
      .RESULT_WIDTH (32),
      .CARRY_SAVE   (ROW_CARRY_SAVE)
    ) u_finish (
      .parts  (parts),
      .result (sum)
    );

    always_ff @(posedge parts_clk) begin
      parts <= word;
    end

    always_ff @(posedge result_clk) begin
      result <= sum;
    end

    assign row_parts[m]   = parts;
    assign row_product[m] = result;
  end

  logic [31:0] spread_row;

  product_finish #(
    .RESULT_WIDTH (32),
    .CARRY_SAVE   (ROW_CARRY_SAVE)
  ) u_spread_row (
    .parts  (row_parts[0]),
    .result (spread_row)
  );

  // --------------------------------------------------------------------------
  // Point products
  // --------------------------------------------------------------------------
  // Multiplier A takes r wx in spread and phi wx in gather, B takes phi dx.
  // Operand a is loaded with r or phi, so no mode mux sits before the product.
  logic [31:0]        point_a;
  logic               point_a_load;
  logic               point_a_clk;
  logic [31:0]        lane_own;
  logic [31:0]        lane_other;
  logic [CYCLE_W-1:0] cycle_point;
  logic [1:0]         index_point;
  logic               point_select;
  logic               point_issue;
  logic               point_busy;
  logic               derivative_select;
  logic               derivative_issue;
  logic               derivative_busy;

  assign cycle_point       = gather ? step_cycle(stage_step[GATHER_POINT]) : step_cycle(stage_step[SPREAD_POINT]);
  assign index_point       = row_x(cycle_point, point_base);
  assign point_select      = gather ? in_tile[GATHER_POINT] : in_tile[SPREAD_POINT];
  assign point_issue       = gather ? in_tile[GATHER_POINT+1] : in_tile[SPREAD_POINT+1];
  assign point_busy        = gather ? in_tile[GATHER_POINT+2] : in_tile[SPREAD_POINT+2];
  assign derivative_select = gather & in_tile[GATHER_POINT];
  assign derivative_issue  = gather & in_tile[GATHER_POINT+1];
  assign derivative_busy   = gather & in_tile[GATHER_POINT+2];

  logic [17:0] point_b;
  logic [17:0] derivative_b;
  logic [POINT_PARTS-1:0] point_word;
  logic [POINT_PARTS-1:0] derivative_word;
  logic [POINT_PARTS-1:0] point_parts;
  logic [POINT_PARTS-1:0] derivative_parts;
  logic [31:0] point_sum;
  logic [31:0] derivative_sum;
  logic [31:0] point_product;
  logic [31:0] derivative_product;
  logic        point_operand_clk;
  logic        point_parts_clk;
  logic        point_result_clk;
  logic        derivative_operand_clk;
  logic        derivative_parts_clk;
  logic        derivative_result_clk;

  clock_gate u_point_operand_gate (
    .clk         (clk),
    .enable      (point_select),
    .test_enable (test_enable),
    .gated_clk   (point_operand_clk)
  );

  clock_gate u_point_parts_gate (
    .clk         (clk),
    .enable      (point_issue),
    .test_enable (test_enable),
    .gated_clk   (point_parts_clk)
  );

  clock_gate u_point_result_gate (
    .clk         (clk),
    .enable      (point_busy),
    .test_enable (test_enable),
    .gated_clk   (point_result_clk)
  );

  clock_gate u_derivative_operand_gate (
    .clk         (clk),
    .enable      (derivative_select),
    .test_enable (test_enable),
    .gated_clk   (derivative_operand_clk)
  );

  clock_gate u_derivative_parts_gate (
    .clk         (clk),
    .enable      (derivative_issue),
    .test_enable (test_enable),
    .gated_clk   (derivative_parts_clk)
  );

  clock_gate u_derivative_result_gate (
    .clk         (clk),
    .enable      (derivative_busy),
    .test_enable (test_enable),
    .gated_clk   (derivative_result_clk)
  );

  assign point_a_load = gather ? read_valid : product_busy[0];

  clock_gate u_point_a_gate (
    .clk         (clk),
    .enable      (point_a_load),
    .test_enable (test_enable),
    .gated_clk   (point_a_clk)
  );

  always_ff @(posedge point_a_clk) begin
    point_a <= gather ? read_own : spread_row;
  end

  always_ff @(posedge point_operand_clk) begin
    point_b <= point_weight[0][index_point];
  end

  booth_product #(
    .A_WIDTH      (32),
    .B_WIDTH      (18),
    .RESULT_LSB   (16),
    .RESULT_WIDTH (32),
    .CARRY_SAVE   (POINT_CARRY_SAVE)
  ) u_point_product (
    .a     (point_a),
    .b     (point_b),
    .parts (point_word)
  );

  product_finish #(
    .RESULT_WIDTH (32),
    .CARRY_SAVE   (POINT_CARRY_SAVE)
  ) u_point_finish (
    .parts  (point_parts),
    .result (point_sum)
  );

  always_ff @(posedge point_parts_clk) begin
    point_parts <= point_word;
  end

  always_ff @(posedge point_result_clk) begin
    point_product <= point_sum;
  end

  always_ff @(posedge derivative_operand_clk) begin
    derivative_b <= point_weight[1][index_point];
  end

  booth_product #(
    .A_WIDTH      (32),
    .B_WIDTH      (18),
    .RESULT_LSB   (16),
    .RESULT_WIDTH (32),
    .CARRY_SAVE   (POINT_CARRY_SAVE)
  ) u_derivative_product (
    .a     (point_a),
    .b     (derivative_b),
    .parts (derivative_word)
  );

  product_finish #(
    .RESULT_WIDTH (32),
    .CARRY_SAVE   (POINT_CARRY_SAVE)
  ) u_derivative_finish (
    .parts  (derivative_parts),
    .result (derivative_sum)
  );

  always_ff @(posedge derivative_parts_clk) begin
    derivative_parts <= derivative_word;
  end

  always_ff @(posedge derivative_result_clk) begin
    derivative_product <= derivative_sum;
  end

  // --------------------------------------------------------------------------
  // Read-modify-write
  // --------------------------------------------------------------------------
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_valid & ~gather),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    lane_own   <= read_own;
    lane_other <= read_other;
  end

  // Sums of the accesses two and four cycles back, for forwarding
  logic [31:0] saved_1;
  logic [31:0] saved_2;
  logic [31:0] forward_value;
  logic        forward_own;
  logic        forward_other;
  logic        write_sum;
  logic        saved_1_clk;
  logic        saved_2_clk;
  logic        forward_clk;
  logic        sum_clk;

  assign write_sum = ~gather & in_tile[SUM_STAGE];

  clock_gate u_saved_1_gate (
    .clk         (clk),
    .enable      (~gather & in_tile[SUM_STAGE+1]),
    .test_enable (test_enable),
    .gated_clk   (saved_1_clk)
  );

  clock_gate u_saved_2_gate (
    .clk         (clk),
    .enable      (~gather & in_tile[SUM_STAGE+2]),
    .test_enable (test_enable),
    .gated_clk   (saved_2_clk)
  );

  clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (forward_hit),
    .test_enable (test_enable),
    .gated_clk   (forward_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (write_sum),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge saved_1_clk) begin
    saved_1 <= sum_own;
  end

  always_ff @(posedge saved_2_clk) begin
    saved_2 <= saved_1;
  end

  always_ff @(posedge forward_clk) begin
    forward_value <= forward_near ? sum_own : saved_2;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      forward_own   <= 1'b0;
      forward_other <= 1'b0;
    end else begin
      forward_own   <= forward_hit & forward_same;
      forward_other <= forward_hit & ~forward_same;
    end
  end

  // Sum stage, a two-input mux and then the 32-bit add
  always_ff @(posedge sum_clk) begin
    sum_own   <= (forward_own ? forward_value : lane_own) + point_product;
    sum_other <= forward_other ? forward_value : lane_other;
  end

  // --------------------------------------------------------------------------
  // Gather row sums
  // --------------------------------------------------------------------------
  logic [CYCLE_W-1:0] cycle_sum;
  logic               sum_step;
  logic               sum_first;
  logic               sum_last;
  logic               sum_last_q;
  logic [31:0]        point_sum_0;
  logic [31:0]        point_sum_1;
  logic [31:0]        next_sum_0;
  logic [31:0]        next_sum_1;
  logic               point_sum_clk;
  logic               row_sum_clk;

  // Controls of stage 9 are decoded in stage 8
  assign cycle_sum = step_cycle(stage_step[GATHER_SUM-1]);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sum_step   <= 1'b0;
      sum_first  <= 1'b0;
      sum_last_q <= 1'b0;
    end else begin
      sum_step   <= gather & stage_valid[GATHER_SUM-1];
      sum_first  <= cycle_sum == '0;
      sum_last_q <= cycle_sum == CYCLE_W'(ROW_CYCLES - 1);
    end
  end

  assign sum_last   = sum_last_q;
  assign next_sum_0 = (sum_first ? 32'd0 : point_sum_0) + (in_tile[GATHER_SUM] ? point_product : 32'd0);
  assign next_sum_1 = (sum_first ? 32'd0 : point_sum_1) + (in_tile[GATHER_SUM] ? derivative_product : 32'd0);

  clock_gate u_point_sum_gate (
    .clk         (clk),
    .enable      (sum_step & ~sum_last),
    .test_enable (test_enable),
    .gated_clk   (point_sum_clk)
  );

  clock_gate u_row_sum_gate (
    .clk         (clk),
    .enable      (sum_step & sum_last),
    .test_enable (test_enable),
    .gated_clk   (row_sum_clk)
  );

  always_ff @(posedge point_sum_clk) begin
    point_sum_0 <= next_sum_0;
    point_sum_1 <= next_sum_1;
  end

  always_ff @(posedge row_sum_clk) begin
    row_sum_0 <= next_sum_0;
    row_sum_1 <= next_sum_1;
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------
  // Slot and first-row flag are decoded a stage ahead
  logic [CYCLE_W-1:0]         cycle_acc;
  logic [3:0]                 acc_next;
  logic                       acc_first;
  logic [3:0]                 acc_load;
  logic [ROW_MULTS-1:0][31:0] acc_sum;
  logic [3:0][31:0]           acc_value;

  assign cycle_acc = step_cycle(stage_step[GATHER_ACC-1]);

  always_comb begin
    acc_next = '0;
    for (int m = 0; m < ROW_MULTS; m++) begin
      if (gather & stage_valid[GATHER_ACC-1])
        acc_next[2'(cycle_acc * ROW_MULTS + m)] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      acc_load  <= '0;
      acc_first <= 1'b0;
    end else begin
      acc_load  <= acc_next;
      acc_first <= step_row(stage_step[GATHER_ACC-1]) == '0;
    end
  end

  always_comb begin
    for (int m = 0; m < ROW_MULTS; m++) begin
      logic [31:0] earlier;
      earlier = '0;
      for (int q = 0; q < 4; q++) begin
        if (q % ROW_MULTS == m)
          earlier = earlier | ({32{acc_load[q] & ~acc_first}} & acc_value[q]);
      end
      acc_sum[m] = earlier + row_product[m];
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_acc
    logic        acc_clk;
    logic [31:0] value;

    clock_gate u_acc_gate (
      .clk         (clk),
      .enable      (acc_load[q]),
      .test_enable (test_enable),
      .gated_clk   (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      value <= acc_sum[q % ROW_MULTS];
    end

    assign acc_value[q] = value;
  end

  assign acc_gx     = acc_value[0];
  assign acc_energy = acc_value[1];
  assign acc_gy     = acc_value[2];
  assign acc_gz     = acc_value[3];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  if (LANES_PER_GRID == 2) begin : g_check_two
    assert property (@(posedge clk) disable iff (core_reset !== 1'b0) in_tile0 |-> local_z0[1] == LANE_BITS[0]);
    assert property (@(posedge clk) disable iff (core_reset !== 1'b0) in_tile0 |-> local_x0[1:0] == 2'(cycle0));
  end

  if (LANES_PER_GRID == 4) begin : g_check_four
    assert property (@(posedge clk) disable iff (core_reset !== 1'b0) in_tile0 |-> local_z0[1] == LANE_BITS[1]);
    assert property (@(posedge clk) disable iff (core_reset !== 1'b0) in_tile0 |-> local_x0[1:0] == {LANE_BITS[0], cycle0[0]});
  end

  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) ~(forward_own & forward_other));

endmodule
