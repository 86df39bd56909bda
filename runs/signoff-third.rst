Third whole sign-off
====================

The layout of commit ``e259520`` was rebuilt from a clean build folder and
judged by the whole sign-off command with ``--record``. It ran for 38
minutes on seven cores, beside a layout run, and wrote
``runs/signoff.csv``. The flow's figures of this layout equal those of the
last layout of the record "Second whole sign-off" (setup +9.6 ps and hold
+8.4 ps at routing, 8,918 um² of cells), and so did the sign-off's, so the
flow repeats exactly at eight threads.

::

    PASS  crossings    13 of 13 items passed
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst _71920_/Y 0.3344 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst _71920_/Y 0.3344 ns (at most 0.32)
    PASS  slack        42 of 42 items passed
    PASS  clocks       22 of 22 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 10.228 % (at most 3), 64.4 mV at u_vsearch.u_runtable.g_macro[0].u_rf.u_macro (19.192, 79.776)
            fail drop/VSS: 9.513 % (at most 3), 59.9 mV at u_vsearch.u_runtable.g_macro[0].u_rf.u_macro (19.192, 79.776)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF OPEN gourdon_mlaa (not signed off): 26 passed; open: ir, electrical

Every failing item was on the pending list, so the verdict was OPEN.

Slew at the scan outputs
------------------------

``_71920_`` is the output buffer of ``scan_out[4]``. Scan stitching had put
each scan-out buffer beside the last flop of its chain, so that a crossing
flop's ``QN`` net stays short, and the net from the buffer to the port was
kept from repair with the other port nets. The last flop of chain 4 lies in
the south, and its port is on the north edge, so a ``BUFx2`` drove 250 um
of wire.

Stitching now puts two buffers on each scan output (commit ``d7e7171``),
one beside the last flop and the port buffer at the port. The net between
them is free, so that the placement stage's repair cuts it like any other
long net. On that layout the electrical and slack checks alone passed.

======================  ===================  ===================
figure                  commit ``e259520``   scan-out buffers
======================  ===================  ===================
slew misses at SS       1 (334 ps)           0
setup slack, SS         +21.7 ps             +16.0 ps
hold slack, FF          +8.0 ps              +6.0 ps
======================  ===================  ===================

Other figures
-------------

=====================  =============  ===================================
figure                 value          limit
=====================  =============  ===================================
clock skew             83.2 ps
clock slew             46.3 ps        60 ps at TT
port skew              30.2 ps        47.6 ps on clk_core
power (workload)       91.6 mW
IR drop                10.23%         3%, open
utilization            68.14%         62% at the floorplan (61.95%)
coverage               99.9% / 99.7%  90% lines and branches
mutants                28/30, 19/20   26/30 and 14/20
drc, lvs               0 markers
=====================  =============  ===================================

Not run: the whole sign-off on the layout with the scan-out buffers, which
had only the electrical and slack checks.
