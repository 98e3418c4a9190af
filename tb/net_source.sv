// ----------------------------------------------------------------------------
// net_source.sv : network record source of the testbench
// ----------------------------------------------------------------------------
module net_source #(
  parameter int DEPTH = 8192
) (
  input  logic         net_clk,
  input  logic         net_rst_n,
  input  logic         rst_n,
  output logic         net_in_valid,
  input  logic         net_in_ready,
  output logic         net_in_config,
  output logic [127:0] net_in_data
);

  // Edges after a network reset alone at which net_in_ready is still low,
  // the shortest handshake at any clock ratio. A core reset that is low at
  // any time in the handshake may open the ports early, so the count is not
  // checked for that handshake.
  localparam int HANDSHAKE_EDGES = 8;

  // Records and their acceptance
  logic [128:0] records [DEPTH];
  realtime      accept_time [DEPTH];
  int           record_count = 0;

  // Control, set by the scenario
  int  stop_index  = 0;
  int  jump_index  = -1;
  int  gap_percent = 0;
  int  pace        = 0;

  // State
  int  next_index  = 0;
  int  current     = 0;
  int  done_index  = 0;
  int  accepted    = 0;
  int  gap_left    = 0;
  int  reset_edges = 0;
  int  high_edges  = 0;
  bit  armed       = 1'b0;
  int  errors      = 0;

  // Network handshake, from the first edge that sees net_rst_n low until
  // net_in_ready is seen high
  bit  handshake   = 1'b0;
  bit  core_seen   = 1'b0;

  initial begin
    net_in_valid  = 1'b0;
    net_in_config = 1'b0;
    net_in_data   = '0;
  end

  task automatic load(input string file, input int count);
    if (count > DEPTH) begin
      $display("ERROR source: %0d records do not fit in %0d", count, DEPTH);
      errors++;
    end
    $readmemh(file, records);
    record_count = count;
    for (int i = 0; i < DEPTH; i++)
      accept_time[i] = 0.0;
  endtask

  function automatic void complain(input string text);
    if (errors < 20)
      $display("ERROR %0.3f ns source: %s", $realtime, text);
    errors++;
  endfunction

  function automatic logic [127:0] junk();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Core reset inside the handshake
  always @(rst_n) begin
    if (handshake && rst_n !== 1'b1)
      core_seen = 1'b1;
  end

  // Handshake and presentation
  always @(posedge net_clk) begin
    if (!net_rst_n) begin
      if (!handshake) begin
        handshake = 1'b1;
        core_seen = rst_n !== 1'b1;
      end

      // the pending record goes with the reset, as for a source on the same reset
      reset_edges++;
      high_edges = 0;
      if (reset_edges >= 2) begin
        armed = 1'b1;
        if (net_in_ready !== 1'b0)
          complain("net_in_ready is not low during the network reset");
      end
      net_in_valid  <= 1'b0;
      net_in_config <= 1'($urandom);
      net_in_data   <= junk();
      gap_left = 0;
    end else begin
      reset_edges = 0;
      if (high_edges <= HANDSHAKE_EDGES)
        high_edges++;
      if (armed && $isunknown(net_in_ready))
        complain("net_in_ready is unknown");
      if (handshake && rst_n !== 1'b1)
        core_seen = 1'b1;
      if (armed && !core_seen && high_edges <= HANDSHAKE_EDGES && net_in_ready === 1'b1)
        complain($sformatf("net_in_ready is high at edge %0d after the network reset, before the handshake can have ended",
                           high_edges));
      if (handshake && core_seen && high_edges <= HANDSHAKE_EDGES && net_in_ready === 1'b1)
        $display("%0.3f ns source: ports open at edge %0d after the network reset, a core reset was low in the handshake",
                 $realtime, high_edges);
      if (net_in_ready === 1'b1)
        handshake = 1'b0;
      if (net_in_valid && net_in_ready === 1'b1) begin
        accept_time[current] = $realtime;
        accepted++;
        done_index = current + 1;
      end

      if (!net_in_valid || net_in_ready === 1'b1) begin
        if (jump_index >= 0) begin
          next_index = jump_index;
          jump_index = -1;
        end
        if (gap_left == 0 && next_index < stop_index && next_index < record_count) begin
          current = next_index;
          next_index++;
          net_in_valid  <= 1'b1;
          net_in_config <= records[current][128];
          net_in_data   <= records[current][127:0];
          if (gap_percent > 0 && $urandom_range(99) < gap_percent)
            gap_left = $urandom_range(4, 1);
          if (gap_left < pace - 1)
            gap_left = pace - 1;
        end else begin
          if (gap_left > 0)
            gap_left--;
          net_in_valid  <= 1'b0;
          net_in_config <= 1'($urandom);
          net_in_data   <= junk();
        end
      end
    end
  end

endmodule
