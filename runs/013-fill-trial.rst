013 Metal fill trial on the assembled top
=========================================

The block is delivered without metal fill, because chip integration fills
the whole chip with the three ``ric_top`` blocks in it. To learn what that
fill has to do here, we ran the kit's fill and its density rules once on a
copy of the assembled GDS that the top's sign-off names
(``build/ric_top/final.gds``, top cell ``ric_top``, the four partitions
merged in). The outline is 3533.76 x 3273.48 um (11,567,693 um2). The
layout in ``build/`` was not changed. It predates the clean rebuild of run
014, and the fill and the deck were not repeated on that rebuild's layout.
The region measurement below, run on its unfilled GDS, put every layer
within 0.03 points of the trial's figures. The trial is repeated with::

    make BUILD=OUT FILL_FROM=build fill-trial

which writes into ``OUT/fill_trial/`` and ends with the summary of
``scripts/density_summary.py``. It is a trial and not a sign-off check, so
it passes while density rules fail, and fails only when a step can't run.

Set-up and run
--------------

The kit's ``filler.py`` fills only the hole of an EdgeSeal ring, so a seal
ring from the kit's ``sealring.py`` was added to the copy. Its cell is
3606.56 x 3346.28 um at (-36.4, -36.4) um, which puts the inner edge of its
EdgeSeal ring exactly on the outline. The ring's stepped corners leave about
176 um2 at each corner of the outline unfilled. The ring was deleted again
before the density rules, so the filled and the unfilled copy are judged
over the same area. The GDS has no prBoundary on 189/0, so the deck takes
the layout extent, which is the outline.

===================================  ========  ==============  ===========
Step                                 Threads   Time            Peak memory
===================================  ========  ==============  ===========
seal ring (``sealring.py``)          1         4 to 10 s       0.5 GB
fill, metals and top metals          1         24.3 to 30.8    16.4 GB
(``filler.py -rd no_activ``)                   min
density rules, unfilled copy         3 or 4    23.4 min        2.0 GB
density rules, filled copy           3         19.6 to 21.3    1.6 GB
                                               min
===================================  ========  ==============  ===========

The fill ran three times with the same result. The longest time is from the
run that shared the machine with the Activ attempts. The density rules ran
as ``run_drc.py --density_only`` with the kit's default rule values.

The Activ and GatPoly fill was tried twice and stopped both times. Beside
the metal fill it had reached 8.7 GB after 8.6 minutes, and it was stopped
because the two runs together had reached 20 GB. Alone
(``-rd no_metal -rd no_topmetal``) it was still running after 15.5 minutes
at 17.5 GB, and was stopped there. The metal fill alone takes 24 minutes at
best, so the kit's whole fill cannot finish within half an hour on this
block. The make target therefore passes ``no_activ`` unless
``FILL_ACTIV=1`` is given.

Density
-------

Global density over the outline, in percent, with the fill polygons that
the kit's fill placed:

==========  ==========  ========  ========  ==============
Layer       Limits      Unfilled  Filled    Fill polygons
==========  ==========  ========  ========  ==============
Activ       35 to 55    32.95     32.95     not run
GatPoly     15 or more  20.69     20.69     not run
Metal1      35 to 60    33.94     34.83     21,893
Metal2      35 to 60    29.41     31.15     63,347
Metal3      35 to 60    32.02     33.63     46,086
Metal4      35 to 60    36.06     38.89     80,967
Metal5      35 to 60    9.98      30.89     324,922
TopMetal1   25 to 70    6.44      31.96     59,052
TopMetal2   25 to 70    16.64     26.08     21,850
==========  ==========  ========  ========  ==============

The local rules take 800 x 800 um windows on a 400 um step, 64 windows over
the outline, and need 25% to 75% of Metal1 to Metal5 in each and 25% to 65%
of Activ. The deck reports only the windows that fail. No maximum rule fails
anywhere, before or after the fill, and the slit rules have no marker.

=========  ==============  =========================  ==========================
Rule       Limit           Unfilled                   Filled
=========  ==============  =========================  ==========================
AFil.g     Activ 35%       32.95%                     32.95% (fill not run)
M1.j       Metal1 35%      33.94%                     34.83%, 20,011 um2 short
M2.j       Metal2 35%      29.41%                     31.15%, 445,489 um2 short
M3.j       Metal3 35%      32.02%                     33.63%, 158,435 um2 short
M5.j       Metal5 35%      9.98%                      30.89%, 475,060 um2 short
TM1.c      TopMetal1 25%   6.44%                      31.96%, passes
TM2.c      TopMetal2 25%   16.64%                     26.08%, passes
M2Fil.h    25% a window    18 windows, 21.14% worst   12 windows, 23.28% worst
M3Fil.h    25% a window    4 windows, 22.97% worst    4 windows, 24.43% worst
M5Fil.h    25% a window    all 64, 8.17% worst        4 windows, 24.20% worst
=========  ==============  =========================  ==========================

The failing windows lie in two rows, y = 400 to 1200 um and y = 2000 to
2800 um. Each row is centred on the logic band that runs across the
partitions between their two SRAM rows (y = 634 to 995 um in the south
partitions, 2279 to 2639 um in the north ones). After the fill, Metal2 still
fails in the six windows of each row from x = 400 to 3200 um, and Metal3 and
Metal5 in the two windows of each row from x = 1200 to 2400 um, which hold
the spine (x = 1676 to 1858 um). The worst window before the fill was
(1200, 2000) to (2000, 2800) for Metal2 and Metal3, and afterwards
(1600, 2000) to (2400, 2800) for Metal2 and (1200, 400) to (2000, 1200) for
Metal3 and Metal5.

Where the metal is
------------------

To see which regions carry the density, we measured each layer by region
with a short KLayout script in the build folder (merged shapes, drawn and
fill datatypes). Its whole-outline figures equal the deck's to 0.01%.

==========  =============  ===============  =============  ==============
Layer       SRAMs          Partition logic  Spine          Over the SRAMs
            (7.87 mm2)     (3.00 mm2)       (0.59 mm2)     from the fill
==========  =============  ===============  =============  ==============
Metal1      37.7 / 37.7    26.8 / 28.8      26.2 / 26.7    0.0
Metal2      39.1 / 39.1    8.8 / 13.3       10.2 / 14.4    0.0
Metal3      42.3 / 42.3    11.1 / 15.1      6.8 / 11.8     0.0
Metal4      48.5 / 49.0    9.1 / 16.8       14.5 / 17.0    0.6
Metal5      10.4 / 35.9    10.6 / 20.3      3.3 / 17.5     25.5
TopMetal1   5.9 / 32.7     5.4 / 32.4       20.1 / 21.1    26.8
TopMetal2   16.7 / 26.1    16.4 / 25.8      16.6 / 26.2    9.4
==========  =============  ===============  =============  ==============

Each cell gives percent unfilled / filled. "Partition logic" is each
partition's outline without its four SRAMs, that is the logic band and the
104 um column between the SRAM columns. The SRAMs cover 68% of the outline
and are dense on Metal1 to Metal4, which the fill leaves as they are, so
they carry the global figures. The logic and the spine are sparse on Metal2
to Metal5. The kit's fill places squares of 1 um and of 3.5 or 4 um, 0.42 um
clear of every wire and 1.5 um (Metal1, Metal2) or 2 um (Metal3 to Metal5)
apart, and it adds only 4 to 5 points there on Metal2 and Metal3. The SRAM
GDS has no fill-blocking layer, so the fill went over the SRAMs wherever the
rules let it, on Metal5 and the top metals.

What the chip's fill must do
----------------------------

* Fill Activ, which is 2.05 points (237,195 um2) short of its global
  minimum in the block. The kit's Activ step did not finish on one block, so
  the chip needs a faster Activ fill than the kit's for three blocks.
* Fill Metal1 to Metal5, TopMetal1 and TopMetal2 everywhere inside the
  outline, the SRAMs included. The kit's fill is enough on Metal4 and the
  top metals, although TopMetal2 ends only 1.08 points above its minimum
  (26.08%).
* Put far more Metal2, Metal3 and Metal5 into the partitions' logic and the
  spine than the kit's default fill does. The block alone needs 445,489 um2
  more Metal2, 475,060 um2 more Metal5 and 158,435 um2 more Metal3 after it,
  and every 800 um window over the two logic bands must reach 25%. The
  free space lies in the logic and the spine, so this will take a denser
  pattern there than the kit's defaults. The kit's fill macro asks for its
  distances in a dialog, down to 0.42 um (rules M1Fil.b to M5Fil.b), but in
  batch mode it always takes the defaults.

No region needs a keep-out for density, because no maximum is approached
(the densest region is Metal4 over the SRAMs at 49%). The fill stays 0.42 um
from every wire on Metal1 to Metal5 and 3 um on the top metals, so the ports
on the south edge keep the same clearance as any wire.

Not run
-------

* Activ and GatPoly fill, as above.
* The main DRC deck on the filled copy, which holds the fill's own width
  and spacing rules. Only the density rules were run.
* Extraction and timing with fill. The sign-off parasitics have no fill,
  and the fill's capacitance on the partitions' nets and on the H-tree
  (Metal5 and TopMetal1) was not measured.
* LVS of the filled copy, and fill of ``build/ric_part/final.gds`` alone.
* Chip-level density. The figures above are the block's alone, and the
  chip's rules are judged over the chip.

The make target
---------------

The last run of ``make fill-trial`` took 68 minutes with
``FILL_THREADS=3``. Its fill was the same as the one above, cell for cell,
and its summary gave the same figures:

.. code-block:: text

   filled layout (0,0;3533.76,3273.48)
   density rules, unfilled: exit 1
   density rules, filled: exit 1
   Metal2     35 to 60                     29.41                       31.15   (63347)
   Metal5     35 to 60                      9.98                       30.89  (324922)
   density_filled M2Fil.h: 12 markers, worst 23.28% at (1600.000,2000.000) - (2400.000,2800.000)
   density_filled M5Fil.h: 4 markers, worst 24.20% at (1200.000,400.000) - (2000.000,1200.000)

The runner exits 1 whenever a rule has markers, so the target judges the
run by the summary. ``scripts/density_summary.py`` exits 1 when a run
folder lacks its report or log, when the report cannot be parsed, has no
section for a slit rule or holds a marker of an unknown rule, when the log
shows the deck unfinished or one of its 37 rules not run, and when a run
given with ``--filled`` has no fill on one of Metal1 to TopMetal2. It was
seen to fail on each of these cases, made from copies of the unfilled run.
The step that takes the ring out was seen to fail on a filled copy with one
shape outside the outline and on a copy without the ring.
