# Camas-BFI beam interleaver

`bfi` is the dual-frequency beam interleaver of a forward-looking sonar processor, one flat block on IHP SG13G2 with ten 512x64 SRAM macros.
It forms 256-sample overlap-save blocks from a 16-element stream, runs range FFTs, the matched filter of both bands, spatial FFTs and inverse range FFTs in place in two sets of spectra banks, and sends 16 beams of 96 range samples per band to image formation.
The base revision targets 114 MHz, and a second revision (`eco118`) is to reach 118 MHz by timing ECO on the routed base database.

![bfi after routing, run r08: macros tan with their pin edges green, standard cells grey](runs/bfi_final.png)

The specification is [doc/plan.rst](doc/plan.rst) with the interface in [doc/interface.rst](doc/interface.rst), the integration notes are in [doc/integration.rst](doc/integration.rst), and the review findings and their tests are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**.
The base revision was rebuilt from a clean build folder to GDS (run r08), and the whole `signoff` run on the final (repaired) database passes 28 checks, among them slack in every mode and corner, electrical limits, DRC with the kit's main rules, LVS, IR drop, equivalence with the synthesized netlist and gate-level simulation.
One check fails: `rtl`, the register-by-register comparison of the final netlist with the RTL, since synthesis began mapping multipliers as Booth multipliers (details below and in `signoff/pending`).
The verdict of that run was SIGNOFF FAIL, because the `rtl` row was added to `signoff/pending` after it; with the row the same results read OPEN.

RTL freeze: the RTL is frozen at commit d528ba5. Later RTL changes need a reason from a report, a review or a failing test.

| target | required | measured | source |
|---|---|---|---|
| block cycles, set swap to last beat | at most 24,000 | 22,843 | testbench `+test=workload`, run r08 |
| cells at synthesis | 62,000 planned ceiling, 1.5 times that for `size` | 50,607 logic cells, 5,972 flops | `size` passes, run r08 |
| final instances | | 63,228 without fill (10,656 buffers and delay cells, 142 antenna diodes) | run r08 |
| utilization, standard cells after scan and macros over the core | 52% at the outline, within 3 points | 51.2% | `flow/measure.tcl`, run r08 |
| die | about 3:1 | 3833.76 x 1296.54 um, 4,970,623 um2 (core 3813.60 x 1273.86 um) | doc/plan.rst, run r06 |
| setup WNS, func, slow corner, 8.771 ns | 0 | +0.313 ns | whole `signoff` run, run r08 |
| setup WNS, func, fast corner | 0 | +3.297 ns | `flow/slack.tcl`, run r08 |
| hold WNS, slow and fast corners | 0 | +0.229 ns slow, +0.055 ns fast | `flow/slack.tcl`; `signoff` slack hold items pass, run r08 |
| shift mode | 0 | setup, hold and reset bounds met | `signoff` slack, run r08 |
| slew, capacitance, fanout | Liberty and SDC limits | met at every corner | `signoff` electrical, run r08 |
| router DRC | 0 | 0 violations | `signoff` routing, run r08 |
| DRC (kit deck, main rules) | 0 | 0 markers (main, back-end and well rules; the kit's extra rules left out, see below) | `signoff` drc, run r08 |
| LVS | clean | pass (macros black boxes) | `signoff` lvs, run r08 |
| IR drop | at most 3% | 0.083% (1.0 mV, VDD), at 70.8 mW | `signoff` ir and power, run r08 |
| clock trees | own limits: spread 0.6 ns, `axi_clk` within 0.15 ns of `core_clk` | `core_clk` spread 0.465 ns slow; `axi_clk` +0.001 ns slow, -0.040 ns fast | `flow/measure.tcl`, run r08 |
| macro clock lead (R9) | 0.3 to 0.9 ns at slow | 0.369 to 0.894 ns | `flow/measure.tcl`, run r08 |
| eco118 periods, repaired base (R8, R12) | | `core_clk` setup +0.016 ns, `axi_clk` +3.250 ns, macro inputs +0.239 ns | `flow/slack.tcl`, run r08 |
| mutants | 85% of 30, 70% of 20 | 90% and 95% (survivors 10, 20, 28, 106) | `signoff` mutants, run r08 |
| coverage, in CI | 90% lines and branches | 100%, 100% | `signoff` coverage, run r08 |
| gate-level simulation | every run | 24 of 24 (synthesized and final netlists) | `signoff` gatesim, run r08 |

The figures of run r08 come from the flow, constraints and sign-off configuration of commit 8b23093 (0296f2a then moved one procedure into `flow/lib/clocks.tcl` without changing a result; record: runs/r08_booth_two_round_repair.rst) on the RTL of d528ba5, built from a clean build folder with eight threads.
Timing is read with sign-off's extracted parasitics at each corner.

## Closed and open

Closed:
- specification, interface, integration notes, review table, reference and schedule models, vectors;
- RTL of every unit, the testbench, coverage in CI;
- outline derived from the measured cell area and frozen (doc/plan.rst, run r06);
- flow to GDS with restartable stages (`make -C flow place dplace cts grt route final gds eco1 repaired`): multipliers mapped as Booth multipliers, slew and capacitance repaired with 20% margin, register trees with each `A_CLK` hung ahead of its drivers, `axi_clk` balanced to `core_clk` with delay cells, the SDC sourced again after the tree, a repair of slew, capacitance and setup after global routing (`flow/bfi/grt_repair.tcl`), antenna repair after both routers, fill without decap cells, and two scripted repair rounds on the routed database with sign-off's parasitics (`flow/bfi/eco.tcl`, `flow/lib/split_long_nets.tcl`);
- whole `signoff` run on the final database (run r08): lock, design, bench, size, coverage, structure, crossings, equiv, placement, antenna, grid, parasitics, electrical, slack, corners, macros, gatesim, clocks, constrained, exceptions, routing, sdc, power, mutants, ir, lvs, drc and goals pass; frozen, rebuilt, levels, faults and record have nothing to judge (the run wrote `runs/signoff.csv`);
- own checks on the final database: reset structure (5,972 flops, pass), scan shift through all 8 chains (pass), four-state reset simulation (on the RTL), utilization and clock measurements (pass), slack per clock at 8.771 and 8.474 ns (`make signoff` runs them all; the reset, scan and clock checks each run on a bad input too, which must fail);
- `make views` writes GDS, LEF abstract, netlist, and Liberty, SPEF and SDC for slow, typical and fast, one openroad session a corner, from the final database with its own extraction (run r08);
- the eco118 list of the review (R8, R12): the repaired base already meets 8.474 ns for `core_clk` by 16 ps and at the macro inputs by 0.239 ns.

Open (each stands in `signoff/pending` where `signoff` judges it):
- `rtl`: 682 of 5,944 registers and 274 macro inputs of the final netlist are not matched to the RTL since the Booth mapping (r07, with array multipliers, passed). The unmatched registers are the two butterfly units' data path and the bank data that it writes; `u_scheduler.control_q[17]` differs in the check's random runs, and some writer and scheduler state registers pair with none. Gate-level simulation of all 24 bench runs on both netlists and `equiv` pass, and a Booth-mapped signed 16x16 multiplier equals the product on corner and random operands, but whether the difference is real is not known. Until it is known, the Booth mapping is the first suspect; going back to array multipliers would give up the setup margin that it brought (r07 missed by 0.414 ns with them);
- the kit's extra DRC rules and its density rules were not run on the final GDS (see the weaknesses);
- the `eco118` revision itself (its list of R8 and R12 is met on the repaired base, by 16 ps at the products).

The design is flat, so no flat-timing script across levels is needed.

Known weaknesses:
- The flow's wire estimate (the kit's `setRC.tcl`) gives about a third of the extracted capacitance on long routed nets, so the routed base misses setup by 0.86 ns and slew and capacitance limits on a few nets until the two repair rounds on the routed database read sign-off's parasitics. A wire estimate correlated to sign-off's extraction would let the earlier repairs see it.
- The kit's density rules were not run, and the block has no metal fill of its own.
- The kit's extra DRC rules run on one core each, and two took over three hours on the base GDS; the sign-off configuration leaves them out, as a release run of a design over 10,000 cells does (on the base GDS, five of the six extra-rule groups finished with no marker, the front-end group after about three and a half hours; the latch-up group was still running at landing).
- Four mutants survive (10, 20, 28 and 106). A butterfly clock gate held open changes power only; the bench may not look inside the design, and the mutated netlist names the gated clock by a number. The other three change registers that already hold the mutant's value: `ok_q` is 0 whenever the fetch unit is idle (a proof on the module alone holds), the scheduler's member count is 0 through the range pass, and `start_inverse_q` is already clear at the first filter row. Proofs of the last two did not finish in 25 minutes.
- The bench no longer judges `scan_out`, which the specification holds low only until scan insertion; on the final netlist it carries each chain's last flop.
- The 5-bit exponent is not checked in the RTL; the reference model checks that it stays below 25.
- The cell count is still above the plan's estimate of about 31,000 (50,607 logic cells); most of the logic is the 20 multipliers and their pipelines.

## Building and testing

Tools: the `signoff` command (the project's sign-off), Verilator, Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with NumPy, and pytest.

```
make test                # the CI command: model, unit benches, testbench, coverage, mutants, flow to global placement and its checks
make -C flow place       # synthesis, floorplan and global placement into build/flow
make -C flow check       # post-placement checks of constraints, macros, supplies, floorplan and scan plan
make signoff             # from a clean checkout to GDS, both repair rounds, the whole sign-off run with --record and the own checks (about 3 hours on 8 threads)
make views               # hand-off views of the final database
python3 model/schedule.py
signoff run signoff/bfi.toml --only lock,design,bench
```

`.ci/run` installs the Python packages and calls `make test`.
Runs are recorded in [runs/runs.rst](runs/runs.rst), one record each.
