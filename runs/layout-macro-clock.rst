Macro clock branch and L2 input hold
====================================

The clock tree stage takes the macros' clock pins off the register tree and
hangs them on a branch of their own, which is meant to arrive about 60 ps
ahead of the mean register, so that the macros' 50 ps input hold needs no
delay buffers. The first runs were on a trial netlist of 80,600 cells with
the block's ports, macros and crossing, the last on the synthesized netlist.

Macro branch
------------

The branch was first tapped into the register tree wherever its macros came
nearest the aim. Even at the clock port they came late, because the branch
spans the same distance as the register tree and takes as many levels:

::

    == cts: macro branch on clk_core: macros at 294.2 ps, aim 239.2 ps
    == cts: macro branch on clknet_0_clk_core: macros at 293.3 ps, aim 239.2 ps
    == cts: macro branch on clknet_1_0__f_clk_core: macros at 348.4 ps, aim 239.2 ps

The branch now taps the clock port, and the register tree is delayed behind
its root by one buffer at a time until the macros lead. Delay buffers change
less from the slow to the fast corner than the wires of the trees, so a lead
set at the slow corner shrank at the fast one. The lead is now set at the
fast corner, where the macros' hold binds.

==============================  ==========  ==========  ==========
run                             buffers     lead, SS    lead, FF
==============================  ==========  ==========  ==========
branch at the best tap          0           5.0 ps
lead set at SS (trial)          2           69.0 ps     24.5 ps
lead set at FF (synthesized)    3           132.6 ps    62.8 ps
==============================  ==========  ==========  ==========

The larger lead at SS takes about 130 ps from paths into the macros, whose
budget in the architecture is about 780 ps, and gives it to the read paths.

L2 input hold
-------------

With the tree built, every stage-1 flop of the crossing missed hold at FF, by
up to 29.6 ps. The input delay of 0 counts from the reference register that
the constraints take at the mean arrival, and with the 5% derates the late
capture clock of a stage-1 flop and the early reference differ by about
30 ps, against a port buffer of 17 ps. The crossing takes no other cell, so
the stage now steps each missing bit's port buffer to a slower one (BUFx2,
then HB1xp67 to HB4xp67) until its hold slack is 5 ps or more. Repair then
leaves the crossing alone.

==============================  ===================
run                             hold at FF, clk_l2
==============================  ===================
BUFx4 port buffers              -29.6 ps
stepped port buffers (trial)    +6.9 ps
stepped port buffers (synth.)   +3.8 ps
==============================  ===================

The hold figure of the synthesized run is after repair, from placement
estimates. Neither figure has been taken from sign-off.
