# Camas-BFI beam interleaver

`bfi` is the dual-frequency beam interleaver of a forward-looking sonar processor, one flat block on IHP SG13G2 with ten 512x64 SRAM macros.
It forms 256-sample overlap-save blocks from a 16-element stream, runs range FFTs, the matched filter of both bands, spatial FFTs and inverse range FFTs in place in two sets of spectra banks, and sends 16 beams of 96 range samples per band to image formation.
Two revisions ship: the base at 114 MHz, and `eco118` at 118 MHz, made from the routed base database by timing ECO rounds with no RTL change.

![bfi after routing, run r10: macros tan with their pin edges green, standard cells grey](runs/bfi_final.png)

The specification is [doc/plan.rst](doc/plan.rst) with the interface in [doc/interface.rst](doc/interface.rst), the integration notes are in [doc/integration.rst](doc/integration.rst), and the review findings and their tests are in [doc/design_review.rst](doc/design_review.rst).

## Status

The base revision is **signed off at 114 MHz**: the whole `signoff run signoff/bfi.toml --record` of run r10 ended SIGNOFF PASS (29 checks passed; frozen, rebuilt, levels, faults and record have nothing to judge), and no row is pending.
Run r10 rebuilt the base from synthesis on with a wire estimate fitted to sign-off's extraction and a new clock tree stage: the routed base missed setup by 0.02 ns before its two repair rounds (0.74 ns on r09), and every macro's clock now leads its registers by 0.466 to 0.698 ns at the slow corner.
`signoff run signoff/bfi.toml --release` on the same database also ended SIGNOFF PASS (30 checks; the kit's extra DRC rules are left out of a release of over 10,000 cells and were run apart, see below).

The `eco118` revision is **signed off at 118 MHz**: the whole `signoff run signoff/bfi_eco118.toml --record` of run r11 ended SIGNOFF PASS (30 checks passed, `frozen` among them: logic, pins, pin order, outline and clock tree unchanged since the base database; rebuilt, levels, faults and record have nothing to judge). `signoff run signoff/bfi_eco118.toml --release` on the same database also ended SIGNOFF PASS (31 checks).
The base database already met 8.474 ns (+0.102 ns at slow in the own slack script), so the two scripted ECO rounds found no setup or hold miss at the flow's margins; the second split one long net (one `sg13g2_buf_8`), and the antenna repair added four diodes.
The ECO started from the final base database of run r10 (variant `repaired`), built with the flow of commit c2464c7; the base netlist is frozen from it.

RTL freeze: the RTL was frozen at commit d528ba5. One change followed, at 1184eee, with its reason from the `rtl` check of run r08 and the timing of r07 and r08: each 16 x 16 product is now taken as two 16 x 8 products (same latency, same results). The netlist of the base is frozen from run r10 on.

| target | required | base, run r10 | `eco118`, run r11 | source |
|---|---|---|---|---|
| block cycles, set swap to last beat | at most 24,000 | 22,843 | same RTL | testbench `+test=workload` in `signoff` bench |
| cells at synthesis | 62,000 planned ceiling, 1.5 times that for `size` | 61,303 logic cells, 6,316 registers | same netlist | `signoff` size |
| placed cells (fill aside) | | 73,488, 1.107 mm2 | 73,493, 1.107 mm2 | `signoff` placement figures |
| utilization, standard cells after scan and macros over the core | 52% at the outline, within 3 points | 53.7% | 53.7% | `flow/measure.tcl` |
| die | at most 4,971,000 um2 (goal), about 3:1 | 3833.76 x 1296.54 um, 4,970,623 um2 | same outline | `signoff` goals |
| `core_clk` period | 8.771 ns base, at most 8.474 ns `eco118` | 8.771 ns | 8.474 ns | `signoff` goals |
| setup WNS, func, slow corner | 0 | +0.468 ns | +0.172 ns | `signoff` slack |
| setup WNS, func, typical and fast corners | 0 | +2.253 ns typical, +3.205 ns fast | +1.998 ns typical, +2.940 ns fast | `signoff` slack |
| hold WNS, func, slow, typical and fast corners | 0 | +0.100, +0.071, +0.051 ns | +0.106, +0.074, +0.038 ns | `signoff` slack |
| shift mode (25 MHz) | 0 | setup +5.223 ns, hold +0.051 ns | setup +5.217 ns, hold +0.038 ns | `signoff` slack |
| slew, capacitance, fanout, antenna | Liberty and SDC limits, kit rules | met at every corner | met at every corner | `signoff` electrical, antenna |
| router DRC, kit DRC main rules, LVS | 0, 0, clean | 0, 0 markers, pass (macros black boxes) | 0, 0 markers, pass | `signoff` routing, drc, lvs |
| kit's extra DRC rules and density rules | kit rules; density filled by the SoC top | every group of the extra rules 0 markers (front-end group 2 h 54 min, LU.c/LU.c1 6 h 19 min on one core each); density rules fail without fill (Activ 29.6%, Metal1 to Metal5 11.5 to 25.8%, TopMetal1 5.7%) | every group 0 markers (LU.c/LU.c1 5 h 56 min); density as the base | `signoff run signoff/bfi_decks.toml --only drc`, run r13 |
| kit's antenna deck on the GDS | kit rules | 0 markers | 0 markers | `make antenna-deck`, run r15 |
| final netlist against the RTL | every register and macro input | proved (6 of 6 items) | proved (6 of 6 items) | `signoff` rtl |
| IR drop | at most 3% | 0.112% (1.35 mV), at 77.5 mW | 0.116% (1.39 mV), at 80.2 mW | `signoff` ir and power |
| clock trees | own limits: spread 0.6 ns, `axi_clk` within 0.15 ns of `core_clk` | `core_clk` spread 0.556 ns slow; `axi_clk` -0.052 ns slow, -0.102 ns fast | `core_clk` spread 0.555 ns slow; `axi_clk` -0.044 ns slow, -0.100 ns fast | `flow/measure.tcl` |
| macro clock lead (R9) | own limit 0.3 to 0.9 ns at slow | 0.466 (`u_spectra_b3`) to 0.698 ns; macro input hold +0.100 ns slow, +0.056 ns fast | 0.466 to 0.698 ns; macro input hold +0.106 ns slow, +0.057 ns fast | `flow/measure.tcl`, `flow/slack.tcl` |
| slack per clock at 8.474 ns (R8, R12) | | `core_clk` +0.102 ns, `axi_clk` +3.018 ns, macro inputs +0.890 ns (base database) | `core_clk` +0.172 ns, `axi_clk` +3.026 ns, macro inputs +1.004 ns, macro reads +0.606 ns | `flow/slack.tcl` |
| ECO size | at most 2,224 cells added, resized and moved (goal) | start | 1 added, 0 resized, 0 moved (159 nets rerouted as sign-off counts them) | `signoff` frozen |
| frozen macros and grid | unchanged | start | pass (10 macros, 82,181 grid shapes); fails on a moved macro and a cut strap | `flow/check_frozen.tcl` |
| mutants | 85% of 30, 70% of 20 | 90% and 95% (survivors 10, 20, 28, 106) | same RTL | `signoff` mutants |
| coverage, in CI | 90% lines and branches | 100%, 100% | same RTL | `signoff` coverage |
| gate-level simulation | every run | 24 of 24 | 24 of 24 | `signoff` gatesim |
| reset structure, scan shift | own checks | pass (6,316 flops), all 8 chains | pass (6,316 flops), all 8 chains | `scripts/check_resets.py`, tests/scan |

Each figure names its source; `signoff` rows come from the whole `signoff run --record` of each revision (runs/signoff.csv), the own checks from the same databases with sign-off's parasitics.
Run r10 is the rebuild of the base from synthesis on, with the flow and constraints of commit c2464c7 (runs/r10_correlated_estimate.rst); its final database (variant `repaired`) is the start of `eco118`.
Run r11 is the `eco118` rounds on that database, with the flow of the same commit and the sign-off configuration of 1d889c0 (runs/r11_eco118.rst).
Both runs used eight threads in the flow.
Run r12 (clock tree trials, commit d63ab78, trial c2 at 12155a8) changed neither signed-off database; run r13 ran the kit's extra DRC rules on the GDS of runs r10 and r11; run r14 rebuilt both revisions from a clean checkout of 1c8e242 with the same databases and figures. Run r15 read both GDS with the kit's antenna deck and a stricter copy, and tried a diode fix on a copy of the base.

## Sample rate

The cycle count is the same in both revisions (22,843 cycles a block in the testbench's workload run; the specification's bound is 24,000).
A block takes 192 new samples on each element.

| revision | `core_clk` | front end | at 24,000 cycles | at 22,843 cycles |
|---|---|---|---|---|
| base | 8.771 ns (114.01 MHz) | 900 kS/s | 912 kS/s | 958 kS/s |
| `eco118` | 8.474 ns (118.01 MHz) | 930 kS/s | 944 kS/s | 992 kS/s |

## Closed and open

Closed:
- specification, interface, integration notes, review table, reference and schedule models, vectors;
- RTL of every unit, the testbench, coverage in CI;
- outline derived from the measured cell area and frozen (doc/plan.rst, run r06), with the locked die-area goal;
- flow to GDS with restartable stages that rerun on a change of their inputs' content (`make -C flow place dplace cts grt route final gds eco1 repaired eco118_1 eco118`): a wire estimate fitted layer by layer to sign-off's extraction (`flow/lib/rc_correlate.py`, `flow/bfi/setRC.tcl`), register trees with each `A_CLK` hung on a chosen tree net with up to three delay cells, `axi_clk` balanced to `core_clk` with delay cells, a repair after global routing, and scripted repair rounds on the routed database with sign-off's parasitics;
- whole sign-off of both revisions, and `--release` of each (see the status);
- own checks on both final databases: reset structure, scan shift through all 8 chains, clock measurements with every macro's lead, slack per clock at 8.771 and 8.474 ns, and for `eco118` the frozen macros and grid (`flow/check_frozen.tcl`); the reset, scan, clock and frozen checks are each seen to fail on a bad input;
- views of both revisions (`make views`, `make views-eco118`), one openroad session a corner, with the scan chain order and, for `eco118`, the list of cells that the ECO changed;
- measured size by unit against the planned 31,000 instances (doc/plan.rst, Size);
- run records with worst paths, clock tree figures, the wire-estimate table and a global-route congestion picture (runs/bfi_congestion.png);
- the kit's extra DRC rules on the final GDS of both revisions (run r13, runs/r13_decks.rst): every group ended with 0 markers, the LU.c group after 6 h 19 min on the base and 5 h 56 min on `eco118`;
- the kit's antenna deck on the final GDS of both revisions (run r15, runs/r15_antenna_decks.rst): 0 markers on each. The marker count (`scripts/lyrdb_count.py`) is seen to fail on a report with one marker and on a missing report (`make lyrdb-count-bad`). The naming of a flagged gate's pin (`scripts/antenna_match.py`) is seen to fail where two pins match and where there is nothing to match (`make antenna-match-bad`); both run in CI;
- `make signoff` from a clean checkout (run r14, runs/r14_clean_build.rst): exit status 0 in 3 h 5 min on this machine's 15 cores, both whole sign-off runs SIGNOFF PASS with the figures of runs r10 and r11, and every stage's final database the same file as the signed-off one (`make same-build`; GDS equal record for record, dates aside).

Open:
- the density rules fail on the block alone (no fill; the SoC top fills, doc/integration.rst, Fill);
- the `core_clk` spread of 0.556 ns at slow (0.555 ns in `eco118`) was not brought down in either signed-off revision; it is within the plan's 0.6 ns. Run r12 (runs/r12_tree_trials.rst) traced it to the tree builder's last H-tree level, which left the input writer's two leaf buffers 460 and 481 um from their driver (0.21 pF routed, 0.10 pF estimated; 0.186 ns of slew at their inputs). On a copy of the routed base, copies of the driver placed beside far tree loads took the spread to 0.471 ns and the writer's port skew from 0.298 to 0.217 ns, with setup and hold within 0.007 ns of the base's; two trials of the tree builder's settings made it worse at the tree stage (0.423 and 0.418 ns against 0.362). The same copy step run in the tree stage (trial c2, routed without the repair rounds) gave 0.504 ns against the base's 0.558 ns at the same point: a copy moves the long wire one level up the tree and does not shorten it. The best figure is 0.471 ns (trial c); what limits it is the builder's placement of the writer's leaf clusters far from their branch, which none of its settings changes. Trial c is not carried into the frozen base or into `eco118`, whose clock tree is kept.
- a stricter reading of the antenna rule (a driver protects a gate only from the layer where it joins) flags eight SRAM input gates at cumulative ratios of 200.9 to 240.1 against 200, the same on both revisions (run r15): the SRAM's own Metal2 behind the pin, which the router's model leaves out, on top of the block's Metal3 or Metal4 before the driver joins above. A diode beside each of the eight pins clears them on a copy of the base (`make -C flow macro-diode`). With one scripted repair round after it (`make -C flow macro-diode-round`; 13 cells in all), the trial passes sign-off's routing, antenna, drc, lvs, parasitics, slack, clocks and electrical checks (setup +0.470 ns, hold +0.051 ns); the other checks were not run on it. It is not in either signed-off revision, whose kit deck and sign-off antenna check pass, since it would add cells to the frozen base and to `eco118` and need both signed off again.

Known weaknesses:
- The repair rounds on the routed database run the diode repair and a detailed route three times even when the router finds no antenna violation, since `repair_antennas` returned true in every pass of run r11; the result is clean, but each round spends about nine minutes on it. `check_antennas` returns the number of violations (run r12), so the loop can stop on that; the change waits for the next build of the base, since it changes the rounds' scripts.
- The rounds count the cells that they add before routing; diodes that the antenna repair adds after routing (3 in the first `eco118` round, 1 in the second) are counted only by sign-off's `frozen` figures.
- The base repair round (`flow/bfi/eco.tcl`) and the `eco118` round (`flow/bfi/eco118.tcl`) repeat the same net-pin bookkeeping and the same reroute, antenna and fill tail (about 25 lines). One shared file would serve both; moving the base's part changes the script of the frozen base's rounds, so it waits for a rebuild of the base. The clock tree trial script (`flow/bfi/tree_eco.tcl`) and the antenna trial script (`flow/bfi/macro_diode_eco.tcl`, run r15) repeat the rounds' fill removal and locking (19 lines) and their reroute and antenna tail (9 lines), and would use the same file. The tree trial's copy planning is shared with the tree-stage trial in `flow/lib/tree_copy.tcl`, but the factored script was not run again on the routed base (run r12 ran the version of commit d63ab78).
- The own slack script (`flow/slack.tcl`) reads 0.069 ns less `core_clk` setup at slow than sign-off on the base (+0.399 against +0.468 ns). On the database and extraction of run r10, its worst path is from the input `beam_ready`, whose input delay is referenced to a tree pin at the registers' mean arrival, and plain OpenSTA gives that path no reconvergence credit between the reference pin and the capturing register (0.000 in its report); register to register it reads +0.47 ns, as sign-off does on the same path. Sign-off's figure is the one that counts.
- Four mutants survive (10, 20, 28 and 106). A butterfly clock gate held open changes power only; the bench may not look inside the design, and the mutated netlist names the gated clock by a number. The other three change registers that already hold the mutant's value: `ok_q` is 0 whenever the fetch unit is idle (a proof on the module alone holds), the scheduler's member count is 0 through the range pass, and `start_inverse_q` is already clear at the first filter row. Proofs of the last two did not finish in 25 minutes.
- The bench no longer judges `scan_out`, which the specification holds low only until scan insertion; on the final netlist it carries each chain's last flop.
- The butterfly and the matched filter each carry their own copy of the arithmetic functions (saturation, level, and the 16 x 8 product split); a shared package would hold them once. Moving them changes the RTL, which is frozen.
- The 5-bit exponent is not checked in the RTL; the reference model checks that it stays below 25.
- The cell count is about twice the plan's estimate of about 31,000 (61,303 logic cells, within the 62,000 of the limits); doc/plan.rst (Size) gives the measured size of each unit and where the estimate came short.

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
python3 model/schedule.py
signoff run signoff/bfi.toml --only lock,design,bench
```

`.ci/run` installs the Python packages and calls `make test`.
Runs are recorded in [runs/runs.rst](runs/runs.rst), one record each.
