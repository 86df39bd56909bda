Fifth whole sign-off
====================

The layout of commit ``641fc51``, with the run-table stacks held to seven
rows of cuts (run record "Fourth whole sign-off"), was judged by the whole
sign-off command with ``--record``, on 14 cores, in 32 minutes.
``signoff/pending`` was empty. Every check passed, and the verdict was
SIGNOFF PASS.

::

    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  power        5 of 5 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 89 of the die's 441 windows; --seed draws others
    PASS  clocks       22 of 22 items passed
    PASS  sdc          24 of 24 items passed
    SIGNOFF PASS gourdon_mlaa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks not applicable were: ``frozen`` (the configuration freezes
nothing), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no
rebuilt view is listed), ``levels`` (there is one level), ``faults`` (no
fault is listed) and ``record`` (figures written, not compared).

Figures
-------

==============================  ==========================================
figure                          value
==============================  ==========================================
setup slack, func, SS           +59.7 ps, ``u_blend.digit_q[81]`` to
                                ``u_blend.partial_q[356]``
hold slack, func and shift, FF  +5.4 ps, ``u_linebuf.next_q[147]`` to the
                                scan input of ``u_linebuf.line_start_q[136]``
port skew, clk_core, SS         18.6 ps (at most 47.6 ps)
worst slew, SS                  313 ps at ``u_l2_pipe.stage_2[232]/D``
                                (at most 320 ps)
IR drop                         1.93% on VDD, 2.07% on VSS, at color banks
power, workload at SS           91.29 mW
line and branch coverage        99.85% and 99.65%
mutants caught                  28 of 30, and 19 of 20 of control
cell area                       8,562 um²
==============================  ==========================================

``runs/signoff.csv`` holds the recorded figures.

The DRC deck samples windows: this run drew 89 of the 441. The M6 rule that
failed in the fourth run was also looked for in the power-grid stage's DEF,
which has no M6 shape over 0.64 um tall, and the DRC check alone was run
again with ``--seed 2`` to draw other windows (see below).

The DRC check alone, run again on the same layout with ``--seed 2``, drew
another 89 windows and passed (3 of 3 items). Together the two draws
judged at most 178 of the 441 windows; the rest of the die was not run
through the deck.

::

    PASS  drc          3 of 3 items passed, 1075 s
            note: the deck ran on 89 of the die's 441 windows; --seed draws others
