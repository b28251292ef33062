# Trial edit for the held-net route: spare gates of the clusters beside the AXI registers
# (t06) and the BIST registers (t04) take inputs from their flops, and a few new nets
# join the spares' outputs to other spares

# t06: AXI, status and BIST done
eco_connect spare_t06_nand2_0 A [eco_pin_net {u_bist.done_q$_SDFFE_PP0P_} QN]
eco_connect spare_t06_nand2_0 B [eco_pin_net {u_axi.bvalid_q$_SDFFE_PP0P_} QN]
eco_connect spare_t06_nand2_1 A [eco_pin_net {u_axi.rvalid_q$_SDFFE_PP0P_} QN]
eco_connect spare_t06_nand2_1 B [eco_pin_net {u_axi.bresp_q\[0\]$_SDFFE_PP0P_} QN]
eco_connect spare_t06_nor2_0 A [eco_pin_net {u_axi.force_replay_q$_SDFFE_PP0P_} QN]
eco_connect spare_t06_nor2_0 B [eco_pin_net {u_axi.cnt_en_q$_SDFFE_PP1P_} QN]
eco_connect spare_t06_aoi22_0 A1 [eco_pin_net {u_axi.rdata_q\[21\]$_DFFE_PP_} QN]
eco_connect spare_t06_aoi22_0 A2 [eco_pin_net {u_axi.rdata_q\[22\]$_DFFE_PP_} QN]
eco_connect spare_t06_aoi22_0 B1 [eco_pin_net {u_axi.rdata_q\[23\]$_DFFE_PP_} QN]
eco_connect spare_t06_aoi22_0 B2 [eco_pin_net {u_axi.rdata_q\[24\]$_DFFE_PP_} QN]
eco_connect spare_t06_xor2_0 B [eco_pin_net {u_axi.read_take_q$_SDFF_PP0_} QN]

eco_net eco2_trial_t06_nand
eco_connect spare_t06_nand2_0 Y eco2_trial_t06_nand
eco_connect spare_t06_inv_0 A eco2_trial_t06_nand
eco_net eco2_trial_t06_nor
eco_connect spare_t06_nor2_0 Y eco2_trial_t06_nor
eco_connect spare_t06_xor2_0 A eco2_trial_t06_nor
eco_net eco2_trial_t06_aoi
eco_connect spare_t06_aoi22_0 Y eco2_trial_t06_aoi
eco_connect spare_t06_buf_0 A eco2_trial_t06_aoi

# t04: BIST state
eco_connect spare_t04_nand2_0 A [eco_pin_net {u_bist.seen_q\[0\]$_SDFFE_PP0P_} QN]
eco_connect spare_t04_nand2_0 B [eco_pin_net {u_bist.seen_q\[1\]$_SDFFE_PP0P_} QN]
eco_connect spare_t04_nor2_0 A [eco_pin_net {u_bist.failed_q\[0\]$_SDFFE_PP0P_} QN]
eco_connect spare_t04_nor2_0 B [eco_pin_net {u_bist.state_q\[0\]$_SDFFE_PP0P_} QN]
eco_connect spare_t04_ao22_0 A2 [eco_pin_net {u_bist.state_q\[1\]$_SDFFE_PP0P_} QN]
eco_connect spare_t04_ao22_0 B1 [eco_pin_net {u_bist.fail_q$_SDFFE_PP0P_} QN]
eco_connect spare_t04_ao22_0 B2 [eco_pin_net {u_bist.count_q\[0\]$_SDFFE_PP0P_} QN]

eco_net eco2_trial_t04_nand
eco_connect spare_t04_nand2_0 Y eco2_trial_t04_nand
eco_connect spare_t04_inv_0 A eco2_trial_t04_nand
eco_net eco2_trial_t04_nor
eco_connect spare_t04_nor2_0 Y eco2_trial_t04_nor
eco_connect spare_t04_ao22_0 A1 eco2_trial_t04_nor
