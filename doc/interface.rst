Interface specification
=======================

Aegirine-IBW writes the packets of eight 200G ports into 128-byte pages as
they arrive, holds the pages until the packet processor's verdict, and then
hands forwarded pages to the buffer transfer engine and a descriptor to the
queue manager. Dropped pages return to the free pool. This document gives
every port, field and register, and the outcome wherever two requests can
meet on one resource. It is complete enough to verify the design from.

Each port ``N`` (0 to 7) is served by one partition, ``ibw_port`` instance
``u_portN``. The shared logic, ``ibw_spine``, is instance ``u_spine`` of the
top level ``ibw_top``. ``CONTEXTS`` is the number of channels a port can
interleave and is 8 in this release, so channel fields are
``CHANNEL_BITS`` = 3 bits wide. Both are set in the package ``ibw_pkg``.

Clocks and resets
-----------------

======== ========== =================================================
Signal   Frequency  Use
======== ========== =================================================
clk      1.25 GHz   core clock of the partitions and the spine
pclk     100 MHz    APB slave only, asynchronous to ``clk``
rst_n    --         core reset, active low
presetn  --         APB reset, active low
======== ========== =================================================

Every input and output is sampled or driven on the rising edge of its
clock. ``rst_n`` and ``presetn`` may be asserted and released at any time.
Each is synchronized inside the design, so the logic leaves reset a few
cycles after the pin rises. ``rst_n`` must stay low for at least four
``clk`` cycles, and ``presetn`` for at least four ``pclk`` cycles, with the
clock running, so that the synchronizers of every partition and of the
spine see the same reset.

Top-level ports
---------------

Segment input, one group per port ``N``:

============== ===== ====== ============================================
Port           Dir   Bits   Meaning
============== ===== ====== ============================================
segN_valid     in    1      a segment is offered
segN_ready     out   1      the port accepts a segment this cycle
segN_start     in    1      first segment of a packet
segN_end       in    1      last segment of a packet
segN_channel   in    3      channel of the packet, below ``CONTEXTS``
segN_bytes     in    6      valid bytes, 32 except in a last segment (1 to 32)
segN_data      in    256    bytes, byte 0 in bits 7:0
============== ===== ====== ============================================

A segment is transferred in a cycle where ``segN_valid`` and ``segN_ready``
are both high. ``segN_ready`` does not depend on ``segN_valid`` in the same
cycle. An offered segment may be withdrawn or changed until it is taken. A
packet of one segment has ``start`` and ``end`` both high.

Drain output to the buffer transfer engine, one group per port ``N``:

============== ===== ====== ============================================
Port           Dir   Bits   Meaning
============== ===== ====== ============================================
drainN_valid   out   1      a beat is offered
drainN_ready   in    1      the engine accepts the beat
drainN_data    out   256    the page slot's 32 bytes, as written
drainN_tag     out   8      sequence tag of the packet
drainN_channel out   3      channel of the packet
drainN_page    out   7      page index within the packet, 0 to 71
drainN_beat    out   2      slot within the page, 0 to 3
drainN_last    out   1      last beat of this page
drainN_bytes   out   6      valid bytes of the beat, 1 to 32
drainN_abort   out   1      the packet is discarded, see below
============== ===== ====== ============================================

A beat is transferred in a cycle where ``drainN_valid`` and
``drainN_ready`` are both high. Once offered, a beat is held unchanged
until it is taken.

Verdicts from the packet processor:

============== ===== ====== ============================================
Port           Dir   Bits   Meaning
============== ===== ====== ============================================
verdict_valid  in    1      a verdict arrives; there is no ready
verdict_data   in    48     verdict, format below
============== ===== ====== ============================================

Descriptors to the queue manager:

============== ===== ====== ============================================
Port           Dir   Bits   Meaning
============== ===== ====== ============================================
desc_valid     out   1      a descriptor is sent this cycle
desc_data      out   64     descriptor, format below
desc_credit    in    1      one credit returned per cycle high
============== ===== ====== ============================================

APB, on ``pclk``:

============== ===== ====== ============================================
Port           Dir   Bits   Meaning
============== ===== ====== ============================================
apb_addr       in    12     byte address
apb_sel        in    1      PSEL
apb_enable     in    1      PENABLE
apb_write      in    1      PWRITE
apb_wdata      in    32     PWDATA
apb_rdata      out   32     PRDATA
apb_ready      out   1      PREADY
apb_slverr     out   1      PSLVERR
============== ===== ====== ============================================

Test:

============== ===== ====== ============================================
Port           Dir   Bits   Meaning
============== ===== ====== ============================================
scan_en        in    1      shift enable: selects the chains at every
                            flip-flop and holds every clock gate open
scan_mode      in    1      test mode: bypasses the reset synchronizers
scan_in        in    36     chain inputs, 4 per partition (chains 4N to
                            4N+3 in ``u_portN``), chains 32 to 35 in the spine
scan_out       out   36     chain outputs, numbered as ``scan_in``
============== ===== ====== ============================================

``scan_mode`` and ``scan_en`` are held low in functional operation. Spine
chains 32 to 34 hold ``clk`` flip-flops and chain 35 holds the ``pclk``
flip-flops.

Formats
-------

Verdict (``verdict_data``):

======= ======= ==============================================
Bits    Field   Meaning
======= ======= ==============================================
47:45   port    port of the packet
44:37   tag     sequence tag of the packet
36      drop    1 drops the packet, 0 forwards it
35:32   reason  drop reason, counted, otherwise unused
31:0    payload passed to the queue manager in the descriptor
======= ======= ==============================================

Descriptor (``desc_data``):

======= ======= ==============================================
Bits    Field   Meaning
======= ======= ==============================================
63:61   port    port of the packet
60:53   tag     sequence tag of the packet
52:39   length  packet length in bytes, 1 to 9,216
38:32   channel channel of the packet, zero-extended
31:0    payload the verdict's payload
======= ======= ==============================================

The descriptor carries the channel rather than a page count. The page count
follows from the length (length + 127) / 128.

Packet flow
-----------

Sequence tags
   Each port counts accepted start segments from 0 after a core reset and
   gives each start the count modulo 256 as its tag. Every start gets a tag,
   including packets that are later dropped by the port. The packet
   processor numbers packets the same way. Starts may come in consecutive
   cycles, as long as no two packets awaiting a verdict share a tag.

Pages
   A page is 128 bytes in four 32-byte slots. The segments of a packet fill
   its pages in arrival order, one segment to a slot, so a page holds four
   segments of one packet and a packet's last page may hold fewer. A port
   owns 128 pages. Page numbers are internal and never appear at the ports.
   The page index counts a packet's pages from 0.

Verdicts
   The spine sends each verdict to the port that it names. The port matches
   the tag against its packets that still await a verdict.

   - A forward verdict makes the packet's pages available to the drain. If
     the packet has ended, its descriptor is sent. If it is still open, the
     pages closed so far go to the drain at once, each later page goes when
     it closes, and the descriptor is sent once the packet ends.
   - A drop verdict returns the packet's pages to the free pool. If the
     packet is still open, its later segments are accepted and discarded.
     A segment accepted one or two cycles after the verdict is still
     written, and one that fills a page takes the next page, which is freed
     with the others. Nothing reaches the drain or the queue manager.
   - A verdict whose tag matches no packet awaiting a verdict is discarded
     and counted as stray.

   A verdict can arrive in the same cycle as, or before, the segment that
   ends or extends its packet. It then acts on the packet as updated by
   every segment accepted in the same or an earlier cycle. A verdict in the
   same cycle as its packet's start acts on the packet, and a verdict before
   the start is stray.

   At line rate a port starts at most one packet every 3.36 ns (64 bytes plus
   20 bytes of preamble and gap at 25 bytes a nanosecond), which is 4.2
   cycles at 1.25 GHz and 3.8 cycles in the 1.125 GHz grade of release 2.0.
   256 starts therefore take more than 960 cycles in either grade. A verdict
   comes within 320 cycles, so no two packets awaiting a verdict share a
   tag. The channel together with the tag tells apart packets whose
   lifetimes overlap otherwise, such as a long packet and a later one that
   was given the same tag. This holds while every page leaves the drain
   before 256 further packets start on its port.

Descriptors
   A forwarded packet's descriptor is sent once both its verdict and its
   last segment have been accepted, at most 12 cycles after the later of the
   two when the queue manager has credit and no other descriptor, of this
   port or another, is sent in between. The latency is counted from the verdict at ``verdict_data`` or
   the last segment at ``segN_data``, whichever is accepted later, to
   ``desc_valid``. The order of descriptors is free, also within one port.
   A packet is recorded as ready when the later of its verdict and its end
   lands in the pending-commit log, whose one write port serves both, so an
   end that meets verdicts of the same port waits for them and can be
   overtaken. The queue manager tells descriptors apart by port, tag and
   channel. The spine merges the ports round-robin.

Drain
   A forwarded page is sent as beats 0 to n-1 in order, where n is the
   number of segments in the page, with ``drainN_last`` on beat n-1.
   ``drainN_bytes`` is the segment's byte count. Pages of one packet, and
   pages of different packets, can leave in any order and interleave beat by
   beat. Every forwarded page is sent exactly once and then freed. The drain
   keeps up with the line rate on average, but a beat can wait while the
   writer uses the page's bank or a walk holds the chain's read port. Each
   of the two banks of a port's pages sends its queued pages in turn, from
   the page after the one it sent last, so a queued page leaves before its
   bank has sent each of its other 63 pages once. While both banks have
   pages queued, the drain keeps a page of each open and issues their beats
   in turn.

   With ``scan_en`` low, in functional operation and in test mode alike,
   from the cycle after ``rst_n`` rises until it falls again,
   ``drainN_data``, ``drainN_tag``, ``drainN_channel``, ``drainN_page``,
   ``drainN_beat``, ``drainN_last``, ``drainN_bytes`` and ``drainN_abort``
   do not change between two consecutive cycles in which ``drainN_valid``
   is low. Between beats they therefore keep the values that they show in
   the first cycle with ``drainN_valid`` low. In shift they follow the scan
   chains. Release 1.0 gave this rule in functional operation only, because
   its clock gates were open throughout test mode.

Quota drop
   A start segment accepted while the port holds at least its quota of
   pages (register ``QUOTA``) is dropped with its whole packet. The packet
   takes no page, its verdict is consumed without effect, and ``QUOTA_DROPS``
   counts it once.

No-buffer drop
   A packet whose next page cannot be allocated because none is free, or
   whose length would pass 9,216 bytes, is truncated. This applies to a
   start below the quota too, because a freed page stops counting as held
   one cycle before it can be allocated. The next page is taken when a page
   fills, unless the packet has reached 9,216 bytes. If none is free, the packet is truncated at its next
   segment, which would need that page, and a verdict accepted before that
   segment counts as before the truncation. The segment that
   would overflow and all later ones are discarded, the pages already
   written are freed and ``NOBUF_DROPS`` counts the packet once. Its verdict
   is consumed without effect and no descriptor is sent. If a forward
   verdict came before the truncation, the drain ends the packet with one
   abort beat: ``drainN_abort`` high, the packet's tag and channel,
   ``drainN_last`` high and the other fields zero. This holds even when none
   of the packet's pages had reached the drain yet. The abort beat follows
   every beat of the packet's pages that are sent. A port sends its abort
   beats in the order of the truncations, so an abort beat waits only for
   the abort beats of packets truncated before it, once each. The drain
   takes one abort at a time and sends its beat after every page that was
   queued or open when it took it. If a forward verdict
   came before the truncation, every page closed before it is sent once,
   except that the page that was full when the truncation came may be sent
   or freed. A verdict that arrives
   after the truncation is consumed without effect, and a packet dropped by
   its verdict is never counted as a no-buffer drop.

Held pages
   A page is held from its allocation until it is freed, which is after the
   last beat of a forwarded page is taken, or when a drop frees it. Register
   ``PAGES`` reads the count.

Input acceptance
   ``segN_ready`` is low while the port is in reset, while fewer log
   entries are free than the input stage may need, and while the buffer in
   front of the log's write port is full. Otherwise it is high: lack of
   pages never stalls the input. Every accepted start is therefore
   assigned a pending-commit log entry at once and receives its verdict. The
   log holds 64 entries. An entry is held from its start until the packet's
   descriptor is sent, or its drop is complete. At most ``CONTEXTS`` of them
   belong to open packets, and every other entry is released by its verdict
   within 320 cycles, so a waiting input never deadlocks.

Rules where requests meet
-------------------------

These outcomes are specified. Anything not listed is free in order, and the
design must give a correct result either way.

=============================================== ============================================
Requests that meet                              Outcome
=============================================== ============================================
Writer and drain on one page-store bank         The writer goes first. The drain reads a
                                                page in the other bank, or waits.
Page freed and page allocated in one cycle      The freed page can be allocated from the
                                                second cycle after it is freed. A page
                                                allocated in one cycle is never allocated
                                                again in the next.
Verdict with the packet's ending or             The verdict sees the packet as updated by
page-closing segment                            that segment. A forward sends every page
                                                including the one just closed, and a drop
                                                frees them all.
Verdict before the packet's next page closes    A forwarded open packet's pages closed
                                                before the verdict go by the walk, later
                                                ones by the writer. Each page is sent once.
Two packets ready to send in one cycle          Both descriptors are sent, in either order.
Forward walk and drain on the chain read port   The walk goes first.
Log end write and verdict payload write         Both land. The descriptor is sent only after
                                                both have landed.
Back-to-back segments of one channel            Each sees the context as updated by the last.
Entry release and queued walk                   An entry is released only after its walk has
                                                read its pages, and, for a forward, after its
                                                descriptor is sent.
Forward verdict while the walker is busy        The walk covers exactly the pages closed
                                                before the verdict, whenever it starts.
=============================================== ============================================

Registers
---------

The APB slave accepts 32-bit accesses at word-aligned byte addresses. Every
register lives in the core clock domain and is reset by ``rst_n``. An access
waits (``apb_ready`` low) while it crosses to the core clock. It ends with
``apb_slverr`` high and no effect when the address is not listed, when a
read-only register is written, or when the core is in reset.

============ ============== ======= ====== ===================================
Address      Name           Access  Reset  Meaning
============ ============== ======= ====== ===================================
0x000 + 4N   QUOTA          RW      96     port N's page quota, bits 7:0. A
                                           value above 128 acts as 128
0x020        CREDITS        RW      16     descriptor credits held toward
                                           the queue manager, bits 7:0
0x040 + 4N   PAGES          RO      0      pages held by port N, bits 7:0
0x100 + 16N  VERDICT_DROPS  RO      0      drop verdicts for port N
0x104 + 16N  QUOTA_DROPS    RO      0      quota drops of port N
0x108 + 16N  NOBUF_DROPS    RO      0      no-buffer drops of port N
0x10C + 16N  STRAY          RO      0      stray verdicts for port N
0x200 + 4R   REASON_DROPS   RO      0      drop verdicts with reason R
0x300        REVISION       RO      0x301  from release 3.1, the release's
                                           major number (3) in bits 15:8 and
                                           minor number (1) in bits 7:0
0x304        SCRATCH        RW      0      from release 3.1, bits 7:0, read
                                           back as written, with no other
                                           effect
============ ============== ======= ====== ===================================

Unused bits read as zero, and writes to them have no effect. The counters
are 32 bits wide and wrap. A drop verdict counts in ``VERDICT_DROPS`` and
``REASON_DROPS`` when it arrives, whether it matches a packet or not. A write to ``CREDITS`` sets the count,
and is meant for start-up, before descriptors flow.

Releases 3.0 and earlier do not list 0x300 and 0x304, so they answer an
access to either with ``apb_slverr`` high and no effect, as for any unlisted
address. A read of ``REVISION`` therefore tells the releases apart.

Credits
   The spine sends a descriptor only while it holds a credit. Each
   descriptor sent takes one, and each cycle with ``desc_credit`` high
   returns one. A returned credit is counted from the second cycle after its
   cycle at ``desc_credit``. The count starts at 16 after a core reset.

Resets
------

Core reset (``rst_n`` low)
   Every register and counter returns to its reset value, the page pool and
   the log are emptied, and tags restart at 0. While the logic is in reset,
   ``segN_ready``, ``drainN_valid`` and ``desc_valid`` are low, verdicts are
   discarded without being counted, and an APB access ends with
   ``apb_slverr`` high. The logic enters reset within four cycles of
   ``rst_n`` falling. A verdict in the first cycle after ``rst_n`` rises is
   discarded without being counted, because it can only name a packet from
   before the reset. ``segN_ready`` rises at the earliest two cycles after
   ``rst_n`` rises. The packet processor and the queue manager are reset with
   the same ``rst_n``, and restart their tags and credits with it.

APB reset (``presetn`` low)
   The APB slave returns to idle and abandons an access in flight. Core
   registers, ``SCRATCH`` included, keep their values, and the core
   completes or discards a crossing in flight without harm. A write that the
   APB reset cuts off can therefore still land. An access that starts in the
   first cycle after ``presetn`` rises is served, with wait states until the
   slave has left reset. The first access after an APB reset sees the core
   as it is.

An APB access that starts while the APB side still sees the core in reset,
up to four ``pclk`` cycles after ``rst_n`` rises, ends with ``apb_slverr``
high and no effect. Later accesses are served normally.

Test mode
---------

With ``scan_mode`` high the reset synchronizers pass ``rst_n`` and
``presetn`` straight through. With ``scan_en`` low the design then works as
in functional operation, clock gates included, except that the logic leaves
reset in the cycle after ``rst_n`` rises, so ``segN_ready`` can rise one
cycle after it. A scan pattern's capture cycle runs in this state. A
flip-flop behind a clock gate whose enable is low keeps its value, so a
pattern can observe the gate's enable. With ``scan_en`` also high, every
scan flip-flop takes its scan input and every clock gate is open, and each
chain shifts one bit per clock from ``scan_in`` to ``scan_out`` whatever
the functional enables. Shift runs at 100 MHz on both clocks. The page
store, chain and log memories are not on the chains.

============ ============= =========== ==================== ==================== ===============
Mode         ``scan_mode`` ``scan_en`` Reset synchronizers  Clock gates          Flip-flops take
============ ============= =========== ==================== ==================== ===============
Functional   0             0           in use               follow their enables functional data
Capture      1             0           bypassed             follow their enables functional data
Shift        1             1           bypassed             open                 scan input
============ ============= =========== ==================== ==================== ===============

``scan_en`` is raised only with ``scan_mode`` high. In release 1.0 the clock
gates took their test enable from ``scan_mode``, so they were open in
capture as well and no pattern could observe their enables. The scan
capture test of both levels' routed netlists is described in Checks, Scan
capture.
