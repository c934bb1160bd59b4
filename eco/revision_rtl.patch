--- a/rtl/ibw_spine_regs.sv
+++ b/rtl/ibw_spine_regs.sv
@@ -40,6 +40,11 @@
   localparam logic [APB_ADDR_BITS-1:0] PAGES_BASE = 12'h040;
   localparam logic [APB_ADDR_BITS-1:0] COUNTERS_BASE = 12'h100;
   localparam logic [APB_ADDR_BITS-1:0] REASONS_BASE = 12'h200;
+  // from release 3.1: the release's number and a register for bring-up
+  localparam logic [APB_ADDR_BITS-1:0] REVISION_ADDR = 12'h300;
+  localparam logic [APB_ADDR_BITS-1:0] SCRATCH_ADDR = 12'h304;
+  localparam logic [APB_DATA_BITS-1:0] REVISION_VALUE = 32'h0000_0301;
+  localparam int SCRATCH_BITS = 8;
 
   // port counters, in address order within a port's 16 bytes
   localparam logic [1:0] VERDICT_DROPS_KIND = 2'd0;
@@ -58,6 +63,10 @@
   logic                             pages_hit;
   logic                             counters_hit;
   logic                             reasons_hit;
+  logic                             revision_hit;
+  logic                             scratch_hit;
+  logic [SCRATCH_BITS-1:0]          scratch;
+  logic                             scratch_write;
   logic                             listed;
   logic                             refused;
   logic [APB_DATA_BITS-1:0]         read_data;
@@ -99,8 +108,11 @@
   assign pages_hit = (hold_addr[APB_ADDR_BITS-1:5] == PAGES_BASE[APB_ADDR_BITS-1:5]);
   assign counters_hit = (hold_addr[APB_ADDR_BITS-1:7] == COUNTERS_BASE[APB_ADDR_BITS-1:7]);
   assign reasons_hit = (hold_addr[APB_ADDR_BITS-1:6] == REASONS_BASE[APB_ADDR_BITS-1:6]);
-  assign listed = (hold_addr[1:0] == 2'b00) && (quota_hit || credits_hit || pages_hit || counters_hit || reasons_hit);
-  assign refused = !rst_n || !listed || (hold_write && !quota_hit && !credits_hit);
+  assign revision_hit = (hold_addr == REVISION_ADDR);
+  assign scratch_hit = (hold_addr == SCRATCH_ADDR);
+  assign listed = (hold_addr[1:0] == 2'b00) &&
+                  (quota_hit || credits_hit || pages_hit || counters_hit || reasons_hit || revision_hit || scratch_hit);
+  assign refused = !rst_n || !listed || (hold_write && !quota_hit && !credits_hit && !scratch_hit);
 
   // read data
   always_comb begin
@@ -120,6 +132,10 @@
       endcase
     end else if (reasons_hit) begin
       read_data = reason_drops[word_reason];
+    end else if (revision_hit) begin
+      read_data = REVISION_VALUE;
+    end else if (scratch_hit) begin
+      read_data[SCRATCH_BITS-1:0] = scratch;
     end
   end
 
@@ -167,6 +183,17 @@
   end
 
   assign credits_write = serve && hold_write && !refused && credits_hit;
+
+  // scratch register, bits 7:0, on the ungated clock
+  assign scratch_write = serve && hold_write && !refused && scratch_hit;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      scratch <= '0;
+    end else if (scratch_write) begin
+      scratch <= hold_wdata[SCRATCH_BITS-1:0];
+    end
+  end
   assign credits_wdata = hold_wdata;
 
   // page counts, registered on entry
