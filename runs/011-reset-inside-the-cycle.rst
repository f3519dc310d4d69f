011 Reset inside the cycle
==========================

Review item RP-3 had only the specification's word for a fall of ``rst_n``
at an arbitrary point of the cycle, because the testbench changed ``rst_n``
just after an edge. The new run ``reset_async`` (seed 1111, 5,206 cycles)
holds four resets of exactly the minimum length in mid-traffic. Each falls
while 13 to 15 cleaned tones and 4 to 6 register responses are inside the
pipeline, at 10%, 50% and 90% of the period and 20 ps before an edge, and
rises at 35%, 80%, 15% and 60%. The bench now takes a time within the cycle
for any change of ``rst_n`` from the case's ``meta.hex``.

On the edge after a fall the bench accepts the word due, idle or a bitwise
mixture of the two, and nothing else (no unknown bit, and no bit set that the
word due lacks). From the second edge the output must stay idle until words
accepted after the reset come out, and the first word accepted after the
rise must be the one sampled on edge k + 3: a write on edge k + 2 is
ignored and a read on edge k + 3 returns the register's reset value 0x0013.
The specification now states how a rise between edges counts, and that a
fall less than 5 ns before an edge (the bound on the paths from ``rst_n``)
may count from the edge after it.

=======================================  ==================================
Run                                      Result
=======================================  ==================================
``make sim TEST=reset_async``            BENCH PASS
``make sim-all`` (11 runs)               0 failed
sign-off bench, ric_part and ric_top     ``run/test=reset_async`` passes
sign-off gatesim, both levels            ``synth/test=reset_async`` and
                                         ``final/test=reset_async`` pass
                                         from three random starts and all
                                         ones
coverage, ric_part / ric_top             100% lines and branches / the same
mutants, ric_part / ric_top              30 of 30 and 20 of 20 / 29 of 30
                                         and 19 of 20, the two survivors of
                                         runs/003
=======================================  ==================================

The gatesim runs were made on the layouts of run 008. The run fails on
copies of the RTL that were made for the purpose and not committed: with a
one-stage synchronizer a word from the ignored edge k + 2 comes out, an
output register that ignores reset shows a valid word on edge j + 2, and one
that resets asynchronously to ones fails the mixture check on edge j + 1. A
copy that resets the output register asynchronously to zero passes
``reset_async``, as the rule allows an idle sample, and fails ``reset``.

Every simulation here is without delays, so the sample after a fall always
shows the word due and never a mixture. The late-fall case of the
specification (a fall within 5 ns of an edge reaching the registers after
it) cannot be shown by these runs either.
