--- a/tb/adu_ahb_master.sv
+++ b/tb/adu_ahb_master.sv
@@ -20,23 +20,31 @@
 
   import adu_ref_pkg::*;
 
-  localparam int RESP_OKAY      = 0;
-  localparam int RESP_ERROR     = 1;
-  localparam int RESP_ABANDONED = 2;
-  localparam int RESP_TIMEOUT   = 3;
-  localparam int WAIT_LIMIT     = 400;
+  localparam logic [2:0] BURST_SINGLE = 3'b000;
+  localparam logic [2:0] BURST_INCR   = 3'b001;
 
   bit     busy     = 0;
   bit     checking = 0;
   longint fab_edge = 0;
 
+  // Data-phase cycles of the last transfer, and of the first of a pair,
+  // each as {hreadyout, hresp, hrdata}
+  logic [33:0] cycles_seen [$];
+  logic [33:0] first_cycles_seen [$];
+  longint      taken_edge;
+
+  // Faults for runs that must fail. The checks see the first ERROR cycle
+  // as a wait state, or the first wait state as an ERROR cycle.
+  bit     fault_error_short = 0;
+  bit     fault_error_long  = 0;
+
   initial begin
     hsel   = 0;
     haddr  = '0;
-    htrans = 2'b00;
+    htrans = HTRANS_IDLE;
     hwrite = 0;
     hsize  = 3'b010;
-    hburst = 3'b000;
+    hburst = BURST_SINGLE;
     hprot  = 4'b0011;
     hwdata = '0;
   end
@@ -44,73 +52,231 @@
   always @(posedge fab_clk)
     fab_edge++;
 
-  // idle bus
+  // Idle bus. A stray hrdata is reported once until the next transfer.
+  bit     idle_rdata_seen = 0;
+
   always @(negedge fab_clk)
-    if (checking && !busy && fab_rst_n === 1'b1 && (hreadyout !== 1'b1 || hresp !== 1'b0))
-      fail_fab(fab_edge, $sformatf("AHB: slave not idle (hreadyout %b hresp %b) with no transfer", hreadyout, hresp));
+    if (checking && !busy && fab_rst_n === 1'b1) begin
+      if (hreadyout !== 1'b1 || hresp !== 1'b0)
+        fail_fab(fab_edge, $sformatf("AHB: slave not idle (hreadyout %b hresp %b) with no transfer",
+                                     hreadyout, hresp));
+      else if (hrdata !== '0 && !idle_rdata_seen) begin
+        fail_fab(fab_edge, $sformatf("AHB: hrdata %h with no transfer", hrdata));
+        idle_rdata_seen = 1;
+      end
+    end
 
-  task automatic transfer(input bit write, input logic [31:0] addr, input logic [31:0] wdata,
-                          output logic [31:0] rdata, output int resp);
-    int  waited;
-    bit  error_first;
+  // ----------------------------------------------------------------------
+  // Bus phases
+  // ----------------------------------------------------------------------
 
-    busy  = 1;
-    rdata = '0;
-    resp  = RESP_TIMEOUT;
+  task automatic drive_address(bit write, logic [31:0] addr, logic [1:0] trans);
+    hsel   = 1;
+    htrans = trans;
+    haddr  = addr;
+    hwrite = write;
+    hburst = trans == HTRANS_BUSY ? BURST_INCR : BURST_SINGLE;
+  endtask
 
-    // address phase, taken at the next edge with hready high
+  task automatic drive_idle(logic [31:0] addr);
+    hsel   = 0;
+    htrans = HTRANS_IDLE;
+    haddr  = ~addr;
+    hwrite = 0;
+    hburst = BURST_SINGLE;
+  endtask
+
+  // Address phase, taken at the next edge with hready high
+  task automatic address_phase(bit write, logic [31:0] addr, logic [31:0] wdata, output bit abandoned);
+    int waited;
     @(negedge fab_clk);
     waited = 0;
-    while (fab_rst_n === 1'b1 && hreadyout !== 1'b1 && waited < WAIT_LIMIT) begin
+    while (fab_rst_n === 1'b1 && hreadyout !== 1'b1 && waited < AHB_WAIT_LIMIT) begin
       @(negedge fab_clk);
       waited++;
     end
-    if (fab_rst_n !== 1'b1) begin
-      resp = RESP_ABANDONED;
-      busy = 0;
+    abandoned = fab_rst_n !== 1'b1;
+    if (abandoned)
       return;
-    end
-    hsel   = 1;
-    htrans = 2'b10;
-    haddr  = addr;
-    hwrite = write;
-    hwdata = ~wdata;
+    drive_address(write, addr, HTRANS_NONSEQ);
+    hwdata     = ~wdata;
+    taken_edge = fab_edge + 1;
+  endtask
+
+  // Each data-phase cycle is sampled at the falling edge. A legal ERROR is
+  // any number of wait states with hresp low, then hresp high for exactly
+  // two cycles, the first with hreadyout low. hrdata is 0 in every cycle
+  // but the last of a read with OKAY. With next set, the address phase of
+  // the next transfer or beat is driven in the last cycle.
+  task automatic data_phase(input bit write, input logic [31:0] addr, input logic [31:0] wdata,
+                            input bit next, input bit next_write, input logic [31:0] next_addr,
+                            input logic [1:0] next_trans,
+                            output logic [31:0] rdata, output int resp, output bit next_taken);
+    int   waited;
+    bit   error_first;
+    bit   rdata_seen;
+    logic ready;
+    logic response;
+
+    rdata           = '0;
+    resp            = AHB_TIMEOUT;
+    next_taken      = 0;
+    rdata_seen      = 0;
+    idle_rdata_seen = 0;
+    cycles_seen.delete();
 
-    // data phase
     @(negedge fab_clk);
-    hsel   = 0;
-    htrans = 2'b00;
-    haddr  = ~addr;
-    hwrite = 0;
-    hwdata = wdata;
-    waited = 0;
+    drive_idle(addr);
+    hwdata      = wdata;
+    waited      = 0;
     error_first = 0;
     forever begin
       if (fab_rst_n !== 1'b1) begin
-        resp = RESP_ABANDONED;
+        resp = AHB_ABANDONED;
         break;
       end
-      if (error_first && !(hresp === 1'b1 && hreadyout === 1'b1))
-        fail_fab(fab_edge, "AHB: ERROR response not held for its second cycle");
-      if (hreadyout === 1'b1) begin
-        rdata = hrdata;
-        resp  = hresp === 1'b1 ? RESP_ERROR : RESP_OKAY;
-        if (hresp === 1'b1 && !error_first)
-          fail_fab(fab_edge, "AHB: one-cycle ERROR response");
-        if ($isunknown(hresp) || (!write && hresp === 1'b0 && $isunknown(hrdata)))
-          fail_fab(fab_edge, "AHB: unknown response or read data");
+
+      ready    = hreadyout;
+      response = hresp;
+      if (fault_error_short && ready === 1'b0 && response === 1'b1)
+        response = 1'b0;
+      if (fault_error_long && ready === 1'b0 && response === 1'b0 && cycles_seen.size() == 0)
+        response = 1'b1;
+      cycles_seen.push_back({ready, response, hrdata});
+
+      if ($isunknown(ready) || $isunknown(response))
+        fail_fab(fab_edge, $sformatf("AHB: unknown response to %h (hreadyout %b hresp %b)",
+                                     addr, ready, response));
+      if (error_first && !(ready === 1'b1 && response === 1'b1))
+        fail_fab(fab_edge, $sformatf("AHB: first ERROR cycle to %h followed by hreadyout %b hresp %b",
+                                     addr, ready, response));
+
+      if (ready === 1'b1) begin
+        resp = response === 1'b1 ? AHB_ERROR : AHB_OKAY;
+        if (response === 1'b1 && !error_first)
+          fail_fab(fab_edge, $sformatf("AHB: ERROR to %h without its first cycle", addr));
+        if (!write && resp == AHB_OKAY && $isunknown(hrdata))
+          fail_fab(fab_edge, $sformatf("AHB: unknown read data from %h", addr));
+        if (resp == AHB_OKAY && !write)
+          rdata = hrdata;
+        else if (resp == AHB_ERROR && hrdata !== '0)
+          fail_fab(fab_edge, $sformatf("AHB: hrdata %h in the second ERROR cycle of %h", hrdata, addr));
+        if (next) begin
+          drive_address(next_write, next_addr, next_trans);
+          next_taken = 1;
+          taken_edge = fab_edge + 1;
+        end
         @(posedge fab_clk);
         break;
       end
-      if (hresp === 1'b1)
+
+      if (hrdata !== '0 && !rdata_seen) begin
+        fail_fab(fab_edge, $sformatf("AHB: hrdata %h in a %s cycle of %h", hrdata,
+                                     response === 1'b1 ? "first ERROR" : "wait", addr));
+        rdata_seen = 1;
+      end
+      if (response === 1'b1)
         error_first = 1;
-      if (waited == WAIT_LIMIT) begin
-        fail_fab(fab_edge, $sformatf("AHB: transfer to %h not done after %0d cycles", addr, WAIT_LIMIT));
+      if (waited == AHB_WAIT_LIMIT) begin
+        fail_fab(fab_edge, $sformatf("AHB: transfer to %h not done after %0d cycles", addr, AHB_WAIT_LIMIT));
         break;
       end
       waited++;
       @(negedge fab_clk);
     end
+  endtask
+
+  // ----------------------------------------------------------------------
+  // Transfers
+  // ----------------------------------------------------------------------
+
+  task automatic transfer(input bit write, input logic [31:0] addr, input logic [31:0] wdata,
+                          output logic [31:0] rdata, output int resp);
+    bit abandoned;
+    bit unused;
+
+    busy  = 1;
+    rdata = '0;
+    resp  = AHB_ABANDONED;
+    cycles_seen.delete();
+    address_phase(write, addr, wdata, abandoned);
+    if (!abandoned)
+      data_phase(write, addr, wdata, 0, 0, '0, HTRANS_IDLE, rdata, resp, unused);
+    hwdata = ~wdata;
+    busy   = 0;
+  endtask
+
+  // The second transfer is taken at the edge that completes the first
+  task automatic pair(input bit write, input logic [31:0] addr, input logic [31:0] wdata,
+                      input bit second_write, input logic [31:0] second_addr,
+                      input logic [31:0] second_wdata,
+                      output logic [31:0] rdata, output int resp,
+                      output logic [31:0] second_rdata, output int second_resp);
+    bit abandoned;
+    bit next_taken;
+    bit unused;
+
+    busy         = 1;
+    rdata        = '0;
+    resp         = AHB_ABANDONED;
+    second_rdata = '0;
+    second_resp  = AHB_ABANDONED;
+    first_cycles_seen.delete();
+    cycles_seen.delete();
+    address_phase(write, addr, wdata, abandoned);
+    if (!abandoned) begin
+      data_phase(write, addr, wdata, 1, second_write, second_addr, HTRANS_NONSEQ, rdata, resp, next_taken);
+      first_cycles_seen = cycles_seen;
+      cycles_seen.delete();
+      if (next_taken) begin
+        data_phase(second_write, second_addr, second_wdata, 0, 0, '0, HTRANS_IDLE,
+                   second_rdata, second_resp, unused);
+      end
+    end
+    hwdata = ~second_wdata;
+    busy   = 0;
+  endtask
+
+  // An IDLE or BUSY with hsel high is never taken. The slave must give a
+  // zero-wait OKAY in the next cycle. A write beat drives its data there,
+  // so that a beat taken in error would write it.
+  task automatic check_beat(logic [1:0] trans, logic [31:0] addr, bit write, logic [31:0] wdata);
+    @(negedge fab_clk);
+    drive_idle(addr);
+    hwdata = write ? wdata : ~wdata;
+    if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== '0)
+      fail_fab(fab_edge, $sformatf("AHB: %s with hsel high to %h followed by hreadyout %b hresp %b hrdata %h",
+                                   trans == HTRANS_BUSY ? "BUSY" : "IDLE", addr, hreadyout, hresp, hrdata));
+  endtask
+
+  task automatic beat(logic [1:0] trans, logic [31:0] addr, bit write, logic [31:0] wdata);
+    busy = 1;
+    @(negedge fab_clk);
+    while (fab_rst_n === 1'b1 && hreadyout !== 1'b1)
+      @(negedge fab_clk);
+    drive_address(write, addr, trans);
+    hwdata = ~wdata;
+    check_beat(trans, addr, write, wdata);
+    busy = 0;
+  endtask
+
+  // A transfer with an IDLE or BUSY beat in its last data-phase cycle
+  task automatic transfer_then_beat(input bit write, input logic [31:0] addr, input logic [31:0] wdata,
+                                    input logic [1:0] trans, input logic [31:0] beat_addr,
+                                    output logic [31:0] rdata, output int resp);
+    bit abandoned;
+    bit next_taken;
+
+    busy  = 1;
+    rdata = '0;
+    resp  = AHB_ABANDONED;
+    cycles_seen.delete();
+    address_phase(write, addr, wdata, abandoned);
+    if (!abandoned) begin
+      data_phase(write, addr, wdata, 1, write, beat_addr, trans, rdata, resp, next_taken);
+      if (next_taken)
+        check_beat(trans, beat_addr, write, wdata);
+    end
     hwdata = ~wdata;
     busy   = 0;
   endtask
--- a/tb/adu_ref_pkg.sv
+++ b/tb/adu_ref_pkg.sv
@@ -10,6 +10,23 @@
   // own constant so that a design built with another limit fails.
   localparam int SPECIFIED_PASS_LIMIT = 4;
 
+  // ADU_ID as the register table gives it, for the same reason
+  localparam logic [31:0] SPECIFIED_ADU_ID = 32'h4144_5502;
+
+  // ----------------------------------------------------------------------
+  // AHB-Lite
+  // ----------------------------------------------------------------------
+
+  localparam int         AHB_OKAY       = 0;
+  localparam int         AHB_ERROR      = 1;
+  localparam int         AHB_ABANDONED  = 2;
+  localparam int         AHB_TIMEOUT    = 3;
+  localparam int         AHB_WAIT_LIMIT = 400;
+
+  localparam logic [1:0] HTRANS_IDLE    = 2'b00;
+  localparam logic [1:0] HTRANS_BUSY    = 2'b01;
+  localparam logic [1:0] HTRANS_NONSEQ  = 2'b10;
+
   // ----------------------------------------------------------------------
   // Error count
   // ----------------------------------------------------------------------
@@ -311,7 +328,8 @@
       reset_ctl();
     endfunction
 
-    // ctl_clk reset loses requests, IDs, open rows and ADU_CTRL
+    // ctl_clk reset loses requests, IDs, open rows, ADU_CTRL and the
+    // holding registers
     function void reset_ctl();
       foreach (link_q[l]) begin
         link_q[l].delete();
@@ -331,6 +349,8 @@
         head_edge[p]  = 0;
         next_reqid[p] = 0;
       end
+      foreach (holding[c])
+        holding[c] = '0;
       chan_shift = int'(CHAN_SHIFT_RESET);
     endfunction
 
--- a/tb/adu_tb.sv
+++ b/tb/adu_tb.sv
@@ -474,6 +474,151 @@
   endtask
 
   // ----------------------------------------------------------------------
+  // Unmapped transfers
+  // ----------------------------------------------------------------------
+
+  // Entry 0/64 (0x8200 and 0x8204) and ADU_CTRL are what an unmapped
+  // write reaches if the decode drops address bit 14 or 15.
+  localparam int          ALIAS_CHANNEL = 0;
+  localparam int          ALIAS_REGION  = 64;
+  localparam logic [63:0] ALIAS_ENTRY   = 64'h0A5A_0055_0000_0F00;
+
+  // a read and a write in each unmapped range
+  function automatic bit unmapped_write(int index);
+    return index % 2 == 1;
+  endfunction
+
+  function automatic logic [31:0] unmapped_addr(int index);
+    case (index % 4)
+      0:       return 32'h0000_7FFC;
+      1:       return 32'h0000_4204;
+      2:       return 32'h0000_C000;
+      default: return 32'h0000_C200;
+    endcase
+  endfunction
+
+  function automatic string cycles_text(logic [33:0] seen [$]);
+    string text;
+    text = "";
+    foreach (seen[i])
+      text = {text, $sformatf(" %b%b/%h", seen[i][33], seen[i][32], seen[i][31:0])};
+    return seen.size() == 0 ? " none" : text;
+  endfunction
+
+  // hreadyout, hresp and hrdata of an ERROR after the given wait states
+  function automatic bit error_after(logic [33:0] seen [$], int waits);
+    if (seen.size() != waits + 2)
+      return 0;
+    for (int i = 0; i < waits; i++)
+      if (seen[i] !== {2'b00, 32'h0})
+        return 0;
+    return seen[waits] === {2'b01, 32'h0} && seen[waits + 1] === {2'b11, 32'h0};
+  endfunction
+
+  function automatic void expect_error(string what, logic [33:0] seen [$], int waits_min, int waits_max);
+    logic [33:0] specified [$];
+    if (trace)
+      $display("fab_clk edge %0d: %s: cycles%s", ahb.fab_edge, what, cycles_text(seen));
+    for (int waits = waits_min; waits <= waits_max; waits++)
+      if (error_after(seen, waits))
+        return;
+    if (waits_min == waits_max) begin
+      for (int i = 0; i < waits_min; i++)
+        specified.push_back({2'b00, 32'h0});
+      specified.push_back({2'b01, 32'h0});
+      specified.push_back({2'b11, 32'h0});
+      fail_fab(ahb.fab_edge, $sformatf("%s: cycles%s, specified%s", what, cycles_text(seen),
+                                       cycles_text(specified)));
+    end else
+      fail_fab(ahb.fab_edge, $sformatf("%s: cycles%s, specified ERROR after %0d to %0d wait states, hrdata 0",
+                                       what, cycles_text(seen), waits_min, waits_max));
+  endfunction
+
+  // One wait state, then the two ERROR cycles, hrdata 0 in all three. A
+  // transfer taken at edge F after fab_rst_n rises waits one cycle more.
+  task automatic unmapped(bit write, logic [31:0] addr, string when, int waits = 1);
+    logic [31:0] data;
+    int          resp;
+    ahb.transfer(write, addr, 32'hFFFF_FFFF, data, resp);
+    expect_error($sformatf("unmapped %s %h%s", write ? "write" : "read", addr, when == "" ? "" : {" ", when}),
+                 ahb.cycles_seen, waits, waits);
+  endtask
+
+  // F is the first edge that samples fab_rst_n high, and the slave runs
+  // from F + 2
+  function automatic void expect_taken(longint first_edge, int offset);
+    if (ahb.taken_edge != first_edge + offset)
+      fail_fab(ahb.fab_edge, $sformatf("bench: transfer taken at F + %0d, meant F + %0d",
+                                       ahb.taken_edge - first_edge, offset));
+  endfunction
+
+  // called as fab_rst_n rises
+  task automatic unmapped_from(int index, longint first_edge, int offset, string when);
+    repeat (offset) @(posedge fab_clk);
+    unmapped(unmapped_write(index), unmapped_addr(index), $sformatf("taken at F + %0d %s", offset, when),
+             offset == 0 ? 2 : 1);
+    expect_taken(first_edge, offset);
+  endtask
+
+  task automatic fab_reset_pulse(output longint first_edge);
+    fab_reset_assert();
+    repeat (RESET_CYCLES) @(posedge fab_clk);
+    fab_reset_release();
+    first_edge = ahb.fab_edge + 1;
+  endtask
+
+  // After a ctl_clk reset the slave answers ERROR until it has seen the
+  // release, so ADU_ID is read until it completes with OKAY, and the
+  // unmapped transfer is taken at the edge that completes that read.
+  task automatic unmapped_after_id(int index, string when);
+    logic [31:0] id;
+    logic [31:0] data;
+    int          id_resp;
+    int          resp;
+    int          tries;
+    tries = 0;
+    do begin
+      ahb.pair(1'b0, 32'h0000_0000, '0, unmapped_write(index), unmapped_addr(index), 32'hFFFF_FFFF,
+               id, id_resp, data, resp);
+      tries++;
+    end while (id_resp == AHB_ERROR && tries < 40);
+    if (id_resp != AHB_OKAY) begin
+      fail_fab(ahb.fab_edge, $sformatf("ADU_ID %s: response %0d after %0d tries", when, id_resp, tries));
+      return;
+    end
+    if (id !== SPECIFIED_ADU_ID)
+      fail_fab(ahb.fab_edge, $sformatf("ADU_ID %s: %h, expected %h", when, id, SPECIFIED_ADU_ID));
+    $display("ADU_ID %s read with OKAY at try %0d", when, tries);
+    expect_error($sformatf("unmapped %s %h taken as ADU_ID completes %s", unmapped_write(index) ? "write" : "read",
+                           unmapped_addr(index), when), ahb.cycles_seen, 1, 1);
+  endtask
+
+  // Entry 0/64 holds a known value and the holding register of its
+  // partition a new half 0 ahead of unmapped writes.
+  task automatic alias_prepare(logic [31:0] low_half);
+    table_write(ALIAS_CHANNEL, ALIAS_REGION, ALIAS_ENTRY);
+    ahb_write(table_addr(ALIAS_CHANNEL, ALIAS_REGION, 0), low_half);
+    sb.holding[ALIAS_CHANNEL] = low_half;
+  endtask
+
+  // Neither the entry, nor ADU_CTRL, nor the holding register took an
+  // unmapped write. The holding register is 0 after a ctl_clk reset.
+  task automatic alias_expect(logic [31:0] high_half, string when);
+    string entry;
+    entry = $sformatf("table %0d/%0d", ALIAS_CHANNEL, ALIAS_REGION);
+    ahb_expect(table_addr(ALIAS_CHANNEL, ALIAS_REGION, 0), sb.table_value[ALIAS_CHANNEL][ALIAS_REGION][31:0],
+               $sformatf("%s half 0 %s", entry, when));
+    ahb_expect(table_addr(ALIAS_CHANNEL, ALIAS_REGION, 1), sb.table_value[ALIAS_CHANNEL][ALIAS_REGION][63:32],
+               $sformatf("%s half 1 %s", entry, when));
+    ahb_expect(32'h0000_0004, 32'(sb.chan_shift), $sformatf("ADU_CTRL %s", when));
+    ahb_write(table_addr(ALIAS_CHANNEL, ALIAS_REGION, 1), high_half);
+    sb.table_set(ALIAS_CHANNEL, ALIAS_REGION, {high_half, sb.holding[ALIAS_CHANNEL]});
+    ahb_expect(table_addr(ALIAS_CHANNEL, ALIAS_REGION, 0), sb.holding[ALIAS_CHANNEL],
+               $sformatf("%s half 0 from the holding register %s", entry, when));
+    ahb_expect(table_addr(ALIAS_CHANNEL, ALIAS_REGION, 1), high_half, $sformatf("%s half 1 %s", entry, when));
+  endtask
+
+  // ----------------------------------------------------------------------
   // Request builders
   // ----------------------------------------------------------------------
 
@@ -848,23 +993,86 @@
     logic [63:0] second;
     logic [63:0] old_entry;
     logic [63:0] new_entry;
+    logic [31:0] data;
+    logic [31:0] second_data;
+    int          resp;
+    int          second_resp;
+    logic [31:0] aliases [10] = '{32'h0000_0008, 32'h0000_000C, 32'h0000_0200, 32'h0000_0204,
+                                  32'h0000_4004, 32'h0000_4200, 32'h0000_4204, 32'h0000_C004,
+                                  32'h0000_C200, 32'h5A5A_C204};
 
     start();
 
     // identifier and control
-    ahb_expect(32'h0000_0000, ADU_ID_VALUE, "ADU_ID");
-    ahb_expect(32'h5A5A_0000, ADU_ID_VALUE, "ADU_ID with upper address bits");
+    ahb_expect(32'h0000_0000, SPECIFIED_ADU_ID, "ADU_ID");
+    ahb_expect(32'h5A5A_0000, SPECIFIED_ADU_ID, "ADU_ID with upper address bits");
     ahb_expect(32'h0000_0004, 32'(CHAN_SHIFT_RESET), "ADU_CTRL after reset");
+
+    // holding register 0 after reset
+    ahb_write(table_addr(5, 150, 1), 32'h0BAD_F00D);
+    sb.table_set(5, 150, {32'h0BAD_F00D, 32'h0});
+    table_expect(5, 150);
+
+    // ADU_ID ignores writes with OKAY
+    ahb_write(32'h0000_0000, 32'h0);
+    ahb_write(32'hFFFF_0000, 32'hFFFF_FFFF);
+    ahb_expect(32'h0000_0000, SPECIFIED_ADU_ID, "ADU_ID after writes to it");
+    ahb_expect(32'h0000_0004, 32'(CHAN_SHIFT_RESET), "ADU_CTRL after writes to ADU_ID");
+
     ahb_write(32'h0000_0004, 32'hFFFF_FFEC);
     ahb_expect(32'h0000_0004, 32'h0000_000C, "ADU_CTRL");
     ahb_write(32'h0000_0004, 32'(CHAN_SHIFT_RESET));
     ahb_expect(32'h0000_0004, 32'(CHAN_SHIFT_RESET), "ADU_CTRL restored");
 
-    // unmapped addresses
-    ahb_write(32'h0000_0100, 32'hFFFF_FFFF);
-    ahb_expect(32'h0000_0100, 32'h0, "unmapped 0x0100");
-    ahb_expect(32'h0000_0008, 32'h0, "unmapped 0x0008");
-    ahb_expect(32'h0000_7FFC, 32'h0, "unmapped 0x7FFC");
+    // unmapped reads at the ends of both ranges
+    unmapped(0, 32'h0000_0008, "");
+    unmapped(0, 32'h0000_0100, "");
+    unmapped(0, 32'h0000_7FFC, "");
+    unmapped(0, 32'h0000_C000, "");
+    unmapped(0, 32'h0000_FFFC, "");
+    unmapped(0, 32'h5A5A_C000, "");
+
+    // unmapped writes between the halves of a table write
+    alias_prepare(32'h1111_1111);
+    foreach (aliases[i])
+      unmapped(1, aliases[i], "between table halves");
+    alias_expect(32'h3333_3333, "after unmapped writes");
+
+    // IDLE and BUSY with hsel high are not taken, also in the second
+    // ERROR cycle of an unmapped transfer
+    ahb.beat(HTRANS_IDLE, 32'h0000_0008, 1'b0, '0);
+    ahb.beat(HTRANS_BUSY, 32'h0000_C000, 1'b0, '0);
+    ahb.beat(HTRANS_IDLE, 32'h0000_0004, 1'b1, 32'hFFFF_FFFF);
+    ahb.beat(HTRANS_BUSY, 32'h0000_0004, 1'b1, 32'hFFFF_FFFF);
+    ahb.transfer_then_beat(1'b0, 32'h0000_C000, '0, HTRANS_IDLE, 32'h0000_0008, data, resp);
+    expect_error("unmapped read 0000c000 with IDLE in its second ERROR cycle", ahb.cycles_seen, 1, 1);
+    ahb.transfer_then_beat(1'b1, 32'h0000_0008, 32'hFFFF_FFFF, HTRANS_BUSY, 32'h0000_C000, data, resp);
+    expect_error("unmapped write 00000008 with BUSY in its second ERROR cycle", ahb.cycles_seen, 1, 1);
+    ahb.transfer_then_beat(1'b1, 32'h0000_C004, 32'hFFFF_FFFF, HTRANS_IDLE, 32'h0000_0004, data, resp);
+    expect_error("unmapped write 0000c004 with IDLE in its second ERROR cycle", ahb.cycles_seen, 1, 1);
+    ahb_expect(32'h0000_0004, 32'(CHAN_SHIFT_RESET), "ADU_CTRL after IDLE and BUSY writes");
+
+    // back to back: mapped then unmapped, unmapped then mapped, and two
+    // unmapped, each second transfer taken as the first completes
+    ahb.pair(1'b1, 32'h0000_0004, 32'h0000_000B, 1'b1, 32'h0000_C004, 32'hFFFF_FFFF,
+             data, resp, second_data, second_resp);
+    if (resp != AHB_OKAY)
+      fail_fab(ahb.fab_edge, $sformatf("ADU_CTRL write ahead of an unmapped write: response %0d", resp));
+    expect_error("unmapped write 0000c004 taken as an ADU_CTRL write completes", ahb.cycles_seen, 1, 1);
+    ahb.pair(1'b0, 32'h0000_0004, '0, 1'b0, 32'h0000_0010, '0, data, resp, second_data, second_resp);
+    if (resp != AHB_OKAY || data !== 32'h0000_000B)
+      fail_fab(ahb.fab_edge, $sformatf("ADU_CTRL read ahead of an unmapped read: response %0d, %h", resp, data));
+    expect_error("unmapped read 00000010 taken as an ADU_CTRL read completes", ahb.cycles_seen, 1, 1);
+    ahb.pair(1'b1, 32'h0000_000C, 32'hFFFF_FFFF, 1'b0, 32'h0000_0004, '0, data, resp, second_data, second_resp);
+    expect_error("unmapped write 0000000c ahead of an ADU_CTRL read", ahb.first_cycles_seen, 1, 1);
+    if (second_resp != AHB_OKAY || second_data !== 32'h0000_000B)
+      fail_fab(ahb.fab_edge, $sformatf("ADU_CTRL read taken in the second ERROR cycle: response %0d, %h",
+                                       second_resp, second_data));
+    ahb.pair(1'b0, 32'h0000_FFFC, '0, 1'b1, 32'h0000_4004, 32'hFFFF_FFFF, data, resp, second_data, second_resp);
+    expect_error("unmapped read 0000fffc ahead of an unmapped write", ahb.first_cycles_seen, 1, 1);
+    expect_error("unmapped write 00004004 taken in the second ERROR cycle", ahb.cycles_seen, 1, 1);
+    ahb_expect(32'h0000_0004, 32'h0000_000B, "ADU_CTRL after unmapped writes");
+    ahb_write(32'h0000_0004, 32'(CHAN_SHIFT_RESET));
 
     // halves: a half-0 write stays in the holding register
     first  = make_table(16'hBEEF, 4'h3, 4'hC, 2, 1, 0, 8'hA5, 28'hA_5A5A5A);
@@ -907,6 +1115,15 @@
     for (int i = 0; i < 120; i++)
       ports[i % 2].push(normal_req(1, burst_at(i % 4, i / 16, i % 16), 5, 16'h5000 + i, i % 3 == 0));
     cycles(30);
+
+    // unmapped transfers in mid-traffic
+    for (int i = 0; i < 4; i++)
+      unmapped(unmapped_write(i), unmapped_addr(i), "in mid-traffic");
+    if (sb.outstanding() == 0)
+      fail(edge_count, "bench: traffic over before the unmapped transfers");
+    table_expect(ALIAS_CHANNEL, ALIAS_REGION);
+    ahb_expect(32'h0000_0004, 32'(CHAN_SHIFT_RESET), "ADU_CTRL after unmapped writes in mid-traffic");
+
     table_write(1, 5, new_entry);
     table_expect(1, 5);
     cycles(10);
@@ -1564,15 +1781,23 @@
     table_expect(channel, region);
   endtask
 
+  // Mapped and unmapped transfers get the same two-cycle ERROR with hrdata
+  // 0. An unmapped one may come at once or after its wait state.
   task automatic expect_error_in_reset();
     logic [31:0] data;
     int          resp;
     ahb.transfer(1'b0, 32'h0000_0000, '0, data, resp);
     if (resp != 1)
       fail_fab(ahb.fab_edge, $sformatf("AHB read during ctl_clk reset: response %0d, expected ERROR", resp));
+    expect_error("ADU_ID read during ctl_clk reset", ahb.cycles_seen, 0, AHB_WAIT_LIMIT);
     ahb.transfer(1'b1, 32'h0000_0004, 32'h11, data, resp);
     if (resp != 1)
       fail_fab(ahb.fab_edge, $sformatf("AHB write during ctl_clk reset: response %0d, expected ERROR", resp));
+    expect_error("ADU_CTRL write during ctl_clk reset", ahb.cycles_seen, 0, AHB_WAIT_LIMIT);
+    ahb.transfer(1'b0, 32'h0000_0010, '0, data, resp);
+    expect_error("unmapped read 00000010 during ctl_clk reset", ahb.cycles_seen, 0, 1);
+    ahb.transfer(1'b1, 32'h0000_C000, 32'hFFFF_FFFF, data, resp);
+    expect_error("unmapped write 0000c000 during ctl_clk reset", ahb.cycles_seen, 0, 1);
   endtask
 
   task automatic reset_traffic_setup();
@@ -1596,6 +1821,7 @@
     int          resp;
 
     reset_traffic_setup();
+    alias_prepare(32'h2222_2222);
     ports[2].push(compute_req(3, burst_at(0, 2, 0), 0, 30, bank_stride(), 4, 16'hA000));
     random_traffic(120, 16'hA100, 3);
     wait_batch_open(6);
@@ -1619,11 +1845,27 @@
       ports[p].push(normal_req(2 * p, burst_at(p, 1, p), p % 2, 16'hA800 + p));
     cycles(4);
     ctl_reset_release();
+    unmapped_after_id(0, "after ctl_rst_n");
+    alias_expect(32'h4444_4444, "after ctl_rst_n");
     first_access(0, 100, make_table(16'h4321, 2, 4'h3, 1, 1, 0, 8'h77, 28'h0_00F00F));
     ahb_expect(32'h0000_0004, 32'(CHAN_SHIFT_RESET), "ADU_CTRL after ctl_clk reset");
     wait_reset_sequence();
     random_traffic(120, 16'hA200, 3);
     wait_until_idle(2500);
+
+    // The other unmapped transfers, each after a reset of its own. The
+    // traffic holds no all-channel operation, whose closing switches the
+    // scoreboard expects even while the reset reaches the partitions.
+    for (int i = 1; i < 4; i++) begin
+      random_traffic(60, 16'hA400 + 16'h40 * i, 0);
+      cycles(30);
+      ctl_reset_assert();
+      cycles(RESET_CYCLES);
+      ctl_reset_release();
+      unmapped_after_id(i, "after ctl_rst_n");
+      wait_reset_sequence();
+      wait_until_idle(2500);
+    end
   endtask
 
   task automatic test_reset_fab();
@@ -1679,10 +1921,46 @@
       end
     join
     wait_until_idle(1500);
+
+    // Unmapped transfers taken from F to F + 3 in mid-traffic. The holding
+    // register keeps its half 0 through every reset.
+    alias_prepare(32'h5555_5555);
+    for (int offset = 0; offset < 4; offset++)
+      for (int i = 0; i < 4; i++) begin
+        longint first_edge;
+        random_traffic(40, 16'h6000 + 16'h40 * (4 * offset + i), 3);
+        cycles(10);
+        fab_reset_pulse(first_edge);
+        unmapped_from(i, first_edge, offset, "after fab_rst_n");
+        if (sb.outstanding() == 0)
+          fail(edge_count, "bench: traffic over before the unmapped transfer after fab_rst_n");
+      end
+    alias_expect(32'h6666_6666, "after fab_rst_n");
+    wait_until_idle(1500);
+  endtask
+
+  // Both resets, ctl_rst_n released three fab_clk cycles ahead of
+  // fab_rst_n
+  task automatic both_resets(output longint first_edge);
+    fork
+      ctl_reset_assert();
+      fab_reset_assert();
+    join
+    cycles(24);
+    ctl_reset_release();
+    repeat (3) @(posedge fab_clk);
+    fab_reset_release();
+    first_edge = ahb.fab_edge + 1;
   endtask
 
   task automatic test_reset_both();
+    logic [31:0] data;
+    int          resp;
+    longint      first_edge;
+
     reset_traffic_setup();
+    table_write(7, 64, make_table(16'h0D0D, 2, 4'h5, 1, 0, 0, 8'h3E, 28'h0_0C0C0C));
+    alias_prepare(32'h7777_7777);
     ports[2].push(compute_req(3, burst_at(0, 2, 0), 0, 30, bank_stride(), 4, 16'hC000));
     random_traffic(120, 16'hC100, 3);
     wait_batch_open(6);
@@ -1692,16 +1970,49 @@
       fab_reset_assert();
     join
     cycles(24);
+
+    // fab_rst_n released alone: held transfers get ERROR while the
+    // ctl_clk side is in reset, and take no effect
+    fab_reset_release();
+    first_edge = ahb.fab_edge + 1;
+    ahb.transfer(1'b1, table_addr(7, 64, 1), 32'hFFFF_FFFF, data, resp);
+    expect_error("table 7/64 half-1 write taken at F with ctl_rst_n low", ahb.cycles_seen, 2, AHB_WAIT_LIMIT);
+    expect_taken(first_edge, 0);
+    fab_reset_pulse(first_edge);
+    @(posedge fab_clk);
+    ahb.transfer(1'b1, 32'h0000_0004, 32'h0000_0013, data, resp);
+    expect_error("ADU_CTRL write taken at F + 1 with ctl_rst_n low", ahb.cycles_seen, 1, AHB_WAIT_LIMIT);
+    expect_taken(first_edge, 1);
+    fab_reset_pulse(first_edge);
+    unmapped_from(3, first_edge, 0, "with ctl_rst_n low");
+    fab_reset_assert();
+    repeat (RESET_CYCLES) @(posedge fab_clk);
+
     for (int p = 0; p < PORTS; p++)
       ports[p].push(normal_req(2 * p + 1, burst_at(p, 2, p), p % 2, 16'hC800 + p));
     ctl_reset_release();
     repeat (3) @(posedge fab_clk);
     fab_reset_release();
+    first_edge = ahb.fab_edge + 1;
+    unmapped_from(0, first_edge, 0, "after both resets");
     first_access(2, 100, make_table(16'h7531, 1, 4'h8, 3, 0, 1, 8'h12, 28'h0_0000A1));
     ahb_expect(32'h0000_0004, 32'(CHAN_SHIFT_RESET), "ADU_CTRL after both resets");
+    table_expect(7, 64);
     wait_reset_sequence();
     random_traffic(120, 16'hC200, 3);
     wait_until_idle(2500);
+
+    // the other unmapped transfers, each after both resets, with traffic
+    // but no all-channel operation
+    for (int i = 1; i < 4; i++) begin
+      random_traffic(60, 16'hC400 + 16'h40 * i, 0);
+      cycles(30);
+      both_resets(first_edge);
+      unmapped_from(i, first_edge, 0, "after both resets");
+      wait_reset_sequence();
+      wait_until_idle(2500);
+    end
+    alias_expect(32'h8888_8888, "after both resets");
   endtask
 
   // ----------------------------------------------------------------------
@@ -1804,11 +2115,13 @@
       end
     foreach (names[i])
       case (names[i])
-        "duplicate": fault_duplicate = 1;
-        "lockstep":  fault_lockstep  = 1;
-        "credit":    fault_credit    = 1;
-        "exit_zero": fault_exit_zero = 1;
-        default:     $display("bench: no fault named %s", names[i]);
+        "duplicate":   fault_duplicate       = 1;
+        "lockstep":    fault_lockstep        = 1;
+        "credit":      fault_credit          = 1;
+        "exit_zero":   fault_exit_zero       = 1;
+        "error_short": ahb.fault_error_short = 1;
+        "error_long":  ahb.fault_error_long  = 1;
+        default:       $display("bench: no fault named %s", names[i]);
       endcase
   endfunction
 
