029 Clock gating of the partition's delay lines and word registers
=================================================================

Run record 028 split release 1.2.1's power by clock source. Per partition
the registers on the free-running clock took 6.22 mW of 16.93 mW, and the
largest free-running groups were the update's operand delay lines
(``coef_delay_q``, 256 flops, 1.30 mW, and ``ref_delay_q``, 168 flops,
0.93 mW) and the six word registers of the tone path (280 flops, 1.31 mW).
Those are the groups that this change gates. The MAC accumulators and
products work in every cycle of a tone and stay on the free-running clock.

RTL change (commit 358fcf1)
---------------------------

``rtl/part/ric_part_update.sv``. Each delay line is a ring of one-operand
slots, 8 of 32 bits and 7 of 24 bits, written in turn by a one-hot pointer
that rotates every cycle and is one-hot from reset. Each slot has its own
``ric_clock_gate``, enabled by its pointer bit, and the output is an AND-OR
select at the slot that the pointer is about to overwrite, which holds the
operand written N cycles before. The flop count of the lines stays, and
each slot's clock runs one cycle in N.

``rtl/part/ric_part.sv``. ``in_data_q`` and ``in_side_q`` load only with
``sp_in_valid``, and ``chain_data_q`` only with ``ch_in_valid``. Their
gates take the enables straight from those ports, the only three gates
without a register behind their enable. ``result_data_q``,
``delay_data_q`` and ``sp_out_data`` are gated by their valid now or in the
cycle before and by reset, so the edge after a word loads zero and the
OR merges still see zero between words (PW-1). The merged output's gate
needed four terms, so one flop (``sp_out_clear_q``) stands for the previous
output valid and reset.

Assertions, kept out of synthesis, hold each ring's output equal to a shift
register of the same depth once every slot has been written since reset,
and each of the three output registers at zero while its valid is low.
``make check-assertions-bad`` runs the workload on five broken copies of the
RTL (a wrong slot in each ring, a missing zero load in each output
register), each of which must fail with its assertion's message, and on an
unchanged copy, which must pass. It did (6 of 6 as required).

Verification
------------

========================================  ====================================
Run                                       Result
========================================  ====================================
``make sim-all`` (locked bench)           12 of 12 pass, no assertion message
``make check-clock-gates``                351 of 351 gates pulsed, 0 bad edges
``make check-reset-x``                    19 of 19
sign-off ``lock,design,bench`` (part)     pass
sign-off ``coverage,mutants`` (part)      lines 269/269, branches 82/82,
                                          mutants 30/30 and 20/20
``make equivalence`` (synthesized)        equivalent
========================================  ====================================

Synthesis of the partition, against the tree before the change:

==========================  ========  ========  ========
Figure                      Before    After     Change
==========================  ========  ========  ========
cells                       16,157    16,658    +501
registers                   3,607     3,623     +16
clock gates                 48        69        +21
standard-cell area (um2)    296,976   303,252   +6,276
==========================  ========  ========  ========

The plan expected about 5,300 um2 for the selects. The gates add about 650
um2 and the pointers and the new flop about 790 um2, the rest is the
selects. The starting utilization of the netlist as placed went from
55.67% to 56.01%, inside the 55 to 57% that keeps the 1.2 outline.

The port-to-gate paths (PW-3)
-----------------------------

The three input gates were read at placement and after the tree, at the
slow corner with 5% OCV and 0.35 ns of setup uncertainty. The placement
report uses ideal clocks. After the tree the gates see their clock about
1.4 ns before the registers' mean arrival, which takes the same amount off
their setup slack and adds it to hold:

============================  ==========  ==========  ==========
Gate enable (slack, ns)       placement   after tree  global route
============================  ==========  ==========  ==========
``u_chain_data_gate`` setup   4.716       3.263       3.138
``u_in_data_gate`` setup      5.298       4.042       4.118
``u_in_side_gate`` setup      5.298       3.908       3.967
``u_chain_data_gate`` hold    -0.196      0.195       0.240
``u_in_data_gate`` hold       0.062       0.371       0.319
============================  ==========  ==========  ==========

The placement hold figure of the chain gate is the -0.25 ns minimum input
delay against an ideal clock. Once the gate's clock is early it turns
positive without any hold cell, as the plan expected. The gates were
placed by the placer 37 to 426 um from their ports in the first layouts,
so the placement stage now moves them to their ports and a flow check holds
them within 30 um (1.3 to 7.4 um in the layouts since commit f1ef689).

First power figure
------------------

The first routed partition with this RTL, placed and routed by the 1.2
flow without any other change (commit 358fcf1, a development build), read
14.051 mW in sign-off's ``power`` check against 16.931 mW for release 1.2.1,
2.88 mW less. That was the early judgment of the goal: four partitions at
14.05 mW and the top's own 6.56 mW give 62.77 mW against 63.0 mW, with the
spare flops' gate still to come.
