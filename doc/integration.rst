Integration notes
=================

The block is delivered as one hard macro, ``ric_top``, for each of the three
places on the line card chip. It is a rectangle of 3533.76 um by 3273.48 um
with all signal ports at the south end of its central spine, and it draws its
supply from TopMetal2 straps. This page lists what the chip needs to place,
power, clock and time it.

Views
-----

Every view is built by make from a clean checkout. None is committed.

=============================  ===========================================  ===============
View                           File                                         Target
=============================  ===========================================  ===============
assembled GDS                  ``build/ric_top/final.gds``                  ``gds-top``
top DEF and netlist            ``build/ric_top/pnr/final.def``, ``.v``      ``route-top``
partition GDS                  ``build/ric_part/final.gds``                 ``gds-part``
partition abstract             ``build/ric_part/views/ric_part.lef``        ``views-part``
partition Liberty, per corner  ``build/ric_part/views/ric_part_*.lib``      ``views-part``
partition netlist, SPEF, SDC   ``build/ric_part/views/``                    ``views-part``
H-tree script                  ``flow/top/4_cts.tcl``                       ``cts-top``
budgets                        ``constraints/ric_top.sdc``,
                               ``constraints/ric_part.sdc``
=============================  ===========================================  ===============

Ports and timing
----------------

The ports and their behaviour are specified in doc/interface.rst. The
block's constraints, which the chip's own must match at the boundary:

=======  ===============  ==================================================
Mode     Ports            Budget
=======  ===============  ==================================================
func     ``clk``          11.764 ns, uncertainty 0.35 ns setup, 0.05 ns hold
func     ``in_*``         input delay 4.7 ns max, 0 min, from the mean
                          clock arrival at the port registers
func     ``out_*``        output delay 5.3 ns max, 0 min
func     ``rst_n``        asynchronous, at most 5 ns to the synchronizer
shift    all ports        10 ns in and out at a 40 ns period, ``scan_en``
                          high, ``rst_n`` held high
=======  ===============  ==================================================

Inputs are timed as driven by ``sg13g2_buf_4`` and outputs into 40 fF. Every
port meets a buffer at the block edge.

Clock and reset
---------------

``clk`` enters at the spine's south end. A trunk of three buffers takes it
up the spine to the root at the spine's centre, and an H-tree on Metal5 and
TopMetal1 feeds one tap on each partition's spine edge. The four branches are
placed and routed by script, so they are equal by construction. The top's
own registers hang off the root through their own tree, balanced to the
partitions' mean insertion. The chip's clock should arrive at ``clk`` with
the block's insertion (about 2.4 ns at the slow corner, see runs/) in its
own balance.

``rst_n`` is synchronized inside the block. The decoder must ignore the
first output sample after an asynchronous fall of ``rst_n`` (doc/interface.rst,
Reset). After ``rst_n`` rises the block accepts words from the third edge on.

Scan
----

The block has 18 scan chains on ``scan_in[17:0]`` and ``scan_out[17:0]``:
chains 4k to 4k+3 run through partition k (901 or 902 flops each) and chains
16 and 17 through the top (1,638 and 1,639 flops). ``scan_en`` selects shift.
The chains are stitched by location in the layout flows and are flushed by
``make check-scan``.

Power
-----

The supply nets are ``VDD`` and ``VSS`` at 1.2 V nominal. The block offers
them on TopMetal2 straps across the whole outline, and the chip's grid must
connect to those straps. Inside, each partition carries its grid on Metal5
and TopMetal1 and the top joins the partitions' TopMetal1 pins. The static
IR limit of 3% is shared as 2.0% inside a partition and 1.0% in the top,
since the drops of the levels add.

Routing
-------

The block uses Metal1 to TopMetal1 for signals and TopMetal2 for its grid,
so chip-level wires should go around it rather than over it.
