register,master,kind,slack_ps,inputs,copies,clones,inputs_per_copy
extrap_predict_bin\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,279.2,98,4,extrap_predict_bin\[0\]_reg_clone1 extrap_predict_bin\[0\]_reg_clone2 extrap_predict_bin\[0\]_reg_clone3,24 25 24 25
extrap_predict_bin\[10\]_reg,SDFHx1_ASAP7_75t_L,datapath,225.7,98,4,extrap_predict_bin\[10\]_reg_clone1 extrap_predict_bin\[10\]_reg_clone2 extrap_predict_bin\[10\]_reg_clone3,24 25 24 25
extrap_predict_bin\[11\]_reg,SDFHx1_ASAP7_75t_L,datapath,195.8,194,7,extrap_predict_bin\[11\]_reg_clone1 extrap_predict_bin\[11\]_reg_clone2 extrap_predict_bin\[11\]_reg_clone3 extrap_predict_bin\[11\]_reg_clone4 extrap_predict_bin\[11\]_reg_clone5 extrap_predict_bin\[11\]_reg_clone6,27 28 28 27 28 28 28
extrap_predict_bin\[13\]_reg,SDFHx1_ASAP7_75t_L,datapath,313.5,50,2,extrap_predict_bin\[13\]_reg_clone1,25 25
extrap_predict_bin\[15\]_reg,SDFHx1_ASAP7_75t_L,datapath,203.8,98,4,extrap_predict_bin\[15\]_reg_clone1 extrap_predict_bin\[15\]_reg_clone2 extrap_predict_bin\[15\]_reg_clone3,24 25 24 25
extrap_predict_bin\[16\]_reg,SDFHx1_ASAP7_75t_L,datapath,197.0,194,7,extrap_predict_bin\[16\]_reg_clone1 extrap_predict_bin\[16\]_reg_clone2 extrap_predict_bin\[16\]_reg_clone3 extrap_predict_bin\[16\]_reg_clone4 extrap_predict_bin\[16\]_reg_clone5 extrap_predict_bin\[16\]_reg_clone6,27 28 28 27 28 28 28
extrap_predict_bin\[18\]_reg,SDFHx1_ASAP7_75t_L,datapath,330.6,50,2,extrap_predict_bin\[18\]_reg_clone1,25 25
extrap_predict_bin\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,261.0,194,7,extrap_predict_bin\[1\]_reg_clone1 extrap_predict_bin\[1\]_reg_clone2 extrap_predict_bin\[1\]_reg_clone3 extrap_predict_bin\[1\]_reg_clone4 extrap_predict_bin\[1\]_reg_clone5 extrap_predict_bin\[1\]_reg_clone6,27 28 28 27 28 28 28
extrap_predict_bin\[20\]_reg,SDFHx1_ASAP7_75t_L,datapath,227.4,98,4,extrap_predict_bin\[20\]_reg_clone1 extrap_predict_bin\[20\]_reg_clone2 extrap_predict_bin\[20\]_reg_clone3,24 25 24 25
extrap_predict_bin\[21\]_reg,SDFHx1_ASAP7_75t_L,datapath,215.0,194,7,extrap_predict_bin\[21\]_reg_clone1 extrap_predict_bin\[21\]_reg_clone2 extrap_predict_bin\[21\]_reg_clone3 extrap_predict_bin\[21\]_reg_clone4 extrap_predict_bin\[21\]_reg_clone5 extrap_predict_bin\[21\]_reg_clone6,27 28 28 27 28 28 28
extrap_predict_bin\[23\]_reg,SDFHx1_ASAP7_75t_L,datapath,245.5,50,2,extrap_predict_bin\[23\]_reg_clone1,25 25
extrap_predict_bin\[25\]_reg,SDFHx1_ASAP7_75t_L,datapath,185.7,98,4,extrap_predict_bin\[25\]_reg_clone1 extrap_predict_bin\[25\]_reg_clone2 extrap_predict_bin\[25\]_reg_clone3,24 25 24 25
extrap_predict_bin\[26\]_reg,SDFHx1_ASAP7_75t_L,datapath,114.7,194,7,extrap_predict_bin\[26\]_reg_clone1 extrap_predict_bin\[26\]_reg_clone2 extrap_predict_bin\[26\]_reg_clone3 extrap_predict_bin\[26\]_reg_clone4 extrap_predict_bin\[26\]_reg_clone5 extrap_predict_bin\[26\]_reg_clone6,27 28 28 27 28 28 28
extrap_predict_bin\[28\]_reg,SDFHx1_ASAP7_75t_L,datapath,161.7,50,2,extrap_predict_bin\[28\]_reg_clone1,25 25
extrap_predict_bin\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,283.5,50,2,extrap_predict_bin\[3\]_reg_clone1,25 25
extrap_predict_bin\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,236.4,98,4,extrap_predict_bin\[5\]_reg_clone1 extrap_predict_bin\[5\]_reg_clone2 extrap_predict_bin\[5\]_reg_clone3,24 25 24 25
extrap_predict_bin\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,222.7,194,7,extrap_predict_bin\[6\]_reg_clone1 extrap_predict_bin\[6\]_reg_clone2 extrap_predict_bin\[6\]_reg_clone3 extrap_predict_bin\[6\]_reg_clone4 extrap_predict_bin\[6\]_reg_clone5 extrap_predict_bin\[6\]_reg_clone6,27 28 28 27 28 28 28
extrap_predict_bin\[8\]_reg,SDFHx1_ASAP7_75t_L,datapath,225.5,50,2,extrap_predict_bin\[8\]_reg_clone1,25 25
extrap_predict_valid_reg,SDFHx1_ASAP7_75t_L,datapath,392.2,72,3,extrap_predict_valid_reg_clone1 extrap_predict_valid_reg_clone2,24 24 24
link_decode_eta\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,227.5,41,2,link_decode_eta\[1\]_reg_clone1,20 21
link_decode_eta\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,199.7,45,2,link_decode_eta\[2\]_reg_clone1,22 23
link_decode_eta\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,229.5,47,2,link_decode_eta\[3\]_reg_clone1,23 24
link_decode_eta\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,304.0,45,2,link_decode_eta\[4\]_reg_clone1,22 23
link_decode_eta\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,233.9,49,2,link_decode_eta\[5\]_reg_clone1,24 25
link_decode_eta\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,148.1,41,2,link_decode_eta\[6\]_reg_clone1,20 21
rst_link_n_reg,SDFHx1_ASAP7_75t_L,reset,267.0,215,1,,215
rst_refit_n_reg,SDFHx1_ASAP7_75t_L,reset,539.1,35,1,,35
rst_writer_n_reg,SDFHx1_ASAP7_75t_L,reset,234.3,218,1,,218
u_extrap.ftable_word_curv\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,159.2,64,2,u_extrap.ftable_word_curv\[0\]_reg_clone1,32 32
u_extrap.ftable_word_curv\[10\]_reg,SDFHx1_ASAP7_75t_L,datapath,144.8,65,3,u_extrap.ftable_word_curv\[10\]_reg_clone1 u_extrap.ftable_word_curv\[10\]_reg_clone2,21 22 22
u_extrap.ftable_word_curv\[11\]_reg,SDFHx1_ASAP7_75t_L,datapath,138.0,94,3,u_extrap.ftable_word_curv\[11\]_reg_clone1 u_extrap.ftable_word_curv\[11\]_reg_clone2,31 31 32
u_extrap.ftable_word_curv\[12\]_reg,SDFHx1_ASAP7_75t_L,datapath,162.9,129,5,u_extrap.ftable_word_curv\[12\]_reg_clone1 u_extrap.ftable_word_curv\[12\]_reg_clone2 u_extrap.ftable_word_curv\[12\]_reg_clone3 u_extrap.ftable_word_curv\[12\]_reg_clone4,25 26 26 26 26
u_extrap.ftable_word_curv\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,167.0,79,3,u_extrap.ftable_word_curv\[1\]_reg_clone1 u_extrap.ftable_word_curv\[1\]_reg_clone2,26 26 27
u_extrap.ftable_word_curv\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,164.8,77,3,u_extrap.ftable_word_curv\[2\]_reg_clone1 u_extrap.ftable_word_curv\[2\]_reg_clone2,25 26 26
u_extrap.ftable_word_curv\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,157.5,65,3,u_extrap.ftable_word_curv\[3\]_reg_clone1 u_extrap.ftable_word_curv\[3\]_reg_clone2,21 22 22
u_extrap.ftable_word_curv\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,161.6,65,3,u_extrap.ftable_word_curv\[4\]_reg_clone1 u_extrap.ftable_word_curv\[4\]_reg_clone2,21 22 22
u_extrap.ftable_word_curv\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,129.0,65,3,u_extrap.ftable_word_curv\[5\]_reg_clone1 u_extrap.ftable_word_curv\[5\]_reg_clone2,21 22 22
u_extrap.ftable_word_curv\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,146.4,70,3,u_extrap.ftable_word_curv\[6\]_reg_clone1 u_extrap.ftable_word_curv\[6\]_reg_clone2,23 23 24
u_extrap.ftable_word_curv\[7\]_reg,SDFHx1_ASAP7_75t_L,datapath,163.0,70,3,u_extrap.ftable_word_curv\[7\]_reg_clone1 u_extrap.ftable_word_curv\[7\]_reg_clone2,23 23 24
u_extrap.ftable_word_curv\[8\]_reg,SDFHx1_ASAP7_75t_L,datapath,135.5,70,3,u_extrap.ftable_word_curv\[8\]_reg_clone1 u_extrap.ftable_word_curv\[8\]_reg_clone2,23 23 24
u_extrap.ftable_word_curv\[9\]_reg,SDFHx1_ASAP7_75t_L,datapath,118.3,65,3,u_extrap.ftable_word_curv\[9\]_reg_clone1 u_extrap.ftable_word_curv\[9\]_reg_clone2,21 22 22
u_extrap.ftable_word_k\[0\]\[9\]_reg,SDFHx1_ASAP7_75t_L,datapath,293.2,38,2,u_extrap.ftable_word_k\[0\]\[9\]_reg_clone1,19 19
u_extrap.ftable_word_k\[1\]\[9\]_reg,SDFHx1_ASAP7_75t_L,datapath,373.8,38,2,u_extrap.ftable_word_k\[1\]\[9\]_reg_clone1,19 19
u_extrap.ftable_word_k\[2\]\[9\]_reg,SDFHx1_ASAP7_75t_L,datapath,336.8,38,2,u_extrap.ftable_word_k\[2\]\[9\]_reg_clone1,19 19
u_extrap.ftable_word_k\[3\]\[9\]_reg,SDFHx1_ASAP7_75t_L,datapath,349.0,38,2,u_extrap.ftable_word_k\[3\]\[9\]_reg_clone1,19 19
u_extrap.ftable_word_k\[4\]\[9\]_reg,SDFHx1_ASAP7_75t_L,datapath,284.4,38,2,u_extrap.ftable_word_k\[4\]\[9\]_reg_clone1,19 19
u_extrap.ftable_word_k\[5\]\[9\]_reg,SDFHx1_ASAP7_75t_L,datapath,297.5,37,2,u_extrap.ftable_word_k\[5\]\[9\]_reg_clone1,18 19
u_link_rx.refit1_s8_coef1_write_reg,SDFHx1_ASAP7_75t_L,datapath,207.0,533,17,u_link_rx.refit1_s8_coef1_write_reg_clone1 u_link_rx.refit1_s8_coef1_write_reg_clone2 u_link_rx.refit1_s8_coef1_write_reg_clone3 u_link_rx.refit1_s8_coef1_write_reg_clone4 u_link_rx.refit1_s8_coef1_write_reg_clone5 u_link_rx.refit1_s8_coef1_write_reg_clone6 u_link_rx.refit1_s8_coef1_write_reg_clone7 u_link_rx.refit1_s8_coef1_write_reg_clone8 u_link_rx.refit1_s8_coef1_write_reg_clone9 u_link_rx.refit1_s8_coef1_write_reg_clone10 u_link_rx.refit1_s8_coef1_write_reg_clone11 u_link_rx.refit1_s8_coef1_write_reg_clone12 u_link_rx.refit1_s8_coef1_write_reg_clone13 u_link_rx.refit1_s8_coef1_write_reg_clone14 u_link_rx.refit1_s8_coef1_write_reg_clone15 u_link_rx.refit1_s8_coef1_write_reg_clone16,31 31 31 32 31 31 31 32 31 31 31 32 31 32 31 32 32
u_refit_chain.refit1.s1_hit_mask\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,251.3,96,3,u_refit_chain.refit1.s1_hit_mask\[0\]_reg_clone1 u_refit_chain.refit1.s1_hit_mask\[0\]_reg_clone2,32 32 32
u_refit_chain.refit1.s1_hit_mask\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,166.0,83,3,u_refit_chain.refit1.s1_hit_mask\[1\]_reg_clone1 u_refit_chain.refit1.s1_hit_mask\[1\]_reg_clone2,27 28 28
u_refit_chain.refit1.s1_hit_mask\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,212.0,85,3,u_refit_chain.refit1.s1_hit_mask\[2\]_reg_clone1 u_refit_chain.refit1.s1_hit_mask\[2\]_reg_clone2,28 28 29
u_refit_chain.refit1.s1_hit_mask\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,198.1,86,3,u_refit_chain.refit1.s1_hit_mask\[3\]_reg_clone1 u_refit_chain.refit1.s1_hit_mask\[3\]_reg_clone2,28 29 29
u_refit_chain.refit1.s1_hit_mask\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,187.2,82,3,u_refit_chain.refit1.s1_hit_mask\[4\]_reg_clone1 u_refit_chain.refit1.s1_hit_mask\[4\]_reg_clone2,27 27 28
u_refit_chain.refit1.s1_hit_mask\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,171.9,85,3,u_refit_chain.refit1.s1_hit_mask\[5\]_reg_clone1 u_refit_chain.refit1.s1_hit_mask\[5\]_reg_clone2,28 28 29
u_refit_chain.refit1.s2_valid_reg,SDFHx1_ASAP7_75t_L,datapath,76.2,163,6,u_refit_chain.refit1.s2_valid_reg_clone1 u_refit_chain.refit1.s2_valid_reg_clone2 u_refit_chain.refit1.s2_valid_reg_clone3 u_refit_chain.refit1.s2_valid_reg_clone4 u_refit_chain.refit1.s2_valid_reg_clone5,27 27 27 27 27 28
u_refit_chain.refit1.s3_dcurv\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,329.8,50,2,u_refit_chain.refit1.s3_dcurv\[0\]_reg_clone1,25 25
u_refit_chain.refit1.s3_dcurv\[10\]_reg,SDFHx1_ASAP7_75t_L,datapath,235.0,45,2,u_refit_chain.refit1.s3_dcurv\[10\]_reg_clone1,22 23
u_refit_chain.refit1.s3_dcurv\[11\]_reg,SDFHx1_ASAP7_75t_L,datapath,245.5,45,2,u_refit_chain.refit1.s3_dcurv\[11\]_reg_clone1,22 23
u_refit_chain.refit1.s3_dcurv\[12\]_reg,SDFHx1_ASAP7_75t_L,datapath,272.3,45,2,u_refit_chain.refit1.s3_dcurv\[12\]_reg_clone1,22 23
u_refit_chain.refit1.s3_dcurv\[13\]_reg,SDFHx1_ASAP7_75t_L,datapath,235.7,45,2,u_refit_chain.refit1.s3_dcurv\[13\]_reg_clone1,22 23
u_refit_chain.refit1.s3_dcurv\[14\]_reg,SDFHx1_ASAP7_75t_L,datapath,238.4,45,2,u_refit_chain.refit1.s3_dcurv\[14\]_reg_clone1,22 23
u_refit_chain.refit1.s3_dcurv\[15\]_reg,SDFHx1_ASAP7_75t_L,datapath,253.5,45,2,u_refit_chain.refit1.s3_dcurv\[15\]_reg_clone1,22 23
u_refit_chain.refit1.s3_dcurv\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,309.7,56,2,u_refit_chain.refit1.s3_dcurv\[1\]_reg_clone1,28 28
u_refit_chain.refit1.s3_dcurv\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,282.4,55,2,u_refit_chain.refit1.s3_dcurv\[2\]_reg_clone1,27 28
u_refit_chain.refit1.s3_dcurv\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,252.6,45,2,u_refit_chain.refit1.s3_dcurv\[3\]_reg_clone1,22 23
u_refit_chain.refit1.s3_dcurv\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,313.5,42,2,u_refit_chain.refit1.s3_dcurv\[4\]_reg_clone1,21 21
u_refit_chain.refit1.s3_dcurv\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,260.5,45,2,u_refit_chain.refit1.s3_dcurv\[5\]_reg_clone1,22 23
u_refit_chain.refit1.s3_dcurv\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,240.6,42,2,u_refit_chain.refit1.s3_dcurv\[6\]_reg_clone1,21 21
u_refit_chain.refit1.s3_dcurv\[7\]_reg,SDFHx1_ASAP7_75t_L,datapath,261.4,45,2,u_refit_chain.refit1.s3_dcurv\[7\]_reg_clone1,22 23
u_refit_chain.refit1.s3_dcurv\[8\]_reg,SDFHx1_ASAP7_75t_L,datapath,277.4,43,2,u_refit_chain.refit1.s3_dcurv\[8\]_reg_clone1,21 22
u_refit_chain.refit1.s3_dcurv\[9\]_reg,SDFHx1_ASAP7_75t_L,datapath,289.0,42,2,u_refit_chain.refit1.s3_dcurv\[9\]_reg_clone1,21 21
u_refit_chain.refit1.s4_dphi0\[15\]_reg,SDFHx1_ASAP7_75t_L,datapath,234.0,33,2,u_refit_chain.refit1.s4_dphi0\[15\]_reg_clone1,16 17
u_refit_chain.refit1.s4_valid_reg,SDFHx1_ASAP7_75t_L,datapath,30.8,161,6,u_refit_chain.refit1.s4_valid_reg_clone1 u_refit_chain.refit1.s4_valid_reg_clone2 u_refit_chain.refit1.s4_valid_reg_clone3 u_refit_chain.refit1.s4_valid_reg_clone4 u_refit_chain.refit1.s4_valid_reg_clone5,26 27 27 27 27 27
u_refit_chain.refit1.s5_valid_reg,SDFHx1_ASAP7_75t_L,datapath,443.2,51,2,u_refit_chain.refit1.s5_valid_reg_clone1,25 26
u_refit_chain.refit1.s5_weight\[0\]\[14\]_reg,SDFHx1_ASAP7_75t_L,datapath,124.5,41,2,u_refit_chain.refit1.s5_weight\[0\]\[14\]_reg_clone1,20 21
u_refit_chain.refit1.s5_weight\[0\]\[22\]_reg,SDFHx1_ASAP7_75t_L,datapath,138.4,48,2,u_refit_chain.refit1.s5_weight\[0\]\[22\]_reg_clone1,24 24
u_refit_chain.refit1.s5_weight\[0\]\[23\]_reg,SDFHx1_ASAP7_75t_L,datapath,173.4,34,2,u_refit_chain.refit1.s5_weight\[0\]\[23\]_reg_clone1,17 17
u_refit_chain.refit1.s5_weight\[0\]\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,157.9,40,2,u_refit_chain.refit1.s5_weight\[0\]\[6\]_reg_clone1,20 20
u_refit_chain.refit2.s1_mask\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,197.3,82,3,u_refit_chain.refit2.s1_mask\[0\]_reg_clone1 u_refit_chain.refit2.s1_mask\[0\]_reg_clone2,27 27 28
u_refit_chain.refit2.s1_mask\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,174.6,86,3,u_refit_chain.refit2.s1_mask\[1\]_reg_clone1 u_refit_chain.refit2.s1_mask\[1\]_reg_clone2,28 29 29
u_refit_chain.refit2.s1_mask\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,171.7,86,3,u_refit_chain.refit2.s1_mask\[2\]_reg_clone1 u_refit_chain.refit2.s1_mask\[2\]_reg_clone2,28 29 29
u_refit_chain.refit2.s1_mask\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,222.4,84,3,u_refit_chain.refit2.s1_mask\[3\]_reg_clone1 u_refit_chain.refit2.s1_mask\[3\]_reg_clone2,28 28 28
u_refit_chain.refit2.s1_mask\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,164.8,86,3,u_refit_chain.refit2.s1_mask\[4\]_reg_clone1 u_refit_chain.refit2.s1_mask\[4\]_reg_clone2,28 29 29
u_refit_chain.refit2.s1_mask\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,195.7,87,3,u_refit_chain.refit2.s1_mask\[5\]_reg_clone1 u_refit_chain.refit2.s1_mask\[5\]_reg_clone2,29 29 29
u_refit_chain.refit2.s2_valid_reg,SDFHx1_ASAP7_75t_L,datapath,71.2,167,6,u_refit_chain.refit2.s2_valid_reg_clone1 u_refit_chain.refit2.s2_valid_reg_clone2 u_refit_chain.refit2.s2_valid_reg_clone3 u_refit_chain.refit2.s2_valid_reg_clone4 u_refit_chain.refit2.s2_valid_reg_clone5,27 28 28 28 28 28
u_refit_chain.refit2.s3_dcurv\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,309.4,54,2,u_refit_chain.refit2.s3_dcurv\[0\]_reg_clone1,27 27
u_refit_chain.refit2.s3_dcurv\[10\]_reg,SDFHx1_ASAP7_75t_L,datapath,223.4,46,2,u_refit_chain.refit2.s3_dcurv\[10\]_reg_clone1,23 23
u_refit_chain.refit2.s3_dcurv\[11\]_reg,SDFHx1_ASAP7_75t_L,datapath,294.4,46,2,u_refit_chain.refit2.s3_dcurv\[11\]_reg_clone1,23 23
u_refit_chain.refit2.s3_dcurv\[12\]_reg,SDFHx1_ASAP7_75t_L,datapath,287.3,46,2,u_refit_chain.refit2.s3_dcurv\[12\]_reg_clone1,23 23
u_refit_chain.refit2.s3_dcurv\[13\]_reg,SDFHx1_ASAP7_75t_L,datapath,260.6,46,2,u_refit_chain.refit2.s3_dcurv\[13\]_reg_clone1,23 23
u_refit_chain.refit2.s3_dcurv\[14\]_reg,SDFHx1_ASAP7_75t_L,datapath,259.0,46,2,u_refit_chain.refit2.s3_dcurv\[14\]_reg_clone1,23 23
u_refit_chain.refit2.s3_dcurv\[15\]_reg,SDFHx1_ASAP7_75t_L,datapath,262.4,46,2,u_refit_chain.refit2.s3_dcurv\[15\]_reg_clone1,23 23
u_refit_chain.refit2.s3_dcurv\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,309.5,56,2,u_refit_chain.refit2.s3_dcurv\[1\]_reg_clone1,28 28
u_refit_chain.refit2.s3_dcurv\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,323.5,56,2,u_refit_chain.refit2.s3_dcurv\[2\]_reg_clone1,28 28
u_refit_chain.refit2.s3_dcurv\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,257.5,46,2,u_refit_chain.refit2.s3_dcurv\[3\]_reg_clone1,23 23
u_refit_chain.refit2.s3_dcurv\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,248.7,43,2,u_refit_chain.refit2.s3_dcurv\[4\]_reg_clone1,21 22
u_refit_chain.refit2.s3_dcurv\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,315.0,46,2,u_refit_chain.refit2.s3_dcurv\[5\]_reg_clone1,23 23
u_refit_chain.refit2.s3_dcurv\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,290.4,43,2,u_refit_chain.refit2.s3_dcurv\[6\]_reg_clone1,21 22
u_refit_chain.refit2.s3_dcurv\[7\]_reg,SDFHx1_ASAP7_75t_L,datapath,279.2,46,2,u_refit_chain.refit2.s3_dcurv\[7\]_reg_clone1,23 23
u_refit_chain.refit2.s3_dcurv\[8\]_reg,SDFHx1_ASAP7_75t_L,datapath,250.9,45,2,u_refit_chain.refit2.s3_dcurv\[8\]_reg_clone1,22 23
u_refit_chain.refit2.s3_dcurv\[9\]_reg,SDFHx1_ASAP7_75t_L,datapath,244.5,43,2,u_refit_chain.refit2.s3_dcurv\[9\]_reg_clone1,21 22
u_refit_chain.refit2.s4_dphi0\[15\]_reg,SDFHx1_ASAP7_75t_L,datapath,203.4,42,2,u_refit_chain.refit2.s4_dphi0\[15\]_reg_clone1,21 21
u_refit_chain.refit2.s4_valid_reg,SDFHx1_ASAP7_75t_L,datapath,81.2,163,6,u_refit_chain.refit2.s4_valid_reg_clone1 u_refit_chain.refit2.s4_valid_reg_clone2 u_refit_chain.refit2.s4_valid_reg_clone3 u_refit_chain.refit2.s4_valid_reg_clone4 u_refit_chain.refit2.s4_valid_reg_clone5,27 27 27 27 27 28
u_refit_chain.refit2.s5_valid_reg,SDFHx1_ASAP7_75t_L,datapath,481.7,51,2,u_refit_chain.refit2.s5_valid_reg_clone1,25 26
u_refit_chain.refit2.s5_weight\[0\]\[14\]_reg,SDFHx1_ASAP7_75t_L,datapath,149.8,46,2,u_refit_chain.refit2.s5_weight\[0\]\[14\]_reg_clone1,23 23
u_refit_chain.refit2.s5_weight\[0\]\[22\]_reg,SDFHx1_ASAP7_75t_L,datapath,104.2,47,2,u_refit_chain.refit2.s5_weight\[0\]\[22\]_reg_clone1,23 24
u_refit_chain.refit2.s5_weight\[0\]\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,118.8,44,2,u_refit_chain.refit2.s5_weight\[0\]\[6\]_reg_clone1,22 22
u_road.candidate_half_reg,SDFHx1_ASAP7_75t_L,datapath,17.3,75,3,u_road.candidate_half_reg_clone1 u_road.candidate_half_reg_clone2,25 25 25
u_road.layer_road\[0\].u_bank.write_odd_reg,SDFHx1_ASAP7_75t_L,datapath,166.4,64,2,u_road.layer_road\[0\].u_bank.write_odd_reg_clone1,32 32
u_road.layer_road\[1\].u_bank.write_odd_reg,SDFHx1_ASAP7_75t_L,datapath,319.5,64,2,u_road.layer_road\[1\].u_bank.write_odd_reg_clone1,32 32
u_road.layer_road\[2\].u_bank.write_odd_reg,SDFHx1_ASAP7_75t_L,datapath,465.5,64,2,u_road.layer_road\[2\].u_bank.write_odd_reg_clone1,32 32
u_road.layer_road\[3\].u_bank.write_odd_reg,SDFHx1_ASAP7_75t_L,datapath,465.5,64,2,u_road.layer_road\[3\].u_bank.write_odd_reg_clone1,32 32
u_road.layer_road\[4\].u_bank.write_odd_reg,SDFHx1_ASAP7_75t_L,datapath,466.0,64,2,u_road.layer_road\[4\].u_bank.write_odd_reg_clone1,32 32
u_road.layer_road\[5\].u_bank.write_odd_reg,SDFHx1_ASAP7_75t_L,datapath,462.7,64,2,u_road.layer_road\[5\].u_bank.write_odd_reg_clone1,32 32
u_road.u_writer.bank\[0\].lane_pop\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,78.3,45,2,u_road.u_writer.bank\[0\].lane_pop\[0\]_reg_clone1,22 23
u_road.u_writer.bank\[0\].lane_pop\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,82.6,47,2,u_road.u_writer.bank\[0\].lane_pop\[1\]_reg_clone1,23 24
u_road.u_writer.bank\[0\].lane_pop\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,87.5,43,2,u_road.u_writer.bank\[0\].lane_pop\[2\]_reg_clone1,21 22
u_road.u_writer.bank\[0\].lane_pop\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,58.1,50,2,u_road.u_writer.bank\[0\].lane_pop\[3\]_reg_clone1,25 25
u_road.u_writer.bank\[0\].lane_pop\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,49.6,44,2,u_road.u_writer.bank\[0\].lane_pop\[4\]_reg_clone1,22 22
u_road.u_writer.bank\[0\].lane_pop\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,62.6,43,2,u_road.u_writer.bank\[0\].lane_pop\[5\]_reg_clone1,21 22
u_road.u_writer.bank\[0\].lane_pop\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,46.8,42,2,u_road.u_writer.bank\[0\].lane_pop\[6\]_reg_clone1,21 21
u_road.u_writer.bank\[0\].lane_pop\[7\]_reg,SDFHx1_ASAP7_75t_L,datapath,57.7,47,2,u_road.u_writer.bank\[0\].lane_pop\[7\]_reg_clone1,23 24
u_road.u_writer.bank\[0\].lane_queue\[0\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-102.1,57,2,u_road.u_writer.bank\[0\].lane_queue\[0\].stub_queue_read_reg_clone1,28 29
u_road.u_writer.bank\[0\].lane_queue\[1\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-65.0,65,3,u_road.u_writer.bank\[0\].lane_queue\[1\].stub_queue_read_reg_clone1 u_road.u_writer.bank\[0\].lane_queue\[1\].stub_queue_read_reg_clone2,21 22 22
u_road.u_writer.bank\[0\].lane_queue\[2\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-93.5,55,2,u_road.u_writer.bank\[0\].lane_queue\[2\].stub_queue_read_reg_clone1,27 28
u_road.u_writer.bank\[0\].lane_queue\[3\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-75.6,62,2,u_road.u_writer.bank\[0\].lane_queue\[3\].stub_queue_read_reg_clone1,31 31
u_road.u_writer.bank\[0\].lane_queue\[4\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-80.5,60,2,u_road.u_writer.bank\[0\].lane_queue\[4\].stub_queue_read_reg_clone1,30 30
u_road.u_writer.bank\[0\].lane_queue\[5\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-70.0,58,2,u_road.u_writer.bank\[0\].lane_queue\[5\].stub_queue_read_reg_clone1,29 29
u_road.u_writer.bank\[0\].lane_queue\[6\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-80.7,58,2,u_road.u_writer.bank\[0\].lane_queue\[6\].stub_queue_read_reg_clone1,29 29
u_road.u_writer.bank\[0\].lane_queue\[7\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-53.9,61,2,u_road.u_writer.bank\[0\].lane_queue\[7\].stub_queue_read_reg_clone1,30 31
u_road.u_writer.bank\[1\].lane_pop\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,83.5,46,2,u_road.u_writer.bank\[1\].lane_pop\[0\]_reg_clone1,23 23
u_road.u_writer.bank\[1\].lane_pop\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,87.0,41,2,u_road.u_writer.bank\[1\].lane_pop\[1\]_reg_clone1,20 21
u_road.u_writer.bank\[1\].lane_pop\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,109.2,47,2,u_road.u_writer.bank\[1\].lane_pop\[2\]_reg_clone1,23 24
u_road.u_writer.bank\[1\].lane_pop\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,104.9,46,2,u_road.u_writer.bank\[1\].lane_pop\[3\]_reg_clone1,23 23
u_road.u_writer.bank\[1\].lane_pop\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,124.3,44,2,u_road.u_writer.bank\[1\].lane_pop\[4\]_reg_clone1,22 22
u_road.u_writer.bank\[1\].lane_pop\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,55.4,43,2,u_road.u_writer.bank\[1\].lane_pop\[5\]_reg_clone1,21 22
u_road.u_writer.bank\[1\].lane_pop\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,133.0,46,2,u_road.u_writer.bank\[1\].lane_pop\[6\]_reg_clone1,23 23
u_road.u_writer.bank\[1\].lane_pop\[7\]_reg,SDFHx1_ASAP7_75t_L,datapath,109.7,43,2,u_road.u_writer.bank\[1\].lane_pop\[7\]_reg_clone1,21 22
u_road.u_writer.bank\[1\].lane_queue\[0\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-8.6,62,2,u_road.u_writer.bank\[1\].lane_queue\[0\].stub_queue_read_reg_clone1,31 31
u_road.u_writer.bank\[1\].lane_queue\[1\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-19.0,53,2,u_road.u_writer.bank\[1\].lane_queue\[1\].stub_queue_read_reg_clone1,26 27
u_road.u_writer.bank\[1\].lane_queue\[2\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,6.1,63,2,u_road.u_writer.bank\[1\].lane_queue\[2\].stub_queue_read_reg_clone1,31 32
u_road.u_writer.bank\[1\].lane_queue\[3\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-18.3,59,2,u_road.u_writer.bank\[1\].lane_queue\[3\].stub_queue_read_reg_clone1,29 30
u_road.u_writer.bank\[1\].lane_queue\[4\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-24.9,57,2,u_road.u_writer.bank\[1\].lane_queue\[4\].stub_queue_read_reg_clone1,28 29
u_road.u_writer.bank\[1\].lane_queue\[5\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-16.2,58,2,u_road.u_writer.bank\[1\].lane_queue\[5\].stub_queue_read_reg_clone1,29 29
u_road.u_writer.bank\[1\].lane_queue\[6\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-29.3,61,2,u_road.u_writer.bank\[1\].lane_queue\[6\].stub_queue_read_reg_clone1,30 31
u_road.u_writer.bank\[1\].lane_queue\[7\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-36.2,58,2,u_road.u_writer.bank\[1\].lane_queue\[7\].stub_queue_read_reg_clone1,29 29
u_road.u_writer.bank\[2\].lane_pop\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,146.7,46,2,u_road.u_writer.bank\[2\].lane_pop\[0\]_reg_clone1,23 23
u_road.u_writer.bank\[2\].lane_pop\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,171.0,51,2,u_road.u_writer.bank\[2\].lane_pop\[1\]_reg_clone1,25 26
u_road.u_writer.bank\[2\].lane_pop\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,166.7,48,2,u_road.u_writer.bank\[2\].lane_pop\[2\]_reg_clone1,24 24
u_road.u_writer.bank\[2\].lane_pop\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,156.5,49,2,u_road.u_writer.bank\[2\].lane_pop\[3\]_reg_clone1,24 25
u_road.u_writer.bank\[2\].lane_pop\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,178.3,45,2,u_road.u_writer.bank\[2\].lane_pop\[4\]_reg_clone1,22 23
u_road.u_writer.bank\[2\].lane_pop\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,172.3,47,2,u_road.u_writer.bank\[2\].lane_pop\[5\]_reg_clone1,23 24
u_road.u_writer.bank\[2\].lane_pop\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,156.2,49,2,u_road.u_writer.bank\[2\].lane_pop\[6\]_reg_clone1,24 25
u_road.u_writer.bank\[2\].lane_pop\[7\]_reg,SDFHx1_ASAP7_75t_L,datapath,173.7,48,2,u_road.u_writer.bank\[2\].lane_pop\[7\]_reg_clone1,24 24
u_road.u_writer.bank\[2\].lane_queue\[0\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,47.3,59,2,u_road.u_writer.bank\[2\].lane_queue\[0\].stub_queue_read_reg_clone1,29 30
u_road.u_writer.bank\[2\].lane_queue\[1\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,54.5,68,3,u_road.u_writer.bank\[2\].lane_queue\[1\].stub_queue_read_reg_clone1 u_road.u_writer.bank\[2\].lane_queue\[1\].stub_queue_read_reg_clone2,22 23 23
u_road.u_writer.bank\[2\].lane_queue\[2\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,72.7,64,2,u_road.u_writer.bank\[2\].lane_queue\[2\].stub_queue_read_reg_clone1,32 32
u_road.u_writer.bank\[2\].lane_queue\[3\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,40.6,59,2,u_road.u_writer.bank\[2\].lane_queue\[3\].stub_queue_read_reg_clone1,29 30
u_road.u_writer.bank\[2\].lane_queue\[4\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,55.2,58,2,u_road.u_writer.bank\[2\].lane_queue\[4\].stub_queue_read_reg_clone1,29 29
u_road.u_writer.bank\[2\].lane_queue\[5\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,47.6,60,2,u_road.u_writer.bank\[2\].lane_queue\[5\].stub_queue_read_reg_clone1,30 30
u_road.u_writer.bank\[2\].lane_queue\[6\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,46.9,61,2,u_road.u_writer.bank\[2\].lane_queue\[6\].stub_queue_read_reg_clone1,30 31
u_road.u_writer.bank\[2\].lane_queue\[7\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,71.8,61,2,u_road.u_writer.bank\[2\].lane_queue\[7\].stub_queue_read_reg_clone1,30 31
u_road.u_writer.bank\[3\].lane_pop\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,104.4,44,2,u_road.u_writer.bank\[3\].lane_pop\[0\]_reg_clone1,22 22
u_road.u_writer.bank\[3\].lane_pop\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,93.2,41,2,u_road.u_writer.bank\[3\].lane_pop\[1\]_reg_clone1,20 21
u_road.u_writer.bank\[3\].lane_pop\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,78.6,49,2,u_road.u_writer.bank\[3\].lane_pop\[2\]_reg_clone1,24 25
u_road.u_writer.bank\[3\].lane_pop\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,118.7,44,2,u_road.u_writer.bank\[3\].lane_pop\[3\]_reg_clone1,22 22
u_road.u_writer.bank\[3\].lane_pop\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,146.8,50,2,u_road.u_writer.bank\[3\].lane_pop\[4\]_reg_clone1,25 25
u_road.u_writer.bank\[3\].lane_pop\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,135.2,50,2,u_road.u_writer.bank\[3\].lane_pop\[5\]_reg_clone1,25 25
u_road.u_writer.bank\[3\].lane_pop\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,99.6,46,2,u_road.u_writer.bank\[3\].lane_pop\[6\]_reg_clone1,23 23
u_road.u_writer.bank\[3\].lane_pop\[7\]_reg,SDFHx1_ASAP7_75t_L,datapath,126.0,40,2,u_road.u_writer.bank\[3\].lane_pop\[7\]_reg_clone1,20 20
u_road.u_writer.bank\[3\].lane_queue\[0\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-16.1,57,2,u_road.u_writer.bank\[3\].lane_queue\[0\].stub_queue_read_reg_clone1,28 29
u_road.u_writer.bank\[3\].lane_queue\[1\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-16.3,53,2,u_road.u_writer.bank\[3\].lane_queue\[1\].stub_queue_read_reg_clone1,26 27
u_road.u_writer.bank\[3\].lane_queue\[2\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-6.2,65,3,u_road.u_writer.bank\[3\].lane_queue\[2\].stub_queue_read_reg_clone1 u_road.u_writer.bank\[3\].lane_queue\[2\].stub_queue_read_reg_clone2,21 22 22
u_road.u_writer.bank\[3\].lane_queue\[3\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-22.9,58,2,u_road.u_writer.bank\[3\].lane_queue\[3\].stub_queue_read_reg_clone1,29 29
u_road.u_writer.bank\[3\].lane_queue\[4\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-14.2,63,2,u_road.u_writer.bank\[3\].lane_queue\[4\].stub_queue_read_reg_clone1,31 32
u_road.u_writer.bank\[3\].lane_queue\[5\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-11.6,66,3,u_road.u_writer.bank\[3\].lane_queue\[5\].stub_queue_read_reg_clone1 u_road.u_writer.bank\[3\].lane_queue\[5\].stub_queue_read_reg_clone2,22 22 22
u_road.u_writer.bank\[3\].lane_queue\[6\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-7.7,62,2,u_road.u_writer.bank\[3\].lane_queue\[6\].stub_queue_read_reg_clone1,31 31
u_road.u_writer.bank\[3\].lane_queue\[7\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-18.6,55,2,u_road.u_writer.bank\[3\].lane_queue\[7\].stub_queue_read_reg_clone1,27 28
u_road.u_writer.bank\[4\].lane_pop\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,98.9,50,2,u_road.u_writer.bank\[4\].lane_pop\[0\]_reg_clone1,25 25
u_road.u_writer.bank\[4\].lane_pop\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,93.9,52,2,u_road.u_writer.bank\[4\].lane_pop\[1\]_reg_clone1,26 26
u_road.u_writer.bank\[4\].lane_pop\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,97.5,52,2,u_road.u_writer.bank\[4\].lane_pop\[2\]_reg_clone1,26 26
u_road.u_writer.bank\[4\].lane_pop\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,103.7,52,2,u_road.u_writer.bank\[4\].lane_pop\[3\]_reg_clone1,26 26
u_road.u_writer.bank\[4\].lane_pop\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,96.5,51,2,u_road.u_writer.bank\[4\].lane_pop\[4\]_reg_clone1,25 26
u_road.u_writer.bank\[4\].lane_pop\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,95.9,49,2,u_road.u_writer.bank\[4\].lane_pop\[5\]_reg_clone1,24 25
u_road.u_writer.bank\[4\].lane_pop\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,130.8,53,2,u_road.u_writer.bank\[4\].lane_pop\[6\]_reg_clone1,26 27
u_road.u_writer.bank\[4\].lane_pop\[7\]_reg,SDFHx1_ASAP7_75t_L,datapath,76.5,51,2,u_road.u_writer.bank\[4\].lane_pop\[7\]_reg_clone1,25 26
u_road.u_writer.bank\[4\].lane_queue\[0\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,21.0,63,2,u_road.u_writer.bank\[4\].lane_queue\[0\].stub_queue_read_reg_clone1,31 32
u_road.u_writer.bank\[4\].lane_queue\[1\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,47.1,68,3,u_road.u_writer.bank\[4\].lane_queue\[1\].stub_queue_read_reg_clone1 u_road.u_writer.bank\[4\].lane_queue\[1\].stub_queue_read_reg_clone2,22 23 23
u_road.u_writer.bank\[4\].lane_queue\[2\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-34.5,68,3,u_road.u_writer.bank\[4\].lane_queue\[2\].stub_queue_read_reg_clone1 u_road.u_writer.bank\[4\].lane_queue\[2\].stub_queue_read_reg_clone2,22 23 23
u_road.u_writer.bank\[4\].lane_queue\[3\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,21.5,68,3,u_road.u_writer.bank\[4\].lane_queue\[3\].stub_queue_read_reg_clone1 u_road.u_writer.bank\[4\].lane_queue\[3\].stub_queue_read_reg_clone2,22 23 23
u_road.u_writer.bank\[4\].lane_queue\[4\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,23.2,65,3,u_road.u_writer.bank\[4\].lane_queue\[4\].stub_queue_read_reg_clone1 u_road.u_writer.bank\[4\].lane_queue\[4\].stub_queue_read_reg_clone2,21 22 22
u_road.u_writer.bank\[4\].lane_queue\[5\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,3.4,63,2,u_road.u_writer.bank\[4\].lane_queue\[5\].stub_queue_read_reg_clone1,31 32
u_road.u_writer.bank\[4\].lane_queue\[6\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,11.8,67,3,u_road.u_writer.bank\[4\].lane_queue\[6\].stub_queue_read_reg_clone1 u_road.u_writer.bank\[4\].lane_queue\[6\].stub_queue_read_reg_clone2,22 22 23
u_road.u_writer.bank\[4\].lane_queue\[7\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,15.6,63,2,u_road.u_writer.bank\[4\].lane_queue\[7\].stub_queue_read_reg_clone1,31 32
u_road.u_writer.bank\[5\].lane_pop\[0\]_reg,SDFHx1_ASAP7_75t_L,datapath,115.5,35,2,u_road.u_writer.bank\[5\].lane_pop\[0\]_reg_clone1,17 18
u_road.u_writer.bank\[5\].lane_pop\[1\]_reg,SDFHx1_ASAP7_75t_L,datapath,103.0,38,2,u_road.u_writer.bank\[5\].lane_pop\[1\]_reg_clone1,19 19
u_road.u_writer.bank\[5\].lane_pop\[2\]_reg,SDFHx1_ASAP7_75t_L,datapath,115.7,40,2,u_road.u_writer.bank\[5\].lane_pop\[2\]_reg_clone1,20 20
u_road.u_writer.bank\[5\].lane_pop\[3\]_reg,SDFHx1_ASAP7_75t_L,datapath,124.3,38,2,u_road.u_writer.bank\[5\].lane_pop\[3\]_reg_clone1,19 19
u_road.u_writer.bank\[5\].lane_pop\[4\]_reg,SDFHx1_ASAP7_75t_L,datapath,151.5,38,2,u_road.u_writer.bank\[5\].lane_pop\[4\]_reg_clone1,19 19
u_road.u_writer.bank\[5\].lane_pop\[5\]_reg,SDFHx1_ASAP7_75t_L,datapath,127.7,37,2,u_road.u_writer.bank\[5\].lane_pop\[5\]_reg_clone1,18 19
u_road.u_writer.bank\[5\].lane_pop\[6\]_reg,SDFHx1_ASAP7_75t_L,datapath,115.6,37,2,u_road.u_writer.bank\[5\].lane_pop\[6\]_reg_clone1,18 19
u_road.u_writer.bank\[5\].lane_pop\[7\]_reg,SDFHx1_ASAP7_75t_L,datapath,37.9,40,2,u_road.u_writer.bank\[5\].lane_pop\[7\]_reg_clone1,20 20
u_road.u_writer.bank\[5\].lane_queue\[0\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,41.4,48,2,u_road.u_writer.bank\[5\].lane_queue\[0\].stub_queue_read_reg_clone1,24 24
u_road.u_writer.bank\[5\].lane_queue\[1\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,37.1,59,2,u_road.u_writer.bank\[5\].lane_queue\[1\].stub_queue_read_reg_clone1,29 30
u_road.u_writer.bank\[5\].lane_queue\[2\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,21.0,58,2,u_road.u_writer.bank\[5\].lane_queue\[2\].stub_queue_read_reg_clone1,29 29
u_road.u_writer.bank\[5\].lane_queue\[3\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,12.2,50,2,u_road.u_writer.bank\[5\].lane_queue\[3\].stub_queue_read_reg_clone1,25 25
u_road.u_writer.bank\[5\].lane_queue\[4\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,21.5,57,2,u_road.u_writer.bank\[5\].lane_queue\[4\].stub_queue_read_reg_clone1,28 29
u_road.u_writer.bank\[5\].lane_queue\[5\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-13.1,54,2,u_road.u_writer.bank\[5\].lane_queue\[5\].stub_queue_read_reg_clone1,27 27
u_road.u_writer.bank\[5\].lane_queue\[6\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,18.5,49,2,u_road.u_writer.bank\[5\].lane_queue\[6\].stub_queue_read_reg_clone1,24 25
u_road.u_writer.bank\[5\].lane_queue\[7\].stub_queue_read_reg,SDFHx1_ASAP7_75t_L,datapath,-8.0,54,2,u_road.u_writer.bank\[5\].lane_queue\[7\].stub_queue_read_reg_clone1,27 27
u_road.u_writer.stub_binned_half_reg,SDFHx1_ASAP7_75t_L,datapath,207.4,146,5,u_road.u_writer.stub_binned_half_reg_clone1 u_road.u_writer.stub_binned_half_reg_clone2 u_road.u_writer.stub_binned_half_reg_clone3 u_road.u_writer.stub_binned_half_reg_clone4,29 29 29 29 30
u_road.u_writer.stub_port_sof_reg,SDFHx1_ASAP7_75t_L,datapath,103.5,41,2,u_road.u_writer.stub_port_sof_reg_clone1,20 21
