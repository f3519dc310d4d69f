RF ingress canceller: specification and plan
=============================================

The RF ingress canceller (RIC) sits between the FEQ and the trellis decoder of
a 16-line VDSL2 vectoring receiver in IHP SG13G2. Amateur radio bands are
notched out of the VDSL2 spectrum, and the tones inside them carry no data, so
whatever the receiver sees there is ingress. The FEQ sends those tones first
in every symbol, as reference tones. For each data tone we predict the
ingress from the four nearest reference tones with per-tone complex
coefficients, subtract the prediction, slice the result to the tone's
constellation and adapt the coefficients by normalized LMS. The line card chip
carries three such blocks for its 48 ports, so area and a clean hand-off
matter more than peak speed.

What the block does at its ports and registers is specified in
doc/interface.rst. This page gives the structure, the budgets and the
physical plan, with the figures that size them.

Structure
---------

The block is one top level, ``ric_top``, around four copies of one hardened
partition, ``ric_part``. Partition k serves the lines whose number modulo 4 is
k, so each partition sees at most one word every 4 cycles and finishes one
tone every 4 cycles.

================  ===========================================================
Unit              Level and contents
================  ===========================================================
port registers    top, south end of the spine: input and output registers,
                  reset synchronizer, output merge
classification    top, spine centre: stream rules, symbol starts, counts,
                  pass state, packet parser and the per-line registers
reciprocal        top: reference power per line and its reciprocal
distribution      top: one registered bus north and one south, with a
                  valid for each partition
response delay    top: packet responses held until they are due
reference store   partition: NREF references per line, nearest-four select
prediction        partition: one complex MAC used four times, then subtract,
                  round and saturate
update            partition: slicer, error, gain, update MAC used four times,
                  write-back buffer
SRAMs             partition: four RM_IHPSG13_1P_2048x64_c2_bm_bist, one per
                  line, two complex coefficients per 64-bit word
chain             partition: own result to the column neighbour and merge of
                  the neighbour's result
================  ===========================================================

Throughput
----------

A symbol of 16 lines carries 16 x (8 + 1024) = 16,512 tone words. At one word
per cycle that takes 16,512 cycles, against the 21,250 cycles of a 4 kHz
symbol at 85 MHz, which leaves 4,738 cycles (22%) for configuration packets
and gaps. At 100 MHz the symbol has 25,000 cycles, and the margin only
grows. A partition takes a quarter of the words, one every 4 cycles at
most, and its pipeline accepts a new tone every 4 cycles, so it never limits
the rate. The workload run of the testbench measures both figures
(``symbol_cycles`` and ``symbol_tones``).

Latency
-------

Every word leaves exactly L = 20 cycles after it enters, against the 23 that
the line card's receive timeline reserves. The 20 cycles are shared out as
follows.

=================================================  =======  ==============
Section                                            Cycles   Level
=================================================  =======  ==============
input port register to spine centre                1        top
classification and sideband                        2        top
distribution register to partition input           1        top
partition input to own result                      11       partition
chain hop to the south neighbour                   1        partition
merge register                                     1        partition
merge register to the top's spine register         1        partition
spine register to output port register             1        top
output port register to the decoder's sample       1        top
total                                              20
=================================================  =======  ==============

So the top holds 4 cycles before the partition, the partition 14 (from its
``sp_in`` sample to the top's ``sp_out`` sample) and the top 2 after it.

A south partition's own result waits one cycle in a delay-match register, so
the north copies' results, which cross the column channel, arrive at the
merge in the same cycle. Three cycles of the allowed 23 stay unused, for
stages that timing closure may still need.

Partition pipeline
------------------

A tone reads its two coefficient words in consecutive cycles and writes them
back after the update. Rule 2 keeps two tones of one line at least 16 cycles
apart, so a line's SRAM is read twice in any 16 cycles at most. Write-backs
wait in a two-word buffer for cycles without a read, and a read of an
address with a buffered write takes the buffered data. The pipeline table of
the RTL is kept beside it in rtl/part/ric_part.sv.

SRAM read budget
----------------

The SRAM read binds the partition's timing, and with it the speed grade. At
the slow corner the SRAM gives read data 9.04 ns after its clock with run
036's clock slew and load at the pin (0.08 ns, 8 fF), and up to 9.29 ns at
the largest slew and load of its table (kit Liberty). With the 5% late
derate that is 9.50 to 9.75 ns. The capture register is a scan flop with a
setup of about 0.34 ns, and the setup uncertainty is 0.35 ns, so at run
036's slew and load a read whose SRAM is clocked with its registers needs
about 10.2 ns, more than the 10.000 ns period. A one-cycle read therefore
needs the SRAM clocked early. We place a capture register beside every
read-data pin, with at most a 2:1 select in front, and clock each SRAM
ahead of the registers around it.

In release 1.3.1 each SRAM is clocked 0.31 to 0.33 ns ahead of the mean of
its registers, and the read is the partition's worst path, +1.824 ns at
11.764 ns in run 036, which leaves +0.060 ns at 10.000 ns on the same
layout. The lead counts against the block's skew limit of 0.7 ns, of which
run 036 used 0.422 ns at the slow corner, so the lead can grow by about
0.25 ns. That brings the read to about +0.3 ns and puts the fastest
one-cycle read near 9.7 ns. A faster grade would need a two-cycle read.

The lead and its bounds are set in flow/part/settings.tcl
(``sram_clock_lead`` and ``sram_clock_lead_range``), and the flow checks
every SRAM against the bounds after the tree and on the routed layout.
Release 1.3.1 aimed at 0.30 ns within 0.2 to 0.4 ns. At 10.000 ns the
tree aims at 0.50 ns within 0.40 to 0.62 ns (runs/039), since the block's
skew comes out at the largest lead plus a few picoseconds.

The early clock also adds hold margin at the SRAM inputs, whose worst was
+0.028 ns at the fast corner in run 036. At the slow corner the SRAM's
data-input hold is 1.03 to 1.21 ns for fast data edges, and both the hold
and the read grow with the slew at the clock pin. The branch of the tree
that makes the lead therefore also bounds that slew, to 0.15 ns at the
slow corner (``sram_clock_slew_limit``).

Floorplan
---------

Partition. We draw the partition in R0 with its spine edge west and its chain
edge north. The SRAM is 784.48 um wide and 626.7 um tall with all signal pins
on its bottom edge, so we pack the four SRAMs into the four corners, flush
with the core boundary, with every pin edge facing a horizontal channel
across the middle: R0 at north-west, MY at north-east, MX at south-west and
R180 at south-east. This follows the packing of macros towards the corners
of the placement region in "Challenges and Solutions in Modern Circuit
Placement" (section "Generalized MP-Trees"), with each macro's orientation
chosen by its pin side rather than by wire forces as in its section "Macro
Orientation Determination", because all the SRAMs' signal pins lie on one
edge. The cell region is a cross. Its
horizontal channel opens on the spine edge, where the spine ports, the scan
ports and the clock tap sit, and its vertical arm between the west and east
pairs reaches the chain edge, where each ``ch_in`` bit sits beside its
``ch_out`` bit. The datapath sits at the crossing, where the four SRAMs'
64-bit buses meet, and the capture registers sit along each pin row.

The outline follows from the starting utilization of 56%: the standard-cell
area of the netlist as placed is 56% of the area left for standard cells,
the core less the SRAMs and their halos. The arm keeps the width that its
49 chain pin pairs set, so the outline's height carries the change.

From release 1.2 the netlist as placed has shared ties and spare groups. A
tie drives up to 8 constant pins within 40 um, in place of one tie per pin,
and spare groups of 12 cells stand on a 150 um grid. The tie count exists
only after placement, so it is taken from a trial placement at release
1.0's outline (``make trial``, runs/020-trial-ties-spares.rst), and the
derivation of the 1.2 outline is:

==========================================  =================================
Item                                        Value
==========================================  =================================
scan netlist, no ties or synthesis buffers  15,356 cells, 342,205 um2
ties (trial placement)                      761 x 7.26 um2 = 5,525 um2
spare groups (trial placement)              41 x 194.14 um2 = 7,960 um2
standard cells as placed                    355,690 um2
SRAM keep-out                               504,241 um2 each
core width                                  2 x 784.48 + 104.32 = 1673.28 um
core height                                 (4 x 504,241 + 355,690 / 0.56) /
                                            1673.28 = 1584.98 um, 420 rows
                                            (1587.60 um)
die                                         1675.20 x 1595.16 um
==========================================  =================================

Release 1.0 counted 4,443 ties and the synthesis buffers, which placement
removes, for 427 rows and a die of 1675.20 x 1621.62 um. Placement measures
the utilization again on the netlist right after the tie step (55.67% in
release 1.2), and the floorplan check holds it within 1% of 56%.

Top. The die is a rectangle with two columns of two partitions, mirrored
about a vertical spine that holds the top's logic. The east column holds
``u_part0`` (south, R0) and ``u_part1`` (north, MX), the west column
``u_part2`` (south, MY) and ``u_part3`` (north, R180). The two partitions of a
column are at most 30 um apart, and that channel holds only wires. Streams,
clock, reset and scan ports enter at the spine's south end. The spine is
as wide as the top's standard cells need at 50% utilization, with ties and
spare groups counted from the trial (572 and 44), which gives 176.16 um
and a die of 3528.48 x 3220.56 um in release 1.2, with column channels of
22.68 um.

Clock
-----

There is one clock, ``clk``. Mode ``func`` runs it at 10.000 ns, the 100 MHz
grade of release 2.0, and mode ``shift`` at 40 ns with ``scan_en`` high.
Release 1.3.1 is the 85 MHz grade at 11.764 ns, and it builds from its own
commit (ab1d7e4).

``clk`` enters at the spine's south end, and a trunk of three buffers takes
it up the spine to the root at the spine's centre. A scripted H-tree on
Metal5 and TopMetal1 runs from the root to one tap on each partition's spine
edge, at the channel mouth, with its buffers and wires placed by script so
that the four branches are equal by construction. The root drives a bar
across the spine's middle row, which drives one buffer at each spine edge,
and each edge buffer drives the tap buffers of its column. Each partition
builds its own tree from its tap, and the top's own registers hang off the
root, balanced to the partitions' mean insertion.

================================  ========  ===========================  ===========================
Item                              Target    Release 1.3.1 (run 036)      Release 2.0 (run 041)
================================  ========  ===========================  ===========================
insertion to any flop or SRAM     5.1 ns    2.667 ns slow, 1.173 fast    2.519 ns slow, 1.066 fast
four tap arrivals, both corners   60 ps     20 ps slow, 9 ps fast        2 ps slow, 2 ps fast
skew across the block             0.7 ns    0.422 ns slow, 0.201 fast    0.620 ns slow, 0.276 fast
================================  ========  ===========================  ===========================

The SRAMs' early clock counts against the block's skew. In both runs the
widest spread at the slow corner runs from an SRAM clock pin to a register,
so the skew limit is what bounds the lead (SRAM read budget). The upright
bars of the H-tree are drawn by ``flow/top/htree.tcl`` in gaps between the
spine's supply straps, so that both bars see the same neighbours (runs/040
gives the 20 ps of run 036 and its cause).

The chain hops join two partitions of one column, whose clock paths are
common only up to the column's edge buffer. In run 036 the clock leaves
that buffer 0.86 ns after the port at the slow corner (0.82 ns without the
late derate) and 0.37 ns at the fast corner. The tap buffer and the
partition's own tree belong to one end only, and 5% OCV on them counts
against the hop, late at one end and early at the other. A tree at the
5.1 ns insertion limit leaves each end about 4.3 ns of its own (5.1 ns less
about 0.8 ns of common path), which costs 2 x 0.05 x 4.3 = 0.43 ns of setup
margin. Run 036's tree, at 2.667 ns, leaves about 1.8 ns unshared and costs
about 0.18 ns. The setup budget of the hop takes the 0.43 ns of the limit
(Timing budgets).

For hold the partition's constraints give the chain inputs a minimum input
delay of -0.25 ns, so every copy carries its own hold buffers on those
inputs. That covers 5% OCV on up to 2.5 ns of unshared path at the fast
corner, where the whole insertion was 1.173 ns in run 036, and it does not
depend on the period.

Power
-----

Partitions carry their grid on Metal5 and TopMetal1, with Metal5 straps
across the SRAMs' Metal4 supply pins, and offer their supply pins on
TopMetal1. The top carries power on TopMetal2 and joins the partitions' pins
by a macro grid. The static IR limit of 3% per rail is shared as 2.0% inside a
partition and 1.0% in the top, since the drops of the two levels add. The grid
must stay within the technology LEF's DC current limits. Each rail in the
partition's arm meets two TopMetal1 straps of its net, so that no single via
stack carries a whole rail's current.

Most of the standard cells' switching is in their clock pins, so registers
that take a new value at most one cycle in four are clocked through a gate
of their own (``ric_clock_gate``). The gate's enable comes straight from a
register, such as a valid bit or a ring's slot pointer, because it is a
latch setup path that ends early in the tree. The exceptions are the
partition's input and chain word gates, whose enables are the valid ports.
The update's operand delay lines are rings of slots, each slot written one
cycle in N through its own gate and read in the cycle before it is written
again. The output words are gated around their valid and load zero after
each word, since the merges OR them. MAC accumulators and products work in
every cycle of a tone and stay on the free-running clock, as do the top's
port and output registers, which take a word in nearly every cycle. The
spare flops are clocked from each level's free-running clock and balanced
in its tree. Behind a gate that is closed in function, a spare flop would
feed the next scan input from an unclocked flop.

The SRAMs' accesses are a large part of the block's power. The typical
Liberty gives 122.4 pJ a read and 155.4 pJ a write, as the clock pin's
energy under conditions on ``A_MEN``, ``A_REN`` and ``A_WEN``. In run
036's workload activity each SRAM reads in 10.4% of the cycles and writes
in another 10.4% (``A_MEN`` is high 20.8% of the time), so its accesses take
0.104 x (122.4 + 155.4) = 28.9 pJ a cycle, which is 2.46 mW at 85 MHz and
2.89 mW at 100 MHz.

Sign-off's power check weighs each of those conditions as if the three pins
were independent. It puts a read at 0.208 x 0.104 x 0.896 = 1.9% of the
cycles instead of 10.4%, and a write the same, so it leaves out about
2.0 mW of every SRAM at 85 MHz, about 31 mW for the block. The RTL never
enables a read together with a write, nor either without ``A_MEN``, and an
assertion in the SRAM wrapper (``ric_sram``) holds that rule. Every enabled
edge is then exactly one read or one write. scripts/sram_power.py counts
them from the workload's activity, multiplies the counts by the Liberty's
energies and gives the difference to the check's own figure as the SRAM's
``power.macro_mw`` in each level's sign-off configuration, so that power,
static IR and the grid currents all include it.

The power goal of release 2.0 on the workload at the typical corner is
1.02 x 100/85 of release 1.3.1's corrected figure, which is measured on
1.3.1's own layouts with only the sign-off configuration changed. Power
scales with the clock, so the goal allows 2% more energy a tone for the
upsizing and buffering that the faster clock brings. Corrected on its own
layouts, 1.3.1 draws 94.263 mW (runs/037), so the goal is 113.1 mW, and the
release draws 109.11 mW (run 041).

Fill and density
----------------

The block is delivered filled, and the assembled block must pass every
density rule of the kit on its own, because three of these blocks cover
most of the line card chip. The 16 SRAMs cover 69.2% of the die (7.87 of
11.36 mm2) and 73.6% of a partition, and their LEF obstructs Metal1 to
Metal4. Over the macro's box the kit's SRAM layout carries 33.1% Activ and
37.7%, 39.1%, 42.3% and 48.5% on Metal1 to Metal4, and nothing above. Below
Metal5 every point that the SRAMs lack must therefore come from the other
3.49 mm2: the logic bands, the spine, the column channels, the SRAM halos
and the margins. For 35% over the die the rest must carry 39.4% Activ,
28.9% Metal1, 25.8% Metal2 and 18.5% Metal3. Metal5 and the top metals are
free over the SRAMs but for the grid straps.

Activ is the hard layer, since Activ fill may only go where no cell lies.
The row gaps therefore take decap cells in place of plain fill cells, placed
before detailed routing. Clipped to its box, ``sg13g2_decap_8`` is 42.1%
Activ against 28.8% for ``sg13g2_fill_8``, so an 8-site gap filled with a
``decap_8`` and a ``fill_1`` gains about 10 points. The decaps add about
30,000 um2 of Activ a partition and 29,000 um2 in the top (runs/045), and
0.067 mW of leakage. They also give the block decoupling, which it had
none of. The kit's notes warn that decaps can break rule M1.b; the trial
and the sign-off's decks found no marker.

The fill is drawn on each level's routed GDS by ``flow/common/fill_layout.py``
(``make fill-part``, ``make fill-top``), tile by tile, as plain shapes on
the kit's fill datatype in the level's own top cell. The partition fills
Metal1 to TopMetal1, Activ and GatPoly inside ``ric_part``, so every copy
carries the same fill. It keeps at least the signal distance inside the
outline, because the top's router may run a wire at minimum spacing from
the abstract's edge, where the partition can't see it. The top owns
TopMetal2, whose straps the partitions can't see, so it draws TopMetal2
fill over the whole die, partitions included, and every other layer in the
spine, the column channels and the margins. Activ and GatPoly fill go only
where no cell or SRAM lies and keep the kit's distances to the front-end
layers. The clock nets are found by tracing from ``clk`` in the routed
database (``flow/common/clock_shapes.tcl``), which takes in the H-tree's bars
and jogs, the tap nets and the SRAM clock branches.

Metal fill keeps a distance from every wire of its layer, and twice that
from clock wires. Density sets the signal distance before timing does. On
the 2.0 partition the densest Metal2 fill at 0.42, 0.70 and 1.00 um from
Metal2 gives 32.8%, 26.9% and 22.1% outside the SRAMs, against the 23.6%
that the block needs there, so Metal2's distance is at most about 0.8 um.
The distances chosen are the largest that leave the partition about two
points above the global minimum:

==========  ==============  =============  ===========================
Layer       Signal (um)     Clock (um)     Fill pieces
==========  ==============  =============  ===========================
Metal1      1.00            2.00           5 um squares, 0.42 um apart
Metal2      0.80            1.60           5 um squares, 0.42 um apart
Metal3      2.00            4.00           5 um squares, 0.42 um apart
Metal4      2.00            4.00           5 um squares, 0.42 um apart
Metal5      2.00            4.00           5 um squares, 1.5 um apart
TopMetal1   3.00            6.00           8 um squares, 4 um apart
TopMetal2   3.00            6.00           8 um squares, 4 um apart
==========  ==============  =============  ===========================

The sign-off extracts its database, which holds no GDS fill, and a probe
showed that it skips fill even where the database holds it (runs/044). The
fill's capacitance is therefore estimated by our own extraction with the
same rules, with each level's fill as grounded shapes, and flat timing, the
clock targets and the workload's power are run again on it (``make
check-flat-fill``, ``check-targets-fill``, ``power-fill``). Grounded fill
bounds the delay from above; for hold the unfilled figures remain the
bound.

The kit's global density rules are written for a chip. A partition can't
pass them alone, since it holds no TopMetal2 and its Activ reaches about
35% at best. The sign-off's density check is therefore on at the top and
off at the partition. ``make density-part`` reports the partition's density
by layer with the kit's deck, and ``make check-density`` judges the
assembled filled block by every rule of that deck, global and window.

Timing budgets
--------------

================  ============  ===============================================
Mode              Ports         Budget
================  ============  ===============================================
func              in_*          input delay 4.7 ns max, 0 ns min
func              out_*         output delay 5.3 ns max, 0 ns min
func              rst_n         asynchronous, set_max_delay 5.0 ns
shift             all ports     10 ns in and out
================  ============  ===============================================

Ports are driven by sg13g2_buf_4 and outputs see 40 fF. Every delay counts
from the mean clock arrival at the registers of its level, so only a
register's own offset from that mean counts against it. At 10.000 ns an
input register of the top has 10.000 - 4.7 - 0.35 = 4.95 ns from its port,
less the time by which its clock comes before the mean. An output register
has 10.000 - 5.3 - 0.35 = 4.35 ns to its port, less the time by which its
clock comes after the mean. The chip's delays don't scale with the period,
so these paths lose the whole 1.764 ns against the 6.71 and 6.11 ns of
release 1.3.1.

The partition's port budgets are fractions of the period, derived in
constraints/ric_part.sdc from the floorplan as one set that holds in all
four placements (doc/budgets.rst has every port). The outside share is the
port's input or output delay, and the copy keeps the rest of the cycle less
0.35 ns of uncertainty.

===============  =====  =============  =============
Ports            Share  Outside (ns)   Inside (ns)
===============  =====  =============  =============
spine inputs     50%    5.000          4.650
spine outputs    40%    4.000          5.650
chain ports      55%    5.500          4.150
===============  =====  =============  =============

A chain hop is the wiring of two copies across at most 30 um of channel,
plus the skew between them. Each copy keeps 4.15 ns, and
2 x 4.15 + 0.7 = 9.0 ns of the 9.65 ns that the hop has after uncertainty.
The 0.65 ns left must also cover the 0.43 ns that 5% OCV takes on the clock
paths that the two ends don't share (Clock), which leaves about 0.2 ns. An
even split of the cycle would not fit, since 2 x 4.65 + 0.7 = 10.0 ns.

Three clock gates take their enable straight from a partition input.
``u_in_data_gate`` and ``u_in_side_gate`` are enabled by ``sp_in_valid``
and ``u_chain_data_gate`` by ``ch_in_valid``, and placement puts each within
30 um of its port. A gate's clock arrives about 1.4 ns before the
registers' mean, so its latch setup ends that much earlier than a
register's. That leaves 10.000 - 5.0 - 0.35 - 1.4 = 3.25 ns inside for the
two spine gates and 10.000 - 5.5 - 0.35 - 1.4 = 2.75 ns for the chain gate,
for the input buffer, the wire and the latch. A gate beside its port needs
only a fraction of that. Run 029 read 3.1 to 4.1 ns of setup slack on these
paths at 11.764 ns, and with the period and the input delays scaled the
same layout would read about 2.3 to 3.2 ns. The same 1.4 ns is hold margin
at these gates, so the chain inputs' -0.25 ns minimum input delay needs no
padding there.

Sizes
-----

The estimates are 18,000 cells per partition and 10,000 in the top. NREF,
the number of references held per line, sizes the reference store and the
select and does not change throughput. It was to be set from the first synthesis to
come nearest those counts. The stream carries at most 8 references a symbol,
so settings above 8 only add slots that can never be filled, and NREF = 8 is
both the largest useful setting and the nearest to the estimate (runs/).
doc/interface.rst (Size) gives the cells as placed, 94,012 in the block in release 1.2.

Verification
------------

A Python model (model/ric_model.py) implements doc/interface.rst bit for bit
and writes the test vectors (tests/cases/). The testbench (tb/) checks every
output word and its latency against them, and checks the latency, the idle
output and the fall of residual ingress on its own. Its runs are listed in
tb/README.rst.
