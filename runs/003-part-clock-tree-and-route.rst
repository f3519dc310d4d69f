Partition clock tree, routing and views
=======================================

``make route-part views-part gds-part`` on the placed partition, six
threads. The stages after placement are ``4_cts``, ``5_route``,
``6_final``, ``6_timing`` (one session for each mode and corner) and
``7_views`` (one session for each corner). Every stage took under ten
seconds and under 0.5 GB, and the chain from synthesis to GDS takes about
40 seconds. Timing below comes from the flow's own reports with the kit's
nominal extraction and the SDC's 5% derates, unless it is marked as
sign-off's.

SRAM Liberty
------------

The platform's SRAM Liberty gives ``A_DOUT`` a ``max_capacitance`` of
``"6.4e-14"``. Read in picofarads that is a limit of zero, so placement put
a ``buf_1`` behind every read-data pin to meet it, which costs the read path
about 0.1 ns and the pin rows 256 cells. The kit's own Liberty gives
0.064 pF, and sign-off reads a copy of the platform's view with that same
value (its ``electrical`` check passes with no entry). The flow now reads
the SRAM's Liberty from the kit, so no limit is relaxed and no
``[[timing.macro_pin]]`` entry is needed. The read-data pins now carry no
buffer.

Early SRAM clocks
-----------------

The SRAM clock pins are taken off the clock net before the tree is built,
so that the tree builder does not balance them to the registers. The tree
covers the 3,607 register and clock-gate pins with clusters of at most 8
and a skew limit of 0.15 ns. Each SRAM then gets a branch of its own, and
its lead is measured against the mean of the 142 registers that drive its
inputs or capture its read data.

Three ways of hanging the SRAMs back on the tree were tried, each judged
by the lead after routing at the slow corner:

==========================================  ==============================  ==========
Branch                                      Lead after routing (ns)         Verdict
==========================================  ==============================  ==========
one buffer on any tree net near the pin     0.404, 0.400, 0.452, 0.374      two over
one buffer on an inner net within 450 um    0.182, 0.334, 0.178, 0.321      two under
tap beside an inner net, sized pin buffer   0.265, 0.300, 0.234, 0.272      kept
==========================================  ==============================  ==========

The first took leaf nets, which slowed the leaf's own registers by up to
0.2 ns, and some long wires, and the lead then moved by up to 0.11 ns from
its estimate after the tree to its value after routing. The second found no
inner net of the right arrival near the two west SRAMs. The kept branch puts a ``buf_8`` beside the driver of
an inner net of the ungated tree and a pin buffer (``buf_4``, ``buf_2`` or
``buf_1``, the size trimming the lead) in the channel beside the SRAM's
clock pin. It aims at 0.28 ns within 0.04 ns, below the middle of the range,
because routing moved the lead up by up to 0.06 ns.

The constraints are then read again with ``::clock_tree_built`` set, so the
port budgets count from the mean register arrival of the built tree.

====================================  ====================  ==============
Figure (routed)                       Value                 Target
====================================  ====================  ==============
insertion to registers, slow          1.38 to 1.51 ns       5.1 ns, block
insertion to SRAM clock pins, slow    1.16 to 1.23 ns
register clock spread, slow / fast    0.13 / 0.05 ns        0.7 ns, block
SRAM clock lead, slow                 0.23 to 0.30 ns       0.2 to 0.4 ns
SRAM clock lead, typical              0.14 to 0.19 ns
SRAM clock lead, fast                 0.09 to 0.12 ns
tree buffers                          650, 9 levels
sign-off clock skew, slew             0.112 ns, 63 ps       150 ps slew
====================================  ====================  ==============

The lead scales with the cell delays, so it is set at the slow corner,
where the read path binds. At the fast corner the SRAM input hold is met
with delay cells instead.

Repairs and hold
----------------

Setup is repaired without pin swaps, so the logic keeps its form for the
equivalence check. Hold is repaired at the slow and fast corners at once,
with a margin of 0.1 ns, which the SRAM inputs need. The chain inputs keep
their -0.25 ns minimum input delay, so every copy pads its own chain hop.

After routing the hold cells (delay cells and the repair's ``holdN``
buffers) are 725 cells of 9,293 um2, 2.24% of the 414,754 um2 of standard
cells against the limit of 10%. The check was seen to fail with its limit
set to 1%. Note that a count of every cell named ``hold*`` would also take
in the RTL's ``hold1_q`` to ``hold9_q`` registers.

Global and detailed route
-------------------------

Global routing ran with capacity cut by 65% on Metal2, 50% on Metal3 and
15% on Metal4 and Metal5, on tracks of 0.48 um by 0.42 um. It ended with
122 tracks of overflow on 111 gcell edges, all against the reduced capacity:

.. code-block:: text

   [INFO GRT-9010] 111 gcell edges exceed the adjusted capacity by 122 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (820.8, 374.4) (849.6, 403.2) um: 103% of what
   detailed routing can fill; 0.1% of the die is above 100%.

The congestion report puts nearly all of it in the vertical arm next to the
channel (x 700 to 900 um), most on Metal2, on nets of the update datapath
(``u_update.round_q``, ``biased_re_q``). Only 0.1% of the die was above what
detailed routing can fill, so the placement was left as it is and detailed
routing judged it. It converged in seven iterations (821, 26, 14, 6, 4, 2,
0 violations) and cured 35 antenna nets with jumpers.

=======================  =========  =========  ========  ==================
Step                     WNS (ns)   TNS (ns)   Hold      Other
=======================  =========  =========  ========  ==================
placed, ideal clocks     +1.620     0          -0.676
clock tree, repaired     +1.708     0          +0.100    2.04% hold cells
global route             +1.341     0          -0.049    122 tracks over
global route, repaired   +1.714     0          +0.100
detailed route                                           0 markers, 0 antenna
=======================  =========  =========  ========  ==================

Routed timing, extracted, one session for each mode and corner, against
sign-off's run of every group but the decks:

======  =======  ==========  ==========  ===========  ===========
Mode    Corner   WNS (ns)    Sign-off    Hold (ns)    Sign-off
======  =======  ==========  ==========  ===========  ===========
func    slow     +1.731      +1.715      +0.140       +0.180
func    typ      +3.863      +3.875      +0.087       +0.084
func    fast     +4.252      +4.261      +0.045       +0.025
shift   slow     +15.914     +15.893     +0.140       +0.180
shift   typ      +16.569     +16.581     +0.087       +0.084
shift   fast     +16.958     +16.967     +0.044       +0.025
======  =======  ==========  ==========  ===========  ===========

TNS is 0 everywhere. The worst read paths (SRAM to capture register) bind
setup at the slow corner with +1.7 ns, and every read-data net carries at
most 8.7 fF against the 20 fF allowed. Sign-off's worst hold is an SRAM
data input (``g_bank[0]`` ``A_DIN[25]``, +0.025 ns at the fast corner),
because its minimum RC is 12% below the flow's nominal extraction, so of
the 0.1 ns margin of the repair only a quarter is left there.

A first sign-off of this layout stopped with a netlist that its synthesis
front end could not read: the SRAM clock buffer and its output net had the
same name. The nets are now named ``..._clock`` and ``..._clock_trunk``.

Views
-----

``build/ric_part/views`` holds the abstract LEF, the Liberty models of the
slow, typical and fast corners (each from its own session and from the
constraints without ``set_driving_cell``), the netlist, the SDC and one
SPEF per corner. The kit's extraction rules are nominal only, so the slow
and fast SPEF files scale every capacitance by 1.12 and 0.88, as sign-off
reads those rules. ``final.gds`` is the routed DEF streamed by KLayout with
the kit's cell and SRAM layouts, pins on datatype 2 with labels on 25.

Not checked here
----------------

The views were not read back by the top in these runs, and the abstract LEF
was not compared with the GDS. The LEF closes TopMetal1 over the whole
partition, its own supply pins included. The SPEF files of the slow and
fast corners are scaled, not extracted.
