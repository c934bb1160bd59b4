# Aegirine-IBW

Aegirine-IBW is the ingress page writer of one deep-buffer router tile. It
takes a 256-bit segment per cycle from each of eight 200G MAC ports, writes
every packet into 128-byte pages before its length or drop verdict is known,
and holds the pages until the packet processor's verdict arrives. Forwarded
pages go to the buffer transfer engine and a descriptor goes to the queue
manager, while dropped pages return to the free pool. The design is built in
ASAP7. Releases 3.0 and 3.1 run at 1.25 GHz (800 ps at SS, 0.63 V, 100 C),
and release 2.0 stays the 1.125 GHz grade (889 ps at SS) in the same
outline. Eight hardened `ibw_port` partitions, each with ten SRAM macros,
stand in two rows around the `ibw_spine` logic of the top level `ibw_top`.
Clock gates stand in front of most flops of both levels (92.6% of each
partition's and 94.8% of the spine's in release 3.0), and since release 2.0
a bank's gate is its only hold.

![Placed top level](doc/images/ibw_top_placed.png)

**Release 3.1, built from commit 89919cf.** Release 3.1 adds the read-only
`REVISION` register (0x300, value 0x301) and the 8-bit `SCRATCH` register
(0x304), and repairs three faults of the partition: a stray verdict sent one
or two cycles before a start acted on the new packet, the drain could pass
over a queued page for as long as traffic lasted, and the abort beat of a
truncated forwarded packet could wait for as long as packets on lower log
entries kept being truncated (Integration notes, Changes from release 3.0).
Both levels are laid out again from the RTL in the outline of release 3.0,
and the routed top then goes through an ECO stage that swaps six cells of
one verdict input path to SLVT (`doc/eco.rst`, The top's edit). The locked
bench stays as it is, and the patches in `bench/` add the checks of
`REVISION` and `SCRATCH`, a test for each repair, which fails on the RTL
before it, and a test of the abort queue (Verification plan, Patched bench).

One uninterrupted run of `make -k signoff` in a clean clone of commit
89919cf beside the locked limits, with an empty build folder, built both
levels to GDS and gave SIGNOFF PASS at the release bars for `ibw_port` and
`ibw_top`, with `lock` (the locked bench included), `goals` and `record`
applied. Every project check passed in the same run, and `make handoff`
with its read-back passed in the same build. An earlier full run of commit
d9abc33, whose bench lacked the abort queue's test, built the same layouts
and passed the partition, and the top failed its mutant draw with 25 of 30
caught. Later commits change only documents. The runs are recorded in
`runs/abort_order.rst`.

The first layout of release 3.1 (commit a683da1, `runs/release_3_1.rst`)
has the first two repairs and not the third. `REVISION` reads 0x301 in
both, so only the hand-off's commit tells them apart. Release 3.1 was first
made as a metal-only change of the routed top of 3.0 (commit f19bd77),
which left the partition as it was. The repairs need a new layout of both
levels, so that change is no longer built: its patches, spare mapping,
edit, sign-off configuration and the release equivalence with 3.0 stay in
`eco/` and in the `revision` scripts of `flow/scripts/` and `scripts/`,
outside the build and CI, and run at commit f19bd77, as
`runs/eco_revision.rst` records. The ECO edit of a683da1's top stays in
`eco/top_eco_hold.tcl`, outside the build, and runs at that commit, where it
is `flow/scripts/top_eco_hold.tcl`. Release 3.1 behaves differently from
3.0 by design, so no release equivalence is part of its sign-off.

**Release 3.0, built from commit 4b79d31,** is the 1.25 GHz grade of
release 2.0 and a drop-in for it. It rebuilds with `git checkout 4b79d31`
and `make -k signoff` in a clean clone beside the locked limits, and its
release run is recorded in `runs/release_3_0.rst`. Release 2.0, built from
commit 484d3b1, stays the 1.125 GHz grade and rebuilds in the same way
(`runs/release_2_0.rst`); 2.0 and 3.0 stand side by side in
`runs/speed_grade.rst`. Releases 1.0 and 1.1 rebuild from their commits in
the same way: `git checkout daeedca` (1.0) or `git checkout 88876c5` (1.1),
beside the locked limits of their time. Release 1.1's sign-off
configurations, ECO patch and edit script live only at 88876c5.

## Targets and results

Every figure below comes from the release run of commit 89919cf
(07:57 to 09:57 UTC on 2026-12-24) unless its row names another run. Sign-off compared its main
figures with `runs/signoff.csv` and found each within the record's 2%: the
record rows come from sign-off runs of the same layouts in a development
build, and the flows repeat exactly at the pinned thread counts. The figures
of a683da1's layout are in `runs/release_3_1.rst`.

| Target | Limit | Measured | Run at 89919cf | State |
| --- | --- | --- | --- | --- |
| Partition sign-off (`ibw_port`) | SIGNOFF PASS at the release bars | SIGNOFF PASS, 29 checks passed | `signoff run signoff/ibw_port.toml --release` | closed |
| Top sign-off (`ibw_top`) | SIGNOFF PASS at the release bars | SIGNOFF PASS, 30 checks passed, `levels` included | `signoff run signoff/ibw_top.toml --release` | closed |
| Locked limits and bench | project copies equal the lock, bench included | equal at both levels; the patches of `bench/` change only the copy that sign-off runs | sign-off `lock` | closed |
| Record | main figures within 2% of `runs/signoff.csv` | 18 of 18 at both levels | sign-off `record` | closed |
| Period | at most 0.800 ns at both levels (goal) | 0.800 ns | sign-off `slack`, `goals` (3 of 3, 5 of 5) | closed |
| Die area | at most 18,429 and 188,741 um2 (goal) | 18,428.2 um2 (150.336 x 122.580 um) and 188,739.8 um2 (643.680 x 293.220 um) | sign-off `goals` | closed |
| Pin positions | those of 3.0 | every pin of both levels at 3.0's place and layer: the PINS of both levels' LEF and DEF equal those of release 3.1 (a683da1), which equal 3.0's, net names apart | LEF and DEF comparison in the development build | closed |
| Verdict before a start | stray, and the packet follows its own verdict (Interface specification, Packet flow, Verdicts) | `early_verdict` passes; it fails on the partition RTL of f19bd77 (STRAY 0, 16 of 32 descriptors at leads of 1 and 2 cycles) | sign-off `bench` (after `same_cycle`) | closed |
| Drain wait | a queued page leaves before its bank has sent each of its other pages once | `drain_wait` passes, the waiting page after the 85 pages queued ahead of it; on f19bd77 626 other pages left first | sign-off `bench` (after `drain_stall`) | closed |
| Abort order | an abort beat waits only for the aborts of earlier truncations (Interface specification, Packet flow, No-buffer drop) | `abort_order` passes with no inversion in 159 pairs; on the partition RTL of a683da1 it fails with 37 aborts ahead of 11 earlier truncations, one packet 3,929 cycles behind 8 later ones | sign-off `bench` (after `truncation`); bench build for a683da1 (`runs/abort_order.rst`) | closed |
| Abort queue | every queue place used, every log entry freed | `abort_queue` passes: 95 to 119 abort beats on every port, each log takes 64 starts before and after | sign-off `bench` (after `apb_reset`) | closed |
| `REVISION` and `SCRATCH` | as the register map | the bench's `registers` run with the checks of `bench/revision.patch` passes | sign-off `bench` | closed |
| Core clock, partition | 800 ps at SS, setup and hold met | setup +0.68 ps at SS (+83.95 TT, +121.76 FF), hold +11.05 ps at FF (+33.65 SS, +20.84 TT) | partition sign-off `slack` | closed, thin |
| Core clock, top (partition views) | as above | setup +1.08 ps at SS (+76.15 TT, +112.07 FF), hold +10.83 ps at FF (+34.48 SS, +21.10 TT) | top sign-off `slack`, after the ECO stage | closed, thin |
| Flat timing, both levels | no negative slack, both modes, SS and FF | func setup +12.98 ps and hold +25.50 ps at SS, hold +10.82 ps at FF; shift setup +94.39 ps at SS | `make flat-timing` on sign-off's netlists and parasitics of the ECO'd top | closed |
| `scan_en` in the shift mode | timed to every SE and test-enable pin, both clocks | timed, setup and hold met at both levels; shift setup +4,851.4 ps (partition) and +94.7 ps (top) at SS | sign-off `slack` in shift mode | closed |
| Port-register skew | 40 ps at SS, TT and FF | partition 27.4, 30.5 and 33.6 ps; top 9.9, 7.9 and 7.3 ps | sign-off `clocks` | closed |
| Tap arrivals | within 15 ps at SS and FF | 6.7 ps (SS), 5.5 ps (FF) | `make htree-taps-routed-ibw_top` | closed |
| Insertion delay, any flop of both levels | at most 595 ps | 550.2 ps (SS), 392.8 ps (FF) | `make clock-latency` | closed |
| Skew, flops of both levels | at most 100 ps | 70.4 ps (SS), 72.6 ps (FF) | `make clock-latency` | closed |
| SLVT cells | at most 28% at each level and in the tile | 8.77% (partition), 8.75% (tile) | `make check-cell-mix-ibw_port check-cell-mix-ibw_top` | closed |
| Hold buffers | under 10% of cell area | 3.03% in the partition, 2.88% in the tile | as above | closed |
| Static drop | 1% partition, 2% top | 0.38% (partition), 1.44% (top) | sign-off `ir` | closed |
| Spare cells | 1% to 2% of cell area, every cell within about 30 um of a group, in every partition and the spine's strip | partition 504 cells in 14 groups, 1.37% of cell area, farthest cell 23.3 um; spine 342 in 19 groups, 1.35%, 23.6 um; a layout without spares and a connected spare output fail | `make check-spares-ibw_port check-spares-ibw_top` and their `-bad` twins | closed |
| Scan capture | every gate observed with its enable low, or listed; fails on release 1.0 | observed 98 of 167 in the partition, 100 of 101 in the spine, 780 of 1,336 partition gates in the top; the rest listed with reasons (Checks, Scan capture); both levels of 1.0 fail | `make check-capture-ibw_port check-capture-ibw_top` and their `-bad` twins | closed |
| Scan | four chains per partition and four in the spine, each in one clock domain | 36 chains shift their patterns on the signed-off netlists | `make check-scan-ibw_port check-scan-ibw_top` | closed |
| Four-state outputs after reset | no control output unknown | none unknown for 500 cycles | `make check-xstate` | closed |
| Reference model | every run's trace agrees | all twelve runs of the patched bench agree | `make model-bench-patched` | closed |
| Hand-off views | every view from the signed-off build, read back alone | every level, mode and corner read back within 0.19 ps of sign-off, endpoint sets equal; both planted bad hand-offs fail | `make handoff` | closed |
| Release run | one uninterrupted `make -k signoff` and `make handoff` in a clean clone | 89919cf: passed; d9abc33, without `abort_queue`, built the same layouts and failed the top's mutant draw | `runs/abort_order.rst` | closed |
| Line rate per port | at least 200 Gb/s | 200.95 Gb/s at 800 ps | bench `workload`, top sign-off | closed |
| Commit latency | at most 12 cycles | 9 cycles | bench `workload`, top sign-off | closed |
| Mutants | 85% of 30, 70% of 20 | partition 26 of 30, 19 of 20; top 26 of 30, 20 of 20 | sign-off `mutants` | closed; survivors open (Verification plan, Mutants) |
| Coverage | 90% of lines and branches | partition 99.8% and 99.6%; top 100% and 100% | sign-off `coverage` | closed |
| Power on the workload | not a goal | 66.70 mW a partition, 540.51 mW the tile at 800 ps (a683da1: 66.77 and 541.60 mW) | sign-off `power` | recorded |
| Cells | not a goal | 24,649 and 12,907 after synthesis, 30,016 and 24,257 placed (spare cells included); tile 264,385 | sign-off `size`; `make tile-cells` | recorded |
| Partition utilization | 3.0's outline | 59.0% as routed | partition sign-off | closed |
| Outline | about 2.2:1, two rows of four | 643.680 x 293.220 um, 2.195:1 | `make check-floorplan-ibw_top` | closed |
| Channels between partitions | at most 12 um | 10.368 um | `make check-floorplan-ibw_top` | closed |
| Macros | 80 | 80 (ten in each partition) | `make tile-cells` | closed |

The tile's estimate of 191,000 cells was made before the RTL. Synthesis
gives 210,099 cells over the nine parts (`make tile-cells`), and the tile as
placed holds 264,385 logic cells, of which 4,374 are spare cells.

## Open items

- Sign-off margins are thin: +0.68 ps of setup at SS in the partition
  (`drain_ready` into the skid count, whose flop hangs on an early branch
  of a free tree that spreads from 179 to 273 ps) and +1.08 ps at the top
  after the ECO stage (`verdict_data[46]` into `arrive[3]`). The verdict
  inputs' registers sit about 250 um from their pins and are clocked 75 ps
  before the spine's mean, and the inputs carry hold buffers for the flat
  tile's earlier reference, so their window at SS is narrow on both sides
  (`runs/abort_order.rst`, Layout). The layouts moved by 5 to 20 ps between
  trials with small changes. No partition ECO was made for its margin.
- The top's ECO stage swaps cells toward SLVT by the paths that sign-off's
  parasitics show (`flow/scripts/top_eco_setup.tcl`), and the flow's repair
  at the top relies on a router hook that keeps repairing past one far-off
  end (`tools/README.rst`, Repair hook).
- `REVISION` reads 0x301 both on a683da1's layout, which lacks the abort
  repair, and on this one, so software cannot tell them apart; only the
  hand-off's commit does.
- `runs/signoff.csv` keeps release 3.1's power of the top (541.6 mW),
  because a partial run of the top in the development build counted the
  spine alone; the release run read 540.51 mW, within the record's 2%.
  The layout figures of the documents' clock and cell tables that name the
  development build come from layouts equal to the release run's (the
  partition's DEF byte for byte).
- The crossing from the hold registers into the registered decode of
  `REVISION` and `SCRATCH` is listed as scheme `other`, which sign-off
  takes on its reason (`signoff/ibw_top.crossings.toml`). Its margin is the
  request's own delay to the first synchronizer stage over the skew, and no
  bench asserts it. The decode was registered for the metal-only change of
  3.0's top and is kept in the RTL as it was.
- A beat of a queued page can still wait while the writer uses its bank or
  a walk holds the chain's read port. The drain's bound is on pages of the
  page's bank (each of its other 63 pages at most once); no bound on
  cycles is given, and `drain_wait` checks its one case at the pins with a
  limit of 256 other pages, since the pins do not show a page's bank.
- The four added tests run after `same_cycle`, `drain_stall`, `truncation`
  and `apb_reset` in the same simulations, since sign-off's bench takes
  twelve runs. The bench's twelve runs took 47 s in the partition's sign-off
  of the release run and 48 s in the top's, against the 40 s guidance, and
  the top's mutant check took 39 minutes at six threads.
- `abort_order` judges only packets forwarded on their first page, and a
  forwarded packet that sent no page is told from one truncated at its
  start only by `NOBUF_DROPS`. `abort_queue` seldom aborts entries 48 to
  63, because the input waits while three entries are free, and about 200
  to 250 of each port's 384 queue bits take both values (Verification plan,
  Patched bench). The proposed bench in `tests/bench_proposed/`
  does not carry the checks of `bench/`.
- Surviving mutants: 12, 17, 24 and 27 (all) and 98 (control) in the
  partition, and 7, 8, 19 and 21 in the top. 12, 24, 27, 98, 8 and 19 are
  the kinds of survivor listed for 2.0 and 3.0, and 21 that of 3.1 (a bit
  of the drain's pointer in one slot's comparison, which moves a page within
  the drain's bound). 17 and 7 leave one or two log entries out
  of the release search after the entry released last, so such an entry is
  freed only when the search wraps and no lower entry is waiting. That is
  the lowest-first preference that the repair removed, but the Interface
  specification gives no bound on when an entry is freed, so no pin check
  catches it (Verification plan, Mutants, Draws of the abort repair). The
  locked bench stays as it is, and there is no formal proof of any.
- Release 3.1's RTL is not compared with 3.0's by an equivalence check,
  since the repairs change what the partition does. Sign-off's `equiv`
  proves each level's netlist equal to its RTL.
- Synthesis of the top gives 12,907 cells against 12,281 for release 3.0,
  far more than the registers of `REVISION` and `SCRATCH` explain; the
  growth was not studied. The abort queue added 384 flops to each
  partition, which synthesis took from 22,684 to 24,649 cells.
- `make bench-four-state` fails all twelve runs on the locked bench: it
  releases `rst_n` before the APB reset has cleared the slave's `request`,
  and four-state simulation carries that unknown into `QUOTA` and
  `CREDITS` (Verification plan, Four-state runs). The design is not at
  fault, and the proposed bench, which holds `rst_n` until `presetn` has
  risen, passes all twelve. The locked bench holds `presetn` low for three
  `pclk` edges after power-on, where the Interface specification asks for
  at least four cycles.
- `make check-xstate` holds both resets for 64 cycles, so it does not see
  the unknown `QUOTA` and `CREDITS` that a core reset released before the
  APB reset leaves in four-state simulation. With 20 reset cycles it still
  passed (Verification plan, Four-state runs).
- The spine's data-flow placement was tried and rejected (commit 380964e):
  the APB read multiplexer and the merge's loop with the queues take the
  whole spine in one cycle. The top keeps 3,039 slew, load and wire repair
  buffers (3,035 in 3.0) on the nets from the spine's logic to the
  partition pins, which capture registers or repeaters planned in the
  spine strip would remove (`runs/area_recovery.rst`, Top repair buffers).
  Only the east inputs' port buffers were resized (LVT); the segment
  inputs' port buffers were not.
- The partition budgets were measured again for 3.0 on the flows'
  parasitics, not sign-off's, and the tile's mean clock differs from the
  spine's own, so the top alone and the flat tile time the east ports from
  different references (Clocking, Spine trees).
- A scan chain of the partition can start or end on a spare flop. A change
  that gives such a flop a function must keep the chain's end buffered.
- The capture test cannot observe 69 gates of each partition (the entry
  state gates and the drain's output and skid gates keep their hold, and
  bitmap banks hold by their own update) and 1 of the spine's 101 (Checks,
  Scan capture).
- The memories have typical-only Liberty with a 10% derate, so every timing
  and power figure through them is an estimate.
- Descriptor order is free, also within one channel, because ends and
  verdicts share the log's one write port (Interface specification, Packet
  flow). The integration notes ask the queue manager to restore any order
  it needs.
- Crosstalk is not timed by sign-off at either level.
- The router's own timer reads the shift mode up to 15 ps more pessimistic
  than sign-off, and the flat timing check, which runs in it, shows that
  (`tools/README.rst`). The hand-off read-back uses sign-off's timer.
- The power figure before gating comes from earlier benches on the ungated
  layouts (`runs/power.rst`).

## RTL freeze

The RTL of release 2.0 last changed at commit 707e06c, which took the hold
logic out of the gated banks, and release 3.0 keeps it unchanged. Release
3.1 adds `REVISION` and `SCRATCH` to the register block (commit cc4c073,
the RTL of the metal-only change taken into `rtl/`) and repairs the
partition's verdict match and drain (commit be9de41) and the commit unit's
choice of the next abort and release (commit 0238258). Later RTL changes
need a reason from a report, a review or a failing test. The partition's
outline is locked in `PORT_OUTLINE` (`mk/flow.mk`) at 150.336 x 122.580 um
(18,428.2 um2), from 54% utilization of the 2.0 netlist, and the top's die
follows at 643.680 x 293.220 um (188,739.8 um2). The locked die-area goals
of 18,616 and 190,453 um2 stay as ceilings, and the configurations hold
2.0's areas and a period of at most 0.800 ns as goals.

## Building

The project needs the installed `signoff` command, which is the project's
sign-off, and the tools named in `tools/README.rst`, whose command lines live
in `tools/tools.mk`. Everything else is in this repository and builds from a
clean checkout into `build/`.

| Command | Result |
| --- | --- |
| `make ci` | the test command that continuous integration runs (`.ci/run`): the bench, mutants, the partition through placement with its checks, equivalence, early sign-off of both levels, the reference model and the project's own checks |
| `make bench`, `make bench-four-state` | every run of the locked bench in each simulator, with the checks bound inside the partitions |
| `make patched-source`, `make bench-patched`, `make model-bench-patched` | the copy of the sources with the bench's patches from `bench/` in `build/patched/source`, which sign-off reads, and the bench and model runs on it |
| `make bench-proposed`, `make bench-proposed-four-state`, `make bench-proposed-mutants` | the bench proposed for the next lock in each simulator, and the survivors of releases 2.0 and 3.0 against it (Verification plan, Proposed bench) |
| `make gds-ibw_port views-ibw_port` | the partition to GDS, LEF and Liberty |
| `make gds-ibw_top` | the top level to the merged GDS, before the ECO stage |
| `make eco-ibw_top` | the top after the ECO stage with `flow/scripts/top_eco_setup.tcl`, which sign-off and the hand-off read (`doc/eco.rst`); a683da1's edit is `eco/top_eco_hold.tcl`, run at that commit |
| `make -k signoff` | both levels to GDS, the top's ECO stage, sign-off at the release bars against `runs/signoff.csv` (`SIGNOFF_BARS= SIGNOFF_RECORD=--record` renews the record) and the project's own checks on them, among them the capture test's bad case on release 1.0's netlists (rebuilt from daeedca) |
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
