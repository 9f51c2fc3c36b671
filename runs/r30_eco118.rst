Run r30: release 1.2, ``eco118`` with the rounds' constraints mended
====================================================================

Purpose: make ``eco118`` of release 1.2 again once its rounds time the reset
assertion paths to ``beam_data`` as sign-off does (run r29's ``eco118``
missed them by up to 0.151 ns).

In the clone of runs r26 and r28, whose base databases and GDS are those of
run r29 byte for byte (``make same-build``), at commit 483dd7a:
``env -i PATH=$PATH HOME=<empty folder> make signoff-eco118`` from 10:07,
eight threads. The base was not built again (nothing in its inputs changed);
the ``eco118`` rounds ran from the final base. Commit 483dd7a loads each
round's database without the SDC that the round before wrote, and takes the
flow's constraints alone after the extraction.

::

  sign-off's parasitics of the final base                     to 10:11
  eco118_1, its report and GDS                                to 10:28
  parasitics, eco118, its report and GDS                      to 10:58
  whole sign-off (--record)                                   to 11:33
  own checks                                                  to 11:39

  eco118_1  setup -1.614 ns before (the flow's view, scan_en free into clock gate enables);
            sizing +0.093 ns, no buffering; 31 cells added, 66 resized, 40 moved;
            198 nets routed again
  eco118    setup +0.057 ns before, with the first round's extraction; sizing +0.102 ns,
            no buffering; 7 resized, 2 moved; 14 nets routed again, 22 antenna diodes

On the first round's database with its extraction and the flow's
constraints alone, ``beam_data[32]`` reads +0.110 ns (probe session); on run
r29's final ``eco118`` database the same reading gave -0.152 ns. The rounds
now see and repair the paths to ``beam_data``.

Sign-off
--------

::

  signoff run signoff/bfi_eco118.toml --record    SIGNOFF FAIL bfi-eco118: 28 passed; failed: slack
    setup/func/slow_1p08V_125C: -0.043 ns, u_core_reset_sync.stage[2] to u_spectra_b3.u_macro/A_DIN[3];
      1 of 15,770 endpoints
    output_setup/func/slow_1p08V_125C: +0.111 ns at beam_data[5] (run r29: -0.151 ns)
  signoff run signoff/bfi_eco118.toml --release   SIGNOFF FAIL bfi-eco118: 29 passed; failed: slack, the same path (run r30, started 11:34)

  power 63.014 mW (goal 64.2), hold +0.052 ns (fast), clock-pin slew 136.8 ps, port skew 0.144 ns,
  IR 0.085%, ECO size 146 of 2,170 (31 added, 73 resized, 42 moved)

The one miss runs from the core reset synchronizer through the clear arc of
``u_input_writer.fill_set`` and its buffer tree, whose last stages are
``sg13g2_buf_1`` and ``sg13g2_buf_2`` cells, to a data pin of
``u_spectra_b3``. Read with the flow's constraints alone (probe sessions):

::

  database, extraction           required   arrival   slack
  eco118_1, its own              10.620     10.519    +0.102 ns
  eco118 (final), its own        10.519     10.562    -0.043 ns

The second round read +0.057 ns as its worst before its repair and changed
7 cells, 2 places and 14 nets; its routing and the 22 antenna diodes that it
added after the repair left the macro's clock 0.10 ns earlier and the data
0.04 ns later, and nothing times the result before sign-off. A third round,
or timing after the antenna repair, is the next step; run r29's ``eco118``
read the same -0.043 ns on this path.

Own checks
----------

* ``flow/measure.tcl``: FAIL on the spread aim alone (core_clk at slow 2.613 to 2.970 ns,
  mean 2.764 ns, spread 0.357 ns; axi_clk mean -0.006 ns from core_clk's).
* ``scripts/check_resets.py`` on the final netlist: PASS. Scan shift through the 8 chains:
  25 passed, 0 failed; the bad case fails.
* ``flow/check_frozen.tcl``: PASS, 10 macros and 82,181 grid shapes as in the base; the
  moved-macro, cut-strap and missing-database cases fail as they must.
* ``make -C flow slack``, clear-arc lines:

::

  func 8.474 slow reset_clear setup -0.043 ns at u_spectra_b3.u_macro/A_DIN[3]
  func 8.474 slow reset_clear hold 1.051 ns at u_axi_regs.coef_wdata_lo[7]$_DFFE_PN0P_/D
  shift 40 slow reset_clear setup 0.139 ns at g_unit[0].u_butterfly.front_direct_real[4]$_DFF_PN0_/D
  func 8.474 fast reset_clear setup 2.720 ns at beam_data[5]
  func 8.474 fast reset_clear hold 0.395 ns at u_axi_regs.coef_wdata_lo[7]$_DFFE_PN0P_/D
  shift 40 fast reset_clear setup 1.936 ns at s_axi_rdata[10]

``make signoff-eco118`` ended with a failure (the whole run and the clock
measurement).

Not run on this ``eco118``: the tree power table and the antenna decks.
``make views-eco118``'s files were written from this database but are not
released.

Correction (run r31): the macro's clock does not arrive earlier. Read again
on both databases, it arrives 0.005 ns later; the second round's routing
lengthened the net from ``place18763`` to ``A_DIN[3]`` (0.150 pF and 758 ohm
before, 0.217 pF and 1,008 ohm after), whose slower edge added 0.053 ns of
wire delay and 0.107 ns of the macro's setup time.
