Run r32: release 1.2, ``make signoff`` from a clean checkout
============================================================

Purpose: the clean run that the definition of a signed-off design asks for,
on the flow with three ``eco118`` rounds.

A clean clone of commit c35de64 in a folder of its own with no build folder,
``env -i PATH=$PATH HOME=<empty folder> make signoff`` on the 15 cores of
this machine, eight threads in the flow and in each sign-off run (the
Makefile pins them), started 12:51 beside run r31. At 13:37, during the base
flow, the clone was moved to commit f6ecadf, which removes ``eco118``'s setup
row from signoff/pending and changes nothing else; no sign-off run had read
the file yet.

Base
----

::

  synthesis to GDS                                          51 min   12:51 to 13:42
  parasitics, three rounds, their GDS                      78 min   to 15:00
  whole sign-off (--record)                                22 min   to 15:22
  own checks                                                7 min   to 15:29

  signoff run signoff/bfi.toml --record     SIGNOFF PASS bfi: 28 passed
  flow/measure.tcl                          FAIL core_clk spread 0.344 ns at slow above 0.30 ns
  scripts/check_resets.py                   PASS (6,318 flops)
  scan shift, 8 chains                      25 passed, 0 failed; the bad case fails
  make -C flow slack                        clear-arc paths met in both modes at both corners

  setup +0.092 ns (slow, u_spectra_b1 A_DIN[16]), outputs +0.145 ns (slow, beam_data[32]),
  hold +0.028 ns (fast), power 60.843 mW, 72,342 placed cells, IR 0.083%

The figures are run r29's. The own slack script now reads the extraction
before the constraints, and its port paths are sign-off's: +2.851 ns at
``beam_data[32]`` at fast in both (run r29's script read +2.935 ns).

The base's part of ``make signoff`` therefore ends with a failure, on the
spread aim alone (signoff/pending).

``eco118``
----------

::

  parasitics of the final base                               3 min   to 15:32
  eco118_1, its report and GDS; parasitics                  16 min   to 15:48
  eco118_2, its report and GDS; parasitics                  25 min   to 16:13
  eco118, its report and GDS                                17 min   to 16:30
  whole sign-off (--record)                                 20 min   to 16:50
  own checks                                                 6 min   to 16:56

  signoff run signoff/bfi_eco118.toml --record    SIGNOFF PASS bfi-eco118: 29 passed
  flow/measure.tcl                                FAIL core_clk spread 0.356 ns at slow above 0.30 ns
  scripts/check_resets.py                         PASS (6,318 flops)
  scan shift, 8 chains                            25 passed, 0 failed
  make -C flow slack                              clear-arc paths met in both modes at both corners
  flow/check_frozen.tcl                           PASS; the moved-macro and cut-strap cases fail

  setup +0.009 ns (slow, u_spectra_b2 A_DIN[37]), outputs +0.110 ns (slow, beam_data[5]),
  hold +0.049 ns (fast), power 63.004 mW, 72,397 placed cells, ECO size 153 of 2,170

Every base and ``eco118`` variant (``base``, ``eco1``, ``eco2``, ``repaired``,
``eco118_1``, ``eco118_2``, ``eco118``) is the same as in run r31's clone,
database byte for byte and GDS record for record, dates aside (``make
same-build``), so run r31's ``--release`` run (SIGNOFF PASS, 30 passed),
views, power table and antenna decks stand for this database; the own slack
lines are the same as run r31's. runs/signoff.csv as both ``--record`` runs
wrote it equals the committed file (run r29's base rows, run r31's ``eco118``
rows).

``make signoff`` printed ``make signoff: base FAIL (exit 2), eco118 FAIL
(exit 2)`` and ended with status 2: both revisions fail on the own clock
measurement's spread aim alone, a row of signoff/pending. Release 1.2 is
therefore not signed off.
