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
                                                        partition branch                           (7.0 ps at SS, 4.9 ps at FF)
R14   The locked cell counts are twice the     medium   No change: the locked count is a ceiling.  first synthesis (25,150 cells
      estimates                                         ``CONTEXTS`` was set from the count        at 16 contexts, 23,153 at 8)
===== ======================================== ======== ========================================== ==============================

The tap spread of R13 is that of the release run of commit daeedca
(Release 1.0), and R14's recount with clock gates is in the synthesis
record.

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

Clock gating review
-------------------

The clock gating plan (Specification, Clocks and resets, and the Clock
gating sections of the Partition and Spine chapters) was reviewed by a
reviewer who had no part in it and read only the requirements, the plan and
those sections. Each case below was worked through cycle by cycle. Cases
that held need no fix and are kept with the test that shows them.

===== ======================================== ======== ========================================== ==============================
Case  Case                                     Severity Result and fix                             Covered by
===== ======================================== ======== ========================================== ==============================
G1    Power-up with ``rst_n`` low: the         --       Holds. Every enable is the load condition  ``make check-xstate`` (no
      synchronized reset is unknown for two             or the reset, so the gates pass the reset  control output unknown after
      edges, then low                                   from the first known reset cycle           reset, four-state)
G2    A core reset pulse shorter than one      medium   Breaks: some of the nine synchronizers     bench ``core_reset``; the
      ``clk`` period reaches some                       miss it and their partition keeps its      minimum is stated in the
      synchronizers and not others                      tags. ``rst_n`` must stay low for four     Interface specification,
                                                        ``clk`` cycles with the clock running      Clocks, and the integration
                                                                                                   notes
G3    A segment, verdict and APB access in     --       Holds. ``segN_ready`` is low in that       bench ``core_reset``
      the first cycle after the core reset              cycle, the verdict is discarded as
      ends                                              specified, and the access is refused
G4    An access in the first cycle after       --       Holds. The hold registers keep their load  bench ``apb_reset``
      ``presetn`` rises                                 condition and the access is taken up in
                                                        its access phase
G5    ``seg_valid`` in the enable of the       low      Holds. The gate's enable pin is a timed    sign-off ``slack`` at SS in
      segment register's gate                           endpoint of the segment inputs' budget     functional mode
G6    ``drain_ready`` in the enables of the    medium   Fixed. The output register's and skid      sign-off ``slack``; bench
      drain's output register and skid                  buffer's gates open while the read         ``drain_stall`` (ready held
      buffer gates, and an output gate open             register, skid buffer or output register   low and released)
      in every idle cycle                               holds a beat, and ``drain_ready`` enters
                                                        only their load conditions
G7    ``desc_credit`` in a gate enable         --       Holds. The credit is registered at the     bench ``registers``,
                                                        east edge first                            ``log_full``
G8    With ``scan_mode`` holding every gate    medium   Fixed in release 1.1 by an ECO: every      scan capture test on the routed
      open in capture, no scan pattern                  gate's test enable is ``scan_en``, so the  netlists of both levels (``make
      observes a gate's enable                          gates follow their enables in capture.     check-capture-ibw_port
                                                        Banks keep their load condition in their   check-capture-ibw_top``), which
                                                        own logic, so most gates left open change  fails on the netlists of release
                                                        no captured value: the patterns observe 5  1.0 (Checks, Scan capture)
                                                        of 166 gates in a partition and none of
                                                        the spine's 101, and see 56 and 81 open
                                                        for a flop that changes
G9    Gated leaves clocked later than free     medium   Fixed in the layout. Each gate is placed   ``make clock-latency`` (skew
      flops, which costs hold between them              among its flops, the partition's tree      to every flop of both levels)
                                                        balances gated and free branches, and the  and sign-off ``slack`` at FF
                                                        spine's gated trees are built before its
                                                        tap trees, which then balance against
                                                        them
G10   A write and a read of one entry in the   --       Holds. A gated edge is the same edge as a  bench ``same_cycle``
      same cycle                                        free one, and each load condition stays
                                                        in the register's logic
G11   An APB access served while the core      --       Holds. The response registers have no      bench ``registers``,
      enters reset                                      reset value and keep their load            ``core_reset``
                                                        condition, so the served response stands
G12   The reset synchronizer's bypass in       --       Holds. In shift ``scan_en`` holds every    scan shift simulation; bench
      ``scan_mode``                                     gate open, and in capture and test mode    ``core_reset`` in test mode
                                                        the reset reaches every gated bank
                                                        through the reset term of its enable
G13   A glitch on a gated clock                --       Holds. The gates are latch-based and       sign-off ``slack`` (gating
                                                        every enable comes from the gate's own     checks)
                                                        clock domain
G14   The Specification said a gated bank      low      Fixed. The Specification now says every    review of the chapters
      loads on every gated edge, while the              bank keeps its load condition. The
      chapters keep the load condition, and             context slots and modes and the walker's
      two small banks had no stated reason              last page are named as smaller than a bank
G15   The share of gated flops says nothing    low      Kept as a count. The power saved is        sign-off ``power`` on the
      about how often they are clocked                  measured instead                           workload, before and after
                                                                                                   gating (power record)
===== ======================================== ======== ========================================== ==============================

Release 2.0 review
------------------

The plan of release 2.0 (Design review of the plan, Release 2.0 plan: area
and power recovery) was read against the requirements and the project as
released in 1.1, for faults in ordinary operation, in mode changes and
against the budgets. Each case below held for the plan as first written,
and release 2.0 carries its fix. The results follow the table.

===== ======================================== ======== ========================================== ==============================
Case  Failing case                             Severity Fix                                        Covered by
===== ======================================== ======== ========================================== ==============================
A1    The top's port buffers on the segment    high     The buffers stay, sized for the hold they  top sign-off ``electrical``
      and drain nets cannot be removed. With            carry, and are not an area lever           and hold at FF on the segment
      plain wires from die pin to partition                                                        inputs
      pin, sign-off's electrical check fails
      at 4,440 ports and the segment inputs
      miss hold at FF by 5.1 ps (Port buffers
      in the top's margins)
A2    Spine banks with no reset branch load    high     The reset term is taken out of those       equivalence of 2.0 to 1.1 by
      through reset once their hold goes.               gates' enables before their hold is        ``make equivalence-release``,
      ``response_*``, ``desc_data``,                    dropped. R7 stays for every bank that      proved register by register
      ``hold_*`` and the queue and verdict              resets (Spine, Clock gating)               with each clock gate taken as
      entries have gates enabled by the reset                                                      its bank's load enable
      (R7) and no reset branch. Without the
      hold a core reset during an APB read
      rewrites ``response_*`` while ``pclk``
      samples them, and ``desc_data`` moves
      during every reset
A3    The partition's 20 ps hold margin is not medium   Both changes are measured for each path    partition sign-off hold and
      a timer gap. It covers the partition              group, and the margin is lowered only      flat hold at FF on the segment
      timed alone against timed flat, and               where the measurements allow. The segment  inputs
      about 10 ps that the segment inputs lose          inputs keep theirs
      from global to detailed routing. Cut to
      one measured timer gap, the segment
      inputs go negative
A4    ``scan_en`` timed on ``clk`` alone would medium   ``scan_en`` has an input delay on each     top shift-mode setup and hold
      make false crossings in the top. It               shift clock that it reaches and is taken   on the SE and TE pins of both
      reaches the APB slave's chain and its             out of the crossing bounds with a reason.  clocks
      two ``pclk`` gates, so with an input              Its hold checks stay
      delay on ``clk`` only those endpoints
      fall under the ``clk`` to ``pclk``
      bounds. Shift setup fails by about
      3.5 ns and their hold check is lost
A5    A missed reduction goal would block the  medium   A goal missed after three well-founded     the release run's ``goals``
      release. Goals left pending fail the              attempts stays pending, and 2.0 is not     and ``lock``
      release bars, and a stronger bench                released until it is met or the bench is
      beside the locked one does not count at           replaced. Release 1.1 stays the project's
      a release                                         release meanwhile
===== ======================================== ======== ========================================== ==============================

The release run of 2.0 at commit 484d3b1 (Release 2.0 runs) gave these
results:

===== ==========================================================================
Case  Result of the release 2.0 run
===== ==========================================================================
A1    Top sign-off passed ``electrical`` and hold at every corner, +13.8 ps
      at FF over all endpoints, the segment inputs among them. Flat hold of
      the tile +11.87 ps at FF. The port buffers stayed.
A2    ``make equivalence-release`` proved every job equal to release 1.1
      (partition 31 s and 21 s at ``scan_mode`` 0 and 1, top 88 s and
      15 s), the core reset jobs included, and found the planted difference.
A3    Partition sign-off hold +11.6 ps at FF and flat hold +11.87 ps at FF.
      The segment inputs kept their 20 ps repair target. The margins were not
      measured again on the 2.0 layout.
A4    Top sign-off passed the shift mode's setup and hold at every corner.
      Flat shift setup +127.89 ps at SS and hold +11.87 ps at FF.
A5    ``goals`` 7 of 7 and ``lock`` passed at the release bars, so no goal
      was left pending and 2.0 was released.
===== ==========================================================================

Release 3.0 review
------------------

The plan of release 3.0 (Design review of the plan, Release 3.0 plan: 1.25
GHz speed grade with spare cells) was read once against the requirements,
the locked limits and the project as released in 2.0. Each case below held
for the plan as first written, and release 3.0 carries its fix. Each case
is closed only by the release run of 3.0.

===== ======================================== ======== ========================================== ==============================
Case  Failing case                             Severity Fix                                        Covered by
===== ======================================== ======== ========================================== ==============================
B1    Spare flops kept off the chains with a   high     The spare flops are clocked from ``clk``,  floorplan checks of both levels
      tied clock fail the project's own                 carry the prefix ``spare_`` and join the   with an unchained flop with and
      checks. The floorplan check fails on a            chains with their data input tied, with    without the prefix, flat
      flop on no chain, and a flop with its             no exemption from the chain rule           timing, sign-off
      clock tied low is the flat timing                                                            ``constrained``, ``equiv`` and
      check's planted fault                                                                        ``rtl``
B2    A 30 um spare spread over the whole top  high     At the top the spread rule covers the      the spare cell check and the
      conflicts with the margin rows, which             spine's strip only, and the margin rows    top's floorplan check on the
      hold port buffers alone                           take no spares                             routed top, each with its bad
                                                                                                   case
B3    The period is written in more places     medium   Every period-tied figure moved: the        ``make flat-timing-bad`` on the
      than ``create_clock``: the flat timing            reset and APB bounds with their reasons,   3.0 constraints, sign-off
      check's bad case, the reset and APB               a bad case that cuts 200 ps from any       ``exceptions``, the bench's
      bounds, the design files' clocks and              period, the design files' clocks and       runs and power at 0.800 ns
      the bench's period                                ``+period_ns=0.800`` in every bench run
B4    Port-register skew has about 3 ps of     medium   Port skew is tracked on every trial and    sign-off ``clocks`` at SS, TT
      room at 800 ps (limit 40 ps)                      the port registers get no useful skew      and FF on the trials and the
                                                                                                   release run
B5    A cycle-moving RTL change breaks the     medium   No RTL change was needed, and ``make       ``make equivalence-release``
      drop-in and the locked bench's mutant             equivalence-release`` proves the RTL       against 2.0's RTL with its
      bar                                               equal to release 2.0's (commit 484d3b1)    planted difference, sign-off
                                                                                                   ``mutants`` and ``coverage``
===== ======================================== ======== ========================================== ==============================

The release run of commit 4b79d31 (Release 3.0 runs) gave these results,
the same as the record run's.

===== ==========================================================================
Case  Result of the 3.0 release run
===== ==========================================================================
B1    Both floorplan checks passed (55 and 75 items). Sign-off
      ``constrained``, ``equiv`` and ``rtl`` passed at both levels, and the
      flat timing of the tile passed in both modes with the spare flops on
      the chains. On the same build after the run, the floorplan checks
      refused an unchained flop with and without the spare prefix at both
      levels.
B2    The spare cell check passed at both levels (490 cells, 1.46%, every
      cell within 21.9 um in the partition; 323 cells in the strip, 23.7 um)
      and failed on both bad layouts. On the same build after the run, the
      top's floorplan check refused a spare cell moved into a margin row.
B3    ``make flat-timing-bad`` cut 200 ps from the 800 ps of the constraints
      and failed as planned; sign-off ``exceptions`` passed at both levels;
      the bench's twelve runs and the power ran at 0.800 ns.
B4    Sign-off ``clocks`` passed: port skew 12.3, 7.3 and 10.3 ps in the
      partition and 18.0, 12.2 and 11.3 ps in the top at SS, TT and FF. A
      first record run had failed it at 42.1 ps at FF before the clock
      tree's clusters were widened.
B5    No RTL change. ``make equivalence-release`` proved every job equal to
      release 2.0's RTL and found the planted difference; ``mutants`` and
      ``coverage`` passed at both levels.
===== ==========================================================================


Release 3.1 plan
----------------

The plan of release 3.1, the ``REVISION`` and ``SCRATCH`` registers as a
metal-only change of the routed 3.0 top, was reviewed against the project
as it stood at release 3.0.

===== ======================================== ======== ========================================== ==============================
Case  Failing case                             Severity Fix                                        Covered by
===== ======================================== ======== ========================================== ==============================
C1    The ECO stage of 3.0 unwires each edited high     A routing step of 3.1's own: every         sign-off ``frozen`` with M6,
      net and routes the whole top on M2 to             untouched net made special with its        V6 and M7 and ``clock_tree``;
      M7, so the router moves clock trunks              shapes, the changed nets routed on M2 to   router violations, DRC and
      and straps on the held layers                     M5 and spliced into the edited DEF         antennas of the load step;
                                                                                                   ``htree-taps-routed-revision``
                                                                                                   and ``clock-latency`` on the
                                                                                                   ECO'd top
C2    The equivalence checker cannot take the  high     Both tops inside one wrapper that keeps    ``make equivalence-release``
      assumption that no access names 0x300             accesses off 0x300 and 0x304, proved       and its bad twin, with run
      or 0x304, and the register-paired proof           from reset at ``scan_mode`` 0 and 1; the   times
      differs when ``hold_addr`` holds one              run without the wrapper and a planted
                                                        difference at 0x308 must fail
C3    The change does not fit the spares       medium   Change 3.0's routed nets and share one     ``runs/eco_revision.rst``
      beside the register block, and copied             decode; the script lists gates by kind     (counts and distances); sign-off
      fan-in cones would copy the read                  against free spares and stops on a         ``slack`` and ``electrical``
      multiplexer                                       shortfall; the new paths are timed before  on the ECO'd top
                                                        the edit. The decode is registered, since
                                                        the spares could not hold it within the
                                                        crossing's bound in series with the read
                                                        path
C4    The spare check's bad case plants on a   medium   Each fault on a spare off the used list,   ``make check-spares-ibw_top``
      spare that the ECO may use                        and the case of a used spare missing from  and its bad twin on the ECO'd
                                                        the list                                   DEF
C5    Two top configurations share one name,   medium   ``make signoff`` runs the ECO              ``make ci``; the sign-off run
      folder and record row, and CI never               configuration in the top's place, 3.0's    of the ECO configuration
      runs the patched bench                            runs with ``make signoff-ibw_top-3.0``,
                                                        and ``make ci`` runs the ECO
                                                        configuration's ``lock``, ``design`` and
                                                        ``bench``
===== ======================================== ======== ========================================== ==============================

The metal-only change was later replaced by a layout of 3.1 from its RTL,
because 3.1 also repairs the partition. The record run of the ECO
configuration and the checks on the same build at commit 425990b
(``runs/eco_revision.rst``) gave these results for the change as reviewed.

===== ==========================================================================
Case  Result
===== ==========================================================================
C1    Sign-off ``frozen`` passed 11 of 11 items with M6, V6 and M7 and the
      clock tree, the D nets of ``response_data`` bits 3 and 5 excepted with
      their reason. The route had no router violation, DRC or antenna
      violation, and the taps (5.3 ps at SS), insertion delay (517.0 ps) and
      skew (50.3 ps) were measured again on the ECO'd top.
C2    ``make equivalence-release`` fails: the partition and netlist jobs are
      equal, and both jobs of the top inside the wrapper stay undecided
      (1,053 and 987 s). ``make equivalence-release-bad`` found all three planted
      differences.
C3    94 spares in 11 groups, longest join 134.7 um. The new paths passed
      before the edit (setup +64.6 ps at SS, hold +23.0 ps at FF).
      Sign-off ``slack`` and ``electrical`` passed on the ECO'd top, the
      worst APB read crossing at +35.9 ps.
C4    The spare check passed on the ECO'd DEF with the used list (94 used,
      229 free). Its bad cases failed each for its own reason: no spares, a
      free spare's output on ``rst_n`` (``spare_g0_NAND2x1_0``, off the
      list), and a used spare missing from the list.
C5    ``make signoff`` runs the ECO configuration into the top's folder, and
      the record run of it passed. ``make ci`` runs its ``lock``,
      ``design`` and ``bench`` on the patched copy.
===== ==========================================================================
