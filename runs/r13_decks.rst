Run r13: the kit's extra DRC rules on both final GDS
====================================================

Purpose: run every group of the kit's extra DRC rules, and its density
rules, on the final GDS of both signed-off revisions, each group on a core
of its own, to the end. In run r10 the front-end group and the LU.c group
had not finished after 2 h 12 min.

Two runs side by side, each on the GDS that its revision's whole sign-off
read (the base's ``repaired`` and ``eco118``'s final GDS of runs r10 and
r11, unchanged since and rebuilt byte for byte by run r14):

::

  signoff run signoff/bfi_decks.toml --only drc -j 5 --out build/signoff-decks-base
  signoff run signoff/bfi_decks.toml -D variant=eco118 --only drc -j 5 --out build/signoff-decks-eco118

Both started at 06:37; each first holds the GDS to the database, then runs
the groups in KLayout processes of one thread each. Run times are KLayout's
own, from each group's log; markers are the items of each group's report.

::

  group                            rules                       base                 eco118
  main rules, front end            (sign-off's drc check)      0 markers,  9 min    0 markers,  9 min
  main rules, back end                                         0 markers,  7 min    0 markers,  7 min
  main rules, wells                                            0 markers, 15 min    0 markers, 15 min
  extra, front end (extra0)        AFil.a to LBE.f              0 markers, 2 h 54 min  0 markers, 2 h 53 min
  extra, LU.a (extra1)             LU.a                         0 markers, 20 min    0 markers, 20 min
  extra, LU.d (extra2)             LU.d                         0 markers, 17 min    0 markers, 17 min
  extra, LU.d1 (extra3)            LU.d1                        0 markers, 15 min    0 markers, 15 min
  extra, LU.c (extra4)             LU.c, LU.c1                  0 markers, 6 h 19 min  0 markers, 5 h 56 min
  extra, back end (extra5)         M1.c to Slt.h4 (93 rules)    0 markers, 11 min    0 markers, 10 min
  density                          AFil, GFil, Metal1 to TM2    115 markers, 23 min  115 markers, 23 min

Every group of the extra rules ended with 0 markers on both GDS. The LU.c
group set the run time: signoff's drc check ended after 6 h 24 min on the
base (13:01) and 6 h 1 min on ``eco118`` (12:38). Each run's verdict is
SIGNOFF FAIL from the density rules alone: 115 markers in 13 density rules,
and no other rule with a marker.

Densities of the block's own shapes (no fill), as the density deck reports
them:

::

  layer      base      eco118    rule
  Activ      29.62%    29.62%    35 to 55%
  GatPoly    19.72%    19.72%    at least 15%
  Metal1     25.81%    25.81%    35 to 60%
  Metal2     15.82%    15.86%    35 to 60%
  Metal3     19.28%    19.36%    35 to 60%
  Metal4     17.52%    17.49%    35 to 60%
  Metal5     11.47%    11.37%    35 to 60%
  TopMetal1   5.70%     5.70%    25 to 70%
  TopMetal2   0.00%     0.00%    25 to 70%

The density rules fail on the block alone, as they did in run r10: the
block carries no fill, and the SoC top fills (doc/integration.rst, Fill).
