019 Release 1.1.1
=================

The release run was made on a clean clone of commit 22d4c86, with an empty
build folder and an empty ``HOME``::

    make signoff SIGNOFF_FLAGS=--release TOP_SIGNOFF_JOBS=6
    make handoff

It built the partition, release 1.0's top from the tree and the DATACOUNT
ECO on it, ran the three whole sign-off runs with the release bars and every
own check on the ECO'd top, and wrote the hand-off folder, in 67 min 30 s.
It exited 0::

    SIGNOFF PASS ric_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ric_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ric_top_datacount: 32 passed; not applicable: rebuilt, faults
    feed points: the committed files equal a fresh run on the routed layouts
    build/handoff: 22 files in MANIFEST.txt

An earlier clone of 1fd5822 stopped after ``ric_top`` passed, because the
ECO's report needed the start's routed timing reports, which nothing made
(22d4c86). The rest of that try, run by hand in its clone, passed as well.

Figures
-------

Sign-off, WNS in ns, 5% OCV, TNS 0 everywhere (setup / hold), func mode:

====================  ================  ================
Configuration         Slow              Fast
====================  ================  ================
ric_part              +1.716 / +0.189   +4.236 / +0.052
ric_top (start)       +1.756 / +0.313   +4.715 / +0.101
ric_top_datacount     +1.756 / +0.321   +4.715 / +0.101
====================  ================  ================

The ECO's goals passed (12 items): 60 cells added, 0 moved, removed or
resized, 122 nets rerouted, 3,277 registers, setup +1.7555 ns and hold
+0.1005 ns. ``frozen`` kept ports, pins, pin order, outline, placement and
clock tree of the start, ``equiv`` proved the ECO'd layout against the
synthesized patched copy, and ``record`` passed against the
``ric_top_datacount`` rows of ``runs/signoff.csv``. Static IR is 0.082% in
the partition and 0.116% at the ECO'd top, power 72.58 mW. These equal run
017's figures, as the layouts do (runs/018).

Every own check passed on the ECO'd top: flat timing, targets, scan shift
through all 18 chains, reset without unknowns, clock gate edges on the tree
and on the ECO's copy (267 of 267 gates pulsed, 0 bad edges), grid
currents, antenna ratios, cells as placed, 112 boundary items and the feed
points. In the same clone, ``make compare-releases`` found 82 of 82 files
equal to releases 1.0 and 1.1 (runs/018).

Not run here: the kit's extra DRC rules, which a release run of this size
leaves out. The ECO'd layout equals 1.1's, on which they passed (run 017).
CI was not repeated on 22d4c86; it passed on 618bf8b (14 steps, 8 min 35 s).
