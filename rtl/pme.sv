// ----------------------------------------------------------------------------
// pme.sv : top of the PME force unit
// ----------------------------------------------------------------------------
module pme #(
  parameter int LANES_PER_GRID = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         net_clk,
  input  logic         net_rst_n,

  input  logic         net_in_valid,
  output logic         net_in_ready,
  input  logic         net_in_config,
  input  logic [127:0] net_in_data,
  output logic         net_out_valid,
  input  logic         net_out_ready,
  output logic [127:0] net_out_data,

  output logic         fft_tx_valid,
  output logic         fft_tx_last,
  output logic [255:0] fft_tx_data,
  input  logic         fft_tx_credit,
  input  logic         fft_rx_valid,
  input  logic         fft_rx_last,
  input  logic [255:0] fft_rx_data,
  output logic         fft_rx_credit,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]   scan_out
);

  localparam int NL = 2 * LANES_PER_GRID;

  // ==========================================================================
  // Resets and scan
  // ==========================================================================

  logic rst_sample_n;
  logic core_reset;
  logic net_rst_sample_n;
  logic net_reset;
  logic test_enable;

  always_ff @(posedge clk) begin
    rst_sample_n <= rst_n;
    core_reset   <= ~rst_sample_n;
  end

  always_ff @(posedge net_clk) begin
    net_rst_sample_n <= net_rst_n;
    net_reset        <= ~net_rst_sample_n;
  end

  // Chains are stitched after synthesis
  assign test_enable = scan_en;
  assign scan_out    = '0;

  // ==========================================================================
  // Unit connections
  // ==========================================================================

  // Input FIFO head and particle buffers
  logic         head_valid;
  logic         head_config;
  logic [127:0] head_data;
  logic         head_pop;
  logic         head_to_buffer;
  logic         buffer_full;
  logic         buffer_empty;
  logic         buffer_flush;
  logic         particle_valid;
  logic         particle_ready;
  logic [127:0] particle_data;

  // Force FIFO and network flush
  logic         force_valid;
  logic [127:0] force_data;
  logic [3:0]   force_free;
  logic         flush_request;
  logic         flush_ready;
  logic         discard;
  logic         force_idle;

  // Configuration
  logic            gather;
  logic [2:0][4:0] origin;
  logic [31:0]     scale;
  logic            table_write;
  logic [10:0]     table_pair;
  logic [63:0]     table_data;

  // Jobs
  logic                        job_valid;
  logic                        job_take;
  logic                        job_gather;
  logic [31:0]                 job_charge;
  logic [1:0][2:0][4:0]        job_base;
  logic [1:0][2:0][3:0][17:0]  job_weight;
  logic [2:0][3:0][17:0]       job_deriv;
  logic                        spline_idle;
  logic                        start_allowed;
  logic                        grid_busy;

  // Gather results
  logic                 acc_valid;
  logic [31:0]          acc_charge;
  logic [NL-1:0][31:0]  acc_energy;
  logic [NL-1:0][31:0]  acc_gx;
  logic [NL-1:0][31:0]  acc_gy;
  logic [NL-1:0][31:0]  acc_gz;

  // Clear and transform
  logic         clear_start;
  logic         clear_busy;
  logic         transform_start;
  logic         transform_busy;
  logic         tx_read;
  logic [9:0]   tx_beat;
  logic         tx_valid;
  logic [255:0] tx_data;
  logic         rx_write;
  logic [9:0]   rx_beat;
  logic [255:0] rx_data;
  logic         ks_pass_start;
  logic         ks_in_valid;
  logic [127:0] ks_in_data;
  logic         ks_out_valid;
  logic [127:0] ks_out_data;

  // ==========================================================================
  // Units
  // ==========================================================================

  net_rx u_net_rx (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_reset     (core_reset),
    .test_enable    (test_enable),
    .head_valid     (head_valid),
    .head_config    (head_config),
    .head_data      (head_data),
    .head_pop       (head_pop),
    .head_to_buffer (head_to_buffer),
    .buffer_full    (buffer_full),
    .buffer_empty   (buffer_empty),
    .buffer_flush   (buffer_flush),
    .particle_valid (particle_valid),
    .particle_ready (particle_ready),
    .particle_data  (particle_data),
    .force_valid    (force_valid),
    .force_data     (force_data),
    .force_free     (force_free),
    .flush_request  (flush_request),
    .flush_ready    (flush_ready),
    .net_clk        (net_clk),
    .net_reset      (net_reset),
    .net_rst_n      (net_rst_n),
    .net_in_valid   (net_in_valid),
    .net_in_ready   (net_in_ready),
    .net_in_config  (net_in_config),
    .net_in_data    (net_in_data),
    .net_out_valid  (net_out_valid),
    .net_out_ready  (net_out_ready),
    .net_out_data   (net_out_data)
  );

  pme_ctrl u_pme_ctrl (
    .clk             (clk),
    .core_reset      (core_reset),
    .test_enable     (test_enable),
    .head_valid      (head_valid),
    .head_config     (head_config),
    .head_data       (head_data),
    .head_pop        (head_pop),
    .head_to_buffer  (head_to_buffer),
    .buffer_full     (buffer_full),
    .buffer_empty    (buffer_empty),
    .buffer_flush    (buffer_flush),
    .flush_request   (flush_request),
    .flush_ready     (flush_ready),
    .gather          (gather),
    .origin          (origin),
    .scale           (scale),
    .table_write     (table_write),
    .table_pair      (table_pair),
    .table_data      (table_data),
    .spline_idle     (spline_idle),
    .job_take        (job_take),
    .job_gather      (job_gather),
    .start_allowed   (start_allowed),
    .grid_busy       (grid_busy),
    .acc_valid       (acc_valid),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy),
    .transform_start (transform_start),
    .transform_busy  (transform_busy),
    .force_idle      (force_idle),
    .force_valid     (force_valid),
    .force_free      (force_free),
    .discard         (discard)
  );

  spline u_spline (
    .clk            (clk),
    .core_reset     (core_reset),
    .test_enable    (test_enable),
    .particle_valid (particle_valid),
    .particle_ready (particle_ready),
    .particle_data  (particle_data),
    .gather         (gather),
    .origin         (origin),
    .scale          (scale),
    .job_valid      (job_valid),
    .job_take       (job_take),
    .job_gather     (job_gather),
    .job_charge     (job_charge),
    .job_base       (job_base),
    .job_weight     (job_weight),
    .job_deriv      (job_deriv),
    .idle           (spline_idle)
  );

  grid_array #(
    .LANES_PER_GRID (LANES_PER_GRID)
  ) u_grid_array (
    .clk           (clk),
    .core_reset    (core_reset),
    .test_enable   (test_enable),
    .job_valid     (job_valid),
    .job_take      (job_take),
    .job_gather    (job_gather),
    .job_charge    (job_charge),
    .job_base      (job_base),
    .job_weight    (job_weight),
    .job_deriv     (job_deriv),
    .start_allowed (start_allowed),
    .busy          (grid_busy),
    .acc_valid     (acc_valid),
    .acc_charge    (acc_charge),
    .acc_energy    (acc_energy),
    .acc_gx        (acc_gx),
    .acc_gy        (acc_gy),
    .acc_gz        (acc_gz),
    .clear_start   (clear_start),
    .clear_busy    (clear_busy),
    .tx_read       (tx_read),
    .tx_beat       (tx_beat),
    .tx_valid      (tx_valid),
    .tx_data       (tx_data),
    .rx_write      (rx_write),
    .rx_beat       (rx_beat),
    .rx_data       (rx_data)
  );

  kspace u_kspace (
    .clk         (clk),
    .core_reset  (core_reset),
    .test_enable (test_enable),
    .origin      (origin),
    .table_write (table_write),
    .table_pair  (table_pair),
    .table_data  (table_data),
    .pass_start  (ks_pass_start),
    .in_valid    (ks_in_valid),
    .in_data     (ks_in_data),
    .out_valid   (ks_out_valid),
    .out_data    (ks_out_data)
  );

  fft_link u_fft_link (
    .clk             (clk),
    .core_reset      (core_reset),
    .test_enable     (test_enable),
    .rst_n           (rst_n),
    .fft_tx_valid    (fft_tx_valid),
    .fft_tx_last     (fft_tx_last),
    .fft_tx_data     (fft_tx_data),
    .fft_tx_credit   (fft_tx_credit),
    .fft_rx_valid    (fft_rx_valid),
    .fft_rx_last     (fft_rx_last),
    .fft_rx_data     (fft_rx_data),
    .fft_rx_credit   (fft_rx_credit),
    .transform_start (transform_start),
    .transform_busy  (transform_busy),
    .tx_read         (tx_read),
    .tx_beat         (tx_beat),
    .tx_valid        (tx_valid),
    .tx_data         (tx_data),
    .rx_write        (rx_write),
    .rx_beat         (rx_beat),
    .rx_data         (rx_data),
    .ks_pass_start   (ks_pass_start),
    .ks_in_valid     (ks_in_valid),
    .ks_in_data      (ks_in_data),
    .ks_out_valid    (ks_out_valid),
    .ks_out_data     (ks_out_data)
  );

  force_sum #(
    .LANES_PER_GRID (LANES_PER_GRID)
  ) u_force_sum (
    .clk         (clk),
    .core_reset  (core_reset),
    .test_enable (test_enable),
    .acc_valid   (acc_valid),
    .acc_charge  (acc_charge),
    .acc_energy  (acc_energy),
    .acc_gx      (acc_gx),
    .acc_gy      (acc_gy),
    .acc_gz      (acc_gz),
    .scale       (scale),
    .discard     (discard),
    .force_valid (force_valid),
    .force_data  (force_data),
    .idle        (force_idle)
  );

endmodule
