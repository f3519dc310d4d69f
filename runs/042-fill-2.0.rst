042 Metal fill trial on the 2.0 assembled layout
================================================

The fill trial of runs 013 and 025 was repeated on the release layouts of
2.0, the development build of run 040 whose DEFs the release run rebuilt
byte for byte, with the same steps and settings::

    make fill-trial

It adds the kit's seal ring around the outline, runs the kit's metal and
top-metal fill (``filler.py -rd no_activ``), takes the ring out again and
runs the kit's density rules on the unfilled and the filled copy with 4
threads. The run had the machine to itself.

============================  ==========  ===========
Step                          Time        Peak memory
============================  ==========  ===========
fill, metals and top metals   20.7 min    16.3 GB
whole target                  48.7 min
============================  ==========  ===========

Global density in percent of the outline (``build/fill_trial/summary.txt``),
fill polygons of the filled copy in parentheses:

==========  ==========  ==========  ====================
Layer       Limits      Unfilled    Filled
==========  ==========  ==========  ====================
Activ       35 to 55    32.93       32.93 (not filled)
GatPoly     min 15      20.61       20.61
Metal1      35 to 60    34.28       35.25 (22,137)
Metal2      35 to 60    29.53       31.36 (61,305)
Metal3      35 to 60    32.71       34.39 (43,608)
Metal4      35 to 60    36.43       38.89 (73,417)
Metal5      35 to 60    10.19       30.85 (321,813)
TopMetal1   25 to 70    6.87        32.07 (57,278)
TopMetal2   25 to 70    16.60       26.00 (21,364)
==========  ==========  ==========  ====================

After the fill the global rules of Activ (AFil.g), Metal2, Metal3 and
Metal5 (M2.j, M3.j, M5.j) still fail, and the 800 um window rules M2Fil.h
and M5Fil.h each have four windows under 25%, the worst at 23.19% (Metal2,
x = 1,200 to 2,000 um, y = 400 to 1,200 um, over the spine) and 24.04%
(Metal5, y = 2,000 to 2,800 um). Metal1 and TopMetal1 pass once filled.
These are the same rules as on 1.3 (Metal2, Metal3 and Metal5 under 35%,
four Metal2 windows over the spine), with Metal5 now failing four windows
as well. Why the kit's fill stops short on these layers was not looked
into.

The block is still delivered without fill. The chip's fill covers the whole
outline once, and the chip's own density run must find these layers
filled. The fill's capacitance is not in the block's timing (runs/025 has
the method), and the filled copy was not timed.
