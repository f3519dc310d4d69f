Trial placement of both levels
==============================

Commit 6970d51, ``make place-part place-top``, five threads. Timing is at
the slow corner with the SDC's 5% derates and ideal clocks, from the flow's
own reports (``3_place_func.summary.rpt`` and ``3_place_shift.summary.rpt``).

========  ======  ========  =========  ==========  ==========
Level     Mode    WNS (ns)  TNS (ns)   Hold (ns)   Cells+SRAM
========  ======  ========  =========  ==========  ==========
ric_part  func    +1.499    0          -0.666      2,359,800 um2
ric_part  shift   +16.708   0          -0.666
ric_top   func    +1.886    0          +0.196      11,156,052 um2
ric_top   shift   +4.448    0          +0.196
========  ======  ========  =========  ==========  ==========

The partition's outline came out at 1675.20 x 1621.62 um with the core's
standard-cell region at 55.81% (scan netlist of 381,628 um2), and the die at
3534.24 x 3273.48 um with a column channel of 22.68 um and a spine of
181.92 um.

Capture registers
-----------------

The first placement pulled the SRAM read-data capture registers towards the
crossing of the cell region, up to 140 um from their pins. Each read-data
pin then drove 30 to 40 fF and one or two buffers, against the 20 fF that the
read budget allows, and the worst capture paths had +1.23 to +1.48 ns. The
flow now finds each capture register by tracing from its read-data pin and
places it just below the pin row's halo, in two rows. The pins now see about
10 fF without a buffer, and the worst capture path has +1.51 to +1.62 ns.

Density
-------

Target densities of 0.60, 0.66, 0.75 and 0.85 moved the worst slack between
+0.58 and +1.34 ns without a trend, so 0.66 was kept. The density map is
even at 60 to 70% across both arms of the cross.

Not yet judged
--------------

The hold misses (-0.666 ns) are the SRAM data inputs, as review item DR-7
expects. They are left to the clock tree, which clocks the SRAMs early, and
to hold repair. The platform's SRAM Liberty gives ``A_DOUT`` a maximum
capacitance of 6.4e-14 in picofarads, which every load breaks by 0.01 pF;
the kit's Liberty gives 0.064 pF. This is to be settled before routing.
