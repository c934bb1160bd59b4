import pathlib
import subprocess
import sys
import unittest

from check_trace import check

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

BAD = {
    "trace_bad_data.txt": "has data",
    "trace_bad_missing_page.txt": "sent its descriptor but not beats [(1, 0)]",
    "trace_bad_duplicate_page.txt": "sent twice",
    "trace_bad_dropped_desc.txt": "descriptor of port 0 tag 1 channel 2 (started in cycle 15), which was dropped",
    "trace_bad_dropped_beat.txt": "which was dropped",
    "trace_bad_abort_early.txt": "abort beat of port 5 tag 0 channel 3 (started in cycle 40) before whole pages",
    "trace_bad_stray_count.txt": "0 stray verdicts, expected 1",
    "trace_bad_unparsed.txt": "cannot parse",
    "trace_bad_empty.txt": "the trace holds no events",
}

# register accesses around a core reset that starts in cycle 400
APB_TRACE = ["T 0 RESET 1",
             "T 4 RESET 0",
             "T 100 APB 300 0 00000000 0 00000301",
             "T 130 APB 304 1 000003a5 0 00000000",
             "T 160 APB 304 0 00000000 0 000000a5",
             "T 190 APB 300 1 00000007 1 00000000",
             "T 220 APB 302 1 00000001 1 00000000",
             "T 250 APB 308 0 00000000 1 00000000",
             "T 280 APB 000 1 000000ff 0 00000000",
             "T 310 APB 000 0 00000000 0 000000ff",
             "T 340 APB 040 1 00000001 1 00000000",
             "T 400 RESET 1",
             "T 420 APB 304 0 00000000 0 000000a5",
             "T 500 APB 304 1 00000011 1 00000000",
             "T 600 RESET 0",
             "T 700 APB 304 0 00000000 0 00000000"]

APB_FAULTS = {
    "T 100 APB 300 0 00000000 0 00000300": "REVISION reads 00000300, expected 00000301",
    "T 160 APB 304 0 00000000 0 00000000": "SCRATCH reads 00000000, expected 000000a5",
    "T 220 APB 302 1 00000001 0 00000000": "APB write of 302 ended with apb_slverr 0, expected 1",
    "T 250 APB 308 0 00000000 1 00000308": "APB read of 308 returned data 00000308, expected 0",
    "T 280 APB 000 1 000000ff 1 00000000": "APB write of 000 ended with apb_slverr 1, expected 0",
    "T 310 APB 000 0 00000000 0 000001ff": "QUOTA reads 000001ff, above its 8 bits",
    "T 500 APB 304 1 00000011 0 00000000": "APB write of 304 ended with apb_slverr 0, expected 1",
    "T 700 APB 304 0 00000000 0 000000a5": "SCRATCH reads 000000a5, expected 00000000",
}


def lines(name):
    return (CASES / name).read_text().splitlines()


class CheckTraceTest(unittest.TestCase):
    def test_good_trace_passes(self):
        problems, summary, count = check(lines("trace_good.txt"))
        self.assertEqual(problems, [])
        self.assertEqual(count, 45)
        self.assertEqual((summary["forwarded"], summary["dropped"], summary["truncated"], summary["stray"]),
                         (3, 1, 1, 1))

    def test_bad_traces_fail(self):
        for name, message in BAD.items():
            with self.subTest(name=name):
                problems, _, _ = check(lines(name))
                self.assertTrue(problems)
                self.assertIn(message, problems[0])

    def test_every_case_is_listed(self):
        names = {path.name for path in CASES.glob("trace_*.txt")}
        self.assertEqual(names, set(BAD) | {"trace_good.txt"})

    def test_exit_codes(self):
        script = pathlib.Path(__file__).resolve().parent / "check_trace.py"
        for name, code in (("trace_good.txt", 0), ("trace_bad_data.txt", 1)):
            with self.subTest(name=name):
                result = subprocess.run([sys.executable, str(script)], input=(CASES / name).read_text(),
                                        capture_output=True, text=True)
                self.assertEqual(result.returncode, code, result.stdout)

    def test_verdict_with_the_last_segment(self):
        data = "%064x" % 5
        trace = ["T 10 SEG 1 1 0 4 32 " + data,
                 "T 11 SEG 1 0 1 4 32 " + data,
                 "T 11 VERDICT 1 0 0 0 00000007",
                 "T 15 DRAIN 1 0 4 0 0 0 32 0 " + data,
                 "T 16 DRAIN 1 0 4 0 1 1 32 0 " + data,
                 "T 20 DESC 1 0 64 4 00000007"]
        problems, summary, _ = check(trace)
        self.assertEqual(problems, [])
        self.assertEqual(summary["forwarded"], 1)

    def test_quota_drop_sends_nothing(self):
        data = "%064x" % 9
        trace = ["T 10 SEG 2 1 1 0 32 " + data,
                 "T 12 VERDICT 2 0 0 0 00000001",
                 "T 40 COUNTERS 2 0 1 0 0"]
        problems, summary, _ = check(trace)
        self.assertEqual(problems, [])
        self.assertEqual(summary["local"], 1)
        problems, _, _ = check(trace[:2] + ["T 40 COUNTERS 2 0 0 0 0"])
        self.assertIn("0 quota and 0 no-buffer drops", problems[0])

    def test_reset_restarts_tags(self):
        data = "%064x" % 3
        trace = ["T 10 SEG 0 1 1 0 32 " + data,
                 "T 11 RESET 1",
                 "T 15 RESET 0",
                 "T 16 VERDICT 0 0 0 0 00000001",
                 "T 18 SEG 0 1 1 0 32 " + data,
                 "T 19 VERDICT 0 0 0 0 00000002",
                 "T 22 DRAIN 0 0 0 0 0 1 32 0 " + data,
                 "T 25 DESC 0 0 32 0 00000002"]
        problems, _, _ = check(trace)
        self.assertEqual(problems, [])
        problems, _, _ = check(trace[:4] + ["T 16 SEG 0 1 1 0 32 " + data])
        self.assertIn("before ready may rise", problems[0])


    def test_first_rise_without_fall(self):
        data = "%064x" % 4
        trace = ["T 3 RESET 0",
                 "T 8 SEG 6 1 1 2 32 " + data,
                 "T 9 VERDICT 6 0 1 2 00000000",
                 "T 30 COUNTERS 6 1 0 0 0"]
        problems, summary, _ = check(trace)
        self.assertEqual(problems, [])
        self.assertEqual(summary["dropped"], 1)
        problems, _, _ = check(trace + ["T 31 RESET 0"])
        self.assertIn("rst_n rose without falling", problems[0])

    def test_revision_and_scratch(self):
        problems, summary, _ = check(APB_TRACE)
        self.assertEqual(problems, [])
        self.assertEqual((summary["apb"], summary["unjudged"]), (11, 1))

    def test_revision_and_scratch_faults(self):
        for line, message in APB_FAULTS.items():
            with self.subTest(line=line):
                prefix = " ".join(line.split()[:3])
                trace = [line if entry.startswith(prefix + " ") else entry for entry in APB_TRACE]
                self.assertNotEqual(trace, APB_TRACE)
                problems, _, _ = check(trace)
                self.assertEqual(len(problems), 1, problems)
                self.assertIn(message, problems[0])

    def test_scratch_unknown_after_an_unjudged_write(self):
        trace = ["T 0 RESET 1",
                 "T 4 RESET 0",
                 "T 50 APB 304 1 0000005a 0 00000000",
                 "T 150 APB 304 0 00000000 0 0000005a"]
        problems, summary, _ = check(trace)
        self.assertEqual(problems, [])
        self.assertEqual(summary["unjudged"], 1)
        problems, _, _ = check(trace[:3] + ["T 150 APB 304 0 00000000 0 0000015a"])
        self.assertIn("SCRATCH reads 0000015a, above its 8 bits", problems[0])

    def test_apb_address_is_three_digits(self):
        problems, _, _ = check(["T 10 APB 0300 0 00000000 0 00000301"])
        self.assertIn("cannot parse", problems[0])


if __name__ == "__main__":
    unittest.main()
