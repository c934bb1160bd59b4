Partition
=========

The partition, ``ibw_port`` (instances ``u_port0`` to ``u_port7``), writes
one port's segments into pages, holds each packet until its verdict, sends
forwarded pages to the buffer transfer engine and commits descriptors to the
spine. Every flip-flop takes a synchronous reset from one ``ibw_reset_sync``.
The clock gates are listed under Clock gating. ``scan_out`` is tied low in
the RTL because the four chains are stitched after synthesis.

Units
-----

=================== ======================== =========================================
Unit                Module                   Contents
=================== ======================== =========================================
input stage and     ``ibw_port_writer``      segment port registers, tag counter,
page writer                                  context table, page store and chain
                                             writes, end and truncation events
free-page pool      ``ibw_port_pool``        128-bit free bitmap, one held candidate
                                             page per bank, held-page count
commit              ``ibw_port_commit``      verdict port registers, entry state and
                                             tag match, log, event queue, walk and
                                             send queues, descriptor sender, credits,
                                             no-buffer count
rollback walker     ``ibw_port_walker``      one chain walk at a time
drain reader        ``ibw_port_drain``       queued-page bitmap, two open pages,
                                             output register and skid buffer, abort
                                             beats
=================== ======================== =========================================

Two generic modules serve several units: ``ibw_port_first_set`` finds the lowest set
bit of a vector with a balanced tree, and ``ibw_port_fifo`` is a queue of
flip-flops.

Memories
--------

=============== ============================= ================================ ==================================
Memory          Word                          Read port                        Write port
=============== ============================= ================================ ==================================
page store      one 256-bit slot, four 64-bit drain, in the bank that the      writer, address ``{page[6:1],
                slices, address ``{page[6:1], writer leaves free               slot}`` in bank ``page[0]``
                slot}``
shadow chain    next page, byte count minus   walker, then drain               writer, one write per segment
                one, end flag, tag, page
                index, channel
pending-commit  length minus one, head page,  descriptor sender, then walk     verdict event, else the oldest end
log             last page, payload            start                            or truncation event (write mask)
=============== ============================= ================================ ==================================

The chain word holds the next page in bits 6:0, the byte count minus one in
bits 13:7, the end flag in bit 14, the tag in bits 22:15, the page index in
bits 29:23 and the channel from bit 30. The log word holds the length minus
one in bits 13:0, the head page in bits 20:14, the last page of the walk in
bits 27:21 and the payload in bits 63:32. A read and a write never meet on
one entry of the chain or the log, and the wrappers assert it.

The byte count minus one of a page is ``{slots - 1, bytes of its last
segment - 1}``, so the drain takes both the beat count and the byte count of
the last beat from it.

Beside the log, each of the 64 entries has flip-flops for its tag, channel,
and the flags busy, awaiting verdict, quota drop, no-buffer drop, verdict
landed, forward, end landed, walk done, descriptor sent and abort taken.

Segment pipeline
----------------

Cycles are counted from the edge that registers the segment at the port.

===== ========================================================================
Cycle Writer action
===== ========================================================================
1     The segment and ``seg_ready`` are registered at the port. ``seg_ready``
      comes from free-entry and event-queue counts only.
2     The channel's context is read and written back in the same cycle, so
      back-to-back segments of one channel need no forwarding. A start takes
      the held free entry and the next tag, and is dropped whole if the
      held-page count is at least the quota (a quota above 128 acts as 128).
      Otherwise it takes the held page of the bank given by its tag's low bit,
      or of the other bank. A segment that fills a page of a packet that goes
      on takes the next page at once, preferring the other bank, or marks the
      context full when it cannot. The end or truncation event enters the
      event queue.
3     The slot is written to the page store. A page that closed in cycle 2 is
      written to the chain: a full page with its next page, the last page
      with its byte count and end flag. A closed page of a forwarded packet
      is handed to the drain.
===== ========================================================================

When a page fills and no next page can be taken, or the packet has reached
9,216 bytes without its end, the context is marked full. The packet's next
segment truncates it, and that segment and every later one are discarded. If
no verdict has reached the context by then, a truncation event walks the pages
from the head to the full page. The walk frees them, or hands them to the
drain if a forward verdict has landed before it starts. After a forward
verdict, every written page has gone to the drain or is on its walk, and the
entry is marked for an abort beat.

An entry whose forward verdict has landed before its truncation, or in the
same cycle, joins the abort queue when the truncation reaches the entry
state. The queue has one place for each entry and holds the entries in the
order of their truncations. The commit unit requests one abort at a time,
for the entry at the head of the queue once its walk is done, so the next
abort is always that of the earliest truncation still waiting.

Verdict pipeline
----------------

Cycles are numbered as in the specification's latency table, each ending at a
rising edge of ``clk``.

===== ========================================================================
Cycle Commit action
===== ========================================================================
2     The verdict is registered at the port.
3     The tag is matched against the entries that await a verdict, except
      the entry started in the previous cycle. A verdict that matches none
      gives a ``drop_stray`` pulse. The matched entry's channel is
      registered with it.
4     The context of that channel shows whether the packet is still open.
      The verdict takes the log write port, which gives it priority over
      queued events, and writes the payload, or for an open packet the head
      page and the last page of its walk. A packet that is ready to send is
      queued for the sender.
5     The sender reads the log entry while it holds a credit.
6     The descriptor is registered at the port.
===== ========================================================================

A segment's end event reaches the log write port in the writer's cycle 3 at
the earliest, so a descriptor leaves four cycles after either port register.
Every write lands before any read of the same entry.

A start enters the entry state in the writer's cycle 2, two cycles after the
pins, and a verdict is matched in its cycle 3, three cycles after them. The
entry started in the previous cycle therefore belongs to a start accepted
one cycle after the verdict, and is left out of the match, so a verdict sees
only the starts of its own cycle and earlier ones and one sent before its
packet's start is stray.

A verdict reaches cycle 4 three cycles after a segment accepted at the pins in
the same cycle reaches the writer's cycle 2. A verdict accepted three or more
cycles before the truncating segment therefore finds the context still open,
and one accepted in the same cycle or later must find the entry truncated. To
keep that order for the two cycles between, the entry's no-buffer flag is set
two cycles after the writer's truncation, and a verdict for an entry whose
truncation is on its way records only whether it forwards. The truncation
event leaves the event queue only once the flag is set, so its walk starts
after every earlier verdict has landed. The ``drop_nobuf`` pulse follows the
flag by one cycle and is withheld when a drop verdict landed first. Start
drops are delayed to match, so that two pulses never fall in one cycle.

An entry is queued for a walk and, for a forward, for the sender by
whichever of the verdict and the end event lands second. The single write
port orders the two, so no flag needs forwarding.

================================= ====================== ============================
Verdict finds                     Log write              Walk
================================= ====================== ============================
open packet, forward              head, last, payload    head to the page before the
                                                         open page, none if the open
                                                         page is the head
open packet, full page, forward   head, last, payload    head to the full page
open packet, drop                 head, last             head to the open page
truncation on its way             none                   none, the truncation's walk
                                                         covers the pages
ended packet, forward             payload                head to tail
ended packet, drop                none                   head to tail
quota or no-buffer drop           none                   none, verdict consumed
================================= ====================== ============================

An entry is released once its verdict has landed and its walk is done, and,
for a forward, once its descriptor is sent or, for a truncated forward, its
abort beat is taken. A quota drop is released at its verdict. One entry is
released a cycle, in turn from the entry released last, because starts
take the lowest free entries and would otherwise keep the lowest entries
ahead of the others.

``seg_ready`` is low while fewer than three entries are free, which covers
the starts in the port register and on the pins. It is also low while the
event queue holds two or more events, because verdicts can hold the log
write port for many cycles and the queue has four places.

Walker and drain
----------------

The walker reads a walk's head and last page from the log, then visits one
page a cycle. It frees the page for a drop or hands it to the drain for a
forward. It stops when the visited page equals the last page, and it reads
the chain only for pages before that one, so the next-page field of the read
data addresses the following read with no register between. Every chain entry that a walk
reads was written in or before the cycle of the walk's log write, and the
walk's first chain read comes two cycles later.

The drain holds handed pages in a 128-bit bitmap, with one held candidate
page per bank. When a bank's candidate is taken, the next one is the first
queued page of the bank above the page just taken, wrapping to the lowest,
so the bank takes its queued pages in turn and a queued page waits for at
most the bank's other 63 pages. A bank without a candidate keeps the number
of the page it took last and searches from there. An empty open page is filled when the walker leaves the chain
read port free, from the bank opposite the other open page where it can. Each
cycle the drain reads one beat of an open page whose bank the writer is not
writing. Beats go through a read register, a two-beat skid buffer and the
output register, and a read is issued only while those three places cannot
overflow. ``drain_ready`` advances the output register and the skid buffer
in its own cycle, and a page is freed one cycle after its last beat is taken.

An abort beat waits until every page that was queued or open when the abort
was requested has issued its beats, then follows them through the same
pipeline.

Same-cycle rules
----------------

=============================================== ==============================================
Rule of the interface specification             Implementation
=============================================== ==============================================
Writer and drain on one page-store bank         The drain issues only from an open page in the
                                                other bank.
Page freed and page allocated in one cycle      Frees set the bitmap at the edge. Each bank's
                                                held candidate is replaced by the lowest free
                                                page other than itself whenever it is taken.
Verdict with the ending or page-closing segment The verdict reads the context one cycle after
                                                the segment updated it. A segment in the
                                                verdict's cycle sees the new mode first.
Verdict before the next page closes             The walk ends at the page before the open
                                                page. The writer hands over the open page and
                                                later pages as they close.
Two packets ready to send in one cycle          Cannot occur: readiness follows a log write,
                                                one a cycle. The send queue keeps the order.
Forward walk and drain on the chain read port   The drain reads only while no walk is active.
Log end write and verdict payload write         The verdict writes first and the event waits
                                                in the event queue. Send follows the later.
Back-to-back segments of one channel            The context is read and written in one cycle.
Entry release and queued walk                   Release needs the walk-done flag.
Forward verdict while the walker is busy        The walk's last page is stored in the log at
                                                the verdict.
=============================================== ==============================================

Clock gating
------------

Every bank of eight or more flip-flops that loads under one condition is
clocked through its own ``ibw_clock_gate``. The gate's enable is the bank's
load condition or the partition's synchronized reset (``reset_n`` low), so
a synchronous reset reaches flip-flops behind a closed gate. Every gated
bank of the partition has a reset value, so every gate takes the reset.
``scan_en`` drives the test enable, so every gate is open in shift and
follows its enable in capture. A gate named ``u_gate_X`` drives the clock
``clk_X``.

The gate is the bank's only hold. Behind an open gate the flip-flops load
their next value, and where one enable covers several load sources (a
context's start and page advance, or an abort and a fill for the abort
snapshot) the logic selects among them with no hold leg. A gate left open in
capture therefore changes the captured value of most banks, and a scan
pattern can observe its enable. Three banks keep a hold behind the gate,
because their gates open on a wider condition taken from registers: the
state flags of each log entry, the drain's output register and its skid
buffer places. Their registers load only under their own conditions, and
the table shows what each bank does behind an open gate.

In release 1.1 every bank also held under its load condition in its own
logic, so the scan capture test observed only 5 of the 166 gates with the
enable low, and the bench reached 96.0% of the branches. Without those hold
multiplexers the flow's synthesis summary counts 22,302 cells in the
partition, against 23,990 for release 1.1.

Instances are named inside their unit. Counts are for ``CONTEXTS`` of 8. N
is the index of the generate block, a channel, log entry, queue place or
open page.

================================================== ====== ========================================= ===== =========================================== =============================
Instance                                           Unit   Bank                                      Flops Enable, besides the reset                   Behind an open gate
================================================== ====== ========================================= ===== =========================================== =============================
``u_gate_segment``                                 writer ``in_start``, ``in_end``, ``in_channel``, 266   ``seg_valid && seg_ready``                  loads
                                                          ``in_bytes``, ``in_data``
``u_gate_tag_counter``                             writer ``tag_counter``                           8     a start (``in_valid && in_start``)          loads
``g_context[N].u_gate_context_start``              writer entry, tag and head page of context N     21    a start on channel N                        loads
``g_context[N].u_gate_context_page``               writer current page, previous page and page      21    a start on channel N, or a page of          loads
                                                          index of context N                              channel N filled with a next page taken
``u_gate_page_write``                              writer ``write_page``, ``write_slot``,           265   a slot written in the next cycle            loads
                                                          ``write_data``
``u_gate_chain_write``                             writer ``chain_page`` to ``chain_channel``       40    a page closed (``close_end || close_full``) loads
``u_gate_free_pages``                              pool   ``free_pages``                            128   an allocation or either free                loads
``u_gate_verdict``                                 commit ``port_verdict_tag``,                     41    ``verdict_valid``                           loads
                                                          ``port_verdict_drop``,
                                                          ``port_verdict_payload``
``u_gate_matched``                                 commit ``matched_entry``, ``matched_channel``,   42    ``port_verdict_valid``                      loads
                                                          ``matched_drop``, ``matched_payload``
``g_entry[N].u_gate_entry_tag``                    commit tag and channel of entry N                11    a start on entry N                          loads
``g_entry[N].u_gate_entry_state``                  commit the ten flags of entry N                  10    any event that can change entry N           each flag holds unless its
                                                                                                                                                      own event comes
``u_gate_abort``                                   commit ``abort_tag``, ``abort_channel``          11    an abort picked (``!abort_valid &&          loads
                                                                                                          abort_found``)
``u_event_queue.g_places.g_entry[N].u_gate_entry`` commit event queue place N                       36    a push into place N                         loads
``u_walk_queue.g_shared.u_gate_storage``           commit walk queue, 64 places of 6 bits           384   a push                                      only the place at
                                                                                                                                                      ``write_pointer`` loads
``u_send_queue.g_shared.u_gate_storage``           commit send queue, 64 places of 6 bits           384   a push                                      only the place at
                                                                                                                                                      ``write_pointer`` loads
``u_abort_queue.g_shared.u_gate_storage``          commit abort queue, 64 places of 6 bits          384   a push                                      only the place at
                                                                                                                                                      ``write_pointer`` loads
``u_gate_queued``                                  drain  ``queued``                                128   a fill or either handoff                    loads
``g_open[N].u_gate_open_page``                     drain  last beat, last bytes, tag, index and     26    chain data loaded into open page N          loads
                                                          channel of open page N
``u_gate_abort``                                   drain  ``pending_tag``, ``pending_channel``      11    ``abort_accept``                            loads
``u_gate_abort_snapshot``                          drain  ``abort_snapshot``                        128   ``abort_accept`` or a fill                  loads
``u_gate_output``                                  drain  ``out_valid``, ``out_beat``               292   a beat in the output register, the read     holds while ``out_valid`` is
                                                                                                          register or the skid buffer                 set and ``drain_ready`` low
``g_skid[N].u_gate_skid``                          drain  skid buffer place N                       291   a beat in the read register or the skid     holds unless a beat moves
                                                                                                          buffer                                      into place N
================================================== ====== ========================================= ===== =========================================== =============================

Flops are counted for each gate, without bit 5 of ``in_bytes``, which
nothing reads and synthesis removes. The flags of a log entry change on many
events, and some of them are known late in the cycle, so the enable of
``u_gate_entry_state`` is wider than the flags' own conditions and is
decoded from registers alone. It is high for a start on the entry, a
verdict tag that matches it, a matched verdict for it, a truncation of it
and its release. It is also high while the entry heads the event queue or
the send queue, while its walk is fetched or in progress, and while it can
be aborted and no abort is requested. Each flag keeps its own condition
behind the gate and holds while the gate is open for another event.

The walk, send and abort queues have one gate each, because a place holds
only six flip-flops. A push opens the gate, and only the place at the write pointer
loads, so the other places hold behind the open gate.

============ ===== ================ ============== =====
``CONTEXTS`` Gates Gated flip-flops All flip-flops Share
============ ===== ================ ============== =====
8            167   4,970            5,362          93%
16           183   5,380            5,821          92%
============ ===== ================ ============== =====

The flip-flop counts are those of synthesis, and the gates are 8 or 16 for
each context bank, 64 for each entry bank, 4 for the event queue and 2 each
for the open pages and the skid buffer.

These banks of eight or more flip-flops are not gated:

- ``quota_limit`` (8) loads ``quota`` in every cycle.
- ``pages`` (8) drives the ``pages`` port straight from its flip-flops, and
  a gate's delay would come out of that output's budget.
- ``desc_data`` (61) loads in every cycle, because a gate would hold its
  value while ``desc_valid`` is low and change what the pins show.
- ``pipe_info`` (35) loads in every cycle, because the output register
  takes it even with no valid beat and shows it at the pins.

The context slots and modes and the walker's last page are not banks in
this sense. Each context's slot and mode load under that context's own
conditions and hold two bits each, and the walker's last page holds seven.

The enables of two gates follow a port input in the same cycle:

================================= ================= =========================================
Gate                              Input             Logic after the input
================================= ================= =========================================
``u_writer.u_gate_segment``       ``seg_valid``     AND with ``seg_ready``, OR with the
                                                    reset
``u_commit.u_gate_verdict``       ``verdict_valid`` OR with the reset
================================= ================= =========================================

``drain_ready`` reaches no gate. It enters only the load conditions of the
output register and the skid buffer, whose gates open while any of the
three places holds a beat. Both banks must hold while ``out_valid`` is set
and ``drain_ready`` is low, so they keep that hold behind their open gates.
The output register loads once more as its last beat is taken, and its gate
then closes, so the drain's outputs stay still while the drain is idle
(Interface specification, Packet flow, Drain).
