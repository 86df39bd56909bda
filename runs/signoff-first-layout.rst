Whole sign-off of the first routed layout
=========================================

The first layout of the synthesized netlist (38,940 cells, die 210.87 um
square, a commit of the earlier history) was judged by the whole sign-off
command in both modes at SS, TT and FF with extracted parasitics. It ran
for 35 minutes on four cores.

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 20 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[12], ...
    FAIL  crossings    11 of 12 items passed
            fail unlisted/func: 2 crossings with no [[crossing]] entry: u_cfg_reset.reset_4_n (clk_cfg) to u_cdc.u_sample_ack_sync...
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 363 pins over; worst u_l2_pipe.stage_2[289]$_DFF_P_/D 0.7202 ns (at most 0.32)
    PASS  slack        42 of 42 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 9.267 % (at most 3), 58.4 mV at u_vsearch.u_runtable.g_macro[0].u_rf.u_macro (64.228, 89.232)
            fail drop/VSS: 8.6892 % (at most 3), 54.7 mV at u_vsearch.u_runtable.g_macro[0].u_rf.u_macro (64.228, 89.232)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL gourdon_mlaa (not signed off): 24 passed; failed: structure, crossings, ir, electrical, record

Causes
------

The write-data bits above bit 11 are never stored, because no register is
wider than 12 bits. They are now listed as unread inputs with that reason.

The register reset holds the settings request and the status acknowledge low
at the inputs of their synchronizers, which the crossing entries did not
name. The entries now list the reset flop under ``gated_by``.

All but 15 of the slew misses are on the L2 crossing. The router changed M6
track on every crossing net through short M5 jogs, up to 503 shapes on one
net, so the far end of the 210 um wire saw up to 720 ps of slew against the
library's 320 ps. The other 15 are core nets at up to 399 ps, which the
flow's repair had judged on estimated wires.

Only the two run-table macros dropped far: every other point stayed within
8 mV (1.3%). Their M4 supply pins are reached by too few via stacks from the
M9 straps, so their 0.6 mW each flows through a narrow path.

Figures
-------

=====================  ==============  ==========================================
figure                 value           limit
=====================  ==============  ==========================================
setup slack, SS        +38.0 ps        0
hold slack, FF         +4.8 ps         0
clock skew             42.8 ps
clock slew             32.6 ps         60 ps at TT
power (workload)       92.1 mW         none
IR drop                9.27%           3%
coverage               99.9% / 99.7%   90% lines and branches
mutants                28/30, 19/20    26/30 and 14/20
drc, lvs               0 markers       stock markers not judged
=====================  ==============  ==========================================

Not run or not judged: the kit has no antenna rules for ASAP7, and the DRC
deck ran on 97 of the die's 484 windows, as the sign-off draws them.
