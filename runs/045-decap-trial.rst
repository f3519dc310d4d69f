045 Decap cells in the rows
===========================

Activ is the layer that fill alone can't bring to the kit's 35%, because
Activ fill may only go where no cell lies. The rows' gaps therefore take
decap cells in place of plain fill cells (commit 42c3842): the fill list of
both levels is ``sg13g2_decap_8``, ``sg13g2_decap_4``, ``sg13g2_fill_2`` and
``sg13g2_fill_1``, so that an 8-site gap becomes a ``decap_8`` (7 sites) and
a ``fill_1``. The cells are placed before detailed routing, as before. The
trial ran on a copy of the 2.0 development build (the layouts of run 041)
with only the fill list changed::

    make route-part views-part gds-part BUILD=<copy>
    make route-top views-top gds-top BUILD=<copy>

Both levels took under a minute each. The development build at 42c3842
gave the same DEFs byte for byte (partition ``9673268b...``, top
``5ee55681...``).

Cells and layers
----------------

Clipped to the cell box, ``decap_8`` is 42.1% Activ, 40.0% GatPoly and
45.5% Metal1, against 28.8%, 36.0% and 11.6% for ``fill_8``; ``decap_4`` is
40.8%, 35.4% and 47.3% against 26.4%, 31.8% and 11.6% for ``fill_4`` (our
own measure on the kit's cell GDS).

=============================  ===============  ===============
Row cells                      ric_part         ric_top
=============================  ===============  ===============
``fill_8`` / ``fill_4`` (2.0)  12,777 / 4,131   13,269 / 2,930
``decap_8`` / ``decap_4``      15,200 / 3,416   15,566 / 2,504
``fill_2`` / ``fill_1``        3,898 / 4,363    2,806 / 2,932
=============================  ===============  ===============

Drawn area in the unfilled GDS (merged shapes, percent of the outline):

=========  ===========================  ===========================  ===========================
Layer      ric_part, 2.0 -> decaps      ric_top's own cells          assembled block
=========  ===========================  ===========================  ===========================
Activ      887,308 -> 917,022 um2       192,897 -> 222,195 um2       32.93 -> 34.23%
           (33.21 -> 34.32%)
GatPoly    553,605 -> 562,796 um2       127,671 -> 136,673 um2       20.61 -> 21.01%
Metal1     935,734 -> 1,009,960 um2     152,752 -> 226,190 um2       34.28 -> 37.54%
=========  ===========================  ===========================  ===========================

The decaps add 29,714 um2 of Activ a partition and 29,298 um2 in the top,
148,151 um2 over the block, which leaves 0.77 points (about 87,000 um2) for
the Activ fill outside the rows. Metal1 passes its global minimum without
fill.

Routing, timing and leakage
---------------------------

The decaps' Metal1 lies on their supply pins, which the router sees, and
neither level's router put a signal wire there: the NETS sections of both
routed DEFs are those of 2.0 byte for byte. Router markers stay 0,
global-route overflow 4 tracks (partition) and 1 track (top), and every
slack in the flow's reports is unchanged (partition setup +0.225 ns, hold
+0.194 ns slow, top as in 2.0).

The typical Liberty gives 791.2 pW a ``decap_8`` and 395.6 pW a
``decap_4``: 13.4 uW a partition and 13.3 uW in the top, 0.067 mW for the
block. The sign-off's power check reads every instance of the database,
so this is in its figure.

Decks
-----

The partition's copy was run through the sign-off's decks alone (a copy
of ``signoff/ric_part.toml`` pointing at the trial's files, ``--only
drc,lvs``, 6 threads, 816 s). The main and extra DRC rules found no
marker, M1.b included, and LVS passed 10 of 10 items.

The top's copy was run the same way (6 threads, 6,101 s). Its LVS stopped
on the partition macro, because the probe's configuration named no passing
run of the partition (``nothing shows that this macro is clean``), so the
decks read the four partitions flat, SRAMs included. The wells part found
nothing. The back-end part wrote 16,384 markers, every one
``metal1_pin_Offgrid`` and every one inside one of the 16 SRAM boxes, that
is in the kit's own SRAM layout, which the sign-off keeps as a black box;
none lies in a row. The extra rules' fifth part was killed for memory
(``klayout exited with -9``, 27 GB peak), so the extra rules did not run
on this copy. Both are faults of the probe, not of the layout: the whole
runs of the new base layout (runs/046), with the partitions as black boxes
that passed their own run, ran the main and extra rules at both levels
with no marker.
