// ----------------------------------------------------------------------
// adu_cpl.sv   Outstanding element counts and completion credits
// ----------------------------------------------------------------------

module adu_cpl
  import adu_pkg::*;
(
  input  logic                                  ctl_clk,
  input  logic                                  rst_n,

  input  logic [PORTS-1:0]                      alloc_valid,
  input  logic [PORTS-1:0][3:0]                 alloc_id,
  input  logic [PORTS-1:0][REQ_COUNT_W:0]       alloc_count,

  input  logic [CHANNELS-1:0][1:0]              done_valid,
  input  logic [CHANNELS-1:0][3:0]              done_port,
  input  logic [CHANNELS-1:0][7:0]              done_id,

  output logic [PORTS-1:0]                      cpl_credit
);

  localparam int LANES = 2 * CHANNELS;

  // ----------------------------------------------------------------------
  // Lane registers
  // ----------------------------------------------------------------------

  // Lanes are held decoded, with the valid bit folded into the port, so
  // that each count below sees a single AND of two flops.
  logic [LANES-1:0][PORTS-1:0]    lane_port;
  logic [LANES-1:0][REQ_IDS-1:0]  lane_id;

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      lane_port <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = 0; k < 2; k++) begin
          for (int p = 0; p < PORTS; p++) begin
            lane_port[2*c+k][p] <= done_valid[c][k] & (done_port[c][2*k +: 2] == 2'(p));
          end
        end
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < 2; k++) begin
        for (int i = 0; i < REQ_IDS; i++) begin
          lane_id[2*c+k][i] <= (done_id[c][4*k +: 4] == 4'(i));
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Reports per request ID
  // ----------------------------------------------------------------------

  // Each lane is decoded to one bit per port and ID, and the sixteen bits
  // of each ID are summed in a balanced tree to fit one cycle.
  logic [PORTS-1:0][REQ_IDS-1:0][LANES-1:0]  hit;
  logic [PORTS-1:0][REQ_IDS-1:0][7:0][1:0]   sum_two;
  logic [PORTS-1:0][REQ_IDS-1:0][3:0][2:0]   sum_four;
  logic [PORTS-1:0][REQ_IDS-1:0][1:0][3:0]   sum_eight;
  logic [PORTS-1:0][REQ_IDS-1:0][4:0]        delta;
  logic [PORTS-1:0][REQ_IDS-1:0]             reported;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < REQ_IDS; i++) begin
        for (int l = 0; l < LANES; l++) begin
          hit[p][i][l] = lane_port[l][p] & lane_id[l][i];
        end
        reported[p][i] = |hit[p][i];
        for (int k = 0; k < 8; k++) begin
          sum_two[p][i][k] = {1'b0, hit[p][i][2*k]} + {1'b0, hit[p][i][2*k+1]};
        end
        for (int k = 0; k < 4; k++) begin
          sum_four[p][i][k] = {1'b0, sum_two[p][i][2*k]} + {1'b0, sum_two[p][i][2*k+1]};
        end
        for (int k = 0; k < 2; k++) begin
          sum_eight[p][i][k] = {1'b0, sum_four[p][i][2*k]} + {1'b0, sum_four[p][i][2*k+1]};
        end
      end
    end
  end

  logic [PORTS-1:0][REQ_IDS-1:0]  pending;

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      delta   <= '0;
      pending <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < REQ_IDS; i++) begin
          delta[p][i]   <= {1'b0, sum_eight[p][i][0]} + {1'b0, sum_eight[p][i][1]};
          pending[p][i] <= reported[p][i];
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Element counts
  // ----------------------------------------------------------------------

  logic [PORTS-1:0][REQ_IDS-1:0][REQ_COUNT_W:0]  count;
  logic [PORTS-1:0][REQ_IDS-1:0]                 empty;
  logic [PORTS-1:0][REQ_IDS-1:0]                 single;
  logic [PORTS-1:0][REQ_IDS-1:0]                 live;
  logic [PORTS-1:0][REQ_IDS-1:0]                 head;
  logic [PORTS-1:0]                              complete;

  logic [PORTS-1:0][REQ_IDS-1:0][REQ_COUNT_W:0]  count_next;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < REQ_IDS; i++) begin
        count_next[p][i] = count[p][i] - {{(REQ_COUNT_W-4){1'b0}}, delta[p][i]};
      end
    end
  end

  // Counts and flags of a free ID are left unreset because live masks them
  always_ff @(posedge ctl_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < REQ_IDS; i++) begin
        if (alloc_valid[p] & (alloc_id[p] == 4'(i))) begin
          count[p][i]  <= alloc_count[p];
          empty[p][i]  <= 1'b0;
          single[p][i] <= (alloc_count[p] == 13'd1);
        end else begin
          count[p][i]  <= count_next[p][i];
          empty[p][i]  <= (count_next[p][i] == '0);
          single[p][i] <= (count_next[p][i] == 13'd1);
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Credits in acceptance order
  // ----------------------------------------------------------------------

  // A head request with one element left and none on the way to its count
  // is credited straight from the lanes when that element is reported.
  // This closes the ID loop in 16 cycles, so that a port streaming
  // single-element requests never waits for a free ID. The head is kept
  // one-hot to keep a decoder off this path.
  logic [PORTS-1:0]              head_last;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      head_last[p] = |(head[p] & single[p] & ~pending[p] & reported[p]);
      complete[p]  = |(head[p] & live[p] & (empty[p] | {REQ_IDS{head_last[p]}}));
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      live       <= '0;
      head       <= {PORTS{REQ_IDS'(1)}};
      cpl_credit <= '0;
    end else begin
      cpl_credit <= complete;
      for (int p = 0; p < PORTS; p++) begin
        if (complete[p]) begin
          head[p] <= {head[p][REQ_IDS-2:0], head[p][REQ_IDS-1]};
        end
        for (int i = 0; i < REQ_IDS; i++) begin
          if (alloc_valid[p] & (alloc_id[p] == 4'(i))) begin
            live[p][i] <= 1'b1;
          end else if (complete[p] & head[p][i]) begin
            live[p][i] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
