register,master,kind,slack_ps,inputs,copies,clones,inputs_per_copy
extrap_predict_bin\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,247.9,98,4,extrap_predict_bin\[0\]_reg_clone1 extrap_predict_bin\[0\]_reg_clone2 extrap_predict_bin\[0\]_reg_clone3,24 25 24 25
extrap_predict_bin\[10\]_reg,SDFHx1_ASAP7_75t_L,datapath,226.1,98,4,extrap_predict_bin\[10\]_reg_clone1 extrap_predict_bin\[10\]_reg_clone2 extrap_predict_bin\[10\]_reg_clone3,24 25 24 25
extrap_predict_bin\[11\]_reg,SDFHx1_ASAP7_75t_L,datapath,235.0,194,7,extrap_predict_bin\[11\]_reg_clone1 extrap_predict_bin\[11\]_reg_clone2 extrap_predict_bin\[11\]_reg_clone3 extrap_predict_bin\[11\]_reg_clone4 extrap_predict_bin\[11\]_reg_clone5 extrap_predict_bin\[11\]_reg_clone6,27 28 28 27 28 28 28
extrap_predict_bin\[13\]_reg,SDFHx1_ASAP7_75t_L,datapath,320.8,50,2,extrap_predict_bin\[13\]_reg_clone1,25 25
extrap_predict_bin\[15\]_reg,SDFHx1_ASAP7_75t_L,datapath,244.5,98,4,extrap_predict_bin\[15\]_reg_clone1 extrap_predict_bin\[15\]_reg_clone2 extrap_predict_bin\[15\]_reg_clone3,24 25 24 25
extrap_predict_bin\[16\]_reg,SDFHx1_ASAP7_75t_L,datapath,245.8,194,7,extrap_predict_bin\[16\]_reg_clone1 extrap_predict_bin\[16\]_reg_clone2 extrap_predict_bin\[16\]_reg_clone3 extrap_predict_bin\[16\]_reg_clone4 extrap_predict_bin\[16\]_reg_clone5 extrap_predict_bin\[16\]_reg_clone6,27 28 28 27 28 28 28
extrap_predict_bin\[18\]_reg,SDFHx1_ASAP7_75t_L,datapath,326.4,50,2,extrap_predict_bin\[18\]_reg_clone1,25 25
extrap_predict_bin\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,182.3,194,7,extrap_predict_bin\[1\]_reg_clone1 extrap_predict_bin\[1\]_reg_clone2 extrap_predict_bin\[1\]_reg_clone3 extrap_predict_bin\[1\]_reg_clone4 extrap_predict_bin\[1\]_reg_clone5 extrap_predict_bin\[1\]_reg_clone6,27 28 28 27 28 28 28
extrap_predict_bin\[20\]_reg,SDFHx1_ASAP7_75t_L,datapath,294.1,98,4,extrap_predict_bin\[20\]_reg_clone1 extrap_predict_bin\[20\]_reg_clone2 extrap_predict_bin\[20\]_reg_clone3,24 25 24 25
extrap_predict_bin\[21\]_reg,SDFHx1_ASAP7_75t_L,datapath,227.6,194,7,extrap_predict_bin\[21\]_reg_clone1 extrap_predict_bin\[21\]_reg_clone2 extrap_predict_bin\[21\]_reg_clone3 extrap_predict_bin\[21\]_reg_clone4 extrap_predict_bin\[21\]_reg_clone5 extrap_predict_bin\[21\]_reg_clone6,27 28 28 27 28 28 28
extrap_predict_bin\[23\]_reg,SDFHx1_ASAP7_75t_L,datapath,345.5,50,2,extrap_predict_bin\[23\]_reg_clone1,25 25
extrap_predict_bin\[25\]_reg,SDFHx1_ASAP7_75t_L,datapath,111.6,98,4,extrap_predict_bin\[25\]_reg_clone1 extrap_predict_bin\[25\]_reg_clone2 extrap_predict_bin\[25\]_reg_clone3,24 25 24 25
extrap_predict_bin\[26\]_reg,SDFHx1_ASAP7_75t_L,datapath,187.6,194,7,extrap_predict_bin\[26\]_reg_clone1 extrap_predict_bin\[26\]_reg_clone2 extrap_predict_bin\[26\]_reg_clone3 extrap_predict_bin\[26\]_reg_clone4 extrap_predict_bin\[26\]_reg_clone5 extrap_predict_bin\[26\]_reg_clone6,27 28 28 27 28 28 28
extrap_predict_bin\[28\]_reg,SDFHx1_ASAP7_75t_L,datapath,266.6,50,2,extrap_predict_bin\[28\]_reg_clone1,25 25
extrap_predict_bin\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,218.9,50,2,extrap_predict_bin\[3\]_reg_clone1,25 25
extrap_predict_bin\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,216.4,98,4,extrap_predict_bin\[5\]_reg_clone1 extrap_predict_bin\[5\]_reg_clone2 extrap_predict_bin\[5\]_reg_clone3,24 25 24 25
extrap_predict_bin\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,173.1,194,7,extrap_predict_bin\[6\]_reg_clone1 extrap_predict_bin\[6\]_reg_clone2 extrap_predict_bin\[6\]_reg_clone3 extrap_predict_bin\[6\]_reg_clone4 extrap_predict_bin\[6\]_reg_clone5 extrap_predict_bin\[6\]_reg_clone6,27 28 28 27 28 28 28
extrap_predict_bin\[8\]_reg,SDFHx1_ASAP7_75t_L,datapath,237.5,50,2,extrap_predict_bin\[8\]_reg_clone1,25 25
extrap_predict_valid_reg,SDFHx1_ASAP7_75t_L,datapath,371.5,72,3,extrap_predict_valid_reg_clone1 extrap_predict_valid_reg_clone2,24 24 24
link_decode_eta\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,204.1,42,2,link_decode_eta\[1\]_reg_clone1,21 21
link_decode_eta\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,183.3,56,2,link_decode_eta\[2\]_reg_clone1,28 28
link_decode_eta\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,225.7,54,2,link_decode_eta\[3\]_reg_clone1,27 27
link_decode_eta\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,181.1,51,2,link_decode_eta\[4\]_reg_clone1,25 26
link_decode_eta\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,176.3,55,2,link_decode_eta\[5\]_reg_clone1,27 28
link_decode_eta\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,260.1,46,2,link_decode_eta\[6\]_reg_clone1,23 23
rst_link_n_reg,SDFHx1_ASAP7_75t_L,reset,265.0,215,1,,215
rst_refit_n_reg,SDFHx1_ASAP7_75t_L,reset,451.1,35,1,,35
rst_writer_n_reg,SDFHx1_ASAP7_75t_L,reset,194.8,224,1,,224
u_extrap.ftable_word_curv\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,188.9,64,2,u_extrap.ftable_word_curv\[0\]_reg_clone1,32 32
u_extrap.ftable_word_curv\[10\]_reg,SDFHx1_ASAP7_75t_L,datapath,156.8,65,3,u_extrap.ftable_word_curv\[10\]_reg_clone1 u_extrap.ftable_word_curv\[10\]_reg_clone2,21 22 22
u_extrap.ftable_word_curv\[11\]_reg,SDFHx1_ASAP7_75t_L,datapath,145.7,88,3,u_extrap.ftable_word_curv\[11\]_reg_clone1 u_extrap.ftable_word_curv\[11\]_reg_clone2,29 29 30
u_extrap.ftable_word_curv\[12\]_reg,SDFHx1_ASAP7_75t_L,datapath,174.2,128,4,u_extrap.ftable_word_curv\[12\]_reg_clone1 u_extrap.ftable_word_curv\[12\]_reg_clone2 u_extrap.ftable_word_curv\[12\]_reg_clone3,32 32 32 32
u_extrap.ftable_word_curv\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,175.5,79,3,u_extrap.ftable_word_curv\[1\]_reg_clone1 u_extrap.ftable_word_curv\[1\]_reg_clone2,26 26 27
u_extrap.ftable_word_curv\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,125.5,77,3,u_extrap.ftable_word_curv\[2\]_reg_clone1 u_extrap.ftable_word_curv\[2\]_reg_clone2,25 26 26
u_extrap.ftable_word_curv\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,140.4,65,3,u_extrap.ftable_word_curv\[3\]_reg_clone1 u_extrap.ftable_word_curv\[3\]_reg_clone2,21 22 22
u_extrap.ftable_word_curv\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,169.6,70,3,u_extrap.ftable_word_curv\[4\]_reg_clone1 u_extrap.ftable_word_curv\[4\]_reg_clone2,23 23 24
u_extrap.ftable_word_curv\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,162.1,65,3,u_extrap.ftable_word_curv\[5\]_reg_clone1 u_extrap.ftable_word_curv\[5\]_reg_clone2,21 22 22
u_extrap.ftable_word_curv\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,169.7,65,3,u_extrap.ftable_word_curv\[6\]_reg_clone1 u_extrap.ftable_word_curv\[6\]_reg_clone2,21 22 22
u_extrap.ftable_word_curv\[7\]_reg,SDFHx1_ASAP7_75t_L,datapath,146.8,65,3,u_extrap.ftable_word_curv\[7\]_reg_clone1 u_extrap.ftable_word_curv\[7\]_reg_clone2,21 22 22
u_extrap.ftable_word_curv\[8\]_reg,SDFHx1_ASAP7_75t_L,datapath,166.4,70,3,u_extrap.ftable_word_curv\[8\]_reg_clone1 u_extrap.ftable_word_curv\[8\]_reg_clone2,23 23 24
u_extrap.ftable_word_curv\[9\]_reg,SDFHx1_ASAP7_75t_L,datapath,180.1,65,3,u_extrap.ftable_word_curv\[9\]_reg_clone1 u_extrap.ftable_word_curv\[9\]_reg_clone2,21 22 22
u_extrap.ftable_word_k\[0\]\[9\]_reg,SDFHx1_ASAP7_75t_L,datapath,306.6,38,2,u_extrap.ftable_word_k\[0\]\[9\]_reg_clone1,19 19
u_extrap.ftable_word_k\[1\]\[9\]_reg,SDFHx1_ASAP7_75t_L,datapath,345.5,38,2,u_extrap.ftable_word_k\[1\]\[9\]_reg_clone1,19 19
u_extrap.ftable_word_k\[2\]\[9\]_reg,SDFHx1_ASAP7_75t_L,datapath,372.5,38,2,u_extrap.ftable_word_k\[2\]\[9\]_reg_clone1,19 19
u_extrap.ftable_word_k\[3\]\[9\]_reg,SDFHx1_ASAP7_75t_L,datapath,317.4,38,2,u_extrap.ftable_word_k\[3\]\[9\]_reg_clone1,19 19
u_extrap.ftable_word_k\[4\]\[9\]_reg,SDFHx1_ASAP7_75t_L,datapath,345.1,39,2,u_extrap.ftable_word_k\[4\]\[9\]_reg_clone1,19 20
u_extrap.ftable_word_k\[5\]\[9\]_reg,SDFHx1_ASAP7_75t_L,datapath,342.2,37,2,u_extrap.ftable_word_k\[5\]\[9\]_reg_clone1,18 19
u_link_rx.refit1_s8_coef1_write_reg,SDFHx1_ASAP7_75t_L,datapath,225.3,533,17,u_link_rx.refit1_s8_coef1_write_reg_clone1 u_link_rx.refit1_s8_coef1_write_reg_clone2 u_link_rx.refit1_s8_coef1_write_reg_clone3 u_link_rx.refit1_s8_coef1_write_reg_clone4 u_link_rx.refit1_s8_coef1_write_reg_clone5 u_link_rx.refit1_s8_coef1_write_reg_clone6 u_link_rx.refit1_s8_coef1_write_reg_clone7 u_link_rx.refit1_s8_coef1_write_reg_clone8 u_link_rx.refit1_s8_coef1_write_reg_clone9 u_link_rx.refit1_s8_coef1_write_reg_clone10 u_link_rx.refit1_s8_coef1_write_reg_clone11 u_link_rx.refit1_s8_coef1_write_reg_clone12 u_link_rx.refit1_s8_coef1_write_reg_clone13 u_link_rx.refit1_s8_coef1_write_reg_clone14 u_link_rx.refit1_s8_coef1_write_reg_clone15 u_link_rx.refit1_s8_coef1_write_reg_clone16,31 31 31 32 31 31 31 32 31 31 31 32 31 32 31 32 32
u_refit_chain.refit1.s1_hit_mask\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,276.4,96,3,u_refit_chain.refit1.s1_hit_mask\[0\]_reg_clone1 u_refit_chain.refit1.s1_hit_mask\[0\]_reg_clone2,32 32 32
u_refit_chain.refit1.s1_hit_mask\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,150.8,82,3,u_refit_chain.refit1.s1_hit_mask\[1\]_reg_clone1 u_refit_chain.refit1.s1_hit_mask\[1\]_reg_clone2,27 27 28
u_refit_chain.refit1.s1_hit_mask\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,216.6,90,3,u_refit_chain.refit1.s1_hit_mask\[2\]_reg_clone1 u_refit_chain.refit1.s1_hit_mask\[2\]_reg_clone2,30 30 30
u_refit_chain.refit1.s1_hit_mask\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,171.6,84,3,u_refit_chain.refit1.s1_hit_mask\[3\]_reg_clone1 u_refit_chain.refit1.s1_hit_mask\[3\]_reg_clone2,28 28 28
u_refit_chain.refit1.s1_hit_mask\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,196.7,83,3,u_refit_chain.refit1.s1_hit_mask\[4\]_reg_clone1 u_refit_chain.refit1.s1_hit_mask\[4\]_reg_clone2,27 28 28
u_refit_chain.refit1.s1_hit_mask\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,206.5,86,3,u_refit_chain.refit1.s1_hit_mask\[5\]_reg_clone1 u_refit_chain.refit1.s1_hit_mask\[5\]_reg_clone2,28 29 29
u_refit_chain.refit1.s2_valid_reg,SDFHx1_ASAP7_75t_L,datapath,67.0,165,6,u_refit_chain.refit1.s2_valid_reg_clone1 u_refit_chain.refit1.s2_valid_reg_clone2 u_refit_chain.refit1.s2_valid_reg_clone3 u_refit_chain.refit1.s2_valid_reg_clone4 u_refit_chain.refit1.s2_valid_reg_clone5,27 27 28 27 28 28
u_refit_chain.refit1.s3_dcurv\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,279.0,57,2,u_refit_chain.refit1.s3_dcurv\[0\]_reg_clone1,28 29
u_refit_chain.refit1.s3_dcurv\[10\]_reg,SDFHx1_ASAP7_75t_L,datapath,249.2,45,2,u_refit_chain.refit1.s3_dcurv\[10\]_reg_clone1,22 23
u_refit_chain.refit1.s3_dcurv\[11\]_reg,SDFHx1_ASAP7_75t_L,datapath,257.3,45,2,u_refit_chain.refit1.s3_dcurv\[11\]_reg_clone1,22 23
u_refit_chain.refit1.s3_dcurv\[12\]_reg,SDFHx1_ASAP7_75t_L,datapath,274.8,45,2,u_refit_chain.refit1.s3_dcurv\[12\]_reg_clone1,22 23
u_refit_chain.refit1.s3_dcurv\[13\]_reg,SDFHx1_ASAP7_75t_L,datapath,242.0,45,2,u_refit_chain.refit1.s3_dcurv\[13\]_reg_clone1,22 23
u_refit_chain.refit1.s3_dcurv\[14\]_reg,SDFHx1_ASAP7_75t_L,datapath,264.3,45,2,u_refit_chain.refit1.s3_dcurv\[14\]_reg_clone1,22 23
u_refit_chain.refit1.s3_dcurv\[15\]_reg,SDFHx1_ASAP7_75t_L,datapath,240.5,45,2,u_refit_chain.refit1.s3_dcurv\[15\]_reg_clone1,22 23
u_refit_chain.refit1.s3_dcurv\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,298.4,56,2,u_refit_chain.refit1.s3_dcurv\[1\]_reg_clone1,28 28
u_refit_chain.refit1.s3_dcurv\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,293.6,62,2,u_refit_chain.refit1.s3_dcurv\[2\]_reg_clone1,31 31
u_refit_chain.refit1.s3_dcurv\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,269.5,45,2,u_refit_chain.refit1.s3_dcurv\[3\]_reg_clone1,22 23
u_refit_chain.refit1.s3_dcurv\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,289.8,42,2,u_refit_chain.refit1.s3_dcurv\[4\]_reg_clone1,21 21
u_refit_chain.refit1.s3_dcurv\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,281.3,45,2,u_refit_chain.refit1.s3_dcurv\[5\]_reg_clone1,22 23
u_refit_chain.refit1.s3_dcurv\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,272.9,42,2,u_refit_chain.refit1.s3_dcurv\[6\]_reg_clone1,21 21
u_refit_chain.refit1.s3_dcurv\[7\]_reg,SDFHx1_ASAP7_75t_L,datapath,302.4,45,2,u_refit_chain.refit1.s3_dcurv\[7\]_reg_clone1,22 23
u_refit_chain.refit1.s3_dcurv\[8\]_reg,SDFHx1_ASAP7_75t_L,datapath,278.9,45,2,u_refit_chain.refit1.s3_dcurv\[8\]_reg_clone1,22 23
u_refit_chain.refit1.s3_dcurv\[9\]_reg,SDFHx1_ASAP7_75t_L,datapath,289.3,42,2,u_refit_chain.refit1.s3_dcurv\[9\]_reg_clone1,21 21
u_refit_chain.refit1.s4_dphi0\[15\]_reg,SDFHx1_ASAP7_75t_L,datapath,174.1,41,2,u_refit_chain.refit1.s4_dphi0\[15\]_reg_clone1,20 21
u_refit_chain.refit1.s4_valid_reg,SDFHx1_ASAP7_75t_L,datapath,56.8,163,6,u_refit_chain.refit1.s4_valid_reg_clone1 u_refit_chain.refit1.s4_valid_reg_clone2 u_refit_chain.refit1.s4_valid_reg_clone3 u_refit_chain.refit1.s4_valid_reg_clone4 u_refit_chain.refit1.s4_valid_reg_clone5,27 27 27 27 27 28
u_refit_chain.refit1.s5_valid_reg,SDFHx1_ASAP7_75t_L,datapath,376.4,51,2,u_refit_chain.refit1.s5_valid_reg_clone1,25 26
u_refit_chain.refit1.s5_weight\[0\]\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,125.0,43,2,u_refit_chain.refit1.s5_weight\[0\]\[6\]_reg_clone1,21 22
u_refit_chain.refit1.s5_weight\[0\]\[7\]_reg,SDFHx1_ASAP7_75t_L,datapath,137.4,33,2,u_refit_chain.refit1.s5_weight\[0\]\[7\]_reg_clone1,16 17
u_refit_chain.refit1.s5_weight\[1\]\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,100.8,45,2,u_refit_chain.refit1.s5_weight\[1\]\[6\]_reg_clone1,22 23
u_refit_chain.refit1.s5_weight\[2\]\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,130.3,45,2,u_refit_chain.refit1.s5_weight\[2\]\[6\]_reg_clone1,22 23
u_refit_chain.refit2.s1_mask\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,223.4,85,3,u_refit_chain.refit2.s1_mask\[0\]_reg_clone1 u_refit_chain.refit2.s1_mask\[0\]_reg_clone2,28 28 29
u_refit_chain.refit2.s1_mask\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,182.0,86,3,u_refit_chain.refit2.s1_mask\[1\]_reg_clone1 u_refit_chain.refit2.s1_mask\[1\]_reg_clone2,28 29 29
u_refit_chain.refit2.s1_mask\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,210.1,86,3,u_refit_chain.refit2.s1_mask\[2\]_reg_clone1 u_refit_chain.refit2.s1_mask\[2\]_reg_clone2,28 29 29
u_refit_chain.refit2.s1_mask\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,211.9,85,3,u_refit_chain.refit2.s1_mask\[3\]_reg_clone1 u_refit_chain.refit2.s1_mask\[3\]_reg_clone2,28 28 29
u_refit_chain.refit2.s1_mask\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,197.5,85,3,u_refit_chain.refit2.s1_mask\[4\]_reg_clone1 u_refit_chain.refit2.s1_mask\[4\]_reg_clone2,28 28 29
u_refit_chain.refit2.s1_mask\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,177.4,97,4,u_refit_chain.refit2.s1_mask\[5\]_reg_clone1 u_refit_chain.refit2.s1_mask\[5\]_reg_clone2 u_refit_chain.refit2.s1_mask\[5\]_reg_clone3,24 24 24 25
u_refit_chain.refit2.s2_valid_reg,SDFHx1_ASAP7_75t_L,datapath,31.1,168,6,u_refit_chain.refit2.s2_valid_reg_clone1 u_refit_chain.refit2.s2_valid_reg_clone2 u_refit_chain.refit2.s2_valid_reg_clone3 u_refit_chain.refit2.s2_valid_reg_clone4 u_refit_chain.refit2.s2_valid_reg_clone5,28 28 28 28 28 28
u_refit_chain.refit2.s3_dcurv\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,364.3,56,2,u_refit_chain.refit2.s3_dcurv\[0\]_reg_clone1,28 28
u_refit_chain.refit2.s3_dcurv\[10\]_reg,SDFHx1_ASAP7_75t_L,datapath,223.9,46,2,u_refit_chain.refit2.s3_dcurv\[10\]_reg_clone1,23 23
u_refit_chain.refit2.s3_dcurv\[11\]_reg,SDFHx1_ASAP7_75t_L,datapath,292.1,46,2,u_refit_chain.refit2.s3_dcurv\[11\]_reg_clone1,23 23
u_refit_chain.refit2.s3_dcurv\[12\]_reg,SDFHx1_ASAP7_75t_L,datapath,285.4,46,2,u_refit_chain.refit2.s3_dcurv\[12\]_reg_clone1,23 23
u_refit_chain.refit2.s3_dcurv\[13\]_reg,SDFHx1_ASAP7_75t_L,datapath,214.0,46,2,u_refit_chain.refit2.s3_dcurv\[13\]_reg_clone1,23 23
u_refit_chain.refit2.s3_dcurv\[14\]_reg,SDFHx1_ASAP7_75t_L,datapath,288.7,46,2,u_refit_chain.refit2.s3_dcurv\[14\]_reg_clone1,23 23
u_refit_chain.refit2.s3_dcurv\[15\]_reg,SDFHx1_ASAP7_75t_L,datapath,282.5,47,2,u_refit_chain.refit2.s3_dcurv\[15\]_reg_clone1,23 24
u_refit_chain.refit2.s3_dcurv\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,267.0,57,2,u_refit_chain.refit2.s3_dcurv\[1\]_reg_clone1,28 29
u_refit_chain.refit2.s3_dcurv\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,340.9,59,2,u_refit_chain.refit2.s3_dcurv\[2\]_reg_clone1,29 30
u_refit_chain.refit2.s3_dcurv\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,258.8,46,2,u_refit_chain.refit2.s3_dcurv\[3\]_reg_clone1,23 23
u_refit_chain.refit2.s3_dcurv\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,317.1,43,2,u_refit_chain.refit2.s3_dcurv\[4\]_reg_clone1,21 22
u_refit_chain.refit2.s3_dcurv\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,266.7,46,2,u_refit_chain.refit2.s3_dcurv\[5\]_reg_clone1,23 23
u_refit_chain.refit2.s3_dcurv\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,241.6,43,2,u_refit_chain.refit2.s3_dcurv\[6\]_reg_clone1,21 22
u_refit_chain.refit2.s3_dcurv\[7\]_reg,SDFHx1_ASAP7_75t_L,datapath,299.1,46,2,u_refit_chain.refit2.s3_dcurv\[7\]_reg_clone1,23 23
u_refit_chain.refit2.s3_dcurv\[8\]_reg,SDFHx1_ASAP7_75t_L,datapath,220.3,44,2,u_refit_chain.refit2.s3_dcurv\[8\]_reg_clone1,22 22
u_refit_chain.refit2.s3_dcurv\[9\]_reg,SDFHx1_ASAP7_75t_L,datapath,257.9,43,2,u_refit_chain.refit2.s3_dcurv\[9\]_reg_clone1,21 22
u_refit_chain.refit2.s4_dphi0\[15\]_reg,SDFHx1_ASAP7_75t_L,datapath,158.6,45,2,u_refit_chain.refit2.s4_dphi0\[15\]_reg_clone1,22 23
u_refit_chain.refit2.s4_valid_reg,SDFHx1_ASAP7_75t_L,datapath,96.9,156,5,u_refit_chain.refit2.s4_valid_reg_clone1 u_refit_chain.refit2.s4_valid_reg_clone2 u_refit_chain.refit2.s4_valid_reg_clone3 u_refit_chain.refit2.s4_valid_reg_clone4,31 31 31 31 32
u_refit_chain.refit2.s5_valid_reg,SDFHx1_ASAP7_75t_L,datapath,409.8,51,2,u_refit_chain.refit2.s5_valid_reg_clone1,25 26
u_refit_chain.refit2.s5_weight\[0\]\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,141.7,49,2,u_refit_chain.refit2.s5_weight\[0\]\[6\]_reg_clone1,24 25
u_refit_chain.refit2.s5_weight\[1\]\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,161.7,55,2,u_refit_chain.refit2.s5_weight\[1\]\[6\]_reg_clone1,27 28
u_refit_chain.refit2.s5_weight\[2\]\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,158.5,52,2,u_refit_chain.refit2.s5_weight\[2\]\[6\]_reg_clone1,26 26
u_refit_chain.refit2.s5_weight\[2\]\[7\]_reg,SDFHx1_ASAP7_75t_L,datapath,158.2,37,2,u_refit_chain.refit2.s5_weight\[2\]\[7\]_reg_clone1,18 19
u_road.candidate_half_reg,SDFHx1_ASAP7_75t_L,datapath,126.2,75,3,u_road.candidate_half_reg_clone1 u_road.candidate_half_reg_clone2,25 25 25
u_road.layer_road\[0\].u_bank.write_odd_reg,SDFHx1_ASAP7_75t_L,datapath,393.8,64,2,u_road.layer_road\[0\].u_bank.write_odd_reg_clone1,32 32
u_road.layer_road\[0\].u_select.slot_score_unit\[2\].phi_negative_reg,SDFHx1_ASAP7_75t_L,datapath,123.6,43,2,u_road.layer_road\[0\].u_select.slot_score_unit\[2\].phi_negative_reg_clone1,21 22
u_road.layer_road\[1\].u_bank.write_odd_reg,SDFHx1_ASAP7_75t_L,datapath,316.1,64,2,u_road.layer_road\[1\].u_bank.write_odd_reg_clone1,32 32
u_road.layer_road\[2\].u_bank.write_odd_reg,SDFHx1_ASAP7_75t_L,datapath,460.3,64,2,u_road.layer_road\[2\].u_bank.write_odd_reg_clone1,32 32
u_road.layer_road\[3\].u_bank.write_odd_reg,SDFHx1_ASAP7_75t_L,datapath,451.2,64,2,u_road.layer_road\[3\].u_bank.write_odd_reg_clone1,32 32
u_road.layer_road\[4\].u_bank.write_odd_reg,SDFHx1_ASAP7_75t_L,datapath,442.9,64,2,u_road.layer_road\[4\].u_bank.write_odd_reg_clone1,32 32
u_road.layer_road\[5\].u_bank.write_odd_reg,SDFHx1_ASAP7_75t_L,datapath,458.5,64,2,u_road.layer_road\[5\].u_bank.write_odd_reg_clone1,32 32
u_road.u_writer.bank\[0\].lane_pop\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,118.0,49,2,u_road.u_writer.bank\[0\].lane_pop\[0\]_reg_clone1,24 25
u_road.u_writer.bank\[0\].lane_pop\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,107.7,41,2,u_road.u_writer.bank\[0\].lane_pop\[1\]_reg_clone1,20 21
u_road.u_writer.bank\[0\].lane_pop\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,114.6,45,2,u_road.u_writer.bank\[0\].lane_pop\[2\]_reg_clone1,22 23
u_road.u_writer.bank\[0\].lane_pop\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,102.4,50,2,u_road.u_writer.bank\[0\].lane_pop\[3\]_reg_clone1,25 25
u_road.u_writer.bank\[0\].lane_pop\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,65.9,43,2,u_road.u_writer.bank\[0\].lane_pop\[4\]_reg_clone1,21 22
u_road.u_writer.bank\[0\].lane_pop\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,68.2,47,2,u_road.u_writer.bank\[0\].lane_pop\[5\]_reg_clone1,23 24
u_road.u_writer.bank\[0\].lane_pop\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,86.1,40,2,u_road.u_writer.bank\[0\].lane_pop\[6\]_reg_clone1,20 20
u_road.u_writer.bank\[0\].lane_pop\[7\]_reg,SDFHx1_ASAP7_75t_L,datapath,117.1,51,2,u_road.u_writer.bank\[0\].lane_pop\[7\]_reg_clone1,25 26
u_road.u_writer.bank\[0\].lane_queue\[0\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,24.3,68,3,u_road.u_writer.bank\[0\].lane_queue\[0\].stub_queue_read_reg_clone1 u_road.u_writer.bank\[0\].lane_queue\[0\].stub_queue_read_reg_clone2,22 23 23
u_road.u_writer.bank\[0\].lane_queue\[1\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,15.3,56,2,u_road.u_writer.bank\[0\].lane_queue\[1\].stub_queue_read_reg_clone1,28 28
u_road.u_writer.bank\[0\].lane_queue\[2\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-23.5,61,2,u_road.u_writer.bank\[0\].lane_queue\[2\].stub_queue_read_reg_clone1,30 31
u_road.u_writer.bank\[0\].lane_queue\[3\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,4.4,58,2,u_road.u_writer.bank\[0\].lane_queue\[3\].stub_queue_read_reg_clone1,29 29
u_road.u_writer.bank\[0\].lane_queue\[4\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-7.5,59,2,u_road.u_writer.bank\[0\].lane_queue\[4\].stub_queue_read_reg_clone1,29 30
u_road.u_writer.bank\[0\].lane_queue\[5\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-12.2,59,2,u_road.u_writer.bank\[0\].lane_queue\[5\].stub_queue_read_reg_clone1,29 30
u_road.u_writer.bank\[0\].lane_queue\[6\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,15.9,54,2,u_road.u_writer.bank\[0\].lane_queue\[6\].stub_queue_read_reg_clone1,27 27
u_road.u_writer.bank\[0\].lane_queue\[7\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-12.3,62,2,u_road.u_writer.bank\[0\].lane_queue\[7\].stub_queue_read_reg_clone1,31 31
u_road.u_writer.bank\[1\].lane_pop\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,105.3,48,2,u_road.u_writer.bank\[1\].lane_pop\[0\]_reg_clone1,24 24
u_road.u_writer.bank\[1\].lane_pop\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,55.3,46,2,u_road.u_writer.bank\[1\].lane_pop\[1\]_reg_clone1,23 23
u_road.u_writer.bank\[1\].lane_pop\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,103.0,40,2,u_road.u_writer.bank\[1\].lane_pop\[2\]_reg_clone1,20 20
u_road.u_writer.bank\[1\].lane_pop\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,70.1,45,2,u_road.u_writer.bank\[1\].lane_pop\[3\]_reg_clone1,22 23
u_road.u_writer.bank\[1\].lane_pop\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,132.3,44,2,u_road.u_writer.bank\[1\].lane_pop\[4\]_reg_clone1,22 22
u_road.u_writer.bank\[1\].lane_pop\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,103.2,47,2,u_road.u_writer.bank\[1\].lane_pop\[5\]_reg_clone1,23 24
u_road.u_writer.bank\[1\].lane_pop\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,89.1,50,2,u_road.u_writer.bank\[1\].lane_pop\[6\]_reg_clone1,25 25
u_road.u_writer.bank\[1\].lane_pop\[7\]_reg,SDFHx1_ASAP7_75t_L,datapath,128.2,39,2,u_road.u_writer.bank\[1\].lane_pop\[7\]_reg_clone1,19 20
u_road.u_writer.bank\[1\].lane_queue\[0\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,12.5,61,2,u_road.u_writer.bank\[1\].lane_queue\[0\].stub_queue_read_reg_clone1,30 31
u_road.u_writer.bank\[1\].lane_queue\[1\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-32.9,60,2,u_road.u_writer.bank\[1\].lane_queue\[1\].stub_queue_read_reg_clone1,30 30
u_road.u_writer.bank\[1\].lane_queue\[2\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-41.0,59,2,u_road.u_writer.bank\[1\].lane_queue\[2\].stub_queue_read_reg_clone1,29 30
u_road.u_writer.bank\[1\].lane_queue\[3\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-59.6,60,2,u_road.u_writer.bank\[1\].lane_queue\[3\].stub_queue_read_reg_clone1,30 30
u_road.u_writer.bank\[1\].lane_queue\[4\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-28.2,57,2,u_road.u_writer.bank\[1\].lane_queue\[4\].stub_queue_read_reg_clone1,28 29
u_road.u_writer.bank\[1\].lane_queue\[5\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-10.6,64,2,u_road.u_writer.bank\[1\].lane_queue\[5\].stub_queue_read_reg_clone1,32 32
u_road.u_writer.bank\[1\].lane_queue\[6\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-30.5,66,3,u_road.u_writer.bank\[1\].lane_queue\[6\].stub_queue_read_reg_clone1 u_road.u_writer.bank\[1\].lane_queue\[6\].stub_queue_read_reg_clone2,22 22 22
u_road.u_writer.bank\[1\].lane_queue\[7\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-32.7,51,2,u_road.u_writer.bank\[1\].lane_queue\[7\].stub_queue_read_reg_clone1,25 26
u_road.u_writer.bank\[2\].lane_pop\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,121.3,43,2,u_road.u_writer.bank\[2\].lane_pop\[0\]_reg_clone1,21 22
u_road.u_writer.bank\[2\].lane_pop\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,202.2,47,2,u_road.u_writer.bank\[2\].lane_pop\[1\]_reg_clone1,23 24
u_road.u_writer.bank\[2\].lane_pop\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,125.0,44,2,u_road.u_writer.bank\[2\].lane_pop\[2\]_reg_clone1,22 22
u_road.u_writer.bank\[2\].lane_pop\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,148.9,47,2,u_road.u_writer.bank\[2\].lane_pop\[3\]_reg_clone1,23 24
u_road.u_writer.bank\[2\].lane_pop\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,109.7,40,2,u_road.u_writer.bank\[2\].lane_pop\[4\]_reg_clone1,20 20
u_road.u_writer.bank\[2\].lane_pop\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,151.8,41,2,u_road.u_writer.bank\[2\].lane_pop\[5\]_reg_clone1,20 21
u_road.u_writer.bank\[2\].lane_pop\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,184.0,48,2,u_road.u_writer.bank\[2\].lane_pop\[6\]_reg_clone1,24 24
u_road.u_writer.bank\[2\].lane_pop\[7\]_reg,SDFHx1_ASAP7_75t_L,datapath,187.4,51,2,u_road.u_writer.bank\[2\].lane_pop\[7\]_reg_clone1,25 26
u_road.u_writer.bank\[2\].lane_queue\[0\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,63.3,58,2,u_road.u_writer.bank\[2\].lane_queue\[0\].stub_queue_read_reg_clone1,29 29
u_road.u_writer.bank\[2\].lane_queue\[1\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,33.4,62,2,u_road.u_writer.bank\[2\].lane_queue\[1\].stub_queue_read_reg_clone1,31 31
u_road.u_writer.bank\[2\].lane_queue\[2\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,65.0,57,2,u_road.u_writer.bank\[2\].lane_queue\[2\].stub_queue_read_reg_clone1,28 29
u_road.u_writer.bank\[2\].lane_queue\[3\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,76.2,60,2,u_road.u_writer.bank\[2\].lane_queue\[3\].stub_queue_read_reg_clone1,30 30
u_road.u_writer.bank\[2\].lane_queue\[4\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,79.4,53,2,u_road.u_writer.bank\[2\].lane_queue\[4\].stub_queue_read_reg_clone1,26 27
u_road.u_writer.bank\[2\].lane_queue\[5\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,43.4,54,2,u_road.u_writer.bank\[2\].lane_queue\[5\].stub_queue_read_reg_clone1,27 27
u_road.u_writer.bank\[2\].lane_queue\[6\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,69.3,63,2,u_road.u_writer.bank\[2\].lane_queue\[6\].stub_queue_read_reg_clone1,31 32
u_road.u_writer.bank\[2\].lane_queue\[7\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,62.4,68,3,u_road.u_writer.bank\[2\].lane_queue\[7\].stub_queue_read_reg_clone1 u_road.u_writer.bank\[2\].lane_queue\[7\].stub_queue_read_reg_clone2,22 23 23
u_road.u_writer.bank\[3\].lane_pop\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,172.8,43,2,u_road.u_writer.bank\[3\].lane_pop\[0\]_reg_clone1,21 22
u_road.u_writer.bank\[3\].lane_pop\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,133.9,48,2,u_road.u_writer.bank\[3\].lane_pop\[1\]_reg_clone1,24 24
u_road.u_writer.bank\[3\].lane_pop\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,135.0,48,2,u_road.u_writer.bank\[3\].lane_pop\[2\]_reg_clone1,24 24
u_road.u_writer.bank\[3\].lane_pop\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,178.9,51,2,u_road.u_writer.bank\[3\].lane_pop\[3\]_reg_clone1,25 26
u_road.u_writer.bank\[3\].lane_pop\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,138.1,47,2,u_road.u_writer.bank\[3\].lane_pop\[4\]_reg_clone1,23 24
u_road.u_writer.bank\[3\].lane_pop\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,122.9,48,2,u_road.u_writer.bank\[3\].lane_pop\[5\]_reg_clone1,24 24
u_road.u_writer.bank\[3\].lane_pop\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,144.9,48,2,u_road.u_writer.bank\[3\].lane_pop\[6\]_reg_clone1,24 24
u_road.u_writer.bank\[3\].lane_pop\[7\]_reg,SDFHx1_ASAP7_75t_L,datapath,109.1,48,2,u_road.u_writer.bank\[3\].lane_pop\[7\]_reg_clone1,24 24
u_road.u_writer.bank\[3\].lane_queue\[0\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,26.5,55,2,u_road.u_writer.bank\[3\].lane_queue\[0\].stub_queue_read_reg_clone1,27 28
u_road.u_writer.bank\[3\].lane_queue\[1\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,23.1,62,2,u_road.u_writer.bank\[3\].lane_queue\[1\].stub_queue_read_reg_clone1,31 31
u_road.u_writer.bank\[3\].lane_queue\[2\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,42.0,59,2,u_road.u_writer.bank\[3\].lane_queue\[2\].stub_queue_read_reg_clone1,29 30
u_road.u_writer.bank\[3\].lane_queue\[3\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,36.2,67,3,u_road.u_writer.bank\[3\].lane_queue\[3\].stub_queue_read_reg_clone1 u_road.u_writer.bank\[3\].lane_queue\[3\].stub_queue_read_reg_clone2,22 22 23
u_road.u_writer.bank\[3\].lane_queue\[4\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,29.8,59,2,u_road.u_writer.bank\[3\].lane_queue\[4\].stub_queue_read_reg_clone1,29 30
u_road.u_writer.bank\[3\].lane_queue\[5\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,29.4,60,2,u_road.u_writer.bank\[3\].lane_queue\[5\].stub_queue_read_reg_clone1,30 30
u_road.u_writer.bank\[3\].lane_queue\[6\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,27.6,63,2,u_road.u_writer.bank\[3\].lane_queue\[6\].stub_queue_read_reg_clone1,31 32
u_road.u_writer.bank\[3\].lane_queue\[7\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,27.7,60,2,u_road.u_writer.bank\[3\].lane_queue\[7\].stub_queue_read_reg_clone1,30 30
u_road.u_writer.bank\[4\].lane_pop\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,113.8,52,2,u_road.u_writer.bank\[4\].lane_pop\[0\]_reg_clone1,26 26
u_road.u_writer.bank\[4\].lane_pop\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,109.3,43,2,u_road.u_writer.bank\[4\].lane_pop\[1\]_reg_clone1,21 22
u_road.u_writer.bank\[4\].lane_pop\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,170.4,44,2,u_road.u_writer.bank\[4\].lane_pop\[2\]_reg_clone1,22 22
u_road.u_writer.bank\[4\].lane_pop\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,149.9,48,2,u_road.u_writer.bank\[4\].lane_pop\[3\]_reg_clone1,24 24
u_road.u_writer.bank\[4\].lane_pop\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,136.0,46,2,u_road.u_writer.bank\[4\].lane_pop\[4\]_reg_clone1,23 23
u_road.u_writer.bank\[4\].lane_pop\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,117.3,42,2,u_road.u_writer.bank\[4\].lane_pop\[5\]_reg_clone1,21 21
u_road.u_writer.bank\[4\].lane_pop\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,192.3,47,2,u_road.u_writer.bank\[4\].lane_pop\[6\]_reg_clone1,23 24
u_road.u_writer.bank\[4\].lane_pop\[7\]_reg,SDFHx1_ASAP7_75t_L,datapath,98.2,39,2,u_road.u_writer.bank\[4\].lane_pop\[7\]_reg_clone1,19 20
u_road.u_writer.bank\[4\].lane_queue\[0\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,14.2,66,3,u_road.u_writer.bank\[4\].lane_queue\[0\].stub_queue_read_reg_clone1 u_road.u_writer.bank\[4\].lane_queue\[0\].stub_queue_read_reg_clone2,22 22 22
u_road.u_writer.bank\[4\].lane_queue\[1\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,34.1,58,2,u_road.u_writer.bank\[4\].lane_queue\[1\].stub_queue_read_reg_clone1,29 29
u_road.u_writer.bank\[4\].lane_queue\[2\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,18.7,60,2,u_road.u_writer.bank\[4\].lane_queue\[2\].stub_queue_read_reg_clone1,30 30
u_road.u_writer.bank\[4\].lane_queue\[3\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,26.2,60,2,u_road.u_writer.bank\[4\].lane_queue\[3\].stub_queue_read_reg_clone1,30 30
u_road.u_writer.bank\[4\].lane_queue\[4\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,6.6,62,2,u_road.u_writer.bank\[4\].lane_queue\[4\].stub_queue_read_reg_clone1,31 31
u_road.u_writer.bank\[4\].lane_queue\[5\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-6.2,54,2,u_road.u_writer.bank\[4\].lane_queue\[5\].stub_queue_read_reg_clone1,27 27
u_road.u_writer.bank\[4\].lane_queue\[6\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,17.1,63,2,u_road.u_writer.bank\[4\].lane_queue\[6\].stub_queue_read_reg_clone1,31 32
u_road.u_writer.bank\[4\].lane_queue\[7\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-10.1,52,2,u_road.u_writer.bank\[4\].lane_queue\[7\].stub_queue_read_reg_clone1,26 26
u_road.u_writer.bank\[5\].lane_pop\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,180.5,50,2,u_road.u_writer.bank\[5\].lane_pop\[0\]_reg_clone1,25 25
u_road.u_writer.bank\[5\].lane_pop\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,158.5,52,2,u_road.u_writer.bank\[5\].lane_pop\[1\]_reg_clone1,26 26
u_road.u_writer.bank\[5\].lane_pop\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,95.9,48,2,u_road.u_writer.bank\[5\].lane_pop\[2\]_reg_clone1,24 24
u_road.u_writer.bank\[5\].lane_pop\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,138.3,49,2,u_road.u_writer.bank\[5\].lane_pop\[3\]_reg_clone1,24 25
u_road.u_writer.bank\[5\].lane_pop\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,142.9,51,2,u_road.u_writer.bank\[5\].lane_pop\[4\]_reg_clone1,25 26
u_road.u_writer.bank\[5\].lane_pop\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,101.6,46,2,u_road.u_writer.bank\[5\].lane_pop\[5\]_reg_clone1,23 23
u_road.u_writer.bank\[5\].lane_pop\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,135.9,51,2,u_road.u_writer.bank\[5\].lane_pop\[6\]_reg_clone1,25 26
u_road.u_writer.bank\[5\].lane_pop\[7\]_reg,SDFHx1_ASAP7_75t_L,datapath,143.1,54,2,u_road.u_writer.bank\[5\].lane_pop\[7\]_reg_clone1,27 27
u_road.u_writer.bank\[5\].lane_queue\[0\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,24.8,67,3,u_road.u_writer.bank\[5\].lane_queue\[0\].stub_queue_read_reg_clone1 u_road.u_writer.bank\[5\].lane_queue\[0\].stub_queue_read_reg_clone2,22 22 23
u_road.u_writer.bank\[5\].lane_queue\[1\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,33.8,64,2,u_road.u_writer.bank\[5\].lane_queue\[1\].stub_queue_read_reg_clone1,32 32
u_road.u_writer.bank\[5\].lane_queue\[2\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,3.3,65,3,u_road.u_writer.bank\[5\].lane_queue\[2\].stub_queue_read_reg_clone1 u_road.u_writer.bank\[5\].lane_queue\[2\].stub_queue_read_reg_clone2,21 22 22
u_road.u_writer.bank\[5\].lane_queue\[3\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,12.0,64,2,u_road.u_writer.bank\[5\].lane_queue\[3\].stub_queue_read_reg_clone1,32 32
u_road.u_writer.bank\[5\].lane_queue\[4\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,28.0,65,3,u_road.u_writer.bank\[5\].lane_queue\[4\].stub_queue_read_reg_clone1 u_road.u_writer.bank\[5\].lane_queue\[4\].stub_queue_read_reg_clone2,21 22 22
u_road.u_writer.bank\[5\].lane_queue\[5\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,3.4,58,2,u_road.u_writer.bank\[5\].lane_queue\[5\].stub_queue_read_reg_clone1,29 29
u_road.u_writer.bank\[5\].lane_queue\[6\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,32.7,65,3,u_road.u_writer.bank\[5\].lane_queue\[6\].stub_queue_read_reg_clone1 u_road.u_writer.bank\[5\].lane_queue\[6\].stub_queue_read_reg_clone2,21 22 22
u_road.u_writer.bank\[5\].lane_queue\[7\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,0.1,67,3,u_road.u_writer.bank\[5\].lane_queue\[7\].stub_queue_read_reg_clone1 u_road.u_writer.bank\[5\].lane_queue\[7\].stub_queue_read_reg_clone2,22 22 23
u_road.u_writer.stub_binned_half_reg,SDFHx1_ASAP7_75t_L,datapath,214.8,146,5,u_road.u_writer.stub_binned_half_reg_clone1 u_road.u_writer.stub_binned_half_reg_clone2 u_road.u_writer.stub_binned_half_reg_clone3 u_road.u_writer.stub_binned_half_reg_clone4,29 29 29 29 30
u_road.u_writer.stub_port_sof_reg,SDFHx1_ASAP7_75t_L,datapath,172.6,41,2,u_road.u_writer.stub_port_sof_reg_clone1,20 21
extrap_predict_valid_reg,SDFHx1_ASAP7_75t_L,datapath,394.3,36,2,extrap_predict_valid_reg_clone3,18 18
u_refit_chain.refit2.s4_valid_reg_clone4,SDFHx1_ASAP7_75t_L,datapath,43.1,33,2,u_refit_chain.refit2.s4_valid_reg_clone5,16 17
u_road.bank_check_valid_reg,SDFHx1_ASAP7_75t_L,datapath,163.6,33,2,u_road.bank_check_valid_reg_clone1,16 17
