Run r14: ``make signoff`` from a clean checkout
===============================================

Purpose: show that both signed-off revisions rebuild from the committed
files alone, in one command, and give the same layouts and figures.

A clean clone of commit 1c8e242 (the flow, constraints and sign-off
configuration of runs r10 and r11, unchanged since) in a folder of its own
with an empty build folder, run as::

  env -i PATH=$PATH HOME=<empty folder> make signoff

on the 15 cores of this machine, with eight threads in the flow and in each
sign-off run (the Makefile pins them), while the extra DRC groups of run r13
(four KLayout processes) and the clock tree trials of run r12 (four
threads) ran beside it. Started 06:39, ended 09:44 with exit status 0.

Stages and wall-clock time
--------------------------

::

  base: synthesis to GDS                                   45 min   06:39 to 07:24
  base: parasitics, round eco1, its GDS                     28 min   to 07:52
  base: parasitics, round repaired, its GDS                 14 min   to 08:06
  base: whole sign-off (--record)                           17 min   to 08:23
  base: own checks (measure, resets, scan, slack)            8 min   to 08:31
  eco118: parasitics, round eco118_1, its GDS                22 min   to 08:53
  eco118: parasitics, round eco118, its GDS                  25 min   to 09:18
  eco118: whole sign-off (--record)                         20 min   to 09:38
  eco118: own checks (measure, resets, scan, slack, frozen)  6 min   to 09:44
  in all                                                   3 h 5 min (user time 13 h 30 min)

Results
-------

::

  signoff run signoff/bfi.toml --record          SIGNOFF PASS bfi: 29 passed
    setup +0.46795 ns, hold +0.051223 ns, power 77.503 mW, wire 4.6049 m
  signoff run signoff/bfi_eco118.toml --record   SIGNOFF PASS bfi-eco118: 30 passed
    setup +0.17222 ns at 8.474 ns, hold +0.037657 ns, power 80.228 mW, eco_cells 1
  own checks of both revisions                   pass (each bad-input case fails as it must)
  runs/signoff.csv after both --record runs       unchanged (no line differs)

``make same-build OTHER=<the clone's build folder>`` against the build
folder of runs r10 and r11:

::

  base       6_final.odb equal, GDS 11,560,543 records equal, dates aside
  eco1       6_final.odb equal, GDS 11,570,430 records equal, dates aside
  repaired   6_final.odb equal, GDS 11,570,146 records equal, dates aside
  eco118_1   6_final.odb equal, GDS 11,580,598 records equal, dates aside
  eco118     6_final.odb equal, GDS 11,580,518 records equal, dates aside

Every stage's final database is the same file, byte for byte, as the one
that was signed off; the GDS streams differ only in the dates that they
carry. The flow repeats exactly at eight threads.

Hand-off views
--------------

``make views`` and ``make views-eco118`` in the clone after ``make
signoff`` (four threads, 09:46 to 09:51), against the checksums in the
release 1.0 record:

::

  both revisions   bfi.lef, bfi.v, bfi_slow.lib, bfi_typ.lib, bfi_slow.sdc,
                   bfi_scan_chains.txt (and bfi_eco_changes.txt)       same checksum
  eco118           bfi_fast.lib                                        same checksum
  base             bfi_fast.lib                                        the two setup arcs of core_rst_n
                                                                       (to core_clk and to axi_clk) in
                                                                       the other order; same lines
  both revisions   bfi_slow/typ/fast.spef                              equal but for the *DATE line
  both revisions   bfi.gds                                             equal record for record, dates aside

The order of the two arcs of ``core_rst_n``, an input that reaches both
clock domains, is not fixed from one write of the timing model to the next;
a consumer that compares the view's text has to allow for it.
