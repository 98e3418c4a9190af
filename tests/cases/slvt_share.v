// ----------------------------------------------------------------------------
// slvt_share.v : bad netlist with 60% SLVT standard cells
// ----------------------------------------------------------------------------

// check_cells.py must refuse this file with: SLVT share 60.0% is over 32%
module leaf (a, b, y);
  input a;
  input b;
  output y;
  wire n1;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(y));
endmodule

module share_top (a, b, c, y, z);
  input a;
  input b;
  input c;
  output y;
  output z;
  wire n2;

  leaf u_leaf (.a(a), .b(b), .y(n2));
  XOR2xp5_ASAP7_75t_SL u_xor (.A(n2), .B(c), .Y(y));
  BUFx2_ASAP7_75t_R u_buf (.A(n2), .Y(z));
  INVx1_ASAP7_75t_L u_spare (.A(c), .Y());
  TAPCELL_ASAP7_75t_R TAP_0 ();
  TAPCELL_ASAP7_75t_R TAP_1 ();
endmodule
