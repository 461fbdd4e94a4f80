# ==============================================================================
# eco2_edits.tcl
# Spare-cell gate change of the readback-status ECO
# ==============================================================================
#
# Written by scripts/eco_spares.py from build/pnr/final.v, build/eco2/synth/bpe.v
# and build/pnr/final.def, with the scan chains of build/pnr/scan_chains.txt.
# Registers: 4 new on spare flip-flops, 1 with a changed input
# Spare cells used: 19 in 7 clusters (11, 21, 22, 23, 26, 39, 40)
# Nets whose pins change: 51
# u_ring.ring_out_data[2]/D: start input net48283 kept, S & !(L & H) with L = u_ring.status[267]/QN and H = _10653_

# New registers on spare flip-flops
# u_ctrl.readback_uncorrectable: cluster 22, 3.0 um from its cone, chain 2 ahead of u_level2.g_update[1].g_forward[3].result_q[21]$_SDFF_PP0_
eco_connect {spare_c22_sdfh_0} D eco2_net_10
eco_connect {spare_c22_sdfh_0} CLK clknet_leaf_0__07907_
eco_connect {spare_c22_sdfh_0} SE net61454
eco_connect {spare_c22_sdfh_0} SI _23285_
eco_connect {spare_c22_sdfh_0} QN eco2_net_1
eco_connect {u_level2.g_update[1].g_forward[3].result_q[21]$_SDFF_PP0_} SI eco2_net_1
# u_ctrl.sts_data[267]: cluster 23, 14.5 um from its cone, chain 2 ahead of u_ctrl.l1_error_node[10]$_SDFFE_PP0P_
eco_connect {spare_c23_sdfh_0} D eco2_net_11
eco_connect {spare_c23_sdfh_0} CLK clknet_leaf_5__07903_
eco_connect {spare_c23_sdfh_0} SE net61517
eco_connect {spare_c23_sdfh_0} SI _05560_
eco_connect {spare_c23_sdfh_0} QN eco2_net_2
eco_connect {u_ctrl.l1_error_node[10]$_SDFFE_PP0P_} SI eco2_net_2
# u_level2.folded_uncorrectable_q: cluster 21, 7.4 um from its cone, chain 3 ahead of u_group_pipe.stage[408]$_DFF_P_
eco_connect {spare_c21_sdfh_0} D eco2_net_16
eco_connect {spare_c21_sdfh_0} CLK clknet_leaf_113_clk
eco_connect {spare_c21_sdfh_0} SE net61444
eco_connect {spare_c21_sdfh_0} SI _00959_
eco_connect {spare_c21_sdfh_0} QN eco2_net_3
eco_connect {u_group_pipe.stage[408]$_DFF_P_} SI eco2_net_3
# u_ring.status[267]: cluster 11, 3.4 um from its cone, chain 8 ahead of u_ring.status[108]$_DFF_P_
eco_connect {spare_c11_sdfh_0} D eco2_net_17
eco_connect {spare_c11_sdfh_0} CLK clknet_leaf_5__07902_
eco_connect {spare_c11_sdfh_0} SE scan_en_tree_0_390_out
eco_connect {spare_c11_sdfh_0} SI _04988_
eco_connect {spare_c11_sdfh_0} QN eco2_net_4
eco_connect {u_ring.status[108]$_DFF_P_} SI eco2_net_4

# Gates of the new and changed cones
# AO21 for u_ctrl.readback_uncorrectable: cluster 21, 8.3 um from its nets
eco_connect {spare_c21_ao21_0} A1 eco2_net_3
eco_connect {spare_c21_ao21_0} A2 _06201_
eco_connect {spare_c21_ao21_0} Y eco2_net_5
# NOR2 for u_ctrl.readback_uncorrectable: cluster 22, 11.0 um from its nets
eco_connect {spare_c22_nor2_0} A eco2_net_5
eco_connect {spare_c22_nor2_0} B _06330_
eco_connect {spare_c22_nor2_0} Y eco2_net_6
# NAND2 for u_ctrl.readback_uncorrectable: cluster 22, 6.0 um from its nets
eco_connect {spare_c22_nand2_0} A _10783_
eco_connect {spare_c22_nand2_0} B eco2_net_6
eco_connect {spare_c22_nand2_0} Y eco2_net_7
# NOR2 for u_ctrl.readback_uncorrectable: cluster 21, 3.1 um from its nets
eco_connect {spare_c21_nor2_0} A _06064_
eco_connect {spare_c21_nor2_0} B _06329_
eco_connect {spare_c21_nor2_0} Y eco2_net_8
# NAND2 for u_ctrl.readback_uncorrectable: cluster 22, 7.5 um from its nets
eco_connect {spare_c22_nand2_1} A _10783_
eco_connect {spare_c22_nand2_1} B eco2_net_8
eco_connect {spare_c22_nand2_1} Y eco2_net_9
# NAND2 for u_ctrl.readback_uncorrectable: cluster 40, 14.3 um from its nets
eco_connect {spare_c40_nand2_0} A eco2_net_7
eco_connect {spare_c40_nand2_0} B eco2_net_9
eco_connect {spare_c40_nand2_0} Y eco2_net_10
# INV for u_ctrl.sts_data[267]: cluster 22, 9.6 um from its nets
eco_connect {spare_c22_inv_0} A eco2_net_1
eco_connect {spare_c22_inv_0} Y eco2_net_11
# NAND2 for u_level2.folded_uncorrectable_q: cluster 21, 5.2 um from its nets
eco_connect {spare_c21_nand2_0} A _00943_
eco_connect {spare_c21_nand2_0} B _00945_
eco_connect {spare_c21_nand2_0} Y eco2_net_12
# NOR2 for u_level2.folded_uncorrectable_q: cluster 21, 5.5 um from its nets
eco_connect {spare_c21_nor2_1} A _00944_
eco_connect {spare_c21_nor2_1} B eco2_net_12
eco_connect {spare_c21_nor2_1} Y eco2_net_13
# NAND2 for u_level2.folded_uncorrectable_q: cluster 21, 15.3 um from its nets
eco_connect {spare_c21_nand2_1} A net31340
eco_connect {spare_c21_nand2_1} B _10893_
eco_connect {spare_c21_nand2_1} Y eco2_net_14
# NOR2 for u_level2.folded_uncorrectable_q: cluster 22, 14.6 um from its nets
eco_connect {spare_c22_nor2_1} A _04304_
eco_connect {spare_c22_nor2_1} B eco2_net_14
eco_connect {spare_c22_nor2_1} Y eco2_net_15
# AO21 for u_level2.folded_uncorrectable_q: cluster 39, 16.2 um from its nets
eco_connect {spare_c39_ao21_0} A1 eco2_net_13
eco_connect {spare_c39_ao21_0} A2 eco2_net_15
eco_connect {spare_c39_ao21_0} Y eco2_net_16
# INV for u_ring.status[267]: cluster 11, 10.1 um from its nets
eco_connect {spare_c11_inv_0} A eco2_net_2
eco_connect {spare_c11_inv_0} Y eco2_net_17
# NAND2 for u_ring.ring_out_data[2]: cluster 11, 3.4 um from its nets
eco_connect {spare_c11_nand2_0} A eco2_net_4
eco_connect {spare_c11_nand2_0} B _10653_
eco_connect {spare_c11_nand2_0} Y eco2_net_18
# AO21 for u_ring.ring_out_data[2]: cluster 26, 4.4 um from its nets
eco_connect {spare_c26_ao21_0} A1 net48283
eco_connect {spare_c26_ao21_0} A2 eco2_net_18
eco_connect {spare_c26_ao21_0} Y eco2_net_19

# Register inputs moved to the new cones
eco_connect {u_ring.ring_out_data[2]$_SDFF_PP0_} D eco2_net_19
