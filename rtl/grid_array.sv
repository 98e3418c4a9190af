// ----------------------------------------------------------------------------
// grid_array.sv : lanes, bank units and job sequencing
// ----------------------------------------------------------------------------
module grid_array #(
  parameter int LANES_PER_GRID = 2
) (
  input  logic                                 clk,
  input  logic                                 core_reset,
  input  logic                                 test_enable,
  input  logic                                 job_valid,
  output logic                                 job_take,
  input  logic                                 job_gather,
  input  logic [31:0]                          job_charge,
  input  logic [1:0][2:0][4:0]                 job_base,
  input  logic [1:0][2:0][3:0][17:0]           job_weight,
  input  logic [2:0][3:0][17:0]                job_deriv,
  input  logic                                 start_allowed,
  output logic                                 busy,
  output logic                                 acc_valid,
  output logic [31:0]                          acc_charge,
  output logic [2*LANES_PER_GRID-1:0][31:0]    acc_energy,
  output logic [2*LANES_PER_GRID-1:0][31:0]    acc_gx,
  output logic [2*LANES_PER_GRID-1:0][31:0]    acc_gy,
  output logic [2*LANES_PER_GRID-1:0][31:0]    acc_gz,
  input  logic                                 clear_start,
  output logic                                 clear_busy,
  input  logic                                 tx_read,
  input  logic [9:0]                           tx_beat,
  output logic                                 tx_valid,
  output logic [255:0]                         tx_data,
  input  logic                                 rx_write,
  input  logic [9:0]                           rx_beat,
  input  logic [255:0]                         rx_data
);

  localparam int ROW_CYCLES = (LANES_PER_GRID == 4) ? 2 : 4;
  localparam int JOB_CYCLES = 64 / LANES_PER_GRID;
  localparam int STEP_W     = (LANES_PER_GRID == 1) ? 6 : (LANES_PER_GRID == 2) ? 5 : 4;
  localparam int CYCLE_W    = (ROW_CYCLES == 4) ? 2 : 1;
  localparam int STAGES     = ROW_CYCLES + 12;

  // Copies of the job are loaded at the step that puts them in line with their
  // stage, so that back-to-back jobs never overwrite a value still in use.
  localparam int LOAD_POINT_SPREAD  = 3;
  localparam int LOAD_POINT_GATHER  = 5;
  localparam int LOAD_ROW_GATHER    = ROW_CYCLES + 4;
  localparam int LOAD_CHARGE_SPREAD = 2;
  localparam int LOAD_CHARGE_GATHER = ROW_CYCLES + 11;

  // --------------------------------------------------------------------------
  // Unit clocks
  // --------------------------------------------------------------------------
  // The shared registers and each grid's lanes, bank unit and macros have a
  // gate of their own, all open from an offered job or stream request until
  // its last access and result. A stream write or the last clear write
  // reaches its macro one cycle after the request, which write_tail covers.
  logic              unit_enable;
  logic              unit_clk;
  logic              running;
  logic [STAGES-1:1] valid_q;
  logic              clear_active;
  logic              write_tail;
  logic [3:1]        tx_valid_pipe;

  assign unit_enable = core_reset | job_valid | running | (|valid_q) | acc_valid
                     | clear_start | clear_active | write_tail | rx_write
                     | tx_read | (|tx_valid_pipe);

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // --------------------------------------------------------------------------
  // Job start
  // --------------------------------------------------------------------------
  logic [STEP_W-1:0]             step;
  logic                          last_step;
  logic                          draining;
  logic                          phase_end;
  logic [STAGES-1:1][STEP_W-1:0] step_q;
  logic [STAGES-1:0]             stage_valid;
  logic [STAGES-1:0][STEP_W-1:0] stage_step;

  assign stage_valid = {valid_q, running};
  assign stage_step  = {step_q, step};
  assign last_step   = step == STEP_W'(JOB_CYCLES - 1);
  assign phase_end   = step[CYCLE_W-1:0] == CYCLE_W'(ROW_CYCLES - 1);

  // While earlier reads are still in the read-modify-write window, a job
  // starts only in row phase, so that every bank keeps its slot in the row.
  assign draining = |valid_q[4:1];
  assign job_take = job_valid & start_allowed & (running ? last_step : (~draining | phase_end));

  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      running <= 1'b0;
      step    <= '0;
    end else if (job_take) begin
      running <= 1'b1;
      step    <= '0;
    end else if (running) begin
      running <= ~last_step;
      step    <= step + STEP_W'(1);
    end else if (draining) begin
      step[CYCLE_W-1:0] <= step[CYCLE_W-1:0] + CYCLE_W'(1);
    end
  end

  // Stage pipeline
  logic stage_clk;

  clock_gate u_stage_gate (
    .clk         (unit_clk),
    .enable      (core_reset | running | (|valid_q)),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (core_reset)
      valid_q <= '0;
    else
      valid_q <= stage_valid[STAGES-2:0];
  end

  always_ff @(posedge stage_clk) begin
    step_q <= stage_step[STAGES-2:0];
  end

  // --------------------------------------------------------------------------
  // Job registers
  // --------------------------------------------------------------------------
  // Slot 1 of the weights holds the derivatives in a gather job
  logic                          job_mode;
  logic [31:0]                   held_charge;
  logic [1:0][2:0][4:0]          held_base;
  logic [1:0][2:0][3:0][17:0]    held_weight;
  logic                          held_clk;

  always_ff @(posedge unit_clk) begin
    if (core_reset)
      job_mode <= 1'b0;
    else if (job_take)
      job_mode <= job_gather;
  end

  clock_gate u_held_gate (
    .clk         (unit_clk),
    .enable      (job_take),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_charge    <= job_charge;
    held_base      <= job_base;
    held_weight[0] <= job_weight[0];
    held_weight[1] <= job_gather ? job_deriv : job_weight[1];
  end

  // Point weights
  logic [1:0][3:0][17:0] point_weight_q;
  logic [1:0][1:0]       point_base_q;
  logic                  point_load;
  logic                  point_clk;

  assign point_load = stage_valid[0] & (step == STEP_W'(job_mode ? LOAD_POINT_GATHER : LOAD_POINT_SPREAD));

  clock_gate u_point_gate (
    .clk         (unit_clk),
    .enable      (point_load),
    .test_enable (test_enable),
    .gated_clk   (point_clk)
  );

  always_ff @(posedge point_clk) begin
    for (int g = 0; g < 2; g++) begin
      point_weight_q[g] <= held_weight[g][0];
      point_base_q[g]   <= held_base[g][0][1:0];
    end
  end

  // Gather row weights: wy, wz, dy, dz
  logic [3:0][3:0][17:0] gather_weight_q;
  logic [1:0]            gather_base_q;
  logic                  gather_load;
  logic                  gather_clk;

  assign gather_load = job_mode & stage_valid[0] & (step == STEP_W'(LOAD_ROW_GATHER));

  clock_gate u_gather_gate (
    .clk         (unit_clk),
    .enable      (gather_load),
    .test_enable (test_enable),
    .gated_clk   (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_weight_q <= {held_weight[1][2], held_weight[1][1], held_weight[0][2], held_weight[0][1]};
    gather_base_q   <= held_base[0][2][1:0];
  end

  // The lanes keep their own charge for spread, and this copy is acc_charge
  logic [31:0] charge_q;
  logic        charge_load;
  logic        lane_charge_load;
  logic        charge_clk;

  assign charge_load      = job_mode & stage_valid[0] & (step == STEP_W'(LOAD_CHARGE_GATHER));
  assign lane_charge_load = ~job_mode & stage_valid[0] & (step == STEP_W'(LOAD_CHARGE_SPREAD));

  clock_gate u_charge_gate (
    .clk         (unit_clk),
    .enable      (charge_load),
    .test_enable (test_enable),
    .gated_clk   (charge_clk)
  );

  always_ff @(posedge charge_clk) begin
    charge_q <= held_charge;
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  // With gather jobs back to back the accumulators are final only in the
  // cycle of acc_valid, so they must be taken in that cycle.
  always_ff @(posedge unit_clk) begin
    if (core_reset)
      acc_valid <= 1'b0;
    else
      acc_valid <= job_mode & stage_valid[STAGES-1] & (stage_step[STAGES-1] == STEP_W'(JOB_CYCLES - 1));
  end

  assign acc_charge = charge_q;
  assign busy       = (|stage_valid[9:0]) | (job_mode & ((|stage_valid[STAGES-1:10]) | acc_valid));

  // --------------------------------------------------------------------------
  // Clear
  // --------------------------------------------------------------------------
  logic [7:0] clear_word;

  always_ff @(posedge unit_clk) begin
    if (core_reset)
      clear_active <= 1'b0;
    else if (clear_start)
      clear_active <= 1'b1;
    else if (clear_active & (clear_word == 8'd255))
      clear_active <= 1'b0;
  end

  always_ff @(posedge unit_clk) begin
    if (clear_start)
      clear_word <= 8'd0;
    else if (clear_active)
      clear_word <= clear_word + 8'd1;
  end

  assign clear_busy = clear_active;

  always_ff @(posedge unit_clk) begin
    if (core_reset)
      write_tail <= 1'b0;
    else
      write_tail <= clear_active | rx_write;
  end

  // --------------------------------------------------------------------------
  // Streams
  // --------------------------------------------------------------------------
  // Send data leaves from the read registers beside the macros, three cycles
  // after tx_read.
  logic [3:1] tx_grid_pipe;
  logic [3:1] tx_half_pipe;

  always_ff @(posedge unit_clk) begin
    if (core_reset)
      tx_valid_pipe <= '0;
    else
      tx_valid_pipe <= {tx_valid_pipe[2:1], tx_read};
  end

  always_ff @(posedge unit_clk) begin
    tx_grid_pipe <= {tx_grid_pipe[2:1], tx_beat[9]};
    tx_half_pipe <= {tx_half_pipe[2:1], tx_beat[1]};
  end

  assign tx_valid = tx_valid_pipe[3];

  // --------------------------------------------------------------------------
  // Lanes and bank units
  // --------------------------------------------------------------------------
  logic [1:0][255:0] bank_tx_data;

  for (genvar g = 0; g < 2; g++) begin : g_grid
    logic grid_clk;

    clock_gate u_grid_gate (
      .clk         (clk),
      .enable      (unit_enable),
      .test_enable (test_enable),
      .gated_clk   (grid_clk)
    );

    logic [LANES_PER_GRID-1:0]       request_valid;
    logic [LANES_PER_GRID-1:0]       request_write;
    logic [LANES_PER_GRID-1:0][3:0]  request_x;
    logic [LANES_PER_GRID-1:0][3:0]  request_y;
    logic [LANES_PER_GRID-1:0][3:0]  request_z;
    logic [LANES_PER_GRID-1:0]       read_valid;
    logic [LANES_PER_GRID-1:0][31:0] read_own;
    logic [LANES_PER_GRID-1:0][31:0] read_other;
    logic [LANES_PER_GRID-1:0]       forward_hit;
    logic [LANES_PER_GRID-1:0]       forward_near;
    logic [LANES_PER_GRID-1:0]       forward_same;
    logic [LANES_PER_GRID-1:0][31:0] sum_own;
    logic [LANES_PER_GRID-1:0][31:0] sum_other;
    logic [1:0][3:0][17:0]           lane_point_weight;

    // Gather takes grid A's weights and derivatives on both grids
    assign lane_point_weight[0] = job_mode ? point_weight_q[0] : point_weight_q[g];
    assign lane_point_weight[1] = point_weight_q[1];

    for (genvar l = 0; l < LANES_PER_GRID; l++) begin : g_lane
      lane #(
        .LANES_PER_GRID (LANES_PER_GRID),
        .LANE           (l)
      ) u_lane (
        .clk           (grid_clk),
        .core_reset    (core_reset),
        .test_enable   (test_enable),
        .gather        (job_mode),
        .stage_valid   (stage_valid),
        .stage_step    (stage_step),
        .base          (held_base[g]),
        .row_weight    ({held_weight[g][2], held_weight[g][1]}),
        .charge        (held_charge),
        .charge_load   (lane_charge_load),
        .point_base    (point_base_q[g]),
        .point_weight  (lane_point_weight),
        .gather_base   (gather_base_q),
        .gather_weight (gather_weight_q),
        .request_valid (request_valid[l]),
        .request_write (request_write[l]),
        .request_x     (request_x[l]),
        .request_y     (request_y[l]),
        .request_z     (request_z[l]),
        .read_valid    (read_valid[l]),
        .read_own      (read_own[l]),
        .read_other    (read_other[l]),
        .forward_hit   (forward_hit[l]),
        .forward_near  (forward_near[l]),
        .forward_same  (forward_same[l]),
        .sum_own       (sum_own[l]),
        .sum_other     (sum_other[l]),
        .acc_energy    (acc_energy[g*LANES_PER_GRID + l]),
        .acc_gx        (acc_gx[g*LANES_PER_GRID + l]),
        .acc_gy        (acc_gy[g*LANES_PER_GRID + l]),
        .acc_gz        (acc_gz[g*LANES_PER_GRID + l])
      );
    end

    grid_bank #(
      .LANES_PER_GRID (LANES_PER_GRID)
    ) u_bank (
      .clk           (grid_clk),
      .core_reset    (core_reset),
      .test_enable   (test_enable),
      .request_valid (request_valid),
      .request_write (request_write),
      .request_x     (request_x),
      .request_y     (request_y),
      .request_z     (request_z),
      .read_valid    (read_valid),
      .read_own      (read_own),
      .read_other    (read_other),
      .forward_hit   (forward_hit),
      .forward_near  (forward_near),
      .forward_same  (forward_same),
      .sum_own       (sum_own),
      .sum_other     (sum_other),
      .clear_active  (clear_active),
      .clear_word    (clear_word),
      .tx_read       (tx_read & (tx_beat[9] == 1'(g))),
      .tx_beat       (tx_beat[8:0]),
      .tx_half       (tx_half_pipe[3]),
      .tx_data       (bank_tx_data[g]),
      .rx_write      (rx_write & (rx_beat[9] == 1'(g))),
      .rx_beat       (rx_beat[8:0]),
      .rx_data       (rx_data)
    );
  end

  assign tx_data = tx_grid_pipe[3] ? bank_tx_data[1] : bank_tx_data[0];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // The sequencer keeps the clear and both streams apart from jobs
  logic stream_active;

  assign stream_active = clear_busy | tx_read | rx_write | (|tx_valid_pipe);

  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) clear_start |-> ~busy & ~clear_busy);
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) tx_read |-> ~busy & ~clear_busy & ~rx_write);
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) rx_write |-> ~busy & ~clear_busy);
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) job_take |-> ~stream_active & ~clear_start);
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) job_take & busy |-> job_gather == job_mode);

  // No request, access or result while the gates are closed
  logic lane_request;

  assign lane_request = |{g_grid[1].request_valid, g_grid[0].request_valid};

  assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
                   job_take | busy | lane_request | acc_valid | clear_start | clear_busy
                   | tx_read | tx_valid | rx_write |-> unit_enable);
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) clear_active | rx_write |=> unit_enable);

endmodule
