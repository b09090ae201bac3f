// ----------------------------------------------------------------------
// adu_ahb_bus.sv   The slave on its own AHB-Lite bus: HREADY is HREADYOUT
// ----------------------------------------------------------------------

// While the slave holds a data phase, the bus's HREADY is the slave's own
// HREADYOUT, as AHB-Lite has it for the slave of the data phase. The
// proof of the take's open term compares two slaves in this wrapper.
module adu_ahb_bus (
  input  logic        fab_clk,
  input  logic        rst_n,
  input  logic        ctl_up,
  input  logic        ahb_hsel,
  input  logic [15:2] ahb_haddr,
  input  logic [1:1]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        hs_req,
  output logic        hs_write,
  output logic [15:2] hs_addr,
  output logic [31:0] hs_wdata,
  input  logic        hs_ack,
  input  logic [31:0] hs_rdata
);

  adu_ahb u_ahb (
    .fab_clk       (fab_clk),
    .rst_n         (rst_n),
    .ctl_up        (ctl_up),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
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

endmodule
