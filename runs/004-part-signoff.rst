Partition sign-off
==================

``signoff run signoff/ric_part.toml --out build/signoff/ric_part -j 6`` on
the routed partition of run 003, every check in both modes.

First run
---------

The first whole run ended in ``SIGNOFF FAIL`` on four checks, none of them
in the layout:

.. code-block:: text

   FAIL  bench        12 of 13 items passed, 93 s
         fail run/test=directed: BENCH FAIL, after: edge 0: missing or bad tests/cases/directed/meta.hex
   ERROR coverage     1 of 2 items passed, 93 s
   ERROR mutants      0 of 1 items passed, 414 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for ric_part: run once with --record, and commit it

The bench had gained the run ``+test=directed`` while its vectors were not
yet in ``tests/cases/directed``, and that one missing file failed the bench,
coverage and mutant checks. ``record`` fails until a run with ``--record``
writes the partition's row of ``runs/signoff.csv``. Every layout, timing
and deck check passed, DRC in 1,338 s. The run took 22 minutes and at most
4.3 GB in one process.

Name clash
----------

The layout was then rebuilt with the tapped SRAM clock branches of run 003.
Its first sign-off stopped in the checks that read the netlist, because
the SRAM clock buffer and its output net had the same name:

.. code-block:: text

   ERROR: Cannot add cell `\g_bank[0].u_bank.u_sram.u_macro_clock_buffer' because a
   signal with the same name was already created

The run was stopped, the nets were renamed, and the rebuilt layout passed
every group on its own (``--only function,logic,timing,layout`` and
``--only decks``).

=================================  ===============  ===============
Figure                             First run        Rebuilt layout
=================================  ===============  ===============
setup slack (func, slow)           +1.663 ns        +1.715 ns
hold slack (fast)                  +0.047 ns        +0.025 ns
cell area                          412,930 um2      414,754 um2
wire length                        1,376,300 um     1,410,420 um
power (workload)                   16.45 mW         16.58 mW
static IR drop                     passed           0.08%
router violations, DRC, LVS        0, 0, clean      0, 0, clean
=================================  ===============  ===============

The IR drop is read with every TopMetal1 pin shape of the partition as a
source, so it stands for the partition's own share of the budget only.

Final run
---------

The whole run on the rebuilt layout, with ``--record``, took 19 minutes
(DRC 1,131 s) and at most 4.3 GB in one process:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 138 s
   PASS  lvs          10 of 10 items passed, 577 s
   PASS  drc          3 of 3 items passed, 1131 s
   figures: ... setup_slack_ns=1.7148 hold_slack_ns=0.025225 ...
   SIGNOFF PASS ric_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its figures are now the partition's rows of ``runs/signoff.csv``. Density
was not checked, and the SRAMs are black boxes to DRC and LVS.

Rerun on the final RTL
----------------------

After commit 61b84ae removed the partition's assertions (the netlist and
layout did not change), the whole run was repeated with ``--record`` and
ended in ``SIGNOFF PASS ric_part: 28 passed`` in 24 minutes, with setup
+1.715 ns, hold +0.025 ns and the same figures as before.
