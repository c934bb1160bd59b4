--- a/model/check_trace.py
+++ b/model/check_trace.py
@@ -8,6 +8,7 @@
 FLAG = r"([01])"
 HEX64 = r"([0-9a-fA-F]{64})"
 HEX8 = r"([0-9a-fA-F]{8})"
+HEX3 = r"([0-9a-fA-F]{3})"
 
 FORMATS = {
     "SEG": [NUMBER, FLAG, FLAG, NUMBER, NUMBER, HEX64],
@@ -17,11 +18,13 @@
     "RESET": [FLAG],
     "TESTMODE": [FLAG],
     "COUNTERS": [NUMBER, NUMBER, NUMBER, NUMBER, NUMBER],
+    "APB": [HEX3, FLAG, HEX8, FLAG, HEX8],
+    "APBCUT": [HEX3, FLAG, HEX8],
 }
 PATTERNS = {kind: re.compile(r"T (\d+) %s %s$" % (kind, " ".join(fields))) for kind, fields in FORMATS.items()}
 
 # within one cycle, inputs are applied before the outputs are checked
-ORDER = ["TESTMODE", "RESET", "SEG", "VERDICT", "DRAIN", "DESC", "COUNTERS"]
+ORDER = ["TESTMODE", "RESET", "SEG", "VERDICT", "DRAIN", "DESC", "COUNTERS", "APB", "APBCUT"]
 
 
 def parse(line):
@@ -33,7 +36,7 @@
         return None
     values = []
     for text, pattern in zip(match.groups()[1:], FORMATS[words[2]]):
-        values.append(int(text, 16) if pattern in (HEX64, HEX8) else int(text))
+        values.append(int(text, 16) if pattern in (HEX64, HEX8, HEX3) else int(text))
     return int(match.group(1)), words[2], values
 
 
@@ -96,6 +99,12 @@
             block.descriptor(event_cycle, port, tag, length, channel, payload)
         elif kind == "COUNTERS":
             counters[values[0]] = [event_cycle] + values[1:]
+        elif kind == "APB":
+            address, write, wdata, error, rdata = values
+            block.access(event_cycle, address, write == 1, wdata, error == 1, rdata)
+        elif kind == "APBCUT":
+            address, write, wdata = values
+            block.access_cut(event_cycle, address, write == 1, wdata)
 
     summary = block.finish(cycle, counters)
     return problems + block.errors, summary, len(events)
@@ -110,6 +119,9 @@
     print("check_trace: %d events, %d forwarded, %d dropped, %d truncated, %d dropped by the port, "
           "%d unresolved, %d stray" % (count, summary["forwarded"], summary["dropped"], summary["truncated"],
                                        summary["local"], summary["unresolved"], summary["stray"]))
+    if summary["apb"] or summary["unjudged"]:
+        print("check_trace: %d APB accesses judged, %d near a core reset edge not judged"
+              % (summary["apb"], summary["unjudged"]))
     print("check_trace: %s" % ("FAIL, %d errors" % len(problems) if problems else "PASS"))
     return 1 if problems else 0
 
--- a/model/ibw_model.py
+++ b/model/ibw_model.py
@@ -7,11 +7,52 @@
 PAGE_BYTES = SLOT_BYTES * SLOTS
 MAX_PACKET_BYTES = 9216
 TAG_MODULO = 256
+REASONS = 16
+REVISION = 0x301
 
 # a verdict this many cycles after rst_n rises is still discarded
 RESET_VERDICT_CYCLES = 1
 # segN_ready rises at the earliest this many cycles after rst_n rises
 RESET_READY_CYCLES = 2
+# an apb access that completes this many cycles or fewer after an rst_n edge
+# is not judged, because the crossing and the apb side's view of the core
+# reset each pass a pclk synchronizer. either outcome is legal for up to 55
+# cycles at 1.25 GHz, and for fewer at a slower clk
+APB_RESET_CYCLES = 80
+
+
+@dataclass(frozen=True)
+class Register:
+    name: str
+    base: int
+    count: int
+    stride: int
+    access: str
+    reset: int
+    bits: int
+
+
+# register map
+REGISTERS = [
+    Register("QUOTA", 0x000, PORTS, 4, "RW", 96, 8),
+    Register("CREDITS", 0x020, 1, 4, "RW", 16, 8),
+    Register("PAGES", 0x040, PORTS, 4, "RO", 0, 8),
+    Register("VERDICT_DROPS", 0x100, PORTS, 16, "RO", 0, 32),
+    Register("QUOTA_DROPS", 0x104, PORTS, 16, "RO", 0, 32),
+    Register("NOBUF_DROPS", 0x108, PORTS, 16, "RO", 0, 32),
+    Register("STRAY", 0x10C, PORTS, 16, "RO", 0, 32),
+    Register("REASON_DROPS", 0x200, REASONS, 4, "RO", 0, 32),
+    Register("REVISION", 0x300, 1, 4, "RO", REVISION, 16),
+    Register("SCRATCH", 0x304, 1, 4, "RW", 0, 8),
+]
+
+
+def register_at(address):
+    for register in REGISTERS:
+        offset = address - register.base
+        if 0 <= offset < register.count * register.stride and offset % register.stride == 0:
+            return register
+    return None
 
 
 @dataclass
@@ -86,11 +127,15 @@
         self.errors = []
         self.ports = [Port(index) for index in range(PORTS)]
         self.in_reset = False
+        self.fall_cycle = None
         self.rise_cycle = None
         self.test_mode = False
         self.frozen = []
         self.events = 0
         self.last_input_cycle = -1
+        self.scratch = 0
+        self.apb_judged = 0
+        self.apb_unjudged = 0
 
     def error(self, cycle, text):
         self.errors.append("cycle %d: %s" % (cycle, text))
@@ -102,6 +147,7 @@
             if self.in_reset:
                 self.error(cycle, "rst_n fell twice")
             self.in_reset = True
+            self.fall_cycle = cycle
             for port in self.ports:
                 self.frozen.extend(port.packets)
             self.ports = [Port(index) for index in range(PORTS)]
@@ -112,6 +158,7 @@
             self.rise_cycle = cycle
             self.frozen = []
             self.ports = [Port(index) for index in range(PORTS)]
+        self.scratch = 0
 
     def after_reset(self, cycle, cycles):
         # test mode bypasses the reset synchronizers
@@ -266,6 +313,53 @@
                                                                                  packet.payload))
         packet.desc_cycle = cycle
 
+    # apb
+
+    def near_reset_edge(self, cycle):
+        return any(edge is not None and cycle <= edge + APB_RESET_CYCLES
+                   for edge in (self.fall_cycle, self.rise_cycle))
+
+    def access_cut(self, cycle, address, write, wdata):
+        # an access that an APB reset cut off may still land in the core, so
+        # a write to SCRATCH leaves its value unknown until the next judged
+        # write or core reset
+        register = register_at(address)
+        if write and register and register.name == "SCRATCH":
+            self.scratch = None
+
+    def access(self, cycle, address, write, wdata, error, rdata):
+        what = "APB %s of %03x" % ("write" if write else "read", address)
+        register = register_at(address)
+        if (error or write) and rdata:
+            self.error(cycle, "%s returned data %08x, expected 0" % (what, rdata))
+
+        # an unjudged write may have landed, so SCRATCH stays unknown until
+        # the next judged write or core reset
+        if self.near_reset_edge(cycle):
+            self.apb_unjudged += 1
+            if write and not error and register and register.name == "SCRATCH":
+                self.scratch = None
+            return
+        self.apb_judged += 1
+
+        refused = self.in_reset or not register or (write and register.access == "RO")
+        if error != refused:
+            self.error(cycle, "%s ended with apb_slverr %d, expected %d" % (what, error, refused))
+            return
+        if error:
+            return
+        if write:
+            if register.name == "SCRATCH":
+                self.scratch = wdata & ((1 << register.bits) - 1)
+            return
+
+        # other registers' values are left to the bench and the COUNTERS lines
+        expected = {"REVISION": REVISION, "SCRATCH": self.scratch}.get(register.name)
+        if rdata >> register.bits:
+            self.error(cycle, "%s reads %08x, above its %d bits" % (register.name, rdata, register.bits))
+        elif expected is not None and rdata != expected:
+            self.error(cycle, "%s reads %08x, expected %08x" % (register.name, rdata, expected))
+
     # end of trace
 
     def outcome(self, packet):
@@ -280,7 +374,8 @@
         return "local"
 
     def finish(self, cycle, counters):
-        summary = {"forwarded": 0, "dropped": 0, "truncated": 0, "local": 0, "unresolved": 0, "stray": 0}
+        summary = {"forwarded": 0, "dropped": 0, "truncated": 0, "local": 0, "unresolved": 0, "stray": 0,
+                   "apb": self.apb_judged, "unjudged": self.apb_unjudged}
         for port in self.ports:
             outcomes = {}
             for packet in port.packets:
--- a/model/test_check_trace.py
+++ b/model/test_check_trace.py
@@ -19,6 +19,35 @@
     "trace_bad_empty.txt": "the trace holds no events",
 }
 
+# register accesses around a core reset that starts in cycle 400
+APB_TRACE = ["T 0 RESET 1",
+             "T 4 RESET 0",
+             "T 100 APB 300 0 00000000 0 00000301",
+             "T 130 APB 304 1 000003a5 0 00000000",
+             "T 160 APB 304 0 00000000 0 000000a5",
+             "T 190 APB 300 1 00000007 1 00000000",
+             "T 220 APB 302 1 00000001 1 00000000",
+             "T 250 APB 308 0 00000000 1 00000000",
+             "T 280 APB 000 1 000000ff 0 00000000",
+             "T 310 APB 000 0 00000000 0 000000ff",
+             "T 340 APB 040 1 00000001 1 00000000",
+             "T 400 RESET 1",
+             "T 420 APB 304 0 00000000 0 000000a5",
+             "T 500 APB 304 1 00000011 1 00000000",
+             "T 600 RESET 0",
+             "T 700 APB 304 0 00000000 0 00000000"]
+
+APB_FAULTS = {
+    "T 100 APB 300 0 00000000 0 00000300": "REVISION reads 00000300, expected 00000301",
+    "T 160 APB 304 0 00000000 0 00000000": "SCRATCH reads 00000000, expected 000000a5",
+    "T 220 APB 302 1 00000001 0 00000000": "APB write of 302 ended with apb_slverr 0, expected 1",
+    "T 250 APB 308 0 00000000 1 00000308": "APB read of 308 returned data 00000308, expected 0",
+    "T 280 APB 000 1 000000ff 1 00000000": "APB write of 000 ended with apb_slverr 1, expected 0",
+    "T 310 APB 000 0 00000000 0 000001ff": "QUOTA reads 000001ff, above its 8 bits",
+    "T 500 APB 304 1 00000011 0 00000000": "APB write of 304 ended with apb_slverr 0, expected 1",
+    "T 700 APB 304 0 00000000 0 000000a5": "SCRATCH reads 000000a5, expected 00000000",
+}
+
 
 def lines(name):
     return (CASES / name).read_text().splitlines()
@@ -102,6 +131,36 @@
         problems, _, _ = check(trace + ["T 31 RESET 0"])
         self.assertIn("rst_n rose without falling", problems[0])
 
+    def test_revision_and_scratch(self):
+        problems, summary, _ = check(APB_TRACE)
+        self.assertEqual(problems, [])
+        self.assertEqual((summary["apb"], summary["unjudged"]), (11, 1))
+
+    def test_revision_and_scratch_faults(self):
+        for line, message in APB_FAULTS.items():
+            with self.subTest(line=line):
+                prefix = " ".join(line.split()[:3])
+                trace = [line if entry.startswith(prefix + " ") else entry for entry in APB_TRACE]
+                self.assertNotEqual(trace, APB_TRACE)
+                problems, _, _ = check(trace)
+                self.assertEqual(len(problems), 1, problems)
+                self.assertIn(message, problems[0])
+
+    def test_scratch_unknown_after_an_unjudged_write(self):
+        trace = ["T 0 RESET 1",
+                 "T 4 RESET 0",
+                 "T 50 APB 304 1 0000005a 0 00000000",
+                 "T 150 APB 304 0 00000000 0 0000005a"]
+        problems, summary, _ = check(trace)
+        self.assertEqual(problems, [])
+        self.assertEqual(summary["unjudged"], 1)
+        problems, _, _ = check(trace[:3] + ["T 150 APB 304 0 00000000 0 0000015a"])
+        self.assertIn("SCRATCH reads 0000015a, above its 8 bits", problems[0])
+
+    def test_apb_address_is_three_digits(self):
+        problems, _, _ = check(["T 10 APB 0300 0 00000000 0 00000301"])
+        self.assertIn("cannot parse", problems[0])
+
 
 if __name__ == "__main__":
     unittest.main()
--- a/doc/models.rst
+++ b/doc/models.rst
@@ -279,8 +279,8 @@
 interface specification, and ``model/check_trace.py`` replays a testbench
 trace through it. The checker reads the trace on standard input, applies each
 cycle's resets, segments and verdicts in that order, and then checks the
-cycle's beats, descriptors and counters against the model. It exits with 1
-when any check fails.
+cycle's beats, descriptors, counters and APB accesses against the model. It
+exits with 1 when any check fails.
 
 The trace holds one line per event. Blank lines and lines that begin with
 ``#`` are skipped, and any other line that does not parse fails the check, as
@@ -295,6 +295,8 @@
 ``T cycle DESC port tag length channel payload``                         descriptor sent
 ``T cycle RESET level``                                                  ``rst_n`` falls (1) or rises (0)
 ``T cycle COUNTERS port verdict_drops quota_drops nobuf_drops stray``    counters read over APB
+``T cycle APB address write wdata error rdata``                          APB access completed
+``T cycle APBCUT address write wdata``                                   APB access cut off by ``presetn``
 ======================================================================== ===============================
 
 Data is 64 hexadecimal digits and a payload is 8. The model is untimed where
@@ -328,6 +330,27 @@
 rise or the next one fails the check. The latency bound is measured by the
 testbench, not by the checker.
 
+An ``APB`` line, from release 3.1, is given in the cycle in which the access
+completes, with the address as three hexadecimal digits, the write data and
+the read data as eight, and ``apb_slverr`` as the error flag. The model holds
+the register map of the Interface specification (Registers). It expects the
+error for an unlisted or unaligned address, for a write to a read-only
+register and while the core is in reset, and zero read data for every write
+and every access with the error. A read must leave the bits above the
+register's width zero, ``REVISION`` must read 0x301, and ``SCRATCH`` must
+read bits 7:0 of the last write to it since the core reset. The values of the other
+registers are checked by the testbench and the ``COUNTERS`` lines.
+
+An access that completes within 80 cycles of an ``rst_n`` edge is counted
+but not judged, because its crossing and the APB side's view of the core
+reset each pass a ``pclk`` synchronizer, so it may see the core on either
+side of the edge for up to 55 cycles at 1.25 GHz. A write to ``SCRATCH``
+among these leaves its value unknown until the next judged write or core
+reset. An access that an APB reset cuts off never completes, although its
+write can land: the testbench gives it an ``APBCUT`` line in the cycle in
+which ``presetn`` falls, and a write to ``SCRATCH`` so cut off leaves the
+register's value unknown until the next judged write or core reset.
+
 ``make model-check`` runs the checker on ``MODEL_TRACE``, by default the good
 trace in ``tests/cases``. ``make model-test`` runs its unit tests, which
 include hand-written traces that must pass or fail:
@@ -348,6 +371,11 @@
 trace_bad_empty.txt             fail: no events
 =============================== ==================================================
 
+From release 3.1 the unit tests also replay register accesses around a core
+reset, which must pass, and copies of them with one fault each, which must
+fail. The faults include a wrong ``REVISION`` value, a ``SCRATCH`` value that
+was not kept, and no error for a write to 0x302.
+
 Running
 -------
 
