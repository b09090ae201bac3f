// ----------------------------------------------------------------------
// xcheck_tb.sv   Control outputs known after reset, four states
// ----------------------------------------------------------------------

module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CTL_PERIOD_NS = 0.8695;
  localparam real FAB_PERIOD_NS = 1.25;
  localparam int  RESET_CYCLES  = 32;
  localparam int  CHECK_CYCLES  = 200;

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------

  logic ctl_clk   = 1'b0;
  logic fab_clk   = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  initial
    forever #(CTL_PERIOD_NS / 2.0) ctl_clk = ~ctl_clk;

  initial
    forever #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;

  // ----------------------------------------------------------------------
  // Design, inputs idle
  // ----------------------------------------------------------------------

  logic [3:0]    req_ready;
  logic [3:0]    cpl_credit;
  logic [15:0]   cmd_valid;
  logic [1151:0] cmd_data;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic [404:0]  scan_out;

  adu_top dut (
    .ctl_clk       (ctl_clk),
    .ctl_rst_n     (ctl_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .req_valid     (4'h0),
    .req_ready     (req_ready),
    .req_data      ('0),
    .cpl_credit    (cpl_credit),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_credit    (16'h0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (32'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'h3),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  bit checking = 0;
  int failures = 0;

  // Sampled at the falling edges, half a cycle after the outputs change
  always @(negedge ctl_clk)
    if (checking && $isunknown({req_ready, cpl_credit, cmd_valid})) begin
      failures++;
      if (failures <= 10)
        $error("xcheck: unknown ctl_clk output at %0t: req_ready %b cpl_credit %b cmd_valid %b",
               $realtime, req_ready, cpl_credit, cmd_valid);
    end

  always @(negedge fab_clk)
    if (checking && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      failures++;
      if (failures <= 10)
        $error("xcheck: unknown fab_clk output at %0t: ahb_hreadyout %b ahb_hresp %b",
               $realtime, ahb_hreadyout, ahb_hresp);
    end

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  // +skip_reset leaves both resets high from the start, so that every
  // register keeps its unknown power-up value and the check must fail.
  initial begin
    if ($test$plusargs("skip_reset")) begin
      ctl_rst_n = 1'b1;
      fab_rst_n = 1'b1;
    end

    repeat (RESET_CYCLES) @(posedge fab_clk);
    @(negedge ctl_clk);
    ctl_rst_n = 1'b1;
    @(negedge fab_clk);
    fab_rst_n = 1'b1;

    checking = 1;
    repeat (CHECK_CYCLES) @(posedge ctl_clk);
    checking = 0;

    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $error("xcheck: %0d samples with an unknown control output", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
