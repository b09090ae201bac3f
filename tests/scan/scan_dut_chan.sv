// ----------------------------------------------------------------------
// scan_dut_chan.sv   Partition netlist with functional inputs tied
// ----------------------------------------------------------------------

module scan_dut_chan (
  input  logic        ctl_clk,
  input  logic        fab_clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [47:0] scan_in,
  output logic [47:0] scan_out
);

  adu_chan u_chan (
    .ctl_clk    (ctl_clk),
    .ctl_rst_n  (1'b0),
    .in_valid   (1'b0),
    .in_data    ('0),
    .in_credit  (),
    .cmd_valid  (),
    .cmd_data   (),
    .cmd_credit ('0),
    .cfg_valid  (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   ('0),
    .cfg_wdata  ('0),
    .cfg_ack    (),
    .cfg_rdata  (),
    .bar_ready  (),
    .bar_phase  (),
    .bar_go     (1'b0),
    .done_valid (),
    .done_port  (),
    .done_id    (),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
