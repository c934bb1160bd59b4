Release 1.1
===========

Commit 88876c5 was cloned into a folder beside the working checkout, so
that the folder of locked limits lay beside the clone, and
``make -k signoff SIGNOFF_THREADS=8 FLOW_THREADS=8`` was run there once with
no ``build/`` folder. It synthesized both levels and built release 1.0 to
GDS and views, ran sign-off's extraction on both released layouts, applied
the ECO to the partition (GDS, LEF, Liberty) and then to the top with the
ECO'd partition's views and GDS, synthesized the patched RTL, ran
``signoff run --release`` on both ECO configurations and then every project
check of ``signoff-checks-eco``. It ended with exit code 0 after
91 minutes. ``make handoff HANDOFF_JOBS=4`` then ran in the same
build (3 minutes, exit code 0).

Two earlier starts did not finish:

- At commit 882dc6a the top's start extraction stopped
  because the released partition's typical view had not been built::

     ERROR parasitics   0 of 1 items passed, 5 s
             error run: corner TT: there is no file build/ibw_port/views/ibw_port_typical.lib

  Commit a8a2a95 builds the views of every corner before that run.
- At commit a8a2a95 the run was stopped during the partition's sign-off,
  because the hand-off's bad read-back still expected the release 1.0
  figure of 65 ps of setup slack without the setup uncertainty, and the
  ECO moved it to 66.1 ps. Commit 88876c5 requires the failure without the
  figure. The run above is the third start, made from scratch.

The routed DEFs of release 1.0 that the run rebuilt have the same SHA-256
as those of the release 1.0 run, and the ECO'd DEFs the same as those of
the record runs, so the figures below equal the record runs' figures.

Verdicts
--------

::

   SIGNOFF PASS ibw_port_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ibw_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Both reports say ``release``: true, with no check left out. ``lock``,
``frozen``, ``goals`` and ``record`` were applied at both levels (items
condensed from each report):

::

   ibw_port_eco
   PASS  lock         files: 0 of 2 locked files are missing or changed
   PASS  frozen       ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes
   PASS  goals        cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)
                      nets_rerouted: 136 (at most 200); setup_slack_ns: 0.041057 (at least 0.0355)
   PASS  record       bench_cycles: 13423, recorded as 13423 (within 268)
   PASS  slack        setup/func/SS: 0.041057 ns, scan_in[0] to u_writer.write_data[185]$_DFF_P_/SI
   PASS  equiv        registers: 4952 of 4952 registers' next states proved equal to the synthesised netlist
   PASS  mutants      all: 28 of 30 caught (2 set aside); control: 19 of 20 caught
   PASS  coverage     lines 649 of 650; branches 238 of 248
   PASS  ir           drop/VSS: 0.32357 % (at most 1), 2.27 mV at u_commit.u_log.u_ram
   PASS  power        total: 62.32 mW on the run test=workload, mode func, corner TT

   ibw_top_eco
   PASS  lock         files: 0 of 2 locked files are missing or changed
   PASS  frozen       ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes
   PASS  goals        cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)
                      nets_rerouted: 108 (at most 200); setup_slack_ns: 0.034611 (at least 0.0296)
   PASS  record       bench_cycles: 13423, recorded as 13423 (within 268)
   PASS  slack        setup/func/SS: 0.034611 ns, u_spine.u_counters.g_port[4].quota_drop_count[2] to [31]
                      hold at FF 0.009097 ns
   PASS  equiv        registers: 4263 of 4263 registers' next states proved equal to the synthesised netlist
   PASS  mutants      all: 28 of 30 caught (1 others proved equivalent); control: 20 of 20 caught (2 set aside)
   PASS  coverage     lines 826 of 826; branches 315 of 332
   PASS  ir           drop/VDD: 1.2846 % (at most 2), 8.99 mV at u_port5
   PASS  power        total: 504 mW on the run test=workload, mode func, corner TT
   PASS  levels       ibw_port: build/signoff/eco/ibw_port/report.json says PASS

Project checks
--------------

Every target of ``signoff-checks-eco`` passed, and every bad input failed
its check with the expected message.

==================================== =========================================
Check                                Result
==================================== =========================================
``check-scan-ibw_port``              4 chains shift in simulation
``check-scan-ibw_top``               36 chains shift in simulation
``check-capture-ibw_port``           49,520 captured values as expected; 5 of
                                     166 gates observed with the enable low,
                                     56 seen to open
``check-capture-ibw_top``            438,790 captured values as expected; 0
                                     of 101 spine gates observed, 81 seen to
                                     open; 43 of 1,328 partition gates
                                     observed
``check-xstate``                     every control output known for 500
                                     cycles after reset, patched RTL
``check-cell-mix-ibw_port``          SLVT 2.00% of cells, hold buffers 4.43%
                                     of cell area
``check-cell-mix-ibw_top``           SLVT 1.84%, hold buffers 4.05% over the
                                     tile
``flat-timing``, functional          setup +34.59 ps (SS), hold +9.10 ps (FF)
``flat-timing``, shift               setup +100.08 ps (SS), hold +9.10 ps
                                     (FF)
``clock-latency``                    insertion 524.5 ps (SS) and 357.2 ps
                                     (FF), skew 54.8 and 49.8 ps
``htree-taps-routed-eco-ibw_top``    taps 296.5 to 303.5 ps (SS), 194.0 to
                                     198.9 ps (FF): 6.9 and 4.9 ps
``check-floorplan-ibw_port``         54 passed, 0 failed
``check-floorplan-ibw_top``          73 passed, 0 failed
``model-bench``                      all twelve runs agree with the model
``tile-cells-eco``                   265,616 logic cells, as in release 1.0
==================================== =========================================

::

   scan chains pass: 36 chains, shifted in simulation
   capture: gates of ibw_port observed 5 of 166, seen to open for a changing flop 56 of 166
   capture: gates of ibw_top observed 0 of 101, seen to open for a changing flop 81 of 101
   scan capture pass: ibw_top
   XCHECK PASS: 500 core cycles after reset with every control output known
   == shift slow
   setup        100.08       0.00          0
   insertion delay 524.5 ps (limit 595) at u_port2/u_writer.write_data[160]$_DFF_P_/CLK
   corner slow: taps 296.5 to 303.5 ps, spread 6.9 ps, limit 15 ps

The bad inputs: ``checks-bad`` (a broken chain, an unknown output after
reset, SLVT and hold-buffer shares over their limits),
``check-scan-ibw_top-bad``, ``check-capture-ibw_port-bad`` and
``check-capture-ibw_top-bad`` (the netlists of release 1.0: 1,960 and
20,915 captured values differ, 166 and 1,429 gates with the test enable
high in capture), ``flat-timing-bad``, ``clock-latency-bad`` (691.4 ps
insertion, 221.7 ps skew) and ``tile-cells-bad``::

   FAIL pattern 0 flop u_writer.write_data[190]$_DFF_P_: QN shifted out 1 after capture, expected 0, held by u_writer.u_gate_page_write.u_icg with its enable low

Hand-off
--------

``make handoff`` took the views from the ECO'd layouts and their release
sign-off. Its manifest lists 87 entries, 39 views in the folder and 48 kit
Liberty files by path, and its header reads::

   # hand-off views of ibw_top and ibw_port, commit 88876c5
   # sign-off: ibw_port SIGNOFF PASS with the release bars, version 1.6d, report.json sha256 8a9d9197c3c4; ibw_top SIGNOFF PASS with the release bars, version 1.6d, report.json sha256 b9bb2314c629

The GDS of both levels, the partition's LEF and Liberty and both ECO'd DEFs
matched the hashes that sign-off recorded for its inputs. Both LEFs are the
same files as release 1.0's. The read-back of the folder alone passed for
both levels, both modes and all three corners, with the same endpoints as
sign-off and at most 0.22 ps apart at any of them (the table is in the
integration notes, Read-back)::

   ibw_top  func  SS     setup       13644       0.22  drain0_data[48]
   PASS every mode and corner within 2 ps of sign-off
   FAIL ibw_port func SS setup: 66.10 ps read back, 41.06 ps at sign-off
   FAIL ibw_port func SS setup endpoints: 73 of sign-off's missing (['desc_data[0]', 'desc_data[10]', 'desc_data[11]']), 0 not in sign-off ([])

The last two lines are ``handoff-readback-bad``, with one SDC line taken
out, as it should fail. ``make picture-ibw_port picture-ibw_top
picture-clock-ibw_top`` in the same build drew the same files, byte for
byte, as those in ``doc/images``, since the pictures show the placement and
the clock tree, which the ECO did not change.

Not checked
-----------

- The memories' paths and power, beyond their typical-only views.
- The surviving mutants of the patched RTL (Verification plan, Release 1.1
  draws) have written reasons and bench runs, no formal proof.
- The path from ``scan_en`` to the clock gates' test enables, which
  sign-off holds constant in both modes.
- The placement checks of both levels ran on the placed DEFs of release
  1.0, which the ECO did not move (``frozen``, placement).
