# Camas-BFI beam interleaver

`bfi` is the dual-frequency beam interleaver of a forward-looking sonar processor, one flat block on IHP SG13G2 with ten 512x64 SRAM macros.
It forms 256-sample overlap-save blocks from a 16-element stream, runs range FFTs, the matched filter of both bands, spatial FFTs and inverse range FFTs in place in two sets of spectra banks, and sends 16 beams of 96 range samples per band to image formation.
Two revisions ship: the base at 114 MHz, and `eco118` at 118 MHz, made from the routed base database by timing ECO rounds with no RTL change.

![bfi after routing, run r18: macros tan with their pin edges green, standard cells grey](runs/bfi_final.png)

The specification is [doc/plan.rst](doc/plan.rst) with the interface in [doc/interface.rst](doc/interface.rst), the integration notes are in [doc/integration.rst](doc/integration.rst), and the review findings and their tests are in [doc/design_review.rst](doc/design_review.rst).

## Releases

| release | commit it builds from | base (8.771 ns) | `eco118` (8.474 ns) | record |
|---|---|---|---|---|
| 1.0 | 1c8e242 | signed off, run r10 | signed off, run r11 | runs/release_1.0.rst |
| 1.1 | e5739c9 | **not signed off**: whole run r18 fails on one capacitance pin | **signed off**: whole run r19 SIGNOFF PASS | runs/release_1.1.rst |

Release 1.1 designs the clock tree again and takes its power out.
Synthesis gates every group of eight or more enable flops (45 new gates), the SRAM capture flops load only after a read on a registered enable, every gate is copied to the leaf level of an H-tree built on the two root nets, and the base is 58.7 mW with the workload against 77.5 mW in release 1.0 (run r18).
The SRAM's own metal behind each input now reaches the router's antenna count through a copy of its LEF, so the flow repairs what run r15's stricter deck found.
Release 1.0 stays buildable from commit 1c8e242 (runs/release_1.0.rst).

## Status

Release 1.1, base (run r18): the whole `signoff run signoff/bfi.toml --record` ended SIGNOFF FAIL with 28 checks passed and one failed: `electrical`, where `_179332_/Y` (an `sg13g2_inv_1` at the end of a long net) drives 306.1 fF at slow against its 300 fF limit. The last base round repairs with the extraction of the database before it, and no round follows it; the row stands in signoff/pending. Every other check passes, the power goal of at most 62.0 mW among them. `--release` was not run on it, since a release needs every check to pass.

Release 1.1, `eco118` (run r19): the whole `signoff run signoff/bfi_eco118.toml --record` ended **SIGNOFF PASS** (30 checks passed, `frozen` among them: logic, pins, pin order, outline and clock tree unchanged since the base database), with the power goal of at most 64.2 mW and the ECO size goal of at most 2,135 cells (3% of the new base). The two scripted rounds took the base from -0.275 ns at 8.474 ns to +0.155 ns with 3 cells added, 30 resized and 16 moved. The ECO starts from the 1.1 base, whose one capacitance pin the `eco118` rounds repaired on their own database. `signoff run signoff/bfi_eco118.toml --release` on the same database also ended SIGNOFF PASS (31 checks).

RTL: one change since release 1.0, in `bfi_sram_512x64`: the capture flops load in the cycle after a read (`read_q`) and hold otherwise, with the power table of run r16 as its reason. The macro changes `A_DOUT` only on a read, so from the first read on the flops hold the same values as before; the bench, coverage, mutants and the proofs of netlist against RTL pass on it.

| target | required | 1.0 base, r10 | 1.1 base, r18 | 1.0 `eco118`, r11 | 1.1 `eco118`, r19 | source |
|---|---|---|---|---|---|---|
| block cycles, set swap to last beat | at most 24,000 | 22,843 | 22,843 | same RTL | same RTL | testbench `+test=workload` |
| power, workload, typical | 1.1 aims: at most 62.0 mW base, 64.2 mW `eco118` (goals) | 77.503 mW | 58.657 mW | 80.228 mW | 60.709 mW | `signoff` power |
| clock tree cells' power | 1.1 aim at most 12 mW | 27.905 mW | 16.678 mW (aim missed) | 28.891 mW | 17.263 mW | `make -C flow -f power.mk power-table` |
| register clock pins' power | | 16.977 mW | 9.376 mW | 17.574 mW | 9.705 mW | same |
| placed cells (fill and macros aside) | | 73,488 | 71,183 | 73,493 | 71,208 | `signoff` placement |
| die | at most 4,971,000 um2 (goal) | 4,970,623 um2 | same outline | same | same | `signoff` goals |
| setup WNS, func, slow | 0 | +0.468 ns | +0.022 ns | +0.172 ns | +0.155 ns | `signoff` slack |
| hold WNS, func, fast | 0 | +0.051 ns | +0.050 ns | +0.038 ns | +0.048 ns | `signoff` slack |
| slew, capacitance, fanout | Liberty and SDC limits | met | one pin at 306.1 fF of 300 | met | met | `signoff` electrical |
| clock-pin slew at typical | at most 150 ps | met | 130.1 ps | met | 134.3 ps | `signoff` clocks |
| router DRC, kit DRC main rules, LVS, antenna | 0, 0, clean, 0 | pass | pass | pass | pass | `signoff` routing, drc, lvs, antenna |
| IR drop | at most 3% | 0.112% | 0.108% | 0.116% | 0.112% | `signoff` ir |
| final netlist against the RTL | every register and macro input | proved | proved (6 of 6) | proved | proved (6 of 6) | `signoff` rtl |
| `core_clk` mean insertion at slow | 1.1 aim at most 2.5 ns | 3.095 ns | 2.185 ns | same tree | same tree | `flow/measure.tcl` |
| `core_clk` spread at slow | 1.1 aim at most 0.30 ns | 0.556 ns | 0.606 ns (aim missed) | 0.555 ns | 0.578 ns (aim missed) | `flow/measure.tcl` |
| `axi_clk` mean against `core_clk` | within 0.15 ns | -0.052 ns | -0.038 ns | -0.044 ns | -0.045 ns | `flow/measure.tcl` |
| macro clock lead at slow | 0.3 to 0.9 ns | 0.466 to 0.698 ns | 0.447 to 0.816 ns | 0.466 to 0.698 ns | 0.451 to 0.817 ns | `flow/measure.tcl` |
| clock gate enables at 8.474 ns (R17) | at least the flow's 0.1 ns | | +0.391 ns worst of 1,729 gates | | +0.401 ns | `flow/slack.tcl` |
| kit's antenna deck, stricter copy | 0 markers | 0, 8 gates | 0; stricter copy 1 standard-cell gate at 200.57, no SRAM input (run r20) | 0, 8 gates | 0; stricter copy 2 standard-cell gates at 200.57 and 201.35, no SRAM input (run r20) | `make antenna-deck` |
| kit's extra DRC groups | 0 markers | 0 (run r13) | not run (R20: the whole run did not pass) | 0 (run r13) | not run (R20) | `signoff/bfi_decks.toml` |
| ECO size | 3% of the base's placed cells (goal) | | | 1 of 2,224 | 49 (3 added, 30 resized, 16 moved) of 2,135 | `signoff` frozen |
| mutants | 85% of 30, 70% of 20 | 90%, 95% | 90%, 95% (survivors 10, 28, 31, 107) | same RTL | same RTL | `signoff` mutants |
| reset structure, scan shift | own checks | pass, 8 chains | pass (6,320 flops), 8 chains | pass | pass (6,320 flops), 8 chains | `scripts/check_resets.py`, tests/scan |

Each figure names its run; `signoff` rows come from the whole `--record` run of each revision (runs/signoff.csv), the own checks from the same databases with sign-off's parasitics.
Release 1.0's figures are those of runs r10 and r11; run r16 rebuilt release 1.0 from its commit to the same 77.503 mW and 80.228 mW and gave its power table.
Release 1.1's runs used the flow of commits 733521f to d20fb44 with eight threads: run r17 (tree trials at the tree stage), r18 (base), r19 (`eco118`), r20 (decks).

## Sample rate

The cycle count is the same in both revisions (22,843 cycles a block in the testbench's workload run; the specification's bound is 24,000).
A block takes 192 new samples on each element.

| revision | `core_clk` | front end | at 24,000 cycles | at 22,843 cycles |
|---|---|---|---|---|
| base | 8.771 ns (114.01 MHz) | 900 kS/s | 912 kS/s | 958 kS/s |
| `eco118` | 8.474 ns (118.01 MHz) | 930 kS/s | 944 kS/s | 992 kS/s |

## Closed and open

What release 1.0 closed (specification, RTL, testbench, flow, both revisions signed off, decks, clean rebuild) is listed in the README of commit fae0b70 and in runs/release_1.0.rst.

Closed in release 1.1:
- power table by group and unit of every final database (`make -C flow -f power.mk power-table`), its total within 0.000% of sign-off's power figure on release 1.0 and on the 1.1 base; it fails on six bad inputs (`make power-table-bad`, in CI);
- gating chosen from release 1.0's table before the build (run r16, the plan's Clock gates), and the tree plan written in the specification (Clock tree) with its topology, levels, cells, fanout, repeater spacing from the fitted wire RC, and where gates, macro taps and `axi_clk` delay cells hang;
- tree built to the plan (`flow/bfi/gate_clones.tcl`, `flow/bfi/cts.mk`, runs r17 and r18): seven levels, mean insertion 2.19 ns at slow, macro leads 0.447 to 0.816 ns, `axi_clk` 0.038 ns from `core_clk`, clock slew at typical 130 ps; base power 58.7 mW, 24% below release 1.0;
- every clock gate's enable meets its setup check at 8.474 ns with more than the flow's 0.1 ns margin on the new base (+0.391 ns worst, run r18);
- SRAM-input antenna exposure at its cause: the flow reads a copy of the SRAM's LEF whose input gate areas carry each pin's own metal ratio (`flow/lib/macro_lef.py`; it fails on a LEF without ratios), so `check_antennas` flags exactly run r15's eight pins on release 1.0's layout and the repairs after global routing, after detailed routing and in every round fix them;
- one shared round tail (`flow/lib/round.tcl`) for the base and `eco118` rounds and the trial scripts; its antenna loop stops at zero violations and each round prints the diodes that it adds;
- the ECO size goal recomputed as 3% of the new base's 71,183 placed cells (2,135), with its derivation in `signoff/bfi_eco118.toml`;
- the power goals of both revisions in their sign-off configurations;
- design review rows R16 to R20.

Open:
- the 1.1 base is not signed off: one pin over its capacitance limit (306.1 of 300 fF), listed in signoff/pending; the fix is a repair after the last reroute of the base's second round, which needs both rounds and `eco118` to run again;
- the `core_clk` spread aim of 0.30 ns: 0.606 ns at slow on the 1.1 base (run r18), one attempt; the single-strength gate copies' stage delays (0.19 to 0.34 ns at slow with 2 to 7 loads) and the H-tree's branches are not balanced by the tree builder. Not tried: sizing each copy's group to an equal load, and a skew repair after the tree (signoff/pending);
- the tree power aim of 12 mW: 16.678 mW on the 1.1 base, one attempt; the 1,729 gate copies take 5.5 mW of it (signoff/pending);
- the `eco118` spread is 0.578 ns at slow (same aim); its tree is the base's, frozen;
- `make signoff` from a clean checkout was not run in one piece for release 1.1; its stages ran from the committed flow in this build folder (runs/release_1.1.rst gives their times);
- the kit's extra DRC groups were not run on either 1.1 GDS: by design review R20 they start only on a GDS whose whole `--record` run and both antenna decks pass, and LU.c takes over six hours;
- the stricter antenna copy (design review R18's test) finds no SRAM input, but one standard-cell input on the base (200.57 against 200) and two on `eco118` (200.57 and 201.35), whose drivers join above the gate's own layers; sign-off's antenna check and the kit's deck pass both (run r20). A ratio margin in the flow's antenna repair would cover them;
- the density rules fail on the block alone (no fill; the SoC top fills, doc/integration.rst, Fill);
- sign-off's `[[macro]]` reads the kit's SRAM LEF, so its own antenna check does not count the SRAM's metal; the flow's check does, and the stricter deck is the evidence.

Known weaknesses:
- The tree stage's gate copies (`flow/bfi/gate_clones.tcl`) and the base rounds' gate halving (`flow/lib/gate_split.tcl`) repeat the same nine lines that create a gate copy and move its registers; one procedure would serve both. Moving it changes the scripts of the built base, so it waits for the next rebuild.
- The own slack script counts a gate's enable as registered only when a flop drives it directly; the capture flops' `read_q` reaches its gate copies through enable buffers, so it reports 2 registered gates of 1,729, and every gate is judged by its slack.
- `scripts/antenna_match.py` does not allow for the scaled SRAM gate areas of the flow's LEF copy when it matches a deck's report with the router's figures.
- The own slack script reads less `core_clk` setup at slow than sign-off on paths from `beam_ready` (run r10: 0.069 ns), since plain OpenSTA gives the port-referenced input path no reconvergence credit.
- Four mutants survive (10, 28, 31 in the draw over all modules, 107 in control): a butterfly clock gate's test enable held high changes power only; 28 and 107 change scheduler registers that already hold the mutant's value; 31 removes the butterfly's saturation at -32,768, which the scaling rules keep every input from reaching.
- The bench no longer judges `scan_out`, which the specification holds low only until scan insertion; on the final netlist it carries each chain's last flop.
- The butterfly and the matched filter each carry their own copy of the arithmetic functions; a shared package would hold them once.
- The 5-bit exponent is not checked in the RTL; the reference model checks that it stays below 25.
- The cell count is about twice the plan's estimate of about 31,000; doc/plan.rst (Size) gives the measured size of each unit.

## Building and testing

Tools: the `signoff` command (the project's sign-off), Verilator, Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with NumPy, and pytest.

```
make test                # the CI command: model, unit benches, testbench, coverage, mutants, flow to global placement and its checks
make -C flow place       # synthesis, floorplan and global placement into build/flow
make -C flow check       # post-placement checks of constraints, macros, supplies, floorplan and scan plan
make signoff             # both revisions from a clean checkout: the base to GDS, its repair rounds and whole sign-off, then the eco118 rounds and theirs, with the own checks of each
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
