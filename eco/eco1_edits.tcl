# ==============================================================================
# eco1_edits.tcl
# Gate change of the ECO, written by scripts/eco_patch.py
# ==============================================================================
#
# Start:  build/pnr/final.v
# Target: build/eco1/synth/bpe.v
# Places: build/pnr/final.def
# Registers whose next state changes: 35
# Cells added 100, removed 120, start nets reused 103
# Nets whose pins change: 354

# Cells added, with their pins, in the order of the registers that need them
# First needed by u_ctrl.l1_error_node[0]
eco_add_cell eco1_1       AO222x2_ASAP7_75t_R      {A1 eco1_net_2 A2 net38658 B1 eco1_net_6 B2 _23244_ C1 eco1_net_8 C2 _12213_ Y eco1_net_1}
eco_add_cell eco1_2       OA211x2_ASAP7_75t_R      {A1 eco1_net_85 A2 eco1_net_84 B eco1_net_87 C eco1_net_3 Y eco1_net_2}
eco_add_cell eco1_3       INVx1_ASAP7_75t_R        {A eco1_net_4 Y eco1_net_3}
eco_add_cell eco1_4       AO21x1_ASAP7_75t_R       {A1 net4424 A2 _23564_ B eco1_net_5 Y eco1_net_4}
eco_add_cell eco1_5       INVx1_ASAP7_75t_R        {A _09729_ Y eco1_net_5}
eco_add_cell eco1_6       INVx2_ASAP7_75t_SL       {A eco1_net_7 Y eco1_net_6}
eco_add_cell eco1_7       OR3x2_ASAP7_75t_R        {A eco1_net_84 B eco1_net_85 C net30290 Y eco1_net_7}
eco_add_cell eco1_8       OA211x2_ASAP7_75t_R      {A1 eco1_net_85 A2 eco1_net_84 B eco1_net_4 C eco1_net_87 Y eco1_net_8}
# First needed by u_ctrl.l1_error_node[10]
eco_add_cell eco1_9       AO222x2_ASAP7_75t_R      {A1 eco1_net_2 A2 net30501 B1 eco1_net_6 B2 _23254_ C1 eco1_net_8 C2 net44057 Y eco1_net_9}
# First needed by u_ctrl.l1_error_node[1]
eco_add_cell eco1_10      AO222x2_ASAP7_75t_R      {A1 eco1_net_2 A2 eco1_net_86 B1 eco1_net_6 B2 net50137 C1 eco1_net_8 C2 net3165 Y eco1_net_10}
# First needed by u_ctrl.l1_error_node[2]
eco_add_cell eco1_11      AO332x1_ASAP7_75t_R      {A1 eco1_net_2 A2 net2932 A3 net2932 B1 eco1_net_6 B2 net50123 B3 net50123 C1 eco1_net_8 C2 net30504 Y eco1_net_11}
# First needed by u_ctrl.l1_error_node[3]
eco_add_cell eco1_12      AO332x1_ASAP7_75t_R      {A1 eco1_net_2 A2 eco1_net_88 A3 eco1_net_88 B1 eco1_net_6 B2 _23247_ B3 _23247_ C1 eco1_net_8 C2 net3171 Y eco1_net_12}
# First needed by u_ctrl.l1_error_node[4]
eco_add_cell eco1_13      AO222x2_ASAP7_75t_R      {A1 eco1_net_2 A2 net2950 B1 eco1_net_6 B2 _23248_ C1 eco1_net_8 C2 net3195 Y eco1_net_13}
# First needed by u_ctrl.l1_error_node[5]
eco_add_cell eco1_14      AO222x2_ASAP7_75t_R      {A1 eco1_net_2 A2 net2973 B1 eco1_net_6 B2 net49914 C1 eco1_net_8 C2 net36941 Y eco1_net_14}
# First needed by u_ctrl.l1_error_node[6]
eco_add_cell eco1_15      AO222x2_ASAP7_75t_R      {A1 eco1_net_2 A2 net3010 B1 eco1_net_6 B2 _23250_ C1 eco1_net_8 C2 net3238 Y eco1_net_15}
# First needed by u_ctrl.l1_error_node[7]
eco_add_cell eco1_16      AO222x2_ASAP7_75t_R      {A1 eco1_net_2 A2 net45603 B1 net45761 B2 eco1_net_8 C1 net49584 C2 eco1_net_6 Y eco1_net_16}
# First needed by u_ctrl.l1_error_node[8]
eco_add_cell eco1_17      AO222x2_ASAP7_75t_R      {A1 eco1_net_2 A2 net44522 B1 net45763 B2 eco1_net_8 C1 _23252_ C2 eco1_net_6 Y eco1_net_17}
# First needed by u_ctrl.l1_error_node[9]
eco_add_cell eco1_18      AO222x2_ASAP7_75t_R      {A1 eco1_net_2 A2 net45815 B1 eco1_net_6 B2 _23253_ C1 eco1_net_8 C2 net3336 Y eco1_net_18}
# First needed by u_ctrl.l1_error_syndrome[0]
eco_add_cell eco1_19      INVx1_ASAP7_75t_R        {A eco1_net_20 Y eco1_net_19}
eco_add_cell eco1_20      OA332x1_ASAP7_75t_R      {A1 eco1_net_7 A2 _05545_ A3 _05545_ B1 eco1_net_21 B2 net43889 B3 net43889 C1 eco1_net_22 C2 eco1_net_76 Y eco1_net_20}
eco_add_cell eco1_21      INVx2_ASAP7_75t_R        {A eco1_net_8 Y eco1_net_21}
eco_add_cell eco1_22      INVx2_ASAP7_75t_R        {A eco1_net_2 Y eco1_net_22}
# First needed by u_ctrl.l1_error_syndrome[1]
eco_add_cell eco1_23      INVx1_ASAP7_75t_R        {A eco1_net_24 Y eco1_net_23}
eco_add_cell eco1_24      OA332x1_ASAP7_75t_R      {A1 eco1_net_7 A2 _05546_ A3 _05546_ B1 eco1_net_21 B2 net4439 B3 net4439 C1 eco1_net_22 C2 eco1_net_77 Y eco1_net_24}
# First needed by u_ctrl.l1_error_syndrome[2]
eco_add_cell eco1_25      INVx1_ASAP7_75t_R        {A eco1_net_26 Y eco1_net_25}
eco_add_cell eco1_26      OA332x1_ASAP7_75t_R      {A1 eco1_net_7 A2 _05547_ A3 _05547_ B1 eco1_net_21 B2 net32811 B3 net32811 C1 eco1_net_22 C2 eco1_net_78 Y eco1_net_26}
# First needed by u_ctrl.l1_error_syndrome[3]
eco_add_cell eco1_27      INVx1_ASAP7_75t_R        {A eco1_net_28 Y eco1_net_27}
eco_add_cell eco1_28      OA332x1_ASAP7_75t_R      {A1 eco1_net_7 A2 _05548_ A3 _05548_ B1 eco1_net_21 B2 eco1_net_82 B3 eco1_net_82 C1 eco1_net_22 C2 eco1_net_79 Y eco1_net_28}
# First needed by u_ctrl.l1_error_syndrome[4]
eco_add_cell eco1_29      INVx1_ASAP7_75t_R        {A eco1_net_30 Y eco1_net_29}
eco_add_cell eco1_30      OA332x1_ASAP7_75t_R      {A1 eco1_net_7 A2 _05549_ A3 _05549_ B1 eco1_net_21 B2 net47897 B3 net47897 C1 eco1_net_22 C2 net49918 Y eco1_net_30}
# First needed by u_ctrl.l1_error_syndrome[5]
eco_add_cell eco1_31      INVx1_ASAP7_75t_R        {A eco1_net_32 Y eco1_net_31}
eco_add_cell eco1_32      OA332x1_ASAP7_75t_R      {A1 eco1_net_7 A2 _05550_ A3 _05550_ B1 eco1_net_21 B2 eco1_net_83 B3 eco1_net_83 C1 eco1_net_22 C2 eco1_net_80 Y eco1_net_32}
# First needed by u_ctrl.l1_error_syndrome[6]
eco_add_cell eco1_33      INVx1_ASAP7_75t_R        {A eco1_net_34 Y eco1_net_33}
eco_add_cell eco1_34      OA332x1_ASAP7_75t_R      {A1 eco1_net_7 A2 _05551_ A3 _05551_ B1 eco1_net_21 B2 net4445 B3 net4445 C1 eco1_net_22 C2 eco1_net_81 Y eco1_net_34}
# First needed by u_ctrl.l1_error_uncorrectable
eco_add_cell eco1_35      NOR2x1_ASAP7_75t_R       {A net30290 B eco1_net_36 Y eco1_net_35}
eco_add_cell eco1_36      OA211x2_ASAP7_75t_R      {A1 eco1_net_84 A2 _06318_ B _09729_ C eco1_net_37 Y eco1_net_36}
eco_add_cell eco1_37      AO21x1_ASAP7_75t_R       {A1 _05714_ A2 net4424 B net4447 Y eco1_net_37}
# First needed by u_ctrl.l2_error_node[0]
eco_add_cell eco1_38      AO332x1_ASAP7_75t_R      {A1 eco1_net_39 A2 eco1_net_88 A3 eco1_net_88 B1 eco1_net_43 B2 net33875 B3 net33875 C1 eco1_net_45 C2 net3171 Y eco1_net_38}
eco_add_cell eco1_39      AND3x2_ASAP7_75t_R       {A eco1_net_87 B eco1_net_40 C eco1_net_42 Y eco1_net_39}
eco_add_cell eco1_40      AO32x1_ASAP7_75t_R       {A1 _11843_ A2 eco1_net_41 A3 _12201_ B1 net4392 B2 net4392 Y eco1_net_40}
eco_add_cell eco1_41      INVx1_ASAP7_75t_R        {A net44237 Y eco1_net_41}
eco_add_cell eco1_42      OR2x2_ASAP7_75t_R        {A _06316_ B net48076 Y eco1_net_42}
eco_add_cell eco1_43      INVx2_ASAP7_75t_R        {A eco1_net_44 Y eco1_net_43}
eco_add_cell eco1_44      OR2x4_ASAP7_75t_R        {A net30311 B eco1_net_42 Y eco1_net_44}
eco_add_cell eco1_45      AND3x2_ASAP7_75t_L       {A eco1_net_46 B eco1_net_87 C eco1_net_42 Y eco1_net_45}
eco_add_cell eco1_46      INVx1_ASAP7_75t_R        {A eco1_net_40 Y eco1_net_46}
# First needed by u_ctrl.l2_error_node[1]
eco_add_cell eco1_47      AO222x2_ASAP7_75t_R      {A1 eco1_net_39 A2 net2950 B1 net17218 B2 eco1_net_43 C1 net3195 C2 eco1_net_45 Y eco1_net_47}
# First needed by u_ctrl.l2_error_node[2]
eco_add_cell eco1_48      AO222x2_ASAP7_75t_R      {A1 eco1_net_39 A2 net2973 B1 _23206_ B2 eco1_net_43 C1 net36941 C2 eco1_net_45 Y eco1_net_48}
# First needed by u_ctrl.l2_error_node[3]
eco_add_cell eco1_49      AO222x2_ASAP7_75t_R      {A1 eco1_net_39 A2 net3010 B1 _23207_ B2 eco1_net_43 C1 net3238 C2 eco1_net_45 Y eco1_net_49}
# First needed by u_ctrl.l2_error_node[4]
eco_add_cell eco1_50      AO222x2_ASAP7_75t_R      {A1 eco1_net_39 A2 net45603 B1 _23208_ B2 eco1_net_43 C1 net45761 C2 eco1_net_45 Y eco1_net_50}
# First needed by u_ctrl.l2_error_node[5]
eco_add_cell eco1_51      AO222x2_ASAP7_75t_R      {A1 eco1_net_39 A2 net44522 B1 net50082 B2 eco1_net_43 C1 net45763 C2 eco1_net_45 Y eco1_net_51}
# First needed by u_ctrl.l2_error_node[6]
eco_add_cell eco1_52      AO222x2_ASAP7_75t_R      {A1 net45815 A2 eco1_net_39 B1 net3336 B2 eco1_net_45 C1 _23210_ C2 eco1_net_43 Y eco1_net_52}
# First needed by u_ctrl.l2_error_node[7]
eco_add_cell eco1_53      AO222x2_ASAP7_75t_R      {A1 eco1_net_39 A2 net30501 B1 net50081 B2 eco1_net_43 C1 net44057 C2 eco1_net_45 Y eco1_net_53}
# First needed by u_ctrl.l2_error_syndrome[0]
eco_add_cell eco1_54      INVx1_ASAP7_75t_R        {A eco1_net_55 Y eco1_net_54}
eco_add_cell eco1_55      OA332x1_ASAP7_75t_R      {A1 eco1_net_44 A2 net17212 A3 net17212 B1 eco1_net_56 B2 eco1_net_97 B3 eco1_net_97 C1 eco1_net_57 C2 eco1_net_91 Y eco1_net_55}
eco_add_cell eco1_56      INVx2_ASAP7_75t_R        {A eco1_net_45 Y eco1_net_56}
eco_add_cell eco1_57      INVx2_ASAP7_75t_R        {A eco1_net_39 Y eco1_net_57}
# First needed by u_ctrl.l2_error_syndrome[1]
eco_add_cell eco1_58      INVx1_ASAP7_75t_R        {A eco1_net_59 Y eco1_net_58}
eco_add_cell eco1_59      OA332x1_ASAP7_75t_R      {A1 eco1_net_44 A2 net48029 A3 net48029 B1 eco1_net_56 B2 eco1_net_74 B3 eco1_net_74 C1 eco1_net_57 C2 eco1_net_92 Y eco1_net_59}
# First needed by u_ctrl.l2_error_syndrome[2]
eco_add_cell eco1_60      INVx1_ASAP7_75t_R        {A eco1_net_61 Y eco1_net_60}
eco_add_cell eco1_61      OA222x2_ASAP7_75t_R      {A1 eco1_net_44 A2 net17213 B1 eco1_net_56 B2 eco1_net_98 C1 eco1_net_57 C2 eco1_net_93 Y eco1_net_61}
# First needed by u_ctrl.l2_error_syndrome[3]
eco_add_cell eco1_62      INVx1_ASAP7_75t_R        {A eco1_net_63 Y eco1_net_62}
eco_add_cell eco1_63      OA332x1_ASAP7_75t_R      {A1 eco1_net_44 A2 net17214 A3 net17214 B1 eco1_net_56 B2 eco1_net_99 B3 eco1_net_99 C1 eco1_net_57 C2 eco1_net_73 Y eco1_net_63}
# First needed by u_ctrl.l2_error_syndrome[4]
eco_add_cell eco1_64      INVx1_ASAP7_75t_R        {A eco1_net_65 Y eco1_net_64}
eco_add_cell eco1_65      OA332x1_ASAP7_75t_R      {A1 eco1_net_44 A2 net33874 A3 net33874 B1 eco1_net_56 B2 eco1_net_90 B3 eco1_net_90 C1 eco1_net_57 C2 eco1_net_94 Y eco1_net_65}
# First needed by u_ctrl.l2_error_syndrome[5]
eco_add_cell eco1_66      INVx1_ASAP7_75t_R        {A eco1_net_67 Y eco1_net_66}
eco_add_cell eco1_67      OA332x1_ASAP7_75t_R      {A1 eco1_net_44 A2 _05503_ A3 _05503_ B1 eco1_net_56 B2 eco1_net_75 B3 eco1_net_75 C1 eco1_net_57 C2 eco1_net_95 Y eco1_net_67}
# First needed by u_ctrl.l2_error_syndrome[6]
eco_add_cell eco1_68      INVx1_ASAP7_75t_R        {A eco1_net_69 Y eco1_net_68}
eco_add_cell eco1_69      OA332x1_ASAP7_75t_R      {A1 eco1_net_44 A2 net17217 A3 net17217 B1 eco1_net_56 B2 eco1_net_100 B3 eco1_net_100 C1 eco1_net_57 C2 eco1_net_96 Y eco1_net_69}
# First needed by u_ctrl.l2_error_uncorrectable
eco_add_cell eco1_70      INVx1_ASAP7_75t_R        {A eco1_net_71 Y eco1_net_70}
eco_add_cell eco1_71      AO32x1_ASAP7_75t_R       {A1 eco1_net_72 A2 eco1_net_42 A3 _12201_ B1 net30310 B2 net30310 Y eco1_net_71}
eco_add_cell eco1_72      AO21x1_ASAP7_75t_R       {A1 net32808 A2 eco1_net_89 B net44237 Y eco1_net_72}
# buffers of start nets, placed at their drivers
eco_add_buffer eco1_73    BUFx2_ASAP7_75t_R        _05703_ eco1_net_73
eco_add_buffer eco1_74    BUFx2_ASAP7_75t_R        _05708_ eco1_net_74
eco_add_buffer eco1_75    BUFx2_ASAP7_75t_R        _05712_ eco1_net_75
eco_add_buffer eco1_76    BUFx2_ASAP7_75t_R        _05716_ eco1_net_76
eco_add_buffer eco1_77    BUFx2_ASAP7_75t_R        _05717_ eco1_net_77
eco_add_buffer eco1_78    BUFx2_ASAP7_75t_R        _05718_ eco1_net_78
eco_add_buffer eco1_79    BUFx2_ASAP7_75t_R        _05719_ eco1_net_79
eco_add_buffer eco1_80    BUFx2_ASAP7_75t_R        _05721_ eco1_net_80
eco_add_buffer eco1_81    BUFx2_ASAP7_75t_R        _05722_ eco1_net_81
eco_add_buffer eco1_82    BUFx2_ASAP7_75t_R        _05726_ eco1_net_82
eco_add_buffer eco1_83    BUFx2_ASAP7_75t_R        _05728_ eco1_net_83
eco_add_buffer eco1_84    BUFx2_ASAP7_75t_R        _06319_ eco1_net_84
eco_add_buffer eco1_85    BUFx2_ASAP7_75t_R        net17715 eco1_net_85
eco_add_buffer eco1_86    BUFx2_ASAP7_75t_R        net2930 eco1_net_86
eco_add_buffer eco1_87    BUFx2_ASAP7_75t_R        net30307 eco1_net_87
eco_add_buffer eco1_88    BUFx2_ASAP7_75t_R        net34060 eco1_net_88
eco_add_buffer eco1_89    BUFx2_ASAP7_75t_R        net36795 eco1_net_89
eco_add_buffer eco1_90    BUFx2_ASAP7_75t_R        net38755 eco1_net_90
eco_add_buffer eco1_91    BUFx2_ASAP7_75t_R        net4394 eco1_net_91
eco_add_buffer eco1_92    BUFx2_ASAP7_75t_R        net4396 eco1_net_92
eco_add_buffer eco1_93    BUFx2_ASAP7_75t_R        net4398 eco1_net_93
eco_add_buffer eco1_94    BUFx2_ASAP7_75t_R        net4402 eco1_net_94
eco_add_buffer eco1_95    BUFx2_ASAP7_75t_R        net4404 eco1_net_95
eco_add_buffer eco1_96    BUFx2_ASAP7_75t_R        net4406 eco1_net_96
eco_add_buffer eco1_97    BUFx2_ASAP7_75t_R        net4408 eco1_net_97
eco_add_buffer eco1_98    BUFx2_ASAP7_75t_R        net4412 eco1_net_98
eco_add_buffer eco1_99    BUFx2_ASAP7_75t_R        net4414 eco1_net_99
eco_add_buffer eco1_100   BUFx2_ASAP7_75t_R        net4420 eco1_net_100

# Register inputs moved to the new cones
eco_connect {u_ctrl.l1_error_node[0]$_SDFF_PP0_} D eco1_net_1
eco_connect {u_ctrl.l1_error_node[10]$_SDFF_PP0_} D eco1_net_9
eco_connect {u_ctrl.l1_error_node[1]$_SDFF_PP0_} D eco1_net_10
eco_connect {u_ctrl.l1_error_node[2]$_SDFF_PP0_} D eco1_net_11
eco_connect {u_ctrl.l1_error_node[3]$_SDFF_PP0_} D eco1_net_12
eco_connect {u_ctrl.l1_error_node[4]$_SDFF_PP0_} D eco1_net_13
eco_connect {u_ctrl.l1_error_node[5]$_SDFF_PP0_} D eco1_net_14
eco_connect {u_ctrl.l1_error_node[6]$_SDFF_PP0_} D eco1_net_15
eco_connect {u_ctrl.l1_error_node[7]$_SDFF_PP0_} D eco1_net_16
eco_connect {u_ctrl.l1_error_node[8]$_SDFF_PP0_} D eco1_net_17
eco_connect {u_ctrl.l1_error_node[9]$_SDFF_PP0_} D eco1_net_18
eco_connect {u_ctrl.l1_error_syndrome[0]$_SDFF_PP0_} D eco1_net_19
eco_connect {u_ctrl.l1_error_syndrome[1]$_SDFF_PP0_} D eco1_net_23
eco_connect {u_ctrl.l1_error_syndrome[2]$_SDFF_PP0_} D eco1_net_25
eco_connect {u_ctrl.l1_error_syndrome[3]$_SDFF_PP0_} D eco1_net_27
eco_connect {u_ctrl.l1_error_syndrome[4]$_SDFF_PP0_} D eco1_net_29
eco_connect {u_ctrl.l1_error_syndrome[5]$_SDFF_PP0_} D eco1_net_31
eco_connect {u_ctrl.l1_error_syndrome[6]$_SDFF_PP0_} D eco1_net_33
eco_connect {u_ctrl.l1_error_uncorrectable$_SDFF_PP0_} D eco1_net_35
eco_connect {u_ctrl.l2_error_node[0]$_SDFF_PP0_} D eco1_net_38
eco_connect {u_ctrl.l2_error_node[1]$_SDFF_PP0_} D eco1_net_47
eco_connect {u_ctrl.l2_error_node[2]$_SDFF_PP0_} D eco1_net_48
eco_connect {u_ctrl.l2_error_node[3]$_SDFF_PP0_} D eco1_net_49
eco_connect {u_ctrl.l2_error_node[4]$_SDFF_PP0_} D eco1_net_50
eco_connect {u_ctrl.l2_error_node[5]$_SDFF_PP0_} D eco1_net_51
eco_connect {u_ctrl.l2_error_node[6]$_SDFF_PP0_} D eco1_net_52
eco_connect {u_ctrl.l2_error_node[7]$_SDFF_PP0_} D eco1_net_53
eco_connect {u_ctrl.l2_error_syndrome[0]$_SDFF_PP0_} D eco1_net_54
eco_connect {u_ctrl.l2_error_syndrome[1]$_SDFF_PP0_} D eco1_net_58
eco_connect {u_ctrl.l2_error_syndrome[2]$_SDFF_PP0_} D eco1_net_60
eco_connect {u_ctrl.l2_error_syndrome[3]$_SDFF_PP0_} D eco1_net_62
eco_connect {u_ctrl.l2_error_syndrome[4]$_SDFF_PP0_} D eco1_net_64
eco_connect {u_ctrl.l2_error_syndrome[5]$_SDFF_PP0_} D eco1_net_66
eco_connect {u_ctrl.l2_error_syndrome[6]$_SDFF_PP0_} D eco1_net_68
eco_connect {u_ctrl.l2_error_uncorrectable$_SDFF_PP0_} D eco1_net_70

# Cells left without a load
eco_remove_cell {_27985_} AO21x1_ASAP7_75t_R
eco_remove_cell {_30024_} AND2x2_ASAP7_75t_R
eco_remove_cell {_30026_} AND2x2_ASAP7_75t_R
eco_remove_cell {_30028_} OAI22xp5_ASAP7_75t_R
eco_remove_cell {_30046_} INVx2_ASAP7_75t_R
eco_remove_cell {_31006_} AO32x1_ASAP7_75t_R
eco_remove_cell {_32507_} OA33x2_ASAP7_75t_L
eco_remove_cell {_37266_} OA33x2_ASAP7_75t_R
eco_remove_cell {_39509_} AO32x1_ASAP7_75t_R
eco_remove_cell {_39527_} OA33x2_ASAP7_75t_R
eco_remove_cell {_41526_} OR2x2_ASAP7_75t_R
eco_remove_cell {_41527_} OAI22xp33_ASAP7_75t_L
eco_remove_cell {_41528_} OAI22xp33_ASAP7_75t_L
eco_remove_cell {_41529_} OAI22xp33_ASAP7_75t_L
eco_remove_cell {_41530_} OAI22xp5_ASAP7_75t_R
eco_remove_cell {_41531_} OAI22xp33_ASAP7_75t_L
eco_remove_cell {_41532_} OAI22xp5_ASAP7_75t_R
eco_remove_cell {_41533_} INVx3_ASAP7_75t_R
eco_remove_cell {_41534_} AO32x2_ASAP7_75t_R
eco_remove_cell {_41535_} AO32x1_ASAP7_75t_R
eco_remove_cell {_41536_} AO32x2_ASAP7_75t_R
eco_remove_cell {_41537_} AO32x2_ASAP7_75t_R
eco_remove_cell {_41538_} AO32x1_ASAP7_75t_R
eco_remove_cell {_41539_} AO32x1_ASAP7_75t_R
eco_remove_cell {_41540_} AO32x2_ASAP7_75t_R
eco_remove_cell {_41541_} AO32x1_ASAP7_75t_R
eco_remove_cell {_41603_} OAI22xp5_ASAP7_75t_R
eco_remove_cell {_41604_} OAI22xp5_ASAP7_75t_R
eco_remove_cell {_41606_} INVx4_ASAP7_75t_R
eco_remove_cell {_41607_} OAI22xp5_ASAP7_75t_R
eco_remove_cell {_41608_} AO22x1_ASAP7_75t_R
eco_remove_cell {_41609_} AO32x2_ASAP7_75t_R
eco_remove_cell {_41610_} AO32x1_ASAP7_75t_R
eco_remove_cell {_41611_} AO32x1_ASAP7_75t_R
eco_remove_cell {_41612_} AO32x1_ASAP7_75t_R
eco_remove_cell {_41613_} AO32x1_ASAP7_75t_R
eco_remove_cell {_41614_} AO32x2_ASAP7_75t_R
eco_remove_cell {_41615_} AO32x2_ASAP7_75t_R
eco_remove_cell {_41616_} AO32x1_ASAP7_75t_R
eco_remove_cell {_41785_} OAI22xp33_ASAP7_75t_L
eco_remove_cell {_43839_} NOR2x1_ASAP7_75t_R
eco_remove_cell {_43915_} AO21x1_ASAP7_75t_R
eco_remove_cell {_43916_} NOR2xp33_ASAP7_75t_R
eco_remove_cell {_43919_} INVx5_ASAP7_75t_R
eco_remove_cell {load_slew38234} BUFx4f_ASAP7_75t_R
eco_remove_cell {load_slew38341} BUFx4f_ASAP7_75t_R
eco_remove_cell {load_slew38362} BUFx5_ASAP7_75t_R
eco_remove_cell {load_slew38395} BUFx5_ASAP7_75t_R
eco_remove_cell {load_slew38396} BUFx4_ASAP7_75t_R
eco_remove_cell {load_slew38397} BUFx5_ASAP7_75t_R
eco_remove_cell {load_slew38398} BUFx5_ASAP7_75t_R
eco_remove_cell {load_slew38399} BUFx5_ASAP7_75t_R
eco_remove_cell {load_slew38402} BUFx5_ASAP7_75t_R
eco_remove_cell {load_slew38454} BUFx3_ASAP7_75t_R
eco_remove_cell {load_slew38455} BUFx4f_ASAP7_75t_R
eco_remove_cell {load_slew38456} BUFx2_ASAP7_75t_R
eco_remove_cell {load_slew38457} BUFx2_ASAP7_75t_R
eco_remove_cell {load_slew38458} BUFx4f_ASAP7_75t_R
eco_remove_cell {load_slew38459} BUFx2_ASAP7_75t_R
eco_remove_cell {rebuffer19861} BUFx4_ASAP7_75t_R
eco_remove_cell {rebuffer19862} BUFx4f_ASAP7_75t_R
eco_remove_cell {rebuffer23748} INVx5_ASAP7_75t_R
eco_remove_cell {rebuffer23752} BUFx6f_ASAP7_75t_R
eco_remove_cell {rebuffer23753} INVx2_ASAP7_75t_R
eco_remove_cell {rebuffer23756} BUFx3_ASAP7_75t_R
eco_remove_cell {rebuffer23759} INVx2_ASAP7_75t_R
eco_remove_cell {rebuffer26485} BUFx4_ASAP7_75t_R
eco_remove_cell {rebuffer26486} BUFx4_ASAP7_75t_R
eco_remove_cell {rebuffer26487} BUFx4f_ASAP7_75t_R
eco_remove_cell {rebuffer26490} BUFx5_ASAP7_75t_R
eco_remove_cell {rebuffer26491} BUFx5_ASAP7_75t_R
eco_remove_cell {rebuffer26493} BUFx4f_ASAP7_75t_R
eco_remove_cell {rebuffer26495} BUFx5_ASAP7_75t_R
eco_remove_cell {rebuffer31669} INVx2_ASAP7_75t_R
eco_remove_cell {rebuffer35432} INVx2_ASAP7_75t_R
eco_remove_cell {rebuffer35812} BUFx5_ASAP7_75t_R
eco_remove_cell {rebuffer35822} BUFx4f_ASAP7_75t_R
eco_remove_cell {rebuffer35824} INVx2_ASAP7_75t_R
eco_remove_cell {rebuffer35830} BUFx2_ASAP7_75t_R
eco_remove_cell {rebuffer35832} BUFx2_ASAP7_75t_R
eco_remove_cell {rebuffer35833} BUFx2_ASAP7_75t_R
eco_remove_cell {rebuffer35834} BUFx2_ASAP7_75t_R
eco_remove_cell {rebuffer35836} BUFx2_ASAP7_75t_R
eco_remove_cell {rebuffer35848} BUFx2_ASAP7_75t_R
eco_remove_cell {rebuffer35973} BUFx2_ASAP7_75t_R
eco_remove_cell {rebuffer41475} BUFx4f_ASAP7_75t_R
eco_remove_cell {rebuffer41647} BUFx2_ASAP7_75t_R
eco_remove_cell {rebuffer41648} BUFx4f_ASAP7_75t_R
eco_remove_cell {rebuffer41649} BUFx5_ASAP7_75t_R
eco_remove_cell {rebuffer41650} BUFx3_ASAP7_75t_R
eco_remove_cell {rebuffer41817} BUFx4f_ASAP7_75t_R
eco_remove_cell {rebuffer42337} BUFx5_ASAP7_75t_R
eco_remove_cell {rebuffer42371} BUFx6f_ASAP7_75t_R
eco_remove_cell {rebuffer42375} BUFx5_ASAP7_75t_R
eco_remove_cell {rebuffer42376} BUFx5_ASAP7_75t_R
eco_remove_cell {rebuffer42377} BUFx4f_ASAP7_75t_R
eco_remove_cell {rebuffer42378} BUFx4f_ASAP7_75t_R
eco_remove_cell {rebuffer42379} BUFx3_ASAP7_75t_R
eco_remove_cell {rebuffer42380} BUFx4_ASAP7_75t_R
eco_remove_cell {rebuffer44510} INVx2_ASAP7_75t_R
eco_remove_cell {rebuffer44511} INVx3_ASAP7_75t_R
eco_remove_cell {rebuffer44512} INVx1_ASAP7_75t_R
eco_remove_cell {rebuffer44513} INVx1_ASAP7_75t_R
eco_remove_cell {rebuffer44519} INVx4_ASAP7_75t_R
eco_remove_cell {rebuffer44520} INVx2_ASAP7_75t_R
eco_remove_cell {rebuffer44592} INVx4_ASAP7_75t_R
eco_remove_cell {rebuffer44593} INVx4_ASAP7_75t_R
eco_remove_cell {rebuffer47251} INVx5_ASAP7_75t_R
eco_remove_cell {rebuffer47252} INVx4_ASAP7_75t_R
eco_remove_cell {rebuffer47377} INVx4_ASAP7_75t_R
eco_remove_cell {rebuffer47537} INVx2_ASAP7_75t_R
eco_remove_cell {rebuffer47538} INVx2_ASAP7_75t_R
eco_remove_cell {rebuffer47539} INVx2_ASAP7_75t_R
eco_remove_cell {rebuffer47540} INVx2_ASAP7_75t_R
eco_remove_cell {rebuffer47548} INVx2_ASAP7_75t_R
eco_remove_cell {rebuffer47549} INVx2_ASAP7_75t_R
eco_remove_cell {rebuffer47550} INVx2_ASAP7_75t_R
eco_remove_cell {rebuffer47551} INVx2_ASAP7_75t_R
eco_remove_cell {rebuffer47558} INVx4_ASAP7_75t_R
eco_remove_cell {rebuffer47559} INVx2_ASAP7_75t_R
