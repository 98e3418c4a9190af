// ----------------------------------------------------------------------------
// grid_bank.sv : eight grid banks with their access registers
// ----------------------------------------------------------------------------
module grid_bank #(
  parameter int LANES_PER_GRID = 2
) (
  input  logic                               clk,
  input  logic                               core_reset,
  input  logic                               test_enable,
  input  logic [LANES_PER_GRID-1:0]          request_valid,
  input  logic [LANES_PER_GRID-1:0]          request_write,
  input  logic [LANES_PER_GRID-1:0][3:0]     request_x,
  input  logic [LANES_PER_GRID-1:0][3:0]     request_y,
  input  logic [LANES_PER_GRID-1:0][3:0]     request_z,
  output logic [LANES_PER_GRID-1:0]          read_valid,
  output logic [LANES_PER_GRID-1:0][31:0]    read_own,
  output logic [LANES_PER_GRID-1:0][31:0]    read_other,
  output logic [LANES_PER_GRID-1:0]          forward_hit,
  output logic [LANES_PER_GRID-1:0]          forward_near,
  output logic [LANES_PER_GRID-1:0]          forward_same,
  input  logic [LANES_PER_GRID-1:0][31:0]    sum_own,
  input  logic [LANES_PER_GRID-1:0][31:0]    sum_other,
  input  logic                               clear_active,
  input  logic [7:0]                         clear_word,
  input  logic                               tx_read,
  input  logic [8:0]                         tx_beat,
  input  logic                               tx_half,
  output logic [255:0]                       tx_data,
  input  logic                               rx_write,
  input  logic [8:0]                         rx_beat,
  input  logic [255:0]                       rx_data
);

  // --------------------------------------------------------------------------
  // Bank map
  // --------------------------------------------------------------------------
  localparam int FREE_BITS = (LANES_PER_GRID == 1) ? 3 : (LANES_PER_GRID == 2) ? 2 : 1;

  typedef struct packed {
    logic       half;
    logic       z1;
    logic [1:0] x;
    logic [7:0] word;
  } access_t;

  // The bits of the bank index that a lane owns are constants
  function automatic logic [2:0] lane_bank(input int lane, input access_t access);
    logic [2:0] bank;
    bank = {access.z1, access.x};
    if (LANES_PER_GRID == 2)
      bank[2] = lane[0];
    if (LANES_PER_GRID == 4)
      bank[2:1] = lane[1:0];
    return bank;
  endfunction

  function automatic logic same_word(input int lane, input access_t later, input access_t earlier);
    return (later.word == earlier.word) & (lane_bank(lane, later) == lane_bank(lane, earlier));
  endfunction

  // --------------------------------------------------------------------------
  // Access pipeline, from the read to the write
  // --------------------------------------------------------------------------
  access_t                   request [LANES_PER_GRID];
  access_t                   read_access [LANES_PER_GRID];
  access_t                   write_access [LANES_PER_GRID];
  logic [LANES_PER_GRID-1:0] write_valid;

  for (genvar l = 0; l < LANES_PER_GRID; l++) begin : g_access
    logic [5:0] valid_pipe;
    logic [5:0] write_pipe;
    access_t    pipe [0:5];
    logic       access_clk;
    logic       active;

    assign request[l].half = request_z[l][3];
    assign request[l].z1   = request_z[l][1];
    assign request[l].x    = request_x[l][1:0];
    assign request[l].word = {request_x[l][3:2], request_y[l], request_z[l][2], request_z[l][0]};

    assign active = core_reset | request_valid[l] | (|valid_pipe);

    clock_gate u_access_gate (
      .clk         (clk),
      .enable      (active),
      .test_enable (test_enable),
      .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk) begin
      if (core_reset) begin
        valid_pipe <= '0;
        write_pipe <= '0;
      end else begin
        valid_pipe <= {valid_pipe[4:0], request_valid[l]};
        write_pipe <= {write_pipe[4:0], request_write[l]};
      end
    end

    always_ff @(posedge access_clk) begin
      pipe[0] <= request[l];
      for (int d = 1; d <= 5; d++)
        pipe[d] <= pipe[d-1];
    end

    assign read_valid[l]   = valid_pipe[2];
    assign read_access[l]  = pipe[2];
    assign write_valid[l]  = write_pipe[4];
    assign write_access[l] = pipe[4];

    // Forwarding compare, one cycle after the read
    logic hit_far;
    logic hit_near;

    assign hit_far  = write_pipe[1] & write_pipe[5] & same_word(l, pipe[1], pipe[5]);
    assign hit_near = (LANES_PER_GRID == 4) & write_pipe[1] & write_pipe[3] & same_word(l, pipe[1], pipe[3]);

    always_ff @(posedge clk) begin
      if (core_reset) begin
        forward_hit[l]  <= 1'b0;
        forward_near[l] <= 1'b0;
      end else begin
        forward_hit[l]  <= hit_far | hit_near;
        forward_near[l] <= hit_near;
      end
    end

    always_ff @(posedge clk) begin
      forward_same[l] <= hit_near ? pipe[1].half == pipe[3].half : pipe[1].half == pipe[5].half;
    end

    assert property (@(posedge clk) disable iff (core_reset !== 1'b0) ~(hit_far & hit_near));
  end

  // --------------------------------------------------------------------------
  // Macros and their registers
  // --------------------------------------------------------------------------
  logic [7:0]       enable_q;
  logic [7:0]       write_q;
  logic [7:0]       read_pending;
  logic [7:0][7:0]  address_q;
  logic [7:0][63:0] read_data_q;

  logic [7:0] tx_word;
  logic [7:0] rx_word;

  assign tx_word = {tx_beat[8:7], tx_beat[6:3], tx_beat[2], tx_beat[0]};
  assign rx_word = {rx_beat[8:7], rx_beat[6:3], rx_beat[2], rx_beat[0]};

  for (genvar b = 0; b < 8; b++) begin : g_bank
    localparam int OWNER = b >> FREE_BITS;

    logic        lane_read;
    logic        lane_write;
    logic        stream_read;
    logic        stream_write;
    logic        access_any;
    logic        load_write;
    logic [7:0]  address_next;
    logic [63:0] lane_word;
    logic [63:0] write_next;
    logic        write_clk;
    logic        read_clk;
    logic [63:0] write_data;
    logic [63:0] read_data;
    logic [63:0] macro_data;
    logic [4:0]  sources;

    assign lane_read    = request_valid[OWNER] & (lane_bank(OWNER, request[OWNER]) == 3'(b));
    assign lane_write   = write_valid[OWNER] & (lane_bank(OWNER, write_access[OWNER]) == 3'(b));
    assign stream_read  = tx_read & (tx_beat[1] == b[2]);
    assign stream_write = rx_write & (rx_beat[1] == b[2]);
    assign access_any   = lane_read | lane_write | stream_read | stream_write | clear_active;
    assign load_write   = lane_write | stream_write | clear_active;

    // The write word holds the updated half and the other half as read
    assign lane_word = write_access[OWNER].half ? {sum_own[OWNER], sum_other[OWNER]} : {sum_other[OWNER], sum_own[OWNER]};

    always_comb begin
      if (lane_write)
        address_next = write_access[OWNER].word;
      else if (lane_read)
        address_next = request[OWNER].word;
      else if (stream_read)
        address_next = tx_word;
      else if (stream_write)
        address_next = rx_word;
      else
        address_next = clear_word;
    end

    always_comb begin
      if (clear_active)
        write_next = 64'd0;
      else if (stream_write)
        write_next = rx_data[64*(b%4) +: 64];
      else
        write_next = lane_word;
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        enable_q[b]     <= 1'b0;
        write_q[b]      <= 1'b0;
        read_pending[b] <= 1'b0;
      end else begin
        enable_q[b]     <= access_any;
        write_q[b]      <= load_write;
        read_pending[b] <= enable_q[b] & ~write_q[b];
      end
    end

    always_ff @(posedge clk) begin
      if (access_any)
        address_q[b] <= address_next;
    end

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (load_write),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_pending[b]),
      .test_enable (test_enable),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge write_clk) begin
      write_data <= write_next;
    end

    always_ff @(posedge read_clk) begin
      read_data <= macro_data;
    end

    assign read_data_q[b] = read_data;

    grid_ram u_ram (
      .clk         (clk),
      .enable      (enable_q[b]),
      .test_enable (test_enable),
      .write       (write_q[b]),
      .address     (address_q[b]),
      .write_data  (write_data),
      .read_data   (macro_data)
    );

    assign sources = {lane_read, lane_write, stream_read, stream_write, clear_active};

    assert property (@(posedge clk) disable iff (core_reset !== 1'b0) (sources & (sources - 5'd1)) == 5'd0);
  end

  // --------------------------------------------------------------------------
  // Read data to the lanes, two cycles after the read
  // --------------------------------------------------------------------------
  for (genvar l = 0; l < LANES_PER_GRID; l++) begin : g_read
    logic [63:0] word;

    assign word          = read_data_q[lane_bank(l, read_access[l])];
    assign read_own[l]   = read_access[l].half ? word[63:32] : word[31:0];
    assign read_other[l] = read_access[l].half ? word[31:0] : word[63:32];
  end

  // --------------------------------------------------------------------------
  // Send data
  // --------------------------------------------------------------------------
  assign tx_data = tx_half ? {read_data_q[7], read_data_q[6], read_data_q[5], read_data_q[4]}
                           : {read_data_q[3], read_data_q[2], read_data_q[1], read_data_q[0]};

endmodule
