// ----------------------------------------------------------------------------
// pme_ctrl.sv : phase sequencer, configuration registers and admission
// ----------------------------------------------------------------------------
module pme_ctrl
  import pme_pkg::*;
(
  input  logic            clk,
  input  logic            core_reset,
  input  logic            test_enable,

  // Input FIFO head
  input  logic            head_valid,
  input  logic            head_config,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0]    head_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic            head_pop,
  output logic            head_to_buffer,

  // Particle buffers
  input  logic            buffer_full,
  input  logic            buffer_empty,
  output logic            buffer_flush,

  // Network flush
  input  logic            flush_request,
  output logic            flush_ready,

  // Configuration
  output logic            gather,
  output logic [2:0][4:0] origin,
  output logic [31:0]     scale,
  output logic            table_write,
  output logic [10:0]     table_pair,
  output logic [63:0]     table_data,

  // Spline and grid array
  input  logic            spline_idle,
  input  logic            job_take,
  input  logic            job_gather,
  output logic            start_allowed,
  input  logic            grid_busy,
  input  logic            acc_valid,
  output logic            clear_start,
  input  logic            clear_busy,

  // FFT link
  output logic            transform_start,
  input  logic            transform_busy,

  // Force unit and force FIFO
  input  logic            force_idle,
  input  logic            force_valid,
  input  logic [3:0]      force_free,
  output logic            discard
);

  // Mode register code for no mode applied
  localparam logic [1:0] MODE_NONE = 2'd3;

  logic [1:0] mode;
  logic       clear_wait;
  logic       draining;
  logic [3:0] gather_in_flight;

  // ==========================================================================
  // Phase status
  // ==========================================================================

  logic clear_done;
  logic units_idle;
  logic phase_done;
  logic collecting;

  // clear_wait covers the cycles between the start pulse and the first
  // cycle of clear_busy, whatever the latency of the grid array.
  assign clear_done = ~clear_start & ~clear_wait & ~clear_busy;
  assign units_idle = buffer_empty & spline_idle & ~grid_busy & ~acc_valid & force_idle;
  assign phase_done = clear_done & ~transform_start & ~transform_busy & units_idle;
  assign collecting = (mode == MODE_SPREAD) | (mode == MODE_GATHER);

  // ==========================================================================
  // Admission
  // ==========================================================================

  logic       config_apply;
  logic       particle_admit;
  logic       particle_drop;
  logic [3:0] packet_type;
  logic [1:0] packet_mode;

  assign packet_type = head_data[3:0];
  assign packet_mode = head_data[33:32];

  assign config_apply   = head_valid & head_config & phase_done;
  assign particle_admit = head_valid & ~head_config & collecting & clear_done & ~buffer_full;
  assign particle_drop  = head_valid & ~head_config & ~collecting;

  assign head_pop       = config_apply | particle_admit | particle_drop;
  assign head_to_buffer = particle_admit;

  // ==========================================================================
  // Mode and phase starts
  // ==========================================================================

  logic mode_apply;
  logic start_spread;
  logic start_transform;
  logic start_gather;

  // Transform and gather packets have no effect until a clear-and-spread
  // packet has been applied after a reset or a network flush.
  assign mode_apply      = config_apply & (packet_type == CFG_MODE);
  assign start_spread    = mode_apply & (packet_mode == MODE_SPREAD);
  assign start_transform = mode_apply & (packet_mode == MODE_TRANSFORM) & (mode != MODE_NONE);
  assign start_gather    = mode_apply & (packet_mode == MODE_GATHER) & (mode != MODE_NONE);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      mode            <= MODE_NONE;
      clear_start     <= 1'b0;
      transform_start <= 1'b0;
      clear_wait      <= 1'b0;
    end else begin
      if (flush_request && collecting) begin
        mode <= MODE_NONE;
      end else if (start_spread) begin
        mode <= MODE_SPREAD;
      end else if (start_transform) begin
        mode <= MODE_TRANSFORM;
      end else if (start_gather) begin
        mode <= MODE_GATHER;
      end

      clear_start     <= start_spread;
      transform_start <= start_transform;

      if (clear_start) begin
        clear_wait <= 1'b1;
      end else if (clear_busy) begin
        clear_wait <= 1'b0;
      end
    end
  end

  assign gather = mode == MODE_GATHER;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic origin_write;
  logic scale_write;
  logic origin_clk;
  logic scale_clk;

  assign origin_write = config_apply & (packet_type == CFG_ORIGIN);
  assign scale_write  = config_apply & (packet_type == CFG_SCALE);

  clock_gate u_origin_gate (
    .clk         (clk),
    .enable      (origin_write | core_reset),
    .test_enable (test_enable),
    .gated_clk   (origin_clk)
  );

  always_ff @(posedge origin_clk) begin
    if (core_reset) begin
      origin <= '0;
    end else begin
      origin[0] <= head_data[36:32];
      origin[1] <= head_data[44:40];
      origin[2] <= head_data[52:48];
    end
  end

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (scale_write | core_reset),
    .test_enable (test_enable),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (core_reset) begin
      scale <= '0;
    end else begin
      scale <= head_data[63:32];
    end
  end

  // Influence pairs go straight to the k-space unit, which stages them
  assign table_write = config_apply & (packet_type == CFG_INFLUENCE);
  assign table_pair  = head_data[14:4];
  assign table_data  = head_data[127:64];

  // ==========================================================================
  // Particle starts and force slots
  // ==========================================================================

  logic gather_start;
  logic gather_slot;

  assign gather_start = job_take & job_gather;

  // A gather particle holds a force FIFO place from its start until its
  // record is written, so the lanes never wait on a full force FIFO.
  always_ff @(posedge clk) begin
    if (core_reset || discard) begin
      gather_in_flight <= '0;
    end else if (gather_start && !force_valid) begin
      gather_in_flight <= gather_in_flight + 4'd1;
    end else if (force_valid && !gather_start) begin
      gather_in_flight <= gather_in_flight - 4'd1;
    end
  end

  // The free place is judged a cycle ahead, counting a start in this
  // cycle. Pushes and network reads can only add space by then, so the
  // flag is never optimistic, and force_free stays off the start path.
  always_ff @(posedge clk) begin
    if (core_reset || discard) begin
      gather_slot <= 1'b0;
    end else if (gather_start) begin
      gather_slot <= {1'b0, force_free} > ({1'b0, gather_in_flight} + 5'd1);
    end else begin
      gather_slot <= force_free > gather_in_flight;
    end
  end

  // During a network flush the particles already past the buffers run to
  // the end with their forces dropped.
  assign start_allowed = discard
                       | ((mode == MODE_SPREAD) & clear_done)
                       | ((mode == MODE_GATHER) & gather_slot);

  // ==========================================================================
  // Network flush
  // ==========================================================================

  // The flush is acknowledged once the mode is none and the buffers are
  // empty. Particles still in the spline unit, the lanes or the force unit
  // drain afterwards with their forces dropped, which keeps the handshake
  // short. Configuration packets wait for the drain like any phase end.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      draining <= 1'b0;
    end else if (flush_request) begin
      draining <= 1'b1;
    end else if (units_idle) begin
      draining <= 1'b0;
    end
  end

  assign buffer_flush = flush_request;
  assign discard      = flush_request | draining;
  assign flush_ready  = ~collecting & buffer_empty;

endmodule
