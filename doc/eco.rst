Engineering changes
===================

An engineering change order (ECO) edits a level's routed database in place
of running the layout again, so that every cell and wire that the change
does not touch stays as it was signed off. The edit itself is a Tcl script
written for the change. ``flow/scripts/eco_route.tcl`` is the stage that
runs it: it loads the routed layout, sources the edit, routes the nets that
the edit names again and writes a database from which the flow's own final
steps run unchanged. The stage serves any change and holds nothing of a
particular one.

The ECO stage
-------------

``make eco-ibw_port ECO_EDIT=script.tcl`` runs the stage on the routed
partition. It stops at once if ``ECO_EDIT`` names no file. The steps are:

===================== ========================================================
Step                  Does
===================== ========================================================
start parasitics      sign-off's extraction of the routed layout at SS and FF
                      (``signoff run --only parasitics`` into
                      ``build/signoff/start``)
edit and route        ``eco_route.tcl`` in the flow's environment under the
                      flow variant ``eco``
final steps           the flow's constraints, final report and GDS steps on
                      the edited database
===================== ========================================================

``eco_route.tcl`` reads ``6_final.odb`` of the base variant with its
constraints (``6_final.sdc``) and the start parasitics of each corner, and
records the worst setup and hold slack of each corner as the start. It
notes every cell with its place, master and orientation, opens an
incremental global route and sources the edit script. The nets that the
edit names lose their wires, the incremental global route is closed, and
the detailed router routes the database again on the flow's signal layers.
It keeps every wire that is sound and routes only what is missing or in
violation. The stage then runs the antenna check, stops if any net is left
unrouted, and writes ``6_1_fill.odb`` of the ``eco`` variant, so that the
flow's later steps take it as their input.

The results are in ``results/asap7/ibw_port/eco`` and the reports in
``reports/asap7/ibw_port/eco`` under the partition's flow folder. The
stage writes its summary to ``eco_summary.txt``, which the rule prints
together with the flow's final summary:

============================== ================================================
Line                           Value
============================== ================================================
``start_setup_C_ps``           worst setup slack of corner C before the edit
``start_hold_C_ps``            worst hold slack of corner C before the edit
``cells_added``                cells whose name the start did not hold
``cells_moved``                cells with another place or orientation
``cells_resized``              cells with another master
``cells_removed``              cells of the start that are gone
``nets_edited``                nets named by the edit
``nets_unwired``               of those, nets that had wires to remove
``router_violations``          violations left by the detailed router
============================== ================================================

The cell counts come from comparing the database with the start by cell
name, not from the edit's own lists.

Edit scripts
------------

The edit is sourced inside the stage's session, with the routed database,
the constraints and the start parasitics loaded and the incremental global
route open. It changes the database through the flow's commands and the
database's own calls, and must set two lists:

============== ==============================================================
Variable       Holds
============== ==============================================================
``eco_nets``   every net whose pins the edit changed, as database net
               objects; a net may appear more than once
``eco_added``  every cell that the edit added
============== ==============================================================

The stage removes the wires of the nets in ``eco_nets`` only. A net whose
pins changed but which is left out of the list keeps its old wires, which
no longer match its pins. The stage neither
places nor legalizes cells, so an edit that adds a cell must give it a
legal place of its own. ``ECO_EDIT_REPORT`` names a file in the reports
folder (``eco_edit.tsv``) for the edit's own record of what it changed.

An edit is written for one layout, so it should check the cells that it
expects to touch before it changes anything and stop with an error when
they differ.

``make eco-ibw_top`` runs the same stage on the routed top with the edit
``TOP_ECO_EDIT``, and its results are the flow variant ``eco`` of the top
(``TOP_SIGNED_RESULTS``). The start parasitics are sign-off's extraction of
the base layout, taken with ``-D top_layout`` pointing the top's
configuration at it. Sign-off, the top's views, the tap arrivals, the spare
and tile checks and the hand-off read the ECO'd top, and ``make signoff``
runs the stage after the top's layout. An edit that changes no net leaves
every wire in place, and the detailed router then has nothing to route.

The top's edit
--------------

The top goes through the stage with ``flow/scripts/top_eco_setup.tcl``,
which changes threshold voltages alone. The stage reads the functional
constraints (``ECO_CONSTRAINTS``) after sign-off's parasitics, so the port
budgets take their reference registers from the extracted tree, as
sign-off does; the flow's own constraints name the registers chosen when
the tree was built, which sat 20 ps away. Each round takes every endpoint
short of its margin at SS and swaps the RVT and LVT cells of its worst path
to SLVT, and stops once a round swaps nothing. The margin is 3 ps, and 30
ps at the descriptor outputs, because the flat tile times the east ports
from the tile's mean clock, which comes before the spine's, and takes the
register nearest that mean as its reference, which can move by a few ps
from one extraction to the next. A swapped cell on a path that then has
less than 8 ps of hold at FF goes back. Each swap keeps the cell's
footprint and pins, so no cell or wire moves.

On the routed top of commit fe1b1b6 the stage started at -4.5 ps of setup
at SS, on the verdict input ``verdict_data[16]`` into ``arrive_payload[16]``,
whose path holds the hold buffers of the verdict inputs, swapped six cells
of that path and ended at +1.4 ps. No swap was taken back.

Release 3.1's edit, ``eco/top_eco_hold.tcl``, swapped seven cells of that
layout's worst east-edge paths, which the new layout does not have. It runs
at commit a683da1, where it is ``flow/scripts/top_eco_hold.tcl``.


Release 1.1
-----------

Release 1.1 used the stage for its one change: every clock gate took its
test enable from ``scan_en`` in place of ``scan_mode``. The edit moved each
gate's ``SE`` pin to a ``scan_en`` leaf net on the routed layouts of
release 1.0, in metal only, at both levels. Release 2.0 carries the same
change in its RTL and lays it out from the start, so the patch, the edit
script and the ECO sign-off configurations of 1.1 are no longer part of the
project. Release 1.1 rebuilds from commit 88876c5, whose Engineering
changes chapter describes the change.

Release 3.1
-----------

Release 3.1 was first made as a metal-only change of the routed top of
release 3.0, which joined spare cells of the spine strip into the
``REVISION`` and ``SCRATCH`` decode. The partition's repairs of 3.1 need a
new layout of both levels, so 3.1 is laid out from its RTL instead, and the
metal-only change is no longer part of the build. Its stages, edit, spare
list, patches and sign-off configuration stay in ``eco/`` and in the
``revision`` scripts of ``flow/scripts/`` and ``scripts/``, and run at
commit f19bd77, where ``runs/eco_revision.rst`` records them.
