// ----------------------------------------------------------------------
// chan_issue.sv   Pseudo-channel pick and command register
// ----------------------------------------------------------------------

module chan_issue
  import adu_pkg::*;
#(
  parameter int W       = WINDOW_DEPTH,
  parameter int EPOCH_W = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Link
  input  logic                         cmd_credit,
  output logic                         cmd_valid,
  output logic [CMD_W-1:0]             cmd_data,

  // Completion report
  output logic                         done_valid,
  output logic [1:0]                   done_kind,
  output logic [1:0]                   done_port,
  output logic [3:0]                   done_id,

  // Partition sequences and status
  input  logic                         seq_go,
  input  logic                         seq_allch,
  input  logic [ENTRY_W-1:0]           seq_entry,
  input  logic                         allch_wait,
  output logic                         quiet,
  output logic                         cred_ge2,
  output logic                         cred_ge5,

  // Bank queues
  input  logic                         arrive,
  input  logic                         arrive_class,
  input  logic [3:0]                   arrive_bank,
  output logic [EPOCH_W-1:0]           arrive_epoch,
  output logic [EPOCH_W-1:0]           head_epoch,
  output logic                         order_full,
  output logic [BANKS-1:0]             issue_normal,
  output logic [BANKS-1:0]             issue_compute,
  input  logic [BANKS-1:0]             normal_valid,
  input  logic [BANKS*W-1:0]           normal_cand,
  input  logic [BANKS*W*ENTRY_W-1:0]   normal_window,
  input  logic [BANKS-1:0]             compute_valid,
  input  logic [BANKS*W-1:0]           compute_cand,
  input  logic [BANKS*W*ENTRY_W-1:0]   compute_window
);

  localparam int SLOTS = BANKS * W;

  // ----------------------------------------------------------------------
  // Class order
  // ----------------------------------------------------------------------

  logic             compute_pending;
  logic             compute_turn;
  logic             normal_turn;
  logic [BANKS-1:0] compute_bank;
  logic             compute_ready;
  logic             normal_go;
  logic             compute_go;

  chan_order #(.EPOCH_W(EPOCH_W)) u_order (
    .clk             (clk),
    .rst_n           (rst_n),
    .arrive          (arrive),
    .arrive_class    (arrive_class),
    .arrive_bank     (arrive_bank),
    .normal_issue    (normal_go),
    .compute_issue   (compute_go),
    .arrive_epoch    (arrive_epoch),
    .head_epoch      (head_epoch),
    .order_full      (order_full),
    .compute_pending (compute_pending),
    .compute_turn    (compute_turn),
    .normal_turn     (normal_turn),
    .compute_bank    (compute_bank)
  );

  assign compute_ready = |(compute_valid & compute_bank);

  // ----------------------------------------------------------------------
  // Link credits
  // ----------------------------------------------------------------------

  logic [4:0] credit;
  logic [4:0] credit_next;
  logic       has_credit;
  logic       issue_any;

  assign has_credit = credit != 5'd0;

  always_comb begin
    credit_next = credit;
    if (cmd_credit && !issue_any && credit != 5'(LINK_CREDITS)) begin
      credit_next = credit + 5'd1;
    end else if (!cmd_credit && issue_any && has_credit) begin
      credit_next = credit - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit <= credit_next;
    end
  end

  // ----------------------------------------------------------------------
  // Sequences
  // ----------------------------------------------------------------------

  // The first command leaves at the edge after seq_go, so step 0 is taken
  // straight from the inputs and the rest from the step register.
  logic               seq_active;
  logic [2:0]         seq_step;
  logic               seq_long_q;
  logic               seq_fire;
  logic               seq_long;
  logic [2:0]         seq_index;
  logic               seq_last;
  logic               seq_switch;
  logic               seq_allch_cmd;
  logic [1:0]         seq_mode;
  logic               entry_clk;
  logic [ENTRY_W-1:0] seq_entry_q;

  assign seq_fire  = seq_go | seq_active;
  assign seq_long  = seq_go ? seq_allch : seq_long_q;
  assign seq_index = seq_go ? 3'd0 : seq_step;
  assign seq_last  = seq_long ? (seq_index == 3'd4) : (seq_index == 3'd1);

  always_comb begin
    seq_switch    = seq_fire;
    seq_allch_cmd = 1'b0;
    seq_mode      = MODE_AB;
    if (seq_long) begin
      case (seq_index)
        3'd1:    seq_mode = MODE_ABPIM;
        3'd4:    seq_mode = MODE_SB;
        default: seq_mode = MODE_AB;
      endcase
      if (seq_index == 3'd2) begin
        seq_switch    = 1'b0;
        seq_allch_cmd = seq_fire;
      end
    end else if (seq_index == 3'd1) begin
      seq_mode = MODE_SB;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_active <= 1'b0;
      seq_step   <= '0;
      seq_long_q <= 1'b0;
    end else begin
      seq_active <= seq_fire & ~seq_last;
      seq_step   <= seq_fire ? seq_index + 3'd1 : 3'd0;
      seq_long_q <= seq_long;
    end
  end

  adu_clk_gate u_entry_gate (
    .clk         (clk),
    .enable      (seq_go),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    seq_entry_q <= seq_entry;
  end

  // ----------------------------------------------------------------------
  // Link mode and batches
  // ----------------------------------------------------------------------

  logic [1:0] mode;
  logic [1:0] mode_next;
  logic       closing;
  logic [3:0] idle;
  logic       idle_done;
  logic       open_first;
  logic       open_second;
  logic       close_first;
  logic       close_second;
  logic       batch_switch;
  logic [1:0] batch_mode;
  logic       any_switch;
  logic [1:0] switch_mode;

  assign idle_done = idle == 4'(BATCH_IDLE);

  assign open_first   = (mode == MODE_SB) & compute_turn & ~(|normal_valid);
  assign open_second  = (mode == MODE_AB) & ~closing;
  // A waiting all-channel operation closes the batch once the compute
  // entries ahead of it have left, since they arrived before it. The idle
  // close is masked the same way, because the idle count still reads 8 in
  // the cycle in which a new compute entry can already issue.
  assign close_first  = (mode == MODE_ABPIM) & (normal_turn | ((idle_done | allch_wait) & ~compute_pending));
  assign close_second = (mode == MODE_AB) & closing;

  assign batch_switch = ~seq_fire & has_credit & (open_first | open_second | close_first | close_second);
  assign batch_mode   = open_second ? MODE_ABPIM : ((open_first | close_first) ? MODE_AB : MODE_SB);

  assign compute_go = ~seq_fire & has_credit & (mode == MODE_ABPIM) & compute_turn & compute_ready;
  assign normal_go  = ~seq_fire & has_credit & (mode == MODE_SB) & (|normal_valid);

  assign any_switch  = seq_switch | batch_switch;
  assign switch_mode = seq_fire ? seq_mode : batch_mode;
  assign mode_next   = any_switch ? switch_mode : mode;
  assign issue_any   = seq_fire | batch_switch | compute_go | normal_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode    <= MODE_SB;
      closing <= 1'b0;
      idle    <= '0;
    end else begin
      mode <= mode_next;
      if (batch_switch && close_first) begin
        closing <= 1'b1;
      end else if (mode_next == MODE_SB) begin
        closing <= 1'b0;
      end
      if ((mode != MODE_ABPIM) || compute_pending) begin
        idle <= '0;
      end else if (!idle_done) begin
        idle <= idle + 4'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Normal pick
  // ----------------------------------------------------------------------

  logic [BANKS-1:0] normal_grant;

  chan_rrpick #(.N(BANKS)) u_normal_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (normal_valid),
    .advance (normal_go),
    .grant   (normal_grant)
  );

  assign issue_normal  = normal_grant & {BANKS{normal_go}};
  assign issue_compute = compute_bank & {BANKS{compute_go}};

  // ----------------------------------------------------------------------
  // Command mux
  // ----------------------------------------------------------------------

  logic [SLOTS-1:0]   normal_select;
  logic [SLOTS-1:0]   compute_select;
  logic [ENTRY_W-1:0] entry;
  logic [3:0]         bank;
  logic [1:0]         kind;
  logic [1:0]         cmd_mode;
  logic [CMD_W-1:0]   cmd_next;

  for (genvar b = 0; b < BANKS; b++) begin : g_select
    assign normal_select[b*W +: W]  = normal_cand[b*W +: W] & {W{issue_normal[b]}};
    assign compute_select[b*W +: W] = compute_cand[b*W +: W] & {W{issue_compute[b]}};
  end

  always_comb begin
    entry = {ENTRY_W{seq_allch_cmd}} & seq_entry_q;
    for (int i = 0; i < SLOTS; i++) begin
      entry = entry | ({ENTRY_W{normal_select[i]}} & normal_window[i*ENTRY_W +: ENTRY_W]);
      entry = entry | ({ENTRY_W{compute_select[i]}} & compute_window[i*ENTRY_W +: ENTRY_W]);
    end
  end

  always_comb begin
    bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank = bank | ({4{issue_normal[b] | issue_compute[b]}} & 4'(b));
    end
  end

  assign kind     = {any_switch | seq_allch_cmd, compute_go | seq_allch_cmd};
  assign cmd_mode = {2{any_switch}} & switch_mode;
  assign cmd_next = {entry, cmd_mode, bank, kind};

  // ----------------------------------------------------------------------
  // Command and report registers
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid  <= 1'b0;
      cmd_data   <= '0;
      done_valid <= 1'b0;
      done_kind  <= '0;
      done_port  <= '0;
      done_id    <= '0;
    end else begin
      cmd_valid  <= issue_any;
      cmd_data   <= cmd_next;
      done_valid <= normal_go | compute_go | seq_allch_cmd;
      done_kind  <= kind;
      done_port  <= entry[EN_PORT_LSB +: 2];
      done_id    <= entry[EN_REQID_LSB +: 4];
    end
  end

  // ----------------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------------

  logic [8:0] pending;
  logic [8:0] pending_next;

  assign pending_next = pending + 9'(arrive) - 9'(normal_go | compute_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending  <= '0;
      quiet    <= 1'b0;
      cred_ge2 <= 1'b0;
      cred_ge5 <= 1'b0;
    end else begin
      pending  <= pending_next;
      quiet    <= (pending_next == '0) & (mode_next == MODE_SB) & ~(seq_fire & ~seq_last);
      cred_ge2 <= credit_next >= 5'd2;
      cred_ge5 <= credit_next >= 5'd5;
    end
  end

endmodule
