--- a/constraints/ibw_port_shift.sdc
+++ b/constraints/ibw_port_shift.sdc
@@ -5,8 +5,8 @@
 set_clock_uncertainty -setup 25 [get_clocks clk]
 set_clock_uncertainty -hold 8 [get_clocks clk]
 
-# shift mode: scan_mode high bypasses the reset synchronizer and opens the
-# clock gates, scan_en high selects the chains at every flop
+# shift mode: scan_mode high bypasses the reset synchronizer,
+# scan_en high opens the clock gates and selects the chains at every flop
 set_case_analysis 1 [get_ports scan_mode]
 set_case_analysis 1 [get_ports scan_en]
 
--- a/constraints/ibw_top_shift.sdc
+++ b/constraints/ibw_top_shift.sdc
@@ -8,8 +8,8 @@
 set_clock_uncertainty -setup 25 [get_clocks pclk]
 set_clock_uncertainty -hold 8 [get_clocks pclk]
 
-# shift mode: scan_mode high bypasses the reset synchronizers and opens the
-# clock gates, scan_en high selects the chains at every flop
+# shift mode: scan_mode high bypasses the reset synchronizers,
+# scan_en high opens the clock gates and selects the chains at every flop
 set_case_analysis 1 [get_ports scan_mode]
 set_case_analysis 1 [get_ports scan_en]
 
--- a/rtl/ibw_port.sv
+++ b/rtl/ibw_port.sv
@@ -60,13 +60,12 @@
     .rst_n_out (reset_n)
   );
 
-  // chains are stitched after synthesis, so scan_en and scan_in have no
-  // load in the RTL
+  // chains are stitched after synthesis, so scan_in has no load in the RTL
   assign scan_out = '0;
 
   /* verilator lint_off UNUSEDSIGNAL */
   logic scan_unused;
-  assign scan_unused = scan_en ^ (^scan_in);
+  assign scan_unused = ^scan_in;
   /* verilator lint_on UNUSEDSIGNAL */
 
   // quota register
@@ -131,7 +130,7 @@
     .clk               (clk),
     .reset_n           (reset_n),
     .pin_reset_n       (rst_n),
-    .scan_mode         (scan_mode),
+    .scan_en           (scan_en),
     .seg_valid         (seg_valid),
     .seg_ready         (seg_ready),
     .seg_start         (seg_start),
@@ -199,7 +198,7 @@
     .clk              (clk),
     .reset_n          (reset_n),
     .pin_reset_n      (rst_n),
-    .scan_mode        (scan_mode),
+    .scan_en          (scan_en),
     .alloc_valid      (alloc_valid),
     .alloc_bank       (alloc_bank),
     .candidate_found  (page_found),
@@ -229,7 +228,7 @@
     .clk               (clk),
     .reset_n           (reset_n),
     .pin_reset_n       (rst_n),
-    .scan_mode         (scan_mode),
+    .scan_en           (scan_en),
     .verdict_valid     (verdict_valid),
     .verdict_tag       (verdict_tag),
     .verdict_drop      (verdict_drop),
@@ -357,7 +356,7 @@
     .clk                  (clk),
     .reset_n              (reset_n),
     .pin_reset_n          (rst_n),
-    .scan_mode            (scan_mode),
+    .scan_en              (scan_en),
     .writer_handoff_valid (writer_handoff_valid),
     .writer_handoff_page  (writer_handoff_page),
     .walker_handoff_valid (walker_handoff_valid),
--- a/rtl/ibw_port_commit.sv
+++ b/rtl/ibw_port_commit.sv
@@ -4,7 +4,7 @@
   input  logic                         clk,
   input  logic                         reset_n,
   input  logic                         pin_reset_n,
-  input  logic                         scan_mode,
+  input  logic                         scan_en,
 
   // verdict port
   input  logic                         verdict_valid,
@@ -129,7 +129,7 @@
   ibw_clock_gate u_gate_verdict (
     .clk         (clk),
     .enable      (verdict_valid | !reset_n),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (clk_verdict)
   );
 
@@ -218,7 +218,7 @@
   ibw_clock_gate u_gate_matched (
     .clk         (clk),
     .enable      (port_verdict_valid | !reset_n),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (clk_matched)
   );
 
@@ -300,7 +300,7 @@
     .clk       (clk),
     .reset_n   (reset_n),
     .pin_reset_n (pin_reset_n),
-    .scan_mode   (scan_mode),
+    .scan_en     (scan_en),
     .push      (event_valid),
     .push_data ({event_kind, event_entry, event_head, event_last, event_length}),
     .pop       (event_pop),
@@ -389,7 +389,7 @@
     .clk       (clk),
     .reset_n   (reset_n),
     .pin_reset_n (pin_reset_n),
-    .scan_mode   (scan_mode),
+    .scan_en     (scan_en),
     .push      (walk_push),
     .push_data (log_waddr),
     .pop       (walk_pop),
@@ -405,7 +405,7 @@
     .clk       (clk),
     .reset_n   (reset_n),
     .pin_reset_n (pin_reset_n),
-    .scan_mode   (scan_mode),
+    .scan_en     (scan_en),
     .push      (send_push),
     .push_data (log_waddr),
     .pop       (send_pop),
@@ -567,7 +567,7 @@
   ibw_clock_gate u_gate_abort (
     .clk         (clk),
     .enable      (abort_request | !reset_n),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (clk_abort)
   );
 
@@ -635,7 +635,7 @@
     ibw_clock_gate u_gate_entry_tag (
       .clk         (clk),
       .enable      (start_here | !reset_n),
-      .test_enable (scan_mode),
+      .test_enable (scan_en),
       .gated_clk   (clk_entry_tag)
     );
 
@@ -652,7 +652,7 @@
     ibw_clock_gate u_gate_entry_state (
       .clk         (clk),
       .enable      (state_gate | !reset_n),
-      .test_enable (scan_mode),
+      .test_enable (scan_en),
       .gated_clk   (clk_entry_state)
     );
 
--- a/rtl/ibw_port_drain.sv
+++ b/rtl/ibw_port_drain.sv
@@ -4,7 +4,7 @@
   input  logic                         clk,
   input  logic                         reset_n,
   input  logic                         pin_reset_n,
-  input  logic                         scan_mode,
+  input  logic                         scan_en,
 
   // pages ready to send
   input  logic                         writer_handoff_valid,
@@ -269,7 +269,7 @@
     ibw_clock_gate u_gate_open_page (
       .clk         (clk),
       .enable      (load_here | !reset_n),
-      .test_enable (scan_mode),
+      .test_enable (scan_en),
       .gated_clk   (clk_open_page)
     );
 
@@ -305,7 +305,7 @@
   ibw_clock_gate u_gate_queued (
     .clk         (clk),
     .enable      (queue_change | !reset_n),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (clk_queued)
   );
 
@@ -324,7 +324,7 @@
   ibw_clock_gate u_gate_abort (
     .clk         (clk),
     .enable      (abort_accept | !reset_n),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (clk_abort)
   );
 
@@ -341,7 +341,7 @@
   ibw_clock_gate u_gate_abort_snapshot (
     .clk         (clk),
     .enable      ((abort_accept || fill) | !reset_n),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (clk_abort_snapshot)
   );
 
@@ -432,7 +432,7 @@
   ibw_clock_gate u_gate_output (
     .clk         (clk),
     .enable      (output_busy | !reset_n),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (clk_output)
   );
 
@@ -458,7 +458,7 @@
     ibw_clock_gate u_gate_skid (
       .clk         (clk),
       .enable      ((pipe_valid || skid_count != '0) | !reset_n),
-      .test_enable (scan_mode),
+      .test_enable (scan_en),
       .gated_clk   (clk_skid)
     );
 
--- a/rtl/ibw_port_fifo.sv
+++ b/rtl/ibw_port_fifo.sv
@@ -6,7 +6,7 @@
   input  logic                  clk,
   input  logic                  reset_n,
   input  logic                  pin_reset_n,
-  input  logic                  scan_mode,
+  input  logic                  scan_en,
   input  logic                  push,
   input  logic [WIDTH-1:0]      push_data,
   input  logic                  pop,
@@ -47,7 +47,7 @@
       ibw_clock_gate u_gate_entry (
         .clk         (clk),
         .enable      (load | !reset_n),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (clk_entry)
       );
 
@@ -67,7 +67,7 @@
     ibw_clock_gate u_gate_storage (
       .clk         (clk),
       .enable      (push | !reset_n),
-      .test_enable (scan_mode),
+      .test_enable (scan_en),
       .gated_clk   (clk_storage)
     );
 
--- a/rtl/ibw_port_pool.sv
+++ b/rtl/ibw_port_pool.sv
@@ -4,7 +4,7 @@
   input  logic                  clk,
   input  logic                  reset_n,
   input  logic                  pin_reset_n,
-  input  logic                  scan_mode,
+  input  logic                  scan_en,
 
   // allocation by the writer
   input  logic                  alloc_valid,
@@ -98,7 +98,7 @@
   ibw_clock_gate u_gate_free_pages (
     .clk         (clk),
     .enable      (pool_change | !reset_n),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (clk_free_pages)
   );
 
--- a/rtl/ibw_port_writer.sv
+++ b/rtl/ibw_port_writer.sv
@@ -4,7 +4,7 @@
   input  logic                         clk,
   input  logic                         reset_n,
   input  logic                         pin_reset_n,
-  input  logic                         scan_mode,
+  input  logic                         scan_en,
 
   // segment port
   input  logic                         seg_valid,
@@ -124,7 +124,7 @@
   ibw_clock_gate u_gate_segment (
     .clk         (clk),
     .enable      ((seg_valid && seg_ready) | !reset_n),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (clk_segment)
   );
 
@@ -292,7 +292,7 @@
   ibw_clock_gate u_gate_tag_counter (
     .clk         (clk),
     .enable      (start_now | !reset_n),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (clk_tag_counter)
   );
 
@@ -354,7 +354,7 @@
     ibw_clock_gate u_gate_context_start (
       .clk         (clk),
       .enable      (start_here | !reset_n),
-      .test_enable (scan_mode),
+      .test_enable (scan_en),
       .gated_clk   (clk_context_start)
     );
 
@@ -373,7 +373,7 @@
     ibw_clock_gate u_gate_context_page (
       .clk         (clk),
       .enable      (page_here | !reset_n),
-      .test_enable (scan_mode),
+      .test_enable (scan_en),
       .gated_clk   (clk_context_page)
     );
 
@@ -432,7 +432,7 @@
   ibw_clock_gate u_gate_page_write (
     .clk         (clk),
     .enable      (slot_write | !reset_n),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (clk_page_write)
   );
 
@@ -451,7 +451,7 @@
   ibw_clock_gate u_gate_chain_write (
     .clk         (clk),
     .enable      (page_close | !reset_n),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (clk_chain_write)
   );
 
--- a/rtl/ibw_spine.sv
+++ b/rtl/ibw_spine.sv
@@ -89,13 +89,13 @@
 
   // scan chains are stitched after synthesis
   assign scan_out = '0;
-  assign unused_scan = scan_en | (|scan_in);
+  assign unused_scan = |scan_in;
 
   // verdict fan-out
   ibw_spine_verdict u_verdict (
     .clk                  (clk),
     .rst_n                (core_rst_n),
-    .scan_mode            (scan_mode),
+    .scan_en              (scan_en),
     .verdict_valid        (verdict_valid),
     .verdict_data         (verdict_data),
     .arrive               (arrive),
@@ -112,7 +112,7 @@
     ibw_spine_queue u_queue (
       .clk       (clk),
       .rst_n     (core_rst_n),
-      .scan_mode (scan_mode),
+      .scan_en   (scan_en),
       .in_valid  (part_desc_valid[port]),
       .in_data   (part_desc_data[port]),
       .credit    (part_desc_credit[port]),
@@ -126,7 +126,7 @@
   ibw_spine_merge u_merge (
     .clk           (clk),
     .rst_n         (core_rst_n),
-    .scan_mode     (scan_mode),
+    .scan_en       (scan_en),
     .nonempty      (queue_nonempty),
     .head          (queue_head),
     .pop           (queue_pop),
@@ -142,7 +142,7 @@
   ibw_spine_counters u_counters (
     .clk             (clk),
     .rst_n           (core_rst_n),
-    .scan_mode       (scan_mode),
+    .scan_en         (scan_en),
     .arrive          (arrive),
     .arrive_drop     (arrive_drop),
     .arrive_reason   (arrive_reason),
@@ -160,7 +160,7 @@
   ibw_spine_apb u_apb (
     .pclk           (pclk),
     .rst_n          (apb_rst_n),
-    .scan_mode      (scan_mode),
+    .scan_en        (scan_en),
     .apb_addr       (apb_addr),
     .apb_sel        (apb_sel),
     .apb_enable     (apb_enable),
@@ -183,7 +183,7 @@
   ibw_spine_regs u_regs (
     .clk            (clk),
     .rst_n          (core_rst_n),
-    .scan_mode      (scan_mode),
+    .scan_en        (scan_en),
     .request        (request),
     .hold_addr      (hold_addr),
     .hold_write     (hold_write),
--- a/rtl/ibw_spine_apb.sv
+++ b/rtl/ibw_spine_apb.sv
@@ -3,7 +3,7 @@
 (
   input  logic                     pclk,
   input  logic                     rst_n,
-  input  logic                     scan_mode,
+  input  logic                     scan_en,
 
   // apb
   input  logic [APB_ADDR_BITS-1:0] apb_addr,
@@ -74,7 +74,7 @@
   ibw_clock_gate u_gate_hold (
     .clk         (pclk),
     .enable      (start | !rst_n),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (clk_hold)
   );
 
@@ -90,7 +90,7 @@
   ibw_clock_gate u_gate_apb_response (
     .clk         (pclk),
     .enable      (refuse | finish | clear | !rst_n),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (clk_apb_response)
   );
 
--- a/rtl/ibw_spine_counters.sv
+++ b/rtl/ibw_spine_counters.sv
@@ -3,7 +3,7 @@
 (
   input  logic                                         clk,
   input  logic                                         rst_n,
-  input  logic                                         scan_mode,
+  input  logic                                         scan_en,
 
   // verdict arrivals
   input  logic [PORTS-1:0]                             arrive,
@@ -59,7 +59,7 @@
     ibw_clock_gate u_gate_verdict_drops (
       .clk         (clk),
       .enable      (verdict_drop | !rst_n),
-      .test_enable (scan_mode),
+      .test_enable (scan_en),
       .gated_clk   (clk_verdict_drops)
     );
 
@@ -76,7 +76,7 @@
     ibw_clock_gate u_gate_quota_drops (
       .clk         (clk),
       .enable      (quota_event[port] | !rst_n),
-      .test_enable (scan_mode),
+      .test_enable (scan_en),
       .gated_clk   (clk_quota_drops)
     );
 
@@ -93,7 +93,7 @@
     ibw_clock_gate u_gate_nobuf_drops (
       .clk         (clk),
       .enable      (nobuf_event[port] | !rst_n),
-      .test_enable (scan_mode),
+      .test_enable (scan_en),
       .gated_clk   (clk_nobuf_drops)
     );
 
@@ -110,7 +110,7 @@
     ibw_clock_gate u_gate_stray_count (
       .clk         (clk),
       .enable      (stray_event[port] | !rst_n),
-      .test_enable (scan_mode),
+      .test_enable (scan_en),
       .gated_clk   (clk_stray_count)
     );
 
@@ -135,7 +135,7 @@
     ibw_clock_gate u_gate_reason_drops (
       .clk         (clk),
       .enable      (reason_drop | !rst_n),
-      .test_enable (scan_mode),
+      .test_enable (scan_en),
       .gated_clk   (clk_reason_drops)
     );
 
--- a/rtl/ibw_spine_merge.sv
+++ b/rtl/ibw_spine_merge.sv
@@ -3,7 +3,7 @@
 (
   input  logic                                 clk,
   input  logic                                 rst_n,
-  input  logic                                 scan_mode,
+  input  logic                                 scan_en,
 
   // port queues
   input  logic [PORTS-1:0]                     nonempty,
@@ -91,7 +91,7 @@
   ibw_clock_gate u_gate_descriptor (
     .clk         (clk),
     .enable      (send | !rst_n),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (clk_descriptor)
   );
 
@@ -107,7 +107,7 @@
   ibw_clock_gate u_gate_credits (
     .clk         (clk),
     .enable      (credits_change | !rst_n),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (clk_credits)
   );
 
--- a/rtl/ibw_spine_queue.sv
+++ b/rtl/ibw_spine_queue.sv
@@ -3,7 +3,7 @@
 (
   input  logic                      clk,
   input  logic                      rst_n,
-  input  logic                      scan_mode,
+  input  logic                      scan_en,
 
   // partition side
   input  logic                      in_valid,
@@ -41,7 +41,7 @@
     ibw_clock_gate u_gate_entry (
       .clk         (clk),
       .enable      (load | !rst_n),
-      .test_enable (scan_mode),
+      .test_enable (scan_en),
       .gated_clk   (clk_entry)
     );
 
--- a/rtl/ibw_spine_regs.sv
+++ b/rtl/ibw_spine_regs.sv
@@ -3,7 +3,7 @@
 (
   input  logic                                         clk,
   input  logic                                         rst_n,
-  input  logic                                         scan_mode,
+  input  logic                                         scan_en,
 
   // crossing from the apb clock
   input  logic                                         request,
@@ -127,7 +127,7 @@
   ibw_clock_gate u_gate_response (
     .clk         (clk),
     .enable      (serve | !rst_n),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (clk_response)
   );
 
@@ -151,7 +151,7 @@
     ibw_clock_gate u_gate_quota (
       .clk         (clk),
       .enable      (load | !rst_n),
-      .test_enable (scan_mode),
+      .test_enable (scan_en),
       .gated_clk   (clk_quota)
     );
 
--- a/rtl/ibw_spine_verdict.sv
+++ b/rtl/ibw_spine_verdict.sv
@@ -3,7 +3,7 @@
 (
   input  logic                               clk,
   input  logic                               rst_n,
-  input  logic                               scan_mode,
+  input  logic                               scan_en,
 
   // packet processor
   input  logic                               verdict_valid,
@@ -66,12 +66,12 @@
     ibw_clock_gate u_gate_verdict (
       .clk         (clk),
       .enable      (arrive[port] | !rst_n),
-      .test_enable (scan_mode),
+      .test_enable (scan_en),
       .gated_clk   (clk_verdict)
     );
 
-    // the load condition stays behind the gate because scan_mode opens every
-    // gate, and test mode with scan_en low must still work as in functional mode
+    // the load condition stays behind the gate, so the registers hold
+    // whenever the gate is open for test
     always_ff @(posedge clk_verdict) begin
       if (arrive[port]) begin
         tag <= arrive_tag;
--- a/tb/ibw_tb.sv
+++ b/tb/ibw_tb.sv
@@ -813,8 +813,9 @@
     held_valid[port] = 1'b0;
 
     // the output register's gate stays shut while the drain is idle, so the
-    // fields hold still between beats. Test mode holds every gate open.
-    if (drain_valid[port] === 1'b0 && scan_mode === 1'b0 && scoreboard_on(edge_number)) begin
+    // fields hold still between beats, in test mode too. Only scan_en opens
+    // every gate.
+    if (drain_valid[port] === 1'b0 && scan_en === 1'b0 && scoreboard_on(edge_number)) begin
       if (idle_valid[port] && beat !== idle_beat[port]) begin
         fail($sformatf("port %0d changed its drain fields while drain valid was low", port));
       end
@@ -1497,7 +1498,7 @@
     wait_cycles(200);
 
     // test mode with scan_en low, where the reset synchronizers are bypassed
-    // and every clock gate is held open
+    // and the clock gates follow their enables
     scan_mode = 1'b1;
     write_expect(port_register(ADDR_QUOTA, 6), 90, 1'b0, "QUOTA 6 in test mode");
     wait_cycles(250);
@@ -1509,8 +1510,8 @@
     wait_cycles(200);
     scan_mode = 1'b0;
 
-    // functional mode. Gates close from here on, so the next reset reaches
-    // the gated banks only through the reset term of their enables.
+    // functional mode. The next reset reaches the gated banks through the
+    // reset term of their enables, as it did in test mode.
     write_expect(port_register(ADDR_QUOTA, 5), 100, 1'b0, "QUOTA 5");
     write_expect(port_register(ADDR_QUOTA, 3), 120, 1'b0, "QUOTA 3");
     for (int port = 0; port < PORTS; port += 2) begin
@@ -2152,7 +2153,8 @@
     end
     reuse_freed_entries();
 
-    // the first fill in test mode with scan_en low, where every gate is open
+    // the first fill in test mode with scan_en low, where the gates follow
+    // their enables
     scan_mode = 1'b1;
     fill_every_log(1'b0);
     scan_mode = 1'b0;
