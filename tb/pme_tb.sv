// ----------------------------------------------------------------------------
// pme_tb.sv : self-checking testbench of the PME force unit
// ----------------------------------------------------------------------------
module pme_tb;

  localparam int  STEPS         = 64;
  localparam int  NONE          = -1;
  localparam int  GRIDS         = 0;
  localparam int  KSPACE        = 1;
  localparam int  POTENTIALS    = 2;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------
  string test            = "workload";
  string case_root       = "tests/cases";
  int    seed            = 1;
  real   period_ns       = 0.9375;
  real   net_period_ns   = 1.25;
  real   net_phase_ns    = 0.3;
  real   net_shift_ns    = 0.0;
  real   reset_skew      = 2.0;
  real   ratio           = 0.0;
  string assert_last     = "core";
  string release_last    = "network";
  string power_rule      = "eco";
  real   assert_gap      = 2.0;
  real   release_gap     = 2.0;
  int    passes          = 2;
  string second_kind     = "all";
  int    watchdog_cycles = 400000;
  int    credit_in_reset = 0;
  bit    settings_done   = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("net_period_ns=%f", net_period_ns));
    void'($value$plusargs("net_phase_ns=%f", net_phase_ns));
    void'($value$plusargs("reset_skew=%f", reset_skew));
    void'($value$plusargs("assert_last=%s", assert_last));
    void'($value$plusargs("release_last=%s", release_last));
    void'($value$plusargs("power_rule=%s", power_rule));
    void'($value$plusargs("assert_gap=%f", assert_gap));
    void'($value$plusargs("release_gap=%f", release_gap));
    void'($value$plusargs("passes=%d", passes));
    void'($value$plusargs("second_kind=%s", second_kind));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    void'($value$plusargs("credit_in_reset=%d", credit_in_reset));
    engine.credit_in_reset = credit_in_reset != 0;
    // N/T, with T kept
    if ($value$plusargs("ratio=%f", ratio))
      net_period_ns = ratio * period_ns;
    void'($urandom(seed));
    settings_done = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk       = 1'b0;
  logic net_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic net_rst_n = 1'b0;

  // Edges are placed on absolute times, so the mean period is exact. The
  // next and the last toggle of each clock are kept to place resets off its
  // edges.
  realtime clk_edge_at    = 0.0;
  realtime clk_toggled_at = -1.0;
  realtime net_edge_at    = 0.0;
  realtime net_toggled_at = -1.0;

  initial begin : core_clock
    wait (settings_done);
    clk_edge_at = 0.0;
    forever begin
      clk_edge_at += period_ns / 2.0;
      #(clk_edge_at - $realtime);
      clk = ~clk;
      clk_toggled_at = $realtime;
    end
  end

  initial begin : network_clock
    wait (settings_done);
    net_edge_at = net_phase_ns;
    forever begin
      #(net_edge_at - $realtime);
      net_clk = ~net_clk;
      net_toggled_at = $realtime;
      net_edge_at += net_period_ns / 2.0 + net_shift_ns;
      net_shift_ns = 0.0;
    end
  end

  // --------------------------------------------------------------------------
  // Design and bench units
  // --------------------------------------------------------------------------
  logic         net_in_valid;
  logic         net_in_ready;
  logic         net_in_config;
  logic [127:0] net_in_data;
  logic         net_out_valid;
  logic         net_out_ready;
  logic [127:0] net_out_data;
  logic         fft_tx_valid;
  logic         fft_tx_last;
  logic [255:0] fft_tx_data;
  logic         fft_tx_credit;
  logic         fft_rx_valid;
  logic         fft_rx_last;
  logic [255:0] fft_rx_data;
  logic         fft_rx_credit;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  pme dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .net_clk       (net_clk),
    .net_rst_n     (net_rst_n),
    .net_in_valid  (net_in_valid),
    .net_in_ready  (net_in_ready),
    .net_in_config (net_in_config),
    .net_in_data   (net_in_data),
    .net_out_valid (net_out_valid),
    .net_out_ready (net_out_ready),
    .net_out_data  (net_out_data),
    .fft_tx_valid  (fft_tx_valid),
    .fft_tx_last   (fft_tx_last),
    .fft_tx_data   (fft_tx_data),
    .fft_tx_credit (fft_tx_credit),
    .fft_rx_valid  (fft_rx_valid),
    .fft_rx_last   (fft_rx_last),
    .fft_rx_data   (fft_rx_data),
    .fft_rx_credit (fft_rx_credit),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  net_source source (
    .net_clk       (net_clk),
    .net_rst_n     (net_rst_n),
    .rst_n         (rst_n),
    .net_in_valid  (net_in_valid),
    .net_in_ready  (net_in_ready),
    .net_in_config (net_in_config),
    .net_in_data   (net_in_data)
  );

  force_sink sink (
    .net_clk       (net_clk),
    .net_rst_n     (net_rst_n),
    .net_out_valid (net_out_valid),
    .net_out_ready (net_out_ready),
    .net_out_data  (net_out_data),
    .net_in_ready  (net_in_ready)
  );

  fft_engine engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .fft_tx_valid  (fft_tx_valid),
    .fft_tx_last   (fft_tx_last),
    .fft_tx_data   (fft_tx_data),
    .fft_tx_credit (fft_tx_credit),
    .fft_rx_valid  (fft_rx_valid),
    .fft_rx_last   (fft_rx_last),
    .fft_rx_data   (fft_rx_data),
    .fft_rx_credit (fft_rx_credit)
  );

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  int errors = 0;
  bit ending = 1'b0;

  function automatic int total_errors();
    return errors + source.errors + sink.errors + engine.errors;
  endfunction

  function automatic void complain(input string text);
    if (errors < 20)
      $display("ERROR %0.3f ns bench: %s", $realtime, text);
    errors++;
  endfunction

  task automatic verdict();
    if (ending)
      return;
    ending = 1'b1;
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s, first listed above", total_errors(), test);
    end
    $finish;
  endtask

  // A few more errors are collected after the first, then the run stops.
  initial begin : error_stop
    wait (settings_done);
    forever begin
      @(posedge clk);
      if (total_errors() > 0)
        break;
    end
    #2000;
    verdict();
  end

  initial begin : watchdog
    int activity;
    int last_activity;
    wait (settings_done);
    fork
      begin
        #(watchdog_cycles * period_ns);
        complain($sformatf("watchdog: the run has not ended after %0d clk cycles", watchdog_cycles));
        show_state();
        verdict();
      end
      begin
        last_activity = -1;
        forever begin
          // a full buffer of particles spreads for about 16,000 cycles with no port activity
          #(40000 * period_ns);
          activity = source.accepted + sink.taken + engine.beats;
          if (activity == last_activity) begin
            complain("watchdog: no record, force or beat for 40,000 clk cycles");
            show_state();
            verdict();
          end
          last_activity = activity;
        end
      end
    join_none
  end

  task automatic show_state();
    $display("  source: next %0d, stop %0d, accepted up to %0d", source.next_index,
             source.stop_index, source.done_index);
    $display("  sink: force %0d of %0d, %0d taken", sink.expect_index, sink.expect_limit, sink.taken);
    $display("  engine: transform %0d, phase %0d, beats %0d/%0d/%0d/%0d, credits %0d held by the block, %0d for sending",
             engine.transform, engine.phase, engine.grid_in, engine.spectra_out, engine.scaled_in,
             engine.potential_out, engine.block_credits, engine.send_credits);
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  logic [31:0] counts [3];
  logic [31:0] steps [STEPS * 8];
  int          step_count = 0;

  task automatic load_case(input string name);
    string directory;
    directory = {case_root, "/", name};
    for (int i = 0; i < 3; i++)
      counts[i] = '1;
    for (int i = 0; i < STEPS * 8; i++)
      steps[i] = '1;
    $readmemh({directory, "/counts.hex"}, counts);
    $readmemh({directory, "/steps.hex"}, steps);
    if (counts[2] === '1 || $isunknown(counts[2]) || steps[4] === '1) begin
      complain($sformatf("case %s cannot be read", directory));
      verdict();
    end
    step_count = 0;
    while (step_count < STEPS && steps[8 * step_count] !== '1)
      step_count++;
    source.load({directory, "/net_in.hex"}, int'(counts[0]));
    sink.load({directory, "/forces.hex"}, int'(counts[2]));
    engine.load(directory, int'(counts[1]));
    $display("case %s: %0d records, %0d transforms, %0d forces, %0d steps", name,
             counts[0], counts[1], counts[2], step_count);
  endtask

  // Step fields, as written by the case generator
  function automatic int first_record(input int s);  return int'(steps[8 * s + 0]); endfunction
  function automatic int clear_record(input int s);  return int'(steps[8 * s + 1]); endfunction
  function automatic int transform_record(input int s); return int'(steps[8 * s + 2]); endfunction
  function automatic int gather_record(input int s); return int'(steps[8 * s + 3]); endfunction
  function automatic int end_record(input int s);    return int'(steps[8 * s + 4]); endfunction
  function automatic int first_force(input int s);   return int'(steps[8 * s + 5]); endfunction
  function automatic int force_total(input int s);   return int'(steps[8 * s + 6]); endfunction
  function automatic int transform_of(input int s);  return int'(steps[8 * s + 7]); endfunction

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Outputs of steps first to last follow from here on.
  task automatic expect_steps(input int first, input int last);
    int next_transform;
    next_transform = int'(counts[1]);
    for (int s = last; s >= first; s--)
      if (transform_of(s) != NONE)
        next_transform = transform_of(s);
    sink.expect_index = first_force(first);
    sink.expect_limit = first_force(last) + force_total(last);
    engine.transform = next_transform;
  endtask

  task automatic play_steps(input int first, input int last);
    source.jump_index = first_record(first);
    source.stop_index = end_record(last);
  endtask

  task automatic run_steps(input int first, input int last);
    expect_steps(first, last);
    play_steps(first, last);
  endtask

  task automatic wait_steps(input int last);
    int transforms_before;
    transforms_before = 0;
    for (int s = 0; s <= last; s++)
      if (transform_of(s) != NONE)
        transforms_before = transform_of(s) + 1;
    while (source.done_index < end_record(last) || sink.expect_index < sink.expect_limit
           || engine.transform < transforms_before)
      @(posedge clk);
    // trailing packets may still sit in the input FIFO, which a network reset would empty
    cycles(64);
    $display("%0.3f ns: step %0d done", $realtime, last);
  endtask

  task automatic wait_records(input int index);
    while (source.done_index < index)
      @(posedge net_clk);
  endtask

  task automatic wait_forces(input int index);
    while (sink.expect_index < index)
      @(posedge net_clk);
  endtask

  // Until the engine is past a count of beats in a phase of a transform
  task automatic wait_engine(input int transform, input int phase, input int beats);
    forever begin
      @(posedge clk);
      if (engine.transform == transform && engine.phase == phase
          && (phase == GRIDS ? engine.grid_in : phase == KSPACE ? engine.spectra_out : engine.potential_out) >= beats)
        break;
    end
  endtask

  // The next record handshake, then offset more network cycles
  task automatic after_handshake(input int offset);
    int previous;
    previous = source.accepted;
    while (source.accepted == previous)
      @(posedge net_clk);
    repeat (offset) @(posedge net_clk);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // A request of N holds the reset low for exactly N sampling edges. Both
  // resets are low from time zero for the lengths set by start_resets.
  int core_request = 0;
  int core_left    = 0;
  int net_request  = 0;
  int net_left     = 0;

  always @(posedge clk) begin
    if (core_request > 0) begin
      rst_n <= 1'b0;
      core_left = core_request;
      core_request = 0;
    end else if (core_left > 0) begin
      core_left--;
      if (core_left == 0)
        rst_n <= 1'b1;
    end
  end

  always @(posedge net_clk) begin
    if (net_request > 0) begin
      net_rst_n <= 1'b0;
      net_left = net_request;
      net_request = 0;
    end else if (net_left > 0) begin
      net_left--;
      if (net_left == 0)
        net_rst_n <= 1'b1;
    end
  end

  // The design's assertions are held off until each reset has been seen low
  // at three edges, so both reset registers are set before the first check,
  // because a random start can leave them deasserted before that. At the
  // second edge the register is only being set.
  initial begin : assertion_start
    int core_low;
    int net_low;
    $assertoff(0, dut);
    core_low = 0;
    net_low = 0;
    fork
      while (core_low < 3) begin
        @(posedge clk);
        if (rst_n === 1'b0)
          core_low++;
      end
      while (net_low < 3) begin
        @(posedge net_clk);
        if (net_rst_n === 1'b0)
          net_low++;
      end
    join
    $asserton(0, dut);
  end

  // ECO 1 minimum lengths: 4 clk and 4 net_clk cycles for a core reset alone
  // and for the overlap of both at power-up, in time and in clk edges
  function automatic realtime overlap_ns();
    return 4.0 * period_ns + 4.0 * net_period_ns;
  endfunction

  function automatic int core_minimum();
    return 4 + int'($ceil(4.0 * net_period_ns / period_ns - 0.001));
  endfunction

  // Cycles of a crossing counted in the own clock: three of each clock, for
  // the registers on either side, the two synchronizer stages and the phase
  function automatic int crossing_cycles(input real own_ns, input real other_ns);
    return 3 + int'($ceil(3.0 * other_ns / own_ns - 0.001));
  endfunction

  // Both resets are low from time zero, and together for at least the ECO 1
  // overlap even where the counts asked for are shorter.
  task automatic start_resets(input int core_cycles, input int net_cycles);
    int core_needed;
    int net_needed;
    core_needed = int'($ceil(overlap_ns() / period_ns + 0.5));
    net_needed = int'($ceil((overlap_ns() - net_phase_ns) / net_period_ns + 1.0));
    core_left = core_cycles > core_needed ? core_cycles : core_needed;
    net_left = net_cycles > net_needed ? net_cycles : net_needed;
    while (rst_n !== 1'b1 || net_rst_n !== 1'b1)
      @(negedge clk);
    ready_after_handshake();
  endtask

  // A rising edge of the reset's own clock within 3 ps of now
  function automatic bit near_rise(input bit network);
    if (network)
      return net_clk === 1'b0 ? net_edge_at - $realtime < 0.003 : $realtime - net_toggled_at < 0.003;
    return clk === 1'b0 ? clk_edge_at - $realtime < 0.003 : $realtime - clk_toggled_at < 0.003;
  endfunction

  // One reset driven at a time, moved off the rising edges of its own clock
  task automatic drive_reset(input bit network, input logic level, input realtime at);
    if (at > $realtime)
      #(at - $realtime);
    while (near_rise(network))
      #0.005;
    if (network)
      net_rst_n = level;
    else
      rst_n = level;
  endtask

  // Both resets, the one named by assert_last falling assert_gap clk cycles
  // after the other. By the ECO 1 rule they then stay low together for
  // exactly 4 clk and 4 net_clk cycles, and the one named by release_last
  // rises release_gap cycles of its own clock after the other. By the
  // release 1.3 rule each is held for 4 cycles of its own clock. At power-up
  // the first is low from time zero.
  task automatic reset_sequence(input bit power_up);
    bit    network_last;
    bit    network_released_last;
    string last_name;
    network_last = assert_last == "network";
    last_name = network_last ? "network" : "core";
    network_released_last = release_last == "network";
    if (power_rule != "eco" && power_rule != "release13" || assert_last != "core" && assert_last != "network"
        || release_last != "core" && release_last != "network") begin
      complain($sformatf("unknown reset order %s, %s or rule %s", assert_last, release_last, power_rule));
      verdict();
    end
    if (power_up) begin
      if (network_last)
        net_rst_n = 1'b1;
      else
        rst_n = 1'b1;
    end else begin
      drive_reset(!network_last, 1'b0, $realtime);
    end
    if (power_rule == "release13") begin
      if (network_last)
        core_left = 4;
      else
        net_left = 4;
    end

    drive_reset(network_last, 1'b0, $realtime + assert_gap * period_ns);
    $display("%0.3f ns: %s reset falls last, %s rule", $realtime, last_name, power_rule);
    if (power_rule == "release13") begin
      if (network_last)
        net_left = 4;
      else
        core_left = 4;
    end else begin
      drive_reset(!network_released_last, 1'b1, $realtime + overlap_ns());
      drive_reset(network_released_last, 1'b1,
                  $realtime + release_gap * (network_released_last ? net_period_ns : period_ns));
    end

    while (rst_n !== 1'b1 || net_rst_n !== 1'b1)
      @(negedge clk);
    ready_after_handshake();
  endtask

  // Power-up with the later reset falling skew clk cycles after the other,
  // the network reset if skew is positive, and rising last
  task automatic skewed_resets(input real skew);
    if (skew == 0.0) begin
      start_resets(4, 4);
      return;
    end
    assert_last = skew > 0.0 ? "network" : "core";
    release_last = assert_last;
    assert_gap = skew > 0.0 ? skew : -skew;
    power_rule = "eco";
    reset_sequence(1'b1);
  endtask

  // The handshake ends within 123 clk and 16 net_clk cycles of the last
  // reset rising, and one more network cycle is allowed for the sample.
  //
  // After a network reset alone it cannot end before the core has seen the
  // request fall and dropped the acknowledge. The request is held until the
  // reset register falls and through the cleared phase, so it falls after
  // the third edge that sees the reset high at the earliest. The core then
  // takes 2 clk cycles for its synchronizer and its register, and the
  // network synchronizer one more net_clk cycle. A core reset that was low
  // in the handshake holds the acknowledge low and may open the ports
  // early, so that handshake has no lower bound.
  task automatic ready_after_handshake(input bit network_alone = 1'b0);
    realtime rise;
    realtime limit;
    realtime earliest;
    rise = $realtime;
    limit = rise + 123 * period_ns + 17 * net_period_ns;
    earliest = 0.0;
    forever begin
      @(posedge net_clk);
      if (earliest == 0.0)
        earliest = $realtime + 3 * net_period_ns + 2 * period_ns;
      if (net_in_ready === 1'b1) begin
        $display("%0.3f ns: net_in_ready is back %0.1f ns after the reset", $realtime, $realtime - rise);
        if (network_alone && !source.core_seen && $realtime < earliest)
          complain($sformatf("net_in_ready rose %0.3f ns after the network reset, before the core can have seen the request fall",
                             $realtime - rise));
        break;
      end
      if ($realtime > limit) begin
        complain("net_in_ready has not risen within 123 clk and 16 net_clk cycles of the reset");
        break;
      end
    end
  endtask

  task automatic wait_core_reset();
    while (rst_n !== 1'b0)
      @(negedge clk);
    show_reset("core");
  endtask

  task automatic show_reset(input string which);
    $display("%0.3f ns: %s reset, record %0d, force %0d, transform %0d phase %0d beats %0d/%0d/%0d/%0d",
             $realtime, which, source.done_index, sink.expect_index, engine.transform, engine.phase,
             engine.grid_in, engine.spectra_out, engine.scaled_in, engine.potential_out);
  endtask

  task automatic wait_core_release();
    while (rst_n !== 1'b1)
      @(negedge clk);
  endtask

  // Core reset; steps first to last follow it, and their first record is
  // presented in the first network cycle after the reset.
  task automatic core_reset(input int length, input int first, input int last);
    core_request = length;
    wait_core_reset();
    source.stop_index = source.next_index;
    expect_steps(first, last);
    wait_core_release();
    play_steps(first, last);
  endtask

  task automatic network_reset(input int length, input int first, input int last);
    // a force may still leave at the first edge of the reset
    sink.old_index = sink.expect_index;
    sink.old_limit = sink.expect_limit;
    net_request = length;
    while (net_rst_n !== 1'b0)
      @(negedge net_clk);
    show_reset("network");
    run_steps(first, last);
    while (net_rst_n !== 1'b1)
      @(negedge net_clk);
    ready_after_handshake(1'b1);
  endtask

  task automatic both_resets(input int core_length, input int first, input int last);
    sink.old_index = sink.expect_index;
    sink.old_limit = sink.expect_limit;
    core_request = core_length;
    net_request = 4;

    // The next steps are set up once the network reset is low, so that none
    // of their records is taken before it. At N/T of 1/8 the network reset
    // can be over before the core reset is low.
    while (net_rst_n !== 1'b0)
      @(negedge net_clk);
    show_reset("both");
    run_steps(first, last);
    while (rst_n !== 1'b0)
      @(negedge clk);
    while (net_rst_n !== 1'b1 || rst_n !== 1'b1)
      @(negedge net_clk);
    ready_after_handshake();
  endtask

  // --------------------------------------------------------------------------
  // End of a run
  // --------------------------------------------------------------------------
  task automatic finish_run();
    cycles(400);
    if (source.done_index < source.stop_index)
      complain($sformatf("records %0d to %0d were never taken", source.done_index, source.stop_index - 1));
    if (sink.expect_index < sink.expect_limit)
      complain($sformatf("forces %0d to %0d never came", sink.expect_index, sink.expect_limit - 1));
    if (engine.phase != GRIDS || engine.grid_in != 0)
      complain("a transform is unfinished");
    if (net_in_ready !== 1'b1 || net_out_valid !== 1'b0 || fft_tx_valid !== 1'b0 || fft_rx_credit !== 1'b0)
      complain("the block is not idle at the end of the run");
    verdict();
  endtask

  // --------------------------------------------------------------------------
  // Figures
  // --------------------------------------------------------------------------
  // Steady-state interval in clk cycles, between particles that each waited
  // for the block. Both ends are the first of a burst, so a block that takes
  // particles in groups is measured over whole groups. The first particles
  // fill the buffers and are skipped.
  function automatic real steady_interval(input int first, input int last, input string what);
    int start;
    int stop;
    start = -1;
    stop = -1;
    for (int i = first + 64; i <= last; i++)
      if (source.accept_time[i] - source.accept_time[i - 1] >= 8 * period_ns) begin
        if (start < 0)
          start = i;
        stop = i;
      end
    if (start < 0 || stop - start < 16) begin
      complain($sformatf("too few %s particles in steady state", what));
      return 0.0;
    end
    $display("%s: particles %0d to %0d in steady state", what, start, stop);
    return (source.accept_time[stop] - source.accept_time[start]) / (stop - start) / period_ns;
  endfunction

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------
  task automatic run_workload();
    real     spread;
    real     gather;
    real     kspace;
    realtime idle_start;
    realtime idle_end;
    load_case("workload");
    engine.buffer_depth = 63;
    start_resets(16, 16);
    run_steps(0, 1);
    wait_steps(1);

    spread = steady_interval(clear_record(1) + 1, transform_record(1) - 1, "spread");
    gather = steady_interval(gather_record(1) + 1, end_record(1) - 1, "gather");
    kspace = (engine.kspace_last - engine.kspace_first) / 4095.0 / period_ns;
    $display("FIGURE spread_cycles_per_particle %0.3f", spread);
    $display("FIGURE gather_cycles_per_particle %0.3f", gather);
    $display("FIGURE kspace_cycles_per_point %0.4f", kspace);

    // idle window with the clocks running
    #100;
    idle_start = $realtime;
    idle_end = idle_start + 2200.0;
    while ($realtime < idle_end) begin
      @(posedge net_clk);
      if (net_in_ready !== 1'b1 || net_out_valid !== 1'b0 || fft_tx_valid !== 1'b0) begin
        complain("the block is not idle in the idle window");
        break;
      end
    end
    $display("FIGURE load_start_ns %0.3f", source.accept_time[clear_record(1)]);
    $display("FIGURE load_end_ns %0.3f", sink.last_take);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
    finish_run();
  endtask

  task automatic run_forwarding();
    load_case("forwarding");
    // one transmit credit at a time
    engine.buffer_depth = 1;
    start_resets(16, 16);
    run_steps(0, 1);
    wait_steps(1);
    finish_run();
  endtask

  task automatic run_tile_edge();
    load_case("tile_edge");
    start_resets(16, 16);
    source.gap_percent = 30;
    sink.ready_percent = 70;
    run_steps(0, 2);
    wait_steps(2);
    finish_run();
  endtask

  task automatic run_backpressure();
    load_case("backpressure");
    engine.buffer_depth = 2;
    engine.credit_stall = 40;
    engine.drain_stall = 30;
    engine.send_stall = 40;
    engine.turnaround = 40;
    start_resets(16, 16);
    source.gap_percent = 40;
    sink.ready_percent = 35;
    fork
      forever begin
        #($urandom_range(1500, 500));
        sink.ready_hold = 1'b1;
        #($urandom_range(800, 200));
        sink.ready_hold = 1'b0;
      end
    join_none
    run_steps(0, 1);
    wait_steps(1);
    finish_run();
  endtask

  task automatic run_ordering();
    int hold;
    load_case("ordering");
    start_resets(16, 16);
    // stop after the stray particle behind the transform packet
    hold = transform_record(1) + 2;
    expect_steps(0, 2);
    source.jump_index = 0;
    source.stop_index = hold;
    while (!(engine.transform == transform_of(1) && engine.phase == KSPACE
             && engine.spectra_out > 200))
      @(posedge clk);
    source.stop_index = end_record(2);
    wait_records(hold + 2);
    if (!(engine.transform == transform_of(1) && engine.phase == KSPACE))
      complain("the influence packets were not taken during the k-space pass");
    wait_steps(2);
    finish_run();
  endtask

  task automatic run_core_reset();
    int previous;
    int during;
    load_case("core_reset");
    start_resets(16, 16);
    run_steps(0, 0);
    wait_steps(0);
    cycles(20);

    // idle reset, with the next steps sent while it is low
    expect_steps(1, 2);
    core_request = 200;
    wait_core_reset();
    cycles(4);
    previous = source.accepted;
    play_steps(1, 2);
    wait_core_release();
    during = source.accepted - previous;
    $display("%0d records taken during the core reset", during);
    if (during < 8 || during > 9)
      complain($sformatf("%0d records taken while the core was in reset, expected the input FIFO's 8", during));
    wait_steps(2);

    // idle at the minimum length, the next record in the first cycle after it
    core_reset(core_minimum(), 3, 3);
    wait_steps(3);

    // mid-spread
    run_steps(4, 4);
    wait_records(clear_record(4) + 60);
    cycles(100);
    core_reset(core_minimum(), 5, 5);
    wait_steps(5);
    finish_run();
  endtask

  task automatic run_core_reset_transfer();
    load_case("core_reset_transfer");
    start_resets(16, 16);

    // mid-send
    run_steps(0, 1);
    wait_engine(transform_of(1), GRIDS, 500);
    core_reset(core_minimum(), 2, 2);
    wait_steps(2);

    // mid k-space pass
    run_steps(3, 3);
    wait_engine(transform_of(3), KSPACE, 1500);
    core_reset(core_minimum(), 4, 4);
    wait_steps(4);

    // mid-receive
    run_steps(5, 5);
    wait_engine(transform_of(5), POTENTIALS, 500);
    core_reset(core_minimum(), 6, 6);
    wait_steps(6);

    // mid-gather, with the force FIFO full
    run_steps(7, 7);
    wait_forces(first_force(7) + 4);
    sink.ready_hold = 1'b1;
    cycles(600);
    sink.old_index = sink.expect_index;
    sink.old_limit = sink.expect_limit;
    core_reset(core_minimum(), 8, 8);
    cycles(50);
    sink.ready_hold = 1'b0;
    wait_steps(8);
    $display("%0d forces left the force FIFO after the core reset", sink.old_taken);
    if (sink.old_taken < 8)
      complain($sformatf("only %0d forces left the force FIFO after the core reset", sink.old_taken));
    finish_run();
  endtask

  task automatic run_net_reset();
    load_case("net_reset");
    start_resets(16, 16);
    run_steps(0, 0);
    wait_steps(0);

    // idle
    network_reset(4, 1, 1);
    wait_steps(1);

    // mid-spread
    run_steps(2, 2);
    wait_records(clear_record(2) + 60);
    cycles(50);
    network_reset(4, 3, 3);
    wait_steps(3);

    // mid-gather, with forces waiting at the output
    run_steps(4, 4);
    sink.ready_percent = 60;
    wait_forces(first_force(4) + 6);
    sink.ready_hold = 1'b1;
    cycles(100);
    network_reset(4, 5, 5);
    sink.ready_hold = 1'b0;
    sink.ready_percent = 100;
    wait_steps(5);

    // a second reset while the handshake of the first still runs
    for (int gap = 0; gap < 16; gap++) begin
      net_request = 4;
      while (net_rst_n !== 1'b0)
        @(negedge net_clk);
      while (net_rst_n !== 1'b1)
        @(negedge net_clk);
      repeat (gap) @(posedge net_clk);
    end
    network_reset(4, 6, 6);

    // mid k-space pass: the transform completes, and nothing of its step
    // is gathered
    wait_engine(transform_of(6), KSPACE, 1500);
    net_request = 4;
    while (net_rst_n !== 1'b0)
      @(negedge net_clk);
    show_reset("network");
    source.stop_index = source.next_index;
    sink.expect_index = first_force(7);
    sink.expect_limit = first_force(7);
    while (net_rst_n !== 1'b1)
      @(negedge net_clk);
    ready_after_handshake(1'b1);
    while (engine.transform <= transform_of(6))
      @(posedge clk);
    run_steps(7, 7);
    wait_steps(7);
    finish_run();
  endtask

  task automatic run_both_resets();
    load_case("both_resets");
    start_resets(4, 4);

    // mid-gather, with forces waiting at the output
    run_steps(0, 1);
    sink.ready_percent = 60;
    wait_forces(first_force(1) + 6);
    sink.ready_hold = 1'b1;
    cycles(100);
    both_resets(core_minimum(), 2, 2);
    sink.ready_hold = 1'b0;
    sink.ready_percent = 100;

    // mid-spread
    wait_records(clear_record(2) + 60);
    cycles(50);
    both_resets(core_minimum(), 3, 3);

    // mid k-space pass, the handshake running while the core is in reset
    wait_engine(transform_of(3), KSPACE, 1500);
    both_resets(300, 4, 4);
    wait_steps(4);
    finish_run();
  endtask

  // Resets stepped across the cycles of a crossing and across clock phases:
  // odd steps are cut in the spread, even ones in the gather. Each reset
  // alone and both together are started in every cycle of a record crossing,
  // counted in the network clock for a network reset, in the core clock for
  // a core reset and in the faster one for both. Steps 1 to 12 are played in
  // turn as often as the trials need, and the last step follows the last
  // trial.
  localparam int NETWORK_RESET = 0;
  localparam int CORE_RESET    = 1;
  localparam int BOTH_RESETS   = 2;

  task automatic run_sweep();
    int    last;
    int    s;
    int    next;
    int    limit [3];
    int    kinds [$];
    int    offsets [$];
    real   faster_ns;
    string names [3];
    load_case("sweep");
    start_resets(16, 16);
    run_steps(0, 0);
    wait_steps(0);
    last = step_count - 1;

    // trials
    faster_ns = net_period_ns < period_ns ? net_period_ns : period_ns;
    limit[NETWORK_RESET] = crossing_cycles(net_period_ns, period_ns);
    limit[CORE_RESET] = crossing_cycles(period_ns, net_period_ns);
    limit[BOTH_RESETS] = crossing_cycles(faster_ns, net_period_ns + period_ns - faster_ns);
    names = '{"network", "core", "both"};
    for (int offset = 0; offset <= limit[NETWORK_RESET] || offset <= limit[CORE_RESET]
                         || offset <= limit[BOTH_RESETS]; offset++)
      for (int kind = 0; kind < 3; kind++)
        if (offset <= limit[kind]) begin
          kinds.push_back(kind);
          offsets.push_back(offset);
        end
    $display("sweep: %0d trials, offsets up to %0d network, %0d core and %0d both", kinds.size(),
             limit[NETWORK_RESET], limit[CORE_RESET], limit[BOTH_RESETS]);

    // one record for every 32 clk cycles
    source.pace = int'($ceil(32.0 * period_ns / net_period_ns - 0.001));
    s = 1;
    run_steps(1, 1);
    for (int trial = 0; trial < kinds.size(); trial++) begin
      next = s + 1 < last ? s + 1 : 1;
      if (trial == kinds.size() - 1)
        next = last;
      net_shift_ns = 0.23;
      if (s % 2) begin
        wait_records(clear_record(s) + 4);
      end else begin
        sink.ready_percent = 80;
        wait_records(gather_record(s) + 2);
        wait_forces(first_force(s) + 3);
      end
      after_handshake(0);
      $display("trial %0d: %s reset %0d cycles after a record, step %0d cut", trial, names[kinds[trial]],
               offsets[trial], s);
      case (kinds[trial])
        NETWORK_RESET: begin
          repeat (offsets[trial]) @(posedge net_clk);
          network_reset(4, next, next);
        end
        CORE_RESET: begin
          cycles(offsets[trial]);
          sink.old_index = sink.expect_index;
          sink.old_limit = sink.expect_limit;
          core_reset(core_minimum(), next, next);
        end
        default: begin
          if (net_period_ns < period_ns)
            repeat (offsets[trial]) @(posedge net_clk);
          else
            cycles(offsets[trial]);
          both_resets(core_minimum(), next, next);
        end
      endcase
      sink.ready_percent = 100;
      s = next;
    end
    wait_steps(last);
    finish_run();
  endtask

  // Records timed against the resets. The record of a network trial is
  // taken at the edge before the first edge that sees net_rst_n low, or at
  // that edge itself, so the core sees the request before the record.
  task automatic record_at_network_reset(input int s, input bit at_reset_edge);
    expect_steps(s, s);
    @(negedge net_clk);
    if (net_in_ready !== 1'b1)
      complain("net_in_ready is low before a timed record");
    source.jump_index = first_record(s);
    source.stop_index = end_record(s);
    if (at_reset_edge)
      net_request = 4;
    @(negedge net_clk);
    if (!at_reset_edge)
      net_request = 4;
    if (net_in_valid !== 1'b1 || net_in_ready !== 1'b1)
      complain("a timed record is not taken at its edge");
    while (net_rst_n !== 1'b0)
      @(negedge net_clk);
    show_reset("network");
    while (net_rst_n !== 1'b1)
      @(negedge net_clk);
    ready_after_handshake(1'b1);
  endtask

  // Both resets of minimum length, the core reset first seen low within the
  // clk cycle before or after the network reset, while the record of step s
  // waits at the head for the clear
  task automatic both_resets_apart(input int s, input bit network_first);
    realtime network_edge;
    realtime core_edge;
    expect_steps(s, s);
    play_steps(s, s);
    wait_records(end_record(s));
    cycles(40);
    @(posedge net_clk);
    network_edge = $realtime + 3 * net_period_ns;
    fork
      begin
        repeat (2) @(negedge net_clk);
        net_request = 4;
      end
      forever begin
        @(negedge clk);
        core_edge = $realtime + 1.5 * period_ns;
        if (network_first ? core_edge > network_edge + 0.002 && core_edge < network_edge + period_ns + 0.002
                          : core_edge > network_edge - period_ns - 0.002 && core_edge < network_edge - 0.002) begin
          core_request = core_minimum();
          break;
        end
        if (core_edge > network_edge + 2 * period_ns) begin
          complain("no clk edge found for the core reset");
          break;
        end
      end
    join
    fork
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
      end
      begin
        wait (net_rst_n === 1'b0);
        show_reset("both");
        wait (net_rst_n === 1'b1);
      end
    join
    ready_after_handshake();
  endtask

  task automatic run_reset_bounds();
    load_case("reset_bounds");
    skewed_resets(reset_skew);
    run_steps(0, 1);
    wait_steps(1);
    for (int s = 2; s < step_count - 4; s += 2) begin
      net_shift_ns = 0.23;
      record_at_network_reset(s, s % 4 == 0);
      run_steps(s + 1, s + 1);
      wait_steps(s + 1);
    end
    for (int s = step_count - 4; s < step_count; s += 2) begin
      both_resets_apart(s, s == step_count - 2);
      run_steps(s + 1, s + 1);
      wait_steps(s + 1);
    end
    finish_run();
  endtask

  task automatic run_random_start();
    load_case("short");
    start_resets(4, 4);
    run_steps(0, 1);
    wait_steps(1);
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Handshake and power-up runs
  // --------------------------------------------------------------------------
  // A network reset of minimum length while the block is idle, and the edges
  // from the first that sees it low until net_in_ready is seen high
  task automatic handshake_length(output int edges);
    realtime earliest;
    realtime limit;
    @(negedge net_clk);
    net_request = 4;
    @(posedge net_clk);
    @(posedge net_clk);

    // bounds as in ready_after_handshake, from the fourth edge after this one
    earliest = $realtime + 7 * net_period_ns + 2 * period_ns;
    limit = $realtime + 123 * period_ns + 21 * net_period_ns;
    edges = 0;
    forever begin
      @(negedge net_clk);
      if (net_in_ready === 1'b1) begin
        if (!source.core_seen && $realtime < earliest)
          complain("net_in_ready rose before the core can have seen the request fall");
        break;
      end
      edges++;
      if ($realtime > limit) begin
        complain("net_in_ready has not risen within 123 clk and 16 net_clk cycles of the reset");
        break;
      end
    end
    run_steps(0, 1);
    wait_steps(1);
  endtask

  // A second network reset of minimum length, first seen low at the given
  // edge of the handshake of a first one. Steps 0 and 1 are offered from the
  // first cycle after it.
  task automatic second_reset_trial(input int second);
    @(negedge net_clk);
    net_request = 4;
    @(posedge net_clk);
    $display("second reset at edge %0d", second);
    repeat (second) @(negedge net_clk);
    net_request = 4;
    while (net_rst_n !== 1'b0)
      @(negedge net_clk);
    run_steps(0, 1);
    while (net_rst_n !== 1'b1)
      @(negedge net_clk);
    ready_after_handshake(1'b1);
    wait_steps(1);
  endtask

  // A core reset of minimum length requested at the given clk edge after
  // the first edge that sees a network reset low. Steps 0 and 1 are offered
  // once the core reset is low.
  task automatic core_in_handshake_trial(input int delay);
    @(negedge net_clk);
    net_request = 4;
    @(posedge net_clk);
    @(posedge net_clk);
    $display("core reset at clk edge %0d of the handshake", delay);
    repeat (delay) @(posedge clk);
    @(negedge clk);
    core_request = core_minimum();
    while (rst_n !== 1'b0)
      @(negedge clk);
    run_steps(0, 1);
    while (rst_n !== 1'b1 || net_rst_n !== 1'b1)
      @(negedge clk);
    ready_after_handshake();
    wait_steps(1);
  endtask

  // A second network reset in each cycle of a running handshake, from the
  // first edge at which the first reset is seen high to the first edge with
  // net_in_ready high, then a core reset in each clk cycle of it, or only
  // the kind named by second_kind. Each pass moves the network clock
  // against the core clock and measures the handshake again.
  task automatic run_second_reset();
    int length;
    int core_edges;
    if (second_kind != "all" && second_kind != "network" && second_kind != "core") begin
      complain($sformatf("unknown second_kind %s", second_kind));
      verdict();
    end
    load_case("reset_bounds");
    start_resets(16, 16);
    run_steps(0, 1);
    wait_steps(1);
    for (int pass = 0; pass < passes; pass++) begin
      if (pass > 0)
        net_shift_ns = 0.29;
      handshake_length(length);
      $display("pass %0d: net_in_ready rises after edge %0d of the handshake", pass, length);
      if (second_kind != "core")
        for (int second = 5; second <= length + 1; second++)
          second_reset_trial(second);
      core_edges = int'($ceil((length + 1) * net_period_ns / period_ns)) + 2;
      if (second_kind != "network")
        for (int delay = 0; delay <= core_edges; delay++)
          core_in_handshake_trial(delay);
    end
    finish_run();
  endtask

  // Power-up as reset_sequence gives it, then a short case
  task automatic run_power_up();
    load_case("short");
    reset_sequence(1'b1);
    run_steps(0, 1);
    wait_steps(1);
    finish_run();
  endtask

  // Both resets in the order and by the rule of a power-up, while an origin
  // packet of step s waits at the head for the clear. The packet goes with
  // the network reset, and the forces of step s + 1 change if it is applied.
  task automatic run_late_request();
    load_case("reset_bounds");
    start_resets(16, 16);
    run_steps(0, 1);
    wait_steps(1);
    for (int s = step_count - 4; s < step_count; s += 2) begin
      expect_steps(s, s);
      play_steps(s, s);
      wait_records(end_record(s));
      cycles(40);
      show_reset("both");
      reset_sequence(1'b0);
      run_steps(s + 1, s + 1);
      wait_steps(s + 1);
    end
    finish_run();
  endtask

  initial begin : scenario
    wait (settings_done);
    $display("run %s, seed %0d, clk %0.4f ns, net_clk %0.4f ns from %0.3f ns", test, seed,
             period_ns, net_period_ns, net_phase_ns);
    case (test)
      "workload":            run_workload();
      "forwarding":          run_forwarding();
      "tile_edge":           run_tile_edge();
      "backpressure":        run_backpressure();
      "ordering":            run_ordering();
      "core_reset":          run_core_reset();
      "core_reset_transfer": run_core_reset_transfer();
      "net_reset":           run_net_reset();
      "both_resets":         run_both_resets();
      "sweep":               run_sweep();
      "random_start":        run_random_start();
      "reset_bounds":        run_reset_bounds();
      "second_reset":        run_second_reset();
      "power_up":            run_power_up();
      "late_request":        run_late_request();
      default: begin
        complain($sformatf("unknown test %s", test));
        verdict();
      end
    endcase
  end

endmodule
