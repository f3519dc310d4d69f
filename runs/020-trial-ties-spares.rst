020 Trial placement with shared ties and spares
===============================================

Release 1.2 shares the tie cells and adds spare groups, and its outline is
derived again at 56% with both in the standard-cell area. The tie count
exists only after placement, so we placed both levels once at release 1.0's
outline with the new tie step and spare grid, and took the counts from
there. The trial is ``make trial``, which runs the flow in
``build/trial/`` with the partition's core height held at 1614.06 um and the
top's spine at 181.44 um, through global route at both levels. The figures
below come from a trial run of the flow of commit aea5dbd. The tie counts
in the settings only change the printed derivation, not the trial's
layout.

Tie count
---------

``flow/common/ties.tcl`` runs after the scan stitch, once on the global
placement and once more on the legal places. It takes every constant pin,
forms clusters of at most 8 around free sites within 30 um, and checks 40
um later on the layout.

=====================  ==========  =========  ==========
Level                  Constant    Ties,      Ties,
                       pins        1.0        trial
=====================  ==========  =========  ==========
partition, tie low     1,519       576        242
partition, tie high    3,908       3,867      519
top, tie low           1,012       0          132
top, tie high          3,320       3,276      440
=====================  ==========  =========  ==========

The partition's 761 ties include 239 at the SRAM pin rows, against the
plan's estimate of about 180: only pins within about 15 um along the edge
can share a tie, since the tie stands above the halo. The constant pins now
include the spares' inputs, which is why tie-low pins rose from 576 to
1,519. The top's count of 572 comes after its clock stage, where the tie
step runs a third time (see below). The spare grid gave 41 groups in the
partition (farthest site 144.1 um from a group) and 44 in the top (131.6
um), none added to fill a gap.

Derivation
----------

With 761 ties and 41 spare groups (flow/part/settings.tcl), the partition's
standard cells as placed come to 342,205 + 5,525 + 7,960 = 355,690 um2, and
the core height to (4 x 504,241 + 355,690 / 0.56) / 1673.28 = 1584.98 um,
420 rows. That is 7 rows (26.46 um) fewer than 1.0, a die of 1675.20 x
1595.16 um. The scan netlist's figure leaves out the synthesis buffers too,
because placement removes them before the tie step. At the trial's outline
the netlist after the tie step measured 356,188 um2, 52.09%, and at the new
outline the flow measures 55.67% (356,051 um2).

The top's spine follows from its own cells at 50%, with 572 ties and 44
groups: 176.16 um, a die of 3528.48 x 3220.56 um, and 22.68 um column
channels.

Global route
------------

===============  ==========================  =========================  ============
Run              Overflow (tracks / edges)   Tightest area              Setup (ns)
===============  ==========================  =========================  ============
partition, 1.0   97 / n/a (run 014)          n/a                        n/a
partition,       155 / 145                   101% at (806, 461) um      +0.440
trial
top, trial       1,820 / 1,698               103% at (1800, 965) um     +0.463
===============  ==========================  =========================  ============

The overflow is counted against the reduced capacity that the flow sets
(0.65 on Metal2), and every edge has free tracks. The partition's worst
path at global route runs from ``u_update.gain_q_q[1]`` to
``u_update.biased_im_q[25]``, the LMS update's product, as in 1.0. The top's
worst path is the bounded ``rst_n`` input (+4.19 ns), and its register paths
have more margin.

The first try at the 1.2 outline, with the partition's placement density at
0.66, overflowed by 356 tracks on 317 edges, all of them in the north half
of the arm (x = 785 to 886 um, y = 958 to 1238 um), on Metal2 (294) and
Metal4 (61). The nets there are the registers that carry the tone word down the
partition's pipeline (``hold1_q``, ``hold5_q``, ``hold9_q``) and the clean
stage's error terms, which run up the arm. Routability-driven placement
made it worse (400 tracks) and moved the SRAM clock lead out of its window,
so it was dropped. A placement density of 0.62 spread the crossing's cells
over more of the channel and gave 229 tracks, with setup at global route up
from +0.355 to +0.533 ns. The detailed router finished without a violation
on that and on every later partition layout.

Ties after the clock tree
-------------------------

On the first full run, the top's final layout had 48 pins up to 57.2 um
from their ties. The clock stage had moved the spine's cells: its delay
cells and repairs shift them by up to 30 um in the crowded spine, and
``optimize_mirroring`` after the second tie pass had flipped flops, which
moves a pin by up to a flop's width. The tie pass now runs after
``optimize_mirroring``, and the top's clock stage shares the ties once more
after its repairs. The farthest load is then 34.3 um in the partition and
30.0 um in the top on the final layouts (``make check-floorplan-final``).

Not checked
-----------

The trial was not routed in detail. Its timing is the global route's
estimate, before any repair.
