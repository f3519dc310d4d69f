017 Release 1.1
===============

The release run was made on a clean clone of commit 81ba651, with an empty
build folder and an empty ``HOME``::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=10 TOP_SIGNOFF_JOBS=10
    make handoff

It rebuilt release 1.0 from ea37d7c, made the partition and the ECO'd top
to GDS, ran both whole sign-off runs with the release bars and every own
check, and wrote the hand-off folder, in 45 min 56 s. It exited 0::

    SIGNOFF PASS ric_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ric_top: 32 passed; not applicable: rebuilt, faults
    feed points: the committed files equal a fresh run on the routed layouts
    build/handoff: 22 files in MANIFEST.txt

The top's run included ``frozen`` against release 1.0's routed DEF,
``equiv`` against the resynthesized 1.1 RTL and ``levels`` on the
partition's run of the same GDS::

    PASS  frozen       6 of 6 items passed
    cells_added 60, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 122
    PASS  equiv        6 of 6 items passed
    equiv registers 3277 of 3277 registers' next states proved equal to the synthesised netlist

Two earlier tries stopped. The first failed ``electrical`` at the top on the
patch's fanout and the count field's load (runs/016). The second stopped at
``size`` and ``equiv``, because nothing asked for the top's synthesized
netlist any more once the top's place and route left the make files
(81ba651 adds it to ``signoff-top``).

Figures
-------

Sign-off, WNS in ns, 5% OCV, TNS 0 everywhere (setup / hold):

========  =====  ================  ================
Level     Mode   Slow              Fast
========  =====  ================  ================
ric_part  func   +1.716 / +0.189   +4.236 / +0.052
ric_part  shift  +15.815 / +0.189  +16.942 / +0.052
ric_top   func   +1.756 / +0.321   +4.715 / +0.101
ric_top   shift  +4.616 / +0.321   +4.850 / +0.101
========  =====  ================  ================

The top's shift setup is its ``rst_n`` recovery (+4.616 ns slow), timed in
both modes. Its register setup is +1.756 ns, in the reciprocal, as in 1.0.
Static IR is 0.082% in the partition and 0.116% at the top, power 72.58 mW
for the block (72.54 mW in 1.0), and the ``record`` check passed at both
levels against ``runs/signoff.csv``.

Own checks (``make -k checks``), every one passed:

* flat timing, with the budgets counted from the top's reference register:
  setup +1.716 ns slow and +4.646 ns fast, hold +0.189 ns slow and
  +0.052 ns fast, the same in shift;
* targets: insertion 2.597 ns slow and 1.129 ns fast, tap spread 5 and
  2 ps, skew 0.333 and 0.178 ns, hold cells 2.00% (partition), 1.00% (top)
  and 1.84% (block), utilization 55.82%, channel 22.68 um;
* scan shift through all 18 chains, reset without unknowns, grid currents,
  0 antenna markers on the assembled GDS, 112 boundary items, feed points;
* cells as placed: 23,637 a partition, 13,836 at the top (13,776 in 1.0),
  108,384 in the block.

After the run, in the same clone: ``make release-1.0-views
compare-release-1.0`` found every file of the partition and the top's LEF
equal to release 1.0's (16 files, SPEF date lines aside); ``make
eco-report`` wrote the table of runs/016; ``make compare-views`` passed 87
items, with the same figures as before the release (``rst_n`` recovery
+2,060 ps, ten long input wires from -74 to +67 ps, the partition within
6 ps); ``make route-part timing-correlation`` matched every register
endpoint within 1.5 ps and failed 52 items, all the top's output-port
setup (``scan_out``, ``out_data``), where the flow reads 71 to 169 ps more
pessimistic than sign-off, as in 1.0.

The boundary check still took ``constraints/ric_top.sdc`` in the release
run, so its scan ports counted from the mean of all registers of the block.
It now takes flat timing's constraints (``checks/boundary.mk``), and was run
again in the same clone on the release run's data: 112 passed, worst setup
+2.345 ns (``scan_out`` of ``u_part2``, was +2.499) and worst hold +0.109 ns
(``scan_in`` of ``u_part0``, was +0.194; the worst before was +0.134 ns on
``rst_n`` of ``u_part1``). doc/budgets.rst holds the new tables.

At a release of over 10,000 cells the sign-off leaves out the kit's extra
DRC rules, and says so. The partition's layout is 1.0's, on which they
passed in run 014. On the ECO'd top they ran afterwards in the same clone,
``signoff run signoff/ric_top.toml --only drc``, with the partition as a
black box signed off by its own run::

    PASS  drc          3 of 3 items passed, 1137 s

Hand-off files are those of runs/015, under ``build/handoff/``. The
partition's ten files equal 1.0's; the top's LEF is unchanged, and its
netlist, Liberty, SPEF, constraints and GDS are new.
