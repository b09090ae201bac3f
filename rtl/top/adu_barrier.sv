// ----------------------------------------------------------------------
// adu_barrier.sv   Sense-reversing barrier over the partitions
// ----------------------------------------------------------------------

module adu_barrier
  import adu_pkg::*;
(
  input  logic                ctl_clk,
  input  logic                rst_n,
  input  logic [CHANNELS-1:0] bar_ready,
  input  logic [CHANNELS-1:0] bar_phase,
  output logic                go,
  output logic                link_up
);

  logic released;
  logic release_now;

  // A partition still showing the phase it has already been released from
  // differs from the released bit and so is never counted twice.
  assign release_now = &(bar_ready & ~(bar_phase ^ {CHANNELS{released}}));

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      released <= 1'b0;
      link_up  <= 1'b0;
    end else if (release_now) begin
      released <= !released;
      link_up  <= 1'b1;
    end
  end

  assign go = released;

endmodule
