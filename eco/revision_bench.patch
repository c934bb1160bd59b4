--- a/tb/ibw_tb.sv
+++ b/tb/ibw_tb.sv
@@ -1074,6 +1074,9 @@
     end
     apb_response_data = apb_rdata;
     apb_response_error = apb_slverr === 1'b1;
+    if (trace && apb_ready === 1'b1) begin
+      $display("T %0d APB %03h %0d %08h %0d %08h", cycle, addr, write, apb_wdata, apb_response_error, apb_rdata);
+    end
     apb_sel <= 1'b0;
     apb_enable <= 1'b0;
   endtask
@@ -1083,6 +1086,14 @@
     presetn <= 1'b1;
     forever begin
       @(posedge pclk);
+
+      // presetn pulse with the bus idle
+      if (apb_kind == APB_RESET) begin
+        presetn <= 1'b0;
+        repeat (4) @(posedge pclk);
+        presetn <= 1'b1;
+        apb_kind = APB_IDLE;
+      end
       if (apb_kind != APB_IDLE) begin
         apb_sel <= 1'b1;
         apb_enable <= 1'b0;
@@ -1099,6 +1110,9 @@
           // in the first cycle after it rises
           @(posedge pclk);
           if (apb_ready === 1'b1) fail("apb access completed with no wait state, so no reset could interrupt it");
+          if (trace) begin
+            $display("T %0d APBCUT %03h %0d %08h", cycle, apb_request_addr, apb_request_write, apb_wdata);
+          end
           presetn <= 1'b0;
           apb_sel <= 1'b0;
           apb_enable <= 1'b0;
@@ -1854,6 +1868,7 @@
     place_packet_verdict(id, cycle + 20);
     wait_idle(2000, "the stray cases");
     stray_at_every_depth();
+    revision_and_scratch();
     finish_run(3000);
   endtask
 
@@ -1881,6 +1896,114 @@
     wait_idle(3000, "stray verdicts at every depth");
   endtask
 
+  // REVISION and SCRATCH, which nothing above has touched since the power-on
+  // reset. A core reset follows, so the counters are checked before it.
+  task automatic revision_and_scratch();
+    logic [31:0] patterns [9];
+    logic [11:0] unlisted [10];
+    logic [31:0] data;
+    bit slverr;
+
+    // reset values
+    read_expect(ADDR_REVISION, REVISION_VALUE, "REVISION");
+    read_expect(ADDR_SCRATCH, 0, "SCRATCH after the power-on reset");
+
+    // REVISION is read-only
+    write_expect(ADDR_REVISION, 32'hFFFF_FFFF, 1'b1, "REVISION");
+    read_expect(ADDR_REVISION, REVISION_VALUE, "REVISION after a write");
+    write_expect(ADDR_REVISION, 32'h0000_0000, 1'b1, "REVISION");
+    read_expect(ADDR_REVISION, REVISION_VALUE, "REVISION after a write");
+    read_expect(ADDR_SCRATCH, 0, "SCRATCH after writes to REVISION");
+
+    // SCRATCH keeps bits 7:0
+    patterns = '{32'hFFFF_FF5A, 32'h0000_0000, 32'h0000_00FF, 32'h0000_00A5, 32'hFFFF_FF00, 32'h1234_5601,
+                 32'h0000_0180, 32'h8000_0024, 32'h0000_005A};
+    foreach (patterns[position]) begin
+      write_expect(ADDR_SCRATCH, patterns[position], 1'b0, "SCRATCH");
+      read_expect(ADDR_SCRATCH, {24'h0, patterns[position][7:0]},
+                  $sformatf("SCRATCH written with %08h", patterns[position]));
+    end
+    read_expect(ADDR_REVISION, REVISION_VALUE, "REVISION after writes to SCRATCH");
+
+    // unlisted addresses beside them
+    write_expect(ADDR_SCRATCH, 32'h0000_003C, 1'b0, "SCRATCH");
+    unlisted = '{12'h301, 12'h302, 12'h303, 12'h305, 12'h306, 12'h307, 12'h308, 12'h30C, 12'h380, 12'h3FC};
+    foreach (unlisted[position]) begin
+      write_expect(unlisted[position], 32'hFFFF_FFFF, 1'b1, "an unlisted address");
+      read_error_expect(unlisted[position], "an unlisted address");
+      read_expect(ADDR_SCRATCH, 32'h3C, $sformatf("SCRATCH after accesses to %03h", unlisted[position]));
+    end
+    read_expect(ADDR_REVISION, REVISION_VALUE, "REVISION after accesses to unlisted addresses");
+
+    // an APB reset keeps SCRATCH. A write that an APB reset cuts off may
+    // still land, so the value is checked across a reset with the bus idle.
+    write_expect(ADDR_SCRATCH, 32'h0000_00C3, 1'b0, "SCRATCH");
+    apb_reset_idle();
+    read_expect(ADDR_SCRATCH, 32'hC3, "SCRATCH after an APB reset with the bus idle");
+    read_expect(ADDR_REVISION, REVISION_VALUE, "REVISION after an APB reset");
+    abandoned_access(1'b1, ADDR_SCRATCH, 32'h0000_0077, 1'b0, ADDR_REVISION, 0, data, slverr);
+    if (slverr || data !== REVISION_VALUE) begin
+      fail($sformatf("first read after the apb reset: PSLVERR %0d data %08h, expected REVISION", slverr, data));
+    end
+    apb_read(ADDR_SCRATCH, data, slverr);
+    if (slverr || (data !== 32'hC3 && data !== 32'h77)) begin
+      fail($sformatf("SCRATCH after an abandoned write reads %08h with PSLVERR %0d", data, slverr));
+    end
+
+    // a core reset clears SCRATCH, and accesses while the core is in reset
+    // fail with no effect
+    write_expect(ADDR_SCRATCH, 32'h0000_0096, 1'b0, "SCRATCH");
+    check_counters("before the core reset");
+    request_rst_n = 1'b0;
+    wait_cycles(60);
+    write_expect(ADDR_SCRATCH, 32'h0000_0069, 1'b1, "SCRATCH during a core reset");
+    write_expect(ADDR_REVISION, 32'h0000_0000, 1'b1, "REVISION during a core reset");
+    read_error_expect(ADDR_SCRATCH, "SCRATCH during a core reset");
+    read_error_expect(ADDR_REVISION, "REVISION during a core reset");
+    wait_cycles(20);
+    request_rst_n = 1'b1;
+    repeat (6) @(posedge pclk);
+    read_expect(ADDR_SCRATCH, 0, "SCRATCH after a core reset");
+    read_expect(ADDR_REVISION, REVISION_VALUE, "REVISION after a core reset");
+
+    // a write in the first pclk cycle after rst_n rises fails with no effect
+    // or is served
+    write_expect(ADDR_SCRATCH, 32'h0000_00B4, 1'b0, "SCRATCH");
+    request_rst_n = 1'b0;
+    wait_cycles(60);
+    request_rst_n = 1'b1;
+    apb_access(1'b1, ADDR_SCRATCH, 32'h0000_00E1, data, slverr);
+    repeat (6) @(posedge pclk);
+    read_expect(ADDR_SCRATCH, slverr ? 32'h0 : 32'hE1, "SCRATCH written as rst_n rose");
+  endtask
+
+  // presetn low for four pclk cycles with no access in flight
+  task automatic apb_reset_idle();
+    apb_kind = APB_RESET;
+    wait (apb_kind == APB_IDLE);
+  endtask
+
+  // credits and every counter against the bench's counts
+  task automatic check_counters(string when);
+    wait_cycles(20);
+    while (qm_due.size() > 0 && !qm_hold) @(negedge clk);
+    read_expect(ADDR_CREDITS, qm_slots, $sformatf("CREDITS %0s", when));
+    for (int port = 0; port < PORTS; port++) begin
+      read_expect(port_register(ADDR_PAGES, port), 0, $sformatf("PAGES %0d %0s", port, when));
+      read_expect(port_register(ADDR_VERDICT_DROPS, port), exp_verdict_drops[port],
+                  $sformatf("VERDICT_DROPS %0d %0s", port, when));
+      read_expect(port_register(ADDR_QUOTA_DROPS, port), exp_quota_drops[port],
+                  $sformatf("QUOTA_DROPS %0d %0s", port, when));
+      read_expect(port_register(ADDR_NOBUF_DROPS, port), exp_nobuf_drops[port],
+                  $sformatf("NOBUF_DROPS %0d %0s", port, when));
+      read_expect(port_register(ADDR_STRAY, port), exp_stray[port], $sformatf("STRAY %0d %0s", port, when));
+    end
+    for (int reason = 0; reason < REASONS; reason++) begin
+      read_expect(ADDR_REASON_DROPS + 12'(4 * reason), exp_reason[reason],
+                  $sformatf("REASON_DROPS %0d %0s", reason, when));
+    end
+  endtask
+
   // verdicts that meet the segment ending or extending their packet
   task automatic test_same_cycle();
     int lengths [6];
--- a/tb/ibw_tb_pkg.sv
+++ b/tb/ibw_tb_pkg.sv
@@ -35,6 +35,7 @@
   localparam int APB_IDLE = 0;
   localparam int APB_ACCESS = 1;
   localparam int APB_ABANDON = 2;
+  localparam int APB_RESET = 3;
 
   // register map
   localparam logic [11:0] ADDR_QUOTA = 12'h000;
@@ -45,6 +46,11 @@
   localparam logic [11:0] ADDR_NOBUF_DROPS = 12'h108;
   localparam logic [11:0] ADDR_STRAY = 12'h10C;
   localparam logic [11:0] ADDR_REASON_DROPS = 12'h200;
+  localparam logic [11:0] ADDR_REVISION = 12'h300;
+  localparam logic [11:0] ADDR_SCRATCH = 12'h304;
+
+  // release 3.1
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0301;
 
   function automatic logic [31:0] mix32(logic [31:0] value);
     logic [31:0] x;
