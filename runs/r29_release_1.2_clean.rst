Run r29: release 1.2, ``make signoff`` from a clean checkout
============================================================

Purpose: the clean run that the definition of a signed-off design asks for,
on the flow of run r28.

A clean clone of commit f5e234f in a folder of its own with no build folder,
``env -i PATH=$PATH HOME=<empty folder> make signoff`` on the 15 cores of
this machine, eight threads in the flow and in each sign-off run (the
Makefile pins them), started 05:12 beside run r28. At 06:58, during the
second base round, the clone was moved to commit c934268, which changes only
signoff/pending and ``eco118``'s ECO size goal; no stage had read either yet.

Base
----

::

  synthesis to GDS                                          54 min   05:12 to 06:06
  parasitics, three rounds, their GDS                      76 min   to 07:22
  whole sign-off (--record)                                21 min   to 07:43
  own checks                                                6 min   to 07:49

  signoff run signoff/bfi.toml --record     SIGNOFF PASS bfi: 28 passed
  flow/measure.tcl                          FAIL core_clk spread 0.344 ns at slow above 0.30 ns
  scripts/check_resets.py                   PASS (6,318 flops)
  scan shift, 8 chains                      25 passed, 0 failed; the bad case fails
  make -C flow slack                        58 lines; clear-arc paths met (run r28 gives them)

The base's part of ``make signoff`` therefore ends with a failure (exit 2),
on the spread aim alone. Its databases and GDS of every base variant
(``base``, ``eco1``, ``eco2``, ``repaired``) are the same as run r28's, byte
for byte and record for record, dates aside (``make same-build``), so run
r28's ``--release`` run and views stand for this database.

``eco118``
----------

``make signoff`` went on to ``eco118`` and was stopped at 07:59 in the first
round: run r28 had found, ten minutes before, that the second round stops
with RSZ-0074 in its buffer step. Commit e70fefd buffers only where sizing
leaves a setup miss; the clone was moved to it, and ``env -i ... make
signoff-eco118`` ran in the same folder from 08:00. The base's stages and
sign-off were not run again.

First attempt, at e70fefd
~~~~~~~~~~~~~~~~~~~~~~~~~

::

  eco118_1  setup -1.740 ns before; sizing +0.093 ns, no buffering; 103 cells changed, 209 nets routed again
  eco118    setup -0.024 ns before; sizing +0.077 ns, no buffering; 8 resized, 18 nets routed again
  signoff run signoff/bfi_eco118.toml --record: slack FAIL (37 of 39 items), every other
    check that had ended passed (design, size, bench, structure, crossings, equiv,
    placement, coverage, antenna, parasitics, electrical, grid, corners, macros, frozen,
    clocks, constrained, exceptions, sdc, routing, power, ir); stopped at 09:00 with
    drc, lvs, rtl, gatesim and mutants still running
    setup at slow, func: -0.148 ns at beam_data[32], from u_core_reset_sync.stage[2]
      through the reset tree and the clear arc of u_beam_reader.beam_data[32];
      five beam_data outputs below zero

The rounds had read these paths as met. The mode constraints set the port
budgets against the register clock pin nearest the mean arrival when the SDC
is read (``at_mean_arrival``); the round read its SDC before the extraction
and so took ``front_twiddle_imag[14]``'s pin (2.914 ns with the extraction),
where sign-off, and a session that reads the extraction first, take
``front_operand_imag[9]``'s (2.766 ns). On the same database and extraction
``beam_data[32]`` reads 0.000 ns in the first order and -0.148 ns in the
second (probe sessions outside the tree). Commit 7979b51 reads the
extraction first; the clone was moved to it and ``make signoff-eco118`` ran
again from 09:00.

Second attempt, at 7979b51
~~~~~~~~~~~~~~~~~~~~~~~~~~

::

  eco118_1  setup -1.614 ns before; sizing +0.093 ns, no buffering; 31 cells added, 57 resized,
            37 moved; 182 nets routed again
  eco118    setup +0.057 ns before (the round's reading with the first round's extraction);
            sizing +0.102 ns, no buffering; 8 resized, 2 moved, 16 nets routed again
  signoff run signoff/bfi_eco118.toml --record    killed by the kernel for memory at about
            10:10, after 14 checks had ended (slack FAIL, 13 others PASS), while its --release
            run, two antenna decks and another flow run shared the machine
  signoff run signoff/bfi_eco118.toml --release   SIGNOFF FAIL bfi-eco118: 28 passed;
            failed: slack, record
    output_setup/func/slow_1p08V_125C: -0.151 ns, u_core_reset_sync.stage[2] to beam_data[32];
      also beam_data[15] -0.136, [10] -0.073, [5] -0.021 ns
    setup/func/slow_1p08V_125C: -0.043 ns, u_core_reset_sync.stage[2] to u_spectra_b3.u_macro/A_DIN[3]
    record: runs/signoff.csv still holds release 1.1's eco118 figures (no --record ended)
  power 63.011 mW (goal 64.2), hold +0.052 ns, clock-pin slew 136.8 ps, port skew 0.143 ns,
  IR 0.085%, ECO size 135 of 2,170 (31 added, 65 resized, 39 moved)

  own checks: flow/measure.tcl FAIL on the spread aim (0.349 ns, mean 2.765 ns, axi_clk -0.008 ns);
  check_resets.py PASS; scan shift 25 passed; check_frozen PASS (10 macros, grid);
  make -C flow slack: func 8.474 slow reset_clear setup -0.043 ns at u_spectra_b3.u_macro/A_DIN[3]

The paths to ``beam_data`` are missing from the rounds' timing altogether.
A probe session on the final database and its extraction, loaded as the
round loads it (the SDC that the round before wrote, then the flow's
constraints), finds no path through the clear arc of
``u_beam_reader.beam_data[32]`` to its port; the same session without the
written SDC reads -0.152 ns there, as sign-off does. The own slack script
reads its constraints before the extraction and so also misses the port
paths (README, Known weaknesses).

``make signoff-eco118`` ended with a failure; with the base's failure on
the spread aim, ``make signoff`` of this release fails for both revisions.

