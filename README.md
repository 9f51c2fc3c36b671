# Camas-BFI beam interleaver

`bfi` is the dual-frequency beam interleaver of a forward-looking sonar processor, one flat block on IHP SG13G2 with ten 512x64 SRAM macros.
It forms 256-sample overlap-save blocks from a 16-element stream, runs range FFTs, the matched filter of both bands, spatial FFTs and inverse range FFTs in place in two sets of spectra banks, and sends 16 beams of 96 range samples per band to image formation.
The base revision targets 114 MHz, and a second revision (`eco118`) is to reach 118 MHz by timing ECO on the routed base database.

![bfi after routing, run r07: macros tan with their pin edges green, standard cells grey](runs/bfi_final.png)

The specification is [doc/plan.rst](doc/plan.rst) with the interface in [doc/interface.rst](doc/interface.rst), the integration notes are in [doc/integration.rst](doc/integration.rst), and the review findings and their tests are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**.
The base revision has been taken to GDS (run r07), and the whole `signoff` run on the repaired database passes every check but three: setup at the slow corner (8 matched-filter endpoints, -0.414 ns), electrical limits, and DRC, whose deck had not finished when this was landed.
`signoff/pending` lists each miss with its figure.

RTL freeze: the RTL is frozen at commit d528ba5. Later RTL changes need a reason from a report, a review or a failing test.

| target | required | measured | source |
|---|---|---|---|
| block cycles, set swap to last beat | at most 24,000 | 22,843 | testbench `+test=workload`, run r07 |
| cells at synthesis | 62,000 planned ceiling, 1.5 times that for `size` | 63,105 logic cells, 5,972 flops | `size` passes, run r07 |
| final instances | | 76,586 without fill (11,516 buffers) | run r07 |
| utilization, standard cells after scan and macros over the core | 52% at the outline | 53.9% | `flow/measure.tcl`, run r07 |
| die | about 3:1 | 3833.76 x 1296.54 um, 4,970,623 um2 (core 3813.60 x 1273.86 um) | doc/plan.rst, run r06 |
| setup WNS, func, slow corner, 8.771 ns | 0 | -0.414 ns (8 endpoints, TNS -1.19 ns) | whole `signoff` run, run r07 |
| setup WNS, func, fast corner | 0 | +3.154 ns | `flow/slack.tcl`, run r07 |
| hold WNS, slow and fast corners | 0 | +0.160 ns slow, +0.039 ns fast | `flow/slack.tcl`; `signoff` slack hold items pass, run r07 |
| shift mode | 0 | hold met; reset max delay -0.169 ns at slow | `signoff`, run r07 |
| router DRC | 0 | 0 violations | `signoff` routing, run r07 |
| DRC (kit deck) | 0 | not finished at landing | run r07 |
| LVS | clean | pass (macros black boxes) | `signoff` lvs, run r07 |
| IR drop | at most 3% | 0.14% (VDD), at 77.1 mW | `signoff` ir and power, run r07 |
| macro clock lead (R9) | 0.5 to 0.9 ns | 0.396 to 0.664 ns slow | `flow/measure.tcl`, run r07 |
| eco118 periods, base database (R12) | | core_clk setup -0.711 ns, axi_clk +3.363 ns | `flow/slack.tcl`, run r07 |
| mutants | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | `signoff` mutants, run r07 |
| coverage, in CI | 90% lines and branches | 100%, 100% | `signoff` coverage, run r07 |
| gate-level simulation | every run | 24 of 24 (synthesized and final netlists) | `signoff` gatesim, run r07 |

The figures of run r07 come from the flow and constraints committed with its record (runs/r07_first_full_pass.rst) on the RTL of d528ba5.
Timing is read with sign-off's extracted parasitics at each corner.

## Closed and open

Closed:
- specification, interface, integration notes, review table, reference and schedule models, vectors;
- RTL of every unit, the testbench, coverage in CI;
- outline derived again from the measured cell area and frozen (doc/plan.rst, run r06);
- flow to GDS with restartable stages (`make -C flow place dplace cts grt route final gds repaired`): register trees with each `A_CLK` hung ahead of its drivers, `axi_clk` balanced to `core_clk` with delay cells, the SDC sourced again after the tree, antenna repair after both routers, fill without decap cells, and a scripted repair on the routed database with sign-off's parasitics (`flow/bfi/eco.tcl`);
- whole `signoff` run on the final database: equiv, rtl, crossings, structure, gatesim, routing, antenna, LVS, power, IR drop, clocks, sdc, constraints and exceptions pass;
- own checks on the final database: reset structure, scan shift through all 8 chains, four-state reset simulation (on the RTL), utilization and clock measurements, slack per clock at 8.771 and 8.474 ns (`make signoff` runs them all);
- `make views` writes GDS, LEF abstract, netlist, and Liberty, SPEF and SDC for slow, typical and fast, one openroad session a corner; it was run on the tree stage's database with placement parasitics, not yet on the final one.

Open (each stands in `signoff/pending`):
- setup at the slow corner: 8 matched-filter product endpoints miss by up to 0.414 ns; the 16x16 product is computed in one cycle and the repair did not close it;
- shift-mode reset max delay, -0.169 ns on 89 `RESET_B` pins;
- electrical: 33 slew misses at the slow corner (most on `u_spectra_a2` `A_DIN`), 15 capacitance misses, and `A_DOUT` loads up to 68 fF against the macro's 64 fF;
- DRC with the kit's deck, which had not finished when this was landed, and the sign-off record (`runs/signoff.csv`), which that run was to write;
- the macro inputs at 8.474 ns (-0.213 ns) and the eco118 list (R8, R12); the `eco118` revision itself;
- own measurement limits: after the repair the `core_clk` register spread is 0.661 ns at slow and the `axi_clk` mean lies 0.372 ns after `core_clk`'s.

The design is flat, so no flat-timing script across levels is needed.

Known weaknesses:
- Four mutants survive (10, 20, 28 and 106). A butterfly clock gate held open changes power only; the bench may not look inside the design, and the mutated netlist names the gated clock by a number. The other three change registers that already hold the mutant's value: `ok_q` is 0 whenever the fetch unit is idle (a proof on the module alone holds), the scheduler's member count is 0 through the range pass, and `start_inverse_q` is already clear at the first filter row. Proofs of the last two did not finish in 25 minutes.
- The bench no longer judges `scan_out`, which the specification holds low only until scan insertion; on the final netlist it carries each chain's last flop.
- The 5-bit exponent is not checked in the RTL; the reference model checks that it stays below 25.
- The cell count is twice the plan's estimate; about 79% of the logic is the 20 multipliers and their pipelines.

## Building and testing

Tools: the `signoff` command (the project's sign-off), Verilator, Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with NumPy, and pytest.

```
make test                # the CI command: model, unit benches, testbench, coverage, mutants, flow to global placement and its checks
make -C flow place       # synthesis, floorplan and global placement into build/flow
make -C flow check       # post-placement checks of constraints, macros, supplies, floorplan and scan plan
make signoff             # from a clean checkout to GDS, the repair, the whole sign-off run and the own checks (hours)
make views               # hand-off views of the final database
python3 model/schedule.py
signoff run signoff/bfi.toml --only lock,design,bench
```

`.ci/run` installs the Python packages and calls `make test`.
Runs are recorded in [runs/runs.rst](runs/runs.rst), one record each.
