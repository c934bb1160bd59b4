Whole sign-off of the top level
===============================

The first whole sign-off run of ``ibw_top`` took the layout with margin rows,
one spine delay stage and an RVT ``BUFx2`` before every ``drain_ready``
partition pin (see the record of the top with margin rows), the partition's
views written at 08:41 and its whole run, which had passed. It ran
``signoff run signoff/ibw_top.toml -j 6`` in 62 minutes, most of them in the
DRC deck over 390 windows. It passed 26 checks and failed four:

::

   FAIL  structure    5 of 6 items passed, 46 s
           fail unread_input: 24 unread inputs not listed under [[allow]] what = "unread_input":
           apb_wdata[10], apb_wdata[11], apb_wdata[12], apb_wdata[13], apb_wdata[14] and 19 more
   FAIL  slack        35 of 36 items passed, 304 s
           fail setup/func/SS: -0.000756 ns (at least 0), drain0_ready to u_port0/drain_ready;
           2 of 11120 endpoints miss, by 0.001441 ns in all
   FAIL  crossings    7 of 9 items passed, 310 s
           fail reset/rst_n: rst_n reaches u_port0.rst_n, which is no flip-flop, rst_n reaches
           u_port1.rst_n, which is no flip-flop, rst_n reaches u_port2.rst_n, which is no
           flip-flop and 5 more
           fail other/rst_n: presetn: matches no crossing that an earlier entry has not taken
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ibw_top: run once with --record, and commit it
   SIGNOFF FAIL ibw_top (not signed off): 26 passed; failed: structure, crossings, slack, record

Causes
------

The setup miss is on the ``drain_ready`` inputs of ``u_port0`` and
``u_port4``, whose partitions' clock pins come first. Sign-off's parasitics
read these inputs about 13 ps worse than the flow's (+12.3 ps there). Those
two inputs now take an LVT ``BUFx2_ASAP7_75t_L``, and ``--only slack`` on that
layout, with a copy of the configuration that names its DEF and GDS, passed:

::

   PASS  slack        36 of 36 items passed, 120 s
   figures: period_ns=0.889 setup_slack_ns=0.003317 hold_slack_ns=0.003098

The unread inputs are the write data bits 31 to 8. The only writable
registers, ``QUOTA`` and ``CREDITS``, hold bits 7:0 (Interface
specification, Registers), and the APB slave keeps only those bits. They
need an ``[[allow]]`` entry with that reason in the top's configuration.

The reset crossing entry for ``rst_n`` expects the raw reset to reach only
synchronizer chains, but at the top it also reaches the eight partitions'
``rst_n`` pins, behind which each partition has its own synchronizer that
its own sign-off checks. The shift-mode entry also lists ``presetn``, for
which the run found no crossing that an earlier entry had not taken (shift
mode itself was not searched). Both are entries of the top's configuration. The run was not recorded, and the
record check asks for one run with ``--record``.

Figures
-------

============================== ================ ================
Sign-off figure                Value            Limit
============================== ================ ================
setup WNS, func, SS            -0.8 ps, then    0 ps
                               +3.3 ps
hold WNS, func, FF             +3.1 ps          0 ps
setup WNS, shift, SS           +135.0 ps        0 ps
clock latency at SS            439.1 ps         595 ps
clock skew                     11.9 ps          100 ps
port skew                      6.9 ps           44.5 ps
clock slew at TT               24.6 ps          60 ps
static IR drop                 1.49%            2%
DRC, judged rules              0
router violations              0
ports without a buffer         0
power                          565.7 mW
cell area                      3,736.7 um2
port rate                      200.96 Gb/s      200 Gb/s
commit latency                 9 cycles         12 cycles
============================== ================ ================

The second setup figure is from the run of the slack check alone on the
layout with the LVT buffers. Sign-off counts only the spine's registers in
the clock figures. Across both levels ``make clock-latency`` reads 429.4 ps
of insertion delay and 26.5 ps of skew at SS (see the clocking chapter).

Not checked
-----------

The layout with the LVT buffers differs from the one above only in the two
``drain_ready`` buffers. Its whole run was started afterwards and had not
ended when this record was written. The DRC deck ran on 390 of the die's
1,950 windows, and 188,675 markers in 12 rules that stock blocks break too
were not judged.

Final run
---------

With the unread write bits and the partitions' reset pins listed in the
top's configuration, and with the LVT buffers before ``drain0_ready`` and
``drain4_ready``, ``signoff run signoff/ibw_top.toml -j 8 --record`` on
commit 0fb95ca took 42 minutes, most of them in the DRC deck, and
passed:

::

   PASS  slack        36 of 36 items passed, 106 s
   PASS  crossings    9 of 9 items passed, 118 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  drc          3 of 3 items passed, 2538 s
           note: the deck ran on 390 of the die's 1950 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=565.68 period_ns=0.889 setup_slack_ns=0.003317
   SIGNOFF PASS ibw_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================== ============== ==============
Figure                         First run      Final run
============================== ============== ==============
setup WNS, func SS             -0.8 ps        +3.3 ps
hold WNS, func FF              +3.1 ps        +3.1 ps
setup WNS, shift SS            --             +135.0 ps
register clock skew            --             11.9 ps
static drop                    1.49%          1.49%
checks failed                  4              0
============================== ============== ==============

The DRC deck judged a sample of 390 windows of the die, and the markers of
the rules that stock blocks also break were not judged.

