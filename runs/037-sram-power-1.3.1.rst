037 SRAM access power, release 1.3.1
====================================

The sign-off's power check takes an SRAM's read and write energy from the
kit Liberty's ``A_CLK`` groups, whose conditions name ``A_MEN``, ``A_REN``
and ``A_WEN``, and weighs each condition as if the three pins were
independent. In this design ``A_REN`` and ``A_WEN`` are never high together
and each comes with ``A_MEN`` (``ric_part_bank``: ``mem_en = access``,
``write_en = access & ~read``, ``read_en = read``), so the check counted a
read and a write at 1.9% of the cycles each where the workload has 10.4%.
Every block figure since release 1.2.1 left out most of the SRAMs' access
power. We now give the missing part to the check as the ``[power]
macro_mw`` key of the partition's configuration, so that power, static IR
and the grid currents all include it. This run corrects release 1.3.1 on its
own layouts, with nothing changed but that key.

Derivation
----------

``scripts/sram_power.py`` read the release run's partition outputs (run 036:
``activity/activity.tcl``, ``power/instances.tsv``, ``power/macro0.lib``, the
typical corner typ_1p20V_25C, and the clock of ``power/mode.sdc``)::

    read            122.3940 pJ  A_CLK when "A_MEN  & !A_WEN & A_REN"
    write           155.3678 pJ  A_CLK when "A_MEN  & A_WEN  & !A_REN"
    enabled, idle     0.0000 pJ  A_CLK when "A_MEN  & !A_WEN & !A_REN"
    off               0.0000 pJ  A_CLK when "!A_MEN  & !A_WEN & !A_REN"
    8 A_CLK groups conditioned on A_MEN, A_WEN, A_REN make up the access part

Every SRAM has ``A_MEN`` at a duty of 0.207678 and ``A_REN`` and ``A_WEN`` at
0.103839 each, so 0.103839 reads and 0.103839 writes a cycle and no cycle
with ``A_MEN`` alone. The check weighs the read and the write group at
0.207678 x 0.896161 x 0.103839 = 0.0193 each, the group with both enables
(156.4309 pJ) at 0.0022, and three groups without ``A_MEN`` (0.56 to 2.09 pJ)
at 0.0085 to 0.074. Those eight groups give 0.4954 mW of an SRAM's 0.5704 to
0.5807 mW internal power in the table. With one rising edge a cycle at
85.005 MHz the accesses draw 85.005 MHz x 0.103839 x (122.394 + 155.368) pJ
= 2.4518 mW, so the key is 2.4518 - 0.4954 = 1.956 mW for each of the four
SRAMs (spread 0.000 mW). Before it derives anything, the script adds up
every input pin's internal power the way the check does, and it matches the
table within 5 parts in 10^7 for all four SRAMs, so the weighting above is
the check's.

The key scales with the clock. The workload at 11.764 and 10.000 ns (RTL,
the testbench with a counter bound to every ``ric_sram``) gave the same
counts on all 16 SRAMs: 59,168 cycles, 12,288 with ``A_MEN``, 6,144 reads,
6,144 writes, none with both and none without ``A_MEN``. The testbench
drives its inputs edge by edge, so the duties a cycle don't depend on the
period, and both the full figure and the check's ``A_CLK`` part are
proportional to the clock. ``--period-ns 10`` on the same run gives
2.301503 mW, committed as 2.302 for release 2.0. That is 3 nW above the
rounding edge, so a fresh run at 10 ns may as well give 2.301.

Runs
----

A clone at ab1d7e4 with the key alone added to ``signoff/ric_part.toml``
(``macro_mw.RM_IHPSG13_1P_2048x64_c2_bm_bist = 1.956``), its build folder a
copy of the release run's ``ric_part`` and ``ric_top``::

    signoff run signoff/ric_part.toml --only power,ir --out build/signoff/ric_part -j 4
    signoff run signoff/ric_top.toml --only power,ir --out build/signoff/ric_top -j 4
    make check-em
    make power-breakdown

The partition ran in 3 min 1 s (``power`` 3 of 3, ``ir`` 2 of 2,
``power_mw=21.893``). Its power table and activity are byte for byte those
of run 036, and the key appears only in ``power_mw`` and ``macro_power_mw``.

The top's figure left the partitions out: ``power_mw=6.6921``,
``macro_power_mw`` 0, with the note ``the power of ric_part is only what
Liberty and power.macro_mw state, if anything, so power and IR drop are
estimates``. The top counts a partition with its own run's power only when
that run says PASS, and a run with ``--only`` says PARTIAL. Its IR drop
(0.061% VDD, 0.06725% VSS) and grid currents have no partition current
either. We therefore ran the top twice more, each time with a configuration
outside the tree that includes ``signoff/ric_top.toml`` and adds
``macro_mw.ric_part``. With run 036's 14.068784 mW it gave exactly run 036's
top (62.967201 mW, drop 0.1045% and 0.112%, both current files byte for
byte), so the key stands in for the partition's own run. With 21.892784 mW
it gave the corrected block. ``make check-em`` ran on each top, with
``CHECK_TOP_SIGNOFF`` pointing at its output.

Before and after
----------------

==========================================  ==================  ==================
Figure (typical corner, workload)           Run 036             1.3.1 corrected
==========================================  ==================  ==================
partition ``power_mw``                      14.069 mW           21.893 mW
partition ``macro_power_mw``                2.309 mW            10.133 mW
block ``power_mw`` (top's figure)           62.967 mW           94.263 mW
top ``macro_power_mw``                      56.275 mW           87.571 mW
IR drop, partition VDD / VSS                0.04075 / 0.04567%  0.04075 / 0.04567%
IR drop, top VDD / VSS                      0.1045 / 0.112%     0.1399 / 0.1481%
worst grid element, partition               38.6% (VSS Via1)    38.6% (VSS Via1)
worst grid element, top                     34.8% (VSS Via1)    34.8% (VSS Via1)
partition VDD Metal4 / Metal5 / TopVia1     0.3 / 0.4 / 5.0%    1.2 / 1.6 / 12.9%
top VDD TopMetal1 / TopMetal2               3.3 / 2.1%          4.9 / 3.1%
top VSS TopMetal1 / TopMetal2               2.3 / 2.3%          3.4 / 3.4%
==========================================  ==================  ==================

The corrected partition comes from its ``--only power,ir`` run, the
corrected top from the run with ``macro_mw.ric_part = 21.892784``, and the
run 036 column from the release run (its top figures reproduced as above).
The top's worst VSS drop moved to ``out_data[38]`` (1.78 mV). The worst grid
elements are standard-cell vias and don't change. The SRAM straps carry
about four times their old current, and the top's TopMetal2 about 1.5
times, all far inside the limits.

The power tables are those of run 036, so only the SRAM group of the
breakdown changes:

===================================  =================  =================
One partition                        Run 036            1.3.1 corrected
===================================  =================  =================
SRAMs                                4, 2.309 mW        4, 10.133 mW
all other groups                     11.760 mW          11.760 mW
total                                14.069 mW          21.893 mW
top, own cells                       6.692 mW           6.692 mW
block                                62.967 mW          94.263 mW
===================================  =================  =================

Release 1.3's goal of at most 63.0 mW is not met on the corrected basis
(94.263 mW). The goal for release 2.0 is 1.02 x 100/85 x 94.263 = 113.116
mW, so 113.1 mW in ``signoff/ric_top.toml``.

What failed or was not checked
------------------------------

- ``make power-breakdown`` first failed its two ``total`` items, because
  the power table has no ``macro_mw`` (``groups 14.068784 mW ... sign-off
  power_mw 21.892784``). ``scripts/power_by_clock.py`` now reads the key
  from each level's configuration and adds it to the SRAM rows (commit
  583f691). Run on the corrected partition and the corrected top above, it
  passed both totals (21.892784 and 94.263201 mW) and gave the table above
  and, for the block, SRAMs 40.534 mW of 94.263 mW, the free-running tree
  7.842 mW, registers 27.0 mW and logic 15.427 mW.
- Only ``power`` and ``ir`` ran. No whole sign-off of either level was run
  with the key, and its ``record`` item will see the partition's
  ``power_mw`` change. The top's corrected figures rest on
  ``macro_mw.ric_part`` and not on the partition's own run.
- The counts that show the duties don't depend on the period come from the
  RTL, not from the final netlist that the check simulates. The sign-off's
  duty (0.103839) equals 6,144 / 59,168.5 cycles, which agrees.
- Power and IR are at the typical corner only, as the check gives them. How
  the check splits an SRAM's power between its ``VDD`` and ``VDDARRAY`` pins
  was not looked into.
