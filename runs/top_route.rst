Top level from the H-tree to the merged GDS
===========================================

The placed top with its scripted H-tree was taken through repair, routing,
fill and the GDS merge on 6 threads, with the routed partition's views and
layout. A first timing check after the tree, without repair, read a setup
miss of -247.6 ps at SS and hold misses of -49.5 ps (SS) and -33.4 ps (FF).

Setup miss after the tree
-------------------------

The miss was on a clk to pclk crossing into the APB slave, but its path did
not start at a register. It ran from the scan input of the last chain, whose
flops are the APB slave's pclk flops, to the scan input of one of them:

::

   Startpoint: scan_in[35] (input port clocked by clk)
   Endpoint: u_spine.u_apb.apb_rdata[15]$_DFFE_PP_
                           200.00  906.71 ^ input external delay
                           889.00  889.00   max_delay
                                  -247.58   slack (VIOLATED)

With the tree built, a port delay counts from the reference register's clock
arrival, 706.7 ps here. The crossing bound is given with
``-ignore_clock_latency``, which drops the latency of the launching and
capturing clock pins but keeps that arrival, so a path from a clk port into
a pclk flop was held to one core period from 906.7 ps. The same bound caught
``scan_mode`` (-214.0 ps into ``apb_rdata`` through the reset bypass) and
``scan_en`` (-112.9 ps into the APB reset synchronizer). The register
crossings themselves met the bound with room to spare: +573.8 ps from
``u_regs.response_data`` to ``u_apb.apb_rdata`` and +131.0 ps from
``u_apb.hold_addr`` to ``u_regs.response_data``.

The bound is as intended for the handshake. The fault is that the ends of the
last chain are timed against clk although the chain shifts on pclk. The scan
input's setup check on the flop has no condition on the scan enable, so the
path is timed in functional sign-off too, and in shift mode a 4,000 ps
input delay on a clk port against the 889 ps bound cannot be met. The fix is
to time ``scan_in[35]`` and ``scan_out[35]`` against pclk in both mode
constraints. The layout was run with that change in a copy of the top's
constraints. ``scan_en`` and ``scan_mode`` are constant in every mode that
is signed off and are timed in the flow's constraints only to get a buffer
tree, so the repair after the tree leaves their paths untimed.

Hold misses after the tree
--------------------------

The hold misses were on the verdict input registers at the east edge
(``u_spine.u_verdict.arrive_*``). Their ports have a minimum delay of 0 ps
from the spine's mean clock arrival, and the registers sit right behind the
pins. Repair after the tree put 70 hold buffers in front of them in the
spine strip. After global routing the repair added 78 more, the worst ends
being the same inputs and scan inputs of spine flops.

Test controls
-------------

With the routed partition's views in place of the placed abstract, the
placement also timed ``scan_mode`` through each partition's reset bypass
(-204.1 ps into ``u_port7`` on the placed top). ``scan_en`` and ``scan_mode``
are therefore left untimed from the placement repair on, in every stage of
the layout. The electrical repair still buffers them.

Routed top
----------

Global routing on M2 to M7 used 5.0% of the tracks with no overflow. The
H-tree is on M6 and M7 except for the via stacks at its buffer pins (for
example 157.1 um of ``htree_trunk_0`` on M6 and 148.9 um of the clock input
on M7). Detailed routing ended with 0 violations. The whole flow from the
synthesized netlist to the merged GDS takes about 1.5 minutes on 6 threads,
and the merged GDS holds the eight copies of the partition's own layout.

============================== ============ ============ ============ ============
Figure                         After tree,  Placed       Global       Routed,
                               no repair                 route        extracted
============================== ============ ============ ============ ============
setup WNS at SS                -247.6 ps    +14.0 ps     +23.2 ps     +30.2 ps
setup TNS at SS                -15,703 ps   0 ps         0 ps         0 ps
hold WNS at SS                 -49.5 ps     +45.9 ps     +21.1 ps     +15.6 ps
hold WNS at FF                 -33.4 ps     +18.5 ps     -1.9 ps      -5.1 ps
hold TNS at FF                                                        -47.1 ps
global route overflow          0            0            0            0
router violations                                                     0
cells                                       22,913                    24,037
cell area                                   3,184.3 um2               3,397.2 um2
hold cells                                                            199, 0.40% of
                                                                      the cell area
============================== ============ ============ ============ ============

The first column is the earlier check after the tree. The placed column has
ideal clocks and estimated wires. The last two use the partition's views of
its latest routed run.

The 20 hold misses at FF are all segment inputs of the partitions, the worst
``seg1_bytes[0]`` and ``seg5_bytes[0]``:

::

   Startpoint: seg1_bytes[0] (input port clocked by clk)
   Endpoint: u_port1 (rising edge-triggered flip-flop clocked by clk)
                           306.54  306.54   clock network delay (propagated)
                             1.64  308.18 v seg1_bytes[0] (in)
                           189.84  189.84   clock network delay (propagated)
                           115.49  313.33   library hold time
                                    -5.06   slack (VIOLATED)

These nets are plain wires of about 6 um from the pin to the partition pin,
and no row lies between, so the top has nowhere to pad them. Their slack
follows the spine's mean clock arrival, from which the port delays count,
against the partition's input registers: three routed runs read +4.0, -2.9
and -5.1 ps at FF. Timed flat with both levels' parasitics, these inputs
miss by up to 12.5 ps at the partition's input registers
(``u_writer.in_bytes``, ``u_writer.in_end``), which the partition's tree
clocks about 40 ps after its mean, behind a data path of about 45 ps. With
rows in the margins the top can buffer and pad these ports, which closes hold
(see the record of port buffers in the top's margins).

Clock tree
----------

The routed taps arrive within 5.7 ps at SS (275.3 to 280.9 ps) and 4.3 ps
at FF (185.5 to 189.8 ps). On extracted wires the taps come about 100 ps
earlier than the placement's estimate of 378 ps.

Timed flat across both levels, the insertion delay to the latest flop is
559.0 ps at SS and 337.4 ps at FF, and the skew between all 43,617 flops is
64.8 ps at SS and 31.0 ps at FF. Both are midway between the early and late
derates. With the late derate alone the latest flop reads 596.8 ps at SS.

The chain of four delay buffers ahead of each spine tree was set for a
partition tree of 263 to 318 ps at SS. A later routed run of the partition
with SLVT clock buffers brought its tree to 147 to 172 ps at SS (99.8 ps
mean at FF), so the spine's registers come late against the partitions'
and the port-edge inputs lose setup. On the trial layout with rows in the
margins and those views, the chain's length gave:

======================== ============== ============== ==============
Delay stages per spine   Setup WNS      Hold WNS       Hold cells
tap                      at SS (ps)     at FF (ps)
======================== ============== ============== ==============
4 (sign-off)             -99.0
2                        -8.9           +11.4          1,710
1                        +19.6          +1.0           424
======================== ============== ============== ==============

One stage (``HTREE_SPINE_DELAY_STAGES = 1``) suits the partition's new tree.
With no stage the H-tree script held the spine's clock net against the tree
builder, which left 1,890 sinks on one buffer. The script no longer holds
that net, and the case was not run again.

First sign-off run
------------------

``signoff run signoff/ibw_top.toml --only timing,layout`` took 19 min 40 s
on 6 cores, with the committed constraints and the partition's own views.
A first attempt had failed power, IR drop and parasitics, because each
H-tree net carried the name of the buffer that drives it, which a written
netlist cannot hold. The nets now end in ``_out``, and the layout was built
again with no other change.

The second run passed placement, parasitics, corners, grid, macros,
routing, power, IR drop, clocks, sdc, constrained and exceptions, and failed
two checks:

::

   fail setup/func/SS: -0.14312 ns (at least 0), scan_in[35] to
        u_spine.u_apb.apb_rdata[5]$_DFFE_PP_/SI
   fail setup/shift/SS: -3.9431 ns (at least 0), scan_in[35] to
        u_spine.u_apb.apb_rdata[5]$_DFFE_PP_/SI
   fail output_setup/shift/SS: -3.5266 ns (at least 0),
        u_spine.u_apb.hold_wdata[7]$_DFFE_PP_/QN to scan_out[35]
   fail hold/func/FF: -0.007671 ns (at least 0), seg1_bytes[0] to
        u_port1/seg_bytes[0]; 55 of 11104 endpoints miss, by 0.1511 ns in all
   fail hold/func/TT: -0.00018 ns (at least 0), seg1_bytes[0] to
        u_port1/seg_bytes[0]; 2 of 11104 endpoints miss
   fail port_buffers: 4440 ports meet logic with no buffer or pad between

The setup misses are the ends of the last scan chain, timed against clk
under the crossing bound, as found after the tree. The hold misses and the
missing port buffers are the segment and drain ports that run as plain
wires into the partitions. Both have a proposed cure: the last chain's ends
timed against pclk, and a core that reaches into the margins (see the record
of port buffers in the top's margins).

========================== ================ ================
Sign-off figure            Value            Limit
========================== ================ ================
clock latency at SS        531.7 ps         595 ps
clock skew                 42.8 ps          100 ps
port skew                  24.0 ps          44.5 ps
clock slew at TT           25.7 ps          60 ps
static IR drop             1.46%            2%
power                      563.5 mW
cell area                  3,397.2 um2
========================== ================ ================

Sign-off counts only the spine's registers in the clock figures, so the
insertion delay and skew across both levels come from the project's own
check above. Power counts each partition with the 69.19 mW of its own run.

Not checked
-----------

The proposed constraints were timed on the routed top outside sign-off
only: +30.2 ps of setup at SS in functional mode and +111.0 ps in shift mode.
The flat timing of the data paths is a diagnosis and not a check of the
project.
