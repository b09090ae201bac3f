// ----------------------------------------------------------------------
// adu_ahb_master.sv   AHB-Lite master for single word transfers
// ----------------------------------------------------------------------

module adu_ahb_master (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  import adu_ref_pkg::*;

  localparam int RESP_OKAY      = 0;
  localparam int RESP_ERROR     = 1;
  localparam int RESP_ABANDONED = 2;
  localparam int RESP_TIMEOUT   = 3;
  localparam int WAIT_LIMIT     = 400;

  bit     busy     = 0;
  bit     checking = 0;
  longint fab_edge = 0;

  initial begin
    hsel   = 0;
    haddr  = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize  = 3'b010;
    hburst = 3'b000;
    hprot  = 4'b0011;
    hwdata = '0;
  end

  always @(posedge fab_clk)
    fab_edge++;

  // idle bus
  always @(negedge fab_clk)
    if (checking && !busy && fab_rst_n === 1'b1 && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail_fab(fab_edge, $sformatf("AHB: slave not idle (hreadyout %b hresp %b) with no transfer", hreadyout, hresp));

  task automatic transfer(input bit write, input logic [31:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output int resp);
    int  waited;
    bit  error_first;

    busy  = 1;
    rdata = '0;
    resp  = RESP_TIMEOUT;

    // address phase, taken at the next edge with hready high
    @(negedge fab_clk);
    waited = 0;
    while (fab_rst_n === 1'b1 && hreadyout !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge fab_clk);
      waited++;
    end
    if (fab_rst_n !== 1'b1) begin
      resp = RESP_ABANDONED;
      busy = 0;
      return;
    end
    hsel   = 1;
    htrans = 2'b10;
    haddr  = addr;
    hwrite = write;
    hwdata = ~wdata;

    // data phase
    @(negedge fab_clk);
    hsel   = 0;
    htrans = 2'b00;
    haddr  = ~addr;
    hwrite = 0;
    hwdata = wdata;
    waited = 0;
    error_first = 0;
    forever begin
      if (fab_rst_n !== 1'b1) begin
        resp = RESP_ABANDONED;
        break;
      end
      if (error_first && !(hresp === 1'b1 && hreadyout === 1'b1))
        fail_fab(fab_edge, "AHB: ERROR response not held for its second cycle");
      if (hreadyout === 1'b1) begin
        rdata = hrdata;
        resp  = hresp === 1'b1 ? RESP_ERROR : RESP_OKAY;
        if (hresp === 1'b1 && !error_first)
          fail_fab(fab_edge, "AHB: one-cycle ERROR response");
        if ($isunknown(hresp) || (!write && hresp === 1'b0 && $isunknown(hrdata)))
          fail_fab(fab_edge, "AHB: unknown response or read data");
        @(posedge fab_clk);
        break;
      end
      if (hresp === 1'b1)
        error_first = 1;
      if (waited == WAIT_LIMIT) begin
        fail_fab(fab_edge, $sformatf("AHB: transfer to %h not done after %0d cycles", addr, WAIT_LIMIT));
        break;
      end
      waited++;
      @(negedge fab_clk);
    end
    hwdata = ~wdata;
    busy   = 0;
  endtask

endmodule
