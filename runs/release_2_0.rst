Release 2.0 runs
================

Release 2.0 is made by one uninterrupted ``make -k signoff`` in a clean
clone of the final commit beside the locked limits, with an empty build
folder, followed by ``make handoff`` (which runs the read-back and its bad
cases) in the same build. A fault found in that run is fixed at its cause
and the whole run is made again. Thread counts were pinned:
``SIGNOFF_THREADS=8 FLOW_THREADS=8``.

Attempts
--------

============ ====================== =====================================================
Commit       Result                 What followed
============ ====================== =====================================================
0c0488c      stopped during the     the flat timing of the shift mode failed (-4.83 ps):
             project checks         the top's shift constraints missed the partitions'
                                    ``scan_en`` enables; fixed at c4c6e72
a733c35      sign-off and every     ``make handoff`` stopped: the shift mode times
             project check passed;  ``scan_en`` against ``clk`` and ``pclk``, and the
             hand-off stopped       hand-off's budget table took a port to have one
                                    clock. Fixed at 484d3b1 (one budget row for each
                                    clock); on the same build the hand-off and its
                                    read-back then passed
484d3b1      sign-off, every        released as 2.0: the whole run again, from 14:17
             project check, the     to 15:49 UTC
             hand-off and its
             read-back passed
============ ====================== =====================================================

Runs at a733c35 and 484d3b1
---------------------------

Between the two commits only the hand-off script and the integration notes
changed, and the run at 484d3b1 gave the same verdicts and figures as that
at a733c35, line for line in what follows. The hand-off of 484d3b1 read back
every level, mode and corner within 2 ps of sign-off, and both planted bad
hand-offs failed.

Sign-off at the release bars, with ``lock`` (the locked bench included),
``goals`` and ``record``:

- ``ibw_port``: SIGNOFF PASS, 29 checks passed; not applicable: frozen,
  antenna, rebuilt, levels, faults.
- ``ibw_top``: SIGNOFF PASS, 30 checks passed; not applicable: frozen,
  antenna, rebuilt, faults. ``goals`` 7 of 7, ``record`` 18 of 18.

Main figures from sign-off's reports of this run (equal to those of the
record run of 5d79f37 in ``runs/signoff.csv``):

=============================== ================ ================
Figure                          ``ibw_port``     ``ibw_top``
=============================== ================ ================
cells after synthesis           22,292           12,401
cells as placed                 27,181           22,978
die area (um2)                  18,428.2         188,739.8
cell area (um2)                 3,901.9          3,295.3
utilization                     56.7%            80.8% (macros)
power on the workload (mW)      62.184           503.476
clock power (mW)                2.174            1.493
lines, branches                 99.8%, 99.6%     100%, 100%
mutants, control mutants        90.0%, 95.0%     93.3%, 100%
line rate, commit latency       200.96 Gb/s, 9   200.96 Gb/s, 9
router violations               0                0
=============================== ================ ================

Project checks in the same run, each with its bad case failing as planned:

- Flat timing of the tile (router's timer, sign-off's netlists and
  parasitics): func setup +37.75 ps (SS), hold +11.87 ps (FF); shift setup
  +127.89 ps (SS), hold +11.87 ps (FF).
- Clock latency: insertion 516.9 ps (SS) and 353.6 ps (FF), skew 53.0 and
  57.1 ps, against 595 and 100 ps.
- Cell mix: SLVT 1.74% (partition) and 1.70% (tile); hold buffers 3.52% and
  3.25% of cell area.
- Tile cells: 240,426 logic cells (27,181 a partition, 22,978 the top).
- Capture: 96 of 166 partition gates and 100 of 101 spine gates observed
  with the enable low, 770 of 1,328 partition gates in the top; release
  1.0's netlists fail.
- Scan shift of every chain and four-state outputs after reset (500
  cycles) passed.
- Equivalence to release 1.1: every job equal (partition 31 s and 21 s at
  ``scan_mode`` 0 and 1, top 88 s and 15 s); the planted difference is
  found.

The hand-off of this build, made with the script of 484d3b1, read back
every level, mode and corner within 2 ps of sign-off, and both planted
bad hand-offs failed. This is not the release
run's hand-off, since the run was not whole.
