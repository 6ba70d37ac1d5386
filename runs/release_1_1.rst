Release 1.1
===========

Release 1.1 is built by the closing run ``closing_16`` and judged by its release run. It carries the mend
of the frame's time limit in the cycle of the acquisition end, which release 1.0 (commit 9aae87f) lacks.
Its release run gave **SIGNOFF PASS wapiti: 30 passed**, so release 1.1 is made from commit c451202.

Build
-----

- A clean clone of commit 08aa46c beside the locked limits, with ``build/`` an empty folder under
  ``/var/cache`` linked from the clone.
- Command: ``make -k signoff THREADS=12``, on this machine (15 cores, 47 GB), from 22:51. Stages through the
  ECO stage ran at 08aa46c: synthesis 48 s, floorplan to stitching 40 s, placement 422 s, tree 296 s, global
  route 481 s, detailed route 6,294 s, ECO stage 3,603 s. The first final database failed the floorplan and
  scan check on ``lanes_23`` (54.079%), and its sign-off was stopped.
- The clone was moved forward to c451202, which adds the area stage (``flow/area_eco.tcl``), the
  testbench's ``limit_end`` run and document changes. No input of an earlier stage changed, so the same
  command redid none of them and went on from the area stage at 02:04: area stage 632 s, final database
  49 s, the GDS finishing and the own checks, and the sign-off, which ended at 03:24.
- The thread count is pinned at 12.
- The record run gave **SIGNOFF PASS wapiti: 29 passed** (not applicable: frozen, rebuilt, levels, faults,
  record), and wrote ``runs/signoff.csv``.

Own scripts on the final netlist and layout
-------------------------------------------

All ran inside the make command above, on ``closing_16``'s final database.

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - floorplan and scan check on ``final.def``
     - pass, 9 of 9: utilization 52.3%, keep-out empty, pads, layers, regions (``lanes_23`` 53.9%, within
       54%), 8 chains, groups 24.7 / 26.2 / 25.2 / 23.8%
   * - staggered shift simulation, every chain
     - pass (131 s)
   * - BIST on all 11 macros
     - pass (72 s)
   * - four-state reset
     - pass (18 s)
   * - hold-buffer share
     - pass: 3.35% (2,152 cells, 33,757 of 1,009,022 um2), limit 8%
   * - pinout
     - pass, 6 of 6
   * - shift IR
     - pass: slow 1.55% VDD and 1.50% VSS, fast 1.67% VDD and 1.59% VSS, limit 2%
   * - hand-off views (``make handoff-check``, run ``closing_16_handoff``)
     - pass, 19 of 19 items

Release run
-----------

- ``signoff run signoff/wapiti.toml --release -j 12 --out build/signoff/release`` in the ``closing_16``
  clone at c451202, on its build after the record run had ended, from 03:24 to 03:51 (about 1,610 s).
- Verdict: **SIGNOFF PASS wapiti: 30 passed**; not applicable: frozen (the configuration freezes nothing),
  rebuilt (no rebuilt view is listed), levels (no hardened block), faults (no fault is listed). The
  record check passed 19 of 19 items: the run's figures equal the record run's. The kit's DRC took 1,583 s.

Not run, and estimates
----------------------

- No clean rebuild of c451202 from synthesis was run. The stages through the ECO stage ran at 08aa46c, and
  c451202 changes none of their inputs.
- The gate-level shift simulation runs the final netlist with fixed cell delays and its own input and
  sampling times, not with the routed delays; the tester's drive and strobe times rest on the static
  timing in the stagger group map.
- The shift IR drop rests on an estimated activity (each flop of a group toggles with probability 0.5 a
  shift cycle; static IR drop results), not on a simulation of scan patterns.
- The memories' fast timing view is characterized at -55 C and stands in at -40 C (hand-off views).
- ``.ci/run`` ran on commit c451202 (20 minutes at 3 threads, run ``ci_c451202``) and on the records
  commit 4279d9a that follows the run (20 minutes at 3 threads beside the release run, run ``ci_4279d9a``), both passing.
