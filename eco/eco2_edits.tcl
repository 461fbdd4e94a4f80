# ==============================================================================
# eco2_edits.tcl
# Spare-cell gate change of the readback-status ECO
# ==============================================================================
#
# Written by scripts/eco_spares.py from build/pnr/final.v, build/eco2/synth/bpe.v
# and build/pnr/final.def, with the scan chains of build/pnr/scan_chains.txt.
# Registers: 3 new on spare flip-flops, 1 with a changed input
# Spare cells used: 31 in 10 clusters (10, 11, 21, 22, 23, 24, 25, 26, 27, 28)
# Nets whose pins change: 61
# Nets that gain pins beside their wires on held layers: net39300
# u_ring.ring_out_data[2]/D: 40 patterns justified through 1 paths from u_ring.status[267]/QN
# u_ring.ring_out_data[2]/D: 4 products of start nets tried, the last proved equal to the target
# u_ring.ring_out_data[2]/D: start input net48283 kept, S | (L & H) with L = !u_ring.status[267]/QN and H = _22142_ & !_22854_

# New registers on spare flip-flops
# u_ctrl.readback_uncorrectable: cluster 10, 13.2 um from its cone, clock leaf clknet_leaf_124_clk at 34.3 ps estimated, chain 1 ahead of u_ctrl.readback_waiting$_SDFF_PP0_
eco_connect {spare_c10_sdfh_0} D eco2_net_9
eco_connect {spare_c10_sdfh_0} CLK clknet_leaf_124_clk
eco_connect {spare_c10_sdfh_0} SE net61431
eco_connect {spare_c10_sdfh_0} SI net39451
eco_connect {spare_c10_sdfh_0} QN eco2_net_1
eco_connect {u_ctrl.readback_waiting$_SDFF_PP0_} SI eco2_net_21
# u_ctrl.sts_data[267]: cluster 11, 12.7 um from its cone, clock leaf clknet_leaf_3__07903_ at 35.1 ps estimated, chain 1 ahead of u_ctrl.sts_data[77]$_DFF_P_
eco_connect {spare_c11_sdfh_0} D eco2_net_10
eco_connect {spare_c11_sdfh_0} CLK clknet_leaf_3__07903_
eco_connect {spare_c11_sdfh_0} SE scan_en_tree_0_390_out
eco_connect {spare_c11_sdfh_0} SI _23130_
eco_connect {spare_c11_sdfh_0} QN eco2_net_2
eco_connect {u_ctrl.sts_data[77]$_DFF_P_} SI eco2_net_25
# u_ring.status[267]: cluster 23, 20.4 um from its cone, clock leaf clknet_leaf_3__07902_ at 32.9 ps estimated, chain 8 ahead of u_ring.status[213]$_DFF_P_
eco_connect {spare_c23_sdfh_0} D eco2_net_11
eco_connect {spare_c23_sdfh_0} CLK clknet_leaf_3__07902_
eco_connect {spare_c23_sdfh_0} SE net61517
eco_connect {spare_c23_sdfh_0} SI _04948_
eco_connect {spare_c23_sdfh_0} QN eco2_net_3
eco_connect {u_ring.status[213]$_DFF_P_} SI eco2_net_26

# Gates of the new and changed cones
# NOR2 for u_ctrl.readback_uncorrectable: cluster 21, 7.5 um from its nets
eco_connect {spare_c21_nor2_1} A eco2_net_29
eco_connect {spare_c21_nor2_1} B net39300
eco_connect {spare_c21_nor2_1} Y eco2_net_4
# NOR2 for u_ctrl.readback_uncorrectable: cluster 22, 12.9 um from its nets
eco_connect {spare_c22_nor2_1} A eco2_net_17
eco_connect {spare_c22_nor2_1} B eco2_net_30
eco_connect {spare_c22_nor2_1} Y eco2_net_5
# NOR2 for u_ctrl.readback_uncorrectable: cluster 22, 8.4 um from its nets
eco_connect {spare_c22_nor2_0} A eco2_net_4
eco_connect {spare_c22_nor2_0} B eco2_net_5
eco_connect {spare_c22_nor2_0} Y eco2_net_6
# NOR2 for u_ctrl.readback_uncorrectable: cluster 10, 15.3 um from its nets
eco_connect {spare_c10_nor2_1} A eco2_net_19
eco_connect {spare_c10_nor2_1} B eco2_net_28
eco_connect {spare_c10_nor2_1} Y eco2_net_7
# NOR2 for u_ctrl.readback_uncorrectable: cluster 10, 4.4 um from its nets
eco_connect {spare_c10_nor2_0} A eco2_net_1
eco_connect {spare_c10_nor2_0} B _11410_
eco_connect {spare_c10_nor2_0} Y eco2_net_8
# AO21 for u_ctrl.readback_uncorrectable: cluster 10, 4.8 um from its nets
eco_connect {spare_c10_ao21_0} A1 eco2_net_18
eco_connect {spare_c10_ao21_0} A2 eco2_net_7
eco_connect {spare_c10_ao21_0} B eco2_net_8
eco_connect {spare_c10_ao21_0} Y eco2_net_9
# NOR2 for u_ctrl.sts_data[267]: cluster 11, 11.2 um from its nets
eco_connect {spare_c11_nor2_1} A net10365
eco_connect {spare_c11_nor2_1} B eco2_net_21
eco_connect {spare_c11_nor2_1} Y eco2_net_10
# INV for u_ring.status[267]: cluster 11, 8.3 um from its nets
eco_connect {spare_c11_inv_1} A eco2_net_2
eco_connect {spare_c11_inv_1} Y eco2_net_11
# INV for u_ring.ring_out_data[2]: cluster 23, 8.9 um from its nets
eco_connect {spare_c23_inv_1} A eco2_net_20
eco_connect {spare_c23_inv_1} Y eco2_net_12
# NAND2 for u_ring.ring_out_data[2]: cluster 23, 14.3 um from its nets
eco_connect {spare_c23_nand2_1} A _22142_
eco_connect {spare_c23_nand2_1} B eco2_net_12
eco_connect {spare_c23_nand2_1} Y eco2_net_13
# NOR2 for u_ring.ring_out_data[2]: cluster 24, 4.1 um from its nets
eco_connect {spare_c24_nor2_1} A eco2_net_27
eco_connect {spare_c24_nor2_1} B eco2_net_22
eco_connect {spare_c24_nor2_1} Y eco2_net_14
# NOR2 for u_ring.ring_out_data[2]: cluster 26, 9.3 um from its nets
eco_connect {spare_c26_nor2_1} A eco2_net_23
eco_connect {spare_c26_nor2_1} B net48283
eco_connect {spare_c26_nor2_1} Y eco2_net_15
# INV for u_ring.ring_out_data[2]: cluster 27, 4.6 um from its nets
eco_connect {spare_c27_inv_1} A eco2_net_15
eco_connect {spare_c27_inv_1} Y eco2_net_16
# BUF for the wire of _06064_: cluster 21, 6.4 um from its nets
eco_connect {spare_c21_buf_1} A eco2_net_31
eco_connect {spare_c21_buf_1} Y eco2_net_17
# BUF for the wire of _06320_: cluster 10, 2.3 um from its nets
eco_connect {spare_c10_buf_1} A _06320_
eco_connect {spare_c10_buf_1} Y eco2_net_18
# BUF for the wire of _10782_: cluster 22, 6.2 um from its nets
eco_connect {spare_c22_buf_1} A _10782_
eco_connect {spare_c22_buf_1} Y eco2_net_19
# BUF for the wire of _22854_: cluster 23, 5.4 um from its nets
eco_connect {spare_c23_buf_1} A _22854_
eco_connect {spare_c23_buf_1} Y eco2_net_20
# BUF for the wire of eco2_net_1: cluster 10, 2.4 um from its nets
eco_connect {spare_c10_buf_0} A eco2_net_1
eco_connect {spare_c10_buf_0} Y eco2_net_21
# BUF for the wire of eco2_net_13: cluster 24, 4.0 um from its nets
eco_connect {spare_c24_buf_1} A eco2_net_13
eco_connect {spare_c24_buf_1} Y eco2_net_22
# BUF for the wire of eco2_net_14: cluster 25, 2.9 um from its nets
eco_connect {spare_c25_buf_1} A eco2_net_14
eco_connect {spare_c25_buf_1} Y eco2_net_23
# BUF for the wire of eco2_net_16: cluster 28, 7.6 um from its nets
eco_connect {spare_c28_buf_1} A eco2_net_16
eco_connect {spare_c28_buf_1} Y eco2_net_24
# BUF for the wire of eco2_net_2: cluster 11, 2.4 um from its nets
eco_connect {spare_c11_buf_1} A eco2_net_2
eco_connect {spare_c11_buf_1} Y eco2_net_25
# BUF for the wire of eco2_net_3: cluster 23, 2.4 um from its nets
eco_connect {spare_c23_buf_0} A eco2_net_3
eco_connect {spare_c23_buf_0} Y eco2_net_26
# BUF for the wire of eco2_net_3: cluster 24, 4.0 um from its nets
eco_connect {spare_c24_buf_0} A eco2_net_26
eco_connect {spare_c24_buf_0} Y eco2_net_27
# BUF for the wire of eco2_net_6: cluster 22, 2.4 um from its nets
eco_connect {spare_c22_buf_0} A eco2_net_6
eco_connect {spare_c22_buf_0} Y eco2_net_28
# BUF for the loads of u_level2.dropped_q[1]$_SDFF_PP0_/QN: cluster 21, 5.7 um from its nets
eco_connect {spare_c21_buf_0} A _06201_
eco_connect {spare_c21_buf_0} Y eco2_net_29
# OA21 for the loads of _29897_/Y: cluster 22, 6.2 um from its nets
eco_connect {spare_c22_oa21_0} A1 _11404_
eco_connect {spare_c22_oa21_0} B _11404_
eco_connect {spare_c22_oa21_0} Y eco2_net_30
# OA21 for the loads of u_level1.dropped_q[1]$_SDFF_PP0_/QN: cluster 21, 9.0 um from its nets
eco_connect {spare_c21_oa21_0} A1 _06064_
eco_connect {spare_c21_oa21_0} B _06064_
eco_connect {spare_c21_oa21_0} Y eco2_net_31

# Register inputs moved to the new cones
eco_connect {u_ring.ring_out_data[2]$_SDFF_PP0_} D eco2_net_24
