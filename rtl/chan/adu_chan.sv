// ----------------------------------------------------------------------
// adu_chan.sv   Channel partition top
// ----------------------------------------------------------------------

module adu_chan
  import adu_pkg::*;
#(
  parameter int W = adu_pkg::WINDOW_DEPTH
) (
  input  logic                  ctl_clk,
  input  logic                  ctl_rst_n,

  input  logic                  in_valid,
  input  logic [ELEM_W-1:0]     in_data,
  output logic                  in_credit,

  output logic [1:0]            cmd_valid,
  output logic [2*CMD_W-1:0]    cmd_data,
  input  logic [1:0]            cmd_credit,

  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [8:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,

  output logic                  bar_ready,
  output logic                  bar_phase,
  input  logic                  bar_go,

  output logic [1:0]            done_valid,
  output logic [3:0]            done_port,
  output logic [7:0]            done_id,

  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_mode,
  input  logic [CHAN_SCAN-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CHAN_SCAN-1:0]  scan_out
);

  logic clk;
  logic rst_n;

  assign clk   = ctl_clk;
  assign rst_n = ctl_rst_n;

  // ----------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------

  // The chains are stitched in the layout flow, which connects scan_in
  // and scan_out and replaces this tie.
  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Link credit input register
  // ----------------------------------------------------------------------

  logic [1:0] cmd_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_credit_q <= '0;
    end else begin
      cmd_credit_q <= cmd_credit;
    end
  end

  // ----------------------------------------------------------------------
  // Input FIFO and barrier
  // ----------------------------------------------------------------------

  logic              head_valid;
  logic [ELEM_W-1:0] head_data;
  logic              head_take;
  logic              pipe_earlier;
  logic              pipe_allch;
  logic              map_allch;
  logic [1:0]        quiet;
  logic [1:0]        cred_ge2;
  logic [1:0]        cred_ge5;
  logic              seq_go;
  logic              seq_allch;
  logic              allch_wait;

  chan_in u_in (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_credit    (in_credit),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_take    (head_take),
    .pipe_earlier (pipe_earlier),
    .pipe_allch   (pipe_allch),
    .map_allch    (map_allch),
    .quiet        (quiet),
    .cred_ge2     (cred_ge2),
    .cred_ge5     (cred_ge5),
    .bar_ready    (bar_ready),
    .bar_phase    (bar_phase),
    .bar_go       (bar_go),
    .seq_go       (seq_go),
    .seq_allch    (seq_allch),
    .allch_wait   (allch_wait)
  );

  // ----------------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------------

  logic               tbl_req;
  logic               tbl_write;
  logic [7:0]         tbl_region;
  logic [TABLE_W-1:0] tbl_wdata;
  logic               tbl_grant;
  logic [TABLE_W-1:0] tbl_rdata;

  chan_cfg u_cfg (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .tbl_req    (tbl_req),
    .tbl_write  (tbl_write),
    .tbl_region (tbl_region),
    .tbl_wdata  (tbl_wdata),
    .tbl_grant  (tbl_grant),
    .tbl_rdata  (tbl_rdata)
  );

  // ----------------------------------------------------------------------
  // Mapper
  // ----------------------------------------------------------------------

  logic [1:0]         enq_valid;
  logic               enq_class;
  logic [3:0]         enq_bank;
  logic [ENTRY_W-1:0] enq_entry;
  logic [1:0]         enq_ready;

  chan_map u_map (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_take    (head_take),
    .tbl_req      (tbl_req),
    .tbl_write    (tbl_write),
    .tbl_region   (tbl_region),
    .tbl_wdata    (tbl_wdata),
    .tbl_grant    (tbl_grant),
    .tbl_rdata    (tbl_rdata),
    .pipe_earlier (pipe_earlier),
    .pipe_allch   (pipe_allch),
    .map_allch    (map_allch),
    .seq_go       (seq_go),
    .seq_allch    (seq_allch),
    .enq_valid    (enq_valid),
    .enq_class    (enq_class),
    .enq_bank     (enq_bank),
    .enq_entry    (enq_entry),
    .enq_ready    (enq_ready)
  );

  // ----------------------------------------------------------------------
  // Pseudo-channels
  // ----------------------------------------------------------------------

  logic [1:0] issue_valid;
  logic [3:0] issue_kind;
  logic [3:0] issue_port;
  logic [7:0] issue_id;

  localparam int EPOCH_W = 4;

  for (genvar pc = 0; pc < 2; pc++) begin : g_pc
    logic                       arrive;
    logic                       arrive_class;
    logic [3:0]                 arrive_bank;
    logic [EPOCH_W-1:0]         arrive_epoch;
    logic [EPOCH_W-1:0]         head_epoch;
    logic                       order_full;
    logic [BANKS-1:0]           issue_normal;
    logic [BANKS-1:0]           issue_compute;
    logic [BANKS-1:0]           normal_valid;
    logic [BANKS*W-1:0]         normal_cand;
    logic [BANKS*W*ENTRY_W-1:0] normal_window;
    logic [BANKS-1:0]           compute_valid;
    logic [BANKS*W-1:0]         compute_cand;
    logic [BANKS*W*ENTRY_W-1:0] compute_window;

    chan_bankq #(.W(W), .EPOCH_W(EPOCH_W)) u_bankq (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .enq_valid      (enq_valid[pc]),
      .enq_class      (enq_class),
      .enq_bank       (enq_bank),
      .enq_entry      (enq_entry),
      .enq_ready      (enq_ready[pc]),
      .arrive         (arrive),
      .arrive_class   (arrive_class),
      .arrive_bank    (arrive_bank),
      .arrive_epoch   (arrive_epoch),
      .head_epoch     (head_epoch),
      .order_full     (order_full),
      .issue_normal   (issue_normal),
      .issue_compute  (issue_compute),
      .normal_valid   (normal_valid),
      .normal_cand    (normal_cand),
      .normal_window  (normal_window),
      .compute_valid  (compute_valid),
      .compute_cand   (compute_cand),
      .compute_window (compute_window)
    );

    chan_issue #(.W(W), .EPOCH_W(EPOCH_W)) u_issue (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .cmd_credit     (cmd_credit_q[pc]),
      .cmd_valid      (cmd_valid[pc]),
      .cmd_data       (cmd_data[CMD_W*pc +: CMD_W]),
      .done_valid     (issue_valid[pc]),
      .done_kind      (issue_kind[2*pc +: 2]),
      .done_port      (issue_port[2*pc +: 2]),
      .done_id        (issue_id[4*pc +: 4]),
      .seq_go         (seq_go),
      .seq_allch      (seq_allch),
      .seq_entry      (enq_entry),
      .allch_wait     (allch_wait),
      .quiet          (quiet[pc]),
      .cred_ge2       (cred_ge2[pc]),
      .cred_ge5       (cred_ge5[pc]),
      .arrive         (arrive),
      .arrive_class   (arrive_class),
      .arrive_bank    (arrive_bank),
      .arrive_epoch   (arrive_epoch),
      .head_epoch     (head_epoch),
      .order_full     (order_full),
      .issue_normal   (issue_normal),
      .issue_compute  (issue_compute),
      .normal_valid   (normal_valid),
      .normal_cand    (normal_cand),
      .normal_window  (normal_window),
      .compute_valid  (compute_valid),
      .compute_cand   (compute_cand),
      .compute_window (compute_window)
    );
  end

  // ----------------------------------------------------------------------
  // Completion reports
  // ----------------------------------------------------------------------

  chan_done u_done (
    .clk         (clk),
    .rst_n       (rst_n),
    .issue_valid (issue_valid),
    .issue_kind  (issue_kind),
    .issue_port  (issue_port),
    .issue_id    (issue_id),
    .done_valid  (done_valid),
    .done_port   (done_port),
    .done_id     (done_id)
  );

endmodule
