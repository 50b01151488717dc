.. generated from the hand-off abstract by scripts/handoff_pins.py (make x4-pin-table), do not edit

Pins
====

``kochab_gmd_x4`` is 389.88 um wide and 194.94 um high, with its origin at the south-west
corner. Its 239 signal pins lie on the west and east edges, on M4 and M6, with one shape each.
The supplies VDD and VSS are the straps of the power grid, 16 on M8 and 16 on M9 for VDD and 15 on M8 and 16 on M9 for VSS,
and the chip connects to them through the bumps listed in ``kochab_gmd_x4.bumps``. Positions are in
micrometres and give the centre of each pin shape along its edge. The abstract ``kochab_gmd_x4.lef``
holds the exact shapes.

Ports
-----

===================  =========  ====  ====  ======  ==================
Port                 Direction  Bits  Edge  Layers  Position (um)
===================  =========  ====  ====  ======  ==================
``clk``              input      1     west  M6      93.648
``ing_data[127:0]``  input      128   west  M4, M6  103.056 to 126.252
``ing_first``        input      1     west  M4      112.044
``ing_last``         input      1     west  M6      111.312
``ing_ready``        output     1     west  M6      111.504
``ing_valid``        input      1     west  M4      111.084
``rst_n``            input      1     west  M6      91.344
``scan_clk``         input      1     west  M4      93.612
``scan_en``          input      1     west  M4      97.836
``scan_in[15:0]``    input      16    west  M4, M6  2.028 to 192.876
``scan_mode``        input      1     west  M4      93.996
``scan_phase[1:0]``  output     2     west  M4, M6  90.348 to 90.384
``egr_data[63:0]``   output     64    east  M4, M6  71.376 to 88.044
``egr_first``        output     1     east  M4      84.012
``egr_last``         output     1     east  M4      82.860
``egr_ready``        input      1     east  M4      83.244
``egr_valid``        output     1     east  M6      83.088
``scan_out[15:0]``   output     16    east  M4, M6  113.388 to 115.884
===================  =========  ====  ====  ======  ==================

Pin shapes
----------

Depth is measured into the block from its edge, and width along the edge.

=====  ==========  ==========  ====
Layer  Depth (um)  Width (um)  Pins
=====  ==========  ==========  ====
M4     0.084       0.024       132
M6     0.069       0.032       107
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
``scan_in[1]``     input      west  M4     2.796
``scan_in[15]``    input      west  M6     2.832
``scan_in[14]``    input      west  M4     2.988
``scan_phase[1]``  output     west  M4     90.348
``scan_phase[0]``  output     west  M6     90.384
``rst_n``          input      west  M6     91.344
``scan_clk``       input      west  M4     93.612
``clk``            input      west  M6     93.648
``scan_mode``      input      west  M4     93.996
``scan_en``        input      west  M4     97.836
``ing_data[34]``   input      west  M6     103.056
``ing_data[67]``   input      west  M6     103.248
``ing_data[66]``   input      west  M4     103.404
``ing_data[77]``   input      west  M4     103.980
``ing_data[43]``   input      west  M6     104.592
``ing_data[42]``   input      west  M4     104.748
``ing_data[80]``   input      west  M4     104.940
``ing_data[72]``   input      west  M6     104.976
``ing_data[96]``   input      west  M4     105.324
``ing_data[38]``   input      west  M6     105.744
``ing_data[81]``   input      west  M6     105.936
``ing_data[44]``   input      west  M4     106.092
``ing_data[7]``    input      west  M6     106.128
``ing_data[35]``   input      west  M4     106.284
``ing_data[37]``   input      west  M6     106.320
``ing_data[88]``   input      west  M4     106.476
``ing_data[83]``   input      west  M6     106.512
``ing_data[97]``   input      west  M4     106.668
``ing_data[99]``   input      west  M6     106.704
``ing_data[92]``   input      west  M6     106.896
``ing_data[39]``   input      west  M4     107.052
``ing_data[87]``   input      west  M6     107.280
``ing_data[89]``   input      west  M4     107.436
``ing_data[71]``   input      west  M6     107.472
``ing_data[41]``   input      west  M4     107.628
``ing_data[93]``   input      west  M6     107.664
``ing_data[9]``    input      west  M4     108.012
``ing_data[26]``   input      west  M6     108.048
``ing_data[15]``   input      west  M4     108.204
``ing_data[58]``   input      west  M6     108.240
``ing_data[79]``   input      west  M4     108.588
``ing_data[65]``   input      west  M4     108.780
``ing_data[57]``   input      west  M4     108.972
``ing_data[49]``   input      west  M6     109.008
``ing_data[114]``  input      west  M4     109.164
``ing_data[54]``   input      west  M6     109.200
``ing_data[68]``   input      west  M4     109.356
``ing_data[64]``   input      west  M6     109.392
``ing_data[106]``  input      west  M4     109.548
``ing_data[63]``   input      west  M4     109.740
``ing_data[82]``   input      west  M6     109.968
``ing_data[33]``   input      west  M4     110.124
``ing_data[85]``   input      west  M6     110.160
``ing_data[86]``   input      west  M4     110.316
``ing_data[126]``  input      west  M4     110.700
``ing_data[61]``   input      west  M6     110.736
``ing_valid``      input      west  M4     111.084
``ing_data[112]``  input      west  M6     111.120
``ing_data[76]``   input      west  M4     111.276
``ing_last``       input      west  M6     111.312
``ing_data[104]``  input      west  M4     111.468
``ing_ready``      output     west  M6     111.504
``ing_data[107]``  input      west  M4     111.660
``ing_data[100]``  input      west  M6     111.696
``ing_data[1]``    input      west  M4     111.852
``ing_first``      input      west  M4     112.044
``ing_data[74]``   input      west  M6     112.080
``ing_data[8]``    input      west  M4     112.236
``ing_data[102]``  input      west  M4     112.620
``ing_data[91]``   input      west  M6     112.848
``ing_data[40]``   input      west  M4     113.004
``ing_data[52]``   input      west  M6     113.040
``ing_data[117]``  input      west  M4     113.196
``ing_data[53]``   input      west  M6     113.232
``ing_data[70]``   input      west  M6     113.424
``ing_data[69]``   input      west  M4     113.580
``ing_data[30]``   input      west  M6     113.616
``ing_data[84]``   input      west  M4     113.772
``ing_data[95]``   input      west  M6     113.808
``ing_data[32]``   input      west  M4     113.964
``ing_data[113]``  input      west  M6     114.384
``ing_data[90]``   input      west  M4     114.540
``ing_data[103]``  input      west  M6     114.576
``ing_data[115]``  input      west  M6     114.960
``ing_data[45]``   input      west  M4     115.116
``ing_data[73]``   input      west  M6     115.152
``ing_data[50]``   input      west  M4     115.308
``ing_data[122]``  input      west  M6     115.344
``ing_data[123]``  input      west  M4     115.500
``ing_data[109]``  input      west  M6     115.536
``ing_data[110]``  input      west  M4     115.692
``ing_data[10]``   input      west  M6     115.728
``ing_data[108]``  input      west  M4     115.884
``ing_data[56]``   input      west  M4     116.076
``ing_data[75]``   input      west  M4     116.460
``ing_data[2]``    input      west  M6     116.496
``ing_data[78]``   input      west  M4     116.652
``ing_data[118]``  input      west  M6     116.880
``ing_data[62]``   input      west  M4     117.036
``ing_data[12]``   input      west  M6     117.072
``ing_data[46]``   input      west  M4     117.228
``ing_data[111]``  input      west  M6     117.264
``ing_data[116]``  input      west  M4     117.420
``ing_data[16]``   input      west  M4     117.612
``ing_data[127]``  input      west  M6     117.648
``ing_data[98]``   input      west  M4     117.804
``ing_data[119]``  input      west  M6     117.840
``ing_data[121]``  input      west  M6     118.032
``ing_data[47]``   input      west  M4     118.188
``ing_data[120]``  input      west  M6     118.608
``ing_data[60]``   input      west  M4     118.764
``ing_data[101]``  input      west  M4     118.956
``ing_data[51]``   input      west  M6     118.992
``ing_data[125]``  input      west  M4     119.148
``ing_data[13]``   input      west  M6     119.184
``ing_data[18]``   input      west  M4     119.340
``ing_data[24]``   input      west  M6     119.376
``ing_data[94]``   input      west  M4     119.724
``ing_data[5]``    input      west  M6     119.760
``ing_data[48]``   input      west  M4     119.916
``ing_data[6]``    input      west  M6     119.952
``ing_data[55]``   input      west  M4     120.300
``ing_data[20]``   input      west  M4     120.492
``ing_data[105]``  input      west  M4     120.684
``ing_data[36]``   input      west  M6     120.912
``ing_data[11]``   input      west  M6     121.104
``ing_data[3]``    input      west  M4     121.260
``ing_data[19]``   input      west  M6     121.296
``ing_data[28]``   input      west  M6     121.488
``ing_data[59]``   input      west  M4     121.644
``ing_data[22]``   input      west  M4     121.836
``ing_data[21]``   input      west  M6     121.872
``ing_data[4]``    input      west  M4     122.604
``ing_data[23]``   input      west  M4     122.988
``ing_data[25]``   input      west  M6     123.024
``ing_data[17]``   input      west  M4     123.180
``ing_data[29]``   input      west  M4     123.372
``ing_data[14]``   input      west  M6     123.600
``ing_data[27]``   input      west  M4     124.716
``ing_data[124]``  input      west  M6     124.752
``ing_data[31]``   input      west  M6     125.136
``ing_data[0]``    input      west  M4     126.252
``scan_in[13]``    input      west  M6     191.952
``scan_in[12]``    input      west  M4     192.108
``scan_in[11]``    input      west  M6     192.144
``scan_in[10]``    input      west  M6     192.720
``scan_in[0]``     input      west  M4     192.876
``egr_data[7]``    output     east  M6     71.376
``egr_data[2]``    output     east  M4     71.532
``egr_data[1]``    output     east  M6     71.568
``egr_data[10]``   output     east  M4     71.724
``egr_data[4]``    output     east  M6     71.760
``egr_data[3]``    output     east  M4     71.916
``egr_data[5]``    output     east  M4     72.108
``egr_data[36]``   output     east  M4     72.684
``egr_data[34]``   output     east  M4     72.876
``egr_data[8]``    output     east  M4     73.260
``egr_data[32]``   output     east  M6     73.296
``egr_data[6]``    output     east  M6     73.488
``egr_data[0]``    output     east  M6     73.872
``egr_data[40]``   output     east  M4     74.028
``egr_data[38]``   output     east  M4     74.412
``egr_data[35]``   output     east  M6     74.448
``egr_data[9]``    output     east  M6     75.024
``egr_data[37]``   output     east  M4     75.180
``egr_data[33]``   output     east  M6     75.216
``egr_data[39]``   output     east  M4     75.564
``egr_data[46]``   output     east  M4     76.140
``egr_data[42]``   output     east  M4     76.524
``egr_data[60]``   output     east  M6     76.560
``egr_data[43]``   output     east  M4     76.908
``egr_data[62]``   output     east  M4     77.292
``egr_data[44]``   output     east  M6     77.520
``egr_data[49]``   output     east  M4     78.060
``egr_data[11]``   output     east  M6     78.096
``egr_data[57]``   output     east  M4     78.444
``egr_data[47]``   output     east  M4     78.636
``egr_data[48]``   output     east  M4     79.212
``egr_data[63]``   output     east  M6     79.248
``egr_data[41]``   output     east  M6     79.632
``egr_data[12]``   output     east  M4     79.980
``egr_data[45]``   output     east  M4     80.364
``egr_data[61]``   output     east  M6     80.400
``egr_data[13]``   output     east  M4     80.556
``egr_data[14]``   output     east  M6     81.168
``egr_data[58]``   output     east  M6     81.360
``egr_data[51]``   output     east  M4     81.516
``egr_data[50]``   output     east  M6     81.744
``egr_data[59]``   output     east  M4     82.284
``egr_data[52]``   output     east  M4     82.476
``egr_data[55]``   output     east  M6     82.704
``egr_last``       output     east  M4     82.860
``egr_valid``      output     east  M6     83.088
``egr_ready``      input      east  M4     83.244
``egr_data[15]``   output     east  M6     83.280
``egr_data[56]``   output     east  M4     83.436
``egr_data[53]``   output     east  M4     83.820
``egr_first``      output     east  M4     84.012
``egr_data[54]``   output     east  M4     84.588
``egr_data[25]``   output     east  M4     84.972
``egr_data[31]``   output     east  M6     85.008
``egr_data[19]``   output     east  M6     85.392
``egr_data[21]``   output     east  M4     85.548
``egr_data[26]``   output     east  M4     85.740
``egr_data[17]``   output     east  M6     86.352
``egr_data[16]``   output     east  M4     86.700
``egr_data[23]``   output     east  M6     86.736
``egr_data[29]``   output     east  M4     87.276
``egr_data[24]``   output     east  M6     87.312
``egr_data[18]``   output     east  M4     87.468
``egr_data[28]``   output     east  M6     87.504
``egr_data[20]``   output     east  M4     87.660
``egr_data[22]``   output     east  M6     87.696
``egr_data[30]``   output     east  M4     87.852
``egr_data[27]``   output     east  M4     88.044
``scan_out[5]``    output     east  M4     113.388
``scan_out[14]``   output     east  M4     113.580
``scan_out[6]``    output     east  M4     113.772
``scan_out[12]``   output     east  M6     113.808
``scan_out[7]``    output     east  M6     114.000
``scan_out[3]``    output     east  M6     114.192
``scan_out[11]``   output     east  M6     114.384
``scan_out[8]``    output     east  M6     114.576
``scan_out[2]``    output     east  M4     114.732
``scan_out[13]``   output     east  M4     114.924
``scan_out[15]``   output     east  M4     115.116
``scan_out[1]``    output     east  M4     115.308
``scan_out[4]``    output     east  M4     115.500
``scan_out[0]``    output     east  M4     115.692
``scan_out[9]``    output     east  M6     115.728
``scan_out[10]``   output     east  M4     115.884
=================  =========  ====  =====  =============
