// ----------------------------------------------------------------------
// adu_clk_gate.sv   Integrated clock gate from the kit
// ----------------------------------------------------------------------

module adu_clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit cell is instantiated by name so that synthesis keeps it and
  // the layout flow can find every gate by its cell type.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
