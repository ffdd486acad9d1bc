port,direction,edge,order,layer,position_um
rst_n,input,west,1,M4,73.020
bin_valid,input,west,2,M4,73.164
bin_sos,input,west,3,M4,73.308
bin_data[0],input,west,4,M4,73.452
bin_data[1],input,west,5,M4,73.596
bin_data[2],input,west,6,M4,73.740
bin_data[3],input,west,7,M4,73.884
bin_data[4],input,west,8,M4,74.028
bin_data[5],input,west,9,M4,74.172
bin_data[6],input,west,10,M4,74.316
bin_data[7],input,west,11,M4,74.460
bin_data[8],input,west,12,M4,74.604
bin_data[9],input,west,13,M4,74.748
bin_data[10],input,west,14,M4,74.892
bin_data[11],input,west,15,M4,75.036
bin_data[12],input,west,16,M4,75.180
bin_data[13],input,west,17,M4,75.324
bin_data[14],input,west,18,M4,75.468
bin_data[15],input,west,19,M4,75.612
bin_data[16],input,west,20,M4,75.756
bin_data[17],input,west,21,M4,75.900
bin_data[18],input,west,22,M4,76.044
bin_data[19],input,west,23,M4,76.188
bin_data[20],input,west,24,M4,76.332
bin_data[21],input,west,25,M4,76.476
bin_data[22],input,west,26,M4,76.620
bin_data[23],input,west,27,M4,76.764
bin_data[24],input,west,28,M4,76.908
bin_data[25],input,west,29,M4,77.052
bin_data[26],input,west,30,M4,77.196
bin_data[27],input,west,31,M4,77.340
bin_data[28],input,west,32,M4,77.484
bin_data[29],input,west,33,M4,77.628
bin_data[30],input,west,34,M4,77.772
bin_data[31],input,west,35,M4,77.916
bin_data[32],input,west,36,M4,78.060
bin_data[33],input,west,37,M4,78.204
bin_data[34],input,west,38,M4,78.348
bin_data[35],input,west,39,M4,78.492
bin_data[36],input,west,40,M4,78.636
bin_data[37],input,west,41,M4,78.780
bin_data[38],input,west,42,M4,78.924
bin_data[39],input,west,43,M4,79.068
bin_data[40],input,west,44,M4,79.212
bin_data[41],input,west,45,M4,79.356
clk,input,west,46,M4,79.644
bin_data[42],input,west,47,M4,79.884
bin_data[43],input,west,48,M4,80.028
bin_data[44],input,west,49,M4,80.172
bin_data[45],input,west,50,M4,80.316
bin_data[46],input,west,51,M4,80.460
bin_data[47],input,west,52,M4,80.604
bin_data[48],input,west,53,M4,80.748
bin_data[49],input,west,54,M4,80.892
bin_data[50],input,west,55,M4,81.036
bin_data[51],input,west,56,M4,81.180
bin_data[52],input,west,57,M4,81.324
bin_data[53],input,west,58,M4,81.468
bin_data[54],input,west,59,M4,81.612
bin_data[55],input,west,60,M4,81.756
bin_data[56],input,west,61,M4,81.900
bin_data[57],input,west,62,M4,82.044
bin_data[58],input,west,63,M4,82.188
bin_data[59],input,west,64,M4,82.332
bin_data[60],input,west,65,M4,82.476
bin_data[61],input,west,66,M4,82.620
bin_data[62],input,west,67,M4,82.764
bin_data[63],input,west,68,M4,82.908
bin_data[64],input,west,69,M4,83.052
bin_data[65],input,west,70,M4,83.196
bin_data[66],input,west,71,M4,83.340
bin_data[67],input,west,72,M4,83.484
bin_data[68],input,west,73,M4,83.628
bin_data[69],input,west,74,M4,83.772
bin_data[70],input,west,75,M4,83.916
bin_data[71],input,west,76,M4,84.060
bin_data[72],input,west,77,M4,84.204
bin_data[73],input,west,78,M4,84.348
bin_data[74],input,west,79,M4,84.492
bin_data[75],input,west,80,M4,84.636
bin_data[76],input,west,81,M4,84.780
bin_data[77],input,west,82,M4,84.924
bin_data[78],input,west,83,M4,85.068
bin_data[79],input,west,84,M4,85.212
bin_data[80],input,west,85,M4,85.356
bin_data[81],input,west,86,M4,85.500
bin_data[82],input,west,87,M4,85.644
bin_data[83],input,west,88,M4,85.788
bin_data[84],input,west,89,M4,85.932
bin_data[85],input,west,90,M4,86.076
bin_data[86],input,west,91,M4,86.220
bin_data[87],input,west,92,M4,86.364
llr_valid,output,east,1,M4,72.780
llr_sos,output,east,2,M4,73.212
llr_data[0],output,east,3,M4,73.644
llr_data[1],output,east,4,M4,74.076
llr_data[2],output,east,5,M4,74.508
llr_data[3],output,east,6,M4,74.940
llr_data[4],output,east,7,M4,75.372
llr_data[5],output,east,8,M4,75.804
llr_data[6],output,east,9,M4,76.236
llr_data[7],output,east,10,M4,76.668
llr_data[8],output,east,11,M4,77.100
llr_data[9],output,east,12,M4,77.532
llr_data[10],output,east,13,M4,77.964
llr_data[11],output,east,14,M4,78.396
llr_data[12],output,east,15,M4,78.828
llr_data[13],output,east,16,M4,79.260
llr_data[14],output,east,17,M4,79.692
llr_data[15],output,east,18,M4,80.124
llr_data[16],output,east,19,M4,80.556
llr_data[17],output,east,20,M4,80.988
llr_data[18],output,east,21,M4,81.420
llr_data[19],output,east,22,M4,81.852
llr_data[20],output,east,23,M4,82.284
llr_data[21],output,east,24,M4,82.716
llr_data[22],output,east,25,M4,83.148
llr_data[23],output,east,26,M4,83.580
llr_data[24],output,east,27,M4,84.012
llr_data[25],output,east,28,M4,84.444
llr_data[26],output,east,29,M4,84.876
llr_data[27],output,east,30,M4,85.308
llr_data[28],output,east,31,M4,85.740
llr_data[29],output,east,32,M4,86.172
llr_data[30],output,east,33,M4,86.604
llr_data[31],output,east,34,M4,87.036
llr_data[32],output,east,35,M4,87.468
llr_data[33],output,east,36,M4,87.900
llr_data[34],output,east,37,M4,88.332
llr_data[35],output,east,38,M4,88.764
llr_data[36],output,east,39,M4,89.196
llr_data[37],output,east,40,M4,89.628
llr_data[38],output,east,41,M4,90.060
llr_data[39],output,east,42,M4,90.492
llr_data[40],output,east,43,M4,90.924
llr_data[41],output,east,44,M4,91.356
llr_data[42],output,east,45,M4,91.788
llr_data[43],output,east,46,M4,92.220
llr_data[44],output,east,47,M4,92.652
llr_data[45],output,east,48,M4,93.084
llr_data[46],output,east,49,M4,93.516
llr_data[47],output,east,50,M4,93.948
llr_data[48],output,east,51,M4,94.380
llr_data[49],output,east,52,M4,94.812
llr_data[50],output,east,53,M4,95.244
llr_data[51],output,east,54,M4,95.676
llr_data[52],output,east,55,M4,96.108
llr_data[53],output,east,56,M4,96.540
llr_data[54],output,east,57,M4,96.972
llr_data[55],output,east,58,M4,97.404
llr_data[56],output,east,59,M4,97.836
llr_data[57],output,east,60,M4,98.268
llr_data[58],output,east,61,M4,98.700
llr_data[59],output,east,62,M4,99.132
llr_data[60],output,east,63,M4,99.564
llr_data[61],output,east,64,M4,99.996
llr_data[62],output,east,65,M4,100.428
llr_data[63],output,east,66,M4,100.860
llr_data[64],output,east,67,M4,101.292
llr_data[65],output,east,68,M4,101.724
llr_data[66],output,east,69,M4,102.156
llr_data[67],output,east,70,M4,102.588
llr_data[68],output,east,71,M4,103.020
llr_data[69],output,east,72,M4,103.452
llr_data[70],output,east,73,M4,103.884
llr_data[71],output,east,74,M4,104.316
llr_data[72],output,east,75,M4,104.748
llr_data[73],output,east,76,M4,105.180
llr_data[74],output,east,77,M4,105.612
llr_data[75],output,east,78,M4,106.044
llr_data[76],output,east,79,M4,106.476
llr_data[77],output,east,80,M4,106.908
llr_data[78],output,east,81,M4,107.340
llr_data[79],output,east,82,M4,107.772
hclk,input,south,1,M5,42.156
hresetn,input,south,2,M5,42.444
hsel,input,south,3,M5,42.732
hwrite,input,south,4,M5,43.020
hready,input,south,5,M5,43.308
htrans[0],input,south,6,M5,43.596
htrans[1],input,south,7,M5,43.884
hsize[0],input,south,8,M5,44.172
hsize[1],input,south,9,M5,44.460
hsize[2],input,south,10,M5,44.748
haddr[0],input,south,11,M5,45.036
haddr[1],input,south,12,M5,45.324
haddr[2],input,south,13,M5,45.612
haddr[3],input,south,14,M5,45.900
haddr[4],input,south,15,M5,46.188
haddr[5],input,south,16,M5,46.476
haddr[6],input,south,17,M5,46.764
haddr[7],input,south,18,M5,47.052
haddr[8],input,south,19,M5,47.340
haddr[9],input,south,20,M5,47.628
haddr[10],input,south,21,M5,47.916
haddr[11],input,south,22,M5,48.204
haddr[12],input,south,23,M5,48.492
haddr[13],input,south,24,M5,48.780
haddr[14],input,south,25,M5,49.068
haddr[15],input,south,26,M5,49.356
hwdata[0],input,south,27,M5,49.644
hwdata[1],input,south,28,M5,49.932
hwdata[2],input,south,29,M5,50.220
hwdata[3],input,south,30,M5,50.508
hwdata[4],input,south,31,M5,50.796
hwdata[5],input,south,32,M5,51.084
hwdata[6],input,south,33,M5,51.372
hwdata[7],input,south,34,M5,51.660
hwdata[8],input,south,35,M5,51.948
hwdata[9],input,south,36,M5,52.236
hwdata[10],input,south,37,M5,52.524
hwdata[11],input,south,38,M5,52.812
hwdata[12],input,south,39,M5,53.100
hwdata[13],input,south,40,M5,53.388
hwdata[14],input,south,41,M5,53.676
hwdata[15],input,south,42,M5,53.964
hwdata[16],input,south,43,M5,54.252
hwdata[17],input,south,44,M5,54.540
hwdata[18],input,south,45,M5,54.828
hwdata[19],input,south,46,M5,55.116
hwdata[20],input,south,47,M5,55.404
hwdata[21],input,south,48,M5,55.692
hwdata[22],input,south,49,M5,55.980
hwdata[23],input,south,50,M5,56.268
hwdata[24],input,south,51,M5,56.556
hwdata[25],input,south,52,M5,56.844
hwdata[26],input,south,53,M5,57.132
hwdata[27],input,south,54,M5,57.420
hwdata[28],input,south,55,M5,57.708
hwdata[29],input,south,56,M5,57.996
hwdata[30],input,south,57,M5,58.284
hwdata[31],input,south,58,M5,58.572
hreadyout,output,south,59,M5,58.860
hresp,output,south,60,M5,59.148
hrdata[0],output,south,61,M5,59.436
hrdata[1],output,south,62,M5,59.724
hrdata[2],output,south,63,M5,60.012
hrdata[3],output,south,64,M5,60.300
hrdata[4],output,south,65,M5,60.588
hrdata[5],output,south,66,M5,60.876
hrdata[6],output,south,67,M5,61.164
hrdata[7],output,south,68,M5,61.452
hrdata[8],output,south,69,M5,61.740
hrdata[9],output,south,70,M5,62.028
hrdata[10],output,south,71,M5,62.316
hrdata[11],output,south,72,M5,62.604
hrdata[12],output,south,73,M5,62.892
hrdata[13],output,south,74,M5,63.180
hrdata[14],output,south,75,M5,63.468
hrdata[15],output,south,76,M5,63.756
hrdata[16],output,south,77,M5,64.044
hrdata[17],output,south,78,M5,64.332
hrdata[18],output,south,79,M5,64.620
hrdata[19],output,south,80,M5,64.908
hrdata[20],output,south,81,M5,65.196
hrdata[21],output,south,82,M5,65.484
hrdata[22],output,south,83,M5,65.772
hrdata[23],output,south,84,M5,66.060
hrdata[24],output,south,85,M5,66.348
hrdata[25],output,south,86,M5,66.636
hrdata[26],output,south,87,M5,66.924
hrdata[27],output,south,88,M5,67.212
hrdata[28],output,south,89,M5,67.500
hrdata[29],output,south,90,M5,67.788
hrdata[30],output,south,91,M5,68.076
hrdata[31],output,south,92,M5,68.364
scan_en,input,north,1,M5,77.580
test_mode,input,north,2,M5,78.156
scan_in[0],input,north,3,M5,78.732
scan_in[1],input,north,4,M5,79.308
scan_in[2],input,north,5,M5,79.884
scan_in[3],input,north,6,M5,80.460
scan_in[4],input,north,7,M5,81.036
scan_in[5],input,north,8,M5,81.612
scan_in[6],input,north,9,M5,82.188
scan_in[7],input,north,10,M5,82.764
scan_in[8],input,north,11,M5,83.340
scan_in[9],input,north,12,M5,83.916
scan_in[10],input,north,13,M5,84.492
scan_in[11],input,north,14,M5,85.068
scan_in[12],input,north,15,M5,85.644
scan_in[13],input,north,16,M5,86.220
scan_in[14],input,north,17,M5,86.796
scan_in[15],input,north,18,M5,87.372
scan_out[0],output,north,19,M5,87.948
scan_out[1],output,north,20,M5,88.524
scan_out[2],output,north,21,M5,89.100
scan_out[3],output,north,22,M5,89.676
scan_out[4],output,north,23,M5,90.252
scan_out[5],output,north,24,M5,90.828
scan_out[6],output,north,25,M5,91.404
scan_out[7],output,north,26,M5,91.980
scan_out[8],output,north,27,M5,92.556
scan_out[9],output,north,28,M5,93.132
scan_out[10],output,north,29,M5,93.708
scan_out[11],output,north,30,M5,94.284
scan_out[12],output,north,31,M5,94.860
scan_out[13],output,north,32,M5,95.436
scan_out[14],output,north,33,M5,96.012
scan_out[15],output,north,34,M5,96.588
