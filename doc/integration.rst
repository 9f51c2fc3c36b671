Camas-BFI integration notes
===========================

``bfi`` is a flat hard block that abuts the receive front-end interface block on
its south edge and image formation on its north edge.
These notes give what the chip top must deliver to it and what it can expect at
its boundary.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - base
     - ``eco118``
     - ``shift``
   * - ``core_clk``
     - 8.771 ns (114 MHz)
     - 8.474 ns (118 MHz)
     - 40.0 ns
   * - ``axi_clk``
     - 17.542 ns
     - 16.948 ns
     - 40.0 ns

``axi_clk`` must be ``core_clk`` divided by two, with its rising edges aligned
to rising edges of ``core_clk`` at the block's ports within the top's skew
budget.
The block times every path between the two clocks as synchronous and has no
synchronizer between them, except on the resets.
Inside the block the ``axi_clk`` tree is balanced to the insertion delay of the
``core_clk`` tree, so the top balances the two clock ports to each other and
not to the block's registers.
Both clocks carry 250 ps of setup and 50 ps of hold uncertainty in the block's
constraints.

The clock trees are the same in both revisions of a release, and release 1.1
changes them: its tree is seven levels deep with clock gates at the leaf
level, where release 1.0 had 16 to 19 levels of repeaters. Release 1.2 keeps
1.1's tree structure on a new layout.
At the block's clock ports the top sees these insertion delays to the
registers, mean (min to max) in ns, with sign-off's parasitics of each base
(runs r10, r22 and r29). The top rebalances its own tree to the 1.2 figures.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - release 1.0
     - release 1.1
     - release 1.2
   * - ``core_clk``
     - slow
     - 3.095 (2.853 to 3.408)
     - 2.417 (2.170 to 2.782)
     - 2.769 (2.618 to 2.962)
   * - ``core_clk``
     - typical
     - 2.000 (1.846 to 2.216)
     - 1.531 (1.391 to 1.757)
     - 1.762 (1.637 to 1.884)
   * - ``core_clk``
     - fast
     - 1.398 (1.289 to 1.560)
     - 1.023 (0.945 to 1.165)
     - 1.185 (1.085 to 1.270)
   * - ``axi_clk``
     - slow
     - 3.043 (3.027 to 3.058)
     - 2.450 (2.347 to 2.513)
     - 2.758 (2.646 to 2.831)
   * - ``axi_clk``
     - typical
     - 1.915 (1.902 to 1.929)
     - 1.519 (1.455 to 1.559)
     - 1.718 (1.650 to 1.762)
   * - ``axi_clk``
     - fast
     - 1.296 (1.285 to 1.309)
     - 0.998 (0.956 to 1.023)
     - 1.138 (1.097 to 1.164)

In release 1.2 each macro's ``A_CLK`` leads the ``core_clk`` register mean by
0.618 to 0.785 ns at the slow corner and 0.205 to 0.345 ns at the fast
corner (release 1.1: 0.543 to 0.809 and 0.193 to 0.335 ns; release 1.0:
0.466 to 0.698 and 0.189 to 0.338 ns).

Power with the workload at the typical corner, from sign-off's power check:

.. list-table::
   :header-rows: 1

   * - revision
     - release 1.0
     - release 1.1
     - release 1.2
   * - base, 8.771 ns
     - 77.5 mW (run r10)
     - 59.0 mW (run r22)
     - 60.8 mW (run r29)
   * - ``eco118``, 8.474 ns
     - 80.2 mW (run r11)
     - 61.1 mW (run r23)
     - 63.0 mW (run r31)

Resets
------

``core_rst_n`` and ``axi_rst_n`` are active low and may be asserted and
released at any time.
Each is sampled as data by a three-flop synchronizer in its own domain, so both
clocks must run while a reset is asserted, for at least four cycles of their
own clock, for the reset to take effect.
The edges at which each reset acts and the first accepted transfer after its
release are given in the interface document (Resets).
In ``test_mode`` the synchronizers are bypassed and the ports reset the block
directly.
From release 1.2 on, the block's constraints set OpenSTA's
``sta_preset_clear_arcs_enabled``, so that the paths through the flops' clear
arcs are timed, and the SDC of each view carries the setting; a top that times
the block flat should keep it. Release 1.1's views do not time them.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - south, centre
     - ``elem_valid``, ``elem_data[35:0]``
   * - north, centre
     - ``beam_valid``, ``beam_ready``, ``beam_data[39:0]``
   * - west
     - ``core_clk``, ``axi_clk``, ``core_rst_n``, ``axi_rst_n``, every
       ``s_axi_*`` port, ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``

Signal pins lie on Metal2 to Metal4 at the block's edges, and signals inside
the block route on Metal1 to Metal5.
TopMetal2 is free for the top over the whole block.

Floorplan
---------

The outline, the macro places and the pin sides are given in the plan
(doc/plan.rst, Floorplan).
The die is 3833.76 x 1296.54 um (4,970,623 um2) with a core of 3813.60 x 1273.86
um; the outline is the same in both revisions.

Port budgets
------------

The budgets are the same in both revisions.
They count from the mean arrival of the port's clock at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``elem_*``
     - ``core_clk``
     - 3.4 ns
     - 
   * - ``beam_*``
     - ``core_clk``
     - 3.8 ns (``beam_ready``)
     - 3.8 ns
   * - ``s_axi_*``
     - ``axi_clk``
     - 7.0 ns
     - 7.0 ns
   * - ``scan_*`` (``shift`` mode)
     - both
     - 10.0 ns
     - 10.0 ns

Every input is specified as driven by ``sg13g2_buf_4`` and every output as
loaded with 10 fF.

Supplies
--------

The block has one supply, ``VDD`` at 1.2 V, and one ground, ``VSS``.
Both come out as TopMetal1 stripes over the whole block, which the top joins
from its TopMetal2 grid.
The macros' array supply (``VDDARRAY!``) is joined to ``VDD`` inside the block.
The static drop inside the block is held to 3% of the supply per rail at the
power workload, which the top must allow for in its own budget.

Revisions
---------

Two revisions of the block ship, and the chip top takes one of them.
``eco118`` was made from the routed base database by timing ECO rounds, with
no RTL change, so the two share their ports, pin shapes and order, outline,
macro places, power grid and clock tree.
They differ only in standard cells that the rounds resized, added or moved,
and in the wires of the nets that the rounds routed again.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - ``eco118``
   * - ``core_clk``, ``axi_clk``
     - 8.771 ns, 17.542 ns
     - 8.474 ns, 16.948 ns
   * - front end
     - 900 kS/s
     - 930 kS/s
   * - sign-off configuration
     - ``signoff/bfi.toml``
     - ``signoff/bfi_eco118.toml``
   * - database
     - ``repaired``
     - ``eco118``
   * - views
     - ``make views`` (build/views)
     - ``make views-eco118`` (build/views-eco118)

Each view folder holds the GDS, the LEF abstract, the netlist, Liberty, SPEF
and SDC at the slow, typical and fast corners (each written in its own
session), the scan chain order as traced in the database
(``bfi_scan_chains.txt``), and for ``eco118`` the list of cells that the ECO
changed against the base (``bfi_eco_changes.txt``).
The LEF abstracts of the two revisions are the same, so a top floorplanned
with one takes the other.

Fill
----

The block carries no metal or active fill of its own, and its GDS does not
meet the kit's density rules alone.
The chip top must fill the block's area as part of its own fill, under the
rules that the kit's density deck checks.
The densities of the block's own shapes, for both revisions, are given in
the record of run r13 (the kit's extra DRC rules), where every other rule of
the kit's decks ends with no marker on the block's GDS.

Antennas
--------

The kit's antenna deck finds no marker on the GDS of either revision of
release 1.1 or of release 1.2, and
the router's antenna check passes both.
In release 1.1 the flow reads a copy of the SRAM's LEF whose input gate areas
carry each pin's own metal, so the router counts the SRAM's Metal2 behind its
inputs and repairs those nets; run r15's eight SRAM input gates are gone.
A stricter reading of the rule, in which a driver protects a gate only from
the layer where it joins, flagged one standard-cell input on release 1.1's
first base and two on its first ``eco118`` (run r20). The rounds now give
diodes to every net within 15% of a layer's ratio, and on the final base
the stricter reading finds no marker; on ``eco118`` it flags one
standard-cell input at (3298.4, 972.1) um, Metal1 and Metal2 together 201.35
against 200 (run r25). On release 1.2's base the kit's deck finds no marker
and the stricter reading flags the gates of three nets at about (1296.1,
996.0), (2873.9, 795.5) and (1663.0, 572.5) um, summed ratios 200.36 to
200.64 against 200 (run r28); release 1.2's ``eco118`` has the same markers
(run r31). Should the SoC's antenna check read the
stricter way, a diode at each of those inputs clears it.

What the SoC provides
---------------------

* ``axi_clk`` and ``core_clk`` from one source, phase aligned at the ports.
* An element stream of at most one block (3,072 words) per 24,000 ``core_clk``
  cycles, in element order, with tags 0 to 15: 900 kS/s at 114 MHz (base) or
  930 kS/s at 118 MHz (``eco118``) keep within it.
* Metal and active fill over the block (see Fill).
* An AXI4-Lite master that loads the coefficient memory while ``CTRL.ENABLE`` is
  clear, and clears the status bits it reads.
* ``scan_en`` and ``test_mode`` held low in functional use.
