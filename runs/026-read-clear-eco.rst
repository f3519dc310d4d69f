026 ERRORS clear-on-read as a metal-only ECO on the 1.2 top
==========================================================

Release 1.2.1 makes every access to a line's ERRORS register clear it. The
change was made on the routed 1.2 top (``build/ric_top/pnr/final``, rebuilt
from the tree, equal by hash to run 021's) in metal and via layers only:
``make eco-top`` with ``ECO_NAME=read_clear``, the default. The partition
is release 1.2's, unchanged.

The change
----------

``eco/read_clear/derive.tcl`` finds the logic by query on the start's
database and wrote this patch (stage ``0_derive``)::

    move spare_24_nand2_0 A u_classify.class_packet
    move spare_24_nand2_0 B _00943_
    move spare_24_nand2_0 Y eco_errors_access_n
    move spare_24_nand2_1 A _00478_
    move spare_24_nand2_1 B eco_errors_access_n
    move spare_24_nand2_1 Y eco_line_access
    move _05314_ B eco_line_access
    move _05779_ A2 eco_line_access

It found the sixteen line clock gates by name, and from their enable cells
the one input that all of them share and that leads back to
``class_tone``: the inverter ``_05315_`` of the OR ``_05314_`` of
``class_tone`` and the write (``_00479_``, the inverse of the NAND of
``class_packet`` and the packet's write bit, ``_00478_``). Of the write's
loads, only ``_05779_`` (an a21oi) reaches the ERRORS registers and no
CTRL or RESTART register, and its other AND input is the 0x2 decode, whose
fan-in is exactly ``class_word`` 27:24. Its copy ``_00943_``, two inverters
before the pin, lies nearest the spares. Group 24 at (1698.24, 1833.30) um,
on the spine's west side, was the free group nearest the four nets that the
change joins (826 um summed).

The first NAND gives the complement of ``class_packet & decode``, the
second gives ``write | errors_access``, which takes the write's place in
the shared OR and in the clear. In the clear it is ANDed with the decode
again, which leaves ``class_packet & decode``. No flop is used, so the clock
tree and the scan chains are as in 1.2.

Routing
-------

Stage ``1_patch`` ran the metal-only mode. It routed the seven nets that
the patch changed, with every other routed net held as special, and cured
antennas with metal bridges alone. The router left 0 violations and
``check_antennas`` found none. No cell or filler was added, removed or
moved (35,149 instances before and after).

==========================  ===========  ===========  ==========================
Net                         Before (um)  After (um)   After, by layer (um)
==========================  ===========  ===========  ==========================
``u_classify.class_packet``  550.4        939.7        M2 65.9, M3 35.5, M4 807.1,
                                                      M5 31.2
``_00478_`` (write_n)        275.7        421.7        M2 11.3, M3 19.5, M4 346.7,
                                                      M5 44.2
``_00479_`` (write)          418.0        93.6         M2 27.3, M3 25.0, M4 36.5,
                                                      M5 4.8
``_00943_`` (0x2 decode)     103.1        164.4        M2 3.5, M3 56.4, M4 47.0,
                                                      M5 57.5
``eco_line_access``          new          280.3        M2 14.6, M3 15.2, M4 172.4,
                                                      M5 78.1
``eco_errors_access_n``      new          2.9          M2 2.9
``tie_lo_40_net``            22.2         15.2         M2 6.2, M3 9.0
==========================  ===========  ===========  ==========================

.. image:: ../doc/images/ric_top_read_clear_nets.png
   :width: 240

The seven nets, in green, on the spine between y = 1250 and 2100 um
(``make eco-picture``). The long runs are on Metal4 and Metal5. ``class_packet`` gained the longest
branch, about 350 um from the spine's NAND at y = 1482 um up to the group,
because the flop sits about 500 um south of the group.

Timing
------

From the flow's routed reports of the start and the ECO (``eco.rpt``),
worst slack in ns:

=================================  ==================  ==================
Endpoints                          Setup, slow         Hold, fast
=================================  ==================  ==================
line clock gate enables (16)       +4.738 -> +4.738    +0.539 -> +0.543
ERRORS register inputs (256)       +3.136 -> +3.124    +0.316 -> +0.316
scan inputs, SCD (3,321)           +5.424 -> +5.423    +0.100 -> +0.100
all                                +2.104 -> +2.104    +0.100 -> +0.100
=================================  ==================  ==================

Shift mode gives the same hold figures. Hold of 309 scan inputs moved by
1 ps or more at the fast corner, by at most -10.2 ps
(``u_response_delay.g_stage[0].data[22]``, +0.285 to +0.274 ns), and none
came near the margin. The largest move was traced in both databases with
the flow's timer at the fast corner. Its launch register,
``u_response_delay.valid[6]``, drives the SCD pin through a net that in 1.2
ran 155.8 um beside the old Metal4 wire of ``class_packet``, one track
(0.48 um) away. Routed anew, ``class_packet`` left that track, so the
``valid[6]`` net lost 7.6 fF (81.9 to 74.3 fF) and its Q switched 9.7 ps
sooner. The launch clock came 2.9 ps later (its tree net
``clkbuf_2_2__f_clk`` gained 7.4 fF, not traced), so data arrived 7.2 ps
sooner, and the sharper slew at SCD (178.5 to 162.5 ps) raised the flop's
hold time by 3.0 ps: 10.2 ps in all. A removed neighbour thus costs hold as
an added one costs setup. The hold stage only reported (0 endpoints under 0.1 ns),
and nothing had to be rerouted.

Sign-off of ``ric_top_read_clear`` outside a release, all checks but the
bench's, passed 22 of 22 (``eco_try2``). The goals read cells added,
removed, moved and resized 0, nets rerouted 7 (bound 10), setup +2.105 ns
and hold +0.100 ns (bound 0.05 ns), and ``frozen`` kept ports, pins, pin
order, outline, placement, base layers and the clock tree. ``equiv`` proved
the layout netlist equal to the resynthesized patched RTL.

=======================  =============  ================
Figure                   1.2 top (021)  1.2.1 top
=======================  =============  ================
setup slack, slow        +2.105 ns      +2.105 ns
hold slack, fast         +0.100 ns      +0.100 ns
wire length              1,022,082 um   1,022,629 um
power, block             74.284 mW      74.286 mW
IR drop                  0.135%         0.135%
clock skew (sign-off)    0.141 ns       0.141 ns
cells as placed, top     11,696         11,696
flat timing hold, fast   +0.079 ns      +0.079 ns
=======================  =============  ================

Tests
-----

``make eco-sim-base`` runs the copy's bench and vectors on the tree's RTL:
packets, restart, rules, refs, long, random, directed and datacount fail,
each only on ERRORS responses, and workload, reset, shapes and
reset_async pass. ``make eco-sim-all`` passes all twelve on the ECO's RTL,
and sign-off's bench passes them on the RTL and on the layout netlist.
Coverage is 485 of 485 lines and 166 of 166 branches; the mutant draw caught
29 of 30 (one proved equivalent) and the control draw 19 of 20. The two
survivors are the partition's two known equivalent mutants.

Failures seen
-------------

Run on the ECO's own patched database (``1_patch.odb``), where the shared
OR's input is now a spare NAND2, ``derive.tcl`` stops with "derive: the
write is made by sg13g2_nand2_2; the start is not the netlist that this
change was written for". Given a patch with a ``cell`` line, the metal-only
stage stops with "a metal-only patch adds cells: eco_extra". The stage's
own count of cells and fillers after routing was not seen to fail, since no
run changed it.

Not checked
-----------

* Only the largest of the 309 moves was traced. The others are taken to
  have the same cause, neighbours gained or lost beside the seven nets.
* Metal4 was preferred by the router's layer choice, not forced on these
  nets, so a short stretch of each still runs on Metal2 and Metal3.
