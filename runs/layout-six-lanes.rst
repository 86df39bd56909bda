Six-lane layout
===============

The first layout of the six-lane engine (57,483 synthesized cells, 9,540.8
um²) took the four-lane floorplan unchanged. The floorplan stage derived a
core of 211.41 um (die 213.57 um) at 61.92%, and the macro rows of four,
four and two banks fitted. Placement and the clock tree met timing (setup
+34.0 ps at SS and hold +6.9 ps at FF after the tree) and global routing
ended without overflow, but detailed routing did not converge. Both runs
below were made on 4 threads with the netlist of commit ``bf40eca``.

Cause
-----

The router started from 34,737 violations, against 20,004 at four lanes, and
still had 3,226 after nine passes, where the four-lane layout was clean after
five. Most were M6 shorts between signal nets. Counted on a 20 um grid, they
lay in the two channels of the south bank row (56 to 75 um and 139 to 155 um
from the core's west edge), 60 to 160 um up:

::

    M6 shorts at pass 4, 20 um bins (x to the right, y upward)
    160    0    0   16   98   17    0  180   17   39    0    0
    140    0    0   63  883   14    0  855  295    0    0    0
    120    0    0  121 1218   25    0  972  510    0    0    0
    100    0    0    0  212    4    0   37   23    0    0    0

The global router's congestion report showed the same places: 17,343 tracks
of horizontal demand over the adjusted capacity (8,555 at four lanes), again
in the bank channels. The layout picture showed the line buffer's cells, its
word registers and the write queue of seven words, packed into those
channels. Over the banks M4 is blocked, so M6 is the only horizontal layer
there, and it also carries the 576 crossing wires.

Fix
---

Two changes went into the next run, both read from the congestion map.
The bank channels are 16 um instead of 14 um, the widest at which each
channel of one row still lies over a bank of the other row (18 um stopped the
macro stage on that check). Global placement is routability-driven, so that
it spreads cells where the global routes crowd. The horizontal excess fell to
9,912 tracks, the router started from 25,187 violations and finished with 0.

=================================  ==============  ==============
figure                             14 um, timing   16 um,
                                   driven          routability
=================================  ==============  ==============
placed cells                       74,972          73,498
setup at SS after the tree (ps)    +34.0           +19.8
horizontal excess, global route    17,343          9,912
router violations, first pass      34,737          25,187
router violations at the end       3,226 (pass 9,  0
                                   stopped)
setup at SS, routed (ps)                           +38.2
hold at FF, routed (ps)                            +4.3
cell area, routed (um²)                            12,877.6
=================================  ==============  ==============

The committed flow (commit ``64b60de``) made the same layout on 8 threads,
with the same figures, in 8 minutes from the netlist to GDS. The sign-off's
own slack and electrical checks (``--only slack,electrical``) passed on it:
setup +47.5 ps at SS and hold +4.3 ps at FF, with no slew, load or fanout
over its limit. The project's own checks (``make checks``) passed on it, with
the macros leading the mean ``clk_core`` register by 57.0 ps at FF and
103.5 ps at SS.

Open
----

The first run was stopped in its tenth pass, so whether it would have ended
clean is not known. The hold margin at FF stays thin (4.3 ps). At four lanes
the flow now stops at the placement legality check (87 east crossing flops
overlap after timing repair), and at two lanes at the macro stage's channel
check; neither was investigated.
