// ----------------------------------------------------------------------
// adu_tb.sv   Self-checking top-level testbench
// ----------------------------------------------------------------------

module adu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import adu_pkg::*;
  import adu_ref_pkg::*;
  import adu_link_pkg::*;
  import adu_port_pkg::*;

  // ----------------------------------------------------------------------
  // Bench limits
  // ----------------------------------------------------------------------

  localparam real    FAB_PERIOD_NS     = 1.25;
  localparam int     RESET_ENTER       = 8;
  localparam int     RESET_CHECK       = 10;
  localparam int     RESET_CYCLES      = 16;
  localparam int     CPL_LIMIT         = 40;
  localparam int     BATCH_CLOSE_LIMIT = 24;
  localparam int     STALL_LIMIT       = 1500;
  localparam int     DRAIN_LIMIT       = 4000;
  localparam longint WATCHDOG_NS       = 20_000;
  localparam int     LATENCY_LIMIT     = 14;

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  real   period_ns;
  logic  ctl_clk = 1'b0;
  logic  fab_clk = 1'b0;

  initial begin
    period_ns = 0.8695;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) ctl_clk = ~ctl_clk;
  end

  initial
    forever #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

  logic          ctl_rst_n = 1'b0;
  logic          fab_rst_n = 1'b0;
  logic [3:0]    req_valid = '0;
  logic [3:0]    req_ready;
  logic [511:0]  req_data = '0;
  logic [3:0]    cpl_credit;
  logic [15:0]   cmd_valid;
  logic [1151:0] cmd_data;
  logic [15:0]   cmd_credit = '0;
  logic          ahb_hsel;
  logic [31:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [2:0]    ahb_hburst;
  logic [3:0]    ahb_hprot;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic          scan_en   = 1'b0;
  logic          scan_mode = 1'b0;
  logic [68:0]   scan_in   = '0;
  logic [404:0]  scan_out;

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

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
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  adu_ahb_master ahb (
    .fab_clk   (fab_clk),
    .fab_rst_n (fab_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // ----------------------------------------------------------------------
  // Models
  // ----------------------------------------------------------------------

  string           test_name;
  int              seed;
  bit              trace;
  bit              fault_done = 0;
  adu_random       rng;
  adu_scoreboard   sb;
  adu_link_model   links [LINKS];
  adu_port_driver  ports [PORTS];

  // Faults put into the bench's own models by +fault=NAME[,NAME], for runs
  // that must fail. fault_exit_zero ends a failing run with exit 0, as a
  // bench without its final fatal check would.
  bit              fault_duplicate = 0;
  bit              fault_lockstep  = 0;
  bit              fault_credit    = 0;
  bit              fault_exit_zero = 0;

  // ctl reset state: 0 running, 1 entering reset, 2 in reset
  int      ctl_phase = 0;
  bit      started   = 0;
  longint  ctl_assert_edge;
  longint  edge_count = 0;
  longint  last_progress;

  // observations for directed checks
  longint  last_accept_edge [PORTS];
  longint  kind_edge [LINKS][4];
  bit      tracking = 0;
  int      track_link;
  longint  track_edges [$];
  logic [71:0] track_words [$];

  // throughput and macro activity
  bit      measuring = 0;
  longint  measure_count [LINKS];
  longint  port_stalls = 0;
  longint  access_seen_reads  [CHANNELS][MACROS];
  longint  access_seen_writes [CHANNELS][MACROS];
  longint  access_reads  [CHANNELS][MACROS];
  longint  access_writes [CHANNELS][MACROS];
  longint  access_cycles = 0;
  bit      refill_watch = 0;
  int      refill_partition = 0;
  int      refill_macro = 0;
  longint  last_refill = 0;
  int      batch_idle [LINKS];

  always @(posedge ctl_clk)
    edge_count++;

  // ----------------------------------------------------------------------
  // Per-cycle work, between edges
  // ----------------------------------------------------------------------

  // Outputs seen here were driven from edge e. Inputs set here are seen
  // at edge e + 1.
  always @(negedge ctl_clk)
    if (sb != null)
      cycle();

  function automatic void cycle();
    longint            e;
    logic [CMD_W-1:0]  words [LINKS];
    logic [3:0]        next_valid;
    logic [511:0]      next_data;

    e = edge_count;

    // reset entry
    if (ctl_phase == 1 && e >= ctl_assert_edge + RESET_ENTER) begin
      sb.reset_ctl();
      foreach (links[l])
        links[l].reset_begin();
      ctl_phase = 2;
      started   = 1;
    end
    if (ctl_phase == 2 && e >= ctl_assert_edge + RESET_CHECK) begin
      if (req_ready !== 4'h0 || cpl_credit !== 4'h0 || cmd_valid !== 16'h0 || cmd_data !== '0)
        fail(e, $sformatf("outputs not low in reset: req_ready %b cpl_credit %b cmd_valid %h",
                          req_ready, cpl_credit, cmd_valid));
    end

    // commands, completions and ready
    foreach (words[l])
      words[l] = cmd_data[l * CMD_W +: CMD_W];
    if (started && ctl_phase != 2) begin
      if (trace)
        foreach (links[l])
          if (cmd_valid[l] === 1'b1)
            $display("edge %0d link %2d: %s bank %2d mode %0d entry %h", e, l,
                     kind_name(words[l][1:0]), words[l][5:2], words[l][7:6], words[l][71:8]);
      if (fault_lockstep && cmd_valid[15] === 1'b1 && cmd_data[15 * CMD_W +: 2] == KIND_ALLCH)
        sb.observe(e, cmd_valid & 16'h7FFF, cmd_data);
      else
        sb.observe(e, cmd_valid, cmd_data);
      if (fault_duplicate && !fault_done && cmd_valid[14] === 1'b1 &&
          cmd_data[14 * CMD_W +: 2] == KIND_SINGLE) begin
        fault_done = 1;
        sb.observe(e, cmd_valid, cmd_data);
      end
      foreach (links[l])
        if (cmd_valid[l] === 1'b1) begin
          links[l].command(e, words[l]);
          kind_edge[l][words[l][1:0]] = e;
          last_progress = e;
          if (measuring && words[l][1:0] == KIND_SINGLE)
            measure_count[l]++;
          if (tracking && l == track_link) begin
            track_edges.push_back(e);
            track_words.push_back(words[l]);
          end
        end
      for (int p = 0; p < PORTS; p++)
        if (cpl_credit[p] === 1'b1) begin
          if (trace)
            $display("edge %0d port %0d: completion credit", e, p);
          sb.completion(p, e);
        end
        else if (cpl_credit[p] !== 1'b0)
          fail(e, $sformatf("port %0d: cpl_credit unknown", p));
      sb.completion_deadline(e, CPL_LIMIT);
      if (ctl_phase == 0 && $isunknown(req_ready))
        fail(e, "req_ready unknown");
      if (ctl_phase == 0 && req_ready !== 4'h0 && !ready_allowed())
        fail(e, $sformatf("req_ready %b before every link held its reset sequence credits", req_ready));
      batch_check(e);
      for (int p = 0; p < PORTS; p++)
        if (req_ready[p] === 1'b0 && sb.reset_sequence_done() && sb.port_q[p].size() < REQ_IDS - 1)
          port_stalls++;
      if (sb.outstanding() == 0)
        last_progress = e;
      else if (e - last_progress == STALL_LIMIT)
        fail(e, $sformatf("no command for %0d cycles with %0d elements or requests outstanding",
                          STALL_LIMIT, sb.outstanding()));
    end

    macro_activity(e);

    // credits for the next edge
    foreach (links[l])
      cmd_credit[l] = links[l].credit(e + 1);

    // requests for the next edge
    next_data = req_data;
    for (int p = 0; p < PORTS; p++) begin
      logic          valid;
      logic [127:0]  word;
      bit            taken;
      ports[p].step(ctl_phase == 2 ? 1'b0 : req_ready[p], valid, word, taken);
      next_valid[p] = valid;
      next_data[p * REQ_W +: REQ_W] = word;
      if (taken && started) begin
        if (trace)
          $display("edge %0d port %0d: accepted %h", e + 1, p, word);
        sb.accept(p, word, e + 1);
        last_accept_edge[p] = e + 1;
      end
    end
    req_valid = next_valid;
    req_data  = next_data;
  endfunction

  function automatic bit ready_allowed();
    foreach (links[l])
      if (links[l].granted < 2)
        return 0;
    return 1;
  endfunction

  // A link left outside single-bank mode with nothing to compute and
  // credits in hand must close its batch.
  function automatic void batch_check(longint e);
    foreach (links[l]) begin
      if (links[l].mode != MODE_SB && links[l].reset_seq >= 2 && !sb.compute_outstanding(l) &&
          links[l].credits_at(e) >= 2)
        batch_idle[l]++;
      else
        batch_idle[l] = 0;
      if (batch_idle[l] == BATCH_CLOSE_LIMIT)
        fail(e, $sformatf("link %0d: batch still open in mode %0d %0d cycles after its last compute",
                          l, links[l].mode, BATCH_CLOSE_LIMIT));
    end
  endfunction

  // ----------------------------------------------------------------------
  // fab_clk reset checks
  // ----------------------------------------------------------------------

  int fab_low_cycles = 0;

  always @(negedge fab_clk) begin
    if (fab_rst_n === 1'b0)
      fab_low_cycles++;
    else
      fab_low_cycles = 0;
    if (started && fab_low_cycles > 5 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail_fab(ahb.fab_edge, $sformatf("AHB slave not idle in fab_clk reset: hreadyout %b hresp %b",
                                   ahb_hreadyout, ahb_hresp));
  end

  // ----------------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------------

  initial begin
    #(WATCHDOG_NS * 1.0);
    fail(edge_count, "watchdog: run did not finish");
    report();
  end

  // ----------------------------------------------------------------------
  // Small steps
  // ----------------------------------------------------------------------

  task automatic cycles(int count);
    repeat (count) @(posedge ctl_clk);
  endtask

  task automatic wait_until_idle(int limit);
    int waited;
    waited = 0;
    while ((sb.outstanding() != 0 || ports_busy()) && waited < limit &&
           edge_count - last_progress <= STALL_LIMIT) begin
      @(posedge ctl_clk);
      waited++;
    end
    if (sb.outstanding() != 0 || ports_busy())
      fail(edge_count, $sformatf("not idle after %0d cycles: %0d outstanding", waited, sb.outstanding()));
  endtask

  function automatic bit ports_busy();
    foreach (ports[p])
      if (ports[p].busy())
        return 1;
    return 0;
  endfunction

  task automatic wait_reset_sequence();
    int waited;
    waited = 0;
    while (!sb.reset_sequence_done() && waited < 400) begin
      @(posedge ctl_clk);
      waited++;
    end
    if (!sb.reset_sequence_done())
      fail(edge_count, "link reset sequence not seen after reset");
  endtask

  // asynchronous reset inputs change a quarter period after an edge
  task automatic ctl_reset_assert();
    @(posedge ctl_clk);
    #(period_ns / 4.0);
    ctl_rst_n = 1'b0;
    ctl_assert_edge = edge_count;
    ctl_phase = 1;
    foreach (links[l])
      links[l].hold_off();
  endtask

  task automatic ctl_reset_release();
    @(posedge ctl_clk);
    #(period_ns / 4.0);
    ctl_rst_n = 1'b1;
    ctl_phase = 0;
    foreach (links[l])
      links[l].reset_end(edge_count + 1);
  endtask

  task automatic fab_reset_assert();
    @(posedge fab_clk);
    #(FAB_PERIOD_NS / 4.0);
    fab_rst_n = 1'b0;
  endtask

  task automatic fab_reset_release();
    @(posedge fab_clk);
    #(FAB_PERIOD_NS / 4.0);
    fab_rst_n = 1'b1;
  endtask

  task automatic start();
    ctl_reset_assert();
    fab_reset_assert();
    cycles(RESET_CYCLES);
    fab_reset_release();
    ctl_reset_release();
    wait_reset_sequence();
    ahb.checking = 1;
    cycles(8);
  endtask

  // ----------------------------------------------------------------------
  // Register access
  // ----------------------------------------------------------------------

  task automatic ahb_write(logic [31:0] addr, logic [31:0] data);
    logic [31:0] unused;
    int          resp;
    ahb.transfer(1'b1, addr, data, unused, resp);
    if (resp != 0)
      fail_fab(ahb.fab_edge, $sformatf("AHB write %h: response %0d", addr, resp));
  endtask

  task automatic ahb_expect(logic [31:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    int          resp;
    ahb.transfer(1'b0, addr, '0, data, resp);
    if (resp != 0)
      fail_fab(ahb.fab_edge, $sformatf("AHB read %s: response %0d", what, resp));
    else if (data !== expected)
      fail_fab(ahb.fab_edge, $sformatf("AHB read %s: %h, expected %h", what, data, expected));
  endtask

  function automatic logic [31:0] table_addr(int channel, int region, int half);
    return 32'h8000 + 32'(channel) * 32'h800 + 32'(region) * 8 + 32'(half) * 4;
  endfunction

  task automatic table_write(int channel, int region, logic [63:0] value);
    ahb_write(table_addr(channel, region, 0), value[31:0]);
    sb.holding[channel] = value[31:0];
    sb.table_begin(channel, region, value);
    ahb_write(table_addr(channel, region, 1), value[63:32]);
    sb.table_end(channel, region);
  endtask

  task automatic table_expect(int channel, int region);
    ahb_expect(table_addr(channel, region, 0), sb.table_value[channel][region][31:0],
               $sformatf("table %0d/%0d half 0", channel, region));
    ahb_expect(table_addr(channel, region, 1), sb.table_value[channel][region][63:32],
               $sformatf("table %0d/%0d half 1", channel, region));
  endtask

  task automatic write_chan_shift(int shift);
    ahb_write(32'h0004, 32'(shift));
    sb.chan_shift = shift;
  endtask

  // region 0 is pseudo-channel 0 and region 1 pseudo-channel 1, every bank
  task automatic default_tables(int channels_mask);
    for (int c = 0; c < CHANNELS; c++)
      if (channels_mask[c]) begin
        table_write(c, 0, make_table(16'h0100 * c, 0, 4'hF, 0, 0, 0, 8'h20 + c, '0));
        table_write(c, 1, make_table(16'h0180 * c, 0, 4'hF, 1, 0, 1, 8'h40 + c, 28'h5A5_0000));
      end
  endtask

  // ----------------------------------------------------------------------
  // Unmapped transfers
  // ----------------------------------------------------------------------

  // Entry 0/64 (0x8200 and 0x8204) and ADU_CTRL are what an unmapped
  // write reaches if the decode drops address bit 14 or 15.
  localparam int          ALIAS_CHANNEL = 0;
  localparam int          ALIAS_REGION  = 64;
  localparam logic [63:0] ALIAS_ENTRY   = 64'h0A5A_0055_0000_0F00;

  // a read and a write in each unmapped range
  function automatic bit unmapped_write(int index);
    return index % 2 == 1;
  endfunction

  function automatic logic [31:0] unmapped_addr(int index);
    case (index % 4)
      0:       return 32'h0000_7FFC;
      1:       return 32'h0000_4204;
      2:       return 32'h0000_C000;
      default: return 32'h0000_C200;
    endcase
  endfunction

  function automatic string cycles_text(logic [33:0] seen [$]);
    string text;
    text = "";
    foreach (seen[i])
      text = {text, $sformatf(" %b%b/%h", seen[i][33], seen[i][32], seen[i][31:0])};
    return seen.size() == 0 ? " none" : text;
  endfunction

  // hreadyout, hresp and hrdata of an ERROR after the given wait states
  function automatic bit error_after(logic [33:0] seen [$], int waits);
    if (seen.size() != waits + 2)
      return 0;
    for (int i = 0; i < waits; i++)
      if (seen[i] !== {2'b00, 32'h0})
        return 0;
    return seen[waits] === {2'b01, 32'h0} && seen[waits + 1] === {2'b11, 32'h0};
  endfunction

  function automatic void expect_error(string what, logic [33:0] seen [$], int waits_min, int waits_max);
    logic [33:0] specified [$];
    if (trace)
      $display("fab_clk edge %0d: %s: cycles%s", ahb.fab_edge, what, cycles_text(seen));
    for (int waits = waits_min; waits <= waits_max; waits++)
      if (error_after(seen, waits))
        return;
    if (waits_min == waits_max) begin
      for (int i = 0; i < waits_min; i++)
        specified.push_back({2'b00, 32'h0});
      specified.push_back({2'b01, 32'h0});
      specified.push_back({2'b11, 32'h0});
      fail_fab(ahb.fab_edge, $sformatf("%s: cycles%s, specified%s", what, cycles_text(seen),
                                       cycles_text(specified)));
    end else
      fail_fab(ahb.fab_edge, $sformatf("%s: cycles%s, specified ERROR after %0d to %0d wait states, hrdata 0",
                                       what, cycles_text(seen), waits_min, waits_max));
  endfunction

  // One wait state, then the two ERROR cycles, hrdata 0 in all three. A
  // transfer taken at edge F after fab_rst_n rises waits one cycle more.
  task automatic unmapped(bit write, logic [31:0] addr, string when, int waits = 1);
    logic [31:0] data;
    int          resp;
    ahb.transfer(write, addr, 32'hFFFF_FFFF, data, resp);
    expect_error($sformatf("unmapped %s %h%s", write ? "write" : "read", addr, when == "" ? "" : {" ", when}),
                 ahb.cycles_seen, waits, waits);
  endtask

  // F is the first edge that samples fab_rst_n high, and the slave runs
  // from F + 2
  function automatic void expect_taken(longint first_edge, int offset);
    if (ahb.taken_edge != first_edge + offset)
      fail_fab(ahb.fab_edge, $sformatf("bench: transfer taken at F + %0d, meant F + %0d",
                                       ahb.taken_edge - first_edge, offset));
  endfunction

  // called as fab_rst_n rises
  task automatic unmapped_from(int index, longint first_edge, int offset, string when);
    repeat (offset) @(posedge fab_clk);
    unmapped(unmapped_write(index), unmapped_addr(index), $sformatf("taken at F + %0d %s", offset, when),
             offset == 0 ? 2 : 1);
    expect_taken(first_edge, offset);
  endtask

  task automatic fab_reset_pulse(output longint first_edge);
    fab_reset_assert();
    repeat (RESET_CYCLES) @(posedge fab_clk);
    fab_reset_release();
    first_edge = ahb.fab_edge + 1;
  endtask

  // After a ctl_clk reset the slave answers ERROR until it has seen the
  // release, so ADU_ID is read until it completes with OKAY, and the
  // unmapped transfer is taken at the edge that completes that read.
  task automatic unmapped_after_id(int index, string when);
    logic [31:0] id;
    logic [31:0] data;
    int          id_resp;
    int          resp;
    int          tries;
    tries = 0;
    do begin
      ahb.pair(1'b0, 32'h0000_0000, '0, unmapped_write(index), unmapped_addr(index), 32'hFFFF_FFFF,
               id, id_resp, data, resp);
      tries++;
    end while (id_resp == AHB_ERROR && tries < 40);
    if (id_resp != AHB_OKAY) begin
      fail_fab(ahb.fab_edge, $sformatf("ADU_ID %s: response %0d after %0d tries", when, id_resp, tries));
      return;
    end
    if (id !== SPECIFIED_ADU_ID)
      fail_fab(ahb.fab_edge, $sformatf("ADU_ID %s: %h, expected %h", when, id, SPECIFIED_ADU_ID));
    $display("ADU_ID %s read with OKAY at try %0d", when, tries);
    expect_error($sformatf("unmapped %s %h taken as ADU_ID completes %s", unmapped_write(index) ? "write" : "read",
                           unmapped_addr(index), when), ahb.cycles_seen, 1, 1);
  endtask

  // Entry 0/64 holds a known value and the holding register of its
  // partition a new half 0 ahead of unmapped writes.
  task automatic alias_prepare(logic [31:0] low_half);
    table_write(ALIAS_CHANNEL, ALIAS_REGION, ALIAS_ENTRY);
    ahb_write(table_addr(ALIAS_CHANNEL, ALIAS_REGION, 0), low_half);
    sb.holding[ALIAS_CHANNEL] = low_half;
  endtask

  // Neither the entry, nor ADU_CTRL, nor the holding register took an
  // unmapped write. The holding register is 0 after a ctl_clk reset.
  task automatic alias_expect(logic [31:0] high_half, string when);
    string entry;
    entry = $sformatf("table %0d/%0d", ALIAS_CHANNEL, ALIAS_REGION);
    ahb_expect(table_addr(ALIAS_CHANNEL, ALIAS_REGION, 0), sb.table_value[ALIAS_CHANNEL][ALIAS_REGION][31:0],
               $sformatf("%s half 0 %s", entry, when));
    ahb_expect(table_addr(ALIAS_CHANNEL, ALIAS_REGION, 1), sb.table_value[ALIAS_CHANNEL][ALIAS_REGION][63:32],
               $sformatf("%s half 1 %s", entry, when));
    ahb_expect(32'h0000_0004, 32'(sb.chan_shift), $sformatf("ADU_CTRL %s", when));
    ahb_write(table_addr(ALIAS_CHANNEL, ALIAS_REGION, 1), high_half);
    sb.table_set(ALIAS_CHANNEL, ALIAS_REGION, {high_half, sb.holding[ALIAS_CHANNEL]});
    ahb_expect(table_addr(ALIAS_CHANNEL, ALIAS_REGION, 0), sb.holding[ALIAS_CHANNEL],
               $sformatf("%s half 0 from the holding register %s", entry, when));
    ahb_expect(table_addr(ALIAS_CHANNEL, ALIAS_REGION, 1), high_half, $sformatf("%s half 1 %s", entry, when));
  endtask

  // ----------------------------------------------------------------------
  // ADU_STATUS
  // ----------------------------------------------------------------------

  // The ends of both unmapped ranges. The slave ignores hsize and
  // ahb_haddr[1:0], so 0x7FFF and 0xFFFF are word transfers at 0x7FFC and
  // 0xFFFC.
  function automatic logic [31:0] unmapped_end(int index);
    case (index % 4)
      0:       return 32'h0000_000C;
      1:       return 32'h0000_7FFF;
      2:       return 32'h0000_C000;
      default: return 32'h0000_FFFF;
    endcase
  endfunction

  // Index 2k is a read and 2k + 1 a write at end k
  function automatic string unmapped_text(int index);
    return $sformatf("unmapped %s %h", unmapped_write(index) ? "write" : "read", unmapped_end(index / 2));
  endfunction

  function automatic string status_text(bit write, logic [31:0] wdata, string when);
    if (write)
      return $sformatf("ADU_STATUS write %h %s", wdata, when);
    return $sformatf("ADU_STATUS read %s", when);
  endfunction

  // Wait states, then OKAY with the register in hrdata, for a read and a
  // write alike
  function automatic bit expect_status(string what, logic [33:0] seen [$], int waits, logic value);
    logic [33:0] specified [$];
    bit          same;
    for (int i = 0; i < waits; i++)
      specified.push_back({2'b00, 32'h0});
    specified.push_back({2'b10, 31'h0, value});
    same = seen.size() == specified.size();
    foreach (specified[i])
      if (same && seen[i] !== specified[i])
        same = 0;
    if (!same)
      fail_fab(ahb.fab_edge, $sformatf("%s: cycles%s, specified%s", what, cycles_text(seen),
                                       cycles_text(specified)));
    return same;
  endfunction

  // Each ADU_STATUS case carries ok and stops at its first failed check,
  // so that a slave without the register gives one message a case.
  task automatic status_access(inout bit ok, input bit write, input logic [31:0] wdata, input logic value,
                               input string when, input int waits = 1);
    logic [31:0] data;
    int          resp;
    if (!ok)
      return;
    ahb.transfer(write, STATUS_ADDR, wdata, data, resp);
    ok = expect_status(status_text(write, wdata, when), ahb.cycles_seen, waits, value);
  endtask

  // ERROR after the given wait states, while the ctl_clk side is in reset
  task automatic status_refused(inout bit ok, input bit write, input logic [31:0] wdata, input string when,
                                input int waits);
    logic [31:0] data;
    int          resp;
    int          errors_before;
    if (!ok)
      return;
    errors_before = errors;
    ahb.transfer(write, STATUS_ADDR, wdata, data, resp);
    expect_error(status_text(write, wdata, when), ahb.cycles_seen, waits, waits);
    ok = errors == errors_before;
  endtask

  task automatic status_set(inout bit ok, input int index, input string when, input int waits = 1);
    int errors_before;
    if (!ok)
      return;
    errors_before = errors;
    unmapped(unmapped_write(index), unmapped_end(index / 2), when, waits);
    ok = errors == errors_before;
  endtask

  // set, read back, clear and read again
  task automatic status_set_clear(inout bit ok, input int index, input string when);
    string what;
    what = $sformatf("after %s%s", unmapped_text(index), when == "" ? "" : {" ", when});
    status_set(ok, index, when);
    status_access(ok, 1'b0, '0, 1'b1, what);
    status_access(ok, 1'b1, 32'h0000_0001, 1'b1, what);
    status_access(ok, 1'b0, '0, 1'b0, {what, " and a clearing write"});
  endtask

  // UNMAPPED is set ahead of a clearing write, and the unmapped transfer
  // behind it is taken at the edge that completes it (pipelined) or one
  // edge later. The clear comes first, so UNMAPPED reads 1 afterwards.
  task automatic status_clear_then_set(inout bit ok, input int index, input bit pipelined);
    logic [31:0] data;
    logic [31:0] second_data;
    int          resp;
    int          second_resp;
    int          errors_before;
    longint      write_edge;
    string       what;
    status_set(ok, (index + 1) % 8, "ahead of a clearing write");
    if (!ok)
      return;
    what   = $sformatf("%s taken %s a clearing write", unmapped_text(index),
                       pipelined ? "as it completes" : "in the cycle after");
    errors_before = errors;
    if (pipelined) begin
      ahb.pair(1'b1, STATUS_ADDR, 32'h0000_0001, unmapped_write(index), unmapped_end(index / 2), 32'hFFFF_FFFF,
               data, resp, second_data, second_resp);
      ok = expect_status(status_text(1'b1, 32'h0000_0001, {"ahead of ", what}), ahb.first_cycles_seen, 1, 1'b1);
      if (ok)
        expect_error(what, ahb.cycles_seen, 1, 1);
    end else begin
      ahb.transfer(1'b1, STATUS_ADDR, 32'h0000_0001, data, resp);
      write_edge = ahb.taken_edge;
      ok = expect_status(status_text(1'b1, 32'h0000_0001, {"ahead of ", what}), ahb.cycles_seen, 1, 1'b1);
      if (ok) begin
        unmapped(unmapped_write(index), unmapped_end(index / 2), "in the cycle after a clearing write");
        if (ahb.taken_edge != write_edge + 3)
          fail_fab(ahb.fab_edge, $sformatf("bench: %s taken %0d edges after the write, meant 3", what,
                                           ahb.taken_edge - write_edge));
      end
    end
    ok = ok && errors == errors_before;
    status_access(ok, 1'b0, '0, 1'b1, {"after ", what});
  endtask

  // After a ctl_clk reset the slave answers ERROR until it has seen the
  // release, so ADU_ID is read until it completes with OKAY, and the
  // ADU_STATUS transfer is taken at the edge that completes that read. A
  // write here must leave bit 0 clear, because a try that ends with ADU_ID
  // in ERROR may still complete the write with OKAY.
  task automatic status_after_id(inout bit ok, input bit write, input logic [31:0] wdata, input logic value,
                                 input string when);
    logic [31:0] id;
    logic [31:0] data;
    int          id_resp;
    int          resp;
    int          tries;
    if (!ok)
      return;
    tries = 0;
    do begin
      ahb.pair(1'b0, 32'h0000_0000, '0, write, STATUS_ADDR, wdata, id, id_resp, data, resp);
      tries++;
    end while (id_resp == AHB_ERROR && tries < 40);
    if (id_resp != AHB_OKAY) begin
      fail_fab(ahb.fab_edge, $sformatf("ADU_ID %s: response %0d after %0d tries", when, id_resp, tries));
      ok = 0;
      return;
    end
    $display("ADU_ID %s read with OKAY at try %0d", when, tries);
    ok = expect_status(status_text(write, wdata, {"taken as ADU_ID completes ", when}), ahb.cycles_seen, 1, value);
  endtask

  // Called as fab_rst_n rises. A transfer at F or F + 1 is held until F + 2
  // and then reads 0, the reset value.
  task automatic status_from(inout bit ok, input bit write, input logic [31:0] wdata, input longint first_edge,
                             input int offset, input string when);
    if (!ok)
      return;
    repeat (offset) @(posedge fab_clk);
    status_access(ok, write, wdata, 1'b0, $sformatf("taken at F + %0d %s", offset, when), offset == 0 ? 2 : 1);
    expect_taken(first_edge, offset);
  endtask

  // ----------------------------------------------------------------------
  // Request builders
  // ----------------------------------------------------------------------

  // burst index of a bank, row and column under the default tables
  function automatic logic [39:0] burst_at(int bank, int row, int column);
    return (40'(row) << 10) | (40'(bank) << 6) | 40'(column);
  endfunction

  function automatic logic [127:0] normal_req(int channel, logic [39:0] burst, int region,
                                              int tag, bit write = 0);
    return make_request(address_of(channel, burst, sb.chan_shift), region, tag & 8'hFF,
                        write ? 1 : 0, 0, 0, 0, tag);
  endfunction

  // The stride is in address bytes. A multiple of 2^(shift+3) keeps the
  // channel.
  function automatic logic [127:0] compute_req(int channel, logic [39:0] burst, int region,
                                               int count, longint stride, int operation, int tag);
    return make_request(address_of(channel, burst, sb.chan_shift), region, tag & 8'hFF,
                        8 + operation, 0, count, stride, tag);
  endfunction

  function automatic logic [127:0] allch_req(logic [39:0] burst, int region, int tag);
    return make_request(address_of(0, burst, sb.chan_shift), region, tag & 8'hFF,
                        8 + (tag % 8), 1, 0, 0, tag);
  endfunction

  // 64 bursts of local address, one bank on
  function automatic longint bank_stride();
    return sb.chan_shift <= 11 ? longint'(1) << 14 : longint'(1) << 11;
  endfunction

  // random request to regions 0 and 1
  function automatic logic [127:0] random_req(int tag, int allch_percent);
    int          channel;
    int          region;
    logic [39:0] burst;
    int          pick;
    int          bank;
    int          row;
    int          column;
    int          count;
    int          operation;
    channel = rng.below(CHANNELS);
    region  = rng.below(2);
    bank    = rng.below(BANKS);
    row     = rng.below(4);
    column  = rng.below(8);
    burst   = burst_at(bank, row, column);
    pick    = rng.below(100);
    if (pick < allch_percent)
      return allch_req(burst, region, tag);
    else if (pick < allch_percent + 25) begin
      longint stride;
      case (rng.below(4))
        0:       stride = bank_stride();
        1:       stride = longint'(1) << sb.chan_shift;
        2:       stride = 32;
        default: stride = longint'(rng.range(0, 64)) << (sb.chan_shift + 3);
      endcase
      count     = rng.below(6);
      operation = rng.below(8);
      return compute_req(channel, burst, region, count, stride, operation, tag);
    end else if (pick < allch_percent + 30) begin
      // ALLCH on a normal request is ignored
      longint junk;
      operation = rng.below(2);
      count     = rng.below(4096);
      junk      = longint'(rng.next());
      return make_request(address_of(channel, burst, sb.chan_shift), region, tag & 8'hFF,
                          operation, 1, count, junk, tag);
    end else
      return normal_req(channel, burst, region, tag, rng.chance(30));
  endfunction

  // ----------------------------------------------------------------------
  // Credit control
  // ----------------------------------------------------------------------

  // Leave a link holding no credit: stop returning credits and let the
  // block spend the ones it holds on reads to bank 15.
  task automatic starve(int link, int port);
    int held;
    links[link].manual = 1;
    cycles(4);
    held = links[link].usable + links[link].pulses.size();
    for (int i = 0; i < held; i++)
      ports[port].push(normal_req(link / 2, burst_at(15, 16'h3F0, i), link % 2, 16'hE000 + i));
    for (int waited = 0; waited < 200 && links[link].credits_at(edge_count) != 0; waited++)
      cycles(1);
    cycles(4);
  endtask

  task automatic grant(int link, int count, int gap);
    for (int i = 0; i < count; i++) begin
      links[link].pulse_once();
      cycles(gap);
    end
  endtask

  // ----------------------------------------------------------------------
  // Test: workload
  // ----------------------------------------------------------------------

  localparam int MEASURE_CYCLES   = 2000;
  localparam int STREAM_REQUESTS  = 2200;
  localparam int BACKLOG_REQUESTS = 600;
  localparam int BACKLOG_DEPTH    = 4;
  localparam int BACKLOG_LINK     = 0;
  localparam int ENQUEUE_CYCLES   = 80;
  localparam int HOLD_LIMIT       = 400;
  localparam int REFILL_GAP       = 100;

  // Entries that each bank queue of a link holds, counted from the
  // requests accepted and the commands issued. An element accepted
  // ENQUEUE_CYCLES ago has reached its queue: the channel takes one element
  // a cycle, the four ports' 64 request IDs leave at most 63 elements
  // ahead of it, and the rest of its path is nine edges.
  function automatic bit backlog_reached(int link, int depth);
    int queued [BANKS];
    foreach (queued[b])
      queued[b] = 0;
    foreach (sb.link_q[link][i])
      if (sb.link_q[link][i].kind == CLASS_NORMAL &&
          edge_count - sb.link_q[link][i].accept_edge >= ENQUEUE_CYCLES)
        queued[sb.link_q[link][i].bank]++;
    foreach (queued[b])
      if (queued[b] < depth)
        return 0;
    return 1;
  endfunction

  // Macro counts of one edge, added up while measuring
  function automatic void macro_activity(longint e);
    bit refilled;
    refilled = macro_reads[refill_partition][refill_macro] != access_seen_reads[refill_partition][refill_macro];
    foreach (macro_reads[c, m]) begin
      if (measuring) begin
        access_reads[c][m]  += macro_reads[c][m] - access_seen_reads[c][m];
        access_writes[c][m] += macro_writes[c][m] - access_seen_writes[c][m];
      end
      access_seen_reads[c][m]  = macro_reads[c][m];
      access_seen_writes[c][m] = macro_writes[c][m];
    end
    if (measuring)
      access_cycles++;

    // refills throughout the backlog interval
    if (!(measuring && refill_watch))
      return;
    if (refilled)
      last_refill = e;
    else if (e - last_refill == REFILL_GAP)
      assert_fail(e, $sformatf("no read of the %s macro of u_chan%0d in %0d cycles of the backlog interval",
                               macro_name(refill_macro), refill_partition, REFILL_GAP));
  endfunction

  // Commands on each streamed link over MEASURE_CYCLES, and the macro
  // activity of their partitions
  task automatic measure(string interval, int stream_links [$], output int fewest);
    bit shown [CHANNELS];

    foreach (measure_count[l])
      measure_count[l] = 0;
    foreach (access_reads[c, m]) begin
      access_reads[c][m]  = 0;
      access_writes[c][m] = 0;
    end
    access_cycles = 0;
    last_refill   = edge_count;
    measuring     = 1;
    cycles(MEASURE_CYCLES);
    measuring     = 0;

    foreach (ports[p])
      if (!ports[p].busy())
        fail(edge_count, $sformatf("bench: port %0d ran out of requests before the end of the %s interval",
                                   p, interval));

    fewest = 1 << 30;
    foreach (stream_links[i]) begin
      int link;
      int rate;
      link = stream_links[i];
      rate = int'(measure_count[link] * 1000 / MEASURE_CYCLES);
      $display("%s interval, link %0d: %0d commands in %0d cycles", interval, link,
               measure_count[link], MEASURE_CYCLES);
      if (rate < fewest)
        fewest = rate;
    end

    // access rates for the power record
    foreach (shown[c])
      shown[c] = 0;
    if (macro_watch)
      foreach (stream_links[i]) begin
        int partition;
        partition = stream_links[i] / 2;
        if (!shown[partition])
          for (int m = 0; m < MACROS; m++)
            $display("ACCESS u_chan%0d %s reads=%.3f writes=%.3f per_cycle interval=%s cycles=%0d",
                     partition, macro_name(m), real'(access_reads[partition][m]) / real'(access_cycles),
                     real'(access_writes[partition][m]) / real'(access_cycles), interval, access_cycles);
        shown[partition] = 1;
      end
  endtask

  task automatic test_workload();
    int      stream_links [$];
    int      channel;
    bit      backlog;
    string   backlog_text;
    longint  hold_start;
    longint  first_edge;
    int      fewest;
    int      backlog_rate;

    backlog = 1;
    if ($value$plusargs("backlog=%s", backlog_text))
      backlog = backlog_text != "off";

    for (int p = 0; p < PORTS; p++) begin
      channel = 2 * p + 1;
      stream_links.push_back(2 * channel + p % 2);
      links[stream_links[p]].slots = 2;
      links[stream_links[p]].set_delay(40, 40);
    end
    start();
    foreach (stream_links[p])
      links[stream_links[p]].withhold = 1;

    for (int p = 0; p < PORTS; p++)
      table_write(2 * p + 1, p, make_table(16'h1000 * p, 0, 4'hF, 0, 0, p % 2, 8'h10 + p, '0));
    default_tables(8'h01);
    cycles(50);

    // Stream: each port into its own partition and pseudo-channel. Request
    // i goes to bank i mod 16, and each bank's bursts are sequential.
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < STREAM_REQUESTS; i++)
        ports[p].push(normal_req(2 * p + 1, burst_at(i % BANKS, i / 1024, (i / BANKS) % 64), p, i));

    // credits held while the queues back up
    cycles(10 + 16);
    foreach (stream_links[p]) begin
      links[stream_links[p]].set_delay(0, 0);
      links[stream_links[p]].withhold = 0;
      links[stream_links[p]].add_slots(14);
    end
    first_edge = edge_count + 3;
    while (edge_count < first_edge)
      cycles(1);
    measure("stream", stream_links, fewest);
    wait_until_idle(DRAIN_LIMIT);

    // Backlog: all four ports into pseudo-channel 0 of channel 0. A port
    // holds at most 16 requests, so only one pseudo-channel can be given
    // four entries in each of its 16 bank queues. The ports cycle through
    // the banks together, and each bank's bursts are sequential.
    starve(BACKLOG_LINK, 0);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < BACKLOG_REQUESTS; i++)
        ports[p].push(normal_req(0, burst_at((PORTS * i + p) % BANKS, i / 256, (i / PORTS) % 64), 0,
                                 16'h8000 + i));

    // Credits held until every bank queue holds four entries, three of
    // them in the queue macro at W = 1, then returned as soon as used
    hold_start = edge_count;
    if (backlog) begin
      while (!backlog_reached(BACKLOG_LINK, BACKLOG_DEPTH) && edge_count - hold_start < HOLD_LIMIT)
        cycles(1);
      if (!backlog_reached(BACKLOG_LINK, BACKLOG_DEPTH))
        fail(edge_count, $sformatf("bench: bank queues of link %0d below %0d entries after %0d cycles",
                                   BACKLOG_LINK, BACKLOG_DEPTH, HOLD_LIMIT));
    end else
      cycles(16);
    $display("link %0d credits held for %0d cycles", BACKLOG_LINK, edge_count - hold_start);
    links[BACKLOG_LINK].automatic_return(16);

    first_edge = edge_count + 3;
    while (edge_count < first_edge)
      cycles(1);
    refill_partition = BACKLOG_LINK / 2;
    refill_macro     = 2 * (BACKLOG_LINK % 2);
    refill_watch     = macro_watch;
    measure("backlog", '{BACKLOG_LINK}, backlog_rate);
    refill_watch     = 0;
    if (backlog_rate < fewest)
      fewest = backlog_rate;

    if (!macro_watch) begin
      if ($test$plusargs("macro_watch"))
        fail(edge_count, "bench: +macro_watch given, but adu_macro_watch is not in the build");
      else
        $display("macro watch not in this build: no ACCESS lines and no refill check");
    end

    $display("FIGURE cmd_per_kcycle %0d", fewest);
    if (fewest < 990)
      fail(edge_count, $sformatf("throughput %0d commands per 1,000 cycles, below 990", fewest));
  endtask

  // ----------------------------------------------------------------------
  // Test: latency on every link
  // ----------------------------------------------------------------------

  // The command counted is the first of its kind on the link from
  // after_edge on, so a second compute of one batch can be told apart.
  task automatic check_latency(string what, int port, int link, int kind, int expected,
                               longint after_edge = -1);
    longint accepted;
    longint since;
    longint issued;
    accepted = last_accept_edge[port];
    since    = after_edge > accepted ? after_edge : accepted;
    for (int waited = 0; waited < 60 && kind_edge[link][kind] < since; waited++)
      cycles(1);
    issued = kind_edge[link][kind];
    if (issued < since) begin
      fail(edge_count, $sformatf("latency %s: no command", what));
      return;
    end
    $display("LATENCY %s %0d edges", what, issued - accepted);
    if (issued - accepted > LATENCY_LIMIT)
      fail(issued, $sformatf("latency %s: %0d edges, above %0d", what, issued - accepted, LATENCY_LIMIT));
    else if (issued - accepted != expected)
      fail(issued, $sformatf("latency %s: %0d edges, specified %0d", what, issued - accepted, expected));
  endtask

  task automatic test_latency();
    start();
    default_tables(8'hFF);
    cycles(20);
    if (req_ready !== 4'hF)
      fail(edge_count, $sformatf("req_ready %b with nothing outstanding", req_ready));

    foreach (kind_edge[l, k])
      kind_edge[l][k] = -1;

    // A second compute that reaches the open batch has no switch to wait
    // for, so it takes the path of a normal request.
    for (int l = 0; l < LINKS; l++) begin
      longint opened;

      ports[0].push(normal_req(l / 2, burst_at(3, 5, 9), l % 2, 16'h0700 + l));
      cycles(2);
      check_latency($sformatf("normal link %0d", l), 0, l, KIND_SINGLE, 10);
      cycles(20);

      ports[0].push(compute_req(l / 2, burst_at(4, 5, 1), l % 2, 0, 0, 3, 16'h0720 + l));
      cycles(6);
      ports[1].push(compute_req(l / 2, burst_at(8, 5, 2), l % 2, 0, 0, 5, 16'h0740 + l));
      check_latency($sformatf("compute link %0d", l), 0, l, KIND_COMPUTE, 12);
      opened = kind_edge[l][KIND_COMPUTE];
      cycles(2);
      check_latency($sformatf("compute in open batch link %0d", l), 1, l, KIND_COMPUTE, 10, opened + 1);
      cycles(40);
    end

    ports[0].push(allch_req(burst_at(6, 2, 3), 0, 16'h0702));
    cycles(2);
    check_latency("all-channel", 0, 14, KIND_ALLCH, 14);
    cycles(20);
  endtask

  // ----------------------------------------------------------------------
  // Test: registers and table changes in flight
  // ----------------------------------------------------------------------

  task automatic test_registers();
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] old_entry;
    logic [63:0] new_entry;
    logic [31:0] data;
    logic [31:0] second_data;
    int          resp;
    int          second_resp;
    bit          ok;
    logic [31:0] aliases [10] = '{32'h0000_4008, 32'h0000_000C, 32'h0000_0200, 32'h0000_0204,
                                  32'h0000_4004, 32'h0000_4200, 32'h0000_4204, 32'h0000_C004,
                                  32'h0000_C200, 32'h5A5A_C204};

    start();

    // identifier and control
    ahb_expect(32'h0000_0000, 32'h4144_5503, "ADU_ID");
    ahb_expect(32'h5A5A_0000, SPECIFIED_ADU_ID, "ADU_ID with upper address bits");
    ahb_expect(32'h0000_0004, 32'(CHAN_SHIFT_RESET), "ADU_CTRL after reset");
    ok = 1;
    status_access(ok, 1'b0, '0, 1'b0, "after reset");

    // holding register 0 after reset
    ahb_write(table_addr(5, 150, 1), 32'h0BAD_F00D);
    sb.table_set(5, 150, {32'h0BAD_F00D, 32'h0});
    table_expect(5, 150);

    // ADU_ID ignores writes with OKAY
    ahb_write(32'h0000_0000, 32'h0);
    ahb_write(32'hFFFF_0000, 32'hFFFF_FFFF);
    ahb_expect(32'h0000_0000, SPECIFIED_ADU_ID, "ADU_ID after writes to it");
    ahb_expect(32'h0000_0004, 32'(CHAN_SHIFT_RESET), "ADU_CTRL after writes to ADU_ID");

    ahb_write(32'h0000_0004, 32'hFFFF_FFEC);
    ahb_expect(32'h0000_0004, 32'h0000_000C, "ADU_CTRL");
    ahb_write(32'h0000_0004, 32'(CHAN_SHIFT_RESET));
    ahb_expect(32'h0000_0004, 32'(CHAN_SHIFT_RESET), "ADU_CTRL restored");

    // unmapped reads at the ends of both ranges
    unmapped(0, 32'h0000_000C, "");
    unmapped(0, 32'h0000_0100, "");
    unmapped(0, 32'h0000_7FFC, "");
    unmapped(0, 32'h0000_C000, "");
    unmapped(0, 32'h0000_FFFC, "");
    unmapped(0, 32'h5A5A_C000, "");

    // unmapped writes between the halves of a table write
    alias_prepare(32'h1111_1111);
    foreach (aliases[i])
      unmapped(1, aliases[i], "between table halves");
    alias_expect(32'h3333_3333, "after unmapped writes");

    // IDLE and BUSY with hsel high are not taken, also in the second
    // ERROR cycle of an unmapped transfer
    ahb.beat(HTRANS_IDLE, 32'h0000_0008, 1'b0, '0);
    ahb.beat(HTRANS_BUSY, 32'h0000_C000, 1'b0, '0);
    ahb.beat(HTRANS_IDLE, 32'h0000_0004, 1'b1, 32'hFFFF_FFFF);
    ahb.beat(HTRANS_BUSY, 32'h0000_0004, 1'b1, 32'hFFFF_FFFF);
    ahb.transfer_then_beat(1'b0, 32'h0000_C000, '0, HTRANS_IDLE, 32'h0000_0008, data, resp);
    expect_error("unmapped read 0000c000 with IDLE in its second ERROR cycle", ahb.cycles_seen, 1, 1);
    ahb.transfer_then_beat(1'b1, 32'h0000_000C, 32'hFFFF_FFFF, HTRANS_BUSY, 32'h0000_C000, data, resp);
    expect_error("unmapped write 0000000c with BUSY in its second ERROR cycle", ahb.cycles_seen, 1, 1);
    ahb.transfer_then_beat(1'b1, 32'h0000_C004, 32'hFFFF_FFFF, HTRANS_IDLE, 32'h0000_0004, data, resp);
    expect_error("unmapped write 0000c004 with IDLE in its second ERROR cycle", ahb.cycles_seen, 1, 1);
    ahb_expect(32'h0000_0004, 32'(CHAN_SHIFT_RESET), "ADU_CTRL after IDLE and BUSY writes");

    // back to back: mapped then unmapped, unmapped then mapped, and two
    // unmapped, each second transfer taken as the first completes
    ahb.pair(1'b1, 32'h0000_0004, 32'h0000_000B, 1'b1, 32'h0000_C004, 32'hFFFF_FFFF,
             data, resp, second_data, second_resp);
    if (resp != AHB_OKAY)
      fail_fab(ahb.fab_edge, $sformatf("ADU_CTRL write ahead of an unmapped write: response %0d", resp));
    expect_error("unmapped write 0000c004 taken as an ADU_CTRL write completes", ahb.cycles_seen, 1, 1);
    ahb.pair(1'b0, 32'h0000_0004, '0, 1'b0, 32'h0000_0010, '0, data, resp, second_data, second_resp);
    if (resp != AHB_OKAY || data !== 32'h0000_000B)
      fail_fab(ahb.fab_edge, $sformatf("ADU_CTRL read ahead of an unmapped read: response %0d, %h", resp, data));
    expect_error("unmapped read 00000010 taken as an ADU_CTRL read completes", ahb.cycles_seen, 1, 1);
    ahb.pair(1'b1, 32'h0000_000C, 32'hFFFF_FFFF, 1'b0, 32'h0000_0004, '0, data, resp, second_data, second_resp);
    expect_error("unmapped write 0000000c ahead of an ADU_CTRL read", ahb.first_cycles_seen, 1, 1);
    if (second_resp != AHB_OKAY || second_data !== 32'h0000_000B)
      fail_fab(ahb.fab_edge, $sformatf("ADU_CTRL read taken in the second ERROR cycle: response %0d, %h",
                                       second_resp, second_data));
    ahb.pair(1'b0, 32'h0000_FFFC, '0, 1'b1, 32'h0000_4004, 32'hFFFF_FFFF, data, resp, second_data, second_resp);
    expect_error("unmapped read 0000fffc ahead of an unmapped write", ahb.first_cycles_seen, 1, 1);
    expect_error("unmapped write 00004004 taken in the second ERROR cycle", ahb.cycles_seen, 1, 1);
    ahb_expect(32'h0000_0004, 32'h0000_000B, "ADU_CTRL after unmapped writes");
    ahb_write(32'h0000_0004, 32'(CHAN_SHIFT_RESET));

    // ADU_STATUS: a write of 1 clears UNMAPPED, then set and cleared at
    // each end of both unmapped ranges
    ok = 1;
    status_access(ok, 1'b1, 32'h0000_0001, 1'b1, "after the unmapped transfers above");
    status_access(ok, 1'b0, '0, 1'b0, "after its first clearing write");
    for (int i = 0; i < 8; i++) begin
      ok = 1;
      status_set_clear(ok, i, "");
    end

    // a write of 0 leaves UNMAPPED, bits 31:1 read 0 and ignore writes
    ok = 1;
    status_access(ok, 1'b1, 32'hFFFF_FFFE, 1'b0, "of bits 31:1 while clear");
    status_access(ok, 1'b0, '0, 1'b0, "after a write of bits 31:1");
    status_set(ok, 2, "ahead of writes of 0");
    status_access(ok, 1'b1, 32'h0000_0000, 1'b1, "of 0 while set");
    status_access(ok, 1'b1, 32'hFFFF_FFFE, 1'b1, "of bits 31:1 while set");
    status_access(ok, 1'b0, '0, 1'b1, "after writes of 0");
    status_access(ok, 1'b1, 32'hFFFF_FFFF, 1'b1, "of all ones while set");
    status_access(ok, 1'b0, '0, 1'b0, "after a write of all ones");
    status_access(ok, 1'b1, 32'h0000_0001, 1'b0, "of 1 while clear");
    status_access(ok, 1'b0, '0, 1'b0, "after a write of 1 while clear");

    // a clearing write with an unmapped transfer taken as it completes, and
    // one cycle later
    ok = 1;
    status_clear_then_set(ok, 0, 1);
    status_clear_then_set(ok, 3, 1);
    ok = 1;
    status_clear_then_set(ok, 5, 0);
    status_clear_then_set(ok, 6, 0);

    // the earliest read after an unmapped transfer, taken in its second
    // ERROR cycle
    ok = 1;
    status_access(ok, 1'b1, 32'h0000_0001, 1'b1, "ahead of an unmapped read");
    if (ok) begin
      ahb.pair(1'b0, 32'h0000_0010, '0, 1'b0, STATUS_ADDR, '0, data, resp, second_data, second_resp);
      expect_error("unmapped read 00000010 ahead of an ADU_STATUS read", ahb.first_cycles_seen, 1, 1);
      void'(expect_status("ADU_STATUS read taken in the second ERROR cycle of an unmapped read", ahb.cycles_seen,
                          1, 1'b1));
    end

    // halves: a half-0 write stays in the holding register
    first  = make_table(16'hBEEF, 4'h3, 4'hC, 2, 1, 0, 8'hA5, 28'hA_5A5A5A);
    second = make_table(16'h1234, 4'h9, 4'h6, 1, 0, 1, 8'h3C, 28'h5_A5A5A5);
    table_write(3, 200, first);
    table_expect(3, 200);
    ahb_write(table_addr(3, 200, 0), second[31:0]);
    sb.holding[3] = second[31:0];
    table_expect(3, 200);
    ahb_write(table_addr(3, 200, 1), second[63:32]);
    sb.table_set(3, 200, second);
    table_expect(3, 200);

    // one holding register a partition
    ahb_write(table_addr(2, 201, 0), first[31:0]);
    ahb_write(table_addr(4, 201, 0), second[31:0]);
    ahb_write(table_addr(2, 201, 1), second[63:32]);
    ahb_write(table_addr(4, 201, 1), first[63:32]);
    sb.table_set(2, 201, {second[63:32], first[31:0]});
    sb.table_set(4, 201, {first[63:32], second[31:0]});
    table_expect(2, 201);
    table_expect(4, 201);
    table_expect(3, 200);

    // channel selection under another CHAN_SHIFT
    default_tables(8'hFF);
    write_chan_shift(12);
    for (int i = 0; i < 32; i++)
      ports[i % PORTS].push(normal_req(i % CHANNELS, burst_at(i % BANKS, i, i), i % 2, 16'h1200 + i));
    for (int i = 0; i < 8; i++)
      ports[i % PORTS].push(compute_req(i, burst_at(i, 1, 2), 0, 3, longint'(1) << 12, 2, 16'h1300 + i));
    wait_until_idle(1000);
    write_chan_shift(int'(CHAN_SHIFT_RESET));

    // table write while its region is in flight; bank and pseudo-channel stay
    old_entry = make_table(16'h0200, 0, 4'hF, 0, 0, 0, 8'h55, '0);
    new_entry = make_table(16'h0777, 0, 4'hF, 0, 0, 0, 8'hAA, 28'hF_000000);
    table_write(1, 5, old_entry);
    links[2].set_delay(2, 9);
    for (int i = 0; i < 120; i++)
      ports[i % 2].push(normal_req(1, burst_at(i % 4, i / 16, i % 16), 5, 16'h5000 + i, i % 3 == 0));
    cycles(30);

    // unmapped and ADU_STATUS transfers in mid-traffic
    for (int i = 0; i < 4; i++)
      unmapped(unmapped_write(i), unmapped_addr(i), "in mid-traffic");
    ok = 1;
    for (int i = 0; i < 4; i++)
      status_set_clear(ok, (3 * i) % 8, "in mid-traffic");
    if (sb.outstanding() == 0)
      fail(edge_count, "bench: traffic over before the unmapped and ADU_STATUS transfers");
    table_expect(ALIAS_CHANNEL, ALIAS_REGION);
    ahb_expect(32'h0000_0004, 32'(CHAN_SHIFT_RESET), "ADU_CTRL after unmapped writes in mid-traffic");

    table_write(1, 5, new_entry);
    table_expect(1, 5);
    cycles(10);
    for (int i = 0; i < 20; i++)
      ports[2].push(normal_req(1, burst_at(i % 4, 9, i), 5, 16'h5100 + i));
    wait_until_idle(2000);
    links[2].set_delay(0, 0);
    table_expect(1, 5);
  endtask

  // ----------------------------------------------------------------------
  // Full bank queues
  // ----------------------------------------------------------------------

  // Ten elements to one bank of a link with no credit: eight fill the
  // queue, one is held at the mapper and one at the table read. A last
  // element of another region on the same link then waits at the table
  // port, and the held element must keep the entry that it read.
  task automatic fill_bank(int channel, int pc, int bank, int port, int tag);
    for (int i = 0; i < QUEUE_DEPTH + 2; i++)
      ports[port].push(normal_req(channel, burst_at(bank, 2 + i % 3, i), pc, tag + i, i % 4 == 3));
    ports[port].push(normal_req(channel, burst_at((bank + 5) % BANKS, 4, 7), pc + 2, tag + 16));
  endtask

  // Links must hold no credit on entry. Each round fills one bank on one
  // link of four channels and then lets them drain.
  task automatic full_queues();
    for (int c = 0; c < CHANNELS; c++) begin
      table_write(c, 2, make_table(16'h2000 + 16'h10 * c, 0, 4'hF, 2, 0, 0, 8'h60 + c, 28'h0_3C3C3C));
      table_write(c, 3, make_table(16'h3000 + 16'h10 * c, 0, 4'hF, 3, 0, 1, 8'h70 + c, 28'h0_C3C3C3));
    end

    for (int round = 0; round < 4; round++) begin
      int pc;
      int bank;
      int first;
      pc    = round / 2;
      bank  = pc == 0 ? 0 : BANKS - 1;
      first = round % 2 == 0 ? 0 : 4;
      for (int c = first; c < first + 4; c++)
        fill_bank(c, pc, bank, c % PORTS, 16'h4000 + 16'h100 * round + 16'h20 * c);
      cycles(60);
      for (int c = first; c < first + 4; c++) begin
        links[2 * c + pc].set_delay(0, 0);
        links[2 * c + pc].automatic_return(8);
      end
      wait_until_idle(800);
    end
  endtask

  // ----------------------------------------------------------------------
  // Test: credits at zero and returned when needed
  // ----------------------------------------------------------------------

  // Two switches open the batch, then compute i issues one cycle after
  // compute i - 1 and three cycles after compute i - 2W, which freed the
  // window slot of its bank.
  function automatic void compute_backlog_check(int link, longint first_edge, int count);
    longint expected [$];
    expected.push_back(first_edge);
    expected.push_back(first_edge + 1);
    for (int i = 0; i < count; i++) begin
      longint at;
      longint freed;
      at = expected[expected.size() - 1] + 1;
      if (i >= 2 * WINDOW_DEPTH) begin
        freed = expected[i - 2 * WINDOW_DEPTH + 2];
        if (freed + 3 > at)
          at = freed + 3;
      end
      expected.push_back(at);
    end
    if (track_edges.size() < expected.size()) begin
      fail(edge_count, $sformatf("link %0d: %0d commands of a compute backlog of %0d", link,
                                 track_edges.size(), count));
      return;
    end
    foreach (expected[i]) begin
      logic [1:0] kind;
      kind = i < 2 ? KIND_SWITCH : KIND_COMPUTE;
      if (track_words[i][1:0] != kind || track_edges[i] != expected[i])
        fail(track_edges[i], $sformatf("link %0d: backlog command %0d is %s at edge %0d, specified %s at %0d",
                                       link, i, kind_name(track_words[i][1:0]), track_edges[i],
                                       kind_name(kind), expected[i]));
    end
  endfunction

  task automatic test_credits();
    int      gaps [$];
    longint  pulse_edges [$];

    // every link keeps no credit after its reset sequence
    foreach (links[l]) begin
      links[l].slots = 2;
      links[l].set_delay(400, 400);
    end
    start();
    foreach (links[l])
      links[l].manual = 1;
    default_tables(8'hFF);
    full_queues();

    // link 6 at zero credits with a single-bank backlog
    starve(6, 3);
    for (int i = 0; i < 40; i++)
      ports[i % 3].push(normal_req(3, burst_at(i % 8, 7, i), 0, 16'h6000 + i));
    cycles(60);
    if (links[6].credits_at(edge_count) != 0)
      fail(edge_count, "bench: link 6 still holds credits");

    // each credit is used two edges after its pulse
    gaps = '{1, 1, 2, 3, 1, 4, 2, 1, 5, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 6};
    track_link = 6;
    track_edges.delete();
    track_words.delete();
    tracking = 1;
    foreach (gaps[i]) begin
      links[6].pulse_once();
      cycles(1);
      pulse_edges.push_back(links[6].last_pulse_edge);
      cycles(gaps[i] - 1);
    end
    cycles(8);
    tracking = 0;
    if (track_edges.size() != pulse_edges.size())
      fail(edge_count, $sformatf("link 6: %0d commands for %0d single credits", track_edges.size(), pulse_edges.size()));
    foreach (pulse_edges[i])
      if (i < track_edges.size() && track_edges[i] != pulse_edges[i] + 2)
        fail(track_edges[i], $sformatf("link 6: credit pulsed at edge %0d used at edge %0d, specified %0d",
                                       pulse_edges[i], track_edges[i], pulse_edges[i] + 2));
    links[6].automatic_return(8);
    wait_until_idle(1000);

    // a single-bank backlog drains at the rate of its window
    starve(12, 2);
    model_rows.delete();
    model_columns.delete();
    for (int i = 0; i < 12; i++) begin
      model_rows.push_back(3);
      model_columns.push_back(i);
      ports[2].push(normal_req(6, burst_at(9, 3, i), 0, 16'h6800 + i));
    end
    cycles(40);
    begin_track(12);
    grant(12, 1, 1);
    pulse_edges.delete();
    pulse_edges.push_back(links[12].last_pulse_edge);
    grant(12, 24, 1);
    cycles(20);
    tracking = 0;
    bank_model(-1);
    if (track_edges.size() != model_times.size())
      fail(edge_count, $sformatf("link 12: %0d of %0d backlog commands", track_edges.size(), model_times.size()));
    else
      foreach (model_times[i])
        if (track_edges[i] != pulse_edges[0] + 2 + model_times[i])
          fail(track_edges[i], $sformatf("link 12: backlog command %0d at edge %0d, specified %0d",
                                         i, track_edges[i], pulse_edges[0] + 2 + model_times[i]));
    links[12].automatic_return(8);
    wait_until_idle(1000);

    // A compute backlog that alternates between banks 1 and 9 needs each
    // refill as soon as the refill can be made, so any lost cycle shows.
    starve(12, 2);
    ports[2].push(compute_req(6, burst_at(1, 3, 0), 0, 15, bank_stride() * 8, 4, 16'h6900));
    cycles(40);
    begin_track(12);
    grant(12, 1, 1);
    pulse_edges.delete();
    pulse_edges.push_back(links[12].last_pulse_edge);
    grant(12, 40, 1);
    cycles(10);
    tracking = 0;
    compute_backlog_check(12, pulse_edges[0] + 2, 16);
    links[12].automatic_return(8);
    wait_until_idle(1000);

    // crossbar credits of channel 5 at zero behind a full partition input
    starve(10, 0);
    starve(11, 1);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 16; i++)
        ports[p].push(normal_req(5, burst_at(7, 3, 16 * p + i), 0, 16'h7000 + 16 * p + i));
      for (int i = 0; i < 4; i++)
        ports[p].push(normal_req(p, burst_at(i, 1, p), 1, 16'h7100 + 4 * p + i));
    end
    port_stalls = 0;
    cycles(120);
    $display("port cycles with req_ready low below 15 outstanding, channel 5 held: %0d", port_stalls);
    links[10].automatic_return(8);
    links[11].automatic_return(8);
    wait_until_idle(1500);

    // credits one at a time across every link
    foreach (links[l])
      links[l].set_delay(5, 12);
    for (int i = 0; i < 200; i++)
      ports[i % PORTS].push(normal_req(i % CHANNELS, burst_at(i % BANKS, i % 3, i), (i / 8) % 2, 16'h7800 + i));
    wait_until_idle(2000);
  endtask

  // ----------------------------------------------------------------------
  // Test: ordering cases
  // ----------------------------------------------------------------------

  // Expected commands: kinds, and a column (0 and up), no check (-1), or a
  // switch to mode m (-2 - m).
  logic [1:0] kinds [$];
  int         columns [$];

  task automatic expect_track(string what);
    if (track_words.size() != kinds.size()) begin
      fail(edge_count, $sformatf("%s: %0d commands, expected %0d", what, track_words.size(), kinds.size()));
      return;
    end
    foreach (kinds[i]) begin
      logic [71:0] word;
      word = track_words[i];
      if (word[1:0] != kinds[i] ||
          (columns[i] >= 0 && int'(word[CMD_ENTRY_LSB + EN_COLUMN_LSB +: 6]) != columns[i]) ||
          (columns[i] < -1 && int'(word[CMD_MODE_LSB +: 2]) != -columns[i] - 2))
        fail(track_edges[i], $sformatf("%s: command %0d is %s mode %0d column %0d, expected %s %0d",
                                       what, i, kind_name(word[1:0]), word[CMD_MODE_LSB +: 2],
                                       word[CMD_ENTRY_LSB + EN_COLUMN_LSB +: 6], kind_name(kinds[i]),
                                       columns[i]));
    end
  endtask

  // Issue order and cycles of one bank's normal queue under the pick
  // rules, with every entry already queued and a credit in every cycle.
  int model_rows [$];
  int model_columns [$];
  int model_order [$];
  int model_times [$];

  function automatic void bank_model(int open_row);
    int count;
    int ready_at [$];
    bit done [$];
    int next_refill;
    int passes;

    count = model_rows.size();
    model_order.delete();
    model_times.delete();
    for (int i = 0; i < count; i++) begin
      ready_at.push_back(i < WINDOW_DEPTH ? 0 : -1);
      done.push_back(0);
    end
    next_refill = WINDOW_DEPTH;
    passes = 0;

    for (int t = 0; model_order.size() < count && t < 1000; t++) begin
      int oldest;
      int pick;
      oldest = -1;
      for (int i = 0; i < count && oldest < 0; i++)
        if (!done[i])
          oldest = i;

      // oldest row hit with no older entry to its row and column
      pick = -1;
      if (passes < SPECIFIED_PASS_LIMIT)
        for (int i = 0; i < count && pick < 0; i++)
          if (!done[i] && ready_at[i] >= 0 && ready_at[i] <= t && model_rows[i] == open_row) begin
            bit blocked;
            blocked = 0;
            for (int j = 0; j < i; j++)
              if (!done[j] && model_rows[j] == model_rows[i] && model_columns[j] == model_columns[i])
                blocked = 1;
            if (!blocked)
              pick = i;
          end
      if (pick < 0 && ready_at[oldest] >= 0 && ready_at[oldest] <= t)
        pick = oldest;

      if (pick >= 0) begin
        done[pick] = 1;
        model_order.push_back(pick);
        model_times.push_back(t);
        passes   = pick == oldest ? 0 : passes + 1;
        open_row = model_rows[pick];
        if (next_refill < count) begin
          ready_at[next_refill] = t + 3;
          next_refill++;
        end
      end
    end
  endfunction

  // queue one bank of link 6 from the model's rows and columns
  task automatic queue_bank(int bank, int tag);
    foreach (model_rows[i])
      ports[0].push(normal_req(3, burst_at(bank, model_rows[i], model_columns[i]), 0, tag + i, i % 3 == 1));
  endtask

  task automatic expect_bank(string what, int open_row);
    bank_model(open_row);
    kinds.delete();
    columns.delete();
    foreach (model_order[i]) begin
      kinds.push_back(KIND_SINGLE);
      columns.push_back(model_columns[model_order[i]]);
    end
    expect_track(what);
  endtask

  task automatic begin_track(int link);
    track_link = link;
    track_edges.delete();
    track_words.delete();
    tracking = 1;
  endtask

  // Four banks of a link drain a backlog from their macro while single
  // entries, one of them to bank 15, stream into its other banks. Each
  // arrival meets a refill on the window write bus and waits for a refill
  // of its own, so several queues wait for the refill read at once. With a
  // credit in every cycle, no element may stay the oldest of its link for
  // 16 cycles of refills, the 3 of its own refill and 16 of round robin.
  localparam int REFILL_BACKLOG_BANKS = 4;
  localparam int REFILL_BACKLOG_DEPTH = 5;
  localparam int REFILL_STREAM        = 90;
  localparam int OLDEST_WAIT_LIMIT    = 2 * BANKS + 3;

  task automatic refill_wait(int link, int tag);
    int         channel;
    int         pc;
    adu_record  oldest;
    int         held;
    int         longest;

    channel = link / 2;
    pc      = link % 2;
    starve(link, link % PORTS);
    for (int i = 0; i < REFILL_BACKLOG_DEPTH; i++)
      for (int b = 0; b < REFILL_BACKLOG_BANKS; b++)
        ports[(REFILL_BACKLOG_BANKS * i + b) % PORTS].push(
          normal_req(channel, burst_at(b, 2, i), pc, tag + REFILL_BACKLOG_BANKS * i + b));
    cycles(60);

    links[link].set_delay(0, 0);
    links[link].automatic_return(16);
    for (int i = 0; i < REFILL_STREAM; i++) begin
      int bank;
      bank = REFILL_BACKLOG_BANKS + i % (BANKS - 1 - REFILL_BACKLOG_BANKS);
      if (i == 2)
        bank = BANKS - 1;
      ports[i % PORTS].push(normal_req(channel, burst_at(bank, 3, i), pc, tag + 32 + i));
    end

    oldest  = null;
    held    = 0;
    longest = 0;
    for (int waited = 0; waited < 2000 && (sb.link_outstanding(link) != 0 || ports_busy()); waited++) begin
      if (sb.link_q[link].size() != 0 && sb.link_q[link][0] == oldest)
        held++;
      else begin
        oldest = sb.link_q[link].size() != 0 ? sb.link_q[link][0] : null;
        held   = 0;
      end
      if (held > longest)
        longest = held;
      if (held == OLDEST_WAIT_LIMIT)
        fail(edge_count, $sformatf("link %0d: oldest element (bank %0d, accepted at edge %0d) not issued in %0d cycles with a credit in each",
                                   link, oldest.bank, oldest.accept_edge, OLDEST_WAIT_LIMIT));
      cycles(1);
    end
    $display("refill wait, link %0d: oldest element held for at most %0d cycles", link, longest);
    wait_until_idle(1000);
    links[link].automatic_return(8);
  endtask

  task automatic test_ordering();
    longint     drain_edge;

    start();
    default_tables(8'hFF);
    starve(6, 3);

    // A bank has no open row after reset, so an entry to row 0 must not
    // pass an older one. Channel 0's table maps burst row r to row r.
    starve(0, 0);
    model_rows    = '{1, 0, 0};
    model_columns = '{2, 3, 4};
    foreach (model_rows[i])
      ports[0].push(normal_req(0, burst_at(7, model_rows[i], model_columns[i]), 0, 16'h8600 + i));
    cycles(30);
    begin_track(0);
    grant(0, 3, 1);
    cycles(40);
    tracking = 0;
    expect_bank("no open row after reset", -1);
    links[0].automatic_return(8);

    // same-address entries in one bank: row 1 is open, row 2 is not
    ports[0].push(normal_req(3, burst_at(2, 1, 0), 0, 16'h8000));
    grant(6, 1, 1);
    cycles(20);
    model_rows    = '{2, 1, 2, 1, 1, 2};
    model_columns = '{5, 3, 5, 3, 4, 6};
    queue_bank(2, 16'h8001);
    cycles(30);
    begin_track(6);
    grant(6, 6, 1);
    cycles(40);
    tracking = 0;
    expect_bank("same address", 1);

    // pass limit: a row-hit stream behind an entry to another row
    ports[0].push(normal_req(3, burst_at(6, 1, 0), 0, 16'h8100));
    grant(6, 1, 1);
    cycles(20);
    model_rows    = '{2, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1};
    model_columns = '{40, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12};
    queue_bank(6, 16'h8101);
    cycles(40);
    begin_track(6);
    grant(6, 13, 1);
    cycles(40);
    tracking = 0;
    expect_bank("pass limit", 1);
    $display("largest pass count %0d", sb.max_pass);

    // compute order across banks, and batches around normal entries
    ports[0].push(normal_req(3, burst_at(1, 4, 1), 0, 16'h8200));
    ports[0].push(compute_req(3, burst_at(5, 4, 2), 0, 2, bank_stride(), 1, 16'h8201));
    ports[0].push(normal_req(3, burst_at(5, 4, 3), 0, 16'h8202));
    ports[0].push(compute_req(3, burst_at(12, 4, 4), 0, 1, bank_stride() * 5, 2, 16'h8203));
    ports[0].push(normal_req(3, burst_at(3, 4, 5), 0, 16'h8204));
    cycles(40);
    begin_track(6);
    grant(6, 16, 1);
    cycles(40);
    tracking = 0;
    kinds   = '{0, 2, 2, 1, 1, 1, 2, 2, 0, 2, 2, 1, 1, 2, 2, 0};
    columns = '{1, -3, -4, 2, 2, 2, -3, -2, 3, -3, -4, 4, 4, -3, -2, 5};
    expect_track("compute order");

    // refill collision: arrivals to bank 11 meet the refills of bank 4
    starve(8, 3);
    for (int i = 0; i < 12; i++)
      ports[0].push(normal_req(4, burst_at(4, 2, i), 0, 16'h8300 + i));
    cycles(34);
    ports[1].push(normal_req(4, burst_at(11, 6, 0), 0, 16'h8400));
    cycles(2);
    ports[1].push(normal_req(4, burst_at(11, 6, 1), 0, 16'h8401));
    cycles(3);
    ports[1].push(normal_req(4, burst_at(11, 6, 2), 0, 16'h8402));
    cycles(1);
    fork
      grant(8, 30, 1);
      begin
        cycles(3);
        ports[1].push(normal_req(4, burst_at(11, 6, 3), 0, 16'h8403));
      end
    join
    drain_edge = edge_count + 16;
    while (edge_count < drain_edge && sb.link_outstanding(8) != 0)
      cycles(1);
    if (sb.link_outstanding(8) != 0)
      fail(edge_count, $sformatf("link 8: %0d entries stranded with credits in hand", sb.link_outstanding(8)));
    links[8].automatic_return(8);

    // a compute that arrives as an idle batch is being closed
    links[6].automatic_return(8);
    for (int gap = 9; gap <= 13; gap++) begin
      ports[0].push(compute_req(3, burst_at(1, 9, gap), 0, 0, 0, 1, 16'h8500 + gap));
      cycles(gap);
      ports[0].push(compute_req(3, burst_at(2, 9, gap), 0, 0, 0, 1, 16'h8580 + gap));
      cycles(40);
    end

    // Compute requests of three elements to one bank alternate with
    // normal requests on every link until the compute order has wrapped
    // past sixteen entries more than once. The second and third elements
    // find their bank's window taken and wait in the macro.
    for (int i = 0; i < 20; i++)
      for (int l = 0; l < LINKS; l++) begin
        ports[l % PORTS].push(compute_req(l / 2, burst_at(i % BANKS, 6, i), l % 2, 2, 32, i % 8,
                                          16'hF000 + 16'h20 * i + l));
        ports[l % PORTS].push(normal_req(l / 2, burst_at((i + 5) % BANKS, 6, i), l % 2,
                                         16'hF800 + 16'h20 * i + l, i % 3 == 0));
      end
    wait_until_idle(3000);

    // refills among the banks of every link
    for (int l = 0; l < LINKS; l++)
      refill_wait(l, 16'h3000 + 16'h100 * l);
  endtask

  // ----------------------------------------------------------------------
  // Test: pass limit of the row-hit lookahead
  // ----------------------------------------------------------------------

  localparam int PASS_STREAM = 24;

  // Each round opens a row of one bank of link 0, then queues an entry to
  // another row of that bank with a stream of hits to the open row behind
  // it. Credits come every four cycles, so that each pick finds a hit
  // refilled into the window, since a refill takes three cycles. At W = 1
  // the window holds the oldest entry alone, so no pass can happen.
  task automatic test_passlimit();
    int rounds [3][3];
    int most;

    rounds = '{'{6, 1, 2}, '{11, 5, 9}, '{0, 3, 4}};
    start();
    default_tables(8'h01);
    starve(0, 0);

    most = 0;
    foreach (rounds[r]) begin
      int bank;
      int open_row;
      int other_row;
      int passes;
      bank      = rounds[r][0];
      open_row  = rounds[r][1];
      other_row = rounds[r][2];

      ports[0].push(normal_req(0, burst_at(bank, open_row, 63), 0, 16'hA000 + 16'h40 * r));
      grant(0, 1, 1);
      cycles(20);
      ports[0].push(normal_req(0, burst_at(bank, other_row, 0), 0, 16'hA001 + 16'h40 * r));
      for (int i = 1; i <= PASS_STREAM; i++)
        ports[0].push(normal_req(0, burst_at(bank, open_row, i), 0, 16'hA001 + 16'h40 * r + i));
      cycles(40);
      begin_track(0);
      grant(0, PASS_STREAM + 1, 4);
      cycles(10);
      tracking = 0;

      // passes of the oldest entry, from its place among the commands
      passes = -1;
      foreach (track_words[i])
        if (passes < 0 && int'(track_words[i][CMD_ENTRY_LSB + EN_ROW_LSB +: 16]) == other_row)
          passes = i;
      $display("passlimit bank %0d: oldest entry issued after %0d passes at W = %0d",
               bank, passes, WINDOW_DEPTH);
      if (passes < 0)
        fail(edge_count, $sformatf("passlimit bank %0d: oldest entry not issued", bank));
      else if (passes > SPECIFIED_PASS_LIMIT)
        assert_fail(track_edges[passes], $sformatf("passlimit bank %0d: oldest entry passed %0d times, limit %0d",
                                                   bank, passes, SPECIFIED_PASS_LIMIT));
      else if (WINDOW_DEPTH == 1 && passes != 0)
        fail(track_edges[passes], $sformatf("passlimit bank %0d: %0d passes with a window of one entry",
                                            bank, passes));
      if (passes > most)
        most = passes;
    end

    if (WINDOW_DEPTH > 1 && most < SPECIFIED_PASS_LIMIT)
      assert_fail(edge_count, $sformatf("passlimit: at most %0d passes, the limit of %0d never reached at W = %0d",
                                        most, SPECIFIED_PASS_LIMIT, WINDOW_DEPTH));
    links[0].automatic_return(8);
  endtask

  // ----------------------------------------------------------------------
  // Test: all-channel operations
  // ----------------------------------------------------------------------

  task automatic stream(int port, int count, int tag);
    for (int i = 0; i < count; i++) begin
      int channel;
      int bank;
      int row;
      int column;
      int region;
      bit write;
      channel = rng.below(CHANNELS);
      bank    = rng.below(BANKS);
      row     = rng.below(3);
      column  = rng.below(64);
      region  = rng.below(2);
      write   = rng.chance(20);
      ports[port].push(normal_req(channel, burst_at(bank, row, column), region, tag + i, write));
    end
  endtask

  task automatic test_allchannel();
    start();
    default_tables(8'hFF);
    foreach (links[l])
      links[l].set_delay(0, 3);

    // two ports at once under streaming
    stream(2, 40, 16'h9000);
    stream(3, 40, 16'h9100);
    cycles(6);
    ports[0].push(allch_req(burst_at(1, 1, 1), 0, 16'h9200));
    ports[1].push(allch_req(burst_at(2, 2, 2), 1, 16'h9201));
    stream(0, 20, 16'h9210);
    stream(1, 20, 16'h9230);
    wait_until_idle(1500);

    // four ports at once
    for (int p = 0; p < PORTS; p++)
      ports[p].push(allch_req(burst_at(p, 3, p), p % 2, 16'h9300 + p));
    for (int p = 0; p < PORTS; p++)
      stream(p, 20, 16'h9400 + 32 * p);
    wait_until_idle(1500);

    // back to back with link 11 short of credits
    starve(11, 3);
    for (int i = 0; i < 6; i++)
      ports[3].push(normal_req(5, burst_at(i, 1, i), 1, 16'h9500 + i));
    cycles(20);
    ports[0].push(allch_req(burst_at(7, 1, 7), 0, 16'h9600));
    ports[0].push(allch_req(burst_at(8, 1, 8), 1, 16'h9601));
    stream(2, 30, 16'h9610);
    cycles(60);
    grant(11, 12, 5);
    grant(11, 4, 9);
    links[11].automatic_return(8);
    wait_until_idle(1500);

    // a long compute batch ahead of an all-channel operation
    starve(4, 3);
    ports[1].push(compute_req(2, burst_at(0, 1, 0), 0, 39, bank_stride(), 5, 16'h9700));
    ports[1].push(allch_req(burst_at(9, 1, 9), 0, 16'h9701));
    ports[1].push(normal_req(2, burst_at(9, 1, 10), 0, 16'h9702));
    cycles(60);
    grant(4, 60, 1);
    links[4].automatic_return(8);
    wait_until_idle(1500);
  endtask

  // ----------------------------------------------------------------------
  // Tests: resets in mid-traffic
  // ----------------------------------------------------------------------

  task automatic random_traffic(int count, int tag, int allch_percent);
    for (int i = 0; i < count; i++)
      ports[i % PORTS].push(random_req(tag + i, allch_percent));
  endtask

  // First access after a reset: OKAY must mean done, ERROR means not done.
  task automatic first_access(int channel, int region, logic [63:0] value);
    logic [31:0] unused;
    int          resp;
    int          tries;
    tries = 0;
    do begin
      ahb.transfer(1'b1, table_addr(channel, region, 0), value[31:0], unused, resp);
      tries++;
    end while (resp == 1 && tries < 40);
    if (resp != 0)
      fail_fab(ahb.fab_edge, $sformatf("AHB write after reset: response %0d after %0d tries", resp, tries));
    $display("first AHB write after reset taken at try %0d", tries);
    sb.holding[channel] = value[31:0];
    sb.table_begin(channel, region, value);
    ahb_write(table_addr(channel, region, 1), value[63:32]);
    sb.table_end(channel, region);
    table_expect(channel, region);
  endtask

  // Mapped and unmapped transfers get the same two-cycle ERROR with hrdata
  // 0. An unmapped one may come at once or after its wait state.
  task automatic expect_error_in_reset();
    logic [31:0] data;
    int          resp;
    ahb.transfer(1'b0, 32'h0000_0000, '0, data, resp);
    if (resp != 1)
      fail_fab(ahb.fab_edge, $sformatf("AHB read during ctl_clk reset: response %0d, expected ERROR", resp));
    expect_error("ADU_ID read during ctl_clk reset", ahb.cycles_seen, 0, AHB_WAIT_LIMIT);
    ahb.transfer(1'b1, 32'h0000_0004, 32'h11, data, resp);
    if (resp != 1)
      fail_fab(ahb.fab_edge, $sformatf("AHB write during ctl_clk reset: response %0d, expected ERROR", resp));
    expect_error("ADU_CTRL write during ctl_clk reset", ahb.cycles_seen, 0, AHB_WAIT_LIMIT);
    ahb.transfer(1'b0, 32'h0000_0010, '0, data, resp);
    expect_error("unmapped read 00000010 during ctl_clk reset", ahb.cycles_seen, 0, 1);
    ahb.transfer(1'b1, 32'h0000_C000, 32'hFFFF_FFFF, data, resp);
    expect_error("unmapped write 0000c000 during ctl_clk reset", ahb.cycles_seen, 0, 1);
  endtask

  // ADU_STATUS gets ERROR at once and takes no effect. The clearing write
  // comes after every unmapped transfer of the reset, so that none of them
  // can set UNMAPPED again behind it.
  task automatic status_in_reset(inout bit ok);
    status_refused(ok, 1'b0, '0, "during ctl_clk reset", 0);
    status_refused(ok, 1'b1, 32'hFFFF_FFFF, "during ctl_clk reset", 0);
  endtask

  task automatic reset_traffic_setup();
    start();
    default_tables(8'hFF);
    foreach (links[l])
      links[l].set_delay(0, 4);
    links[6].set_delay(6, 10);
    write_chan_shift(10);
  endtask

  task automatic wait_batch_open(int link);
    for (int waited = 0; waited < 400 && links[link].mode != MODE_ABPIM; waited++)
      cycles(1);
    if (links[link].mode != MODE_ABPIM)
      fail(edge_count, $sformatf("bench: link %0d never entered a batch", link));
  endtask

  task automatic test_reset_ctl();
    logic [31:0] data;
    logic [31:0] unused;
    int          resp;
    bit          ok;
    bit          set_ok;

    reset_traffic_setup();
    alias_prepare(32'h2222_2222);
    set_ok = 1;
    status_set(set_ok, 4, "ahead of ctl_rst_n");
    ports[2].push(compute_req(3, burst_at(0, 2, 0), 0, 30, bank_stride(), 4, 16'hA000));
    random_traffic(120, 16'hA100, 3);
    wait_batch_open(6);
    cycles(5);

    // an AHB write in progress as the reset starts
    fork
      ahb.transfer(1'b1, table_addr(6, 101, 0), 32'h1357_9BDF, unused, resp);
      begin
        cycles(1);
        ctl_reset_assert();
        cycles(RESET_CHECK + 4);
      end
    join
    foreach (links[l])
      links[l].spurious = 1;
    expect_error_in_reset();
    ok = set_ok;
    status_in_reset(ok);
    foreach (links[l])
      links[l].spurious = 0;
    for (int p = 0; p < PORTS; p++)
      ports[p].push(normal_req(2 * p, burst_at(p, 1, p), p % 2, 16'hA800 + p));
    cycles(4);
    ctl_reset_release();

    // UNMAPPED is kept through the reset, and the clearing write in it
    // took no effect
    status_after_id(ok, 1'b0, '0, 1'b1, "after ctl_rst_n, refused clearing write");
    unmapped_after_id(0, "after ctl_rst_n");
    alias_expect(32'h4444_4444, "after ctl_rst_n");
    first_access(0, 100, make_table(16'h4321, 2, 4'h3, 1, 1, 0, 8'h77, 28'h0_00F00F));
    ahb_expect(32'h0000_0004, 32'(CHAN_SHIFT_RESET), "ADU_CTRL after ctl_clk reset");
    wait_reset_sequence();
    random_traffic(120, 16'hA200, 3);
    wait_until_idle(2500);

    // The other unmapped transfers, each after a reset of its own. The
    // traffic holds no all-channel operation, whose closing switches the
    // scoreboard expects even while the reset reaches the partitions.
    // ADU_STATUS is set and cleared with the traffic running, and each
    // reset leaves it 1 (reset 1), sets it by an unmapped write (reset 2)
    // or leaves it 0 through refused transfers (reset 3).
    for (int i = 1; i < 4; i++) begin
      string when;
      random_traffic(60, 16'hA400 + 16'h40 * i, 0);
      fork
        cycles(30);
        begin
          ok = 1;
          status_set_clear(ok, 2 * i, "in mid-traffic");
          if (sb.outstanding() == 0)
            fail(edge_count, "bench: traffic over before the ADU_STATUS transfers ahead of ctl_rst_n");
          ok = 1;
          if (i == 1)
            status_set(ok, 2 * i + 1, "ahead of ctl_rst_n");
        end
      join
      ctl_reset_assert();
      cycles(RESET_CHECK + 4);
      case (i)
        1: when = "after ctl_rst_n, set before it";
        2: begin
          when = "after ctl_rst_n, unmapped write during it";
          ahb.transfer(1'b1, 32'h0000_4204, 32'hFFFF_FFFF, data, resp);
          expect_error("unmapped write 00004204 during ctl_clk reset", ahb.cycles_seen, 0, 0);
        end
        default: begin
          when = "after ctl_rst_n, refused transfers during it";
          ahb.transfer(1'b0, 32'h0000_0000, '0, data, resp);
          expect_error("ADU_ID read during ctl_clk reset", ahb.cycles_seen, 0, AHB_WAIT_LIMIT);
          status_in_reset(ok);
        end
      endcase
      cycles(4);
      ctl_reset_release();
      if (i == 1)
        status_after_id(ok, 1'b1, 32'hFFFF_FFFE, 1'b1, when);
      else
        status_after_id(ok, 1'b0, '0, i == 2, when);
      unmapped_after_id(i, "after ctl_rst_n");
      wait_reset_sequence();
      wait_until_idle(2500);
    end
  endtask

  task automatic test_reset_fab();
    logic [31:0] unused;
    int          resp;
    bit          ok;

    reset_traffic_setup();
    random_traffic(200, 16'hB000, 3);
    cycles(40);

    // abandoned in its data phase
    fork
      ahb.transfer(1'b1, table_addr(5, 102, 0), 32'h2468_ACE0, unused, resp);
      begin
        repeat (3) @(posedge fab_clk);
        fab_reset_assert();
        repeat (10) @(posedge fab_clk);
      end
    join
    fab_reset_release();
    first_access(1, 100, make_table(16'h0F0F, 5, 4'h2, 0, 0, 1, 8'h99, 28'h1_234567));
    ahb_expect(32'h0000_0004, 32'h0000_000A, "ADU_CTRL after fab_clk reset");
    random_traffic(100, 16'hB400, 3);
    wait_until_idle(2500);

    // A table read that waits behind a full queue of channel 2 is
    // abandoned. The next read goes to channel 3, also held, and the late
    // acknowledge of the first must not complete it.
    starve(4, 0);
    starve(6, 1);
    for (int i = 0; i < QUEUE_DEPTH + 2; i++) begin
      ports[2].push(normal_req(2, burst_at(3, 1, i), 0, 16'hB800 + i));
      ports[3].push(normal_req(3, burst_at(3, 1, i), 0, 16'hB820 + i));
    end
    cycles(50);
    fork
      ahb.transfer(1'b0, table_addr(2, 0, 0), '0, unused, resp);
      begin
        repeat (30) @(posedge fab_clk);
        fab_reset_assert();
        repeat (10) @(posedge fab_clk);
      end
    join
    $display("table read behind a full queue: response %0d at the fab_clk reset", resp);
    fab_reset_release();
    fork
      ahb_expect(table_addr(3, 1, 1), sb.table_value[3][1][63:32], "table 3/1 half 1 after an abandoned read");
      begin
        cycles(60);
        links[4].automatic_return(8);
        cycles(60);
        links[6].automatic_return(8);
      end
    join
    wait_until_idle(1500);

    // Unmapped transfers taken from F to F + 3 in mid-traffic. The holding
    // register keeps its half 0 through every reset.
    alias_prepare(32'h5555_5555);
    for (int offset = 0; offset < 4; offset++)
      for (int i = 0; i < 4; i++) begin
        longint first_edge;
        random_traffic(40, 16'h6000 + 16'h40 * (4 * offset + i), 3);
        cycles(10);
        fab_reset_pulse(first_edge);
        unmapped_from(i, first_edge, offset, "after fab_rst_n");
        if (sb.outstanding() == 0)
          fail(edge_count, "bench: traffic over before the unmapped transfer after fab_rst_n");
      end

    // ADU_STATUS taken at F and F + 1 in mid-traffic, with UNMAPPED set
    // ahead of the reset: a read and a clearing write, both OKAY with 0
    for (int offset = 0; offset < 2; offset++)
      for (int write = 0; write < 2; write++) begin
        longint first_edge;
        random_traffic(40, 16'h6400 + 16'h40 * (2 * offset + write), 3);
        cycles(10);
        ok = 1;
        status_set(ok, 2 * offset + write, "ahead of fab_rst_n");
        status_access(ok, 1'b0, '0, 1'b1, "ahead of fab_rst_n");
        fab_reset_pulse(first_edge);
        ok = 1;
        status_from(ok, write, 32'hFFFF_FFFF, first_edge, offset, "after fab_rst_n, UNMAPPED set before it");
        status_access(ok, 1'b0, '0, 1'b0, $sformatf("after a %s taken at F + %0d after fab_rst_n",
                                                    write ? "write" : "read", offset));
        if (sb.outstanding() == 0)
          fail(edge_count, "bench: traffic over before the ADU_STATUS transfers after fab_rst_n");
      end
    alias_expect(32'h6666_6666, "after fab_rst_n");
    wait_until_idle(1500);
  endtask

  // Both resets, ctl_rst_n released three fab_clk cycles ahead of
  // fab_rst_n
  task automatic both_resets(output longint first_edge);
    fork
      ctl_reset_assert();
      fab_reset_assert();
    join
    cycles(24);
    ctl_reset_release();
    repeat (3) @(posedge fab_clk);
    fab_reset_release();
    first_edge = ahb.fab_edge + 1;
  endtask

  task automatic test_reset_both();
    logic [31:0] data;
    int          resp;
    longint      first_edge;
    bit          ok;

    reset_traffic_setup();
    table_write(7, 64, make_table(16'h0D0D, 2, 4'h5, 1, 0, 0, 8'h3E, 28'h0_0C0C0C));
    alias_prepare(32'h7777_7777);
    ports[2].push(compute_req(3, burst_at(0, 2, 0), 0, 30, bank_stride(), 4, 16'hC000));
    random_traffic(120, 16'hC100, 3);
    wait_batch_open(6);
    cycles(3);
    fork
      ctl_reset_assert();
      fab_reset_assert();
    join
    cycles(24);

    // fab_rst_n released alone: held transfers get ERROR while the
    // ctl_clk side is in reset, and take no effect
    fab_reset_release();
    first_edge = ahb.fab_edge + 1;
    ahb.transfer(1'b1, table_addr(7, 64, 1), 32'hFFFF_FFFF, data, resp);
    expect_error("table 7/64 half-1 write taken at F with ctl_rst_n low", ahb.cycles_seen, 2, AHB_WAIT_LIMIT);
    expect_taken(first_edge, 0);
    fab_reset_pulse(first_edge);
    @(posedge fab_clk);
    ahb.transfer(1'b1, 32'h0000_0004, 32'h0000_0013, data, resp);
    expect_error("ADU_CTRL write taken at F + 1 with ctl_rst_n low", ahb.cycles_seen, 1, AHB_WAIT_LIMIT);
    expect_taken(first_edge, 1);
    fab_reset_pulse(first_edge);
    unmapped_from(3, first_edge, 0, "with ctl_rst_n low");
    fab_reset_assert();
    repeat (RESET_CYCLES) @(posedge fab_clk);

    for (int p = 0; p < PORTS; p++)
      ports[p].push(normal_req(2 * p + 1, burst_at(p, 2, p), p % 2, 16'hC800 + p));
    ctl_reset_release();
    repeat (3) @(posedge fab_clk);
    fab_reset_release();
    first_edge = ahb.fab_edge + 1;
    unmapped_from(0, first_edge, 0, "after both resets");
    first_access(2, 100, make_table(16'h7531, 1, 4'h8, 3, 0, 1, 8'h12, 28'h0_0000A1));
    ahb_expect(32'h0000_0004, 32'(CHAN_SHIFT_RESET), "ADU_CTRL after both resets");
    table_expect(7, 64);
    wait_reset_sequence();
    random_traffic(120, 16'hC200, 3);
    wait_until_idle(2500);

    // the other unmapped transfers, each after both resets, with traffic
    // but no all-channel operation
    for (int i = 1; i < 4; i++) begin
      random_traffic(60, 16'hC400 + 16'h40 * i, 0);
      cycles(30);
      both_resets(first_edge);
      unmapped_from(i, first_edge, 0, "after both resets");
      wait_reset_sequence();
      wait_until_idle(2500);
    end

    // With fab_rst_n released alone, ADU_STATUS is held at F and F + 1
    // and refused. An unmapped transfer then sets UNMAPPED, and a clearing
    // write refused at once leaves it set after ctl_rst_n.
    random_traffic(60, 16'hC600, 0);
    cycles(30);
    ok = 1;
    status_access(ok, 1'b0, '0, 1'b1, "ahead of both resets");
    ok = 1;
    fork
      ctl_reset_assert();
      fab_reset_assert();
    join
    cycles(24);
    fab_reset_release();
    first_edge = ahb.fab_edge + 1;
    status_refused(ok, 1'b1, 32'hFFFF_FFFF, "taken at F with ctl_rst_n low", 2);
    expect_taken(first_edge, 0);
    fab_reset_pulse(first_edge);
    @(posedge fab_clk);
    status_refused(ok, 1'b0, '0, "taken at F + 1 with ctl_rst_n low", 1);
    expect_taken(first_edge, 1);
    status_set(ok, 5, "with ctl_rst_n low", 0);
    status_refused(ok, 1'b1, 32'h0000_0001, "with ctl_rst_n low", 0);
    ctl_reset_release();
    status_after_id(ok, 1'b0, '0, 1'b1, "after ctl_rst_n, clearing write refused with fab_rst_n high");
    wait_reset_sequence();
    wait_until_idle(2500);

    // fab_rst_n clears UNMAPPED also when both resets meet
    ok = 1;
    both_resets(first_edge);
    status_after_id(ok, 1'b0, '0, 1'b0, "after both resets, UNMAPPED set before them");
    wait_reset_sequence();
    wait_until_idle(2500);
    alias_expect(32'h8888_8888, "after both resets");
  endtask

  // ----------------------------------------------------------------------
  // Test: random mixed traffic
  // ----------------------------------------------------------------------

  task automatic random_tables();
    for (int c = 0; c < CHANNELS; c++)
      for (int r = 0; r < 2; r++)
        begin
          int          row_base;
          int          bank_base;
          int          bank_mask;
          int          row_shift;
          bit          pc_split;
          int          group;
          logic [27:0] reserved;
          row_base  = rng.below(65536);
          bank_base = rng.below(16);
          bank_mask = rng.below(16);
          row_shift = rng.below(4);
          pc_split  = rng.chance(50);
          group     = rng.below(256);
          reserved  = 28'(rng.next());
          table_write(c, r, make_table(row_base, bank_base, bank_mask, row_shift, pc_split, r, group, reserved));
        end
  endtask

  task automatic test_random();
    foreach (links[l]) begin
      int low;
      low = rng.below(3);
      links[l].set_delay(low, rng.range(2, 12));
      links[l].slots = rng.range(5, 16);
    end
    start();
    random_tables();
    foreach (ports[p]) begin
      ports[p].gap_percent = rng.below(40);
      ports[p].gap_max     = rng.range(1, 6);
    end
    random_traffic(700, 16'hD000, 4);
    for (int step = 0; step < 8; step++) begin
      cycles(rng.range(40, 120));
      // hold one link back for a while
      begin
        int link;
        link = rng.below(LINKS);
        links[link].withhold = 1;
        cycles(rng.range(10, 60));
        links[link].withhold = 0;
      end
    end
    wait_until_idle(3000);

    // new channel interleave once idle
    write_chan_shift(rng.range(5, 20));
    random_traffic(250, 16'hE000, 4);
    wait_until_idle(3000);
    write_chan_shift(int'(CHAN_SHIFT_RESET));
  endtask

  // ----------------------------------------------------------------------
  // Ending
  // ----------------------------------------------------------------------

  function automatic void report();
    longint total;
    total = 0;
    foreach (links[l])
      total += links[l].commands;
    $display("test %s seed %0d: %0d edges, %0d commands, %0d all-channel operations",
             test_name, seed, edge_count, total, sb.allch_done);
    for (int p = 0; p < PORTS; p++)
      $display("port %0d: %0d requests accepted, %0d completed", p, sb.accepted[p], sb.completed[p]);
    $display("acceptance to completion credit: %0d to %0d edges", sb.round_trip_min, sb.round_trip_max);
    // Most checks only count their errors, so the exit status is set
    // here. $finish returns in some simulators, so nothing may follow it.
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      if (fault_exit_zero)
        $finish;
      else
        $fatal(1, "%0d errors", errors);
    end
  endfunction

  function automatic void take_faults(string list);
    string names [$];
    int    start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    foreach (names[i])
      case (names[i])
        "duplicate":   fault_duplicate       = 1;
        "lockstep":    fault_lockstep        = 1;
        "credit":      fault_credit          = 1;
        "exit_zero":   fault_exit_zero       = 1;
        "error_short": ahb.fault_error_short = 1;
        "error_long":  ahb.fault_error_long  = 1;
        default:       $display("bench: no fault named %s", names[i]);
      endcase
  endfunction

  task automatic finish_run();
    foreach (links[l])
      if (links[l].manual || links[l].withhold)
        links[l].automatic_return(8);
      else
        links[l].set_delay(0, 2);
    wait_until_idle(DRAIN_LIMIT);
    cycles(CPL_LIMIT + 10);
    sb.final_check(edge_count);
    report();
  endtask

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  initial begin
    string fault_list;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    if ($value$plusargs("fault=%s", fault_list))
      take_faults(fault_list);
    // Each model draws from its own generator, so the requests of a seed do
    // not depend on how the two clocks interleave in a given simulator.
    rng = new(seed);
    foreach (links[l]) begin
      adu_random source;
      source = new(seed * 1000 + 100 + l);
      links[l] = new(l, source);
    end
    foreach (ports[p]) begin
      adu_random source;
      source = new(seed * 1000 + 200 + p);
      ports[p] = new(p, source);
    end
    foreach (kind_edge[l, k])
      kind_edge[l][k] = -1;
    foreach (last_accept_edge[p])
      last_accept_edge[p] = -1;
    foreach (batch_idle[l])
      batch_idle[l] = 0;
    sb = new();
    last_progress = 0;
    // a model that takes credits one edge late must see the block fail
    if (fault_credit)
      foreach (links[l])
        links[l].credit_delay = 3;

    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "registers":  test_registers();
      "credits":    test_credits();
      "ordering":   test_ordering();
      "passlimit":  test_passlimit();
      "allchannel": test_allchannel();
      "reset_ctl":  test_reset_ctl();
      "reset_fab":  test_reset_fab();
      "reset_both": test_reset_both();
      "random":     test_random();
      default:      fail(0, $sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
