Integration notes
=================

These notes are for the chip integration team. They list what the tile
expects of its neighbours and what it hands over. Port formats, registers
and ordering rules are in the Interface specification.

Shared core reset
-----------------

``rst_n`` must reset the packet processor's and the queue manager's
interfaces to this tile together with the tile itself. Both sides then
restart from the same state:

- The packet processor numbers the packets of each port from tag 0 again,
  as the tile does. Verdicts in flight when the reset starts are lost, and a
  verdict that arrives in the first cycle after ``rst_n`` rises is discarded.
- The queue manager empties its descriptor slots and expects a full credit
  count again. The tile's credit count returns to 16 (register ``CREDITS``).
  Credits returned on ``desc_credit`` while ``rst_n`` is low are ignored.
- The buffer transfer engine drops pages that were in transfer. Beats that
  were offered but not taken before the reset are not offered again.

``rst_n`` must be held low for at least four ``clk`` cycles with ``clk``
running. A shorter pulse can reach some of the nine reset synchronizers and
miss others, so that one partition restarts its tags while the others do
not.

A core reset of the tile alone, without its neighbours, is not supported. The
tags would fall out of step with the packet processor, and the queue manager
would be credited twice for slots that are still full.

``presetn`` may be asserted alone. It resets only the APB slave and leaves
the traffic running.

Credits
-------

The tile holds one credit for each free descriptor slot of the queue
manager. The reset value of 16 assumes 16 slots. A queue manager with a
different slot count must have ``CREDITS`` written before traffic starts.
Each cycle with ``desc_credit`` high returns one credit, so the queue manager
returns credits one at a time. The credit loop must cover its round trip to
keep one descriptor a cycle flowing. With the tile's two output and input
registers and the wire across the die, 16 credits cover a round trip of up
to 16 cycles.

Descriptor order
----------------

Descriptors of one port can leave in any order, including two packets of
one channel. The queue manager must restore any order it needs from the
port, tag and channel that each descriptor carries.

Pages at the buffer transfer engine
-----------------------------------

The engine receives each forwarded page as one to four beats, beat 0 first,
with ``drainN_last`` on the page's last beat. Pages of one packet can arrive
in any order and interleave with other packets' pages. The engine must place
each page by port, channel, tag and page index. The byte count of a packet
comes with its descriptor, which can arrive before or after the packet's last
page.

A forwarded packet can still be truncated by the tile when it runs out of
pages or passes 9,216 bytes. The engine then sees one beat with
``drainN_abort`` high after the packet's last page. It must discard the
packet's pages, and no descriptor follows. A port sends its abort beats in
the order of the truncations, so the engine holds a truncated packet's
pages until the abort beats of the packets truncated before it have been
sent, each after the pages that were queued when the drain took it.

Clock, scan and pins
--------------------

``clk`` enters at the southwest corner of the tile, where the chip's clock
spine arrives. The tile's clock tree is built from that pin. ``pclk`` enters
on the west edge. Scan shift runs at 100 MHz on both clocks, with
``scan_mode`` and ``scan_en`` high, through 36 chains whose numbering is
given in the Interface specification. A pattern's capture cycle runs with
``scan_mode`` high and ``scan_en`` low. From release 1.1 every clock gate
takes its test enable from ``scan_en``, so the gates are open while the
chains shift and follow their functional enables in capture, where release
1.0 held them open through ``scan_mode``. A test program written for 1.0
must model the gates again, because flops behind a gate whose enable is low
keep their value in capture. Segment and drain pins of ports 0 to 3
lie on the south edge and those of ports 4 to 7 on the north edge, each
within its partition's span. Verdict and descriptor pins lie on the east
edge and APB, resets and scan on the west edge.

Reading the release
-------------------

The APB register ``REVISION`` (0x300) reads 0x0000_0301 in release 3.1:
the major number in bits 15:8 and the minor number in bits 7:0. Releases
3.0 and earlier do not list 0x300, so a read there ends with
``apb_slverr`` high and zero data, which tells them apart from 3.1 and
later. Read it once the core is out of reset, because any access while the
core is in reset also ends with ``apb_slverr``. ``SCRATCH`` (0x304) holds
eight bits with no other effect, keeps its value through an APB reset and
clears with the core reset. It is meant for a test of the APB path at
bring-up.

Changes from release 3.0
------------------------

Release 3.1 adds ``REVISION`` and ``SCRATCH`` and repairs two faults of the
partition. A verdict sent one or two cycles before a start no longer acts
on the new packet: it is stray, as the Interface specification has it. The
drain now takes each bank's queued pages in turn, so a page waits for at
most the other pages of its bank, where a high-numbered page could wait as
long as traffic lasted. The commit unit now requests abort beats in the
order of the truncations and releases log entries in turn, where it took
the lowest entry of each, so an abort beat of a truncated forwarded packet
could wait as long as packets on lower entries kept being truncated, and
the engine held that packet's pages meanwhile. Both levels are laid out
again in the outline of release 3.0 at the same period, so the hand-off's
views, spare lists and timing figures are new, and the pins stand where
they were. ``REVISION`` reads 0x301 with and without the abort repair, so
the hand-off's commit tells the two layouts apart.

Changes from release 2.0
------------------------

Release 3.0 is the 1.25 GHz grade of the tile: ``clk`` has a period of
800 ps at SS, against 889 ps in release 2.0, with the same uncertainties
and the same external delays in picoseconds (Timing budgets, Top-level
budgets). ``pclk`` and the shift mode keep 100 MHz. Release 2.0 stays the
1.125 GHz grade and is rebuilt from commit 484d3b1.

The RTL is that of release 2.0, and the equivalence check proves it equal
at every output in every cycle from reset. The outline of both levels and
the rules that place the pins are those of 2.0, so the tile is a drop-in
for 2.0's. The layout was run again, so every view is new: the LEF, the
Liberty model of each corner, the GDS, the netlists and the SPEF of both
levels, and none can be mixed with those of 2.0.

The tile draws 540.14 mW on the workload at 800 ps, against 503.48 mW at
889 ps in release 2.0 (432.1 against 447.6 pJ a cycle), and its static drop
is 1.44% of the supply. The clock's insertion delay and the hand-off views
of 3.0 are given below.

The top's functional budget of its scan pins is 100 ps in place of 200 ps.
These pins carry no data in functional mode, and the figure only keeps the
chain ends timed.

Each level holds spare cells for metal-only changes (Partition clock tree,
routing and views, Spare cells). The hand-off lists them with their places
(``spares/L_spares.tsv``). A change that uses them must keep every other
net as routed, and a spare flop that gets a function leaves its scan chain
in place. The spare flops are on the scan chains, and every chain now
starts and ends on an ungated flop, so scan patterns must be generated from
the 3.0 netlists.

Changes from release 1.1
------------------------

Release 2.0 recovers area and power. The function is the same: the
equivalence check proves the RTL of 2.0 equal to that of release 1.1 at
every output of the partition and of the top, in every cycle from reset,
with ``scan_en`` low. The layout was run again from the new netlists, so
every view is new and none can be mixed with those of 1.1: the LEF, the
Liberty model of each corner, the GDS, the netlists and the SPEF of both
levels.

The partition and the top are smaller. The channels between partitions
(10.368 um), the margins and the spine strip keep their sizes.

============== ================================ ================================
Level          Release 1.1                      Release 2.0
============== ================================ ================================
``ibw_port``   151.200 x 123.120 um             150.336 x 122.580 um
               (18,615.7 um2)                   (18,428 um2)
``ibw_top``    647.136 x 294.300 um             643.680 x 293.220 um
               (190,452 um2)                    (188,740 um2)
============== ================================ ================================

Pins are placed by rule from the die edges, the die centre and the
partitions, with no typed coordinates, so most of them move with the
outline. Their edges, layers and order are unchanged. The south die edge
and the southwest corner stay in place.

======================================== ===========================================
Pins                                     Move from release 1.1
======================================== ===========================================
partition, data bits under the west      none (the west pair of page macros stands
channel                                  at the west core edge)
partition, data bits under the east      0.864 um west, with the east core edge
channel
partition, other ``seg_*`` and           0.432 um west, with the die centre
``drain_*``
partition, spine edge (``clk`` in its    0.432 um west, with the die centre, and
middle, the others beside it)            0.54 um south, with the edge
top, ``segN_*`` and ``drainN_*``         over the partition pin that they reach,
                                         so by the partition pin's move plus
                                         0.864 um west for each column east of
                                         the first (N mod 4); ports 4 to 7 also
                                         1.08 um south, with the north edge
top, east edge (``verdict_*``,           3.456 um west, with the edge, and about
``desc_*``)                              0.54 um south, centred on the strip
top, west edge (APB, resets, scan)       about 0.54 um south, centred on the strip
top, ``clk``                             none
======================================== ===========================================

The scan chains are stitched anew and ordered by clock gate (Partition
clock tree, routing and views, Scan chain order), so the flops of every
chain and their order differ from release 1.1, and scan patterns must be
generated from the 2.0 netlists. The test controls work as in 1.1, but
``scan_en`` is now timed in shift mode. Its input budget is 4.0 ns at the
top's pin on ``clk`` and on ``pclk`` and 4.5 ns at the partition pin, with
a minimum of 0 ns, and sign-off checks its paths to every clock gate's
test enable and every scan flip-flop's ``SE`` for setup and hold on the
step between shift and capture.

Hand-off views
--------------

``make handoff`` collects the views below into ``build/handoff`` from the
build that sign-off passed, and runs no layout step. Releases 2.0 and 3.0
hand off the base layouts, with no ECO, and release 3.1 the partition's
base layout and the top after its ECO stage. The read-back and insertion
figures of this section come from ``make handoff`` in the build of the
release run of commit 89919cf. Earlier releases' figures are in their
release run records. The folder's
``manifest.tsv`` lists each file with its kind, level, mode, corner and
SHA-256, and its header names the commit and both sign-off verdicts. The
GDS, the partition's LEF and the partition's Liberty are checked against the
files that sign-off read, by their hashes in its report, and both routed
DEFs likewise, so a view cannot come from a layout that was run again.

=============================== ====================================================== =====================
File                            Content                                                Corner, mode
=============================== ====================================================== =====================
``gds/ibw_top.gds``             top with the eight partitions merged                   any
``gds/ibw_port.gds``            partition                                              any
``lef/ibw_top.lef``             abstract of the routed top                             any
``lef/ibw_port.lef``            abstract of the routed partition                       any
``lib/ibw_top_C.lib``           top timing model                                       SS, TT, FF
``lib/ibw_port_C.lib``          partition timing model                                 SS, TT, FF
``netlist/L.v``                 routed netlist that sign-off timed and compared in LVS any
``netlist/L.pg.v``              the same with supply connections                       any
``spef/L_C.spef``               sign-off's extraction                                  SS, TT, FF
``sdc/L_M_C.sdc``               stand-alone constraints                                every mode and corner
``budgets/L_ports.tsv``         port delays of both modes                              any
``budgets/budgets.rst``         the Timing budgets chapter                             any
``reports/htree_taps_C.txt``    clock arrival at the H-tree's taps                     SS, FF
``reports/clock_latency_C.txt`` clock arrival at every flop of the tile                SS, FF
``spares/L_spares.tsv``         spare cells for metal-only changes: instance, cell,    any
                                lower left corner (um) as placed, orientation, group
``readback.txt``                the read-back described below                          every mode and corner
=============================== ====================================================== =====================

L is ``ibw_top`` or ``ibw_port``, M is ``func`` or ``shift`` and C is the
corner. The standard cell and memory Liberty of the kit are listed in the
manifest by path, not copied. The memories have a typical view only, which
serves every corner with the derate that the constraints set on them.

Constraints
~~~~~~~~~~~

The project's constraints measure every port budget from the clock arrival
at one register of the level, the register nearest the mean arrival of its
clock, and they source a helper of the sign-off tool to find it. The
hand-off SDC needs neither. ``scripts/handoff_sdc.py`` inlines the sourced
files with their comments, so the written reason of every exception stays,
takes the register that the signed-off session chose at the corner from
that session's own SDC, and moves each port delay by that register's clock
arrival on the hand-off netlist and parasitics: the late arrival for a
``-max`` delay and the early arrival for a ``-min`` delay, as the sign-off
timer applies a reference pin. The delays are then plain delays against the
clock at its port, valid at their corner only, and the register's name and
arrivals stand in a comment. Times are in ps and loads in fF. Timers differ
in how they read a reference pin. The router's timer takes the early arrival
for an output's setup check, which read 20 ps less setup slack at the
partition's outputs than sign-off, so the resolved form is the one handed
over.

Read-back
~~~~~~~~~

``make handoff-readback`` reads the folder alone in a fresh session of the
sign-off timer for each level, mode and corner: the kit's Liberty named in
the manifest, the partition's model at the top, the netlist, SPEF and SDC.
It fails on a file that is missing, a cell that does not link, a loaded net
without parasitics, a warning while the SDC is read, a register without a
clock, a combinational loop and an unconstrained endpoint other than one that
holds a constant, an input that drives nothing or one bounded by a max delay
alone. It then compares the slack
of every endpoint with sign-off's and fails where the sets of endpoints
differ or a slack is more than 2 ps apart. ``make handoff-readback-bad``
shows that it fails on the partition's functional SDC at SS without the setup
uncertainty line (25 ps of setup slack) and without the ``-max`` output
delay of the spine edge (73 setup endpoints lost, which the timer does not
report as unconstrained).

Read back from the hand-off folder of commit 89919cf, slacks in ps:

======== ===== ====== =============== =========== ============== ========== ============ =====
Level    Mode  Corner Setup, sign-off Setup, read Hold, sign-off Hold, read Endpoints    Apart
======== ===== ====== =============== =========== ============== ========== ============ =====
ibw_port func  SS     0.68            0.72        33.65          33.65      12068, 12066 0.04
ibw_port func  TT     83.95           83.92       20.84          20.84      12068, 12066 0.03
ibw_port func  FF     121.76          121.83      11.05          11.05      12068, 12066 0.06
ibw_port shift SS     4851.43         4851.47     33.65          33.65      17638, 17638 0.04
ibw_port shift TT     5029.24         5029.21     20.84          20.84      17638, 17638 0.03
ibw_port shift FF     5122.15         5122.09     11.05          11.05      17638, 17638 0.06
ibw_top  func  SS     1.08            1.27        34.48          34.31      13706, 13687 0.19
ibw_top  func  TT     76.15           76.03       21.10          21.10      13706, 13687 0.11
ibw_top  func  FF     112.07          112.02      10.83          10.83      13706, 13687 0.05
ibw_top  shift SS     94.67           94.67       34.48          34.31      18126, 18111 0.19
ibw_top  shift TT     307.92          307.92      21.10          21.10      18126, 18111 0.11
ibw_top  shift FF     423.42          423.42      10.83          10.83      18126, 18111 0.05
======== ===== ====== =============== =========== ============== ========== ============ =====

Endpoints counts the setup and the hold endpoints, the same as sign-off's.
Apart is the largest difference in ps at any one endpoint of the mode and
corner, setup or hold.

Clock insertion
~~~~~~~~~~~~~~~

The chip's clock spine must balance the tile's ``clk`` pin against the
insertion delay from that pin to the flops. Flat timing of the signed-off
build, midway between the early and late derates, gives:

======== ========= ========= ========= ===============
Corner   Min (ps)  Mean (ps) Max (ps)  Latest, derated
======== ========= ========= ========= ===============
SS       479.8     497.8     550.2     589.0
FF       320.1     333.2     392.8     419.9
======== ========= ========= ========= ===============

The figures cover all 47,483 flops of the tile, the spare flops included
(``make clock-latency`` in the release run of commit 89919cf; the mean is
weighted from the report's means for the spine and each partition).
``reports/clock_latency_C.txt`` in the hand-off folder holds them by
partition and spine.

The timing models start their clock at the ``clk`` pin with no source
latency, and carry the tile's own tree. ``pclk`` has its own short tree and
needs no balance with ``clk``.

Boundary conditions
~~~~~~~~~~~~~~~~~~~

The views assume what sign-off assumed:

- Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives
  4 fF. The Liberty models are written without the driving cell, so the
  chip's own drivers count once.
- The port budgets are those of the Timing budgets chapter, measured from
  the clock arrival at the reference register (``budgets/L_ports.tsv`` holds
  them per port, mode and clock; in the top's shift mode ``scan_en`` has one
  row against ``clk`` and one against ``pclk``). A chip that gives a port
  less time than its budget must time it flat.
- ``rst_n`` and ``presetn`` are asynchronous outside test mode, bounded to
  one core period on their way to the reset synchronizers, with no hold
  check. The APB crossings between ``pclk`` and ``clk`` are bounded the same
  way.
- The router's model writer leaves path exceptions with ``-to`` or
  ``-through`` out of the top's timing model, so the model is tighter than
  the layout on those paths (the crossings between ``pclk`` and ``clk``).
- In shift mode both clocks run at 100 MHz with ``scan_mode`` high, and
  ``scan_en`` is high while the chains shift and low in a pattern's capture
  cycle. In functional mode both are held low. Sign-off holds
  ``scan_mode`` constant in each mode and ``scan_en`` low in functional
  mode, and times ``scan_en`` in shift mode on both clocks against the
  budget given in Changes from release 1.1. A chip that drives it later
  must time it flat.
