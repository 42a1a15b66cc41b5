register,master,kind,slack_ps,inputs,copies,clones,inputs_per_copy
extrap_predict_bin\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,231.2,98,4,extrap_predict_bin\[0\]_reg_clone1 extrap_predict_bin\[0\]_reg_clone2 extrap_predict_bin\[0\]_reg_clone3,24 25 24 25
extrap_predict_bin\[10\]_reg,SDFHx1_ASAP7_75t_L,datapath,241.9,98,4,extrap_predict_bin\[10\]_reg_clone1 extrap_predict_bin\[10\]_reg_clone2 extrap_predict_bin\[10\]_reg_clone3,24 25 24 25
extrap_predict_bin\[11\]_reg,SDFHx1_ASAP7_75t_L,datapath,198.2,194,7,extrap_predict_bin\[11\]_reg_clone1 extrap_predict_bin\[11\]_reg_clone2 extrap_predict_bin\[11\]_reg_clone3 extrap_predict_bin\[11\]_reg_clone4 extrap_predict_bin\[11\]_reg_clone5 extrap_predict_bin\[11\]_reg_clone6,27 28 28 27 28 28 28
extrap_predict_bin\[13\]_reg,SDFHx1_ASAP7_75t_L,datapath,333.8,50,2,extrap_predict_bin\[13\]_reg_clone1,25 25
extrap_predict_bin\[15\]_reg,SDFHx1_ASAP7_75t_L,datapath,280.6,98,4,extrap_predict_bin\[15\]_reg_clone1 extrap_predict_bin\[15\]_reg_clone2 extrap_predict_bin\[15\]_reg_clone3,24 25 24 25
extrap_predict_bin\[16\]_reg,SDFHx1_ASAP7_75t_L,datapath,181.8,194,7,extrap_predict_bin\[16\]_reg_clone1 extrap_predict_bin\[16\]_reg_clone2 extrap_predict_bin\[16\]_reg_clone3 extrap_predict_bin\[16\]_reg_clone4 extrap_predict_bin\[16\]_reg_clone5 extrap_predict_bin\[16\]_reg_clone6,27 28 28 27 28 28 28
extrap_predict_bin\[18\]_reg,SDFHx1_ASAP7_75t_L,datapath,388.1,50,2,extrap_predict_bin\[18\]_reg_clone1,25 25
extrap_predict_bin\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,271.3,194,7,extrap_predict_bin\[1\]_reg_clone1 extrap_predict_bin\[1\]_reg_clone2 extrap_predict_bin\[1\]_reg_clone3 extrap_predict_bin\[1\]_reg_clone4 extrap_predict_bin\[1\]_reg_clone5 extrap_predict_bin\[1\]_reg_clone6,27 28 28 27 28 28 28
extrap_predict_bin\[20\]_reg,SDFHx1_ASAP7_75t_L,datapath,165.2,98,4,extrap_predict_bin\[20\]_reg_clone1 extrap_predict_bin\[20\]_reg_clone2 extrap_predict_bin\[20\]_reg_clone3,24 25 24 25
extrap_predict_bin\[21\]_reg,SDFHx1_ASAP7_75t_L,datapath,162.0,194,7,extrap_predict_bin\[21\]_reg_clone1 extrap_predict_bin\[21\]_reg_clone2 extrap_predict_bin\[21\]_reg_clone3 extrap_predict_bin\[21\]_reg_clone4 extrap_predict_bin\[21\]_reg_clone5 extrap_predict_bin\[21\]_reg_clone6,27 28 28 27 28 28 28
extrap_predict_bin\[23\]_reg,SDFHx1_ASAP7_75t_L,datapath,295.6,50,2,extrap_predict_bin\[23\]_reg_clone1,25 25
extrap_predict_bin\[25\]_reg,SDFHx1_ASAP7_75t_L,datapath,179.6,98,4,extrap_predict_bin\[25\]_reg_clone1 extrap_predict_bin\[25\]_reg_clone2 extrap_predict_bin\[25\]_reg_clone3,24 25 24 25
extrap_predict_bin\[26\]_reg,SDFHx1_ASAP7_75t_L,datapath,231.3,194,7,extrap_predict_bin\[26\]_reg_clone1 extrap_predict_bin\[26\]_reg_clone2 extrap_predict_bin\[26\]_reg_clone3 extrap_predict_bin\[26\]_reg_clone4 extrap_predict_bin\[26\]_reg_clone5 extrap_predict_bin\[26\]_reg_clone6,27 28 28 27 28 28 28
extrap_predict_bin\[28\]_reg,SDFHx1_ASAP7_75t_L,datapath,289.1,50,2,extrap_predict_bin\[28\]_reg_clone1,25 25
extrap_predict_bin\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,364.5,50,2,extrap_predict_bin\[3\]_reg_clone1,25 25
extrap_predict_bin\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,135.7,98,4,extrap_predict_bin\[5\]_reg_clone1 extrap_predict_bin\[5\]_reg_clone2 extrap_predict_bin\[5\]_reg_clone3,24 25 24 25
extrap_predict_bin\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,212.6,194,7,extrap_predict_bin\[6\]_reg_clone1 extrap_predict_bin\[6\]_reg_clone2 extrap_predict_bin\[6\]_reg_clone3 extrap_predict_bin\[6\]_reg_clone4 extrap_predict_bin\[6\]_reg_clone5 extrap_predict_bin\[6\]_reg_clone6,27 28 28 27 28 28 28
extrap_predict_bin\[8\]_reg,SDFHx1_ASAP7_75t_L,datapath,343.0,50,2,extrap_predict_bin\[8\]_reg_clone1,25 25
extrap_predict_valid_reg,SDFHx1_ASAP7_75t_L,datapath,283.7,72,3,extrap_predict_valid_reg_clone1 extrap_predict_valid_reg_clone2,24 24 24
link_decode_eta\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,207.3,41,2,link_decode_eta\[1\]_reg_clone1,20 21
link_decode_eta\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,215.0,45,2,link_decode_eta\[2\]_reg_clone1,22 23
link_decode_eta\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,206.9,47,2,link_decode_eta\[3\]_reg_clone1,23 24
link_decode_eta\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,239.6,45,2,link_decode_eta\[4\]_reg_clone1,22 23
link_decode_eta\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,226.8,49,2,link_decode_eta\[5\]_reg_clone1,24 25
link_decode_eta\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,156.1,41,2,link_decode_eta\[6\]_reg_clone1,20 21
rst_link_n_reg,SDFHx1_ASAP7_75t_L,reset,377.3,215,1,,215
rst_refit_n_reg,SDFHx1_ASAP7_75t_L,reset,538.1,35,1,,35
rst_writer_n_reg,SDFHx1_ASAP7_75t_L,reset,156.1,218,1,,218
u_extrap.ftable_word_curv\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,167.2,64,2,u_extrap.ftable_word_curv\[0\]_reg_clone1,32 32
u_extrap.ftable_word_curv\[10\]_reg,SDFHx1_ASAP7_75t_L,datapath,138.3,65,3,u_extrap.ftable_word_curv\[10\]_reg_clone1 u_extrap.ftable_word_curv\[10\]_reg_clone2,21 22 22
u_extrap.ftable_word_curv\[11\]_reg,SDFHx1_ASAP7_75t_L,datapath,117.2,94,3,u_extrap.ftable_word_curv\[11\]_reg_clone1 u_extrap.ftable_word_curv\[11\]_reg_clone2,31 31 32
u_extrap.ftable_word_curv\[12\]_reg,SDFHx1_ASAP7_75t_L,datapath,168.6,129,5,u_extrap.ftable_word_curv\[12\]_reg_clone1 u_extrap.ftable_word_curv\[12\]_reg_clone2 u_extrap.ftable_word_curv\[12\]_reg_clone3 u_extrap.ftable_word_curv\[12\]_reg_clone4,25 26 26 26 26
u_extrap.ftable_word_curv\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,136.3,79,3,u_extrap.ftable_word_curv\[1\]_reg_clone1 u_extrap.ftable_word_curv\[1\]_reg_clone2,26 26 27
u_extrap.ftable_word_curv\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,158.1,77,3,u_extrap.ftable_word_curv\[2\]_reg_clone1 u_extrap.ftable_word_curv\[2\]_reg_clone2,25 26 26
u_extrap.ftable_word_curv\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,147.8,65,3,u_extrap.ftable_word_curv\[3\]_reg_clone1 u_extrap.ftable_word_curv\[3\]_reg_clone2,21 22 22
u_extrap.ftable_word_curv\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,177.1,65,3,u_extrap.ftable_word_curv\[4\]_reg_clone1 u_extrap.ftable_word_curv\[4\]_reg_clone2,21 22 22
u_extrap.ftable_word_curv\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,113.0,65,3,u_extrap.ftable_word_curv\[5\]_reg_clone1 u_extrap.ftable_word_curv\[5\]_reg_clone2,21 22 22
u_extrap.ftable_word_curv\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,150.8,70,3,u_extrap.ftable_word_curv\[6\]_reg_clone1 u_extrap.ftable_word_curv\[6\]_reg_clone2,23 23 24
u_extrap.ftable_word_curv\[7\]_reg,SDFHx1_ASAP7_75t_L,datapath,144.0,70,3,u_extrap.ftable_word_curv\[7\]_reg_clone1 u_extrap.ftable_word_curv\[7\]_reg_clone2,23 23 24
u_extrap.ftable_word_curv\[8\]_reg,SDFHx1_ASAP7_75t_L,datapath,127.3,70,3,u_extrap.ftable_word_curv\[8\]_reg_clone1 u_extrap.ftable_word_curv\[8\]_reg_clone2,23 23 24
u_extrap.ftable_word_curv\[9\]_reg,SDFHx1_ASAP7_75t_L,datapath,144.2,65,3,u_extrap.ftable_word_curv\[9\]_reg_clone1 u_extrap.ftable_word_curv\[9\]_reg_clone2,21 22 22
u_extrap.ftable_word_k\[0\]\[9\]_reg,SDFHx1_ASAP7_75t_L,datapath,375.7,38,2,u_extrap.ftable_word_k\[0\]\[9\]_reg_clone1,19 19
u_extrap.ftable_word_k\[1\]\[9\]_reg,SDFHx1_ASAP7_75t_L,datapath,368.3,38,2,u_extrap.ftable_word_k\[1\]\[9\]_reg_clone1,19 19
u_extrap.ftable_word_k\[2\]\[9\]_reg,SDFHx1_ASAP7_75t_L,datapath,337.5,38,2,u_extrap.ftable_word_k\[2\]\[9\]_reg_clone1,19 19
u_extrap.ftable_word_k\[3\]\[9\]_reg,SDFHx1_ASAP7_75t_L,datapath,341.4,38,2,u_extrap.ftable_word_k\[3\]\[9\]_reg_clone1,19 19
u_extrap.ftable_word_k\[4\]\[9\]_reg,SDFHx1_ASAP7_75t_L,datapath,280.3,38,2,u_extrap.ftable_word_k\[4\]\[9\]_reg_clone1,19 19
u_extrap.ftable_word_k\[5\]\[9\]_reg,SDFHx1_ASAP7_75t_L,datapath,293.4,37,2,u_extrap.ftable_word_k\[5\]\[9\]_reg_clone1,18 19
u_link_rx.refit1_s8_coef1_write_reg,SDFHx1_ASAP7_75t_L,datapath,271.5,533,17,u_link_rx.refit1_s8_coef1_write_reg_clone1 u_link_rx.refit1_s8_coef1_write_reg_clone2 u_link_rx.refit1_s8_coef1_write_reg_clone3 u_link_rx.refit1_s8_coef1_write_reg_clone4 u_link_rx.refit1_s8_coef1_write_reg_clone5 u_link_rx.refit1_s8_coef1_write_reg_clone6 u_link_rx.refit1_s8_coef1_write_reg_clone7 u_link_rx.refit1_s8_coef1_write_reg_clone8 u_link_rx.refit1_s8_coef1_write_reg_clone9 u_link_rx.refit1_s8_coef1_write_reg_clone10 u_link_rx.refit1_s8_coef1_write_reg_clone11 u_link_rx.refit1_s8_coef1_write_reg_clone12 u_link_rx.refit1_s8_coef1_write_reg_clone13 u_link_rx.refit1_s8_coef1_write_reg_clone14 u_link_rx.refit1_s8_coef1_write_reg_clone15 u_link_rx.refit1_s8_coef1_write_reg_clone16,31 31 31 32 31 31 31 32 31 31 31 32 31 32 31 32 32
u_refit_chain.refit1.s1_hit_mask\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,241.8,96,3,u_refit_chain.refit1.s1_hit_mask\[0\]_reg_clone1 u_refit_chain.refit1.s1_hit_mask\[0\]_reg_clone2,32 32 32
u_refit_chain.refit1.s1_hit_mask\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,204.6,83,3,u_refit_chain.refit1.s1_hit_mask\[1\]_reg_clone1 u_refit_chain.refit1.s1_hit_mask\[1\]_reg_clone2,27 28 28
u_refit_chain.refit1.s1_hit_mask\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,111.8,85,3,u_refit_chain.refit1.s1_hit_mask\[2\]_reg_clone1 u_refit_chain.refit1.s1_hit_mask\[2\]_reg_clone2,28 28 29
u_refit_chain.refit1.s1_hit_mask\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,205.1,86,3,u_refit_chain.refit1.s1_hit_mask\[3\]_reg_clone1 u_refit_chain.refit1.s1_hit_mask\[3\]_reg_clone2,28 29 29
u_refit_chain.refit1.s1_hit_mask\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,190.9,82,3,u_refit_chain.refit1.s1_hit_mask\[4\]_reg_clone1 u_refit_chain.refit1.s1_hit_mask\[4\]_reg_clone2,27 27 28
u_refit_chain.refit1.s1_hit_mask\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,155.7,85,3,u_refit_chain.refit1.s1_hit_mask\[5\]_reg_clone1 u_refit_chain.refit1.s1_hit_mask\[5\]_reg_clone2,28 28 29
u_refit_chain.refit1.s2_valid_reg,SDFHx1_ASAP7_75t_L,datapath,36.9,163,6,u_refit_chain.refit1.s2_valid_reg_clone1 u_refit_chain.refit1.s2_valid_reg_clone2 u_refit_chain.refit1.s2_valid_reg_clone3 u_refit_chain.refit1.s2_valid_reg_clone4 u_refit_chain.refit1.s2_valid_reg_clone5,27 27 27 27 27 28
u_refit_chain.refit1.s3_dcurv\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,274.5,50,2,u_refit_chain.refit1.s3_dcurv\[0\]_reg_clone1,25 25
u_refit_chain.refit1.s3_dcurv\[10\]_reg,SDFHx1_ASAP7_75t_L,datapath,221.1,45,2,u_refit_chain.refit1.s3_dcurv\[10\]_reg_clone1,22 23
u_refit_chain.refit1.s3_dcurv\[11\]_reg,SDFHx1_ASAP7_75t_L,datapath,245.0,45,2,u_refit_chain.refit1.s3_dcurv\[11\]_reg_clone1,22 23
u_refit_chain.refit1.s3_dcurv\[12\]_reg,SDFHx1_ASAP7_75t_L,datapath,267.4,45,2,u_refit_chain.refit1.s3_dcurv\[12\]_reg_clone1,22 23
u_refit_chain.refit1.s3_dcurv\[13\]_reg,SDFHx1_ASAP7_75t_L,datapath,248.0,45,2,u_refit_chain.refit1.s3_dcurv\[13\]_reg_clone1,22 23
u_refit_chain.refit1.s3_dcurv\[14\]_reg,SDFHx1_ASAP7_75t_L,datapath,266.3,45,2,u_refit_chain.refit1.s3_dcurv\[14\]_reg_clone1,22 23
u_refit_chain.refit1.s3_dcurv\[15\]_reg,SDFHx1_ASAP7_75t_L,datapath,244.6,45,2,u_refit_chain.refit1.s3_dcurv\[15\]_reg_clone1,22 23
u_refit_chain.refit1.s3_dcurv\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,305.3,56,2,u_refit_chain.refit1.s3_dcurv\[1\]_reg_clone1,28 28
u_refit_chain.refit1.s3_dcurv\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,269.4,55,2,u_refit_chain.refit1.s3_dcurv\[2\]_reg_clone1,27 28
u_refit_chain.refit1.s3_dcurv\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,256.4,45,2,u_refit_chain.refit1.s3_dcurv\[3\]_reg_clone1,22 23
u_refit_chain.refit1.s3_dcurv\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,311.2,42,2,u_refit_chain.refit1.s3_dcurv\[4\]_reg_clone1,21 21
u_refit_chain.refit1.s3_dcurv\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,286.8,45,2,u_refit_chain.refit1.s3_dcurv\[5\]_reg_clone1,22 23
u_refit_chain.refit1.s3_dcurv\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,270.1,42,2,u_refit_chain.refit1.s3_dcurv\[6\]_reg_clone1,21 21
u_refit_chain.refit1.s3_dcurv\[7\]_reg,SDFHx1_ASAP7_75t_L,datapath,280.0,45,2,u_refit_chain.refit1.s3_dcurv\[7\]_reg_clone1,22 23
u_refit_chain.refit1.s3_dcurv\[8\]_reg,SDFHx1_ASAP7_75t_L,datapath,248.8,43,2,u_refit_chain.refit1.s3_dcurv\[8\]_reg_clone1,21 22
u_refit_chain.refit1.s3_dcurv\[9\]_reg,SDFHx1_ASAP7_75t_L,datapath,287.2,42,2,u_refit_chain.refit1.s3_dcurv\[9\]_reg_clone1,21 21
u_refit_chain.refit1.s4_dphi0\[15\]_reg,SDFHx1_ASAP7_75t_L,datapath,204.5,33,2,u_refit_chain.refit1.s4_dphi0\[15\]_reg_clone1,16 17
u_refit_chain.refit1.s4_valid_reg,SDFHx1_ASAP7_75t_L,datapath,16.6,161,6,u_refit_chain.refit1.s4_valid_reg_clone1 u_refit_chain.refit1.s4_valid_reg_clone2 u_refit_chain.refit1.s4_valid_reg_clone3 u_refit_chain.refit1.s4_valid_reg_clone4 u_refit_chain.refit1.s4_valid_reg_clone5,26 27 27 27 27 27
u_refit_chain.refit1.s5_valid_reg,SDFHx1_ASAP7_75t_L,datapath,409.4,51,2,u_refit_chain.refit1.s5_valid_reg_clone1,25 26
u_refit_chain.refit1.s5_weight\[0\]\[14\]_reg,SDFHx1_ASAP7_75t_L,datapath,102.3,41,2,u_refit_chain.refit1.s5_weight\[0\]\[14\]_reg_clone1,20 21
u_refit_chain.refit1.s5_weight\[0\]\[22\]_reg,SDFHx1_ASAP7_75t_L,datapath,111.7,48,2,u_refit_chain.refit1.s5_weight\[0\]\[22\]_reg_clone1,24 24
u_refit_chain.refit1.s5_weight\[0\]\[23\]_reg,SDFHx1_ASAP7_75t_L,datapath,155.9,34,2,u_refit_chain.refit1.s5_weight\[0\]\[23\]_reg_clone1,17 17
u_refit_chain.refit1.s5_weight\[0\]\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,124.8,40,2,u_refit_chain.refit1.s5_weight\[0\]\[6\]_reg_clone1,20 20
u_refit_chain.refit2.s1_mask\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,214.0,82,3,u_refit_chain.refit2.s1_mask\[0\]_reg_clone1 u_refit_chain.refit2.s1_mask\[0\]_reg_clone2,27 27 28
u_refit_chain.refit2.s1_mask\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,179.1,86,3,u_refit_chain.refit2.s1_mask\[1\]_reg_clone1 u_refit_chain.refit2.s1_mask\[1\]_reg_clone2,28 29 29
u_refit_chain.refit2.s1_mask\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,201.7,86,3,u_refit_chain.refit2.s1_mask\[2\]_reg_clone1 u_refit_chain.refit2.s1_mask\[2\]_reg_clone2,28 29 29
u_refit_chain.refit2.s1_mask\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,155.4,84,3,u_refit_chain.refit2.s1_mask\[3\]_reg_clone1 u_refit_chain.refit2.s1_mask\[3\]_reg_clone2,28 28 28
u_refit_chain.refit2.s1_mask\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,181.8,86,3,u_refit_chain.refit2.s1_mask\[4\]_reg_clone1 u_refit_chain.refit2.s1_mask\[4\]_reg_clone2,28 29 29
u_refit_chain.refit2.s1_mask\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,195.6,87,3,u_refit_chain.refit2.s1_mask\[5\]_reg_clone1 u_refit_chain.refit2.s1_mask\[5\]_reg_clone2,29 29 29
u_refit_chain.refit2.s2_valid_reg,SDFHx1_ASAP7_75t_L,datapath,60.2,167,6,u_refit_chain.refit2.s2_valid_reg_clone1 u_refit_chain.refit2.s2_valid_reg_clone2 u_refit_chain.refit2.s2_valid_reg_clone3 u_refit_chain.refit2.s2_valid_reg_clone4 u_refit_chain.refit2.s2_valid_reg_clone5,27 28 28 28 28 28
u_refit_chain.refit2.s3_dcurv\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,324.3,54,2,u_refit_chain.refit2.s3_dcurv\[0\]_reg_clone1,27 27
u_refit_chain.refit2.s3_dcurv\[10\]_reg,SDFHx1_ASAP7_75t_L,datapath,268.0,46,2,u_refit_chain.refit2.s3_dcurv\[10\]_reg_clone1,23 23
u_refit_chain.refit2.s3_dcurv\[11\]_reg,SDFHx1_ASAP7_75t_L,datapath,217.7,46,2,u_refit_chain.refit2.s3_dcurv\[11\]_reg_clone1,23 23
u_refit_chain.refit2.s3_dcurv\[12\]_reg,SDFHx1_ASAP7_75t_L,datapath,222.8,46,2,u_refit_chain.refit2.s3_dcurv\[12\]_reg_clone1,23 23
u_refit_chain.refit2.s3_dcurv\[13\]_reg,SDFHx1_ASAP7_75t_L,datapath,209.7,46,2,u_refit_chain.refit2.s3_dcurv\[13\]_reg_clone1,23 23
u_refit_chain.refit2.s3_dcurv\[14\]_reg,SDFHx1_ASAP7_75t_L,datapath,258.1,46,2,u_refit_chain.refit2.s3_dcurv\[14\]_reg_clone1,23 23
u_refit_chain.refit2.s3_dcurv\[15\]_reg,SDFHx1_ASAP7_75t_L,datapath,273.5,46,2,u_refit_chain.refit2.s3_dcurv\[15\]_reg_clone1,23 23
u_refit_chain.refit2.s3_dcurv\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,257.2,56,2,u_refit_chain.refit2.s3_dcurv\[1\]_reg_clone1,28 28
u_refit_chain.refit2.s3_dcurv\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,249.9,56,2,u_refit_chain.refit2.s3_dcurv\[2\]_reg_clone1,28 28
u_refit_chain.refit2.s3_dcurv\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,223.7,46,2,u_refit_chain.refit2.s3_dcurv\[3\]_reg_clone1,23 23
u_refit_chain.refit2.s3_dcurv\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,253.3,43,2,u_refit_chain.refit2.s3_dcurv\[4\]_reg_clone1,21 22
u_refit_chain.refit2.s3_dcurv\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,238.7,46,2,u_refit_chain.refit2.s3_dcurv\[5\]_reg_clone1,23 23
u_refit_chain.refit2.s3_dcurv\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,200.7,43,2,u_refit_chain.refit2.s3_dcurv\[6\]_reg_clone1,21 22
u_refit_chain.refit2.s3_dcurv\[7\]_reg,SDFHx1_ASAP7_75t_L,datapath,238.9,46,2,u_refit_chain.refit2.s3_dcurv\[7\]_reg_clone1,23 23
u_refit_chain.refit2.s3_dcurv\[8\]_reg,SDFHx1_ASAP7_75t_L,datapath,235.6,45,2,u_refit_chain.refit2.s3_dcurv\[8\]_reg_clone1,22 23
u_refit_chain.refit2.s3_dcurv\[9\]_reg,SDFHx1_ASAP7_75t_L,datapath,218.9,43,2,u_refit_chain.refit2.s3_dcurv\[9\]_reg_clone1,21 22
u_refit_chain.refit2.s4_dphi0\[15\]_reg,SDFHx1_ASAP7_75t_L,datapath,221.2,42,2,u_refit_chain.refit2.s4_dphi0\[15\]_reg_clone1,21 21
u_refit_chain.refit2.s4_valid_reg,SDFHx1_ASAP7_75t_L,datapath,112.2,163,6,u_refit_chain.refit2.s4_valid_reg_clone1 u_refit_chain.refit2.s4_valid_reg_clone2 u_refit_chain.refit2.s4_valid_reg_clone3 u_refit_chain.refit2.s4_valid_reg_clone4 u_refit_chain.refit2.s4_valid_reg_clone5,27 27 27 27 27 28
u_refit_chain.refit2.s5_valid_reg,SDFHx1_ASAP7_75t_L,datapath,467.0,51,2,u_refit_chain.refit2.s5_valid_reg_clone1,25 26
u_refit_chain.refit2.s5_weight\[0\]\[14\]_reg,SDFHx1_ASAP7_75t_L,datapath,130.2,46,2,u_refit_chain.refit2.s5_weight\[0\]\[14\]_reg_clone1,23 23
u_refit_chain.refit2.s5_weight\[0\]\[22\]_reg,SDFHx1_ASAP7_75t_L,datapath,126.7,47,2,u_refit_chain.refit2.s5_weight\[0\]\[22\]_reg_clone1,23 24
u_refit_chain.refit2.s5_weight\[0\]\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,156.4,44,2,u_refit_chain.refit2.s5_weight\[0\]\[6\]_reg_clone1,22 22
u_road.candidate_half_reg,SDFHx1_ASAP7_75t_L,datapath,48.6,75,3,u_road.candidate_half_reg_clone1 u_road.candidate_half_reg_clone2,25 25 25
u_road.layer_road\[0\].u_bank.write_odd_reg,SDFHx1_ASAP7_75t_L,datapath,212.8,64,2,u_road.layer_road\[0\].u_bank.write_odd_reg_clone1,32 32
u_road.layer_road\[1\].u_bank.write_odd_reg,SDFHx1_ASAP7_75t_L,datapath,289.5,64,2,u_road.layer_road\[1\].u_bank.write_odd_reg_clone1,32 32
u_road.layer_road\[2\].u_bank.write_odd_reg,SDFHx1_ASAP7_75t_L,datapath,465.5,64,2,u_road.layer_road\[2\].u_bank.write_odd_reg_clone1,32 32
u_road.layer_road\[3\].u_bank.write_odd_reg,SDFHx1_ASAP7_75t_L,datapath,465.7,64,2,u_road.layer_road\[3\].u_bank.write_odd_reg_clone1,32 32
u_road.layer_road\[4\].u_bank.write_odd_reg,SDFHx1_ASAP7_75t_L,datapath,465.7,64,2,u_road.layer_road\[4\].u_bank.write_odd_reg_clone1,32 32
u_road.layer_road\[5\].u_bank.write_odd_reg,SDFHx1_ASAP7_75t_L,datapath,463.4,64,2,u_road.layer_road\[5\].u_bank.write_odd_reg_clone1,32 32
u_road.u_writer.bank\[0\].lane_pop\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,92.7,45,2,u_road.u_writer.bank\[0\].lane_pop\[0\]_reg_clone1,22 23
u_road.u_writer.bank\[0\].lane_pop\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,94.5,47,2,u_road.u_writer.bank\[0\].lane_pop\[1\]_reg_clone1,23 24
u_road.u_writer.bank\[0\].lane_pop\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,103.4,43,2,u_road.u_writer.bank\[0\].lane_pop\[2\]_reg_clone1,21 22
u_road.u_writer.bank\[0\].lane_pop\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,72.4,50,2,u_road.u_writer.bank\[0\].lane_pop\[3\]_reg_clone1,25 25
u_road.u_writer.bank\[0\].lane_pop\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,67.3,44,2,u_road.u_writer.bank\[0\].lane_pop\[4\]_reg_clone1,22 22
u_road.u_writer.bank\[0\].lane_pop\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,80.5,43,2,u_road.u_writer.bank\[0\].lane_pop\[5\]_reg_clone1,21 22
u_road.u_writer.bank\[0\].lane_pop\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,81.2,42,2,u_road.u_writer.bank\[0\].lane_pop\[6\]_reg_clone1,21 21
u_road.u_writer.bank\[0\].lane_pop\[7\]_reg,SDFHx1_ASAP7_75t_L,datapath,61.7,47,2,u_road.u_writer.bank\[0\].lane_pop\[7\]_reg_clone1,23 24
u_road.u_writer.bank\[0\].lane_queue\[0\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-89.7,57,2,u_road.u_writer.bank\[0\].lane_queue\[0\].stub_queue_read_reg_clone1,28 29
u_road.u_writer.bank\[0\].lane_queue\[1\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-51.9,65,3,u_road.u_writer.bank\[0\].lane_queue\[1\].stub_queue_read_reg_clone1 u_road.u_writer.bank\[0\].lane_queue\[1\].stub_queue_read_reg_clone2,21 22 22
u_road.u_writer.bank\[0\].lane_queue\[2\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-60.5,55,2,u_road.u_writer.bank\[0\].lane_queue\[2\].stub_queue_read_reg_clone1,27 28
u_road.u_writer.bank\[0\].lane_queue\[3\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-58.1,62,2,u_road.u_writer.bank\[0\].lane_queue\[3\].stub_queue_read_reg_clone1,31 31
u_road.u_writer.bank\[0\].lane_queue\[4\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-69.4,60,2,u_road.u_writer.bank\[0\].lane_queue\[4\].stub_queue_read_reg_clone1,30 30
u_road.u_writer.bank\[0\].lane_queue\[5\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-42.1,58,2,u_road.u_writer.bank\[0\].lane_queue\[5\].stub_queue_read_reg_clone1,29 29
u_road.u_writer.bank\[0\].lane_queue\[6\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-106.8,58,2,u_road.u_writer.bank\[0\].lane_queue\[6\].stub_queue_read_reg_clone1,29 29
u_road.u_writer.bank\[0\].lane_queue\[7\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-41.1,61,2,u_road.u_writer.bank\[0\].lane_queue\[7\].stub_queue_read_reg_clone1,30 31
u_road.u_writer.bank\[1\].lane_pop\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,67.3,46,2,u_road.u_writer.bank\[1\].lane_pop\[0\]_reg_clone1,23 23
u_road.u_writer.bank\[1\].lane_pop\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,47.6,41,2,u_road.u_writer.bank\[1\].lane_pop\[1\]_reg_clone1,20 21
u_road.u_writer.bank\[1\].lane_pop\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,90.6,47,2,u_road.u_writer.bank\[1\].lane_pop\[2\]_reg_clone1,23 24
u_road.u_writer.bank\[1\].lane_pop\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,73.1,46,2,u_road.u_writer.bank\[1\].lane_pop\[3\]_reg_clone1,23 23
u_road.u_writer.bank\[1\].lane_pop\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,79.6,44,2,u_road.u_writer.bank\[1\].lane_pop\[4\]_reg_clone1,22 22
u_road.u_writer.bank\[1\].lane_pop\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,93.0,43,2,u_road.u_writer.bank\[1\].lane_pop\[5\]_reg_clone1,21 22
u_road.u_writer.bank\[1\].lane_pop\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,82.5,46,2,u_road.u_writer.bank\[1\].lane_pop\[6\]_reg_clone1,23 23
u_road.u_writer.bank\[1\].lane_pop\[7\]_reg,SDFHx1_ASAP7_75t_L,datapath,42.8,43,2,u_road.u_writer.bank\[1\].lane_pop\[7\]_reg_clone1,21 22
u_road.u_writer.bank\[1\].lane_queue\[0\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-67.9,62,2,u_road.u_writer.bank\[1\].lane_queue\[0\].stub_queue_read_reg_clone1,31 31
u_road.u_writer.bank\[1\].lane_queue\[1\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-56.7,53,2,u_road.u_writer.bank\[1\].lane_queue\[1\].stub_queue_read_reg_clone1,26 27
u_road.u_writer.bank\[1\].lane_queue\[2\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-53.1,63,2,u_road.u_writer.bank\[1\].lane_queue\[2\].stub_queue_read_reg_clone1,31 32
u_road.u_writer.bank\[1\].lane_queue\[3\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-89.9,59,2,u_road.u_writer.bank\[1\].lane_queue\[3\].stub_queue_read_reg_clone1,29 30
u_road.u_writer.bank\[1\].lane_queue\[4\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-65.1,57,2,u_road.u_writer.bank\[1\].lane_queue\[4\].stub_queue_read_reg_clone1,28 29
u_road.u_writer.bank\[1\].lane_queue\[5\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-75.4,58,2,u_road.u_writer.bank\[1\].lane_queue\[5\].stub_queue_read_reg_clone1,29 29
u_road.u_writer.bank\[1\].lane_queue\[6\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-70.7,61,2,u_road.u_writer.bank\[1\].lane_queue\[6\].stub_queue_read_reg_clone1,30 31
u_road.u_writer.bank\[1\].lane_queue\[7\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-98.6,58,2,u_road.u_writer.bank\[1\].lane_queue\[7\].stub_queue_read_reg_clone1,29 29
u_road.u_writer.bank\[2\].lane_pop\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,147.6,46,2,u_road.u_writer.bank\[2\].lane_pop\[0\]_reg_clone1,23 23
u_road.u_writer.bank\[2\].lane_pop\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,174.0,51,2,u_road.u_writer.bank\[2\].lane_pop\[1\]_reg_clone1,25 26
u_road.u_writer.bank\[2\].lane_pop\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,175.8,48,2,u_road.u_writer.bank\[2\].lane_pop\[2\]_reg_clone1,24 24
u_road.u_writer.bank\[2\].lane_pop\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,167.2,49,2,u_road.u_writer.bank\[2\].lane_pop\[3\]_reg_clone1,24 25
u_road.u_writer.bank\[2\].lane_pop\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,171.1,45,2,u_road.u_writer.bank\[2\].lane_pop\[4\]_reg_clone1,22 23
u_road.u_writer.bank\[2\].lane_pop\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,180.8,47,2,u_road.u_writer.bank\[2\].lane_pop\[5\]_reg_clone1,23 24
u_road.u_writer.bank\[2\].lane_pop\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,174.3,49,2,u_road.u_writer.bank\[2\].lane_pop\[6\]_reg_clone1,24 25
u_road.u_writer.bank\[2\].lane_pop\[7\]_reg,SDFHx1_ASAP7_75t_L,datapath,166.3,48,2,u_road.u_writer.bank\[2\].lane_pop\[7\]_reg_clone1,24 24
u_road.u_writer.bank\[2\].lane_queue\[0\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,49.9,59,2,u_road.u_writer.bank\[2\].lane_queue\[0\].stub_queue_read_reg_clone1,29 30
u_road.u_writer.bank\[2\].lane_queue\[1\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,41.7,68,3,u_road.u_writer.bank\[2\].lane_queue\[1\].stub_queue_read_reg_clone1 u_road.u_writer.bank\[2\].lane_queue\[1\].stub_queue_read_reg_clone2,22 23 23
u_road.u_writer.bank\[2\].lane_queue\[2\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,81.8,64,2,u_road.u_writer.bank\[2\].lane_queue\[2\].stub_queue_read_reg_clone1,32 32
u_road.u_writer.bank\[2\].lane_queue\[3\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,59.4,59,2,u_road.u_writer.bank\[2\].lane_queue\[3\].stub_queue_read_reg_clone1,29 30
u_road.u_writer.bank\[2\].lane_queue\[4\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,70.8,58,2,u_road.u_writer.bank\[2\].lane_queue\[4\].stub_queue_read_reg_clone1,29 29
u_road.u_writer.bank\[2\].lane_queue\[5\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,73.9,60,2,u_road.u_writer.bank\[2\].lane_queue\[5\].stub_queue_read_reg_clone1,30 30
u_road.u_writer.bank\[2\].lane_queue\[6\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,43.6,61,2,u_road.u_writer.bank\[2\].lane_queue\[6\].stub_queue_read_reg_clone1,30 31
u_road.u_writer.bank\[2\].lane_queue\[7\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,63.6,61,2,u_road.u_writer.bank\[2\].lane_queue\[7\].stub_queue_read_reg_clone1,30 31
u_road.u_writer.bank\[3\].lane_pop\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,89.1,44,2,u_road.u_writer.bank\[3\].lane_pop\[0\]_reg_clone1,22 22
u_road.u_writer.bank\[3\].lane_pop\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,66.5,41,2,u_road.u_writer.bank\[3\].lane_pop\[1\]_reg_clone1,20 21
u_road.u_writer.bank\[3\].lane_pop\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,11.7,49,2,u_road.u_writer.bank\[3\].lane_pop\[2\]_reg_clone1,24 25
u_road.u_writer.bank\[3\].lane_pop\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,117.9,44,2,u_road.u_writer.bank\[3\].lane_pop\[3\]_reg_clone1,22 22
u_road.u_writer.bank\[3\].lane_pop\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,150.4,50,2,u_road.u_writer.bank\[3\].lane_pop\[4\]_reg_clone1,25 25
u_road.u_writer.bank\[3\].lane_pop\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,152.0,50,2,u_road.u_writer.bank\[3\].lane_pop\[5\]_reg_clone1,25 25
u_road.u_writer.bank\[3\].lane_pop\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,162.4,46,2,u_road.u_writer.bank\[3\].lane_pop\[6\]_reg_clone1,23 23
u_road.u_writer.bank\[3\].lane_pop\[7\]_reg,SDFHx1_ASAP7_75t_L,datapath,144.5,40,2,u_road.u_writer.bank\[3\].lane_pop\[7\]_reg_clone1,20 20
u_road.u_writer.bank\[3\].lane_queue\[0\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-51.6,57,2,u_road.u_writer.bank\[3\].lane_queue\[0\].stub_queue_read_reg_clone1,28 29
u_road.u_writer.bank\[3\].lane_queue\[1\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-50.9,53,2,u_road.u_writer.bank\[3\].lane_queue\[1\].stub_queue_read_reg_clone1,26 27
u_road.u_writer.bank\[3\].lane_queue\[2\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-51.5,65,3,u_road.u_writer.bank\[3\].lane_queue\[2\].stub_queue_read_reg_clone1 u_road.u_writer.bank\[3\].lane_queue\[2\].stub_queue_read_reg_clone2,21 22 22
u_road.u_writer.bank\[3\].lane_queue\[3\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-62.7,58,2,u_road.u_writer.bank\[3\].lane_queue\[3\].stub_queue_read_reg_clone1,29 29
u_road.u_writer.bank\[3\].lane_queue\[4\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,3.7,63,2,u_road.u_writer.bank\[3\].lane_queue\[4\].stub_queue_read_reg_clone1,31 32
u_road.u_writer.bank\[3\].lane_queue\[5\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,8.6,66,3,u_road.u_writer.bank\[3\].lane_queue\[5\].stub_queue_read_reg_clone1 u_road.u_writer.bank\[3\].lane_queue\[5\].stub_queue_read_reg_clone2,22 22 22
u_road.u_writer.bank\[3\].lane_queue\[6\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,3.1,62,2,u_road.u_writer.bank\[3\].lane_queue\[6\].stub_queue_read_reg_clone1,31 31
u_road.u_writer.bank\[3\].lane_queue\[7\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,12.8,55,2,u_road.u_writer.bank\[3\].lane_queue\[7\].stub_queue_read_reg_clone1,27 28
u_road.u_writer.bank\[4\].lane_pop\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,116.8,50,2,u_road.u_writer.bank\[4\].lane_pop\[0\]_reg_clone1,25 25
u_road.u_writer.bank\[4\].lane_pop\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,93.5,52,2,u_road.u_writer.bank\[4\].lane_pop\[1\]_reg_clone1,26 26
u_road.u_writer.bank\[4\].lane_pop\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,75.2,52,2,u_road.u_writer.bank\[4\].lane_pop\[2\]_reg_clone1,26 26
u_road.u_writer.bank\[4\].lane_pop\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,59.5,52,2,u_road.u_writer.bank\[4\].lane_pop\[3\]_reg_clone1,26 26
u_road.u_writer.bank\[4\].lane_pop\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,102.2,51,2,u_road.u_writer.bank\[4\].lane_pop\[4\]_reg_clone1,25 26
u_road.u_writer.bank\[4\].lane_pop\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,77.2,49,2,u_road.u_writer.bank\[4\].lane_pop\[5\]_reg_clone1,24 25
u_road.u_writer.bank\[4\].lane_pop\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,105.5,53,2,u_road.u_writer.bank\[4\].lane_pop\[6\]_reg_clone1,26 27
u_road.u_writer.bank\[4\].lane_pop\[7\]_reg,SDFHx1_ASAP7_75t_L,datapath,79.2,51,2,u_road.u_writer.bank\[4\].lane_pop\[7\]_reg_clone1,25 26
u_road.u_writer.bank\[4\].lane_queue\[0\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,18.9,63,2,u_road.u_writer.bank\[4\].lane_queue\[0\].stub_queue_read_reg_clone1,31 32
u_road.u_writer.bank\[4\].lane_queue\[1\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,32.6,68,3,u_road.u_writer.bank\[4\].lane_queue\[1\].stub_queue_read_reg_clone1 u_road.u_writer.bank\[4\].lane_queue\[1\].stub_queue_read_reg_clone2,22 23 23
u_road.u_writer.bank\[4\].lane_queue\[2\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,3.0,68,3,u_road.u_writer.bank\[4\].lane_queue\[2\].stub_queue_read_reg_clone1 u_road.u_writer.bank\[4\].lane_queue\[2\].stub_queue_read_reg_clone2,22 23 23
u_road.u_writer.bank\[4\].lane_queue\[3\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,7.1,68,3,u_road.u_writer.bank\[4\].lane_queue\[3\].stub_queue_read_reg_clone1 u_road.u_writer.bank\[4\].lane_queue\[3\].stub_queue_read_reg_clone2,22 23 23
u_road.u_writer.bank\[4\].lane_queue\[4\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-17.7,65,3,u_road.u_writer.bank\[4\].lane_queue\[4\].stub_queue_read_reg_clone1 u_road.u_writer.bank\[4\].lane_queue\[4\].stub_queue_read_reg_clone2,21 22 22
u_road.u_writer.bank\[4\].lane_queue\[5\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-18.8,63,2,u_road.u_writer.bank\[4\].lane_queue\[5\].stub_queue_read_reg_clone1,31 32
u_road.u_writer.bank\[4\].lane_queue\[6\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-12.1,67,3,u_road.u_writer.bank\[4\].lane_queue\[6\].stub_queue_read_reg_clone1 u_road.u_writer.bank\[4\].lane_queue\[6\].stub_queue_read_reg_clone2,22 22 23
u_road.u_writer.bank\[4\].lane_queue\[7\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,10.6,63,2,u_road.u_writer.bank\[4\].lane_queue\[7\].stub_queue_read_reg_clone1,31 32
u_road.u_writer.bank\[5\].lane_pop\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,118.4,35,2,u_road.u_writer.bank\[5\].lane_pop\[0\]_reg_clone1,17 18
u_road.u_writer.bank\[5\].lane_pop\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,101.6,38,2,u_road.u_writer.bank\[5\].lane_pop\[1\]_reg_clone1,19 19
u_road.u_writer.bank\[5\].lane_pop\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,109.0,40,2,u_road.u_writer.bank\[5\].lane_pop\[2\]_reg_clone1,20 20
u_road.u_writer.bank\[5\].lane_pop\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,109.4,38,2,u_road.u_writer.bank\[5\].lane_pop\[3\]_reg_clone1,19 19
u_road.u_writer.bank\[5\].lane_pop\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,53.1,38,2,u_road.u_writer.bank\[5\].lane_pop\[4\]_reg_clone1,19 19
u_road.u_writer.bank\[5\].lane_pop\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,143.0,37,2,u_road.u_writer.bank\[5\].lane_pop\[5\]_reg_clone1,18 19
u_road.u_writer.bank\[5\].lane_pop\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,153.0,37,2,u_road.u_writer.bank\[5\].lane_pop\[6\]_reg_clone1,18 19
u_road.u_writer.bank\[5\].lane_pop\[7\]_reg,SDFHx1_ASAP7_75t_L,datapath,76.0,40,2,u_road.u_writer.bank\[5\].lane_pop\[7\]_reg_clone1,20 20
u_road.u_writer.bank\[5\].lane_queue\[0\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,35.9,48,2,u_road.u_writer.bank\[5\].lane_queue\[0\].stub_queue_read_reg_clone1,24 24
u_road.u_writer.bank\[5\].lane_queue\[1\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,6.7,59,2,u_road.u_writer.bank\[5\].lane_queue\[1\].stub_queue_read_reg_clone1,29 30
u_road.u_writer.bank\[5\].lane_queue\[2\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,16.0,58,2,u_road.u_writer.bank\[5\].lane_queue\[2\].stub_queue_read_reg_clone1,29 29
u_road.u_writer.bank\[5\].lane_queue\[3\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,38.4,50,2,u_road.u_writer.bank\[5\].lane_queue\[3\].stub_queue_read_reg_clone1,25 25
u_road.u_writer.bank\[5\].lane_queue\[4\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,31.5,57,2,u_road.u_writer.bank\[5\].lane_queue\[4\].stub_queue_read_reg_clone1,28 29
u_road.u_writer.bank\[5\].lane_queue\[5\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,1.4,54,2,u_road.u_writer.bank\[5\].lane_queue\[5\].stub_queue_read_reg_clone1,27 27
u_road.u_writer.bank\[5\].lane_queue\[6\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,12.3,49,2,u_road.u_writer.bank\[5\].lane_queue\[6\].stub_queue_read_reg_clone1,24 25
u_road.u_writer.bank\[5\].lane_queue\[7\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,26.6,54,2,u_road.u_writer.bank\[5\].lane_queue\[7\].stub_queue_read_reg_clone1,27 27
u_road.u_writer.stub_binned_half_reg,SDFHx1_ASAP7_75t_L,datapath,200.6,146,5,u_road.u_writer.stub_binned_half_reg_clone1 u_road.u_writer.stub_binned_half_reg_clone2 u_road.u_writer.stub_binned_half_reg_clone3 u_road.u_writer.stub_binned_half_reg_clone4,29 29 29 29 30
u_road.u_writer.stub_port_sof_reg,SDFHx1_ASAP7_75t_L,datapath,146.9,41,2,u_road.u_writer.stub_port_sof_reg_clone1,20 21
