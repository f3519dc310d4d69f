049 Release 2.1
===============

The release run was made on a clean shallow clone of commit e1688e8
(``git clone --depth 1``), placed where the sign-off finds the lock that it
compares, with an empty build folder and an empty ``HOME``::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6 TOP_SIGNOFF_JOBS=8 CHECKS_JOBS=3
    make handoff
    make compare-views
    make power-breakdown

The four commands took 86 min 30 s together (``make signoff`` 86 min
16 s), and each exited 0. ``make handoff`` wrote 22 files in
``MANIFEST.txt``, the filled GDS of both levels among them, ``make
compare-views`` passed 87 of 87 and ``make power-breakdown`` 6 of 6.

Both levels ended in SIGNOFF PASS under ``--release`` at 10.000 ns on the
filled layouts, and ``signoff/pending`` is empty::

    SIGNOFF PASS ric_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ric_top: 31 passed; not applicable: frozen, rebuilt, faults

The top passed ``lock`` (3 of 3), ``record`` (17 of 17), ``slack`` (42 of
42), ``levels`` and ``goals`` (4 of 4, the power goal of 113.1 mW and the
locked die area among them). Its ``drc`` took 2,882 s: the main deck on the
assembled filled GDS with the partitions as black boxes that passed their
own run, and the kit's density deck, which read the partitions' shapes and
gave the figures of ``make check-density`` (Activ 36.42%, GatPoly 21.35%,
Metal1 to Metal5 36.49 to 41.87%, TopMetal1 35.16%, TopMetal2 41.90%), no
marker. The top's figures::

    figures: synth_cells=8320 die_area_um2=1.1364e+07 core_area_um2=5.3207e+05 cell_area_um2=3.007e+05
      wire_length_um=9.577e+05 power_mw=109.18 period_ns=10 setup_slack_ns=1.6839 hold_slack_ns=0.10077
      timed_endpoints=14626 exceptions=4 excepted_endpoints=8 max_delays_ns=5

Every own check of ``make checks`` passed (no FAIL line in the log, 374
PASS lines), among them the density of the assembled filled block (37 of
37 rules), the partition's density report, the fill's estimate in flat
timing (setup +0.233 ns, hold +0.077 ns), in the clock targets (insertion
2.628 ns, taps 2 ps, skew 0.625 ns) and in power (109.715 mW against
113.1 mW), and the antenna ratios of the filled assembled GDS (0 markers
in 31 rules).

Partition
---------

The partition's sign-off ended in SIGNOFF PASS with 30 checks, ``lock``
(3 of 3) and ``record`` (16 of 16) among them. Its ``drc`` (main deck, the
extra rules left out as in every release run above 10,000 cells) took
843 s on the filled GDS, and ``lvs`` passed 10 of 10 items::

    SIGNOFF PASS ric_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_symbol_cycles=16531 bench_symbol_tones=16512 synth_cells=16740 die_area_um2=2.6722e+06
      core_area_um2=2.6565e+06 cell_area_um2=3.9894e+05 wire_length_um=1.3392e+06 power_mw=25.408
      period_ns=10 setup_slack_ns=0.22519 hold_slack_ns=0.055894 timed_endpoints=15540 exceptions=2
      excepted_endpoints=0

Same layouts as the recorded build
----------------------------------

The release build's routed DEFs and filled GDS equal, byte for byte,
those of the development build of runs/046 to 048:

=============================  ====================
File                           SHA-256 (first 16)
=============================  ====================
``ric_part/final.def``         ``9673268b75c6192b``
``ric_top/pnr/final.def``      ``5ee55681fc675768``
``ric_part/final_filled.gds``  ``0838f88dc9aa1d2b``
``ric_top/final_filled.gds``   ``fc7c5f372f91d11b``
=============================  ====================

The fill therefore rebuilds identically from a clean checkout. The
assembled GDS before the top's fill (``ric_top/final.gds``) differs only
by the merge's time stamps, as before; the filled file, which the
sign-off reads and the hand-off carries, has none.
