Release 1.1
===========

Both revisions of ``bfi`` with the clock tree designed again and its power
taken out: the base at 8.771 ns (run r18) and ``eco118`` at 8.474 ns (run
r19). The release builds from commit e5739c9 (flow of d20fb44, sign-off
configuration of 419f589 and the pending list); later commits add records
and documents only. Release 1.0 builds from 1c8e242 (runs/release_1.0.rst).

This release is **not signed off**. The files are the views that ``make
views`` and ``make views-eco118`` write from the final databases
(``repaired`` and ``eco118``); they are build outputs and are not committed.

Sign-off
--------

::

  signoff run signoff/bfi.toml --record           SIGNOFF FAIL bfi: 28 passed, failed: electrical (run r18)
  signoff run signoff/bfi_eco118.toml --record    SIGNOFF PASS bfi-eco118: 30 passed (run r19)
  signoff run signoff/bfi_eco118.toml --release   SIGNOFF PASS bfi-eco118: 31 passed (run r19)

``--release`` was not run on the base: a release run needs every check to
pass, and the base's whole run did not. On ``eco118`` it was started at
03:23, beside the antenna decks and the own checks: SIGNOFF PASS
bfi-eco118, 31 passed (rebuilt, levels and faults have nothing to judge).
The base's one failure is a pin at 306.1 fF against its 300 fF limit
(signoff/pending). The kit's extra DRC groups were not started on either
GDS (design review R20).

Power with the workload at the typical corner (sign-off's power check):

::

  base      77.503 mW (1.0)  ->  58.657 mW (1.1), goal at most 62.0 mW
  eco118    80.228 mW (1.0)  ->  60.709 mW (1.1), goal at most 64.2 mW

Checksums (sha256)
------------------

Base (build/views):

::

  cf590dcb81d3e877151a3dabded6e423724f5f43bf38f668f06202bf7ff13e9f  bfi.gds
  3d067623b4737505e25b3a3d701c721bcc0a5c83e25fac85de66558eded0afad  bfi.lef
  9e49bdc5a7292fa2eb5e3e2502af203604623c74bed309f46f079ca3163a43a0  bfi.v
  7805eb981616e1fdc50e2cbf7a2be9849339c6e7473c895db6b490a7e987ae01  bfi_fast.lib
  b00d2efb5eb7ac89c315acbdfc34d00d53294c646eff62e359d1aab712264120  bfi_fast.sdc
  dd836be815766e6212a902e9c9a781ecfc0f3f5ce0641f2293663786a6590d50  bfi_fast.spef
  2ce2c531d48d7d6418b1e4a025e297d18a9dff4f5ae9e143c351f556d0e27870  bfi_scan_chains.txt
  f4130c535e0f8db8aeccf258e6e27a472088e759657adcc24a46de5fd64fea06  bfi_slow.lib
  a3ff7b2b99fc752d801f11944584ad60286c59d3c51c9be9493b839b9f076814  bfi_slow.sdc
  cc200316b8ad929568968db87b4641481afb4a5d321b176f1a3781a7d9ae9fa0  bfi_slow.spef
  6799785978cfaee83a8322a9268463b3085a1ba0d89e05212f16a6fca28dd1a7  bfi_typ.lib
  65c2df837071d5ae209bd399ba8be0b1e0e408d6418fb6cb2378e7beae3f6e6d  bfi_typ.sdc
  cddaab86916a64547d5da4756a87553adf33af91e55063bd97103c0e512c1f6e  bfi_typ.spef

``eco118`` (build/views-eco118):

::

  300d939878e9ca30b2ef8937c7cb506a52ead9a0f3c05b8f78cf6eaa6c549550  bfi.gds
  3d067623b4737505e25b3a3d701c721bcc0a5c83e25fac85de66558eded0afad  bfi.lef
  daf1657b66982074d2f2e3502d7a694c67975b875d33f7f1a15ea0bea002c82c  bfi.v
  196c9b055aa19361f445989fec32598abf406e7cb6b3409cbdd21124de382fee  bfi_eco_changes.txt
  b72ddd9c87548e7b93b226025e4a4569ef4f18a8987f19f306ca7c2bedc54359  bfi_fast.lib
  e4238e2c1ec949e6598a8a2ced978a33bdb6c53bc41d14532ac8f378cc62fb7b  bfi_fast.sdc
  7a7390e56e666332e3b789a560fece35cf73f3a0c0f145e0f23a3ab9c505fc70  bfi_fast.spef
  cff068d466b0ee09983486b01c3c008711ad8c3461b703dcc4761ed29ae25ecd  bfi_scan_chains.txt
  38d3073eb3c989593656febea23b075176c8aae9bf8fe1a7a8f9c564643b9ccb  bfi_slow.lib
  c5e741d788c7378b62a98456049940d50352d0c704b0c3ba9c58290da64ddef5  bfi_slow.sdc
  3e1e883d81823c35f8adfbe132bfd19897b561fcd76ee633a1e020fb71692202  bfi_slow.spef
  6ba817ce141532383bf624384b30596ebaa69e41d80f168f0ac69d875dab2d8c  bfi_typ.lib
  efad7818a666609964860e0f685886804b42c1068b67b6f865ce1a4ec6f9cd20  bfi_typ.sdc
  aa3479cdf798864afb8ada8f12610f916381a8c69a6547d60957716de5a9dec3  bfi_typ.spef

The LEF abstracts of the two revisions are the same file. The SDC is
written once a corner, each in a session of its own
(``bfi_slow.sdc``, ``bfi_typ.sdc``, ``bfi_fast.sdc``), as release 1.0's job
asked; the three differ in the clock latencies that each corner's tree
gives the port budgets.

Time of ``make signoff``
------------------------

``make signoff`` was not run in one piece from a clean checkout for this
release. Its stages ran from the committed flow in this build folder,
eight threads in the flow, with other runs sharing the 15 cores:

::

  base: synthesis to placement 6 min, tree stage to GDS 40 min
  base: parasitics 3 min, round eco1 (again after the gate split) 28 min,
        parasitics 4 min, round repaired 20 min
  base: whole sign-off 23 min (-j 8), own checks 6 min
  eco118: parasitics 4 min, round eco118_1 with its GDS 14 min, parasitics 4 min,
          round eco118 with its GDS 13 min, whole sign-off 27 min (-j 8), own checks 8 min

About 3 h 15 min in all, of which about 1 h 25 min was the base's tree stage
to GDS and its rounds run a second time after the two faults that run r18
describes. The ``eco118`` stages ran beside the base's whole sign-off run.
