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

The figures below are the latest rising arrivals with the 5% late derate, on
the routed top with its extracted parasitics. The routed nets are within
1 um of the planned wire lengths.

======================================= ========== ========== ========== ==========
Stage                                   Wire (um)  SS (ps)    FF (ps)    SS arrival
======================================= ========== ========== ========== ==========
input driver and wire to the first row  152.5      63.8       32.7       63.8
``htree_trunk_0`` and trunk wire        158.0      47.3       33.7       111.1
``htree_trunk_1`` and trunk wire        160.2      46.3       36.2       157.4
``htree_centre`` and half branch        161.1      56.7       42.2       214.1
``htree_half_*`` and column branch      80.6       39.5       26.1       253.6
``htree_column_*`` and stub             18.1       24.1       15.3       277.7
======================================= ========== ========== ========== ==========

The placement's estimate of the same path was 378 ps at SS, of which 112 ps
fell on the first wire. The routed wires are about 100 ps faster.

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
(it read a spread of 54.0 ps at SS).

============== ============== ============== ============
Corner         Earliest (ps)  Latest (ps)    Spread (ps)
============== ============== ============== ============
SS             275.3          280.9          5.7
FF             185.5          189.8          4.3
============== ============== ============== ============

The spine taps and the outer columns come first, and the inner columns
(``u_port1``, ``u_port2``, ``u_port5`` and ``u_port6``) last, at both
corners.

Spine trees
-----------

The router's tree builder builds only the nets behind the spine taps and
the APB clock (``clock_tree_synthesis -clk_nets``). Given no list, it would
take the whole clock and buffer the H-tree again.

A spine tree alone reaches its registers about 170 ps after its tap, while a
routed partition's tree takes 262 to 318 ps at SS. Each spine tap therefore
drives a chain of four ``BUFx4_ASAP7_75t_R`` ahead of the tool's tree
(``HTREE_SPINE_DELAY_STAGES``), which adds about 138 ps at SS and 72 ps at
FF, so that the spine's registers and the partitions' registers are clocked
together. The chain follows the partitions at both corners because both are
made of the same kind of cells.

Insertion delay and skew
------------------------

``flow/scripts/top_clock_latency.tcl`` times both levels flat: the top's
routed netlist and parasitics, and the partition's routed netlist with its
parasitics read under each copy. It takes the clock arrival at every flop,
midway between the early and late derates, and fails when the latest passes
595 ps or the spread passes 100 ps at either corner. Memories are not flops
and are left out. ``make clock-latency-ibw_top`` runs it at SS and FF.

============== ============== ============== ============== ============
Corner         Flops          Earliest (ps)  Latest (ps)    Skew (ps)
============== ============== ============== ============== ============
SS             43,617         494.2          559.0          64.8
FF             43,617         306.3          337.4          31.0
============== ============== ============== ============== ============

=================== ================== ==================
Registers           SS (ps)            FF (ps)
=================== ================== ==================
partitions          511.5 to 559.0     309.9 to 337.4
spine               494.2 to 539.9     306.3 to 334.7
=================== ================== ==================

The means of the spine and of the partitions lie within 7 ps of each other
at SS (519.8 against 523.4 to 526.9 ps) and 4 ps at FF. With the late derate
alone the latest flop reads 596.8 ps at SS.

``make clock-latency-ibw_top-bad`` shrinks ``htree_column_3`` in a copy of
the routed top and passes only if the check refuses it for skew (it read
118.4 ps of skew and 612.6 ps of insertion delay at SS).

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
``clock-latency-ibw_top``         insertion delay and skew to every flop of
                                  both levels
``clock-latency-ibw_top-bad``     the check refusing a shrunk column buffer
``picture-clock-ibw_top``         the picture of the routed clock
================================= ===============================================

Not yet run
-----------

The shift mode's clocks have not been reported, and timing of the data paths
across both levels is not yet a check of the project.
