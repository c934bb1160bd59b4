Power before and after clock gating
===================================

Sign-off's power check reads the activity of the bench's ``workload`` run
on the final netlist, every port at line rate for about 11,950 ns at
0.889 ns, and gives the average power at TT in functional mode from the
sign-off extraction.

The figures before gating come from the last signed-off layouts without
clock gates, rebuilt in separate checkouts of commit c54ac9c (partition)
and 0fb95ca (top) on four threads with the gated design's bench copied in,
and judged by ``signoff run ... --only power``. The partition used the
bench of commit e0b71ae and the top that of commit 7532506. Both run the
same workload traffic as the final bench. The final bench itself cannot run
on the ungated design, because it also requires the drain's outputs to hold
while ``drainN_valid`` is low, which only the gated output register does.
As a cross-check, the partition's trial at commit 8f11c79 with the bench of
e0b71ae gave 62.32 mW, as the clean run does with the final bench.

The figures after gating are from the clean run of ``make signoff`` at
commit db8d336 (Sign-off record).

Partition
---------

============================== ============== ============== ==========
Group (mW, TT)                 Before gating  After gating   Change
============================== ============== ============== ==========
clock network                  3.29           2.44           -26%
sequential (flops, gates)      7.40           1.90           -74%
combinational                  2.32           1.75           -24%
memories                       56.25          56.23          0%
total                          69.26          62.32          -10.0%
logic alone                    13.01          6.09           -53%
energy of the workload (nJ)    827.9          743.7          -10.2%
============================== ============== ============== ==========

The gates take the clock off 92.6% of the partition's flops in every cycle
in which their bank does not load, so the flops' internal power falls by
three quarters. The clock tree drives 166 gates and the few free flops in
place of every flop, and the toggling behind the enable multiplexers stops
with the flops that hold. The memories' power follows their accesses and
does not change. It is an estimate, since their views state power only as
far as their Liberty does.

Top
---

The top's figure counts the spine, the H-tree and the top's other cells,
and adds the power of each partition from the partition's own sign-off run
(``levels``), which it reports as macro power. The rows below are the top's
own cells, the total less the eight partitions.

============================== ============== ============== ==========
Group (mW, TT)                 Before gating  After gating   Change
============================== ============== ============== ==========
clock network                  2.83           1.49           -47%
sequential (flops, gates)      5.67           1.17           -79%
combinational                  3.01           2.79           -7%
top's own cells                11.52          5.46           -53%
tile, with eight partitions    565.68         504.01         -10.9%
============================== ============== ============== ==========

The tile's figure before gating is that of the top's sign-off run at commit
0fb95ca with its own bench, whose partitions came from the sign-off run at
c54ac9c. In the rebuilt checkout of 0fb95ca the partition had no sign-off
run of its own, so that run reported the top's own cells alone.
