021 Release 1.2
===============

The release run was made on a clean shallow clone of commit 9a1dbb3
(``git clone --depth 1``), with an empty build folder and an empty
``HOME``::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6 TOP_SIGNOFF_JOBS=8
    make handoff

It built both levels to GDS, ran both whole sign-off runs with the release
bars and every own check, and wrote the hand-off folder. ``make signoff``
took 39 min 16 s and ``make handoff`` 7 s, and both exited 0::

    SIGNOFF PASS ric_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ric_top: 31 passed; not applicable: frozen, rebuilt, faults
    feed points: the committed files equal a fresh run on the routed layouts
    build/handoff: 22 files in MANIFEST.txt

The ``record`` check passed at both levels against ``runs/signoff.csv``,
which a sign-off run of the same layouts wrote (partition: a whole run;
top: the checks that give the recorded figures). The ``goals`` check
passed the 1.2 outline of each level and the locked goals of release 1.0's
outline.

Figures
-------

Sign-off, WNS in ns, 5% OCV, TNS 0 everywhere (setup / hold), func mode:

====================  ================  ================
Level                 Slow              Fast
====================  ================  ================
ric_part              +1.713 / +0.179   +4.238 / +0.065
ric_top               +2.105 / +0.330   +4.866 / +0.100
====================  ================  ================

Own checks, all passed (``make -k checks``):

* floorplan rules on the final layouts, 20 of 20: 760 and 572 tie nets of
  at most 8 pins, the farthest load 34.3 um (partition) and 30.0 um (top)
  from its tie; 41 and 44 spare groups of the planned make-up, the farthest
  site 140.3 and 125.4 um from a group;
* scan shift through all 18 chains: 912 flops in each partition chain and
  1,660 and 1,661 in the top's, 17,913 flops with the 208 spare flops;
* reset without unknowns (19 of 19) and clock gate edges (267 of 267 gates
  pulsed, no bad edge);
* flat timing: setup +1.713 ns at the slow corner, hold +0.079 ns at the
  fast corner;
* targets: starting utilization 55.67% after the tie step, column channels
  22.68 um, insertion 2.781 / 1.207 ns, tap arrivals within 17 / 7 ps, skew
  0.381 / 0.185 ns (slow / fast), hold cells 2.25% (partition), 0.74% (top)
  and 2.01% (block);
* grid currents within the DC limits: worst 95.1% of the limit on a VSS via
  stack in the partition's north arm, 41.4% in the top;
* antenna ratios of the assembled GDS: 0 markers in 31 rules;
* cells as placed: 20,579 a partition, 11,696 in the top, 94,012 in the
  block;
* 112 boundary items of the four partition copies, and the feed points.

In the same clone, ``make compare-views`` passed 87 of 87: the partition's
Liberty views lie within 3 ps of sign-off, the top's within -78 to +69 ps
at its ports (``scan_in[7]``), ``rst_n`` aside, as in runs/012.

Before and after
----------------

===================================  =====================  =====================
Figure                               1.1.1 (run 019)        1.2 (this run)
===================================  =====================  =====================
ties, partition / top / block        4,443 / 3,276 /        760 / 572 / 3,612
                                     21,048
spare cells, partition / top         0 / 0                  492 / 528
cells as placed, partition / top /   23,637 / 13,836 /      20,579 / 11,696 /
block                                108,384                94,012
standard-cell area, partition / top  414,942 / 310,157      397,934 / 299,405
(um2)
starting utilization, partition      55.82% (scan netlist)  55.67% (as placed)
die, partition (um)                  1675.20 x 1621.62      1675.20 x 1595.16
die area, top (um2)                  11,567,693             11,363,682
setup WNS, partition / top (ns)      +1.716 / +1.756        +1.713 / +2.105
hold WNS, partition / top (ns)       +0.052 / +0.101        +0.065 / +0.100
global-route overflow, partition /   97 / 117 (run 014)     452 / 891
top (tracks)
hold cells, partition / top / block  2.00% / 1.00% / 1.84%  2.25% / 0.74% / 2.01%
static IR, partition / top           0.082% / 0.116%        0.150% / 0.135%
grid currents, worst                 68.3% / 33.0%          95.1% / 41.4%
power on the workload, block         72.58 mW               74.28 mW
===================================  =====================  =====================

The block loses 14,372 cells (13%) and 1.8% of its die area. Power rises
by 1.7 mW (2.3%), which was not broken down further. The partition's worst
via stack now lies in the north half of the arm (x = 856.5 um, y = 1425.1
um), among the chain registers, and carries 95.1% of its DC limit; its
static IR rose from 0.082% to 0.150%, well inside the 2.0% share.

Global-route overflow
---------------------

The overflow is counted against the flow's reduced capacity (0.65 of
Metal2 taken away), and every edge has free tracks. In the partition all
408 edges are vertical edges in the north half of the arm (x = 785 to 886
um), where the tone word's pipeline registers (``hold5_q``, ``hold9_q``),
the chain registers (``chain_data_q``, ``delay_data_q``) and the write data
of the north banks run between the crossing and the chain edge. The
detailed router finished both levels without a violation, and sign-off's
routing and DRC checks passed. A lower placement density (0.62 in place of
0.66) cut it from 356 to 229 tracks in runs/020, and the later tie passes
moved it to 452. The top's last full global route ends 891 tracks over on
873 edges (352 on 335 edges after the stage's incremental reroute of its
repairs), mostly Metal2, Metal4 and TopMetal1 along the spine, against 117
in release 1.0's top. Both were left so, and are listed in the README.

Not run
-------

* The kit's extra DRC rules, which a release run of over 10,000 cells
  leaves out. An earlier whole sign-off run of the same top, without
  ``--release``, ran them for 70 minutes until its DRC process held 29 GB
  and the machine's memory ran short, and was stopped there; it had passed
  every other check but ``lvs``, which then lacked the partition's passing
  report (a separate ``--only lvs`` run of that top passed 10 of 10).
* Density rules, which the sign-off does not check.
* ``make timing-correlation``, a report for the run records, needs the
  flow's routed timing reports, which ``make signoff`` does not build. Made
  in the working build on the same layouts, it passed 268 of 320 items:
  the top's ``scan_out`` ports read 78 to 185 ps worse in the flow than in
  sign-off at the fast corner and in mode shift, against its 20 ps bar.
  Every other endpoint lay within 20 ps. This is most likely the same
  difference in how the two timers derate an output delay's reference
  register that flat timing shows, and it was not looked into further. The
  flow is the pessimistic side.
