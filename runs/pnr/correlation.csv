rank,endpoint,startpoint,flow_ns,signoff_spef_ns,difference_ns,signoff_report_ns
1,u_core.u_dcache.cb_line[13]$_DFFE_PP_/D,u_core.u_dcache.snoop_state[3]$_DFFE_PN0P_/Q,0.0695,0.0394,+0.0301,0.0398
2,u_core.u_dcache.pb_valid$_DFFE_PN0P_/D,u_core.u_dcache.miss_addr[7]$_DFF_P_/Q,0.2485,0.2747,-0.0262,0.2756
3,u_core.u_dcache.copy_read_count[0]$_DFFE_PN0P_/D,u_core.u_dcache.miss_addr[7]$_DFF_P_/Q,0.2537,0.2829,-0.0292,0.2833
4,u_core.u_dcache.staged[3]$_DFFE_PN0P_/D,u_core.u_dcache.miss_addr[7]$_DFF_P_/Q,0.3067,0.3305,-0.0238,0.3309
5,u_core.u_dcache.staged[1]$_DFFE_PN0P_/D,u_core.u_dcache.miss_addr[7]$_DFF_P_/Q,0.3107,0.3341,-0.0234,0.3347
6,u_core.u_dcache.write_count[2]$_DFFE_PN0P_/D,u_core.u_dcache.miss_addr[7]$_DFF_P_/Q,0.3146,0.3357,-0.0211,0.3362
7,u_core.u_dcache.staged[0]$_DFFE_PN0P_/D,u_core.u_dcache.miss_addr[7]$_DFF_P_/Q,0.3207,0.3412,-0.0205,0.3417
8,u_core.u_dcache.staged[2]$_DFFE_PN0P_/D,u_core.u_dcache.miss_addr[7]$_DFF_P_/Q,0.3252,0.3455,-0.0203,0.3461
9,u_core.u_dcache.copy_from_snoop$_DFFE_PN0P_/D,u_core.u_dcache.miss_addr[7]$_DFF_P_/Q,0.3338,0.3591,-0.0253,0.3600
10,u_core.u_dcache.write_count[0]$_DFFE_PN0P_/D,u_core.u_dcache.miss_addr[7]$_DFF_P_/Q,0.3624,0.3871,-0.0247,0.3880
11,u_core.u_dcache.write_count[1]$_DFFE_PN0P_/D,u_core.u_dcache.miss_addr[7]$_DFF_P_/Q,0.3664,0.3892,-0.0228,0.3901
12,u_core.u_dcache.write_count[3]$_DFFE_PN0P_/D,u_core.u_dcache.miss_addr[7]$_DFF_P_/Q,0.3987,0.4215,-0.0228,0.4225
13,u_core.u_dcache.valid0[38]$_DFFE_PN0P_/D,u_core.u_dcache.m2_addr[7]$_DFF_P_/Q,0.3785,0.4435,-0.0650,0.4445
14,u_core.u_bufmgr.g_bank[2].u_bank.dout[17]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[2].u_bank.u_macro/A_DOUT[17],0.4565,0.4491,+0.0074,0.4498
15,u_core.u_dcache.u_sb_gate.u_cell/GATE,u_core.u_dcache.u_tags.dout[22]$_DFFE_PP_/Q,0.4894,0.4677,+0.0217,0.4677
16,u_core.u_bufmgr.g_bank[3].u_bank.dout[9]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[3].u_bank.u_macro/A_DOUT[9],0.4492,0.4728,-0.0236,0.4728
17,u_core.u_dcache.lru[15]$_DFFE_PN0P_/D,u_core.u_dcache.miss_addr[7]$_DFF_P_/Q,0.4696,0.4801,-0.0105,0.4809
18,u_core.u_dcache.lru[23]$_DFFE_PN0P_/D,u_core.u_dcache.miss_addr[9]$_DFF_P_/Q,0.4731,0.4840,-0.0109,0.4853
19,u_core.u_icache.u_tags.dout[29]$_DFFE_PP_/D,u_core.u_icache.u_tags.u_macro/A_DOUT[29],0.4835,0.4872,-0.0037,0.4949
20,u_core.u_bufmgr.g_bank[3].u_bank.dout[12]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[3].u_bank.u_macro/A_DOUT[12],0.4822,0.4972,-0.0150,0.4967
21,u_core.u_dcache.dirty0[14]$_DFFE_PN0P_/D,u_core.u_dcache.m2_addr[7]$_DFF_P_/Q,0.4645,0.5023,-0.0378,0.5007
22,u_core.u_dcache.valid1[38]$_DFFE_PN0P_/D,u_core.u_dcache.m2_addr[7]$_DFF_P_/Q,0.4601,0.5147,-0.0546,0.5155
23,u_core.u_icache.u_tags.dout[28]$_DFFE_PP_/D,u_core.u_icache.u_tags.u_macro/A_DOUT[28],0.5272,0.5253,+0.0019,0.5337
24,u_core.u_dcache.snoop_match[0]$_DFFE_PP_/D,u_core.u_dcache.snoop_state[3]$_DFFE_PN0P_/Q,0.5283,0.5421,-0.0138,0.5444
25,u_core.u_dcache.snoop_match[1]$_DFFE_PP_/D,u_core.u_dcache.snoop_state[3]$_DFFE_PN0P_/Q,0.5273,0.5436,-0.0163,0.5459
26,u_core.u_bufmgr.g_bank[3].u_bank.dout[11]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[3].u_bank.u_macro/A_DOUT[11],0.5798,0.5731,+0.0067,0.5725
27,u_core.u_dcache.sb_valid$_DFF_PN0_/D,u_core.u_dcache.u_tags.dout[22]$_DFFE_PP_/Q,0.5793,0.5751,+0.0042,0.5753
28,u_core.u_bufmgr.g_bank[3].u_bank.dout[8]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[3].u_bank.u_macro/A_DOUT[8],0.5645,0.5772,-0.0127,0.5780
29,u_core.u_dcache.copy_set[4]$_DFFE_PP_/D,u_core.u_dcache.miss_addr[7]$_DFF_P_/Q,0.5397,0.5780,-0.0383,0.5785
30,u_core.u_bufmgr.g_bank[2].u_bank.dout[19]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[2].u_bank.u_macro/A_DOUT[19],0.5777,0.5853,-0.0076,0.5852
31,u_core.u_icache.u_tags.dout[22]$_DFFE_PP_/D,u_core.u_icache.u_tags.u_macro/A_DOUT[22],0.5855,0.5875,-0.0020,0.5891
32,u_core.u_icache.u_tags.dout[27]$_DFFE_PP_/D,u_core.u_icache.u_tags.u_macro/A_DOUT[27],0.5898,0.5928,-0.0030,0.6017
33,u_core.u_dcache.valid1[6]$_DFFE_PN0P_/D,u_core.u_dcache.m2_addr[7]$_DFF_P_/Q,0.5409,0.6016,-0.0607,0.6023
34,u_core.u_dcache.cb_pending$_DFFE_PN0P_/D,u_core.u_dcache.miss_addr[7]$_DFF_P_/Q,0.5772,0.6040,-0.0268,0.6048
35,u_core.u_dcache.copy_way$_DFFE_PP_/D,u_core.u_dcache.miss_addr[7]$_DFF_P_/Q,0.5709,0.6078,-0.0369,0.6082
36,u_core.u_dcache.copy_set[5]$_DFFE_PP_/D,u_core.u_dcache.miss_addr[7]$_DFF_P_/Q,0.5699,0.6082,-0.0383,0.6086
37,u_core.u_bufmgr.g_bank[3].u_bank.dout[13]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[3].u_bank.u_macro/A_DOUT[13],0.6094,0.6098,-0.0004,0.6097
38,u_core.u_dcache.lru[6]$_DFFE_PN0P_/D,u_core.u_dcache.miss_addr[10]$_DFF_P_/Q,0.5948,0.6143,-0.0195,0.6137
39,u_core.u_bufmgr.g_bank[3].u_bank.dout[10]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[3].u_bank.u_macro/A_DOUT[10],0.6219,0.6184,+0.0035,0.6184
40,u_core.u_dcache.copy_set[1]$_DFFE_PP_/D,u_core.u_dcache.miss_addr[7]$_DFF_P_/Q,0.5883,0.6246,-0.0363,0.6251
41,u_core.u_dcache.valid0[50]$_DFFE_PN0P_/D,u_core.u_dcache.snoop_state[3]$_DFFE_PN0P_/Q,0.6147,0.6272,-0.0125,0.6263
42,u_core.u_bufmgr.g_bank[2].u_bank.dout[21]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[2].u_bank.u_macro/A_DOUT[21],0.6321,0.6279,+0.0042,0.6288
43,u_core.u_dcache.valid0[4]$_DFFE_PN0P_/D,u_core.u_dcache.m2_addr[7]$_DFF_P_/Q,0.6031,0.6297,-0.0266,0.6296
44,u_core.u_dcache.u_way0.u_macro/A_ADDR[0],u_core.u_dcache.snoop_state[1]$_DFFE_PN0P_/Q,0.6057,0.6388,-0.0331,0.6385
45,u_core.u_icache.u_tags.dout[21]$_DFFE_PP_/D,u_core.u_icache.u_tags.u_macro/A_DOUT[21],0.6371,0.6426,-0.0055,0.6440
46,u_core.u_bufmgr.g_bank[2].u_bank.dout[6]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[2].u_bank.u_macro/A_DOUT[6],0.6499,0.6477,+0.0022,0.6595
47,u_core.u_dcache.valid0[43]$_DFFE_PN0P_/D,u_core.u_dcache.snoop_state[3]$_DFFE_PN0P_/Q,0.6444,0.6478,-0.0034,0.6466
48,u_core.u_dcache.valid0[6]$_DFFE_PN0P_/D,u_core.u_dcache.m2_addr[7]$_DFF_P_/Q,0.5950,0.6495,-0.0545,0.6503
49,u_core.u_bufmgr.g_bank[3].u_bank.dout[15]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[3].u_bank.u_macro/A_DOUT[15],0.6704,0.6741,-0.0037,0.6742
50,u_core.u_dcache.dirty0[38]$_DFFE_PN0P_/D,u_core.u_dcache.m2_addr[7]$_DFF_P_/Q,0.6142,0.6750,-0.0608,0.6758
51,u_core.u_bufmgr.g_bank[1].u_bank.dout[15]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[1].u_bank.u_macro/A_DOUT[15],0.6704,0.6760,-0.0056,0.6854
52,u_core.u_dcache.copy_busy$_DFFE_PN0P_/D,u_core.u_dcache.miss_addr[7]$_DFF_P_/Q,0.6547,0.6790,-0.0243,0.6796
53,u_core.u_dcache.dirty1[38]$_DFFE_PN0P_/D,u_core.u_dcache.m2_addr[7]$_DFF_P_/Q,0.6333,0.6865,-0.0532,0.6874
54,u_core.u_dcache.valid1[4]$_DFFE_PN0P_/D,u_core.u_dcache.m2_addr[7]$_DFF_P_/Q,0.6635,0.6888,-0.0253,0.6887
55,u_core.u_dcache.dirty0[6]$_DFFE_PN0P_/D,u_core.u_dcache.m2_addr[7]$_DFF_P_/Q,0.6343,0.6890,-0.0547,0.6898
56,u_core.u_bufmgr.g_bank[3].u_bank.dout[7]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[3].u_bank.u_macro/A_DOUT[7],0.6688,0.6894,-0.0206,0.6993
57,u_core.u_dcache.copy_read_count[2]$_DFFE_PN0P_/D,u_core.u_dcache.miss_addr[7]$_DFF_P_/Q,0.6639,0.6895,-0.0256,0.6901
58,u_core.u_dcache.valid0[15]$_DFFE_PN0P_/D,u_core.u_dcache.miss_addr[7]$_DFF_P_/Q,0.6893,0.6918,-0.0025,0.6922
59,u_core.u_bufmgr.g_bank[3].u_bank.dout[14]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[3].u_bank.u_macro/A_DOUT[14],0.6988,0.6947,+0.0041,0.6952
60,u_core.u_bufmgr.g_bank[2].u_bank.dout[9]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[2].u_bank.u_macro/A_DOUT[9],0.7067,0.7030,+0.0037,0.7029
61,u_core.u_bufmgr.g_bank[3].u_bank.dout[19]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[3].u_bank.u_macro/A_DOUT[19],0.7192,0.7080,+0.0112,0.7202
62,u_core.u_bufmgr.g_bank[3].u_bank.dout[20]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[3].u_bank.u_macro/A_DOUT[20],0.7129,0.7098,+0.0031,0.7201
63,u_core.u_dcache.copy_read_count[1]$_DFFE_PN0P_/D,u_core.u_dcache.miss_addr[7]$_DFF_P_/Q,0.6877,0.7131,-0.0254,0.7136
64,u_core.u_dcache.valid0[44]$_DFFE_PN0P_/D,u_core.u_dcache.snoop_state[3]$_DFFE_PN0P_/Q,0.7037,0.7132,-0.0095,0.7127
65,u_core.u_dcache.cb_line[16]$_DFFE_PP_/D,u_core.u_dcache.snoop_state[3]$_DFFE_PN0P_/Q,0.7220,0.7135,+0.0085,0.7136
66,u_core.u_sdram_sched.direct_ok_q$_DFFE_PN0P_/D,u_core.u_xbar.sq_req[24]$_DFFE_PN0P_/Q,0.6492,0.7176,-0.0684,0.7180
67,u_core.u_dcache.dirty0[4]$_DFFE_PN0P_/D,u_core.u_dcache.m2_addr[7]$_DFF_P_/Q,0.7101,0.7240,-0.0139,0.7239
68,u_core.u_dcache.dirty1[6]$_DFFE_PN0P_/D,u_core.u_dcache.m2_addr[7]$_DFF_P_/Q,0.6767,0.7303,-0.0536,0.7311
69,u_core.u_cpu.w_data[6]$_DFF_P_/D,u_core.u_dcache.u_tags.dout[22]$_DFFE_PP_/Q,0.7091,0.7379,-0.0288,0.7384
70,u_core.u_dcache.valid0[62]$_DFFE_PN0P_/D,u_core.u_dcache.snoop_state[3]$_DFFE_PN0P_/Q,0.7269,0.7400,-0.0131,0.7388
71,u_core.u_dcache.valid0[54]$_DFFE_PN0P_/D,u_core.u_dcache.m2_addr[7]$_DFF_P_/Q,0.6989,0.7504,-0.0515,0.7511
72,u_core.u_dcache.valid0[40]$_DFFE_PN0P_/D,u_core.u_dcache.snoop_state[3]$_DFFE_PN0P_/Q,0.7347,0.7522,-0.0175,0.7515
73,u_core.u_bufmgr.g_bank[1].u_bank.dout[10]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[1].u_bank.u_macro/A_DOUT[10],0.7505,0.7548,-0.0043,0.7544
74,u_core.u_icache.u_tags.dout[20]$_DFFE_PP_/D,u_core.u_icache.u_tags.u_macro/A_DOUT[20],0.7510,0.7556,-0.0046,0.7676
75,u_core.u_dcache.valid0[31]$_DFFE_PN0P_/D,u_core.u_dcache.miss_addr[7]$_DFF_P_/Q,0.7310,0.7559,-0.0249,0.7563
76,u_core.u_dcache.valid0[59]$_DFFE_PN0P_/D,u_core.u_dcache.snoop_state[3]$_DFFE_PN0P_/Q,0.7459,0.7581,-0.0122,0.7569
77,u_core.u_icache.u_tags.dout[31]$_DFFE_PP_/D,u_core.u_icache.u_tags.u_macro/A_DOUT[31],0.7595,0.7604,-0.0009,0.7617
78,u_core.u_dcache.u_way1.dout[2]$_DFFE_PP_/D,u_core.u_dcache.u_way1.u_macro/A_DOUT[2],0.7651,0.7628,+0.0023,0.7771
79,u_core.u_dcache.dirty0[52]$_DFFE_PN0P_/D,u_core.u_dcache.snoop_state[3]$_DFFE_PN0P_/Q,0.7599,0.7664,-0.0065,0.7656
80,u_core.u_bufmgr.g_bank[3].u_bank.dout[16]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[3].u_bank.u_macro/A_DOUT[16],0.7587,0.7673,-0.0086,0.7766
81,u_core.u_bufmgr.g_bank[2].u_bank.dout[10]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[2].u_bank.u_macro/A_DOUT[10],0.7768,0.7726,+0.0042,0.7735
82,u_core.u_dcache.u_way1.u_macro/A_ADDR[0],u_core.u_dcache.snoop_state[1]$_DFFE_PN0P_/Q,0.7388,0.7730,-0.0342,0.7725
83,u_core.u_dcache.lru[30]$_DFFE_PN0P_/D,u_core.u_dcache.miss_addr[7]$_DFF_P_/Q,0.7565,0.7779,-0.0214,0.7782
84,u_core.u_bufmgr.g_bank[2].u_bank.dout[18]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[2].u_bank.u_macro/A_DOUT[18],0.7840,0.7816,+0.0024,0.7823
85,u_core.u_icache.u_tags.dout[30]$_DFFE_PP_/D,u_core.u_icache.u_tags.u_macro/A_DOUT[30],0.7885,0.7867,+0.0018,0.7932
86,u_core.u_bufmgr.g_bank[3].u_bank.dout[21]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[3].u_bank.u_macro/A_DOUT[21],0.7923,0.7874,+0.0049,0.7929
87,u_core.u_dcache.valid0[33]$_DFFE_PN0P_/D,u_core.u_dcache.snoop_state[3]$_DFFE_PN0P_/Q,0.7840,0.7876,-0.0036,0.7869
88,u_core.u_bufmgr.g_bank[2].u_bank.dout[7]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[2].u_bank.u_macro/A_DOUT[7],0.7850,0.7909,-0.0059,0.8021
89,u_core.u_dcache.u_way1.dout[1]$_DFFE_PP_/D,u_core.u_dcache.u_way1.u_macro/A_DOUT[1],0.7870,0.7912,-0.0042,0.7951
90,u_core.u_bufmgr.g_bank[2].u_bank.dout[4]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[2].u_bank.u_macro/A_DOUT[4],0.7973,0.7924,+0.0049,0.8050
91,u_core.u_sdram_sched.column_ok_q[2]$_DFFE_PN0P_/D,u_core.u_xbar.sq_req[24]$_DFFE_PN0P_/Q,0.7188,0.7924,-0.0736,0.7929
92,u_core.u_dcache.valid0[5]$_DFFE_PN0P_/D,u_core.u_dcache.m2_addr[7]$_DFF_P_/Q,0.7975,0.7954,+0.0021,0.7962
93,u_core.u_bufmgr.g_bank[1].u_bank.dout[12]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[1].u_bank.u_macro/A_DOUT[12],0.7923,0.7957,-0.0034,0.7952
94,u_core.u_dcache.lru[13]$_DFFE_PN0P_/D,u_core.u_dcache.miss_state[0]$_DFFE_PN0P_/Q,0.7448,0.8086,-0.0638,0.8090
95,u_core.u_dcache.valid0[24]$_DFFE_PN0P_/D,u_core.u_dcache.m2_addr[8]$_DFF_P_/Q,0.7925,0.8088,-0.0163,0.8080
96,u_core.u_dcache.lru[12]$_DFFE_PN0P_/D,u_core.u_dcache.miss_state[0]$_DFFE_PN0P_/Q,0.7683,0.8191,-0.0508,0.8193
97,u_core.u_cpu.w_data[3]$_DFF_P_/D,u_core.u_dcache.u_tags.dout[22]$_DFFE_PP_/Q,0.7854,0.8206,-0.0352,0.8211
98,u_core.u_bufmgr.g_bank[1].u_bank.dout[13]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[1].u_bank.u_macro/A_DOUT[13],0.8151,0.8213,-0.0062,0.8336
99,u_core.u_dcache.valid0[61]$_DFFE_PN0P_/D,u_core.u_dcache.snoop_state[3]$_DFFE_PN0P_/Q,0.8082,0.8230,-0.0148,0.8218
100,u_core.u_cpu.e_rs2_value[0]$_DFF_P_/D,u_core.u_icache.u_tags.dout[37]$_DFFE_PP_/Q,0.7273,0.8306,-0.1033,0.8315
101,u_core.u_dcache.valid0[52]$_DFFE_PN0P_/D,u_core.u_dcache.snoop_state[3]$_DFFE_PN0P_/Q,0.8271,0.8326,-0.0055,0.8318
102,u_core.u_bufmgr.g_bank[1].u_bank.dout[1]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[1].u_bank.u_macro/A_DOUT[1],0.8462,0.8352,+0.0110,0.8388
103,u_core.u_dcache.u_way0.dout[20]$_DFFE_PP_/D,u_core.u_dcache.u_way0.u_macro/A_DOUT[20],0.8321,0.8358,-0.0037,0.8390
104,u_core.u_bufmgr.g_bank[2].u_bank.dout[22]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[2].u_bank.u_macro/A_DOUT[22],0.8452,0.8411,+0.0041,0.8414
105,u_core.u_dcache.valid0[42]$_DFFE_PN0P_/D,u_core.u_dcache.snoop_state[3]$_DFFE_PN0P_/Q,0.8341,0.8411,-0.0070,0.8405
106,u_core.u_bufmgr.g_bank[1].u_bank.dout[4]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[1].u_bank.u_macro/A_DOUT[4],0.8461,0.8427,+0.0034,0.8422
107,u_core.u_bufmgr.g_bank[1].u_bank.dout[7]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[1].u_bank.u_macro/A_DOUT[7],0.8529,0.8483,+0.0046,0.8562
108,u_core.u_dcache.valid0[37]$_DFFE_PN0P_/D,u_core.u_dcache.m2_addr[7]$_DFF_P_/Q,0.8652,0.8487,+0.0165,0.8496
109,u_core.u_cpu.w_data[5]$_DFF_P_/D,u_core.u_dcache.u_tags.dout[22]$_DFFE_PP_/Q,0.8218,0.8489,-0.0271,0.8494
110,u_core.u_cpu.w_data[0]$_DFF_P_/D,u_core.u_dcache.u_tags.dout[22]$_DFFE_PP_/Q,0.8176,0.8491,-0.0315,0.8495
111,u_core.u_cpu.w_data[1]$_DFF_P_/D,u_core.u_dcache.u_tags.dout[22]$_DFFE_PP_/Q,0.8207,0.8498,-0.0291,0.8503
112,u_core.u_dcache.u_way1.dout[0]$_DFFE_PP_/D,u_core.u_dcache.u_way1.u_macro/A_DOUT[0],0.8513,0.8501,+0.0012,0.8504
113,u_core.u_cpu.e_target[22]$_DFFE_PP_/D,u_core.u_icache.u_tags.dout[37]$_DFFE_PP_/Q,0.7802,0.8509,-0.0707,0.8514
114,u_core.u_cpu.w_data[4]$_DFF_P_/D,u_core.u_dcache.u_tags.dout[22]$_DFFE_PP_/Q,0.8166,0.8514,-0.0348,0.8518
115,u_core.u_dcache.valid0[13]$_DFFE_PN0P_/D,u_core.u_dcache.miss_state[0]$_DFFE_PN0P_/Q,0.7992,0.8525,-0.0533,0.8525
116,u_core.u_dcache.dirty0[33]$_DFFE_PN0P_/D,u_core.u_dcache.snoop_state[3]$_DFFE_PN0P_/Q,0.8488,0.8529,-0.0041,0.8521
117,u_core.u_dcache.u_way1.dout[7]$_DFFE_PP_/D,u_core.u_dcache.u_way1.u_macro/A_DOUT[7],0.8570,0.8534,+0.0036,0.8552
118,u_core.u_bufmgr.g_bank[1].u_bank.dout[6]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[1].u_bank.u_macro/A_DOUT[6],0.8597,0.8544,+0.0053,0.8538
119,u_core.u_bufmgr.g_bank[1].u_bank.dout[11]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[1].u_bank.u_macro/A_DOUT[11],0.8588,0.8562,+0.0026,0.8557
120,u_core.u_bufmgr.g_bank[2].u_bank.dout[11]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[2].u_bank.u_macro/A_DOUT[11],0.8566,0.8572,-0.0006,0.8580
121,u_core.u_dcache.u_way1.dout[51]$_DFFE_PP_/D,u_core.u_dcache.u_way1.u_macro/A_DOUT[51],0.8582,0.8574,+0.0008,0.8585
122,u_core.u_dcache.valid1[8]$_DFFE_PN0P_/D,u_core.u_dcache.miss_addr[10]$_DFF_P_/Q,0.8183,0.8579,-0.0396,0.8569
123,u_core.u_bufmgr.g_bank[2].u_bank.dout[20]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[2].u_bank.u_macro/A_DOUT[20],0.8636,0.8584,+0.0052,0.8652
124,u_core.u_dcache.valid1[54]$_DFFE_PN0P_/D,u_core.u_dcache.m2_addr[7]$_DFF_P_/Q,0.8089,0.8618,-0.0529,0.8627
125,u_core.u_dcache.dirty1[4]$_DFFE_PN0P_/D,u_core.u_dcache.m2_addr[7]$_DFF_P_/Q,0.8423,0.8634,-0.0211,0.8629
126,u_core.u_cpu.w_data[2]$_DFF_P_/D,u_core.u_dcache.u_tags.dout[22]$_DFFE_PP_/Q,0.8378,0.8651,-0.0273,0.8656
127,u_core.u_dcache.dirty0[59]$_DFFE_PN0P_/D,u_core.u_dcache.snoop_state[3]$_DFFE_PN0P_/Q,0.8588,0.8669,-0.0081,0.8657
128,u_core.u_dcache.valid0[39]$_DFFE_PN0P_/D,u_core.u_dcache.snoop_state[3]$_DFFE_PN0P_/Q,0.8482,0.8678,-0.0196,0.8670
129,u_core.u_bufmgr.g_bank[2].u_bank.dout[8]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[2].u_bank.u_macro/A_DOUT[8],0.8695,0.8686,+0.0009,0.8805
130,u_core.u_cpu.e_target[31]$_DFFE_PP_/D,u_core.u_icache.u_tags.dout[37]$_DFFE_PP_/Q,0.7997,0.8693,-0.0696,0.8699
131,u_core.u_dcache.dirty0[54]$_DFFE_PN0P_/D,u_core.u_dcache.m2_addr[7]$_DFF_P_/Q,0.8188,0.8694,-0.0506,0.8701
132,u_core.u_dcache.lru[7]$_DFFE_PN0P_/D,u_core.u_dcache.miss_state[0]$_DFFE_PN0P_/Q,0.8370,0.8698,-0.0328,0.8706
133,u_core.u_bufmgr.g_bank[2].u_bank.dout[31]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[2].u_bank.u_macro/A_DOUT[31],0.8800,0.8755,+0.0045,0.8761
134,u_core.u_dcache.cb_line[19]$_DFFE_PP_/D,u_core.u_dcache.snoop_state[3]$_DFFE_PN0P_/Q,0.8833,0.8757,+0.0076,0.8757
135,u_core.u_dcache.valid0[29]$_DFFE_PN0P_/D,u_core.u_dcache.miss_addr[7]$_DFF_P_/Q,0.8615,0.8768,-0.0153,0.8762
136,u_core.u_bufmgr.g_bank[3].u_bank.dout[17]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[3].u_bank.u_macro/A_DOUT[17],0.8698,0.8774,-0.0076,0.8890
137,u_core.u_bufmgr.g_bank[3].u_bank.dout[31]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[3].u_bank.u_macro/A_DOUT[31],0.8773,0.8797,-0.0024,0.8868
138,u_core.u_icache.u_tags.dout[26]$_DFFE_PP_/D,u_core.u_icache.u_tags.u_macro/A_DOUT[26],0.8773,0.8799,-0.0026,0.8817
139,u_core.u_cpu.e_rs2_value[31]$_DFF_P_/D,u_core.u_icache.u_tags.dout[37]$_DFFE_PP_/Q,0.8166,0.8801,-0.0635,0.8813
140,u_core.u_sdram_sched.hit_q[2]$_DFFE_PN0P_/D,u_core.u_xbar.sq_req[24]$_DFFE_PN0P_/Q,0.8047,0.8810,-0.0763,0.8815
141,u_core.u_dcache.u_way1.dout[3]$_DFFE_PP_/D,u_core.u_dcache.u_way1.u_macro/A_DOUT[3],0.8865,0.8822,+0.0043,0.8966
142,u_core.u_bufmgr.g_bank[2].u_bank.dout[16]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[2].u_bank.u_macro/A_DOUT[16],0.8810,0.8826,-0.0016,0.8824
143,u_core.u_cpu.restart_pc[31]$_DFF_PP0_/D,u_core.u_dcache.u_tags.dout[22]$_DFFE_PP_/Q,0.8719,0.8831,-0.0112,0.8851
144,u_core.u_dcache.u_way1.dout[6]$_DFFE_PP_/D,u_core.u_dcache.u_way1.u_macro/A_DOUT[6],0.8890,0.8850,+0.0040,0.8995
145,u_core.u_icache.u_tags.dout[24]$_DFFE_PP_/D,u_core.u_icache.u_tags.u_macro/A_DOUT[24],0.8889,0.8851,+0.0038,0.8863
146,u_core.u_bufmgr.g_bank[3].u_bank.dout[5]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[3].u_bank.u_macro/A_DOUT[5],0.8931,0.8863,+0.0068,0.8983
147,u_core.u_dcache.u_way0.dout[0]$_DFFE_PP_/D,u_core.u_dcache.u_way0.u_macro/A_DOUT[0],0.8843,0.8883,-0.0040,0.8909
148,u_core.u_dcache.valid0[11]$_DFFE_PN0P_/D,u_core.u_dcache.miss_state[0]$_DFFE_PN0P_/Q,0.8315,0.8891,-0.0576,0.8889
149,u_core.u_dcache.u_way1.dout[12]$_DFFE_PP_/D,u_core.u_dcache.u_way1.u_macro/A_DOUT[12],0.8890,0.8908,-0.0018,0.9011
150,u_core.u_dcache.copy_set[2]$_DFFE_PP_/D,u_core.u_dcache.miss_addr[7]$_DFF_P_/Q,0.8561,0.8915,-0.0354,0.8920
151,u_core.u_dcache.dirty1[55]$_DFFE_PN0P_/D,u_core.u_dcache.m2_addr[5]$_DFF_P_/Q,0.8553,0.8917,-0.0364,0.8926
152,u_core.u_cpu.e_target[25]$_DFFE_PP_/D,u_core.u_icache.u_tags.dout[37]$_DFFE_PP_/Q,0.8296,0.8941,-0.0645,0.8946
153,u_core.u_dcache.dirty0[44]$_DFFE_PN0P_/D,u_core.u_dcache.snoop_state[3]$_DFFE_PN0P_/Q,0.8842,0.8956,-0.0114,0.8949
154,u_core.u_cpu.e_rs2_value[2]$_DFF_P_/D,u_core.u_icache.pc_q2[10]$_DFF_P_/Q,0.8012,0.8957,-0.0945,0.8965
155,u_core.u_icache.u_tags.dout[23]$_DFFE_PP_/D,u_core.u_icache.u_tags.u_macro/A_DOUT[23],0.8967,0.8974,-0.0007,0.8993
156,u_core.u_icache.u_tags.dout[25]$_DFFE_PP_/D,u_core.u_icache.u_tags.u_macro/A_DOUT[25],0.9023,0.8997,+0.0026,0.9010
157,u_core.u_icache.u_tags.dout[61]$_DFFE_PP_/D,u_core.u_icache.u_tags.u_macro/A_DOUT[61],0.8891,0.9018,-0.0127,0.9072
158,u_core.u_bufmgr.g_bank[2].u_bank.dout[12]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[2].u_bank.u_macro/A_DOUT[12],0.8946,0.9026,-0.0080,0.9025
159,u_core.u_bufmgr.g_bank[3].u_bank.dout[6]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[3].u_bank.u_macro/A_DOUT[6],0.9074,0.9054,+0.0020,0.9151
160,u_core.u_dcache.copy_set[3]$_DFFE_PP_/D,u_core.u_dcache.miss_addr[7]$_DFF_P_/Q,0.8725,0.9067,-0.0342,0.9072
161,u_core.u_bufmgr.g_bank[2].u_bank.dout[13]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[2].u_bank.u_macro/A_DOUT[13],0.8984,0.9068,-0.0084,0.9068
162,u_core.u_cpu.e_rs2_value[15]$_DFF_P_/D,u_core.u_icache.pc_q2[10]$_DFF_P_/Q,0.8139,0.9071,-0.0932,0.9078
163,u_core.u_dcache.lru[31]$_DFFE_PN0P_/D,u_core.u_dcache.miss_addr[7]$_DFF_P_/Q,0.8857,0.9072,-0.0215,0.9081
164,u_core.u_icache.u_tags.dout[32]$_DFFE_PP_/D,u_core.u_icache.u_tags.u_macro/A_DOUT[32],0.9080,0.9074,+0.0006,0.9085
165,u_core.u_dcache.copy_set[0]$_DFFE_PP_/D,u_core.u_dcache.miss_addr[7]$_DFF_P_/Q,0.8721,0.9077,-0.0356,0.9082
166,u_core.u_dcache.u_way1.dout[18]$_DFFE_PP_/D,u_core.u_dcache.u_way1.u_macro/A_DOUT[18],0.9149,0.9085,+0.0064,0.9198
167,u_core.u_bufmgr.g_bank[1].u_bank.dout[9]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[1].u_bank.u_macro/A_DOUT[9],0.9215,0.9102,+0.0113,0.9235
168,u_core.u_dcache.u_way1.dout[10]$_DFFE_PP_/D,u_core.u_dcache.u_way1.u_macro/A_DOUT[10],0.9147,0.9114,+0.0033,0.9255
169,u_core.u_cpu.e_target[27]$_DFFE_PP_/D,u_core.u_icache.pc_q2[10]$_DFF_P_/Q,0.8422,0.9182,-0.0760,0.9184
170,u_core.u_dcache.u_way0.dout[1]$_DFFE_PP_/D,u_core.u_dcache.u_way0.u_macro/A_DOUT[1],0.9175,0.9195,-0.0020,0.9212
171,u_core.u_dcache.valid1[21]$_DFFE_PN0P_/D,u_core.u_dcache.m2_addr[5]$_DFF_P_/Q,0.8918,0.9203,-0.0285,0.9212
172,u_core.u_bufmgr.g_bank[1].u_bank.dout[3]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[1].u_bank.u_macro/A_DOUT[3],0.9230,0.9209,+0.0021,0.9203
173,u_core.u_sdram_sched.row_ok_q[2]$_DFFE_PN0P_/D,u_core.u_xbar.sq_req[24]$_DFFE_PN0P_/Q,0.8548,0.9224,-0.0676,0.9228
174,u_core.u_dcache.u_way1.dout[15]$_DFFE_PP_/D,u_core.u_dcache.u_way1.u_macro/A_DOUT[15],0.9210,0.9242,-0.0032,0.9258
175,u_core.u_dcache.u_way1.dout[13]$_DFFE_PP_/D,u_core.u_dcache.u_way1.u_macro/A_DOUT[13],0.9267,0.9250,+0.0017,0.9255
176,u_core.u_dcache.u_way1.dout[14]$_DFFE_PP_/D,u_core.u_dcache.u_way1.u_macro/A_DOUT[14],0.9237,0.9253,-0.0016,0.9371
177,u_core.u_cpu.e_target[20]$_DFFE_PP_/D,u_core.u_icache.u_tags.dout[37]$_DFFE_PP_/Q,0.8503,0.9255,-0.0752,0.9260
178,u_core.u_dcache.cb_line[20]$_DFFE_PP_/D,u_core.u_dcache.snoop_state[3]$_DFFE_PN0P_/Q,0.9261,0.9293,-0.0032,0.9291
179,u_core.u_cpu.e_target[18]$_DFFE_PP_/D,u_core.u_icache.u_tags.dout[37]$_DFFE_PP_/Q,0.8596,0.9299,-0.0703,0.9303
180,u_core.u_dcache.valid0[56]$_DFFE_PN0P_/D,u_core.u_dcache.snoop_state[3]$_DFFE_PN0P_/Q,0.9146,0.9299,-0.0153,0.9287
181,u_core.u_dcache.valid0[51]$_DFFE_PN0P_/D,u_core.u_dcache.m2_addr[5]$_DFF_P_/Q,0.9029,0.9303,-0.0274,0.9315
182,u_core.u_bufmgr.g_bank[3].u_bank.dout[22]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[3].u_bank.u_macro/A_DOUT[22],0.9221,0.9304,-0.0083,0.9429
183,u_core.u_bufmgr.g_bank[3].u_bank.dout[4]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[3].u_bank.u_macro/A_DOUT[4],0.9346,0.9321,+0.0025,0.9388
184,u_core.u_dcache.dirty1[54]$_DFFE_PN0P_/D,u_core.u_dcache.m2_addr[7]$_DFF_P_/Q,0.8815,0.9325,-0.0510,0.9333
185,u_core.u_dcache.lru[10]$_DFFE_PN0P_/D,u_core.u_dcache.miss_state[0]$_DFFE_PN0P_/Q,0.8816,0.9328,-0.0512,0.9331
186,u_core.u_dcache.u_way1.dout[5]$_DFFE_PP_/D,u_core.u_dcache.u_way1.u_macro/A_DOUT[5],0.9315,0.9331,-0.0016,0.9334
187,u_core.u_dcache.u_way0.dout[4]$_DFFE_PP_/D,u_core.u_dcache.u_way0.u_macro/A_DOUT[4],0.9304,0.9334,-0.0030,0.9341
188,u_core.u_dcache.u_way0.dout[57]$_DFFE_PP_/D,u_core.u_dcache.u_way0.u_macro/A_DOUT[57],0.9332,0.9365,-0.0033,0.9387
189,u_core.u_dcache.u_way1.dout[4]$_DFFE_PP_/D,u_core.u_dcache.u_way1.u_macro/A_DOUT[4],0.9381,0.9378,+0.0003,0.9526
190,u_core.u_bufmgr.g_bank[1].u_bank.dout[2]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[1].u_bank.u_macro/A_DOUT[2],0.9440,0.9380,+0.0060,0.9394
191,u_core.u_dcache.valid1[5]$_DFFE_PN0P_/D,u_core.u_dcache.m2_addr[7]$_DFF_P_/Q,0.9405,0.9384,+0.0021,0.9387
192,u_core.u_bufmgr.g_bank[1].u_bank.dout[5]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[1].u_bank.u_macro/A_DOUT[5],0.9387,0.9390,-0.0003,0.9449
193,u_core.u_cpu.e_target[28]$_DFFE_PP_/D,u_core.u_icache.pc_q2[10]$_DFF_P_/Q,0.8618,0.9391,-0.0773,0.9392
194,u_core.u_dcache.valid1[22]$_DFFE_PN0P_/D,u_core.u_dcache.m2_addr[7]$_DFF_P_/Q,0.8965,0.9392,-0.0427,0.9399
195,u_core.u_bufmgr.g_bank[2].u_bank.dout[29]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[2].u_bank.u_macro/A_DOUT[29],0.9476,0.9404,+0.0072,0.9473
196,u_core.u_dcache.dirty1[14]$_DFFE_PN0P_/D,u_core.u_dcache.fence_index[5]$_DFFE_PN0P_/Q,0.8709,0.9427,-0.0718,0.9409
197,u_core.u_dcache.valid0[20]$_DFFE_PN0P_/D,u_core.u_dcache.m2_addr[7]$_DFF_P_/Q,0.9305,0.9436,-0.0131,0.9436
198,u_core.u_cpu.e_rs2_value[22]$_DFF_P_/D,u_core.u_icache.u_tags.dout[37]$_DFFE_PP_/Q,0.8952,0.9437,-0.0485,0.9444
199,u_core.u_dcache.u_way1.dout[56]$_DFFE_PP_/D,u_core.u_dcache.u_way1.u_macro/A_DOUT[56],0.9399,0.9468,-0.0069,0.9567
200,u_core.u_bufmgr.g_bank[1].u_bank.dout[8]$_DFFE_PP_/D,u_core.u_bufmgr.g_bank[1].u_bank.u_macro/A_DOUT[8],0.9553,0.9471,+0.0082,0.9557
