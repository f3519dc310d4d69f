025 Metal fill trial on the 1.2.1 assembled layout
==================================================

Run 013 tried the kit's fill and density rules on release 1.0. We repeated
it on a copy of the 1.2.1 assembled GDS (``build/eco/read_clear/final.gds``,
the ECO's top of run 026 with the 1.2 partition in its four places), with
the same steps and settings::

    make BUILD=/var/cache/ric/fill121 FILL_FROM=build fill-trial

``fill-trial`` now takes the ECO's top where there is one. It adds the kit's
seal ring around the outline, runs the kit's metal and top-metal fill
(``filler.py -rd no_activ``), takes the ring out again and runs the kit's
density rules on the unfilled and the filled copy with 4 threads. The
outline is 3528.48 x 3220.56 um. The run shared the machine with the ECO's
record run, a CI run on a clean clone and the start of the release run.

==========================  ==========  ===========
Step                        Time        Peak memory
==========================  ==========  ===========
fill, metals and top metals 19.1 min    16.3 GB
whole target                43.1 min
==========================  ==========  ===========

Density
-------

Global density in percent of the outline, 1.0 (run 013) against 1.2.1:

==========  ==========  ================  ================  ===============
Layer       Limits      Unfilled 1.0/1.2.1  Filled 1.0/1.2.1  Fill polygons
==========  ==========  ================  ================  ===============
Activ       35 to 55    32.95 / 32.93     not run           not run
GatPoly     15 or more  20.69 / 20.62     not run           not run
Metal1      35 to 60    33.94 / 34.27     34.83 / 35.24     22,166
Metal2      35 to 60    29.41 / 30.07     31.15 / 31.33     49,197
Metal3      35 to 60    32.02 / 32.63     33.63 / 33.84     39,949
Metal4      35 to 60    36.06 / 36.83     38.89 / 39.30     73,546
Metal5      35 to 60    9.98 / 10.19      30.89 / 31.07     322,290
TopMetal1   25 to 70    6.44 / 6.47       31.96 / 32.19     58,446
TopMetal2   25 to 70    16.64 / 16.60     26.08 / 26.00     21,364
==========  ==========  ================  ================  ===============

Markers of the 800 um windows (25% a window) before and after the fill:

=========  ======================  ======================
Rule       1.0 filled (run 013)    1.2.1 unfilled / filled
=========  ======================  ======================
M2Fil.h    12 windows, 23.28%      12 / 4 windows, 24.04%
M3Fil.h    4 windows, 24.43%       4 / 0 windows
M5Fil.h    4 windows, 24.20%       64 / 4 windows, 24.01%
=========  ======================  ======================

The shorter outline and the smaller netlist of 1.2 put slightly more metal
in each unit of area, so Metal1 now passes its global minimum after the
kit's fill, and Metal3 passes every window. Activ, Metal2, Metal3 and Metal5
stay under their global minimum of 35%, as in 1.0. The four windows that
still fail on Metal2 and on Metal5 are the spine's, x = 1200 to 2400 um in
the two rows y = 400 to 1200 and 2000 to 2800 um, over the partitions'
logic bands. No maximum rule and no slit rule has a marker. The chip's fill
therefore still needs a denser pattern than the kit's default over the
logic and the spine, and an Activ fill, which this run did not try.

Not checked
-----------

* The Activ and GatPoly fill (``FILL_ACTIV=1``), which did not finish in
  run 013.
* The fill's capacitance in the block's timing.
