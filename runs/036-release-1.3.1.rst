036 Release 1.3.1
=================

The release run was made on a clean shallow clone of commit ab1d7e4
(``git clone --depth 1``), placed where the sign-off finds the lock that it
compares, with an empty build folder and an empty ``HOME``::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6 TOP_SIGNOFF_JOBS=8
    make handoff
    make compare-views
    make power-breakdown

``make signoff`` took 36 min 50 s and exited 0; the other three exited 0.
Its last lines of each sign-off run::

    SIGNOFF PASS ric_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ric_top: 31 passed; not applicable: frozen, rebuilt, faults
    feed points: the committed files equal a fresh run on the routed layouts
    build/handoff: 22 files in MANIFEST.txt

Every check of both levels passed, ``lock`` (3 of 3), ``record`` (16 of 16
and 17 of 17), ``constrained`` (19 of 19 at each level, both modes),
``levels`` and ``goals`` among them, and ``signoff/pending`` is empty.
Every own check of ``make checks`` passed (no FAIL line in the log). A
first release run of the same commit, in a clone where no shared lock lay
beside it, ended the same way except that ``lock`` was not applicable
(38 min 4 s); it is not the release run.

The routed DEFs of both levels equal, byte for byte, those of the
development build of runs 033 to 035 (SHA-256 ``d71ab41e...`` for the
partition and ``605a3d69...`` for the top), so those runs' figures are the
release layouts'.

Sign-off figures
----------------

The ``figures:`` lines of the two runs::

    ric_part: synth_cells=16654 die_area_um2=2.6722e+06 core_area_um2=2.6565e+06 cell_area_um2=4.0109e+05
      wire_length_um=1.3402e+06 power_mw=14.069 period_ns=11.764 setup_slack_ns=1.8242 hold_slack_ns=0.027962
      timed_endpoints=15540 exceptions=2 excepted_endpoints=0
    ric_top: synth_cells=8198 die_area_um2=1.1364e+07 core_area_um2=5.3207e+05 cell_area_um2=3.0584e+05
      wire_length_um=1.0322e+06 power_mw=62.967 period_ns=11.764 setup_slack_ns=2.7313 hold_slack_ns=0.10013
      timed_endpoints=14626 exceptions=4 excepted_endpoints=8 max_delays_ns=5

The partition's worst hold path ends at an SRAM data input
(``g_bank[2]``, from ``wdata_q[4]``), +0.028 ns at the fast corner. Static
drop: 0.046% (partition, VSS) and 0.112% (top, VSS). The top's ``drc``
read the partitions as black boxes that had passed their own run.

Own checks
----------

=============================  ===========================================
Check                          Result
=============================  ===========================================
flat timing                    8 of 8: setup +1.823 ns (func, slow), hold
                               +0.028 ns (func, fast); shift +4.660 and
                               +0.028 ns
insertion                      2.667 ns slow, 1.173 ns fast (limit 5.1)
tap arrivals                   20 ps slow (1.040 to 1.059 ns), 9 ps fast
                               (limit 60)
skew                           0.422 ns slow, 0.201 ns fast (limit 0.7)
hold buffers                   1.32% partition, 2.12% top, 1.45% block
starting utilization           56.56% of the kept 1.2 outline
grid currents                  worst 38.6% (partition, VSS Via1), 34.8%
                               (top, VSS Via1), goal 75%
antenna, assembled layout      0 markers in 31 rules
tie nets                       farthest load 30.0 um at both levels
spare groups                   farthest site 140.3 um (partition), 125.4
                               um (top); 41 of 41 and 44 of 44 spare flops
                               clocked from ``clk`` through buffers
scan shift                     17,977 flops on 18 chains, every chain
                               flushed
cells as placed                20,838 a partition, 12,067 top, 95,419 block
=============================  ===========================================

The four tap arrivals spread by 20 ps at the slow corner, against 3 ps in
release 1.3: the west copies' taps arrive 19 ps after the east ones. It is
within the 60 ps limit and was not looked into further.

``make compare-views``: 87 passed, 0 failed; the partition's ports read
within -6 to +3 ps of sign-off, the top's within -83 to +76 ps, ``rst_n``
aside (its bound can't be held in Liberty, runs/012). Each view was written
in a session of one corner.

Overflow of the layout flow's global routes (reduced capacity): the
partition 5 tracks (goal 97); the top 58 tracks in the route before
detailed routing and 62 in the last full route of the global route stage
(goal 117, runs/034).

Power by clock source
---------------------

``make power-breakdown``, 6 of 6 items passed; groups add up to the
sign-off figures (14.068784 mW a partition, 62.967201 mW for the block).

===================================  =================  =================
One partition                        1.3 (run 031)      1.3.1
===================================  =================  =================
registers on the free-running clock  542, 2.594 mW      542, 2.586 mW
registers behind a clock gate        3,081, 3.202 mW    3,081, 3.185 mW
spare flops                          41, 0.007 mW       41, 0.155 mW
SRAMs                                4, 2.309 mW        4, 2.309 mW
clock gates                          70, 0.133 mW       69, 0.132 mW
clock tree, free-running part        146, 1.370 mW      160, 1.595 mW
clock tree, gated part               581, 0.550 mW      563, 0.550 mW
logic                                3.523 mW           3.557 mW
total                                13.687 mW          14.069 mW
===================================  =================  =================

===================================  =================  =================
Top, own cells and block             1.3 (run 031)      1.3.1
===================================  =================  =================
top, own cells                       6.324 mW           6.692 mW
top, spare flops                     0.003 mW           0.164 mW
top, free-running tree               114, 1.286 mW      150, 1.462 mW
block                                61.074 mW          62.967 mW
===================================  =================  =================

The spare flops and the free-running tree that reaches them again account
for 0.37 of the partition's 0.38 mW. The top's own cells drew 6.517 mW on
the build before the layer plan (run 033) and 6.692 mW with it: the hold
pads after routing went from 224 to 637 cells (+0.041 mW), the long nets'
rebuffers drew 0.054 mW more, and the clock and register pins 0.058 mW
more. The block is 0.033 mW under its goal of 63.0 mW.
