Gourdon-MLAA specification
==========================

Gourdon-MLAA is the morphological antialiasing engine of the GPU's post-process
path. It reads the resolved frame in vertical strips 512 pixels wide, aprons
included, finds luma edges, measures every edge run horizontally and
vertically, turns run length, position and end shapes into coverage weights,
and blends each pixel with its neighbors across the edge. It is one hardened
level, ``gourdon_mlaa``, built on ASAP7 with the RVT and LVT libraries only and
clocked at 1.05 GHz. An unrelated L2 return bus crosses the block from west to
east through two flop stages.

This document fixes the algorithm bit-exactly, the pipeline, the memories and
the clocking. What is seen at the ports and registers is in the interface
document.

Algorithm
---------

Notation
~~~~~~~~

A strip is ``W = 512`` pixels wide and ``H`` lines high, where ``H`` is the
STRIP_HEIGHT register (a value of 0 is taken as 1). Pixel ``P(x, y)``, with
``0 <= x < 512`` and ``0 <= y < H``, has the 8-bit channels R, G, B and A.
Pixel 0 of a line is its leftmost pixel. A pixel outside the strip has no
edges, and its color is never used with a nonzero weight.

Luma
~~~~

Every pixel has an 8-bit luma::

    Y(x, y) = (77 R + 150 G + 29 B + 128) >> 8

A is not part of the luma.

Edge flags
~~~~~~~~~~

With ``t`` the 8-bit THRESHOLD register, every pixel has a left flag and a top
flag::

    L(x, y) = 1  if x > 0 and |Y(x, y) - Y(x-1, y)| > t, else 0
    T(x, y) = 1  if y > 0 and |Y(x, y) - Y(x, y-1)| > t, else 0

``L(x, y)`` marks the vertical edge segment between pixels ``x-1`` and ``x`` of
line ``y``. ``T(x, y)`` marks the horizontal edge segment between lines
``y-1`` and ``y`` of column ``x``. Outside the strip (``x < 0``, ``x >= 512``,
``y < 0`` or ``y >= H``) both flags are 0.

Crossing shapes
~~~~~~~~~~~~~~~

A shape is a 2-bit code: NONE (0), one side (1) and the other side (2). It is
formed from two flags ``a`` and ``b`` as::

    shape(a, b) = 1 if a = 1 and b = 0
                  2 if a = 0 and b = 1
                  0 otherwise

Horizontal runs
~~~~~~~~~~~~~~~

A horizontal edge is a set top flag ``T(x, r)``. It lies on row boundary
``r``. Its run distances are::

    dl = number of consecutive set flags T(x-1, r), T(x-2, r), ..., at most 15
    dr = number of consecutive set flags T(x+1, r), T(x+2, r), ..., at most 15

The run ends at ``x0 = x - dl`` on the left and ``x1 = x + dr`` on the right.
The end shapes look at the vertical segments on each side of the row boundary,
above it (line ``r-1``) first::

    sl = shape(L(x0, r-1),   L(x0, r))       UP = 1, DOWN = 2
    sr = shape(L(x1+1, r-1), L(x1+1, r))

A distance of 15 means that the run is open at that end, and its shape is not
used (see below).

Vertical runs
~~~~~~~~~~~~~

A vertical edge is a set left flag ``L(b, r)``. It lies on column boundary
``b``. Its run distances are::

    du = number of consecutive set flags L(b, r-1), L(b, r-2), ..., at most 7
    dd = number of consecutive set flags L(b, r+1), L(b, r+2), ..., at most 7

The run ends at ``r0 = r - du`` at the top and ``r1 = r + dd`` at the bottom.
The end shapes look at the horizontal segments on each side of the column
boundary, the left side (column ``b-1``) first::

    su = shape(T(b-1, r0),   T(b, r0))       LEFT = 1, RIGHT = 2
    sd = shape(T(b-1, r1+1), T(b, r1+1))

Coverage weights
~~~~~~~~~~~~~~~~

An edge with distances ``da`` and ``db`` (``dl`` and ``dr``, or ``du`` and
``dd``) and end shapes ``sa`` and ``sb`` has the run length
``n = da + db + 1``, between 1 and 31. Its nearer end decides::

    da < db:  near shape sa
    da > db:  near shape sb
    da = db:  no weight (the pixel is in the middle of its run)

The weight, in units of 1/64, comes from the reciprocal table
``recip[n] = floor((2048 + floor(n / 2)) / n)`` for ``n = 1 .. 31``::

    w = (|da - db| * recip[n] + 32) >> 6

``w`` lies between 0 and 30. Because the nearer end is at most 14 pixels (or 6
lines) away when ``da`` differs from ``db``, its shape is always defined.

Each edge mixes the pixel on one of its sides with the pixel on the other side:

========================  ================  ==================================
edge                      near shape        pixel that is mixed, and with
========================  ================  ==================================
``T(x, r)``               UP (1)            ``P(x, r-1)`` with ``P(x, r)``
``T(x, r)``               DOWN (2)          ``P(x, r)`` with ``P(x, r-1)``
``L(b, r)``               LEFT (1)          ``P(b-1, r)`` with ``P(b, r)``
``L(b, r)``               RIGHT (2)         ``P(b, r)`` with ``P(b-1, r)``
========================  ================  ==================================

So every output pixel ``P(x, y)`` has four weights, each 0 unless its edge
applies:

- ``w_top`` from edge ``T(x, y)`` with near shape DOWN, neighbor ``P(x, y-1)``
- ``w_bottom`` from edge ``T(x, y+1)`` with near shape UP, neighbor ``P(x, y+1)``
- ``w_left`` from edge ``L(x, y)`` with near shape RIGHT, neighbor ``P(x-1, y)``
- ``w_right`` from edge ``L(x+1, y)`` with near shape LEFT, neighbor ``P(x+1, y)``

A weight whose edge flag is 0 is 0, and so is a weight whose near shape is
NONE or is not the one that its edge applies with.

Blend
~~~~~

Each of the four channels ``c`` of ``P(x, y)`` is blended with the same
channel of its four neighbors ``N_k``::

    acc = 64 * c + sum over k of w_k * (N_k.c - c)        (signed)
    out = clamp((acc + 32) >> 6, 0, 255)                  (arithmetic shift)

A neighbor outside the strip always has a weight of 0, and the hardware uses
the center pixel in its place, so that no unwritten memory reaches the sum.

Dataflow
--------

The engine works on groups of ``LANES`` adjacent pixels (parameter ``LANES``
in ``mlaa_pkg``, 6 by default). A line has ``G = ceil(512 / LANES)`` groups,
86 at six lanes. Group ``g`` holds pixels ``LANES * g`` to
``LANES * g + LANES - 1``. At six lanes group 85 holds pixels 510 and 511 in
lanes 0 and 1, and its lanes 2 to 5 are blank: they get no flags, no edges
and no output. The RTL also builds with 4 and 2 lanes, and elaboration stops
on any other value.

A launch takes one group of the arriving line ``y`` into the pipeline and, at
a fixed latency, delivers one group of output line ``y - 8``. The output group
trails the launched group by ``D = ceil(16 / LANES)`` groups (3 at six lanes),
so that the horizontal search can look 15 pixels ahead, plus one pixel for the
right end's shape. The output delivered by launch (line ``y``, group ``g``) is
therefore group ``g - D`` of line ``y - 8`` when ``g >= D``, and group
``G + g - D`` of line ``y - 9`` otherwise.

A strip takes ``(H + 8) * G + D`` launches. Launches with ``y >= H`` are blank:
they carry no input and all their flags are 0. Launches with ``y < 8`` (and the
first ``D`` of line 8) deliver no output. At six lanes a 1600-line strip takes
1608 line slots of 86 cycles, plus 3.

Every group passes the same stages. Stage 0 is the cycle after the launch
decision:

=========  ==================================================================
stage      what happens
=========  ==================================================================
decision   the group is launched; its input beat is claimed and its output
           word reserved
0          the line-above read is issued
1          the input beat is popped and the line-above word arrives; both
           streams pick the group's pixels; the popped beat enters the write
           queue
2          luma
3          edge flags, with the per-lane blank vector
4          flags and position (``f_line``, ``f_group``) to the search
12         descriptors arrive; the blender's top, center and bottom reads are
           issued
13         the blender's words arrive and its window is picked
14         weights and window at the blender
17         the blended group enters the output assembly
=========  ==================================================================

Word streams
~~~~~~~~~~~~

A memory word and a pixel beat hold 8 pixels, which six lanes do not divide.
Every stream of color words is therefore decoupled from the groups by its own
word register. A stream that needs pixels ``L * g`` to ``L * g + E`` of group
``g`` (``L = LANES``) steps to word ``floor((L * g + E) / 8)`` in group 0 and
in every group in which ``(L * g + E) mod 8 < L``, because that is where the
group's span ends in a new word. The input gearbox and the line above use
``E = L - 1``. The blender's top, center and bottom streams use ``E = L``, so
the center stream also holds the right neighbor. A step past pixel 511 would
take word 64. It shifts in a zero word instead and accesses no memory.

A stream keeps only its latest word. You can think of the stream's view as 16
pixels: the word before the step in pixels 0 to 7 and the new word in pixels
8 to 15, or the latest word in pixels 8 to 15 when the group does not step.
The group's pixels start at a place that depends only on ``g mod 8``, so each
stream picks its group with a multiplexer over at most eight fixed places. At
six lanes the pattern repeats every four groups:

===========  ==================  ==================  ===============
``g mod 4``  input, line above   blender (E = L)     output word
             (E = L - 1)                             completed
===========  ==================  ==================  ===============
0            step, place 8       no step, place 8    no
1            step, place 6       step, place 6       yes
2            step, place 4       step, place 4       yes
3            no step, place 10   step, place 2       yes
===========  ==================  ==================  ===============

Group 0 of every line steps in every stream. Group 85 steps to a zero word
in every stream, with its pixels at place 6, and completes output word 63.
The input gearbox pops beat ``w`` in exactly the group in which the line-above
stream reads word ``w``, so both run on one pattern, and the gearbox restarts
at every line, so group 0 starts on pixel 0.

The output assembly lays each blended group at place ``(L * g) mod 8`` of its
8-pixel word and sends the word when the group's span crosses the word's end.
Lanes past pixel 511 are never laid.

The left neighbor of a group is the last center pixel of the group before it.
A neighbor outside the strip (left of pixel 0, right of pixel 511, above line
0 or below line ``H - 1``) is replaced by the center pixel.

Launch rule
~~~~~~~~~~~

One group is launched in a cycle when both of these hold:

- The input holds the whole group: on a line ``y < H``, a group that steps to
  a new beat needs an input beat that no earlier launch has claimed. Blank
  lines and groups that do not step need nothing.
- The output has room for what the launch delivers: a launch that delivers
  output and completes a word needs a free place in the output buffer.

The beat and the word are claimed at the decision itself, so the decision in
the next cycle already sees them taken. Once launched, a group flows to the
output assembly at a fixed latency: no stage stalls, and no launch waits for
a memory. The only run-time arbitration is the write queue (see Memories).

The input buffer holds 4 beats. A place reserved by a launch decision is
free again for the decision 20 cycles later: one cycle to stage 0, 17 to the
output assembly, one in the buffer and one before its count shows the pop.
The output buffer therefore holds the most words that 20 consecutive launches
can complete. A place is freed when its word moves into the output register,
so with writeback stalled the engine holds one word more than the buffer:

=======  ======  =================  ===================  ==================
LANES    ``G``   words completed    output buffer        words held with
                 per launch         (words)              writeback stalled
=======  ======  =================  ===================  ==================
6        86      3 in 4             15                   16
4        128     1 in 2             10                   11
2        256     1 in 4             5                    6
=======  ======  =================  ===================  ==================

Memories
~~~~~~~~

=====================  =====  ===============================================
macro                  count  contents
=====================  =====  ===============================================
``fakeram7_64x256``    10     color lines, one line each as 64 words of 8
                              pixels; line ``l`` in bank ``l mod 10``
``fakeram_256x64``     3      edge records, 8 bits a pixel, 8 pixels a word;
                              line ``l`` in macro ``l mod 3`` at slot
                              ``floor(l / 3) mod 4`` (words ``64 * slot + w``)
``fakeregfile_64x64``  2      run table, 16 bits a column, 4 columns a word;
                              word ``w`` (columns ``4w`` to ``4w + 3``) in
                              macro ``w mod 2`` at address ``floor(w / 2)``
=====================  =====  ===============================================

Line indices count from the first line of the strip. Every access lies at a
fixed stage of the group that needs or completes it, so its cycle follows
from the group index alone. Schedules count pixels 0 to 511 only: group 85
touches color word 63 and never word 64.

Color streams
^^^^^^^^^^^^^

During launch line ``y`` the color banks carry these streams. Output line
``o`` is ``y - 8`` for groups ``g >= D`` and ``y - 9`` for ``g < D``. Each
stream takes 64 of the 86 cycles of a line slot.

================  ==========  ==========  ======  ============================
stream            line        bank        stage   cycles
================  ==========  ==========  ======  ============================
line write        ``y``       ``y``       1       queued at stage 1, written
                                                  in a free cycle of the bank
line above        ``y - 1``   ``y - 1``   0       input pattern
blender top       ``o - 1``   ``o - 1``   12      blender pattern, while
                                                  ``o >= 1``
blender center    ``o``       ``o``       12      blender pattern
blender bottom    ``o + 1``   ``o + 1``   12      blender pattern, while
                                                  ``o + 1 < H``
================  ==========  ==========  ======  ============================

Banks are taken modulo 10. The blender reads only for launches that deliver
output, and the line above only for lines ``1 <= y < H``.

Two pairs of streams meet in one bank, both at a line boundary:

- The blender's tail reads of line ``y - 10``, as the top of output line
  ``y - 9``, meet the head writes of line ``y`` in bank ``y``. They come from
  the stage-12 reads of the last launches of line ``y - 1`` and of launches
  ``(y, 0)`` to ``(y, D - 1)``.
- The tail writes of line ``y - 1`` meet the head reads of the same line for
  the line above, in bank ``y - 1``.

No two reads meet. The line above reads line ``y - 1`` and the blender lines
``y - 7`` to ``y - 10``. A blender read of line ``y - 11``, in the bank of
``y - 1``, belongs to a launch ``(y - 1, g < D)``, which comes
``G - D = 83`` launches, far more than 12, before any launch of line ``y``.

Write queue
^^^^^^^^^^^

Reads keep their fixed cycles. Each popped beat is already a whole color
word, so it enters the write queue at the end of stage 1 with its bank and
word index. The queue writes its oldest word, from the next cycle on, in any
cycle in which that word's bank has no read.

The queue is deepest at the start of a line. With no launch gaps and launch
``(y, 0)`` in cycle 0, the first words of line ``y`` meet the top reads of
line ``y - 10`` (words 55 to 63) in bank ``y``, and the last word of line
``y - 1`` meets the line-above reads of words 0 to 2 in bank ``y - 1``:

=======  ======================  ========================  ============  =======
cycle    bank ``y`` reads,       bank ``y - 1`` reads,     written       words
         words of ``y - 10``     words of ``y - 1``                      waiting
=======  ======================  ========================  ============  =======
0        54                      0                                       1
1                                1                                       2
2        55                      2                                       3
3        56                                                ``y - 1``:63  3
4        57                      3                                       3
5                                4                         ``y``:0       3
6-8      58, 59, 60              5, 6                                    5
9                                7                         ``y``:1       5
10-12    61, 62, 63              8, 9                                    7
13 on                            3 in every 4 cycles       one a cycle   7, then
                                                                         1 less
                                                                         every 4
=======  ======================  ========================  ============  =======

Words enter in 3 cycles of every 4 while bank ``y`` is free in only 2 of the
11 cycles from cycle 2 to 12, so 7 words wait at cycles 11 to 15. From cycle
13 the queue writes one word a cycle and shrinks by one word every four
cycles, and it is empty at cycle 40. The queue therefore holds 7 words at six
lanes. At four and two lanes words enter in 1 of 2 or 1 of 4 cycles, and each is
written before the next one enters, so one word would do, and the queue keeps
2. ``mlaa_linebuf``
runs this gap-free schedule at elaboration to size the queue.

Gaps and stalls need no more room. The reads of bank ``y`` in the window are a
fixed set of at most 9 launches, all before or at ``(y, 0)``. A gap between
them and the launches of line ``y`` moves the reads earlier relative to the
writes, and a gap inside line ``y`` spreads the writes apart, so neither
raises the number waiting.

No read reaches a word that is still queued. A word of line ``y`` is first
read as the line above of launch ``(y + 1, g)``, where ``g`` is the group that
popped it, so at least 86 cycles after it entered the queue. The head word
waits only while its bank is read. The top reads of bank ``y`` block it for at
most 9 cycles in all. The line-above reads of bank ``y - 1`` block it for at
most 3 cycles at a time, because every fourth group of a line and every
cycle without a launch reads no line above. With at most 7 words ahead, each
word is written within ``9 + 7 * 4 = 37`` cycles.

The RTL checks the schedule with assertions: at most one read a bank in a
cycle (``one_read``), no write into a full queue (``queue_room``), and no read
of a bank word that is still queued (``queue_clear``), in ``mlaa_linebuf``.
Each memory wrapper asserts one access a port in a cycle, and that every
enabled address is known and below the macro's depth. The run-table wrapper
also asserts that no word is read on the edge that writes it
(``no_read_of_write``). ``mlaa_ctrl`` asserts
that no stream's word index passes word 63.

Record and run-table schedule
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The run table and the edge records are scheduled from the group index
alone. Every access is issued a fixed number of cycles after the flag stage
(stage 4) of the launch that needs or completes it, so a gap between
launches delays the access with its group and never changes its order. The
groups of a line must arrive in order, 0 to ``G - 1``, which both units
assert (``groups_in_order``).

================================  ====================  ==========================
access                            cycles after the      issued by
                                  flag stage
================================  ====================  ==========================
run-table read                    4                     the group that first needs
                                                        the word
run-table write                   6                     the group that merges the
                                                        word's last column
edge-record read of line ``y-8``  4                     the group that first needs
                                                        the word
edge-record write of line ``y``   8                     the group that holds the
                                                        word's last record
================================  ====================  ==========================

Run table
"""""""""

The entry of column ``x`` holds ``L(x, l)`` in bit ``l mod 8`` and
``T(x, l)`` in bit ``8 + (l mod 8)`` for the last eight lines. It lies in
bits ``16 * (x mod 4) + 15 .. 16 * (x mod 4)`` of word ``floor(x / 4)``.
When line ``y`` arrives, each entry is read, the window of lines ``y - 8`` to
``y`` gives ``du`` and ``su`` for line ``y`` and ``dd`` and ``sd`` for line
``y - 8``, and the entry is written back with line ``y`` in place of line
``y - 8``. Lines before the first line of the strip read as 0, whatever the
table holds.

Group ``g`` covers columns ``L * g`` to ``L * g + L - 1``, clipped to 511.
It reads the words that no earlier group of its line has read, takes the
word that it shares with the group before from a copy held from that
group's read, and writes every word whose last column it merges. The held
copy lacks the merge of the group that read it, but the next group takes
only its own columns from it. At six lanes the pattern repeats every two
groups:

===========  ====================  ===================  ======================
group        columns               reads                writes
===========  ====================  ===================  ======================
``2k``       ``12k`` to ``12k+5``  words ``3k``,        word ``3k``
                                   ``3k+1``
``2k + 1``   ``12k+6`` to          word ``3k+2``        words ``3k+1``,
             ``12k+11``                                 ``3k+2``
85           510 and 511           none                 word 127
===========  ====================  ===================  ======================

The two words of a group are consecutive, so they lie in different macros,
and each macro sees at most one read and one write a cycle. Columns 512 to
515 of group 85 are never read or written, and their entries read as 0. At
four lanes every group reads and writes one word, and at two lanes the even
group reads the word and the odd group writes it.

The read of a cycle belongs to the launch four cycles before and the write
to the launch six cycles before. Within a line the words that a group reads
lie after every word that the two groups before it complete. At a line
boundary group 0 reads words 0 and 1 while words 126 and 127 are written,
so no read meets a write of the same address, which the macro does not
define. Line 0 issues no read, because at six lanes its first groups would
otherwise read words 0 and 1 in the same cycle as the last flush groups of
the strip before write them. Line 0 needs no table data, since lines before
the first line of the strip read as 0.

No read reaches a word still to be written. A word is read for line ``y``
by the first group that touches it, and it was last written for line
``y - 1`` at least ``G - 1`` launches earlier.

Edge records
""""""""""""

The edge record of pixel ``(x, l)`` is written once line ``l`` has been
through the vertical search. Its word is read with the first launch of line
``l + 8`` that reaches the word, ``D`` groups ahead of the output, where the
horizontal look-ahead needs it. A read issued with the output group instead
would meet the first writes of line ``l + 9`` in one macro. The record
holds:

=====  ===============================================
bits   field
=====  ===============================================
0      ``T(x, l)``
1      ``L(x, l)``
2      ``L(x, l - 1)``
5:3    ``du`` of ``L(x, l)`` (0 when the flag is 0)
7:6    ``su`` of ``L(x, l)`` (0 when the flag is 0)
=====  ===============================================

Pixel ``x`` of a record word is in bits ``8 * (x mod 8) + 7 .. 8 * (x mod 8)``.

The records of line ``y`` are gathered into 8-record words, and each word is
written once its last record is in. Group 85 completes word 63. The records
of line ``y - 8`` are read as whole words into a buffer of the latest and
the previous word. Group ``g`` reads the word of its last pixel when no
earlier group of the line has read it, and takes its records from the
16-record buffer at offset ``L * g - 8 * (latest - 1)``, where ``latest`` is
the index of the latest word. Group 85 would need word 64, which does not
exist. A word of zeros is shifted into the buffer without a read instead, so
the offsets keep their pattern and lanes 2 to 5 read as 0. At six lanes the
schedule repeats every four groups:

==========  ========================  ===================  ======  ==============
group       pixels                    read                 offset  write
==========  ========================  ===================  ======  ==============
``4k``      ``24k`` to ``24k+5``      word ``3k``          8       none
``4k + 1``  ``24k+6`` to ``24k+11``   word ``3k+1``        6       word ``3k``
``4k + 2``  ``24k+12`` to ``24k+17``  word ``3k+2``        4       word ``3k+1``
``4k + 3``  ``24k+18`` to ``24k+23``  none                 10      word ``3k+2``
85          510 and 511               zeros, no read       6       word 63
==========  ========================  ===================  ======  ==============

Reads of lines before the first line of the strip are not issued, and zeros
enter the buffer in their place.

The write of a cycle belongs to the launch eight cycles before and the read
to the launch four cycles before. The two launches are at most four apart,
so the write is of line ``y`` or ``y - 1`` while the read is of line
``y - 8``. The three lines are in macros ``y mod 3``, ``(y - 1) mod 3`` and
``(y + 1) mod 3``, so a write never meets a read in one macro, with or
without launch gaps, and no write queue is needed.

No read reaches a word still to be written. The last word of line ``y - 8``
is written eight cycles after the flag stage of the line's last group, and
its slot is next written by line ``y + 4``.

Macro clock gates
~~~~~~~~~~~~~~~~~

The macro models charge energy on every clock edge, so each macro clock pin
has a clock gate of its own (``mlaa_clock_gate``) that is open in exactly
the cycles in which that pin's port is accessed. The 17 gates sit in the
gated memory modules, which take the place of the memory wrappers in the
units:

================  =====  ========================  ========  =============
ports             count  gate                      pin       enable
================  =====  ========================  ========  =============
color banks       10     ``u_bank.u_gate``         ``clk``   same cycle
record macros     3      ``u_sram.u_gate``         ``clk``   a cycle ahead
run-table reads   2      ``u_rf.u_read_gate``      ``rclk``  same cycle
run-table writes  2      ``u_rf.u_write_gate``     ``wclk``  a cycle ahead
================  =====  ========================  ========  =============

A color bank's gate and a record macro's gate open the macro's single port
for both reads and writes. The gates lie in ``g_bank[b]`` of ``u_linebuf``,
``g_macro[m]`` of ``u_edgebuf`` and ``g_macro[m]`` of
``u_vsearch.u_runtable``. The two ports of a run-table macro have gates of
their own, because its reads and writes fall in the same cycle most of the
time.

Enable timing
^^^^^^^^^^^^^

A cycle-ahead gate (``AHEAD`` 1) takes its enable from a flop beside the
gate, which registers the unit's next-cycle access. A same-cycle gate
(``AHEAD`` 0) takes this cycle's access (``rd_en | wr_en``, or the port's
enable) into the gate's latch. The next-cycle input is then tied to 0.

- Record macros, a cycle ahead. A read is issued at stage 4 after the flag
  stage from the unit's own stage registers, so stage 3 (its valid, fetch,
  readable and macro fields) gives the next cycle's read. A write goes out
  in the cycle after its group arrives, so the arriving group (``wr_valid``,
  its first pixel and its line's macro) gives the next cycle's write.
- Run-table write ports, a cycle ahead. A write is issued two cycles after
  the read stage, and the read-stage registers (``read_valid`` and the
  word's completion) give the next cycle's write.
- Run-table read ports, same cycle. A read follows ``in_valid`` of the same
  cycle, which comes from the search's delay stages outside
  ``mlaa_runtable``. The unit has no earlier view of it.
- Color banks, same cycle. The line-above read follows the controller's
  launch decision of the same cycle (stage 0), and the blender reads follow
  the controller's stage-12 controls. ``mlaa_linebuf`` has no input from
  which it can see either a cycle early. A queue write goes to a bank in any
  cycle without a read of that bank. The bank of the oldest queued word is
  registered a cycle ahead (``head_pending``), so the bank's write is that
  register less the bank's read, and its gate's enable is the bank's read or
  ``head_pending``.

Both same-cycle cases would need a new input on a unit, the controller's
next-cycle launch and stage-11 controls for the line buffer or the search's
fourth delay stage for the run table. Their ports stay those of release 1.2,
which their unit testbenches connect by name, so these gates take the access
in the same cycle. The line buffer's gates then wait on the controller's
registered read controls and one register each, not on the queue's whole
drain decision.

Access duty
^^^^^^^^^^^

The duties below were counted in the four-state simulator over the top-level
testbench's workload run, which takes 86 cycles a line. In every counted
cycle each gate was open exactly when its port was accessed. A slot is 86
cycles from one launch of group 0 to the next.

=================  ==============================  ======  =============
ports              accesses in a full-rate slot    duty    duty over the
                                                           whole run
=================  ==============================  ======  =============
color banks        320, in 5 banks with 57 to 74   37.2%   26.5%
                   each and 5 banks idle
record macros      128, as 62, 60 and 6            49.6%   42.2%
run-table reads    64 each                         74.4%   70.0%
run-table writes   64 each                         74.4%   72.2%
=================  ==============================  ======  =============

The duty of the color banks and of the record macros is averaged over the
macros of the group, because the lines rotate through them. The full-rate
slots are the 13 slots (lines 11 to 23 of the run) in which every port
repeats the same counts. The whole run of 33 slots adds the filling of the
pipeline and the flush.

Reset and test
^^^^^^^^^^^^^^

Every gate's enable is ORed with ``core_rst``, so all macros are clocked
while the core is in reset, as they were before the gates. The
gates take ``scan_en`` or ``test_mode`` as their test enable, so in scan
shift and capture every macro is clocked in every cycle as before the gates.
The cycle-ahead flops have no reset. Their next-cycle inputs are low while
``core_rst`` is asserted, so they hold 0 in the first cycle after the
release, when the units' valid bits are clear and no access is made.

Each gated module asserts that its gate is open in every access cycle
(``gate_on_access``, ``read_gate_on_access``, ``write_gate_on_access``) and
closed in every other cycle (``gate_off_idle``, ``read_gate_off_idle``,
``write_gate_off_idle``), outside reset and test.

Read data in a gated cycle
^^^^^^^^^^^^^^^^^^^^^^^^^^

A macro's output changes only on an edge of its clock. On a clocked edge
without a read it becomes unknown in the models, and while the gate is
closed it keeps the value of the last edge: the last word read, or unknown
after a write of a color bank or record macro. No path uses it then, because
every unit takes read data only in the cycle after its own read:

- The line buffer picks bank data with the read selects registered one cycle
  (``above_taken``, ``top_taken``, ``center_taken``, ``bottom_taken``), and a
  stream with no bank selected reads as zero.
- The record buffer captures a word only when stage 5 holds a fetch, which
  was read at stage 4, and masks it to zero when the line was not readable,
  in which case no read was issued.
- The run table takes a macro's word only while ``read_fresh``, the
  registered read enable, is set, and otherwise the copy held from the last
  read. The held copy is loaded in the same cycles only.

Places on the clock tree
^^^^^^^^^^^^^^^^^^^^^^^^

Each macro is clocked from a branch of its own, a chain of buffers from a
net of the register tree, so that it takes its clock the lead ahead of the
registers' mean arrival at FF (60 ps at 1.05 GHz, 55 ps at 1.2 GHz), which
its 50 ps of input hold needs. In the base layouts, before the gates, the
far banks take their branch from the earliest net there is. At 1.05 GHz
banks 0, 1 and 3 tap ``clk_core`` at the port with seven buffers. At 1.2 GHz
the register tree stands behind two delay buffers, and banks 0, 1, 2 and 4
tap the first delay buffer's output with five or six. A gate at the head of
such a branch adds its own delay (18 to 26 ps at FF for an ICGx1), which no
earlier tap can take back, so the lead would fall under the macros' hold
unless the whole register tree were delayed further.

Every gate therefore ends its macro's branch, beside the macro's clock pin,
in place of the branch's last buffer. The tree stage takes the gates' clock
pins off the tree, stands each gate beside its macro's pin, builds the
branch to the gate and aims it at the macro's pin, through the gate. A gate
at the head of a branch would also stop the branch in gated cycles, but the
branches of the cycle-ahead gates, the only ones whose enable could close
from there, hold one to three buffers, and all fifteen branches draw 0.34 to
0.48 mW at full rate on the gated layouts, so it would save under 0.1 mW.

The macro clock pin is a 25 fF load. An ICGx1 drove it with a slew of
0.39 ns at SS, over the 0.32 ns limit, so the layout sizes the macro gates
to ICGx3. Before the tree the constraints take a gate's clock pin early by
the macro lead and 40 ps (``MACRO_GATE_PS``), so that synthesis and
placement time the enable paths against the clock that the gate will see.
On the routed layouts of release 1.3.1 the gates take 74 to 77 ps at SS
from their clock pin to the macro's, so the model is about 35 ps short, and
every enable still keeps 99 ps or more of setup slack at SS at 1.05 GHz and
83 ps or more at 1.2 GHz. The macros lead the registers by 51.6 to 78.8 ps
at FF at 1.05 GHz and by 40.4 to 63.6 ps at 1.2 GHz
(``runs/macro-gates-1.3.1*.txt``).
``make macro-gates`` reports each macro's lead at SS and FF, each gate's
delay and each enable's slack on the routed layout.

Settings and control
--------------------

The register block runs on ``clk_cfg``. The settings (ENABLE, THRESHOLD,
STRIP_HEIGHT) cross to ``clk_core`` as one bundle through a four-phase
request/acknowledge handshake, from a holding copy that changes only while
request and acknowledge are both low. The core keeps them in a shadow copy.
The bundle is sent after every write to a settings register, and whenever the
core reports that it has no valid settings. The core clears its settings-valid
flag on every core reset, however short. A bundle sets the flag only if the
register block sent it after seeing the flag clear, both through its
synchronizer and in the latest status sample from the core. A bundle that was
already in flight across a core reset only updates the shadow copy. Without
this rule a reset shorter than a ``clk_core`` cycle could set the flag again
within about 2 ns, before the register block ever saw it clear. No strip
starts while the flag is clear, because an idle core grants no beat then.

While the engine is idle, ``pix_in_tready`` is granted in one ``clk_core``
cycle from the shadow copy, when it holds ENABLE at 1 and the settings-valid
flag is set. The beat is transferred at the next edge, and the start
decision takes it from the port register one cycle later. The decision does
not look at ENABLE, so a ``tuser`` beat transferred while idle always starts
a strip, and a beat without ``tuser`` taken while idle is discarded as a
framing error. The strip takes THRESHOLD and STRIP_HEIGHT into its active
copy from the shadow copy as it stood in the grant cycle, two cycles before
the decision, because ``mlaa_strip_settings`` delays them by two cycles. A
bundle that lands after the grant has no effect on that strip, and no
transferred beat is lost.

The core returns its status (settings-valid, strip active and the framing
error count) to the register block by a second four-phase handshake, running
all the time. The core loads a sample only while request and acknowledge are
both low, and holds it from the request until the acknowledge. A core reset
neither clears the request nor loads a sample, so a handshake under way
finishes with the sample loaded before the reset, and the first sample after
the reset (settings-valid 0, count 0) follows. The acknowledge towards the
core is held low while ``rst_cfg_n`` is low, which only delays the core, and
is forced high while the register block's reset holds it after ``rst_cfg_n``
has risen, so the core drops its request and loads no sample until that
reset ends. A sample from a core without
settings, and the first sample after a register reset, set ERROR_COUNT
without raising FRAME_ERROR, so neither reset raises it.

SETTINGS_PENDING in STATUS is set by a write to a settings register and cleared
when the core has acknowledged a bundle that holds the newest values. Software
must wait for it to clear before tile fetch sends the first beat of a strip
that needs the new values.

Strip done crosses to ``clk_cfg`` as a toggle. The register block compares the
toggle, after three synchronizer flops, with its last-seen value. While the
core's settings-valid flag (after two synchronizer flops) is clear, and for
four ``clk_cfg`` cycles after it sets, the last-seen value follows the
synchronized toggle and no interrupt is raised. Because a core reset clears
both the toggle and the flag at the same edge, and the flag crosses one stage
faster, the cleared toggle is never compared while the flag still reads set.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are active low and asserted asynchronously.
Each passes through ``mlaa_reset_sync``: two flops with asynchronous clear,
released in their own clock domain, and then two plain flops. The output of
the last plain flop is the domain's reset. It asserts and releases only on
clock edges, so ports gated with it change only at clock edges, and a reset
of any width reaches the logic for at least two cycles.

The synchronous resets and the OR into every clock-gate enable use this
signal. The gating of ``pix_in_tready``, ``pix_out_tvalid`` and ``cfg_ack``
uses a second flop that copies the last stage on the same edge, so that the
port paths do not carry the reset's fan-out. A port therefore completes no
transfer from the first clock edge at which the logic behind it is in reset.

While ``rst_cfg_n`` is low or the register block's reset is asserted, the
bundle request is held low at the input of its synchronizer. The status
acknowledge is held low there while ``rst_cfg_n`` is low, and high while the
register block's reset alone holds it. This keeps an unknown register-side
state out of the core when the core leaves reset first, and gives the core's
status request, which has no reset, a known value before the register block
takes samples again.

The core reset synchronizer also takes the software core reset request into
its plain stages (see Software core reset).

The L2 crossing has no reset.

Software core reset
-------------------

A write of 1 to bit 0 of CORE_RESET (0x20) resets the core as ``rst_core_n``
does. The Gourdon-MLAA interface gives what the host and the streams see, in
its sections Registers and Software reset.

A write of 1 to CORE_RESET sets ``u_regs.core_reset_request`` and
``u_regs.core_reset_hold``. The hold flop clears at the next ``clk_cfg`` edge
and the request at the edge after it, so the request is high for two
``clk_cfg`` cycles. A second write while it is high starts the two cycles
again, and the register block's reset clears both flops. A write with bit 0
at 0 sets nothing, and the register reads 0.

The same write sets ``u_regs.core_reset_pending``, which clears once the
request has ended and the synchronized settings-valid flag reads 0.
STATUS.CORE_RESET reads 1 while the settings-valid flag is clear or the
pending flag is set, and STATUS.STRIP_ACTIVE reads 0 while the pending flag
is set. The synchronized flag shows the reset only some cycles after the
write, and the pending flag covers that gap, so a STATUS read right after
the acknowledge already returns CORE_RESET 1.

The request is ANDed with the inverse of the register block's held state
(``rst_cfg_n`` low or the register block's reset asserted), as the bundle
request is. It then crosses into ``clk_core`` through the two-flop
synchronizer ``u_cdc.u_core_reset_sync``. On ``clk_core`` it is ANDed with the
inverse of ``scan_en`` or ``test_mode`` and enters ``u_core_reset`` after the
two asynchronously cleared stages. On the same edge it sets ``reset_3`` and
clears ``reset_4_n`` and the port copy ``port_reset_n``. Because both plain
stages and the port copy take the request, a request of one ``clk_core`` cycle
holds the core's reset and the port gating for two cycles, and never for part
of a cycle. The asynchronous clears stay on ``rst_core_n`` alone. The register
block's reset synchronizer has the same request input, tied low.

The test hold-off sits after the synchronizer, because in scan shift and
capture a synchronizer flop can hold any shifted value. A write while
``scan_en`` or ``test_mode`` is high therefore does not reset the core. Its
pending flag stays set until the settings-valid flag has been seen clear, so
STATUS.CORE_RESET reads 1 until the next core reset, from ``rst_core_n`` or
from a write outside test.

The request is a level of 20 ns, about 21 ``clk_core`` periods at 1.05 GHz,
so the synchronizer needs no handshake. The path from
``u_regs.core_reset_request`` to the first stage falls under the existing
maximum delay of one ``clk_core`` period between ``clk_cfg`` and
``clk_core`` (952 ps, or 833 ps at 1.2 GHz), so the reset needs no timing
exception of its own. The sign-off's crossing list names the request as a
synchronizer crossing gated by ``u_cfg_reset.reset_4_n``, and that reset
stage as a reset crossing into it.

A cfg reset while the request is high cuts it short. A ``clk_core`` edge may
then sample the short pulse, and the second stage resolves the first, so the
core is either reset for at least two cycles or not reset at all.

Clocks
------

================  =========  ==========================================
clock             period     drives
================  =========  ==========================================
``clk_core``      952 ps     the engine
``clk_l2``        1000 ps    the 1,152 crossing flops only
``clk_cfg``       10 ns      the register block
================  =========  ==========================================

The three clocks are mutually asynchronous. Every crossing and asynchronous
input is bounded by a maximum delay of one ``clk_core`` period. In scan shift
every clock runs at 10 ns.

Sizes and margins
-----------------

Lane count
~~~~~~~~~~

``LANES`` sets the size of the engine. It was set after trial synthesis of
the whole top at each value that the RTL builds, with registers kept and the
macros counted, and a placement of each in the flow of commit ``64b60de``.
Three cell counts are used throughout. Synthesized cells are those of the
synthesized netlist. Placed cells are counted after the placement stage and
include scan, port and repair buffers and tap cells, but no fill. Routed
logic cells are those of the routed netlist with tap, fill and decap cells
left out (81,672 in the 1.05 GHz layout of release 1.1, 81,567 in that of
release 1.0.1 and 77,803 before its hold repair).

=======  ===========  =========  ============  =============  ==========================
LANES    synthesized  registers  placed        cycles a line  state
=======  ===========  =========  ============  =============  ==========================
2        30,720       9,265      no floorplan  256            bench passes (short runs)
4        41,519       11,904     57,268 (1)    128            bench passes (short runs)
6        57,608       16,097     74,824        86             the design
=======  ===========  =========  ============  =============  ==========================

(1) A trial with the placement's legality check lifted. At four lanes 87 of
the east crossing flops overlap their neighbors after timing repair, so the
flow stops at that check. At two lanes the core is too small for the bank
channels to lie over the other row's banks, so the macro stage stops. Neither
was pursued, because the design is built at six lanes.

Six lanes come nearest the estimate of about 75,000 placed cells, so
``LANES`` is 6. It meets the required throughput of one strip line per 86
cycles. The memory word of 8 pixels holds no whole number of 6-pixel groups,
so every color stream has its own word register (see Word streams).

Core size
~~~~~~~~~

You size the outline for 62% utilization, counting the macros and the standard
cells together. The macro sizes are those of the kit's LEF views. The plan
took about 75,000 cells at about 0.145 um² each. Six lanes synthesize to
57,608 cells and 9,552.8 um² at 1.05 GHz, which is the area that the
floorplan stage uses. Placement then adds scan, buffers and taps, to 74,824
cells and 11,883 um², so the plan's count was close, but its area per cell
was too small for the synthesized netlist. (Release 1.0.1, with one output
gate, synthesized to 57,483 cells and 9,540.8 um².)

=====================  ======  ===============  ============
item                   count   size (um)        area (um²)
=====================  ======  ===============  ============
``fakeram7_64x256``    10      33.25 x 46.8     15,561
``fakeram_256x64``     3       16.72 x 42.0     2,107
``fakeregfile_64x64``  2       8.36 x 28.0      468
synthesized cells      57,608  0.166 um² each   9,553
total                                           27,689
core at 62%                    211.41 x 211.41  44,694
=====================  ======  ===============  ============

The side is rounded to whole rows of 0.27 um, which gives 61.95%. With the
margin of 1.08 um the die is 213.57 um on a side (45,612 um²). The macros
take 41% of the core.

Stage budget
~~~~~~~~~~~~

Every ``clk_core`` stage is sized for 720 ps of logic at SS. The budget below
takes the on-chip variation of the data path as 5%.

===============================================  ======
term                                             ps
===============================================  ======
period                                           952
setup uncertainty, 3% of the period              -28.6
setup of the capturing flop                      -33
clock derate                                     -10
remainder                                        880.4
divided by 1.05                                  838.5
clock-to-output of an SDFHx1 at SS with RVT      -110
logic                                            728.5
===============================================  ======

With LVT flops the logic budget is about 770 ps. The blender multipliers, the
reciprocal lookup and multiply of the area unit, and the horizontal run
recurrence are the paths with the least slack, and they may use LVT flops.

At six lanes these stages met the clock without an RTL change. Placed timing
at SS had +42.9 ps before the clock tree. The whole sign-off run of commit
``8356814`` found the least setup slack in the blender's partial products
(+47.5 ps, ``u_blend.difference_q`` to ``u_blend.partial_q``). After the
hold repair, the whole run of commit ``234c754`` found it in the luma of the
input line (+47.3 ps, ``u_stream_in.group_q`` to ``u_line_luma.out_luma``)
and in the color write queue into banks 2 and 3 (+48.9 ps). The horizontal
recurrence and the area unit are among the five worst ``clk_core`` paths of
neither run.

Port budgets
~~~~~~~~~~~~

==================  =========  ==============  ===================================
interface           clock      outside delay   time left inside the block
==================  =========  ==============  ===================================
pixel input         clk_core   380 ps          952 - 380 - 28.6 = 543 ps
pixel output        clk_core   430 ps          952 - 430 - 28.6 = 493 ps
L2 input, output    clk_l2     500 ps          1000 - 500 - 30 = 470 ps each
L2 stage to stage   clk_l2                     1000 - 30 = 970 ps across the die
register port       clk_cfg    4 ns            10 - 4 - 0.3 = 5.7 ns each way
==================  =========  ==============  ===================================

Every pixel input but ``pix_out_tready`` is therefore registered at the
port, and every pixel output, ``pix_in_tready`` included, comes from a flop
through no more than its reset gate. ``pix_out_tready`` decides the output
buffer's pop in the same cycle, as the stream protocol lets a ready take
effect at once, so it drives the pop logic and the enables of the output
register's eight clock gates. A gate sees the clock one subtree earlier
than its flops, so that path has the port's time less the delay of the
subtree below the gate. On the L2 ports about 290 ps remain after the port buffer, the
clock-to-output and the setup.

Memory budgets
~~~~~~~~~~~~~~

The macros' clock pins are clocked 60 ps ahead of the registers (see Clock
structure). That moves 60 ps from the paths into the macros to the paths out of
them. The synthesis constraints model the early macro clock from the first
synthesis on, so that both sides are sized to these figures. The macro timing
is a typical view with a 10% derate, so these figures are estimates.

===============================================  ======
flop to SRAM input                               ps
===============================================  ======
period                                           952
setup uncertainty                                -28.6
SRAM input setup                                 -50
early macro clock                                -60
clock derate                                     -10
divided by 1.05                                  765.1
clock-to-output                                  -110
logic, about                                     655
===============================================  ======

The flop-to-SRAM budget is 650 ps. The macros' 50 ps input hold is covered by
the early clock at every corner, without delay buffers. The lead is set to
60 ps at FF, where hold binds, and grows to about 118 ps at SS (see Clock
structure), so at SS the paths into the macros have about 58 ps less than
this table and the read paths about 58 ps more. The routed layouts close
setup with it.

Repair margins
~~~~~~~~~~~~~~

Placement and the clock tree repair setup to 10 ps and hold to 5 ps on
estimated wires. The routed database is then repaired on extracted wires to
10 ps of hold at FF, on top of the 8 ps hold uncertainty, and 40 ps of setup
at SS, because detailed routing moves hold by up to about 5 ps against the
global routes. The L2 inputs take no hold cell, so each input buffer is
slowed to a 12 ps margin instead (see L2 crossing), and they end between
8 and 10 ps where the ``clk_l2`` tree clocks their first flop late (run
"Hold repair to 10 ps").

===============================================  ======
SRAM read to flop                                ps
===============================================  ======
period less uncertainty, setup and derate        880.4
divided by 1.05                                  838.5
access, 218 ps plus 10%                          -240
early macro clock                                +60
tap multiplexer and logic                        658
===============================================  ======

Plan about 450 ps of logic after the tap multiplexer.

Memory streams
~~~~~~~~~~~~~~

At six lanes a line of 64 words passes in 86 cycles, so every stream of the
color and record macros uses 64 cycles of a line slot, three in four within
the line. Each run-table macro takes half of the line's 128 words, so it
also sees 64 reads and 64 writes a line. Reads keep the fixed cycles of
their groups. Only the color banks need a write queue, because a line write
can meet a read in the same single-port bank.

=====================  ======  ===================================  =========================================
macro                  ports   streams during launch line ``y``     streams that meet
=====================  ======  ===================================  =========================================
``fakeram7_64x256``    1       write ``y``, read ``y - 1`` (line    read of the tail of ``y - 10`` with the
                               above) and ``y - 7`` to ``y - 10``   write of the head of ``y``, and write of
                               (blender)                            the tail of ``y - 1`` with its own head
                                                                    read, resolved by the write queue
``fakeram_256x64``     1       write ``y`` and the tail of          none, because lines ``y`` and ``y - 1``
                               ``y - 1``, read ``y - 8``            are written to macros ``y mod 3`` and
                                                                    ``(y - 1) mod 3`` while line ``y - 8``
                                                                    is read from ``(y + 1) mod 3``
``fakeregfile_64x64``  1R, 1W  read and rewrite of every word,      none, because reads and writes have
                               word ``w`` in macro ``w mod 2``,     their own ports and never share an
                               at most one read and one write a     address in a cycle
                               cycle in each macro
=====================  ======  ===================================  =========================================

Strip, flush and frame times
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A strip takes ``(H + 8) * G + D`` launches. After its last input beat,
``8 * G + D`` blank launches flush the last eight lines and the ``D`` trailing
groups. A 2560-pixel frame with 32-pixel aprons needs six strips, because each
strip has 448 pixels inside its aprons. The frame times assume that writeback
is always ready and that tile fetch keeps the input full.

=====  ==============  ===  ============  =================  ==========
LANES  cycles a line   D    flush         strip of 1600      frame
=====  ==============  ===  ============  =================  ==========
6      86              3    691           138,291 cycles     0.79 ms
4      128             4    1,028         205,828 cycles     1.18 ms
2      256             8    2,056         411,656 cycles     2.35 ms
=====  ==============  ===  ============  =================  ==========

At six lanes the engine takes and delivers one line every 86 cycles, which
is 64 beats of 256 bits in 86 cycles on each stream. The frame column counts
six strips of 1600 lines at 1.05 GHz, which is 829,746 cycles at six lanes.
The four- and two-lane builds take 128 and 256 cycles a line.

Floorplan
---------

The outline is square. The floorplan stage sizes the core for 62%
utilization from the synthesized cell area and the macros, as Core size
describes, and rounds the side to whole rows. With 9,552.8 um² of cells and
18,136 um² of macros the core is 211.41 um on a side, and the die is
213.57 um with a margin of 1.08 um. The pixel streams have their pins on the
south edge, the input in the west half and the output in the east half. The
L2 bus enters on the west edge and leaves on the east edge, and the register
and test ports are on the north edge. ``clk_core`` and ``rst_core_n`` are at
the south center, ``clk_l2`` at the west center, and ``clk_cfg`` and
``rst_cfg_n`` on the north edge.

Macros
~~~~~~

The ten color banks stand as five mirrored pairs. One bank of a pair is
flipped (MY), so that both pin edges (M4, on the west side of an unflipped
bank) face a shared channel of 16 um, where the read multiplexers start. A
row of five banks does not fit this core: with two pair channels, the single
bank's own channel and the two crossing strips it needs 214.7 um, against a
core of 211.41 um. Two pairs
therefore stand in the north row, two in the south row, and the fifth pair in
the record row below them.

The north row has a pair at each end, clear of the crossing strips, and the
register block between them. The south row has its two pairs back to back in
the middle. Each channel of one row then lies over a bank of the other, so
that the nets of the north channels drop over the south banks, and each
bank's nets also escape on M5 to M7 over its own macro. The macro
obstructions cover M1 to M4, so nothing crosses a macro below M5. Banks that
stand back to back abut exactly, because a sliver between their
obstructions breaks the spacing rules.

The record row stands 10.8 um below the south row, with the tops of its
macros in line. The two run-table macros are at its west end, by the
vertical search, and the three edge-record macros at its east end, by the
area unit, with the fifth pair between them. Every run-table and record
macro has a channel of 8 um in front of its pin edge.

=======  ==============================================  ===========================
row      macros from west to east                        bank channels (um from the
                                                         core's west edge)
=======  ==============================================  ===========================
north    banks 0 and 1, register block, banks 2 and 3    37.7-53.8, 157.7-173.7
south    banks 4 and 5, banks 6 and 7                    56.4-72.5, 139.0-155.0
record   run tables 0 and 1, banks 8 and 9, edge         77.0-93.0
         records 0 to 2
=======  ==============================================  ===========================

The north and south rows are 46.8 um high and stand 2 um apart, so that the
router can reach the lowest pins of the north banks. The record row is
189.4 um wide and 46.8 um high at the fifth pair. Every macro has a keep-out
of 2 um. The macros take 41% of the core.

The channels were 14 um wide at four lanes. At six lanes the line buffer's
word registers and write queue filled them so densely that detailed routing
still had 3,226 violations after nine passes, mostly M6 shorts in the two
channels of the south row. The channels are now 16 um, the widest at which
each channel of one row still lies over a bank of the other, and placement
spreads cells where the global routes crowd (run record "Six-lane
layout").

Logic
~~~~~

The logic fills the south of the core below the record row, the bank
channels and the gap between the north pairs. The input port, gearbox, edge
detector and vertical search are in the south-west, under the input pins and
the run tables. The horizontal search, area unit, blender and output port
are in the south-east, under the output pins and the edge records. The
register block is at the north center, below its pins.

L2 crossing
~~~~~~~~~~~

The first stage is a column of 576 flops along the west edge, one per row in
bit order beside its pin, from 6.2 to 195.2 um, with a gap of four rows in
the middle for ``clk_l2``. The rows beside the two run-table macros and their
keep-outs carry no bit, so that no crossing track cuts the supply stacks of
these narrow macros, which draw the most current for their size. The second stage is the same column along the east
edge, so bit ``i`` of ``l2_w_*`` and bit ``i`` of ``l2_e_*`` are at the same
height. Each column strip is 2.43 um wide and holds a tap at each end, the
port buffer and the flop.

The 576 wires between the columns run straight across on M6, about 196 um
each (2.3 kohm and 35 fF). Each wire has an M6 track of its own row, chosen
clear of the power grid's via stacks (see Power). A stage of its own routes
the 576 wires before anything else, with walls across every other track
beside both columns, so that the pin access joins the straight run within
about 1 um of the flops. The routing stage copies these wires and keeps
them. With one bit per 0.27 um row and an M6 pitch of 0.064 um, the crossing
takes about one M6 track in four, which leaves the rest for the banks'
escape. The color taps and the write bus run north to south on M5 and M7, so
the two heaviest bus groups use orthogonal layers.

Each bit holds exactly two flops and no gate with a logic function. The west
stage, which drives the crossing wire, is SDFHx4, because an SDFHx1 gives
about 540 ps of slew on that wire at SS, against the library's 320 ps. The
east stage drives only its port buffer and is SDFHx1. Every L2 port has one
non-inverting buffer, as every port of the block does. The clock tree stage replaces the
input buffer of a bit that misses a 12 ps hold margin by a slower one
(BUFx2, then HB1xp67 to HB4xp67).

Power
~~~~~

Signals use M1 to M7, and power uses the M1 and M2 rails, M8 and M9, with no
power straps on the signal layers. The rails are joined by via stacks to M9
straps of 0.4 um, which run north to south in VDD and VSS pairs at a pitch of
7.2 um and are the block's supply pins. The pairs keep clear of the crossing
strips, whose short rails get straps of their own. M8 straps of 1.6 um at a
pitch of 10.8 um run over the macros only, where they join the M9 straps,
and via stacks join the macros' M4 supply pins to M9.

The two run-table macros are narrow, and only one M9 pair crosses each, so
stacks from their M4 pins straight to M9 are too few to carry their current.
They have a grid of their own: M5 straps of 0.12 um at a pitch of 1.152 um
across the macro, starting 1.2 um in from its west edge so that they stay
clear of the signal pins there, joined to the M4 supply pins below and by
stacks to every M8 strap above, which the M9 pair then joins. This gives 12
to 21 M5 to M8 stacks a net on each macro, against six M4 to M9 stacks
before. Each of these stacks has at most seven rows of cuts, because M6 is a
horizontal layer whose shapes may be at most 0.64 um tall, and a stack
under the 1.6 um M8 strap would otherwise have an M6 pad 1.57 um tall.

M8 is kept off the rows because an M8 strap runs along the rows that it
covers and cuts the rails of the other net below it off from every via
stack. A full M8 and M9 mesh left 30 such bands of rows without a path to
the grid. The M9 straps are narrow because a stack's pads on M3 to M8 are as
wide as the strap above it, and wide pads left the router too few tracks.

Where a stack passes M6, its pad is thinned to the width of a wire
(0.032 um). The grid builder's pad of 0.054 um holds M6 wires 0.072 um away,
which left most rows without a straight crossing track past the stacks. A
stack over a macro that still stands in the way of a crossing track is taken
out, and each macro keeps its other stacks (about three in four). The
crossing passes no run-table macro, so the stacks of the run-table grids
keep their pads.

Static IR drop must stay within 3% of the supply on each rail, which is
18.9 mV at 0.63 V. The macros are taken at their full-rate power at SS:

=====================  =====  ==============  ==========
macro                  count  power each      total
=====================  =====  ==============  ==========
``fakeram7_64x256``    10     2.0 mW          20.0 mW
``fakeram_256x64``     3      1.2 mW          3.6 mW
``fakeregfile_64x64``  2      0.6 mW          1.2 mW
=====================  =====  ==============  ==========

The sign-off adds each figure above to the macro's own Liberty power, so a
run-table macro counts 6.4 mW at SS and draws about 10 mA. With the
run-table grids the sign-off's static analysis gives 1.93% on VDD and 2.07%
on VSS, both at color banks (run record "Fifth whole sign-off", commit
``641fc51``). Without them the drop was 10.2% at the run-table macros (run
record "Third whole sign-off").

Power at full rate is taken at SS over the window of the workload in which
every stream runs, from 1,050 to 2,150 ns at 1.05 GHz and from 950 to
1,900 ns at 1.2 GHz:

==================  ================  ================  ==================================
goal                1.05 GHz          1.2 GHz           figure
==================  ================  ================  ==================================
``power_mw``        at most 83.6 mW   at most 95.2 mW   the block, macros included
``cell_power_mw``   at most 24.9 mW   at most 28.3 mW   ``power_mw`` less ``macro_power_mw``
==================  ================  ================  ==================================

``power_mw`` is an estimate on the macro models, whose Liberty charges the
energy of each macro clock pin on every clock edge. The saving of the macro
clock gates therefore rests on those models, and a compiled SRAM that stops
its own clock would gain less from them. ``cell_power_mw`` is the block's own
standard-cell power.

Clock structure
---------------

The three clocks are asynchronous to each other and each has its own tree.
``clk_core`` drives the engine, ``clk_l2`` the two crossing columns on
opposite edges, and ``clk_cfg`` the register block.

The clock pins of the fifteen macros are taken off the ``clk_core`` register
tree so that the macros are clocked ahead of the registers that feed them.
This covers the macros' 50 ps input hold without delay buffers, which would
otherwise be needed, about five on each of the 3,018 macro inputs, and the
channels have no room for them.

Each macro is clocked from its own chain of BUFx12f buffers, the register
tree's own buffer, with at most 70 um of wire a stage. The chain starts at a
net of the register tree above the clock gates. The clock tree stage picks
the tap whose arrival plus the chain puts the macro 60 ps ahead of the mean
register arrival at FF, within 5 ps, and among such taps the one with the
shortest chain. The lead is set at the fast corner because the macros' hold
binds there. The far banks cannot lead a balanced tree by 60 ps, so the
register tree is delayed behind its root by LVT BUFx4 buffers, two on the
four-lane layout.

The chains are built of the same stages as the trunk that they run beside,
so the lead grows from FF to SS about as the register arrival does. A
branch from the clock port would be mostly wire, whose delay is the same at
every corner, and its lead would grow to more than twice the FF value at SS.
The routed four-lane layout of commit ``2bfb4dc`` gives these leads (run
record "Macro clock lead across corners"):

==========  ==============  ==============================
corner      lead (ps)       held to
==========  ==============  ==============================
FF          63.7, each      the 50 ps macro hold, and the
            macro 54.6 to   60 ps of the memory budgets
            74.4
TT          82.8            reported, no limit
SS          117.7           reported, no limit
==========  ==============  ==============================

The six-lane figures follow from the six-lane layout. At SS the lead takes
about 58 ps more than the memory budgets assume from the paths into the
macros and gives it to the read paths.

The port budgets assume that a port register sees its clock at the tree's
mean arrival. You therefore balance the pixel port registers and both crossing
columns near the mean arrival of their tree, rather than letting the tree
builder skew them for timing. Every clock-gate enable is ORed with its
domain's synchronous reset, so that a reset reaches stages whose valid bit is
low.

1.2 GHz speed grade
-------------------

The block has a second speed grade, ``gourdon_mlaa_1200``, with ``clk_core``
at 833 ps (1.2 GHz). It is built from the same RTL, with the same function,
86 cycles a line, outline, pins, macros, L2 crossing, modes and clock names,
so that the GPU top can take either grade. Only ``clk_core`` changes, with a
setup uncertainty of 25 ps (3%). ``clk_l2`` stays at 1.0 GHz and
``clk_cfg`` and scan shift at 100 MHz, and the port delays keep their
absolute values, because the logic outside the block is not faster. You
build the grade with ``make GRADE=1200`` before any target, in
``build/1200/``, and sign it off with ``make signoff-1200``. The 1.05 GHz
grade stays the default.

The two grades share the constraints files. These take the core period,
its setup uncertainty and the macro clock lead modelled before the tree as
the variables ``CORE_PERIOD_PS``, ``CORE_UNCERTAINTY_PS`` and
``MACRO_LEAD_PS``, which each grade's sign-off configuration sets and the
build reads from it:

=======================  ==========  ==========
variable                 1.05 GHz    1.2 GHz
=======================  ==========  ==========
``CORE_PERIOD_PS``       952         833
``CORE_UNCERTAINTY_PS``  28.6        25
``MACRO_LEAD_PS``        60          104
=======================  ==========  ==========

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

The stage and memory budgets follow the 1.05 GHz derivation with the shorter
period. Before the tree the constraints take the macro clock 104 ps early,
the lead that the ungated branches gave at SS, because setup into the
macros binds at SS. The gated branches give less at SS for the same 55 ps at
FF: 74 ps on the first gated layout and 82 ps on the next (figure
``macro_lead_slow``). That next layout, with the lead modelled at 74 ps
and without the power recovery behind the tree, missed setup by 32 ps on the
routed wires, where the first one, at 104 ps and with the recovery, had
+39 ps. The two causes were not taken apart, so the model keeps 104 ps,
which errs toward the paths into the macros.

===============================================  =========  =========
term                                             stage      to SRAM
===============================================  =========  =========
period                                           833        833
setup uncertainty                                -25        -25
setup of the capturing flop or SRAM input        -33        -50
early macro clock at SS                                     -104
clock derate                                     -10        -10
remainder                                        765        644
divided by 1.05                                  728.6      613.3
clock-to-output of an SDFHx1 at SS with RVT      -110       -110
logic                                            618.6      503.3
===============================================  =========  =========

With LVT flops a stage has about 660 ps of logic. A read path has
(833 - 25 - 33 - 10) / 1.05 - 240 = 488.6 ps after the access, and 592.6 ps
with the 104 ps lead at SS.

==================  =========  ==============  ==============================
interface           clock      outside delay   time left inside the block
==================  =========  ==============  ==============================
pixel input         clk_core   380 ps          833 - 380 - 25 = 428 ps
pixel output        clk_core   430 ps          833 - 430 - 25 = 378 ps
test ports          clk_core   333.2 ps (40%)  833 - 333.2 - 25 = 474.8 ps
L2 input, output    clk_l2     500 ps          470 ps each, as at 1.05 GHz
register port       clk_cfg    4 ns            5.7 ns each way, as at 1.05 GHz
==================  =========  ==============  ==============================

The output register has eight clock gates, each over 32 of its 256 bits,
because ``pix_out_tready`` reaches their enables (see Port budgets). With
one gate over all 256 flops, the gate stood above three buffer levels and
saw the clock about 220 ps before its flops, and that path missed by
94.7 ps after the clock tree at 833 ps (run record "1.2 GHz layouts").

Threshold voltage
~~~~~~~~~~~~~~~~~

Synthesis picks LVT by price. It counts an LVT cell 5% larger than its RVT
twin at 1.2 GHz (30% at 1.05 GHz) and builds register paths 15% longer than
the constraints give them (5% at 1.05 GHz), so LVT goes to the cones that
need it to meet that margin. Layout repair sizes cells and swaps thresholds
for slack and area together, which also puts LVT on some paths that met. At
least 30% of all standard cells must be RVT, counted in the final netlist
with tap, fill and decap cells. ``make check-vt`` measures the share on every
netlist and holds the share of the logic cells alone, the smaller figure, to
30%.

===================================  ==========  ==========
figure                               1.05 GHz    1.2 GHz
===================================  ==========  ==========
synthesized cells                    57,608      58,873
synthesized cell area (um²)          9,552.8     9,641.3
utilization at the floorplan         61.95%      62.15%
LVT share after synthesis            2.1%        24.1%
RVT share of logic cells, routed     83.5%       74.6%
RVT share of all standard cells      87.7%       80.4%
===================================  ==========  ==========

The figures are those of the layouts of commit ``8b651e0`` (``make check-vt``
on both grades).

Outline and repair
~~~~~~~~~~~~~~~~~~

The grade keeps the released outline of 783 rows (a 211.41 um core and a
213.57 um die) instead of sizing the core from its own cells, and its pins
stay where they are. Its synthesized cells give 62.15% utilization at the
floorplan, within the 62 ± 1% of the floorplan check, so its synthesis may
grow by about 5% at most. The view check holds the grade's abstract to the
1.05 GHz abstract's outline and pins.

The clock tree aims the macros' lead at 55 ps at FF, where the 1.05 GHz
grade aims at 60 ps, because the paths into the banks bind at SS and the
read paths keep more. The macros' 50 ps input hold still holds at FF, and
the lead at SS comes to about 103 ps, which the constraints before the tree
round up to 104 ps.

The routed database is repaired as for 1.05 GHz, to 10 ps of hold at FF and
40 ps of setup at SS on extracted wires, in two rounds. The second round
starts from the wires that the first one routed, because the first round's
estimate of its own changes read about 17 ps high (run record "1.2 GHz
layouts"). The flow's setup figure stood 1.5 to 6.9 ps under the sign-off's
in the layouts of both grades that were compared.

Line and frame times
~~~~~~~~~~~~~~~~~~~~

===========  ==========  ===============  ==========
grade        period      line, 86 cycles  frame
===========  ==========  ===============  ==========
1.05 GHz     952 ps      81.9 ns          0.790 ms
1.2 GHz      833 ps      71.6 ns          0.691 ms
===========  ==========  ===============  ==========

The frame counts 829,746 cycles, six strips of 1600 lines at six lanes (see
Strip, flush and frame times).

Functional ECO
--------------

A functional ECO changes the function of a released layout without laying it
out again. The patched RTL is synthesized, the fan-in cones of the registers
that change are copied into the released routed database, and only the nets
whose pins change are routed. The outline, pins, placement and clock tree
stay as released, so the top keeps its footprint and wiring.

Release 1.2 (commit ``a7e35b2``) carried the software core reset in this way
as ECO 1, on the routed database of release 1.1 of each grade, with its own
sign-off configurations (``gourdon_mlaa_eco1`` and
``gourdon_mlaa_1200_eco1``) and committed views. At 1.05 GHz it added 56
cells, removed 10 and rerouted 123 nets, and at 1.2 GHz 55, 11 and 125,
against limits of 64, 32 and 160 set from its cone count. Setup at SS
stayed at +41.0 ps and came to +13.6 ps (14.1 before), and hold at FF at
+8.7 and +7.4 ps. Both ECO grades passed their whole sign-off (run record
"ECO 1"). From release 1.3 the reset is part of the sources, and both grades
are laid out from them.

Building a functional ECO
~~~~~~~~~~~~~~~~~~~~~~~~~

You name the ECO with ``FUNCTIONAL_ECO=NAME`` on every make command, and
give it these files:

=========================================  ==================================================
file                                       contents
=========================================  ==================================================
``eco/NAME/*.patch``                       patches against the repository's root, applied in
                                           name order with ``patch -p1`` to a copy of
                                           ``rtl/``, ``tb/``, ``model/`` and ``design.json``
``eco/NAME/focus.txt``                     instance prefixes of the units that the patches
                                           change, one a line (for example ``u_regs.``)
``signoff/gourdon_mlaa_NAME.toml``         sign-off configuration of the 1.05 GHz ECO
``signoff/gourdon_mlaa_1200_NAME.toml``    sign-off configuration of the 1.2 GHz ECO
=========================================  ==================================================

The ECO is built in ``build/functional_eco/NAME/`` (in
``build/1200/functional_eco/NAME/`` with ``GRADE=1200``). It starts from the
grade's routed database before fill (``build/eco/gourdon_mlaa.odb``), which
``make`` builds from the sources of the checkout, so you apply the ECO on the
commit of the release that it changes. Every target stops with a message when
``FUNCTIONAL_ECO`` is not set or ``eco/NAME/`` holds no patch.

==================================  ================================================================
target                              result
==================================  ================================================================
``functional-eco-source``           the patched copy and its ``design.json``, with the grade's
                                    ``clk_core``
``functional-eco-synth``            the patched copy synthesized with the grade's own settings
``functional-eco-bench``            the patched bench with Verilator, the unit benches and their
                                    faults
``functional-eco-cones``            the comparison of both syntheses and the cones to copy
``functional-eco-layout``           the cones in the routed database, placed and routed
``functional-eco-final``            fill, DEF, GDS and netlist by the flow's final stage
``functional-eco-picture``          the layout drawn by unit with the added cells framed
``functional-eco-handoff``          views, port constraints and hand-off, the abstract held to
                                    the released outline and pins
``functional-eco-update-views``     the views copied to ``views/NAME/`` (``views/1200_NAME/``)
``functional-eco-eq``               equivalence of the ECO's final netlist with the patched RTL
``functional-eco-checks``           the project's Vt, L2, four-state and scan shift checks
``functional-eco-signoff``          hand-off, equivalence, checks and the whole sign-off run,
                                    every step even after one has failed
==================================  ================================================================

``functional-eco-cones`` compares the synthesis of the sources with that of
the patched copy on the same random register states, and compares the
registers of the focus units also on every combination of their cones'
leaves. It lists the new registers, the changed ones and their cones. The
comparison is by simulation. The equivalence check of the ECO's final
netlist with the patched RTL is what proves the list complete.

``functional-eco-layout`` copies the cones, removes the gates that nothing
reads any more, and places the new cells beside the cells that they connect
to, with every start cell locked. The new cells and nets take the ECO's name
as a prefix. Each new flop takes the clock leaf and the scan enable of the
nearest ungated flop of the same clock, and follows a flop that passes its
chain on to a flop. The stages of a new synchronizer are placed at the cell
that drives the first one, and the second stage follows the first in its
chain, so the first stage never ends a chain. A new cell whose net spans
40 um or more takes the strongest drive of its kind.

Only the changed nets are routed. Every other net's wiring is held as fixed
during detailed routing, so that the router moves no neighbour to make way.
Where a changed net still meets a held one, the held nets that the router
names in the violation, and those of the cells within 1 um of it, are freed
and the route runs again, with the margin doubled each round, for at most
four rounds. Without the hold, the router of ECO 1 moved about 700
neighbouring nets at 1.05 GHz.

The ECO's sign-off configuration includes limits with the released grade's
targets on its outline and the grade's shared part, reads ``design.json`` and the netlists from the ECO's folder,
and adds the ECO's crossings and its goals for ``cells_added``,
``cells_removed``, ``cells_moved`` and ``nets_rerouted``, which you set from
the cone count before the layout. Its ``[frozen]`` table takes
``build/eco/gourdon_mlaa.def`` as the start and keeps the ports, pins, pin
order, outline, placement and clock tree, with the new flops as clock sinks
and the removed cells under ``except`` (the ECO stage lists both in
``eco_cells.txt``).

Test
----

The block has full scan with 16 chains, and no chain mixes clocks:

=====  ===========  ===================================
chain  clock        flops
=====  ===========  ===================================
0-12   clk_core     the engine
13     clk_l2       the west crossing stage, 576 flops
14     clk_l2       the east crossing stage, 576 flops
15     clk_cfg      the register block
=====  ===========  ===================================

In scan shift every clock runs at 10 ns with ``scan_en`` and ``test_mode`` at
1. Clock gates take their test enable from ``scan_en`` or ``test_mode``. The
scan flops replace the plain flops after the floorplan, and the chains are
stitched by location after the first global placement. The two crossing
chains follow the columns in bit order.

No chain ends on the first stage of a synchronizer, so that this stage drives
only the second stage and no path to a scan output. The library has no scan
flop with an asynchronous clear, so the two asynchronously cleared flops of
each reset synchronizer stay off the chains.

RTL freeze
----------

The six-lane RTL is frozen from the commit that adds this paragraph. On that
RTL the sign-off's lock, design, bench, coverage and mutant checks passed
(``--only lock,design,bench,coverage,mutants``), with the workload at 86
cycles a line.
The four-lane RTL had been frozen in the same way until the change to six
lanes. After the freeze, a change to the RTL names in its commit the report,
review or failing test that calls for it, and CI runs coverage (at least 90%
of lines and branches) and mutants on every landing.
