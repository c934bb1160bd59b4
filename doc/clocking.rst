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

The figures below are the latest rising arrivals with the 5% late derate,
on estimated wires of the placed top, with the partition views written from
the routed partition. They are estimates.

======================================= ========== ========== ========== ==========
Stage                                   Wire (um)  SS (ps)    FF (ps)    SS arrival
======================================= ========== ========== ========== ==========
input driver and wire to the first row  152.5      111.6      57.2       111.6
``htree_trunk_0`` and trunk wire        158.0      63.4       46.5       175.0
``htree_trunk_1`` and trunk wire        160.2      59.0       46.4       234.0
``htree_centre`` and half branch        161.1      71.1       53.7       305.1
``htree_half_*`` and column branch      80.6       46.1       30.8       351.2
``htree_column_*`` and stub             18.1       27.1       17.5       378.3
======================================= ========== ========== ========== ==========

Tap matching
------------

``flow/scripts/htree_taps.tcl`` reports the ten tap arrivals, one session
a corner with that corner's libraries and partition view, and fails when
they spread by more than 15 ps. ``make htree-taps-ibw_top`` runs it at SS
and FF on the database after the clock tree, and
``make htree-taps-ibw_top-bad`` shrinks ``htree_column_3`` to a
``BUFx2_ASAP7_75t_R`` in a copy and passes only if the report refuses it
(it read a spread of 53.6 ps at SS).

============== ============== ============== ============
Corner         Earliest (ps)  Latest (ps)    Spread (ps)
============== ============== ============== ============
SS             373.4          380.8          7.4
FF             249.8          254.8          5.1
============== ============== ============== ============

The spine taps come first at both corners, by 4 ps at SS, because their
buffer drives the lighter load.

Spine trees
-----------

The router's tree builder builds only the nets behind the spine taps and
the APB clock (``clock_tree_synthesis -clk_nets``). Given no list, it would
take the whole clock and buffer the H-tree again.

A spine tree alone reaches its registers about 170 ps after its tap, while a
routed partition's tree takes 262 to 318 ps at SS. Each spine tap therefore
drives a chain of four ``BUFx4_ASAP7_75t_R`` ahead of the tool's tree
(``HTREE_SPINE_DELAY_STAGES``), which adds 138 ps at SS and 72 ps at FF, so
that the spine's registers and the partitions' registers are clocked
together. The chain follows the partitions at both corners because both are
made of the same kind of cells.

============================== ================== ==================
Registers                      SS (ps)            FF (ps)
============================== ================== ==================
partition, tap plus own tree   640 to 698         390 to 426
spine, tap, chain and tree     678 to 689         413 to 425
============================== ================== ==================

The skew across both levels is then about 60 ps at SS and 36 ps at FF,
inside the limit of 100 ps. The partition figures are its tap arrivals plus
the range of its own routed tree (262.5 to 317.5 ps at SS, 139.1 to
170.7 ps at FF).

Insertion delay
---------------

The limit of 595 ps to any register is missed by about 100 ps at SS. The
H-tree takes 378 ps to its taps. Of these, 112 ps are the boundary driver
pulling 150 um of wire from the corner pin to the first row of the strip,
since no row lies nearer the corner, and 266 ps are the five stages, 27 to
71 ps each at SS. With larger, RVT or LVT buffers the taps came
later (527 ps with ``BUFx12f_ASAP7_75t_R``, 430 ps with the LVT cell), and
doubling the wires' width gained 7 ps. A partition tree of 318 ps then puts
the latest register at 698 ps.

To meet 595 ps, the partition's tree must stay under about 217 ps at SS, for
example with SLVT clock buffers. A buffer at the clock pin would save about
75 ps more, but it needs a row with its own rails and tap in the
southwest margin, which the floorplan does not have.

Make targets
------------

================================= ===============================================
Target                            Does
================================= ===============================================
``place-ibw_top``                 places the tree's buffers with the placement
``cts-ibw_top``                   the spine's trees and the APB clock's tree
``htree-taps-ibw_top``            the tap report at SS and FF
``htree-taps-ibw_top-bad``        the report refusing a shrunk column buffer
================================= ===============================================

The figures above come from a run with the views of the routed partition:
``make cts-ibw_top htree-taps-ibw_top TOP_WORK=build/ibw_top/flow_tree
IBW_PORT_VIEWS=build/ibw_top/abstract_routed``, after ``make abstract-ibw_top``
with ``TOP_ABSTRACT=build/ibw_top/abstract_routed``, ``TOP_PORT_ODB`` set to
the partition's ``6_final.odb`` and ``TOP_PORT_SPEF`` to its ``6_final.spef``.
The placed partition's abstract has no tree, so its clock pin loads the
column buffers with 2.5 pF and its taps mean nothing.

Not yet run
-----------

Timing repair after the tree, routing of the tree, and flat timing across
both levels with extracted parasitics have not been run, so every figure
here rests on estimated wires.
