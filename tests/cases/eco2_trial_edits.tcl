# ==============================================================================
# eco2_trial_edits.tcl
# Trial edit list for the metal-only ECO stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Cluster c08
# ------------------------------------------------------------------------------
eco_connect {spare_c08_nand2_0} A {_04769_}
eco_connect {spare_c08_nand2_0} B {_04786_}
eco_connect {spare_c08_nand2_0} Y {trial_c08_nand}
eco_connect {spare_c08_inv_0} A {trial_c08_nand}
eco_connect {spare_c08_inv_0} Y {trial_c08_inv}
eco_connect {u_level1.g_update\[1\].g_forward\[1\].result_q\[9\]$_SDFF_PP0_} D {trial_c08_inv}

eco_connect {spare_c08_sdfh_0} CLK {clknet_leaf_1__07899_}
eco_connect {spare_c08_sdfh_0} SE {scan_en_tree_0_185_out}
eco_connect {spare_c08_sdfh_0} D {_04777_}
eco_connect {spare_c08_sdfh_0} QN {trial_c08_q}
eco_connect {spare_c08_inv_1} A {trial_c08_q}

# ------------------------------------------------------------------------------
# Cluster c22
# ------------------------------------------------------------------------------
eco_connect {spare_c22_nand2_0} A {_21051_}
eco_connect {spare_c22_nand2_0} B {_08124_}
eco_connect {spare_c22_nand2_0} Y {trial_c22_nand}
eco_connect {spare_c22_inv_0} A {trial_c22_nand}
eco_connect {spare_c22_inv_0} Y {trial_c22_inv}
eco_connect {_38860_} A {trial_c22_inv}

eco_connect {spare_c22_sdfh_0} CLK {clknet_leaf_1__07890_}
eco_connect {spare_c22_sdfh_0} SE {scan_en_tree_0_356_out}
eco_connect {spare_c22_sdfh_0} D {_21052_}
eco_connect {spare_c22_sdfh_0} QN {trial_c22_q}
eco_connect {spare_c22_inv_1} A {trial_c22_q}

# ------------------------------------------------------------------------------
# Cluster c44
# ------------------------------------------------------------------------------
eco_connect {spare_c44_nand2_0} A {_03907_}
eco_connect {spare_c44_nand2_0} B {_19112_}
eco_connect {spare_c44_nand2_0} Y {trial_c44_nand}
eco_connect {spare_c44_inv_0} A {trial_c44_nand}
eco_connect {spare_c44_inv_0} Y {trial_c44_inv}
eco_connect {_37544_} B {trial_c44_inv}

eco_connect {spare_c44_sdfh_0} CLK {clknet_leaf_3__07876_}
eco_connect {spare_c44_sdfh_0} SE {scan_en_tree_0_466_out}
eco_connect {spare_c44_sdfh_0} D {_19709_}
eco_connect {spare_c44_sdfh_0} QN {trial_c44_q}
eco_connect {spare_c44_inv_1} A {trial_c44_q}
