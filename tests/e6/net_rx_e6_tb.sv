// ----------------------------------------------------------------------------
// net_rx_e6_tb.sv : directed bench of review finding E6 on net_rx
// ----------------------------------------------------------------------------
// The run fails unless some trial reached the finding's alignment: a
// network reset in the cleared phase with the rst_n pin seen low before
// its first edge seen high. That coverage reads names inside the unit,
// which E6_NO_PROBE leaves out.

module net_rx_e6_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  real   period_ns     = 0.9375;
  real   ratio         = 0.125;
  real   net_period_ns = 0.0;
  real   net_phase_ns  = 0.3;
  string kinds         = "ab";
  int    full          = 0;
  int    busy          = 0;
  int    dut_asserts   = 1;
  int    max_trials    = 0;
  int    verbose       = 0;
  int    keep_going    = 0;
  int    first_trial   = 1;
  int    last_trial    = 0;
  int    trace         = 0;
  int    tail_records  = 12;
  int    send_percent  = 70;
  int    pop_percent   = 75;
  int    force_percent = 30;
  int    sink_percent  = 80;
  bit    settings_done = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ratio=%f", ratio));
    void'($value$plusargs("net_phase_ns=%f", net_phase_ns));
    void'($value$plusargs("kinds=%s", kinds));
    void'($value$plusargs("full=%d", full));
    void'($value$plusargs("busy=%d", busy));
    void'($value$plusargs("dut_asserts=%d", dut_asserts));
    void'($value$plusargs("max_trials=%d", max_trials));
    void'($value$plusargs("verbose=%d", verbose));
    void'($value$plusargs("keep_going=%d", keep_going));
    void'($value$plusargs("first_trial=%d", first_trial));
    void'($value$plusargs("last_trial=%d", last_trial));
    void'($value$plusargs("trace=%d", trace));
    net_period_ns = ratio * period_ns;
    settings_done = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // Edges are placed on absolute times. The network clock is moved by
  // net_shift_ns once, and a rising edge of it that would come within 4 ps of
  // a rising clk edge is put 8 ps later, so that no crossing depends on the
  // order of events at one time.
  logic clk       = 1'b0;
  logic net_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic net_rst_n = 1'b0;

  realtime clk_edge_at  = 0.0;
  realtime net_edge_at  = 0.0;
  real     net_shift_ns = 0.0;

  function automatic real clk_rise_distance(input real at);
    real phase;
    phase = (at - period_ns / 2.0) / period_ns;
    phase = phase - $floor(phase + 0.5);
    return (phase < 0.0 ? -phase : phase) * period_ns;
  endfunction

  initial begin : core_clock
    wait (settings_done);
    forever begin
      clk_edge_at += period_ns / 2.0;
      #(clk_edge_at - $realtime);
      clk = ~clk;
    end
  end

  initial begin : network_clock
    wait (settings_done);
    net_edge_at = net_phase_ns;
    forever begin
      if (net_clk == 1'b0 && clk_rise_distance(net_edge_at) < 0.004)
        net_edge_at += 0.008;
      #(net_edge_at - $realtime);
      net_clk = ~net_clk;
      net_edge_at += net_period_ns / 2.0 + net_shift_ns;
      net_shift_ns = 0.0;
    end
  end

  // --------------------------------------------------------------------------
  // Reset registers of pme.sv, and the unit
  // --------------------------------------------------------------------------
  logic rst_sample_n;
  logic core_reset;
  logic net_rst_sample_n;
  logic net_reset;

  always_ff @(posedge clk) begin
    rst_sample_n <= rst_n;
    core_reset   <= ~rst_sample_n;
  end

  always_ff @(posedge net_clk) begin
    net_rst_sample_n <= net_rst_n;
    net_reset        <= ~net_rst_sample_n;
  end

  logic         head_valid;
  logic         head_config;
  logic [127:0] head_data;
  logic         head_pop;
  logic         buffer_full;
  logic         buffer_empty;
  logic         particle_valid;
  logic [127:0] particle_data;
  logic         force_valid;
  logic [127:0] force_data;
  logic [3:0]   force_free;
  logic         flush_request;
  logic         flush_ready;
  logic         net_in_valid;
  logic         net_in_ready;
  logic         net_in_config;
  logic [127:0] net_in_data;
  logic         net_out_valid;
  logic         net_out_ready;
  logic [127:0] net_out_data;

  net_rx u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_reset     (core_reset),
    .test_enable    (1'b0),
    .head_valid     (head_valid),
    .head_config    (head_config),
    .head_data      (head_data),
    .head_pop       (head_pop),
    .head_to_buffer (1'b0),
    .buffer_full    (buffer_full),
    .buffer_empty   (buffer_empty),
    .buffer_flush   (flush_request),
    .particle_valid (particle_valid),
    .particle_ready (1'b1),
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

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  int    errors       = 0;
  string first_error  = "";
  bit    checks_on    = 1'b0;
  bit    ending       = 1'b0;
  int    trial        = -1;
  string trial_name   = "power-up";

  function automatic void complain(input string text);
    if (errors == 0)
      first_error = $sformatf("%s (trial %0d, %s, at %0.3f ns)", text, trial, trial_name, $realtime);
    if (errors < 12 || keep_going != 0)
      $display("ERROR %0.3f ns trial %0d %s: %s", $realtime, trial, trial_name, text);
    errors++;
  endfunction

  task automatic verdict(input string failure = "");
    if (ending)
      return;
    ending = 1'b1;
    if (failure != "" && errors == 0)
      complain(failure);
    show_counts();
    if (errors == 0) begin
      $display("E6 PASS");
    end else begin
      $error("E6 bench: %0d errors", errors);
      $display("E6 FAIL %s", first_error);
    end
    $finish;
  endtask

  // A few more errors are collected after the first, then the run stops,
  // unless +keep_going=1 asks for every trial
  initial begin : error_stop
    wait (settings_done);
    wait (errors > 0 && keep_going == 0);
    #(200.0 * (period_ns + net_period_ns));
    verdict();
  end

  // The watchdog ends a trial that does not end: every trial has its own
  // bounds, so a trial that outlives them all by far has hung.
  realtime trial_started = 0.0;

  initial begin : watchdog
    real limit_ns;
    wait (settings_done);
    limit_ns = 4000.0 * (period_ns + net_period_ns);
    forever begin
      #(limit_ns / 4.0);
      if ($realtime - trial_started > limit_ns) begin
        complain($sformatf("watchdog: trial %0d has run for %0.1f ns", trial, $realtime - trial_started));
        verdict();
      end
    end
  end

  // --------------------------------------------------------------------------
  // Words
  // --------------------------------------------------------------------------
  function automatic logic [127:0] record_word(input int number);
    logic [31:0] n;
    n = number;
    return {n * 32'h9e3779b1 ^ 32'h5bd1e995, ~n, n ^ 32'ha5a55a5a, n};
  endfunction

  function automatic logic record_config(input int number);
    logic [31:0] n;
    n = number;
    return ^(n * 32'h85ebca6b);
  endfunction

  function automatic logic [127:0] force_word(input int number);
    logic [31:0] n;
    n = number;
    return {~n, n * 32'hc2b2ae35 ^ 32'h27d4eb2f, n ^ 32'h3c3cc3c3, n};
  endfunction

  // --------------------------------------------------------------------------
  // Resets seen
  // --------------------------------------------------------------------------
  // Network resets: first edge seen low, first edge seen high (-1 while
  // low), the pin's rise (-1 while low). Core resets: the pin's fall, first
  // clk edge seen low, the pin's rise (-1 while low).
  realtime net_first_low  [$];
  realtime net_first_high [$];
  realtime net_pin_rise   [$];
  realtime core_pin_fall  [$];
  realtime core_first_low [$];
  realtime core_pin_rise  [$];
  logic    net_seen  = 1'bx;
  logic    core_seen = 1'bx;

  function automatic realtime after_or_never(input realtime at);
    return at < 0.0 ? 1.0e30 : at;
  endfunction

  task automatic drive_net_reset(input logic level);
    net_rst_n = level;
    if (level === 1'b1 && net_pin_rise.size() > 0)
      net_pin_rise[$] = $realtime;
  endtask

  task automatic drive_core_reset(input logic level);
    rst_n = level;
    if (level === 1'b0)
      core_pin_fall.push_back($realtime);
    else if (core_pin_rise.size() > 0)
      core_pin_rise[$] = $realtime;
  endtask

  always @(posedge clk) begin
    if (rst_n === 1'b0 && core_seen !== 1'b0) begin
      core_first_low.push_back($realtime);
      core_pin_rise.push_back(-1.0);
      if (core_pin_fall.size() < core_first_low.size())
        core_pin_fall.push_back(0.0);
    end
    core_seen = rst_n;
  end

  // The rst_n pin is low at some time in [from, to]
  function automatic bit core_low_within(input realtime from, input realtime to);
    for (int c = core_pin_fall.size() - 1; c >= 0 && c >= core_pin_fall.size() - 3; c--)
      if (core_pin_fall[c] <= to && after_or_never(core_pin_rise[c]) >= from)
        return 1'b1;
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Network side: source, sink, resets and port checks
  // --------------------------------------------------------------------------
  logic    in_valid_q  = 1'b0;
  int      in_number   = 0;
  bit      source_on   = 1'b0;
  realtime accept_time [$];
  logic    out_ready_q = 1'b0;
  int      force_taken = -1;
  int      p3_edges    = 0;
  int      eight_edges = 0;
  int      early_opens = 0;

  assign net_in_valid  = in_valid_q;
  assign net_in_data   = record_word(in_number);
  assign net_in_config = record_config(in_number);
  assign net_out_ready = out_ready_q;

  // Forces
  realtime force_time [$];
  int      force_number = 0;

  // The latest network reset is the only one that can excuse a force
  function automatic bit force_may_miss(input int number);
    if (net_first_low.size() == 0)
      return 1'b0;
    return net_first_low[$] >= force_time[number] - 6.0 * period_ns - 5.0 * net_period_ns;
  endfunction

  task automatic check_force_out(input logic [127:0] word);
    int number;
    number = int'(word[31:0]);
    if ($isunknown(word)) begin
      complain("a force with unknown bits leaves");
      return;
    end
    if (number < 0 || number >= force_number || word !== force_word(number)) begin
      complain($sformatf("a garbled force leaves: %h", word));
      return;
    end
    if (number <= force_taken) begin
      complain($sformatf("force %0d leaves again or out of order, after force %0d", number, force_taken));
      return;
    end
    for (int f = force_taken + 1; f < number; f++)
      if (!force_may_miss(f))
        complain($sformatf("force %0d, written at %0.3f ns, is missing before force %0d", f, force_time[f], number));
    for (int i = net_first_low.size() - 1; i >= 0; i--) begin
      if (force_time[number] > net_first_low[i])
        break;
      if ($realtime > net_first_low[i] + 0.001)
        complain($sformatf("force %0d, written at %0.3f ns, leaves after the network reset first seen low at %0.3f ns",
                           number, force_time[number], net_first_low[i]));
    end
    force_taken = number;
  endtask

  // Ports closed by the request rule: a network reset first seen low before
  // this edge, whose first edge seen high came after a clk edge that saw
  // rst_n low, with rst_n still low at its first low edge
  function automatic bit request_rule_closed(input realtime now);
    realtime closed_until;
    for (int i = net_first_low.size() - 1; i >= 0 && i >= net_first_low.size() - 4; i--)
      for (int c = core_first_low.size() - 1; c >= 0 && c >= core_first_low.size() - 2; c--) begin
        if (core_first_low[c] >= now || !(core_first_low[c] < after_or_never(net_first_high[i])))
          continue;
        if (!(after_or_never(core_pin_rise[c]) > net_first_low[i]))
          continue;
        closed_until = after_or_never(core_pin_rise[c]) + 2.0 * period_ns + 5.0 * net_period_ns;
        if (now > net_first_low[i] + 0.001 && now < closed_until)
          return 1'b1;
      end
    return 1'b0;
  endfunction

  always @(posedge net_clk) begin
    logic    sample;
    logic    open;
    int      last;
    sample = net_rst_n;
    open = net_in_ready === 1'b1 || net_out_valid === 1'b1;

    if (checks_on) begin
      // ports
      if (net_seen === 1'b0 && (net_in_ready !== 1'b0 || net_out_valid !== 1'b0))
        complain($sformatf("net_in_ready %b and net_out_valid %b after an edge that saw net_rst_n low",
                           net_in_ready, net_out_valid));

      // eight
      last = net_first_high.size() - 1;
      if (last >= 0 && net_first_high[last] >= 0.0 && $realtime < net_first_high[last] + 7.5 * net_period_ns
          && !core_low_within(net_first_low[last] - 2.0 * period_ns, $realtime)) begin
        eight_edges++;
        if (net_in_ready !== 1'b0)
          complain($sformatf("net_in_ready is high at edge %0d after a network reset alone",
                             int'(($realtime - net_first_high[last]) / net_period_ns + 0.5) + 1));
      end

      // request
      if (request_rule_closed($realtime)) begin
        p3_edges++;
        if (net_in_ready !== 1'b0 || net_out_valid !== 1'b0)
          complain($sformatf("ports open (net_in_ready %b, net_out_valid %b) before an acknowledge raised after the core reset can have crossed",
                             net_in_ready, net_out_valid));
      end
      if (open && rst_n === 1'b0 && sample === 1'b1 && net_first_low.size() > 0
          && $realtime > net_first_low[$] && $realtime < after_or_never(net_first_high[$]) + 200.0 * net_period_ns)
        early_opens++;

      // forces
      if (net_out_valid === 1'b1 && net_out_ready === 1'b1)
        check_force_out(net_out_data);
    end

    // resets seen
    if (sample === 1'b0 && net_seen !== 1'b0) begin
      net_first_low.push_back($realtime);
      net_first_high.push_back(-1.0);
      net_pin_rise.push_back(-1.0);
    end else if (sample === 1'b1 && net_seen === 1'b0) begin
      net_first_high[$] = $realtime;
    end
    net_seen = sample;

    // source: a record is held until it is taken, and valid does not
    // depend on ready
    if (in_valid_q === 1'b1 && net_in_ready === 1'b1) begin
      accept_time.push_back($realtime);
      in_number <= in_number + 1;
      in_valid_q <= source_on && $urandom_range(99) < send_percent;
    end else if (in_valid_q !== 1'b1) begin
      in_valid_q <= source_on && $urandom_range(99) < send_percent;
    end

    // sink
    out_ready_q <= $urandom_range(99) < sink_percent;
  end

  // --------------------------------------------------------------------------
  // Core side: pops, forces, flush and checks
  // --------------------------------------------------------------------------
  logic pop_enable = 1'b0;
  logic force_want = 1'b0;
  bit   forces_on  = 1'b0;
  logic busy_flag  = 1'b0;
  int   busy_left  = 0;
  int   record_taken = -1;
  int   stale_edges  = 0;

  assign head_pop    = head_valid & pop_enable;
  assign flush_ready = ~busy_flag;
  assign force_valid = force_want & forces_on & (core_reset === 1'b0) & (flush_request === 1'b0)
                     & !$isunknown(force_free) & (force_free != 4'd0);
  assign force_data  = force_word(force_number);

  function automatic bit record_may_miss(input int number);
    if (net_first_low.size() == 0)
      return 1'b0;
    return net_first_low[$] >= accept_time[number] - 0.001;
  endfunction

  task automatic check_record_out(input logic config_bit, input logic [127:0] word);
    int number;
    number = int'(word[31:0]);
    if ($isunknown({config_bit, word})) begin
      complain("a record with unknown bits leaves the input FIFO");
      return;
    end
    if (core_reset === 1'b1)
      complain("a record leaves the input FIFO during a core reset");
    if (number < 0 || number >= accept_time.size() || word !== record_word(number)
        || config_bit !== record_config(number)) begin
      complain($sformatf("a garbled record leaves the input FIFO: %b %h", config_bit, word));
      return;
    end
    if (number <= record_taken) begin
      complain($sformatf("record %0d leaves the input FIFO again or out of order, after record %0d", number, record_taken));
      return;
    end
    for (int r = record_taken + 1; r < number; r++)
      if (!record_may_miss(r))
        complain($sformatf("record %0d, taken at %0.3f ns, is missing before record %0d", r, accept_time[r], number));
    for (int i = net_first_low.size() - 1; i >= 0; i--) begin
      if (net_first_low[i] < accept_time[number] - 0.001)
        break;
      if (net_first_low[i] - accept_time[number] < net_period_ns / 2.0)
        complain($sformatf("record %0d, taken at the first edge that saw net_rst_n low, leaves the input FIFO", number));
      else if ($realtime > net_first_low[i] + 3.0 * period_ns + 0.001)
        complain($sformatf("record %0d, taken at %0.3f ns, leaves %0.3f ns after the network reset first seen low at %0.3f ns",
                           number, accept_time[number], $realtime - net_first_low[i], net_first_low[i]));
    end
    record_taken = number;
  endtask

  always @(posedge clk) begin
    if (checks_on) begin
      // stale
      if (rst_n === 1'b1 && flush_request !== 1'b0 && (net_in_ready === 1'b1 || net_out_valid === 1'b1)) begin
        stale_edges++;
        complain($sformatf("the core side is on a request (flush_request %b) while rst_n is high and the ports are open",
                           flush_request));
      end
      // records
      if (head_valid === 1'b1 && pop_enable === 1'b1)
        check_record_out(head_config, head_data);
    end

    if (force_valid === 1'b1) begin
      force_time.push_back($realtime);
      force_number <= force_number + 1;
    end

    pop_enable <= $urandom_range(99) < pop_percent;
    force_want <= $urandom_range(99) < force_percent;

    // A core that is busy ends its phase 0 to 3 cycles after it sees the
    // request, and starts a phase now and then
    if (core_reset !== 1'b0 || busy == 0) begin
      busy_flag <= 1'b0;
    end else if (busy_flag && flush_request === 1'b1) begin
      if (busy_left == 0)
        busy_flag <= 1'b0;
      else
        busy_left <= busy_left - 1;
    end else if (!busy_flag && flush_request === 1'b0 && $urandom_range(99) < 5) begin
      busy_flag <= 1'b1;
      busy_left <= $urandom_range(3);
    end
  end

  // --------------------------------------------------------------------------
  // Coverage of the finding's alignment, read inside the unit
  // --------------------------------------------------------------------------
  // Judged only as coverage, as the header says
  int  cleared_hits   = 0;
  int  stale_hits     = 0;
  int  cleared_reset  = -1;
  bit  stale_seen     = 1'b0;

`ifndef E6_NO_PROBE
  always @(posedge net_clk) begin
    if (checks_on) begin
      if (u_dut.link_state == 2'b11 && u_dut.link_reset === 1'b1)
        cleared_reset = net_first_low.size() - 1;
      if (u_dut.link_reset === 1'b1 && u_dut.link_request === 1'b0 && u_dut.ack_synced === 1'b1)
        stale_seen = 1'b1;
    end
  end
`endif

`ifndef E6_NO_PROBE
  // +trace=1: the link and both sides at every edge of each clock
  always @(posedge net_clk) begin
    if (trace != 0 && checks_on && trial == trace)
      $display("%0.3f net: rst_n_pin %b link_reset %b state %b ack_synced %b rearm %b net_clear %b ready %b out_valid %b used %0d",
               $realtime, net_rst_n, u_dut.link_reset, u_dut.link_state, u_dut.ack_synced, u_dut.link_rearm,
               u_dut.net_clear, net_in_ready, net_out_valid, u_dut.input_used);
  end

  always @(posedge clk) begin
    if (trace != 0 && checks_on && trial == trace)
      $display("%0.3f clk: rst_n %b core_reset %b request_synced %b flush_ack %b core_clear %b force_valid %b force_free %0d",
               $realtime, rst_n, core_reset, u_dut.request_synced, u_dut.flush_ack, u_dut.core_clear, force_valid,
               force_free);
  end
`endif

  task automatic count_coverage();
    int c;
    if (cleared_reset >= 0 && core_first_low.size() > 0) begin
      for (c = core_first_low.size() - 1; c >= 0 && c >= core_first_low.size() - 2; c--)
        if (core_first_low[c] < after_or_never(net_first_high[cleared_reset])
            && after_or_never(core_pin_rise[c]) > net_first_low[cleared_reset]) begin
          cleared_hits++;
          break;
        end
    end
    if (stale_seen)
      stale_hits++;
    cleared_reset = -1;
    stale_seen = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequences
  // --------------------------------------------------------------------------
  int core_length;
  int handshake_edges;
  int trials_run = 0;

  task automatic show_counts();
    $display("e6: %0d trials at N/T %0.4f (clk %0.4f ns, net_clk %0.4f ns), %0d records and %0d forces taken",
             trials_run, ratio, period_ns, net_period_ns, record_taken + 1, force_taken + 1);
    $display("e6: request rule applied at %0d edges, eight-edge rule at %0d, ports open while rst_n was low at %0d edges",
             p3_edges, eight_edges, early_opens);
    $display("e6: longest wait for net_in_ready after the last reset rose %0.3f ns, bound %0.3f ns", longest_open_ns,
             123.0 * period_ns + 17.0 * net_period_ns);
`ifndef E6_NO_PROBE
    $display("e6: a network reset met the cleared phase with the core reset seen low before its reset register fell in %0d trials",
             cleared_hits);
    $display("e6: a network reset met an acknowledge still seen high after the request fell in %0d trials", stale_hits);
`endif
  endtask

  // A network reset low for exactly length edges, from the edge after the
  // next falling edge
  task automatic network_pulse(input int length);
    @(negedge net_clk);
    drive_net_reset(1'b0);
    repeat (length) @(posedge net_clk);
    @(negedge net_clk);
    drive_net_reset(1'b1);
  endtask

  // Waits for net_in_ready within the bound after the last rise
  real longest_open_ns = 0.0;

  task automatic wait_open(input realtime rise, output int edges);
    realtime limit;
    limit = rise + 123.0 * period_ns + 17.0 * net_period_ns;
    edges = 0;
    forever begin
      @(posedge net_clk);
      if (net_in_ready === 1'b1) begin
        if (checks_on && $realtime - rise > longest_open_ns)
          longest_open_ns = $realtime - rise;
        break;
      end
      edges++;
      if ($realtime > limit) begin
        complain("net_in_ready has not risen within 123 clk and 16 net_clk cycles of the last reset rising");
        break;
      end
    end
  endtask

  // Records and forces still owed: those that may not be missing
  function automatic int records_owed();
    for (int r = record_taken + 1; r < accept_time.size(); r++)
      if (!record_may_miss(r))
        return r;
    return -1;
  endfunction

  function automatic int forces_owed();
    for (int f = force_taken + 1; f < force_time.size(); f++)
      if (!force_may_miss(f))
        return f;
    return -1;
  endfunction

  // After the last handshake: more records, then every owed record and force
  task automatic tail_and_drain();
    int      target;
    realtime limit;
    real     slow;
    slow = period_ns > net_period_ns ? period_ns : net_period_ns;
    target = accept_time.size() + tail_records;
    limit = $realtime + (8.0 * tail_records + 200.0) * slow;
    while (accept_time.size() < target && $realtime < limit)
      @(posedge net_clk);
    if (accept_time.size() < target)
      complain($sformatf("only %0d of %0d records were taken after the handshake", accept_time.size() - target + tail_records,
                         tail_records));
    @(negedge net_clk);
    source_on = 1'b0;
    @(negedge clk);
    forces_on = 1'b0;
    limit = $realtime + 300.0 * slow;
    while ((in_valid_q !== 1'b0 || records_owed() >= 0 || forces_owed() >= 0) && $realtime < limit)
      @(posedge net_clk);
    if (records_owed() >= 0)
      complain($sformatf("record %0d, taken at %0.3f ns, never left the input FIFO", records_owed(),
                         accept_time[records_owed()]));
    if (forces_owed() >= 0)
      complain($sformatf("force %0d, written at %0.3f ns, never left", forces_owed(), force_time[forces_owed()]));
    repeat (4) @(posedge clk);
  endtask

  // One trial. Kind A: network resets at e1 and e1 + second edges, the core
  // reset first seen low about core_offset after the second, the third
  // third_offset after the later of the core reset's rise and the second's
  // end. Kind B: no second reset, the core reset about core_offset after e1.
  bit      core_done;
  realtime core_rise_at;

  task automatic run_trial(input bit kind_a, input int second, input int second_length, input real core_offset,
                           input real third_offset);
    int      pre;
    realtime start;
    realtime first_edge;
    realtime core_at;
    realtime last_rise;
    int      edges;
    real     faster;

    trials_run++;
    trial_started = $realtime;
    trial_name = kind_a ? $sformatf("A second %0d length %0d core %0.3f third %0.3f ns", second, second_length,
                                    core_offset, third_offset)
                        : $sformatf("B core %0.3f third %0.3f ns", core_offset, third_offset);
    if (verbose)
      $display("%0.3f ns: trial %0d, %s", $realtime, trial, trial_name);
    faster = period_ns < net_period_ns ? period_ns : net_period_ns;

    // traffic on, the network clock moved, and the first reset late enough
    // for the earliest core reset
    @(negedge net_clk);
    source_on = 1'b1;
    @(negedge clk);
    forces_on = 1'b1;
    net_shift_ns = 0.37 * faster;
    repeat (3) @(posedge net_clk);
    @(negedge net_clk);
    start = $realtime;
    pre = int'($ceil((core_length + 3) * period_ns / net_period_ns)) + 4 + $urandom_range(7);
    first_edge = start + pre * net_period_ns + net_period_ns / 2.0;
    core_at = kind_a ? first_edge + second * net_period_ns + core_offset : first_edge + core_offset;
    core_done = 1'b0;

    fork
      begin : network
        repeat (pre) @(posedge net_clk);
        network_pulse(4);
        if (kind_a) begin
          repeat (second - 4) @(posedge net_clk);
          network_pulse(second_length);
        end
        wait (core_done);
        begin
          realtime base;
          base = core_rise_at > $realtime ? core_rise_at : $realtime;
          if (base + third_offset > $realtime)
            #(base + third_offset - $realtime);
        end
        network_pulse(4);
      end
      begin : core
        if (core_at > $realtime)
          #(core_at - $realtime);
        @(negedge clk);
        drive_core_reset(1'b0);
        repeat (core_length) @(posedge clk);
        @(negedge clk);
        drive_core_reset(1'b1);
        core_rise_at = $realtime;
        core_done = 1'b1;
      end
    join
    last_rise = $realtime;
    wait_open(last_rise, edges);
    tail_and_drain();
    count_coverage();
  endtask

  // --------------------------------------------------------------------------
  // Scenario
  // --------------------------------------------------------------------------
  function automatic bit wants(input string kind);
    for (int i = 0; i < kinds.len(); i++)
      if (kinds[i] == kind[0])
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin : scenario
    int      edges;
    int      second_lengths [2];
    real     faster;
    real     core_step;
    real     third_step;
    int      core_min;
    int      core_max;
    int      third_count;
    int      stride;
    int      index;
    realtime rise;

    $assertoff(0, u_dut);
    wait (settings_done);
    if (ratio < 0.125 - 1.0e-6 || ratio > 8.0 + 1.0e-6 || period_ns <= 0.0) begin
      $display("E6 FAIL N/T %0.4f is outside 1/8 to 8, or the period %0.4f ns is not positive", ratio, period_ns);
      $finish;
    end
    $display("e6: N/T %0.4f, clk %0.4f ns, net_clk %0.4f ns, kinds %s, full %0d, busy %0d", ratio, period_ns,
             net_period_ns, kinds, full, busy);
    faster = period_ns < net_period_ns ? period_ns : net_period_ns;

    // core reset of minimum length: 4 clk plus 4 net_clk cycles, in clk edges
    core_length = 4 + int'($ceil(4.0 * net_period_ns / period_ns - 0.001));

    // power-up: both resets low together for twice the ECO 1 overlap
    trial_started = $realtime;
    core_pin_fall.push_back(0.0);
    #(8.0 * period_ns + 8.0 * net_period_ns + 2.0 * period_ns);
    @(negedge clk);
    drive_core_reset(1'b1);
    @(negedge net_clk);
    drive_net_reset(1'b1);
    rise = $realtime;
    wait_open(rise, edges);
    repeat (4) @(posedge clk);
    checks_on = 1'b1;
    if (dut_asserts)
      $asserton(0, u_dut);

    // a network reset alone, which gives the length of the handshake
    trial = 0;
    trial_name = "handshake length";
    trial_started = $realtime;
    @(negedge net_clk);
    source_on = 1'b1;
    @(negedge clk);
    forces_on = 1'b1;
    repeat (20) @(posedge net_clk);
    network_pulse(4);
    edges = 0;
    rise = $realtime;
    wait_open(rise, edges);
    handshake_edges = edges + 4;
    $display("e6: a network reset alone keeps net_in_ready low for %0d edges from its first low edge", handshake_edges);
    tail_and_drain();
    trial = 0;

    // offsets of the core reset, in steps of a clk cycle, or of a quarter
    // net_clk cycle where that is longer
    core_step = period_ns * (net_period_ns > 4.0 * period_ns ? $floor(net_period_ns / (4.0 * period_ns)) : 1.0);
    third_step = net_period_ns > 4.0 * period_ns ? core_step : faster;
    third_count = int'($ceil((4.0 * period_ns + 12.0 * net_period_ns) / third_step)) + 1;
    stride = 7;
    while (third_count % stride == 0)
      stride += 2;
    second_lengths = '{4, 7};
    index = 0;

    // kind A
    if (wants("a")) begin
      core_min = -int'($ceil((core_length + 1) * period_ns / core_step));
      for (int l = 0; l < 2; l++) begin
        core_max = int'($ceil((second_lengths[l] + 2) * net_period_ns / core_step));
        for (int second = 5; second <= handshake_edges + 2; second++)
          for (int c = core_min; c <= core_max; c++)
            for (int k = 0; k < (full ? third_count : 1); k++) begin
              if (max_trials > 0 && trials_run >= max_trials)
                break;
              trial++;
              if (trial >= first_trial && (last_trial == 0 || trial <= last_trial))
                run_trial(1'b1, second, second_lengths[l], c * core_step,
                          (full ? k : (index * stride) % third_count) * third_step);
              index++;
            end
      end
    end

    // kind B
    if (wants("b")) begin
      core_min = -int'($ceil((core_length + 1) * period_ns / core_step));
      core_max = int'($ceil((handshake_edges + 2) * net_period_ns / core_step));
      for (int c = core_min; c <= core_max; c++)
        for (int k = 0; k < (full ? third_count : 1); k++) begin
          if (max_trials > 0 && trials_run >= max_trials)
            break;
          trial++;
          if (trial >= first_trial && (last_trial == 0 || trial <= last_trial))
            run_trial(1'b0, 0, 0, c * core_step, (full ? k : (index * stride) % third_count) * third_step);
          index++;
        end
    end

    if (trials_run == 0)
      verdict("no trial ran");
`ifndef E6_NO_PROBE
    if (cleared_hits == 0)
      verdict("coverage: no network reset met the cleared phase with the core reset seen low before its reset register fell");
    if (stale_hits == 0)
      verdict("coverage: no network reset met an acknowledge still seen high after the request fell");
`endif
    verdict();
  end

endmodule
