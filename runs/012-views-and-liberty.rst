012 Hand-off views, Liberty against sign-off, H-tree script
===========================================================

``make views`` builds both levels' hand-off views from the routed
databases, and ``make handoff`` collects them with both GDS files under
``build/handoff/`` and writes ``MANIFEST.txt`` (size and sha256 of each of
the 22 files, in the release run 015). The figures below are from the clean rebuild of run 014
(commit 109e3e3). ``make compare-views`` ran on its views and its sign-off
runs.

Views
-----

==========================  =================================================
File                        Contents
==========================  =================================================
``LEVEL.lef``               abstract from the final database, every layer in
                            use obstructed over the outline
``LEVEL_CORNER.lib``        timing model, one session a corner, from the
                            constraints without the input driver and that
                            corner's parasitics
``LEVEL_CORNER.spef``       parasitics, capacitance x1.12, x1.0, x0.88
``LEVEL.v``                 final netlist
``LEVEL_MODE.sdc``          plain constraints of ``func`` and ``shift``
``LEVEL.gds``               partition GDS, assembled GDS
==========================  =================================================

``ric_top.lef`` has 137 signal pins on the south edge (y 0 to 1.64 um)
between x = 1691.42 and 1842.34 um: 84 on Metal2, 52 on Metal4 and ``clk``
on TopMetal1. ``VDD`` has 54 straps and ``VSS`` 55, all on TopMetal2 across
the block's width, and the obstructions cover the outline on Metal1 to
TopMetal2. The mode SDC files are written by ``write_sdc`` on the routed
database at the slow corner, with that mode's constraints read after the
parasitics. They read neither the environment nor the sign-off helper, and
each budget keeps its ``-reference_pin`` on the register nearest the mean
arrival, so they are read with the level's own netlist. A fresh session on
the hand-off netlist reads each of the four files with every query matched
and no warning (the ``*.checks`` beside them).

Liberty against sign-off
------------------------

``scripts/compare_views.py`` times one instance of the view in a wrapper
under sign-off's own ``effective.sdc``, with each budget's reference arrival
folded in, and sets the worst slack of each port group beside sign-off's for
the same group. On views written from sign-off's own extraction the method
agreed to 4 ps everywhere.

The partition's views now agree with sign-off to within 4 ps in all 51
rows at the three corners, latest insertion included. On the layouts of run
008 they were 25 to 70 ps off in every row (``ch_in_*`` hold 60 ps
optimistic at the fast corner), because they came from the layout tool's own
extraction. Since run 010 the flow extracts as sign-off does, and that
difference is gone.

Rows of the top above 10 ps (view minus sign-off, ps; positive where the
view is optimistic):

======  ======================  =====  =====  =====
Corner  Group, check            View   S/O    Diff
======  ======================  =====  =====  =====
slow    ``in_*`` setup          4.814  4.839  -25
slow    ``scan_in`` setup       4.712  4.782  -70
slow    ``rst_n`` recovery      6.669  4.616  +2053
typ     ``in_*`` setup          5.576  5.597  -21
typ     ``scan_in`` setup       5.525  5.578  -53
typ     ``rst_n`` recovery      6.057  4.769  +1289
fast    ``in_*`` setup          6.025  6.043  -18
fast    ``scan_in`` setup       5.983  6.018  -35
fast    ``rst_n`` recovery      5.710  4.850  +860
======  ======================  =====  =====  =====

Every other row of the top agrees to 7 ps (``87 passed, 0 failed``;
``build/compare_views/compare_views.csv``). ``rst_n`` is bounded by
``set_max_delay 5.0 -ignore_clock_latency`` with a false path for hold. A
Liberty model can hold only a recovery arc against its clock pin, and that
arc subtracts the synchronizer's clock insertion, which the exception tells
sign-off to ignore, so the view is optimistic there by about that insertion.
Integration must keep the 5 ns bound on ``rst_n`` as its own constraint
(``ric_top_func.sdc`` holds it). The ``scan_in`` and ``in_*`` setup rows are
pessimistic, on the input paths that reach a partition's or a spine
register's scan input through the port buffer. We did not trace this
further; it errs on the safe side. ``scan_en`` is held by case analysis in
``func``, and the top's ``clk`` is listed but not compared, because the
view's latest register lies inside a partition. The failing case
(``compare-views-bad``, a partition view without the chain outputs) ends
``15 passed, 2 failed``, as it must.

H-tree script
-------------

The trunk, the root, the Metal5 bar, the TopMetal1 edge bars and the taps
moved out of the clock stage into ``flow/top/htree.tcl``, which finds the
spine's rows, the hard blocks and the spine's own tree by query and sets its
buffer and trunk length where they are used. On the same inputs the rebuilt
``4_cts``, ``5_grt`` and final DEFs were byte for byte those before the
split, and so were the routed clock reports:

======  ===================  ===================
Corner  Taps before (ns)     Taps after (ns)
======  ===================  ===================
slow    1.098 to 1.100       1.098 to 1.100
fast    0.470 to 0.471       0.470 to 0.471
======  ===================  ===================

The taps of the clean rebuild differ from these, 1.050 to 1.055 ns slow and
0.453 to 0.455 ns fast, because the balance stage that follows the script
changed afterwards (run 014).

Not run: the shift mode in the comparison, and the views in any tool other
than the layout tool's timer.
