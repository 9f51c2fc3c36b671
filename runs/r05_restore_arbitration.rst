r05: restore arbitration from registers
=======================================

Commit d528ba5 with the flow of ed2e280, four threads, 13 minutes from clean
to global placement.
The flow's checks and the early sign-off pass on this database.
Synthesis gave 130,548 cells, 63,105 of them logic cells without the buffers
that ABC leaves, and 5,972 flops; 73,723 instances after placement.

::

  worst slack max -0.06
  tns max -0.11
  u_mf_multiplier.g_half[1].product_ii[30]$_DFF_PN0_/D   8.11   8.17  -0.06 (VIOLATED)
  macro read paths at 8.474 ns: worst slack 0.61 ns (u_spectra_a2.u_macro)
  macro input paths at 8.474 ns: worst slack 1.15 ns (u_spectra_b0.u_macro from u_input_writer.fill_set$_DFFE_PN0P_/Q)
  utilization 53.8%
  check_plan: 3_3_place_gp.odb, 0 failures

Three endpoints of one matched-filter multiplier fail by up to 60 ps, which is
inside the 5% (0.44 ns) that placement was to reach; timing repair after the
clock tree has not run yet.
At 8.474 ns with the same database the worst slack is -0.36 ns (TNS -3.62 ns),
which is the starting list for the ``eco118`` revision.
Hold, routing overflow and DRC were not run.
