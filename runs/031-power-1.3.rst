031 Power by clock source, release 1.3 layout
=============================================

The breakdown of run 028 repeated on the first complete sign-off of the 1.3
layouts, commit a07a025 (a development build, not the release run): the
partition's whole sign-off run and the top's ``power`` check with it, mode
func, corner typ_1p20V_25C, workload run. ``make power-breakdown`` passed 6
of 6 items, and the groups add up to the sign-off figures at both levels::

    PASS ric_part total: groups 13.687487 mW, table 13.687487 mW, sign-off power_mw 13.687487
    PASS ric_top total: groups 61.074185 mW, table 6.324236 mW + 4 partitions at their own run's 13.687487 mW, sign-off power_mw 61.074185

One partition
-------------

===================================  =================  =================
Group                                1.2.1 (run 028)    1.3
===================================  =================  =================
registers on the free-running clock  1,230, 6.222 mW    542, 2.594 mW
registers behind a clock gate        2,377, 2.124 mW    3,081, 3.202 mW
spare flops                          41, 0.155 mW       41, 0.007 mW
SRAMs                                4, 2.309 mW        4, 2.309 mW
clock gates                          48, 0.077 mW       70, 0.133 mW
clock tree, free-running part        271, 2.265 mW      146, 1.370 mW
clock tree, gated part               413, 0.365 mW      581, 0.550 mW
logic                                3.413 mW           3.523 mW
total                                16.931 mW          13.687 mW
===================================  =================  =================

The free-running tree now drives 616 clock pins (542 registers, 70 clock
gates and the 4 SRAMs) in place of 1,323, and lost 125 of its buffers. The
rings' slots take 0.401 mW (coefficients, 256 flops) and 0.364 mW
(references, 168 flops) behind their gates, against 1.302 and 0.929 mW as
free-running delay lines, so the rings saved 1.47 mW on the registers
alone. The spare flops fell from 0.155 to 0.007 mW. The largest
free-running groups left are the update's own pipeline (``new_q``,
``new_prev_q``, ``biased_re_q``, ``biased_im_q``, 0.16 to 0.25 mW each),
``u_mark.mark_q`` and the MAC products, which work in every cycle of a
tone, as the plan expected. The new gates, the larger gated tree and the
selects' logic cost about 0.35 mW of what the gating saved.

Top and block
-------------

===================================  =================  =================
Figure                               1.2.1 (run 028)    1.3
===================================  =================  =================
top, own cells                       6.563 mW           6.324 mW
top, spare flops                     0.163 mW           0.003 mW
top, free-running tree               130, 1.408 mW      114, 1.286 mW
block                                74.286 mW          61.074 mW
===================================  =================  =================

The top's RTL did not change. Its saving is the spare flops and the part
of the free-running tree that reached them. The block is 13.2 mW (17.8%)
lower, against the goal of at most 63.0 mW and the plan's estimate of 62.2
mW. The partition (13.69 mW) is below the plan's 14.0 mW.

Early judgment
--------------

The sign-off's power check needs a routed layout (``extraction found no
routed net`` on a placed DEF), so the first figure came from the first
routed partition with the new RTL, which the flow reaches in about a
minute: 14.051 mW on the 1.2 flow (run 029), before the spare gate, the
port gates' placement and the arm blockages. That was the first reading of
the goal, at 62.8 mW for the block.
