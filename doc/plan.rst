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
and gaps. A partition takes a quarter of the words, one every 4 cycles at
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

The read path binds the partition's timing. At the slow corner the SRAM gives
read data 9.00 to 9.15 ns after its clock into 1 to 20 fF (kit Liberty),
9.45 to 9.61 ns with the 5% late derate. The period is 11.764 ns less
0.35 ns of setup uncertainty, and the scan flop's setup costs about 0.3 ns,
which leaves about 1.5 ns for the wire into the capture register and for
clock skew. We therefore place a capture register beside every read-data pin,
with at most a 2:1 select in front, and clock each SRAM 0.2 to 0.4 ns ahead
of the registers around it. The early clock adds to that margin and also
takes up part of the SRAM inputs' hold requirement of 0.85 to 1.05 ns.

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

There is one clock, ``clk``. Mode ``func`` runs it at 11.764 ns and mode
``shift`` at 40 ns with ``scan_en`` high. ``clk`` enters at the spine's south
end, and a buffered trunk takes it up the spine to the root at the spine's
centre. A scripted H-tree on Metal5 and TopMetal1 runs from the root to one
tap on each partition's spine edge, at the channel mouth, with its buffers and
wires placed by script so that the four branches are equal by construction.
Each partition builds its own tree from its tap, and the top's own registers
hang off the root, balanced to the partitions' mean insertion.

================================  ========  ==============
Item                              Target    First estimate
================================  ========  ==============
insertion to any flop or SRAM     5.1 ns    3.4 to 4.2 ns
four tap arrivals, both corners   60 ps     equal branches
skew across the block             0.7 ns    0.3 + 0.4 ns
================================  ========  ==============

The SRAMs' early clock counts against the block's skew, so the skew budget
is split as at most 0.4 ns of SRAM lead and at most 0.3 ns of spread among
the registers.

The chain hops join leaves of different H-tree arms, so most of their clock
path is not common to both ends, and 5% OCV takes about 0.25 ns of hold
margin there at the fast corner. The partition's constraints give the chain
inputs a minimum input delay that covers it, so every copy carries its own
hold buffers on those inputs.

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

Most of the block's switching is in its clock pins, so registers that take
a new value at most one cycle in four are clocked through a gate of their
own (``ric_clock_gate``). The gate's enable comes straight from a register,
such as a valid bit or a ring's slot pointer, because it is a latch setup
path that ends early in the tree. The exceptions are the partition's input
and chain word gates, whose enables are the valid ports. The update's
operand delay lines are rings of slots, each slot written one cycle in N
through its own gate and read in the cycle before it is written again. The
output words are gated around their valid and load zero after each word,
since the merges OR them. MAC accumulators and products work in every cycle
of a tone and stay on the free-running clock, as do the top's port and
output registers, which take a word in nearly every cycle. The spare flops
hang on one gate per level that opens only in shift.

Timing budgets
--------------

================  ============  ===============================================
Mode              Ports         Budget
================  ============  ===============================================
func              in_*          input delay 4.7 ns max, 0 ns min, from the mean
                                clock arrival
func              out_*         output delay 5.3 ns max, 0 ns min
func              rst_n         asynchronous, set_max_delay 5.0 ns
shift             all ports     10 ns in and out
================  ============  ===============================================

Ports are driven by sg13g2_buf_4 and outputs see 40 fF. The partition's port
budgets are derived in constraints/ric_part.sdc from the floorplan, as one set
that holds in all four placements.

Two partition inputs also enable clock gates: ``sp_in_valid`` those of the
input word and side band, ``ch_in_valid`` that of the chain word. A gate's
clock arrives about 1.4 ns before the registers' mean, so its latch setup
ends that much earlier than a register's. With 50% of the period outside
on the spine inputs and 55% on the chain inputs, that leaves about 4.1 ns
and 3.2 ns inside for the input buffer, the wire and the latch, which a gate
placed beside its port needs only a fraction of. The same 1.4 ns is hold
margin at these gates, so the chain inputs' -0.25 ns minimum input delay
needs no padding there. The layout reads 3.1 to 4.1 ns of setup slack on
these paths (runs/029).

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
