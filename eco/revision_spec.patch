--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -328,6 +328,12 @@
 0x108 + 16N  NOBUF_DROPS    RO      0      no-buffer drops of port N
 0x10C + 16N  STRAY          RO      0      stray verdicts for port N
 0x200 + 4R   REASON_DROPS   RO      0      drop verdicts with reason R
+0x300        REVISION       RO      0x301  from release 3.1, the release's
+                                           major number (3) in bits 15:8 and
+                                           minor number (1) in bits 7:0
+0x304        SCRATCH        RW      0      from release 3.1, bits 7:0, read
+                                           back as written, with no other
+                                           effect
 ============ ============== ======= ====== ===================================
 
 Unused bits read as zero, and writes to them have no effect. The counters
@@ -335,6 +341,10 @@
 ``REASON_DROPS`` when it arrives, whether it matches a packet or not. A write to ``CREDITS`` sets the count,
 and is meant for start-up, before descriptors flow.
 
+Releases 3.0 and earlier do not list 0x300 and 0x304, so they answer an
+access to either with ``apb_slverr`` high and no effect, as for any unlisted
+address. A read of ``REVISION`` therefore tells the releases apart.
+
 Credits
    The spine sends a descriptor only while it holds a credit. Each
    descriptor sent takes one, and each cycle with ``desc_credit`` high
@@ -357,10 +367,12 @@
 
 APB reset (``presetn`` low)
    The APB slave returns to idle and abandons an access in flight. Core
-   registers keep their values, and the core completes or discards a
-   crossing in flight without harm. An access that starts in the first cycle
-   after ``presetn`` rises is served, with wait states until the slave has
-   left reset. The first access after an APB reset sees the core as it is.
+   registers, ``SCRATCH`` included, keep their values, and the core
+   completes or discards a crossing in flight without harm. A write that the
+   APB reset cuts off can therefore still land. An access that starts in the
+   first cycle after ``presetn`` rises is served, with wait states until the
+   slave has left reset. The first access after an APB reset sees the core
+   as it is.
 
 An APB access that starts while the APB side still sees the core in reset,
 up to four ``pclk`` cycles after ``rst_n`` rises, ends with ``apb_slverr``
--- a/doc/spine.rst
+++ b/doc/spine.rst
@@ -23,7 +23,8 @@
 drop counters       ``ibw_spine_counters``   clk     48 counters of 32 bits, entry
                                                      registers of the drop pulses
 register block      ``ibw_spine_regs``       clk     core side of the crossing, address
-                                                     decode, quotas, page counts
+                                                     decode, quotas, page counts,
+                                                     ``SCRATCH``
 APB slave           ``ibw_spine_apb``        pclk    APB side of the crossing
 =================== ======================== ======= =====================================
 
@@ -174,13 +175,30 @@
                 kind = bits 3:2                 ``VERDICT_DROPS``, ``QUOTA_DROPS``,
                                                 ``NOBUF_DROPS``, ``STRAY``
 11:6 = 8        ``REASON_DROPS`` R = bits 5:2   counters
+all = 0x300     ``REVISION``                    constant 0x301, from release 3.1
+all = 0x304     ``SCRATCH``                     ``scratch`` register, from release 3.1
 =============== =============================== ============================================
 
-A write to ``QUOTA`` or ``CREDITS`` stores bits 7:0. A write to any other
-listed address, an unlisted address, or an access served while the core is
-in reset ends with ``apb_slverr`` high, leaves every register unchanged and
-returns zero. A write returns zero read data. ``QUOTA`` values above 128 are
-stored as written, and the partition treats them as 128.
+A write to ``QUOTA``, ``CREDITS`` or ``SCRATCH`` stores bits 7:0. A write to
+any other listed address, an unlisted address, or an access served while the
+core is in reset ends with ``apb_slverr`` high, leaves every register
+unchanged and returns zero. A write returns zero read data. ``QUOTA`` values
+above 128 are stored as written, and the partition treats them as 128.
+
+From release 3.1, ``REVISION`` and ``SCRATCH`` are decoded beside the map of
+release 3.0, which is unchanged and refuses both addresses. Four ``clk``
+flip-flops without reset register a ``REVISION`` read, a ``SCRATCH`` read, a
+``SCRATCH`` write and an access to either that is granted (any of the three)
+from the held fields in every cycle. With the core out of reset, a granted
+access clears the error flag of release 3.0 and a read ORs its value into
+the read data. A served ``SCRATCH`` write loads ``scratch`` in the next edge.
+The held fields reach these flip-flops within the crossing's bound of one
+``clk`` period, and the synchronized request rises at least one period after
+its first stage takes the request, so the flip-flops hold the decode of the
+present access in every cycle in which it is served. Their paths to the
+response registers and ``scratch`` are single-cycle ``clk`` paths. The
+decode is registered because the spare cells of the routed top cannot hold
+it within the crossing's bound in series with the read path of release 3.0.
 
 Every counter is a 32-bit incrementer that receives at most one event a
 cycle: each verdict names one port and one reason, and each partition pulse
@@ -275,6 +293,9 @@
   ``arrive_reason`` and ``arrive_payload``, 45 flip-flops) load in every
   cycle. A gate on ``verdict_valid`` would add the gate's setup to an input
   that arrives 490 ps into the cycle.
+- ``scratch`` (8, from release 3.1) holds its value through its own logic
+  between served writes. Release 3.1 changes only the metal layers of the
+  routed top, and its change adds no clock gate.
 
 No ``clk`` gate has an enable that depends on a port input in the same
 cycle. ``verdict_valid`` and ``desc_credit`` are registered at the east edge
