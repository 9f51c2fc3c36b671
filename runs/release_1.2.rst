Release 1.2
===========

``bfi`` at 8.771 ns (base) and 8.474 ns (``eco118``), with two input-path
defects of release 1.1 mended and the reset assertion paths timed, from the
clean ``make signoff`` of run r32. ``eco118`` is made by three timing ECO
rounds from the final base. The release builds from commit f6ecadf; later
commits add records and documents only. Release 1.1 builds from 98c1259
(runs/release_1.1.rst) and release 1.0 from 1c8e242 (runs/release_1.0.rst).

Status: **not signed off**. Sign-off passes on both revisions, whole run and
``--release``, but the own clock measurement fails the plan's ``core_clk``
spread aim (0.344 ns base, 0.356 ns ``eco118``, against 0.30 ns), so each
revision's part of ``make signoff`` ends with a failure, and signoff/pending
keeps that aim and the plan's clock tree power aim (18.964 mW base, 19.637
mW ``eco118``, against 12 mW).

The files are the views that ``make views`` and ``make views-eco118`` write
from the final databases (``repaired`` and ``eco118``); they are build outputs
and are not committed. Run r26 was a first layout of this release (SIGNOFF
FAIL); runs r28 to r32 replace it, and runs r29 and r30 made ``eco118``s that
missed setup (records r29 and r30).

Sign-off
--------

::

  signoff run signoff/bfi.toml --record           SIGNOFF PASS bfi: 28 passed (run r32; run r29 the same)
  signoff run signoff/bfi.toml --release          SIGNOFF PASS bfi: 29 passed (run r28, same database)
  signoff run signoff/bfi_eco118.toml --record    SIGNOFF PASS bfi-eco118: 29 passed (run r32)
  signoff run signoff/bfi_eco118.toml --release   SIGNOFF PASS bfi-eco118: 30 passed (run r31, same database)

``lock`` has nothing to compare in a clone (no specification lock beside it);
run in this repository's checkout, ``signoff run ... --only lock`` passes for
both configurations. The own checks (reset structure, scan shift through 8
chains, slack per clock with the clear-arc paths, clock measurement; frozen
macros and grid for ``eco118``) pass on both final databases except the
clock measurement, which fails on the ``core_clk`` spread aim alone (0.344 ns
base, 0.356 ns ``eco118``; signoff/pending).

Power with the workload at the typical corner (sign-off's power check):

::

  base      59.041 mW (1.1)  ->  60.843 mW (1.2), goal at most 62.0 mW
  eco118    61.141 mW (1.1)  ->  63.004 mW (1.2), goal at most 64.2 mW

Antenna decks on the base's GDS (run r28): the kit's deck, 0 markers; its
stricter copy, 26 markers in 5 rules on the gates of three nets, summed
ratios 200.36 to 200.64 against 200 (doc/integration.rst, Antennas).
On ``eco118``'s GDS (run r31): the kit's deck, 0 markers; the stricter copy,
the base's 26 markers, at the same places with the same ratios.

Not run: the kit's extra DRC groups (``signoff/bfi_decks.toml``).

Checksums (sha256)
------------------

Base (build/views):

::

  fc8df82b3648243b2a3ac364cc4c0168dacbcd6c1ea5efc4541fabc3edfae875  bfi.gds
  6d2de913e9b1cb3e4e4ef8d585170625e360c44eea848a429d041e19f69ca08c  bfi.lef
  08c570089b4b866058fda656c99437d6952296ba2bed77924ca82839dd219a9d  bfi.v
  9ce10b7ca18aca79cdb687a80cc81049377c94f1c116414b2f9a758ff9d4c821  bfi_fast.lib
  9d7f417a46c5e070da63305f4d30f6ec1810830feb814642c0ecbd662be14b57  bfi_fast.sdc
  49c062e3b3de9028d77cc38fd668ee7b1172c25554629e51d2938e50aebeec1a  bfi_fast.spef
  5061b54ba9d2f8c19429f795ec882c893ca7e8ba414ee9e875a9d4dcd5167c4e  bfi_scan_chains.txt
  1cf36ad5ef5e707e7609ceeca1ad0451af3cebe0962513aa75d86db9f081434e  bfi_slow.lib
  89f7104590466d3fe405e943caff8829bdb0aec2792c15429e4dfad40eb704ba  bfi_slow.sdc
  9c1522943c1aeae32c6dacf39d8595d867bb53ae8a09e325dbd51c054d990c39  bfi_slow.spef
  006bc0ef7ceedaedb33baa83f556d50ab68321a15d8c69989a6f1fe943f5fe6d  bfi_typ.lib
  7d1871a5de549b3ba05611c540e90aedeffefe050fe8c5e412d972ed7a0f6d8e  bfi_typ.sdc
  d65920c6807aa61cd13dcbc98e08474a7360ce5d2f75e5ff854035daa6e13df2  bfi_typ.spef

``eco118`` (build/views-eco118, from run r31's database, the same as run r32's):

::

  8959455448d1f49c3dd70dd9c509437c508c61b048e503f47dd2992b8df1cf67  bfi.gds
  6d2de913e9b1cb3e4e4ef8d585170625e360c44eea848a429d041e19f69ca08c  bfi.lef
  cc93e2245341b34da136666a48bd0a7e28603205e45ac28acee406bed234e932  bfi.v
  604b47ef6a310bcfbee3361fae6b85612b94f9430c8043678b0e0e4bf9e9ed65  bfi_eco_changes.txt
  7de9dbb059a14e77b10c39e0fdd8971c291327f3a85f51f3ca27fc3d2c5046bb  bfi_fast.lib
  ef151df2eb168a787e5ef167e1512c21ac92996992152f1b4513211052c5fff5  bfi_fast.sdc
  f0616f23e97cef41eb3a7d488a63381a468c2d5322a789837697b45c77dca330  bfi_fast.spef
  6a829e341820cb0a15a0f156664f014022279213753b533896e6946ea9e8eb37  bfi_scan_chains.txt
  160d9c553457033ef50994104a6c1541d9ca3763b0803d91200c47d7a4c97f1f  bfi_slow.lib
  c4fed03c1ecfead5b47aeb90ebb7bf0e406f442f260d9786e71c174ed71f854d  bfi_slow.sdc
  957d0adffcca859306e25138699c0e85434378e8a9d3aee1a1cf9368ef12e707  bfi_slow.spef
  b9d2b250f5d19869d53450d0877579d04417ea3aaa0609b112e647c2e2e9c090  bfi_typ.lib
  29941d45ae4321ed7d1a6df3be1ea8b6507155e42f492e4f56426050af8d699a  bfi_typ.sdc
  9858818b1c04bf989054a1a6a81f5273f8d3dce34935e348120a482efdf1a04c  bfi_typ.spef

The LEF abstracts of the two revisions are the same file. ``bfi_eco_changes.txt``
lists the ECO's cells against the base: 33 added, 76 resized, 44 moved, 66
nets changed.

Each SDC is written in a session of its own corner and sets
``sta_preset_clear_arcs_enabled``, so a top that reads the views times the
clear arcs as the block does.
