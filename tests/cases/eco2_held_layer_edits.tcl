# ==============================================================================
# eco2_held_layer_edits.tcl
# Bad input of the ECO stage: a rerouted net on M6
# ==============================================================================

# net43969 runs on M6 beside cluster c08
eco_connect {spare_c08_nand2_0} A {net43969}
eco_connect {spare_c08_nand2_0} B {_04786_}
eco_connect {spare_c08_nand2_0} Y {trial_c08_nand}
eco_connect {spare_c08_inv_0} A {trial_c08_nand}

# Load taken off net43969, so it is routed in full
eco_connect {_41079_} A {trial_c08_nand}
