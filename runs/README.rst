Runs
====

One row for each run that decided something, newest last. Timing is at the
slow corner for setup and at the fast corner for hold, with 5% OCV, from the
sign-off where it ran and otherwise from the flow's own reports. Overflow is
global-route overflow against the reduced capacity that the flow sets. Area
is standard-cell area without the SRAMs unless noted. ``runs/signoff.csv``
holds the figures of the last recorded sign-off run of each level.

======  =======  ========  ================  ========  ======  ========  =========  =====  ===============
Record  Commit   Level     Stage reached     WNS (ns)  TNS     Hold      Overflow   DRC    Area (um2)
======  =======  ========  ================  ========  ======  ========  =========  =====  ===============
001     32f25ed  ric_part  synthesis         met       0       n/a       n/a        n/a    296,941
001     32f25ed  ric_top   synthesis         met       0       n/a       n/a        n/a    209,017
002     6970d51  ric_part  placement         +1.499    0       -0.666    n/a        n/a    2,359,800 with
                                                                                            SRAMs
002     6970d51  ric_top   placement         +1.886    0       +0.196    n/a        n/a    n/a
003     ecf219a  ric_part  routing           +1.731    0       +0.045    122        0      414,754
004     ecf219a  ric_part  sign-off, PASS    +1.715    0       +0.025    122        0      414,754
005     ecf219a  ric_top   routing, open     +1.969    0       +0.092    368        not    306,966
                                                                                     run
006     ecf219a  both      own checks        +1.662    0       +0.047    n/a        n/a    n/a
                           (flat timing)
007     61b84ae  ric_top   sign-off, PASS    +1.969    0       +0.092    368        0      306,966
007     61b84ae  both      own checks        +1.713    0       +0.025    n/a        n/a    n/a
                           (flat timing)
008     f417fe9  ric_part  sign-off, PASS    +1.715    0       +0.025    122        0      414,754
008     f417fe9  ric_top   sign-off, PASS    +1.969    0       +0.092    368        0      306,966
010     9aef12d  ric_part  slack only        +1.716    0       +0.052    n/a        n/a    414,942
010     9aef12d  ric_top   slack only        +1.858    0       +0.132    n/a        n/a    n/a
014     109e3e3  ric_part  sign-off, PASS    +1.716    0       +0.052    97         0      414,942
014     109e3e3  ric_top   sign-off, PASS    +1.756    0       +0.101    117        0      309,377
014     109e3e3  both      own checks        +1.716    0       +0.010    n/a        n/a    n/a
                           (flat timing)
015     ea37d7c  ric_part  release, PASS     +1.716    0       +0.052    97         0      414,942
015     ea37d7c  ric_top   release, PASS     +1.756    0       +0.101    117        0      309,377
016     5877e07  ric_top   ECO, partial      +1.756    0       +0.101    n/a        not    310,157
                           sign-off                                                  run
017     81ba651  ric_part  release, PASS     +1.716    0       +0.052    97         0      414,942
017     81ba651  ric_top   release, PASS     +1.756    0       +0.101    n/a        0      310,157
017     81ba651  both      own checks        +1.716    0       +0.052    n/a        n/a    n/a
                           (flat timing)
020     aea5dbd  ric_part  trial, global     +0.440    0       -0.004    155        n/a    356,188 after
                           route                                                           the tie step
020     aea5dbd  ric_top   trial, global     +0.463    0       +0.198    1,820      n/a    267,067 after
                           route                                                           the tie step
021     9a1dbb3  ric_part  release, PASS     +1.713    0       +0.065    452        0      397,934
021     9a1dbb3  ric_top   release, PASS     +2.105    0       +0.100    891        0      299,405
021     9a1dbb3  both      own checks        +1.713    0       +0.079    n/a        n/a    n/a
                           (flat timing)
026     74a130f  ric_top   ECO, sign-off     +2.105    0       +0.100    n/a        0      299,405
                           but bench
027     dfc2624  ric_part  release, PASS     +1.713    0       +0.065    452        0      397,934
027     dfc2624  ric_top   release, PASS     +2.105    0       +0.100    891        0      299,405
027     dfc2624  ric_top   release, PASS     +2.105    0       +0.100    n/a        0      299,405
                 1.2.1
027     dfc2624  both      own checks        +1.713    0       +0.079    n/a        n/a    n/a
                           (flat timing)
029     358fcf1  ric_part  routing, power    n/a       0       n/a       n/a        n/a    303,252 synth
030     c5ab983  ric_part  global route      +0.721    0       -0.065    89         n/a    n/a
                           (1.2.1 netlist)
030     796e1ec  ric_part  global route      +0.460    0       +0.004    3          n/a    n/a
030     a07a025  ric_top   global route      +0.823    0       +0.087    1,027      n/a    n/a
031     a07a025  ric_part  sign-off, OPEN    +1.679    0       +0.032    21         0      402,220
032     20f2ad9  ric_part  release, FAIL     +1.692    0       +0.038    23         0      402,291
                           (constrained)
032     20f2ad9  ric_top   release, FAIL     +2.290    0       +0.100    1,318      0      302,615
                           (constrained,
                           levels)
032     20f2ad9  both      own checks        +1.692    0       +0.038    n/a        n/a    n/a
                           (flat timing)
033     1ee3ee2  ric_part  routing, early    n/a       0       n/a       5          n/a    n/a
                           sign-off
033     1ee3ee2  ric_top   global route,     +2.738    0       +0.100    580        n/a    n/a
                           no layer plan
034     77c5553  ric_top   global route,     +2.731    0       +0.100    58         n/a    n/a
                           layer plan
034     77c5553  ric_part  sign-off, PASS    +1.824    0       +0.028    5          0      401,089
034     77c5553  ric_top   sign-off, PASS    +2.731    0       +0.100    58         0      305,839
035     77c5553  both      extra DRC rules   n/a       n/a     n/a       n/a        0      n/a
036     ab1d7e4  ric_part  release, PASS     +1.824    0       +0.028    5          0      401,089
036     ab1d7e4  ric_top   release, PASS     +2.731    0       +0.100    58         0      305,839
036     ab1d7e4  both      own checks        +1.823    0       +0.028    n/a        n/a    n/a
                           (flat timing)
037     ab1d7e4  both      power and IR,     n/a       n/a     n/a       n/a        n/a    n/a
                           SRAMs in full
038     6495711  ric_part  routing, 10 ns    +0.054    0       +0.052    4          n/a    n/a
038     6495711  ric_top   routing, 10 ns    +1.729    0       +0.101    not kept   n/a    n/a
039     011a88c  ric_part  routing           +0.264    0       +0.052    4          n/a    398,720
039     011a88c  ric_top   routing           +1.518    0       +0.100    9          n/a    301,865
040     0dab693  ric_part  sign-off, PASS    +0.225    0       +0.056    4          0      398,945
040     0dab693  ric_top   sign-off, PASS    +1.684    0       +0.101    1          0      300,697
040     0dab693  both      own checks        +0.225    0       +0.056    n/a        n/a    n/a
                           (flat timing)
041     95a532b  ric_part  release, PASS     +0.225    0       +0.056    4          0      398,945
041     95a532b  ric_top   release, PASS     +1.684    0       +0.101    1          0      300,697
041     95a532b  both      own checks        +0.225    0       +0.056    n/a        n/a    n/a
                           (flat timing)
045     42c3842  ric_part  routing, decaps   +0.225    0       +0.056    4          0      398,945
045     42c3842  ric_top   routing, decaps   +1.684    0       +0.101    1          n/a    300,697
046     e1688e8  ric_part  sign-off, PASS    +0.225    0       +0.056    4          0      398,945
046     e1688e8  ric_top   sign-off, PASS    +1.684    0       +0.101    1          0      300,697
046     e1688e8  both      own checks        +0.225    0       +0.056    n/a        n/a    n/a
                           (flat timing)
048     e1688e8  both      fill estimate     +0.233    0       +0.077    n/a        n/a    n/a
                           (flat timing)
049     e1688e8  ric_part  release, PASS     +0.225    0       +0.056    4          0      398,945
049     e1688e8  ric_top   release, PASS     +1.684    0       +0.101    1          0      300,697
049     e1688e8  both      own checks        +0.225    0       +0.056    n/a        n/a    n/a
                           (flat timing)
050     59606f0  both      RTL runs, shift   n/a       n/a     n/a       n/a        n/a    n/a
051     59606f0  ric_part  release, PASS     +0.225    0       +0.056    4          0      398,945
051     59606f0  ric_top   release, PASS     +1.684    0       +0.101    1          0      300,697
051     59606f0  both      own checks        +0.225    0       +0.056    n/a        n/a    n/a
                           (flat timing)
======  =======  ========  ================  ========  ======  ========  =========  =====  ===============

Synthesis "met" is the synthesis tool's own layout estimate. Run 010 timed
its layouts with ``signoff run --only slack`` and nothing else. Placement hold
is with ideal clocks, before hold repair. Runs 007 and 008 judged the layouts of
commit ecf219a with the RTL of 61b84ae, whose netlists are the same; run
008 also has the directed cases of 355e20b and the top's extra rules. In runs
016 to 019 the top is routed by the ECO alone, so it has no global-route
overflow of its own; run 016's figures come from sign-off runs with
``--only``. Run 020's timing is the global route's estimate before repair.
From run 020 on, the area is taken with the spare cells, and the top's
overflow is that of its last full global route. The 1.2.1 top of runs 026
and 027 is routed by the ECO alone, which routes seven nets, so it has no
overflow of its own. From run 033 on, the top's overflow is that of the
global route before detailed routing (runs/034), and the sign-off runs of
run 034's rows are the whole recorded runs without ``--release``; the top's
timing in rows 033 and 034 at global route is the flow's routed report.

=====================================  ==============================================
Record                                 What it decided
=====================================  ==============================================
001-first-synthesis.rst                cell counts, NREF stays at 8
002-trial-placement.rst                capture registers beside the SRAM pins
003-mutant-survivors.rst               the directed testbench run
003-part-clock-tree-and-route.rst      SRAM clock lead, kit SRAM Liberty, routing
004-part-signoff.rst                   partition sign-off and its first failures
005-top-clock-tree-and-route.rst       H-tree by script, spine tree, top routing
006-own-checks.rst                     the project's own checks on routed data
007-top-signoff.rst                    top sign-off, own checks on its extraction
008-directed-cases-and-antenna.rst     new directed cases, extra rules, antenna check
009-supply-feed-points.rst             static IR fed at the chip's joins
010-flow-signoff-correlation.rst       the flow's parasitics matched to sign-off's
011-reset-inside-the-cycle.rst         reset falls and rises inside the cycle
012-views-and-liberty.rst              hand-off views, Liberty against sign-off,
                                       H-tree script
013-fill-trial.rst                     the kit's fill and density rules on a copy
014-clean-rebuild.rst                  one clean make signoff for every figure
015-release-1.0.rst                    the release run and the hand-off files
016-datacount-eco.rst                  DATACOUNT as an ECO on the routed 1.0 top
017-release-1.1.rst                    the release run of 1.1
018-eco-form.rst                       the ECO as patches on the frozen tree, clock
                                       gate check, builds against 1.0 and 1.1
019-release-1.1.1.rst                  the release run of 1.1.1
020-trial-ties-spares.rst              tie count for the 1.2 outline, placement
                                       density 0.62, ties after the clock tree
021-release-1.2.rst                    the release run of 1.2
022-extra-rules.rst                    the kit's extra DRC rules on both levels
023-power-rise.rst                     the power rise of 1.2 over 1.1.1, by group
024-timing-correlation.rst             output budgets in the flow's routed reports
025-fill-1.2.1.rst                     the kit's fill and density rules on 1.2.1
026-read-clear-eco.rst                 ERRORS clear-on-read as a metal-only ECO
027-release-1.2.1.rst                  the release run of 1.2.1
028-power-breakdown-1.2.1.rst          power of 1.2.1 by clock source
029-clock-gating-rtl.rst               delay rings and gated word registers, the
                                       port-to-gate paths, first power figure
030-margins.rst                        grid currents and global-route overflow
031-power-1.3.rst                      power of the 1.3 layouts by clock source
032-release-1.3.rst                    the release run of 1.3
033-spare-flops-on-clock.rst           spare flops on the free-running tree, early
                                       sign-off, ties fixed at the SRAM pins
034-top-overflow-bands.rst             the top's overflow band by band, the layer
                                       plan at three placements
035-extra-drc-1.3.1.rst                the kit's extra DRC rules on 1.3.1, where the
                                       deck's tiles fall
036-release-1.3.1.rst                  the release run of 1.3.1
037-sram-power-1.3.1.rst               the SRAMs' access power in full, 1.3.1's
                                       power, IR and grid currents corrected
038-first-layout-10ns.rst              first synthesis and layout at 10 ns,
                                       area budget, worst paths by class
039-sram-clock-lead.rst                the SRAM clock lead and slew at 10 ns
040-closure-10ns.rst                   the first sign-off at 10 ns, the tap
                                       spread, the 2.0 base layout
041-release-2.0.rst                    the release run of 2.0
042-fill-2.0.rst                       the kit's fill and density rules on 2.0
043-fill-2.0-trial.rst                 the fill stage tried on the 2.0 layouts
044-fill-parasitics.rst                the sign-off's extraction and fill, the
                                       estimate's method on stand-in fills
045-decap-trial.rst                    decap cells in the rows of both levels
046-base-layout-2.1.rst                the 2.1 base layout and its recorded
                                       sign-off on the filled GDS
047-fill-2.1.rst                       the 2.1 fill, density by layer before
                                       and after, run time and memory
048-fill-parasitics-2.1.rst            the 2.1 fill in timing and power
049-release-2.1.rst                    the release run of 2.1
050-shift-mode.rst                     the RTL's checks in shift mode, the reset
                                       run's shift stretch
051-release-2.1.1.rst                  the release run of 2.1.1
=====================================  ==============================================
