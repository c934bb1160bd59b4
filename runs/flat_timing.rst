First flat timing of both levels
================================

The routed top was timed flat with eight copies of the routed partition
(``make flat-timing`` and ``make clock-latency``, see the checks document,
Flat timing), on two pairs of databases:

- the sign-off runs' own netlists and parasitics, ``build/signoff/ibw_top_tl``
  for the top and ``build/signoff/ibw_port_full`` for the partition
  (``FLAT_TOP_SIGNOFF`` and ``FLAT_PORT_SIGNOFF``). The top was routed
  against the views of this partition, so the pair matches.
- the flows' final netlists and parasitics, the top as above and a partition
  routed again after the top, whose clock tree is about 130 ps faster. The
  top has not yet been rebuilt against it.

Paths through the memories rest on their typical views with the 10% derate,
so their figures are estimates.

Matching pair
-------------

=========== ========== ========== ================== ========== ========== ==================
Mode        Setup SS   Setup FF   Setup, failing     Hold SS    Hold FF    Hold, failing
            (ps)       (ps)       endpoints          (ps)       (ps)       endpoints
=========== ========== ========== ================== ========== ========== ==================
func        -139.37    +212.19    1 (SS)             +2.61      -13.70     313 (FF)
shift       -3939.37   -3587.81   2 (SS and FF)      +2.61      -13.70     313 (FF)
=========== ========== ========== ================== ========== ========== ==================

Every path between the spine and the partitions meets, with at least
102.8 ps of setup slack at SS and 32.3 ps of hold slack at FF.

========================== =============== ==============
Paths, functional mode     Setup SS (ps)   Hold FF (ps)
========================== =============== ==============
spine to partition         +139.78         +44.72
partition to spine         +102.78         +32.31
top inputs to partition    +67.47          -13.70
partition to top outputs   +79.08          +27.31
========================== =============== ==============

The setup misses are the spine's own. ``scan_in[35]`` reaches
``u_spine.u_apb.apb_rdata[5]$_DFFE_PP_/SI``, a flop of ``pclk``, and is held
to the 889 ps bound between the two clocks, which it misses by 139.4 ps in
functional mode. In shift mode the same path and the path from
``u_spine.u_apb.hold_wdata[7]$_DFFE_PP_`` to ``scan_out[35]`` miss by
3.9 and 3.5 ns. The top's sign-off run reports the same three paths. They
lie on scan chain 35 in the spine's APB slave and do not cross the partition
boundary.

The hold misses are at FF in both modes. 311 of the 313 endpoints are
partition input registers behind a segment input (``segN_data``,
``segN_bytes``), and two are spine registers behind ``desc_credit`` and
``verdict_data[14]`` (-2.19 and -0.11 ps). The worst path:

::

                 14.84    1.28  310.41 ^ u_port6/u_drain.free_page[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                          0.00  310.41 v input external delay
     1    1.14    6.22    1.62  312.04 v seg1_bytes[0] (in)
     1    8.15   26.67   19.12  331.15 v u_port1/input48/Y (BUFx2_ASAP7_75t_R)
     1    0.74    6.22   25.59  356.75 v u_port1/_33489_/Y (AND2x2_ASAP7_75t_R)
     ...
                 18.13    1.56  355.98 ^ u_port1/u_writer.in_bytes[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                          8.00  363.98   clock uncertainty
                          0.00  363.98   clock reconvergence pessimism
                          6.54  370.52   library hold time
                               -356.81   data arrival time
                                -13.70   slack (VIOLATED)

The segment pins feed the partitions' input buffers with no cell of the top
between them. The minimum input delay of 0 ps counts from the early arrival
of the reference flop chosen by the mean clock arrival (310.4 ps), while the
capturing flop is clocked 356.0 ps late with the late derate, and no
common path is credited between the two. The top's sign-off run, which reads
the partition through its views, misses the same inputs up to the partition
pins by 7.7 ps at 55 endpoints. Flat timing is 6.0 ps worse, as the partition's own tree and
wires replace the view's arcs. The fix belongs to the layout: hold delay on
the top's segment inputs, which the sign-off command's missing port buffers
also ask for, or more hold margin at the partition's segment inputs.

Clock latency
~~~~~~~~~~~~~

========= ======= ======================= ======================= ==============
Flops     Count   SS earliest, mean,      FF earliest, mean,      SS latest with
                  latest (ps)             latest (ps)             late derate (ps)
========= ======= ======================= ======================= ==============
spine     4,201   507.5, 531.5, 550.3     319.4, 332.8, 346.7     587.4
u_port0   4,927   524.3, 536.0, 567.5     322.8, 331.1, 346.2     605.4
u_port1   4,927   527.0, 538.7, 570.2     325.9, 334.2, 349.3     608.5
u_port2   4,927   526.7, 538.4, 569.9     325.0, 333.3, 348.4     608.2
u_port3   4,927   523.8, 535.6, 567.0     322.0, 330.2, 345.4     604.9
u_port4   4,927   524.3, 536.1, 567.5     322.9, 331.2, 346.3     605.5
u_port5   4,927   526.9, 538.7, 570.1     325.8, 334.1, 349.2     608.4
u_port6   4,927   526.7, 538.5, 569.9     325.1, 333.4, 348.5     608.3
u_port7   4,927   523.8, 535.6, 567.0     322.0, 330.3, 345.4     605.0
========= ======= ======================= ======================= ==============

The insertion delay is 570.2 ps at SS and 349.3 ps at FF, and the skew
62.7 ps and 29.9 ps, so both corners pass. The latest flop is
``u_port1/u_writer.write_data[154]$_DFF_P_`` and the earliest
``u_spine.u_regs.response_data[22]$_DFFE_PP_`` at both corners. With the
late derate the latest flop reads 608.5 ps at SS. The check judges the
arrival without the derate, so that figure is only listed.

Pair with the partition routed again
------------------------------------

The partition's flops are now clocked at 396 to 419 ps at SS, against 524
to 570 ps before, while the spine's flops stay at 494 to 540 ps behind the
delay chain that matched the old tree. The skew is 143.9 ps at SS, so
``clock-latency`` fails there, and the spine now lags the partitions by
about 116 ps on average. This pair reads the flows' parasitics, which put the
spine's flops 10 to 13 ps earlier than the sign-off command's extraction of
the same top does.

========================================= ================ ================
Figure                                    Matching pair    Partition again
========================================= ================ ================
setup, functional, SS                     -139.37 ps       -60.58 ps
setup endpoints that fail, functional SS  1                65
hold, functional, SS                      +2.61 ps         -85.97 ps
hold, functional, FF                      -13.70 ps        -40.43 ps
partition to spine, hold, FF              +32.31 ps        -8.14 ps
spine to partition, setup, SS             +139.78 ps       +50.44 ps
skew, SS                                  62.7 ps          143.9 ps
insertion delay, SS                       570.2 ps         539.9 ps
skew, FF                                  29.9 ps          70.3 ps
========================================= ================ ================

The reference flop of the port delays now lies in a partition, about 116 ps
ahead of the spine, so the spine's descriptor outputs fail setup (63 of
``desc_data``, worst ``desc_data[10]`` at -60.6 ps) and its verdict inputs
fail hold (53 of ``verdict_data``, worst -86.0 ps at SS). Sixteen paths
from ``u_port6`` and ``u_port2`` descriptors into the spine's queues miss
hold at FF. The top's spine delay stages must be set again for the new
partition tree, and the top routed against the new views, before these
figures mean more than the mismatch.

Bad inputs and run times
------------------------

``make flat-timing-bad`` and ``make clock-latency-bad`` passed on the
matching pair. The first try of the check took the timer's count of drivers
without parasitics as the annotation check, and the partition file without
its ``clk`` net passed it and was timed. The file check against each netlist
was added after that.

=========================================== =============================== ===============================
Partition file without ``clk``              Timer's count alone             With the file check
=========================================== =============================== ===============================
drivers without parasitics                  0 (312 without load)            not reached
verdict                                     timed (setup -134.53 ps,        refused, one wired net of
                                            hold +4.02 ps at SS)            ``ibw_port`` without parasitics
=========================================== =============================== ===============================

On one thread, ``flat-timing`` took 2 minutes 7 seconds, ``clock-latency``
57 seconds, ``flat-timing-bad`` 1 minute 11 seconds and
``clock-latency-bad`` 36 seconds. A session takes at most 2.2 GB.

Not checked
-----------

The port delays count from the mean arrival over the flops of both levels,
while the top's sign-off counts them from the top's own registers. In the
matching pair the mean over both levels lies 5.2 ps after the spine's mean at
SS and 0.5 ps before it at FF. The latency check
covers functional mode only. Crosstalk is not timed, and the extraction has
one set of rules for both corners.
