// ----------------------------------------------------------------------------
// registers_to_wires.v : map for turning a pipeline into its function
// ----------------------------------------------------------------------------
(* techmap_celltype = "$dff" *)
module _90_register_to_wire (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  assign Q = D;
endmodule
