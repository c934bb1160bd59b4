Sign-off of the gated design from a clean checkout
==================================================

Commit db8d336 was cloned into an empty folder outside the working checkout,
with no ``build/`` folder, and ``make -k signoff SIGNOFF_THREADS=8
FLOW_THREADS=8`` was run there once. It synthesized both levels, took the
partition to GDS, LEF and Liberty (each view in a session of its own), built
the top with its H-tree from the script and merged its GDS, ran
``signoff run --record`` on both levels and then the project's own checks.
The run took 75 minutes: 5 for the partition's layout, 15 for its sign-off,
2 for the top's layout, 46 for the top's sign-off (most of it DRC) and 7 for
the checks up to the scan check of the top. The rest of the checks took
16 minutes more (below).

The flows came out identical to the working build's on eight threads
(partition setup +20.6 ps at SS and hold +11.1 ps at FF, top +26.5 ps and
+9.2 ps, in the flows' own reports), as the trial runs predicted.

Verdicts
--------

::

   SIGNOFF PASS ibw_port: 26 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, goals, faults, record
   SIGNOFF PASS ibw_top: 28 passed; not applicable: lock, frozen, antenna,
     rebuilt, faults, record

``record`` wrote the 16 main figures of each level to ``runs/signoff.csv``,
which held no rows for either level, so there was nothing to compare. The
clean clone had no folder of locked limits beside it, so ``lock`` had
nothing to compare either and was not applicable. ``signoff run --only lock`` in the
working checkout, at commit 7283b49 with the same configurations and
limits, passed at both levels.

Excerpts
--------

::

   ibw_port
   PASS  slack        36 of 36 items passed
         setup/func/SS 0.040494 ns, scan_in[0] to u_writer.write_data[185]$_DFF_P_/SI
         hold/func/FF  0.006073 ns
   PASS  clocks       10 of 10 items passed
         slew/func/TT 28.421 ps (at most 60); port_skew/func/SS/clk 0.034375 ns (at most 0.04445)
   PASS  mutants      2 of 2 items passed
         all: 96.667 % (at least 85), 29 of 30 caught (1 set aside)
         control: 90 % (at least 70), 18 of 20 caught
   PASS  coverage     3 of 3 items passed
         lines 99.846 %, 649 of 650; branches 99.597 %, 247 of 248
   PASS  ir           2 of 2 items passed
         drop/VSS 0.32357 % (at most 1), 2.27 mV at u_commit.u_log.u_ram
   PASS  power        3 of 3 items passed
         total 62.32 mW on the run test=workload, mode func, corner TT

   ibw_top
   PASS  slack        36 of 36 items passed
         setup/func/SS 0.034599 ns, u_spine.u_counters.g_port[4].quota_drop_count[2] to [31]
         hold/func/FF  0.00924 ns
   PASS  clocks       16 of 16 items passed
         slew/func/TT 23.79 ps (at most 60); port_skew/func/SS/clk 0.014644 ns (at most 0.04445)
   PASS  drc          3 of 3 items passed
         deck: ran 258 rules; 0 violations
   PASS  lvs          7 of 7 items passed
   PASS  levels       1 of 1 items passed
         ibw_port: build/signoff/ibw_port/report.json says PASS
   PASS  mutants      2 of 2 items passed
         all: 29 of 30 caught (1 others proved equivalent); control: 20 of 20 caught
   PASS  coverage     4 of 4 items passed
         lines 100 %, 826 of 826; branches 100 %, 332 of 332
   PASS  ir           2 of 2 items passed
         drop/VDD 1.2846 % (at most 2), 8.99 mV at u_port5
   PASS  power        4 of 4 items passed
         total 504 mW on the run test=workload, mode func, corner TT

Figures
-------

=================================== ================ ================
Figure                              ``ibw_port``     ``ibw_top``
=================================== ================ ================
setup WNS, functional, SS           +40.5 ps         +34.6 ps
hold WNS, FF                        +6.1 ps          +9.2 ps
setup WNS, shift, SS                +4,782.7 ps      +114.7 ps
clock arrival, mean, SS             199.1 ps         505.2 ps
register clock skew                 47.7 ps          32.0 ps
clock slew, TT                      28.4 ps          23.8 ps
cells after synthesis               23,974           18,560
cells as placed                     29,492           29,680
cell area                           4,123.4 um2      3,794.6 um2
die                                 151.200 x        647.136 x
                                    123.120 um       294.300 um
static drop                         0.32%            1.28%
power on the workload, TT           62.32 mW         504.01 mW
router and DRC violations           0                0
line rate per port (bench)          200.96 Gb/s      200.96 Gb/s
commit latency (bench)              9 cycles         9 cycles
=================================== ================ ================

The top's power holds the eight partitions' 498.55 mW from the partition's
run. Its cell count over all levels after synthesis is 210,352.

Project checks
--------------

The checks of ``signoff-checks`` ran in order. The partition's scan shift,
the four-state check and both cell-mix checks passed, with their bad inputs
failing as they should. The top's scan check then stopped the run: sign-off
writes both levels' netlists as ``layout/final.v``, and the check copied
each netlist under its own base name, so the partition's copy overwrote the
top's and the simulator found no ``ibw_top``. Commit 7343939 copies the
netlists under their position. That commit was pulled into the same clone,
whose layouts and sign-off outputs it does not touch, and the rest of
``signoff-checks`` was run there with the same targets and variables.

==================================== =========================================
Check                                Result
==================================== =========================================
``check-scan-ibw_port``              4 chains of 1,238 flops shift, none
                                     inverted
``check-scan-ibw_top``               36 chains shift (partitions 1,238 each,
                                     spine 1,400, 1,400, 1,401 inverted, 62)
``check-xstate``                     every control output known for 500
                                     cycles after reset
``check-cell-mix-ibw_port``          SLVT 2.00% of cells, hold buffers 4.43%
                                     of cell area
``check-cell-mix-ibw_top``           SLVT 1.84%, hold buffers 4.05%, tile
                                     of 265,616 cells
``flat-timing``, functional          setup +34.57 ps (SS), hold +9.25 ps (FF)
``flat-timing``, shift               setup +100.11 ps (SS), hold +9.25 ps
                                     (FF)
``clock-latency``                    insertion 523.1 ps (SS) and 356.1 ps
                                     (FF), skew 53.4 and 48.8 ps
``htree-taps-routed-ibw_top``        taps 296.5 to 303.5 ps (SS), 194.0 to
                                     198.9 ps (FF): 7.0 and 4.9 ps
``check-floorplan-ibw_port``         54 passed, 0 failed
``check-floorplan-ibw_top``          73 passed, 0 failed
``model-bench``                      every run agrees with the model
``tile-cells``                       265,616 logic cells, 22,932 taps,
                                     428,991 fill and decap, 80 memories
==================================== =========================================

Every bad input (``checks-bad``, ``check-scan-ibw_top-bad``,
``flat-timing-bad``, ``clock-latency-bad``) failed its check as it should.

::

   scan chains pass: 36 chains, shifted in simulation
   == func slow
   setup         34.57       0.00          0
   hold          27.25       0.00          0
   insertion delay 523.1 ps (limit 595) at u_port2/u_writer.write_data[160]$_DFF_P_/CLK
   skew 53.4 ps (limit 100) from u_port4/u_drain.pipe_info[15]$_DFF_P_/CLK
   corner slow: taps 296.5 to 303.5 ps, spread 7.0 ps, limit 15 ps
   corner fast: taps 194.0 to 198.9 ps, spread 4.9 ps, limit 15 ps

The layout pictures in ``doc/images`` were drawn from this build with
``make picture-ibw_port picture-ibw_top picture-clock-ibw_top``.

Not checked
-----------

- The memories' paths and power, beyond their typical-only views.
- Mutant 7 of both draws (page-store write enable held high) and the
  partition's mutants 12, 94 and 97 survive (Verification plan, Mutants).
  Mutant 94 has not been analysed.
