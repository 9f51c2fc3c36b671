# Camas-BFI beam interleaver

`bfi` is the dual-frequency beam interleaver of a forward-looking sonar processor, one flat block on IHP SG13G2 with ten 512x64 SRAM macros.
It forms 256-sample overlap-save blocks from a 16-element stream, runs range FFTs, the matched filter of both bands, spatial FFTs and inverse range FFTs in place in two sets of spectra banks, and sends 16 beams of 96 range samples per band to image formation.
The base revision targets 114 MHz, and a second revision (`eco118`) is to reach 118 MHz by timing ECO on the routed base database.

![bfi after routing, run r09: macros tan with their pin edges green, standard cells grey](runs/bfi_final.png)

The specification is [doc/plan.rst](doc/plan.rst) with the interface in [doc/interface.rst](doc/interface.rst), the integration notes are in [doc/integration.rst](doc/integration.rst), and the review findings and their tests are in [doc/design_review.rst](doc/design_review.rst).

## Status

The base revision is **signed off at 114 MHz**: the whole `signoff` run of run r09 ended SIGNOFF PASS, and `signoff/pending` holds no row of a sign-off check (its one row, `flow:measure:lead`, is the project's own clock measurement).
The base revision was rebuilt to GDS from synthesis on (run r09; every stage ran again, since synthesis changed), and the whole `signoff run --record` on the final (repaired) database passed every check that has something to judge: among them slack in every mode and corner, electrical limits, DRC with the kit's main rules, LVS, IR drop, equivalence with the synthesized netlist, the register-by-register comparison with the RTL and gate-level simulation.
One own measurement misses its planned limit: the clock lead of the macro `u_spectra_a0` (0.215 ns against 0.3 ns; its input hold is met), listed under the weaknesses.

RTL freeze: the RTL was frozen at commit d528ba5. One change followed, at 1184eee, with its reason from the `rtl` check of run r08 and the timing of r07 and r08: each 16 x 16 product is now taken as two 16 x 8 products (same latency, same results). Later RTL changes need a reason from a report, a review or a failing test.

| target | required | measured | source |
|---|---|---|---|
| block cycles, set swap to last beat | at most 24,000 | 22,843 | testbench `+test=workload`, run r09 |
| cells at synthesis | 62,000 planned ceiling, 1.5 times that for `size` | 61,303 logic cells, 6,316 registers | `signoff` size, run r09 |
| final instances | | 74,146 without fill (10,867 buffers and delay cells, 122 antenna diodes) | final database, run r09 |
| utilization, standard cells after scan and macros over the core | 52% at the outline, within 3 points | 53.9% | `flow/measure.tcl`, run r09 |
| die | about 3:1 | 3833.76 x 1296.54 um, 4,970,623 um2 (core 3813.60 x 1273.86 um) | doc/plan.rst, run r06 |
| setup WNS, func, slow corner, 8.771 ns | 0 | +0.303 ns | `signoff` slack, run r09 |
| setup WNS, func, typical and fast corners | 0 | +2.386 ns typical, +3.275 ns fast | `signoff` slack, run r09 |
| hold WNS, func, slow, typical and fast corners | 0 | +0.227 ns slow, +0.120 ns typical, +0.044 ns fast | `signoff` slack, run r09 |
| shift mode | 0 | setup +5.238 ns, hold +0.044 ns; reset bounds met | `signoff` slack, run r09 |
| slew, capacitance, fanout | Liberty and SDC limits | met at every corner | `signoff` electrical, run r09 |
| router DRC | 0 | 0 violations | `signoff` routing, run r09 |
| DRC (kit deck, main rules) | 0 | 0 markers (590 rules; the kit's extra rules left out, see below) | `signoff` drc, run r09 |
| LVS | clean | pass, 0 opens, 0 shorts (macros black boxes) | `signoff` lvs, run r09 |
| final netlist against the RTL | every register and macro input | proved (6 of 6 items) | `signoff` rtl, run r09 |
| IR drop | at most 3% | 0.118% (1.42 mV, VDD), 0.089% (VSS), at 77.7 mW | `signoff` ir and power, run r09 |
| clock trees | own limits: spread 0.6 ns, `axi_clk` within 0.15 ns of `core_clk` | `core_clk` spread 0.452 ns slow; `axi_clk` -0.040 ns slow, -0.079 ns fast | `flow/measure.tcl`, run r09 |
| macro clock lead (R9) | own limit 0.3 to 0.9 ns at slow | 0.215 (`u_spectra_a0`, **missed**) to 0.815 ns; macro input hold met, +0.050 ns worst | `flow/measure.tcl`, `flow/slack.tcl`, run r09 |
| eco118 periods, repaired base (R8, R12) | | `core_clk` setup +0.006 ns, `axi_clk` +3.446 ns, macro inputs +0.507 ns | `flow/slack.tcl`, run r09 |
| mutants | 85% of 30, 70% of 20 | 90% and 95% (survivors 10, 20, 28, 106) | `signoff` mutants, run r09 |
| coverage, in CI | 90% lines and branches | 100%, 100% | `signoff` coverage, run r09 |
| gate-level simulation | every run | 24 of 24 (synthesized and final netlists) | `signoff` gatesim, run r09 |

The figures of run r09 come from the RTL and flow of commit 1184eee with the naming fix of its next commit in `flow/lib/split_long_nets.tcl`, and the constraints and sign-off configuration of the commit that records the run (record: runs/r09_split_products.rst), built with eight threads; every stage from synthesis on ran again, in the build folder of run r08.
Timing is read with sign-off's extracted parasitics at each corner.

## Closed and open

Closed:
- specification, interface, integration notes, review table, reference and schedule models, vectors;
- RTL of every unit, the testbench, coverage in CI;
- outline derived from the measured cell area and frozen (doc/plan.rst, run r06);
- flow to GDS with restartable stages (`make -C flow place dplace cts grt route final gds eco1 repaired`): multipliers mapped as arrays of adders (the RTL splits each product into two 16 x 8 parts), slew and capacitance repaired with 20% margin, register trees with each `A_CLK` hung ahead of its drivers, `axi_clk` balanced to `core_clk` with delay cells, the SDC sourced again after the tree, a repair of slew, capacitance and setup after global routing (`flow/bfi/grt_repair.tcl`), antenna repair after both routers, fill without decap cells, and two scripted repair rounds on the routed database with sign-off's parasitics (`flow/bfi/eco.tcl`, `flow/lib/split_long_nets.tcl`);
- whole `signoff run --record` on the final database (run r09): SIGNOFF PASS, 29 checks pass (lock, design, bench, size, structure, coverage, crossings, equiv, rtl, placement, antenna, parasitics, electrical, slack, corners, grid, macros, clocks, constrained, exceptions, sdc, power, gatesim, routing, mutants, ir, lvs, drc, goals); frozen, rebuilt, levels, faults and record have nothing to judge (the run wrote `runs/signoff.csv`);
- own checks on the final database: reset structure (6,307 flops, pass), scan shift through all 8 chains (pass), four-state reset simulation (on the RTL), clock measurements (one miss, below), slack per clock at 8.771 and 8.474 ns (`make signoff` runs them all; the reset, scan and clock checks each run on a bad input too, which must fail);
- `make views` writes GDS, LEF abstract, netlist, and Liberty, SPEF and SDC for slow, typical and fast, one openroad session a corner, from the final database with its own extraction (run r09);
- the eco118 list of the review (R8, R12): the repaired base meets 8.474 ns for `core_clk` by 6 ps (at the writer's `read_index`) and at the macro inputs by 0.507 ns.

Open:
- the `eco118` revision itself (118 MHz by timing ECO on the routed base database);
- the kit's extra DRC rules and its density rules were not run on the final GDS (see the weaknesses);
- the clock lead of `u_spectra_a0` (below; row `flow:measure:lead` in `signoff/pending`).

The design is flat, so no flat-timing script across levels is needed.

Known weaknesses:
- `flow/measure.tcl` fails on run r09: `u_spectra_a0`'s `A_CLK` leads the `core_clk` registers by 0.215 ns at the slow corner, below the plan's 0.3 ns. The clock schedule found no tree net within reach that gave it more than 0.35 ns with placement parasitics, and the routed wires took the rest. Sign-off's hold at every macro input passes (+0.050 ns worst, at `u_overlap`, fast corner), so the macro's input hold is met, but with less margin than planned. A schedule that can add a delay cell ahead of the other macros' taps, or a tap placed for `u_spectra_a0`, would restore the lead; it needs a new clock tree stage.
- The flow's wire estimate (the kit's `setRC.tcl`) gives about a third of the extracted capacitance on long routed nets, so the routed base misses setup by 0.74 ns and slew and capacitance limits on a few nets until the two repair rounds on the routed database read sign-off's parasitics. A wire estimate correlated to sign-off's extraction would let the earlier repairs see it.
- The clock schedule names its `axi_clk` delay cells and their nets from one stem; `insert_buffer` numbers each on its own, which in run r09 gave a long-net buffer the name of a net and stopped sign-off's Verilog reader. The long-net split now uses two stems; the delay cells of the tree stage still use one (no collision in r09), and the change waits for the next clock tree run.
- The kit's density rules were not run, and the block has no metal fill of its own.
- The kit's extra DRC rules run on one core each, and two took over three hours on the base GDS of run r08; the sign-off configuration leaves them out, as a release run of a design over 10,000 cells does (on that GDS, five of the six extra-rule groups finished with no marker; the latch-up group did not finish). They were not run on the GDS of run r09.
- Four mutants survive (10, 20, 28 and 106). A butterfly clock gate held open changes power only; the bench may not look inside the design, and the mutated netlist names the gated clock by a number. The other three change registers that already hold the mutant's value: `ok_q` is 0 whenever the fetch unit is idle (a proof on the module alone holds), the scheduler's member count is 0 through the range pass, and `start_inverse_q` is already clear at the first filter row. Proofs of the last two did not finish in 25 minutes.
- The bench no longer judges `scan_out`, which the specification holds low only until scan insertion; on the final netlist it carries each chain's last flop.
- The butterfly and the matched filter each carry their own copy of the arithmetic functions (saturation, level, and the 16 x 8 product split); a shared package would hold them once. Moving them changes the RTL, so it waits for the next RTL change.
- The 5-bit exponent is not checked in the RTL; the reference model checks that it stays below 25.
- The cell count is about twice the plan's estimate of about 31,000 (61,303 logic cells, within the 62,000 of the limits); most of the logic is the 20 multipliers and their pipelines.

## Building and testing

Tools: the `signoff` command (the project's sign-off), Verilator, Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with NumPy, and pytest.

```
make test                # the CI command: model, unit benches, testbench, coverage, mutants, flow to global placement and its checks
make -C flow place       # synthesis, floorplan and global placement into build/flow
make -C flow check       # post-placement checks of constraints, macros, supplies, floorplan and scan plan
make signoff             # from a clean checkout to GDS, both repair rounds, the whole sign-off run with --record and the own checks (about 2 hours on 8 threads here)
make views               # hand-off views of the final database
python3 model/schedule.py
signoff run signoff/bfi.toml --only lock,design,bench
```

`.ci/run` installs the Python packages and calls `make test`.
Runs are recorded in [runs/runs.rst](runs/runs.rst), one record each.
