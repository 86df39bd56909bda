``make pin-table`` wrote this table from the routed DEF of commit ``7ba7fee031b2``.

=====  ========================  =====  ====  ========  ===========  ==============
edge   pins                      layer  bits  bit 0 at  last bit at  step
=====  ========================  =====  ====  ========  ===========  ==============
north  ``scan_in[15:0]``         M5     16    47.436    61.836       0.960
north  ``scan_en``               M5     1     62.796
north  ``test_mode``             M5     1     63.756
north  ``cfg_req``               M5     1     64.716
north  ``cfg_we``                M5     1     65.676
north  ``cfg_addr[7:0]``         M5     8     66.636    73.356       0.960
north  ``cfg_wdata[31:0]``       M5     32    74.316    104.076      0.960
north  ``clk_cfg``               M5     1     105.036
north  ``rst_cfg_n``             M5     1     105.996
north  ``cfg_ack``               M5     1     106.956
north  ``cfg_rdata[31:0]``       M5     32    107.916   137.676      0.960
north  ``cfg_irq``               M5     1     138.636
north  ``scan_out[15:0]``        M5     16    139.596   153.996      0.960
east   ``l2_e_data[511:0]``      M6     512   6.352     177.808      0.256 or 0.320
east   ``l2_e_ctrl[63:0]``       M6     64    178.064   195.088      0.256 or 0.320
south  ``pix_in_tdata[255:0]``   M5     256   1.260     86.940       0.336
south  ``pix_in_tvalid``         M5     1     87.276
south  ``pix_in_tlast``          M5     1     87.612
south  ``pix_in_tuser``          M5     1     87.948
south  ``pix_in_tready``         M5     1     88.284
south  ``clk_core``              M5     1     100.620
south  ``rst_core_n``            M5     1     100.812
south  ``pix_out_tready``        M5     1     101.244
south  ``pix_out_tvalid``        M5     1     101.580
south  ``pix_out_tlast``         M5     1     101.916
south  ``pix_out_tuser``         M5     1     102.252
south  ``pix_out_tdata[255:0]``  M5     256   102.588   188.268      0.336
west   ``l2_w_data[511:0]``      M6     512   6.352     177.808      0.256 or 0.320
west   ``clk_l2``                M4     1     116.892
west   ``l2_w_ctrl[63:0]``       M6     64    178.064   195.088      0.256 or 0.320
=====  ========================  =====  ====  ========  ===========  ==============

The buses above step past rows without a pin at these places:

====  =============  ==========  =======  =======
edge  bus            bits        from     to
====  =============  ==========  =======  =======
east  ``l2_e_data``  212 to 213  63.568   96.272
east  ``l2_e_data``  287 to 288  116.240  117.584
west  ``l2_w_data``  212 to 213  63.568   96.272
west  ``l2_w_data``  287 to 288  116.240  117.584
====  =============  ==========  =======  =======
