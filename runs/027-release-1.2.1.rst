027 Release 1.2.1
=================

The release run was made on a clean shallow clone of commit dfc2624
(``git clone --depth 1``), with an empty build folder and an empty
``HOME``::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6 TOP_SIGNOFF_JOBS=8
    make handoff

It built release 1.2 of both levels to GDS from the tree, made the ECO
``eco/read_clear`` on the routed top, ran the three sign-off runs with the
release bars and every own check on the ECO's layout, and wrote the
hand-off folder. ``make signoff`` took 54 min 23 s and ``make handoff``
11 s, and both exited 0::

    SIGNOFF PASS ric_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ric_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ric_top_read_clear: 32 passed; not applicable: rebuilt, faults
    feed points: the committed files equal a fresh run on the routed layouts
    build/handoff: 22 files in MANIFEST.txt

The ``lock`` check passed on all three against the locked limits of the 1.2
outline. ``record`` passed against ``runs/signoff.csv``, whose ECO rows a
run of the same layout wrote (run 026). ``frozen`` and the ECO's goals
passed.

Figures
-------

Sign-off, WNS in ns, 5% OCV, TNS 0 everywhere:

==================================  ============  ============  ==============
Figure                              ``ric_part``  ``ric_top``   ``ric_top``
                                    1.2           1.2           1.2.1 (ECO)
==================================  ============  ============  ==============
setup, slow                         +1.713        +2.105        +2.105
hold, fast                          +0.065        +0.100        +0.100
cells added, removed, moved,        n/a           n/a           0, 0, 0, 0
resized
nets rerouted                       n/a           n/a           7
registers                           3,607         3,277         3,277
lines / branches covered            100% / 100%   100% / 100%   100% / 100%
mutants caught                      100%          96.7%         96.7%
static IR                           0.150%        0.135%        0.135%
power, workload (block at the top)  16.93 mW      74.284 mW     74.286 mW
wire length (um)                    1,451,828     1,022,082     1,022,629
==================================  ============  ============  ==============

The own checks on the 1.2.1 top with the 1.2 partition all passed. Flat
timing: setup +1.713 ns and hold +0.079 ns. Insertion 2.782 ns slow and
1.207 ns fast, tap spread 17 and 7 ps, skew 0.381 and 0.185 ns. Hold cells
2.25% of the partition, 0.74% of the top and 2.01% of the block.
Utilization 55.67%, channels 22.68 um. Grid currents at worst 95.1% of the
DC limit (the partition's via stack, as in 1.2) and 41.4% in the top. No
antenna marker in the assembled layout's 31 rules. Cells as placed 20,579,
11,696 and 94,012, the two used spares counted as logic. Scan shift passed
through all 18 chains, and reset ended without unknowns on the RTL and on
the layout netlists (19 of 19 items each). The floorplan check
held the two used spares to the ECO's list and every other spare to its
ties.

Not run
-------

* The kit's extra DRC rules, which a release run of this size leaves out
  (run 022 ran them on the same layouts).
* ``make compare-views`` and ``make timing-correlation``, which are
  reports and not part of ``make checks``. The latter passed 320 of 320 on
  the same layouts before the run (run 024).

An earlier release run of commit 71aecdc, before the reset check on the
layout netlists joined ``make checks``, ended the same way in 46 min 22 s.
Both runs gave the same final DEFs of both levels, byte for byte.
