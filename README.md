# Camas-BFI beam interleaver

`bfi` is the dual-frequency beam interleaver of a forward-looking sonar processor, one flat block on IHP SG13G2 with ten 512x64 SRAM macros.
It forms 256-sample overlap-save blocks from a 16-element stream, runs range FFTs, the matched filter of both bands, spatial FFTs and inverse range FFTs in place in two sets of spectra banks, and sends 16 beams of 96 range samples per band to image formation.
Two revisions ship: the base at 114 MHz, and `eco118` at 118 MHz, made from the routed base database by timing ECO rounds with no RTL change.

![bfi after routing, run r29 (base of release 1.2): macros tan with their pin edges green, standard cells grey](runs/bfi_final.png)

The specification is [doc/plan.rst](doc/plan.rst) with the interface in [doc/interface.rst](doc/interface.rst), the integration notes are in [doc/integration.rst](doc/integration.rst), and the review findings and their tests are in [doc/design_review.rst](doc/design_review.rst).

## Releases

| release | commit it builds from | base (8.771 ns) | `eco118` (8.474 ns) | record |
|---|---|---|---|---|
| 1.0 | 1c8e242 | signed off: whole run r10; `make signoff` from a clean checkout passed (run r14) with nothing pending | signed off: whole run r11 and the same clean run | runs/release_1.0.rst |
| 1.1 | 98c1259 | not signed off: whole run r22 and `--release` SIGNOFF PASS, but the own clock measurement fails the spread aim and two rows stayed pending | not signed off: whole run r23 and `--release` SIGNOFF PASS, but the clean `make signoff` of run r24 stopped after the base, so `eco118` never ran from a clean checkout | runs/release_1.1.rst |
| 1.2 | f6ecadf | **not signed off**: whole run SIGNOFF PASS in the clean `make signoff` of run r32 and `--release` SIGNOFF PASS on the same database (run r28), but the own clock measurement fails the spread aim (0.344 ns against 0.30) and two plan aims stay pending | **not signed off**: whole run SIGNOFF PASS in the same clean run (run r32) and `--release` SIGNOFF PASS on the same database (run r31), but the own clock measurement fails the spread aim (0.356 ns) and the same two aims stay pending | runs/release_1.2.rst |

Release 1.2 mends two input-path defects of release 1.1 and times the reset assertion.
A coefficient access that held a set swap turned up to three words after a block's last word into overruns; the writer now swaps sets on time and only the engine's start waits for the access.
An overrun or tag error of a word taken up to edge 1 of a core reset never reached `STATUS`; the event toggles are now cleared by the AXI reset, with the bits that they set.
The paths from each reset synchronizer through the flops' clear arcs are timed in both modes: one cycle to macro pins, ports, the other domain's registers and the event toggles, two cycles to registers that the same reset clears (doc/plan.rst, Resets).
`make signoff` builds and judges `eco118` even when the base fails a check, and returns a failure if either does.
Release 1.1 stays buildable from commit 98c1259 and release 1.0 from 1c8e242.

## Status

Nothing on main is signed off.
The design counts as signed off only when `make signoff` from a clean checkout gives SIGNOFF PASS at every level with the own scripts passing, and while any row stays in signoff/pending it is not.
Two rows stay, both plan aims that the own checks judge: the `core_clk` spread at slow, 0.344 ns on the base and 0.356 ns on `eco118` against 0.30 ns, which fails the own clock measurement and with it `make signoff` for both revisions; and the clock tree power, 18.964 mW on the base and 19.637 mW on `eco118` against 12 mW.

The figures for release 1.2 come from run r32, `make signoff` in a clean clone with an empty environment and HOME on an empty build folder, at commit c35de64 and moved to f6ecadf (which only removes `eco118`'s setup row from signoff/pending) before any stage read that file:

| revision | whole sign-off (`--record`) | own checks | `make signoff` part | `--release` |
|---|---|---|---|---|
| base | SIGNOFF PASS, 28 checks | clock measurement FAIL (spread 0.344 ns); reset structure, scan shift, slack pass | FAIL | SIGNOFF PASS, 29 checks (run r28, the same database) |
| `eco118` | SIGNOFF PASS, 29 checks | clock measurement FAIL (spread 0.356 ns); reset structure, scan shift, slack, frozen pass | FAIL | SIGNOFF PASS, 30 checks (run r31, the same database) |

`eco118` is made by three timing ECO rounds from the final base, each reading sign-off's extraction of the database before it; the third mends what the second round's rerouting moved.
Runs r28 and r31 ran in another clone whose base and `eco118` databases and GDS are run r32's byte for byte and record for record, dates aside (`make same-build`).

RTL changes since release 1.1: `bfi_scheduler` holds the engine's start (`start_pending_q`), not the set swap, while a coefficient access finishes; `bfi_input_writer`'s event toggles take the AXI reset (`event_rst_n`); `bfi_axi_regs` takes every toggle change. The testbench's `coef_swap` and `core_reset` runs go on with both cases and fail on release 1.1's RTL (run r27).

| target | required | 1.1 base, r22 | 1.2 base, r32 (r29 the same) | 1.1 `eco118`, r23 | 1.2 `eco118`, r32 (r31 the same) | source |
|---|---|---|---|---|---|---|
| block cycles, set swap to last beat | at most 24,000 | 22,843 | 22,843 | same RTL | same RTL | testbench `+test=workload` |
| power, workload, typical | at most 62.0 mW base, 64.2 mW `eco118` (goals) | 59.041 mW | 60.843 mW | 61.141 mW | 63.004 mW | `signoff` power |
| clock tree cells' power | aim at most 12 mW | 17.065 mW | 18.964 mW (aim missed; r29) | 17.679 mW | 19.637 mW (aim missed) | `make -C flow -f power.mk power-table` |
| placed cells (fill and macros aside) | | 71,804 | 72,342 | 71,904 | 72,397 | `signoff` size |
| die | at most 4,971,000 um2 (goal) | 4,970,623 um2 | same outline | same | same | `signoff` goals |
| setup WNS, func, slow | 0 | +0.074 ns | +0.092 ns | +0.146 ns | +0.009 ns (a reset assertion path to `u_spectra_b2`) | `signoff` slack |
| hold WNS, func | 0 | +0.009 ns (fast) | +0.028 ns (fast) | +0.046 ns (fast) | +0.049 ns (fast) | `signoff` slack |
| reset assertion paths (clear arcs), func | 0 | not timed | setup +0.092 ns slow at `u_spectra_b1` `A_DIN[16]`, outputs +0.145 ns (sign-off); +2.851 ns fast; hold +1.051 ns slow, +0.395 ns fast | not timed | setup +0.009 ns slow at `u_spectra_b2` `A_DIN[37]`, outputs +0.110 ns (sign-off); +2.637 ns fast; hold +1.051 ns slow, +0.395 ns fast | `flow/slack.tcl` `reset_clear` |
| reset assertion paths (clear arcs), shift | 0 | not timed | setup +0.107 ns slow, +1.936 ns fast (shift has no hold from the reset ports) | not timed | setup +0.140 ns slow, +1.936 ns fast | `flow/slack.tcl` `reset_clear` |
| slew, capacitance, fanout | Liberty and SDC limits | met | met | met | met | `signoff` electrical |
| clock-pin slew at typical | at most 150 ps | 131.9 ps | 136.8 ps | 138.1 ps | 135.8 ps | `signoff` clocks |
| port registers' clock from their mean | at most 0.5 ns at slow | met | 0.141 ns | met | 0.142 ns | `signoff` clocks |
| router DRC, kit DRC main rules, LVS, antenna | 0, 0, clean, 0 | pass | pass | pass | pass | `signoff` routing, drc, lvs, antenna |
| IR drop | at most 3% | 0.113% | 0.083% | 0.117% | 0.085% | `signoff` ir |
| final netlist against the RTL | every register and macro input | proved (6 of 6) | proved (6 of 6) | proved (6 of 6) | proved (6 of 6) | `signoff` rtl |
| `core_clk` mean insertion at slow | aim at most 2.5 ns | 2.417 ns | 2.769 ns (aim missed) | same tree | same tree | `flow/measure.tcl` |
| `core_clk` spread at slow | aim at most 0.30 ns | 0.612 ns (aim missed) | 0.344 ns (aim missed) | 0.603 ns (aim missed) | 0.356 ns (aim missed) | `flow/measure.tcl` |
| `axi_clk` mean against `core_clk` | within 0.15 ns | +0.033 ns | -0.010 ns | +0.014 ns | -0.005 ns | `flow/measure.tcl` |
| macro clock lead at slow | 0.3 to 0.9 ns | 0.543 to 0.809 ns | 0.618 to 0.785 ns | 0.524 to 0.804 ns | 0.629 to 0.786 ns | `flow/measure.tcl` |
| kit's antenna deck, stricter copy | 0 markers | 0; stricter 0 (r25) | 0; stricter 26 markers on the gates of 3 nets, summed ratio 200.36 to 200.64 against 200 (r28) | 0; stricter 12 markers on 1 gate (r25) | 0; stricter the base's 26 markers, same places and ratios (r31) | `make antenna-deck` |
| kit's extra DRC groups | 0 markers | finished groups 0; front end and LU.c not finished (r25) | not run | not started (r25) | not run | `signoff/bfi_decks.toml` |
| ECO size | 3% of the base's placed cells (goal) | | | 125 of 2,154 | 153 of 2,170 | `signoff` goals |
| mutants | 85% of 30, 70% of 20 | 90%, 95% | 90%, 95% (survivors 10, 20, 28, 107; run r27) | same RTL | same RTL | `signoff` mutants |
| reset structure, scan shift | own checks | pass (6,320 flops), 8 chains | pass (6,318 flops), 8 chains | pass, frozen pass | pass, frozen pass | `scripts/check_resets.py`, tests/scan |

Each figure names its run; `signoff` rows come from the whole `--record` run of each revision, the own checks from the same databases with sign-off's parasitics. runs/signoff.csv holds the figures of run r32's `--record` runs, which equal run r29's for the base and run r31's for `eco118`.
Release 1.0's figures are in the README of commit b17e5a5; runs r10 and r11 are its records.
Runs of this release: r26 (a first layout of the 1.2 base, SIGNOFF FAIL on hold and one port register's clock), r27 (testbench, coverage and mutants of the new RTL, and the runs that fail on release 1.1's RTL), r28 (the base rounds again in r26's clone, with the cause of r26's misses; its `eco118` rounds found the RSZ-0074 stop), r29 (a clean `make signoff` whose `eco118` missed five reset assertion paths), r30 (`eco118` again with its rounds' loading mended, in run r28's clone; one miss), r31 (`eco118` with a third round, in the same clone) and r32 (the clean `make signoff` of the release).

## Sample rate

The cycle count is the same in both revisions (22,843 cycles a block in the testbench's workload run; the specification's bound is 24,000).
A block takes 192 new samples on each element.

| revision | `core_clk` | front end | at 24,000 cycles | at 22,843 cycles |
|---|---|---|---|---|
| base | 8.771 ns (114.01 MHz) | 900 kS/s | 912 kS/s | 958 kS/s |
| `eco118` | 8.474 ns (118.01 MHz) | 930 kS/s | 944 kS/s | 992 kS/s |

## Closed and open

What releases 1.0 and 1.1 closed is listed in the README of commit fae0b70 (1.0) and of commit b17e5a5 (1.1), and in their release records.

Closed in release 1.2:
- a coefficient access near a set swap no longer loses words: the writer swaps sets on time and the engine's start waits for the access (`start_pending_q`); `coef_swap` covers an access 4 cycles before to 2 after a block's last word at one word a cycle and one behind a waiting block, and fails on release 1.1's RTL (run r27);
- an overrun or tag error of a word taken up to edge 1 of a core reset sets its bit, and a core reset alone sets none: the event toggles take the AXI reset; `core_reset` covers edges -2 to 2 in both `axi_clk` phases and fails on release 1.1's RTL (run r27); `scripts/check_resets.py` allows exactly those two toggles on the AXI synchronizer and fails on a bad netlist that puts them on the core reset;
- the reset assertion paths are timed in both modes at both corners in both revisions (the clear arcs on in the mode constraints, from the tree stage on in the flow), with their worst slack in the table above (`signoff` slack, `flow/slack.tcl` `reset_clear`); both revisions meet them; the own slack report stops when no such path is found;
- the base's hold at scan inputs and its port registers' clock skew (run r26): the base rounds split clock nets over the fanout limit right after halving clock gates (`flow/lib/clock_fanout.tcl`), where r26's third round had hung buffer copies on the skew repair's delay cells; hold +0.028 ns, port skew 0.141 ns, spread 0.962 down to 0.344 ns (run r29);
- the second `eco118` round no longer stops with RSZ-0074: the rounds buffer only where sizing leaves a setup miss;
- the `eco118` rounds read the extraction before the constraints, so that their port budgets refer to the same register clock pin as sign-off's, and load each database without the SDC that the round before wrote, over which the flow's constraints timed no path through the clear arcs of `beam_data`'s registers: those paths meet in `eco118` (+0.111 ns at slow, run r30; -0.151 ns in run r29);
- `eco118`'s last setup miss (-0.043 ns at slow on a reset assertion path to `u_spectra_b3`, run r30): a third round reads the second round's extraction and repairs what that round's rerouting moved; whole sign-off and `--release` pass (+0.009 ns, runs r31 and r32);
- `flow/slack.tcl` and `flow/paths.tcl` read the extraction before the constraints, as sign-off and the rounds do, so that their port paths are sign-off's (run r31: +2.637 ns at `beam_data[5]` at fast in both);
- `make signoff` builds and judges `eco118` even when the base fails, prints each revision's verdict and returns a failure if either fails;
- the specification's statements on within mode's coefficient halves and on register writes behind a coefficient read, and the rules at the ports that verification needs (interface, Element stream, AXI4-Lite slave, registers, Resets, Where requests meet); the measured block cycles of both unit counts and the bound of a one-unit build, which the engine's unit bench now checks (48,000 cycles);
- the README no longer calls release 1.1 signed off.

Open:
- the `core_clk` spread aim of 0.30 ns: 0.344 ns on the 1.2 base (run r29; 0.612 ns on 1.1) and 0.356 ns on its `eco118` (run r31), which fails the own clock measurement and so `make signoff`; the mean insertion aim of 2.5 ns (2.769 ns, run r29), which the measurement does not judge; listed in signoff/pending;
- the tree power aim of 12 mW: 18.964 mW on the 1.2 base (run r29) and 19.637 mW on its `eco118` (run r31), best 16.678 mW (run r18); listed in signoff/pending;
- the stricter copy of the kit's antenna deck flags the gates of three nets on the 1.2 base and the same on its `eco118` (run r31), each summing 200.36 to 200.64 against 200 over Metal1 to the layer where the driver joins (26 markers in 5 rules, the same gates on each layer); the kit's deck and sign-off's antenna check pass (run r28);
- the kit's extra DRC groups were not run on release 1.2; on release 1.1 they were not finished on the base and not started on `eco118` (run r25);
- the density rules fail on the block alone (no fill; the SoC top fills, doc/integration.rst, Fill);
- sign-off's `[[macro]]` reads the kit's SRAM LEF, so its own antenna check does not count the SRAM's metal; the flow's check does, and the stricter deck is the evidence.

Known weaknesses:
- Paths through clear arcs to registers of the same reset have two cycles. The reasoning (each such register is held cleared at the edge after the launch) is written in the constraints and the plan and rests on `scripts/check_resets.py`; no testbench assertion checks it.
- The interface rule that an event sets its bit at the first `axi_clk` edge at least six `core_clk` cycles after its word is not checked by a run; the bench reads `STATUS` later.
- The sign-off admits 12 bench runs, so the two new cases extend `coef_swap` and `core_reset` rather than running on their own.
- The skew repair (`flow/lib/clock_balance.tcl`) times its own edits without extracted wires, since the nets that it changes lose their parasitics: its estimate is low (0.286 ns against 0.344 ns extracted in the second round of run r28), and each round's delay cells move the whole tree later.
- The last `eco118` round routes after its timing repair, and nothing times the routed result before sign-off: run r31's third round read +0.110 ns as its worst before routing, and sign-off reads +0.009 ns on a reset assertion path to `u_spectra_b2`; the margin is thin, and a round that times its routed result (with an extraction of its own) would show it.
- The `eco118` rounds leave a setup miss that sizing cannot mend to buffering, which stops on a net whose stored global-route guides no longer reach all its pins (RSZ-0074); why the guides of the net behind `beam_ready`'s input buffer are incomplete after the first round was not read further.
- The tree stage's gate copies (`flow/bfi/gate_clones.tcl`) make their copies with their own nine lines rather than `::copy_gate`.
- The own slack script counts a gate's enable as registered only when a flop drives it directly, and every gate is judged by its slack.
- `scripts/antenna_match.py` does not allow for the scaled SRAM gate areas of the flow's LEF copy when it matches a deck's report with the router's figures.
- The own slack script reads less `core_clk` setup at slow than sign-off on paths from `beam_ready` (run r10: 0.069 ns), since plain OpenSTA gives the port-referenced input path no reconvergence credit.
- Four mutants survive (10, 20, 28 in the draw over all modules, 107 in control): a butterfly clock gate's test enable held high changes power only; 20 writes 0 to `bfi_coef_fetch`'s `ok_q` in the idle state, where it is 0 already; 28 and 107 change scheduler registers that already hold the mutant's value (run r27).
- The bench no longer judges `scan_out`, which the specification holds low only until scan insertion; on the final netlist it carries each chain's last flop.
- The butterfly and the matched filter each carry their own copy of the arithmetic functions; a shared package would hold them once.
- The 5-bit exponent is not checked in the RTL; the reference model checks that it stays below 25.
- The cell count is about twice the plan's estimate of about 31,000; doc/plan.rst (Size) gives the measured size of each unit.

## Scripts outside the build

These stay in the tree but are not part of `make signoff` or CI; each ran on the database of its run, at the commit named.

| script | what it does | commit, run |
|---|---|---|
| `flow/tree_trial.mk`, `flow/bfi/trial_tree_a.mk`, `flow/bfi/trial_tree_b.mk` | clock tree trials in flow variants of their own | d63ab78, run r12 |
| `flow/bfi/trial_tree_c2.mk`, `flow/bfi/tree_copy_cts.tcl` | tree trial c2 | 12155a8, run r12 |
| `flow/bfi/tree_eco.tcl` (`make -C flow tree-eco`) | tree ECO on a copy of the routed base | d63ab78, run r12 |
| `flow/macro_diode.mk`, `flow/bfi/macro_diode_eco.tcl` | a diode beside each listed SRAM input on a copy of a routed database | b614d07, run r15 |

## Building and testing

Tools: the `signoff` command (the project's sign-off), Verilator, Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with NumPy, and pytest.

```
make test                # the CI command: model, unit benches, testbench, coverage, mutants, flow to global placement and its checks
make -C flow place       # synthesis, floorplan and global placement into build/flow
make -C flow check       # post-placement checks of constraints, macros, supplies, floorplan and scan plan
make signoff             # both revisions from a clean checkout: the base to GDS, its repair rounds and whole sign-off, then the eco118 rounds and theirs, with the own checks of each; eco118 is built and judged even when the base fails, and the status is non-zero if either fails
make views               # hand-off views of the base; make views-eco118 for eco118
make same-build OTHER=DIR   # whether another build folder holds the same final databases and GDS (dates aside)
make -C flow paths       # worst-path excerpts of the final base with sign-off's parasitics
signoff run signoff/bfi_decks.toml --only drc   # the kit's extra DRC rules and density rules on the base GDS (-D variant=eco118 for eco118)
make antenna-deck        # the kit's antenna deck on the base GDS (ANTENNA_VARIANT=eco118; ANTENNA_STRICT=1 for the stricter copy)
make -C flow -f power.mk power-table   # power by group and unit of the final base (POWER_VARIANT=eco118)
python3 model/schedule.py
signoff run signoff/bfi.toml --only lock,design,bench
```

`.ci/run` installs the Python packages and calls `make test`.
Runs are recorded in [runs/runs.rst](runs/runs.rst), one record each.
