Abort order runs
================

The commit unit requested one abort at a time and took the lowest abortable
log entry, and each start takes the lowest free entry. An entry whose abort
had been requested was released, taken by the next start and truncated
again, ahead of a higher entry that had been waiting, so the abort beat of
a packet on a higher entry could wait for as long as packets on lower
entries kept being truncated, and the engine held that packet's pages
meanwhile. Entry release took the lowest releasable entry in the same way.

Repair
------

A truncated entry whose forward verdict landed before its truncation, or
in the same cycle, now joins an abort queue of entry numbers (64 places,
one for each entry) when the truncation reaches the entry state. The commit
unit requests the abort of the entry at the head of the queue once its walk
is done, so abort beats leave in the order of the truncations. Entries are
released in turn from the entry released last (commit 0238258). The queue
took 384 flip-flops behind one clock gate, and synthesis went from 22,694
to 24,659 cells. A first form, which queued the entries in the order in
which they became abortable, needed two pushes in a cycle (a walk done and
a truncation) and gave 25,496 cells; it was not kept.

``bench/abort_order.patch`` adds the test (Verification plan, Patched
bench). In the bench's own build:

============== ============================================ ===========================================
Run            Partition RTL of release 3.1 (a683da1)       Repaired RTL (0238258)
============== ============================================ ===========================================
truncation     FAIL: 37 aborts ahead of 11 packets          pass: 159 pairs, no inversion
               truncated 8 or more cycles before them; the
               worst, tag 33 of port 2, waited 3,929 cycles
               behind 8 later truncations
abort_order    FAIL: 16 inversions over 7 packets; one      pass: 115 pairs, no inversion; seeds 2 to
alone          waited 5,212 cycles behind 9 later           7 and 889 ps pass with 126 to 281 pairs
               truncations; seeds 2 to 7 fail with 26 to 59
============== ============================================ ===========================================

The other eleven runs and the model replay pass on both.

Layout
------

The partition was laid out again from the new netlist in its outline, and
the top against the new partition views. Figures before sign-off are the
flows' final reports; the sign-off rows are ``--only slack,electrical``
runs in the development build.

================================= ================= ========== ========== ==========================================
Run                               Stage             Setup (ps) Hold (ps)  Note
================================= ================= ========== ========== ==========================================
ibw_port, flow                    GDS and views     -5.4       +7.3 (FF)  flow's report against the reference taken
                                                                          at the tree; 29,895 cells, 58.5%
ibw_port, sign-off timing         slack             +0.68      +11.1      ``drain_ready`` into the skid count,
                                                                          captured 45 ps before the mean clock
ibw_top, flow                     GDS               -24.9      +13.2 (FF) the repair stopped at a scan input path
                                                                          (-46 ps on estimates), merge paths left
ibw_top, sign-off timing          slack, FAIL       -11.6      +11.4      merge, ``rst_n`` to ``u_port7``,
                                                                          ``verdict_data[47]``
flat tile, that top               flat timing, FAIL -19.48     +12.64     ``desc_data`` outputs and the merge
ibw_top, repair hook              GDS               -4.9       +13.0 (FF) the repair closes every end within reach
ibw_top, sign-off timing          slack, FAIL       -10.0      +12.0      ``verdict_data[47]`` into ``arrive[6]``,
                                                                          whose clock is 75 ps before the reference
ibw_top, verdict setup aim 20 ps  GDS               -9.6       +11.5 (FF) against the aim
ibw_top, sign-off timing          slack, FAIL       -4.9       +10.8      ``verdict_data[16]``, through four hold
                                                                          buffers of the verdict inputs
ibw_top, ECO on sign-off's        ECO               +1.4       +10.8      six cells of that path to SLVT
references
ibw_top, sign-off timing          slack, PASS       +1.08      +10.8
flat tile, ECO'd top              flat timing, PASS +12.98     +10.82     shift setup +94.39 ps
================================= ================= ========== ========== ==========================================

The router's repair ends both its repair after the tree and the one at
global route once one end misses by more than 4% of the period, and on its
estimates a scan input path of the top did (``scan_in[13]`` to
``u_port3/scan_in[1]``, -46 ps at global route, +29.8 ps once extracted).
A hook of the router's own (``tools/README.rst``, Repair hook) has it close
the other ends as well. The flow times the east ports from the register
nearest the mean clock when the tree is built, and sign-off from the one
nearest the mean of the extracted tree, which sat about 20 ps away, so the
verdict inputs got a setup aim of 20 ps after the tree, as the descriptor
outputs already had. Their window at SS is narrow: the input registers of
the verdict port sit 247 um from their pins and are clocked 75 ps before
the spine's mean, and the inputs carry hold buffers for the flat tile's
earlier reference at FF. The ECO stage now reads the functional
constraints after sign-off's parasitics, so its reference registers are
sign-off's, and swaps toward SLVT (Engineering changes, The top's edit).
Release 3.1's edit of seven cells no longer applies and moved to ``eco/``.

The partition's margin stays at +0.68 ps. Its free clock branches spread
from 179 to 273 ps at SS: one branch of the drain reaches its flops through
a level-3 buffer placed 32 um away and back, and the skid count that
captures ``drain_ready`` hangs on an early branch. The margin is a pass,
and no partition ECO was made for it.

Record
------

``runs/signoff.csv`` was renewed from sign-off runs of ``bench``, ``size``,
``placement``, ``routing``, ``power``, ``slack``, ``constrained``,
``exceptions`` and ``sdc`` with ``--record`` on the development build,
whose routed partition is byte for byte that of the release run. The top's
power row stays release 3.1's figure (541.6 mW), because a partial run of
the top counts the partitions' power only beside a whole run of the
partition; that one read 6.90 mW, the spine alone.

Release runs
------------

Both runs were made as release 3.1's first run was: one uninterrupted
``make -k signoff SIGNOFF_THREADS=6`` in a clean clone of the commit beside
the locked limits, with an empty build folder, then ``make handoff`` in the
same build. The release bars are the Makefile's default.

============ ======================= =====================================================
Commit       Result                  What followed
============ ======================= =====================================================
d9abc33      partition PASS, top     06:26 to 07:53 UTC on 2026-12-24. The top failed only
             FAIL (mutants, 25 of    ``mutants`` (83.3%, at least 85%), so the project
             30); hand-off refused   checks that read sign-off's output did not run, and
                                     the hand-off stopped at the top's verdict. Two
                                     survivors were in the abort queue's logic, and
                                     ``abort_queue`` was written for them
89919cf      sign-off of both        07:57 to 09:57 UTC: the release
             levels PASS, every
             project check, the
             hand-off and its
             read-back passed
============ ======================= =====================================================

The two runs wrote the same routed partition DEF, byte for byte, and every
sign-off figure of both levels other than the bench's run times and the top's
mutant draw is the same in both. The continuous integration run of 89919cf
in a clean clone with an empty ``HOME`` passed, and its top-level mutant
draw caught 26 of 30 and 20 of 20.

Sign-off
--------

Sign-off at the release bars of commit 89919cf, with ``lock`` (the locked
bench included), ``goals`` and ``record``:

=============================== ================ ================
Figure                          ``ibw_port``     ``ibw_top``
=============================== ================ ================
verdict                         PASS, 29 checks  PASS, 30 checks
period of ``clk``               0.800 ns         0.800 ns
setup, func SS / TT / FF (ps)   +0.68, +83.95,   +1.08, +76.15,
                                +121.76          +112.07
hold, func SS / TT / FF (ps)    +33.65, +20.84,  +34.48, +21.10,
                                +11.05           +10.83
setup, shift SS (ps)            +4,851.4         +94.7
worst setup path at SS          ``drain_ready``  ``verdict_data[46]``
                                to the skid      to ``arrive[3]``
                                count
cells after synthesis           24,649           12,907
cells as placed                 30,016           24,257
cell area (um2)                 4,318.4          3,432.9
utilization                     59.0%            80.8% (macros)
power on the workload (mW)      66.70            540.51
clock power (mW)                2.39             1.85
static drop                     0.38%            1.44%
port skew, SS / TT / FF (ps)    27.4, 30.5, 33.6 9.9, 7.9, 7.3
lines, branches                 99.8%, 99.6%     100%, 100%
mutants, control mutants        26 of 30, 19 of  26 of 30, 20 of
                                20               20
bench runs, added up            47 s             48 s
line rate, commit latency       200.95 Gb/s, 9   200.95 Gb/s, 9
router violations, DRC          0, 0             0, 0
=============================== ================ ================

``record`` compared 18 figures of each level with ``runs/signoff.csv`` and
found all within 2%. The top's power read 540.51 mW against the recorded
541.6 mW of release 3.1, which the record kept because a partial run had
counted the spine alone. The partition's uncovered line and branch are the
default branch of a case in ``ibw_port_commit.sv``, as before.

Project checks
--------------

Every project check of ``make signoff`` passed in the same run, and each
bad case failed as planned (``make -k`` ended with status 0):

- Flat timing (sign-off's netlists and parasitics): func setup +12.98 ps
  and hold +25.50 ps at SS, hold +10.82 ps at FF; shift setup +94.39 ps at
  SS. The worst partition input path is ``drain7_ready`` into the skid
  count (+33.41 ps).
- Clock latency over 47,483 flops: insertion 550.2 ps and skew 70.4 ps at
  SS, 392.8 and 72.6 ps at FF, both at ``u_port2``'s drain.
- Taps: 6.7 ps at SS (300.4 to 307.1 ps), 5.5 ps at FF.
- Scan: 4 chains of the partition and 36 of the tile shift their patterns;
  the bad netlists fail (chain 3, chain 34).
- Capture: 98 of 167 gates of the partition observed, 100 of 101 of the
  spine, 780 of 1,336 partition gates in the top; release 1.0 fails at both
  levels.
- Four-state outputs: none unknown for 500 cycles; the bad case fails.
- Cell mix: SLVT 8.77% (partition) and 8.75% (tile), hold buffers 3.03%
  and 2.88% of cell area; both bad cases fail.
- Spares: 504 cells in 14 groups, 1.37% of the partition's cell area,
  farthest cell 23.3 um; 342 in 19 groups in the spine strip, 1.35%,
  23.6 um; the bad layouts fail.
- Floorplans: 55 and 75 rules passed. Tile cells: 264,385 logic cells, and
  the bad case's stray cell fails.
- Reference model: every run's trace of the patched bench agrees.
- Hand-off: every level, mode and corner read back within 0.19 ps of
  sign-off with equal endpoint sets; both planted bad hand-offs fail.

Mutants
-------

Both runs drew the same mutants at each level. The partition's draws left
12, 17, 24 and 27 (all) and 98 (control), the top's 6, 7, 8, 19 and 21
(all) and 96 (control) in the run of d9abc33, and 7, 8, 19 and 21 in the
run of 89919cf, where ``abort_queue`` caught 6 and 96 in ``apb_reset``. The
reasons are in the Verification plan (Mutants, Draws of the abort repair).
Mutants 7 and 17 delay the release of one or two entries within the
release search, which no pin shows and the specification does not bound,
and they stay open.
