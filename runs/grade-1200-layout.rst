1.2 GHz layouts
===============

The 1.2 GHz grade was laid out three times from the RTL of release 1.0.1,
in its own build folder (``make GRADE=1200 final``, 8 threads), on the
released outline of 783 rows. Each run changed what the run before showed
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

Summary
-------

======================  ========  ========  ========  ===============  ========
run                     cts       route     repair    sign-off         area um²
======================  ========  ========  ========  ===============  ========
first layout            -94.7     -92.0     -46.7     not run          13,020.9
second layout           -27.1     -53.0     +2.5      +8.8 / +8.2      13,276.4
third layout            -27.1     -53.0     +20.9     +22.4 / +8.2     13,443.0
======================  ========  ========  ========  ===============  ========

TNS at SS after the repair was -3,480.6 ps in the first layout and 0 in the
others. Routing had no overflow and the router no violation in every run.
Hold at FF after the repair was +12.8 ps for ``clk_core`` and +9.2 ps for the
L2 inputs in the second and third layouts. The RVT share of all standard
cells in the third layout is 80.3%, and 74.0% of the logic cells.

The sign-off's setup was 6.3 ps above the flow's in the second layout and
1.5 ps in the third, and 6.9 ps in release 1.0.1. The flow's setup figure
therefore stands within about 7 ps under the sign-off's, and the repair's
setup target of 40 ps on the routed wires, which neither grade reaches
everywhere, covers that spread. The whole sign-off of the third layout is
recorded in the release record.

The binding paths are now those into the banks. In the second layout's
sign-off the launching ``queue_head`` register was clocked at 431 ps at SS
(with the late derate), about 50 ps after the tree's mean, while bank 3 was
clocked at 197 ps. The tree is built with the macros' clock pins off it, so
it does not see these paths, which is the likely reason. That was not
changed.
