Timing budgets
==============

Every port of ``ibw_top`` has a budget from the requirements, and every
port of the partition ``ibw_port`` has a budget derived here from the top's
budgets and the floorplan. A budget is a port delay in the SDC, counted from
the mean clock arrival at the registers of its own level (``at_mean_arrival``
in the constraints), so the two levels are joined at the partition pin and
not at a clock pin.

The core clock ``clk`` has a period of 889 ps with 25 ps of setup and 8 ps
of hold uncertainty, which leaves 864 ps for a path between registers.
``pclk`` has a period of 10 ns. Every ``-min`` delay is 0 ps at both levels,
because no hold window is given, so hold repair at a partition port must fit
inside the partition's part of the budget.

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

The derivation rests on the following figures. Wire and cell delays are
estimates at the slow corner from the platform's wire resistance and
capacitance (32 ohm and 0.17 fF per um) and the slow Liberty, and are to be
replaced by the layout's own figures.

============================================ ============ ===================
Item                                         Value        Source
============================================ ============ ===================
tap arrival spread between the top's and     15 ps        requirements, clock
a partition's registers                                   tree
top port buffer and wire from the top pin    20 ps        estimate
to the partition pin right under it
flip-flop clock to output                    55 ps        estimate
repeated wire                                0.5 ps/um    estimate, a buffer
                                                          every 100 um
distance from a partition's spine edge to    300 um       floorplan
the farthest spine register
distance from the west edge to the farthest  640 um       floorplan
partition
============================================ ============ ===================

Port edge
---------

Segments and drain beats enter and leave on the partition's port edge. Each
partition pin lies right under its top pin at the die edge, so the top adds
only its port buffer and a few micrometres of wire. The partition budget is
the top budget plus that 20 ps and the 15 ps by which the partition's
registers may be clocked later than the top's. That gives 355 + 20 + 15 =
390 ps for the inputs and 400 + 20 + 15 = 435 ps for the outputs. The
partition keeps 474 ps for an input and 429 ps for an output, which is ample
for a port register right behind the pin.

Spine edge
----------

Verdicts, descriptors, credits, the quota and the drop events run between a
partition register at its spine edge and a spine register in the spine strip,
up to 300 um away. The whole path has 864 ps. The spine's part is estimated
at 225 ps (55 ps clock to output, 150 ps of repeated wire, 5% derate and the
15 ps tap spread), and the partition's part at about 60 ps from pin to port
register. The remaining time is shared so that the spine, whose wires follow
the floorplan, gets the larger share. The partition's inputs and outputs at
the spine edge have a budget of 550 ps, so the spine gets 550 ps from its
register to the partition pin, or from the pin to its register, which is
about 2.4 times its estimate. The partition keeps 314 ps from its pin to its
first register, and from its last register to its pin.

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

The partition's sign-off configuration carries these figures, and its
constraints give exactly these delays.

=========================================== ========== =========== ========
Ports                                       Input (ps) Output (ps) Mode
=========================================== ========== =========== ========
``seg_*``, ``drain_*``                      390        435         both
``verdict_*``, ``desc_credit``, ``quota``   550        --          both
``desc_valid``, ``desc_data``, ``drop_*``,  --         550         both
``pages``
``scan_in``, ``scan_out``                   550        550         func
``scan_in``, ``scan_out``, ``rst_n``        4500       4500        shift
=========================================== ========== =========== ========

In functional mode ``rst_n`` is bounded by a maximum delay of 889 ps to the
partition's reset synchronizer. The top bounds its own part to the partition
pin by the same figure, which can delay the release of reset by one more
cycle and is allowed by the Interface specification, Resets.
