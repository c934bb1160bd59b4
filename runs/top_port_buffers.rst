Port buffers in the top's margins
=================================

The first sign-off run of the routed top failed the electrical check on
every segment and drain port:

::

   fail port_buffers: 4440 ports meet logic with no buffer or pad between:
        drain0_abort, drain0_beat[0], drain0_beat[1], drain0_bytes[0],
        drain0_bytes[1] and 4435 more

Sign-off asks for a buffer or pad at each port that switches, and does not
look inside a hardened block for one. The top's core covers the partitions
and the strip only, so no row lies in the 5.94 um margin between a segment
or drain pin and its partition pin. The placement therefore takes the port
buffers out and keeps these nets as plain wires, since a buffer in the strip
would turn a 6 um wire into one of about 250 um. The same plain wires left
the top no way to pad the segment inputs, which missed hold at FF by up to
5.1 ps (see the record of the routed top).

As a trial the top's core was taken 1.08 um inside the die on every side,
as in the partition, in a copy of the generated floorplan settings. That
gives 10 rows in each of the south and north margins below the partitions'
row halo. With rows there, ``flow/scripts/top_global_place.tcl`` keeps the
buffers that placement puts on the ports, and they land in the margin rows
right at their pins. Both layouts were run through to the merged GDS with
the same scripts and the same partition views.

============================== ================ ================
Figure, routed and extracted   Core on the      Core 1.08 um
                               partitions       inside the die
============================== ================ ================
setup WNS at SS                +30.2 ps         +30.1 ps
setup TNS at SS                0 ps             0 ps
hold WNS at SS                 +15.6 ps         +31.2 ps
hold WNS at FF                 -5.1 ps          +4.6 ps
hold TNS at FF                 -47.1 ps         0 ps
global route overflow          0                0
router violations              0                0
cells                          24,037           30,345
cell area                      3,397.2 um2      3,784.5 um2
hold cells                     199, 0.40%       2,060, 3.53%
                                                of the cell area
============================== ================ ================

In the trial all 4,440 port buffers, 340 taps and 1,807 hold cells of the
segment inputs lie in the margin rows. The power grid's check finds every
shape of VDD and VSS connected, margin rows included, and the router left no
violation at the pins. Setup is unchanged, and hold closes at both corners
within the limit of 10% of cell area for hold buffers.

Sign-off of the trial
---------------------

The trial layout was run through ``--only timing,layout`` with a copy of the
configuration that names its DEF and GDS and the proposed constraints, in
which the last scan chain's ends are timed against pclk. By then the
partition had been routed again with a faster tree, and sign-off takes its
current views.

::

   pass port_buffers: 0 ports meet logic with no buffer or pad between
   pass hold/func/FF: 0.002521 ns (at least 0), u_port6/desc_data[49] to
        u_spine.g_queue[6].u_queue.entry[232]$_DFFE_PP_/D
   pass setup/shift/SS: 0.10551 ns (at least 0)
   fail setup/func/SS: -0.098997 ns (at least 0), drain4_ready to
        u_port4/drain_ready; 8 of 11085 endpoints miss
   fail read/func: ibw_top.sdc:49: port 'scan_in\[([0-9]|[12][0-9]|3[0-4])\]'
        not found

Electrical, clocks, power and IR drop (1.49%) passed, and every hold check
met. The eight setup misses are the partitions' ``drain_ready`` inputs,
whose spine chain of four delay stages was set for the partition's earlier
tree (see the record of the routed top). The constraint copy picked the
chains with ``get_ports -regexp``, which the router's timer accepts and
sign-off's does not, so 35 scan ports went unconstrained there. The copy
now builds the list of chain ports in a loop, which both read.

Taking the trial over needs the top's core in the generated floorplan
settings and the top-level floorplan check to allow cells in the margin
rows.
