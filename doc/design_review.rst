Design review
=============

The plan was reviewed against the requirements before design work started,
by reading only the requirements and the plan and working concrete cases
through them (DR rows). A second round of cases on the streams and the slicer
followed (SR rows). The revised plan, with the interface specification, was
then reviewed the same way, by a reviewer who had no part in it (RP rows).
Each row gives the failing case, the fix that went into the specification
(doc/interface.rst) or the plan (doc/plan.rst), and the test or run that
covers it. Runs named in the last column are testbench runs (``+test=NAME``)
unless they name a layout report.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Line 0 sends references at tones 420 to 3250, then its first data tone
       at tone 40. A rule that starts a symbol on any index that is not above
       the previous one splits every ordinary symbol, so the data tones see no
       references and nothing is cancelled.
     - serious
     - A tone starts a symbol only if it is the line's first since reset, a
       reference after a data tone, or of the same kind as the previous tone
       word with an index not above it. The top applies the rule once and
       sends the outcome in ``sp_in_side``.
     - ``workload`` (residual falls from symbol to symbol), ``shapes``
   * - DR-2
     - A configuration packet sent in the first idle cycle after a symbol is
       1 to 3 cycles after the last word of 12 partitions. If packets went
       through a partition they would break rule 1 and be dropped.
     - serious
     - Packets never enter a partition. The top answers them through a
       response delay line with the same latency L, and the output merge is
       an OR of the two south partitions and that line.
     - ``packets``
   * - DR-3
     - Reset released at data ordinal 600 of line 0 leaves ordinals 600 to
       1023 unwritten, and the next symbol reads random SRAM contents.
     - serious
     - Each line has a high-water mark of ordinals written since restart.
       Reads at or above it return zero, and tones at or above it always
       write back.
     - ``reset``, ``restart``; the model fails any output that depends on an
       unwritten SRAM word
   * - DR-4
     - A line outside showtime sends 8 references and no data every symbol.
       Without a boundary the references count as surplus and the reciprocal
       freezes.
     - serious
     - The same-kind clause of DR-1 separates reference-only symbols.
     - ``shapes``
   * - DR-5
     - A dropped word shifts the later ordinals or the nearest-reference
       choice, so the rest of the symbol would write misbound coefficients.
     - minor
     - After a drop the rest of the line's symbol passes unchanged and writes
       nothing.
     - ``rules``
   * - DR-6
     - With NREF below 8, a legal symbol of 8 references counted errors.
     - minor
     - Only references beyond the stream's limit of 8 are errors. References
       beyond NREF are passed without an error.
     - ``refs``
   * - DR-7
     - The SRAM inputs need 0.84 to 1.02 ns of hold at the slow corner
       against about 0.4 ns of clock-to-output, on 312 pins a partition.
     - minor
     - Each SRAM is clocked 0.2 to 0.4 ns ahead of its neighbours, and the
       remaining delay cells count in the hold-buffer budget.
     - routed partition (``runs/003-part-clock-tree-and-route.rst``): SRAM
       lead 0.23 to 0.30 ns slow, SRAM data-input hold +0.025 ns fast at
       sign-off; hold buffers 1.93% of the partition's cell area
       (``runs/006-own-checks.rst``)
   * - DR-8
     - The SRAM read path has under 1 ns of margin at the slow corner.
     - minor
     - Read data goes straight into a capture register with at most a 2:1
       select in front, and each read-data pin sees at most 20 fF.
     - placed partition (``runs/002-trial-placement.rst``); routed
       partition (``runs/003-part-clock-tree-and-route.rst``): the read
       paths bind setup at the slow corner with +1.7 ns, read-data nets at
       most 8.7 fF
   * - SR-1
     - The FEQ starts a symbol one cycle early, so a line's first reference
       comes 15 cycles after its last data tone and is dropped. If dropped
       words did not count as the line's previous tone word, the next
       reference would start a new symbol, and the store would hold the
       references shifted by one slot.
     - serious
     - A dropped word still counts as the line's previous tone word, so it
       can start the symbol that then passes unchanged. Spacing is measured
       from accepted words only.
     - ``rules``
   * - SR-2
     - The constellation scale shared by the FEQ and the slicer was not
       defined, so a model and RTL that share one assumption would pass
       against an FEQ that uses another. Bit load 0 had no decision.
     - serious
     - The interface fixes the scale: every tone's constellation spans the
       12-bit range, with 2^k levels at the odd multiples of 2^(11-k) on an
       axis of k bits. Tones with bit load 0 never adapt.
     - ``workload``, ``random`` (bit loads 0 to 15)
   * - RP-1
     - With bI = ceil(b/2) and bQ = floor(b/2), an odd bit load had Q levels twice as far apart as I levels. One complex FEQ gain scales both axes alike, so at b = 5 a noiseless Q sample of 256 decided 512 and the loop adapted on the constellation mismatch of every odd-b tone.
     - serious
     - Both axes are sliced on the square grid of ceil(b/2) bits, which holds every point of the odd-b cross. The specification states the FEQ scaling in those terms.
     - ``workload`` and ``random`` with odd bit loads
   * - RP-2
     - Reset released in the middle of line 0's references: the reference at 1800 starts the symbol and lands in slot 0, tone 40 trains w0 against it, and the next symbol applies w0 to the reference at 420.
     - serious
     - The line's first symbol after reset passes unchanged, so the next full symbol starts from zero coefficients below the mark.
     - ``reset`` (release inside the references)
   * - RP-3
     - rst_n falls at an arbitrary time, so the asserted synchronizer output reaches the output register's synchronous reset input at any point of the cycle, and the next sample can be a mixture of a word and idle.
     - minor
     - The specification states that the decoder ignores the sample after an asynchronous fall and that the output is idle from the second edge on, and how a rise between edges is taken. No logic change.
     - ``reset_async`` (falls at 10%, 50% and 90% of the period and 20 ps before an edge, rises at other offsets), on the RTL and on both levels' netlists in sign-off's gatesim
   * - RP-4
     - The plan's latency table added up to 19 cycles.
     - minor
     - The table now shows the partition's 14 cycles and the cycle from the output register to the decoder's sample.
     - doc/plan.rst
   * - RP-5
     - NREF above 8 made the treatment table overlap and would add slots that the stream can never fill.
     - minor
     - NREF is limited to 6 to 8, and the table row for counts NREF to 7 applies only below 8.
     - runs/001-first-synthesis.rst
   * - RP-6
     - A dropped word that starts a symbol clears the reciprocal, yet the free-order window after the last stored reference still allowed the old value in a read.
     - minor
     - A symbol start of the line ends the window.
     - ``rules``
   * - RP-7
     - The SRAMs' early clock was not budgeted inside the 0.7 ns skew target.
     - minor
     - The skew budget is split as at most 0.4 ns of SRAM lead and 0.3 ns of register spread.
     - the flow's ``sram_clock_lead`` check on the routed partition at the slow corner
   * - RP-8
     - A reference-only symbol followed by a data-only symbol forms one symbol, since a data tone after a reference never starts one.
     - minor
     - Stated as a stream assumption in the specification. A marker in the stream would be needed to tell the two apart.
     - ``directed``

Implementation review
---------------------

Once both levels had passed sign-off, the landed layouts, reports and
benches were read against the requirements in the same way (IR rows).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - IR-1
     - The top's static IR was fed over every TopMetal2 strap along its whole length, and the partition's over its whole TopMetal1 pins. The chip can join the top only at the die edge, and the partition is joined only where the top's straps cross its pins, so the reported drop (0.037% at the top) was too low.
     - serious
     - Both configurations name feed points taken from the routed grid: both ends of every TopMetal2 strap at the top, and the 594 crossings of each supply in the partition's south placement, which the north one mirrors. The grid kept its straps, since the drop rose only to 0.116% at the top and 0.082% in the partition.
     - ``check-feed-points``; runs/009-supply-feed-points.rst
   * - IR-2
     - The flow repaired hold to 0.1 ns, yet sign-off found +0.025 ns at an SRAM data input. The flow's vias had a tenth of the LEF's resistance, every corner had nominal capacitance, and the layout tool's own extraction read 10% more capacitance on short nets than sign-off's.
     - serious
     - From global routing on, estimates take the LEF's vias and each corner's capacitance scale, the final SPEF comes from the extraction that sign-off runs, and the top repairs hold once more on its routed extraction. The flow's slack lies within 1.3 ps of sign-off's on register endpoints, and sign-off's hold margin grew at both levels (+0.025 to +0.052 ns in the partition, +0.092 to +0.101 ns at the top).
     - ``timing-correlation``; runs/010-flow-signoff-correlation.rst
   * - IR-3
     - The testbench drove ``rst_n`` only just after an edge, so the rule for a fall at an arbitrary time was never exercised, and the rule for a rise between edges was not written down.
     - minor
     - The specification states how a fall near an edge and a rise between edges count. A new bench run holds four resets in mid-traffic at different offsets within the cycle.
     - ``reset_async`` on the RTL and both levels' netlists; runs/011-reset-inside-the-cycle.rst
   * - IR-4
     - The size was given as synthesis counts of logic cells, which leave out scan flops, the clock tree, hold and port buffers and ties, so it could not be set beside the estimate of cells as placed.
     - minor
     - Both levels' routed cells are counted by class and the block total is given beside the estimate. NREF stays at 8, and nothing is added to reach a count.
     - ``cell-count``
   * - IR-5
     - ``make signoff`` made the top in the same make call as the partition, when the top's flow chose the partition's placed abstract over its routed views because these did not exist yet, so a clean checkout would not rebuild the signed-off top.
     - serious
     - ``make signoff`` makes each level in a make call of its own, and every figure in the README comes from one clean rebuild.
     - runs/014-clean-rebuild.rst


Release 1.1 review
------------------

The plan for the DATACOUNT register and its ECO on the released top was
worked through against the specification before the RTL changed (ECO rows).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - The classify register carries a packet's count in 10 bits. After 8 references and 1,024 data tones the count is 0x400 and would read 0x000, and a saturated 2047 would read 1023.
     - serious
     - The eleventh bit rides in the classify register's pass bit, which a packet leaves unused (only accepted tone words take the sideband to the partitions), so no flop is added. The RTL is written the same way, and equivalence pairs every register.
     - run ``datacount``: reads at 1,022 to 1,025 and 2,045 to 2,049 data tones and after symbols of 1,024 to 2,062; sign-off ``equiv`` and ``rtl``; runs/016-datacount-eco.rst
   * - ECO-2
     - The data count has no reset and loads with the line's first tone word, so a read of an idle line right after a minimum reset would return X where 0 is specified.
     - serious
     - The read returns 0 while the line's reset ``seen`` bit is clear (11 gates and two buffers in the patch).
     - run ``datacount``: all 16 lines read from the first cycle after reset and after 16 minimum resets in mid-traffic. Only a four-state simulation shows the X: the simulator (``make sim``) fails a copy without the gating, while sign-off's two-state bench passes it, because the clock gates stay open during reset and clear the count through the datapath.
   * - ECO-3
     - A new flop for the eleventh bit would be a new clock-tree sink, which ``[frozen]`` clock_tree rejects, and a flop that scan must stitch into a chain.
     - serious
     - No flop is added (ECO-1).
     - sign-off ``frozen`` with placement and clock_tree kept, no exception listed; runs/016-datacount-eco.rst
   * - ECO-4
     - The 1.0 layout has no free site, since filler fills every one, and the 1.0 hold stage's general detailed placement may move cells of the start.
     - minor
     - New cells go on runs of abutting filler cells near their loads or drivers, and the stage checks that no start cell moved. Hold is repaired by a patch of delay cells placed the same way.
     - ``eco``; sign-off ``frozen`` placement
   * - ECO-5
     - "Where requests meet" had no DATACOUNT rows: a read after a data tone includes it, and any symbol start, by a dropped word too, restarts the count.
     - minor
     - Six rows in doc/interface.rst.
     - run ``datacount`` (reads next to tones, each kind of symbol start, drops)
   * - ECO-6
     - A dropped duplicate tone starts a new symbol, so a read after the symbol gives the tones since the drop, not the symbol's total.
     - minor
     - The specification says so under Configuration packets.
     - run ``datacount`` (a read after a dropped duplicate shows 3 of the 5 tones sent)
   * - ECO-7
     - Release 1.1 changed ``rtl/``, the bench, the model, the vectors, the design file and ``signoff/ric_top.toml`` in place and rebuilt release 1.0 out of git history, so a clone without that history (``git clone --depth 1``) stopped at the start, a tree exported without history could not build it at all, and the ECO had no sign-off configuration or targets of its own.
     - serious
     - The tree holds release 1.0's RTL, tests and top configuration again, and ``make`` builds the start from it. The change is ``eco/datacount`` (RTL, test and netlist patches), applied to a copy under ``build/``, and ``signoff/ric_top_datacount.toml`` signs off the ECO'd top with the same limits, ``[frozen]`` and goals of its own (release 1.1.1).
     - ``make signoff`` with three sign-off runs and ``make compare-releases``; runs/018-eco-form.rst, runs/019-release-1.1.1.rst
   * - ECO-8
     - Survivor 11 of the seed 11 draw, a store clock gate with its CLK pin inverted, loads its slot half a cycle early, which no port shows in zero-delay simulation, so no test failed on it.
     - minor
     - The project's own check binds a checker to every clock gate and fails on a rise of a gated clock without a rise of ``clk``. The RTL is not changed.
     - ``check-clock-gates`` (CI and ``make checks``, tree and ECO copy); the single faulty gate gives 5 bad edges; runs/018-eco-form.rst

Release 1.2 review
------------------

The plan for the next base layout, with shared ties, spare groups and the
outline derived again at 56%, was worked through against the requirements
and the released design before the flow changed (BL rows).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - BL-1
     - The floorplan derives the outline before placement and counted a tie per constant pin. With the spare groups that gives 429 rows, taller than 1.0, and cut to 421 rows the same count reads 60.3% against 56%, so the flow stops, and no check measures the netlist that is placed.
     - serious
     - The derivation counts the scan netlist without ties and synthesis buffers, plus the ties and spare groups of a trial placement at release 1.0's outline (760 and 41 in the partition, 567 and 44 in the top). Placement measures the utilization on the netlist right after the tie step.
     - ``make trial`` through global route, runs/020-trial-ties-spares.rst; flow check ``utilization`` and ``floorplan-check`` (55.67%); release run, runs/021-release-1.2.rst
   * - BL-2
     - A tie at the centre of an SRAM pin cluster lies inside the 12 um halo, and the nearest legal row is about 25 um away, so pins at the far ends of a cluster end up about 60 um from their legalized tie.
     - serious
     - Clusters are formed around free sites on the rows, not around their own centre, starting from the pins furthest from a free site, within 30 um planned and 40 um checked, at most 8 pins a tie (the kit's default fanout limit).
     - floorplan check ``tie nets`` on the placed and final layouts, which fails on ``tests/cases/ties_spares_bad``; 239 ties at the SRAM rows in the trial (runs/020)
   * - BL-3
     - The scan stitch clears the driver of each unstitched ``scan_out`` port without looking at its other loads, so a port in a shared tie cluster would leave the cluster's other pins undriven.
     - minor
     - Ties are shared after the stitch, and a tie net that has a port keeps its own tie.
     - sign-off ``structure`` and ``equiv`` of both levels; flow check ``tie_synchronizers``
   * - BL-4
     - The H-tree places its buffers as fixed cells at computed sites, so a fixed spare group on such a site would overlap them.
     - minor
     - The spare grid keeps 20 um and a row clear of each H-tree buffer site, worked out at the floorplan by the H-tree's own rules, and off the capture strips.
     - top placement check (``check_placement`` in the clock stage), sign-off ``placement`` of ``ric_top``

Release 1.2.1 review
--------------------

The first plan for 1.2.1 held the update of a tone whose cleaned sample
clipped, as a metal-only ECO of ``ric_part``. It was worked through and
withdrawn (MC-1). The plan that replaced it, ERRORS clear-on-read as a
metal-only ECO of ``ric_top``, was worked through in turn (MC-2 on).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - MC-1
     - Clip hold locks a tone onto wrong decisions. One reference at 1500 + 0j (R = 61084, X = 21), step k = 1, bit load 4, a coefficient converged for an ingress of +1500 that moves to -500: over 200 symbols release 1.2 reconverges (W0 -2729 against -2731, no wrong decisions in the last 100), while clip hold settles at W0 8453 with 78 wrong decisions in the last 100.
     - serious
     - The change is dropped.
     - none in the project; the model case is the one above
   * - MC-2
     - The ECO stages routed only when a patch placed cells, so a patch of reconnections would destroy the changed nets' wires and never route them, and the DRC and antenna steps after it would see nothing.
     - serious
     - A metal-only mode (``eco/NAME/settings.mk``): the patch is derived afresh on the start's database by a script that finds the spares and nets by query, every cell and filler is kept, the changed nets are routed whenever there are any, antennas are cured with metal bridges only, and the stage stops if the cell count changes.
     - flow checks ``cells_kept_all``, ``router_violations`` and ``antennas`` of stage ``1_patch``; sign-off ``routing``, ``lvs``, ``frozen`` and goals (cells added, removed, moved and resized 0, 7 nets rerouted) of ``ric_top_read_clear``, runs/026-read-clear-eco.rst
   * - MC-3
     - The 1.2 top signs off at +0.100 ns hold, the flow's routed margin. New wires next to the line registers can take a few ps from their scan paths, and a delay cell would change the base layers.
     - serious
     - The ECO's hold stage only reports. New wires run on Metal4 and above where they can, and the ECO's hold goal is 0.05 ns at the fast corner.
     - ECO hold report (``2_hold.rpt``) and ``eco.rpt`` (scan inputs that moved); sign-off ``slack`` and goal ``hold_slack_ns`` of ``ric_top_read_clear`` (+0.100 ns), runs/026-read-clear-eco.rst
   * - MC-4
     - Eight of the twelve bench runs read ERRORS twice with no write between (line 0 of ``long`` reads 13 at edge 16727 and expects 16 at edge 17190, where clear-on-read gives 3), and the locked bench keeps its own account that clears ERRORS only on a write.
     - serious
     - The test patch changes the bench's account and the model, and all twelve runs are generated again. The new directed cases join the ``packets`` run.
     - ``make eco-sim-base`` (the eight fail on the tree's RTL, only at address 2, and the other four pass), ``make eco-sim-all`` and sign-off ``bench`` of ``ric_top_read_clear`` on the ECO's RTL and layout netlist
   * - MC-5
     - The floorplan check holds every spare input to a tie-low net and every spare output open, so it fails on any used spare, and the cell count would class used spares as spares.
     - minor
     - Both read the ECO's list of used spares (``used_spares.txt``), hold the listed cells to being used with their listed master, and hold every other spare to its ties.
     - ``check-floorplan-final`` and ``cell-count`` on the 1.2.1 top; bad case ``tests/cases/used_spares_bad``
   * - MC-6
     - The bench is at its limit of twelve runs.
     - minor
     - The new cases join ``packets``, which grows from 3,512 to 76,710 cycles to reach the counter at 0xFFFF.
     - ``tests/cases/README.rst`` of the ECO's copy
   * - MC-7
     - No antenna diode can be added (the 1.2 top has 498).
     - minor
     - The metal-only route cures antennas with bridges alone.
     - flow check ``antennas`` of stage ``1_patch`` (0 violations); sign-off ``antenna``
   * - MC-8
     - No net of the partition's layout netlist fans out to all eleven lower bits of a saturation, because repair split the selects, so a query for a select net must step back one stage from the bit gates. Kept for any partition ECO.
     - minor
     - The derivation script steps back through buffers and inverter pairs (``copies``, ``root``) before it compares nets.
     - ``eco/read_clear/derive.tcl`` on the 1.2 top, which found the shared term, the write and the 0x2 decode through the repair's buffers

Release 1.3 review
------------------

Release 1.3 takes power down by clock gating on a new base layout of both
levels. The plan was worked through by reading the RTL and the 1.2.1 run
records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - PW-1
     - Output registers that hold their last word break the OR merges and the idle-zero rule. Line 0 enters ``u_part0`` at edge e and line 1 enters ``u_part1`` at e+1. At e+13 ``delay_data_q`` still holds line 0's word W0 while ``chain_data_q`` takes W1, so the output at e+14 is W0|W1.
     - serious
     - Only ``in_data_q``, ``in_side_q`` and ``chain_data_q`` hold between words. ``result_data_q``, ``delay_data_q`` and ``sp_out_data`` are gated by their valid now or in the cycle before, so the edge after a word loads zero, and are enabled in reset.
     - the locked bench's twelve runs (every output word, zero in idle cycles) on the RTL and both layout netlists; RTL assertions ``result_zero_check``, ``delay_zero_check`` and ``sp_out_zero_check``, each seen to fire on a broken copy (``make check-assertions-bad``)
   * - PW-2
     - The update's delay lines take four operands a tone. Tone A's w0 to w3 enter at e+4 to e+7 and tone B's at e+8 to e+11, and the update reads A's at e+13 to e+16, so all 8 stages hold live values and a slot a tone loses three of them.
     - serious
     - Each line is a ring of N one-operand slots (8 and 7), written in turn by a one-hot pointer, with a clock gate a slot and an N:1 read select at the slot about to be overwritten.
     - the locked bench (every coefficient written back is checked through later output words); RTL assertions ``coef_ring_check`` and ``ref_ring_check`` against a shift register of the same depth, each seen to fire on a copy that reads the wrong slot
   * - PW-3
     - The gates of ``in_data_q``, ``in_side_q`` and ``chain_data_q`` can't take their enable from a register inside the partition, and sit about 1.4 ns early in the tree.
     - minor
     - They are the named exceptions to the enable rule, take ``sp_in_valid`` and ``ch_in_valid`` straight from the ports, and their port-to-gate paths join the budget derivation (``constraints/ric_part.sdc``, doc/interface.rst).
     - the partition's flow reports at placement and after the tree (runs/029); sign-off ``slack`` of both levels and ``make boundary-timing``
   * - Estimate
     - The plan counted the gates and selects at nothing and the delay lines at their whole register power. Each slot's D pin still sees the operand bus every cycle, so the rings save about 1.7 mW a partition, and the block comes to about 62.2 mW against the 63.0 mW goal.
     - minor
     - The estimate was restated, and power is judged on the first placed and routed netlists, not only at the end.
     - sign-off ``power`` of both levels and the goal ``power_mw`` of ``ric_top``; the breakdown by clock source (``make power-breakdown``, runs/028 and runs/031)

Release 1.3.1 review
--------------------

Release 1.3.1 signs off the clock-gated design of release 1.3 on a new base
layout of both levels, with no RTL change. The first row was found by the
release run of 1.3 (run 032) and read against the cell library; the plan
for 1.3.1 was then worked through case by case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - SG-1
     - With the spare flops' clock gate closed in function (enable tied low, test enable on ``scan_en``), the spare flops have no clock, and the SCD of each flop that follows one in a chain is an endpoint whose data comes from an unclocked flop: 37 in the partition and 44 in the top, in ``func`` as well as ``shift``, since the kit's SCD checks carry no ``when`` condition. ``constrained`` fails at both levels on the design, not the timer.
     - serious
     - The spare flops are clocked from their level's free-running clock net again and balanced in its tree; the gate and its tie leave both levels; the three pending rows are withdrawn. The floorplan check holds every spare flop's CLK to being reached from ``clk`` through buffers and inverters without inversion.
     - ``signoff run --early`` on both placed levels, ``constrained`` 19 of 19 at each (run 033); sign-off ``constrained`` at both levels in both modes in the release run (run 036)
   * - SG-2
     - The plan named the north-bound buses for the south band, but they start at the spine centre and never reach it; the south band's nets are the input word on its way to the parser and the scan and reset nets.
     - serious
     - The congestion map of the 1.3.1 top's own route is read band by band with the nets on each band's overflowing gcells, local or passing (``make congestion-bands``). The change chosen from them is a layer plan: nets whose pins span more than 400 um route on Metal4 to TopMetal1, the clock trunk on its own layers. No floorplan blockage is used.
     - runs/034: the nets of each band, with the port nets of the south band traced to their registers
   * - SG-3
     - One pair of builds can't judge the overflow change: the top's overflow moved by hundreds of tracks on a change of the partition alone, and 1.3.1 changes the partition's tree.
     - serious
     - The change is judged against the 1.3.1 top built without it from the same netlists and partition views, and also at three placement densities, on each band's overflow and demand and the total.
     - runs/034: 580 to 58 tracks at the flow's density; at 0.68 and 0.75 the centre and north bands fall or stay at zero, the south band falls at 0.75 and not at 0.68 (466 to 470), which the record and the README state
   * - Estimate
     - The plan counted the spare flops at 0.8 mW and left out their share of the tree; the block comes to about 62.3 mW, 0.6 to 0.75 mW under the goal.
     - minor
     - The first routed partition's power was read before the top was built, and ``runs/signoff.csv`` was recorded again before the release run.
     - runs/033 (14.069 mW a partition, 62.79 mW for the block before the layer plan); the release run's ``power`` and goal (run 036)
   * - Flat timing
     - Flat timing skipped any register that no clock reaches, so a spare flop off the clock net would drop out of its results unseen, and two bad-case targets of the own checks were built on the gate.
     - minor
     - The flat session stops at any register clock pin that no clock reaches; the gate's targets and cases leave; the new case ``tests/cases/spare_clock_bad`` holds a spare flop off the clock net.
     - ``make check-spare-clock-bad`` (floorplan check) and ``make check-flat-spare-clock-bad`` (flat timing), both failing as they must (run 033)

Release 2.0
-----------

Release 2.0 closes the same block at 100 MHz (10.000 ns) at the slow
corner, as a drop-in replacement for release 1.3.1 with the same function,
ports, outline, partition pins, taps, grid and feed points. The plan was
worked through against the kit's Liberty and LEF, and the power figures of
release 1.3.1 were read again against the workload's activity.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - SP-1
     - The sign-off's power check weighs the SRAM Liberty's read and write conditions as if A_MEN, A_REN and A_WEN were independent. In this design A_REN and A_WEN are exclusive and each comes with A_MEN, so reads and writes each happen in about 10.4% of the cycles where the check counts about 1.9%. Every power figure since release 1.2.1 leaves out most of the SRAMs' access energy, and so do static IR and the grid currents.
     - serious
     - ``scripts/sram_power.py`` derives each SRAM's reads and writes from the workload's activity and the Liberty's energies at the power corner, and gives the difference to the check's own figure as ``power.macro_mw`` in the partition's configuration, so that power, IR and the grid currents include it. ``make check-sram-power`` holds the committed value to a fresh derivation. An assertion in the SRAM wrapper holds the enables exclusive and each with A_MEN. Release 1.3.1's figures are corrected on its own layouts, and the 2.0 power goal rests on the corrected figure.
     - runs/037 (1.3.1 corrected, configuration only); ``make check-sram-power`` and ``make check-sram-power-bad``; ``make check-assertions-bad`` (``sram_access.sed`` fires the assertion); the release run's power, IR and goal (run 041)
   * - SP-2
     - The kept outline leaves about 637,000 um2 for standard cells, so a point of starting utilization is about 6,370 um2. At 56.56% in release 1.3.1, about 2,800 um2 of growth from a synthesis at 10 ns passes 57%.
     - serious
     - The first synthesis at 10 ns is read against the budget before any layout, and synthesis upsizes only where a path needs it. The floorplan's utilization check holds 55% to 57% on the kept outline.
     - runs/038 (first synthesis and placement at 10 ns: 56.95%); the release run's floorplan check and starting utilization (run 041)
   * - Ports
     - The plan gave output registers 4.35 ns "less the clock's arrival", while sign-off counts port budgets from the mean clock arrival at the registers.
     - minor
     - The plan counts the top's port paths from the mean clock arrival, and only a register's offset from the mean counts against it.
     - doc/plan.rst (Timing budgets); sign-off ``sdc`` and ``slack`` of the top in the release run (run 041)
   * - Slew
     - At the slow corner the SRAM's data-input hold is 1.03 to 1.21 ns, and both it and the read grow with the slew at the SRAM clock pin, which the lead's branch did not bound.
     - minor
     - The branch that makes the lead skips any pin buffer that leaves more than 0.15 ns of slew at the slow corner, and the flow checks the slew after the tree and on the routed partition.
     - runs/039 (0.053 to 0.056 ns slow after routing); flow check ``sram_clock_slew`` in the release run (run 041)
   * - Chain hop
     - The chain hop's 0.65 ns left after 2 x 4.15 + 0.7 ns must also cover 5% OCV on the clock paths that the two H-tree arms don't share.
     - minor
     - The derivation in the plan and the partition's SDC shows the OCV and the 0.2 ns left.
     - doc/plan.rst (Timing budgets); flat timing across the chain hops (``make check-flat``) and the boundary slack of each copy in the release run (run 041)

Release 2.1
-----------

Release 2.1 is release 2.0 with decap cells in its rows and delivered
filled, so that the assembled block passes every density rule of the kit.
The plan was worked through against the kit's density and fill rules, the
SRAM and standard-cell layouts, and the 2.0 partition's GDS, DEF and SPEF.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - FL-1
     - The top's TopMetal2 straps (5 um every 30 um) give 16.6% of the die, and a partition holds no TopMetal2. Fill in the spine, channels and margins alone (5.9% of the die) adds at most 1.8 points, so the block would end near 18.4% against the 25% of TM2.c. A partition that drew its own TopMetal2 fill can't see the straps and would break the fill's spacing to them along every strap in all four copies.
     - serious
     - The top draws TopMetal2 fill over the whole die, partitions included, in ``ric_top``, clear of its own straps.
     - the density deck on the assembled filled GDS (``make check-density``, runs/047 and the release run)
   * - FL-2
     - With the sign-off's density check on at the partition, its global rules become mandatory there, and a partition can't meet them: it holds no TopMetal2 (TM2.c fails at 0%), and its Activ reaches about 35% at best.
     - serious
     - ``decks.density`` is on at the top and off at the partition, and the README says why. The partition's density by layer is reported by the kit's deck run by make (``make density-part``).
     - the sign-off of both levels on the filled layouts (runs/047, release run)
   * - FL-3
     - Decap cells are needed in any case: the block needs about 235,000 um2 more Activ, and Activ fill where no cell lies takes about 206,000 um2 at its densest. 2.0's layouts and margins are therefore not the base of the fill decisions.
     - serious
     - Decaps take the row gaps in place of plain fill cells before detailed routing, tried through detailed routing and the main deck on a copy first (M1.b), then a new base layout of both levels at 10 ns on which the fill distances are chosen.
     - runs/045 (decap trial: routing unchanged, main and extra deck clean at the partition); the new base layout's sign-off (runs/046)
   * - Metal2
     - The densest Metal2 fill at 0.42, 0.70 and 1.00 um from Metal2 gives 32.8%, 26.9% and 22.1% outside a partition's SRAMs, against 23.6% needed, so density caps the Metal2 fill distance before timing does.
     - minor
     - The signal distance on Metal2 is chosen from density first, at most about 0.8 um, and timing is checked at the distance chosen.
     - runs/047 (density by layer); the fill's estimate in flat timing (runs/048)
   * - Outline
     - Partition fill drawn to its outline would sit 0.21 um from a top wire routed at minimum spacing from the abstract's edge, under the fill's spacing, and the partition's run can't see that wire.
     - minor
     - Partition fill stays at least the signal distance inside the outline (0.42 um on Metal1 to Metal5, 3 um on TopMetal1).
     - the assembled block's DRC with fill in the top's sign-off (runs/047, release run)
   * - Power
     - The plan named decap leakage as the power term. It is about 0.06 mW, and the fill's capacitance is the real term, which the power check doesn't see for fill that is only in the GDS.
     - minor
     - The fill's capacitance estimate is applied to an own power run on the workload as well as to flat timing.
     - ``make power-fill`` (runs/044 method, runs/048 on the 2.1 fill)
