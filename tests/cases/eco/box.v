// ----------------------------------------------------------------------
// box.v   Ports of the black box in the small ECO netlists
// ----------------------------------------------------------------------

module eco_box(din, dsel, dout);
  input din;
  input [1:0] dsel;
  output dout;
endmodule
