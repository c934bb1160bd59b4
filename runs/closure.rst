Trial sign-off of the gated design
==================================

Before the clean run of ``make signoff``, both levels of the gated design
were built in the working build on eight threads and judged by whole
sign-off runs and by the project's own checks. The flows repeat exactly at a
fixed thread count, so these runs show what the clean run will meet.

First trial
-----------

The layouts of commit 8f11c79 were judged with the bench of commit e0b71ae
(``signoff run`` on 3 and 6 cores, about 45 and 60 minutes).

::

   ibw_port:
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: drain_ready
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved
           equivalent, 1 set aside)
   SIGNOFF FAIL ibw_port (not signed off): 25 passed; failed: mutants, electrical
   ibw_top:
   FAIL  levels       0 of 1 items passed
         fail ibw_port: no run of its own has judged this GDS
   SIGNOFF FAIL ibw_top (not signed off): 28 passed; failed: levels

Every other check of both levels passed, DRC and LVS included. The top's
``levels`` check fails only because the partition's run failed.

Port buffer
-----------

At placement ``drain_ready`` drove one inverter. The timing repair after the
tree moved two of that inverter's loads, an ``OAI21`` and an ``AND3`` of the
drain's load conditions, onto the port's own net to win the inverter's
delay on the 490 ps budget. ``flow/scripts/port_cts_post.tcl`` now marks the
net of every input that drives a single buffer or inverter as not to be
touched before the repair, so that only that cell may be sized. A first try
marked every input with a single load, which also barred hold repair on the
scan inputs that feed a flop directly and left hold at -44.1 ps at FF. Both
tries ran from the tree stage on four threads.

========================== ============ ============ ============
Flow figure (ps)           Before       Every input  Buffered
                                        kept         inputs kept
========================== ============ ============ ============
setup at SS                +19.2        +19.6        +20.6
hold at FF                 +8.1         -44.1        +11.1
inputs with several loads  1            0            0
========================== ============ ============ ============

Mutants
-------

The top's draw left nine survivors and the partition's eight. The bench of
commit 7532506 catches every survivor of the top's draw except the page-store
write enable, which no pin shows (Verification plan, Mutants). A mutation run
of the top with that bench (``--only mutants`` on 4 cores, 17 minutes) gave:

::

   PASS  mutants      2 of 2 items passed, 1009 s
         note: survivor 7 (all): rtl/ibw_sram_page.sv:10: ... write stuck at 1
           at pin we_in of u_port3.g_bank[1].g_slice[2].u_page.u_ram

============================ ================ ================
Top draw                     Bench of e0b71ae Bench of 7532506
============================ ================ ================
over all modules             26 of 30         29 of 30
control logic                15 of 20         20 of 20
============================ ================ ================

The partition's survivors are answered in the Verification plan (Mutants),
and its result is in the sign-off record.

Second trial
------------

The layouts of commit 6b90a87 were judged by sign-off's timing group
(``--only timing``) and by ``make flat-timing clock-latency
htree-taps-routed-ibw_top`` on those runs' netlists and parasitics.

======================================= ============== ==============
Figure                                  First trial    Second trial
======================================= ============== ==============
partition setup, sign-off               +35.9 ps       +40.5 ps
partition hold, sign-off                +3.0 ps        +6.1 ps
top setup, sign-off                     +17.7 ps       +34.6 ps
top hold, sign-off                      +10.3 ps       +9.2 ps
flat setup, functional, SS              --             +34.57 ps
flat hold, functional, FF               --             +9.25 ps
flat setup, shift, SS                   --             +100.11 ps
insertion delay, any flop, SS / FF      --             523.1 / 356.1 ps
skew, flops of both levels, SS / FF     --             53.4 / 48.8 ps
tap spread, SS / FF                     --             7.0 / 4.9 ps
======================================= ============== ==============

Not run in the second trial: the checks outside the timing group, which the
clean run makes.
