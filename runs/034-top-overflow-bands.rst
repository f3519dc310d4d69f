034 The top's global-route overflow, band by band, and a layer plan for the long nets
=====================================================================================

The 1.3.1 top was built first without any change (commit 1ee3ee2, the
partition's views of the same build): that is the baseline, since the
partition's tree changed with the spare flops and no figure of release 1.3
is one. The change was then chosen from the nets on the overflowing edges
and judged against the baseline built from the same netlists and partition
views, and over three placements. The layer plan was kept and is in commit
77c5553 (with its router hook in 5670e38).

How it was measured
-------------------

Overflow is the router's own count of tracks over the flow's reduced
capacity (Metal2 65%, Metal3 50%, Metal4 to TopMetal1 15% taken off) in the
global route of ``6_route``, which the detailed router takes as its guides.
The last full route of the ``5_grt`` stage is given beside it.
``make congestion-bands`` (``scripts/congestion_bands.py``) reads that
route's congestion report and guides with the routed DEF, and gives for
each band of the spine (x = 1,676.16 to 1,852.32 um) the tracks over, the
vertical demand (crossings of a horizontal gcell edge by a guide on Metal2,
Metal4 or TopMetal1, one track a net), and the nets on the overflowing
gcells. A net counts as local at a gcell where one of its pins lies within
36 um of the gcell's centre, and as passing elsewhere. The bands:

* south: y = 360 to 960 um, the south copies' mouths (646 to 956 um) and
  the 290 um below them, where the baseline's overflow began;
* centre: 1,580 to 2,000 um, the spine centre (1,610 um) and the line
  registers north of it;
* north: 2,000 to 2,580 um, the north copies' mouths (2,264 to 2,574 um)
  and the 260 um below them.

The experiments ran in a separate working copy with a copy of the build,
one build at a time on 4 threads, each about a minute from placement to the
routed top's timing.

The baseline
------------

Placement density 0.60 (the flow's setting), no layer plan: 580 tracks over
on 519 gcells in the route before detailed routing, 534 in the last full
route of the global route stage (623 in its first). All overflowing edges
are vertical and in the spine.

=======  =============  ==============  ===================================
Band     Tracks over    Vertical        Net and gcell pairs on overflowing
                        demand          gcells: local, passing
=======  =============  ==============  ===================================
south    252            23,681          1,521, 1,576
centre   245            17,553          1,343, 1,539
north    58             19,989          347, 391
rest     25             n/a             128, 153
total    580
=======  =============  ==============  ===================================

The nets, band by band (families of the report, most pairs first):

* South. Buffered port nets lead (``netN``: 446 local, 864 passing). Of the
  25 that cross most overflowing gcells, every one runs between the ports
  at the die's south edge and the logic far north of the band: the input
  word's port buffers (y = 4 to 45 um) to the input registers
  ``port_data[*]`` at y = 1,285 to 1,334 um, the output registers' buffers
  (y = 750 to 870 um and 1,361 to 1,641 um) to the output port buffers (y
  = 15 to 117 um), and the scan inputs to ``u_part0`` and ``u_part2``.
  Then ``return_data[*]`` (9 local, 150 passing), ``u_classify.class_word``
  (18, 76), ``u_distribute.south_data`` (47, 39), ``scan_in[*]`` (0, 36),
  and local logic of ``u_classify`` and ``u_response_delay``.
* Centre. ``netN`` (303, 553), the line registers
  ``u_line_regs.g_line[*].power`` (285 local, 33 passing), and the buses
  that pass on their way between the distribution and the north copies:
  ``u_distribute.south_side`` (4, 213), ``u_distribute.north_data`` (9,
  202), ``u_response_delay.g_stage[*].data`` (6, 112).
* North. ``netN`` (99, 146), ``u_reciprocal.entry_q_power`` (2, 69), and
  local line registers (``errors``, ``ctrl``).

In each band about half of the pairs are nets that pass it without a pin
nearby, and most of those are long: ports to registers 1,300 um away, and
buses of 500 to 900 um.

The change: a layer plan
------------------------

Every signal net of the top whose pins span more than 400 um in y (435
nets at density 0.60) is routed on Metal4 to TopMetal1, which leaves
Metal2 and Metal3 to the local nets. The trunk and H-tree nets are held to
Metal5 and TopMetal1 in every route: the first trial without that let the
detailed router move part of ``clk_trunk_1`` below Metal5, which the
flow's ``htree_layers`` check caught. The plan is given before every route
of the top (``5_grt``, ``6_route``, ``6_hold``), through the router's hook
(``tools/net_layers.tcl``). Three other plans were tried on
single builds: Metal3 to TopMetal1 for the same nets took the baseline only
from 580 to 550 tracks; at density 0.68, a span of 200 um (650 nets) ended
at 480 tracks against 508 with 400 um, and a second tier that put the 48
nets over 1,000 um on Metal5 and TopMetal1 alone ended at 786.

Three placements
----------------

The same top at placement densities 0.60, 0.68 and 0.75, each without and
with the plan (route before detailed routing; last full route of the
global route stage in brackets):

=========  ===============  ===============  ===============  ===============
Density    south            centre           north            total
=========  ===============  ===============  ===============  ===============
0.60 off   252              245              58               580 (534)
0.60 on    7                51               0                58 (62)
0.68 off   466              40               0                517 (632)
0.68 on    470              24               0                508 (468)
0.75 off   579              31               40               696 (920)
0.75 on    519              9                1                562 (551)
=========  ===============  ===============  ===============  ===============

The vertical demand of each band moved by under 0.5% with the plan (south
23,681 to 23,714 tracks at 0.60, 24,253 to 24,269 at 0.68), since the plan
moves nets between layers and not out of the band.

Timing of the routed top (``final_*`` reports of the flow), worst setup at
the slow corner and worst hold at the slow and fast corners, mode func:

=========  ========  ============  ============
Density    setup     hold, slow    hold, fast
=========  ========  ============  ============
0.60 off   +2.738    +0.266        +0.100
0.60 on    +2.731    +0.295        +0.100
0.68 off   +2.242    +0.284        +0.100
0.68 on    +2.241    +0.300        +0.100
0.75 off   +2.147    +0.271        +0.100
0.75 on    +2.133    +0.305        +0.101
=========  ========  ============  ============

Mode shift kept at least +4.645 ns of setup and +0.100 ns of hold in every
build. The detailed route ended with 0 router markers and 0 antenna
violations in each build with the plan.

What was decided
----------------

The centre band's overflow fell at all three densities (245 to 51, 40 to
24, 31 to 9), the north band's fell or stayed at zero (58 to 0, 0 to 0, 40
to 1), and the total fell at all three. The south band fell at 0.60 (252 to
7) and 0.75 (579 to 519) but not at 0.68 (466 to 470). There its overflow
lies in one 72 um row of gcells, y = 864 to 936 um, at the north end of the
south mouths, which holds 495 cells, 121 of them the antenna diodes beside
the partitions' pins: local demand, which a plan for the passing nets does
not reach. Timing held in every build.

The plan is a change to routing, not to placement, and against the
baseline built from the same netlists and views (density 0.60) every band
fell. It was kept on that judgement. By the rule for a placement change,
every named band falling at all three placements, it would fail on the
south band at 0.68; that is stated here and in the README.

With the plan, the top at the flow's setting ends 58 tracks over (goal
117), 62 in the last full route of the global route stage.

To rebuild the figures: ``make views-top`` for the plan, the same with
``TOP_LAYER_PLAN_SPAN=0`` for the baseline, with ``place_density`` in
``flow/top/settings.tcl`` set to 0.68 or 0.75 for the other placements,
then ``make congestion-bands``.
