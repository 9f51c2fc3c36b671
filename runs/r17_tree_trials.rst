Run r17: clock tree and gating trials at the tree stage
======================================================

Purpose: find a tree that takes the power of release 1.0's tree out, and
the structure that carries the new clock gates, before the base is rebuilt.
Every trial ran the tree stage alone (the builder, then
``flow/bfi/cts_schedule.tcl`` with its macro taps, ``axi_clk`` balance and
timing repair) on a copy of one placed database, two threads each, four side
by side. Figures come from the tree stage's database with the fitted wire
estimate (``flow/bfi/setRC.tcl``): clock arrivals at slow from
``make -C flow tree-report``, and the power of the clock group from
``report_power`` at the typical corner with every clock toggling and 0.1
activity elsewhere. That power figure is a like-for-like comparison only: it
counts every gated net as toggling on each edge, which the workload does not.

Release 1.0's placement
-----------------------

Placed database of the rebuild of release 1.0 (run r16), tree settings only.

.. list-table::
   :header-rows: 1

   * - trial
     - builder settings
     - tree cells
     - clock group (mW)
     - spread (ns)
     - mean (ns)
   * - release 1.0
     - no buffer list, repeater every 100 um
     - 1,657 ``buf_16``
     - 35.6
     - 0.362
     - 3.127
   * - A
     - ``buf_4`` and ``buf_8``, leaf ``buf_4``, 400 um
     - 1,000 ``buf_4``, 152 ``buf_8``, 233 ``buf_16``
     - 16.9
     - 0.506
     - 2.514
   * - B
     - as A, 250 um
     - 1,000 ``buf_4``, 162 ``buf_8``, 292 ``buf_16``
     - 18.0
     - 0.590
     - 2.714
   * - C
     - ``buf_8`` only, 400 um
     - 1,152 ``buf_8``, 234 ``buf_16``
     - 21.2
     - 0.397
     - 2.494
   * - D
     - ``buf_2`` to ``buf_8``, leaf ``buf_4``, 600 um
     - 1,000 ``buf_4``, 176 ``buf_8``, 249 ``buf_16``
     - 17.6
     - 0.407
     - 2.398

Smaller cells halve the tree's power: release 1.0's 1,657 ``sg13g2_buf_16``
carry 24 mW of internal power alone. The tree is still 7 to 9 levels
deep and the spread stays at 0.4 ns. The repeater distance matters little
between 400 and 600 um, and 250 um adds levels.

Gated netlist
-------------

Placed database of a synthesis with the gates of ``flow/bfi/clock_gating.tcl``
(45 synthesized gates, 50 with the RTL's five).

.. list-table::
   :header-rows: 1

   * - trial
     - structure
     - gates
     - clock group (mW)
     - spread (ns)
     - mean (ns)
   * - GD
     - settings D, every gated net built by the builder
     - 50
     - 12.8
     - 0.877
     - 3.245
   * - GE
     - GD with ``-balance_levels``
     - 50
     - 12.8
     - 0.877
     - 3.245
   * - GF
     - GE at 800 um
     - 50
     - 12.7
     - 0.761
     - 3.151
   * - GJ
     - GE with a 40 um cluster diameter
     - 50
     - 14.7
     - 0.921
     - 3.283
   * - GK
     - gates copied per group of 6 (halving), root nets only
     - 897
     - 14.3
     - 1.010
     - 2.253
   * - GL
     - as GK, groups of 8
     - 677
     - 12.7
     - 0.854
     - 2.290
   * - GM
     - groups of 6 within 40 um
     - 1,693
     - 20.2
     - 0.605
     - 2.198
   * - GN
     - groups of 8 within 60 um
     - 1,168
     - 16.5
     - 0.726
     - 2.250
   * - GP
     - groups of 7 within 50 um, cascaded gate moved to the root
     - 1,385
     - 17.9
     - 0.476
     - 2.208

With the gates left to the builder (GD to GJ), each gated net got an H-tree
of its own over the die, the 38 gates on the root net a tree of their own,
and the free registers' tree 72 delay buffers in its trunk to match:

::

  core_clk root trunk from delaybuf_72_core_clk: first branch at depth 16, 2.307 ns from the port
  core_clk depth registers ... 8 to 24

``-balance_levels`` changed nothing. Copying each gate for every small group
of its registers and building the tree on the two root nets alone
(``-clk_nets``) puts every gate at the leaf level: 7 levels from the port,
mean insertion 2.2 ns. Halving a gate's registers by count (GK, GL) left
groups that span hundreds of microns, since one enable reaches registers all
over the die; the single-strength gate then took 0.9 ns on one stage:

::

  core_clk largest stage: 0.918 ns (wire 0.011, cell 0.907) at _225275__leaf_4 (sg13g2_slgcp_1, depth 6, x 505 um, fanout 6)

Groups packed in a serpentine order within a box (GM to GP) stay local. The
matched filter's weight registers sat behind a synthesized gate clocked by
the filter's RTL gate, one level deeper (0.3 ns late); GP clocks that gate
from the root with the two enables joined in an AND gate.
At the typical corner the worst register clock slew is 0.154 ns with
groups of 8 in 60 um (12 pins over 150 ps) against 0.217 ns with groups of 6
in 40 um, where the builder's leaf buffers drive more gates over longer
wires.

Macro taps
----------

With the shallow tree the macro taps failed: the schedule allowed one macro
per tap net, and the few nets early enough (depth 1 to 3) were taken by the
first macros, so six macros kept a lead of 0.15 to 0.25 ns. A tap buffer
beside the tapped net's driver now carries the long wire (the tapped net
sees one local load), a net takes up to 8 loads of taps, and a tap's wire is
estimated from its distance before it is measured. On GP's tree the macros
then lead by 0.49 to 0.72 ns (target 0.6, worst 0.115 ns off).

Outcome
-------

The base is rebuilt with GP's structure and the new macro taps (commit of
run r18): root nets only, leaf ``buf_4``, ``buf_2`` to ``buf_8`` branches,
600 um repeaters, gates copied per group of at most 7 registers within
50 um. Its spread at the tree stage, 0.48 ns, is above the 0.30 ns aim; it
comes from the spread of the gates' own stage delays (0.19 to 0.34 ns) and
of the H-tree's branches, which the builder does not balance against the
gates' loads. Not tried: a skew repair step after the tree, and sizing each
gate copy's group to an equal load.
