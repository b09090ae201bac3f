# base.patch   The top's layout base: the slave before its reset change
# The top's layout is built from rtl/ with this patch applied to the
# AHB-Lite slave, and takes the change on its spare cells
# (flow/adu_top/spare_eco.tcl).
--- a/rtl/top/adu_ahb.sv
+++ b/rtl/top/adu_ahb.sv
@@ -81,38 +81,37 @@ module adu_ahb (
   logic   start;
   logic   open;
 
-  // In reset an address phase is taken from the bus inputs alone, so that
-  // no reset value reads the state: ahb_hready is low while a held
-  // transfer waits, so a held transfer is not taken twice.
-  assign open  = (state == IDLE) | (state == ERROR_LAST) | !rst_n;
+  assign open  = (state == IDLE) | (state == ERROR_LAST);
   assign start = open & ahb_hsel & ahb_htrans[1] & ahb_hready;
 
   // The synchronized reset ends two edges after fab_rst_n rises, and a
   // master may start in that gap. Its address phase is therefore taken even
   // in reset and held in HELD with hreadyout low until the slave runs. HELD
-  // lasts at most two cycles of reset, the length of that gap: held_first
-  // marks the first of them. Every value loaded in reset depends on the
-  // bus inputs and on held_first alone, which reset loads from the bus
-  // inputs, so the slave is idle by the second edge of a reset with the
-  // bus idle, from any start state, known or unknown. A transfer caught by
-  // a ctl_clk reset is ended with ERROR, because the bus must see every
-  // data phase complete.
-  logic       held_first;
+  // lasts at most two cycles of reset, the length of that gap, so a slave
+  // that powers up in HELD still reaches idle early in a reset. A master
+  // that keeps the bus idle in reset sees hreadyout high from then on. A
+  // transfer caught by a ctl_clk reset is ended with ERROR, because the bus
+  // must see every data phase complete.
+  logic       held_age;
 
   always_ff @(posedge fab_clk) begin
     if (!rst_n) begin
-      hs_req     <= 1'b0;
-      ahb_hresp  <= 1'b0;
-      held_first <= start;
-      if (start | held_first) begin
+      hs_req    <= 1'b0;
+      ahb_hresp <= 1'b0;
+      if (start) begin
         state         <= HELD;
+        held_age      <= 1'b0;
+        ahb_hreadyout <= 1'b0;
+      end else if (state == HELD && !held_age) begin
+        state         <= HELD;
+        held_age      <= 1'b1;
         ahb_hreadyout <= 1'b0;
       end else begin
         state         <= IDLE;
+        held_age      <= 1'b0;
         ahb_hreadyout <= 1'b1;
       end
     end else begin
-      held_first <= 1'b0;
       case (state)
         IDLE, ERROR_LAST: begin
           if (start & !ctl_running) begin
