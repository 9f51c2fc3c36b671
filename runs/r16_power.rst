Run r16: power of release 1.0 by group and unit
===============================================

Purpose: measure where release 1.0's 77.5 mW goes, before the clock tree is
designed again, and choose the registers that get new clock gates.

Release 1.0 was rebuilt from its own commit (fae0b70, the flow of 1c8e242)
in a clone with an empty build folder, eight threads, through both repair
rounds. Sign-off's power check on the rebuilt ``repaired`` database gives
77.503 mW, the figure of run r10 to the last digit.
``make -C flow -f power.mk power-table`` then splits sign-off's per-instance
power (``power/instances.tsv``, typical corner, the workload's activity and
sign-off's typical extraction) into groups. The register's internal power is
split between its clock pin and the rest by an OpenSTA session on the same
netlist, parasitics and activity with the registers' data pins held quiet
(``flow/lib/power_split.tcl``); its per-instance sum matches
``instances.tsv`` to 0.000 uW.

::

  group                    cells  internal mW  switching mW  total mW
  clock tree cells         2,206       18.900         9.005    27.905
  register clock pins      6,316       16.977                  16.977
  register data            6,316        5.184         1.819     7.003
  macros                      10       12.028         0.080    12.107
  combinational logic     64,966        3.607         9.884    13.491
  leakage                 73,498                                0.020
  total                   73,498       56.696        20.787    77.503

  table total 77.503 mW, sign-off's power_mw 77.503 mW, difference -0.000 mW (-0.000%), limit 1%

By unit (mW; tree cells shared among units by the clock pins below them,
logic by the registers that it reaches):

::

  unit                instances                        regs     tree clk pins reg data   macros    logic    total
  bfi_axi_regs        u_axi_regs                        219    0.545    0.533    0.002    0.000    0.003    1.083
  bfi_input_writer    u_input_writer                    292    1.685    1.188    0.072    0.000    0.074    3.021
  bfi_scheduler       u_scheduler                       715    4.549    2.933    0.610    0.000    0.800    8.892
  bfi_butterfly       g_unit[0].u_butterfly             753    3.618    2.132    2.289    0.000    3.737   11.779
  bfi_butterfly       g_unit[1].u_butterfly             817    4.531    2.385    2.280    0.000    3.819   13.016
  bfi_mf_multiplier   u_mf_multiplier                 1,720    4.348    2.609    0.683    0.000    1.376    9.021
  bfi_coef_fetch      u_coef_fetch                      472    2.853    2.141    0.020    0.000    0.104    5.120
  bfi_beam_reader     u_beam_reader                     679    1.081    0.548    0.524    0.000    0.267    2.420
  bfi_sram_512x64     u_overlap, u_coef, u_spectra_*    640    4.653    2.478    0.523   12.107    0.174   19.941
  bfi                 top level, reset synchronizers      9    0.043    0.030    0.000    0.000    3.136    3.211

Clock-pin power per register:

::

  unit                clock       ungated  uW each  gated  uW each
  bfi_axi_regs        axi_clk         219    2.434      0        -
  bfi_input_writer    core_clk        292    4.069      0        -
  bfi_scheduler       core_clk        715    4.102      0        -
  bfi_butterfly [0]   core_clk        134    3.775    619    2.627
  bfi_butterfly [1]   core_clk        198    3.824    619    2.629
  bfi_mf_multiplier   core_clk        556    4.110  1,164    0.278
  bfi_coef_fetch      core_clk        472    4.537      0        -
  bfi_beam_reader     core_clk        133    4.015    546    0.025
  bfi_sram_512x64     core_clk        640    3.872      0        -
  all registers                     3,368    3.974  2,948    1.218

Decision
--------

The tree is 27.9 mW, 36% of the whole. Its aim of 12 mW alone would leave
the base at about 61.6 mW against the 62.0 mW aim, and a lighter tree's
slower edges raise the registers' clock-pin power, so gating is decided now.
The 3,368 registers clocked straight from the tree take 13.4 mW at their
clock pins (4.0 uW each); a gated one takes 1.2 uW on average, and 0.03 to
0.3 uW where its gate is mostly closed. The ungated registers of the
scheduler, coefficient fetch, input writer and AXI registers hold state that
changes at pass or configuration boundaries, and the SRAM capture flops load
only after a read, which most banks do not do in a given cycle.

Chosen: synthesis gates on every group of at least eight enable flops
(``flow/bfi/clock_gating.tcl``, RTL unchanged), and an enable on the capture
flops from a flop of the read strobe (``read_q`` in ``bfi_sram_512x64``), so
that their gate has a registered enable. The netlist then has 45 new gates
over 2,391 flops (base of run r18). The tree plan in the specification
(Clocks, Clock tree) holds the gates at its leaf level.

The rebuild of release 1.0 also gives the ``eco118`` revision's table
(runs/r19_eco118.rst, where it stands beside the new one).
