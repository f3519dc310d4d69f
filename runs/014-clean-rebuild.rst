014 Clean rebuild
=================

Every figure of the README comes from one run of ``make signoff`` on a clean
clone of commit 109e3e3, with an empty build folder and an empty ``HOME``::

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=11 TOP_SIGNOFF_JOBS=11

It synthesized and laid out both levels to GDS, wrote both levels' views,
ran the whole sign-off of each level in both modes with ``--record`` and then
``make -k checks``, in 54 min 49 s, and exited 0. ``runs/signoff.csv`` is
that run's record.

Two earlier clean runs did not stand. The first (commit 6920796) was stopped
in the top's sign-off, because the top's flow of that commit repaired hold
to 0.2 ns on the global routes and would have taken 3,053 hold cells, 10.3%
of the top's cell area against the 10% target. The second (commit 719d17e,
with the routed hold stage of the top in its place) passed both sign-offs,
and flat timing failed output hold at ``out_data`` by 77 ps at the fast
corner. The spine's balance had kept none of its cells (each overshot the
target), so the spine's registers ran 0.37 ns ahead of the partitions' mean,
and flat timing counts the output budgets from the mean of all 17,721
registers. Finer balance steps fixed that (commit e3545c0).

::

    SIGNOFF PASS ric_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ric_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS hold func fast: WNS 0.010 ns, TNS 0.000 ns (propagated clocks, parasitics extracted, ...)
    feed points: the committed files equal a fresh run on the routed layouts

Sign-off timing, WNS in ns at 5% OCV, TNS 0 everywhere. Setup is the worst
of register and output setup, and the top's ``rst_n`` recovery is apart:

========  =====  ===============  ===============  ===============
Level     Mode   Slow             Typical          Fast
                 setup / hold     setup / hold     setup / hold
========  =====  ===============  ===============  ===============
ric_part  func   +1.716 / +0.189  +3.835 / +0.119  +4.236 / +0.052
ric_part  shift  +15.815 / +0.189 +16.541 / +0.119 +16.942 / +0.052
ric_top   func   +1.756 / +0.313  +3.927 / +0.182  +4.715 / +0.101
ric_top   shift  +26.030 / +0.313 +27.463 / +0.182 +28.251 / +0.101
========  =====  ===============  ===============  ===============

The top's recovery on ``rst_n`` is +4.616 ns (slow) and +4.850 ns (fast).
Flat timing of both levels on the sign-off's extraction gives setup +1.716
(slow) and +4.740 ns (fast) and hold +0.188 and +0.010 ns in ``func``, and
the same hold in ``shift``.

Own checks, all passing:

=============================  ==================================================
Check                          Result
=============================  ==================================================
scan shift                     4 and 18 chains, 3,607 and 17,705 flops
reset from unknowns            19 passed, no control output unknown from edge 4
flat timing                    8 passed (above)
targets                        utilization 55.82%, channels 22.68 um without
                               cells, hold cells 2.00% / 1.00% / 1.84%
                               (partition / top / block), insertion 2.596 ns
                               slow and 1.128 ns fast, tap spread 5 ps and
                               2 ps, skew 0.333 ns and 0.179 ns
grid currents                  worst via stack 68.3% partition, 33.0% top
antenna, assembled GDS         0 markers in 31 rules
cells as placed                23,637 a partition, 13,776 top, 108,324 block
boundary slack of the copies   112 passed (doc/budgets.rst)
feed points                    committed files equal to a fresh run
=============================  ==================================================

Static IR with the feed points of run 009: 0.082% (VDD) and 0.078% (VSS) in
the partition, 0.108% and 0.116% at the top. The top's drop rose from the
0.064% of run 009 with the top's rebuilt tree and repairs, and its worst
point is a clock leaf buffer in the spine. Power on the workload at the
typical corner is 16.6 mW a partition and 72.5 mW for the block.

Cells as placed, from ``make cell-count``:

=======================  ========  =======  =======================
Class                    ric_part  ric_top  Block (top + 4 copies)
=======================  ========  =======  =======================
logic                    13,945    5,993    61,773
scan flops               3,607     3,277    17,705
clock buffers and gates  706       724      3,548
hold cells               749       396      3,392
port buffers             187       110      858
ties                     4,443     3,276    21,048
placed cells             23,637    13,776   108,324
estimate                 18,000    10,000   82,000
=======================  ========  =======  =======================

The block holds 132% of the estimate. Ties are a fifth of it, since every
flop of the kit has a reset pin and a flop without reset ties it off; without
them the block has 87,276 cells. NREF stays at 8, the largest setting that
the stream can fill, and nothing was added to reach a count.

Not run here: the density rules (run 013 ran them on a copy of the layouts of
run 008), and the comparison of the views (run 012), which ran on this
run's data afterwards.
