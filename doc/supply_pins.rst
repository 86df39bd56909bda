``make pin-table`` wrote this table from the routed DEF of commit ``a6a6d731859e``.

=======  =====  =====  ======  =============================  ==================
net      layer  width  straps  x of centre                    y
=======  =====  =====  ======  =============================  ==================
``VDD``  M9     0.400  29      9.065 to 210.665, every 7.200  1.071 to 212.530
``VDD``  M9     0.400  1       155.716                        61.551 to 108.549
``VDD``  M9     0.400  1       1.396                          163.310 to 212.530
``VSS``  M9     0.400  29      9.705 to 211.305, every 7.200  1.040 to 212.499
``VSS``  M9     0.400  1       156.356                        61.520 to 108.580
``VSS``  M9     0.400  1       2.036                          163.341 to 212.499
=======  =====  =====  ======  =============================  ==================
