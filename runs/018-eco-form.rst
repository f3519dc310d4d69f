018: The DATACOUNT ECO as patches on the frozen tree
===================================================

Release 1.1 (81ba651) changed ``rtl/top``, the bench, the model, the vectors,
``design.json`` and ``signoff/ric_top.toml`` in place, and rebuilt its start,
release 1.0, out of git history (``flow/release.mk``). A clone made with
``git clone --depth 1`` stopped at ``release 1.0: commit ... is not in this
clone's history``, a tree exported without its history could not build the
start at all, and the ECO had no sign-off configuration or targets of its
own (design review ECO-7). Release 1.1.1 keeps 1.1's layouts and moves the
change into the form that the project's rules give an ECO.

What changed
------------

The tree is release 1.0 again. ``rtl/``, ``tb/ric_tb.sv``,
``model/ric_model.py``, ``model/test_model.py``, ``design.json``,
``designs/ric_part.json``, ``signoff/ric_top.toml`` and the top's
place-and-route rules in ``flow/flow.mk`` have ea37d7c's content.
``model/gen_cases.py`` keeps the ``directed`` case for survivor 94 (runs/016),
which holds for 1.0 as well, so ``tests/cases/directed`` is the only vector
folder that differs from 1.0's. The other runs' vectors are 1.0's, byte for
byte, and ``tests/cases/datacount`` is gone from the tree.

``eco/datacount/`` holds the change:

=================  ==========================================================
File               Contents
=================  ==========================================================
``rtl.patch``      ``ric_classify.sv`` and ``ric_line_regs.sv``, 58 lines
``test.patch``     bench, bench notes, model, model tests, vector generator,
                   vector notes and the run list of ``design.json``
``netlist.patch``  53 cells and 22 moved pins on the start's netlist, written
                   by ``flow/top/eco/derive_patch.py`` (formerly
                   ``flow/top/eco/datacount.patch``, unchanged)
=================  ==========================================================

``make eco-source`` copies ``rtl``, ``tb``, ``model``, ``design.json`` and
the vector notes to ``build/eco/datacount/src``, applies the two source
patches there with ``patch -p1 --fuzz=0`` and fails on any hunk that needs
an offset or fuzz. It then runs the patched generator into the copy's
``tests/cases`` and rewrites the copy's design file with
``scripts/eco_design.py``, since sign-off reads its paths from the project's
root. The bench of the copy therefore reads
``build/eco/datacount/src/tests/cases/``, a line of the test patch, and the
copy must sit at that path.

``flow/eco.mk`` builds the start with the tree's own rules in
``build/ric_top/``, places and routes the netlist patch and the hold patch
in ``build/eco/datacount/pnr`` as in runs/016, and finishes the ECO'd top
(final database, extraction, timing, GDS and views) with the top's rules in
a make call that points ``TOP_PNR``, ``TOP_FINISH_FROM``, ``TOP_GDS`` and
``TOP_VIEWS`` at the ECO's folder. The copy is synthesized with the same
command as the tree (``synth_top``), for sign-off's ``equiv``.

``signoff/ric_top_datacount.toml`` includes ``signoff/ric_top.limits.toml``
and passes ``signoff run --only lock`` under its own name. Its ``[frozen]``
start is ``build/ric_top/pnr/final.def``, and its goals are these:

===================  ========  ===================================================
Figure               Bound     Reason
===================  ========  ===================================================
``cells_added``      53 to 63  the patch's 53 cells and up to ten hold delay cells
``nets_rerouted``    160       108 nets in the patch, 22 that moved pins leave,
                               three for each delay cell
``cells_moved``,     0         cells of the start stay where they are, at their
``cells_removed``,             size
``cells_resized``
``registers``        3,277     no register is added (ECO-3)
``setup_slack_ns``   1.75      the start's setup, +1.756 ns
``hold_slack_ns``    0.095     the hold stage's margin of 0.1 ns, less 5 ps for
                               the flow's timing against sign-off's
===================  ========  ===================================================

``runs/signoff.csv`` has ``ric_top`` rows from release 1.0 again and
``ric_top_datacount`` rows with release 1.1's ``ric_top`` figures.
``make signoff`` now runs ``ric_part``, ``ric_top`` and
``ric_top_datacount``, then the own checks on the ECO'd top. CI adds
``eco-source``, the copy's model checks, its twelve runs in the four-state
simulator, its clock gate check and sign-off's lock, design, bench, coverage
and mutant checks of the ECO's configuration.

Checks on the way
-----------------

* The patched copy's RTL, model and vectors equal 81ba651's committed files,
  by ``diff -r`` against a ``git archive`` of cf13fb7. Its bench differs
  only in the vector folder line.
* ``make model-check`` passed 66 tests in the tree and ``make
  eco-model-check`` 83 in the copy. ``make sim-all`` passed 11 runs and
  ``make eco-sim-all`` 12.
* In a working build with the partition and the start taken from run 017's
  1.0 rebuild, ``make eco-top eco-views`` rebuilt the ECO'd top in 2 min 19 s.
  Sign-off of ``ric_top`` and ``ric_top_datacount`` passed every check that
  finished, ``frozen`` and ``equiv`` among them, except ``lvs``, which asked
  for a passing sign-off of the partition on that GDS. That run's partition
  report had been copied from an older build, and the release run, which
  signs off the partition first, is the one that counts. Both runs were
  stopped in ``drc`` to make room for the release run.

Survivor 11
-----------

Survivor 11 of the seed 11 draw (runs/016) clocks one store slot gate by
``~clk`` at its cell's CLK pin. The slot then loads half a cycle early, which
no port shows. The new check ``make check-clock-gates`` binds
``checks/clock_gate_check.sv`` to every ``ric_clock_gate`` and to the
design's clock port and fails on any rise of a gated clock without a rise of
``clk``. On ``shapes`` all 267 gates pulse:

=======================================  =====  ==============  ==========  ======
Design                                   Bench  Gates pulsed    Bad edges   Result
=======================================  =====  ==============  ==========  ======
tree RTL                                 pass   267 of 267      0           pass
ECO copy                                 pass   267 of 267      0           pass
survivor 11 alone (evidence copy)        pass   267 of 267      5           fail
every gate on ``~clk`` (bad case)        fail   57 of 267       921         fail
=======================================  =====  ==============  ==========  ======

Two of survivor 11's five bad edges are rises to X during reset. A copy that
inverted the clock at the wrapper's port of one store slot failed too, with
1,871 bad edges on each of the four partitions' gates. The check takes about
3 s. Sign-off's own mutant check still counts mutant 11 as a survivor,
because its bench may not reach inside the design.

Comparison with releases 1.0 and 1.1
------------------------------------

The release run of 1.1.1 (run 019) built everything from a clean clone of
22d4c86. In that clone, ``make compare-releases`` compared its files with
run 017's build folder, which is a clean build of 81ba651 and holds that
run's rebuild of ea37d7c with 1.0's own flow::

    make compare-releases RELEASE_10_BUILD=/var/cache/ric/rel11_build/release-1.0/src/build RELEASE_11_BUILD=/var/cache/ric/rel11_build

===========================  ============================  =====  ======
This build                   Against                       Files  Equal
===========================  ============================  =====  ======
``build/ric_part``           release 1.0's partition       15     15
``build/ric_part``           release 1.1's partition       15     15
``build/ric_top`` (start)    release 1.0's top             15     15
``build/eco/datacount``      release 1.1's top             15     15
``build/handoff``            release 1.1's hand-off        22     22
===========================  ============================  =====  ======

Each level's files are its synthesized netlist, final DEF, final netlist
and GDS, its views (abstract, netlist, constraints, Liberty and SPEF at
three corners, and the per-mode SDC), and for the top its final SPEF as
well. A SPEF's ``*DATE`` line and the GDS header dates are left out. The
check's bad case (two different vector files) fails as it must, and the
assembled GDS of 1.0's top against 1.1's differs, as it should.

The run printed ``82 passed, 0 failed``.

Left alone
----------

* The GDS merge (``flow/top/merge_gds.py``) writes the time of the write
  into the library's and the structures' headers, so no two assembled GDS
  files are equal byte for byte. The comparison leaves those 24-byte date
  fields out. The merge script stays as release 1.0 had it.
* The partition's bench (``designs/ric_part.json``) runs the tree's
  eleven runs with the tree's top RTL. The ECO has no partition
  configuration, since ``ric_part`` does not change.
* The reset-without-unknowns check runs on the tree's RTL only. The copy's
  four-state bench runs cover the DATACOUNT read after reset (ECO-2).
