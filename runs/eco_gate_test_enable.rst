ECO: clock gate test enable on scan_en
======================================

Cause
-----

In release 1.0 every clock gate took its test enable from ``scan_mode``, so
every gate stayed open through the capture cycle of a scan pattern and no
pattern observed a gate's enable (Design review, G8). The usual connection
is to the scan enable: the gates are open while the chains shift, and in
the capture cycle the functional enable decides. The RTL was frozen and the
layouts released, so the change was made as an ECO on the routed databases
of release 1.0 (Engineering changes).

Change
------

``eco/gate_test_enable.patch`` renames the ``scan_mode`` input of every
unit that holds gates to ``scan_en`` and connects it to the gates' test
enables, 166 in ``ibw_port`` and 101 in ``ibw_spine``. ``scan_mode`` keeps
its other loads, the reset synchronizers' bypass. The patch also mends the
comments of both shift-mode constraint files, and the testbench's rule that
the drain fields hold while ``drainN_valid`` is low now applies whenever
``scan_en`` is low, test mode included.

``flow/scripts/eco_gate_test_enable.tcl`` moved each gate's ``SE`` pin from
the ``scan_mode`` buffer tree to the ``scan_en`` leaf that serves most of
the gate's own flops, and ``flow/scripts/eco_route.tcl`` routed the unwired
nets again. In the partition 166 gates went to 96 leaves, whose loads rose
from 24 to at most 28, and every gate found a leaf that serves some of its
flops (mean distance 7.8 um, at most 60.2 um). In the top 101 gates went to
86 leaves, at most 26 loads each (mean 10.0 um, at most 102.4 um). No leaf
came near its limit of 32 loads, so no buffer was added. The buffers of the
``scan_mode`` tree whose loads all moved stay in place without a load,
seven in the partition (``rebuffer2281``, ``rebuffer2676``,
``rebuffer2683``, ``rebuffer2684``, ``rebuffer2804``, ``rebuffer767`` and
``rebuffer770``) and one in the top (``load_slew8015``), because removing
them would change the base layers and move the released layout. Their
inputs stay on the ``scan_mode`` tree, which is constant in every mode, so
they only leak.

ECO figures
-----------

From the ECO stage's summary and the record runs of the ECO
configurations, whose ``frozen`` check compared each routed DEF with the
released one:

=============================== ================ ================
Figure                          ``ibw_port``     ``ibw_top``
=============================== ================ ================
cells added, removed            0, 0             0, 0
cells moved, resized            0, 0             0, 0
nets edited and unwired         106              106
nets rerouted (sign-off)        136              108
router violations               0                0
layers touched                  M2 to M5         M2 to M7 [#]_
wire length (um)                212,685 to       311,753 to
                                212,824          311,775
vias                            302,383 to       283,766 to
                                302,534          283,827
ECO stage run time              under 1 min      under 1 min
=============================== ================ ================

.. [#] The layers that the router may use at the level; the stage does not
   report which of them the new wires took.

``frozen`` passed all seven items at both levels (ports, pins, pin order,
outline, placement, base layers, clock tree: 0 changes). Of the 136 nets
rerouted in the partition, 106 are those the edit unwired and 30 are
signal nets whose wires the router moved to make way; none is a clock net.

Slack and drop beside release 1.0
---------------------------------

Release 1.0 figures are those of its release run, the same layouts as the
start of the ECO. Release 1.1 figures are those of the record runs.

=============================== ============== ============== ============== ==============
Figure                          Port 1.0       Port 1.1       Top 1.0        Top 1.1
=============================== ============== ============== ============== ==============
setup, func, SS (ps)            +40.5          +41.1          +34.6          +34.6
hold, func, FF (ps)             +6.1           +6.1           +9.2           +9.1
setup, shift, SS (ps)           +4,782.7       +4,781.0       +114.7         +114.6
clock skew (ps)                 47.7           49.2           32.0           32.0
port skew (ps)                  34.5           35.9           17.4           17.3
static drop (%)                 0.32           0.32           1.28           1.28
power on the workload (mW)      62.32          62.32          504.01         504.03
=============================== ============== ============== ============== ==============

The partition's clock skew and port skew grew by 1.5 ps though no clock
wire moved. The router moved 30 signal wires, some of them beside clock
wires, and the extracted coupling changed. Both stay far inside their
limits. The ECO's goals (Engineering changes) were met at both levels.

Scan capture
------------

``make check-capture-ibw_port check-capture-ibw_top`` on the routed
netlists of the record runs passed, and the same test failed on the
netlists of release 1.0 (Checks, Scan capture):

================================ ========== ==================== ====================
Gates                            Total      Observed, enable low Seen to open
================================ ========== ==================== ====================
partition                        166        5                    56
spine                            101        0                    81
partitions in the top            1,328      43                   357
================================ ========== ==================== ====================

Most gates are not observed because their banks keep their load condition
in their own logic, so a gate left open changes no captured value. The scan
shift simulation through every chain passed on the ECO'd netlists of both
levels as it did on those of release 1.0.

Not checked
-----------

- The path from ``scan_en`` to the gates' test enables is not timed in
  either signed-off mode, since both hold ``scan_en`` constant, as in
  release 1.0 for the flops' scan enables. The capture test runs without
  delays.
- The loadless ``scan_mode`` buffers were not checked beyond sign-off's
  structure check, which passed.
- Mutation of the patched RTL draws other mutants than release 1.0's
  (Verification, Release 1.1 draws), so the two draws are not comparable
  one for one.
