Speed grade: 800 ps at SS
=========================

Release 3.0 is the 1.25 GHz grade of the tile (800 ps at SS) in the outline
and with the pins of release 2.0. Release 2.0 stays the 1.125 GHz grade and
rebuilds from commit 484d3b1.

Where 800 ps is lost
--------------------

The routed databases of release 2.0 (a clone of 484d3b1 built with
``make gds-ibw_top views-ibw_top FLOW_THREADS=8``) were timed at 800 ps
with 2.0's constraints and only the period of ``clk`` changed, by
``make period-groups GROUPS_PERIOD=800``. It times the partition alone, the
top alone with the partition's slow view, and the flat tile, at SS, from the
flows' netlists and parasitics, and lists every failing endpoint once under
its path group. No endpoint missed hold at FF.

Each cell gives WNS and TNS in ps and the count of failing endpoints.

================================ ===================== ===================== =====================
Path group                       Partition alone       Top alone             Flat tile
================================ ===================== ===================== =====================
``u_commit`` registers           -57.4, -2,206, 129    --                    -57.4, -16,324, 967
``u_pool`` registers             -48.9, -107, 5        --                    -48.9, -858, 40
``u_drain`` registers            -41.0, -76, 3         --                    -41.0, -608, 24
``u_writer`` registers           -11.4, -11, 1         --                    -11.4, -92, 8
memory address, data, enable     -40.8, -940, 35       --                    -40.8, -7,155, 280
memory read data                 met                   --                    met
segment inputs                   -72.3, -12,290, 268   met                   met
``drain_ready``                  -64.4, -30,923, 877   -34.0, -260, 8        -20.1, -13,111, 1,846
port outputs                     -21.2, -225, 40       met                   met
verdict inputs                   --                    -60.5, -2,046, 53     -46.7, -1,323, 51
descriptor outputs               --                    met                   -20.1, -304, 44
spine drop counters              --                    -60.2, -3,933, 162    -60.2, -3,933, 162
spine merge (``desc_data``)      --                    -38.0, -637, 49       -38.0, -637, 49
spine to partition pins          -21.1, -72, 7         met                   met
partition pins to spine          -74.8, -4,116, 73     -23.9, -89, 4         -23.6, -87, 4
test and reset pins              -15.6, -30, 3         met                   met
================================ ===================== ===================== =====================

The worst path of each group, as the report gives it:

- ``u_commit``: ``u_commit.u_event_queue.read_pointer[0]`` to
  ``u_commit.u_walk_queue.count[6]``, 24 cells, -57.4 ps. The launching
  register sits behind a clock gate and is clocked 33 ps after the capturing
  one.
- memory pins: the same read pointer to ``wdata_in[5]`` of the log register
  file, through two hold buffers next to the pin, -40.8 ps.
- segment inputs: ``seg_bytes[0]`` to ``u_writer.in_bytes[0]``, -72.3 ps
  against 2.0's input budget of 525 ps, where the flat tile met the same pin.
- ``drain_ready``: its enable tree to 877 skid registers of ``u_drain``,
  -64.4 ps alone and -20.1 ps flat.
- verdict inputs: ``verdict_data[42]`` to ``u_spine.u_verdict.arrive_tag[5]``
  through four hold buffers (222 ps at SS), -60.5 ps.
- drop counters: the 32-bit increment of ``reason_drop_count`` of reason 0,
  an OR chain of 20 cells, -60.2 ps.
- merge: ``u_spine.g_queue[5].u_queue.read_pointer[1]`` to
  ``u_spine.u_merge.desc_data[4]``, -38.0 ps.
- descriptor outputs: ``u_spine.u_merge.desc_data[34]`` to ``desc_data[34]``,
  -20.1 ps flat.
- partition pins to spine: ``u_port4/u_commit.desc_data[10]`` to
  ``u_spine.g_queue[4].u_queue.g_entry[0].descriptor[10]``, -23.6 ps flat and
  -74.8 ps for the partition alone at ``pages[7]`` against its 570 ps budget.

The partition's port registers arrived within 8.8 ps of their mean at SS in
this timing (186.5 to 200.9 ps).

Levers chosen
~~~~~~~~~~~~~

================================= ==================================================
Path group                        Lever
================================= ==================================================
partition units, memory pins      synthesis at 800 ps, and SLVT in the setup repair
                                  after the clock tree
segment inputs, port outputs,     partition budgets from the real port delays of the
spine to and from partition pins  tile (the 2.0 budgets were 15 to 80 ps pessimistic)
``drain_ready``                   new budget and SLVT in the repair
drop counters, merge              synthesis at 800 ps and SLVT in the repair
verdict inputs                    SLVT in the repair; spine clock balanced with the
                                  partitions' registers; the spine placed by its
                                  data flow (tried)
descriptor outputs                spine clock balanced with the partitions'
                                  registers; the spine placed by its data flow
                                  (tried)
test and reset pins               new budget for the functional scan pins
================================= ==================================================

No group needed an RTL change, so the RTL of 3.0 is the RTL of 2.0.

Levers, trial by trial
----------------------

Each trial ran both levels to GDS with ``FLOW_THREADS=8`` in the working
build, and was judged by the flows' own final reports, ``make
period-groups`` and, where named, sign-off's ``slack`` and ``clocks`` on
the routed layout (``--only``). The partition's flow reads setup about 10
ps worse than sign-off. Slacks are in ps, setup at SS and hold at FF.

===================================== ======================= ======================= ==========================
Trial                                 Partition               Top                     Flat tile and clocks
===================================== ======================= ======================= ==========================
synthesis at 800 ps, SLVT in the      flow -33.9 / -7.9       flow -17.6 / +7.9       --
repair after the tree (f770f8c)       (-179 before repair)
partition budgets from the 2.0 tile   flow -15.2 / +1.1;      flow -2.1 / +2.8        -13.8 (descriptor
(48457f7)                             port skew 21.2, 23.2,                           outputs), -2.1 (merge)
                                      25.5 at SS, TT, FF
functional scan budget from the tile  sign-off +9.6 / -1.9;   --                      --
                                      port skew 15.0, 12.1,
                                      11.1
spine in data-flow regions (380964e)  --                      placement -2.68 ns      --
                                                              (-0.22 ns without),
                                                              route overflow
spine delay stage left out            sign-off -11.0 / +10.0  flow +10.0 / +8.1       -21.6 (``drain_ready``),
                                      (functional scan_in)                            -18.0 (verdict inputs);
                                                                                      spine 34 ps early at SS
                                                                                      and FF
LVT spine delay stage, top scan       sign-off +17.6 / +13.2  sign-off +23.7 / +0.4   -5.2 (descriptor
budget 100 ps, budgets from the 3.0                                                   outputs), hold -9.9 at SS
tile (8152514)                                                                        (verdict inputs); spine
                                                                                      19 ps late at SS, 1 ps
                                                                                      early at FF
spare cells, east port targets        sign-off +14.0 / +12.7; sign-off hold -1.3      --
(70b19b9, a first record run)         port skew 42.1 at FF    (``verdict_data[0]``)
                                      (limit 40)
===================================== ======================= ======================= ==========================

What each lever gave:

- SLVT in the repair after the tree took the partition from -179 ps to
  -29 ps after the repair at the first trial. It is the lever for the
  partition's units, the memory pins, ``drain_ready``, the drop counters
  and the merge, none of which needed more.
- The budgets measured in the tile gave the partition 15 to 80 ps at its
  port groups, where the 2.0 budgets had kept estimates from release 1.0.
- The spine's data-flow placement failed. The APB read multiplexer takes
  the counters, the merge's credits and the queues in one core cycle, and
  the merge and the queues form one loop, so any split of the spine along
  the strip stretches those paths across it. Placed by the tool as in 2.0,
  the top's slew, load and wire repair buffers fell from 3,146 to 2,524 in
  the second trial, with the spine's paths met.
- The spine's delay stage moves the top's port timing between the top
  alone and the flat tile. The LVT stage left the smallest offset at both
  corners (Clocking, Spine trees).
- The clock tree's sink clusters of 40 um in place of 30 um took the
  partition's port skew at FF from 42.1 ps to 12.4 ps (flows' parasitics),
  where the spare flops had changed the clusters.
- No group needed an RTL change.
- The top's hold repair gave the verdict inputs hold with delay cells,
  whose delay at SS is two to three times that at FF. With the clock
  tree's derate taking about 50 ps of those inputs' window, the top missed
  hold at FF by 1.3 to 2.7 ps or setup at SS by 5.7 ps in four trials. With
  the delay cells barred in the top and the east inputs' port buffers LVT,
  its sign-off read setup +10.5 ps and hold +5.8 ps (commit 1c6e655).

Threshold voltage
-----------------

SLVT stays barred from synthesis, placement and the repairs on global
routes. Only the setup repair right after the clock tree may swap logic
cells of failing paths to SLVT (``flow/scripts/slvt_repair.tcl``), and
flops, clock gates, delay cells and the weakest sizes stay barred there.
The clock trees are SLVT as in 2.0. Counted on the routed layouts by
``scripts/slvt_leakage.py``, with the leakage of each SLVT cell at TT
against the same cell in RVT:

=============== ================ ================ ==================== ====================
Level           SLVT cells, 2.0  SLVT cells, 3.0  SLVT leakage, 2.0    SLVT leakage, 3.0
=============== ================ ================ ==================== ====================
``ibw_port``    474 (1.74%)      2,657 (9.75%)    19.6 uW              33.3 uW
``ibw_top``     293 (1.28%)      1,968 (8.39%)    9.0 uW               21.9 uW
tile            4,085 (1.70%)    23,224 (9.61%)   165.5 uW             288.3 uW
=============== ================ ================ ==================== ====================

The same cells in RVT would leak about 1% of these figures, so the repair's
SLVT cells add about 13.7 uW a partition and 12.9 uW to the top beyond the
clock trees' share of 2.0. The limit is 28% at each level and in the tile.

Hold buffers by path group
--------------------------

``make buffer-classes`` on the routed layouts of the 2.0 build and of the
3.0 record build (flows' parasitics):

============================== ================= =================
Group                          2.0 cells (um2)   3.0 cells (um2)
============================== ================= =================
partition, memory inputs       1,199 (75.8)      1,112 (74.4)
partition, segment inputs      522 (41.8)        470 (38.7)
partition, descriptor outputs  72 (5.4)          13 (0.8)
partition, verdict inputs      56 (3.5)          66 (4.0)
partition, all                 2,023 (137.2)     1,794 (126.0)
top, drain outputs             178 (10.4)        150 (12.3)
top, verdict inputs            131 (9.8)         204 (15.3)
top, partition descriptors     5 (0.3)           43 (3.5)
top, all                       389 (25.1)        481 (37.9)
============================== ================= =================

The top's slew, load and wire repair buffers are 3,035 in 3.0 against
3,146 in 2.0, 1,807 of them on nets at a partition pin.

Budgets against the layout
--------------------------

The same report gives, for every hold path group under 40 ps after global
routing, what detailed routing took and what the partition alone reads
against the flat tile (Design review, A3). On the 3.0 partition the
segment inputs lost up to 12.0 ps from global to detailed routing and the
scan inputs 13.5 ps, while the partition alone read the segment inputs
within 1.5 ps of the flat tile. The segment inputs therefore keep their
20 ps repair target. In the 3.0 top the verdict inputs read 13.5 ps worse
flat than alone at FF with the flows' parasitics: the tile's mean clock,
from which the flat tile times the top's ports, differs from the spine's
own (Clocking, Spine trees). With sign-off's parasitics the flat tile met
them (hold +9.64 ps at FF over the whole tile).

Release 2.0 and 3.0 side by side
--------------------------------

The 2.0 figures are those of its release run at commit 484d3b1 (Release
2.0 runs), and the 3.0 figures those of its release run at commit 4b79d31
(Release 3.0 runs): a clean clone beside the locked limits, an empty build,
one uninterrupted ``make -k signoff SIGNOFF_THREADS=8 FLOW_THREADS=8`` with
the release bars, and ``make handoff`` in the same build. Every figure of
that run equals the record run's, which wrote ``runs/signoff.csv`` without
the release bars from a clean clone of 869caf7, with the top built again in
the same build at 1c6e655 after the top's flow had failed at a repair step
of 869caf7. The flows repeat exactly at the pinned thread counts, and no
constraint, flow script or setting changed between 1c6e655 and 4b79d31.

=============================== ======================== ========================
Figure                          2.0 (889 ps)             3.0 (800 ps)
=============================== ======================== ========================
partition sign-off              PASS (release bars)      PASS (release bars)
top sign-off                    PASS (release bars)      PASS (release bars)
partition setup, SS             +20.1 ps                 +20.5 ps
partition hold, FF              +11.6 ps                 +9.6 ps
partition shift setup, SS       --                       +4,844.7 ps
top setup, SS                   +23.8 ps                 +10.5 ps
top hold, FF                    +13.8 ps                 +5.8 ps
top shift setup, SS             --                       +86.3 ps
flat setup, SS                  +37.75 ps                +16.12 ps
flat hold, FF                   +11.87 ps                +9.64 ps
flat shift setup, SS            +127.89 ps               +86.02 ps
cells after synthesis           22,292 and 12,401        22,248 and 12,281
cells as placed                 27,181 and 22,978        27,265 and 23,465
spare cells                     none                     490 and 323 (1.46%, 1.32%)
SLVT share                      1.74%, 1.28%, tile 1.70% 9.75%, 8.39%, tile 9.61%
hold buffers                    2,023 and 389 cells      1,794 and 481 cells
power on the workload           62.18 and 503.48 mW      66.68 and 540.14 mW
energy per cycle                55.3 and 447.6 pJ        53.3 and 432.1 pJ
static drop                     0.34% and 1.34%          0.38% and 1.44%
partition clock latency, SS     --                       198.9 ps (mean)
port skew, partition            within 40 ps             12.3, 7.3, 10.3 ps
port skew, top                  within 40 ps             18.0, 12.2, 11.3 ps
mutants, partition              90.0%, 95.0%             90.0%, 95.0%
mutants, top                    93.3%, 100%              93.3%, 95.0%
coverage, partition and top     99.8 / 99.6%, 100 / 100% 99.8 / 99.6%, 100 / 100%
line rate, commit latency       200.96 Gb/s, 9 cycles    200.95 Gb/s, 9 cycles
=============================== ======================== ========================

Where a row gives two figures they are the partition's and the top's, and
the top's power is that of the tile. Energy per cycle is power times
period. Port skew is given at SS, TT and FF, and mutants as all and
control.

The project checks of ``make signoff`` passed in the same run, each with
its bad case failing as planned: flat timing as in the table, clock latency
511.2 ps at SS and 350.5 ps at FF with skew 53.5 and 55.9 ps, tap spread 6.3
and 4.4 ps, scan shift of every chain, capture (97 of 166 partition gates,
99 of 101 spine gates), four-state outputs after reset, cell mix (SLVT 9.75%
and 9.61% of the tile, hold buffers 3.18% and 2.98% of cell area), the
spare cells, the floorplans and the equivalence to 2.0. ``make handoff``
read every view back within 0.14 ps of sign-off. What was not checked:
crosstalk, as in 2.0.
