# Camas-BFI beam interleaver

`bfi` is the dual-frequency beam interleaver of a forward-looking sonar processor, one flat block on IHP SG13G2 with ten 512x64 SRAM macros.
It forms 256-sample overlap-save blocks from a 16-element stream, runs range FFTs, the matched filter of both bands, spatial FFTs and inverse range FFTs in place in two sets of spectra banks, and sends 16 beams of 96 range samples per band to image formation.
The base revision targets 114 MHz, and a second revision (`eco118`) is to reach 118 MHz by timing ECO on the routed base database.

![bfi after global placement, commit d528ba5, run r05: macros tan with their pin edges green, standard cells grey, soft blockages outlined red](runs/bfi_place.png)

The specification is [doc/plan.rst](doc/plan.rst) with the interface in [doc/interface.rst](doc/interface.rst), the integration notes are in [doc/integration.rst](doc/integration.rst), and the review findings and their tests are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**.
The RTL, the reference model, the testbench and the flow through global placement are in place, and CI holds them at every landing.
Clock trees, routing, GDS and a whole `signoff` run have not been done yet, so most sign-off checks have not run; `signoff/pending` lists them.

| target | required | measured | source |
|---|---|---|---|
| block cycles, set swap to last beat | at most 24,000 | 22,843 | testbench `+test=workload`, `signoff --only bench`, commit d528ba5 |
| block cycles, schedule model | at most 24,000 | 22,838 (two units), 42,806 (one unit) | `python3 model/schedule.py`, commit e2a2dd4 |
| `BUTTERFLY_UNITS` | 1 to 2, 2 planned | 2 | the 24,000-cycle target needs two units |
| cells at synthesis | about 31,000 planned, 62,000 in the limits | 63,105 logic cells and 5,972 flops (130,548 with the buffers that ABC leaves); first synthesis 62,879 (run r01); 53,880 with one butterfly unit | run r05, `1_synth.odb`, commit d528ba5 |
| placed instances | | 73,723 (9,114 buffers, 5,972 flops) | run r05 |
| utilization after placement | 52% | 53.8% | run r05, `flow/check_plan.tcl` |
| die | about 3:1 | 3775.20 x 1273.86 um (core 3755.04 x 1251.18 um) | run r05 |
| setup WNS at placement, slow corner, 8.771 ns | no worse than -0.44 ns | -0.06 ns (3 endpoints) | run r05 |
| macro read paths at 8.474 ns, placement | met | +0.61 ns worst (`u_spectra_a2`) | run r05 |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | whole `signoff` run on the RTL of commit d528ba5 |
| coverage | 90% lines and branches | 100% lines, 100% branches | whole `signoff` run on the RTL of commit d528ba5 |
| gate-level simulation of the synthesized netlist | every run passes | 12 of 12 runs pass | the same run; the final netlist does not exist yet |
| early sign-off on the placed database | PARTIAL with no failure | PARTIAL: lock, sdc, constrained, exceptions pass | `signoff --early`, run r05 |
| routed WNS and hold, DRC, LVS, IR drop | | not run | |

Placement timing is read with the slow Liberty, placement parasitics, ideal clocks, scan flops, clock gates, 5% derates and 250 ps of setup uncertainty.
The instance count is twice the plan's estimate.
About 79% of the logic is the 20 16x16 multipliers and their pipelines: the matched filter (12 multipliers, about 44% of the cells) and the two butterfly units (four each).
Nothing was padded or cut.

## Closed and open

Closed:
- specification, interface, integration notes and review table;
- bit-exact reference model, schedule model and vector generator;
- RTL of every unit of the plan, with the R4, R5, R6 and R8 assertions;
- self-checking testbench of twelve runs, mutants and coverage above their bars;
- constraints for `func` and `shift`, flow through global placement on the measured outline, with the floorplan, pin, grid and scan-plan checks;
- the reset structure check (every flop reset by a synchronizer of its own clock), on the synthesized netlist;
- the scan shift simulation through all 8 chains of the placed netlist: chains 0 to 6 hold 821 `core_clk` flops each and chain 7 the 225 `axi_clk` flops, and two random patterns come out unchanged (`make scan-shift`, cells from the kit's Liberty because its Verilog flops do not switch in Verilator);
- the four-state reset simulation in Icarus: no control output is unknown from the first accepted edge after reset (`make fourstate`). Icarus 13 stops on the scheduler's struct member selects, so the simulation runs on the netlist that Yosys elaborates from the RTL, not on the source itself.

Open (each stands in `signoff/pending` or below):
- clock trees with the `A_CLK` schedule of the plan, timing repair, routing, GDS, and the first whole `signoff` run;
- gate-level simulation, equivalence, crossings, power, IR drop, DRC and LVS, which need the routed database;
- the scan shift simulation on the final netlist;
- the `eco118` revision.

The design is flat, so no flat-timing script across levels is needed.

Known weaknesses:
- Four mutants survive. Three change nothing that the specification defines at the ports: a butterfly clock gate held open (power only), and two scheduler conditions whose registers are already at the value the mutant would hold (`bfi_scheduler.sv` lines 274 and 785). The fourth (`bfi_coef_fetch.sv` line 64) was proved equivalent in one run and left undecided in another on a loaded machine.
- The 5-bit exponent is not checked in the RTL; the reference model checks that it stays below 25 on every block it processes.
- Against floating-point FFTs the model's largest error is 143 output LSBs times the exponent's scale, at range sample 0 of beam 0 of the low band, where the rounding of the read-side shift toward minus infinity collects; elsewhere it stays within 55.
- A first clock-tree attempt with the stock settings (stopped, not recorded as a run) met hold misses of up to 2.5 ns on scan paths into the macro capture flops; the tree needs the plan's own clocking before routing.

## Building and testing

Tools: the `signoff` command (the project's sign-off), Verilator, Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with NumPy, and pytest.

```
make test                # the CI command: model, unit benches, testbench, coverage, mutants, flow to global placement and its checks
make -C flow place       # synthesis, floorplan and global placement into build/flow
make -C flow check       # post-placement checks of constraints, macros, supplies, floorplan and scan plan
python3 model/schedule.py
signoff run signoff/bfi.toml --only lock,design,bench
```

`.ci/run` installs the Python packages and calls `make test`.
Runs are recorded in [runs/runs.rst](runs/runs.rst), one record each.
