039 SRAM clock lead and slew at 10 ns
=====================================

Commit 011a88c, built on top of run 038's build (the partition from its
tree onward, then the top) with ``make route-part views-part``, ``make
route-top views-top`` and ``make check-targets``, 1 min 54 s in all.

The SRAM read is the partition's only path near zero at 10 ns (+0.054 ns
in run 038). It gains one for one from an earlier SRAM clock, and the
block's skew limit bounds the lead. In run 038 the widest spread at the slow
corner ran from an SRAM clock pin (1.899 ns) to a capture register of
another copy's SRAM (2.292 ns), and it came out at the largest routed lead
(0.394 ns) plus about 0 ns. The skew is therefore the largest lead plus the
few picoseconds between the registers' mean and the latest register.

The lead now aims at 0.50 ns within 0.40 to 0.62 ns, and the top of the
range leaves 0.08 ns under the 0.7 ns limit. The aim sits below the middle,
because routing added 0.04 to 0.07 ns to the estimate after the tree at
this period. The branch that makes the lead also skips any pin buffer that
leaves more than 0.15 ns of slew at the SRAM clock pin at the slow corner,
and the flow checks that slew after the tree and on the routed partition
(``sram_clock_slew``). 0.15 ns lies between two columns of the SRAM's read
table, and the read grows by about 0.03 ns from 0.06 to 0.15 ns of slew.

======================================  =========================  =========================
Figure                                  run 038 (lead 0.30)        lead 0.50
======================================  =========================  =========================
source of the SRAM clock branches       level 3 of the tree        level 2 of the tree
pin buffers                             4 ``dlygate4sd1_1``        4 ``buf_4``
lead after the tree (estimate)          0.288 to 0.324 ns          0.515 to 0.535 ns
lead after routing, slow                0.332 to 0.394 ns          0.540 to 0.584 ns
SRAM clock slew, slow                   0.078 to 0.095 ns          0.053 to 0.055 ns
SRAM clock slew, fast                   0.031 to 0.037 ns          0.023 to 0.024 ns
partition setup, slow                   +0.054 ns                  +0.264 ns
partition hold, fast                    +0.052 ns                  +0.052 ns
``A_DIN[0]`` hold, fast (four SRAMs)    +0.12 to +0.19 ns          +0.09 to +0.24 ns
partition hold cells                    1.64%                      1.16%
skew, slow / fast                       0.393 / 0.184 ns           0.613 / 0.281 ns
insertion, slow / fast                  2.406 / 1.104 ns           2.485 / 1.119 ns
tap spread, slow / fast                 3 / 2 ps                   14 / 7 ps
top setup / hold                        +1.729 / +0.101 ns         +1.518 / +0.100 ns
global-route overflow, part / top       4 / not kept               4 / 9 tracks
======================================  =========================  =========================

The SRAM read is still the partition's worst class at +0.264 ns. The next
are the prediction's products (+1.266 ns), the accumulators (+1.303 ns) and
the update's sums (+1.588 ns), and in the top the port paths (+1.518 ns)
and the divider (+2.027 ns). The worst hold is at an SRAM data input
(``g_bank[2]`` ``A_DIN[34]``, +0.052 ns), the same class as in release
1.3.1 (+0.028 ns).

The new slew check was seen to fail once: the routed partition's
``6_timing`` stage run from a copy of the flow with the limit set to 0.05 ns
printed ``FAIL sram_clock_slew 0.055 0.053 0.055 0.053 ns, at most 0.05``.

The tap spread went from 3 to 14 ps between these two builds, although
neither changed the top's tree. Its cause is in runs/040.
