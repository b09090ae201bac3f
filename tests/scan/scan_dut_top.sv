// ----------------------------------------------------------------------
// scan_dut_top.sv   Top netlist with functional inputs tied
// ----------------------------------------------------------------------

module scan_dut_top (
  input  logic         ctl_clk,
  input  logic         fab_clk,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [68:0]  scan_in,
  output logic [404:0] scan_out
);

  adu_top u_top (
    .ctl_clk       (ctl_clk),
    .ctl_rst_n     (1'b0),
    .fab_clk       (fab_clk),
    .fab_rst_n     (1'b0),
    .req_valid     ('0),
    .req_ready     (),
    .req_data      ('0),
    .cpl_credit    (),
    .cmd_valid     (),
    .cmd_data      (),
    .cmd_credit    ('0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
