# Aegirine-IBW

Aegirine-IBW is the ingress page writer of one deep-buffer router tile. It
takes a 256-bit segment per cycle from each of eight 200G MAC ports, writes
every packet into 128-byte pages before its length or drop verdict is known,
and holds the pages until the packet processor's verdict arrives. Forwarded
pages go to the buffer transfer engine and a descriptor goes to the queue
manager, while dropped pages return to the free pool. The design is built in
ASAP7. Release 2.0 runs at 1.125 GHz (889 ps at SS, 0.63 V, 100 C), and
release 3.0, in progress, is its 1.25 GHz grade (800 ps at SS) in the same
outline. Eight hardened `ibw_port`
partitions, each with ten SRAM macros, stand in two rows around the `ibw_spine`
logic of the top level `ibw_top`. Clock gates stand in front of 92.6% of each
partition's flops and 94.8% of the spine's, and since release 2.0 a bank's
gate is its only hold.

![Placed top level](doc/images/ibw_top_placed.png)

**Release 2.0, built from commit 484d3b1.** Release 2.0 recovers area and
power from release 1.1 (commit 88876c5) without changing the function. The
gated banks lose the hold logic that repeated their gate's load condition,
and the spine's banks without a reset lose the reset term of their gate's
enable first (Design review, A2). A new layout of both levels follows: the
partition is sized from 54% of the new netlist, the scan chains keep each
clock gate's flops together, the hold repair aims at a target for each
path group that its measured change allows, the partition's clock tree
takes clusters of up to 30 um, and `scan_en` is timed in the shift mode.
The 2.0 RTL is proved equal to release 1.1's at every output
(`make equivalence-release`). One uninterrupted run of `make -k signoff` in
a clean clone of commit 484d3b1 beside the locked limits, with an empty
build folder, built both levels to GDS and gave SIGNOFF PASS at the release
bars for `ibw_port` and `ibw_top`, with `lock` (the locked bench included),
`goals` and `record` applied. Every project check passed in the same run,
and `make handoff` with its read-back passed in the same build. An earlier
release run at a733c35 passed sign-off and the checks but its hand-off
stopped on `scan_en`'s two clocks, which 484d3b1 fixed; later commits change
only documents. The runs are recorded in `runs/release_2_0.rst`, and 1.1
and 2.0 stand side by side in `runs/area_recovery.rst`.

**Release 3.0, in progress, is not released.** Release 2.0 stays the
release and rebuilds from commit 484d3b1 (`git checkout 484d3b1`, then
`make -k signoff` in a clean clone beside the locked limits). Release 3.0
closes both levels at 800 ps with the RTL of 2.0, in 2.0's outline and pin
positions, and adds spare cells for metal-only changes. Its state, the
levers and the figures are in `runs/speed_grade.rst` and in the table
Release 3.0 below. What remains before its release is in Open items.

Releases 1.0 and 1.1 rebuild from their commits: `git checkout daeedca`
(1.0) or `git checkout 88876c5` (1.1), then `make -k signoff` in a clean
clone beside the locked limits of their time. Release 1.1's sign-off
configurations, ECO patch and edit script live only at 88876c5.

## Targets and results

Every figure below comes from the release run of commit 484d3b1 unless its
row names another run. Sign-off compared its main figures with
`runs/signoff.csv`, written by the record run of commit 5d79f37 without the
release bars, and found each within 2%. Release 1.1's figure follows in
brackets where it changed.

| Target | Limit | Measured | Run at 484d3b1 | State |
| --- | --- | --- | --- | --- |
| Partition sign-off (`ibw_port`) | SIGNOFF PASS at the release bars | SIGNOFF PASS, 29 checks passed | `signoff run signoff/ibw_port.toml --release` | closed |
| Top sign-off (`ibw_top`) | SIGNOFF PASS at the release bars | SIGNOFF PASS, 30 checks passed, `levels` included | `signoff run signoff/ibw_top.toml --release` | closed |
| Locked limits and bench | project copies equal the lock, bench included | equal at both levels | sign-off `lock` | closed |
| Record | main figures within 2% of `runs/signoff.csv` | within 2% at both levels | sign-off `record` | closed |
| Cells after synthesis | below 1.1: 23,912 (partition), 18,671 (top) | 22,292 and 12,401 | sign-off `size`, `goals` | closed |
| Cells as placed | below 1.1: 29,492 and 29,680 | 27,181 and 22,978; tile 240,426 (265,616) | sign-off `goals`; `make tile-cells` | closed |
| Die area | below 1.1: 18,615.7 and 190,452 um2; locked ceilings 18,616 and 190,453 | 18,428.2 um2 (150.336 x 122.580 um) and 188,739.8 um2 (643.680 x 293.220 um) | sign-off `goals` | closed |
| Power on the workload | below 1.1: 62.3 mW a partition, 504.0 mW the tile | 62.18 mW and 503.48 mW | sign-off `power`, `goals` | closed |
| Equivalence to release 1.1 | every output in every cycle from reset | proved equal: partition from reset at `scan_mode` 0 and 1; top register by register at `scan_mode` 0 and from reset at 1; `scan_en` 0; the planted bad input fails | `make equivalence-release`, `make equivalence-release-bad` | closed |
| Core clock, partition | 889 ps at SS, setup and hold met | setup +20.1 ps (+41.1) at SS, hold +11.6 ps (+6.1) at FF | partition sign-off `slack` | closed |
| Core clock, top (partition views) | as above | setup +23.8 ps (+34.6), hold +13.8 ps (+9.1) | top sign-off `slack` | closed |
| Flat timing, both levels | no negative slack, both modes, SS and FF | func setup +37.75 ps (SS), hold +11.87 ps (FF); shift setup +127.89 ps (SS), hold +11.87 ps (FF) | `make flat-timing` on sign-off's netlists and parasitics | closed |
| `scan_en` in the shift mode | timed to every SE and test-enable pin, both clocks | timed, setup and hold met at both levels (top: pclk as well as clk) | sign-off `slack` in shift mode | closed |
| Tap arrivals | within 15 ps at SS and FF | 7.1 ps (SS), 5.5 ps (FF) | `make htree-taps-routed-ibw_top` | closed |
| Insertion delay, any flop of both levels | at most 595 ps | 516.9 ps (SS), 353.6 ps (FF) | `make clock-latency` | closed |
| Skew, flops of both levels | at most 100 ps | 53.0 ps (SS), 57.1 ps (FF) | `make clock-latency` | closed |
| Scan capture | every gate observed with its enable low, or listed; fails on release 1.0 | observed 96 of 166 (5) in the partition, 100 of 101 (0) in the spine, 770 of 1,328 partition gates in the top; the rest listed with reasons (Checks, Scan capture); both levels of 1.0 fail | `make check-capture-ibw_port check-capture-ibw_top` and their `-bad` twins | closed |
| Hand-off views | every view from the signed-off build, read back alone | every level, mode and corner read back within 2 ps of sign-off; both planted bad hand-offs fail | `make handoff` (it runs `handoff-readback` and `handoff-readback-bad`) | closed |
| Release run | one uninterrupted `make -k signoff` and `make handoff` in a clean clone | 484d3b1: passed (a733c35: hand-off stopped, fixed) | `runs/release_2_0.rst` | closed |
| Line rate per port | at least 200 Gb/s | 200.96 Gb/s | bench `workload`, top sign-off | closed |
| Commit latency | at most 12 cycles | 9 cycles | bench `workload`, top sign-off | closed |
| Mutants | 85% of 30, 70% of 20 | partition 27 of 30, 19 of 20; top 28 of 30, 20 of 20 | sign-off `mutants` | closed; survivors open (Verification plan, Mutants) |
| Coverage | 90% of lines and branches | partition 99.8% and 99.6% (96.0%); top 100% and 100% (94.9%) | sign-off `coverage` | closed |
| SLVT cells | at most 28% | 1.74% (partition), 1.70% (tile) | `make check-cell-mix-ibw_port check-cell-mix-ibw_top` | closed |
| Hold buffers | under 10% of cell area | 3.52% (4.43%) in the partition, 3.25% (4.05%) in the tile | as above | closed |
| Static drop | 1% partition, 2% top | 0.34% (partition), 1.34% (top) | sign-off `ir` | closed |
| Partition utilization | 54% at the start | 54% of the 2.0 netlist sets the outline (53.7% after snapping to the grid), 56.7% as routed | `make settings-ibw_port`, partition sign-off | closed |
| Outline | about 2.2:1, two rows of four | 643.680 x 293.220 um, 2.195:1 | `make check-floorplan-ibw_top` | closed |
| Channels between partitions | at most 12 um | 10.368 um | `make check-floorplan-ibw_top` | closed |
| Macros | 80 | 80 (ten in each partition) | `make tile-cells` | closed |
| Scan | four chains per partition and four in the spine, each in one clock domain | 36 chains shift their patterns on the signed-off netlists | `make check-scan-ibw_port check-scan-ibw_top` | closed |
| Four-state outputs after reset | no control output unknown | none unknown for 500 cycles | `make check-xstate` | closed |

The tile's estimate of 191,000 cells was made before the RTL. Synthesis of
the 2.0 RTL gives 190,737 cells over the nine parts (sign-off's count over
all levels is 190,684), against 210,405 for 1.1, and the tile as placed holds
240,426 logic cells (Cells as placed). The partition's layout adds 22% to
its synthesized cells and the top's 85%, mostly port buffers and the repair
buffers on the wires between the spine's logic and the partitions.

## Release 3.0

Release 3.0 is the 1.25 GHz grade: `clk` at 800 ps at SS in 2.0's outline
and pin positions, with the RTL of 2.0 and spare cells in both levels. It
is not released: its release run has not been made. The figures come
from the record run without the release bars in a clean clone of commit
869caf7 (partition, which later commits do not change) and, for the top,
from the same build continued with the top's flow and sign-off of commit
1c6e655, which wrote `runs/signoff.csv`. The levers, trials and figures
are in `runs/speed_grade.rst`.

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Partition sign-off (`ibw_port`) | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (record run, no release bars) | `signoff run signoff/ibw_port.toml --record` at 869caf7 | closed for the record; release run open |
| Top sign-off (`ibw_top`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, `levels` included (no release bars) | `signoff run signoff/ibw_top.toml --record` at 1c6e655 | closed for the record; release run open |
| Period | at most 0.800 ns at both levels | 0.800 ns; partition setup +20.5 ps at SS, hold +9.6 ps at FF; top setup +10.5 ps, hold +5.8 ps | sign-off `slack`, `goals` | met; goals 3 of 3 and 5 of 5 |
| Die area | at most 2.0's, 18,429 and 188,741 um2 | 18,428.2 and 188,739.8 um2 (the 2.0 outline) | sign-off `goals` | closed |
| Pin positions | those of 2.0 | every pin of both levels at 2.0's place and layer (PINS of the routed DEFs compared) | DEF comparison of the 2.0 and 3.0 builds | closed |
| Port-register skew | 40 ps at SS, TT and FF | partition 12.3, 7.3 and 10.3 ps; top 18.0, 12.2 and 11.3 ps | sign-off `clocks` | closed |
| SLVT cells | at most 28% | 9.75% (partition), 8.39% (top), 9.61% (tile) | `scripts/slvt_leakage.py` on the routed DEFs | closed |
| Spare cells | 1% to 2% of cell area, every cell within about 30 um, in every partition and the strip | partition 490 cells in 14 groups, 1.46% of cell area, farthest cell 21.9 um; spine 323 in 19 groups, 1.32% of the strip, 23.7 um; both bad cases fail | `make check-spares-ibw_port check-spares-ibw_top` and their `-bad` twins | closed for the record |
| Flat timing, both levels | no negative slack, both modes, SS and FF | func setup +16.12 ps (SS), hold +9.64 ps (FF), +5.02 ps at SS; shift setup +86.02 ps (SS), hold +9.64 ps (FF) | `make flat-timing` on sign-off's netlists and parasitics of the record build | closed for the record |
| Equivalence to release 2.0 | every output in every cycle from reset | every job equal (top 89 s at `scan_mode` 0), the planted difference found | `make equivalence-release`, `make equivalence-release-bad` against commit 484d3b1 | closed for the record |
| Power on the workload | not a goal | 66.68 mW a partition, 540.14 mW the tile at 800 ps (2.0: 62.18 and 503.48 mW at 889 ps); 53.3 and 432.1 pJ a cycle (55.3 and 447.6) | sign-off `power` | recorded |
| Cells | not a goal | 22,248 and 12,281 after synthesis, 27,265 and 23,465 placed | sign-off `size` | recorded |
| Mutants and coverage | 85% of 30, 70% of 20; 90% lines and branches | partition 27 of 30, 19 of 20; top 28 of 30, 19 of 20 (new survivor 95); coverage 99.8/99.6% and 100/100% | sign-off `mutants`, `coverage` | bars met; survivors open |
| Proposed bench | tests for the six survivors | 12, 7 and 19 killed by bound checks; 24, 27 and 98 beyond any test (Verification plan, Proposed bench) | `make bench-proposed-mutants` | closed; sign-off refuses bound checks |
| Project checks of `make signoff` | each passes, each bad case fails | all passed in the record build: flat timing, clock latency (511.2 ps SS, skew 53.5 ps), taps 6.3 and 4.4 ps, capture (771 of 1,328 partition gates, 99 of 101 spine gates), scan, four-state, cell mix (hold buffers 3.18% and 2.98% of the tile), tile cells 241,585, spare cells, equivalence | `make signoff-checks` on the record build | closed for the record |
| Release run | one uninterrupted `make -k signoff` and `make handoff` in a clean clone | not made | -- | open |

## Open items

- Release 3.0 has no release run yet. Its record run passed sign-off at
  both levels at 800 ps, but the uninterrupted `make -k signoff` with the
  release bars and `make handoff` with its read-back in one clean clone of
  the final commit were not made, so 2.0 stays the release.
- The record run of 3.0 was not one uninterrupted run: the top's flow
  stopped at a repair step of 869caf7, and the top was built again in the
  same build with the scripts of 1c6e655 (`runs/speed_grade.rst`).
- A seventh surviving mutant at 800 ps: top mutant 95 (control), the
  enable term `!abort_valid && abortable[entry]` stuck at 0 in
  `u_port3`'s commit unit. The bench at 800 ps runs 13,854 workload cycles
  against 13,423 at 889 ps. It is not analysed, and the proposed bench has
  no test for it.
- `make bench-four-state` fails all twelve runs in the four-state simulator
  on the RTL of 2.0 (commit 484d3b1) and of 3.0 alike: the bound partition
  check stops with `page 0 slot 0 slice 0 written while it is free` in the
  first cycles. Not investigated; the sign-off bench and `make bench` pass.
- The spine's data-flow placement was tried and rejected (commit 380964e):
  the APB read multiplexer and the merge's loop with the queues take the
  whole spine in one cycle. The top keeps 3,035 slew, load and wire repair
  buffers (3,146 in 2.0). Only the east inputs' port buffers were resized
  (LVT); the segment inputs' port buffers were not.
- The partition's layout moves by 10 to 20 ps of setup or hold between
  trials with small changes, and its margins at 800 ps are +20.5 ps setup
  and +9.6 ps hold, the top's +10.5 and +5.8 ps.
- The partition budgets were measured on the flows' parasitics, not
  sign-off's, and the tile's mean clock differs from the spine's own, so
  the top alone and the flat tile time the east ports from different
  references (Clocking, Spine trees).
- A scan chain of the partition can start or end on a spare flop; a change
  that gives such a flop a function must keep the chain's end buffered.
- The top's slew, load and wire repair buffers (3,146) stay: they sit on
  the nets from the spine's logic to the partition pins (descriptor merge,
  drain outputs, counts and quotas), and capture registers or repeaters
  planned in the spine strip would remove most of them
  (`runs/area_recovery.rst`, Top repair buffers). Dropping the router's
  crosstalk cures was tried and not taken.
- In 2.0 the top's 2,178 input port buffers are `BUFx2`, where 1.1's hold
  repair had made most of them delay cells; they draw 0.90 mW against 0.54,
  and the spine's own logic draws 6.00 mW against 5.46.
- Surviving mutants of the 2.0 RTL: 12, 24, 27 and 98 in the partition, 7
  and 19 in the top, each with its reason and the bench runs behind it in
  the Verification plan (Mutants). There is no formal proof of any, and the
  bench is locked for this release, so better tests wait.
- The capture test cannot observe 70 gates of each partition (64 entry
  state gates and the drain's output and skid gates keep their hold, and
  three bitmap banks hold by their own update) and saw the merge's
  descriptor gate only open (Checks, Scan capture).
- The memories have typical-only Liberty with a 10% derate, so every timing
  and power figure through them is an estimate.
- Descriptor order is free, also within one channel, because ends and
  verdicts share the log's one write port (Interface specification, Packet
  flow). The integration notes ask the queue manager to restore any order
  it needs.
- Crosstalk is not timed by sign-off at either level.
- The partition budgets were measured again for 3.0 (Timing budgets,
  Release 3.0 measurement); release 2.0's margins were not.
- The drain can leave a closed page waiting for tens of cycles while a walk
  holds the chain's read port. The line rate is met, and a third open page
  in the drain would remove the wait.
- The bench's twelve runs take about 26 s against the 40 s guidance.
- The router's own timer reads the shift mode up to 15 ps more pessimistic
  than sign-off, and the flat timing check, which runs in it, shows that
  (`tools/README.rst`). The hand-off read-back uses sign-off's timer.
- The power figure before gating comes from earlier benches on the ungated
  layouts (`runs/power.rst`).

## RTL freeze

The RTL of release 2.0 last changed at commit 707e06c, which took the hold
logic out of the gated banks (comments followed at 3333f8c). Later RTL
changes need a reason from a report, a review or a failing test. The
partition's outline is locked in `PORT_OUTLINE` (`mk/flow.mk`) at 150.336
x 122.580 um (18,428.2 um2), from 54% utilization of the 2.0 netlist, and
the top's die follows at 643.680 x 293.220 um (188,739.8 um2). The locked
die-area goals of 18,616 and 190,453 um2 stay as ceilings, and the 2.0
configurations hold the new areas as goals.

## Building

The project needs the installed `signoff` command, which is the project's
sign-off, and the tools named in `tools/README.rst`, whose command lines live
in `tools/tools.mk`. Everything else is in this repository and builds from a
clean checkout into `build/`.

| Command | Result |
| --- | --- |
| `make ci` | the test command that continuous integration runs (`.ci/run`): the bench, mutants, the partition through placement with its checks, equivalence, early sign-off of both levels, the reference model and the project's own checks |
| `make bench`, `make bench-four-state` | every testbench run in each simulator, with the checks bound inside the partitions |
| `make bench-proposed`, `make bench-proposed-mutants` | the bench proposed for the next lock, and the six survivors of release 2.0 against it (Verification plan, Proposed bench) |
| `make gds-ibw_port views-ibw_port` | the partition to GDS, LEF and Liberty |
| `make gds-ibw_top` | the top level to the merged GDS |
| `make -k signoff` | both levels to GDS, sign-off at the release bars against `runs/signoff.csv` (`SIGNOFF_BARS= SIGNOFF_RECORD=--record` renews the record) and the project's own checks on them, the capture test's bad case on release 1.0's netlists (rebuilt from daeedca) and the equivalence to release 1.1 among them |
| `make equivalence-release` | the 2.0 RTL proved equal to release 1.1's (`rtl/` of ad9d0db, read from git) |
| `make release-1.0-netlists` | release 1.0's routed netlists, rebuilt from its commit |
| `make buffer-classes` | each level's repair and hold buffers by the paths and nets they serve |
| `make eco-ibw_port ECO_EDIT=script.tcl` | a scripted engineering change on the routed partition (`doc/eco.rst`) |
| `make handoff` | the hand-off views in `build/handoff/` from the signed-off build, with their manifest and read-back |
| `make tile-cells` | the tile's cells, and the logic cells of both levels by kind |
| `make model` | the Murphi models of the page protocol (outside CI) |

## Documents

The specification is `doc/specification.rst`, with the ports and registers
in `doc/interface.rst`, the units in `doc/partition.rst` and `doc/spine.rst`,
the floorplan in `doc/floorplan.rst`, the clock tree in `doc/clocking.rst`,
the budgets in `doc/budgets.rst`, the cells as placed in `doc/cells.rst` and
the integration notes in `doc/integration.rst`, and the ECO stage in `doc/eco.rst`. The review table is `doc/design_review.rst`, the test
plan `doc/verification.rst`, the models `doc/models.rst` and the project's
own checks `doc/checks.rst`. Runs are recorded in `runs/`.
