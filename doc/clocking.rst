Clocking
========

The core clock ``clk`` enters ``ibw_top`` at the southwest corner and is
spread by a scripted H-tree on M6 and M7 to ten taps: the clock pin of each
of the eight partitions and two taps in the spine. Every tap sits behind
the same wire and the same five buffers, so the taps arrive together at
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
facing clock pins of the south and north rows (y = 146.61 um). Each column
node sits on it at its column's x, 18.09 um from both clock pins. The half
nodes sit midway between the two western and the two eastern columns, and
the centre node midway between the half nodes, at the centre of the die.
The trunk runs one line of 2.16 um above the centre line, and the spine
branches one line below, so that their buffers never take the nodes'
sites.

================== ================================= ======================
Node               Place (um)                        Drives
================== ================================= ======================
``clk`` pin        2.83, 0 (M7, south edge)          ``htree_trunk_0``
``htree_trunk_0``  6.6, 148.77                       ``htree_trunk_1``
``htree_trunk_1``  164.6, 148.77                     ``htree_centre``
``htree_centre``   322.69, 146.61                    both half nodes
``htree_half_*``   161.56 and 483.83, 146.61         two column nodes and
                                                     one spine branch
``htree_column_N`` 80.99, 242.12, 403.26 and         ``u_portN`` and
                   564.40, 146.61                    ``u_port(N+4)`` clocks
``htree_spine_*``  242.12 and 403.26, 144.45         a spine tap
================== ================================= ======================

The trunk is cut into equal segments of at most 160 um
(``HTREE_TRUNK_SEGMENT``) from the first row of the strip to the centre,
which gives two trunk buffers. Every buffer of the tree is a
``BUFx12f_ASAP7_75t_SL``, placed on a free site at its computed place and
fixed. Buffers and nets are held against later steps, and the nets are
routed on M6 and M7. The flow's repairs may use no SLVT cell, so these
eleven buffers are the top's only SLVT cells.

Wire and stages
---------------

From the clock pin to each tap the path is the same: 152.5 um to the first
row, 158.0 um and 160.2 um of trunk, a half branch of 161.1 um, a column
branch of 80.6 um and the stub of 18.1 um to the partition pin, 730.5 um in
all, through five buffers.

Each spine branch leaves its half node for the inner column, with 80.6 um
along the centre line and 2.16 um down to the spine line, and ends in the
same buffer as a column branch. Its tap is the input of the first cell that
this buffer drives. The two spine taps therefore match the partition taps
in wire and in stages, and differ only in the load of the last buffer (one
buffer input against two partition clock pins and 36 um of stub).

The figures below are the latest rising arrivals with the 5% late derate at
the output of each buffer on the way to ``u_port2``, on the routed top with
its extracted parasitics.

=================================== ============== ==============
Point                               SS (ps)        FF (ps)
=================================== ============== ==============
``clk`` pin, after its driver       54.3           17.9
``htree_trunk_0``                   104.3          53.4
``htree_trunk_1``                   146.6          85.9
``htree_centre``                    198.8          124.2
``htree_half_east``                 255.5          166.7
``u_port2`` clock pin               292.6          195.1
=================================== ============== ==============

The placement's estimate of the same path was 378 ps at SS, of which 112 ps
fell on the first wire. The routed wires are about 90 ps faster.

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
(it read a spread of 56.1 ps at SS).

============== ============== ============== ============
Corner         Earliest (ps)  Latest (ps)    Spread (ps)
============== ============== ============== ============
SS             282.6          292.6          10.0
FF             187.7          195.1          7.4
============== ============== ============== ============

At both corners the west spine tap comes first and the column of
``u_port2`` and ``u_port6`` last.

Spine trees
-----------

The router's tree builder builds only the nets behind the spine taps and
the APB clock (``clock_tree_synthesis -clk_nets``). Given no list, it would
take the whole clock and buffer the H-tree again.

Each spine tap drives a chain of ``BUFx4_ASAP7_75t_R`` ahead of the tool's
tree (``HTREE_SPINE_DELAY_STAGES``), so that the spine's registers are
clocked together with the partitions' registers. The chain's length follows
from three figures:

- the partition's own tree, from its clock pin to its registers, has a mean
  of 152.1 ps at SS and 99.7 ps at FF in the partition's routed run
- the tool's tree under a spine tap reaches the spine's registers with a
  mean of 118.9 ps at SS and 71.5 ps at FF after the chain's last buffer
- one stage of the chain costs 36.9 ps at SS and 19.3 ps at FF

The last two are taken on the routed top, midway between the early and late
derates. Without a chain the spine's registers would be clocked early by
the difference of the first two, 33.2 ps at SS and 28.2 ps at FF, which is
0.90 and 1.46 stages, so one stage is used. Timed flat, the partition's
tree takes 140.5 ps at SS and 94.5 ps at FF under the top's H-tree, which
gives 0.59 and 1.19 stages and the same choice. With one stage the spine's
mean comes 8 to 15 ps after the partitions' means at SS and 2 to 9 ps
before them at FF (see below). A trial on an earlier layout with the same
partition views shows how the stage count moves the port-edge inputs:

======================== ============== ============== ==============
Delay stages per spine   Setup WNS      Hold WNS       Hold cells
tap                      at SS (ps)     at FF (ps)
======================== ============== ============== ==============
4                        -99.0
2                        -8.9           +11.4          1,710
1                        +19.6          +1.0           424
======================== ============== ============== ==============

The three figures scale differently from FF to SS (the partition's tree is
SLVT, the tool's tree LVT and the chain RVT), so the stage count differs
between the corners, and one stage leaves the spine a few picoseconds late
at SS and early at FF.

Insertion delay and skew
------------------------

``make clock-latency`` times both levels flat with ``scripts/flat_timing.tcl``
(see the checks document, Flat timing): the top's routed netlist and
parasitics, and the partition's routed netlist with its parasitics read
under each copy. It takes the clock arrival at every flop, midway between
the early and late derates, and fails when the latest passes 595 ps or the
spread passes 100 ps at either corner. Memories are not flops and are left
out. It reads the flows' final netlists and parasitics unless it is pointed
at a sign-off run.

============== ============== ============== ============== ============
Corner         Flops          Earliest (ps)  Latest (ps)    Skew (ps)
============== ============== ============== ============== ============
SS             43,817         402.9          429.4          26.5
FF             43,817         265.1          293.7          28.6
============== ============== ============== ============== ============

=================== ================== ==================
Registers           SS (ps)            FF (ps)
=================== ================== ==================
partitions          402.9 to 429.4     266.2 to 293.7
spine               416.3 to 427.3     265.1 to 273.9
=================== ================== ==================

The spine's mean is 423.7 ps at SS against 408.4 to 415.8 ps for the
partitions, and 269.1 ps at FF against 271.3 to 278.1 ps. With the late
derate alone the latest flop reads 459.4 ps at SS.

``make clock-latency-bad`` puts a weaker cell in place of ``htree_column_3``
in a copy of the routed top's netlist and passes only if the check refuses
it for skew. With the faster partition tree a ``BUFx2_ASAP7_75t_R`` there no
longer does: it read 72.0 ps of skew, within the limit, and the target
failed. A ``HB4xp67_ASAP7_75t_R`` read 195.1 ps of skew and 597.9 ps of
insertion delay at SS and was refused.

Clock gates
-----------

Each partition has 166 clock gates and the spine 101 (Partition and Spine,
Clock gating). Before the tree is built, ``flow/scripts/gate_place.tcl``
moves every gate to the median place of the flops it clocks, and
legalization finds the nearest free site, so that each gated tree starts
among its flops.

In the partition the tree builder takes the whole clock and balances the
gated branches against the free ones. ``CTS_ARGS`` adds ``-max_skew 0``,
so that neither the builder nor the timing repair after it delays a branch
on purpose, and bounds each leaf's cluster to 20 um, because the free flops
are few and scattered. The memories' clock buffers are fed from the nets
that clock the gates and stand beside those gates.

In the top the builder only builds nets that it is given, and a net behind
a gate gets a tree only if it is listed. ``flow/scripts/top_cts_pre.tcl``
therefore builds the trees behind the spine's gates first, in a call of
their own. The flow's call for the spine taps and ``pclk`` then sees each
gate's delay and tree as the gate's insertion delay, and balances the free
flops against them.

In the routed layout of the gated design, the partition's flops are
clocked 203 to 237 ps after its clock pin at SS with late derates, and the
spine's core flops 500 to 524 ps after the clock port, where the
partitions' clock pins come at 300 to 304 ps. The sections above describe
the ungated layout of commit b230101 and keep its figures. The sign-off
record gives the figures of the signed-off layout. The runs that set the
gated trees are recorded in the clock gating run record.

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
