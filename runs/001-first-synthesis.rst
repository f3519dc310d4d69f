First synthesis and NREF
========================

Commit 32f25ed (RTL), synthesized by ``make synth`` at the slow corner
(1.08 V, 125 C) with registers kept by name, before scan. Cells are counted
as sign-off counts them, buffers and ties aside.

=========  =============  ===========  ==========  =======================
Level      Logic cells    All cells    Registers   Cell area (no SRAMs)
=========  =============  ===========  ==========  =======================
ric_part   15,467         16,192       3,606       296,941 um2
ric_top    7,986          8,256        3,277       209,017 um2
=========  =============  ===========  ==========  =======================

The estimates are 18,000 cells a partition and 10,000 in the top, so both
levels came out smaller, the partition by 14% and the top by 20%.

NREF sizes only the partition's reference store and select. The stream
carries at most 8 references a symbol, and the interface passes every
reference beyond the eighth as a surplus error, so slots 9 to 12 could never
be filled. With NREF above 8 those slots would still be built in the hardened
partition, because it cannot know what the top will never send, and cells
that can never hold data serve no function. NREF = 8 is therefore the
largest setting that serves the function and the nearest to 18,000 cells, and
it stays. The counts above are at NREF = 8, so the count after the choice is
the same as the first.

The top's count does not depend on NREF. Its difference from the estimate is
left as it is, since function is never padded to reach a size.
