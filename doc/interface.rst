RF ingress canceller: interface
================================

This is the behaviour that the block shows at its ports and registers. The
reference model (``model/ric_model.py``) implements exactly this text, and the
testbench checks the RTL against it. Figures that verification needs are given
here once.

The block ``ric_top`` takes one 48-bit word per cycle from the FEQ and returns
every accepted word to the trellis decoder exactly L = 20 cycles later. Data
tones come back with the predicted ingress subtracted, reference tones come
back unchanged, and configuration packets come back as their response.

Ports
-----

``ric_top``
~~~~~~~~~~~

============  =====  =========  ==================================================
Port          Width  Direction  Use
============  =====  =========  ==================================================
clk           1      in         clock, 100 MHz (10.000 ns)
rst_n         1      in         asynchronous reset, active low
in_valid      1      in         input word valid
in_data       48     in         input word
out_valid     1      out        output word valid
out_data      48     out        output word
scan_en       1      in         scan shift enable
scan_in       18     in         scan chain inputs
scan_out      18     out        scan chain outputs
============  =====  =========  ==================================================

Every input is sampled on the rising edge of ``clk``. ``out_valid`` and
``out_data`` are driven by registers. There is no backpressure in either
direction.

``ric_part``
~~~~~~~~~~~~

============  =====  =========  ==================================================
Port          Width  Direction  Use
============  =====  =========  ==================================================
clk           1      in         clock tap
rst_n         1      in         synchronous reset, active low
sp_in_valid   1      in         word valid from the top
sp_in_data    48     in         word, in the stream layout
sp_in_side    40     in         per-word sideband from the top
sp_out_valid  1      out        merged output valid to the top
sp_out_data   48     out        merged output word
ch_in_valid   1      in         output valid of the column neighbour
ch_in_data    48     in         output word of the column neighbour
ch_out_valid  1      out        own output valid to the column neighbour
ch_out_data   48     out        own output word
scan_en       1      in         scan shift enable
scan_in       4      in         scan chain inputs
scan_out      4      out        scan chain outputs
============  =====  =========  ==================================================

All partition outputs are driven directly by registers, and all partition
inputs except ``clk`` and ``scan_en`` are captured directly by registers. ``sp_out_data`` and
``ch_out_data`` are zero while their valid is low, so the merge at the top and
in the partition is an OR of its sources.

Two inputs also enable clock gates. ``sp_in_valid`` opens the gates of the
input word and sideband registers, and ``ch_in_valid`` the gate of the chain
word register, so those registers load only with a valid word and hold
between words. Their data are read only where the registered valid is high.
A gate's clock arrives about 1.4 ns before the partition's registers, so
these two ports see a latch setup check that ends that much earlier than a
register's. With the input budgets of ``constraints/ric_part.sdc`` (50% of
the period outside on the spine, 55% on the chain) about 3.25 ns is left
inside for ``sp_in_valid`` and 2.75 ns for ``ch_in_valid``, for the input
buffer, the wire to the gate and the latch setup. The gates are placed beside
their ports. Hold at these gates gains the same 1.4 ns, so the chain inputs'
-0.25 ns minimum input delay is covered there without padding. The partition passes a ``ch_in``
word to ``sp_out`` unchanged. Scan chains are
stitched after synthesis. Until then ``scan_out`` is tied low and
``scan_in`` is unread.

Word layout
-----------

Both streams use this layout.

=======  =====  ===================================================
Bits     Field  Meaning
=======  =====  ===================================================
47:36    I      in-phase sample, two's complement
35:24    Q      quadrature sample, two's complement
23:10    tone   tone index, 0 to 16383
9:6      line   line number, 0 to 15
5:2      bits   bit load of the tone, 0 to 15
1        ref    reference tone (carries only ingress)
0        cfg    configuration packet
=======  =====  ===================================================

A word with ``cfg`` set is a configuration packet, whatever its ``ref`` bit.
Any other word is a tone word, either a reference tone (``ref`` set) or a data
tone. A partition serves the lines whose number modulo 4 equals its index, so
``u_part0`` serves lines 0, 4, 8 and 12.

Latency
-------

A word sampled at ``in_*`` on rising edge n is presented on ``out_*`` so that
the decoder samples it on edge n + 20. The latency is the same for every kind
of word, so output words never collide and need no arbitration. Dropped words
(see below) produce no output word. In an idle output cycle ``out_valid`` is
low and ``out_data`` is zero.

Inside the block the cycles are shared out as follows, counted as the edge on
which a register captures the word.

============================================  ======
Register                                      Edge
============================================  ======
input port register (top)                     n
partition input register (``sp_in`` sampled)  n + 4
own result, drives ``ch_out``                 n + 15
chain capture in the neighbour (``ch_in``)    n + 16
partition output register (``sp_out``)        n + 17
top spine register                            n + 18
output port register                          n + 19
============================================  ======

So at the partition's ports: a word sampled from ``sp_in`` on edge m is
sampled from ``sp_out`` on edge m + 14 and from ``ch_out`` on edge m + 12, and
a word sampled from ``ch_in`` on edge k is sampled from ``sp_out`` on edge
k + 2. The partition merges its own delayed result with the chain input into
``sp_out``. Because the two partitions of a column serve different lines and at
most one word enters per cycle, at most one of the two is valid in a cycle.

Sideband
~~~~~~~~

The top classifies every word before it reaches a partition and sends the
outcome with it on ``sp_in_side``. Configuration packets and dropped words
never enter a partition.

=======  ==========  =========================================================
Bits     Field       Meaning
=======  ==========  =========================================================
9:0      ord         data tone: its ordinal (0 to 1023); reference: its slot
10       sym_start   the word starts a new symbol of its line
11       pass        the word passes unchanged, with no computation
12       restart     clear the line's high-water mark before treating the word
13       cancel      cancel enable of the line
14       adapt       adapt enable of the line
18:15    step        step size k of the line
34:19    recip_m     reciprocal mantissa R of the line
39:35    recip_e     reciprocal exponent X of the line
=======  ==========  =========================================================

In the partition, ``sym_start`` empties the line's reference store before the
word is treated. A reference with ``pass`` clear is stored in slot ``ord``,
and the line then holds ``ord`` + 1 references. A data tone with ``pass``
clear is computed at ordinal ``ord`` over the references that the line holds.

Stream rules
------------

The FEQ sends tone words tone-major across the lines, one slot per line for
each tone index. The block depends on two spacing rules, which it checks for
every tone word against the tone words that it has accepted earlier.

1. A tone word is dropped if an accepted tone word of the same partition
   (line numbers equal modulo 4) was sampled 1, 2 or 3 edges earlier.
2. A tone word is dropped if an accepted tone word of the same line was
   sampled 1 to 15 edges earlier.

A dropped word gives no output word and adds one to its line's error counter.
Spacing is measured from accepted words only, so a dropped word does not push
out the next one. Configuration packets are not bound by either rule, are
never dropped, and do not count as tone words for the rules.

Symbols
-------

Each line's tone words form symbols. A tone word starts a new symbol of its
line in three cases:

* it is the line's first tone word since reset;
* it is a reference tone, and the line's previous tone word was a data tone;
* the line's previous tone word was of the same kind (reference or data), and
  this word's tone index is not above the previous word's index.

A data tone after a reference tone never starts a symbol. The line's
"previous tone word" is the last tone word of that line on the input, whether
it was accepted or dropped. So an ordinary symbol (references ascending, then
data tones ascending) is one symbol, and so are symbols that carry only
references or only data tones. Note that a data-only symbol right after a
reference-only symbol joins it, because a data tone after a reference never
starts a symbol. The FEQ therefore keeps sending at least one reference in
every symbol of a line once it has sent any, or the line's adapt and cancel
enables are cleared across such a change.

For each line the top keeps, within the current symbol:

* the reference count, the number of accepted reference tones (saturates at 15);
* the data count, the number of accepted data tones (saturates at 2047);
* the pass state, set when a word of the symbol is dropped, and for the
  line's first symbol after reset.

A new symbol clears both counts and the reference power. It sets the pass
state if the word that starts it is dropped or is the line's first tone word
since reset, and clears it otherwise. A dropped word sets the pass state of
its symbol. Dropped words do not advance the counts. The first symbol after
reset passes unchanged because the block cannot tell whether it saw that
symbol's first reference: a line released in the middle of its references
would otherwise train coefficients against the wrong reference slots.

Each accepted tone word is then treated as follows.

================================  ===========================================
Word                              Treatment
================================  ===========================================
any word while pass state is set  passes unchanged, no computation
reference, count 0 to NREF-1      stored in slot = count, adds to the power
reference, count NREF to 7        passes unchanged, not stored, no error
                                  (only when NREF is below 8)
reference, count 8 or more        passes unchanged, not stored, one error
data tone, count 0 to 1023        computed with ordinal = count
data tone, count 1024 or more     passes unchanged, one error
================================  ===========================================

NREF, the number of references held per line, is 8 in this release (package
``ric_pkg``). It can be set from 6 to 8 at build time. The plan allowed up to
12, but the stream carries at most 8 references a symbol and the ninth is
always a surplus error, so slots beyond the eighth could never be filled. A word that passes unchanged leaves the coefficients and
the high-water mark of its line as they are, but a restart request that such
a word takes still clears the mark. The counts and the surplus errors
advance in the pass state as well, so a reference in the pass state counts in
REFCOUNT but is neither stored nor added to the reference power.

A reference tone always leaves the block unchanged.

Prediction and cleaning
-----------------------

A data tone that is computed has line l, ordinal n (0 to 1023), input sample
y = (yI, yQ) and bit load b. The partition holds the m references stored so
far in the line's current symbol, at tone indices t0 < t1 < ... < t(m-1).
They ascend strictly, because a reference whose index is not above the
previous one starts a new symbol.

Reference select. With m of 4 or less, all m references are selected and the
missing terms are zero. With m above 4 the four nearest references to the data
tone's index t are selected, a tie in distance going to the lower index. They
are always four adjacent slots s to s+3, with::

    s = number of j in 0 .. m-5 with 2t > t(j) + t(j+4)

The selected references r0 to r3 are taken in slot order (ascending tone
index).

Coefficients. Each line has an SRAM of 2048 words of 64 bits. Ordinal n uses
word 2n for coefficients w0 and w1 and word 2n+1 for w2 and w3. A coefficient
is a complex number of two signed 16-bit parts with 13 fraction bits (value
W / 8192).

================  ==========  =========================
SRAM word bits    Word 2n     Word 2n+1
================  ==========  =========================
63:48             w0 real     w2 real
47:32             w0 imag     w2 imag
31:16             w1 real     w3 real
15:0              w1 imag     w3 imag
================  ==========  =========================

If n is at or above the line's high-water mark, all four coefficients read as
zero, whatever the SRAM holds.

Prediction, with products and sums exact::

    accI = sum over j of (wj.re * rj.I - wj.im * rj.Q)
    accQ = sum over j of (wj.re * rj.Q + wj.im * rj.I)
    pI   = (accI + 4096) >> 13          arithmetic shift
    pQ   = (accQ + 4096) >> 13
    eI   = sat12(yI - pI)               saturate to -2048 .. 2047
    eQ   = sat12(yQ - pQ)

The output word is the input word with I and Q replaced by (eI, eQ) when the
line's cancel enable is set, and the input word unchanged when it is clear.

Slicer. The FEQ scales every tone by one complex gain, so its I and Q
spacings are equal. It scales a tone of bit load b so that the square grid of
k = ceil(b/2) bits on each axis spans the 12-bit range. That grid has 2^k
levels on each axis at the odd multiples of 2^(11-k), and every point of the
tone's constellation lies on it (an odd b gives a cross or, for b = 1 and 3,
a subset of the grid). The slicer decides on the square grid, so the decision
keeps the top k bits of the sample and sets the next bit, on both axes::

    d = (e with bits 11-k .. 0 cleared) | 2^(11-k)     for k = 1 .. 8
    d = 0                                               for k = 0

For example, at b = 4 (k = 2) the levels are -1536, -512, 512 and 1536 on
each axis, and a sample of 700 decides 512. At b = 5 (k = 3) both axes have
levels spaced 512 apart. At b = 15 (k = 8) both axes have 256 levels spaced
16 apart (-2040 to 2040). Deciding on the square grid can return a corner
point that a cross constellation lacks, but only for a sample further than
half a spacing outside the cross.

Error. epsI = eI - dI and epsQ = eQ - dQ.

Coefficient update
------------------

The update runs for a computed data tone when the line's adapt enable is set
and b is not 0. Tones with bit load 0 carry no constellation and never adapt.

The top attaches to every tone word the reciprocal of the line's reference
power as a mantissa R (16 bits) and exponent X (5 bits), so that 1/P is about
R / 2^(16+X) (see below). With step size k (register CTRL) the update is
normalized LMS with mu = 2^-k::

    uI  = (epsI * R + 32768) >> 16
    uQ  = (epsQ * R + 32768) >> 16
    sh  = max(0, X + k - 13)
    vj.re = uI * rj.I + uQ * rj.Q                 (eps times conj(rj))
    vj.im = uQ * rj.I - uI * rj.Q
    dj  = vj                                      if sh = 0
    dj  = (vj + 2^(sh-1)) >> sh                   otherwise, per part
    wj' = sat16(wj + dj)                          per part

In exact arithmetic this is w += mu * eps * conj(r) / P in the coefficients'
units. For a very weak reference set (X + k below 13) the shift is held at
zero, which limits the gain to keep the loop stable. Missing references
(rj = 0) give dj = 0.

Write-back. The tone writes words 2n and 2n+1 of its line's SRAM when it
adapts, or when n is at or above the line's high-water mark. The words hold
wj' where the tone adapts and wj otherwise (zero above the mark). A later tone
of the line always reads what earlier tones wrote, whatever the spacing that
the stream rules allow; the partition forwards write-backs that are still
buffered.

High-water mark
---------------

Each line has a high-water mark, 0 to 1024, of coefficient ordinals written
since its restart. Reset clears every mark. When a computed data tone's
ordinal equals the mark, the mark rises by one after the tone. A restart
(register RESTART) clears the mark when the line's next accepted tone word
reaches the partition, before that word is treated. The SRAMs power up with
random contents, and no output ever depends on them.

Reference power and reciprocal
------------------------------

For each line the top sums the power of the stored references of the current
symbol::

    P = sum over stored references of (I*I + Q*Q)          (27 bits)

If P is 0 then R = 0 and X = 0. Otherwise, with z the position of P's leading
one (0 to 26)::

    Pn = floor(P * 2^15 / 2^z)                             (2^15 .. 2^16-1)
    R  = min(65535, floor(2^31 / Pn))
    X  = z

A new symbol clears P, R and X, and a computation still running for the
previous symbol never lands. After each stored reference the reciprocal is
recomputed within 14 cycles, so every data tone of the line uses the
reciprocal over all references stored before it (rule 2 keeps a data tone at
least 16 cycles behind its line's last reference).

Configuration packets
---------------------

A packet reads or writes one register of the line in its line field.

=======  =========  ====================================================
Bits     Field      Meaning
=======  =========  ====================================================
47:32    wdata      write data; in the response, the read data
27:24    addr       register address
23       write      1 for a write, 0 for a read
9:6      line       line number
0        cfg        1
=======  =========  ====================================================

Other bits are not interpreted. The response is the packet word with bits
47:32 replaced by the register's value as of the packet's entry, that is
after every earlier word and before the packet's own write. It leaves exactly
L cycles after the packet, in the output stream. A write takes effect for
every word that enters after the packet.

Registers, one set per line:

=====  =========  ======  =======  ===============================================
Addr   Name       Access  Reset    Contents
=====  =========  ======  =======  ===============================================
0x0    CTRL       RW      0x0013   bit 0 cancel enable, bit 1 adapt enable,
                                   bits 7:4 step size k (mu = 2^-k)
0x1    RESTART    RW      0x0000   any write sets the restart request; bit 0 reads
                                   it; it clears when the line's next accepted
                                   tone word takes it to the partition
0x2    ERRORS     RW      0x0000   error count, saturating at 0xFFFF; any
                                   access, a read or a write, clears it
0x3    REFCOUNT   RO      0x0000   reference count of the current symbol
0x4    RECIPM     RO      0x0000   reciprocal mantissa R
0x5    RECIPE     RO      0x0000   reciprocal exponent X in bits 4:0
0x6    DATACOUNT  RO      0x0000   data count of the current symbol in bits 10:0,
                                   0 to 2047 (from release 1.1)    
other  none       RO      0x0000   reads as zero, writes are ignored
=====  =========  ======  =======  ===============================================

Unused bits read as zero. Writes to read-only registers are ignored. A word
entering in the cycle after a write sees the new value.

DATACOUNT is the data count that the top keeps for the stream rules (see
Symbols). It counts every accepted data tone of the symbol, including those
that pass unchanged or carry a surplus error, and holds at 2047. A line that
has seen no tone word since reset reads 0. Read in the idle cycles after a
symbol, DATACOUNT gives the number of data tones that the line accepted in it,
so lost tones show per line without summing ERRORS over time. For example,
after a symbol of 8 references and 1,024 data tones it reads 0x0400.

A dropped duplicate tone word (one whose index is not above the previous
word's) still starts a new symbol. A read after such a symbol then gives the
data tones accepted since the drop, not the total of the symbol that the FEQ
sent.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - register write, then a tone of the line in the next cycle
     - the tone uses the new value
   * - tones of the line already inside when a CTRL write enters
     - they keep the value they entered with
   * - RESTART write while tones of the line are inside
     - those tones are unaffected, and the mark clears with the next accepted tone word
   * - RESTART write and a dropped word
     - the request waits for an accepted tone word
   * - read of ERRORS in the cycle after a dropped word
     - includes that word's error
   * - read of ERRORS, then an error of the line in the next cycle
     - the read returns the count and clears it, and the error counts from zero, so the next read returns 1
   * - two reads of the line's ERRORS with no error between
     - the count, then 0
   * - write to ERRORS
     - the response carries the count, and the count clears
   * - reads and writes of the line's other registers, and accesses to another line's ERRORS
     - the count stays as it is
   * - read of ERRORS at 0xFFFF
     - returns 0xFFFF, and the count starts again from zero
   * - read of ERRORS in mid-symbol
     - CTRL, a pending restart request and the reference power keep their values, so the rest of the symbol is treated as if there were no read
   * - read of ERRORS from the first cycle in which a word can be accepted after reset
     - 0
   * - access to ERRORS and an error in the same cycle
     - cannot happen, since one word enters a cycle
   * - read of RECIPM or RECIPE sampled on edge n + 1 to n + 16, after a stored reference of the line sampled on edge n
     - returns the value before or after that reference (before a reference that starts a symbol, the previous symbol's value or zero); the order is free. RECIPM and RECIPE switch on the same edge. A symbol start of the line, by any word including a dropped one, ends that window, and later reads return the new symbol's value
   * - read of REFCOUNT after a reference
     - includes that reference
   * - read of DATACOUNT after a data tone of the line
     - includes that tone, whether it was computed, passed or a surplus word
   * - read of DATACOUNT after a dropped word of the line that starts no symbol
     - the count is unchanged, because a dropped word is not counted
   * - read of DATACOUNT after a symbol start of the line by an accepted word
     - the count restarts, at 1 if the starting word is a data tone and at 0 if it is a reference
   * - read of DATACOUNT after a symbol start of the line by a dropped word
     - 0, and later data tones count from there
   * - read of DATACOUNT before the line's first tone word since reset, from the first cycle in which a word can be accepted
     - 0
   * - read of DATACOUNT after the line's 2,046th, 2,047th and later data tones of a symbol
     - 2046, then 2047 for every later data tone of that symbol
   * - coefficient read and a buffered write-back of the same address
     - the read takes the buffered data
   * - two partitions' outputs and a response at the output merge
     - at most one is valid in a cycle, by the fixed latency, so there is no arbitration

For example, line 3 has an ERRORS count of 0, takes a tone word on edge n
and then sees the words below. Rule 2 drops its tone words up to edge n + 15, and each response leaves
20 edges after its packet.

=======  =======================================  ==============
Edge     Word                                     Response
=======  =======================================  ==============
n + 1    tone word of line 3, dropped             none
n + 2    tone word of line 3, dropped             none
n + 3    read ERRORS of line 3                    2
n + 4    tone word of line 3, dropped             none
n + 5    read ERRORS of line 3                    1
n + 6    read ERRORS of line 3                    0
n + 7    tone word of line 3, dropped             none
n + 8    read CTRL of line 3                      CTRL
n + 9    write DATACOUNT of line 3                DATACOUNT
n + 10   read ERRORS of line 4                    line 4's count
n + 11   write ERRORS of line 3                   1
n + 12   read ERRORS of line 3                    0
=======  =======================================  ==============

Reset
-----

``rst_n`` is asynchronous and active low. It resets a two-stage synchronizer
at the top, whose output is the synchronous reset of every other register,
delivered to the partitions through a register pipeline.

Reset clears every valid bit in every pipeline, the per-line registers to
their reset values, the symbol and rule history, the reference stores, the
reciprocals, the high-water marks and the write-back buffers. It does not
clear the SRAMs. While the block is in reset, ``in_valid`` is ignored and
``out_valid`` is low.

The minimum reset length is 4 rising edges of ``clk`` with ``rst_n`` low.
Driven synchronously (changing just after an edge), with ``rst_n`` rising
after edge k, words sampled on edges up to k + 2 are ignored and the first
word that can be accepted is sampled on edge k + 3. Assertion acts at once on
the synchronizer's output: with ``rst_n`` falling just after edge j, the
outputs sampled on edge j + 1 still show the word that the output register
loaded on edge j, and from edge j + 2 on ``out_valid`` stays low until words
accepted after reset come out. Words still inside when reset is asserted are
lost. Because ``rst_n`` is asynchronous, a fall at any other time reaches the
registers' synchronous reset inputs at an arbitrary point of the cycle: the
output sampled on the following edge may then be the word due, an idle
output or a mixture of the two, and the decoder must ignore it. From the
second edge after the fall on, the output is idle. A fall counts from the
first edge that it reaches. The paths from ``rst_n`` are bounded at 5 ns, so
a fall less than 5 ns before an edge may count from the edge after that one.

A rise at any time between edge k and edge k + 1 counts as a rise just after
edge k. The synchronizer first samples it high on edge k + 1, so the first
word that can be accepted is sampled on edge k + 3. A rise within the
synchronizer's recovery time of edge k + 1 may be taken one edge later, and
the first word is then accepted on edge k + 4. In shift mode the tester holds
``rst_n`` high.

Scan
----

Full scan with muxed scan flops. Partition k carries chains 4k to 4k+3 on
``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]``, and the top carries chains 16
and 17. ``scan_en`` high selects shift; clock gates are transparent then.
After shift, a reset must come before the block takes words, and ``out_valid``
and ``out_data`` are undefined from the first edge in shift until that reset.

Size
----

The plan estimates 18,000 cells a partition and 10,000 at the top, about
82,000 cells and 16 SRAMs in the block. As placed and routed in release
2.0, the block holds 95,799 cells, fill, antenna diodes and macros aside
(``make cell-count``, run 041):

=======================  ========  =======  =======================
Class                    ric_part  ric_top  Block (top + 4 copies)
=======================  ========  =======  =======================
logic                    14,564    6,125    64,381
scan flops               3,623     3,277    17,769
clock buffers and gates  954       704      4,520
hold cells               483       289      2,221
port buffers             166       114      778
ties                     766       570      3,634
spare cells              492       528      2,496
all placed cells         21,048    11,607   95,799
=======================  ========  =======  =======================

Every flop of the kit has a reset pin, and a flop without a reset ties it
off, so a tie cell drives up to 8 such pins. The spare cells are 41 groups
of 12 in a partition and 44 in the top (doc/integration.rst), and the
spare flops are scan flops outside the 17,769 above. NREF is 8, the largest
setting that the stream can fill, so the planned size is the one measured
here.

RTL freeze
----------

The RTL is frozen at commit 61b84ae. Both levels were signed off on it (the
partition in runs 004, the top in run 007, ``runs/``), with the line and
branch coverage of the testbench above 90% at both levels. A later change to
``rtl/`` needs a reason from a sign-off report, a review item or a failing
test, named in its commit message, and then repeats synthesis, layout and
the whole sign-off of every level that it touches.

Since the freeze, ``rtl/`` has gained the register DATACOUNT, ERRORS
clear-on-access, the partition's clock gating and checks that synthesis
leaves out. The README gives the release of each change.
