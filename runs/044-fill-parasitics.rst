044 The fill's capacitance in timing and power
==============================================

Metal fill is drawn in the GDS of each level, and the sign-off extracts its
parasitics from the database that it builds from the routed DEF. We first
tried whether that extraction sees fill that is in the database, and then
built our own estimate of the fill's capacitance on both levels. The fill of
release 2.1 was not drawn yet, so every figure below is that of two
stand-in fills on the 2.0 layouts of run 041 (routed DEFs with the
release's SHA-256, ``d658cb15...`` and ``4eb15b23...``) and that build's
sign-off outputs. They show how the method works and how large the effect
is, not what the 2.1 fill does.

Stand-in fills
--------------

=========  =====================================================================
Level      Stand-in
=========  =====================================================================
ric_part   The partition's final database after ``density_fill`` with the
           platform's ``fill.json``, 153,908 shapes in the DEF's FILLS section.
           For the GDS route its FILLS rectangles were added on datatype 22 to a
           copy of ``build/ric_part/final.gds`` by a one-off script. The estimate
           takes Metal1 to TopMetal1 (128,564 rectangles, the
           other 25,344 are TopMetal2).
ric_top    ``build/fill_trial/filled.gds`` of run 042: the kit's fill run from
           the top cell over the whole die, with all its fill cells placed in
           ``ric_top`` (600,922 rectangles on Metal1 to TopMetal2).
=========  =====================================================================

The sign-off does not see fill in the database
----------------------------------------------

A copy of ``signoff/ric_part.toml`` with ``files.def`` at the partition's
stand-in DEF (``files.gds`` at the unfilled GDS, since the parasitics check
reads only the DEF) was run from the clone's root::

    signoff run -j 4 build/probe/ric_part_probe.toml --only parasitics --out build/probe_fill

It passed (3 of 3 items, 44 s). The database it wrote holds all 153,908
fill shapes, and its extraction log gives the sign-off's own counts::

    [INFO RCX-0442] 100% of 176083 wires extracted
    [INFO RCX-0045] Extract 20998 nets, 149304 rsegs, 149304 caps, 207314 ccs

The SPEF equals the build's sign-off SPEF but for its ``*DATE`` line. On
net ``g_bank[2].u_bank.wdata_q[5]``, a Metal5 wire of 795 um at y = 618.66 um,
fill runs 1.02 um above it (126 Metal5 squares of 5 by 2 um), 2.78 um below
it (126 more) and over it (64 TopMetal1 squares of 10 um). Its entry is
the same in both: 72.24 fF at the nominal corner, 26 capacitances of
which 17 are coupling. The extraction skips the database's fill, so the
fill's effect has to be estimated.

Method
------

``make fill-parasitics`` extracts each level twice with the sign-off's rules
file and the technology LEF's cut resistances (which are the sign-off's),
on the database that the sign-off exported. The first run has no fill. It
must reproduce the sign-off's nominal SPEF net by net, and it equals it but
for the date at both levels. The second run adds the fill rectangles that
``scripts/fill_shapes.py`` reads from the filled GDS (datatype 22 by the
platform's layer map, the partition's cell left out at the top) as the
shapes of one special net that is joined to nothing. The extraction reads a
special net only as a supply, and one typed SIGNAL was left out altogether,
so the net is typed GROUND. Each wire's coupling to the fill then becomes
grounded capacitance, which is the bound for delay, and the fill's
shielding of one wire from another is extracted as well. The corner SPEFs
take the sign-off's ``*C_UNIT`` scaling (1.12 slow, 0.88 fast) and are
marked as the estimate in their ``*PROGRAM`` line.

=========  =============  ==================  ================  ===================
Level      Sign-off (pF)  With fill (pF)      Nets changed      Largest rise
=========  =============  ==================  ================  ===================
ric_part   204.994        212.521 (+3.67%)    18,133 of 20,998  ``net6564``, +22.8 fF
ric_top    146.309        149.268 (+2.02%)    8,842 of 11,503   ``net5326``, +38.7 fF
=========  =============  ==================  ================  ===================

The probe's net rises from 72.24 fF to 87.70 fF (+21.4%). The H-tree bars
``clk_htree_east`` and ``clk_htree_west`` rise by 15% and 13%.

What the estimate leaves out:

- The top's TopMetal2 fill over a partition. The partition's SPEF serves
  all four mirrored copies, so it can't carry the top's fill above each one.
  With the stand-in's own TopMetal2 fill added, the partition's wire
  capacitance rises by 0.37 pF more, 5% of its fill's share.
- The partitions' fill near the top's wires. The partition's fill keeps at
  least the signal distance inside its outline.
- Activ and GatPoly fill, which lie below Metal1 and have no layer in the
  extraction rules.
- Floating fill couples less than grounded fill, so the real delay lies
  between the sign-off's figure and this one. For hold the sign-off's
  figures stay the bound.

Timing, clock and power
-----------------------

``make check-flat-fill check-targets-fill`` runs the flat sessions of
``make check-flat`` with the estimated SPEFs and the sign-off's netlists,
and ``scripts/block_targets.py`` on their func reports. ``make power-fill``
runs our own power session on the sign-off's database, port loads and
workload activity, once with the sign-off's nominal SPEF and once with the
estimate. The layout tool's power on the same inputs came out 2.4 mW under
the sign-off's table at the partition, so the session uses the open timer
that the sign-off runs. On the sign-off's SPEFs the session gives the
sign-off's instance tables (16.1863 against 16.1864 mW, and 7.5337 mW).
The block's figure is the sign-off's plus the top's difference and four
times the partition's.

======================  ===================  =====================  ========
Figure                  Sign-off parasitics  With stand-in fill     Target
======================  ===================  =====================  ========
setup, func slow        +0.225 ns            +0.236 ns              >= 0
hold, func slow         +0.194 ns            +0.239 ns              >= 0
setup, func fast        +3.306 ns            +3.225 ns              >= 0
hold, func fast         +0.056 ns            +0.077 ns              >= 0
setup, shift slow       +4.396 ns            +4.393 ns              >= 0
setup, shift fast       +4.759 ns            +4.758 ns              >= 0
insertion, slow         2.519 ns             2.607 ns               5.1 ns
insertion, fast         1.066 ns             1.094 ns               5.1 ns
tap arrivals, slow      1.044 to 1.046 ns    1.070 to 1.071 ns      60 ps
tap arrivals, fast      0.451 to 0.452 ns    0.460 to 0.461 ns      60 ps
skew, slow              0.620 ns             0.627 ns               0.7 ns
skew, fast              0.276 ns             0.276 ns               0.7 ns
power, ric_part         25.394 mW            25.505 mW
power, block            109.111 mW           109.602 mW             113.1 mW
======================  ===================  =====================  ========

Hold in shift mode equals func at both corners. The worst setup path stays
an SRAM read into a capture flop. The fill slows the capture flops' clock
about as much as the read data (the worst path's required time rises from
11.68 to 11.76 ns and its arrival from 11.45 to 11.53 ns), so setup gains
11 ps. Hold gains at the SRAM data inputs, where the data slows more than
the SRAMs' clock. The fill adds 0.491 mW to the block, almost all of it
switching power (+0.110 mW a partition, +0.050 mW at the top), and leaves
3.5 mW under the goal. The lines of the estimate's runs::

    PASS fill estimate, setup func slow: WNS 0.236 ns, TNS 0.000 ns (propagated clocks, parasitics extracted, ...)
    PASS fill estimate, skew slow: 0.627 ns between u_part1/g_bank[0].u_bank.u_sram.u_macro/A_CLK (1.856)
      and u_part3/g_bank[2].u_bank.capture_q[46]$_DFF_P_/CLK (2.483), at most 0.7 ns, ...
    PASS fill estimate, power with fill: 109.602 mW, an estimate: the sign-off's 109.111 mW and +0.491 mW of fill
      (+0.050 at the top and 4 x +0.110 in the partitions), at most 113.1 mW

Run times with 4 threads, the stand-in's GDS given as ``FILLED_PART_GDS``
and ``FILLED_TOP_GDS``:

===============================================  ========
Command                                          Time
===============================================  ========
``make -j2 fill-parasitics``                     52 s
``make check-flat-fill check-targets-fill``      28 s
``make -j4 power-fill``                          16 s
``make fill-parasitics-bad``                     17 s
===============================================  ========

``make fill-parasitics-bad`` failed each judgement once on a bad input, as
it must (``tests/cases/fill_parasitics_bad``).

Not checked
-----------

The estimate was not run on the 2.1 fill, which is drawn elsewhere and not
yet built, so the figures above are the stand-ins' and none of them is a
2.1 figure. The budgets' reference register of the flat sessions is still
picked with the partition's unfilled Liberty view. The partition's fill
distance from signal and clock nets, which the 2.1 fill chooses, was not
varied here.
