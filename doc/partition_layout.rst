Partition clock tree, routing and views
=======================================

The placed ``ibw_port`` partition is taken through clock tree synthesis,
global and detailed routing, filler insertion and the GDS merge, and its
abstract and timing views are written for the top level. Its die is
150.336 x 122.580 um, sized from 54% of the release 2.0 netlist and locked
in ``PORT_OUTLINE`` (Floorplan and power plan, Partition size). The flow
runs the stock stages with the settings in ``flow/ibw_port/config.mk`` and
the hooks ``flow/scripts/port_*.tcl``. Every stage is timed at the slow and
the fast corner together.

Release 2.0 changed three settings of the layout to recover hold buffers
and clock power: the order of the scan chains, the hold repair targets and
the size of the clock tree's leaf clusters. Each is described below with
the measurements behind it. The figures of the tables marked as release 1.0
come from that release's sign-off run. Release 1.1 changed only metal, so
its cells and clock tree are the same.

Clock tree
----------

The tree is built from the ``clk`` pin in the middle of the spine edge to
the 4,952 scan flops. Its cells are ``BUFx12f`` and ``BUFx16f`` of the SLVT
flavour, which cost about 25 to 30 ps a level at SS against 45 ps for an RVT
``BUFx12``. The tree builder puts its root buffer at the pin and runs one
trunk to the centre of the partition, and sets the depth itself. It is
routed on M4 and M5, and its wires are estimated with the resistance and
capacitance of M5 in place of the platform's figure for clock wires.

The builder balances the gated branches against the free ones with no
skew on purpose (``-max_skew 0`` in ``CTS_ARGS``), and clusters the sinks
of each leaf buffer within 30 um (``-sink_clustering_max_diameter``). Most
flops sit behind a clock gate, so the free flops are few and scattered,
and with 20 um clusters the leaf buffers took two thirds of the tree's
power. In a trial layout of the 2.0 partition the 30 um clusters built a
tree of 398 buffers against 542 and cut the clock power from 2.45 to
2.17 mW. The clock slew at the registers stayed at 26.9 ps, because the
builder keeps its own slew aim, and the port register skew at 37.3 ps,
inside the sign-off limit of 44.45 ps.

SLVT is loaded from the import on for the tree alone. Every other SLVT cell
is barred in every stage, and before the tree the two buffers are barred
too, so no repair swaps logic to SLVT. The floorplan's timing repair sets no
list of barred cells of its own, so ``port_floorplan_pre.tcl`` sets it. From
the tree on the timing repair may still insert the two buffers, and did so
77 times in the layout of release 1.0. That tree's 512 buffers were 1.7% of
the partition's cells, and with those 77 the partition held 589 SLVT cells,
2.0% of its cells.

The ten memories are taken off ``clk`` before the tree is built. With them
among the sinks, a trial tree was about 20 ps slower to every register.
Once the register tree stands, each memory gets an SLVT ``BUFx16f`` of its
own, fed from the net that clocks the nearest clock gate and placed beside
that gate. The gates are clocked about one buffer and a gate's delay ahead
of their flops, which the memory's buffer and wire take up, and the long
wire to the memory hangs on the new buffer and not on the gate's net. The
memories' clock pins lie 20 to 78 um from the gates that they are fed
beside.

==================================== ================== ==================
Figure, release 1.0, after routing   SS                 FF
==================================== ================== ==================
tree depth                           7 levels           7 levels
clock buffers                        502 and 10         502 and 10
register clock arrival               185.8 to 233.6 ps  116.0 to 159.2 ps
mean register clock arrival          199.1 ps           126.7 ps
==================================== ================== ==================

Arrivals are from the partition's sign-off run of commit daeedca, the
mean of early and late arrival with the 5% derates, as the port budgets
count them. Timed flat under the top's H-tree, the latest register of any
copy comes at 523.1 ps at SS, 71.9 ps inside the specification's insertion
delay of 595 ps (Clocking, Insertion delay and skew).

Scan chain order
----------------

A shift path between two flops behind the same clock gate sees only the
skew inside one leaf tree. A path from the flops of one gate to those of
another sees the skew between two gated branches, which the hold repair
must make up with delay cells. Release 1.1's chains followed location
alone, and its layout put 0.65 hold buffers on each shift hop between
gates against 0.02 on a hop inside one leaf. Sorted by the path that each
buffer delays, its 2,777 hold buffers were:

================================================== ============
Paths                                              Hold buffers
================================================== ============
shift, between flops of different gates            953
shift, gated flop to free flop                     129
shift, same gate, other leaf                       49
shift, same leaf                                   70
shift, free flops on different leaves              7
memory inputs                                      851
``seg_*`` inputs                                   317
other inputs                                       59
register to register, between different gates      182
register to register, gated flop to free flop      7
outputs                                            153
================================================== ============

The stitch after global placement (Floorplan and power plan, Scan)
therefore orders each chain by clock branch. It first lays out the chain's
flops by location, then keeps the flops that share a clock net together,
so that the flops of one gate follow one another at the place of the
group's first flop. The last flop of every chain is an ungated one, so
that ``scan_out`` leaves from a flop on the root's own latency. With chains
in location order the last flop of chain 0 sat on a late gated branch, and
the port register skew of a trial layout read 54.0 ps against the limit of
44.45 ps.

Timing repair
-------------

Port delays count from the mean clock arrival at the registers, which only
exists once the tree is built. The repair of the tree stage is therefore
left out of the stock step, and the post-tree hook reads the constraints
again with the tree marked as built before it repairs setup and hold and
legalizes the placement.

The flow's constraints give ``rst_n`` a bound on its maximum delay and no
hold check, as functional mode needs. In shift mode ``rst_n`` is driven with
the shift clock like a scan input and has a hold check into the reset
synchronizer, which missed by 30 ps at SS until the layout was repaired
against it. The post-tree hook therefore gives ``rst_n`` the shift mode's
minimum input delay and takes back the hold exception, and the later stages
read the constraints as that hook writes them.

The setup repair aims at 10 ps of slack beyond the check
(``SETUP_SLACK_MARGIN``). From the tree on, the delay cells ``HB1xp67`` to
``HB4xp67`` are allowed for hold repair. The platform's list of barred
cells keeps every cell of the ``xp`` drives out, so the back-end stages
take a list that bars the others by name.

Hold repair targets
-------------------

The hold repair aims at a target of its own for each group of paths. The
target covers two changes that the repair cannot see: the hold slack that a
path loses from the global-route parasitics to extraction, and the
difference between the partition timed alone, as it is repaired and signed
off, and timed flat in the top. Both were measured on release 1.1's layout
for each group. Inside the partition the two timings read the same, since
the common-path credit removes the top's H-tree from both sides of a
check. At the ports the flat timing read 16 to 69 ps more hold slack,
except ``drain_ready`` (0.1 ps more) and ``scan_in`` (4.6 ps more). The
targets therefore follow the routing loss, with room for the port budgets
that the top may use up:

======================================= ================ ==============
Paths                                   Routing loss     Target
======================================= ================ ==============
shift                                   7.4 ps           8 ps
register to register                    3.7 ps           8 ps
``seg_*`` inputs                        19.3 ps          20 ps
``verdict_*``, ``drain_ready``, other   13.5 ps, 10.6 ps 15 ps
inputs, ``scan_in``, ``rst_n``
memory inputs                           11.9 ps          15 ps
outputs, ``scan_out``                   up to 8.3 ps     10 ps
======================================= ================ ==============

The routing loss is the largest fall in the group's worst hold slack from
global route to routed. Release 1.0 and 1.1 repaired every path to 20 ps.
The segment inputs keep that figure, because their measured loss leaves no
room below it (Design review of the plan, Release 2.0 plan: area and power
recovery, A3). The memory inputs get 15 ps against their loss of 11.9 ps,
because the memories have typical views only.

``HOLD_SLACK_MARGIN`` is 8 ps and serves the shift and register paths.
``flow/scripts/port_hold_margins.tcl`` raises the other groups to their
targets for the repair alone. It lowers each port group's ``-min`` input
or output delay by the difference between its target and 8 ps, and adds
that difference to the hold uncertainty at the memories' clock pins. The
post-tree hook applies the targets for its repair, and the global route's
hooks apply them for the repair on the global routes. Each hook then reads
the constraints again without them, so that the written constraints and
the views keep the budgets of the Timing budgets chapter.

The three changes were tried in turn on the 2.0 netlist, each trial a
whole layout with the flow's own hold repair:

=============================================== ============
Layout                                          Hold buffers
=============================================== ============
RTL and outline of 2.0, settings of 1.1         2,868
chains ordered by clock branch                  2,271
chain order and hold targets                    2,010
chain order, hold targets and 30 um clusters    2,023
=============================================== ============

Two scan chains end on a flop whose output also feeds functional logic, so
their ``scan_out`` pins had no cell of their own at the port. The post-tree
hook gives every such output a ``BUFx2`` at its pin and marks it as not to
be touched by later repairs. The stitch also leaves the net that tied
``scan_out[0]`` low under the port's name, and the written netlist then
joined it to the port. The hook renames every net that bears the name of a
port which it no longer reaches.

Spare cells
-----------

Release 3.0 places spare cells in both levels, so that a later change can
be made in metal alone. ``flow/scripts/spares.tcl`` inserts them after
global placement and before the scan stitch (``port_global_place.tcl`` in
the partition, ``top_global_place.tcl`` in the top), so they are placed and
fixed before the clock tree and every timing repair.

- Groups. The script covers the rows with groups: every fourth row is
  sampled every 2 um, tiles whose corners lie within 24 um of their middle
  (``SPARE_RADIUS``) take one group each at the sample nearest the middle
  of their samples, a further group goes where a sample is left uncovered,
  and groups that the others can spare are dropped. The rows are covered,
  not the cells placed so far, because the repairs and the clock tree add
  cells where none stood: the first trial covered only the placed cells and
  left hold buffers at the memories' pins 39.2 um from a group. In the top
  the rows and the cells are those of the spine strip (``SPARE_BAND``); the
  margin rows, which hold the port buffers alone, take none.
- Mix. Every group holds ``SPARE_BASE`` (``INVx2``, ``BUFx2``,
  ``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``SDFHx1`` and the ``TIELOx1``
  that ties the group), then cells of ``SPARE_FILL`` in turn (``INVx4``,
  ``BUFx4``, ``NAND2x1``, ``NOR2x1``, ``OAI22x1``, ``AOI21x1``,
  ``OAI21x1``, ``INVx2``, ``BUFx2``, ``SDFHx1``) while all groups together
  stay within ``SPARE_SHARE`` (1.6%) of the area of the cells placed in the
  band. The kit has no multiplexer; an ``AOI22`` and an inverter make one.
- Names and connections. Every cell is named ``spare_g``\ *group*\ ``_``\
  *cell*\ ``_``\ *n*. Every input is tied low to the group's ``TIELOx1``
  (net ``spare_g``\ *group*\ ``_tie_lo``) and every output is left open.
  The cells are placed on free sites nearest their group's centre, FIRM,
  which the DEF writes as ``FIXED``, and all but the flops are marked not
  to be touched, as is the tie net.
- Flops. The spare flops are ``SDFHx1``, the scan flop of the flow, with
  ``D`` tied, the clock from the ``clk`` port's net and ``SE`` on the scan
  enable. The stitch that follows takes them into the chains by location
  like any other flop, so they shift and capture like the others and no
  exemption from the chain rule is needed. The clock tree takes them as
  sinks; in the top the H-tree hangs them on the spine tap of their half.
  They are not marked not to be touched, because the stitch and the clock
  tree rewire them, and the scan flops are barred from resizing anyway.

The trial layouts of the release 2.0 netlists with these scripts gave:

=========================================== ===================== =====================
Figure                                      ``ibw_port``          ``ibw_top`` (strip)
=========================================== ===================== =====================
groups, cells in each                       14 of 34              19 of 17
inverters, buffers                          84, 84                57, 57
``NAND2``, ``NOR2``                         56, 56                38, 38
``AOI22``, ``OAI22``, ``AOI21``, ``OAI21``  14, 42, 42, 42        19, 19, 19, 19
flops, tie cells                            42, 14                38, 19
spare area                                  57.15 um2             39.89 um2
share at insertion                          1.58% of 3,611.7 um2  1.55% of 2,581.4 um2
share as routed                             1.44% of 3,980.2 um2  1.36% of 2,935.6 um2
farthest cell from a group's centre         22.8 um               23.7 um
group outline                               up to 2.2 x 2.2 um    up to 1.6 x 1.6 um
scan chains                                 1,248 and 1,249       1,413 (32 to 34), 62
=========================================== ===================== =====================

The share as routed counts every logic cell of the partition, and the
logic cells of the strip in the top, spares included. The spine's own logic
is 2,061.4 um2 as synthesized and 2,928.5 um2 in the strip of the same
layout without spares. ``make tile-cells`` counts the spares as a kind of
their own, and ``make handoff`` lists each level's spares with their cell,
place and group in ``spares/L_spares.tsv``.

``scripts/check_spares.py`` (``make check-spares-ibw_port``,
``check-spares-ibw_top``) reads a routed DEF and fails unless spare cells
are present, every one is named by its group and of a listed kind, every
group holds an inverter, a buffer, a ``NAND``, a ``NOR``, an ``AOI``,
``OAI`` or multiplexer, a flop and a tie cell, the spare area is 1% to 2%
of the standard cell area (the strip's at the top), every logic cell (every
strip cell at the top) lies within 30 um of a group's centre, every spare
is ``FIXED``, every input is tied to a tie cell, every output is open, a
spare flop's output reaches only ``SI`` pins and ``scan_out`` through
buffers, its clock reaches the ``clk`` port through buffers and inverters
alone and its ``SE`` the ``scan_en`` port, and, at the top, every spare
lies in the strip. The ``-bad`` targets copy the DEF once without any spare
cell and once with the output of the first spare ``NAND2`` joined to
``rst_n``, and pass only when the check fails with ``spare cells present
(0 found`` and ``every spare output open`` for them.
``check-spares-ibw_port-placed``, in continuous integration, runs both on
the placed partition. The floorplan check fails on a spare flop on no chain
as on any other flop, and at the top on a spare in the margin rows.

A metal-only change that uses spares lists them for the check. Its edit
script writes the used list, one spare a line,
with the instance name first and any further fields after it. Lines that
begin with ``#`` are comments. Given the list (``--used``, from
``SPARES_TOP_USED``, which is empty by default), the check tells used
spares from free ones. A spare is in use when an input other than a flop's
``CLK``, ``SE`` and ``SI`` leaves its group's tie net, or when its output
alone drives a load. The mix, share and spread rules still count every
spare, and every spare flop, used or free, stays on the clock, the scan
enable and its chain. A used flop takes its signal at ``D``. The check
reports the free spares by kind with the farthest strip cell from a group
that still holds free spares, and the used spares by kind and group. It
fails on the faults below, and on a list that cannot be read or holds no
name.

======================================================= =======================================
Fault                                                   Message begins
======================================================= =======================================
listed name that is not a spare cell                    ``every name on the used list``
spare in use that is not listed                         ``every spare in use on the used list``
listed spare not in use, listed flop with ``D`` tied    ``every listed spare in use``
free spare output connected, any output on a driven net ``every free spare output open``
spare input open or undriven                            ``every spare input driven``
======================================================= =======================================

Without a list every spare must be free, as in release 3.0. With a list,
``check-spares-ibw_top-bad`` joins the first spare ``NAND2`` that is not on
the list to ``rst_n``, and checks the layout against a copy of the list
without its first name as well, which must fail with ``every spare in use
on the used list`` alone. ``make tile-cells`` then counts the used spares
in a row of their own (``TILE_CELLS_TOP_USED``), and ``make handoff`` adds
a last column to ``spares/ibw_top_spares.tsv`` that marks every spare used
or free (``HANDOFF_TOP_SPARES_USED``). Both variables take
``SPARES_TOP_USED`` by default.

Routing
-------

Signals route on M2 to M5 and clocks on M4 and M5. The platform keeps a
quarter of the tracks of every layer back from global routing for the
detailed route. With that reserve a few edges in the middle column, below
the lower macro row, came out one track over, so the partition keeps a
tenth back. Global routing then ends without overflow, and the detailed
route closes with no violation. The kit has no antenna rules, so antenna
repair finds nothing. Filler cells close the rows after routing. They
include the SLVT fillers, because the filler placer needs a filler of each
flavour that it finds in a row. There is no metal fill.

The two rows of page macros stand four M4 tracks (0.192 um) apart. The
lowest pin of a page macro (``rd_out[0]``) lies 0.048 um above its bottom
edge, so with abutting rows the wire into that pin came 0.048 um from the
lower macro's obstruction, which counts as wide metal and needs 0.072 um.
With the gap the detailed route closes with no violation.

Results
-------

The figures are from the whole sign-off run of release 1.0 (commit
daeedca) on the routed layout, in both modes, with extracted parasitics,
except the route figures and the hold cells, which are from the flow.
Release 2.0's figures are given in its release run record. Paths through the
memories rest on their typical-only views, and the memories' power on the
assumed figures, so those are estimates.

============================== ==================
Figure                         Routed
============================== ==================
setup WNS, SS                  +40.5 ps
hold WNS, FF                   +6.1 ps
hold WNS, SS                   +41.7 ps
register clock skew            48 ps
port register skew             34 ps
clock slew at the registers    28 ps
static drop                    0.32%
global route overflow          0 tracks
detailed route violations      0
placed cells                   29,492
cell area                      4,123 um2
hold cells                     2,777 (183 um2, 4.4%)
utilization, macros included   57.3%
============================== ==================

Views
-----

The views are written from the final database and its extracted
parasitics, in one session for each corner with only that corner's
libraries loaded. With several corners loaded, every view would carry the
slow corner's clock-to-output times. They are written from
``constraints/ibw_port.sdc`` without its ``set_driving_cell`` lines, because
the timing model would otherwise count the driving cell of the clock port
into every arc. The source latency is set to zero, so the views carry the
partition's own tree and the top adds its own.

================================================ ==============================
File under ``build/ibw_port``                    Contents
================================================ ==============================
``flow/results/asap7/ibw_port/base/6_final.def`` routed layout
``flow/results/asap7/ibw_port/base/6_final.gds`` merged GDS (memories empty)
``flow/results/asap7/ibw_port/base/6_final.v``   final netlist
``views/ibw_port.lef``                           abstract
``views/ibw_port_slow.lib``                      timing model, SS
``views/ibw_port_typical.lib``                   timing model, TT
``views/ibw_port_fast.lib``                      timing model, FF
================================================ ==============================

Make targets
------------

================================= =================================================
Target                            Does
================================= =================================================
``cts-ibw_port``                  clock tree, memory clocks, output buffers, repair
``grt-ibw_port``                  global route with repair
``route-ibw_port``                detailed route and filler cells
``final-ibw_port``                final database, DEF, netlist, parasitics, report
``gds-ibw_port``                  GDS merge
``views-ibw_port``                abstract and the three timing models
``check-spares-ibw_port``,        the spare cell check of the routed partition and
``check-spares-ibw_top``          top (``SPARES_PORT_DEF``, ``SPARES_TOP_DEF``
                                  name another DEF)
``check-spares-ibw_port-bad``,    the check on the two planted copies of each
``check-spares-ibw_top-bad``
``check-spares-ibw_port-placed``  both on the placed partition
================================= =================================================

Each target starts again from the first stage whose inputs or hooks have
changed. A change to ``flow/ibw_port/config.mk`` restarts the flow from the
import, which reads the libraries. The stages from the tree on run on 4
threads (``BACKEND_THREADS``), and take about a minute from the tree to the
views. The whole flow from the netlist takes under two minutes.
