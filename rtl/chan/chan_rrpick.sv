// ----------------------------------------------------------------------
// chan_rrpick.sv   One-hot round-robin pick
// ----------------------------------------------------------------------

module chan_rrpick #(
  parameter int N = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  // after[i] is set for requesters above the one taken last
  logic [N-1:0] after;
  logic [N-1:0] masked;
  logic [N-1:0] below_masked;
  logic [N-1:0] below_all;
  logic [N-1:0] below_grant;

  function automatic logic [N-1:0] ones_below(input logic [N-1:0] bits);
    logic [N-1:0] span;
    span = bits;
    for (int step = 1; step < N; step = step * 2) begin
      span = span | (span << step);
    end
    return span << 1;
  endfunction

  assign masked       = request & after;
  assign below_masked = ones_below(masked);
  assign below_all    = ones_below(request);

  assign grant = (|masked) ? (masked & ~below_masked) : (request & ~below_all);

  assign below_grant = ones_below(grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after <= '0;
    end else if (advance && (|request)) begin
      after <= below_grant;
    end
  end

endmodule
