Cells as placed
===============

The routed tile of release 3.0 holds 241,585 logic cells: 27,265 in each
of the eight ``ibw_port`` partitions and 23,465 in the top ``ibw_top``,
whose own cells are the spine's logic and the cells that the layout adds
around the partitions. 4,243 of them are spare cells for metal-only
changes. The synthesized netlists of the nine parts hold 190,265 standard
cells. Tap, fill and decap cells, the memories and the partitions
themselves are not logic cells and are counted apart. The table of cells
by kind comes from the release run of commit 4b79d31, beside release 2.0's
from the record run of commit 5d79f37. The sections after it analyse the
layout of release 2.0.

Counting
--------

``make tile-cells`` counts the components of the routed partition and top
DEFs with ``scripts/tile_cells.py`` and prints the tile as eight partitions
and the top. Given also the netlists that the two layouts imported (the
copies of the synthesized netlists in their results folders), it prints a
second table of the logic cells by kind. ``make tile-cells-bad`` runs the
same command on a copy of the routed top DEF in ``build/cells`` with one
planted buffer, ``stray_cell_0``, and passes only when the script stops on
that cell.

A cell's kind is decided from its instance name and master as the flow and
its hooks write them. A name that the synthesized netlist also holds is
synthesized logic, and its master there is compared with the placed one.
Every other name must match one of the patterns below, with a master of the
listed function. A cell that no rule names, or that two rules name, stops
the script with the cell's name, its master and whether synthesis wrote it.
A missing file, a component section that does not read, a component count
that differs from the declared one or a netlist that does not parse also
stops it, so the table is printed only when every cell has exactly one kind.

============================================ ==================================================
Kind                                         Rule
============================================ ==================================================
synthesized logic kept as it was             synthesized name, same master
synthesized logic resized or swapped in VT   synthesized name, another drive or threshold
                                             flavour of the same function (delay cells count
                                             as buffers, ``CKINVDC`` cells as inverters)
flops swapped for scan flops                 synthesized ``DFFHQN`` flop, placed as an
                                             ``SDFH`` scan flop of any drive and flavour
clock gates                                  synthesized ``ICG`` cell
tie cells                                    ``TIEHI`` or ``TIELO``, from synthesis, or added
                                             by the tie repair and named after the cell of
                                             the pin it holds, with a number
port buffers                                 ``input``\ *n* and ``output``\ *n* from port
                                             buffering, ``port_buffer_``\ *n* from the
                                             partition's clock tree hook
slew, load and wire repair buffers           ``load_slew``\ *n*, ``wire``\ *n* and
                                             ``max_length``\ *n* from the electrical repair
timing repair buffers and inverters          ``rebuffer``\ *n*
logic rebuilt by timing repair               ``remap``\ *n*, any combinational cell
hold buffers                                 ``hold``\ *n*
clock tree buffers and inverters             ``clkbuf_*`` from the clock tree builder
H-tree and spine tap delay buffers           ``htree_*`` and ``spine_delay_*`` from the
                                             top's H-tree script
memory clock buffers                         ``memory_clock_buffer_``\ *n* from the
                                             partition's clock tree hook
scan enable tree buffers                     ``scan_en_buffer_``\ *level*\ ``_``\ *n* from
                                             the scan stitch
drain_ready delay buffers                    ``drain_ready_delay_``\ *n* from the top's hook
                                             after global routing
spare cells for metal-only changes           ``spare_g``\ *group*\ ``_``\ *cell*\ ``_``\ *n*
                                             from the spare cell script, of any function;
                                             their tie cells count here, not as tie cells
============================================ ==================================================

Every added kind but the rebuilt logic, the tie cells and the spare cells
must have a buffer master (``BUF`` or a ``HB`` delay cell). The timing
repair and the clock tree may also use inverters.

From release 3.0 each level holds spare cells (Partition clock tree,
routing and views, Spare cells), counted in a row of their own.

Cells by kind
-------------

============================================ ======== ======== ======== ======== ========
Logic cells as routed                        ibw_port ibw_top  tile     ibw_port ibw_top
                                             3.0      3.0      3.0      2.0      2.0
============================================ ======== ======== ======== ======== ========
synthesized logic kept as it was             11,052   5,594    94,010   12,919   6,939
synthesized logic resized or swapped in VT   5,761    2,289    48,377   4,017    1,050
flops swapped for scan flops                 4,952    4,263    43,879   4,952    4,263
clock gates                                  166      101      1,429    166      101
tie cells                                    107      0        856      107      0
port buffers                                 684      4,549    10,021   684      4,527
slew, load and wire repair buffers           21       3,035    3,203    50       3,146
timing repair buffers and inverters          1,375    1,984    12,984   1,344    1,774
logic rebuilt by timing repair               250      29       2,029    281      82
hold buffers                                 1,794    481      14,833   2,023    389
clock tree buffers and inverters             373      610      3,594    398      495
H-tree and spine tap delay buffers           0        13       13       0        13
memory clock buffers                         10       0        80       10       0
scan enable tree buffers                     230      186      2,026    230      191
drain_ready delay buffers                    0        8        8        0        8
spare cells for metal-only changes           490      323      4,243    0        0
total                                        27,265   23,465   241,585  27,181   22,978
============================================ ======== ======== ======== ======== ========

In release 3.0 the setup repair after the clock tree swaps more
synthesized logic to another threshold voltage (5,761 cells against
4,017), and the top's hold repair, without delay cells, needs more hold
buffers (481 against 389) while the partition needs fewer (1,794 against
2,023).

The tile column is eight times the partition plus the top. The partition's
tie cells are the two of its netlist and 105 that the tie repair added at
constant pins. The top has none. Its netlist's one tie cell held the
spine's four scan outputs low through four buffers until the chains were
stitched, and the stitch removed it.

In release 2.0 the flow's own final summary of the partition gave 27,074
cells, because it counts only cells of the plain core class and so leaves
out the 107 tie cells. Sign-off and this count include them.

Against release 1.1
~~~~~~~~~~~~~~~~~~~

Release 1.1 changed only metal on the layout of release 1.0. The rows
below compare the kinds that changed most with its release run.

======================================= ============= ============= ======= =======
Logic cells                             Partition 1.1 Partition 2.0 Top 1.1 Top 2.0
======================================= ============= ============= ======= =======
synthesized standard cells              23,980        22,292        18,565  12,401
port buffers                            682           684           4,549   4,527
slew, load and wire repair buffers      22            50            3,701   3,146
hold buffers                            2,777         2,023         462     389
clock tree buffers and inverters        502           398           375     495
total                                   29,492        27,181        29,680  22,978
======================================= ============= ============= ======= =======

The tile fell from 265,616 logic cells to 240,426. Most of the fall comes
from synthesis, because the 2.0 RTL drops the hold logic behind every clock
gate whose enable is the bank's load condition. The layout of the partition
changed in three ways (Partition clock tree, routing and views):

- The scan stitch keeps the flops of each clock gate together on their
  chain, so fewer shift paths run between two gated branches and need hold
  buffers.
- The hold repair aims at a target for each group of paths in place of
  20 ps for all of them.
- The clock tree's leaf clusters are up to 30 um wide, against 20 um.

The top's stitch orders its chains by clock gate too, which took its hold
buffers below release 1.1's. Its slew, load and wire repair buffers were
analysed for release 2.0 but left as they were (Area and power recovery,
Top repair buffers).

Growth from synthesis
---------------------

Sign-off counts 22,286 cells after synthesis in the partition and 12,396 in
the spine, and 190,684 over all levels of the tile. The netlists hold 22,292
and 12,401 standard cells, and the difference is exactly their buffers and
tie cells (four buffers in each, two tie cells in the partition and one in
the spine).

=================================== ========= ========= =========
Figure                              ibw_port  ibw_top   tile
=================================== ========= ========= =========
after synthesis, sign-off's count   22,286    12,396    190,684
synthesized standard cells          22,292    12,401    190,737
not placed                          236       48        1,936
placed under their synthesized name 22,056    12,353    188,801
added by the layout                 5,125     10,625    51,625
logic cells as routed               27,181    22,978    240,426
growth over sign-off's count        22.0%     85.4%     26.1%
=================================== ========= ========= =========

Partition
~~~~~~~~~

The partition grows by 5,125 added cells less 236 removed. Hold buffers are
the largest part, 2,023 (39% of the added cells). The repairs after the
clock tree and after global routing insert them, each against the hold
target of the path's group. The targets run from 8 ps for the shift and
register paths to 20 ps for the ``seg_*`` inputs (Partition clock tree,
routing and views, Hold repair targets).

The timing repair buffers (1,344) come from the timing-driven global
placement and the later timing repairs. Port buffering at global placement
inserts the input and output buffers, and the post-tree hook adds a buffer
at each ``scan_out`` pin whose net also feeds inner loads. The scan stitch
replaces the placement's buffering of ``scan_en`` with its own tree, of
which 230 buffers stay. The resizing after placement adds the 105 tie cells.
The clock tree stage adds the 398 tree buffers and the ten memory clock
buffers.

Of the 236 synthesized cells that are gone, four are the netlist's buffers,
which global placement removed. The others were removed or replaced by the
timing repair, whose rebuilt logic (281 cells) stays.

Spine
~~~~~

The spine grows from 12,396 cells to 22,978, by 85%, while the partition
grows by 22%. Its netlist holds 12,401 cells with the four buffers and the
tie cell, of which 48 are not placed, and the layout adds 10,625. The
spine's logic keeps 12,353 of its synthesized cells, and most of the added
cells serve the wires between the partitions, the spine and the die edge.
The port buffers and the slew, load and wire repair buffers alone are 7,673
of them.

- Port buffers, 4,527. Port buffering at global placement inserts them,
  and most are on the segment and drain nets that only join a pin on the
  die edge to a partition pin, which the partition buffers again inside.
  2,178 of the input buffers stay ``BUFx2``. In release 1.1 the hold repair
  had sized 2,156 of them down to ``HB1xp67`` delay cells.
- Slew, load and wire repair buffers, 3,146. The electrical repairs after
  placement and after global routing insert them, to sharpen the edges of
  nets that enter or cross the partitions and to break long wires. Most are
  on nets from the spine's logic to partition pins: the descriptor merge,
  the drain outputs, the page counts and the quotas.
- Timing repair buffers, 1,774, from the timing-driven global placement
  and the later repairs.
- Hold buffers, 389, after the clock tree and after global routing, against
  the top's hold margin of 10 ps.
- Clock trees, 495 buffers in 104 trees. There is one tree behind each of
  the 101 clock gates, one under each spine tap of the H-tree and one for
  ``pclk``. The H-tree adds 11 buffers and the two delay buffers at the
  spine taps.
- The scan enable tree (191), the logic rebuilt by timing repair (82) and
  the eight ``drain_ready`` delay buffers.

Of the 48 synthesized cells that are gone, the four buffers were removed
before port buffering and the tie cell went with the scan stitch. The
other 43 were removed or replaced by the timing repair.

Limits of the count
-------------------

The count compares the routed master with the synthesized one only, so a
cell that was resized and later given its synthesized master again counts
as kept. A cell keeps the kind of its name whatever the later repairs made
of it, so a port buffer sized to a delay cell is not a hold buffer, and
hold delay also sits in port buffers. The rules know the names that this
flow writes today. A new name from another version of the router stops the
script until a rule is written for it.

``make tile-cells`` prints the two tables only. The nets that the top's
repair buffers serve are sorted by ``make buffer-classes``.
