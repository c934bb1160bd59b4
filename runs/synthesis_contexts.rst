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

Recount with clock gates
------------------------

The gated RTL of commit dd150a1 was synthesized again at 8 and 16
contexts, with the same script and settings as above on eight threads
(``make -f tools/tools.mk synth-ibw_port``; the run at 16 reads a copy of
the package with ``CONTEXTS`` changed and writes to a folder of its own).
The gate and flop counts come from ``scripts/gate_share.py`` on each
netlist.

========== ======= ===== ===== ================ ========= ============================
CONTEXTS   Cells   Flops Gates Flops behind one Area um2  Slack estimate at synthesis
========== ======= ===== ===== ================ ========= ============================
16         25,879  5,411 182   4,996 (92.3%)    9,538     +1 ps
8          23,990  4,952 166   4,586 (92.6%)    9,251     +2 ps
========== ======= ===== ===== ================ ========= ============================

Every bank keeps its load condition in its own logic (Specification,
Clocks and resets), so the gates remove no enable multiplexer. The counts
are 837 cells higher at 8 contexts and 729 at 16 than in the first
synthesis above, which also predates later fixes to the RTL. Most of the
difference is the gates, their enables and the reset fan-out behind the
reset synchronizer's bypass cell. The count
at 8 is still the nearest to the estimate of 22,000, and ``CONTEXTS``
stays 8. This recount decided it.

The spine, synthesized flat in the top from the same commit, has 18,573
cells with 4,263 flops, of which 4,040 (94.8%) stand behind its 101 gates.

The planned sizes are corrected to these counts: about 24,000 cells for a
partition and 18,600 for the spine after synthesis, or about 210,500 for
the tile, against the estimates of 22,000, 15,000 and 191,000. The counts
after layout are in the README.
