Aegirine-IBW specification
==========================

Aegirine-IBW is the ingress page writer of one deep-buffer router tile. It
serves eight 200G ports and writes each port's packets into 128-byte pages as
they arrive, before the packet's length or drop verdict is known. Forwarded
pages go to the buffer transfer engine and a descriptor goes to the queue
manager. Dropped pages return to the free pool. The design is built in ASAP7,
and in release 3.0 it runs at 1.25 GHz (800 ps) at the slow corner (SS,
0.63 V, 100 C). Release 2.0 is the 1.125 GHz (889 ps) grade of the same
design.

The ports, formats, registers and ordering rules are given in the Interface
specification. This document gives the structure, the rates and latency, the
clocking, and the main sizes of the layout, with their derivation. The
partition and spine chapters describe each unit's pipeline.

Levels
------

=========================== ====================== ==========================
Item                        Name                   Notes
=========================== ====================== ==========================
top level                   ``ibw_top``            signed off as a whole
partition                   ``ibw_port``           hardened, eight instances
                                                   ``u_port0`` to ``u_port7``
spine                       ``ibw_spine``          soft logic in the top,
                                                   instance ``u_spine``
channels per port           ``CONTEXTS``           8, in ``ibw_pkg``
=========================== ====================== ==========================

Each partition holds the input stage, the page writer with its free-page
bitmap, the per-channel context table, the pending-commit log with its tag
match and descriptor sender, the rollback walker and the drain reader. The
spine holds the verdict fan-out, the per-port descriptor queues and their
round-robin merge onto the queue manager's stream, the APB slave with its
crossing to the core clock, the quotas, the credit count and the drop
counters.

Memories
--------

Each partition holds ten macros, 80 in the design.

====================== ====================== ====== ============================== ====================
Use                    Macro                  Count  Read port                      Write port
====================== ====================== ====== ============================== ====================
page store             ``fakeram_256x64``     8      one access a cycle per macro,
                                                     writer first
shadow pointer chain   ``fakeregfile_128x64`` 1      walker, then drain             writer
pending-commit log     ``fakeregfile_64x64``  1      descriptor sender,             end write, verdict
                                                     walk start                     payload
====================== ====================== ====== ============================== ====================

The page store has two banks of four macros. A bank holds 64 pages of four
256-bit slots, and each macro holds one 64-bit slice of every slot. Page
``p`` lies in bank ``p[0]`` at addresses ``{p[6:1], slot}``. Because each
macro is single-ported, a write and a read meet only in different banks.

Each memory sits behind a wrapper (``ibw_sram_page``, ``ibw_sram_chain``,
``ibw_sram_log``). The kit ships no usable model of the register files, so the
project's own behavioural models are used in simulation. They return the old
word when a read and a write meet on one address, and the wrappers assert
that this never happens. All three macros have typical-only Liberty, so
their timing carries a 10% derate and every figure that rests on it is an
estimate.

Rates
-----

200 Gb/s is the Ethernet line rate, so each packet also costs 20 bytes of
preamble and gap. At 160 bytes a port carries 200e9 / (180 x 8) = 138.9
Mpps, and eight ports need 1.111 G verdicts and descriptors a second. That
is 0.889 a cycle against the 1.25 G cycles a second of release 3.0, and
0.988 a cycle against the 1.125 G cycles of release 2.0. The verdict input
and the descriptor merge therefore still take one transfer every cycle with
no bubble. A packet of 161 bytes takes six segments, so a partition writes
6 x 200e9 / (181 x 8) / 1.25e9 = 0.663 segments a cycle, about 0.33 in each
bank, and drains as many. At 1.125 GHz the same load is 0.737 segments a
cycle, about 0.37 in each bank. The line rate is fixed in time and the
requirement must hold for both grades, so the 1.125 GHz grade, which has
fewer cycles for each packet, is the tighter case.

With verdicts within 320 cycles and cut-through, a port holds about 40 log
entries and 72 to 80 pages under that load at 1.125 GHz, inside the 64
entries and the default quota of 96 pages. At 1.25 GHz the 320 cycles are
shorter in time, and a port holds fewer, about 36 entries.

Latency
-------

The latency bound runs from the later of the verdict at the east pins and
the packet's last segment at its pins to the descriptor at the east pins. It
is at most 12 cycles.

===== =============================================
Cycle Verdict to descriptor
===== =============================================
1     spine input register at the east edge
2     partition verdict port register
3     tag match and payload write
4     descriptor sender reads the log entry
5     descriptor register
6     partition descriptor port register
7     spine per-port queue
8     round-robin merge and output register
===== =============================================

The four cycles left are for repeater stages that the floorplan may need.
The testbench measures the latency.

Clocks and resets
-----------------

``clk`` is the core clock of the partitions and the spine. ``pclk`` clocks
only the APB slave and is asynchronous to ``clk``. In shift mode both run at
100 MHz with ``scan_mode`` and ``scan_en`` high.

No scan flip-flop of the kit has an asynchronous reset, so every flip-flop
takes a synchronous reset from a reset synchronizer (``ibw_reset_sync``):
one in each partition and one in the spine for ``rst_n``, and one in the
spine for ``presetn``. ``scan_mode`` bypasses the synchronizers.

Every bank of about eight or more flip-flops that load together under one
enable is clocked through its own clock gate (``ibw_clock_gate``, an
``ICGx1_ASAP7_75t_R``). The gate's enable is the bank's load condition, and
the gate is the bank's only hold. The flip-flops behind it load their next
value on every edge that it passes, and where one enable covers several load
sources the bank's logic only selects among them. Three banks keep a hold
behind the gate because their gates open on a wider condition taken from
registers. They are the state flags of a log entry, whose event, walk, send
and abort terms come too late for the enable, and the drain's output
register and skid buffer, whose enables leave out ``drain_ready`` and which
must hold while ``out_valid`` is set and ``drain_ready`` is low. A gate
that serves several registers smaller than a bank, as in the walk and send
queues, opens for any of them, and each register keeps its own load
condition.

A bank that resets also has its domain's synchronized reset in the gate's
enable, so that reset reaches flip-flops behind a closed gate (Design
review, R7). The spine's banks with no reset value take no reset term,
because without a hold they would load in every cycle of a reset. The
gate's test enable is ``scan_en``, so every gate is open in shift and
follows its enable in capture, where a scan pattern can observe the enable
through the bank. Releases 1.0 and 1.1 repeated each load condition as a
hold in the bank's own logic. That hold kept most gates from being observed
in capture and its branches from being reached by the bench, and its
multiplexers cost area and power, so release 2.0 removed it.

Registers that load in every cycle need no gate, and banks smaller than
about eight flip-flops keep an enable multiplexer instead. The gates and the
banks behind them are listed in the unit chapters (Partition, Clock gating,
and Spine, Clock gating), with the reason for every larger bank that stays
ungated. A gate whose enable follows a port input in the same cycle is
listed there too, since the gate's setup and its earlier clock shorten that
input's path. Register accesses cross from ``pclk`` to ``clk`` by a
four-phase request and acknowledge handshake with two-flop synchronizers
(``ibw_sync``), so every register lives in the core domain.

Scan is full and covers every functional flip-flop, with every chain in one
clock domain. Each partition has four chains and the spine four, three on
``clk`` and one on ``pclk``.

Each level also holds spare cells for later metal-only changes. They stand
in groups of inverters, buffers, NAND, NOR, AOI and OAI cells and scan
flip-flops, each group with a tie cell, and take about 1.6% of the cell
area. Their names start with ``spare_``, their inputs are tied low and their
outputs are left open. They are placed and fixed before timing repair. The
spare flip-flops are scan flip-flops clocked from ``clk`` with their data
input tied, and they sit on the scan chains like every other flip-flop, so
full scan covers them too. Partition clock tree, routing and views, Spare
cells, gives the detail.

Power
-----

The static drop limit of 3% is shared between the levels, because their
drops add: 2% for the top level and 1% for a partition. The macros are taken
at 2.0 mW for each ``fakeram_256x64``, 1.5 mW for each
``fakeregfile_128x64`` and 1.0 mW for each ``fakeregfile_64x64``. The top is
fed at points on its M7 straps where the chip's M8 straps would cross, about
every 40 um.
