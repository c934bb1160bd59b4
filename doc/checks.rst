Checks
======

Own checks
----------

The sign-off command does not shift the scan chains, capture through the
clock gates, start the design from an unknown state or count cells by
threshold and purpose, so the project covers these with short checks of its
own. Each works in
``build/checks`` on at most two threads. Each fails when a netlist, library
or log is missing or cannot be read, or when its simulator stops early or
runs out of time.

============================ ========================================== ==========================================
Target                       Measures                                   Limit
============================ ========================================== ==========================================
``check-scan-ibw_port``      shift through the four partition chains    every chain returns its pattern after
                                                                        exactly its traced length
``check-scan-ibw_top``       shift through chains 0 to 35, the          as above
                             partitions included
``check-capture-ibw_port``   one capture edge after each of ten scan    every flop unloads its next state, or its
``check-capture-ibw_top``    loads, through the clock gates             loaded value behind a gate whose enable
                                                                        was low; no test enable high in capture
``check-xstate``             control outputs of ``ibw_top`` (RTL)       none unknown in 500 core cycles
                             after reset
``check-cell-mix-ibw_port``  SLVT cells and hold buffer area            SLVT at most 28% of cells, hold buffers
``check-cell-mix-ibw_top``                                              under 10% of cell area
``check-spares-ibw_port``    spare cells of the routed DEF: mix, area,  every group holds the mix, 1% to 2% of
``check-spares-ibw_top``     spread, connections, placement             the cell area, every cell within 30 um,
                                                                        tied, open, fixed, none in the margins
============================ ========================================== ==========================================

``make checks`` runs the partition's scan check, the four-state check and
the partition's cell mix. The spare cell check and its ``-bad`` targets,
described in the partition layout chapter (Spare cells), run in ``make
signoff`` on the routed DEFs and in continuous integration on the placed
partition. ``make checks-bad`` runs the bad input of each,
and every ``-bad`` target passes only when its check fails for the planted
fault. The placed netlists are read by default. ``CHECK_PORT_NETLIST`` and
``CHECK_TOP_NETLIST`` point the checks at the routed ones.

Scan shift
~~~~~~~~~~

``scripts/scan_chains.py`` traces each chain back from ``scan_out[n]``
through buffers, inverters and the partition ports to an input pin, and
counts the flops and inversions on the way. A chain fails when it starts at
any pin other than ``scan_in[n]``, passes through any other cell, is tied
off or is undriven. ``SDFHx1`` has only an inverted output, so a chain with
an odd number of flops comes out inverted.

The netlist is then simulated with ``scan_mode`` and ``scan_en`` high and a
10 ns clock on ``clk`` and ``pclk`` (``tests/ibw_scan_tb.sv``). The flops
start from random values and every chain gets its own random bit stream for
3,000 cycles. For each chain the script finds the delay and polarity at
which ``scan_out`` repeats ``scan_in`` over at least the last 64 cycles. The
check fails when no delay fits, when more than one fits, or when the
measured delay or polarity differs from the trace. With both controls high
every clock gate is open, through ``scan_en`` in release 1.1 as through
``scan_mode`` in release 1.0, so this simulation does not tell the two
connections apart. The scan capture test below shows the change.

The cells are simulated from models written by ``scripts/cell_models.py``
out of the kit's Liberty functions, because the kit's Verilog models hold
their flops in UDP tables that the simulator does not take and cover only
RVT. The memories use the project's models. The simulator also refuses a
net with the name of an instance, which the H-tree's buffers and nets share,
so those nets are renamed in a copy of the netlist first. The partition
check takes about a minute and the top check under six, most of it in
compiling the model.

======== ========================= ================ ========================
Chains   Signed-off netlist        Flops            Inverted
======== ========================= ================ ========================
0 to 3   ``ibw_port``              1,238 each       none
0 to 31  ``ibw_top``, partitions   as above         none
32 to 35 ``ibw_top``, spine        1,400, 1,400,    chain 34
                                   1,401 and 62
======== ========================= ================ ========================

Every chain shifted its pattern out at the traced length and polarity in
the release run of commit daeedca (Release 1.0).

``make check-scan-ibw_port-bad`` ties ``SE`` of the 2,500th flop in a copy
of the partition netlist low. The trace still passes, since it does not read
``SE``, and the simulation fails with ``chain 3: the shifted pattern never
comes out of scan_out[3]``. ``make check-scan-ibw_top-bad`` does the same to
the 2,000th flop of the top netlist, a spine flop, and fails on chain 34
in the same way.

Scan capture
~~~~~~~~~~~~

The capture test (``tests/ibw_capture_tb.sv``, ``scripts/scan_capture.py``)
loads every chain with random bits, gives one capture edge with
``scan_mode`` high and ``scan_en`` low, and unloads the chains while it
loads the next pattern. Ten patterns of 1,500 shift cycles are run with a
fixed seed, which fills the longest chain (1,401 flops in the top and
1,238 in the partition of release 2.0). The cell models
are those of the shift check, with a probe under ``CAPTURE_PROBE``: 1 ns
before each capture edge every scan flop prints its ``D``, ``SE``, ``SI``
and ``QN`` and every clock gate its ``ENA`` and ``SE``, with the instance
path. The script traces each flop's ``CLK`` back through the clock buffers
to its gate, or to a clock port for an ungated flop, and each flop's place
in its chain with the chain's inversions. The value unloaded from each flop
must then be its next state from the printed pins, or its loaded value if
the latched enable of its gate was low. The test fails on any other value,
on a loaded value that differs from what was shifted in, on a gate whose
test enable is high at the capture edge, on a flop or gate that printed
nothing, on an unknown cell in the log and when no gate is observed.

A gate is observed when its enable was low while one of its flops would
have taken a different value, which is what a gate held open in capture
hides. The test also counts the gates that opened for a flop that changed,
which a gate stuck shut would miss. Since release 2.0 a gated bank loads its
next value whenever its gate passes an edge (Specification, Clocks and
resets), so a gate left open shows in the captured values of most banks. On
the netlists of release 2.0 (the record run of commit 5d79f37, checks run
at f32d515), against those of release 1.1 (the release run of commit
88876c5):

========================= ===== ============== ============== ================ ================
Gates                     Total Observed, 1.1  Observed, 2.0  Opened, 1.1      Opened, 2.0
========================= ===== ============== ============== ================ ================
partition (``ibw_port``)  166   5              96             56               41
spine, in ``ibw_top``     101   0              100            81               75
partitions in ``ibw_top`` 1,328 43             770            357              381
========================= ===== ============== ============== ================ ================

The unobserved gates are listed in ``capture.txt`` of the check's folder,
each with the number of patterns in which its enable was low. In each
partition they are the same 70, for these reasons:

- The 64 entry-state gates of the commit unit (``g_entry[N].u_gate_entry_state``).
  Their bank keeps its hold: the gate opens on a wider condition taken from
  registers, and each flag loads only on its own event, so a gate left open
  changes no flag.
- The drain's output gate and its two skid gates. Their banks keep their
  hold, because the gates open on registered state and the load conditions
  follow ``drain_ready``. The output gate's enable was high in every
  pattern, and the skid gates' low in at most two.
- The pool's free-page bitmap (``u_gate_free_pages``), and the drain's
  queued-page bitmap (``u_gate_queued``) and abort snapshot
  (``u_gate_abort_snapshot``). These banks have no hold term, but their
  next value is the old one with a set and a clear mask, and both masks are
  empty whenever the enable is low, so a gate left open changes nothing.

In the top one or two of the bitmap gates were observed in some partitions
(96 or 97 each), and in the spine only the merge's descriptor gate
(``u_gate_descriptor``, enable ``send``) is unobserved: its enable was high
in all ten patterns, although its bank has no hold and a pattern with
``send`` low would observe it. The test reads the printed pins, so it
checks the gating and the capture, not the logic in front of ``D``. It runs
without delays, with ``scan_en`` falling half a cycle before the capture
edge; sign-off times that path in the shift mode since release 2.0.

``make check-capture-ibw_port-bad`` and ``make check-capture-ibw_top-bad``
run the test on the netlists of release 1.0, whose gates take
``scan_mode``, and require it to fail with ``FAIL pattern ... held by ...
with its enable low``. In the same run 1,960 captured values differed on
the partition and 166 gates had their test enable high in capture, and on
the top 20,915 and 1,429. A partition copy with one gate's test enable tied
high failed only on that gate's flops. The partition test takes about a minute and the top
test about five, most of it in compiling the model.

Four-state check after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/ibw_xcheck_tb.sv`` runs the RTL of ``ibw_top`` with the memory and
clock gate models in the four-state simulator, from unknown values in every
register. It holds ``rst_n`` and ``presetn`` low for 64 core cycles with
both clocks running, releases ``rst_n``, and releases ``presetn`` at the
next falling edge of ``pclk``. For the next 500 core cycles the inputs are
idle (no segment, verdict, credit or APB access, drain ready high, scan
off), and at every falling edge of ``clk`` each of these must be 0 or 1:

- ``segN_ready``, ``drainN_valid``, ``drainN_last`` and ``drainN_abort`` of
  all eight ports
- ``desc_valid``, ``apb_ready`` and ``apb_slverr``
- all 36 bits of ``scan_out``

The check fails on any unknown sample, on a simulator error, and when the
log lacks the bench's closing pass line. It passes on the RTL in about a
second. ``make check-xstate-bad`` removes the reset of ``out_valid`` from a
copy of the drain, and the check fails with ``drain0_valid`` to
``drain7_valid`` unknown in all 500 samples (4,000 in all). Before release
2.0 the bad copy was the APB slave without the reset of ``apb_ready``. That
copy now passes, because the response bank's clear leg loads whenever its
gate passes an edge, and the gate's enable follows the unknown ready, so the
simulator clears it in the first cycle. The drain's output register keeps
its hold, so nothing clears its unknown valid.

Cell mix
~~~~~~~~

``scripts/cell_mix.py`` counts the leaf cells of a Verilog netlist through
its hierarchy, so the top with the partition netlist counts the spine and
eight partitions, or the components of one DEF. Tap, fill and decap cells
(LEF class ``CORE WELLTAP`` and ``CORE SPACER``) and the macros are left
out. A cell is SLVT when its master ends in ``_SL``, and a hold buffer when
the timing repair named its instance ``hold`` followed by a number. Areas
are the LEF sizes.

==================================== ========= ============= ==============
Netlist, clean sign-off run          Cells     SLVT          Hold buffers
==================================== ========= ============= ==============
``ibw_port``                         29,492    589 (2.00%)   4.43% of area
``ibw_top`` with eight partitions    265,616   4,886 (1.84%) 4.05% of area
==================================== ========= ============= ==============

``make check-cell-mix-bad`` runs two crafted netlists in ``tests/cases``.
In ``cell_mix_slvt.v`` three of ten inverters are SLVT, and the check fails
with 30.00% of cells. In ``cell_mix_hold.v`` two hold buffers beside two
flops and a buffer give 15.09% of cell area, and the check fails on that
limit.

Tile cells
~~~~~~~~~~

``make tile-cells`` counts the components of the routed partition and top
DEFs with ``scripts/tile_cells.py`` and adds eight partitions to the top. It
reports logic cells, tap cells, fill and decap cells and memories apart, so
that the tile's size can be set against the plan's estimate with or without
the cells that only fill rows. With the netlists that the layouts imported,
it also sorts every logic cell into one kind (Cells as placed). It stops on
a cell that no rule or two rules name, a missing file, a component section
that does not read or whose count differs from the declared one, and a top
that holds other than eight partitions. ``make tile-cells-bad`` plants a
buffer of an unknown name in a copy of the routed top and passes only when
the script stops on it. ``make signoff`` runs both and writes the tables to
``build/signoff/tile_cells.txt``.

Flat timing
-----------

The sign-off command times the top with the partition's Liberty views, so it
sees neither the paths inside the partitions nor the partitions' clock trees.
``scripts/flat_timing.tcl`` times both levels flat in the router's timer. It
reads the top's routed netlist and the routed partition netlist, links
``ibw_top`` with the eight copies ``u_port0`` to ``u_port7``, reads the top's
extracted parasitics, and reads the partition's parasitics under each copy
(``read_spef -path``). Each session holds one mode and one corner, with only
that corner's libraries loaded: the RVT, LVT and SLVT cells and the three
memories, whose typical view serves both corners. The constraints are the
top's own for the mode (``constraints/ibw_top_func.sdc`` or
``constraints/ibw_top_shift.sdc``), followed by the 10% memory derate, whose
lines are taken from the partition's constraints because the top holds no
memory. The clock tree is marked as built, so the port delays count from the
mean clock arrival, which in a flat session is the mean over the flops of
both levels. The delays take the flop nearest that mean as their reference
pin, and a change far from the ports can make a neighbouring flop the
nearest: two extractions of the same top gave references 2.4 ps apart, which
moves every east port's hold and setup by that much (Engineering changes,
Release 3.1, the top).

============================ ========================================== ==========================================
Target                       Measures                                   Limit
============================ ========================================== ==========================================
``flat-timing``              setup and hold in functional and shift     no negative slack
                             mode, at SS and FF
``clock-latency``            clock arrival at every flop of both        insertion delay at most 595 ps, skew at
                             levels, functional mode, at SS and FF      most 100 ps
============================ ========================================== ==========================================

Every session runs before the verdict, and each writes its report to
``build/flat`` (``timing_MODE_CORNER.txt`` and ``latency_func_CORNER.txt``).
A session takes about 30 seconds on one thread, so ``flat-timing`` takes two
minutes and ``clock-latency`` one.

Inputs
~~~~~~

The flows' final netlists and parasitics are read by default. A whole
sign-off run writes its own netlist and one parasitics file for each corner,
and the variables below point the check at those instead. The kit has one set
of extraction rules, so the sign-off command's SS and FF files are the same,
and the flow's single file serves both corners.

============================================= ==================================================
Variable                                      Default
============================================= ==================================================
``FLAT_TOP_NETLIST``                          ``6_final.v`` of the top's ECO variant
``FLAT_TOP_SPEF_slow``, ``_fast``             ``6_final.spef`` of the top's ECO variant
``FLAT_PORT_NETLIST``                         ``6_final.v`` of the partition's flow
``FLAT_PORT_SPEF_slow``, ``_fast``            ``6_final.spef`` of the partition's flow
``FLAT_TOP_SIGNOFF``, ``FLAT_PORT_SIGNOFF``   empty, or the output folder of a whole sign-off
                                              run, whose ``layout/final.v`` and
                                              ``parasitics/SS.spef`` and ``FF.spef`` are then
                                              read
============================================= ==================================================

Session checks
~~~~~~~~~~~~~~

A session stops with an error, before it reports any figure, when:

- a library, netlist, parasitics or constraints file is missing or empty
- a parasitics file names another design than its level in its header
- a net of a level's netlist with two or more connections has no parasitics
  in that level's file (``scripts/spef_coverage.py``)
- a leaf instance is linked to no library cell, a copy is not linked to the
  partition netlist, or there are not eight copies
- a driver with a load has no parasitics
- a register has no clock

The coverage of each file is checked against its own netlist because the
timer counts a net that crosses a partition pin as annotated once its top
part is. A partition file without the parasitics of ``clk`` passed the
timer's own count, and only the file check refused it. Unused memory outputs
and unused input bits drive no load and have no wire, so they pass the
driver check.

Timing report
~~~~~~~~~~~~~

The timing report gives the worst and total negative slack and the number of
failing endpoints for setup and hold. It then reports the paths across the
partition boundary in four classes, each with its worst slack, total negative
slack, failing endpoints and worst path. The worst paths of each group follow
in full, and the report ends with every failing endpoint and the start of its
worst path.

=========================== ==========================================================
Class                       Paths
=========================== ==========================================================
spine to partition          from a spine register through a partition input pin
partition to spine          through a partition output pin to a spine register
top inputs to partition     from a top input through a partition input pin
partition to top outputs    through a partition output pin to a top output
=========================== ==========================================================

Clock latency
~~~~~~~~~~~~~

The latency check takes the rising clock arrival at the clock pin of every
flop that ``clk`` reaches, midway between the early and the late derate. That
is the tree's delay without the 5% variation, as the port budgets count it.
Memories are not flops and are left out. The insertion delay is the latest of
these arrivals, and the skew is the latest minus the earliest over the flops
of both levels. The report gives the count, earliest, mean and latest arrival
for the spine and for each copy, and the latest arrival with the late derate
for reference.

Bad inputs
~~~~~~~~~~

``make flat-timing-bad`` and ``make clock-latency-bad`` pass only when the
check stops on each planted fault with the message of that fault. All run in
functional mode at SS.

================ ============================================ =======================================
Case             Planted fault                                Refusal
================ ============================================ =======================================
``wrong_spef``   the top's parasitics read as the             the file describes ``ibw_top``, not
                 partition's                                  ``ibw_port``
``short_spef``   the partition's parasitics without their     one wired net of ``ibw_port`` without
                 first net (``clk``)                          parasitics
``unlinked``     one partition buffer given a master of no    eight instances not linked, one a copy
                 library
``unclocked``    one spine flop with its clock pin tied low   a register without a clock
``short_period`` the core clock 200 ps shorter than the       negative spine to partition setup
                 period that the constraints set              slack (-63.4 ps at 689 ps, when the
                                                              constraints set 889 ps)
``slow_column``  ``htree_column_3`` replaced by a             insertion delay 690.0 ps and skew
                 ``HB4xp67_ASAP7_75t_R`` in a copy of the     220.2 ps
                 top netlist
================ ============================================ =======================================

The ``short_period`` case copies ``constraints/ibw_top.sdc`` through awk,
which takes 200 ps from whatever period of ``clk`` the constraints set. The
case checks that the copy's period is 200 ps shorter than the original's
before the session runs, so it follows the period of each release without
an edit.

Equivalence of release 3.1 to 3.0
---------------------------------

Release 3.1 changes what the partition does with a verdict sent before its
packet's start and the order in which the drain takes queued pages, so its
RTL is not equal to that of release 3.0 and ``make signoff`` runs no
release equivalence. Sign-off's ``equiv`` still proves each level's netlist
equal to its RTL. The comparison made for the metal-only change of 3.1,
which left the partition as in 3.0, lives in ``eco/equivalence_release.mk``
with ``tests/ibw_top_apb_guard.sv`` and runs at commit f19bd77. It compared
the patched RTL with the RTL of 3.0 inside a wrapper that keeps APB accesses
off 0x300 and 0x304. There the partition's proofs and both netlist proofs
ended equal, and neither proof of the wrapped top reached an answer within
its 20 minutes, at ``scan_mode`` 0 (1,029 s) or 1 (972 s), so the check
failed. Its three planted differences were all found.

Equivalence to release 2.0
--------------------------

Release 2.0 took the hold term out of the banks behind the clock gates.
In release 1.1 such a bank repeated its gate's load condition in its own
logic, and in 2.0 it loads its next value whenever the gate passes a clock.
Spine banks without a reset branch also lost the reset term of their gate's
enable (Design review, Release 2.0 review, A2). In release 2.0 the check
compared the RTL with that of release 1.1 (commit ad9d0db). The RTL of
release 3.0 is unchanged from release 2.0, and up to release 3.0
``make equivalence-release`` showed that the RTL in ``rtl/`` behaves as the
RTL of release 2.0 at every output, as this section describes, and it runs
so at commit 4b79d31.

The RTL of release 2.0 is that of commit 484d3b1. The check reads it from
git at every run (``EQUIV_RELEASE_BASE``) and stops with ``commit ... cannot
be read, so the RTL of release 2.0 is missing`` when the commit is not in the
clone. The equivalence checker takes RTL only as the golden design, so the
new RTL is first synthesized with the project's settings, which keep every
register under its RTL name. Two proofs are then made for each unit, and
together they give the claim:

- the RTL of release 2.0 equals the netlist of the new RTL, with each
  library clock gate taken as the load enable of the flops that it clocks,
  so that a bank is compared by the value it holds after each edge
- that netlist equals the new RTL, in the same way as the project's own
  equivalence step and sign-off's comparison with the RTL

The partition ``ibw_port`` is one unit. The other is ``ibw_top`` with the
eight partitions as black boxes, which holds the spine and the top's own
wiring, so ``ibw_top.sv`` is proved rather than compared as a file. The
memories of both units are compared at their pins. The first proof holds
``scan_en`` at 0, which is the functional mode, and runs once with
``scan_mode`` at 0 and once at 1. In test mode the reset synchronizers pass
``rst_n`` and ``presetn`` straight through, and the gates follow their
enables as in functional mode, because their test enable is ``scan_en``.

====================== ============= ===================================================
Unit                   ``scan_mode`` Claim of the first proof
====================== ============= ===================================================
``ibw_port``           0 and 1       after ``rst_n`` is held low for four ``clk``
                                     cycles from any power-up state, every output is
                                     equal in every cycle, for any inputs, later core
                                     resets included
``ibw_top``, spine     0             register by register: every register of the spine
and wiring                           holds the same value as its 2.0 partner after
                                     every edge of ``clk`` and ``pclk`` from any common
                                     state, so every output is equal in every cycle,
                                     with any resets on either clock, a core reset
                                     during an APB read included
``ibw_top``, spine     1             after both resets are held low for three rounds of
and wiring                           both clocks and one ``clk`` cycle, every output is
                                     equal in every cycle, as for the partition
====================== ============= ===================================================

The register-by-register proof is the stronger one, and it is used where the
checker can pair the registers. Against release 1.1 the checker found no
pairing for the partition, or for the top with ``scan_mode`` at 1, and gave
no answer, although the partition of release 1.1 pairs with its own netlist.
These proofs therefore start from a reset instead. The cycles of that first
reset are not compared, and at the top with ``scan_mode`` at 1 either design
may start after it in any state, so a fault that needs a longer first reset
could pass there. The netlist proofs hold no input constant. Only a proof
that ends equal passes. A proof without an answer, one that runs out of its
20 minutes (``EQUIV_RELEASE_WALL``) and a refused input fail the check, as a
difference does.

The check does not cover shift mode (``scan_en`` high), because the RTL has
no scan chains, nor pulses on clocks and resets or the crossings between
``clk`` and ``pclk``, which the top's proofs leave to timing. The clock gate
is taken as an enable, so its latch and the timing of its enable are not
compared. Timing and the layout are outside it.

Results
~~~~~~~

Each run works in ``build/equivalence_release`` (``EQUIV_RELEASE_BUILD``)
on four threads, and the RTL under check can be moved with
``EQUIV_RELEASE_RTL``. The whole check takes about three minutes.

The figures below are those of the check as it compared with release 1.1.
The release 2.0 RTL, as it stands in ``rtl/`` at commit 3333f8c, passed in
180 seconds. The RTL of release 1.1 against itself (``EQUIV_RELEASE_RTL``
set to a copy of commit ad9d0db) passed every proof in 119 seconds.

============ ============================ ============= =========== ===========
Unit         Netlist compared with        ``scan_mode`` 2.0         1.1 itself
============ ============================ ============= =========== ===========
``ibw_port`` 1.1 RTL, from reset          0             equal, 37 s equal, 4 s
``ibw_port`` 1.1 RTL, from reset          1             equal, 21 s equal, 4 s
``ibw_port`` its own RTL                  any           equal, 3 s  equal, 4 s
``ibw_top``  1.1 RTL, register by         0             equal, 88 s equal, 90 s
             register
``ibw_top``  1.1 RTL, from reset          1             equal, 18 s equal, 3 s
``ibw_top``  its own RTL                  any           equal, 3 s  equal, 4 s
============ ============================ ============= =========== ===========

Each job writes ``result`` and ``summary.txt`` in its folder, such as
``ibw_port/base_scan_mode_0``, and the check ends with
``equivalence-release: PASS`` or ``FAIL`` after the failing jobs.

Bad input
~~~~~~~~~

``make equivalence-release-bad`` plants one fault in a copy of each unit's
RTL under the build folder and runs the check on each copy. The planted
faults are the same against release 2.0 as they were against release 1.1,
and each must still be found. The results below are those of the comparison
with release 1.1.

=============== ============================================ ========================================
Unit            Planted fault                                Result
=============== ============================================ ========================================
``ibw_port``    ``waiting`` of every log entry is cleared    different in both modes, 18 and 20 s
                whenever the entry's state gate opens, not
                only on a match, although that gate opens
                for every event of the entry
``ibw_top``     the gates of the per-port verdict drop       no answer with ``scan_mode`` at 0 (147 s),
                counters lose the reset term, although the   with the planted gates named as suspects,
                counters reset                               and different at 1 (21 s)
=============== ============================================ ========================================

Both netlist proofs stay equal, because each netlist is synthesized from the
planted copy. The run ends with::

    ibw_port base_scan_mode_0: different (exit 1) in 18 s
    ibw_port base_scan_mode_1: different (exit 1) in 20 s
    ibw_top base_scan_mode_0: undecided (exit 2) in 147 s
    ibw_top base_scan_mode_1: different (exit 1) in 21 s
    equivalence-release-bad: PASS

The bad target passes only when no proof against the planted RTL ends equal,
the partition's proof with ``scan_mode`` at 0 and the top's at 1 find a
difference, and both netlist proofs pass. The run takes about four minutes.
