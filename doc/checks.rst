Checks
======

Own checks
----------

The sign-off command does not shift the scan chains, start the design from
an unknown state or count cells by threshold and purpose, so the project
covers these with three short checks of its own. Each works in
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
``check-xstate``             control outputs of ``ibw_top`` (RTL)       none unknown in 500 core cycles
                             after reset
``check-cell-mix-ibw_port``  SLVT cells and hold buffer area            SLVT at most 28% of cells, hold buffers
``check-cell-mix-ibw_top``                                              under 10% of cell area
============================ ========================================== ==========================================

``make checks`` runs the partition's scan check, the four-state check and
the partition's cell mix. ``make checks-bad`` runs the bad input of each,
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
measured delay or polarity differs from the trace.

The cells are simulated from models written by ``scripts/cell_models.py``
out of the kit's Liberty functions, because the kit's Verilog models hold
their flops in UDP tables that the simulator does not take and cover only
RVT. The memories use the project's models. The simulator also refuses a
net with the name of an instance, which the H-tree's buffers and nets share,
so those nets are renamed in a copy of the netlist first. The partition
check takes about a minute and the top check under six, most of it in
compiling the model.

======== ======================= ================ ========================
Chains   Placed netlist          Flops            Inverted
======== ======================= ================ ========================
0 to 3   ``ibw_port``            1,231, 1,232,    chain 0
                                 1,232 and 1,232
0 to 31  ``ibw_top``, partitions as above         every fourth, from 0
32 to 35 ``ibw_top``, spine      1,400, 1,400,    chain 34
                                 1,401 and 62
======== ======================= ================ ========================

Every chain shifted its pattern out at the traced length and polarity.

``make check-scan-ibw_port-bad`` ties ``SE`` of the 2,500th flop in a copy
of the partition netlist low. The trace still passes, since it does not read
``SE``, and the simulation fails with ``chain 2: the shifted pattern never
comes out of scan_out[2]``. ``make check-scan-ibw_top-bad`` does the same to
the 2,000th flop of the top netlist, a spine flop, and fails on chain 34
in the same way.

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
second. ``make check-xstate-bad`` removes the reset of ``apb_ready`` from a
copy of the APB slave, and the check fails with ``apb_ready`` unknown in all
500 samples.

Cell mix
~~~~~~~~

``scripts/cell_mix.py`` counts the leaf cells of a Verilog netlist through
its hierarchy, so the top with the partition netlist counts the spine and
eight partitions, or the components of one DEF. Tap, fill and decap cells
(LEF class ``CORE WELLTAP`` and ``CORE SPACER``) and the macros are left
out. A cell is SLVT when its master ends in ``_SL``, and a hold buffer when
the timing repair named its instance ``hold`` followed by a number. Areas
are the LEF sizes.

==================================== ========= ============ ==============
Netlist                              Cells     SLVT         Hold buffers
==================================== ========= ============ ==============
``ibw_port`` placed                  25,144    0            0
``ibw_port`` routed (DEF)            26,629    0            2.36% of area
``ibw_top`` placed, with partitions  222,329   11 (0.00%)   0
==================================== ========= ============ ==============

``make check-cell-mix-bad`` runs two crafted netlists in ``tests/cases``.
In ``cell_mix_slvt.v`` three of ten inverters are SLVT, and the check fails
with 30.00% of cells. In ``cell_mix_hold.v`` two hold buffers beside two
flops and a buffer give 15.09% of cell area, and the check fails on that
limit.
