// ----------------------------------------------------------------------
// chan_bankq.sv   Pseudo-channel bank queues, macros and windows
// ----------------------------------------------------------------------

module chan_bankq
  import adu_pkg::*;
#(
  parameter int W       = WINDOW_DEPTH,
  parameter int EPOCH_W = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Mapped entries
  input  logic                         enq_valid,
  input  logic                         enq_class,
  input  logic [3:0]                   enq_bank,
  input  logic [ENTRY_W-1:0]           enq_entry,
  output logic                         enq_ready,

  // Issue stage
  output logic                         arrive,
  output logic                         arrive_class,
  output logic [3:0]                   arrive_bank,
  input  logic [EPOCH_W-1:0]           arrive_epoch,
  input  logic [EPOCH_W-1:0]           head_epoch,
  input  logic                         order_full,
  input  logic [BANKS-1:0]             issue_normal,
  input  logic [BANKS-1:0]             issue_compute,
  output logic [BANKS-1:0]             normal_valid,
  output logic [BANKS*W-1:0]           normal_cand,
  output logic [BANKS*W*ENTRY_W-1:0]   normal_window,
  output logic [BANKS-1:0]             compute_valid,
  output logic [BANKS*W-1:0]           compute_cand,
  output logic [BANKS*W*ENTRY_W-1:0]   compute_window
);

  localparam int CLASSES = 2;

  // ----------------------------------------------------------------------
  // Acceptance
  // ----------------------------------------------------------------------

  logic                                running;
  logic [CLASSES-1:0][BANKS-1:0]       full;
  logic [CLASSES-1:0][BANKS-1:0]       can_direct;
  logic [CLASSES-1:0]                  refill_busy;
  logic [CLASSES-1:0]                  direct;
  logic [BANKS-1:0]                    bank_hot;

  // enq_ready is held low from a register so that it is low during reset
  // whatever the queue flags show.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign enq_ready = running & ~order_full & ~full[enq_class][enq_bank];

  assign arrive       = enq_valid & enq_ready;
  assign arrive_class = enq_class;
  assign arrive_bank  = enq_bank;

  always_comb begin
    bank_hot = '0;
    bank_hot[enq_bank] = 1'b1;
  end

  // An arrival goes straight to the window when its queue has room there,
  // nothing of it waits in the macro, and no refill holds the class bus.
  for (genvar c = 0; c < CLASSES; c++) begin : g_direct
    assign direct[c] = arrive & (enq_class == 1'(c)) & can_direct[c][enq_bank] & ~refill_busy[c];
  end

  // ----------------------------------------------------------------------
  // One macro, window bus and sixteen queues per class
  // ----------------------------------------------------------------------

  for (genvar c = 0; c < CLASSES; c++) begin : g_class

    logic [BANKS-1:0]         push;
    logic [BANKS-1:0]         need_refill;
    logic [BANKS-1:0]         refill_pick;
    logic [BANKS-1:0]         bus_write;
    logic [BANKS-1:0]         issue;
    logic [2:0]               macro_head [BANKS];
    logic [2:0]               macro_tail [BANKS];
    logic [EPOCH_W-1:0]       head_tag   [BANKS];
    logic                     refill_read;
    logic                     busy;
    logic [3:0]               refill_bank;
    logic [2:0]               refill_slot;
    logic [EPOCH_W-1:0]       refill_tag;
    logic [BANKS-1:0]         landing_hot;
    logic [EPOCH_W-1:0]       landing_tag;
    logic [ENTRY_W-1:0]       read_data;
    logic [ENTRY_W-1:0]       bus_entry;
    logic [EPOCH_W-1:0]       bus_epoch;
    logic [BANKS-1:0]         cand_valid;
    logic [BANKS*W-1:0]       cand;
    logic [BANKS*W*ENTRY_W-1:0] window;
    // Rows are read only in the normal class
    /* verilator lint_off UNUSEDSIGNAL */
    logic [W*16-1:0]          rows       [BANKS];
    logic [15:0]              open_row   [BANKS];
    logic [BANKS-1:0]         open_valid;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [W-1:0]             bus_same;
    logic                     bus_open;
    logic                     bus_cand;

    assign push  = bank_hot & {BANKS{arrive & (enq_class == 1'(c))}};
    assign issue = (c == 0) ? issue_normal : issue_compute;

    // Refill pick
    chan_rrpick #(.N(BANKS)) u_refill_pick (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (need_refill),
      .advance (1'b1),
      .grant   (refill_pick)
    );

    assign refill_read = |need_refill;

    always_comb begin
      refill_bank = '0;
      refill_slot = '0;
      refill_tag  = '0;
      for (int b = 0; b < BANKS; b++) begin
        refill_bank = refill_bank | ({4{refill_pick[b]}} & 4'(b));
        refill_slot = refill_slot | ({3{refill_pick[b]}} & macro_head[b]);
        refill_tag  = refill_tag  | ({EPOCH_W{refill_pick[b]}} & head_tag[b]);
      end
    end

    // Refill in flight, written to the window at the next edge
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy        <= 1'b0;
        landing_hot <= '0;
        landing_tag <= '0;
      end else begin
        busy        <= refill_read;
        landing_hot <= refill_pick;
        landing_tag <= refill_tag;
      end
    end

    assign refill_busy[c] = busy;

    // Queue macro
    adu_rf_128x64 u_macro (
      .clk     (clk),
      .scan_en (scan_en),
      .wen     (arrive & (enq_class == 1'(c))),
      .waddr   ({enq_bank, macro_tail[enq_bank]}),
      .wdata   (enq_entry),
      .ren     (refill_read),
      .raddr   ({refill_bank, refill_slot}),
      .rdata   (read_data)
    );

    // Window write bus
    assign bus_entry = busy ? read_data : enq_entry;
    assign bus_epoch = busy ? landing_tag : arrive_epoch;
    assign bus_write = busy ? landing_hot : (bank_hot & {BANKS{direct[c]}});

    // Row compares of the bus entry
    // The rows of the bank that a refill or an arrival writes are selected
    // from registers, and each source is compared on its own, so that the
    // late refill data meets one comparator set and no bank select.
    if (c == 0) begin : g_rows
      logic [W*16-1:0] landing_rows;
      logic [W*16-1:0] arrive_rows;
      logic [15:0]     landing_open;
      logic [15:0]     arrive_open;
      logic            landing_open_valid;
      logic            arrive_open_valid;
      logic [W-1:0]    landing_cand;
      logic [W-1:0]    arrive_cand;
      logic [W-1:0]    landing_same;
      logic [W-1:0]    arrive_same;
      logic [15:0]     read_row;
      logic [15:0]     enq_row;

      assign read_row = read_data[EN_ROW_LSB +: 16];
      assign enq_row  = enq_entry[EN_ROW_LSB +: 16];

      always_comb begin
        landing_rows       = '0;
        arrive_rows        = '0;
        landing_open       = '0;
        arrive_open        = '0;
        landing_open_valid = 1'b0;
        arrive_open_valid  = 1'b0;
        landing_cand       = '0;
        arrive_cand        = '0;
        for (int b = 0; b < BANKS; b++) begin
          landing_rows       = landing_rows | ({W*16{landing_hot[b]}} & rows[b]);
          arrive_rows        = arrive_rows | ({W*16{bank_hot[b]}} & rows[b]);
          landing_open       = landing_open | ({16{landing_hot[b]}} & open_row[b]);
          arrive_open        = arrive_open | ({16{bank_hot[b]}} & open_row[b]);
          landing_open_valid = landing_open_valid | (landing_hot[b] & open_valid[b]);
          arrive_open_valid  = arrive_open_valid | (bank_hot[b] & open_valid[b]);
          landing_cand       = landing_cand | ({W{landing_hot[b]}} & cand[b*W +: W]);
          arrive_cand        = arrive_cand | ({W{bank_hot[b]}} & cand[b*W +: W]);
        end
      end

      for (genvar s = 0; s < W; s++) begin : g_same
        assign landing_same[s] = read_row == landing_rows[s*16 +: 16];
        assign arrive_same[s]  = enq_row == arrive_rows[s*16 +: 16];
      end

      assign bus_same = busy ? landing_same : arrive_same;
      assign bus_open = busy ? (landing_open_valid & (read_row == landing_open)) : (arrive_open_valid & (enq_row == arrive_open));
      assign bus_cand = busy ? |(landing_cand & landing_same) : |(arrive_cand & arrive_same);
    end else begin : g_no_rows
      assign bus_same = '0;
      assign bus_open = 1'b0;
      assign bus_cand = 1'b0;
    end

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      chan_queue #(
        .W         (W),
        .LOOKAHEAD (c == 0),
        .EPOCH_W   (EPOCH_W)
      ) u_queue (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .push             (push[b]),
        .push_direct      (push[b] & direct[c]),
        .push_epoch       (arrive_epoch),
        .refill_read      (refill_pick[b]),
        .bus_write        (bus_write[b]),
        .bus_entry        (bus_entry),
        .bus_epoch        (bus_epoch),
        .head_epoch       (head_epoch),
        .bus_same         (bus_same),
        .bus_open         (bus_open),
        .bus_cand         (bus_cand),
        .issue            (issue[b]),
        .full             (full[c][b]),
        .can_direct       (can_direct[c][b]),
        .need_refill      (need_refill[b]),
        .macro_head       (macro_head[b]),
        .macro_tail       (macro_tail[b]),
        .macro_head_epoch (head_tag[b]),
        .cand_valid       (cand_valid[b]),
        .cand             (cand[b*W +: W]),
        .window           (window[b*W*ENTRY_W +: W*ENTRY_W]),
        .rows             (rows[b]),
        .open_row         (open_row[b]),
        .open_valid       (open_valid[b])
      );
    end

  end

  assign normal_valid   = g_class[0].cand_valid;
  assign normal_cand    = g_class[0].cand;
  assign normal_window  = g_class[0].window;
  assign compute_valid  = g_class[1].cand_valid;
  assign compute_cand   = g_class[1].cand;
  assign compute_window = g_class[1].window;

endmodule
