Release 1.0
===========

Commit daeedca was cloned into a folder beside the working checkout, so
that the folder of locked limits lay beside the clone, and
``make -k signoff SIGNOFF_THREADS=8 FLOW_THREADS=8`` was run there once with
no ``build/`` folder. It synthesized both levels, built the partition to GDS,
LEF and Liberty (each view in a session of its own), built the top with its
H-tree and merged its GDS, ran ``signoff run --release`` on both levels and
then every project check of ``signoff-checks``. It ended with exit code 0
after 75 minutes. ``make handoff HANDOFF_JOBS=4`` then ran in the same build
(2 minutes, exit code 0), and ``make picture-ibw_port picture-ibw_top
picture-clock-ibw_top`` drew the pictures.

A first start at commit a7cff9c stopped after three minutes, before any
sign-off check, because that commit had emptied ``runs/signoff.csv`` and a
release may not write the record::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Commit 144ac65 runs ``make signoff`` at the release bars without
``--record``, and commit daeedca restores the record of the clean run of
commit db8d336. The run above is the second start, made from scratch.

The routed DEFs of both levels have the same SHA-256 as those of the clean
run of commit db8d336, so the layouts are the same, and every figure of both
reports is equal to that run's except the bench's longest run
(``bench_max_cycles``, 19,970 against 21,691 cycles, from the new
``log_full``), the partition's control mutants (19 of 20 against 18 of 20)
and the bench's wall time. The pictures drawn from this build are the same
files, byte for byte, as those in ``doc/images``.

Verdicts
--------

::

   SIGNOFF PASS ibw_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ibw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports say ``release``: true, with no check left out. ``lock``,
``goals`` and ``record`` were applied at both levels:

::

   ibw_port
   PASS  lock         files: 0 of 2 locked files are missing or changed
   PASS  goals        die_area_um2: 18616 (at most 18616)
   PASS  record       bench_cycles: 13423, recorded as 13423 (within 268)
                      cell_area_um2: 4123.4, recorded as 4123.4 (within 82.5)
   PASS  slack        setup/func/SS: 0.040494 ns, scan_in[0] to u_writer.write_data[185]$_DFF_P_/SI
                      hold/func/SS: 0.041702 ns; hold at FF 0.006073 ns
   PASS  clocks       port_skew/func/SS/clk: 0.034375 ns (at most 0.04445)
                      slew/func/TT: 28.421 ps (at most 60)
   PASS  mutants      all: 29 of 30 caught (1 set aside); control: 19 of 20 caught
                      survivor 12 (all), survivor 97 (control)
   PASS  coverage     lines 649 of 650; branches 247 of 248
   PASS  ir           drop/VSS: 0.32357 % (at most 1), 2.27 mV at u_commit.u_log.u_ram
   PASS  power        total: 62.32 mW on the run test=workload, mode func, corner TT
   PASS  drc          deck: ran 258 rules
   PASS  lvs          shorts: 0 shorts; ports: 0 of 693 ports lack their label on their pin

   ibw_top
   PASS  lock         files: 0 of 2 locked files are missing or changed
   PASS  goals        bench_port_gbps: 200.96 (at least 200)
                      bench_commit_latency_cycles: 9 (at most 12)
                      die_area_um2: 1.9045e+05 (at most 1.9045e+05)
   PASS  record       bench_cycles: 13423, recorded as 13423 (within 268)
                      cell_area_um2: 3794.6, recorded as 3794.6 (within 75.9)
   PASS  slack        setup/func/SS: 0.034599 ns, u_spine.u_counters.g_port[4].quota_drop_count[2] to [31]
                      hold at FF 0.00924 ns
   PASS  clocks       port_skew/func/SS/clk: 0.014644 ns (at most 0.04445)
                      slew/func/TT: 23.79 ps (at most 60)
   PASS  mutants      all: 29 of 30 caught (1 others proved equivalent); control: 20 of 20 caught
                      survivor 7 (all)
   PASS  coverage     lines 826 of 826; branches 332 of 332
   PASS  ir           drop/VDD: 1.2846 % (at most 2), 8.99 mV at u_port5
   PASS  power        total: 504 mW on the run test=workload, mode func, corner TT
   PASS  drc          deck: ran 258 rules
   PASS  lvs          shorts: 0 shorts; ports: 0 of 4716 ports lack their label on their pin
   PASS  levels       ibw_port: build/signoff/ibw_port/report.json says PASS

Project checks
--------------

Every target of ``signoff-checks`` passed, and every bad input failed its
check with the expected message.

==================================== =========================================
Check                                Result
==================================== =========================================
``check-scan-ibw_port``              4 chains shift in simulation
``check-scan-ibw_top``               36 chains shift in simulation
``check-xstate``                     every control output known for 500
                                     cycles after reset
``check-cell-mix-ibw_port``          SLVT 2.00% of cells, hold buffers 4.43%
                                     of cell area
``check-cell-mix-ibw_top``           SLVT 1.84%, hold buffers 4.05% over the
                                     tile
``flat-timing``, functional          setup +34.57 ps (SS), hold +9.25 ps (FF)
``flat-timing``, shift               setup +100.11 ps (SS), hold +9.25 ps
                                     (FF)
``clock-latency``                    insertion 523.1 ps (SS) and 356.1 ps
                                     (FF), skew 53.4 and 48.8 ps
``htree-taps-routed-ibw_top``        taps 296.5 to 303.5 ps (SS), 194.0 to
                                     198.9 ps (FF): 7.0 and 4.9 ps
``check-floorplan-ibw_port``         54 passed, 0 failed
``check-floorplan-ibw_top``          73 passed, 0 failed
``model-bench``                      all twelve runs agree with the model
``tile-cells``                       265,616 logic cells (by kind in Cells as
                                     placed), 22,932 taps, 428,991 fill and
                                     decap, 80 memories
==================================== =========================================

::

   scan chains pass: 36 chains, shifted in simulation
   XCHECK PASS: 500 core cycles after reset with every control output known
   == shift slow
   setup        100.11       0.00          0
   insertion delay 523.1 ps (limit 595) at u_port2/u_writer.write_data[160]$_DFF_P_/CLK
   corner slow: taps 296.5 to 303.5 ps, spread 7.0 ps, limit 15 ps
   tile_cells.py: build/cells/ibw_top_stray.def: cell stray_cell_0 (BUFx2_ASAP7_75t_R, not in the synthesized netlist) matches no kind

The bad inputs: ``checks-bad`` (a broken chain, an unknown output after
reset, SLVT and hold-buffer shares over their limits),
``check-scan-ibw_top-bad``, ``flat-timing-bad`` (wrong and short
parasitics, an unlinked cell, an unclocked flop, a short period),
``clock-latency-bad`` (690.0 ps insertion, 220.2 ps skew) and
``tile-cells-bad``.

Hand-off
--------

``make handoff`` listed 85 files in the manifest, whose header reads::

   # hand-off views of ibw_top and ibw_port, commit daeedca
   # sign-off: ibw_port SIGNOFF PASS with the release bars, version 1.6d, report.json sha256 39bc97d676c9; ibw_top SIGNOFF PASS with the release bars, version 1.6d, report.json sha256 14f819635a2e

The GDS of both levels, the partition's LEF and Liberty and both routed DEFs
matched the hashes that sign-off recorded for its inputs. The read-back of
the folder alone passed for both levels, both modes and all three corners,
with the same endpoints as sign-off and at most 0.15 ps apart at any of
them (the table is in the integration notes, Read-back)::

   ibw_top  func  SS     setup       13644       0.15  u_port3/scan_in[0]
   ibw_top  shift SS     setup       13642       0.15  u_port3/seg_data[71]
   PASS every mode and corner within 2 ps of sign-off
   FAIL ibw_port func SS setup: 65.51 ps read back, 40.49 ps at sign-off
   FAIL ibw_port func SS setup endpoints: 73 of sign-off's missing (['desc_data[0]', 'desc_data[10]', 'desc_data[11]']), 0 not in sign-off ([])

The last two lines are ``handoff-readback-bad``, with one SDC line taken
out, as it should fail.

Not checked
-----------

- The memories' paths and power, beyond their typical-only views.
- Mutants 12 and 97 of the partition's draw and mutant 7 of the top's
  survive (Verification plan, Mutants). Mutant 7 is found by the check bound
  inside each partition, outside sign-off.
- The bench took 36.6 s in the partition's run, under the 40 s guidance.
  The continuous integration run of the same commit, on a loaded machine,
  took 41 s, which sign-off noted.
- The top's timing model leaves out the exceptions with ``-to`` and
  ``-through``, as its writer warns, so it is tighter than the layout on the
  crossings between ``pclk`` and ``clk``. The read-back times the netlists,
  not the models.
