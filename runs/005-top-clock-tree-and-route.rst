Top clock tree, routing and assembled GDS
=========================================

``make route-top gds-top`` on the placed top, four threads, with the
partition's routed views (``build/ric_part/views``: abstract LEF and the
slow and fast Liberty models). The stages after placement are ``4_cts``,
``5_grt``, ``6_route``, ``7_finish`` and ``report_routed`` (one session for
each mode and corner). Every stage took under ten seconds, and the whole
chain from the floorplan to the assembled GDS under a minute. Timing below
comes from the flow's own reports with the kit's nominal extraction and the
SDC's 5% derates. The partition is timed by its Liberty views, so figures
that add its own insertion rest on those views.

Trunk and H-tree
----------------

The clock stage finds the four ``ric_part`` instances and their ``clk``
pins, and places every buffer by script on the spine's rows: three trunk
buffers evenly spaced up the spine's centre from the port, the root buffer
on the row below the centre line, the H-tree's root on the row above it,
one buffer at each end of that row, and a tap buffer at the row end beside
each partition's pin. All are ``buf_16`` and fixed. The spine is 181.44 um
wide in this run, with rows from x = 1681.44 to 1852.32 um.

=======================  ========  ========  ===================
Buffer                   x (um)    y (um)    drives
=======================  ========  ========  ===================
clk_trunk_0_buffer       1760.64   3.78      trunk
clk_trunk_1_buffer       1760.64   544.32    trunk
clk_trunk_2_buffer       1760.64   1088.64   trunk
clk_root_buffer          1760.64   1632.96   H-tree and spine tree
clk_htree_buffer         1760.64   1636.74   Metal5 bar
clk_htree_west_buffer    1681.44   1636.74   west TopMetal1 bar
clk_htree_east_buffer    1840.32   1636.74   east TopMetal1 bar
clk_tap_u_part2_buffer   1681.44   812.70    u_part2/clk
clk_tap_u_part3_buffer   1681.44   2457.00   u_part3/clk
clk_tap_u_part0_buffer   1840.32   812.70    u_part0/clk
clk_tap_u_part1_buffer   1840.32   2457.00   u_part1/clk
=======================  ========  ========  ===================

The scripted nets carry a non-default rule of three times the spacing on
Metal5 and TopMetal1, so that their neighbours load the four branches
alike. The routed wire of each net, from ``7_finish.htree.rpt`` (the last
column is the via stacks into the buffer pins):

===============  =========  ============  ===========
Net              Metal5 um  TopMetal1 um  below, um
===============  =========  ============  ===========
clk_trunk_0      11.1       539.7         4.2
clk_trunk_1      33.7       546.0         3.1
clk_trunk_2      35.2       548.9         3.1
clk_root         8.6        14.2          4.7
clk_htree        193.2      10.0          4.7
clk_htree_west   79.8       1655.2        4.7
clk_htree_east   88.1       1648.0        4.7
clk_tap_u_part0  18.9       5.4           3.3
clk_tap_u_part1  20.0       0.0           3.4
clk_tap_u_part2  25.9       5.0           3.3
clk_tap_u_part3  24.5       5.0           3.3
===============  =========  ============  ===========

Each branch from the H-tree's root to a partition pin is about 100 um of
Metal5 bar, 825 um of TopMetal1 and 20 to 30 um of stub. Before the
spacing rule the east bar carried 20 fF more wire capacitance than the
west one (0.24 against 0.22 pF), and the taps spread by 11 ps at the slow
corner. With it they spread by 7 ps.

Tap arrivals, insertion and skew, routed, from ``final_func_*.clock.rpt``.
A partition's sinks are its tap arrival plus its view's earliest and latest
insertion at the tap's slew (all times in ns).

=======================  ================  ================  =========
Figure                   Slow              Fast              Target
=======================  ================  ================  =========
tap u_part0              1.035             0.444
tap u_part1              1.032             0.440
tap u_part2              1.028             0.439
tap u_part3              1.029             0.440
tap spread               0.007             0.005             0.060
partition's own tree     1.06 to 1.39      0.47 to 0.61
spine registers          2.123 to 2.291    0.908 to 0.976
insertion, largest       2.427             1.049             5.1
skew across the block    0.339             0.141             0.7
=======================  ================  ================  =========

The spine's own tree is balanced to the midpoint of the partitions'
insertion at the slow corner (their view gives only the earliest and
latest). The tree builder left the spine mean at 2.07 ns against 2.46 ns
after the clock stage's estimate, and two delay cells between the root and
the spine's tree brought it to 2.41 ns.

What went wrong on the way
--------------------------

Four runs decided the structure above.

1. The spine's tree was first built with ``-clk_nets`` on its own root
   net and the 75 gated nets. Each gated net then got a tree of its own,
   0.4 to 0.9 ns deep, on top of the 0.8 ns of the ungated tree, so the
   spine's registers would have spread by about 1 ns. The tree is now
   built from the clock port through every gate while the partitions are
   off the clock, with the port's pin moved to the spine's centre for the
   build, and then hung on the root. The tree builder reported a skew of
   100 ps over the 3,277 registers.

2. A layer range for clock nets (``set_routing_layers -clock``) did not
   hold. The router left 764 um of the west bar and 344 um of the first
   trunk net on Metal4. The scripted nets are now routed first in the
   global route stage, with every other net set aside as special and the
   router held to Metal5 and TopMetal1, and the full route then keeps
   their wires. Below Metal5 only the via stacks into the pins remain.
   The finish stage's check ``htree_layers`` allows 3 um of lower wire a
   pin. Without the first route it failed on 9 of the 11 nets, with all of
   the trunk and both bars on Metal4.

3. Sign-off's ``parasitics`` check failed on exactly the 11 scripted nets
   ("no or partial parasitics"), whose buffers had the same names as the
   nets they drive. The buffers now carry a ``_buffer`` suffix, and the
   check passes.

4. Sign-off's ``electrical`` check failed ``port_buffers`` on 31 inputs
   that met logic directly. The clock stage now puts a ``buf_2`` on every
   input and output port before the tree (59 inputs and 67 outputs took
   one).

The first stream of the top's GDS found no LEF for ``ric_part``, because
KLayout reads a relative LEF path from the DEF's folder. It then drew the
mirrored copies about the origin, 1.6 mm from their places. The LEF is now
given by its absolute path, and the four instances of the assembled GDS
were checked against the DEF.

Routing
-------

Global routing ran with capacity cut by 65% on Metal2, 50% on Metal3 and
15% on Metal4 to TopMetal1. It ended with 368 tracks of overflow on 359
gcell edges, all measured against the reduced capacity:

.. code-block:: text

   [INFO GRT-9010] 359 gcell edges exceed the adjusted capacity by 368 tracks; all have free tracks.
   Metal2           54492         32077           58.87%             0 /  2 / 191
   Metal4          134822         68573           50.86%             0 /  2 / 115
   TopMetal1           7512          3753           49.96%             0 /  1 / 57

Detailed routing converged with 0 violations in 3 s, and ``check_antennas``
found none. 498 ``sg13g2_antennanp`` cells stand beside the partitions'
inputs and beside every gate that a partition drives. The 196 chain nets
across the column channels and the 98 unread outputs of the north copies
get none, since no rows stand there. 25,546 filler cells were placed before
detailed routing.

=====================  =========  =========  ========  ==================
Step                   WNS (ns)   TNS (ns)   Hold      Other
=====================  =========  =========  ========  ==================
placed, ideal clocks   +1.093     0          +0.196
clock tree, repaired   +1.835     0          +0.100    22 hold buffers
global route           +1.922     0          +0.061    368 tracks over
detailed route         0 markers, 0 antenna nets
=====================  =========  =========  ========  ==================

Routed timing, extracted, one session for each mode and corner:

======  =======  =========  =========  ===========
Mode    Corner   WNS (ns)   TNS (ns)   Hold (ns)
======  =======  =========  =========  ===========
func    slow     +1.922     0          +0.323
func    fast     +4.543     0          +0.095
shift   slow     +4.604     0          +0.323
shift   fast     +4.843     0          +0.095
======  =======  =========  =========  ===========

Sign-off
--------

``signoff run signoff/ric_top.toml --record --out build/signoff/ric_top
-j 4`` on this layout, after the partition's views and GDS of 00:21. The
run was stopped after 56 minutes, and a second run took the checks it had
not reached, except drc (``--only lvs,gatesim,mutants,ir,levels,goals,record``,
13 minutes). What had ended before the stop passed:

.. code-block:: text

   PASS  lock, design, size, structure, crossings, equiv, antenna, placement, grid
   PASS  bench        13 of 13 items passed, 530 s
   PASS  macros       7 of 7 items passed, 531 s
   PASS  slack        42 of 42 items passed, 536 s
   PASS  parasitics, electrical, corners, exceptions, constrained, clocks, sdc
   PASS  coverage, routing, power, rtl

Sign-off's own timing, from its reports of each mode and corner:

======  =======  ===========  ==========
Mode    Corner   Setup (ns)   Hold (ns)
======  =======  ===========  ==========
func    slow     +1.969       +0.328
func    typ      +3.857       +0.177
func    fast     +4.618       +0.092
shift   slow     +4.604       +0.328
shift   typ      +4.762       +0.177
shift   fast     +4.846       +0.092
======  =======  ===========  ==========

drc did not end. The deck runs flat on the assembled layout, and its front
and back tiles were still deriving layers after 38 and 40 minutes in two
runs (``cont_drw has 28774143 polygons``), with the well rules alone taking
1,015 s. The second run's remaining checks:

.. code-block:: text

   FAIL  gatesim      0 of 20 items passed, 687 s
         fail synth/test=workload: fails from seed2, seed3, ones: %Error: ric_part.sv:334: Assertion failed in ric_tb.dut.u_u_part3
   PASS  ir           2 of 2 items passed, 712 s
   ERROR lvs          10 of 11 items passed, 730 s
         error inside/ric_part: nothing shows that this macro is clean
   PASS  mutants      2 of 2 items passed, 778 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail ric_part: no run of its own has judged this GDS

The gatesim failure is the partition's assertion on its word spacing. It
fires 6 ns into a run from a random or all-ones start, before the reset
reaches the partition's ``rst_n_q``, and it fails the synthesized netlist
as it fails the final one. Once the partition's own whole run had
passed on the same ``final.gds``, ``--only lvs,levels`` passed both at the
top (lvs in 662 s, with the partition as a black box that its run signed
off). Each open item stands in ``signoff/pending``.

Earlier ``--only`` runs on the first routed layout, made with the
partition's views of 23:10, had passed the timing and layout groups and
the logic group as well.

Not checked here
----------------

Flat timing through the partitions was not run, and neither was the
stricter antenna deck. Insertion and skew that include the partition's own
tree rest on its Liberty view. The 196 chain nets between partitions carry
no diode. Metal density fill was not added, since sign-off's density rules
are off by default.
