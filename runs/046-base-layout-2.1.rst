046 The 2.1 base layout and its sign-off
========================================

The base layout of release 2.1 is that of 2.0 with decap cells in the row
gaps of both levels (commit 42c3842, runs/045). The netlists, floorplan,
tree and routes are those of 2.0: the routed DEFs differ only in the fill
cells' masters. Both levels were signed off as whole recorded runs on the
filled GDS of commit 7382d58 (the fill of runs/047), and the own checks ran
on the same build::

    make signoff-part SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8
    make signoff-top SIGNOFF_FLAGS=--record TOP_SIGNOFF_JOBS=8
    make -k -j2 checks

Both ended in SIGNOFF PASS: the partition with 29 checks in 22 min 1 s,
the top with 30 in 55 min 57 s, whose ``drc`` took 3,350 s with the extra
rules and the density deck. The figures went to ``runs/signoff.csv``
(commit e1688e8). The last lines::

    SIGNOFF PASS ric_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ric_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=================================  ===================  ======================
Figure                             2.0 (run 041)        2.1 base (this run)
=================================  ===================  ======================
setup WNS, partition / top         +0.225 / +1.684 ns   +0.225 / +1.684 ns
hold WNS, partition / top          +0.056 / +0.101 ns   +0.056 / +0.101 ns
flat setup / hold                  +0.225 / +0.056 ns   +0.225 / +0.056 ns
power, partition / block           25.394 / 109.111 mW  25.408 / 109.178 mW
static IR, partition / top         0.059 / 0.194%       0.064 / 0.197%
worst grid element, partition      50.4% (VSS Via1)     49.4% (VSS Via1)
worst grid element, top            71.4% (VDD Via1-4)   74.6% (VDD Via1-4)
insertion, slow / fast             2.519 / 1.066 ns     2.519 / 1.066 ns
tap spread, slow / fast            2 / 2 ps             2 / 2 ps
skew, slow / fast                  0.620 / 0.276 ns     0.620 / 0.276 ns
hold buffers, block                1.13%                1.13%
starting utilization, partition    56.95%               56.95%
overflow, partition / top          4 / 1 tracks         4 / 1 tracks
DRC markers, extra rules included  0 / 0                0 / 0
=================================  ===================  ======================

Power rises by 0.067 mW, the decaps' leakage (13.4 uW a partition and
13.3 uW in the top at the typical corner). The decaps count as fill, not as
logic, so the starting utilization and the cell area of the sign-off's
``placement`` stay those of 2.0.

The top's worst grid element is the same via stack under the port input
buffers in the spine's bottom row (1720.86, 7.56 um), now at 74.6% of its
DC limit against 71.4% in 2.0, 0.4 points under the 75% goal. The static
drop there rises from 0.194% to 0.197%. The decaps' wide Metal1 joins the
rails of neighbouring rows at each decap and changes how the bottom row's
current divides between its via stacks; the cause was not examined further.
The partition's worst element fell from 50.4% to 49.4%.

The sign-off's density check ran at the top on the assembled filled GDS
and counted the partitions' own shapes: its figures (Activ 36.42%, Metal2
37.13%, TopMetal2 41.90%) equal those of ``make check-density`` on the same
file (runs/047), and no rule has a marker. The check therefore stays on at
the top. At the partition it is off, because a partition alone can't meet
TM2.c.
