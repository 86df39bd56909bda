Layout at 62% utilization
=========================

The synthesized netlist of 38,940 cells was taken through every layout stage
on the 62% core with the bank arrangement of the run record "Bank
arrangement at 62% utilization" and the crossing of the run record "L2
crossing on straight M6 tracks", then through the views and the project's
checks. The sign-off's slack and electrical groups were run on the result.

Changes on the way
------------------

Three faults showed in the sign-off's electrical group on earlier layouts of
this run, and the flow was changed for them:

* The buffer of ``rst_core_n`` was replaced at placement and then removed
  behind the clock tree, so the port met logic with no buffer. The placement
  stage now keeps every port buffer with ``dont_touch``, the scan ports' after
  stitching.
* 58 pins at SS were over the 320 ps slew limit, worst 367 ps, on nets that
  the flow's timing had within it. Repair now keeps 20% of every slew and load
  limit in hand, and the ECO stage also repairs slew and load. Three pins
  on one net stayed over, by up to 8.2 ps, which the flow's own timing does
  not see over the limit. That gap was not closed.
* The macro lead at FF came out at 51.4 ps, near the 50 ps hold, because a
  delay buffer adds about 15 ps. The clock tree stage now sizes the last delay
  buffer for the lead nearest 60 ps.

::

    == cts: register tree of clk_core behind 2 delay buffers, macros 51.1 ps ahead
    == cts: last delay buffer HB1xp67_ASAP7_75t_R, macros 55.6 ps ahead
    == cts: last delay buffer HB2xp67_ASAP7_75t_R, macros 63.2 ps ahead

Results
-------

Slack is in ps, setup at SS and hold at FF, after routing from extracted
parasitics. TNS was 0 for every clock.

=====================================  =================  =================
figure                                 first layout       this run
=====================================  =================  =================
core side, die side (um)               208.71, 210.87     199.26, 201.42
utilization at the floorplan           56.47%             61.95%
utilization after routing              61.45%             67.72%
setup WNS clk_core, clk_l2, clk_cfg    +24.8, +281.2,     +36.6, +287.7,
                                       +4980.1            +5069.6
hold WNS clk_core, clk_l2, clk_cfg     +7.8, +5.2, +16.6  +1.5, +3.8, +13.7
hold WNS at SS, clk_core               +21.9              +8.0
global route overflow                  0                  0
tracks over adjusted capacity          6,177              9,010
router DRC violations                  0                  0
crossing check                         0 of 576           576 of 576
macro lead FF, SS (ps)                 62.8, 132.6        63.3, 141.3
=====================================  =================  =================

Global routing put 10% of the die over what detailed routing can fill, up
to 141% near the fifth pair's channel. The clock figures after the tree,
from ``make check-clocks``:

==========  ========  ============  ==========  ===========================
corner      clock     mean arrival  spread      port registers off the mean
==========  ========  ============  ==========  ===========================
SS          clk_core  407.7         38.7        27.2
SS          clk_l2    236.6         7.1         4.3
SS          clk_cfg   75.1          1.3         0.7
FF          clk_core  222.3         28.0        17.9
FF          clk_l2    139.4         9.5         5.6
FF          clk_cfg   40.1          1.6         0.8
==========  ========  ============  ==========  ===========================

The sign-off's slack group passed on this layout, with a worst setup slack
of +48.1 ps at SS and a worst hold slack of +1.9 ps at FF. Its electrical
group failed on the three slew pins above:

::

    FAIL  electrical   11 of 13 items passed, 186 s
            fail slew/func/SS: 3 pins over; worst rebuffer2510/A 0.3282 ns (at most 0.32), rebuffer2466/A 0.3221 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 188 s

``make check-floorplan`` passed all ten items, ``make check-l2`` and ``make
check-clocks`` passed, and ``make views`` wrote the abstract and the three
timing models, each from a session with its own corner loaded. The FF
model's clock-to-output of ``pix_out_tvalid`` is about half the SS model's.

Not run
-------

The full sign-off was not run on this layout, nor static IR drop, the kit's
DRC deck or LVS. The scan chains were traced by the floorplan check but not
shifted in simulation, and the equivalence checker was not run on the final
netlist.
