Runs
====

Each row is a layout run that decided something, in order. Slack is in ps,
setup at SS and hold at FF, from the flow's extracted parasitics unless the
row says sign-off. TNS was 0 in every run. Area is the standard-cell area
after routing. The records beside this file give the cause and the fix of
each.

=============================  =======  ============  =========  ========  ========  ===  =============  ========================
run                            commit   stage         setup      hold      overflow  DRC  cell area um²  record
=============================  =======  ============  =========  ========  ========  ===  =============  ========================
first synthesized layout       b062fbe  route         +24.8      +7.8      0         0    8,630          first synthesized layout
first whole sign-off           980b690  sign-off      +38.0 (s)  +4.8 (s)  0         0    8,442          first whole sign-off
bank arrangement, five a row   32e6d26  global route                       0                             bank arrangement
bank arrangement, 4/4/2 rows   32e6d26  global route                       0                             bank arrangement
crossing on straight M6        32e6d26  route                              0         0                   crossing tracks
62% layout                     32e6d26  route         +36.6      +1.5      0         0    8,751          62% layout
62% layout, sign-off slack     32e6d26  sign-off      +48.1 (s)  +1.9 (s)                                62% layout
crossing skips run-table rows  7a34e95  route         +46.4      +2.7      0         0    8,739          IR and slew
long nets cut before routing   6781e6d  route         +9.7       +9.3      0         0    8,847          IR and slew
second whole sign-off          6781e6d  sign-off      +21.4 (s)  +8.9 (s)  0         0    8,648          second whole sign-off
test enable buffered, place    b7bec11  route         +34.7      +9.8      0         0    8,857          second whole sign-off
same, electrical and slack     b7bec11  sign-off      +44.7 (s)  +8.7 (s)                                second whole sign-off
test enable buffered, all      0ac92e9  route         +9.6       +8.4      0         0    8,918          second whole sign-off
same, electrical and slack     0ac92e9  sign-off      +21.7 (s)  +8.0 (s)                                second whole sign-off
=============================  =======  ============  =========  ========  ========  ===  =============  ========================

(s) marks a figure of the sign-off command's own timing, on its own
extraction. Global-route rows give no slack, because they were judged on
congestion alone.

``signoff.csv`` holds the figures of the last whole sign-off run, written by
the sign-off command's ``--record``.
