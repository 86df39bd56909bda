Bank rows: abutment and the gap between rows
============================================

The first routed layout of the trial netlist (80,600 cells, the block's ports
and macros) ended with 26 router DRC violations, all at the bank rows.

Cause
-----

Each macro was first put on the site grid. A bank is 33.25 um wide, which is
no whole number of sites, so two banks that stand back to back were left 0.014
um apart. That sliver between their M1 to M4 obstructions broke the spacing
rule along the full 46.8 um of the pair, on every layer. The two bank rows
also touched, and the lowest pins of the north banks, 0.048 um above the south
banks' obstruction, could only be reached with wires that shorted to it.

==============================  ========
violation                       count
==============================  ========
metal spacing                   23
short                           2
end-of-line spacing             1
==============================  ========

Fix
---

``flow/macros.tcl`` now puts a bank that stands back to back with another
exactly at that bank's edge, and only the banks after a channel on the site
grid. The rows stand 2 um apart, the width
of the keep-out, so no cell row runs between them. The next routed run had no
router DRC violation, with the new power grid of the run record "Power grid:
rails joined to M9 by via stacks" in the same run.

==========================  ==========  =========
run                         violations  overflow
==========================  ==========  =========
banks on the site grid      26          0
banks abutted, rows apart   0           0
==========================  ==========  =========

The kit's DRC deck was not run on either layout.