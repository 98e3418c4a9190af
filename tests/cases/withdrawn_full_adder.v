// ----------------------------------------------------------------------------
// withdrawn_full_adder.v : bad netlist holding a withdrawn full adder
// ----------------------------------------------------------------------------

// check_cells.py must refuse this file with: withdrawn cell FAx1_ASAP7_75t_R
module adder_bit (a, b, c, sum, carry);
  input a;
  input b;
  input c;
  output sum;
  output carry;

  FAx1_ASAP7_75t_R u_add (
    .A(a),
    .B(b),
    .CI(c),
    .SN(sum),
    .CON(carry)
  );
endmodule
