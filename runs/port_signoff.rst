First whole sign-off runs of the partition
==========================================

The routed partition was signed off five times with
``signoff run signoff/ibw_port.toml`` (the second and third on 4 cores, the
second with ``--record``). The first run failed on two layout faults, which
the flow now mends. The second left four failures that lie outside the back
end, and the third, on the same layout with those four in the pending list,
ends in SIGNOFF OPEN.

First run
---------

The first run took 11 minutes. Apart from the testbench, which did not build
yet, it failed on these:

::

   FAIL  slack        33 of 36 items passed
         fail hold/shift/SS: -0.030495 ns (at least 0), rst_n to
           u_reset_sync.u_sync.first$_DFF_P_/D; 1 of 10625 endpoints miss
   FAIL  structure    4 of 6 items passed
         fail drivers: 1 nets with drivers that can fight not listed under
           [[allow]] what = "drivers": scan_out[0]
   FAIL  equiv        5 of 6 items passed
         fail macros: 3 of 890 macro inputs differ from the synthesised
           netlist: u_chain.u_ram/wdata_in[63],
           g_bank[1].g_slice[2].u_page.u_ram/wd_in[45], ...

An earlier run of the timing checks alone had also found ``scan_out[1]``
and ``scan_out[2]`` without a buffer at the port.

The hold miss is in shift mode, where ``rst_n`` has a minimum input delay
of 0 ps and a hold check into the reset synchronizer. The flow's
constraints carry the functional mode's view of ``rst_n``, a maximum delay
with no hold check, so the flow never repaired that path. Taking back the
hold exception alone did nothing, because ``rst_n`` has no input delay in
the flow's constraints and its paths were untimed for hold. The post-tree
hook now gives it the shift mode's minimum input delay as well.

The fight on ``scan_out[0]`` and the three memory inputs had one cause. The
RTL ties the scan outputs low, and synthesis shared the tie of
``scan_out[0]`` with a constant data input of the pointer chain memory. The
scan stitch moved the port to the chain's last flop but left the tie net
under the name ``scan_out[0]``, so the written netlist joined the tie to the
port and to that flop's other loads. The post-tree hook
now renames such nets, and buffers every output that shares its net with
inner loads.

========================================= ============== ==============
Figure                                    First run      Second run
========================================= ============== ==============
setup WNS, SS                             +61.6 ps       +64.3 ps
hold WNS, worst mode and corner           -30.5 ps       +8.5 ps
``rst_n`` to the synchronizer, hold, SS   -30.5 ps       +90 ps (flow)
equiv, macro inputs that differ           3              0
structure, nets that can fight            1              0
========================================= ============== ==============

Second run
----------

The second run took 24 minutes on 4 cores. It passed timing in both modes
at all three corners, clocks, electrical, placement, grid, equivalence with
the synthesized netlist and the RTL, LVS, DRC, power and static drop, and
the testbench checks, which now build. Its figures are in
``runs/signoff.csv``.

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   figures: ... setup_slack_ns=0.0643 hold_slack_ns=0.008506 power_mw=69.19
   SIGNOFF FAIL ibw_port (not signed off): 23 passed; failed: design,
     structure, crossings, routing

============================== ==================
Figure                         Second run
============================== ==================
setup WNS, SS, functional      +64.3 ps
hold WNS, FF                   +8.5 ps
register clock skew            43 ps
port register skew             31 ps
clock slew                     27 ps
mean clock arrival, SS         274 ps
static drop                    0.26%
power (estimate)               69.2 mW
``port_gbps`` on the layout    200.96
============================== ==================

The four failures that remain, each in the pending list:

::

   FAIL  routing      fail rules/Metal_Spacing/M4: 4 ... at 17.788 79.512 um, ...
   FAIL  crossings    fail other/rst_n: rst_n: matches no crossing that an
                      earlier entry has not taken
                      note: mode shift only shifts scan chains, and was not searched
   FAIL  structure    fail unread_input: 1 unread inputs not listed under
                      [[allow]] what = "unread_input": seg_bytes[5]
   FAIL  design       fail files: 1 named files do not exist: model/ibw_model.py

The routing markers come from the abutting macro rows (see the routing
record). The crossing entry for shift mode matches nothing, because sign-off
searches no crossings in shift mode. ``seg_bytes[5]`` has no load from
synthesis on. The reference model named in the design description is not
in the repository yet.

Third run
---------

The third run took 26 minutes on 4 cores, on the same DEF and views as the
second (the GDS was merged again and differs only in its time stamps). Its
figures equal the second run's, and its record check passes against
``runs/signoff.csv``.

::

   SIGNOFF OPEN ibw_port (not signed off): 24 passed; open: design,
     structure, crossings, routing; not applicable: frozen, antenna, rebuilt,
     levels, goals, faults

Fourth run
----------

The fourth run took 26 minutes on 4 cores, with ``--record``, on a layout
rebuilt from new RTL with the SLVT clock tree (see the clock latency record)
and the page macro rows four M4 tracks apart. Every check of the layout
passed, the routing check included, whose four M4 spacing markers are gone.
The mean clock arrival fell from 274 to 152 ps at SS.

::

   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   FAIL  bench        14 of 15 items passed
         fail run/test=log_full: BENCH FAIL, after: ERROR cycle 9377: descriptor
           of packet 2313 (port 4 channel 2 tag 17 length 29) overtook packet
           2366 (port 4 channel 7 tag 70 length 29) of the same port
   ERROR coverage     1 of 2 items passed
   FAIL  gatesim      22 of 24 items passed
         fail synth/test=log_full, final/test=log_full: fails from seed1,
           seed2, seed3, ones: BENCH FAIL, after: ERROR cycle 9377: ...
   SIGNOFF FAIL ibw_port (not signed off): 24 passed; failed: bench,
     coverage, gatesim

The one failing test failed alike on the RTL and on both netlists, so its
cause lay in the RTL or the testbench, both of which were being changed at
the time, and not in the layout. A run of bench, coverage and gatesim alone
with these items in the pending list found that nothing failed under them
any more, so the rows were dropped again. The design check now passes,
because the reference model now exists.

Fifth run
---------

The fifth run took 26 minutes on 4 cores, with ``--record``, on the same
layout as the fourth (the flow was run again after a comment change in its
settings, and the DEF came out the same but for its header) and the current
testbench. Every check passed, and nothing stands in the pending list for
the partition.

::

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   figures: ... setup_slack_ns=0.055862 hold_slack_ns=0.008454 power_mw=69.269
   SIGNOFF PASS ibw_port: 27 passed; not applicable: frozen, antenna, rebuilt,
     levels, goals, faults, record

Its figures equal the fourth run's in the table above.

============================== ============== ==============
Figure                         Third run      Fourth run
============================== ============== ==============
setup WNS, SS, functional      +64.3 ps       +55.9 ps
hold WNS, FF                   +8.5 ps        +8.5 ps
hold WNS, SS                   +31.9 ps       +34.0 ps
register clock skew            43 ps          21 ps
port register skew             31 ps          13 ps
clock slew                     27 ps          29 ps
mean clock arrival, SS         274 ps         152 ps
mean clock arrival, FF         148 ps         100 ps
router violations              4              0
static drop                    0.26%          0.26%
power (estimate)               69.2 mW        69.3 mW
cell area                      3,805 um2      3,787 um2
============================== ============== ==============

Not checked: hold inside the partition under flat timing of the top, which
the hold margin of 10 ps is kept for, and the memories' paths beyond their
typical-only views.
