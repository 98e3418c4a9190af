// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shifts a pattern through every scan chain
// ----------------------------------------------------------------------------
module scan_shift_tb;

  localparam int  CHAINS    = 9;
  localparam real PERIOD_NS = 10.0;

  // --------------------------------------------------------------------------
  // Chains
  // --------------------------------------------------------------------------
  // Each chain is given by +lengthK, +invertK and +netK (1 for net_clk), as
  // the chain list has it. Every chain is checked over +bits shifted bits.
  int length [CHAINS];
  bit invert [CHAINS];
  bit on_net [CHAINS];
  int bits = 64;
  bit settings_done = 1'b0;

  initial begin
    int value;
    void'($value$plusargs("bits=%d", bits));
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = -1;
      invert[k] = 1'b0;
      on_net[k] = 1'b0;
      if ($value$plusargs($sformatf("length%0d=%%d", k), value)) length[k] = value;
      if ($value$plusargs($sformatf("invert%0d=%%d", k), value)) invert[k] = value[0];
      if ($value$plusargs($sformatf("net%0d=%%d", k), value)) on_net[k] = value[0];
      if (length[k] < 1) begin
        $display("SCAN ERROR chain %0d has no length", k);
        $finish;
      end
    end
    settings_done = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic         clk     = 1'b0;
  logic         net_clk = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;
  logic         net_in_ready;
  logic         net_out_valid;
  logic [127:0] net_out_data;
  logic         fft_tx_valid;
  logic         fft_tx_last;
  logic [255:0] fft_tx_data;
  logic         fft_rx_credit;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // The network clock runs a quarter period behind, at the same rate
  initial begin
    #(PERIOD_NS / 4.0);
    forever #(PERIOD_NS / 2.0) net_clk = ~net_clk;
  end

  pme dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .net_clk       (net_clk),
    .net_rst_n     (1'b1),
    .net_in_valid  (1'b0),
    .net_in_ready  (net_in_ready),
    .net_in_config (1'b0),
    .net_in_data   (128'd0),
    .net_out_valid (net_out_valid),
    .net_out_ready (1'b0),
    .net_out_data  (net_out_data),
    .fft_tx_valid  (fft_tx_valid),
    .fft_tx_last   (fft_tx_last),
    .fft_tx_data   (fft_tx_data),
    .fft_tx_credit (1'b0),
    .fft_rx_valid  (1'b0),
    .fft_rx_last   (1'b0),
    .fft_rx_data   (256'd0),
    .fft_rx_credit (fft_rx_credit),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  int checked    [CHAINS];
  int mismatches [CHAINS];
  bit done       [CHAINS];

  for (genvar k = 0; k < CHAINS; k++) begin : chain
    wire shift_clock = on_net[k] ? net_clk : clk;
    bit  sent [$];
    int  edges = 0;
    logic [31:0] state = 32'h9e3779b9 ^ (k * 32'h01000193);

    // New bits go in at the falling edge, each rising edge shifts one place,
    // so after rising edge n the output shows bit n - length.
    initial begin
      wait (settings_done);
      forever begin
        @(negedge shift_clock);
        if (edges >= length[k]) begin
          logic expected;
          expected = sent[edges - length[k]] ^ invert[k];
          if (scan_out[k] !== expected) begin
            if (mismatches[k] < 4)
              $display("SCAN MISMATCH chain %0d bit %0d after %0d edges: scan_out %b, expected %b",
                       k, edges - length[k], edges, scan_out[k], expected);
            mismatches[k]++;
          end
          checked[k]++;
          if (checked[k] == bits) begin
            done[k] = 1'b1;
            break;
          end
        end
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        scan_in[k] = state[0];
        sent.push_back(state[0]);
        @(posedge shift_clock);
        edges++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  initial begin
    int longest;
    int failed;
    wait (settings_done);
    longest = 0;
    foreach (length[k])
      if (length[k] > longest) longest = length[k];
    fork
      wait (done.and() == 1'b1);
      #((longest + bits + 16) * PERIOD_NS);
    join_any
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN CHAIN %0d length %0d invert %0d clock %s checked %0d of %0d mismatches %0d",
               k, length[k], invert[k], on_net[k] ? "net_clk" : "clk", checked[k], bits, mismatches[k]);
      if (!done[k] || mismatches[k] != 0) failed++;
    end
    $display("SCAN %s %0d of %0d chains", failed == 0 ? "PASS" : "FAIL", CHAINS - failed, CHAINS);
    $finish;
  end

endmodule
