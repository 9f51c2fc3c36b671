Run r21: second and third attempts at the spread and tree-power aims
====================================================================

Purpose: the plan's ``core_clk`` spread (at most 0.30 ns at slow) and tree
power (at most 12 mW on the base) were missed by the first build (run r18:
0.606 ns and 16.678 mW). Run r18's record names two untried causes: the
gate copies' unequal loads, and no skew repair after the tree. This run
tries each, the first at the tree stage, the second on r18's routed base
with sign-off's extraction, before the base rounds are run again.

Where the spread comes from (run r18)
-------------------------------------

Register clock arrivals at slow on r18's final base with sign-off's
extraction, by the cell that drives the register's clock pin (an own script
reading the arrivals through ``flow/lib/clocks.tcl``; not committed, its
figures only):

::

  driver           registers   min     mean    max (ns)
  sg13g2_slgcp_1        5058   2.026   2.209   2.438    gate copies
  sg13g2_buf_4          1016   2.002   2.073   2.173    leaf buffers
  sg13g2_buf_16           21   1.832   1.874   1.957    H-tree buffers that also drive registers

  1,838 leaf drivers; 92 have a register before 2.05 ns (415 registers),
  13 a register after 2.35 ns (49 registers)

Three causes: registers behind a gate copy arrive 0.136 ns after those
behind a leaf buffer on average, since the single-strength gate is a slower
stage than a ``buf_4``; 21 registers hang on H-tree buffers one level above
the leaves; and a few gate copies at the end of long branches, some already
halved by the base rounds, arrive last.

Attempt 2: gate copies of equal load (tree stage)
-------------------------------------------------

Run r18's serpentine packing left 270 of its 1,385 gate copies with one
register and 228 with two. The trial replaced ``group_sinks`` in
``flow/bfi/gate_clones.tcl`` by a recursive cut: a set with more than
``GATE_FANOUT`` registers, or a box wider than ``GATE_SPAN``, is cut across
its longer side into two parts that take their share of the groups the set
needs, so that the groups of a gate have equal sizes. The procedure as tried
(not committed, since it was not taken)::

  proc group_sinks {sinks limit span} {
    set n [llength $sinks]
    # xs, ys: the sinks' x and y; dx, dy: the box's sides
    if {$n <= $limit && $dx <= $span && $dy <= $span} { return [list $sinks] }
    set parts [expr {max(2, ($n + $limit - 1) / $limit)}]
    # sinks sorted by x if dx >= dy, else by y
    set cut [expr {max(1, min($n - 1, ($n * ($parts / 2) + $parts / 2) / $parts))}]
    concat [group_sinks <first cut sinks> $limit $span] [group_sinks <the rest> $limit $span]
  }

Each trial ran the tree stage alone (the builder with ``flow/bfi/cts.mk``'s
``CTS_ARGS``, then ``flow/bfi/cts_schedule.tcl``) on a copy of r18's placed
database, three threads each, side by side, read as in run r17 (fitted wire
estimate; clock group power at typical with every clock toggling and 0.1
activity elsewhere, a like-for-like figure only):

.. list-table::
   :header-rows: 1

   * - trial
     - grouping
     - clock gates
     - clock group (mW)
     - spread (ns)
     - mean (ns)
   * - GP (run r17, built as r18)
     - serpentine, at most 7 in 50 um
     - 1,385
     - 17.9
     - 0.476
     - 2.208
   * - GS
     - equal cut, at most 7 in 50 um
     - 1,821
     - 20.3
     - 0.558
     - 2.223
   * - GT
     - equal cut, at most 8 in 60 um
     - 1,581
     - 18.8
     - 0.656
     - 2.230

The equal cut makes more copies, not fewer: it cuts wherever a box is too
wide, by count, where the serpentine packing follows the rows. Both trials
are worse in spread and in power. Not taken; the serpentine grouping stays.

Attempt 3: skew repair on the routed base
-----------------------------------------

``flow/lib/clock_balance.tcl``, called by each base round
(``flow/bfi/eco.tcl``) with that round's parasitics, after the gates over
the slew limit are halved and before the timing repairs:

1. registers on a tree net that also drives tree cells move behind a new
   ``buf_4`` leaf of their own;
2. gate copies whose registers are among the latest 2% are halved;
3. every cell whose earliest register arrives more than 0.27 ns before the
   clock's latest register is slowed: a buffer is made one size smaller
   (which also saves power), then delay cells (``sg13g2_dlygate4sd1_1``,
   else ``sg13g2_buf_1``) go in front of its clock input, up to three. A
   buffer whose loads are all such leaves is slowed first, for all of them
   at once. Each edit stands only if the registers' latest arrival stays
   within the clock's latest and the output edge within 0.20 ns at slow.

The window of 0.27 ns leaves 0.03 ns of the 0.30 ns aim to the reroute.
Tried on r18's final base with sign-off's extraction (nets that an edit
changes are estimated until the next extraction), in one session:

.. list-table::
   :header-rows: 1

   * - version
     - smaller buffers
     - delay cells
     - spread (ns)
     - min / mean / max (ns)
     - setup, hold at slow before repair (ns)
   * - r18 as built
     - 0
     - 0
     - 0.606
     - 1.832 / 2.185 / 2.438
     - +0.022, +0.050 (sign-off)
   * - leaves only
     - 173
     - 445
     - 0.309
     - 2.094 / 2.225 / 2.402
     - +0.01, +0.01
   * - buffers over leaves first, then leaves (taken)
     - 199
     - 82
     - 0.287
     - 2.114 / 2.241 / 2.402
     - -0.17, +0.00

(A first version read the arrivals without a timing update after each edit
and put four delay cells in front of every early leaf: 1,848 cells, spread
0.847 ns. The procedure now updates timing before it reads.)

Slowing the buffers over the leaves needs a fifth of the delay cells and
makes 199 buffers smaller, so it is taken, although it moves more registers
and leaves a setup miss of 0.17 ns for the rounds' timing repair.

First round with it (commit d2e76df, stopped after the round)
--------------------------------------------------------------

The base rounds ran with it from r18's base. The first round (``eco1``)
balanced to 0.276 ns with its own reading, then made 1,107 repair cells and
rerouted 4,646 nets. ``flow/measure.tcl`` on ``eco1``'s database with
sign-off's extraction of it:

::

  tree core_clk slow registers  6095 insertion min 2.184 mean 2.386 max 2.570 ns spread 0.386 ns
  FAIL core_clk spread 0.386 ns at slow above 0.30 ns
  FAIL axi_clk and core_clk means -0.240 ns apart at slow, limit 0.15 ns
  FAIL u_spectra_a0.u_macro clock lead 0.994 ns at slow, planned 0.3 to 0.9 ns
  FAIL u_spectra_b0.u_macro clock lead 1.013 ns at slow, planned 0.3 to 0.9 ns

Slowing the early leaves moved the register mean 0.2 ns later, and the
macros' clocks and ``axi_clk`` did not follow. The rounds were stopped
before the second round's reroute, and a fourth step was added: each macro
whose lead is more than 0.25 ns over the plan's 0.6 ns gets delay cells in
front of the buffer at its ``A_CLK``, towards 0.75 ns (no nearer, since a
later macro clock takes time from its read paths), and ``axi_clk`` gets them
at its root when its mean is more than 0.05 ns early; at each step the best
of three cells is kept. On ``eco1``'s database with its extraction (as the
second round reads it):

::

  balance: 29 gate copies with registers after 2.523 ns halved
  balance: 72 buffers over leaves slowed
  balance: u_spectra_a0.u_macro lead 1.023 ns, 2 delay cells, now 0.786 ns
  balance: u_spectra_b0.u_macro lead 1.042 ns, 2 delay cells, now 0.692 ns
  (five more macros from 0.888 to 0.920 ns to 0.702 to 0.791 ns)
  balance: axi_clk -0.269 ns from core_clk, 2 delay cells, now +0.015 ns
  balance: core_clk at slow after 0 moved registers, 29 halved gates, 24 smaller leaf buffers,
    104 delay cells: min 2.243 mean 2.415 max 2.539 ns, spread 0.296 ns

The rounds then ran again from r18's base with all four steps (commit
9b73e31); their results, power and the spread on the routed base are in
the record of the base's rebuild.
