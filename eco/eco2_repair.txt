# ==============================================================================
# eco2_repair.txt
# Drivers that take a spare buffer for their new loads
# ==============================================================================
#
# Written by scripts/eco_slow_drivers.py from the max-slew reports of the routed
# trials (run record of the readback-status ECO), and kept for the drivers that
# the gate change still taps. A line naming a spare cell holds only for the edit
# list that it was found on, so the rounds began again at trial 19, when the
# result bit moved to the free-running clock.

# Registers and a strong inverter whose new loads lie a cluster away
buffer u_level2.dropped_q[1]$_SDFF_PP0_/QN
buffer _29897_/Y
buffer u_level1.dropped_q[1]$_SDFF_PP0_/QN

# Clock leaves that a spare flip-flop took over 40 ps in trials 14 and 15
avoid clknet_leaf_9__07902_
