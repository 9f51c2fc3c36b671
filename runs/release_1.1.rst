Release 1.1
===========

Both revisions of ``bfi`` with the clock tree designed again and its power
taken out: the base at 8.771 ns (run r22) and ``eco118`` at 8.474 ns (run
r23). The release builds from commit 98c1259 (flow of 98c1259, sign-off configuration of b1b8167); later commits add records and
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
  signoff run signoff/bfi_eco118.toml --record    SIGNOFF PASS bfi-eco118: 30 passed (run r23)
  signoff run signoff/bfi_eco118.toml --release   SIGNOFF PASS bfi-eco118: 31 passed (run r23)

The base's ``--release`` run started at 07:49 and ``eco118``'s at 10:04, after its whole run, beside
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

Base (build/views):

::

  c46937c5fa3e1aa3931f98bd27218a84e9c8a54ee3e374328f94dc92c233bef4  bfi.gds
  3d067623b4737505e25b3a3d701c721bcc0a5c83e25fac85de66558eded0afad  bfi.lef
  f6558c61a962d5dbfb235ba833102bbb8b875b927d3d585452791585b37c4c44  bfi.v
  65ebfe379877896a53c8cb519abc99a7bebc071ad59656e42d24ffb3d5db64f0  bfi_fast.lib
  d57038379f76ca326002e314686b0be1ea4b13f5262576b6fcf9a12d2dbcf36e  bfi_fast.sdc
  6151da1b69a4377d684f7e802fe8aabf7ea9b6519ab9f9921adc6aab6eb8dd3a  bfi_fast.spef
  2ce2c531d48d7d6418b1e4a025e297d18a9dff4f5ae9e143c351f556d0e27870  bfi_scan_chains.txt
  b9f65af9eec48aebb785febb8782483424cee9532a97885f969c849be157cf50  bfi_slow.lib
  85f85920a81a5e429b02700070331bd46b287c5e2d98eb5271db0f403d5bdb04  bfi_slow.sdc
  1860b9f49da83ecd7092c1ea7cdbf0fa0d6a6bcff58ecc8a6ffabaa611f0d752  bfi_slow.spef
  e7786e94e5b7bc556368f969e7900a1a5d6a047f3498d7868cd4f7b036f10f7e  bfi_typ.lib
  b65c4ddd7ca2bd17e2b03b9f6d43b758aecb4432f17f00345747d7f1aa925586  bfi_typ.sdc
  94159c75bc419c079f482ec00843035ca9cca8a038ee2ee74324a74c27edc22c  bfi_typ.spef

``eco118`` (build/views-eco118):

::

  08136f47510f10f1af879350d10b556a55742be23af614ba357c600580705566  bfi.gds
  3d067623b4737505e25b3a3d701c721bcc0a5c83e25fac85de66558eded0afad  bfi.lef
  cc2cb38bc2394ada3b64027dbeeae4c524d31cee64015ef22883d53a525ad2f2  bfi.v
  971cf2a5d47f5075402d6f4a6e7d4c40e30d7603787889d6c065e79014aac191  bfi_eco_changes.txt
  d79a9f17d086ce9f3e0c6bcf504caecf01815fadbad9aa6f8349719af0970fd5  bfi_fast.lib
  227bdb6268264933aceac4ea5057c3272efef6c0220f5a732b61d3baa9a59fc8  bfi_fast.sdc
  55e656fbf404a976f07fbf451663be3ee1707d573865eca04aa88d7a7eef7821  bfi_fast.spef
  cff068d466b0ee09983486b01c3c008711ad8c3461b703dcc4761ed29ae25ecd  bfi_scan_chains.txt
  747fd16708be42524640ec1b5ed616c5f867d0aab1521ae15057944f2eba0f96  bfi_slow.lib
  68a68622858f7c9b723733c6598fdd266a5e49fc8a05c09b0eb8f0223d89acad  bfi_slow.sdc
  6fbfb4a64dea626317dba7a03dfad60b6f6b5fe8a497863df8b5e59c7e54988e  bfi_slow.spef
  47969177fb09f0169693924974f611042d2ef88e374f5223b5c3ffb41fbf3e87  bfi_typ.lib
  8bf4231ebd816379d01004b6d31ce66d226476c0ea744ed80e179d4577c42caa  bfi_typ.sdc
  69ed856569a5fad07e65068da9a24e6980b3dc0f5542b64e2f336e7143631044  bfi_typ.spef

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
