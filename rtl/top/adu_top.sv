// ----------------------------------------------------------------------
// adu_top.sv   Address-distribution unit top level
// ----------------------------------------------------------------------

module adu_top
  import adu_pkg::*;
(
  input  logic          ctl_clk,
  input  logic          ctl_rst_n,
  input  logic          fab_clk,
  input  logic          fab_rst_n,

  input  logic [3:0]    req_valid,
  output logic [3:0]    req_ready,
  input  logic [511:0]  req_data,
  output logic [3:0]    cpl_credit,

  output logic [15:0]   cmd_valid,
  output logic [1151:0] cmd_data,
  input  logic [15:0]   cmd_credit,

  input  logic          ahb_hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic          ahb_hwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]    ahb_hsize,
  input  logic [2:0]    ahb_hburst,
  input  logic [3:0]    ahb_hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  input  logic          scan_en,
  input  logic          scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [68:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [404:0]  scan_out
);

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  logic ctl_rst_sync_n;
  logic ctl_rst_q;
  logic fab_rst_sync_n;

  adu_rst_sync u_ctl_rst_sync (
    .clk       (ctl_clk),
    .rst_n_in  (ctl_rst_n),
    .rst_n_out (ctl_rst_sync_n)
  );

  adu_rst_sync u_fab_rst_sync (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .rst_n_out (fab_rst_sync_n)
  );

  // The top's ctl_clk logic leaves reset on this register and the
  // partitions one station later. req_ready waits for the first barrier
  // release, which needs every partition out of reset.
  always_ff @(posedge ctl_clk) begin
    ctl_rst_q <= ctl_rst_sync_n;
  end

  // ----------------------------------------------------------------------
  // Fabric ports and walkers
  // ----------------------------------------------------------------------

  logic                                 link_up;
  logic [PORTS-1:0]                     head_valid;
  logic [PORTS-1:0][REQ_W-1:0]          head_data;
  logic [PORTS-1:0][3:0]                head_id;
  logic [PORTS-1:0]                     head_take;
  logic [PORTS-1:0]                     alloc_valid;
  logic [PORTS-1:0][3:0]                alloc_id;
  logic [PORTS-1:0][REQ_COUNT_W:0]      alloc_count;
  logic [PORTS-1:0]                     walk_valid;
  logic [PORTS-1:0][ELEM_W-1:0]         walk_element;
  logic [PORTS-1:0][2:0]                walk_channel;
  logic [PORTS-1:0]                     walk_allch;
  logic [PORTS-1:0]                     walk_ready;
  logic [4:0]                           chan_shift;

  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    adu_port u_port (
      .ctl_clk     (ctl_clk),
      .rst_n       (ctl_rst_q),
      .link_up     (link_up),
      .req_valid   (req_valid[p]),
      .req_ready   (req_ready[p]),
      .req_data    (req_data[REQ_W*p +: REQ_W]),
      .cpl_free    (cpl_credit[p]),
      .head_valid  (head_valid[p]),
      .head_data   (head_data[p]),
      .head_id     (head_id[p]),
      .head_take   (head_take[p]),
      .alloc_valid (alloc_valid[p]),
      .alloc_id    (alloc_id[p]),
      .alloc_count (alloc_count[p])
    );

    adu_walker #(.PORT(p)) u_walker (
      .ctl_clk     (ctl_clk),
      .rst_n       (ctl_rst_q),
      .chan_shift  (chan_shift),
      .head_valid  (head_valid[p]),
      .head_data   (head_data[p]),
      .head_id     (head_id[p]),
      .head_take   (head_take[p]),
      .out_valid   (walk_valid[p]),
      .out_element (walk_element[p]),
      .out_channel (walk_channel[p]),
      .out_allch   (walk_allch[p]),
      .out_ready   (walk_ready[p])
    );
  end

  // ----------------------------------------------------------------------
  // Crossbar
  // ----------------------------------------------------------------------

  logic [CHANNELS-1:0]                  elem_valid;
  logic [CHANNELS-1:0][ELEM_W-1:0]      elem_data;
  logic [CHANNELS-1:0]                  credit_return;

  adu_xbar u_xbar (
    .ctl_clk       (ctl_clk),
    .rst_n         (ctl_rst_q),
    .in_valid      (walk_valid),
    .in_element    (walk_element),
    .in_channel    (walk_channel),
    .in_allch      (walk_allch),
    .in_ready      (walk_ready),
    .out_valid     (elem_valid),
    .out_element   (elem_data),
    .credit_return (credit_return)
  );

  // ----------------------------------------------------------------------
  // Barrier and completion credits
  // ----------------------------------------------------------------------

  logic                                 go;
  logic [CHANNELS-1:0]                  bar_ready;
  logic [CHANNELS-1:0]                  bar_phase;
  logic [CHANNELS-1:0][1:0]             done_valid;
  logic [CHANNELS-1:0][3:0]             done_port;
  logic [CHANNELS-1:0][7:0]             done_id;

  adu_barrier u_barrier (
    .ctl_clk   (ctl_clk),
    .rst_n     (ctl_rst_q),
    .bar_ready (bar_ready),
    .bar_phase (bar_phase),
    .go        (go),
    .link_up   (link_up)
  );

  adu_cpl u_cpl (
    .ctl_clk     (ctl_clk),
    .rst_n       (ctl_rst_q),
    .alloc_valid (alloc_valid),
    .alloc_id    (alloc_id),
    .alloc_count (alloc_count),
    .done_valid  (done_valid),
    .done_port   (done_port),
    .done_id     (done_id),
    .cpl_credit  (cpl_credit)
  );

  // ----------------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------------

  logic                                 hs_req;
  logic                                 hs_write;
  logic [15:2]                          hs_addr;
  logic [31:0]                          hs_wdata;
  logic                                 hs_ack;
  logic [31:0]                          hs_rdata;
  logic [CHANNELS-1:0]                  cfg_valid;
  logic                                 cfg_write;
  logic [8:0]                           cfg_addr;
  logic [31:0]                          cfg_wdata;
  logic [CHANNELS-1:0]                  cfg_ack;
  logic [CHANNELS-1:0][31:0]            cfg_rdata;

  adu_ahb u_ahb (
    .fab_clk       (fab_clk),
    .rst_n         (fab_rst_sync_n),
    .ctl_up        (ctl_rst_q),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr[15:2]),
    .ahb_htrans    (ahb_htrans[1:1]),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .hs_req        (hs_req),
    .hs_write      (hs_write),
    .hs_addr       (hs_addr),
    .hs_wdata      (hs_wdata),
    .hs_ack        (hs_ack),
    .hs_rdata      (hs_rdata)
  );

  adu_cfg u_cfg (
    .ctl_clk    (ctl_clk),
    .rst_n      (ctl_rst_q),
    .fab_up     (fab_rst_sync_n),
    .hs_req     (hs_req),
    .hs_write   (hs_write),
    .hs_addr    (hs_addr),
    .hs_wdata   (hs_wdata),
    .hs_ack     (hs_ack),
    .hs_rdata   (hs_rdata),
    .chan_shift (chan_shift),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata)
  );

  // ----------------------------------------------------------------------
  // Flight stations
  // ----------------------------------------------------------------------

  logic [CHANNELS-1:0]                  part_rst_n;
  logic [CHANNELS-1:0]                  part_in_valid;
  logic [CHANNELS-1:0][ELEM_W-1:0]      part_in_data;
  logic [CHANNELS-1:0]                  part_in_credit;
  logic [CHANNELS-1:0]                  part_cfg_valid;
  logic [CHANNELS-1:0]                  part_cfg_write;
  logic [CHANNELS-1:0][8:0]             part_cfg_addr;
  logic [CHANNELS-1:0][31:0]            part_cfg_wdata;
  logic [CHANNELS-1:0]                  part_cfg_ack;
  logic [CHANNELS-1:0][31:0]            part_cfg_rdata;
  logic [CHANNELS-1:0]                  part_bar_ready;
  logic [CHANNELS-1:0]                  part_bar_phase;
  logic [CHANNELS-1:0]                  part_bar_go;
  logic [CHANNELS-1:0][1:0]             part_done_valid;
  logic [CHANNELS-1:0][3:0]             part_done_port;
  logic [CHANNELS-1:0][7:0]             part_done_id;

  adu_flight u_flight (
    .ctl_clk         (ctl_clk),
    .rst_n           (ctl_rst_q),
    .chan_rst_n      (ctl_rst_q),
    .elem_valid      (elem_valid),
    .elem_data       (elem_data),
    .go              (go),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .credit_return   (credit_return),
    .done_valid      (done_valid),
    .done_port       (done_port),
    .done_id         (done_id),
    .bar_ready       (bar_ready),
    .bar_phase       (bar_phase),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .part_rst_n      (part_rst_n),
    .part_in_valid   (part_in_valid),
    .part_in_data    (part_in_data),
    .part_in_credit  (part_in_credit),
    .part_cfg_valid  (part_cfg_valid),
    .part_cfg_write  (part_cfg_write),
    .part_cfg_addr   (part_cfg_addr),
    .part_cfg_wdata  (part_cfg_wdata),
    .part_cfg_ack    (part_cfg_ack),
    .part_cfg_rdata  (part_cfg_rdata),
    .part_bar_ready  (part_bar_ready),
    .part_bar_phase  (part_bar_phase),
    .part_bar_go     (part_bar_go),
    .part_done_valid (part_done_valid),
    .part_done_port  (part_done_port),
    .part_done_id    (part_done_id)
  );

  // ----------------------------------------------------------------------
  // Channel partitions
  // ----------------------------------------------------------------------

  adu_chan u_chan0 (
    .ctl_clk    (ctl_clk),
    .ctl_rst_n  (part_rst_n[0]),
    .in_valid   (part_in_valid[0]),
    .in_data    (part_in_data[0]),
    .in_credit  (part_in_credit[0]),
    .cmd_valid  (cmd_valid[1:0]),
    .cmd_data   (cmd_data[143:0]),
    .cmd_credit (cmd_credit[1:0]),
    .cfg_valid  (part_cfg_valid[0]),
    .cfg_write  (part_cfg_write[0]),
    .cfg_addr   (part_cfg_addr[0]),
    .cfg_wdata  (part_cfg_wdata[0]),
    .cfg_ack    (part_cfg_ack[0]),
    .cfg_rdata  (part_cfg_rdata[0]),
    .bar_ready  (part_bar_ready[0]),
    .bar_phase  (part_bar_phase[0]),
    .bar_go     (part_bar_go[0]),
    .done_valid (part_done_valid[0]),
    .done_port  (part_done_port[0]),
    .done_id    (part_done_id[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[47:0]),
    .scan_out   (scan_out[47:0])
  );

  adu_chan u_chan1 (
    .ctl_clk    (ctl_clk),
    .ctl_rst_n  (part_rst_n[1]),
    .in_valid   (part_in_valid[1]),
    .in_data    (part_in_data[1]),
    .in_credit  (part_in_credit[1]),
    .cmd_valid  (cmd_valid[3:2]),
    .cmd_data   (cmd_data[287:144]),
    .cmd_credit (cmd_credit[3:2]),
    .cfg_valid  (part_cfg_valid[1]),
    .cfg_write  (part_cfg_write[1]),
    .cfg_addr   (part_cfg_addr[1]),
    .cfg_wdata  (part_cfg_wdata[1]),
    .cfg_ack    (part_cfg_ack[1]),
    .cfg_rdata  (part_cfg_rdata[1]),
    .bar_ready  (part_bar_ready[1]),
    .bar_phase  (part_bar_phase[1]),
    .bar_go     (part_bar_go[1]),
    .done_valid (part_done_valid[1]),
    .done_port  (part_done_port[1]),
    .done_id    (part_done_id[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[47:0]),
    .scan_out   (scan_out[95:48])
  );

  adu_chan u_chan2 (
    .ctl_clk    (ctl_clk),
    .ctl_rst_n  (part_rst_n[2]),
    .in_valid   (part_in_valid[2]),
    .in_data    (part_in_data[2]),
    .in_credit  (part_in_credit[2]),
    .cmd_valid  (cmd_valid[5:4]),
    .cmd_data   (cmd_data[431:288]),
    .cmd_credit (cmd_credit[5:4]),
    .cfg_valid  (part_cfg_valid[2]),
    .cfg_write  (part_cfg_write[2]),
    .cfg_addr   (part_cfg_addr[2]),
    .cfg_wdata  (part_cfg_wdata[2]),
    .cfg_ack    (part_cfg_ack[2]),
    .cfg_rdata  (part_cfg_rdata[2]),
    .bar_ready  (part_bar_ready[2]),
    .bar_phase  (part_bar_phase[2]),
    .bar_go     (part_bar_go[2]),
    .done_valid (part_done_valid[2]),
    .done_port  (part_done_port[2]),
    .done_id    (part_done_id[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[47:0]),
    .scan_out   (scan_out[143:96])
  );

  adu_chan u_chan3 (
    .ctl_clk    (ctl_clk),
    .ctl_rst_n  (part_rst_n[3]),
    .in_valid   (part_in_valid[3]),
    .in_data    (part_in_data[3]),
    .in_credit  (part_in_credit[3]),
    .cmd_valid  (cmd_valid[7:6]),
    .cmd_data   (cmd_data[575:432]),
    .cmd_credit (cmd_credit[7:6]),
    .cfg_valid  (part_cfg_valid[3]),
    .cfg_write  (part_cfg_write[3]),
    .cfg_addr   (part_cfg_addr[3]),
    .cfg_wdata  (part_cfg_wdata[3]),
    .cfg_ack    (part_cfg_ack[3]),
    .cfg_rdata  (part_cfg_rdata[3]),
    .bar_ready  (part_bar_ready[3]),
    .bar_phase  (part_bar_phase[3]),
    .bar_go     (part_bar_go[3]),
    .done_valid (part_done_valid[3]),
    .done_port  (part_done_port[3]),
    .done_id    (part_done_id[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[47:0]),
    .scan_out   (scan_out[191:144])
  );

  adu_chan u_chan4 (
    .ctl_clk    (ctl_clk),
    .ctl_rst_n  (part_rst_n[4]),
    .in_valid   (part_in_valid[4]),
    .in_data    (part_in_data[4]),
    .in_credit  (part_in_credit[4]),
    .cmd_valid  (cmd_valid[9:8]),
    .cmd_data   (cmd_data[719:576]),
    .cmd_credit (cmd_credit[9:8]),
    .cfg_valid  (part_cfg_valid[4]),
    .cfg_write  (part_cfg_write[4]),
    .cfg_addr   (part_cfg_addr[4]),
    .cfg_wdata  (part_cfg_wdata[4]),
    .cfg_ack    (part_cfg_ack[4]),
    .cfg_rdata  (part_cfg_rdata[4]),
    .bar_ready  (part_bar_ready[4]),
    .bar_phase  (part_bar_phase[4]),
    .bar_go     (part_bar_go[4]),
    .done_valid (part_done_valid[4]),
    .done_port  (part_done_port[4]),
    .done_id    (part_done_id[4]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[47:0]),
    .scan_out   (scan_out[239:192])
  );

  adu_chan u_chan5 (
    .ctl_clk    (ctl_clk),
    .ctl_rst_n  (part_rst_n[5]),
    .in_valid   (part_in_valid[5]),
    .in_data    (part_in_data[5]),
    .in_credit  (part_in_credit[5]),
    .cmd_valid  (cmd_valid[11:10]),
    .cmd_data   (cmd_data[863:720]),
    .cmd_credit (cmd_credit[11:10]),
    .cfg_valid  (part_cfg_valid[5]),
    .cfg_write  (part_cfg_write[5]),
    .cfg_addr   (part_cfg_addr[5]),
    .cfg_wdata  (part_cfg_wdata[5]),
    .cfg_ack    (part_cfg_ack[5]),
    .cfg_rdata  (part_cfg_rdata[5]),
    .bar_ready  (part_bar_ready[5]),
    .bar_phase  (part_bar_phase[5]),
    .bar_go     (part_bar_go[5]),
    .done_valid (part_done_valid[5]),
    .done_port  (part_done_port[5]),
    .done_id    (part_done_id[5]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[47:0]),
    .scan_out   (scan_out[287:240])
  );

  adu_chan u_chan6 (
    .ctl_clk    (ctl_clk),
    .ctl_rst_n  (part_rst_n[6]),
    .in_valid   (part_in_valid[6]),
    .in_data    (part_in_data[6]),
    .in_credit  (part_in_credit[6]),
    .cmd_valid  (cmd_valid[13:12]),
    .cmd_data   (cmd_data[1007:864]),
    .cmd_credit (cmd_credit[13:12]),
    .cfg_valid  (part_cfg_valid[6]),
    .cfg_write  (part_cfg_write[6]),
    .cfg_addr   (part_cfg_addr[6]),
    .cfg_wdata  (part_cfg_wdata[6]),
    .cfg_ack    (part_cfg_ack[6]),
    .cfg_rdata  (part_cfg_rdata[6]),
    .bar_ready  (part_bar_ready[6]),
    .bar_phase  (part_bar_phase[6]),
    .bar_go     (part_bar_go[6]),
    .done_valid (part_done_valid[6]),
    .done_port  (part_done_port[6]),
    .done_id    (part_done_id[6]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[47:0]),
    .scan_out   (scan_out[335:288])
  );

  adu_chan u_chan7 (
    .ctl_clk    (ctl_clk),
    .ctl_rst_n  (part_rst_n[7]),
    .in_valid   (part_in_valid[7]),
    .in_data    (part_in_data[7]),
    .in_credit  (part_in_credit[7]),
    .cmd_valid  (cmd_valid[15:14]),
    .cmd_data   (cmd_data[1151:1008]),
    .cmd_credit (cmd_credit[15:14]),
    .cfg_valid  (part_cfg_valid[7]),
    .cfg_write  (part_cfg_write[7]),
    .cfg_addr   (part_cfg_addr[7]),
    .cfg_wdata  (part_cfg_wdata[7]),
    .cfg_ack    (part_cfg_ack[7]),
    .cfg_rdata  (part_cfg_rdata[7]),
    .bar_ready  (part_bar_ready[7]),
    .bar_phase  (part_bar_phase[7]),
    .bar_go     (part_bar_go[7]),
    .done_valid (part_done_valid[7]),
    .done_port  (part_done_port[7]),
    .done_id    (part_done_id[7]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[47:0]),
    .scan_out   (scan_out[383:336])
  );

  // ----------------------------------------------------------------------
  // Top scan chains
  // ----------------------------------------------------------------------

  // The top's own chains are stitched in the layout flow, which replaces
  // this tie and uses scan_in[64:48].
  assign scan_out[404:384] = '0;

endmodule
