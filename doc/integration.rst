Integration notes
=================

These notes are for the chip integration team. They list what the tile
expects of its neighbours and what it hands over. Port formats, registers
and ordering rules are in the Interface specification.

Shared core reset
-----------------

``rst_n`` must reset the packet processor's and the queue manager's
interfaces to this tile together with the tile itself. Both sides then
restart from the same state:

- The packet processor numbers the packets of each port from tag 0 again,
  as the tile does. Verdicts in flight when the reset starts are lost, and a
  verdict that arrives in the first cycle after ``rst_n`` rises is discarded.
- The queue manager empties its descriptor slots and expects a full credit
  count again. The tile's credit count returns to 16 (register ``CREDITS``).
  Credits returned on ``desc_credit`` while ``rst_n`` is low are ignored.
- The buffer transfer engine drops pages that were in transfer. Beats that
  were offered but not taken before the reset are not offered again.

``rst_n`` must be held low for at least four ``clk`` cycles with ``clk``
running. A shorter pulse can reach some of the nine reset synchronizers and
miss others, so that one partition restarts its tags while the others do
not.

A core reset of the tile alone, without its neighbours, is not supported. The
tags would fall out of step with the packet processor, and the queue manager
would be credited twice for slots that are still full.

``presetn`` may be asserted alone. It resets only the APB slave and leaves
the traffic running.

Credits
-------

The tile holds one credit for each free descriptor slot of the queue
manager. The reset value of 16 assumes 16 slots. A queue manager with a
different slot count must have ``CREDITS`` written before traffic starts.
Each cycle with ``desc_credit`` high returns one credit, so the queue manager
returns credits one at a time. The credit loop must cover its round trip to
keep one descriptor a cycle flowing. With the tile's two output and input
registers and the wire across the die, 16 credits cover a round trip of up
to 16 cycles.

Descriptor order
----------------

Descriptors of one port can leave in any order, including two packets of
one channel. The queue manager must restore any order it needs from the
port, tag and channel that each descriptor carries.

Pages at the buffer transfer engine
-----------------------------------

The engine receives each forwarded page as one to four beats, beat 0 first,
with ``drainN_last`` on the page's last beat. Pages of one packet can arrive
in any order and interleave with other packets' pages. The engine must place
each page by port, channel, tag and page index. The byte count of a packet
comes with its descriptor, which can arrive before or after the packet's last
page.

A forwarded packet can still be truncated by the tile when it runs out of
pages or passes 9,216 bytes. The engine then sees one beat with
``drainN_abort`` high after the packet's last page. It must discard the
packet's pages, and no descriptor follows.

Clock, scan and pins
--------------------

``clk`` enters at the southwest corner of the tile, where the chip's clock
spine arrives. The tile's clock tree is built from that pin. ``pclk`` enters
on the west edge. Scan shift runs at 100 MHz on both clocks, with
``scan_mode`` and ``scan_en`` high, through 36 chains whose numbering is
given in the Interface specification. Segment and drain pins of ports 0 to 3
lie on the south edge and those of ports 4 to 7 on the north edge, each
within its partition's span. Verdict and descriptor pins lie on the east
edge and APB, resets and scan on the west edge.
