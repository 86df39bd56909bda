ECO 1
=====

ECO 1 adds the software core reset (specification, ECO 1: software core
reset) to both speed grades, as a functional ECO on each grade's released
routed database. Each grade was built with ``make eco-final`` (``make
GRADE=1200 eco-final``) at 8 threads, on the released layouts, which were
rebuilt first and whose DEFs equalled release 1.1's (sha256 in
``views/MANIFEST.txt`` and ``views/1200/MANIFEST.txt``). Slack is setup at
SS and hold at FF, in ps.

Cone comparison
---------------

``make eco-cones`` compared the released and the patched synthesis of each
grade (``scripts/eco_cones.py``: random states with the constant registers
held, and every leaf combination of the 231 points in ``u_regs``,
``u_cdc``, ``u_core_reset`` and ``u_cfg_reset``). Both grades gave the same
registers:

- new: ``u_regs.core_reset_request``, ``core_reset_hold`` and
  ``core_reset_pending``, and the two stages of
  ``u_cdc.u_core_reset_sync``;
- changed: ``u_core_reset.reset_3``, ``reset_4_n`` and ``port_reset_n``
  (the request joins them), and ``u_regs.rdata_reg[0]`` and ``[2]``
  (STATUS.CORE_RESET and STATUS.STRIP_ACTIVE).

The sign-off's equivalence check then named the same ten registers as
those that differ between the released and the patched RTL.

=================================  ==============  ==============
figure                             1.05 GHz        1.2 GHz
=================================  ==============  ==============
released synthesis, cells          57,623          58,888
patched synthesis, cells           57,773          59,260
new and changed registers          5 and 5         5 and 5
cone cells to copy                 51              50
cells added (5 flops, 51 or 50)    56              55
cells swept                        10              11
=================================  ==============  ==============

The cells swept are the old cones of the three ``u_core_reset`` stages and
of the two STATUS bits, with the buffers that only they fed: at 1.05 GHz
``rebuffer9619`` and nine gates, at 1.2 GHz ``rebuffer8763``, the hold
buffers ``hold30316`` and ``hold22117`` and eight gates. Each is listed
under ``except`` in the ECO's ``[frozen]`` table, as are the five new
flops as clock sinks.

The ECO stage places the two synchronizer stages at the cell that drives
the first one, in the register block at the north edge, so that only the
synchronized request runs the 190 um to ``u_core_reset`` in the south. A
new cell whose net spans 40 um or more takes the strongest drive of its
kind: the second stage is an SDFHx4, and the request's gate and inverter
an OR2x4 and an INVx4 (``doc/layout_eco1.png`` and
``doc/layout_1200_eco1.png`` frame each added cell in red).

Nets rerouted
-------------

The first recorded run of the 1.05 GHz ECO (``make signoff-eco1
SIGNOFF_ARGS="--record -j 8"`` on commit ``7421e1f``) passed 29 checks and
failed one goal:

::

    PASS  frozen       7 of 7 items passed, 348 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 817 (at most 160)
    SIGNOFF FAIL gourdon_mlaa_eco1 (not signed off): 29 passed; failed: goals

The ECO stage had destroyed the wiring of 107 nets, but the detailed router
moves sound wires to make way, and 751 nets' wiring differed from the
start. The router's violations after its first pass, 9 at 1.05 GHz and 20
at 1.2 GHz, all lay on M2 at the new cells near the north edge, where the
register block's cells stand densest. The ECO stage (``flow/eco1.tcl``,
commit ``dacfba8``) now holds every other net's wiring as fixed during
detailed routing. Held nets that the router names in a violation, and
those of the cells within 1 um of it, are freed and the route runs again.
One round was enough on both grades:

==================================  ==============  ==============
figure                              1.05 GHz        1.2 GHz
==================================  ==============  ==============
nets whose pins changed             107             109
violations with all others held     9               20
held nets freed                     111             139
router DRC and antenna violations   0 and 0         0 and 0
nets rerouted (sign-off)            123             125
==================================  ==============  ==============

Of the freed nets, the router moved only a few. The trial that set
``dont_touch`` on the other nets changed nothing (751 nets moved again),
and the trial that held them all without freeing left 9 violations and
shorts that stopped the extraction. Holding the other nets also kept the
start's timing: the flow's setup after the ECO was 35.8 ps at 1.05 GHz
(35.7 with the router free) and 9.7 ps at 1.2 GHz (10.2).

Before and after
----------------

Release 1.1 figures are those of its recorded runs (run record
"Release 1.1"). ECO figures are those of the recorded runs below.

=============================  ==========  ==========  ==========  ==========
figure                         1.05 GHz    1.05 GHz    1.2 GHz     1.2 GHz
                               1.1         ECO 1       1.1         ECO 1
=============================  ==========  ==========  ==========  ==========
setup at SS                    +41.0       +41.0       +14.1       +13.6
hold at FF                     +8.7        +8.7        +7.4        +7.4
port skew, ``clk_core``        16.6        16.7        38.7        40.3
port skew limit                47.6        47.6        41.65       41.65
worst data slew at SS          299         299         316         316
IR drop, VDD                   2.19%       2.19%       2.50%       2.50%
IR drop, VSS                   1.71%       1.71%       1.94%       1.94%
power at SS, mW                95.19       95.21       108.08      108.09
cell area, um²                 12,752.5    12,757.7    13,016.3    13,021.3
placed logic cells             81,672      81,718      85,412      85,456
synthesized cells              57,608      57,758      58,873      59,245
RVT share of all instances     87.7%       87.7%       80.4%       80.4%
L2 crossing bits               576 of 576  576 of 576  576 of 576  576 of 576
cells added                    -           56          -           55
cells removed                  -           10          -           11
start cells moved              -           0           -           0
nets rerouted                  -           123         -           125
DRC markers, LVS               0, pass     0, pass     0, pass     0, pass
=============================  ==========  ==========  ==========  ==========

Slack, skew and slew are in ps. The slew limit is 320 ps in both grades.
The synthesized cells of the ECO grades are the patched synthesis
(``files.synth``); the cone comparison's counts above also hold the
15 macros.

Only the 1.2 GHz port skew moved by more than a fraction of a ps: 40.3 ps
against 38.7 of the 41.65 ps limit. Its worst register is
``u_cdc.sample_count[11]``, 40.3 ps later than the mean, and the ECO stage
hung the two synchronizer stages on that register's clock leaf,
``clknet_leaf_84_clk_core``, as the nearest ungated flop's. The SDFHx4 of
the second stage loads that leaf more than any flop on it. A leaf without
port registers is the likely fix, and was not tried. The limit is met, so
this layout was signed off and released, and the cause stands as a
weakness.

The frozen check kept ports, pins, pin order, outline, placement and the
clock tree in both grades, with 10 and 11 placement changes (the swept
cells) and 5 clock tree changes (the new sinks) allowed by ``except``.
Every ECO target of the specification is met: at most 64 cells added,
32 removed, none moved and 160 nets rerouted, setup within 5 ps of
release 1.1 and hold within 5 ps.

Recorded runs
-------------

The 1.05 GHz ECO was signed off with ``make signoff-eco1
SIGNOFF_ARGS="--record -j 8"`` on commit ``c2e7694`` in 44 minutes, beside
a CI run, and the 1.2 GHz ECO with ``make signoff-1200-eco1
SIGNOFF_ARGS="--record -j 8"`` on commit ``3b7af53`` in 45 minutes, beside
DRC draws. Both passed the hand-off views and the view check, the
equivalence check of the ECO netlist with the patched RTL (17.9 s and
23.2 s), ``make eco-checks`` and the whole sign-off:

::

    1.05 GHz                                                   1.2 GHz
    PASS  lock         3 of 3 items passed, 4 s                3 of 3
    PASS  rebuilt      4 of 4 items passed, 5 s                4 of 4
    PASS  crossings    14 of 14 items passed, 290 s            14 of 14
    PASS  equiv        6 of 6 items passed, 311 s              6 of 6
    PASS  frozen       7 of 7 items passed, 342 s              7 of 7
            note: placement: frozen.except allows 10 changes   11 changes
            note: clock_tree: frozen.except allows 5 changes   5 changes
    PASS  electrical   13 of 13 items passed, 359 s            13 of 13
    PASS  slack        42 of 42 items passed, 368 s            42 of 42
    PASS  lvs          7 of 7 items passed, 517 s              7 of 7
    PASS  ir           2 of 2 items passed, 1468 s             2 of 2
    PASS  clocks       22 of 22 items passed, 1847 s           22 of 22
    PASS  drc          3 of 3 items passed, 2137 s             3 of 3
    PASS  mutants      2 of 2 items passed, 2253 s             2 of 2
    PASS  gatesim      24 of 24 items passed, 2638 s           24 of 24
    PASS  goals        7 of 7 items passed, 0 s                7 of 7
    SIGNOFF PASS gourdon_mlaa_eco1: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS gourdon_mlaa_1200_eco1: 30 passed; not applicable: antenna, levels, faults, record

The bench check ran the twelve runs of the patched design file, three of
which go on to a software reset test (``+then=soft_recovery``,
``soft_reset`` and ``soft_meets``). Both mutant draws left the same two
survivors as release 1.1 (28 of 30, 20 of 20 control): the blender
compressor bit, which ``make mutant-proofs`` proves to change no output,
and the run-table read enable of macro 1, which the run-table unit bench
catches. ``runs/signoff.csv`` holds the 14 recorded figures of each.

Release runs
------------

Release 1.2 is commit ``a7e35b2``. It was cloned into an empty folder
beside the locked limits, with an empty build folder, and these ran there
one after the other, each with ``SIGNOFF_ARGS="--release -j 8"``:

============================  ========  =======================================
run                           minutes   verdict
============================  ========  =======================================
``make signoff-eco1``         60        SIGNOFF PASS, 31 passed, nothing open
``make signoff-1200-eco1``    44        SIGNOFF PASS, 31 passed, nothing open
``make signoff``              41        SIGNOFF PASS, 30 passed, nothing open
``make signoff-1200``         46        SIGNOFF PASS, 30 passed, nothing open
============================  ========  =======================================

Before them, ``make LAYOUT_CPUS=0-6 eco-final`` and ``make GRADE=1200
LAYOUT_CPUS=8-14 eco-final`` were started side by side. The second built
the 1.2 GHz grade and its ECO in 7 minutes. The first stopped at once on
the kit files that both copy into the empty platform folder (``File
exists``; README, Building and testing), so ``make signoff-eco1`` built the
1.05 GHz grade itself, and its 60 minutes include that build. Two DRC draws
of the next section ran beside each run.

The rebuilt DEFs equal the committed manifests: ``f3bced4c…`` (1.05 GHz
ECO, ``views/eco1/MANIFEST.txt``), ``67a4993e…`` (1.2 GHz ECO,
``views/1200_eco1/MANIFEST.txt``), ``354fc468…`` (1.05 GHz,
``views/MANIFEST.txt``) and ``67d7b2bd…`` (1.2 GHz,
``views/1200/MANIFEST.txt``), the last two being release 1.1's layouts. Both
ECO runs repeated the recorded figures, and the record check held all 16 of
each:

::

    1.05 GHz ECO                                        1.2 GHz ECO
    PASS  lock         3 of 3 items passed              3 of 3
    PASS  rebuilt      4 of 4 items passed              4 of 4
    PASS  frozen       7 of 7 items passed              7 of 7
    PASS  slack        42 of 42 items passed            42 of 42
    PASS  drc          3 of 3 items passed              3 of 3
    PASS  gatesim      24 of 24 items passed            24 of 24
    PASS  goals        7 of 7 items passed              7 of 7
    PASS  record       16 of 16 items passed            16 of 16
    SIGNOFF PASS gourdon_mlaa_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS gourdon_mlaa_1200_eco1: 31 passed; not applicable: antenna, levels, faults

==============================  ==============  ==============
figure, release run             1.05 GHz ECO    1.2 GHz ECO
==============================  ==============  ==============
setup at SS                     +41.0 ps        +13.6 ps
hold at FF                      +8.7 ps         +7.4 ps
cells added, removed, moved     56, 10, 0       55, 11, 0
nets rerouted                   123             125
cell area                       12,757.7 um²    13,021.3 um²
IR drop, worst rail             2.19%           2.50%
power at SS                     95.21 mW        108.09 mW
equivalence, checker time       18.7 s          21.7 s
==============================  ==============  ==============

The two released grades repeated release 1.1's figures: setup +41.0 and
+14.1 ps at SS, hold +8.7 and +7.4 ps at FF, cell area 12,752.5 and
13,016.3 um², the equivalence check in 21.6 s and 20.0 s, and the record
check held all 16 figures of each. Every mutant draw of the four runs left
28 of 30 killed and 20 of 20 control mutants, with the two survivors
named above. The clone's ``git status`` was empty after the four runs.

Project checks
--------------

``make signoff-eco1`` and ``make signoff-1200-eco1`` ran before the
sign-off, on each ECO netlist: the hand-off views with the view check
holding each abstract to the released outline and its 1,789 pins, the
equivalence check of the final netlist with the patched RTL, and ``make
eco-checks`` (threshold voltage, L2 crossing, the four-state run with a
software reset, and the scan shift through all 16 chains with the ECO's
chain listing). All passed in both grades.

DRC windows of the 1.05 GHz ECO layout
---------------------------------------

The ECO'd 1.05 GHz layout is the one that ships next, so it was judged on
more windows than one sign-off run draws. Beside and after the release
runs, ``signoff run signoff/gourdon_mlaa_eco1.toml --only drc --seed N -j 3``
ran in the release clone for ``--seed 2`` to ``--seed 25``,
two to four at a time, each with its own ``--out``, at about 18 minutes a
draw. With the default draw of the release run, 25 draws judged the
layout, and every one passed with no violation.
``scripts/drc_windows.py`` counts 412 distinct windows judged of 484,
72 never drawn, and leaves 9 clipped windows that fit two grid cells
out of the count (``runs/drc-windows-eco1.txt`` and
``runs/drc-windows-eco1.log``, which lists the windows not judged). All 7
windows that hold the ECO's added cells were judged:

::

    added cells in window 6,16: 1, judged by seed4
    added cells in window 8,7: 1, judged by seed2
    added cells in window 9,21: 23, judged by seed3
    added cells in window 10,1: 1, judged by seed5
    added cells in window 10,2: 2, judged by seed5
    added cells in window 10,21: 27, judged by seed2
    added cells in window 11,21: 1, judged by default

The ECO's rerouted nets also run through windows without added cells; any
of them among the 72 windows not judged were not checked.

DRC windows of the 1.2 GHz ECO layout
--------------------------------------

Once the 1.05 GHz draws had ended, the same command with
``signoff/gourdon_mlaa_1200_eco1.toml`` ran in the release clone for
``--seed 2`` to ``--seed 16``, five at a time at about 22 minutes a draw,
until the session's time for draws ran out. With the default draw of the
release run, 16 draws judged the layout, and every one passed with no violation.
``scripts/drc_windows.py`` counts 374 distinct windows judged of 484,
110 never drawn, and leaves 7 clipped windows out of the count
(``runs/drc-windows-1200-eco1.txt`` and ``runs/drc-windows-1200-eco1.log``).
All 6 windows that hold the ECO's added cells were judged:

::

    added cells in window 5,17: 1, judged by seed5
    added cells in window 8,7: 1, judged by seed2
    added cells in window 9,21: 23, judged by seed3
    added cells in window 10,1: 3, judged by seed5
    added cells in window 10,21: 24, judged by seed2
    added cells in window 11,21: 3, judged by default

Not checked
-----------

- The antenna check reads N/A, because the kit has no antenna rules.
- The macros have a typical timing view only, so every figure on paths
  into and out of them, the power and the IR drop are estimates.
- ``scripts/eco_cones.py`` compares by simulation, not by proof. The
  sign-off's equivalence check proves the ECO netlist equal to the patched
  synthesis, so a missed cone would fail there.
- The clock arrival check of ``make checks`` was not repeated on the ECO
  netlists, because the ECO keeps the released tree and adds only leaves;
  the sign-off's clocks check ran on both.
- The DRC windows left unjudged are listed above.
