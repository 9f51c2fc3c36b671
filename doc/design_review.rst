Design review
=============

The plan was reviewed against the requirements before design work started, by
readers who had no part in it, and a second review of the plan followed.
Rows R16 to R20 are the review of release 1.1 (clock tree and power).
Each row gives the failing case that was shown, its severity, the fix that the
specification now carries or the reason for none, and the test or run that
covers it.
Testbench runs are named by their plusargs (``test=workload`` and so on).
Every row has its test or run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The matched filter took single accesses while the butterflies held all
       four bank ports, and no beam was final before the last inverse stage of
       its band, so a block needed 24,900 to 26,300 cycles.
     - high
     - The matched filter reads whole rows, the reader takes whole rows, and the
       inverse FFTs run in groups of two beams with a scale of their own, so each
       group's beams leave while later groups are transformed.
     - ``model/schedule.py`` (block cycles for one and two units, in the plan's
       Schedule section); ``test=workload`` (``FIGURE block_cycles``)
   * - R2
     - With a valid-only stream, a swap-to-swap count only repeats the source's
       interval and lets a slow engine pass.
     - medium
     - The figure is the longest span from a set swap to the last beat of that
       block, over at least four steady-state blocks fed at one block per 24,000
       cycles, and any overrun fails the run.
     - ``test=workload``
   * - R3
     - Natural storage left each word with one bin of each band after the range
       FFT, or an inverse output spread over 64 words.
     - medium
     - Rows of eight samples with DIF range and DIT inverse transforms: a word
       holds two bins of one element after the range FFT (one per band, which
       the halves then keep apart) and one range sample of both bands of a beam
       after the inverse FFT, so every pass reads whole words and a beam's 96
       samples are 24 rows.
     - ``model/schedule.py`` word-content check after every pass
   * - R4
     - The example bank function put a read and a write-back on one bank in up to
       half of the cycles of the in-word stages.
     - medium
     - Bank ``w XOR {par(e), par(rr)}`` with slots of four words whose rows or
       words differ in one bit of each field, reads on even and write-backs on
       odd cycles.
     - ``model/schedule.py`` (zero same-bank cycles); RTL assertion in
       ``bfi_scheduler``
   * - R5
     - A butterfly pair needed two twiddle words, so the single coefficient port
       was loaded 1.25 to 1.5 times per cycle.
     - medium
     - Twiddles stored per stage in slot order, one word per slot for both units;
       replica words shared by the 16 rows of one bin group, shading one word per
       row.
     - ``model/schedule.py`` coefficient reads per cycle; RTL assertion in
       ``bfi_scheduler``
   * - R6
     - Full-scale inputs of opposite sign 128 samples apart wrapped the
       difference before the multiply.
     - high
     - Read-side shift to below ``2**13`` in every stage, the first from the
       writer's input peak, and saturation at every rounding.
     - ``test=fullscale``; RTL assertion on the multiplier operand in
       ``bfi_butterfly``
   * - R7
     - A coefficient write during a core reset was answered OKAY and lost, and a
       read hung.
     - high
     - The core reset is synchronized into the AXI domain, refused accesses are
       answered SLVERR, and the core answers every request even in reset.
     - ``test=coef``
   * - R8
     - Write registers at the pin edges put the write-back at cycle 10 and faced
       the macros' slow-corner input hold.
     - high
     - Only ``A_DOUT`` is registered at the pin edge; the issue and write-back
       registers drive the macros directly, and the write-back lands in cycle 9.
     - RTL assertion in ``bfi_scheduler``; slow-corner timing of every macro
       input (``make -C flow slack`` on the repaired database, run r10:
       +1.187 ns at 8.771 ns, +0.890 ns at 8.474 ns)
   * - R9
     - With ``A_CLK`` level with its drivers, short routes missed the macros'
       input hold of about 1 ns at the slow corner.
     - medium
     - Each ``A_CLK`` is scheduled ahead of the registers that drive its inputs.
     - hold on every macro input after routing, both modes and corners
       (``make -C flow slack``, run r10: +0.100 ns slow, +0.056 ns fast);
       lead 0.466 to 0.698 ns at the slow corner (``flow/measure.tcl``, run
       r10), inside the planned 0.3 to 0.9 ns
   * - R10
     - An asynchronous reset edge could land in the setup window of a crossing
       flop or a macro control flop.
     - medium
     - Every flop of a domain is reset by a synchronizer that synchronizes both
       assertion and release (row R15), and the input writer's event toggles by
       the AXI one; the paths through the flops' clear arcs are timed in both
       modes.
     - ``scripts/check_resets.py`` on the synthesized and the final netlist
       (run r10: 6,316 flops, pass; run r26: pass, the event toggles on the
       AXI synchronizer); ``test=coef`` and ``test=core_reset``; the
       clear-arc paths in ``make -C flow slack`` (run r26)
   * - R11
     - A coefficient write accepted at the starting swap could be dropped after
       OKAY or land inside the block.
     - medium
     - ``bfi_coef_fetch`` decides each access in one core cycle, and the
       scheduler holds the engine's start, not the set swap, until a granted
       access is done.
     - ``test=coef_swap``, with accesses around a block's last word at one
       word a cycle (run r27)
   * - R12
     - The ECO margin covered ``core_clk`` only, while ``axi_clk`` also shrinks by
       0.594 ns.
     - low
     - The base database is timed against the ``eco118`` constraints for both
       clocks before the ECO starts.
     - ``make -C flow slack`` at 8.474 ns on the repaired base database (run
       r10: ``core_clk`` setup +0.102 ns, ``axi_clk`` +3.018 ns, macro inputs
       +0.890 ns, macro reads +0.607 ns; hold unchanged, +0.051 ns fast)
   * - R13
     - Correlation with the conjugate replica wraps the last 32 outputs of each
       inverse FFT, not the first 32, so discarding 0 to 31 sends 32 wrong
       samples per beam and drops the valid ones.
     - high
     - Samples 0 to 95 are sent and 96 to 127 discarded; the replica starts at
       time 0 and spans at most 65 samples.
     - ``model/test_model.py`` (an echo starting at input sample 240 of a block
       peaks at range sample 24, input sample 48, of the next block);
       ``test=workload``, whose scene holds that echo
   * - R14
     - After a core reset the writer could start in mid-frame, so elements would
       hold samples of different times with no error flagged.
     - high
     - After a reset, an enable, an overrun or a tag error the writer discards
       words until tag 0 and starts a new block with zero overlap.
     - ``test=core_reset`` (first word at the first accepted edge, preceded by a
       tag-15 word that must be ignored); ``test=reset_phase`` (a core reset
       released at every tag position, each followed by a full block compared
       with the model); ``test=tag_error``
   * - R15
     - Flops upstream of macro and crossing flops were reset asynchronously, so
       their outputs could change inside the macro's address window when the
       core reset fell.
     - medium
     - Both assertion and release of each reset are synchronized by three flops,
       and every flop of the domain is reset from their output.
     - ``scripts/check_resets.py``; ``test=coef`` (coefficients survive a core
       reset during engine traffic)
   * - R16
     - A tree of about 12 mW leaves the base near its 62.0 mW power aim, and the
       slower clock edges of a lighter tree can add as much register internal
       power; gating chosen after the tree build needs a new synthesis, scan
       stitch and tree, which discards the build.
     - high
     - The gated registers are chosen from release 1.0's power table before any
       build (the plan, Clock gates), and the tree holds the gates at its leaf
       level (the plan, Clock tree); the base is rebuilt once.
     - Power table of release 1.0 and of each build, by group and unit
       (runs r16 and r18, ``make -C flow -f power.mk power-table``)
   * - R17
     - A synthesized gate fed by raw enable logic is checked against its own
       clock, which leads its registers; at 8.474 ns the base had +0.102 ns,
       and in ``eco118`` the gate is a frozen tree cell.
     - high
     - The capture flops' gates have a registered enable; every other new gate
       must meet its setup check at 8.474 ns with the flow's 0.1 ns margin on
       the base database before the ``eco118`` rounds.
     - ``make -C flow slack`` lists each gate's setup slack at both periods
       (runs r18 and r22)
   * - R18
     - The SRAM's own Metal2 behind each input adds to every one of its 2,330
       input nets, and each rebuild and round reroutes them, so diodes at the
       eight pins of run r15 do not cover the next layout.
     - medium
     - The flow reads a copy of the SRAM's LEF whose input gate areas carry the
       pin's own metal ratio (``flow/lib/macro_lef.py``), so the router's check
       and repair count it after global routing, after detailed routing and in
       every round.
     - Stricter antenna deck with 0 markers on both final GDS (run r20
       found one and two standard-cell gates; the rounds' ratio margin since,
       run r25)
   * - R19
     - The ECO size goal of 2,224 was 3% of run r09's instances; a base with
       fewer tree buffers makes it more than 3%.
     - medium
     - ``eco_cells`` is 3% of the new base's placed instances, fill aside,
       recomputed after each rebuild, with its derivation beside it.
     - ``signoff/bfi_eco118.toml`` goal against the base's count (runs r19
       and r23: 2,154 of the rebuilt base's 71,804)
   * - R20
     - The kit's extra DRC groups (up to 6 h 19 min) started as soon as a GDS
       existed ran on databases that sign-off could still reject, and a
       ``--release`` run was lost to memory beside them.
     - medium
     - A GDS's extra groups start only after its whole ``--record`` run and
       both antenna decks pass, with at most one sign-off run beside them.
     - Deck record with each group's start against the sign-off run's end
       (runs r20 and r25)

