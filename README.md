# Wapiti-PDC

Wapiti-PDC is the pen digitizer controller of an interactive whiteboard, built in IHP SG13G2. Two receivers take the 12-bit DDR samples of an X and a Y analog front end (AFE), an eight-lane correlator on eight two-port SRAMs correlates every sample with the references of four pen slots, an unmixer separates simultaneous pens with the host's inverse Gram matrix, and peak and track units report each pen's position to 1/256 of a loop pitch over SPI. The chip has memory BIST on its 11 SRAMs and full scan with staggered shift clocks, in a 74-pad ring. It is implemented flat as one level, `wapiti` (top module `wapiti_chip`).

![Floorplan of run closing_5: macros with their halos, the keep-out (hatched), the placement regions and the TopMetal power grid](runs/floorplan_layout.png)

## Targets and results

Nothing is signed off. The figures come from run `closing_5`: one uninterrupted `ECO_ROUNDS=1 make -k signoff THREADS=8` in a clean clone of commit a1645f1 beside the locked limits (05:30 to 10:32, one ECO round for the session's time). Its sign-off gave SIGNOFF FAIL with 25 checks passed and the lock compared; drc, clocks and electrical fail, and slack is open under its pending rows. `signoff run --release` on the same build gave SIGNOFF FAIL too (`runs/release_1_0.rst`). Every miss is in `signoff/pending`; `runs/closure.rst` ("Third round") gives the causes, and `runs/runs.csv` every run. Later commits change the flow without a run yet ("State").

| target | specification | measured (`closing_5`) | source |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV, 0.22 ns setup uncertainty | 7.35 ns (136 MHz), setup slack >= 0 in every mode | func **-0.303 ns** slow (31 of 17,333 endpoints, 3.204 ns in all), +2.643 ns typical, +4.226 ns fast; shift +5.358 / +12.968 / +7.088 ns; capture +9.826 / +9.877 / +9.877 ns; recovery and removal met | sign-off slack |
| hold, every mode, slow / typical / fast | >= 0 | func +0.040 / **-0.009** (1 endpoint) / **-0.050** ns (2); shift +0.054 / +0.075 / +0.062 ns; capture +0.054 / +0.075 / +0.058 ns | sign-off slack |
| hold buffers | under 8% of cell area | 3.29% (2,105 cells, 33,194 of 1,008,244 um2) | `make final-hold-share` |
| size | about 38,500 logic cells at 4 pen slots (the requirements' 32,000 is an estimate) | 38,521 logic cells at 4 pen slots | sign-off size, `runs/trial_synthesis.rst` |
| memories | 11 SRAMs | 11 (8 ACC, 2 AMP, 1 CFG) | sign-off macros |
| utilization | 52% | 52.4% (66.5% with cells added by placement, tree, repair and ECO) | `scripts/check_floorplan.py` on `final.def` |
| die and core | from 52% utilization; die at most 6,190,000 um2 (locked goal) | die 2,486 um square (6,180,196 um2), core 1,723.68 um square at (380.16, 381.78) | floorplan, sign-off lock and goals |
| pads | 74: N 18, E 20, S 19, W 17 | 74, every port on its side and in order (`doc/pinout.rst`) | `make final-pinout` |
| scan groups | each 20 to 30% of the scan flops | 24.7, 26.2, 25.2, 23.8% of 7,856 (`doc/stagger_groups.rst`) | stitching, own floorplan check |
| global route | no overflow | 0 after the first route and after each incremental route | flow `12_grt` |
| routing, DRC of the router | no marker | 0 | sign-off routing |
| antenna | no violation | 0 | sign-off antenna |
| DRC (kit deck) | no marker | **3**: TopVia2 width (2) and space (1) at (372, 473) um, where a 6 um TopMetal2 strap met the core edge | sign-off drc |
| LVS | clean | 25 of 25 items passed | sign-off lvs |
| electrical | within Liberty limits | **17 slew** (AMP address pins, 0.652 ns against 0.595 ns), 0 capacitance, **1 fanout** (a tree level net with 9 loads against 8) | sign-off electrical |
| clocks | slew 150 ps, port skew 1.2 ns | **171.2 ps** on 1 flop at typical; port skew passes in every mode (worst 0.898 ns) | sign-off clocks |
| IR drop, functional | 1.6% at the workload's power | 0.93% (10.0 mV) at 61.7 mW | sign-off ir, power |
| IR drop, shift | 2% per core rail at 1.25 x the busiest 10 ns window, slow and fast | slow 1.92% VDD, 1.70% VSS; fast **2.37% VDD, 2.08% VSS** (three groups in one window; `doc/ir.rst`) | `make final-shift-ir` |
| throughput (locked goals) | busy >= 72%, 0 dropped samples, <= 32 cycles per unmixed line | 73.5%, 0, 32 | sign-off bench, goals |
| coverage | 90% of lines and branches | 98.7% and 96.6% | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control logic | 26 of 30 (86.7%), 19 of 20 (95%) | sign-off mutants |
| final netlist | bench passes from random starts; shift, BIST and four-state reset pass | all pass; the shift run also compares each chain's first clock edge with its stagger group | sign-off gatesim, `make gatesim-shift`, `make gatesim-bist`, `make gatesim-xreset` |
| logic equivalence | final netlist equal to synthesis and RTL | equal | sign-off equiv, rtl |
| hand-off views | read back by their tools | 19 of 19 items | `make handoff-check` on `closing_5` |

## State

Closed: the specification, interface manual and plan review table (`doc/`), the bit-true reference model, the RTL of every unit at full size, the constraints for `func`, `shift` and `capture`, a flow of make stages from synthesis through an ECO stage to the final GDS with seal ring and fill, the hand-off views with their check, and the hand-off documents (`doc/pinout.rst`, `doc/stagger_groups.rst`, `doc/ir.rst`, `doc/integration.rst`) with their generators (`make handoff-docs`), regenerated from `closing_5`. In `closing_5` lock, LVS, antenna, routing, structure, equivalence, rtl, crossings, grid, constrained, gatesim, power, IR, the goals and recovery pass; the capture port skew (1.447 ns in `closing_3_eco1`) and the AMP output loads now pass; shift and capture meet setup and hold at every corner; every own check passes but shift IR at the fast corner.

Open (`signoff/pending`, from `closing_5`): func setup at slow (-0.303 ns, the accumulator add of lane 6 with tree skew against it), func hold at an AMP data pin (-0.009 ns typical, -0.050 ns fast), the AMP address pin slews, one clock pin slew at 171.2 ps, one tree net at fanout 9, and three TopVia2 DRC markers. Own check: shift IR (fast 2.37% VDD, 2.08% VSS; slow within 2%). The ECO stage ran one round for the session's time. Release 1.0 was built by `closing_5` and its release run failed (`runs/release_1_0.rst`), so there is no release. The RTL is frozen at its last change, commit 9576c33 (`doc/spec.rst`, "Floorplan").

Since `closing_5` (commit f36f9b0 and later, no full run yet): the TopMetal2 straps are back at 2.2 um, since at 6 um the shift drop at slow rose from 1.39% to 1.92% at about the same current and the DRC markers above came from them; and a memory clock buffer, a falling-edge inverter or a receiver test clock joins a tree level only where that level is below the fanout limit.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `wapiti_chip` is the pad ring, `wapiti_core` the core |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-true reference model, the host's matrix calculation, the analyses and the vector generator |
| `tests/cases/` | case definitions, generated vectors and the bad inputs that the project's own checks must reject |
| `sdc/` | constraints for the modes `func`, `shift` and `capture` |
| `flow/` | the OpenROAD Tcl stages and the Python scripts on OpenDB (pads, macros, regions, scan chains) |
| `scripts/` | the project's own checks: floorplan and scan targets, gate-level runs (`scripts/gatesim`), final layout checks (`scripts/final`, `scripts/shift_ir.py`), the power feed points and the layout picture |
| `mk/` | make fragments for finishing, hand-off views, gate-level runs and final layout checks |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface manual, integration notes, constraints, reference model, test plan and the plan review table |
| `runs/` | the runs table and a record of each run that decided something |

## Tools

The project needs the `signoff` command (version 1.6), which is the project's sign-off: only its verdict SIGNOFF PASS signs the design off. It also needs Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test and vector check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, the floorplan and scan check with its bad inputs, `signoff run --early` on the placed database, and the gate-level runs on the placed netlist with every own check on its bad inputs |
| `make place` | synthesis, floorplan, pads, macros, regions, scan replacement, power grid, global placement, chain stitching and detailed placement, in `build/flow/` |
| `make cts`, `make global-route`, `make route`, `make eco`, `make final` | clock tree, global route with drive and antenna repair, detailed route with fill cells, the ECO stage on the routed database (hold, drive and setup sizing on extracted parasitics, then an incremental route), and the final database, DEF, netlists and SPEF, in `build/flow/` |
| `make final-gds` | stream, seal ring, fill and the merged `build/flow/final.gds` (`doc/finishing.rst`) |
| `make own-checks` | the floorplan and scan check on `final.def`, the gate-level runs (`doc/gatesim.rst`) and the final layout checks (`doc/final_checks.rst`) |
| `make signoff` | the level to GDS, the own checks and `signoff run --record`; at eight threads `closing_5` took 5 hours 2 minutes with one ECO round, of which detailed route 1 hour 54 minutes, the ECO round 61 minutes and the sign-off about 66 minutes, most of it the kit's DRC |
| `make handoff` | GDS, LEF, Liberty for each corner, netlists, SPEF and SDC in `build/handoff/` (`doc/handoff.rst`) |
| `make handoff-docs RUN_NAME=...` | regenerates the pinout, the stagger group map, the IR results and the floorplan picture from `build/flow` and the sign-off folder |
| `make model` | regenerates the testbench vectors from `tests/cases/*.json` |
| `make bench` | runs the testbench, coverage and the mutants through `signoff run --only lock,design,bench,coverage,mutants` |

`make ci` took 34 minutes on a clean clone of commit a1645f1 with an empty HOME, at 6 threads beside an 8-thread flow run on this machine (15 cores). `build/` holds every result and is not committed. Each flow stage saves its database and is redone only when the content of its inputs changes.
