// ----------------------------------------------------------------------------
// net_rx_cleared_open.sv : net_rx whose link ignores a reset in the cleared phase
// ----------------------------------------------------------------------------
// The E6 bench must fail on this file at N/T = 0.125 with: ports open
//
// Broken copy of rtl/net_rx.sv for the E6 bench. A network reset that begins
// in the cleared phase is not seen by the link while it lasts: the link goes
// on to the release phase and opens its ports once the acknowledge is seen
// low, which a core reset gives without the core having seen the request
// fall. This is the first text's reading of finding E6. At N/T = 1/8 the
// bench's request rule fails it, where a core reset seen low before the
// second reset's first edge seen high holds the acknowledge low; at N/T of 1
// and 8 records are lost as well. The rest is the RTL.
module net_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_reset,
  input  logic         test_enable,

  // Input FIFO head
  output logic         head_valid,
  output logic         head_config,
  output logic [127:0] head_data,
  input  logic         head_pop,
  input  logic         head_to_buffer,

  // Particle buffers
  output logic         buffer_full,
  output logic         buffer_empty,
  input  logic         buffer_flush,
  output logic         particle_valid,
  input  logic         particle_ready,
  output logic [127:0] particle_data,

  // Force FIFO
  input  logic         force_valid,
  input  logic [127:0] force_data,
  output logic [3:0]   force_free,

  // Network flush
  output logic         flush_request,
  input  logic         flush_ready,

  // Network side
  input  logic         net_clk,
  input  logic         net_reset,
  input  logic         net_rst_n,
  input  logic         net_in_valid,
  output logic         net_in_ready,
  input  logic         net_in_config,
  input  logic [127:0] net_in_data,
  output logic         net_out_valid,
  input  logic         net_out_ready,
  output logic [127:0] net_out_data
);

  // ==========================================================================
  // Network reset handshake, network side
  // ==========================================================================

  // Bit 0 is the request itself, so the synchronizer samples a flop
  typedef enum logic [1:0] {
    LINK_RUN     = 2'b00,
    LINK_REQUEST = 2'b01,
    LINK_CLEARED = 2'b11,
    LINK_RELEASE = 2'b10
  } link_state_t;

  link_state_t link_state;
  link_state_t link_next;
  logic        link_reset;
  logic        link_request;
  logic        ack_synced;
  logic        net_clear;
  logic        port_open;

  // The request is raised at the first edge at which net_rst_n is low and
  // held until the acknowledge is seen, so a later reset does not restart
  // the handshake. The request rises only while the acknowledge is seen
  // low: in the release phase the core may still hold the acknowledge of
  // the request that has just fallen, and a reset there keeps the request
  // low until the acknowledge falls. link_rearm then raises it, even if the
  // reset has ended. At power-up the link is known once the acknowledge is,
  // which the core reset pin gives.
  logic link_rearm;
  logic ack_wait;

  assign link_reset = ~net_rst_n | net_reset;
  assign ack_wait   = ~link_request & ack_synced;

  // Broken: a reset first seen in the cleared phase is ignored while it
  // lasts. The two flags start at 0, so the link is known at power-up as in
  // the RTL.
  logic net_rst_q     = 1'b0;
  logic cleared_reset = 1'b0;
  logic reset_start;
  logic link_reset_seen;

  assign reset_start = ~net_rst_n & net_rst_q;

  always @(posedge net_clk) begin
    net_rst_q     <= net_rst_n;
    cleared_reset <= link_reset & ((reset_start & (link_state == LINK_CLEARED)) | cleared_reset);
  end

  assign link_reset_seen = link_reset & ~cleared_reset & ~(reset_start & (link_state == LINK_CLEARED));

  always_comb begin
    link_next = link_state;
    case (link_state)
      LINK_REQUEST: begin
        if (ack_synced) begin
          link_next = LINK_CLEARED;
        end
      end
      LINK_CLEARED: begin
        link_next = LINK_RELEASE;
      end
      LINK_RELEASE: begin
        if (!ack_synced) begin
          link_next = LINK_RUN;
        end
      end
      default: begin
        link_next = LINK_RUN;
      end
    endcase
  end

  always_ff @(posedge net_clk) begin
    if ((link_reset_seen || link_rearm) && !ack_wait) begin
      link_state <= LINK_REQUEST;
    end else begin
      link_state <= link_next;
    end
  end

  always_ff @(posedge net_clk) begin
    link_rearm <= ack_wait & (link_rearm | link_reset_seen);
  end

  assign link_request = link_state[0];

  // Network pointers are cleared on entry to CLEARED, at least one cycle
  // before the request falls and the core samples them again.
  assign net_clear = (link_state == LINK_CLEARED) | ((link_state == LINK_REQUEST) & ack_synced & ~link_reset);
  assign port_open = link_state == LINK_RUN;

  // ==========================================================================
  // Network reset handshake, core side
  // ==========================================================================

  logic request_synced;
  logic flush_ack;
  logic core_clear;
  logic core_active;

  sync_cell u_request_sync (
    .clk      (clk),
    .data_in  (link_request),
    .data_out (request_synced)
  );

  // The acknowledge belongs to the network reset. The core side neither
  // clears nor acknowledges while the rst_n pin is low, so the acknowledge
  // is known from the pin's first edge at power-up. Once the pin is high, a
  // core reset counts as a finished phase, so the handshake also ends while
  // core_reset is high. The core reset's minimum length lets the core see
  // the fall of a request whose acknowledge the pin has cut short.
  assign core_clear = rst_n & request_synced & (flush_ack | flush_ready | core_reset);

  always_ff @(posedge clk) begin
    flush_ack <= core_clear;
  end

  sync_cell u_ack_sync (
    .clk      (net_clk),
    .data_in  (flush_ack),
    .data_out (ack_synced)
  );

  assign flush_request = request_synced | flush_ack;
  assign core_active   = ~core_reset & ~flush_request;

  // ==========================================================================
  // Input port and input FIFO
  // ==========================================================================

  logic         in_accept;
  logic         in_clk;
  logic         in_valid;
  logic [128:0] in_record;
  logic [3:0]   input_used;
  logic         input_valid;
  logic [128:0] input_head;
  logic [4:0]   input_committed;
  logic         head_taken;
  logic         head_load;
  logic         head_held;
  logic         head_clk;
  logic [128:0] head_record;

  assign in_accept = net_in_valid & net_in_ready;

  clock_gate u_in_gate (
    .clk         (net_clk),
    .enable      (in_accept),
    .test_enable (test_enable),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_record <= {net_in_config, net_in_data};
  end

  always_ff @(posedge net_clk) begin
    if (net_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= in_accept;
    end
  end

  // Ready is decided a cycle ahead, so it counts the record in the port
  // register and one more that may be accepted at this edge.
  assign input_committed = {1'b0, input_used} + 5'(in_valid) + 5'(net_in_ready);

  always_ff @(posedge net_clk) begin
    net_in_ready <= net_rst_n & port_open & (input_committed <= 5'd7);
  end

  async_fifo #(
    .WIDTH (129)
  ) u_input_fifo (
    .test_enable (test_enable),
    .write_clk   (net_clk),
    .write_clear (net_clear),
    .write_valid (in_valid),
    .write_data  (in_record),
    .write_used  (input_used),
    .read_clk    (clk),
    .read_clear  (core_clear),
    .read_pop    (head_load),
    .read_valid  (input_valid),
    .read_data   (input_head)
  );

  // The head record is registered, so the FIFO words cross into this
  // domain only at this register. Like the core-side pointers it belongs
  // to the network reset and keeps its record through a core reset.
  assign head_taken = head_pop & head_valid;
  assign head_load  = core_active & input_valid & (~head_held | head_taken);

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_record <= input_head;
  end

  always_ff @(posedge clk) begin
    if (core_clear) begin
      head_held <= 1'b0;
    end else if (head_load) begin
      head_held <= 1'b1;
    end else if (head_taken) begin
      head_held <= 1'b0;
    end
  end

  assign head_valid  = head_held & core_active;
  assign head_config = head_record[128];
  assign head_data   = head_record[127:0];

  // ==========================================================================
  // Force FIFO and output port
  // ==========================================================================

  logic [3:0]   force_used;
  logic         force_head_valid;
  logic [127:0] force_head;
  logic         out_pop;
  logic         out_clk;

  async_fifo #(
    .WIDTH (128)
  ) u_force_fifo (
    .test_enable (test_enable),
    .write_clk   (clk),
    .write_clear (core_clear),
    .write_valid (force_valid & core_active),
    .write_data  (force_data),
    .write_used  (force_used),
    .read_clk    (net_clk),
    .read_clear  (net_clear),
    .read_pop    (out_pop),
    .read_valid  (force_head_valid),
    .read_data   (force_head)
  );

  assign force_free = 4'd8 - force_used;

  // The port register takes a record when it is empty or taken at this edge
  assign out_pop = port_open & force_head_valid & (~net_out_valid | net_out_ready);

  clock_gate u_out_gate (
    .clk         (net_clk),
    .enable      (out_pop),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    net_out_data <= force_head;
  end

  always_ff @(posedge net_clk) begin
    net_out_valid <= net_rst_n & port_open & (out_pop | (net_out_valid & ~net_out_ready));
  end

  // ==========================================================================
  // Particle buffers
  // ==========================================================================

  logic [8:0]        write_pointer;
  logic [8:0]        read_pointer;
  logic [9:0]        buffer_count;
  logic              buffer_write;
  logic              buffer_read;
  logic              buffer_stored;
  logic              read_pending;
  logic              read_bank;
  logic              particle_clk;
  logic [1:0][127:0] bank_data;

  // Entry n is in bank n[0], word n[8:1]. The count and the stored flag
  // are registers of their own, so the admission path needs no pointer
  // arithmetic.
  assign buffer_write = head_taken & head_to_buffer;
  assign buffer_empty = ~buffer_stored & ~particle_valid & ~read_pending;
  assign buffer_read  = buffer_stored & ~particle_valid & ~read_pending & ~buffer_flush;

  // A write waits while a read holds its bank, which costs at most one
  // cycle per particle, so the read never waits on the admission decision.
  assign buffer_full = buffer_count[9] | (buffer_read & (write_pointer[0] == read_pointer[0]));

  always_ff @(posedge clk) begin
    if (core_reset || buffer_flush) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      buffer_count   <= '0;
      buffer_stored  <= 1'b0;
      read_pending   <= 1'b0;
      particle_valid <= 1'b0;
    end else begin
      if (buffer_write) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (buffer_read) begin
        read_pointer <= read_pointer + 9'd1;
      end
      if (buffer_write && !buffer_read) begin
        buffer_count <= buffer_count + 10'd1;
      end else if (buffer_read && !buffer_write) begin
        buffer_count <= buffer_count - 10'd1;
      end
      buffer_stored <= buffer_write | (buffer_count > 10'd1) | ((buffer_count == 10'd1) & ~buffer_read);
      read_pending  <= buffer_read;
      if (read_pending) begin
        particle_valid <= 1'b1;
      end else if (particle_ready) begin
        particle_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= read_pointer[0];
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_buffer
    logic       bank_write;
    logic       bank_read;
    logic [7:0] bank_address;

    assign bank_write   = buffer_write & (write_pointer[0] == 1'(bank));
    assign bank_read    = buffer_read & (read_pointer[0] == 1'(bank));
    assign bank_address = bank_write ? write_pointer[8:1] : read_pointer[8:1];

    wide_ram u_ram (
      .clk         (clk),
      .enable      (bank_write | bank_read),
      .test_enable (test_enable),
      .write       (bank_write),
      .address     (bank_address),
      .write_data  (head_data),
      .read_data   (bank_data[bank])
    );
  end

  clock_gate u_particle_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clk   (particle_clk)
  );

  always_ff @(posedge particle_clk) begin
    particle_data <= bank_data[read_bank];
  end

  // Checks
  always_ff @(posedge clk) begin
    if (buffer_write) begin
      buffer_not_full : assert (!buffer_full);
    end
  end

  // Request raised and held through the network reset once the acknowledge
  // is seen low
  assert property (@(posedge net_clk) !net_rst_n && !ack_wait |=> link_request);

  // A low request stays low while the acknowledge is seen high
  assert property (@(posedge net_clk) !link_request && ack_synced |=> !link_request);

  // No acknowledge raised while the network side has its ports open
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $rose(flush_ack) |-> !port_open);

  // No pointer cleared while the other side may still use it
  assert property (@(posedge net_clk) disable iff (link_reset !== 1'b0 || core_reset !== 1'b0) net_clear |-> !core_active);
  assert property (@(posedge clk) disable iff (link_reset !== 1'b0 || core_reset !== 1'b0) core_clear |-> !port_open);

endmodule
