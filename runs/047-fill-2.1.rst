047 Fill and density of the 2.1 layouts
========================================

The fill stage (commit 58d65de) ran on the development build of the 2.1
base layout (runs/046, the decap layouts of commit 42c3842), with the
sign-off and hand-off taking the filled GDS from commit 7382d58::

    make fill-part fill-top
    make density-part check-density check-density-bad

The fill draws its shapes tile by tile (97.56 um tiles, 18 x 17 in the
partition, 37 x 34 at the top), as plain shapes in the level's top cell on
datatype 22. The clock wires that it keeps clear of were traced from
``clk`` in each routed database: 955 nets in the partition (885 driven by
buffers and inverters, 69 by clock gates, all 877 subnets of the tree's
report among them) and 705 at the top (the 11 nets of the H-tree report
among them), every one of signal type clock.

============  ========  ========  ===========  =====================
Level         Threads   Time      Peak memory  Output
============  ========  ========  ===========  =====================
ric_part      4         166 s     0.74 GB      ``final_filled.gds``
ric_top       3         261 s     0.81 GB      ``final_filled.gds``
============  ========  ========  ===========  =====================

Fill by layer, in um2 and percent of each level's outline (``fill.log``):

==========  =====================  ======================
Layer       ric_part               ric_top, own cell
==========  =====================  ======================
Activ       38,060 (1.42%)         95,962 (0.84%)
GatPoly     5,473 (0.20%)          16,621 (0.15%)
Metal1      36,586 (1.37%)         85,655 (0.75%)
Metal2      160,649 (6.01%)        221,595 (1.95%)
Metal3      75,973 (2.84%)         125,255 (1.10%)
Metal4      100,445 (3.76%)        79,316 (0.70%)
Metal5      861,594 (32.24%)       153,707 (1.35%)
TopMetal1   796,118 (29.79%)       30,268 (0.27%)
TopMetal2   none                   2,874,178 (25.29%)
==========  =====================  ======================

Density
-------

The kit's density deck (``run_drc.py --density_only``, 3 threads), in
percent of the outline:

==========  ==========  ===============  ================  ===============  ================
Layer       Limits      Partition,       Partition,        Block,           Block,
                        unfilled         filled            unfilled         filled
==========  ==========  ===============  ================  ===============  ================
Activ       35 to 55    34.32            35.74             34.23            36.42
GatPoly     min 15      21.06            21.27             21.01            21.35
Metal1      35 to 60    37.79            39.16             37.54            39.58
Metal2      35 to 60    30.99            37.01             29.53            37.13
Metal3      35 to 60    34.42            37.26             32.71            36.49
Metal4      35 to 60    37.82            41.58             36.43            40.66
Metal5      35 to 60    10.64            42.88             10.19            41.87
TopMetal1   25 to 70    6.01             35.81             6.87             35.16
TopMetal2   25 to 70    0.00             0.00              16.60            41.90
==========  ==========  ===============  ================  ===============  ================

``make check-density`` passed: every one of the deck's 37 rules ran on the
assembled filled block, and none has a marker, global or window (848 s,
1.7 GB). The partition alone fails only TM2.c once filled, as it must,
since the top owns TopMetal2. Before fill it failed AFil.g, M2.j, M3.j,
M5.j, TM1.c and TM2.c globally, and the 800 um windows of M2Fil.h (2, worst
24.13%) and M5Fil.h (12, worst 10.11%). ``make check-density-bad`` runs the
same judgement on the assembled block built from the unfilled streams of
both levels and fails on nine rules, as it must: the global rules of Activ, Metal2,
Metal3, Metal5, TopMetal1 and TopMetal2, and the 800 um windows of
M2Fil.h (12 windows, worst 21.50% at x = 1,200 to 2,000 um, y = 400 to
1,200 um, over the spine), M3Fil.h (4, worst 24.46%, the same window) and
M5Fil.h (64, worst 8.55%).

The decaps carry the Activ: without them the block's Activ would stand at
about 35.1% after fill (the same fill on the 2.0 layouts, runs/043), 0.1
points over the minimum.

Decks with fill
---------------

The partition's whole sign-off run on the filled GDS (runs/046) passed
``drc`` with the main deck and the extra rules (1,314 s, no marker in any
of the nine reports) and ``lvs`` (10 of 10 items). The top's run TOP_DECKS.
