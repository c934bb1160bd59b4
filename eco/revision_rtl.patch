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
@@ -60,6 +65,14 @@
   logic                             reasons_hit;
   logic                             listed;
   logic                             refused;
+  logic                             revision_read;
+  logic                             scratch_read;
+  logic                             scratch_written;
+  logic                             granted_held;
+  logic                             granted;
+  logic [APB_DATA_BITS-1:0]         added_data;
+  logic [SCRATCH_BITS-1:0]          scratch;
+  logic                             scratch_write;
   logic [APB_DATA_BITS-1:0]         read_data;
   logic                             clk_response;
   logic                             quota_write;
@@ -102,6 +115,36 @@
   assign listed = (hold_addr[1:0] == 2'b00) && (quota_hit || credits_hit || pages_hit || counters_hit || reasons_hit);
   assign refused = !rst_n || !listed || (hold_write && !quota_hit && !credits_hit);
 
+  // release 3.1 adds REVISION and SCRATCH beside the decode above, which
+  // stays as in release 3.0 and refuses both addresses: their accesses are
+  // granted by terms of their own, registered from the held request in
+  // every cycle. The held address and direction settle within the crossing's
+  // bound of one core period after the request leaves pclk, and serve rises
+  // at least one core period after the request's first synchronizer stage
+  // takes it, so these registers hold the present request whenever serve is
+  // high. They have no reset: the held address has none, and they are read
+  // only under serve
+  always_ff @(posedge clk) begin
+    revision_read <= (hold_addr == REVISION_ADDR) && !hold_write;
+    scratch_read <= (hold_addr == SCRATCH_ADDR) && !hold_write;
+    scratch_written <= (hold_addr == SCRATCH_ADDR) && hold_write;
+    granted_held <= ((hold_addr == REVISION_ADDR) && !hold_write) || (hold_addr == SCRATCH_ADDR);
+  end
+
+  // with the core up, a read of REVISION or an access to SCRATCH ends without
+  // an error, and a read's value joins the response. A write to REVISION is
+  // refused as in release 3.0
+  assign granted = rst_n && granted_held;
+  always_comb begin
+    added_data = '0;
+    if (rst_n && revision_read) begin
+      added_data = REVISION_VALUE;
+    end
+    if (rst_n && scratch_read) begin
+      added_data[SCRATCH_BITS-1:0] = added_data[SCRATCH_BITS-1:0] | scratch;
+    end
+  end
+
   // read data
   always_comb begin
     read_data = '0;
@@ -134,8 +177,8 @@
   );
 
   always_ff @(posedge clk_response) begin
-    response_error <= refused;
-    response_data <= (refused || hold_write) ? '0 : read_data;
+    response_error <= refused && !granted;
+    response_data <= ((refused || hold_write) ? '0 : read_data) | added_data;
   end
 
   // writes
@@ -169,6 +212,18 @@
   assign credits_write = serve && hold_write && !refused && credits_hit;
   assign credits_wdata = hold_wdata;
 
+  // SCRATCH, bits 7:0, on the ungated clock: a served write with the core up
+  // stores them, and a core reset clears them
+  assign scratch_write = serve && rst_n && scratch_written;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      scratch <= '0;
+    end else if (scratch_write) begin
+      scratch <= hold_wdata[SCRATCH_BITS-1:0];
+    end
+  end
+
   // page counts, registered on entry
   always_ff @(posedge clk) begin
     if (!rst_n) begin
