Release 3.0 runs
================

Release 3.0 is made as release 2.0 was: one uninterrupted ``make -k
signoff`` in a clean clone of the final commit beside the locked limits,
with an empty build folder, followed by ``make handoff`` (which runs the
read-back and its bad cases) in the same build. Thread counts were pinned:
``SIGNOFF_THREADS=8 FLOW_THREADS=8``. The release bars are the Makefile's
default, so sign-off ran with ``--release``, compared its main figures with
``runs/signoff.csv`` (``record``) and held the 3.0 goals (``goals``).

Attempts
--------

============ ====================== =====================================================
Commit       Result                 What followed
============ ====================== =====================================================
4b79d31      sign-off, every        released as 3.0: the whole run from 22:58 on
             project check, the     2026-12-22 to 00:41 UTC
             hand-off and its
             read-back passed
c255f4e      sign-off, every        the whole run again after the proposed bench and
             project check, the     the release documents had landed, from 00:50 to
             hand-off and its       02:27 UTC: every sign-off figure, the flat timing
             read-back passed       and clock latency reports and the read-back table
                                    equal to those of 4b79d31, the bench's run time
                                    apart
============ ====================== =====================================================

Sign-off
--------

Sign-off at the release bars, with ``lock`` (the locked bench included),
``goals`` and ``record``:

- ``ibw_port``: SIGNOFF PASS, 29 checks passed; not applicable: frozen,
  antenna, rebuilt, levels, faults. ``goals`` 3 of 3, ``record`` 18 of 18.
- ``ibw_top``: SIGNOFF PASS, 30 checks passed, ``levels`` included; not
  applicable: frozen, antenna, rebuilt, faults. ``goals`` 5 of 5,
  ``record`` 18 of 18.

The flows at these thread counts repeat exactly. Every main figure below
equals that of the record run in ``runs/signoff.csv`` (clean clone of
869caf7 for the partition, the top built again at 1c6e655 in the same
build), well within the record's 2% tolerance.

=============================== ================ ================
Figure                          ``ibw_port``     ``ibw_top``
=============================== ================ ================
period of ``clk``               0.800 ns         0.800 ns
setup, func SS / TT / FF (ps)   +20.5, +95.4,    +10.5, +95.3,
                                +132.8           +128.4
hold, func SS / TT / FF (ps)    +33.1, +18.8,    +13.7, +9.3, +5.8
                                +9.6
setup, shift SS (ps)            +4,844.7         +86.3
cells after synthesis           22,248           12,281
cells as placed                 27,265           23,465
die area (um2)                  18,428.2         188,739.8
cell area (um2)                 3,960.9          3,368.9
utilization                     57.0%            80.8% (macros)
power on the workload (mW)      66.68            540.14
clock power (mW)                2.49             1.87
static drop                     0.38%            1.44%
clock latency, SS (ps)          198.9 (mean)     487.4 (mean)
port skew, SS / TT / FF (ps)    12.3, 7.3, 10.3  18.0, 12.2, 11.3
lines, branches                 99.8%, 99.6%     100%, 100%
mutants, control mutants        90.0%, 95.0%     93.3%, 95.0%
line rate, commit latency       200.95 Gb/s, 9   200.95 Gb/s, 9
router violations, DRC          0, 0             0, 0
=============================== ================ ================

Port skew is the largest distance of a register on a port path from the
mean arrival of ``clk`` in functional mode, against 40 ps (5% of the
period). The top's control draw left mutant 95, as in the record run
(Verification plan, Release 3.0 draw at 800 ps).

Worst paths
-----------

The worst setup and hold path of each level and of the flat tile, from
sign-off's timing reports and the flat timing check of this run. Slacks are
in ns in sign-off's reports and in ps in the flat check's. The worst setup
path of the shift mode at SS is the same APB read path in the top and the
tile (+86.3 ps, ``u_spine.u_apb.hold_addr[8]`` to
``u_spine.u_regs.response_data[30]``, a crossing bounded to one core
period), and the partition's shift mode has over 4.8 ns of setup slack.

``ibw_port``, functional mode, SS, setup:

.. code-block:: text

   Startpoint: drain_ready (input port clocked by clk)
   Endpoint: u_drain.g_skid[0].beat[157]$_DFFE_PP_
                                           0.9110   data arrival time
                               -0.0250    0.9533   clock uncertainty
                               -0.0218    0.9315   library setup time
                                           0.0205   slack (MET)

``ibw_port``, functional mode, FF, hold (a hop of the scan chain between
two spare flops):

.. code-block:: text

   Startpoint: spare_g5_SDFHx1_1 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: spare_g5_SDFHx1_2 (rising edge-triggered flip-flop clocked by clk)
                                           0.1485   data arrival time
                                           0.1389   data required time
                                           0.0096   slack (MET)

``ibw_top``, functional mode, SS, setup:

.. code-block:: text

   Startpoint: verdict_data[13] (input port clocked by clk)
   Endpoint: u_spine.u_verdict.arrive_payload[13]$_DFF_P_
                                           1.2040   data arrival time
                                           1.2145   data required time
                                           0.0105   slack (MET)

``ibw_top``, functional mode, FF, hold:

.. code-block:: text

   Startpoint: verdict_data[46] (input port clocked by clk)
   Endpoint: u_spine.u_verdict.arrive[3]$_SDFF_PP0_
                                           0.3532   data arrival time
                                           0.3474   data required time
                                           0.0058   slack (MET)

Flat tile, functional mode, condensed from the flat check's reports (setup
at SS, hold at SS and FF):

.. code-block:: text

   setup SS  verdict_data[13] -> u_spine.u_verdict.arrive_payload[13]$_DFF_P_/D   16.12 (MET)
   hold  SS  u_spine.u_verdict.arrive[1]$_SDFF_PP0_/D   540.19  545.21    5.02 (MET)
   hold  FF  u_port7/spare_g5_SDFHx1_2/SI               320.30  329.93    9.64 (MET)

Project checks
--------------

Every project check of ``make signoff`` passed in the same run, and each
bad case failed as planned (``make -k`` ended with status 0):

- Flat timing of the tile (router's timer, sign-off's netlists and
  parasitics): func setup +16.12 ps (SS), hold +5.02 ps (SS) and +9.64 ps
  (FF); shift setup +86.02 ps (SS), hold +9.64 ps (FF). The worst paths
  by group are excerpted below. The bad cases (a top SPEF given for the
  partition, one net left out of the SPEF, an unlinked cell, a spine flop
  with its clock tied low, a period 200 ps short) failed.
- Clock latency over the 44,191 flops of the tile: insertion 511.2 ps (SS)
  and 350.5 ps (FF), skew 53.5 and 55.9 ps, against 595 and 100 ps. The
  bad case, two partitions on a slow clock column, failed with 667.2 ps.
- Taps of the H-tree: 288.9 to 295.2 ps at SS (spread 6.3 ps) and 192.8 to
  197.2 ps at FF (4.4 ps), against 15 ps.
- Cell mix: SLVT 9.75% of the partition's cells and 9.61% of the tile's;
  hold buffers 3.18% and 2.98% of cell area. The bad case (30.00% SLVT,
  15.09% hold buffers) failed.
- Tile cells: 241,585 logic cells (27,265 a partition, 23,465 the top), of
  which 4,243 spare cells; the stray cell of the bad case matched no kind.
- Spare cells: 490 in 14 groups in the partition (1.46% of cell area,
  farthest cell 21.9 um from a group) and 323 in 19 groups in the spine
  strip (1.32%, 23.7 um). A layout without spares and a spare output
  joined to ``rst_n`` failed.
- Scan shift of the four chains of the partition and the 36 of the top
  passed, and a broken chain failed. Capture observed 97 of 166 partition
  gates, 99 of 101 spine gates and 771 of 1,328 partition gates in the
  top; the netlists of release 1.0, rebuilt from daeedca, failed.
- Four-state outputs after reset: every control output known for 500
  cycles; the bad case failed.
- The floorplans of both levels, and the reference model against the
  twelve bench runs, passed.
- Equivalence to release 2.0 (``rtl/`` of 484d3b1): every job equal, the
  top at ``scan_mode`` 0 in 88 s; the planted difference was found in
  each job that must see it.

Worst paths of the flat tile at SS in functional mode, by group:

.. code-block:: text

   paths                      check      wns_ps  worst path
   spine to partition         setup       99.79  u_spine.u_regs.g_port[3].quota[3]$_DFF_P_/QN -> u_port3/quota_limit[3]$_DFF_P_/D
   partition to spine         setup      118.66  u_port4/u_commit.desc_data[18]$_DFF_P_/QN -> u_spine.g_queue[4].u_queue.g_entry[2].descriptor[18]$_DFF_P_/D
   partition to top outputs   setup       27.13  u_port3/u_drain.held_index[6]$_DFFE_PP_/QN -> scan_out[12]
   partition to spine         hold        63.24  u_port2/u_commit.desc_data[13]$_DFF_P_/QN -> u_spine.g_queue[2].u_queue.g_entry[2].descriptor[13]$_DFF_P_/D

Hand-off
--------

``make handoff`` in the same build took the views from the signed-off
layouts, listed the spare cells of both levels after their check, and read
the folder back alone in a fresh session of the sign-off timer for each
level, mode and corner. Every slack was within 0.14 ps of sign-off's and
every endpoint set equal. Both planted bad hand-offs failed: without the
setup uncertainty the partition read 45.60 ps against 20.52 ps, and
without the spine edge's ``-max`` output delay 73 setup endpoints were
missing.

.. code-block:: text

   level    mode  corner check    sign-off  read back    diff  (ps)
   ibw_port func  SS     setup       20.52      20.60    0.08
   ibw_port func  FF     hold         9.61       9.61   -0.00
   ibw_top  func  SS     setup       10.52      10.58    0.06
   ibw_top  func  FF     hold         5.82       5.87    0.05
   PASS every mode and corner within 2 ps of sign-off

The manifest's header names commit 4b79d31 and both SIGNOFF PASS verdicts
with the release bars.

What was not checked
--------------------

Crosstalk is timed at neither level, as in 2.0. The power figures through
the memories rest on their typical-only Liberty with a 10% derate.
