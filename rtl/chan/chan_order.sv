// ----------------------------------------------------------------------
// chan_order.sv   Class order and compute arrival order
// ----------------------------------------------------------------------

module chan_order
  import adu_pkg::*;
#(
  parameter int EPOCH_W = 4
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               arrive,
  input  logic               arrive_class,
  input  logic [3:0]         arrive_bank,
  input  logic               normal_issue,
  input  logic               compute_issue,

  output logic [EPOCH_W-1:0] arrive_epoch,
  output logic [EPOCH_W-1:0] head_epoch,
  output logic               order_full,
  output logic               compute_pending,
  output logic               compute_turn,
  output logic               normal_turn,
  output logic [BANKS-1:0]   compute_bank
);

  localparam int EPOCHS  = 1 << EPOCH_W;
  localparam int COUNT_W = 8;

  // An epoch is the run of normal entries that arrive after one compute
  // entry and before the next. Compute entries are counted by arrive_epoch
  // and head_epoch, so the compute FIFO is indexed by them directly.
  logic [EPOCH_W:0]   compute_count;
  logic [3:0]         fifo_bank    [EPOCHS];
  logic [COUNT_W-1:0] normal_count [EPOCHS];
  logic               normal_arrive;
  logic               compute_arrive;
  logic               head_empty;

  assign normal_arrive  = arrive & ~arrive_class;
  assign compute_arrive = arrive & arrive_class;

  // ----------------------------------------------------------------------
  // Compute FIFO
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_epoch  <= '0;
      head_epoch    <= '0;
      compute_count <= '0;
    end else begin
      arrive_epoch  <= arrive_epoch + EPOCH_W'(compute_arrive);
      head_epoch    <= head_epoch + EPOCH_W'(compute_issue);
      compute_count <= compute_count + (EPOCH_W+1)'(compute_arrive) - (EPOCH_W+1)'(compute_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (compute_arrive) begin
      fifo_bank[arrive_epoch] <= arrive_bank;
    end
  end

  // ----------------------------------------------------------------------
  // Normal entries pending per epoch
  // ----------------------------------------------------------------------

  for (genvar e = 0; e < EPOCHS; e++) begin : g_epoch
    logic grow;
    logic drain;

    assign grow  = normal_arrive & (arrive_epoch == EPOCH_W'(e));
    assign drain = normal_issue & (head_epoch == EPOCH_W'(e));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        normal_count[e] <= '0;
      end else begin
        normal_count[e] <= normal_count[e] + COUNT_W'(grow) - COUNT_W'(drain);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Turn
  // ----------------------------------------------------------------------

  assign head_empty      = normal_count[head_epoch] == '0;
  assign compute_pending = compute_count != '0;
  assign compute_turn    = compute_pending & head_empty;
  assign normal_turn     = ~head_empty;
  assign order_full      = compute_count == (EPOCH_W+1)'(EPOCHS);

  always_comb begin
    compute_bank = '0;
    compute_bank[fifo_bank[head_epoch]] = 1'b1;
  end

endmodule
