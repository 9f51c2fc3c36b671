Run r12: clock tree trials on the base
======================================

Purpose: find what sets the routed ``core_clk`` spread of the base (0.556 ns
at slow in run r10, against 0.362 ns on the tree stage's database) and try
fixes for it. The base's netlist is frozen from run r10 and the ``eco118``
revision is built on it, so every trial runs in a flow variant of its own
and nothing here changes either signed-off database.

Flow: trials a to c with commit d63ab78 at four threads; trial c2 with the
commit that adds its section, at eight threads. Trials a and b rebuild the tree
stage from the base's placement (``make -C flow tree-trial TRIAL=NAME``, with
``flow/bfi/trial_NAME.mk``); trial c works on a copy of the final routed base
(``make -C flow tree-eco``, ``flow/bfi/tree_eco.tcl``). Spreads are the
register arrivals of ``make -C flow tree-report`` at the slow corner, late,
with the 5% derate; routed figures read sign-off's extraction.

Cause
-----

``make -C flow leaf-dump`` writes every ``core_clk`` register's arrival with
the net that clocks it; ``flow/lib/leaf_compare.py`` compares the tree
stage's database (placement estimate) with the routed base (sign-off's
SPEF of run r10):

::

  tree stage 0.362 ns spread, routed 0.556 ns; change per register mean -0.032, sd 0.024 ns
  change net                           regs  tree   routed
  +0.138 clknet_leaf_441_core_clk_regs    8  3.270  3.409
  +0.137 clknet_leaf_20_core_clk_regs     8  3.269  3.406
  +0.076 clknet_leaf_88_core_clk_regs     8  3.252  3.328
  +0.052 clknet_leaf_95_core_clk_regs     8  3.228  3.280   (next latest)

All but three leaf nets moved by less than 0.06 ns. The three that set the
spread hang on one net, ``clknet_7_45_0_core_clk_regs``: its driver sits at
(915, 852) um and two of its four loads, the input writer's leaf buffers
``clkbuf_leaf_441`` and ``clkbuf_leaf_20``, at (939, 395) and (948, 425), 460
to 481 um away. The estimate gives that net 0.10 pF and the route 0.21 pF;
at the far leaves' inputs the slew is 0.186 ns (0.078 ns on a typical
leaf), which makes their stage 0.262 ns against 0.163. The writer's
registers are therefore 0.08 ns later than any other, and the spread is
0.475 ns without those two leaves.

The tree builder does this across the die: in the last level of its H-tree
19 leaf buffers of the free register tree sit 300 to 526 um from their
drivers (the list is in the log of trial c), and ``make -C flow
tree-report`` now counts 25 tree cells over 300 um from their driver in
all, the macro clock cells aside (27 and 16 in trials a and b). Most are not
late enough to set the spread, since the estimate already counts part of
their wire.

Trials
------

::

  trial  change                                     parasitics   spread   mean     tree buffers
  base   run r10 (buffers every 100 um)             estimate     0.362    3.127    1,627
  a      repeaters every 200 um                     estimate     0.423    2.696    1,448
  b      a, levels balanced, leaves of 30 um        estimate     0.418    2.705    1,762
  base   run r10, routed                            sign-off     0.556    3.095    1,627
  c      far tree loads on copies of their driver   sign-off     0.471    3.100    1,637

Trial a (``flow/bfi/trial_tree_a.mk``): the registers sat 16 to 19 cells
deep, with 7 to 9 single-load repeaters of 0.12 ns on each path. Repeaters
every 200 um took the depth to 11 to 13 and the insertion delay down by
0.43 ns, but the builder's balance of the shallower tree was coarser and the
spread rose to 0.423 ns. Not routed, since it was worse at the tree stage.

Trial b (``flow/bfi/trial_tree_b.mk``): a, with ``-balance_levels`` (the
earliest registers of r10 are behind a clock gate at depth 17, the latest at
depth 19) and leaf clusters of at most 30 um across. 0.418 ns; not routed.

Trial c (``flow/bfi/tree_eco.tcl`` on a copy of the final base, variant
``tree_eco``): for each register tree net with a tree buffer more than
300 um from its driver, a copy of the driver is placed at the middle of the
far loads (those within 150 um of each other share one), driven from the
same net, and takes them over; only the copies move, and the changed nets
are routed again. Ten copies were made for 15 leaf buffers (the writer's pair
among them); one net whose four loads were all far was left as it was, and
the gated trees' cells were not looked at. The copies' own inputs are now
the far ones (20 tree cells over 300 um). The round took 15 minutes
at four threads, with 0 router violations and 0 antenna violations after
it. ``signoff run signoff/bfi.toml --only parasitics,slack,clocks,electrical
-D variant=tree_eco``: all four checks pass.

::

                                           base (r10)    trial c
  core_clk spread, slow                    0.556         0.471 ns
  core_clk latest register                 3.409         3.329 ns
  port skew, core_clk, slow                0.298         0.217 ns
  setup, func, slow                        +0.468        +0.474 ns
  hold, func, fast                         +0.051        +0.044 ns
  hold, func, slow                         +0.100        +0.098 ns

The writer's leaves came 0.08 ns earlier; four leaves on the nets that now
also drive a copy came 0.055 ns later (3.31 ns), and the copied writer pair
(3.329 ns) is still the latest, since its copy takes its input from a net
that now reaches 430 um further.

Trial c2: the copy step in the tree stage
-----------------------------------------

Trial c2 (``flow/bfi/trial_tree_c2.mk``, variant ``tree_c2``, eight threads)
runs the copy step of trial c as the tree stage's ``POST_CTS_TCL``
(``flow/bfi/tree_copy_cts.tcl``), on the base's placement, before any wire is
routed; only the copies move into legal places. The planning and copying
procedures moved to ``flow/lib/tree_copy.tcl``, which both steps now source
(trial c ran the same procedures inline in ``flow/bfi/tree_eco.tcl`` of
commit d63ab78; the factored script has not been run on the routed base
again). The stage copied ten drivers for 15 leaf buffers, the same ten as
trial c, and left the one net whose loads are all far as it was. The trial
then ran the base's global routing with its repair and detailed routing
(``make -C flow tree-trial-grt tree-trial-route TRIAL=tree_c2``): no
overflow, 0 router violations, 0 antenna violations, detailed routing 21 min.
It had none of the base's repair rounds on the routed database, so it is
compared with the routed base before those rounds.

::

  make -C flow tree-trial TRIAL=tree_c2
  make -C flow tree-trial-grt tree-trial-route TRIAL=tree_c2
  signoff run signoff/bfi.toml --only parasitics,slack,clocks,electrical -D variant=tree_c2 -j 4 --out build/signoff-tree_c2
  make -C flow tree-report TREE_DESIGN=../build/flow/results/ihp-sg13g2/bfi/tree_c2/6_final.odb \
    TREE_SPEF=../build/signoff-tree_c2/parasitics/slow_1p08V_125C.spef

::

                                           base (r10)         trial c2
                                           before the rounds
  core_clk spread, tree stage (estimate)   0.362              0.358 ns
  core_clk spread, routed (sign-off SPEF)  0.558              0.504 ns
  core_clk register arrival, routed        2.847 to 3.404     2.859 to 3.363 ns
  tree cells over 300 um from driver       25                 20
  setup, func, slow                        -0.02              +0.093 ns
  hold, func, fast                         -0.05              -0.019 ns

The routed spread fell by 0.054 ns, less than trial c's 0.085 ns. The latest
registers are again the input writer's, behind ``clkbuf_leaf_441``, now
driven by the copy ``tree_copy_7_core_clk_regs``, which sits 527 um from the
buffer that drives it: its stage costs 0.294 ns (0.098 ns in the wire)
against 0.12 ns for a typical stage. The copy moves the long wire one level
up the tree, but does not shorten it, and the estimate still sees that net
at about half its routed capacitance, so the tree builder's balance does
not allow for it. The slack and electrical checks fail on this trial as
they did on the routed base before its repair rounds (one scan input hold
path at fast, 22 slew and 2 capacitance pins at slow); the clocks and
parasitics checks pass. A second pass on the nets that feed the copies
would move the same wire one more level up, so it was not run.

Result
------

The spread comes from the tree builder's last H-tree level, which leaves
tree buffers up to 526 um from their drivers, and which the placement
estimate sees at half the routed capacitance. Copying the driver next to
far loads (trial c) took the routed spread from 0.556 to 0.471 ns and the
writer's port skew from 0.298 to 0.217 ns, with setup and hold unchanged
within 0.007 ns. Changing the tree builder's settings (trials a and b) did
not lower the spread.

Trial c is not carried into either signed-off revision: the base's netlist
is frozen from run r10, ``eco118`` keeps its clock tree, and the change
would mean signing both off again, with the extra DRC rules on both GDS. The
spread of both revisions stays 0.556 and 0.555 ns (the plan's limit is
0.6 ns). Trial c2 showed that the copy step in the tree stage gains less
(0.504 ns routed): a copy only moves the long wire up a level. What would
shorten it is a tree whose last H-tree level has no branch 460 um long,
that is clusters placed with the writer's registers where they are, or a
branch taken from an earlier level to make up for the wire; neither is a
setting of the tree builder, and neither was tried.

Also seen here: ``check_antennas`` returns the number of violations (0
after the trial's reroute), so the repair rounds can stop their antenna
loop on it rather than on the result of ``repair_antennas``.
