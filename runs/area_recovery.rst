Area and power recovery
=======================

Release 2.0 takes the hold logic out of the gated banks, builds a new
layout of both levels from that RTL and fixes the partition's hold buffers
and clock tree power at their cause. The function is that of release 1.1
at every output (Checks, Equivalence to release 1.1), and every limit is
the same.

Release 1.1's figures are from its release run at commit 88876c5, on the
ECO'd layouts of release 1.0. Release 2.0's are from the record run: a
clean clone of commit 5d79f37 beside the locked limits, with an empty build
folder and ``make -k signoff SIGNOFF_THREADS=8 FLOW_THREADS=8 SIGNOFF_BARS=
SIGNOFF_RECORD=--record``, which gave ``SIGNOFF PASS ibw_port`` (28 checks)
and ``SIGNOFF PASS ibw_top`` (29 checks) and wrote the release's rows of
``runs/signoff.csv``. The project's checks stopped there at the four-state
check's bad input (see Not checked), and ran on the same build from commit
f32d515 and c4c6e72, whose changes touch only that bad input and the pin
lists of the top's shift constraints (Not checked). The release run of
commit a733c35 is recorded in the release record (runs, Release 2.0).

Cells as placed
---------------

``make tile-cells`` on the routed DEFs. The partition column holds one
partition, the tile column eight partitions and the top.

============================================ ======= ======= ======= ======= ======= =======
Kind                                          Partition        Top             Tile
-------------------------------------------- --------------- --------------- ---------------
\                                            1.1     2.0     1.1     2.0     1.1     2.0
============================================ ======= ======= ======= ======= ======= =======
synthesized logic kept as it was             13,756  12,919  12,609  6,939   122,657 110,291
synthesized logic resized or swapped in VT   4,794   4,017   1,543   1,050   39,895  33,186
flops swapped for scan flops                 4,952   4,952   4,263   4,263   43,879  43,879
clock gates                                  166     166     101     101     1,429   1,429
tie cells                                    107     107     0       0       856     856
port buffers                                 682     684     4,549   4,527   10,005  9,999
slew, load and wire repair buffers           22      50      3,701   3,146   3,877   3,546
timing repair buffers and inverters          1,136   1,344   1,807   1,774   10,895  12,526
logic rebuilt by timing repair               359     281     57      82      2,929   2,330
hold buffers                                 2,777   2,023   462     389     22,678  16,573
clock tree buffers and inverters             502     398     375     495     4,391   3,679
H-tree and spine tap delay buffers           0       0       14      13      14      13
memory clock buffers                         10      10      0       0       80      80
scan enable tree buffers                     229     230     191     191     2,023   2,031
drain_ready delay buffers                    0       0       8       8       8       8
total                                        29,492  27,181  29,680  22,978  265,616 240,426
synthesized cells                            23,980  22,292  18,565  12,401  210,405 190,737
============================================ ======= ======= ======= ======= ======= =======

The synthesized count here is that of the netlist which the layout
imported; sign-off's own count is 23,912 and 22,292 in the partition, and
18,671 and 12,401 in the top.

Area, outline and power
-----------------------

===================================== ============= ============= ============= =============
Figure                                Partition 1.1 Partition 2.0 Top 1.1       Top 2.0
===================================== ============= ============= ============= =============
cells after synthesis (sign-off)      23,912        22,292        18,671        12,401
cells as placed (sign-off)            29,492        27,181        29,680        22,978
standard-cell area (um2)              4,123.4       3,901.9       3,794.6       3,295.3
die (um)                              151.200 x     150.336 x     647.136 x     643.680 x
                                      123.120       122.580       294.300       293.220
die area (um2)                        18,615.7      18,428.2      190,452.1     188,739.8
utilization as routed                 57.3%         56.7%         81.1%         80.8%
power on the workload (mW)            62.321        62.184        504.027       503.476
of which the clock tree (mW)          2.440         2.174         1.492         1.493
of which the macros (mW)              56.235        56.250        498.570       497.473
===================================== ============= ============= ============= =============

The top's power is the tile's: its macro power is the eight partitions' own
runs. The spine's own logic draws 6.00 mW against 5.46 mW in 1.1. Most of
the rise is in the top's port buffers on the die pins: 2,178 of the input
buffers are ``BUFx2`` in 2.0 (0.90 mW), where the hold repair of 1.1 had
turned 2,156 of them into delay cells (0.54 mW), and the repair buffers
after them (``rebuffer*``, 0.69 mW against 0.49).

Slack
-----

Sign-off's worst slack at each level, in ps.

======================= ======== ======== ======== ========
Mode and corner         Part 1.1 Part 2.0 Top 1.1  Top 2.0
======================= ======== ======== ======== ========
func setup SS           +41.1    +20.1    +34.6    +23.8
func setup TT           +124.2   +120.9   +151.0   +136.2
func setup FF           +167.7   +168.2   +198.4   +191.1
func hold FF            +6.1     +11.6    +9.1     +13.8
func hold TT            +24.5    +21.9    +19.4    +27.2
func hold SS            +40.8    +35.5    +35.6    +44.3
shift setup SS          +4,781   +4,792   +114.6   +127.8
shift hold FF           +6.1     +11.6    +9.1     +13.8
======================= ======== ======== ======== ========

Flat timing of the tile (``make flat-timing`` on sign-off's netlists and
parasitics, eight copies of the partition): func setup +34.59 ps (1.1) and
+37.75 ps (2.0) at SS, func hold +9.10 and +11.87 ps at FF, and shift setup
+100.08 and +127.89 ps at SS. Insertion delay at any flop 524.5 and
516.9 ps at SS (limit 595 ps), skew 54.8 and 53.0 ps at SS and 49.8 and
57.1 ps at FF (limit 100 ps), and the H-tree's tap arrivals within 6.9 and
7.1 ps at SS and 4.9 and 5.5 ps at FF (limit 15 ps).

Other figures
-------------

======================================= ================== ==================
Figure                                  Release 1.1        Release 2.0
======================================= ================== ==================
static drop, partition                  0.32%              0.34%
static drop, top                        1.28%              1.34%
clock skew, partition                   49.2 ps            46.5 ps
port skew, partition                    35.9 ps            37.3 ps
clock slew, partition (TT)              28.4 ps            26.9 ps
SLVT cells, partition and tile          2.00% and 1.84%    1.74% and 1.70%
hold buffers, share of cell area        4.43% and 4.05%    3.52% and 3.25%
branch coverage, partition and top      96.0% and 94.9%    99.6% and 100%
line coverage, partition and top        99.8% and 100%     99.8% and 100%
mutants, partition (all and control)    28 of 30, 19 of 20 27 of 30, 19 of 20
mutants, top (all and control)          28 of 30, 20 of 20 28 of 30, 20 of 20
gates observed, partition (of 166)      5                  96
gates observed, spine (of 101)          0                  100
gates observed, partitions in the top   43 of 1,328        770 of 1,328
======================================= ================== ==================

The 2.0 draw leaves mutants 12, 24, 27 and 98 in the partition and 7 and 19
in the top; their reasons are in the Verification plan (Mutants). The
draw changes with the RTL, so the two releases' survivors are different
mutants.

Levers
------

Each lever was judged on a trial partition at the stage where it acts,
with eight threads as in the release run. The trials started from commit
78f3b42 (RTL and outline of 2.0) and added the levers' settings one at a
time. Their figures are from the flow's own reports for the hold buffers,
and from sign-off's timing, clock, electrical and power checks on the
routed trial for the rest. The last row is the layout that the record run
rebuilt from the committed settings (commit c07345b), with the same
figures.

============================= ======= ===== ========= ====== ===== ===== =====
Partition trial               Cells   Hold  Cell area Power  Setup Hold  Port
                              placed  buf.  (um2)     (mW)   (ps)  (ps)  skew
============================= ======= ===== ========= ====== ===== ===== =====
release 1.1                   29,492  2,777 4,123.4   62.321 +41.1 +6.1  35.9
2.0 RTL and outline           28,372  2,868 4,003.3   62.456 +16.0 +14.2 54.0
and chain order by clock gate 27,760  2,271 3,962.3   62.530 +18.7 +12.0 46.8
and hold targets by group     27,330  2,010 3,940.2   62.530 +15.5 +8.9  42.8
and clusters of 30 um         27,181  2,023 3,901.9   62.184 +20.1 +11.6 37.3
============================= ======= ===== ========= ====== ===== ===== =====

RTL and outline. Removing the hold terms took synthesis from 23,912 to
22,292 cells in the partition and from 18,671 to 12,401 in the top, and the
floorplan generator then sized the partition 187 um2 smaller. The power of
the partition rose by 0.13 mW nonetheless (combinational logic +0.08 mW,
flops +0.03, clock tree +0.01, macros +0.02 by sign-off's breakdown), and
the port skew failed its limit of 44.45 ps, because the last flop of chain 0
sat on a late gated branch.

Chain order. The stitch keeps each clock gate's flops together and ends a
chain on an ungated flop. The partition's hold buffers fell by 597 and the
top's from 1,101 to 389 (1.1: 462); the port skew came back to 46.8 ps,
still over the limit in that trial. The power did not fall: the remaining
hold buffers drew 0.365 mW against 0.316 before, and the clock tree 2.52 mW
against 2.45 (sign-off's power by instance).

Hold targets. Shift and register paths are repaired to 8 ps, the ports and
memories to the targets of the partition layout chapter. This took another
261 hold buffers out. In that trial sign-off found seven pins over the
slew limit on one flop's output net, which also drives the next flop's
shift input; the next trial, with the clusters, had none.

Clock clusters. Leaves of up to 30 um in place of 20 cut the partition's
tree from 542 to 398 buffers and its power by 0.34 mW, which brought the
partition to 62.184 mW and the tile to 503.476 mW, below release 1.1's.
The clock slew stayed at 26.9 ps and the port skew fell to 37.3 ps. A
trial with the clusters and the chain order alone left seven routing
markers in one place (a short between two signal nets on M4) and was not
taken further.

Two trials were not taken. A power recovery after global routing
(``repair_timing -recover_power 100``) changed no cell. A top layout
without the router's crosstalk cures on nets into the partitions had 1,461
fewer cells than the same layout with them, but 794 more hold buffers, and
its spine logic drew 5.41 mW against 5.42 mW on the first 2.0 layout. It
would also leave the crosstalk that those cures address unbounded, since no
check of sign-off times it, so the slew, load and wire repair buffers of the
top stay, with their cause recorded under Top repair buffers.

Top repair buffers
------------------

The top's 3,146 slew, load and wire repair buffers (3,701 in 1.1) sit on
nets that run from the spine's logic to partition pins across the strip
and the partitions: in release 1.1, 1,270 on the descriptor merge, 853 on
the partitions' drain outputs to the die pins, 162 on the page counts and
drop events, 104 on the quotas, 718 inside the spine, 321 on the scan
chains and 162 on the APB (``make buffer-classes`` on the 1.1 layout). The
merge, counter and quota logic lies 110 to 170 um along the strip from
each partition's pins. Capture registers at each partition's pins in the
strip, or repeaters planned in the floorplan, would remove most of them;
neither was built for this release.

Not checked
-----------

- The record run's project checks stopped at the four-state check's bad
  input, which no longer failed on the 2.0 RTL (Checks, Four-state check
  after reset); it now plants the drain's output valid. Run again on the
  record build, every check passed but flat timing in the shift mode, which
  failed by 4.83 ns at 40,944 endpoints: the top's ``scan_en`` exception
  named the SE pins at the top level only, so flat, the partitions' own SE
  and test-enable pins fell under the 889 ps crossing bound. Commit c4c6e72
  takes every SE pin of the hierarchy, and flat shift timing then passed.
  The release run runs every check in one build.
- Crosstalk is not timed by sign-off at either level, as in release 1.1.
- The lever trials ran from the trial settings in working copies, not from
  commits; the committed settings rebuilt the last trial exactly.
- The top's port buffers were not resized for power; the figure above
  shows what they cost.
