Run r15: the kit's antenna deck on both final GDS, and a stricter reading
=========================================================================

Purpose: sign-off's antenna check reads the routed database, with the
router's antenna model and the cells' and SRAM's LEF antenna values. This
run reads the final GDS of both signed-off revisions with the kit's own
antenna deck, and with a stricter copy of it, and finds which SRAM pins the
stricter copy flags. The GDS are those of runs r10 (``repaired``) and r11
(``eco118``), unchanged since.

Flow: commit of this record. Each deck in a KLayout process of two threads,
four side by side:

::

  make antenna-deck                                   kit deck, base
  make antenna-deck ANTENNA_VARIANT=eco118            kit deck, eco118
  make antenna-deck ANTENNA_STRICT=1                  stricter copy, base
  make antenna-deck ANTENNA_VARIANT=eco118 ANTENNA_STRICT=1

``ANTENNA_STRICT=1`` writes a copy of the kit's deck into the build folder at
run time, in which a gate's driver (a diffusion, or a diode) protects the
gate only on the layers from the one where it joins up; the kit's deck
counts a driver on every layer once it joins on any. The copy is seen to
differ from the kit's deck on each run (``cmp``). The first attempt of these
runs, at the end of run r13, wrote no report: KLayout read the report path
relative to the GDS's folder. The count of markers then failed on the
missing report, as it should; the paths are now absolute.

Kit's deck
----------

::

  GDS        markers   rules with a marker   run time
  base       0         0 of 31               23 min
  eco118     0         0 of 31               24 min

Stricter copy
-------------

Run time 21 min on each GDS. Both revisions give the same 70 markers in six rules (Ant.b on Metal2 to
TopMetal2, cumulative area ratio, at most 200): 16 gate polygons, which are
eight SRAM input gates, each reported on every layer from the one where it
first goes over. ``make -C flow macro-antenna-log`` writes the router's
antenna figures of every net into an SRAM input (``check_antennas -net NET
-verbose``, 2,330 nets); ``scripts/antenna_match.py`` names the pin behind
each flagged gate by the layers' ratios from Metal3 up, which the deck and
the router give alike (within 0.15), and by position for the one gate
whose driver joins on Metal3. All 16 polygons matched one pin each, the same
eight pins on both revisions:

::

  pin                               deck's cumulative   deck: Metal2 / Metal3 / Metal4   router: Metal2 / Metal3 / Metal4
  u_spectra_b0  A_ADDR[5]           240.1               70.4 /   -   / 168.0             0.8 /   0.7 / 168.0
  u_spectra_b3  A_DIN[58]           208.4              106.8 / 100.7 /   -              97.5 / 100.7 / (joined)
  u_spectra_b0  A_ADDR[1]           207.0               40.6 /   2.0 / 163.4             1.6 /   2.0 / 163.4
  u_spectra_b0  A_DIN[33]           205.6               10.0 /   -   / 193.9             0.8 /   0.7 / 193.9
  u_spectra_a0  A_DIN[10]           204.9              204.0 /   -   /   -             194.7 / (joined)
  u_spectra_b0  A_DIN[50]           203.9               10.0 /   -   / 192.3             0.8 /   0.7 / 192.3
  u_spectra_b0  A_ADDR[7]           203.7               62.9 /   -   / 139.2             0.8 /   0.7 / 139.2
  u_spectra_b0  A_ADDR[4]           200.9               62.2 /   -   / 137.1             1.2 /   0.7 / 137.1

(ratios of each layer's area to the gate's area; '-' where the deck counts
none, '(joined)' where the driver has joined and the stricter copy stops
counting.)

Cause: on the deck's Metal2 the SRAM's own wiring behind the pin is
counted, a ratio of about 9 on a data pin and 40 to 70 on an address pin,
which the router's model of the pin does not add to the block's wire. The
block's own wire on these nets stays under 200 in the router's count (at
most 198.2, on ``A_DIN[58]``); with the SRAM's Metal2 the sum is 200.9 to
240.1, on nets whose driver joins only on the layer above (Metal4 or Metal5
for seven of them, Metal3 for ``A_DIN[10]``). Six of the eight pins are on
``u_spectra_b0``, whose address and data nets come from the west half of the
core along Metal4.

Trial: a diode at each pin
--------------------------

``make -C flow macro-diode`` (``flow/bfi/macro_diode_eco.tcl``, variant
``macro_diode``, eight threads) takes a copy of the base's final database,
places an ``sg13g2_antennanp`` beside each of the eight pins (joined on
Metal1, below the SRAM's Metal2), with every other cell locked, routes the
eight nets again and refills:

::

  diodes placed 9 to 13 um from their pins (after legalisation)
  detailed routing of the 8 nets: 2 min 38 s, 0 violations; check_antennas 0
  kit's deck on its GDS: 0 markers; stricter copy: 0 markers (21 min)

  signoff run signoff/bfi.toml --only routing,antenna,drc,lvs,parasitics,slack,clocks,electrical \
    -D variant=macro_diode -j 4 --out build/signoff-macro_diode
  routing, antenna, drc (main rules), lvs, parasitics, slack, clocks: pass
  setup +0.474 ns slow, hold +0.052 ns fast (base: +0.468, +0.051)
  electrical: fail, two pins at slow:
    slew at u_spectra_b0.u_macro/A_DIN[52] 0.608 ns (at most 0.595)
    capacitance at _187436_/Y 304.1 fF (at most 300)

The diodes clear every gate that the stricter copy flagged, and the kit's
deck stays clean. The two electrical misses are on nets that the script did
not touch: the router moved neighbouring wires while it routed the eight
nets, and these two nets were within 2% of their limits before.

The trial was therefore followed by one of the scripted repair rounds
(``flow/bfi/eco.tcl``) with sign-off's parasitics of the trial, as variant
``macro_diode_r`` (``make -C flow macro-diode-round``, eight threads, 27 min
with its GDS):

::

  repair_design: 90 nets repaired, 0 cells resized, 0 buffers added
  long nets split: 2 (net19470 to u_spectra_b0 A_DIN[52], 706 um; _099655_, 656 um)
  antenna repair after the reroute: 3 diodes; router 0 violations, check_antennas 0
  kit's deck: 0 markers; stricter copy: 0 markers

  signoff run signoff/bfi.toml --only routing,antenna,drc,lvs,parasitics,slack,clocks,electrical \
    -D variant=macro_diode_r -j 4 --out build/signoff-macro_diode_r
  all eight checks pass (SIGNOFF PARTIAL: the other checks were not run)
  setup +0.470 ns slow, hold +0.051 ns fast (base: +0.468, +0.051)

With the round, the fix clears the stricter reading, and sign-off's
physical and timing checks pass: 13 cells in all (8 diodes at the pins,
2 buffers on split nets, 3 diodes from the antenna repair).

The trial is not carried into either signed-off revision. The kit's deck
and sign-off's antenna check pass both as they are. The change would add
13 cells to the frozen base, and as many to ``eco118``, and both would have
to be signed off again (whole runs, their releases, views and the rebuild
from a clean checkout). The other checks of a whole run (power, IR drop,
the frozen comparison, the bench and the rest) were not run on the trial.
The integration notes give the eight pins and the scripts, should the
SoC's antenna check read the stricter way.
