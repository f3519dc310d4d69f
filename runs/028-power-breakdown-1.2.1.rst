028 Power by clock source, release 1.2.1
=========================================

Release 1.3 recovers power by clock gating, so we first split the power of
release 1.2.1 by the clock that each register sees. Nothing was built or
signed off again. The figures are the sign-off's ``power`` check of the
release run of commit dfc2624 (run 027), mode func, corner typ_1p20V_25C,
workload run (``test=workload``, 696,058 ns, 100% of pins annotated). The
partition is ``ric_part`` and the top is the ECO's ``ric_top_read_clear``.

Method
------

``scripts/power_by_clock.py`` reads each level's power table
(``power/instances.tsv``), the layout that the power check read and the
cells' LEF pin directions. It follows the clock from the level's ``clk``
port through buffers, inverters and delay cells. A net behind a clock gate
(``sg13g2_slgcp_1`` or ``sg13g2_lgcp_1``) takes the gate as its source, and
every other clock net has the port as its source. Each register, SRAM and
partition is then filed by the source at its clock pin, and each tree buffer
by the source at its input. Spare flops are the registers named
``spare_``. The partitions at the top take their power from the partition's
own run (16.931 mW), as the sign-off's ``power_mw`` does. Fill, antenna and
tie cells are kept apart from the logic so that its count means something.

The script fails when a table row is missing from the layout or the other
way round, when a register's clock comes from any other cell, or when the
groups do not add up to the table and to the sign-off's ``power_mw``. It also
fails on an unparsed table line or a missing file. ``make
power-breakdown-bad`` runs ``tests/cases/power_breakdown_bad`` and checks
that each of these is reported.

Both power checks read ``layout/final.odb``. The export step that wrote it
(``layout/export.tcl``) read ``build/ric_part/final.def`` for the partition
and ``build/eco/read_clear/pnr/final.def`` for the top, and the hashes in
``report.json`` under ``inputs`` match those two files in the run's build
folder. We grouped from the sign-off's own ``layout/final.def``. The flow's
two DEFs gave the same tables.

Partition
---------

One copy of ``ric_part``, 47,586 instances::

    PASS ric_part instances: 47,586 of 47,586 table rows grouped, 47,586 layout instances
    PASS ric_part clock trace: 3,652 registers, SRAMs and partitions and 48 clock gates traced, 684 clock buffers
    PASS ric_part total: groups 16.930643 mW, table 16.930643 mW, sign-off power_mw 16.930643

===================================  ======  ==========  =================
Group                                Count   Power (mW)  Per register (uW)
===================================  ======  ==========  =================
registers on the free-running clock  1,230   6.222       5.06
registers behind a clock gate        2,377   2.124       0.89
spare flops (free-running)           41      0.155       3.78
SRAMs (free-running)                 4       2.309
clock gates                          48      0.077
clock tree, free-running part        271     2.265
clock tree, gated part               413     0.365
logic                                15,439  3.413
fill, antenna and tie cells          27,763  0.000
total                                        16.931
===================================  ======  ==========  =================

The free-running tree drives 1,323 clock pins: 1,230 registers, 41 spare
flops, the 48 clock gates and the 4 SRAMs. The gated tree drives the 2,377
gated registers. The sums match the sign-off's own split to 1 uW
(``clock_power_mw`` 2.708 for the gates and both trees,
``sequential_power_mw`` 8.501 for the registers and spare flops,
``macro_power_mw`` 2.309 for the SRAMs).

The largest register groups, with bit and array indices removed:

============  ================================  =====  ==========
Clock         Register group                    Count  Power (mW)
============  ================================  =====  ==========
free-running  ``u_update.coef_delay_q``         256    1.302
free-running  ``u_update.ref_delay_q``          168    0.929
free-running  ``sp_out_data``                   48     0.271
free-running  ``u_update.new_q``                32     0.254
free-running  ``result_data_q``                 48     0.246
free-running  ``chain_data_q``                  48     0.231
gated         ``u_store.g_line.g_slot.sample``  768    0.571
gated         ``g_bank.u_bank.odd_word_q``      256    0.527
gated         ``g_bank.u_bank.wdata_q``         256    0.353
gated         ``g_bank.u_bank.capture_q``       256    0.188
============  ================================  =====  ==========

The six word registers of the tone path (``in_data_q``, ``in_side_q``,
``result_data_q``, ``delay_data_q``, ``chain_data_q`` and ``sp_out_data``)
hold 280 flops and 1.307 mW, all on the free-running clock.

Top and block
-------------

The top's own cells, 35,149 instances, 4 of them the partitions::

    PASS ric_top total: groups 74.286008 mW, table 6.563438 mW + 4 partitions at their own run's 16.930643 mW, sign-off power_mw 74.286008

=============================  ============  ============  ============
Group                          Top, count    Top (mW)      Block (mW)
=============================  ============  ============  ============
registers, free-running        279           1.232         26.120
registers, gated               2,998         1.925         10.420
spare flops (free-running)     44            0.163         0.783
SRAMs                          0             0             9.237
clock gates                    75            0.124         0.433
clock tree, free-running part  130           1.408         10.468
clock tree, gated part         549           0.638         2.100
logic                          7,049         1.072         14.724
fill, antenna and tie cells    24,021        0.000         0.000
partitions                     4             67.723        n/a
total                                        74.286        74.286
=============================  ============  ============  ============

The block column is the top's own cells and four partitions. The top's
free-running tree drives 402 clock pins: 279 registers, 44 spare flops, 75
clock gates and the 4 partition taps, so it includes the H-tree, which no
gate can remove. Four antenna diodes sit on the top's clock nets, and they
count as physical cells. Its largest
free-running groups are ``u_classify.history_line`` (60 flops, 0.307 mW),
``return_data``, ``out_data`` and ``port_data`` (48 flops and 0.20 to 0.22
mW each).

Against the plan
----------------

The release 1.3 plan (section "Where the power goes") gives the figures
below. Every count and power matches to the rounding of the plan.

==================================  =================  =================
Figure, one partition               Plan               This run
==================================  =================  =================
free-running registers              1,230, 6.22 mW     1,230, 6.222 mW
gated registers                     2,377, 2.12 mW     2,377, 2.124 mW
spare flops                         41, 0.16 mW        41, 0.155 mW
SRAMs                               4, 2.31 mW         4, 2.309 mW
free-running tree                   271, 2.27 mW       271, 2.265 mW
its clock pins                      1,319              1,323
``coef_delay_q``, ``ref_delay_q``   1.30, 0.93 mW      1.302, 0.929 mW
word registers                      280, 1.31 mW       280, 1.307 mW
top, free-running registers         279, 1.23 mW       279, 1.232 mW
top, spare flops                    44                 44, 0.163 mW
==================================  =================  =================

The only difference is the free-running tree's clock pins. The plan's 1,319
are the registers, spare flops and clock gates. The four SRAM clock pins are
on the free-running clock as well, which makes 1,323.

Power before routing
--------------------

The sign-off's ``power`` check can't judge a placed layout. A copy of
``signoff/ric_part.toml`` whose ``def`` names the placed DEF of the current
tree (``3_place.def``, the same file as release 1.2's) ran::

    signoff run build/ric_part_placed.toml --only power -j 4 --out build/signoff/part_placed_power

It simulated the workload on the placed netlist and then stopped after 126 s::

    ERROR power        0 of 1 items passed, 125 s
            error run: extraction found no routed net

``signoff run --early`` refuses ``--only``, and its checks hold no power.
There is no sign-off command that gives ``power_mw`` before routing, so
``checks/power.mk`` has no target for it.

Outside the project, one layout-tool session read the placed DEF with the
typical Liberty, estimated parasitics from placement (the platform's
``setRC.tcl``), created the 11.764 ns clock and applied the activity that the
failed run left in ``activity/activity.tcl``. It reported 11.6 mW in 0.9 s,
against 16.93 mW routed. The same session on the routed layout, with the
sign-off's activity and SPEF, reported 14.2 mW, with sequential power at
5.79 mW against the sign-off's 8.50 mW. On the one register that we compared
(``u_update.coef_delay_q[0][0]``) switching and leakage power equal the
sign-off's table, and internal power is 3.01 uW against 4.47 uW. We have not
found the cause. The 2.6 mW between placed and routed in that session is
almost all clock tree, which does not exist before CTS (0.13 mW against
2.70 mW in the clock group). Such an estimate can compare two placed netlists, but its
figures are not the sign-off's, so it can't tell whether the 63.0 mW goal holds.

Commands
--------

Run on the outputs of run 027, from a clone of the current tree::

    R=/var/cache/ric/rel121b_build
    make -f Makefile -f checks/power.mk power-breakdown POWER_PART_SIGNOFF=$R/signoff/ric_part \
      POWER_TOP_SIGNOFF=$R/signoff/ric_top_read_clear POWER_PART_LEF=$R/ric_part/views/ric_part.lef
    make -f Makefile -f checks/power.mk power-breakdown-bad

The first took 6 s and passed 6 of 6 items. The second ended::

    power_breakdown_bad: exit 1, 4 items failed, as they must
    power_breakdown_unparsed_bad: exit 1, 1 items failed, as they must
    power_breakdown_missing_bad: exit 1, 1 items failed, as they must

Not checked
-----------

* The 1.2 top (``signoff/ric_top``) was not grouped. The 1.2.1 top differs
  from it by two spare gates.
* The breakdown reads the sign-off's power table, so it exists only for a
  routed level with a whole ``power`` check behind it.
* Glitch power is not in the sign-off's figures, because the workload runs
  without cell delays.
