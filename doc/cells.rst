Cells as placed
===============

The routed tile holds 265,616 logic cells: 29,492 in each of the eight
``ibw_port`` partitions and 29,680 in the top ``ibw_top``, whose own cells are
the spine's logic and the cells that the layout adds around the partitions.
The synthesized netlists of the nine parts hold 210,405 standard cells. Tap,
fill and decap cells, the memories and the partitions themselves are not
logic cells and are counted apart. The figures in this chapter are from the
layout built at commit daeedca.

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
============================================ ==================================================

Every added kind but the rebuilt logic and the tie cells must have a buffer
master (``BUF`` or a ``HB`` delay cell). The timing repair and the clock
tree may also use inverters.

Cells by kind
-------------

============================================ ========= ========= =========
Logic cells as routed                        ibw_port  ibw_top   tile
============================================ ========= ========= =========
synthesized logic kept as it was             13,756    12,609    122,657
synthesized logic resized or swapped in VT   4,794     1,543     39,895
flops swapped for scan flops                 4,952     4,263     43,879
clock gates                                  166       101       1,429
tie cells                                    107       0         856
port buffers                                 682       4,549     10,005
slew, load and wire repair buffers           22        3,701     3,877
timing repair buffers and inverters          1,136     1,807     10,895
logic rebuilt by timing repair               359       57        2,929
hold buffers                                 2,777     462       22,678
clock tree buffers and inverters             502       375       4,391
H-tree and spine tap delay buffers           0         14        14
memory clock buffers                         10        0         80
scan enable tree buffers                     229       191       2,023
drain_ready delay buffers                    0         8         8
total                                        29,492    29,680    265,616
============================================ ========= ========= =========

The tile column is eight times the partition plus the top. The partition's
tie cells are the two of its netlist and 105 that the tie repair added. The
top has none. Its netlist's one tie cell held the spine's four scan outputs
low through four buffers until the chains were stitched, and the stitch
removed it.

The flow's own final summary of the partition gives 29,385 cells, because
it counts only cells of the plain core class and so leaves out the 107 tie
cells. Sign-off and this count include them.

Growth from synthesis
---------------------

Sign-off counts 23,974 cells after synthesis in the partition and 18,560 in
the spine. The netlists hold 23,980 and 18,565 standard cells, and the
difference is exactly their buffers and tie cells (four buffers in each,
two tie cells in the partition and one in the spine).

=================================== ========= ========= =========
Figure                              ibw_port  ibw_top   tile
=================================== ========= ========= =========
after synthesis, sign-off's count   23,974    18,560    210,352
synthesized standard cells          23,980    18,565    210,405
not placed                          310       49        2,529
placed under their synthesized name 23,670    18,516    207,876
added by the layout                 5,822     11,164    57,740
logic cells as routed               29,492    29,680    265,616
growth over sign-off's count        23.0%     59.9%     26.3%
=================================== ========= ========= =========

The logic cells in the database of each stage show where the cells come
in. They were counted in the results folders with the same rules. The
floorplan stage ends after the scan swap, global placement after
the scan stitch and the top's H-tree, and the clock tree and global route
stages after the repairs that follow them. Detailed routing and filling add
no logic cells.

=================================== ========= =========
Logic cells after the stage         ibw_port  ibw_top
=================================== ========= =========
import of the synthesized netlist   23,980    18,565
floorplan                           24,005    18,565
global placement                    25,949    25,542
resizing after placement            26,062    25,575
clock tree                          28,729    26,086
global route                        29,492    29,680
=================================== ========= =========

Partition
~~~~~~~~~

The partition grows by 5,822 added cells less 310 removed. Hold buffers are
the largest part, 2,777 (48% of the added cells), of which 2,078 come with
the repair after the clock tree and 699 with the repair after global
routing, against the 20 ps hold margin. The timing repair buffers (1,136)
are mostly those of the timing-driven global placement (837), with 292 from
the repair after the clock tree and seven from the floorplan's. Port
buffering at global placement inserts 322 input and 359 output buffers, and
the scan stitch replaces the placement's buffering of ``scan_en`` with its
own tree, of which 229 buffers stay. The resizing after placement adds the
105 tie cells, 93 at constant pins of the chain's register file, eight at
the log's and four at the data pins of ``desc_data`` flops that are held
low. The clock tree stage adds the 502 tree buffers, the ten memory clock
buffers and the buffers of ``scan_out[1]`` and ``scan_out[2]``, which
shared their nets with inner loads.

Of the 310 synthesized cells that are gone, 87 were removed before the clock
tree (13 inverters by the floorplan's timing repair, and the netlist's four
buffers and 70 inverters during global placement). The other 223 were
replaced when the timing repair rebuilt cones of logic, whose 359 cells
stay.

Spine
~~~~~

The spine grows from 18,560 cells to 29,680, by 60%, while the partition
grows by 23%. Its netlist holds 18,565 cells with the four buffers and the
tie cell, of which 49 are not placed, and the layout adds 11,164. The
spine's logic keeps 18,516 of its synthesized cells, and most of the added
cells serve the wires between the partitions, the spine and the die edge.
Followed through the buffers of the routed DEF, 8,559 of them (the port
buffers and most of the repair buffers) are on nets that reach a partition
pin or a pin of the die.

- Port buffers, 4,549. Port buffering at global placement inserts 2,261
  input and 2,419 output buffers. Of the 4,549 that stay, 4,471 are on the
  segment and drain nets that only join a pin on the die edge to a
  partition pin, which the partition buffers again inside. The repairs
  after the clock tree sized 4,446 of them down to ``HB1xp67`` delay cells,
  and they still count as port buffers.
- Slew, load and wire repair buffers, 3,701. The electrical repair after
  global routing inserted 4,044 buffers in 3,850 nets, to sharpen the edges
  of nets that enter or cross the partitions and to break long wires, and
  3,576 of them stay. The electrical repair after placement inserted 183,
  of which 125 stay. 2,403 of the 3,701 are on nets that reach a partition
  pin.
- Timing repair buffers, 1,807, of which 1,668 were placed by the
  timing-driven global placement. The repair after global routing removed
  812 buffers while it fixed setup.
- Hold buffers, 462, with 128 after the clock tree and 334 after global
  routing, against the 10 ps hold margin.
- Clock trees, 375 buffers in 104 trees. There is one tree behind each of
  the 101 clock gates, one under each spine tap of the H-tree and one for
  ``pclk``. The H-tree adds 12 buffers and the two delay buffers at the
  spine taps.
- The scan enable tree (191), the logic rebuilt by timing repair (57) and
  the eight ``drain_ready`` delay buffers.

Of the 49 synthesized cells that are gone, the four buffers were removed
before port buffering and the tie cell went with the scan stitch. The
other 44 were replaced by the rebuilt logic.

Limits of the count
-------------------

The count compares the routed master with the synthesized one only, so a
cell that was resized and later given its synthesized master again counts
as kept. A cell keeps the kind of its name whatever the later repairs made
of it, so a port buffer sized to a delay cell is not a hold buffer, and
hold delay also sits in port buffers. The rules know the names that this
flow writes today. A new name from another version of the router stops the
script until a rule is written for it.

``make tile-cells`` prints the two tables only. The figures by stage and
those of the nets that buffers serve were counted once, from the stage
databases and the routed top DEF of the same build.
