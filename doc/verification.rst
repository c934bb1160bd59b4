Verification
============

The top-level testbench ``ibw_tb`` (``tb/ibw_tb.sv`` with the package
``tb/ibw_tb_pkg.sv``) instantiates ``ibw_top`` once as ``dut`` and works only
through its pins. It stands in for every neighbour of the block: the MAC tiles
that offer segments, the packet processor that sends verdicts, the queue
manager that takes descriptors and returns credits, the buffer transfer
engines that take drain beats, and an APB master. A scoreboard built from the
interface specification predicts every beat, descriptor and register value
and compares them with what the pins show. Every partition is tested where it
stands, and the directed cases run on every port, either on all eight at once
or in turn. The bench is the one locked for release 1.1 and 2.0, whose drain
rule below holds in test mode too, since the clock gates take their test
enable from ``scan_en``.

Each run is chosen by ``+test=NAME`` and seeded by ``+seed=N`` (default 1).
The clock period is taken from ``+period_ns`` (default 0.889, the locked
bench's own), and ``pclk`` runs at 10 ns. From release 3.0 the design files
(``designs/*.json``) and ``make bench`` give ``+period_ns=0.800`` to every
run, so the workload, the line rate and the power activity run at 800 ps. A
run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and a non-zero exit
after printing the first 40 errors. A watchdog ends a run that reaches its
cycle limit.

Bench models
------------

======================= ====================================================
Model                   Behaviour
======================= ====================================================
MAC tile, per port      Offers the segments of queued packets at a set line
                        rate (packet bytes plus 20 per packet), interleaving
                        up to a set number of channels segment by segment, and
                        holds an offered segment until it is taken. Data are
                        a hash of the packet and segment numbers, so every
                        byte is checked.
Packet processor        Numbers accepted starts per port from 0 and sends at
                        most one verdict per cycle over all ports. Each
                        verdict is placed in a free cycle near its wanted
                        delay and never later than 320 cycles after the
                        packet's first segment. Directed cases place a
                        verdict in an exact cycle.
Queue manager           Holds a set number of slots (16, the ``CREDITS`` reset
                        value), frees each slot after a short delay and
                        returns one credit per cycle. A descriptor that
                        arrives with every slot in use is an error. Tests can
                        withhold credits.
Buffer transfer engine  Holds ``drainN_ready`` high, low, or high in a set
                        share of cycles at random.
APB master              One access at a time, with a time-out, and the
                        abandoned access of the APB reset case.
======================= ====================================================

The packet processor and the queue manager restart with ``rst_n``, as the
interface specification states.

Checks
------

The scoreboard applies these rules to every run.

======================= ===================================================
Rule                    Check
======================= ===================================================
Drain                   Every forwarded page is sent exactly once. Each beat
                        carries the segment's data, bytes, beat index, page
                        index, tag and channel, beats of a page leave in
                        order, and the last flag marks the page's last beat.
Drain                   A beat is held unchanged until it is taken.
Drain                   With ``scan_en`` low, in functional and in test
                        mode, the other drain outputs keep their values
                        while ``drainN_valid`` stays low, see Readings of
                        the specification.
Verdicts                No beat or descriptor of a dropped packet, and no
                        beat before the forward verdict or before its
                        segment was accepted.
Drop verdicts           In the workload and random runs every port drops
                        both open and ended packets by verdict.
Quota drop              A quota-dropped packet sends nothing, and its verdict
                        is consumed and not stray.
No-buffer drop          A truncated packet sends no descriptor. If it was
                        forwarded before the truncation, one abort beat with
                        its tag and channel, last set and the other fields
                        zero follows every beat of its handed-over pages,
                        also when none of them had reached the drain. The
                        page that was full when the truncation came is sent
                        whole or not at all. A verdict after the truncation
                        sends nothing and is not stray. A packet dropped by
                        its verdict before the segment that would overflow
                        is not counted in ``NOBUF_DROPS``.
Descriptors             One descriptor per forwarded packet, with port, tag,
                        length, channel and payload, after both its verdict
                        and its last segment. Their order is free, as the
                        specification states, so it is not checked.
Credits                 No descriptor arrives while every queue manager slot
                        is in use, and ``CREDITS`` reads the number of slots
                        at the end of every run.
Registers               Drops per port and per reason, quota drops,
                        no-buffer drops and stray verdicts, read over APB at
                        the end of every run, equal the scoreboard's counts.
Held pages              ``PAGES`` reads 0 for every port at the end of every
                        run.
Core reset              ``segN_ready``, ``drainN_valid`` and ``desc_valid``
                        are low from the fifth cycle after ``rst_n`` falls
                        until it rises, and ``segN_ready`` stays low in the
                        first two cycles after the rise. In test mode they
                        are low from the cycle after the first edge that
                        samples ``rst_n`` low. None of them is
                        unknown after reset. A read in flight when ``rst_n``
                        falls returns the value from before the reset or ends
                        with PSLVERR.
Input acceptance        Every packet drains out before the run ends.
Log depth               In ``log_full``, a port that is offered a start in
                        every cycle and given no verdict takes exactly 64
                        starts before ``segN_ready`` stays low, because the
                        margin of three free entries covers the starts on
                        the pins and in the port register.
Log refill              In ``log_full``, while credits return one a cycle
                        to full logs, each port takes one start for every
                        entry that its descriptors free, to within the two
                        entries that the margin can leave free at either
                        end.
======================= ===================================================

Partition checks
----------------

``make bench`` and ``make bench-four-state`` also compile
``tb/ibw_port_checks.sv``, which is bound into every ``ibw_port`` and reads
signals inside it. It stops the run when a page-store macro writes a word of
a page that is free in the pool's bitmap, queued for the drain or open in
the drain, because only an open page is ever written (Protocol models, Page
states). A write enable that is stuck high rewrites the word that the drain
has just read, which no pin shows, so only this check finds it. The sign-off
bench works through the pins alone and leaves the file out.

``make bench-checks-bad``, which CI runs, builds the bench with the
page-store write enable of ``rtl/ibw_port.sv`` held high in a copy under
``build/`` and requires the workload run to stop with this check's message.

Mutants
-------

The sign-off mutation check runs for the top level (``signoff/ibw_top.toml``)
and for the partition (``signoff/ibw_port.toml``). It must catch 85% of the
30 mutants drawn over all modules and 70% of the 20 drawn in control logic.
A top-level mutant changes one instance. A partition mutant changes a module
of the partition, so that all eight partitions of the bench carry it. The
draws of earlier releases are in their run records.

Release 2.0 draws
~~~~~~~~~~~~~~~~~

Sign-off's function checks of release 2.0 ran on the RTL of commit 78f3b42,
which differs from the current RTL in comments only. The mutant numbers are
those of each draw's ``mutants.csv``, and the line numbers are those of the
current RTL.

========= ================ ================ ======================== =================
Level     All              Control          Survivors                Set aside by rule
========= ================ ================ ======================== =================
partition 27 of 30 (90.0%) 19 of 20 (95.0%) 12, 24, 27, 98 (control) 8
top       28 of 30 (93.3%) 20 of 20 (100%)  7, 19                    12
========= ================ ================ ======================== =================

Sign-off set two mutants aside by its rules and drew others in their place.
Partition mutant 8 holds ``read_valid`` high in the read select of page-store
bank 1 (``ibw_port.sv:404``), which changes only reads that no output uses.
Top-level mutant 12 holds the test enable of entry 59's tag gate in
``u_port0``'s commit unit low, which shows only in scan mode.

====== ========= =========================== ====================================================
Number Level     Place                       Change
====== ========= =========================== ====================================================
12     partition ``ibw_sram_chain.sv:13``    ``clk`` inverted at ``wclk`` of the chain register
                                             file
24     partition ``ibw_port_writer.sv:381``  bit 5 of the reset value of context 4's ``current``
                                             inverted
27     partition ``ibw_port_writer.sv:385``  bit 4 of context 4's ``previous`` inverted in the
                                             start branch, where the register holds
98     partition ``ibw_port_drain.sv:229``   ``issue_slot`` stuck at 1 in ``!issue_slot``, in the
                                             logic of ``turn``
7      top       ``ibw_sram_page.sv:10``     write enable stuck at 1 at ``we_in`` of the
                                             page-store macro of ``u_port3``, bank 1, slice 2
19     top       ``ibw_sram_chain.sv:13``    write enable stuck at 1 at ``wen_in`` of the chain
                                             register file of ``u_port4``
====== ========= =========================== ====================================================

Each survivor was made by hand in a copy of its RTL file outside the
repository. A partition mutant was made in the module, and a top-level
mutant only in the instance named, which the copy picks by its hierarchical
name. The bench was built as ``make bench`` builds it, with the copy in place
of the file, the partition checks bound and assertions on, and all twelve
runs passed with every survivor but mutant 7, which is described below. The
reasons follow.

Mutant 12 writes the chain register file at the falling edge in the middle
of the write cycle instead of at the rising edge that ends it. The writer's
chain registers change only at rising edges, so the address and data are
the same at both edges and the word only lands half a cycle early. A read
of the same entry sampled at the end of that cycle would see the difference,
but the drain and the walker never read an entry in the cycle in which it is
written. The chain wrapper's assertion that a read and a write never meet on
one entry checks exactly that, and it held in every run with the change.

Mutant 24 resets context 4's current page to 32 instead of 0. The current
page is read for a segment only while its context is active, and a context
becomes active only through a start segment, whose edge also loads the
current page. A verdict writes the current page into the log only for an
open packet, which again needs an active context. The reset value therefore
reaches no page-store address, chain word or log entry.

Mutant 27 inverts bit 4 of context 4's previous page at every start on
channel 4. The context's page gate opens for a start and for a page
advance, and in release 2.0 the start branch is the one leg of that bank in
which ``previous`` still holds. The previous page means something only after
the packet's first page advance, which loads it from the current page and
so removes the inverted bit. Before that it is read in one place only. A
forward verdict for an open packet still on its first page writes it into
the log entry's last-page field. That verdict marks the entry as walked
(``walk_skip``) and pushes no walk, the packet's forwarded end writes only
the length, and the descriptor does not carry the field. An end or
truncation event that pushes a walk writes the last-page field in the same
log write. A probe bound into the commit unit of the mutated build counted
152 such verdicts on channel 4 over the twelve runs and all eight
partitions, and no walk that fetched an entry while its last-page field
still held the stale value.

Mutant 98 holds ``turn`` at 0, so the open page in slot 0 goes first
whenever both open pages can issue. ``turn`` only chooses between two pages
that can both issue, and a beat issues in every cycle in which either can,
so the change moves beats of two pages past each other and, through that,
the cycles in which each slot is refilled. Slot 1 still issues whenever
slot 0 cannot, which includes the cycles in which slot 0 empties and loads
its next page, so no page waits for long. The interface specification
leaves the order of beats of different pages free (Drain) and bounds no
drain latency. With ``+trace`` the ``workload`` run prints the same 32,207
drain beats with and without the change, 21,691 of them in another cycle or
order, and ends after 13,356 cycles instead of 13,423 with the same line
rate and commit latency.

Mutant 7 holds the write enable of one page-store macro high. When the
drain reads that bank, the macro writes the writer's last write data into
the word that it has just read. The read returns the old word, and the
drain reads every word of a page once, so the damage is overwritten when
the page is allocated again and never reaches a pin. Only the bound
partition check (Partition checks) finds it. Without that check, as the
sign-off bench runs, all twelve runs passed with the change. With it, all
twelve stopped at the first such write, with ``slice 2 written while it is
open in the drain`` from ``u_port3``'s check.

Mutant 19 holds the write enable of one chain register file high. The
writer's chain registers sit behind their own gate and keep the word of the
last page close, so the register file rewrites that entry with the value
that it already holds. After a reset the registers hold zeros and rewrite
the entry of page 0, which is written again when page 0 closes and is not
read before. A probe in the mutated copy counted 129,315 extra writes over
the twelve runs. Two of them changed the stored word, both of entry 0 while
``rst_n`` was low in ``core_reset``, and 962 met a read of the same entry,
which returns the word from before the write. The wrapper's assertion does
not see this mutant, because it watches the wrapper's ``write`` and not the
macro pin.

Mutants 12, 24, 27 and 19 change no value that an output reads while the
design's own rules hold, mutant 98 changes only what the specification
leaves free, and mutant 7 is found only by a check that the sign-off bench
leaves out. There is no formal proof for any of them. Because the testbench
is locked for release 2.0, better tests wait for a later release, and the
six survivors stay open.

Release 3.0 draw at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~

At 800 ps (``+period_ns=0.800``) the top-level control draw of the 3.0
record run and of the release run of commit 4b79d31 left one survivor that
the bench at 889 ps catches. The other draws and survivors of both levels
are those of release 2.0.

====== ===== =============================== ==================================================
Number Level Place                           Change
====== ===== =============================== ==================================================
95     top   ``ibw_port_commit.sv:633``      ``!abort_valid && abortable[entry]`` stuck at 0 in
                                             ``state_gate`` of entry 28 of ``u_port3``'s commit
                                             unit
====== ===== =============================== ==================================================

The term opens the gate of an entry's state flags in the cycle in which the
abort request picks that entry, so that ``aborted`` is set. An entry is
abortable when its packet was forwarded, then truncated for lack of a
buffer, and its walk is done. For a packet forwarded well before its
truncating segment, this is the cycle in which the truncation reaches the
entry state. For one forwarded in the last cycles before that segment, it
is the end of the walk that the truncation starts. Without the term the
abort register still takes the packet's tag and channel, and the drain
sends the abort beat, but ``aborted`` stays low. The entry is picked again
as soon as ``abort_valid`` falls, so a further abort beat of the same
packet follows every other cycle, and the entry is never released. The
scoreboard rejects the second beat (``abort beat for tag T channel C
matches no truncated forwarded packet``).

The change therefore shows at the pins whenever a forwarded packet of
port 3 is truncated in entry 28. The log gives a start its lowest free
entry, so 28 lower entries must be held at the packet's start. A probe
bound into every commit unit of a build of the current RTL counted 86
abort requests over the twelve runs at each period (4 in ``core_reset``,
26 in ``long_packet`` and 56 in ``truncation``), and in none of them was
another term of the entry's gate true in the same cycle. At 0.800 ns the
term of port 3's entry 28 was never true. Port 3's aborts fell on entries
0, 1, 2, 8, 22, 27 and 33. Only the second part of ``truncation`` reaches
such depths. There, port 3's 9,217-byte packet follows 8, 13, 18, 23, 28
and 33 short dropped packets in its six rounds, and it is forwarded before
its truncation in the rounds with 8, 23, 28 and 33. Two packets are
offered at a time and the MAC tile model picks between them at random, so
the long packet can start ahead of the last short packet and take one
entry less. At 0.800 ns it did so in the rounds with 23 and 28 and took
entries 22 and 27 (tags 186 and 223). At 0.889 ns it started last in both
and took entries 23 and 28, and the probe counted one abort request for
port 3's entry 28 (cycle 13,431, tag 210). With the mutant the locked
bench, built as ``make bench`` builds it, passed all twelve runs at
0.800 ns, and at 0.889 ns it failed ``truncation`` with::

    ERROR cycle 13551: port 3 abort beat for tag 210 channel 0 matches no truncated forwarded packet

The bench draws random values in every cycle, and the APB accesses, on the
10 ns ``pclk``, take a different number of core cycles at each period, so
the random picks of the two periods part at the first register access.
Mutant 95 is a gap in the stimulus, not in the checks.

Draws of the abort repair
~~~~~~~~~~~~~~~~~~~~~~~~~

The commit unit's abort queue and release in turn changed both netlists,
so sign-off drew new mutants. The figures are those of the release run of
commit 89919cf, and the first two columns are those of the run of d9abc33,
whose bench lacked ``abort_queue``.

========= ================ ================ ================ ================
Level     All, d9abc33     Control, d9abc33 All, 89919cf     Control, 89919cf
========= ================ ================ ================ ================
partition 26 of 30 (86.7%) 19 of 20 (95.0%) 26 of 30 (86.7%) 19 of 20 (95.0%)
top       25 of 30 (83.3%) 19 of 20 (95.0%) 26 of 30 (86.7%) 20 of 20 (100%)
========= ================ ================ ================ ================

====== ========= ================================ ===============================================
Number Level     Place                            Change
====== ========= ================================ ===============================================
12     partition ``ibw_sram_chain.sv:13``         a gate's clock inverted at ``wclk`` of the
                                                  chain register file
17     partition ``ibw_port_commit.sv:515``       ``releasable[43]`` stuck at 0 in the search for
                                                  the next entry after the one released last
24     partition ``ibw_port_writer.sv:381``       bit 5 of the reset value of context 4's
                                                  ``current`` inverted
27     partition ``ibw_port_writer.sv:385``       bit 4 of context 4's ``previous`` inverted in
                                                  the start branch
98     partition ``ibw_port_drain.sv:252``        ``issue_slot`` stuck at 1 in ``!issue_slot``,
                                                  in the logic of ``turn``
6      top       ``ibw_port_fifo.sv:74``          bit 1 of place 35 of ``u_port5``'s abort queue
                                                  inverted; caught by ``abort_queue``
7      top       ``ibw_port_first_set.sv:20``     node 1 of level 1 of ``u_port1``'s search after
                                                  the last released entry stuck at 0, so entries 2
                                                  and 3 are not found there
8      top       ``ibw_sram_page.sv:10``          write enable stuck at 1 at ``we_in`` of a
                                                  page-store macro of ``u_port3``
19     top       ``ibw_sram_chain.sv:13``         write enable stuck at 1 at ``wen_in`` of
                                                  ``u_port4``'s chain register file
21     top       ``ibw_port_drain.sv:166``        bit 5 of ``held_index`` inverted in one slot's
                                                  comparison in ``u_port4``'s drain
96     top       ``ibw_port_commit.sv:682``       ``!abort_valid && abortable[entry]`` stuck at 0
                                                  in ``state_gate`` of entry 28 of ``u_port3``;
                                                  caught by ``abort_queue``
====== ========= ================================ ===============================================

Mutants 12, 24, 27, 98, 8 and 19 are the kinds of survivor described for
release 2.0 above, renumbered by the new netlists, and 21 is the drain's
survivor of release 3.1, which moves a page within the drain's bound
(``runs/release_3_1.rst``, Mutants).

Mutant 6 hands out a wrong entry number from one place of the queue, which
none of the earlier tests used on port 5. Mutant 96 is the term that
release 3.0's mutant 95 held off. With the queue the entry is popped once,
so its abort beat leaves once and no repeated beat shows it, but its
``aborted`` flag stays low and the entry is never released. ``abort_queue``
writes every place of every port's queue and compares each log's count of
starts before and after, and it catches both.

Mutants 7 and 17 leave an entry out of the search that starts after the
entry released last, so that entry is released only when the search wraps
and it is the lowest releasable entry. It is still released, once no lower
entry is waiting, so the log's count of free entries recovers and no
descriptor, beat or counter changes. The delay lasts as long as lower
entries keep becoming releasable, which is the kind of preference that the
repair removed, but the Interface specification gives no bound on when
an entry is released after its descriptor or drop, so a check at the pins
would reject a correct design that released later. Both stay open.

Proposed bench
~~~~~~~~~~~~~~

The bench proposed for the next lock stands in ``tests/bench_proposed/``.
It holds unchanged copies of ``ibw_tb_pkg.sv`` and ``ibw_port_checks.sv``,
a changed copy of ``ibw_tb.sv``, whose power-on reset waits for the APB
reset (Four-state runs), and one new file, ``ibw_memory_checks.sv``, whose
checker is bound into both register-file wrappers (``ibw_sram_chain`` and
``ibw_sram_log``) and reads the pins of the macro inside. The twelve runs
keep their names and plusargs.

============================ =========================================================
Check                        Stops the run when
============================ =========================================================
Clock pins                   ``wclk`` or ``rclk`` of the macro rises while the
                             wrapper's ``clk`` is low
Reads and writes at the pins ``ren_in`` and ``wen_in`` are both high in one cycle
                             with ``raddr_in`` equal to ``waddr_in``, while ``rst_n``
                             is high
============================ =========================================================

The second check repeats the wrapper's own assertion (Specification,
Memories) at the macro, where a write enable that differs from the
wrapper's ``write`` can be seen. Each clock pin is compared with ``clk``,
the net that drives it, and not with the other pin, so that a simulator
that settles the two port connections in turn cannot fail a good design.

The copy of ``ibw_tb.sv`` differs from the locked file in three places.
``start_run`` holds ``rst_n`` low until ``presetn`` has risen, because the
core's side of the APB request crossing has no reset, and a core that left
reset first could take an unknown request into ``QUOTA`` and ``CREDITS`` in
a four-state run. A stalled drain can be let through for a set number of
pages, which the bench counts by the last beats taken at the pins
(``drain_window``). The ``long_packet`` run ends with one more case.

The added case truncates a forwarded packet at every depth of the log, on
every port, and works through the pins alone. ``QUOTA`` is first written to
255 on every port, because the case starts packets while a port holds more
than 96 pages. With the drain stalled, every port queues 126 pages with a
9,216-byte packet and one of 54 pages, and two short packets take the last
two pages. Each of them is truncated at its fifth segment, since its first
page is then full and no page is free. The drain takes the first abort
request with the queued pages ahead of it, and the second request waits in
the commit unit, so the commit unit requests no further abort until the
drain runs again. Every later truncated forwarded packet therefore keeps its
entry, and the next start takes the lowest free entry above it.

The rest of the case runs in groups. The bench lets the drain through for
as many pages as the next group has packets, and the group's packets of 129
to 160 bytes then start on channels 0 to 7, each sending a segment every
eight cycles, so that all of them take one of the freed pages before the
first fills its page. Seven groups of eight and one of five fill entries 0
to 60. One packet of each group is forwarded one cycle before its
truncating segment and the others on their first page, and a verdict that
misses its planned cycle fails the run. Two such late verdicts in a row
would stall the input, because each truncation event then waits in the end
queue for its verdict. A packet needs three free entries for its later
segments, so no more than 61 truncated packets can be held this way. Three
9,217-byte packets therefore start last, in consecutive cycles, in entries
61 to 63, which the log chose at the start before each of them. The drain
then runs, the aborts are requested in entry order as the queued pages
leave, and the three long packets go on once entries are free and are
truncated past 9,216 bytes.

The probe described above, bound into a build of this bench, counted 528
abort requests in this case at each period, 66 on every port. Each of the
64 entries was requested once by a packet truncated there, and entries 0
and 2 once more by the first two packets. No other term of the entry's
gate was true in any of them. Port 3's entry 28 was requested at cycle
8,818 at 0.800 ns and 8,698 at 0.889 ns. ``long_packet`` takes 13,242
cycles at 0.800 ns and 12,692 at 0.889 ns, against 9,667 and 9,194 with
the locked bench.

``make bench-proposed`` builds the bench as ``make bench`` builds the locked
one, with the same models and threads, and writes the logs to
``build/bench_proposed/logs``. Every run passed on the current RTL at both
clock periods, and the workload run gave 200.95 Gb/s at 0.800 ns and 200.96
Gb/s at 0.889 ns with a commit latency of 9 cycles. The two benches were run
in turn on the same machine with ``BENCH_THREADS=4``, each pair back to
back, while another long job ran on it. The table gives the twelve run
times added up.

========== ======== ======== ========== =============================
Period     Locked   Proposed Difference ``long_packet``, locked and
                                        proposed
========== ======== ======== ========== =============================
0.800 ns   34.32 s  39.99 s  5.67 s     2.33 s, 3.40 s
0.889 ns   32.87 s  36.77 s  3.90 s     2.18 s, 3.11 s
0.800 ns   34.43 s  34.61 s  0.18 s     2.16 s, 2.99 s
0.889 ns   30.95 s  32.91 s  1.96 s     1.90 s, 2.76 s
0.800 ns   32.35 s  35.92 s  3.57 s     2.16 s, 2.83 s
0.800 ns   33.54 s  36.86 s  3.32 s     2.00 s, 3.71 s
========== ======== ======== ========== =============================

On average the proposed bench took 3.2 s more at 0.800 ns and 2.9 s more at
0.889 ns. ``long_packet`` accounts for 1.1 and 0.9 s of that, and the other
eleven runs, whose stimulus is the locked bench's, for the rest. Single
pairs differ by several seconds with the load on the machine. Before the
added case, the proposed bench took 31.3 and 31.1 s under ``make`` against
30.0 and 31.0 s, and 23.1 and 23.9 s in sign-off's own build against 22.8
and 24.5 s.

Survivors against the proposed bench
""""""""""""""""""""""""""""""""""""

``scripts/bench_mutants.py`` remakes each survivor as a text edit of a
copy of its file under ``build/bench_mutants``, as described above, and
builds the bench around the copy. The table gives the first run and
message with the proposed bench. Mutants 12, 7 and 19 fail all twelve runs
with the same check (the page or word named changes with the run), and 24,
27 and 98 pass all twelve. At 0.800 ns mutant 95 fails ``long_packet``
alone.

====== ========= ============================= ==================================================
Mutant Level     Caught by                     Run and message
====== ========= ============================= ==================================================
12     partition clock pins                    ``workload`` at the first clock edge:
                                               ``ERROR ibw_tb.dut.u_port0.u_chain.u_memory_checks:
                                               write clock pin rose while clk was low``
24     partition none                          no test can catch it, see below
27     partition none                          no test can catch it, see below
98     partition none                          no test can catch it, see below
7      top       the locked partition check    ``workload``: ``ERROR ibw_tb.dut.u_port3.u_checks:
                                               page 5 slot 0 slice 2 written while it is open in
                                               the drain``
19     top       reads and writes at the pins  ``workload``: ``ERROR
                                               ibw_tb.dut.u_port4.u_chain.u_memory_checks: word 4
                                               read and written in one cycle at the macro pins``
95     top       aborts at every depth in      ``long_packet``: ``ERROR cycle 8824: port 3 abort
                 ``long_packet``               beat for tag 68 channel 4 matches no truncated
                                               forwarded packet`` (cycle 8704 at 0.889 ns)
====== ========= ============================= ==================================================

With the locked bench, built as ``make bench`` builds it, all twelve runs
passed with every survivor but 7, which the partition check stopped in all
twelve. Built without ``tb/ibw_port_checks.sv``, as sign-off runs it, the
locked bench passed all twelve runs with all six survivors. Mutant 95
passed all twelve runs of the locked bench at 0.800 ns and failed
``truncation`` at 0.889 ns (Release 3.0 draw at 800 ps).

Mutants 7, 12 and 19 change nothing that a pin shows, for the reasons given
above, so a bound check is the only test that finds them. Mutant 95 repeats
an abort beat at the pins, so the added case finds it without a bound check.
Mutants 24, 27 and 98 are not caught by any test, bound checks included.

- Mutant 24 changes a reset value that no logic reads before a start loads
  it. The equivalence checker, run as for the release proof from a reset
  with the mutant's netlist against the RTL (``make equivalence-mutants``),
  gave no answer in 1,091 s at ``scan_mode`` 0 and in 1,096 s at 1, so this
  rests on the reading of the RTL above.
- Mutant 27 changes a log field that nothing reads. The last-page field
  that a forward verdict writes for an open packet on its first page is
  already stale in the RTL, because ``previous`` then holds a page of an
  earlier packet, and no walk fetches it. The equivalence checker found a
  difference in 46 s at bit 25 of the log macro's write data, which is bit
  4 of that field. A check could catch the mutant only by requiring one
  particular stale value.
- Mutant 98 moves beats of two open pages past each other. The order of
  beats of different pages and the drain latency are free (Interface
  specification, Drain), so a test that caught the mutant would also
  reject a correct design.

Sign-off figures
""""""""""""""""

Copies of ``designs/ibw_top.json`` and ``designs/ibw_port.json`` whose bench
names the four proposed files (``designs/ibw_top_proposed.json``,
``designs/ibw_port_proposed.json``), and of ``signoff/ibw_top.toml`` and
``signoff/ibw_port.toml`` that name them (``signoff/*_proposed.toml``), were
run with ``--only design,bench,coverage,mutants``. Sign-off does not accept
the proposed bench. Its design check failed at both levels with::

    fail bench/inside: 3 places where the bench reaches inside the design:
    tests/bench_proposed/ibw_port_checks.sv:55 bind ibw_port,
    tests/bench_proposed/ibw_memory_checks.sv:45 bind ibw_sram_chain,
    tests/bench_proposed/ibw_memory_checks.sv:56 bind ibw_sram_log

Its mutant check simulates a netlist flattened from the RTL, in which the
bound modules do not exist. At the top the binds attached to nothing, so
mutants 7 and 19 survived as they do with the locked bench. At the
partition the bench did not build, and the check ended with::

    ERROR mutants      0 of 1 items passed, 26 s
            error run: the bench does not build: %Error:
            tests/bench_proposed/ibw_port_checks.sv:59:17: Can't find
            definition of scope/variable: 'u_pool'

Sign-off can therefore credit none of the bound checks, and its figures for
the proposed bench are those of the locked bench. The kills are shown by
hand instead. These runs were made before ``long_packet`` gained its added
case.

========================== ============== ============== ============== ==============
Figure                     Locked, 2.0    Locked, again  Proposed       Proposed, by
                           release                                      hand
========================== ============== ============== ============== ==============
partition mutants, all     27 of 30       27 of 30       no figure      survivors 12
                                                                        caught, 24,
                                                                        27, 98 not
partition mutants, control 19 of 20       19 of 20       no figure      98 not caught
top mutants, all           28 of 30       28 of 30       28 of 30       survivors 7
                                                                        and 19 caught
top mutants, control       20 of 20       20 of 20       20 of 20       none survived
partition lines, branches  99.8%, 99.6%   99.8%, 99.6%   99.8%, 99.6%
top lines, branches        100%, 100%     100%, 100%     100%, 100%
========================== ============== ============== ============== ==============

The columns come from these runs.

====================== ============================================================ ===========================
Column                 Command                                                      Output
====================== ============================================================ ===========================
Locked, 2.0 release    ``signoff run signoff/ibw_port.toml --release`` and          ``runs/release_2_0.rst``
                       ``signoff run signoff/ibw_top.toml --release`` at 484d3b1
Locked, again          ``signoff run signoff/ibw_port.toml -j 3 --only              ``build/signoff/locked_port``,
                       design,bench,coverage,mutants --out                          ``build/signoff/locked_top``
                       build/signoff/locked_port``, and the same for ``ibw_top``
Proposed               ``signoff run signoff/ibw_port_proposed.toml -j 3 --only     ``build/signoff/proposed_port``,
                       design,bench,coverage,mutants --out                          ``build/signoff/proposed_top``
                       build/signoff/proposed_port``, and the same for ``ibw_top``
Proposed, by hand      ``make bench-proposed-mutants`` and                          ``build/bench_mutants``
                       ``make bench-mutants-survey SURVEY_BENCH=proposed``
====================== ============================================================ ===========================

The second run of the locked bench drew the same mutants as the release run
and left the same survivors. The partition's coverage misses only the
fourth event code (``ibw_port_commit.sv:369``), which the top's
configuration excludes and the partition's does not.

Targets
"""""""

=================================== =====================================================
Target                              Result
=================================== =====================================================
``bench-proposed``                  the twelve runs of the proposed bench on the RTL
``bench-proposed-mutants``          each survivor in a copy under ``build/``: 12, 7 and
                                    19 must fail ``workload`` with their check's
                                    message, 95 must fail ``long_packet`` with the
                                    scoreboard's, and 24, 27 and 98 must pass every
                                    run (about 10 minutes)
``bench-mutants-survey``            every run on each survivor, with the bench named by
                                    ``SURVEY_BENCH``: ``proposed``, ``locked`` (as
                                    ``make bench`` builds it) or ``pins`` (without the
                                    bound check, as sign-off runs it)
``bench-proposed-four-state``       the twelve runs in the four-state simulator
``equivalence-mutants``             the proofs of mutants 24 and 27 against the RTL
                                    (about 40 minutes, three threads)
=================================== =====================================================

``make bench-four-state`` fails every run on the current RTL with the
locked bench, and so did the proposed bench before its ``start_run`` waited
for ``presetn`` (Four-state runs). With the wait, ``make
bench-proposed-four-state`` passed all twelve runs at 0.800 ns, and
``long_packet`` took 13,242 cycles as in two states.

Runs
----

Each run is selected by ``+test=NAME``. The random run is used twice, with
``+seed=1`` and ``+seed=2``.

============= ================================================================ ==================
Run           What the run does                                                Covers
============= ================================================================ ==================
workload      All eight ports receive 160- and 161-byte packets at 201 Gb/s     R5, R6, R11, R12
              with up to three channels interleaved, one packet in eight
              dropped, verdicts within 320 cycles and a quarter of them
              before the packet's end. Any local drop fails the run. A quiet
              phase then sends isolated packets of 32 to 9,216 bytes with
              verdicts before and after their ends to measure the commit
              latency.
core_reset    Traffic on every port and a core reset in mid-traffic with        R7, R8, R9,
              ``scan_mode`` high and ``scan_en`` low, after which the run       Resets, Test
              returns to functional mode. The even ports then hold seven        mode
              forwarded packets and a 9,217-byte packet forwarded before its
              truncation behind a stalled drain, so that its abort beat
              waits, and drop a start at the quota. The odd ports carry
              traffic. Every port has drop verdicts and a stray verdict, and
              every drop reason is counted. ``rst_n`` then falls for 160
              cycles at a nonzero tag with credits in flight, while a read
              of ``QUOTA`` waits for the core. A verdict during reset and one
              in the first cycle after it are discarded and not counted. An
              APB access during reset ends with PSLVERR, and the access in
              the first ``pclk`` cycle after the rise either fails with no
              effect or is served. Registers read their reset values, traffic
              restarts with tags from 0, and the even ports fill their quota
              of 96 pages again before a start is dropped, which a page left
              held by the reset would prevent. The counters read at the end
              count only what followed the reset.
apb_reset     Traffic on every port while ``presetn`` falls in the wait states  Resets
              of a write and later of a read. The access in the first ``pclk``
              cycle after each rise is served. The abandoned write lands or
              not, and no other register changes.
registers     Reset values of ``QUOTA``, ``PAGES`` and ``CREDITS``. The        Registers,
              counters count from zero, so the reads at the end of the run     Credits,
              check their reset values. PSLVERR for unmapped and misaligned    Quota drop,
              addresses and for writes to read-only registers, bits 7:0 of     Verdicts
              ``QUOTA`` and ``CREDITS``. Three credits allow exactly three
              descriptors. Quota 0 drops 68 starts on every port, more than
              the log has entries, with forward and drop verdicts, so that a
              port takes them all only if each verdict releases its entry. A
              start is dropped exactly at the quota, and a quota of 255 acts
              as 128. Stray verdicts for an unused tag on every port, a
              decided packet, an open decided packet and the wrong port, and
              drop verdicts of every reason.
              Last, on every port and at every depth of the log from 0 to 55
              entries, a stray verdict names the tag of the next start three
              cycles before that start. Credits are withheld, so that each
              forwarded packet stays in the log, and ``STRAY`` counts 62 of
              these on every port.
same_cycle    On every port, forward and drop verdicts from three cycles        R3, R4, Rules
              before to three after a packet's ending segment, page-closing     where requests
              segment and first segment of a new page, and in the cycle of a    meet
              one-segment packet. Back-to-back packets of one channel. Two
              packets of one port, and of two ports, ready to send in the
              same cycle. On every port in turn, one-segment packets every
              cycle on two channels with a forward verdict every cycle. A
              verdict that misses its planned cycle fails the run.
log_full      Credits withheld for 400 cycles while single-page packets are     R1, R4, second
              forwarded on every port until each log fills. Then a 1,518-byte   round case 3,
              packet on port 0 is kept open among short packets on the other    Test mode
              channels while the log fills. Every start gets its verdict and
              everything drains when credits return. On every port at once,
              the log fills with one-segment packets under withheld credits,
              and credits then return one a cycle, with starts offered every
              cycle, until every entry has been freed and refilled twice. The
              merge serves the ports in turn, so each credit frees one entry
              of one port, and verdicts 4 to 40 cycles after each end mix the
              order in which entries free. Two ports at a time, a drop verdict
              waits behind the drop walk of a 9,216-byte packet while packets
              with late verdicts fill the log, and every channel holds an open
              forwarded 1,518-byte packet while the log is full of ended
              packets awaiting verdicts. Each of these cases fails the run if
              the port never waited for an entry.
              Then, with credits withheld, packets start in pairs on every
              port. The later of each pair is forwarded and stays in the log,
              and the earlier is dropped by the port's last verdict before the
              next pair starts, so that a start follows the release of an
              entry with no verdict between at every depth from 0 to 53
              entries. Last, every port in turn is offered one-segment packets
              every cycle with no verdict and must take exactly 64 starts
              before it waits. This runs first in test mode with ``scan_en``
              low and verdicts in start order, and then in functional mode
              with the newest packet forwarded first, so the counters read at
              the end have seen a stretch of test mode.
              After the functional fill, a second verdict for each of its
              packets, which held every entry of their port's log, is counted
              as stray.
drain_stall   A hundred forwarded single-page packets are held by a stalled     R2, second
              drain on every port, so that log entries are reused (``PAGES``    round cases 2
              reads 100). Short packets commit while the walker hands over a    and 5
              9,216-byte packet. A forward and a drop arrive for open packets
              while the walker is busy. On every port, a packet of ten
              segments sent every other cycle is forwarded after its ninth
              segment while the walker frees a dropped 9,216-byte packet, and
              ends before its own walk can start.
long_packet   9,216-byte packets with early and late verdicts, and a           R5, R10, second
              9,217-byte packet forwarded after the truncation. Port 3 runs    round case 4,
              out of pages after the cut-through of a forwarded packet began,  Test mode
              with 124 pages held by the stalled drain. On every port, a
              packet of channel 2 is forwarded on its first page while a
              9,472-byte packet of channel 0 discards its segments after the
              truncation. Last, in test mode with ``scan_en`` low, every port
              carries two 9,217-byte packets on channels 0 and 4, forwarded on
              their first pages and sent a segment every other cycle,
              interleaved. The drain stops before they overflow and restarts
              40 cycles after, so that the second packet's abort is requested
              while the first abort beat still waits.
interleave    Every channel of ports 0 and 4 carries 1,518-byte packets at      R11, second
              201 Gb/s with no local drop. A 9,216-byte packet stays open on    round case 1
              channel 0 of ports 0 and 3 while the tags wrap under short
              packets on the other channels.
truncation    On every port at once. Rounds fill the pool with forwarded        R10, No-buffer
              packets under a stalled drain, leaving 1 to 4 pages free, and     drop, Quota
              then send a packet that needs more. Its forward or drop verdict   drop
              comes in the cycle of its first segment, one to four cycles
              before the segment that would overflow, in the same cycle or
              after it. Packets that send a segment every two or three cycles
              get the verdict between the segment that fills the last page
              and the one that overflows. Five rounds run every variant
              twice, and a sixth forwards every port's packet one cycle
              before the overflow with 2 to 4 pages free. A verdict that
              misses its planned cycle fails the run. The last round fills
              all 128 pages, so the next start is a quota drop. Six more
              rounds send packets of 9,217 to 9,417 bytes, forwarded early,
              dropped early or forwarded after the truncation, behind 5 to 37
              short dropped packets that hold log entries, so that each port's
              long packet starts at six depths of the log, with the drain
              stopped for their last pages and more starts before the
              truncation and while the abort beat waits.
random        Random lengths of 1 to 2,000 bytes on every port, a quarter       all rules above
              dropped, drain backpressure, random verdict timing and stray
              verdicts.
============= ================================================================ ==================

R13 and R14 concern the clock tree and cell counts and are not covered by
simulation. The directed tests of the Murphi models are listed with the runs
that cover them in the protocol models document (Directed tests).

Patched bench
-------------

The locked bench stays as it is, and the later checks are patches in
``bench/``, applied in the order that ``mk/patched.mk`` lists them to a
copy of the sources (``make patched-source``, ``build/patched/source``). Sign-off, ``make
bench-patched`` and ``make model-bench-patched`` read that copy. The
sign-off bench takes at most twelve runs, so the added tests run inside
four of the existing runs: after a run's own end checks, the run resets the
core, starts the added test from a cleared scoreboard and ends with that
test's end checks. Each also runs alone under its own ``+test`` name.

=================== =============== =====================================================
Patch               Run             Checks
=================== =============== =====================================================
``revision.patch``  registers       ``REVISION`` reads 0x301 and refuses writes,
                                    ``SCRATCH`` keeps bits 7:0 through accesses to
                                    other addresses and an APB reset, an abandoned
                                    write may land, and a core reset clears it, with
                                    accesses during the core reset refused
``verdict_drain``   same_cycle,     ``early_verdict``: on every port, forward and drop
``.patch``          then            verdicts for the tag of the next start one, two and
                    early_verdict   three cycles before the start, each after a core
                                    reset, so that every port's first start takes tag
                                    0. ``STRAY`` is read before the packet's own
                                    verdict and must count the early one, and the
                                    packet must follow its own verdict (a forward
                                    sends the descriptor with the own payload). 48
                                    packets a lead, and 16 whose only verdict comes in
                                    the cycle of the start and must act on them. Then,
                                    at leads of one and two cycles with credits
                                    withheld, starts on every port that land at log
                                    depths 0 to 61, each followed by its own forward
                                    verdict, whose payload its descriptor must carry
``verdict_drain``   drain_stall,    ``drain_wait``: on port 2 with ``QUOTA`` at 128 and
``.patch``          then            the drain stalled, packets of 288 and 64 segments
                    drain_wait      queue 88 pages, then page V of a one-page packet.
                                    The drain then takes beats in a random 75% of
                                    cycles while 160-byte packets start on channels 3
                                    to 7 at the line rate, forwarded 20 cycles after
                                    their starts. The run fails if 256 or more other
                                    pages leave between V's verdict and V's page, or
                                    if V's page has not left within 4,000 cycles.
                                    Then on every port, with the drains stalled, 40
                                    one-page packets and two waiting ones, whose pages
                                    stand at index 20 of each bank, while every page
                                    that leaves is replaced at up to the line rate with
                                    the drains ready in half the cycles; each waiting
                                    page must leave before 256 other pages
``abort_order``     truncation,     ``abort_order``: on ports 0 to 3 with ``QUOTA`` at
``.patch``          then            128, a segment offered in every cycle on all eight
                    abort_order     channels for 6,000 cycles, packets of 1 to 9,216
                                    bytes, about a third forwarded one or two cycles
                                    after their start, 45% forwarded 3 to 280 cycles
                                    after it and a fifth dropped, each drain stalled
                                    for 100 to 1,500 cycles or ready in 30% to 90% of
                                    cycles. The scoreboard learns each truncation from
                                    the pins. A packet forwarded within two cycles of
                                    its start must send its abort beat ahead of every
                                    packet of its port whose truncating segment came 8
                                    or more cycles after its own, and every forwarded
                                    packet that sent pages must end with a descriptor
                                    or an abort beat
``abort_queue``     apb_reset,      ``abort_queue``: on all eight ports with ``QUOTA``
``.patch``          then            at 255, packets of four to six pages on every
                    abort_queue     channel, each forwarded one or two cycles after its
                                    start, in two rounds. The drains stall until the
                                    pools are full and are then ready in 20% to 40% of
                                    cycles for 1,800 cycles, so that each freed page
                                    goes to a packet that is truncated at its next page
                                    boundary, and the aborts wait until the log is
                                    full. Every forwarded packet that sent beats must
                                    end with exactly one descriptor or abort beat, the
                                    drop counters must match, every port must send more
                                    than 64 abort beats, and the number of one-segment
                                    starts that each port's log takes before its input
                                    waits must be the same after the traffic as after
                                    reset
=================== =============== =====================================================

``drain_wait`` queues 88 pages ahead of V, not the 122 of the case that
showed the fault, because with 122 the later packets run into the quota
and the pool, and the bench plans each packet's fate in advance. Its bound
of 256 pages is the run's own limit, since the pins do not show the bank of
a page. Both tests fail on the partition RTL before the repair (commit
f19bd77), each only on the fault it is written for: ``early_verdict`` read
``STRAY`` as 0 where 1 was expected and saw 16 of 32 descriptors at leads of
one and two cycles, and in ``drain_wait`` 626 other pages left ahead of V.
On the repaired RTL V left after the 85 pages queued ahead of it and none
of the later packets. The parts at every log depth and on every port were
added for the two survivors of the first release run's draws in the new
logic: the tag match's exclusion stuck off for one entry (tried at entries
0, 30, 60 and 61, each caught, the first by the earlier part) and the
drain's search start moved by 32 pages in one bank of ``u_port4`` (295
other pages left ahead of the waiting page in that bank, where the repaired
drain lets 38 to 43 go first). Entries 62 and 63 are out of reach, because
a start needs three free entries. ``drain_wait`` uses one seed.

``abort_order`` judges only packets forwarded on their first page, because
the abort of a packet forwarded later also waits for the walk of its
earlier pages, which the pins do not show. The truncating segment is the
first segment of the page after the last whole page sent, or of the page
after that one where the full page was freed, so the pins give each
truncation a window of two such cycles, and a pair counts only when the
windows lie 8 or more cycles apart. A forwarded packet that sent no page cannot be told at the
pins from one truncated at its start, so its missing abort beat would go
unseen; such packets are counted and bound only by ``NOBUF_DROPS``. On the
partition RTL of release 3.1, where the commit unit requested the lowest
abortable entry, the test failed in ``truncation`` with 37 aborts ahead of
11 earlier truncations, the worst a packet of port 2 that waited 3,929
cycles behind 8 later truncations, and alone with 16 (seeds 2 to 7: 26 to
59). On the repaired RTL it found no inversion in 159 pairs in
``truncation``, 115 alone, and 126 to 281 at seeds 2 to 7 and at 889 ps.

``abort_queue`` was added for two mutants of the abort queue's logic that
the other tests did not reach (Mutants, Draws of the abort repair). Every
port sends 95 to 119 abort beats, so every place of its 64-place queue is
written and the queue's pointers wrap, and a place that hands out a wrong
entry number leaves a forwarded packet without its abort beat. An entry
that is never released lowers the count of starts that the log takes with
the verdicts held back, which is 64 on every port after reset. In a copy of
the RTL with bit 1 of place 35 of ``u_port5``'s queue inverted on read (and
the queue's own assertion taken out, since sign-off's bench sees only the
pins), the test failed with a forwarded packet of port 5 that sent 4 beats
and neither a descriptor nor an abort beat, and port 5's log then took 56
starts. With the abort term of entry 28's state gate held off in
``u_port3``, port 3's log took 63 starts. The drop-counter check failed on
neither copy. The test starts at most 248 packets on a port, because a
forwarded packet that the pool drops before its first page shows nothing at
the pins and could be matched to a later packet of its tag and channel, and
entries 48 to 63 of a port are seldom or never aborted, because the input
waits while three entries are still free. About 200 to 250 of each port's
384 queue bits take both values, so a bit stuck at one value can still
escape. ``apb_reset`` grows from 6,517 to 20,367 cycles (2.0 to 5.1 s),
and ``truncation`` stays the longest run.

Resets behind clock gates
-------------------------

A gated bank with a reset value has its domain's reset in its gate's
enable, so that its gate is open while the reset is asserted. The spine's
banks with no reset branch take no reset term (Spine, Clock gating). They
are the APB slave's ``hold_*``, the register block's ``response_*``, the
merge's ``desc_data``, the descriptor queue entries and the verdict fan-out's
port registers. Their gates stay shut through a reset unless their own load
condition is true, so these banks keep their values from before it. The
queue entry at the write pointer is the exception. Its load condition does
not wait for the partition's valid bit, so it loads in every cycle of a
reset, as it did in release 1.1.

When the functional-mode reset of ``core_reset`` comes, the gated banks hold
state from the traffic before it, so a gate whose enable lacks the reset
term fails the run if it clocks the log entries' state flags, the drain's
page queue, the free-page bitmap, the tag counter, a drop counter, the
credit count or a ``QUOTA`` register. The other banks that reset hold
fields that are loaded before they are read, or read only with a valid bit
kept on ungated flip-flops, so their reset term changes no pin in two or
four states. The banks without a reset term are read in the same way, after
a load of their own. The test-mode reset comes first in the run. In test
mode with ``scan_en`` low the gates follow their enables, so that reset
also reaches the gated banks only through the reset term. In release 1.0
``scan_mode`` held every gate open there, which would have hidden a missing
term.

Figures
-------

The workload run prints two figures.

``FIGURE port_gbps X`` is the lowest per-port accepted line rate. For each
port it counts the bytes of every segment accepted in a window of 6,000 cycles
after 500 cycles of warm-up, adds 20 bytes for every start among them, and
divides by the window's length at the bench's clock period. The offered rate
is 201 Gb/s, and the MAC tile model can catch up on at most 104 bytes, two full
segments with their overhead, after cycles with ``segN_ready`` low. The requirement is 200 Gb/s.

``FIGURE commit_latency_cycles N`` is the longest latency of the quiet phase,
counted from the later of the verdict at ``verdict_data`` and the last
segment at ``segN_data`` to ``desc_valid``. Only one packet is in flight, the
queue manager has credit, and no other port has a descriptor waiting. The
requirement is 12 cycles.

The run also prints, for each port, the cycles in which ``segN_ready`` was low
with a segment offered, and the cycles in which the drain was idle with
``drainN_ready`` high while a forwarded page had been fully written and its
verdict given more than 16 cycles before. These observations do not depend on
the bank of a page, which the pins do not show.

Every run prints ``FIGURE cycles N``, its length in clock cycles.

Trace
-----

With ``+trace`` every run prints one line per event for the reference model.
The cycle is the number of the rising ``clk`` edge, counted from 0 at time 0,
at which the event is sampled. Numbers are decimal unless stated.

=============================================================================================== ==================================
Line                                                                                            Event
=============================================================================================== ==================================
``T <cycle> SEG <port> <start> <end> <channel> <bytes> <data, 64 hex>``                         segment transfer
``T <cycle> VERDICT <port> <tag> <drop> <reason> <payload, 8 hex>``                             verdict at the pins
``T <cycle> DRAIN <port> <tag> <channel> <page> <beat> <last> <bytes> <abort> <data, 64 hex>``  drain transfer
``T <cycle> DESC <port> <tag> <length> <channel> <payload, 8 hex>``                              descriptor
``T <cycle> RESET <value>``                                                                     ``rst_n`` sampled low (1) or high
                                                                                                (0) for the first time
``T <cycle> TESTMODE <value>``                                                                  ``scan_mode`` sampled high (1) or
                                                                                                low (0) after a change
``T <cycle> COUNTERS <port> <verdict drops> <quota drops> <no-buffer drops> <stray>``           counters read at the end of a run
=============================================================================================== ==================================

Verdicts are printed also while the core is in reset. A verdict in the same
cycle as ``RESET 0`` is the one in the first cycle after the rise.

Readings of the specification
-----------------------------

Where the interface specification leaves a choice, the bench accepts every
outcome that it allows.

- Outputs are judged from the fifth cycle after ``rst_n`` falls, since the
  logic enters reset within four cycles. Beats and descriptors in those
  cycles are ignored.
- In test mode the synchronizers are bypassed, so the bench does not hold
  ``segN_ready`` low in the first two cycles after ``rst_n`` rises and places
  no verdict in the first cycle after the rise.
- In test mode the synchronizers pass ``rst_n`` straight through, so the
  logic enters reset at the first edge that samples it low, and the outputs
  are judged from the next cycle.
- The drain outputs must not change from one idle cycle to the next while
  ``scan_en`` is low (Interface specification, Packet flow, Drain), because
  the output register's gate is closed while the drain is idle (Partition,
  Clock gating). The gate follows its enable in test mode too, so the bench
  judges this in test mode as in functional mode. The release 1.0 bench
  judged it in functional mode only, because ``scan_mode`` held the gate
  open.
- ``CREDITS`` is read only when every credit has returned, since during
  traffic it may give the live count.
- An APB access in the first ``pclk`` cycle after ``rst_n`` rises may end
  with PSLVERR and no effect, or be served. Accesses started five or more
  ``pclk`` cycles after the rise must be served.
- A verdict in the same cycle as a packet's start segment acts on that
  packet.
- A verdict in the same cycle as the segment that would overflow comes after
  the truncation.
- A start while the port holds all 128 pages is a quota drop, because a quota
  above 128 acts as 128.
- Leaving test mode in mid-traffic with ``scan_en`` low changes nothing at
  the pins, because the synchronized resets are high and the clock gates
  follow their enables in both modes.
- The drain data are compared over all 32 bytes, as written.

Four-state runs
---------------

In the four-state simulator every register starts unknown. The APB slave's
``request`` is cleared by the APB reset at the bench's third ``pclk`` edge
(23.3 ns), but the locked bench releases ``rst_n`` after 20 cycles, so the
core leaves reset at cycle 23 (18.8 ns at 800 ps) while ``request`` is
still unknown. The core's side of the crossing has no reset (the request
synchronizer and ``acknowledge`` in ``ibw_spine_regs``), and neither have
the held address, write flag and data. From cycle 23 to cycle 30
``serve`` is unknown, and with it the write enables of every ``QUOTA``
register and of ``CREDITS``. The quotas become unknown. The credit count's
gate passes an unknown edge in every one of those cycles, and the bank
takes its count-up branch each time, so ``CREDITS`` reads 24 instead of 16.

========================== ======================================================
First error                Runs
========================== ======================================================
partition check, cycle 31  workload, core_reset, apb_reset, interleave, log_full
partition check, cycle 34  long_packet, same_cycle
``CREDITS`` reads 24       drain_stall, truncation, random_1, random_2
unknown APB response       registers
========================== ======================================================

The partition check reports ``page 0 slot 0 slice 0 written while it is
free``. The other runs end with ``CREDITS at the end (020) reads 24
(00000018), expected 16`` or, in ``registers`` at cycle 117, with ``apb
access to 000 ended with an unknown response``.

In the workload run the first start segment of port 0 meets the unknown
quota at cycle 30. ``quota_limit_hit`` and the page-store write enable
become unknown, and the bound check, which takes an unknown enable as a
write, stops the run at the next edge. The runs that write ``QUOTA`` first
clear the quotas but keep the wrong credit count.

The design is not at fault. In silicon these flops hold 0 or 1, and
``acknowledge`` follows the synchronized request through the core reset,
so ``serve`` stays low until ``request`` rises, which needs ``apb_sel``.
The four-state simulator cannot see that the two are equal. With
``request`` alone forced to 0 at time 0, all twelve runs passed in the
four-state simulator. The two-state bench built with random start values
(``--x-initial unique``) passed all twelve runs for four seeds. In 16
seeds of the workload run no access was served from the core's reset
release to 40 ns, and the quotas and ``CREDITS`` kept their reset values.

An RTL change is not proposed. A reset of the core's synchronizer and
``acknowledge`` would serve a request that is still high when the core
leaves reset, with whatever address and data the held fields power up with.
In a trial with that reset, two of 64 seeds of the workload run served such
an access at 20 ns, refused only because its address was unmapped. A reset
of the held fields would arrive at the same ``pclk`` edge as that of
``request``, and would let an APB reset change them under a crossing still
in flight. The proposed bench instead holds ``rst_n`` low until ``presetn``
has risen, which the APB master does at the edge at which the APB reset
clears ``request``, and starts a test five ``pclk`` cycles after the rise,
because the APB side refuses accesses for up to four.

``make check-xstate`` does not see this case. It holds both resets for 64
cycles, so ``request`` is cleared long before the core leaves reset, and
its idle outputs do not depend on ``QUOTA`` or ``CREDITS``. Run with
``+reset_cycles=20`` it still passes, with every quota unknown and
``CREDITS`` at 24.

Running
-------

``make bench`` builds the bench in Verilator and runs every run from the
project root, printing each run's time. ``make bench-four-state`` runs the same
runs in the four-state simulator. Logs are kept under ``build/bench``.
