Clock trees with clock gates
============================

The gated RTL put 166 gates into each partition and 101 into the spine. The
runs below took both levels from the gated netlists through routing in the
working build, on eight threads, and read the clock arrival of every flop
from the routed database and the flow's extraction at SS with late derates
(an own query in the router's timer, not kept). Each run from the tree to
the views took about two minutes for the partition and the top alike.

Partition
---------

The first run used the tree settings of the ungated partition and the
earlier port budgets. The tree builder reported 194 to 212 ps at
placement, but the routed flops spread from 200 to 271 ps. Two groups were
late. The walk and send queues, 384 flops behind one gate each, arrived at
245 to 250 ps, and 58 free flops on three leaves at 265 to 271 ps. The
memories' clock buffers hung on the nets that fed the free leaves, and with
93% of the flops behind gates those leaves were few and far apart, so the
buffers moved onto the nets that clock the gates. The late leaves stayed
late, since the builder and the timing repair after it had spent skew on
purpose there. ``CTS_ARGS`` now sets ``-max_skew 0``, which stops that, and
the flops then spread from 204 to 250 ps.

Sign-off's clock check then found six flops with 67 ps of clock slew at TT
(limit 60). Their leaf served a group of free flops in the drain and
another 30 um away in the commit unit. Clusters are now bounded to 20 um,
and each memory's buffer stands beside the gate whose net feeds it, so that
its long wire hangs on the buffer alone.

==================================== =============== ========= ===============
Run                                  Flops (ps, SS)  Spread    Setup, hold FF
==================================== =============== ========= ===============
ungated tree settings                200 to 271      71 ps     +29.0, +10.8
memories on the gates' nets          200 to 276      76 ps     +38.0, +5.6
no skew on purpose                   204 to 250      46 ps     +24.8, +2.7
clusters of 20 um, buffers beside    203 to 237      34 ps     +17.7, +0.7
the gates
==================================== =============== ========= ===============

The hold figures are the flow's own, at FF, and their worst ends are input
pins (``seg_data`` and ``scan_in``), whose budgets now have negative
``-min`` delays (Timing budgets, Port edge).

Top
---

The top builds its own H-tree and hands the router's tree builder only the
spine taps' nets and ``pclk`` (``-clk_nets``). A net behind a gate gets a
tree only if it is listed, so the first run listed the 101 gated nets
after the tap nets. The builder then treated each gate as a plain sink of
its tap tree. The gated flops arrived at 540 to 580 ps and the free ones at
470 to 480 ps, and the flow inserted 2,778 hold buffers.

``flow/scripts/top_cts_pre.tcl`` now builds the gated trees first, in a
call of their own, and the flow's call for the tap nets then balances the
free flops against the gates' delay and their trees. All core flops of the
spine arrived within 480 to 510 ps, and the hold buffers fell to 596. A
second delay stage on the spine branches (``HTREE_SPINE_DELAY_STAGES`` of
2) moved the spine to 540 to 580 ps and widened the tap spread, so the
branch keeps one stage.

============================= ================== =========== ============
Run                           Spine flops (ps)   Hold cells  Setup at SS
============================= ================== =========== ============
gated nets with the tap nets  470 to 580         2,778       +32.5 ps
gated nets first              480 to 510         596         +43.3 ps
two spine delay stages        540 to 580         1,777       +32.7 ps
============================= ================== =========== ============

Reset pin
---------

The first sign-off run of the gated partition failed its crossing check:
``rst_n`` reached the enable pins of the clock gates, which are no
flip-flops. Flat timing of both levels also found ``rst_n`` 71 ps short of
its one-period bound at ``u_port7``, through 600 ps of enable logic. In
both cases the pin passed the reset synchronizer's test bypass, which
synthesis had merged into the reset and gate enable logic, so that holding
``scan_mode`` low no longer cut it off. The bypass now passes the pin
through an AND cell of its own (``u_bypass``), kept through synthesis, and
both checks pass.

Result
------

With these changes the project's checks on the flows' extraction
(``make clock-latency htree-taps-routed-ibw_top flat-timing``) gave:

=============================== ================ ===============
Figure                          SS               FF
=============================== ================ ===============
insertion delay, any flop       489.2 ps         321.6 ps
skew, flops of both levels      32.2 ps          33.6 ps
tap spread                      7.0 ps           5.4 ps
flat setup, functional          +32.65 ps        +182.45 ps
flat hold, functional           +25.02 ps        +9.45 ps
flat setup, shift               +100.79 ps       +474.27 ps
=============================== ================ ===============

The figures of the signed-off layout are in the sign-off record.
