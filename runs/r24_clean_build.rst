Run r24: ``make signoff`` from a clean checkout of release 1.1
==============================================================

Purpose: show that release 1.1 rebuilds from the committed files alone, in
one command, to the same layouts as the build folder of runs r22 and r23.

A clean clone of commit 2e06b76 in a folder of its own with an empty build
folder, run as::

  env -i PATH=$PATH HOME=<empty folder> make signoff

on the 15 cores of this machine, eight threads in the flow and in each
sign-off run (the Makefile pins them), beside the rounds and sign-off runs
of r22 and r23 and the decks of r25. Started 07:38. Commit 2e06b76 differs
from the release's flow in ``flow/bfi/eco118.tcl`` (the pin swaps of the
``eco118`` rounds, taken out after run r23's first pass) and in the ECO size
goal; the base's flow is the same.

Stages reached and wall-clock time
----------------------------------

From the file times of the clone's build folder:

::

  base: synthesis to GDS                                  40 min   07:38 to 08:18
  base: parasitics, round eco1 with its GDS               43 min   to 09:01
  base: parasitics, round eco2 with its GDS               31 min   to 09:32
  base: round repaired (clock fanout) with its GDS,
        whole sign-off (--record), own checks             43 min   to 10:15

  signoff run signoff/bfi.toml --record    SIGNOFF PASS bfi: 28 passed; not applicable:
    lock (a clone has no lock folder beside it), frozen, rebuilt, levels, faults, record

``make signoff`` then stopped with exit status 2 after the base's own checks:
the clock measurement (``final-measure``) fails on the ``core_clk`` spread
aim (0.612 ns against 0.30, signoff/pending), and ``signoff-base`` ends with
that check's status, so ``signoff-eco118`` did not start. The base ran in
one piece from a clean checkout in 2 h 37 min; the ``eco118`` part was not
run in the clone. The other own checks of the base (resets, scan shift,
slack) passed there as in the build folder.

Same layouts
------------

``make same-build OTHER=<the clone's build folder>`` compares each
variant's final database byte for byte and its GDS record for record, dates
aside; for the variants that the clone had finished when it was read:

::

  base       6_final.odb equal; gds_same: PASS 11504088 records equal, dates aside
  eco1       6_final.odb equal; gds_same: PASS 11616519 records equal, dates aside
  eco2       6_final.odb equal; gds_same: PASS 11643783 records equal, dates aside
  repaired   6_final.odb equal; gds_same: PASS 11644081 records equal, dates aside

The build folder's ``eco2`` was made under the variant name ``repaired``
before the third round existed and moved to ``eco2`` by hand; the clone's
``eco2``, made under its own name, is the same database byte for byte.
