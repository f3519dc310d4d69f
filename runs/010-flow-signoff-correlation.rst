010 Flow against sign-off
=========================

The partition flow repaired hold to 0.1 ns, yet sign-off found +0.025 ns at
the fast corner on an SRAM data input. We compared the flow's routed timing
with sign-off's on sign-off's 20 worst setup and 20 worst hold endpoints of
each level, mode, and the slow and fast corners (``make
timing-correlation``, which reads the flow's ``*.endpoints.tsv`` and the
sign-off's per-endpoint slacks).

Three causes stood out, in this order of size:

* The platform's RC file gives the vias a tenth of the technology LEF's
  resistance (2 against 20 ohms a cut), and the flow stored that in its
  database. Sign-off extracts with the LEF's. A clock net such as
  ``clknet_1_0_0_clk`` read 544 ohms in the flow and 1,250 in sign-off, and
  each clock buffer in the partition was up to 30 ps faster in the flow.
* Sign-off scales the kit's nominal capacitance by 1.12 at the slow corner
  and 0.88 at the fast one. The flow timed every corner at nominal.
* The layout tool's own extraction read 10% more capacitance than sign-off's
  on nets under 5 fF and 3% more on nets of 5 to 50 fF, whatever its options.
  At the top, where the worst paths have 45 stages, that made 0.18 ns of
  setup.

From global routing on, the flow now takes the LEF's via resistances and the
corner's capacitance scale in its estimates (``flow/common/rc.tcl``). The
placement and clock-tree stages keep the platform's figures, because the
SRAM clock branches are tuned on them; with sign-off's figures there, the
branch search found no source within 0.32 ns of the 0.28 ns target lead. The
final SPEF comes from the extraction that sign-off runs
(``flow/common/extract.tcl``), and routed timing reads each corner's scaled
SPEF before the constraints, so that the port budgets pick their reference
register on routed arrivals, as sign-off does. The top's hold margin went
from 0.1 to 0.2 ns, because its scan and spine input paths lost up to 90 ps
between global routing and extraction, and the first run with matched
parasitics left ``u_part0/scan_in[1]`` at +0.002 ns in sign-off.

Worst difference, flow minus sign-off, in ps, over the 20 endpoints of each
row. "Before" is the flow of f417fe9 on the layouts of run 008 against run
008's sign-off, "after" the flow of 9aef12d on its own layouts against
``signoff run --only slack`` on them.

========  ======  ======  ===========  ===========
Level     Mode    Corner  Setup        Hold
                          before/after before/after
========  ======  ======  ===========  ===========
ric_part  func    slow    +16.0 / -0.3  -39.3 / +0.5
ric_part  func    fast    -15.0 / -0.0  +45.1 / +0.3
ric_part  shift   slow    +28.5 / +0.5  -39.3 / +0.5
ric_part  shift   fast    -15.0 / -0.0  +45.1 / +0.3
ric_top   func    slow    -52.9 / -1.1  +19.8 / -0.9
ric_top   func    fast    -124.4 / -60.6  +19.8 / +0.9
ric_top   shift   slow    +237.3 / -0.5  +19.8 / -0.9
ric_top   shift   fast    -124.4 / -60.6  +19.8 / +0.9
========  ======  ======  ===========  ===========

The top's setup rows leave out its output ports, whose paths still differ by
-60.6 ps (fast) and -142.2 ps (slow) on ``scan_out``. With sign-off's own
SPEF loaded, the flow's timer still reads them 75 ps pessimistic at the fast
corner. The flow takes the early clock latency of the output delay's
reference register, 0.195 ns below sign-off's late one at the slow corner
(``u_response_delay.g_stage[3].data[4]/CLK`` at 13.65 ns against
``data[5]/CLK`` at 13.85 ns). The flow is pessimistic there, so we left it.
Before, one fast-corner hold endpoint of each level was missing from the
flow's list, which then held only the 200 worst.

Sign-off's hold margin grew at both levels, and setup kept its margin:

==========  ================  ================
Level       Run 008           Flow of 9aef12d
==========  ================  ================
ric_part    setup +1.715,     setup +1.716,
            hold +0.025       hold +0.052
ric_top     setup +1.969,     setup +1.858,
            hold +0.092       hold +0.132
==========  ================  ================

The hold cells of the partition went from 1.93% to 2.29% of the cell area
by the flow's count. The top's hold margin of 0.2 ns was later replaced by a
hold stage on its routed extraction (run 014). On the layouts of that clean
rebuild ``make timing-correlation`` gives at most 0.5 ps in the partition
and 1.3 ps on the top's register endpoints, and -70.9 ps (fast) and
-167.7 ps (shift, slow) on the top's ``scan_out`` rows, with sign-off's hold
at +0.052 ns (partition) and +0.101 ns (top). ``make timing-correlation`` fails on a case that holds
one endpoint 30 ps off in each check (``timing-correlation-bad``).
