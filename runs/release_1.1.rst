Release 1.1
===========

Both revisions of ``bfi`` with the clock tree designed again and its power
taken out: the base at 8.771 ns (run r22) and ``eco118`` at 8.474 ns (run
r23). The release builds from commit @COMMIT@; later commits add records and
documents only. Release 1.0 builds from 1c8e242 (runs/release_1.0.rst).

The files are the views that ``make views`` and ``make views-eco118`` write
from the final databases (``repaired`` and ``eco118``); they are build
outputs and are not committed. Runs r18 to r20 were a first build of this
release (base not signed off); r22 and r23 replace them.

Sign-off
--------

::

  signoff run signoff/bfi.toml --record           SIGNOFF PASS bfi: 29 passed (run r22)
  signoff run signoff/bfi.toml --release          SIGNOFF PASS bfi: 30 passed (run r22)
@ESIGNOFF@

The base's ``--release`` run started at 07:49, after its whole run, beside
the ``eco118`` rounds and the clean rebuild of run r24. The own checks
(reset structure, scan shift through 8 chains, slack per clock, clock
measurement; frozen macros and grid for ``eco118``) pass on both final
databases except the clock measurement, which fails on the ``core_clk``
spread aim alone (signoff/pending). Antenna decks and the kit's extra DRC
groups: run r25.

Power with the workload at the typical corner (sign-off's power check):

::

  base      77.503 mW (1.0)  ->  59.041 mW (1.1), goal at most 62.0 mW
  eco118    80.228 mW (1.0)  ->  61.141 mW (1.1), goal at most 64.2 mW

Checksums (sha256)
------------------

@CHECKSUMS@

The LEF abstract is written from each revision's database; the SDC is
written once a corner, each in a session of its own (``bfi_slow.sdc``,
``bfi_typ.sdc``, ``bfi_fast.sdc``), as release 1.0's job asked; the three
differ in the clock latencies that each corner's tree gives the port
budgets.

``make signoff`` from a clean checkout
--------------------------------------

Run r24: a clean clone of commit 2e06b76 (the base's flow of this release),
``env -i PATH=$PATH HOME=<empty folder> make signoff``, started 07:38. The
base ran in one piece to its whole run (SIGNOFF PASS, 28 checks; ``lock``
has nothing to compare in a clone) and its own checks in 2 h 37 min, and its
four databases and GDS are the same as this build folder's (``make
same-build``, dates aside). ``make signoff`` then stopped with exit status
2 at 10:15: the base's clock measurement fails on the spread aim, and the
``eco118`` part did not run in the clone. ``make signoff`` in one piece
through ``eco118`` was therefore not run for this release.
