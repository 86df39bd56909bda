First layout of the synthesized netlist
=======================================

The synthesized netlist of the RTL as it stood had 38,940 cells and
6,461 um² of cells, about half of the 75,000-cell estimate. It was taken through every layout stage with
``make final`` and held to the floorplan check with ``make check-floorplan``.

Floorplan
---------

At 62% the netlist and the 18,136 um² of macros give a core of 199.26 um,
and a row of five banks with its channels and the crossing strips needs
208.71 um. The floorplan stage now takes the wider core and says so:

::

    WARNING: floorplan: 199.260 um of core at 62.0% is too narrow for the bank rows, 208.710 um taken

The utilization at the floorplan is then 56.47%, and the floorplan check fails
on it, as it should until the synthesized cells reach about 8,900 um². Every
other item of the check passed:

::

    FAIL utilization: 56.47% at the floorplan, target 62% within 1
    PASS macro_keep_outs: 15 macros, 0 without a 2.0 um halo, 0 cells inside keep-outs
    PASS l2_pins: 576 bits, in bit order, 0 faults
    PASS scan_chains: 16 chains of 751 751 751 751 751 751 752 751 751 751 751 751 752 576 576 153 flops, 0 scan flops outside them, 0 faults

The check was also run once on a copy of the placed DEF in which pin
``l2_e_data[5]`` was moved 1.08 um up. It failed on that pin and exited with 1:

::

    FAIL l2_pins: 576 bits, in bit order, 1 faults {data[5] at two heights}
    7 passed, 2 failed

Results
-------

Slack is in ps, setup at SS and hold at FF, from placement estimates up to
the clock tree and from extracted parasitics after routing.

===========  ======  =========  =========  ========  ========  ========  =====
stage        util.   setup      setup      setup     hold      hold      DRC
                     clk_core   clk_l2     clk_cfg   clk_core  clk_l2
===========  ======  =========  =========  ========  ========  ========  =====
place        60.3%   +54.6      +269.9     +5019.7   +8.7      +10.9
cts          60.9%   +23.0      +233.7     +5011.8   +7.1      +3.8
route        61.5%   +24.8      +281.2     +4980.1   +7.8      +5.2      0
final        61.5%   +24.8      +281.2     +4980.1   +7.8      +5.2      0
===========  ======  =========  =========  ========  ========  ========  =====

No setup or hold end missed at any stage, so the ECO stage kept the routed
database as it was. TNS was 0 at every stage. The die is 210.87 um square.
Global routing ended without overflow, with 6,117 tracks of demand over the
capacity less the layer adjustments, and 88.5% of the crossing wire length
is on M6. After the clock tree the macros lead the mean register by 63.1 ps
at FF (133.2 ps at SS), and the port registers stand within 19.5 ps of their
clock's mean arrival.

The early sign-off run on the placed DEF passed every item that it judges
(lock, placement with every cell's taps, constrained, exceptions, sdc), with
SIGNOFF PARTIAL, its best verdict.

Not run
-------

The full sign-off was not run on this layout, nor static IR drop, the kit's
DRC deck or LVS. The scan chains were traced by the floorplan check but not
shifted in simulation.
