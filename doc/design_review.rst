Design review
=============

The plan was reviewed against the requirements before design work started,
by reading only the requirements and the plan and working concrete cases
through them. A second round of cases on the streams and the slicer followed.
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
     - first routed partition: hold report and hold-buffer area (not run yet)
   * - DR-8
     - The SRAM read path has under 1 ns of margin at the slow corner.
     - minor
     - Read data goes straight into a capture register with at most a 2:1
       select in front, and each read-data pin sees at most 20 fF.
     - placed partition: worst read paths at the slow corner; routed
       partition (not run yet)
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
