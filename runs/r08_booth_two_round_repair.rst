r08: Booth multipliers and a two-round repair on the routed database
=====================================================================

RTL of d528ba5, flow and constraints of this record's commit, eight threads.
The whole flow ran again from a clean build folder, from synthesis to the GDS
of the variant ``repaired``; it took about 30 minutes to the routed base and
15 minutes for each repair round on this machine.

Synthesis
---------

The matched-filter products were the last setup misses of r07 (-0.414 ns).
Yosys maps ``$mul`` to an array of adders by default; ``synth -booth`` maps it
to a radix-4 Booth multiplier with a compressor tree.
On the synthesized netlist at the slow corner (no wires, same constraints):

::

  array:  u_mf_multiplier product_ii[31] -3.349 ns   130,558 cells   3,053,741 um2 with macros
  Booth:  u_mf_multiplier product_ii[30] -1.969 ns   105,548 cells   2,865,583 um2 with macros

Booth took 1.4 ns off the product paths and 12% off the standard-cell area.
Without the 54,931 buffers that the floorplan step removes, synthesis gives
50,607 logic cells (63,105 in r07) and 5,972 flops.

Placement and clock trees
-------------------------

Slew and capacitance are now repaired with 20% to spare from placement on.
The macro clock schedule stopped in its first run (``no tree net within reach
of u_spectra_a3.u_macro``): with the smaller netlist no free tree net lay
within 400 um. The search now widens by 300 um until it finds one. Its second
run ended with ``u_spectra_b3`` at a lead of 0.213 ns after six rounds, since
a later round had moved it from a better tap; each macro now returns to the
tap that came closest.

::

  cts_schedule: macro leads 0.445 to 0.659 ns at slow (target 0.6)
  cts_schedule: axi_clk 0.076 ns early at slow after delay cells
  cts_schedule: after repair  worst slack max 0.29  min 0.05  (placement parasitics)

Global routing
--------------

No overflow (Metal2 37.5%, Metal3 39.7%, Metal4 12.4%, Metal5 18.0%).
The flow's own repair after global routing stays off, and ``flow/bfi/grt_repair.tcl``
repairs slew, capacitance, fanout and setup (not hold) with global-route
parasitics. Its first version stopped with ``EST-0104 inconsistent parasitics
state`` when it ran after the stage's antenna repair; antenna repair now
follows it in the same hook.

::

  grt_repair: before  worst slack max -0.31  tns max -2.24  (46 endpoints)
  repair_design: 26 slew, 9 capacitance violations, 27 buffers
  repair_timing -setup: 15 buffers, 6 resized
  grt_repair: after   worst slack max 0.10   tns max 0.00

Detailed routing reached 0 violations in 17 minutes, with no antenna
violation left.

Repair on the routed database
-----------------------------

Sign-off's extraction of the routed base gave setup -0.86 ns at slow, on one
net: ``_145306_`` (``sg13g2_nand2_1``) drove 0.267 pF with a 2.47 ns slew into
``u_mf_multiplier.g_half[1].sample_real[5]``. Global routing had estimated it
at +0.10 ns.

The first round (variant ``eco1``, from the base with the base's SPEF) took
two of six delay cells out of the ``axi_clk`` root (it was 0.299 ns late at
slow), repaired 53 slew, 3 fanout and 32 capacitance violations with 21
buffers, found no setup violation left, added 21 hold buffers and routed 258
nets again. Sign-off on eco1: setup +0.292 ns, hold +0.054 ns, and 15 slew and
2 capacitance misses, all on nets that the round itself had added or left:
the resizer plans its buffers with the flow's estimated wire RC, and on long
routed nets that is about a third of the extracted capacitance (0.300 pF on
the 630 um net ``coef_word[13]``, 0.350 pF on 660 um into
``u_spectra_b0.u_macro/A_ADDR[4]``). It reports such nets as violations and
inserts nothing.
``flow/lib/split_long_nets.tcl`` now puts a ``sg13g2_buf_8`` halfway to the far
loads of each net that still breaks a limit with the extracted parasitics
(four nets in the first round), and a second round (variant ``repaired``, from
eco1 with eco1's SPEF) repairs what the first added.

The macro and clock figures of eco1 (``flow/measure.tcl`` with eco1's SPEF):

::

  utilization 51.2% (standard cells 987,095 um2, macros 1,501,024 um2, core 4,857,992 um2)
  core_clk slow insertion 2.445 to 2.911 ns (spread 0.466 ns), fast 1.074 to 1.301 ns
  axi_clk mean - core_clk mean: +0.001 ns slow, -0.040 ns fast
  A_CLK lead over the core_clk mean: 0.370 to 0.894 ns slow, 0.123 to 0.370 ns fast
  measure: 0 failed

The second round (variant ``repaired``) found 19 slew, 2 fanout and 24
capacitance violations and inserted 10 buffers; with the flow's SDC, which
bounds the reset bypass at 5 ns, it resized 3 cells on the reset net, added
one hold buffer, split no net, and routed 43 nets again (0 violations).

Whole sign-off on the repaired database
---------------------------------------

``make signoff-run`` (``signoff run signoff/bfi.toml --record -j 8``), with the
kit's extra DRC rules left out as at a release:

::

  PASS lock design bench size coverage structure crossings equiv placement antenna grid
       parasitics electrical slack corners macros gatesim clocks constrained exceptions
       routing sdc power mutants ir lvs drc goals
  N/A  rebuilt frozen levels faults record (14 figures written to runs/signoff.csv)
  FAIL rtl: 682 of 5944 registers' next states differ from the RTL: u_scheduler.control_q[17],
       g_unit[0].u_butterfly.front_direct_imag[0] ... and 677 more
       274 of 2840 macro inputs differ from the RTL: u_spectra_b3.u_macro/A_DIN[32] ...
  setup +0.313 ns (slow), hold +0.055 ns (fast), power 70.8 mW, IR drop 0.083% (VDD)
  mutants 90% and 95%; survivors 10, 20, 28, 106
  SIGNOFF FAIL bfi (not signed off): 28 passed; failed: rtl

The check's list of points that are not proved (points.txt) holds 408
undecided product registers, which rest on its random runs, 681 unmatched
registers (both butterflies' x_result, y_result, round_a, round_b, product
and front_twiddle registers), 274 unmatched spectra A_DIN pins, one register
that differs (u_scheduler.control_q[17]) and 181 registers that pair with
none (the RTL's and the netlist's u_input_writer.position and state and
u_scheduler.spatial_level_q among them). r07, with the array multipliers,
passed this check. Gate-level simulation of the 24 bench runs passes on the
synthesized and the final netlist, and a signed 16x16 multiplier mapped by
``synth -booth`` alone equals the product on all pairs of ten corner operands
and on 20,000 random pairs (Icarus; a run of two million pairs was stopped
after ten minutes). Whether the final netlist differs from the RTL in a
state that the bench does not reach is open; ``rtl`` is in
``signoff/pending``.

The shift-mode reset bound is now the tester's 10 ns input budget (it was
5 ns, and missed by 0.169 ns in r07); the flow still times the bypass at 5 ns.

The extra DRC rules ran on the base GDS in a run of their own
(``signoff run --only drc -D variant=base`` with them on): five of the six groups ended with no marker (the front-end group after about three and a half hours, at 19:52); the latch-up group (LU.c, LU.c1) was still running at landing.

Own checks on the repaired database
-----------------------------------

::

  reset structure: PASS (5,972 flops: u_core_reset_sync 5,744, u_axi_reset_sync 219, 9 synchronizer stages)
  scan shift: 25 passed, 0 failed, all 8 chains; the cut chain fails as it must
  utilization 51.2% (standard cells 0.987 mm2, macros 1.501 mm2, core 4.858 mm2)
  core_clk slow insertion 2.446 to 2.911 ns (spread 0.465 ns), fast 1.074 to 1.300 ns
  axi_clk mean - core_clk mean: +0.001 ns slow, -0.040 ns fast
  A_CLK lead over the core_clk mean: 0.369 to 0.894 ns slow, 0.123 to 0.370 ns fast
  measure: 0 failed
  func 8.771 ns slow: core_clk setup +0.313, hold +0.229; axi_clk setup +3.547, hold +0.262
  func 8.771 ns fast: core_clk setup +3.297, hold +0.055; axi_clk hold +0.070
  func 8.771 ns: macro inputs setup +0.536 (slow), hold +0.061 (fast); macro reads +1.169
  func 8.474 ns slow: core_clk setup +0.016, axi_clk setup +3.250, macro inputs +0.239, macro reads +0.872

The repaired base meets the eco118 periods by 16 ps at the matched-filter and
butterfly products, so the R8 and R12 items of r07 are closed.
