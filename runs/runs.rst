Runs
====

Timing is the slow corner (``slow_1p08V_125C``) at 8.771 ns with the ``func``
constraints, read on the global placement database with placement parasitics
and ideal clocks.
Area is the placed standard-cell area without macros.
Hold, overflow and DRC are not reached before the clock tree and routing.
The flow files of r01 to r04 are those committed in ed2e280, which were
committed unchanged after those runs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (mm2)
     - record
   * - r01
     - 6e0ca3b, planned die
     - global placement
     - not read
     - not read
     - not run
     - not run
     - not run
     - 0.948 at floorplan
     - r01_planned_outline.rst
   * - r02
     - a24c702
     - global placement
     - -0.72
     - -27.58
     - not run
     - not run
     - not run
     - 1.056
     - r02_measured_outline.rst
   * - r03
     - a24c702, ``ABC_AREA=0``
     - global placement
     - -1.52
     - -100.67
     - not run
     - not run
     - not run
     - 1.143
     - r03_abc_speed.rst
   * - r04
     - bf5e119
     - global placement
     - -0.67
     - -35.34
     - not run
     - not run
     - not run
     - not read
     - r04_butterfly_queue.rst
   * - r05
     - d528ba5
     - global placement
     - -0.06
     - -0.11
     - not run
     - not run
     - not run
     - 1.025
     - r05_restore_arbitration.rst

   * - r06
     - this record's commit, RTL d528ba5
     - global placement
     - -0.34
     - -0.68
     - not run
     - not run
     - not run
     - 1.026
     - r06_frozen_outline.rst
   * - r07
     - this record's commit, RTL d528ba5
     - GDS, whole sign-off
     - -0.414 (extracted)
     - -1.193
     - +0.039 (fast)
     - 0
     - router 0; deck not finished
     - 1.118
     - r07_first_full_pass.rst
   * - r08
     - 8b23093, RTL d528ba5
     - GDS, whole sign-off
     - +0.313 (extracted)
     - 0
     - +0.055 (fast)
     - 0
     - router 0; deck 0 (main rules)
     - 0.987
     - r08_booth_two_round_repair.rst
   * - r09
     - this record's commit, RTL 1184eee
     - GDS, whole sign-off
     - +0.303 (extracted)
     - 0
     - +0.044 (fast)
     - 0
     - router 0; deck 0 (main rules)
     - 1.117
     - r09_split_products.rst
   * - r10
     - this record's commit, RTL 1184eee
     - GDS, whole sign-off
     - +0.468 (extracted)
     - 0
     - +0.051 (fast)
     - 0
     - router 0; deck 0 (main rules); extra rules in the record
     - 1.107
     - r10_correlated_estimate.rst
   * - r11
     - this record's commit, from the r10 database
     - ``eco118``, whole sign-off at 8.474 ns
     - +0.172 (extracted, 8.474 ns)
     - 0
     - +0.038 (fast)
     - 0
     - router 0; deck 0 (main rules)
     - 1.107
     - r11_eco118.rst
   * - r12
     - d63ab78 (trial c2: 12155a8), from the r10 placement and database
     - clock tree trials in variants of their own
     - +0.474 (trial c, extracted)
     - 0
     - +0.044 (fast, trial c)
     - not run
     - router 0 (trial c)
     - 1.107
     - r12_tree_trials.rst
   * - r13
     - the GDS of r10 and r11
     - the kit's extra DRC rules and density rules
     - not timed
     - not timed
     - not timed
     - not run
     - 0 markers in every group; density fails without fill
     - not read
     - r13_decks.rst
   * - r14
     - 1c8e242, clean checkout
     - ``make signoff``, both revisions
     - +0.468 and +0.172 (as r10 and r11)
     - 0
     - +0.051 and +0.038 (fast)
     - 0
     - as r10 and r11
     - 1.107
     - r14_clean_build.rst
   * - r15
     - the GDS of r10 and r11; trial from r10's database
     - the kit's antenna deck and a stricter copy; diode trial
     - +0.470 (trial with its round, extracted)
     - 0
     - +0.051 (fast, trial with its round)
     - not run
     - kit deck 0 on both; stricter copy 8 SRAM gates on each, 0 on the trial
     - 1.107
     - r15_antenna_decks.rst
   * - r16
     - fae0b70 rebuilt in a clone
     - release 1.0 to both final databases; power table
     - as r10 and r11
     - 0
     - as r10 and r11
     - 0
     - not read
     - 1.107
     - r16_power.rst
   * - r17
     - 733521f to e3d5b3d, tree stage only
     - clock tree and gating trials on two placements
     - +0.14 (tree stage, estimate)
     - 0
     - not read
     - not run
     - not run
     - not read
     - r17_tree_trials.rst
   * - r18
     - 733521f to d20fb44
     - release 1.1 base to GDS, two rounds, whole sign-off
     - +0.022 (extracted)
     - 0
     - +0.050 (fast)
     - 0
     - router 0, kit deck 0; one capacitance pin over
     - 1.071
     - r18_base_1.1.rst
   * - r19
     - d20fb44 and the sign-off configuration of 419f589
     - release 1.1 ``eco118`` rounds and whole sign-off
     - +0.155 at 8.474 (extracted)
     - 0
     - +0.048 (fast)
     - not run
     - router 0, kit main rules 0
     - 1.071
     - r19_eco118_1.1.rst
   * - r20
     - the GDS of r18 and r19
     - the kit's antenna deck and the stricter copy
     - not timed
     - not timed
     - not timed
     - not run
     - kit deck 0 on both; stricter copy 1 standard-cell gate on the base, 2 on eco118, no SRAM input
     - not read
     - r20_decks.rst
   * - r21
     - d3ee0e5 to 9b73e31, tree stage and r18's base
     - spread attempts: equal-load gate copies at the tree stage, skew repair on r18's base
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - r21_spread_attempts.rst
   * - r22
     - d2e76df to 2e06b76 (tree stage to GDS of r18)
     - release 1.1 base: three rounds again, whole sign-off
     - +0.074 (extracted)
     - 0
     - +0.009 (fast)
     - 0
     - router 0, kit main rules 0, decks 0 (r25)
     - 1.077
     - r22_base_1.1.rst
   * - r23
     - 98c1259, from the base of r22
     - release 1.1 ``eco118`` rounds and whole sign-off
     - +0.146 at 8.474 (extracted)
     - 0
     - +0.046 (fast)
     - not run
     - router 0, kit main rules 0
     - 1.079
     - r23_eco118_1.1.rst
   * - r24
     - 2e06b76 in a clean clone
     - ``make signoff`` from a clean checkout
     - as r22 (same databases)
     - 0
     - as r22
     - not run
     - as r22; stopped before eco118
     - 1.077
     - r24_clean_build.rst
   * - r25
     - the GDS of r22 and r23
     - antenna decks, the kit's extra DRC groups
     - not timed
     - not timed
     - not timed
     - not run
     - see record
     - not read
     - r25_decks.rst
   * - r26
     - c64be92, then c5fc342 in the same clean clone
     - release 1.2 base: synthesis to GDS, three rounds, whole sign-off; stopped before ``eco118``
     - +0.006 (extracted)
     - 0
     - -0.159 (slow, 6 scan inputs)
     - 0
     - router 0, kit main rules 0
     - 1.084
     - r26_release_1.2.rst
   * - r27
     - 9b5da86 (old RTL: b17e5a5)
     - testbench, coverage, mutants of the new RTL
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
     - r27_input_path_tests.rst
   * - r28
     - f5e234f, then c934268, in run r26's clone
     - release 1.2 base: three rounds again from r26's base, whole sign-off, ``--release``, views, antenna decks; ``eco118``'s second round stopped (RSZ-0074)
     - +0.092 (extracted)
     - 0
     - +0.028 (fast)
     - 0
     - router 0, kit main rules 0
     - 1.084
     - r28_release_1.2.rst
   * - r29
     - f5e234f, then c934268; e70fefd, then 7979b51 for ``eco118``; in a clean clone
     - release 1.2: ``make signoff`` from a clean checkout, base in one piece; ``eco118`` rounds and sign-off
     - +0.092 base; -0.151 (output, slow) ``eco118`` (extracted)
     - 0
     - +0.028 base; +0.052 ``eco118``
     - 0
     - router 0, kit main rules 0
     - 1.084
     - r29_release_1.2_clean.rst
   * - r30
     - 483dd7a, in run r28's clone (base of r29)
     - release 1.2 ``eco118``: two rounds from the final base, whole sign-off
     - -0.043 (extracted)
     - -0.043
     - +0.052 (fast)
     - 0
     - router 0, kit main rules 0
     - 1.085
     - r30_eco118.rst
   * - r31
     - c35de64, then f6ecadf for ``--release``; in run r28's clone (base of r29, rounds one and two of r30)
     - release 1.2 ``eco118``: a third round, whole sign-off and ``--release``
     - +0.009 (extracted)
     - 0
     - +0.049 (fast)
     - 0
     - router 0, kit main rules 0
     - 1.085
     - r31_eco118.rst
   * - r32
     - c35de64, then f6ecadf; in a clean clone
     - release 1.2: ``make signoff`` from a clean checkout, both revisions
     - +0.092 base; +0.009 ``eco118`` (extracted)
     - 0
     - +0.028 base; +0.049 ``eco118``
     - 0
     - router 0, kit main rules 0
     - 1.084 base; 1.085 ``eco118``
     - r32_release_1.2_clean.rst

``bfi_final.png`` is the routed layout of the base of r29 (the same as r28's and r32's) (``make -C flow image-final``),
and ``bfi_congestion.png`` the global-route congestion of r10 (``make -C flow
congestion``).
``bfi_place.png`` is the picture of r05, written by ``make -C flow image``
(``flow/lib/picture_dump.tcl`` and ``flow/lib/picture.py``).
