051 Release 2.1.1
=================

The release run was made on a clean shallow clone of commit 59606f0
(``git clone --depth 1``), placed where the sign-off finds the lock that it
compares, with an empty build folder and an empty ``HOME``::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6 TOP_SIGNOFF_JOBS=8 CHECKS_JOBS=3
    make handoff
    make compare-views
    make power-breakdown

The four commands took 74 min 13 s together (``make signoff`` 74 min
2 s, peak memory 18.9 GB), and each exited 0. ``make handoff`` wrote 22
files in ``MANIFEST.txt``, the filled GDS of both levels among them,
``make compare-views`` passed 87 of 87 and ``make power-breakdown`` 6 of 6.

Both levels ended in SIGNOFF PASS under ``--release`` at 10.000 ns on the
filled layouts, and ``signoff/pending`` is empty::

    SIGNOFF PASS ric_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ric_top: 31 passed; not applicable: frozen, rebuilt, faults

The lock passed at both levels (3 of 3) with the new locked bench. The
bench passed 14 of 14 items in the partition (run through the top) and 15
of 15 at the top, the reset run with its shift stretch among them. Lines
and branches were covered 100% at both levels. The mutant check caught
100% / 100% in the partition and 96.7% / 95% at the top, whose two
survivors are the known equivalent ones (runs/003)::

    note: survivor 1 (all): rtl/part/ric_part.sv:233: u_part0.hold13_ordinal_q[9] inverted
    note: survivor 95 (control): rtl/part/ric_part_bank.sv:114: the value after 'odd_valid_q <= 1'b1;' stuck at 1

``drc`` took 690 s in the partition and 2,485 s at the top (the main deck
and the kit's density deck; the extra rules are left out of a release run
above 10,000 cells), and ``lvs`` passed 10 of 10 at both levels. The
figures are those of run 049 to the last digit::

    ric_part: setup_slack_ns=0.22519 hold_slack_ns=0.055894 power_mw=25.408 wire_length_um=1.3392e+06
    ric_top:  setup_slack_ns=1.6839 hold_slack_ns=0.10077 power_mw=109.18 wire_length_um=9.577e+05

Own checks
----------

``make checks`` ran with three jobs and exited 0. Its part of the log has
318 lines that begin with PASS and none with FAIL. The reset check ran the
reset run's shift stretch on the RTL and on the layout netlists, each with
19 passed, 0 failed and 52 edges unjudged. Flat timing, the clock targets
(insertion 2.519 / 1.066 ns, taps 2 / 2 ps, skew 0.620 / 0.276 ns), hold
cells (1.21 / 0.74 / 1.13%), grid currents (49.4% partition, 74.6% top),
the density of the assembled filled block (37 of 37 rules), the fill
estimate (setup +0.233 ns, hold +0.077 ns, power 109.715 mW) and the
antenna ratios (0 markers in 31 rules) all gave run 049's figures.

Same netlists and layouts as release 2.1
----------------------------------------

=============================  ====================
File                           SHA-256 (first 16)
=============================  ====================
``ric_part/synth/ric_part.v``  ``0bb0c4afe9cb7aa5``
``ric_top/synth/ric_top.v``    ``c22cb234b0d0f15f``
``ric_part/final.def``         ``9673268b75c6192b``
``ric_top/pnr/final.def``      ``5ee55681fc675768``
``ric_part/final_filled.gds``  ``0838f88dc9aa1d2b``
``ric_top/final_filled.gds``   ``fc7c5f372f91d11b``
=============================  ====================

The RTL changes of this release lie outside synthesis, and both
netlists equal those of commit 6cfe74f (runs/050). The routed DEFs and the
filled GDS equal release 2.1's (runs/049), so the layout pictures of 2.1
stand, and no ECO or metal change was needed.

CI
--

``.ci/run`` on a clean clone of 59606f0 (``make ci``, 11 steps) passed
every step and took 5 min 6 s, ``signoff-bench`` 148 s of it.
