# Aegirine-IBW

Aegirine-IBW is the ingress page writer of one deep-buffer router tile. It
takes a 256-bit segment per cycle from each of eight 200G MAC ports, writes
every packet into 128-byte pages before its length or drop verdict is known,
and holds the pages until the packet processor's verdict arrives. Forwarded
pages go to the buffer transfer engine and a descriptor goes to the queue
manager, while dropped pages return to the free pool. The design is built in
ASAP7. Release 3.0 runs at 1.25 GHz (800 ps at SS, 0.63 V, 100 C), and
release 2.0 stays its 1.125 GHz grade (889 ps at SS) in the same outline.
Eight hardened `ibw_port`
partitions, each with ten SRAM macros, stand in two rows around the `ibw_spine`
logic of the top level `ibw_top`. Clock gates stand in front of 92.6% of each
partition's flops and 94.8% of the spine's, and since release 2.0 a bank's
gate is its only hold.

![Placed top level](doc/images/ibw_top_placed.png)

**Release 3.0, built from commit 4b79d31.** Release 3.0 is the 1.25 GHz
grade of release 2.0 and a drop-in for it: the RTL of 2.0, proved equal at
every output in every cycle from reset (`make equivalence-release` against
484d3b1), in 2.0's outline and with every pin at 2.0's place and layer.
`clk` runs at 800 ps at SS with 2.0's uncertainties and external delays,
and `pclk` and the shift mode keep 100 MHz. The layout of both levels was
run again with SLVT allowed in the setup repair after the clock tree, the
partition budgets measured again in the tile, an LVT delay stage in the
spine, clock clusters of 40 um in the partition, the top's hold repair
without delay cells and LVT port buffers on the east inputs. Both levels
carry spare cells for metal-only changes, and the hand-off lists them. One
uninterrupted run of `make -k signoff` in a clean clone of commit 4b79d31
beside the locked limits, with an empty build folder, built both levels to
GDS and gave SIGNOFF PASS at the release bars for `ibw_port` and
`ibw_top`, with `lock` (the locked bench included), `goals` and `record`
applied. Every project check passed in the same run, and `make handoff`
with its read-back passed in the same build. Later commits change only
documents and the bench proposed for the next lock, which `make signoff`
does not run, and the whole run made again at commit c255f4e gave the same
verdicts and figures. The run is recorded in `runs/release_3_0.rst`, and 2.0 and
3.0 stand side by side, with the levers and what each gained, in
`runs/speed_grade.rst`.

**Release 3.1 is in progress and not released.** It adds the read-only
`REVISION` register (0x300, value 0x301) and the 8-bit `SCRATCH` register
(0x304) as a metal-only change of the routed top of 3.0, with 3.0's
partition. The RTL, bench and model changes are patches in `eco/` that
`make eco-source` applies to a copy, so `rtl/`, `tb/` and `model/` still
build 3.0. The change registers the decode of the two addresses in spare
flip-flops, maps the new logic onto 94 of the spine strip's 323 spare
cells, and routes only the changed nets on M2 to M5 with every other net
held (`doc/eco.rst`, Release 3.1). `make signoff` now signs off 3.1: the
partition with its 3.0 configuration and the ECO'd top with
`signoff/ibw_top_eco.toml`, which shares the top's name, folder and record
row. The record run of that configuration and every project check on the
same build are in `runs/eco_revision.rst` and the table below. Two items
keep 3.1 from release: the equivalence of its RTL to 3.0's stays undecided
at the top, so `make equivalence-release` fails, and no release run has
been made. Until then 3.0 is the release. In this tree
`make signoff-ibw_top-3.0` runs 3.0's top configuration into a folder of
its own and `make handoff-3.0` hands off 3.0's top. Release 3.0 rebuilds
as a whole with `git checkout 4b79d31` and `make -k signoff` in a clean
clone beside the locked limits.

**Release 2.0, built from commit 484d3b1,** stays the 1.125 GHz grade. It
rebuilds with `git checkout 484d3b1`, then `make -k signoff` in a clean
clone beside the locked limits, which are the same for both grades. Its
release run is recorded in `runs/release_2_0.rst`, and 1.1 and 2.0 stand
side by side in `runs/area_recovery.rst`. Releases 1.0 and 1.1 rebuild
from their commits in the same way: `git checkout daeedca` (1.0) or
`git checkout 88876c5` (1.1), beside the locked limits of their time.
Release 1.1's sign-off configurations, ECO patch and edit script live only
at 88876c5.

## Targets and results

Every figure below comes from the release run of commit 4b79d31 (22:58 on
2026-12-22 to 00:41 UTC) unless its row names another run. Sign-off
compared its main figures with `runs/signoff.csv`, written by the record
run of 3.0 without the release bars, and found each equal, since the flows
repeat exactly at the pinned thread counts. Release 2.0's figures are in
`runs/speed_grade.rst` beside these.

| Target | Limit | Measured | Run at 4b79d31 | State |
| --- | --- | --- | --- | --- |
| Partition sign-off (`ibw_port`) | SIGNOFF PASS at the release bars | SIGNOFF PASS, 29 checks passed | `signoff run signoff/ibw_port.toml --release` | closed |
| Top sign-off (`ibw_top`) | SIGNOFF PASS at the release bars | SIGNOFF PASS, 30 checks passed, `levels` included | `signoff run signoff/ibw_top.toml --release` | closed |
| Locked limits and bench | project copies equal the lock, bench included | equal at both levels | sign-off `lock` | closed |
| Record | main figures within 2% of `runs/signoff.csv` | equal at both levels, 18 of 18 | sign-off `record` | closed |
| Period | at most 0.800 ns at both levels (goal) | 0.800 ns | sign-off `slack`, `goals` (3 of 3, 5 of 5) | closed |
| Die area | at most 2.0's, 18,429 and 188,741 um2 (goal) | 18,428.2 um2 (150.336 x 122.580 um) and 188,739.8 um2 (643.680 x 293.220 um) | sign-off `goals` | closed |
| Pin positions | those of 2.0 | every pin of both levels at 2.0's place and layer (PINS of the routed DEFs of 484d3b1 and 4b79d31 identical apart from net names) | DEF comparison | closed |
| Equivalence to release 2.0 | every output in every cycle from reset | proved equal: partition from reset at `scan_mode` 0 and 1, top at 0 (88 s) and 1; `scan_en` 0; the planted difference is found | `make equivalence-release`, `make equivalence-release-bad` | closed |
| Core clock, partition | 800 ps at SS, setup and hold met | setup +20.5 ps at SS, hold +9.6 ps at FF | partition sign-off `slack` | closed |
| Core clock, top (partition views) | as above | setup +10.5 ps, hold +5.8 ps | top sign-off `slack` | closed |
| Flat timing, both levels | no negative slack, both modes, SS and FF | func setup +16.12 ps (SS), hold +9.64 ps (FF) and +5.02 ps (SS); shift setup +86.02 ps (SS), hold +9.64 ps (FF) | `make flat-timing` on sign-off's netlists and parasitics | closed |
| `scan_en` in the shift mode | timed to every SE and test-enable pin, both clocks | timed, setup and hold met at both levels (top: pclk as well as clk) | sign-off `slack` in shift mode | closed |
| Port-register skew | 40 ps (5% of the period) at SS, TT and FF | partition 12.3, 7.3 and 10.3 ps; top 18.0, 12.2 and 11.3 ps | sign-off `clocks` | closed |
| Tap arrivals | within 15 ps at SS and FF | 6.3 ps (SS), 4.4 ps (FF) | `make htree-taps-routed-ibw_top` | closed |
| Insertion delay, any flop of both levels | at most 595 ps | 511.2 ps (SS), 350.5 ps (FF) | `make clock-latency` | closed |
| Skew, flops of both levels | at most 100 ps | 53.5 ps (SS), 55.9 ps (FF) | `make clock-latency` | closed |
| SLVT cells | at most 28% at each level and in the tile | 9.75% (partition), 8.39% (top), 9.61% (tile) | `make check-cell-mix-ibw_port check-cell-mix-ibw_top`; `scripts/slvt_leakage.py` for the top | closed |
| Hold buffers | under 10% of cell area | 3.18% in the partition, 2.98% in the tile | as above | closed |
| Static drop | 1% partition, 2% top | 0.38% (partition), 1.44% (top) | sign-off `ir` | closed |
| Spare cells | 1% to 2% of cell area, every cell within about 30 um of a group, in every partition and the spine's strip | partition 490 cells in 14 groups, 1.46% of cell area, farthest cell 21.9 um; spine 323 in 19 groups, 1.32% of the strip, 23.7 um; a layout without spares and a connected spare output fail | `make check-spares-ibw_port check-spares-ibw_top` and their `-bad` twins | closed |
| Scan capture | every gate observed with its enable low, or listed; fails on release 1.0 | observed 97 of 166 in the partition, 99 of 101 in the spine, 771 of 1,328 partition gates in the top; the rest listed with reasons (Checks, Scan capture); both levels of 1.0 fail | `make check-capture-ibw_port check-capture-ibw_top` and their `-bad` twins | closed |
| Scan | four chains per partition and four in the spine, each in one clock domain | 36 chains shift their patterns on the signed-off netlists | `make check-scan-ibw_port check-scan-ibw_top` | closed |
| Four-state outputs after reset | no control output unknown | none unknown for 500 cycles | `make check-xstate` | closed |
| Hand-off views | every view from the signed-off build, read back alone | every level, mode and corner read back within 0.14 ps of sign-off, endpoint sets equal; both planted bad hand-offs fail | `make handoff` (it runs `handoff-readback` and `handoff-readback-bad`) | closed |
| Release run | one uninterrupted `make -k signoff` and `make handoff` in a clean clone | 4b79d31: passed; repeated at c255f4e with the same figures | `runs/release_3_0.rst` | closed |
| Line rate per port | at least 200 Gb/s | 200.95 Gb/s at 800 ps | bench `workload`, top sign-off | closed |
| Commit latency | at most 12 cycles | 9 cycles | bench `workload`, top sign-off | closed |
| Mutants | 85% of 30, 70% of 20 | partition 27 of 30, 19 of 20; top 28 of 30, 19 of 20 | sign-off `mutants` | closed; survivors open (Verification plan, Mutants) |
| Coverage | 90% of lines and branches | partition 99.8% and 99.6%; top 100% and 100% | sign-off `coverage` | closed |
| Proposed bench | tests for the survivors of 2.0 and 3.0 | 12, 7 and 19 killed by bound checks, 95 by an abort at every log depth in `long_packet`; 24, 27 and 98 beyond any test; all twelve runs pass in both simulators (Verification plan, Proposed bench) | `make bench-proposed-mutants` | closed; sign-off refuses bound checks |
| Power on the workload | not a goal | 66.68 mW a partition, 540.14 mW the tile at 800 ps (2.0: 62.18 and 503.48 mW at 889 ps); 53.3 and 432.1 pJ a cycle (55.3 and 447.6) | sign-off `power` | recorded |
| Cells | not a goal | 22,248 and 12,281 after synthesis, 27,265 and 23,465 placed (spare cells included); tile 241,585 | sign-off `size`; `make tile-cells` | recorded |
| Partition utilization | 2.0's outline | 57.0% as routed | partition sign-off | closed |
| Outline | about 2.2:1, two rows of four | 643.680 x 293.220 um, 2.195:1 | `make check-floorplan-ibw_top` | closed |
| Channels between partitions | at most 12 um | 10.368 um | `make check-floorplan-ibw_top` | closed |
| Macros | 80 | 80 (ten in each partition) | `make tile-cells` | closed |

### Release 3.1 (not released)

Figures of the record run of the ECO configuration at commit 425990b
and the project checks on the same build (`runs/eco_revision.rst`). The
partition is 3.0's, signed off with its 3.0 configuration in the same
build (SIGNOFF PASS, 29 checks passed).

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Top sign-off of 3.1 (`ibw_top`) | SIGNOFF PASS at the release bars | SIGNOFF PASS, 30 checks passed, `frozen`, `levels` and `goals` (9 of 9) included, without the release bars | `signoff run signoff/ibw_top_eco.toml --record` | open: no release run |
| Frozen start | 3.0's routed top; ports, pins, pin order, outline, placement, base layers and clock tree kept; M6, V6 and M7 held | 11 of 11 items; M6, V6 and M7 changed only by the D nets of `response_data[3]` and `[5]` (33, 12 and 18 shapes removed), excepted with their reason | sign-off `frozen`, `make revision-compare` | open: two nets excepted |
| Cells added, removed, moved, resized | 0 (goals) | 0, 0, 0, 0 | sign-off `frozen`, `goals` | closed |
| Period, die area | 0.800 ns, at most 188,741 um2 (goals) | 0.800 ns, 188,739.8 um2 | sign-off `goals` | closed |
| Spares used | from the strip's spares alone | 94 of 323 in 11 of 19 groups, longest join 134.7 um; 229 free | `make revision-map`, `make check-spares-ibw_top` | closed |
| New paths before the edit | met before any edit | setup +64.6 ps at SS, hold +23.0 ps at FF | `make revision-time` | closed |
| Route of the changed nets | no router violation, clean DRC and antennas | 138 nets on M2 to M5, 0 violations, 0 DRC, 0 antennas | `make eco-ibw_top` | closed |
| Core clock, top | 800 ps at SS, setup and hold met | setup +9.1 ps (3.0: +10.5), hold +6.7 ps at FF (3.0: +5.8) | sign-off `slack` | closed |
| APB crossing through the new terms | one core period, setup only | +35.9 ps at SS (3.0's worst crossing +86.3 ps) | sign-off `slack`, shift and func | closed |
| Flat timing | no negative slack, both modes, SS and FF | func setup +13.12 ps (SS), hold +4.59 ps (SS) and +9.64 ps (FF); shift setup +31.94 ps (SS) | `make flat-timing` | closed |
| Insertion delay, skew | at most 595 ps, 100 ps | 517.0 ps, 50.3 ps (SS); 356.2 ps, 54.8 ps (FF) | `make clock-latency` | closed |
| Tap arrivals | within 15 ps | 5.3 ps (SS), 4.2 ps (FF) | `make htree-taps-routed-revision` | closed |
| Scan | every chain shifts, `SCRATCH` flops included | 36 chains shift on the ECO'd netlist | `make check-scan-ibw_top` | closed |
| Scan capture | as for 3.0 | observed 97 of 166 in the partition, 99 of 101 in the spine and 771 of 1,328 partition gates in the top, as in 3.0; both levels of 1.0 fail | `make check-capture-ibw_port check-capture-ibw_top` and their `-bad` twins | closed |
| Four-state outputs | none unknown after reset | none unknown for 500 cycles on the patched RTL | `make check-xstate` | closed |
| Bench and model | the locked bench's twelve runs with the added checks, on the patched copy | all twelve pass in sign-off `bench`; every trace agrees with the patched model | sign-off `bench`, `make eco-model-bench` | closed |
| Mutants and coverage | as for 3.0 | passed; survivors 7, 19 and 95 as in 3.0, none in the new logic (its one drawn mutant, `scratch[7]` stuck at 0, is caught by `registers`); coverage with 1 of 415 points left out, with its reason | sign-off `mutants`, `coverage` | closed |
| Power on the workload | not a goal | 540.155 mW the tile (3.0: 540.144 mW) | sign-off `power` | recorded |
| Equivalence to 3.0 | every output in every cycle from reset, outside 0x300 and 0x304 | partition and netlist jobs equal; the top inside the APB guard undecided at `scan_mode` 0 (1,053 s) and 1 (987 s); the bad cases all differ | `make equivalence-release`, `make equivalence-release-bad` | open: undecided |
| Hand-off | views of the ECO'd top, read back | the ECO'd top's views with the partition's 3.0 views; the spare list marks 94 used and 229 free; every level, mode and corner read back within 0.13 ps of sign-off; both planted bad hand-offs fail | `make handoff` | closed |

The tile's estimate of 191,000 cells was made before the RTL. Synthesis of
the 2.0 RTL, which 3.0 keeps, gives 190,265 cells over the nine parts
(`make tile-cells`), and the tile as placed holds 241,585 logic cells, of
which 4,243 are spare cells. The partition's layout adds 23% to its
synthesized cells and the top's 91%, mostly port buffers and the repair
buffers on the wires between the spine's logic and the partitions.

## Open items

- Release 3.1 is not released. `make equivalence-release` fails, since the
  proofs of the top inside the APB guard from reset stay undecided at both
  values of `scan_mode` (1,053 and 987 s), and the checker's hints cannot
  name the clock gate's enable that would carry the invariant on
  `hold_addr` (`tools/README.rst`). No release run of 3.1 was made, so its
  top was signed off without the release bars and the README's release
  remains 3.0.
- The D nets of `response_data[3]` and `[5]` lost their wiring on M6, V6
  and M7 (33, 12 and 18 shapes), because each is driven straight by a NOR2
  and the new term must take its flip-flop's D pin. Sign-off's `frozen`
  excepts them with that reason. Gating the NOR2 inputs instead, which
  keeps those nets, was not tried (`runs/eco_revision.rst`).
- The crossing from the hold registers into 3.1's registered decode is
  listed as scheme `other`, which sign-off takes on its reason. Its margin
  is the request's own delay to the first synchronizer stage over the
  skew, with 193.5 ps of slack against the crossing's bound at SS, and no
  bench asserts it.
- 3.1's new read terms take the worst APB read crossing from +86.3 ps to
  +35.9 ps at SS, and the new wires load the H-tree's trunk so that every
  clock arrival is about 4 ps later. The worst input path at TT lost 2.5 ps.
- 3.1 uses 94 spares, 18 of them buffers that repair slews, against the
  70 to 80 cells first estimated; 229 of the strip's 323 stay free.
- Surviving mutants: 12, 24, 27 and 98 in the partition and 7 and 19 in
  the top, as in 2.0, and at 800 ps top mutant 95 (control), which the
  bench at 889 ps catches. Each has its reason and runs in the Verification
  plan (Mutants). The locked bench stays as it is, so the tests that catch
  12, 7, 19 and 95 wait in `tests/bench_proposed/` for the next lock, and
  24, 27 and 98 change nothing that the specification lets a test see.
  There is no formal proof of any.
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
- Margins at 800 ps are small: the partition has +20.5 ps of setup and
  +9.6 ps of hold, the top +10.5 and +5.8 ps. The layouts moved by 10 to
  20 ps between trials with small changes.
- The spine's data-flow placement was tried and rejected (commit 380964e):
  the APB read multiplexer and the merge's loop with the queues take the
  whole spine in one cycle. The top keeps 3,035 slew, load and wire repair
  buffers (3,146 in 2.0) on the nets from the spine's logic to the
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
  bitmap banks hold by their own update) and 2 of the spine's 101 (Checks,
  Scan capture).
- The memories have typical-only Liberty with a 10% derate, so every timing
  and power figure through them is an estimate.
- Descriptor order is free, also within one channel, because ends and
  verdicts share the log's one write port (Interface specification, Packet
  flow). The integration notes ask the queue manager to restore any order
  it needs.
- Crosstalk is not timed by sign-off at either level.
- The drain can leave a closed page waiting for tens of cycles while a walk
  holds the chain's read port. The line rate is met, and a third open page
  in the drain would remove the wait.
- The locked bench's twelve runs took 33.0 s in the partition's sign-off of
  the release run against the 40 s guidance. The proposed bench took
  about 3 s more than the locked one in runs back to back (Verification
  plan, Proposed bench).
- The router's own timer reads the shift mode up to 15 ps more pessimistic
  than sign-off, and the flat timing check, which runs in it, shows that
  (`tools/README.rst`). The hand-off read-back uses sign-off's timer.
- The power figure before gating comes from earlier benches on the ungated
  layouts (`runs/power.rst`).

## RTL freeze

The RTL of release 2.0 last changed at commit 707e06c, which took the hold
logic out of the gated banks (comments followed at 3333f8c), and release
3.0 keeps it unchanged. Later RTL changes need a reason from a report, a
review or a failing test. The partition's outline is locked in
`PORT_OUTLINE` (`mk/flow.mk`) at 150.336 x 122.580 um (18,428.2 um2), from
54% utilization of the 2.0 netlist, and the top's die follows at 643.680 x
293.220 um (188,739.8 um2). The locked die-area goals of 18,616 and 190,453
um2 stay as ceilings, and the 3.0 configurations hold 2.0's areas and a
period of at most 0.800 ns as goals.

## Building

The project needs the installed `signoff` command, which is the project's
sign-off, and the tools named in `tools/README.rst`, whose command lines live
in `tools/tools.mk`. Everything else is in this repository and builds from a
clean checkout into `build/`.

| Command | Result |
| --- | --- |
| `make ci` | the test command that continuous integration runs (`.ci/run`): the bench, mutants, the partition through placement with its checks, equivalence, early sign-off of both levels, the reference model and the project's own checks |
| `make bench`, `make bench-four-state` | every testbench run in each simulator, with the checks bound inside the partitions |
| `make bench-proposed`, `make bench-proposed-four-state`, `make bench-proposed-mutants` | the bench proposed for the next lock in each simulator, and the survivors of releases 2.0 and 3.0 against it (Verification plan, Proposed bench) |
| `make gds-ibw_port views-ibw_port` | the partition to GDS, LEF and Liberty |
| `make gds-ibw_top` | the top level to the merged GDS |
| `make -k signoff` | release 3.1: both levels to GDS, the ECO of the top, sign-off at the release bars against `runs/signoff.csv` (`SIGNOFF_BARS= SIGNOFF_RECORD=--record` renews the record) and the project's own checks on them, the capture test's bad case on release 1.0's netlists (rebuilt from daeedca) and `make equivalence-release` among them, which now compares release 3.1 with 3.0 |
| `make eco-source`, `make eco-bench`, `make eco-model-bench` | the sources with release 3.1's patches from `eco/` applied in `build/eco/source`, and the bench and model runs on them |
| `make revision-time`, `make eco-ibw_top`, `make revision-compare` | release 3.1's change of the routed top: the new paths timed before the edit, then the edit, the route of the changed nets and the final steps, and the masks it changed (`doc/eco.rst`, Release 3.1); `REVISION_TRIAL=yes` builds a trial even where the timing fails |
| `make signoff-ibw_top-3.0`, `make handoff-3.0` | release 3.0's top configuration into a folder of its own, and 3.0's hand-off |
| `make equivalence-release` | release 3.1's patched RTL (`make eco-source`) against 3.0's (`rtl/` of 4b79d31, read from git), the top inside `tests/ibw_top_apb_guard.sv`, which keeps APB accesses off 0x300 and 0x304; it fails for now, since neither proof of the top from reset reaches an answer (Checks, Equivalence of release 3.1 to 3.0); `make equivalence-release-bad` finds its three planted differences |
| `make release-1.0-netlists` | release 1.0's routed netlists, rebuilt from its commit |
| `make buffer-classes` | each level's repair and hold buffers by the paths and nets they serve |
| `make eco-ibw_port ECO_EDIT=script.tcl` | a scripted engineering change on the routed partition (`doc/eco.rst`) |
| `make handoff` | the hand-off views in `build/handoff/` from the signed-off build, with their manifest and read-back; the top's views are those of the ECO'd top, and its spare list marks the spares that 3.1 uses |
| `make tile-cells` | the tile's cells, and the logic cells of both levels by kind |
| `make model` | the Murphi models of the page protocol (outside CI) |

## Documents

The specification is `doc/specification.rst`, with the ports and registers
in `doc/interface.rst`, the units in `doc/partition.rst` and `doc/spine.rst`,
the floorplan in `doc/floorplan.rst`, the clock tree in `doc/clocking.rst`,
the budgets in `doc/budgets.rst`, the cells as placed in `doc/cells.rst` and
the integration notes in `doc/integration.rst`, and the ECO stage and release 3.1's change in `doc/eco.rst`. The review table is `doc/design_review.rst`, the test
plan `doc/verification.rst`, the models `doc/models.rst` and the project's
own checks `doc/checks.rst`. Runs are recorded in `runs/`.
