--- a/rtl/adu_pkg.sv
+++ b/rtl/adu_pkg.sv
@@ -110,7 +110,7 @@
   // Register map
   // ----------------------------------------------------------------------
 
-  localparam logic [31:0] ADU_ID_VALUE       = 32'h4144_5501;
+  localparam logic [31:0] ADU_ID_VALUE       = 32'h4144_5502;
   localparam logic [4:0]  CHAN_SHIFT_RESET   = 5'd8;
 
 endpackage
--- a/rtl/top/adu_ahb.sv
+++ b/rtl/top/adu_ahb.sv
@@ -50,6 +50,17 @@
   );
 
   // ----------------------------------------------------------------------
+  // Address decode
+  // ----------------------------------------------------------------------
+
+  // The registered address is decoded as a transfer leaves HELD or DATA,
+  // which keeps the decode off the bus inputs. An unmapped transfer
+  // therefore sees one wait state before its ERROR.
+  logic mapped;
+
+  assign mapped = (hs_addr[15:14] == 2'b10) | (hs_addr[15:3] == '0);
+
+  // ----------------------------------------------------------------------
   // Transfer state
   // ----------------------------------------------------------------------
 
@@ -116,7 +127,7 @@
         end
 
         HELD, DATA: begin
-          if (!ctl_running) begin
+          if (!ctl_running | !mapped) begin
             state     <= ERROR_FIRST;
             ahb_hresp <= 1'b1;
           end else begin
@@ -176,8 +187,16 @@
     if ((state == HELD) | (state == DATA)) begin
       hs_wdata <= ahb_hwdata;
     end
-    if ((state == WAIT_ACK) & ack_seen) begin
+  end
+
+  // Read data stand only in the cycle that completes a transfer with OKAY,
+  // so every ERROR cycle reads 0. An acknowledge that meets a ctl_clk reset
+  // ends in ERROR and is not loaded.
+  always_ff @(posedge fab_clk) begin
+    if ((state == WAIT_ACK) & ack_seen & ctl_running) begin
       ahb_hrdata <= hs_rdata;
+    end else begin
+      ahb_hrdata <= '0;
     end
   end
 
