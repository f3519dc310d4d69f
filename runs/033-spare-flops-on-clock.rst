033 Spare flops back on the clock, and the partition's ties after the tree
==========================================================================

Commits 4f16aa6 (spare flops on the free-running clock, the spare clock
gate gone from both levels) and 1ee3ee2 (the SRAMs' ties fixed in their pin
channels), built from an empty build folder with ``make views-part`` and
``make views-top``. Each level's layout flow to its views took under a
minute. The top in this record is built before the layer plan of run 034.

Why release 1.3 failed
----------------------

In release 1.3 every spare flop was clocked through one ``sg13g2_slgcp_1``
whose enable was tied low and whose test enable was ``scan_en``. In mode
``func`` the gate was closed, so the scan inputs (SCD) that follow a spare
flop in a chain were endpoints whose data came from a flop with no clock:
37 in the partition and 44 in the top, and sign-off's ``constrained`` check
failed at both levels (run 032). The SCD checks of the kit's scan flops
carry no ``when`` condition, so holding ``scan_en`` low does not remove
them. The spare step (``flow/common/spares.tcl``) now connects each spare
flop's CLK to the level's clock net as in release 1.2, and the tree
balances the spare flops with the other free-running sinks.

Sign-off before routing
-----------------------

``signoff run --early`` on the placed DEF of each level, in its own folder::

    signoff run signoff/ric_part.toml --early build/ric_part/pnr/3_place.def --out build/signoff/part_early_placed
    signoff run signoff/ric_top.toml --early build/ric_top/pnr/3_place.def --out build/signoff/top_early_placed

================  ==================  ==================
Check             ric_part            ric_top
================  ==================  ==================
constrained       PASS, 19 of 19      PASS, 19 of 19
sdc               PASS, 20 of 20      PASS, 22 of 22
exceptions        PASS                PASS
timed endpoints   15,540              14,626
================  ==================  ==================

The placed database itself can't be given, because the sign-off's layout
tool reads an older database schema; the DEF is the same placement. The
partition's run was repeated on the placement of 1ee3ee2 with the same
result.

The floorplan check and flat timing
-----------------------------------

* ``scripts/check_floorplan.py`` on the routed partition: 12 passed, 0
  failed, and the spare groups rule reads "41 of 41 spare flops clocked from
  port clk through buffers".
* ``make check-spare-clock-bad``: the case's floorplan check ends 9 passed,
  11 failed, and both levels report
  ``spare_01_sdfrbpq_0/CLK is not reached from port clk`` and
  ``spare_02_sdfrbpq_0/CLK is reached from port clk inverted``.
* ``make check-flat`` on the routed layouts of both levels: 8 passed, 0
  failed. No register clock pin went unreached (the session stops at the
  first such pin otherwise).
* ``make check-flat-spare-clock-bad``: the session stopped with ``no clock
  reaches 1 register clock pins, such as spare_00_sdfrbpq_0/CLK``, and the
  report check ended 0 passed, 2 failed.

Ties after the partition's tree
-------------------------------

The flow's ``tie_reach`` check after the partition's tree printed FAIL for 1
pin in this build (2 in run 032): ``A_BM[58]`` of ``g_bank[3]``'s SRAM,
31.4 um from its tie. Ties are shared again after the tree, from free sites
only. Within 30 um of that pin, the rows along the SRAM's pin edge were 95
to 98% full after the tree: the capture registers, the tree's leaf buffers,
the hold buffers on the SRAM's inputs and the setup repair's rebuffers.
Their legalization had pushed the small placed ties out of the channel, and
no free site was left for them there.

``fix_macro_ties`` (``flow/common/ties.tcl``) now fixes every tie that drives
an SRAM pin after the last share in placement (255 ties), so that the
legalizer moves the new cells around them. ``share_ties`` keeps such a tie
in place with its SRAM loads and shares again only those of its other loads
that have moved out of reach.

==============================  ==================  ==================
After the tree                  before (4f16aa6)    after (1ee3ee2)
==============================  ==================  ==================
pins beyond 30 um of their tie  1                   0
farthest pin                    31.4 um             30.0 um
ties, low and high              241, 527            239, 524
fixed ties kept                 0                   145 low, 110 high
hold cells                      549, 1.94%          574, 1.98%
==============================  ==================  ==================

Power of the first routed partition
-----------------------------------

The partition's ``power`` check (``--only power``, mode func, typical
corner, workload) read 14.038 mW on 4f16aa6 and 14.069 mW on 1ee3ee2,
against 13.685 mW in release 1.3. A sum over the check's instance table
gives 0.155 mW for the 41 spare flops (0.007 in 1.3) and 2.018 mW for the
734 tree buffers (1.920 mW for 727 in 1.3). The block estimate from it was
4 x 14.069 + 6.52 mW for the top, about 62.8 mW, under the goal of 63.0 mW,
so the top was built. The top's ``power`` check on the build before the
layer plan then read 62.792 mW for the block. Run 036 has the release
figures and the breakdown by clock source.
