.. Written by scripts/spare_table.py from the routed DEF; do not edit.

Clusters of isar_echo

=======  =======  =======  =====  ========  ========================  =====  =========
cluster  x um     y um     cells  clock     clock net of its flops    chain  positions
=======  =======  =======  =====  ========  ========================  =====  =========
c00      1,095.8  804.0    34     link_clk  spare_c00_clock_leaf_net  31     461, 462
c01      1,156.3  1,045.2  34     link_clk  spare_c01_clock_leaf_net  31     103, 104
c02      1,295.7  792.0    34     core_clk  clknet_leaf_24_core_clk   24     486, 487
c03      1,315.5  994.4    34     core_clk  clknet_leaf_59_core_clk   24     217, 218
c04      1,396.1  621.5    34     core_clk  clknet_leaf_13_core_clk   24     553, 554
c05      1,424.0  993.4    34     core_clk  clknet_leaf_73_core_clk   24     357, 358
c06      1,435.8  1,154.8  34     core_clk  clknet_leaf_92_core_clk   25     144, 145
c07      1,735.5  1,075.1  34     core_clk  spare_c07_clock_leaf_net  25     239, 240
c08      2,130.2  1,206.2  34     core_clk  spare_c08_clock_leaf_net  25     195, 196
c09      2,435.8  1,034.2  34     core_clk  spare_c09_clock_leaf_net  25     14, 15
c10      2,637.0  1,146.7  34     core_clk  clknet_leaf_113_core_clk  25     104, 105
c11      2,967.7  917.3    34     core_clk  spare_c11_clock_leaf_net  26     12, 13
c12      3,115.5  905.0    34     core_clk  clknet_leaf_219_core_clk  26     481, 482
c13      3,267.6  1,086.2  34     core_clk  clknet_leaf_274_core_clk  27     245, 246
c14      3,336.8  881.5    34     core_clk  clknet_leaf_235_core_clk  27     127, 128
c15      3,375.8  655.1    34     core_clk  spare_c15_clock_leaf_net  27     420, 421
c16      3,449.0  956.8    34     core_clk  clknet_leaf_304_core_clk  27     389, 390
c17      3,623.9  363.3    34     core_clk  spare_c17_clock_leaf_net  29     145, 146
c18      3,678.6  112.5    34     core_clk  spare_c18_clock_leaf_net  30     9, 10
c19      3,728.9  882.5    34     core_clk  spare_c19_clock_leaf_net  29     245, 246
c20      3,755.6  412.6    34     core_clk  spare_c20_clock_leaf_net  30     79, 80
c21      3,964.4  927.2    34     core_clk  spare_c21_clock_leaf_net  29     268, 269
c22      4,065.5  721.3    34     core_clk  spare_c22_clock_leaf_net  30     113, 114
c23      4,080.4  694.5    34     core_clk  spare_c23_clock_leaf_net  30     115, 116
c24      4,091.6  269.6    34     core_clk  spare_c24_clock_leaf_net  30     573, 574
c25      4,175.9  1,104.9  34     core_clk  spare_c25_clock_leaf_net  30     315, 316
c26      4,263.2  794.7    34     core_clk  clknet_leaf_343_core_clk  30     355, 356
c27      4,346.4  275.3    34     core_clk  clknet_leaf_313_core_clk  30     559, 560
c28      4,346.1  984.7    34     core_clk  spare_c28_clock_leaf_net  30     323, 324
c29      4,453.7  268.9    34     core_clk  spare_c29_clock_leaf_net  30     546, 547
c30      4,490.7  791.2    34     core_clk  clknet_leaf_331_core_clk  30     370, 371
c31      4,586.0  790.4    34     core_clk  clknet_leaf_349_core_clk  30     424, 425
c32      4,711.1  277.2    34     core_clk  clknet_leaf_320_core_clk  30     526, 527
c33      4,815.8  719.8    34     core_clk  spare_c33_clock_leaf_net  30     459, 460
=======  =======  =======  =====  ========  ========================  =====  =========
