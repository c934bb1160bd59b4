# Aegirine-IBW

Aegirine-IBW is the ingress page writer of one deep-buffer router tile. It
takes a 256-bit segment per cycle from each of eight 200G MAC ports, writes
every packet into 128-byte pages before its length or drop verdict is known,
and holds the pages until the packet processor's verdict arrives. Forwarded
pages go to the buffer transfer engine and a descriptor goes to the queue
manager, while dropped pages return to the free pool. The design is built in
ASAP7 at 1.125 GHz (889 ps at SS, 0.63 V, 100 C). Eight hardened `ibw_port`
partitions, each with ten SRAM macros, stand in two rows around the `ibw_spine`
logic of the top level `ibw_top`.

![Placed top level](doc/images/ibw_top_placed.png)

**Status: signed off at both levels.** The last whole sign-off runs gave
SIGNOFF PASS for `ibw_port` (commit c54ac9c) and for `ibw_top` (commit
0fb95ca), and `signoff/pending` is empty. `make signoff` has not yet been
run end to end from a clean checkout (see Open items).

## Targets and results

Figures name the commit of the layout or RTL they were measured on and the
run that gave them. Sign-off runs write to `build/signoff/NAME/` and their
main figures are kept in `runs/signoff.csv`. The records in `runs/` give the
reports behind each figure.

| Target | Limit | Measured | Commit, run | State |
| --- | --- | --- | --- | --- |
| Partition sign-off (`ibw_port`) | SIGNOFF PASS | SIGNOFF PASS, 27 checks | c54ac9c, whole run with `--record` (`runs/port_signoff.rst`) | closed |
| Top sign-off (`ibw_top`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks (DRC on 390 of 1,950 windows) | 0fb95ca, whole run with `--record` (`runs/top_signoff.rst`) | closed |
| Core clock, partition | 889 ps at SS, setup and hold met | setup +55.9 ps (SS), hold +8.5 ps (FF) | c54ac9c, partition sign-off | closed |
| Core clock, top (partition views) | as above | setup +3.3 ps (SS), hold +3.1 ps (FF), shift setup +135 ps | 0fb95ca, top sign-off | closed |
| Flat timing, both levels | no negative slack, both modes, SS and FF | func setup +17.5 ps (SS), hold +10.5 ps (FF); shift setup +127.2 ps (SS) | b230101, `make flat-timing` on the flows' extraction | closed for the flows' parasitics |
| Tap arrivals | within 15 ps at SS and FF | 10.0 ps (SS), 7.4 ps (FF) | b230101, `make htree-taps-routed-ibw_top` | closed |
| Insertion delay, any flop of both levels | at most 595 ps | 429.4 ps (SS), 293.7 ps (FF) | b230101, `make clock-latency` | closed |
| Skew, flops of both levels | at most 100 ps | 26.5 ps (SS), 28.6 ps (FF) | b230101, `make clock-latency` | closed |
| Line rate per port | at least 200 Gb/s | 200.96 Gb/s | d7ae22e, bench `+test=workload` in CI | closed |
| Commit latency | at most 12 cycles | 9 cycles | d7ae22e, bench `+test=workload` in CI | closed |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | d7ae22e, CI (`signoff --only mutants`) | closed |
| Coverage | 90% of lines and branches | 100% and 100% | d7ae22e, CI (`signoff --only coverage`) | closed |
| SLVT cells | at most 28% | 0.51% (partition, its clock tree only) | c54ac9c, `scripts/cell_mix.py` on the routed partition | closed |
| Hold buffers | under 10% of cell area | 1.7% (partition), 1.88% (top) | c54ac9c and b230101, flow reports | closed |
| Static drop | 1% partition, 2% top | 0.26% (partition), 1.49% (top) | c54ac9c and 0fb95ca, sign-off `ir` | closed |
| Partition utilization | 54% at the start | 53.8% of the netlist, 55.9% routed | a1bdfb6 floorplan, c54ac9c sign-off | closed |
| Outline | about 2.2:1, two rows of four | 645.408 x 293.220 um, 2.201:1 | b230101, `check-floorplan-ibw_top` | closed |
| Channels between partitions | at most 12 um | 10.368 um | b230101, `check-floorplan-ibw_top` | closed |
| Cells, partition | 44,000 planned, at most 1.5 times | 23,320 after synthesis | c54ac9c, partition sign-off `size` | closed |
| Cells, spine | 30,000 planned, at most 1.5 times | 18,391 after synthesis | 19b2a58, synthesis of the top | closed |
| Scan | four chains per partition and four in the spine, each in one clock domain | 36 chains shift their patterns at both levels | 4f82bf0, `make check-scan-ibw_port check-scan-ibw_top` on the placed netlists | closed for the placed netlists |
| Four-state outputs after reset | no control output unknown | none unknown for 500 cycles | d7ae22e, `make check-xstate` in CI | closed |

## Open items

- `make signoff` has not yet been run end to end from a clean checkout. Each
  stage was run on its own in the working build, and the H-tree was rebuilt
  by its script from the top's synthesized netlist. `make handoff` ran in
  the working build and wrote every view.
- The scan shift simulation and the cell-mix checks have been run on the
  placed netlists and the routed partition. `make signoff` runs them on the
  signed-off netlists of both levels.
- Flat timing and the clock latency check read the flows' own extraction.
  `make signoff` points them at the sign-off runs' parasitics.
- The memories have typical-only Liberty with a 10% derate, so every timing
  figure through them is an estimate.
- Descriptor order is free, also within one channel, because ends and
  verdicts share the log's one write port (Interface specification, Packet
  flow). The integration notes ask the queue manager to restore any order
  it needs.
- The drain can leave a closed page waiting for tens of cycles while a walk
  holds the chain's read port. The line rate is met, and a third open page
  in the drain would remove the wait.
- Two mutants survive that no test at the pins can reach: a page-store
  write enable stuck high, which only rewrites a word in the cycle of its
  last read, and the spine's held drop bit of port 7, which the partition
  reads only with a verdict.

## RTL freeze


The RTL is frozen at commit 5944523. Later RTL changes need a reason from a
report, a review or a failing test. The outline that the layout gives at the
partitions' 54% utilization is 645.408 um wide and 293.220 um high, 189,246.5
um2, with partitions of 150.768 x 122.580 um.

## Building

The project needs the installed `signoff` command, which is the project's
sign-off, and the tools named in `tools/README.rst`, whose command lines live
in `tools/tools.mk`. Everything else is in this repository and builds from a
clean checkout into `build/`.

| Command | Result |
| --- | --- |
| `make ci` | the test command that continuous integration runs (`.ci/run`): the bench, mutants, the partition through placement with its checks, equivalence, early sign-off of both levels, the reference model and the project's own checks |
| `make bench`, `make bench-four-state` | every testbench run in each simulator |
| `make gds-ibw_port views-ibw_port` | the partition to GDS, LEF and Liberty |
| `make gds-ibw_top` | the top level to the merged GDS |
| `make signoff` | every level rebuilt to GDS, sign-off of both levels and the project's own checks |
| `make handoff` | the hand-off views in `build/handoff/` |
| `make model` | the Murphi models of the page protocol (outside CI) |

## Documents

The specification is `doc/specification.rst`, with the ports and registers
in `doc/interface.rst`, the units in `doc/partition.rst` and `doc/spine.rst`,
the floorplan in `doc/floorplan.rst`, the clock tree in `doc/clocking.rst`,
the budgets in `doc/budgets.rst` and the integration notes in
`doc/integration.rst`. The review table is `doc/design_review.rst`, the test
plan `doc/verification.rst`, the models `doc/models.rst` and the project's
own checks `doc/checks.rst`. Runs are recorded in `runs/`.
