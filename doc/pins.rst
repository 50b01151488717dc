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
``clk``              input      1     west  M4      92.460
``ing_data[127:0]``  input      128   west  M4, M6  113.004 to 128.208
``ing_first``        input      1     west  M6      116.304
``ing_last``         input      1     west  M4      117.228
``ing_ready``        output     1     west  M4      115.884
``ing_valid``        input      1     west  M4      115.692
``rst_n``            input      1     west  M6      92.496
``scan_clk``         input      1     west  M6      93.072
``scan_en``          input      1     west  M4      95.532
``scan_in[15:0]``    input      16    west  M4, M6  2.028 to 187.728
``scan_mode``        input      1     west  M4      94.764
``scan_phase[1:0]``  output     2     west  M4, M6  92.844 to 92.880
``egr_data[63:0]``   output     64    east  M4, M6  70.224 to 86.892
``egr_first``        output     1     east  M6      85.008
``egr_last``         output     1     east  M4      85.356
``egr_ready``        input      1     east  M4      86.508
``egr_valid``        output     1     east  M6      86.736
``scan_out[15:0]``   output     16    east  M4, M6  117.036 to 119.532
===================  =========  ====  ====  ======  ==================

Pin shapes
----------

Depth is measured into the block from its edge, and width along the edge.

=====  ==========  ==========  ====
Layer  Depth (um)  Width (um)  Pins
=====  ==========  ==========  ====
M4     0.084       0.024       133
M6     0.069       0.032       106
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
``clk``            input      west  M4     92.460
``rst_n``          input      west  M6     92.496
``scan_phase[1]``  output     west  M4     92.844
``scan_phase[0]``  output     west  M6     92.880
``scan_clk``       input      west  M6     93.072
``scan_mode``      input      west  M4     94.764
``scan_en``        input      west  M4     95.532
``ing_data[91]``   input      west  M4     113.004
``ing_data[1]``    input      west  M4     113.388
``ing_data[87]``   input      west  M6     113.424
``ing_data[30]``   input      west  M4     113.580
``ing_data[71]``   input      west  M6     113.616
``ing_data[82]``   input      west  M4     113.772
``ing_data[32]``   input      west  M6     113.808
``ing_data[89]``   input      west  M4     113.964
``ing_data[92]``   input      west  M6     114.000
``ing_data[76]``   input      west  M4     114.156
``ing_data[97]``   input      west  M6     114.192
``ing_data[44]``   input      west  M4     114.348
``ing_data[67]``   input      west  M6     114.384
``ing_data[11]``   input      west  M4     114.540
``ing_data[12]``   input      west  M6     114.576
``ing_data[101]``  input      west  M4     114.732
``ing_data[56]``   input      west  M6     114.768
``ing_data[106]``  input      west  M4     114.924
``ing_data[38]``   input      west  M6     114.960
``ing_data[39]``   input      west  M4     115.116
``ing_data[75]``   input      west  M6     115.152
``ing_data[93]``   input      west  M4     115.308
``ing_data[94]``   input      west  M6     115.344
``ing_data[0]``    input      west  M4     115.500
``ing_data[99]``   input      west  M6     115.536
``ing_valid``      input      west  M4     115.692
``ing_data[114]``  input      west  M6     115.728
``ing_ready``      output     west  M4     115.884
``ing_data[86]``   input      west  M6     115.920
``ing_data[104]``  input      west  M4     116.076
``ing_data[103]``  input      west  M6     116.112
``ing_data[79]``   input      west  M4     116.268
``ing_first``      input      west  M6     116.304
``ing_data[35]``   input      west  M4     116.460
``ing_data[8]``    input      west  M6     116.496
``ing_data[64]``   input      west  M4     116.652
``ing_data[102]``  input      west  M6     116.688
``ing_data[108]``  input      west  M4     116.844
``ing_data[107]``  input      west  M6     116.880
``ing_data[95]``   input      west  M4     117.036
``ing_data[88]``   input      west  M6     117.072
``ing_last``       input      west  M4     117.228
``ing_data[59]``   input      west  M6     117.264
``ing_data[120]``  input      west  M4     117.420
``ing_data[113]``  input      west  M6     117.456
``ing_data[65]``   input      west  M4     117.612
``ing_data[9]``    input      west  M6     117.648
``ing_data[15]``   input      west  M4     117.804
``ing_data[96]``   input      west  M6     117.840
``ing_data[100]``  input      west  M4     117.996
``ing_data[72]``   input      west  M6     118.032
``ing_data[83]``   input      west  M4     118.188
``ing_data[14]``   input      west  M6     118.224
``ing_data[112]``  input      west  M4     118.380
``ing_data[119]``  input      west  M6     118.416
``ing_data[111]``  input      west  M4     118.572
``ing_data[109]``  input      west  M6     118.608
``ing_data[115]``  input      west  M4     118.764
``ing_data[73]``   input      west  M6     118.800
``ing_data[98]``   input      west  M4     118.956
``ing_data[110]``  input      west  M6     118.992
``ing_data[54]``   input      west  M4     119.148
``ing_data[123]``  input      west  M6     119.184
``ing_data[26]``   input      west  M4     119.340
``ing_data[105]``  input      west  M6     119.376
``ing_data[57]``   input      west  M4     119.532
``ing_data[116]``  input      west  M6     119.568
``ing_data[74]``   input      west  M4     119.724
``ing_data[118]``  input      west  M6     119.760
``ing_data[117]``  input      west  M4     119.916
``ing_data[10]``   input      west  M6     119.952
``ing_data[45]``   input      west  M4     120.108
``ing_data[81]``   input      west  M6     120.144
``ing_data[42]``   input      west  M4     120.300
``ing_data[46]``   input      west  M6     120.336
``ing_data[50]``   input      west  M4     120.492
``ing_data[122]``  input      west  M6     120.528
``ing_data[77]``   input      west  M4     120.684
``ing_data[43]``   input      west  M6     120.720
``ing_data[37]``   input      west  M4     120.876
``ing_data[19]``   input      west  M6     120.912
``ing_data[62]``   input      west  M4     121.068
``ing_data[70]``   input      west  M6     121.104
``ing_data[41]``   input      west  M4     121.260
``ing_data[47]``   input      west  M4     121.452
``ing_data[25]``   input      west  M6     121.488
``ing_data[33]``   input      west  M4     121.644
``ing_data[80]``   input      west  M6     121.680
``ing_data[48]``   input      west  M4     121.836
``ing_data[55]``   input      west  M4     122.028
``ing_data[125]``  input      west  M6     122.064
``ing_data[40]``   input      west  M4     122.220
``ing_data[51]``   input      west  M4     122.412
``ing_data[121]``  input      west  M6     122.448
``ing_data[126]``  input      west  M4     122.604
``ing_data[127]``  input      west  M6     122.640
``ing_data[53]``   input      west  M6     122.832
``ing_data[13]``   input      west  M4     122.988
``ing_data[7]``    input      west  M6     123.024
``ing_data[36]``   input      west  M4     123.180
``ing_data[34]``   input      west  M4     123.372
``ing_data[22]``   input      west  M6     123.408
``ing_data[27]``   input      west  M4     123.564
``ing_data[20]``   input      west  M6     123.600
``ing_data[60]``   input      west  M4     123.756
``ing_data[31]``   input      west  M6     123.984
``ing_data[84]``   input      west  M4     124.140
``ing_data[124]``  input      west  M6     124.176
``ing_data[58]``   input      west  M6     124.368
``ing_data[28]``   input      west  M4     124.524
``ing_data[23]``   input      west  M6     124.560
``ing_data[68]``   input      west  M6     124.752
``ing_data[90]``   input      west  M4     124.908
``ing_data[66]``   input      west  M6     124.944
``ing_data[78]``   input      west  M4     125.100
``ing_data[85]``   input      west  M6     125.136
``ing_data[24]``   input      west  M4     125.292
``ing_data[2]``    input      west  M6     125.328
``ing_data[63]``   input      west  M4     125.484
``ing_data[61]``   input      west  M6     125.520
``ing_data[69]``   input      west  M4     125.676
``ing_data[16]``   input      west  M4     125.868
``ing_data[5]``    input      west  M4     126.636
``ing_data[6]``    input      west  M4     127.404
``ing_data[18]``   input      west  M4     127.596
``ing_data[52]``   input      west  M6     127.632
``ing_data[29]``   input      west  M4     127.788
``ing_data[49]``   input      west  M6     127.824
``ing_data[17]``   input      west  M4     127.980
``ing_data[3]``    input      west  M6     128.016
``ing_data[21]``   input      west  M4     128.172
``ing_data[4]``    input      west  M6     128.208
``scan_in[1]``     input      west  M4     187.116
``scan_in[15]``    input      west  M6     187.152
``scan_in[14]``    input      west  M4     187.308
``scan_in[13]``    input      west  M6     187.344
``scan_in[12]``    input      west  M4     187.500
``scan_in[11]``    input      west  M6     187.536
``scan_in[10]``    input      west  M4     187.692
``scan_in[0]``     input      west  M6     187.728
``egr_data[3]``    output     east  M6     70.224
``egr_data[6]``    output     east  M4     70.380
``egr_data[33]``   output     east  M6     70.416
``egr_data[7]``    output     east  M4     70.572
``egr_data[32]``   output     east  M4     70.764
``egr_data[10]``   output     east  M6     70.800
``egr_data[1]``    output     east  M4     71.340
``egr_data[34]``   output     east  M6     71.568
``egr_data[4]``    output     east  M4     71.916
``egr_data[2]``    output     east  M6     71.952
``egr_data[43]``   output     east  M4     72.492
``egr_data[8]``    output     east  M6     72.528
``egr_data[9]``    output     east  M4     73.068
``egr_data[0]``    output     east  M4     73.260
``egr_data[39]``   output     east  M4     73.452
``egr_data[37]``   output     east  M6     73.872
``egr_data[36]``   output     east  M4     74.028
``egr_data[46]``   output     east  M6     74.256
``egr_data[63]``   output     east  M4     74.604
``egr_data[42]``   output     east  M4     74.988
``egr_data[47]``   output     east  M4     75.180
``egr_data[61]``   output     east  M4     75.372
``egr_data[60]``   output     east  M6     75.408
``egr_data[38]``   output     east  M4     76.140
``egr_data[56]``   output     east  M6     76.176
``egr_data[45]``   output     east  M4     76.716
``egr_data[40]``   output     east  M6     76.752
``egr_data[5]``    output     east  M6     77.136
``egr_data[62]``   output     east  M4     77.292
``egr_data[58]``   output     east  M6     77.712
``egr_data[44]``   output     east  M4     77.868
``egr_data[35]``   output     east  M6     78.288
``egr_data[31]``   output     east  M4     78.444
``egr_data[19]``   output     east  M4     78.828
``egr_data[52]``   output     east  M4     79.020
``egr_data[57]``   output     east  M4     79.596
``egr_data[59]``   output     east  M4     79.788
``egr_data[55]``   output     east  M6     79.824
``egr_data[48]``   output     east  M6     80.208
``egr_data[30]``   output     east  M6     80.592
``egr_data[16]``   output     east  M6     80.784
``egr_data[11]``   output     east  M6     81.360
``egr_data[41]``   output     east  M4     81.516
``egr_data[51]``   output     east  M4     81.708
``egr_data[22]``   output     east  M4     81.900
``egr_data[14]``   output     east  M6     82.320
``egr_data[17]``   output     east  M4     82.476
``egr_data[20]``   output     east  M6     82.512
``egr_data[49]``   output     east  M4     83.244
``egr_data[21]``   output     east  M6     83.280
``egr_data[15]``   output     east  M4     83.436
``egr_data[25]``   output     east  M4     83.628
``egr_data[54]``   output     east  M6     84.048
``egr_data[12]``   output     east  M4     84.396
``egr_data[28]``   output     east  M4     84.588
``egr_data[50]``   output     east  M6     84.816
``egr_first``      output     east  M6     85.008
``egr_last``       output     east  M4     85.356
``egr_data[53]``   output     east  M6     85.392
``egr_data[13]``   output     east  M4     85.932
``egr_data[29]``   output     east  M6     86.160
``egr_data[18]``   output     east  M4     86.316
``egr_data[24]``   output     east  M6     86.352
``egr_ready``      input      east  M4     86.508
``egr_data[23]``   output     east  M6     86.544
``egr_data[27]``   output     east  M4     86.700
``egr_valid``      output     east  M6     86.736
``egr_data[26]``   output     east  M4     86.892
``scan_out[5]``    output     east  M4     117.036
``scan_out[2]``    output     east  M6     117.072
``scan_out[13]``   output     east  M4     117.228
``scan_out[11]``   output     east  M4     117.420
``scan_out[0]``    output     east  M4     117.612
``scan_out[1]``    output     east  M4     117.804
``scan_out[12]``   output     east  M4     117.996
``scan_out[8]``    output     east  M4     118.188
``scan_out[9]``    output     east  M6     118.224
``scan_out[4]``    output     east  M4     118.380
``scan_out[14]``   output     east  M4     118.572
``scan_out[15]``   output     east  M4     118.764
``scan_out[7]``    output     east  M4     118.956
``scan_out[6]``    output     east  M4     119.148
``scan_out[10]``   output     east  M4     119.340
``scan_out[3]``    output     east  M4     119.532
=================  =========  ====  =====  =============
