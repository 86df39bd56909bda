Bank arrangement at 62% utilization
===================================

The first synthesized layout widened the core from 199.26 um to 210.87 um,
because two rows of five banks with their channels and the crossing strips
need 208.71 um. The utilization at the floorplan was then 56.47% against the
target of 62%.

Cause
-----

A row of five banks is 166.25 um of macros. At 62% the core leaves 33 um
for two pair channels of 14 um, the single bank's own channel and the two
crossing strips of 2.43 um with their keep-outs, and these take 42.5 um.

Candidates
----------

Two arrangements of the ten banks on the 62% core were taken through
placement, the clock tree and global routing, with the synthesized netlist
and the flow as it stood:

* B keeps five banks a row. The single bank of each row faces the crossing
  strip at the die edge, which serves as its channel, and the pair channels
  narrow to 11.93 um.
* C stands two pairs in the north row, two pairs back to back in the middle
  of the south row, and the fifth pair in the record row, between the run
  tables and the edge records. The pair channels stay 14 um, and each
  channel of the north and south rows lies over a bank of the other row.

Global routing of B ended with a fifth of the die over what detailed routing
can fill, in the pair channels and under the north pins. The global router's
summary, in words:

==========  ==========================  =================  ==============================
candidate   gcell edges over capacity   tracks over        share of the die over, peak
==========  ==========================  =================  ==============================
B           11,146                      14,760             20%, 138% near (114.0, 106.0)
C           5,781                       7,702              13%, 142% near (67.3, 109.4)
==========  ==========================  =================  ==============================

Slack is in ps at SS, from global-route parasitics. The worst path of both
candidates is the write bus from the input port to the banks' data inputs,
about 200 um of wire, with the early macro clock against it.

=============================  ===========  ===========  ===============
figure                         first        B            C
                               layout
=============================  ===========  ===========  ===============
core side (um)                 210.87       199.26       199.26
utilization at the floorplan   56.47%       61.95%       61.95%
pair channels (um)             14.0         11.93        14.0
tracks over adjusted capacity  6,177        14,760       7,702
die over routable demand       17%          20%          13%
setup WNS clk_core, cts        +23.0        +37.2        +25.4
setup WNS clk_core, global     not taken    -450.3       -511.5
route, no repair
setup TNS clk_core, global     not taken    -49,527.9    -18,798.6
route, no repair
setup WNS clk_core, after      -182.4       not taken    -403.5
slew and load repair
=============================  ===========  ===========  ===============

C has half the excess demand of B and less than the first layout, and a
third of its negative slack, so C was taken. Repair on the global routes
of C, as the routing stage does, brought the worst setup slack to -100.4 ps
on the estimates after the incremental reroute, with hold met at FF.

Result
------

``flow/macros.tcl`` now places arrangement C, the floorplan stage no longer
widens the core, and ``scripts/check_floorplan.tcl`` holds the banks to rows
of four, four and two with every north and south channel over a bank of the
other row. The full run of the run record "Layout at 62% utilization" routed
it with no overflow and no router DRC violation.

Not checked
-----------

B was not routed in detail, and neither candidate was run with other
channel widths. Only one placement seed was tried for each.
