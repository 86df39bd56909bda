Gourdon-MLAA design review
==========================

The plan was reviewed against the requirements before design work started.
Each case below was worked through the plan step by step and shown to fail,
and the plan was changed to fix it. The last column names the testbench run
(``test=NAME``) or the layout check that covers the case. The fixes are
written into the specification, and the section names below refer to it.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 44 9 25 18

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The output runs 16 pixels (four groups at four lanes) behind the input.
       If the blank launches after a strip stop after eight lines, the last
       four groups of the last line, which carry its ``tlast``, stay in the
       pipeline. At the end of a frame no strip follows to push them out, so
       the strip never completes and strip done is never raised.
     - high
     - Blank launches continue until the last output group has left, which
       makes ``(H + 8) * G + D`` launches a strip (Dataflow).
     - ``test=frame_end``, which checks every pixel of the last line, its
       ``tlast`` and the strip-done interrupt
   * - 2
     - Launches follow the input, so a one-cycle gap at ``tlast`` moves one
       stream to the other cycle parity. At four lanes the blender's reads of
       the end of line ``y - 10`` and the writes of the start of line ``y``
       then reach one single-port color bank in the same cycle, and one access
       is lost. A record mapping of ``floor(l / 2) mod 3`` put the writes of
       line ``y - 1`` and the reads of line ``y - 8`` into one macro in the
       same way.
     - high
     - Groups launch as whole memory words starting on a cycle that is a
       multiple of ``8 / LANES``, with reads in the first cycle of a word and
       writes in the last. Edge records go to macro ``l mod 3``. Every memory
       wrapper asserts one access per port per cycle (Launch rule, Memories).
     - ``test=random`` with several seeds, random input gaps, a gap at
       every ``tlast`` and output back-pressure, checked pixel by pixel
       against the reference model with the wrapper assertions on
   * - 3
     - A crossing bit runs about 213 um on M6 (2.5 kohm, 38 fF). Driven by an
       SDFHx1 it has about 540 ps of slew at SS against the library's 320 ps,
       and that holds for all 576 bits. The L2 ports also had no buffer,
       which the sign-off electrical check requires at every port.
     - high
     - An SDFHx4 west stage to drive the crossing nets, the nets held on M6
       and one non-inverting buffer at each L2 port. Each bit still holds
       exactly two flops and no logic function (Floorplan).
     - sign-off electrical and slack at SS and FF, the floorplan check and
       ``test=l2``
   * - 4
     - A mirrored pair of banks brings about 790 nets into a 10 um channel
       whose M3, M5 and M7 tracks carry about 640 out. Hold buffers on the
       macro inputs, about five on each of 3,100, would not fit into the
       channels either.
     - medium
     - Channels of about 14 um, escape on M5 to M7 over each bank, the two
       bank rows offset, and the macro clock pins on a branch of their own
       about 60 ps early instead of hold buffers (Floorplan, Clock structure).
     - global route congestion map at the bank rows, and sign-off electrical
       and slack for hold at FF with no delay buffers on macro inputs
   * - 5
     - With ``pix_in_tready`` high, ``rst_core_n`` falls just after a clock
       edge. The registered ``tready`` is reset synchronously, so it stays
       high at the next edge, and tile fetch hands a beat to a core that is in
       reset. ``pix_out_tvalid`` and ``cfg_ack`` behave in the same way.
     - medium
     - These three outputs are gated with their domain's reset. The second
       review below (case 3) changed the source of that gate (Resets).
     - ``test=core_reset`` and ``test=cfg_reset``, which assert each reset
       alone in mid-traffic and make an access in the first cycle after it
       ends
   * - 6
     - After one strip the strip-done toggle is 1. A core reset alone clears
       it, the register block sees a change and raises ``cfg_irq`` for a
       strip that was dropped. A register reset alone clears the last-seen
       value and raises it in the same way.
     - medium
     - The last-seen value follows the synchronized toggle during either reset
       and for the synchronizer's depth after it. The second review below
       (case 4) refined this (Settings and control).
     - ``test=core_reset`` and ``test=cfg_reset``, which check that
       ``cfg_irq`` stays low until a strip really completes
   * - 7
     - Software writes a strip height of 1200 and nothing more. A core reset
       alone clears the core's copy of the settings, and nothing sends them
       again, so every later strip is framed with the reset height. A
       register write while a copy is in progress can also be captured half
       old and half new.
     - medium
     - The register block sends the bundle whenever the core has no valid
       settings, from a holding copy that changes only while request and
       acknowledge are both low, and no strip starts before the bundle
       arrives (Settings and control).
     - ``test=core_reset`` with non-default settings and a full strip checked
       after the reset, and ``test=registers`` with writes during a copy
   * - 8
     - Each stage's clock gate follows its valid bit, and the resets are
       synchronous. A core reset in mid-line, with half a beat in the output
       gearbox and no group arriving, never reaches the gated gearbox, so
       every later beat is shifted by four pixels.
     - medium
     - Every clock-gate enable is ORed with its domain's synchronous reset
       (Resets).
     - ``test=core_reset``, which resets in mid-line and checks the first
       strip after the reset pixel by pixel
   * - 9
     - The macro obstructions include M4, so the crossing bits at the height
       of the bank rows, about 250 of the 576, could not run straight across
       on M4 as first planned.
     - low
     - The crossing runs on M6 only (Floorplan).
     - the floorplan check
   * - 10
     - A logic budget of 800 ps per ``clk_core`` stage left out the
       clock-to-output (110 ps for an SDFHx1 at SS with RVT) and the setup
       (33 ps), so stages sized to it would miss by 35 to 70 ps.
     - low
     - Stages are sized for 720 ps, and the critical units may use LVT flops
       (Sizes and margins).
     - sign-off electrical and slack, placed timing at SS with scan flops,
       clock gates, 5% variation and uncertainty

Cases 2 and 3 were each found twice, independently. The review also
recomputed, and found sound, the memory capacities (ten lines, twelve record
slots, sixteen bits a column), the timing of the vertical window, the port use
of the run table, the throughput and frame time, the port budgets against the
mean clock arrival, hold on the crossing at FF, the pin pitches on every edge,
the macro area and core size, and the cell count against the machine's limit.

Second review
-------------

The plan as fixed above, with its settings, reset and budget changes, was
reviewed again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 44 9 25 18

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A core reset shorter than one ``clk_cfg`` period can come and go
       between two ``clk_cfg`` edges. The register block never sees it, does
       not send the settings again, and the core runs on its reset values.
     - medium
     - The core keeps a settings-valid flag in ``clk_core``, cleared by every
       core reset however short and set when a bundle arrives. The register
       block sends the bundle again while the flag reads clear (Settings and
       control).
     - ``test=short_reset``
   * - 2
     - ``cfg_ack`` of a register write only means that the register block has
       the value. Software that starts a strip right after it can have the
       strip framed with the old settings.
     - medium
     - STATUS.SETTINGS_PENDING stays set until the core has acknowledged a
       bundle that holds the newest values, and software waits for it to
       clear before the first beat of a strip that needs them (Settings and
       control).
     - ``test=registers``
   * - 3
     - A port output gated by the asynchronous reset assertion can change
       ``pix_in_tready``, ``pix_out_tvalid`` or ``cfg_ack`` at any time,
       inside the setup window of the neighbor that samples it.
     - medium
     - The reset synchronizer is followed by two plain flops. The output of
       the last one is the synchronous reset of the logic and the clock-gate
       enables, and a copy of it on the same edge gates the ports. The ports
       then change only at clock edges (Resets).
     - ``test=core_reset``, which checks that ``pix_in_tready`` changes only
       at clock edges
   * - 4
     - A core reset clears the strip-done toggle and the settings-valid flag
       at the same edge. If the cleared toggle reaches the register block
       before the reset is seen there, it is taken for a completed strip and
       raises a false interrupt.
     - medium
     - The toggle crosses through three flops and the flag through two, and
       the last-seen value follows the toggle while the flag reads clear and
       for four ``clk_cfg`` cycles after it sets (Settings and control).
     - ``test=core_reset`` and ``test=short_reset``
   * - 5
     - The flop-to-SRAM budget was given as about 780 ps without the
       clock-to-output of the launching flop, so paths sized to it would miss.
     - low
     - The budget is 650 ps, and the synthesis constraints model the early
       macro clock from the first synthesis on (Sizes and margins).
     - placed timing at SS, and the sign-off's slack check on every routed
       layout (run records)

Review of the six-lane change
-----------------------------

The change to six lanes (specification, Dataflow, Launch rule and Memories)
was reviewed in the same way, against the requirements, the plan and the
four-lane memory schedule. The numbers continue those of the plan's review.

.. list-table::
   :header-rows: 1
   :widths: 4 44 9 25 18

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 11
     - Group 85 spans lane positions 510 to 515. A schedule that counts lanes
       issues run-table word 128, which macro 0 decodes as address 0
       (columns 0 to 3), so every line overwrites the flags of columns 0 to 3
       with the zeros of the blank lanes and cuts the runs there. The same
       rule reads a 65th color word, also decoded as word 0.
     - medium
     - Every schedule counts pixel positions 0 to 511 only, so group 85
       touches color and record word 63 and run-table word 127, and a step
       past pixel 511 shifts zeros into the word buffer with no access. Each
       memory wrapper asserts that every address is below the macro's depth
       (Memories).
     - ``test=edges`` (edges in columns 0 to 3 and 508 to 511 over many
       lines, checked pixel by pixel with the wrapper assertions on), and the
       search unit bench with the run-table address assertion
   * - 12
     - About 49,600 synthesized cells and 18,136 um² of macros give a core of
       about 206 um at 62%, but a row of five banks with its channels, the
       crossing strips and the keep-outs needs about 209 um, so two rows of
       five banks do not fit.
     - low
     - The banks stand in rows of four, four and two, as in the four-lane
       layout, and the bank channels and the placement are derived again from
       the placed density and the congestion map (Floorplan).
     - placement and global route at six lanes with no overflow, read from
       the congestion map and the layout picture (run record "Six-lane
       layout")


The review also recomputed, and found sound, 86 groups a line, a look-ahead
of three groups, a flush of 691 launches and about 0.79 ms a frame, that only
the two stated pairs of streams share a color bank and need a write queue of
a few words that drains into the bank's free cycles, that no read reaches a
queued word, that the record streams at a line boundary are in three
different macros, that the interleaved run table gives each macro at most one
read and one write a group, the beat rates of both gearboxes, the output
credits and the flush with no following strip, the six-pixel recurrence
within 720 ps, and about 4,000 flops of buffers and queues.

Review of the 1.2 GHz grade
---------------------------

The plan's section on the 1.2 GHz speed grade was reviewed once against its
budgets, in the same way (rows 13 to 16). The one RTL change that the grade
needed was then reviewed from the requirements, the plan and the change
alone (rows 17 and 18). The fixes are in the specification (1.2 GHz speed
grade).

.. list-table::
   :header-rows: 1
   :widths: 4 44 9 25 18

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - At 833 ps the macros and cells draw about 8/7 of the 95.3 mW of the
       1.05 GHz grade, so the block's drop grows from 2.19% to about 2.50% on
       VDD. A GPU top built to the share that the integration guide left it
       at 1.05 GHz would then see about 3.3%.
     - high
     - The limit stays the specification's 3% a rail. The integration guide
       gives each grade's measured drop and the share left to the top.
     - the 1.2 GHz grade's whole sign-off (``ir`` check), and the integration
       guide's table of both grades
   * - 14
     - The floorplan sizes the core from the synthesized area. Synthesis at
       833 ps that adds more than about 69 um² gives 784 rows and a
       45,727 um² die, and one that loses 1.8 um² gives 782 rows and moves
       every pin, so the grades would no longer share a footprint.
     - high
     - The grade keeps the released outline of 783 rows, and its die goal
       has a lower bound as well as an upper one. Its synthesized area may
       grow by about 5% at most, within the floorplan check's 62 ± 1%.
     - the grade's ``goals`` check, ``make GRADE=1200 check-floorplan``, and
       the view check's comparison of the grade's abstract with the
       1.05 GHz grade's outline and pins
   * - 15
     - A retimed stage or a changed shared flow script changes the 1.05 GHz
       netlist and layout, so its committed views and recorded figures no
       longer match, and the head of the repository has no signed-off
       1.05 GHz grade.
     - medium
     - Such a change is a new release of both grades. The 1.05 GHz grade is
       laid out again, signed off with ``--record`` and its views committed
       before the release. Settings for the 1.2 GHz grade alone go in its
       own settings file.
     - release 1.1's ``--release`` runs of both grades from a clean checkout
   * - 16
     - Before the tree the constraints take the macro clock 60 ps early, but
       the tree gives 104 ps at SS, so synthesis at 833 ps would size the
       write queue into banks 2 and 3 for 545 ps where 503 ps are left, and
       miss by about 44 ps after the tree.
     - low
     - The grade's constraints model the lead that the tree gives at SS
       (104 ps) before the tree.
     - the grade's placed timing at SS and its whole sign-off ``slack``
       check
   * - 17
     - The output register's one clock gate takes ``pix_out_tready`` through
       ``pop`` and stands above three buffer levels of its 256 flops, so it
       sees the clock about 220 ps before them. At 833 ps that port path
       missed by 94.7 ps after the clock tree (run record "1.2 GHz
       layouts", first layout).
     - high
     - Eight clock gates in ``mlaa_stream_out``, each over 32 bits, with the
       same enable and test enable, in both grades. Function and throughput
       are unchanged. The review of this change found no fault in it.
     - ``make bench`` and ``make units`` on the changed RTL, the equivalence
       check of each grade's final netlist, eight gates counted in each
       final netlist, and the ``slack`` check of both grades' whole
       sign-off
   * - 18
     - ``pix_out_tready`` is not registered at its pin, as the port rule
       claimed for every pixel input. It drives the pop logic and the
       output gates' enables in the cycle that it arrives.
     - medium
     - The rule names it as the one exception, with its budget (Port
       budgets). Registering it would need a skid stage and change the
       ready's timing at the port, so the RTL keeps it.
     - the ``slack`` check of both grades' whole sign-off, which times the
       path to every gate

Review of ECO 1
---------------

The software core reset of ECO 1 was reviewed in the same way, from the
requirements, the interface and the RTL change (rows 19 to 23). The fixes
are in the RTL change, the interface (Software reset, Requests that meet)
and the sign-off's crossing list, and the specification describes them
(Software core reset). Release 1.2 carried the change as ECO 1, and the
rows name the ECO's runs. From release 1.3 the sources carry it, and the
sign-off's bench check runs the same tests.

.. list-table::
   :header-rows: 1
   :widths: 4 44 9 25 18

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - A STATUS read right after the acknowledge of a CORE_RESET write
       returns CORE_RESET 0 and STRIP_ACTIVE 1. The synchronized
       settings-valid flag clears only some ``clk_cfg`` cycles after the
       write, so software can take the reset as done before it has started.
     - medium
     - The write sets a pending flag, which holds STATUS.CORE_RESET at 1 and
       STRIP_ACTIVE at 0 until the request has ended and the settings-valid
       flag has been seen clear.
     - ``test=soft_reset``, which reads STATUS every cycle from the cycle
       after the acknowledge, in the bench check of both ECO sign-off runs
       (run record "ECO 1")
   * - 20
     - A cfg reset 0.5 ns after the write's edge leaves a request pulse of
       0.5 ns, and a ``clk_core`` edge inside it gives a request of one
       cycle. With the request in the first plain stage only, the core would
       be held in reset for one cycle.
     - medium
     - The request enters both plain stages and the port copy, so a request
       of one cycle holds the reset for two. The interface states that a cfg
       reset while the request crosses may or may not reset the core.
     - the unit bench ``mlaa_reset_sync_tb`` (one cycle of request gives
       exactly two of reset, and its planted faults are caught), and
       ``test=soft_meets`` with cfg resets 0.30 to 0.70 ns after the write
       (the sign-off's bench check, which CI runs)
   * - 21
     - Tile fetch cannot withdraw a beat that it holds valid. Once the
       settings return, the idle core takes that beat without ``tuser`` and
       counts a framing error, so the recovery raises FRAME_ERROR.
     - medium
     - The interface gives the driver's recovery sequence, and the outcome of
       a write made without it.
     - ``test=soft_recovery`` (the sequence, then ERROR_COUNT 0, no
       interrupt and a next strip equal to the model), and
       ``test=soft_reset`` (the write alone with a held beat gives one
       framing error), in the bench check of both ECO sign-off runs
   * - 22
     - The crossing check fails the new synchronizer, because its input is
       gated by a signal that the crossing list does not name.
     - low
     - The crossing entry of the request names ``u_cfg_reset.reset_4_n``
       under ``gated_by``.
     - the crossing check of both ECO sign-off runs (run record "ECO 1")
   * - 23
     - A frozen table without exceptions fails on every removed cell and on
       every new flop as a clock sink.
     - low
     - The frozen table lists them under ``except``.
     - the frozen check of both ECO sign-off runs (run record "ECO 1")

The review also worked through, and found sound, the strip-done toggle and
the interrupt across the software reset, a write with a bundle in flight, a
write with ``rst_core_n`` low, a write in the cycle of a strip's last beat,
writes back to back, and the crossing's bound of one ``clk_core`` period at
952 and 833 ps. The test hold-off is sound only because it sits after the
synchronizer. Placed before it, the hold-off would leave a shifted 1 in a
synchronizer flop free to reset the core in shift or capture.

Review of the power recovery
----------------------------

The section Macro clock gates and both grades' full-rate power goals were
reviewed in one pass, given the requirements, the plan, the limits, the
specification and interface, the memory wrappers, the line, record and
run-table buffers, the clock tree script, the constraints and release 1.2's
power figures. It found four faults. One more was found while the gates
were built (row 28).

.. list-table::
   :header-rows: 1
   :widths: 4 44 9 25 18

   * - #
     - failing case
     - severity
     - fix
     - test or run that covers it
   * - 24
     - A memory wrapper that holds the gate needs the enable, the core reset
       and the test enable as new inputs. The memory unit bench instantiates
       the wrappers with their released ports, so those inputs float, the
       gate never opens and the bench's first read returns unknown data.
     - medium
     - The wrappers keep their ports. The gate, its enable flop and the
       assertions go into a gated module around each wrapper, with a unit
       bench of its own.
     - ``make units`` (``mlaa_mem_tb`` unchanged and passing, and
       ``mlaa_gated_mem_tb``) and ``make units-faults`` (six planted gate
       faults, each caught)
   * - 25
     - Where a bank's branch taps ``clk_core`` at the port, a gate at the
       branch's head adds 18 to 26 ps at FF that the branch cannot take
       back, and the macro's lead falls under its 50 ps input hold. Delaying
       the register tree instead clocks the gate far ahead of its enable
       flop, about 200 um from it.
     - medium
     - Each gate ends its macro's branch beside the macro's clock pin, in
       place of the last buffer, and the constraints take the gate's clock
       pin early by the lead and the gate's delay before the tree.
     - ``make macro-gates`` on both grades' routed layouts (lead per macro
       at SS and FF, each enable's slack at SS and FF) and the slack check
       of both whole sign-off runs (run record "Power recovery")
   * - 26
     - The run-table wrapper ties ``rclk`` and ``wclk`` to one net. At six
       lanes macro 0 is read in cycles 0 to 2 of every 4 and written in 1
       to 3, so one gate over both pins is open in every cycle and saves
       nothing.
     - low
     - Each run-table clock pin has its own gate, in
       ``mlaa_gated_rf_64x64``, which holds the macro itself.
     - the power check's activity on the first gated 1.2 GHz layout: each
       run-table clock pin toggles in 0.743 of the cycles, 64 of 86 (run
       record "Power recovery")
   * - 27
     - The whole saving could come from the macro models, whose Liberty
       charges every clock edge, so the block could meet its power goal with
       no saving of its own.
     - medium
     - A second goal holds standard-cell power a tenth under release 1.2,
       and the README, the specification and the integration guide mark
       ``power_mw`` as an estimate on the macro models.
     - the goals check of both grades' whole sign-off runs
   * - 28
     - The launch unit bench instantiates the controller and the line buffer
       and connects them by name, and the run-table bench instantiates the
       run table alone. A next-cycle access input on either unit would
       float in those benches, so the banks' and the run-table reads' gates
       cannot take their enable a cycle ahead.
     - medium
     - Those gates take the access of the same cycle into the gate's latch.
       The line buffer registers the bank of its oldest queued word a cycle
       ahead, so a bank's gate waits only on the controller's registered
       read controls and that register.
     - the slack of each bank gate's enable at SS in ``make macro-gates``,
       and ``head_ahead``, the line buffer's assertion that the register
       equals the queue's head, in every bench run

The review also checked, and found sound, the windows of the power goals
(the workload's strip starts at about 216 ns, and both windows lie between
launch line 9 and the end of the input), the duty of each macro port and the
saving expected on the macro clock pins, that every unit uses read data only
in the cycle after its read, resets, the software reset, the cfg reset and
test mode with the enable ORed with the core reset, and the IR drop taken at
the window's power.
