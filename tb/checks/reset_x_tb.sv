// ----------------------------------------------------------------------------
// reset_x_tb.sv : both resets from an unknown start
// ----------------------------------------------------------------------------
module reset_x_tb;

  localparam int  CORE_RESET = 4;
  localparam int  NET_RESET  = 4;
  localparam int  CREDITS    = 8;

  // Handshake limit after the later reset rises, and the run after it
  localparam int  READY_CLK  = 123;
  localparam int  READY_NET  = 17;
  localparam int  RUN_AFTER  = 400;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  // A reset with a fall time above zero is high until then, to try the skew
  // between the resets at other clock periods. By the ECO 1 rule both resets
  // are then low together for exactly 4 clk and 4 net_clk cycles, and the
  // one named by release_last rises release_gap cycles of its own clock
  // after the other. By the release 1.3 rule each is held for 4 cycles of
  // its own clock.
  real   clk_ns        = 0.9375;
  real   net_clk_ns    = 1.25;
  real   net_phase_ns  = 0.3;
  real   core_fall_ns  = 0.0;
  real   net_fall_ns   = 0.0;
  real   ratio         = 0.0;
  string assert_last   = "";
  real   assert_gap    = 2.0;
  string release_last  = "network";
  real   release_gap   = 2.0;
  string power_rule    = "eco";
  bit    settings_done = 1'b0;

  initial begin
    void'($value$plusargs("clk_ns=%f", clk_ns));
    void'($value$plusargs("net_clk_ns=%f", net_clk_ns));
    void'($value$plusargs("net_phase_ns=%f", net_phase_ns));
    void'($value$plusargs("core_fall_ns=%f", core_fall_ns));
    void'($value$plusargs("net_fall_ns=%f", net_fall_ns));
    void'($value$plusargs("assert_last=%s", assert_last));
    void'($value$plusargs("assert_gap=%f", assert_gap));
    void'($value$plusargs("release_last=%s", release_last));
    void'($value$plusargs("release_gap=%f", release_gap));
    void'($value$plusargs("power_rule=%s", power_rule));
    if ($value$plusargs("ratio=%f", ratio))
      net_clk_ns = ratio * clk_ns;
    if (assert_last == "core")
      core_fall_ns = assert_gap * clk_ns;
    else if (assert_last == "network")
      net_fall_ns = assert_gap * clk_ns;
    settings_done = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk       = 1'b0;
  logic net_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic net_rst_n = 1'b0;

  // Edges on absolute times, so the mean periods are exact
  initial begin
    realtime edge_at;
    wait (settings_done);
    edge_at = 0.0;
    forever begin
      edge_at += clk_ns / 2.0;
      #(edge_at - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    realtime edge_at;
    wait (settings_done);
    edge_at = net_phase_ns;
    forever begin
      #(edge_at - $realtime);
      net_clk = ~net_clk;
      edge_at += net_clk_ns / 2.0;
    end
  end

  initial begin
    wait (settings_done);
    if (core_fall_ns > 0.0)
      rst_n = 1'b1;
    if (net_fall_ns > 0.0)
      net_rst_n = 1'b1;
    fork
      if (core_fall_ns > 0.0) #(core_fall_ns) rst_n = 1'b0;
      if (net_fall_ns > 0.0) #(net_fall_ns) net_rst_n = 1'b0;
    join
  end

  // Releases are kept 3 ps off the rising edges of the reset's own clock
  realtime clk_rise = -1.0;
  realtime net_rise = -1.0;

  always @(posedge clk) clk_rise = $realtime;
  always @(posedge net_clk) net_rise = $realtime;

  function automatic bit near_rise(input bit network);
    realtime last;
    realtime period;
    last = network ? net_rise : clk_rise;
    period = network ? net_clk_ns : clk_ns;
    return $realtime - last < 0.003 || last + period - $realtime < 0.003;
  endfunction

  task automatic release_at(input bit network, input realtime at);
    if (at > $realtime)
      #(at - $realtime);
    while (near_rise(network))
      #0.005;
    if (network)
      net_rst_n = 1'b1;
    else
      rst_n = 1'b1;
  endtask

  int clk_edges = 0;
  int net_edges = 0;
  always @(posedge clk) if (rst_n === 1'b0) clk_edges++;
  always @(posedge net_clk) if (net_rst_n === 1'b0) net_edges++;

  realtime net_release;
  bit      core_released = 1'b0;
  bit      net_released  = 1'b0;

  initial begin
    bit      network_last;
    realtime both_low;
    wait (settings_done);
    if (power_rule != "eco" && power_rule != "release13" || release_last != "core" && release_last != "network")
      complain($sformatf("unknown release order %s or rule %s", release_last, power_rule));
    if (power_rule == "release13") begin
      fork
        begin
          wait (clk_edges == CORE_RESET);
          @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          wait (net_edges == NET_RESET);
          @(negedge net_clk);
          net_rst_n = 1'b1;
        end
      join
    end else begin
      network_last = release_last == "network";
      both_low = core_fall_ns > net_fall_ns ? core_fall_ns : net_fall_ns;
      release_at(!network_last, both_low + 4.0 * clk_ns + 4.0 * net_clk_ns);
      release_at(network_last, $realtime + release_gap * (network_last ? net_clk_ns : clk_ns));
    end
  end

  // The rise at time zero of a reset that falls late is no release
  always @(posedge rst_n) begin
    if (clk_edges > 0)
      core_released = 1'b1;
  end

  always @(posedge net_rst_n) begin
    if (net_edges > 0) begin
      net_released = 1'b1;
      net_release = $realtime;
    end
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic         net_in_ready;
  logic         net_out_valid;
  logic [127:0] net_out_data;
  logic         fft_tx_valid;
  logic         fft_tx_last;
  logic [255:0] fft_tx_data;
  logic         fft_rx_credit;
  logic [8:0]   scan_out;

  pme dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .net_clk       (net_clk),
    .net_rst_n     (net_rst_n),
    .net_in_valid  (1'b0),
    .net_in_ready  (net_in_ready),
    .net_in_config (1'b0),
    .net_in_data   (128'd0),
    .net_out_valid (net_out_valid),
    .net_out_ready (1'b1),
    .net_out_data  (net_out_data),
    .fft_tx_valid  (fft_tx_valid),
    .fft_tx_last   (fft_tx_last),
    .fft_tx_data   (fft_tx_data),
    .fft_tx_credit (1'b0),
    .fft_rx_valid  (1'b0),
    .fft_rx_last   (1'b0),
    .fft_rx_data   (256'd0),
    .fft_rx_credit (fft_rx_credit),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Outputs are read in the middle of each cycle of their own clock, from the
  // cycle after the last edge of the minimum reset length.
  int errors  = 0;
  int samples = 0;
  int credits = 0;
  bit ready   = 1'b0;
  realtime ready_at;

  function automatic void complain(input string text);
    if (errors < 10)
      $display("RESET ERROR %0.3f ns: %s", $realtime, text);
    errors++;
  endfunction

  function automatic void expect_low(input logic value, input string name);
    if (value !== 1'b0)
      complain($sformatf("%s is %b, not its reset value 0", name, value));
  endfunction

  always @(negedge clk) begin
    if (clk_edges >= CORE_RESET) begin
      samples++;
      expect_low(fft_tx_valid, "fft_tx_valid");
      expect_low(fft_tx_last, "fft_tx_last");
      if (fft_rx_credit === 1'b1 && rst_n === 1'b1)
        credits++;
      else if (fft_rx_credit !== 1'b0)
        complain($sformatf("fft_rx_credit is %b while rst_n is %b", fft_rx_credit, rst_n));
      if (credits > CREDITS)
        complain($sformatf("%0d receive credits returned, not %0d", credits, CREDITS));
    end
  end

  always @(negedge net_clk) begin
    if (net_edges >= NET_RESET) begin
      samples++;
      expect_low(net_out_valid, "net_out_valid");
      if ($isunknown(net_in_ready))
        complain($sformatf("net_in_ready is %b", net_in_ready));
      else if (net_in_ready && net_rst_n !== 1'b1)
        complain("net_in_ready is high during the network reset");
      else if (net_in_ready && !ready) begin
        ready = 1'b1;
        ready_at = $realtime;
      end else if (!net_in_ready && ready)
        complain("net_in_ready fell again without a reset");
    end
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  initial begin
    wait (core_released && net_released);
    #(READY_CLK * clk_ns + READY_NET * net_clk_ns);
    if (!ready)
      complain("net_in_ready has not risen within 123 clk and 16 net_clk cycles of the later reset");
    #(RUN_AFTER * clk_ns);
    if (credits != CREDITS)
      complain($sformatf("%0d receive credits returned, not %0d", credits, CREDITS));
    $display("RESET SAMPLES %0d CREDITS %0d READY_NS %0.3f ERRORS %0d", samples, credits,
             ready ? ready_at - net_release : -1.0, errors);
    $display("RESET %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
