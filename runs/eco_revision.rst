Release 3.1: REVISION and SCRATCH as a metal-only change
========================================================

Release 3.1 adds the read-only ``REVISION`` register (0x300, value 0x301)
and the 8-bit ``SCRATCH`` register (0x304) to the spine's register block as
a metal-only change of the routed top of release 3.0. Every cell of 3.0
keeps its master, name and place, the partition is that of 3.0, and the new
logic is made from the spine strip's spare cells and new wires on M2 to M5.

Change
------

``eco/revision_rtl.patch`` changes ``ibw_spine_regs`` alone. The decode and
read multiplexer of 3.0 stay as they are and still refuse both addresses.
Four ``clk`` flip-flops without reset register, in every cycle, a
``REVISION`` read, a ``SCRATCH`` read, a ``SCRATCH`` write and an access to
either that is granted. With the core out of reset a granted access clears
the error flag of 3.0, and a read ORs its value into the read data.
``SCRATCH`` is eight flip-flops on the ungated clock, loaded by a served
write and cleared by the core reset. The spine chapter gives the argument
that the registered decode holds the present access whenever it is served:
the held fields reach these flip-flops within the crossing's bound of one
``clk`` period, and ``serve`` rises at least one period after the request's
first synchronizer stage takes the request.

The first mapping decoded the two addresses from the hold registers in
spare gates and ORed the result into the read path in the same cycle. Timed
on the routed 3.0 top before the edit (commit 31ab597), its new paths
missed the crossing's bound by 50.9 ps at SS, and a trial edit routed to the
end missed it by 103.4 ps. The spares are x1 gates 34 um apart, only the
groups beside the hold registers and the read multiplexer could serve the
decode, and each hop cost about 100 ps. Registering the decode splits that
path: the crossing path ends at the new flip-flops, which have one core
period to the response registers. The decode stays shared and is made once.

The edit
--------

``scripts/eco_revision.py`` reads the routed DEF of 3.0, checks its gate
list against the new function on 40,000 random states (with the registered
decode's state drawn at random too), lists the gates needed by kind against
the free spares, gives each gate a spare and writes
``flow/scripts/eco_revision_edit.tcl`` and ``eco/revision_spares.txt``,
both marked as generated. ``make revision-map`` runs it again and compares
both files byte for byte. The gates that read a hold register's own output
stand beside the hold registers (x 188 to 191), since a long branch on such
a net slowed every 3.0 path from that register by up to 45 ps in a trial.
Each ``response_data`` bit is cut before the 3.0 buffer that drives its
flip-flop's D net and the new term ORs in beside that buffer, but for bits
3 and 5, whose D nets are driven straight from NOR2 gates with wiring on M6
and M7 and are cut at the flip-flop. Bits 0 and 7 read the inverted 3.0
net at the input of 3.0's inverter. ``SCRATCH``'s bits and the four decode
registers are spare flip-flops, which keep their clock leaf, scan enable
and chain. Only their D pins move.

Sign-off's electrical check on a first routed edit found 17 pins over the
320 ps slew limit at SS. The SCRATCH bits drove their read terms 70 to
136 um away from x1 flip-flops, the write data bits loaded the 3.0 buffer
trees with branches of up to 160 um, and the granted flag ran from its
flip-flop to the error mask 100 um away. A spare buffer now stands in each
of those ways, 17 in all, and the check passed on the trial of that edit.

Spares used
-----------

94 of the strip's 323 spares, in 11 of its 19 groups. The mapping's join is
the distance from a gate to the nearest other pin of each net that it
joins, 46.8 um on average and at most 134.7 um, against the script's reach
of 180 um (from ``build/eco/revision/spare_map.txt``).

===== ====== ===== ================================================== ==============
Group x (um) Used  Kinds                                              Longest join
===== ====== ===== ================================================== ==============
g2    85     3     BUFx2, OAI22x1, SDFHx1                             34.0 um
g3    119    4     BUFx2 2, OAI22x1, SDFHx1                           100.9 um
g4    153    14    AOI21x1, AOI22x1, BUFx2 2, BUFx4, INVx2 2, INVx4,  101.2 um
                   NAND2x1 2, NOR2x1 2, OAI22x1, SDFHx1
g5    188    15    AOI21x1, AOI22x1, BUFx2 2, BUFx4, INVx2 2, INVx4,  95.2 um
                   NAND2x1 2, NOR2x1 2, OAI21x1, OAI22x1, SDFHx1
g6    219    13    AOI21x1, AOI22x1, BUFx2 2, INVx2 2, INVx4,         102.3 um
                   NAND2x1 2, NOR2x1 2, OAI21x1, SDFHx1
g7    253    14    AOI21x1, AOI22x1, BUFx2, INVx2 2, INVx4,           101.2 um
                   NAND2x1 2, NOR2x1 2, OAI21x1, OAI22x1, SDFHx1 2
g8    287    13    AOI21x1, BUFx2 2, BUFx4, INVx2 2, INVx4,           101.4 um
                   NAND2x1 2, NOR2x1 2, OAI21x1, OAI22x1
g9    321    8     BUFx2 2, BUFx4, INVx2, NAND2x1, OAI22x1, SDFHx1 2  134.7 um
g10   355    4     BUFx2 2, OAI22x1, SDFHx1                           107.1 um
g11   389    4     BUFx2 2, OAI22x1, SDFHx1                           101.4 um
g12   423    2     OAI22x1, SDFHx1                                    69.2 um
===== ====== ===== ================================================== ==============

.. figure:: ../doc/images/ibw_top_revision.png

   The spine strip from x 140 to 340 um on the ECO'd top (``make
   picture-revision``): cells in grey, the spare groups 4 to 9 with their
   used spares in red, and the wires of the changed nets as lines.

By master: AOI21x1 5, AOI22x1 4, BUFx2 18, BUFx4 4, INVx2 11, INVx4 5,
NAND2x1 11, NOR2x1 10, OAI21x1 4, OAI22x1 10 and SDFHx1 12. Where a group's
own kind was taken, an AOI22 stands in for a NAND2, NOR2 or AOI21 and a
NAND2 for an inverter, with the spare inputs joined or on the group's tie
net. The spare cell check (``make check-spares-ibw_top``) reads the list
and counts 229 free spares: 41 inverters, 35 buffers, 27 NAND2, 28 NOR2,
53 AOI, OAI or mux cells, 26 flip-flops and the 19 ties, and the farthest
strip cell is 23.7 um from a group with free spares.

The 3.0 inverters ``_13945_`` and ``_14148_`` (bits 0 and 7) lost every load,
because the new terms read their inputs. They stay in place and drive the
nets ``_06033_`` and ``_06236_``, which now have no wire.

Nets and masks
--------------

The edit changed 138 nets: 82 are new and 56 are 3.0 nets that the new
logic joins or cuts. ``flow/scripts/revision_route.tcl`` read the edited
DEF with every other net (28,314 nets, 475,009 shapes) made special, routed
the changed nets on M2 to M5 with no router violation, and
``scripts/revision_splice.py`` put that wiring into the edited DEF. Of the
56 changed 3.0 nets, 53 kept their 3.0 wiring in part or whole, ``_06106_``
was routed again whole and the two nets above lost their wire. The load
step found 0 DRC and 0 antenna violations, and the components of both DEFs
are identical (111,514).

Shapes removed and added against the 3.0 DEF (``make revision-compare``):

====== ======= =======
Layer  Removed Added
====== ======= =======
M1     171     251
V1     171     251
M2     479     1,218
V2     95      517
M3     202     1,523
V3     7       462
M4     31      1,129
V4     12      284
M5     43      426
V5     10      0
M6     33      0
V6     12      0
M7     18      0
====== ======= =======

The held masks M6, V6 and M7 changed only by the D nets of
``response_data`` bits 3 and 5 (``_06106_`` and ``_06166_``), which lost the
upper wiring that ran from their NOR2 drivers to the flip-flops. Each of
these nets has no buffer before its flip-flop, so its OR term must take the
flip-flop's D pin, and the router gave the remaining connection a route on
M2 to M5. The sign-off configuration lists both nets under ``[frozen]``
``except`` with that reason. Two changes that would hold these masks were
not tried: gating both inputs of each NOR2 with the new term instead, which
keeps the D net and costs four more gates a bit on the crossing path, and
cutting only the lowest layers of the two nets at the flip-flop, which the
splice does not support.

Timing before the edit
----------------------

``make revision-time`` times the new paths on the routed 3.0 top with
sign-off's parasitics of 3.0 and placement estimates on the edited nets,
before any database is changed, and stops unless setup at SS and hold at
FF are met:

============================== ============== ==============
Figure                         SS             FF
============================== ============== ==============
3.0, worst setup and hold      +12.9, +11.5   +127.3, +7.8
new paths, worst setup         +64.6 ps       +416.1 ps
new paths, worst hold          +59.7 ps       +23.0 ps
============================== ============== ==============

The first mapping gave -50.9 ps of setup at SS there (commit 31ab597).

Sign-off of the ECO'd top
-------------------------

The record run signed off the ECO'd top with ``signoff/ibw_top_eco.toml``
at commit 425990b, ``-j 8 --record`` and without the release bars, on
the build in which release 3.0 had been rebuilt from the committed files
(the partition's 3.0 sign-off passed there with 29 checks). It wrote the
top's row of ``runs/signoff.csv``.

::

   SIGNOFF PASS ibw_top: 30 passed; not applicable: antenna, rebuilt, faults, record

Frozen figures from sign-off ``frozen`` and ``goals``: cells added,
removed, moved and resized 0, ports, pins, pin order, outline, placement,
base layers and clock tree unchanged, M6, V6 and M7 unchanged but for the
two excepted nets, period 0.800 ns and die area 188,739.8 um2.

Worst slack of the top by mode and corner from sign-off's timing reports,
against release 3.0's top timed by sign-off on the same build
(``--only parasitics,slack,electrical``):

============ ================= ================= ================= =================
Mode, corner 3.0 setup (ps)    3.1 setup (ps)    3.0 hold (ps)     3.1 hold (ps)
============ ================= ================= ================= =================
func, SS     +10.5             +9.1              +13.7             +13.9
func, TT     +95.3             +92.8             +9.3              +9.5
func, FF     +128.4            +126.9            +5.8              +6.7
shift, SS    +86.3             +35.9             +13.7             +13.9
shift, TT    +305.4            +272.7            +9.3              +9.5
shift, FF    +424.9            +402.4            +5.8              +6.7
============ ================= ================= ================= =================

Two paths lost more than 2 ps:

- In both modes the worst APB read crossing now runs through a new OR term
  (``u_spine.u_apb.hold_addr[4]`` to ``u_spine.u_regs.response_data[6]``
  at SS, +35.9 ps against the bound of one core period). The read term's
  inverter and OAI22 stand in series with the read path of 3.0, whose
  worst was +86.3 ps (``hold_addr[8]`` to ``response_data[30]``). In the
  functional mode this path is not the worst.
- ``verdict_data[45]`` to ``u_spine.u_verdict.arrive[2]`` at TT fell from
  +95.3 to +92.8 ps. Its launch and capture clocks both arrive later, by
  6.7 ps at the input's reference register and 4.2 ps at the capture
  register, from the H-tree's centre stage onward, whose delay grew by
  3.8 ps with the extraction of the ECO'd layout. No cell of that path
  changed.

The new paths, timed in the router's timer with sign-off's parasitics of
the ECO'd top in functional mode (``flow/scripts/revision_report.tcl``):

============================================================== ========== ==========
Paths                                                          SS (ps)    FF (ps)
============================================================== ========== ==========
hold registers to the registered decode (crossing, setup)      +193.5     +500.6
hold registers to ``response_data`` through the OR terms       +31.9      +402.3
(crossing, setup)
hold registers to ``response_error`` (crossing, setup)         +128.9     +458.0
hold registers to ``SCRATCH`` (crossing, setup)                +389.6     +565.7
decode, ``SCRATCH`` and reset to ``response_data`` (setup)     +87.6      +439.4
decode and reset to ``response_error`` (setup)                 +179.1     +468.9
``serve``, decode and reset to ``SCRATCH`` (setup)             +122.8     +399.0
into ``SCRATCH`` (hold)                                        +61.1      +23.8
============================================================== ========== ==========

The crossings from the hold registers have a bound on setup only, as in
3.0. Power on the workload is 540.155 mW for the tile against 540.144 mW for
3.0, and the wire length of the top 309,783 um against 305,695 um.

Clock
-----

``make htree-taps-routed-revision`` on the ECO'd top gave taps from 290.7
to 296.0 ps at SS (spread 5.3 ps) and 193.6 to 197.8 ps at FF (4.2 ps),
against 288.9 to 295.2 ps (6.3 ps) and 192.8 to 197.2 ps (4.4 ps) for 3.0
on the same build, with the limit of 15 ps. ``make clock-latency`` on sign-off's netlists and
parasitics gave an insertion delay of 517.0 ps at SS and 356.2 ps at FF
(limit 595 ps) and a skew of 50.3 and 54.8 ps (limit 100 ps), against
511.2, 350.5, 53.5 and 55.9 ps in the release run of 3.0. No clock cell
moved or changed. Sign-off's extraction gives the H-tree's trunk nets more
load on the ECO'd layout (``htree_trunk_1`` 26.1 fF against 22.5 fF,
``htree_centre`` 51.6 fF against 48.8 fF), from the new wires on the lower
layers near its vias, since the trunk's own shapes are unchanged, and that adds some 4 ps to every arrival.

Project checks
--------------

Every project check of ``make signoff`` ran on the ECO'd top in the same
build (sign-off's netlists and parasitics of both levels, the ECO'd DEF and
used list, the patched sources), each with its bad case:

=========================== ============================================== =================================
Check                       Result on release 3.1                          Bad case
=========================== ============================================== =================================
flat timing, both modes,    func setup +13.12 ps (SS), hold +4.59 ps (SS)  fails on the top's parasitics
SS and FF                   and +9.64 ps (FF); shift setup +31.94 ps (SS)  read as the partition's
                            (3.0: +16.12, +5.02, +9.64, +86.02)
clock latency               insertion 517.0 ps, skew 50.3 ps (SS)          fails at 672.4 ps and 205.8 ps
                                                                           on a planted column
taps                        spread 5.3 ps (SS), 4.2 ps (FF)                not run on 3.1
cell mix                    SLVT 9.61% of the tile's cells, hold buffers   fails over 28% and 10%
                            2.98% of its cell area
scan shift                  36 chains shift, the spare flip-flops          fails on a scan enable tied
                            included                                       low (chain 34)
scan capture                99 of 101 spine gates and 771 of 1,328         fails on release 1.0's
                            partition gates observed, as in 3.0            netlists at both levels
four-state                  no control output unknown for 500 cycles on    fails with 4,000 unknown
                            the patched RTL                                samples
tile cells                  94 spares in use, 229 free in the top          fails on a stray cell
spares                      passed with the used list                      no spares; a free spare's
                                                                           output on ``rst_n``; a used
                                                                           spare missing from the list
floorplans                  both passed (3.0's placed DEFs, unchanged)     not run on 3.1
patched bench and model     twelve runs agree with the patched model       --
equivalence to 3.0          FAIL: the top undecided after 1,053 and 987 s  all three planted differences
                            at ``scan_mode`` 0 and 1; partition and        found
                            netlist jobs equal
hand-off                    every level, mode and corner read back within  both planted faults fail
                            0.13 ps of sign-off; the spare list marks 94
                            used spares
=========================== ============================================== =================================

Rebuild from the committed files
--------------------------------

``make eco-ibw_top FLOW_THREADS=8`` in a clean clone of commit 78cf4d0 with
an empty build folder built both levels of 3.0 in 6 minutes and then stopped at the start extraction, which reads the
partition's typical view that this target alone did not build. Commit
78c9f03 makes that extraction depend on the partition's views. Run again
in the same folder, it made the views, the extraction and the ECO in 4 minutes: the routed DEFs
of 3.0 and the ECO'd DEF and netlist have the same SHA-256 as those of the
build above. The merged GDS differs in its bytes and was not compared
shape by shape.

What was not checked
--------------------

- The crossing into the registered decode is listed as scheme ``other``,
  which sign-off takes on its reason. The argument for it rests on the
  crossing's timing bound and the handshake, and no bench asserts it. The
  zero-delay bench cannot show a late held field.
- The equivalence of the patched RTL to 3.0's inside the APB guard is
  undecided at the top (``make equivalence-release``), so it fails.
- The masks of M6, V6 and M7 changed for two nets, as above.
- The floorplan check reads the placed DEF of 3.0, which the ECO leaves as
  it is (sign-off ``frozen``, placement).
- No release run of 3.1 was made, and ``make -k signoff`` of 3.1 has not run
  as one target from an empty build: its stages ran one by one as above.
