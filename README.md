# Wapiti-PDC

Wapiti-PDC is the pen digitizer controller of an interactive whiteboard, built in IHP SG13G2. Two receivers take the 12-bit DDR samples of an X and a Y analog front end (AFE), an eight-lane correlator on eight two-port SRAMs correlates every sample with the references of four pen slots, an unmixer separates simultaneous pens with the host's inverse Gram matrix, and peak and track units report each pen's position to 1/256 of a loop pitch over SPI. The chip has memory BIST on its 11 SRAMs and full scan with staggered shift clocks, in a 74-pad ring. It is implemented flat as one level, `wapiti` (top module `wapiti_chip`).

![Placed layout](runs/placed_layout.png)

## Targets and results

Placement figures come from commit 32e481c, testbench, coverage and mutant figures from commit b2e5c75, trial clock-tree and global-route figures from commit eb75837, and each from the run named in the last column, which are recorded in `runs/` (the runs table `runs/runs.csv` and one record for each run that decided something). Nothing here is signed off: the design has been placed, and given a clock tree and a global route only in a trial, but not routed or run through a whole `signoff run`.

| target | specification | measured | run |
|---|---|---|---|
| core clock at the slow corner (1.08 V, 125 C), 5% OCV, 0.22 ns setup uncertainty | 7.35 ns (136 MHz), WNS >= 0 | placed: WNS -0.032 ns, TNS -0.059 ns (ideal clocks, placement parasitics) | `place_scan_input_gate` |
| size | about 32,000 cells, 3 to 5 pen slots | 38,624 logic cells at 4 pen slots; about 31,700 estimated at 3 | trial synthesis (`runs/trial_synthesis.rst`) |
| memories | 11 SRAMs | 11 (8 ACC, 2 AMP, 1 CFG) | trial synthesis |
| starting utilization | 52% | 51.6% (0.783 mm2 of cells in 1.517 mm2) | `place_scan_input_gate`, `make check-floorplan` |
| pads | 74: N 18, E 20, S 19, W 17 | 74, each signal pad on its side | `make check-floorplan` |
| keep-out | 300 x 300 um at the core's north-east | no cells and no wires inside | `make check-floorplan` |
| scan groups | each chain in one group, no group over 30% of scan flops | 24.7, 26.2, 25.2, 23.8% of 7,856 flops (`runs/stagger_group_map.csv`) | `make check-floorplan` |
| throughput (locked goals) | busy at least 72%, 0 dropped samples, at most 32 cycles per unmixed line | busy 73.50%, 0 dropped samples, 32 cycles per line | `+test=workload` |
| coverage | 90% of lines and of branches | 98.6% of lines, 96.5% of branches | `make bench` |
| constraints | every endpoint constrained, every exception with a reason | `signoff run --early` passes lock, constrained, sdc and exceptions | `make ci-early` |
| hold and hold buffers, trial clock tree | hold >= 0 at slow and fast, hold buffers under 8% of cell area | +0.016 ns slow, +0.015 ns fast, 4.06% (placement parasitics, setup WNS -0.506 ns after the tree) | `cts_trial_two_corner_hold` (`runs/trial_cts_global_route.rst`) |
| global route, trial | no overflow | 750, all on the bond-pad nets in the pad ring; none in the core | `grt_trial` |
| IR in both modes, DRC, LVS, routed timing, shift and BIST on the final netlist | as the requirements give | not run yet | |


## State

Closed: the specification, interface manual and plan review table (`doc/`), the bit-true reference model and its analyses (`doc/model.rst`), the RTL of every unit at full size (four pen slots, 11 SRAMs), the constraints for `func`, `shift` and `capture`, and the flow through detailed placement with the scan chains stitched. `signoff run --only lock,design,bench,coverage,mutants` passes: all twelve testbench runs pass in 21.6 s of simulation, they cover 98.6% of the RTL's lines and 96.5% of its branches, and they catch 27 of 30 mutants over all modules and 17 of 20 in control logic (`doc/test_plan.rst`). The flow through placement and its checks, and `signoff run --early` on the placed database, pass in CI.

Open: the committed clock-tree and routing stages, the GDS, the whole sign-off run, routed timing and hold, IR drop in functional and shift modes, the staggered shift simulation and BIST on the final netlist. A trial clock tree and global route outside CI (`runs/trial_cts_global_route.rst`) gave the first figures above and the next changes: the bond-pad nets joined in the pad stage, a chosen macro clock advance (the tree gave 0.49 to 1.13 ns against the planned 0.8 ns), a stronger stagger multiplexer cell, and buffering of `scan_en`. The pen-slot count is open too: four slots measure 38,624 cells, and three would come nearer the planned 32,000 by estimate, but would give 9 SRAMs instead of the required 11 (`runs/trial_synthesis.rst`).

The placement figures above come from commit 32e481c, the testbench, coverage and mutant figures from commit b2e5c75, and the trial clock-tree and global-route figures from commit eb75837.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `wapiti_chip` is the pad ring, `wapiti_core` the core |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-true reference model, the host's matrix calculation, the analyses and the vector generator |
| `tests/cases/` | case definitions, generated vectors and the bad inputs that the project's own checks must reject |
| `sdc/` | constraints for the modes `func`, `shift` and `capture` |
| `flow/` | the OpenROAD Tcl stages and the Python scripts on OpenDB (pads, macros, regions, scan chains) |
| `scripts/` | the project's own checks (floorplan and scan targets) and the layout picture |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface manual, integration notes, constraints, reference model, test plan and the plan review table |
| `runs/` | the runs table and a record of each run that decided something |

## Tools

The project needs the `signoff` command (version 1.6), which is the project's sign-off: only its verdict SIGNOFF PASS signs the design off. It also needs Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test and vector check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, the floorplan and scan check with its bad inputs, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, pads, macros, regions, scan replacement, power grid, global placement, chain stitching and detailed placement, in `build/flow/` |
| `make cts`, `make global-route` | trial clock tree (with setup and hold repair at both corners) and global route on the placed database, in `build/cts/`, outside CI |
| `make model` | regenerates the testbench vectors from `tests/cases/*.json` |
| `make bench` | runs the testbench, coverage and the mutants through `signoff run --only lock,design,bench,coverage,mutants` |

`make ci` took 7.5 minutes on a clean clone with an empty HOME, at 8 threads on this machine (15 cores). `build/` holds every result and is not committed. Each flow stage saves its database and is redone only when the content of its inputs changes.
