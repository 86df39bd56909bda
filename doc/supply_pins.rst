``make pin-table`` wrote this table from the routed DEF of commit ``7ba7fee031b2``.

=======  =====  =====  ======  =============================  ==================
net      layer  width  straps  x of centre                    y
=======  =====  =====  ======  =============================  ==================
``VDD``  M9     0.400  27      6.590 to 193.790, every 7.200  1.071 to 200.349
``VDD``  M9     0.400  1       124.436                        49.370 to 96.430
``VDD``  M9     0.400  1       198.036                        49.370 to 96.430
``VDD``  M9     0.400  1       1.396                          151.191 to 200.349
``VDD``  M9     0.400  1       198.916                        151.191 to 200.349
``VSS``  M9     0.400  27      7.230 to 194.430, every 7.200  1.040 to 200.380
``VSS``  M9     0.400  1       198.676                        49.401 to 96.399
``VSS``  M9     0.400  1       148.996                        49.640 to 96.160
``VSS``  M9     0.400  1       2.036                          151.160 to 200.380
``VSS``  M9     0.400  1       199.396                        151.160 to 200.380
=======  =====  =====  ======  =============================  ==================
