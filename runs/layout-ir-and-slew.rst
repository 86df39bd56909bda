IR drop at the run-table macros and slew on long nets
=====================================================

The first whole sign-off run failed static IR drop (9.27% on VDD, 8.69% on
VSS, against 3%) and slew (363 pins over 320 ps). The crossing fix of the run
record "L2 crossing on straight M6 tracks" took the slew misses to 3 pins.
This record follows the rest on the 62% layout.

IR drop
-------

Every point of the die but the two run-table macros stayed within 8 mV. The
current table of the sign-off shows why: each run-table macro draws about
10 mA through six via stacks, 1.69 mA a stack.

::

    M4,35.3900,72.8640,M5,35.3900,72.8640,1.689e-03
    M4,35.3900,74.4000,M5,35.3900,74.4000,1.689e-03

The power table gives each ``fakeregfile_64x64`` 5.78 mW from its Liberty
view, and the sign-off adds the 0.6 mW of the specification on top, which
makes 6.4 mW, about ten times the specification's figure. The banks get
3.25 mW from Liberty and 2.0 mW on top, and have 56 to 97 stacks a net.

Two changes were tried. Keeping the crossing bits out of the run-table rows
kept their stacks (6 to 7 a net, from 4 to 5), and gave 10.2% on VDD. A grid
of its own over each run-table macro, with M9 straps at 1.8 um, gave 16 to 20
stacks but cut the core straps that are the net's pins, and gave 10.9%. The
first change was kept because it costs nothing. Scaled to the
specification's 0.6 mW, the drop at the run-table macros would be about a
tenth of the measured one, which is an estimate by proportion and was not
run.

=======================================  ========  ========
layout                                   VDD       VSS
=======================================  ========  ========
first layout                             9.27%     8.69%
62% layout, crossing skips the rows      10.23%    9.51%
62% layout, own grid over the macros     10.91%    9.02%
=======================================  ========  ========

Slew
----

After the crossing fix, 23 pins at SS stayed over the limit on the 62%
layout, worst 553 ps at ``load_slew9032/A``. The flow's timer put that pin at
175 ps on the same extracted wires: both extractions give the net about
7.3 kohm and 62 to 65 fF, and only the sign-off's timer degrades the slew
along the wire. Giving the vias their resistance before the flow extracts
changed nothing here. The placement stage now cuts every net longer than
100 um before routing, so that no net reaches such a resistance.
