L2 crossing on straight M6 tracks
=================================

On the first synthesized layout no stage-to-stage net of the L2 crossing
passed the crossing check. Every net changed M6 track through short M5
wires, up to 503 shapes on one net, and 340 nets also used M7:

::

    stage-to-stage nets on M6 with pin access only: 0 of 576
    340 nets: wiring above M6
    236 nets: wiring below M6 away from the pins

Cause
-----

The nets jogged at every M9 strap pair, around the via stacks of the power
grid. The grid builder pads each stack to 0.054 um on M6, and an M6 wire
must keep 0.072 um from a pad that wide. Between the stacks of the two rails
of a row this leaves a band of 0.04 um for the centre of a wire, and with an
M6 pitch of 0.064 um about four rows in ten have no track in it. Over the
banks the stacks on the macros' M4 supply pins, every 0.384 um, block most
tracks as well.

Fix
---

``flow/pdn.tcl`` now thins the M6 pads of every stack to the width of a wire,
0.032 um, which keeps M6 wires 0.04 um away and leaves one or two clear
tracks in every row. For each bit, ``crossing_tracks`` in ``flow/settings.tcl``
takes the track of its row that passes the rail stacks and the fewest stacks
over macros, and the grid stage takes out the stacks over macros that still
stand in the way: 663 of the 2,515 stacks over macros.

Tracks clear of the grid were not enough. The router re-routed the crossing
nets around their pins and joined the pin access of a flop's output and the
next flop's scan input on the track over the rail, which it then followed to
the first stack:

===================================================  ====================  ==========
run                                                  crossing check        router DRC
===================================================  ====================  ==========
first synthesized layout                             0 of 576 pass         0
pads thinned, runs drawn on their tracks             126 of 576 pass       167
before routing
the same, with the least M6 area kept and the        205 of 576 pass       0
crossing nets routed first
crossing nets routed alone, runs drawn               72 runs off their     0
                                                     track (not checked)
crossing nets routed alone, walls beside the         576 of 576 pass       0
columns, copied as fixed wires
===================================================  ====================  ==========

The 167 violations of the second run were 164 minimum-area faults on the
thinned M6 fills of single-cut stacks at macro edges, now drawn at the least
length, and three spacing faults between bank 8 and run table 1, which now
abut exactly.

A new stage, ``flow/crossing.tcl``, now drops every other signal net in its
own session, draws each run on its track, and puts a wall 0.2 um wide on
every routing layer across each row, 1 um from the flops on the inner side
of both columns, with a gap for the run's own track. The router then joins
the pin access to the run beside the flops. The routing
stage copies these wires from the stage's DEF as fixed wires before global
routing. In two earlier runs, whose crossing stage by a fault since mended
drew no runs, the routing stage still moved 41 of the copied nets when they
were copied as plain routed wires, and 21 when copied as fixed wires.

::

    == crossing: 1152 walls beside the columns
    == crossing: 0 runs left their track
    stage-to-stage nets on M6 with pin access only: 576 of 576
    M6 length 196.0 to 196.9 um, pin access below it at most 1.51 um a net, 0 M6 jogs longer than 2.0 um
    check_l2_crossing: PASS

The check already accepted the HB4xp67 and HB3xp67 input buffers that the
clock tree stage puts on bits that miss hold, and its rule is unchanged.

Not checked
-----------

Static IR drop was not run with the thinned pads and the stacks taken out
of the macros, and neither was the kit's DRC deck. Each macro keeps about
three of its four stacks.
