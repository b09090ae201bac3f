diff -ru a/tb/adu_ahb_master.sv b/tb/adu_ahb_master.sv
--- a/tb/adu_ahb_master.sv
+++ b/tb/adu_ahb_master.sv
@@ -52,6 +52,10 @@
   always @(posedge fab_clk)
     fab_edge++;
 
+  always @(negedge fab_clk)
+    if (fab_rst_n === 1'b0)
+      status_unmapped = 0;
+
   // Idle bus. A stray hrdata is reported once until the next transfer.
   bit     idle_rdata_seen = 0;
 
@@ -106,8 +110,9 @@
   // Each data-phase cycle is sampled at the falling edge. A legal ERROR is
   // any number of wait states with hresp low, then hresp high for exactly
   // two cycles, the first with hreadyout low. hrdata is 0 in every cycle
-  // but the last of a read with OKAY. With next set, the address phase of
-  // the next transfer or beat is driven in the last cycle.
+  // but the last of a read with OKAY, where a transfer at ADU_STATUS
+  // carries the register for a write too. With next set, the address
+  // phase of the next transfer or beat is driven in the last cycle.
   task automatic data_phase(input bit write, input logic [31:0] addr, input logic [31:0] wdata,
                             input bit next, input bit next_write, input logic [31:0] next_addr,
                             input logic [1:0] next_trans,
@@ -161,6 +166,10 @@
           rdata = hrdata;
         else if (resp == AHB_ERROR && hrdata !== '0)
           fail_fab(fab_edge, $sformatf("AHB: hrdata %h in the second ERROR cycle of %h", hrdata, addr));
+        if (resp == AHB_OKAY && ahb_status(addr) && hrdata !== {31'h0, status_unmapped})
+          fail_fab(fab_edge, $sformatf("AHB: ADU_STATUS %s completes with hrdata %h, reference model %h",
+                                       write ? "write" : "read", hrdata, {31'h0, status_unmapped}));
+        status_update(write, addr, wdata, resp);
         if (next) begin
           drive_address(next_write, next_addr, next_trans);
           next_taken = 1;
diff -ru a/tb/adu_ref_pkg.sv b/tb/adu_ref_pkg.sv
--- a/tb/adu_ref_pkg.sv
+++ b/tb/adu_ref_pkg.sv
@@ -11,7 +11,7 @@
   localparam int SPECIFIED_PASS_LIMIT = 4;
 
   // ADU_ID as the register table gives it, for the same reason
-  localparam logic [31:0] SPECIFIED_ADU_ID = 32'h4144_5502;
+  localparam logic [31:0] SPECIFIED_ADU_ID = 32'h4144_5503;
 
   // ----------------------------------------------------------------------
   // AHB-Lite
@@ -27,6 +27,29 @@
   localparam logic [1:0] HTRANS_BUSY    = 2'b01;
   localparam logic [1:0] HTRANS_NONSEQ  = 2'b10;
 
+  localparam logic [31:0] STATUS_ADDR   = 32'h0000_0008;
+
+  function automatic bit ahb_unmapped(logic [31:0] addr);
+    return (addr[15:0] >= 16'h000C && addr[15:0] < 16'h8000) || addr[15:0] >= 16'hC000;
+  endfunction
+
+  function automatic bit ahb_status(logic [31:0] addr);
+    return addr[15:2] == STATUS_ADDR[15:2];
+  endfunction
+
+  // ADU_STATUS.UNMAPPED as the responses seen so far leave it. Every
+  // unmapped transfer that ends in ERROR sets it, whatever the cause of
+  // the ERROR, and only a write of bit 0 at ADU_STATUS that completes with
+  // OKAY clears it. The AHB master keeps it and clears it in fab_clk reset.
+  bit status_unmapped = 0;
+
+  function automatic void status_update(bit write, logic [31:0] addr, logic [31:0] wdata, int resp);
+    if (resp == AHB_ERROR && ahb_unmapped(addr))
+      status_unmapped = 1;
+    else if (resp == AHB_OKAY && write && ahb_status(addr) && wdata[0])
+      status_unmapped = 0;
+  endfunction
+
   // ----------------------------------------------------------------------
   // Error count
   // ----------------------------------------------------------------------
diff -ru a/tb/adu_tb.sv b/tb/adu_tb.sv
--- a/tb/adu_tb.sv
+++ b/tb/adu_tb.sv
@@ -619,6 +619,173 @@
   endtask
 
   // ----------------------------------------------------------------------
+  // ADU_STATUS
+  // ----------------------------------------------------------------------
+
+  // The ends of both unmapped ranges. The slave ignores hsize and
+  // ahb_haddr[1:0], so 0x7FFF and 0xFFFF are word transfers at 0x7FFC and
+  // 0xFFFC.
+  function automatic logic [31:0] unmapped_end(int index);
+    case (index % 4)
+      0:       return 32'h0000_000C;
+      1:       return 32'h0000_7FFF;
+      2:       return 32'h0000_C000;
+      default: return 32'h0000_FFFF;
+    endcase
+  endfunction
+
+  // Index 2k is a read and 2k + 1 a write at end k
+  function automatic string unmapped_text(int index);
+    return $sformatf("unmapped %s %h", unmapped_write(index) ? "write" : "read", unmapped_end(index / 2));
+  endfunction
+
+  function automatic string status_text(bit write, logic [31:0] wdata, string when);
+    if (write)
+      return $sformatf("ADU_STATUS write %h %s", wdata, when);
+    return $sformatf("ADU_STATUS read %s", when);
+  endfunction
+
+  // Wait states, then OKAY with the register in hrdata, for a read and a
+  // write alike
+  function automatic bit expect_status(string what, logic [33:0] seen [$], int waits, logic value);
+    logic [33:0] specified [$];
+    bit          same;
+    for (int i = 0; i < waits; i++)
+      specified.push_back({2'b00, 32'h0});
+    specified.push_back({2'b10, 31'h0, value});
+    same = seen.size() == specified.size();
+    foreach (specified[i])
+      if (same && seen[i] !== specified[i])
+        same = 0;
+    if (!same)
+      fail_fab(ahb.fab_edge, $sformatf("%s: cycles%s, specified%s", what, cycles_text(seen),
+                                       cycles_text(specified)));
+    return same;
+  endfunction
+
+  // Each ADU_STATUS case carries ok and stops at its first failed check,
+  // so that a slave without the register gives one message a case.
+  task automatic status_access(inout bit ok, input bit write, input logic [31:0] wdata, input logic value,
+                               input string when, input int waits = 1);
+    logic [31:0] data;
+    int          resp;
+    if (!ok)
+      return;
+    ahb.transfer(write, STATUS_ADDR, wdata, data, resp);
+    ok = expect_status(status_text(write, wdata, when), ahb.cycles_seen, waits, value);
+  endtask
+
+  // ERROR after the given wait states, while the ctl_clk side is in reset
+  task automatic status_refused(inout bit ok, input bit write, input logic [31:0] wdata, input string when,
+                                input int waits);
+    logic [31:0] data;
+    int          resp;
+    int          errors_before;
+    if (!ok)
+      return;
+    errors_before = errors;
+    ahb.transfer(write, STATUS_ADDR, wdata, data, resp);
+    expect_error(status_text(write, wdata, when), ahb.cycles_seen, waits, waits);
+    ok = errors == errors_before;
+  endtask
+
+  task automatic status_set(inout bit ok, input int index, input string when, input int waits = 1);
+    int errors_before;
+    if (!ok)
+      return;
+    errors_before = errors;
+    unmapped(unmapped_write(index), unmapped_end(index / 2), when, waits);
+    ok = errors == errors_before;
+  endtask
+
+  // set, read back, clear and read again
+  task automatic status_set_clear(inout bit ok, input int index, input string when);
+    string what;
+    what = $sformatf("after %s%s", unmapped_text(index), when == "" ? "" : {" ", when});
+    status_set(ok, index, when);
+    status_access(ok, 1'b0, '0, 1'b1, what);
+    status_access(ok, 1'b1, 32'h0000_0001, 1'b1, what);
+    status_access(ok, 1'b0, '0, 1'b0, {what, " and a clearing write"});
+  endtask
+
+  // UNMAPPED is set ahead of a clearing write, and the unmapped transfer
+  // behind it is taken at the edge that completes it (pipelined) or one
+  // edge later. The clear comes first, so UNMAPPED reads 1 afterwards.
+  task automatic status_clear_then_set(inout bit ok, input int index, input bit pipelined);
+    logic [31:0] data;
+    logic [31:0] second_data;
+    int          resp;
+    int          second_resp;
+    int          errors_before;
+    longint      write_edge;
+    string       what;
+    status_set(ok, (index + 1) % 8, "ahead of a clearing write");
+    if (!ok)
+      return;
+    what   = $sformatf("%s taken %s a clearing write", unmapped_text(index),
+                       pipelined ? "as it completes" : "in the cycle after");
+    errors_before = errors;
+    if (pipelined) begin
+      ahb.pair(1'b1, STATUS_ADDR, 32'h0000_0001, unmapped_write(index), unmapped_end(index / 2), 32'hFFFF_FFFF,
+               data, resp, second_data, second_resp);
+      ok = expect_status(status_text(1'b1, 32'h0000_0001, {"ahead of ", what}), ahb.first_cycles_seen, 1, 1'b1);
+      if (ok)
+        expect_error(what, ahb.cycles_seen, 1, 1);
+    end else begin
+      ahb.transfer(1'b1, STATUS_ADDR, 32'h0000_0001, data, resp);
+      write_edge = ahb.taken_edge;
+      ok = expect_status(status_text(1'b1, 32'h0000_0001, {"ahead of ", what}), ahb.cycles_seen, 1, 1'b1);
+      if (ok) begin
+        unmapped(unmapped_write(index), unmapped_end(index / 2), "in the cycle after a clearing write");
+        if (ahb.taken_edge != write_edge + 3)
+          fail_fab(ahb.fab_edge, $sformatf("bench: %s taken %0d edges after the write, meant 3", what,
+                                           ahb.taken_edge - write_edge));
+      end
+    end
+    ok = ok && errors == errors_before;
+    status_access(ok, 1'b0, '0, 1'b1, {"after ", what});
+  endtask
+
+  // After a ctl_clk reset the slave answers ERROR until it has seen the
+  // release, so ADU_ID is read until it completes with OKAY, and the
+  // ADU_STATUS transfer is taken at the edge that completes that read. A
+  // write here must leave bit 0 clear, because a try that ends with ADU_ID
+  // in ERROR may still complete the write with OKAY.
+  task automatic status_after_id(inout bit ok, input bit write, input logic [31:0] wdata, input logic value,
+                                 input string when);
+    logic [31:0] id;
+    logic [31:0] data;
+    int          id_resp;
+    int          resp;
+    int          tries;
+    if (!ok)
+      return;
+    tries = 0;
+    do begin
+      ahb.pair(1'b0, 32'h0000_0000, '0, write, STATUS_ADDR, wdata, id, id_resp, data, resp);
+      tries++;
+    end while (id_resp == AHB_ERROR && tries < 40);
+    if (id_resp != AHB_OKAY) begin
+      fail_fab(ahb.fab_edge, $sformatf("ADU_ID %s: response %0d after %0d tries", when, id_resp, tries));
+      ok = 0;
+      return;
+    end
+    $display("ADU_ID %s read with OKAY at try %0d", when, tries);
+    ok = expect_status(status_text(write, wdata, {"taken as ADU_ID completes ", when}), ahb.cycles_seen, 1, value);
+  endtask
+
+  // Called as fab_rst_n rises. A transfer at F or F + 1 is held until F + 2
+  // and then reads 0, the reset value.
+  task automatic status_from(inout bit ok, input bit write, input logic [31:0] wdata, input longint first_edge,
+                             input int offset, input string when);
+    if (!ok)
+      return;
+    repeat (offset) @(posedge fab_clk);
+    status_access(ok, write, wdata, 1'b0, $sformatf("taken at F + %0d %s", offset, when), offset == 0 ? 2 : 1);
+    expect_taken(first_edge, offset);
+  endtask
+
+  // ----------------------------------------------------------------------
   // Request builders
   // ----------------------------------------------------------------------
 
@@ -997,16 +1164,19 @@
     logic [31:0] second_data;
     int          resp;
     int          second_resp;
-    logic [31:0] aliases [10] = '{32'h0000_0008, 32'h0000_000C, 32'h0000_0200, 32'h0000_0204,
+    bit          ok;
+    logic [31:0] aliases [10] = '{32'h0000_4008, 32'h0000_000C, 32'h0000_0200, 32'h0000_0204,
                                   32'h0000_4004, 32'h0000_4200, 32'h0000_4204, 32'h0000_C004,
                                   32'h0000_C200, 32'h5A5A_C204};
 
     start();
 
     // identifier and control
-    ahb_expect(32'h0000_0000, SPECIFIED_ADU_ID, "ADU_ID");
+    ahb_expect(32'h0000_0000, 32'h4144_5503, "ADU_ID");
     ahb_expect(32'h5A5A_0000, SPECIFIED_ADU_ID, "ADU_ID with upper address bits");
     ahb_expect(32'h0000_0004, 32'(CHAN_SHIFT_RESET), "ADU_CTRL after reset");
+    ok = 1;
+    status_access(ok, 1'b0, '0, 1'b0, "after reset");
 
     // holding register 0 after reset
     ahb_write(table_addr(5, 150, 1), 32'h0BAD_F00D);
@@ -1025,7 +1195,7 @@
     ahb_expect(32'h0000_0004, 32'(CHAN_SHIFT_RESET), "ADU_CTRL restored");
 
     // unmapped reads at the ends of both ranges
-    unmapped(0, 32'h0000_0008, "");
+    unmapped(0, 32'h0000_000C, "");
     unmapped(0, 32'h0000_0100, "");
     unmapped(0, 32'h0000_7FFC, "");
     unmapped(0, 32'h0000_C000, "");
@@ -1046,8 +1216,8 @@
     ahb.beat(HTRANS_BUSY, 32'h0000_0004, 1'b1, 32'hFFFF_FFFF);
     ahb.transfer_then_beat(1'b0, 32'h0000_C000, '0, HTRANS_IDLE, 32'h0000_0008, data, resp);
     expect_error("unmapped read 0000c000 with IDLE in its second ERROR cycle", ahb.cycles_seen, 1, 1);
-    ahb.transfer_then_beat(1'b1, 32'h0000_0008, 32'hFFFF_FFFF, HTRANS_BUSY, 32'h0000_C000, data, resp);
-    expect_error("unmapped write 00000008 with BUSY in its second ERROR cycle", ahb.cycles_seen, 1, 1);
+    ahb.transfer_then_beat(1'b1, 32'h0000_000C, 32'hFFFF_FFFF, HTRANS_BUSY, 32'h0000_C000, data, resp);
+    expect_error("unmapped write 0000000c with BUSY in its second ERROR cycle", ahb.cycles_seen, 1, 1);
     ahb.transfer_then_beat(1'b1, 32'h0000_C004, 32'hFFFF_FFFF, HTRANS_IDLE, 32'h0000_0004, data, resp);
     expect_error("unmapped write 0000c004 with IDLE in its second ERROR cycle", ahb.cycles_seen, 1, 1);
     ahb_expect(32'h0000_0004, 32'(CHAN_SHIFT_RESET), "ADU_CTRL after IDLE and BUSY writes");
@@ -1074,6 +1244,49 @@
     ahb_expect(32'h0000_0004, 32'h0000_000B, "ADU_CTRL after unmapped writes");
     ahb_write(32'h0000_0004, 32'(CHAN_SHIFT_RESET));
 
+    // ADU_STATUS: a write of 1 clears UNMAPPED, then set and cleared at
+    // each end of both unmapped ranges
+    ok = 1;
+    status_access(ok, 1'b1, 32'h0000_0001, 1'b1, "after the unmapped transfers above");
+    status_access(ok, 1'b0, '0, 1'b0, "after its first clearing write");
+    for (int i = 0; i < 8; i++) begin
+      ok = 1;
+      status_set_clear(ok, i, "");
+    end
+
+    // a write of 0 leaves UNMAPPED, bits 31:1 read 0 and ignore writes
+    ok = 1;
+    status_access(ok, 1'b1, 32'hFFFF_FFFE, 1'b0, "of bits 31:1 while clear");
+    status_access(ok, 1'b0, '0, 1'b0, "after a write of bits 31:1");
+    status_set(ok, 2, "ahead of writes of 0");
+    status_access(ok, 1'b1, 32'h0000_0000, 1'b1, "of 0 while set");
+    status_access(ok, 1'b1, 32'hFFFF_FFFE, 1'b1, "of bits 31:1 while set");
+    status_access(ok, 1'b0, '0, 1'b1, "after writes of 0");
+    status_access(ok, 1'b1, 32'hFFFF_FFFF, 1'b1, "of all ones while set");
+    status_access(ok, 1'b0, '0, 1'b0, "after a write of all ones");
+    status_access(ok, 1'b1, 32'h0000_0001, 1'b0, "of 1 while clear");
+    status_access(ok, 1'b0, '0, 1'b0, "after a write of 1 while clear");
+
+    // a clearing write with an unmapped transfer taken as it completes, and
+    // one cycle later
+    ok = 1;
+    status_clear_then_set(ok, 0, 1);
+    status_clear_then_set(ok, 3, 1);
+    ok = 1;
+    status_clear_then_set(ok, 5, 0);
+    status_clear_then_set(ok, 6, 0);
+
+    // the earliest read after an unmapped transfer, taken in its second
+    // ERROR cycle
+    ok = 1;
+    status_access(ok, 1'b1, 32'h0000_0001, 1'b1, "ahead of an unmapped read");
+    if (ok) begin
+      ahb.pair(1'b0, 32'h0000_0010, '0, 1'b0, STATUS_ADDR, '0, data, resp, second_data, second_resp);
+      expect_error("unmapped read 00000010 ahead of an ADU_STATUS read", ahb.first_cycles_seen, 1, 1);
+      void'(expect_status("ADU_STATUS read taken in the second ERROR cycle of an unmapped read", ahb.cycles_seen,
+                          1, 1'b1));
+    end
+
     // halves: a half-0 write stays in the holding register
     first  = make_table(16'hBEEF, 4'h3, 4'hC, 2, 1, 0, 8'hA5, 28'hA_5A5A5A);
     second = make_table(16'h1234, 4'h9, 4'h6, 1, 0, 1, 8'h3C, 28'h5_A5A5A5);
@@ -1116,11 +1329,14 @@
       ports[i % 2].push(normal_req(1, burst_at(i % 4, i / 16, i % 16), 5, 16'h5000 + i, i % 3 == 0));
     cycles(30);
 
-    // unmapped transfers in mid-traffic
+    // unmapped and ADU_STATUS transfers in mid-traffic
     for (int i = 0; i < 4; i++)
       unmapped(unmapped_write(i), unmapped_addr(i), "in mid-traffic");
+    ok = 1;
+    for (int i = 0; i < 4; i++)
+      status_set_clear(ok, (3 * i) % 8, "in mid-traffic");
     if (sb.outstanding() == 0)
-      fail(edge_count, "bench: traffic over before the unmapped transfers");
+      fail(edge_count, "bench: traffic over before the unmapped and ADU_STATUS transfers");
     table_expect(ALIAS_CHANNEL, ALIAS_REGION);
     ahb_expect(32'h0000_0004, 32'(CHAN_SHIFT_RESET), "ADU_CTRL after unmapped writes in mid-traffic");
 
@@ -1800,6 +2016,14 @@
     expect_error("unmapped write 0000c000 during ctl_clk reset", ahb.cycles_seen, 0, 1);
   endtask
 
+  // ADU_STATUS gets ERROR at once and takes no effect. The clearing write
+  // comes after every unmapped transfer of the reset, so that none of them
+  // can set UNMAPPED again behind it.
+  task automatic status_in_reset(inout bit ok);
+    status_refused(ok, 1'b0, '0, "during ctl_clk reset", 0);
+    status_refused(ok, 1'b1, 32'hFFFF_FFFF, "during ctl_clk reset", 0);
+  endtask
+
   task automatic reset_traffic_setup();
     start();
     default_tables(8'hFF);
@@ -1817,11 +2041,16 @@
   endtask
 
   task automatic test_reset_ctl();
+    logic [31:0] data;
     logic [31:0] unused;
     int          resp;
+    bit          ok;
+    bit          set_ok;
 
     reset_traffic_setup();
     alias_prepare(32'h2222_2222);
+    set_ok = 1;
+    status_set(set_ok, 4, "ahead of ctl_rst_n");
     ports[2].push(compute_req(3, burst_at(0, 2, 0), 0, 30, bank_stride(), 4, 16'hA000));
     random_traffic(120, 16'hA100, 3);
     wait_batch_open(6);
@@ -1839,12 +2068,18 @@
     foreach (links[l])
       links[l].spurious = 1;
     expect_error_in_reset();
+    ok = set_ok;
+    status_in_reset(ok);
     foreach (links[l])
       links[l].spurious = 0;
     for (int p = 0; p < PORTS; p++)
       ports[p].push(normal_req(2 * p, burst_at(p, 1, p), p % 2, 16'hA800 + p));
     cycles(4);
     ctl_reset_release();
+
+    // UNMAPPED is kept through the reset, and the clearing write in it
+    // took no effect
+    status_after_id(ok, 1'b0, '0, 1'b1, "after ctl_rst_n, refused clearing write");
     unmapped_after_id(0, "after ctl_rst_n");
     alias_expect(32'h4444_4444, "after ctl_rst_n");
     first_access(0, 100, make_table(16'h4321, 2, 4'h3, 1, 1, 0, 8'h77, 28'h0_00F00F));
@@ -1856,12 +2091,46 @@
     // The other unmapped transfers, each after a reset of its own. The
     // traffic holds no all-channel operation, whose closing switches the
     // scoreboard expects even while the reset reaches the partitions.
+    // ADU_STATUS is set and cleared with the traffic running, and each
+    // reset leaves it 1 (reset 1), sets it by an unmapped write (reset 2)
+    // or leaves it 0 through refused transfers (reset 3).
     for (int i = 1; i < 4; i++) begin
+      string when;
       random_traffic(60, 16'hA400 + 16'h40 * i, 0);
-      cycles(30);
+      fork
+        cycles(30);
+        begin
+          ok = 1;
+          status_set_clear(ok, 2 * i, "in mid-traffic");
+          if (sb.outstanding() == 0)
+            fail(edge_count, "bench: traffic over before the ADU_STATUS transfers ahead of ctl_rst_n");
+          ok = 1;
+          if (i == 1)
+            status_set(ok, 2 * i + 1, "ahead of ctl_rst_n");
+        end
+      join
       ctl_reset_assert();
-      cycles(RESET_CYCLES);
+      cycles(RESET_CHECK + 4);
+      case (i)
+        1: when = "after ctl_rst_n, set before it";
+        2: begin
+          when = "after ctl_rst_n, unmapped write during it";
+          ahb.transfer(1'b1, 32'h0000_4204, 32'hFFFF_FFFF, data, resp);
+          expect_error("unmapped write 00004204 during ctl_clk reset", ahb.cycles_seen, 0, 0);
+        end
+        default: begin
+          when = "after ctl_rst_n, refused transfers during it";
+          ahb.transfer(1'b0, 32'h0000_0000, '0, data, resp);
+          expect_error("ADU_ID read during ctl_clk reset", ahb.cycles_seen, 0, AHB_WAIT_LIMIT);
+          status_in_reset(ok);
+        end
+      endcase
+      cycles(4);
       ctl_reset_release();
+      if (i == 1)
+        status_after_id(ok, 1'b1, 32'hFFFF_FFFE, 1'b1, when);
+      else
+        status_after_id(ok, 1'b0, '0, i == 2, when);
       unmapped_after_id(i, "after ctl_rst_n");
       wait_reset_sequence();
       wait_until_idle(2500);
@@ -1871,6 +2140,7 @@
   task automatic test_reset_fab();
     logic [31:0] unused;
     int          resp;
+    bit          ok;
 
     reset_traffic_setup();
     random_traffic(200, 16'hB000, 3);
@@ -1935,6 +2205,25 @@
         if (sb.outstanding() == 0)
           fail(edge_count, "bench: traffic over before the unmapped transfer after fab_rst_n");
       end
+
+    // ADU_STATUS taken at F and F + 1 in mid-traffic, with UNMAPPED set
+    // ahead of the reset: a read and a clearing write, both OKAY with 0
+    for (int offset = 0; offset < 2; offset++)
+      for (int write = 0; write < 2; write++) begin
+        longint first_edge;
+        random_traffic(40, 16'h6400 + 16'h40 * (2 * offset + write), 3);
+        cycles(10);
+        ok = 1;
+        status_set(ok, 2 * offset + write, "ahead of fab_rst_n");
+        status_access(ok, 1'b0, '0, 1'b1, "ahead of fab_rst_n");
+        fab_reset_pulse(first_edge);
+        ok = 1;
+        status_from(ok, write, 32'hFFFF_FFFF, first_edge, offset, "after fab_rst_n, UNMAPPED set before it");
+        status_access(ok, 1'b0, '0, 1'b0, $sformatf("after a %s taken at F + %0d after fab_rst_n",
+                                                    write ? "write" : "read", offset));
+        if (sb.outstanding() == 0)
+          fail(edge_count, "bench: traffic over before the ADU_STATUS transfers after fab_rst_n");
+      end
     alias_expect(32'h6666_6666, "after fab_rst_n");
     wait_until_idle(1500);
   endtask
@@ -1957,6 +2246,7 @@
     logic [31:0] data;
     int          resp;
     longint      first_edge;
+    bit          ok;
 
     reset_traffic_setup();
     table_write(7, 64, make_table(16'h0D0D, 2, 4'h5, 1, 0, 0, 8'h3E, 28'h0_0C0C0C));
@@ -2012,6 +2302,41 @@
       wait_reset_sequence();
       wait_until_idle(2500);
     end
+
+    // With fab_rst_n released alone, ADU_STATUS is held at F and F + 1
+    // and refused. An unmapped transfer then sets UNMAPPED, and a clearing
+    // write refused at once leaves it set after ctl_rst_n.
+    random_traffic(60, 16'hC600, 0);
+    cycles(30);
+    ok = 1;
+    status_access(ok, 1'b0, '0, 1'b1, "ahead of both resets");
+    ok = 1;
+    fork
+      ctl_reset_assert();
+      fab_reset_assert();
+    join
+    cycles(24);
+    fab_reset_release();
+    first_edge = ahb.fab_edge + 1;
+    status_refused(ok, 1'b1, 32'hFFFF_FFFF, "taken at F with ctl_rst_n low", 2);
+    expect_taken(first_edge, 0);
+    fab_reset_pulse(first_edge);
+    @(posedge fab_clk);
+    status_refused(ok, 1'b0, '0, "taken at F + 1 with ctl_rst_n low", 1);
+    expect_taken(first_edge, 1);
+    status_set(ok, 5, "with ctl_rst_n low", 0);
+    status_refused(ok, 1'b1, 32'h0000_0001, "with ctl_rst_n low", 0);
+    ctl_reset_release();
+    status_after_id(ok, 1'b0, '0, 1'b1, "after ctl_rst_n, clearing write refused with fab_rst_n high");
+    wait_reset_sequence();
+    wait_until_idle(2500);
+
+    // fab_rst_n clears UNMAPPED also when both resets meet
+    ok = 1;
+    both_resets(first_edge);
+    status_after_id(ok, 1'b0, '0, 1'b0, "after both resets, UNMAPPED set before them");
+    wait_reset_sequence();
+    wait_until_idle(2500);
     alias_expect(32'h8888_8888, "after both resets");
   endtask
 
