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
| 1.2 | 7979b51 | **not signed off**: whole run SIGNOFF PASS in a clean checkout (run r29) and `--release` SIGNOFF PASS on the same database (run r28), but the own clock measurement fails the spread aim (0.344 ns against 0.30) and two plan aims stay pending | **not signed off**: whole run SIGNOFF FAIL (run r30, commit 483dd7a, merged into main as 4183a97): setup at slow misses by 0.043 ns on one reset assertion path to a macro pin; in the clean checkout (run r29, commit 7979b51) it missed five such paths by up to 0.151 ns | runs/release_1.2.rst |

Release 1.2 mends two input-path defects of release 1.1 and times the reset assertion.
A coefficient access that held a set swap turned up to three words after a block's last word into overruns; the writer now swaps sets on time and only the engine's start waits for the access.
An overrun or tag error of a word taken up to edge 1 of a core reset never reached `STATUS`; the event toggles are now cleared by the AXI reset, with the bits that they set.
The paths from each reset synchronizer through the flops' clear arcs are timed in both modes: one cycle to macro pins, ports, the other domain's registers and the event toggles, two cycles to registers that the same reset clears (doc/plan.rst, Resets).
`make signoff` builds and judges `eco118` even when the base fails a check, and returns a failure if either does.
Release 1.1 stays buildable from commit 98c1259 and release 1.0 from 1c8e242.

## Status

Nothing on main is signed off.
The design counts as signed off only when `make signoff` from a clean checkout gives SIGNOFF PASS at every level with the own scripts passing, and while any row stays in signoff/pending it is not.
Three rows stay: the plan's `core_clk` spread aim, which the own clock measurement judges and fails (0.344 ns against 0.30 ns), the plan's clock tree power aim (18.964 mW against 12 mW), and one setup miss of `eco118` (below).

The figures for release 1.2 come from run r29: `make signoff` in a clean clone of commit c934268 with an empty environment and HOME, started at 05:12 on an empty build folder.
Its base ran in one piece: whole run SIGNOFF PASS (28 checks), own checks pass but for the clock measurement, which fails on the spread aim, so the base's part of `make signoff` ends with a failure.
Its `eco118` part was stopped at 07:59 in the first round: run r28, the same flow 50 minutes ahead in another clone, had shown that the second `eco118` round stops with RSZ-0074 in its buffer step.
Commit e70fefd mends that, and `make signoff-eco118` ran in the same clone at e70fefd: its whole run failed setup at slow on clear-arc paths to `beam_data` (-0.148 ns at `beam_data[32]`), which the rounds had read as met, since they set the port budgets before loading the extraction and so referred them to a register clock pin 0.148 ns later than sign-off's.
Commit 7979b51 mends that, and `make signoff-eco118` ran again in the same clone from 09:00: its whole run was killed by the kernel for memory at 10:10, beside its own `--release` run and another flow run on this machine, after 14 checks had ended (slack failed, the other 13 passed); the `--release` run on the same database ended SIGNOFF FAIL with 28 checks passed and two failed: slack, on setup at slow alone, and record, since runs/signoff.csv still holds release 1.1's `eco118` figures.
The five failing paths run from `u_core_reset_sync.stage[2]` through the reset tree and a clear arc to `beam_data[32]`, `[15]`, `[10]`, `[5]` (worst -0.151 ns) and to a data pin of `u_spectra_b3` (-0.043 ns); the base meets the same paths by 0.145 ns at 8.771 ns.
The rounds do not repair them because their timing never finds them: they read the SDC that the round before wrote and then source the flow's constraints over it, and with both loaded no path runs through those clear arcs (a session on the same database and extraction reads -0.152 ns at `beam_data[32]` with the flow's constraints alone, and none with both).
Commit 483dd7a loads each round's database without the written SDC, and run r30 made `eco118` again with it, in run r28's clone (whose base is run r29's byte for byte), with `make signoff-eco118` from 10:07: the paths to `beam_data` now meet (+0.111 ns at slow), and its whole run ended SIGNOFF FAIL with 28 checks passed and slack failed on one path alone: from `u_core_reset_sync.stage[2]` through the clear arc of `u_input_writer.fill_set` and its buffer tree to `u_spectra_b3`'s `A_DIN[3]`, -0.043 ns at slow, the same as in run r29.
That miss stands in signoff/pending, and `eco118` of release 1.2 is not released; run r30's `--release` run on the same database ended SIGNOFF FAIL with 29 checks passed and slack failed on the same path.
Run r28's base databases and GDS are those of run r29, byte for byte and record for record (`make same-build`); the base's `--release` run (SIGNOFF PASS, 29 checks) ran on run r28's.

RTL changes since release 1.1: `bfi_scheduler` holds the engine's start (`start_pending_q`), not the set swap, while a coefficient access finishes; `bfi_input_writer`'s event toggles take the AXI reset (`event_rst_n`); `bfi_axi_regs` takes every toggle change. The testbench's `coef_swap` and `core_reset` runs go on with both cases and fail on release 1.1's RTL (run r27).

| target | required | 1.1 base, r22 | 1.2 base, r29 | 1.1 `eco118`, r23 | 1.2 `eco118`, r30 | source |
|---|---|---|---|---|---|---|
| block cycles, set swap to last beat | at most 24,000 | 22,843 | 22,843 | same RTL | same RTL | testbench `+test=workload` |
| power, workload, typical | at most 62.0 mW base, 64.2 mW `eco118` (goals) | 59.041 mW | 60.843 mW | 61.141 mW | 63.014 mW | `signoff` power |
| clock tree cells' power | aim at most 12 mW | 17.065 mW | 18.964 mW (aim missed) | 17.679 mW | not run | `make -C flow -f power.mk power-table` |
| placed cells (fill and macros aside) | | 71,804 | 72,342 | 71,904 | 72,393 | 72,395
| die | at most 4,971,000 um2 (goal) | 4,970,623 um2 | same outline | same | same | `signoff` goals |
| setup WNS, func, slow | 0 | +0.074 ns | +0.092 ns | +0.146 ns | **-0.043 ns** (one reset assertion path to `u_spectra_b3`) | `signoff` slack |
| hold WNS, func | 0 | +0.009 ns (fast) | +0.028 ns (fast) | +0.046 ns (fast) | +0.052 ns | `signoff` slack |
| reset assertion paths (clear arcs), func | 0 | not timed | setup +0.092 ns slow, +2.935 ns fast; hold +1.051 ns slow, +0.395 ns fast | not timed | setup **-0.043 ns** slow at `u_spectra_b3` `A_DIN[3]`, outputs +0.111 ns (sign-off); +2.720 ns fast; hold +1.051 ns slow, +0.395 ns fast | `flow/slack.tcl` `reset_clear` |
| reset assertion paths (clear arcs), shift | 0 | not timed | setup +0.107 ns slow, +1.936 ns fast (shift has no hold from the reset ports) | not timed | setup +0.139 ns slow, +1.936 ns fast | `flow/slack.tcl` `reset_clear` |
| slew, capacitance, fanout | Liberty and SDC limits | met | met | met | met | `signoff` electrical |
| clock-pin slew at typical | at most 150 ps | 131.9 ps | 136.8 ps | 138.1 ps | 136.8 ps | `signoff` clocks |
| port registers' clock from their mean | at most 0.5 ns at slow | met | 0.141 ns | met | 0.144 ns | `signoff` clocks |
| router DRC, kit DRC main rules, LVS, antenna | 0, 0, clean, 0 | pass | pass | pass | pass | `signoff` routing, drc, lvs, antenna |
| IR drop | at most 3% | 0.113% | 0.083% | 0.117% | 0.085% | `signoff` ir |
| final netlist against the RTL | every register and macro input | proved (6 of 6) | proved (6 of 6) | proved (6 of 6) | proved (6 of 6) | `signoff` rtl |
| `core_clk` mean insertion at slow | aim at most 2.5 ns | 2.417 ns | 2.769 ns (aim missed) | same tree | same tree | `flow/measure.tcl` |
| `core_clk` spread at slow | aim at most 0.30 ns | 0.612 ns (aim missed) | 0.344 ns (aim missed) | 0.603 ns (aim missed) | 0.357 ns (aim missed) | `flow/measure.tcl` |
| `axi_clk` mean against `core_clk` | within 0.15 ns | +0.033 ns | -0.010 ns | +0.014 ns | -0.006 ns | `flow/measure.tcl` |
| macro clock lead at slow | 0.3 to 0.9 ns | 0.543 to 0.809 ns | 0.618 to 0.785 ns | 0.524 to 0.804 ns | same tree | `flow/measure.tcl` |
| kit's antenna deck, stricter copy | 0 markers | 0; stricter 0 (r25) | 0; stricter 26 markers on the gates of 3 nets, summed ratio 200.36 to 200.64 against 200 (r28) | 0; stricter 12 markers on 1 gate (r25) | not finished | `make antenna-deck` |
| kit's extra DRC groups | 0 markers | finished groups 0; front end and LU.c not finished (r25) | not run | not started (r25) | not run | `signoff/bfi_decks.toml` |
| ECO size | 3% of the base's placed cells (goal) | | | 125 of 2,154 | 135 of 2,170 | 146 of 2,170
| mutants | 85% of 30, 70% of 20 | 90%, 95% | 90%, 95% (survivors 10, 20, 28, 107; run r27) | same RTL | same RTL | `signoff` mutants |
| reset structure, scan shift | own checks | pass (6,320 flops), 8 chains | pass (6,318 flops), 8 chains | pass, frozen pass | pass, frozen pass | `scripts/check_resets.py`, tests/scan |

Each figure names its run; `signoff` rows come from the whole `--record` run of each revision, the own checks from the same databases with sign-off's parasitics. runs/signoff.csv holds run r29's figures for the base and run r30's for `eco118` (their `--record` runs).
Release 1.0's figures are in the README of commit b17e5a5; runs r10 and r11 are its records.
Runs of this release: r26 (a first layout of the 1.2 base, SIGNOFF FAIL on hold and one port register's clock), r27 (testbench, coverage and mutants of the new RTL, and the runs that fail on release 1.1's RTL), r28 (the base rounds again in r26's clone, with the cause of r26's misses; its `eco118` rounds found the RSZ-0074 stop) r29 (the clean `make signoff`) and r30 (`eco118` again with its rounds' loading mended, in run r28's clone).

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
- the reset assertion paths are timed in both modes at both corners in both revisions (the clear arcs on in the mode constraints, from the tree stage on in the flow), with their worst slack in the table above (`signoff` slack, `flow/slack.tcl` `reset_clear`); the base meets them, `eco118` does not (Open); the own slack report stops when no such path is found;
- the base's hold at scan inputs and its port registers' clock skew (run r26): the base rounds split clock nets over the fanout limit right after halving clock gates (`flow/lib/clock_fanout.tcl`), where r26's third round had hung buffer copies on the skew repair's delay cells; hold +0.028 ns, port skew 0.141 ns, spread 0.962 down to 0.344 ns (run r29);
- the second `eco118` round no longer stops with RSZ-0074: the rounds buffer only where sizing leaves a setup miss;
- the `eco118` rounds read the extraction before the constraints, so that their port budgets refer to the same register clock pin as sign-off's, and load each database without the SDC that the round before wrote, over which the flow's constraints timed no path through the clear arcs of `beam_data`'s registers: those paths meet in `eco118` (+0.111 ns at slow, run r30; -0.151 ns in run r29);
- `make signoff` builds and judges `eco118` even when the base fails, prints each revision's verdict and returns a failure if either fails;
- the specification's statements on within mode's coefficient halves and on register writes behind a coefficient read, and the rules at the ports that verification needs (interface, Element stream, AXI4-Lite slave, registers, Resets, Where requests meet); the measured block cycles of both unit counts and the bound of a one-unit build, which the engine's unit bench now checks (48,000 cycles);
- the README no longer calls release 1.1 signed off.

Open:
- the `core_clk` spread aim of 0.30 ns: 0.344 ns on the 1.2 base (run r29; 0.612 ns on 1.1), which fails the own clock measurement and so `make signoff`; the mean insertion aim of 2.5 ns (2.769 ns, run r29), which the measurement does not judge; listed in signoff/pending;
- the tree power aim of 12 mW: 18.964 mW on the 1.2 base (run r29), best 16.678 mW (run r18); listed in signoff/pending;
- `eco118` of release 1.2 misses setup at slow by 0.043 ns on one reset assertion path, through the clear arc of `u_input_writer.fill_set` and its buffer tree (buf_1 cells) to `u_spectra_b3`'s `A_DIN[3]` (runs r29 and r30 alike); listed in signoff/pending; after the first round the path read +0.102 ns with that round's extraction; the second round's reroute (14 nets, then 22 antenna diodes) left the macro's clock 0.10 ns earlier and the data 0.04 ns later, and nothing times the result before sign-off (probe sessions on both rounds' databases); no tree power table, antenna decks or hand-off views are released for it;
- the stricter copy of the kit's antenna deck flags the gates of three nets on the 1.2 base, each summing 200.36 to 200.64 against 200 over Metal1 to the layer where the driver joins (26 markers in 5 rules, the same gates on each layer); the kit's deck and sign-off's antenna check pass (run r28);
- the kit's extra DRC groups were not run on release 1.2; on release 1.1 they were not finished on the base and not started on `eco118` (run r25);
- the density rules fail on the block alone (no fill; the SoC top fills, doc/integration.rst, Fill);
- sign-off's `[[macro]]` reads the kit's SRAM LEF, so its own antenna check does not count the SRAM's metal; the flow's check does, and the stricter deck is the evidence.

Known weaknesses:
- Paths through clear arcs to registers of the same reset have two cycles. The reasoning (each such register is held cleared at the edge after the launch) is written in the constraints and the plan and rests on `scripts/check_resets.py`; no testbench assertion checks it.
- The interface rule that an event sets its bit at the first `axi_clk` edge at least six `core_clk` cycles after its word is not checked by a run; the bench reads `STATUS` later.
- The sign-off admits 12 bench runs, so the two new cases extend `coef_swap` and `core_reset` rather than running on their own.
- The skew repair (`flow/lib/clock_balance.tcl`) times its own edits without extracted wires, since the nets that it changes lose their parasitics: its estimate is low (0.286 ns against 0.344 ns extracted in the second round of run r28), and each round's delay cells move the whole tree later.
- The last `eco118` round adds antenna diodes and routes after its timing repair, and nothing times the result before sign-off (run r30: one path from +0.102 to -0.043 ns).
- The `eco118` rounds leave a setup miss that sizing cannot mend to buffering, which stops on a net whose stored global-route guides no longer reach all its pins (RSZ-0074); why the guides of the net behind `beam_ready`'s input buffer are incomplete after the first round was not read further.
- `flow/slack.tcl` and `flow/paths.tcl` read the constraints before the extraction, so their port budgets refer to the register clock pin nearest the mean arrival without extracted wires, which can differ from sign-off's by about 0.15 ns (as the `eco118` rounds did before commit 7979b51); on `eco118` the script reads no miss on the paths to `beam_data` that sign-off read at -0.151 ns in run r29; their figures on paths to and from ports are therefore not sign-off's, whose port paths the table gives.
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
