041 Release 2.0
===============

The release run was made on a clean shallow clone of commit 95a532b
(``git clone --depth 1``), placed where the sign-off finds the lock that it
compares, with an empty build folder and an empty ``HOME``::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6 TOP_SIGNOFF_JOBS=8
    make handoff
    make compare-views
    make power-breakdown

The four commands took 37 min 24 s together, and each exited 0. The last lines of each sign-off run::

    SIGNOFF PASS ric_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ric_top: 31 passed; not applicable: frozen, rebuilt, faults
    feed points: the committed files equal a fresh run on the routed layouts
    build/handoff: 22 files in MANIFEST.txt

Every check of both levels passed at 10.000 ns, ``lock`` (3 of 3),
``record`` (16 of 16 and 17 of 17), ``constrained`` (19 of 19 at each
level, both modes), ``levels`` and ``goals`` (4 of 4, the power goal of
113.1 mW and the locked die area among them), and ``signoff/pending`` is
empty. Every own check of ``make checks`` passed (no FAIL line in the log).

The routed DEFs of both levels equal, byte for byte, those of the
development build of run 040 (SHA-256 ``d658cb15...`` for the partition
and ``4eb15b23...`` for the top), so that run's figures are the release
layouts'.

Sign-off figures
----------------

The ``figures:`` lines of the two runs::

    ric_part: synth_cells=16740 die_area_um2=2.6722e+06 core_area_um2=2.6565e+06 cell_area_um2=3.9894e+05
      wire_length_um=1.3392e+06 power_mw=25.394 period_ns=10 setup_slack_ns=0.22519 hold_slack_ns=0.055894
      timed_endpoints=15540 exceptions=2 excepted_endpoints=0
    ric_top: synth_cells=8320 die_area_um2=1.1364e+07 core_area_um2=5.3207e+05 cell_area_um2=3.007e+05
      wire_length_um=9.577e+05 power_mw=109.11 period_ns=10 setup_slack_ns=1.6839 hold_slack_ns=0.10077
      timed_endpoints=14626 exceptions=4 excepted_endpoints=8 max_delays_ns=5

The partition's worst setup path is an SRAM read (``g_bank[2]``,
``A_DOUT[33]`` to ``capture_q[33]``), +0.225 ns at the slow corner, and its
worst hold path ends at an SRAM data input (``g_bank[2]``, ``A_DIN[5]``),
+0.056 ns at the fast corner. Power at the typical corner on the workload
at 100 MHz: 25.394 mW a partition, of which 11.924 mW are its four SRAMs
with the ``macro_mw`` key of 2.302 mW each, and 109.111 mW for the block.
Static drop: 0.059% (partition) and 0.194% (top).

Own checks
----------

=============================  ===========================================
Check                          Result
=============================  ===========================================
flat timing                    8 of 8: setup +0.225 ns (func, slow), hold
                               +0.056 ns (func, fast); shift +4.396 and
                               +0.056 ns
insertion                      2.519 ns slow, 1.066 ns fast (limit 5.1)
tap arrivals                   2 ps slow (1.044 to 1.046 ns), 2 ps fast
                               (limit 60)
skew                           0.620 ns slow, 0.276 ns fast (limit 0.7)
hold buffers                   1.21% partition, 0.74% top, 1.13% block
starting utilization           56.95% of the kept 1.2 outline (goal 57%)
grid currents                  worst 50.4% (partition, VSS Via1), 71.4%
                               (top, VDD Via1 to Via4), goal 75%
antenna, assembled layout      0 markers in 31 rules
tie nets                       farthest load 30.3 um (partition), 31.0 um
                               (top), limit 40 um
spare groups                   farthest site 140.3 um (partition), 125.4
                               um (top)
scan shift                     17,977 flops on 18 chains, every chain
                               flushed
boundary slack                 112 of 112; smallest setup +1.532 ns
                               (``scan_out`` of ``u_part2``), smallest
                               hold +0.122 ns (``scan_in`` of ``u_part0``)
SRAM power key                 13 of 13; derived 2.302 mW, committed 2.302
cells as placed                21,048 a partition, 11,607 top, 95,799 block
=============================  ===========================================

Views
-----

The hand-off views were written by the flow at 10.000 ns, each corner's
Liberty view in a session of its own. ``make compare-views`` passed 87 of
87 items. The partition's port rows agree with sign-off within -3 to +2 ps.
The top's port rows agree within -3 to +3 ps but for ``scan_in``, whose
long pin wires make the view up to 84 ps pessimistic for setup and 76 ps
optimistic for hold (doc/integration.rst, Input pins with long wires).
The top's ``rst_n`` recovery arc reads 0.83 to 1.94 ns more slack in the
view than in sign-off, because it counts the synchronizer's clock
insertion, so the chip keeps the 5 ns bound as its own constraint
(runs/012). ``make power-breakdown`` passed 6 of 6 items with the figures
of run 040.

What was not run
----------------

A release run of a level over 10,000 cells leaves the kit's extra DRC
rules out (the ``drc`` note says so). They ran in the recorded whole runs
of run 040 on the same layouts, with no marker at either level. The fill
trial was not run on the 2.0 layouts (the 1.3 trial is the last). Static IR
does not model the chip's grid up to the strap ends.
