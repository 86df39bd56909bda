Release 1.1
===========

Release 1.1 carries two speed grades of the block, ``gourdon_mlaa`` with
``clk_core`` at 952 ps (1.05 GHz) and ``gourdon_mlaa_1200`` at 833 ps
(1.2 GHz), on one outline with one set of pins. Against release 1.0.1 the
RTL has one change, eight clock gates on the output register in place of
one (design review, row 17), which both grades carry. The 1.05 GHz grade was
therefore laid out again, and both grades were signed off whole with
``--record`` before the release runs.

Recorded runs
-------------

The 1.2 GHz grade was signed off with ``make signoff-1200
SIGNOFF_ARGS="--record -j 8"`` on commit ``8122b72`` and the 1.05 GHz grade
with ``make signoff SIGNOFF_ARGS="--record -j 8"`` on commit ``b46dc7e``,
each in 37 minutes on the layouts of commit ``8b651e0``. Both runs passed
the build, the equivalence check (14.6 s and 12.7 s), the project's checks
and the sign-off:

::

    1.2 GHz                                                    1.05 GHz
    PASS  electrical   13 of 13 items passed, 314 s            253 s
    PASS  slack        42 of 42 items passed, 320 s            256 s
    PASS  ir           2 of 2 items passed, 1263 s             1243 s
    PASS  clocks       22 of 22 items passed, 1557 s           1416 s
    PASS  drc          3 of 3 items passed, 1626 s             1426 s
    PASS  mutants      2 of 2 items passed, 1717 s             1512 s
    PASS  gatesim      24 of 24 items passed, 1910 s           2022 s
    SIGNOFF PASS gourdon_mlaa_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS gourdon_mlaa: 29 passed; not applicable: frozen, antenna, levels, faults, record

==============================  ================  ================  ================
figure                          1.05 GHz, 1.0.1   1.05 GHz, 1.1     1.2 GHz, 1.1
==============================  ================  ================  ================
setup at SS                     +47.3 ps          +41.0 ps          +14.1 ps
flow's setup before sign-off    +40.4 ps          +35.8 ps          +10.3 ps
hold at FF                      +7.4 ps           +8.7 ps           +7.4 ps
worst data slew at SS           298 ps            299 ps            316 ps
port skew, ``clk_core``         18.2 ps           16.6 ps           38.7 ps
port skew limit                 47.6 ps           47.6 ps           41.65 ps
IR drop, VDD and VSS            2.19% and 1.70%   2.19% and 1.71%   2.50% and 1.94%
power at SS                     95.14 mW          95.19 mW          108.08 mW
cell area                       12,789.2 um²      12,752.5 um²      13,016.3 um²
synthesized cells               57,483            57,608            58,873
routed logic cells              81,567            81,672            85,412
mutants, all and control        28/30, 20/20      29/30, 20/20      28/30, 20/20
==============================  ================  ================  ================

The flow's setup figure stood 5.2 ps under the sign-off's at 1.05 GHz and
3.8 ps under it at 1.2 GHz, and 6.9 ps in release 1.0.1. The routed
database's setup target of 40 ps at SS covers that spread. The 1.2 GHz grade
does not reach the target on the paths into the banks, and its repair ends
where the second round stops gaining (run record "1.2 GHz layouts").

Both runs left the run-table read enable of macro 1 as a survivor, which
the run-table unit bench catches (testbench README). The 1.2 GHz run also
left the blender compressor bit, which ``make mutant-proofs`` proves to
change no output, and the 1.05 GHz run's sign-off proved that mutant
equivalent itself and counted it (29 of 30).

Release runs
------------

Commit ``cbbdc71`` was cloned into an empty folder beside the locked limits,
with an empty build folder. ``make signoff SIGNOFF_ARGS="--release -j 8"``
ran there in 43 minutes, and ``make signoff-1200 SIGNOFF_ARGS="--release -j
8"`` after it in 32 minutes, with the 1.2 GHz build made beside the first
run. Both rebuilt layouts were byte-identical to the recorded ones (DEF),
both equivalence checks passed (12.4 s and 12.8 s), and both sign-offs
passed every check with the record check holding all 16 figures:

::

    1.05 GHz                                            1.2 GHz
    PASS  lock         3 of 3 items passed              3 of 3
    PASS  rebuilt      4 of 4 items passed              4 of 4
    PASS  slack        42 of 42 items passed            42 of 42
    PASS  ir           2 of 2 items passed              2 of 2
    PASS  drc          3 of 3 items passed              3 of 3
    PASS  mutants      2 of 2 items passed              2 of 2
    PASS  gatesim      24 of 24 items passed            24 of 24
    PASS  record       16 of 16 items passed            16 of 16
    SIGNOFF PASS gourdon_mlaa: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS gourdon_mlaa_1200: 30 passed; not applicable: frozen, antenna, levels, faults

A CI run (``.ci/run`` with an empty HOME) on a clean clone of the same
commit passed all seven steps in 18 minutes, beside the 1.05 GHz release
run, with both grades laid out at four threads each.

DRC windows of the 1.2 GHz layout
---------------------------------

The default draw of the recorded run and the ``--only drc`` draws of
``--seed 2`` to ``--seed 25``, 25 runs on the 1.2 GHz layout, each passed
with no violation. ``scripts/drc_windows.py`` counts 413 distinct windows
judged of 484, and 71 never drawn, and leaves 9 clipped windows that fit two
grid cells out of the count (``runs/drc-windows-1.1-1200.txt`` and
``runs/drc-windows-1.1-1200.log``). The 1.05 GHz layout of this release was
judged on the default draws of its recorded and release runs only.

Not checked
-----------

Antennas read N/A, because the kit has no antenna rules. The macros have a
typical timing view only, so every figure on paths into and out of them,
the power and the IR drop are estimates. The DRC windows left unjudged are
listed above.
