--- a/rtl/adu_pkg.sv
+++ b/rtl/adu_pkg.sv
@@ -110,7 +110,7 @@
   // Register map
   // ----------------------------------------------------------------------
 
-  localparam logic [31:0] ADU_ID_VALUE       = 32'h4144_5502;
+  localparam logic [31:0] ADU_ID_VALUE       = 32'h4144_5503;
   localparam logic [4:0]  CHAN_SHIFT_RESET   = 5'd8;
 
 endpackage
--- a/rtl/top/adu_ahb.sv
+++ b/rtl/top/adu_ahb.sv
@@ -55,10 +55,13 @@
 
   // The registered address is decoded as a transfer leaves HELD or DATA,
   // which keeps the decode off the bus inputs. An unmapped transfer
-  // therefore sees one wait state before its ERROR.
+  // therefore sees one wait state before its ERROR, and a transfer at
+  // ADU_STATUS one before its OKAY.
   logic mapped;
+  logic select_status;
 
-  assign mapped = (hs_addr[15:14] == 2'b10) | (hs_addr[15:3] == '0);
+  assign select_status = (hs_addr == 14'h0002);
+  assign mapped        = (hs_addr[15:14] == 2'b10) | (hs_addr[15:3] == '0) | select_status;
 
   // ----------------------------------------------------------------------
   // Transfer state
@@ -130,6 +133,9 @@
           if (!ctl_running | !mapped) begin
             state     <= ERROR_FIRST;
             ahb_hresp <= 1'b1;
+          end else if (select_status) begin
+            state         <= IDLE;
+            ahb_hreadyout <= 1'b1;
           end else begin
             state <= REQUEST;
           end
@@ -174,6 +180,29 @@
   end
 
   // ----------------------------------------------------------------------
+  // Status register
+  // ----------------------------------------------------------------------
+
+  // UNMAPPED is set as an unmapped transfer leaves its first ERROR cycle,
+  // whatever caused the ERROR. The set is tested ahead of the clear so that
+  // a refused access is not lost should the two ever meet. The clear reads
+  // ahb_hwdata from the bus, because hs_wdata is loaded at the same edge.
+  logic status_done;
+  logic unmapped;
+
+  assign status_done = ((state == HELD) | (state == DATA)) & ctl_running & select_status;
+
+  always_ff @(posedge fab_clk) begin
+    if (!rst_n) begin
+      unmapped <= 1'b0;
+    end else if ((state == ERROR_FIRST) & !mapped) begin
+      unmapped <= 1'b1;
+    end else if (status_done & hs_write & ahb_hwdata[0]) begin
+      unmapped <= 1'b0;
+    end
+  end
+
+  // ----------------------------------------------------------------------
   // Address, data and read data
   // ----------------------------------------------------------------------
 
@@ -195,6 +224,8 @@
   always_ff @(posedge fab_clk) begin
     if ((state == WAIT_ACK) & ack_seen & ctl_running) begin
       ahb_hrdata <= hs_rdata;
+    end else if (status_done) begin
+      ahb_hrdata <= {31'b0, unmapped};
     end else begin
       ahb_hrdata <= '0;
     end
