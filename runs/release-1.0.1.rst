Release 1.0.1
=============

Release 1.0.1 is commit ``32a7289``. It carries the hold repair of the run
record "Hold repair to 10 ps", the view, DRC-window and floorplan checks,
and the testbench additions named in the README. The RTL changed only in
simulation assertions, and synthesis gives the same netlist as release 1.0.

Recorded run
------------

The layout of commit ``9dc1a32`` was signed off whole with ``make signoff
SIGNOFF_ARGS="--record -j 8"`` on commit ``234c754``, in 37 minutes. The
figures that moved against release 1.0 were written to ``runs/signoff.csv``:

::

    signoff: final passed
    signoff: eq-final passed
    signoff: checks passed
    PASS  slack        42 of 42 items passed, 355 s
    PASS  ir           2 of 2 items passed, 992 s
    PASS  drc          3 of 3 items passed, 1784 s
            note: the deck ran on 97 of the die's 484 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1883 s
    PASS  gatesim      24 of 24 items passed, 2167 s
    SIGNOFF PASS gourdon_mlaa: 29 passed; not applicable: frozen, antenna, levels, faults, record

==============================  ================  ================
figure                          release 1.0       release 1.0.1
==============================  ================  ================
setup at SS                     +47.5 ps          +47.3 ps
hold at FF                      +4.3 ps           +7.4 ps
worst slew at SS                309 ps            298 ps
port skew, ``clk_core``         17.9 ps           18.2 ps
IR drop, VDD and VSS            2.20% and 1.70%   2.19% and 1.70%
power at SS                     95.33 mW          95.14 mW
cell area                       12,668.5 um²      12,789.2 um²
routed logic cells              77,803            81,567
==============================  ================  ================

The testbench of the release commit adds a register reset at the end of the
``framing`` run. Before the release run, ``signoff run --only
bench,coverage,mutants,gatesim`` on commit ``546edc4`` passed all four
checks with it (gatesim 24 of 24), and ``make test`` passed in 7 minutes.

Release run
-----------

Commit ``32a7289`` was cloned into an empty folder beside the locked
limits, with an empty build folder, and ``make signoff SIGNOFF_ARGS="--release
-j 8"`` was run there. In 45 minutes it synthesized the RTL, laid out the
block to GDS, built and checked the hand-off views, proved the routed netlist
equal to the RTL, ran the project's own checks and then the sign-off command
with ``--release``:

::

    signoff: final passed
    signoff: eq-final passed
    checks: 0 failed
    signoff: checks passed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  slack        42 of 42 items passed, 564 s
    PASS  ir           2 of 2 items passed, 834 s
    PASS  drc          3 of 3 items passed, 1706 s
            note: the deck ran on 97 of the die's 484 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1865 s
    PASS  gatesim      24 of 24 items passed, 2123 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... setup_slack_ns=0.047265 hold_slack_ns=0.007407 ...
    SIGNOFF PASS gourdon_mlaa: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: 4 steps passed

The rebuilt layout gave the recorded figures, and the record check held all
16 of them. The committed abstract and timing models equalled the rebuilt
ones. A CI run (``.ci/run``) on a clean clone of the same commit passed all
eight steps in 18 minutes, beside the release run.

Mutant draws
------------

The mutant check draws 30 mutants a run. The default draw and the draws of
``--seed 2`` and ``--seed 3`` were run on commit ``66a37ae``:

=============  ==============  ==============  ================================
draw           all             control         survivors
=============  ==============  ==============  ================================
default        28 of 30        20 of 20        blender compressor bit, run-table
                                               read enable
``--seed 2``   29 of 30        17 of 20        ``reset_4_n``, record stage 3
                                               ``valid``, difference clock gate,
                                               record stage 2 ``fetch``
``--seed 3``   29 of 30        17 of 20        area compressor bit,
                                               ``sample_start``, gather 15, the
                                               ``line`` reset value
=============  ==============  ==============  ================================

No directed case can catch the blender compressor bit
(``u_blend.g_compress[14].level4[17]``), because it changes no output. Bit 1
of the carry row is always 0, so inverting bit 1 of the sum cannot change
the carry into bit 6, which is all that the rounding keeps. ``make
mutant-proofs`` proves this with a SAT search on the blender, which finds a
difference at once for the same inversion at bit 6. The testbench README
gives the disposition of every survivor.

DRC windows
-----------

The deck judges 97 of the die's 484 windows a run. On the release 1.0
layout (commit ``80012a1``), the default draw and the draws of ``--seed 2``
to ``--seed 25``, 25 runs with ``--only drc``, each passed with no
violation. ``scripts/drc_windows.py`` places each clipped window on the
grid, and counts 413 distinct windows judged. 71 were never drawn, most of
them over the banks in the north half, and 9 clipped windows beside the east
crossing column fit two cells about equally and were left out of the count
(``runs/drc-windows-1.0.txt`` and ``runs/drc-windows-1.0.log``). The
release 1.0.1 layout differs from release 1.0 by the hold repair and was
judged on the default draw of its recorded and release runs.

Not checked
-----------

Antennas read N/A, because the kit has no antenna rules. The macros have a
typical timing view only, so every figure on paths into and out of them,
the power and the IR drop are estimates. The DRC windows left unjudged are
listed above.
