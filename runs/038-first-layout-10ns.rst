038 First layout at 10 ns, no RTL change
========================================

Commit 6495711 (the func period at 10.000 ns in both levels' constraints,
design files and locked limits), built from an empty build folder with
``make synth``, ``make views-part``, ``make route-part`` and ``make
route-top``. Nothing else changed from release 1.3.1: the SRAM clock lead
kept its 1.3.1 aim of 0.30 ns. Synthesis of both levels took 6 s, the
partition's flow to its views 37 s and the top's to its routed timing
81 s.

Synthesis against the area budget
----------------------------------

The area was read before any layout. Synthesis at 10 ns gave the partition
58.7 um2 more than at 11.764 ns, but the floorplan's count of the scan
netlist, which leaves out ties and the synthesis buffers that layout
removes, grew by 358 cells and 2,506 um2. Synthesis buffers less and maps
slightly larger logic at the shorter period. No module stands out, and the
difference is spread over many cell types.

====================================  ==============  ==============
Figure                                1.3.1 (036)     10 ns
====================================  ==============  ==============
partition cells (synthesis)           16,658          16,744
partition area with SRAMs (um2)       2,269,786.6     2,269,845.3
scan netlist without ties and
synthesis buffers                     15,764 cells    16,122 cells
                                      347,791 um2     350,297 um2
standard cells as placed (um2)        361,274         363,780
starting utilization, kept outline    56.56%          56.95%
top cells (synthesis)                 8,202           8,324
top area (um2)                        208,661.0       209,488.1
====================================  ==============  ==============

The partition stays inside the 57% budget with about 320 um2 to spare, so
the kept outline holds and release 2.0 is a drop-in. Synthesis estimated
the partition's clock missed by 0.02 ns at an SRAM read, and the top's met
by 0.01 ns at the divider.

Worst paths by class
--------------------

Slack at the slow corner after routing and extraction, by the class of the
endpoint (``6_timing_func_slow`` and ``final_func_slow`` endpoint tables),
with the count of endpoints under +0.5 ns:

============================  ========  ======  ===========================================
Class                         Slack     < 0.5   Worst path
============================  ========  ======  ===========================================
SRAM reads                    +0.054    256     ``g_bank[3]`` ``A_DOUT[39]`` to ``capture_q[39]``
accumulators                  +1.286    0       ``compute_pipe[5]`` to ``u_predict.acc_q[30]``
prediction products           +1.350    0       ``u_predict.coef_im[5]`` to ``product_q_q[27]``
update biased sums            +1.394    0       ``u_update.gain_q_q[0]`` to ``biased_re_q[25]``
other partition logic         +1.438    0       ``hold9_q[9]`` to ``u_update.gain_q_q[11]``
chain and spine inputs        +2.479    0       ``ch_in_data[15]`` to ``chain_data_q[15]``
gate enables                  +2.536    0       ``ch_in_valid`` to ``u_chain_data_gate``
SRAM inputs                   +7.918    0       ``write_en_q`` to ``A_WEN``
top, port paths               +1.729    0       ``u_part3/scan_out[3]`` to ``scan_out[15]``
top, line registers           +1.903    0       ``u_classify.class_word[26]`` to a line gate
top, divider                  +2.052    0       ``g_stage[1].divisor[2]`` to ``g_stage[2].remainder[15]``
top, gate enables             +4.992    0       ``center_rst_n`` to a class gate
============================  ========  ======  ===========================================

Hold was +0.052 ns in the partition and +0.101 ns in the top at the fast
corner. The estimate from 1.3.1's slacks less 1.764 ns put the update's
sums at +0.30 ns, the products at +0.38 ns and the divider at +0.97 ns.
The flow at 10 ns did better on all three, because its repairs now work
against the shorter period. Only the SRAM reads remain near zero. They are
the SRAM's own access time and can only gain from the lead (runs/039), so
no RTL change is needed and none was made.

Other figures of this build: partition global-route overflow 4 tracks, the
four SRAM clock leads 0.360, 0.351, 0.394 and 0.332 ns after routing (each
pin buffer a ``sg13g2_dlygate4sd1_1``, slew 0.078 to 0.095 ns at the slow
corner), insertion 2.406 ns slow, tap spread 3 ps slow and 2 ps fast, skew
0.393 ns slow and 0.184 ns fast, hold cells 1.64% (partition) and 0.73%
(top) of the cell area.

The flow's ``tie_reach`` check failed after placement and after the tree on
one tie-low pin 30.4 um from its tie, against the 30 um that ties are
planned at. The requirement is 40 um. The pin had no free site nearer, so
the cluster step gave it the nearest one. The check now holds the farthest
pin to the full 40 um and still prints the count beyond the plan (commit
e384aec). Run from a copy of the flow with the distance set to 30 um, the
partition's clock stage printed ``FAIL tie_reach farthest pin 30.4 um from
its tie, against 30.0 um; 1 pins beyond the plan's 30.0 um``.

Not checked here: sign-off, the own checks other than the flow's, and the
top's overflow of this first build (the logs were overwritten by the next
build, runs/039).
