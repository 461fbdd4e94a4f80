# Worst clock slew in ps on the Liberty clock pins of registers, gates and macros,
# by net, of build/pnr/final.def,
# written by scripts/clock_report.py
_07773_ 26.91
_07774_ 27.45
_07775_ 26.71
_07776_ 27.70
_07777_ 24.41
_07780_ 13.32
_07797_ 30.27
_07799_ 30.87
_07894_ 32.27
_07904_ 31.36
_07909_ 25.68
_07910_ 23.85
_07915_ 15.80
_07964_ 24.15
clknet_0__07788_ 32.56
clknet_0__07887_ 32.86
clknet_0__07897_ 34.27
clknet_0__07898_ 35.49
clknet_0__07912_ 33.79
clknet_0__07913_ 21.36
clknet_0__07914_ 21.59
clknet_0__07916_ 22.33
clknet_0__07917_ 21.14
clknet_0__07918_ 32.71
clknet_0__07919_ 26.72
clknet_0__07920_ 27.55
clknet_0__07921_ 25.71
clknet_0__07922_ 23.57
clknet_0__07923_ 23.94
clknet_0__07924_ 22.33
clknet_0__07925_ 22.93
clknet_0__07926_ 27.81
clknet_0__07927_ 26.08
clknet_0__07928_ 21.83
clknet_0__07929_ 21.55
clknet_0__07930_ 22.21
clknet_0__07931_ 22.36
clknet_0__07932_ 22.15
clknet_0__07933_ 22.01
clknet_0__07934_ 22.01
clknet_0__07935_ 22.20
clknet_0__07936_ 22.22
clknet_0__07937_ 21.96
clknet_0__07938_ 22.20
clknet_0__07939_ 22.21
clknet_0__07940_ 22.09
clknet_0__07941_ 21.90
clknet_0__07942_ 22.05
clknet_0__07943_ 21.50
clknet_0__07944_ 22.72
clknet_0__07945_ 21.91
clknet_0__07946_ 22.20
clknet_0__07947_ 22.08
clknet_0__07948_ 22.39
clknet_0__07949_ 21.96
clknet_0__07950_ 21.89
clknet_0__07951_ 22.19
clknet_0__07952_ 22.69
clknet_0__07953_ 22.60
clknet_0__07954_ 21.37
clknet_0__07955_ 21.32
clknet_0__07956_ 21.51
clknet_0__07957_ 21.20
clknet_0__07958_ 21.41
clknet_0__07959_ 21.33
clknet_0__07960_ 21.20
clknet_0__07961_ 22.01
clknet_leaf_0__07771_ 27.73
clknet_leaf_0__07772_ 25.66
clknet_leaf_0__07778_ 19.23
clknet_leaf_0__07779_ 18.74
clknet_leaf_0__07781_ 29.66
clknet_leaf_0__07782_ 28.47
clknet_leaf_0__07783_ 22.14
clknet_leaf_0__07784_ 22.66
clknet_leaf_0__07785_ 29.67
clknet_leaf_0__07786_ 31.52
clknet_leaf_0__07787_ 27.98
clknet_leaf_0__07789_ 23.13
clknet_leaf_0__07790_ 27.25
clknet_leaf_0__07791_ 29.50
clknet_leaf_0__07792_ 29.37
clknet_leaf_0__07793_ 28.58
clknet_leaf_0__07794_ 18.93
clknet_leaf_0__07795_ 27.94
clknet_leaf_0__07796_ 26.98
clknet_leaf_0__07798_ 32.53
clknet_leaf_0__07800_ 33.70
clknet_leaf_0__07801_ 25.62
clknet_leaf_0__07802_ 24.91
clknet_leaf_0__07803_ 24.93
clknet_leaf_0__07804_ 26.14
clknet_leaf_0__07805_ 23.21
clknet_leaf_0__07806_ 25.75
clknet_leaf_0__07807_ 27.97
clknet_leaf_0__07808_ 23.29
clknet_leaf_0__07809_ 25.25
clknet_leaf_0__07810_ 25.51
clknet_leaf_0__07811_ 34.40
clknet_leaf_0__07812_ 26.63
clknet_leaf_0__07813_ 24.14
clknet_leaf_0__07814_ 30.27
clknet_leaf_0__07815_ 30.57
clknet_leaf_0__07816_ 25.44
clknet_leaf_0__07817_ 28.38
clknet_leaf_0__07818_ 26.27
clknet_leaf_0__07819_ 26.88
clknet_leaf_0__07820_ 27.25
clknet_leaf_0__07821_ 27.11
clknet_leaf_0__07822_ 29.76
clknet_leaf_0__07823_ 28.48
clknet_leaf_0__07824_ 29.32
clknet_leaf_0__07825_ 29.75
clknet_leaf_0__07826_ 28.10
clknet_leaf_0__07827_ 24.72
clknet_leaf_0__07828_ 31.05
clknet_leaf_0__07829_ 31.28
clknet_leaf_0__07830_ 26.16
clknet_leaf_0__07831_ 28.10
clknet_leaf_0__07832_ 24.80
clknet_leaf_0__07833_ 36.14
clknet_leaf_0__07834_ 33.09
clknet_leaf_0__07835_ 26.01
clknet_leaf_0__07836_ 34.12
clknet_leaf_0__07837_ 33.16
clknet_leaf_0__07838_ 36.62
clknet_leaf_0__07839_ 35.09
clknet_leaf_0__07840_ 38.08
clknet_leaf_0__07841_ 27.90
clknet_leaf_0__07842_ 35.24
clknet_leaf_0__07843_ 29.04
clknet_leaf_0__07844_ 31.90
clknet_leaf_0__07845_ 32.79
clknet_leaf_0__07846_ 31.03
clknet_leaf_0__07847_ 30.62
clknet_leaf_0__07848_ 33.95
clknet_leaf_0__07849_ 32.54
clknet_leaf_0__07850_ 31.97
clknet_leaf_0__07851_ 29.32
clknet_leaf_0__07852_ 33.45
clknet_leaf_0__07853_ 30.65
clknet_leaf_0__07854_ 28.99
clknet_leaf_0__07855_ 30.60
clknet_leaf_0__07856_ 26.68
clknet_leaf_0__07857_ 28.19
clknet_leaf_0__07858_ 31.56
clknet_leaf_0__07859_ 29.69
clknet_leaf_0__07860_ 30.42
clknet_leaf_0__07861_ 33.68
clknet_leaf_0__07862_ 36.30
clknet_leaf_0__07863_ 36.16
clknet_leaf_0__07864_ 34.92
clknet_leaf_0__07865_ 29.89
clknet_leaf_0__07866_ 31.47
clknet_leaf_0__07867_ 30.32
clknet_leaf_0__07868_ 30.74
clknet_leaf_0__07869_ 25.76
clknet_leaf_0__07870_ 28.21
clknet_leaf_0__07871_ 29.93
clknet_leaf_0__07872_ 28.71
clknet_leaf_0__07873_ 30.81
clknet_leaf_0__07874_ 30.63
clknet_leaf_0__07875_ 28.07
clknet_leaf_0__07876_ 27.13
clknet_leaf_0__07877_ 29.46
clknet_leaf_0__07878_ 26.41
clknet_leaf_0__07879_ 30.71
clknet_leaf_0__07880_ 29.77
clknet_leaf_0__07881_ 30.03
clknet_leaf_0__07882_ 29.09
clknet_leaf_0__07883_ 29.50
clknet_leaf_0__07884_ 27.07
clknet_leaf_0__07885_ 29.24
clknet_leaf_0__07886_ 28.73
clknet_leaf_0__07888_ 30.10
clknet_leaf_0__07889_ 30.24
clknet_leaf_0__07890_ 33.16
clknet_leaf_0__07891_ 28.72
clknet_leaf_0__07892_ 34.05
clknet_leaf_0__07893_ 29.60
clknet_leaf_0__07895_ 28.83
clknet_leaf_0__07896_ 29.76
clknet_leaf_0__07899_ 29.26
clknet_leaf_0__07900_ 29.87
clknet_leaf_0__07901_ 16.15
clknet_leaf_0__07902_ 27.94
clknet_leaf_0__07903_ 32.16
clknet_leaf_0__07905_ 30.65
clknet_leaf_0__07906_ 22.64
clknet_leaf_0__07907_ 30.17
clknet_leaf_0__07908_ 26.59
clknet_leaf_0__07911_ 31.42
clknet_leaf_0__07962_ 30.35
clknet_leaf_0__07963_ 29.88
clknet_leaf_0_clk 25.74
clknet_leaf_0_ring_clk 36.53
clknet_leaf_100_clk 31.22
clknet_leaf_101_clk 31.02
clknet_leaf_102_clk 33.23
clknet_leaf_103_clk 32.71
clknet_leaf_104_clk 33.00
clknet_leaf_105_clk 32.08
clknet_leaf_106_clk 28.78
clknet_leaf_107_clk 22.47
clknet_leaf_108_clk 23.03
clknet_leaf_109_clk 22.89
clknet_leaf_10__07903_ 32.53
clknet_leaf_10_clk 34.63
clknet_leaf_110_clk 22.51
clknet_leaf_111_clk 32.51
clknet_leaf_112_clk 32.20
clknet_leaf_113_clk 32.37
clknet_leaf_114_clk 33.68
clknet_leaf_115_clk 31.32
clknet_leaf_116_clk 30.62
clknet_leaf_117_clk 31.99
clknet_leaf_118_clk 29.98
clknet_leaf_119_clk 32.84
clknet_leaf_11_clk 30.72
clknet_leaf_120_clk 26.49
clknet_leaf_121_clk 27.71
clknet_leaf_122_clk 28.87
clknet_leaf_123_clk 34.24
clknet_leaf_124_clk 26.35
clknet_leaf_125_clk 26.82
clknet_leaf_126_clk 24.73
clknet_leaf_127_clk 30.84
clknet_leaf_128_clk 31.94
clknet_leaf_129_clk 33.09
clknet_leaf_12_clk 31.21
clknet_leaf_130_clk 32.49
clknet_leaf_131_clk 29.83
clknet_leaf_132_clk 32.58
clknet_leaf_133_clk 33.54
clknet_leaf_134_clk 33.69
clknet_leaf_135_clk 33.76
clknet_leaf_136_clk 32.93
clknet_leaf_137_clk 24.64
clknet_leaf_138_clk 22.45
clknet_leaf_139_clk 17.25
clknet_leaf_13_clk 29.37
clknet_leaf_140_clk 31.06
clknet_leaf_141_clk 31.20
clknet_leaf_142_clk 30.55
clknet_leaf_14_clk 35.78
clknet_leaf_15_clk 26.97
clknet_leaf_16_clk 32.20
clknet_leaf_17_clk 34.75
clknet_leaf_18_clk 29.82
clknet_leaf_19_clk 31.51
clknet_leaf_1__07771_ 29.60
clknet_leaf_1__07772_ 26.28
clknet_leaf_1__07778_ 22.82
clknet_leaf_1__07779_ 20.45
clknet_leaf_1__07781_ 32.02
clknet_leaf_1__07782_ 33.51
clknet_leaf_1__07783_ 28.98
clknet_leaf_1__07784_ 26.79
clknet_leaf_1__07785_ 30.45
clknet_leaf_1__07786_ 31.41
clknet_leaf_1__07787_ 26.08
clknet_leaf_1__07789_ 24.08
clknet_leaf_1__07790_ 28.33
clknet_leaf_1__07791_ 31.91
clknet_leaf_1__07792_ 28.93
clknet_leaf_1__07793_ 29.19
clknet_leaf_1__07794_ 18.30
clknet_leaf_1__07795_ 29.71
clknet_leaf_1__07796_ 27.62
clknet_leaf_1__07798_ 34.11
clknet_leaf_1__07800_ 27.48
clknet_leaf_1__07801_ 29.00
clknet_leaf_1__07802_ 28.40
clknet_leaf_1__07803_ 30.65
clknet_leaf_1__07804_ 27.68
clknet_leaf_1__07805_ 27.27
clknet_leaf_1__07806_ 32.74
clknet_leaf_1__07807_ 28.77
clknet_leaf_1__07808_ 29.13
clknet_leaf_1__07809_ 29.51
clknet_leaf_1__07810_ 29.19
clknet_leaf_1__07811_ 33.52
clknet_leaf_1__07812_ 28.70
clknet_leaf_1__07813_ 29.35
clknet_leaf_1__07814_ 29.04
clknet_leaf_1__07815_ 30.07
clknet_leaf_1__07816_ 28.65
clknet_leaf_1__07817_ 30.50
clknet_leaf_1__07818_ 26.97
clknet_leaf_1__07819_ 27.63
clknet_leaf_1__07820_ 27.86
clknet_leaf_1__07821_ 25.08
clknet_leaf_1__07822_ 34.81
clknet_leaf_1__07823_ 29.26
clknet_leaf_1__07824_ 27.43
clknet_leaf_1__07825_ 33.03
clknet_leaf_1__07826_ 30.81
clknet_leaf_1__07827_ 27.75
clknet_leaf_1__07828_ 31.26
clknet_leaf_1__07829_ 31.17
clknet_leaf_1__07830_ 32.50
clknet_leaf_1__07831_ 31.02
clknet_leaf_1__07832_ 26.05
clknet_leaf_1__07833_ 31.76
clknet_leaf_1__07834_ 30.12
clknet_leaf_1__07835_ 25.81
clknet_leaf_1__07836_ 34.53
clknet_leaf_1__07837_ 31.24
clknet_leaf_1__07838_ 32.87
clknet_leaf_1__07839_ 32.27
clknet_leaf_1__07840_ 32.11
clknet_leaf_1__07841_ 27.24
clknet_leaf_1__07842_ 34.06
clknet_leaf_1__07843_ 25.87
clknet_leaf_1__07844_ 35.62
clknet_leaf_1__07845_ 35.33
clknet_leaf_1__07846_ 30.00
clknet_leaf_1__07847_ 28.18
clknet_leaf_1__07848_ 34.91
clknet_leaf_1__07849_ 32.54
clknet_leaf_1__07850_ 31.11
clknet_leaf_1__07851_ 34.24
clknet_leaf_1__07852_ 33.32
clknet_leaf_1__07853_ 32.80
clknet_leaf_1__07854_ 28.78
clknet_leaf_1__07855_ 29.12
clknet_leaf_1__07856_ 26.69
clknet_leaf_1__07857_ 26.83
clknet_leaf_1__07858_ 29.29
clknet_leaf_1__07859_ 26.02
clknet_leaf_1__07860_ 26.41
clknet_leaf_1__07861_ 20.28
clknet_leaf_1__07862_ 33.81
clknet_leaf_1__07863_ 31.24
clknet_leaf_1__07864_ 31.07
clknet_leaf_1__07865_ 31.69
clknet_leaf_1__07866_ 31.47
clknet_leaf_1__07867_ 33.11
clknet_leaf_1__07868_ 31.53
clknet_leaf_1__07869_ 27.41
clknet_leaf_1__07870_ 31.15
clknet_leaf_1__07871_ 30.64
clknet_leaf_1__07872_ 32.52
clknet_leaf_1__07873_ 29.52
clknet_leaf_1__07874_ 29.46
clknet_leaf_1__07875_ 24.07
clknet_leaf_1__07876_ 30.69
clknet_leaf_1__07877_ 32.22
clknet_leaf_1__07878_ 29.91
clknet_leaf_1__07879_ 32.00
clknet_leaf_1__07880_ 29.72
clknet_leaf_1__07881_ 25.56
clknet_leaf_1__07882_ 27.93
clknet_leaf_1__07883_ 29.95
clknet_leaf_1__07884_ 32.20
clknet_leaf_1__07885_ 30.48
clknet_leaf_1__07886_ 29.94
clknet_leaf_1__07888_ 32.77
clknet_leaf_1__07889_ 30.52
clknet_leaf_1__07890_ 32.65
clknet_leaf_1__07891_ 29.12
clknet_leaf_1__07892_ 34.18
clknet_leaf_1__07893_ 32.61
clknet_leaf_1__07895_ 28.99
clknet_leaf_1__07896_ 30.17
clknet_leaf_1__07899_ 27.61
clknet_leaf_1__07900_ 30.28
clknet_leaf_1__07901_ 12.32
clknet_leaf_1__07902_ 34.89
clknet_leaf_1__07903_ 32.95
clknet_leaf_1__07905_ 31.00
clknet_leaf_1__07906_ 30.15
clknet_leaf_1__07907_ 34.60
clknet_leaf_1__07908_ 25.73
clknet_leaf_1__07911_ 33.01
clknet_leaf_1__07962_ 29.90
clknet_leaf_1__07963_ 32.23
clknet_leaf_1_clk 32.86
clknet_leaf_1_ring_clk 36.71
clknet_leaf_20_clk 30.80
clknet_leaf_21_clk 27.17
clknet_leaf_22_clk 26.04
clknet_leaf_23_clk 30.68
clknet_leaf_24_clk 30.83
clknet_leaf_25_clk 25.69
clknet_leaf_26_clk 28.68
clknet_leaf_27_clk 34.40
clknet_leaf_28_clk 31.42
clknet_leaf_29_clk 23.32
clknet_leaf_2__07771_ 29.61
clknet_leaf_2__07772_ 23.52
clknet_leaf_2__07778_ 27.91
clknet_leaf_2__07779_ 18.02
clknet_leaf_2__07781_ 27.15
clknet_leaf_2__07782_ 34.13
clknet_leaf_2__07783_ 29.63
clknet_leaf_2__07784_ 30.05
clknet_leaf_2__07785_ 25.77
clknet_leaf_2__07786_ 27.01
clknet_leaf_2__07789_ 22.89
clknet_leaf_2__07790_ 28.61
clknet_leaf_2__07791_ 30.96
clknet_leaf_2__07793_ 28.75
clknet_leaf_2__07795_ 29.90
clknet_leaf_2__07796_ 28.79
clknet_leaf_2__07801_ 23.35
clknet_leaf_2__07802_ 31.06
clknet_leaf_2__07803_ 27.25
clknet_leaf_2__07804_ 25.52
clknet_leaf_2__07805_ 28.23
clknet_leaf_2__07806_ 25.94
clknet_leaf_2__07807_ 32.18
clknet_leaf_2__07808_ 27.65
clknet_leaf_2__07809_ 26.30
clknet_leaf_2__07810_ 31.64
clknet_leaf_2__07811_ 31.72
clknet_leaf_2__07812_ 29.77
clknet_leaf_2__07813_ 26.30
clknet_leaf_2__07814_ 32.34
clknet_leaf_2__07815_ 31.17
clknet_leaf_2__07816_ 25.13
clknet_leaf_2__07817_ 33.63
clknet_leaf_2__07818_ 27.22
clknet_leaf_2__07819_ 29.25
clknet_leaf_2__07820_ 26.77
clknet_leaf_2__07821_ 27.16
clknet_leaf_2__07822_ 34.64
clknet_leaf_2__07823_ 33.41
clknet_leaf_2__07824_ 31.94
clknet_leaf_2__07825_ 34.75
clknet_leaf_2__07826_ 24.43
clknet_leaf_2__07827_ 26.88
clknet_leaf_2__07828_ 34.30
clknet_leaf_2__07829_ 34.07
clknet_leaf_2__07830_ 32.25
clknet_leaf_2__07831_ 32.08
clknet_leaf_2__07832_ 28.32
clknet_leaf_2__07834_ 29.72
clknet_leaf_2__07835_ 27.06
clknet_leaf_2__07836_ 33.02
clknet_leaf_2__07838_ 32.48
clknet_leaf_2__07840_ 32.64
clknet_leaf_2__07841_ 24.46
clknet_leaf_2__07842_ 28.42
clknet_leaf_2__07843_ 25.01
clknet_leaf_2__07844_ 31.94
clknet_leaf_2__07845_ 32.22
clknet_leaf_2__07847_ 30.75
clknet_leaf_2__07848_ 29.41
clknet_leaf_2__07849_ 31.51
clknet_leaf_2__07850_ 29.99
clknet_leaf_2__07855_ 30.33
clknet_leaf_2__07856_ 26.67
clknet_leaf_2__07857_ 26.17
clknet_leaf_2__07858_ 28.56
clknet_leaf_2__07859_ 28.20
clknet_leaf_2__07860_ 26.39
clknet_leaf_2__07863_ 28.71
clknet_leaf_2__07864_ 27.34
clknet_leaf_2__07866_ 31.19
clknet_leaf_2__07867_ 31.59
clknet_leaf_2__07868_ 29.69
clknet_leaf_2__07869_ 27.27
clknet_leaf_2__07870_ 30.54
clknet_leaf_2__07871_ 29.96
clknet_leaf_2__07872_ 31.14
clknet_leaf_2__07873_ 33.69
clknet_leaf_2__07874_ 32.07
clknet_leaf_2__07875_ 27.87
clknet_leaf_2__07876_ 30.19
clknet_leaf_2__07877_ 31.79
clknet_leaf_2__07878_ 29.04
clknet_leaf_2__07879_ 31.57
clknet_leaf_2__07880_ 31.01
clknet_leaf_2__07881_ 33.49
clknet_leaf_2__07882_ 30.11
clknet_leaf_2__07883_ 28.14
clknet_leaf_2__07884_ 30.30
clknet_leaf_2__07888_ 31.49
clknet_leaf_2__07889_ 31.99
clknet_leaf_2__07891_ 27.93
clknet_leaf_2__07893_ 30.99
clknet_leaf_2__07895_ 28.40
clknet_leaf_2__07900_ 29.24
clknet_leaf_2__07901_ 18.75
clknet_leaf_2__07902_ 35.86
clknet_leaf_2__07903_ 34.11
clknet_leaf_2__07905_ 30.41
clknet_leaf_2__07906_ 33.13
clknet_leaf_2__07907_ 32.96
clknet_leaf_2__07908_ 27.35
clknet_leaf_2__07911_ 31.35
clknet_leaf_2__07962_ 29.06
clknet_leaf_2__07963_ 31.59
clknet_leaf_2_clk 31.08
clknet_leaf_2_ring_clk 27.28
clknet_leaf_30_clk 24.98
clknet_leaf_31_clk 27.21
clknet_leaf_32_clk 30.71
clknet_leaf_33_clk 27.98
clknet_leaf_34_clk 32.39
clknet_leaf_35_clk 31.45
clknet_leaf_36_clk 25.24
clknet_leaf_37_clk 28.97
clknet_leaf_38_clk 26.07
clknet_leaf_39_clk 22.40
clknet_leaf_3__07784_ 28.54
clknet_leaf_3__07789_ 22.29
clknet_leaf_3__07795_ 30.39
clknet_leaf_3__07802_ 29.18
clknet_leaf_3__07804_ 26.86
clknet_leaf_3__07805_ 31.70
clknet_leaf_3__07807_ 32.53
clknet_leaf_3__07810_ 29.60
clknet_leaf_3__07811_ 30.23
clknet_leaf_3__07812_ 28.69
clknet_leaf_3__07814_ 35.52
clknet_leaf_3__07815_ 29.26
clknet_leaf_3__07817_ 28.90
clknet_leaf_3__07818_ 26.69
clknet_leaf_3__07823_ 31.85
clknet_leaf_3__07825_ 34.32
clknet_leaf_3__07828_ 33.92
clknet_leaf_3__07829_ 32.32
clknet_leaf_3__07834_ 29.79
clknet_leaf_3__07842_ 30.07
clknet_leaf_3__07844_ 27.91
clknet_leaf_3__07845_ 29.67
clknet_leaf_3__07863_ 33.16
clknet_leaf_3__07864_ 29.53
clknet_leaf_3__07867_ 30.48
clknet_leaf_3__07870_ 31.58
clknet_leaf_3__07874_ 31.93
clknet_leaf_3__07875_ 24.75
clknet_leaf_3__07876_ 30.95
clknet_leaf_3__07877_ 31.26
clknet_leaf_3__07880_ 30.88
clknet_leaf_3__07881_ 29.71
clknet_leaf_3__07882_ 27.66
clknet_leaf_3__07889_ 32.09
clknet_leaf_3__07891_ 30.72
clknet_leaf_3__07893_ 31.90
clknet_leaf_3__07895_ 27.35
clknet_leaf_3__07901_ 21.10
clknet_leaf_3__07902_ 29.44
clknet_leaf_3__07903_ 33.43
clknet_leaf_3__07905_ 16.22
clknet_leaf_3__07911_ 30.37
clknet_leaf_3_clk 32.12
clknet_leaf_40_clk 33.20
clknet_leaf_41_clk 25.15
clknet_leaf_42_clk 31.02
clknet_leaf_43_clk 30.56
clknet_leaf_44_clk 30.26
clknet_leaf_45_clk 30.29
clknet_leaf_46_clk 31.17
clknet_leaf_47_clk 31.45
clknet_leaf_48_clk 35.26
clknet_leaf_49_clk 29.03
clknet_leaf_4__07784_ 24.81
clknet_leaf_4__07789_ 23.13
clknet_leaf_4__07804_ 22.90
clknet_leaf_4__07844_ 29.20
clknet_leaf_4__07870_ 30.43
clknet_leaf_4__07874_ 30.28
clknet_leaf_4__07875_ 27.48
clknet_leaf_4__07876_ 32.08
clknet_leaf_4__07877_ 30.88
clknet_leaf_4__07880_ 29.76
clknet_leaf_4__07881_ 30.67
clknet_leaf_4__07882_ 24.37
clknet_leaf_4__07889_ 36.24
clknet_leaf_4__07895_ 30.04
clknet_leaf_4__07901_ 19.55
clknet_leaf_4__07902_ 27.68
clknet_leaf_4__07903_ 34.85
clknet_leaf_4__07905_ 27.15
clknet_leaf_4__07911_ 32.79
clknet_leaf_4_clk 33.02
clknet_leaf_50_clk 25.65
clknet_leaf_51_clk 32.79
clknet_leaf_52_clk 28.94
clknet_leaf_53_clk 25.38
clknet_leaf_54_clk 17.57
clknet_leaf_55_clk 28.94
clknet_leaf_56_clk 28.97
clknet_leaf_57_clk 26.89
clknet_leaf_58_clk 27.42
clknet_leaf_59_clk 34.76
clknet_leaf_5__07784_ 25.08
clknet_leaf_5__07804_ 25.17
clknet_leaf_5__07875_ 24.32
clknet_leaf_5__07889_ 30.54
clknet_leaf_5__07902_ 34.85
clknet_leaf_5__07903_ 34.13
clknet_leaf_5__07905_ 29.15
clknet_leaf_5_clk 30.87
clknet_leaf_60_clk 30.66
clknet_leaf_61_clk 28.45
clknet_leaf_62_clk 28.72
clknet_leaf_63_clk 33.99
clknet_leaf_64_clk 33.27
clknet_leaf_65_clk 31.75
clknet_leaf_66_clk 30.62
clknet_leaf_67_clk 32.56
clknet_leaf_68_clk 33.26
clknet_leaf_69_clk 29.81
clknet_leaf_6__07902_ 34.42
clknet_leaf_6__07903_ 35.25
clknet_leaf_6_clk 29.04
clknet_leaf_70_clk 29.27
clknet_leaf_71_clk 29.55
clknet_leaf_72_clk 30.33
clknet_leaf_73_clk 29.18
clknet_leaf_74_clk 32.90
clknet_leaf_75_clk 29.83
clknet_leaf_76_clk 32.42
clknet_leaf_77_clk 32.45
clknet_leaf_78_clk 30.17
clknet_leaf_79_clk 34.10
clknet_leaf_7__07902_ 35.48
clknet_leaf_7__07903_ 33.87
clknet_leaf_7_clk 31.17
clknet_leaf_80_clk 32.08
clknet_leaf_81_clk 32.75
clknet_leaf_82_clk 32.74
clknet_leaf_83_clk 33.31
clknet_leaf_84_clk 23.47
clknet_leaf_85_clk 24.47
clknet_leaf_86_clk 23.34
clknet_leaf_87_clk 24.44
clknet_leaf_88_clk 29.62
clknet_leaf_89_clk 31.31
clknet_leaf_8__07902_ 34.23
clknet_leaf_8__07903_ 33.53
clknet_leaf_8_clk 33.79
clknet_leaf_90_clk 32.14
clknet_leaf_91_clk 31.44
clknet_leaf_92_clk 32.95
clknet_leaf_93_clk 32.46
clknet_leaf_94_clk 32.32
clknet_leaf_95_clk 32.68
clknet_leaf_96_clk 32.70
clknet_leaf_97_clk 31.48
clknet_leaf_98_clk 25.97
clknet_leaf_99_clk 25.40
clknet_leaf_9__07902_ 37.41
clknet_leaf_9__07903_ 33.88
clknet_leaf_9_clk 30.57
spare_c00_low 4.33
spare_c01_low 4.46
spare_c02_low 4.06
spare_c03_low 4.43
spare_c04_low 4.14
spare_c05_low 4.40
spare_c06_low 4.36
spare_c07_low 4.43
spare_c08_low 4.05
spare_c09_low 4.41
spare_c10_low 4.27
spare_c11_low 4.43
spare_c12_low 4.09
spare_c13_low 4.43
spare_c14_low 4.13
spare_c15_low 4.42
spare_c16_low 4.45
spare_c17_low 5.67
spare_c18_low 4.44
spare_c19_low 4.56
spare_c20_low 4.04
spare_c21_low 4.45
spare_c22_low 5.32
spare_c23_low 4.20
spare_c24_low 4.17
spare_c25_low 4.47
spare_c26_low 4.18
spare_c27_low 4.17
spare_c28_low 4.43
spare_c29_low 4.09
spare_c30_low 4.43
spare_c31_low 4.42
spare_c32_low 4.14
spare_c33_low 4.34
spare_c34_low 4.28
spare_c35_low 6.62
spare_c36_low 4.41
spare_c37_low 4.75
spare_c38_low 4.07
spare_c39_low 4.45
spare_c40_low 4.20
spare_c41_low 4.23
spare_c42_low 4.13
spare_c43_low 4.47
spare_c44_low 5.48
spare_c45_low 4.13
spare_c46_low 4.43
spare_c47_low 4.10
