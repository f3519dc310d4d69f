Top sign-off
============

``signoff run signoff/ric_top.toml -D part_views=build/ric_part/views --out
build/signoff/ric_top -j 12 --record`` on the routed and assembled top of run
005 (layouts of commit ecf219a, RTL of commit 61b84ae, whose netlists are the
same), every check in both modes. It followed the partition's whole run on
the same partition GDS, which ended in ``SIGNOFF PASS`` (runs 004).

Why earlier whole runs did not end
----------------------------------

Two earlier whole runs were stopped after 38 and 40 minutes in ``drc``, with
the kit's deck still reading the flat assembled layout (a partition's GDS
holds 5.9 million Metal2 pin shapes and 3.8 million Metal2 texts, counted
with KLayout). At that time no run of the partition had passed on the
partition GDS that the top merges (a partial run's ``lvs`` said so). Once one
had, the sign-off took the partition as a
checked black box in ``drc`` and ``lvs`` (checked for spacing and shorts to
its edge), and the top's deck ran in minutes. ``patience`` was raised from 2
to 4 so that a deck run on the whole die cannot end in a time-out.

Result
------

The run took 36 minutes on 12 cores and ended in ``SIGNOFF PASS``: 30 checks
passed, ``frozen``, ``rebuilt``, ``faults`` and ``record`` not applicable.
Excerpt of its log:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 230 s
           note: timed by the project's Liberty views as given, not flat: ric_part
   PASS  gatesim      20 of 20 items passed, 937 s
   PASS  power        3 of 3 items passed, 1071 s
   PASS  routing      6 of 6 items passed, 1075 s
   PASS  ir           2 of 2 items passed, 1095 s
           note: static, with ideal supplies: VDD over its 54 pin shapes on TopMetal2; VSS over its 55 pin shapes on TopMetal2
   PASS  mutants      2 of 2 items passed, 1099 s
   PASS  lvs          10 of 10 items passed, 1153 s
           note: black boxes, not checked inside: ric_part (passed in .../signoff/ric_part/report.json)
   PASS  drc          3 of 3 items passed, 1169 s
           note: black boxes, not checked inside: ric_part (passed in .../signoff/ric_part/report.json)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ric_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Timing by mode and corner, worst slack in ns, 5% OCV, from the two whole
runs (``ric_part`` of run 004, repeated on 61b84ae; ``ric_top`` above). TNS is
0 in every mode and corner.

========  =====  ========  ========  =========  ========
Level     Mode   Corner    Setup     Hold       Recovery
========  =====  ========  ========  =========  ========
ric_part  func   slow      +1.715    +0.180     n/a
ric_part  func   typ       +3.875    +0.084     n/a
ric_part  func   fast      +4.261    +0.025     n/a
ric_part  shift  slow      +15.893   +0.180     n/a
ric_part  shift  typ       +16.581   +0.084     n/a
ric_part  shift  fast      +16.967   +0.025     n/a
ric_top   func   slow      +1.969    +0.328     +4.604
ric_top   func   typ       +5.457    +0.177     +4.762
ric_top   func   fast      +5.914    +0.092     +4.846
ric_top   shift  slow      +27.579   +0.328     +4.604
ric_top   shift  typ       +28.393   +0.177     +4.762
ric_top   shift  fast      +28.850   +0.092     +4.846
========  =====  ========  ========  =========  ========

The top's worst setup path is inside the reciprocal divider
(``u_reciprocal.g_stage[3]`` to ``g_stage[4]``), its worst hold a scan hop
between two line registers. The partition's worst setup is an SRAM read
into its capture register, its worst hold an SRAM data input.

Other figures of the top run: static IR 0.037% on VDD and 0.040% on VSS
(limit 1%), fed over all TopMetal2 pins; 72.4 mW on the workload at the
typical corner, each partition counted with the 16.58 mW of its own run;
clock slew at most 59 ps, port-register skew at most 71 ps; 0 router
violations, 0 opens, 0 shorts; LVS compared 39,532 instances, 13,964 nets
and 139 ports; coverage, mutant and gate-level runs passed.

Own checks on this run's data
-----------------------------

``make checks`` read the sign-off's netlists, its per-corner extraction of
both levels (``parasitics/*.spef``) and its static IR currents:

.. code-block:: text

   PASS setup func slow: WNS 1.713 ns, TNS 0.000 ns (propagated clocks, parasitics extracted, ...)
   PASS hold func slow: WNS 0.180 ns, TNS 0.000 ns
   PASS setup func fast: WNS 4.687 ns, TNS 0.000 ns
   PASS hold func fast: WNS 0.025 ns, TNS 0.000 ns
   PASS setup shift slow: WNS 4.604 ns, TNS 0.000 ns
   PASS hold shift slow: WNS 0.180 ns, TNS 0.000 ns
   PASS setup shift fast: WNS 4.846 ns, TNS 0.000 ns
   PASS hold shift fast: WNS 0.025 ns, TNS 0.000 ns
   PASS insertion slow: 2.595 ns ... at most 5.1 ns over 17721 flop and SRAM clock pins
   PASS tap arrivals slow: spread 3 ps (u_part0 1.052, u_part1 1.051, u_part2 1.049, u_part3 1.050 ns)
   PASS skew slow: 0.360 ns ..., at most 0.7 ns
   PASS insertion fast: 1.126 ns
   PASS tap arrivals fast: spread 2 ps (u_part0 0.456, u_part1 0.455, u_part2 0.454, u_part3 0.455 ns)
   PASS skew fast: 0.188 ns
   PASS block hold buffers: 1.66 % of cell area, top and 4 partitions, below 10 %
   grid currents of ric_top: build/signoff/ric_top/ir on build/signoff/ric_top/layout/final.def
   PASS VDD Via1: 31.1 % of 0.4 mA/um2 of cut at worst, 0.022 mA through 5 cuts ...
   PASS VDD TopMetal1: 1.2 % of 15 mA/um at worst, 0.386 mA in 2.20 um ...
   PASS VSS Via1: 32.6 % of 0.4 mA/um2 of cut at worst, 0.024 mA through 5 cuts ...
   20 passed, 0 failed

Flat timing now reads sign-off's extraction of each corner for both levels;
run 006 had used the top flow's single extraction. Flat setup in shift mode
is bound by the reset's recovery (+4.604 ns slow), as in the top's own run.
Flat hold (+0.025 ns fast) is the partition's SRAM data input, the same
figure as the partition's own run, so flat timing found no path across the
partition's edge that is worse than either level alone.

Grid currents: the worst of the top is Via1 to Via4 at 31 to 33% of the
limit read per square micron of cut (VDD at the H-tree's east buffer). On the
partition, read again from its latest run, the worst via stack is at 67.4%
(VSS) and the worst Metal1 rail at 8.4% (VDD). The partition's scan shift (4
chains) and the top's (18 chains, 17,705 flops) passed on the sign-off's
netlists, and no control output is unknown after a minimum reset from
unknown registers and SRAM contents (19 passed).

What this run does not show
---------------------------

* The kit's extra rules and the density rules were not run on the assembled
  top (``[decks] extra_rules = false``); the partition's own run checked its
  GDS with both sets. Density needs fill, which neither level has.
* Static IR is fed over all top straps; the chip's feed points are not
  modelled.
* Inside the partitions the top was timed by their Liberty views; only the
  own flat timing above reads both levels' netlists together.
