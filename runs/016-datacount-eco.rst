016 DATACOUNT by ECO on the routed top
======================================

Release 1.1 adds the read-only register DATACOUNT (address 0x6) to
``ric_top``. The top's layout is release 1.0's, changed by a scripted ECO;
there was no new place and route of the top, and ``ric_part`` was not
touched. The runs below were made on the main build folder while the ECO
was written; the release run (017) repeats them from a clean checkout.

Start and change
----------------

``make release-1.0`` takes the files of ea37d7c out of git into
``build/release-1.0/src`` and builds them with the 1.0 flow and its own build
folder, in 1 min 36 s. Its routed top is the start. The 1.1 partition built
from the current tree equals the 1.0 one file for file (netlists, DEF, GDS,
LEF, Liberty, SDC, and the SPEF apart from its date line), and the top's LEF
is unchanged (``make compare-release-1.0``).

The RTL change carries the packet line's data count in the classify
register's 10-bit count field for address 0x6, and its eleventh bit in the
register's pass bit, which packets leave unused. The read returns 0 while
the line's ``seen`` bit is clear. No flop is added.

The patch is ``flow/top/eco/datacount.patch``, 53 cells and 22 moved pins:

======================================  =====  =================================
Group                                   Cells  Cells used
======================================  =====  =================================
packet to address 0x6 (classify)        4      nor2, and2, two and4
seen gating of the data count           13     two buf_2, 10 nor2, 1 nor2b
count field and pass bit, new D inputs  11     mux2 before 10 count flops and
                                               the pass flop
read of address 0x6 (line registers)    25     nor2, two and3, 11 buf_4 beside
                                               the count field, 11 a21o before
                                               the response's first stage
======================================  =====  =================================

The count and the seen bit of the packet's line are already formed in the
classify stage, for the stream rules. ``derive_patch.py`` finds those nets
by simulating the start's netlist on 4,096 random patterns, from every
register, port and partition output, and takes the net that equals the
selection of the line's registers, or its complement. Each of the 12
signals was found on exactly one net, every one as a complement. ``make`` checks
that the committed patch equals a fresh derivation.

Flow
----

======================  ======================================================
Stage                   What it does
======================  ======================================================
``1_patch``             the patch's cells on filler sites, its nets routed
``2_hold``              hold on the patch's extraction at both corners, and a
                        patch of one delay cell at each endpoint under the
                        routed margin of 0.1 ns
``3_hold``              that patch, placed and routed the same way
``7_finish`` (the top)  final database, netlist and the H-tree wire check
======================  ======================================================

``place_patch.py`` puts each cell on a run of abutting filler cells. A cell
that drives a moved pin goes next to that register, so the old driver keeps
its wire, and any other next to its inputs' drivers. A site is taken only
where no other net has wiring on Metal1 or a Via1 inside the cell, or on
Metal2 or a Via2 over its pins. ``apply_patch.tcl`` holds every other routed
net special while the router runs and checks that no cell of the start moved.

Results
-------

From ``build/ric_top/eco/eco.rpt`` (``make eco-report``) and sign-off's
``frozen``:

======  ======  ==========  ============  ============  ========  ==========
Stage   Added   By router   Fillers out   Nets changed  Rerouted  Outside
======  ======  ==========  ============  ============  ========  ==========
patch   53      0           92            108           108       0
hold    7       0           15            14            14        0
======  ======  ==========  ============  ============  ========  ==========

::

    PASS  frozen       6 of 6 items passed
    cells_added 60, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 122
    PASS  equiv        6 of 6 items passed, 22 s
    PASS  rtl          7 of 7 items passed, 51 s
            note: not a full proof: 17 of 10460 compare points rest on 20000 random cycles
            (u_classify.class_power[10], ...)

The ``[frozen]`` section keeps ports, pins, pin order, outline, placement
and clock tree against the start DEF and lists no exception. Filler cells
are not counted as cells. ``equiv`` compares with the resynthesized 1.1 RTL.

Flow timing of the final top (``report_routed``), start against ECO, in ns:

======  ======  ===============  ===============
Mode    Corner  Setup WNS        Hold WNS
======  ======  ===============  ===============
func    slow    +1.754 / +1.754  +0.312 / +0.322
func    fast    +4.645 / +4.645  +0.101 / +0.100
shift   slow    +4.616 / +4.616  +0.312 / +0.322
shift   fast    +4.850 / +4.850  +0.101 / +0.100
======  ======  ===============  ===============

The setup WNS sits in the reciprocal, which the ECO does not touch. On the
rewired data pins the worst setup slack is +2.852 ns (func, slow) and the
worst hold +0.381 ns (fast). The seven delay cells went on scan paths
(``SCD`` pins) whose hold read 0.092 to 0.099 ns in the hold stage's
two-corner session, against 0.101 ns or more in the start's final reports.

Failures on the way
-------------------

* The router rewired neighbouring nets. With the cells on the first filler
  sites near the centre of their nets, 43 nets outside the patch changed,
  among them six clock nets; with sites clear of other wiring, 15 did, one
  clock leaf net among them, and scan hold nearby fell by up to 5 ps. Holding every
  other routed net special while the router ran left only the patch's nets
  rerouted. A second full route over that result, tried once, found no
  violation.
* Placing a cell at the centre of all pins of its nets put the read gates
  far from their registers, behind the response register's old driver: a
  wire of 0.21 pF with a 3.09 ns slew and +1.253 ns of setup. Cells now go
  beside the register whose pin they take over, and the top's setup WNS is
  unchanged.
* The first patch matched data count bit 9 to a net of the increment logic
  that differs from it only when the nine bits below are all ones, one
  pattern in 512 at even odds, and 512 such patterns all agreed. Sign-off's
  ``equiv`` and ``rtl`` both failed ``u_classify.class_count[9]``. The
  patterns now come in eight blocks with a probability of a one from 0.02 to
  0.98, and bit 9 maps to the selection's own output.
* The first release run failed sign-off's ``electrical`` check at the top.
  The seen buffer and both address selects drove 10 or 11 pins, against
  Liberty's fanout limit of 8, and two count-field registers reached 323 fF
  against 300 fF, now that their Q nets also ran along the spine to the
  response's first stage.
  Each wide net now has two drivers, and each count bit reaches its read
  gate through a ``buf_4`` beside its register, which took the patch from
  39 to 53 cells. ``electrical``, ``slack``, ``equiv``, ``frozen`` and
  ``clocks`` then passed.
* With the eleventh bit in bit 0 of the power term, synthesis restructured
  the squaring adder, and ``equiv`` left 14 bits of ``class_power``
  undecided. The bit moved to the pass bit, whose logic is small, and
  ``equiv`` then took 22 s.

Extra mutant draw at the top (seed 11)
--------------------------------------

A further draw of the top's mutants (``signoff run signoff/ric_top.toml
--only mutants --seed 11 -j 3``) passed both bars but left two survivors in
partition code. One needed a better test, which now sits at the end of the
``directed`` run. The other cannot be seen at the block's ports in the
testbench's simulation.

======  =======================================  ================================  ========  ===========
Number  Mutation                                 Instance                          Before    After
======  =======================================  ================================  ========  ===========
11      CLK pin of a store slot gate inverted    ``u_part2.u_store.g_line[1]``,    survived  survived,
                                                 slot 1 (line 6)                             not visible
94      ``odd_valid_q`` inverted in ``access``   ``u_part1.g_bank[0]`` (line 1)    survived  caught
======  =======================================  ================================  ========  ===========

Odd word written late (survivor 94)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the mutation the bank computes ``access = read | write_even |
~odd_valid_q``. A buffered odd word then gets no port cycle in the first
idle cycle, although ``odd_valid_q`` still falls there because no read holds
it. The word is written only in the next idle cycle, when the inverted term
is high and ``odd_word_q`` still holds it. In between it is neither in the
SRAM nor forwarded, since forwarding needs ``odd_valid_q``.

We count cycles from edge m, on which tone A of a line enters the
partition's input register. A reads its even word in cycle m and its odd
word in m + 1, writes its even word in m + 14 and loads the odd buffer in
m + 16, so ``odd_valid_q`` is high from m + 17. The next tone of the line,
B, can come from m + 16 on (rule 2). If B enters at m + 16 or m + 17, its odd
read falls in m + 17 or m + 18 while ``odd_valid_q`` is still high, and the
forward works with or without the mutation. If B enters at m + 19 or later,
the mutant writes A's word in m + 18, two edges before B's odd read reaches
the SRAM. Only B at m + 18 shows the fault: cycle m + 17 is the one idle
cycle, the mutant lets it pass without a write, and B's odd read in m + 19
gets the SRAM's older word. The late write lands in m + 20.

B must read A's ordinal to see this, so B is a one-tone data-only symbol at
ordinal 0, like the forwarding case of ``directed``. It has no references, so
its own output is its input, but its update adds zero and it writes back what
it read. The mutant thus puts the older w2 and w3 back into the SRAM, and the
next symbol's tone at ordinal 0 predicts with them. That tone carries its own
prediction as its sample, so the change shows in full.

The new case repeats the forwarding case at the end of ``directed``, with B
18 cycles after A on all 16 lines. The run grew from 37,264 to 37,600 cycles.
Its first 37,256 cycles are unchanged, and no other run's vectors changed
(``make vectors`` rewrote only ``tests/cases/directed/``). On line 1, A
enters at edge 37449, B at 37467 and the reading tone at 37561.

We first ran ``directed`` in the four-state simulator on a copy of the RTL
with the mutation put into every bank. It failed on all 16 lines, at the
first reading tone:

::

    edge 37580: expected valid 1 data 000000019008 (data tone 100 line 0 bits 2 I 0 Q 0)
        seen valid 1 data be60a7019008 (data tone 100 line 0 bits 2 I -1050 Q 167)
        input at edge 37560: data tone 100 line 0 bits 2 I -558 Q -142
    ERROR: tb/ric_tb.sv:663: 16 checks failed in test directed
    BENCH FAIL

The same run on an unchanged copy passed. Sign-off's own build of mutant 94
alone, repeated with ``+signoff_mutant=94 +test=directed``, failed on line 1:

::

    edge 37581: expected valid 1 data 000000019050 (data tone 100 line 1 bits 4 I 0 Q 0)
        seen valid 1 data 08f078019050 (data tone 100 line 1 bits 4 I 143 Q 120)
    BENCH FAIL

Store gate clocked on the falling edge (survivor 11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock gate's latch is open while its CLK pin is low, and GCLK is CLK
AND the latched enable. With CLK inverted, the latch is open while ``clk``
is high and closes at the falling edge, where GCLK rises. The slot register
therefore loads at the falling edge in the middle of the cycle, not at the
next rising edge.

Let a reference of the line enter the partition's input register on edge m.
``store_hit`` and the slot's enable are high in cycle m, and the slot loads
``word_tone``, ``word_i`` and ``word_q`` from the input register. The
correct gate loads them on edge m + 1. The mutant loads them at the falling
edge at m + T/2. The input register does not change between edge m and edge
m + 1, so the mutant loads the same values. From edge m + 1 on the two agree,
and they differ only in the second half of cycle m.

A difference can therefore reach the ports only if a register samples that
slot on edge m + 1. Two registers read the store:

* ``operand_slot_q`` takes the nearest-slot count from ``tone_q`` of
  ``select_line`` when ``compute_pipe[2]`` is high. That needs a data tone
  of the same partition in the input register on edge m - 2, and rule 1
  never lets both words into the partition.
* ``ref_i`` and ``ref_q`` take ``sample_q`` of ``operand_line`` while
  ``compute_pipe[6:3]`` is not zero, for a data tone that entered on edge
  m - 3 to m - 6. Rule 1 excludes m - 3. A tone on m - 4 to m - 6 belongs to
  another line, because rule 2 keeps a line's words 16 edges apart, and
  ``operand_line`` then selects that other line's slots.

Dropped words and packets never enter a partition, and reset clears
``compute_pipe`` before any new word can arrive, so no input stream at all
puts a read of a slot into the cycle in which it is written. The slot
registers have no reset and no other reader. In zero-delay simulation, two-
or four-state, the mutant therefore gives the same outputs on every edge. We
checked this on a copy of the RTL with all 128 store gates of the four
partitions clocked by ``~clk``: all 12 runs passed in the four-state
simulator, and the sign-off's build of mutant 11 alone passed ``directed``
with the new case.

A zero-delay gate-level run would not show it either, for the same reason.
A gate-level run with delays should also pass, since the slot's data comes
straight from the input register and has half a cycle. What would show it is
the netlist's structure. Static timing would see the slot's flops on the
falling edge, and a scan shift through a chain where such a flop follows a
rising-edge flop would lose one bit. Neither was run, since the mutant exists
only in the mutated RTL.

Runs
~~~~

==============================================  =================  =================
Draw                                            Before             After
==============================================  =================  =================
top, seed 11, all mutants (bar 85%)             29 of 30, 96.667%  29 of 30, 96.667%
top, seed 11, control (bar 70%)                 19 of 20, 95%      20 of 20, 100%
top, default draw, all mutants (bar 85%)        not run            29 of 30, 96.667%
top, default draw, control (bar 70%)            not run            19 of 20, 95%
partition, default draw, all mutants (bar 85%)  not run            30 of 30, 100%
partition, default draw, control (bar 70%)      not run            20 of 20, 100%
==============================================  =================  =================

Each draw ran with ``--only mutants -j 3`` and its own output folder. The
seed 11 draw set aside mutants 7 and 13 by the sign-off's rule (a RAM's idle
pins, unused reads or scan mode) and proved one control mutant equivalent.
After the change it reported:

::

    PASS  mutants      2 of 2 items passed, 134 s
            note: survivor 11 (all): rtl/common/ric_clock_gate.sv:9: u_part0.u_store.g_line[0].g_slot[0].u_gate.clk inverted at pin CLK of u_part2.u_store.g_line[1].g_slot[1].u_gate.u_cell

The default draw at the top keeps the two survivors that run 003 showed to be
equivalent, ``hold13_ordinal_q[9]`` inverted and the next value of
``odd_valid_q`` stuck at 1 (now drawn in ``u_part1.g_bank[1]``). The
partition's default draw caught every mutant. It proved one mutant of the
whole draw equivalent and set one aside in each group.

``make vectors-check model-check`` passed (83 model tests) and ``make
sim-all`` passed all 12 runs. Coverage, gate-level runs and the rest of the
sign-off were not run for this change.

Not done or left open
---------------------

* The read of an idle line right after reset is X without the seen gating
  only in four-state simulation. Sign-off's bench, in two-state simulation,
  passes a copy without the gating, because the clock gates are open during
  reset and clear the count through the datapath. ``make sim-all``, which CI
  now runs, fails that copy.
* ``make equivalence`` proves the partition only. The ECO'd top is proved by
  sign-off's ``equiv``; the equivalence checker was not run on it.
* Extraction of the patched layout moved the hold slack of untouched scan
  paths by up to 6 ps, next to the new wires.
