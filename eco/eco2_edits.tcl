# ==============================================================================
# eco2_edits.tcl
# Spare-cell gate change of the readback-status ECO
# ==============================================================================
#
# Written by scripts/eco_spares.py from build/pnr/final.v, build/eco2/synth/bpe.v
# and build/pnr/final.def, with the scan chains of build/pnr/scan_chains.txt.
# Registers: 3 new on spare flip-flops, 1 with a changed input
# Spare cells used: 26 in 10 clusters (21, 22, 23, 24, 25, 26, 27, 28, 40, 42)
# Nets whose pins change: 54
# u_ring.ring_out_data[2]/D: 40 patterns justified through 1 paths from u_ring.status[267]/QN
# u_ring.ring_out_data[2]/D: 5 products of start nets tried, the last proved equal to the target
# u_ring.ring_out_data[2]/D: start input net48283 kept, S | (L & H) with L = !u_ring.status[267]/QN and H = _22142_ & !_22854_

# New registers on spare flip-flops
# u_ctrl.readback_uncorrectable: cluster 22, 5.5 um from its cone, chain 2 ahead of u_level2.g_update[1].g_forward[3].result_q[21]$_SDFF_PP0_
eco_connect {spare_c22_sdfh_0} D eco2_net_7
eco_connect {spare_c22_sdfh_0} CLK clknet_leaf_0__07907_
eco_connect {spare_c22_sdfh_0} SE net61454
eco_connect {spare_c22_sdfh_0} SI _23285_
eco_connect {spare_c22_sdfh_0} QN eco2_net_1
eco_connect {u_level2.g_update[1].g_forward[3].result_q[21]$_SDFF_PP0_} SI eco2_net_21
# u_ctrl.sts_data[267]: cluster 23, 2.6 um from its cone, chain 2 ahead of u_ctrl.l1_error_node[10]$_SDFFE_PP0P_
eco_connect {spare_c23_sdfh_0} D eco2_net_8
eco_connect {spare_c23_sdfh_0} CLK clknet_leaf_5__07903_
eco_connect {spare_c23_sdfh_0} SE net61517
eco_connect {spare_c23_sdfh_0} SI _05560_
eco_connect {spare_c23_sdfh_0} QN eco2_net_2
eco_connect {u_ctrl.l1_error_node[10]$_SDFFE_PP0P_} SI eco2_net_2
# u_ring.status[267]: cluster 24, 3.5 um from its cone, chain 8 ahead of u_ring.status[27]$_DFF_P_
eco_connect {spare_c24_sdfh_0} D eco2_net_26
eco_connect {spare_c24_sdfh_0} CLK clknet_leaf_9__07902_
eco_connect {spare_c24_sdfh_0} SE net61528
eco_connect {spare_c24_sdfh_0} SI _04944_
eco_connect {spare_c24_sdfh_0} QN eco2_net_3
eco_connect {u_ring.status[27]$_DFF_P_} SI eco2_net_3

# Gates of the new and changed cones
# INV for u_ctrl.readback_uncorrectable: cluster 21, 1.4 um from its nets
eco_connect {spare_c21_inv_1} A _06064_
eco_connect {spare_c21_inv_1} Y eco2_net_4
# NOR2 for u_ctrl.readback_uncorrectable: cluster 21, 7.5 um from its nets
eco_connect {spare_c21_nor2_1} A eco2_net_15
eco_connect {spare_c21_nor2_1} B _06201_
eco_connect {spare_c21_nor2_1} Y eco2_net_5
# AO21 for u_ctrl.readback_uncorrectable: cluster 22, 8.4 um from its nets
eco_connect {spare_c22_ao21_0} A1 eco2_net_17
eco_connect {spare_c22_ao21_0} A2 eco2_net_4
eco_connect {spare_c22_ao21_0} B eco2_net_5
eco_connect {spare_c22_ao21_0} Y eco2_net_6
# AO21 for u_ctrl.readback_uncorrectable: cluster 40, 14.0 um from its nets
eco_connect {spare_c40_ao21_0} A1 eco2_net_16
eco_connect {spare_c40_ao21_0} A2 eco2_net_25
eco_connect {spare_c40_ao21_0} Y eco2_net_7
# NOR2 for u_ctrl.sts_data[267]: cluster 22, 10.1 um from its nets
eco_connect {spare_c22_nor2_1} A _06321_
eco_connect {spare_c22_nor2_1} B eco2_net_1
eco_connect {spare_c22_nor2_1} Y eco2_net_8
# INV for u_ring.status[267]: cluster 23, 9.2 um from its nets
eco_connect {spare_c23_inv_1} A eco2_net_2
eco_connect {spare_c23_inv_1} Y eco2_net_9
# INV for u_ring.ring_out_data[2]: cluster 23, 10.6 um from its nets
eco_connect {spare_c23_inv_0} A eco2_net_20
eco_connect {spare_c23_inv_0} Y eco2_net_10
# NAND2 for u_ring.ring_out_data[2]: cluster 24, 15.9 um from its nets
eco_connect {spare_c24_nand2_1} A eco2_net_19
eco_connect {spare_c24_nand2_1} B eco2_net_22
eco_connect {spare_c24_nand2_1} Y eco2_net_11
# NOR2 for u_ring.ring_out_data[2]: cluster 24, 12.3 um from its nets
eco_connect {spare_c24_nor2_1} A eco2_net_3
eco_connect {spare_c24_nor2_1} B eco2_net_11
eco_connect {spare_c24_nor2_1} Y eco2_net_12
# NOR2 for u_ring.ring_out_data[2]: cluster 26, 6.0 um from its nets
eco_connect {spare_c26_nor2_1} A eco2_net_23
eco_connect {spare_c26_nor2_1} B net48283
eco_connect {spare_c26_nor2_1} Y eco2_net_13
# INV for u_ring.ring_out_data[2]: cluster 27, 6.3 um from its nets
eco_connect {spare_c27_inv_1} A eco2_net_13
eco_connect {spare_c27_inv_1} Y eco2_net_14
# BUF for the wire of _06330_: cluster 21, 4.9 um from its nets
eco_connect {spare_c21_buf_1} A _06330_
eco_connect {spare_c21_buf_1} Y eco2_net_15
# BUF for the wire of _10783_: cluster 40, 9.8 um from its nets
eco_connect {spare_c40_buf_1} A _10783_
eco_connect {spare_c40_buf_1} Y eco2_net_16
# BUF for the wire of _11405_: cluster 22, 4.7 um from its nets
eco_connect {spare_c22_buf_1} A _11405_
eco_connect {spare_c22_buf_1} Y eco2_net_17
# BUF for the wire of _22142_: cluster 23, 14.8 um from its nets
eco_connect {spare_c23_buf_1} A _22142_
eco_connect {spare_c23_buf_1} Y eco2_net_18
# BUF for the wire of _22142_: cluster 24, 4.0 um from its nets
eco_connect {spare_c24_buf_1} A eco2_net_18
eco_connect {spare_c24_buf_1} Y eco2_net_19
# BUF for the wire of _22854_: cluster 23, 5.4 um from its nets
eco_connect {spare_c23_buf_0} A _22854_
eco_connect {spare_c23_buf_0} Y eco2_net_20
# BUF for the wire of eco2_net_1: cluster 22, 2.4 um from its nets
eco_connect {spare_c22_buf_0} A eco2_net_1
eco_connect {spare_c22_buf_0} Y eco2_net_21
# BUF for the wire of eco2_net_10: cluster 24, 16.0 um from its nets
eco_connect {spare_c24_buf_0} A eco2_net_10
eco_connect {spare_c24_buf_0} Y eco2_net_22
# BUF for the wire of eco2_net_12: cluster 25, 2.9 um from its nets
eco_connect {spare_c25_buf_1} A eco2_net_12
eco_connect {spare_c25_buf_1} Y eco2_net_23
# BUF for the wire of eco2_net_14: cluster 28, 7.6 um from its nets
eco_connect {spare_c28_buf_1} A eco2_net_14
eco_connect {spare_c28_buf_1} Y eco2_net_24
# BUF for the wire of eco2_net_6: cluster 40, 13.3 um from its nets
eco_connect {spare_c40_buf_0} A eco2_net_6
eco_connect {spare_c40_buf_0} Y eco2_net_25
# BUF for the wire of eco2_net_9: cluster 42, 19.6 um from its nets
eco_connect {spare_c42_buf_1} A eco2_net_9
eco_connect {spare_c42_buf_1} Y eco2_net_26

# Register inputs moved to the new cones
eco_connect {u_ring.ring_out_data[2]$_SDFF_PP0_} D eco2_net_24
