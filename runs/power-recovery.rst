Power recovery
==============

The limits of both grades now take power over the full-rate window of the
workload, from launch line 9 to the end of the strip's 24 input lines:
1050 to 2150 ns at 1.05 GHz and 950 to 1900 ns at 1.2 GHz. In that window
``power_mw`` must fall a fifth and the standard-cell power
(``power_mw - macro_power_mw``) a tenth below release 1.2. This record
starts from release 1.2's ECO layouts measured in the window. The base
layouts of release 1.3, with ECO 1 rolled into the source, follow.

Release 1.2 in the window
-------------------------

Release 1.2 (commit ``a7e35b2``) was cloned apart from the repository, its
build folder was the release build, read only, and both new limits files
were copied into the clone's ``signoff/``. The ECO configurations include
limits files of their own, which name no window, so the new files were
copied over those as well. Copied over the base limits alone, they would
have left the ECO runs on the whole workload. The power check alone then
ran in the clone, one grade after the other, each with its own ``--out``
folder (``OUT_1050`` and ``OUT_1200`` below):

::

    signoff run signoff/gourdon_mlaa_eco1.toml --only power --out OUT_1050 -j 4
    signoff run signoff/gourdon_mlaa_1200_eco1.toml --only power --out OUT_1200 -j 4
    python3 scripts/power_table.py --rst --min-mw 0.1 --top 10 OUT_1050
    python3 scripts/power_table.py --rst --min-mw 0.1 --top 10 OUT_1200

Both ended SIGNOFF PARTIAL with the power check passed, in 504 s and 661 s:

::

    PASS  power        5 of 5 items passed, 504 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 1050 to 2150 ns of the run's 3342.68
    figures: power_mw=104.53

    PASS  power        5 of 5 items passed, 661 s
            note: activity is counted from 950 to 1900 ns of the run's 2976.76
    figures: power_mw=119.04

``scripts/power_table.py`` also ran on the whole-workload folders of the
release's sign-off runs. Its parts add up to ``power_mw`` within 0.001 mW
in all four runs.

=========================  ===========  ==========  ===========  ==========
figure, mW                 1.05 GHz,    1.05 GHz,   1.2 GHz,     1.2 GHz,
                           whole run    window      whole run    window
=========================  ===========  ==========  ===========  ==========
``power_mw``               95.21        104.53      108.09       119.04
``macro_power_mw``         76.01        76.89       86.55        87.56
standard cells             19.20        27.64       21.54        31.48
goal, ``power_mw``                      83.6                     95.2
goal, standard cells                    24.9                     28.3
=========================  ===========  ==========  ===========  ==========

Power by part
-------------

The sign-off adds a fixed figure for each macro (``power.macro_mw``) to the
power of the netlist, and counts it in ``macro_power_mw`` with the macros'
Liberty power. The script takes it as ``macro_power_mw`` less the macros'
rows of ``instances.tsv``, which gives 24.80 and 28.42 mW, the sum of the
configured figures of the 15 macros at each grade.

Each macro's Liberty charges 1.345 pJ on every rise and every fall of each
clock pin, with no condition on its enables, and the run-table register
files have two clock pins (``rclk`` and ``wclk``). The script reads these
energies from the macro Liberty files that the check used and the pins'
transition rates from its activity. Every one of the 17 macro clock pins
toggles at the clock's rate (2.10e9 transitions a second at 1.05 GHz and
2.40e9 at 1.2 GHz), so the clock pins take 17 × 1.345 pJ × 2 / 0.952 ns =
48.04 mW at 1.05 GHz and 54.83 mW at 1.2 GHz, the same in the window as
over the whole run. The rest of the macros' internal power, 0.08 and
0.09 mW, is their data pins.

1.05 GHz, 1050 to 2150 ns:

===========================  ======  ========  =========  =======  ======  =====
part                          cells  internal  switching  leakage   total      %
===========================  ======  ========  =========  =======  ======  =====
macro fixed figures              15      0.00       0.00     0.00   24.80   23.7
macro clock pins                 15     48.04       0.00     0.00   48.04   46.0
macro data pins and leakage      15      0.08       2.04     1.93    4.05    3.9
flops                         16102     11.09       0.70     0.09   11.88   11.4
clock-tree buffers             1068      2.22       3.38     0.01    5.61    5.4
macro clock chains               66      0.29       0.37     0.00    0.66    0.6
clock gates                     117      0.14       0.16     0.00    0.30    0.3
hold buffers                  12312      0.14       0.09     0.01    0.24    0.2
other logic                   52053      2.29       6.47     0.18    8.94    8.6
fill, tap and edge cells     356278      0.00       0.00     0.00    0.00    0.0
all                          438011     64.29      13.21     2.22  104.53  100.0
===========================  ======  ========  =========  =======  ======  =====

1.2 GHz, 950 to 1900 ns:

===========================  ======  ========  =========  =======  ======  =====
part                          cells  internal  switching  leakage   total      %
===========================  ======  ========  =========  =======  ======  =====
macro fixed figures              15      0.00       0.00     0.00   28.42   23.9
macro clock pins                 15     54.83       0.00     0.00   54.83   46.1
macro data pins and leakage      15      0.09       2.29     1.93    4.32    3.6
flops                         16102     12.56       0.74     0.11   13.40   11.3
clock-tree buffers             1049      2.51       3.72     0.01    6.24    5.2
macro clock chains               60      0.30       0.39     0.00    0.69    0.6
clock gates                     117      0.17       0.23     0.00    0.40    0.3
hold buffers                  14284      0.19       0.12     0.01    0.32    0.3
other logic                   53844      2.84       7.32     0.26   10.42    8.8
fill, tap and edge cells     346556      0.00       0.00     0.00    0.00    0.0
all                          432027     73.50      14.81     2.32  119.04  100.0
===========================  ======  ========  =========  =======  ======  =====

Whole run against the window, total of each part:

===========================  ===========  ==========  ===========  ==========
part, mW                     1.05 GHz,    1.05 GHz,   1.2 GHz,     1.2 GHz,
                             whole run    window      whole run    window
===========================  ===========  ==========  ===========  ==========
macro fixed figures          24.80        24.80       28.42        28.42
macro clock pins             48.03        48.04       54.83        54.83
macro data pins and leakage  3.18         4.05        3.30         4.32
flops                        8.49         11.88       9.42         13.40
clock-tree buffers           4.24         5.61        4.70         6.24
macro clock chains           0.66         0.66        0.69         0.69
clock gates                  0.24         0.30        0.32         0.40
hold buffers                 0.14         0.24        0.18         0.32
other logic                  5.42         8.94        6.23         10.42
all                          95.21        104.53      108.09       119.04
===========================  ===========  ==========  ===========  ==========

Power by unit
-------------

The unit is the first level of the instance name, so the run tables count
under ``u_vsearch`` (``u_vsearch.u_runtable``). The macros column is the
Liberty power of the unit's macros. Synthesis named about 41,000 gates
without their unit, and they stand in one row. Each kind of cell that the
layout added has its own row (``rebuffer``, ``hold``, ``max_length`` and so
on), with the clock-tree buffers in one.

1.05 GHz, 1050 to 2150 ns:

==========================  ======  ========  =========  =======  ======  ======  =====
unit                         cells  internal  switching  leakage   total  macros      %
==========================  ======  ========  =========  =======  ======  ======  =====
u_linebuf                     3697     30.52       2.23     1.31   34.06   31.56   32.6
macro fixed figures             15      0.00       0.00     0.00   24.80   24.80   23.7
u_vsearch                      859     12.09       0.12     0.26   12.47   11.62   11.9
u_edgebuf                      431      8.86       0.07     0.39    9.32    8.91    8.9
clock-tree buffers            1068      2.22       3.38     0.01    5.61    0.00    5.4
synthesized gates, no unit   40532      1.64       2.49     0.11    4.24    0.00    4.1
rebuffer                      6774      0.46       3.29     0.05    3.81    0.00    3.6
u_blend                       2310      2.46       0.16     0.02    2.64    0.00    2.5
u_l2_pipe                     1152      1.56       0.00     0.01    1.57    0.00    1.5
u_stream_out                  4387      1.05       0.08     0.02    1.15    0.00    1.1
u_stream_in                   1664      0.92       0.07     0.01    1.00    0.00    1.0
macro_clock                     66      0.29       0.37     0.00    0.66    0.00    0.6
u_hsearch                      620      0.63       0.02     0.00    0.65    0.00    0.6
u_ctrl                         479      0.53       0.08     0.00    0.62    0.00    0.6
u_area                         484      0.51       0.03     0.00    0.54    0.00    0.5
max_length                     791      0.06       0.36     0.00    0.42    0.00    0.4
hold                         12312      0.14       0.09     0.01    0.24    0.00    0.2
load_slew                     1349      0.03       0.17     0.00    0.21    0.00    0.2
remap                          589      0.05       0.09     0.00    0.15    0.00    0.1
16 rows below 0.1 mW        358447      0.28       0.09     0.01    0.37    0.00    0.4
all                         438011     64.29      13.21     2.22  104.53   76.89  100.0
==========================  ======  ========  =========  =======  ======  ======  =====

1.2 GHz, 950 to 1900 ns:

==========================  ======  ========  =========  =======  ======  ======  =====
unit                         cells  internal  switching  leakage   total  macros      %
==========================  ======  ========  =========  =======  ======  ======  =====
u_linebuf                     3697     34.86       2.48     1.32   38.65   35.80   32.5
macro fixed figures             15      0.00       0.00     0.00   28.42   28.42   23.9
u_vsearch                      859     13.80       0.15     0.26   14.21   13.24   11.9
u_edgebuf                      431     10.11       0.10     0.39   10.60   10.11    8.9
clock-tree buffers            1049      2.51       3.72     0.01    6.24    0.00    5.2
synthesized gates, no unit   41459      1.95       2.66     0.17    4.78    0.00    4.0
rebuffer                      7492      0.65       3.96     0.07    4.68    0.00    3.9
u_blend                       2309      2.88       0.17     0.03    3.08    0.00    2.6
u_l2_pipe                     1152      1.56       0.00     0.01    1.57    0.00    1.3
u_stream_out                  4387      1.19       0.08     0.02    1.30    0.00    1.1
u_stream_in                   1664      1.05       0.08     0.01    1.15    0.00    1.0
u_hsearch                      620      0.72       0.03     0.00    0.75    0.00    0.6
u_ctrl                         479      0.62       0.10     0.00    0.73    0.00    0.6
macro_clock                     60      0.30       0.39     0.00    0.69    0.00    0.6
u_area                         484      0.59       0.03     0.00    0.62    0.00    0.5
max_length                     789      0.07       0.38     0.00    0.46    0.00    0.4
hold                         14284      0.19       0.12     0.01    0.32    0.00    0.3
remap                          953      0.11       0.16     0.01    0.28    0.00    0.2
17 rows below 0.1 mW        349859      0.33       0.19     0.01    0.53    0.00    0.4
all                         432027     73.50      14.81     2.32  119.04   87.56  100.0
==========================  ======  ========  =========  =======  ======  ======  =====

Largest standard-cell types
---------------------------

The share is of the standard-cell power in the window.

1.05 GHz:

===================  =====  ========  =========  =======  =====  =====
cell type            cells  internal  switching  leakage  total      %
===================  =====  ========  =========  =======  =====  =====
SDFHx1_ASAP7_75t_R   13462      7.84       0.45     0.05   8.35   30.2
BUFx12f_ASAP7_75t_R    896      2.08       3.18     0.01   5.27   19.1
SDFHx4_ASAP7_75t_R    1165      1.58       0.00     0.01   1.59    5.7
SDFHx1_ASAP7_75t_L     844      0.94       0.09     0.02   1.04    3.8
BUFx8_ASAP7_75t_R      125      0.28       0.43     0.00   0.71    2.6
BUFx3_ASAP7_75t_L      709      0.08       0.49     0.01   0.58    2.1
BUFx4_ASAP7_75t_R     1379      0.21       0.31     0.00   0.53    1.9
BUFx3_ASAP7_75t_R     1620      0.07       0.42     0.00   0.49    1.8
SDFHx2_ASAP7_75t_R     329      0.35       0.07     0.00   0.42    1.5
INVx1_ASAP7_75t_R     7265      0.07       0.35     0.00   0.42    1.5
all standard cells   81718     16.17      11.18     0.29  27.64  100.0
===================  =====  ========  =========  =======  =====  =====

1.2 GHz:

===================  =====  ========  =========  =======  =====  =====
cell type            cells  internal  switching  leakage  total      %
===================  =====  ========  =========  =======  =====  =====
SDFHx1_ASAP7_75t_R   12728      8.09       0.44     0.05   8.57   27.2
BUFx12f_ASAP7_75t_R    862      2.33       3.60     0.01   5.94   18.9
SDFHx1_ASAP7_75t_L    1384      1.77       0.12     0.03   1.92    6.1
SDFHx4_ASAP7_75t_R    1170      1.59       0.01     0.01   1.60    5.1
BUFx6f_ASAP7_75t_L     422      0.12       0.52     0.01   0.65    2.1
BUFx4_ASAP7_75t_R     1421      0.29       0.34     0.00   0.64    2.0
BUFx8_ASAP7_75t_R       94      0.26       0.35     0.00   0.61    1.9
INVx1_ASAP7_75t_L     4288      0.11       0.41     0.01   0.53    1.7
BUFx3_ASAP7_75t_L      627      0.08       0.42     0.01   0.51    1.6
SDFHx2_ASAP7_75t_R     369      0.45       0.06     0.00   0.51    1.6
all standard cells   85456     18.57      12.53     0.38  31.48  100.0
===================  =====  ========  =========  =======  =====  =====

Observations
------------

The five largest standard-cell contributors in the window, at 1.05 and
1.2 GHz:

- Flops take 11.88 and 13.40 mW, nearly all of it internal power. The
  SDFHx1 RVT flops alone take 8.35 and 8.57 mW.
- Other logic takes 8.94 and 10.42 mW over about 52,000 and 54,000 cells,
  about 70% of it switching power.
- Clock-tree buffers take 5.61 and 6.24 mW, and the macro clock chains a
  further 0.66 and 0.69 mW. The BUFx12f cells, all but 10 and 6 of them
  in these two parts, take 5.27 and 5.94 mW.
- The 1,152 SDFHx4 flops of the L2 crossing (``u_l2_pipe``) take 1.57 mW
  at both grades with almost no switching power, because ``clk_l2`` runs at
  1 ns in both and none of their data inputs toggles in the workload.
- The SDFHx1 LVT flops take 1.04 and 1.92 mW.

The macro clock pins are the largest single part, 46% of the window's
power at both grades. The standard-cell power rises by 8.4 and 9.9 mW from
the whole run to the window, most of it in flops, other logic and the
clock-tree buffers.

Not checked
-----------

- Only the power check ran on the clone. Its figures are those of the
  released layouts, and no other check was repeated.
- The activity comes from a run without cell delays, so glitch power is
  left out, and the macros have a typical model only, so every macro figure
  is an estimate.
- The clock-pin split rests on the Liberty energy being the same at every
  slew, which holds for these files. The script fails where it does not.
- The gates that synthesis named without their unit were not traced to a
  unit through the netlist.

Base of release 1.3
-------------------

The base is the source with the software core reset rolled in, laid out
again on both grades before any power change (``make final`` and
``make GRADE=1200 final`` at commit ``119f312``) and signed off whole with
``--record`` (commit ``1dc1886``; the 1.2 GHz run had the crossing entry of
the software reset request, which the 1.05 GHz run lacked, so that run
failed the crossing check alone, and ``--only crossings`` with the entry
then passed 14 of 14):

::

    SIGNOFF FAIL gourdon_mlaa (not signed off): 27 passed; failed: crossings; open: goals
    SIGNOFF OPEN gourdon_mlaa_1200 (not signed off): 27 passed; open: goals

=============================  ==========  ==========
base, in the window            1.05 GHz    1.2 GHz
=============================  ==========  ==========
``power_mw``                   104.54      119.33
standard cells                 27.63       31.79
static IR drop                 2.25%       2.57%
setup slack at SS              +47.9 ps    +40.3 ps
hold slack at FF               +8.3 ps     +8.6 ps
port skew, ``clk_core``        23.2 ps     23.2 ps
worst slew                     303 ps      304 ps
=============================  ==========  ==========

By part, in mW, from ``scripts/power_table.py`` on each base run:

===========================  ==========  ==========
part                         1.05 GHz    1.2 GHz
===========================  ==========  ==========
macro fixed figures          24.80       28.42
macro clock pins             48.04       54.83
macro data pins, leakage     4.07        4.30
flops                        11.87       13.45
clock-tree buffers           5.58        6.33
macro clock chains           0.65        0.68
clock gates                  0.33        0.35
hold buffers                 0.19        0.25
other logic                  9.02        10.73
all                          104.54      119.33
===========================  ==========  ==========

The macros' clock pins are 46% of the power at both grades: 17 pins, each
charged 1.345 pJ on every edge. Of the standard cells, the flops' clock
pins, the clock tree and the macro branches are 18.1 mW at 1.05 GHz. Of the
16,102 flops, 5,494 are clocked in every cycle and draw 7.6 mW at 1.2 GHz:
the pipeline registers of the blender, the searches and the window, which
hold a valid group in every cycle at full rate, so no gate can stop them.

Macro clock gates
-----------------

The first gated layouts put a gate on each macro clock pin at the end of its
branch. Their power checks (``signoff run ... --only power`` and
``--only slack,electrical,power``, each with its own ``--out``):

===========================  ======  ======  ======  ======  ======
part, mW                     1.05    1.05    1.05    1.2     1.2
                             base    gated   gated   base    gated
                                     (a)     (b)             (c)
===========================  ======  ======  ======  ======  ======
macro fixed figures          24.80   24.80   24.80   28.42   28.42
macro clock pins             48.04   23.15   23.15   54.83   26.42
macro data pins, leakage     4.07    2.74    2.70    4.30    2.82
flops                        11.87   11.88   11.68   13.45   13.20
clock-tree buffers           5.58    5.52    5.58    6.33    6.47
macro clock chains           0.65    0.48    0.41    0.68    0.34
clock gates                  0.33    0.40    0.40    0.35    0.47
hold buffers                 0.19    0.20    0.30    0.25    0.27
other logic                  9.02    8.67    9.13    10.73   10.00
all                          104.54  77.84   78.16   119.33  88.42
standard cells               27.63   27.15   27.51   31.79   30.76
===========================  ======  ======  ======  ======  ======

- Layout (a): gates on the same cycle in every unit, ICGx1, BUFx12f
  branches. Setup +2.7 ps at SS on the flow's own timing.
- Layout (b): as (a), with the line buffer's pending write registered a
  cycle ahead and the L2 east stage on SDFHx1. Setup missed by 0.06 ps at a
  port, and slew over its limit at the ICGx1 outputs.
- Layout (c), 1.2 GHz: the record and run-table write gates a cycle ahead,
  the gates as ICGx3, BUFx6f branches and the power recovery behind the
  tree. Setup +39.0 ps at SS, hold +7.7 ps at FF, slew and load within their
  limits.

The macro clock pins fell by 24.9 mW at 1.05 GHz and 28.4 mW at 1.2 GHz,
as the duties predict. The macro outputs now hold in gated cycles, so the
macros' data pins and the read-data trees switch less (1.3 to 1.5 mW). Each
run-table clock pin toggles in 0.743 of the cycles in (c), 64 of 86. In (a)
and (b) the ICGx1 drove the macro pin with 0.39 ns of slew at SS, over the
0.32 ns limit, which the ICGx3 mends.

Standard cells
--------------

The standard-cell goal is 24.9 and 28.3 mW, a tenth under release 1.2. The
table above leaves the gated layouts 2.3 and 2.5 mW short. Three fixes were
tried, each from the rows that it names:

=====  ===================================  ===============  ====================
try    from the rows                        change           result
=====  ===================================  ===============  ====================
1      ``u_l2_pipe.stage_2``, 576 SDFHx4    east stage on    -0.2 mW in flops,
       at 2.0 GHz with no data (0.78 mW)    SDFHx1           (a) to (b)
2      BUFx12f leaves, 610 of 844, 3.27 mW  leaves of at     the router left 101
       of the tree's 5.52 (1.05 GHz, (a))   most BUFx8       shorts, not judged
3      repair buffers and LVT cells (other  power recovery   -0.07 mW at 1.2 GHz
       logic 8.7 to 10.0 mW)                after global     for 31 ps of setup
                                            routing, 20 ps
=====  ===================================  ===============  ====================

The recovery behind the tree, in (c), held at 1.2 GHz. At 1.05 GHz it left
drivers too small for their routed wires (slew up to 488 ps), and the
repair's 47 buffers beside the macros could not be routed clean, so that
grade leaves it out. The rest of the standard-cell power is the flops'
clock pins, 1.08 uW a flop at 1.05 GHz at any size or threshold voltage,
the clock tree that drives them, and the datapath's switching at full rate.
The goal stays open on both grades, with the figures of the release runs
below.

Release 1.3
-----------

Recorded runs of commit 978aeb7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit ``978aeb7`` was cloned beside the locked limits with an empty build
folder. ``make signoff`` built the 1.05 GHz grade and passed its equivalence
and the project's checks, and its whole sign-off run with ``--release
--record`` stopped at once, because the sign-off command writes a record
only in a run of its own (``SIGNOFF ERROR: CI and releases compare figures
with the record``). Each grade was then signed off whole with ``--record``
alone, one after the other, ``make GRADE=1200 checks`` and ``eq-final``
passing before the 1.2 GHz run. The release runs with ``--release`` were
not made.

::

    SIGNOFF FAIL gourdon_mlaa (not signed off): 27 passed; failed: electrical; open: goals
            fail slew/func/SS: 3 pins over; worst _082088_/B1 0.3294 ns (at most 0.32), _082104_/B2 0.3293 ns (at most 0.32)
            fail cell_power_mw: 27.256 (at most 24.9)
    SIGNOFF FAIL gourdon_mlaa_1200 (not signed off): 27 passed; failed: rebuilt; open: goals
            error run: rebuilt.built: there is no file build/1200/handoff/gourdon_mlaa.lef
            fail cell_power_mw: 30.763 (at most 28.3)

The 1.2 GHz run's view check ran before the clone had built its hand-off
views, because the run was started with ``make GRADE=1200 signoff-run``
alone. ``make GRADE=1200 handoff`` and ``--only rebuilt`` in the same clone
then passed 4 of 4. DRC: the 1.05 GHz run's default draw judged 97 of the
484 windows, and the 1.2 GHz run's default draw with ``--seed 2`` to ``4``
judged 248, all clean. The draws on the release layouts, below, replace
those counts in ``runs/drc-windows-1.3*``.

The three slews over the limit were left by the routed-database repair,
which made one round at 1.05 GHz: its own routing lengthened the nets that
it had mended. On the same layout a second round, from the wires of the
first, brought the flow's count of slew and load misses from 4 to 0, and
the sign-off's electrical check then passed 13 of 13 items, worst slew 306.8 ps on an L2 crossing run, with setup +46.4 ps and hold +5.1 ps (``signoff run ... --only electrical,slack`` on that layout). Commit ``cd8db77`` makes two
rounds the default, as the 1.2 GHz grade already had.

Release runs of commit f9c5c55
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of commit ``60dd00d``, which has the two repair rounds, first
built both grades (``make final handoff`` and ``make GRADE=1200 final
handoff``, side by side on seven cores each). Its 1.2 GHz DEF equals the
recorded run's byte for byte, and its 1.05 GHz DEF differs by the second
round. ``signoff run signoff/gourdon_mlaa.toml --only rebuilt`` then failed
on the three 1.05 GHz timing models, whose arcs follow the second round's
wires, so that whole run was stopped, and commit ``f9c5c55`` carries the
views and pin tables that ``make update-views`` wrote from that clone's
build. The abstract was unchanged.

A second clean clone, of commit ``f9c5c55``, with an empty build folder,
built both grades the same way in 8 and 11 minutes, and then ran ``make
signoff SIGNOFF_ARGS="--release -j 8"`` and ``make signoff-1200
SIGNOFF_ARGS="--release -j 8"``, one after the other, in 47 and 42 minutes.
Each passed its build, equivalence and the project's checks, and the
sign-off command's verdicts were:

::

    SIGNOFF FAIL gourdon_mlaa (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults
            fail cell_power_mw: 27.311 (at most 24.9) [open: ...]
    SIGNOFF FAIL gourdon_mlaa_1200 (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults
            fail cell_power_mw: 30.763 (at most 28.3) [open: ...]

The standard-cell goal is on the pending list, which ``--release`` does not
admit, so it fails the goals check; every other check passed, the record
check too (17 of 17 figures within 2% of ``runs/signoff.csv``). The clone
stayed clean. Its 1.05 GHz DEF differs from the recorded run's only by the
second repair round, which brought the three slews under the limit (worst
306.8 ps on an L2 crossing run) and moved power by 0.05 mW. The round also
repeats the hold repair, which cannot reach its margin on every endpoint
in either round, and rewired 3,188 nets in the second round: the
layout has 85,270 placed cells against the one-round layout's 82,062, and
12,986 um² of cells against 12,799, for the same worst hold slack at FF
(+5.1 ps, bound by the L2 inputs). The repair was not changed for the
release; a second round that mends only slew and load would leave those
cells out.

=============================  ==========  ==========  ==========  ==========
full-rate window, at SS        1.05 GHz    1.05 GHz    1.2 GHz     1.2 GHz
                               base        1.3         base        1.3
=============================  ==========  ==========  ==========  ==========
``power_mw``                   104.54      78.01       119.33      88.42
standard cells                 27.63       27.31       31.79       30.76
static IR drop, VDD            2.25%       1.46%       2.57%       1.76%
setup slack at SS              +47.9 ps    +46.4 ps    +40.3 ps    +39.0 ps
hold slack at FF               +8.3 ps     +5.1 ps     +8.6 ps     +7.7 ps
port skew, ``clk_core``        23.2 ps     27.4 ps     23.2 ps     21.5 ps
worst slew                     303 ps      307 ps      304 ps      307 ps
=============================  ==========  ==========  ==========  ==========

By part, in mW (``scripts/power_table.py`` on the base runs and on the
release runs' folders):

===========================  ======  ======  ======  ======
part                         1.05    1.05    1.2     1.2
                             base    1.3     base    1.3
===========================  ======  ======  ======  ======
macro fixed figures          24.80   24.80   28.42   28.42
macro clock pins             48.04   23.15   54.83   26.42
macro data pins, leakage     4.07    2.75    4.30    2.82
flops                        11.87   11.67   13.45   13.20
clock-tree buffers           5.58    5.70    6.33    6.47
macro clock chains           0.65    0.42    0.68    0.34
clock gates                  0.33    0.40    0.35    0.47
hold buffers                 0.19    0.32    0.25    0.27
other logic                  9.02    8.80    10.73   10.00
all                          104.54  78.01   119.33  88.42
===========================  ======  ======  ======  ======

After the release runs, the release clone's 1.05 GHz layout was signed off
whole once more, with ``--record`` (``make signoff-run
SIGNOFF_ARGS="--record -j 8"``, 46 minutes), so that ``runs/signoff.csv``
holds the figures of the released layout:

::

    SIGNOFF OPEN gourdon_mlaa (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

Its figures equal the release run's. The 1.2 GHz rows stay those of the
recorded run of ``978aeb7``, whose DEF is the release's.

DRC windows of the release layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Beside and after the release runs, ``signoff run ... --only drc --seed N
-j 3`` ran in the release clone on both grades' layouts, two to four draws
at a time, each with its own ``--out``, at about 20 minutes a draw:
``--seed 2`` to ``19`` at 1.05 GHz and ``--seed 2`` to ``19`` at 1.2 GHz. With the default draw of
each release run, 19 and 19 draws judged the two layouts, and every one
passed with no violation. ``scripts/drc_windows.py`` counts 387 and 388
distinct windows judged of 484, 97 and 96 never drawn, and leaves
7 and 8 clipped windows, which fit two grid cells, out of the count
(``runs/drc-windows-1.3.log`` and ``runs/drc-windows-1.3-1200.log`` list the
windows never drawn, and the ``.txt`` files give each window's first draw).
Each draw adds fewer new windows than the one before, so the last windows
would take many more draws.

Whole-run power
~~~~~~~~~~~~~~~

The window's figures are the goal. For reference, the power check also ran
over the whole workload, in a scratch clone of ``f9c5c55`` whose locked
limits had the window's two lines taken out, on the release clone's 1.05 GHz
build, and in the recorded clone of ``978aeb7``, treated the same way, on
its 1.2 GHz build, whose DEF is the release's (``signoff run ... --only
power -j 1`` with its own ``--out``, SIGNOFF PARTIAL with the check
passed):

==================================  ==========  ==========
whole workload, at SS               1.05 GHz    1.2 GHz
==================================  ==========  ==========
release 1.2 (ECO layouts)           95.21       108.09
release 1.3                         61.90       69.53
==================================  ==========  ==========

Macro leads and gate enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make macro-gates`` and ``make GRADE=1200 macro-gates`` ran on the release
clone's routed layouts (``runs/macro-gates-1.3.txt`` and
``runs/macro-gates-1.3-1200.txt``):

==============================  ==================  ==================
figure                          1.05 GHz            1.2 GHz
==============================  ==================  ==================
lead at FF, aim                 60 ps               55 ps
lead at FF, 17 macro pins       52.4 to 73.1 ps     44.5 to 58.6 ps
lead at SS                      87.8 to 132.1 ps    56.0 to 87.8 ps
gate delay at SS                73.3 to 75.3 ps     73.8 to 76.6 ps
enable setup slack at SS        131.8 ps or more    90.5 ps or more
enable hold slack at FF         144.9 ps or more    133.6 ps or more
==============================  ==================  ==================

At 1.05 GHz bank 0 (73.1 ps), the run table 0 (72.0 and 72.3 ps) and bank 5
(70.0 ps) lead most, and record macro 1 least (52.4 ps). At 1.2 GHz the
lowest leads at FF, 44.5 and 48.9 ps at record macros 0 and 1, are under
the macros' 50 ps input hold, which the sign-off's hold check passes on the
paths themselves. The model of a gate's delay before the tree
(``MACRO_GATE_PS``, 40 ps) is about 35 ps short of the routed gates at both
grades.
