Hold repair to 10 ps
====================

Release 1.0 (commit ``80012a1``) closed hold at FF with +4.3 ps on top of the
8 ps hold uncertainty. The flow repaired hold to a 5 ps margin on placement
and global-route parasitics and mended only negative slack on the routed
database. This record reads the worst hold paths of that layout, gives the
cause of each group, and repairs hold to about 10 ps at FF without letting
setup at SS fall under +40 ps. All runs were made on 8 threads with the
six-lane netlist of release 1.0.

Worst paths of release 1.0
--------------------------

``make hold-paths`` times the final database on the flow's own extraction
in both modes at FF. It gave the sign-off's +4.3 ps as the worst slack. The
20 worst endpoints are the same in both modes, because the functional mode
times the scan inputs as well:

::

    rank hold_ps skew_ps setup_ps stages hb buf  start -> end
    1        4.3  -153.7   318.9      1  1   0  port l2_w_data[289] -> u_l2_pipe.stage_1[289]$_DFF_P_/D
    2        4.3   -21.3   769.8      9  0   7  u_linebuf.g_queue[3].data_q[71]$_DFF_P_/QN -> u_linebuf.g_queue[0].data_q[13]$_DFF_P_/SI
    3        4.3  -153.7   318.8      1  1   0  port l2_w_data[291] -> u_l2_pipe.stage_1[291]$_DFF_P_/D
    ...
    20       5.1  -153.5   316.8      1  1   0  port l2_w_data[311] -> u_l2_pipe.stage_1[311]$_DFF_P_/D
    mode func: 205 endpoints under 10 ps at FF (149 port to register, 56 register to scan input)

Nineteen of them run from an L2 data input through its port buffer into the
first crossing flop, in bits 259 to 313. The clock tree stage steps each L2
input buffer to a slower cell (BUFx2, then HB1xp67 to HB4xp67) until the
bit meets the hold margin on placement parasitics, because the crossing
takes no hold cell. These bits met the 5 ps margin with HB3xp67, one step
short of the slowest, and the routed wires left them 0.7 ps under it. The
twentieth is a scan path between two entries of the color write queue. The
repair on global routes had brought it to 5 ps, and the routed wires took
it to 4.3 ps. The routed-database repair did not touch either group,
because it mended only endpoints under 0 ps.

Runs
----

A margin of 12 ps in the clock tree and routing stages (first run) added
6,400 hold cells over release 1.0 and took setup at SS from +38.2 to +1.0
ps. A hold cell in front of ``u_edge.flag_top[4]``, behind the settings clock
gate, took 81 ps of a path from ``u_ctrl.threshold[0]``, and the routed hold
of that endpoint was 85 ps without it. Detailed routing moved hold by up to
4.5 ps against the global routes, so the early stages cannot aim at a
routed 10 ps without wide margins. Telling that hold repair to keep 35 ps
of setup (second run) left setup at +6.2 ps.

The third run kept the clock tree and routing stages at release 1.0's 5 ps,
slowed only the L2 input buffers to a 12 ps margin, and repaired the routed
database to 10 ps of hold and, in a second step, 35 ps of setup on
extracted wires. Hold and setup both met their targets in 25 s of repair,
with no router violation. The sign-off then found one crossing run over
its slew limit (``u_l2_pipe.stage_2[74]`` D, 326 ps at SS against 320 ps).
The sign-off's extraction counts coupling to the wires on the tracks beside
the 200 um crossing runs, where the flow's own extraction gives 244 ps at
most. That run had 236 um of parallel M6 wire beside it, against 216 um at
most in release 1.0. The routed-database repair now reroutes the neighbours
with 20 um or more beside the three runs that have over 210 um, with those
stretches blocked during the repair. Eight nets were rerouted and the run's
parallel wire fell under 209 um. The last run raised the setup target of
the repair to 40 ps, which the sign-off read as +47.3 ps.

====================================  ==========  ===========  ==========  ===========
figure                                release     first run    third run   last run
                                      1.0         (12 ps)      with slew   (``42b96fa``)
====================================  ==========  ===========  ==========  ===========
hold at FF, flow, all but L2 inputs   +4.3        +12.3        +10.9       +10.9
hold at FF, flow, L2 inputs           +4.3        +8.0         +8.1        +8.1
setup at SS, flow                     +38.2       +1.0         +35.2       +40.4
hold at FF, sign-off                  +4.3                     +7.4        +7.4
setup at SS, sign-off                 +47.5                    +40.2       +47.3
worst slew at SS, sign-off (ps)       309                      326 (fail)  298
endpoints under 10 ps at FF           205                      56          56
hold cells                            8,468       14,868       11,944      11,945
cells after routing                   84,976      91,291       88,739      88,740
router violations                     0           0            0           0
====================================  ==========  ===========  ==========  ===========

The first and third runs were made from the working tree ahead of commits
``3abd4f0`` and ``9c5b47d``. The last run's sign-off figures come from
``signoff run --only slack,electrical``.

Limit on the L2 inputs
----------------------

The 56 endpoints still under 10 ps are all L2 inputs, ``l2_w_ctrl[14]`` to
``l2_w_ctrl[47]`` and a few data bits, between +8.1 and +10 ps in the flow.
Each L2 port has one buffer (specification, L2 crossing), and every one of
the 576 is now HB4xp67, the slowest delay cell of the RVT library. The
remaining shortfall is the spread of the ``clk_l2`` tree. The first flops of
these bits sit on the latest leaves, about 26 ps after the register at
the mean arrival that the input budget counts from (153.9 ps against
128.0 ps at FF, derates included), so no repair at the port can reach them
without a second cell on the crossing.
