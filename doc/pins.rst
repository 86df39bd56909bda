``make pin-table`` wrote this table from the routed DEF of commit ``a6a6d731859e``.

=====  ========================  =====  ====  ========  ===========  ==============
edge   pins                      layer  bits  bit 0 at  last bit at  step
=====  ========================  =====  ====  ========  ===========  ==============
north  ``scan_in[15:0]``         M5     16    53.484    67.164       0.912
north  ``scan_en``               M5     1     68.076
north  ``test_mode``             M5     1     68.988
north  ``cfg_req``               M5     1     69.900
north  ``cfg_we``                M5     1     70.812
north  ``cfg_addr[7:0]``         M5     8     71.724    78.108       0.912
north  ``cfg_wdata[31:0]``       M5     32    79.020    107.292      0.912
north  ``clk_cfg``               M5     1     108.204
north  ``rst_cfg_n``             M5     1     109.116
north  ``cfg_ack``               M5     1     110.028
north  ``cfg_rdata[31:0]``       M5     32    110.940   139.212      0.912
north  ``cfg_irq``               M5     1     140.124
north  ``scan_out[15:0]``        M5     16    141.036   154.716      0.912
east   ``l2_e_data[511:0]``      M6     512   12.560    183.760      0.256 or 0.320
east   ``l2_e_ctrl[63:0]``       M6     64    184.016   201.040      0.256 or 0.320
south  ``pix_in_tdata[255:0]``   M5     256   1.260     99.180       0.384
south  ``pix_in_tvalid``         M5     1     99.564
south  ``pix_in_tlast``          M5     1     99.948
south  ``pix_in_tuser``          M5     1     100.332
south  ``pix_in_tready``         M5     1     100.716
south  ``clk_core``              M5     1     106.668
south  ``rst_core_n``            M5     1     106.860
south  ``pix_out_tready``        M5     1     107.340
south  ``pix_out_tvalid``        M5     1     107.724
south  ``pix_out_tlast``         M5     1     108.108
south  ``pix_out_tuser``         M5     1     108.492
south  ``pix_out_tdata[255:0]``  M5     256   108.876   206.796      0.384
west   ``l2_w_data[511:0]``      M6     512   12.560    183.760      0.256 or 0.320
west   ``clk_l2``                M4     1     122.844
west   ``l2_w_ctrl[63:0]``       M6     64    184.016   201.040      0.256 or 0.320
=====  ========================  =====  ====  ========  ===========  ==============

The buses above step past rows without a pin at these places:

====  =============  ==========  =======  =======
edge  bus            bits        from     to
====  =============  ==========  =======  =======
east  ``l2_e_data``  234 to 235  75.728   108.112
east  ``l2_e_data``  287 to 288  122.192  123.536
west  ``l2_w_data``  234 to 235  75.728   108.112
west  ``l2_w_data``  287 to 288  122.192  123.536
====  =============  ==========  =======  =======
