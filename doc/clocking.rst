Clocking
========

The core clock ``clk`` enters ``ibw_top`` at the southwest corner and is
spread by a scripted H-tree on M6 and M7 to ten taps: the clock pin of each
of the eight partitions and two taps in the spine. Every tap sits behind
the same wire and the same six buffers, so the taps arrive together at
every corner. Below a partition's tap its own tree, built in the
partition's layout, clocks its registers. Below each spine tap the router's
tree builder clocks the spine's registers of that half of the die. The APB
clock ``pclk`` clocks only the APB slave and gets a tree from the tree
builder alone.

Structure
---------

The tree is built by ``flow/scripts/htree.tcl`` after global placement. It
finds the partitions' clock pins by query, groups them into four columns by
x and derives every node from them and from the clock port, so no position
is typed in.

The centre line is the middle of the spine strip, halfway between the
facing clock pins of the south and north rows (y = 147.15 um). Each column
node sits on it at its column's x, 18.13 um from both clock pins. The half
nodes sit midway between the two western and the two eastern columns, and
the centre node midway between the half nodes, at the centre of the die.
The trunk runs one line of 2.16 um above the centre line, and the spine
branches one line below, so that their buffers never take the nodes'
sites.

================== ================================= ======================
Node               Place (um)                        Drives
================== ================================= ======================
``clk`` pin        2.83, 0 (M7, south edge)          ``htree_trunk_0``
``htree_trunk_0``  2.83, 149.31                      ``htree_trunk_1``
``htree_trunk_1``  109.75, 149.31                    ``htree_trunk_2``
``htree_trunk_2``  216.66, 149.31                    ``htree_centre``
``htree_centre``   323.58, 147.15                    both half nodes
``htree_half_*``   162.01 and 485.15, 147.15         two column nodes and
                                                     one spine branch
``htree_column_N`` 81.23, 242.80, 404.36 and         ``u_portN`` and
                   565.93, 147.15                    ``u_port(N+4)`` clocks
``htree_spine_*``  242.80 and 404.36, 144.99         a spine tap
================== ================================= ======================

The trunk is cut into equal segments of at most 160 um
(``HTREE_TRUNK_SEGMENT``) from the clock pin's x to the centre, which gives
three trunk buffers. Every buffer of the tree is a
``BUFx12f_ASAP7_75t_SL``, placed on a free site at its computed place and
fixed. Buffers and nets are held against later steps, and the nets are
routed on M6 and M7.

The top's repairs may use no SLVT cell, but the H-tree's buffers are not
the only SLVT buffers of the top. ``flow/scripts/top_cts_pre.tcl`` builds
the trees behind the spine's clock gates at the start of the clock tree
stage, before the stage bars SLVT, and gives the tree builder no buffer
list. The builder then chooses among all loaded buffers, and it took SLVT
for 162 of the 269 buffers of the gated trees, most of them at the leaves,
and LVT for the others. The trees under the spine taps and the ``pclk`` tree
are built later in the stage and hold no SLVT. In the partition the tree's
two SLVT buffers stay free from the tree on, and a list of barred cells
cannot hold them to the clock nets, so the timing repair inserted them on
data nets as well (74 after the clock tree stage, 77 after global routing).
The SLVT buffers of the release 1.0 run are:

============ ========================================= ======= ======= ======= =====
Level        Origin                                    BUFx6f  BUFx12f BUFx16f Total
============ ========================================= ======= ======= ======= =====
``ibw_top``  H-tree                                    0       12      0       12
``ibw_top``  gated trees, built before SLVT is barred  38      115     9       162
``ibw_port`` clock tree behind the gates               0       422     8       430
``ibw_port`` clock tree on ``clk``                     0       53      19      72
``ibw_port`` memory clock buffers                      0       0       10      10
``ibw_port`` timing repair                             0       71      6       77
============ ========================================= ======= ======= ======= =====

The top thus holds 174 SLVT buffers and each partition 589. The filler
step adds SLVT fillers and decaps too (412 in the top and 544 in a
partition), because the platform's fill list holds every loaded flavour.
The cell mix check leaves them out.

Wire and stages
---------------

From the clock pin to each tap the path is the same: 149.3 um up to the
first trunk buffer, 106.9 um, 106.9 um and 109.1 um of trunk, a half branch
of 161.6 um, a column branch of 80.8 um and the stub of 18.1 um to the
partition pin, 732.7 um in all, through six buffers.

Each spine branch leaves its half node for the inner column, with 80.8 um
along the centre line and 2.16 um down to the spine line, and ends in the
same buffer as a column branch. Its tap is the input of the first cell that
this buffer drives. The two spine taps therefore match the partition taps
in wire and in stages, and differ only in the load of the last buffer (one
buffer input against two partition clock pins and 36 um of stub).

The figures below are the latest rising arrivals with the 5% late derate at
the output of each buffer on the way to the west spine tap, the earliest of
the ten, on the routed top of commit daeedca with the flow's extracted
parasitics. The latest tap, the clock pin of ``u_port2``, comes 7.0 ps later
at SS and 4.9 ps later at FF (see Tap matching).

=================================== ============== ==============
Point                               SS (ps)        FF (ps)
=================================== ============== ==============
``clk`` pin, after its driver       54.5           18.0
``htree_trunk_0``                   104.2          53.6
``htree_trunk_1``                   136.0          76.2
``htree_trunk_2``                   168.1          99.6
``htree_centre``                    208.0          126.4
``htree_half_west``                 265.5          169.8
``htree_spine_west``, at the tap    296.5          194.0
=================================== ============== ==============

The estimate after the tree stage, with estimated wires, put the east spine
tap at 375.5 ps at SS, 109.7 ps of it up to the first trunk buffer. Routed,
that tap comes at 297.6 ps.

The tree's nets lie on M6 and M7 but for the via stacks at the buffer pins.
The picture shows the routed clock nets on those layers, with the clock
input rising from the southwest corner on M7 and the trunk and branches
along the spine strip on M6 (``make picture-clock-ibw_top``).

.. image:: images/ibw_top_clock.png
   :width: 640

Tap matching
------------

``flow/scripts/htree_taps.tcl`` reports the ten tap arrivals, one session
a corner with that corner's libraries and partition view, and fails when
they spread by more than 15 ps. ``make htree-taps-routed-ibw_top`` runs it
at SS and FF on the routed top with its extracted parasitics, and
``make htree-taps-ibw_top`` on the database after the clock tree with
estimated wires. ``make htree-taps-ibw_top-bad`` shrinks ``htree_column_3``
to a ``BUFx2_ASAP7_75t_R`` in a copy and passes only if the report refuses it
(it read a spread of 56.1 ps at SS on the layout before clock gating). The
routed top of commit daeedca gives:

============== ============== ============== ============
Corner         Earliest (ps)  Latest (ps)    Spread (ps)
============== ============== ============== ============
SS             296.5          303.5          7.0
FF             194.0          198.9          4.9
============== ============== ============== ============

At both corners the west spine tap comes first and the column of
``u_port2`` and ``u_port6`` last.

Spine trees
-----------

The router's tree builder builds only the nets behind the spine taps and
the APB clock (``clock_tree_synthesis -clk_nets``). Given no list, it would
take the whole clock and buffer the H-tree again.

Each spine tap drives a chain of delay buffers ahead of the tool's tree
(``HTREE_SPINE_DELAY_STAGES`` stages of ``HTREE_DELAY_BUFFER``), so that the
spine's registers are clocked together with the partitions' registers. The
chain has one stage. From release 3.0 the stage is a
``BUFx4_ASAP7_75t_L`` (LVT) in place of the ``BUFx4_ASAP7_75t_R`` (RVT) of
the earlier releases.

The balance matters because the top is timed twice, from two different
clock means. The top alone is timed from the mean arrival of the
spine's own registers, and the flat tile from the mean over the flops of
both levels. An offset between the spine's mean and the partitions' means
therefore moves the top's east ports, and the hold of its port inputs,
between the two timings.

The stage of release 3.0 was chosen on 3.0 trial layouts with the flat
clock latency report (``make clock-latency`` on the flow's parasitics). The
table gives the spine's mean arrival against the partitions'.

======================== ===================== =====================
Stage per spine tap      SS                    FF
======================== ===================== =====================
none                     34 ps before          34 ps before
one RVT ``BUFx4``        35 ps after           7 ps after
one LVT ``BUFx4``        19 ps after           1 ps before
======================== ===================== =====================

With the LVT stage the spine's mean is 474.3 ps against 455.3 ps for
``u_port0`` at SS, and 300.2 ps against 301.5 ps at FF. It is the closest
balance at both corners, and it is the stage used.

Release 1.0 derived its single RVT stage from three figures of its sign-off
run (commit daeedca, at 889 ps):

- the partition's own tree, from its clock pin to its registers, had a mean
  of 199.1 ps at SS and 126.7 ps at FF in the partition's sign-off run
- the tool's trees under a spine tap, the gated trees included, reached the
  spine's registers with a mean of 177.3 ps at SS and 99.6 ps at FF after
  the chain's last buffer
- one RVT stage of the chain cost 32.8 ps at SS and 17.7 ps at FF

The last two are taken from the top's sign-off run, midway between the
early and late derates and averaged over the two branches. Without a chain
the spine's registers would have been clocked early by the difference of
the first two, 21.8 ps at SS and 27.1 ps at FF, which is 0.66 and 1.54
stages, so one stage was used. In that run the spine's mean came 16.5 to
22.1 ps after the partitions' means at SS and 3.3 to 8.8 ps before them at
FF (see below). The three figures scale differently from FF to SS (the
partition's tree is SLVT, the tool's trees LVT with SLVT leaves behind the
gates, and that chain RVT), so the stage count differs between the
corners. An earlier trial at 889 ps, on the layout before clock gating and
with the partition views of that time, showed how the stage count moves
the port-edge inputs:

======================== ============== ============== ==============
Delay stages per spine   Setup WNS      Hold WNS       Hold cells
tap                      at SS (ps)     at FF (ps)
======================== ============== ============== ==============
4                        -99.0
2                        -8.9           +11.4          1,710
1                        +19.6          +1.0           424
======================== ============== ============== ==============

The gated design's own trial of two stages is in the clock gating run
record.

Insertion delay and skew
------------------------

``make clock-latency`` times both levels flat with ``scripts/flat_timing.tcl``
(see the checks document, Flat timing): the top's routed netlist and
parasitics, and the partition's routed netlist with its parasitics read
under each copy. It takes the clock arrival at every flop, midway between
the early and late derates, and fails when the latest passes 595 ps or the
spread passes 100 ps at either corner. Memories are not flops and are left
out. It reads the flows' final netlists and parasitics unless it is pointed
at a sign-off run. On the sign-off run of commit daeedca it gives:

============== ============== ============== ============== ============
Corner         Flops          Earliest (ps)  Latest (ps)    Skew (ps)
============== ============== ============== ============== ============
SS             43,817         469.8          523.1          53.4
FF             43,817         307.3          356.1          48.8
============== ============== ============== ============== ============

=================== ================== ==================
Registers           SS (ps)            FF (ps)
=================== ================== ==================
partitions          469.8 to 523.1     307.5 to 356.1
spine               490.5 to 522.4     307.3 to 326.0
=================== ================== ==================

The spine's mean is 505.1 ps at SS against 483.0 to 488.6 ps for the
partitions, and 314.8 ps at FF against 318.1 to 323.6 ps. With the late
derate alone the latest flop reads 560.4 ps at SS.

``make clock-latency-bad`` puts a weaker cell in place of ``htree_column_3``
in a copy of the routed top's netlist and passes only if the check refuses
it for skew. A ``BUFx2_ASAP7_75t_R`` there read only 72.0 ps of skew on the
layout before clock gating, within the limit, so the copy takes a
``HB4xp67_ASAP7_75t_R``. On the signed-off layout it reads 220.2 ps of skew
and 690.0 ps of insertion delay at SS and is refused.

Clock gates
-----------

Each partition has 166 clock gates and the spine 101 (Partition and Spine,
Clock gating). Before the tree is built, ``flow/scripts/gate_place.tcl``
moves every gate to the median place of the flops it clocks, and
legalization finds the nearest free site, so that each gated tree starts
among its flops.

Each gate's ``GCLK`` follows ``CLK`` while the latched ``ENA`` or ``SE`` is
high. ``ENA`` is the bank's load condition or reset, and the test enable
``SE`` is ``scan_en``. Every gate is therefore open in shift, where each
chain must shift whatever the functional enables, and follows its enable in
capture, where a scan pattern can observe that enable. Release 1.0 took
``SE`` from ``scan_mode``, which also held the gates open in capture
(Design review, G8). Release 1.1 changed the routed layouts in metal only.
Each gate's ``SE`` pin was moved from the ``scan_mode`` buffer tree to the
``scan_en`` leaf net that serves most of the gate's own flops. No cell was
added, moved or removed, and the ``scan_mode`` buffers left without a load
stay in place. Release 1.1 held both controls constant by case analysis in
the signed-off modes (low in functional mode, high in shift). The shift
mode now leaves ``scan_en`` free, with the scan inputs' budget, so that its
tree to the ``SE`` pin of every gate and scan flip-flop is timed for setup
and hold (Timing budgets, Test pins).

In the partition the tree builder takes the whole clock and balances the
gated branches against the free ones. ``CTS_ARGS`` adds ``-max_skew 0``,
so that neither the builder nor the timing repair after it delays a branch
on purpose, and bounds each leaf's cluster to 30 um. The free flops are
few and scattered, and larger clusters need fewer leaf buffers, which took
most of the tree's power (Partition clock tree, routing and views, Clock
tree). The memories' clock buffers are fed from the nets that clock the
gates and stand beside those gates.

The gated branches also set the hold of the shift paths. A chain hop
between flops of two different gates sees the skew between their branches,
which the hold repair makes up with delay cells, while a hop inside one
leaf needs almost none. The stitch of both levels therefore keeps the flops
of each gate together on their chain and ends every chain on an ungated
flop (Partition clock tree, routing and views, Scan chain order). In a
trial layout of the 2.0 top this order took the hold buffers from 1,101
to 389, against 462 in release 1.1.

In the top the builder only builds nets that it is given, and a net behind
a gate gets a tree only if it is listed. ``flow/scripts/top_cts_pre.tcl``
therefore builds the trees behind the spine's gates first, in a call of
their own. The flow's call for the spine taps and ``pclk`` then sees each
gate's delay and tree as the gate's insertion delay, and balances the free
flops against them.

In the signed-off layout the partition's flops are clocked 185.8 to
233.6 ps after its clock pin at SS, and the spine's core flops 490.5 to
522.4 ps after the clock port, midway between the derates. The runs that
set the gated trees are recorded in the clock gating run record.

Make targets
------------

================================= ===============================================
Target                            Does
================================= ===============================================
``place-ibw_top``                 places the tree's buffers with the placement
``cts-ibw_top``                   the spine's trees and the APB clock's tree,
                                  then repair with the tree in place
``htree-taps-ibw_top``            the tap report at SS and FF after the tree
``htree-taps-routed-ibw_top``     the tap report at SS and FF on the routed top
``htree-taps-ibw_top-bad``        the report refusing a shrunk column buffer
``clock-latency``                 insertion delay and skew to every flop of
                                  both levels
``clock-latency-bad``             the check refusing a shrunk column buffer
``picture-clock-ibw_top``         the picture of the routed clock
================================= ===============================================

Not yet run
-----------

The shift mode's clocks have not been reported by the latency check.
