# ==============================================================================
# eco2_edits.tcl
# Spare-cell gate change of the readback-status ECO
# ==============================================================================
#
# Written by scripts/eco_spares.py from build/pnr/final.v, build/eco2/synth/bpe.v
# and build/pnr/final.def, with the scan chains of build/pnr/scan_chains.txt.
# Registers: 3 new on spare flip-flops, 1 with a changed input
# Spare cells used: 38 in 12 clusters (11, 21, 22, 23, 24, 25, 26, 27, 28, 40, 41, 42)
# Nets whose pins change: 68
# u_ring.ring_out_data[2]/D: 40 patterns justified through 1 paths from u_ring.status[267]/QN
# u_ring.ring_out_data[2]/D: 4 products of start nets tried, the last proved equal to the target
# u_ring.ring_out_data[2]/D: start input net48283 kept, S | (L & H) with L = !u_ring.status[267]/QN and H = _22142_ & !_22854_
# spare_c21_buf_0/Y: no spare buffer or inverter pair within 9 um, so no repair
# u_level2.readback_q$_SDFF_PP0_/QN: no spare buffer or inverter pair within 9 um, so no repair
# spare_c21_inv_0/Y: no spare buffer or inverter pair within 9 um, so no repair

# New registers on spare flip-flops
# u_ctrl.readback_uncorrectable: cluster 22, 6.0 um from its cone, chain 2 ahead of u_level2.g_update[1].g_forward[3].result_q[21]$_SDFF_PP0_
eco_connect {spare_c22_sdfh_0} D eco2_net_7
eco_connect {spare_c22_sdfh_0} CLK clknet_leaf_0__07907_
eco_connect {spare_c22_sdfh_0} SE net61454
eco_connect {spare_c22_sdfh_0} SI _23285_
eco_connect {spare_c22_sdfh_0} QN eco2_net_1
eco_connect {u_level2.g_update[1].g_forward[3].result_q[21]$_SDFF_PP0_} SI eco2_net_19
# u_ctrl.sts_data[267]: cluster 23, 3.8 um from its cone, chain 2 ahead of u_ctrl.l1_error_node[10]$_SDFFE_PP0P_
eco_connect {spare_c23_sdfh_0} D eco2_net_8
eco_connect {spare_c23_sdfh_0} CLK clknet_leaf_5__07903_
eco_connect {spare_c23_sdfh_0} SE net61517
eco_connect {spare_c23_sdfh_0} SI _05560_
eco_connect {spare_c23_sdfh_0} QN eco2_net_2
eco_connect {u_ctrl.l1_error_node[10]$_SDFFE_PP0P_} SI eco2_net_2
# u_ring.status[267]: cluster 24, 3.3 um from its cone, chain 8 ahead of u_ring.status[27]$_DFF_P_
eco_connect {spare_c24_sdfh_0} D eco2_net_24
eco_connect {spare_c24_sdfh_0} CLK clknet_leaf_9__07902_
eco_connect {spare_c24_sdfh_0} SE net61528
eco_connect {spare_c24_sdfh_0} SI _04944_
eco_connect {spare_c24_sdfh_0} QN eco2_net_3
eco_connect {u_ring.status[27]$_DFF_P_} SI eco2_net_22

# Gates of the new and changed cones
# NOR2 for u_ctrl.readback_uncorrectable: cluster 21, 5.2 um from its nets
eco_connect {spare_c21_nor2_1} A eco2_net_36
eco_connect {spare_c21_nor2_1} B eco2_net_31
eco_connect {spare_c21_nor2_1} Y eco2_net_4
# NOR2 for u_ctrl.readback_uncorrectable: cluster 22, 12.6 um from its nets
eco_connect {spare_c22_nor2_1} A eco2_net_15
eco_connect {spare_c22_nor2_1} B eco2_net_26
eco_connect {spare_c22_nor2_1} Y eco2_net_5
# NOR2 for u_ctrl.readback_uncorrectable: cluster 22, 9.8 um from its nets
eco_connect {spare_c22_nor2_0} A eco2_net_33
eco_connect {spare_c22_nor2_0} B eco2_net_5
eco_connect {spare_c22_nor2_0} Y eco2_net_6
# NOR2 for u_ctrl.readback_uncorrectable: cluster 40, 13.8 um from its nets
eco_connect {spare_c40_nor2_1} A _10782_
eco_connect {spare_c40_nor2_1} B eco2_net_23
eco_connect {spare_c40_nor2_1} Y eco2_net_7
# NOR2 for u_ctrl.sts_data[267]: cluster 23, 11.6 um from its nets
eco_connect {spare_c23_nor2_1} A eco2_net_25
eco_connect {spare_c23_nor2_1} B eco2_net_19
eco_connect {spare_c23_nor2_1} Y eco2_net_8
# INV for u_ring.status[267]: cluster 23, 9.2 um from its nets
eco_connect {spare_c23_inv_1} A eco2_net_2
eco_connect {spare_c23_inv_1} Y eco2_net_9
# INV for u_ring.ring_out_data[2]: cluster 41, 13.0 um from its nets
eco_connect {spare_c41_inv_1} A eco2_net_18
eco_connect {spare_c41_inv_1} Y eco2_net_10
# NAND2 for u_ring.ring_out_data[2]: cluster 24, 15.9 um from its nets
eco_connect {spare_c24_nand2_1} A eco2_net_17
eco_connect {spare_c24_nand2_1} B eco2_net_34
eco_connect {spare_c24_nand2_1} Y eco2_net_11
# NOR2 for u_ring.ring_out_data[2]: cluster 24, 12.3 um from its nets
eco_connect {spare_c24_nor2_1} A eco2_net_3
eco_connect {spare_c24_nor2_1} B eco2_net_11
eco_connect {spare_c24_nor2_1} Y eco2_net_12
# NOR2 for u_ring.ring_out_data[2]: cluster 26, 6.0 um from its nets
eco_connect {spare_c26_nor2_1} A eco2_net_20
eco_connect {spare_c26_nor2_1} B net48283
eco_connect {spare_c26_nor2_1} Y eco2_net_13
# INV for u_ring.ring_out_data[2]: cluster 27, 6.3 um from its nets
eco_connect {spare_c27_inv_1} A eco2_net_13
eco_connect {spare_c27_inv_1} Y eco2_net_14
# BUF for the wire of _06330_: cluster 21, 9.1 um from its nets
eco_connect {spare_c21_buf_1} A _06330_
eco_connect {spare_c21_buf_1} Y eco2_net_15
# BUF for the wire of _22142_: cluster 23, 14.8 um from its nets
eco_connect {spare_c23_buf_1} A _22142_
eco_connect {spare_c23_buf_1} Y eco2_net_16
# BUF for the wire of _22142_: cluster 24, 4.0 um from its nets
eco_connect {spare_c24_buf_1} A eco2_net_16
eco_connect {spare_c24_buf_1} Y eco2_net_17
# BUF for the wire of _22854_: cluster 23, 9.3 um from its nets
eco_connect {spare_c23_buf_0} A _22854_
eco_connect {spare_c23_buf_0} Y eco2_net_18
# BUF for the wire of eco2_net_1: cluster 22, 2.4 um from its nets
eco_connect {spare_c22_buf_1} A eco2_net_1
eco_connect {spare_c22_buf_1} Y eco2_net_19
# BUF for the wire of eco2_net_12: cluster 25, 2.9 um from its nets
eco_connect {spare_c25_buf_1} A eco2_net_12
eco_connect {spare_c25_buf_1} Y eco2_net_20
# BUF for the wire of eco2_net_14: cluster 28, 7.6 um from its nets
eco_connect {spare_c28_buf_1} A eco2_net_14
eco_connect {spare_c28_buf_1} Y eco2_net_21
# BUF for the wire of eco2_net_3: cluster 24, 2.4 um from its nets
eco_connect {spare_c24_buf_0} A eco2_net_3
eco_connect {spare_c24_buf_0} Y eco2_net_22
# BUF for the wire of eco2_net_6: cluster 22, 2.4 um from its nets
eco_connect {spare_c22_buf_0} A eco2_net_6
eco_connect {spare_c22_buf_0} Y eco2_net_23
# BUF for the wire of eco2_net_9: cluster 42, 19.6 um from its nets
eco_connect {spare_c42_buf_1} A eco2_net_38
eco_connect {spare_c42_buf_1} Y eco2_net_24
# BUF for the wire of net10365: cluster 11, 16.6 um from its nets
eco_connect {spare_c11_buf_1} A net10365
eco_connect {spare_c11_buf_1} Y eco2_net_25
# BUF for the loads of u_level2.dropped_q[1]$_SDFF_PP0_/QN: cluster 21, 5.7 um from its nets
eco_connect {spare_c21_buf_0} A _06201_
eco_connect {spare_c21_buf_0} Y eco2_net_26
# INV for the loads of _29897_/Y: cluster 22, 6.2 um from its nets
eco_connect {spare_c22_inv_0} A _11404_
eco_connect {spare_c22_inv_0} Y eco2_net_27
# NAND2 for the loads of _29897_/Y: cluster 22, 6.2 um from its nets
eco_connect {spare_c22_nand2_1} A eco2_net_27
eco_connect {spare_c22_nand2_1} B eco2_net_27
eco_connect {spare_c22_nand2_1} Y eco2_net_28
# BUF for the loads of spare_c41_inv_1/Y: cluster 41, 0.0 um from its nets
eco_connect {spare_c41_buf_1} A eco2_net_10
eco_connect {spare_c41_buf_1} Y eco2_net_29
# INV for the loads of u_level1.dropped_q[1]$_SDFF_PP0_/QN: cluster 21, 9.0 um from its nets
eco_connect {spare_c21_inv_0} A _06064_
eco_connect {spare_c21_inv_0} Y eco2_net_30
# NAND2 for the loads of u_level1.dropped_q[1]$_SDFF_PP0_/QN: cluster 21, 9.0 um from its nets
eco_connect {spare_c21_nand2_1} A eco2_net_30
eco_connect {spare_c21_nand2_1} B eco2_net_30
eco_connect {spare_c21_nand2_1} Y eco2_net_31
# NAND2 for the loads of spare_c21_nor2_1/Y: cluster 21, 0.0 um from its nets
eco_connect {spare_c21_nand2_0} A eco2_net_4
eco_connect {spare_c21_nand2_0} B eco2_net_4
eco_connect {spare_c21_nand2_0} Y eco2_net_32
# INV for the loads of spare_c21_nor2_1/Y: cluster 21, 0.0 um from its nets
eco_connect {spare_c21_inv_1} A eco2_net_32
eco_connect {spare_c21_inv_1} Y eco2_net_33
# BUF for the loads of spare_c41_buf_1/Y: cluster 41, 0.0 um from its nets
eco_connect {spare_c41_buf_0} A eco2_net_29
eco_connect {spare_c41_buf_0} Y eco2_net_34
# NAND2 for the loads of spare_c22_nand2_1/Y: cluster 22, 0.0 um from its nets
eco_connect {spare_c22_nand2_0} A eco2_net_28
eco_connect {spare_c22_nand2_0} B eco2_net_28
eco_connect {spare_c22_nand2_0} Y eco2_net_35
# INV for the loads of spare_c22_nand2_1/Y: cluster 22, 0.0 um from its nets
eco_connect {spare_c22_inv_1} A eco2_net_35
eco_connect {spare_c22_inv_1} Y eco2_net_36
# INV for the loads of spare_c23_inv_1/Y: cluster 23, 0.0 um from its nets
eco_connect {spare_c23_inv_0} A eco2_net_9
eco_connect {spare_c23_inv_0} Y eco2_net_37
# NAND2 for the loads of spare_c23_inv_1/Y: cluster 23, 0.0 um from its nets
eco_connect {spare_c23_nand2_1} A eco2_net_37
eco_connect {spare_c23_nand2_1} B eco2_net_37
eco_connect {spare_c23_nand2_1} Y eco2_net_38

# Register inputs moved to the new cones
eco_connect {u_ring.ring_out_data[2]$_SDFF_PP0_} D eco2_net_21
