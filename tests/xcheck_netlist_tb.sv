// ----------------------------------------------------------------------
// xcheck_netlist_tb.sv   Netlist outputs known through reset and traffic
// ----------------------------------------------------------------------

module xcheck_netlist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CTL_PERIOD_NS  = 0.8;
  localparam real FAB_PERIOD_NS  = 1.25;
  localparam int  RESET_CYCLES   = 32;
  localparam int  PORTS          = 4;
  localparam int  CHANNELS       = 8;
  localparam int  LINKS          = 16;
  localparam int  CMD_W          = 72;
  localparam int  REQ_W          = 128;

  // Controller side of each link
  localparam int  CREDIT_DELAY   = 8;
  localparam int  LINK_SLOTS     = 8;

  // Traffic
  localparam int  REQUESTS       = 4;
  localparam int  READY_WAIT     = 400;
  localparam int  DRAIN_CYCLES   = 400;
  localparam int  AHB_WAIT       = 64;
  localparam int  PRINT_LIMIT    = 10;
  localparam int  RUN_LIMIT_NS   = 5000;

  // Register map
  localparam logic [31:0] ADU_ID        = 32'h0000_0000;
  localparam logic [31:0] ADU_STATUS    = 32'h0000_0008;
  localparam logic [31:0] TABLE_BASE    = 32'h0000_8000;
  localparam logic [31:0] ADU_ID_VALUE  = 32'h4144_5503;

  // Region 0 of every channel: bank from the address (BANK_MASK 0xF) and
  // the pseudo-channel from burst bit 6 (PC_SPLIT), rows from 0
  localparam logic [31:0] REGION_LOW    = 32'h04F0_0000;
  localparam logic [31:0] REGION_HIGH   = 32'h0000_0000;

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

  int ctl_edges = 0;
  int fab_edges = 0;

  always @(posedge ctl_clk)
    ctl_edges++;

  always @(posedge fab_clk)
    fab_edges++;

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

  logic [PORTS-1:0]        req_valid  = '0;
  logic [PORTS*REQ_W-1:0]  req_data   = '0;
  logic [LINKS-1:0]        cmd_credit = '0;
  logic                    ahb_hsel   = 1'b0;
  logic [31:0]             ahb_haddr  = '0;
  logic [1:0]              ahb_htrans = 2'b00;
  logic                    ahb_hwrite = 1'b0;
  logic [31:0]             ahb_hwdata = '0;
  logic                    ahb_hready;

  logic [PORTS-1:0]        req_ready;
  logic [PORTS-1:0]        cpl_credit;
  logic [LINKS-1:0]        cmd_valid;
  logic [LINKS*CMD_W-1:0]  cmd_data;
  logic                    ahb_hreadyout;
  logic                    ahb_hresp;
  logic [31:0]             ahb_hrdata;
  logic [404:0]            scan_out;

  // The bench is the only master, so hready follows the slave once the bus
  // leaves reset.
  assign ahb_hready = fab_rst_n ? ahb_hreadyout : 1'b1;

  adu_top dut (
    .ctl_clk       (ctl_clk),
    .ctl_rst_n     (ctl_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .cpl_credit    (cpl_credit),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_credit    (cmd_credit),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'h3),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------
  // Failures
  // ----------------------------------------------------------------------

  int failures = 0;
  int unknowns = 0;

  task automatic fail(string text);
    failures++;
    if (failures <= PRINT_LIMIT)
      $error("xcheck: %s", text);
  endtask

  // Each output's unknown samples are counted for the summary
  int      unknown_samples [string];
  realtime unknown_first   [string];

  task automatic unknown(string clock, string name, string value);
    unknowns++;
    if (!unknown_samples.exists(name)) begin
      unknown_samples[name] = 0;
      unknown_first[name]   = $realtime;
    end
    unknown_samples[name]++;
    fail($sformatf("unknown %s at %0.3f ns (%s edge %0d): %s", name, $realtime, clock,
                   clock == "ctl_clk" ? ctl_edges : fab_edges, value));
  endtask

  // ----------------------------------------------------------------------
  // Output checks
  // ----------------------------------------------------------------------

  bit ctl_checking = 0;
  bit fab_checking = 0;

  // The slave must be idle from the sixth fab_clk edge of a reset
  always @(negedge fab_clk)
    if (fab_rst_n === 1'b0 && fab_edges >= 6) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        unknown("fab_clk", "AHB response in reset",
                $sformatf("ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
      else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("slave not idle in reset at %0.3f ns: ahb_hreadyout %b ahb_hresp %b",
                       $realtime, ahb_hreadyout, ahb_hresp));
    end

  // Sampled at the falling edges, half a cycle after the outputs change
  always @(negedge fab_clk)
    if (fab_checking) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        unknown("fab_clk", "AHB response",
                $sformatf("ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
      if ($isunknown(ahb_hrdata))
        unknown("fab_clk", "ahb_hrdata", $sformatf("%h", ahb_hrdata));
    end

  always @(negedge ctl_clk)
    if (ctl_checking) begin
      if ($isunknown(req_ready))
        unknown("ctl_clk", "req_ready", $sformatf("%b", req_ready));
      if ($isunknown(cpl_credit))
        unknown("ctl_clk", "cpl_credit", $sformatf("%b", cpl_credit));
      if ($isunknown(cmd_valid))
        unknown("ctl_clk", "cmd_valid", $sformatf("%b", cmd_valid));
      for (int link = 0; link < LINKS; link++)
        if (cmd_valid[link] === 1'b1 && $isunknown(cmd_data[CMD_W*link +: CMD_W]))
          unknown("ctl_clk", "cmd_data", $sformatf("link %0d %h", link, cmd_data[CMD_W*link +: CMD_W]));
    end

  // ----------------------------------------------------------------------
  // Controller links
  // ----------------------------------------------------------------------

  // Every link offers LINK_SLOTS command slots from CREDIT_DELAY cycles
  // after the reset pin rises, and returns the slot of each command with a
  // credit pulse at the next edge.
  int  credits_owed [LINKS];
  int  switches     [LINKS];
  int  normals      [LINKS];
  int  release_edge = -1;
  bit  slots_offered = 0;

  always @(negedge ctl_clk) begin
    if (ctl_rst_n === 1'b1 && !slots_offered && ctl_edges - release_edge >= CREDIT_DELAY) begin
      slots_offered = 1;
      foreach (credits_owed[link])
        credits_owed[link] += LINK_SLOTS;
    end

    for (int link = 0; link < LINKS; link++) begin
      if (ctl_checking && cmd_valid[link] === 1'b1) begin
        credits_owed[link]++;
        case (cmd_data[CMD_W*link +: 2])
          2'd0:    normals[link]++;
          2'd2:    switches[link]++;
          default: ;
        endcase
      end
      cmd_credit[link] = slots_offered && credits_owed[link] > 0;
      if (cmd_credit[link])
        credits_owed[link]--;
    end
  end

  // ----------------------------------------------------------------------
  // Fabric ports
  // ----------------------------------------------------------------------

  int  accepted  [PORTS];
  int  credits   [PORTS];
  bit  ready_seen[PORTS];

  always @(negedge ctl_clk)
    if (ctl_checking)
      for (int port = 0; port < PORTS; port++) begin
        if (req_ready[port] === 1'b1)
          ready_seen[port] = 1;
        if (cpl_credit[port] === 1'b1)
          credits[port]++;
      end

  // Request j of port n goes to link 4n + j, so every link gets one
  // normal command. Channel bits sit at CHAN_SHIFT 8, its reset value.
  function automatic logic [REQ_W-1:0] request(int port, int index);
    int          link;
    logic [47:0] local_address;
    logic [47:0] address;
    link          = PORTS * port + index;

    // Bank, pseudo-channel and column in the local address, then the
    // channel bits put in at bit 8
    local_address = (48'(link % 16) << 12) | (48'(link % 2) << 11) | (48'(port) << 5);
    address       = ((local_address >> 8) << 11) | (48'(link / 2) << 8) | (local_address & 48'hFF);

    // ADDR, TENSOR, OPCODE (read or write) and TAG
    request          = '0;
    request[47:0]    = address;
    request[63:56]   = 8'(link);
    request[67:64]   = 4'(index % 2);
    request[127:112] = 16'(256 * port + index);
  endfunction

  // A request is taken at the rising edge after a falling edge that sees
  // req_ready high, because req_ready comes from a register.
  task automatic send_requests(int port);
    int waited;
    @(negedge ctl_clk);
    for (int index = 0; index < REQUESTS; index++) begin
      req_data[REQ_W*port +: REQ_W] = request(port, index);
      req_valid[port] = 1'b1;
      waited = 0;
      while (req_ready[port] !== 1'b1 && waited < READY_WAIT) begin
        @(negedge ctl_clk);
        waited++;
      end
      if (req_ready[port] !== 1'b1) begin
        fail($sformatf("port %0d: request %0d not accepted in %0d cycles", port, index, READY_WAIT));
        break;
      end
      @(negedge ctl_clk);
      accepted[port]++;
    end
    req_valid[port] = 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // AHB-Lite master
  // ----------------------------------------------------------------------

  // One transfer at a time, address phase then data phase. A transfer that
  // does not complete in AHB_WAIT cycles is abandoned and reported.
  task automatic ahb_transfer(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit okay);
    int waited;
    @(negedge fab_clk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;

    @(negedge fab_clk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    waited     = 0;
    while (ahb_hreadyout !== 1'b1 && waited < AHB_WAIT) begin
      @(negedge fab_clk);
      waited++;
    end
    rdata = ahb_hrdata;
    okay  = ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0;
    if (ahb_hreadyout !== 1'b1)
      fail($sformatf("AHB %s of %h not done in %0d cycles", write ? "write" : "read", address, AHB_WAIT));
    else if (!okay)
      fail($sformatf("AHB %s of %h: ERROR response", write ? "write" : "read", address));
    @(negedge fab_clk);
  endtask

  logic [31:0] id_read;
  logic [31:0] status_read;
  bit          id_okay;
  bit          status_okay;
  int          table_okay = 0;

  task automatic configure();
    logic [31:0] unused;
    bit          okay;

    ahb_transfer(0, ADU_ID, '0, id_read, id_okay);
    ahb_transfer(0, ADU_STATUS, '0, status_read, status_okay);

    for (int channel = 0; channel < CHANNELS; channel++) begin
      ahb_transfer(1, TABLE_BASE + 32'h800 * channel, REGION_LOW, unused, okay);
      table_okay += okay;
      ahb_transfer(1, TABLE_BASE + 32'h800 * channel + 4, REGION_HIGH, unused, okay);
      table_okay += okay;
    end
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  // Every wait above is bounded, so this only catches a stalled run
  initial begin
    #(RUN_LIMIT_NS * 1ns);
    fail($sformatf("run not finished after %0d ns", RUN_LIMIT_NS));
    $display("BENCH FAIL");
    $fatal(1, "xcheck: run stalled");
  end

  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(posedge ctl_clk);
        @(negedge ctl_clk);
        ctl_rst_n    = 1'b1;
        release_edge = ctl_edges;
        ctl_checking = 1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge fab_clk);
        @(negedge fab_clk);
        fab_rst_n    = 1'b1;
        fab_checking = 1;
      end
    join

    // The slave sees the ctl_clk side running up to 8 fab_clk cycles
    // after its reset pin rises.
    repeat (16) @(posedge fab_clk);
    configure();

    fork
      send_requests(0);
      send_requests(1);
      send_requests(2);
      send_requests(3);
    join

    for (int cycle = 0; cycle < DRAIN_CYCLES; cycle++) begin
      @(negedge ctl_clk);
      if (credits.sum() == PORTS * REQUESTS)
        break;
    end
    repeat (20) @(negedge ctl_clk);
    ctl_checking = 0;
    fab_checking = 0;

    // The run must have reached its traffic
    if (!id_okay || id_read !== ADU_ID_VALUE)
      fail($sformatf("ADU_ID read %h (okay %0d), expected %h", id_read, id_okay, ADU_ID_VALUE));
    if (!status_okay || status_read !== 32'h0)
      fail($sformatf("ADU_STATUS read %h (okay %0d), expected 0", status_read, status_okay));
    if (table_okay != 2 * CHANNELS)
      fail($sformatf("%0d of %0d table writes completed with OKAY", table_okay, 2 * CHANNELS));
    for (int port = 0; port < PORTS; port++) begin
      if (!ready_seen[port])
        fail($sformatf("port %0d: req_ready never high", port));
      if (accepted[port] != REQUESTS || credits[port] != REQUESTS)
        fail($sformatf("port %0d: %0d requests accepted, %0d completion credits, expected %0d",
                       port, accepted[port], credits[port], REQUESTS));
    end
    for (int link = 0; link < LINKS; link++)
      if (switches[link] < 2 || normals[link] < 1)
        fail($sformatf("link %0d: %0d mode switches and %0d normal commands, expected 2 and 1",
                       link, switches[link], normals[link]));

    $display("xcheck: %0d mode switches and %0d normal commands on %0d links, %0d requests, %0d completion credits",
             switches.sum(), normals.sum(), LINKS, accepted.sum(), credits.sum());
    $display("xcheck: ADU_ID %h, ADU_STATUS %h, %0d table writes with OKAY, end at %0.3f ns",
             id_read, status_read, table_okay, $realtime);
    foreach (unknown_samples[name])
      $display("xcheck: %s unknown in %0d samples from %0.3f ns", name, unknown_samples[name],
               unknown_first[name]);
    $display("xcheck: %0d unknown samples, %0d failures", unknowns, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $fatal(1, "xcheck: %0d failures", failures);
    end
    $finish;
  end

endmodule
