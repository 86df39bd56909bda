Strip start and status handshake
================================

Release 1.3 had two faults at the crossing of the settings and the status
between ``clk_cfg`` and ``clk_core``. Both were mended in the RTL, both grades
were laid out again, and each was judged by a whole sign-off run.

A first beat lost to a late bundle
----------------------------------

``mlaa_stream_in`` granted ``pix_in_tready`` while idle from the shadow copy
of one cycle, took the beat at the next edge, and decided the start one cycle
after that, from ENABLE and the settings of the deciding cycle. A bundle with
ENABLE at 0 that reached the core between the grant and the decision (a
CONTROL write, the reset values after a cfg reset, or a write as the previous
strip's last output beat was accepted) turned the first beat into a framing
error. The second beat, granted a cycle earlier, followed it, and every other
beat of the strip was discarded once ENABLE was 1 again: no output, no
STRIP_DONE and ERROR_COUNT 640 for a strip of 10 lines. THRESHOLD and
STRIP_HEIGHT came from the same late cycle.

The decision no longer reads ENABLE, since a beat taken while idle was
granted with ENABLE at 1 and valid settings. An assertion in
``mlaa_stream_in`` checks that premise at every idle decision. THRESHOLD and
STRIP_HEIGHT reach ``mlaa_stream_in`` and ``mlaa_ctrl`` through
``mlaa_strip_settings``, two flops a bit, so a strip runs on the bundle that
granted its first beat.

The top-level run ``enable_race`` (second part of ``+test=frame_end``) sweeps
each of the three meetings over four ``clk_core`` cycles in eighths of a
cycle, 96 meetings in all:

==============================  ==========================  ==========================
meetings lost                   commit ``13f3b84``          mended RTL
==============================  ==========================  ==========================
CONTROL write of 0 while idle   14 of 32                    0 of 32
cfg reset                       20 of 32                    0 of 32
CONTROL write at a strip's end  17 of 32                    0 of 32
==============================  ==========================  ==========================

A failing meeting on ``13f3b84`` reads::

    ERROR enable_race: CONTROL write 8 at -2.000 cycles: first beat taken at
    -1.050 cycles: no output beat, strip lost; STRIP_COUNT 8, expected 9;
    ERROR_COUNT from 0 to 128

On the mended RTL each sweep takes 73 to 83 first beats and holds the others
until ENABLE is 1 again.

A status sample torn by a reset
-------------------------------

A core reset cleared the status request at once. When the register side's
synchronizer had already taken the request, the core loaded a new sample
after the reset while the register side was taking the old one, so the
captured bits could mix two samples. With the old valid bit and a new count,
FRAME_ERROR was set by a reset that raised no framing error. The request now
has no core reset: a handshake under way finishes with the sample loaded
before the reset, and the first sample after it follows.

The first mend forced the acknowledge high from the fall of ``rst_cfg_n``, to
give the request a known value at power-up. A directed case of the unit bench
showed that this tore the sample in another way: a ``rst_cfg_n`` pulse of 3 ns
that ended before the register block's reset rose let the core drop its
request and load a new sample while the register side, not yet in reset,
took it. Forcing it by the register block's reset alone left the acknowledge
unknown towards the core at power-up, which the register block's unit bench
rejects. The acknowledge towards the core is now held low while
``rst_cfg_n`` is low, which only delays the core, and forced high while the
register block's reset alone holds it. A flag that took a sample only on a
request seen to rise was tried and removed, because its directed case could
not make it matter.

``mlaa_cdc_bundle_tb`` sweeps a core reset of 4 and of 21 cycles over 1,000
offsets each, then register resets alone, with core resets, under a request
that has just risen, and pulses of 3 ns before the edge that takes a request.
It fails when the sample changes less than one ``clk_core`` period before a
``clk_cfg`` edge that takes it.

=====================================  ==========================================
RTL                                    ``mlaa_cdc_bundle_tb``
=====================================  ==========================================
``13f3b84``, request cleared by reset  19 of 2,000 core resets tear, 0.004 to
                                       0.94 ns before the take
``a9f8cea``, acknowledge by cfg_rst    ``mlaa_regs_tb`` fails: unknown register-
                                       side state reached the core at 16.7 ns
acknowledge forced from rst_cfg_n      8 and 10 of 40 short pulses tear, 0.05 to
                                       0.95 ns before the take
``daa1b59``                            passes, nearest change 27 ns before a take
=====================================  ==========================================

The unit bench's fault rows ``sample_request_reset`` and ``sample_ack_held``
plant the first and third of these back into a copy of the RTL, and ``make
units-faults`` catches all 19 rows.

Layouts
-------

The first mend, commit ``a304ff9``, was laid out on both grades and timed by
``signoff run --only slack,electrical``: setup +22.3 ps and hold +6.9 ps at
1.05 GHz, +20.2 and +7.4 ps at 1.2 GHz, with every electrical limit met. At
1.05 GHz the routed-database repair reached +36.5 ps of setup in the flow
but was not kept, because the worst slack of the block, hold on an L2 input,
came out under its 7.5 ps before the repair by less than 0.1 ps. A whole run
of that 1.05 GHz layout was stopped when the status acknowledge was changed,
after the 24 checks that had ended, the gate-level simulation and the
mutants among them, had passed.

Both grades were laid out again from commit ``daa1b59`` with ``make final``
and ``make GRADE=1200 final`` side by side, at 8 threads each, and both kept
their repair:

==========================  ==========  ==========
flow figure                 1.05 GHz    1.2 GHz
==========================  ==========  ==========
cells placed                73,968      76,580
setup at SS, routed         +2.5 ps     +12.9 ps
setup at SS, repaired       +40.0 ps    +40.0 ps
hold at FF, repaired        +13.3 ps    +14.1 ps
cells, final                89,053      93,653
==========================  ==========  ==========

Each grade was then judged whole, one after the other, by ``make signoff``
and ``make signoff-1200`` with ``SIGNOFF_ARGS="--record -j 8"`` on commit
``9447f5a``, which holds both grades' views. At 1.05 GHz::

    signoff: final passed
    signoff: eq-final passed
    signoff: checks passed
    PASS  slack        42 of 42 items passed, 614 s
    PASS  bench        17 of 17 items passed, 640 s
    PASS  power        5 of 5 items passed, 1208 s
    PASS  gatesim      24 of 24 items passed, 2994 s
    OPEN  goals        3 of 4 items passed, 0 s
    SIGNOFF OPEN gourdon_mlaa (not signed off): 28 passed; open: goals;
    not applicable: frozen, antenna, levels, faults, record

At 1.2 GHz::

    signoff: final passed
    signoff: eq-final passed
    signoff: checks passed
    PASS  slack        42 of 42 items passed, 963 s
    PASS  bench        17 of 17 items passed, 812 s
    PASS  power        5 of 5 items passed, 1054 s
    PASS  gatesim      24 of 24 items passed, 2707 s
    OPEN  goals        4 of 5 items passed, 0 s
    SIGNOFF OPEN gourdon_mlaa_1200 (not signed off): 28 passed; open: goals;
    not applicable: frozen, antenna, levels, faults, record

===========================  ==========  ==========  ==========  ==========
figure                       1.05 GHz    1.05 GHz    1.2 GHz     1.2 GHz
                             release     release     release     release
                             1.3         1.3.1       1.3         1.3.1
===========================  ==========  ==========  ==========  ==========
``power_mw``, window         78.01       77.96       88.42       88.46
standard cells, window       27.31       27.26       30.76       30.82
setup slack at SS            +46.4 ps    +48.1 ps    +39.0 ps    +41.8 ps
hold slack at FF             +5.1 ps     +8.1 ps     +7.7 ps     +10.2 ps
worst slew at SS             307 ps      295 ps      307 ps      316 ps
IR drop, VDD                 1.46%       1.47%       1.76%       1.66%
cell area                    12,986 um²  12,772 um²  12,985 um²  13,032 um²
===========================  ==========  ==========  ==========  ==========

The standard-cell goal stays open on both grades. ``mlaa_strip_settings``
adds 40 flops clocked in every cycle. Their own share of the standard-cell
power was not separated from the other changes of the new layouts.

The DRC deck judges 97 of the die's 484 windows a run. The default draw of
each recorded run and ``--seed`` draws 2 to 5 on the same layouts (``signoff
run ... --only drc --seed N``) judged 278 windows at 1.05 GHz and 269 at
1.2 GHz, all clean (``scripts/drc_windows.py``, ``runs/drc-windows-1.3.1*``).

Not checked
-----------

- 206 and 215 of the die's 484 windows were never drawn by the DRC deck on
  these layouts.

- The sweeps run at 952 ps alone, on the case ``small``. Only the cfg reset
  sweep sends a THRESHOLD and STRIP_HEIGHT that differ from the strip's own,
  so only it can catch a strip run on the wrong settings.
- The meeting offsets of ``enable_race`` come from a mean of four calibration
  transfers and can be half a cycle off at each meeting. Each sweep must
  therefore both take and hold first beats.
- ``mlaa_cdc_bundle_tb`` drives the register side's reset from its own model
  of the synchronizer, and its directed cases check their edge times against
  this RTL. A change of the clock ratio or of the reset synchronizer needs
  them reviewed.
- A torn sample shows in the unit bench only by its timing rule. A
  simulation without delays takes each sample whole, so no top-level run
  shows it.
