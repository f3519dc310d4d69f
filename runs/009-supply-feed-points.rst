009 Supply feed points
======================

Up to run 008 the static IR of both levels was fed over every supply pin
along its whole length, the sign-off's default. At the top that means every
TopMetal2 strap is held at the supply from end to end, which TopMetal2, the
kit's top metal, cannot get from the chip: the chip's straps can only
continue the block's straps at the die edge. The partition was fed over its
whole TopMetal1 pins, where in the top it is fed only at the crossings of
the top's TopMetal2 straps, 60 um apart.

``scripts/feed_points.py`` now reads the routed grid and writes
``power.sources`` for both configurations (``make feed-points``;
``check-feed-points`` in ``make checks`` holds the committed files to a fresh
run). The top gets both ends of each of its 54 VDD and 55 VSS straps, 2.5 um
inside the strap end. The partition gets the 594 crossings of each supply's
top straps over its 22 pins. The four placements give two sets: the east and
west copies of a row are mirrored about the y axis only, which leaves the
crossings where they are. Both sets were run, and the south copies
(``u_part0``, ``u_part2``) are the worse by a hair and feed the committed
file.

The runs used the layouts that the committed flow of 9aef12d rebuilds, with
``signoff run --only ir`` (figures from each run's ``report.json``) and the
project's grid-current check on each run's currents.

==========  ====================  ==================  ===================  ==============
Level       Feed                  VDD drop            VSS drop             Worst via
==========  ====================  ==================  ===================  ==============
ric_top     all pins (run 008)    0.037 %, 0.45 mV    0.040 %, 0.48 mV     32.6 %
ric_top     strap ends            0.063 %, 0.75 mV    0.064 %, 0.77 mV     34.2 %
ric_part    all pins (run 008)    0.080 %, 0.97 mV    0.075 %, 0.91 mV     67.4 %
ric_part    crossings, south      0.082 %, 0.98 mV    0.078 %, 0.94 mV     68.3 %
ric_part    crossings, north      0.081 %, 0.98 mV    0.078 %, 0.94 mV     n/a
==========  ====================  ==================  ===================  ==============

::

    PASS  ir           2 of 2 items passed, 138 s
            note: static, with ideal supplies: VDD at the 108 points of power.sources; VSS at the 110 points of power.sources
    drop/VDD  0.0625 % (at most 1), 0.75 mV at clk_htree_east_buffer (1846.32, 1640.01)
    drop/VSS  0.064083 % (at most 1), 0.769 mV at clk_htree_west_buffer (1687.44, 1637.13)
    drop/VDD  0.08175 % (at most 2), 0.981 mV at clkbuf_leaf_132_clk (880.3, 280.211)

The top's worst point moved to the die's centre, 1.77 mm from either feed,
and the drop grew by two thirds. It stays at a sixteenth of the 1% that the
top may take, and the two levels together (0.146%) at a twentieth of 3%, so
the grid keeps its straps. The via stacks under the straps remain the
busiest shapes (68% of the LEF's DC limit in the partition, read per square
micron of cut).

On the layouts of the clean rebuild (run 014), whose top has a rebuilt
balance and routed hold stage, the top's drop is 0.108% (VDD) and 0.116%
(VSS), and the partition's 0.082% and 0.078%. Its worst via stack carries
33.0% of its limit at the top and 68.3% in the partition.

The partition's drop is taken with its feed points held ideal. In the chip
each crossing sits at the top grid's own voltage there, so the two levels'
drops add, which the 3% budget already assumes. The chip's grid and its
feed to the block's strap ends are not modelled.
