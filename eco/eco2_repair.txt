# ==============================================================================
# eco2_repair.txt
# Drivers that take a spare buffer for their new loads
# ==============================================================================
#
# The buffer lines are written by scripts/eco_slow_drivers.py from the
# max-slew reports of the routed trials (run record of the readback-status
# ECO), and kept for the drivers that the gate change still taps; the avoid
# and branch lines are written by hand. A line naming a spare cell holds only
# for the edit list that it was found on, so the rounds began again at trial
# 19, when the result bit moved to the free-running clock.

# Registers and a strong inverter whose new loads lie a cluster away
buffer u_level2.dropped_q[1]$_SDFF_PP0_/QN
buffer _29897_/Y
buffer u_level1.dropped_q[1]$_SDFF_PP0_/QN

# Clock leaves that a spare flip-flop took over 40 ps in trials 14 and 15
avoid clknet_leaf_9__07902_

# A net with wires on a held layer that takes its tap as a branch from its
# driver's pin: the buffered copy of u_level2.readback_q (BUFx6f beside the
# register) in place of the register's own output of drive 1, whose branch to
# the nearest spare cell read 73.8 ps at SS in trial 22
branch net39300
