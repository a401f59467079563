.. Generated from build/kokum_pib/final.def by scripts/handoff/pin_order.py (make pin-order).
   Edit the generator or the layout, not this file.

Kokum-PIB pin order
===================

The block ``kokum_pib`` is 1,016.334 x 172.230 um, and its long edges face north and
south. The tables give the signal pins of both long edges from west to east, as
the routed block places them. Each pin is named with its layer and the x of its
centre, measured from the block's origin at the south-west corner, and every
pin touches the edge at the y given above its table.

The west and east edges hold 51 and 47 pins, which the integration
notes list by group, and the supply pins are not listed. The ECO release must
keep every pin of these tables where it is, which ``make check-pin-order``
compares.

North edge
----------

The north edge is at y = 172.230 um and holds 199 pins.

.. list-table::
   :header-rows: 1

   * - Order
     - Pin
     - Layer
     - x (um)
   * - 1
     - ``rec_off0[0]``
     - M5
     - 464.700
   * - 2
     - ``rec_off1[0]``
     - M5
     - 465.228
   * - 3
     - ``rec_off0[1]``
     - M5
     - 465.708
   * - 4
     - ``rec_off1[1]``
     - M5
     - 466.188
   * - 5
     - ``rec_off0[2]``
     - M5
     - 466.716
   * - 6
     - ``rec_off1[2]``
     - M5
     - 467.196
   * - 7
     - ``rec_off0[3]``
     - M5
     - 467.724
   * - 8
     - ``rec_off1[3]``
     - M5
     - 468.204
   * - 9
     - ``rec_off0[4]``
     - M5
     - 468.684
   * - 10
     - ``rec_off1[4]``
     - M5
     - 469.212
   * - 11
     - ``rec_off0[5]``
     - M5
     - 469.692
   * - 12
     - ``rec_off1[5]``
     - M5
     - 470.220
   * - 13
     - ``rec_off0[6]``
     - M5
     - 470.700
   * - 14
     - ``rec_off1[6]``
     - M5
     - 471.228
   * - 15
     - ``rec_off0[7]``
     - M5
     - 471.708
   * - 16
     - ``rec_off1[7]``
     - M5
     - 472.188
   * - 17
     - ``rec_off0[8]``
     - M5
     - 472.716
   * - 18
     - ``rec_off1[8]``
     - M5
     - 473.196
   * - 19
     - ``rec_off0[9]``
     - M5
     - 473.724
   * - 20
     - ``rec_off1[9]``
     - M5
     - 474.204
   * - 21
     - ``rec_off0[10]``
     - M5
     - 474.684
   * - 22
     - ``rec_off1[10]``
     - M5
     - 475.212
   * - 23
     - ``rec_off0[11]``
     - M5
     - 475.692
   * - 24
     - ``rec_off1[11]``
     - M5
     - 476.220
   * - 25
     - ``rec_off0[12]``
     - M5
     - 476.700
   * - 26
     - ``rec_off1[12]``
     - M5
     - 477.228
   * - 27
     - ``rec_off0[13]``
     - M5
     - 477.708
   * - 28
     - ``rec_off1[13]``
     - M5
     - 478.188
   * - 29
     - ``rec_off0[14]``
     - M5
     - 478.716
   * - 30
     - ``rec_off1[14]``
     - M5
     - 479.196
   * - 31
     - ``rec_off0[15]``
     - M5
     - 479.724
   * - 32
     - ``rec_off1[15]``
     - M5
     - 480.204
   * - 33
     - ``rec_key0[0]``
     - M5
     - 480.684
   * - 34
     - ``rec_key1[0]``
     - M5
     - 481.212
   * - 35
     - ``rec_key0[1]``
     - M5
     - 481.692
   * - 36
     - ``rec_key1[1]``
     - M5
     - 482.220
   * - 37
     - ``rec_key0[2]``
     - M5
     - 482.700
   * - 38
     - ``rec_key1[2]``
     - M5
     - 483.228
   * - 39
     - ``rec_key0[3]``
     - M5
     - 483.708
   * - 40
     - ``rec_key1[3]``
     - M5
     - 484.188
   * - 41
     - ``rec_key0[4]``
     - M5
     - 484.716
   * - 42
     - ``rec_key1[4]``
     - M5
     - 485.196
   * - 43
     - ``rec_key0[5]``
     - M5
     - 485.724
   * - 44
     - ``rec_key1[5]``
     - M5
     - 486.204
   * - 45
     - ``rec_key0[6]``
     - M5
     - 486.684
   * - 46
     - ``rec_key1[6]``
     - M5
     - 487.212
   * - 47
     - ``rec_key0[7]``
     - M5
     - 487.692
   * - 48
     - ``rec_key1[7]``
     - M5
     - 488.220
   * - 49
     - ``rec_key0[8]``
     - M5
     - 488.700
   * - 50
     - ``rec_key1[8]``
     - M5
     - 489.228
   * - 51
     - ``rec_key0[9]``
     - M5
     - 489.708
   * - 52
     - ``rec_key1[9]``
     - M5
     - 490.188
   * - 53
     - ``rec_key0[10]``
     - M5
     - 490.716
   * - 54
     - ``rec_key1[10]``
     - M5
     - 491.196
   * - 55
     - ``rec_key0[11]``
     - M5
     - 491.724
   * - 56
     - ``rec_key1[11]``
     - M5
     - 492.204
   * - 57
     - ``rec_key0[12]``
     - M5
     - 492.684
   * - 58
     - ``rec_key1[12]``
     - M5
     - 493.212
   * - 59
     - ``rec_key0[13]``
     - M5
     - 493.692
   * - 60
     - ``rec_key1[13]``
     - M5
     - 494.220
   * - 61
     - ``rec_key0[14]``
     - M5
     - 494.700
   * - 62
     - ``rec_key1[14]``
     - M5
     - 495.228
   * - 63
     - ``rec_key0[15]``
     - M5
     - 495.708
   * - 64
     - ``rec_key1[15]``
     - M5
     - 496.188
   * - 65
     - ``rec_key0[16]``
     - M5
     - 496.716
   * - 66
     - ``rec_key1[16]``
     - M5
     - 497.196
   * - 67
     - ``rec_key0[17]``
     - M5
     - 497.724
   * - 68
     - ``rec_key1[17]``
     - M5
     - 498.204
   * - 69
     - ``rec_key0[18]``
     - M5
     - 498.684
   * - 70
     - ``rec_key1[18]``
     - M5
     - 499.212
   * - 71
     - ``rec_key0[19]``
     - M5
     - 499.692
   * - 72
     - ``rec_key1[19]``
     - M5
     - 500.220
   * - 73
     - ``rec_key0[20]``
     - M5
     - 500.700
   * - 74
     - ``rec_key1[20]``
     - M5
     - 501.228
   * - 75
     - ``rec_key0[21]``
     - M5
     - 501.708
   * - 76
     - ``rec_key1[21]``
     - M5
     - 502.188
   * - 77
     - ``rec_key0[22]``
     - M5
     - 502.716
   * - 78
     - ``rec_key1[22]``
     - M5
     - 503.196
   * - 79
     - ``rec_key0[23]``
     - M5
     - 503.724
   * - 80
     - ``rec_key1[23]``
     - M5
     - 504.204
   * - 81
     - ``rec_key0[24]``
     - M5
     - 504.684
   * - 82
     - ``rec_key1[24]``
     - M5
     - 505.212
   * - 83
     - ``rec_key0[25]``
     - M5
     - 505.692
   * - 84
     - ``rec_key1[25]``
     - M5
     - 506.220
   * - 85
     - ``rec_key0[26]``
     - M5
     - 506.700
   * - 86
     - ``rec_key1[26]``
     - M5
     - 507.228
   * - 87
     - ``rec_key0[27]``
     - M5
     - 507.708
   * - 88
     - ``rec_key1[27]``
     - M5
     - 508.188
   * - 89
     - ``rec_key0[28]``
     - M5
     - 508.716
   * - 90
     - ``rec_key1[28]``
     - M5
     - 509.196
   * - 91
     - ``rec_key0[29]``
     - M5
     - 509.724
   * - 92
     - ``rec_key1[29]``
     - M5
     - 510.204
   * - 93
     - ``rec_key0[30]``
     - M5
     - 510.684
   * - 94
     - ``rec_key1[30]``
     - M5
     - 511.212
   * - 95
     - ``rec_key0[31]``
     - M5
     - 511.692
   * - 96
     - ``rec_key1[31]``
     - M5
     - 512.220
   * - 97
     - ``rec_key0[32]``
     - M5
     - 512.700
   * - 98
     - ``rec_key1[32]``
     - M5
     - 513.228
   * - 99
     - ``rec_key0[33]``
     - M5
     - 513.708
   * - 100
     - ``rec_key1[33]``
     - M5
     - 514.188
   * - 101
     - ``rec_key0[34]``
     - M5
     - 514.716
   * - 102
     - ``rec_key1[34]``
     - M5
     - 515.196
   * - 103
     - ``rec_key0[35]``
     - M5
     - 515.724
   * - 104
     - ``rec_key1[35]``
     - M5
     - 516.204
   * - 105
     - ``rec_key0[36]``
     - M5
     - 516.684
   * - 106
     - ``rec_key1[36]``
     - M5
     - 517.212
   * - 107
     - ``rec_key0[37]``
     - M5
     - 517.692
   * - 108
     - ``rec_key1[37]``
     - M5
     - 518.220
   * - 109
     - ``rec_key0[38]``
     - M5
     - 518.700
   * - 110
     - ``rec_key1[38]``
     - M5
     - 519.228
   * - 111
     - ``rec_key0[39]``
     - M5
     - 519.708
   * - 112
     - ``rec_key1[39]``
     - M5
     - 520.188
   * - 113
     - ``rec_key0[40]``
     - M5
     - 520.716
   * - 114
     - ``rec_key1[40]``
     - M5
     - 521.196
   * - 115
     - ``rec_key0[41]``
     - M5
     - 521.724
   * - 116
     - ``rec_key1[41]``
     - M5
     - 522.204
   * - 117
     - ``rst_n``
     - M5
     - 522.396
   * - 118
     - ``clk``
     - M5
     - 522.492
   * - 119
     - ``rec_key0[42]``
     - M5
     - 522.684
   * - 120
     - ``rec_key1[42]``
     - M5
     - 523.212
   * - 121
     - ``rec_key0[43]``
     - M5
     - 523.692
   * - 122
     - ``rec_key1[43]``
     - M5
     - 524.220
   * - 123
     - ``rec_key0[44]``
     - M5
     - 524.700
   * - 124
     - ``rec_key1[44]``
     - M5
     - 525.228
   * - 125
     - ``rec_key0[45]``
     - M5
     - 525.708
   * - 126
     - ``rec_key1[45]``
     - M5
     - 526.188
   * - 127
     - ``rec_key0[46]``
     - M5
     - 526.716
   * - 128
     - ``rec_key1[46]``
     - M5
     - 527.196
   * - 129
     - ``rec_key0[47]``
     - M5
     - 527.724
   * - 130
     - ``rec_key1[47]``
     - M5
     - 528.204
   * - 131
     - ``rec_key0[48]``
     - M5
     - 528.684
   * - 132
     - ``rec_key1[48]``
     - M5
     - 529.212
   * - 133
     - ``rec_key0[49]``
     - M5
     - 529.692
   * - 134
     - ``rec_key1[49]``
     - M5
     - 530.220
   * - 135
     - ``rec_key0[50]``
     - M5
     - 530.700
   * - 136
     - ``rec_key1[50]``
     - M5
     - 531.228
   * - 137
     - ``rec_key0[51]``
     - M5
     - 531.708
   * - 138
     - ``rec_key1[51]``
     - M5
     - 532.188
   * - 139
     - ``rec_key0[52]``
     - M5
     - 532.716
   * - 140
     - ``rec_key1[52]``
     - M5
     - 533.196
   * - 141
     - ``rec_key0[53]``
     - M5
     - 533.724
   * - 142
     - ``rec_key1[53]``
     - M5
     - 534.204
   * - 143
     - ``rec_key0[54]``
     - M5
     - 534.684
   * - 144
     - ``rec_key1[54]``
     - M5
     - 535.212
   * - 145
     - ``rec_key0[55]``
     - M5
     - 535.692
   * - 146
     - ``rec_key1[55]``
     - M5
     - 536.220
   * - 147
     - ``rec_key0[56]``
     - M5
     - 536.700
   * - 148
     - ``rec_key1[56]``
     - M5
     - 537.228
   * - 149
     - ``rec_key0[57]``
     - M5
     - 537.708
   * - 150
     - ``rec_key1[57]``
     - M5
     - 538.188
   * - 151
     - ``rec_key0[58]``
     - M5
     - 538.716
   * - 152
     - ``rec_key1[58]``
     - M5
     - 539.196
   * - 153
     - ``rec_key0[59]``
     - M5
     - 539.724
   * - 154
     - ``rec_key1[59]``
     - M5
     - 540.204
   * - 155
     - ``rec_key0[60]``
     - M5
     - 540.684
   * - 156
     - ``rec_key1[60]``
     - M5
     - 541.212
   * - 157
     - ``rec_key0[61]``
     - M5
     - 541.692
   * - 158
     - ``rec_key1[61]``
     - M5
     - 542.220
   * - 159
     - ``rec_key0[62]``
     - M5
     - 542.700
   * - 160
     - ``rec_key1[62]``
     - M5
     - 543.228
   * - 161
     - ``rec_key0[63]``
     - M5
     - 543.708
   * - 162
     - ``rec_key1[63]``
     - M5
     - 544.188
   * - 163
     - ``rec_off0[16]``
     - M5
     - 544.716
   * - 164
     - ``rec_off1[16]``
     - M5
     - 545.196
   * - 165
     - ``rec_off0[17]``
     - M5
     - 545.724
   * - 166
     - ``rec_off1[17]``
     - M5
     - 546.204
   * - 167
     - ``rec_off0[18]``
     - M5
     - 546.684
   * - 168
     - ``rec_off1[18]``
     - M5
     - 547.212
   * - 169
     - ``rec_off0[19]``
     - M5
     - 547.692
   * - 170
     - ``rec_off1[19]``
     - M5
     - 548.220
   * - 171
     - ``rec_off0[20]``
     - M5
     - 548.700
   * - 172
     - ``rec_off1[20]``
     - M5
     - 549.228
   * - 173
     - ``rec_off0[21]``
     - M5
     - 549.708
   * - 174
     - ``rec_off1[21]``
     - M5
     - 550.188
   * - 175
     - ``rec_off0[22]``
     - M5
     - 550.716
   * - 176
     - ``cap_close_req``
     - M5
     - 550.908
   * - 177
     - ``rec_off1[22]``
     - M5
     - 551.196
   * - 178
     - ``rec_off0[23]``
     - M5
     - 551.724
   * - 179
     - ``rec_off1[23]``
     - M5
     - 552.204
   * - 180
     - ``rec_off0[24]``
     - M5
     - 552.684
   * - 181
     - ``rec_off1[24]``
     - M5
     - 553.212
   * - 182
     - ``rec_off0[25]``
     - M5
     - 553.692
   * - 183
     - ``rec_off1[25]``
     - M5
     - 554.220
   * - 184
     - ``rec_off0[26]``
     - M5
     - 554.700
   * - 185
     - ``rec_off1[26]``
     - M5
     - 555.228
   * - 186
     - ``rec_off0[27]``
     - M5
     - 555.708
   * - 187
     - ``rec_off1[27]``
     - M5
     - 556.188
   * - 188
     - ``rec_off0[28]``
     - M5
     - 556.716
   * - 189
     - ``rec_off1[28]``
     - M5
     - 557.196
   * - 190
     - ``rec_off0[29]``
     - M5
     - 557.724
   * - 191
     - ``rec_off1[29]``
     - M5
     - 558.204
   * - 192
     - ``rec_off0[30]``
     - M5
     - 558.684
   * - 193
     - ``rec_off1[30]``
     - M5
     - 559.212
   * - 194
     - ``rec_off0[31]``
     - M5
     - 559.692
   * - 195
     - ``rec_off1[31]``
     - M5
     - 560.220
   * - 196
     - ``rec_close``
     - M5
     - 572.124
   * - 197
     - ``cap_ready``
     - M5
     - 572.220
   * - 198
     - ``rec_valid[0]``
     - M5
     - 572.316
   * - 199
     - ``rec_valid[1]``
     - M5
     - 572.412

South edge
----------

The south edge is at y = 0.000 um and holds 131 pins.

.. list-table::
   :header-rows: 1

   * - Order
     - Pin
     - Layer
     - x (um)
   * - 1
     - ``post_data[97]``
     - M5
     - 477.948
   * - 2
     - ``post_data[98]``
     - M5
     - 478.044
   * - 3
     - ``post_data[126]``
     - M5
     - 478.140
   * - 4
     - ``post_data[107]``
     - M5
     - 478.236
   * - 5
     - ``post_data[104]``
     - M5
     - 478.332
   * - 6
     - ``post_data[95]``
     - M5
     - 478.428
   * - 7
     - ``post_data[85]``
     - M5
     - 478.524
   * - 8
     - ``post_data[108]``
     - M5
     - 478.620
   * - 9
     - ``post_data[124]``
     - M5
     - 478.716
   * - 10
     - ``post_data[77]``
     - M5
     - 478.812
   * - 11
     - ``post_data[72]``
     - M5
     - 478.908
   * - 12
     - ``post_data[80]``
     - M5
     - 479.004
   * - 13
     - ``post_data[78]``
     - M5
     - 479.100
   * - 14
     - ``post_data[123]``
     - M5
     - 479.196
   * - 15
     - ``post_data[88]``
     - M5
     - 479.292
   * - 16
     - ``post_data[70]``
     - M5
     - 479.388
   * - 17
     - ``post_data[93]``
     - M5
     - 479.484
   * - 18
     - ``post_data[103]``
     - M5
     - 479.580
   * - 19
     - ``post_data[73]``
     - M5
     - 479.676
   * - 20
     - ``post_data[69]``
     - M5
     - 479.772
   * - 21
     - ``post_data[91]``
     - M5
     - 479.964
   * - 22
     - ``post_data[71]``
     - M5
     - 480.060
   * - 23
     - ``post_data[122]``
     - M5
     - 480.156
   * - 24
     - ``post_data[94]``
     - M5
     - 480.252
   * - 25
     - ``post_data[101]``
     - M5
     - 480.348
   * - 26
     - ``post_data[105]``
     - M5
     - 480.444
   * - 27
     - ``post_data[119]``
     - M5
     - 480.636
   * - 28
     - ``post_data[84]``
     - M5
     - 480.732
   * - 29
     - ``post_data[89]``
     - M5
     - 481.116
   * - 30
     - ``post_data[2]``
     - M5
     - 488.028
   * - 31
     - ``post_data[13]``
     - M5
     - 488.316
   * - 32
     - ``post_data[4]``
     - M5
     - 488.412
   * - 33
     - ``post_data[14]``
     - M5
     - 488.892
   * - 34
     - ``post_data[12]``
     - M5
     - 489.372
   * - 35
     - ``post_data[15]``
     - M5
     - 489.468
   * - 36
     - ``post_data[5]``
     - M5
     - 489.660
   * - 37
     - ``post_data[3]``
     - M5
     - 489.756
   * - 38
     - ``post_data[6]``
     - M5
     - 490.524
   * - 39
     - ``post_data[11]``
     - M5
     - 490.812
   * - 40
     - ``post_data[0]``
     - M5
     - 493.596
   * - 41
     - ``post_data[10]``
     - M5
     - 494.460
   * - 42
     - ``post_data[1]``
     - M5
     - 494.844
   * - 43
     - ``post_data[30]``
     - M5
     - 495.420
   * - 44
     - ``post_data[29]``
     - M5
     - 496.572
   * - 45
     - ``post_data[31]``
     - M5
     - 496.860
   * - 46
     - ``post_data[7]``
     - M5
     - 496.956
   * - 47
     - ``post_data[9]``
     - M5
     - 497.244
   * - 48
     - ``post_data[27]``
     - M5
     - 497.820
   * - 49
     - ``post_data[28]``
     - M5
     - 497.916
   * - 50
     - ``post_data[26]``
     - M5
     - 498.396
   * - 51
     - ``post_data[8]``
     - M5
     - 499.068
   * - 52
     - ``post_data[25]``
     - M5
     - 500.316
   * - 53
     - ``post_data[24]``
     - M5
     - 501.948
   * - 54
     - ``post_data[23]``
     - M5
     - 504.828
   * - 55
     - ``post_data[18]``
     - M5
     - 504.924
   * - 56
     - ``post_data[16]``
     - M5
     - 505.692
   * - 57
     - ``post_data[17]``
     - M5
     - 506.268
   * - 58
     - ``post_data[19]``
     - M5
     - 506.364
   * - 59
     - ``post_data[22]``
     - M5
     - 506.652
   * - 60
     - ``post_data[20]``
     - M5
     - 507.036
   * - 61
     - ``post_data[21]``
     - M5
     - 507.324
   * - 62
     - ``post_data[59]``
     - M5
     - 508.764
   * - 63
     - ``post_data[55]``
     - M5
     - 509.436
   * - 64
     - ``post_data[49]``
     - M5
     - 509.532
   * - 65
     - ``post_data[48]``
     - M5
     - 509.628
   * - 66
     - ``post_data[50]``
     - M5
     - 509.820
   * - 67
     - ``post_data[54]``
     - M5
     - 510.108
   * - 68
     - ``post_data[51]``
     - M5
     - 510.684
   * - 69
     - ``post_data[57]``
     - M5
     - 512.220
   * - 70
     - ``post_data[63]``
     - M5
     - 513.084
   * - 71
     - ``post_data[58]``
     - M5
     - 513.756
   * - 72
     - ``post_data[56]``
     - M5
     - 515.004
   * - 73
     - ``post_data[53]``
     - M5
     - 515.100
   * - 74
     - ``post_data[52]``
     - M5
     - 515.772
   * - 75
     - ``post_data[61]``
     - M5
     - 516.732
   * - 76
     - ``post_data[60]``
     - M5
     - 517.884
   * - 77
     - ``post_data[62]``
     - M5
     - 519.420
   * - 78
     - ``post_data[40]``
     - M5
     - 523.356
   * - 79
     - ``post_hdr``
     - M5
     - 523.740
   * - 80
     - ``post_data[41]``
     - M5
     - 523.836
   * - 81
     - ``post_data[38]``
     - M5
     - 523.932
   * - 82
     - ``post_data[39]``
     - M5
     - 524.316
   * - 83
     - ``post_data[42]``
     - M5
     - 524.700
   * - 84
     - ``post_data[36]``
     - M5
     - 524.796
   * - 85
     - ``post_data[34]``
     - M5
     - 524.892
   * - 86
     - ``post_data[37]``
     - M5
     - 525.180
   * - 87
     - ``post_data[43]``
     - M5
     - 525.468
   * - 88
     - ``post_data[35]``
     - M5
     - 525.564
   * - 89
     - ``post_data[33]``
     - M5
     - 525.660
   * - 90
     - ``post_data[44]``
     - M5
     - 525.756
   * - 91
     - ``post_data[32]``
     - M5
     - 525.948
   * - 92
     - ``post_data[47]``
     - M5
     - 526.044
   * - 93
     - ``post_data[45]``
     - M5
     - 526.140
   * - 94
     - ``post_data[46]``
     - M5
     - 526.524
   * - 95
     - ``post_data[118]``
     - M5
     - 527.964
   * - 96
     - ``post_data[68]``
     - M5
     - 528.060
   * - 97
     - ``post_data[76]``
     - M5
     - 528.156
   * - 98
     - ``post_data[67]``
     - M5
     - 528.252
   * - 99
     - ``post_data[113]``
     - M5
     - 528.348
   * - 100
     - ``post_data[90]``
     - M5
     - 530.076
   * - 101
     - ``post_data[110]``
     - M5
     - 530.172
   * - 102
     - ``post_data[99]``
     - M5
     - 530.460
   * - 103
     - ``post_data[117]``
     - M5
     - 530.748
   * - 104
     - ``post_data[121]``
     - M5
     - 530.844
   * - 105
     - ``post_data[112]``
     - M5
     - 531.516
   * - 106
     - ``post_data[74]``
     - M5
     - 531.612
   * - 107
     - ``post_data[75]``
     - M5
     - 531.900
   * - 108
     - ``post_data[106]``
     - M5
     - 531.996
   * - 109
     - ``post_data[102]``
     - M5
     - 532.092
   * - 110
     - ``post_data[96]``
     - M5
     - 532.380
   * - 111
     - ``post_data[66]``
     - M5
     - 532.572
   * - 112
     - ``post_data[125]``
     - M5
     - 532.668
   * - 113
     - ``post_data[100]``
     - M5
     - 532.764
   * - 114
     - ``post_data[65]``
     - M5
     - 533.148
   * - 115
     - ``post_data[120]``
     - M5
     - 533.244
   * - 116
     - ``post_data[86]``
     - M5
     - 534.012
   * - 117
     - ``post_data[87]``
     - M5
     - 534.108
   * - 118
     - ``post_data[83]``
     - M5
     - 534.204
   * - 119
     - ``post_data[82]``
     - M5
     - 534.300
   * - 120
     - ``post_data[114]``
     - M5
     - 534.396
   * - 121
     - ``post_data[111]``
     - M5
     - 534.492
   * - 122
     - ``post_data[127]``
     - M5
     - 534.588
   * - 123
     - ``post_data[116]``
     - M5
     - 534.684
   * - 124
     - ``post_data[79]``
     - M5
     - 535.068
   * - 125
     - ``post_data[81]``
     - M5
     - 535.164
   * - 126
     - ``post_data[109]``
     - M5
     - 535.260
   * - 127
     - ``post_data[92]``
     - M5
     - 535.356
   * - 128
     - ``post_data[115]``
     - M5
     - 535.452
   * - 129
     - ``post_data[64]``
     - M5
     - 535.548
   * - 130
     - ``post_valid``
     - M5
     - 543.708
   * - 131
     - ``post_last``
     - M5
     - 546.588
