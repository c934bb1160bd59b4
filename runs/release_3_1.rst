Release 3.1 runs
================

Release 3.1 adds ``REVISION`` (0x300, value 0x301) and ``SCRATCH`` (0x304)
to the register block and repairs two faults of the partition, and both
levels are laid out again from the RTL in the outline of release 3.0. It was
first made as a metal-only change of 3.0's routed top (``eco_revision.rst``,
commit f19bd77), which could not carry a change of the partition.

Faults and repairs
------------------

A verdict is matched in the partition's verdict port register, three cycles
after the pins, against entries that await a verdict. A start enters the
entry state two cycles after the pins, so the entry of a start accepted one
cycle after a verdict was already waiting at the match, and ``start_match``
added the start of the writer's cycle 2, accepted two cycles after it. A
stray verdict one or two cycles before a start therefore acted on the new
packet: ``STRAY`` stayed 0, a forward sent the descriptor with the stray
payload and a drop dropped the packet. The match now leaves out the entry
started in the previous cycle, and ``start_match`` is gone (commit be9de41).

The drain replaced a bank's candidate by the lowest-numbered queued page of
the bank, and the pool allocates the lowest free page, so low pages were
freed, allocated and queued again ahead of a high-numbered page, which then
waited until traffic stopped. Each bank now takes the first queued page
after the one it took last (same commit).

The tests are in ``bench/verdict_drain.patch`` (Verification plan, Patched
bench). On the partition RTL of f19bd77 and on the repaired RTL, in the
bench's own build:

============== ======================================== ========================================
Test           Before the repair (f19bd77)              After
============== ======================================== ========================================
early_verdict  FAIL: ``STRAY`` 0 where 1 is expected    pass: ``STRAY`` 1 before every own
               before the own verdicts, 16 of 32        verdict, 7 a port at the end
               descriptors, at leads of 1 and 2 cycles
drain_wait     FAIL: 626 other pages left before the    pass: the page left after the 85 pages
               waiting page (80 queued before it and    queued ahead of it and none of the
               546 of 286 later packets)                later packets
============== ======================================== ========================================

Each test fails only on its own fault: with only the commit unit of f19bd77,
``early_verdict`` fails and ``drain_wait`` passes, and the reverse with only
the drain of f19bd77. The first form of the patch called the second test
from inside the first test's end checks, which sign-off's simulator build
refused as a recursive task call; the tests now follow from the run's
dispatch (commit c7188bf).

Layout
------

============================ ================= ========== ========== ======================================
Run                          Stage             Setup (ps) Hold (ps)  Note
============================ ================= ========== ========== ======================================
ibw_port, flow               GDS and views     +18.0      +3.0 (FF)  flow's final report, 27,987 cells
ibw_top, flow                GDS               +9.6       +9.5 (FF)  0 overflow, 0 router violations
ibw_port, record run         sign-off, PASS    +19.2      +11.6      28 checks, ``--record``
ibw_top, record run          sign-off          +7.8       +8.8       every check passed but ``levels``,
                                                                     which found a partial partition run
                                                                     of the development build; passed
                                                                     alone; power judged again
flat tile, base top          flat timing, FAIL +0.83      -1.35 (SS) sign-off's parasitics
ECO, AND3 to RVT             ECO, timing       -7.8       --         ``verdict_valid`` through the same gate
ECO, AND3 to LVT             flat timing, FAIL -1.58      -0.33 (SS) the reference flop moved 2.4 ps
ECO, inverter and repeaters  flat timing, PASS +2.39      +3.06 (SS) top alone +7.8 and +8.8 ps
============================ ================= ========== ========== ======================================

The top's power in the record run counted the top alone (7.42 mW), because
its ``power`` check ran before the partition's run had ended. Judged again
with ``--only power,levels --record`` it read 541.6 mW with the partitions,
and ``runs/signoff.csv`` holds that figure. The record's rows come from the
layouts before the top's ECO stage, which changes the top's setup slack by
0.02 ps and no other recorded figure.

Release run
-----------

Release 3.1 is made as 3.0 was: one uninterrupted ``make -k signoff`` in a
clean clone of the commit beside the locked limits, with an empty build
folder, then ``make handoff`` (which runs the read-back and its bad cases)
in the same build, with ``SIGNOFF_THREADS=8 FLOW_THREADS=8``. The release
bars are the Makefile's default.

============ ====================== =====================================================
Commit       Result                 What followed
============ ====================== =====================================================
6fd321e      stopped                stopped by hand after 8 minutes, once the flat check
                                    on sign-off's parasitics in the development build had
                                    failed (hold -1.35 ps at SS); the ECO stage followed
f217004      sign-off, every        00:09 to 01:41 UTC on 2026-12-24: both levels SIGNOFF
             project check, the     PASS at the release bars; the mutant draws left two
             hand-off and its       survivors in the new logic (partition control 100,
             read-back passed       top 21), for which the bench patch gained tests
a683da1      sign-off, every        01:44 to 03:14 UTC: the release
             project check, the
             hand-off and its
             read-back passed
============ ====================== =====================================================

The run of a683da1 wrote the same routed DEFs of both levels, byte for
byte, as that of f217004, and every sign-off figure, flat timing, clock
latency, tap, capture, scan, spare and cell-mix figure below is the same in
both. Only the bench's run times and the mutant verdicts differ.

Sign-off
--------

Sign-off at the release bars of commit a683da1, with ``lock`` (the locked
bench included), ``goals`` and ``record``. The layouts of f217004 and
a683da1 come from the same sources, and every layout figure below is the
same in both runs.

=============================== ================ ================
Figure                          ``ibw_port``     ``ibw_top``
=============================== ================ ================
verdict                         PASS, 29 checks  PASS, 30 checks
period of ``clk``               0.800 ns         0.800 ns
setup, func SS / TT / FF (ps)   +19.2, +97.5,    +7.8, +79.3,
                                +133.0           +116.4
hold, func SS / TT / FF (ps)    +38.0, +23.6,    +17.8, +14.5,
                                +11.6            +8.8
setup, shift SS (ps)            +4,840.8         +100.7
cells after synthesis           22,684           12,907
cells as placed                 28,108           24,621
die area (um2)                  18,428.2         188,739.8
cell area (um2)                 4,012.7          3,557.3
utilization                     57.3%            80.9% (macros)
power on the workload (mW)      66.77            541.60
clock power (mW)                2.50             1.87
static drop                     0.38%            1.44%
clock latency, SS (ps)          200.0 (mean)     509.5 (mean)
port skew, SS / TT / FF (ps)    13.7, 12.0, 11.7 18.6, 13.1, 11.4
lines, branches                 99.8%, 99.6%     100%, 100%
mutants, control mutants        90%, 95%         90%, 100%
line rate, commit latency       200.95 Gb/s, 9   200.95 Gb/s, 9
router violations, DRC          0, 0             0, 0
=============================== ================ ================

``record`` compared 18 figures of each level with ``runs/signoff.csv`` and
found all within 2%. The partition's uncovered line and branch are the
default branch of a case in ``ibw_port_commit.sv``, as before.

Project checks
--------------

Every project check of ``make signoff`` passed in the same run, and each
bad case failed as planned (``make -k`` ended with status 0):

- Flat timing (sign-off's netlists and parasitics): func setup +2.39 ps and
  hold +3.06 ps at SS, hold +6.62 ps at FF; shift setup +100.56 ps at SS.
  Clock latency 525.5 ps and skew 50.1 ps at SS, 362.2 and 47.0 ps at FF.
- Taps: 6.7 ps at SS (290.0 to 296.7 ps), 4.7 ps at FF.
- Scan: 4 chains of the partition and 36 of the tile shift their patterns;
  the bad netlists fail (chain 3, chain 34).
- Capture: 97 of 166 gates of the partition observed, 100 of 101 of the
  spine, 771 of 1,328 partition gates in the top; release 1.0 fails at both
  levels.
- Four-state outputs: none unknown for 500 cycles; the bad case fails.
- Cell mix: SLVT 10.25% (partition) and 9.64% (tile), hold buffers 3.47%
  and 3.37% of cell area; both bad cases fail.
- Spares: 490 cells in 14 groups, 1.44% of the partition's cell area,
  farthest cell 23.1 um; 323 in 19 groups in the spine strip, 1.27%,
  23.6 um; the bad layouts fail.
- Floorplans: 55 and 75 rules passed. Tile cells: 249,485 logic cells, and
  the bad case's stray cell fails.
- Reference model: every run's trace of the patched bench agrees.
- Hand-off: every level, mode and corner read back within 0.12 ps of
  sign-off with equal endpoint sets; both planted bad hand-offs fail.

Mutants
-------

The partition's draws of f217004 left survivors 12, 23 and 26 (all) and 98
and 100 (control), the top's 6, 19 and 21 (all). 12, 23, 26, 98, 6 and 19
are the kinds of survivor listed for 2.0 and 3.0 (a memory's clock or write
enable at its pins, a context's reset value and previous page, the drain's
turn), renumbered by the new netlists. 100 and 21 are in the repaired
logic, and a683da1 added tests for them (Verification plan, Patched bench).
In the draws of a683da1, which are the same mutants, 100 is caught
(partition control 19 of 20) and 21 survives again.

21 inverts bit 5 of ``held_index`` in one comparator of ``bank_after``, the
one of slot 31 of bank 1 in ``u_port4``'s drain, not in every slot, which
the bench's copy of the mutant had assumed. With the pointer below 31, page
31 is then passed over, and taken at the next pick after the pointer
reaches 32 to 62, where the mutated term marks it as after the pointer and
it is the lowest slot so marked (from 63 the search wraps and the pointer
comes round again). The page therefore still leaves before the bank has
sent each of its other pages once, and only the order within the drain's
bound changes, which no pin shows by the Interface specification.
