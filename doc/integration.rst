Gourdon-MLAA integration guide
==============================

Gourdon-MLAA is one hard block, ``gourdon_mlaa``, of 213.57 by 213.57 um on
ASAP7 with the RVT and LVT cells only. It comes in two speed grades with the
same outline, pins and function: ``clk_core`` at 952 ps (1.05 GHz), the
default, and at 833 ps (1.2 GHz). Its signal pins lie on the four edges
of the outline, on M4 to M6, and its supply pins are M9 straps across the
block. Signals inside are routed on M1 to M7 and the supply uses M8 and M9.
The abstract obstructs M1 to M9 over the whole outline, so your top routes
no signal across the block and reaches its supply from the Pad layer. This
guide tells you what you receive, where the pins are and what the block
expects of the top.

Speed grades
------------

The two grades differ only in ``clk_core`` and in the timing that follows
from it. Their abstracts are equal, which the view check of the 1.2 GHz
grade holds it to, so you place either grade on the same footprint and
wire it the same way. The cell name is ``gourdon_mlaa`` in both, so your top
reads one grade's views.

=================  ==========================  ==========================
item               1.05 GHz                    1.2 GHz
=================  ==========================  ==========================
``clk_core``       952 ps, 28.6 ps setup       833 ps, 25 ps setup
                   uncertainty                 uncertainty
build              ``make handoff``            ``make GRADE=1200 handoff``
hand-off folder    ``build/handoff/``          ``build/1200/handoff/``
committed views    ``views/``                  ``views/1200/``
a strip line       81.9 ns                     71.6 ns
=================  ==========================  ==========================

The port budgets keep their absolute outside delays at both grades, so at
1.2 GHz the block has less time inside on the ``clk_core`` ports (Port
budgets). The hand-off constraints of each grade set the grade's period,
uncertainty and macro lead at their top, ahead of the shared constraints
that read them.

Hand-off views
--------------

``make handoff`` builds the hand-off from a clean checkout into
``build/handoff/``. The stage runs again when the content of its inputs
changes, and it ends with the view check, which holds the abstract, the timing
models, the netlist and the routed DEF to each other. ``MANIFEST.txt`` in that
folder names every file with its corner, size and SHA-256, and the commit it
was built from, and says whether the tree held uncommitted changes.

================================  ======  ==============================================
file                              corner  contents
================================  ======  ==============================================
``gourdon_mlaa.odb``              all     routed database in the router's format
``gourdon_mlaa.def``              all     routed database as DEF, for other tools
``gourdon_mlaa.gds``              all     layout with the kit cells merged, macros empty
``gourdon_mlaa.v``                all     final netlist with scan chains, fill and taps
``gourdon_mlaa_SS.spef``          SS      extracted parasitics
``gourdon_mlaa_TT.spef``          TT      extracted parasitics
``gourdon_mlaa_FF.spef``          FF      extracted parasitics
``gourdon_mlaa.lef``              all     abstract
``gourdon_mlaa_SS.lib``           SS      timing model, 0.63 V and 100 C
``gourdon_mlaa_TT.lib``           TT      timing model, 0.70 V and 25 C
``gourdon_mlaa_FF.lib``           FF      timing model, 0.77 V and 0 C
``gourdon_mlaa_func_ports.sdc``   all     functional constraints at the ports
``gourdon_mlaa_shift_ports.sdc``  all     scan shift constraints at the ports
``gourdon_mlaa_func.sdc``         all     functional constraints of the block
``gourdon_mlaa_shift.sdc``        all     scan shift constraints of the block
``platform.sh``                   all     technology set-up from the installed kit
``check_views.log``               all     result of the view check
================================  ======  ==============================================

The kit has one set of extraction rules, and the sign-off uses it at every
corner, so the three SPEF files hold the same wires. Each is extracted in the
session that writes the timing model of its corner.

Each timing model is written in a session with only its own corner's
libraries loaded. With several corners loaded, the fast model would take the
slow clock-to-output and hide hold misses at the top. The models are timed
from the functional constraints without ``set_driving_cell``, because the
driving cell of the clock port would otherwise be counted into every arc, and
with ``scan_en`` and ``test_mode`` left free, so that they carry the arcs of
these two inputs for your shift mode. The models also carry the insertion
delay of each clock tree (``min_clock_tree_path`` and
``max_clock_tree_path``), which you balance the top's trees against.

``platform.sh`` writes the RVT and LVT platform (Liberty, LEF, GDS, extraction
rules and layer files) from the ASAP7 kit under ``$FLOW_HOME``. You run it as
``bash platform.sh FOLDER``. It refuses an SLVT or SRAM-flavour view.

The port constraints are written in a layout session from the block's own
constraints on the final netlist, before the clock tree, so every budget
counts from the clock port. They name ports and clocks only. Times are in ps
and loads in fF.

=========  ==========================================================================
mode       what the port constraints hold
=========  ==========================================================================
func       the three clocks with their periods and uncertainties, the input and
           output delays of every port against its clock, ``scan_en`` and
           ``test_mode`` at 0, the drive of a BUFx4 on every input and 5 fF on
           every output, a maximum delay of one ``clk_core`` period (952 or
           833 ps) from each reset with no hold check, and the same maximum
           delay with no hold check each way between ``clk_cfg`` and
           ``clk_core``
shift      the same items with every clock at 10 ns and 300 ps of setup
           uncertainty, 4 ns of input and output delay on every port, and
           ``scan_en`` and ``test_mode`` at 1
=========  ==========================================================================

The block's own constraints are the files that the sign-off read. They also
hold the derates and the early clock of the macros, and they source the
sign-off's own procedure that places the port budgets at the mean clock arrival of
the registers once the tree is built.

The abstract and the three timing models are also committed. ``make
update-views`` copies them with the manifest into the committed folder and
writes the pin tables of this guide. The whole sign-off fails when the
committed views differ from the built ones, so you rebuild and commit them
with every layout.

Pins
----

The tables below give each pin group by edge, with the centre of bit 0 and of
the last bit along the edge, in um from the lower left corner of the outline
(x on the north and south edges, y on the west and east edges). The abstract
holds the exact shapes.

.. include:: pins.rst

Clocks and resets
-----------------

The three clocks are asynchronous to each other. No port is timed against a
clock of another domain, and the block has no divided or generated clock. In
scan shift every clock runs at 10 ns.

============  ======  =====  =============================================
clock         period  pin    drives
============  ======  =====  =============================================
``clk_core``  952 ps  south  the engine and its 15 memories (833 ps at 1.2 GHz)
``clk_l2``    1.0 ns  west   the two crossing columns of the L2 return bus
``clk_cfg``   10 ns   north  the register block
============  ======  =====  =============================================

Both resets are active low and asserted asynchronously. Each passes through a
synchronizer of two flops with an asynchronous clear and two plain flops, so
it asserts and releases inside the block on its own clock's edges, and a
reset of any width reaches the logic for at least two cycles. At power-up you
assert both, with both clocks running, because the acknowledge flops of the
two handshakes between the domains and the core's status request have no
reset. Hold ``rst_core_n`` low for at least two rising edges
of ``clk_core`` and ``rst_cfg_n`` for at least two rising edges of
``clk_cfg``. Later either reset can be asserted alone:

==============  ============================================================================
reset alone     effect
==============  ============================================================================
``rst_core_n``  The engine is cleared and a strip in progress is dropped.
                ``pix_in_tready`` and ``pix_out_tvalid`` are low from the first
                ``clk_core`` edge at which the core is in reset. The registers keep their
                values except ERROR_COUNT, and no interrupt is raised. STATUS.CORE_RESET
                reads 1 until the register block has sent the settings again, which it
                does by itself, and no strip starts before that. A strip that ends within
                about one ``clk_cfg`` period before the reset can lose its STRIP_DONE.
``rst_cfg_n``   The registers return to their reset values, SETTINGS_PENDING is raised
                and the reset values are sent to the core's shadow copy. A strip in
                progress, or one whose first beat is transferred before the reset values
                reach the core, runs on the settings that it started with, and after
                that no strip starts until the host sets ENABLE. ``cfg_ack`` is low from
                the first ``clk_cfg`` edge at which the register block is in reset.
                While the register block is in reset, its settings request is held low,
                and its status acknowledge is held low while ``rst_cfg_n`` is low and
                high after it rises, so that the core sees no unknown state.
==============  ============================================================================

The L2 crossing has no reset. Its east pins carry unknown values until two
``clk_l2`` edges have passed after power-up. The register map and the port
protocols are in the Gourdon-MLAA interface, sections Ports and Resets alone.

Software reset
--------------

Software resets the core without ``rst_core_n`` through one register, which
both grades have from release 1.2:

=======  ============  ======  ==========================================================
address  name          access  fields
=======  ============  ======  ==========================================================
0x20     CORE_RESET    WO      bit 0 RESET, a write of 1 resets the core, reads 0
=======  ============  ======  ==========================================================

The write resets the core as ``rst_core_n`` alone does (see Clocks and
resets), for at least two ``clk_core`` cycles. STATUS.CORE_RESET reads 1 from
the cycle after the write's acknowledge until the core has its settings
again. The write has no effect on the core while ``scan_en`` or
``test_mode`` is high, and STATUS.CORE_RESET then reads 1 until the next
core reset. Tile fetch and writeback are not reset.

Release 1.2 added the register to the layouts of release 1.1 by a
functional ECO, and its views are in ``views/eco1/`` (1.05 GHz) and
``views/1200_eco1/`` (1.2 GHz) of commit ``a7e35b2``. Their abstracts have
the outline and pins of release 1.1, so a top built for either release
keeps its footprint and wiring. From release 1.3 the register is in the
sources, and the views in ``views/`` and ``views/1200/`` are those of the
layouts laid out from them, with the same outline and pins.

Your driver owns the recovery of the engine. To reset the core without a
framing error, it must:

#. Write CONTROL with ENABLE at 0.
#. Write 1 to CORE_RESET.
#. Stop and reset tile fetch, and discard the partial strip that writeback
   holds.
#. Read STATUS until CORE_RESET reads 0.
#. Write CONTROL with ENABLE at 1.

ERROR_COUNT then reads 0, no interrupt has been raised, and the next strip is
processed as after ``rst_core_n``. A beat that tile fetch still holds valid
when the settings return with ENABLE at 1 is discarded and counted as a
framing error. The driver must not write CORE_RESET in a test mode.

L2 return bus
-------------

The bus of 512 data and 64 control bits passes from the west pins to the east
pins through two flop stages on ``clk_l2``, with one buffer at each pin and no
logic. A word that the west pins take at a ``clk_l2`` edge leaves the east
pins after the next edge, and the eastern neighbour takes it at the edge after
that. The block thus adds two ``clk_l2`` cycles to the bus.

Bit ``i`` of ``l2_w_data`` and ``l2_e_data`` (and of ``l2_w_ctrl`` and
``l2_e_ctrl``) stand at the same height on M6, data bits from the bottom and
control bits above them, one bit per placement row. You route the bus
straight into the west pins and out of the east pins on M6, with the
neighbouring blocks' pins at these heights. The bus steps over the rows beside
the two run-table macros and over four rows for ``clk_l2``, as the gap table
under Pins shows. The view check holds each pair to one height in bit order, and
holds each of the three timing models to have no arc from a west pin to an
east pin.

Port budgets
------------

The block was closed with the outside delays below, counted from the mean
clock arrival at its registers. The minimum delay is 0 on every port, so an
input must not change before the clock edge at the block's registers. You time
the top against the timing models, which carry the block's share of each
path, and budget the top's paths to these delays.

=========================================  ========  ==========  ==========  ===========================
ports                                      clock     input max   output max  time left inside the block
=========================================  ========  ==========  ==========  ===========================
``pix_*``                                  clk_core  380 ps      430 ps      543 ps in, 493 ps out
``l2_w_*``, ``l2_e_*``                     clk_l2    500 ps      500 ps      470 ps each way
``cfg_*``                                  clk_cfg   4 ns        4 ns        5.7 ns each way
``scan_en``, ``test_mode``                 clk_core  380.8 ps
``scan_in[12:0]``, ``scan_out[12:0]``      clk_core  380.8 ps    380.8 ps
``scan_in[14:13]``, ``scan_out[14:13]``    clk_l2    400 ps      400 ps
``scan_in[15]``, ``scan_out[15]``          clk_cfg   4 ns        4 ns
``rst_core_n``, ``rst_cfg_n``              none      952 ps                  a maximum delay, no hold
=========================================  ========  ==========  ==========  ===========================

At 1.2 GHz the ``clk_core`` rows change as below. The ``clk_l2`` and
``clk_cfg`` rows stay as above.

=========================================  ========  ==========  ==========  ===========================
ports                                      clock     input max   output max  time left inside the block
=========================================  ========  ==========  ==========  ===========================
``pix_*``                                  clk_core  380 ps      430 ps      428 ps in, 378 ps out
``scan_en``, ``test_mode``                 clk_core  333.2 ps
``scan_in[12:0]``, ``scan_out[12:0]``      clk_core  333.2 ps    333.2 ps
``rst_core_n``, ``rst_cfg_n``              none      833 ps                  a maximum delay, no hold
=========================================  ========  ==========  ==========  ===========================

The time left inside the block is the period less the outside delay and the
setup uncertainty, which is 3% of the period (28.6 ps, or 25 ps at 1.2 GHz,
30 ps and 300 ps). In
scan shift every port has 4 ns each way at 10 ns. Every pixel input but
``pix_out_tready`` is registered at its pin, and every pixel output comes
from a flop through at most its reset gate. ``pix_out_tready`` takes effect
in the cycle that it arrives, through the output buffer's pop logic.

The models give each input's capacitance and slew limit. Each input drives one
buffer, and each output was closed with 5 fF of load.

Power
-----

``VDD`` and ``VSS`` are the block's M9 straps, 0.4 um wide, which run north
to south in pairs at a pitch of 7.2 um. The short straps in the table below
are part of the same pins.

.. include:: supply_pins.rst

The block's drop was found with every strap held at the supply along its whole
length. Your grid must therefore reach every strap of both nets, the short
ones included, through V9 from the Pad layer, and the drop along a strap
between your vias counts as part of the top's share. The drop limit is 3% of the supply on
each net, 18.9 mV at 0.63 V, shared by the block and the top:

===========  ======  =============  ================  ==============
grade        net     block's drop   left for the top  at 0.63 V
===========  ======  =============  ================  ==============
1.05 GHz     VDD     1.47%          1.53%             9.6 mV
1.05 GHz     VSS     1.13%          1.87%             11.8 mV
1.2 GHz      VDD     1.66%          1.34%             8.4 mV
1.2 GHz      VSS     1.29%          1.71%             10.8 mV
===========  ======  =============  ================  ==============

The block's drop is the sign-off's static analysis, with the macros at their
full-rate power at SS, over the full-rate window of the workload, in the
recorded runs of release 1.3.1 (commit ``9447f5a``, at 78.0 mW and 88.5 mW;
``runs/signoff.csv``). That power counts the macro clock gates' saving on
the macro models, so compiled SRAMs that draw their clock energy in other
ways would change the drop; before release 1.3, without the gates, the
block's drop was 2.25% and 2.57% on VDD in the same windows.
The 1.2 GHz grade draws about 8/7 of the power, so it leaves your top less
of the limit. Build the top's grid for the grade that it will carry, or for
the 1.2 GHz grade's share if it may carry either.

Estimates
---------

The macros have a typical timing view only. The sign-off times them at every
corner from that view with a derate of 10%, where the cells have 5%, and adds
the specification's full-rate power at SS to the view's own power. The
following figures rest on it and are therefore estimates:

- the block's internal setup and hold slack on paths into and out of the 15
  macros, and the macros' 50 ps input hold
- the block's power, and with it the block's IR drop and the top's share in
  the table above

The specification's power goal at full rate, ``power_mw``, is at most
83.6 mW at 1.05 GHz and 95.2 mW at 1.2 GHz, taken at SS over the window of
the workload in which every stream runs (1,050 to 2,150 ns and 950 to
1,900 ns). It is an estimate on the macro models, whose Liberty charges the
energy of each macro clock pin on every clock edge. The saving of the macro
clock gates rests on those models, and with compiled SRAMs that stop their
own clock when idle the gates would gain less than the models show. The
standard-cell goal, ``cell_power_mw`` (``power_mw`` less ``macro_power_mw``,
at most 24.9 and 28.3 mW), is the block's own.

The timing models are not among them, because no arc of the models passes
through a macro. The view check traces every data input forward and every
output backward through the final netlist to the first register, and no
port reaches a macro pin before a register. It holds each of the SS, TT and
FF models to that, and finds no arc from an ``l2_w_*`` pin to an
``l2_e_*`` pin in any of them. The check runs on every hand-off and passed
on the views of commit ``8b651e0`` of both grades: 81,687 cells at 1.05 GHz
and 85,427 at 1.2 GHz, 15 macros, 0 paths between a port and a macro with
no register on them.

Test
----

The block has 16 scan chains with ``scan_in[i]`` and ``scan_out[i]`` on the
north edge. In shift you hold ``scan_en`` and ``test_mode`` at 1 and run every
clock at 10 ns. Hold ``scan_en`` and ``test_mode`` at 0 in functional
operation. The engine's output is undefined while either is 1.

=====  ========  ===========================================
chain  clock     flops
=====  ========  ===========================================
0-12   clk_core  the engine
13     clk_l2    the west crossing column, in bit order
14     clk_l2    the east crossing column, in bit order
15     clk_cfg   the register block
=====  ========  ===========================================

Every scan flop passes its bit on inverted, so a chain of odd length inverts
the pattern. The flow writes the chain order to
``build/place/scan_chains.txt``. The two asynchronously cleared flops of each
reset synchronizer are not on a chain.
