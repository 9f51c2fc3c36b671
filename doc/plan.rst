Camas-BFI beam interleaver
==========================

The block ``bfi`` is the dual-frequency beam interleaver of the sonar processor.
It takes a valid-only stream of element samples from the receive front-end,
forms overlap-save blocks of 256 samples that advance by 192, and for each block
computes 16 range FFTs, the matched filter of both bands, 256 spatial FFTs and 32
inverse range FFTs, in place in one of two sets of spectra banks.
It sends 16 beams of 96 range samples in each of two bands to image formation.
Coefficients and control arrive over AXI4-Lite.
The block is flat, on IHP SG13G2, with ten ``RM_IHPSG13_1P_512x64_c2_bm_bist``
macros, and closes at 114 MHz (base) and at 118 MHz by timing ECO (``eco118``).

Ports, registers and the order of events at the ports are specified in the
interface document (doc/interface.rst).
This document specifies the processing, the memories, the units and their
timing, the floorplan and the clocks.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - elements
     - 16
   * - block length, advance, overlap
     - 256, 192, 64 samples
   * - bands
     - 2 (low: bins 0 to 127, high: bins 128 to 255)
   * - beams
     - 16 per band
   * - range samples out
     - 96 per beam and band (3,072 beats per block)
   * - throughput target
     - one block every 24,000 ``core_clk`` cycles, sustained
   * - ``BUTTERFLY_UNITS``
     - 2 (accepted 1 to 2)
   * - sample and coefficient format
     - complex, 16-bit two's complement I and Q, coefficients in Q1.15

Number formats
--------------

A complex value occupies 32 bits as {q[15:0], i[15:0]}.
A 64-bit memory word holds two of them: half 0 in bits [31:0] and half 1 in bits
[63:32].
Coefficients use the same layout and are read as Q1.15 (the integer value over
32768).

Every rounding and every sum that is written back saturates to the range of its
result (-32768 to 32767 for 16 bits).
The scaling rules below keep every result inside that range for any input and
any coefficient word, so the saturation is a guard that no input reaches.

Arithmetic
----------

The functions below define the arithmetic exactly.
The reference model and the RTL implement them bit for bit.

.. list-table::
   :header-rows: 1

   * - name
     - definition
   * - ``m(x)``
     - ``x`` for ``x >= 0``, else ``-x - 1`` (the bitwise inverse)
   * - ``shift(x, k)``
     - ``x >>> k``, arithmetic shift right, rounding toward minus infinity
   * - ``round15(p)``
     - ``sat16((p + 2**14) >>> 15)`` for a full-precision product sum ``p``
   * - ``cmul(a, c)``
     - ``round15(ar*cr - ai*ci) + j round15(ar*ci + ai*cr)``
   * - ``cmulconj(a, c)``
     - ``round15(ar*cr + ai*ci) + j round15(ai*cr - ar*ci)``
   * - ``rmul(a, s)``
     - ``round15(ar*s) + j round15(ai*s)`` for a real 16-bit ``s``
   * - DIF butterfly
     - ``a' = sat16(a + b)``, ``b' = cmul(sat16(a - b), w)``
   * - DIT butterfly
     - ``t = cmul(b, w)``, ``a' = sat16(a + t)``, ``b' = sat16(a - t)``
   * - output rounding
     - ``sat15((x + 1) >>> 1)`` for each of I and Q

``cmulconj`` is computed from its own formula, never by negating ``ci``, because
``-(-32768)`` does not fit 16 bits.

Block floating point
~~~~~~~~~~~~~~~~~~~~

Every stage applies its shift ``k`` to both operands on the read side, before the
butterfly or the multiply.
The shift is chosen from the peak ``P`` of the values that the stage reads, where
``P`` is the bitwise OR of ``m(x)`` over every I and Q component:
``k = 2`` if ``P[14]`` is set, else ``k = 1`` if ``P[13]`` is set, else ``k = 0``.
Every shifted component then lies in ``[-2**13, 2**13)``, so ``a + b`` and
``a - b`` fit 15 bits and a product with a coefficient of magnitude at most 1
stays below ``2**14 * sqrt(2)``.

The peak of a stage's input is the OR over the values written by the stage
before it, accumulated as they are written.
The first range stage takes its peak from the input writer, over every sample of
the block including the restored overlap.

.. list-table:: Scale groups
   :header-rows: 1

   * - stage
     - one shift for
     - taken from
   * - range stage 0
     - the block
     - the writer's input peak
   * - range stages 1 to 7, matched filter
     - the block
     - the outputs of the stage before
   * - spatial stage 0
     - each band
     - the matched filter's outputs of that band
   * - spatial stages 1 to 3
     - each band
     - the outputs of the stage before, per band
   * - inverse stage 0 of group ``g``
     - each band
     - the outputs of spatial stage 3, per band
   * - inverse stages 1 to 6 of group ``g``
     - each band of group ``g``
     - the outputs of the group's stage before, per band

The range stages share one scale because the spatial FFT combines all elements.
The spatial stages keep one scale per band because each inverse FFT combines all
bins of one band.
Each group of inverse FFTs (two beams, both bands) keeps its own scale, so its
beams are final as soon as its last stage ends and can leave while other groups
are still transformed.

The exponent of group ``g`` and band ``h`` is the sum of the 8 range shifts, the
matched filter's shift, the 4 spatial shifts of band ``h``, the 7 inverse shifts
of group ``g`` and band ``h``, and 1 for the output rounding.
A beat's I and Q times ``2**exponent`` is its value in units of the input's
least significant bit, for the scaling of the transforms as defined here (no
1/N factor in either direction).
A stage shifts only while its peak is at or above ``2**13``, so the shifts up
to any stage exceed the true growth of the data by at most one count.
With 16-bit input and the growth of 256, 16 and 128-point transforms, the
exponent stays below 25, inside the 5-bit field, and the reference model checks
this on every block.

Memories and word layout
------------------------

.. list-table::
   :header-rows: 1

   * - instances
     - use
   * - ``u_spectra_a0`` to ``u_spectra_a3``
     - set A, banks 0 to 3
   * - ``u_spectra_b0`` to ``u_spectra_b3``
     - set B, banks 0 to 3
   * - ``u_overlap``
     - the last 64 samples of each element, word ``32e + m`` holding samples
       ``192 + 2m`` and ``193 + 2m`` of element ``e``
   * - ``u_coef``
     - the coefficient tables (see below)

Each set holds one block: 16 elements of 256 complex samples, 4,096 samples in
2,048 words.
The set is organised in 512 rows of four words (eight samples).
Row ``r = 32e + rr`` (element or beam position ``e``, row ``rr`` from 0 to 31) is
at address ``r`` in every bank of the set.
Within an element, position ``p`` (0 to 255) lies in row ``rr = p[7:3]``, word
``w = p[2:1]`` and half ``h = p[0]``.

Word ``w`` of row ``r`` lies in bank ``w XOR {par(e), par(rr)}``, where ``par`` is
the XOR of all bits of its argument and ``{x, y}`` is the 2-bit value with ``x``
as its upper bit.
Every slot below reads four words whose rows differ from each other in one bit of
``e``, one bit of ``rr``, or both, or in which the word index differs, and this
bank function places such four words in four different banks.
The scheduler therefore never meets a bank conflict, and the 9-cycle path from
read to write-back needs no conflict check.

The writer stores sample ``n`` of element ``e`` at position ``p = n``.
Range FFTs are decimation in frequency (DIF) with natural-order input, so after
them position ``p`` holds bin ``bitrev8(p)``, and half ``h`` of every word holds a
bin of band ``h``.
The spatial FFTs act on all halves alike and leave beam ``bitrev4(e)`` at beam
position ``e``.
Inside one band the 128 bins then stand at in-band position ``q = p >> 1`` in
bit-reversed order (bin ``bitrev7(q)`` of that band), which is the input order of
a decimation-in-time (DIT) inverse FFT.
The inverse FFTs of both bands of a beam run together, one in each half of every
word, and leave range sample ``n`` at ``q = n`` in natural order: word ``w`` of row
``rr`` holds sample ``4rr + w`` of band 0 in half 0 and of band 1 in half 1.

Coefficient memory
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - words
     - table
     - contents of word ``j`` (half 0, half 1)
   * - 0 to 127
     - replica
     - for ``j = 4rr + w``: the replica spectrum at bin ``bitrev8(8rr + 2w)`` (low
       band) and at that bin plus 128 (high band)
   * - 128 to 143
     - shading
     - word ``128 + e``: real weights of element ``e`` for band 0 and band 1 in the
       I fields, Q fields unused
   * - 144 to 271
     - range twiddles
     - per stage, see below
   * - 272 to 286
     - spatial twiddles
     - per stage, see below
   * - 287 to 413
     - inverse twiddles
     - per stage, see below
   * - 414 to 511
     - unused
     - readable and writable over AXI, never read by the engine

The replica is the 256-point DFT of the transmitted chirp, sampled at the element
rate, starting at time 0 and no longer than 65 samples.
The matched filter multiplies by its conjugate, which correlates each element
with the chirp.
Each table value has magnitude at most 1, except that rounding can leave a
twiddle up to ``2**-15`` above it, which the overflow bounds above allow for.

Twiddles are stored per stage in the order the stage's slots use them (below),
so that a slot needs one coefficient word for both units.
With ``W(N, k) = exp(-2 pi i k / N)``, rounded to Q1.15 as
``sat16(round(32768 x))`` on each part:

.. list-table::
   :header-rows: 1

   * - stage
     - words (offset in table)
     - word ``j``
   * - range ``s`` = 0 to 4 (stride ``S = 2**(7-s)``)
     - ``S/2`` (0, 64, 96, 112, 120)
     - ``W(2S, 2j)``, ``W(2S, 2j+1)``
   * - range 5 (stride 4)
     - 2 (124)
     - ``W(8, 2j)``, ``W(8, 2j+1)``
   * - range 6 (stride 2)
     - 1 (126)
     - ``W(4, 0)``, ``W(4, 1)``
   * - range 7 (stride 1)
     - 1 (127)
     - ``W(2, 0)``, ``W(2, 0)`` (half 1 is not read)
   * - spatial ``t`` = 0 to 3 (stride ``T = 2**(3-t)``)
     - ``T`` (0, 8, 12, 14)
     - ``W(2T, j)`` in both halves
   * - inverse ``u`` = 0 to 6 (stride ``Q = 2**u``)
     - ``Q`` (0, 1, 3, 7, 15, 31, 63)
     - ``W(2Q, -j)`` in both halves

Passes and slots
----------------

The engine works on the transforming set in slots.
A slot reads four words, one from each bank, in one cycle and writes the four
results back to the same places nine cycles later.
Each butterfly unit takes two of the words, (X, Y), and performs two butterflies
on them:

* across: (X half 0, Y half 0) and (X half 1, Y half 1), the first operand of
  each being the lower position;
* within: (X half 0, X half 1) and (Y half 0, Y half 1).

Both units use the same coefficient word in a slot, in across mode half 0 for
their first butterfly and half 1 for their second; in within mode both take
half 0.
The tables below give, for each stage, the set of slots.
Unit 0 takes words X0 and Y0, unit 1 takes X1 and Y1.
``(e, rr).w`` is word ``w`` of row ``32e + rr``.
The order of slots inside a stage does not change any result.

Range FFT, DIF, stage ``s`` from 0 to 7, all 16 elements:

.. list-table::
   :header-rows: 1

   * - stage
     - for each
     - X0, Y0
     - X1, Y1
     - mode
     - twiddle ``j``
   * - 0 to 4, ``x = 2**(4-s)``
     - ``e`` even, ``rr`` with ``rr & x = 0``, ``w`` 0 to 3
     - ``(e, rr).w``, ``(e, rr+x).w``
     - ``(e+1, rr).w``, ``(e+1, rr+x).w``
     - across
     - ``4 (rr mod x) + w``
   * - 5
     - ``e``, ``rr`` even, ``wa`` 0 to 1
     - ``(e, rr).wa``, ``(e, rr).(wa+2)``
     - ``(e, rr+1).wa``, ``(e, rr+1).(wa+2)``
     - across
     - ``wa``
   * - 6
     - ``e`` even, ``rr``, ``wa`` in {0, 2}
     - ``(e, rr).wa``, ``(e, rr).(wa+1)``
     - ``(e+1, rr).wa``, ``(e+1, rr).(wa+1)``
     - across
     - 0
   * - 7
     - ``e``, ``rr``
     - ``(e, rr).0``, ``(e, rr).1``
     - ``(e, rr).2``, ``(e, rr).3``
     - within
     - 0

Spatial FFT, DIF, stage ``t`` from 0 to 3, all 256 bins, with ``T = 2**(3-t)``:
for each ``e`` with ``e & T = 0``, ``rr`` even and ``w`` from 0 to 3, X0, Y0 are
``(e, rr).w``, ``(e+T, rr).w`` and X1, Y1 are ``(e, rr+1).w``, ``(e+T, rr+1).w``,
in across mode, with twiddle ``j = e mod T``.

Inverse FFT, DIT, group ``g`` from 0 to 7 (beam positions ``2g`` and ``2g+1``),
stage ``u`` from 0 to 6:

.. list-table::
   :header-rows: 1

   * - stage
     - for each
     - X0, Y0
     - X1, Y1
     - twiddle ``j``
   * - 0
     - ``rr``, ``wa`` in {0, 2}
     - ``(2g, rr).wa``, ``(2g, rr).(wa+1)``
     - ``(2g+1, rr).wa``, ``(2g+1, rr).(wa+1)``
     - 0
   * - 1
     - ``e`` in {2g, 2g+1}, ``rr`` even, ``wa`` 0 to 1
     - ``(e, rr).wa``, ``(e, rr).(wa+2)``
     - ``(e, rr+1).wa``, ``(e, rr+1).(wa+2)``
     - ``wa``
   * - 2 to 6, ``x = 2**(u-2)``
     - ``rr`` with ``rr & x = 0``, ``w`` 0 to 3
     - ``(2g, rr).w``, ``(2g, rr+x).w``
     - ``(2g+1, rr).w``, ``(2g+1, rr+x).w``
     - ``4 (rr mod x) + w``

All inverse stages use across mode.
Each stage of one group has 64 slots, every other stage of a pass 512.

Matched filter
~~~~~~~~~~~~~~

Between the range and the spatial FFTs, every sample is replaced by
``rmul(cmulconj(shift(x, k), R), S)``, where ``R`` is the replica value of its
bin, ``S`` the shading weight of its element and band (half), and ``k`` the
matched filter's shift.
The pass visits rows in the order ``rr`` from 0 to 31, and within each ``rr`` the
elements 0 to 15, one row every four cycles.
All 16 rows of one ``rr`` use the same four replica words (``4rr`` to ``4rr+3``),
so the replica costs four coefficient reads per 64 cycles and the shading one
read per row.
The shading word is read in the row's read cycle, and the replica words of the
next ``rr`` are read into a second set of four registers on odd cycles (those of
``rr = 0`` in the gap before the pass).

Output
~~~~~~

A group's beams are read from the set once its last inverse stage has been
written back: for beam position ``e`` in {2g, 2g+1} in that order, rows ``rr``
from 0 to 23 (samples 0 to 95).
Rows 24 to 31 hold the wrapped part of the circular correlation and are never
read.
Each row gives eight beats in the order word 0 to 3, and within each word band 0
then band 1.
The beam field is ``bitrev4(e)``, so the beams leave in the order 0, 8, 4, 12,
2, 10, 6, 14, 1, 9, 5, 13, 3, 11, 7, 15.

Overlap-save
~~~~~~~~~~~~

Correlation with a replica of at most 65 samples makes outputs 0 to 191 of the
256-point circular result valid and wraps the rest.
Each band's inverse FFT of 128 points gives every second one of them, so range
samples 0 to 95 are valid and 96 to 127 are discarded.
Sample ``n`` of a block stands for the time of input sample ``2n`` of that
block, and the next block's sample 0 follows this block's sample 95 without gap
or repeat.

Schedule
--------

Slots issue on even cycles of the engine (counted from its start), one slot
every two cycles with two units and one every four with one unit.
Write-backs land on odd cycles, so reads and writes never meet on a bank.

.. list-table:: Order of work in one block
   :header-rows: 1

   * - step
     - slots
     - gap before the next step
   * - range stages 0 to 7
     - 512 each
     - until one cycle after the last write-back (10 cycles after the last
       read issue with two units, 12 with one)
   * - matched filter
     - 512 rows, one each 4 cycles
     - 14 cycles
   * - spatial stages 0 to 3
     - 512 each
     - as for the range stages
   * - inverse, groups in pairs (0, 1), (2, 3), (4, 5), (6, 7)
     - 64 per group stage, the two groups of a pair alternating stage by stage
     - none: the other group's 128 cycles cover the write-back
   * - output reads
     - one row a slot, taken from the inverse stream whenever the reader has
       room for a row
     - none

With one butterfly unit, the unit takes both word pairs of a slot in turn: pair
0 is written back nine cycles after the read and pair 1 eleven cycles after it.

Schedule results from the reference model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cycle-level schedule model (``python3 model/schedule.py``) replays every
read and write-back of one block, with the reader taking a row whenever one of
its two row buffers is free and the port taking one beat a cycle.
Cycle 0 is the engine's start and the first range read.
The measured figures are counted from the set swap with the engine idle and
``beam_ready`` held high: the testbench's ``FIGURE block_cycles`` for two units,
and for one unit the engine's unit bench (``make unit-engine``), which starts
its count one cycle earlier and prints 41,594 (22,842 for two units).
A one-unit build is held to 48,000 cycles, half the sustained rate, at which the
unit bench feeds it blocks and which it checks.

.. list-table::
   :header-rows: 1

   * - figure
     - two units
     - one unit
   * - cycles from the set swap to the last beat, model
     - 22,838
     - 42,806
   * - cycles from the set swap to the last beat, measured
     - 22,843
     - 41,595
   * - bound
     - 24,000
     - 48,000
   * - cycles in which two accesses meet on one bank
     - 0
     - 0
   * - most coefficient reads in one cycle
     - 1
     - 1
   * - most coefficient reads in two cycles of a butterfly pass
     - 1
     - 1

With two units the range stages take cycles 0 to 8,255, the matched filter
8,256 to 10,313, the spatial stages 10,314 to 14,441, and the inverse stages
with the output the rest.
The last butterfly write-back lands at cycle 22,235, and the last two groups'
beats leave in the remaining 600 cycles.
The 24,000-cycle target therefore needs two units, with a margin of 4.8%.
The model also checks the contents of every word after every pass against the
layout above.

Sample rate in each revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A block takes 192 new samples on each element, so the sample rate that the
block sustains is 192 over the time of one block.
The cycle count is the same in both revisions, since ``eco118`` changes no RTL;
only the clock differs.
The measured figure is the testbench's ``FIGURE block_cycles`` of
``+test=workload`` (22,843 cycles in runs r09 to r11; the model's schedule gives
22,838); the bound is the specification's 24,000.

.. list-table::
   :header-rows: 1

   * - revision
     - ``core_clk``
     - front end
     - front end's interval (cycles per block)
     - at 24,000 cycles
     - at 22,843 cycles (measured)
   * - base
     - 8.771 ns (114.01 MHz)
     - 900 kS/s
     - 24,323
     - 210.5 us, 912 kS/s
     - 200.4 us, 958 kS/s
   * - ``eco118``
     - 8.474 ns (118.01 MHz)
     - 930 kS/s
     - 24,363
     - 203.4 us, 944 kS/s
     - 193.6 us, 992 kS/s

Each revision keeps up with its front end with the bound alone: a block at
24,000 cycles ends 323 cycles (base) and 363 cycles (``eco118``) before the
front end has delivered the next 192 samples.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
   * - ``bfi_axi_regs``
     - axi
     - AXI4-Lite slave, registers, coefficient access request to the core
   * - ``bfi_input_writer``
     - core
     - element port register, tag check, writes into the filling set with the
       bit mask, overlap save and restore, block peak, swap request, overrun
   * - ``bfi_scheduler``
     - core
     - set swap, pass and stage sequencing, slot addresses and bank routing,
       twiddle addresses, shifts and exponents, write-back descriptors, reader
       slots
   * - ``bfi_butterfly``
     - core
     - one unit: operand select, read-side shift, DIF or DIT butterfly with a
       two-stage complex multiplier, rounding, peaks of its results
   * - ``bfi_mf_multiplier``
     - core
     - matched filter and shading, one word a cycle, its own shift and peaks
   * - ``bfi_coef_fetch``
     - core
     - the ``u_coef`` port: twiddle, replica and shading reads, and every AXI
       coefficient access
   * - ``bfi_beam_reader``
     - core
     - output row buffers, rounding to 15 bits, the north port register
   * - ``bfi_sram_512x64``
     - core
     - macro wrapper: BIST inputs inactive, ``A_DLY`` high, ``A_DOUT`` captured
       in flops at the pin edge
   * - ``bfi_clock_gate``
     - both
     - ``sg13g2_slgcp_1`` wrapper, test enable from ``scan_en``
   * - ``bfi_reset_sync``
     - both
     - reset synchronizer with test bypass

Size
~~~~

The size of each unit was measured on the RTL of commit 1184eee (the RTL of
runs r09 and r10) by the flow's own synthesis with every module kept as its own level
(``make -C flow -f unit_size.mk``).
Cells are counted as the flow counts them once the floorplan has removed the
buffers that ABC leaves, so buffers, delay cells and tie cells are left out.
Area is the Liberty area of the counted cells.
The area after scan adds 14.515 um2 for every register, the difference between
``sg13g2_sdfrbpq_1`` and ``sg13g2_dfrbpq_1`` that the scan replacement makes in
the final database of run r09.
The plan gave no figure per unit, so the planned figures stand only for the
whole block.

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - logic cells
     - registers
     - area (um2)
     - after scan (um2)
     - share of cells
   * - ``bfi_butterfly``
     - 2
     - 22,053
     - 1,650
     - 273,127
     - 297,077
     - 34.0%
   * - ``bfi_mf_multiplier`` (matched filter and shading)
     - 1
     - 26,167
     - 1,722
     - 322,511
     - 347,507
     - 40.4%
   * - ``bfi_input_writer``
     - 1
     - 1,598
     - 292
     - 25,559
     - 29,798
     - 2.5%
   * - ``bfi_scheduler``
     - 1
     - 2,975
     - 715
     - 56,839
     - 67,217
     - 4.6%
   * - ``bfi_beam_reader``
     - 1
     - 2,067
     - 679
     - 44,926
     - 54,782
     - 3.2%
   * - ``bfi_coef_fetch``
     - 1
     - 1,512
     - 472
     - 32,868
     - 39,719
     - 2.3%
   * - ``bfi_axi_regs``
     - 1
     - 1,109
     - 219
     - 18,297
     - 21,476
     - 1.7%
   * - ``bfi_sram_512x64`` (capture flops)
     - 10
     - 640
     - 640
     - 31,353
     - 40,643
     - 1.0%
   * - ``bfi_clock_gate``
     - 5
     - 5
     - 0
     - 154
     - 154
     - 0.0%
   * - ``bfi_reset_sync``
     - 3
     - 12
     - 9
     - 495
     - 626
     - 0.0%
   * - ``bfi`` top level (bank data selects)
     - 1
     - 6,633
     - 0
     - 64,520
     - 64,520
     - 10.2%
   * - sum of the units
     -
     - 64,771
     - 6,398
     - 870,650
     - 963,518
     -
   * - flat netlist, as the flow builds it
     -
     - 61,303
     - 6,316
     - 843,595
     - 935,273
     -
   * - planned
     -
     - about 31,000 instances
     - not estimated
     - not estimated
     - 600,000
     -

The hand-off asked for about 31,000 instances (Camas-BFI hand-off, first
paragraph), and the architecture estimated 0.6 mm2 of standard cells after
scan insertion (Camas-BFI architecture, Floorplan).
The flat netlist holds twice that count and 1.56 times that area.
Most of the excess is in the 20 products of 16 x 16 bits, 12 in the matched
filter and four in each butterfly unit, each taken as two registered 16 x 8
products.
The butterfly units and the matched filter hold 48,220 logic cells, 74% of the
block, which is more than the whole estimate.
Their operand queues and product registers make up 3,372 of the 6,398
registers.
The top level's bank data selects take another 6,633 cells, because every
bank's 64-bit write data is chosen from eight sources and every spectra bank
input passes the fill and transform select.
The architecture's table of units has no row for this logic.
The control units (writer, scheduler, reader, coefficient fetch and AXI
registers) together take 9,261 cells, 14% of the block.

The sum of the units exceeds the flat netlist by 3,468 logic cells (5.7%),
82 registers and 27,055 um2 (3.2%).
Kept module boundaries stop Yosys from merging the registers that the two
lockstep butterfly units hold in common, such as their copies of the twiddle
word, and from carrying constants across ports, and ABC maps each module on
its own.
The figures per unit are therefore a few percent high, and their shares hold.

Scan replacement swaps all 6,316 flops for ``sg13g2_sdfrbpq_1`` (three of them
were later resized to ``sg13g2_sdfrbpq_2``), which adds 91,678 um2, 10.9% of the
logic area.
The flat count stays 697 cells under the sign-off ceiling of 62,000 cells,
which is unchanged.
The design was measured as it stands, with nothing added or removed to meet
the ceiling.

Butterfly path
~~~~~~~~~~~~~~

Cycle 0 is the scheduler's issue register, which drives the bank inputs of the
transforming set and the twiddle read.

.. list-table::
   :header-rows: 1

   * - cycle
     - register
   * - 0
     - issue register (addresses, enables, routing), twiddle address
   * - 1
     - macro access
   * - 2
     - capture flops at each macro's pin edge, twiddle capture
   * - 3
     - unit operand registers (bank select, transport to the engine)
   * - 4
     - first butterfly: shift, and for DIF the sum and difference
   * - 5, 6
     - first butterfly: multiplier stages (cycle 5 the partial products,
       cycle 6 their sum with the rounding constant); the second butterfly
       follows one cycle behind
   * - 7
     - first butterfly: rounding, and for DIT the sum and difference
   * - 8
     - second butterfly: rounding; both results of the unit complete
   * - 9
     - write-back register, driving the bank inputs with the scheduler's
       delayed write descriptor

Each 16 x 16 product, in the butterflies and in the matched filter's
conjugate and shading multiplies, is registered as two 16 x 8 products: the
other factor times the signed upper byte of the coefficient, replica or
weight, and times its unsigned lower byte (``f = 256 * f[15:8] + f[7:0]``).
The next stage joins them, ``256 * high + low``, in the same addition as the
product sum or the rounding, so results and latency are those of one 16 x 16
product, and a 16 x 8 array fits a cycle at the slow corner where a 16 x 16
array did not (run r09).

The write-back register drives the macros across the transport and the
fill/transform select in one cycle.
No logic stands between ``A_DOUT`` and the capture flops.
The matched filter has the same first three cycles, processes word ``w`` of its
row from cycle ``4 + w`` and writes the row back in cycle 13.

Resets
------

Each reset port feeds one ``bfi_reset_sync`` in its own domain, whose three flops
sample the port as data.
Both assertion and release are therefore synchronous, and every flop of the
domain, the port registers included, is reset by its output.
The exception is the input writer's two event toggles: they are ``core_clk``
flops cleared by the AXI reset, together with the ``STATUS`` bits that they set,
so that a core reset is no event and the event of a word taken just before it
is not lost.
No asynchronous edge of either reset reaches a flop that drives a macro pin or
crosses to the other domain.
The constraints time the paths from each synchronizer through the flops' clear
arcs in every mode.
A path to a macro pin, a port, or a register that the same reset does not clear
(the other domain's registers and the event toggles) has one cycle.
A path to a register that the same reset clears has two, because that register
is held cleared at the edge after the launch and first captures at the edge
after that.
A second synchronizer brings ``core_rst_n`` into the ``axi_clk`` domain, where
it refuses coefficient accesses while the core is in reset.
In ``test_mode`` the synchronizers pass their port through.

Both clocks must run while a reset is asserted, for at least four cycles of
their own clock.

Clock gates
-----------

``bfi_clock_gate`` cells gate the pipeline registers of each butterfly unit and
of the matched filter while they have no slot in flight, and the output row
buffers while they hold no new row.
Their enables are registered.

Synthesis adds a gate (``sg13g2_slgcp_1``) in front of every group of at least
eight registers that share a clock and an enable, and removes their enable
multiplexers (``flow/bfi/clock_gating.tcl``; the RTL is unchanged by it).
The capture flops of each SRAM wrapper load only in the cycle after a read,
on an enable flop of their own, so their gate has a registered enable.
The choice follows the power table of release 1.0 (runs/r16_power.rst): the
registers that were clocked straight from the tree took about five times the
clock-pin power of a gated one, and most of them idle at the workload.

.. list-table::
   :header-rows: 1

   * - registers
     - gate
     - enable
   * - butterfly and matched-filter pipelines, output row buffers
     - RTL
     - registered
   * - SRAM capture flops (640)
     - synthesis, one per macro
     - registered (``read_q``)
   * - scheduler, coefficient fetch, input writer, beam reader, AXI
       registers and the enable groups of every unit (about 1,700)
     - synthesis, one per enable
     - logic, checked against the gate's own clock

In ``shift`` mode ``scan_en`` opens every gate, the synthesized ones too.
A synthesized gate whose enable is not a flop output must meet its setup
check at 8.474 ns with the flow's 0.1 ns margin on the base database before
the ``eco118`` rounds start (``make -C flow slack`` lists every gate).

Floorplan
---------

The outline is long and narrow, with the ten macros in two rows along its
length and the logic in the spine between them.
It is derived from the cell area measured after scan insertion and global
placement of the frozen RTL (run r06), at 52% utilization and about 3:1.

.. list-table::
   :header-rows: 1

   * - step
     - plan estimate
     - first measurement (run r02)
     - frozen outline (run r06)
   * - standard cells after scan, macros
     - 0.600 + 1.501 mm2
     - 0.948 + 1.501 mm2
     - 1.026 + 1.501 mm2
   * - core area at 52%
     - 4.040 mm2
     - 4.698 mm2
     - 4.858 mm2
   * - core at about 3:1, on 3.78 um rows and 0.48 um sites
     - 3480.00 x 1160.46 um
     - 3755.04 x 1251.18 um
     - 3813.60 x 1273.86 um
   * - die, with 10.08 um and 11.34 um margins
     - 3500.16 x 1183.14 um
     - 3775.20 x 1273.86 um
     - 3833.76 x 1296.54 um
   * - die area
     - 4.141 mm2
     - 4.809 mm2
     - 4.971 mm2 (4,970,623 um2)

The core height is 337 rows, and the width is the whole number of sites that
gives at least the core area at that height.
The outline stays frozen after the products were split into two 16 x 8
parts (run r09). The final base database of run r10 holds 1.107 mm2 of
standard cells, which is 53.7% of the core with the macros, within the 3 points that
``flow/check_plan.tcl`` allows around 52%.
Along the length, four macros of 784.48 um, the 120 um stream gap and two
channels of 10.08 um leave about 268 um at each end of a row.
The spine between the rows is 891 um tall.

.. list-table::
   :header-rows: 1

   * - instances
     - place
   * - ``u_spectra_a0`` to ``a3``
     - south row, mirrored about the x axis so that the pins face north, flush
       with the south core edge, with the stream gap between ``a1`` and ``a2``
   * - ``u_spectra_b0`` to ``b3``
     - north row, unrotated so that the pins face south, each above its set A
       twin
   * - ``u_coef``, ``u_overlap``
     - back to back at the west end of the spine, pins facing the rows, beside
       the AXI and clock pins

Each wrapper's capture flops sit along its macro's pin edge, and soft
placement blockages cover the channels between the macros and the stream
gaps.
The grid runs on Metal5 and TopMetal1, with Metal5 straps across the macros'
Metal4 supply pins.

The flow's setup file (flow/bfi/config.mk) holds the die size as one pair of
settings, and ``flow/check_plan.tcl`` holds the placed design to this plan.

Clocks
------

``core_clk`` and ``axi_clk`` enter on the west edge.
``axi_clk`` is ``core_clk`` divided by two and phase aligned at the block's
ports, so every path between the domains is timed as a synchronous path and no
crossing needs a synchronizer, except the resets.
Signals from the core to the AXI side are levels or toggles, so that the slower
clock sees every event.

Clock tree
~~~~~~~~~~

Both clocks enter at the west edge and are carried to an H-tree whose root
lies at the centre of the register sinks, about 1.9 mm east of the ports.
An H-tree was chosen over a trunk along the spine because the spine is 3.8 mm
long: a trunk fed from one end delivers its far taps about 0.5 ns after its
near ones, while the H-tree's branches are equal by construction.
The tree is built on the two root nets alone, and every clock gate stands at
the leaf level.

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - load
   * - port to root
     - kit's port driver, then ``sg13g2_buf_16``
     - 1.9 mm of wire
   * - H-tree branches
     - ``sg13g2_buf_2`` to ``sg13g2_buf_8``, ``sg13g2_buf_16`` at the root
     - repeater every 600 um
   * - leaf
     - ``sg13g2_buf_4``
     - at most 8 registers or gates
   * - gate
     - ``sg13g2_slgcp_1``, one copy a group
     - at most 7 registers within a 50 um box

The repeater spacing comes from the fitted Metal5 wire (0.44 ohm/um,
0.20 fF/um). A ``sg13g2_buf_8`` (about 0.59 kOhm at slow) driving 600 um
(118 fF) and the next buffer keeps its edge near 150 ps at slow; a
``sg13g2_buf_16`` does the same over 800 um.
A ``sg13g2_buf_4`` leaf drives 8 registers (23 fF) and about 100 um of wire in
its cluster, about 45 fF, with a 0.1 ns edge at slow.
A gate has a single drive strength, so each gate of the netlist is copied
once for every group of at most 7 of its registers that lie within 50 um, and
each copy is placed at its group's centre (``flow/bfi/gate_clones.tcl``).
Gated and free registers then hang at the same depth, seven levels from the
port, where release 1.0 had 16 to 19 levels of ``sg13g2_buf_16`` repeaters
every 100 to 190 um.
The clock nets keep the builder's default rule, with no non-default rule on
the trunk.

Each ``A_CLK`` is taken off the tree while it is built and hung afterwards on a
tree net near its macro through a ``sg13g2_buf_8`` beside the tap, up to three
delay cells and a ``sg13g2_buf_8`` at the pin, so that the macro is clocked
0.6 ns ahead of the register mean (``flow/bfi/cts_schedule.tcl``).
The ``axi_clk`` tree is delayed at its root by delay cells until its register
mean is that of ``core_clk``.

The tree builder balances its own buffers but not the gate copies' stage
against the leaf buffers' stage: on the first build registers behind a gate
copy arrived 0.136 ns after those behind a leaf buffer on average, and the
spread was 0.606 ns. Each repair round of the base therefore repairs the
``core_clk`` skew with that round's extracted parasitics, before its timing
repair (``flow/lib/clock_balance.tcl``): registers on an H-tree net that also
drives tree cells move behind a leaf ``sg13g2_buf_4`` of their own; gate
copies among the latest 2% of registers are halved; and every leaf whose
earliest register arrives more than 0.27 ns before the latest is slowed, a
buffer over several such leaves first, by making the buffer one size smaller
and then by up to three delay cells in front of it, each edit kept only if
no register becomes the latest and no edge exceeds 0.20 ns at slow.
``eco118`` keeps the base's tree.

.. list-table::
   :header-rows: 1

   * - aim at slow, routed, with sign-off's parasitics
     - value
   * - ``core_clk`` spread over all registers
     - at most 0.30 ns
   * - mean register insertion
     - at most 2.5 ns
   * - each macro's lead on the register mean
     - 0.3 to 0.9 ns
   * - ``axi_clk`` mean against ``core_clk`` mean
     - within 0.15 ns
   * - tree cells' power on the base, typical corner, workload
     - at most 12 mW

