Six-lane whole sign-off
=======================

The first whole sign-off run on the six-lane layout was made from a clean
clone of commit ``8356814``, after ``make signoff`` had built it from an
empty build folder (synthesis, layout to GDS, hand-off views, the
equivalence check and the project's own checks, all of which passed). It
ran with ``--record -j 8`` in 38 minutes and wrote the figures now in
``signoff.csv``. The clone stood outside the folder that holds the locked
limits, so the lock check had nothing to compare and read N/A in this run.

::

    PASS  electrical   13 of 13 items passed, 674 s
    PASS  slack        42 of 42 items passed, 685 s
    PASS  ir           2 of 2 items passed, 924 s
    PASS  drc          3 of 3 items passed, 1855 s
            note: the deck ran on 97 of the die's 484 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2020 s
    PASS  gatesim      24 of 24 items passed, 2264 s
    SIGNOFF PASS gourdon_mlaa: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The first try of this step gave the sign-off ``--release`` and ``--record``
together, which the sign-off refuses (a release compares its figures with a
record written by a run of its own), so this run recorded and the release
run followed on the commit that holds the record.

===============================  =============================  ==========================
figure                           four lanes (``641fc51``)       six lanes (``8356814``)
===============================  =============================  ==========================
synthesized cells                38,940                         57,483
routed logic cells               not recorded                   77,803
die                              201.42 um square               213.57 um square
setup at SS                      +59.7 ps                       +47.5 ps
hold at FF                       +5.4 ps                        +4.3 ps
worst slew at SS                 313 ps                         309 ps (crossing flop D)
port skew, ``clk_core``          18.6 ps                        17.9 ps (limit 47.6)
IR drop, VDD and VSS             1.93% and 2.07%                2.20% and 1.70%
power at SS                      91.29 mW                       95.33 mW (76.0 in macros)
coverage, lines and branches     99.85% and 99.65%              99.86% and 99.65%
mutants, all and control         28 of 30, 19 of 20             28 of 30, 20 of 20
DRC windows judged               89 of 441                      97 of 484
throughput                       128 cycles a line              86 cycles a line
===============================  =============================  ==========================

The 77,803 routed logic cells are the sign-off's count of cells in the
routed netlist with tap, fill and decap cells left out. The placed count of
the same layout, after the placement stage with taps and before the clock
tree, is 73,498 (run "Six-lane layout"). The worst drop is at
bank 4 on VDD and bank 7 on VSS. The surviving mutants were the run-table
read enable stuck at 1 and one inverted compressor bit in the blender; the
testbench's README gives the reason that no run sees them. Hold is the
thinnest margin, 4.3 ps at FF.
