Mutant survivors and the directed run
=====================================

The sign-off's mutant check (``--only mutants``, default draw) passed its bars
at both levels on commit f36d3c8, with survivors. Each survivor got a better
test in a new testbench run, ``directed`` (2,772 cycles), from commit e3a7565.

=====================================================  =========  ===================
Survivor                                               Before     After
=====================================================  =========  ===================
``hold13_ordinal_q[9]`` inverted (write-back ordinal)  survived   survived, equivalent
``forward_q`` reset value stuck at 0                   survived   caught
bit 2 of R inverted in the gain product                survived   caught
``odd_valid_q`` next value stuck at 1                  survived   survived, equivalent
``in_line == bank`` inverted in bank 3's read          survived   caught
``norm_next`` stuck at 1 in the reciprocal             survived   caught
``captured_forward_q`` stuck at 0 (partition draw)     survived   caught
=====================================================  =========  ===================

Top level after the change: 29 of 30 mutants and 19 of 20 control mutants
caught. Partition: 30 of 30 and 20 of 20.

Each case was first shown to catch its fault on a scratch copy of the RTL or
the model with the fault put in: the nine older runs passed there and only
``directed`` failed, for example at edge 1099 (I of 27 expected, 30 seen) with
bit 2 of R inverted.

The two that remain are equivalent:

* In the mutated netlist the inverted ordinal bit also feeds the register's
  hold path, so bit 9 toggles in every cycle that the register holds. It is
  read two and four cycles after its load, where the toggle restores the true
  value, and rule 1 keeps the next load four cycles away. A case that wrote
  ordinals n and n + 512 with different coefficients (8,600 cycles) did not
  catch it and was dropped.
* With ``odd_valid_q`` stuck at 1, idle cycles rewrite the last buffered odd
  word to its own address. Only the odd buffer writes odd addresses and each
  new word replaces the old one, so a forward returns what the SRAM holds.
  After reset the stale word lands only at or above the high-water mark,
  which reads as zero.

Coverage and gate-level runs were not part of this run.

Second draw, after the review fixes
-----------------------------------

The slicer and first-symbol changes (review items RP-1 and RP-2) moved the
draw. Two new survivors appeared and got cases in ``directed``, which grew to
3,604 cycles:

* the line select of slot 7 in one partition's reference store stuck, caught
  by a case with 8 references on every line and data tones whose nearest four
  start at slots 0 to 4;
* the rounding constant's bit 13 stuck at 0 in the partition, which matters
  only at a shift of 14, caught by a case at X + k = 27 with samples chosen so
  that truncation changes the next symbol's prediction.

After that the top caught 29 of 30 and 19 of 20 (the two equivalent survivors
above) and the partition 30 of 30 and 20 of 20. Coverage was 100% of lines
and 99.4% of branches at the top (the 2047 saturation of the data count is
not reached) and 100% of both in the partition. One top run ended in an error
("Text file busy" on a bench script under ``-j 6``); the same run repeated
passed.
