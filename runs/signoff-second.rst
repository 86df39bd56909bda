Second whole sign-off
=====================

The layout of an earlier commit (62% core, crossing on straight M6 tracks
clear of the run-table rows, long nets cut before routing) was judged by the
whole sign-off command with ``--record``. It ran for 36 minutes on four
cores and wrote ``runs/signoff.csv``.

::

    FAIL  crossings    11 of 12 items passed
            fail unlisted/func: 2 crossings with no [[crossing]] entry: u_cfg_reset.reset_4_n (clk_cfg) to u_cdc.u_sample_ack_sync...
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 57 pins over; worst u_blend.u_resolve_gate.u_icg/SE 0.4625 ns (at most 0.32)
    PASS  slack        42 of 42 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 10.229 % (at most 3), 64.4 mV at u_vsearch.u_runtable.g_macro[0].u_rf.u_macro (19.192, 79.776)
    PASS  drc          3 of 3 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL gourdon_mlaa (not signed off): 25 passed; failed: crossings, electrical; open: ir

Causes and fixes
----------------

The register block's reset flop holds the settings request and the status
acknowledge low at their synchronizers into ``clk_core``, and the crossing
entries named it only as a gate. It is now listed as a reset crossing. A run
of the crossings check alone on the same layout then passed all 13 items.

All 57 slew misses were on the clock gates' test enable, which case analysis
holds constant, so the flow's repair never buffered it. The placement stage
now lifts the case analysis for its slew repair. On the next layout the
sign-off's electrical and slack checks alone gave 14 pins over at SS, worst
393 ps on the same net, and no miss at TT or FF, with setup +44.7 ps and
hold +8.7 ps. The routing and ECO stages then lifted the case analysis for
their slew repair too, and on that layout the two checks gave 1 pin over at
SS, ``_71920_/Y`` at 334 ps, with setup +21.7 ps and hold +8.0 ps. The run
record "Third whole sign-off" gives the cause and the fix of that pin.

The IR drop is listed as open: the run-table macros count their Liberty
power plus the specification's, about ten times the specification's figure
(run record "IR drop at the run-table macros and slew on long nets").

Figures
-------

=====================  =============  ===================================
figure                 value          limit
=====================  =============  ===================================
setup slack, SS        +21.4 ps       0
hold slack, FF         +8.9 ps        0
clock skew             49.9 ps
clock slew             47.8 ps        60 ps at TT
port skew              22.2 ps        47.6 ps on clk_core
power (workload)       91.7 mW
IR drop                10.23%         3%, open
utilization            67.96%         62% at the floorplan (61.95%)
coverage               99.9% / 99.7%  90% lines and branches
mutants                28/30, 19/20   26/30 and 14/20
drc, lvs               0 markers
=====================  =============  ===================================

Not run: the whole sign-off on the layouts with the buffered test enable,
which had only the electrical and slack checks. The DRC deck ran on the
windows that the sign-off draws, not on the whole die.
