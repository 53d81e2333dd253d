.. Written by scripts/spare_table.py from the routed DEF; do not edit.

Clusters of isar_echo

=======  =======  =======  =====  ========  ========================  =====  =========
cluster  x um     y um     cells  clock     clock net of its flops    chain  positions
=======  =======  =======  =====  ========  ========================  =====  =========
c00      821.9    1,017.4  34     link_clk  spare_c00_clock_leaf_net  31     167, 168
c01      820.0    715.4    34     link_clk  spare_c01_clock_leaf_net  31     608, 609
c02      990.4    699.5    34     core_clk  spare_c02_clock_leaf_net  24     530, 531
c03      984.0    1,062.4  34     link_clk  spare_c03_clock_leaf_net  31     97, 98
c04      1,026.8  934.8    34     core_clk  spare_c04_clock_leaf_net  24     431, 432
c05      1,049.2  1,004.5  34     core_clk  spare_c05_clock_leaf_net  24     391, 392
c06      1,256.0  1,135.1  34     core_clk  spare_c06_clock_leaf_net  24     278, 279
c07      1,745.6  1,214.9  34     core_clk  spare_c07_clock_leaf_net  25     235, 236
c08      2,115.8  1,074.6  34     core_clk  spare_c08_clock_leaf_net  25     118, 119
c09      2,485.0  1,193.8  34     core_clk  spare_c09_clock_leaf_net  25     190, 191
c10      2,814.9  1,013.4  34     core_clk  spare_c10_clock_leaf_net  25     483, 484
c11      2,844.7  977.4    34     core_clk  spare_c11_clock_leaf_net  25     23, 24
c12      3,175.2  1,107.1  34     core_clk  spare_c12_clock_leaf_net  26     362, 363
c13      3,225.0  1,177.4  34     core_clk  spare_c13_clock_leaf_net  26     309, 310
c14      3,282.5  835.2    34     core_clk  spare_c14_clock_leaf_net  26     518, 519
c15      3,336.1  674.7    34     core_clk  spare_c15_clock_leaf_net  27     88, 89
c16      3,344.8  883.6    34     core_clk  spare_c16_clock_leaf_net  27     167, 168
c17      3,476.0  936.4    34     core_clk  spare_c17_clock_leaf_net  28     198, 199
c18      3,613.8  391.2    34     core_clk  spare_c18_clock_leaf_net  29     99, 100
c19      3,727.9  937.0    34     core_clk  spare_c19_clock_leaf_net  29     263, 264
c20      3,765.5  817.5    34     core_clk  spare_c20_clock_leaf_net  29     101, 102
c21      3,824.9  192.1    34     core_clk  spare_c21_clock_leaf_net  30     565, 566
c22      3,976.0  644.5    34     core_clk  spare_c22_clock_leaf_net  29     103, 104
c23      4,083.8  563.2    34     core_clk  spare_c23_clock_leaf_net  30     462, 463
c24      4,106.6  276.5    34     core_clk  spare_c24_clock_leaf_net  30     542, 543
c25      4,161.9  792.2    34     core_clk  clknet_leaf_20_core_clk   30     366, 367
c26      4,206.1  1,104.9  34     core_clk  spare_c26_clock_leaf_net  30     305, 306
c27      4,317.4  274.2    34     core_clk  spare_c27_clock_leaf_net  30     552, 553
c28      4,390.6  789.4    34     core_clk  spare_c28_clock_leaf_net  30     452, 453
c29      4,477.8  266.6    34     core_clk  clknet_leaf_78_core_clk   30     535, 536
c30      4,483.5  788.8    34     core_clk  spare_c30_clock_leaf_net  30     400, 401
c31      4,651.1  271.0    34     core_clk  clknet_leaf_81_core_clk   30     510, 511
c32      4,705.4  792.1    34     core_clk  clknet_leaf_17_core_clk   30     443, 444
c33      4,814.2  195.4    34     core_clk  spare_c33_clock_leaf_net  30     525, 526
=======  =======  =======  =====  ========  ========================  =====  =========
