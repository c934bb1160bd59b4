Spine
=====

The spine, ``ibw_spine`` (instance ``u_spine`` of ``ibw_top``), is the soft
logic between the two rows of partitions. It sends each verdict to the
partition that it names, merges the partitions' descriptors onto the queue
manager's stream, and holds the APB slave, the quotas, the credit count and
the drop counters. Every register of the register map lives in the ``clk``
domain. Only the APB slave runs on ``pclk``.

Units
-----

=================== ======================== ======= =====================================
Unit                Module                   Clock   Contents
=================== ======================== ======= =====================================
verdict fan-out     ``ibw_spine_verdict``    clk     east input register, one register
                                                     group beside each partition
descriptor queues   ``ibw_spine_queue``      clk     one per port, four entries, partition
                                                     credit return
descriptor merge    ``ibw_spine_merge``      clk     round-robin arbiter, east output
                                                     register, credit count
drop counters       ``ibw_spine_counters``   clk     48 counters of 32 bits, entry
                                                     registers of the drop pulses
register block      ``ibw_spine_regs``       clk     core side of the crossing, address
                                                     decode, quotas, page counts,
                                                     ``SCRATCH``
APB slave           ``ibw_spine_apb``        pclk    APB side of the crossing
=================== ======================== ======= =====================================

``rst_n`` reaches the ``clk`` units through one ``ibw_reset_sync`` and
``presetn`` reaches the APB slave through another. Every flip-flop has a
synchronous reset or none. The only synchronizers are ``ibw_sync`` instances,
three in all: the request into ``clk``, and the acknowledge and the core's
reset state into ``pclk``. The clock gates are listed under Clock gating. The
scan outputs are tied low in the RTL because the chains are stitched after
synthesis, chains 32 to 34 on ``clk`` and chain 35 on ``pclk``.

Every signal that faces a partition leaves from a flip-flop or enters one:
the verdict register groups, ``part_desc_credit`` and ``part_quota`` on the
way out, and the queue entries, the drop pulse registers and the page count
registers on the way in. The verdict input and the descriptor output are
registered at the east edge.

Verdict and descriptor pipeline
-------------------------------

The spine takes two of the eight cycles of the verdict-to-descriptor budget
on each side of the partition. Cycles are numbered as in the specification's
latency table, each ending at a rising edge of ``clk``.

===== ====================================================================
Cycle Spine action
===== ====================================================================
1     The verdict is registered at the east edge. The port field is decoded
      into eight valid bits on the way in.
2     The valid bit of the named port and the tag, drop flag and payload are
      registered beside that partition. The other ports' fields keep their
      values, so only one long bus switches for each verdict.
7     The partition's descriptor is registered into the free entry of its
      port queue.
8     The merge picks one non-empty queue, prepends the port number and
      registers the descriptor at the east edge.
===== ====================================================================

The queue entry is the input register of the descriptor bus, so an empty
queue adds no cycle and needs no bypass. The entry at the write pointer loads
the bus in every cycle while the queue is not full. Its enable therefore
depends only on local state and not on the valid bit from the far partition.
The valid bit only advances the write pointer.

A descriptor that meets others in the merge waits at most seven cycles for
the round robin, and longer only while the queue manager holds no credit.

Drop verdicts are counted from the east input register in cycle 2, in the
port's ``VERDICT_DROPS`` and in the ``REASON_DROPS`` counter of the verdict's
reason. A verdict that arrives while the spine's reset is asserted is not
registered, so it is neither sent nor counted. The reset synchronizer holds
the reset for two edges after ``rst_n`` rises, or three when its first
flip-flop misses the rise, and verdicts in those cycles are discarded.

Credit loops
------------

Two credit loops keep the descriptor path lossless without a ready signal.

Partition to spine
   Each partition starts with four credits (``SPINE_QUEUE_DEPTH``) after a
   core reset and sends a descriptor only while it holds one. The spine pulses
   ``part_desc_credit`` from a register in the cycle after it pops an entry.
   A queue that holds four entries has therefore given out all four credits,
   and no descriptor can arrive for it. From a pop to the next entry of the
   same port takes six cycles: the spine's credit register, the partition's
   credit register, the credit count that the sender's pop needs, the log
   read, the descriptor register and the queue entry. One port alone
   therefore sends at most four descriptors in six cycles, and eight ports
   need only one each in eight cycles.

Spine to queue manager
   The count starts at 16 (``CREDIT_DEFAULT``) and is read and written as
   ``CREDITS``. Each descriptor sent takes one credit and each cycle with
   ``desc_credit`` high returns one. ``desc_credit`` is registered at the east
   edge, and a credit returned in that register can be spent in the same
   cycle, so a send is allowed while the count is nonzero or a return is
   pending. A write to ``CREDITS`` sets the count and takes precedence over a
   send or a return in the same cycle.

The merge sends one descriptor in every cycle in which a queue is non-empty
and a credit is held. It needs no idle cycle between ports or between two
descriptors of one port. The arbiter gives priority to the ports after the
last one served, in ascending order, and starts at port 0 after reset.

APB crossing
------------

An access crosses from ``pclk`` to ``clk`` with a four-phase request and
acknowledge handshake.

#. The APB slave registers the address, the write flag and the low eight bits
   of the write data in ``pclk`` flip-flops, and raises the request in the
   same edge. Only eight bits are held because no register is wider on
   writes.
#. The request passes through ``ibw_sync`` into ``clk``. In the first cycle in
   which the synchronized request is high and the acknowledge is low, the
   register block decodes the held address, performs the write, and
   registers the read data and the error flag. The held fields have been
   stable for at least one ``clk`` cycle by then, which is the qualified
   crossing that the constraints time with a maximum delay of one ``clk``
   period.
#. The acknowledge, a ``clk`` flip-flop that follows the synchronized
   request, rises one cycle later and passes through ``ibw_sync`` into
   ``pclk``. The read data and error flags do not change while the request is
   high.
#. The APB slave registers the response, drops the request and raises
   ``apb_ready`` for one cycle of the access phase.
#. The acknowledge falls once the core sees the request low. The APB slave
   starts no new request until it sees the acknowledge low, so an access
   waits a few ``pclk`` cycles when it follows the previous one at once.

``apb_ready`` stays low while an access crosses, which takes three wait
states, or four when the access follows the previous one at once.
``apb_rdata``, ``apb_ready`` and ``apb_slverr`` are driven from ``pclk``
flip-flops.

Core reset
   A ``clk`` flip-flop that is low while the core is in reset passes through
   ``ibw_sync`` into ``pclk``. An access that starts while the APB side sees
   the core in reset does not cross. It ends in the first cycle of its access
   phase with ``apb_slverr`` high. A core reset that begins while an access
   crosses cannot hang the APB side, because the acknowledge follows the
   request even in reset. A request that reaches the core during reset is
   answered with an error and no effect. A request served before the reset
   began keeps its normal response, and its write is undone by the reset.

APB reset
   ``presetn`` resets the request, ``apb_ready``, ``apb_slverr`` and
   ``apb_rdata``, and abandons an access in flight. The held address and data
   have no reset, so they stay stable under a core that is still serving the
   abandoned request, which it completes. The slave leaves reset two ``pclk``
   cycles after ``presetn`` rises. An access that began meanwhile is taken up
   in its access phase, waits there, and is served once the acknowledge of
   any abandoned request has fallen.

Register map implementation
---------------------------

The register block decodes the held address in the ``clk`` domain. An
address with its two low bits set is not listed.

=============== =============================== ============================================
Address bits    Registers                       Source
=============== =============================== ============================================
11:5 = 0        ``QUOTA`` N = bits 4:2          ``part_quota`` output registers
all = 0x020     ``CREDITS``                     credit count in the merge
11:5 = 2        ``PAGES`` N = bits 4:2          ``part_pages`` entry registers
11:7 = 2        port counters, N = bits 6:4,    counters, bits 3:2 select
                kind = bits 3:2                 ``VERDICT_DROPS``, ``QUOTA_DROPS``,
                                                ``NOBUF_DROPS``, ``STRAY``
11:6 = 8        ``REASON_DROPS`` R = bits 5:2   counters
all = 0x300     ``REVISION``                    constant 0x301, from release 3.1
all = 0x304     ``SCRATCH``                     ``scratch`` register, from release 3.1
=============== =============================== ============================================

A write to ``QUOTA``, ``CREDITS`` or ``SCRATCH`` stores bits 7:0. A write to
any other listed address, an unlisted address, or an access served while the
core is in reset ends with ``apb_slverr`` high, leaves every register
unchanged and returns zero. A write returns zero read data. ``QUOTA`` values
above 128 are stored as written, and the partition treats them as 128.

``REVISION`` and ``SCRATCH`` are decoded beside the rest of the map, which
refuses both addresses. Four ``clk``
flip-flops without reset register a ``REVISION`` read, a ``SCRATCH`` read, a
``SCRATCH`` write and an access to either that is granted (any of the three)
from the held fields in every cycle. With the core out of reset, a granted
access clears the map's error flag and a read ORs its value into
the read data. A served ``SCRATCH`` write loads ``scratch`` in the next edge.
The held fields reach these flip-flops within the crossing's bound of one
``clk`` period, and the synchronized request rises at least one period after
its first stage takes the request, so the flip-flops hold the decode of the
present access in every cycle in which it is served. Their paths to the
response registers and ``scratch`` are single-cycle ``clk`` paths, and the
decode stays out of the crossing's one-period paths through the read
multiplexer.

Every counter is a 32-bit incrementer that receives at most one event a
cycle: each verdict names one port and one reason, and each partition pulse
has its own counter. Several ports can therefore report drops in one cycle
without a multi-operand adder and without losing an event. The partition
pulses ``part_drop_quota``, ``part_drop_nobuf`` and ``part_drop_stray`` are
registered on entry and counted one cycle later. The counters wrap and are
cleared by the core reset.

Clock gating
------------

Every bank of eight or more flip-flops that loads under one condition is
clocked through its own ``ibw_clock_gate``, and the gate is the bank's only
hold. The gate's enable is the bank's load condition, and the flip-flops
behind it load their next value on every edge that it passes. The APB
response and the credit count have several load sources under one enable,
and their logic selects among the sources with no hold leg. No bank of the
spine holds behind an open gate. ``scan_en`` drives the gates' test enable,
so every gate is open in shift and follows its enable in capture. A gate
named ``u_gate_X`` drives the clock ``clk_X``.

A bank with a reset value also has the reset of its domain in its gate's
enable (``rst_n`` after ``u_core_reset`` for ``clk``, ``presetn`` after
``u_apb_reset`` for ``pclk``), so a synchronous reset reaches flip-flops
behind a closed gate. Five kinds of bank have no reset value: the APB
slave's ``hold_*``, the register block's ``response_*``, the merge's
``desc_data``, the descriptor queue entries and the verdict fan-out's port
registers. Their gates take no reset term, because with the term and
without a hold they would load in every cycle of a reset. A core reset
during an APB read would then rewrite ``response_*`` while ``pclk`` samples
them, and ``desc_data`` would change throughout every reset. Without the
term these banks load during a reset only under their own conditions, as
they did behind their hold in release 1.1. Note that the free entry at a
queue's write pointer loads in every cycle, reset included, because its
enable does not wait for the partition's valid bit.

In release 1.1 every bank also held under its load condition in its own
logic, so the scan capture test observed none of the spine's 101 gates with
the enable low, and the bench reached 94.9% of the top's branches. Without
those hold multiplexers the flow's synthesis summary counts 12,409 cells in
the top level, against 18,573 for release 1.1.

=================================== ========== ================================== ===== ===== ==================================
Instance                            Unit       Bank                               Gates Flops Enable
=================================== ========== ================================== ===== ===== ==================================
``g_port[N].u_gate_verdict``        verdict    ``part_verdict_tag``,              8     41    ``arrive[N]``, no reset term
                                    fan-out    ``part_verdict_drop`` and
                                               ``part_verdict_payload`` of port N
``g_entry[E].u_gate_entry``         descriptor ``entry[E]`` of each port queue    32    61    queue not full and
                                    queues                                                    ``write_pointer`` at entry E, no
                                                                                              reset term
``u_gate_descriptor``               merge      ``desc_data``                      1     64    ``send``, no reset term
``u_gate_credits``                  merge      ``credits``                        1     8     ``credits_write``, ``send``
                                                                                              differing from ``credit_return``,
                                                                                              or the reset
``g_port[N].u_gate_verdict_drops``  counters   ``verdict_drops[N]``               8     32    ``arrive[N]`` and ``arrive_drop``,
                                                                                              or the reset
``g_port[N].u_gate_quota_drops``    counters   ``quota_drops[N]``                 8     32    ``quota_event[N]`` or the reset
``g_port[N].u_gate_nobuf_drops``    counters   ``nobuf_drops[N]``                 8     32    ``nobuf_event[N]`` or the reset
``g_port[N].u_gate_stray_count``    counters   ``stray_count[N]``                 8     32    ``stray_event[N]`` or the reset
``g_reason[R].u_gate_reason_drops`` counters   ``reason_drops[R]``                16    32    a verdict with ``arrive_drop``
                                                                                              and ``arrive_reason`` equal to R,
                                                                                              or the reset
``u_gate_response``                 register   ``response_error``,                1     33    ``serve``, no reset term
                                    block      ``response_data``
``g_port[N].u_gate_quota``          register   ``part_quota[N]``                  8     8     a served ``QUOTA`` write to
                                    block                                                     port N, or the reset
``u_gate_hold``                     APB slave  ``hold_addr``, ``hold_write``,     1     21    ``start``, no reset term
                                               ``hold_wdata``
``u_gate_apb_response``             APB slave  ``apb_rdata``, ``apb_ready``,      1     34    an error response, ``finish``,
                                               ``apb_slverr``                                 ``apb_ready`` with ``apb_enable``
                                                                                              or without ``apb_sel``, or the
                                                                                              reset
=================================== ========== ================================== ===== ===== ==================================

The flip-flop count is for one gate. The last two gates are on ``pclk`` and all
others on ``clk``.

======== ===== ================= ============== =====
Domain   Gates Gated flip-flops  All flip-flops Share
======== ===== ================= ============== =====
``clk``  99    3,985             4,201          95%
``pclk`` 2     55                62             89%
======== ===== ================= ============== =====

These banks of eight or more flip-flops are not gated:

- ``arrive``, ``part_verdict_valid``, ``quota_event``, ``nobuf_event``,
  ``stray_event`` (8 each) and ``pages`` (64) load in every cycle.
- The east input register's fields (``arrive_tag``, ``arrive_drop``,
  ``arrive_reason`` and ``arrive_payload``, 45 flip-flops) load in every
  cycle. A gate on ``verdict_valid`` would add the gate's setup to an input
  that arrives 490 ps into the cycle.
- ``scratch`` (8) holds its value through its own logic between served
  writes. Its logic was written for the spare cells of the routed top of
  release 3.0, which hold no clock gate, and is kept as it was.

No ``clk`` gate has an enable that depends on a port input in the same
cycle. ``verdict_valid`` and ``desc_credit`` are registered at the east edge
first (``arrive``, ``credit_return``), the partition drop pulses are
registered on entry, and the queue entries' enables do not use
``part_desc_valid``. On ``pclk`` the enable of ``u_gate_hold`` depends on
``apb_sel``, and the enable of ``u_gate_apb_response`` on ``apb_sel`` and
``apb_enable``.

Size
----

Synthesis for the sign-off run of commit daeedca maps the spine to 18,560
cells, buffers and ties aside, with 4,263 flip-flops and 101 clock gates.
The descriptor queues hold 1,952 of the flip-flops and the counters 1,536.
