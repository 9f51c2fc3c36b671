Run r31: release 1.2, ``eco118`` in three rounds
===============================================

Purpose: mend ``eco118``'s one setup miss of run r30 (-0.043 ns at slow, a
reset assertion path to ``u_spectra_b3``'s ``A_DIN[3]``) with a third timing
ECO round that reads the second round's extraction.

In the clone of runs r28 and r30, whose base databases and GDS are those of
run r29 byte for byte (``make same-build``), at commit c35de64, eight
threads. Run r30's two rounds were kept: its ``eco118`` variant was renamed
``eco118_2`` (results, logs, reports and objects) and its sign-off
extraction became ``build/signoff-eco118_2/parasitics``; ``make -C flow
eco118`` then ran the third round alone, since nothing in the inputs of the
first two had changed. Whole sign-off, own checks and ``--release`` followed;
the ``--record`` and own checks at c35de64, the ``--release`` run at
f6ecadf, which removes ``eco118``'s setup row from signoff/pending.

::

  eco118 (third round), its report and GDS                   12:53 to 13:11
  whole sign-off (--record) and own checks                   to 13:55
  --release (f6ecadf)                                        13:38 to 14:03
  views, power table, antenna decks                          14:03 to 14:54

Cause of run r30's miss
-----------------------

Read again with the flow's constraints alone at 8.474 ns and each database's
own sign-off extraction (probe sessions), the path differs only in its last
net and the macro's setup time; the macro's clock arrives 0.005 ns later, not
earlier as run r30's record says:

::

  database                   net into A_DIN[3]         last wire   setup time   slack
  eco118_1 (first round)     0.150 pF, 758 ohm         0.070 ns    -0.610 ns    +0.102 ns
  run r30's eco118           0.217 pF, 1,008 ohm       0.123 ns    -0.503 ns    -0.043 ns

The second round's routing lengthened the 1.3 mm net from ``place18763``
(``sg13g2_buf_8``) to the macro pin, whose cells and pins it had not changed;
the slower edge raised the macro's setup time by 0.107 ns.

The third round
---------------

::

  before            setup -0.043 ns (the path above), hold +0.052 ns
  repair_design     16 slew and 7 capacitance misses within the flow's margins; 2 buffers
  sizing            +0.110 ns, no buffering; hold repair found nothing
  changes           2 cells added, 3 resized, 2 moved; 10 nets routed again; no antenna diode

Sign-off
--------

::

  signoff run signoff/bfi_eco118.toml --record    SIGNOFF FAIL bfi-eco118: 28 passed; failed: slack
    the one failed item: "nothing fails under the pending row
    bfi-eco118:slack:setup/func/slow_1p08V_125C: remove the row" (commit f6ecadf removes it)
    setup/func/slow_1p08V_125C: +0.009 ns, u_core_reset_sync.stage[2] to u_spectra_b2.u_macro/A_DIN[37]
    output_setup/func/slow_1p08V_125C: +0.110 ns at beam_data[5]
  signoff run signoff/bfi_eco118.toml --release   SIGNOFF PASS bfi-eco118: 30 passed; not applicable: lock,
    rebuilt, levels, faults (f6ecadf; runs/signoff.csv holding this run's figures)

  power 63.004 mW (goal 64.2), hold +0.049 ns (fast, shift), clock-pin slew and port skew within limits,
  IR 0.085%, ECO size 153 cells (33 added, 76 resized, 44 moved; goal 2,170), 72,397 placed cells

The worst setup path is again a reset assertion path through the clear arc
of ``u_input_writer.fill_set``'s buffer tree to a macro data pin, now at
``u_spectra_b2``; it met by +0.110 ns or more in the third round's view
before routing, and the round's routing moved it to +0.009 ns.

Own checks
----------

* ``flow/measure.tcl``: FAIL on the spread aim alone (core_clk at slow 2.614 to 2.970 ns,
  mean 2.763 ns, spread 0.356 ns; axi_clk mean -0.005 ns from core_clk's; macro leads
  0.629 to 0.786 ns at slow).
* ``scripts/check_resets.py`` on the final netlist: PASS (6,318 flops). Scan shift through
  the 8 chains: 25 passed, 0 failed.
* ``flow/check_frozen.tcl``: PASS, 10 macros and 82,181 grid shapes as in the base; the
  moved-macro and cut-strap cases fail as they must.
* ``make -C flow slack`` (extraction read before the constraints, commit c35de64), worst
  lines:

::

  func 8.474 slow  core_clk setup   +0.009 ns at u_spectra_b2.u_macro/A_DIN[37]
  func 8.474 slow  reset_clear setup +0.009 ns (the same path); hold +1.051 ns
  func 8.474 fast  core_clk setup   +2.637 ns at beam_data[5] (sign-off's output_setup at fast: +2.637 ns)
  func 8.474 fast  core_clk hold    +0.049 ns; reset_clear hold +0.395 ns
  shift 40   slow  reset_clear setup +0.140 ns; fast +1.936 ns
  func 8.771 slow  core_clk setup   +0.306 ns (the base period on this database)

Power table
-----------

``make -C flow -f power.mk power-table POWER_VARIANT=eco118`` on the same
database with the whole run's activity and extraction: PASS, table total
63.004 mW against sign-off's 63.004 mW; clock tree cells 19.637 mW (3,552
cells; the base's 18.964 mW at 8.771 ns scaled by the period is 19.63 mW),
against the plan's aim of 12 mW (signoff/pending).

Antenna decks and views
-----------------------

``make antenna-deck ANTENNA_VARIANT=eco118``: 0 markers in 31 rules, PASS.
With ``ANTENNA_STRICT=1``: 26 markers in 5 rules (Ant.b on Metal3 to
TopMetal2), FAIL; the same polygons, rules and ratios as the base's stricter
run (run r28), on the gates of the same three nets. ``make views-eco118``
wrote the views whose checksums runs/release_1.2.rst gives; the LEF abstract
is the base's file byte for byte.

The clean ``make signoff`` of run r32 made the same ``eco118_1``,
``eco118_2`` and ``eco118`` databases and GDS (``make same-build``), so the
runs above stand for it.
