Run r20: antenna decks on the GDS of release 1.1
================================================

Purpose: read both final GDS of release 1.1 with the kit's antenna deck and
with the stricter copy of run r15 (a gate's driver protects it only from the
layer where it joins), after the flow's fix of the SRAM input exposure
(design review R18).

Each deck in a KLayout process of two threads (``make antenna-deck``,
``ANTENNA_STRICT=1`` for the copy, ``ANTENNA_VARIANT=eco118`` for
``eco118``), started after the whole ``--record`` run of its revision had
ended (base 02:38, decks 02:39; ``eco118`` decks 03:04, beside its whole
run).

::

  GDS        kit's deck                      stricter copy
  base       0 markers in 0 of 31 rules      8 markers in 4 of 31 rules (1 gate)
  eco118     0 markers in 0 of 31 rules                           20 markers in 6 of 31 rules (2 gates)

Release 1.0 gave 0 and 70 markers (eight SRAM input gates) on each GDS.
On the base the stricter copy now flags one gate, reported on Metal4 to
TopMetal2 for its two polygons, at (371.1, 866.4 to 868.8) um: a standard
cell's input in the spine, 27 um north of ``u_coef``'s pin edge (the macro
ends at y = 840.06 um), not an SRAM input:

::

  [#m1_ratio] 1.21  [#m2_ratio] 21.26  [#m3_ratio] 172.15  [#m4_ratio] 5.95
  [#sum_m1_m4] 200.568437558   (at most 200)   [#has_diode] 0

Its driver joins the net only on Metal4, so the stricter copy counts Metal1
to Metal4 against the gate, 0.57 over the limit; the router's model, which
counts the driver from the layer where it sits, finds the net under the rule.
No SRAM input is flagged. The gate is not named here: ``scripts/antenna_match.py``
matches SRAM pins only. A ratio margin in the flow's antenna repair (the
router's ``-ratio_margin``) would cover such gates; it waits for the next
rebuild of the base.

On ``eco118`` the same gate is flagged, and a second one at
(3298.4 to 3299.3, 972.1 to 973.5) um in the spine, whose Metal2 alone gives
a ratio of 198.9 and Metal1 and Metal2 together 201.35; the ``eco118``
rounds rerouted nets in that area. Both are standard-cell inputs, and
sign-off's antenna check (the router's model) passes both revisions.

Extra DRC groups
----------------

Not started on either GDS. By design review R20 a GDS's extra groups start
only after its whole ``--record`` run and both antenna decks pass; the base's
whole run failed on one capacitance pin and its stricter deck flags one gate.
