// ----------------------------------------------------------------------------
// slvt_clock_gate.v : bad netlist holding an SLVT clock gate
// ----------------------------------------------------------------------------

// check_cells.py must refuse this file with: withdrawn cell ICGx1_ASAP7_75t_SL
module gated_bit (clk, enable, test_enable, d, q);
  input clk;
  input enable;
  input test_enable;
  input d;
  output q;
  wire gated_clk;
  wire buffered_d;
  wire held_q;

  ICGx1_ASAP7_75t_SL u_gate (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

  BUFx2_ASAP7_75t_R u_buffer (.A(d), .Y(buffered_d));

  DFFHQNx1_ASAP7_75t_R u_flop (
    .CLK(gated_clk),
    .D(buffered_d),
    .QN(held_q)
  );

  INVx1_ASAP7_75t_R u_inv (.A(held_q), .Y(q));
endmodule
