050 Shift mode in the RTL simulations
=====================================

Shift is a mode of the block: ``scan_en`` high makes every clock gate
transparent, and the tester holds ``rst_n`` high. No assertion of the
design may fire in it. The bench used to hold ``scan_en`` low, so no run
showed what the RTL's checks do in shift. The locked bench now drives
``scan_en`` from bit 50 of ``stim.hex`` (commit 329adff), and the reset
run ends with a shift stretch (commit 7917431): 48 edges of shift on stim
lines 9,221 to 9,268, entered in the data tones of symbol 7 with cleaned
tones inside and with random tone words, packets and idle words offered,
then a minimum reset (lines 9,269 to 9,272) and checked traffic. The run
grew from 8,558 to 10,660 edges. The other eleven runs are unchanged,
byte for byte.

Cause
-----

On the RTL of 6cfe74f the reset run fails in the simulator (exit 1) with
132 ring check errors, 70 of ``coef_ring_check`` and 62 of
``ref_ring_check``, in all four partitions on edges 9,222 to 9,240::

    ERROR: rtl/part/ric_part_update.sv:241: coefficient ring output differs from its shift register model
           Time: 92225000  Scope: ric_tb.dut.u_part0.u_update.coef_ring_check
    ERROR: rtl/part/ric_part_update.sv:245: reference ring output differs from its shift register model

The sign-off's bench stops there too (``bench FAIL run/test=reset``). The
ring checks armed once a fill count had counted the ring's depth since
reset, and only ``rst_n`` cleared the count, so they stayed armed while
``scan_en`` loaded every slot on every edge. The simulator prints its
``BENCH PASS`` line even after a design error, and ``make sim`` fails the
run on the exit status alone.

The four-state reset check, once it drove ``scan_en`` from the same
stimulus (commit 65cc326; it had read 50 bits a line and run the shift
stretch as functional traffic), found a second check of the same kind.
With ``in_data`` unknown where no word is offered, the open gates load
unknown data, which reached the SRAM enables in shift, and the SRAM
wrapper's ``access_check``, armed from the first reset, fired 24 times
(the first at 92,325 ns, edge 9,232, in ``u_part2`` and ``u_part3``). In
the layout the enable registers are scan flops and hold any combination
in shift.

Fix
---

* The ring checks' fill count clears while ``scan_en`` is high or
  unknown, so they arm again once every slot has been rewritten after
  shift (commit 013bc97).
* The SRAM wrapper has a ``scan_en`` input for its check, which clears its
  armed flag while ``scan_en`` is high or unknown and arms at the reset
  that must follow shift (commit 6bf448e).
* The partition's zero-between-words checks hold with every gate open,
  since each data register loads from the same valid as its flag, and stay
  armed. None of them fired in any run below.

Results
-------

=====================================  ==================  ==================
Run                                    RTL of 6cfe74f      RTL of 59606f0
=====================================  ==================  ==================
bench, reset run                       fails, 132 ring     passes, no error
                                       errors
bench, all twelve runs                 reset fails         0 of 12 fail
reset check, RTL (four-state)          24 access_check     19 passed, 0
                                       errors              failed
reset check, layout netlists           n/a                 19 passed, 0
                                                           failed
``check-assertions-bad``               n/a                 7 of 7 as expected
=====================================  ==================  ==================

The reset check leaves 52 edges unjudged (48 in shift, 4 in the reset
after it). It fails a stimulus line with ``rst_n`` low in shift (tried on
a copy of the stimulus) and on its two bad cases as before. The layout
netlists' run used the routed netlists of a development build at 329adff
and shifts unknown ``scan_in`` values into every chain before the reset.

Eight further shift stretches were run on scratch copies of the case
generator, none of them committed: shift at seven points of the tone
pipeline, with packets in flight, 1 and 30 functional edges between shift
and the reset, four shift bursts with a capture edge each, shift 1 to 24
edges after an adapting tone with CTRL and RESTART writes, shift on edges
k + 1 to k + 4 after a release, and 1,000 edges of shift. On the mended RTL
each passed with no assertion message; on 6cfe74f all but the one after a
release gave ring errors (178 to 906).

Layout
------

The checks lie inside ```ifndef SYNTHESIS``. Synthesis of 59606f0 gives
the netlists of 6cfe74f byte for byte (partition ``0bb0c4af...``, top
``c22cb234...``), and a development build at 329adff routed both levels to
the DEFs of release 2.1 byte for byte (partition ``9673268b...``, top
``5ee55681...``) and filled the partition to the same GDS
(``0838f88d...``). Its partition sign-off ended in SIGNOFF PASS (30
checks); its top run was stopped for the release run of 59606f0
(runs/051), which signs off both levels.

Not covered
-----------

RTL shift only opens the clock gates, since the chains are stitched after
synthesis, so no RTL run loads the registers with scan data. The gate-level
scan check and the layout reset check do. No run shows a ring check firing
after shift on a broken ring, since every broken copy fails long before
shift.
