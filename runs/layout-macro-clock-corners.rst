Macro clock lead across corners
===============================

The layout of commit ``641fc51`` clocked the fifteen macros from a tree
builder branch at the clock port and delayed the register tree behind five
small buffers until the macros led by 60.7 ps at FF. At SS the same lead was
140.9 ps, which took about 80 ps from every flop-to-macro path. All runs
below were made with the four-lane netlist of that layout, on 4 threads.

Cause
-----

ASAP7 has one set of wire parasitics, so wire delay is the same at every
corner and only cell delay scales. The old branch was mostly wire (a 150 um
run from the port to its first buffer), while the delay buffers were lightly
loaded cells. The lead is their difference, so it grew faster than either
tree. The clock paths of the old layout at the clock tree stage show it. A
delay buffer took 33.4 ps at SS and 17.3 ps at FF, and the branch's first
buffer, with the long run on its input, 99.6 ps and 68.3 ps:

::

    SS   1    0.5   13.2   33.4  132.0 ^ clock_delay_212431/Y (BUFx4_ASAP7_75t_R)
    FF   1    0.6    6.5   17.3   66.9 ^ clock_delay_212431/Y (BUFx4_ASAP7_75t_R)
    SS   2   24.1   42.2   99.6  159.6 ^ clkbuf_0_macro_clock_0/Y (BUFx12f_ASAP7_75t_R)
    FF   2   24.9   20.5   68.3   95.8 ^ clkbuf_0_macro_clock_0/Y (BUFx12f_ASAP7_75t_R)

The mean register arrival was 423.0 ps at SS and 225.7 ps at FF (a ratio of
1.87), the macros' 282.1 ps and 165.0 ps (1.71), and the lead 140.9 ps and
60.7 ps (2.32).

Fix
---

Each macro now has a chain of the register tree's own buffer (BUFx12f, at
most 70 um of wire each) from a net of the register tree above its clock
gates. The tap is the net whose arrival at FF, plus the chain, puts the
macro 60 ps ahead of the mean register, and among taps within 5 ps the
shortest chain is taken. Each round builds the chains, measures them, and
tries again where a macro misses its aim. The far banks cannot get 60 ps
ahead of a balanced tree, so the register tree is still delayed behind its
root, now by two LVT BUFx4. The chains are built of the same stages as the
trunk that they run beside, so the lead scales about as the register tree
does.

The first sign-off of the new layout failed hold at SS on read paths by
23.3 ps, because each chain net had the name of its buffer. Extraction then
wrote the wires under the instance, and the sign-off's timer read the
chains without wire (``pin macro_clock_4_0:23 not found``). The nets are now
named apart, and the layout was routed again.

Attempts
--------

Figures at the clock tree stage, from placement estimates. Hold is at FF and
setup at SS, on paths into the macros.

==================================  ======  =========  =========  =======  ========
run                                 delays  lead, FF   lead, SS   hold     setup
==================================  ======  =========  =========  =======  ========
port branch (commit ``641fc51``)    5       60.7 ps    140.9 ps   +37.8    +60.3
chains of 50 um, RVT delays         3       61.8 ps    120.8 ps   +53.1    +86.5
chains of 50 um, LVT delays         3       61.2 ps    114.8 ps   +52.3    +101.6
chains of 70 um, LVT delays         2       59.8 ps    114.6 ps   +51.6    +121.1
==================================  ======  =========  =========  =======  ========

The last row is commit ``2bfb4dc``. ``check_clocks.py`` passes on its
figures.

Before and after
----------------

Routed layouts, timed with the flow's extraction, unless the row says
sign-off. The lead at TT was read with the typical libraries alone on the
routed SPEF. The ratio is SS over FF.

=======================================  ==============  ==============
figure                                   ``641fc51``     ``2bfb4dc``
=======================================  ==============  ==============
lead, FF                                 80.3 ps         63.7 ps
lead, TT                                 110.4 ps        82.8 ps
lead, SS                                 164.9 ps        117.7 ps
lead ratio                               2.05            1.85
mean register arrival ratio              1.88            1.82
lead of each macro at FF                 77.0 to 83.0    54.6 to 74.4
worst setup into the macros, SS          +63.3 ps        +89.4 ps
worst setup out of the macros, SS        +199.0 ps       +140.5 ps
worst hold into the macros, FF           +62.5 ps        +52.6 ps
macro inputs that miss hold at FF        0 of 3,018      0 of 3,018
hold buffers on macro inputs             0               0
hold buffers in all                      5,266           5,740
setup WNS, SS                            +49.4 ps        +13.4 ps
hold WNS, FF                             +5.9 ps         +7.8 ps
global route demand over capacity        8,555           10,508
cell area                                8,760 um²       8,843 um²
sign-off setup, SS                       +59.7 ps (s)    +24.2 ps (s)
sign-off hold                            +5.4 ps (s)     +7.3 ps (s)
sign-off worst slew, SS                  313 ps (s)      324.2 ps (s)
=======================================  ==============  ==============

(s) marks the sign-off command's own timing. The old sign-off figures are
from the run record "Fifth whole sign-off". The new ones are from
``signoff run ... --only slack,electrical`` on the routed layout of
``2bfb4dc``:

::

    FAIL  electrical   11 of 13 items passed, 311 s
            fail slew/func/SS: 1 pins over; worst u_l2_pipe.stage_2[233]$_DFF_P_/D 0.3242 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst u_l2_pipe.stage_2[233]$_DFF_P_/D 0.3242 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 312 s
    figures: period_ns=0.952 setup_slack_ns=0.024212 hold_slack_ns=0.007285

Open and unchecked
------------------

The electrical check fails on one crossing input, 4.2 ps over its slew
limit. The crossing wires are the same length as before (113,090 um on
M6), so the added load is most likely coupling to the chains, which run on
the clock layers beside the crossing tracks. This has not been confirmed.

The chains add about 1,600 um of clock wire (2,452 um against 832 um for
the old branch), and global routing took a gated clock net of
``u_linebuf`` around the congestion (250 um against 100 um before). That
net's late capture clock brought hold buffers onto a register path, which
now sets the worst setup at SS (``u_linebuf.window_first`` to
``u_linebuf.top_q[59]``, +13.4 ps). Chains that share a trunk toward
neighbouring macros would cut this wire, and have not been tried.

The lead at SS is about 115 ps, not the 60 ps that the memory budgets
assume, so paths into the macros still have about 55 ps less at SS than
those budgets give them, and read paths about 55 ps more.

The flop-to-macro figures at global route, before repair, were not read
apart from the route stage's figures. The TT lead at the clock tree stage,
the whole sign-off, and the clock and parasitics checks were not run.
