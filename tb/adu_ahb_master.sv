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

  localparam logic [2:0] BURST_SINGLE = 3'b000;
  localparam logic [2:0] BURST_INCR   = 3'b001;

  bit     busy     = 0;
  bit     checking = 0;
  longint fab_edge = 0;

  // Data-phase cycles of the last transfer, and of the first of a pair,
  // each as {hreadyout, hresp, hrdata}
  logic [33:0] cycles_seen [$];
  logic [33:0] first_cycles_seen [$];
  longint      taken_edge;

  // Faults for runs that must fail. The checks see the first ERROR cycle
  // as a wait state, or the first wait state as an ERROR cycle.
  bit     fault_error_short = 0;
  bit     fault_error_long  = 0;

  initial begin
    hsel   = 0;
    haddr  = '0;
    htrans = HTRANS_IDLE;
    hwrite = 0;
    hsize  = 3'b010;
    hburst = BURST_SINGLE;
    hprot  = 4'b0011;
    hwdata = '0;
  end

  always @(posedge fab_clk)
    fab_edge++;

  always @(negedge fab_clk)
    if (fab_rst_n === 1'b0)
      status_unmapped = 0;

  // Idle bus. A stray hrdata is reported once until the next transfer.
  bit     idle_rdata_seen = 0;

  always @(negedge fab_clk)
    if (checking && !busy && fab_rst_n === 1'b1) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail_fab(fab_edge, $sformatf("AHB: slave not idle (hreadyout %b hresp %b) with no transfer",
                                     hreadyout, hresp));
      else if (hrdata !== '0 && !idle_rdata_seen) begin
        fail_fab(fab_edge, $sformatf("AHB: hrdata %h with no transfer", hrdata));
        idle_rdata_seen = 1;
      end
    end

  // ----------------------------------------------------------------------
  // Bus phases
  // ----------------------------------------------------------------------

  task automatic drive_address(bit write, logic [31:0] addr, logic [1:0] trans);
    hsel   = 1;
    htrans = trans;
    haddr  = addr;
    hwrite = write;
    hburst = trans == HTRANS_BUSY ? BURST_INCR : BURST_SINGLE;
  endtask

  task automatic drive_idle(logic [31:0] addr);
    hsel   = 0;
    htrans = HTRANS_IDLE;
    haddr  = ~addr;
    hwrite = 0;
    hburst = BURST_SINGLE;
  endtask

  // Address phase, taken at the next edge with hready high
  task automatic address_phase(bit write, logic [31:0] addr, logic [31:0] wdata, output bit abandoned);
    int waited;
    @(negedge fab_clk);
    waited = 0;
    while (fab_rst_n === 1'b1 && hreadyout !== 1'b1 && waited < AHB_WAIT_LIMIT) begin
      @(negedge fab_clk);
      waited++;
    end
    abandoned = fab_rst_n !== 1'b1;
    if (abandoned)
      return;
    drive_address(write, addr, HTRANS_NONSEQ);
    hwdata     = ~wdata;
    taken_edge = fab_edge + 1;
  endtask

  // Each data-phase cycle is sampled at the falling edge. A legal ERROR is
  // any number of wait states with hresp low, then hresp high for exactly
  // two cycles, the first with hreadyout low. hrdata is 0 in every cycle
  // but the last of a read with OKAY, where a transfer at ADU_STATUS
  // carries the register for a write too. With next set, the address
  // phase of the next transfer or beat is driven in the last cycle.
  task automatic data_phase(input bit write, input logic [31:0] addr, input logic [31:0] wdata,
                            input bit next, input bit next_write, input logic [31:0] next_addr,
                            input logic [1:0] next_trans,
                            output logic [31:0] rdata, output int resp, output bit next_taken);
    int   waited;
    bit   error_first;
    bit   rdata_seen;
    logic ready;
    logic response;

    rdata           = '0;
    resp            = AHB_TIMEOUT;
    next_taken      = 0;
    rdata_seen      = 0;
    idle_rdata_seen = 0;
    cycles_seen.delete();

    @(negedge fab_clk);
    drive_idle(addr);
    hwdata      = wdata;
    waited      = 0;
    error_first = 0;
    forever begin
      if (fab_rst_n !== 1'b1) begin
        resp = AHB_ABANDONED;
        break;
      end

      ready    = hreadyout;
      response = hresp;
      if (fault_error_short && ready === 1'b0 && response === 1'b1)
        response = 1'b0;
      if (fault_error_long && ready === 1'b0 && response === 1'b0 && cycles_seen.size() == 0)
        response = 1'b1;
      cycles_seen.push_back({ready, response, hrdata});

      if ($isunknown(ready) || $isunknown(response))
        fail_fab(fab_edge, $sformatf("AHB: unknown response to %h (hreadyout %b hresp %b)",
                                     addr, ready, response));
      if (error_first && !(ready === 1'b1 && response === 1'b1))
        fail_fab(fab_edge, $sformatf("AHB: first ERROR cycle to %h followed by hreadyout %b hresp %b",
                                     addr, ready, response));

      if (ready === 1'b1) begin
        resp = response === 1'b1 ? AHB_ERROR : AHB_OKAY;
        if (response === 1'b1 && !error_first)
          fail_fab(fab_edge, $sformatf("AHB: ERROR to %h without its first cycle", addr));
        if (!write && resp == AHB_OKAY && $isunknown(hrdata))
          fail_fab(fab_edge, $sformatf("AHB: unknown read data from %h", addr));
        if (resp == AHB_OKAY && !write)
          rdata = hrdata;
        else if (resp == AHB_ERROR && hrdata !== '0)
          fail_fab(fab_edge, $sformatf("AHB: hrdata %h in the second ERROR cycle of %h", hrdata, addr));
        if (resp == AHB_OKAY && ahb_status(addr) && hrdata !== {31'h0, status_unmapped})
          fail_fab(fab_edge, $sformatf("AHB: ADU_STATUS %s completes with hrdata %h, reference model %h",
                                       write ? "write" : "read", hrdata, {31'h0, status_unmapped}));
        status_update(write, addr, wdata, resp);
        if (next) begin
          drive_address(next_write, next_addr, next_trans);
          next_taken = 1;
          taken_edge = fab_edge + 1;
        end
        @(posedge fab_clk);
        break;
      end

      if (hrdata !== '0 && !rdata_seen) begin
        fail_fab(fab_edge, $sformatf("AHB: hrdata %h in a %s cycle of %h", hrdata,
                                     response === 1'b1 ? "first ERROR" : "wait", addr));
        rdata_seen = 1;
      end
      if (response === 1'b1)
        error_first = 1;
      if (waited == AHB_WAIT_LIMIT) begin
        fail_fab(fab_edge, $sformatf("AHB: transfer to %h not done after %0d cycles", addr, AHB_WAIT_LIMIT));
        break;
      end
      waited++;
      @(negedge fab_clk);
    end
  endtask

  // ----------------------------------------------------------------------
  // Transfers
  // ----------------------------------------------------------------------

  task automatic transfer(input bit write, input logic [31:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output int resp);
    bit abandoned;
    bit unused;

    busy  = 1;
    rdata = '0;
    resp  = AHB_ABANDONED;
    cycles_seen.delete();
    address_phase(write, addr, wdata, abandoned);
    if (!abandoned)
      data_phase(write, addr, wdata, 0, 0, '0, HTRANS_IDLE, rdata, resp, unused);
    hwdata = ~wdata;
    busy   = 0;
  endtask

  // The second transfer is taken at the edge that completes the first
  task automatic pair(input bit write, input logic [31:0] addr, input logic [31:0] wdata,
                      input bit second_write, input logic [31:0] second_addr,
                      input logic [31:0] second_wdata,
                      output logic [31:0] rdata, output int resp,
                      output logic [31:0] second_rdata, output int second_resp);
    bit abandoned;
    bit next_taken;
    bit unused;

    busy         = 1;
    rdata        = '0;
    resp         = AHB_ABANDONED;
    second_rdata = '0;
    second_resp  = AHB_ABANDONED;
    first_cycles_seen.delete();
    cycles_seen.delete();
    address_phase(write, addr, wdata, abandoned);
    if (!abandoned) begin
      data_phase(write, addr, wdata, 1, second_write, second_addr, HTRANS_NONSEQ, rdata, resp, next_taken);
      first_cycles_seen = cycles_seen;
      cycles_seen.delete();
      if (next_taken) begin
        data_phase(second_write, second_addr, second_wdata, 0, 0, '0, HTRANS_IDLE,
                   second_rdata, second_resp, unused);
      end
    end
    hwdata = ~second_wdata;
    busy   = 0;
  endtask

  // An IDLE or BUSY with hsel high is never taken. The slave must give a
  // zero-wait OKAY in the next cycle. A write beat drives its data there,
  // so that a beat taken in error would write it.
  task automatic check_beat(logic [1:0] trans, logic [31:0] addr, bit write, logic [31:0] wdata);
    @(negedge fab_clk);
    drive_idle(addr);
    hwdata = write ? wdata : ~wdata;
    if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== '0)
      fail_fab(fab_edge, $sformatf("AHB: %s with hsel high to %h followed by hreadyout %b hresp %b hrdata %h",
                                   trans == HTRANS_BUSY ? "BUSY" : "IDLE", addr, hreadyout, hresp, hrdata));
  endtask

  task automatic beat(logic [1:0] trans, logic [31:0] addr, bit write, logic [31:0] wdata);
    busy = 1;
    @(negedge fab_clk);
    while (fab_rst_n === 1'b1 && hreadyout !== 1'b1)
      @(negedge fab_clk);
    drive_address(write, addr, trans);
    hwdata = ~wdata;
    check_beat(trans, addr, write, wdata);
    busy = 0;
  endtask

  // A transfer with an IDLE or BUSY beat in its last data-phase cycle
  task automatic transfer_then_beat(input bit write, input logic [31:0] addr, input logic [31:0] wdata,
                                    input logic [1:0] trans, input logic [31:0] beat_addr,
                                    output logic [31:0] rdata, output int resp);
    bit abandoned;
    bit next_taken;

    busy  = 1;
    rdata = '0;
    resp  = AHB_ABANDONED;
    cycles_seen.delete();
    address_phase(write, addr, wdata, abandoned);
    if (!abandoned) begin
      data_phase(write, addr, wdata, 1, write, beat_addr, trans, rdata, resp, next_taken);
      if (next_taken)
        check_beat(trans, beat_addr, write, wdata);
    end
    hwdata = ~wdata;
    busy   = 0;
  endtask

endmodule
