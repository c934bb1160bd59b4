Partition routing: track reserve and the macro rows
===================================================

The partition was routed on 4 threads after the clock tree and its repair.
Each run below went from the tree to the views in about a minute, and only
the global-route reserve or a hook changed between them.

Global route overflow
---------------------

With the platform's reserve of a quarter of every layer's tracks, three
gcell edges in the middle column, just below the lower macro row, came out
one track over. The detailed route closed there in every run, so the
reserve was lowered until global routing agreed.

============== ============== =========== ========== =========== ===========
Reserve        Other change   Overflow    DRC        WNS at SS   Hold at FF
============== ============== =========== ========== =========== ===========
25%            none           3 tracks    4          +32.5 ps    +12.2 ps
20%            none           1 track     4          +36.0 ps    +11.2 ps
15%            none           0           4          +29.1 ps    +10.1 ps
15%            output buffers 0           4          +44.2 ps    +10.2 ps
15%            rst_n hold     1 track     4          +31.2 ps    +10.5 ps
10%            rst_n hold     0           4          +44.1 ps    +10.4 ps
============== ============== =========== ========== =========== ===========

Slacks are the flow's, with extracted parasitics. The repair of ``rst_n``
hold (see the sign-off record) moved a few cells and put one edge over
again at 15%, so the reserve is 10%.

Spacing at the macro rows
-------------------------

Every run left the same four markers, all spacing on M4:

::

   fail rules/Metal_Spacing/M4: 4 in .../routing/violations.txt:
     _05056_ and inst:g_bank[0].g_slice[0].u_page.u_ram at 17.788 79.512 um,
     _05120_ and inst:g_bank[0].g_slice[1].u_page.u_ram at 112.956 79.512 um,
     _05312_ and inst:g_bank[1].g_slice[0].u_page.u_ram at 37.812 79.512 um
     and 1 more

Each net is the ``rd_out[0]`` of an upper-row page macro. That pin lies
0.048 um above the macro's bottom edge, and the lower-row macro abuts it
(lower row at y = 37.488 um, height 42 um, upper row at 79.488 um). The wire
into the pin lies 0.048 um from the lower macro's obstruction, which the
technology LEF treats as wide metal, with a spacing of 0.072 um. No route
into that pin can meet the rule while the rows abut.

A trial with the lower row moved down by four M4 tracks (0.192 um), all
else as in the last run above, routed with no overflow and no violation:

=========================== ============ ============
Figure                      Rows abut    Rows 0.192 apart
=========================== ============ ============
global route overflow       0            0
detailed route violations   4            0
WNS at SS after the tree    +26.7 ps     +34.6 ps
floorplan check             passes       passes
=========================== ============ ============

The change is one line of the macro placement, which places the lower row
by the page height plus the gap. The next full run, with the SLVT clock tree
on new RTL, routed with no violation, and sign-off's routing check passed
(see the sign-off record).
