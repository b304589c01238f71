register,bus,clock,corner,arrival_ps,offset_ps
u_engine.sample_i0_q\[0\]$_DFF_P_,u_engine.sample_i0_q,clk_core,slow,243.611,-10.833
u_engine.sample_i0_q\[10\]$_DFF_P_,u_engine.sample_i0_q,clk_core,slow,256.428,1.984
u_engine.sample_i0_q\[11\]$_DFF_P_,u_engine.sample_i0_q,clk_core,slow,256.408,1.964
u_engine.sample_i0_q\[1\]$_DFF_P_,u_engine.sample_i0_q,clk_core,slow,243.540,-10.904
u_engine.sample_i0_q\[2\]$_DFF_P_,u_engine.sample_i0_q,clk_core,slow,243.710,-10.734
u_engine.sample_i0_q\[3\]$_DFF_P_,u_engine.sample_i0_q,clk_core,slow,244.116,-10.328
u_engine.sample_i0_q\[4\]$_DFF_P_,u_engine.sample_i0_q,clk_core,slow,244.629,-9.815
u_engine.sample_i0_q\[5\]$_DFF_P_,u_engine.sample_i0_q,clk_core,slow,244.693,-9.751
u_engine.sample_i0_q\[6\]$_DFF_P_,u_engine.sample_i0_q,clk_core,slow,244.866,-9.578
u_engine.sample_i0_q\[7\]$_DFF_P_,u_engine.sample_i0_q,clk_core,slow,245.031,-9.413
u_engine.sample_i0_q\[8\]$_DFF_P_,u_engine.sample_i0_q,clk_core,slow,245.108,-9.336
u_engine.sample_i0_q\[9\]$_DFF_P_,u_engine.sample_i0_q,clk_core,slow,245.172,-9.272
u_engine.sample_i1_q\[0\]$_DFF_P_,u_engine.sample_i1_q,clk_core,slow,244.797,-9.647
u_engine.sample_i1_q\[10\]$_DFF_P_,u_engine.sample_i1_q,clk_core,slow,244.113,-10.331
u_engine.sample_i1_q\[11\]$_DFF_P_,u_engine.sample_i1_q,clk_core,slow,244.163,-10.281
u_engine.sample_i1_q\[1\]$_DFF_P_,u_engine.sample_i1_q,clk_core,slow,244.772,-9.672
u_engine.sample_i1_q\[2\]$_DFF_P_,u_engine.sample_i1_q,clk_core,slow,244.707,-9.737
u_engine.sample_i1_q\[3\]$_DFF_P_,u_engine.sample_i1_q,clk_core,slow,244.601,-9.843
u_engine.sample_i1_q\[4\]$_DFF_P_,u_engine.sample_i1_q,clk_core,slow,244.426,-10.018
u_engine.sample_i1_q\[5\]$_DFF_P_,u_engine.sample_i1_q,clk_core,slow,244.258,-10.186
u_engine.sample_i1_q\[6\]$_DFF_P_,u_engine.sample_i1_q,clk_core,slow,243.985,-10.459
u_engine.sample_i1_q\[7\]$_DFF_P_,u_engine.sample_i1_q,clk_core,slow,243.805,-10.639
u_engine.sample_i1_q\[8\]$_DFF_P_,u_engine.sample_i1_q,clk_core,slow,243.954,-10.490
u_engine.sample_i1_q\[9\]$_DFF_P_,u_engine.sample_i1_q,clk_core,slow,244.065,-10.380
u_engine.sample_q0_q\[0\]$_DFF_P_,u_engine.sample_q0_q,clk_core,slow,256.367,1.923
u_engine.sample_q0_q\[10\]$_DFF_P_,u_engine.sample_q0_q,clk_core,slow,227.292,-27.152
u_engine.sample_q0_q\[11\]$_DFF_P_,u_engine.sample_q0_q,clk_core,slow,227.205,-27.240
u_engine.sample_q0_q\[1\]$_DFF_P_,u_engine.sample_q0_q,clk_core,slow,256.199,1.755
u_engine.sample_q0_q\[2\]$_DFF_P_,u_engine.sample_q0_q,clk_core,slow,256.545,2.101
u_engine.sample_q0_q\[3\]$_DFF_P_,u_engine.sample_q0_q,clk_core,slow,256.649,2.205
u_engine.sample_q0_q\[4\]$_DFF_P_,u_engine.sample_q0_q,clk_core,slow,256.688,2.244
u_engine.sample_q0_q\[5\]$_DFF_P_,u_engine.sample_q0_q,clk_core,slow,256.765,2.320
u_engine.sample_q0_q\[6\]$_DFF_P_,u_engine.sample_q0_q,clk_core,slow,256.813,2.369
u_engine.sample_q0_q\[7\]$_DFF_P_,u_engine.sample_q0_q,clk_core,slow,256.845,2.401
u_engine.sample_q0_q\[8\]$_DFF_P_,u_engine.sample_q0_q,clk_core,slow,227.446,-26.998
u_engine.sample_q0_q\[9\]$_DFF_P_,u_engine.sample_q0_q,clk_core,slow,227.387,-27.057
u_engine.sample_q1_q\[0\]$_DFF_P_,u_engine.sample_q1_q,clk_core,slow,245.398,-9.046
u_engine.sample_q1_q\[10\]$_DFF_P_,u_engine.sample_q1_q,clk_core,slow,245.001,-9.444
u_engine.sample_q1_q\[11\]$_DFF_P_,u_engine.sample_q1_q,clk_core,slow,245.070,-9.375
u_engine.sample_q1_q\[1\]$_DFF_P_,u_engine.sample_q1_q,clk_core,slow,245.362,-9.082
u_engine.sample_q1_q\[2\]$_DFF_P_,u_engine.sample_q1_q,clk_core,slow,245.266,-9.178
u_engine.sample_q1_q\[3\]$_DFF_P_,u_engine.sample_q1_q,clk_core,slow,245.148,-9.296
u_engine.sample_q1_q\[4\]$_DFF_P_,u_engine.sample_q1_q,clk_core,slow,244.993,-9.451
u_engine.sample_q1_q\[5\]$_DFF_P_,u_engine.sample_q1_q,clk_core,slow,244.843,-9.601
u_engine.sample_q1_q\[6\]$_DFF_P_,u_engine.sample_q1_q,clk_core,slow,244.693,-9.751
u_engine.sample_q1_q\[7\]$_DFF_P_,u_engine.sample_q1_q,clk_core,slow,244.741,-9.703
u_engine.sample_q1_q\[8\]$_DFF_P_,u_engine.sample_q1_q,clk_core,slow,244.878,-9.566
u_engine.sample_q1_q\[9\]$_DFF_P_,u_engine.sample_q1_q,clk_core,slow,244.934,-9.510
u_engine.sample_sf_start_q$_DFF_P_,u_engine.sample_sf_start_q,clk_core,slow,227.352,-27.093
u_engine.sample_valid_q$_DFF_P_,u_engine.sample_valid_q,clk_core,slow,227.308,-27.136
u_regs.ar_addr_q\[10\]$_DFF_P_,u_regs.ar_addr_q,clk_axi,slow,259.954,1.653
u_regs.ar_addr_q\[11\]$_DFF_P_,u_regs.ar_addr_q,clk_axi,slow,259.958,1.656
u_regs.ar_addr_q\[2\]$_DFF_P_,u_regs.ar_addr_q,clk_axi,slow,254.727,-3.575
u_regs.ar_addr_q\[3\]$_DFF_P_,u_regs.ar_addr_q,clk_axi,slow,255.395,-2.907
u_regs.ar_addr_q\[4\]$_DFF_P_,u_regs.ar_addr_q,clk_axi,slow,255.414,-2.888
u_regs.ar_addr_q\[5\]$_DFF_P_,u_regs.ar_addr_q,clk_axi,slow,259.673,1.371
u_regs.ar_addr_q\[6\]$_DFF_P_,u_regs.ar_addr_q,clk_axi,slow,259.619,1.317
u_regs.ar_addr_q\[7\]$_DFF_P_,u_regs.ar_addr_q,clk_axi,slow,259.684,1.382
u_regs.ar_addr_q\[8\]$_DFF_P_,u_regs.ar_addr_q,clk_axi,slow,259.633,1.331
u_regs.ar_addr_q\[9\]$_DFF_P_,u_regs.ar_addr_q,clk_axi,slow,259.642,1.340
u_regs.ar_valid_q$_DFF_P_,u_regs.ar_valid_q,clk_axi,slow,259.998,1.696
u_regs.aw_addr_q\[10\]$_DFF_P_,u_regs.aw_addr_q,clk_axi,slow,259.216,0.914
u_regs.aw_addr_q\[11\]$_DFF_P_,u_regs.aw_addr_q,clk_axi,slow,259.221,0.919
u_regs.aw_addr_q\[2\]$_DFF_P_,u_regs.aw_addr_q,clk_axi,slow,255.040,-3.262
u_regs.aw_addr_q\[3\]$_DFF_P_,u_regs.aw_addr_q,clk_axi,slow,254.984,-3.318
u_regs.aw_addr_q\[4\]$_DFF_P_,u_regs.aw_addr_q,clk_axi,slow,254.845,-3.457
u_regs.aw_addr_q\[5\]$_DFF_P_,u_regs.aw_addr_q,clk_axi,slow,253.949,-4.353
u_regs.aw_addr_q\[6\]$_DFF_P_,u_regs.aw_addr_q,clk_axi,slow,254.050,-4.252
u_regs.aw_addr_q\[7\]$_DFF_P_,u_regs.aw_addr_q,clk_axi,slow,254.034,-4.268
u_regs.aw_addr_q\[8\]$_DFF_P_,u_regs.aw_addr_q,clk_axi,slow,254.492,-3.810
u_regs.aw_addr_q\[9\]$_DFF_P_,u_regs.aw_addr_q,clk_axi,slow,253.985,-4.317
u_regs.aw_valid_q$_DFF_P_,u_regs.aw_valid_q,clk_axi,slow,259.225,0.923
u_regs.bresp_q\[0\]$_SDFFE_PP0P_,u_regs.bresp_q\[0\]$_SDFFE_PP0P_,clk_axi,slow,259.326,1.025
u_regs.bresp_q\[1\]$_SDFFE_PP0P_,u_regs.bresp_q\[1\]$_SDFFE_PP0P_,clk_axi,slow,259.253,0.951
u_regs.bvalid_q$_SDFF_PP0_,u_regs.bvalid_q$_SDFF_PP0_,clk_axi,slow,259.244,0.942
u_regs.rdata_q\[0\]$_SDFF_PP0_,u_regs.rdata_q\[0\]$_SDFF_PP0_,clk_axi,slow,258.508,0.206
u_regs.rdata_q\[10\]$_SDFF_PP0_,u_regs.rdata_q\[10\]$_SDFF_PP0_,clk_axi,slow,258.447,0.145
u_regs.rdata_q\[11\]$_SDFF_PP0_,u_regs.rdata_q\[11\]$_SDFF_PP0_,clk_axi,slow,258.895,0.593
u_regs.rdata_q\[12\]$_SDFF_PP0_,u_regs.rdata_q\[12\]$_SDFF_PP0_,clk_axi,slow,258.835,0.533
u_regs.rdata_q\[13\]$_SDFF_PP0_,u_regs.rdata_q\[13\]$_SDFF_PP0_,clk_axi,slow,258.904,0.602
u_regs.rdata_q\[14\]$_SDFF_PP0_,u_regs.rdata_q\[14\]$_SDFF_PP0_,clk_axi,slow,258.776,0.475
u_regs.rdata_q\[15\]$_SDFF_PP0_,u_regs.rdata_q\[15\]$_SDFF_PP0_,clk_axi,slow,258.722,0.420
u_regs.rdata_q\[16\]$_SDFF_PP0_,u_regs.rdata_q\[16\]$_SDFF_PP0_,clk_axi,slow,258.595,0.294
u_regs.rdata_q\[17\]$_SDFF_PP0_,u_regs.rdata_q\[17\]$_SDFF_PP0_,clk_axi,slow,258.627,0.325
u_regs.rdata_q\[18\]$_SDFF_PP0_,u_regs.rdata_q\[18\]$_SDFF_PP0_,clk_axi,slow,258.515,0.213
u_regs.rdata_q\[19\]$_SDFF_PP0_,u_regs.rdata_q\[19\]$_SDFF_PP0_,clk_axi,slow,259.124,0.822
u_regs.rdata_q\[1\]$_SDFF_PP0_,u_regs.rdata_q\[1\]$_SDFF_PP0_,clk_axi,slow,258.566,0.265
u_regs.rdata_q\[20\]$_SDFF_PP0_,u_regs.rdata_q\[20\]$_SDFF_PP0_,clk_axi,slow,259.135,0.833
u_regs.rdata_q\[21\]$_SDFF_PP0_,u_regs.rdata_q\[21\]$_SDFF_PP0_,clk_axi,slow,259.078,0.777
u_regs.rdata_q\[22\]$_SDFF_PP0_,u_regs.rdata_q\[22\]$_SDFF_PP0_,clk_axi,slow,259.088,0.787
u_regs.rdata_q\[23\]$_SDFF_PP0_,u_regs.rdata_q\[23\]$_SDFF_PP0_,clk_axi,slow,259.088,0.786
u_regs.rdata_q\[24\]$_SDFF_PP0_,u_regs.rdata_q\[24\]$_SDFF_PP0_,clk_axi,slow,259.056,0.754
u_regs.rdata_q\[25\]$_SDFF_PP0_,u_regs.rdata_q\[25\]$_SDFF_PP0_,clk_axi,slow,258.899,0.597
u_regs.rdata_q\[26\]$_SDFF_PP0_,u_regs.rdata_q\[26\]$_SDFF_PP0_,clk_axi,slow,259.006,0.705
u_regs.rdata_q\[27\]$_SDFF_PP0_,u_regs.rdata_q\[27\]$_SDFF_PP0_,clk_axi,slow,258.918,0.617
u_regs.rdata_q\[28\]$_SDFF_PP0_,u_regs.rdata_q\[28\]$_SDFF_PP0_,clk_axi,slow,258.903,0.601
u_regs.rdata_q\[29\]$_SDFF_PP0_,u_regs.rdata_q\[29\]$_SDFF_PP0_,clk_axi,slow,258.883,0.582
u_regs.rdata_q\[2\]$_SDFF_PP0_,u_regs.rdata_q\[2\]$_SDFF_PP0_,clk_axi,slow,258.608,0.306
u_regs.rdata_q\[30\]$_SDFF_PP0_,u_regs.rdata_q\[30\]$_SDFF_PP0_,clk_axi,slow,258.731,0.429
u_regs.rdata_q\[31\]$_SDFF_PP0_,u_regs.rdata_q\[31\]$_SDFF_PP0_,clk_axi,slow,258.790,0.488
u_regs.rdata_q\[3\]$_SDFF_PP0_,u_regs.rdata_q\[3\]$_SDFF_PP0_,clk_axi,slow,258.619,0.318
u_regs.rdata_q\[4\]$_SDFF_PP0_,u_regs.rdata_q\[4\]$_SDFF_PP0_,clk_axi,slow,258.282,-0.020
u_regs.rdata_q\[5\]$_SDFF_PP0_,u_regs.rdata_q\[5\]$_SDFF_PP0_,clk_axi,slow,258.427,0.125
u_regs.rdata_q\[6\]$_SDFF_PP0_,u_regs.rdata_q\[6\]$_SDFF_PP0_,clk_axi,slow,258.853,0.551
u_regs.rdata_q\[7\]$_SDFF_PP0_,u_regs.rdata_q\[7\]$_SDFF_PP0_,clk_axi,slow,258.407,0.105
u_regs.rdata_q\[8\]$_SDFF_PP0_,u_regs.rdata_q\[8\]$_SDFF_PP0_,clk_axi,slow,258.215,-0.087
u_regs.rdata_q\[9\]$_SDFF_PP0_,u_regs.rdata_q\[9\]$_SDFF_PP0_,clk_axi,slow,258.457,0.155
u_regs.read_ready_q$_SDFF_PP0_,u_regs.read_ready_q$_SDFF_PP0_,clk_axi,slow,260.095,1.793
u_regs.rresp_q\[0\]$_SDFF_PP0_,u_regs.rresp_q\[0\]$_SDFF_PP0_,clk_axi,slow,258.838,0.536
u_regs.rresp_q\[1\]$_SDFF_PP0_,u_regs.rresp_q\[1\]$_SDFF_PP0_,clk_axi,slow,258.873,0.571
u_regs.rvalid_q$_SDFF_PP0_,u_regs.rvalid_q$_SDFF_PP0_,clk_axi,slow,260.098,1.796
u_regs.w_data_q\[0\]$_DFF_P_,u_regs.w_data_q,clk_axi,slow,254.199,-4.102
u_regs.w_data_q\[10\]$_DFF_P_,u_regs.w_data_q,clk_axi,slow,254.675,-3.627
u_regs.w_data_q\[11\]$_DFF_P_,u_regs.w_data_q,clk_axi,slow,255.087,-3.215
u_regs.w_data_q\[12\]$_DFF_P_,u_regs.w_data_q,clk_axi,slow,254.678,-3.624
u_regs.w_data_q\[13\]$_DFF_P_,u_regs.w_data_q,clk_axi,slow,254.663,-3.638
u_regs.w_data_q\[14\]$_DFF_P_,u_regs.w_data_q,clk_axi,slow,255.004,-3.298
u_regs.w_data_q\[15\]$_DFF_P_,u_regs.w_data_q,clk_axi,slow,255.089,-3.213
u_regs.w_data_q\[16\]$_DFF_P_,u_regs.w_data_q,clk_axi,slow,259.276,0.974
u_regs.w_data_q\[17\]$_DFF_P_,u_regs.w_data_q,clk_axi,slow,254.937,-3.365
u_regs.w_data_q\[18\]$_DFF_P_,u_regs.w_data_q,clk_axi,slow,255.113,-3.189
u_regs.w_data_q\[19\]$_DFF_P_,u_regs.w_data_q,clk_axi,slow,260.044,1.743
u_regs.w_data_q\[1\]$_DFF_P_,u_regs.w_data_q,clk_axi,slow,254.203,-4.099
u_regs.w_data_q\[20\]$_DFF_P_,u_regs.w_data_q,clk_axi,slow,255.125,-3.177
u_regs.w_data_q\[21\]$_DFF_P_,u_regs.w_data_q,clk_axi,slow,254.822,-3.480
u_regs.w_data_q\[22\]$_DFF_P_,u_regs.w_data_q,clk_axi,slow,259.736,1.434
u_regs.w_data_q\[23\]$_DFF_P_,u_regs.w_data_q,clk_axi,slow,255.095,-3.207
u_regs.w_data_q\[24\]$_DFF_P_,u_regs.w_data_q,clk_axi,slow,259.757,1.455
u_regs.w_data_q\[25\]$_DFF_P_,u_regs.w_data_q,clk_axi,slow,259.714,1.412
u_regs.w_data_q\[26\]$_DFF_P_,u_regs.w_data_q,clk_axi,slow,259.791,1.489
u_regs.w_data_q\[27\]$_DFF_P_,u_regs.w_data_q,clk_axi,slow,259.800,1.498
u_regs.w_data_q\[28\]$_DFF_P_,u_regs.w_data_q,clk_axi,slow,260.047,1.745
u_regs.w_data_q\[29\]$_DFF_P_,u_regs.w_data_q,clk_axi,slow,260.040,1.738
u_regs.w_data_q\[2\]$_DFF_P_,u_regs.w_data_q,clk_axi,slow,254.341,-3.961
u_regs.w_data_q\[30\]$_DFF_P_,u_regs.w_data_q,clk_axi,slow,259.791,1.489
u_regs.w_data_q\[31\]$_DFF_P_,u_regs.w_data_q,clk_axi,slow,259.677,1.375
u_regs.w_data_q\[3\]$_DFF_P_,u_regs.w_data_q,clk_axi,slow,254.411,-3.891
u_regs.w_data_q\[4\]$_DFF_P_,u_regs.w_data_q,clk_axi,slow,254.148,-4.154
u_regs.w_data_q\[5\]$_DFF_P_,u_regs.w_data_q,clk_axi,slow,254.450,-3.852
u_regs.w_data_q\[6\]$_DFF_P_,u_regs.w_data_q,clk_axi,slow,255.111,-3.191
u_regs.w_data_q\[7\]$_DFF_P_,u_regs.w_data_q,clk_axi,slow,254.646,-3.656
u_regs.w_data_q\[8\]$_DFF_P_,u_regs.w_data_q,clk_axi,slow,255.065,-3.237
u_regs.w_data_q\[9\]$_DFF_P_,u_regs.w_data_q,clk_axi,slow,254.577,-3.725
u_regs.w_strb_q\[0\]$_DFF_P_,u_regs.w_strb_q,clk_axi,slow,259.259,0.957
u_regs.w_strb_q\[1\]$_DFF_P_,u_regs.w_strb_q,clk_axi,slow,259.787,1.485
u_regs.w_strb_q\[2\]$_DFF_P_,u_regs.w_strb_q,clk_axi,slow,259.829,1.527
u_regs.w_strb_q\[3\]$_DFF_P_,u_regs.w_strb_q,clk_axi,slow,259.792,1.491
u_regs.w_valid_q$_DFF_P_,u_regs.w_valid_q,clk_axi,slow,259.218,0.916
u_regs.write_ready_q$_SDFF_PP0_,u_regs.write_ready_q$_SDFF_PP0_,clk_axi,slow,259.356,1.055
u_stream_in.pin_data_q\[0\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,230.982,-23.462
u_stream_in.pin_data_q\[10\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.158,-23.286
u_stream_in.pin_data_q\[11\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.038,-23.406
u_stream_in.pin_data_q\[12\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.018,-23.426
u_stream_in.pin_data_q\[13\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.268,-23.177
u_stream_in.pin_data_q\[14\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.206,-23.239
u_stream_in.pin_data_q\[15\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.216,-23.228
u_stream_in.pin_data_q\[16\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.233,-23.211
u_stream_in.pin_data_q\[17\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.150,-23.294
u_stream_in.pin_data_q\[18\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.058,-23.386
u_stream_in.pin_data_q\[19\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.157,-23.287
u_stream_in.pin_data_q\[1\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,230.890,-23.554
u_stream_in.pin_data_q\[20\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.170,-23.274
u_stream_in.pin_data_q\[21\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,230.848,-23.596
u_stream_in.pin_data_q\[22\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,230.893,-23.551
u_stream_in.pin_data_q\[23\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,230.902,-23.542
u_stream_in.pin_data_q\[24\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.133,-23.311
u_stream_in.pin_data_q\[25\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.171,-23.273
u_stream_in.pin_data_q\[26\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.113,-23.331
u_stream_in.pin_data_q\[27\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.018,-23.426
u_stream_in.pin_data_q\[28\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,230.822,-23.623
u_stream_in.pin_data_q\[29\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.175,-23.269
u_stream_in.pin_data_q\[2\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,230.884,-23.560
u_stream_in.pin_data_q\[30\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,230.842,-23.602
u_stream_in.pin_data_q\[31\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,230.848,-23.596
u_stream_in.pin_data_q\[32\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.306,-23.138
u_stream_in.pin_data_q\[33\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.178,-23.266
u_stream_in.pin_data_q\[34\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.302,-23.142
u_stream_in.pin_data_q\[35\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,230.944,-23.500
u_stream_in.pin_data_q\[36\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,230.949,-23.495
u_stream_in.pin_data_q\[37\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.239,-23.205
u_stream_in.pin_data_q\[38\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,230.893,-23.551
u_stream_in.pin_data_q\[39\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,230.962,-23.483
u_stream_in.pin_data_q\[3\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,230.875,-23.570
u_stream_in.pin_data_q\[40\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.142,-23.302
u_stream_in.pin_data_q\[41\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.040,-23.405
u_stream_in.pin_data_q\[42\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.321,-23.123
u_stream_in.pin_data_q\[43\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.076,-23.368
u_stream_in.pin_data_q\[44\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.345,-23.099
u_stream_in.pin_data_q\[45\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.007,-23.437
u_stream_in.pin_data_q\[46\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.099,-23.345
u_stream_in.pin_data_q\[47\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.101,-23.343
u_stream_in.pin_data_q\[48\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.062,-23.382
u_stream_in.pin_data_q\[49\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.279,-23.165
u_stream_in.pin_data_q\[4\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.156,-23.288
u_stream_in.pin_data_q\[50\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,230.978,-23.466
u_stream_in.pin_data_q\[51\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.043,-23.401
u_stream_in.pin_data_q\[52\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,230.955,-23.489
u_stream_in.pin_data_q\[53\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.111,-23.333
u_stream_in.pin_data_q\[54\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,230.863,-23.581
u_stream_in.pin_data_q\[55\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,230.970,-23.474
u_stream_in.pin_data_q\[56\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,230.836,-23.608
u_stream_in.pin_data_q\[57\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,230.891,-23.553
u_stream_in.pin_data_q\[58\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,230.975,-23.469
u_stream_in.pin_data_q\[59\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.119,-23.325
u_stream_in.pin_data_q\[5\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,230.977,-23.467
u_stream_in.pin_data_q\[60\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,225.347,-29.097
u_stream_in.pin_data_q\[61\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.417,-23.027
u_stream_in.pin_data_q\[62\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.427,-23.018
u_stream_in.pin_data_q\[63\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,225.334,-29.110
u_stream_in.pin_data_q\[6\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.094,-23.350
u_stream_in.pin_data_q\[7\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.175,-23.269
u_stream_in.pin_data_q\[8\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,230.738,-23.706
u_stream_in.pin_data_q\[9\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,slow,231.272,-23.172
u_stream_in.pin_last_q$_DFF_P_,u_stream_in.pin_last_q,clk_core,slow,231.451,-22.993
u_stream_in.pin_valid_q$_DFF_P_,u_stream_in.pin_valid_q,clk_core,slow,225.247,-29.197
u_stream_in.ready_q$_DFF_P_,u_stream_in.ready_q,clk_core,slow,230.912,-23.533
u_engine.sample_i0_q\[0\]$_DFF_P_,u_engine.sample_i0_q,clk_core,fast,137.915,-10.393
u_engine.sample_i0_q\[10\]$_DFF_P_,u_engine.sample_i0_q,clk_core,fast,146.284,-2.024
u_engine.sample_i0_q\[11\]$_DFF_P_,u_engine.sample_i0_q,clk_core,fast,146.262,-2.046
u_engine.sample_i0_q\[1\]$_DFF_P_,u_engine.sample_i0_q,clk_core,fast,137.836,-10.472
u_engine.sample_i0_q\[2\]$_DFF_P_,u_engine.sample_i0_q,clk_core,fast,138.025,-10.284
u_engine.sample_i0_q\[3\]$_DFF_P_,u_engine.sample_i0_q,clk_core,fast,138.468,-9.840
u_engine.sample_i0_q\[4\]$_DFF_P_,u_engine.sample_i0_q,clk_core,fast,139.019,-9.290
u_engine.sample_i0_q\[5\]$_DFF_P_,u_engine.sample_i0_q,clk_core,fast,139.086,-9.222
u_engine.sample_i0_q\[6\]$_DFF_P_,u_engine.sample_i0_q,clk_core,fast,139.266,-9.042
u_engine.sample_i0_q\[7\]$_DFF_P_,u_engine.sample_i0_q,clk_core,fast,139.437,-8.871
u_engine.sample_i0_q\[8\]$_DFF_P_,u_engine.sample_i0_q,clk_core,fast,139.516,-8.792
u_engine.sample_i0_q\[9\]$_DFF_P_,u_engine.sample_i0_q,clk_core,fast,139.581,-8.727
u_engine.sample_i1_q\[0\]$_DFF_P_,u_engine.sample_i1_q,clk_core,fast,139.045,-9.264
u_engine.sample_i1_q\[10\]$_DFF_P_,u_engine.sample_i1_q,clk_core,fast,138.313,-9.995
u_engine.sample_i1_q\[11\]$_DFF_P_,u_engine.sample_i1_q,clk_core,fast,138.369,-9.939
u_engine.sample_i1_q\[1\]$_DFF_P_,u_engine.sample_i1_q,clk_core,fast,139.018,-9.291
u_engine.sample_i1_q\[2\]$_DFF_P_,u_engine.sample_i1_q,clk_core,fast,138.949,-9.359
u_engine.sample_i1_q\[3\]$_DFF_P_,u_engine.sample_i1_q,clk_core,fast,138.837,-9.471
u_engine.sample_i1_q\[4\]$_DFF_P_,u_engine.sample_i1_q,clk_core,fast,138.651,-9.657
u_engine.sample_i1_q\[5\]$_DFF_P_,u_engine.sample_i1_q,clk_core,fast,138.469,-9.839
u_engine.sample_i1_q\[6\]$_DFF_P_,u_engine.sample_i1_q,clk_core,fast,138.170,-10.138
u_engine.sample_i1_q\[7\]$_DFF_P_,u_engine.sample_i1_q,clk_core,fast,137.973,-10.336
u_engine.sample_i1_q\[8\]$_DFF_P_,u_engine.sample_i1_q,clk_core,fast,138.137,-10.171
u_engine.sample_i1_q\[9\]$_DFF_P_,u_engine.sample_i1_q,clk_core,fast,138.260,-10.049
u_engine.sample_q0_q\[0\]$_DFF_P_,u_engine.sample_q0_q,clk_core,fast,146.216,-2.092
u_engine.sample_q0_q\[10\]$_DFF_P_,u_engine.sample_q0_q,clk_core,fast,130.411,-17.897
u_engine.sample_q0_q\[11\]$_DFF_P_,u_engine.sample_q0_q,clk_core,fast,130.314,-17.995
u_engine.sample_q0_q\[1\]$_DFF_P_,u_engine.sample_q0_q,clk_core,fast,146.029,-2.280
u_engine.sample_q0_q\[2\]$_DFF_P_,u_engine.sample_q0_q,clk_core,fast,146.411,-1.897
u_engine.sample_q0_q\[3\]$_DFF_P_,u_engine.sample_q0_q,clk_core,fast,146.525,-1.783
u_engine.sample_q0_q\[4\]$_DFF_P_,u_engine.sample_q0_q,clk_core,fast,146.568,-1.740
u_engine.sample_q0_q\[5\]$_DFF_P_,u_engine.sample_q0_q,clk_core,fast,146.651,-1.658
u_engine.sample_q0_q\[6\]$_DFF_P_,u_engine.sample_q0_q,clk_core,fast,146.702,-1.606
u_engine.sample_q0_q\[7\]$_DFF_P_,u_engine.sample_q0_q,clk_core,fast,146.737,-1.571
u_engine.sample_q0_q\[8\]$_DFF_P_,u_engine.sample_q0_q,clk_core,fast,130.583,-17.725
u_engine.sample_q0_q\[9\]$_DFF_P_,u_engine.sample_q0_q,clk_core,fast,130.516,-17.793
u_engine.sample_q1_q\[0\]$_DFF_P_,u_engine.sample_q1_q,clk_core,fast,139.610,-8.698
u_engine.sample_q1_q\[10\]$_DFF_P_,u_engine.sample_q1_q,clk_core,fast,139.167,-9.142
u_engine.sample_q1_q\[11\]$_DFF_P_,u_engine.sample_q1_q,clk_core,fast,139.243,-9.065
u_engine.sample_q1_q\[1\]$_DFF_P_,u_engine.sample_q1_q,clk_core,fast,139.570,-8.738
u_engine.sample_q1_q\[2\]$_DFF_P_,u_engine.sample_q1_q,clk_core,fast,139.464,-8.844
u_engine.sample_q1_q\[3\]$_DFF_P_,u_engine.sample_q1_q,clk_core,fast,139.335,-8.974
u_engine.sample_q1_q\[4\]$_DFF_P_,u_engine.sample_q1_q,clk_core,fast,139.163,-9.145
u_engine.sample_q1_q\[5\]$_DFF_P_,u_engine.sample_q1_q,clk_core,fast,138.997,-9.312
u_engine.sample_q1_q\[6\]$_DFF_P_,u_engine.sample_q1_q,clk_core,fast,138.829,-9.479
u_engine.sample_q1_q\[7\]$_DFF_P_,u_engine.sample_q1_q,clk_core,fast,138.881,-9.428
u_engine.sample_q1_q\[8\]$_DFF_P_,u_engine.sample_q1_q,clk_core,fast,139.032,-9.276
u_engine.sample_q1_q\[9\]$_DFF_P_,u_engine.sample_q1_q,clk_core,fast,139.094,-9.215
u_engine.sample_sf_start_q$_DFF_P_,u_engine.sample_sf_start_q,clk_core,fast,130.477,-17.831
u_engine.sample_valid_q$_DFF_P_,u_engine.sample_valid_q,clk_core,fast,130.428,-17.881
u_regs.ar_addr_q\[10\]$_DFF_P_,u_regs.ar_addr_q,clk_axi,fast,150.392,-0.346
u_regs.ar_addr_q\[11\]$_DFF_P_,u_regs.ar_addr_q,clk_axi,fast,150.396,-0.342
u_regs.ar_addr_q\[2\]$_DFF_P_,u_regs.ar_addr_q,clk_axi,fast,146.538,-4.200
u_regs.ar_addr_q\[3\]$_DFF_P_,u_regs.ar_addr_q,clk_axi,fast,146.502,-4.236
u_regs.ar_addr_q\[4\]$_DFF_P_,u_regs.ar_addr_q,clk_axi,fast,146.524,-4.213
u_regs.ar_addr_q\[5\]$_DFF_P_,u_regs.ar_addr_q,clk_axi,fast,150.157,-0.581
u_regs.ar_addr_q\[6\]$_DFF_P_,u_regs.ar_addr_q,clk_axi,fast,150.096,-0.642
u_regs.ar_addr_q\[7\]$_DFF_P_,u_regs.ar_addr_q,clk_axi,fast,150.169,-0.568
u_regs.ar_addr_q\[8\]$_DFF_P_,u_regs.ar_addr_q,clk_axi,fast,150.111,-0.626
u_regs.ar_addr_q\[9\]$_DFF_P_,u_regs.ar_addr_q,clk_axi,fast,150.122,-0.616
u_regs.ar_valid_q$_DFF_P_,u_regs.ar_valid_q,clk_axi,fast,150.443,-0.295
u_regs.aw_addr_q\[10\]$_DFF_P_,u_regs.aw_addr_q,clk_axi,fast,149.985,-0.753
u_regs.aw_addr_q\[11\]$_DFF_P_,u_regs.aw_addr_q,clk_axi,fast,149.990,-0.747
u_regs.aw_addr_q\[2\]$_DFF_P_,u_regs.aw_addr_q,clk_axi,fast,146.082,-4.656
u_regs.aw_addr_q\[3\]$_DFF_P_,u_regs.aw_addr_q,clk_axi,fast,146.017,-4.721
u_regs.aw_addr_q\[4\]$_DFF_P_,u_regs.aw_addr_q,clk_axi,fast,146.667,-4.071
u_regs.aw_addr_q\[5\]$_DFF_P_,u_regs.aw_addr_q,clk_axi,fast,145.747,-4.990
u_regs.aw_addr_q\[6\]$_DFF_P_,u_regs.aw_addr_q,clk_axi,fast,145.863,-4.875
u_regs.aw_addr_q\[7\]$_DFF_P_,u_regs.aw_addr_q,clk_axi,fast,145.844,-4.894
u_regs.aw_addr_q\[8\]$_DFF_P_,u_regs.aw_addr_q,clk_axi,fast,146.493,-4.245
u_regs.aw_addr_q\[9\]$_DFF_P_,u_regs.aw_addr_q,clk_axi,fast,145.788,-4.950
u_regs.aw_valid_q$_DFF_P_,u_regs.aw_valid_q,clk_axi,fast,149.995,-0.743
u_regs.bresp_q\[0\]$_SDFFE_PP0P_,u_regs.bresp_q\[0\]$_SDFFE_PP0P_,clk_axi,fast,149.875,-0.862
u_regs.bresp_q\[1\]$_SDFFE_PP0P_,u_regs.bresp_q\[1\]$_SDFFE_PP0P_,clk_axi,fast,150.023,-0.715
u_regs.bvalid_q$_SDFF_PP0_,u_regs.bvalid_q$_SDFF_PP0_,clk_axi,fast,149.780,-0.958
u_regs.rdata_q\[0\]$_SDFF_PP0_,u_regs.rdata_q\[0\]$_SDFF_PP0_,clk_axi,fast,151.232,0.494
u_regs.rdata_q\[10\]$_SDFF_PP0_,u_regs.rdata_q\[10\]$_SDFF_PP0_,clk_axi,fast,151.163,0.425
u_regs.rdata_q\[11\]$_SDFF_PP0_,u_regs.rdata_q\[11\]$_SDFF_PP0_,clk_axi,fast,151.687,0.949
u_regs.rdata_q\[12\]$_SDFF_PP0_,u_regs.rdata_q\[12\]$_SDFF_PP0_,clk_axi,fast,151.617,0.880
u_regs.rdata_q\[13\]$_SDFF_PP0_,u_regs.rdata_q\[13\]$_SDFF_PP0_,clk_axi,fast,151.697,0.959
u_regs.rdata_q\[14\]$_SDFF_PP0_,u_regs.rdata_q\[14\]$_SDFF_PP0_,clk_axi,fast,151.550,0.812
u_regs.rdata_q\[15\]$_SDFF_PP0_,u_regs.rdata_q\[15\]$_SDFF_PP0_,clk_axi,fast,151.487,0.749
u_regs.rdata_q\[16\]$_SDFF_PP0_,u_regs.rdata_q\[16\]$_SDFF_PP0_,clk_axi,fast,151.341,0.603
u_regs.rdata_q\[17\]$_SDFF_PP0_,u_regs.rdata_q\[17\]$_SDFF_PP0_,clk_axi,fast,151.378,0.640
u_regs.rdata_q\[18\]$_SDFF_PP0_,u_regs.rdata_q\[18\]$_SDFF_PP0_,clk_axi,fast,151.248,0.510
u_regs.rdata_q\[19\]$_SDFF_PP0_,u_regs.rdata_q\[19\]$_SDFF_PP0_,clk_axi,fast,152.313,1.575
u_regs.rdata_q\[1\]$_SDFF_PP0_,u_regs.rdata_q\[1\]$_SDFF_PP0_,clk_axi,fast,151.299,0.561
u_regs.rdata_q\[20\]$_SDFF_PP0_,u_regs.rdata_q\[20\]$_SDFF_PP0_,clk_axi,fast,152.326,1.588
u_regs.rdata_q\[21\]$_SDFF_PP0_,u_regs.rdata_q\[21\]$_SDFF_PP0_,clk_axi,fast,152.259,1.521
u_regs.rdata_q\[22\]$_SDFF_PP0_,u_regs.rdata_q\[22\]$_SDFF_PP0_,clk_axi,fast,152.272,1.534
u_regs.rdata_q\[23\]$_SDFF_PP0_,u_regs.rdata_q\[23\]$_SDFF_PP0_,clk_axi,fast,152.271,1.534
u_regs.rdata_q\[24\]$_SDFF_PP0_,u_regs.rdata_q\[24\]$_SDFF_PP0_,clk_axi,fast,152.234,1.496
u_regs.rdata_q\[25\]$_SDFF_PP0_,u_regs.rdata_q\[25\]$_SDFF_PP0_,clk_axi,fast,152.055,1.317
u_regs.rdata_q\[26\]$_SDFF_PP0_,u_regs.rdata_q\[26\]$_SDFF_PP0_,clk_axi,fast,152.177,1.440
u_regs.rdata_q\[27\]$_SDFF_PP0_,u_regs.rdata_q\[27\]$_SDFF_PP0_,clk_axi,fast,152.077,1.340
u_regs.rdata_q\[28\]$_SDFF_PP0_,u_regs.rdata_q\[28\]$_SDFF_PP0_,clk_axi,fast,152.059,1.321
u_regs.rdata_q\[29\]$_SDFF_PP0_,u_regs.rdata_q\[29\]$_SDFF_PP0_,clk_axi,fast,152.038,1.300
u_regs.rdata_q\[2\]$_SDFF_PP0_,u_regs.rdata_q\[2\]$_SDFF_PP0_,clk_axi,fast,151.347,0.609
u_regs.rdata_q\[30\]$_SDFF_PP0_,u_regs.rdata_q\[30\]$_SDFF_PP0_,clk_axi,fast,151.863,1.125
u_regs.rdata_q\[31\]$_SDFF_PP0_,u_regs.rdata_q\[31\]$_SDFF_PP0_,clk_axi,fast,151.931,1.194
u_regs.rdata_q\[3\]$_SDFF_PP0_,u_regs.rdata_q\[3\]$_SDFF_PP0_,clk_axi,fast,151.360,0.623
u_regs.rdata_q\[4\]$_SDFF_PP0_,u_regs.rdata_q\[4\]$_SDFF_PP0_,clk_axi,fast,150.327,-0.411
u_regs.rdata_q\[5\]$_SDFF_PP0_,u_regs.rdata_q\[5\]$_SDFF_PP0_,clk_axi,fast,151.140,0.403
u_regs.rdata_q\[6\]$_SDFF_PP0_,u_regs.rdata_q\[6\]$_SDFF_PP0_,clk_axi,fast,151.638,0.900
u_regs.rdata_q\[7\]$_SDFF_PP0_,u_regs.rdata_q\[7\]$_SDFF_PP0_,clk_axi,fast,151.116,0.379
u_regs.rdata_q\[8\]$_SDFF_PP0_,u_regs.rdata_q\[8\]$_SDFF_PP0_,clk_axi,fast,150.261,-0.477
u_regs.rdata_q\[9\]$_SDFF_PP0_,u_regs.rdata_q\[9\]$_SDFF_PP0_,clk_axi,fast,151.174,0.436
u_regs.read_ready_q$_SDFF_PP0_,u_regs.read_ready_q$_SDFF_PP0_,clk_axi,fast,150.556,-0.182
u_regs.rresp_q\[0\]$_SDFF_PP0_,u_regs.rresp_q\[0\]$_SDFF_PP0_,clk_axi,fast,151.987,1.249
u_regs.rresp_q\[1\]$_SDFF_PP0_,u_regs.rresp_q\[1\]$_SDFF_PP0_,clk_axi,fast,152.028,1.290
u_regs.rvalid_q$_SDFF_PP0_,u_regs.rvalid_q$_SDFF_PP0_,clk_axi,fast,150.559,-0.179
u_regs.w_data_q\[0\]$_DFF_P_,u_regs.w_data_q,clk_axi,fast,146.159,-4.579
u_regs.w_data_q\[10\]$_DFF_P_,u_regs.w_data_q,clk_axi,fast,146.703,-4.035
u_regs.w_data_q\[11\]$_DFF_P_,u_regs.w_data_q,clk_axi,fast,146.494,-4.244
u_regs.w_data_q\[12\]$_DFF_P_,u_regs.w_data_q,clk_axi,fast,146.706,-4.032
u_regs.w_data_q\[13\]$_DFF_P_,u_regs.w_data_q,clk_axi,fast,146.689,-4.049
u_regs.w_data_q\[14\]$_DFF_P_,u_regs.w_data_q,clk_axi,fast,146.399,-4.339
u_regs.w_data_q\[15\]$_DFF_P_,u_regs.w_data_q,clk_axi,fast,146.497,-4.241
u_regs.w_data_q\[16\]$_DFF_P_,u_regs.w_data_q,clk_axi,fast,149.814,-0.923
u_regs.w_data_q\[17\]$_DFF_P_,u_regs.w_data_q,clk_axi,fast,146.777,-3.961
u_regs.w_data_q\[18\]$_DFF_P_,u_regs.w_data_q,clk_axi,fast,146.975,-3.763
u_regs.w_data_q\[19\]$_DFF_P_,u_regs.w_data_q,clk_axi,fast,150.142,-0.595
u_regs.w_data_q\[1\]$_DFF_P_,u_regs.w_data_q,clk_axi,fast,146.163,-4.575
u_regs.w_data_q\[20\]$_DFF_P_,u_regs.w_data_q,clk_axi,fast,146.989,-3.749
u_regs.w_data_q\[21\]$_DFF_P_,u_regs.w_data_q,clk_axi,fast,146.641,-4.096
u_regs.w_data_q\[22\]$_DFF_P_,u_regs.w_data_q,clk_axi,fast,150.230,-0.508
u_regs.w_data_q\[23\]$_DFF_P_,u_regs.w_data_q,clk_axi,fast,146.955,-3.783
u_regs.w_data_q\[24\]$_DFF_P_,u_regs.w_data_q,clk_axi,fast,150.137,-0.601
u_regs.w_data_q\[25\]$_DFF_P_,u_regs.w_data_q,clk_axi,fast,150.204,-0.534
u_regs.w_data_q\[26\]$_DFF_P_,u_regs.w_data_q,clk_axi,fast,150.175,-0.562
u_regs.w_data_q\[27\]$_DFF_P_,u_regs.w_data_q,clk_axi,fast,150.187,-0.551
u_regs.w_data_q\[28\]$_DFF_P_,u_regs.w_data_q,clk_axi,fast,150.145,-0.593
u_regs.w_data_q\[29\]$_DFF_P_,u_regs.w_data_q,clk_axi,fast,150.137,-0.601
u_regs.w_data_q\[2\]$_DFF_P_,u_regs.w_data_q,clk_axi,fast,146.321,-4.417
u_regs.w_data_q\[30\]$_DFF_P_,u_regs.w_data_q,clk_axi,fast,150.177,-0.561
u_regs.w_data_q\[31\]$_DFF_P_,u_regs.w_data_q,clk_axi,fast,150.046,-0.692
u_regs.w_data_q\[3\]$_DFF_P_,u_regs.w_data_q,clk_axi,fast,146.401,-4.337
u_regs.w_data_q\[4\]$_DFF_P_,u_regs.w_data_q,clk_axi,fast,146.099,-4.639
u_regs.w_data_q\[5\]$_DFF_P_,u_regs.w_data_q,clk_axi,fast,146.446,-4.292
u_regs.w_data_q\[6\]$_DFF_P_,u_regs.w_data_q,clk_axi,fast,146.522,-4.216
u_regs.w_data_q\[7\]$_DFF_P_,u_regs.w_data_q,clk_axi,fast,146.669,-4.069
u_regs.w_data_q\[8\]$_DFF_P_,u_regs.w_data_q,clk_axi,fast,146.469,-4.269
u_regs.w_data_q\[9\]$_DFF_P_,u_regs.w_data_q,clk_axi,fast,146.590,-4.148
u_regs.w_strb_q\[0\]$_DFF_P_,u_regs.w_strb_q,clk_axi,fast,149.797,-0.941
u_regs.w_strb_q\[1\]$_DFF_P_,u_regs.w_strb_q,clk_axi,fast,150.172,-0.566
u_regs.w_strb_q\[2\]$_DFF_P_,u_regs.w_strb_q,clk_axi,fast,150.220,-0.518
u_regs.w_strb_q\[3\]$_DFF_P_,u_regs.w_strb_q,clk_axi,fast,150.178,-0.560
u_regs.w_valid_q$_DFF_P_,u_regs.w_valid_q,clk_axi,fast,149.984,-0.753
u_regs.write_ready_q$_SDFF_PP0_,u_regs.write_ready_q$_SDFF_PP0_,clk_axi,fast,149.910,-0.828
u_stream_in.pin_data_q\[0\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.677,-18.631
u_stream_in.pin_data_q\[10\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.872,-18.436
u_stream_in.pin_data_q\[11\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.741,-18.567
u_stream_in.pin_data_q\[12\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.718,-18.590
u_stream_in.pin_data_q\[13\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.997,-18.311
u_stream_in.pin_data_q\[14\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.937,-18.372
u_stream_in.pin_data_q\[15\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.949,-18.359
u_stream_in.pin_data_q\[16\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.969,-18.340
u_stream_in.pin_data_q\[17\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.870,-18.439
u_stream_in.pin_data_q\[18\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.764,-18.545
u_stream_in.pin_data_q\[19\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.878,-18.431
u_stream_in.pin_data_q\[1\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.572,-18.736
u_stream_in.pin_data_q\[20\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.893,-18.416
u_stream_in.pin_data_q\[21\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.413,-18.896
u_stream_in.pin_data_q\[22\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.464,-18.844
u_stream_in.pin_data_q\[23\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.475,-18.834
u_stream_in.pin_data_q\[24\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.739,-18.570
u_stream_in.pin_data_q\[25\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.782,-18.526
u_stream_in.pin_data_q\[26\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.716,-18.592
u_stream_in.pin_data_q\[27\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.606,-18.702
u_stream_in.pin_data_q\[28\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.382,-18.926
u_stream_in.pin_data_q\[29\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.787,-18.522
u_stream_in.pin_data_q\[2\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.565,-18.743
u_stream_in.pin_data_q\[30\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.406,-18.903
u_stream_in.pin_data_q\[31\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.412,-18.896
u_stream_in.pin_data_q\[32\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.985,-18.323
u_stream_in.pin_data_q\[33\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.790,-18.518
u_stream_in.pin_data_q\[34\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.981,-18.327
u_stream_in.pin_data_q\[35\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.522,-18.787
u_stream_in.pin_data_q\[36\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.527,-18.781
u_stream_in.pin_data_q\[37\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.909,-18.399
u_stream_in.pin_data_q\[38\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.462,-18.846
u_stream_in.pin_data_q\[39\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.539,-18.769
u_stream_in.pin_data_q\[3\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.556,-18.752
u_stream_in.pin_data_q\[40\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.799,-18.509
u_stream_in.pin_data_q\[41\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.626,-18.682
u_stream_in.pin_data_q\[42\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,130.001,-18.307
u_stream_in.pin_data_q\[43\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.723,-18.585
u_stream_in.pin_data_q\[44\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,130.029,-18.279
u_stream_in.pin_data_q\[45\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.645,-18.663
u_stream_in.pin_data_q\[46\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.752,-18.556
u_stream_in.pin_data_q\[47\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.753,-18.555
u_stream_in.pin_data_q\[48\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.707,-18.601
u_stream_in.pin_data_q\[49\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.892,-18.416
u_stream_in.pin_data_q\[4\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.880,-18.428
u_stream_in.pin_data_q\[50\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.611,-18.697
u_stream_in.pin_data_q\[51\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.685,-18.623
u_stream_in.pin_data_q\[52\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.586,-18.723
u_stream_in.pin_data_q\[53\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.765,-18.543
u_stream_in.pin_data_q\[54\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.481,-18.827
u_stream_in.pin_data_q\[55\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.604,-18.705
u_stream_in.pin_data_q\[56\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.451,-18.857
u_stream_in.pin_data_q\[57\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.514,-18.794
u_stream_in.pin_data_q\[58\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.609,-18.699
u_stream_in.pin_data_q\[59\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.775,-18.534
u_stream_in.pin_data_q\[5\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.673,-18.635
u_stream_in.pin_data_q\[60\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,124.690,-23.618
u_stream_in.pin_data_q\[61\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,130.047,-18.262
u_stream_in.pin_data_q\[62\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,130.056,-18.252
u_stream_in.pin_data_q\[63\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,124.675,-23.633
u_stream_in.pin_data_q\[6\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.808,-18.501
u_stream_in.pin_data_q\[7\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.901,-18.407
u_stream_in.pin_data_q\[8\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,129.399,-18.909
u_stream_in.pin_data_q\[9\]$_DFF_P_,u_stream_in.pin_data_q,clk_core,fast,130.002,-18.306
u_stream_in.pin_last_q$_DFF_P_,u_stream_in.pin_last_q,clk_core,fast,130.084,-18.224
u_stream_in.pin_valid_q$_DFF_P_,u_stream_in.pin_valid_q,clk_core,fast,124.577,-23.731
u_stream_in.ready_q$_DFF_P_,u_stream_in.ready_q,clk_core,fast,129.537,-18.771
