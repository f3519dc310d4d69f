030 Grid currents and global-route overflow on the 1.3 base layout
=================================================================

Release 1.2 left two margins short: the partition's worst via stack carried
95.1% of its DC limit (68.3% in release 1.1.1), and the global routes
overflowed the flow's reduced capacity by 452 tracks in the partition and
891 in the top (97 and 117 in release 1.1.1). Both were traced on layouts
that the flow of the 1.2.1 tree rebuilds, before the clock gating of release
1.3. Overflow is judged at global route, with the layer adjustments
unchanged. No layout was routed in detail for this record apart from the
partition's, which the grid currents need.

Partition overflow
------------------

Every overflowing edge is vertical and lies in the south half of the north
arm or at its mouth (x = 750 to 900 um, y = 950 to 1250 um), mostly on
Metal2::

    [INFO GRT-9010] 405 gcell edges exceed the adjusted capacity by 449 tracks; all have free tracks.
    Metal2           63109         30683           48.62%             0 /  3 / 354
    Metal4          177915         58151           32.68%             0 /  3 / 86

We counted the nets that cross a horizontal line 150 um into the arm: 284,
against 202 in the same place on a rebuilt release 1.1.1 partition. The arm
is 104.32 um wide, so it carries about 260 vertical tracks at the reduced
capacity. Of the extra crossings, most are scan connections. The scan
stitch cuts the flops into bands across y and sorts each lane by x. The
top lane of the partition takes in the whole north arm, about 400 flops in
a column 104 um wide and 627 um tall, so sorting them by x sends nearly
every scan hop up or down the arm. On the 1.2.1 layout the scan hops inside
the north arm add up to 55,930 um, 52,274 um of it vertical (31,932 um on
1.1.1, where the same sort happened to fall better). Functional nets of the
output stage (``sp_out_data``, ``result_data_q``, ``hold9_q``) cross the arm
as in 1.1.1.

The fix walks each lane in columns 20 um wide, across the lane and back in
turn, in place of the plain sort along the lane (``scan_column_width`` in
both settings files). Chain lengths stay at 912 flops in the partition. The
scan hops in the north arm fall to 6,667 um, all scan hops in the partition
from 152,693 um to 85,360 um, the crossings 150 um into the arm to 157, and
the placed wire length after timing-driven placement from 1,274,965 um to
1,207,532 um. The overflow left is at the arm's mouth in the channel::

    [INFO GRT-9010] 78 gcell edges exceed the adjusted capacity by 89 tracks; all have free tracks.

The new arm straps below cost about 58 tracks of this: with the new scan
order alone the first route ended 31 tracks over.

Top overflow
------------

On the release 1.2 top the last full global route ended 891 tracks over,
all vertical along the spine at y = 1800 to 2100 um on Metal2, Metal4 and
TopMetal1, where the buses to the north partitions (``u_distribute.north_side``,
``north_data``, ``u_classify.class_power``) run up the spine. About 500
nets cross the spine there, close to its vertical capacity, and the 1.2
placement had packed that stretch of spine to 66% in one 100 um band.
Rebuilt from the 1.2.1 tree without any change, the same top ends 108 tracks
over, and with the partition's scan order alone (before the arm straps) 513.
The top's figure therefore swings over a wide range with small changes of
its inputs, and the spine has little vertical margin. It was not changed
here beyond the new scan order, which leaves the spine's chains almost as
they were.

Grid currents
-------------

Every rail of the arm meets exactly one TopMetal1 strap of its net, so the
via stack there carries the current of the whole rail segment, about 94 um
of rail, where a rail in the channel has a stack every 75.6 um. The worst
stack sits in the north arm among the output stage's registers::

    PASS VSS Via1: 95.1 % of 0.4 mA/um2 of cut at worst, 0.069 mA through 5 cuts of 0.0361 um2 at (856.5000, 1425.0600)
    PASS VDD Via1: 76.5 % of 0.4 mA/um2 of cut at worst, 0.055 mA through 5 cuts of 0.0361 um2 at (818.7000, 1421.2800)

The grid now adds one more strap of each net in the arm, 9.45 um outside
the existing pair (VSS at x = 809.25 um and VDD at 865.95 um), so every arm
rail has two stacks of each net. The layers, widths, pitch and IR split are
unchanged. Widening every TopMetal1 strap to 4.4 um (11 cuts) was tried
first. It took 7% of the Metal2 and Metal4 tracks over the whole partition,
and the first global route rose from 31 to 136 tracks, so it was dropped.

The two new straps are new partition pins, so the top's TopMetal2 straps
cross them and the feed points of both configurations change. The figures
below come from ``make feed-points`` run on the new top grid (598 VDD and
621 VSS crossings over ``u_part0``), in a scratch copy. The committed feed
files are not written again here.

Before and after
----------------

Both columns are the flow of the 1.2.1 tree, with the same netlists.
Global-route figures are from the first global route of each level (for the
top, the last full one). Timing is the flow's own at global route, before
the repairs of that stage.

=======================================  ====================  =====================
Figure                                   1.2.1 tree            This change
=======================================  ====================  =====================
overflow, partition, first route         449 tracks, 405       89 tracks, 78 edges
                                         edges
overflow, partition, after repair        452                   52
overflow, top, last full route           108 (891 in run 021)  76
worst grid element, partition            95.1%, VSS Via1,      47.8%, VSS Via1,
                                         (856.5, 1425.1) um    (1007.7, 918.5) um
static IR, partition                     0.150%, 1.80 mV       0.054%, 0.65 mV
utilization after the tie step           55.67%                55.67%
setup / hold, partition, global route    +0.526 / -0.104 ns    +0.721 / -0.065 ns
setup / hold, top, global route          +0.819 / +0.101 ns    +1.092 / +0.100 ns
hold cells, partition                    2.15%                 2.36%
SRAM clock lead, partition               0.257 to 0.305 ns     0.205 to 0.285 ns
top insertion / skew, slow corner        2.855 / 0.365 ns      2.554 / 0.536 ns
=======================================  ====================  =====================

Not checked
-----------

The grid currents of the top were not measured again. The scan-shift
simulation through the new chains, the floorplan check on the final
layouts, the fast corner's clock figures and detailed routing of the top
were not run. The partition's flow check of the floorplan and scan targets
passed (20 of 20). The SRAM clock lead now comes within 5 ps of its lower
bound of 0.2 ns, and the top's skew within 0.17 ns of its 0.7 ns limit.
All figures above were taken before the RTL of release 1.3.

With the release 1.3 netlist
----------------------------

The clock gating of run 029 brought the partition's overflow back: 298
tracks at the first global route with the straps and the new scan order,
201 without the straps. Every overflowing edge was now vertical at the
mouth of the south arm (x = 700 to 900 um, y = 500 to 700 um). The nets
there are the write-back path (``odd_word_q``, ``wdata_q``,
``new_prev_q``) and logic without register names, and the arm held logic
at 45 to 69% of its area from y = 300 um up to its mouth. Nothing is
anchored at the south arm's far end, so the placer had spread the update's
larger logic up the arm, and all of its nets left through the 95 um mouth.

Placement density decides how far the logic spreads. With the straps and
the new scan order, the first global route gave:

=============================================  =========================
Partition placement                            Overflow, first route
=============================================  =========================
density 0.62 (release 1.2)                     298 tracks
density 0.62, routability-driven placement     310
density 0.58                                   1,385
density 0.68                                   22
density 0.75                                   36
=============================================  =========================

A lower density spread more logic up the arms, and a higher one kept it in
the channel. Density 0.68 alone did not hold once the spare clock gate was
added (395 tracks, again at the south arm's mouth), so the arms' far ends
also get soft placement blockages (``flow/part/3_place.tcl``), leaving 200
um open at each mouth and 100 um at the chain ports' end of the north arm.
A blockage over the south arm alone moved the overflow to the north arm's
mouth (180 tracks); with both arms it was 3. The partition keeps this
setting: 0.68 and the two blockages.

The top's figure is not restored. Built from the same top netlist, its
last full global route ended 25 tracks over with the partition one row
taller (the derivation at 56% before the outline was pinned to release
1.2's) and 1,027 tracks over at the 1.2 outline. The demand, not the
capacity, changed: 165,813 against 140,935 tracks of wire in the same
layers, from a placement 6% longer in wire. Overall usage is 36%, every
overflowing edge has 1 to 4 tracks too many, and they lie on the spine's
vertical edges beside the partitions' pin rows (y = 700 to 900 um and
2,100 to 2,300 um) and at its centre, where the buses to the north
partitions (``north_data``, ``north_side``, ``class_power``) pass. Three
attempts did not bring it down:

=============================================  =========================
Top, at the 1.2 outline                        Overflow, last full route
=============================================  =========================
density 0.60 (release 1.2)                     1,027 tracks
density 0.68                                   1,009
density 0.75                                   1,340
density 0.60, 200 router iterations            936
density 0.60, scan lanes sorted as in 1.2      1,486
=============================================  =========================

The detailed router still finishes the top without a violation. The
figure stays open in the README with its cause: the spine carries about
500 vertical nets near its capacity at the flow's reduced adjustments, and
small changes of the partitions' pins and the top's placement swing its
overflow between about 20 and 1,600 tracks.
