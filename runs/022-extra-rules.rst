022 The kit's extra DRC rules on the released layouts
=====================================================

A release run of a level over 10,000 cells leaves the kit's extra DRC rules
out, so neither the 1.2 partition nor the 1.2.1 top had them in their
release runs. We ran them once on each level's GDS, with the sign-off's own
``drc`` check outside a release, which runs the main and the extra rules::

    signoff run signoff/ric_part.toml --only drc --out build/signoff/part_drc_extra
    signoff run signoff/ric_top_read_clear.toml --only drc --out build/signoff/top_drc_extra

The partition's GDS is the one of the 1.2 release run (run 021, commit
9a1dbb3). The top's is the 1.2.1 top of the ECO (run 026), assembled with
that partition. Each run went under ``/usr/bin/time -v``, and a sampler read
the machine's used memory every 20 s. The partition ran first. Neither run
shared the machine with another check or deck. While the partition ran, the
1.2 base was rebuilt once (about 1.5 minutes of the layout flow) and small
simulator runs went on.

Results
-------

===========================  ===============  ==================
Figure                       ``ric_part``     ``ric_top`` 1.2.1
===========================  ===============  ==================
GDS against the database     0 shapes and     0 shapes and
                             0 cells differ   0 cells differ
rules run (KLayout)          862              862
markers counted              0                0
``drc`` check                PASS, 757 s      PASS, 675 s
wall time of the run         12 min 38 s      11 min 16 s
largest process (max RSS)    2.72 GB          3.71 GB
machine's used memory, peak  7.0 GB           7.5 GB
===========================  ===============  ==================

The deck runs in nine parts, the extra rules in six of them (``extra0`` to
``extra5``), the longest of which took 462 s in the partition and 132 s in
the top. Every part of the partition reported 0 errors.

The top's ``extra5`` part reported one marker that the check did not count:
rule M2.d (minimum Metal2 area, 0.144 um2) on a 0.20 x 0.52 um rectangle at
(1674.62, 2288.015) um. It lies 1.5 um inside ``u_part3``, which the top's
check reads as a black box that passed its own run. The shapes there are the
partition's alone (the top's own GDS has none in that box), and they are the
same shapes that the partition's run above passed. The rectangle is one of
three overlapping Metal2 shapes of a via stack, whose union is 0.1449 um2.
The deck checks a die of this size in tiles, so we take the marker as a cut
of that union at a tile line. To test that, a 40 x 40 um window of the
assembled GDS around the marker was clipped out with KLayout and run
through the kit's deck untiled (``run_drc.py --no_density --mp=4``, 42 s).
Its M2.d markers all lie on the window's cut edges, and none at the via
stack, so the shapes meet the rule when they are checked whole. Where the
top's tiles run was not read from the deck.

An earlier attempt at the 1.2 top's extra rules ran over 70 minutes and held
29 GB when it was stopped. This time the top's check read the four
partitions as black boxes, since the partition's run had passed, and ended
in 11 minutes. Whether the earlier attempt read them flat was not looked
into.

Not checked
-----------

* Density and fill, which these runs leave out (run 025 has them).
* The M2.d marker of the top's run, beyond its shapes, their area and the
  untiled run of the window around it.
* The 1.2 top without the ECO, which is no longer handed off.
