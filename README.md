# Aegirine-IBW

Aegirine-IBW is the ingress page writer of one deep-buffer router tile. It
takes a 256-bit segment per cycle from each of eight 200G MAC ports, writes
every packet into 128-byte pages before its length or drop verdict is known,
and holds the pages until the packet processor's verdict arrives. Forwarded
pages go to the buffer transfer engine and a descriptor goes to the queue
manager, while dropped pages return to the free pool. The design is built in
ASAP7 at 1.125 GHz (889 ps at SS, 0.63 V, 100 C). Eight hardened `ibw_port`
partitions, each with ten SRAM macros, stand in two rows around the `ibw_spine`
logic of the top level `ibw_top`. Clock gates stand in front of 92.6% of each
partition's flops and 94.8% of the spine's.

![Placed top level](doc/images/ibw_top_placed.png)

**Release 1.0, built from commit daeedca.** One uninterrupted run of
`make -k signoff` in a clean clone of commit daeedca beside the locked
limits, with an empty build folder, rebuilt both levels to GDS and gave
SIGNOFF PASS at the release bars for `ibw_port` and for `ibw_top` (nothing
open, the lock compared, the main figures within 2% of `runs/signoff.csv`).
Every project check then passed in the same run, and `make handoff` with its
read-back passed in the same build. `signoff/pending` is empty. The run is
recorded in `runs/release.rst`, and the hand-off views and the boundary
conditions that they assume are in the integration notes
(`doc/integration.rst`).

## Targets and results

Every figure below comes from the release run of commit daeedca unless its
row names another run. Sign-off compared its main figures with
`runs/signoff.csv`, the record written by the clean run of commit db8d336,
and found each within 2%. The layouts are the same as that run's (the routed
DEFs of both levels have the same hashes).

| Target | Limit | Measured | Run at daeedca | State |
| --- | --- | --- | --- | --- |
| Partition sign-off (`ibw_port`) | SIGNOFF PASS at the release bars | SIGNOFF PASS, 29 checks passed | `signoff run signoff/ibw_port.toml --release` | closed |
| Top sign-off (`ibw_top`) | SIGNOFF PASS at the release bars | SIGNOFF PASS, 30 checks passed, levels included | `signoff run signoff/ibw_top.toml --release` | closed |
| Locked limits, with the outline | project copies equal the lock; die at most 18,616 um2 and 190,453 um2 | equal at both levels; 18,615.7 um2 and 190,452 um2 | sign-off `lock` and `goals` | closed |
| Record | main figures within 2% of `runs/signoff.csv` | within 2% at both levels | sign-off `record` | closed |
| Core clock, partition | 889 ps at SS, setup and hold met | setup +40.5 ps (SS), hold +6.1 ps (FF) | partition sign-off `slack` | closed |
| Core clock, top (partition views) | as above | setup +34.6 ps (SS), hold +9.2 ps (FF) | top sign-off `slack` | closed |
| Flat timing, both levels | no negative slack, both modes, SS and FF | func setup +34.57 ps (SS), hold +9.25 ps (FF); shift setup +100.11 ps (SS) | `make flat-timing` on sign-off's netlists and parasitics | closed |
| Tap arrivals | within 15 ps at SS and FF | 7.0 ps (SS), 4.9 ps (FF) | `make htree-taps-routed-ibw_top` | closed |
| Insertion delay, any flop of both levels | at most 595 ps | 523.1 ps (SS), 356.1 ps (FF) | `make clock-latency` on sign-off's parasitics | closed |
| Skew, flops of both levels | at most 100 ps | 53.4 ps (SS), 48.8 ps (FF) | `make clock-latency` | closed |
| Hand-off views | every view from the signed-off build, read back alone | 85 files; every endpoint of both levels, modes and corners within 0.15 ps of sign-off | `make handoff`, `make handoff-readback`, `make handoff-readback-bad` | closed |
| Clock gating | every bank of about 8 flops that load together | 166 gates, 4,586 of 4,952 flops (92.6%) per partition; 101 gates, 4,040 of 4,263 flops (94.8%) in the spine | `scripts/gate_share.py` on the synthesized netlists of db8d336 (RTL unchanged since) | closed |
| Line rate per port | at least 200 Gb/s | 200.96 Gb/s | bench `workload`, top sign-off | closed |
| Commit latency | at most 12 cycles | 9 cycles | bench `workload`, top sign-off | closed |
| Mutants | 85% of 30, 70% of 20 | partition 29 of 30, 19 of 20; top 29 of 30, 20 of 20 | sign-off `mutants` at both levels | closed |
| Coverage | 90% of lines and branches | partition 99.8% and 99.6%; top 100% and 100% | sign-off `coverage` | closed |
| SLVT cells | at most 28% | 2.00% (partition), 1.84% (tile) | `make check-cell-mix-ibw_port check-cell-mix-ibw_top` | closed |
| Hold buffers | under 10% of cell area | 4.43% (partition), 4.05% (tile) | as above | closed |
| Static drop | 1% partition, 2% top | 0.32% (partition), 1.28% (top) | sign-off `ir` | closed |
| Power on the workload | reported | 62.3 mW a partition, 504.0 mW the tile with its eight partitions (69.3 mW and 565.7 mW before gating, `runs/power.rst`) | sign-off `power` | closed |
| Partition utilization | 54% at the start | 54% of the netlist sets the outline, 57.3% as routed | `make settings-ibw_port` (810fb6d), partition sign-off | closed |
| Outline | about 2.2:1, two rows of four | 647.136 x 294.300 um, 2.199:1 | `make check-floorplan-ibw_top` | closed |
| Channels between partitions | at most 12 um | 10.368 um | `make check-floorplan-ibw_top` | closed |
| Cells, partition | estimate 22,000 (locked ceiling 44,000 planned) | 23,974 after synthesis, 29,492 as routed | partition sign-off `size`; `make tile-cells` | closed; planned size corrected to 24,000 |
| Cells, spine | estimate 15,000 (locked ceiling 30,000 planned) | 18,560 after synthesis, 29,680 in the top as routed | top sign-off `size`; `make tile-cells` | closed; planned size corrected to 18,600 |
| Cells, whole tile as placed | estimate 191,000 | 265,616 logic cells without fill and taps: 207,876 synthesized cells and 57,740 added by the layout (22,678 hold buffers, 10,005 port buffers, 13,824 timing repair buffers and rebuilt cells, 3,877 electrical repair buffers, 4,485 clock tree, H-tree and memory clock buffers, 2,023 scan enable buffers, 840 tie cells and 8 `drain_ready` delay buffers); 22,932 tap cells and 428,991 fill and decap cells apart | `make tile-cells` on the routed DEFs (Cells as placed) | open against the estimate; planned size corrected to 210,400 after synthesis and 265,600 as placed |
| Macros | 80 | 80 (ten in each partition) | `make tile-cells` | closed |
| Scan | four chains per partition and four in the spine, each in one clock domain | 36 chains shift their patterns on the signed-off netlists | `make check-scan-ibw_port check-scan-ibw_top` | closed |
| Four-state outputs after reset | no control output unknown | none unknown for 500 cycles | `make check-xstate` | closed |

The estimates of 22,000 cells a partition and 15,000 in the spine were made
before the RTL. The gated RTL at `CONTEXTS` = 8 synthesizes to about 24,000
and 18,600 cells (`runs/synthesis_contexts.rst`), which are the corrected
planned sizes, and the tile to 210,352 after synthesis (sign-off's count over
all levels), so about 210,400. The layout adds 22% to the partition, mostly
hold buffers (2,777) and timing repair buffers, and 60% to the spine, whose
added cells are mostly port buffers and repair buffers on the wires that
join the die edge, the spine and the partitions (Cells as placed, Spine).
The tile as placed holds 265,616 logic cells, which is the corrected planned
size as placed.

## Open items

- The memories have typical-only Liberty with a 10% derate, so every timing
  and power figure through them is an estimate.
- Descriptor order is free, also within one channel, because ends and
  verdicts share the log's one write port (Interface specification, Packet
  flow). The integration notes ask the queue manager to restore any order
  it needs.
- With the clock gates held open by `scan_mode` in capture, no scan pattern
  observes a gate's enable (Design review, G8).
- Surviving mutants. The partition's draw leaves mutants 12 (the chain's
  register file written on the falling edge) and 97 (the drain's slot
  turn), which no pin can show for the reasons given in the Verification
  plan (Mutants). There is no formal proof of either. The top's draw leaves
  mutant 7, a page-store write enable stuck high, which only rewrites the
  word that the drain has just read; a check bound inside each partition
  finds it in `make bench` and `make bench-checks-bad`. Control mutant 94
  of the spare-entry search is now caught by `log_full`, by the general
  descriptor check rather than by its own start count, and only because the
  refill frees entries in a mixed order.
- The drain can leave a closed page waiting for tens of cycles while a walk
  holds the chain's read port. The line rate is met, and a third open page
  in the drain would remove the wait.
- The bench's twelve runs take 35 to 41 s against the 40 s guidance, which
  sign-off notes when the machine is loaded.
- The partition budgets leave 14 to 20 ps of the 20 ps allowed for spread
  and margin on three groups (`drain_ready` setup, port and spine output
  hold) in the routed layout (Timing budgets).
- The router's own timer reads the shift mode up to 15 ps more pessimistic
  than sign-off, and the flat timing check, which runs in it, shows that
  (`tools/README.rst`). The hand-off read-back uses sign-off's timer.
- The power figure before gating comes from earlier benches on the ungated
  layouts (`runs/power.rst`).

## RTL freeze

The RTL is frozen. It last changed at commit dd150a1 and is the same in the
clean sign-off run of commit db8d336 and in release 1.0 (commit daeedca).
Later RTL changes need a reason from a report, a review or a failing test.
The outline that the layout gives at the partitions' 54% utilization is
647.136 um wide and 294.300 um high (190,452.1 um2) for the top, with
partitions of 151.200 x 123.120 um (18,615.7 um2), and it is now among the
locked limits.

## Building

The project needs the installed `signoff` command, which is the project's
sign-off, and the tools named in `tools/README.rst`, whose command lines live
in `tools/tools.mk`. Everything else is in this repository and builds from a
clean checkout into `build/`.

| Command | Result |
| --- | --- |
| `make ci` | the test command that continuous integration runs (`.ci/run`): the bench, mutants, the partition through placement with its checks, equivalence, early sign-off of both levels, the reference model and the project's own checks |
| `make bench`, `make bench-four-state` | every testbench run in each simulator, with the checks bound inside the partitions |
| `make gds-ibw_port views-ibw_port` | the partition to GDS, LEF and Liberty |
| `make gds-ibw_top` | the top level to the merged GDS |
| `make -k signoff` | every level rebuilt to GDS, sign-off of both levels at the release bars against `runs/signoff.csv` (`SIGNOFF_BARS= SIGNOFF_RECORD=--record` renews the record) and the project's own checks |
| `make handoff` | the hand-off views in `build/handoff/` from the signed-off build, with their manifest and read-back |
| `make tile-cells` | the tile's cells, and the logic cells of both levels by kind |
| `make model` | the Murphi models of the page protocol (outside CI) |

## Documents

The specification is `doc/specification.rst`, with the ports and registers
in `doc/interface.rst`, the units in `doc/partition.rst` and `doc/spine.rst`,
the floorplan in `doc/floorplan.rst`, the clock tree in `doc/clocking.rst`,
the budgets in `doc/budgets.rst`, the cells as placed in `doc/cells.rst` and
the integration notes in `doc/integration.rst`. The review table is `doc/design_review.rst`, the test
plan `doc/verification.rst`, the models `doc/models.rst` and the project's
own checks `doc/checks.rst`. Runs are recorded in `runs/`.
