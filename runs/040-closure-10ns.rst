040 Closure at 10 ns and the tap spread
=======================================

Commits d32f328 (the H-tree's upright bars), 463d959 (reset_async at
10 ns) and 6894045 (the SRAM clock sources' fanout), on top of runs 038
and 039. The build is the development build of both levels at 6894045, the
same one whose sign-off figures were recorded in ``runs/signoff.csv``.

No logic path needed an RTL change
----------------------------------

At 10 ns every class of path but the SRAM reads kept more than 1.2 ns in
the partition and 1.5 ns in the top from the first layout on (runs/038).
The reads are the SRAM's own access time and closed by the lead
(runs/039). The flow's repairs at the new period took the prediction's
products, the accumulators and the update's sums from the 0.30 to 0.59 ns
that 1.3.1's slacks less 1.764 ns suggested to 1.2 to 1.5 ns, without a
change to the netlist's structure. The RTL is therefore that of release
1.3.1 but for the SRAM wrapper's assertion, the latency stays 20 cycles, and
the locked bench passes unchanged.

Slack by class at the slow corner on the routed layouts of this build:

============================  ========  ===========================================
Class                         Slack     Worst path
============================  ========  ===========================================
SRAM reads                    +0.225    ``g_bank[2]`` ``A_DOUT[33]`` to ``capture_q[33]``
prediction products           +1.201    ``u_predict.coef_im[5]`` to ``product_q_q[27]``
accumulators                  +1.379    ``compute_pipe[5]`` to ``u_predict.acc_q[30]``
update biased sums            +1.452    ``u_update.ref_pointer_q[1]`` to ``biased_re_q[25]``
chain and spine inputs        +2.475    ``ch_in_data[34]`` to ``chain_data_q[34]``
gate enables                  +2.508    ``ch_in_valid`` to ``u_chain_data_gate``
top, port paths               +1.581    ``u_part3/scan_out[3]`` to ``scan_out[15]``
top, divider                  +1.692    ``g_stage[3].divisor[1]`` to ``g_stage[4].remainder[2]``
top, line registers           +1.703    ``u_classify.class_word[8]`` to ``g_line[12].power[26]``
============================  ========  ===========================================

What the first sign-off at 10 ns found
--------------------------------------

A whole sign-off run of the partition at c459bc6 (not recorded, stopped
before its decks) failed three checks, none of them on timing:

* ``bench``, ``gatesim`` and ``mutants`` on ``test=reset_async``: ``bad
  meta.hex: timed rst_n change 0``. The case times its ``rst_n`` changes in
  picoseconds before the closing edge, generated at 11.764 ns, and two of
  them (10.588 and 11.744 ns after the edge) lie outside a 10 ns cycle. The
  generator already takes the period from ``design.json`` and places the
  changes as fractions of it, so ``make vectors`` rewrote that case's
  ``meta.hex`` alone (commit 463d959). Stimulus and expected outputs are
  unchanged, since the model works edge by edge, and ``make vectors-check``
  passes.
* ``electrical``, fanout at every corner: ``clkbuf_2_0_0_clk/X 10 (at most
  8)``. With the lead at 0.50 ns, all four SRAM clock branches took their
  source from the same level-2 net of the tree. The branch now takes a
  source only while its fanout stays within 8 (commit 6894045). Banks 0
  and 1 keep that net, and banks 2 and 3 take level-3 nets with a
  ``buf_8`` pin buffer, 0.454 and 0.443 ns ahead after the tree and 0.514
  and 0.485 ns after routing, inside the 0.40 to 0.62 ns range.
* ``goals`` of the top, in the first recorded top run: ``die_area_um2
  1.1365e+07 (at most 1.1364e+07)``. The top derives its spine from its cell
  area at 50%, and the 10 ns netlist (267,502 um2 as placed) asked for one
  more site, 176.64 um against 1.3.1's 176.16 um. The top now keeps the
  spine of release 1.2 while the netlist fills it at 48 to 52%, as the
  partition keeps its outline at 55 to 57% (commit 0dab693). At 50.08% it
  is kept, and the die is 3528.48 x 3220.56 um again.

The tap spread
--------------

In run 036 the four taps spread by 20 ps at the slow corner, the west
copies 19 ps after the east ones, against 3 ps in release 1.3. The cause is
the track that the router gave the east upright bar of the H-tree, not the
layer plan or the hold stage. ``htree.tcl`` placed the H-tree's buffers but
left the upright TopMetal1 bars to the router, in the route of the scripted
nets at the start of ``5_grt``, and they kept that track to the end. The
spine's TopMetal1 straps alternate VDD and VSS every 18.9 um from x =
1,681.96 um, which leaves an 11.7 um lane without a strap at the east edge
(x = 1,835.36 to 1,847.04 um) and none at the west edge. In 1.3.1 the east
bar took that lane (x = 1,843.70 um), with one strap beside it and the
partition's abstract, which extraction doesn't see, on the other side. The
west bar stood between two straps (x = 1,711.46 um), as both did in 1.3.

Extracted with sign-off's rules, the east bar carried 0.118 fF a micron
against 0.135 fF for the west one, and with its 57 um shorter jogs the east
edge net loaded its buffer with 225 fF against 261 fF. The tap buffers'
inputs saw the clock 11 ps apart (slew 116 against 134 ps), and the slower
slew added 8 ps in the tap buffers: about 15 ps from the bar's
surroundings and 4 ps from the longer west wire. Every stored top build
whose east bar lies in the edge lane has 17 to 21 ps of spread (1.2 and
1.2.1 without the layer plan, 17 ps; 1.3.1 with it, 20 ps), and every one
whose east bar stands between two straps has 3 to 6 ps. The plan does not
touch the tree's nets, which are clock nets held to Metal5 and TopMetal1,
and no planned net runs on TopMetal1 within 12 um of either bar.

``htree.tcl`` now draws both bars itself, with their Metal5 jogs and via
stacks, as fixed wire that the router keeps (commit d32f328). Each bar
stands in the middle of one of the two strap gaps nearest its spine edge,
and the pair of gaps whose jogs differ least is taken (west x = 1,711.46 um,
east x = 1,825.46 um). The router keeps only the default spacing from fixed
wire, and a first build put signal and spine clock wires 2.9 um from the
bars, so TopMetal1 blockages fill the rest of both gaps. The clock stage
now depends on ``htree.tcl`` in ``flow/flow.mk``.

==========================================  =========  =========
Tap spread (flat timing, slow / fast)       before     after
==========================================  =========  =========
1.3.1 layouts at 11.764 ns (run 036)        20 / 9 ps  3 / 2 ps
1.3.1 top at densities 0.68 and 0.75        6, 21 ps   1, 4 ps
10 ns build with the 0.50 ns lead (039)     14 / 7 ps  6 / 4 ps
this build (recorded)                                  2 / 2 ps
==========================================  =========  =========

The 1.3.1 rows were made on the release run's partition with the top
rebuilt from its clock stage. Their top setup slack fell from +2.731 to
+2.651 ns at 11.764 ns, on the reciprocal's stages, whose clock and wires
move with any change from the clock stage on. The remaining picoseconds
come from the router's tap nets and the spine wires that cross under each
bar, which the script does not control.

The base layout at 10 ns
------------------------

Whole sign-off runs of both levels with ``--record`` on this build (both
SIGNOFF PASS, the partition 29 checks in 17 min 25 s, the top 30 in
about 20 min), then ``make power-breakdown`` and the own checks:

========================================  =====================  =====================
Figure                                    1.3.1 (run 036)        2.0 base layout
========================================  =====================  =====================
clock                                     11.764 ns              10.000 ns
setup, partition / top (slow)             +1.824 / +2.731 ns     +0.225 / +1.684 ns
hold, partition / top (fast)              +0.028 / +0.100 ns     +0.056 / +0.101 ns
flat timing, setup / hold                 +1.823 / +0.028 ns     +0.225 / +0.056 ns
power, one partition                      14.069 mW (21.893      25.394 mW
                                          corrected)
power, block, typical corner              62.967 mW (94.263      109.111 mW (goal
                                          corrected)             113.1)
SRAMs in the block's power                9.2 mW (40.5           47.7 mW
                                          corrected)
static IR, partition / top                0.046 / 0.112%         0.059 / 0.194%
worst grid element, partition / top       38.6% / 34.8%          50.4% / 71.4%
starting utilization, partition           56.56%                 56.95%
global-route overflow, partition / top    5 / 58 tracks          4 / 1 tracks
insertion, slow / fast                    2.667 / 1.173 ns       2.519 / 1.066 ns
skew, slow / fast                         0.422 / 0.201 ns       0.620 / 0.276 ns
hold cells, partition / top / block       1.32 / 2.12 / 1.45%    1.21 / 0.74 / 1.13%
========================================  =====================  =====================

At 100 MHz the block draws 109.11 mW, 3.99 mW under the goal of 1.02 x
100/85 of 1.3.1's corrected figure. 1.3.1's corrected 94.263 mW scaled to
100 MHz is 110.9 mW, so the energy a tone fell by 1.6%. By clock source
(``make power-breakdown``, against 1.3.1's corrected groups times 100/85)
the clock tree accounts for 1.4 mW of that (free-running part 8.42 against
9.23 mW, gated part 2.71 against 3.31 mW) and the logic for 0.3 mW
(17.81 against 18.15 mW), while registers, gates and SRAMs scale with the
clock within 0.1 mW. The SRAMs draw 47.69 mW (11.92 mW a partition, of
which 9.21 mW is the ``macro_mw`` key). The cause of the tree's saving was
not traced cell by cell.

The worst grid element of the top moved from the root at the spine's
centre (34.8%, VSS Via1) to the bottom row at the spine's south end
(71.4%, VDD Via1 to Via4 at x = 1,720.86 um, y = 7.56 um, 0.052 mA
through 5 cuts). That row holds the input buffers of the ports (about 0.22
mW within 60 um of the stack at 100 MHz), which drive the long input nets
north, and the trunk's first buffer. It lies inside the 75% goal and was
not changed. In the partition the worst element is a standard-cell via
(50.4%, VSS Via1). The SRAM supply straps were read again with the full
SRAM current: in the partition, VDD Metal4 1.4%, Metal5 1.9% and TopVia1
15.1% of their limits, and the top's TopMetal2 3.6% (VDD) and 3.9% (VSS).

The recorded runs were made without ``--release``, so their ``drc``
checks ran the kit's extra rules as well (1,036 s and 1,112 s). All nine
reports of each level (main deck, front and back parts, six extra parts)
hold no marker, and the extra parts' reports list 272 rule categories at
each level (counted as ``<category>`` entries of the report files). The
top read the partitions as black boxes that had passed their own run. The
H-tree's drawn bars are covered by that ``drc`` and by ``routing``, both
passed. Not checked in this record: the fill trial.
