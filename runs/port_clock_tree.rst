Partition clock tree and the memory clocks
==========================================

The placed partition was taken through the clock tree stage on 4 threads,
with the memories' clock pins taken off ``clk`` before the tree was built and
hung on the register tree afterwards. The register tree was the same in
every try: six levels of ``BUFx4`` to ``BUFx12``, 198 buffers, and 288 to
302 ps of latency at SS with 14 ps of skew as the tree builder estimated it.
The tries differed only in how the ten memory clock pins were joined to it.

Each memory's pin lies on its pin edge at the top of the macro, up to 59 um
from the nearest leaf buffer, because no register is placed over a macro.
Joined straight to the nearest leaf net, a memory was clocked up to 168 ps
after the earliest register, and one leaf net carried four of them.

=================================== ================================ ============
Memory clock joined to              Widest pair at SS (late / early) Hold buffers
=================================== ================================ ============
nearest leaf net                    memory 434 / register 266 ps     791
own BUFx4, from the leaf's feed     memory 410 / register 265 ps     689
own BUFx12, from the leaf's feed    memory 369 / register 266 ps     588
own BUFx12, two levels up           register 338 / memory 252 ps     368
=================================== ================================ ============

The figures are from the skew report of the tree stage before repair, with
placement parasitics and the 5% derates, and the hold buffers are those of
the repair that followed. The regfiles carry two clock pins each (25 fF
apiece), which a ``BUFx4`` drove with a 200 ps slew at SS.

Feeding the memory buffers two levels nearer the root clocked them with the
registers and saved 220 hold buffers, but three long wires on one level-4
net delayed the latest registers under it by about 20 ps (338 ps late, where
the tree's own 302 ps would read 317 ps with the derate). Port registers
must stay near the mean arrival, so the buffers are fed from the net that
feeds the nearest leaf buffer (third row). After routing, with extracted parasitics, the memories
are clocked at 286 to 318 ps at SS and 154 to 171 ps at FF, against a
register mean of 275 and 148 ps.

Not checked here: the tree's effect on flat timing at the top level, which
the top's own runs cover.
