diff -ruN orig/rtl/m2l_apb.sv new/rtl/m2l_apb.sv
--- orig/rtl/m2l_apb.sv	2026-12-26 07:37:01.376677369 +0000
+++ new/rtl/m2l_apb.sv	2026-12-26 07:37:01.382088073 +0000
@@ -15,9 +15,7 @@
     input  logic                  penable,
     input  logic                  pwrite,
     input  logic [11:0]           paddr,
-    /* verilator lint_off UNUSEDSIGNAL */
     input  logic [31:0]           pwdata,
-    /* verilator lint_on UNUSEDSIGNAL */
     output logic [31:0]           prdata,
     output logic                  pready,
     output logic                  pslverr,
@@ -34,22 +32,29 @@
     input  logic [EVENT_BITS-1:0] snapshot_events
 );
 
+  // EVENT and IRQ_ENABLE hold the core's events and STEP_MATCH above them
+  localparam int FLAG_BITS = EVENT_STEP_MATCH + 1;
+
   // ==========================================================================
   // Status capture
   // ==========================================================================
 
-  logic                  acknowledge_sync;
-  logic                  capture;
-  logic                  status_busy;
-  logic                  status_sweep_open;
-  logic [7:0]            status_tag;
-  logic [31:0]           status_step_count;
-  logic [EVENT_BITS-1:0] event_flags;
-  logic [EVENT_BITS-1:0] irq_enable;
-  logic [EVENT_BITS-1:0] event_clear;
-  logic [EVENT_BITS-1:0] event_set;
-  logic [EVENT_BITS-1:0] event_next;
-  logic [EVENT_BITS-1:0] irq_enable_next;
+  logic                 acknowledge_sync;
+  logic                 capture;
+  logic                 status_busy;
+  logic                 status_sweep_open;
+  logic [7:0]           status_tag;
+  logic [31:0]          status_step_count;
+  logic                 count_loaded;
+  logic [31:0]          step_target;
+  logic [31:0]          step_target_next;
+  logic                 step_match;
+  logic [FLAG_BITS-1:0] event_flags;
+  logic [FLAG_BITS-1:0] irq_enable;
+  logic [FLAG_BITS-1:0] event_clear;
+  logic [FLAG_BITS-1:0] event_set;
+  logic [FLAG_BITS-1:0] event_next;
+  logic [FLAG_BITS-1:0] irq_enable_next;
 
   // The acknowledge synchronizer is not cleared by presetn, so the handshake
   // keeps running through a register reset and the snapshot stays current.
@@ -86,6 +91,16 @@
     end
   end
 
+  // The held count is undefined until the first capture after presetn, so
+  // no match is taken against it before then.
+  always_ff @(posedge pclk) begin
+    if (rst) begin
+      count_loaded <= 1'b0;
+    end else if (capture) begin
+      count_loaded <= 1'b1;
+    end
+  end
+
   // ==========================================================================
   // Access decode
   // ==========================================================================
@@ -116,11 +131,15 @@
         read_value = status_step_count;
       end
       ADDRESS_EVENT: begin
-        read_value = {27'd0, event_flags};
+        read_value = {26'd0, event_flags};
         read_only  = 1'b0;
       end
       ADDRESS_IRQ_ENABLE: begin
-        read_value = {27'd0, irq_enable};
+        read_value = {26'd0, irq_enable};
+        read_only  = 1'b0;
+      end
+      ADDRESS_STEP_TARGET: begin
+        read_value = step_target;
         read_only  = 1'b0;
       end
       default: begin
@@ -135,15 +154,36 @@
   assign prdata       = (access && !pwrite) ? read_value : 32'd0;
 
   // ==========================================================================
+  // STEP_TARGET and STEP_MATCH
+  // ==========================================================================
+
+  // A target written at a delivery edge is compared from the next one, as
+  // the match reads the register and not the bus.
+  assign step_target_next = (write_access && (paddr == ADDRESS_STEP_TARGET)) ? pwdata : step_target;
+
+  always_ff @(posedge pclk) begin
+    if (rst) begin
+      step_target <= '0;
+    end else begin
+      step_target <= step_target_next;
+    end
+  end
+
+  // Set once when a delivered count arrives at the target. The delivered
+  // count equals the target here, so the held count differs from it exactly
+  // when the two counts differ.
+  assign step_match = count_loaded && (snapshot_step_count == step_target) && (status_step_count != step_target);
+
+  // ==========================================================================
   // EVENT, IRQ_ENABLE and irq
   // ==========================================================================
 
   // A set wins over a clear in the same cycle. Events of a snapshot that is
   // captured while presetn is asserted are dropped.
-  assign event_clear     = (write_access && (paddr == ADDRESS_EVENT)) ? pwdata[EVENT_BITS-1:0] : '0;
-  assign event_set       = capture ? snapshot_events : '0;
+  assign event_clear     = (write_access && (paddr == ADDRESS_EVENT)) ? pwdata[FLAG_BITS-1:0] : '0;
+  assign event_set       = capture ? {step_match, snapshot_events} : '0;
   assign event_next      = (event_flags & ~event_clear) | event_set;
-  assign irq_enable_next = (write_access && (paddr == ADDRESS_IRQ_ENABLE)) ? pwdata[EVENT_BITS-1:0] : irq_enable;
+  assign irq_enable_next = (write_access && (paddr == ADDRESS_IRQ_ENABLE)) ? pwdata[FLAG_BITS-1:0] : irq_enable;
 
   logic irq_register;
 
diff -ruN orig/rtl/m2l_pkg.sv new/rtl/m2l_pkg.sv
--- orig/rtl/m2l_pkg.sv	2026-12-26 07:37:01.377034843 +0000
+++ new/rtl/m2l_pkg.sv	2026-12-26 07:37:01.381157713 +0000
@@ -27,20 +27,23 @@
   localparam int OUTPUT_SHIFT = 4;
 
   // Register map
-  localparam logic [31:0] ID_VALUE           = 32'h4D32_4C01;
-  localparam logic [11:0] ADDRESS_ID         = 12'h000;
-  localparam logic [11:0] ADDRESS_CONFIG     = 12'h004;
-  localparam logic [11:0] ADDRESS_STATUS     = 12'h008;
-  localparam logic [11:0] ADDRESS_STEP_COUNT = 12'h00C;
-  localparam logic [11:0] ADDRESS_EVENT      = 12'h010;
-  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h014;
+  localparam logic [31:0] ID_VALUE            = 32'h4D32_4C01;
+  localparam logic [11:0] ADDRESS_ID          = 12'h000;
+  localparam logic [11:0] ADDRESS_CONFIG      = 12'h004;
+  localparam logic [11:0] ADDRESS_STATUS      = 12'h008;
+  localparam logic [11:0] ADDRESS_STEP_COUNT  = 12'h00C;
+  localparam logic [11:0] ADDRESS_EVENT       = 12'h010;
+  localparam logic [11:0] ADDRESS_IRQ_ENABLE  = 12'h014;
+  localparam logic [11:0] ADDRESS_STEP_TARGET = 12'h018;
 
-  // Event bits
+  // Event bits. EVENT_BITS counts the core's events only, because
+  // STEP_MATCH is formed in the APB unit.
   localparam int EVENT_BITS       = 5;
   localparam int EVENT_OP_LAST    = 0;
   localparam int EVENT_MP_LAST    = 1;
   localparam int EVENT_DESC_RSVD  = 2;
   localparam int EVENT_DESC_SEQ   = 3;
   localparam int EVENT_SWEEP_DONE = 4;
+  localparam int EVENT_STEP_MATCH = 5;
 
 endpackage
