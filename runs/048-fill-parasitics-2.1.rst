048 The 2.1 fill in timing and power
====================================

The method of runs/044, run on the 2.1 fill (runs/047) and the recorded
sign-off outputs of both levels (runs/046), commit e1688e8::

    make fill-parasitics check-flat-fill check-targets-fill power-fill

Each level is extracted twice by our own run with the sign-off's rules
file and cut resistances: once without fill, which reproduced the
sign-off's nominal SPEF at both levels (20,998 nets and 204.994 pF in the
partition, 11,503 nets and 146.309 pF at the top), and once with the fill
rectangles of the level's filled GDS as one grounded net. Every figure
below is an estimate, because the sign-off's own extraction does not see
the fill.

==========  ==========================  ================  ================
Level       Fill rectangles read        Wire capacitance  Nets changed
==========  ==========================  ================  ================
ric_part    Metal1 to TopMetal1         204.994 ->        18,653 of 20,998
                                        213.266 pF
                                        (+4.04%)
ric_top     115,326 on Metal1 to        146.309 ->        10,373 of 11,503
            TopMetal2, partitions left  152.333 pF
            out                         (+4.12%)
==========  ==========================  ================  ================

Among the nets that the script lists, the partition's largest rise is
``net7604``, from 61.29 to 89.33 fF (+45.7%), and the spare flop output
``spare_00_sdfrbpq_0__q`` rises by 64.6%, from 36.66 to 60.36 fF. The
layers of those nets were not looked up.

======================  ===================  =====================  ========
Figure                  Sign-off             With the fill          Target
                        (runs/046)           (estimate)
======================  ===================  =====================  ========
setup, func slow        +0.225 ns            +0.233 ns              >= 0
hold, func slow         +0.194 ns            +0.235 ns              >= 0
setup, func fast        +3.306 ns            +3.211 ns              >= 0
hold, func fast         +0.056 ns            +0.077 ns              >= 0
setup, shift slow       +4.396 ns            +4.386 ns              >= 0
setup, shift fast       +4.759 ns            +4.756 ns              >= 0
insertion, slow         2.519 ns             2.628 ns               5.1 ns
insertion, fast         1.066 ns             1.103 ns               5.1 ns
tap spread, slow        2 ps                 2 ps                   60 ps
tap spread, fast        2 ps                 2 ps                   60 ps
skew, slow              0.620 ns             0.625 ns               0.7 ns
skew, fast              0.276 ns             0.277 ns               0.7 ns
power, ric_part         25.408 mW            25.519 mW
power, block            109.178 mW           109.715 mW             113.1 mW
======================  ===================  =====================  ========

The fill slows the clock tree about as much as the data: the taps move by
62 ps at the slow corner, all four alike, and the worst setup path, an
SRAM read into a capture flop, gains 8 ps because its capture clock
arrives later by more than its data. Hold gains too, at the SRAM data
inputs, where the data slows more than the SRAMs' clock. Grounded fill is
the bound for delay from above, so for hold the sign-off's unfilled
figures stay the bound (+0.056 ns at the fast corner); the real figures lie
between the two columns.

Power rises by 0.537 mW, all of it switching power: +0.111 mW a partition
and +0.092 mW at the top. The block then draws 109.715 mW, 3.4 mW under
the 113.1 mW goal. Our own power session reproduced the sign-off's
instance tables on the sign-off's parasitics (16.1997 mW and 7.5470 mW of
instance power), so the difference is the fill's alone.

Not covered: the partitions' fill near the top's wires, the top's
TopMetal2 fill over a partition in the partition's extraction (runs/044
measured 5% of the fill's share for a denser stand-in), and Activ and
GatPoly fill, which have no layer in the extraction rules. The budgets'
reference register of the flat sessions is picked with the partition's
unfilled Liberty view.
