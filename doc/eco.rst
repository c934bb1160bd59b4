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

The make rule covers the partition only. A change to the top, or one that
goes to sign-off, adds its own rules for the top's start parasitics, the
views and a sign-off configuration that checks the ECO'd layout against
the released one.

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
