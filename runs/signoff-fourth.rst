Fourth whole sign-off
=====================

The layout of commit ``31b27f3``, with its own power grid over the run-table
macros (run record "Own power grid over the run-table macros"), was judged
by the whole sign-off command with ``--record``, on 14 cores, in 31 minutes.
``signoff/pending`` was empty. IR drop and slew, the two open items of the
third run, passed. The DRC deck found four markers of one rule that the stock
blocks do not break, so the verdict was FAIL.

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       22 of 22 items passed
    PASS  power        5 of 5 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/M6.W.2: 4 of 'Max. vertical width of M6 : 640nm' at (19.67, 67.86) in gourdon_mlaa, (20.82, 67.86) in gourdon_mlaa, (21.97, 67.86) in gourdon_mlaa and 1 more; stock blocks have none
            note: the deck ran on 89 of the die's 441 windows; --seed draws others
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF FAIL gourdon_mlaa (not signed off): 27 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of this run: setup +41.3 ps at SS, hold +7.7 ps at FF, port skew
17.6 ps on ``clk_core`` at SS (at most 47.6 ps), 91.27 mW on the workload
at SS, IR drop 1.93% on VDD and 2.07% on VSS, line coverage 99.85% and
branch coverage 99.65%, mutants 28 of 30 and 19 of 20 caught.
``runs/signoff.csv`` holds them.

M6 width at the run-table stacks
--------------------------------

The markers lie on the south M8 strap over run-table macro 0, at the M5
strap pitch of 1.152 um. Each M5 to M8 stack of the new grid had 20 rows of
cuts under the 1.6 um M8 strap, so its M6 pad was 0.046 um wide and 1.57 um
tall. M6 is a horizontal layer, and its shapes may be at most 0.64 um tall.
The deck samples windows, so the other stacks of both run-table grids, which
were built the same way, break the rule too and were not all drawn.

The stacks now have at most seven rows of cuts (``pdn(run_table_stack_rows)``
in ``flow/settings.tcl``), which makes the M6 pad 0.53 um tall. The DEF of the
power-grid stage was read for M6 shapes over 0.64 um tall, and none was found.
