# Wapiti-PDC

Wapiti-PDC is the pen digitizer controller of an interactive whiteboard, built in IHP SG13G2. Two receivers take the 12-bit DDR samples of an X and a Y analog front end (AFE), an eight-lane correlator on eight two-port SRAMs correlates every sample with the references of four pen slots, an unmixer separates simultaneous pens with the host's inverse Gram matrix, and peak and track units report each pen's position to 1/256 of a loop pitch over SPI. The chip has memory BIST on its 11 SRAMs and full scan with staggered shift clocks, in a 74-pad ring. It is implemented flat as one level, `wapiti` (top module `wapiti_chip`).

![Floorplan of run closing_16: macros with their halos, the keep-out (hatched), the placement regions and the TopMetal power grid](runs/floorplan_layout.png)

## Targets and results

**Signed off: SIGNOFF PASS for `wapiti`, 29 checks passed**, the lock compared, in run `closing_16` at commit c451202. The run is `make -k signoff THREADS=12` in a clean clone of commit 08aa46c beside the locked limits, from synthesis through the ECO stage (22:51 to 01:50). The clone was then moved forward to c451202, which adds the area stage and changes only the testbench and documents besides, so that make redid no earlier stage, and the same command went on from the area stage to the sign-off (02:04 to 03:24). Every own check on its final database passes: the floorplan and scan check, the gate-level shift, BIST and four-state reset runs, the hold-buffer share, the pinout and the shift IR drop. The hand-off views pass `make handoff-check` (`closing_16_handoff`), and the hand-off documents are made from this run. Release 1.1: see "Release". `runs/closure.rst` ("Twelfth round") gives the run, `runs/runs.csv` every run.

| target | specification | measured (`closing_16`) | source |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV, 0.22 ns setup uncertainty | 7.35 ns (136 MHz), setup slack >= 0 in every mode | func **+0.072 ns** slow (lane 0's ACC read data `u_acc.rd_data[0]` to `u_lane.wr_data[31]`), +2.887 ns typical, +4.376 ns fast; shift +8.886 / +14.711 / +12.547 ns; capture +9.612 / +9.760 / +9.805 ns; recovery and removal met | sign-off slack (57 of 57) |
| hold, every mode, slow / typical / fast | >= 0 | func +0.135 / +0.119 / +0.067 ns; shift +0.104 / +0.077 / **+0.059 ns** (at fast `u_frame.g_slot[0].code_word[2]` to `code_word[0]`'s scan input); capture +0.111 / +0.084 / +0.059 ns | sign-off slack |
| hold buffers | under 8% of cell area | 3.35% (2,152 cells, 33,757 of 1,009,022 um2) | `make final-hold-share` in `make signoff` |
| size | about 38,500 logic cells at 4 pen slots (the requirements' 32,000 is an estimate) | 38,537 logic cells at 4 pen slots | sign-off size, `runs/trial_synthesis.rst` |
| memories | 11 SRAMs | 11 (8 ACC, 2 AMP, 1 CFG) | sign-off macros |
| utilization | 52% | 52.3% (66.5% with cells added by placement, tree, repair and ECO); bands `receiver_y` 52.1%, `middle` 51.8%, `lanes_23` 53.9% (53.949% after the area stage, 54.079% before it), `lanes_01` 53.8%, within the check's 54% | `scripts/check_floorplan.py` on `final.def` |
| die and core | from 52% utilization; die at most 6,190,000 um2 (locked goal) | die 2,486 um square (6,180,196 um2), core 1,723.68 um square at (380.16, 381.78) | floorplan, sign-off lock and goals |
| pads | 74: N 18, E 20, S 19, W 17 | 74, every port on its side and in order (`doc/pinout.rst`) | `make final-pinout` in `make signoff` |
| scan groups | each 20 to 30% of the scan flops | 24.7, 26.2, 25.2, 23.8% of 7,856 (`doc/stagger_groups.rst`) | stitching, own floorplan check |
| global route | no overflow | 0 after the first route and after each incremental route (ECO and area stages) | flow `12_grt`, `13_eco`, `13_area` |
| routing, DRC of the router | no marker | 0 | sign-off routing |
| antenna | no violation | 0 | sign-off antenna |
| DRC (kit deck with its extra rules) | no marker | 0 (863 rules and density; 921 markers inside the kit's pad cells, where a bond pad meets its I/O cell, not counted by the check) | sign-off drc |
| LVS | clean | 25 of 25 items passed | sign-off lvs |
| electrical | within Liberty limits | 0 slew, 0 capacitance, 0 fanout | sign-off electrical |
| clocks | slew 150 ps, port skew 1.2 ns | 129.6 ps at typical; port skew 0.926 ns (capture, slow, at `u_track.g_slot[0].vel_x_q[8]`) | sign-off clocks |
| IR drop, functional | 1.6% at the workload's power | 1.04% (11.2 mV, VSS; VDD 0.90%) at 61.4 mW | sign-off ir, power |
| IR drop, shift | 2% per core rail at 1.25 x the busiest 10 ns window, slow and fast | slow 1.55% VDD, 1.50% VSS; fast 1.67% VDD (groups 2 and 3 in one window), 1.59% VSS (groups 0 and 1); `doc/ir.rst` | `make final-shift-ir` in `make signoff` |
| throughput (locked goals) | busy >= 72%, 0 dropped samples, <= 32 cycles per unmixed line | 73.5%, 0, 32 | sign-off bench, goals |
| coverage | 90% of lines and branches | 98.7% and 96.6% | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control logic | 26 of 30 (86.7%), 19 of 20 (95%) | sign-off mutants |
| final netlist | bench passes from random starts; shift, BIST and four-state reset pass | all pass; the shift run also compares each chain's first clock edge with its stagger group | sign-off gatesim, `make gatesim-shift`, `make gatesim-bist`, `make gatesim-xreset` in `make signoff` |
| logic equivalence | final netlist equal to synthesis and RTL | equal | sign-off equiv, rtl |
| hand-off views | read back by their tools | 19 of 19 items | `make handoff-check` on `closing_16` |

## State

Closed: the specification, interface manual and plan review table (`doc/`), the bit-true reference model, the RTL of every unit at full size, the constraints for `func`, `shift` and `capture`, a flow of make stages from synthesis through an ECO stage and an area stage to the final GDS with seal ring and fill, the hand-off views with their check, the hand-off documents (`doc/pinout.rst`, `doc/stagger_groups.rst`, `doc/ir.rst`, `doc/integration.rst`) with their generators (`make handoff-docs`), and timing closure: `closing_16` signs off with every target met and every own check passing.

The last changes mend the frame's time limit and add a stage to the flow. A frame whose acquisition ended in the very cycle in which its time limit ran out was published and also counted as timed out in `COUNTERS[15:8]`; the limit now leaves out that cycle, so such a frame is published and not counted (08aa46c), and the testbench's `limit_end` run, which failed on the RTL before the mend, passes (6f4810f). With the mended netlist the repairs of the tree and global route stages took the `lanes_23` band to 54.079% of its area in synthesized cells, over the floorplan check's 54%. The area stage (c451202), between the ECO stage and the final database, gives 112 combinational cells with room in that band their next smaller size and routes their nets again, which brings the band to 53.949% with no view's worst slack changed.

Open: nothing in the sign-off or the own checks. Kept as notes in `runs/closure.rst` ("Not done"): the worst func setup path has 0.072 ns of slack at slow, and the ECO and area stages' views on max RC read the worst func setup about 0.28 ns lower than the sign-off; the ECO stage left 12 setup sizes out in `lanes_23`, since the band was over its bound before the ECO stage and the area stage runs after it; the band under CFG was 96.8% filled after detailed route in `closing_12`; the ECO rounds' reroutes run in the stage's own session.

What changed since `closing_8`:

| commit | change | run | result |
|---|---|---|---|
| 30202d8 | ECO stage: registers that still miss setup at slow take a later clock through buffers, within the room of the paths they launch and the hold room at their data and reset pins | `closing_8` | ECO views: func slow setup -0.893 ns before, -0.108 ns after round 1, +0.011 ns after round 2 (44 registers lagged); sign-off -0.188 ns (`closing_6_eco2`: -0.341 ns) |
| 45709e1 | ECO stage's views read the sign-off's RC: max RC at slow, min RC at fast | `closing_8_eco`: the ECO stage again on a copy of `closing_8`'s build (not a clean clone), then `signoff run --only lock,parasitics,corners,slack,electrical,clocks` | slack **passes** (57 of 57: func setup at slow +0.073 ns, hold at least +0.003 ns); clocks fail (234.5 ps on 5 receiver and FIFO clock pins, from one ECO clock buffer among pins 570 um apart); the rest of the sign-off not run |
| acf6b2f | ECO clock slew bar 188 ps at slow on max RC, clock buffers only among pins within 60 um, up to 4 rounds | `closing_8_eco2`: the same, with this ECO script and 3 rounds, then the same partial sign-off | **slack, clocks and electrical pass** (SIGNOFF PARTIAL, 6 of 6): func setup at slow +0.072 ns, hold at least +0.014 ns, clock pin slew 140.8 ps; DRC, LVS, IR, the rest of the sign-off and the own checks not run |
| 6f89158 | stagger groups 2 and 3 on the inverted clock through the kit's clock gate, with one delay step each for groups 1 and 3; the `scan_en` protocol stays | `stagger_gated`: `make ci` and the tree stage at 2 threads | at most two groups in any 10 ns window; shift IR estimate on the tree database fast 1.74% VDD, 1.80% VSS, slow 1.26%, 1.70%; no routed run yet |
| d73640b | `signoff/pending` without the func setup row: the sign-off fails a row under which nothing fails, and `closing_8_eco2` passes that check | `closing_10`: `ECO_ROUNDS=3 make -k signoff THREADS=12` in a clean clone beside the locked limits | stopped in global route: placement -0.092 ns, tree -0.018 ns, but the first route left 8 overflowed gcells at the ends of the channel between the AMP macros, and the incremental route after drive repair 340 (WNS -7.238 ns), since the channel's rows were 93% full after the tree and the legalizer moved cells 180 um across the macros |
| fe3a249 | `make ci` runs the bench beside the flow and the gate-level runs side by side | `ci_d73640b`: `.ci/run` in a clean clone, 3 threads beside `closing_10` | passed in 1,337 s (33 min one after another before) |
| 20e8570 | Metal3 keeps 0.3 of its tracks in reserve at global route, not 0.4 | trials on the tree databases of `closing_10` and `closing_8` | first route without overflow on both (WNS -1.116 ns against -1.412 ns; `closing_8`'s stage -1.048 against -1.104 ns); the route after drive repair on `closing_10`'s still congests (262 gcells) |
| a0eed1f | global route: the cells that drive repair did not add or resize stay locked while the new ones are legalized, and every placed cell while antenna repair places its diodes | `grt_lock`: the stage on `closing_10`'s tree database at 8 threads | no old cell moves; after drive repair 34 congested gcells and WNS -1.116 ns (262 and -1.971 ns unlocked); the route after antenna repair still stalls on non-default rules and was stopped |
| 4042934 | global route: no track reserve on Metal5; antenna repair allows congestion in its own routes; each route's congestion report under its own name | trials on `closing_10`'s tree database (`grt_antenna`, `grt_metal5`), then `closing_11`: `ECO_ROUNDS=3 make -k signoff THREADS=12` in a clean clone beside the locked limits | no congestion after any global route (43 gcells before), WNS -1.142 ns; detailed route 0 markers, antenna 0 after 3 passes; stopped in ECO round 1, whose antenna passes took about 35 minutes each (95, 36, 23 nets) |
| 7049de7 | ECO stage: the antenna passes run once, after the last round | `closing_11_eco`: `ECO_ROUNDS=3 make -k signoff THREADS=12` in the `closing_11` clone moved forward to 7049de7, from the ECO stage | ECO views after rounds 1 to 3: func slow setup -1.287, -0.518, -0.478 ns; shift hold at slow -0.586, -0.131, -0.536 ns; first antenna pass 61 min, 99 to 43 nets; stopped in the second pass |
| 1786c5f | ECO clock lag: the hold room at the register's scan data pin limits its lag too | `eco_scd`: the ECO stage on a copy of `closing_11`'s build | after round 1: shift hold -0.000 / -0.124 ns at slow / fast (-0.586 / -0.541 ns before), func hold +0.038 / -0.116 ns, func slow setup -0.718 ns (-1.287 ns); after round 2: func slow setup -0.553 ns, hold at least -0.054 ns (func and capture, fast); stopped in round 3 |
| d4dba90 | the channel between the AMP macros 35 um, taken from the band under CFG; each ECO antenna pass in a session of its own | trials `amp0_channel_35`, `eco_pass_fresh`, then `closing_12`: `ECO_ROUNDS=3 make -k signoff THREADS=12` in a clean clone beside the locked limits | channel 81% filled after the tree (95%); detailed route 55 min (92), ECO 55 min with 2 antenna passes; **SIGNOFF FAIL, 28 passed, failed slack only**: func setup -0.144 ns, func hold -0.168 / -0.147 / -0.145 ns; own checks pass but the `lanes_23` band at 54.0% |
| 998c82b, 4f4dc27 | ECO stage: a lag with a delay chain at its register's scan data pin; a hold chain ahead of a net whose pin had no free site | `eco_scan_chain`: the ECO stage on `closing_12`'s round-2 database at 3 threads; then `closing_13`: `ECO_ROUNDS=4 make -k signoff THREADS=12` in a clean clone beside the locked limits, stopped in the sign-off | trial: func setup at slow -0.452 to -0.176 ns, func hold at slow -0.186 to +0.056 ns in two rounds; `closing_13`: slack fails on one endpoint only (func and capture hold at fast -0.021 ns), func setup at slow +0.130 ns |
| efd0d26, c6be1f9, 9aae87f | ECO stage: setup sizes and upsizes within each region's bound of the floorplan check; a hold pin that no chain covers with both margins takes the most even split of hold and setup, a single buffer among the choices, above a 0.01 ns floor | `eco_t14`: the ECO stage on `closing_13`'s routed database at 3 threads; then `closing_15`: `make -k signoff THREADS=12` in a clean clone of 9aae87f beside the locked limits | **SIGNOFF PASS, 29 passed**: func setup at slow +0.060 ns, hold at least +0.053 ns (func, fast); every own check passes, `lanes_23` 53.994% |
| 08aa46c, 6f4810f | frame control: the time limit leaves out the cycle in which the acquisition ends, so a frame that ends then is published and not counted, aborted or soft-reset; the testbench's `limit_end` run bisects the limit to that cycle | `tb_limit`: the run on 0af7821 and on 08aa46c; then `closing_16`: `make -k signoff THREADS=12` in a clean clone of 08aa46c beside the locked limits, through the ECO stage | `limit_end` fails before the mend (limit 11,776 cycles published, `COUNTERS` 0x100 against 0) and passes after it; `closing_16` through the ECO stage: global route 0 overflow, WNS -0.957 ns, ECO views func slow setup -0.679 to -0.249 ns, hold at least +0.051 ns; the floorplan check fails on `lanes_23` at 54.079% |
| c451202 | the area stage: where a region is over the floorplan check's bound, combinational cells with room take their next smaller size, checked in every view, and their nets are routed again | `area_trial` on the ECO database of `closing_16`'s round 4, then `closing_16` moved forward to c451202 and resumed from the area stage | 112 sizes, 268 nets rerouted, 0 router markers, `lanes_23` 53.949%; **SIGNOFF PASS, 29 passed**: func setup at slow +0.072 ns, hold at least +0.059 ns; every own check passes |

Tried and not kept: the fifth round's floorplan changes (commits a88e792 to f5aa29c, reverted by 37ec319), a tree stage that tries each level for the memories' clock buffers (trial `memclk`: leads 0.52 to 0.97 ns, but global route WNS -1.170 ns against -1.104 ns), for the congestion of `closing_10` a full route after drive repair, rows on the AMP macros' pin-less edges, a held legalization and Metal3 at 0.2 (trials `grt_reroute`, `grt_fullroute`, `trial_f5`, `grt_legalize`, `grt_metal3`), and for the ECO stage's antenna passes a locked repair, Metal5 at 0.1, a repair on the global routes, diodes connected without a reroute and a repair margin of 50 (trials `eco_lock`, `eco_metal5`, `eco_antenna_grt`, `eco_antenna_free`, `eco_antenna_jumper`, `eco_diode_wired`, `eco_pass2_m50`), for the channel a placement blockage and routability on the global router (probes `gpl_blockage`, `gpl_grt`), and ECO rounds in sessions of their own (trial `eco_sessions`: the second round's global route stopped with GRT-0183), all in `runs/closure.rst`. The RTL changed after its freeze at 9576c33 only in `scan_stagger` (commit 6f89158), for the shift drop, and in `frame_ctrl` (commit 08aa46c), for the time limit in the cycle of the acquisition end.

## Release

Release 1.1 is built by `closing_16` (commit c451202) and judged by `signoff run signoff/wapiti.toml --release` on that build, 03:24 to 03:51 at `-j 12`: **SIGNOFF PASS wapiti: 30 passed** (the record check among them; not applicable: frozen, rebuilt, levels, faults). **Release 1.1 is made from commit c451202** (tag `v1.1`). `runs/release_1_1.rst` gives the build's commands, thread count, times, verdict and each own script's result, and what was not run. Release 1.0 (commit 9aae87f, `runs/release_1_0.rst`) lacks the mend of the time limit in the cycle of the acquisition end.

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
| `make cts`, `make global-route`, `make route`, `make eco`, `make area`, `make final` | clock tree, global route with drive and antenna repair, detailed route with fill cells, the ECO stage on the routed database (hold, drive and setup sizing on extracted parasitics, a later clock through buffers for registers that still miss setup where the paths they launch and their hold have room, then an incremental route), the area stage (smaller sizes for cells with room in a region over the floorplan check's bound, then an incremental route), and the final database, DEF, netlists and SPEF, in `build/flow/` |
| `make final-gds` | stream, seal ring, fill and the merged `build/flow/final.gds` (`doc/finishing.rst`) |
| `make own-checks` | the floorplan and scan check on `final.def`, the gate-level runs (`doc/gatesim.rst`) and the final layout checks (`doc/final_checks.rst`) |
| `make signoff` | the level to GDS, the own checks and `signoff run --record`; at twelve threads `closing_15` took 3 hours 51 minutes with four ECO rounds, of which detailed route 57 minutes, the ECO stage 70 minutes, the own checks about 12 minutes and the sign-off 70 minutes, most of it the kit's DRC; in `closing_16` detailed route took 105 minutes beside other runs, the ECO stage 60 and the area stage 11 |
| `make handoff` | GDS, LEF, Liberty for each corner, netlists, SPEF and SDC in `build/handoff/` (`doc/handoff.rst`) |
| `make handoff-docs RUN_NAME=...` | regenerates the pinout, the stagger group map, the IR results and the floorplan picture from `build/flow` and the sign-off folder |
| `make model` | regenerates the testbench vectors from `tests/cases/*.json` |
| `make bench` | runs the testbench, coverage and the mutants through `signoff run --only lock,design,bench,coverage,mutants` |

`make ci` took 18 minutes (1,059 s) on a clean clone of commit 6db7a5d with an empty HOME, at 8 threads on this machine (15 cores), 27 minutes (1,626 s) on commit 584e3be at 3 threads beside a closing run at 12 threads, about 17 minutes on commit 79fe9ac at 3 threads beside an ECO trial at 12 threads (run `ci_79fe9ac`), about 23 minutes on commit c8fe16d at 2 threads, niced, beside a closing run at 12 threads (run `ci_c8fe16d`), 16 minutes on commit 9aae87f at 3 threads, niced, beside `closing_15` (run `ci_9aae87f`), 20 minutes on commit fdebd75 at 8 threads (run `ci_fdebd75`), 22 minutes on commit 23f00fc, 20 minutes on commit c451202 and 20 minutes on commit 4279d9a at 3 threads, niced, beside `closing_16` and its release run (runs `ci_23f00fc`, `ci_c451202`, `ci_4279d9a`); it runs the bench beside the flow through placement, and the gate-level runs and bad inputs side by side (`CI_JOBS`, default the thread count). Run one after another, the same steps took 33 minutes (1,983 s) at 6 threads on commit 6f89158. `build/` holds every result and is not committed. Each flow stage saves its database and is redone only when the content of its inputs changes.
