043 Own fill of both levels, tried on the 2.0 layouts
=====================================================

The kit's fill left the 2.0 block under four global density rules and eight
window rules (run 042), so both levels now draw their own fill after their
routed GDS. ``flow/common/fill_layout.py`` fills the level's top cell with
plain shapes on the kit's fill datatype (22): squares on a fixed grid, cut
back to the area that is free of the layer's shapes, of the clock wires and
of the kit's fill keep-outs, in tiles on four threads. The partition fills
Activ, GatPoly and Metal1 to TopMetal1 inside its outline. The top fills
TopMetal2 over the whole die and the other layers in the spine, the column
channels and the margins. ``flow/common/clock_shapes.tcl`` writes the clock
wires of each routed database, traced from ``clk``.

This trial ran on the release layouts of 2.0 (run 041), without decap
cells. The assembled GDS for the top's fill was merged by hand from the
filled partition with ``flow/top/merge_gds.py``, because the Makefile still
merges the unfilled one. The targets ran with ``-o`` on the routed files, so
that make took them as they were::

    make -o build/ric_part/final.gds -o build/ric_part/final.odb fill-part
    python3 flow/top/merge_gds.py --top build/ric_top/pnr/ric_top.gds \
      --block build/ric_part/final_filled.gds --top-cell ric_top -o build/ric_top/final.gds
    make -o build/ric_top/final.gds -o build/ric_top/pnr/final.odb -o build/ric_part/final.odb fill-top
    make -o build/ric_top/final.gds -o build/ric_top/pnr/final.odb -o build/ric_part/final.odb \
      -o build/ric_top/final_filled.gds check-density
    make -o build/ric_top/final.gds -o build/ric_top/pnr/final.odb -o build/ric_part/final.odb check-density-bad
    make -o build/ric_part/final.gds -o build/ric_part/final.odb -o build/ric_part/final_filled.gds density-part
    make -o build/ric_part/final.gds -o build/ric_part/final.odb check-clock-shapes-bad check-fill-bad

Distances
---------

Density set the distances first. Each metal's signal distance is the
largest at which the filled partition, 94% of the block, stays about two
points over the 35% global minimum (the figures in the script's settings).
Metal2 is the tightest layer: at 0.80 um its fill takes the partition
outside the SRAMs from 8.4% to 31.1% against the 23.6% that the block needs
there, while 1.00 um leaves the whole partition at 35.6%. Clock wires keep
twice the signal distance.

==========  ========  ========  ======  =========================
Layer       Signal    Clock     Inset   Squares
==========  ========  ========  ======  =========================
Activ       rules     rules     0.42    5 um, 0.42 um apart
GatPoly     rules     rules     0.42    bars 1.0 x 5.36 um
Metal1      1.00      2.00      1.00    5 um, 0.42 um apart
Metal2      0.80      1.60      0.80    5 um, 0.42 um apart
Metal3      2.00      4.00      2.00    5 um, 0.42 um apart
Metal4      2.00      4.00      2.00    5 um, 0.42 um apart
Metal5      2.00      4.00      2.00    5 um, 1.5 um apart
TopMetal1   3.00      6.00      3.00    8 um, 4 um apart
TopMetal2   3.00      6.00      3.00    8 um, 4 um apart (top)
==========  ========  ========  ======  =========================

Activ keeps clear of every cell box and SRAM box and keeps the kit's fill
distances (0.42 um to Activ, 1.1 um to GatPoly and contacts, 1.0 um to
NWell). The NWell distance decides it, because the cells' NWell reaches
past their boxes and the SRAM's covers its own. Of the 64,081 um2 outside
every cell box in a partition, the NWell distance alone leaves 46,259 um2
and all keep-outs together 45,458 um2 in parts at least 1 um wide, and the
squares cover 38,060 um2 of that. GatPoly fill is a bar across each Activ
square with the 0.18 um end caps of GFil.j, so it costs no Activ.

The clock trace found 955 nets in the partition (885 driven by buffers and
inverters against the 877 subnets of the tree report, 69 by clock gates) and
705 in the top, with the 11 nets of the H-tree report among them. In both
the traced nets are exactly those of signal type clock.

Time and memory
---------------

Other jobs shared the machine, so these times are upper figures.

===============================  ========  ========  ===========
Step                             Threads   Time      Peak memory
===============================  ========  ========  ===========
fill of the partition            4         137 s     0.72 GB
fill of the top                  4         181 s     0.89 GB
density rules, partition         4         255 s     1.5 GB
density rules, assembled block   4         571 s     1.9 GB
main deck, partition             4         883 s     2.3 GB
main deck, 600 um top window     4         195 to    0.75 GB
                                           206 s
extra rules, partition           4         46 min    2.5 GB
===============================  ========  ========  ===========

The clock traces take seconds. Three fills of the partition, two on four
threads and one on two, gave the same GDS bytes (sha256 ``f3f164cc...``);
the run on two threads took 247 s. The kit's fill took 20.7 min and 16.3 GB
on the metals alone (run 042).

Density
-------

Global density in percent of the outline, from the kit's deck
(``build/density/*_summary.txt``). The block before the top's fill is the
assembled GDS with the filled partitions, on which ``check-density-bad``
runs.

==========  ==========  =========  =========  ==============  =========
Layer       Limits      Partition  Partition  Block, before   Block,
                        before     filled     the top's fill  filled
==========  ==========  =========  =========  ==============  =========
Activ       35 to 55    33.21      34.63      34.27           35.11
GatPoly     min 15      20.72      20.92      20.80           20.95
Metal1      35 to 60    35.02      38.19      37.27           38.47
Metal2      35 to 60    30.99      37.01      35.18           37.13
Metal3      35 to 60    34.42      37.26      35.39           36.49
Metal4      35 to 60    37.82      41.58      39.96           40.66
Metal5      35 to 60    10.64      42.88      40.51           41.87
TopMetal1   25 to 70    6.01       35.81      34.89           35.16
TopMetal2   25 to 70    0.00       0.00       16.60           41.90
==========  ==========  =========  =========  ==============  =========

Run 042's unfilled block had 32.93, 20.61, 34.28, 29.53, 32.71, 36.43,
10.19, 6.87 and 16.60 in the same order. The filled block passes all 37
rules of the deck, global and window::

    PASS every density rule, 37 rules run on build/density/top_filled

Activ passes by 0.11 points (about 12,500 um2), on 95,962 um2 of Activ fill
in the top and 38,060 um2 in each partition. The decap cells of 2.1 take
rows that plain fill cells hold now, and the fill already keeps clear of
those, so their Activ should add to this figure.

The block with only the partitions' fill fails AFil.g (34.27%) and TM2.c
(16.60%), which is what ``check-density-bad`` must see. The partition alone
fails AFil.g at 34.63% and TM2.c at 0%; it is reported and not judged.
Before fill it also failed M2.j, M3.j, M5.j, TM1.c and 14 windows
(M2Fil.h down to 24.13% over its logic cross, M5Fil.h down to 10.11%).

The deck lists only failing windows, so the extreme ones were measured by
script over the same 800 um windows, every 400 um and flush with the die's
right and top edges (lower left corner given):

==========  ========  ==============  ========
Layer       Lowest    at (x, y) um    Highest
==========  ========  ==============  ========
Activ       33.17     400, 1,200      37.15
Metal1      37.88     0, 800          39.47
Metal2      32.91     2,400, 2,000    40.65
Metal3      27.56     1,200, 400      44.84
Metal4      31.90     1,200, 2,000    48.45
Metal5      32.27     1,200, 2,000    49.91
==========  ========  ==============  ========

Metal3 to Metal5 are sparsest in windows over the spine. Metal3 over the
spine's south half is the closest to its minimum, 2.56 points over 25%, in
the window where Metal2 was sparsest in run 042.

DRC
---

The main deck (``run_drc.py --mp=4 --density_thr=1 --disable_extra_rules
--no_density``) on the filled partition has no marker on a fill rule
(AFil, GFil, M1Fil to M5Fil, TM1Fil) and none on any other rule from the
fill. Its only markers are 4,096 ``metal1_pin_Offgrid`` inside the SRAM's
``RM_IHPSG13_1P_BLDRV``, whose pin shapes sit 1 nm off the 5 nm grid in the
kit's own layout. A grid check of the unfilled GDS finds the same 4,096
off-grid pin edges.

The assembled filled block was too large for a whole run in this trial.
Two 600 um squares were clipped from it and run through the same deck: the
spine's south end (x 1,464 to 2,064 um, y 0 to 600 um) and the spine's
centre with both column channels and the H-tree's root (y 1,310 to
1,910 um). They gave 418 and 627 markers, every one within 2 um of the cut
and on a drawn layer (cut cells and wires), none on a fill rule.

The kit's extra rules (``sg13g2_maximal.drc``, on four threads) ran once on
the filled partition and gave no marker in any of their 272 rules, among
them every fill rule of the deck (AFil.a, a1, b, i, GFil.a, b, c, f, j,
M1Fil to M5Fil a1, b, d, TM1Fil.a, b, d). They were not run on the top.

Not run or not checked
----------------------

The main deck on the whole assembled block, the extra rules and LVS with
the fill were not run in this trial; the sign-off runs of the 2.1 layouts
ran them (runs/046). The fill's capacitance is not in any timing or power figure yet. The
trial ran on 2.0, not on the layouts with decap cells that the release
will fill.
