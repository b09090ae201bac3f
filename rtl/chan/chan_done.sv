// ----------------------------------------------------------------------
// chan_done.sv   Completion reports of issued elements
// ----------------------------------------------------------------------

module chan_done
  import adu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic [1:0] issue_valid,
  input  logic [3:0] issue_kind,
  input  logic [3:0] issue_port,
  input  logic [7:0] issue_id,

  output logic [1:0] done_valid,
  output logic [3:0] done_port,
  output logic [7:0] done_id
);

  // Lane select
  // Switches are never reported, and an all-channel compute only on lane 0,
  // because the top counts it once for the partition.
  logic [1:0] report;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [1:0] kind;

    assign kind = issue_kind[2*lane +: 2];

    if (lane == 0) begin : g_first
      assign report[lane] = issue_valid[lane] && (kind != KIND_SWITCH);
    end else begin : g_other
      assign report[lane] = issue_valid[lane]
                          && ((kind == KIND_SINGLE) || (kind == KIND_COMPUTE));
    end
  end

  // Report register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= '0;
      done_port  <= '0;
      done_id    <= '0;
    end else begin
      done_valid <= report;
      done_port  <= issue_port;
      done_id    <= issue_id;
    end
  end

endmodule
