Top level with margin rows and one spine delay stage
====================================================

The top was rebuilt from its synthesized netlist with the core 4 rows
(1.08 um) inside the die, which the record of port buffers in the top's
margins had tried, and with the partition's current views, whose clock tree
takes 152.1 ps at SS from pin to registers instead of 275.0 ps. The spine's
delay chains went from four stages to one (see the clocking chapter, Spine
trees). The flow ran on 6 threads, about two minutes from the netlist to
the merged GDS.

Hold on the drain_ready inputs
------------------------------

The first routed run met setup with +28.7 ps at SS but missed hold at FF on
six of the eight ``drain_ready`` inputs:

::

   Startpoint: drain2_ready (input port clocked by clk)
   Endpoint: u_port2 (rising edge-triggered flip-flop clocked by clk)
                        250.16  250.16   clock network delay (propagated)
     1    1.73    5.88   10.04  261.22 v input27/Y (BUFx3_ASAP7_75t_L)
                        195.48  195.48   clock network delay (propagated)
                         65.23  268.71   library hold time
                                 -7.25   slack (VIOLATED)

Raising the hold margin of the repair from 10 to 20 ps added 1,612 hold
cells elsewhere and left these ends where they were (-7.1 ps). The repair
log showed why. On the global routes it read +9.3 ps of hold at
``u_port2/drain_ready`` and could not pad it, because the same input had
only 7 to 17 ps of setup there. With extracted parasitics that input has
47.6 ps of setup. The estimate puts the spine's tree about 15 ps later at FF
than extraction (about 80 against 62 ps from the delay buffer to a leaf), and
the input budget counts from the spine's mean arrival, so the estimate sees
more hold and less setup than there is.

The margin went back to 10 ps, and a hook after the repair on global routes
(``flow/scripts/top_grt_post.tcl``) puts one cell before each partition's
``drain_ready`` pin:

============================== ============ ============ ============ ============ ============
Figure, routed and extracted   No cell      Hold margin  ``HB1xp67``  RVT          RVT, LVT on
                                            20 ps                     ``BUFx2``    0 and 4
============================== ============ ============ ============ ============ ============
setup WNS at SS                +28.7 ps     +28.4 ps     -4.5 ps      +12.3 ps     +15.0 ps
setup TNS at SS                0 ps         0 ps         -11.9 ps     0 ps         0 ps
hold WNS at SS                 +30.2 ps     +38.7 ps     +30.4 ps     +30.5 ps     +30.5 ps
hold WNS at FF                 -7.3 ps      -7.1 ps      +6.0 ps      +4.6 ps      +4.6 ps
hold TNS at FF                 -27.6 ps     -26.4 ps     0 ps         0 ps         0 ps
global route overflow          0            0            0            0            0
router violations              0            0            0            0            0
cells                          29,652       31,248       29,660       29,660       29,660
hold cells                     1,182, 1.88% 2,794, 4.53% 1,182, 1.88% 1,182, 1.88% 1,182, 1.88%
============================== ============ ============ ============ ============ ============

The delay cell cost 38.7 ps at SS and gave 15.9 ps at FF, which broke setup
at ``drain0_ready`` and ``drain4_ready``. The RVT buffer costs 28.0 ps and
gives 12.7 ps. With it on all eight inputs the whole sign-off run found
setup 0.8 ps short on ``drain0_ready`` and ``drain4_ready`` (see the record
of the top's sign-off), whose partitions have the earliest clock pins. Those
two now take the LVT ``BUFx2_ASAP7_75t_L`` (21.5 ps at SS, 10.7 ps at FF),
which leaves them +19.2 ps of setup and +10.3 ps of hold here. The last
column is the layout kept.

Checks of the kept layout
-------------------------

All of these passed on the layout kept, and had passed on the one before:

- ``make check-floorplan-ibw_top``: 73 checks, among them the core 4 rows
  inside the die, 10 rows in each margin and 4,780 cells in the margin rows,
  all port buffers, hold cells, taps or fill. ``make
  check-floorplan-ibw_top-bad`` saw both faults refused.
- ``make htree-taps-routed-ibw_top``: 282.6 to 292.6 ps at SS (10.0 ps) and
  187.7 to 195.1 ps at FF (7.4 ps), against 15 ps.
- ``make clock-latency``: insertion delay 429.4 ps at SS and 293.7 ps at FF,
  skew 26.5 and 28.6 ps, against 595 and 100 ps. The run before this one
  read 559.0 ps and 64.8 ps at SS.
- ``make flat-timing``: no negative slack in either mode at either corner.

::

   == func slow
   setup         17.47       0.00          0
   hold          30.49       0.00          0
   top inputs to partition    setup       17.47       0.00        0   drain5_ready -> u_port5/u_drain.skid[394]$_DFFE_PP_/D
   == func fast
   setup        199.35       0.00          0
   hold          10.50       0.00          0
   top inputs to partition    hold        10.98       0.00        0   drain2_ready -> u_port2/u_drain.free_valid$_SDFF_PP0_/D

- ``make views-ibw_top`` wrote ``ibw_top.lef`` and the slow, typical and
  fast Liberty views, each session reading only its own corner's cells and
  the partition's view of that corner.

The placement, with ideal clocks, reads -55.6 ps at SS on the partitions'
``rst_n`` pins, whose views count the partition's tree into their setup
time. These ends meet once the tree is built.
