Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each fault below was shown with a failing case.
A second set of cases was later worked through the plan and the
specification. The table keeps each case, its severity, the fix or the
reason for none, and the test or run that covers it. Bench runs are named by
their ``+test`` argument and are described in the Verification plan.

First review
------------

===== ======================================== ======== ========================================== ==============================
Case  Failing case                             Severity Fix                                        Covered by
===== ======================================== ======== ========================================== ==============================
R1    A long packet held the log entry that a  high     Log entries come from a free list and are  bench ``log_full``; Murphi
      later start needed by tag, so the input           found by tag in flip-flops. Only open      deadlock property
      waited behind a start that waited behind          packets hold entries without a verdict
      the long packet                                   on the way
R2    The drain read a log entry that a        high     The drain takes page numbers from its own  bench ``drain_stall``; Murphi
      verdict had already freed and a later             queue and reads only the chain. A log      ownership property
      packet had rewritten                              entry lives until its descriptor is sent
R3    A verdict with its packet's last or      high     Fields whose write has not landed are      bench ``same_cycle``; pipeline
      page-closing segment read the log or              forwarded from the writer, and no entry    model
      chain before the write landed                     is read before its write lands
R4    Two commits in one cycle met one         high     Descriptors wait in their log entries,     bench ``same_cycle``,
      descriptor register, and the spine's              commits queue entry numbers, and the       ``log_full``
      queues had no backpressure                        spine gives each partition credits
R5    The latency bound could not hold for a   medium   The bound runs from the later of the       workload figure
      verdict before a long packet's end                verdict and the last segment               ``commit_latency_cycles``,
                                                                                                   ``long_packet``
R6    Head pages always fell in one bank,      medium   A packet's first page takes the bank of    workload figure ``port_gbps``
      which overloaded the drain                        its tag's low bit and later pages
                                                        alternate
R7    A synchronous reset never reached        high     Every clock gate is enabled while its      bench ``core_reset``;
      flip-flops behind a closed clock gate             domain's reset is asserted                 four-state simulation
R8    A core reset alone put the tags out of   high     ``rst_n`` is shared with the packet        bench ``core_reset``
      step with the packet processor                    processor and queue manager interfaces,
                                                        and verdicts in reset are discarded
R9    Reloading credits on a core reset alone  medium   The same shared-reset contract, stated in  bench ``core_reset``
      over-credited the queue manager                   the integration notes
R10   A packet as long as the store wrapped    medium   Packets are at most 9,216 bytes, and a     bench ``long_packet``
      the page count and length fields                  longer one is truncated as a no-buffer
                                                        drop
R11   Holding forwarded pages to the packet's  high     Cut-through: a forward verdict hands the   bench ``interleave``,
      end overflowed the quota under                    closed pages to the drain at once          workload
      interleave
R12   The workload offered more packets than   medium   The workload offers 201 Gb/s line rate     workload figure ``port_gbps``
      the verdict stream can answer                     per port, and a local drop fails it
R13   The spine taps arrived about 30 ps       medium   Each spine tap hangs off a branch matched  tap arrival report
      before the partition taps                         in wire length and buffer stages to a      ``make htree-taps-routed-ibw_top``
                                                        partition branch                           (10.0 ps at SS, 7.4 ps at FF)
R14   The locked cell counts are twice the     medium   No change: the locked count is a ceiling.  first synthesis (25,150 cells
      estimates                                         ``CONTEXTS`` was set from the count        at 16 contexts, 23,153 at 8)
===== ======================================== ======== ========================================== ==============================

Second review
-------------

===== ======================================== ======== ========================================== ==============================
Case  Failing case                             Severity Fix                                        Covered by
===== ======================================== ======== ========================================== ==============================
S1    The tag wraps while a 9,216-byte packet  high     Verdicts match only packets that still     bench ``interleave``
      is open, so two live packets share a              await one. Drain beats and descriptors
      tag at the drain and queue manager                carry the channel, which the descriptor
                                                        holds in place of the page count
S2    A log entry was freed and reused while   high     An entry is released only after its walk   bench ``drain_stall``
      its walk was still queued                         has read its pages and, for a forward,
                                                        its descriptor is sent
S3    A start that waited for a log entry      high     Each accepted start is assigned an entry   bench ``log_full``
      after being accepted had its verdict              at once, and ``segN_ready`` falls while
      discarded as stray                                too few entries are free
S4    A packet truncated after cut-through     high     One abort beat follows the truncated       bench ``long_packet``
      left a partial packet at the buffer               packet's pages, and the engine discards
      transfer engine                                   the packet on it
S5    A delayed walk of an open packet handed  high     The walk of an open packet stops at the    bench ``drain_stall``
      over pages that the writer had already            last page closed before its verdict, which
      handed over                                       is stored with the entry
===== ======================================== ======== ========================================== ==============================

Each second-review case held for the plan as first written, and each fix is
in the specification and the RTL.
