.. Written by scripts/spare_table.py from the routed DEF; do not edit.

Clusters of isar_target

=======  =======  =====  =====  ========  ========================  =====  =========
cluster  x um     y um   cells  clock     clock net of its flops    chain  positions
=======  =======  =====  =====  ========  ========================  =====  =========
c00      20.0     990.4  34     core_clk  spare_c00_clock_leaf_net  0      228, 229
c01      85.2     15.6   34     core_clk  clknet_leaf_39_core_clk   0      13, 14
c02      103.5    153.3  34     core_clk  clknet_leaf_40_core_clk   0      183, 184
c03      131.1    272.6  34     core_clk  clknet_leaf_51_core_clk   0      195, 196
c04      183.2    147.8  34     core_clk  spare_c04_clock_leaf_net  0      416, 417
c05      170.5    197.6  34     core_clk  clknet_leaf_40_core_clk   0      409, 410
c06      203.7    482.6  34     core_clk  clknet_leaf_54_core_clk   0      269, 270
c07      284.2    94.7   34     core_clk  spare_c07_clock_leaf_net  1      445, 446
c08      350.8    82.5   34     core_clk  spare_c08_clock_leaf_net  1      452, 453
c09      364.6    462.6  34     core_clk  clknet_leaf_110_core_clk  1      250, 251
c10      471.3    987.8  34     core_clk  clknet_leaf_132_core_clk  2      228, 229
c11      523.4    214.8  34     core_clk  clknet_leaf_85_core_clk   3      147, 148
c12      686.1    193.4  34     core_clk  spare_c12_clock_leaf_net  3      320, 321
c13      833.9    794.0  34     core_clk  clknet_leaf_117_core_clk  4      158, 159
c14      896.0    744.7  34     core_clk  spare_c14_clock_leaf_net  4      271, 272
c15      902.0    124.4  34     core_clk  spare_c15_clock_leaf_net  4      389, 390
c16      1,006.9  434.5  34     core_clk  spare_c16_clock_leaf_net  5      146, 147
c17      1,116.1  384.0  34     core_clk  spare_c17_clock_leaf_net  5      351, 352
=======  =======  =====  =====  ========  ========================  =====  =========
