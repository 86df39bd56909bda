Release 1.0.1 at 833 ps
=======================

The 1.2 GHz grade starts from the 1.05 GHz layout as released. This run
times the release 1.0.1 routed database (commit ``32a7289``, the clean
rebuild of the release run) at 833 ps, without rebuilding it, under the
grade's constraints: ``clk_core`` at 833 ps with 25 ps of setup uncertainty,
every port budget in absolute picoseconds as before, and the release's own
clock tree. The wires are the flow's extraction of the final stage. Setup was
timed at SS and hold at FF, each in the functional and scan shift modes.

::

    make GRADE=1200 slack-classes SLACK_BUILD=<release 1.0.1 build folder> THREADS=4

Result
------

Only the functional mode fails, and only setup. 1,134 endpoints miss, with
a WNS of -75.0 ps and a TNS of -32,729.9 ps. Hold at FF is unchanged by the
period and has no failing endpoint, and scan shift at 10 ns has none either.

======================  =========  ========  ===========
class                   endpoints  WNS (ps)  TNS (ps)
======================  =========  ========  ===========
into a macro            555        -71.3     -13,333.8
blender                 403        -74.4     -14,062.6
flop to flop (other)    147        -75.0     -4,736.0
area multiply           11         -30.6     -155.4
out of a macro          10         -59.0     -201.3
port paths              8          -53.8     -240.8
horizontal recurrence   0
area reciprocal         0
======================  =========  ========  ===========

======================  =========  ========  ===========
unit (endpoint)         endpoints  WNS (ps)  TNS (ps)
======================  =========  ========  ===========
``u_linebuf``           624        -71.3     -14,433.9
``u_blend``             403        -74.4     -14,062.6
``u_line_luma``         35         -74.0     -1,759.1
``u_above_luma``        34         -75.0     -1,825.8
``u_area``              11         -30.6     -155.4
``u_hsearch``           9          -15.2     -57.2
``u_edge``              7          -29.4     -129.9
``u_stream_out``        7          -53.8     -229.8
``u_edgebuf``           3          -32.3     -65.3
port                    1          -11.0     -11.0
======================  =========  ========  ===========

The worst paths:

::

    -75.0  u_linebuf.above_q[169]$_DFF_P_/QN -> u_above_luma.out_luma[46]$_DFF_P_/D
    -74.4  u_blend.digit_q[156]$_DFF_P_/QN -> u_blend.partial_q[585]$_DFF_P_/D
    -74.0  u_stream_in.group_q[53]$_DFF_P_/QN -> u_line_luma.out_luma[14]$_DFF_P_/D
    -71.6  u_blend.difference_q[185]$_DFF_P_/QN -> u_blend.partial_q[166]$_DFF_P_/D
    -71.3  u_linebuf.queue_head[3]$_DFFE_PP_/QN -> u_linebuf.g_bank[2].u_bank.u_macro/wd_in[173]

Reading
-------

The misses match the plan's estimate of about 70 ps. On the same wires the
flow read +40.4 ps at 952 ps, and every path loses 115.4 ps at 833 ps (119 ps
of period less 3.6 ps of uncertainty). No class fails by more than that, so
no stage is out of reach before synthesis, sizing and LVT have been applied
at 833 ps.

Three groups decide the plan. The color write queue into the banks
(``u_linebuf`` into ``wd_in``) is half of the failing endpoints. These
paths lose the macro clock lead of 104 ps at SS, against the 60 ps that the
release's constraints modelled before the tree, so they were sized for too
long a budget. The blender's partial products and the two luma units are
logic-bound flop-to-flop stages. The horizontal recurrence and the area
reciprocal do not fail, and the area multiply misses by 31 ps at most.

The grade's own flow therefore synthesizes at 833 ps with the 104 ps lead
modelled before the tree, and leaves the RTL as it is until a layout shows a
stage that cannot close.
