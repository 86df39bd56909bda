Own power grid over the run-table macros
========================================

The third whole sign-off left static IR drop open at 10.2% on VDD and 9.5%
on VSS, against 3%, both at run-table macro 0 (run record "Third whole
sign-off"). The run record "IR drop at the run-table macros and slew on long
nets" gives the cause: each run-table macro draws about 10 mA, because the
sign-off adds the specification's 0.6 mW to the 5.78 mW of its Liberty view,
and that current reached M9 through six M4 to M9 via stacks a net, since one
M9 pair crosses each of these narrow macros.

Change
------

Commit ``31b27f3`` gives the run-table macros a grid of their own in
``flow/pdn.tcl``, in place of the grid shared with the banks and records:

- M5 straps of 0.12 um at a pitch of 1.152 um across each macro, starting
  1.2 um in from its west edge, so that they stay clear of the M4 signal pins
  there, joined to the macro's M4 supply pins below;
- M8 straps as over the other macros, with stacks from each M5 strap to
  every M8 strap, and the M8 straps joined to the M9 pair as before.

This gives 12 to 21 M5 to M8 stacks and 90 to 133 M4 to M5 vias a net on
each run-table macro. An earlier try of this grid also thinned the M6 pads of
the new stacks, as the grid does elsewhere for the crossing tracks; the
crossing stage's check then found 64 M6 shapes that broke the layer's
rectangle rule. No crossing track passes a run-table macro, so the stacks
inside a run-table macro's keep-out now keep their pads.

Results
-------

The layout of commit ``31b27f3`` was first judged by the sign-off command
with ``--only grid,ir,slack,electrical,routing`` on a build of the same flow
content, and then by the whole run of the record "Fourth whole sign-off".
Both builds gave the same flow figures, so the layout repeats at eight
threads.

==========================  =================  =================
figure                      before (e259520)   after (31b27f3)
==========================  =================  =================
IR drop VDD                 10.228%, 64.4 mV   1.927%, 12.1 mV
IR drop VSS                 9.513%, 59.9 mV    2.071%, 13.0 mV
worst drop at               run-table macro 0  color banks 2, 1
flow setup at SS, routed    +9.6 ps            +32.0 ps
flow hold at FF, routed     +8.4 ps            +8.5 ps
sign-off setup at SS        +21.7 ps           +41.3 ps
sign-off hold at FF         +8.0 ps            +7.7 ps
global route overflow       0                  0
router DRC                  0                  0
cell area                   8,720 um²          8,785 um²
==========================  =================  =================

The sign-off figures after the change are those of the ``--only`` run; its
grid, routing, electrical and slack checks passed, and the IR check's two
drop items passed, so the ``ir`` row left ``signoff/pending``. The worst
drop is now at the color banks, which were within 8 mV before, so the new
grid moved the limit off the run tables and did not change the rest of the
die.

::

    PASS  drop/VDD  1.9268 % (at most 3), 12.1 mV at u_linebuf.g_bank[2].u_bank.u_macro (131.969, 176.976)
    PASS  drop/VSS  2.0705 % (at most 3), 13 mV at u_linebuf.g_bank[1].u_bank.u_macro (69.437, 176.592)

The project's own checks (``make checks``) and the equivalence check of the
routed netlist (``make eq-final``) passed on this layout: 576 of 576
crossing bits, 16 chains shift, no SLVT instance or implant shape, RVT on
89.0% of logic cells, macros 60.7 ps ahead of the mean ``clk_core`` register
at the fast corner and 140.9 ps at the slow corner.
