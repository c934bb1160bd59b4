Protocol models
===============

The page ownership protocol of one port is model-checked in two Murphi
models with rumur. Both hold a whole port: the free-page bitmap, the context
table, the pending-commit log with its tag flip-flops, the shadow pointer
chain, the walk queue, the drain queue and the descriptor sender. A checker
written into each model plays the segment source, the packet processor and
the buffer transfer engine, and compares every beat and descriptor with what
it sent.

``model/murphi/page_protocol.m`` is the message model. Each rule is one step
of one actor (a segment, a verdict, one page of a walk, one drained page, one
descriptor), and the actors interleave in every order. Pages and log entries
are state machines, and a message that a page or entry does not expect in its
state is an error.

``model/murphi/page_pipeline.m`` is the pipeline model. One rule is one clock
cycle, and its inputs are the segment offered, the verdict, the drain's ready
and the credit return. It has the input and verdict registers, the writer
stage, the tag match, the walker with its one-cycle chain read, two drain
pages with the page store read and the beat register, the log's single write
port with its payload buffer, the commit queue and the descriptor sender with
its log read. It holds only the stalls and bypasses listed under Decisions.

Page states
-----------

=========== ======================================= ==============================
State       Meaning                                 Left by
=========== ======================================= ==============================
free        in the bitmap                           allocation by the writer
open        current page of a packet                close, or a drop walk
awaiting    closed, packet has no verdict           a walk reaching it
walking     read by the walker                      freed, or handed to the drain
queued      in the drain queue                      the drain reading its chain entry
draining    open in the drain                       the last beat being taken
=========== ======================================= ==============================

A forwarded packet's page that closes after the verdict goes from open to
queued directly, because the writer hands it over.

Properties
----------

============================ ===============================================================
Property                     Check
============================ ===============================================================
ownership                    every message to a page or entry comes from its owner and is
                             expected in its state, and every held page belongs to a packet
                             the checker still tracks
data                         every beat carries the packet's tag and page index, and its
                             data is what the writer wrote into that slot (pipeline model)
delivery                     each page of a forwarded packet is sent exactly once, beats in
                             order, and no beat or descriptor is sent for a dropped packet
descriptor                   sent once, after the verdict and the end, with the length and
                             the payload of the packet
abort                        only for a packet truncated after a forward verdict, after
                             every beat of its pages, and nothing after it
stray                        a verdict finds no entry exactly when no packet awaits it
deadlock                     from every reachable state, a state with no packet left in the
                             port is reachable (rumur ``liveness``), and no state is stuck
============================ ===============================================================

A packet leaves the checker when it has ended, has its verdict, has sent what
it must, and holds no page, entry or context. A quiet port must then hold no
page, entry or queue item, so a leaked page fails the deadlock property.

Sizes and results
-----------------

Requests collide at far smaller sizes than the design's. Each run bounds the
number of packets, so the state space is finite, and tags wrap within that
bound. Pages hold two slots instead of four, which keeps page-closing and
non-closing segments apart. The packet length limit is two pages, the model's
form of the 9,216-byte limit.

============== ======= ======== ===== ======= ==== ===== ======== ========= =======
Run            Packets Channels Pages Entries Tags Quota Segments States    Seconds
============== ======= ======== ===== ======= ==== ===== ======== ========= =======
protocol base  3       2        3     3       2    2     1 to 4   2,327,315 104.2
protocol long  2       2        3     3       2    2     1 to 5   214,355   8.0
pipeline base  2       2        4     3       2    3     1 to 4   503,095   81.3
pipeline long  1       2        4     3       2    3     1 to 5   847       0.1
pipeline short 4       2        2     3       4    2     1        216,329   61.8
============== ======= ======== ===== ======= ==== ===== ======== ========= =======

The runs use two threads. ``make model`` runs all five and takes about five
minutes. A run that passes five minutes fails.

The cut-down leaves out the following:

- More than four packets in one run, so no run holds a long packet across
  many tag wraps.
- Packets longer than five segments, and the length limit below two pages.
  Five segments reach the limit, so truncation after cut-through with a walk
  still queued is covered by the long runs only.
- In the message model, beats (a page is sent in one step), credits (a delay
  of the descriptor sender stands for them) and page data (a write from
  another packet already fails the ownership check).
- In the pipeline model, stray verdicts, the port registers in front of the
  input and verdict registers, which only add delay, and the spine.
- Most of the page store. The pipeline model has four pages in two banks,
  which is enough for a write and a read to meet in one bank and for a
  packet to find its bank full.

Decisions
---------

These are the choices the models make where the interface specification
leaves the design free. The models check them, and the RTL must keep them.

Page allocation
   The writer takes the next page when a page fills on a segment that is not
   the last, so the chain entry is written once, whole, at the close. If no
   page is free, or the packet would pass its 72nd page, the packet is
   truncated at that close. The closing segment is kept and every later one
   is discarded.

Chain entry
   The chain entry carries the channel as well as the next page, byte count,
   end flag, tag and page index, because every drain beat carries the
   channel.

Tag match
   A verdict is matched only against entries that await one: open, ended,
   or dropped by the port before the verdict. A forwarded packet that is
   still open can share the tag of a newer packet.

Walk bounds
   The head, the stop page and whether the stop page is included are kept in
   flip-flops beside the log and written at the verdict or at a truncation.
   They are separate from the tail page that the end write puts into the log
   entry. A forward walk of an open packet stops before the page open at the
   verdict, and a drop walk includes that page.

Drop
   After a drop verdict, or a quota or no-buffer drop, the writer never writes
   the entry again, and the context alone discards the packet's later
   segments. The entry is released when the drop walk ends, which can be
   before the packet ends. A packet dropped by its verdict takes no new page
   from the third cycle after its verdict, so it is never also counted as a
   no-buffer drop.

Local drop
   A packet dropped by the port keeps its entry until its verdict arrives, so
   the verdict is consumed and not counted as stray.

Abort
   A truncation after a forward verdict queues an abort walk behind any walk
   of the packet still queued. The walker puts the abort marker into the drain
   queue, and the drain sends the abort beat only when it has no page open.

Entry release
   An entry is released when its descriptor has been sent, or it needs none,
   and every walk queued for it has ended.

Input ready
   ``segN_ready`` counts a start held in the input register against the free
   entries. The log has more entries than ``CONTEXTS``. With as many entries
   as channels, every channel can hold an open forwarded packet, ready stays
   low and the packets never end.

Log write port
   The end write goes first. A payload write that meets it waits in a
   one-entry buffer and lands in the next cycle without an end write. The
   descriptor sender does not read an entry whose payload is in the buffer.
   ``segN_ready`` is low for a cycle while the buffer is full, or while the
   input register holds a last segment and the verdict register holds a
   verdict. Without that stall, one-segment packets with a verdict every
   cycle ask for two log writes a cycle and overflow any buffer.

Same cycle
   The verdict acts on the context as the writer leaves it in the same cycle.
   A page or entry freed in a cycle is free from the next one. The walk starts
   no earlier than the cycle after its verdict, so every chain entry it reads
   has landed and no bypass from the writer is needed. The walker has the
   chain read port before the drain. The drain reads a page only in the bank
   the writer does not use in that cycle. The drain queue takes a page from
   the writer and one from the walker in one cycle, and the commit queue takes
   two entries.

Checker assumptions
   No two packets that await a verdict share a tag, and no two packets in the
   port share channel and tag. The 8-bit tag and the 320-cycle verdict bound
   give this at the design's size.

Findings
--------

Two faults were found while the models were written. Both are fixed in the
decisions above.

1. The end write replaced a queued walk's stop page. A forward verdict for
   an open packet queued a walk over its closed pages, and the packet ended
   before the walk started. The end write put the tail into the field the
   walk stops at, so the walk handed over the last page, which the writer had
   already handed over (message model, first run).

2. The log's single write port cannot take an end write and a payload write
   every cycle, as shown under Log write port (pipeline model).

The interface specification needs two additions: the log write stall as a
reason for ``segN_ready`` to be low, and the truncation of a packet at the
close of the page whose successor cannot be allocated.

Broken variants
---------------

``make model-variants`` removes one fix at a time, by a constant at the top of
the model, and expects the run to fail with the message shown. It takes about
ten minutes. States are those explored until the error, and they vary a
little from run to run because two threads share the search.

============== ============================== ========== ================================================ ========= =======
Run            Fix removed                    Property   Message                                          States    Seconds
============== ============================== ========== ================================================ ========= =======
protocol base  tag match on awaiting entries  stray      verdict matched the wrong packet                 55        0.0
protocol base  stop page at the verdict       ownership  unexpected message for a page in the drain queue 4,210     0.0
protocol base  release after the walk         ownership  walk of a released entry                         59        0.0
protocol long  abort through the walk queue   abort      abort beat before the packet's pages             1,717     0.0
protocol base  local drop keeps the entry     stray      verdict for an awaiting packet counted as stray  147       0.0
protocol base  drop walk frees the open page  deadlock   liveness property violated                       2,100,879 149.7
protocol base  more entries than channels     deadlock   liveness property violated                       306,451   11.1
pipeline base  verdict sees the segment       delivery   liveness property violated                       634,827   156.0
pipeline base  stop page at the verdict       ownership  unexpected message for a page in the drain queue 14,713    0.4
pipeline base  two commits a cycle            descriptor liveness property violated                       510,131   81.3
pipeline base  payload landed before the read descriptor descriptor payload read before it landed         2,526     0.1
pipeline base  log write stall                descriptor payload buffer overflow                          1,827     0.0
pipeline base  bank check                     data       page store read and write in one bank            12,862    0.4
pipeline base  walker first on the chain      ownership  two reads of the chain in one cycle              3,638     0.1
pipeline base  free after the last beat       data       beat data from another packet or page            26,265    0.7
pipeline long  abort waits for open pages     abort      abort beat before the packet's pages             337       0.0
pipeline short entry reserved for a start     deadlock   start reached the writer with no free entry      389       0.0
============== ============================== ========== ================================================ ========= =======

Directed tests
--------------

Each counterexample, from the findings and from the broken variants, is a
directed test for the top-level testbench. They are given at the design's
size.

======================================================== ================================================ =======================
Case                                                     Expected                                         Covered by
======================================================== ================================================ =======================
Forward verdict for a packet of 6 segments after its     pages 0 and 1 each drained once, then the        drain_stall
5th segment, with the walker busy on an earlier drop     descriptor
walk of a long packet, and the end before the walk
starts
One-segment packets every cycle on two channels, with a  every descriptor has its packet's payload and    same_cycle
forward verdict every cycle for ended packets            length, and ready drops for single cycles
Forward verdict in the same cycle as a page-closing      every page drained once, including the one       same_cycle
segment, and in the same cycle as the last segment       just closed
Drop verdict in the same cycle as a page-closing or      every page freed (``PAGES`` returns to 0),       same_cycle
last segment                                             nothing drained
A packet ends in the same cycle as a forward verdict     both descriptors sent                            same_cycle
for another, ended packet
Verdict for an ended packet in the same cycle as the     descriptor payload is the verdict's              same_cycle
end of another packet
Two starts in consecutive cycles with one entry free     both packets complete, ready low for the second  log_full
                                                         until an entry frees
Forward verdict early, then a packet passing 9,216       drained pages, then one abort beat after every   long_packet, truncation
bytes, and again with no free page                       beat of them, no descriptor
A forwarded packet still open while a packet 256 starts  each verdict acts on its own packet              interleave
later, with the same tag, awaits its verdict
Quota drop, then its verdict                             not counted as stray, no beat, no descriptor     registers, truncation
Drop verdict for an open packet of two or more pages     every page freed, including the open one         same_cycle
Drop verdict while the walker is busy, then starts       no page of the new packets is freed or sent by   log_full
that reuse the entry                                     the old walk
Sixteen open forwarded packets while the log fills       every packet completes                           log_full
with ended packets awaiting verdicts
Drain ready low while the writer writes the same bank    no beat lost or repeated                         drain_stall
======================================================== ================================================ =======================

Reference model
---------------

``model/ibw_model.py`` is a reference model of the block, written from the
interface specification, and ``model/check_trace.py`` replays a testbench
trace through it. The checker reads the trace on standard input, applies each
cycle's resets, segments and verdicts in that order, and then checks the
cycle's beats, descriptors, counters and APB accesses against the model. It
exits with 1 when any check fails.

The trace holds one line per event. Blank lines and lines that begin with
``#`` are skipped, and any other line that does not parse fails the check, as
does a trace with no events.

======================================================================== ===============================
Line                                                                     Event
======================================================================== ===============================
``T cycle SEG port start end channel bytes data``                        segment accepted
``T cycle VERDICT port tag drop reason payload``                         verdict at the top level
``T cycle DRAIN port tag channel page beat last bytes abort data``       beat taken by the engine
``T cycle DESC port tag length channel payload``                         descriptor sent
``T cycle RESET level``                                                  ``rst_n`` falls (1) or rises (0)
``T cycle COUNTERS port verdict_drops quota_drops nobuf_drops stray``    counters read over APB
``T cycle APB address write wdata error rdata``                          APB access completed
``T cycle APBCUT address write wdata``                                   APB access cut off by ``presetn``
======================================================================== ===============================

Data is 64 hexadecimal digits and a payload is 8. The model is untimed where
the specification leaves timing free. It gives each start its port's next
tag, builds the packet's pages from its segments, applies each verdict to the
packet of its port and tag that awaits one, and predicts exactly:

- for a forwarded packet, every beat (page, beat, last, bytes and data, each
  page once, beats in order, after the verdict and after the page closed) and
  one descriptor with length, channel and payload, sent after the later of
  the verdict and the end, in the order the packets became ready
- for a dropped packet, no beat and no descriptor
- the stray verdicts and the drop verdicts of each port

Quota and no-buffer drops depend on timing, so they are taken as observed. A
forwarded packet that ends with an abort beat was truncated. Its beats must
be whole pages from page 0 on, and the abort beat must follow them with its
other fields zero. A forwarded packet that has neither a descriptor nor an
abort beat was dropped by the port and must have sent nothing. A packet
longer than 9,216 bytes must be one of these. The last ``COUNTERS`` line of a
port, if no segment or verdict follows it, must show exactly the model's drop
verdicts and stray verdicts, at least as many no-buffer drops as truncated
packets, and as many quota and no-buffer drops together as the packets that
the port dropped, up to the number whose drop would be hidden by a drop
verdict.

A first ``RESET 0`` with no fall before it ends the reset at power-up.
After ``rst_n`` falls every packet is forgotten. Beats and descriptors of the
old packets are still accepted until ``rst_n`` rises. Verdicts until one cycle
after the rise are discarded uncounted, and a segment in the cycle of the
rise or the next one fails the check. The latency bound is measured by the
testbench, not by the checker.

An ``APB`` line, from release 3.1, is given in the cycle in which the access
completes, with the address as three hexadecimal digits, the write data and
the read data as eight, and ``apb_slverr`` as the error flag. The model holds
the register map of the Interface specification (Registers). It expects the
error for an unlisted or unaligned address, for a write to a read-only
register and while the core is in reset, and zero read data for every write
and every access with the error. A read must leave the bits above the
register's width zero, ``REVISION`` must read 0x301, and ``SCRATCH`` must
read bits 7:0 of the last write to it since the core reset. The values of the other
registers are checked by the testbench and the ``COUNTERS`` lines.

An access that completes within 80 cycles of an ``rst_n`` edge is counted
but not judged, because its crossing and the APB side's view of the core
reset each pass a ``pclk`` synchronizer, so it may see the core on either
side of the edge for up to 55 cycles at 1.25 GHz. A write to ``SCRATCH``
among these leaves its value unknown until the next judged write or core
reset. An access that an APB reset cuts off never completes, although its
write can land: the testbench gives it an ``APBCUT`` line in the cycle in
which ``presetn`` falls, and a write to ``SCRATCH`` so cut off leaves the
register's value unknown until the next judged write or core reset.

``make model-check`` runs the checker on ``MODEL_TRACE``, by default the good
trace in ``tests/cases``. ``make model-test`` runs its unit tests, which
include hand-written traces that must pass or fail:

=============================== ==================================================
Trace                           Expected
=============================== ==================================================
trace_good.txt                  pass: forwarded, dropped, cut-through, stray and
                                truncated packets on three ports
trace_bad_data.txt              fail: one beat carries another segment's data
trace_bad_missing_page.txt      fail: a page is never sent
trace_bad_duplicate_page.txt    fail: a page is sent twice
trace_bad_dropped_desc.txt      fail: a descriptor for a dropped packet
trace_bad_dropped_beat.txt      fail: a beat of a dropped packet
trace_bad_abort_early.txt       fail: the abort beat comes before a page's last beat
trace_bad_stray_count.txt       fail: the stray counter is wrong
trace_bad_unparsed.txt          fail: a line that is not an event
trace_bad_empty.txt             fail: no events
=============================== ==================================================

From release 3.1 the unit tests also replay register accesses around a core
reset, which must pass, and copies of them with one fault each, which must
fail. The faults include a wrong ``REVISION`` value, a ``SCRATCH`` value that
was not kept, and no error for a write to 0x302.

Running
-------

``make model`` builds and runs each size, and ``make model-variants`` runs the
broken variants. Both need ``rumur`` and a C compiler, write into
``build/model`` and run outside CI. The reference model needs Python 3.11 and
its standard library only.
