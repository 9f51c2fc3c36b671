Release 1.0
===========

Both revisions of ``bfi`` as handed to chip integration: the base at
8.771 ns (run r10) and ``eco118`` at 8.474 ns (run r11). The release builds
from commit 1c8e242 (the flow, constraints and sign-off configuration of
runs r10 and r11; later commits up to fae0b70 add records, own checks and trial
scripts, and change no stage of the build). The files are the views that ``make views`` and ``make
views-eco118`` write from the final databases (``repaired`` and ``eco118``);
they are build outputs and are not committed.

Sign-off
--------

::

  signoff run signoff/bfi.toml --record           SIGNOFF PASS bfi: 29 passed (run r10)
  signoff run signoff/bfi.toml --release          SIGNOFF PASS bfi: 30 passed (run r10)
  signoff run signoff/bfi_eco118.toml --record    SIGNOFF PASS bfi-eco118: 30 passed (run r11)
  signoff run signoff/bfi_eco118.toml --release   SIGNOFF PASS bfi-eco118: 31 passed (run r11)

A release of over 10,000 cells leaves out the kit's extra DRC rules; they
ran apart on the GDS of both revisions in run r13 (runs/r13_decks.rst):
0 markers in every group, and the density rules fail without fill.

Checksums (sha256)
------------------

Base (build/views):

::

  6430effc1c47c45ef4cf651d74ec811bb2e9b5e14814c9b4002174e36efd067d  bfi.gds
  051d50b50caba9993c3c408101b909916e65866d4f31258e075fda68a6903211  bfi.lef
  2a2134103e076299ed085d68c999917c3caf217b7f149eec44c8bd973c894f4e  bfi.v
  f01020e33e4a661e697f73cff969d27d73618b2a98d89b1d43ee190a6b259e7e  bfi_slow.lib
  a7709a57e6c7f38989ca2cc1cb43e20711fd8ac5df2b8b1431b2078d4e7a2def  bfi_typ.lib
  de0a364cba939d42f1c4405b9854de61b0771613d4abb7f0674ff852a8c6536f  bfi_fast.lib
  cd9a20a91b5385aff6d682f811e382947ac60ea9c2f2e9114fd5a6e8302fe08a  bfi_slow.spef
  d6bd5fee14ec97ac1b1c970aac023fd3629dbbc4b0247755e1682283e88c0e03  bfi_typ.spef
  18eeedf362b0bbb51994ade97ad4d33da9e97479a392804dba84a6976f6300b2  bfi_fast.spef
  a6e19e97149e1e9f5b0d858d8ec24286b2fe0fd92b4e0f6175e523d308496714  bfi_slow.sdc
  376c79d39a9a3bc4289a82f6cb75136e557c3cf0e88204b2ad62ff07012615e4  bfi_scan_chains.txt

``eco118`` (build/views-eco118):

::

  e6eba79625910317681b0491b5b324e6888c0a033f5a9f341f8519b8488f5ceb  bfi.gds
  051d50b50caba9993c3c408101b909916e65866d4f31258e075fda68a6903211  bfi.lef
  0a3a3838c53b9ef2738d2baac2f2566ff9845b1b85b94c455bdd6799163020c8  bfi.v
  402eded611846ac73683bf6cd019da821178c4da80b3cde5e5581f40993edc62  bfi_slow.lib
  106fd3f73323569a0ae443398370247da28714f2f7977f2af9abf4afb2aecd46  bfi_typ.lib
  8f7f8e254fa2008d050ad30be5e77c4edff561f66e2437ebd1641fb82aa7773d  bfi_fast.lib
  f63a91b413e4fadc2f7a96dbe97478cdd643731a0d0617ab90143c2b48f1bb9e  bfi_slow.spef
  b2bc696fd2c64bce1acc8cc3afa88798108576cf86afe23cc27a11dc917cfaca  bfi_typ.spef
  677ed55fc294aab039d767a559e6254c95fec7bb7a5e85a7338f1b6cfdf053ca  bfi_fast.spef
  f290b798d2e3101063906392374aa579a22852f1caae3b6240e1b0f8181dec35  bfi_slow.sdc
  e2af9563412691abe0d21b3e4218e852e268c40baf34354478d2189e78744230  bfi_scan_chains.txt
  21def0ecf2768ff883f60711fc701121a0f78e605f9fb82a1e55e3f75d209a8d  bfi_eco_changes.txt

The GDS files equal the final stages' own (``6_final.gds`` of ``repaired``
and ``eco118``). The LEF abstracts of the two revisions are the same file.

Time of ``make signoff``
------------------------

``make signoff`` was not run in one piece. The stages that it runs were
each run from the committed files of this release in this session's build
folder, eight threads in the flow, with other runs sharing the 15 cores;
their wall-clock times add up as follows:

::

  base: synthesis to global route 13 min, detailed route to GDS 20 min
  base: parasitics 3 min, round eco1 24 min, parasitics 4 min, round repaired 15 min
  base: whole sign-off 24 min (-j 4), own checks 7 min                  base total about 110 min
  eco118: parasitics 2 min, round eco118_1 23 min, parasitics 3 min,
          round eco118 24 min, whole sign-off 26 min, own checks 4 min   eco118 total about 82 min

About 3 h 12 min in all. Each repair round spends about nine minutes on
antenna passes that find nothing (README, weaknesses).

Run r14 then ran ``make signoff`` in one piece from a clean checkout of
1c8e242: exit status 0 in 3 h 5 min, both whole sign-off runs SIGNOFF PASS
with the figures above, and every final database the same file as the
signed-off one (runs/r14_clean_build.rst).
