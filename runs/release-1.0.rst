Release 1.0
===========

Release 1.0 is commit ``80012a1``. It was cloned into an empty folder beside
the locked limits, with an empty build folder, and ``make signoff
SIGNOFF_ARGS="--release -j 8"`` was run there. In 45 minutes it synthesized
the RTL, laid out the block to GDS, built and checked the hand-off views,
proved the routed netlist equal to the RTL, ran the project's own checks and
then the sign-off command with ``--release``:

::

    signoff: final passed
    signoff: eq-final passed
    checks: 0 failed
    signoff: checks passed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 7 s
    PASS  slack        42 of 42 items passed, 416 s
    PASS  ir           2 of 2 items passed, 1370 s
    PASS  drc          3 of 3 items passed, 1577 s
            note: the deck ran on 97 of the die's 484 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1703 s
    PASS  gatesim      24 of 24 items passed, 2121 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gourdon_mlaa: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: 4 steps passed

The rebuilt layout gave the same figures as the recorded run of commit
``8356814`` (setup +47.5 ps at SS, hold +4.3 ps at FF, 95.33 mW, IR drop
2.20% on VDD and 1.70% on VSS, 45,612 um² of die), and the record check held
all 16 recorded figures to it. The committed abstract and timing models
equalled the rebuilt ones (``rebuilt``). The project's own checks found no
SLVT cell in any netlist or DEF that the flow wrote and no shape on the SLVT
implant layer, with RVT on 88.0% of all standard-cell instances.

DRC windows
-----------

The DRC deck judges about a fifth of the die's 484 windows a run. The
recorded run and the release run each judged 97, and compared by the
extents of each window's layers (a comparison made outside the repository)
they were the same 97, because both used the default draw. A further run on
the release layout with ``--only drc --seed 2`` passed in 8 minutes on 97
other draws, 65 of them new, so 162 distinct windows of 484 have been judged
on this layout, all clean.

Not checked
-----------

Antennas read N/A, because the kit has no antenna rules. The macros have a
typical timing view only, so every figure on paths into and out of them, the
power and the IR drop are estimates. Two mutants survived, as in the
recorded run (testbench README, Known weaknesses).
