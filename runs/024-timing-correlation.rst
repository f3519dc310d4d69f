024 Flow against sign-off at the output ports
=============================================

On the release 1.2 layouts ``make timing-correlation`` passed 268 of 320
items. All 52 failures were setup items on the top's output ports, where the
flow read 39 to 185 ps less slack than sign-off: 16 ``scan_out`` ports in
shift at the slow and at the fast corner, and 16 ``scan_out`` and 4
``out_data`` ports in func at the fast corner. Runs 010 and 017 saw the same
gap and left it, because the flow is the pessimistic side.

The flow's routed reports (``flow/top/report_routed.tcl`` and
``flow/part/6_timing.tcl``) were run for func and shift at the slow and fast
corners on the release layouts and on sign-off's facts of run 021, in a
copy of that build. The copy's stamps name another folder, so the reports
were started directly with their stage's environment, not through make.

One path, both timers
---------------------

``scan_out[13]``, setup, shift mode, fast corner, in ns:

=============================  ===========================  ===========================
Element                        Flow                         Sign-off
=============================  ===========================  ===========================
Launch clock at ``u_part3``    0.4510                       0.4510
Data arrival at the port       2.0394                       2.0384
Reference register (SDC)       ``u_response_delay``         ``u_line_regs``
                               ``.g_stage[2].data[41]``     ``.g_line[13].errors[10]``
Its clock arrival, early/late  0.9602 / 1.0613              0.9604 / 1.0614 (flow's)
Arrival taken for the check    0.9602 (early)               1.0611 (late)
Clock uncertainty              -0.35                        -0.35
Reconvergence credit           +0.0238                      0
Output delay                   10.0                         10.0
Required time                  30.6340                      30.7111
Slack                          28.5946                      28.6727
=============================  ===========================  ===========================

Everything else agrees: the launch path stage by stage within 1 ps, with
5% derates on both sides, the port load of 40 fF (44.18 fF on the port's
net with its wire, so both read the extraction at the corner's 0.88 scale),
``scan_en`` held at 1 and the 40 ns period. The two reference registers differ only because
their mean arrivals lie 0.2 ps apart. At the slow corner the same step is
larger: ``scan_out[12]`` had its reference at 42.27 ns with 0.05 ns of
credit in the flow, against 42.51 ns in sign-off, 185 ps in all.

Cause
-----

An output delay with ``-reference_pin`` counts from that register's clock
arrival, and the two timers read that arrival from opposite sides. Sign-off
takes it from the side of the data path, late for setup and early for hold,
and gives no reconvergence credit. The layout tool takes it as a capture
clock, early for setup and late for hold, and credits the tree that the
launch clock shares with the reference. The gap is the reference's
late-minus-early spread less that credit. It is the same on every output port
of both levels, in both checks: 39 to 185 ps at the top and 39 to 114 ps at
the partition. Only the top's ports ever reach sign-off's 20 worst items, so
the report showed no others. Input delays agree, because both timers launch
from the late arrival for setup and the early one for hold.

Fix
---

The routed reports now fold the arrival that sign-off uses into each output
delay and time the port against the clock edge alone
(``flow/output_budgets.tcl``). The proc reads the delays back from the
session's constraints, subtracts the reference register's late arrival from
every ``-max`` value and its early arrival from every ``-min`` value, and
sets them again without the reference. It stops on an output delay that it
cannot read. For ``scan_out[13]`` above the flow now gives ``-max 8.9387``
and ``-min -0.9602``, a required time of 30.7113 ns and a slack of 28.6719
ns, 0.8 ps below sign-off.

The file stays out of ``flow/common``, whose every file is an input of every
layout stage, so only the routed report stages rerun. The layouts, their
stamps and their repairs are untouched, and the layout stages keep the
tool's own reading of the ports, which only costs margin there.

Figures
-------

Flow minus sign-off, in ps, over every output port of each level (setup and
hold), and the report's result:

==================================  ===================  ==================
Figure                              Before               After
==================================  ===================  ==================
top ports, slow corner              -184.8 to -91.4      -1.1 to +1.1
top ports, fast corner              -78.1 to -38.9       -0.8 to +0.8
partition ports, slow corner        -114.1 to -70.1      -1.8 to +1.6
partition ports, fast corner        -48.8 to -38.6       -0.6 to +1.0
``make timing-correlation``         268 passed,          320 passed,
                                    52 failed            0 failed
==================================  ===================  ==================

Both modes give the same figures. The worst setup and hold slack of each
report is unchanged (top func +2.104 / +0.330 ns slow, +4.866 / +0.100 ns
fast; partition func +1.713 / +0.179 ns slow, +4.238 / +0.065 ns fast).
``make timing-correlation-bad`` still fails its case (38 passed, 2 failed).
An output delay with ``-clock_fall`` was seen to stop the proc.

Made through make afterwards, the report stages reran on the new proc and
no layout stage did. On the 1.2.1 top (the ECO of run 026) with the 1.2
partition, ``make timing-correlation`` passed 320 of 320 items, and the ECO's
report (``eco.rpt``) compares reports that both came from the new proc.
The target now also makes the partition's routed reports that it reads.

Not checked
-----------

* The typical corner, which the report does not pair.
* Register hold endpoints that sign-off's 20 worst never reach. Between 16
  and 56 of them per level and corner differ by more than 20 ps, up to
  124 ps, always with the flow pessimistic and sign-off's slack at least
  0.37 ns. They were not looked into.
