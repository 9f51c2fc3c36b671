Release 1.2
===========

The base of ``bfi`` at 8.771 ns with two input-path defects of release 1.1
mended and the reset assertion paths timed, from the clean ``make signoff``
of run r29. ``eco118`` at 8.474 ns is not part of this release: its rounds
leave a reset assertion path to a macro pin 0.043 ns short of setup at slow
(run r30, below; run r29's rounds left five such paths). The release
builds from commit 7979b51; later commits add records and documents only. Release
1.1 builds from 98c1259 (runs/release_1.1.rst) and release 1.0 from 1c8e242
(runs/release_1.0.rst).

Status: **not signed off**. Sign-off passes on the base, but the own clock
measurement fails the plan's ``core_clk`` spread aim (0.344 ns against 0.30
ns), so ``make signoff`` ends with a failure, and signoff/pending keeps that
aim, the plan's clock tree power aim (18.964 mW against 12 mW) and
``eco118``'s setup miss.

The files are the views that ``make views`` writes from the final base
database (``repaired``); they are build outputs and are not committed. Run r26 was a first layout of this release
(SIGNOFF FAIL); runs r28 and r29 replace it.

Sign-off
--------

::

  signoff run signoff/bfi.toml --record           SIGNOFF PASS bfi: 28 passed (run r29)
  signoff run signoff/bfi.toml --release          SIGNOFF PASS bfi: 29 passed (run r28, same database)
  signoff run signoff/bfi_eco118.toml --record    SIGNOFF FAIL bfi-eco118: 28 passed; failed: slack (run r30)
    setup/func/slow: -0.043 ns, u_core_reset_sync.stage[2] to u_spectra_b3.u_macro/A_DIN[3];
      the outputs meet (+0.111 ns at beam_data[5])
  signoff run signoff/bfi_eco118.toml --release   SIGNOFF FAIL bfi-eco118: 29 passed; failed: slack, the same path (run r30, started 11:34)
  signoff run signoff/bfi_eco118.toml --release   SIGNOFF FAIL bfi-eco118: 28 passed; failed: slack, record (run r29)
    setup/func/slow: -0.043 ns, u_core_reset_sync.stage[2] to u_spectra_b3.u_macro/A_DIN[3]
    output_setup/func/slow: -0.151 ns, u_core_reset_sync.stage[2] to beam_data[32]; 4 of 88 outputs miss
    record: runs/signoff.csv holds release 1.1's eco118 figures
  signoff run signoff/bfi_eco118.toml --record    killed by the kernel for memory after 14 checks (run r29)

``lock`` has nothing to compare in a clone (no specification lock beside it);
run in this repository's checkout, ``signoff run ... --only lock`` passes for
both configurations (3 and 2 items). The own checks (reset structure, scan
shift through 8 chains, slack per clock with the clear-arc paths, clock
measurement; frozen macros and grid for ``eco118``) pass on both final
databases except the clock measurement, which fails on the ``core_clk``
spread aim alone (0.344 ns base; ``eco118`` 0.349 ns in run r29, 0.357 ns in run r30; signoff/pending).

Power with the workload at the typical corner (sign-off's power check):

::

  base      59.041 mW (1.1)  ->  60.843 mW (1.2), goal at most 62.0 mW
  eco118    61.141 mW (1.1)  ->  63.014 mW (run r30, not released), goal at most 64.2 mW

Antenna decks on the base's GDS (run r28): the kit's deck, 0 markers; its
stricter copy, 26 markers in 5 rules on the gates of three nets, summed
ratios 200.36 to 200.64 against 200 (doc/integration.rst, Antennas). On
``eco118``'s GDS neither deck finished.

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

Each SDC is written in a session of its own corner and sets
``sta_preset_clear_arcs_enabled``, so a top that reads the views times the
clear arcs as the block does.
