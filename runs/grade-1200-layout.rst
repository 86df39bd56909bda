1.2 GHz layouts
===============

The 1.2 GHz grade was laid out five times in its own build folder (``make
GRADE=1200 final``, 8 threads), on the released outline of 783 rows, three
times from the RTL of release 1.0.1 and twice with the output register's
eight clock gates. Each run changed what the run before showed
to be the cause of its worst paths. Slack is setup at SS and hold at FF, in
ps, from the flow's extraction unless a row says sign-off, and TNS is the
total negative setup slack at SS.

First layout
------------

The first run synthesized at 833 ps with the 1.05 GHz grade's synthesis
settings (layout margin 5%, LVT priced 30% over RVT) and the 104 ps macro
lead in the constraints. Synthesis gave 58,731 cells and 9,621.2 um²
(62.10% against the released outline). Placement met the clock with
+33.3 ps, but the clock tree stage ended at -94.7 ps:

::

    Startpoint: pix_out_tready (input port clocked by clk_core)
    Endpoint: u_stream_out.u_out_gate.u_icg (rising clock gating-check end-point clocked by clk_core)
       450.9   u_stream_out.g_entry[12].entry_q[84]$_DFF_P_/CLK   (reference of the port budget)
       830.9   input external delay 380 ps
      1061.0 ^ u_stream_out.u_out_gate.u_icg/ENA (ICGx5_ASAP7_75t_R)
      1062.7 ^ u_stream_out.u_out_gate.u_icg/CLK
       -71.3   library setup time
       -94.7   slack (VIOLATED)

The output register's clock gate takes ``pop``, which ``pix_out_tready``
drives, and it gates all 256 ``pix_out_tdata`` flops. The tree places the
gate above a subtree of three buffer levels, so its clock pin sees the edge
about 220 ps before the registers that the port budget counts from. At
952 ps this path still had about 20 ps.

After routing and the routed-database repair, 190 endpoints missed, with a
WNS of -46.7 ps and a TNS of -3,480.6 ps: 86 into the banks (bank addresses
from ``u_ctrl.above_bank``), 52 flop-to-flop paths in the two luma units,
46 in the blender, and 6 port paths through the gate above. The luma paths
run through eight full adders of the constant multiplies.

Second layout
-------------

Two causes were fixed for the second run. Synthesis for the grade builds
register paths 15% longer than the constraints give them and prices LVT 5%
over RVT (``SYNTH_DERATE`` and ``SYNTH_LEAK_PRICE``). Of the trial
syntheses below, this one met 833 ps by the largest estimated margin for
64 um² more than the first:

============================  ========  =========  ========  =================
layout margin, LVT price      cells     LVT share  estimate  note
============================  ========  =========  ========  =================
5%, 30% (first layout)        58,731    6.6%       +2 ps
10%, 30%                      59,841    8.1%       +5 ps
5%, 10%                       57,948    10.8%      +11 ps
5%, 30%, no full adders       65,759    1.5%       +2 ps     10% more area
10%, 10%                      58,725    14.3%      -6 ps
15%, 10%                      59,993    19.8%      -3 ps
15%, 5% (taken)               59,359    24.5%      +15 ps
============================  ========  =========  ========  =================

The estimate is the synthesis' own, with each margin applied. Barring the
full adders gave no faster logic and 10% more cell area, so they stay.

The clock tree stage splits the output register's gate into eight gates of
32 registers each, clustered by location, all with the same enable and test
enable (``cts(split_gates)`` in the grade's settings). Each copy drives its
cluster through one level of leaf buffers, against three below the single
gate, so it stands lower in the tree.
The clock tree stage then ended at -27.1 ps, the routing stage at -53.0 ps,
and the routed-database repair at +2.5 ps. The sign-off's slack and
electrical checks passed with setup +8.8 ps at SS and hold +8.2 ps at FF.
The worst paths ran from the write queue's ``queue_head`` into bank 3:

::

    0.0088 u_linebuf.queue_head[3]$_DFFE_PP_ -> u_linebuf.g_bank[3].u_bank.u_macro (wd_in[156])

The repair had estimated +19.2 ps for its changes before routing them, so
its estimate of the routed wires read about 17 ps high.

Third layout
------------

The routed-database repair now runs a second round on the wires that the
first one routed (``route(eco_rounds)`` in the grade's settings). The second
round took setup from +2.5 to +20.9 ps. A third round, tried on a copy of
the same routed database, ended at +20.1 ps, so the grade keeps two.

The sign-off's slack and electrical checks passed with setup +22.4 ps at SS
and hold +8.2 ps at FF. The 87 endpoints under 30 ps in the flow are spread
over the write queue into banks 3 and 8 (46, from +20.9 ps), the blender
(20, from +27.2 ps), the luma units (12), a bank read into ``bottom_q``
(+26.0 ps) and the output gate's port paths (3, from +27.4 ps).

Eight gates in the RTL
----------------------

The whole sign-off of the third layout did not get far. The equivalence
check of its final netlist against the RTL found no partner for the 256
output flops behind the copied gates and gave no answer after 864 s
(``INCONCLUSIVE``, 4,726 registers without partner), where the placed
netlist before the split passed in 29 s. A netlist with only the split
applied to the placed database was still searching after 150 s. The flow's
split was therefore dropped, and ``mlaa_stream_out`` has eight gates of 32
bits each, with the same enable and test enable, in both grades (design
review, row 17). The final netlist of the next layout was then proved equal
to the RTL in 14.6 s.

The fourth layout was the first with the eight gates. Synthesis gave 58,873
cells (9,641.3 um², 62.15%). The clock tree stage ended at +10.3 ps and
routing at -22.8 ps (TNS -82.0 ps). The first repair round reached +2.0 ps,
but the stage kept the routed database, because the sum of shortfalls
against the targets had grown (-4,425.4 ps before, -4,657.2 ps after). The
stage now keeps a repair unless its worst setup or hold slack is worse,
and with that the two rounds ended at +2.3 ps. The worst paths ran from
``u_ctrl.g_stage[12].read_info_q`` into the addresses of banks 2 and 3.

Macro lead of 55 ps
-------------------

In the fourth layout the paths into the banks bound at +2.3 ps while the
read paths out of them had 25 ps or more, and the macros led the registers
by 60.7 ps at FF and 113.4 ps at SS. The fifth layout aims the lead at
55 ps at FF (``cts(macro_lead)`` in the grade's settings), still over the
macros' 50 ps input hold, which moves time from the read paths to the write
paths at every corner:

==========================  ============  ============
figure                      lead 60       lead 55
==========================  ============  ============
macro lead at FF            60.7          54.8
macro lead at SS            113.4         103.0
clock tree stage setup      +10.3         +5.2
routing stage setup, TNS    -22.8, -82.0  -30.4, -574.9
after the repair            +2.3          +10.3
hold, clk_core and L2       +12.1, +9.0   +12.8, +8.5
cell area (um²)             13,260.4      13,225.5
==========================  ============  ============

The endpoints under 25 ps after the repair are the write queue into the
banks (57, from +10.3 ps, from ``queue_head`` into bank 3's address), the
blender (33, from +18.3 ps) and the luma units (33, from +18.4 ps). No read
path is among them. The constraints before the tree keep the 104 ps lead, so
synthesis and placement still size the write paths for the larger figure.
The whole sign-off of this layout is given in the release record.

Summary
-------

======================  ========  ========  ========  ===============  ========
run                     cts       route     repair    sign-off         area um²
======================  ========  ========  ========  ===============  ========
first layout            -94.7     -92.0     -46.7     not run          13,020.9
second layout           -27.1     -53.0     +2.5      +8.8 / +8.2      13,276.4
third layout            -27.1     -53.0     +20.9     +22.4 / +8.2     13,443.0
fourth, eight gates     +10.3     -22.8     +2.3      not run          13,260.4
fifth, lead 55 ps       +5.2      -30.4     +10.3     release record   13,225.5
======================  ========  ========  ========  ===============  ========

TNS at SS after the repair was -3,480.6 ps in the first layout and 0 in the
others. Routing had no overflow and the router no violation in every run.
Hold at FF after the repair was +12.8 ps for ``clk_core`` and +9.2 ps for the
L2 inputs in the second and third layouts, and +8.5 ps on the L2 inputs in
the fifth. The RVT share of all standard cells in the third layout is
80.3%, and 74.0% of the logic cells.

The sign-off's setup was 6.3 ps above the flow's in the second layout and
1.5 ps in the third, and 6.9 ps in release 1.0.1. The flow's setup figure
therefore stands within about 7 ps under the sign-off's, and the repair's
setup target of 40 ps on the routed wires, which neither grade reaches
everywhere, covers that spread. 

The binding paths are now those into the banks. In the second layout's
sign-off the launching ``queue_head`` register was clocked at 431 ps at SS
(with the late derate), about 50 ps after the tree's mean, while bank 3 was
clocked at 197 ps. The tree is built with the macros' clock pins off it, so
it does not see these paths, which is the likely reason. That was not
changed.
