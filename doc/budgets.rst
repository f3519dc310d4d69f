Port budgets
============

The partition ``ric_part`` is hardened once and placed four times, so it has
one set of port budgets for all four copies (``u_part0`` to ``u_part3``). Every
partition port except ``clk`` and ``scan_en`` meets a register right inside
the copy (doc/interface.rst), and the data ports meet one at the far end too,
so a budget splits one register-to-register cycle between the copy and the
logic outside it. The SDC gives the outside share as
the port's input or output delay, and the copy must fit its own part of the
path into the rest of the cycle. The top ``ric_top`` has the chip's budgets at
its own ports. The figures below are those of ``constraints/ric_part.sdc``
and ``constraints/ric_top.sdc``, which also hold the derivation in comments.

Reference point
---------------

Every delay counts from the mean clock arrival at the registers of its level,
not from the clock port. The SDC takes its ``-clock`` words from
``at_mean_arrival clk`` (``/opt/signoff/sdc.tcl``). Before the clock tree
that is ``-clock clk`` alone, so the delays count from the ideal edge. Once
the tree is built it adds ``-reference_pin`` with the register whose
arrival is nearest the mean at every corner, for example
``g_bank[3].u_bank.wdata_q[18]$_DFF_P_/CLK`` at the slow corner in the
partition's sign-off of run 014. The partition's own insertion delay is therefore
charged to neither side. Because the four taps arrive within 2 ps of
each other (README, targets), one reference serves all four copies.

Clock
-----

Both levels use the same clock figures, with 5% derates (0.95 early, 1.05
late) on cells and nets.

=====  ===========  =================  ================
Mode   Period (ns)  Setup uncertainty  Hold uncertainty
=====  ===========  =================  ================
func   10.000       0.35 ns            0.05 ns
shift  40.000       0.35 ns            0.05 ns
=====  ===========  =================  ================

``scan_en`` is held by case analysis at 0 in ``func`` and at 1 in ``shift``,
so its delay never times a path in either sign-off mode.

Partition
---------

Delays are in ns. Max is the setup budget and min the hold budget. Inputs
are driven by the ``X`` output of the cell named.

=============  =================================  =====  ========  ========  =========  =========  ==============
Group          Ports                              Share  func max  func min  shift max  shift min  Driver or load
=============  =================================  =====  ========  ========  =========  =========  ==============
spine inputs   ``sp_in_valid``, ``sp_in_data``,   50%    5.000     0         20.000     0          sg13g2_buf_4
               ``sp_in_side``
reset          ``rst_n``                          50%    5.000     0         20.000     0          sg13g2_buf_4
scan inputs    ``scan_en``, ``scan_in``           50%    5.000     0         20.000     0          sg13g2_buf_4
spine outputs  ``sp_out_valid``, ``sp_out_data``  40%    4.000     0         16.000     0          40 fF
scan outputs   ``scan_out``                       40%    4.000     0         16.000     0          40 fF
chain inputs   ``ch_in_valid``, ``ch_in_data``    55%    5.500     -0.250    22.000     -0.250     sg13g2_buf_4
chain outputs  ``ch_out_valid``, ``ch_out_data``  55%    5.500     0         22.000     0          10 fF
clock          ``clk``                            none   none      none      none       none       sg13g2_buf_4
=============  =================================  =====  ========  ========  =========  =========  ==============

Each maximum is the share times the period (for example 0.55 x 10.000 =
5.500 ns). The shares are fractions of the period, so they hold in both modes,
and nothing in them depends on where a copy is placed or how it is oriented.
The outside share carries the clock to output of the far register, its wire
and the skew between the two ends, which may be up to the block's 0.7 ns.

Spine inputs. ``sp_in_*`` and ``rst_n`` come from top registers 0.8 to 1 mm
away along the spine, and the scan inputs come up the same spine from the
top's ports. Outside we expect about 0.5 ns of
clock to output, 1.2 ns of buffered spine wire and 0.7 ns of skew, 2.4 ns in
all. Half the period (5.000 ns) leaves 2.6 ns of margin on that estimate,
and the copy keeps 10.000 - 5.000 - 0.35 = 4.650 ns for its input buffer and
the wire to a capture register anywhere in the cross.

Spine outputs. ``sp_out_*`` and ``scan_out`` go to a top register at the
spine. The short wire, the scan flop's setup and the skew come to about
1.5 ns, so 40% (4.000 ns) is ample outside. The copy keeps 10.000 - 4.000 -
0.35 = 5.650 ns for its output register's clock to output and the wire to the
pin. The 40 fF load stands for up to 200 um of wire to the spine register.

Chain ports. ``ch_out_*`` of one copy drives ``ch_in_*`` of its column
neighbour across at most 30 um of channel, so a hop is the two copies' own
wiring plus the skew. At 55% each copy keeps 10.000 - 5.500 - 0.35 =
4.150 ns, and the hop needs 2 x 4.150 + 0.7 = 9.000 ns of the 9.650 ns that
it has after uncertainty. The 0.65 ns left must also cover 5% OCV on the clock
paths that the two copies don't share, about 0.43 ns for a tree at the
5.1 ns insertion limit (doc/plan.rst, Clock), which leaves about 0.2 ns.
Two copies that meet their own budgets therefore meet the hop. An even
split would not, since 2 x 4.650 + 0.7 = 10.000 ns. The 10 fF load stands
for the channel wire and the neighbour's input buffer.

Chain hold. The two ends of a hop hang on different arms of the H-tree, so
most of an insertion of up to 5.1 ns is not common to launch and capture.
With 5% OCV on that part the fast corner loses about 0.25 ns of hold
margin, and the short channel wire adds nothing to cover it. ``ch_in_*``
therefore has a minimum input delay of -0.25 ns, so every copy pads its own
chain inputs. The spine inputs keep 0, because the top's clock to output and
0.8 mm of buffered wire already cover the same amount.

Shift mode uses the same shares at 40 ns, which gives 20.000, 16.000 and
22.000 ns. The chain inputs keep -0.25 ns, since hold does not scale with the
period.

Top
---

Delays are in ns, with the same drivers and one load for every output.

===========================  =========  ========  ========  =========  =========  ==============
Ports                        Direction  func max  func min  shift max  shift min  Driver or load
===========================  =========  ========  ========  =========  =========  ==============
``in_valid``, ``in_data``    input      4.7       0         10.0       0          sg13g2_buf_4
``scan_en``, ``scan_in``     input      4.7       0         10.0       0          sg13g2_buf_4
``out_valid``, ``out_data``  output     5.3       0         10.0       0          40 fF
``scan_out``                 output     5.3       0         10.0       0          40 fF
``rst_n``                    input      5.0       none      5.0        none       sg13g2_buf_4
``clk``                      input      none      none      none       none       sg13g2_buf_4
===========================  =========  ========  ========  =========  =========  ==============

The input delay is 4.7 ns because the FEQ's symbol buffer abuts the block,
and the output delay is 5.3 ns because the trellis decoder sits across a
channel. These are the chip's figures and are taken as given. The scan ports
share them. In shift the budget is 10 ns in and out, a quarter of the 40 ns
period, which is a smaller share than either functional budget. The
delays count from the mean clock arrival, so at 10.000 ns an input register
has 10.000 - 4.7 - 0.35 = 4.95 ns from its port and an output register
10.000 - 5.3 - 0.35 = 4.35 ns to its port, each less only its own clock's
offset from the mean.

``rst_n`` is asynchronous and only reaches the two-stage reset synchronizer.
It has no clocked budget. ``set_max_delay 5.0 -ignore_clock_latency`` bounds
the path from the port to the synchronizer at 5 ns, and its hold check is
removed, because the synchronizer takes the release into the clock domain.

Boundary slack in all four placements
-------------------------------------

The partition's own sign-off only shows that one copy meets its budgets. To
show that the same budgets hold wherever a copy is placed, we time the whole
block flat and read the worst slack of the paths that cross each copy's
boundary. One timer session per mode and corner links both levels' final
netlists with the hierarchy kept, reads the top's extraction and the
partition's once for every instance, propagates the clocks and applies the constraints that the flat timing check
writes from ``constraints/ric_top.sdc``, whose budgets count from the top's
own reference register, as the top's sign-off and views do. For every pin
``u_partN/PORT`` of a group it finds the worst setup and hold path through
that pin. Most of these run from register to register with real clock
arrivals at both ends, so no partition budget enters the figure and the
slack is what the two registers have in that placement. The scan paths start
or end at a top port and use the top's budget there.

A group passes when every one of its pins has a path and the worst slack is
at least 0. Setup is judged at the slow corner and hold at the fast corner.
``scan_en`` and ``clk`` carry no timed data path and are left out. The top
leaves the spine outputs of the north copies (``u_part1``, ``u_part3``) open,
because their results reach the top through the south copy's chain inputs.
The check confirms that these pins reach nothing at the top and lists them
as open. A chain hop shows up twice, as ``ch_out_*`` of one copy and as
``ch_in_*`` of its neighbour.

The tables come from ``make boundary-timing`` (``checks/boundary_timing.tcl``
and ``scripts/boundary_table.py``). It read
``build/signoff/ric_top/layout/final.v`` and
``build/signoff/ric_part/layout/final.v`` with the sign-off's
``parasitics/slow_1p08V_125C.spef`` and ``parasitics/fast_1p32V_m40C.spef`` of
both levels, from the whole sign-off runs recorded on the 2.0 layouts
(run 040, commit 0dab693), whose layouts the release run rebuilt unchanged
(run 041). Every driver was annotated, and the run ended with ``112 passed,
0 failed``. Each cell gives setup at the slow corner, then hold at the fast
corner, as worst slack in ns.

Mode ``func``:

========  ===============  ===============  ===============  ===============
Ports     u_part0          u_part1          u_part2          u_part3
========  ===============  ===============  ===============  ===============
sp_in_*   +6.151 / +0.179  +6.266 / +0.211  +6.152 / +0.176  +6.269 / +0.211
rst_n     +8.656 / +0.130  +8.548 / +0.142  +8.591 / +0.132  +8.575 / +0.134
scan_in   +3.216 / +0.122  +2.735 / +0.407  +3.286 / +0.156  +2.816 / +0.381
sp_out_*  +7.467 / +0.379  open             +7.357 / +0.417  open
scan_out  +1.538 / +0.499  +1.576 / +0.643  +1.532 / +0.492  +1.545 / +0.662
ch_in_*   +6.679 / +0.676  +6.681 / +0.676  +6.678 / +0.676  +6.681 / +0.675
ch_out_*  +6.681 / +0.676  +6.679 / +0.676  +6.681 / +0.675  +6.678 / +0.676
========  ===============  ===============  ===============  ===============

Mode ``shift``:

========  ================  ================  ================  ================
Ports     u_part0           u_part1           u_part2           u_part3
========  ================  ================  ================  ================
sp_in_*   +36.151 / +0.179  +36.266 / +0.211  +36.152 / +0.176  +36.269 / +0.211
rst_n     +38.656 / +0.130  +38.548 / +0.142  +38.591 / +0.132  +38.575 / +0.134
scan_in   +27.916 / +0.122  +27.435 / +0.407  +27.986 / +0.156  +27.516 / +0.381
sp_out_*  +37.467 / +0.379  open              +37.357 / +0.417  open
scan_out  +26.838 / +0.500  +26.876 / +0.643  +26.832 / +0.492  +26.846 / +0.662
ch_in_*   +36.679 / +0.676  +36.681 / +0.676  +36.678 / +0.676  +36.681 / +0.675
ch_out_*  +36.681 / +0.676  +36.679 / +0.676  +36.681 / +0.675  +36.678 / +0.676
========  ================  ================  ================  ================

The copies differ by at most 0.55 ns of setup slack in any group (on
``scan_in``), and the chain hops of both columns are within 3 ps of each
other. The smallest setup slack is on ``scan_out`` (1.532 ns in
``u_part2``). That path runs from the last flop of a chain down the spine to
the top's ``scan_out`` port, so it is bound by the top's 5.3 ns output
budget rather than by the partition's share, and it lost the whole 1.764 ns
of the shorter period. The smallest hold slack is 0.122 ns on ``scan_in``
of ``u_part0``, from a top port with a minimum delay of 0, and
``sp_in_*`` keep at least 0.176 ns and ``rst_n`` 0.130 ns. The chain hops keep 0.675 ns of hold slack
at the fast corner, so the padding that each copy carries on its chain
inputs covers the unshared clock path in every placement. Hold slack is the
same in both modes to within 1 ps, since the period does not enter a hold
check. Release 1.1's figures at 11.764 ns (run 017) had the smallest setup
slack on the same ``scan_out`` path (+2.345 ns) and the chain hops at
+8.32 ns.

The check covers the slow and fast corners only. Each session also reports
hold at the slow corner and setup at the fast corner, and those are not
judged. ``make boundary-timing-bad`` runs the script on two short reports of
one copy (``tests/cases/boundary_timing_bad/``), one with the ``ch_in``
group cut out and one with a negative chain hold slack, and passes only when
both items fail.
