Engineering changes
===================

Once a release is signed off, its RTL, constraints and layout scripts are
frozen, so that ``make`` still rebuilds its routed databases exactly. A later
change is made as an engineering change order (ECO) on those databases. The
RTL, constraint and testbench change is a patch in ``eco/``, which ``make``
applies to a copy of the sources in ``build/eco/source``. The layout change
is a script that edits a copy of each level's routed database. Each ECO'd
level has a sign-off configuration of its own, with the same locked limits,
a ``[frozen]`` table against the released database and goals of its own.

Release 1.1 is the first ECO. It moves the test enable of every clock gate
from ``scan_mode`` to ``scan_en`` (Clocking, Clock gates), and is built on
the layouts of release 1.0.

Stages
------

================================ =============================================
Stage                            Does
================================ =============================================
patched sources                  copies ``rtl/``, ``constraints/`` and ``tb/``
                                 to ``build/eco/source``, applies the patch
                                 and writes design files that name the copy
synthesis                        synthesizes the patched RTL of both levels
                                 into ``build/eco/ibw_*/synth``; sign-off's
                                 equivalence check compares the ECO'd
                                 netlists with it
start parasitics                 sign-off's extraction of each released
                                 layout (``signoff run --only parasitics``
                                 into ``build/signoff/start``)
edit and route                   ``flow/scripts/eco_route.tcl`` in the flow's
                                 environment under the flow variant ``eco``
final report, GDS                the flow's own final report and GDS steps
                                 on the edited database
views                            the partition's LEF and Liberty, one session
                                 a corner, which the top's ECO reads
================================ =============================================

``eco_route.tcl`` is the stage that every ECO reuses. It reads the released
``6_final.odb`` with its constraints and the start parasitics of each
corner, records the start slack, and opens an incremental global route. It
then sources the edit script named by ``ECO_EDIT``, which lists every net
whose pins it changed in ``eco_nets`` and every cell that it added in
``eco_added``. Those nets lose their wires and are routed again by the
incremental global route and the detailed router, which keeps every other
wire that is sound. The stage writes ``6_1_fill.odb`` of the ``eco``
variant, so that the flow's final report, GDS and view steps run on it
unchanged, and a summary of cells added, moved, resized and removed, nets
edited and router violations. It stops if a net is left unrouted.

The top's ECO reads the ECO'd partition's views and merges its GDS. It
first requires the ECO'd partition abstract to equal the released one,
since the top's database holds the released abstract.

The clock gates' test enable
----------------------------

``flow/scripts/eco_gate_test_enable.tcl`` changes only metal. For each clock
gate it collects the scan flip-flops behind the gate, through the gated
tree's buffers, and moves the gate's ``SE`` pin from the ``scan_mode`` tree
to the ``scan_en`` leaf net that serves most of those flip-flops, the
nearest one on a tie. It first checks that every scan flip-flop's enable net
is driven from the ``scan_en`` port through buffers and inverters alone,
that the gate count is the expected one (166 in the partition, 101 in the
top), and that no gate is on the ``scan_en`` tree already. A leaf takes at
most 32 loads (``ECO_LEAF_LOADS_MAX``), and a fuller leaf is passed over for
the next one. In release 1.1 the fullest leaf took 28 loads, so no buffer
was needed. The top holds its enable leaves ``dont_touch`` against repair,
which is lifted for the connection alone.

Buffers of the ``scan_mode`` tree that drive nothing after the move stay in
place, so that no cell of the released layout moves or goes. Their inputs
stay on the ``scan_mode`` tree, which is constant in every mode. The
script lists them with every gate's old and new net in ``eco_gates.tsv``
beside the summary in the level's ``eco`` reports folder.

Sign-off of an ECO
------------------

``signoff/ibw_port_eco.toml`` and ``signoff/ibw_top_eco.toml`` include the
locked limits and the settings shared with release 1.0
(``signoff/ibw_*.common.toml``), and name the patched design, the ECO'd
layout and the synthesis of the patched RTL. Their ``[frozen]`` table
starts from the released DEF and keeps ports, pins, pin order, outline,
placement, base layers and clock tree, with no exception. Their goals hold
the change to metal (no cell added, removed, moved or resized), bound the
nets that the router may touch, and keep setup and hold slack within 5 ps
of the release's. The top's configuration reads the ECO'd partition's
views, GDS and sign-off report.

=============================== ==============================================
Target                          Does
=============================== ==============================================
``eco-source``                  the patched copy of the sources
``eco-synth``                   synthesis of the patched RTL, both levels
``eco-ibw_port``                the partition's ECO to GDS
``views-eco-ibw_port``          its LEF and Liberty
``eco-ibw_top``                 the top's ECO to the merged GDS
``views-eco-ibw_top``           its LEF and Liberty
``signoff-eco-ibw_port``        sign-off of the ECO'd partition
``signoff-eco-ibw_top``         sign-off of the ECO'd top
``signoff-checks-eco``          the project's checks on the ECO'd netlists,
                                the scan capture test among them
``signoff``                     all of the above from a clean checkout,
                                release 1.0's layouts first
``signoff-1.0``                 release 1.0's own sign-off and checks
=============================== ==============================================

A later ECO adds its patch to ``eco/``, an edit script for ``ECO_EDIT`` and
its goals, and starts from the databases of the release before it.
