# ==============================================================================
# eco3_edits.tcl
# Spare-cell gate change of the urgency ECO
# ==============================================================================
#
# Mapped by hand onto clusters 3, 4 and 10, beside the control unit's wait counter
# and request registers, and checked against the netlist synthesized from the
# patched RTL by scripts/eco_spares.py --check. Signals of release 2.1:
#   net49338   !rst (BUFx5 of the main reset tree)
#   net10151   !readback_waiting
#   _11722_    no announcement pending
#   net39186   !ps_valid (BUFx3 beside the register)
#   net42305   ps_kind[1] (BUFx3)
#   net17696   an announcement pending
#   _11720_    readback_ready
#   _11746_    an announcement pending or readback_ready
#   _05767_    !urgent_count[5]
#   _25039_    !(urgent_count[4:0] all ones)
#   _26188_    ps_urgent's input of release 2.1: due, no urgent grant, no reset
#              (AND3 _44454_ of the full count and net29218)
#   net29218   the wait counter's enable of release 2.1, which an urgent grant
#              cleared; its counter loads move to the new enable

# New registers on spare flip-flops
# u_ctrl.urgent: cluster 4, 2.5 um from its cone, clock leaf clknet_leaf_121_clk, chain 0 ahead of u_level2.ecc_syndrome_q[12]$_DFF_P_
eco_connect {spare_c04_sdfh_0} D eco3_urgent_next
eco_connect {spare_c04_sdfh_0} CLK clknet_leaf_121_clk
eco_connect {spare_c04_sdfh_0} SE net61420
eco_connect {spare_c04_sdfh_0} SI net42089
eco_connect {spare_c04_sdfh_0} QN eco3_urgent_n
eco_connect {u_level2.ecc_syndrome_q[12]$_DFF_P_} SI eco3_urgent_n

# Requests waiting, and the counter's clear and enable
eco_connect {spare_c10_nand2_1} A net10151
eco_connect {spare_c10_nand2_1} B _11722_
eco_connect {spare_c10_nand2_1} Y eco3_waiting
eco_connect {spare_c04_nand2_1} A net49338
eco_connect {spare_c04_nand2_1} B eco3_waiting
eco_connect {spare_c04_nand2_1} Y eco3_clear
eco_connect {spare_c04_inv_1} A eco3_clear
eco_connect {spare_c04_inv_1} Y eco3_count_enable

# Urgent state: set when the counter reaches 64 cycles, held while a request
# waits. The flip-flop's output, of drive 1, feeds its scan link and a buffer.
eco_connect {spare_c04_buf_0} A eco3_urgent_n
eco_connect {spare_c04_buf_0} Y eco3_urgent_nb
eco_connect {spare_c04_inv_0} A eco3_urgent_nb
eco_connect {spare_c04_inv_0} Y eco3_urgent
eco_connect {spare_c04_nor2_0} A _05767_
eco_connect {spare_c04_nor2_0} B _25039_
eco_connect {spare_c04_nor2_0} Y eco3_count_full
eco_connect {spare_c04_oa21_0} A1 eco3_urgent
eco_connect {spare_c04_oa21_0} A2 eco3_count_full
eco_connect {spare_c04_oa21_0} B eco3_count_enable
eco_connect {spare_c04_oa21_0} Y eco3_urgent_next

# Hold request, only while an announcement is pending or a readback can issue:
# release 2.1's, or urgent with a request register that is empty or holds a
# scrub. Release 2.1's term takes the condition at its AND3's enable input.
eco_connect {spare_c04_nor2_1} A eco3_urgent_nb
eco_connect {spare_c04_nor2_1} B eco3_clear
eco_connect {spare_c04_nor2_1} Y eco3_urgent_waiting
eco_connect {spare_c10_oa21_0} A1 net17696
eco_connect {spare_c10_oa21_0} A2 _11720_
eco_connect {spare_c10_oa21_0} B eco3_urgent_waiting
eco_connect {spare_c10_oa21_0} Y eco3_urgent_ready
eco_connect {spare_c03_inv_1} A net39186
eco_connect {spare_c03_inv_1} Y eco3_valid
eco_connect {spare_c03_nand2_1} A eco3_valid
eco_connect {spare_c03_nand2_1} B net42305
eco_connect {spare_c03_nand2_1} Y eco3_register_free
eco_connect {spare_c10_nand2_0} A net29218
eco_connect {spare_c10_nand2_0} B _11746_
eco_connect {spare_c10_nand2_0} Y eco3_enable_ready_n
eco_connect {spare_c10_inv_1} A eco3_enable_ready_n
eco_connect {spare_c10_inv_1} Y eco3_enable_ready
eco_connect {_44454_} C eco3_enable_ready
eco_connect {spare_c04_ao21_0} A1 eco3_urgent_ready
eco_connect {spare_c04_ao21_0} A2 eco3_register_free
eco_connect {spare_c04_ao21_0} B _26188_
eco_connect {spare_c04_ao21_0} Y eco3_hold_request

# Counter loads of the old enable move to the new enable and clear
eco_connect {_43295_} A eco3_count_enable
eco_connect {_43296_} B eco3_count_enable
eco_connect {_43302_} B eco3_count_enable
eco_connect {_43305_} B eco3_count_enable
eco_connect {_43310_} A1 eco3_count_enable
eco_connect {_43310_} B1 eco3_count_enable
eco_connect {_43308_} B eco3_clear

# Register inputs moved to the new cones
eco_connect {u_ctrl.ps_urgent$_SDFF_PP0_} D eco3_hold_request
