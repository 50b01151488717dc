.. generated from the hand-off abstract by scripts/handoff_pins.py (make pin-table), do not edit

Pins
====

``kochab_gmd`` is 381.24 um wide and 190.62 um high, with its origin at the south-west
corner. Its 239 signal pins lie on the west and east edges, on M4 and M6, with one shape each.
The supplies VDD and VSS are the straps of the power grid, 15 on M8 and 16 on M9 for each net,
and the chip connects to them through the bumps listed in ``kochab_gmd.bumps``. Positions are in
micrometres and give the centre of each pin shape along its edge. The abstract ``kochab_gmd.lef``
holds the exact shapes.

Ports
-----

===================  =========  ====  ====  ======  ==================
Port                 Direction  Bits  Edge  Layers  Position (um)
===================  =========  ====  ====  ======  ==================
``clk``              input      1     west  M6      91.344
``ing_data[127:0]``  input      128   west  M4, M6  93.228 to 109.584
``ing_first``        input      1     west  M4      93.996
``ing_last``         input      1     west  M6      93.840
``ing_ready``        output     1     west  M4      94.764
``ing_valid``        input      1     west  M6      94.416
``rst_n``            input      1     west  M6      90.384
``scan_clk``         input      1     west  M6      91.920
``scan_en``          input      1     west  M4      96.876
``scan_in[15:0]``    input      16    west  M4, M6  2.028 to 187.728
``scan_mode``        input      1     west  M4      91.884
``scan_phase[1:0]``  output     2     west  M4, M6  91.692 to 91.728
``egr_data[63:0]``   output     64    east  M4, M6  58.860 to 72.492
``egr_first``        output     1     east  M4      72.876
``egr_last``         output     1     east  M4      73.068
``egr_ready``        input      1     east  M6      72.528
``egr_valid``        output     1     east  M4      72.684
``scan_out[15:0]``   output     16    east  M4, M6  112.428 to 114.960
===================  =========  ====  ====  ======  ==================

Pin shapes
----------

Depth is measured into the block from its edge, and width along the edge.

=====  ==========  ==========  ====
Layer  Depth (um)  Width (um)  Pins
=====  ==========  ==========  ====
M4     0.084       0.024       126
M6     0.069       0.032       113
=====  ==========  ==========  ====

Pins along the edges
--------------------

Pins are listed edge by edge, in the order west and east, and from south to north along each edge.

=================  =========  ====  =====  =============
Pin                Direction  Edge  Layer  Position (um)
=================  =========  ====  =====  =============
``scan_in[9]``     input      west  M4     2.028
``scan_in[8]``     input      west  M6     2.064
``scan_in[7]``     input      west  M4     2.220
``scan_in[6]``     input      west  M6     2.256
``scan_in[5]``     input      west  M4     2.412
``scan_in[4]``     input      west  M6     2.448
``scan_in[3]``     input      west  M4     2.604
``scan_in[2]``     input      west  M6     2.640
``rst_n``          input      west  M6     90.384
``clk``            input      west  M6     91.344
``scan_phase[1]``  output     west  M4     91.692
``scan_phase[0]``  output     west  M6     91.728
``scan_mode``      input      west  M4     91.884
``scan_clk``       input      west  M6     91.920
``ing_data[76]``   input      west  M4     93.228
``ing_data[81]``   input      west  M6     93.264
``ing_data[82]``   input      west  M4     93.612
``ing_data[64]``   input      west  M4     93.804
``ing_last``       input      west  M6     93.840
``ing_first``      input      west  M4     93.996
``ing_data[32]``   input      west  M6     94.032
``ing_data[83]``   input      west  M4     94.188
``ing_data[1]``    input      west  M6     94.224
``ing_data[65]``   input      west  M4     94.380
``ing_valid``      input      west  M6     94.416
``ing_data[92]``   input      west  M4     94.572
``ing_ready``      output     west  M4     94.764
``ing_data[101]``  input      west  M6     94.800
``ing_data[68]``   input      west  M4     94.956
``ing_data[71]``   input      west  M6     94.992
``ing_data[30]``   input      west  M4     95.340
``ing_data[97]``   input      west  M6     95.376
``ing_data[35]``   input      west  M6     95.568
``ing_data[7]``    input      west  M4     95.724
``ing_data[87]``   input      west  M6     95.760
``ing_data[58]``   input      west  M4     95.916
``ing_data[90]``   input      west  M6     95.952
``ing_data[106]``  input      west  M4     96.108
``ing_data[50]``   input      west  M6     96.144
``ing_data[91]``   input      west  M4     96.300
``ing_data[89]``   input      west  M6     96.336
``ing_data[103]``  input      west  M4     96.492
``ing_data[80]``   input      west  M6     96.528
``ing_data[60]``   input      west  M4     96.684
``ing_data[94]``   input      west  M6     96.720
``scan_en``        input      west  M4     96.876
``ing_data[93]``   input      west  M6     96.912
``ing_data[77]``   input      west  M4     97.068
``ing_data[43]``   input      west  M4     97.452
``ing_data[47]``   input      west  M6     97.488
``ing_data[102]``  input      west  M4     97.644
``ing_data[120]``  input      west  M6     97.680
``ing_data[104]``  input      west  M4     97.836
``ing_data[78]``   input      west  M6     97.872
``ing_data[39]``   input      west  M4     98.028
``ing_data[44]``   input      west  M6     98.064
``ing_data[72]``   input      west  M4     98.220
``ing_data[98]``   input      west  M6     98.256
``ing_data[31]``   input      west  M4     98.412
``ing_data[79]``   input      west  M6     98.448
``ing_data[116]``  input      west  M4     98.604
``ing_data[57]``   input      west  M6     98.640
``ing_data[33]``   input      west  M4     98.796
``ing_data[37]``   input      west  M6     98.832
``ing_data[42]``   input      west  M4     98.988
``ing_data[54]``   input      west  M6     99.024
``ing_data[40]``   input      west  M6     99.216
``ing_data[73]``   input      west  M4     99.372
``ing_data[51]``   input      west  M4     99.564
``ing_data[38]``   input      west  M6     99.600
``ing_data[4]``    input      west  M4     99.756
``ing_data[12]``   input      west  M6     99.792
``ing_data[69]``   input      west  M4     100.140
``ing_data[114]``  input      west  M6     100.176
``ing_data[122]``  input      west  M4     100.332
``ing_data[55]``   input      west  M6     100.368
``ing_data[25]``   input      west  M4     100.524
``ing_data[10]``   input      west  M6     100.560
``ing_data[95]``   input      west  M4     100.716
``ing_data[46]``   input      west  M6     100.752
``ing_data[26]``   input      west  M4     100.908
``ing_data[67]``   input      west  M6     100.944
``ing_data[53]``   input      west  M4     101.100
``ing_data[113]``  input      west  M4     101.292
``ing_data[41]``   input      west  M4     101.484
``ing_data[107]``  input      west  M6     101.520
``ing_data[85]``   input      west  M4     101.676
``ing_data[6]``    input      west  M6     101.712
``ing_data[3]``    input      west  M4     101.868
``ing_data[112]``  input      west  M6     101.904
``ing_data[88]``   input      west  M4     102.060
``ing_data[96]``   input      west  M6     102.096
``ing_data[124]``  input      west  M4     102.252
``ing_data[110]``  input      west  M6     102.288
``ing_data[2]``    input      west  M4     102.444
``ing_data[56]``   input      west  M6     102.480
``ing_data[108]``  input      west  M4     102.636
``ing_data[34]``   input      west  M6     102.672
``ing_data[49]``   input      west  M4     102.828
``ing_data[5]``    input      west  M6     102.864
``ing_data[48]``   input      west  M4     103.020
``ing_data[109]``  input      west  M6     103.056
``ing_data[125]``  input      west  M4     103.212
``ing_data[105]``  input      west  M6     103.248
``ing_data[117]``  input      west  M4     103.404
``ing_data[118]``  input      west  M6     103.440
``ing_data[70]``   input      west  M4     103.596
``ing_data[119]``  input      west  M6     103.632
``ing_data[111]``  input      west  M4     103.788
``ing_data[9]``    input      west  M6     103.824
``ing_data[20]``   input      west  M4     103.980
``ing_data[24]``   input      west  M6     104.016
``ing_data[45]``   input      west  M4     104.172
``ing_data[0]``    input      west  M6     104.208
``ing_data[100]``  input      west  M4     104.364
``ing_data[18]``   input      west  M6     104.400
``ing_data[115]``  input      west  M4     104.556
``ing_data[36]``   input      west  M6     104.592
``ing_data[27]``   input      west  M4     104.748
``ing_data[99]``   input      west  M6     104.784
``ing_data[66]``   input      west  M4     104.940
``ing_data[84]``   input      west  M6     104.976
``ing_data[59]``   input      west  M4     105.132
``ing_data[63]``   input      west  M6     105.168
``ing_data[14]``   input      west  M4     105.324
``ing_data[8]``    input      west  M6     105.360
``ing_data[121]``  input      west  M4     105.516
``ing_data[52]``   input      west  M4     105.708
``ing_data[75]``   input      west  M6     105.744
``ing_data[22]``   input      west  M6     105.936
``ing_data[86]``   input      west  M4     106.092
``ing_data[74]``   input      west  M6     106.128
``ing_data[17]``   input      west  M4     106.284
``ing_data[16]``   input      west  M6     106.320
``ing_data[15]``   input      west  M6     106.512
``ing_data[13]``   input      west  M4     106.668
``ing_data[62]``   input      west  M6     106.704
``ing_data[126]``  input      west  M4     106.860
``ing_data[23]``   input      west  M6     106.896
``ing_data[127]``  input      west  M4     107.052
``ing_data[29]``   input      west  M6     107.088
``ing_data[19]``   input      west  M4     107.628
``ing_data[123]``  input      west  M6     107.664
``ing_data[11]``   input      west  M4     107.820
``ing_data[21]``   input      west  M6     108.816
``ing_data[28]``   input      west  M4     108.972
``ing_data[61]``   input      west  M6     109.584
``scan_in[1]``     input      west  M4     187.116
``scan_in[15]``    input      west  M6     187.152
``scan_in[14]``    input      west  M4     187.308
``scan_in[13]``    input      west  M6     187.344
``scan_in[12]``    input      west  M4     187.500
``scan_in[11]``    input      west  M6     187.536
``scan_in[10]``    input      west  M4     187.692
``scan_in[0]``     input      west  M6     187.728
``egr_data[3]``    output     east  M4     58.860
``egr_data[0]``    output     east  M6     58.896
``egr_data[63]``   output     east  M4     59.052
``egr_data[9]``    output     east  M6     59.088
``egr_data[62]``   output     east  M4     59.244
``egr_data[60]``   output     east  M6     59.280
``egr_data[61]``   output     east  M4     59.436
``egr_data[1]``    output     east  M6     59.472
``egr_data[6]``    output     east  M4     59.628
``egr_data[8]``    output     east  M4     60.204
``egr_data[34]``   output     east  M4     60.588
``egr_data[5]``    output     east  M6     60.624
``egr_data[35]``   output     east  M6     60.816
``egr_data[4]``    output     east  M6     61.200
``egr_data[57]``   output     east  M6     61.392
``egr_data[36]``   output     east  M4     61.548
``egr_data[33]``   output     east  M4     61.740
``egr_data[32]``   output     east  M4     62.316
``egr_data[38]``   output     east  M4     62.508
``egr_data[37]``   output     east  M6     62.736
``egr_data[17]``   output     east  M4     62.892
``egr_data[10]``   output     east  M4     63.084
``egr_data[16]``   output     east  M6     63.120
``egr_data[2]``    output     east  M4     63.852
``egr_data[39]``   output     east  M4     64.044
``egr_data[27]``   output     east  M4     64.236
``egr_data[31]``   output     east  M6     64.272
``egr_data[18]``   output     east  M6     64.656
``egr_data[40]``   output     east  M6     64.848
``egr_data[15]``   output     east  M4     65.004
``egr_data[20]``   output     east  M6     65.040
``egr_data[29]``   output     east  M4     65.388
``egr_data[7]``    output     east  M6     65.616
``egr_data[30]``   output     east  M6     66.000
``egr_data[14]``   output     east  M4     66.348
``egr_data[41]``   output     east  M4     66.540
``egr_data[26]``   output     east  M6     66.768
``egr_data[22]``   output     east  M6     67.344
``egr_data[23]``   output     east  M6     67.536
``egr_data[25]``   output     east  M4     67.692
``egr_data[46]``   output     east  M6     67.728
``egr_data[48]``   output     east  M6     67.920
``egr_data[42]``   output     east  M4     68.844
``egr_data[13]``   output     east  M6     68.880
``egr_data[59]``   output     east  M4     69.036
``egr_data[56]``   output     east  M6     69.072
``egr_data[24]``   output     east  M4     69.228
``egr_data[21]``   output     east  M4     69.612
``egr_data[50]``   output     east  M6     69.648
``egr_data[45]``   output     east  M6     70.032
``egr_data[11]``   output     east  M4     70.188
``egr_data[49]``   output     east  M4     70.380
``egr_data[44]``   output     east  M6     70.416
``egr_data[28]``   output     east  M4     70.956
``egr_data[19]``   output     east  M4     71.148
``egr_data[43]``   output     east  M6     71.184
``egr_data[53]``   output     east  M4     71.340
``egr_data[58]``   output     east  M4     71.532
``egr_data[47]``   output     east  M4     71.916
``egr_data[55]``   output     east  M4     72.108
``egr_data[52]``   output     east  M6     72.144
``egr_data[51]``   output     east  M4     72.300
``egr_data[12]``   output     east  M6     72.336
``egr_data[54]``   output     east  M4     72.492
``egr_ready``      input      east  M6     72.528
``egr_valid``      output     east  M4     72.684
``egr_first``      output     east  M4     72.876
``egr_last``       output     east  M4     73.068
``scan_out[1]``    output     east  M4     112.428
``scan_out[3]``    output     east  M6     112.464
``scan_out[2]``    output     east  M6     112.656
``scan_out[11]``   output     east  M4     112.812
``scan_out[10]``   output     east  M6     113.040
``scan_out[7]``    output     east  M4     113.388
``scan_out[6]``    output     east  M6     113.424
``scan_out[0]``    output     east  M4     113.580
``scan_out[14]``   output     east  M4     113.772
``scan_out[4]``    output     east  M4     113.964
``scan_out[9]``    output     east  M4     114.156
``scan_out[12]``   output     east  M6     114.384
``scan_out[15]``   output     east  M4     114.540
``scan_out[13]``   output     east  M4     114.732
``scan_out[8]``    output     east  M4     114.924
``scan_out[5]``    output     east  M6     114.960
=================  =========  ====  =====  =============
