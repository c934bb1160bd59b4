Partition clock tree, routing and views
=======================================

The placed ``ibw_port`` partition (see the floorplan document) is taken
through clock tree synthesis, global and detailed routing, filler insertion
and the GDS merge, and its abstract and timing views are written for the
top level. The flow runs the stock stages with the settings in
``flow/ibw_port/config.mk`` and the hooks ``flow/scripts/port_*.tcl``.
Every stage is timed at the slow and the fast corner together.

Clock tree
----------

The tree is built from the ``clk`` pin in the middle of the spine edge to
the 4,952 scan flops. Its cells are ``BUFx12f`` and ``BUFx16f`` of the SLVT
flavour, which cost about 25 to 30 ps a level at SS against 45 ps for an RVT
``BUFx12``. The tree builder puts its root buffer at the pin and runs one
trunk to the centre of the partition, and sets the depth itself. It is
routed on M4 and M5, and its wires are estimated with the resistance and
capacitance of M5 in place of the platform's figure for clock wires.

SLVT is loaded from the import on for the tree alone. Every other SLVT cell
is barred in every stage, and before the tree the two buffers are barred
too, so no repair swaps logic to SLVT. The floorplan's timing repair sets no
list of barred cells of its own, so ``port_floorplan_pre.tcl`` sets it. From
the tree on the timing repair may still insert the two buffers, and did so
77 times in the signed-off layout. The tree's 512 buffers are 1.7% of the
partition's cells, and with those 77 the partition holds 589 SLVT cells,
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
Figure, after routing                SS                 FF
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

The setup repair aims at 10 ps of slack beyond the check and the hold
repair at 20 ps. The hold margin is kept for the difference between the
partition timed alone and timed flat in the top, which the top's flat
timing measures, and for the shift from global-route parasitics to
extraction, where the segment inputs lost about 10 ps of hold between
global and detailed routing. From the tree on, the delay cells
``HB1xp67`` to ``HB4xp67`` are allowed for hold repair. The platform's list
of barred cells keeps every cell of the ``xp`` drives out, so the back-end
stages take a list that bars the others by name.

Two scan chains end on a flop whose output also feeds functional logic, so
their ``scan_out`` pins had no cell of their own at the port. The post-tree
hook gives every such output a ``BUFx2`` at its pin and marks it as not to
be touched by later repairs. The stitch also leaves the net that tied
``scan_out[0]`` low under the port's name, and the written netlist then
joined it to the port. The hook renames every net that bears the name of a
port which it no longer reaches.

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

The figures are from the whole sign-off run of commit daeedca on the
routed layout, in both modes, with extracted parasitics, except the route
figures and the hold cells, which are from the flow. Paths through the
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

================== =================================================
Target             Does
================== =================================================
``cts-ibw_port``   clock tree, memory clocks, output buffers, repair
``grt-ibw_port``   global route with repair
``route-ibw_port`` detailed route and filler cells
``final-ibw_port`` final database, DEF, netlist, parasitics, report
``gds-ibw_port``   GDS merge
``views-ibw_port`` abstract and the three timing models
================== =================================================

Each target starts again from the first stage whose inputs or hooks have
changed. A change to ``flow/ibw_port/config.mk`` restarts the flow from the
import, which reads the libraries. The stages from the tree on run on 4
threads (``BACKEND_THREADS``), and take about a minute from the tree to the
views. The whole flow from the netlist takes under two minutes.
