r03: synthesis with the ABC speed script
========================================

The ripple chains of r02 suggested trying ABC's delay script in place of the
area script (``ABC_AREA=0`` on the command line, otherwise as r02).

.. list-table::
   :header-rows: 1

   * - figure
     - r02 (``ABC_AREA=1``)
     - r03 (``ABC_AREA=0``)
   * - synthesized cells
     - 130,163
     - 123,084
   * - placed instances
     - 76,566
     - 81,068
   * - placed cell area
     - 1.056 mm2
     - 1.143 mm2
   * - WNS, slow corner
     - -0.72 ns
     - -1.52 ns
   * - TNS
     - -27.58 ns
     - -100.67 ns

The delay script made the 16 x 16 multipliers of the matched filter and the
butterflies the worst paths (``u_mf_multiplier.g_half[1].product_ii[31]``,
-1.52 ns), so the area script stays and the adders were dealt with in the RTL.
