035 The kit's extra DRC rules on the 1.3.1 layouts
==================================================

A release run of a level over 10,000 cells leaves the kit's extra DRC rules
out. They were run alone on each 1.3.1 level, as in runs/022, with the
sign-off's own ``drc`` check outside a release, which runs the main and the
extra rules::

    signoff run signoff/ric_part.toml --only drc --out build/signoff/part_drc_extra -j 4
    signoff run signoff/ric_top.toml --only drc --out build/signoff/top_drc_extra -j 3

The layouts are the development build of commit 77c5553 (the partition
with the ties of 1ee3ee2, the top with the layer plan), whose whole
sign-off runs passed at both levels and were recorded; the release run of
ab1d7e4 (run 036) built the same layouts. Each run went under
``/usr/bin/time -v``. The two ran partly side by side, and beside the start
of the release run.

===========================  ===============  ===============
Figure                       ``ric_part``     ``ric_top``
===========================  ===============  ===============
``drc`` check                PASS, 1,152 s    PASS, 1,058 s
markers, all nine parts      0                0
extra rules reported         292, all 0       292, all 0
longest extra part           ``extra0``,      ``extra0``,
                             705 s            189 s
wall time of the run         19 min 13 s      17 min 39 s
largest process (max RSS)    2.72 GB          3.56 GB
===========================  ===============  ===============

The top's run read the four partitions as black boxes, since the
partition's whole run had passed (its note: "black boxes, not checked
inside: ric_part"). The whole runs of both levels without ``--release``
(2b60695) had run the same check with the extra rules once more, with 0
markers in every part (1,079 s and 1,297 s).

Where the deck's tiles fall
---------------------------

Release 1.2.1's one M2.d marker (minimum Metal2 area, runs/022) was taken
as a cut of a via stack's union at one of the deck's tile lines, without
reading where the tiles fall. The kit's decks were read for it
(``libs.tech/klayout/tech/drc``):

* M2.d is an extra rule: it is in ``rule_decks/sg13g2_maximal.drc``
  (``Metal2_outside_EdgeSeal.ext_with_area`` under 0.144 um2) and in none of
  the main deck's tables.
* That deck's run mode is ``flat`` or ``deep`` and nothing else
  (``setup_run_mode``); it has no tiling mode. The sign-off ran its parts
  with ``run_mode=flat`` (the command lines of ``extra0`` to ``extra5``).
  The merged Metal2 of the whole checked layout is measured at once.
* The only tiles of the kit's decks are the main deck's optional
  ``tiling`` mode (``ihp-sg13g2.drc``: 500 um tiles with 30 um borders) and
  the density deck's windows. Neither carries M2.d.

So the extra rules have no tile lines, and the 1.2.1 marker was not a cut
at one. What did cut that union was not found: the 1.2.1 layouts were not
rebuilt for it. In the 1.3.1 top's checked layout (``checked.gds`` of the
run above) no cell of the partition is present, and no Metal1 or Metal2
shape lies inside ``u_part3``'s box (341 Metal3 shapes do, 165 um2 of
wire), so an M2.d marker of that kind can't arise there now; the rule
reported 0 at both levels. Both points are stated in the README, the cause
of the 1.2.1 marker as not known.

Not checked
-----------

* Density and fill, which these runs leave out (runs/025 has the method;
  the fill trial was not repeated on 1.3.1).
* The 1.2.1 layouts, which were not rebuilt.
