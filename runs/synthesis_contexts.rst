First synthesis and the choice of CONTEXTS
==========================================

The partition was synthesized at the slow corner from commit 19b2a58, first
with ``CONTEXTS`` at the planned 16 and then at 8, with the same script and
settings (RVT and LVT cells, registers kept, four threads). The plan asks
for the value within 8 to 32 that comes nearest to 22,000 cells.

========== ======= ===== ========= ====== ====== ============================
CONTEXTS   Cells   Flops Area um2  RVT    LVT    Slack estimate at synthesis
========== ======= ===== ========= ====== ====== ============================
16         25,150  5,378 9,436     92.6%  7.4%   +7 ps
8          23,153  4,927 9,138     93.1%  6.9%   +6 ps
========== ======= ===== ========= ====== ====== ============================

Both counts include the ten macros. The area includes about 6,000 um2 of
macros, so the standard cells take about 3,400 um2 at 16 contexts and 3,130
at 8. Most of the difference is the context table and the channel fields of
the log and drain. Any larger value moves further from the estimate, so
``CONTEXTS`` is 8. No SLVT cell was needed.

The slack figures are the synthesis tool's own estimate of the layout and
rest on the macros' typical-only Liberty, so they are estimates. Before
buffering, one AND gate drove the 32 write-mask pins of the log macro and the
worst path read -305 ps. Placement buffers that net, and the placed
partition met setup (see the placement record).

The spine was synthesized flat in the top with the partitions as black
boxes: 18,391 cells with 4,263 flops, against the plan's estimate of about
15,000.
