// ----------------------------------------------------------------------
// adu_rst_sync.sv   Two-flop synchronizer of a reset level
// ----------------------------------------------------------------------

module adu_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // The approved cells have no asynchronous clear, so assertion is also
  // taken through both stages and the clock must run during reset.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = stage2;

endmodule
