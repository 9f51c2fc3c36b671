r09: products in two 16 x 8 parts, array multipliers
=====================================================

RTL of 1184eee, flow of 1184eee with the naming fix of the following commit
(``flow/lib/split_long_nets.tcl``), constraints and sign-off configuration of
this record's commit, eight threads. Every stage from synthesis on ran
again, in the build folder of r08 (files whose inputs had not changed, such
as the copied SRAM views, were kept).

Why
---

With the Booth multipliers of r08 the ``rtl`` check could not match the
butterfly and matched-filter data registers to the RTL. The same check on
the synthesized netlists alone:

::

  Booth (synth -booth), r08 RTL:   FAIL, the same unmatched registers as on r08's final netlist
  array (no -booth), r08 RTL:      PASS, 6,057 of 6,057 registers, 2,840 macro inputs, 105 s
  array, products in two parts:    PASS, every register and macro input, 110 s

The synthesized netlists of Booth and array had the same 5,972 flops with the
same names, so the failure followed the Booth multiplier's structure, not a
renamed register. A standalone Booth-mapped butterfly matched the RTL in
400,000 random cycles (Verilator, generic gates), so no difference was seen
in simulation either; the cause is the proof, which cannot relate a Booth
multiplier to the RTL's product.

The RTL now takes each 16 x 16 product of the butterflies and the matched
filter (conjugate and shading multiplies) as two 16 x 8 products on the
coefficient's, replica's or weight's signed upper and unsigned lower byte, and
joins them in the next stage's addition. Latency and results are unchanged:
each changed module equals the one before in 400,000 random cycles (Verilator,
the matched filter with extreme negative operands in half the cycles), and a
wrong join shift or byte is seen at once. The unit benches and the testbench
pass.

On the synthesized netlist at the slow corner (no wires, same constraints):

::

  16 x 16 array:      products -3.634 ns   sums +1.080 ns
  16 x 16 Booth:      products -2.420 ns   sums +0.649 ns   2,865,583 um2 with macros
  two 16 x 8 arrays:  products -1.062 ns   sums +0.631 ns   3,056,035 um2 with macros
                      shading products +0.579 ns, shading rounding +1.182 ns

Standard-cell area grows 14% over Booth; the flops grow from 5,972 to 6,307.

Placement and clock trees
-------------------------

Global placement: utilization 51.8%, slow-corner WNS +0.095 ns with placement
parasitics (``make -C flow check``: 0 failures, eight chains of 865 to 871
``core_clk`` flops and 225 ``axi_clk`` flops).

::

  cts_schedule: core_clk slow insertion 3.299 to 3.684 ns (spread 0.386 ns); axi_clk +0.012 ns
  cts_schedule: macro leads 0.35 (u_spectra_a0) to 0.69 ns at slow (target 0.6)

Routing
-------

Global routing had no overflow (Metal2 40.4%, Metal3 42.9%, Metal4 13.6%,
Metal5 20.3%). ``flow/bfi/grt_repair.tcl``: setup -0.59 ns before, +0.13 ns
after (45 buffers for 41 slew and 11 capacitance violations, 6 cells resized),
102 diodes. Detailed routing: 0 violations in 21 minutes, no antenna
violation.

Repair on the routed database
-----------------------------

With sign-off's SPEF of the base, setup was -0.74 ns (TNS -14.07 ns): the
flow's wire estimate is again short on long nets. The first round (eco1)
took one of five delay cells out of the ``axi_clk`` root (0.585 ns late),
inserted 15 buffers for 31 slew, 7 fanout and 50 capacitance violations,
36 hold buffers, split four long nets and routed 269 nets again (0
violations). The second round (repaired) split one more net and routed 42
nets again.

In the first attempt of the second round, insert_buffer gave the split buffer
the name of the net that the first round had made (``split_long_net28386``).
Sign-off then could not read the final Verilog (structure, crossings, equiv,
rtl, gatesim and power stopped) and found the net without parasitics. Buffers
and nets now take different stems; both rounds were run again.

Whole sign-off on the repaired database
---------------------------------------

``make signoff-run`` (``signoff run signoff/bfi.toml --record -j 8``), kit's
extra DRC rules left out as at a release. The first run, with the ``rtl`` row
still in ``signoff/pending``, passed every check up to then and was stopped
after ``rtl`` flagged the row as stale; the row was removed and the whole run
repeated:

::

  PASS lock design bench size structure coverage crossings equiv placement antenna parasitics
       electrical slack corners grid macros clocks constrained exceptions sdc power gatesim
       routing mutants ir rtl lvs drc goals
  N/A  frozen rebuilt levels faults record (14 figures written to runs/signoff.csv)
  setup +0.303 ns (func, slow), hold +0.044 ns (func, fast); shift setup +5.238 ns, hold +0.044 ns
  rtl: 6 of 6 items, every register's next state and every macro input proved equal to the RTL
  size: 61,303 logic cells (buffers and ties aside), 6,316 registers, 127,298 cells with buffers
  power 77.7 mW (typical, test=workload), IR drop 0.118% (1.42 mV, VDD), 0.089% (VSS)
  drc 0 markers (590 rules), lvs 0 opens, 0 shorts; mutants 90% and 95%, survivors 10, 20, 28, 106
  coverage 100% lines, 100% branches; gatesim 24 of 24
  SIGNOFF PASS bfi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks on the repaired database
-----------------------------------

::

  reset structure: PASS (6,307 flops: u_core_reset_sync 6,088, u_axi_reset_sync 219)
  scan shift: 25 passed, 0 failed, all 8 chains; the cut chain fails as it must
  utilization 53.9% (standard cells 1.117 mm2, macros 1.501 mm2, core 4.858 mm2)
  core_clk slow insertion 2.623 to 3.075 ns (spread 0.452 ns), fast 1.172 to 1.397 ns (spread 0.225 ns)
  axi_clk mean - core_clk mean: -0.040 ns slow, -0.079 ns fast
  A_CLK lead over the core_clk mean: 0.215 (u_spectra_a0) to 0.815 ns slow, 0.067 to 0.359 ns fast
  measure: 1 failed (u_spectra_a0 lead 0.215 ns, planned 0.3 to 0.9 ns)
  func 8.771 ns slow: core_clk setup +0.303, hold +0.227; axi_clk setup +3.743, hold +0.235
  func 8.771 ns fast: core_clk setup +3.313, hold +0.044; axi_clk hold +0.053
  func 8.771 ns: macro inputs setup +0.804 (slow), hold +0.050 (fast); macro reads +1.037
  func 8.474 ns slow: core_clk setup +0.006, axi_clk setup +3.446, macro inputs +0.507, macro reads +0.740
  final instances 74,146 without fill (10,867 buffers and delay cells, 122 antenna diodes)

The clock schedule found no tree net within reach that gave ``u_spectra_a0``
more than 0.35 ns of lead with placement parasitics, and the routed wires
took it to 0.215 ns. Hold at every macro input passes in sign-off and in
``flow/slack.tcl`` (+0.050 ns worst, at ``u_overlap``), so the macros' input
hold is met; the own limit of the plan is not, and the measurement stays a
listed miss.

The worst ``core_clk`` path is now the writer's ``read_index`` and no longer a
product; the eco118 period is met by 6 ps at it.
