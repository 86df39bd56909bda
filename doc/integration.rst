Integration notes
=================

Gourdon-MLAA is delivered as one hard block, ``gourdon_mlaa``, for the GPU top.
This guide tells you what you receive, how to connect it and what the block
assumes of the top.

Hand-off views
--------------

``make final views`` builds every view from a clean checkout. The views are
not committed, so you take them from the build folder of a tagged checkout.

=========================================  ======================================
file                                       contents
=========================================  ======================================
``build/final/gourdon_mlaa.gds``           layout, kit cells merged
``build/final/gourdon_mlaa.def``           routed database as DEF
``build/final/gourdon_mlaa.odb``           routed database
``build/final/gourdon_mlaa.v``             final netlist with scan
``build/final/gourdon_mlaa.spef``          extracted parasitics
``build/views/gourdon_mlaa.lef``           abstract
``build/views/SS/gourdon_mlaa.lib``        timing model, slow corner
``build/views/TT/gourdon_mlaa.lib``        timing model, typical corner
``build/views/FF/gourdon_mlaa.lib``        timing model, fast corner
``constraints/func.sdc``                   functional constraints
``constraints/shift.sdc``                  scan shift constraints
``flow/platform.sh``                       the RVT and LVT technology set-up
=========================================  ======================================

Each timing model is written in a session with only its own corner loaded,
from the functional constraints without ``set_driving_cell``. With several
corners loaded, the fast model would get the slow clock-to-output and hide
hold misses at the top.

Clocks and resets
-----------------

The block takes three clocks that are asynchronous to each other:
``clk_core`` at 952 ps, ``clk_l2`` at 1.0 ns and ``clk_cfg`` at 10 ns. It has
no divided or generated clock, and no port is timed against a clock of
another domain.

``rst_core_n`` and ``rst_cfg_n`` are asynchronous, active low, and
synchronized inside the block. At power-up you assert both, and hold each for
at least two rising edges of its clock. Either can later be asserted alone.
The interface document says what each reset alone does at the ports and in
the registers.

Pins
----

=====================================  =====================================
group                                  edge
=====================================  =====================================
``pix_in_*``                           south, west half
``pix_out_*``                          south, east half
``clk_core``, ``rst_core_n``           south, center
``l2_w_*``                             west, bit ``i`` level with ``l2_e_*[i]``
``l2_e_*``                             east
``clk_l2``                             west, center
``cfg_*``, ``clk_cfg``, ``rst_cfg_n``  north
``scan_*``, ``test_mode``              north
=====================================  =====================================

The L2 return bus passes through in exactly two ``clk_l2`` cycles. Bit ``i``
of ``l2_w_data`` and ``l2_w_ctrl`` leaves on ``l2_e_data`` and ``l2_e_ctrl``
at the same height, so you route the bus straight into the west pins and out
of the east pins in bit order. Each port has one buffer, and the block uses
500 ps of each cycle on either side of its two flop stages.

Port budgets
------------

The block's port delays count from the mean clock arrival at its registers.
You time the top against the timing model, and you budget the top's paths to
these delays:

======================  ==========  ===========
ports                   input       output
======================  ==========  ===========
``pix_*``               380 ps      430 ps
``l2_*``                500 ps      500 ps
``cfg_*``               4 ns        4 ns
scan and test ports     4 ns        4 ns
======================  ==========  ===========

Every input is registered at its pin and every output comes from a flop, so
the block's own share of each budget is one buffer and a short wire.

Power and routing
-----------------

The block routes signals on M1 to M7 and carries its supply mesh on M8 and
M9. Its ``VDD`` and ``VSS`` pins are the M9 straps of that mesh. You connect
the top's M9 grid to them and route no signal over the block.

The static IR-drop limit of 3% of the supply is shared between the levels,
because the drop inside the block adds to the drop of the top's grid up to
the block's pins. The block's own drop is reported by sign-off, fed at its
pins. The top must keep its own drop to those pins within what is left of
the 3%.

Test
----

The block has 16 scan chains, with ``scan_in[i]`` and ``scan_out[i]`` on the
north edge. Chains 0 to 12 run on ``clk_core``, 13 and 14 on ``clk_l2`` (the
two crossing stages) and 15 on ``clk_cfg``. In shift, ``scan_en`` and
``test_mode`` are 1 and every clock runs at 10 ns. Every scan flop passes its
bit on inverted, so a chain of odd length inverts the pattern. The chain
order is written to ``build/place/scan_chains.txt``.
