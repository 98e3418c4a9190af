// ----------------------------------------------------------------------------
// fft_link.sv : FFT link credits, receive buffer and transfers
// ----------------------------------------------------------------------------
module fft_link
  import pme_pkg::*;
(
  input  logic                clk,
  input  logic                core_reset,
  input  logic                test_enable,
  input  logic                rst_n,

  // FFT link ports
  output logic                fft_tx_valid,
  output logic                fft_tx_last,
  output logic [BEAT_W-1:0]   fft_tx_data,
  input  logic                fft_tx_credit,
  input  logic                fft_rx_valid,
  input  logic                fft_rx_last,
  input  logic [BEAT_W-1:0]   fft_rx_data,
  output logic                fft_rx_credit,

  // Sequencer
  input  logic                transform_start,
  output logic                transform_busy,

  // Grid array streams
  output logic                tx_read,
  output logic [9:0]          tx_beat,
  input  logic                tx_valid,
  input  logic [BEAT_W-1:0]   tx_data,
  output logic                rx_write,
  output logic [9:0]          rx_beat,
  output logic [BEAT_W-1:0]   rx_data,

  // K-space unit
  output logic                ks_pass_start,
  output logic                ks_in_valid,
  output logic [127:0]        ks_in_data,
  input  logic                ks_out_valid,
  input  logic [127:0]        ks_out_data
);

  localparam int RX_DEPTH = 8;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_SEND,
    PHASE_KSPACE,
    PHASE_RECEIVE
  } phase_t;

  phase_t phase;

  // ==========================================================================
  // Unit clock
  // ==========================================================================

  // Open during a transform and while a beat or credit is in the pin
  // registers, which stay on clk so that no port path reaches the gate.
  // The output flops that take rst_n are clear whenever the gate is closed,
  // so the pin reset needs no clock.
  logic       unit_enable;
  logic       unit_clk;
  logic       rx_pin_valid;
  logic       tx_credit_pin;
  logic [3:0] credits_owed;
  logic       issue_done;

  assign unit_enable = core_reset | transform_start | transform_busy | issue_done
                     | rx_pin_valid | tx_credit_pin | (credits_owed != 4'd0)
                     | fft_rx_credit | fft_tx_valid;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // ==========================================================================
  // Receive port and receive buffer
  // ==========================================================================

  logic                            rx_pin_last;
  logic                            rx_pin_clk;
  logic [BEAT_W-1:0]               rx_pin_data;
  logic [3:0]                      rx_write_pointer;
  logic [3:0]                      rx_read_pointer;
  logic [3:0]                      rx_buffer_count;
  logic                            rx_buffer_write;
  logic                            rx_buffer_pop;
  logic                            rx_buffer_valid;
  logic                            rx_buffer_full;
  logic                            rx_head_last;
  logic [BEAT_W-1:0]               rx_head_data;

  logic [RX_DEPTH-1:0]             rx_entry_last;
  logic [RX_DEPTH-1:0][BEAT_W-1:0] rx_entry_data;

  clock_gate u_rx_pin_gate (
    .clk         (clk),
    .enable      (fft_rx_valid),
    .test_enable (test_enable),
    .gated_clk   (rx_pin_clk)
  );

  always_ff @(posedge rx_pin_clk) begin
    rx_pin_last <= fft_rx_last;
    rx_pin_data <= fft_rx_data;
  end

  always_ff @(posedge clk) begin
    rx_pin_valid <= fft_rx_valid;
  end

  // A beat sent without a credit finds the buffer full and is dropped
  assign rx_buffer_count = rx_write_pointer - rx_read_pointer;
  assign rx_buffer_full  = rx_buffer_count[3];
  assign rx_buffer_write = rx_pin_valid & ~rx_buffer_full;

  // The valid flag is registered so that the pointer compare stays off
  // the paths through the beat counters.
  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      rx_write_pointer <= '0;
      rx_read_pointer  <= '0;
      rx_buffer_valid  <= 1'b0;
    end else begin
      if (rx_buffer_write) begin
        rx_write_pointer <= rx_write_pointer + 4'd1;
      end
      if (rx_buffer_pop) begin
        rx_read_pointer <= rx_read_pointer + 4'd1;
      end
      rx_buffer_valid <= rx_buffer_write
                       | (rx_buffer_count > 4'd1)
                       | ((rx_buffer_count == 4'd1) & ~rx_buffer_pop);
    end
  end

  for (genvar entry = 0; entry < RX_DEPTH; entry++) begin : g_rx_entry
    logic              entry_clk;
    logic              entry_last;
    logic [BEAT_W-1:0] entry_data;

    clock_gate u_gate (
      .clk         (unit_clk),
      .enable      (rx_buffer_write & (rx_write_pointer[2:0] == 3'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_last <= rx_pin_last;
      entry_data <= rx_pin_data;
    end

    assign rx_entry_last[entry] = entry_last;
    assign rx_entry_data[entry] = entry_data;
  end

  assign rx_head_last = rx_entry_last[rx_read_pointer[2:0]];
  assign rx_head_data = rx_entry_data[rx_read_pointer[2:0]];

  // ==========================================================================
  // Receive credits
  // ==========================================================================

  logic       credit_return;

  // Owed credits start at the buffer depth, so the first eight cycles
  // after reset return the whole buffer. A beat leaving the buffer returns
  // its credit at once.
  assign credit_return = (credits_owed != 4'd0) | rx_buffer_pop;

  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      credits_owed <= 4'(RX_DEPTH);
    end else if (!rx_buffer_pop && credits_owed != 4'd0) begin
      credits_owed <= credits_owed - 4'd1;
    end
  end

  // The pin reset is used directly, so that no credit leaves after the
  // edge at which rst_n is first seen low.
  always_ff @(posedge unit_clk) begin
    fft_rx_credit <= rst_n & ~core_reset & credit_return;
  end

  // ==========================================================================
  // Transmit credits
  // ==========================================================================

  logic [5:0] tx_credits;
  logic       credit_held;
  logic       credit_take;

  // A credit taken at the first edge with rst_n high arrives while
  // core_reset is still high, so the reset loads it rather than clearing it.
  always_ff @(posedge clk) begin
    tx_credit_pin <= rst_n & fft_tx_credit;
  end

  // A credit is taken when a beat is requested from the grid array or
  // passed into the k-space unit, not when it reaches the port.
  assign credit_take = tx_read | ks_in_valid;

  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      tx_credits  <= {5'd0, tx_credit_pin};
      credit_held <= tx_credit_pin;
    end else begin
      if (tx_credit_pin && !credit_take) begin
        tx_credits <= tx_credits + 6'd1;
      end else if (credit_take && !tx_credit_pin) begin
        tx_credits <= tx_credits - 6'd1;
      end
      credit_held <= tx_credit_pin | (tx_credits > 6'd1) | ((tx_credits == 6'd1) & ~credit_take);
    end
  end

  // ==========================================================================
  // Transfer sequencing
  // ==========================================================================

  logic [2:0][3:0] beat_digit;
  logic [1:0]      digit_full;
  logic [11:0]     beat_count;
  logic            beat_issue;
  logic            beat_clear;
  logic            last_issue;
  logic [3:0]      beats_pending;
  logic            tx_out_valid;
  logic            tx_out_last;
  logic            stream_done;
  logic            receive_done;
  phase_t          phase_next;

  // One count serves the three transfers, which never overlap. It is kept
  // as three digits of four bits with registered carries, so no carry
  // chain is longer than a digit. It is cleared when a transform starts
  // and when a send or pass ends.
  assign beat_count = beat_digit;
  assign beat_clear = transform_start | stream_done;

  // Send
  assign tx_read = (phase == PHASE_SEND) & ~issue_done & credit_held;
  assign tx_beat = beat_count[9:0];

  // K-space pass, marked to the k-space unit in the cycle before its first beat
  assign ks_pass_start = (phase == PHASE_SEND) & stream_done;
  assign ks_in_valid   = (phase == PHASE_KSPACE) & ~issue_done & rx_buffer_valid & credit_held;
  assign ks_in_data    = rx_head_data[127:0];

  // Receive
  assign rx_write = (phase == PHASE_RECEIVE) & rx_buffer_valid;
  assign rx_beat  = beat_count[9:0];
  assign rx_data  = rx_head_data;

  assign rx_buffer_pop = ks_in_valid | rx_write;
  assign beat_issue    = tx_read | rx_buffer_pop;

  // Transfers from the engine also end at a beat with fft_rx_last
  always_comb begin
    case (phase)
      PHASE_SEND: begin
        last_issue = beat_count == 12'(REAL_BEATS - 1);
      end
      PHASE_KSPACE: begin
        last_issue = rx_head_last | (beat_count == 12'(SPEC_BEATS - 1));
      end
      default: begin
        last_issue = rx_head_last | (beat_count == 12'(REAL_BEATS - 1));
      end
    endcase
  end

  // A send or k-space pass ends when its last issued beat is on the port
  assign tx_out_valid = tx_valid | ks_out_valid;
  assign tx_out_last  = issue_done & (beats_pending == 4'd1);
  assign stream_done  = issue_done & (beats_pending == 4'd0);
  assign receive_done = rx_write & last_issue;

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_IDLE: begin
        if (transform_start) begin
          phase_next = PHASE_SEND;
        end
      end
      PHASE_SEND: begin
        if (stream_done) begin
          phase_next = PHASE_KSPACE;
        end
      end
      PHASE_KSPACE: begin
        if (stream_done) begin
          phase_next = PHASE_RECEIVE;
        end
      end
      PHASE_RECEIVE: begin
        if (receive_done) begin
          phase_next = PHASE_IDLE;
        end
      end
      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase
  end

  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      phase         <= PHASE_IDLE;
      beat_digit    <= '0;
      digit_full    <= '0;
      issue_done    <= 1'b0;
      beats_pending <= '0;
    end else begin
      phase <= phase_next;

      if (beat_clear) begin
        beat_digit <= '0;
        digit_full <= '0;
        issue_done <= 1'b0;
      end else if (beat_issue) begin
        beat_digit[0] <= beat_digit[0] + 4'd1;
        digit_full[0] <= beat_digit[0] == 4'd14;
        if (digit_full[0]) begin
          beat_digit[1] <= beat_digit[1] + 4'd1;
          digit_full[1] <= beat_digit[1] == 4'd14;
          if (digit_full[1]) begin
            beat_digit[2] <= beat_digit[2] + 4'd1;
          end
        end
        if (last_issue) begin
          issue_done <= 1'b1;
        end
      end

      if ((tx_read || ks_in_valid) && !tx_out_valid) begin
        beats_pending <= beats_pending + 4'd1;
      end else if (tx_out_valid && !(tx_read || ks_in_valid)) begin
        beats_pending <= beats_pending - 4'd1;
      end
    end
  end

  assign transform_busy = phase != PHASE_IDLE;

  // ==========================================================================
  // Transmit port
  // ==========================================================================

  logic tx_pin_clk;

  // Cleared from the pin reset as fft_rx_credit is
  always_ff @(posedge unit_clk) begin
    fft_tx_valid <= rst_n & ~core_reset & tx_out_valid;
    fft_tx_last  <= rst_n & ~core_reset & tx_out_valid & tx_out_last;
  end

  clock_gate u_tx_pin_gate (
    .clk         (unit_clk),
    .enable      (tx_out_valid),
    .test_enable (test_enable),
    .gated_clk   (tx_pin_clk)
  );

  always_ff @(posedge tx_pin_clk) begin
    if (tx_valid) begin
      fft_tx_data <= tx_data;
    end else begin
      fft_tx_data <= {{(BEAT_W - 128){1'b0}}, ks_out_data};
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (tx_credit_pin && !credit_take && !core_reset) begin
      tx_credit_limit : assert (tx_credits != 6'd63);
    end
    if (tx_out_valid && !core_reset) begin
      beat_was_issued : assert (beats_pending != 4'd0);
    end
    if ((rx_pin_valid || tx_credit_pin || transform_start || tx_valid || ks_out_valid) && !core_reset) begin
      beat_with_clock : assert (unit_enable);
    end
  end

endmodule
