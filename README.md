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

**Release 1.1, built from commit 88876c5.** Release 1.1 is an engineering
change on the routed layouts of release 1.0 (commit daeedca): every clock
gate now takes its test enable from `scan_en` instead of `scan_mode`, so
the gates are open while the chains shift and follow their functional
enables in a pattern's capture cycle (Design review, G8). The RTL of 1.0
is unchanged, and its layout scripts changed in comments only: the release
run rebuilt both routed DEFs of 1.0 with the same SHA-256. The change is a patch in `eco/`, which
`make` applies to a copy of the sources, and a metal-only edit of both
routed databases (`doc/eco.rst`): no cell was added, moved, resized or
removed. One uninterrupted run of `make -k signoff` in a clean clone of
commit 88876c5 beside the locked limits, with an empty build folder,
rebuilt release 1.0 to GDS, applied both ECOs and gave SIGNOFF PASS at the
release bars for the ECO'd `ibw_port` and `ibw_top`, with their `frozen`
checks applied against the released layouts and their main figures within
2% of `runs/signoff.csv`. Every project check passed in the same run, the
scan capture test among them, and `make handoff` with its read-back passed
in the same build. The run is recorded in `runs/release_1_1.rst` and the
change in `runs/eco_gate_test_enable.rst`. Release 1.0 is recorded in
`runs/release.rst`. `make signoff-1.0` keeps its own sign-off, which was
not run for release 1.1.

## Targets and results

Every figure below comes from the release run of commit 88876c5 unless its
row names another run. Sign-off compared its main figures with
`runs/signoff.csv`, written for the ECO configurations by whole sign-off
runs of their own without the release bars, and found each within 2%.

| Target | Limit | Measured | Run at 88876c5 | State |
| --- | --- | --- | --- | --- |
| Partition sign-off (`ibw_port`, ECO'd) | SIGNOFF PASS at the release bars | SIGNOFF PASS, 30 checks passed, `frozen` included | `signoff run signoff/ibw_port_eco.toml --release` | closed |
| Top sign-off (`ibw_top`, ECO'd) | SIGNOFF PASS at the release bars | SIGNOFF PASS, 31 checks passed, `frozen` and `levels` included | `signoff run signoff/ibw_top_eco.toml --release` | closed |
| Metal-only change | no cell added, removed, moved or resized; ports, pins, outline, placement, base layers and clock tree as released | 0 at both levels; `frozen` 7 of 7 items at both levels | sign-off `frozen` and `goals` | closed |
| Nets rerouted | at most 200 a level | 136 (partition), 108 (top) | sign-off `frozen` | closed |
| Slack beside release 1.0 | within 5 ps of 1.0 | partition setup +41.1 ps (1.0: +40.5), hold +6.1 ps (+6.1); top setup +34.6 ps (+34.6), hold +9.1 ps (+9.2) | sign-off `slack` and `goals` | closed |
| Scan capture | gates follow their enables in capture; fails on release 1.0 | every captured value as expected at both levels; gates observed with the enable low 5 of 166 (partition), 0 of 101 (spine); seen to open for a changing flop 56 of 166 and 81 of 101; both levels of 1.0 fail | `make check-capture-ibw_port check-capture-ibw_top` and their `-bad` twins | closed; few gates observable, see open items |
| Locked limits, with the outline | project copies equal the lock; die at most 18,616 um2 and 190,453 um2 | equal at both levels; 18,615.7 um2 and 190,452 um2 | sign-off `lock` and `goals` | closed |
| Record | main figures within 2% of `runs/signoff.csv` | within 2% at both levels | sign-off `record` | closed |
| Core clock, partition | 889 ps at SS, setup and hold met | setup +41.1 ps (SS), hold +6.1 ps (FF) | partition sign-off `slack` | closed |
| Core clock, top (partition views) | as above | setup +34.6 ps (SS), hold +9.1 ps (FF) | top sign-off `slack` | closed |
| Flat timing, both levels | no negative slack, both modes, SS and FF | func setup +34.59 ps (SS), hold +9.10 ps (FF); shift setup +100.08 ps (SS) | `make flat-timing` on sign-off's netlists and parasitics | closed |
| Tap arrivals | within 15 ps at SS and FF | 6.9 ps (SS), 4.9 ps (FF) | `make htree-taps-routed-eco-ibw_top` | closed |
| Insertion delay, any flop of both levels | at most 595 ps | 524.5 ps (SS), 357.2 ps (FF) | `make clock-latency` on sign-off's parasitics | closed |
| Skew, flops of both levels | at most 100 ps | 54.8 ps (SS), 49.8 ps (FF) | `make clock-latency` | closed |
| Hand-off views | every view from the signed-off build, read back alone | 87 manifest entries (39 views in the folder, 48 kit Liberty files by path); every endpoint of both levels, modes and corners within 0.22 ps of sign-off | `make handoff`, `make handoff-readback`, `make handoff-readback-bad` | closed |
| Clock gating | every bank of about 8 flops that load together | 166 gates, 4,586 of 4,952 flops (92.6%) per partition; 101 gates, 4,040 of 4,263 flops (94.8%) in the spine | `scripts/gate_share.py` on the synthesized netlists of db8d336 (RTL unchanged since but for the test enables) | closed |
| Line rate per port | at least 200 Gb/s | 200.96 Gb/s | bench `workload`, top sign-off | closed |
| Commit latency | at most 12 cycles | 9 cycles | bench `workload`, top sign-off | closed |
| Mutants | 85% of 30, 70% of 20 | partition 28 of 30, 19 of 20; top 28 of 30, 20 of 20 | sign-off `mutants` at both levels, on the patched RTL | closed |
| Coverage | 90% of lines and branches | partition 99.8% and 96.0%; top 100% and 94.9% (release 1.0: 99.6% and 100% of branches) | sign-off `coverage`, on the patched RTL | closed; see open items |
| SLVT cells | at most 28% | 2.00% (partition), 1.84% (tile) | `make check-cell-mix-ibw_port check-cell-mix-ibw_top` | closed |
| Hold buffers | under 10% of cell area | 4.43% (partition), 4.05% (tile) | as above | closed |
| Static drop | 1% partition, 2% top | 0.32% (partition), 1.28% (top) | sign-off `ir` | closed |
| Power on the workload | reported | 62.3 mW a partition, 504.0 mW the tile with its eight partitions (69.3 mW and 565.7 mW before gating, `runs/power.rst`) | sign-off `power` | closed |
| Partition utilization | 54% at the start | 54% of the netlist sets the outline, 57.3% as routed | `make settings-ibw_port`, partition sign-off | closed |
| Outline | about 2.2:1, two rows of four | 647.136 x 294.300 um, 2.199:1 | `make check-floorplan-ibw_top` | closed |
| Channels between partitions | at most 12 um | 10.368 um | `make check-floorplan-ibw_top` | closed |
| Cells, partition | estimate 22,000 (locked ceiling 44,000 planned) | 23,912 after synthesis of the patched RTL, 29,492 as routed | partition sign-off `size`; `make tile-cells-eco` | closed; planned size corrected to 24,000 |
| Cells, spine | estimate 15,000 (locked ceiling 30,000 planned) | 18,671 after synthesis of the patched RTL, 29,680 in the top as routed | top sign-off `size`; `make tile-cells-eco` | closed; planned size corrected to 18,600 |
| Cells, whole tile as placed | estimate 191,000 | 265,616 logic cells without fill and taps, as in release 1.0 (Cells as placed) | `make tile-cells-eco` on the routed DEFs | open against the estimate; planned size corrected to 210,400 after synthesis and 265,600 as placed |
| Macros | 80 | 80 (ten in each partition) | `make tile-cells-eco` | closed |
| Scan | four chains per partition and four in the spine, each in one clock domain | 36 chains shift their patterns on the signed-off netlists | `make check-scan-ibw_port check-scan-ibw_top` | closed |
| Four-state outputs after reset | no control output unknown | none unknown for 500 cycles, on the patched RTL | `make check-xstate` | closed |

The estimates of 22,000 cells a partition and 15,000 in the spine were made
before the RTL. The gated RTL at `CONTEXTS` = 8 synthesizes to about 24,000
and 18,600 cells (`runs/synthesis_contexts.rst`), which are the corrected
planned sizes, and the tile to 210,352 after synthesis (sign-off's count over
all levels), so about 210,400. The layout adds 22% to the partition, mostly
hold buffers (2,777) and timing repair buffers, and 60% to the spine, whose
added cells are mostly port buffers and repair buffers on the wires that
join the die edge, the spine and the partitions (Cells as placed, Spine).
The tile as placed holds 265,616 logic cells, which is the corrected planned
size as placed. The ECO added none.

## Open items

- The memories have typical-only Liberty with a 10% derate, so every timing
  and power figure through them is an estimate.
- Descriptor order is free, also within one channel, because ends and
  verdicts share the log's one write port (Interface specification, Packet
  flow). The integration notes ask the queue manager to restore any order
  it needs.
- Scan patterns observe few clock gate enables. Since release 1.1 the gates
  follow their enables in capture, but every bank keeps its load condition
  in its own logic, so a gate left open changes no captured value: the
  capture test observes 5 of 166 gates in a partition and none of the
  spine's 101 with the enable low (Checks, Scan capture). Such a fault only
  costs power. The path from `scan_en` to the gates' test enables is not
  timed, as the flops' scan enables were not in release 1.0.
- Surviving mutants of the patched RTL. The partition's draw leaves mutants
  12 (the chain's register file written on the falling edge), 31 (the reset
  value of a context's current page, read only after a start loads it) and
  97 (the drain's slot turn); the top's draw leaves mutant 7 (a page-store
  write enable stuck high, which a check bound inside each partition finds
  in `make bench`) and 19 (the chain register file's write enable stuck
  high, which rewrites the last word with its own value). The reasons are
  in the Verification plan (Mutants). There is no formal proof of any.
- Branch coverage fell from 99.6% and 100% in release 1.0 to 96.0% (partition)
  and 94.9% (top). The hold branch of a gated bank runs only while its gate
  is open and its load condition is false, which in 1.0 happened in test
  mode, where every gate was open. With the gates following their enables
  those branches are no longer reached by the bench.
- The drain can leave a closed page waiting for tens of cycles while a walk
  holds the chain's read port. The line rate is met, and a third open page
  in the drain would remove the wait.
- The bench's twelve runs take 23 to 41 s against the 40 s guidance, which
  sign-off notes when the machine is loaded.
- The partition budgets leave 14 to 20 ps of the 20 ps allowed for spread
  and margin on three groups (`drain_ready` setup, port and spine output
  hold) in the routed layout of release 1.0 (Timing budgets).
- The router's own timer reads the shift mode up to 15 ps more pessimistic
  than sign-off, and the flat timing check, which runs in it, shows that
  (`tools/README.rst`). The hand-off read-back uses sign-off's timer.
- The power figure before gating comes from earlier benches on the ungated
  layouts (`runs/power.rst`).
- Eight buffers of the `scan_mode` tree drive nothing after the ECO and stay
  in place, so that no released cell moves (`runs/eco_gate_test_enable.rst`).

## RTL freeze

The RTL is frozen. It last changed at commit dd150a1 and is the same in the
clean sign-off run of commit db8d336 and in release 1.0 (commit daeedca).
Later RTL changes need a reason from a report, a review or a failing test,
and are made as engineering changes: release 1.1 changes the RTL only
through `eco/gate_test_enable.patch`, which `make` applies to a copy.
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
| `make -k signoff` | release 1.0 rebuilt to GDS, the ECO of release 1.1 on both levels, sign-off of the ECO'd levels at the release bars against `runs/signoff.csv` (`SIGNOFF_BARS= SIGNOFF_RECORD=--record` renews the record) and the project's own checks on them |
| `make -k signoff-1.0` | release 1.0 rebuilt to GDS, its own sign-off and checks |
| `make eco-ibw_port eco-ibw_top` | the ECO'd layouts alone (`doc/eco.rst`) |
| `make handoff` | the hand-off views in `build/handoff/` from the signed-off ECO'd build, with their manifest and read-back |
| `make tile-cells`, `make tile-cells-eco` | the tile's cells, and the logic cells of both levels by kind, as released and as ECO'd |
| `make model` | the Murphi models of the page protocol (outside CI) |

## Documents

The specification is `doc/specification.rst`, with the ports and registers
in `doc/interface.rst`, the units in `doc/partition.rst` and `doc/spine.rst`,
the floorplan in `doc/floorplan.rst`, the clock tree in `doc/clocking.rst`,
the budgets in `doc/budgets.rst`, the cells as placed in `doc/cells.rst` and
the integration notes in `doc/integration.rst`, and the engineering changes in `doc/eco.rst`. The review table is `doc/design_review.rst`, the test
plan `doc/verification.rst`, the models `doc/models.rst` and the project's
own checks `doc/checks.rst`. Runs are recorded in `runs/`.
