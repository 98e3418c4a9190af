// ----------------------------------------------------------------------------
// fft_engine.sv : behavioural FFT engine end of the credit link
// ----------------------------------------------------------------------------
module fft_engine #(
  parameter int TRANSFORMS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fft_tx_valid,
  input  logic         fft_tx_last,
  input  logic [255:0] fft_tx_data,
  output logic         fft_tx_credit,
  output logic         fft_rx_valid,
  output logic         fft_rx_last,
  output logic [255:0] fft_rx_data,
  input  logic         fft_rx_credit
);

  localparam int REAL_BEATS     = 1024;
  localparam int SPECTRAL_BEATS = 4096;
  localparam int RECEIVE_DEPTH  = 8;

  typedef enum int {GRIDS = 0, KSPACE = 1, POTENTIALS = 2} phase_t;

  // Transfers of every transform of the case
  logic [255:0] grid_tx      [TRANSFORMS * REAL_BEATS];
  logic [127:0] spectra_rx   [TRANSFORMS * SPECTRAL_BEATS];
  logic [127:0] spectra_tx   [TRANSFORMS * SPECTRAL_BEATS];
  logic [255:0] potential_rx [TRANSFORMS * REAL_BEATS];
  int           transform_count = 0;

  // Settings, set by the scenario
  int  buffer_depth  = 32;
  int  credit_stall  = 0;
  int  drain_stall   = 0;
  int  send_stall    = 0;
  int  turnaround    = 8;
  bit  credit_in_reset = 1'b0;

  // Transfer state
  phase_t  phase         = GRIDS;
  int      transform     = 0;
  int      grid_in       = 0;
  int      spectra_out   = 0;
  int      scaled_in     = 0;
  int      potential_out = 0;
  int      wait_cycles   = 0;
  int      beats         = 0;
  realtime kspace_first  = 0.0;
  realtime kspace_last   = 0.0;

  // Credit state
  int  block_credits = 0;
  int  credits_due   = 0;
  int  buffer_level  = 0;
  int  send_credits  = 0;
  int  reset_edges   = 0;
  int  since_reset   = 0;
  bit  armed         = 1'b0;
  int  errors        = 0;

  initial begin
    fft_tx_credit = 1'b0;
    fft_rx_valid  = 1'b0;
    fft_rx_last   = 1'b0;
    fft_rx_data   = '0;
  end

  task automatic load(input string directory, input int count);
    if (count > TRANSFORMS) begin
      $display("ERROR engine: %0d transforms do not fit in %0d", count, TRANSFORMS);
      errors++;
    end
    transform_count = count;
    if (count > 0) begin
      $readmemh({directory, "/grid_tx.hex"}, grid_tx);
      $readmemh({directory, "/spectra_rx.hex"}, spectra_rx);
      $readmemh({directory, "/spectra_tx.hex"}, spectra_tx);
      $readmemh({directory, "/potential_rx.hex"}, potential_rx);
    end
  endtask

  function automatic void complain(input string text);
    if (errors < 20)
      $display("ERROR %0.3f ns engine: %s", $realtime, text);
    errors++;
  endfunction

  function automatic bit stall(input int percent);
    return percent > 0 && $urandom_range(99) < percent;
  endfunction

  function automatic logic [255:0] junk();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // Beats from the block
  task automatic receive();
    int index;
    beats++;
    if (block_credits == 0)
      complain("beat sent without a transmit credit");
    else
      block_credits--;
    buffer_level++;
    if (transform >= transform_count) begin
      complain($sformatf("beat after the last transform of the case, data %h", fft_tx_data));
      return;
    end
    case (phase)
      GRIDS: begin
        index = transform * REAL_BEATS + grid_in;
        if (fft_tx_data !== grid_tx[index])
          complain($sformatf("transform %0d charge beat %0d is %h, expected %h",
                             transform, grid_in, fft_tx_data, grid_tx[index]));
        if (fft_tx_last !== (grid_in == REAL_BEATS - 1))
          complain($sformatf("transform %0d charge beat %0d has fft_tx_last %b",
                             transform, grid_in, fft_tx_last));
        grid_in++;
        if (grid_in == REAL_BEATS) begin
          phase = KSPACE;
          wait_cycles = turnaround;
        end
      end
      KSPACE: begin
        index = transform * SPECTRAL_BEATS + scaled_in;
        if (scaled_in >= spectra_out)
          complain($sformatf("transform %0d scaled beat %0d before its spectral beat", transform, scaled_in));
        if (fft_tx_data !== {128'b0, spectra_tx[index]})
          complain($sformatf("transform %0d scaled beat %0d is %h, expected %h",
                             transform, scaled_in, fft_tx_data, spectra_tx[index]));
        if (fft_tx_last !== (scaled_in == SPECTRAL_BEATS - 1))
          complain($sformatf("transform %0d scaled beat %0d has fft_tx_last %b",
                             transform, scaled_in, fft_tx_last));
        if (scaled_in == 0)
          kspace_first = $realtime;
        kspace_last = $realtime;
        scaled_in++;
        if (scaled_in == SPECTRAL_BEATS) begin
          phase = POTENTIALS;
          wait_cycles = turnaround;
        end
      end
      default:
        complain($sformatf("beat while the potentials are returned, data %h", fft_tx_data));
    endcase
  endtask

  // Beats to the block
  task automatic send();
    fft_rx_valid <= 1'b0;
    fft_rx_last  <= 1'($urandom);
    fft_rx_data  <= junk();
    if (wait_cycles > 0) begin
      wait_cycles--;
    end else if (send_credits > 0 && !stall(send_stall) && transform < transform_count) begin
      if (phase == KSPACE && spectra_out < SPECTRAL_BEATS) begin
        fft_rx_valid <= 1'b1;
        fft_rx_last  <= spectra_out == SPECTRAL_BEATS - 1;
        fft_rx_data  <= {128'b0, spectra_rx[transform * SPECTRAL_BEATS + spectra_out]};
        spectra_out++;
        send_credits--;
        beats++;
      end else if (phase == POTENTIALS) begin
        fft_rx_valid <= 1'b1;
        fft_rx_last  <= potential_out == REAL_BEATS - 1;
        fft_rx_data  <= potential_rx[transform * REAL_BEATS + potential_out];
        potential_out++;
        send_credits--;
        beats++;
        if (potential_out == REAL_BEATS) begin
          transform++;
          phase = GRIDS;
          grid_in = 0;
          spectra_out = 0;
          scaled_in = 0;
          potential_out = 0;
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      // this end of the link shares the block's reset
      reset_edges++;
      since_reset = 0;
      if (reset_edges >= 2 && (fft_tx_valid !== 1'b0 || fft_rx_credit !== 1'b0))
        complain("fft_tx_valid or fft_rx_credit is not low during the core reset");
      armed = 1'b1;
      phase = GRIDS;
      grid_in = 0;
      spectra_out = 0;
      scaled_in = 0;
      potential_out = 0;
      wait_cycles = 0;
      block_credits = 0;
      credits_due = buffer_depth;
      if (buffer_depth < 1 || buffer_depth > 63)
        complain($sformatf("a buffer of %0d beats breaks the limit of 63 credits", buffer_depth));
      buffer_level = 0;
      send_credits = 0;

      // A credit held high through the reset is handed out at the first
      // edge at which rst_n is seen high, as an engine whose credit output
      // follows its reset within the cycle does.
      if (credit_in_reset) begin
        fft_tx_credit <= 1'b1;
        credits_due = buffer_depth - 1;
      end else begin
        fft_tx_credit <= 1'b0;
      end

      fft_rx_valid  <= 1'b0;
      fft_rx_last   <= 1'($urandom);
      fft_rx_data   <= junk();
    end else if (armed) begin
      reset_edges = 0;
      if ($isunknown({fft_tx_valid, fft_rx_credit}))
        complain("fft_tx_valid or fft_rx_credit is unknown");
      if (fft_tx_valid === 1'b1)
        receive();
      if (fft_tx_credit)
        block_credits++;

      if (buffer_level > 0 && !stall(drain_stall)) begin
        buffer_level--;
        credits_due++;
      end
      if (credits_due > 0 && !stall(credit_stall)) begin
        fft_tx_credit <= 1'b1;
        credits_due--;
      end else begin
        fft_tx_credit <= 1'b0;
      end

      if (fft_rx_credit === 1'b1) begin
        send_credits++;
        if (send_credits > RECEIVE_DEPTH)
          complain($sformatf("the block has handed out %0d receive credits", send_credits));
      end
      since_reset++;
      if (since_reset == 40 && spectra_out == 0 && potential_out == 0 && send_credits != RECEIVE_DEPTH)
        complain($sformatf("%0d receive credits returned in the 40 cycles after the core reset, expected %0d",
                           send_credits, RECEIVE_DEPTH));
      send();
    end
  end

endmodule
