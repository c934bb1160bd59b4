Timing budgets
==============

Every port of ``ibw_top`` has a budget from the requirements, and every
port of the partition ``ibw_port`` has a budget derived here from the top's
budgets, the floorplan and the routed top. A budget is a port delay in the
SDC, counted from the mean clock arrival at the registers of its own level
(``at_mean_arrival`` in the constraints), so the two levels are joined at
the partition pin and not at a clock pin.

The core clock ``clk`` has a period of 800 ps from release 3.0 (889 ps in
release 2.0) with 25 ps of setup and 8 ps of hold uncertainty, which leaves
775 ps for a path between registers.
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
``scan_in``, ``scan_out`` (func)    100        100         ``clk``
=================================== ========== =========== ===============

The scan pins carry no data in functional mode. Their functional budget is
not a requirement and only keeps the chain ends timed. ``rst_n`` and
``presetn`` are asynchronous and are bounded by a maximum delay of one core
period (800 ps) to their synchronizers.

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
0fb95ca, before clock gating, needed more. Its sign-off found setup 0.8 ps
short from ``drain0_ready`` and ``drain4_ready`` to their partition pins,
and passed only after those two inputs took an LVT buffer.

Measurement
~~~~~~~~~~~

The sign-off runs time the routed top at SS and FF with its extracted
parasitics and the partition's routed views, and the partition's routed
layout alone with the constraints that its views were written from. For
every partition pin the external delay that the partition really sees is
the budget that gives both levels the same slack:

- setup: the partition's ``-max`` delay, plus the partition's slack, minus
  the top's slack at that pin
- hold: the partition's ``-min`` delay, plus the top's hold slack, minus the
  partition's hold slack

Like the constraints, it counts from the partition's reference register.
It includes the top's input delay (355 ps) or output delay (400 ps), the
top's port buffer and wire, and the clock paths on both sides.

The worst pin of each group decides. Its budget adds the full 15 ps of the
tap spread, because a rebuilt top may move any tap within that bound, and a
margin of 5 ps, and is rounded away from zero to 5 ps. The budgets were
derived this way on the routed top of commit 0fb95ca and are kept. The
signed-off layout of commit daeedca, whose taps spread by 7.0 ps at SS and
4.9 ps at FF, measures as follows, and the last column is what each budget
leaves for the spread and the margin:

===================================== ====== ============= =========== ===========
Ports                                 Check  Measured (ps) Budget (ps) Left (ps)
===================================== ====== ============= =========== ===========
``seg_*`` inputs                      SS max 454.7         525         70.3
``seg_*`` inputs                      FF min -19.0         -40         21.0
``drain_ready``                       SS max 470.2         490         19.8
``drain_ready``                       FF min -5.0          -30         25.0
``seg_ready`` and ``drain_*`` outputs SS max 493.7         525         31.3
``seg_ready`` and ``drain_*`` outputs SS min -3.0          -20         17.0
===================================== ====== ============= =========== ===========

The segment inputs are worst for setup in ``u_port0`` and ``u_port4``, whose
clock pins come first, and for hold in ``u_port2`` and ``u_port6``, whose
clock pins come last. The outputs are worst for setup in ``u_port2`` and for
hold in ``u_port0``, and ``drain_ready`` for setup in ``u_port3`` and
``u_port7``. The worst ``seg_*`` input is ``seg_data[214]`` of ``u_port4``,
and the worst output ``drain_data[164]`` of ``u_port2``. For the outputs the
hold check is worst at SS (11.7 ps at FF). The other checks are far from
these figures: the inputs need at most 400.3 ps at FF and at least 3.7 ps at
SS.

``drain_ready`` and the outputs' hold leave 19.8 and 17.0 ps, a little less
than the 20 ps of spread and margin. A rebuilt top that moved a tap by the
full 15 ps would leave them 4.8 and 2.0 ps of margin. ``drain_ready`` is
measured with the RVT ``BUFx2_ASAP7_75t_R`` that the top builds before every
partition pin (Floorplan and power plan, Routing).

Clock and data terms
~~~~~~~~~~~~~~~~~~~~

The sign-off runs do not break a path into these terms, so this section
keeps the figures of the routed top of commit 0fb95ca, before clock gating.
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

On that top the ``seg_*`` inputs saw more than ``drain_ready``, because the
top routed them with slack to spare, up to 85.4 ps from the top pin to the
partition pin. Where the partition keeps ample slack, a larger budget costs
it nothing, so their budget follows what the top used rather than the least
it could take. The signed-off top leaves them 70.3 ps.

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

The spine edge was measured on the routed top of commit 0fb95ca in the same
way as at the port edge, and the outputs' budgets of 570 and -50 ps were set
from it. On the signed-off layout of commit daeedca the inputs see at most
507.9 ps at SS (``quota[5]`` of ``u_port7``) and at least 32.9 ps at FF
(``verdict_payload[3]`` of ``u_port2``), which the budgets of 550 and 0 ps
cover with the spread and the margin. The sign-off runs keep only the worst
path into each register, and at many spine registers that path starts
inside the spine, so the outputs can be read only in part. Where the path
from the partition pin is reported, the outputs see up to 505.2 ps at SS
(``desc_data[56]`` of ``u_port0``). In the hold check at SS the page counts
and drop pulses see down to -36.0 ps (``pages[2]`` of ``u_port1``), which is
14.0 ps inside the budget and 6.0 ps short of the spread and the margin. No
hold figure of ``desc_data`` is reported, because the worst hold path into
each queue entry starts at the entry itself. The partition keeps 294 ps from
its last register to its pin. The spine's paths have more than 110 ps of
setup slack on the signed-off top, so these figures are what the spine used,
not the least it could take.

``quota`` changes only on an APB write, but it is timed as a normal spine
input so that it needs no exception.

Test pins
---------

The scan pins of the top sit on the west edge, and a chain runs to the
farthest partition across about 640 um of repeated wire (320 ps) and the
15 ps tap spread. In shift mode the partition budget is therefore
4000 + 335 ps, rounded up to 4500 ps, of a 10 ns period. In functional mode
the same wire on the top budget gave 535 ps at 889 ps. At 800 ps that left
the partition's chain heads no window between setup and hold, so release
3.0 sets the top's functional scan budget to 100 ps. The chains carry no
data in functional mode, and the figure only keeps their ends timed. ``rst_n`` in shift mode is driven by the tester like
the scan inputs, with the same budgets.

``scan_mode`` is constant in both modes and is held by case analysis.
``scan_en`` is held low in functional mode only. In shift mode the tester
drives it like the scan inputs, with the same budgets (4000 ps at the top
pin, 4500 ps at the partition pin, 0 ps minimum), so that its tree to the
``SE`` pin of every scan flip-flop and clock gate is timed for setup and
hold on the step between shift and capture.

In the top ``scan_en`` also reaches the APB slave's chain and its two clock
gates, which shift on ``pclk``. It therefore has an input delay on both
clocks, and each endpoint is timed against the clock that it shifts on. The
same wires seen from the other clock are a crossing to the timer, with the
core period bound and no hold check of the ``clk`` and ``pclk`` handshake. They
take a bound of one shift period (10 ns) in its place, because the endpoint
is already timed against its own clock. With an input delay on ``clk``
alone the APB chain's enables would be timed only as a crossing, and would
fail its bound by about 4.3 ns and have no hold check.

The flow's constraint files time both controls against the core clock, at 0 ps at the top pin and 100 ps at the partition pin, so that
layout builds a buffer tree for them. These two maximum figures are not
budgets. The minimum of 0 ps is the shift mode's, so the partition's hold
repair sees the same ``scan_en`` paths as its sign-off. The top's flow
leaves both controls untimed from the placement repair on (Floorplan and
power plan, Placement).

Release 3.0 measurement
-----------------------

The budgets above were first derived for release 1.0 at 889 ps. For 800 ps
every partition pin was measured again in the tile by
``scripts/budget_measure.py``, from the pin slacks that ``make
period-groups`` writes for the partition alone and for the flat tile. At a
partition pin both time the same paths inside the partition, so the real
delay outside is the budget plus the partition's slack minus the flat slack
for setup, and the budget plus the flat slack minus the partition's slack
for hold. The worst pin of each group decides, and its budget adds 20 ps
for the tap spread and the margin, rounded away from zero to 5 ps.

The 2.0 tile timed at 800 ps (Speed grade record) showed the 2.0 budgets
15 to 80 ps more pessimistic than the tile at most groups, and the
partition alone 72 ps short at the segment inputs that the tile met. The
budgets were set from the 3.0 trial tile of commit 8152514, with the LVT
spine delay stage (Clocking, Spine trees) and the top's functional scan
budget of 100 ps. The scan rows were measured on the 200 ps scan budget
and are given here less 100 ps.

===================================== ====== ============= ============
Ports                                 Check  Measured (ps) Budget (ps)
===================================== ====== ============= ============
``seg_*`` inputs                      SS max 421.8         445
``seg_*`` inputs                      FF min -12.2         -35
``drain_ready``                       SS max 444.1         470
``drain_ready``                       FF min -0.2          -25
``seg_ready`` and ``drain_*`` outputs SS max 523.6         545
``seg_ready`` and ``drain_*`` outputs FF min -1.6          -25
spine inputs                          SS max 422.3         445
spine inputs                          FF min 29.9          0
spine outputs                         SS max 533.3         555
spine outputs                         FF min -19.7         -40
``scan_in``                           SS max 406.3         430
``scan_in``                           FF min 10.4          -10
``scan_out``                          SS max 475.5         500
``scan_out``                          FF min 23.9          0
===================================== ====== ============= ============

The spine inputs keep their hold budget of 0 ps, which leaves 29.9 ps
against the measurement, 9.9 ps more than the spread and the margin. The
measurement reads the flows' own parasitics, not sign-off's.

Partition budgets
-----------------

The partition's constraints give exactly these delays, which release 3.0
derived again for 800 ps (Release 3.0 measurement below). The functional
ports have the same budgets in shift mode.

==================================================== =================== ==================== =====
Ports                                                Input min, max (ps) Output min, max (ps) Mode
==================================================== =================== ==================== =====
``seg_*`` but ``seg_ready``                          -35, 445            --                   both
``drain_ready``                                      -25, 470            --                   both
``seg_ready``, ``drain_*`` but ``drain_ready``       --                  -25, 545             both
``verdict_*``, ``desc_credit``, ``quota``            0, 445              --                   both
``desc_valid``, ``desc_data``, ``drop_*``, ``pages`` --                  -40, 555             both
``scan_in``, ``scan_out``                            -10, 430            0, 500               func
``scan_in``, ``scan_en``, ``scan_out``, ``rst_n``    0, 4500             0, 4500              shift
==================================================== =================== ==================== =====

In functional mode ``rst_n`` is bounded by a maximum delay of one core
period (800 ps) to the partition's reset synchronizer. The top bounds its own part to the partition
pin by the same figure, which can delay the release of reset by one more
cycle and is allowed by the Interface specification, Resets.

The present layout against these budgets
----------------------------------------

The partition's sign-off run of commit daeedca meets every budget, with
setup +40.5 ps at SS and hold +6.1 ps at FF. Its worst setup end is a scan
input in functional mode (``scan_in[0]`` into
``u_writer.write_data[185]$_DFF_P_/SI``), and its worst hold end a segment
input (``seg_data[16]`` into ``u_writer.in_data[16]$_DFF_P_/D``). The top,
timed with the partition's views, signs off with +34.6 and +9.2 ps, and both
levels timed flat give +34.57 and +9.25 ps (Checks, Flat timing).
