Partition clock insertion delay
===============================

The top's H-tree reaches a partition's clock pin about 378 ps after the
die's clock pin at SS (placement estimate), and the specification allows
595 ps to any flip-flop across both levels. The partition's own tree took
263 to 318 ps at SS, so it had to come down to about 200 ps. The flow's
final report gives one range for registers and memories together, and that
latest arrival (318 ps) was a memory's.

Cause
-----

The tree was six levels of RVT ``BUFx4`` to ``BUFx12``, and each level cost
40 to 50 ps of cell delay at SS. The wires added only about 30 ps in all.
The latest clock pin of the routed partition, a page memory's, was reached
through this path:

::

   clkbuf_0_clk        BUFx12_ASAP7_75t_R  cell 39.3 ps  at the clk pin
   clkbuf_1_0_0_clk    BUFx12_ASAP7_75t_R  cell 43.9 ps  centre
   clkbuf_3_2_0_clk    BUFx12_ASAP7_75t_R  cell 42.4 ps
   clkbuf_4_2_0_clk    BUFx12_ASAP7_75t_R  cell 42.4 ps
   clkbuf_5_8__f_clk   BUFx4_ASAP7_75t_R   cell 64.1 ps  slew 70 ps
   memory_clock_buffer_7 BUFx12_ASAP7_75t_R cell 69.0 ps  page memory, 337 ps late

The tree builder already places a root buffer at the pin and runs one
trunk to the centre. Neither a larger leaf cluster (64 sinks), a higher
slew aim (50 ps), a longer buffer distance (100 um) nor a cluster diameter
of 40 um changed the number of levels or moved the latest register by more
than 2 ps. The depth is set by the tree builder, so the delay of each level
had to fall instead.

Fix
---

The tree is built from ``BUFx12f`` and ``BUFx16f`` of the SLVT flavour, and
each memory's own clock buffer is an SLVT ``BUFx16f``. At SS these cost
about 25 to 30 ps a level against 45 for the RVT ``BUFx12``. SLVT is loaded
from the import on, and every SLVT cell but these two is barred, so no
repair can swap logic to SLVT. The floorplan's own timing repair sets no
list of barred cells, and in the first full run it swapped 254 cells to
SLVT there, so a hook now sets the list ahead of it. The tree adds 133 SLVT
cells, 0.5% of the partition's cells.

The tries below ran the clock tree stage alone on one synthesized netlist.
The figures are mid arrivals (the mean of the early and late arrival with
the 5% derates) with placement parasitics, after the repair of the tree
stage.

================================== ================== ============ ============ ====
Clock cells                        Registers, SS (ps) Memories, SS Hold buffers Depth
================================== ================== ============ ============ ====
RVT ``BUFx8`` and ``BUFx12``       281.5 to 308.4     305 to 321   588          6
LVT ``BUFx12f`` and ``BUFx16f``    186.6 to 205.9     219 to 245   561          6
SLVT, memory buffers RVT           156.5 to 175.2     199 to 218   505          6
SLVT, memory buffers SLVT          156.5 to 178.3     173 to 189   493          6
================================== ================== ============ ============ ====

The LVT tree met the target only just, with the memories still 55 ps after
the registers' mean, so SLVT was taken. The RTL changed between these tries
and the full run below, and the tree of the new netlist has five levels.

Result
------

The full flow ran from synthesis to the views on 4 threads in under two
minutes. Arrivals are from the pin to the registers, with extracted
parasitics:

========================== ================= ================= ================= =================
Figure                     Before, SS        After, SS         Before, FF        After, FF
========================== ================= ================= ================= =================
earliest register          263.0 ps          146.6 ps          139.7 ps          94.6 ps
mean of the registers      275.0 ps          152.1 ps          147.7 ps          99.7 ps
latest register            307.0 ps          165.7 ps          163.1 ps          115.4 ps
memories                   286.4 to 318.4 ps 160.7 to 172.1 ps 154.0 to 170.8 ps 104.4 to 118.9 ps
tree depth                 6 levels          5 levels          --                --
clock buffers              198 and 10        123 and 10        --                --
========================== ================= ================= ================= =================

The figures before are those of the routed partition of the second and
third sign-off runs, on the RTL of that time. After routing the partition
had no detailed route violation, one global route edge one track over, setup
+44.2 ps at SS, hold +9.2 ps at FF and 1,053 hold buffers (64.7 um2, 1.7% of
the cell area) in the flow's final report.

Not checked here: the insertion delay across both levels, which the top's
own latency check measures, and the top's spine taps, whose delay chain was
sized to the old partition tree and now comes about 120 ps late at SS.
