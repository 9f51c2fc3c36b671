Run r28: release 1.2, the base rounds again and ``eco118``
==========================================================

Purpose: make the base of release 1.2 pass sign-off (run r26 failed hold at
six scan inputs and one port register's clock skew), then build ``eco118``
from it by its rounds and judge both revisions.

Cause found on run r26's databases
----------------------------------

With ``flow/lib/clocks.tcl``'s register arrivals at slow, read on each
round's database (a probe script outside the tree):

::

  database             parasitics                 core_clk min   mean   max    spread
  r26 eco1             sign-off's extraction       2.425   2.654   2.932   0.507
  r26 eco2             the flow's extraction       2.507   2.653   2.848   0.341
  r26 repaired         the flow's extraction       2.409   2.650   3.281   0.872
  r26 repaired         sign-off's extraction       2.534   2.773   3.496   0.962

The second round had left the tree within 0.341 ns; the third (the clock
fanout round) made it 0.872 ns. All 30 registers later than 3.0 ns lie
behind ``clkbuf_leaf_9_core_clk`` and ``clkbuf_leaf_10_core_clk``, whose nets
the rounds' gate halving had taken to 9 and 10 loads. The skew repair had put
a delay cell (``sg13g2_dlygate4sd1_1``) in front of each of the two buffers,
and the fanout round hung a copy of each buffer on that delay cell's net,
which doubled the delay cell's load: their registers came 0.5 ns later. The
port register ``u_spectra_a0.dout_q[0]`` and the capture flops of the six
hold misses (``u_input_writer.buffer_head[55]``, ``[57]``) are among them.

Commit f5e234f splits clock nets over the fanout limit inside the base
rounds, right after each halving step (``flow/lib/clock_fanout.tcl``), so
that the skew repair and the timing repair of the same round see the copies;
the third round keeps the same procedure and finds nothing left.

Run
---

The clean clone of run r26 (``/var/cache`` folder of its own), moved to
commit f5e234f and ``make signoff`` started again at 05:09 with eight threads.
The base stages to GDS have the same inputs as run r26's (commit c64be92),
so they were taken as built; every round from the first on ran again. At
06:57, after the base's whole run and before its own checks ended, the clone
was moved to commit c934268, which changes only signoff/pending and
``eco118``'s ECO size goal, so the ``eco118`` part read those.

::

  base: sign-off's parasitics of the base                   3 min   05:09 to 05:12
  base: first round, its report and GDS                    45 min   to 05:57
  base: parasitics, second round, its GDS                  27 min   to 06:24
  base: third round (nothing to do), its report and GDS     5 min   to 06:29
  base: whole sign-off (--record)                          24 min   to 06:53
  base: own checks (measure, resets, scan, slack)           8 min   to 07:01

Rounds
------

::

  eco1      setup -0.50 ns, hold -0.09 ns before (round's own reading with the base's extraction)
            357 gates halved for their edge; no clock net over the fanout limit after them
            balance: 13 registers behind new leaves, 30 gates halved, 4 buffer copies
              for the fanout limit, 373 buffers made smaller, 616 delay cells;
              spread 0.295 ns, mean 2.574 ns (round's estimate)
            60 nets split; 1,539 cells added, 5,956 nets routed again
  eco2      setup -2.10 ns before (the flow's view: scan_en, left free there, into clock gate
              enables; in the sign-off modes scan_en is constant); 10 gates halved
            balance: 28 gates halved, 1 buffer copy, 11 buffers made smaller, 293 delay cells;
              spread 0.286 ns, mean 2.757 ns (round's estimate)
            442 cells added, 2,458 nets routed again
  repaired  no clock net over the fanout limit, no net routed again

On the first round's database with its extraction the spread is 0.510 ns
(2.425 to 2.934 ns), its latest registers again behind buffer copies on
delay cells' nets; the second round, which reads that extraction, brings
them back.

Sign-off of the base
--------------------

::

  signoff run signoff/bfi.toml --record (f5e234f)     SIGNOFF FAIL bfi: 26 passed; failed: slack, clocks
    fail pending/hold/*: nothing fails under the pending row bfi:slack:hold/*: remove the row
    fail pending/port_skew/func/slow_1p08V_125C/core_clk: nothing fails under the pending row: remove the row
  signoff run signoff/bfi.toml --release (c934268)    SIGNOFF PASS bfi: 29 passed
    (same database, started 06:57, beside the eco118 rounds; six threads)

Both failures of the whole run are the two pending rows that no longer fail;
every check under them passes, and c934268 removes the rows. The whole run of
the clean checkout (run r29) judges c934268.

.. list-table::
   :header-rows: 1

   * - figure
     - run r26
     - run r28
   * - power, workload, typical
     - 60.848 mW
     - 60.843 mW (goal at most 62.0)
   * - setup at slow, func
     - +0.006 ns
     - +0.092 ns
   * - hold, func (worst corner)
     - -0.159 ns (slow)
     - +0.028 ns (fast); +0.060 ns at slow
   * - port registers' clock from their mean
     - 0.681 ns
     - 0.141 ns (at most 0.5)
   * - clock-pin slew at typical
     - 135.8 ps
     - 136.8 ps
   * - IR drop
     - 0.084%
     - 0.083%
   * - placed standard-cell area
     - 1.084 mm2
     - 1.084 mm2
   * - placed cells (sign-off's placed_cells)
     - 72,370
     - 72,342

Own checks of the base
----------------------

* ``scripts/check_resets.py`` on the final netlist: PASS (6,318 flops).
* Scan shift through the 8 chains of the final netlist: 25 passed, 0 failed;
  the bad case fails as it must.
* ``flow/measure.tcl`` with sign-off's parasitics: FAIL on the spread aim.

::

  tree core_clk slow registers  6096 insertion min 2.618 mean 2.769 max 2.962 ns spread 0.344 ns
  FAIL core_clk spread 0.344 ns at slow above 0.30 ns
  tree axi_clk  slow registers   222 insertion min 2.646 mean 2.758 max 2.831 ns spread 0.185 ns
  trees slow axi_clk mean minus core_clk mean -0.010 ns
  macro leads at slow 0.618 (u_spectra_b0) to 0.785 ns (u_spectra_b3)
  tree core_clk typ  insertion min 1.637 mean 1.762 max 1.884 ns spread 0.247 ns
  tree axi_clk  typ  insertion min 1.650 mean 1.718 max 1.762 ns
  tree core_clk fast insertion min 1.085 mean 1.185 max 1.270 ns spread 0.185 ns
  tree axi_clk  fast insertion min 1.097 mean 1.138 max 1.164 ns
  macro leads at fast 0.205 (u_spectra_b0) to 0.345 ns (u_spectra_a1)

The second round's estimate was 0.286 ns; the nets that a round edits have
no extracted wires in its own timing, so its delay cells read faster than
they are once routed. The mean (2.769 ns) misses the plan's aim of 2.5 ns
as well, which the measurement does not judge.

* ``make -C flow slack``, the clear-arc lines and the worst per clock at slow:

::

  func 8.771 slow core_clk setup 0.092 ns at u_spectra_b1.u_macro/A_DIN[16]
  func 8.771 slow core_clk hold 0.060 ns at u_mf_multiplier.row_buffer[100]$_DFF_PN0_/SCD
  func 8.771 slow reset_clear setup 0.092 ns at u_spectra_b1.u_macro/A_DIN[16]
  func 8.771 slow reset_clear hold 1.051 ns at u_axi_regs.coef_wdata_lo[7]$_DFFE_PN0P_/D
  func 8.474 slow reset_clear setup -0.205 ns at u_spectra_b1.u_macro/A_DIN[16]
  shift 40 slow reset_clear setup 0.107 ns at u_scheduler.bank_addr[20]$_DFF_PN0_/D
  func 8.771 fast reset_clear setup 2.935 ns at beam_data[32]
  func 8.771 fast reset_clear hold 0.395 ns at u_axi_regs.coef_wdata_lo[7]$_DFFE_PN0P_/D
  shift 40 fast reset_clear setup 1.936 ns at s_axi_rdata[10]
  func 8.771 slow clock_gates setup 0.231 ns at _223399__leaf_9/GATE, 1795 gates, 8 with a registered enable

The base's worst setup path at slow is a clear-arc path: from
``u_core_reset_sync`` through the reset tree and a clear arc to a data pin of
``u_spectra_b1``. At 8.474 ns it reads -0.205 ns before any ``eco118`` round.

Power by group (``make -C flow -f power.mk power-table``):

::

  group                    cells  internal mW  switching mW  total mW
  clock tree cells         3,552       10.942         8.022    18.964
  register clock pins      6,318        9.366                   9.366
  register data            6,318        5.674         1.755     7.429
  macros                      10       12.028         0.074    12.102
  combinational logic     62,472        3.556         9.409    12.964
  leakage                 72,352                                0.018
  total                   72,352       41.566        19.260    60.843

  table total 60.843 mW, sign-off's power_mw 60.843 mW, difference -0.000 mW (-0.000%), limit 1%

``eco118`` rounds
-----------------

From 07:01, at commit c934268 (the ``eco118`` round script as in run r26):

::

  eco118_1  setup -1.740 ns before (the round's reading with the base's extraction at 8.474 ns)
            sizing +0.093 ns, buffering +0.100 ns, hold at fast +0.052 ns (round's estimates)
            104 new or resized cells; routed, and its extraction taken
  eco118    setup -0.024 ns before (TNS -0.043 ns), with the first round's extraction
            sizing +0.077 ns; the buffer step then stopped:
            [ERROR RSZ-0074] Failed to build tree from global routes for pin 'input1515/X'
              and net 'net1514' ...: found route to 1 pins, expected 2

``input1515`` is the input buffer of ``beam_ready``; the first round had
already warned of a missing route to its input (EST-0026). ``make signoff``
ended ``base FAIL (exit 2), eco118 FAIL (exit 2)``: the base on the spread
aim, ``eco118`` on the stop. Commit e70fefd lets each round buffer only
where sizing leaves a setup miss, which the second round's +0.077 ns is not;
``eco118`` was then made by run r29 in its clean clone, not here. Why the
stored guides of that net no longer reach both pins after the first round
was not read further.

Views and decks on the base
---------------------------

``make views`` on this run's ``repaired`` database (the same as run r29's),
and the kit's antenna deck and its stricter copy on its GDS: see
runs/release_1.2.rst.
