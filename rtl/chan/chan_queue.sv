// ----------------------------------------------------------------------
// chan_queue.sv   One bank queue, its window and candidate
// ----------------------------------------------------------------------

module chan_queue
  import adu_pkg::*;
#(
  parameter int W         = WINDOW_DEPTH,
  parameter bit LOOKAHEAD = 1'b1,
  parameter int EPOCH_W   = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 push,
  input  logic                 push_direct,
  input  logic [EPOCH_W-1:0]   push_epoch,
  input  logic                 refill_read,
  input  logic                 bus_write,
  input  logic [ENTRY_W-1:0]   bus_entry,
  input  logic [EPOCH_W-1:0]   bus_epoch,
  input  logic [EPOCH_W-1:0]   head_epoch,
  input  logic [W-1:0]         bus_same,
  input  logic                 bus_open,
  input  logic                 bus_cand,
  input  logic                 issue,

  output logic                 full,
  output logic                 can_direct,
  output logic                 need_refill,
  output logic [2:0]           macro_head,
  output logic [2:0]           macro_tail,
  output logic [EPOCH_W-1:0]   macro_head_epoch,
  output logic                 cand_valid,
  output logic [W-1:0]         cand,
  output logic [W*ENTRY_W-1:0] window,
  output logic [W*16-1:0]      rows,
  output logic [15:0]          open_row,
  output logic                 open_valid
);

  localparam int ROW_W  = 16;
  localparam int PASS_W = 3;

  // ----------------------------------------------------------------------
  // Occupancy and macro ring
  // ----------------------------------------------------------------------

  // The window count includes a slot reserved by a refill in flight. A
  // macro slot is released as soon as its entry enters the window, so the
  // ring holds only entries that wait in the macro.
  logic [2:0] window_used;
  logic [3:0] macro_count;
  logic [3:0] total;
  logic       macro_push;

  assign macro_push = push & ~push_direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_used <= '0;
      macro_count <= '0;
      total       <= '0;
      macro_head  <= '0;
      macro_tail  <= '0;
    end else begin
      window_used <= window_used + 3'(refill_read | push_direct) - 3'(issue);
      macro_count <= macro_count + 4'(macro_push) - 4'(refill_read);
      total       <= total + 4'(push) - 4'(issue);
      macro_head  <= macro_head + 3'(refill_read);
      macro_tail  <= macro_tail + 3'(macro_push);
    end
  end

  assign full        = total == 4'(QUEUE_DEPTH);
  assign can_direct  = (window_used < 3'(W)) & (macro_count == 4'd0);
  assign need_refill = (window_used < 3'(W)) & (macro_count != 4'd0);

  // ----------------------------------------------------------------------
  // Window slots
  // ----------------------------------------------------------------------

  logic [W-1:0]       valid;
  logic [W-1:0]       write;
  logic [ROW_W-1:0]   row  [W];

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int s = 0; s < W; s++) begin
      write[s] = bus_write & ~valid[s] & ~taken;
      taken    = taken | ~valid[s];
    end
  end

  for (genvar s = 0; s < W; s++) begin : g_slot
    logic               slot_clk;
    logic [ENTRY_W-1:0] data;

    adu_clk_gate u_gate (
      .clk         (clk),
      .enable      (write[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= bus_entry;
    end

    assign row[s]                       = data[EN_ROW_LSB +: ROW_W];
    assign rows[s*ROW_W +: ROW_W]       = data[EN_ROW_LSB +: ROW_W];
    assign window[s*ENTRY_W +: ENTRY_W] = data;
  end

  // ----------------------------------------------------------------------
  // Age order
  // ----------------------------------------------------------------------

  // older_next[s][r] is set when slot s will hold an older entry than slot
  // r. Only the upper triangle is stored, and a written slot is always the
  // youngest.
  logic [W-1:0][W-1:0] older_next;

  for (genvar s = 0; s < W; s++) begin : g_age_row
    for (genvar r = 0; r < W; r++) begin : g_age
      if (s < r) begin : g_pair
        logic older_q;
        logic older_d;

        assign older_d = write[s] ? 1'b0 : (write[r] ? 1'b1 : older_q);

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            older_q <= 1'b0;
          end else begin
            older_q <= older_d;
          end
        end

        assign older_next[s][r] = older_d;
        assign older_next[r][s] = ~older_d;
      end else if (s == r) begin : g_self
        assign older_next[s][r] = 1'b0;
      end
    end
  end

  function automatic logic [W-1:0] oldest_of(input logic [W-1:0]         set,
                                             input logic [W-1:0][W-1:0] older);
    logic [W-1:0] result;
    for (int s = 0; s < W; s++) begin
      result[s] = set[s];
      for (int r = 0; r < W; r++) begin
        if (r != s) begin
          result[s] = result[s] & (~set[r] | older[s][r]);
        end
      end
    end
    return result;
  endfunction

  // ----------------------------------------------------------------------
  // Candidate, kept for both outcomes of this cycle's grant
  // ----------------------------------------------------------------------

  logic [W-1:0] valid_hold;
  logic [W-1:0] valid_issue;
  logic [W-1:0] cand_hold;
  logic [W-1:0] cand_issue;
  logic         cand_valid_hold;
  logic         cand_valid_issue;

  assign valid_hold  = valid | write;
  assign valid_issue = (valid & ~cand) | write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid      <= '0;
      cand       <= '0;
      cand_valid <= 1'b0;
    end else if (issue) begin
      valid      <= valid_issue;
      cand       <= cand_issue;
      cand_valid <= cand_valid_issue;
    end else begin
      valid      <= valid_hold;
      cand       <= cand_hold;
      cand_valid <= cand_valid_hold;
    end
  end

  if (LOOKAHEAD) begin : g_normal

    // ----------------------------------------------------------------------
    // Open row, row hits and class epoch
    // ----------------------------------------------------------------------

    logic [ROW_W-1:0]   cand_row;
    logic [W-1:0][W-1:0] same_now;
    logic [W-1:0]       hit;
    logic [W-1:0]       hit_hold;
    logic [W-1:0]       hit_issue;
    logic [EPOCH_W-1:0] epoch      [W];
    logic [EPOCH_W-1:0] epoch_next [W];
    logic [W-1:0]       in_head;
    logic [EPOCH_W-1:0] ring_epoch [QUEUE_DEPTH];
    logic [PASS_W-1:0]  passes;
    logic [PASS_W-1:0]  passes_issue;
    logic               cand_oldest;
    logic               oldest_hold;
    logic               oldest_issue;

    always_comb begin
      cand_row = '0;
      for (int s = 0; s < W; s++) begin
        cand_row = cand_row | ({ROW_W{cand[s]}} & row[s]);
      end
    end

    // Slot pairs that hold entries to one row
    for (genvar s = 0; s < W; s++) begin : g_same_row
      for (genvar r = 0; r < W; r++) begin : g_same
        if (s < r) begin : g_pair
          logic same_q;

          always_ff @(posedge clk) begin
            if (!rst_n) begin
              same_q <= 1'b0;
            end else if (write[s]) begin
              same_q <= bus_same[r];
            end else if (write[r]) begin
              same_q <= bus_same[s];
            end
          end

          assign same_now[s][r] = same_q;
          assign same_now[r][s] = same_q;
        end else if (s == r) begin : g_self
          assign same_now[s][r] = 1'b0;
        end
      end
    end

    always_comb begin
      for (int s = 0; s < W; s++) begin
        hit_hold[s]   = write[s] ? bus_open : hit[s];
        hit_issue[s]  = write[s] ? bus_cand : |(cand & same_now[s]);
        epoch_next[s] = write[s] ? bus_epoch : epoch[s];
        in_head[s]    = epoch_next[s] == head_epoch;
      end
    end

    // Pass count
    assign passes_issue = cand_oldest ? '0 : passes + 1'b1;

    // Candidate select
    always_comb begin
      logic [W-1:0] ready;
      logic [W-1:0] hits;
      logic [W-1:0] first;
      logic [W-1:0] first_hit;

      ready           = valid_hold & in_head;
      hits            = ready & hit_hold;
      first           = oldest_of(ready, older_next);
      first_hit       = oldest_of(hits, older_next);
      cand_valid_hold = |ready;
      if ((|hits) && (passes < PASS_W'(PASS_LIMIT))) begin
        cand_hold = first_hit;
      end else begin
        cand_hold = first;
      end
      oldest_hold = |(cand_hold & first);

      ready            = valid_issue & in_head;
      hits             = ready & hit_issue;
      first            = oldest_of(ready, older_next);
      first_hit        = oldest_of(hits, older_next);
      cand_valid_issue = |ready;
      if ((|hits) && (passes_issue < PASS_W'(PASS_LIMIT))) begin
        cand_issue = first_hit;
      end else begin
        cand_issue = first;
      end
      oldest_issue = |(cand_issue & first);
    end

    // Registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open_row    <= '0;
        open_valid  <= 1'b0;
        hit         <= '0;
        passes      <= '0;
        cand_oldest <= 1'b0;
      end else if (issue) begin
        open_row    <= cand_row;
        open_valid  <= 1'b1;
        hit         <= hit_issue;
        passes      <= passes_issue;
        cand_oldest <= oldest_issue;
      end else begin
        hit         <= hit_hold;
        cand_oldest <= oldest_hold;
      end
    end

    always_ff @(posedge clk) begin
      for (int s = 0; s < W; s++) begin
        epoch[s] <= epoch_next[s];
      end
    end

    // Epochs of entries that wait in the macro
    always_ff @(posedge clk) begin
      if (macro_push) begin
        ring_epoch[macro_tail] <= push_epoch;
      end
    end

    assign macro_head_epoch = ring_epoch[macro_head];

  end else begin : g_compute

    // Compute entries leave in arrival order, so the candidate is the oldest
    // and rows and epochs are not looked at.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [ROW_W-1:0] unused_row [W];
    assign unused_row = row;
    logic [3*EPOCH_W+W+1:0] unused_inputs;
    assign unused_inputs = {push_epoch, bus_epoch, head_epoch, bus_same, bus_open, bus_cand};
    /* verilator lint_on UNUSEDSIGNAL */

    assign cand_hold        = oldest_of(valid_hold, older_next);
    assign cand_issue       = oldest_of(valid_issue, older_next);
    assign cand_valid_hold  = |valid_hold;
    assign cand_valid_issue = |valid_issue;
    assign macro_head_epoch = '0;
    assign open_row         = '0;
    assign open_valid       = 1'b0;

  end

endmodule
