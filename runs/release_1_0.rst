Release 1.0
===========

Release 1.0 is built by the closing run ``closing_15`` and judged by its release run.
Its release run gave **SIGNOFF PASS**, so release 1.0 is made from commit 9aae87f.

Build
-----

- A clean clone of commit 9aae87f beside the locked limits, with ``build/`` an empty folder of the clone.
- Command: ``make -k signoff THREADS=12`` (the flow from synthesis to the final GDS with four ECO rounds,
  the own checks and ``signoff run --record``), on this machine (15 cores, 47 GB), started 08:26 and ended
  12:17 (3 hours 51 minutes). The thread count is pinned at 12: the stages through global route give the
  same results at 3 and 12 threads, and detailed route repeats exactly at a fixed count (``closing_13``
  repeated ``closing_12``, ``closing_15`` repeated both through detailed route).
- Stage times (s): synthesis 47, floorplan to stitching 37, placement 379, tree 297, global route 188,
  detailed route 3,443, ECO stage 4,177, final database 54; then the GDS finishing and the own checks
  (about 12 minutes) and the sign-off (11:07 to 12:17, most of it the kit's DRC, 4,138 s).
- The record run gave **SIGNOFF PASS wapiti: 29 passed** (not applicable: frozen, rebuilt, levels, faults,
  record), and wrote ``runs/signoff.csv``.

Own scripts on the final netlist and layout
-------------------------------------------

All ran inside the make command above, on ``closing_15``'s final database.

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - floorplan and scan check on ``final.def``
     - pass, 9 of 9: utilization 52.4%, keep-out empty, pads, layers, regions (``lanes_23`` 53.994%,
       within 54%), 8 chains, groups 24.7 / 26.2 / 25.2 / 23.8%
   * - staggered shift simulation, every chain
     - pass (147 s): all bits of all 8 chains; each chain's first clock edge at its group's stagger step;
       no macro enabled in test mode
   * - BIST on all 11 macros
     - pass (77 s), ``bist_fail`` 0; the stuck-bit bad input fails as required in ci
   * - four-state reset
     - pass (41 s)
   * - hold-buffer share
     - pass: 2.81% (1,793 cells, 28,138 of 1,001,416 um2), limit 8%
   * - pinout
     - pass, 6 of 6: 74 pads, sides, order, supply pads, pad cells; ``final.def`` gives the same table
   * - shift IR
     - pass: slow 1.40% VDD and 1.75% VSS, fast 1.51% VDD and 1.80% VSS, limit 2%
   * - hand-off views (``make handoff-check``, run ``closing_15_handoff``)
     - pass, 19 of 19 items

Release run
-----------

- ``signoff run signoff/wapiti.toml --release -j 10 --out build/signoff/release`` in the ``closing_15``
  clone, on its build once the final GDS existed, from 11:54 to 12:27 (1,908 s). For its first 23 minutes
  it ran beside the record run, and it reached its record check after the record run had written
  ``runs/signoff.csv``.
- Verdict: **SIGNOFF PASS wapiti: 30 passed**; not applicable: frozen (the configuration freezes nothing),
  rebuilt (no rebuilt view is listed), levels (no hardened block), faults (no fault is listed). The
  record check passed 19 of 19 items: the run's figures equal the record run's.
- Its figures are those of the record run: func setup at slow +0.060 ns, hold at least +0.053 ns, power
  61.0 mW, IR 1.09%, DRC 0, LVS 25 of 25 (README, "Targets and results").

After the run
-------------

``make handoff-docs RUN_NAME=closing_15`` regenerated the pinout, the stagger group map, the IR results
and the floorplan picture from the build; they are documents and change no built file. The README,
``runs/`` and the integration notes changed after the run too, and no built file reads them.

Not run, and estimates
----------------------

- The gate-level shift simulation runs the final netlist with fixed cell delays and its own input and
  sampling times, not with the routed delays; the tester's drive and strobe times rest on the static
  timing in the stagger group map.
- The shift IR drop rests on an estimated activity (each flop of a group toggles with probability 0.5 a
  shift cycle; static IR drop results), not on a simulation of scan patterns.
- The memories' fast timing view is characterized at -55 C and stands in at -40 C (hand-off views).
- ``.ci/run`` ran on commit 9aae87f (16 minutes, run ``ci_9aae87f``) and on the records commit fdebd75 that
  follows the run (20 minutes, run ``ci_fdebd75``), both passing; the later commits change only
  ``runs/`` and the README.
