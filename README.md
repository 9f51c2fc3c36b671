# Camas-BFI beam interleaver

`bfi` is the dual-frequency beam interleaver of a forward-looking sonar processor, one flat block on IHP SG13G2 with ten 512x64 SRAM macros.
It forms 256-sample overlap-save blocks from a 16-element stream, runs range FFTs, the matched filter of both bands, spatial FFTs and inverse range FFTs in place in two sets of spectra banks, and sends 16 beams of 96 range samples per band to image formation.
Two revisions ship: the base at 114 MHz, and `eco118` at 118 MHz, made from the routed base database by timing ECO rounds with no RTL change.

![bfi after routing, run r26 (base of release 1.2): macros tan with their pin edges green, standard cells grey](runs/bfi_final.png)

The specification is [doc/plan.rst](doc/plan.rst) with the interface in [doc/interface.rst](doc/interface.rst), the integration notes are in [doc/integration.rst](doc/integration.rst), and the review findings and their tests are in [doc/design_review.rst](doc/design_review.rst).

## Releases

| release | commit it builds from | base (8.771 ns) | `eco118` (8.474 ns) | record |
|---|---|---|---|---|
| 1.0 | 1c8e242 | signed off: whole run r10; `make signoff` from a clean checkout passed (run r14) with nothing pending | signed off: whole run r11 and the same clean run | runs/release_1.0.rst |
| 1.1 | 98c1259 | not signed off: whole run r22 and `--release` SIGNOFF PASS, but the own clock measurement fails the spread aim and two rows stayed pending | not signed off: whole run r23 and `--release` SIGNOFF PASS, but the clean `make signoff` of run r24 stopped after the base, so `eco118` never ran from a clean checkout | runs/release_1.1.rst |
| 1.2 | not released | laid out again (run r26), **not signed off**: whole run and `--release` SIGNOFF FAIL on hold (6 scan inputs) and on one port register's clock skew | **not built** | runs/r26_release_1.2.rst |

Work towards release 1.2 mends two input-path defects of release 1.1 and times the reset assertion.
A coefficient access that held a set swap turned up to three words after a block's last word into overruns; the writer now swaps sets on time and only the engine's start waits for the access.
An overrun or tag error of a word taken up to edge 1 of a core reset never reached `STATUS`; the event toggles are now cleared by the AXI reset, with the bits that they set.
The paths from each reset synchronizer through the flops' clear arcs are timed in both modes: one cycle to macro pins, ports, the other domain's registers and the event toggles, two cycles to registers that the same reset clears (doc/plan.rst, Resets).
`make signoff` builds and judges `eco118` even when the base fails a check, and returns a failure if either does.
Release 1.1 stays buildable from commit 98c1259 and release 1.0 from 1c8e242.

## Status

Nothing on main is signed off.
The design counts as signed off only when `make signoff` from a clean checkout gives SIGNOFF PASS at every level with the own scripts passing, and while any row stays in signoff/pending it is not.
The figures below for release 1.2 come from run r26, `make signoff` in a clean clone of commit c64be92, moved to c5fc342 after its first round stopped on a port net (the base stages to GDS were kept, so the run did not start from an empty folder). It was stopped at 04:40 to land, after the base's whole sign-off and own checks, before the `eco118` rounds: for the base its verdict is FAIL (whole run SIGNOFF FAIL, own clock measurement FAIL); `eco118` has no verdict.

Base of release 1.2 (run r26): `signoff run signoff/bfi.toml --record` ended **SIGNOFF FAIL** with 26 checks passed and two failed: hold, where six scan inputs (`u_input_writer.buffer_head[57]/SCD` the worst) miss by up to 0.159 ns at slow in func and shift, and `clocks`, where `u_spectra_a0.dout_q[0]`'s clock pin lies 0.681 ns from the port registers' mean (at most 0.5). `--release` on the same database: SIGNOFF FAIL (27 passed, the same two failed). Power 60.848 mW against the goal of 62.0 mW; setup +0.006 ns. Both misses stand in signoff/pending with their cause.

RTL changes since release 1.1: `bfi_scheduler` holds the engine's start (`start_pending_q`), not the set swap, while a coefficient access finishes; `bfi_input_writer`'s event toggles take the AXI reset (`event_rst_n`); `bfi_axi_regs` takes every toggle change. The testbench's `coef_swap` and `core_reset` runs go on with both cases and fail on release 1.1's RTL (run r27).

| target | required | 1.1 base, r22 | 1.2 base, r26 | 1.1 `eco118`, r23 | source |
|---|---|---|---|---|---|
| block cycles, set swap to last beat | at most 24,000 | 22,843 | 22,843 | same RTL | testbench `+test=workload` |
| power, workload, typical | at most 62.0 mW base, 64.2 mW `eco118` (goals) | 59.041 mW | 60.848 mW | 61.141 mW | `signoff` power |
| clock tree cells' power | aim at most 12 mW | 17.065 mW | 18.959 mW (aim missed) | 17.679 mW | `make -C flow -f power.mk power-table` |
| placed cells (fill and macros aside) | | 71,804 | 72,370 | 71,904 | power table, less the 10 macros |
| die | at most 4,971,000 um2 (goal) | 4,970,623 um2 | same outline | same | `signoff` goals |
| setup WNS, func, slow | 0 | +0.074 ns | +0.006 ns | +0.146 ns | `signoff` slack |
| hold WNS, func | 0 | +0.009 ns (fast) | **-0.159 ns** (slow; 6 scan inputs) | +0.046 ns (fast) | `signoff` slack |
| reset assertion paths (clear arcs), func | 0 | not timed | setup +0.100 ns slow, +2.901 ns fast; hold +1.050 ns slow, +0.395 ns fast; at 8.474 ns -0.197 ns slow (before any `eco118` round) | not timed | `flow/slack.tcl` `reset_clear` |
| reset assertion paths (clear arcs), shift | 0 | not timed | setup +0.127 ns slow, +1.934 ns fast (shift has no hold from the reset ports) | not timed | `flow/slack.tcl` `reset_clear` |
| slew, capacitance, fanout | Liberty and SDC limits | met | met | met | `signoff` electrical |
| clock-pin slew at typical | at most 150 ps | 131.9 ps | 135.8 ps | 138.1 ps | `signoff` clocks |
| port registers' clock within the mean's limit | 0.5 ns at slow | met | **0.681 ns** (`u_spectra_a0.dout_q[0]`) | met | `signoff` clocks |
| router DRC, kit DRC main rules, LVS, antenna | 0, 0, clean, 0 | pass | pass | pass | `signoff` routing, drc, lvs, antenna |
| IR drop | at most 3% | 0.113% | 0.084% | 0.117% | `signoff` ir |
| final netlist against the RTL | every register and macro input | proved (6 of 6) | proved (6 of 6) | proved (6 of 6) | `signoff` rtl |
| `core_clk` mean insertion at slow | aim at most 2.5 ns | 2.417 ns | 2.773 ns (aim missed) | same tree | `flow/measure.tcl` |
| `core_clk` spread at slow | aim at most 0.30 ns | 0.612 ns (aim missed) | 0.962 ns (aim missed) | 0.603 ns (aim missed) | `flow/measure.tcl` |
| `axi_clk` mean against `core_clk` | within 0.15 ns | +0.033 ns | -0.011 ns | +0.014 ns | `flow/measure.tcl` |
| macro clock lead at slow | 0.3 to 0.9 ns | 0.543 to 0.809 ns | 0.616 to 0.855 ns | 0.524 to 0.804 ns | `flow/measure.tcl` |
| kit's antenna deck, stricter copy | 0 markers | 0; stricter 0 (r25) | not run | 0; stricter 12 markers on 1 gate (r25) | `make antenna-deck` |
| kit's extra DRC groups | 0 markers | finished groups 0; front end and LU.c not finished (r25) | not run | not started (r25) | `signoff/bfi_decks.toml` |
| ECO size | 3% of the base's placed cells (goal) | | | 125 of 2,154 | `signoff` frozen |
| mutants | 85% of 30, 70% of 20 | 90%, 95% | 90%, 95% (survivors 10, 20, 28, 107; run r27) | same RTL | `signoff` mutants |
| reset structure, scan shift | own checks | pass (6,320 flops), 8 chains | pass (6,318 flops), 8 chains | pass, frozen pass | `scripts/check_resets.py`, tests/scan |

Each figure names its run; `signoff` rows come from the whole `--record` run of each revision, the own checks from the same databases with sign-off's parasitics. runs/signoff.csv holds run r26's figures for the base and run r23's for `eco118`.
Release 1.0's figures are in the README of commit b17e5a5; runs r10 and r11 are its records.
Runs of this work: r26 (the base of release 1.2, with two earlier starts that were stopped at placement and at the tree stage and whose findings are in the constraints and the flow), r27 (testbench, coverage and mutants of the new RTL, and the runs that fail on release 1.1's RTL).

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
- the reset assertion paths are timed in both modes at both corners (the clear arcs on in the mode constraints, from the tree stage on in the flow), with their worst slack in the table above (`flow/slack.tcl`, `reset_clear`), and the own slack report stops when no such path is found;
- `make signoff` builds and judges `eco118` even when the base fails, prints each revision's verdict and returns a failure if either fails;
- the specification's statements on within mode's coefficient halves and on register writes behind a coefficient read, and the rules at the ports that verification needs (interface, Element stream, AXI4-Lite slave, registers, Resets, Where requests meet); the measured block cycles of both unit counts and the bound of a one-unit build, which the engine's unit bench now checks (48,000 cycles);
- the README no longer calls release 1.1 signed off.

Open:
- the base of release 1.2 fails sign-off on hold (six scan inputs, -0.159 ns at slow, the third round repairs no timing after the last hold repair) and on one port register's clock (0.681 ns from the mean, behind the skew repair's delay cells); listed in signoff/pending (run r26);
- `eco118` of release 1.2 was not built: the clean run was stopped to land before its rounds, so neither its whole run, its `--release` run nor a clean `make signoff` verdict for it exists, and the ECO size goal still counts release 1.1's 71,804 cells;
- the `core_clk` spread aim of 0.30 ns (0.962 ns on the 1.2 base, run r26; 0.612 ns on 1.1) and the mean insertion aim of 2.5 ns (2.773 ns, run r26): the skew repair added 608 and 289 delay cells in the two rounds (277 and 80 in run r22); listed in signoff/pending;
- the tree power aim of 12 mW: 18.959 mW on the 1.2 base (run r26), best 16.678 mW (run r18); listed in signoff/pending;
- no hand-off views, antenna decks or extra DRC groups of the 1.2 base; the 1.1 revisions' views stand (runs/release_1.1.rst);
- on release 1.1: the kit's extra DRC groups not finished on the base and not started on `eco118`, and the stricter antenna copy's one standard-cell gate on `eco118` (run r25);
- the density rules fail on the block alone (no fill; the SoC top fills, doc/integration.rst, Fill);
- sign-off's `[[macro]]` reads the kit's SRAM LEF, so its own antenna check does not count the SRAM's metal; the flow's check does, and the stricter deck is the evidence.

Known weaknesses:
- Paths through clear arcs to registers of the same reset have two cycles. The reasoning (each such register is held cleared at the edge after the launch) is written in the constraints and the plan and rests on `scripts/check_resets.py`; no testbench assertion checks it.
- The interface rule that an event sets its bit at the first `axi_clk` edge at least six `core_clk` cycles after its word is not checked by a run; the bench reads `STATUS` later.
- The sign-off admits 12 bench runs, so the two new cases extend `coef_swap` and `core_reset` rather than running on their own.
- The skew repair (`flow/lib/clock_balance.tcl`) halves gate copies without looking at the fanout of the net that clocks them; the third round repairs that fanout afterwards, and its copies undo part of the repair (runs r22 and r26).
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
