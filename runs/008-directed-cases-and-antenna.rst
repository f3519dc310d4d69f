Directed cases, extra rules and antennas
========================================

After run 007 the top's only uncovered branch was the data count held at
2047 (``rtl/top/ric_classify.sv:159``), and review item RP-8 had no test.
The ``directed`` run gained two cases (commit 355e20b), the top's deck
gained the kit's extra rules, and an own antenna check now reads the
assembled layout. The RTL and both layouts are unchanged (RTL freeze at
61b84ae).

Directed cases
--------------

Lines 0, 5, 10 and 15 carry one symbol of 2,056 data tones. From the 1,025th
on the tones pass with a surplus error, and the last eight must still pass,
because the count holds at 2047. A count that wrapped at 2048 would compute
them again at ordinals 0 to 7. A reference-only symbol followed, after a gap
with register reads, by a data-only symbol checks that the two form one
symbol (RP-8). The run grew from 3,604 to 37,264 cycles.

The case was seen to fail on a copy of ``ric_classify.sv`` whose count wraps:

.. code-block:: text

   edge 36976: expected valid 1 data 208e1120a010 (data tone 2088 line 0 bits 4 I 520 Q -495)
       seen valid 1 data f86b6d20a010 (data tone 2088 line 0 bits 4 I -122 Q -1171)
   ERROR: tb/ric_tb.sv:538: 20 checks failed in test directed
   BENCH FAIL

Coverage of the top rose from 159 to 160 of 160 branches, and stays at 479
of 479 lines. The partition stays at 100% of both.

Whole runs repeated
-------------------

Both whole runs were repeated on the new vectors, the partition's first:

========  =====================================  =========  ==============
Level     Command                                Time       Verdict
========  =====================================  =========  ==============
ric_part  ``signoff run signoff/ric_part.toml    19 min     SIGNOFF PASS,
          -j 8 --record``                                   28 checks
ric_top   ``signoff run signoff/ric_top.toml     23 min     SIGNOFF PASS,
          -D part_views=build/ric_part/views                30 checks
          -j 12 --record``
========  =====================================  =========  ==============

Every figure of ``runs/signoff.csv`` came out unchanged at both levels, and
the timing by mode and corner is that of run 007. The top's two mutant
survivors are the two argued equivalent in run 003; the partition had none.

Extra rules at the top
----------------------

Run 007 left the kit's extra rules out at the top. With the partition taken
as a checked black box, a trial with them (``--only drc``) passed in 18
minutes, so ``signoff/ric_top.toml`` now leaves the decks at their defaults.
The whole top run above included them: ``drc`` passed with no note of left
out rules. Density rules were not run (neither level has fill).

Antenna ratios across the partitions' edges
-------------------------------------------

``make check-antenna`` runs a stricter copy of the kit's antenna deck on the
flat assembled GDS (see ``checks/README.rst``). On the top it read 27.0
million GatPoly and 32.9 million Activ polygons and found no marker:

.. code-block:: text

   PASS layout read: 27000955 GatPoly and 32852395 Activ polygons
   PASS report: 31 rules
   PASS markers: 0 in 31 rules, top cell ric_top
   7 passed, 0 failed

Its failing case (one gate on a 400 um2 Metal1 plate, no diode) fails seven
rules (``Ant.b_Metal1`` to ``Ant.b_TopMetal2``). ``make checks-bad`` passed,
with every own check failing its bad case.
