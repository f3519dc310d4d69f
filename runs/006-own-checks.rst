Own checks on the first routed levels
=====================================

``make checks`` with ``CHECK_PIN='taskset -c 12,13'`` (two threads), after
commit e3a7565 and before any sign-off of the top. The partition came from
its sign-off's ``layout/final.v`` and ``parasitics/CORNER.spef``, which a
sign-off run of ``ric_part`` had written while still going on. The top came
from the flow's ``build/ric_top/pnr/final.v`` and ``final.spef``, one
extraction that served both corners. The whole set took 47 seconds.

=====================  ========  =======================================================
Check                  Passed,   Figures
                       failed
=====================  ========  =======================================================
scan shift, ric_part   6 / 0     chains of 902, 901, 902 and 901 flops, all 3,606 flops
scan shift, ric_top    20 / 0    16 partition chains as above, 1,638 and 1,639 at the top,
                                 all 17,701 flops
reset from unknown     19 / 0    18 signals known after a 4-edge reset, 7,065 words out
flat timing            8 / 0     see below
block targets          12 / 0    see below
grid currents          20 / 2    ric_part passes, ric_top has no sign-off yet
=====================  ========  =======================================================

Flat timing
-----------

Both levels were linked with the hierarchy kept and each partition's SPEF
read with ``-path``. Every driver had parasitics. Before routing the same
script ran on the placed netlists with ideal clocks and no parasitics, which
is the first column.

========================  ===============  ==============
Mode, corner, check       Placed (ns)      Routed (ns)
========================  ===============  ==============
func slow setup           +1.636           +1.662
func slow hold            -0.745           +0.190
func fast setup           +4.828           +4.800
func fast hold            -0.310           +0.047
shift slow setup          +4.577           +4.513
shift slow hold           -0.746           +0.190
shift fast setup          +4.828           +4.800
shift fast hold           -0.310           +0.047
========================  ===============  ==============

TNS is 0 on every routed row. Fast setup is the same in both modes because
its worst path is the 5 ns bound on ``rst_n``, which does not follow the
period. The placed hold misses were the SRAM data inputs before hold
repair.

Targets
-------

=============================  =================  ==================
Target                         Slow               Fast
=============================  =================  ==================
insertion (5.1 ns)             2.535 ns           1.079 ns
tap arrivals (60 ps)           under 1 ps         under 1 ps
skew (0.7 ns)                  0.440 ns           0.193 ns
=============================  =================  ==================

The skew runs from an SRAM clock pin, which the tree clocks early on
purpose, to a register of the reference store. Hold buffers take 6.21% of
the partition's cell area (1,122 cells), 0.30% of the top's (123 cells) and
5.28% of the block's. The partition's starting utilization is 55.81%, from
the floorplan DEF and its log alike, and both column channels are 22.68 um
wide with no cell in them.

Grid currents
-------------

On the partition's sign-off currents the worst Metal1 rail carries 0.050 mA
in 0.44 um, 11.5% of its limit. The worst via stack carries 0.053 mA through
five cuts. Read as a limit per square micron of cut that is 72.7% of Via1's
limit, and read per cut it is 2.6%. The check applies the stricter reading.
Each of the 123,392 segments and vias on VDD and the 121,692 on VSS lay on a
shape of the grid.

Reset bench
-----------

The first version of the reset bench held ``rst_n`` unknown for three edges
before driving it low. The partitions' own assertions then fired on edge 4.
The synchronizer's ``if (!rst_n)`` treats an unknown ``rst_n`` as released,
so ``sync_rst_n`` rose in simulation and the partitions left reset with
unknown state before the real reset came. This is a property of the RTL
simulation and no fault of the design. The bench now drives ``rst_n`` low a
quarter period before the first edge, as a tester holds it from power-up.

Not yet checked
---------------

The top's grid currents wait for a whole sign-off of ``ric_top``. Flat
timing used the flow's single extraction of the top for both corners, and
is to be run again on the top sign-off's extraction of each corner. The
scan shift used the routed netlists with their clock trees and kept every
bit, so the flop models need no added output delay in this simulator.

Bad cases
---------

``make checks-bad`` passed: each check failed its case in ``tests/cases/``
with failed items and no crash.

========================  ===========================================  ==============
Case                      Fault                                        Passed, failed
========================  ===========================================  ==============
``scan_shift_bad``        chain 2 behind a clock gate held closed      5 / 1
``reset_x_bad``           synchronizer that never asserts              5 / 14
``flat_timing_bad``       3 ns clock on the placed netlists            0 / 2
``block_targets_bad``     40 um channel, a cell in the other channel,  4 / 8
                          28% utilization, 28% hold buffers, a slow
                          tree
``em_check_bad``          rail and via over their limits, a segment    1 / 3
                          on no shape
========================  ===========================================  ==============

Correction
----------

The hold-buffer figures above counted every cell whose name starts with
``hold``, which takes in the RTL's ``hold1_q`` to ``hold9_q`` registers. The
check now counts only the repair's cells (``hold`` and a number). On the
routed layouts of commit ecf219a it gives 1.93% for the partition (638
cells), 0.23% for the top (97 cells) and 1.66% for the block, with insertion
2.595 ns (slow) and 1.126 ns (fast), tap spreads of 3 ps and 2 ps, and skew
0.360 ns and 0.188 ns (``make check-targets``).
