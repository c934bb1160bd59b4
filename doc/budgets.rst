Timing budgets
==============

Every port of ``ibw_top`` has a budget from the requirements, and every
port of the partition ``ibw_port`` has a budget derived here from the top's
budgets, the floorplan and the routed top. A budget is a port delay in the
SDC, counted from the mean clock arrival at the registers of its own level
(``at_mean_arrival`` in the constraints), so the two levels are joined at
the partition pin and not at a clock pin.

The core clock ``clk`` has a period of 889 ps with 25 ps of setup and 8 ps
of hold uncertainty, which leaves 864 ps for a path between registers.
``pclk`` has a period of 10 ns. The top's ``-min`` delays are 0 ps, because
no hold window is given. The partition's ``-min`` delays are derived like
its ``-max`` delays, and are negative where the top's registers can be
clocked ahead of the partition's. Hold repair at a partition port then falls
inside the partition.

Top-level budgets
-----------------

These are the requirements' figures and stand in the locked limits.

=================================== ========== =========== ===============
Ports                               Input (ps) Output (ps) Clock
=================================== ========== =========== ===============
``segN_*``, ``drainN_*``            355        400         ``clk``
``verdict_*``                       490        --          ``clk``
``desc_*``                          490        445         ``clk``
``apb_*``                           4500       4500        ``pclk``
``scan_in``, ``scan_out`` (shift)   4000       4000        both at 10 ns
``scan_in``, ``scan_out`` (func)    200        200         ``clk``
=================================== ========== =========== ===============

The scan pins carry no data in functional mode. Their functional budget is
not a requirement and only keeps the chain ends timed. ``rst_n`` and
``presetn`` are asynchronous and are bounded by a maximum delay of 889 ps to
their synchronizers.

Assumptions
-----------

The spine edge and the test pins rest on the following figures. Wire and
cell delays are estimates at the slow corner from the platform's wire
resistance and capacitance (32 ohm and 0.17 fF per um) and the slow
Liberty. The port edge is measured on the routed top instead.

===================================================================== ========= ===============================
Item                                                                  Value     Source
===================================================================== ========= ===============================
tap arrival spread between the top's and a partition's registers      15 ps     requirements, clock tree
flip-flop clock to output                                             55 ps     estimate
repeated wire                                                         0.5 ps/um estimate, a buffer every 100 um
distance from a partition's spine edge to the farthest spine register 300 um    floorplan
distance from the west edge to the farthest partition                 640 um    floorplan
===================================================================== ========= ===============================

Port edge
---------

Segments and drain beats enter and leave on the partition's port edge, and
each partition pin lies right under its top pin. The first budgets of 390 ps
for the inputs and 435 ps for the outputs allowed 20 ps for the top's port
buffer and wire and 15 ps for the tap spread. The routed top of commit
0fb95ca needed more. Its sign-off found setup 0.8 ps short from
``drain0_ready`` and ``drain4_ready`` to their partition pins, and passed
only after those two inputs took an LVT buffer.

Measurement
~~~~~~~~~~~

The routed top of commit 0fb95ca was timed at SS and FF from the sign-off
run's layout and extracted parasitics, with the partition's routed views,
as sign-off times it. The partition's routed layout was timed alone with the
constraints that its views were written from. For every partition pin the
external delay that the partition really sees is the budget that gives both
levels the same slack:

- setup: the partition's ``-max`` delay, plus the partition's slack, minus
  the top's slack at that pin
- hold: the partition's ``-min`` delay, plus the top's hold slack, minus the
  partition's hold slack

Like the constraints, it counts from the partition's reference register.
It includes the top's input delay (355 ps) or output delay (400 ps), the
top's port buffer and wire, and the clock paths on both sides.

The worst pin of each group decides, and the full 15 ps of the tap spread is
added, because a rebuilt top may move any tap within that bound (the
measured spread was 10.0 ps at SS and 7.4 ps at FF). A margin of 5 ps is
added, and each result is rounded away from zero to 5 ps.

===================================== ====== ============= =========== =========== ===========
Ports                                 Check  Measured (ps) Spread (ps) Margin (ps) Budget (ps)
===================================== ====== ============= =========== =========== ===========
``seg_*`` inputs                      SS max 504.5         15          5           525
``seg_*`` inputs                      FF min -19.1         15          5           -40
``drain_ready``                       SS max 468.4         15          5           490
``drain_ready``                       FF min -9.7          15          5           -30
``seg_ready`` and ``drain_*`` outputs SS max 502.0         15          5           525
``seg_ready`` and ``drain_*`` outputs SS min 0.9           15          5           -20
===================================== ====== ============= =========== =========== ===========

The inputs are worst in ``u_port0`` and ``u_port4``, whose clock pins come
first, and the outputs in ``u_port2`` and ``u_port6``, whose clock pins come
last. The worst ``seg_*`` input is ``seg_data[44]`` of ``u_port4``, and the
worst output ``drain_data[228]`` of ``u_port6``. For the outputs the hold
check is worst at SS (8.8 ps at FF). The other checks are far from these
figures: the inputs need at most 423.4 ps at FF and at least 1.5 ps at SS.

``drain_ready`` was measured with an RVT ``BUFx2_ASAP7_75t_R`` before every
partition pin, as the top now builds it. On the routed top the two LVT
buffers were swapped back in the timing session, which left setup 1.1 ps
short at ``u_port4/drain_ready`` and gives the 468.4 ps above. With the LVT
buffers the figure was 463.9 ps at ``u_port5``.

Clock and data terms
~~~~~~~~~~~~~~~~~~~~

At ``u_port0/drain_ready`` at SS the top's data path takes 50.7 ps from the
top pin to the partition pin: the port buffer, the delay buffer and the
wire. The clock paths take another 59.6 ps, because the input delay starts
at the late arrival of the top's reference register and the check ends at
the early arrival of the partition's registers:

================================================== ========== =========
Clock arrival at SS                                Early (ps) Late (ps)
================================================== ========== =========
top's reference register                           408.5      469.6
``u_port0`` clock pin                              262.3      297.0
partition's reference register, from its clock pin 125.8      147.7
================================================== ========== =========

That is 469.6 - 262.3 - 147.7 = 59.6 ps. Taken midway between early and
late, the top's reference register is clocked 22.7 ps after the partition's.
The other 36.9 ps is the derate on the clock paths, for which the timer
gives no credit on the shared part of the H-tree. The reconvergence
pessimism is 0 ps on every port-edge path, which starts or ends at a port
delay with a reference pin, while the paths between registers at the spine
edge get it. With the 355 ps input delay this gives 465.3 ps, and the
partition's view reads the pin 2.9 ps worse than its layout, which makes
468.2 ps at ``u_port0``. At FF the same clock terms give -32.6 ps for hold
at ``u_port2/drain_ready``, against which the top's data path gives back
22.9 ps.

The ``seg_*`` inputs see more than ``drain_ready`` because the top routed
them with slack to spare, up to 85.4 ps from the top pin to the partition
pin. Where the partition keeps ample slack, a larger budget costs it
nothing, so their budget follows what the top used rather than the least it
could take.

Spine edge
----------

Verdicts, descriptors, credits, the quota and the drop events run between a
partition register at its spine edge and a spine register in the spine strip,
up to 300 um away. The whole path has 864 ps. The spine's part is estimated
at 225 ps (55 ps clock to output, 150 ps of repeated wire, 5% derate and the
15 ps tap spread), and the partition's part at about 60 ps from pin to port
register. The remaining time is shared so that the spine, whose wires follow
the floorplan, gets the larger share. The partition's inputs at the spine edge
have a budget of 550 ps, so the spine gets 550 ps from its register to the
partition pin, which is about 2.4 times its estimate, and the partition
keeps 314 ps from its pin to its first register.

The routed top of commit 0fb95ca was measured at the spine edge in the same
way as at the port edge. The inputs saw at most 496.3 ps at SS
(``quota[6]`` of ``u_port3``) and at least 32.0 ps at FF (``desc_credit``
of ``u_port2``), which the budgets of 550 and 0 ps cover with the spread
and the margin. The outputs saw up to 546.0 ps at SS (``desc_data[34]`` of
``u_port0``) and down to -29.8 ps in the hold check at SS (``desc_data[40]``
of ``u_port6``), so their budgets are 570 and -50 ps. The partition keeps
294 ps from its last register to its pin. The spine's paths had more than
120 ps of setup slack on that top, so these figures are what the spine used,
not the least it could take.

``quota`` changes only on an APB write, but it is timed as a normal spine
input so that it needs no exception.

Test pins
---------

The scan pins of the top sit on the west edge, and a chain runs to the
farthest partition across about 640 um of repeated wire (320 ps) and the
15 ps tap spread. In shift mode the partition budget is therefore
4000 + 335 ps, rounded up to 4500 ps, of a 10 ns period. In functional mode
the same wire on the 200 ps top budget gives 535 ps, which is rounded up to
the spine edge's 550 ps. ``rst_n`` in shift mode is driven by the tester like
the scan inputs, with the same budgets.

``scan_en`` and ``scan_mode`` are constant in functional and in shift mode
and are held by case analysis in both. Only the flow's constraint files time
them against the core clock, at 0 ps at the top pin and 100 ps at the
partition pin, so that layout builds a buffer tree for them. These two
figures are not budgets.

Partition budgets
-----------------

The partition's constraints give exactly these delays. The functional ports
have the same budgets in shift mode.

==================================================== =================== ==================== =====
Ports                                                Input min, max (ps) Output min, max (ps) Mode
==================================================== =================== ==================== =====
``seg_*`` but ``seg_ready``                          -40, 525            --                   both
``drain_ready``                                      -30, 490            --                   both
``seg_ready``, ``drain_*`` but ``drain_ready``       --                  -20, 525             both
``verdict_*``, ``desc_credit``, ``quota``            0, 550              --                   both
``desc_valid``, ``desc_data``, ``drop_*``, ``pages`` --                  -50, 570             both
``scan_in``, ``scan_out``                            0, 550              0, 550               func
``scan_in``, ``scan_out``, ``rst_n``                 0, 4500             0, 4500              shift
==================================================== =================== ==================== =====

In functional mode ``rst_n`` is bounded by a maximum delay of 889 ps to the
partition's reset synchronizer. The top bounds its own part to the partition
pin by the same figure, which can delay the release of reset by one more
cycle and is allowed by the Interface specification, Resets.

The present layout against these budgets
----------------------------------------

The partition was closed against the first budgets. Timed alone with the
new functional constraints and the sign-off run's parasitics, its routed
layout meets every group but three:

================= ======= ============== ====================================
Ports             Check   Slack (ps)     Worst end
================= ======= ============== ====================================
``drain_ready``   SS max  -32.2          ``u_drain.skid[394]$_DFFE_PP_/D``
``seg_*`` inputs  FF min  -31.3          ``u_writer.in_data[44]$_DFF_P_/D``
``drain_ready``   FF min  -15.6          ``u_drain.free_valid$_SDFF_PP0_/D``
================= ======= ============== ====================================

The next partition run must repair these. ``drain_ready`` reaches the load
enables of the skid buffer about 330 ps behind the pin at SS, and its hold
end is ``free_valid``, so the setup and the hold repair act on different
branches of that input. Every other group keeps at least 47.8 ps of setup
at SS and 12.2 ps of hold at FF.
