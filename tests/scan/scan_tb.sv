// ----------------------------------------------------------------------
// scan_tb.sv   Scan shift through every chain of a netlist
// ----------------------------------------------------------------------

module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef SCAN_TOP
  localparam int IN_WIDTH  = 69;
  localparam int OUT_WIDTH = 405;
`else
  localparam int IN_WIDTH  = 48;
  localparam int OUT_WIDTH = 48;
`endif

  localparam real HALF_PERIOD_NS = 5.0;
  // fab_clk is asynchronous to ctl_clk, so its edges are kept apart
  localparam real FAB_SKEW_NS    = 3.7;

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

  logic                 ctl_clk = 1'b0;
  logic                 fab_clk = 1'b0;
  logic                 scan_en = 1'b1;
  logic                 scan_mode = 1'b1;
  logic [IN_WIDTH-1:0]  scan_in = '0;
  logic [OUT_WIDTH-1:0] scan_out;

`ifdef SCAN_TOP
  scan_dut_top u_dut (
`else
  scan_dut_chan u_dut (
`endif
    .ctl_clk   (ctl_clk),
    .fab_clk   (fab_clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ----------------------------------------------------------------------
  // Chain table
  // ----------------------------------------------------------------------

  int source [OUT_WIDTH];
  int domain [OUT_WIDTH];
  int length [OUT_WIDTH];
  int input_domain [IN_WIDTH];
  int chains;
  int longest;
  int flush_cycles;
  int walk_cycles;
  int total_cycles;

  task automatic read_table();
    string path;
    int    file;
    int    fields;
    int    bit_out;
    int    bit_in;
    int    clock;
    int    flops;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain table given (+chains=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read chain table %s", path);
    end
    for (int bit_index = 0; bit_index < IN_WIDTH; bit_index++) begin
      input_domain[bit_index] = -1;
    end
    for (int bit_index = 0; bit_index < OUT_WIDTH; bit_index++) begin
      length[bit_index] = 0;
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %d\n", bit_out, bit_in, clock, flops);
      if (fields != 4) begin
        break;
      end
      if (bit_out < 0 || bit_out >= OUT_WIDTH || bit_in < 0 || bit_in >= IN_WIDTH || flops < 1) begin
        $fatal(1, "chain table %s: bad line %0d %0d %0d %0d", path, bit_out, bit_in, clock, flops);
      end
      source[bit_out]      = bit_in;
      domain[bit_out]      = clock;
      length[bit_out]      = flops;
      input_domain[bit_in] = clock;
      chains++;
      if (flops > longest) begin
        longest = flops;
      end
    end
    $fclose(file);
    for (int bit_index = 0; bit_index < OUT_WIDTH; bit_index++) begin
      if (length[bit_index] == 0) begin
        $fatal(1, "chain table %s has no line for scan_out[%0d]", path, bit_index);
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------

  // Each input carries a one at its own cycle of the walking-one part, so
  // that two chains with swapped links never pass for each other. An
  // alternating part longer than the longest chain follows.
  function automatic logic stimulus(int bit_in, int step);
    if (step < 0) begin
      return 1'b0;
    end
    if (step < walk_cycles) begin
      return step == bit_in;
    end
    if (step < walk_cycles + longest + 2) begin
      return (step + bit_in) % 2 == 1;
    end
    return 1'b0;
  endfunction

  task automatic drive_inputs(int clock, int cycle);
    for (int bit_in = 0; bit_in < IN_WIDTH; bit_in++) begin
      if (input_domain[bit_in] == clock) begin
        scan_in[bit_in] = stimulus(bit_in, cycle - flush_cycles);
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Check
  // ----------------------------------------------------------------------

  logic polarity    [OUT_WIDTH];
  int   mismatches  [OUT_WIDTH];
  int   first_seen  [OUT_WIDTH];

  // After the rising edge of cycle c the last of L flops holds the input of
  // cycle c - L + 1. A chain inverts at each QN-only flop, so its polarity
  // is taken from the output at the end of the flush of zeros.
  task automatic check_outputs(int clock, int cycle);
    logic seen;
    logic expected;

    for (int bit_out = 0; bit_out < OUT_WIDTH; bit_out++) begin
      if (domain[bit_out] != clock) begin
        continue;
      end
      seen = scan_out[bit_out];
      if (cycle == flush_cycles - 1) begin
        polarity[bit_out] = seen;
      end
      if (cycle < flush_cycles) begin
        continue;
      end
      expected = polarity[bit_out]
               ^ stimulus(source[bit_out], cycle - length[bit_out] + 1 - flush_cycles);
      if (seen !== expected) begin
        mismatches[bit_out]++;
      end
      if (first_seen[bit_out] < 0 && seen !== polarity[bit_out]) begin
        first_seen[bit_out] = cycle - flush_cycles;
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------

  initial begin
    read_table();
    walk_cycles  = IN_WIDTH + 1;
    flush_cycles = longest + 4;
    total_cycles = flush_cycles + walk_cycles + 2 * longest + 8;
    for (int bit_out = 0; bit_out < OUT_WIDTH; bit_out++) begin
      mismatches[bit_out] = 0;
      first_seen[bit_out] = -1;
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles a clock",
             chains, longest, total_cycles);

    fork
      begin
        for (int cycle = 0; cycle < total_cycles; cycle++) begin
          drive_inputs(0, cycle);
          #(HALF_PERIOD_NS) ctl_clk = 1'b1;
          #(HALF_PERIOD_NS) ctl_clk = 1'b0;
          check_outputs(0, cycle);
        end
      end
      begin
        #(FAB_SKEW_NS);
        for (int cycle = 0; cycle < total_cycles; cycle++) begin
          drive_inputs(1, cycle);
          #(HALF_PERIOD_NS) fab_clk = 1'b1;
          #(HALF_PERIOD_NS) fab_clk = 1'b0;
          check_outputs(1, cycle);
        end
      end
    join

    report();
    $finish;
  end

  // ----------------------------------------------------------------------
  // Report
  // ----------------------------------------------------------------------

  task automatic report();
    int failed;

    failed = 0;
    for (int bit_out = 0; bit_out < OUT_WIDTH; bit_out++) begin
      if (polarity[bit_out] !== 1'b0 && polarity[bit_out] !== 1'b1) begin
        $display("FAIL scan_out[%0d]: %b after a flush of %0d cycles",
                 bit_out, polarity[bit_out], flush_cycles);
        failed++;
        continue;
      end
      if (mismatches[bit_out] == 0) begin
        continue;
      end
      failed++;
      // The one of scan_in[k] enters at step k, so a whole chain of L
      // flops first shows a change at step k + L - 1.
      if (first_seen[bit_out] < 0) begin
        $display("FAIL scan_out[%0d]: chain of %0d flops from scan_in[%0d] never left %b",
                 bit_out, length[bit_out], source[bit_out], polarity[bit_out]);
      end else begin
        $display("FAIL scan_out[%0d]: chain of %0d flops from scan_in[%0d], %0d steps wrong, first change at step %0d, expected at %0d",
                 bit_out, length[bit_out], source[bit_out], mismatches[bit_out],
                 first_seen[bit_out], source[bit_out] + length[bit_out] - 1);
      end
    end
    $display("scan shift: %0d chains checked, longest %0d flops, %0d failed", chains, longest, failed);
    if (failed > 0) begin
      $error("scan shift failed on %0d of %0d chains", failed, chains);
    end else begin
      $display("scan shift: PASS");
    end
  endtask

endmodule
