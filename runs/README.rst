Runs
====

Each row is a layout run that decided something, in order. Slack is in ps,
setup at SS and hold at FF, from the flow's extracted parasitics unless the
row says sign-off. TNS is the total negative setup slack at SS in ps. It is 0
in every row of the 1.05 GHz grade with a setup figure, because no endpoint
failed setup there, and rows without a setup figure have none. Rows of the
1.2 GHz grade begin with "1.2 GHz", and the first of them times the
release 1.0.1 layout at 833 ps without rebuilding it. The first 1.2 GHz
layout has no hold figure, because its figures were overwritten by the next
run before they were copied. Area is the standard-cell area after
routing. The records beside this file give the cause and the fix of
each.

=============================  =======  ============  =========  =========  =========  ========  =====  =============  ========================
run                            commit   stage         setup      TNS        hold       overflow  DRC    cell area um²  record
=============================  =======  ============  =========  =========  =========  ========  =====  =============  ========================
first synthesized layout       (h)      route         +24.8      0          +7.8       0         0      8,630          first synthesized layout
first whole sign-off           (h)      sign-off      +38.0 (s)  0          +4.8 (s)   0         0      8,442          first whole sign-off
bank arrangement, five a row   (h)      global route                                   0                               bank arrangement
bank arrangement, 4/4/2 rows   (h)      global route                                   0                               bank arrangement
crossing on straight M6        (h)      route                                          0         0                     crossing tracks
62% layout                     (h)      route         +36.6      0          +1.5       0         0      8,751          62% layout
62% layout, sign-off slack     (h)      sign-off      +48.1 (s)  0          +1.9 (s)                                   62% layout
crossing skips run-table rows  (h)      route         +46.4      0          +2.7       0         0      8,739          IR and slew
long nets cut before routing   (h)      route         +9.7       0          +9.3       0         0      8,847          IR and slew
second whole sign-off          (h)      sign-off      +21.4 (s)  0          +8.9 (s)   0         0      8,648          second whole sign-off
test enable buffered, place    (h)      route         +34.7      0          +9.8       0         0      8,857          second whole sign-off
same, electrical and slack     (h)      sign-off      +44.7 (s)  0          +8.7 (s)                                   second whole sign-off
test enable buffered, all      (h)      route         +9.6       0          +8.4       0         0      8,918          second whole sign-off
same, electrical and slack     (h)      sign-off      +21.7 (s)  0          +8.0 (s)                                   second whole sign-off
same layout, third whole run   e259520  sign-off      +21.7 (s)  0          +8.0 (s)   0         0      8,720          third whole sign-off
scan outputs buffered at port  d7e7171  route         +0.0       0          +6.8       0         0      8,770          third whole sign-off
same, electrical and slack     d7e7171  sign-off      +16.0 (s)  0          +6.0 (s)                                   third whole sign-off
own grid over run tables       31b27f3  route         +32.0      0          +8.5       0         0      8,786          run-table grid
same, fourth whole run         31b27f3  sign-off      +41.3 (s)  0          +7.7 (s)   0         0      8,587          fourth whole sign-off
run-table stacks, seven rows   641fc51  route         +49.4      0          +5.9       0         0      8,760          fourth whole sign-off
same, fifth whole run          641fc51  sign-off      +59.7 (s)  0          +5.4 (s)   0         0      8,562          fifth whole sign-off
macro chains off the tree      2bfb4dc  route         +13.4      0          +7.8       0         0      8,843          macro clock lead
same, electrical and slack     2bfb4dc  sign-off      +24.2 (s)  0          +7.3 (s)                                   macro clock lead
six lanes, 14 um channels      bf40eca  route                                          0         3,226                 six-lane layout
six lanes, 16 um, routability  64b60de  route         +38.2      0          +4.3       0         0      12,878         six-lane layout
same, electrical and slack     64b60de  sign-off      +47.5 (s)  0          +4.3 (s)                                   six-lane layout
same layout, whole run         8356814  sign-off      +47.5 (s)  0          +4.3 (s)   0         0      12,668         six-lane whole sign-off
release 1.0, clean rebuild     80012a1  sign-off      +47.5 (s)  0          +4.3 (s)   0         0      12,668         release 1.0
hold 12 ps before routing      (w)      route         +1.0       0          +8.0       0         0      13,162         hold repair to 10 ps
hold, setup on routed wires    (w)      route         +35.2      0          +8.1       0         0      12,998         hold repair to 10 ps
crowded crossing runs cleared  9c5b47d  route         +35.2      0          +8.1       0         0      12,998         hold repair to 10 ps
setup target 40 ps             42b96fa  route         +40.4      0          +8.1       0         0      12,998         hold repair to 10 ps
same, electrical and slack     42b96fa  sign-off      +47.3 (s)  0          +7.4 (s)                                   hold repair to 10 ps
same layout, recorded run      234c754  sign-off      +47.3 (s)  0          +7.4 (s)   0         0      12,789         release 1.0.1
release 1.0.1, clean rebuild   32a7289  sign-off      +47.3 (s)  0          +7.4 (s)   0         0      12,789         release 1.0.1
1.2 GHz: 1.0.1 at 833 ps       32a7289  final, timed  -75.0      -32,729.9  +8.1       0         0      12,998         release 1.0.1 at 833 ps
1.2 GHz: first layout          8a85393  route         -46.7      -3,480.6              0         0      13,021         1.2 GHz layouts
1.2 GHz: margin, split gate    (w)      route         +2.5       0          +9.2       0         0      13,276         1.2 GHz layouts
same, electrical and slack     (w)      sign-off      +8.8 (s)   0          +8.2 (s)                                   1.2 GHz layouts
1.2 GHz: two repair rounds     f990132  route         +20.9      0          +9.2       0         0      13,443         1.2 GHz layouts
same, electrical and slack     f990132  sign-off      +22.4 (s)  0          +8.2 (s)                                   1.2 GHz layouts
1.2 GHz: eight output gates    c193a2c  route         +2.3       0          +9.0       0         0      13,260         1.2 GHz layouts
1.2 GHz: macro lead 55 ps      8b651e0  route         +10.3      0          +8.5       0         0      13,225         1.2 GHz layouts
1.2 GHz: recorded run          8122b72  sign-off      +14.1 (s)  0          +7.4 (s)   0         0      13,016         release 1.1
eight output gates, 1.05 GHz   8b651e0  route         +35.8      0          +10.0      0         0      12,962         release 1.1
same, recorded run             b46dc7e  sign-off      +41.0 (s)  0          +8.7 (s)   0         0      12,753         release 1.1
release 1.1, 1.05 GHz          cbbdc71  sign-off      +41.0 (s)  0          +8.7 (s)   0         0      12,753         release 1.1
release 1.1, 1.2 GHz           cbbdc71  sign-off      +14.1 (s)  0          +7.4 (s)   0         0      13,016         release 1.1
ECO 1, router free             7421e1f  sign-off      +40.9 (s)  0          +8.7 (s)   0         0      12,758         ECO 1
ECO 1, other nets held         dacfba8  route         +35.8      0          +10.0      0         0                     ECO 1
same, recorded run             c2e7694  sign-off      +41.0 (s)  0          +8.7 (s)   0         0      12,758         ECO 1
1.2 GHz: ECO 1, others held    dacfba8  route         +9.7       0          +8.4       0         0                     ECO 1
same, recorded run             3b7af53  sign-off      +13.6 (s)  0          +7.4 (s)   0         0      13,021         ECO 1
release 1.2, 1.05 GHz ECO 1    a7e35b2  sign-off      +41.0 (s)  0          +8.7 (s)   0         0      12,758         ECO 1
release 1.2, 1.2 GHz ECO 1     a7e35b2  sign-off      +13.6 (s)  0          +7.4 (s)   0         0      13,021         ECO 1
release 1.2, 1.05 GHz          a7e35b2  sign-off      +41.0 (s)  0          +8.7 (s)   0         0      12,753         ECO 1
release 1.2, 1.2 GHz           a7e35b2  sign-off      +14.1 (s)  0          +7.4 (s)   0         0      13,016         ECO 1
base 1.3, 1.05 GHz             1dc1886  sign-off      +47.9 (s)  0          +8.3 (s)   0         0      12,681         power recovery
base 1.3, 1.2 GHz              1dc1886  sign-off      +40.3 (s)  0          +8.6 (s)   0         0      13,016         power recovery
1.05 GHz gates, same cycle     (w)      route         +2.7       0          +10.8      0         0                     power recovery
1.05 GHz gates, write ahead    (w)      sign-off      -0.06 (s)  -0.06 (s)  +6.1 (s)                                   power recovery
1.2 GHz gates, ICGx3, BUFx6f   5d04653  sign-off      +39.0 (s)  0          +7.7 (s)   0         0                     power recovery
1.05 GHz smaller tree leaves   (w)      route                                                    101                   power recovery
1.2 GHz recovery at global     (w)      route         +7.9       0          +9.3       0         0                     power recovery
1.05 GHz BUFx6f, no recovery   1156699  route         -15.0      -15.0      -3.4       0         0                     power recovery
1.2 GHz 74 ps lead, no recov.  1156699  route         -32.1                            0         0                     power recovery
1.05 GHz BUFx12f branches      20bd4e2  route         +41.2      0          +12.0      0         0                     power recovery
1.2 GHz recovery kept          46dc991  route         +40.0      0          +13.3      0         0                     power recovery
recorded 1.3, 1.05 GHz         978aeb7  sign-off      +46.4 (s)  0          +5.1 (s)   0         0      12,799         power recovery
recorded 1.3, 1.2 GHz          978aeb7  sign-off      +39.0 (s)  0          +7.7 (s)   0         0      12,985         power recovery
1.05 GHz, second repair round  (w)      sign-off      +46.4 (s)  0          +5.1 (s)                                   power recovery
release 1.3, 1.05 GHz          f9c5c55  sign-off      +46.4 (s)  0          +5.1 (s)   0         0      12,986         power recovery
release 1.3, 1.2 GHz           f9c5c55  sign-off      +39.0 (s)  0          +7.7 (s)   0         0      12,985         power recovery
same 1.05 GHz, recorded run    f9c5c55  sign-off      +46.4 (s)  0          +5.1 (s)   0         0      12,986         power recovery
first mend, 1.05 GHz           a304ff9  sign-off      +22.3 (s)  0          +6.9 (s)                                   strip start and status
first mend, 1.2 GHz            a304ff9  sign-off      +20.2 (s)  0          +7.4 (s)                                   strip start and status
1.3.1, 1.05 GHz, repaired      daa1b59  repair        +40.0      0          +13.3      0         0      12,981         strip start and status
1.3.1, 1.2 GHz, repaired       daa1b59  repair        +40.0      0          +14.1      0         0      13,242         strip start and status
release 1.3.1, 1.05 GHz        9447f5a  sign-off      +48.1 (s)  0          +8.1 (s)   0         0      12,772         strip start and status
release 1.3.1, 1.2 GHz         9447f5a  sign-off      +41.8 (s)  0          +10.2 (s)  0         0      13,032         strip start and status
=============================  =======  ============  =========  =========  =========  ========  =====  =============  ========================

(s) marks a figure of the sign-off command's own timing, on its own
extraction. (w) marks a trial from the working tree that was not committed. (h) marks a commit of the repository's earlier history, which
this repository does not hold. Global-route rows give no slack, because they were judged on
congestion alone.

``signoff.csv`` holds the figures of the last whole sign-off run of each
grade, written by the sign-off command's ``--record``. The rows of
``gourdon_mlaa`` are the 1.05 GHz grade's, and those of
``gourdon_mlaa_1200`` the 1.2 GHz grade's.
