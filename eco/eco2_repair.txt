# ==============================================================================
# eco2_repair.txt
# Drivers that take a spare buffer for their new loads
# ==============================================================================
#
# Written by scripts/eco_slow_drivers.py from the max-slew reports of the routed
# trials (run record of the readback-status ECO), one round after another.

# Round 1, from the sign-off run of the first routed trial
buffer u_level2.dropped_q[1]$_SDFF_PP0_/QN
buffer _29897_/Y
buffer spare_c41_inv_1/Y
buffer u_level1.dropped_q[1]$_SDFF_PP0_/QN
# spare_c21_nor2_1/Y (70.5 ps) is left out: its nearest free buffer lies 15.7 um away

# Round 2, from the sign-off run of the second routed trial. Its worst pin,
# spare_c22_inv_0/Y, was the x1 inverter of round 1's pair driving the loads,
# which the generator now gives to the pair's x2 inverter.
buffer spare_c21_nor2_1/Y
buffer spare_c21_buf_0/Y
buffer u_level2.readback_q$_SDFF_PP0_/QN
buffer spare_c41_buf_1/Y

# Round 3, from the sign-off run of the third routed trial
buffer spare_c21_inv_0/Y
buffer spare_c22_nand2_1/Y
buffer spare_c23_inv_1/Y
