r10: wire estimate fitted to extraction, macro clock delay cells
================================================================

RTL of 1184eee (unchanged since r09), flow, constraints and sign-off
configuration of this record's commit, eight threads. The build folder was
empty, so every stage from synthesis on ran; synthesis gave the same netlist
as r09 (61,303 logic cells, 6,316 registers). The final database of this run
(variant ``repaired``) is the base of the ``eco118`` revision (r11).

Why
---

On r09 the routed base missed setup by 0.74 ns once sign-off's parasitics
were read, and two repair rounds on the routed database closed it. The
flow's wire estimate was the kit's ``setRC.tcl``. Against sign-off's
extraction of the r09 base, its Metal5 capacitance was less than half the
extracted one, and the long nets that the placer and the tree stage put on
Metal5 were seen short. The tree stage balanced the ``axi_clk`` delay cells
against a ``core_clk`` tree that the estimate made 0.66 ns slower than the
extracted one, so ``axi_clk`` arrived early once routed.

``flow/lib/rc_correlate.py`` fits capacitance and resistance per micron on
each layer, and each via's resistance, by least squares over the nets of a
routed DEF against the SPEF of ``signoff run --only parasitics``. The fit of
the r09 base is ``flow/bfi/setRC.tcl``; every stage from timing-driven
placement on reads it. On r10's own routed base (``make -C flow
rc-correlate``) the same fit comes out within 1% of it:

::

  signal nets of 20 um or more: 26180, 4021 mm of wire; fit error median 12.4% / 90th 27.8% (C), 0.1% / 0.5% (R)
    layer     share  C fF/um    kit  R ohm/um    kit
    Metal2    17.1%   0.1503 0.1691    0.4357 2.5352
    Metal3    33.1%   0.1732 0.1828    0.4409 1.5433
    Metal4    17.4%   0.1589 0.1665    0.4337 0.6314
    Metal5    32.3%   0.1975 0.0857    0.4399 0.6841
    Via1 to Via4                         20.0 to 20.1 ohm (kit 2.00)
    weighted          0.1746 0.1731    0.4384 2.0726
  clock nets of 20 um or more: 1636, 212 mm; weighted C 0.1637 fF/um (kit 0.1448)
  signal nets over 300 um: 3022 nets, 2082 mm: extracted 378.29 pF, kit layer values 261.72 pF, fitted 378.90 pF

The extraction gives about the same resistance per micron on every layer
and 20 ohm a via; the fit follows it. The remaining capacitance error per net
(12% median) comes from coupling, which a per-layer figure cannot hold.

Macro clock lead
----------------

The tree stage (``flow/bfi/cts_schedule.tcl``) now chooses for each macro's
``A_CLK`` a tree net to hang on and up to three ``sg13g2_dlygate4sd1_1`` delay
cells (``macro_clkdelay_*``), in eight rounds, and keeps the round whose worst
lead is nearest the plan's 0.6 ns. The ``axi_clk`` delay cells take the stem
``axi_clk_delay_cell`` and their nets ``axi_clk_delay_net``, apart from every
other stem.

::

  round 0 worst 0.806 ns from target (u_spectra_a3 -0.206 ns, u_spectra_a2 -0.040 ns)
  round 3 worst 0.103 ns from target, kept: leads 0.497 to 0.670 ns with placement parasitics
  8 delay cells: u_overlap 3, u_spectra_a1 2, u_spectra_b2 2, u_spectra_a2 1
  axi_clk 0.011 ns early at slow after its delay cells
  after the stage's repair: setup +0.11 ns, hold +0.05 ns (placement parasitics)

Global routing
--------------

No overflow (Metal2 39.6%, Metal3 42.0%, Metal4 13.4%, Metal5 20.3%),
5,834 mm of wire. ``flow/bfi/grt_repair.tcl`` saw the long nets this time:

::

                         r09                r10
  before grt_repair      -0.59 ns           -0.36 ns (TNS -20.28)
  after grt_repair       +0.13 ns           +0.05 ns, hold -0.10 ns (fast, repaired on the routed database)
  routed, sign-off SPEF  -0.74 ns           -0.02 ns (TNS -0.02), hold -0.05 ns

The routed slack before the repair rounds is 0.07 ns from the slack at global
route, against 0.87 ns on r09. Detailed routing ended with 0 violations in
16 minutes.

``bfi_congestion.png`` is the global-route demand over track capacity per
gcell of this run, summed over Metal2 to Metal5 (dark blue empty, yellow
70%, red full), written by ``make -C flow congestion``. The densest places
lie north of the south row of macros at x 2,100 to 2,800 um, and at the
east end of the two west macros (x about 1,100 um). No gcell overflows.

Clock trees
-----------

``make -C flow tree-report``, slow corner, late arrivals with the 5% derate,
on the tree stage's database (placement estimate) and on the routed base
with sign-off's SPEF:

::

                                         tree stage        routed base
  core_clk register arrival              2.908 to 3.270    2.847 to 3.404 ns
  core_clk spread                        0.362             0.558 ns
  core_clk mean                          3.127             3.093 ns
  port to the first branch               1.057             0.983 ns
  largest stage (clkbuf_0_core_clk)      0.950             0.878 ns (0.550 in the wire)
  axi_clk mean - core_clk mean           -0.083            -0.049 ns
  axi_clk delay cells                    2.394             2.352 ns of its 3.0 ns

What sets the insertion delay: the clock port is on the west edge and the
tree builder puts its root at the centre of the sinks (x 1,876 and 2,350 um),
so the first stage drives 1.9 to 2.4 mm of wire. Below it the registers sit
16 to 19 cells deep, against the five levels that a fanout of 8 needs for
6,101 sinks: on the deepest paths about nine cells drive a single tree load,
repeaters every 190 um on the way back west and the builder's balance
buffers. Every level is a ``sg13g2_buf_16`` of 0.11 to 0.15 ns, and 557 of the
1,641 tree nets are at the fanout limit of 8.

What sets the spread: the latest registers are the input writer's at x 850 to
970 um, at depth 19 behind six single-load repeaters from the centre root
(3.40 ns routed); the earliest are butterfly unit 1's at depth 17 near the
root (2.85 ns). The routed wire of the writer's leaf net
(``clkbuf_leaf_441_core_clk_regs``, eight loads) takes its stage from 0.163
to 0.266 ns, and the routed spread is 0.196 ns over the estimate's. The east
end is not late (x 3,195 to 3,834 um: 3.01 to 3.18 ns). The macro taps and the
``axi_clk`` delay cells hang off the tree and do not load the register
branches.

The spread was not brought down in this run. A root placed towards the
west port, or the writer's leaf moved one level up, would take out the
writer's extra levels; each needs another tree stage and route, which this
run did not have time for. The spread stays inside the plan's 0.6 ns, and
setup and hold pass with it.

Repair rounds on the routed database
------------------------------------

A first pass of the two rounds (eco1, repaired) ended with one capacitance
miss (a fanout buffer, ``sg13g2_buf_1``, driving 368 fF against 300 fF) and
one antenna miss (ratio 525 on Metal4) in the whole sign-off run. The flow
counts an antenna diode as a load of fanout 1 and sign-off does not: a net of
eight gates and a diode got a fanout buffer, which repair_design placed among
loads 740 um apart, on a new net that had no parasitics until routed. The
antenna miss was a net that the reroute after the round's diodes broke.

Both rounds now take the diodes off their nets for the repairs and put each
back on the net of the gate pin beside it (``flow/lib/diodes.tcl``), and
repeat the diode repair and route up to three times. Both rounds were run
again.

::

                          before (sign-off SPEF)     repairs                                        rerouted
  eco1 (base SPEF)        setup -0.02, hold -0.05    8 buffers and 27 resized for 61 slew and 70    523 nets, 0 violations,
                                                     capacitance misses (20% margin), 1 resized     diodes 7 + 1, 0 antenna
                                                     for setup, 65 hold buffers, 8 long nets split
  repaired (eco1 SPEF)    setup +0.22, hold +0.04    1 buffer, 7 hold buffers                       28 nets, 0 violations, 0 antenna

The ``axi_clk`` delay cells stayed as the tree stage left them: ``axi_clk``
arrived 0.049 ns early with the base's parasitics, inside the 0.15 ns of the
plan, so no cell was taken out.

Whole sign-off on the repaired database
---------------------------------------

``signoff run signoff/bfi.toml --record -j 4 --out build/signoff-full``
(the kit's extra DRC rules left out, as at a release; they ran apart, below):

::

  PASS lock design size structure equiv crossings antenna placement grid coverage parasitics
       electrical slack corners bench constrained clocks exceptions sdc macros lvs power routing
       ir drc gatesim rtl mutants goals
  N/A  frozen rebuilt levels faults record (14 figures written to runs/signoff.csv)
  setup +0.468 ns (func, slow), +2.253 (typical), +3.205 (fast)
  hold +0.100 ns (slow), +0.071 (typical), +0.051 (fast); shift setup +5.223, hold +0.051
  size: 61,303 logic cells, 6,316 registers; 73,488 placed cells, 1.107 mm2, utilization 53.7%
  power 77.5 mW (typical, test=workload), IR drop 0.112% (1.35 mV)
  drc 0 markers (main rules), lvs pass, router 0 violations, wire 4,605 mm, 483,658 vias
  mutants 90% and 95% (survivors 10, 20, 28, 106); coverage 100% lines, 100% branches; gatesim 24 of 24
  SIGNOFF PASS bfi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against r09: setup at slow +0.468 ns for +0.303, hold at fast +0.051 for
+0.044, 658 fewer placed cells.

Own checks on the repaired database
-----------------------------------

``make -k final-measure final-resets final-scan final-slack``:

::

  reset structure: PASS (6,316 flops: u_core_reset_sync 6,088, u_axi_reset_sync 219)
  scan shift: all 8 chains, pass; the cut chain fails as it must
  core_clk slow insertion 2.853 to 3.408 ns (spread 0.556 ns), fast 1.289 to 1.560 ns (spread 0.271 ns)
  axi_clk mean - core_clk mean: -0.052 ns slow, -0.102 ns fast
  measure: 0 failed

  A_CLK lead over the core_clk register mean (ns)
  macro          slow    fast
  u_coef         0.622   0.274
  u_overlap      0.625   0.304
  u_spectra_a0   0.526   0.237
  u_spectra_a1   0.698   0.338
  u_spectra_a2   0.551   0.255
  u_spectra_a3   0.541   0.239
  u_spectra_b0   0.475   0.208
  u_spectra_b1   0.543   0.243
  u_spectra_b2   0.611   0.295
  u_spectra_b3   0.466   0.189

  make -C flow slack (one session a corner)         slow                          fast
  func 8.771 core_clk setup / hold                  +0.399 / +0.100               +3.175 / +0.051
  func 8.771 axi_clk setup / hold                   +3.315 / +0.233               +6.481 / +0.051
  func 8.771 macro inputs setup / hold              +1.187 / +0.100 (u_overlap)   +5.789 / +0.056 (u_coef)
  func 8.771 macro reads setup                      +0.904                        +5.744
  func 8.474 core_clk setup / hold                  +0.102 / +0.100               +2.878 / +0.051
  func 8.474 axi_clk setup                          +3.018                        +6.184
  func 8.474 macro inputs setup / macro reads       +0.890 / +0.607               +5.492 / +5.447

The lead of ``u_spectra_a0`` is 0.526 ns (0.215 ns on r09); every macro now
leads by 0.466 to 0.698 ns at slow, inside the plan's 0.3 to 0.9 ns. The
worst macro-input hold is +0.100 ns at slow (``u_overlap``) and +0.056 ns at
fast (``u_coef``).

The slack script reads 0.069 ns less setup at slow than sign-off (+0.399
against +0.468 ns). The difference was not traced; the script is kept for
the figures per clock and at the macro pins, and sign-off's figure is the
one that counts.

Worst paths
-----------

``make -C flow paths`` on the repaired database with sign-off's parasitics,
one session a corner (``stages`` lists the three costliest stages of each
path):

::

  func 8.771 ns slow setup, worst path
    start     beam_ready (core_clk rise)
    end       u_beam_reader.stage_sample_q[30]$_DFFE_PN0P_/D (core_clk rise)
    slack     0.399
    arrival   10.557
    required  10.955
    clock     launch 0.000, capture 2.897, skew 2.897
    stages    7.053 input beam_ready
              0.740 cell place20404 A -> X (sg13g2_buf_1)
              0.647 cell place20407 A -> X (sg13g2_buf_2)

  func 8.771 ns slow setup, worst macro read
    start     u_spectra_a2.u_macro/A_DOUT[45] (core_clk rise)
    end       u_spectra_a2.dout_q[45]$_DFF_PN0_/D (core_clk rise)
    slack     0.904
    arrival   10.282
    required  11.185
    clock     launch 2.544, capture 2.845, skew 0.301
    stages    6.835 cell u_spectra_a2.u_macro A_CLK -> A_DOUT[45] (RM_IHPSG13_1P_512x64_c2_bm_bist)
              0.224 cell wire26763 A -> X (sg13g2_buf_4)
              0.223 cell wire26766 A -> X (sg13g2_buf_4)

  func 8.771 ns slow setup, worst macro input
    start     u_input_writer.fill_set$_DFFE_PN0P_/Q (core_clk rise)
    end       u_spectra_b2.u_macro/A_DIN[44] (core_clk rise)
    slack     1.187
    arrival   10.340
    required  11.527
    clock     launch 3.212, capture 2.248, skew -0.964
    stages    0.992 cell place24361 A -> X (sg13g2_buf_1)
              0.968 cell place24360 A -> X (sg13g2_buf_1)
              0.845 cell _185237_ A -> Y (sg13g2_inv_1)

  func 8.771 ns fast hold, worst path
    start     s_axi_awaddr[4] (axi_clk rise)
    end       u_axi_regs.write_word[2]$_DFFE_PN0P_/D (axi_clk rise)
    slack     0.051
    arrival   1.290
    required  1.239
    clock     launch 0.000, capture 1.291, skew 1.291
    stages    1.172 input s_axi_awaddr[4]
              0.052 cell input1570 A -> X (sg13g2_buf_1)
              0.035 cell _232499_ A -> Y (sg13g2_nor2_1)

  func 8.771 ns fast hold, worst macro read
    start     u_overlap.u_macro/A_DOUT[44] (core_clk rise)
    end       u_overlap.dout_q[44]$_DFF_PN0_/D (core_clk rise)
    slack     1.770
    arrival   3.212
    required  1.443
    clock     launch 0.990, capture 1.556, skew 0.566
    stages    2.221 cell u_overlap.u_macro A_CLK -> A_DOUT[44] (RM_IHPSG13_1P_512x64_c2_bm_bist)
              0.001 net u_overlap.macro_dout[44] to u_overlap.dout_q[44]$_DFF_PN0_/D

  func 8.771 ns fast hold, worst macro input
    start     u_coef_fetch.port_din[8]$_DFFE_PN0P_/Q (core_clk rise)
    end       u_coef.u_macro/A_DIN[8] (core_clk rise)
    slack     0.056
    arrival   1.475
    required  1.419
    clock     launch 1.323, capture 1.124, skew -0.199
    stages    0.151 cell u_coef_fetch.port_din[8]$_DFFE_PN0P_ CLK -> Q (sg13g2_sdfrbpq_1)
              0.001 net coef_din[8] to u_coef.u_macro/A_DIN[8]

  shift 40 ns slow setup, worst path
    start     u_mf_multiplier.out_row[143]$_DFF_PN0_/Q (core_clk rise)
    end       scan_out[4] (core_clk rise)
    slack     27.653
    arrival   5.350
    required  33.003
    clock     launch 3.026, capture 3.253, skew 0.227
    stages    0.911 cell place21035 A -> X (sg13g2_buf_1)
              0.694 cell u_mf_multiplier.out_row[143]$_DFF_PN0_ CLK -> Q (sg13g2_sdfrbpq_1)
              0.487 cell wire3829 A -> X (sg13g2_buf_8)

  shift 40 ns fast hold, worst path
    start     s_axi_awaddr[4] (axi_clk rise)
    end       u_axi_regs.write_word[2]$_DFFE_PN0P_/D (axi_clk rise)
    slack     0.051
    arrival   1.290
    required  1.239
    clock     launch 0.000, capture 1.291, skew 1.291
    stages    1.172 input s_axi_awaddr[4]
              0.052 cell input1570 A -> X (sg13g2_buf_1)
              0.035 cell _232499_ A -> Y (sg13g2_nor2_1)

  func 8.474 ns slow setup, core_clk endpoint
    start     beam_ready (core_clk rise)
    end       u_beam_reader.stage_sample_q[30]$_DFFE_PN0P_/D (core_clk rise)
    slack     0.102
    arrival   10.557
    required  10.658
    clock     launch 0.000, capture 2.897, skew 2.897
    stages    7.053 input beam_ready
              0.740 cell place20404 A -> X (sg13g2_buf_1)
              0.647 cell place20407 A -> X (sg13g2_buf_2)

  func 8.474 ns slow setup, core_clk endpoint
    start     g_unit[1].u_butterfly.select_shift[1]$_DFF_PN0_/Q (core_clk rise)
    end       g_unit[0].u_butterfly.front_direct_imag[7]$_DFF_PN0_/D (core_clk rise)
    slack     0.171
    arrival   10.353
    required  10.524
    clock     launch 3.194, capture 2.737, skew -0.457
    stages    0.573 cell g_unit[1].u_butterfly.select_shift[1]$_DFF_PN0_ CLK -> Q (sg13g2_sdfrbpq_1)
              0.535 cell place25459 A -> X (sg13g2_buf_1)
              0.433 cell _191294_ A2 -> Y (sg13g2_a21oi_2)

  func 8.474 ns slow setup, core_clk endpoint
    start     beam_ready (core_clk rise)
    end       u_beam_reader.beat_q[2]$_DFFE_PN0P_/D (core_clk rise)
    slack     0.187
    arrival   10.555
    required  10.742
    clock     launch 0.000, capture 2.845, skew 2.845
    stages    7.053 input beam_ready
              0.783 cell _230680_ A -> Y (sg13g2_nand2_1)
              0.744 cell place20254 A -> X (sg13g2_buf_1)

  func 8.474 ns slow setup, core_clk endpoint
    start     beam_ready (core_clk rise)
    end       u_beam_reader.beam_data[6]$_DFFE_PN0P_/D (core_clk rise)
    slack     0.194
    arrival   10.427
    required  10.621
    clock     launch 0.000, capture 2.782, skew 2.782
    stages    7.053 input beam_ready
              1.016 cell _237780_ A -> Y (sg13g2_nor2_1)
              0.540 cell place19324 A -> X (sg13g2_buf_2)

  func 8.474 ns slow setup, core_clk endpoint
    start     u_coef_fetch.state_q[0]$_DFFE_PN0P_/Q (core_clk rise)
    end       u_input_writer.read_index[2]$_DFFE_PN0P_/D (core_clk rise)
    slack     0.238
    arrival   10.635
    required  10.873
    clock     launch 3.250, capture 2.889, skew -0.361
    stages    1.060 cell place21028 A -> X (sg13g2_buf_1)
              0.654 cell _120433_ B -> Y (sg13g2_nor2_1)
              0.622 cell u_coef_fetch.state_q[0]$_DFFE_PN0P_ CLK -> Q (sg13g2_sdfrbpq_1)

At 8.771 ns the worst setup path starts at the ``beam_ready`` input, whose
budget takes 3.8 ns of the cycle outside the block, and the writer's
``fill_set`` drives the worst macro input through a chain of small buffers.
At 8.474 ns the writer's ``read_index``, the worst path of r09, is fifth at
+0.238 ns; the worst is ``beam_ready`` at +0.102 ns. Hold is worst at the
AXI inputs (+0.051 ns at fast), whose minimum input delay is 0.

Decks on the final GDS
----------------------

``signoff run signoff/bfi_decks.toml --only drc -j 5 --out
build/signoff-decks`` on the GDS of the repaired database, each group of the
kit's extra rules and the density rules in a KLayout process of its own on
one core, started at 04:06 after the GDS was held to the database:

::

  group                         rules                     result        run time
  main rules (front, back, wells) 590                     0 markers     7 to 13 min
  extra, back end (extra5)      93 (M1.c to Slt.h4)       0 markers     8 min
  extra, LU.a (extra1)          LU.a                      0 markers     17 min
  extra, LU.d (extra2)          LU.d                      0 markers     15 min
  extra, LU.d1 (extra3)         LU.d1                     0 markers     13 min
  extra, front end (extra0)     AFil.a to Cnt.j and more  not finished after 2 h 12 min (started 04:06, recorded 06:18)
  extra, LU.c (extra4)          LU.c, LU.c1               not finished after 2 h 12 min (started 04:06, recorded 06:18)
  density                       AFil, GFil, M1-M5, TM1-2  115 markers   19 min

Run r13 (runs/r13_decks.rst) ran every group again on this GDS and on
``eco118``'s, to the end where it could; its record gives each group's result.

The density deck measures the block's own shapes, with no fill:

::

  layer      density   rule
  Activ      29.62%    35 to 55%
  GatPoly    19.72%    at least 15%
  Metal1     25.81%    35 to 60%
  Metal2     15.82%    35 to 60%
  Metal3     19.28%    35 to 60%
  Metal4     17.52%    35 to 60%
  Metal5     11.47%    35 to 60%
  TopMetal1   5.70%    25 to 70%
  TopMetal2   0.00%    25 to 70%

The markers are the global minimum of each layer (AFil.g, M1.j to M5.j,
TM1.c, TM2.c, one each) and the windows below the local minimum on Metal1 to
Metal5 (M1Fil.h to M5Fil.h, 107). The block carries no fill; the SoC top
fills over it (doc/integration.rst, Fill). A group that had not finished at
landing is not a pass.
