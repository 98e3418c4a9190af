// ----------------------------------------------------------------------------
// force_sink.sv : force record sink and checker of the testbench
// ----------------------------------------------------------------------------
module force_sink #(
  parameter int DEPTH = 4096
) (
  input  logic         net_clk,
  input  logic         net_rst_n,
  input  logic         net_out_valid,
  output logic         net_out_ready,
  input  logic [127:0] net_out_data,
  input  logic         net_in_ready
);

  // Expected records
  logic [127:0] forces [DEPTH];

  // Control, set by the scenario
  int  expect_index  = 0;
  int  expect_limit  = 0;
  int  old_index     = 0;
  int  old_limit     = 0;
  int  ready_percent = 100;
  bit  ready_hold    = 1'b0;

  // State
  int           old_taken      = 0;
  int           taken          = 0;
  realtime      last_take      = 0.0;
  int           reset_edges    = 0;
  bit           armed          = 1'b0;
  bit           handshake_open = 1'b0;
  bit           held           = 1'b0;
  logic [127:0] held_data      = '0;
  int           errors         = 0;

  initial net_out_ready = 1'b0;

  task automatic load(input string file, input int count);
    if (count > DEPTH) begin
      $display("ERROR sink: %0d forces do not fit in %0d", count, DEPTH);
      errors++;
    end
    $readmemh(file, forces);
  endtask

  function automatic void complain(input string text);
    if (errors < 20)
      $display("ERROR %0.3f ns sink: %s", $realtime, text);
    errors++;
  endfunction

  task automatic take(input logic [127:0] data);
    if (old_index < old_limit && data === forces[old_index]) begin
      old_index++;
      old_taken++;
    end else if (expect_index < expect_limit && data === forces[expect_index]) begin
      expect_index++;
      old_limit = old_index;
    end else if (expect_index < expect_limit) begin
      complain($sformatf("force %0d is %h, expected %h", expect_index, data, forces[expect_index]));
      expect_index++;
    end else begin
      complain($sformatf("force %h when none is expected", data));
    end
    taken++;
    last_take = $realtime;
  endtask

  always @(posedge net_clk) begin
    if (!net_rst_n) begin
      reset_edges++;
      if (reset_edges >= 2) begin
        // the output register is cleared at the first edge with the reset seen
        armed = 1'b1;
        handshake_open = 1'b1;
        old_limit = old_index;
        if (net_out_valid !== 1'b0)
          complain("net_out_valid is not low during the network reset");
      end else if (armed && net_out_valid === 1'b1 && net_out_ready) begin
        take(net_out_data);
      end
      held = 1'b0;
    end else begin
      reset_edges = 0;
      if (handshake_open && net_in_ready === 1'b1)
        handshake_open = 1'b0;
      if (armed) begin
        if ($isunknown(net_out_valid))
          complain("net_out_valid is unknown");
        if (handshake_open && net_out_valid !== 1'b0)
          complain("net_out_valid is high before the reset handshake has ended");
        if (held && net_out_valid !== 1'b1)
          complain("net_out_valid fell before the force was taken");
        else if (held && net_out_data !== held_data)
          complain("net_out_data changed before the force was taken");
        if (net_out_valid === 1'b1 && net_out_ready)
          take(net_out_data);
        held = net_out_valid === 1'b1 && !net_out_ready;
        held_data = net_out_data;
      end
    end
    net_out_ready <= !ready_hold && $urandom_range(99) < ready_percent;
  end

endmodule
