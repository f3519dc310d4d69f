Integration notes
=================

The block is delivered as one hard macro, ``ric_top``, for each of the three
places on the line card chip. It is a rectangle of 3528.48 um by 3220.56 um
(11,363,682 um2) with every signal port at the south end of its central
spine, and it takes its supply from TopMetal2 straps that run across its
whole width. Inside are four copies of the partition ``ric_part``
(1675.20 um by 1595.16 um), two on each side of the spine, and the spine's
own logic. This page is for the colleague who places, powers, clocks, times
and verifies the copies on the chip.

Outline and pins
----------------

The abstract ``ric_top.lef`` has its origin at the lower left corner and is
class BLOCK. All 137 signal pins lie on the south edge, with their centres
between x = 1691.52 and 1836.48 um, around the spine's centre at 1764.24 um:
88 on Metal2, 48 on Metal4 and ``clk`` on TopMetal1. The ports and their behaviour are given in
doc/interface.rst. The copies may be placed in any of the four orientations
that keep the spine upright (N, FN, FS, S); a flip about the x axis puts the
pins on the north edge.

Supply
------

``VDD`` and ``VSS`` are offered on TopMetal2, the kit's top metal. The straps
are 5 um wide on a 60 um pitch for each net: ``VSS`` at y = 18.78 + 60 k um
(k = 0 to 53) and ``VDD`` at y = 48.78 + 60 k um (k = 0 to 52). Each runs
from x = 0.96 to 3527.52 um, so the chip's grid must continue them at the
west and east edges, where the chip's own TopMetal2 straps join each strap
end. Nothing can reach the block's grid from above.

The block was signed off with exactly that feed: both ends of every strap
held at the supply, and nothing else (``signoff/ric_top.feed.toml``). The
static drop at the workload's power is then 0.194% at the top, and 0.059%
in a partition fed where the top's straps cross its TopMetal1 pins. The 3%
limit is shared as 1.0% at the top and 2.0% in a partition, since the drops
add, and the chip's own drop up to the strap ends comes on top of both. The
block draws 109.11 mW at 100 MHz at the typical corner on the workload
(run 041), the SRAMs' access energy counted in full (runs/037). Release
1.3.1, the 85 MHz grade, draws 94.26 mW on the same basis, where its
sign-off gave 62.97 mW with most of the SRAMs' access energy left out.

Clock
-----

``clk`` enters on TopMetal1 at the spine's south end. A trunk of three
buffers takes it up the spine to a root at the centre, and the H-tree
(``flow/top/htree.tcl``) feeds one tap beside each partition's clock pin over
a Metal5 bar and TopMetal1 bars along the spine's edges. The spine's own
registers hang off the root through their own tree, balanced to the
partitions' mean insertion with delay cells. The chip's clock tree must
balance to the block's insertion at the ``clk`` pin:

======  ===========  ==================  ==================  ==========
Corner  Taps (ns)    Spine registers     Latest register     Skew (ns)
                     mean (ns)           (ns)
======  ===========  ==================  ==================  ==========
slow    1.044-1.046  2.076               2.519               0.620
fast    0.451-0.452  0.888               1.066               0.276
======  ===========  ==================  ==================  ==========

The figures are the release run's flat timing of both levels with
extracted parasitics and 5% OCV (run 041, ``make check-targets`` and the
port budgets of the top's sign-off). The skew is that of the SRAMs' early
clock, 0.40 to 0.62 ns ahead of their registers, which the one-cycle read
needs at 100 MHz. Inside the block the port registers count their budgets
from the mean arrival, so the chip's port paths see the block as a set of
registers clocked about 2.08 ns (slow) and 0.89 ns (fast) after ``clk``.

Reset and scan
--------------

``rst_n`` is asynchronous and synchronized inside the block. Every path from
``rst_n`` is bounded at 5 ns, and the chip must hold it for at least four
rising edges of ``clk``. The decoder must ignore the first output sample
after a fall, and the block accepts words from the second edge after the
edge that first samples ``rst_n`` high (doc/interface.rst, Reset). In shift
mode the tester holds ``rst_n`` high.

There are 18 scan chains on ``scan_in[17:0]`` and ``scan_out[17:0]``.
Chains 4k to 4k+3 run through partition k (916 flops each, a partition's
41 spare flops among them), and chains 16 and 17 through the top (1,660 and
1,661 flops, with its 44 spare flops), 17,977 flops in all. ``scan_en`` high
selects shift, and the clock gates are then transparent. The spare flops
are clocked from the free-running tree in both modes. ``make check-scan``
flushes every chain on the final netlists.

Timing
------

The chip's constraints at the block's boundary must match the block's own.
doc/budgets.rst gives every budget of both levels with its derivation:

=======  ===============  ==================================================
Mode     Ports            Budget
=======  ===============  ==================================================
func     ``clk``          10.000 ns, uncertainty 0.35 ns setup, 0.05 ns hold
func     ``in_*``         input delay 4.7 ns max, 0 min, from the mean
                          clock arrival at the port registers
func     ``out_*``        output delay 5.3 ns max, 0 min
func     ``rst_n``        asynchronous, at most 5 ns
shift    every port       10 ns in and out at a 40 ns period, ``scan_en``
                          held high, ``rst_n`` held high
=======  ===============  ==================================================

Inputs are timed as driven by ``sg13g2_buf_4`` and outputs into 40 fF.
Every output and most inputs have a buffer near the pin, but ten inputs
reach their first buffer over a long wire (see below). The Liberty views
hold the block's arcs at the slow, typical and fast corners. One arc cannot
be held in Liberty: the bound on ``rst_n`` ignores the clock's latency, and
the view's recovery arc counts the synchronizer's clock insertion, so the
chip must keep ``set_max_delay 5.0 -ignore_clock_latency`` on the paths from
its reset driver to ``rst_n`` itself. runs/012-views-and-liberty.rst
compares the views with sign-off's timing of the layout, and ``make
compare-views`` repeats that comparison port by port.

Reference of the budgets
~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off, its views and the flat timing of both levels (``make
check-flat``) count the budgets from the same point: the register of the top
whose clock arrival, taken midway between early and late, lies nearest the
mean of the top's own 3,277 registers. That mean is 2.08 ns at the slow
corner and 0.89 ns at the fast corner (run 041). Flat timing finds the register in a
session of its own, which links the top over the partition's Liberty view as
sign-off does and writes the constraints with the register named, and the
flat session then reads those constraints. Among registers within a
picosecond of the mean the two timers may settle on different ones, whose
arrivals differ by less than a picosecond.

Flat timing used to take the mean over all 17,721 flop and SRAM clock pins
of the block, 2.39 ns slow and 1.03 ns fast, because the partitions'
registers sit deeper in the tree. Every budget then moved 0.16 ns (slow) and
0.09 ns (fast) later, and ``out_data`` showed only 0.010 ns of hold at the
fast corner. The worst slack at the ports in mode ``func``, in ns, as
measured at 11.764 ns on release 1.0's layouts (the sign-off column is that
of run 014, runs/012). At 10 ns the setup
figures of ``in_*`` and ``out_*`` are 1.764 ns lower, since their budgets
are fixed in ns, and the release run's own port figures are in runs/041:

======  ==========  ======  ========  ===========  ==========
Corner  Ports       Check   Sign-off  Flat before  Flat now
======  ==========  ======  ========  ===========  ==========
slow    ``in_*``    setup   4.839     4.668        4.839
slow    ``in_*``    hold    0.435     0.591        0.436
slow    ``out_*``   setup   5.001     4.988        4.855
slow    ``out_*``   hold    0.526     0.188        0.381
slow    scan_in     setup   4.782     4.609        4.781
slow    scan_in     hold    0.515     0.671        0.516
slow    scan_out    setup   2.494     2.497        2.331
slow    scan_out    hold    0.607     0.269        0.462
fast    ``in_*``    setup   6.043     5.944        6.043
fast    ``in_*``    hold    0.124     0.213        0.124
fast    ``out_*``   setup   5.709     5.729        5.648
fast    ``out_*``   hold    0.178     0.010        0.117
fast    scan_in     setup   6.018     5.919        6.018
fast    scan_in     hold    0.103     0.193        0.104
fast    scan_out    setup   4.715     4.740        4.646
fast    scan_out    hold    0.214     0.046        0.152
======  ==========  ======  ========  ===========  ==========

Mode ``shift`` has the same hold figures, and its setup figures differ
between sign-off and flat timing by the same amounts. The inputs now agree
to 2 ps. The outputs stay 61 ps (fast) to 163 ps (slow) lower in flat
timing, because the two timers treat the reference register of an output
delay differently. Sign-off's timer derates its arrival in the direction of
the data path, late for setup and early for hold. The layout tool's timer,
which runs flat timing, treats it like a capturing register, early for
setup and late for hold, and credits the part of the tree that it shares
with the launching register. Both treat the reference of an input delay as
a launching register, so the inputs agree. The chip should plan the
outputs with the flat figures, which are the lower ones and count the
variation of the reference register's clock against the block.

Input pins with long wires
~~~~~~~~~~~~~~~~~~~~~~~~~~

Ten inputs reach their first buffer only well up the spine, so their pins
carry the whole wire:

=================================  ====================  ================
Pins                               First buffer (mm up)  Capacitance (fF)
=================================  ====================  ================
``scan_in[7:4]`` (``u_part1``)     1.46 to 1.52          224 to 275
``scan_in[15:12]`` (``u_part3``)   1.48 to 1.56          202 to 263
``in_data[24]``, ``in_data[43]``   0.78                  151, 157
=================================  ====================  ================

``scan_en`` (74 fF, 0.38 mm) is held constant in both modes. A Liberty pin
carries only a capacitance, so the chip's timer loads the driver with all of
it at once. Sign-off drives the extracted wire instead, whose resistance
hides part of that capacitance from the driver. The view therefore gives
these pins a slower driver than sign-off does, which makes them up to 74 ps
pessimistic for setup and up to 67 ps optimistic for hold at the slow corner
(39 ps and 32 ps at the fast corner). The other inputs agree to 2 ps. The
setup rows of ``in_*`` (-18 to -25 ps) and ``scan_in`` (-35 to -70 ps) in
runs/012-views-and-liberty.rst are this effect. For example, ``scan_in[5]``
at the slow corner, captured by ``u_part1/scan_in[1]``:

=====================================  ============================  ==============
Setup of ``scan_in[5]``, slow          Sign-off                      Liberty view
=====================================  ============================  ==============
driver ``sg13g2_buf_4`` into           extracted wire, 242.5 fF      242.5 fF
driver delay                           0.221 ns                      0.296 ns
pin to capture with setup, less the    -0.602 ns                     -0.607 ns
capture clock
slack                                  4.782 ns                      4.712 ns
=====================================  ============================  ==============

The view's own arc is 5 ps optimistic here and its driver 75 ps slower,
which leaves the 70 ps of the comparison. No Liberty view can give a
resistive pin load, so the view is left as it is. Sign-off keeps at least
0.22 ns of hold at these ten pins at the fast corner, so the chip meets hold
there as long as it keeps the 0 ns minimum input delay. For hold at these
pins the chip should take sign-off's figures, not the view's.

Spare cells
-----------

From release 1.2 both levels carry spare cells for a later metal-only
change. A spare group is 12 cells in two rows, about 27 um wide: two
``sg13g2_inv_2``, two ``sg13g2_nand2_2``, two ``sg13g2_nor2_2`` and one
each of ``sg13g2_mux2_2``, ``sg13g2_xor2_1``, ``sg13g2_a21oi_2``,
``sg13g2_o21ai_1``, ``sg13g2_buf_4`` and ``sg13g2_sdfrbpq_1``. The groups
stand on a 150 um grid through the core's centre (the top's grid is moved
by 75 um, so that its columns keep clear of the trunk), each on the free
place nearest its grid point, and every standard-cell site lies within
150 um (Manhattan) of a group. The partition holds 41 groups in its cross
and the top 44 along the spine, 208 in the block with the four copies.
The groups are placed and fixed at the floorplan, off the capture strips
at the SRAM pin rows and off the sites of the H-tree's buffers.

Every spare is named ``spare_NN_CELL_I``, with NN the group, so a script
finds them by the prefix alone, as ``scripts/check_floorplan.py`` does. In
the layout tool, for example::

  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      puts "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
  }

The gates' inputs are tied low through the shared tie cells and their
outputs are open.

Using a spare flop
~~~~~~~~~~~~~~~~~~

Every spare flop is clocked from its level's free-running clock net and
balanced in that level's tree, as in release 1.2; release 1.3's clock gate
in front of the spare flops has left both levels (release 1.3.1). Each
spare flop is a member of the nearest scan chain, with D tied low and
RESET_B tied high, so it is stitched and tested by scan, and a change that
uses it needs no clock change and leaves the clock tree and the chains as
they are: it moves D and RESET_B from the ties to the new logic and keeps
CLK, SCD and SCE. The floorplan check holds every spare flop's CLK to being
reached from port ``clk`` through the tree's buffers and inverters without
inversion, and the flat timing session stops at any register that no clock
reaches (checks/README.rst).

A metal-only change takes the spares nearest the logic that it changes.
On the routed database it disconnects each used input from its tie net
and connects it to the new driver, connects the spare's output to its
loads, and then reroutes only the nets whose pins changed:
``global_route -start_incremental``, ``odb::dbWire_destroy`` on each
touched net, ``global_route -end_incremental`` and ``detailed_route``. No
cell is added or moved, so the base layers stay as they are. A tie net
that loses a pin still drives its other pins. The used flop keeps its
clock and its SCD and SCE; its D and RESET_B move from the ties to the new
logic. The ECO stages of ``flow/eco.mk`` then take the changed top through
extraction, timing, GDS and sign-off.

From release 1.3.1 every route of the top gives a layer plan first: the
signal nets whose pins span more than 400 um in y route on Metal4 to
TopMetal1, and the trunk and H-tree nets on Metal5 and TopMetal1
(``apply_layer_plan`` in ``flow/top/common.tcl``, runs/034). The ECO's
routing stage (``flow/top/eco/apply_patch.tcl``) gives the same plan once
the patch is applied and before its incremental route, so a net that the
patch adds or stretches past the span is planned too, and
``TOP_LAYER_PLAN_SPAN`` sets the span there as it does for the top.

Release 1.2.1 (commit dfc2624) used two spares of its top,
``spare_24_nand2_0`` and ``spare_24_nand2_1``, for the ERRORS clear-on-read
(runs/026-read-clear-eco.rst). From release 1.3 that change is in the RTL,
and every spare of both levels is unused, with its inputs tied low. An ECO
writes the spares that it uses to ``used_spares.txt`` in its layout folder,
which the floorplan check and the cell count read.

Routing, keep-outs and fill
---------------------------

The block uses Metal1 to Metal5 and TopMetal1 for signals and clock, and
TopMetal1 and TopMetal2 for its grid. The abstract obstructs every layer
from Metal1 to TopMetal2 over the whole outline, so chip wiring goes around
the block and never over it. Between two copies the chip needs room for
its joining TopMetal2 straps at the west and east edges (the kit's TopMetal2
rules: 2 um wide at least, 2 um apart) and for its signal wires to the south
edge pins of each copy. The partitions' halo and the block's own keep-outs
lie inside the outline.

The block is delivered filled, and the assembled block passes every
density rule of the kit by itself, global and in every 800 um window
(``make check-density``). Every fill shape is drawn on the kit's fill
datatype 22 of its layer (Activ 1/22, GatPoly 5/22, Metal1 8/22 to
TopMetal2 134/22), as plain shapes in the top cell of its level: Metal1 to
TopMetal1, Activ and GatPoly fill in ``ric_part``, so that each copy carries
the same fill, and TopMetal2 fill over the whole die together with every
other layer's fill in the spine, the column channels and the margins in
``ric_top``. In a partition, metal fill stays at least its layer's signal
distance (0.8 to 3 um) inside the outline, and Activ and GatPoly fill at
least 0.42 um. No fill lies outside the block's outline: the nearest fill
to the die's edge is Activ at 0.42 um and Metal1 at 1.0 um.

The chip's fill must not add to the block's: its density is met, and its
timing and power estimates count only its own fill (runs/048). The
chip's fill tool should treat the block's outline as a keep-out on every
layer, with the kit's fill spacing (0.42 um on Metal1 to Metal5, 3 um on
the top metals) to the outline. The block's fill keeps 0.8 to 3 um from
every signal wire of its layer and twice that from the clock wires, and
its capacitance is in the block's timing and power as an estimate, since
the sign-off extracts a database that holds no fill (runs/044, runs/048).
The decap cells in the rows of both levels are the kit's ``sg13g2_decap_8``
and ``sg13g2_decap_4`` on the block's own supplies.

Views
-----

Every view is built by make from a clean checkout, and none is committed.
``make handoff`` builds all of them and collects them under
``build/handoff/`` with ``MANIFEST.txt``, which lists each file's size and
sha256.

=============================  =============================================  ================
View                           File in ``build/handoff/``                     Target
=============================  =============================================  ================
assembled GDS                  ``ric_top/ric_top.gds``                        ``gds-top``
abstract                       ``ric_top/ric_top.lef``                        ``views-top``
Liberty, per corner            ``ric_top/ric_top_{slow,typ,fast}.lib``        ``views-top``
SPEF, per corner               ``ric_top/ric_top_{slow,typ,fast}.spef``       ``views-top``
final netlist                  ``ric_top/ric_top.v``                          ``views-top``
constraints, per mode          ``ric_top/ric_top_{func,shift}.sdc``           ``views-top``
partition GDS                  ``ric_part/ric_part.gds``                      ``gds-part``
partition abstract, Liberty,   ``ric_part/``                                  ``views-part``
SPEF, netlist, constraints
H-tree script                  ``flow/top/htree.tcl`` (in the repository)     ``route-top``
budgets                        doc/budgets.rst (in the repository)
=============================  =============================================  ================

The constraint files are plain SDC, written per mode from the routed block.
Their budgets name the register nearest the mean clock arrival as their
``-reference_pin``, so they are read with the block's own netlist. Each
Liberty view was written in a session of its own, from constraints without
the input driver, so that one corner's delays never stand in another's.

Both levels are built from the tree, whose RTL holds DATACOUNT from
release 1.2 and ERRORS clear-on-read from release 1.3. Release 2.0 is the
100 MHz grade, a new layout of every layer at both levels on the outline of
release 1.2, with the same ports, partition pins, taps, grid and feed
points as release 1.3.1, so a chip placed for 1.3.1 takes it in the same
place. Release 1.3.1 (commit ab1d7e4) stays the 85 MHz grade.
Release 1.1.1 (commit 22d4c86) and release 1.2.1 (commit dfc2624) build
their ECO'd tops from their own commits.
