# Wapiti-PDC

Wapiti-PDC is the pen digitizer controller of an interactive whiteboard, built in IHP SG13G2. Two receivers take the 12-bit DDR samples of an X and a Y analog front end (AFE), an eight-lane correlator on eight two-port SRAMs correlates every sample with the references of four pen slots, an unmixer separates simultaneous pens with the host's inverse Gram matrix, and peak and track units report each pen's position to 1/256 of a loop pitch over SPI. The chip has memory BIST on its 11 SRAMs and full scan with staggered shift clocks, in a 74-pad ring. It is implemented flat as one level, `wapiti` (top module `wapiti_chip`).

![Floorplan of run closing_3_eco1: macros with their halos, the keep-out (hatched), the placement regions and the TopMetal power grid](runs/floorplan_layout.png)

## Targets and results

Nothing is signed off. The figures come from run `closing_3_eco1`: the flow of commit 97415a4 (tree stage at 3009411, synthesis and placement at 79f2d6b, unchanged since) in a clean clone beside the locked limits, through the first round of the ECO stage, then `make -k final-gds signoff-run` and `make own-checks`. Its verdict is SIGNOFF FAIL with 26 checks passed, the lock compared; slack, clocks and electrical fail, and every miss is in `signoff/pending`. The clone was restarted twice at a later stage, and the sign-off ran on the first ECO round's database in a second clone for the session's time; `runs/closure.rst` gives the sequence, and `runs/runs.csv` every run. The flow has changed since that run; "State" says how, and how far its closing run came.

| target | specification | measured (`closing_3_eco1`) | source |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV, 0.22 ns setup uncertainty | 7.35 ns (136 MHz), setup slack >= 0 in every mode | func -0.386 ns slow (32 of 17,339 endpoints, TNS -3.50 ns), +2.571 ns typical, +4.146 ns fast; shift +16.265 / +12.857 / +7.023 ns; capture +10.009 / +9.993 / +9.949 ns; recovery +1.203 ns, removal +0.285 ns or more | sign-off slack |
| hold, every mode, slow / typical / fast | >= 0 | func **-0.073** (2 endpoints) / +0.041 / **-0.040** ns (5); shift +0.046 / +0.048 / +0.048 ns; capture +0.053 / +0.054 / +0.050 ns | sign-off slack |
| hold buffers | under 8% of cell area | 3.42% (2,282 cells, 34,862 of 1,018,833 um2) | `make final-hold-share` |
| size | about 38,500 logic cells at 4 pen slots (the requirements' 32,000 is an estimate) | 38,521 logic cells at 4 pen slots | sign-off size, `runs/trial_synthesis.rst` |
| memories | 11 SRAMs | 11 (8 ACC, 2 AMP, 1 CFG) | sign-off macros |
| utilization | 52% | 52.4% (67.2% with cells added by placement, tree, repair and ECO) | `scripts/check_floorplan.py` on `final.def` |
| die and core | from 52% utilization; die at most 6,190,000 um2 (locked goal) | die 2,486 um square (6,180,196 um2), core 1,723.68 um square at (380.16, 381.78) | floorplan, sign-off lock |
| pads | 74: N 18, E 20, S 19, W 17 | 74, every port on its side and in order (`doc/pinout.rst`) | `make final-pinout` |
| scan groups | each 20 to 30% of the scan flops | 24.7, 26.2, 25.2, 23.8% of 7,856 (`doc/stagger_groups.rst`) | stitching, own floorplan check |
| global route | no overflow | the last incremental route warned of congestion (GRT-0115) and wrote no report | flow `12_grt` |
| routing, DRC of the router | no marker | 0 | sign-off routing |
| antenna | no violation | 0 | sign-off antenna |
| DRC (kit deck) | no marker | 0 | sign-off drc |
| LVS | clean | 25 of 25 items passed | sign-off lvs |
| electrical | within Liberty limits | **18 slew** (memory BIST clock pins), **15 capacitance** (AMP outputs), 0 fanout misses at slow | sign-off electrical |
| clocks | slew 150 ps, port skew 1.2 ns | **261.5 ps** on 19 flops at typical; capture port skew **1.447 ns**; func and shift port skew pass | sign-off clocks |
| IR drop, functional | 1.6% at the workload's power | 1.07% (VSS), 1.02% (VDD) at 63.3 mW | sign-off ir, power |
| IR drop, shift | 2% per core rail at 1.25 x the busiest 10 ns window, slow and fast | slow 1.39% VDD, 1.50% VSS; fast **2.02% VDD, 2.06% VSS** (three groups in one window; `doc/ir.rst`) | `make final-shift-ir` |
| throughput (locked goals) | busy >= 72%, 0 dropped samples, <= 32 cycles per unmixed line | 73.5%, 0, 32 | sign-off bench, goals |
| coverage | 90% of lines and branches | 98.7% and 96.6% | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control logic | 26 of 30 (86.7%), 19 of 20 (95%) | sign-off mutants |
| final netlist | bench passes from random starts; shift, BIST and four-state reset pass | all pass | sign-off gatesim, `make gatesim-shift`, `make gatesim-bist`, `make gatesim-xreset` |
| logic equivalence | final netlist equal to synthesis and RTL | equal | sign-off equiv, rtl |
| hand-off views | read back by their tools | 19 of 19 items | `make handoff-check` |

## State

Closed: the specification, interface manual and plan review table (`doc/`), the bit-true reference model, the RTL of every unit at full size, the constraints for `func`, `shift` and `capture`, a flow of make stages from synthesis through an ECO stage to the final GDS with seal ring and fill, the hand-off views with their check, and the hand-off documents (`doc/pinout.rst`, `doc/stagger_groups.rst`, `doc/ir.rst`, `doc/integration.rst`) with their generators (`make handoff-docs`). In `closing_3_eco1` lock, DRC, LVS, antenna, routing, structure, equivalence, rtl, crossings, grid, constrained, gatesim, power, IR, the goals and recovery pass, shift and capture meet setup and hold at every corner, and every own check passes but shift IR at the fast corner.

Open (`signoff/pending`, from `closing_3_eco1`): func setup at slow (-0.386 ns, frequency word to the reference generators' phase adders), func hold at ACC data pins (-0.073 ns slow, -0.040 ns fast), memory BIST clock pin slews, AMP output loads, clock slew on 19 receiver flops and the capture port skew. Own check: shift IR at the fast corner (2.02% VDD, 2.06% VSS against 2%). Release 1.0 is not built. The RTL is frozen at its last change, commit 9576c33 (`doc/spec.rst`, "Floorplan").

Since that run, the flow fixes the cause of each open class at its stage (commits 6b49e1c to cac39f7, `runs/closure.rst`, "Second round"): tree and repair buffers over the memories join the nearest region instead of being legalized into the gaps, each memory's clock buffer takes the BIST clock pins and sits beyond the halo, the AMP read data pins drive buffers fixed under them, the frequency word registers sit in their generator's band, the falling-edge clock inverters are balanced on the falling edge, and the TopMetal2 straps are 6 um wide. Its closing run `closing_4` (cac39f7) met setup and hold at the tree stage and cleared its first global route and its detailed route, and was stopped with the session in the detailed route's antenna passes, so none of these fixes has a sign-off yet and the table above still gives `closing_3_eco1`.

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
| `make signoff` | the level to GDS, the own checks and `signoff run --record`; at eight threads the flow alone took about three hours to the ECO stage in `closing_4` |
| `make handoff` | GDS, LEF, Liberty for each corner, netlists, SPEF and SDC in `build/handoff/` (`doc/handoff.rst`) |
| `make handoff-docs RUN_NAME=...` | regenerates the pinout, the stagger group map, the IR results and the floorplan picture from `build/flow` and the sign-off folder |
| `make model` | regenerates the testbench vectors from `tests/cases/*.json` |
| `make bench` | runs the testbench, coverage and the mutants through `signoff run --only lock,design,bench,coverage,mutants` |

`make ci` took 32 minutes on a clean clone of commit cac39f7 with an empty HOME, at 6 threads beside an 8-thread flow run on this machine (15 cores). `build/` holds every result and is not committed. Each flow stage saves its database and is redone only when the content of its inputs changes.
