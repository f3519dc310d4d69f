032 Release 1.3
===============

The release run was made on a clean shallow clone of commit 20f2ad9
(``git clone --depth 1``), with an empty build folder and an empty
``HOME``::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6 TOP_SIGNOFF_JOBS=8
    make handoff

It built both levels to GDS from the tree, ran the whole sign-off of each
with the release bars and every own check, and wrote the hand-off folder.
``make signoff`` took 38 min 9 s and exited 2, and ``make handoff`` exited
0::

    SIGNOFF FAIL ric_part (not signed off): 29 passed; failed: constrained; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL ric_top (not signed off): 29 passed; failed: constrained, levels; not applicable: frozen, rebuilt, faults
    feed points: the committed files equal a fresh run on the routed layouts
    build/handoff: 22 files in MANIFEST.txt

``constrained`` fails at both levels on the scan inputs that follow a spare
flop, 37 in the partition and 44 in the top::

    fail endpoints/func: 37 endpoints are unconstrained: chain_data_q[26]$_DFF_P_/SCD, delay_data_q[28]$_DFF_P_/SCD, ...
    fail endpoints/shift: 37 endpoints are unconstrained: chain_data_q[26]$_DFF_P_/SCD, delay_data_q[28]$_DFF_P_/SCD, ...

The sign-off's timer takes the output of ``spare_clock_gate`` as constant
0 while its GATE pin is tied low, and leaves out SCE, though the cell's
Liberty statetable opens the gate when SCE is high and ``scan_en`` is held
high in mode shift. The spare flops then have no clock in either mode. In
function that is the design's intent and those inputs are deselected, in
shift it is a fault of the timer. ``signoff/pending`` lists both levels'
``constrained`` as ``tool:`` rows, which ``--release`` does not accept, and
the top's ``levels`` check fails because the partition's own run says
FAIL. Every other check passed at both levels, ``lock`` and ``record``
among them. The layout flow's routed timing clocks the spare flops through
the gate in shift, and ``make check-scan`` shifted through all 18 chains
on the layout netlists.

An earlier release run of 3c45e5e, the same layout, ended the same way in
39 min 13 s, except that ``check-feed-points`` failed: the committed top
feed points came from a development layout whose spine was 0.48 um
narrower. Commit 20f2ad9 writes them again from the release layouts.

Figures
-------

Sign-off, WNS in ns, 5% OCV, TNS 0 everywhere:

==================================  ============  ============
Figure                              ``ric_part``  ``ric_top``
==================================  ============  ============
setup, slow                         +1.692        +2.290
hold, fast                          +0.038        +0.100
lines / branches covered            100% / 100%   100% / 100%
mutants caught (all / control)      100% / 100%   96.7% / 95%
static IR                           0.043%        0.113%
power, workload (block at the top)  13.685 mW     61.056 mW
wire length (um)                    1,366,258     1,075,266
==================================  ============  ============

The top's two mutant survivors are the partition's known equivalent ones
(runs/003). Own checks, all passed: flat timing setup +1.692 ns and hold
+0.038 ns; insertion 2.584 ns slow and 1.115 ns fast, tap spread 3 and 3
ps, skew 0.399 and 0.180 ns; hold cells 1.69% of the partition, 1.30% of
the top and 1.63% of the block; utilization 56.58% on the kept outline,
channels 22.68 um; grid currents at worst 36.6% of the DC limit in the
partition (VSS Via1) and 32.5% in the top; no antenna marker in the
assembled layout's 31 rules; cells as placed 20,922, 11,948 and 95,636;
scan shift through all 18 chains (916 flops a partition chain, 1,660 and
1,661 in the top); reset without unknowns on the RTL and the layout
netlists; 351 clock gates with clean edges; boundary slack of each copy
(112 of 112); the floorplan rules with the spare gates (22 of 22).

Global route, as the flow reports it::

    ric_part, first route:  19 gcell edges exceed the adjusted capacity by 23 tracks
    ric_part, after repair: 16 gcell edges exceed the adjusted capacity by 17 tracks
    ric_top, last full route of the global route stage: 1252 gcell edges exceed the adjusted capacity by 1318 tracks
    ric_top, the detailed router's guides: 944 gcell edges exceed the adjusted capacity by 1025 tracks

The top's figure stays open (runs/030). Its detailed route ended with 0
violations.

``make compare-views`` on the same layouts (the first release build)
passed 87 of 87 items: the partition's ports within -41 to +34 ps of
sign-off and the top's within -91 to +80 ps, ``rst_n`` aside.

Not run
-------

The kit's extra DRC rules, which ``--release`` leaves out, were not run
alone on the 1.3 layouts. The fill trial is recorded in the README.
