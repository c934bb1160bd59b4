Floorplan and power plan
========================

The ``ibw_port`` partition is a rectangle of 150.336 x 122.580 um with its
port edge (segments and drain) to the south and its spine edge (verdicts,
descriptors, quota, drop events, reset, scan and ``clk``) to the north. The
eight page store macros stand in two rows of two facing pairs in the upper
two thirds of the core. Each pair holds the bank 0 and bank 1 macros of one
64-bit slice, with their pins facing each other across a 20 um channel that
opens south onto the datapath band along the port edge. The two register
files stand against the spine edge on either side of the control logic.
The partition routes on M1 to M5 and brings its supplies out as M5 straps.

.. image:: images/ibw_port_placed.png
   :width: 480

Eight copies make up ``ibw_top``, four to a row, with the north row
mirrored about the x axis so that its port edge faces the north die edge.

Partition size
--------------

The die is derived by ``flow/floorplan.py`` from the synthesized netlist and
written to ``flow/ibw_port/floorplan.mk``, which is committed with the
generator's name in its first line. The area counts every cell of the
netlist, the growth of each plain flop into the scan flop of the same drive
(``DFFHQNx1`` 0.2916 um2 to ``SDFHx1`` 0.3645 um2), and the macros. The
core must hold that area at 54% utilization.

====================================== ==============
Item                                   Area (um2)
====================================== ==============
cells of the 2.0 netlist               3,087.9
scan swap of 4,952 flops               361.0
page store, 8 x 16.72 x 42.0           5,617.9
shadow pointer chain, 8.36 x 33.6      280.9
pending-commit log, 8.36 x 28.0        234.1
total                                  9,581.8
core at 54%                            17,744
====================================== ==============

The aspect ratio comes from the top outline. With partitions of width W and
height H, channels of 10 um between partitions, margins of 6 um and a spine
strip of 36 um, the outline is 4W + 42 by 2H + 48 um, and a ratio of 2.2
gives W = 1.1 H + 15.9. The core lies 1.08 um inside the die on every side,
which leaves room for the pins outside the supply straps. Solving for the
core area and rounding up gives the die below. The width is a multiple of
0.432 um (8 placement sites, 9 M5 tracks) so that every copy sits on the
top's M5 tracks, and the height a multiple of 0.54 um (two rows) so that a
mirrored copy keeps its rails in step.

================== ======================== =====================
Item               Partition                Top
================== ======================== =====================
die (um)           150.336 x 122.580        643.680 x 293.220
die area (um2)     18,428                   188,740
core (um)          148.176 x 120.420        641.520 x 291.060
utilization        53.7% at the netlist     ratio 2.195
================== ======================== =====================

Both sides are rounded up to their grid, so the 2.0 netlist fills the core
to 53.7%. Releases 1.0 and 1.1 had a die of 151.200 x 123.120 um
(18,615.7 um2) in a top of 647.136 x 294.300 um (190,452 um2), sized from
the netlist before release 2.0 took the hold logic out from behind the
clock gates. The outline is locked with the RTL. ``make settings-ibw_port``
passes the locked outline to the generator (``PORT_OUTLINE`` in the make
include), and the netlist gives only the area and utilization comments of
the settings. An empty ``PORT_OUTLINE`` sizes the die from the netlist
again, which gives the same die for the 2.0 netlist.

Macro placement
---------------

``flow/scripts/macro_place.tcl`` finds the macros by master name and reads
the bank and slice of each page macro from the two indexes in its instance
path (the one with two values is the bank). It places them relative to the
core edges, with no typed coordinates:

============================ ============== ==================================
Macro                        Orientation    Place
============================ ============== ==================================
page, bank 0, slices 0 and 2 MY             west pair, flush with the west core edge
page, bank 1, slices 0 and 2 R0             west pair, 20 um east of its bank 0 macro
page, bank 0, slices 1 and 3 MY             east pair, 20 um west of its bank 1 macro
page, bank 1, slices 1 and 3 R0             east pair, flush with the east core edge
page, slices 0 and 1                        lower row
page, slices 2 and 3                        upper row, flush with the spine edge
shadow pointer chain         MY             against the west pair, flush with the spine edge
pending-commit log           R0             against the east pair, flush with the spine edge
============================ ============== ==================================

All signal pins of the three macros lie on their west edge on M4, so MY
turns bank 0's pins east to face bank 1's, and the register files' pins face
the control logic between them. The macros block M1 to M4, so only M5 passes
over them. Macro origins are snapped down to the M4 pitch, which
puts every macro pin on an M4 track.

The channel width follows from the wires that it carries. Each page macro
has 139 signal pins, and the channel of a lower pair also carries the wires
of the pair above it, about 556 in all. With 2 um halos the channel keeps
16 um of rows, above the 14 um below which rows get no taps, and its 20 um
hold about 970 vertical tracks on M3 and M5.

The remaining core is the datapath band of 36.7 um along the port edge and
the middle column between the pairs, 42.2 um wide below the register files
and 25.4 um beside them. Macros are flush with the core edges or at least
14 um from them, so that no row beside a macro is left without taps.

Pins
----

``flow/scripts/pins.tcl`` places every signal pin on M5 at the die edge, on
the M5 track grid, four tracks (0.192 um) apart. Pins are found by port
name.

================================ ======== ==========================================
Ports                            Edge     Place
================================ ======== ==========================================
``seg_data``, ``drain_data``     south    bits of slices 0 and 2 centred under the west
                                          channel, 1 and 3 under the east channel,
                                          segment and drain bit side by side
other ``seg_*`` and ``drain_*``  south    centred on the die
``clk``                          north    middle of the edge
``verdict_*``, ``quota``,        north    west of ``clk``
``rst_n``, ``scan_en``,
``scan_mode``, ``scan_in``
``desc_*``, ``drop_*``,          north    east of ``clk``
``pages``, ``scan_out``
================================ ======== ==========================================

Power grid
----------

``flow/scripts/pdn.tcl`` builds one grid for ``VDD`` and ``VSS``:

============== ====================================================
Layer          Shapes
============== ====================================================
M1, M2         rails along every row, 0.018 um, joined M1 to M2
M5             strap pairs across the core, 0.12 um wide, 0.072 um
               apart, every 1.8 um, joined to M2 by via stacks
M4 to M5       each macro's M4 supply pins, joined to every strap that
               crosses the macro (nine pairs over a page macro)
============== ====================================================

The M5 straps are the partition's supply pins. The top level joins them
from M6. The static drop limit of the partition is 1% of the supply, the
top taking the other 2% of the 3%.

The strap pitch was set by the drop. The rails are thin (0.018 um on M1
and M2), so the drop gathers where a row starts beside a macro halo and the
nearest strap of its net falls inside the halo, up to one pitch from the
first via. The clusters of large buffers that drive the page macros'
address pins sit at such row ends in the middle column. With the macros at
their Liberty power (38 mW in all) and an input activity of 0.2, the grid
analysis at the slow corner gave the figures below, the first three on one
placement with the grid rebuilt, the last after the whole flow at 1.8 um,
all on the netlist before clock gating.

==================== ============= =============
Strap pitch          VDD drop      VSS drop
==================== ============= =============
2.7 um               0.98%         1.47%
1.8 um               0.50%         0.55%
1.35 um              0.52%         0.37%
1.8 um, final        0.68%         0.51%
==================== ============= =============

At 1.8 um the straps take about a fifth of the M5 tracks, which the
trial route carried without overflow.

These are estimates. The sign-off analysis uses the workload's activity and
the assumed macro power of 2.0, 1.5 and 1.0 mW (18.5 mW for the partition),
about half of the Liberty figure. On the signed-off layout it finds 0.31% on
VDD and 0.32% on VSS, both at the pending-commit log.

Scan
----

ASAP7 has no scan replacement in the flow, so the scan logic is inserted by
two scripts on the database.

After the floorplan, ``flow/scripts/scan_swap.tcl`` replaces every
``DFFHQNx1`` to ``x3`` by ``SDFHx1`` to ``x3`` of the same flavour, keeps
its connections and joins ``SE`` to ``scan_en``. It stops on any other
sequential cell apart from the clock gates. ``SDFH`` has only an inverted
output, so every chain inverts at each flop.

After global placement, ``flow/scripts/spares.tcl`` places the spare cells
(Partition clock tree, routing and views, Spare cells), whose flops are
``SDFHx1`` scan flops on ``clk`` and the scan enable, and then
``flow/scripts/scan_stitch.tcl`` builds the chains by location, the spare
flops among the others:

- Flops are grouped by the clock port that their clock pin traces back to,
  through clock gates and buffers, and the four chains are shared among the
  clock domains by flop count. ``ibw_port`` has one domain, ``clk``.
- Each chain takes a vertical strip of equal flop count. It runs south
  through the west half of its strip and back north through the east half,
  in rows of 2.16 um, so both ends lie near the spine edge.
- Inside each chain the flops that share a clock net, which are the flops
  behind one clock gate, follow one another at the place of the group's
  first flop, and the chain ends on an ungated flop. The reason is in
  Partition clock tree, routing and views, Scan chain order.
- The second stage of each synchronizer follows its first stage, so that
  the first stage drives nothing else and no chain ends on it.
- Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The tie cell that
  held the output low is removed.
- ``scan_en`` drives 24-flop leaves through two levels of ``BUFx4``, in
  place of any buffering that placement gave it. The new cells are then
  joined to the supplies.

Placement
---------

The flow runs from the synthesized netlist with the slow corner first
(``CORNER = WC``, ``CORNERS = slow fast``) and the macros' typical views in
both, at a placement density of 0.60, timing- and routability-driven. The
figures are from ``make report-ibw_port`` on the placed database, with
estimated wires and ideal clocks, and so are estimates. Congestion is from
a trial global route of the placed cells, clock included.

============================== ==================
Figure                         Placed
============================== ==================
setup WNS at SS                -5.6 ps
setup TNS at SS                -102.5 ps
cells                          28,669
cell area                      3,847.9 um2
utilization, macros included   55.4%
global route usage             25.8%
global route overflow          18 tracks
scan chains                    1,238 flops each
scan enable tree               20 branches
============================== ==================

The worst path at SS runs from ``drain_ready`` on its 490 ps budget to the
skid buffer (``u_drain.g_skid[0].beat[168]``) through 9 cells, and the
repair after the clock tree closes it (Partition clock tree, routing and
views, Timing repair). The trial route's overflow lies in the datapath band
below the east edge of the west pair, and the global route after the tree
ends without overflow. The placed netlist, with its scan chains, is proved
equal to the RTL with ``scan_en`` held low.

A partial placement blockage of 40% over the pin channels was tried on an
earlier netlist and made things worse (WNS from +46.4 to -215.6 ps,
overflow from 16 to 733 tracks), because it pushed the macro interface
logic out to the channel mouths. The channels are left open.

Checks
------

``scripts/check_floorplan.py`` reads the placed DEF, the flow settings and
the LEF files, and fails on any of these:

- die and core differ from the generated settings, the utilization target
  is not 54%, or the placed utilization passes 60%
- a page macro is not MY for bank 0 and R0 for bank 1, a pair's pin edges
  are not one channel width apart, the page macros do not form two rows, or
  the datapath band is under 14 um
- a register file is turned or off the spine edge
- a cell lies within 2 um of a macro
- a signal pin is off its edge or not on M5, or ``clk`` is more than 1 um
  from the middle of the spine edge
- ``MAX_ROUTING_LAYER`` is not M5, or a supply wire lies above M5
- a plain flop is left, a flop is on no chain or on two, whatever its name
  (a spare flop has no exemption), a chain does not run from its
  ``scan_in`` to its ``scan_out``, mixes clock domains, or ends on a
  synchronizer's first stage, or a ``scan_en`` net drives more than 32
  flops

It also fails when a file cannot be read or parsed.
``make check-floorplan-ibw_port-bad`` turns one bank 1 macro to MY in a
copy of the DEF, and adds a scan flop on no chain to two other copies, once
named ``u_unchained_flop`` and once ``spare_g99_SDFHx1_0``. It passes only
if the check refuses the first, and the others with ``every scan flop on
exactly one chain`` and ``every spare flop on a chain``.

Make targets
------------

=============================== =============================================
Target                          Does
=============================== =============================================
``settings-ibw_port``           writes both floorplan settings from the locked
                                outline and the netlist
``import-ibw_port``             reads the netlist and SDC into the flow
``floorplan-ibw_port``          floorplan, scan swap, macros, pins, taps, grid
``place-ibw_port``              global placement, stitching, repair,
                                detailed placement
``report-ibw_port``             figures, DEF and netlist of the placed design
``picture-ibw_port``            the picture above
``check-floorplan-ibw_port``    the floorplan and scan check
=============================== =============================================

Each stage starts again only when its own inputs, scripts or settings have
changed. The flow runs on 8 threads (``FLOW_THREADS``).

Top level
---------

``ibw_top`` is 643.680 x 293.220 um (ratio 2.195). The eight partitions
stand in two rows of four, and the spine's cells fill the strip between the
rows. South-row partition N serves port N, west to east, with its port edge
on the south die edge. The north row holds ports 4 to 7 in the same columns,
mirrored about the x axis (MX), so that its port edge faces the north die
edge and its spine edge faces the strip.

.. image:: images/ibw_top_placed.png
   :width: 640

Partition grid
~~~~~~~~~~~~~~

The outline above assumes channels of 10 um and margins of 6 um. The
partitions are then set on the grid of their own die (0.432 um in x,
0.54 um in y), so that each copy lands on the top's placement sites, rows
and M5 tracks. ``flow/floorplan.py`` chooses the channel as the whole number
of 0.432 um steps nearest to 10 um that leaves equal margins on both sides,
and the margins in y as the whole rows nearest to 6 um. The strip takes the
rest of the height. The core stands 4 rows (1.08 um) inside the die on every
side (``TOP_CORE_ROWS``), which is also a whole number of sites, so that the
margins below and above the partitions hold rows. All of it is written to
``flow/ibw_top/floorplan.mk``, which ``make settings-ibw_top`` regenerates
from the partition settings.

==================================== ==================
Item                                 Size (um)
==================================== ==================
channel between partitions in a row  10.368
margin, west and east                5.616
margin, south and north              5.940
spine strip                          36.180
core, 1.08 um inside the die         641.520 x 291.060
==================================== ==================

``flow/scripts/top_macro_place.tcl`` finds the partitions as the block
instances ``u_port0`` to ``u_port7`` and computes each origin from the
partition origin, the partition width and the channel, with the port number
giving the column (N mod 4) and the row. A partition view whose size differs
from the settings stops the floorplan.

The row halo beside a partition is 6 um in x, more than half a channel and
more than the 4.536 um between the core's side and the outer partitions, so
no row is left in a channel or beside a row of partitions. In y it is 2 um,
which leaves 118 rows in the strip and 10 rows in each of the south and north
margins, below and above the partitions.

Pins
~~~~

``flow/scripts/top_pins.tcl`` places every pin by port name.

========================================= ======== ========================================
Ports                                     Edge     Place
========================================= ======== ========================================
``segN_*``, ``drainN_*``, N = 0 to 3      south    at the x of the partition pin that the
                                                   port's net reaches, on M5
``segN_*``, ``drainN_*``, N = 4 to 7      north    as for the south row
``verdict_*``, ``desc_*``                 east     centred on the strip, 0.192 um apart, M4
``apb_*``, ``pclk``, ``presetn``,         west     centred on the strip, 0.192 um apart, M4
``rst_n``, ``scan_*``
``clk``                                   south    in the west margin, at the southwest
                                                   corner, on M7
========================================= ======== ========================================

Each segment and drain wire therefore drops 5.94 um straight down on M5 onto
its partition pin. Placement puts a buffer on every port, and the buffers of
the segment and drain ports stand in the margin rows right at their pins.

Power grid
~~~~~~~~~~

``flow/scripts/top_pdn.tcl`` builds the top's grid and joins the partitions
to it.

============== =====================================================
Layer          Shapes
============== =====================================================
M1, M2         rails along the strip's rows, 0.018 um
M5             strap pairs in the strip, 0.12 um wide, every 5.4 um
M6             strap pairs across the die, 0.288 um wide, every 5.4 um
M7             strap pairs across the die, 0.544 um wide, every
               10.8 um; these are the top's supply pins
M5 to M6       every partition's M5 straps, joined to each M6 strap
               that crosses them
============== =====================================================

The vias between M6 and M7 use a cut pitch of 0.078 um, since the default
array sets cuts closer than the via spacing rule allows.

Placement
~~~~~~~~~

The top takes the routed partition's own views and layout: its LEF, a
Liberty view for each corner, its GDS, and for the flat clock check its
netlist and parasitics (``IBW_PORT_VIEWS``, ``IBW_PORT_GDS``,
``IBW_PORT_NETLIST``, ``IBW_PORT_SPEF``). ``make abstract-ibw_top`` writes
an abstract of the placed partition into ``build/ibw_top/abstract``, each
view in a session of its own from the partition's constraints without the
boundary driving cell, and ``IBW_PORT_VIEWS=build/ibw_top/abstract`` starts
the top from it before the partition is routed.

The partition's views time ``scan_mode`` through its reset bypass, and
``scan_en`` into the scan flip-flops and the clock gates' test enables. In
the flow's constraints these two are timed against the core clock, whose
period is 800 ps from release 3.0, only to get a buffer tree. Sign-off
holds ``scan_mode`` constant in both modes and ``scan_en`` low in
functional mode, and times ``scan_en`` in
shift mode against its own budget at the 10 ns shift period (Timing
budgets, Test pins). Timed on the core clock, both would ask the top's
600 um wires for a figure that is no budget, so
``flow/scripts/top_test_controls.tcl`` leaves their paths untimed from the
placement repair on. The shift mode's ``scan_en`` paths of the top are
therefore checked by sign-off alone, and the layout does not repair
them.

The spine's flops are swapped for scan flops after the floorplan and
stitched into chains 32 to 35 after global placement, by the partition's
scripts, after the spare cells are placed in the strip (Partition clock
tree, routing and views, Spare cells). The H-tree's buffers are placed at the same point (see the clocking
chapter). The flow repairs setup once on the placement, before
legalization, with ideal clocks.

The figures are from ``make report-ibw_top`` on a run at 889 ps, with ideal
clocks, estimated wires and the routed partition's views, and so are
estimates.

============================== ==================
Figure                         Placed
============================== ==================
setup WNS at SS                -49.7 ps
setup TNS at SS                -1,171.9 ps
setup WNS at FF                +181.1 ps
hold WNS at FF                 +20.9 ps
cells                          27,651
cell area                      3,526.5 um2
utilization, partitions        80.9%
included
global route usage             5.0%
global route overflow          0 tracks
scan chains 32 to 35           1,400, 1,400, 1,401 and 62 flops
============================== ==================

With ideal clocks the worst ends at SS are the spine's descriptor output
register (``desc_data`` of the merge, from the queues' read pointers), the
``rst_n`` pins of ``u_port3`` and ``u_port7`` under their bound of one core
period, 889 ps in that run, and scan inputs of ``u_port3`` and ``u_port6``.
The partition's views count its own clock tree into their setup times, and
the top's clock arrives at 0 ps while it is ideal, so the partition pins are
short by about the tree's delay until it is built. All of them meet on the
routed top.

The first placement kept the port buffers on the segment and drain nets,
and timed ``scan_mode`` and ``rst_n`` through the partition's reset bypass.
Each row below adds one change to the row above it. These placements took
the placed partition's abstract, on the netlists before clock gating.

============================================ =============== ================
Placement                                    Setup WNS (ps)  Overflow (tracks)
============================================ =============== ================
port buffers kept, shift-mode views          -503.4          0
setup repair, nets over 100 um on M6 and M7  -235.9          167
functional views, one buffer taken off       -26.6           624
each segment and drain net
every buffer taken off those nets, no nets   +25.9           0
moved to M6 and M7
scan enable leaves held against repair       +23.3           0
H-tree in SLVT, spine delay chains           +25.9           0
core 1.08 um inside the die, port buffers    -55.6           0
in the margin rows, routed partition views
============================================ =============== ================

Moving the long nets to M6 and M7 overflowed M7 and was dropped once the
segment and drain nets were plain wires. Plain wires in turn left 4,440
ports without a buffer and the segment inputs without room for hold cells,
which the margin rows give back.

Routing
~~~~~~~

After the spine's trees are built (see the clocking chapter),
``flow/scripts/top_cts_post.tcl`` reads the constraints again with the tree
in place, so that the port delays count from the spine's mean clock arrival,
and repairs setup and hold with 10 ps of margin. The flow then routes
globally on M2 to M7, repairs again on the global routes, routes in detail,
places fill cells and extracts. Hold buffers land in the spine strip. The
segment inputs take none at the top, since the partition repairs hold at
its own pins against their negative ``-min`` budgets (Timing budgets). The
H-tree's nets are held to M6 and M7. The flow's GDS step merges the
partition's own GDS under the eight copies by KLayout, and
``flow/scripts/top_final_report.tcl`` writes the figures below at both
corners from the extracted parasitics.

On the layout before clock gating, the router's estimate of the spine's
trees was about 15 ps slower at FF than extraction (for example 80 against
62 ps from the delay buffer to a leaf of the east tree). The ``drain_ready``
inputs, whose budget counts from the spine's mean arrival, therefore looked
met for hold and short of setup on the global routes, and repair never
padded them, while extraction found them up to 7.1 ps short of hold at FF
with 40 ps or more of setup at SS.
``flow/scripts/top_grt_post.tcl`` adds one ``BUFx2_ASAP7_75t_R``
(``DRAIN_READY_DELAY_CELL``) before each partition's ``drain_ready`` pin
after that repair, which cost about 28 ps at SS and gave about 13 ps at FF
on that layout. A delay cell ``HB1xp67_ASAP7_75t_R`` (39 ps at SS) left
setup 4.5 ps short. The partition's budget for ``drain_ready`` is measured with this
buffer in place (Timing budgets, Port edge).

============================== ==================
Figure                         Routed
============================== ==================
setup WNS at SS                +26.5 ps
setup TNS at SS                0 ps
hold WNS at SS                 +36.8 ps
hold WNS at FF                 +9.2 ps
global route usage             5.1%
global route overflow          0 tracks
router violations              0
cells                          29,680
cell area                      3,794.6 um2
hold cells                     462, 0.74% of the cell area
============================== ==================

The worst setup ends are the upper bits of the spine's drop counters
(``quota_drop_count[31]`` of port 4) and the merge's ``desc_data`` register
behind the read pointer of queue 6. The worst hold ends are scan inputs of
the reason drop counters, which follow the verdict registers of port 5 on
their chain.

Top-level checks
~~~~~~~~~~~~~~~~

``scripts/check_floorplan.py --level top`` reads the placed top and fails on
any of these:

- die differs from the generated settings, or the outline ratio is more
  than 0.05 from 2.2
- a partition is missing, off the 0.432 x 0.54 um grid, not R0 in the south
  row and MX in the north row, out of port order, or not one margin from its
  die edge
- a channel is over 12 um, a column is not aligned, or the strip differs
  from the settings
- the core is not the same whole number of rows inside the die on every
  side and short of the partitions, or a margin has no row
- a cell lies outside the strip and the margin rows or within 2 um of a
  partition
- a cell in a margin row is neither a tap or fill cell nor a buffer or
  delay cell on the way from a segment or drain port of that side to its
  partition pin, and a spare cell stands in a margin row
- a segment or drain pin is off its edge, not on M5, or not over the pin of
  its own partition that it reaches through its buffers; a verdict or descriptor pin is off the east edge beside
  the strip; another pin is off the west edge beside the strip; ``clk`` is
  outside the southwest corner
- ``MAX_ROUTING_LAYER`` is not M7, a supply wire lies above M7, or the
  partition view uses a layer above M5
- a spine flop, spare flops included, is plain, on no chain or on two, or
  the chains 32 to 35 do not run from their ``scan_in`` to their
  ``scan_out``

``make check-floorplan-ibw_top-bad`` turns ``u_port5`` to R0 in one copy of
the DEF, moves a spine flop into the south margin in another, adds a spine
scan flop on no chain to a third and moves a spare cell into the south
margin in a fourth, and passes only if the check refuses each for its own
reason.

====================================== =============================================
Target                                 Does
====================================== =============================================
``settings-ibw_top``                   writes the top settings from the partition's
                                       settings
``abstract-ibw_top``                   the partition's LEF and Liberty views
``floorplan-ibw_top``                  floorplan, scan swap, partitions, pins, grid
``place-ibw_top``                      global placement, stitching, H-tree buffers,
                                       repair, detailed placement
``cts-ibw_top``                        the spine's trees, then repair with the tree
``grt-ibw_top``                        global route and repair on its wires
``route-ibw_top``                      detailed route and fill cells
``final-ibw_top``                      extraction, the final DEF, netlist and
                                       figures
``gds-ibw_top``                        the merged GDS
``report-ibw_top``                     figures, DEF and netlist of the placed top
``picture-ibw_top``                    the picture above
``check-floorplan-ibw_top``            the top-level check
``early-ibw_top``                      the early sign-off run on the placed top
``views-ibw_top``                      the top's LEF and a Liberty view for each
                                       corner, in ``build/ibw_top/views``
====================================== =============================================

Not yet run
-----------

Timing after placement uses ideal clocks, and the macros' timing and
power rest on typical-only views.
