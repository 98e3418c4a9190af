// ----------------------------------------------------------------------------
// unparsed.v : bad netlist with a statement the checker cannot read
// ----------------------------------------------------------------------------

// check_cells.py must refuse this file with: module broken: cannot read
module broken (a, y);
  input a;
  output y;

  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(y))
  BUFx2_ASAP7_75t_R u_buf .A(y);
endmodule
