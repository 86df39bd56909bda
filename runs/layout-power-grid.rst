Power grid: rails joined to M9 by via stacks
============================================

The grid was first laid as the plan draws it: M1 and M2 rails, an M8 and M9
mesh of 1.6 um straps at a 21.6 um pitch over the whole core, and via stacks
from the rails to M9. These runs used a trial netlist of 80,600 cells with the
block's ports, its 15 macros and its 1,152-flop crossing, made for layout work
before synthesis delivered the engine.

Cause
-----

The grid builder stopped on that grid. A horizontal M8 strap runs along the
rows, so the rails of the other net below it, and those next to it, cannot
take a stack to M9 anywhere along their length. Every M8 pair left a band of
rows with no path to the mesh, 30 bands in all. Narrower M8 straps centred on
a rail of their own net did not help: at 0.04, 0.08 and 0.24 um every pair
still left a band 1.9 um high.

With M8 kept to the macros, where no rows run, the grid was built, but the 1.6
um M9 straps at 21.6 um crossed neither the 10 um rows of most bank channels
nor the record channels. The grid builder dropped 487 row pieces with their
taps, and the north bank channels were left with no rows at all.

Fix
---

``flow/pdn.tcl`` now puts M8 straps over the macros only, joined to M9, and
lays M9 in pairs of 0.4 um straps at a 7.2 um pitch. Every row piece of 9 um
or more then meets a strap of each net, and the strap pairs are kept clear of
the crossing strips at the core edges, whose short rails get straps of their
own. The M9 straps are the block's supply pins, so their width adds no drop.
The stack pads on M3 to M8 are as wide as the strap above them, which is why
the straps are narrow: with 0.8 um straps at the same pitch, detailed routing
still had 194 violations at its twelfth iteration and was stopped.

==========================  ===========  ==============  =================
M9 straps                   rows lost    router DRC      stage time
==========================  ===========  ==============  =================
1.6 um at 21.6 um           487 pieces   26              191 s
0.8 um at 7.2 um            0            stopped         over 10 minutes
0.4 um at 7.2 um            0            0               592 s
==========================  ===========  ==============  =================

The router DRC counts of the first and last rows also include the bank-row
changes of the run record "Bank rows: abutment and the gap between rows",
which landed between them. Static IR drop was not run on this grid.