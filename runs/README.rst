Runs
====

Each run that decided something has a record in this folder. Slacks are at
SS for setup and the worst corner for hold, from the flow's final report
with extracted parasitics unless the stage is a sign-off run. Area is the
standard-cell area without fillers and taps.

============================= ================ ========== ======== ========== ========== ===== =========== =========================
Run                           Stage reached    WNS (ps)   TNS (ps) Hold (ps)  Overflow   DRC   Area (um2)  Record
============================= ================ ========== ======== ========== ========== ===== =========== =========================
ibw_port, memory clock tries  clock tree       see record 0        see record --         --    --          ``port_clock_tree.rst``
ibw_port, reserve 25%         GDS and views    +32.5      0        +12.2      3          4     3,800.8     ``port_route.rst``
ibw_port, reserve 20%         GDS and views    +36.0      0        +11.2      1          4     3,803.9     ``port_route.rst``
ibw_port, reserve 15%         GDS and views    +29.1      0        +10.1      0          4     --          ``port_route.rst``
ibw_port, output buffers      GDS and views    +44.2      0        +10.2      0          4     3,806.3     ``port_route.rst``
ibw_port, first sign-off      sign-off         +61.6      0        -30.5      0          4     3,811       ``port_signoff.rst``
ibw_port, rst_n hold, 15%     GDS and views    +31.2      0        +10.5      1          4     3,799.7     ``port_route.rst``
ibw_port, rst_n hold, 10%     GDS and views    +44.1      0        +10.4      0          4     3,800.4     ``port_route.rst``
ibw_port, second sign-off     sign-off         +64.3      0        +8.5       0          4     3,805.1     ``port_signoff.rst``
ibw_port, third sign-off      sign-off, OPEN   +64.3      0        +8.5       0          4     3,805.1     ``port_signoff.rst``
ibw_port, macro rows apart    detailed route   +34.6      0        +10.0      0          0     --          ``port_route.rst``
ibw_port, clock cell tries    clock tree       see record 0        see record --         --    --          ``port_clock_latency.rst``
ibw_port, SLVT clock tree     GDS and views    +44.2      0        +9.2       1          0     3,782.3     ``port_clock_latency.rst``
ibw_port, fourth sign-off     sign-off, FAIL   +55.9      0        +8.5       1          0     3,787       ``port_signoff.rst``
ibw_port, fifth sign-off      sign-off, PASS   +55.9      0        +8.5       1          0     3,787       ``port_signoff.rst``
ibw_top, placed               placement        +25.9      0        --         0          --    3,169       ``floorplan.rst`` (top)
ibw_top, first route          GDS              +30.2      0        -5.1       0          0     3,397.2     ``top_route.rst``
ibw_top, first timing run     sign-off, timing -3,943     --       -7.7       0          0     3,397.2     ``top_route.rst``
ibw_top, port buffer trial    GDS              +30.1      0        +4.6       0          0     3,784.5     ``top_port_buffers.rst``
ibw_top, drain_ready tries    GDS              see record 0        see record 0          0     --          ``top_margin_rows.rst``
ibw_top, margin rows, 1 stage GDS and views    +12.3      0        +4.6       0          0     3,736.7     ``top_margin_rows.rst``
ibw_top, first sign-off       sign-off, FAIL   -0.8       -1.4     +3.1       0          0     3,736.7     ``top_signoff.rst``
ibw_top, LVT buffers on 0, 4  GDS and views    +15.0      0        +4.6       0          0     3,736.7     ``top_margin_rows.rst``
ibw_top, final sign-off       sign-off, PASS   +3.3       0        +3.1       0          0     3,736.7     ``top_signoff.rst``
ibw_port, gated tree tries    GDS and views    see record 0        see record --         --    --          ``clock_gating.rst``
ibw_top, gated tree tries     GDS and views    see record 0        see record --         --    --          ``clock_gating.rst``
ibw_port, gated trial         sign-off, FAIL   +35.9      0        +3.0       0          0     4,124.9     ``closure.rst``
ibw_top, gated trial          sign-off, FAIL   +17.7      0        +10.3      0          0     3,881.9     ``closure.rst``
ibw_port, inputs kept         GDS and views    +20.6      0        +11.1      0          0     4,118.7     ``closure.rst``
ibw_port, timing trial        sign-off, timing +40.5      0        +6.1       --         --    --          ``closure.rst``
ibw_top, timing trial         sign-off, timing +34.6      0        +9.2       --         --    --          ``closure.rst``
ibw_port, clean sign-off      sign-off, PASS   +40.5      0        +6.1       0          0     4,123.4     ``signoff_clean.rst``
ibw_top, clean sign-off       sign-off, PASS   +34.6      0        +9.2       0          0     3,794.6     ``signoff_clean.rst``
both, power before gating     sign-off, power  --         --       --         --         --    --          ``power.rst``
ibw_port, release 1.0         release, PASS    +40.5      0        +6.1       0          0     4,123.4     ``release.rst``
ibw_top, release 1.0          release, PASS    +34.6      0        +9.2       0          0     3,794.6     ``release.rst``
ibw_port, ECO test enable     ECO, GDS, views  +20.7      0        +11.1      --         0     4,123.4     ``eco_gate_test_enable.rst``
ibw_top, ECO test enable      ECO, GDS, views  +27.0      0        +8.9       --         0     3,794.6     ``eco_gate_test_enable.rst``
ibw_port, ECO record run      sign-off, PASS   +41.1      0        +6.1       0          0     4,123.4     ``eco_gate_test_enable.rst``
ibw_top, ECO record run       sign-off, PASS   +34.6      0        +9.1       0          0     3,794.6     ``eco_gate_test_enable.rst``
both, release 1.1, 2 starts   stopped          --         --       --         --         --    --          ``release_1_1.rst``
ibw_port, release 1.1         release, PASS    +41.1      0        +6.1       0          0     4,123.4     ``release_1_1.rst``
ibw_top, release 1.1          release, PASS    +34.6      0        +9.1       0          0     3,794.6     ``release_1_1.rst``
ibw_port, 2.0 lever trials    sign-off, timing see record 0        see record 0          0     see record  ``area_recovery.rst``
ibw_top, 2.0 lever trials     sign-off, timing see record 0        see record 0          0     see record  ``area_recovery.rst``
ibw_port, 2.0 record run      sign-off, PASS   +20.1      0        +11.6      0          0     3,901.9     ``area_recovery.rst``
ibw_top, 2.0 record run       sign-off, PASS   +23.8      0        +13.8      0          0     3,295.3     ``area_recovery.rst``
both, release 2.0, 1 start    stopped          --         --       --         --         --    --          ``release_2_0.rst``
ibw_port, 2.0 run a733c35     release, PASS    +20.1      0        +11.6      0          0     3,901.9     ``release_2_0.rst``
ibw_top, 2.0 run a733c35      release, PASS    +23.8      0        +13.8      0          0     3,295.3     ``release_2_0.rst``
both, 2.0 run a733c35 handoff stopped          --         --       --         --         --    --          ``release_2_0.rst``
both, 2.0 run 484d3b1         release, PASS    --         --       --         --         --    --          ``release_2_0.rst``
ibw_port, 2.0 at 800 ps       timing only      -74.8      -50,996  met        --         --    --          ``speed_grade.rst``
ibw_port, 3.0 record 869caf7  sign-off, PASS   +20.5      0        +9.6       0          0     3,960.9     ``speed_grade.rst``
ibw_top, 3.0 record 1c6e655   sign-off, PASS   +10.5      0        +5.8       0          0     3,368.9     ``speed_grade.rst``
ibw_port, 3.0 run 4b79d31     release, PASS    +20.5      0        +9.6       0          0     3,960.9     ``release_3_0.rst``
ibw_top, 3.0 run 4b79d31      release, PASS    +10.5      0        +5.8       0          0     3,368.9     ``release_3_0.rst``
both, 3.0 run 4b79d31         release, PASS    --         --       --         --         --    --          ``release_3_0.rst``
both, 3.0 run c255f4e         release, PASS    --         --       --         --         --    --          ``release_3_0.rst``
ibw_top, 3.1 first mapping    before the edit  -50.9      --       +27.4      --         --    --          ``eco_revision.rst``
ibw_top, 3.1 first trial      ECO, GDS         -103.4     --       +7.9       --         0     --          ``eco_revision.rst``
ibw_top, 3.1 registered       ECO, GDS         +8.5       0        +7.8       --         0     3,368.9     ``eco_revision.rst``
ibw_top, 3.1 record 425990b   sign-off, PASS   +9.1       0        +6.7       --         0     3,368.9     ``eco_revision.rst``
ibw_port, 3.1 layout          GDS and views    +18.0      0        +3.0       0          0     4,007.4     ``release_3_1.rst``
ibw_top, 3.1 layout           GDS              +9.6       0        +9.5       0          0     3,556.4     ``release_3_1.rst``
ibw_port, 3.1 record          sign-off, PASS   +19.2      0        +11.6      0          0     4,012.7     ``release_3_1.rst``
ibw_top, 3.1 record           sign-off, FAIL   +7.8       0        +8.8       0          0     3,557.3     ``release_3_1.rst``
ibw_top, 3.1 ECO trials       ECO, flat timing see record 0        see record --         --    --          ``release_3_1.rst``
ibw_port, 3.1 run f217004     release, PASS    +19.2      0        +11.6      0          0     4,012.7     ``release_3_1.rst``
ibw_top, 3.1 run f217004      release, PASS    +7.8       0        +8.8       0          0     3,557.3     ``release_3_1.rst``
both, 3.1 run a683da1         release, PASS    --         --       --         --         --    --          ``release_3_1.rst``
ibw_port, abort repair        GDS and views    -5.4       -24.5    +7.3       0          0     4,313.1     ``abort_order.rst``
ibw_top, abort repair trials  GDS, sign-off    see record --       see record 0          0     --          ``abort_order.rst``
ibw_top, abort repair, aim    GDS              -9.6       -9.6     +11.5      0          0     3,432.1     ``abort_order.rst``
ibw_port, run d9abc33         release, PASS    +0.68      0        +11.1      0          0     4,318.4     ``abort_order.rst``
ibw_top, run d9abc33          release, FAIL    +1.08      0        +10.8      0          0     3,432.9     ``abort_order.rst``
ibw_port, run 89919cf         release, PASS    +0.68      0        +11.1      0          0     4,318.4     ``abort_order.rst``
ibw_top, run 89919cf          release, PASS    +1.08      0        +10.8      0          0     3,432.9     ``abort_order.rst``
============================= ================ ========== ======== ========== ========== ===== =========== =========================

The row of the macro rows apart is a trial of a floorplan change on the
same netlist, and its slacks are from the clock tree stage, before routing.
The fourth sign-off failed only on a test that failed on the RTL as well,
and the fifth, on the same layout, passed. The first timing run of the top
timed the last scan chain against the wrong clock in shift mode, which the
constraints now correct. Top slacks are at SS for setup and FF for hold,
from the flow's extraction unless the stage is a sign-off run. The release
1.0 rows are the sign-off runs of ``make signoff`` at commit daeedca with the
release bars. The ECO rows are the flow's final report on the edited
databases, against the flow's own constraints, and the record runs of the
ECO configurations that wrote ``runs/signoff.csv``. The release 1.1 rows are
the sign-off runs of ``make signoff`` at commit 88876c5 with the release
bars, on the ECO'd layouts. The 2.0 lever trials are partitions and tops
built from working copies with one lever more each, checked by sign-off's
timing, clock, electrical and power checks. The 2.0 record rows are the
whole sign-off runs of commit 5d79f37 without the release bars that wrote
``runs/signoff.csv``, and the 2.0 run rows those of the release runs with the release bars: at
a733c35 sign-off passed and the hand-off stopped, so the run was made
again at 484d3b1, whose sign-off, checks and hand-off passed (release 2.0).
The 3.0 rows are the routed 2.0 partition timed at 800 ps with 2.0's
constraints (``make period-groups``) and the record run of 3.0 without the
release bars, whose top was built again in the same build at 1c6e655,
and the release run of 4b79d31 with the release bars, whose sign-off,
checks and hand-off passed with the same figures (release 3.0). The run
was made again at c255f4e and gave the same figures. The 3.1 rows
are release 3.1's change of the routed 3.0 top: the new paths of the first
mapping timed before the edit (commit 31ab597), its trial edit routed to the
end with the flow's extraction, the edit with the registered decode at
425990b with the flow's extraction (``make revision-report``), and the record
run of the ECO configuration without the release bars. The abort repair rows
are the flows' final reports of the new layouts against the flows' own
references, the top's trials before the verdict inputs' setup aim, and the
release runs of d9abc33, whose top failed only its mutant draw, and of
89919cf, with the ECO'd top.
